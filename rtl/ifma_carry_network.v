// Carry out of a carry-save pair by a generate/propagate tree
module ifma_carry_network #(
  parameter WIDTH = 52
) (
  input  [WIDTH-1:0] sum,
  input  [WIDTH-1:0] carry,
  input              carry_in,
  output             carry_out
);

  function integer leaf_count;
    input integer width;
    integer count;
    begin
      count = 1;
      while (count < width) begin
        count = 2 * count;
      end
      leaf_count = count;
    end
  endfunction

  localparam LEAVES = leaf_count(WIDTH);

  // Nodes in heap order: node n spans node 2n (lower bits) and node 2n+1
  // (upper bits), the leaves are LEAVES to 2*LEAVES-1 and the root is node 1.
  wire [2*LEAVES-1:1] group_generate;
  wire [2*LEAVES-1:1] group_propagate;

  genvar i;
  genvar node;
  generate
    // Bit generate and propagate, padded with pass-through bits above WIDTH
    for (i = 0; i < LEAVES; i = i + 1) begin : leaf
      if (i < WIDTH) begin : bit_pair
        assign group_generate[LEAVES+i] = sum[i] & carry[i];
        assign group_propagate[LEAVES+i] = sum[i] | carry[i];
      end else begin : padding
        assign group_generate[LEAVES+i] = 1'b0;
        assign group_propagate[LEAVES+i] = 1'b1;
      end
    end

    for (node = 1; node < LEAVES; node = node + 1) begin : combine
      assign group_generate[node] = group_generate[2*node+1] | (group_propagate[2*node+1] & group_generate[2*node]);
      assign group_propagate[node] = group_propagate[2*node+1] & group_propagate[2*node];
    end
  endgenerate

  assign carry_out = group_generate[1] | (group_propagate[1] & carry_in);

endmodule
