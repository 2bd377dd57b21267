// ---------------------------------------------------------------------------
// seq_ring_node.sv  Slice registers on the register ring
// ---------------------------------------------------------------------------

module seq_ring_node
  import seq_pkg::*;
#(
  parameter int NUM_REPLAY = 3
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   scan_en,

  // Core events
  input  logic                   ev_stamped,
  input  logic                   ev_verified,
  input  logic                   ev_seq_error,
  input  logic                   ev_resend_req,
  input  logic [NUM_REPLAY-1:0]  ev_referral,
  input  logic [NUM_REPLAY-1:0]  ev_gap_fill,
  input  logic [NUM_REPLAY-1:0]  ev_resent,
  input  logic [NUM_REPLAY-1:0]  ev_below_ring,

  // Ring
  input  logic                   ring_in_valid,
  input  logic [RING_W-1:0]      ring_in_data,
  output logic                   ring_out_valid,
  output logic [RING_W-1:0]      ring_out_data
);

  localparam int COUNTERS = 7;

  localparam logic [7:0] REG_SLICE_ID        = 8'h00;
  localparam logic [7:0] REG_STATUS          = 8'h01;
  localparam logic [7:0] REG_CONTROL         = 8'h02;
  localparam logic [7:0] REG_MSG_STAMPED     = 8'h04;
  localparam logic [7:0] REG_MSG_VERIFIED    = 8'h05;
  localparam logic [7:0] REG_SEQ_ERRORS      = 8'h06;
  localparam logic [7:0] REG_RESEND_REQUESTS = 8'h07;
  localparam logic [7:0] REG_REFERRALS       = 8'h08;
  localparam logic [7:0] REG_GAP_FILLS       = 8'h09;
  localparam logic [7:0] REG_RESENT          = 8'h0A;

  localparam logic [31:0] SLICE_ID = 32'h5345_5100 + 32'(NUM_REPLAY);

  logic core_reset;
  logic ring_reset;
  assign core_reset = !core_rst_n;
  assign ring_reset = !ring_rst_n;

  // ===========================================================================
  // Event counters (core_clk)
  // ===========================================================================

  // Order follows the register numbers 0x04 to 0x0A
  logic [COUNTERS-1:0][2:0]  increment;
  logic [COUNTERS-1:0][31:0] count_q;

  always_comb begin
    increment[0] = 3'(ev_stamped);
    increment[1] = 3'(ev_verified);
    increment[2] = 3'(ev_seq_error);
    increment[3] = 3'(ev_resend_req);
    increment[4] = 3'($countones(ev_referral));
    increment[5] = 3'($countones(ev_gap_fill));
    increment[6] = 3'($countones(ev_resent));
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      count_q <= '0;
    end else begin
      for (int c = 0; c < COUNTERS; c++) count_q[c] <= count_q[c] + 32'(increment[c]);
    end
  end

  // ===========================================================================
  // Snapshot handshake
  // ===========================================================================

  logic                      request_q;
  logic                      request_core;
  logic                      acknowledge_q;
  logic                      acknowledge_ring;
  logic                      capture;
  logic                      copy;
  logic                      request_sent_q;
  logic                      snapshot_clk;
  logic                      copy_clk;
  logic [COUNTERS-1:0][31:0] snapshot_q;
  logic [COUNTERS-1:0][31:0] copy_q;

  seq_sync #(.WIDTH(1), .STAGES(2)) u_request_sync (
    .clk (core_clk),
    .d   (request_q),
    .q   (request_core)
  );

  assign capture = request_core != acknowledge_q;

  // The acknowledge has no reset and captures go on through a core reset.
  // A reset that forced the acknowledge would answer a request with no
  // capture behind it, and the ring could copy the snapshot as it changed.
  always_ff @(posedge core_clk) acknowledge_q <= request_core;

  seq_clock_gate u_snapshot_gate (
    .clk       (core_clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) snapshot_q <= count_q;

  seq_sync #(.WIDTH(1), .STAGES(2)) u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge_q),
    .q   (acknowledge_ring)
  );

  // The snapshot has been still for at least one ring cycle when the
  // acknowledge arrives, and the core changes it only after the next request
  // has crossed, so copy_q takes it without a synchronizer.
  assign copy = acknowledge_ring == request_q;

  // The first copy after a ring reset only sends a request and leaves copy_q
  // at 0, because the snapshot it would take was captured before the release.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request_q      <= 1'b0;
      request_sent_q <= 1'b0;
    end else if (copy) begin
      request_q      <= !request_q;
      request_sent_q <= 1'b1;
    end
  end

  seq_clock_gate u_copy_gate (
    .clk       (ring_clk),
    .enable    ((copy && request_sent_q) || ring_reset),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  // A copy taken in ring reset could catch the snapshot while it changes
  always_ff @(posedge copy_clk) begin
    if (ring_reset) copy_q <= '0;
    else            copy_q <= snapshot_q;
  end

  // ===========================================================================
  // Core state and the below-ring flag (ring_clk)
  // ===========================================================================

  logic core_running_q;
  logic core_running_ring;

  always_ff @(posedge core_clk) begin
    if (core_reset) core_running_q <= 1'b0;
    else            core_running_q <= 1'b1;
  end

  seq_sync #(.WIDTH(1), .STAGES(2)) u_running_sync (
    .clk (ring_clk),
    .d   (core_running_q),
    .q   (core_running_ring)
  );

  // Revision A reads no below_ring_set_q, so the set path is kept by attribute
  logic           below_ring_pulse;
  (* keep *) logic below_ring_pulse_q;
  (* keep *) logic below_ring_set_q;
  logic           below_ring_set;
  (* keep *) logic below_ring_clear_q;
  (* keep *) logic below_ring_q;
  logic           clear_write;

  seq_pulse_sync u_below_ring_sync (
    .src_clk   (core_clk),
    .src_rst_n (core_rst_n),
    .src_pulse (|ev_below_ring),
    .dst_clk   (ring_clk),
    .dst_rst_n (ring_rst_n),
    .dst_pulse (below_ring_pulse)
  );

  // A core reset alone returns the source toggle to 0, which arrives as a
  // pulse at most one cycle before core_running_ring falls. The pulse waits
  // one cycle so that it meets the low core_running_ring and is dropped.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      below_ring_pulse_q <= 1'b0;
      below_ring_set_q   <= 1'b0;
      below_ring_clear_q <= 1'b0;
    end else begin
      below_ring_pulse_q <= below_ring_pulse;
      below_ring_set_q   <= below_ring_pulse_q && core_running_ring;
      below_ring_clear_q <= clear_write;
    end
  end

  // Revision A leaves the flag's set input at 0, so STATUS bit 0 reads 0.
  // Revision B connects it to below_ring_set_q by a metal change.
  assign below_ring_set = 1'b0;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) below_ring_q <= 1'b0;
    else            below_ring_q <= (below_ring_q || below_ring_set) && !below_ring_clear_q;
  end

  // ===========================================================================
  // Flit service
  // ===========================================================================

  logic [7:0]  in_register;
  logic [2:0]  in_hop;
  logic        in_write;
  logic        in_done;
  logic        serve;
  logic [31:0] read_value;
  logic [RING_W-1:0] out_flit;

  assign in_register = ring_in_data[RF_REG_LO +: 8];
  assign in_hop      = ring_in_data[RF_HOP_LO +: 3];
  assign in_write    = ring_in_data[RF_WRITE];
  assign in_done     = ring_in_data[RF_DONE];
  assign serve       = ring_in_valid && !in_done && in_hop == 3'd0;
  assign clear_write = serve && in_write && in_register == REG_CONTROL
                       && ring_in_data[RF_DATA_LO];

  always_comb begin
    read_value = '0;
    case (in_register)
      REG_SLICE_ID:        read_value = SLICE_ID;
      REG_STATUS:          read_value = {30'd0, core_running_ring, below_ring_q};
      REG_MSG_STAMPED:     read_value = copy_q[0];
      REG_MSG_VERIFIED:    read_value = copy_q[1];
      REG_SEQ_ERRORS:      read_value = copy_q[2];
      REG_RESEND_REQUESTS: read_value = copy_q[3];
      REG_REFERRALS:       read_value = copy_q[4];
      REG_GAP_FILLS:       read_value = copy_q[5];
      REG_RESENT:          read_value = copy_q[6];
      default:             read_value = '0;
    endcase
  end

  always_comb begin
    out_flit = ring_in_data;
    out_flit[RING_W-1:RF_DONE+1] = '0;
    if (serve) begin
      out_flit[RF_DONE] = 1'b1;
      if (!in_write) out_flit[RF_DATA_LO +: 32] = read_value;
    end else if (!in_done) begin
      out_flit[RF_HOP_LO +: 3] = in_hop - 3'd1;
    end
  end

  // One register per node; the flit is taken from the pins through the
  // service logic, which the ring's 8 ns period leaves room for.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) ring_out_valid <= 1'b0;
    else            ring_out_valid <= ring_in_valid;
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= out_flit;
  end

endmodule
