// Kogge-Stone carry-propagate adder on bit generate and propagate, modulo 2^WIDTH
module ifma_adder #(
  parameter WIDTH = 64
) (
  input  [WIDTH-2:0] bit_generate,
  input  [WIDTH-1:0] bit_propagate,
  output [WIDTH-1:0] sum
);

  function integer level_count;
    input integer width;
    integer span;
    integer count;
    begin
      span = 1;
      count = 0;
      while (span < width) begin
        span = 2 * span;
        count = count + 1;
      end
      level_count = count;
    end
  endfunction

  // Only the carries into bits WIDTH-1:1 are needed, so the prefix covers
  // bits WIDTH-2:0 and the top bit has no generate input.
  localparam LEVELS = level_count(WIDTH - 1);

  // Level k holds the group from bit i down to bit i-2^k+1, or to bit 0 where
  // that is lower. Group propagate is kept only where a later level reads it.
  genvar level;
  genvar i;
  generate
    for (level = 1; level <= LEVELS; level = level + 1) begin : prefix
      localparam SPAN = 1 << (level - 1);

      wire [WIDTH-2:0] group_generate;

      if (2 * SPAN < WIDTH - 1) begin : upper
        wire [WIDTH-2:2*SPAN] group_propagate;
      end

      for (i = 0; i < WIDTH - 1; i = i + 1) begin : node
        if (i < SPAN && level == 1) begin : first_done
          assign group_generate[i] = bit_generate[i];
        end else if (i < SPAN) begin : done
          assign group_generate[i] = prefix[level-1].group_generate[i];
        end else if (level == 1) begin : first_merge
          assign group_generate[i] = bit_generate[i] | (bit_propagate[i] & bit_generate[i-SPAN]);
        end else begin : merge
          assign group_generate[i] = prefix[level-1].group_generate[i] | (prefix[level-1].upper.group_propagate[i] & prefix[level-1].group_generate[i-SPAN]);
        end

        if (i >= 2 * SPAN && level == 1) begin : first_span
          assign upper.group_propagate[i] = bit_propagate[i] & bit_propagate[i-SPAN];
        end else if (i >= 2 * SPAN) begin : span
          assign upper.group_propagate[i] = prefix[level-1].upper.group_propagate[i] & prefix[level-1].upper.group_propagate[i-SPAN];
        end
      end
    end
  endgenerate

  assign sum = bit_propagate ^ {prefix[LEVELS].group_generate, 1'b0};

endmodule
