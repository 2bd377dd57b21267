// ---------------------------------------------------------------------------
// reserve_check.sv  Bound of the replay engine's egress credit count
// ---------------------------------------------------------------------------

`ifndef RESERVE_BOUND
`define RESERVE_BOUND 4
`endif

// States of the engine, decoded where its state names are known
module replay_phase (
  input logic reading,
  input logic body,
  input logic gap_out,
  input logic returns
);
endmodule

bind seq_replay replay_phase u_replay_phase (
  .reading (state_q == S_SEARCH || state_q == S_TIME || state_q == S_CHECKSUM || state_q == S_BODY),
  .body    (state_q == S_BODY),
  .gap_out (state_q == S_GAP_OUT),
  .returns ((refer_return_q == S_IDLE || refer_return_q == S_FIRST_INIT)
            && (gap_return_q == S_IDLE || gap_return_q == S_WALK_EVAL || gap_return_q == S_WALK_END))
);

module reserve_check #(
  parameter int COPIES = 9
) (
  input logic              core_clk,
  input logic [COPIES-1:0] core_rst_n_q,

  // Engine
  input logic [3:0]        reserve_q,
  input logic [5:0]        read_left_q,
  input logic              read_none_q,
  input logic              read_first_q,
  input logic              read_credit_q,
  input logic [5:0]        arrive_left_q,
  input logic              arrive_none_q,
  input logic              arrive_first_q,
  input logic              step_q,
  input logic              gen_step,
  input logic              reading,
  input logic              body,
  input logic              gap_out,
  input logic              returns,

  // Ring read pipeline, store then aligner
  input logic              read_valid_q,
  input logic [1:0]        read_tag_q,
  input logic              data_valid_q,
  input logic [1:0]        data_tag_q,
  input logic              rs_rd_valid,
  input logic [1:0]        rs_rd_tag,
  input logic              raw_valid_q,
  input logic [1:0]        raw_tag_q,
  input logic              rot_valid_q,
  input logic [1:0]        rot_tag_q,
  input logic              al_valid,

  // Egress replay queue
  input logic [2:0]        replay_count_q
);

  // The reset copies start unknown and agree from the first edge on. Only
  // states after a cycle with every unit in reset are checked.
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_rst_n_q == '0) begin
      reset_seen <= 1'b1;
    end
  end

  // Reads granted and not yet arrived, and the credited ones among them.
  // Only the first read of a sequence goes uncredited.
  logic [3:0] in_flight;
  logic [3:0] credited;
  logic [4:0] owed;

  assign in_flight = 4'(read_valid_q) + 4'(data_valid_q) + 4'(rs_rd_valid)
                   + 4'(raw_valid_q) + 4'(rot_valid_q) + 4'(al_valid);
  assign credited  = !read_credit_q ? 4'd0
                   : in_flight - 4'(arrive_first_q && !read_first_q && in_flight != 4'd0);
  assign owed      = 5'(replay_count_q) + 5'(credited) + 5'(gen_step);

  always_ff @(posedge core_clk) begin
    if (reset_seen) begin
      reserve_bound : assert (reserve_q <= 4'(`RESERVE_BOUND));

      // Supporting invariants, proved with the bound
      reset_agree   : assert (core_rst_n_q == '0 || core_rst_n_q == '1);
      tag_read      : assert (!read_valid_q || read_tag_q == 2'd0);
      tag_data      : assert (!data_valid_q || data_tag_q == 2'd0);
      tag_return    : assert (!rs_rd_valid || rs_rd_tag == 2'd0);
      tag_raw       : assert (!raw_valid_q || raw_tag_q == 2'd0);
      tag_rotated   : assert (!rot_valid_q || rot_tag_q == 2'd0);
      read_none     : assert (read_none_q == (read_left_q == 6'd0));
      arrive_none   : assert (arrive_none_q == (arrive_left_q == 6'd0));
      arrivals      : assert (7'(arrive_left_q) == 7'(read_left_q) + 7'(in_flight));
      first_read    : assert (!read_first_q || (arrive_first_q && in_flight == 4'd0));
      first_arrival : assert (read_first_q || !arrive_first_q || arrive_none_q || in_flight != 4'd0);
      idle          : assert (reading || (read_none_q && arrive_none_q && (!step_q || gap_out)));
      return_states : assert (returns);
      body_credit   : assert (!body || read_credit_q);
      credits_owed  : assert (5'(reserve_q) >= owed);
    end
  end

endmodule

bind seq_slice reserve_check #(
  .COPIES (CORE_RESET_COPIES)
) u_reserve_check (
  .core_clk       (core_clk),
  .core_rst_n_q   (core_rst_n_q),
  .reserve_q      (g_replay[0].u_replay.reserve_q),
  .read_left_q    (g_replay[0].u_replay.read_left_q),
  .read_none_q    (g_replay[0].u_replay.read_none_q),
  .read_first_q   (g_replay[0].u_replay.read_first_q),
  .read_credit_q  (g_replay[0].u_replay.read_credit_q),
  .arrive_left_q  (g_replay[0].u_replay.arrive_left_q),
  .arrive_none_q  (g_replay[0].u_replay.arrive_none_q),
  .arrive_first_q (g_replay[0].u_replay.arrive_first_q),
  .step_q         (g_replay[0].u_replay.step_q),
  .gen_step       (g_replay[0].u_replay.gen_step),
  .reading        (g_replay[0].u_replay.u_replay_phase.reading),
  .body           (g_replay[0].u_replay.u_replay_phase.body),
  .gap_out        (g_replay[0].u_replay.u_replay_phase.gap_out),
  .returns        (g_replay[0].u_replay.u_replay_phase.returns),
  .read_valid_q   (u_ring_store.read_valid_q),
  .read_tag_q     (u_ring_store.read_tag_q),
  .data_valid_q   (u_ring_store.data_valid_q),
  .data_tag_q     (u_ring_store.data_tag_q),
  .rs_rd_valid    (u_ring_store.rs_rd_valid),
  .rs_rd_tag      (u_ring_store.rs_rd_tag),
  .raw_valid_q    (u_read_align.raw_valid_q),
  .raw_tag_q      (u_read_align.raw_tag_q),
  .rot_valid_q    (u_read_align.rot_valid_q),
  .rot_tag_q      (u_read_align.rot_tag_q),
  .al_valid       (u_read_align.al_valid[0]),
  .replay_count_q (u_egress.replay_count_q)
);
