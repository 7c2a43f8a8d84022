// ============================================================================
// sao_input.sv  Sample stream framing and CTU buffer writes
// ============================================================================

module sao_input
  import sao_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 smp_valid,
  output logic                 smp_ready,
  input  logic [175:0]         smp_data,

  input  logic                 cfg_luma_en,
  input  logic                 cfg_chroma_en,
  input  logic                 cfg_merge_en,
  output logic                 err_short,
  output logic                 err_stray,
  output logic                 err_header,

  output logic                 wr_en,
  output logic                 wr_bank,
  output logic [7:0]           wr_addr,
  output logic [503:0]         wr_data,

  input  logic                 write_slot_next,
  input  logic [1:0]           bank_release,
  input  logic [1:0]           bank_far,
  input  logic [1:0]           bank_waiting,
  input  logic [1:0]           next_credits,
  output logic [1:0]           bank_full,
  output sao_desc_t [1:0]      bank_desc,
  output sao_cut_t [1:0]       bank_cut,
  output logic [1:0][8:0]      bank_words
);

  localparam int SAMPLE_BITS = SAMPLE_WIDTH + ERROR_WIDTH;
  localparam int BEAT_BITS   = LANES * SAMPLE_BITS;

  typedef struct packed {
    logic [6:0]  col;
    logic [6:0]  row;
    logic [6:0]  valid_rows;
    logic [15:0] lambda;
    logic        luma_en;
    logic        chroma_en;
    logic        merge_en;
    logic        bad;
    logic        ended;
  } header_t;

  // ==========================================================================
  // Port registers
  // ==========================================================================
  logic         port_valid;
  logic         port_ready;
  logic [175:0] port_data;
  logic [2:0]   port_cfg;

  // The enables travel with the beat, so a header takes them as they were in
  // the cycle it was accepted.
  always_ff @(posedge clk) begin
    port_valid <= smp_valid;
    port_ready <= smp_ready;
    port_data  <= smp_data;
    port_cfg   <= {cfg_merge_en, cfg_chroma_en, cfg_luma_en};
  end

  logic take;
  logic header_in;
  logic sample_in;

  assign take      = port_valid & port_ready;
  assign header_in = take & port_data[175];
  assign sample_in = take & !port_data[175];

  // ==========================================================================
  // Beat decode
  // ==========================================================================
  header_t                         header;
  sao_cut_t                        header_cut;
  logic [LANES-1:0][SAMPLE_BITS-1:0] beat;

  always_comb begin
    header.col        = port_data[6:0];
    header.row        = port_data[14:8];
    header.valid_rows = port_data[22:16];
    header.lambda     = port_data[47:32];
    header.luma_en    = port_cfg[0];
    header.chroma_en  = port_cfg[1];
    header.merge_en   = port_cfg[2];
    header.bad        = (header.col >= 7'(COLUMNS))
                      | (header.valid_rows == 7'd0)
                      | (header.valid_rows > 7'd64);
    header.ended      = 1'b0;
    header_cut.left_cut = port_data[24];
    header_cut.up_cut   = port_data[25];
  end

  // Each sample is stored as {original - deblocked, deblocked}
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [SAMPLE_WIDTH-1:0] deblocked;
    logic [SAMPLE_WIDTH-1:0] original;
    logic [ERROR_WIDTH-1:0]  difference;

    assign deblocked  = port_data[20*lane +: SAMPLE_WIDTH];
    assign original   = port_data[20*lane + 10 +: SAMPLE_WIDTH];
    assign difference = {1'b0, original} - {1'b0, deblocked};
    assign beat[lane] = {difference, deblocked};
  end

  // ==========================================================================
  // Framing
  // ==========================================================================
  logic       expect_beats;
  logic [9:0] count;
  logic [1:0] phase;
  logic [7:0] word;
  logic       stage;
  logic       completes;
  logic       ends_short;

  assign stage      = sample_in & expect_beats;
  assign completes  = stage & (count == 10'(CTU_BEATS - 1));
  assign ends_short = header_in & expect_beats;

  always_ff @(posedge clk) begin
    if (!rst_n)
      expect_beats <= 1'b0;
    else if (header_in)
      expect_beats <= 1'b1;
    else if (completes)
      expect_beats <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (header_in) begin
      count <= 10'd0;
      phase <= 2'd0;
      word  <= 8'd0;
    end
    else if (stage) begin
      count <= count + 10'd1;
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
      if (phase == 2'd2)
        word <= word + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_short  <= 1'b0;
      err_stray  <= 1'b0;
      err_header <= 1'b0;
    end
    else begin
      err_short  <= ends_short;
      err_stray  <= sample_in & !expect_beats;
      err_header <= header_in & header.bad;
    end
  end

  // ==========================================================================
  // Header queue
  // ==========================================================================
  // Ready is registered, so one beat can arrive after a header that waits for
  // its bank. The second entry holds that beat when it is a header too.
  logic [1:0]    queue_valid;
  header_t [1:0] queue;
  sao_cut_t [1:0] queue_cut;
  logic          next_bank;
  logic          pop;

  assign pop = queue_valid[0] & !bank_full[next_bank] & !header_in;

  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_valid <= 2'b00;
    else if (header_in)
      queue_valid <= {queue_valid[0], 1'b1};
    else if (pop)
      queue_valid <= {1'b0, queue_valid[1]};
  end

  always_ff @(posedge clk) begin
    if (header_in) begin
      if (queue_valid[0]) begin
        queue[1]       <= header;
        queue[0].ended <= 1'b1;
      end
      else begin
        queue[0] <= header;
      end
    end
    else if (pop) begin
      queue[0] <= queue[1];
    end
  end

  // The cut bits are taken with the header at its acceptance, never at pop
  always_ff @(posedge clk) begin
    if (header_in) begin
      if (queue_valid[0])
        queue_cut[1] <= header_cut;
      else
        queue_cut[0] <= header_cut;
    end
    else if (pop) begin
      queue_cut[0] <= queue_cut[1];
    end
  end

  // ==========================================================================
  // CTU context and availability
  // ==========================================================================
  logic [COLUMNS-1:0] column_valid;
  logic [6:0]         cur_col;
  logic [6:0]         cur_row;
  logic               cur_up;
  logic               cur_bad;
  logic               cur_good;
  logic               recv_bank;
  header_t            head;
  sao_desc_t          head_desc;
  logic               head_up;
  logic               head_left;

  assign head = queue[0];

  assign head_left = (head.col != 7'd0)
                   & cur_good
                   & (cur_col == head.col - 7'd1)
                   & (cur_row == head.row);
  assign head_up   = (head.row != 7'd0)
                   & (head.col < 7'(COLUMNS))
                   & column_valid[head.col];

  always_comb begin
    head_desc.col          = head.col;
    head_desc.row          = head.row;
    head_desc.valid_rows   = head.valid_rows;
    head_desc.lambda       = head.lambda;
    head_desc.luma_en      = head.luma_en;
    head_desc.chroma_en    = head.chroma_en;
    head_desc.merge_en     = head.merge_en;
    head_desc.left_avail   = head_left;
    head_desc.up_avail     = head_up;
    head_desc.corner_avail = head_left & cur_up;
    head_desc.dropped      = head.bad | head.ended;
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      cur_col <= head.col;
      cur_row <= head.row;
      cur_up  <= head_up;
      cur_bad <= head.bad;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_good  <= 1'b0;
      recv_bank <= 1'b0;
      next_bank <= 1'b0;
    end
    else if (pop) begin
      cur_good  <= 1'b0;
      recv_bank <= next_bank;
      next_bank <= !next_bank;
    end
    else if (completes) begin
      cur_good  <= !cur_bad;
    end
  end

  // A column turns valid when its CTU completes and invalid when one is dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= '0;
    end
    else begin
      if (completes & !cur_bad)
        column_valid[cur_col] <= 1'b1;
      if (ends_short & !queue_valid[0] & (cur_col < 7'(COLUMNS)))
        column_valid[cur_col] <= 1'b0;
      if (pop & head_desc.dropped & (head.col < 7'(COLUMNS)))
        column_valid[head.col] <= 1'b0;
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================
  logic       w_load;
  logic       w_pending;
  logic       write_now;
  logic       write_bank;

  assign w_load     = stage & (phase == 2'd2) & !cur_bad;
  assign write_now  = write_slot_next & (w_pending | w_load);
  assign write_bank = w_load ? recv_bank : wr_bank;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_full[bank]  <= 1'b0;
        bank_words[bank] <= 9'd0;
      end
      else if (pop & (next_bank == 1'(bank))) begin
        bank_full[bank]  <= 1'b1;
        bank_words[bank] <= 9'd0;
      end
      else begin
        if (bank_release[bank])
          bank_full[bank] <= 1'b0;
        if (write_now & (write_bank == 1'(bank)))
          bank_words[bank] <= bank_words[bank] + 9'd1;
      end
    end

    // A CTU ended early keeps its bank, marked dropped for the sequencer
    always_ff @(posedge clk) begin
      if (pop & (next_bank == 1'(bank)))
        bank_desc[bank] <= head_desc;
      else if (ends_short & !queue_valid[0] & (recv_bank == 1'(bank)))
        bank_desc[bank].dropped <= 1'b1;
    end

    always_ff @(posedge clk) begin
      if (pop & (next_bank == 1'(bank)))
        bank_cut[bank] <= queue_cut[0];
    end
  end

  // ==========================================================================
  // Word assembly
  // ==========================================================================
  logic [BEAT_BITS-1:0] staged0;
  logic [BEAT_BITS-1:0] staged1;
  logic                 staged0_clk;
  logic                 staged1_clk;
  logic                 word_clk;

  sao_clock_gate u_staged0_gate (
    .clk       (clk),
    .enable    (stage & (phase == 2'd0)),
    .scan_en   (scan_en),
    .gated_clk (staged0_clk)
  );

  sao_clock_gate u_staged1_gate (
    .clk       (clk),
    .enable    (stage & (phase == 2'd1)),
    .scan_en   (scan_en),
    .gated_clk (staged1_clk)
  );

  sao_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (w_load),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge staged0_clk)
    staged0 <= beat;

  always_ff @(posedge staged1_clk)
    staged1 <= beat;

  // The word waits here for the next write slot, at most two cycles, before
  // the next word can complete.
  always_ff @(posedge word_clk) begin
    wr_data <= {beat, staged1, staged0};
    wr_addr <= word;
    wr_bank <= recv_bank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en     <= 1'b0;
      w_pending <= 1'b0;
    end
    else begin
      wr_en     <= write_now;
      w_pending <= !write_slot_next & (w_pending | w_load);
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================
  // A beat taken in this cycle is not yet visible, so the beat count is
  // assumed to include it. The beat that completes a CTU waits until that
  // CTU's pass is far enough along for the decision deadline. A header that
  // ends a CTU early cannot be told from a sample before it is taken, so no
  // beat is taken while the CTU's pass waits for an output credit.
  //
  // The beat after a taken beat is admitted before the taken one is seen.
  // When that one is a header, the next can end its CTU at once, so while a
  // CTU opened now would wait for a credit, ready is dropped after every
  // cycle in which it was high.
  logic [9:0] count_next;
  logic       expect_next;
  logic       queue_busy;
  logic       near_end;
  logic       pass_far;
  logic       recv_waiting;
  logic       next_waiting;
  logic       blind_waiting;

  assign count_next  = header_in ? 10'd0 : (stage ? count + 10'd1 : count);
  assign expect_next = header_in | (expect_beats & !completes);
  assign queue_busy  = header_in | queue_valid[1] | (queue_valid[0] & !pop);
  assign near_end    = expect_next
                     & ((count_next == 10'(CTU_BEATS - 1))
                      | ((count_next == 10'(CTU_BEATS - 2)) & smp_ready));
  assign pass_far    = !bank_full[recv_bank] | bank_far[recv_bank];

  assign recv_waiting  = expect_next
                       & (pop ? bank_waiting[next_bank]
                              : (bank_full[recv_bank] & bank_waiting[recv_bank]));
  assign next_waiting  = pop ? (next_credits < 2'd2) : (next_credits == 2'd0);
  assign blind_waiting = smp_ready & next_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n)
      smp_ready <= 1'b0;
    else
      smp_ready <= !queue_busy & !(near_end & !pass_far) & !recv_waiting & !blind_waiting;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // A header that ends a CTU early finds that CTU's output credit assured,
  // with every earlier pass counted. Checks start once a reset has been
  // seen, so a simulation from a random state is not judged before the
  // reset has reached the queue.
  logic reset_seen;

  initial
    reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && ends_short && queue_valid[0])
      assert (next_credits != 2'd0);
    if (rst_n && reset_seen && ends_short && !queue_valid[0])
      assert (!(bank_full[recv_bank] & bank_waiting[recv_bank]));
  end

endmodule
