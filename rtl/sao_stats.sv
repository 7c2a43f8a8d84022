// ============================================================================
// sao_stats.sv  Per-component SAO statistics accumulators
// ============================================================================

module sao_stats
  import sao_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                win_valid,
  input  logic [1:0]                          win_comp,
  input  logic                                win_last,
  input  sao_desc_t                           win_desc,
  input  sao_cut_t                            win_cut,

  input  logic [LANES-1:0][3:0][2:0]          lane_category,
  input  logic [LANES-1:0][4:0]               lane_band,
  input  logic [LANES-1:0][ERROR_WIDTH-1:0]   lane_err,
  input  logic [LANES-1:0]                    lane_sample_ok,

  output logic                                hand_valid,
  output logic [1:0]                          hand_comp,
  output logic [BINS-1:0][COUNT_WIDTH-1:0]    hand_count,
  output logic [BINS-1:0][SUM_WIDTH-1:0]      hand_sum,
  output sao_desc_t                           hand_desc,
  output sao_cut_t                            hand_cut,
  output logic                                luma_handoff
);

  // Errors enter the trees offset by 1024 (sign bit inverted), so every term
  // is unsigned and the carry-save pair needs no sign extension. The offset
  // is taken out at the handoff as 1024 for every counted sample.
  localparam int OFFSET_SHIFT = ERROR_WIDTH - 1;
  localparam int TREE_WIDTH   = ERROR_WIDTH + 3;
  localparam int HITS_WIDTH   = 4;

  // 3:2 compressor, carry word in [1], sum word in [0]. Eight offset errors
  // sum to less than 2^TREE_WIDTH, so the carry out of the top bit is always
  // zero and is dropped.
  function automatic logic [1:0][TREE_WIDTH-1:0] compress(
    input logic [TREE_WIDTH-1:0] first,
    input logic [TREE_WIDTH-1:0] second,
    input logic [TREE_WIDTH-1:0] third
  );
    logic [TREE_WIDTH-2:0] carry;
    carry = (TREE_WIDTH-1)'((first & second) | (first & third) | (second & third));
    return {carry, 1'b0, first ^ second ^ third};
  endfunction

  function automatic logic [TREE_WIDTH-1:0] offset_error(input logic [ERROR_WIDTH-1:0] error);
    return TREE_WIDTH'({~error[ERROR_WIDTH-1], error[ERROR_WIDTH-2:0]});
  endfunction

  // ==========================================================================
  // Pipeline control
  // ==========================================================================
  logic lane_valid;
  logic hit_valid;
  logic increment_valid;
  logic lane_last;
  logic hit_last;
  logic increment_last;
  logic component_start;
  logic handoff_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid      <= 1'b0;
      hit_valid       <= 1'b0;
      increment_valid <= 1'b0;
    end else begin
      lane_valid      <= win_valid;
      hit_valid       <= lane_valid;
      increment_valid <= hit_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_last      <= win_last;
    hit_last       <= lane_last;
    increment_last <= hit_last;
  end

  // The first row after a last row adds to zero instead of the old sums
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      component_start <= 1'b1;
      handoff_load    <= 1'b0;
      hand_valid      <= 1'b0;
    end else begin
      if (increment_valid) begin
        component_start <= increment_last;
      end
      handoff_load <= increment_valid & increment_last;
      hand_valid   <= handoff_load;
    end
  end

  assign luma_handoff = hand_valid & (hand_comp == 2'd0);

  // ==========================================================================
  // Component context
  // ==========================================================================
  // Captured with the last row, because the next pass may change win_desc
  // before the handoff register loads.
  logic [1:0] component;
  sao_desc_t  component_desc;
  sao_cut_t   component_cut;

  always_ff @(posedge clk) begin
    if (win_valid & win_last) begin
      component      <= win_comp;
      component_desc <= win_desc;
    end
  end

  always_ff @(posedge clk) begin
    if (win_valid & win_last)
      component_cut <= win_cut;
  end

  // ==========================================================================
  // Stage 1: bin hits
  // ==========================================================================
  logic [BINS-1:0][LANES-1:0]         hit_next;
  logic [BINS-1:0][LANES-1:0]         hit;
  logic [LANES-1:0][ERROR_WIDTH-1:0]  hit_err;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_decode
    for (genvar k = 0; k < 4; k++) begin : g_class
      for (genvar category = 1; category <= 4; category++) begin : g_category
        assign hit_next[4*k + category - 1][lane] = lane_category[lane][k] == 3'(category);
      end
    end
    for (genvar band = 0; band < BANDS; band++) begin : g_band
      assign hit_next[EDGE_BINS + band][lane] = lane_sample_ok[lane] & (lane_band[lane] == 5'(band));
    end
  end

  always_ff @(posedge clk) begin
    hit     <= hit_next;
    hit_err <= lane_err;
  end

  // ==========================================================================
  // Stage 2: carry-save trees
  // ==========================================================================
  logic [BINS-1:0][TREE_WIDTH-1:0]  tree_sum;
  logic [BINS-1:0][TREE_WIDTH-1:0]  tree_carry;
  logic [BINS-1:0][HITS_WIDTH-1:0]  tree_hits;
  logic [BINS-1:0][TREE_WIDTH-1:0]  increment_sum;
  logic [BINS-1:0][TREE_WIDTH-1:0]  increment_carry;
  logic [BINS-1:0][HITS_WIDTH-1:0]  increment_count;

  for (genvar bin = 0; bin < BINS; bin++) begin : g_tree
    logic [LANES-1:0][TREE_WIDTH-1:0]  term;
    logic [LANES-1:0][HITS_WIDTH-1:0]  hit_value;
    logic [5:0][1:0][TREE_WIDTH-1:0]   reduced;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_term
      assign term[lane]      = hit[bin][lane] ? offset_error(hit_err[lane]) : '0;
      assign hit_value[lane] = HITS_WIDTH'(hit[bin][lane]);
    end

    // eight terms to two in four levels, written for LANES = 8
    assign reduced[0] = compress(term[0], term[1], term[2]);
    assign reduced[1] = compress(term[3], term[4], term[5]);
    assign reduced[2] = compress(reduced[0][0], reduced[0][1], reduced[1][0]);
    assign reduced[3] = compress(reduced[1][1], term[6], term[7]);
    assign reduced[4] = compress(reduced[2][0], reduced[2][1], reduced[3][0]);
    assign reduced[5] = compress(reduced[4][0], reduced[4][1], reduced[3][1]);

    assign tree_sum[bin]   = reduced[5][0];
    assign tree_carry[bin] = reduced[5][1];
    assign tree_hits[bin]  = ((hit_value[0] + hit_value[1]) + (hit_value[2] + hit_value[3]))
                           + ((hit_value[4] + hit_value[5]) + (hit_value[6] + hit_value[7]));
  end

  always_ff @(posedge clk) begin
    increment_sum   <= tree_sum;
    increment_carry <= tree_carry;
    increment_count <= tree_hits;
  end

  // ==========================================================================
  // Stage 3: accumulators
  // ==========================================================================
  logic                              accumulate_clk;
  logic [BINS-1:0][COUNT_WIDTH-1:0]  count_next;
  logic [BINS-1:0][SUM_WIDTH-1:0]    sum_next;
  logic [BINS-1:0][COUNT_WIDTH-1:0]  count_acc;
  logic [BINS-1:0][SUM_WIDTH-1:0]    sum_acc;

  // The restart selects after the adders, so its fan-out of 1,728 bits is
  // buffered in parallel with the carry chains instead of ahead of them.
  for (genvar bin = 0; bin < BINS; bin++) begin : g_accumulate
    logic [COUNT_WIDTH-1:0] count_fresh;
    logic [SUM_WIDTH-1:0]   sum_fresh;

    assign count_fresh     = COUNT_WIDTH'(increment_count[bin]);
    assign sum_fresh       = SUM_WIDTH'(increment_sum[bin]) + SUM_WIDTH'(increment_carry[bin]);
    assign count_next[bin] = component_start ? count_fresh : count_acc[bin] + count_fresh;
    assign sum_next[bin]   = component_start ? sum_fresh
                                             : sum_acc[bin] + SUM_WIDTH'(increment_sum[bin])
                                                            + SUM_WIDTH'(increment_carry[bin]);
  end

  sao_clock_gate u_accumulate_gate (
    .clk       (clk),
    .enable    (increment_valid),
    .scan_en   (scan_en),
    .gated_clk (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    count_acc <= count_next;
    sum_acc   <= sum_next;
  end

  // ==========================================================================
  // Handoff register
  // ==========================================================================
  logic                            handoff_clk;
  logic [BINS-1:0][SUM_WIDTH-1:0]  error_sum;

  for (genvar bin = 0; bin < BINS; bin++) begin : g_offset
    assign error_sum[bin] = sum_acc[bin] - {count_acc[bin], OFFSET_SHIFT'(0)};
  end

  sao_clock_gate u_handoff_gate (
    .clk       (clk),
    .enable    (handoff_load),
    .scan_en   (scan_en),
    .gated_clk (handoff_clk)
  );

  always_ff @(posedge handoff_clk) begin
    hand_count <= count_acc;
    hand_sum   <= error_sum;
    hand_comp  <= component;
    hand_desc  <= component_desc;
  end

  always_ff @(posedge handoff_clk) begin
    hand_cut <= component_cut;
  end

endmodule
