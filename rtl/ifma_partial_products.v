// Booth partial product rows with sign extension and negate bits
module ifma_partial_products (
  input  [52:0]     multiplicand,
  input  [26:0]     negative,
  input  [26:0]     select_one,
  input  [26:0]     select_two,
  output [27*104-1:0] rows
);

  wire [53:0] single_multiple = {1'b0, multiplicand};
  wire [53:0] double_multiple = {multiplicand, 1'b0};

  // Rows are cut at bit 103. Both operands are below 2^52, so the product
  // fits in 104 bits and the tree can work modulo 2^104.
  genvar row;
  generate
    for (row = 0; row < 27; row = row + 1) begin : booth_row
      wire [53:0] magnitude = ({54{select_one[row]}} & single_multiple) | ({54{select_two[row]}} & double_multiple);
      wire [53:0] product = magnitude ^ {54{negative[row]}};

      // Sign extension by constant ones
      if (row == 0) begin : first
        assign rows[103:0] = {47'b0, ~negative[0], negative[0], negative[0], product};
      end else begin : other
        wire [103:0] field = {48'b0, 1'b1, ~negative[row], product};
        wire [103:0] negate = {103'b0, negative[row-1]};

        // The previous row's negate bit sits in the gap below this row
        assign rows[104*row +: 104] = (field << (2 * row)) | (negate << (2 * row - 2));
      end
    end
  endgenerate

endmodule
