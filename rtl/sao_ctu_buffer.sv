// ============================================================================
// sao_ctu_buffer.sv  Ping-pong CTU buffer, two banks of four macros
// ============================================================================

module sao_ctu_buffer (
  input  logic                 clk,

  input  logic [1:0][3:0]      rd_ce,
  input  logic [7:0]           rd_addr,

  input  logic                 wr_en,
  input  logic                 wr_bank,
  input  logic [7:0]           wr_addr,
  input  logic [503:0]         wr_data,

  output logic [1:0][503:0]    rd_data
);

  // The fixed schedule gives the macros at most one access a cycle, so the
  // read and write ports share one address bus.
  logic [7:0]   addr;
  logic [511:0] wide_wdata;

  assign addr       = wr_en ? wr_addr : rd_addr;
  assign wide_wdata = {8'd0, wr_data};

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [511:0] wide_rdata;
    logic         write;

    assign write = wr_en & (wr_bank == 1'(bank));

    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
      sao_sram_256x128 u_sram (
        .clk   (clk),
        .ce    (rd_ce[bank][slice] | write),
        .we    (write),
        .addr  (addr),
        .wdata (wide_wdata[128*slice +: 128]),
        .rdata (wide_rdata[128*slice +: 128])
      );
    end

    assign rd_data[bank] = wide_rdata[503:0];
  end

endmodule
