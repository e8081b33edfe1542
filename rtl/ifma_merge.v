// 4:2 carry-save merge of the product half into the accumulator
module ifma_merge (
  input  [51:0] half_sum,
  input  [51:0] half_carry,
  input         half_carry_in,
  input         half_correction,
  input         mask,
  input  [63:0] entry_sum,
  input  [63:0] entry_carry,
  input  [63:0] port_accumulator,
  input         port_select,
  output [63:0] merged_sum,
  output [63:0] merged_carry
);

  // Accumulator select, zero when neither source is selected
  wire [63:0] accumulator_sum = entry_sum | (port_accumulator & {64{port_select}});

  // A masked element adds nothing. Its product comes from a stale multiplier
  // and must be cleared here together with its correction and carry-in.
  wire [63:0] product_sum = {{12{half_correction & mask}}, half_sum & {52{mask}}};
  wire [63:0] product_carry = {12'b0, half_carry & {52{mask}}};
  wire carry_in = half_carry_in & mask;

  wire [63:0] partial_sum;
  wire [63:0] partial_carry;

  // Product pair and accumulator sum first, accumulator carry second
  ifma_csa_row #(
    .WIDTH (64)
  ) u_first_row (
    .a        (product_sum),
    .b        (product_carry),
    .c        (accumulator_sum),
    .carry_in (1'b0),
    .sum      (partial_sum),
    .carry    (partial_carry)
  );

  ifma_csa_row #(
    .WIDTH (64)
  ) u_second_row (
    .a        (partial_sum),
    .b        (partial_carry),
    .c        (entry_carry),
    .carry_in (carry_in),
    .sum      (merged_sum),
    .carry    (merged_carry)
  );

endmodule
