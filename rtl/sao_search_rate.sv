// ============================================================================
// sao_search_rate.sv  Rate table of one CTU and per-step rate terms
// ============================================================================

module sao_search_rate
  import sao_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 scan_en,

  // Inputs of the table
  input  logic [15:0]                          lambda,
  input  logic [7:0]                           active_scale,
  input  logic [RATE_ENTRIES-1:0][7:0]         active_bitcost,

  // Schedule
  input  logic                                 capture,
  input  logic                                 scale_load,
  input  logic                                 run,
  input  logic                                 index_sign,
  input  logic                                 index_restart,
  input  logic                                 index_misc,
  input  logic                                 sign_load,
  input  logic                                 step_load,
  input  logic                                 step_first,
  input  logic                                 step_add_sign,
  input  logic                                 misc_shift,

  // Rates
  output logic signed [RATE_WIDTH+1:0]         rate_step,
  output logic [RATE_WIDTH-1:0]                rate_off,
  output logic [RATE_WIDTH-1:0]                rate_band,
  output logic [RATE_WIDTH-1:0]                rate_edge,
  output logic [RATE_WIDTH-1:0]                rate_position,
  output logic [RATE_WIDTH-1:0]                rate_class,
  output logic [RATE_WIDTH-1:0]                rate_merge_zero,
  output logic [RATE_WIDTH-1:0]                rate_merge_one
);

  localparam int MISC_ENTRIES = RATE_ENTRIES - BANDS - 1;

  logic                                    capture_clk;
  logic                                    scale_clk;
  logic                                    run_clk;
  logic                                    sign_clk;
  logic                                    step_clk;
  logic                                    misc_clk;
  logic [RATE_ENTRIES-1:0][7:0]            bitcost_copy;
  logic [19:0]                             lambda_scaled;
  logic [5:0]                              bitcost_index;
  logic [7:0]                              bitcost;
  logic [19:0]                             factor;
  logic [7:0]                              multiplier;
  logic [23:0]                             product_low;
  logic [23:0]                             product_high;
  logic [27:0]                             product;
  logic [RATE_WIDTH-1:0]                   rate;
  logic [RATE_WIDTH-1:0]                   rate_sign;
  logic [RATE_WIDTH-1:0]                   rate_previous;
  logic [MISC_ENTRIES-1:0][RATE_WIDTH-1:0] misc;

  // ---------------------------------------------------------------- clock gates
  sao_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  sao_clock_gate u_scale_gate (
    .clk       (clk),
    .enable    (scale_load),
    .scan_en   (scan_en),
    .gated_clk (scale_clk)
  );

  sao_clock_gate u_run_gate (
    .clk       (clk),
    .enable    (run),
    .scan_en   (scan_en),
    .gated_clk (run_clk)
  );

  sao_clock_gate u_sign_gate (
    .clk       (clk),
    .enable    (sign_load),
    .scan_en   (scan_en),
    .gated_clk (sign_clk)
  );

  sao_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (step_load),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  sao_clock_gate u_misc_gate (
    .clk       (clk),
    .enable    (misc_shift),
    .scan_en   (scan_en),
    .gated_clk (misc_clk)
  );

  // ---------------------------------------------------------------- held table
  // The table is held as lambda x scale and a copy of the bit costs, both taken
  // from the active registers one cycle after the luma handoff. Each rate is
  // formed again by the multiplier when a search step needs it.
  always_ff @(posedge capture_clk) begin
    bitcost_copy <= active_bitcost;
  end

  always_ff @(posedge scale_clk) begin
    lambda_scaled <= product[23:4];
  end

  // ---------------------------------------------------------------- multiplier
  // Two cycles: the products of the low and high nibbles, then their sum. The
  // capture cycle multiplies lambda by the scale, later cycles the scaled
  // lambda by one bit cost. The band sign rate (entry 32) comes first.
  always_ff @(posedge run_clk) begin
    if (index_sign) begin
      bitcost_index <= 6'(RATE_SIGN);
    end else if (index_restart) begin
      bitcost_index <= 6'd0;
    end else if (index_misc) begin
      bitcost_index <= 6'(RATE_TYPE_OFF);
    end else if (bitcost_index == 6'(BANDS - 1)) begin
      bitcost_index <= 6'd0;
    end else if (bitcost_index != 6'(RATE_ENTRIES - 1)) begin
      bitcost_index <= bitcost_index + 6'd1;
    end
  end

  always_ff @(posedge run_clk) begin
    bitcost <= bitcost_copy[bitcost_index];
  end

  assign factor     = capture ? 20'(lambda) : lambda_scaled;
  assign multiplier = capture ? active_scale : bitcost;

  always_ff @(posedge run_clk) begin
    product_low  <= 24'(factor) * 24'(multiplier[3:0]);
    product_high <= 24'(factor) * 24'(multiplier[7:4]);
  end

  assign product = 28'(product_low) + (28'(product_high) << 4);

  always_ff @(posedge run_clk) begin
    rate <= product[27:3];
  end

  always_ff @(posedge sign_clk) begin
    rate_sign <= product[27:3];
  end

  // ---------------------------------------------------------------- rate steps
  // Each step carries R(k) - R(k-1), with R(-1) = 0, where R(k) is the rate of
  // magnitude k plus the band sign rate for a band bin and k > 0.
  always_ff @(posedge step_clk) begin
    rate_previous <= rate;
    rate_step     <= (RATE_WIDTH + 2)'(rate)
                   - (RATE_WIDTH + 2)'(step_first ? '0 : rate_previous)
                   + (RATE_WIDTH + 2)'(step_add_sign ? rate_sign : '0);
  end

  // ---------------------------------------------------------------- type and merge rates
  always_ff @(posedge misc_clk) begin
    for (int i = 0; i < MISC_ENTRIES - 1; i++) begin
      misc[i] <= misc[i+1];
    end
    misc[MISC_ENTRIES-1] <= rate;
  end

  assign rate_off        = misc[RATE_TYPE_OFF - BANDS - 1];
  assign rate_band       = misc[RATE_TYPE_BAND - BANDS - 1];
  assign rate_edge       = misc[RATE_TYPE_EDGE - BANDS - 1];
  assign rate_position   = misc[RATE_POSITION - BANDS - 1];
  assign rate_class      = misc[RATE_CLASS - BANDS - 1];
  assign rate_merge_zero = misc[RATE_MERGE_ZERO - BANDS - 1];
  assign rate_merge_one  = misc[RATE_MERGE_ONE - BANDS - 1];

endmodule
