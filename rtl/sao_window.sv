// ============================================================================
// sao_window.sv  Window sequencer for the CTU and line buffers
// ============================================================================

module sao_window
  import sao_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  output logic                                    write_slot_next,
  output logic [1:0]                              bank_release,
  output logic [1:0]                              bank_far,
  output logic [1:0]                              bank_waiting,
  output logic [1:0]                              next_credits,
  input  logic [1:0]                              bank_full,
  input  sao_desc_t [1:0]                         bank_desc,
  input  sao_cut_t [1:0]                          bank_cut,
  input  logic [1:0][8:0]                         bank_words,

  output logic [1:0][3:0]                         ctu_rd_ce,
  output logic [7:0]                              ctu_rd_addr,
  input  logic [1:0][503:0]                       ctu_rd_data,

  output logic [1:0]                              lb_ce,
  output logic [1:0]                              lb_we,
  output logic [1:0][7:0]                         lb_addr,
  output logic [319:0]                            lb_wr_data,
  input  logic [1:0][319:0]                       lb_rd_data,

  input  logic                                    credit_ok,
  input  logic [1:0]                              credit_free,
  output logic                                    pass_start,

  output logic                                    win_valid,
  output logic [1:0]                              win_comp,
  output logic                                    win_last,
  output logic [LANES-1:0][8:0][SAMPLE_WIDTH-1:0] win_pix,
  output logic [LANES-1:0][ERROR_WIDTH-1:0]       win_err,
  output logic [LANES-1:0][3:0]                   win_class_ok,
  output logic [LANES-1:0]                        win_sample_ok,
  output sao_desc_t                               win_desc,
  output sao_cut_t                                win_cut
);

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int SAMPLE_BITS = SAMPLE_WIDTH + ERROR_WIDTH;
  localparam int BEAT_BITS   = LANES * SAMPLE_BITS;
  localparam int WORD_BITS   = 3 * BEAT_BITS;
  localparam int STRIP_BITS  = LANES * SAMPLE_WIDTH;
  localparam int WORDS       = CTU_BEATS / 3;

  // The right-hand neighbour of a beat is the same row of the next strip, 64
  // beats on in luma and 32 in chroma. A luma group reads word g + 22 and keeps
  // one sample of the previous word, a chroma group reads word g + 11. Groups
  // from 150 on lie in luma strip 7, which has no right-hand neighbour, so the
  // chroma offset starts there. Groups after 244 need no right-hand word. A
  // priming group before group 0 reads word 21 alone, because group 0 also
  // needs the word that a group -1 would have read. It waits for group 0's
  // data, so that group 0 follows it at once.
  localparam int LUMA_AHEAD       = (64 + 2) / 3;
  localparam int CHROMA_AHEAD     = (32 + 2) / 3;
  localparam int CHROMA_GROUP     = (7 * 64 + 2) / 3;
  localparam int LAST_AHEAD_GROUP = WORDS - 1 - CHROMA_AHEAD;

  // The beat that completes a CTU is held until its pass has issued
  // HOLD_GROUP groups. The rest of the pass then takes at most
  // 3 * (WORDS + 1 - HOLD_GROUP) + 8 cycles, and the decision follows the
  // last row by SEARCH_CYCLES + 48 (statistics, Cr search, merge, queue). A
  // dropped CTU whose header comes next needs its first flush row
  // SEARCH_CYCLES after that last row, two more FLUSH_GAP apart, and the same
  // tail. The hold is sized for three rows SEARCH_CYCLES apart, which covers
  // this: 3 * (257 - 191) + 8 + 3 * 128 + 176 = 766.
  localparam int HOLD_GROUP = WORDS + 1 - (PASS_CYCLES - 8 - 4 * SEARCH_CYCLES - 48) / 3;

  // A flush row starts no search, so the row after it only has to clear the
  // statistics pipeline, which holds a row's component for four cycles
  // before its handoff. A run of header-only CTUs then keeps pace with the
  // input.
  localparam int FLUSH_GAP = 8;

  localparam logic [7:0] SPACING       = 8'(SEARCH_CYCLES - 1);
  localparam logic [7:0] SPACING_FLUSH = 8'(SEARCH_CYCLES - FLUSH_GAP);

  // ==========================================================================
  // Position decode
  // ==========================================================================
  // Beats 0-511 are luma (strip = k[8:6], row = k[5:0]), 512-639 Cb and
  // 640-767 Cr (strip = k[6:5], row = k[4:0]).
  function automatic logic [1:0] beat_comp(input logic [9:0] beat);
    return beat[9] ? (beat[7] ? 2'd2 : 2'd1) : 2'd0;
  endfunction

  function automatic logic [2:0] beat_strip(input logic [9:0] beat);
    return beat[9] ? {1'b0, beat[6:5]} : beat[8:6];
  endfunction

  function automatic logic [5:0] beat_row(input logic [9:0] beat);
    return beat[9] ? {1'b0, beat[4:0]} : beat[5:0];
  endfunction

  function automatic logic beat_last_row(input logic [9:0] beat);
    return beat[9] ? (beat[4:0] == 5'd31) : (beat[5:0] == 6'd63);
  endfunction

  function automatic logic beat_last_strip(input logic [9:0] beat);
    return beat[9] ? (beat[6:5] == 2'd3) : (beat[8:6] == 3'd7);
  endfunction

  // ==========================================================================
  // Slot counter
  // ==========================================================================
  // Slot 0 reads a word of three rows, slot 1 the word with their right-hand
  // neighbours, slot 2 is the input unit's write.
  logic [1:0] slot;
  logic       issue_slot;

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot <= 2'd0;
    else if (slot == 2'd2)
      slot <= 2'd0;
    else
      slot <= slot + 2'd1;
  end

  assign issue_slot      = (slot == 2'd2);
  assign write_slot_next = (slot == 2'd1);

  // ==========================================================================
  // Pass control
  // ==========================================================================
  typedef enum logic [1:0] {
    PASS_IDLE,
    PASS_RUN,
    PASS_FLUSH
  } pass_state_t;

  pass_state_t pass_state;
  logic        pass_bank;
  sao_desc_t   pass_desc;
  logic        priming;
  logic [8:0]  group;
  logic [9:0]  group_beat;
  logic [8:0]  right_addr;
  logic        right_enable;
  logic [3:0]  strip_index;
  logic        strip_pending;
  logic [6:0]  strip_gap;

  logic        start;
  logic        dropped_now;
  logic        abort;
  logic        data_ready;
  logic        prime;
  logic        issue;
  logic        finish;
  logic        strip_hit;
  logic        up_read;
  logic        flush_row;
  logic        flush_done;

  assign start       = (pass_state == PASS_IDLE) & bank_full[pass_bank] & credit_ok;
  assign dropped_now = bank_desc[pass_bank].dropped;
  assign data_ready  = bank_words[pass_bank] > (priming      ? 9'(LUMA_AHEAD)
                                              : right_enable ? right_addr
                                                             : group);
  assign abort       = (pass_state == PASS_RUN) & issue_slot & dropped_now;
  assign prime       = (pass_state == PASS_RUN) & issue_slot & !dropped_now & priming & data_ready;
  assign issue       = (pass_state == PASS_RUN) & issue_slot & !dropped_now & !priming & !group[8] & data_ready;
  assign finish      = (pass_state == PASS_RUN) & issue_slot & !dropped_now & !priming & group[8];
  assign strip_hit   = strip_pending & (strip_gap < 7'd3);
  assign up_read     = issue & strip_hit & pass_desc.up_avail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_state <= PASS_IDLE;
      pass_bank  <= 1'b0;
    end
    else begin
      case (pass_state)
        PASS_IDLE: begin
          if (start & dropped_now)
            pass_state <= PASS_FLUSH;
          else if (start)
            pass_state <= PASS_RUN;
        end
        PASS_RUN: begin
          if (abort) begin
            pass_state <= PASS_FLUSH;
          end
          else if (finish) begin
            pass_state <= PASS_IDLE;
            pass_bank  <= !pass_bank;
          end
        end
        PASS_FLUSH: begin
          if (flush_done) begin
            pass_state <= PASS_IDLE;
            pass_bank  <= !pass_bank;
          end
        end
        default: begin
          pass_state <= PASS_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_start   <= 1'b0;
      bank_release <= 2'b00;
    end
    else begin
      pass_start   <= start;
      bank_release <= {2{finish | flush_done}} & {pass_bank, !pass_bank};
    end
  end

  // The bank stays full until its pass ends, so its descriptor is stable
  // through the pass apart from the dropped flag of a CTU ended early.
  assign pass_desc = bank_desc[pass_bank];

  assign bank_far = {2{((pass_state == PASS_RUN) & (group >= 9'(HOLD_GROUP)))
                     | (pass_state == PASS_FLUSH)}}
                  & {pass_bank, !pass_bank};

  // ---------------------------------------------------------------- credit waits
  // Passes take output entries in bank order, so a full bank whose pass has
  // not started takes a free entry before any later CTU. The queues count
  // the entry of a starting pass only from the cycle after pass_start.
  logic       pass_running;
  logic [1:0] bank_unstarted;
  logic [1:0] bank_ahead;
  logic [1:0] credits_left;
  logic [1:0] unstarted_count;

  assign pass_running    = (pass_state != PASS_IDLE);
  assign bank_unstarted  = bank_full & ~bank_release & ~({2{pass_running}} & {pass_bank, !pass_bank});
  assign bank_ahead      = {2{!pass_running & bank_unstarted[pass_bank]}} & {!pass_bank, pass_bank};
  assign credits_left    = credit_free - 2'(pass_start);
  assign unstarted_count = 2'(bank_unstarted[0]) + 2'(bank_unstarted[1]);

  // Credit wait of the CTU in each bank, or of one about to enter an empty bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_waiting
    assign bank_waiting[bank] = !(pass_running & (pass_bank == 1'(bank)))
                              & (credits_left <= 2'(bank_ahead[bank]));
  end

  // Entries left for a CTU that opens after every full bank
  assign next_credits = (credits_left > unstarted_count) ? credits_left - unstarted_count : 2'd0;

  // ==========================================================================
  // Group counters
  // ==========================================================================
  // The line buffer is read for the shift that makes row 0 of a strip the
  // centre row, which loads row 1 as the row below. strip_gap counts beats
  // from the group's first beat to that row 1.
  always_ff @(posedge clk) begin
    if (start) begin
      priming       <= 1'b1;
      group         <= 9'd0;
      group_beat    <= 10'd0;
      right_addr    <= 9'(LUMA_AHEAD - 1);
      right_enable  <= 1'b1;
      strip_index   <= 4'd0;
      strip_pending <= 1'b1;
      strip_gap     <= 7'd1;
    end
    else if (prime) begin
      priming    <= 1'b0;
      right_addr <= right_addr + 9'd1;
    end
    else if (issue) begin
      group      <= group + 9'd1;
      group_beat <= group_beat + 10'd3;
      if (group == 9'(CHROMA_GROUP - 1))
        right_addr <= 9'(CHROMA_GROUP + CHROMA_AHEAD);
      else
        right_addr <= right_addr + 9'd1;
      if (group == 9'(LAST_AHEAD_GROUP))
        right_enable <= 1'b0;
      if (strip_hit) begin
        strip_index   <= strip_index + 4'd1;
        strip_pending <= (strip_index != 4'd15);
        strip_gap     <= strip_gap + (strip_index[3] ? 7'd29 : 7'd61);
      end
      else begin
        strip_gap     <= strip_gap - 7'd3;
      end
    end
  end

  // ==========================================================================
  // Group in flight
  // ==========================================================================
  // A group is issued at the end of slot 2, its word is read in slot 0 and
  // its right-hand word in slot 1. Three cycles later the word sits in the
  // second data station and is shifted into the window one beat a cycle.
  logic       flight_valid;
  logic       flight_word;
  logic       flight_right;
  logic       flight_first;
  logic       flight_luma;
  logic [9:0] flight_beat;
  logic [7:0] flight_right_addr;
  logic       held_valid;
  logic       held_word;
  logic       held_right;
  logic       held_first;
  logic       held_luma;
  logic [9:0] held_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
      flight_word  <= 1'b0;
      flight_right <= 1'b0;
      held_valid   <= 1'b0;
      held_word    <= 1'b0;
      held_right   <= 1'b0;
    end
    else if (issue_slot) begin
      flight_valid <= issue | finish;
      flight_word  <= issue;
      flight_right <= (issue & right_enable) | prime;
      held_valid   <= flight_valid;
      held_word    <= flight_word;
      held_right   <= flight_right;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_slot) begin
      flight_first      <= (group == 9'd0);
      flight_luma       <= (group < 9'(CHROMA_GROUP));
      flight_beat       <= group_beat;
      flight_right_addr <= right_addr[7:0];
      held_first        <= flight_first;
      held_luma         <= flight_luma;
      held_beat         <= flight_beat;
    end
  end

  // ==========================================================================
  // CTU buffer address station
  // ==========================================================================
  logic station_bank;
  logic macro_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctu_rd_ce <= '0;
    end
    else begin
      ctu_rd_ce <= '0;
      if (issue)
        ctu_rd_ce[pass_bank] <= 4'b1111;
      else if ((slot == 2'd0) & flight_right)
        ctu_rd_ce[pass_bank] <= 4'b0111;
    end
  end

  always_ff @(posedge clk) begin
    ctu_rd_addr  <= (slot == 2'd0) ? flight_right_addr : group[7:0];
    station_bank <= pass_bank;
    macro_bank   <= station_bank;
  end

  // ==========================================================================
  // CTU buffer data stations
  // ==========================================================================
  // The bank select sits in front of the first station. The second station
  // holds a word for the three cycles of its group; the right-hand station
  // keeps sample 0 of each beat and, for luma, beat 2 of the previous word.
  logic [WORD_BITS-1:0]              station1_word;
  logic [WORD_BITS-1:0]              station2_word;
  logic [2:0][SAMPLE_WIDTH-1:0]      right_word;
  logic [SAMPLE_WIDTH-1:0]           right_prev;
  logic                              station2_clk;

  always_ff @(posedge clk)
    station1_word <= macro_bank ? ctu_rd_data[1] : ctu_rd_data[0];

  sao_clock_gate u_station2_gate (
    .clk       (clk),
    .enable    (issue_slot & flight_word),
    .scan_en   (scan_en),
    .gated_clk (station2_clk)
  );

  always_ff @(posedge station2_clk)
    station2_word <= station1_word;

  always_ff @(posedge clk) begin
    if ((slot == 2'd0) & held_right) begin
      for (int q = 0; q < 3; q++)
        right_word[q] <= station1_word[BEAT_BITS*q +: SAMPLE_WIDTH];
      right_prev <= right_word[2];
    end
  end

  // ==========================================================================
  // Line buffer schedule
  // ==========================================================================
  // The read for a strip lands in the second line-buffer station in the same
  // cycle as the strip's row 1 is shifted in. Luma strip 3 also needs x = 32
  // from word 1, which is read one cycle earlier and kept.
  logic       plan_valid;
  logic [1:0] plan_slot;
  logic [7:0] plan_addr;
  logic       plan_group;
  logic [1:0] plan_field;
  logic       read_primary;
  logic       read_secondary;
  logic [7:0] read_addr;
  logic       read_group;
  logic [1:0] read_field;
  logic [7:0] strip_addr;

  assign strip_addr = {pass_desc.col, strip_index[2]};

  always_ff @(posedge clk) begin
    if (!rst_n)
      plan_valid <= 1'b0;
    else if (issue_slot)
      plan_valid <= up_read & (strip_gap != 7'd0);
    else if (read_primary)
      plan_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (issue_slot) begin
      plan_slot  <= strip_gap[1:0];
      plan_addr  <= strip_addr;
      plan_group <= strip_index[3];
      plan_field <= strip_index[1:0];
    end
  end

  always_comb begin
    read_secondary = up_read & (strip_index == 4'd3);
    read_primary   = (up_read & (strip_gap == 7'd0))
                   | (plan_valid & (slot == 2'd0) & (plan_slot == 2'd1))
                   | (plan_valid & (slot == 2'd1) & (plan_slot == 2'd2));
    if (read_secondary) begin
      read_addr  = {pass_desc.col, 1'b1};
      read_group = 1'b0;
      read_field = 2'd0;
    end
    else if (issue_slot) begin
      read_addr  = strip_addr;
      read_group = strip_index[3];
      read_field = strip_index[1:0];
    end
    else begin
      read_addr  = plan_addr;
      read_group = plan_group;
      read_field = plan_field;
    end
  end

  // ==========================================================================
  // Line buffer station
  // ==========================================================================
  logic       write_pending;
  logic       write_group;
  logic [7:0] write_addr;
  logic       write_set;
  logic [7:0] write_set_addr;
  logic       write_set_group;
  logic [1:0] write_now;
  logic       read_now;

  assign read_now = read_primary | read_secondary;

  for (genvar lb_group = 0; lb_group < 2; lb_group++) begin : g_lb_station
    assign write_now[lb_group] = write_pending
                               & (write_group == 1'(lb_group))
                               & !(read_now & (read_group == 1'(lb_group)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lb_ce[lb_group] <= 1'b0;
        lb_we[lb_group] <= 1'b0;
      end
      else begin
        lb_ce[lb_group] <= (read_now & (read_group == 1'(lb_group))) | write_now[lb_group];
        lb_we[lb_group] <= write_now[lb_group];
      end
    end

    always_ff @(posedge clk)
      lb_addr[lb_group] <= write_now[lb_group] ? write_addr : read_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_pending <= 1'b0;
    else if (write_set)
      write_pending <= 1'b1;
    else if (|write_now)
      write_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (write_set) begin
      write_addr  <= write_set_addr;
      write_group <= write_set_group;
    end
  end

  // ==========================================================================
  // Line buffer data stations
  // ==========================================================================
  logic                              lb_station_valid;
  logic                              lb_station_secondary;
  logic                              lb_station_group;
  logic [1:0]                        lb_station_field;
  logic                              lb_macro_valid;
  logic                              lb_macro_secondary;
  logic                              lb_macro_group;
  logic [1:0]                        lb_macro_field;
  logic                              lb_held_valid;
  logic                              lb_held_secondary;
  logic                              up_secondary;
  logic [4*STRIP_BITS-1:0]           lb_word;
  logic [1:0]                        lb_right_field;
  logic [STRIP_BITS-1:0]             lb_station1_row;
  logic [SAMPLE_WIDTH-1:0]           lb_station1_right;
  logic [LANES-1:0][SAMPLE_WIDTH-1:0] up_row;
  logic [SAMPLE_WIDTH-1:0]           up_right;
  logic [SAMPLE_WIDTH-1:0]           up_right_next;

  // The group and strip select sit in front of the first station, so only
  // one strip and the sample to its right travel to the window.
  assign lb_word        = lb_macro_group ? lb_rd_data[1] : lb_rd_data[0];
  assign lb_right_field = lb_macro_field + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lb_station_valid <= 1'b0;
      lb_macro_valid   <= 1'b0;
      lb_held_valid    <= 1'b0;
      up_secondary     <= 1'b0;
    end
    else begin
      lb_station_valid <= read_now;
      lb_macro_valid   <= lb_station_valid;
      lb_held_valid    <= lb_macro_valid;
      up_secondary     <= lb_held_valid & lb_held_secondary;
    end
  end

  always_ff @(posedge clk) begin
    lb_station_secondary <= read_secondary;
    lb_station_group     <= read_group;
    lb_station_field     <= read_field;
    lb_macro_secondary   <= lb_station_secondary;
    lb_macro_group       <= lb_station_group;
    lb_macro_field       <= lb_station_field;
    lb_held_secondary    <= lb_macro_secondary;
    lb_station1_row      <= lb_word[STRIP_BITS*lb_macro_field +: STRIP_BITS];
    lb_station1_right    <= lb_word[STRIP_BITS*lb_right_field +: SAMPLE_WIDTH];
  end

  always_ff @(posedge clk) begin
    if (lb_held_valid) begin
      up_row   <= lb_station1_row;
      up_right <= lb_station1_right;
    end
  end

  always_ff @(posedge clk) begin
    if (up_secondary)
      up_right_next <= up_row[0];
  end

  // ==========================================================================
  // Column registers
  // ==========================================================================
  // Each component keeps the last column of its previous strip in a shift
  // register as long as a strip is tall. A strip pops its left-hand column
  // and pushes its own lane 7, so after the last strip the register holds the
  // left column for the next CTU.
  logic                              shift;
  logic                              shift_valid;
  logic [9:0]                        shift_beat;
  logic [1:0]                        shift_comp;
  logic [BEAT_BITS-1:0]              shift_data;
  logic [LANES-1:0][SAMPLE_WIDTH-1:0] shift_row;
  logic [LANES-1:0][ERROR_WIDTH-1:0] shift_err;
  logic [SAMPLE_WIDTH-1:0]           shift_right;
  logic [2:0][SAMPLE_WIDTH-1:0]      column_head;

  assign shift       = held_valid & (held_word | (slot == 2'd0));
  assign shift_valid = held_valid & held_word;
  assign shift_beat  = held_beat + 10'(slot);
  assign shift_comp  = beat_comp(shift_beat);
  assign shift_data  = station2_word[BEAT_BITS*slot +: BEAT_BITS];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      shift_row[lane] = shift_data[SAMPLE_BITS*lane +: SAMPLE_WIDTH];
      shift_err[lane] = shift_data[SAMPLE_BITS*lane + SAMPLE_WIDTH +: ERROR_WIDTH];
    end
  end

  // Luma offset 64 = 1 mod 3, chroma offset 32 = 2 mod 3
  always_comb begin
    case ({held_luma, slot})
      3'b1_00: shift_right = right_word[1];
      3'b1_01: shift_right = right_prev;
      3'b1_10: shift_right = right_word[0];
      3'b0_00: shift_right = right_word[2];
      3'b0_01: shift_right = right_word[0];
      default: shift_right = right_word[1];
    endcase
  end

  for (genvar comp = 0; comp < 3; comp++) begin : g_column
    localparam int DEPTH = (comp == 0) ? 64 : 32;

    logic [DEPTH-1:0][SAMPLE_WIDTH-1:0] column;
    logic                               column_clk;

    sao_clock_gate u_column_gate (
      .clk       (clk),
      .enable    (shift_valid & (shift_comp == 2'(comp))),
      .scan_en   (scan_en),
      .gated_clk (column_clk)
    );

    always_ff @(posedge column_clk)
      column <= {column[DEPTH-2:0], shift_row[LANES-1]};

    assign column_head[comp] = column[DEPTH-1];
  end

  // ==========================================================================
  // Window registers
  // ==========================================================================
  // Row 2 is the row below, row 1 the centre and row 0 the row above; column
  // 0 is x - 1 of lane 0 and column 2 is x + 1 of lane 7.
  logic [LANES-1:0][SAMPLE_WIDTH-1:0] above_row;
  logic [LANES-1:0][SAMPLE_WIDTH-1:0] centre_row;
  logic [LANES-1:0][SAMPLE_WIDTH-1:0] below_row;
  logic [LANES-1:0][ERROR_WIDTH-1:0]  centre_err;
  logic [LANES-1:0][ERROR_WIDTH-1:0]  below_err;
  logic [2:0][SAMPLE_WIDTH-1:0]       left_col;
  logic [2:0][SAMPLE_WIDTH-1:0]       right_col;
  logic [9:0]                         below_beat;
  logic                               below_valid;
  logic [2:0][SAMPLE_WIDTH-1:0]       corner;
  logic                               window_clk;

  logic [1:0]                         next_comp;
  logic [2:0]                         next_strip;
  logic [5:0]                         next_row;
  logic                               next_top;
  logic                               next_last;
  logic [SAMPLE_WIDTH-1:0]            next_up_right;

  assign next_comp     = beat_comp(below_beat);
  assign next_strip    = beat_strip(below_beat);
  assign next_row      = beat_row(below_beat);
  assign next_top      = (next_row == 6'd0);
  assign next_last     = (below_beat == 10'd511) | (below_beat == 10'd639) | (below_beat == 10'd767);
  assign next_up_right = (next_strip[1:0] == 2'd3) ? up_right_next : up_right;

  sao_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (shift),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  // At row 0 of a strip the row above comes from the line buffer, with x - 1
  // carried from the previous strip's read or, at strip 0, from the previous
  // CTU's last read of this component.
  always_ff @(posedge window_clk) begin
    below_row    <= shift_row;
    below_err    <= shift_err;
    below_beat   <= shift_beat;
    left_col[2]  <= column_head[shift_comp];
    right_col[2] <= shift_right;

    centre_row   <= below_row;
    centre_err   <= below_err;
    left_col[1]  <= left_col[2];
    right_col[1] <= right_col[2];

    if (next_top) begin
      above_row    <= up_row;
      left_col[0]  <= corner[next_comp];
      right_col[0] <= next_up_right;
    end
    else begin
      above_row    <= centre_row;
      left_col[0]  <= left_col[1];
      right_col[0] <= right_col[1];
    end
  end

  always_ff @(posedge clk) begin
    if (shift & below_valid & next_top)
      corner[next_comp] <= up_row[LANES-1];
  end

  // ==========================================================================
  // Classification flags
  // ==========================================================================
  logic [6:0]             height;
  logic [6:0]             row_wide;
  logic                   row_counts;
  logic                   row_edges;
  logic [LANES-1:0][3:0]  class_ok;

  assign height     = (next_comp == 2'd0) ? win_desc.valid_rows
                                          : 7'((8'(win_desc.valid_rows) + 8'd1) >> 1);
  assign row_wide   = {1'b0, next_row};
  assign row_counts = (row_wide < height) & !win_desc.dropped;
  assign row_edges  = (row_wide + 7'd1 < height) & !win_desc.dropped;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_class
    logic x_first;
    logic x_last;
    logic left_ok;
    logic up_ok;
    logic base;

    assign x_first = (next_strip == 3'd0) & (lane == 0);
    assign x_last  = beat_last_strip(below_beat) & (lane == LANES - 1);
    assign left_ok = !x_first | win_desc.left_avail;
    assign up_ok   = !next_top | win_desc.up_avail;
    assign base    = row_edges & !x_last;

    assign class_ok[lane] = {base & left_ok & up_ok,
                             base & ((x_first & next_top) ? win_desc.corner_avail : (left_ok & up_ok)),
                             base & up_ok,
                             base & left_ok};
  end

  // ==========================================================================
  // Window bus control
  // ==========================================================================
  // A flush row comes at least SEARCH_CYCLES after a data last row, so the
  // search always finishes a component in time, and FLUSH_GAP after a flush
  // row. since_last restarts nearer SPACING after a flush row to give the
  // shorter gap.
  logic [1:0] expected_comp;
  logic [7:0] since_last;
  logic       last_out;
  logic [1:0] out_comp;

  assign flush_row  = (pass_state == PASS_FLUSH) & !flight_valid & !held_valid & (since_last >= SPACING);
  assign flush_done = flush_row & (expected_comp == 2'd2);
  assign last_out   = (shift & below_valid & next_last) | flush_row;
  assign out_comp   = flush_row ? expected_comp : next_comp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      below_valid   <= 1'b0;
      win_valid     <= 1'b0;
      win_last      <= 1'b0;
      win_comp      <= 2'd0;
      win_class_ok  <= '0;
      win_sample_ok <= '0;
    end
    else if (shift) begin
      below_valid   <= shift_valid;
      win_valid     <= below_valid;
      win_last      <= below_valid & next_last;
      win_comp      <= next_comp;
      win_class_ok  <= class_ok;
      win_sample_ok <= {LANES{row_counts}};
    end
    else if (flush_row) begin
      below_valid   <= 1'b0;
      win_valid     <= 1'b1;
      win_last      <= 1'b1;
      win_comp      <= expected_comp;
      win_class_ok  <= '0;
      win_sample_ok <= '0;
    end
    else begin
      win_valid     <= 1'b0;
      win_last      <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_comp <= 2'd0;
      since_last    <= SPACING;
    end
    else begin
      if (last_out) begin
        expected_comp <= (out_comp == 2'd2) ? 2'd0 : out_comp + 2'd1;
        since_last    <= flush_row ? SPACING_FLUSH : 8'd0;
      end
      else if (since_last != SPACING) begin
        since_last    <= since_last + 8'd1;
      end
    end
  end

  // Loaded with the first shift of a pass, which brings no valid row, and
  // with each flush row
  always_ff @(posedge clk) begin
    if ((shift & held_first & (slot == 2'd0)) | flush_row)
      win_desc <= pass_desc;
  end

  always_ff @(posedge clk) begin
    if ((shift & held_first & (slot == 2'd0)) | flush_row)
      win_cut <= bank_cut[pass_bank];
  end

  // ==========================================================================
  // Line buffer write data
  // ==========================================================================
  // The bottom row of each strip is collected here, four strips to a word,
  // and written after the last read of that word in this pass.
  logic [3:0] field_load;

  assign write_set       = shift & below_valid & beat_last_row(below_beat) & (next_strip[1:0] == 2'd3);
  assign write_set_group = (next_comp != 2'd0);
  assign write_set_addr  = {win_desc.col, (next_comp == 2'd0) ? next_strip[2] : next_comp[1]};

  for (genvar field = 0; field < 4; field++) begin : g_field
    logic                               field_clk;
    logic [LANES-1:0][SAMPLE_WIDTH-1:0] bottom_row;

    assign field_load[field] = shift & below_valid & beat_last_row(below_beat)
                             & (next_strip[1:0] == 2'(field));

    sao_clock_gate u_field_gate (
      .clk       (clk),
      .enable    (field_load[field]),
      .scan_en   (scan_en),
      .gated_clk (field_clk)
    );

    always_ff @(posedge field_clk)
      bottom_row <= below_row;

    assign lb_wr_data[STRIP_BITS*field +: STRIP_BITS] = bottom_row;
  end

  // ==========================================================================
  // Window bus
  // ==========================================================================
  logic [LANES+1:0][SAMPLE_WIDTH-1:0] above_wide;
  logic [LANES+1:0][SAMPLE_WIDTH-1:0] centre_wide;
  logic [LANES+1:0][SAMPLE_WIDTH-1:0] below_wide;

  assign above_wide  = {right_col[0], above_row,  left_col[0]};
  assign centre_wide = {right_col[1], centre_row, left_col[1]};
  assign below_wide  = {right_col[2], below_row,  left_col[2]};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_bus
    for (genvar column = 0; column < 3; column++) begin : g_column
      assign win_pix[lane][column]     = above_wide[lane + column];
      assign win_pix[lane][3 + column] = centre_wide[lane + column];
      assign win_pix[lane][6 + column] = below_wide[lane + column];
    end
  end

  assign win_err = centre_err;

endmodule
