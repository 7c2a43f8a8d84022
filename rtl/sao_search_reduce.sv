// ============================================================================
// sao_search_reduce.sv  Edge class and band position choice per component
// ============================================================================

module sao_search_reduce
  import sao_pkg::*;
#(
  parameter int COST_WIDTH = 32
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Component
  input  logic                          is_luma,
  input  logic                          is_cb,
  input  logic                          is_cr,
  input  logic                          enabled,

  // Best offsets of the bins, one bin a cycle
  input  logic                          stream_valid,
  input  logic                          stream_band,
  input  logic [5:0]                    stream_index,
  input  logic signed [28:0]            stream_cost,
  input  logic [5:0]                    stream_offset,

  // Schedule
  input  logic [7:0]                    finish,
  input  logic                          edge_finish,
  input  logic                          decide,

  // Rates
  input  logic [RATE_WIDTH-1:0]         rate_off,
  input  logic [RATE_WIDTH-1:0]         rate_band,
  input  logic [RATE_WIDTH-1:0]         rate_edge,
  input  logic [RATE_WIDTH-1:0]         rate_position,
  input  logic [RATE_WIDTH-1:0]         rate_class,

  // Decisions
  output logic signed [COST_WIDTH-1:0]  luma_cost,
  output sao_param_t                    luma_param,
  output logic signed [COST_WIDTH-1:0]  chroma_cost,
  output sao_param_t                    cb_param,
  output sao_param_t                    cr_param
);

  // A pair of bin costs needs 30 bits and a window of four 31 bits. Costs with
  // rates added, and the Cb plus Cr sums, need 32 bits.
  localparam int PAIR_WIDTH   = 30;
  localparam int WINDOW_WIDTH = 31;

  logic                                 cb_band_clk;
  logic                                 cb_offset_clk;
  logic                                 cb_edge_clk;
  logic                                 cb_edge_shift;

  logic [4:0][5:0]                      offset_delay;

  logic signed [28:0]                   band_previous;
  logic                                 pair_valid;
  logic signed [PAIR_WIDTH-1:0]         pair;
  logic [5:0]                           pair_index;
  logic signed [PAIR_WIDTH-1:0]         pair_delay1;
  logic signed [PAIR_WIDTH-1:0]         pair_delay2;
  logic                                 window_valid;
  logic signed [WINDOW_WIDTH-1:0]       window;
  logic [4:0]                           window_position;
  logic signed [WINDOW_WIDTH-1:0]       best_band_cost;
  logic [4:0]                           best_position;
  logic [3:0][5:0]                      best_band_offsets;

  logic                                 cr_edge;
  logic signed [COST_WIDTH-1:0]         edge_base;
  logic signed [COST_WIDTH-1:0]         edge_sum;
  logic                                 class_done;
  logic [1:0]                           class_index;
  logic signed [COST_WIDTH-1:0]         best_edge_cost;
  logic signed [COST_WIDTH-1:0]         edge_total;
  logic [1:0]                           best_class;
  logic [3:0][5:0]                      best_edge_offsets;

  logic signed [COST_WIDTH-1:0]         total_addend;
  logic signed [COST_WIDTH-1:0]         total_sum;
  logic signed [COST_WIDTH-1:0]         band_total;
  logic [RATE_WIDTH:0]                  edge_rate;
  logic                                 band_below_off;

  logic signed [WINDOW_WIDTH-1:0]       cb_band_cost;
  logic [4:0]                           cb_band_position;
  logic [3:0][5:0]                      cb_band_offsets;
  logic [EDGE_BINS-1:0][5:0]            cb_edge_offsets;
  logic [3:0][COST_WIDTH-1:0]           cb_edge_cost;

  logic signed [COST_WIDTH-1:0]         off_cost;
  logic                                 edge_below_off;
  logic                                 band_below_edge;
  logic                                 band_wins;
  logic                                 edge_wins;
  logic signed [COST_WIDTH-1:0]         chosen_cost;
  sao_param_t                           band_param;
  sao_param_t                           edge_param;
  sao_param_t                           cb_band_param;
  sao_param_t                           cb_edge_param;
  logic [3:0][5:0]                      cb_class_offsets;

  // ---------------------------------------------------------------- offset window
  // The bins arrive without gaps, so a free-running delay line holds the
  // offsets of the last bins: taps 0 to 3 one cycle after a bin, 1 to 4 two.
  always_ff @(posedge clk) begin
    offset_delay[0] <= stream_offset;
    for (int i = 1; i < 5; i++) begin
      offset_delay[i] <= offset_delay[i-1];
    end
  end

  // ---------------------------------------------------------------- band windows
  always_ff @(posedge clk) begin
    band_previous   <= stream_cost;
    pair            <= PAIR_WIDTH'(stream_cost) + PAIR_WIDTH'(band_previous);
    pair_index      <= stream_index;
    pair_delay1     <= pair;
    pair_delay2     <= pair_delay1;
    window          <= WINDOW_WIDTH'(pair) + WINDOW_WIDTH'(pair_delay2);
    window_position <= 5'(pair_index - 6'd3);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid   <= 1'b0;
      window_valid <= 1'b0;
    end else begin
      pair_valid   <= stream_valid && stream_band;
      window_valid <= pair_valid && pair_index >= 6'd3;
    end
  end

  // Windows arrive in ascending position, so a strict compare keeps the lowest
  always_ff @(posedge clk) begin
    if (window_valid && (window_position == 5'd0 || window < best_band_cost)) begin
      best_band_cost    <= window;
      best_position     <= window_position;
      best_band_offsets <= {offset_delay[1], offset_delay[2], offset_delay[3], offset_delay[4]};
    end
  end

  // ---------------------------------------------------------------- edge classes
  // The Cr class sums start from the Cb sums of the same class
  always_ff @(posedge clk) begin
    cr_edge <= is_cr && !stream_band;
  end

  assign edge_base = cr_edge ? $signed(cb_edge_cost[0]) : '0;

  always_ff @(posedge clk) begin
    if (stream_valid && !stream_band) begin
      edge_sum <= (stream_index[1:0] == 2'd0 ? edge_base : edge_sum) + COST_WIDTH'(stream_cost);
    end
    class_index <= stream_index[3:2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_done <= 1'b0;
    end else begin
      class_done <= stream_valid && !stream_band && stream_index[1:0] == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (class_done && (class_index == 2'd0 || edge_sum < best_edge_cost)) begin
      best_edge_cost    <= edge_sum;
      best_class        <= class_index;
      best_edge_offsets <= {offset_delay[0], offset_delay[1], offset_delay[2], offset_delay[3]};
    end
  end

  always_ff @(posedge clk) begin
    if (edge_finish) begin
      edge_total <= best_edge_cost + COST_WIDTH'($signed({1'b0, edge_rate}));
    end
  end

  // ---------------------------------------------------------------- type costs
  //   finish 0  total = edge type rate       finish 1  total += edge class rate
  //   finish 2  keep the edge rate sum, total = best band window
  //   finish 3  total += Cb band window (Cr)  finish 4  total += band type rate
  //   finish 5  total += position rate        finish 6  total += position rate (Cr)
  //   finish 7  compare the band cost with off
  always_comb begin
    total_addend = '0;
    case (1'b1)
      finish[1]: total_addend = COST_WIDTH'($signed({1'b0, rate_class}));
      finish[3]: total_addend = is_cr ? COST_WIDTH'(cb_band_cost) : '0;
      finish[4]: total_addend = COST_WIDTH'($signed({1'b0, rate_band}));
      finish[5]: total_addend = COST_WIDTH'($signed({1'b0, rate_position}));
      finish[6]: total_addend = is_cr ? COST_WIDTH'($signed({1'b0, rate_position})) : '0;
      default: ;
    endcase
  end

  assign total_sum = band_total + total_addend;

  always_ff @(posedge clk) begin
    if (finish[0]) begin
      band_total <= COST_WIDTH'($signed({1'b0, rate_edge}));
    end else if (finish[2]) begin
      band_total <= COST_WIDTH'(best_band_cost);
    end else if (finish[1] || finish[3] || finish[4] || finish[5] || finish[6]) begin
      band_total <= total_sum;
    end
    if (finish[2]) begin
      edge_rate <= (RATE_WIDTH + 1)'(band_total);
    end
    if (finish[7]) begin
      band_below_off <= band_total < off_cost;
    end
  end

  // ---------------------------------------------------------------- Cb store
  assign cb_edge_shift = (is_cb && class_done) || (is_cr && stream_valid && !stream_band && stream_index[1:0] == 2'd0);

  sao_clock_gate u_cb_band_gate (
    .clk       (clk),
    .enable    (is_cb && finish[2]),
    .scan_en   (scan_en),
    .gated_clk (cb_band_clk)
  );

  sao_clock_gate u_cb_offset_gate (
    .clk       (clk),
    .enable    (is_cb && stream_valid && !stream_band),
    .scan_en   (scan_en),
    .gated_clk (cb_offset_clk)
  );

  sao_clock_gate u_cb_edge_gate (
    .clk       (clk),
    .enable    (cb_edge_shift),
    .scan_en   (scan_en),
    .gated_clk (cb_edge_clk)
  );

  always_ff @(posedge cb_band_clk) begin
    cb_band_cost     <= best_band_cost;
    cb_band_position <= best_position;
    cb_band_offsets  <= best_band_offsets;
  end

  always_ff @(posedge cb_offset_clk) begin
    for (int i = 0; i < EDGE_BINS - 1; i++) begin
      cb_edge_offsets[i] <= cb_edge_offsets[i+1];
    end
    cb_edge_offsets[EDGE_BINS-1] <= stream_offset;
  end

  always_ff @(posedge cb_edge_clk) begin
    for (int i = 0; i < 3; i++) begin
      cb_edge_cost[i] <= cb_edge_cost[i+1];
    end
    cb_edge_cost[3] <= edge_sum;
  end

  // ---------------------------------------------------------------- decision
  assign off_cost        = COST_WIDTH'($signed({1'b0, rate_off}));
  assign edge_below_off  = edge_total < off_cost;
  assign band_below_edge = band_total < edge_total;
  assign band_wins       = edge_below_off ? band_below_edge : band_below_off;
  assign edge_wins       = edge_below_off && !band_wins;

  always_comb begin
    chosen_cost = off_cost;
    if (band_wins) begin
      chosen_cost = band_total;
    end else if (edge_wins) begin
      chosen_cost = edge_total;
    end
  end

  assign band_param    = {best_band_offsets, best_position, KIND_BAND};
  assign edge_param    = {best_edge_offsets, 3'd0, best_class, KIND_EDGE};
  assign cb_band_param = {cb_band_offsets, cb_band_position, KIND_BAND};
  assign cb_edge_param = {cb_class_offsets, 3'd0, best_class, KIND_EDGE};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      cb_class_offsets[i] = cb_edge_offsets[{best_class, 2'(i)}];
    end
  end

  always_ff @(posedge clk) begin
    if (decide && is_luma) begin
      luma_cost  <= '0;
      luma_param <= '0;
      if (enabled && band_wins) begin
        luma_param <= band_param;
      end else if (enabled && edge_wins) begin
        luma_param <= edge_param;
      end
      if (enabled) begin
        luma_cost <= chosen_cost;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide && is_cr) begin
      chroma_cost <= '0;
      cb_param    <= '0;
      cr_param    <= '0;
      if (enabled && band_wins) begin
        cb_param <= cb_band_param;
        cr_param <= band_param;
      end else if (enabled && edge_wins) begin
        cb_param <= cb_edge_param;
        cr_param <= edge_param;
      end
      if (enabled) begin
        chroma_cost <= chosen_cost;
      end
    end
  end

endmodule
