// ============================================================================
// sao_regs.sv  Register file with staging and active rate tables
// ============================================================================

module sao_regs
  import sao_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              req,
  input  logic [5:0]                        req_addr,
  input  logic                              req_write,
  input  logic [31:0]                       req_wdata,
  output logic                              ack,
  output logic [31:0]                       resp_rdata,
  output logic                              resp_error,
  input  logic                              err_short,
  input  logic                              err_stray,
  input  logic                              err_header,
  input  logic                              luma_handoff,
  output logic                              cfg_luma_en,
  output logic                              cfg_chroma_en,
  output logic                              cfg_merge_en,
  output logic [7:0]                        active_scale,
  output logic [RATE_ENTRIES-1:0][7:0]      active_bitcost
);

  localparam int WORDS = RATE_ENTRIES / 4;

  // ---------------------------------------------------------------- reset values
  localparam logic [7:0] SCALE_RESET = 8'h10;

  function automatic logic [8*RATE_ENTRIES-1:0] bitcost_reset();
    logic [8*RATE_ENTRIES-1:0] table_value;
    for (int i = 0; i < 31; i++)
      table_value[8*i +: 8] = 8'(8 * (i + 1));
    table_value[8*31 +: 8]              = 8'd248;
    table_value[8*RATE_SIGN +: 8]       = 8'd8;
    table_value[8*RATE_TYPE_OFF +: 8]   = 8'd8;
    table_value[8*RATE_TYPE_BAND +: 8]  = 8'd16;
    table_value[8*RATE_TYPE_EDGE +: 8]  = 8'd16;
    table_value[8*RATE_POSITION +: 8]   = 8'd40;
    table_value[8*RATE_CLASS +: 8]      = 8'd16;
    table_value[8*RATE_MERGE_ZERO +: 8] = 8'd8;
    table_value[8*RATE_MERGE_ONE +: 8]  = 8'd8;
    return table_value;
  endfunction

  localparam logic [8*RATE_ENTRIES-1:0] BITCOST_RESET = bitcost_reset();

  // ---------------------------------------------------------------- request decode
  logic       req_sync;
  logic       access;
  logic       write;
  logic [1:0] page;
  logic [3:0] word;
  logic       staging_hit;
  logic       commit_pending;

  sao_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // Address, data and write flag come from fab_clk flops that hold still
  // from before req rises until ack has been seen, so they are sampled only
  // in the one cycle that starts an access.
  assign access      = req_sync & !ack;
  assign write       = access & req_write;
  assign page        = req_addr[5:4];
  assign word        = req_addr[3:0];
  assign staging_hit = page == 2'd1 | (page == 2'd0 & word == 4'd1);

  // ack trails req_sync by one cycle and needs no reset. A request still
  // high when the core reset ends is then never taken as a new access.
  always_ff @(posedge clk)
    ack <= req_sync;

  always_ff @(posedge clk) begin
    if (access)
      resp_error <= req_write & staging_hit & commit_pending;
  end

  // ---------------------------------------------------------------- control and status
  logic [2:0] status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_luma_en   <= 1'b1;
      cfg_chroma_en <= 1'b1;
      cfg_merge_en  <= 1'b1;
    end
    else if (write && page == 2'd0 && word == 4'd0) begin
      cfg_luma_en   <= req_wdata[0];
      cfg_chroma_en <= req_wdata[1];
      cfg_merge_en  <= req_wdata[2];
    end
  end

  // A status event in the same cycle as its clear is kept
  always_ff @(posedge clk) begin
    if (!rst_n)
      status <= 3'd0;
    else if (write && page == 2'd0 && word == 4'd3)
      status <= (status & ~req_wdata[2:0]) | {err_header, err_stray, err_short};
    else
      status <= status | {err_header, err_stray, err_short};
  end

  // ---------------------------------------------------------------- commit
  logic commit;

  assign commit = commit_pending & luma_handoff;

  always_ff @(posedge clk) begin
    if (!rst_n)
      commit_pending <= 1'b0;
    else if (commit_pending)
      commit_pending <= !luma_handoff;
    else
      commit_pending <= write & page == 2'd0 & word == 4'd2 & req_wdata[0];
  end

  // ---------------------------------------------------------------- staging copy
  // One gated clock per staging word. Each gate is also opened in reset
  // because the reset values are loaded synchronously.
  logic [7:0]             staging_scale;
  wire  [WORDS-1:0][31:0] staging_words;
  logic                   scale_clk;

  sao_clock_gate u_scale_gate (
    .clk       (clk),
    .enable    (!rst_n | (write & page == 2'd0 & word == 4'd1 & !commit_pending)),
    .scan_en   (scan_en),
    .gated_clk (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (!rst_n)
      staging_scale <= SCALE_RESET;
    else
      staging_scale <= req_wdata[7:0];
  end

  for (genvar w = 0; w < WORDS; w++) begin : g_staging
    logic        word_clk;
    logic [31:0] value;

    sao_clock_gate u_gate (
      .clk       (clk),
      .enable    (!rst_n | (write & page == 2'd1 & word == 4'(w) & !commit_pending)),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!rst_n)
        value <= BITCOST_RESET[32*w +: 32];
      else
        value <= req_wdata;
    end

    assign staging_words[w] = value;
  end

  // ---------------------------------------------------------------- active copy
  // The gate is opened in reset too, so the active copy takes the staging
  // reset values from the second reset cycle on and needs no reset mux.
  logic active_clk;

  sao_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (!rst_n | commit),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_scale   <= staging_scale;
    active_bitcost <= staging_words;
  end

  // ---------------------------------------------------------------- read data
  wire  [WORDS-1:0][31:0] active_words;
  logic [31:0]            read_value;
  logic                   read_clk;

  assign active_words = active_bitcost;

  always_comb begin
    read_value = 32'd0;
    case (page)
      2'd0: begin
        case (word)
          4'd0:    read_value[2:0] = {cfg_merge_en, cfg_chroma_en, cfg_luma_en};
          4'd1:    read_value[7:0] = staging_scale;
          4'd2:    read_value[0]   = commit_pending;
          4'd3:    read_value[2:0] = status;
          4'd4:    read_value[7:0] = active_scale;
          default: read_value[4:0] = 5'(LANES);
        endcase
      end
      2'd1:    read_value = staging_words[word];
      default: read_value = active_words[word];
    endcase
  end

  sao_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (access & !req_write),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk)
    resp_rdata <= read_value;

endmodule
