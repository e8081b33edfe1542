`include "ifma_config.vh"

// AXI4-Lite register slave and the completed-op counter.
// A write takes effect at the edge that accepts the later of its address and data, and a
// read returns the registers as they stood before the edge that accepts its address. The
// op counter and the status inputs belong to clk, which is in phase with axi_clk, so they
// are read directly and the counter counts every cycle of result_valid.
module ifma_axi_regs #(
  parameter FWD_DEPTH = `IFMA_FWD_DEPTH
) (
  input             clk,
  input             axi_clk,
  input             axi_rst_q,
  input             result_valid_next,
  input             busy,
  input      [3:0]  entries_in_use,
  output reg [7:0]  lane_enable,
  output reg        hold,
  input             axi_awvalid,
  output            axi_awready,
  input      [7:2]  axi_awaddr,
  input             axi_wvalid,
  output            axi_wready,
  input      [7:0]  axi_wdata,
  input             axi_wstrb,
  output            axi_bvalid,
  input             axi_bready,
  output     [1:0]  axi_bresp,
  input             axi_arvalid,
  output            axi_arready,
  input      [7:2]  axi_araddr,
  output            axi_rvalid,
  input             axi_rready,
  output reg [31:0] axi_rdata,
  output     [1:0]  axi_rresp
);

  localparam [5:0] ID = 6'd0;
  localparam [5:0] LANE_ENABLE = 6'd1;
  localparam [5:0] CONTROL = 6'd2;
  localparam [5:0] STATUS = 6'd3;
  localparam [5:0] OP_COUNT = 6'd4;
  localparam [7:0] DEPTH = FWD_DEPTH;

  reg        awready_q;
  reg        wready_q;
  reg        bvalid_q;
  reg        write_error;
  reg  [5:0] write_word_q;
  reg  [7:0] write_byte_q;
  reg        write_strobe_q;
  reg        rvalid_q;
  reg        read_error;
  reg [31:0] read_data;
  reg [31:0] op_count;

  // Handshakes
  assign axi_awready = awready_q & ~axi_rst_q;
  assign axi_wready = wready_q & ~axi_rst_q;
  assign axi_bvalid = bvalid_q & ~axi_rst_q;
  assign axi_arready = ~rvalid_q & ~axi_rst_q;
  assign axi_rvalid = rvalid_q & ~axi_rst_q;
  assign axi_bresp = {write_error, 1'b0};
  assign axi_rresp = {read_error, 1'b0};

  wire aw_fire = axi_awvalid & axi_awready;
  wire w_fire = axi_wvalid & axi_wready;
  wire b_fire = axi_bvalid & axi_bready;
  wire ar_fire = axi_arvalid & axi_arready;
  wire r_fire = axi_rvalid & axi_rready;

  // Write address and data
  always @(posedge axi_clk)
    if (aw_fire)
      write_word_q <= axi_awaddr;

  always @(posedge axi_clk)
    if (w_fire) begin
      write_byte_q <= axi_wdata;
      write_strobe_q <= axi_wstrb;
    end

  wire [5:0] write_word = aw_fire ? axi_awaddr : write_word_q;
  wire [7:0] write_byte = w_fire ? axi_wdata : write_byte_q;
  wire write_strobe = w_fire ? axi_wstrb : write_strobe_q;
  wire write_now = (aw_fire | ~awready_q) & (w_fire | ~wready_q) & ~bvalid_q;

  // Write channel and registers
  always @(posedge axi_clk) begin
    if (axi_rst_q) begin
      awready_q <= 1'b1;
      wready_q <= 1'b1;
      bvalid_q <= 1'b0;
      lane_enable <= 8'hFF;
      hold <= 1'b0;
    end else begin
      if (aw_fire)
        awready_q <= 1'b0;
      else if (b_fire)
        awready_q <= 1'b1;

      if (w_fire)
        wready_q <= 1'b0;
      else if (b_fire)
        wready_q <= 1'b1;

      if (write_now)
        bvalid_q <= 1'b1;
      else if (b_fire)
        bvalid_q <= 1'b0;

      if (write_now & write_strobe & (write_word == LANE_ENABLE))
        lane_enable <= write_byte;

      if (write_now & write_strobe & (write_word == CONTROL))
        hold <= write_byte[0];
    end
  end

  always @(posedge axi_clk)
    if (axi_rst_q)
      write_error <= 1'b0;
    else if (write_now)
      write_error <= write_word > OP_COUNT;

  // Read channel
  always @* begin
    case (axi_araddr)
      ID:          read_data = {16'h1F4A, 8'h01, DEPTH};
      LANE_ENABLE: read_data = {24'd0, lane_enable};
      CONTROL:     read_data = {31'd0, hold};
      STATUS:      read_data = {20'd0, entries_in_use, 7'd0, busy};
      OP_COUNT:    read_data = op_count;
      default:     read_data = 32'd0;
    endcase
  end

  always @(posedge axi_clk) begin
    if (axi_rst_q)
      rvalid_q <= 1'b0;
    else if (ar_fire)
      rvalid_q <= 1'b1;
    else if (r_fire)
      rvalid_q <= 1'b0;
  end

  always @(posedge axi_clk)
    if (ar_fire)
      axi_rdata <= read_data;

  always @(posedge axi_clk)
    if (axi_rst_q)
      read_error <= 1'b0;
    else if (ar_fire)
      read_error <= axi_araddr > OP_COUNT;

  // Completed ops
  // The counter runs on clk because a result_valid cycle can fall between two axi_clk edges.
  // It counts one edge early, as result_valid rises, so a read sees every cycle that has
  // ended by its own edge.
  always @(posedge clk) begin
    if (axi_rst_q)
      op_count <= 32'd0;
    else if (result_valid_next)
      op_count <= op_count + 32'd1;
  end

endmodule
