`include "ifma_config.vh"

// Mullingar-IFMA: packed 52-bit integer multiply-accumulate, spine and eight lane tiles
module ifma #(
  parameter FWD_DEPTH = `IFMA_FWD_DEPTH
) (
  input          clk,
  input          rst_n,
  input          axi_clk,
  input          axi_rst_n,
  input          scan_en,
  // Unread input bits: scan_in[47:32] until the flow stitches the top chains, bits 63:52 of
  // every multiplicand and multiplier element, the AXI byte offsets and write bytes 3 to 1
  /* verilator lint_off UNUSEDSIGNAL */
  input  [47:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [47:0]  scan_out,
  input          op_valid,
  output         op_ready,
  input          op_high,
  input          op_forward,
  input  [7:0]   op_mask,
  input  [7:0]   op_tag,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [511:0] op_multiplicand,
  input  [511:0] op_multiplier,
  /* verilator lint_on UNUSEDSIGNAL */
  input  [511:0] op_accumulator,
  output         result_valid,
  output [7:0]   result_tag,
  output [511:0] result_data,
  input          axi_awvalid,
  output         axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [7:0]   axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input          axi_wvalid,
  output         axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [31:0]  axi_wdata,
  input  [3:0]   axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output         axi_bvalid,
  input          axi_bready,
  output [1:0]   axi_bresp,
  input          axi_arvalid,
  output         axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [7:0]   axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output         axi_rvalid,
  input          axi_rready,
  output [31:0]  axi_rdata,
  output [1:0]   axi_rresp
);

  reg          rst_q;
  reg          axi_rst_q;
  wire         hold;
  wire [7:0]   lane_enable;
  wire         skid_load;
  wire         issue_load;
  wire         issue_from_skid;
  wire         lookup_forward;
  wire [7:0]   lookup_tag;
  wire         issue_valid;
  wire [7:0]   issue_enable;
  wire [7:0]   issue_mask;
  wire         issue_high;
  wire [3:0]   issue_entry;
  wire [7:0]   issue_from_entry;
  wire [7:0]   issue_acc_zero;
  wire [415:0] issue_multiplicand;
  wire [415:0] issue_multiplier;
  wire [511:0] issue_accumulator;
  wire         result_valid_next;
  wire         busy;
  wire [3:0]   entries_in_use;

  // Port resets
  always @(posedge clk)
    rst_q <= ~rst_n;

  always @(posedge axi_clk)
    axi_rst_q <= ~axi_rst_n;

  // Handshake and issue control
  ifma_issue_control u_issue (
    .clk               (clk),
    .rst_q             (rst_q),
    .hold              (hold),
    .lane_enable       (lane_enable),
    .op_valid          (op_valid),
    .op_high           (op_high),
    .op_forward        (op_forward),
    .op_mask           (op_mask),
    .op_tag            (op_tag),
    .op_ready          (op_ready),
    .skid_load         (skid_load),
    .issue_load        (issue_load),
    .issue_from_skid   (issue_from_skid),
    .lookup_forward    (lookup_forward),
    .lookup_tag        (lookup_tag),
    .issue_valid       (issue_valid),
    .issue_enable      (issue_enable),
    .issue_mask        (issue_mask),
    .issue_high        (issue_high),
    .result_valid      (result_valid),
    .result_valid_next (result_valid_next),
    .result_tag        (result_tag),
    .busy              (busy)
  );

  // Forwarding table
  ifma_forward_table #(
    .FWD_DEPTH (FWD_DEPTH)
  ) u_forward (
    .clk              (clk),
    .rst_q            (rst_q),
    .allocate         (issue_load),
    .lookup_tag       (lookup_tag),
    .lookup_forward   (lookup_forward),
    .lane_enable      (lane_enable),
    .issue_entry      (issue_entry),
    .issue_from_entry (issue_from_entry),
    .issue_acc_zero   (issue_acc_zero),
    .entries_in_use   (entries_in_use)
  );

  // Control registers
  ifma_axi_regs #(
    .FWD_DEPTH (FWD_DEPTH)
  ) u_axi (
    .clk               (clk),
    .axi_clk           (axi_clk),
    .axi_rst_q         (axi_rst_q),
    .result_valid_next (result_valid_next),
    .busy              (busy),
    .entries_in_use    (entries_in_use),
    .lane_enable       (lane_enable),
    .hold              (hold),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr[7:2]),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata[7:0]),
    .axi_wstrb         (axi_wstrb[0]),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr[7:2]),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp)
  );

  // Operand registers by column
  ifma_spine_column u_column0 (
    .clk                (clk),
    .scan_en            (scan_en),
    .port_load          (op_ready),
    .skid_load          (skid_load),
    .issue_load         (issue_load),
    .issue_from_skid    (issue_from_skid),
    .op_multiplicand    ({op_multiplicand[115:64], op_multiplicand[51:0]}),
    .op_multiplier      ({op_multiplier[115:64], op_multiplier[51:0]}),
    .op_accumulator     (op_accumulator[127:0]),
    .issue_multiplicand (issue_multiplicand[103:0]),
    .issue_multiplier   (issue_multiplier[103:0]),
    .issue_accumulator  (issue_accumulator[127:0])
  );

  ifma_spine_column u_column1 (
    .clk                (clk),
    .scan_en            (scan_en),
    .port_load          (op_ready),
    .skid_load          (skid_load),
    .issue_load         (issue_load),
    .issue_from_skid    (issue_from_skid),
    .op_multiplicand    ({op_multiplicand[243:192], op_multiplicand[179:128]}),
    .op_multiplier      ({op_multiplier[243:192], op_multiplier[179:128]}),
    .op_accumulator     (op_accumulator[255:128]),
    .issue_multiplicand (issue_multiplicand[207:104]),
    .issue_multiplier   (issue_multiplier[207:104]),
    .issue_accumulator  (issue_accumulator[255:128])
  );

  ifma_spine_column u_column2 (
    .clk                (clk),
    .scan_en            (scan_en),
    .port_load          (op_ready),
    .skid_load          (skid_load),
    .issue_load         (issue_load),
    .issue_from_skid    (issue_from_skid),
    .op_multiplicand    ({op_multiplicand[371:320], op_multiplicand[307:256]}),
    .op_multiplier      ({op_multiplier[371:320], op_multiplier[307:256]}),
    .op_accumulator     (op_accumulator[383:256]),
    .issue_multiplicand (issue_multiplicand[311:208]),
    .issue_multiplier   (issue_multiplier[311:208]),
    .issue_accumulator  (issue_accumulator[383:256])
  );

  ifma_spine_column u_column3 (
    .clk                (clk),
    .scan_en            (scan_en),
    .port_load          (op_ready),
    .skid_load          (skid_load),
    .issue_load         (issue_load),
    .issue_from_skid    (issue_from_skid),
    .op_multiplicand    ({op_multiplicand[499:448], op_multiplicand[435:384]}),
    .op_multiplier      ({op_multiplier[499:448], op_multiplier[435:384]}),
    .op_accumulator     (op_accumulator[511:384]),
    .issue_multiplicand (issue_multiplicand[415:312]),
    .issue_multiplier   (issue_multiplier[415:312]),
    .issue_accumulator  (issue_accumulator[511:384])
  );
  // Lane tiles
  ifma_lane u_lane0 (
    .clk                (clk),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0]),
    .issue_valid        (issue_valid),
    .issue_enable       (issue_enable[0]),
    .issue_mask         (issue_mask[0]),
    .issue_high         (issue_high),
    .issue_from_entry   (issue_from_entry[0]),
    .issue_acc_zero     (issue_acc_zero[0]),
    .issue_entry        (issue_entry),
    .issue_multiplicand (issue_multiplicand[51:0]),
    .issue_multiplier   (issue_multiplier[51:0]),
    .issue_accumulator  (issue_accumulator[63:0]),
    .result_data        (result_data[63:0])
  );

  ifma_lane u_lane1 (
    .clk                (clk),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4]),
    .issue_valid        (issue_valid),
    .issue_enable       (issue_enable[1]),
    .issue_mask         (issue_mask[1]),
    .issue_high         (issue_high),
    .issue_from_entry   (issue_from_entry[1]),
    .issue_acc_zero     (issue_acc_zero[1]),
    .issue_entry        (issue_entry),
    .issue_multiplicand (issue_multiplicand[103:52]),
    .issue_multiplier   (issue_multiplier[103:52]),
    .issue_accumulator  (issue_accumulator[127:64]),
    .result_data        (result_data[127:64])
  );

  ifma_lane u_lane2 (
    .clk                (clk),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8]),
    .issue_valid        (issue_valid),
    .issue_enable       (issue_enable[2]),
    .issue_mask         (issue_mask[2]),
    .issue_high         (issue_high),
    .issue_from_entry   (issue_from_entry[2]),
    .issue_acc_zero     (issue_acc_zero[2]),
    .issue_entry        (issue_entry),
    .issue_multiplicand (issue_multiplicand[155:104]),
    .issue_multiplier   (issue_multiplier[155:104]),
    .issue_accumulator  (issue_accumulator[191:128]),
    .result_data        (result_data[191:128])
  );

  ifma_lane u_lane3 (
    .clk                (clk),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12]),
    .issue_valid        (issue_valid),
    .issue_enable       (issue_enable[3]),
    .issue_mask         (issue_mask[3]),
    .issue_high         (issue_high),
    .issue_from_entry   (issue_from_entry[3]),
    .issue_acc_zero     (issue_acc_zero[3]),
    .issue_entry        (issue_entry),
    .issue_multiplicand (issue_multiplicand[207:156]),
    .issue_multiplier   (issue_multiplier[207:156]),
    .issue_accumulator  (issue_accumulator[255:192]),
    .result_data        (result_data[255:192])
  );

  ifma_lane u_lane4 (
    .clk                (clk),
    .scan_en            (scan_en),
    .scan_in            (scan_in[19:16]),
    .scan_out           (scan_out[19:16]),
    .issue_valid        (issue_valid),
    .issue_enable       (issue_enable[4]),
    .issue_mask         (issue_mask[4]),
    .issue_high         (issue_high),
    .issue_from_entry   (issue_from_entry[4]),
    .issue_acc_zero     (issue_acc_zero[4]),
    .issue_entry        (issue_entry),
    .issue_multiplicand (issue_multiplicand[259:208]),
    .issue_multiplier   (issue_multiplier[259:208]),
    .issue_accumulator  (issue_accumulator[319:256]),
    .result_data        (result_data[319:256])
  );

  ifma_lane u_lane5 (
    .clk                (clk),
    .scan_en            (scan_en),
    .scan_in            (scan_in[23:20]),
    .scan_out           (scan_out[23:20]),
    .issue_valid        (issue_valid),
    .issue_enable       (issue_enable[5]),
    .issue_mask         (issue_mask[5]),
    .issue_high         (issue_high),
    .issue_from_entry   (issue_from_entry[5]),
    .issue_acc_zero     (issue_acc_zero[5]),
    .issue_entry        (issue_entry),
    .issue_multiplicand (issue_multiplicand[311:260]),
    .issue_multiplier   (issue_multiplier[311:260]),
    .issue_accumulator  (issue_accumulator[383:320]),
    .result_data        (result_data[383:320])
  );

  ifma_lane u_lane6 (
    .clk                (clk),
    .scan_en            (scan_en),
    .scan_in            (scan_in[27:24]),
    .scan_out           (scan_out[27:24]),
    .issue_valid        (issue_valid),
    .issue_enable       (issue_enable[6]),
    .issue_mask         (issue_mask[6]),
    .issue_high         (issue_high),
    .issue_from_entry   (issue_from_entry[6]),
    .issue_acc_zero     (issue_acc_zero[6]),
    .issue_entry        (issue_entry),
    .issue_multiplicand (issue_multiplicand[363:312]),
    .issue_multiplier   (issue_multiplier[363:312]),
    .issue_accumulator  (issue_accumulator[447:384]),
    .result_data        (result_data[447:384])
  );

  ifma_lane u_lane7 (
    .clk                (clk),
    .scan_en            (scan_en),
    .scan_in            (scan_in[31:28]),
    .scan_out           (scan_out[31:28]),
    .issue_valid        (issue_valid),
    .issue_enable       (issue_enable[7]),
    .issue_mask         (issue_mask[7]),
    .issue_high         (issue_high),
    .issue_from_entry   (issue_from_entry[7]),
    .issue_acc_zero     (issue_acc_zero[7]),
    .issue_entry        (issue_entry),
    .issue_multiplicand (issue_multiplicand[415:364]),
    .issue_multiplier   (issue_multiplier[415:364]),
    .issue_accumulator  (issue_accumulator[511:448]),
    .result_data        (result_data[511:448])
  );
  // Top scan chains are stitched by the flow
  assign scan_out[47:32] = 16'd0;

endmodule
