// ============================================================================
// sao_output.sv  Output queues for the entropy coder and SAO filter
// ============================================================================

module sao_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pass_start,
  output logic         credit_ok,
  input  logic         dec_valid,
  input  logic [127:0] dec_ec,
  input  logic [127:0] dec_sf,
  output logic         ec_valid,
  input  logic         ec_ready,
  output logic [127:0] ec_data,
  output logic         sf_valid,
  input  logic         sf_ready,
  output logic [127:0] sf_data
);

  // Link 0 is the entropy coder, link 1 the SAO filter
  wire [1:0]        link_ready;
  wire [1:0][127:0] link_dec;
  wire [1:0]        link_valid;
  wire [1:0][127:0] link_data;
  wire [1:0]        full;

  assign link_ready = {sf_ready, ec_ready};
  assign link_dec   = {dec_sf, dec_ec};

  // Checks start once a reset has been seen. The flag is cleared at time
  // zero, so a simulation from a random state does not judge the queues
  // before the reset has reached them. Only the checks read it.
  logic reset_seen;

  initial
    reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  for (genvar link = 0; link < 2; link++) begin : g_link
    logic [1:0]   used;
    logic         released;
    logic         head_valid;
    logic [127:0] head_data;
    logic         spare_valid;
    logic [127:0] spare_data;
    logic         head_load;
    logic         head_clk;
    logic         spare_clk;

    // ---------------------------------------------------------------- entry count
    // Entries reserved by a pass plus entries holding a beat, at most two.
    // A beat taken by the link frees its entry one cycle later, so that the
    // ready input stays beside its port and the credit to the pass start
    // leaves from a register.
    always_ff @(posedge clk) begin
      if (!rst_n)
        released <= 1'b0;
      else
        released <= link_ready[link] & head_valid;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        used <= 2'd0;
      else
        used <= used + 2'(pass_start) - 2'(released);
    end

    assign full[link] = used[1];

    // ---------------------------------------------------------------- valid flags
    // The ready input selects between two precomputed next states so that it
    // passes through one level of logic on its way to any flop.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid  <= 1'b0;
        spare_valid <= 1'b0;
      end
      else if (link_ready[link]) begin
        head_valid  <= spare_valid | dec_valid;
        spare_valid <= spare_valid & dec_valid;
      end
      else begin
        head_valid  <= head_valid | dec_valid;
        spare_valid <= spare_valid | (head_valid & dec_valid);
      end
    end

    // ---------------------------------------------------------------- spare entry
    sao_clock_gate u_spare_gate (
      .clk       (clk),
      .enable    (dec_valid),
      .scan_en   (scan_en),
      .gated_clk (spare_clk)
    );

    always_ff @(posedge spare_clk)
      spare_data <= link_dec[link];

    // ---------------------------------------------------------------- output register
    assign head_load = link_ready[link] ? (spare_valid | dec_valid) : (!head_valid & dec_valid);

    sao_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (head_load),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    always_ff @(posedge head_clk)
      head_data <= spare_valid ? spare_data : link_dec[link];

    assign link_valid[link] = head_valid;
    assign link_data[link]  = head_data;

    // ---------------------------------------------------------------- checks
    always_ff @(posedge clk) begin
      if (rst_n && reset_seen && dec_valid)
        assert (used > 2'(head_valid) + 2'(spare_valid) + 2'(released));
      if (rst_n && reset_seen && pass_start)
        assert (!full[link]);
    end
  end

  assign credit_ok = !full[0] & !full[1];

  assign ec_valid = link_valid[0];
  assign ec_data  = link_data[0];
  assign sf_valid = link_valid[1];
  assign sf_data  = link_data[1];

endmodule
