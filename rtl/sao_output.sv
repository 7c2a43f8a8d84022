// ============================================================================
// sao_output.sv  Output queues for the entropy coder and SAO filter
// ============================================================================

module sao_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pass_start,
  output logic         credit_ok,
  output logic [1:0]   credit_free,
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
  wire [1:0][1:0]   free;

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
    logic         near_valid;
    logic [127:0] near_data;
    logic         far_valid;
    logic [127:0] far_data;
    logic         head_load;
    logic         near_load;
    logic         head_clk;
    logic         near_clk;
    logic         far_clk;

    // ---------------------------------------------------------------- entry count
    // Entries reserved by a pass plus entries holding a beat, at most three.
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

    assign free[link] = 2'd3 - used;

    // ---------------------------------------------------------------- valid flags
    // The entries fill in order from the head. The ready input selects
    // between two precomputed next states so that it passes through one
    // level of logic on its way to any flop.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid <= 1'b0;
        near_valid <= 1'b0;
        far_valid  <= 1'b0;
      end
      else if (link_ready[link]) begin
        head_valid <= near_valid | dec_valid;
        near_valid <= far_valid | (near_valid & dec_valid);
        far_valid  <= far_valid & dec_valid;
      end
      else begin
        head_valid <= head_valid | dec_valid;
        near_valid <= near_valid | (head_valid & dec_valid);
        far_valid  <= far_valid | (near_valid & dec_valid);
      end
    end

    // ---------------------------------------------------------------- far entry
    sao_clock_gate u_far_gate (
      .clk       (clk),
      .enable    (dec_valid),
      .scan_en   (scan_en),
      .gated_clk (far_clk)
    );

    always_ff @(posedge far_clk)
      far_data <= link_dec[link];

    // ---------------------------------------------------------------- near entry
    assign near_load = link_ready[link] ? (far_valid | dec_valid) : (!near_valid & dec_valid);

    sao_clock_gate u_near_gate (
      .clk       (clk),
      .enable    (near_load),
      .scan_en   (scan_en),
      .gated_clk (near_clk)
    );

    always_ff @(posedge near_clk)
      near_data <= far_valid ? far_data : link_dec[link];

    // ---------------------------------------------------------------- output register
    assign head_load = link_ready[link] ? (near_valid | dec_valid) : (!head_valid & dec_valid);

    sao_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (head_load),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    always_ff @(posedge head_clk)
      head_data <= near_valid ? near_data : link_dec[link];

    assign link_valid[link] = head_valid;
    assign link_data[link]  = head_data;

    // ---------------------------------------------------------------- checks
    always_ff @(posedge clk) begin
      if (rst_n && reset_seen && dec_valid)
        assert (3'(used) > 3'(head_valid) + 3'(near_valid) + 3'(far_valid) + 3'(released));
      if (rst_n && reset_seen && pass_start)
        assert (used != 2'd3);
      if (rst_n && reset_seen)
        assert ((head_valid | !near_valid) & (near_valid | !far_valid));
    end
  end

  // Entries that no pass has reserved, in the fuller queue
  assign credit_free = (free[0] < free[1]) ? free[0] : free[1];
  assign credit_ok   = (credit_free != 2'd0);


  assign ec_valid = link_valid[0];
  assign ec_data  = link_data[0];
  assign sf_valid = link_valid[1];
  assign sf_data  = link_data[1];

endmodule
