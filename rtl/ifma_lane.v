`include "ifma_config.vh"

// One element of the unit: the 52-bit product's low or high half is added to a
// 64-bit accumulator. The operands pass a radix-4 Booth array in two cycles,
// the chosen half leaves it in carry-save form, and a 4:2 merge adds it to the
// accumulator from the port or from a forwarding entry. Entries keep the merged
// sum unresolved, so a dependent op can follow every cycle, and a 64-bit adder
// resolves the result into the output register.
module ifma_lane #(
  parameter FWD_DEPTH = `IFMA_FWD_DEPTH
) (
  input             clk,
  input             scan_en,
  input      [3:0]  scan_in,
  output     [3:0]  scan_out,
  input             issue_valid,
  input             issue_enable,
  input             issue_mask,
  input             issue_high,
  input             issue_from_entry,
  input             issue_acc_zero,
  input      [3:0]  issue_entry,
  input      [51:0] issue_multiplicand,
  input      [51:0] issue_multiplier,
  input      [63:0] issue_accumulator,
  output reg [63:0] result_data
);

  localparam PRODUCT_WIDTH = 104;

  // Chains are stitched into the netlist after placement
  assign scan_out = 4'b0000;

  // Input registers
  wire input_enable = issue_valid & issue_enable;
  wire multiplier_enable = input_enable & issue_mask;
  wire input_clock;
  wire multiplier_clock;

  reg        input_valid;
  reg        input_lane_valid;
  reg        input_mask;
  reg        input_high;
  reg        input_from_entry;
  reg        input_acc_zero;
  reg [3:0]  input_entry;
  reg [51:0] input_multiplicand;
  reg [51:0] input_multiplier;
  reg [63:0] input_accumulator;

  ifma_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_enable),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  // A masked element keeps the old multiplier, so its product is stale and
  // is cleared at the merge.
  ifma_clock_gate u_multiplier_gate (
    .clk         (clk),
    .enable      (multiplier_enable),
    .test_enable (scan_en),
    .gated_clk   (multiplier_clock)
  );

  always @(posedge clk) begin
    input_valid <= issue_valid;
    input_lane_valid <= input_enable;
  end

  always @(posedge input_clock) begin
    input_mask <= issue_mask;
    input_high <= issue_high;
    input_from_entry <= issue_from_entry;
    input_acc_zero <= issue_acc_zero;
    input_entry <= issue_entry;
    input_multiplicand <= issue_multiplicand;
    input_accumulator <= issue_accumulator;
  end

  always @(posedge multiplier_clock) begin
    input_multiplier <= issue_multiplier;
  end

  // Booth encoding and partial products
  wire [26:0] booth_negative;
  wire [26:0] booth_select_one;
  wire [26:0] booth_select_two;
  wire [27*PRODUCT_WIDTH-1:0] partial_products;

  ifma_booth_encoder u_booth_encoder (
    .multiplier ({1'b0, input_multiplier}),
    .negative   (booth_negative),
    .select_one (booth_select_one),
    .select_two (booth_select_two)
  );

  ifma_partial_products u_partial_products (
    .multiplicand ({1'b0, input_multiplicand}),
    .negative     (booth_negative),
    .select_one   (booth_select_one),
    .select_two   (booth_select_two),
    .rows         (partial_products)
  );

  // First three levels, 27 rows to 8
  // Booth selection takes about as long as one level, so this stage does one
  // level fewer than the next.
  wire [18*PRODUCT_WIDTH-1:0] level1_rows;
  wire [12*PRODUCT_WIDTH-1:0] level2_rows;
  wire [8*PRODUCT_WIDTH-1:0]  level3_rows;

  ifma_compressor_level #(
    .WIDTH  (PRODUCT_WIDTH),
    .INPUTS (27)
  ) u_level1 (
    .rows_in  (partial_products),
    .rows_out (level1_rows)
  );

  ifma_compressor_level #(
    .WIDTH  (PRODUCT_WIDTH),
    .INPUTS (18)
  ) u_level2 (
    .rows_in  (level1_rows),
    .rows_out (level2_rows)
  );

  ifma_compressor_level #(
    .WIDTH  (PRODUCT_WIDTH),
    .INPUTS (12)
  ) u_level3 (
    .rows_in  (level2_rows),
    .rows_out (level3_rows)
  );

  // Array registers
  wire array_clock;

  reg                         array_valid;
  reg                         array_lane_valid;
  reg                         array_mask;
  reg                         array_high;
  reg                         array_from_entry;
  reg                         array_acc_zero;
  reg [3:0]                   array_entry;
  reg [63:0]                  array_accumulator;
  reg [8*PRODUCT_WIDTH-1:0]   array_rows;

  ifma_clock_gate u_array_gate (
    .clk         (clk),
    .enable      (input_lane_valid),
    .test_enable (scan_en),
    .gated_clk   (array_clock)
  );

  always @(posedge clk) begin
    array_valid <= input_valid;
    array_lane_valid <= input_lane_valid;
  end

  always @(posedge array_clock) begin
    array_mask <= input_mask;
    array_high <= input_high;
    array_from_entry <= input_from_entry;
    array_acc_zero <= input_acc_zero;
    array_entry <= input_entry;
    array_accumulator <= input_accumulator;
    array_rows <= level3_rows;
  end

  // Last four levels, 8 rows to sum and carry
  wire [6*PRODUCT_WIDTH-1:0] level4_rows;
  wire [4*PRODUCT_WIDTH-1:0] level5_rows;
  wire [3*PRODUCT_WIDTH-1:0] level6_rows;
  wire [2*PRODUCT_WIDTH-1:0] level7_rows;

  ifma_compressor_level #(
    .WIDTH  (PRODUCT_WIDTH),
    .INPUTS (8)
  ) u_level4 (
    .rows_in  (array_rows),
    .rows_out (level4_rows)
  );

  ifma_compressor_level #(
    .WIDTH  (PRODUCT_WIDTH),
    .INPUTS (6)
  ) u_level5 (
    .rows_in  (level4_rows),
    .rows_out (level5_rows)
  );

  ifma_compressor_level #(
    .WIDTH  (PRODUCT_WIDTH),
    .INPUTS (4)
  ) u_level6 (
    .rows_in  (level5_rows),
    .rows_out (level6_rows)
  );

  ifma_compressor_level #(
    .WIDTH  (PRODUCT_WIDTH),
    .INPUTS (3)
  ) u_level7 (
    .rows_in  (level6_rows),
    .rows_out (level7_rows)
  );

  // Tree registers
  wire tree_clock;

  reg                     tree_valid;
  reg                     tree_lane_valid;
  reg                     tree_mask;
  reg                     tree_high;
  reg                     tree_from_entry;
  reg                     tree_acc_zero;
  reg [3:0]               tree_entry;
  reg [63:0]              tree_accumulator;
  reg [PRODUCT_WIDTH-1:0] tree_sum;
  reg [PRODUCT_WIDTH-1:0] tree_carry;

  ifma_clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (array_lane_valid),
    .test_enable (scan_en),
    .gated_clk   (tree_clock)
  );

  always @(posedge clk) begin
    tree_valid <= array_valid;
    tree_lane_valid <= array_lane_valid;
  end

  always @(posedge tree_clock) begin
    tree_mask <= array_mask;
    tree_high <= array_high;
    tree_from_entry <= array_from_entry;
    tree_acc_zero <= array_acc_zero;
    tree_entry <= array_entry;
    tree_accumulator <= array_accumulator;
    tree_sum <= level7_rows[PRODUCT_WIDTH-1:0];
    tree_carry <= level7_rows[2*PRODUCT_WIDTH-1:PRODUCT_WIDTH];
  end

  // Half select
  wire [51:0] select_sum;
  wire [51:0] select_carry;
  wire        select_carry_in;
  wire        select_correction;

  ifma_half_select u_half_select (
    .product_sum   (tree_sum),
    .product_carry (tree_carry),
    .high          (tree_high),
    .half_sum      (select_sum),
    .half_carry    (select_carry),
    .carry_in      (select_carry_in),
    .correction    (select_correction)
  );

  // Entry decode
  wire [FWD_DEPTH-1:0] entry_decode;

  genvar index;
  generate
    for (index = 0; index < FWD_DEPTH; index = index + 1) begin : decode
      localparam [3:0] ENTRY = index;

      assign entry_decode[index] = tree_entry == ENTRY;
    end
  endgenerate

  // Half registers
  wire half_clock;

  reg                 half_valid;
  reg                 half_lane_valid;
  reg                 half_mask;
  reg                 half_port_select;
  reg [FWD_DEPTH-1:0] half_read_select;
  reg [FWD_DEPTH-1:0] half_write_select;
  reg [63:0]          half_accumulator;
  reg [51:0]          half_sum;
  reg [51:0]          half_carry;
  reg                 half_carry_in;
  reg                 half_correction;

  ifma_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (tree_lane_valid),
    .test_enable (scan_en),
    .gated_clk   (half_clock)
  );

  always @(posedge clk) begin
    half_valid <= tree_valid;
    half_lane_valid <= tree_lane_valid;
  end

  always @(posedge half_clock) begin
    half_mask <= tree_mask;
    half_port_select <= ~tree_from_entry & ~tree_acc_zero;
    half_read_select <= entry_decode & {FWD_DEPTH{tree_from_entry}};
    half_write_select <= entry_decode;
    half_accumulator <= tree_accumulator;
    half_sum <= select_sum;
    half_carry <= select_carry;
    half_carry_in <= select_carry_in;
    half_correction <= select_correction;
  end

  // Forwarding entries and merge
  wire [63:0] entry_sum;
  wire [63:0] entry_carry;
  wire [63:0] merged_sum;
  wire [63:0] merged_carry;

  ifma_forward_buffer #(
    .FWD_DEPTH (FWD_DEPTH)
  ) u_forward_buffer (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (half_lane_valid),
    .write_select (half_write_select),
    .write_sum    (merged_sum),
    .write_carry  (merged_carry),
    .read_select  (half_read_select),
    .read_sum     (entry_sum),
    .read_carry   (entry_carry)
  );

  ifma_merge u_merge (
    .half_sum         (half_sum),
    .half_carry       (half_carry),
    .half_carry_in    (half_carry_in),
    .half_correction  (half_correction),
    .mask             (half_mask),
    .entry_sum        (entry_sum),
    .entry_carry      (entry_carry),
    .port_accumulator (half_accumulator),
    .port_select      (half_port_select),
    .merged_sum       (merged_sum),
    .merged_carry     (merged_carry)
  );

  // Merge registers
  wire merge_clock;

  reg        merge_valid;
  reg        merge_lane_valid;
  reg [62:0] merge_generate;
  reg [63:0] merge_propagate;

  ifma_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (half_lane_valid),
    .test_enable (scan_en),
    .gated_clk   (merge_clock)
  );

  always @(posedge clk) begin
    merge_valid <= half_valid;
    merge_lane_valid <= half_lane_valid;
  end

  // The merge register holds the adder's bit generate and propagate rather
  // than the merged pair. Forming them here, where the merge stage has time to
  // spare, takes a gate off the adder stage.
  always @(posedge merge_clock) begin
    merge_generate <= merged_sum[62:0] & merged_carry[62:0];
    merge_propagate <= merged_sum ^ merged_carry;
  end

  // Final add into the output register
  wire [63:0] total;
  wire        result_clock;

  ifma_adder #(
    .WIDTH (64)
  ) u_adder (
    .bit_generate  (merge_generate),
    .bit_propagate (merge_propagate),
    .sum           (total)
  );

  // The output register loads on every op, so a disabled lane returns zero
  // rather than its last result.
  ifma_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (merge_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always @(posedge result_clock) begin
    result_data <= total & {64{merge_lane_valid}};
  end

endmodule
