// ============================================================================
// fakeram_256x128.v  Behavioural model of the 256x128 SRAM macro
// ============================================================================

module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];
  integer     word;

  // A write replaces the word and returns the old one. With ce_in low the
  // output is not held, and an unknown control or address corrupts the array.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 128'bx;
    end
    else if (ce_in === 1'b1 && (^{we_in, addr_in}) !== 1'bx) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
    else begin
      rd_out <= 128'bx;
      for (word = 0; word < 256; word = word + 1)
        mem[word] <= 128'bx;
    end
  end

endmodule
