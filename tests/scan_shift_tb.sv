// Scan shift through every chain of a stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  parameter CHAINS = 4;

  reg               clk = 1'b0;
  reg               scan_en = 1'b1;
  reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;
  integer           cycles;
  integer           cycle;
  integer           seed = 7;

  scan_dut dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift at 100 MHz, scan_out sampled just before each rising edge
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("ERROR no +cycles given");
      $finish;
    end
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      scan_in = {$random(seed), $random(seed)};
      #4;
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end
    $display("END cycles %0d", cycles);
    $finish;
  end

endmodule
