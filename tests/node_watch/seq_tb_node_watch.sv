// ---------------------------------------------------------------------------
// seq_tb_node_watch.sv  Snapshot watch bound into every ring node
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module seq_tb_node_watch
  import seq_tb_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_reset,
  input  logic                      request_core,
  input  logic                      acknowledge,
  input  logic [COUNTERS-1:0][31:0] count,
  input  logic [COUNTERS-1:0][31:0] snapshot
);

  localparam int VIOLATIONS_SHOWN = 4;

  // Slice number from the instance path, which runs through u_sliceN
  function automatic int slice_of_path(string path);
    for (int i = 0; i + 8 <= path.len(); i++)
      if (path.substr(i, i + 6) == "u_slice" && path[i + 7] >= "0" && path[i + 7] <= "3")
        return path[i + 7] - "0";
    return -1;
  endfunction

  int slice;

  initial begin
    slice = slice_of_path($sformatf("%m"));
    if (slice < 0)
      model::fail($sformatf("node watch %m sits in no slice"));
    else
      node_watched[slice] = 1'b1;
  end

  real                       last_rise;
  logic [COUNTERS-1:0][31:0] count_before;
  logic [COUNTERS-1:0][31:0] snapshot_before;
  bit                        requested_before;
  logic                      request_core_before;
  logic                      acknowledge_before;
  logic                      core_reset_before;
  bit                        watching;
  bit                        counting;
  int                        violations;

  always @(posedge core_clk)
    last_rise = $realtime;

  // Sampled at the falling edge, once every register of the rising edge has
  // settled, so a change seen here happened at the last rising edge and is
  // judged by the handshake as it stood before that edge.
  always @(negedge core_clk) if (slice >= 0) begin
    for (int c = 0; c < COUNTERS; c++)
      if (!counting || count[c] !== count_before[c])
        model::count_changed(slice, c, longint'(count[c]), last_rise);
    count_before = count;
    counting = 1'b1;

    // Snapshot changes only at a capture that the ring side requested
    if (watching && snapshot !== snapshot_before) begin
      checks++;
      if (!requested_before) begin
        violations++;
        if (violations <= VIOLATIONS_SHOWN)
          model::fail($sformatf("slice %0d snapshot_q changed at the core edge of %0.3f ns with no capture requested (request %b, acknowledge %b, core reset %b)",
                                slice, last_rise, request_core_before, acknowledge_before, core_reset_before));
        else
          errors++;
      end
    end
    snapshot_before = snapshot;
    request_core_before = request_core;
    acknowledge_before = acknowledge;
    core_reset_before = core_reset;
    requested_before = request_core === 1'b1 && acknowledge === 1'b0 || request_core === 1'b0 && acknowledge === 1'b1;
    watching = node_watch_armed;
  end

  final
    if (violations > 0 && slice >= 0)
      $display("seq_tb: slice %0d snapshot_q changed %0d times with no capture requested", slice, violations);

endmodule

// Kept out of the sign-off bench, which may name nothing inside the design,
// and run on RTL with tests/node_watch/files.f
bind seq_ring_node seq_tb_node_watch u_node_watch (
  .core_clk     (core_clk),
  .core_reset   (core_reset),
  .request_core (request_core),
  .acknowledge  (acknowledge_q),
  .count        (count_q),
  .snapshot     (snapshot_q)
);
