// Four-state reset check: no control output of ifma is unknown after reset
`timescale 1ns/1ps

module reset_x_tb;

  localparam CORE_RESET_CYCLES = 16;
  localparam AXI_RESET_CYCLES = 4;

  reg          clk = 1'b0;
  reg          axi_clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          axi_rst_n = 1'b0;
  reg          scan_en = 1'b0;
  reg  [47:0]  scan_in = {48{1'bx}};
  reg          op_valid = 1'b0;
  reg          op_high = 1'b0;
  reg          op_forward = 1'b0;
  reg  [7:0]   op_mask = 8'd0;
  reg  [7:0]   op_tag = 8'd0;
  reg  [511:0] op_multiplicand = {512{1'bx}};
  reg  [511:0] op_multiplier = {512{1'bx}};
  reg  [511:0] op_accumulator = {512{1'bx}};
  reg          axi_awvalid = 1'b0;
  reg  [7:0]   axi_awaddr = 8'bx;
  reg          axi_wvalid = 1'b0;
  reg  [31:0]  axi_wdata = 32'bx;
  reg  [3:0]   axi_wstrb = 4'bx;
  reg          axi_bready = 1'b0;
  reg          axi_arvalid = 1'b0;
  reg  [7:0]   axi_araddr = 8'bx;
  reg          axi_rready = 1'b0;
  wire [47:0]  scan_out;
  wire         op_ready;
  wire         result_valid;
  wire [7:0]   result_tag;
  wire [511:0] result_data;
  wire         axi_awready;
  wire         axi_wready;
  wire         axi_bvalid;
  wire [1:0]   axi_bresp;
  wire         axi_arready;
  wire         axi_rvalid;
  wire [31:0]  axi_rdata;
  wire [1:0]   axi_rresp;

  ifma dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .op_valid        (op_valid),
    .op_ready        (op_ready),
    .op_high         (op_high),
    .op_forward      (op_forward),
    .op_mask         (op_mask),
    .op_tag          (op_tag),
    .op_multiplicand (op_multiplicand),
    .op_multiplier   (op_multiplier),
    .op_accumulator  (op_accumulator),
    .result_valid    (result_valid),
    .result_tag      (result_tag),
    .result_data     (result_data),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp)
  );

  // Clocks
  // axi_clk toggles in the same step as every rising clk edge, so the two rise together.
  always begin
    #0.4165 clk = 1'b1;
    axi_clk = ~axi_clk;
    #0.4165 clk = 1'b0;
  end

  // Control outputs, each domain from the end of its first reset
  localparam OUTPUTS = 9;
  wire [OUTPUTS-1:0] known = {
    ^op_ready !== 1'bx,
    ^result_valid !== 1'bx,
    ^axi_awready !== 1'bx,
    ^axi_wready !== 1'bx,
    ^axi_bvalid !== 1'bx,
    ^axi_bresp !== 1'bx,
    ^axi_arready !== 1'bx,
    ^axi_rvalid !== 1'bx,
    ^axi_rresp !== 1'bx
  };
  reg [8*12-1:0] names [0:OUTPUTS-1];
  integer samples [0:OUTPUTS-1];
  integer unknown [0:OUTPUTS-1];
  integer first_unknown [0:OUTPUTS-1];
  integer last_unknown [0:OUTPUTS-1];
  integer cycle = 0;
  integer core_checked = 0;
  integer axi_checked = 0;
  integer seed = 1;
  integer i;
  reg [8*16-1:0] phase = "first_reset";

  initial begin
    names[0] = "op_ready";
    names[1] = "result_valid";
    names[2] = "axi_awready";
    names[3] = "axi_wready";
    names[4] = "axi_bvalid";
    names[5] = "axi_bresp";
    names[6] = "axi_arready";
    names[7] = "axi_rvalid";
    names[8] = "axi_rresp";
    for (i = 0; i < OUTPUTS; i = i + 1) begin
      samples[i] = 0;
      unknown[i] = 0;
      first_unknown[i] = -1;
      last_unknown[i] = -1;
    end
  end

  // Sampled on the falling edge, half a cycle clear of every register update
  always @(negedge clk) begin
    cycle = cycle + 1;
    for (i = 0; i < OUTPUTS; i = i + 1) begin
      if (i < 2 ? core_checked : axi_checked) begin
        samples[i] = samples[i] + 1;
        if (!known[OUTPUTS - 1 - i]) begin
          unknown[i] = unknown[i] + 1;
          last_unknown[i] = cycle;
          if (first_unknown[i] < 0) begin
            first_unknown[i] = cycle;
            $display("UNKNOWN %0s first at cycle %0d in phase %0s", names[i], cycle, phase);
          end
        end
      end
    end
  end

  // Transfers seen at the ports
  integer ops = 0;
  integer results = 0;
  integer writes = 0;
  integer reads = 0;

  always @(posedge clk) begin
    ops = ops + (op_valid === 1'b1 && op_ready === 1'b1);
    results = results + (result_valid === 1'b1);
  end

  always @(posedge axi_clk) begin
    writes = writes + (axi_bvalid === 1'b1 && axi_bready === 1'b1);
    reads = reads + (axi_rvalid === 1'b1 && axi_rready === 1'b1);
  end

  // Light traffic on both ports
  // Handshakes are taken at the edge, before the design's registers update.
  reg traffic = 1'b0;
  reg op_accepted;

  always @(posedge clk) begin
    op_accepted = op_valid && op_ready;
    #0.1;
    if (traffic && (!op_valid || op_accepted)) begin
      op_valid = ($random(seed) & 3) == 0;
      op_high = $random(seed);
      op_forward = $random(seed);
      op_mask = $random(seed);
      op_tag = $random(seed) & 15;
      op_multiplicand = {16{$random(seed)}};
      op_multiplier = {16{$random(seed)}};
      op_accumulator = {16{$random(seed)}};
    end else if (!traffic && (!op_valid || op_accepted)) begin
      op_valid = 1'b0;
      op_multiplicand = {512{1'bx}};
      op_multiplier = {512{1'bx}};
      op_accumulator = {512{1'bx}};
    end
  end

  // AXI master: one write or read at a time, any offset, hold bit always written 0
  reg [7:0] offset;
  reg aw_accepted;
  reg w_accepted;
  reg ar_accepted;

  always @(posedge axi_clk) begin
    aw_accepted = axi_awvalid && axi_awready;
    w_accepted = axi_wvalid && axi_wready;
    ar_accepted = axi_arvalid && axi_arready;
    #0.1;
    if (aw_accepted)
      axi_awvalid = 1'b0;
    if (w_accepted)
      axi_wvalid = 1'b0;
    if (ar_accepted)
      axi_arvalid = 1'b0;
    if (!axi_awvalid)
      axi_awaddr = 8'bx;
    if (!axi_wvalid) begin
      axi_wdata = 32'bx;
      axi_wstrb = 4'bx;
    end
    if (!axi_arvalid)
      axi_araddr = 8'bx;
    axi_bready = traffic ? $random(seed) : 1'b1;
    axi_rready = traffic ? $random(seed) : 1'b1;
    if (traffic && !axi_awvalid && !axi_wvalid && !axi_arvalid && ($random(seed) & 7) == 0) begin
      offset = {$random(seed)} % 24;
      if ($random(seed) & 1) begin
        axi_awvalid = 1'b1;
        axi_awaddr = offset;
        axi_wvalid = 1'b1;
        axi_wdata = offset[7:2] == 6'd2 ? 32'd0 : $random(seed);
        axi_wstrb = $random(seed);
      end else begin
        axi_arvalid = 1'b1;
        axi_araddr = offset;
      end
    end
  end

  // Reset of each domain for its minimum length
  task core_reset;
    begin
      @(posedge clk);
      #0.1 rst_n = 1'b0;
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      #0.1 rst_n = 1'b1;
    end
  endtask

  task axi_reset;
    begin
      @(posedge axi_clk);
      #0.1 axi_rst_n = 1'b0;
      repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
      #0.1 axi_rst_n = 1'b1;
    end
  endtask

  task enter_phase(input [8*16-1:0] name);
    begin
      phase = name;
      $display("PHASE %0s from cycle %0d", name, cycle);
    end
  endtask

  // Sequence
  integer core_cycles;
  integer axi_cycles;

  initial begin
    if (!$value$plusargs("core_reset=%d", core_cycles))
      core_cycles = CORE_RESET_CYCLES;
    if (!$value$plusargs("axi_reset=%d", axi_cycles))
      axi_cycles = AXI_RESET_CYCLES;
    $display("RESET core %0d clk cycles, axi %0d axi_clk cycles", core_cycles, axi_cycles);

    // Both resets from power-up; the registered resets take one more edge
    rst_n = core_cycles == 0;
    axi_rst_n = axi_cycles == 0;
    fork
      begin
        repeat (core_cycles) @(posedge clk);
        #0.1 rst_n = 1'b1;
        @(posedge clk);
        @(negedge clk);
        core_checked = 1;
      end
      begin
        repeat (axi_cycles) @(posedge axi_clk);
        #0.1 axi_rst_n = 1'b1;
        @(posedge axi_clk);
        @(negedge clk);
        axi_checked = 1;
      end
    join

    enter_phase("idle");
    repeat (200) @(posedge clk);

    enter_phase("traffic");
    traffic = 1'b1;
    repeat (300) @(posedge clk);

    enter_phase("core_reset");
    core_reset;
    enter_phase("after_core");
    repeat (100) @(posedge clk);

    enter_phase("axi_reset");
    axi_reset;
    enter_phase("after_axi");
    repeat (100) @(posedge clk);

    enter_phase("idle_end");
    traffic = 1'b0;
    repeat (100) @(posedge clk);

    for (i = 0; i < OUTPUTS; i = i + 1)
      $display("OUTPUT %0s samples %0d unknown %0d first %0d last %0d", names[i], samples[i],
               unknown[i], first_unknown[i], last_unknown[i]);
    $display("TRAFFIC ops %0d results %0d writes %0d reads %0d", ops, results, writes, reads);
    $display("END cycles %0d", cycle);
    $finish;
  end

endmodule
