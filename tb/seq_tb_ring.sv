// ---------------------------------------------------------------------------
// seq_tb_ring.sv  Register ring master
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module seq_tb_ring
  import seq_tb_pkg::*;
(
  input  logic        clk,
  output logic        in_valid,
  output logic [47:0] in_data,
  input  logic        out_valid,
  input  logic [47:0] out_data
);

  // Edges from a flit taken at ring_in to it being sampled at ring_out
  localparam int RING_LATENCY   = 7;
  localparam int RETURN_TIMEOUT = 24;
  localparam int PROBE_FLITS    = 28;
  localparam int FIRST_FLIT     = 20;
  localparam int STOP_EDGES     = 4;

  logic [47:0] returned[$];
  longint      returned_edge[$];
  bit          expecting;

  initial begin
    in_valid = 1'b0;
    in_data  = '0;
  end

  always @(posedge clk) begin
    ring_edge_time[int'(ring_cycle % RING_TIMES)] = $realtime;
    ring_cycle <= ring_cycle + 1;
  end

  // Collect every returned flit once a ring reset has acted
  always @(posedge clk) begin
    if (ring_watch && ring_cycle > ring_assert_edge + STOP_EDGES + 4) begin
      if ($isunknown(out_valid))
        model::fail("ring_out_valid is unknown");
      else if (out_valid) begin
        if ($isunknown(out_data))
          model::fail($sformatf("ring_out_data 0x%012x has unknown bits", out_data));
        if (!expecting)
          model::fail($sformatf("ring_out returned flit 0x%012x that nobody sent", out_data));
        returned.push_back(out_data);
        returned_edge.push_back(ring_cycle);
      end
    end
  end

  // Flits are driven from an always block, because a nonblocking drive from a
  // task resumed at an edge can be sampled one edge early
  logic [47:0] send_queue[$];
  longint      taken_edges[$];
  int          probe_left;
  bit          stream_on;

  always @(posedge clk) begin
    if (in_valid)
      taken_edges.push_back(ring_cycle);
    if (send_queue.size() > 0) begin
      in_valid <= 1'b1;
      in_data  <= send_queue.pop_front();
    end else if (probe_left > 0 && ring_cycle >= ring_assert_edge + STOP_EDGES) begin
      in_valid <= 1'b1;
      in_data  <= {5'b00000, 3'd5, 8'hEE, 32'(ring_cycle + 1)};
      probe_left--;
    end else if (stream_on && ring_cycle >= ring_assert_edge + STOP_EDGES) begin
      in_valid <= 1'b1;
      in_data  <= stream_flit(ring_cycle + 1);
    end else begin
      in_valid <= 1'b0;
      in_data  <= {$urandom(), 16'($urandom())};
    end
  end

  task automatic send_flits(input logic [47:0] flits[$], output longint taken[$]);
    taken_edges.delete();
    foreach (flits[i])
      send_queue.push_back(flits[i]);
    while (taken_edges.size() < flits.size())
      @(posedge clk);
    taken = taken_edges;
  endtask

  task automatic wait_returns(input int count);
    int waited = 0;
    while (returned.size() < count && waited < RETURN_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    repeat (2) @(posedge clk);
  endtask

  task automatic serve(ring_command command);
    longint taken[$];
    logic [47:0] flit;
    logic [47:0] result;
    returned.delete();
    returned_edge.delete();
    expecting = 1'b1;
    send_flits(command.flits, taken);
    wait_returns(command.flits.size());
    expecting = 1'b0;

    if (returned.size() > command.flits.size())
      model::fail($sformatf("ring returned %0d flits for %0d sent", returned.size(), command.flits.size()));
    foreach (command.flits[i]) begin
      flit = command.flits[i];
      if (i >= returned.size()) begin
        command.results.push_back('0);
        if (command.must_return)
          model::fail($sformatf("ring %s of hop %0d register 0x%02x never returned", flit[43] ? "write" : "read",
                                flit[42:40], flit[39:32]));
        continue;
      end
      result = returned[i];
      command.results.push_back(result);
      if (returned_edge[i] - taken[i] != RING_LATENCY)
        model::fail($sformatf("ring flit taken at ring edge %0d returned %0d edges later, expected %0d",
                              taken[i], returned_edge[i] - taken[i], RING_LATENCY));
      if (flit[42:40] >= 3'd5) begin
        if (result != {flit[47:43], flit[42:40] - 3'd5, flit[39:0]})
          model::fail($sformatf("ring flit 0x%012x with hop %0d returned as 0x%012x", flit, flit[42:40], result));
      end else if (!result[44] || result[43] != flit[43] || result[39:32] != flit[39:32] || result[42:40] != 3'd0
                   || result[47:45] != 3'd0 || (flit[43] && result[31:0] != flit[31:0]))
        model::fail($sformatf("ring %s of hop %0d register 0x%02x returned flit 0x%012x",
                              flit[43] ? "write" : "read", flit[42:40], flit[39:32], result));
      else if (command.check[i]) begin
        checks++;
        if (result[31:0] !== command.expected[i])
          model::fail($sformatf("ring %s (hop %0d register 0x%02x) expected 0x%08x seen 0x%08x", command.what[i],
                                flit[42:40], flit[39:32], command.expected[i], result[31:0]));
      end
    end
  endtask

  // Flits on every edge after a ring reset, each carrying the edge that takes
  // it; only those taken from the first accepted edge on may return
  task automatic probe();
    longint first = -1;
    longint last;
    returned.delete();
    returned_edge.delete();
    taken_edges.delete();
    expecting = 1'b1;
    probe_left = PROBE_FLITS;
    while (taken_edges.size() < PROBE_FLITS)
      @(posedge clk);
    last = taken_edges[PROBE_FLITS - 1];
    wait_returns(PROBE_FLITS);
    expecting = 1'b0;
    if (returned.size() > 0)
      first = longint'(returned[0][31:0]);
    $display("seq_tb: ring reset release to first accepted flit: %0d ring cycles", first - ring_release_edge);
    checks++;
    if (first - ring_release_edge != FIRST_FLIT)
      model::fail($sformatf("first flit taken after the ring reset at edge R+%0d, expected R+%0d",
                            first - ring_release_edge, FIRST_FLIT));
    foreach (returned[i])
      if (returned[i][31:0] != 32'(first + i) || returned[i][47:32] != 16'h00EE)
        model::fail($sformatf("ring probe flit %0d came back as 0x%012x", first + i, returned[i]));
    if (first >= 0 && returned.size() != int'(last - first + 1))
      model::fail($sformatf("ring probe returned %0d flits, expected %0d", returned.size(), last - first + 1));
  endtask

  // ===========================================================================
  // Counter reads on every edge
  // ===========================================================================

  // Counter of each read, MSG_VERIFIED every other edge group, since it
  // rises fastest under inbound traffic
  localparam int STREAM_PATTERN = 12;
  localparam int STREAM_COUNTER[STREAM_PATTERN] = '{1, 2, 1, 0, 1, 3, 1, 4, 1, 5, 1, 6};
  localparam int STREAM_LATE_EDGES = 12;
  localparam real SNAPSHOT_AGE_NS = 16 * 8.0;

  // The read follows from the edge that takes the flit, so each returned
  // flit names its read. The first four edges after the ring reset read
  // MSG_VERIFIED of one slice, the focus, then edge k reads slice k mod 4.
  int stream_focus;

  function automatic int stream_slice(longint edge_index);
    if (edge_index < ring_release_edge + FIRST_FLIT + 4)
      return stream_focus;
    return int'(edge_index % SLICES);
  endfunction

  function automatic int stream_counter(longint edge_index);
    if (edge_index < ring_release_edge + FIRST_FLIT + 4)
      return 1;
    return STREAM_COUNTER[int'(edge_index / SLICES % STREAM_PATTERN)];
  endfunction

  function automatic logic [47:0] stream_flit(longint edge_index);
    return {5'b00000, 3'(stream_slice(edge_index) + 1), 8'(8'h04 + stream_counter(edge_index)), 32'($urandom())};
  endfunction

  // Counted events that can be between a counter and its port, from the
  // beat registers on the way (Interface, section 8.2, table 12, for what
  // each counter counts). MSG_VERIFIED and SEQ_ERRORS count a message as
  // its first beat leaves the verifier, which the host_rx arbiter (4 beats)
  // and the top's merge (6) can hold. RESEND_REQUESTS counts at the decode,
  // up to 8 message slots before that. REFERRALS counts as the arbiter takes
  // the beat (2 beats there, 6 in the merge). MSG_STAMPED counts with the
  // stamper's output register, ahead of the 16-beat live FIFO, its head and
  // the tcp_tx port register and skid. GAP_FILLS and RESENT count once the
  // last beat has left the engine, ahead of the 4-beat replay queue and the
  // port register and skid.
  localparam int IN_FLIGHT[7] = '{20, 10, 10, 18, 8, 6, 6};
  localparam int SNAPSHOT_AGE  = 16;
  localparam int SNAPSHOT_FIRST = 24;

  // A read served at ring edge t returns 0 while no snapshot has been taken
  // since the release (edges up to R+24 with no other value read from the
  // slice yet), or a value between the count seen at the ports over edges
  // t-16 to t and that count plus the events in flight. This check uses the
  // ports alone and runs in every bench, on RTL and netlists. Where a node
  // watch is bound (RTL runs of tests/node_watch), the read must also be a
  // value that the counter held within the 16 ring cycles.
  task automatic counter_stream(input int count, input int focus);
    bit     seen_value[SLICES];
    longint first_edge[SLICES];
    int     misses = 0;
    int     exact_misses = 0;
    returned.delete();
    returned_edge.delete();
    expecting = 1'b1;
    stream_focus = focus;
    stream_on = 1'b1;
    while (returned.size() < count && ring_cycle < ring_assert_edge + 250)
      @(posedge clk);
    stream_on = 1'b0;
    repeat (STREAM_LATE_EDGES) @(posedge clk);
    expecting = 1'b0;
    if (returned.size() < count)
      model::fail($sformatf("counter reads after the ring reset: %0d returned, expected at least %0d", returned.size(),
                            count));
    foreach (first_edge[s])
      first_edge[s] = -1;

    foreach (returned[i]) begin
      longint taken = returned_edge[i] - RING_LATENCY;
      int     slice = stream_slice(taken);
      int     counter = stream_counter(taken);
      longint served = taken + 2 + slice;
      real    served_time = ring_edge_time[int'(served % RING_TIMES)];
      longint value = longint'(returned[i][31:0]);
      longint lowest;
      longint highest;
      checks++;
      model::seen_range(slice, counter, served - SNAPSHOT_AGE, served, IN_FLIGHT[counter], lowest, highest);
      model::note($sformatf("counter read slice %0d register 0x%02x value %0d (ports %0d to %0d) served at ring edge R+%0d",
                            slice, 8'h04 + counter, value, lowest, highest, served - ring_release_edge));
      if (returned[i][47:32] != {5'b00010, 3'd0, 8'(8'h04 + counter)}) begin
        model::fail($sformatf("counter read taken at ring edge %0d returned flit 0x%012x", taken, returned[i]));
        continue;
      end
      if (value == 0 && !seen_value[slice] && served <= ring_release_edge + SNAPSHOT_FIRST)
        continue;
      if (!seen_value[slice] && value != 0) begin
        seen_value[slice] = 1'b1;
        first_edge[slice] = served;
      end

      // By the ports
      if (value < lowest || value > highest) begin
        misses++;
        if (misses <= 6)
          model::fail($sformatf("slice %0d counter 0x%02x read %0d at ring edge R+%0d, outside %0d to %0d by the ports over the 16 ring cycles before it",
                                slice, 8'h04 + counter, value, served - ring_release_edge, lowest, highest));
        else
          errors++;
      end

      // By the node's own counter
      if (node_watched[slice] && !model::count_held(slice, counter, value, served_time - SNAPSHOT_AGE_NS, served_time)) begin
        exact_misses++;
        if (exact_misses <= 6)
          model::fail($sformatf("slice %0d counter 0x%02x read %0d at ring edge R+%0d (%0.3f ns), a value it did not hold within 16 ring cycles (%s)",
                                slice, 8'h04 + counter, value, served - ring_release_edge, served_time,
                                model::count_story(slice, counter, served_time)));
        else
          errors++;
      end
    end
    foreach (first_edge[s])
      if (first_edge[s] >= 0)
        $display("seq_tb: slice %0d first counter read other than 0 served at ring edge R+%0d", s,
                 first_edge[s] - ring_release_edge);
  endtask

  // Serve queued commands one at a time
  initial begin
    ring_command command;
    forever begin
      while (ring_queue.size() == 0)
        @(posedge clk);
      command = ring_queue.pop_front();
      if (command.probe)
        probe();
      else if (command.stream > 0)
        counter_stream(command.stream, command.stream_focus);
      else
        serve(command);
      command.done = 1'b1;
    end
  end

endmodule
