// Low or high product half, kept in carry-save form
module ifma_half_select (
  input  [103:0] product_sum,
  input  [103:0] product_carry,
  input          high,
  output [51:0]  half_sum,
  output [51:0]  half_carry,
  output         carry_in,
  output         correction
);

  wire c52;
  wire c104;

  // Carries out of bits 51:0 and 103:52
  ifma_carry_network #(
    .WIDTH (52)
  ) u_low_network (
    .sum       (product_sum[51:0]),
    .carry     (product_carry[51:0]),
    .carry_in  (1'b0),
    .carry_out (c52)
  );

  ifma_carry_network #(
    .WIDTH (52)
  ) u_high_network (
    .sum       (product_sum[103:52]),
    .carry     (product_carry[103:52]),
    .carry_in  (c52),
    .carry_out (c104)
  );

  assign half_sum = high ? product_sum[103:52] : product_sum[51:0];
  assign half_carry = high ? product_carry[103:52] : product_carry[51:0];

  // The half's own carry out must not reach bit 52 of the accumulator. The
  // merge sets correction bits 63:52 to ones, which takes 2^52 back off.
  assign carry_in = high & c52;
  assign correction = high ? c104 : c52;

endmodule
