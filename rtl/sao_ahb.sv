// ============================================================================
// sao_ahb.sv  AHB-Lite slave for the register file
// ============================================================================

module sao_ahb (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        core_reset_fab_n,
  input  logic        scan_en,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        req,
  output logic [5:0]  req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] resp_rdata,
  input  logic        resp_error
);

  logic        accept;
  logic        fab_reset_n;
  logic [2:0]  age;
  logic        fresh;
  logic        settled;
  logic        cancel;
  logic        live;
  logic [11:0] addr_q;
  logic [2:0]  size_q;
  logic        write_q;
  logic [1:0]  page;
  logic [5:0]  word;
  logic        mapped;
  logic        read_only;
  logic        bad;
  logic        waiting;
  logic        launched;
  logic        ack_sync;
  logic        idle;
  logic        launch;
  logic        refuse;
  logic        abort;
  logic        complete;
  logic        okay_done;
  logic        request_clk;
  logic        read_clk;
  logic        data_clk;
  logic [31:0] wdata_q;

  // ---------------------------------------------------------------- fabric reset
  // fab_rst_n falls at any time, and the master's outputs change with it,
  // so the access logic sees the pin only through a synchronizer (the
  // response registers below also take the pin itself). An access goes ahead
  // only if the reset was seen high at its address edge and at the two edges
  // after it, which proves that its address, write flag and data were all
  // driven before any fall.
  sao_sync u_fab_reset_sync (
    .clk (fab_clk),
    .d   (fab_rst_n),
    .q   (fab_reset_n)
  );

  always_ff @(posedge fab_clk)
    age <= {age[1:0], accept};

  assign fresh   = age[0];
  assign settled = age == 3'b000;

  // ---------------------------------------------------------------- address phase
  assign accept = hsel & htrans[1] & hready;

  always_ff @(posedge fab_clk) begin
    if (accept) begin
      addr_q  <= haddr;
      size_q  <= hsize;
      write_q <= hwrite;
    end
  end

  // ---------------------------------------------------------------- write data
  sao_clock_gate u_data_gate (
    .clk       (fab_clk),
    .enable    (waiting & fresh & write_q),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk)
    wdata_q <= hwdata;

  // ---------------------------------------------------------------- decode
  assign page = addr_q[9:8];
  assign word = addr_q[7:2];

  always_comb begin
    case (page)
      2'd0:    mapped = word <= 6'd5;
      2'd1:    mapped = word <= 6'd9;
      2'd2:    mapped = word <= 6'd9;
      default: mapped = 1'b0;
    endcase
  end

  assign read_only = page[1] | (page == 2'd0 & word[2]);
  assign bad       = size_q != 3'd2 | addr_q[1:0] != 2'd0 | addr_q[11:10] != 2'd0 | !mapped | (write_q & read_only);

  // ---------------------------------------------------------------- handshake
  sao_sync u_ack_sync (
    .clk (fab_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // A fabric reset seen after the address edge cancels the access and any
  // error response, and one seen after the launch ends the access without
  // waiting for its answer
  assign cancel    = !fab_reset_n & !fresh;
  assign live      = launched & fab_reset_n;
  assign idle      = !req & !ack_sync;
  assign launch    = core_reset_fab_n & waiting & !bad & idle & settled & fab_reset_n;
  assign refuse    = waiting & !cancel & (!core_reset_fab_n | bad);
  assign abort     = live & !core_reset_fab_n;
  assign complete  = live & core_reset_fab_n & ack_sync;
  assign okay_done = complete & !resp_error;

  // A fabric reset leaves a raised request to finish its round trip, so the
  // register file never sees it cut short. The core reset drops it at once.
  always_ff @(posedge fab_clk) begin
    if (!core_reset_fab_n)
      req <= 1'b0;
    else if (launch)
      req <= 1'b1;
    else if (ack_sync)
      req <= 1'b0;
  end

  sao_clock_gate u_request_gate (
    .clk       (fab_clk),
    .enable    (launch),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_addr  <= {page, word[3:0]};
    req_write <= write_q;
    req_wdata <= wdata_q;
  end

  // ---------------------------------------------------------------- data phase
  // An access taken in the first cycle after the reset is released is fresh
  // at the next edge, which still sees the reset, so it is kept
  always_ff @(posedge fab_clk) begin
    waiting  <= accept | (waiting & !refuse & !launch & !cancel);
    launched <= launch | (live & !complete & !abort);
  end

  // The response registers take fab_rst_n itself as a synchronous reset, as
  // AHB-Lite asks of a slave in reset: the outputs registered at the first
  // edge that samples the pin low are hreadyout = 1 and hresp = 0, and they
  // stay so until the release, whatever the access that the reset cut. The
  // release is synchronous to fab_clk and timed. A fall that meets an edge
  // may leave the two registers unsettled for that edge only, while the
  // master is in reset, and the next edge samples the pin low. By the first
  // edge after the release the synchronizer shows the reset, so the cut
  // access is cancelled there and cannot raise an ERROR or a wait of its own.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else begin
      hreadyout <= !(accept | (waiting & !cancel) | (live & !okay_done));
      hresp     <= !cancel & (refuse | abort | (complete & resp_error) | (hresp & !hreadyout));
    end
  end

  sao_clock_gate u_read_gate (
    .clk       (fab_clk),
    .enable    (complete & !req_write),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk)
    hrdata <= resp_rdata;

endmodule
