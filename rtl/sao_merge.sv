// ============================================================================
// sao_merge.sv  Merge choice, neighbour parameters and decision beats
// ============================================================================

module sao_merge
  import sao_pkg::*;
#(
  parameter int COST_WIDTH       = 32,
  parameter int DISTORTION_WIDTH = 34
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Statistics handoff
  input  logic                                 hand_valid,
  input  logic [1:0]                           hand_comp,
  input  sao_desc_t                            hand_desc,
  input  sao_cut_t                             hand_cut,

  // Search results
  input  logic signed [COST_WIDTH-1:0]         luma_cost,
  input  sao_param_t                           luma_param,
  input  logic                                 pricing_done,
  input  logic                                 chroma_done,
  input  logic signed [COST_WIDTH-1:0]         chroma_cost,
  input  sao_param_t                           cb_param,
  input  sao_param_t                           cr_param,
  input  logic signed [DISTORTION_WIDTH-1:0]   left_distortion,
  input  logic signed [DISTORTION_WIDTH-1:0]   up_distortion,
  input  logic [RATE_WIDTH-1:0]                rate_merge_zero,
  input  logic [RATE_WIDTH-1:0]                rate_merge_one,

  // Merge candidates
  output sao_param_t [2:0]                     cand_left,
  output sao_param_t [2:0]                     cand_up,

  // Up-parameter memory
  output logic                                 up_rd_en,
  output logic [6:0]                           up_rd_col,
  input  logic [127:0]                         up_rd_data,
  output logic                                 up_wr_en,
  output logic [6:0]                           up_wr_col,
  output logic [127:0]                         up_wr_data,

  // Decision
  output logic                                 dec_valid,
  output logic [127:0]                         dec_ec,
  output logic [127:0]                         dec_sf
);

  // Costs and their differences stay inside 34 bits: three component costs,
  // two flag rates and twelve bin distortions need 33.
  localparam int MERGE_WIDTH = 34;
  localparam int STEPS       = 11;
  localparam int PARAM_BITS  = 3 * (4 * 6 + 5 + 2);

  logic [6:0]                     col;
  logic [6:0]                     row;
  logic                           luma_en;
  logic                           chroma_en;
  logic                           dropped;
  logic                           left_ok;
  logic                           up_ok;

  logic [STEPS-1:0]               step;
  logic [1:0]                     decide;
  logic                           drop_valid;
  logic signed [MERGE_WIDTH-1:0]  flag_rate;
  logic signed [MERGE_WIDTH-1:0]  operand_a;
  logic signed [MERGE_WIDTH-1:0]  operand_b;
  logic                           operand_carry;
  logic [MERGE_WIDTH:0]           sum_wide;
  logic signed [MERGE_WIDTH-1:0]  sum;
  logic signed [MERGE_WIDTH-1:0]  new_base;
  logic signed [MERGE_WIDTH-1:0]  left_margin;
  logic signed [MERGE_WIDTH-1:0]  up_margin;
  logic                           up_below_left;
  logic                           left_below_new;
  logic                           up_below_new;
  logic                           choice_left;
  logic                           choice_up;

  sao_param_t [2:0]               new_params;
  sao_param_t [2:0]               merged_params;
  logic [2:0]                     component_en;
  logic                           new_hidden;

  // ---------------------------------------------------------------- descriptor
  // Taken at the Cr handoff, so the next CTU's header cannot change it
  always_ff @(posedge clk) begin
    if (hand_valid && hand_comp == 2'd2) begin
      col       <= hand_desc.col;
      row       <= hand_desc.row;
      luma_en   <= hand_desc.luma_en;
      chroma_en <= hand_desc.chroma_en;
      dropped   <= hand_desc.dropped;
      left_ok   <= hand_desc.left_avail && hand_desc.merge_en && !hand_cut.left_cut;
      up_ok     <= hand_desc.up_avail && hand_desc.merge_en && !hand_cut.up_cut;
    end
  end

  // ---------------------------------------------------------------- up read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_rd_en <= 1'b0;
    end else begin
      up_rd_en <= hand_valid && hand_comp == 2'd0 && !hand_desc.dropped;
    end
  end

  always_ff @(posedge clk) begin
    if (hand_valid && hand_comp == 2'd0) begin
      up_rd_col <= hand_desc.col;
    end
  end

  assign cand_up = up_rd_data[PARAM_BITS-1:0];

  // ---------------------------------------------------------------- margins
  // With cost_new = J_Y + J_C + F, the left and up choices reduce to
  //   left_margin = left distortion + R39 - J_Y - F           left wins if < J_C
  //   up_margin   = up distortion + R39 + R38 (if L) - J_Y - F   up beats new if < J_C
  // and up beats left if up_margin < left_margin. The margins are formed once the
  // candidate sums are final, so only two compares wait for the Cr search.
  // One adder with registered operands forms them, an operand pair loaded in
  // one step and its sum stored in the next:
  //    0  base = J_Y + F           2  left = left distortion + R39
  //    4  up = up distortion + R39   6  up += R38 (if L)
  //    8  sign of up - left        9  left -= base    10  up -= base
  always_comb begin
    flag_rate = '0;
    if (left_ok && up_ok) begin
      flag_rate = MERGE_WIDTH'(rate_merge_zero) <<< 1;
    end else if (left_ok || up_ok) begin
      flag_rate = MERGE_WIDTH'(rate_merge_zero);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step       <= '0;
      decide     <= '0;
      drop_valid <= 1'b0;
      dec_valid  <= 1'b0;
      up_wr_en   <= 1'b0;
    end else begin
      step       <= {step[STEPS-2:0], pricing_done};
      decide     <= {decide[0], chroma_done};
      drop_valid <= hand_valid && hand_comp == 2'd2 && hand_desc.dropped;
      dec_valid  <= decide[1] || drop_valid;
      up_wr_en   <= decide[1];
    end
  end

  always_ff @(posedge clk) begin
    operand_carry <= 1'b0;
    case (1'b1)
      pricing_done: begin
        operand_a <= MERGE_WIDTH'(luma_cost);
        operand_b <= flag_rate;
      end
      step[1]: begin
        operand_a <= left_distortion;
        operand_b <= MERGE_WIDTH'(rate_merge_one);
      end
      step[3]: begin
        operand_a <= up_distortion;
        operand_b <= MERGE_WIDTH'(rate_merge_one);
      end
      step[5]: begin
        operand_a <= up_margin;
        operand_b <= MERGE_WIDTH'(left_ok ? rate_merge_zero : '0);
      end
      step[7]: begin
        operand_a     <= up_margin;
        operand_b     <= ~left_margin;
        operand_carry <= 1'b1;
      end
      step[8]: begin
        operand_a     <= left_margin;
        operand_b     <= ~new_base;
        operand_carry <= 1'b1;
      end
      step[9]: begin
        operand_a     <= up_margin;
        operand_b     <= ~new_base;
        operand_carry <= 1'b1;
      end
      default: ;
    endcase
  end

  assign sum_wide = {operand_a, 1'b1} + {operand_b, operand_carry};
  assign sum      = sum_wide[MERGE_WIDTH:1];

  always_ff @(posedge clk) begin
    if (step[0]) begin
      new_base <= sum;
    end
    if (step[2] || step[9]) begin
      left_margin <= sum;
    end
    if (step[4] || step[6] || step[10]) begin
      up_margin <= sum;
    end
    if (step[8]) begin
      up_below_left <= sum[MERGE_WIDTH-1];
    end
  end

  // ---------------------------------------------------------------- choice
  assign left_below_new = left_margin < MERGE_WIDTH'(chroma_cost);
  assign up_below_new   = up_margin < MERGE_WIDTH'(chroma_cost);

  always_ff @(posedge clk) begin
    if (drop_valid) begin
      choice_left <= 1'b0;
      choice_up   <= 1'b0;
    end else if (chroma_done) begin
      choice_left <= left_ok && left_below_new && !(up_ok && up_below_left);
      choice_up   <= up_ok && (left_ok && left_below_new ? up_below_left : up_below_new);
    end
  end

  // ---------------------------------------------------------------- left candidate
  assign component_en = {chroma_en, chroma_en, luma_en};
  assign new_params   = {cr_param, cb_param, luma_param};

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      merged_params[c] = choice_up ? cand_up[c] : cand_left[c];
      if (!component_en[c]) begin
        merged_params[c] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide[0]) begin
      cand_left <= (choice_left || choice_up) ? merged_params : new_params;
    end
  end

  // ---------------------------------------------------------------- beats
  // The output queues and the up memory take these in the cycle of dec_valid
  // and up_wr_en, when every source register is settled. A dropped CTU keeps
  // the left candidate of the last CTU that was not dropped.
  assign new_hidden = choice_left || choice_up || dropped;
  assign up_wr_col  = col;
  assign up_wr_data = {(128 - PARAM_BITS)'(0), cand_left};

  assign dec_ec = {13'd0, new_params & {PARAM_BITS{!new_hidden}}, 1'b0,
                   chroma_en & !dropped, luma_en & !dropped,
                   dropped, choice_up, choice_left, 1'b0, row, 1'b0, col};
  assign dec_sf = {13'd0, cand_left & {PARAM_BITS{!dropped}}, 3'b000, dropped, 2'b00,
                   1'b0, row, 1'b0, col};

  // ---------------------------------------------------------------- checks
  // The up write comes 129 cycles after the Cr handoff, and the next luma
  // handoff, which reads the memory one cycle after it, comes at least 512
  // cycles later. The check starts once a reset has been seen, so a
  // simulation from a random state keeps it.
  logic reset_seen;

  initial
    reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && up_rd_en) begin
      assert (!up_wr_en);
    end
  end

endmodule
