// ============================================================================
// sao_pkg.sv  Sizes and types shared by the SAO engine
// ============================================================================

package sao_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int LANES        = 8;
  localparam int BINS         = 48;
  localparam int EDGE_BINS    = 16;
  localparam int BANDS        = 32;
  localparam int COUNT_WIDTH  = 13;
  localparam int SUM_WIDTH    = 23;
  localparam int SAMPLE_WIDTH = 10;
  localparam int ERROR_WIDTH  = 11;
  localparam int RATE_ENTRIES = 40;
  localparam int RATE_WIDTH   = 25;
  localparam int COLUMNS      = 120;
  localparam int CTU_BEATS    = 768;

  // Cycles of one pass and the search budget per component
  localparam int PASS_CYCLES   = 6144 / LANES;
  localparam int SEARCH_CYCLES = 1024 / LANES;

  // ---------------------------------------------------------------- rate table indices
  localparam int RATE_SIGN       = 32;
  localparam int RATE_TYPE_OFF   = 33;
  localparam int RATE_TYPE_BAND  = 34;
  localparam int RATE_TYPE_EDGE  = 35;
  localparam int RATE_POSITION   = 36;
  localparam int RATE_CLASS      = 37;
  localparam int RATE_MERGE_ZERO = 38;
  localparam int RATE_MERGE_ONE  = 39;

  // ---------------------------------------------------------------- parameter kinds
  localparam logic [1:0] KIND_OFF  = 2'd0;
  localparam logic [1:0] KIND_BAND = 2'd1;
  localparam logic [1:0] KIND_EDGE = 2'd2;

  // ---------------------------------------------------------------- types
  // Per-CTU context, captured when the header is accepted
  typedef struct packed {
    logic [6:0]  col;
    logic [6:0]  row;
    logic [6:0]  valid_rows;
    logic [15:0] lambda;
    logic        luma_en;
    logic        chroma_en;
    logic        merge_en;
    logic        left_avail;
    logic        up_avail;
    logic        corner_avail;
    logic        dropped;
  } sao_desc_t;

  // Slice and tile boundaries of a CTU, from header bits 24 and 25. They
  // travel beside the descriptor in registers of their own, as change ECO 1
  // added them to release 1.0.1 without renaming its registers.
  typedef struct packed {
    logic left_cut;  // the left CTU lies in another slice or tile
    logic up_cut;    // the up CTU lies in another slice or tile
  } sao_cut_t;

  // One component's parameters: kind in [1:0], position in [6:2], offset 0 in [12:7]
  typedef struct packed {
    logic [3:0][5:0] offset;
    logic [4:0]      position;
    logic [1:0]      kind;
  } sao_param_t;

endpackage
