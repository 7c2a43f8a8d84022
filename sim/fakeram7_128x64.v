// ============================================================================
// fakeram7_128x64.v  Behavioural model of the 128x64 SRAM macro
// ============================================================================

module fakeram7_128x64 (
  output reg [63:0] rd_out,
  input      [6:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:127];
  integer    word;

  // A write also returns the word it replaces. With ce_in low the output is
  // not held, and an unknown control or address corrupts the whole array.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 64'bx;
    end
    else if (ce_in === 1'b1 && (^{we_in, addr_in}) !== 1'bx) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
    else begin
      rd_out <= 64'bx;
      for (word = 0; word < 128; word = word + 1)
        mem[word] <= 64'bx;
    end
  end

endmodule
