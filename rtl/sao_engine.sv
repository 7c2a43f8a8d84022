// ============================================================================
// sao_engine.sv  SAO parameter decision engine, top level
// ============================================================================

module sao_engine
  import sao_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [175:0] smp_data,

  output logic         ec_valid,
  input  logic         ec_ready,
  output logic [127:0] ec_data,

  output logic         sf_valid,
  input  logic         sf_ready,
  output logic [127:0] sf_data,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ---------------------------------------------------------------- resets
  logic core_reset_sync_n;
  logic core_reset_fab_sync_n;
  logic core_rst_n;
  logic core_reset_fab_n;

  sao_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_sync_n)
  );

  sao_sync u_core_reset_fab_sync (
    .clk (fab_clk),
    .d   (rst_n),
    .q   (core_reset_fab_sync_n)
  );

  // Scan capture drives the core reset straight from the pin
  assign core_rst_n       = test_mode ? rst_n : core_reset_sync_n;
  assign core_reset_fab_n = test_mode ? rst_n : core_reset_fab_sync_n;

  // Chains are stitched into the netlist after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------- register file and bus
  logic                          req;
  logic [5:0]                    req_addr;
  logic                          req_write;
  logic [31:0]                   req_wdata;
  logic                          ack;
  logic [31:0]                   resp_rdata;
  logic                          resp_error;
  logic                          cfg_luma_en;
  logic                          cfg_chroma_en;
  logic                          cfg_merge_en;
  logic [7:0]                    active_scale;
  logic [RATE_ENTRIES-1:0][7:0]  active_bitcost;
  logic                          err_short;
  logic                          err_stray;
  logic                          err_header;
  logic                          luma_handoff;
  logic                          commit_point;

  sao_ahb u_ahb (
    .fab_clk          (fab_clk),
    .fab_rst_n        (fab_rst_n),
    .core_reset_fab_n (core_reset_fab_n),
    .scan_en          (scan_en),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .req              (req),
    .req_addr         (req_addr),
    .req_write        (req_write),
    .req_wdata        (req_wdata),
    .ack              (ack),
    .resp_rdata       (resp_rdata),
    .resp_error       (resp_error)
  );

  sao_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .req            (req),
    .req_addr       (req_addr),
    .req_write      (req_write),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .resp_rdata     (resp_rdata),
    .resp_error     (resp_error),
    .err_short      (err_short),
    .err_stray      (err_stray),
    .err_header     (err_header),
    .luma_handoff   (commit_point),
    .cfg_luma_en    (cfg_luma_en),
    .cfg_chroma_en  (cfg_chroma_en),
    .cfg_merge_en   (cfg_merge_en),
    .active_scale   (active_scale),
    .active_bitcost (active_bitcost)
  );

  // ---------------------------------------------------------------- input and CTU buffer
  logic                    wr_en;
  logic                    wr_bank;
  logic [7:0]              wr_addr;
  logic [503:0]            wr_data;
  logic                    write_slot_next;
  logic [1:0]              bank_release;
  logic [1:0]              bank_far;
  logic [1:0]              bank_waiting;
  logic [1:0]              next_credits;
  logic [1:0]              bank_full;
  sao_desc_t [1:0]         bank_desc;
  sao_cut_t [1:0]          bank_cut;
  logic [1:0][8:0]         bank_words;
  logic [1:0][3:0]         ctu_rd_ce;
  logic [7:0]              ctu_rd_addr;
  logic [1:0][503:0]       ctu_rd_data;

  sao_input u_input (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .smp_valid       (smp_valid),
    .smp_ready       (smp_ready),
    .smp_data        (smp_data),
    .cfg_luma_en     (cfg_luma_en),
    .cfg_chroma_en   (cfg_chroma_en),
    .cfg_merge_en    (cfg_merge_en),
    .err_short       (err_short),
    .err_stray       (err_stray),
    .err_header      (err_header),
    .wr_en           (wr_en),
    .wr_bank         (wr_bank),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .write_slot_next (write_slot_next),
    .bank_release    (bank_release),
    .bank_far        (bank_far),
    .bank_waiting    (bank_waiting),
    .next_credits   (next_credits),
    .bank_full       (bank_full),
    .bank_desc       (bank_desc),
    .bank_cut        (bank_cut),
    .bank_words      (bank_words)
  );

  sao_ctu_buffer u_ctu_buffer (
    .clk     (clk),
    .rd_ce   (ctu_rd_ce),
    .rd_addr (ctu_rd_addr),
    .wr_en   (wr_en),
    .wr_bank (wr_bank),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_data (ctu_rd_data)
  );

  // ---------------------------------------------------------------- window and line buffer
  logic [1:0]                              lb_ce;
  logic [1:0]                              lb_we;
  logic [1:0][7:0]                         lb_addr;
  logic [319:0]                            lb_wr_data;
  logic [1:0][319:0]                       lb_rd_data;
  logic                                    credit_ok;
  logic [1:0]                              credit_free;
  logic                                    pass_start;
  logic                                    win_valid;
  logic [1:0]                              win_comp;
  logic                                    win_last;
  logic [LANES-1:0][8:0][SAMPLE_WIDTH-1:0] win_pix;
  logic [LANES-1:0][ERROR_WIDTH-1:0]       win_err;
  logic [LANES-1:0][3:0]                   win_class_ok;
  logic [LANES-1:0]                        win_sample_ok;
  sao_desc_t                               win_desc;
  sao_cut_t                                win_cut;

  sao_window u_window (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .write_slot_next (write_slot_next),
    .bank_release    (bank_release),
    .bank_far        (bank_far),
    .bank_waiting    (bank_waiting),
    .next_credits   (next_credits),
    .bank_full       (bank_full),
    .bank_desc       (bank_desc),
    .bank_cut        (bank_cut),
    .bank_words      (bank_words),
    .ctu_rd_ce       (ctu_rd_ce),
    .ctu_rd_addr     (ctu_rd_addr),
    .ctu_rd_data     (ctu_rd_data),
    .lb_ce           (lb_ce),
    .lb_we           (lb_we),
    .lb_addr         (lb_addr),
    .lb_wr_data      (lb_wr_data),
    .lb_rd_data      (lb_rd_data),
    .credit_ok       (credit_ok),
    .credit_free     (credit_free),
    .pass_start      (pass_start),
    .win_valid       (win_valid),
    .win_comp        (win_comp),
    .win_last        (win_last),
    .win_pix         (win_pix),
    .win_err         (win_err),
    .win_class_ok    (win_class_ok),
    .win_sample_ok   (win_sample_ok),
    .win_desc        (win_desc),
    .win_cut         (win_cut)
  );

  sao_line_buffer u_line_buffer (
    .clk     (clk),
    .ce      (lb_ce),
    .we      (lb_we),
    .addr    (lb_addr),
    .wr_data (lb_wr_data),
    .rd_data (lb_rd_data)
  );

  // ---------------------------------------------------------------- classification lanes
  logic [LANES-1:0][3:0][2:0]        lane_category;
  logic [LANES-1:0][4:0]             lane_band;
  logic [LANES-1:0][ERROR_WIDTH-1:0] lane_err;
  logic [LANES-1:0]                  lane_sample_ok;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    sao_lane u_lane (
      .clk            (clk),
      .win_pix        (win_pix[lane]),
      .win_err        (win_err[lane]),
      .win_class_ok   (win_class_ok[lane]),
      .win_sample_ok  (win_sample_ok[lane]),
      .lane_category  (lane_category[lane]),
      .lane_band      (lane_band[lane]),
      .lane_err       (lane_err[lane]),
      .lane_sample_ok (lane_sample_ok[lane])
    );
  end

  // ---------------------------------------------------------------- statistics
  logic                                hand_valid;
  logic [1:0]                          hand_comp;
  logic [BINS-1:0][COUNT_WIDTH-1:0]    hand_count;
  logic [BINS-1:0][SUM_WIDTH-1:0]      hand_sum;
  sao_desc_t                           hand_desc;
  sao_cut_t                            hand_cut;

  sao_stats u_stats (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .win_valid      (win_valid),
    .win_comp       (win_comp),
    .win_last       (win_last),
    .win_desc       (win_desc),
    .win_cut        (win_cut),
    .lane_category  (lane_category),
    .lane_band      (lane_band),
    .lane_err       (lane_err),
    .lane_sample_ok (lane_sample_ok),
    .hand_valid     (hand_valid),
    .hand_comp      (hand_comp),
    .hand_count     (hand_count),
    .hand_sum       (hand_sum),
    .hand_desc      (hand_desc),
    .hand_cut       (hand_cut),
    .luma_handoff   (luma_handoff)
  );

  // A dropped CTU never takes a pending commit
  assign commit_point = luma_handoff & !hand_desc.dropped;

  // ---------------------------------------------------------------- search and merge
  localparam int COST_WIDTH       = 32;
  localparam int DISTORTION_WIDTH = 34;

  logic signed [COST_WIDTH-1:0]        luma_cost;
  sao_param_t                          luma_param;
  logic                                chroma_done;
  logic                                pricing_done;
  logic signed [COST_WIDTH-1:0]        chroma_cost;
  sao_param_t                          cb_param;
  sao_param_t                          cr_param;
  logic signed [DISTORTION_WIDTH-1:0]  left_distortion;
  logic signed [DISTORTION_WIDTH-1:0]  up_distortion;
  logic [RATE_WIDTH-1:0]               rate_merge_zero;
  logic [RATE_WIDTH-1:0]               rate_merge_one;
  sao_param_t [2:0]                    cand_left;
  sao_param_t [2:0]                    cand_up;
  logic                                up_rd_en;
  logic [6:0]                          up_rd_col;
  logic [127:0]                        up_rd_data;
  logic                                up_wr_en;
  logic [6:0]                          up_wr_col;
  logic [127:0]                        up_wr_data;
  logic                                dec_valid;
  logic [127:0]                        dec_ec;
  logic [127:0]                        dec_sf;

  sao_search #(
    .COST_WIDTH       (COST_WIDTH),
    .DISTORTION_WIDTH (DISTORTION_WIDTH)
  ) u_search (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .hand_valid      (hand_valid),
    .hand_comp       (hand_comp),
    .hand_count      (hand_count),
    .hand_sum        (hand_sum),
    .hand_desc       (hand_desc),
    .active_scale    (active_scale),
    .active_bitcost  (active_bitcost),
    .cand_left       (cand_left),
    .cand_up         (cand_up),
    .luma_cost       (luma_cost),
    .luma_param      (luma_param),
    .chroma_done     (chroma_done),
    .pricing_done    (pricing_done),
    .chroma_cost     (chroma_cost),
    .cb_param        (cb_param),
    .cr_param        (cr_param),
    .left_distortion (left_distortion),
    .up_distortion   (up_distortion),
    .rate_merge_zero (rate_merge_zero),
    .rate_merge_one  (rate_merge_one)
  );

  sao_merge #(
    .COST_WIDTH       (COST_WIDTH),
    .DISTORTION_WIDTH (DISTORTION_WIDTH)
  ) u_merge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .hand_valid      (hand_valid),
    .hand_comp       (hand_comp),
    .hand_desc       (hand_desc),
    .hand_cut        (hand_cut),
    .luma_cost       (luma_cost),
    .luma_param      (luma_param),
    .chroma_done     (chroma_done),
    .pricing_done    (pricing_done),
    .chroma_cost     (chroma_cost),
    .cb_param        (cb_param),
    .cr_param        (cr_param),
    .left_distortion (left_distortion),
    .up_distortion   (up_distortion),
    .rate_merge_zero (rate_merge_zero),
    .rate_merge_one  (rate_merge_one),
    .cand_left       (cand_left),
    .cand_up         (cand_up),
    .up_rd_en        (up_rd_en),
    .up_rd_col       (up_rd_col),
    .up_rd_data      (up_rd_data),
    .up_wr_en        (up_wr_en),
    .up_wr_col       (up_wr_col),
    .up_wr_data      (up_wr_data),
    .dec_valid       (dec_valid),
    .dec_ec          (dec_ec),
    .dec_sf          (dec_sf)
  );

  sao_up_params u_up_params (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (up_rd_en),
    .rd_col  (up_rd_col),
    .rd_data (up_rd_data),
    .wr_en   (up_wr_en),
    .wr_col  (up_wr_col),
    .wr_data (up_wr_data)
  );

  // ---------------------------------------------------------------- output links
  sao_output u_output (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .pass_start  (pass_start),
    .credit_ok   (credit_ok),
    .credit_free (credit_free),
    .dec_valid   (dec_valid),
    .dec_ec      (dec_ec),
    .dec_sf      (dec_sf),
    .ec_valid    (ec_valid),
    .ec_ready    (ec_ready),
    .ec_data     (ec_data),
    .sf_valid    (sf_valid),
    .sf_ready    (sf_ready),
    .sf_data     (sf_data)
  );

endmodule
