// ---------------------------------------------------------------------------
// seq_tb_node_watch.sv  Counter and snapshot watch of one ring node
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module seq_tb_node_watch
  import seq_tb_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic                      core_clk,
  input  logic                      armed,
  input  logic                      core_reset,
  input  logic                      request_core,
  input  logic                      acknowledge,
  input  logic [COUNTERS-1:0][31:0] count,
  input  logic [COUNTERS-1:0][31:0] snapshot
);

  localparam int VIOLATIONS_SHOWN = 4;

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
  always @(negedge core_clk) begin
    for (int c = 0; c < COUNTERS; c++)
      if (!counting || count[c] !== count_before[c])
        model::count_changed(SLICE, c, longint'(count[c]), last_rise);
    count_before = count;
    counting = 1'b1;

    // Snapshot changes only at a capture that the ring side requested
    if (watching && snapshot !== snapshot_before) begin
      checks++;
      if (!requested_before) begin
        violations++;
        if (violations <= VIOLATIONS_SHOWN)
          model::fail($sformatf("slice %0d snapshot_q changed at the core edge of %0.3f ns with no capture requested (request %b, acknowledge %b, core reset %b)",
                                SLICE, last_rise, request_core_before, acknowledge_before, core_reset_before));
        else
          errors++;
      end
    end
    snapshot_before = snapshot;
    request_core_before = request_core;
    acknowledge_before = acknowledge;
    core_reset_before = core_reset;
    requested_before = request_core === 1'b1 && acknowledge === 1'b0 || request_core === 1'b0 && acknowledge === 1'b1;
    watching = armed;
  end

  final
    if (violations > 0)
      $display("seq_tb: slice %0d snapshot_q changed %0d times with no capture requested", SLICE, violations);

endmodule
