// Top-level testbench of the IFMA unit
`timescale 1ns/1ps

module ifma_tb;
  import ifma_model_pkg::*;

  localparam int MAX_EDGES = 30000;
  localparam int ERROR_LIMIT = 20;
  localparam int DEPTH = `IFMA_FWD_DEPTH;

  localparam logic [7:0] ID_OFFSET = 8'h00;
  localparam logic [7:0] LANE_ENABLE_OFFSET = 8'h04;
  localparam logic [7:0] CONTROL_OFFSET = 8'h08;
  localparam logic [7:0] STATUS_OFFSET = 8'h0C;
  localparam logic [7:0] OP_COUNT_OFFSET = 8'h10;
  localparam logic [31:0] ID_VALUE = {16'h1F4A, 8'h01, 8'(DEPTH)};
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum {OP, BUBBLE, WRITE} stimulus_kind_e;

  typedef struct {
    stimulus_kind_e kind;
    logic [7:0] tag;
    bit high;
    logic [7:0] mask;
    logic [511:0] multiplicand;
    logic [511:0] multiplier;
    logic [511:0] value;
    bit force_forward;
    bit forward_value;
    bit port_value;
  } stimulus_t;

  typedef struct {
    logic [7:0] tag;
    bit high;
    bit forward;
    logic [7:0] mask;
    logic [511:0] multiplicand;
    logic [511:0] multiplier;
    logic [511:0] accumulator;
    int accepted;
  } flight_t;

  // Clocks and resets
  real period_ns = 0.833;
  real quarter_ns = 0.20825;
  logic clk = 0;
  logic axi_clk = 0;
  logic rst_n = 0;
  logic axi_rst_n = 0;
  logic scan_en = 0;
  logic [47:0] scan_in = '0;
  wire [47:0] scan_out;

  // Op and result ports
  logic op_valid = 0;
  wire op_ready;
  logic op_high = 0;
  logic op_forward = 0;
  logic [7:0] op_mask = '0;
  logic [7:0] op_tag = '0;
  logic [511:0] op_multiplicand = '0;
  logic [511:0] op_multiplier = '0;
  logic [511:0] op_accumulator = '0;
  wire result_valid;
  wire [7:0] result_tag;
  wire [511:0] result_data;

  // AXI4-Lite
  logic axi_awvalid = 0;
  wire axi_awready;
  logic [7:0] axi_awaddr = '0;
  logic axi_wvalid = 0;
  wire axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  wire axi_bvalid;
  logic axi_bready = 0;
  wire [1:0] axi_bresp;
  logic axi_arvalid = 0;
  wire axi_arready;
  logic [7:0] axi_araddr = '0;
  wire axi_rvalid;
  logic axi_rready = 0;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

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

  // Bench state
  int errors = 0;
  int edge_count = 0;
  bit last_edge_axi = 0;
  bit core_armed = 0;
  bit axi_armed = 0;
  bit core_reset_q = 0;
  bit axi_reset_q = 0;

  bit result_seen = 0;
  logic [511:0] last_result_data;
  bit core_reset_history [MAX_EDGES + 8];
  bit axi_reset_history [MAX_EDGES + 8];
  logic [7:0] lane_history [MAX_EDGES + 8];
  bit hold_history [MAX_EDGES + 8];

  logic [511:0] registers [256];
  logic [511:0] sequential [256];
  int pending [256];
  forward_table table_model;

  stimulus_t stimulus [$];
  stimulus_t current;
  bit presenting = 0;
  bit accepted_last = 0;
  bit write_now = 0;
  logic [7:0] write_tag = '0;
  logic [511:0] write_value = '0;
  int random_write_percent = 0;
  int waiting_change_percent = 0;
  bit presented_last = 0;
  logic [7:0] random_write_tags [$];

  flight_t in_flight [$];
  int last_departure = 0;
  int entry_edge [256];
  int last_drop_edge = 0;
  int last_accept_edge = 0;
  int last_result_edge = 0;
  int accepted_count = 0;
  int result_count = 0;
  int dropped_count = 0;
  int external_write_count = 0;

  // forwarding cases seen
  int hit_forward_count = 0;
  int hit_port_count = 0;
  int miss_count = 0;
  int miss_forward_count = 0;
  int zero_lane_count = 0;
  int masked_hit_count = 0;
  int most_waiting = 0;
  int held_source_count = 0;
  int held_departure = 0;
  logic [7:0] held_zero_lanes = '0;
  logic [7:0] held_port_lanes = '0;
  int same_edge_count = 0;
  int later_edge_count = 0;
  int written_edge [64];

  bit measuring = 0;
  int measure_valid = 0;
  int measure_accepted = 0;

  // AXI register model and monitor state
  logic [7:0] lane_enable_now = 8'hFF;
  bit hold_now = 0;
  logic [31:0] op_count_model = '0;
  bit aw_taken = 0;
  bit w_taken = 0;
  int both_edge = 0;
  logic [7:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strobe = '0;
  bit b_waiting = 0;
  int b_seen_edge = 0;
  logic [1:0] expected_bresp = OKAY;
  bit response_timeout_reported = 0;
  bit ar_taken = 0;
  bit r_seen = 0;
  int ar_edge = 0;
  logic [31:0] expected_rdata = '0;
  logic [31:0] expected_rmask = '0;
  logic [1:0] expected_rresp = OKAY;
  logic [7:0] read_address = '0;
  int aw_handshakes = 0;
  int w_handshakes = 0;
  int b_handshakes = 0;
  int ar_handshakes = 0;
  int r_handshakes = 0;
  int axi_reset_count = 0;
  logic [31:0] last_rdata = '0;
  logic [1:0] last_rresp = OKAY;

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
    $display("ops accepted %0d, results %0d, dropped by reset %0d, external writes %0d",
             accepted_count, result_count, dropped_count, external_write_count);
    $display("forwarding: %0d hits forwarded, %0d hits from the port, %0d misses (%0d with op_forward), %0d zeroed lanes, %0d masked hits; at most %0d ops waiting under hold, %0d held ops with another source behind",
             hit_forward_count, hit_port_count, miss_count, miss_forward_count, zero_lane_count,
             masked_hit_count, most_waiting, held_source_count);
    $display("FIGURE cycles %0d", edge_count);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $fatal(1, "ifma_tb failed");
    end
  endtask

  // Clock generation
  initial begin
    int period_ps;
    int high_ps;

    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    quarter_ns = period_ns / 4.0;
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
    #(MAX_EDGES * 2.0 * period_ns);
    fail("watchdog expired");
    finish_run();
  end

  // Operand helpers
  function automatic logic [511:0] random_wide();
    logic [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [511:0] random_operand(bit clean);
    logic [511:0] value;
    value = random_wide();
    if (clean)
      for (int e = 0; e < LANES; e++)
        value[64*e + 52 +: 12] = '0;
    return value;
  endfunction

  function automatic logic [7:0] random_mask();
    case ($urandom % 6)
      0: return 8'($urandom);
      1: return 8'($urandom) | 8'($urandom);
      2: return 8'h00;
      default: return 8'hFF;
    endcase
  endfunction

  function automatic logic [51:0] corner_52();
    case ($urandom % 9)
      0: return 52'd0;
      1: return {52{1'b1}};
      2: return 52'd1 << ($urandom % 52);
      3: return {52{1'b1}} ^ (52'd1 << ($urandom % 52));
      4: return (52'd1 << ($urandom % 53)) - 52'd1;
      5: return 52'd1 << 26;
      6: return {52{1'b1}} - 52'($urandom % 4);
      7: return 52'd1;
      default: return 52'({$urandom, $urandom});
    endcase
  endfunction

  function automatic logic [63:0] corner_accumulator();
    case ($urandom % 6)
      0: return 64'd0;
      1: return {64{1'b1}};
      2: return {12'hFFF, 52'd0};
      3: return {12'hFFF, 52'({$urandom, $urandom})};
      4: return {32'hFFFF_FFFF, $urandom};
      default: return {$urandom, $urandom};
    endcase
  endfunction

  function automatic stimulus_t make_op(logic [7:0] tag, bit high, logic [7:0] mask, bit clean = 0);
    stimulus_t item;
    item.kind = OP;
    item.tag = tag;
    item.high = high;
    item.mask = mask;
    item.multiplicand = random_operand(clean);
    item.multiplier = random_operand(clean);
    item.value = '0;
    item.force_forward = 0;
    item.forward_value = 0;
    item.port_value = 0;
    return item;
  endfunction

  task automatic send(stimulus_t item);
    stimulus.push_back(item);
  endtask

  task automatic send_op(logic [7:0] tag, bit high, logic [7:0] mask, bit clean = 0);
    stimulus.push_back(make_op(tag, high, mask, clean));
  endtask

  task automatic send_bubbles(int count);
    stimulus_t item;
    item = make_op(8'd0, 0, 8'd0);
    item.kind = BUBBLE;
    repeat (count)
      stimulus.push_back(item);
  endtask

  task automatic send_write(logic [7:0] tag, logic [511:0] value);
    stimulus_t item;
    item = make_op(tag, 0, 8'd0);
    item.kind = WRITE;
    item.value = value;
    stimulus.push_back(item);
  endtask

  task automatic send_traffic(int count, logic [7:0] tags [$], int bubble_percent = 0);
    for (int i = 0; i < count; i++) begin
      if ($urandom % 100 < bubble_percent)
        send_bubbles(1 + $urandom % 3);
      send_op(tags[$urandom % tags.size()], 1'($urandom), random_mask());
    end
  endtask

  function automatic void pick_tags(output logic [7:0] tags [$], input int count);
    logic [7:0] candidate;
    tags.delete();
    while (tags.size() < count) begin
      candidate = 8'($urandom);
      if (!(candidate inside {tags}))
        tags.push_back(candidate);
    end
  endfunction

  // Scheduler, presenting ops and writing registers as other instructions do
  always @(negedge clk) begin
    stimulus_t item;
    logic [7:0] tag;
    bit withdraw;

    if (presenting && accepted_last)
      presenting = 0;
    write_now = 0;

    if (!presenting && stimulus.size() != 0) begin
      item = stimulus[0];
      case (item.kind)
        OP: begin
          current = item;
          presenting = 1;
          void'(stimulus.pop_front());
        end
        BUBBLE: void'(stimulus.pop_front());
        default: begin
          if (pending[item.tag] == 0) begin
            write_now = 1;
            write_tag = item.tag;
            write_value = item.value;
            void'(stimulus.pop_front());
          end
        end
      endcase
    end

    // A waiting op may be withdrawn for a cycle or changed, since only the accepted payload counts.
    withdraw = 0;
    if (presenting && presented_last && !accepted_last && $urandom % 100 < waiting_change_percent) begin
      if ($urandom % 2)
        withdraw = 1;
      else begin
        current.high = 1'($urandom);
        current.mask = random_mask();
        current.multiplicand = random_operand(0);
        current.multiplier = random_operand(0);
      end
    end

    // Operands are read again in every cycle the op waits, so they match op_forward when it is taken.
    presented_last = presenting && !withdraw;
    if (presenting && !withdraw) begin
      op_valid = 1;
      op_tag = current.tag;
      op_high = current.high;
      op_mask = current.mask;
      op_multiplicand = current.multiplicand;
      op_multiplier = current.multiplier;
      op_forward = current.force_forward ? current.forward_value : pending[current.tag] != 0;
      op_accumulator = current.port_value ? current.value : registers[current.tag];
    end else begin
      op_valid = 0;
      op_tag = 8'($urandom);
      op_high = 1'($urandom);
      op_mask = 8'($urandom);
      op_forward = 1'($urandom);
      op_multiplicand = random_wide();
      op_multiplier = random_wide();
      op_accumulator = random_wide();
    end

    if (!write_now && random_write_percent != 0 && random_write_tags.size() != 0 &&
        $urandom % 100 < random_write_percent) begin
      tag = random_write_tags[$urandom % random_write_tags.size()];
      if (pending[tag] == 0 && !(presenting && current.tag == tag)) begin
        write_now = 1;
        write_tag = tag;
        write_value = random_wide();
      end
    end
  end

  // Edge helpers for the test sequences
  task automatic tick();
    @(posedge clk);
    #(quarter_ns);
  endtask

  task automatic axi_tick();
    do
      tick();
    while (!last_edge_axi);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      tick();
  endtask

  task automatic drain(int limit = 3000);
    int start;
    start = edge_count;
    while (stimulus.size() != 0 || presenting || in_flight.size() != 0) begin
      tick();
      if (edge_count - start > limit) begin
        fail("ops did not drain");
        finish_run();
      end
    end
    wait_cycles(2);
  endtask

  task automatic core_reset(int cycles = 16);
    rst_n = 0;
    wait_cycles(cycles);
    rst_n = 1;
  endtask

  task automatic axi_reset(int axi_cycles = 4);
    axi_rst_n = 0;
    wait_cycles(2 * axi_cycles);
    axi_rst_n = 1;
  endtask

  // AXI master
  task automatic axi_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                           int aw_delay = 0, int w_delay = 0, int b_delay = 0);
    int b_start;
    int resets;

    b_start = b_handshakes;
    resets = axi_reset_count;
    fork
      begin
        int start;
        repeat (aw_delay)
          axi_tick();
        start = aw_handshakes;
        axi_awaddr = address;
        axi_awvalid = 1;
        while (aw_handshakes == start && axi_reset_count == resets)
          tick();
        axi_awvalid = 0;
        axi_awaddr = 8'($urandom);
      end
      begin
        int start;
        repeat (w_delay)
          axi_tick();
        start = w_handshakes;
        axi_wdata = data;
        axi_wstrb = strobe;
        axi_wvalid = 1;
        while (w_handshakes == start && axi_reset_count == resets)
          tick();
        axi_wvalid = 0;
        axi_wdata = $urandom;
        axi_wstrb = 4'($urandom);
      end
    join

    axi_bready = b_delay == 0;
    while (!b_waiting && b_handshakes == b_start && axi_reset_count == resets)
      tick();
    repeat (b_delay)
      axi_tick();
    axi_bready = 1;
    while (b_handshakes == b_start && axi_reset_count == resets)
      tick();
    axi_bready = 0;
  endtask

  task automatic axi_read(logic [7:0] address, output logic [31:0] data, input int r_delay = 0);
    int ar_start;
    int r_start;
    int resets;

    ar_start = ar_handshakes;
    r_start = r_handshakes;
    resets = axi_reset_count;
    axi_araddr = address;
    axi_arvalid = 1;
    axi_rready = r_delay == 0;
    while (ar_handshakes == ar_start && axi_reset_count == resets)
      tick();
    axi_arvalid = 0;
    axi_araddr = 8'($urandom);
    while (!r_seen && r_handshakes == r_start && axi_reset_count == resets)
      tick();
    repeat (r_delay)
      axi_tick();
    axi_rready = 1;
    while (r_handshakes == r_start && axi_reset_count == resets)
      tick();
    axi_rready = 0;
    data = last_rdata;
  endtask

  task automatic axi_peek(logic [7:0] address);
    logic [31:0] data;
    axi_read(address, data);
  endtask

  // Transfer that an AXI reset may cut: a half already taken is dropped by the unit, so the
  // master gives up, and one still waiting stays valid through the reset.
  task automatic axi_write_through_reset(logic [7:0] address, logic [31:0] data, int b_delay);
    int aw_start;
    int w_start;
    int b_start;
    int resets;
    bit aw_done;
    bit w_done;

    aw_start = aw_handshakes;
    w_start = w_handshakes;
    b_start = b_handshakes;
    resets = axi_reset_count;
    aw_done = 0;
    w_done = 0;
    axi_awaddr = address;
    axi_awvalid = 1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1;
    axi_bready = 0;
    for (int guard = 0; guard < 400; guard++) begin
      tick();
      if (!aw_done && aw_handshakes != aw_start) begin
        aw_done = 1;
        axi_awvalid = 0;
      end
      if (!w_done && w_handshakes != w_start) begin
        w_done = 1;
        axi_wvalid = 0;
      end
      if (b_handshakes != b_start) begin
        axi_bready = 0;
        return;
      end
      if (axi_reset_count != resets) begin
        if (aw_done || w_done) begin
          axi_awvalid = 0;
          axi_wvalid = 0;
          axi_bready = 0;
          return;
        end
        resets = axi_reset_count;
      end
      if (b_waiting && edge_count >= b_seen_edge + 2 * b_delay)
        axi_bready = 1;
    end
    fail("write through reset did not finish");
  endtask

  task automatic axi_read_through_reset(logic [7:0] address, int r_delay);
    int ar_start;
    int r_start;
    int resets;
    int seen_edge;
    bit ar_done;

    ar_start = ar_handshakes;
    r_start = r_handshakes;
    resets = axi_reset_count;
    ar_done = 0;
    seen_edge = 0;
    axi_araddr = address;
    axi_arvalid = 1;
    axi_rready = 0;
    for (int guard = 0; guard < 400; guard++) begin
      tick();
      if (!ar_done && ar_handshakes != ar_start) begin
        ar_done = 1;
        axi_arvalid = 0;
      end
      if (r_handshakes != r_start) begin
        axi_rready = 0;
        return;
      end
      if (axi_reset_count != resets) begin
        if (ar_done) begin
          axi_rready = 0;
          return;
        end
        resets = axi_reset_count;
      end
      if (r_seen && seen_edge == 0)
        seen_edge = edge_count;
      if (r_seen && edge_count >= seen_edge + 2 * r_delay)
        axi_rready = 1;
    end
    fail("read through reset did not finish");
  endtask

  // Monitor, sampling every output at the rising edge of clk
  function automatic bit mapped(logic [7:0] address);
    return address[7:2] <= 6'd4;
  endfunction

  function automatic bit held_in_window(int first, int last);
    for (int m = first; m <= last; m++)
      if (hold_history[m] || core_reset_history[m])
        return 1;
    return 0;
  endfunction

  // Ops leave the issue register in order, one per edge, at the first edge after the port register
  // at which the hold is not in effect. Each enters it when the op before it leaves.
  function automatic int departure_edge(flight_t op, int limit);
    int departure;
    departure = op.accepted + 2;
    if (last_departure + 1 > departure)
      departure = last_departure + 1;
    while (departure <= limit && hold_history[departure])
      departure++;
    return departure;
  endfunction

  function automatic void take_result(int n);
    flight_t op;
    int departure;
    int entry;
    logic [7:0] lanes;
    logic [511:0] expected;
    logic [511:0] in_order;

    op = in_flight.pop_front();
    departure = departure_edge(op, n);
    entry = op.accepted + 1;
    if (last_departure > entry)
      entry = last_departure;
    if (n != departure + 6)
      fail($sformatf("op accepted at edge %0d (tag %0d) returned in the cycle after edge %0d, expected after edge %0d",
                     op.accepted, op.tag, n - 1, departure + 5));
    last_departure = n - 6;
    lanes = lane_history[entry];

    expected = table_model.issue(op.tag, op.forward, op.high, op.mask, lanes, op.multiplicand,
                                 op.multiplier, op.accumulator);
    if (table_model.last_hit) begin
      hit_forward_count += op.forward;
      hit_port_count += !op.forward;
      masked_hit_count += op.forward && op.mask != 8'hFF;
    end else begin
      miss_count++;
      miss_forward_count += op.forward;
    end
    zero_lane_count += $countones(table_model.last_zero_lanes & lanes);

    // An op held in the issue register against the op that waited behind it, counted when their
    // accumulator sources differ in a lane of the held op
    if (held_departure != 0 && entry == held_departure && op.accepted <= held_departure - 2 &&
        ((held_zero_lanes & ~table_model.last_zero_lanes) | (held_port_lanes & table_model.last_zero_lanes)) != 0)
      held_source_count++;
    held_departure = departure > entry + 1 ? departure : 0;
    held_zero_lanes = lanes & table_model.last_zero_lanes;
    held_port_lanes = table_model.last_hit && op.forward ? 8'h00 : lanes;
    if (result_tag !== op.tag)
      fail($sformatf("result_tag %0d, expected %0d (op accepted at edge %0d)", result_tag, op.tag, op.accepted));
    if (result_data !== expected)
      for (int e = 0; e < LANES; e++)
        if (result_data[64*e +: 64] !== expected[64*e +: 64])
          fail($sformatf("op accepted at edge %0d, tag %0d, %s half, forward %0d, mask %h, lanes %h: element %0d is %h, expected %h",
                         op.accepted, op.tag, op.high ? "high" : "low", op.forward, op.mask, lanes, e,
                         result_data[64*e +: 64], expected[64*e +: 64]));

    in_order = op_result(sequential[op.tag], op.multiplicand, op.multiplier, op.high, op.mask, lanes);
    sequential[op.tag] = in_order;
    registers[result_tag] = result_data;
    pending[op.tag]--;
    result_count++;
    last_result_edge = n;
  endfunction

  function automatic void check_overdue(int n);
    flight_t op;
    int departure;
    int deadline;

    if (in_flight.size() == 0)
      return;
    op = in_flight[0];
    departure = departure_edge(op, n - 1);
    deadline = departure + 6;
    if (n >= deadline) begin
      fail($sformatf("no result for the op accepted at edge %0d (tag %0d)", op.accepted, op.tag));
      void'(in_flight.pop_front());
      pending[op.tag]--;
      last_departure = n - 6;
    end
  endfunction

  function automatic void drop_in_flight(int n);
    flight_t op;
    if (in_flight.size() != 0)
      last_drop_edge = n;
    while (in_flight.size() != 0) begin
      op = in_flight.pop_front();
      pending[op.tag]--;
      dropped_count++;
    end
    table_model.reset();
    last_departure = 0;
    held_departure = 0;
  endfunction

  // Ops that cannot have left the issue register by this edge, held ones included
  function automatic void count_waiting(int n);
    int departure;
    int previous;
    int waiting;
    previous = last_departure;
    waiting = 0;
    foreach (in_flight[i]) begin
      departure = in_flight[i].accepted + 2;
      if (previous + 1 > departure)
        departure = previous + 1;
      while (departure <= n && hold_history[departure])
        departure++;
      if (departure > n)
        waiting++;
      previous = departure;
    end
    if (waiting > most_waiting)
      most_waiting = waiting;
  endfunction

  function automatic void core_monitor(int n);
    bit reset_before;
    bit accepted;
    bit drop_edge;
    bit recent_reset;
    flight_t op;

    reset_before = core_reset_history[n];
    if (!core_armed) begin
      if (n >= 3 && core_reset_history[n - 1])
        core_armed = 1;
      else
        return;
    end

    // op_ready against reset and hold
    if (reset_before && op_ready)
      fail("op_ready high while the registered core reset is high");
    if (axi_armed && hold_history[n - 1] && op_ready)
      fail("op_ready high while the issue hold is in effect");
    if (axi_armed && !reset_before && !hold_history[n - 1] && !op_ready)
      fail(core_reset_history[n - 1] ? "op_ready low in the first cycle after the core reset"
                                     : "op_ready low with neither reset nor hold");

    if (reset_before)
      foreach (entry_edge[t])
        entry_edge[t] = 0;

    // acceptance
    accepted = op_valid && op_ready;
    accepted_last = accepted;
    if (accepted) begin
      op.tag = op_tag;
      op.high = op_high;
      op.forward = op_forward;
      op.mask = op_mask;
      op.multiplicand = op_multiplicand;
      op.multiplier = op_multiplier;
      op.accumulator = op_accumulator;
      op.accepted = n;
      in_flight.push_back(op);
      pending[op_tag]++;
      if (entry_edge[op_tag] == 0)
        entry_edge[op_tag] = n + 1;
      accepted_count++;
      last_accept_edge = n;
    end
    if (measuring) begin
      measure_valid += op_valid;
      measure_accepted += accepted;
    end

    // result_data holds between results
    recent_reset = 0;
    for (int k = 0; k <= 9 && k <= n; k++)
      recent_reset |= core_reset_history[n - k];
    if (!result_valid && result_seen && !recent_reset && result_data !== last_result_data)
      fail("result_data changed while result_valid was low");
    if (result_valid)
      result_seen = 1;
    last_result_data = result_data;

    // results, and ops dropped by a core reset
    drop_edge = reset_before && !core_reset_history[n - 1];
    if (result_valid) begin
      if (in_flight.size() == 0)
        fail($sformatf("result_valid with no op in flight (tag %0d)", result_tag));
      else
        take_result(n);
    end else begin
      check_overdue(n);
    end
    if (drop_edge)
      drop_in_flight(n);
    if (hold_history[n])
      count_waiting(n);

    // register writes by other instructions
    if (write_now) begin
      registers[write_tag] = write_value;
      sequential[write_tag] = write_value;
      external_write_count++;
    end

    // completed-op count, as held just before this edge
    op_count_model = axi_reset_history[n - 1] ? 32'd0 : op_count_model + 32'(result_valid);
  endfunction

  function automatic void apply_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
    if (address[7:2] == LANE_ENABLE_OFFSET[7:2] && strobe[0])
      lane_enable_now = data[7:0];
    if (address[7:2] == CONTROL_OFFSET[7:2] && strobe[0])
      hold_now = data[0];
  endfunction

  // A write takes effect at the edge before bvalid is first seen
  function automatic void axi_learn_write(int n);
    int written;
    if (!axi_armed || axi_reset_history[n] || !axi_bvalid || b_waiting || !(aw_taken && w_taken))
      return;
    written = n - 2;
    if (written != both_edge)
      fail($sformatf("bvalid rose after edge %0d, expected after edge %0d, where the write completed", written, both_edge));
    apply_write(write_address, write_data, write_strobe);
    written_edge[write_address[7:2]] = written;
    lane_history[n - 1] = lane_enable_now;
    hold_history[n - 1] = hold_now;
    b_waiting = 1;
    b_seen_edge = n;
  endfunction

  function automatic void expect_read(int n, logic [7:0] address);
    bit busy;
    expected_rmask = '1;
    expected_rresp = OKAY;
    expected_rdata = '0;
    case (address[7:2])
      6'd0: expected_rdata = ID_VALUE;
      6'd1: expected_rdata = {24'd0, lane_history[n]};
      6'd2: expected_rdata = {31'd0, hold_history[n]};
      6'd3: begin
        // Busy is unknown just before the edge that drops ops for a core reset, and entries
        // only while held ops may still enter the issue register.
        busy = last_result_edge == n;
        foreach (in_flight[i])
          if (in_flight[i].accepted < n)
            busy = 1;
        expected_rdata[0] = busy;
        if (last_drop_edge == n)
          expected_rmask[0] = 0;
        expected_rdata[11:8] = 4'(entries_in_use(n));
        for (int m = n - 12; m <= n; m++)
          if (m > 0 && hold_history[m])
            expected_rmask[11:8] = 4'h0;
      end
      6'd4: expected_rdata = op_count_model;
      default: expected_rresp = SLVERR;
    endcase
  endfunction

  function automatic int entries_in_use(int n);
    int count;
    count = 0;
    foreach (entry_edge[t])
      if (entry_edge[t] != 0 && entry_edge[t] < n)
        count++;
    return count < DEPTH ? count : DEPTH;
  endfunction

  // A write completed at the edge that first sampled the reset has taken effect, and its
  // response is lost, so it stands in the history until the registers reset at this edge.
  function automatic void axi_abandon(int n);
    if (aw_taken && w_taken && !b_waiting) begin
      apply_write(write_address, write_data, write_strobe);
      for (int m = both_edge + 1; m <= n; m++) begin
        lane_history[m] = lane_enable_now;
        hold_history[m] = hold_now;
      end
    end
    aw_taken = 0;
    w_taken = 0;
    both_edge = 0;
    b_waiting = 0;
    ar_taken = 0;
    r_seen = 0;
    response_timeout_reported = 0;
  endfunction

  function automatic void axi_monitor(int n);
    bit reset_before;
    bit aw_busy;
    bit w_busy;
    bit ar_busy;

    reset_before = axi_reset_history[n];
    if (reset_before && n >= 3)
      axi_armed = 1;
    if (!axi_armed)
      return;

    if (reset_before) begin
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
        fail($sformatf("AXI ready or valid high while the registered AXI reset is high (aw %b w %b ar %b b %b r %b)",
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      axi_abandon(n);
      lane_enable_now = 8'hFF;
      hold_now = 0;
      axi_reset_count++;
      return;
    end

    aw_busy = aw_taken;
    w_busy = w_taken;
    ar_busy = ar_taken;
    if (axi_awready == aw_busy || axi_wready == w_busy || axi_arready == ar_busy)
      fail($sformatf("AXI readies aw %b w %b ar %b with a write address %0s, write data %0s and a read %0s outstanding",
                     axi_awready, axi_wready, axi_arready, aw_busy ? "" : "not", w_busy ? "" : "not",
                     ar_busy ? "" : "not"));

    // write response
    if (axi_bvalid) begin
      if (!b_waiting) begin
        fail("bvalid without a complete write");
      end else begin
        if (axi_bresp !== expected_bresp)
          fail($sformatf("bresp %b for offset %h, expected %b", axi_bresp, write_address, expected_bresp));
        if (axi_bready) begin
          aw_taken = 0;
          w_taken = 0;
          both_edge = 0;
          b_waiting = 0;
          response_timeout_reported = 0;
          b_handshakes++;
        end
      end
    end else if (b_waiting) begin
      fail("bvalid fell before the B handshake");
    end
    if (aw_taken && w_taken && !b_waiting && n >= both_edge + 2 && !response_timeout_reported) begin
      fail("no write response");
      response_timeout_reported = 1;
    end

    // write address and data
    if (axi_awvalid && axi_awready) begin
      if (aw_busy)
        fail("AW accepted before the B handshake of the write before it");
      aw_taken = 1;
      write_address = axi_awaddr;
      aw_handshakes++;
    end
    if (axi_wvalid && axi_wready) begin
      if (w_busy)
        fail("W accepted before the B handshake of the write before it");
      w_taken = 1;
      write_data = axi_wdata;
      write_strobe = axi_wstrb;
      w_handshakes++;
    end
    if (aw_taken && w_taken && both_edge == 0) begin
      both_edge = n;
      expected_bresp = mapped(write_address) ? OKAY : SLVERR;
    end

    // read response
    if (axi_rvalid) begin
      if (!ar_taken) begin
        fail("rvalid without a read");
      end else begin
        if (axi_rresp !== expected_rresp)
          fail($sformatf("rresp %b, expected %b", axi_rresp, expected_rresp));
        if ((axi_rdata & expected_rmask) !== (expected_rdata & expected_rmask))
          fail($sformatf("read of offset %h returned %h, expected %h under mask %h (AR at edge %0d)",
                         read_address, axi_rdata, expected_rdata, expected_rmask, ar_edge));
        r_seen = 1;
        if (axi_rready) begin
          ar_taken = 0;
          r_seen = 0;
          last_rdata = axi_rdata;
          last_rresp = axi_rresp;
          r_handshakes++;
        end
      end
    end else if (r_seen) begin
      fail("rvalid fell before the R handshake");
    end
    if (ar_taken && !r_seen && n == ar_edge + 2)
      fail("rvalid did not rise in the cycle after the AR transfer");

    // read address
    if (axi_arvalid && axi_arready) begin
      if (ar_busy)
        fail("AR accepted before the R handshake of the read before it");
      ar_taken = 1;
      ar_edge = n;
      read_address = axi_araddr;
      if (aw_taken && w_taken && both_edge == n && write_address[7:2] == axi_araddr[7:2] && mapped(axi_araddr))
        same_edge_count++;
      if (written_edge[axi_araddr[7:2]] == n - 2 && mapped(axi_araddr))
        later_edge_count++;
      expect_read(n, axi_araddr);
      ar_handshakes++;
    end
  endfunction

  function automatic void monitor_edge();
    int n;

    edge_count++;
    n = edge_count;
    if (n >= MAX_EDGES)
      fail("edge limit reached");
    last_edge_axi = axi_clk;
    core_reset_history[n] = core_reset_q;
    axi_reset_history[n] = axi_reset_q;

    if (last_edge_axi)
      axi_learn_write(n);
    lane_history[n] = lane_enable_now;
    hold_history[n] = hold_now;

    core_monitor(n);
    if (last_edge_axi)
      axi_monitor(n);

    core_reset_q = !rst_n;
    if (last_edge_axi)
      axi_reset_q = !axi_rst_n;
  endfunction

  always @(posedge clk)
    if (!finished) begin
      monitor_edge();
      if (errors > ERROR_LIMIT)
        finish_run();
    end

  // Protocol assertions
  logic core_reset_seen = 0;
  logic axi_reset_seen = 0;

  always @(posedge clk)
    core_reset_seen <= !rst_n;

  always @(posedge axi_clk)
    axi_reset_seen <= !axi_rst_n;

  assert property (@(posedge clk) disable iff (!core_armed) core_reset_seen |-> !op_ready)
    else fail("assertion: op_ready during core reset");

  assert property (@(posedge axi_clk) disable iff (!axi_armed)
                   axi_reset_seen |-> !(axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
    else fail("assertion: AXI handshake signal during AXI reset");

  assert property (@(posedge clk) disable iff (!core_armed) !$isunknown({op_ready, result_valid}))
    else fail("assertion: unknown op_ready or result_valid");

  assert property (@(posedge clk) disable iff (!core_armed) result_valid |-> !$isunknown({result_tag, result_data}))
    else fail("assertion: unknown result");

  assert property (@(posedge axi_clk) disable iff (!axi_armed)
                   !$isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
    else fail("assertion: unknown AXI handshake signal");

  assert property (@(posedge axi_clk) disable iff (!axi_armed || axi_reset_seen || !axi_rst_n)
                   axi_bvalid && !axi_bready |=> axi_bvalid && $stable(axi_bresp))
    else fail("assertion: B channel changed before its handshake");

  assert property (@(posedge axi_clk) disable iff (!axi_armed || axi_reset_seen || !axi_rst_n)
                   axi_rvalid && !axi_rready |=> axi_rvalid && $stable(axi_rdata) && $stable(axi_rresp))
    else fail("assertion: R channel changed before its handshake");

  // Gated multiplier registers
  // A lane's multiplier register must hold unless its element is issued and unmasked. The merge
  // clears a masked product, so no port shows an extra load and the register is read directly.
  // Only the make target test-multiplier-hold defines IFMA_LANE_PROBES. Netlists and flattened
  // copies of the lane rename the register, and the sign-off bench must not reach inside dut.
`ifdef IFMA_LANE_PROBES
`define MULTIPLIER_HOLDS(LANE) \
  assert property (@(posedge clk) disable iff (!core_armed || scan_en) \
                   !(dut.u_lane``LANE.issue_valid && dut.u_lane``LANE.issue_enable && dut.u_lane``LANE.issue_mask) \
                   |=> $stable(dut.u_lane``LANE.input_multiplier)) \
    else fail($sformatf("assertion: lane %0d loaded its multiplier for a masked or idle element", LANE));

  `MULTIPLIER_HOLDS(0)
  `MULTIPLIER_HOLDS(1)
  `MULTIPLIER_HOLDS(2)
  `MULTIPLIER_HOLDS(3)
  `MULTIPLIER_HOLDS(4)
  `MULTIPLIER_HOLDS(5)
  `MULTIPLIER_HOLDS(6)
  `MULTIPLIER_HOLDS(7)
`undef MULTIPLIER_HOLDS
`endif

  // Checks at the end of a run
  task automatic check_register(logic [7:0] tag, logic [511:0] expected, string name);
    if (registers[tag] !== expected)
      fail($sformatf("%s: register %0d holds %h, expected %h", name, tag, registers[tag], expected));
  endtask

  task automatic check_sequential();
    int mismatches;
    mismatches = 0;
    for (int r = 0; r < 256; r++) begin
      if (registers[r] !== sequential[r]) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("register %0d differs from the in-order result", r));
      end
      if (pending[r] != 0)
        fail($sformatf("register %0d still has %0d producers pending", r, pending[r]));
    end
    if (mismatches == 0)
      $display("register file matches the in-order interpretation of %0d ops and %0d external writes",
               result_count, external_write_count);
  endtask

  task automatic measure(int cycles, output real start_ns, output real end_ns);
    measure_valid = 0;
    measure_accepted = 0;
    start_ns = $realtime - quarter_ns;
    measuring = 1;
    wait_cycles(cycles);
    measuring = 0;
    end_ns = $realtime - quarter_ns;
  endtask

  function automatic logic [511:0] lanes_of(logic [63:0] value);
    logic [511:0] wide;
    for (int e = 0; e < LANES; e++)
      wide[64*e +: 64] = value;
    return wide;
  endfunction

  function automatic logic [7:0] random_lanes();
    logic [7:0] lanes;
    do
      lanes = 8'($urandom);
    while (lanes == 8'hFF);
    return lanes;
  endfunction

  // Test sequences
  task automatic align(bit phase);
    do
      tick();
    while (last_edge_axi != phase);
  endtask

  task automatic test_power_virus();
    localparam int WINDOW = 2000;
    logic [7:0] tags [$];
    real start_ns;
    real end_ns;
    real rate;
    logic [31:0] count_before;
    logic [31:0] count_after;

    axi_read(OP_COUNT_OFFSET, count_before);
    pick_tags(tags, 2);
    for (int i = 0; i < WINDOW + 200; i++)
      send_op(tags[i % 2], 1'((i / 2) % 2), 8'hFF, 1);
    wait_cycles(40);
    measure(WINDOW, start_ns, end_ns);
    rate = measure_valid == 0 ? 0.0 : real'(measure_accepted) / real'(measure_valid);
    $display("FIGURE power_window_cycles %0d", WINDOW);
    $display("FIGURE power_window_start_ns %0.3f", start_ns);
    $display("FIGURE power_window_end_ns %0.3f", end_ns);
    $display("FIGURE ops_per_cycle %0.3f", rate);
    if (measure_valid != WINDOW)
      fail($sformatf("op_valid was high in %0d of %0d measured cycles", measure_valid, WINDOW));
    if (measure_accepted != measure_valid)
      fail($sformatf("%0d ops accepted in %0d cycles with op_valid high", measure_accepted, measure_valid));

    drain();
    axi_read(OP_COUNT_OFFSET, count_after);
    if (count_after - count_before != 32'(WINDOW + 200))
      fail($sformatf("OP_COUNT went from %0d to %0d over %0d ops", count_before, count_after, WINDOW + 200));
  endtask

  task automatic test_rotating_tags();
    localparam int TOTAL = 1794;
    logic [7:0] tags [$];
    real start_ns;
    real end_ns;
    real rate;

    pick_tags(tags, 16);
    random_write_tags = tags;
    random_write_percent = 5;

    // independent ops over 16 and 12 tags
    for (int i = 0; i < 400; i++)
      send_op(tags[i % 16], 1'($urandom), random_mask());
    for (int i = 0; i < 396; i++)
      send_op(tags[i % 12], 1'($urandom), random_mask());

    // producers exactly 8 and 9 ops back, random reuse, pairs
    for (int i = 0; i < 200; i++)
      send_op(tags[i % 8], 1'($urandom), random_mask());
    for (int i = 0; i < 198; i++)
      send_op(tags[i % 9], 1'($urandom), random_mask());
    for (int i = 0; i < 400; i++)
      send_op(tags[$urandom % 12], 1'($urandom), random_mask());
    for (int i = 0; i < 200; i++)
      send_op(tags[(i / 2) % 12], 1'($urandom), random_mask());

    wait_cycles(4);
    measure(TOTAL - 30, start_ns, end_ns);
    rate = measure_valid == 0 ? 0.0 : real'(measure_accepted) / real'(measure_valid);
    $display("rotating tags: %0d ops in %0d cycles with op_valid high, %0.3f ops per cycle",
             measure_accepted, measure_valid, rate);
    if (measure_valid != TOTAL - 30 || measure_accepted != measure_valid)
      fail("rotating tags did not run at one op per cycle");
    drain();
    random_write_percent = 0;
  endtask

  task automatic test_issue_hold();
    logic [7:0] tags [$];

    pick_tags(tags, 12);
    for (int i = 0; i < 1500; i++) begin
      if ($urandom % 100 < 6)
        send_bubbles(1 + $urandom % 2);
      send_op($urandom % 2 ? tags[$urandom % 2] : tags[2 + $urandom % 10], 1'($urandom), random_mask());
    end

    // hold pulses in mid-chain, some with LANE_ENABLE written while ops wait
    waiting_change_percent = 20;
    for (int k = 0; k < 12; k++) begin
      wait_cycles(15 + $urandom % 40);
      axi_write(CONTROL_OFFSET, 32'd1);
      wait_cycles(1 + $urandom % 24);
      if (k % 3 == 0)
        axi_peek(STATUS_OFFSET);
      if (k % 4 == 1)
        axi_write(LANE_ENABLE_OFFSET, $urandom);
      axi_write(CONTROL_OFFSET, 32'd0);
    end
    drain();
    waiting_change_percent = 0;
    axi_write(LANE_ENABLE_OFFSET, 32'hFF);

    // hold set while idle, ops waiting on the pins
    axi_write(CONTROL_OFFSET, 32'd1);
    for (int i = 0; i < 6; i++)
      send_op(tags[0], 1'(i % 2), 8'hFF);
    wait_cycles(12);
    axi_peek(STATUS_OFFSET);
    axi_write(CONTROL_OFFSET, 32'd0);
    drain();

    // short pulses back to back
    send_traffic(200, tags);
    wait_cycles(10);
    for (int k = 0; k < 4; k++) begin
      axi_write(CONTROL_OFFSET, 32'd1);
      axi_write(CONTROL_OFFSET, 32'd0);
      wait_cycles(k);
    end
    drain();

    // Held op with another accumulator source than the op behind it. Three producers issue with
    // some lanes off, and every lane is on again for the ops after them. Their consumers forward
    // and take zero in those lanes, and ops on new tags, which take the port, alternate with them.
    // The hold takes effect four edges after the lane write, while the fourth op after the
    // producers is in the issue register, and the two layouts put either kind there.
    for (int layout = 0; layout < 2; layout++) begin
      pick_tags(tags, 7);
      axi_write(LANE_ENABLE_OFFSET, {24'd0, random_lanes()});
      drain();
      align(1);
      for (int i = 0; i < 3; i++)
        send_op(tags[i], 1'($urandom), 8'hFF);
      for (int i = 0; i < 3; i++) begin
        if (layout == 0)
          send_op(tags[3 + i], 1'($urandom), 8'hFF);
        send_op(tags[i], 1'($urandom), 8'hFF);
        if (layout == 1)
          send_op(tags[3 + i], 1'($urandom), 8'hFF);
      end
      send_op(tags[6], 1'($urandom), 8'hFF);
      wait_cycles(3);
      axi_write(LANE_ENABLE_OFFSET, 32'hFF);
      axi_write(CONTROL_OFFSET, 32'd1);
      wait_cycles(4);
      axi_write(CONTROL_OFFSET, 32'd0);
      drain();
    end
  endtask

  task automatic test_lanes_masks();
    logic [7:0] tags [$];

    pick_tags(tags, 4);
    for (int i = 0; i < 1400; i++)
      send_op($urandom % 2 ? tags[0] : tags[$urandom % 4], 1'($urandom), random_mask());
    wait_cycles(30);

    // one lane off and on again in mid-chain
    axi_write(LANE_ENABLE_OFFSET, 32'hF7);
    wait_cycles(40);
    axi_write(LANE_ENABLE_OFFSET, 32'hFF);
    wait_cycles(20);
    axi_write(LANE_ENABLE_OFFSET, 32'hFE);
    axi_write(LANE_ENABLE_OFFSET, 32'hFF);

    // random patterns, then every lane off
    for (int k = 0; k < 8; k++) begin
      wait_cycles(5 + $urandom % 30);
      axi_write(LANE_ENABLE_OFFSET, $urandom);
    end
    axi_write(LANE_ENABLE_OFFSET, 32'h00);
    wait_cycles(10);
    axi_write(LANE_ENABLE_OFFSET, 32'hFF);

    // AXI resets bring every lane back
    axi_write(LANE_ENABLE_OFFSET, 32'h0F);
    wait_cycles(20);
    axi_reset();
    axi_peek(LANE_ENABLE_OFFSET);
    wait_cycles(20);
    axi_write(LANE_ENABLE_OFFSET, 32'h5A);
    wait_cycles(15);
    tick();
    axi_reset();
    drain();
  endtask

  task automatic test_corners();
    logic [7:0] tags [$];
    stimulus_t item;
    logic [511:0] accumulator;
    logic [63:0] half;

    pick_tags(tags, 6);
    for (int i = 0; i < 420; i++) begin
      if (i % 3 == 0) begin
        for (int e = 0; e < LANES; e++)
          accumulator[64*e +: 64] = corner_accumulator();
        send_write(tags[i % 6], accumulator);
      end
      item = make_op(tags[$urandom % 6], 1'($urandom), $urandom % 4 == 0 ? random_mask() : 8'hFF, i % 2);
      for (int e = 0; e < LANES; e++) begin
        item.multiplicand[64*e +: 52] = corner_52();
        item.multiplier[64*e +: 52] = corner_52();
      end
      send(item);
    end
    drain();

    // accumulators one product half short of 2^64, so the sum wraps to zero or just past it
    for (int i = 0; i < 40; i++) begin
      item = make_op(tags[i % 6], 1'(i % 2), 8'hFF);
      for (int e = 0; e < LANES; e++) begin
        item.multiplicand[64*e +: 52] = corner_52();
        item.multiplier[64*e +: 52] = corner_52();
        half = product_half(item.multiplicand[64*e +: 52], item.multiplier[64*e +: 52], item.high);
        accumulator[64*e +: 64] = 64'd0 - half + 64'(e % 3);
      end
      send_write(item.tag, accumulator);
      send(item);
    end
    drain();

    // all-ones chains starting from 2^64 - 1
    for (int h = 0; h < 2; h++) begin
      send_write(tags[0], lanes_of({64{1'b1}}));
      for (int i = 0; i < 24; i++) begin
        item = make_op(tags[0], 1'(h), 8'hFF);
        item.multiplicand = lanes_of({64{1'b1}});
        item.multiplier = lanes_of({12'd0, {52{1'b1}}});
        send(item);
      end
    end
  endtask

  task automatic test_bubbles();
    logic [7:0] tags [$];

    pick_tags(tags, 3);
    for (int i = 0; i < 250; i++) begin
      send_op(tags[0], 1'($urandom), random_mask());
      send_bubbles(1);
    end
    for (int i = 0; i < 250; i++) begin
      send_op(tags[i % 3], 1'($urandom), random_mask());
      send_bubbles(1);
    end
    for (int i = 0; i < 120; i++) begin
      send_op(tags[i % 2], 1'($urandom), random_mask());
      send_bubbles(1 + i % 3);
    end
  endtask

  task automatic test_reset_handshake();
    logic [7:0] tags [$];
    stimulus_t item;
    bit early;

    pick_tags(tags, 4);

    // core reset at each cycle of an op handshake and its pipeline
    for (int offset = -1; offset <= 9; offset++) begin
      send_op(tags[2], 0, 8'hFF);
      drain();
      early = offset < 0;
      if (early) begin
        rst_n = 0;
        tick();
      end
      for (int i = 0; i < 14; i++)
        send_op(i % 3 == 2 ? tags[1] : tags[0], 1'($urandom), random_mask());
      if (!early) begin
        wait_cycles(offset);
        rst_n = 0;
      end
      wait_cycles(early ? 15 : 16);
      rst_n = 1;
      drain();

      // the entry of tags[2] is gone, so a forwarded op on it must take the port
      if (table_model.lookup(tags[2]) >= 0)
        fail("bench: forwarding entry survived the core reset in the model");
      send_write(tags[2], random_wide());
      item = make_op(tags[2], 1, 8'hFF);
      item.force_forward = 1;
      item.forward_value = 1;
      send(item);
      drain();
      axi_peek(STATUS_OFFSET);
    end

    // AXI reset at each cycle of an op handshake
    for (int offset = -1; offset <= 9; offset++) begin
      axi_write(LANE_ENABLE_OFFSET, {24'd0, random_lanes()});
      if (offset % 2 == 0)
        tick();
      early = offset < 0;
      if (early) begin
        axi_rst_n = 0;
        tick();
      end
      for (int i = 0; i < 14; i++)
        send_op(i % 3 == 2 ? tags[1] : tags[0], 1'($urandom), random_mask());
      if (!early) begin
        wait_cycles(offset);
        axi_rst_n = 0;
      end
      wait_cycles(early ? 7 : 8);
      axi_rst_n = 1;
      drain();
    end

    // core reset at each cycle of an AXI write and read, with ops in flight
    for (int offset = 0; offset <= 7; offset++) begin
      send_traffic(12, tags);
      fork
        axi_write(LANE_ENABLE_OFFSET, $urandom, 4'hF, 0, 0, 2);
        begin
          wait_cycles(offset);
          core_reset();
        end
      join
      axi_peek(LANE_ENABLE_OFFSET);
      send_traffic(12, tags);
      fork
        begin
          logic [31:0] count;
          axi_read(OP_COUNT_OFFSET, count, 2);
        end
        begin
          wait_cycles(offset);
          core_reset();
        end
      join
      drain();
    end

    // AXI reset at each cycle of an AXI write and read, then an access at once
    for (int offset = 0; offset <= 9; offset++) begin
      fork
        axi_write_through_reset(LANE_ENABLE_OFFSET, $urandom, 2);
        begin
          wait_cycles(offset);
          axi_reset();
          axi_peek(LANE_ENABLE_OFFSET);
        end
      join
      fork
        axi_read_through_reset(offset % 2 ? LANE_ENABLE_OFFSET : ID_OFFSET, 2);
        begin
          wait_cycles(offset);
          axi_reset();
          axi_write(LANE_ENABLE_OFFSET, $urandom);
        end
      join
      axi_peek(LANE_ENABLE_OFFSET);
    end
    axi_write(LANE_ENABLE_OFFSET, 32'hFF);
  endtask

  task automatic test_reset_lengths();
    logic [7:0] tags [$];

    pick_tags(tags, 12);
    random_write_tags = tags;
    random_write_percent = 10;

    // random start state
    send_traffic(300, tags, 10);
    for (int k = 0; k < 4; k++) begin
      wait_cycles(20 + $urandom % 30);
      axi_write(LANE_ENABLE_OFFSET, $urandom);
    end
    wait_cycles(40);

    for (int phase = 0; phase < 2; phase++) begin
      // core reset alone, AXI answering throughout
      send_traffic(120, tags, 5);
      wait_cycles(30);
      align(phase);
      fork
        core_reset();
        begin
          wait_cycles(3);
          axi_peek(LANE_ENABLE_OFFSET);
          axi_write(LANE_ENABLE_OFFSET, $urandom);
          axi_peek(OP_COUNT_OFFSET);
        end
      join
      axi_peek(STATUS_OFFSET);
      drain();

      // AXI reset alone in mid-traffic
      axi_write(LANE_ENABLE_OFFSET, {24'd0, random_lanes()});
      send_traffic(120, tags, 5);
      wait_cycles(30);
      align(phase);
      axi_reset();
      axi_peek(LANE_ENABLE_OFFSET);
      drain();
      axi_peek(OP_COUNT_OFFSET);

      // both together
      axi_write(LANE_ENABLE_OFFSET, {24'd0, random_lanes()});
      send_traffic(120, tags, 5);
      wait_cycles(30);
      align(phase);
      fork
        core_reset();
        begin
          axi_reset();
          axi_peek(OP_COUNT_OFFSET);
        end
      join
      drain();
    end

    // core reset under the issue hold
    axi_write(LANE_ENABLE_OFFSET, 32'hFF);
    send_traffic(60, tags);
    wait_cycles(10);
    axi_write(CONTROL_OFFSET, 32'd1);
    wait_cycles(6);
    core_reset();
    wait_cycles(10);
    axi_write(CONTROL_OFFSET, 32'd0);
    drain();

    // AXI reset releases the hold and brings every lane back
    send_traffic(60, tags);
    wait_cycles(10);
    axi_write(CONTROL_OFFSET, 32'd1);
    axi_write(LANE_ENABLE_OFFSET, {24'd0, random_lanes()});
    wait_cycles(8);
    axi_reset();
    drain();
    random_write_percent = 0;
  endtask

  task automatic axi_back_to_back_writes(int b_delay);
    int aw_start;
    int w_start;
    int b_start;

    aw_start = aw_handshakes;
    w_start = w_handshakes;
    b_start = b_handshakes;
    axi_awaddr = LANE_ENABLE_OFFSET;
    axi_wdata = $urandom;
    axi_wstrb = 4'hF;
    axi_awvalid = 1;
    axi_wvalid = 1;
    axi_bready = 0;
    while (aw_handshakes == aw_start || w_handshakes == w_start) begin
      tick();
      if (aw_handshakes != aw_start)
        axi_awvalid = 0;
      if (w_handshakes != w_start)
        axi_wvalid = 0;
    end

    // the next write waits on the pins while B is held off
    axi_awaddr = CONTROL_OFFSET;
    axi_wdata = 32'd0;
    axi_awvalid = 1;
    axi_wvalid = 1;
    while (!b_waiting)
      tick();
    repeat (b_delay)
      axi_tick();
    axi_bready = 1;
    while (aw_handshakes == aw_start + 1 || w_handshakes == w_start + 1 || b_handshakes < b_start + 2) begin
      tick();
      if (aw_handshakes != aw_start + 1)
        axi_awvalid = 0;
      if (w_handshakes != w_start + 1)
        axi_wvalid = 0;
    end
    axi_bready = 0;
  endtask

  task automatic axi_back_to_back_reads(int r_delay);
    int ar_start;
    int r_start;

    ar_start = ar_handshakes;
    r_start = r_handshakes;
    axi_araddr = LANE_ENABLE_OFFSET;
    axi_arvalid = 1;
    axi_rready = 0;
    while (ar_handshakes == ar_start)
      tick();

    // the next read waits on the pins while R is held off
    axi_araddr = OP_COUNT_OFFSET;
    while (!r_seen)
      tick();
    repeat (r_delay)
      axi_tick();
    axi_rready = 1;
    while (ar_handshakes == ar_start + 1 || r_handshakes < r_start + 2) begin
      tick();
      if (ar_handshakes != ar_start + 1)
        axi_arvalid = 0;
    end
    axi_rready = 0;
  endtask

  task automatic test_axi_registers();
    logic [7:0] tags [$];
    logic [31:0] count_before;
    logic [31:0] count_after;

    pick_tags(tags, 12);

    // every register after reset
    for (int offset = 0; offset <= 16; offset += 4)
      axi_peek(8'(offset));

    // byte strobes
    for (int strobe = 0; strobe < 16; strobe++) begin
      axi_write(LANE_ENABLE_OFFSET, $urandom, 4'(strobe));
      axi_peek(LANE_ENABLE_OFFSET);
    end
    axi_write(CONTROL_OFFSET, 32'hFFFF_FFFF, 4'b1110);
    axi_peek(CONTROL_OFFSET);
    axi_write(CONTROL_OFFSET, 32'hFFFF_FFFE);
    axi_peek(CONTROL_OFFSET);
    axi_write(CONTROL_OFFSET, 32'h0000_0001, 4'b0001);
    axi_peek(CONTROL_OFFSET);
    axi_write(CONTROL_OFFSET, 32'd0);
    axi_write(LANE_ENABLE_OFFSET, 32'hFF);

    // read-only registers keep their values
    axi_write(ID_OFFSET, $urandom);
    axi_peek(ID_OFFSET);
    axi_write(STATUS_OFFSET, $urandom);
    axi_peek(STATUS_OFFSET);
    axi_write(OP_COUNT_OFFSET, $urandom);
    axi_peek(OP_COUNT_OFFSET);

    // unmapped offsets, and byte addresses of mapped ones
    for (int offset = 8'h14; offset <= 8'hFC; offset += 4) begin
      axi_write(8'(offset), $urandom);
      axi_peek(8'(offset) | 8'($urandom % 4));
    end
    axi_peek(8'h05);
    axi_peek(8'h0A);
    axi_write(8'h07, 32'h3C);
    axi_peek(LANE_ENABLE_OFFSET);

    // AW and W in either order
    for (int gap = 1; gap <= 3; gap++) begin
      axi_write(LANE_ENABLE_OFFSET, $urandom, 4'hF, 0, gap, 0);
      axi_peek(LANE_ENABLE_OFFSET);
      axi_write(LANE_ENABLE_OFFSET, $urandom, 4'hF, gap, 0, 0);
      axi_peek(LANE_ENABLE_OFFSET);
    end

    // read and write of one register at every offset between them
    for (int offset = 0; offset < 8; offset++) begin
      fork
        axi_write(LANE_ENABLE_OFFSET, $urandom);
        begin
          wait_cycles(offset);
          axi_peek(LANE_ENABLE_OFFSET);
        end
      join
      fork
        axi_write(CONTROL_OFFSET, offset % 2);
        begin
          wait_cycles(offset);
          axi_peek(CONTROL_OFFSET);
        end
      join
    end
    axi_write(CONTROL_OFFSET, 32'd0);
    axi_write(LANE_ENABLE_OFFSET, 32'hFF);

    // back-pressure on B and R
    for (int delay = 0; delay <= 4; delay++) begin
      axi_back_to_back_writes(delay);
      axi_back_to_back_reads(delay);
    end
    axi_write(CONTROL_OFFSET, 32'd0);
    axi_write(LANE_ENABLE_OFFSET, 32'hFF);

    // op count after a full-rate run, read while it runs
    axi_read(OP_COUNT_OFFSET, count_before);
    for (int i = 0; i < 400; i++)
      send_op(tags[$urandom % 12], 1'($urandom), random_mask());
    repeat (30) begin
      axi_peek(OP_COUNT_OFFSET);
      axi_peek(STATUS_OFFSET);
    end
    drain();
    axi_read(OP_COUNT_OFFSET, count_after);
    if (count_after - count_before != 32'd400)
      fail($sformatf("OP_COUNT rose by %0d over a run of 400 ops", count_after - count_before));
    axi_peek(STATUS_OFFSET);

    // a single result in each clk phase of an axi_clk cycle
    for (int phase = 0; phase < 2; phase++)
      for (int offset = 0; offset < 4; offset++) begin
        axi_read(OP_COUNT_OFFSET, count_before);
        align(phase);
        send_op(tags[0], 0, 8'hFF);
        wait_cycles(offset);
        repeat (4)
          axi_peek(OP_COUNT_OFFSET);
        drain();
        axi_read(OP_COUNT_OFFSET, count_after);
        if (count_after != count_before + 32'd1)
          fail($sformatf("OP_COUNT rose by %0d for one op", count_after - count_before));
      end
  endtask

  task automatic send_forced(logic [7:0] tag);
    stimulus_t item;
    item = make_op(tag, 1'($urandom), 8'hFF);
    item.force_forward = 1;
    item.forward_value = 1;
    item.port_value = 1;
    item.value = random_wide();
    send(item);
  endtask

  // Every ordered pair of entries is made the oldest and the next oldest at some miss, and the
  // next oldest is probed at once, so a victim choice that takes a second entry shows at once.
  // The plan keeps its own recency order from the index order that the core reset leaves. Each
  // op forwards against its own port value, so a hit returns the entry and a miss the port.
  task automatic replacement_pairs();
    int order [$];
    logic [7:0] entry_tag [DEPTH];
    bit paired [DEPTH*DEPTH];
    int moves [$];
    logic [7:0] touched [$];
    int remaining;
    int cost;
    int best;
    int first;
    int second;
    int oldest;
    int next_oldest;
    int fresh;

    drain();
    core_reset();
    fresh = 0;
    for (int i = 0; i < DEPTH; i++) begin
      entry_tag[i] = 8'(fresh++);
      order.push_back(i);
      send_forced(entry_tag[i]);
      touched.push_back(entry_tag[i]);
    end
    foreach (paired[i])
      paired[i] = 0;

    remaining = DEPTH * (DEPTH - 1);
    while (remaining > 0) begin
      // cheapest uncovered pair, counted in hits that bring it to the front
      best = DEPTH;
      for (int p = 0; p < DEPTH; p++)
        for (int q = 0; q < DEPTH; q++)
          if (p != q && !paired[order[p] * DEPTH + order[q]]) begin
            cost = p < q ? q - 1 : DEPTH - 1;
            if (cost < best) begin
              best = cost;
              first = p;
              second = q;
            end
          end
      oldest = order[first];
      next_oldest = order[second];

      moves.delete();
      if (first < second) begin
        for (int k = 0; k < second; k++)
          if (k != first)
            moves.push_back(order[k]);
      end else begin
        moves.push_back(next_oldest);
        foreach (order[k])
          if (order[k] != oldest && order[k] != next_oldest)
            moves.push_back(order[k]);
      end
      foreach (moves[k]) begin
        send_forced(entry_tag[moves[k]]);
        for (int m = 0; m < DEPTH; m++)
          if (order[m] == moves[k]) begin
            order.delete(m);
            break;
          end
        order.push_back(moves[k]);
      end

      // a miss on a tag that no entry holds, then the probe
      while (8'(fresh) inside {entry_tag})
        fresh++;
      entry_tag[oldest] = 8'(fresh++);
      send_forced(entry_tag[oldest]);
      touched.push_back(entry_tag[oldest]);
      void'(order.pop_front());
      order.push_back(oldest);
      paired[oldest * DEPTH + next_oldest] = 1;
      remaining--;

      send_forced(entry_tag[next_oldest]);
      for (int m = 0; m < DEPTH; m++)
        if (order[m] == next_oldest) begin
          order.delete(m);
          break;
        end
      order.push_back(next_oldest);
    end
    // forwarding against the port breaks the scheduler's rule, so the unit's results stand
    drain();
    foreach (touched[i])
      sequential[touched[i]] = registers[touched[i]];
  endtask

  task automatic test_external_writes();
    logic [7:0] tags [$];
    stimulus_t item;

    replacement_pairs();

    // register 5 cleared by another instruction after its producer finished
    send_write(8'd5, '0);
    item = make_op(8'd5, 0, 8'hFF);
    item.multiplicand = lanes_of(64'd10);
    item.multiplier = lanes_of(64'd1);
    send(item);
    send_bubbles(20);
    send_write(8'd5, '0);
    item.multiplicand = lanes_of(64'd3);
    send(item);
    drain();
    check_register(8'd5, lanes_of(64'd3), "stale entry after another writer");

    // the same with a lane that the entry had cleared
    axi_write(LANE_ENABLE_OFFSET, 32'hFB);
    send_write(8'd6, lanes_of(64'd100));
    item = make_op(8'd6, 0, 8'hFF);
    item.multiplicand = lanes_of(64'd10);
    item.multiplier = lanes_of(64'd1);
    send(item);
    drain();
    axi_write(LANE_ENABLE_OFFSET, 32'hFF);
    send_write(8'd6, lanes_of(64'd100));
    item.multiplicand = lanes_of(64'd3);
    send(item);
    drain();
    check_register(8'd6, lanes_of(64'd103), "port value in a lane the entry had cleared");

    // rewritten in the first cycle it is free, then read at once
    for (int i = 0; i < 4; i++) begin
      send_op(8'd7, 1'(i), 8'hFF);
      send_write(8'd7, random_wide());
      send_op(8'd7, 1'(i), random_mask());
    end
    drain();

    // op_forward on a miss after replacement takes the port value
    send_op(8'd9, 0, 8'hFF);
    for (int t = 0; t < DEPTH + 2; t++)
      send_op(8'(20 + t), 1'($urandom), 8'hFF);
    drain();
    if (table_model.lookup(8'd9) >= 0)
      fail("bench: tag 9 still has an entry in the model");
    send_write(8'd9, random_wide());
    item = make_op(8'd9, 1, 8'hFF);
    item.force_forward = 1;
    item.forward_value = 1;
    send(item);
    drain();

    // Replacement order, probed with op_forward against a rewritten register so that a hit returns
    // the entry and a miss the port value. The probes break the scheduler's rule on purpose, so
    // the in-order view of those registers is taken from the unit afterwards.
    pick_tags(tags, DEPTH + 3);
    for (int i = 0; i < DEPTH; i++)
      send_op(tags[i], 0, 8'hFF);
    send_op(tags[0], 1, 8'hFF);
    send_op(tags[3], 1, 8'hFF);
    send_op(tags[7], 1, 8'hFF);
    for (int i = DEPTH; i < DEPTH + 3; i++)
      send_op(tags[i], 0, 8'hFF);
    drain();
    for (int i = 0; i < DEPTH + 3; i++) begin
      send_write(tags[i], random_wide());
      item = make_op(tags[i], 0, 8'hFF);
      item.force_forward = 1;
      item.forward_value = 1;
      send(item);
    end
    drain();
    foreach (tags[i])
      sequential[tags[i]] = registers[tags[i]];

    // Every victim choice shows in a later op, since each forwards against its own port value.
    // Over one tag more than the depth, a wrong victim is probed within a few ops.
    pick_tags(tags, 16);
    for (int i = 0; i < 900; i++) begin
      item = make_op(tags[$urandom % (i < 450 ? DEPTH + 1 : 16)], 1'($urandom), 8'hFF);
      item.force_forward = 1;
      item.forward_value = 1;
      item.port_value = 1;
      item.value = random_wide();
      send(item);
    end
    drain();
    foreach (tags[i])
      sequential[tags[i]] = registers[tags[i]];

    // traffic with frequent writes by other instructions
    pick_tags(tags, 12);
    random_write_tags = tags;
    random_write_percent = 30;
    send_traffic(900, tags, 15);
    drain();
    random_write_percent = 0;
  endtask

  task automatic test_random();
    logic [7:0] tags [$];

    pick_tags(tags, 20);
    random_write_tags = tags;
    random_write_percent = 10;
    for (int i = 0; i < 2000; i++) begin
      if ($urandom % 100 < 8)
        send_bubbles(1 + $urandom % 3);
      send_op($urandom % 2 ? tags[$urandom % 3] : tags[$urandom % 20], 1'($urandom), random_mask());
    end

    // register traffic between the ops
    waiting_change_percent = 15;
    for (int k = 0; k < 24; k++) begin
      wait_cycles(10 + $urandom % 40);
      case ($urandom % 5)
        0: axi_write(LANE_ENABLE_OFFSET, $urandom);
        1: begin
          axi_write(CONTROL_OFFSET, 32'd1);
          wait_cycles($urandom % 20);
          if ($urandom % 2)
            axi_write(LANE_ENABLE_OFFSET, $urandom);
          axi_write(CONTROL_OFFSET, 32'd0);
        end
        2: axi_peek(STATUS_OFFSET);
        3: axi_peek(LANE_ENABLE_OFFSET);
        default: axi_peek(OP_COUNT_OFFSET);
      endcase
    end
    drain();
    waiting_change_percent = 0;
    random_write_percent = 0;
  endtask

  task automatic require(bit condition, string what);
    if (!condition)
      fail($sformatf("the run never reached %s", what));
  endtask

  // Test selection
  initial begin
    string test;
    int seed;

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", test))
      test = "power_virus";
    table_model = new();
    for (int r = 0; r < 256; r++) begin
      registers[r] = random_wide();
      sequential[r] = registers[r];
      pending[r] = 0;
      entry_edge[r] = 0;
    end
    foreach (written_edge[i])
      written_edge[i] = 0;
    for (int m = 0; m < MAX_EDGES + 8; m++) begin
      core_reset_history[m] = 0;
      axi_reset_history[m] = 0;
      lane_history[m] = 8'hFF;
      hold_history[m] = 0;
    end

    // both resets from time zero
    wait_cycles(24);
    rst_n = 1;
    axi_rst_n = 1;
    wait_cycles(4);

    $display("test %s", test);
    case (test)
      "power_virus": test_power_virus();
      "rotating_tags": test_rotating_tags();
      "issue_hold": test_issue_hold();
      "lanes_masks": test_lanes_masks();
      "corners": test_corners();
      "bubbles": test_bubbles();
      "reset_handshake": test_reset_handshake();
      "reset_lengths": test_reset_lengths();
      "axi_registers": test_axi_registers();
      "external_writes": test_external_writes();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test));
    endcase

    drain();
    case (test)
      "power_virus": require(hit_forward_count >= 2000, "forwarded hits on every op");
      "rotating_tags": require(hit_forward_count > 0 && hit_port_count > 0 && miss_count > 0, "hits and misses");
      "issue_hold": require(most_waiting >= 3 && held_source_count >= 2,
                            "ops in the port, skid and issue registers at once, and held ops with another accumulator source behind");
      "lanes_masks": require(zero_lane_count > 0 && masked_hit_count > 0, "zeroed lanes and masked hits");
      "reset_handshake": require(miss_forward_count >= 11 && dropped_count > 0, "dropped ops and forwarded misses");
      "axi_registers": require(same_edge_count > 0 && later_edge_count > 0, "reads at and after the edge of a write to the same register");
      "external_writes": require(hit_port_count > 0 && miss_forward_count > 3 && hit_forward_count > 0, "port hits and forwarded misses");
      default: ;
    endcase
    check_sequential();
    finish_run();
  end

endmodule
