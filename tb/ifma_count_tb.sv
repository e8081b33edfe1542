// Long run of the completed-op counter, read back to back while more than 2^21 ops complete
`timescale 1ns/1ps

module ifma_count_tb;

  localparam int CARRY = 1 << 20;
  localparam int ERROR_LIMIT = 20;
  localparam int READS_AT_END = 8;
  localparam int BUBBLE_AT = 3 << 19;
  localparam logic [7:0] OP_COUNT_OFFSET = 8'h10;
  localparam logic [1:0] OKAY = 2'b00;

  // Clocks and resets
  real period_ns = 0.833;
  logic clk = 0;
  logic axi_clk = 0;
  logic rst_n = 0;
  logic axi_rst_n = 0;
  wire [47:0] scan_out;

  // Op and result ports
  logic op_valid = 0;
  wire op_ready;
  logic [7:0] op_tag = '0;
  logic [511:0] op_multiplicand = {8{64'h0009_3A5C_71E2_4B6D}};
  logic [511:0] op_multiplier = {8{64'h0006_C8F1_0D37_95A2}};
  wire result_valid;
  wire [7:0] result_tag;
  wire [511:0] result_data;

  // AXI4-Lite, reading OP_COUNT only
  logic axi_arvalid = 0;
  wire axi_arready;
  wire axi_awready;
  wire axi_wready;
  wire axi_bvalid;
  wire [1:0] axi_bresp;
  wire axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  // Every tag is reused only after 256 ops, long after its producer has written back, so
  // op_forward stays 0 and the accumulator comes from the port as zero.
  ifma dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_n),
    .scan_en         (1'b0),
    .scan_in         (48'd0),
    .scan_out        (scan_out),
    .op_valid        (op_valid),
    .op_ready        (op_ready),
    .op_high         (op_tag[0]),
    .op_forward      (1'b0),
    .op_mask         (8'hFF),
    .op_tag          (op_tag),
    .op_multiplicand (op_multiplicand),
    .op_multiplier   (op_multiplier),
    .op_accumulator  (512'd0),
    .result_valid    (result_valid),
    .result_tag      (result_tag),
    .result_data     (result_data),
    .axi_awvalid     (1'b0),
    .axi_awready     (axi_awready),
    .axi_awaddr      (8'd0),
    .axi_wvalid      (1'b0),
    .axi_wready      (axi_wready),
    .axi_wdata       (32'd0),
    .axi_wstrb       (4'd0),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (1'b0),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (OP_COUNT_OFFSET),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (1'b1),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp)
  );

  // Bench state
  int ops = 2 * CARRY + 4096;
  int errors = 0;
  int edge_count = 0;
  bit running = 0;
  int accepted = 0;
  int results = 0;
  bit read_waiting = 0;
  logic [31:0] expected_count = '0;
  int reads = 0;
  int reads_past_carry = 0;
  int reads_after_last = 0;
  logic [31:0] last_read = '0;
  bit bubble_done = 0;
  int carry_edge [2] = '{0, 0};
  bit carry_phase [2];

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR at %0.3f ns, edge %0d: %s", $realtime, edge_count, message);
  endfunction

  // The simulator runs on to the end of the time step after $finish, so a second call must do nothing.
  bit finished = 0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    if (carry_edge[1] == 0)
      fail("the count never reached 2^21");
    else if (carry_phase[0] == carry_phase[1])
      fail("both carries into bit 20 fell in the same clk phase of axi_clk");
    if (reads_past_carry == 0)
      fail("no OP_COUNT read returned after the count passed 2^20");
    if (reads_after_last == 0)
      fail("OP_COUNT was not read after the last result");
    else if (last_read != 32'(ops))
      fail($sformatf("OP_COUNT ends at %0d after %0d ops", last_read, ops));
    $display("ops accepted %0d, results %0d, OP_COUNT reads %0d (%0d past 2^20), last read %0d",
             accepted, results, reads, reads_past_carry, last_read);
    $display("FIGURE cycles %0d", edge_count);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $fatal(1, "ifma_count_tb failed");
    end
  endtask

  // Clock generation, as in the main bench
  initial begin
    int period_ps;
    int high_ps;

    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      axi_clk = ~axi_clk;
      clk = 1;
      #(high_ps / 1000.0);
      clk = 0;
    end
  end

  // Watchdog
  initial begin
    void'($value$plusargs("ops=%d", ops));
    #((real'(ops) + 4000.0) * period_ns);
    fail("watchdog expired");
    finish_run();
  end

  // Resets, then ops and reads until the run ends
  initial begin
    repeat (24)
      @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1;
    axi_rst_n = 1;
    repeat (4)
      @(posedge clk);
    running = 1;
  end

  // Ops back to back, one a cycle. One bubble between the two carries into bit 20 of the count
  // puts them in opposite clk phases of axi_clk, since 2^20 results take an even number of cycles.
  always @(negedge clk) begin
    op_valid = running && accepted < ops;
    if (accepted == BUBBLE_AT && !bubble_done) begin
      op_valid = 0;
      bubble_done = 1;
    end
    op_tag = 8'(accepted);
    axi_arvalid = running;
  end

  // Monitor, sampling at the rising edge of clk
  always @(posedge clk)
    if (!finished) begin
      int carry;

      edge_count++;
      if (running) begin
        if (op_valid && !op_ready)
          fail("op_ready low with neither reset nor hold");
        if (op_valid && op_ready)
          accepted++;

        if (result_valid) begin
          if (result_tag !== 8'(results))
            fail($sformatf("result_tag %0d, expected %0d", result_tag, 8'(results)));
          results++;
          if (results > accepted)
            fail("result_valid with no op in flight");
          if (results == CARRY || results == 2 * CARRY) begin
            carry = results == CARRY ? 0 : 1;
            carry_edge[carry] = edge_count;
            carry_phase[carry] = axi_clk;
            $display("count reached %h at edge %0d, %0s", results, edge_count,
                     axi_clk ? "an axi_clk edge" : "between two axi_clk edges");
          end
        end

        // A read returns the results that ended at or before the edge of its AR handshake.
        if (axi_clk) begin
          if (axi_rvalid) begin
            if (!read_waiting)
              fail("rvalid without a read");
            else if (axi_rdata !== expected_count || axi_rresp !== OKAY)
              fail($sformatf("OP_COUNT read %h (rresp %b), expected %h", axi_rdata, axi_rresp, expected_count));
            read_waiting = 0;
            reads++;
            last_read = axi_rdata;
            if (expected_count >= CARRY) begin
              if (reads_past_carry == 0)
                $display("first read past 2^20: OP_COUNT %h at edge %0d", axi_rdata, edge_count);
              reads_past_carry++;
            end
            if (results == ops)
              reads_after_last++;
          end
          if (axi_arvalid && axi_arready) begin
            read_waiting = 1;
            expected_count = 32'(results);
          end
        end
      end

      if (errors > ERROR_LIMIT || reads_after_last == READS_AT_END)
        finish_run();
    end

endmodule
