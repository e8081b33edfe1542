// Row of full adders, sum and shifted carry
module ifma_csa_row #(
  parameter WIDTH = 104
) (
  input  [WIDTH-1:0] a,
  input  [WIDTH-1:0] b,
  input  [WIDTH-1:0] c,
  input              carry_in,
  output [WIDTH-1:0] sum,
  output [WIDTH-1:0] carry
);

  assign sum = a ^ b ^ c;

  // Carry out of the top bit is dropped, so the row adds modulo 2^WIDTH
  assign carry = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), carry_in};

endmodule
