`include "ifma_config.vh"

// Tags, written-lanes masks and replacement order of the forwarding entries.
// The tag of the op entering the issue register is looked up, and the op takes the entry
// that holds its tag or else the least recently written one. Order is kept as one bit per
// pair of entries, and reset leaves every entry invalid with the lowest index oldest.
module ifma_forward_table #(
  parameter FWD_DEPTH = `IFMA_FWD_DEPTH
) (
  input            clk,
  input            rst_q,
  input            allocate,
  input      [7:0] lookup_tag,
  input            lookup_forward,
  input      [7:0] lane_enable,
  output reg [3:0] issue_entry,
  output reg [7:0] issue_from_entry,
  output reg [7:0] issue_acc_zero,
  output reg [3:0] entries_in_use
);

  reg  [FWD_DEPTH-1:0]           entry_valid;
  reg  [8*FWD_DEPTH-1:0]         entry_tag;
  reg  [8*FWD_DEPTH-1:0]         entry_written;
  wire [FWD_DEPTH*FWD_DEPTH-1:0] older;
  wire [FWD_DEPTH-1:0]           match;
  wire [FWD_DEPTH-1:0]           oldest;
  wire [FWD_DEPTH-1:0]           write_select;
  reg  [3:0]                     write_index;
  reg  [7:0]                     hit_written;
  integer k;
  integer n;

  genvar i;
  genvar j;

  // Replacement order
  generate
    for (i = 0; i < FWD_DEPTH; i = i + 1) begin : row
      assign older[i*FWD_DEPTH + i] = 1'b1;

      for (j = i + 1; j < FWD_DEPTH; j = j + 1) begin : pair
        reg first;

        always @(posedge clk) begin
          if (rst_q)
            first <= 1'b1;
          else if (allocate & write_select[i])
            first <= 1'b0;
          else if (allocate & write_select[j])
            first <= 1'b1;
        end

        assign older[i*FWD_DEPTH + j] = first;
        assign older[j*FWD_DEPTH + i] = ~first;
      end

      assign oldest[i] = &older[i*FWD_DEPTH +: FWD_DEPTH];
    end
  endgenerate

  // Lookup
  generate
    for (i = 0; i < FWD_DEPTH; i = i + 1) begin : lookup
      assign match[i] = entry_valid[i] & (entry_tag[8*i +: 8] == lookup_tag);
    end
  endgenerate

  assign write_select = (|match) ? match : oldest;

  always @* begin
    write_index = 4'd0;
    hit_written = 8'd0;
    for (k = 0; k < FWD_DEPTH; k = k + 1) begin
      if (write_select[k])
        write_index = write_index | k[3:0];
      if (match[k])
        hit_written = hit_written | entry_written[8*k +: 8];
    end
  end

  // Entry update
  always @(posedge clk) begin
    if (rst_q)
      entry_valid <= {FWD_DEPTH{1'b0}};
    else if (allocate)
      entry_valid <= entry_valid | write_select;
  end

  generate
    for (i = 0; i < FWD_DEPTH; i = i + 1) begin : entry
      always @(posedge clk)
        if (allocate & write_select[i]) begin
          entry_tag[8*i +: 8] <= lookup_tag;
          entry_written[8*i +: 8] <= lane_enable;
        end
    end
  endgenerate

  // Issue register fields
  always @(posedge clk)
    if (allocate) begin
      issue_entry <= write_index;
      issue_from_entry <= {8{lookup_forward}} & hit_written;
      issue_acc_zero <= {8{lookup_forward & (|match)}} & ~hit_written;
    end

  // Entries in use
  always @* begin
    entries_in_use = 4'd0;
    for (n = 0; n < FWD_DEPTH; n = n + 1)
      entries_in_use = entries_in_use + {3'd0, entry_valid[n]};
  end

endmodule
