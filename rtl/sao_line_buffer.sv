// ============================================================================
// sao_line_buffer.sv  Bottom rows of the CTU row above
// ============================================================================

module sao_line_buffer (
  input  logic                 clk,

  input  logic [1:0]           ce,
  input  logic [1:0]           we,
  input  logic [1:0][7:0]      addr,
  input  logic [319:0]         wr_data,

  output logic [1:0][319:0]    rd_data
);

  // Group 0 holds luma and group 1 chroma. The three macros of a group form
  // one 384-bit word of four strips, strip t at bits 80t to 80t+79 and sample
  // i of the strip at 10i above that. Luma column c uses words 2c (x 0 to 31)
  // and 2c+1 (x 32 to 63); chroma column c uses word 2c for Cb and 2c+1 for Cr.
  // Bits 320 to 383 are unused.
  logic [383:0] wide_wdata;

  assign wide_wdata = {64'd0, wr_data};

  for (genvar group = 0; group < 2; group++) begin : g_group
    logic [383:0] wide_rdata;

    for (genvar slice = 0; slice < 3; slice++) begin : g_slice
      sao_sram_256x128 u_sram (
        .clk   (clk),
        .ce    (ce[group]),
        .we    (we[group]),
        .addr  (addr[group]),
        .wdata (wide_wdata[128*slice +: 128]),
        .rdata (wide_rdata[128*slice +: 128])
      );
    end

    assign rd_data[group] = wide_rdata[319:0];
  end

endmodule
