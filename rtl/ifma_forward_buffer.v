// Forwarding entries holding carry-save accumulators
module ifma_forward_buffer #(
  parameter FWD_DEPTH = 8
) (
  input                  clk,
  input                  scan_en,
  input                  write_enable,
  input  [FWD_DEPTH-1:0] write_select,
  input  [63:0]          write_sum,
  input  [63:0]          write_carry,
  input  [FWD_DEPTH-1:0] read_select,
  output [63:0]          read_sum,
  output [63:0]          read_carry
);

  genvar index;
  genvar i;
  generate
    // Entries, each behind its own gate
    for (index = 0; index < FWD_DEPTH; index = index + 1) begin : entry
      wire entry_clock;
      reg [63:0] sum;
      reg [63:0] carry;

      ifma_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable & write_select[index]),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always @(posedge entry_clock) begin
        sum <= write_sum;
        carry <= write_carry;
      end
    end

    // One-hot AND-OR read, all zeros when nothing is selected
    for (i = 0; i < 64; i = i + 1) begin : read_bit
      wire [FWD_DEPTH-1:0] sum_column;
      wire [FWD_DEPTH-1:0] carry_column;

      for (index = 0; index < FWD_DEPTH; index = index + 1) begin : gather
        assign sum_column[index] = entry[index].sum[i] & read_select[index];
        assign carry_column[index] = entry[index].carry[i] & read_select[index];
      end

      assign read_sum[i] = |sum_column;
      assign read_carry[i] = |carry_column;
    end
  endgenerate

endmodule
