// ---------------------------------------------------------------------------
// seq_tb.sv  Session layer top-level testbench
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module seq_tb;

  import seq_tb_pkg::*;

  // ===========================================================================
  // Reset figures
  // ===========================================================================

  // Edges counted from A (first edge sampling the pin low) and R (first edge
  // sampling it high again)
  localparam int CORE_RESET_MIN     = 2;
  localparam int RING_RESET_MIN     = 2;
  localparam int CORE_STOP_EDGES    = 6;
  localparam int RING_STOP_EDGES    = 8;
  localparam int HOST_TX_FIRST      = 176;
  localparam int TCP_RX_FIRST       = 71;
  localparam int RING_FIRST         = 20;
  localparam int RING_SETTLE_CYCLES = 20;
  localparam real RING_PERIOD_NS    = 8.0;

  // ===========================================================================
  // Clocks, resets and the time bus
  // ===========================================================================

  logic        core_clk;
  logic        ring_clk;
  logic        core_rst_n;
  logic        ring_rst_n;
  logic [63:0] time_ns;

  real             core_half_ns;
  longint unsigned time_base;
  real             time_offset;
  bit              core_flush;
  bit              core_in_reset;
  bit              ring_in_reset;
  longint          core_assert_edge;
  longint          core_release_edge;

  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.7407;
    period_ns = period;
    core_half_ns = period / 2.0;
    core_clk = 1'b0;
    forever #(core_half_ns) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #($urandom_range(7999, 1) / 1000.0);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Cycle count and time bus, which advances by one period each cycle
  always @(posedge core_clk) begin
    longint unsigned next_time;
    time_offset = time_offset + period_ns;
    next_time = time_base + longint'(time_offset);
    time_ns <= next_time;
    time_history[int'((cycle + 1) % TIME_HISTORY)] = next_time;
    cycle <= cycle + 1;
  end

  // The time bus only jumps while the core domain is in reset
  task automatic set_time(input longint unsigned value);
    time_base = value;
    time_offset = 0.0;
  endtask

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic [255:0] host_tx_tdata;
  logic [31:0]  host_tx_tkeep;
  logic         host_tx_tlast;
  logic [63:0]  host_tx_tuser;
  logic         host_tx_tvalid;
  logic         host_tx_tready;
  logic [255:0] host_rx_tdata;
  logic [31:0]  host_rx_tkeep;
  logic         host_rx_tlast;
  logic [63:0]  host_rx_tuser;
  logic         host_rx_tvalid;
  logic         host_rx_tready;
  logic [255:0] tx_tdata  [SLICES];
  logic [31:0]  tx_tkeep  [SLICES];
  logic         tx_tlast  [SLICES];
  logic [63:0]  tx_tuser  [SLICES];
  logic         tx_tvalid [SLICES];
  logic         tx_tready [SLICES];
  logic [255:0] rx_tdata  [SLICES];
  logic [31:0]  rx_tkeep  [SLICES];
  logic         rx_tlast  [SLICES];
  logic [63:0]  rx_tuser  [SLICES];
  logic         rx_tvalid [SLICES];
  logic         rx_tready [SLICES];
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         scan_en;
  logic [17:0]  scan_in;
  logic [17:0]  scan_out;

  assign scan_en = 1'b0;
  assign scan_in = '0;

  seq_top dut (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .host_tx_tdata   (host_tx_tdata),
    .host_tx_tkeep   (host_tx_tkeep),
    .host_tx_tlast   (host_tx_tlast),
    .host_tx_tuser   (host_tx_tuser),
    .host_tx_tvalid  (host_tx_tvalid),
    .host_tx_tready  (host_tx_tready),
    .host_rx_tdata   (host_rx_tdata),
    .host_rx_tkeep   (host_rx_tkeep),
    .host_rx_tlast   (host_rx_tlast),
    .host_rx_tuser   (host_rx_tuser),
    .host_rx_tvalid  (host_rx_tvalid),
    .host_rx_tready  (host_rx_tready),
    .tcp0_tx_tdata   (tx_tdata[0]),
    .tcp0_tx_tkeep   (tx_tkeep[0]),
    .tcp0_tx_tlast   (tx_tlast[0]),
    .tcp0_tx_tuser   (tx_tuser[0]),
    .tcp0_tx_tvalid  (tx_tvalid[0]),
    .tcp0_tx_tready  (tx_tready[0]),
    .tcp0_rx_tdata   (rx_tdata[0]),
    .tcp0_rx_tkeep   (rx_tkeep[0]),
    .tcp0_rx_tlast   (rx_tlast[0]),
    .tcp0_rx_tuser   (rx_tuser[0]),
    .tcp0_rx_tvalid  (rx_tvalid[0]),
    .tcp0_rx_tready  (rx_tready[0]),
    .tcp1_tx_tdata   (tx_tdata[1]),
    .tcp1_tx_tkeep   (tx_tkeep[1]),
    .tcp1_tx_tlast   (tx_tlast[1]),
    .tcp1_tx_tuser   (tx_tuser[1]),
    .tcp1_tx_tvalid  (tx_tvalid[1]),
    .tcp1_tx_tready  (tx_tready[1]),
    .tcp1_rx_tdata   (rx_tdata[1]),
    .tcp1_rx_tkeep   (rx_tkeep[1]),
    .tcp1_rx_tlast   (rx_tlast[1]),
    .tcp1_rx_tuser   (rx_tuser[1]),
    .tcp1_rx_tvalid  (rx_tvalid[1]),
    .tcp1_rx_tready  (rx_tready[1]),
    .tcp2_tx_tdata   (tx_tdata[2]),
    .tcp2_tx_tkeep   (tx_tkeep[2]),
    .tcp2_tx_tlast   (tx_tlast[2]),
    .tcp2_tx_tuser   (tx_tuser[2]),
    .tcp2_tx_tvalid  (tx_tvalid[2]),
    .tcp2_tx_tready  (tx_tready[2]),
    .tcp2_rx_tdata   (rx_tdata[2]),
    .tcp2_rx_tkeep   (rx_tkeep[2]),
    .tcp2_rx_tlast   (rx_tlast[2]),
    .tcp2_rx_tuser   (rx_tuser[2]),
    .tcp2_rx_tvalid  (rx_tvalid[2]),
    .tcp2_rx_tready  (rx_tready[2]),
    .tcp3_tx_tdata   (tx_tdata[3]),
    .tcp3_tx_tkeep   (tx_tkeep[3]),
    .tcp3_tx_tlast   (tx_tlast[3]),
    .tcp3_tx_tuser   (tx_tuser[3]),
    .tcp3_tx_tvalid  (tx_tvalid[3]),
    .tcp3_tx_tready  (tx_tready[3]),
    .tcp3_rx_tdata   (rx_tdata[3]),
    .tcp3_rx_tkeep   (rx_tkeep[3]),
    .tcp3_rx_tlast   (rx_tlast[3]),
    .tcp3_rx_tuser   (rx_tuser[3]),
    .tcp3_rx_tvalid  (rx_tvalid[3]),
    .tcp3_rx_tready  (rx_tready[3]),
    .time_ns         (time_ns),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ===========================================================================
  // Agents
  // ===========================================================================

  seq_tb_host_tx u_host_tx (
    .clk    (core_clk),
    .flush  (core_flush),
    .tdata  (host_tx_tdata),
    .tkeep  (host_tx_tkeep),
    .tlast  (host_tx_tlast),
    .tuser  (host_tx_tuser),
    .tvalid (host_tx_tvalid),
    .tready (host_tx_tready)
  );

  seq_tb_host_rx u_host_rx (
    .clk    (core_clk),
    .flush  (core_flush),
    .tdata  (host_rx_tdata),
    .tkeep  (host_rx_tkeep),
    .tlast  (host_rx_tlast),
    .tuser  (host_rx_tuser),
    .tvalid (host_rx_tvalid),
    .tready (host_rx_tready)
  );

  for (genvar s = 0; s < SLICES; s++) begin : g_tcp
    seq_tb_tcp_port #(.SLICE(s)) u_port (
      .clk       (core_clk),
      .flush     (core_flush),
      .tx_tdata  (tx_tdata[s]),
      .tx_tkeep  (tx_tkeep[s]),
      .tx_tlast  (tx_tlast[s]),
      .tx_tuser  (tx_tuser[s]),
      .tx_tvalid (tx_tvalid[s]),
      .tx_tready (tx_tready[s]),
      .rx_tdata  (rx_tdata[s]),
      .rx_tkeep  (rx_tkeep[s]),
      .rx_tlast  (rx_tlast[s]),
      .rx_tuser  (rx_tuser[s]),
      .rx_tvalid (rx_tvalid[s]),
      .rx_tready (rx_tready[s])
    );
  end

  seq_tb_ring u_ring (
    .clk       (ring_clk),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

  // ===========================================================================
  // Counted events at the ports
  // ===========================================================================

  // Each counter's events as they leave on host_rx_ and tcpN_tx_, in the
  // order of the slice registers 0x04 to 0x0A
  localparam int SEEN_STAMPED  = 0;
  localparam int SEEN_VERIFIED = 1;
  localparam int SEEN_ERRORS   = 2;
  localparam int SEEN_REQUESTS = 3;
  localparam int SEEN_REFERRED = 4;
  localparam int SEEN_GAP_FILL = 5;
  localparam int SEEN_RESENT   = 6;

  bit host_rx_inside;
  bit tcp_tx_inside[SLICES];

  always @(posedge core_clk) begin
    if (host_rx_tvalid === 1'b1 && host_rx_tready === 1'b1) begin
      if (!host_rx_inside) begin
        automatic int slice = int'(host_rx_tuser[7:6]);
        if (host_rx_tuser[20:19] == 2'd0) begin
          model::seen_event(slice, SEEN_VERIFIED);
          if (host_rx_tuser[22:21] != 2'd0)
            model::seen_event(slice, SEEN_ERRORS);
          if (host_rx_tuser[23])
            model::seen_event(slice, SEEN_REQUESTS);
        end else if (host_rx_tuser[20:19] == 2'd1)
          model::seen_event(slice, SEEN_REFERRED);
      end
      host_rx_inside = !host_rx_tlast;
    end
    for (int s = 0; s < SLICES; s++)
      if (tx_tvalid[s] === 1'b1 && tx_tready[s] === 1'b1) begin
        if (!tcp_tx_inside[s])
          model::seen_event(s, !tx_tuser[s][20] ? SEEN_STAMPED : tx_tuser[s][21] ? SEEN_GAP_FILL : SEEN_RESENT);
        tcp_tx_inside[s] = !tx_tlast[s];
      end
  end

  always @(posedge ring_clk)
    model::seen_sample(ring_cycle);

  // ===========================================================================
  // Port rules around resets
  // ===========================================================================

  longint host_tx_first_edge;
  longint tcp_rx_first_edge[SLICES];
  bit     core_timing_check;

  always @(posedge core_clk) begin
    longint edge_index;
    bit stopped;
    edge_index = cycle;
    stopped = edge_index > core_assert_edge + CORE_STOP_EDGES
              && (core_in_reset || core_release_edge > core_assert_edge);

    // Nothing moves from A+7 until the first transfer the reset allows
    if (stopped) begin
      if (core_in_reset || edge_index < core_release_edge + HOST_TX_FIRST)
        if (host_tx_tready !== 1'b0)
          model::fail($sformatf("host_tx_tready is %b at edge A+%0d / R+%0d of a core reset", host_tx_tready,
                                edge_index - core_assert_edge, edge_index - core_release_edge));
      if (core_in_reset || edge_index < core_release_edge + TCP_RX_FIRST) begin
        if (host_rx_tvalid !== 1'b0)
          model::fail($sformatf("host_rx_tvalid is %b at edge A+%0d of a core reset", host_rx_tvalid,
                                edge_index - core_assert_edge));
        for (int s = 0; s < SLICES; s++) begin
          if (rx_tready[s] !== 1'b0)
            model::fail($sformatf("tcp%0d_rx_tready is %b at edge A+%0d of a core reset", s, rx_tready[s],
                                  edge_index - core_assert_edge));
          if (tx_tvalid[s] !== 1'b0)
            model::fail($sformatf("tcp%0d_tx_tvalid is %b at edge A+%0d of a core reset", s, tx_tvalid[s],
                                  edge_index - core_assert_edge));
        end
      end
    end

    // First edges that can take a transfer after the release
    if (!core_in_reset && core_release_edge > core_assert_edge && edge_index > core_assert_edge + CORE_STOP_EDGES) begin
      if (host_tx_first_edge < 0 && host_tx_tready === 1'b1)
        host_tx_first_edge = edge_index;
      for (int s = 0; s < SLICES; s++)
        if (tcp_rx_first_edge[s] < 0 && rx_tready[s] === 1'b1)
          tcp_rx_first_edge[s] = edge_index;
    end

    // Control outputs known once the reset has acted
    if (edge_index > CORE_STOP_EDGES) begin
      if ($isunknown({host_tx_tready, host_rx_tvalid}))
        model::fail("host stream control output is unknown after reset");
      for (int s = 0; s < SLICES; s++)
        if ($isunknown({tx_tvalid[s], rx_tready[s]}))
          model::fail($sformatf("tcp%0d control output is unknown after reset", s));
    end
  end

  always @(posedge ring_clk) begin
    bit stopped;
    stopped = ring_cycle > ring_assert_edge + RING_STOP_EDGES
              && (ring_in_reset || ring_release_edge > ring_assert_edge
                                   && ring_cycle < ring_release_edge + RING_FIRST + 7);
    if (stopped && ring_out_valid !== 1'b0)
      model::fail($sformatf("ring_out_valid is %b at ring edge A+%0d of a ring reset", ring_out_valid,
                            ring_cycle - ring_assert_edge));
  end

  // ===========================================================================
  // Reset sequences
  // ===========================================================================

  // Pin low for exactly `cycles` periods, from a random point of the period
  task automatic core_reset_pulse(input int cycles, input bit timed = 1'b1);
    real phase;
    phase = $urandom_range(950, 50) / 1000.0 * period_ns;
    @(posedge core_clk);
    #(phase);
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_flush = 1'b1;
    model::reset_core();
    host_queue.delete();
    for (int s = 0; s < SLICES; s++)
      tcp_rx_queue[s].delete();
    @(posedge core_clk);
    core_assert_edge = cycle;
    repeat (cycles - 1) @(posedge core_clk);
    #(phase);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    core_release_edge = cycle;
    host_tx_first_edge = -1;
    for (int s = 0; s < SLICES; s++)
      tcp_rx_first_edge[s] = -1;
    core_in_reset = 1'b0;
    while (cycle <= core_assert_edge + CORE_STOP_EDGES)
      @(posedge core_clk);
    model::seen_clear();
    host_rx_inside = 1'b0;
    tcp_tx_inside = '{default: 1'b0};
    core_flush = 1'b0;
    core_timing_check = timed;
    model::flush_lost();
  endtask

  task automatic ring_reset_pulse(input int cycles);
    real phase;
    phase = $urandom_range(7900, 100) / 1000.0;
    @(posedge ring_clk);
    #(phase);
    ring_rst_n = 1'b0;
    ring_in_reset = 1'b1;
    @(posedge ring_clk);
    ring_assert_edge = ring_cycle;
    repeat (cycles - 1) @(posedge ring_clk);
    #(phase);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    ring_release_edge = ring_cycle;
    ring_in_reset = 1'b0;
    ring_watch = 1'b1;
  endtask

  // Wait for host_tx_tready, then hold the release timing to its figures
  task automatic wait_host_ready();
    int waited = 0;
    while (host_tx_first_edge < 0 && waited < 4 * HOST_TX_FIRST) begin
      @(posedge core_clk);
      waited++;
    end
    if (host_tx_first_edge < 0)
      model::fail($sformatf("host_tx_tready still low %0d cycles after the core reset", waited));
    if (core_timing_check && host_tx_first_edge >= 0) begin
      checks++;
      $display("seq_tb: core reset release to host_tx_tready: %0d cycles", host_tx_first_edge - core_release_edge);
      if (host_tx_first_edge - core_release_edge != HOST_TX_FIRST)
        model::fail($sformatf("host_tx_tready first high after the core reset at edge R+%0d, expected R+%0d",
                              host_tx_first_edge - core_release_edge, HOST_TX_FIRST));
      for (int s = 0; s < SLICES; s++) begin
        checks++;
        if (tcp_rx_first_edge[s] - core_release_edge != TCP_RX_FIRST)
          model::fail($sformatf("tcp%0d_rx_tready first high after the core reset at edge R+%0d, expected R+%0d", s,
                                tcp_rx_first_edge[s] - core_release_edge, TCP_RX_FIRST));
      end
      core_timing_check = 1'b0;
    end
  endtask

  // Both resets from wherever the design starts
  task automatic power_on_reset(input int core_cycles, input int ring_cycles);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_in_reset = 1'b1;
    ring_in_reset = 1'b1;
    core_flush = 1'b1;
    core_assert_edge = 0;
    ring_assert_edge = 0;
    fork
      begin
        repeat (core_cycles) @(posedge core_clk);
        #($urandom_range(950, 50) / 1000.0 * period_ns);
        core_rst_n = 1'b1;
        @(posedge core_clk);
        core_release_edge = cycle;
        host_tx_first_edge = -1;
        for (int s = 0; s < SLICES; s++)
          tcp_rx_first_edge[s] = -1;
        core_in_reset = 1'b0;
        while (cycle <= core_assert_edge + CORE_STOP_EDGES)
          @(posedge core_clk);
        core_flush = 1'b0;
        core_timing_check = 1'b1;
      end
      begin
        repeat (ring_cycles) @(posedge ring_clk);
        #($urandom_range(7900, 100) / 1000.0);
        ring_rst_n = 1'b1;
        @(posedge ring_clk);
        ring_release_edge = ring_cycle;
        ring_in_reset = 1'b0;
        ring_watch = 1'b1;
      end
    join
  endtask

  // ===========================================================================
  // Traffic tasks
  // ===========================================================================

  int num_replay;

  function automatic int session_of(int slice, int local_session);
    return slice * 64 + local_session;
  endfunction

  function automatic int random_length();
    int pick = $urandom_range(99, 0);
    if (pick < 50)
      return $urandom_range(128, 70);
    if (pick < 85)
      return $urandom_range(512, 129);
    return $urandom_range(1024, 513);
  endfunction

  task automatic send_live(input int session, input int length, input bit admin = 1'b0,
                           input int seq_slot = -1, input int time_slot = -1,
                           input int checksum_error = 0, input bit prestamped = 1'b0,
                           input bit probe = 1'b0);
    model::queue_live(session, length, admin, seq_slot, time_slot, checksum_error, prestamped, probe);
  endtask

  // One-beat message with no room for the slots
  task automatic send_short(input int session, input int length);
    model::queue_short(session, length);
  endtask

  task automatic counter_set(input int session, input longint out_value, input longint in_value);
    model::queue_counter_set(session, out_value, in_value);
  endtask

  task automatic write_template(input int session, input int length);
    host_queue.push_back(model::make_template(session, length));
  endtask

  // Inbound message; seq_offset moves MsgSeqNum away from the expected value
  task automatic send_inbound(input int session, input int seq_offset = 0, input int form = FORM_PADDED,
                              input int pad_bytes = 0, input string msg_type = "8");
    model::queue_inbound(session, seq_offset, form, pad_bytes, msg_type);
  endtask

  task automatic request_resend(input int session, input longint begin_seq, input longint end_seq,
                                input int expected_reason = REASON_ANY, input longint expected_last = -2);
    model::queue_request(session, begin_seq, end_seq, expected_reason, expected_last);
  endtask

  task automatic request_checked(input int session, input longint begin_seq, input longint end_seq);
    model::queue_request_checked(session, begin_seq, end_seq);
  endtask

  task automatic request_recent(input int session, input int count);
    model::queue_request_recent(session, count);
  endtask

  // A request that may end with nothing on the wire gets a longer calm
  task automatic wait_quiet(input int timeout = 20000);
    int waited = 0;
    int calm = 0;
    int needed = 16;
    while (calm < needed && waited < timeout) begin
      @(posedge core_clk);
      waited++;
      needed = (model::silent_candidates() > 0) ? 300 : 16;
      if (model::traffic_idle() && model::outstanding() == 0)
        calm++;
      else
        calm = 0;
    end
    if (calm < needed) begin
      model::fail($sformatf("traffic did not drain within %0d cycles", timeout));
      model::report_outstanding();
      model::abandon();
    end
    model::close_silent();
  endtask

  task automatic setup_session(input int session, input longint out_value, input longint in_value);
    counter_set(session, out_value, in_value);
    write_template(session, $urandom_range(63, 17));
  endtask

  task automatic setup_all(input int sessions_per_slice, input longint out_value = 1);
    for (int s = 0; s < SLICES; s++)
      for (int l = 0; l < sessions_per_slice; l++)
        setup_session(session_of(s, l), out_value, $urandom_range(999, 1));
    wait_quiet();
  endtask

  task automatic backpressure(input int host_gap, input int host_rx_ready, input int tcp_ready, input int tcp_gap);
    host_gap_percent = host_gap;
    host_rx_ready_percent = host_rx_ready;
    for (int s = 0; s < SLICES; s++) begin
      tcp_ready_percent[s] = tcp_ready;
      tcp_rx_gap_percent[s] = tcp_gap;
    end
  endtask

  // Live traffic on the first sessions of every slice, with inbound messages
  task automatic mixed_traffic(input int messages, input int sessions_per_slice, input int inbound_percent,
                               input int admin_percent);
    for (int i = 0; i < messages; i++) begin
      int slice = $urandom_range(SLICES - 1, 0);
      send_live(session_of(slice, $urandom_range(sessions_per_slice - 1, 0)), random_length(),
                $urandom_range(99, 0) < admin_percent);
      if ($urandom_range(99, 0) < inbound_percent)
        send_inbound(session_of($urandom_range(SLICES - 1, 0), $urandom_range(sessions_per_slice - 1, 0)),
                     0, $urandom_range(1, 0) ? FORM_PADDED : FORM_PLAIN, $urandom_range(1, 0) ? 0 : $urandom_range(300, 5));
    end
  endtask

  // Filler traffic of one session up to an exact byte count
  task automatic fill_bytes(input int session, input longint total);
    longint left = total;
    while (left > 0) begin
      int length;
      if (left >= 1024 + 70)
        length = 1024;
      else if (left <= 1024)
        length = int'(left);
      else
        length = int'(left) - 70;
      send_live(session, length);
      left -= length;
    end
  endtask

  // ===========================================================================
  // Register ring tasks
  // ===========================================================================

  localparam int REG_ID              = 8'h00;
  localparam int REG_STATUS          = 8'h01;
  localparam int REG_CONTROL         = 8'h02;
  localparam int REG_MSG_STAMPED     = 8'h04;
  localparam int REG_MSG_VERIFIED    = 8'h05;
  localparam int REG_SEQ_ERRORS      = 8'h06;
  localparam int REG_RESEND_REQUESTS = 8'h07;
  localparam int REG_REFERRALS       = 8'h08;
  localparam int REG_GAP_FILLS       = 8'h09;
  localparam int REG_RESENT          = 8'h0A;

  task automatic ring_run(input ring_command command);
    ring_queue.push_back(command);
    while (!command.done)
      @(posedge ring_clk);
  endtask

  task automatic ring_expect(input int hop, input int number, input logic [31:0] expected, input string what);
    ring_command command = new();
    model::ring_add(command, hop, number, 1'b0, $urandom(), 1'b1, expected, what);
    ring_run(command);
  endtask

  task automatic ring_write(input int hop, input int number, input logic [31:0] data);
    ring_command command = new();
    model::ring_add(command, hop, number, 1'b1, data);
    ring_run(command);
  endtask

  task automatic read_identity();
    ring_command command = new();
    logic [31:0] value;
    model::ring_add(command, 0, REG_ID, 1'b0, $urandom(), 1'b1, 32'h5345_5154, "TOP_ID");
    for (int s = 0; s < SLICES; s++)
      model::ring_add(command, s + 1, REG_ID, 1'b0, $urandom());
    ring_run(command);
    num_replay = 0;
    for (int s = 0; s < SLICES; s++) begin
      value = command.results[s + 1][31:0];
      if (value[31:8] != 24'h534551 || value[7:0] < 1 || value[7:0] > 4)
        model::fail($sformatf("slice %0d SLICE_ID 0x%08x", s, value));
      else if (num_replay == 0)
        num_replay = int'(value[7:0]);
      else if (num_replay != int'(value[7:0]))
        model::fail($sformatf("slice %0d SLICE_ID 0x%08x differs from slice 0", s, value));
    end
    if (num_replay == 0)
      num_replay = 3;
    $display("seq_tb: %0d replay engines per slice", num_replay);
  endtask

  // Every event counter of every slice in one burst of reads
  task automatic check_counters(input string when);
    ring_command command = new();
    int registers[7] = '{REG_MSG_STAMPED, REG_MSG_VERIFIED, REG_SEQ_ERRORS, REG_RESEND_REQUESTS, REG_REFERRALS,
                         REG_GAP_FILLS, REG_RESENT};
    string names[7] = '{"MSG_STAMPED", "MSG_VERIFIED", "SEQ_ERRORS", "RESEND_REQUESTS", "REFERRALS",
                        "GAP_FILLS", "RESENT"};
    repeat (RING_SETTLE_CYCLES) @(posedge ring_clk);
    for (int s = 0; s < SLICES; s++) begin
      longint counts[7] = '{count_stamped[s], count_verified[s], count_seq_errors[s], count_resend_requests[s],
                            count_referrals[s], count_gap_fills[s], count_resent[s]};
      for (int r = 0; r < 7; r++)
        model::ring_add(command, s + 1, registers[r], 1'b0, $urandom(), 1'b1, 32'(counts[r]),
                        $sformatf("slice %0d %s %s", s, names[r], when));
    end
    ring_run(command);
  endtask

  // Every event counter of every slice, values not compared
  task automatic read_counters();
    ring_command command = new();
    for (int s = 0; s < SLICES; s++)
      for (int r = REG_MSG_STAMPED; r <= REG_RESENT; r++)
        model::ring_add(command, s + 1, r, 1'b0, $urandom());
    ring_run(command);
  endtask

  task automatic check_status(input bit core_up, input string when);
    ring_command command = new();
    model::ring_add(command, 0, REG_STATUS, 1'b0, $urandom(), 1'b1, {30'd0, core_up, core_up},
                    $sformatf("TOP_STATUS %s", when));
    for (int s = 0; s < SLICES; s++)
      model::ring_add(command, s + 1, REG_STATUS, 1'b0, $urandom(), 1'b1, {30'd0, core_up, 1'b0},
                      $sformatf("slice %0d STATUS %s", s, when));
    ring_run(command);
  endtask

  // ===========================================================================
  // Run: workload
  // ===========================================================================

  task automatic test_workload();
    real ratio;
    real host_tx_figure = 1.0e9;
    real host_rx_figure = 1.0e9;
    backpressure(0, 100, 100, 0);
    setup_all(8);
    read_identity();

    // Latency of isolated live messages on every slice
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 3; i++) begin
        send_live(session_of(s, i), (i == 2) ? 1024 : $urandom_range(300, 70), 1'b0, -1, -1, 0, 1'b0, 1'b1);
        wait_quiet();
      end

    // Host transmit, one slice offered every beat
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 30; i++)
        send_live(session_of(s, $urandom_range(7, 0)), random_length());
      host_tx_offered = 0;
      host_tx_accepted = 0;
      wait (host_queue.size() == 0 && !host_tx_busy);
      ratio = (host_tx_offered == 0) ? 0.0 : real'(host_tx_accepted) / real'(host_tx_offered);
      model::note($sformatf("slice %0d host_tx %0d beats in %0d offered cycles", s, host_tx_accepted,
                            host_tx_offered));
      if (ratio < host_tx_figure)
        host_tx_figure = ratio;
      wait_quiet();
    end

    // Host receive, one slice's inbound offered every beat
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 30; i++)
        send_inbound(session_of(s, $urandom_range(7, 0)), 0, FORM_PADDED,
                     $urandom_range(1, 0) ? 0 : $urandom_range(600, 5));
      host_rx_beats = 0;
      host_rx_first_cycle = -1;
      tcp_rx_stall_cycles = 0;
      tcp_rx_idle_cycles = 0;
      wait_quiet();
      ratio = real'(host_rx_beats) / real'(host_rx_last_cycle - host_rx_first_cycle + 1);
      model::note($sformatf("slice %0d host_rx %0d beats over cycles %0d..%0d, tcp%0d_rx stalled %0d and idle %0d cycles",
                            s, host_rx_beats, host_rx_first_cycle, host_rx_last_cycle, s, tcp_rx_stall_cycles,
                            tcp_rx_idle_cycles));
      if (ratio < host_rx_figure)
        host_rx_figure = ratio;
    end

    // Sustained traffic on every slice with back-pressure and replays
    backpressure(10, 90, 90, 10);
    mixed_traffic(160, 8, 30, 25);
    for (int s = 0; s < SLICES; s++)
      request_recent(session_of(s, 1), 6);
    mixed_traffic(160, 8, 30, 25);
    wait_quiet(40000);
    check_counters("after the workload");

    for (int s = 0; s < SLICES; s++)
      $display("seq_tb: slice %0d live latency %0d cycles", s, live_latency_slice[s]);
    $display("FIGURE host_tx_beats_per_cycle %0.3f", host_tx_figure);
    $display("FIGURE host_rx_beats_per_cycle %0.3f", host_rx_figure);
    $display("FIGURE live_latency_cycles %0d", live_latency_max);
    if (live_latency_count == 0)
      model::fail("no live latency probe was measured");
  endtask

  // ===========================================================================
  // Run: stamping, verification and counter sets
  // ===========================================================================

  // Messages straddling a date boundary, with the time bus set during a core reset
  task automatic date_boundary(input int year, input int month, input int day, input int hour, input int minute,
                               input int second);
    longint unsigned boundary = model::utc_ns(year, month, day, hour, minute, second, 0);
    wait_quiet();
    core_reset_pulse(CORE_RESET_MIN, 1'b0);
    set_time(boundary - longint'(480 * period_ns));
    host_gap_percent = 90;
    for (int i = 0; i < 16; i++)
      send_live(session_of(i % SLICES, 1), 70);
    wait_host_ready();
    wait_quiet();
    host_gap_percent = 0;
  endtask

  // Digits of a field value, the first one nonzero
  function automatic string digit_text(input int digits);
    string text = $sformatf("%0d", $urandom_range(9, 1));
    for (int i = 1; i < digits; i++)
      text = {text, $sformatf("%0d", $urandom_range(9, 0))};
    return text;
  endfunction

  // MsgType, then a pad field whose closing SOH is at byte opening (21: no pad)
  function automatic seq_tb_pkg::byte_q_t field_body(input string msg_type, input int opening);
    seq_tb_pkg::byte_q_t body;
    model::append_text(body, {"35=", msg_type});
    body.push_back(SOH);
    if (opening >= 25) begin
      model::append_text(body, {"58=", model::filler_text(opening - 25)});
      body.push_back(SOH);
    end
    return body;
  endfunction

  function automatic void append_field(ref seq_tb_pkg::byte_q_t body, input string text);
    model::append_text(body, text);
    body.push_back(SOH);
  endfunction

  // MsgSeqNum of one to nine digits on every slice, opening at every byte
  // of the first two beats and closing around the end of the fourth
  task automatic seq_field_offsets(input int local_session);
    for (int digits = 1; digits <= 9; digits++)
      for (int opening = 21; opening + digits + 4 < 132; opening++) begin
        if ((opening > 21 && opening < 25) || (opening > 60 && opening + digits + 4 < 120))
          continue;
        for (int s = 0; s < SLICES; s++) begin
          seq_tb_pkg::byte_q_t body = field_body("0", opening);
          append_field(body, {"34=", digit_text(digits)});
          append_field(body, "49=XCHG");
          model::queue_inbound_body(session_of(s, local_session), body);
        end
      end
  endtask

  // Malformed MsgSeqNum fields sharing their SOH, closing at every byte up to
  // the end of the fourth beat, with a well-formed one after them or none
  task automatic malformed_seq_fields(input int local_session);
    for (int length = 1; length <= 9; length++)
      for (int offset = 0; offset < length + 4; offset++) begin
        seq_tb_pkg::byte_q_t body = field_body("0", 25 + offset);
        bit well_formed = offset % 2;
        while (17 + body.size() < (well_formed ? 100 : 132)) begin
          string text = digit_text(length);
          text[$urandom_range(length - 1, 0)] = "X";
          append_field(body, {"34=", text});
        end
        if (well_formed)
          append_field(body, {"34=", digit_text(3)});
        append_field(body, "49=XCHG");
        for (int s = 0; s < SLICES; s++)
          model::queue_inbound_body(session_of(s, local_session), body);
      end
  endtask

  // Fields one byte away from SOH 34=, SOH 35=2, SOH 7= and SOH 16=, sharing
  // their SOH and closing at every byte up to the end of the fourth beat,
  // with one digit or nine so that the tag may lie in the beat before. The
  // real field is missing, so there is no MsgSeqNum or no ResendRequest.
  task automatic near_miss_fields(input int local_session);
    string tags[4] = '{"34", "35", "7", "16"};
    string others[4] = '{"", "7=5", "16=5", "7=5"};
    string types[4] = '{"0", "0", "2", "2"};
    for (int t = 0; t < 4; t++)
      for (int digits = 1; digits <= 9; digits += (t == 1) ? 9 : 8) begin
        string field = (t == 1) ? "35=2" : {tags[t], "=", digit_text(digits)};
        for (int wrong = 0; wrong <= tags[t].len() + 1; wrong++) begin
          string near = (wrong == 0) ? {"A", field} : field;
          if (wrong > 0)
            near[wrong - 1] = "X";
          for (int offset = 0; offset <= near.len(); offset++) begin
            seq_tb_pkg::byte_q_t body;
            model::append_text(body, {"35=", types[t]});
            body.push_back(SOH);
            if (t == 1)
              append_field(body, "16=5");
            if (others[t] != "")
              append_field(body, others[t]);
            append_field(body, {"58=", model::filler_text(offset)});
            while (17 + body.size() < 132)
              append_field(body, near);
            append_field(body, "49=XCHG");
            for (int s = 0; s < SLICES; s++)
              model::queue_inbound_body(session_of(s, local_session), body);
          end
        end
      end
  endtask

  // One-beat messages back to back, with counter sets of another session
  // taking the check stage in between
  task automatic single_beat_inbound(input int local_session, input int other);
    for (int round = 0; round < 2; round++) begin
      for (int number = 1; number <= 40; number++)
        for (int s = 0; s < SLICES; s++) begin
          seq_tb_pkg::byte_q_t body;
          append_field(body, $sformatf("34=%0d", 40 * round + number));
          model::queue_inbound_body(session_of(s, local_session), body);
        end
      if (round == 1)
        for (int i = 0; i < 48; i++)
          counter_set(session_of(i % SLICES, other), 1, 1);
      wait_quiet();
    end
  endtask

  // ResendRequest fields at every offset of a beat, padded to nine digits or
  // plain, for a session with nothing held, so that the referral returns them
  task automatic request_field_offsets(input int local_session);
    for (int step = 0; step < SLICES * 2 * BEAT_BYTES; step++) begin
      int session = session_of(step % SLICES, local_session);
      int offset = step / SLICES % BEAT_BYTES;
      bit padded = step / SLICES < BEAT_BYTES;
      bit swapped = !padded && offset % 5 == 2;
      longint begin_seq = (offset % 3 == 0) ? $urandom_range(999999999, 1) : $urandom_range(99, 1);
      longint end_seq = (offset % 4 == 1) ? 0 : begin_seq + $urandom_range(99, 0);
      string begin_text = padded ? $sformatf("7=%09d", begin_seq) : $sformatf("7=%0d", begin_seq);
      string end_text = padded ? $sformatf("16=%09d", end_seq) : $sformatf("16=%0d", end_seq);
      seq_tb_pkg::byte_q_t body = field_body("2", 25 + offset);
      append_field(body, swapped ? end_text : begin_text);
      append_field(body, swapped ? begin_text : end_text);
      append_field(body, $sformatf("34=%0d", exchange_seq[session]));
      model::queue_inbound_body(session, body, REASON_NO_MESSAGE, begin_seq - 1);
      exchange_seq[session]++;
    end
  endtask

  // BeginSeqNo, then EndSeqNo, of one to nine digits closing at every lane
  // of the third beat, for a session with nothing held
  task automatic request_field_lengths(input int local_session);
    for (int end_swept = 0; end_swept < 2; end_swept++)
      for (int digits = 1; digits <= 9; digits++)
        for (int lane = 0; lane < BEAT_BYTES; lane++)
          for (int s = 0; s < SLICES; s++) begin
            int session = session_of(s, local_session);
            string tag = end_swept ? "16" : "7";
            string text = digit_text(digits);
            longint value = longint'(text.atoi());
            longint begin_seq;
            longint end_seq;
            seq_tb_pkg::byte_q_t body;
            if (end_swept) begin
              end_seq = value;
              begin_seq = $urandom_range(int'(value), 1);
            end else begin
              begin_seq = value;
              end_seq = (lane % 4 == 1) ? 0 : begin_seq + $urandom_range(99, 0);
              if (end_seq > SEQ_MODULUS - 1)
                end_seq = SEQ_MODULUS - 1;
            end
            body = field_body("2", 2 * BEAT_BYTES + lane - tag.len() - digits - 2);
            append_field(body, {tag, "=", text});
            append_field(body, end_swept ? $sformatf("7=%0d", begin_seq) : $sformatf("16=%0d", end_seq));
            append_field(body, $sformatf("34=%0d", exchange_seq[session]));
            model::queue_inbound_body(session, body, REASON_NO_MESSAGE, begin_seq - 1);
            exchange_seq[session]++;
          end
  endtask

  task automatic test_stamping();
    longint starts[4] = '{64'd1, 64'd99999999, 64'd999999998, 64'd123456789};
    backpressure(0, 100, 100, 0);
    for (int s = 0; s < SLICES; s++)
      for (int l = 0; l < 6; l++)
        setup_session(session_of(s, l), starts[l % 4], $urandom_range(999, 1));
    wait_quiet();
    read_identity();

    // Back-to-back messages of one session, shortest and longest
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 6; i++)
        send_live(session_of(s, 0), 70);
      for (int i = 0; i < 3; i++)
        send_live(session_of(s, 1), 1024);
      for (int i = 0; i < 5; i++)
        send_live(session_of(s, 2), $urandom_range(1, 0) ? 70 : 1024, $urandom_range(1, 0));
    end
    wait_quiet();

    // Slots straddling beats, CheckSum straddling the last two beats
    for (int offset = 1; offset <= 23; offset++) begin
      int session = session_of(offset % SLICES, 3);
      send_live(session, 300, 1'b0, 64 - (offset % 9), 128 - offset);
      send_live(session, 300, 1'b0, 128 - (offset % 9), 96 - offset);
    end
    for (int length = 257; length <= 264; length++)
      send_live(session_of(length % SLICES, 1), length, 1'b0, 40, 60, $urandom_range(255, 0));
    wait_quiet();

    // Slots deep in long messages, pre-stamped flag, CheckSum errors, reserved opcode
    for (int s = 0; s < SLICES; s++) begin
      send_live(session_of(s, 0), 1024, 1'b0, 990, 700, 17);
      send_live(session_of(s, 0), 900, 1'b1, 500, 860, 0, 1'b1);
      send_live(session_of(s, 3), 200, 1'b0, -1, -1, -1, 1'b1);
      send_live(session_of(s, 3), 100, 1'b0, -1, -1, -1);
      host_queue.push_back(model::make_reserved(session_of(s, 2), $urandom_range(200, 1)));
      send_live(session_of(s, 2), 150);
    end
    wait_quiet();

    // Counter sets between and right before messages of the same session
    for (int s = 0; s < SLICES; s++) begin
      send_live(session_of(s, 0), 100);
      counter_set(session_of(s, 0), 500, 1);
      send_live(session_of(s, 0), 100);
      send_live(session_of(s, 0), 100);
      counter_set(session_of(s, 0), 7, 1);
      counter_set(session_of(s, 0), 999999999, 1);
      send_live(session_of(s, 0), 70);
      send_live(session_of(s, 0), 70);
    end
    wait_quiet();

    // Every slice at once with back-pressure
    backpressure(20, 80, 70, 0);
    for (int i = 0; i < 120; i++)
      send_live(session_of($urandom_range(SLICES - 1, 0), $urandom_range(5, 0)), random_length(),
                $urandom_range(3, 0) == 0);
    wait_quiet();
    check_counters("after stamping");

    // Inbound statuses on every slice
    backpressure(10, 70, 100, 20);
    for (int s = 0; s < SLICES; s++) begin
      int session = session_of(s, 4);
      send_inbound(session);
      send_inbound(session, 0, FORM_PLAIN, 700);
      send_inbound(session, 5);
      send_inbound(session, -1);
      send_inbound(session, 0, FORM_NONE);
      send_inbound(session, 0, FORM_LATE);
      send_inbound(session, 0, FORM_LONG);
      send_inbound(session, 0, FORM_PLAIN);
      send_inbound(session, -3, FORM_PADDED, 0, "2");
      request_resend(session_of(s, 6), 3, 9, REASON_NO_MESSAGE, 2);
      send_inbound(session, 0, FORM_PADDED, 900);
    end
    wait_quiet();

    // Counter set of the inbound value, then messages at and below it
    for (int s = 0; s < SLICES; s++)
      counter_set(session_of(s, 4), 1, 4242);
    wait_quiet();
    for (int s = 0; s < SLICES; s++) begin
      send_inbound(session_of(s, 4));
      send_inbound(session_of(s, 4), -2);
      send_inbound(session_of(s, 4), 0, FORM_PLAIN);
    end
    for (int i = 0; i < 60; i++)
      send_inbound(session_of($urandom_range(SLICES - 1, 0), $urandom_range(5, 4)), 0,
                   $urandom_range(1, 0) ? FORM_PADDED : FORM_PLAIN, $urandom_range(2, 0) == 0 ? $urandom_range(900, 5) : 0);
    wait_quiet();

    // Registers
    for (int s = 0; s < SLICES; s++) begin
      ring_write(s + 1, REG_MSG_STAMPED, 32'hFFFF_FFFF);
      ring_write(s + 1, 8'h33, 32'h1234_5678);
      ring_expect(s + 1, 8'h33, 32'h0, "unknown register");
      ring_write(s + 1, REG_CONTROL, 32'h1);
      ring_expect(s + 1, REG_CONTROL, 32'h0, "CONTROL");
    end
    ring_expect(0, 8'h7F, 32'h0, "unknown top register");
    begin
      ring_command command = new();
      model::ring_add(command, 5, 8'h01, 1'b0, 32'hCAFE_0005);
      model::ring_add(command, 7, 8'h02, 1'b1, 32'hCAFE_0007);
      model::ring_add(command, 2, REG_ID, 1'b0, $urandom(), 1'b1, 32'h5345_5100 + num_replay, "SLICE_ID");
      ring_run(command);
    end
    check_status(1'b1, "in operation");
    check_counters("after inbound traffic");

    // Date boundaries through the formatter, each entered during a core reset
    backpressure(0, 100, 100, 0);
    date_boundary(2024, 2, 29, 0, 0, 0);
    date_boundary(2024, 3, 1, 0, 0, 0);
    date_boundary(2100, 1, 1, 0, 0, 0);
    date_boundary(2100, 3, 1, 0, 0, 0);
    date_boundary(2400, 2, 29, 0, 0, 0);
    date_boundary(1970, 1, 1, 0, 0, 1);
    date_boundary(2514, 5, 30, 1, 53, 0);
    check_counters("after the date boundaries");

    // Inbound fields at every byte offset, one-beat messages
    for (int s = 0; s < SLICES; s++)
      for (int l = 10; l < 15; l++)
        counter_set(session_of(s, l), 1, 1);
    wait_quiet();
    seq_field_offsets(10);
    malformed_seq_fields(11);
    near_miss_fields(11);
    single_beat_inbound(12, 13);
    request_field_offsets(13);
    wait_quiet();
    request_field_lengths(14);
    wait_quiet(40000);
    check_counters("after the inbound field offsets");
  endtask

  // ===========================================================================
  // Run: replay
  // ===========================================================================

  // More requests than engines, all below the oldest message, host_rx held off
  task automatic request_burst(input int local_session);
    for (int s = 0; s < SLICES; s++) begin
      counter_set(session_of(s, local_session), 100, exchange_seq[session_of(s, local_session)]);
      send_live(session_of(s, local_session), 200);
      send_live(session_of(s, local_session), 200);
    end
    wait_quiet();
    host_rx_ready_percent = 0;
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < num_replay + 2; i++)
        request_resend(session_of(s, local_session), 1 + i, 0, REASON_BELOW_RING, i);
    repeat (600) @(posedge core_clk);
    host_rx_ready_percent = 60;
    wait_quiet();
  endtask

  // One-beat messages between longer ones of another session, so that an
  // entry starts where the one before it ends inside a beat
  task automatic single_beat_entries(input int local_session, input int short_session);
    for (int s = 0; s < SLICES; s++) begin
      counter_set(session_of(s, local_session), 1, exchange_seq[session_of(s, local_session)]);
      counter_set(session_of(s, short_session), 1, exchange_seq[session_of(s, short_session)]);
    end
    for (int i = 0; i < 6; i++)
      for (int s = 0; s < SLICES; s++) begin
        send_live(session_of(s, local_session), $urandom_range(200, 70));
        send_short(session_of(s, short_session), $urandom_range(32, 29));
      end
    wait_quiet();
    for (int s = 0; s < SLICES; s++) begin
      request_checked(session_of(s, local_session), 1, 0);
      request_resend(session_of(s, short_session), 2, 4, REASON_OVERWRITTEN, 1);
    end
    wait_quiet();
  endtask

  task automatic test_replay();
    int session;
    backpressure(0, 100, 100, 0);
    for (int s = 0; s < SLICES; s++)
      for (int l = 0; l < 6; l++)
        setup_session(session_of(s, l), (l == 4) ? 100 : 1, 1);
    wait_quiet();
    read_identity();

    // Application messages and administrative runs
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 30; i++)
        send_live(session_of(s, 0), random_length(), (i % 7 >= 2 && i % 7 <= 4) || i % 11 == 9 || i >= 27);
    wait_quiet();
    for (int s = 0; s < SLICES; s++)
      request_checked(session_of(s, 0), 1, 0);
    wait_quiet();
    for (int s = 0; s < SLICES; s++) begin
      session = session_of(s, 0);
      request_checked(session, 4, 12);
      request_checked(session, 10, 11);
      request_checked(session, 17, 17);
      request_checked(session, 25, 0);
      request_checked(session, 29, 40);
    end
    wait_quiet();

    // Referrals: below the oldest message, no message, SendingTime past byte 128
    for (int s = 0; s < SLICES; s++) begin
      session = session_of(s, 4);
      for (int i = 0; i < 5; i++)
        send_live(session, 200);
      session = session_of(s, 3);
      send_live(session, 300);
      send_live(session, 400, 1'b0, 40, 200);
      send_live(session, 300);
    end
    wait_quiet();
    for (int s = 0; s < SLICES; s++) begin
      request_checked(session_of(s, 4), 50, 0);
      request_checked(session_of(s, 5), 1, 3);
      request_resend(session_of(s, 3), 1, 0, REASON_OVERWRITTEN, 1);
    end
    wait_quiet();
    request_burst(4);

    // Replays under back-pressure on every slice
    backpressure(20, 70, 60, 20);
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 12; i++)
        send_live(session_of(s, 1), random_length(), $urandom_range(2, 0) == 0);
    wait_quiet();
    for (int s = 0; s < SLICES; s++)
      request_checked(session_of(s, 1), 1, 0);
    wait_quiet();
    check_counters("after replays");

    // Entries of one-beat messages
    backpressure(0, 100, 100, 0);
    single_beat_entries(6, 7);
    check_counters("after the one-beat entries");
  endtask

  // ===========================================================================
  // Run: review
  // ===========================================================================

  task automatic test_review();
    int session;
    int filler;
    backpressure(0, 100, 100, 0);
    for (int s = 0; s < SLICES; s++)
      for (int l = 0; l < 9; l++)
        setup_session(session_of(s, l), 1, 1);
    wait_quiet();
    read_identity();

    // R4 and D1: 65,536 bytes back, one byte further, an unaligned start, the grant limit
    for (int s = 0; s < SLICES; s++) begin
      session = session_of(s, 0);
      filler = session_of(s, 7);
      if (s == 2)
        send_live(filler, 75);
      send_live(session, 500);
      send_live(session, 400);
      case (s)
        0: fill_bytes(filler, RING_BYTES - 900);
        1: fill_bytes(filler, RING_BYTES - 900 + 1);
        2: fill_bytes(filler, RING_BYTES - 6 - 900);
        default: fill_bytes(filler, GRANT_LIMIT - 900);
      endcase
    end
    wait_quiet();
    for (int s = 0; s < SLICES; s++) begin
      request_checked(session_of(s, 0), 1, 1);
      request_checked(session_of(s, 0), 2, 2);
    end
    wait_quiet();

    // R2: short messages wrap the index first, long ones the ring
    session = session_of(2, 1);
    filler = session_of(2, 7);
    send_live(session, 70);
    send_live(session, 70);
    for (int i = 0; i < 511; i++)
      send_live(filler, 70);
    session = session_of(3, 1);
    filler = session_of(3, 7);
    send_live(session, 1000);
    send_live(session, 1000);
    fill_bytes(filler, GRANT_LIMIT - 1000 - 100);
    wait_quiet();
    for (int s = 2; s < SLICES; s++) begin
      request_checked(session_of(s, 1), 1, 1);
      request_checked(session_of(s, 1), 2, 2);
    end
    wait_quiet();

    // R1: live traffic of the session during its replay, EndSeqNo 0
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 8; i++)
        send_live(session_of(s, 2), random_length(), i % 4 == 1);
    wait_quiet();
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 24; i++) begin
        send_live(session_of(s, 2), $urandom_range(200, 70), i % 5 == 2);
        if (i == 4)
          request_resend(session_of(s, 2), 2, 0);
      end
    wait_quiet();

    // R1: request while the session's messages wait in the live FIFO
    for (int s = 0; s < SLICES; s++)
      tcp_ready_low[s] = 1'b1;
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 8; i++)
        send_live(session_of(s, 3), 100);
    repeat (200) @(posedge core_clk);
    for (int s = 0; s < SLICES; s++)
      request_resend(session_of(s, 3), 1, 0);
    repeat (100) @(posedge core_clk);
    for (int s = 0; s < SLICES; s++)
      tcp_ready_low[s] = 1'b0;
    wait_quiet();

    // R3: counter set in mid-traffic, requests below and above the set value
    for (int s = 0; s < SLICES; s++) begin
      session = session_of(s, 4);
      counter_set(session, 50, exchange_seq[session]);
      for (int i = 0; i < 11; i++)
        send_live(session, random_length(), i == 3);
      send_live(session_of(s, 5), 200);
      counter_set(session, 100, exchange_seq[session]);
      send_live(session_of(s, 5), 200);
      for (int i = 0; i < 11; i++)
        send_live(session, random_length(), i == 5 || i == 6);
    end
    wait_quiet();
    for (int s = 0; s < SLICES; s++) begin
      request_checked(session_of(s, 4), 55, 0);
      request_checked(session_of(s, 4), 105, 0);
    end
    wait_quiet();

    // R5: the oldest message replayed while maximum-length live traffic drives the writer
    for (int s = 0; s < SLICES; s++) begin
      session = session_of(s, 5);
      filler = session_of(s, 7);
      send_live(session, 600);
      send_live(session, 600);
      fill_bytes(filler, 62000);
    end
    wait_quiet();
    for (int s = 0; s < SLICES; s++) begin
      request_resend(session_of(s, 5), model::oldest_usable(session_of(s, 5)).seq, 0);
      for (int i = 0; i < 16; i++)
        send_live(session_of(s, 7), 1024);
    end
    wait_quiet();

    // R6: a walk overtaken by the index writer
    session = session_of(1, 6);
    filler = session_of(1, 7);
    for (int i = 0; i < 300; i++)
      send_live(session, 70, i % 5 == 0);
    for (int i = 0; i < 250; i++)
      send_live(filler, 70);
    wait_quiet();
    request_resend(session, model::oldest_usable(session).seq, 0);
    for (int i = 0; i < 600; i++)
      send_live(filler, 70);
    wait_quiet(30000);

    // R7: requests beyond the engines and the queue
    request_burst(8);
    check_counters("after the review cases");
  endtask

  // ===========================================================================
  // Run: second_review
  // ===========================================================================

  task automatic test_second_review();
    int session;
    int filler;
    longint seq_inside;
    backpressure(0, 100, 100, 0);
    for (int s = 0; s < SLICES; s++)
      for (int l = 0; l < 8; l++)
        setup_session(session_of(s, l), 1, 1);
    wait_quiet();
    read_identity();

    // S1: engine stops early while live messages of the session are held back
    for (int s = 0; s < SLICES; s++) begin
      session = session_of(s, 0);
      send_live(session, 300);
      send_live(session, 300, 1'b1);
      send_live(session, 500, 1'b0, 30, 300);
      send_live(session, 300);
    end
    wait_quiet();
    backpressure(0, 100, 40, 0);
    for (int s = 0; s < SLICES; s++) begin
      request_resend(session_of(s, 0), 1, 0, REASON_OVERWRITTEN, 2);
      for (int i = 0; i < 10; i++)
        send_live(session_of(s, 0), 1024);
    end
    wait_quiet();

    // S2: two requests for one session back to back
    backpressure(0, 100, 100, 0);
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 6; i++)
        send_live(session_of(s, 1), random_length(), i == 3);
    wait_quiet();
    for (int s = 0; s < SLICES; s++) begin
      request_checked(session_of(s, 1), 2, 5);
      request_checked(session_of(s, 1), 3, 0);
      request_checked(session_of(s, 1), 1, 1);
    end
    wait_quiet();

    // S4: newest entry's length while the writer is in the middle of a message
    backpressure(70, 100, 100, 0);
    for (int s = 0; s < SLICES; s++) begin
      send_live(session_of(s, 2), 333);
      send_live(session_of(s, 2), 777);
    end
    wait (host_queue.size() == 0 && !host_tx_busy);
    for (int s = 0; s < SLICES; s++)
      while (pending_first[session_of(s, 2)].size() > 0)
        @(posedge core_clk);
    for (int s = 0; s < SLICES; s++) begin
      request_resend(session_of(s, 2), 2, 0, 0, 2);
      send_live(session_of(s, 4), 1024);
      send_live(session_of(s, 4), 1024);
    end
    wait_quiet();

    // S5: long messages overwriting many short ones inside the index window
    backpressure(0, 100, 100, 0);
    session = session_of(0, 3);
    filler = session_of(0, 4);
    for (int i = 0; i < 400; i++)
      send_live(session, 70);
    fill_bytes(filler, 50000);
    wait_quiet();
    seq_inside = model::oldest_usable(session).seq;
    request_checked(session, seq_inside - 60, seq_inside - 58);
    request_checked(session, seq_inside - 1, seq_inside + 2);
    request_checked(session, seq_inside + 20, seq_inside + 22);
    wait_quiet();

    // S6: counter-set mark passed by the tail after the entry pointers wrap
    session = session_of(1, 3);
    filler = session_of(1, 4);
    counter_set(session, 1, exchange_seq[session]);
    for (int i = 0; i < 3; i++)
      send_live(session, 80);
    for (int i = 0; i < 1100; i++)
      send_live(filler, 70);
    for (int i = 0; i < 5; i++)
      send_live(session, 80);
    wait_quiet(60000);
    request_checked(session, 2, 0);
    request_checked(session, 4, 0);
    request_checked(session, 5, 6);

    // S6: daily counter set back to 1 after higher numbers
    for (int s = 0; s < SLICES; s++) begin
      session = session_of(s, 5);
      counter_set(session, 4990, exchange_seq[session]);
      for (int i = 0; i < 11; i++)
        send_live(session, 100);
      counter_set(session, 1, exchange_seq[session]);
      for (int i = 0; i < 40; i++)
        send_live(session, 100, i % 9 == 4);
    end
    wait_quiet();
    for (int s = 0; s < SLICES; s++) begin
      request_checked(session_of(s, 5), 20, 0);
      request_checked(session_of(s, 5), 4995, 0);
    end
    wait_quiet();
    check_counters("after the second review cases");
  endtask

  // ===========================================================================
  // Run: resets
  // ===========================================================================

  // Accesses offered from the first cycle after a core reset
  task automatic first_cycle_accesses(input int round);
    for (int s = 0; s < SLICES; s++) begin
      counter_set(session_of(s, 0), 1000 * (round + 1), exchange_seq[session_of(s, 0)]);
      send_live(session_of(s, 0), 90);
      send_inbound(session_of(s, 1));
    end
    for (int s = 0; s < SLICES; s++)
      request_resend(session_of(s, 2), 1, 0, REASON_NO_MESSAGE, 0);
  endtask

  // Counter-set marks of every session around a core reset. The marks are
  // set well ahead of the entries that follow the reset, so a mark left
  // valid would hide them. A session's own mark is checked before any
  // session whose number differs in one bit sets its mark, so the slices
  // take the sessions in opposite orders.
  task automatic marks_after_reset();
    longint kept[SESSIONS];
    backpressure(0, 100, 100, 0);
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 80; i++)
        send_live(session_of(s, 0), 70);
    for (int s = 0; s < SLICES; s++)
      for (int l = 0; l < 64; l++)
        counter_set(session_of(s, l), 1 + l, exchange_seq[session_of(s, l)]);
    wait_quiet();
    core_reset_pulse(CORE_RESET_MIN);
    wait_host_ready();

    // No mark valid after a reset, every session on every slice. Each
    // round takes a quarter of the sessions to keep the window short for
    // the searches.
    for (int round = 0; round < SLICES; round++) begin
      if (round > 0) begin
        core_reset_pulse(CORE_RESET_MIN);
        wait_host_ready();
      end
      for (int l = 0; l < 64; l++)
        send_live(session_of((l + round) % SLICES, l), 70);
      wait_quiet();
      for (int l = 0; l < 64; l++) begin
        int session = session_of((l + round) % SLICES, l);
        request_checked(session, last_first_sent[session], 0);
      end
      wait_quiet();
    end

    // Each session's own mark
    for (int i = 0; i < 64; i++) begin
      for (int s = 0; s < SLICES; s++) begin
        int session = session_of(s, (s < 2) ? i : 63 - i);
        kept[session] = out_seq[session];
        send_live(session, 70);
        counter_set(session, 500, exchange_seq[session]);
        send_live(session, 70);
      end
      wait_quiet();
      for (int s = 0; s < SLICES; s++) begin
        int session = session_of(s, (s < 2) ? i : 63 - i);
        request_checked(session, kept[session], 0);
      end
      wait_quiet();
    end
  endtask

  task automatic test_resets();
    ring_command command;
    backpressure(10, 80, 80, 10);
    setup_all(4);
    read_identity();
    mixed_traffic(30, 4, 30, 20);
    wait_quiet();
    check_counters("after the first reset");

    // Core reset alone in mid-traffic, accesses from the first cycle after it
    for (int round = 0; round < 2; round++) begin
      mixed_traffic(50, 4, 30, 20);
      request_recent(session_of(round, 3), 4);
      repeat ($urandom_range(500, 100)) @(posedge core_clk);
      core_reset_pulse(CORE_RESET_MIN);
      first_cycle_accesses(round);
      wait_host_ready();
      wait_quiet(30000);
      for (int s = 0; s < SLICES; s++)
        for (int l = 1; l < 4; l++)
          if (!out_known[session_of(s, l)] || !in_known[session_of(s, l)])
            counter_set(session_of(s, l), $urandom_range(999, 1), exchange_seq[session_of(s, l)]);
      wait_quiet();
      mixed_traffic(30, 4, 30, 20);
      wait_quiet(30000);
      check_status(1'b1, "after a core reset");
      check_counters($sformatf("after core reset %0d", round));
    end

    // Ring reset alone in mid-traffic, then a flit on every edge after it
    for (int round = 0; round < 2; round++) begin
      mixed_traffic(40, 4, 30, 20);
      repeat ($urandom_range(300, 50)) @(posedge core_clk);
      ring_reset_pulse(RING_RESET_MIN);
      command = new();
      command.probe = 1'b1;
      ring_run(command);
      wait_quiet(30000);
      check_counters($sformatf("after ring reset %0d", round));
    end

    // Both together at their minimum length in mid-traffic
    mixed_traffic(50, 4, 30, 20);
    repeat ($urandom_range(400, 50)) @(posedge core_clk);
    fork
      core_reset_pulse(CORE_RESET_MIN);
      ring_reset_pulse(RING_RESET_MIN);
    join
    first_cycle_accesses(2);
    command = new();
    command.probe = 1'b1;
    ring_run(command);
    wait_host_ready();
    wait_quiet(30000);
    check_status(1'b1, "after both resets");
    check_counters("after both resets");

    // Core reset with the TCP offload holding tready low
    backpressure(0, 100, 100, 0);
    for (int s = 0; s < SLICES; s++) begin
      tcp_ready_low[s] = 1'b1;
      for (int i = 0; i < 6; i++)
        send_live(session_of(s, 1), 500);
    end
    repeat (300) @(posedge core_clk);
    core_reset_pulse(CORE_RESET_MIN);
    for (int s = 0; s < SLICES; s++)
      tcp_ready_low[s] = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      counter_set(session_of(s, 1), 77, exchange_seq[session_of(s, 1)]);
      send_live(session_of(s, 1), 90);
    end
    wait_host_ready();
    wait_quiet();

    // Ring traffic and status through a long core reset
    fork
      core_reset_pulse(600, 1'b0);
      begin
        repeat (12) @(posedge ring_clk);
        check_status(1'b0, "during a core reset");
        command = new();
        for (int s = 0; s < SLICES; s++)
          model::ring_add(command, s + 1, REG_ID, 1'b0, $urandom(), 1'b1, 32'h5345_5100 + num_replay,
                          "SLICE_ID during a core reset");
        ring_run(command);
      end
    join
    wait_host_ready();
    check_status(1'b1, "after the long core reset");

    // Ring reset in each cycle of a flit's passage
    for (int offset = 0; offset < 8; offset++) begin
      command = new();
      command.must_return = 1'b0;
      model::ring_add(command, 3, REG_ID, 1'b0, $urandom());
      fork
        ring_run(command);
        begin
          repeat (offset + 1) @(posedge ring_clk);
          ring_reset_pulse(RING_RESET_MIN);
        end
      join
      repeat (RING_FIRST) @(posedge ring_clk);
      ring_expect(4, REG_ID, 32'h5345_5100 + num_replay, $sformatf("SLICE_ID after a ring reset %0d cycles into a flit", offset));
    end

    // Each reset in each ring cycle of a counter transfer
    for (int offset = 0; offset < 6; offset++) begin
      send_live(session_of(offset % SLICES, 0), 100);
      wait (host_queue.size() == 0 && !host_tx_busy);
      repeat (offset) @(posedge ring_clk);
      ring_reset_pulse(RING_RESET_MIN);
      wait_quiet();
      check_counters($sformatf("after a ring reset %0d ring cycles into a counter transfer", offset));
    end
    for (int offset = 0; offset < 6; offset++) begin
      send_live(session_of(offset % SLICES, 0), 100);
      wait (host_queue.size() == 0 && !host_tx_busy);
      repeat (offset) @(posedge ring_clk);
      core_reset_pulse(CORE_RESET_MIN);
      send_live(session_of(offset % SLICES, 3), 100);
      wait_host_ready();
      wait_quiet();
      check_counters($sformatf("after a core reset %0d ring cycles into a counter transfer", offset));
    end

    marks_after_reset();
    check_counters("after the counter-set marks");
  endtask

  // ===========================================================================
  // Run: protocol
  // ===========================================================================

  // Last queued message must be held back
  task automatic expect_first_send();
    host_queue[host_queue.size() - 1].expect_held = 1'b1;
  endtask

  task automatic wait_requests_taken();
    for (int s = 0; s < SLICES; s++)
      while (tcp_rx_queue[s].size() > 0 || tcp_rx_busy[s])
        @(posedge core_clk);
  endtask

  // Hold taken with the FIFO full and a maximum-length message open. With
  // behind set, another message stands between the session's and the port, so
  // the session's message has not reached the decision point.
  task automatic hold_behind_full_fifo(input int slice, input bit behind);
    int session = session_of(slice, 0);
    int other = session_of(slice, 1);
    host_item long_item;
    longint first_seq;
    wait_quiet();
    send_live(session, 200);
    wait_quiet();
    first_seq = last_first_sent[session];

    // Stalled port, FIFO filled
    tcp_ready_low[slice] = 1'b1;
    send_live(other, 100);
    if (behind)
      send_live(other, 100);
    send_live(session, 100);
    if (behind)
      expect_first_send();
    send_live(other, 1024);
    long_item = host_queue[host_queue.size() - 1];
    while (host_tx_stall_run < 200 && !(host_queue.size() == 0 && !host_tx_busy))
      @(posedge core_clk);
    checks++;
    if (host_tx_current != long_item || !host_tx_busy || host_tx_beat == 0)
      model::fail($sformatf("slice %0d: the maximum-length message was not left open behind a full live FIFO", slice));
    else
      $display("seq_tb: slice %0d hold with the FIFO full, maximum-length message open at beat %0d", slice,
               host_tx_beat);

    request_resend(session, first_seq, first_seq, 0, first_seq);
    wait_requests_taken();
    repeat (300) @(posedge core_clk);
    tcp_ready_low[slice] = 1'b0;
    wait_quiet();
  endtask

  // Two held-back messages for every live one, so the engine falls behind
  // and only the protect rule keeps the writer off the oldest
  task automatic drive_to_protect_limit(input int slice, input int rounds);
    int session = session_of(slice, 2);
    int other = session_of(slice, 3);
    longint first_seq;
    longint started;
    wait_quiet();
    for (int i = 0; i < 24; i++)
      send_live(session, 100);
    wait_quiet();
    first_seq = last_first_sent[session];
    started = replay_start_cycle[session];
    request_resend(session, first_seq - 23, first_seq, 0, first_seq);
    while (replay_start_cycle[session] == started)
      @(posedge core_clk);

    // Hold now set
    protect_session = session;
    protect_max = 0;
    for (int i = 0; i < rounds; i++) begin
      send_live(session, 1024, i % 9 == 4);
      expect_first_send();
      send_live(session, 1024);
      expect_first_send();
      send_live(other, 1024);
    end
    wait_quiet(60000);
    protect_session = -1;
    $display("seq_tb: slice %0d writer reached %0d bytes ahead of the oldest held-back message", slice, protect_max);
    checks++;
    if (protect_max < PROTECT_LIMIT - MAX_MESSAGE_BYTES)
      model::fail($sformatf("slice %0d: the writer reached only %0d bytes ahead of a held-back message, short of the protect limit %0d",
                            slice, protect_max, PROTECT_LIMIT));
  endtask

  // Live message reaching the egress around the hold's release. The lead
  // is the cycles from host_tx to the egress decision point, about 8.
  task automatic release_race(input int first_offset, input int last_offset);
    int lead = 8;
    int live_count = 0;
    int held_count = 0;
    for (int s = 0; s < SLICES; s++)
      send_live(session_of(s, 4), 150);
    wait_quiet();
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      int slice = (offset - first_offset) % SLICES;
      int session = session_of(slice, 4);
      longint seq = last_first_sent[session];
      longint started;
      longint target;
      live_entry entry;
      started = replay_start_cycle[session];
      request_resend(session, seq, seq, 0, seq);
      while (replay_start_cycle[session] == started)
        @(posedge core_clk);
      target = replay_start_cycle[session] + replay_start_beats[session] - 1 + offset - lead;
      while (cycle < target)
        @(posedge core_clk);
      send_live(session, $urandom_range(300, 70), $urandom_range(3, 0) == 0);
      wait_quiet();
      entry = entries[slice][entries[slice].size() - 1];
      if (entry.held_send)
        held_count++;
      else
        live_count++;
    end
    $display("seq_tb: release race sent %0d live and %0d as first sends", live_count, held_count);
    for (int s = 0; s < SLICES; s++)
      request_checked(session_of(s, 4), 1, 0);
    wait_quiet();
  endtask

  // Back-to-back burst of one session on an idle port. Every message beat
  // taken at host_tx must leave at tcp_tx a fixed number of cycles later.
  task automatic back_to_back(input int slice);
    int session = session_of(slice, 5);
    longint taken[$];
    longint left[$];
    bit in_message = 1'b0;
    int waited = 0;
    int stalls = 0;
    wait_quiet();

    // Burst with counter sets and one-beat messages between the others
    counter_set(session, 999999997, exchange_seq[session]);
    for (int i = 0; i < 4; i++)
      send_live(session, 70);
    counter_set(session, 41, exchange_seq[session]);
    send_live(session, 70);
    counter_set(session, 7, exchange_seq[session]);
    counter_set(session, 500, exchange_seq[session]);
    send_live(session, 70);
    send_live(session, 1024);
    send_live(session, $urandom_range(128, 70));
    send_live(session, 70, 1'b1);
    send_short(session, $urandom_range(32, 29));
    send_short(session, 32);
    send_live(session, random_length(), $urandom_range(1, 0));

    // Beat cycles at both ports
    while ((host_queue.size() > 0 || host_tx_busy || left.size() < taken.size() || taken.size() == 0)
           && waited < 2000) begin
      @(posedge core_clk);
      waited++;
      if (host_tx_tvalid && !host_tx_tready)
        stalls++;
      if (host_tx_tvalid && host_tx_tready) begin
        if (in_message || host_tx_tuser[41:40] == 2'(OP_MESSAGE))
          taken.push_back(cycle);
        in_message = !host_tx_tlast && (in_message || host_tx_tuser[41:40] == 2'(OP_MESSAGE));
      end
      if (tx_tvalid[slice] && tx_tready[slice])
        left.push_back(cycle);
    end
    wait_quiet();

    model::expect_int(0, stalls, $sformatf("slice %0d host_tx stalled cycles in a back-to-back burst", slice));
    model::expect_int(taken.size(), left.size(), $sformatf("slice %0d beats at tcp_tx in a back-to-back burst", slice));
    foreach (left[i])
      if (i < taken.size() && left[i] - taken[i] != left[0] - taken[0]) begin
        model::fail($sformatf("slice %0d back-to-back beat %0d left %0d cycles after host_tx, beat 0 after %0d",
                              slice, i, left[i] - taken[i], left[0] - taken[0]));
        break;
      end
  endtask

  // SOH 52= at bytes 124 to 127, then one byte later
  task automatic time_field_edge(input int slice);
    int session = session_of(slice, 6);
    wait_quiet();
    send_live(session, 300, 1'b0, 40, 128);
    model::expect_int(128, host_queue[host_queue.size() - 1].time_slot, "placed SendingTime slot");
    send_live(session, 300, 1'b0, 40, 129);
    model::expect_int(129, host_queue[host_queue.size() - 1].time_slot, "placed SendingTime slot");
    send_live(session, 200);
    wait_quiet();
    request_resend(session, last_first_sent[session] - 2, 0, REASON_OVERWRITTEN, last_first_sent[session] - 2);
    wait_quiet();
  endtask

  task automatic test_protocol();
    backpressure(0, 100, 100, 0);
    for (int s = 0; s < SLICES; s++)
      for (int l = 0; l < 7; l++)
        setup_session(session_of(s, l), 1, 1);
    wait_quiet();
    read_identity();

    for (int s = 0; s < SLICES; s++)
      back_to_back(s);
    for (int s = 0; s < SLICES; s++)
      hold_behind_full_fifo(s, s >= 2);
    release_race(-12, 12);
    for (int s = 0; s < SLICES; s++)
      time_field_edge(s);
    drive_to_protect_limit(2, 90);
    check_counters("after the protocol cases");
  endtask

  // ===========================================================================
  // Run: window
  // ===========================================================================

  // Tail passing the oldest-entry search
  task automatic search_overtaken(input int slice);
    int session = session_of(slice, 0);
    int filler = session_of(slice, 1);
    longint last;
    for (int i = 0; i < 520; i++)
      send_live(filler, 70);
    for (int i = 0; i < 3; i++)
      send_live(session, 100);
    wait_quiet();
    last = last_first_sent[session];
    request_resend(session, last - 2, 0, 0, last);
    for (int i = 0; i < 400; i++)
      send_live(filler, 70);
    wait_quiet();
  endtask

  // Tail passing the walk
  task automatic walk_overtaken(input int slice);
    int session = session_of(slice, 2);
    int filler = session_of(slice, 3);
    longint first;
    longint started;
    for (int i = 0; i < 520; i++)
      send_live(filler, 70);
    send_live(session, 100);
    for (int i = 0; i < 470; i++)
      send_live(filler, 70);
    send_live(session, 100);
    wait_quiet();
    first = last_first_sent[session] - 1;
    started = replay_start_cycle[session];
    request_resend(session, first, 0, REASON_WINDOW, first);
    while (replay_start_cycle[session] == started)
      @(posedge core_clk);
    for (int i = 0; i < 300; i++)
      send_live(filler, 70);
    wait_quiet();
  endtask

  // Gap fill beyond the grant limit
  task automatic gap_fill_beyond_grant(input int slice);
    int session = session_of(slice, 4);
    longint first;
    send_live(session, 300, 1'b1);
    send_live(session, 200, 1'b1);
    send_live(session, 200);
    fill_bytes(session_of(slice, 5), RING_BYTES - 700 - 300 + 8 * slice);
    wait_quiet();
    first = last_first_sent[session] - 2;
    request_checked(session, first, 0);
    wait_quiet();
  endtask

  // Gap fill whose first replaced message is overwritten while the walk
  // crosses 400 one-beat entries. That message is about 53,000 bytes behind
  // the writer at the request and 69,000 at the gap fill's grant, while the
  // session's next message stays intact, so the run is referred from its
  // first MsgSeqNum.
  task automatic gap_fill_overtaken(input int slice);
    int session = session_of(slice, 4);
    int filler = session_of(slice, 5);
    counter_set(session, 500, exchange_seq[session]);
    send_live(session, 100, 1'b1);
    for (int i = 0; i < 400; i++)
      send_short(filler, $urandom_range(32, 29));
    send_live(session, 100);
    fill_bytes(filler, 40500);
    wait_quiet();
    request_resend(session, 500, 0, REASON_OVERWRITTEN, 499);
    for (int i = 0; i < 16; i++)
      send_live(filler, 1024);
    wait_quiet();
  endtask

  // Tail passing the counter-set marks of every session. All marks take
  // one entry, and the requests come 960 entries later, where a mark left
  // valid would wrap to just ahead of the head and its request would be
  // referred with no message. Each session keeps an entry near the tail,
  // which a dropped mark lets the engine find.
  task automatic marks_overtaken();
    for (int s = 0; s < SLICES; s++)
      for (int l = 0; l < 64; l++)
        counter_set(session_of(s, l), 100, exchange_seq[session_of(s, l)]);
    for (int i = 0; i < 960; i++)
      for (int s = 0; s < SLICES; s++)
        if (i >= 448 && i < 511)
          send_live(session_of(s, i - 448), 70);
        else if (i == 511)
          send_live(session_of(s, 0), 70);
        else
          send_live(session_of(s, 63), 70);
    wait_quiet(60000);

    // Below the oldest entry for all but one session, which is resent
    for (int s = 0; s < SLICES; s++) begin
      for (int l = 1; l < 64; l++) begin
        int session = session_of(s, l);
        request_checked(session, model::oldest_usable(session).seq - 1, 0);
      end
      request_checked(session_of(s, 0), 100, 100);
    end
    wait_quiet();
  endtask

  task automatic test_window();
    backpressure(0, 100, 100, 0);
    for (int s = 0; s < SLICES; s++)
      for (int l = 0; l < 6; l++)
        setup_session(session_of(s, l), 1, 1);
    wait_quiet();
    read_identity();

    for (int s = 0; s < SLICES; s++)
      search_overtaken(s);
    for (int s = 0; s < SLICES; s++)
      walk_overtaken(s);
    for (int s = 0; s < SLICES; s++)
      gap_fill_beyond_grant(s);
    for (int s = 0; s < SLICES; s++)
      gap_fill_overtaken(s);
    marks_overtaken();
    check_counters("after the window cases");
  endtask

  // ===========================================================================
  // Run: wrap
  // ===========================================================================

  // Requests below the oldest message held, with and without the MsgSeqNum
  // wrap. Session 0 sends 999,999,990 to 4 and session 2 sends 500 to 514,
  // then 66 maximum-length messages of session 1 push both out of the ring
  // before five more of each are sent.
  task automatic below_ring_across_wrap(input int slice);
    int wrapped = session_of(slice, 0);
    int filler = session_of(slice, 1);
    int plain = session_of(slice, 2);
    counter_set(wrapped, 999999990, 1);
    counter_set(plain, 500, 1);
    for (int i = 0; i < 15; i++)
      send_live(wrapped, 100);
    for (int i = 0; i < 15; i++)
      send_live(plain, 100);
    for (int i = 0; i < 66; i++)
      send_live(filler, 1024);
    for (int i = 0; i < 5; i++) begin
      send_live(wrapped, 100);
      send_live(plain, 100);
    end
  endtask

  task automatic below_ring_requests(input int slice);
    int wrapped = session_of(slice, 0);
    int plain = session_of(slice, 2);
    model::expect_int(5, model::oldest_usable(wrapped).seq, $sformatf("slice %0d oldest message held across the wrap", slice));
    model::expect_int(515, model::oldest_usable(plain).seq, $sformatf("slice %0d oldest message held", slice));
    request_resend(wrapped, 999999992, 0, REASON_BELOW_RING, 999999991);
    request_resend(plain, 502, 0, REASON_BELOW_RING, 501);
  endtask

  // Ranges across the wrap with every message still held: EndSeqNo 0, an
  // EndSeqNo after the wrap, and an administrative run across it. The same
  // ranges without the wrap go to session 5.
  task automatic range_across_wrap(input int slice);
    int session = session_of(slice, 3);
    int admin = session_of(slice, 4);
    int plain = session_of(slice, 5);
    counter_set(session, 999999990, 1);
    counter_set(admin, 999999997, 1);
    counter_set(plain, 700, 1);
    for (int i = 0; i < 15; i++) begin
      send_live(session, 100);
      send_live(plain, 100);
    end
    for (int i = 0; i < 6; i++)
      send_live(admin, 100, i >= 1 && i <= 3);
  endtask

  task automatic range_requests(input int slice);
    int session = session_of(slice, 3);
    int admin = session_of(slice, 4);
    int plain = session_of(slice, 5);
    request_resend(session, 999999998, 0, 0, 4);
    request_resend(plain, 708, 0, 0, 714);
    request_resend(admin, 999999997, 0, 0, 2);
  endtask

  task automatic range_end_requests(input int slice);
    int session = session_of(slice, 3);
    int plain = session_of(slice, 5);
    request_resend(session, 999999995, 2, 0, 2);
    request_resend(plain, 705, 712, 0, 712);
    request_checked(session, 999999999, 999999999);
    request_checked(session, 0, 3);
  endtask

  // Ranges that end among the held messages with EndSeqNo and MsgSeqNum
  // sharing their high digits, and ranges whose EndSeqNo lies 499,999,963
  // ahead. Session 8 sends 123,456,790 to 812 and session 9 sends
  // 623,456,790 to 812, so that its far EndSeqNo lies beyond the wrap. Each
  // far end plus 500,000,000 shares its top six digits with the messages,
  // and from 800 on the hundreds digit must outweigh the two below it.
  task automatic half_turn_ends(input int slice);
    int near = session_of(slice, 8);
    int beyond = session_of(slice, 9);
    for (int i = 0; i < 23; i++) begin
      send_live(near, 100);
      send_live(beyond, 100);
    end
  endtask

  task automatic half_turn_requests(input int slice);
    request_checked(session_of(slice, 8), 123456796, 623456759);
  endtask

  task automatic half_turn_wrap_requests(input int slice);
    request_checked(session_of(slice, 9), 623456796, 123456759);
  endtask

  task automatic near_end_requests(input int slice);
    int near = session_of(slice, 8);
    int beyond = session_of(slice, 9);
    request_checked(near, 123456792, 123456798);
    request_checked(near, 123456795, 123456803);
    request_checked(beyond, 623456791, 623456809);
  endtask

  task automatic test_wrap();
    backpressure(0, 100, 100, 0);
    for (int s = 0; s < SLICES; s++)
      for (int l = 0; l < 6; l++)
        setup_session(session_of(s, l), 1, 1);
    wait_quiet();
    read_identity();

    for (int s = 0; s < SLICES; s++)
      below_ring_across_wrap(s);
    wait_quiet();
    for (int s = 0; s < SLICES; s++)
      below_ring_requests(s);
    wait_quiet(4000);
    for (int s = 0; s < SLICES; s++)
      range_across_wrap(s);
    wait_quiet();
    for (int s = 0; s < SLICES; s++)
      range_requests(s);
    wait_quiet(4000);
    for (int s = 0; s < SLICES; s++)
      range_end_requests(s);
    wait_quiet(4000);
    check_counters("after the ranges across the wrap");

    for (int s = 0; s < SLICES; s++) begin
      setup_session(session_of(s, 8), 123456790, 1);
      setup_session(session_of(s, 9), 623456790, 1);
    end
    wait_quiet();
    for (int s = 0; s < SLICES; s++)
      half_turn_ends(s);
    wait_quiet();
    for (int s = 0; s < SLICES; s++)
      half_turn_requests(s);
    wait_quiet(4000);
    for (int s = 0; s < SLICES; s++)
      half_turn_wrap_requests(s);
    wait_quiet(4000);
    for (int s = 0; s < SLICES; s++)
      near_end_requests(s);
    wait_quiet(4000);
    check_counters("after the ranges ending half a turn ahead");
  endtask

  // ===========================================================================
  // Run: msg_type
  // ===========================================================================

  // Inbound message as written, with '|' for SOH, BodyLength and CheckSum
  // left as they are
  task automatic send_text(input int session, input string text, input int expected_reason = REASON_ANY,
                           input longint expected_last = -2);
    tcp_item item = new();
    item.session = session;
    for (int i = 0; i < text.len(); i++)
      item.data.push_back((text[i] == "|") ? SOH : byte'(text[i]));
    item.user = '0;
    item.user[7:0] = 8'(session);
    item.user[18:8] = 11'(item.data.size());
    item.expected_reason = expected_reason;
    item.expected_last = expected_last;
    tcp_rx_queue[session / 64].push_back(item);
  endtask

  // Only the first well-formed field 35 decides, and only the single digit
  // 2 makes a ResendRequest. The first field 35 stands at every offset of
  // the first two beats, with a later 35=2 in the same beat or the next.
  task automatic first_type_fields(input int local_session);
    string firsts[10] = '{"8", "5079", "02", "0", "123456789", "D", "2X", "", "1234567890", "2"};
    int step = 0;
    for (int f = 0; f < 10; f++)
      for (int lead = 0; lead <= 36; lead += (lead == 0) ? 5 : 7)
        for (int gap = 0; gap <= 40; gap += (gap == 0) ? 5 : 5) begin
          int session = session_of(step % SLICES, local_session);
          bit request = f >= 5;
          seq_tb_pkg::byte_q_t body;
          if (lead > 0)
            append_field(body, {"58=", model::filler_text(lead - 4)});
          append_field(body, {"35=", firsts[f]});
          if (gap > 0)
            append_field(body, {"58=", model::filler_text(gap - 4)});
          append_field(body, "35=2");
          append_field(body, "7=1");
          append_field(body, "16=0");
          append_field(body, $sformatf("34=%0d", exchange_seq[session]));
          exchange_seq[session]++;
          model::queue_inbound_body(session, body, request ? REASON_NO_MESSAGE : REASON_ANY, 0);
          step++;
        end
  endtask

  task automatic test_msg_type();
    backpressure(0, 100, 100, 0);
    for (int s = 0; s < SLICES; s++)
      for (int l = 0; l < 3; l++)
        setup_session(session_of(s, l), 1, 1);
    wait_quiet();
    read_identity();

    // The messages as found, and requests whose first field 35 is 2
    for (int s = 0; s < SLICES; s++) begin
      int session = session_of(s, 0);
      send_text(session, "8=FIX.4.4|9=0000|35=8|34=1|35=2|7=1|16=0|10=000|");
      send_text(session, "8=FIX.4.4|9=0000|35=5079|35=2|7=1|16=0|10=000|");
      send_text(session, "8=FIX.4.4|9=0000|35=02|34=2|7=1|16=0|10=000|");
      send_text(session, "8=FIX.4.4|9=0000|35=2|34=3|35=8|7=1|16=0|10=000|", REASON_NO_MESSAGE, 0);
      send_text(session, "8=FIX.4.4|9=0000|35=D|35=2|34=4|7=1|16=0|10=000|", REASON_NO_MESSAGE, 0);
    end
    wait_quiet();
    check_counters("after the messages as found");

    first_type_fields(1);
    wait_quiet();
    check_counters("after the first field 35 offsets");
  endtask

  // ===========================================================================
  // Run: snapshots
  // ===========================================================================

  bit snapshot_traffic;

  // Inbound messages on every port back to back, some with gaps or
  // requests, and outbound messages now and then, while snapshot_traffic
  // is set
  task automatic steady_traffic();
    while (snapshot_traffic) begin
      for (int s = 0; s < SLICES; s++)
        if (tcp_rx_queue[s].size() < 4 && !core_flush) begin
          int session = session_of(s, $urandom_range(3, 0));
          int pick = $urandom_range(399, 0);
          if (pick == 0)
            request_resend(session_of(s, 4), 1, 0, REASON_NO_MESSAGE, 0);
          else
            send_inbound(session, (pick == 1) ? 2 : 0, (pick == 2) ? FORM_NONE : FORM_PADDED);
        end
      if (host_queue.size() < 2 && !core_flush && $urandom_range(3, 0) == 0)
        send_live(session_of($urandom_range(SLICES - 1, 0), $urandom_range(3, 0)), 70);
      @(posedge core_clk);
    end
  endtask

  task automatic ring_reset_reads(input bit with_core, input int focus, input int ring_cycles = RING_RESET_MIN);
    ring_command command = new();
    command.stream = 48;
    command.stream_focus = focus;
    fork
      if (with_core)
        core_reset_pulse(CORE_RESET_MIN);
      begin
        if (with_core)
          repeat (3 * focus) @(posedge ring_clk);
        ring_reset_pulse(ring_cycles);
      end
      begin
        while (!ring_in_reset)
          @(posedge ring_clk);
        repeat (2) @(posedge ring_clk);
        ring_run(command);
      end
    join
  endtask

  task automatic test_snapshots();
    backpressure(0, 100, 100, 0);
    for (int s = 0; s < SLICES; s++)
      for (int l = 0; l < 5; l++)
        setup_session(session_of(s, l), 1, 1);
    wait_quiet();
    read_identity();
    snapshot_traffic = 1'b1;
    fork
      steady_traffic();
    join_none

    // Ring reset alone, at its minimum length and then held 24 to 64 ring
    // cycles, so that a snapshot kept from the start of the reset is far
    // older than 16 ring cycles at the first reads. Then both resets
    // together, the ring reset starting 0 to 9 ring cycles after the core
    // reset.
    for (int round = 0; round < 2 * SLICES; round++) begin
      repeat ($urandom_range(600, 300)) @(posedge core_clk);
      ring_reset_reads(1'b0, round % SLICES, (round < SLICES) ? RING_RESET_MIN : $urandom_range(64, 24));
    end
    for (int round = 0; round < SLICES; round++) begin
      repeat ($urandom_range(600, 300)) @(posedge core_clk);
      ring_reset_reads(1'b1, round);
      wait_host_ready();
    end

    // Core resets in mid-traffic with counter reads going on
    for (int round = 0; round < 6; round++) begin
      repeat ($urandom_range(400, 150)) @(posedge core_clk);
      fork
        core_reset_pulse(CORE_RESET_MIN);
        begin
          repeat ($urandom_range(3, 0)) @(posedge ring_clk);
          read_counters();
        end
      join
      wait_host_ready();
    end
    snapshot_traffic = 1'b0;
    wait_quiet(30000);
    for (int s = 0; s < SLICES; s++)
      for (int l = 0; l < 5; l++)
        if (!out_known[session_of(s, l)] || !in_known[session_of(s, l)])
          counter_set(session_of(s, l), 1, exchange_seq[session_of(s, l)]);
    wait_quiet();
    check_counters("after the snapshot reads");
  endtask

  // ===========================================================================
  // Run selection and watchdog
  // ===========================================================================

  string  test_name;
  string  then_name;
  int     seed;
  longint watchdog_cycles;

  // A second test can follow the first in one run, on the same design
  // state and random sequence
  task automatic run_test(input string name);
    case (name)
      "workload":      test_workload();
      "stamping":      test_stamping();
      "replay":        test_replay();
      "review":        test_review();
      "second_review": test_second_review();
      "resets":        test_resets();
      "protocol":      test_protocol();
      "window":        test_window();
      "wrap":          test_wrap();
      "msg_type":      test_msg_type();
      "snapshots":     test_snapshots();
      default:         model::fail($sformatf("unknown run %s", name));
    endcase
  endtask

  task automatic finish_run();
    $display("seq_tb: %0d checks, %0d tcp_tx messages, %0d host_rx messages, %0d cycles", checks,
             tcp_messages[0] + tcp_messages[1] + tcp_messages[2] + tcp_messages[3], host_rx_messages, cycle);
    if (time_misses > 0)
      $display("MISMATCH %0d stamped SendingTime values in all outside their bounds", time_misses);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches", errors);
    $finish;
  endtask

  initial begin
    core_release_edge = -1;
    ring_release_edge = -1;
    cycle = 0;
    ring_cycle = 0;
    time_ns = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("verbose=%d", verbose))
      verbose = 0;
    void'($urandom(seed));
    set_time(model::utc_ns(2026, 12, 25, 9, 30, 0, 0) + 64'($urandom_range(999999, 0)) * 1000);
    model::init();
    $display("seq_tb: run %s, seed %0d, core period %0.4f ns", test_name, seed, period_ns);

    // Both resets at their minimum length from the power-up state, with
    // accesses waiting from the first cycle after them
    if (test_name == "resets") begin
      for (int s = 0; s < SLICES; s++) begin
        counter_set(session_of(s, 0), 1, 1);
        send_inbound(session_of(s, 0));
      end
    end
    power_on_reset(CORE_RESET_MIN, RING_RESET_MIN);
    node_watch_armed = 1'b1;
    if (test_name == "resets") begin
      ring_command command;
      command = new();
      command.probe = 1'b1;
      ring_run(command);
    end
    wait_host_ready();

    run_test(test_name);
    wait_quiet();
    if ($value$plusargs("then=%s", then_name)) begin
      $display("seq_tb: run %s follows", then_name);
      run_test(then_name);
      wait_quiet();
    end
    model::report_outstanding();
    finish_run();
  end

  // Watchdog
  initial begin
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = 300000;
    while (cycle < watchdog_cycles)
      @(posedge core_clk);
    model::fail($sformatf("watchdog expired after %0d cycles", watchdog_cycles));
    model::report_outstanding();
    finish_run();
  end

endmodule
