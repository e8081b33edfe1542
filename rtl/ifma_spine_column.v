// Port, skid and issue operand registers for the two elements of one column
module ifma_spine_column (
  input          clk,
  input          scan_en,
  input          port_load,
  input          skid_load,
  input          issue_load,
  input          issue_from_skid,
  input  [103:0] op_multiplicand,
  input  [103:0] op_multiplier,
  input  [127:0] op_accumulator,
  output [103:0] issue_multiplicand,
  output [103:0] issue_multiplier,
  output [127:0] issue_accumulator
);

  wire port_clk;
  wire skid_clk;
  wire issue_clk;

  reg [103:0] port_multiplicand;
  reg [103:0] port_multiplier;
  reg [127:0] port_accumulator;
  reg [103:0] skid_multiplicand;
  reg [103:0] skid_multiplier;
  reg [127:0] skid_accumulator;
  reg [103:0] issue_multiplicand_q;
  reg [103:0] issue_multiplier_q;
  reg [127:0] issue_accumulator_q;

  // Clock gates
  ifma_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  ifma_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  ifma_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  // Port register
  always @(posedge port_clk) begin
    port_multiplicand <= op_multiplicand;
    port_multiplier <= op_multiplier;
    port_accumulator <= op_accumulator;
  end

  // Skid register
  always @(posedge skid_clk) begin
    skid_multiplicand <= port_multiplicand;
    skid_multiplier <= port_multiplier;
    skid_accumulator <= port_accumulator;
  end

  // Issue register
  always @(posedge issue_clk) begin
    issue_multiplicand_q <= issue_from_skid ? skid_multiplicand : port_multiplicand;
    issue_multiplier_q <= issue_from_skid ? skid_multiplier : port_multiplier;
    issue_accumulator_q <= issue_from_skid ? skid_accumulator : port_accumulator;
  end

  assign issue_multiplicand = issue_multiplicand_q;
  assign issue_multiplier = issue_multiplier_q;
  assign issue_accumulator = issue_accumulator_q;

endmodule
