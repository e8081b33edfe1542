// Radix-4 Booth recoding of the 53-bit multiplier
module ifma_booth_encoder (
  input  [52:0] multiplier,
  output [26:0] negative,
  output [26:0] select_one,
  output [26:0] select_two
);

  // Digit j looks at bits 2j+1, 2j and 2j-1. The zero below bit 0 and the
  // zero above bit 52 make the top digit non-negative for an unsigned operand.
  wire [54:0] padded = {1'b0, multiplier, 1'b0};

  genvar digit;
  generate
    for (digit = 0; digit < 27; digit = digit + 1) begin : recode
      wire low = padded[2*digit];
      wire middle = padded[2*digit+1];
      wire high = padded[2*digit+2];

      // Digit 111 is encoded as +0 rather than -0, so a zero row never needs its negate bit
      assign negative[digit] = high & ~(middle & low);
      assign select_one[digit] = middle ^ low;
      assign select_two[digit] = (high & ~middle & ~low) | (~high & middle & low);
    end
  endgenerate

endmodule
