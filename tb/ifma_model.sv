// Reference model of the IFMA unit
`timescale 1ns/1ps
`include "ifma_config.vh"

package ifma_model_pkg;

  localparam int LANES = 8;
  localparam logic [63:0] CORRECTION = {12'hFFF, 52'd0};

  // Element arithmetic
  function automatic logic [103:0] product(logic [51:0] multiplicand, logic [51:0] multiplier);
    return {52'd0, multiplicand} * {52'd0, multiplier};
  endfunction

  function automatic logic [63:0] product_half(logic [51:0] multiplicand, logic [51:0] multiplier, bit high);
    logic [103:0] full;
    full = product(multiplicand, multiplier);
    return high ? {12'd0, full[103:52]} : {12'd0, full[51:0]};
  endfunction

  function automatic logic [63:0] element_result(logic [63:0] accumulator, logic [51:0] multiplicand,
                                                 logic [51:0] multiplier, bit high, bit enable, bit mask);
    if (!enable)
      return 64'd0;
    if (!mask)
      return accumulator;
    return accumulator + product_half(multiplicand, multiplier, high);
  endfunction

  function automatic logic [511:0] op_result(logic [511:0] accumulator, logic [511:0] multiplicand,
                                             logic [511:0] multiplier, bit high, logic [7:0] mask,
                                             logic [7:0] lane_enable);
    logic [511:0] result;
    for (int e = 0; e < LANES; e++)
      result[64*e +: 64] = element_result(accumulator[64*e +: 64], multiplicand[64*e +: 52],
                                          multiplier[64*e +: 52], high, lane_enable[e], mask[e]);
    return result;
  endfunction

  // Half select from a carry-save product
  // Any split with sum + carry = product modulo 2^104 gives the true half modulo 2^64. The low half
  // takes back the carry out of bit 51 through the correction, and the high half takes it in at
  // bit 0 and takes back its own carry out of bit 103.
  function automatic logic [63:0] carry_save_half(logic [103:0] sum, logic [103:0] carry, bit high);
    logic [52:0] low_total;
    logic [52:0] high_total;
    logic c52;
    logic c104;

    low_total = {1'b0, sum[51:0]} + {1'b0, carry[51:0]};
    c52 = low_total[52];
    high_total = {1'b0, sum[103:52]} + {1'b0, carry[103:52]} + {52'd0, c52};
    c104 = high_total[52];

    if (high)
      return {12'd0, sum[103:52]} + {12'd0, carry[103:52]} + {63'd0, c52} + (c104 ? CORRECTION : 64'd0);
    return {12'd0, sum[51:0]} + {12'd0, carry[51:0]} + (c52 ? CORRECTION : 64'd0);
  endfunction

  // Forwarding table
  class forward_table;
    int depth;
    bit valid[];
    logic [7:0] tag[];
    logic [7:0] written[];
    logic [511:0] value[];
    longint stamp[];
    longint writes;
    bit last_hit;
    logic [7:0] last_zero_lanes;

    function new(int size = `IFMA_FWD_DEPTH);
      depth = size;
      valid = new[depth];
      tag = new[depth];
      written = new[depth];
      value = new[depth];
      stamp = new[depth];
      reset();
    endfunction

    // Core reset leaves every entry invalid, oldest first in index order
    function void reset();
      for (int i = 0; i < depth; i++) begin
        valid[i] = 0;
        tag[i] = 8'd0;
        written[i] = 8'd0;
        value[i] = '0;
        stamp[i] = longint'(i) - longint'(depth);
      end
      writes = 0;
    endfunction

    function int lookup(logic [7:0] op_tag);
      for (int i = 0; i < depth; i++)
        if (valid[i] && tag[i] == op_tag)
          return i;
      return -1;
    endfunction

    function int victim();
      int oldest;
      for (int i = 0; i < depth; i++)
        if (!valid[i])
          return i;
      oldest = 0;
      for (int i = 1; i < depth; i++)
        if (stamp[i] < stamp[oldest])
          oldest = i;
      return oldest;
    endfunction

    function int entries_in_use();
      int count;
      count = 0;
      for (int i = 0; i < depth; i++)
        count += valid[i];
      return count;
    endfunction

    // One op from issue to result
    function logic [511:0] issue(logic [7:0] op_tag, bit forward, bit high, logic [7:0] mask,
                                 logic [7:0] lane_enable, logic [511:0] multiplicand,
                                 logic [511:0] multiplier, logic [511:0] accumulator);
      int entry;
      bit hit;
      logic [511:0] source;
      logic [511:0] result;

      entry = lookup(op_tag);
      hit = entry >= 0;
      if (!hit)
        entry = victim();

      last_hit = hit;
      last_zero_lanes = (hit && forward) ? ~written[entry] : 8'd0;
      for (int e = 0; e < LANES; e++) begin
        if (hit && forward)
          source[64*e +: 64] = written[entry][e] ? value[entry][64*e +: 64] : 64'd0;
        else
          source[64*e +: 64] = accumulator[64*e +: 64];
      end
      result = op_result(source, multiplicand, multiplier, high, mask, lane_enable);

      writes++;
      valid[entry] = 1;
      tag[entry] = op_tag;
      written[entry] = lane_enable;
      value[entry] = result;
      stamp[entry] = writes;
      return result;
    endfunction
  endclass

endpackage
