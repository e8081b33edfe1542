// Reference model against plain integer products
`timescale 1ns/1ps

module ifma_model_check;
  import ifma_model_pkg::*;

  localparam logic [51:0] ALL_ONES = {52{1'b1}};

  int passed = 0;
  int failed = 0;
  int group_failed = 0;
  int split_carries[4] = '{0, 0, 0, 0};

  // Product from 26-bit limbs in 64-bit integers
  function automatic logic [103:0] plain_product(logic [51:0] multiplicand, logic [51:0] multiplier);
    longint unsigned a_low;
    longint unsigned a_high;
    longint unsigned b_low;
    longint unsigned b_high;
    logic [103:0] total;

    a_low = 64'(multiplicand[25:0]);
    a_high = 64'(multiplicand[51:26]);
    b_low = 64'(multiplier[25:0]);
    b_high = 64'(multiplier[51:26]);
    total = 104'(a_high * b_high) << 52;
    total += 104'(a_high * b_low + a_low * b_high) << 26;
    total += 104'(a_low * b_low);
    return total;
  endfunction

  function automatic logic [51:0] random_52();
    return 52'({$urandom, $urandom});
  endfunction

  function automatic logic [103:0] random_104();
    return 104'({$urandom, $urandom, $urandom, $urandom});
  endfunction

  function automatic logic [51:0] corner_52();
    case ($urandom % 8)
      0: return 52'd0;
      1: return ALL_ONES;
      2: return 52'd1 << ($urandom % 52);
      3: return ALL_ONES ^ (52'd1 << ($urandom % 52));
      4: return (52'd1 << ($urandom % 53)) - 52'd1;
      5: return 52'd1 << 26;
      6: return ALL_ONES - 52'($urandom % 4);
      default: return random_52();
    endcase
  endfunction

  function automatic logic [63:0] corner_accumulator();
    case ($urandom % 5)
      0: return 64'd0;
      1: return {64{1'b1}};
      2: return {12'hFFF, 52'd0};
      3: return {32'hFFFFFFFF, $urandom};
      default: return {$urandom, $urandom};
    endcase
  endfunction

  task automatic report(string name, bit ok, string detail);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      group_failed++;
      if (failed <= 10)
        $display("FAIL %s: %s", name, detail);
    end
  endtask

  // Both halves of one split
  task automatic check_split(string name, logic [51:0] multiplicand, logic [51:0] multiplier, logic [103:0] sum);
    logic [103:0] full;
    logic [103:0] carry;
    logic [63:0] low;
    logic [63:0] high;
    logic [52:0] low_total;
    logic [52:0] high_total;

    full = plain_product(multiplicand, multiplier);
    carry = full - sum;
    low = carry_save_half(sum, carry, 0);
    high = carry_save_half(sum, carry, 1);

    low_total = {1'b0, sum[51:0]} + {1'b0, carry[51:0]};
    high_total = {1'b0, sum[103:52]} + {1'b0, carry[103:52]} + {52'd0, low_total[52]};
    split_carries[{low_total[52], high_total[52]}]++;

    report(name, low == {12'd0, full[51:0]} && high == {12'd0, full[103:52]},
           $sformatf("a=%h b=%h s=%h c=%h low=%h high=%h", multiplicand, multiplier, sum, carry, low, high));
  endtask

  // Split whose carries out of bit 51 and bit 103 are chosen
  function automatic logic [103:0] forced_split(logic [103:0] full, bit c52, bit c104);
    logic [51:0] sum_low;
    logic [51:0] sum_high;
    logic [52:0] floor_high;

    sum_low = random_52();
    if (c52 && full[51:0] != ALL_ONES)
      sum_low = full[51:0] + 52'd1 + sum_low % (ALL_ONES - full[51:0]);
    else if (!c52)
      sum_low = 52'({1'b0, sum_low} % ({1'b0, full[51:0]} + 53'd1));

    // high carry is set exactly when sum_high + c52 passes the true high half
    floor_high = {1'b0, full[103:52]} + 53'd1 - {52'd0, sum_low > full[51:0]};
    sum_high = random_52();
    if (c104 && floor_high <= {1'b0, ALL_ONES})
      sum_high = 52'({1'b0, floor_high[51:0]} + {1'b0, sum_high} % ({1'b0, ALL_ONES} - floor_high + 53'd1));
    else if (!c104 && floor_high != 53'd0)
      sum_high = 52'({1'b0, sum_high} % floor_high);
    return {sum_high, sum_low};
  endfunction

  task automatic check_element(string name, logic [63:0] accumulator, logic [51:0] multiplicand,
                               logic [51:0] multiplier, bit high, bit enable, bit mask);
    logic [103:0] full;
    logic [63:0] expected;
    logic [63:0] result;
    logic [63:0] from_split;
    logic [103:0] sum;

    full = plain_product(multiplicand, multiplier);
    expected = !enable ? 64'd0 : !mask ? accumulator : accumulator + (high ? 64'(full[103:52]) : 64'(full[51:0]));
    result = element_result(accumulator, multiplicand, multiplier, high, enable, mask);
    sum = random_104();
    from_split = accumulator + carry_save_half(sum, full - sum, high);
    report(name, result == expected && (!enable || !mask || from_split == expected),
           $sformatf("acc=%h a=%h b=%h high=%0d enable=%0d mask=%0d result=%h split=%h expected=%h",
                     accumulator, multiplicand, multiplier, high, enable, mask, result, from_split, expected));
  endtask

  task automatic close_group(string name, int count);
    $display("%s %s (%0d cases)", group_failed == 0 ? "PASS" : "FAIL", name, count);
    group_failed = 0;
  endtask

  // Table rules
  task automatic check_table();
    forward_table table_model;
    logic [511:0] ten;
    logic [511:0] three;
    logic [511:0] one;
    logic [511:0] result;
    int entry;

    table_model = new();
    ten = '0;
    three = '0;
    one = '0;
    for (int e = 0; e < LANES; e++) begin
      ten[64*e +: 64] = 64'd10;
      three[64*e +: 64] = 64'd3;
      one[64*e +: 64] = 64'd1;
    end

    // stale entry after another writer cleared the register
    result = table_model.issue(8'd5, 0, 0, 8'hFF, 8'hFF, ten, one, '0);
    report("table", result == ten, "first op on tag 5");
    result = table_model.issue(8'd5, 0, 0, 8'hFF, 8'hFF, three, one, '0);
    report("table", result == three, "hit without forward must take the port");
    result = table_model.issue(8'd5, 1, 0, 8'hFF, 8'hFF, ten, one, '1);
    report("table", result == three + ten, "hit with forward must take the entry");

    // disabled lane leaves a zero accumulator behind
    result = table_model.issue(8'd5, 1, 0, 8'hFF, 8'hFB, ten, one, '1);
    report("table", result[191:128] == 64'd0 && result[63:0] == 64'd23, "disabled lane");
    result = table_model.issue(8'd5, 1, 0, 8'hFF, 8'hFF, three, one, '1);
    report("table", result[191:128] == 64'd3 && result[63:0] == 64'd26, "forward into a cleared lane");

    // least recently written replacement
    for (int t = 0; t < table_model.depth; t++)
      void'(table_model.issue(8'(100 + t), 0, 1, 8'hFF, 8'hFF, ten, one, '0));
    report("table", table_model.lookup(8'd5) < 0, "tag 5 must be replaced");
    report("table", table_model.entries_in_use() == table_model.depth, "entries in use");
    entry = table_model.lookup(8'd101);
    void'(table_model.issue(8'd100, 1, 1, 8'hFF, 8'hFF, ten, one, '0));
    void'(table_model.issue(8'd7, 0, 1, 8'hFF, 8'hFF, ten, one, '0));
    report("table", table_model.lookup(8'd7) == entry && table_model.lookup(8'd101) < 0,
           "the rewritten entry must not be the victim");
    table_model.reset();
    report("table", table_model.entries_in_use() == 0 && table_model.victim() == 0, "reset");
  endtask

  initial begin
    logic [51:0] a;
    logic [51:0] b;
    logic [103:0] full;
    int seed;

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // random operands, random splits
    for (int i = 0; i < 20000; i++)
      check_split("random", random_52(), random_52(), random_104());
    close_group("random operands and splits", 20000);

    // all-ones operands
    for (int i = 0; i < 4000; i++) begin
      full = plain_product(ALL_ONES, ALL_ONES);
      check_split("all ones", ALL_ONES, ALL_ONES, forced_split(full, i[0], i[1]));
    end
    check_split("all ones", ALL_ONES, ALL_ONES, '0);
    check_split("all ones", ALL_ONES, ALL_ONES, '1);
    close_group("all-ones operands", 4002);

    // splits carrying across bit 52 and bit 104
    for (int i = 0; i < 20000; i++) begin
      a = (i % 3 == 0) ? corner_52() : random_52();
      b = (i % 5 == 0) ? corner_52() : random_52();
      full = plain_product(a, b);
      check_split("forced carries", a, b, forced_split(full, i[0], i[1]));
    end
    close_group("splits with chosen c52 and c104", 20000);

    // corner operands
    for (int i = 0; i < 20000; i++) begin
      a = corner_52();
      b = corner_52();
      check_split("corners", a, b, random_104());
      check_split("corners", a, b, '0);
      check_split("corners", a, b, plain_product(a, b));
    end
    close_group("corner operands", 60000);

    // element results and merge
    for (int i = 0; i < 20000; i++)
      check_element("element", corner_accumulator(), corner_52(), random_52(), 1'($urandom),
                    ($urandom % 8) != 0, ($urandom % 4) != 0);
    close_group("element results", 20000);

    check_table();
    close_group("forwarding table", 9);

    for (int k = 0; k < 4; k++)
      if (split_carries[k] == 0) begin
        failed++;
        $display("FAIL no split with c52=%0d c104=%0d", k / 2, k % 2);
      end
    $display("splits by carries (c52 c104): 00 %0d, 01 %0d, 10 %0d, 11 %0d",
             split_carries[0], split_carries[1], split_carries[2], split_carries[3]);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "model check failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
