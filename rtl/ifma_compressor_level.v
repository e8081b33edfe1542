// One level of 3:2 compression over a set of rows
module ifma_compressor_level #(
  parameter WIDTH = 104,
  parameter INPUTS = 27,
  parameter OUTPUTS = 2 * (INPUTS / 3) + INPUTS % 3
) (
  input  [INPUTS*WIDTH-1:0]  rows_in,
  output [OUTPUTS*WIDTH-1:0] rows_out
);

  localparam GROUPS = INPUTS / 3;
  localparam SPARES = INPUTS - 3 * GROUPS;

  genvar group;
  genvar spare;
  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : compress
      ifma_csa_row #(
        .WIDTH (WIDTH)
      ) u_row (
        .a        (rows_in[3*group*WIDTH +: WIDTH]),
        .b        (rows_in[(3*group+1)*WIDTH +: WIDTH]),
        .c        (rows_in[(3*group+2)*WIDTH +: WIDTH]),
        .carry_in (1'b0),
        .sum      (rows_out[2*group*WIDTH +: WIDTH]),
        .carry    (rows_out[(2*group+1)*WIDTH +: WIDTH])
      );
    end

    // Leftover rows
    for (spare = 0; spare < SPARES; spare = spare + 1) begin : pass
      assign rows_out[(2*GROUPS+spare)*WIDTH +: WIDTH] = rows_in[(3*GROUPS+spare)*WIDTH +: WIDTH];
    end
  endgenerate

endmodule
