// Handshake, skid and issue control of the spine, and the result control pipeline.
// An op moves from the port register into the issue register, or into the skid register
// when the issue register is held, and the skid always drains first. op_ready follows the
// inverted hold bit one cycle late, so the port, skid and issue registers have room for
// every op accepted before it falls. Valid and tag then follow the op through the tile stages.
module ifma_issue_control (
  input        clk,
  input        rst_q,
  input        hold,
  input  [7:0] lane_enable,
  input        op_valid,
  input        op_high,
  input        op_forward,
  input  [7:0] op_mask,
  input  [7:0] op_tag,
  output       op_ready,
  output       skid_load,
  output       issue_load,
  output       issue_from_skid,
  output       lookup_forward,
  output [7:0] lookup_tag,
  output       issue_valid,
  output [7:0] issue_enable,
  output [7:0] issue_mask,
  output       issue_high,
  output       result_valid,
  output       result_valid_next,
  output [7:0] result_tag,
  output       busy
);

  reg        ready_q;
  reg        port_valid;
  reg        port_high;
  reg        port_forward;
  reg  [7:0] port_mask;
  reg  [7:0] port_tag;
  reg        skid_valid;
  reg        skid_high;
  reg        skid_forward;
  reg  [7:0] skid_mask;
  reg  [7:0] skid_tag;
  reg        issue_full;
  reg        issue_high_q;
  reg  [7:0] issue_mask_q;
  reg  [7:0] issue_tag;
  reg  [7:0] issue_enable_q;
  reg  [5:0] stage_valid;
  reg [47:0] stage_tag;

  wire issue_waiting = issue_full & hold;
  wire issue_open = ~issue_waiting;

  // Handshake
  assign op_ready = ready_q & ~rst_q;

  // Port and skid can both be full only if the hold was set in the previous cycle, so a
  // registered copy of the hold is enough to keep the port register from being overwritten.
  always @(posedge clk)
    ready_q <= ~hold;

  // Register moves
  assign issue_from_skid = skid_valid;
  assign issue_load = issue_open & (skid_valid | port_valid) & ~rst_q;
  assign skid_load = port_valid & (skid_valid ? issue_open : issue_waiting) & ~rst_q;

  always @(posedge clk) begin
    if (rst_q) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
      issue_full <= 1'b0;
    end else begin
      port_valid <= op_ready ? op_valid : (port_valid & skid_valid & issue_waiting);
      skid_valid <= issue_open ? (skid_valid & port_valid) : (skid_valid | port_valid);
      issue_full <= issue_waiting | skid_valid | port_valid;
    end
  end

  // Port register
  always @(posedge clk)
    if (op_ready) begin
      port_high <= op_high;
      port_forward <= op_forward;
      port_mask <= op_mask;
      port_tag <= op_tag;
    end

  // Skid register
  always @(posedge clk)
    if (skid_load) begin
      skid_high <= port_high;
      skid_forward <= port_forward;
      skid_mask <= port_mask;
      skid_tag <= port_tag;
    end

  // Issue register
  assign lookup_tag = skid_valid ? skid_tag : port_tag;
  assign lookup_forward = skid_valid ? skid_forward : port_forward;

  always @(posedge clk)
    if (issue_load) begin
      issue_high_q <= skid_valid ? skid_high : port_high;
      issue_mask_q <= skid_valid ? skid_mask : port_mask;
      issue_tag <= lookup_tag;
      issue_enable_q <= lane_enable;
    end

  assign issue_valid = issue_full & ~hold & ~rst_q;
  assign issue_enable = issue_enable_q;
  assign issue_mask = issue_mask_q;
  assign issue_high = issue_high_q;

  // Result control pipeline
  always @(posedge clk) begin
    if (rst_q)
      stage_valid <= 6'd0;
    else
      stage_valid <= {stage_valid[4:0], issue_valid};
  end

  always @(posedge clk)
    stage_tag <= {stage_tag[39:0], issue_tag};

  assign result_valid = stage_valid[5];
  assign result_valid_next = stage_valid[4] & ~rst_q;
  assign result_tag = stage_tag[47:40];

  // Status
  assign busy = port_valid | skid_valid | issue_full | (|stage_valid);

endmodule
