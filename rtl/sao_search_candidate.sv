// ============================================================================
// sao_search_candidate.sv  Distortion of the left and up merge candidates
// ============================================================================

module sao_search_candidate
  import sao_pkg::*;
#(
  parameter int DISTORTION_WIDTH = 34
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Component
  input  logic [1:0]                            comp,
  input  logic                                  enabled,
  input  sao_param_t [2:0]                      cand_left,
  input  sao_param_t [2:0]                      cand_up,

  // Bins held by the evaluators in this pass
  input  logic [EDGE_BINS-1:0][COUNT_WIDTH-1:0] eval_count,
  input  logic [EDGE_BINS-1:0][SUM_WIDTH-1:0]   eval_sum,

  // Schedule, one slot every other cycle
  input  logic                                  clear,
  input  logic                                  issue,
  input  logic [2:0]                            issue_slot,
  input  logic [1:0]                            pass,

  // Sums over the enabled components
  output logic signed [DISTORTION_WIDTH-1:0]    left_distortion,
  output logic signed [DISTORTION_WIDTH-1:0]    up_distortion
);

  sao_param_t                   candidate;
  logic [3:0][5:0]              candidate_offsets;
  logic signed [5:0]            offset;
  logic [4:0]                   band;
  logic [1:0]                   bin_pass;
  logic [3:0]                   bin_evaluator;
  logic                         bin_valid;

  logic                         select_valid;
  logic                         select_up;
  logic [3:0]                   select_evaluator;
  logic signed [5:0]            select_offset;

  logic                         operand_valid;
  logic                         operand_up;
  logic [COUNT_WIDTH-1:0]       operand_count;
  logic signed [SUM_WIDTH-1:0]  operand_sum;
  logic signed [5:0]            operand_offset;
  logic [4:0]                   operand_magnitude;

  logic                         linear_valid;
  logic                         linear_up;
  logic                         linear_negative;
  logic [4:0]                   linear_magnitude;
  logic [17:0]                  linear_count;
  logic signed [SUM_WIDTH-1:0]  linear_sum;
  logic signed [24:0]           double_sum;
  logic [25:0]                  slope_wide;

  logic                         slope_valid;
  logic                         slope_up;
  logic [4:0]                   slope_magnitude;
  logic signed [24:0]           slope;

  logic                         part_valid;
  logic                         part_up;
  logic signed [27:0]           part_low;
  logic signed [26:0]           part_high;
  logic                         high_valid;
  logic                         high_up;
  logic signed [29:0]           high_shifted;

  logic                         add_up;
  logic signed [29:0]           addend;
  logic signed [DISTORTION_WIDTH-1:0] total;

  // ---------------------------------------------------------------- pair decode
  // Slots 0 to 3 take the left candidate's four offsets, slots 4 to 7 the up
  // candidate's. A pair is priced in the pass whose evaluators hold its bin.
  assign candidate         = issue_slot[2] ? cand_up[comp] : cand_left[comp];
  assign candidate_offsets = candidate.offset;
  assign offset            = candidate_offsets[issue_slot[1:0]];
  assign band              = candidate.position + 5'(issue_slot[1:0]);

  always_comb begin
    bin_pass      = {1'b0, band[4]};
    bin_evaluator = band[3:0];
    if (candidate.kind == KIND_EDGE) begin
      bin_pass      = 2'd2;
      bin_evaluator = {candidate.position[1:0], issue_slot[1:0]};
    end
  end

  assign bin_valid = issue && enabled && bin_pass == pass && (candidate.kind == KIND_EDGE || candidate.kind == KIND_BAND);

  always_ff @(posedge clk) begin
    select_up        <= issue_slot[2];
    select_evaluator <= bin_evaluator;
    select_offset    <= offset;
  end

  // ---------------------------------------------------------------- bin fetch
  always_ff @(posedge clk) begin
    operand_up     <= select_up;
    operand_count  <= eval_count[select_evaluator];
    operand_sum    <= eval_sum[select_evaluator];
    operand_offset <= select_offset;
  end

  // ---------------------------------------------------------------- distortion
  // dD = m (N m - 2 s E) for the offset o = s m. The sign of 2E is applied as
  // a complement and carry-in of the slope adder.
  assign operand_magnitude = operand_offset[5] ? 5'(-operand_offset) : operand_offset[4:0];

  always_ff @(posedge clk) begin
    linear_up        <= operand_up;
    linear_negative  <= operand_offset[5];
    linear_magnitude <= operand_magnitude;
    linear_count     <= 18'(operand_count) * 18'(operand_magnitude);
    linear_sum       <= operand_sum;
  end

  assign double_sum = 25'(linear_sum) <<< 1;
  assign slope_wide = {7'd0, linear_count, 1'b1} + {linear_negative ? double_sum : ~double_sum, !linear_negative};

  always_ff @(posedge clk) begin
    slope_up        <= linear_up;
    slope_magnitude <= linear_magnitude;
    slope           <= slope_wide[25:1];
  end

  // The product by m is split at bit 3 and its two parts are added on
  // successive cycles.
  always_ff @(posedge clk) begin
    part_up   <= slope_up;
    part_low  <= 28'(slope) * $signed({1'b0, slope_magnitude[2:0]});
    part_high <= 27'(slope) * $signed({1'b0, slope_magnitude[4:3]});
  end

  always_ff @(posedge clk) begin
    high_up      <= part_up;
    high_shifted <= 30'(part_high) <<< 3;
  end

  // ---------------------------------------------------------------- valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid  <= 1'b0;
      operand_valid <= 1'b0;
      linear_valid  <= 1'b0;
      slope_valid   <= 1'b0;
      part_valid    <= 1'b0;
      high_valid    <= 1'b0;
    end else begin
      select_valid  <= bin_valid;
      operand_valid <= select_valid;
      linear_valid  <= operand_valid;
      slope_valid   <= linear_valid;
      part_valid    <= slope_valid;
      high_valid    <= part_valid;
    end
  end

  // ---------------------------------------------------------------- sums
  assign add_up = high_valid ? high_up : part_up;
  assign addend = high_valid ? high_shifted : 30'(part_low);
  assign total  = add_up ? up_distortion : left_distortion;

  always_ff @(posedge clk) begin
    if (clear) begin
      left_distortion <= '0;
      up_distortion   <= '0;
    end else if ((part_valid || high_valid) && add_up) begin
      up_distortion <= total + DISTORTION_WIDTH'(addend);
    end else if (part_valid || high_valid) begin
      left_distortion <= total + DISTORTION_WIDTH'(addend);
    end
  end

endmodule
