// ---------------------------------------------------------------------------
// seq_replay.sv  Replay engine for one resend request
// ---------------------------------------------------------------------------

module seq_replay
  import seq_pkg::*;
#(
  parameter int ENGINE       = 0,
  parameter int REPLAY_DEPTH = 4,
  parameter int MARGIN_BYTES = 768
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // Dispatch from the request queue
  input  logic         rq_valid,
  output logic         rq_ready,
  input  logic [5:0]   rq_session,
  input  logic [35:0]  rq_begin,
  input  logic [35:0]  rq_end,
  output logic         busy,
  output logic [5:0]   eng_session,

  // Egress hold and discard reports
  output logic         hold_set,
  output logic         hold_clear,
  input  logic         disc_valid,
  input  logic [1:0]   disc_tag,
  input  logic [9:0]   disc_entry,
  input  logic [9:0]   egress_entry,
  input  logic         egress_entry_valid,

  // Index status
  input  logic [9:0]   head,
  input  logic [9:0]   tail,
  input  logic [20:0]  last_end,
  input  logic [20:0]  wr_pos,
  output logic [5:0]   mark_session,
  input  logic         mark_valid_out,
  input  logic [9:0]   mark_entry_out,

  // Index read port
  output logic         idx_rd_req,
  output logic [8:0]   idx_rd_addr,
  input  logic         idx_rd_gnt,
  input  logic         idx_rd_valid,
  input  logic [1:0]   idx_rd_tag,
  input  logic [63:0]  idx_rd_data,

  // Ring read port and aligned return
  output logic         rs_rd_req,
  output logic [10:0]  rs_rd_beat,
  input  logic         rs_rd_gnt,
  output logic [4:0]   al_shift,
  input  logic         al_valid,
  input  logic [255:0] al_data,

  // Gap fill template
  output logic         tmpl_req_valid,
  input  logic         tmpl_req_ready,
  output logic [5:0]   tmpl_req_session,
  input  logic         tmpl_rsp_valid,
  input  logic         tmpl_rsp_last,
  input  logic [1:0]   tmpl_rsp_tag,
  input  logic [255:0] tmpl_rsp_data,
  input  logic [79:0]  time_bcd,

  // Stream to the egress
  output logic         rp_req,
  input  logic         rp_gnt,
  output logic         rp_valid,
  output logic [255:0] rp_data,
  output logic [31:0]  rp_keep,
  output logic         rp_last,
  output logic [63:0]  rp_user,
  input  logic         rp_ready,

  // Referral to the host
  output logic         ref_valid,
  output logic [5:0]   ref_session,
  output logic [35:0]  ref_begin,
  output logic [35:0]  ref_end,
  output logic [7:0]   ref_reason,
  input  logic         ref_ready,

  // Protect rule
  output logic         prot_valid,
  output logic [20:0]  prot_pos,
  output logic [9:0]   prot_entry,

  // Events
  output logic         ev_referral,
  output logic         ev_gap_fill,
  output logic         ev_resent,
  output logic         ev_below_ring
);

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam logic [1:0]  TAG = 2'(ENGINE);

  // Intact limits in beats, exact and at the grant, where two more beats
  // cover the check's own delay. A margin of part beats rounds the grant
  // limit down, which keeps that check on the safe side.
  localparam logic [15:0] INTACT_BEATS = 16'(RING_BYTES / 32);
  localparam logic [15:0] GRANT_BEATS  = 16'((RING_BYTES - MARGIN_BYTES - 64) / 32);

  // A discarded message starts at most this far behind the writer
  localparam logic [20:0] PROT_BACK    = 21'(MARGIN_BYTES + 64);

  // Byte sums modulo 256 of the fixed characters with every digit at zero:
  // the 34 inserted resend bytes, and gap fill suffix bytes 0..93.
  // A resend corrects the stored CheckSum instead of summing the message,
  // because the moved SendingTime cancels and only the new time, the
  // inserted tags and BodyLength change the sum.
  localparam logic [7:0]  INSERT_SUM   = 8'd96;
  localparam logic [7:0]  SUFFIX_SUM   = 8'd222;
  localparam logic [7:0]  ZERO_DIGITS4 = 8'hC0;

  localparam logic [1:0]  MODE_RESEND = 2'd0;
  localparam logic [1:0]  MODE_GAP    = 2'd1;
  localparam logic [1:0]  MODE_FIRST  = 2'd2;

  localparam logic [1:0]  CONSUME_NONE   = 2'd0;
  localparam logic [1:0]  CONSUME_SEARCH = 2'd1;
  localparam logic [1:0]  CONSUME_CHECK  = 2'd2;
  localparam logic [1:0]  CONSUME_TIME   = 2'd3;

  // ===========================================================================
  // Functions
  // ===========================================================================

  function automatic logic [35:0] bcd_increment(input logic [35:0] value);
    logic [35:0] result;
    logic        carry;
    carry = 1'b1;
    for (int digit = 0; digit < 9; digit++) begin
      if (carry && value[4*digit +: 4] == 4'd9) begin
        result[4*digit +: 4] = 4'd0;
      end else begin
        result[4*digit +: 4] = value[4*digit +: 4] + {3'd0, carry};
        carry = 1'b0;
      end
    end
    return result;
  endfunction

  // Magnitude compare of nine BCD digits, digit results joined in a tree
  function automatic logic bcd_greater(input logic [35:0] left, input logic [35:0] right);
    logic [15:0] greater;
    logic [15:0] equal;
    for (int digit = 0; digit < 16; digit++) begin
      if (digit < 9) begin
        greater[digit] = left[4*digit +: 4] > right[4*digit +: 4];
        equal[digit]   = left[4*digit +: 4] == right[4*digit +: 4];
      end else begin
        greater[digit] = 1'b0;
        equal[digit]   = 1'b1;
      end
    end
    for (int width = 8; width >= 1; width = width / 2) begin
      for (int node = 0; node < width; node++) begin
        greater[node] = greater[2*node + 1] | (equal[2*node + 1] & greater[2*node]);
        equal[node]   = equal[2*node + 1] & equal[2*node];
      end
    end
    return greater[0];
  endfunction

  // Plus 500,000,000 modulo 10^9, which moves the top digit alone
  function automatic logic [3:0] half_turn_digit(input logic [3:0] digit);
    return (digit >= 4'd5) ? digit - 4'd5 : digit + 4'd5;
  endfunction

  // Sending order across the counter wrap: early precedes late when late
  // follows it by less than 500,000,000 modulo 10^9. early_half is early
  // plus 500,000,000 modulo 10^9, kept in a register so that both compares
  // run side by side.
  function automatic logic seq_before(input logic [35:0] early, input logic [35:0] early_half,
                                      input logic [35:0] late);
    if (early[35:32] < 4'd5) begin
      return bcd_greater(late, early) & bcd_greater(early_half, late);
    end
    return bcd_greater(late, early) | bcd_greater(early_half, late);
  endfunction

  function automatic logic [15:0] bcd_add16(input logic [15:0] left, input logic [15:0] right);
    logic [15:0] result;
    logic [4:0]  digit_sum_value;
    logic        carry;
    carry = 1'b0;
    for (int digit = 0; digit < 4; digit++) begin
      digit_sum_value = {1'b0, left[4*digit +: 4]} + {1'b0, right[4*digit +: 4]} + {4'd0, carry};
      if (digit_sum_value > 5'd9) begin
        result[4*digit +: 4] = 4'(digit_sum_value - 5'd10);
        carry = 1'b1;
      end else begin
        result[4*digit +: 4] = digit_sum_value[3:0];
        carry = 1'b0;
      end
    end
    return result;
  endfunction

  function automatic logic [11:0] byte_to_bcd(input logic [7:0] value);
    logic [19:0] work;
    work = {12'd0, value};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      for (int digit = 0; digit < 3; digit++) begin
        if (work[8 + 4*digit +: 4] >= 4'd5) begin
          work[8 + 4*digit +: 4] = work[8 + 4*digit +: 4] + 4'd3;
        end
      end
      work = work << 1;
    end
    return work[19:8];
  endfunction

  function automatic logic [7:0] digit_sum(input logic [79:0] value);
    logic [7:0] total;
    total = 8'd0;
    for (int digit = 0; digit < 20; digit++) begin
      total = total + {4'd0, value[4*digit +: 4]};
    end
    return total;
  endfunction

  function automatic logic [7:0] ascii_digit(input logic [3:0] value);
    return {4'h3, value};
  endfunction

  // YYYYMMDD-HH:MM:SS.uuuuuu, first character in the low byte
  function automatic logic [191:0] time_chars(input logic [79:0] bcd);
    logic [191:0] chars;
    int           source;
    source = 0;
    for (int index = 0; index < 24; index++) begin
      if (index == 8) begin
        chars[8*index +: 8] = "-";
      end else if (index == 11 || index == 14) begin
        chars[8*index +: 8] = ":";
      end else if (index == 17) begin
        chars[8*index +: 8] = ".";
      end else begin
        chars[8*index +: 8] = ascii_digit(bcd[79 - 4*source -: 4]);
        source = source + 1;
      end
    end
    return chars;
  endfunction

  // Nine MsgSeqNum digits, most significant first
  function automatic logic [71:0] seq_chars(input logic [35:0] bcd);
    logic [71:0] chars;
    for (int index = 0; index < 9; index++) begin
      chars[8*index +: 8] = ascii_digit(bcd[35 - 4*index -: 4]);
    end
    return chars;
  endfunction

  // Lanes below a signed limit relative to the beat
  function automatic logic [31:0] below_mask(input logic signed [12:0] limit);
    logic [31:0]        mask;
    logic signed [12:0] lane_value;
    for (int lane = 0; lane < 32; lane++) begin
      lane_value = 13'(lane);
      mask[lane] = limit > lane_value;
    end
    return mask;
  endfunction

  function automatic logic [31:0] lanes_below(input logic [4:0] count);
    logic [31:0] mask;
    for (int lane = 0; lane < 32; lane++) begin
      mask[lane] = 5'(lane) < count;
    end
    return mask;
  endfunction

  function automatic logic [31:0] lane_decode(input logic [12:0] offset);
    logic [31:0] mask;
    for (int lane = 0; lane < 32; lane++) begin
      mask[lane] = offset == 13'(lane);
    end
    return mask;
  endfunction

  // A beat at or before an end beat, within half the beat range
  function automatic logic not_past(input logic [15:0] end_beat, input logic [15:0] beat);
    return $signed(16'(end_beat - beat)) >= 16'sd0;
  endfunction

  // Tests (entry - oldest) mod 1024 < size with one carry chain after the
  // late oldest pointer. entry - size - oldest is formed exactly, and a
  // compare beside it tells whether entry - oldest wraps, in which case the
  // offset lies 1024 above that sum.
  function automatic logic window_test(input logic [9:0] entry, input logic [11:0] entry_less_size,
                                       input logic [9:0] oldest);
    logic [1:0] distance_sign;
    distance_sign = 2'((entry_less_size - {2'b00, oldest}) >> 10);
    if (entry >= oldest) begin
      return distance_sign[1];
    end
    return distance_sign == 2'b10;
  endfunction

  // wr_pos less PROT_BACK, with the upper half formed for both borrows of
  // the lower half, to halve the borrow chain from the writer's position
  function automatic logic [20:0] behind_writer(input logic [20:0] pos);
    logic [11:0] low;
    logic [9:0]  high;
    logic [9:0]  high_borrow;
    low         = {1'b0, pos[10:0]} - {1'b0, PROT_BACK[10:0]};
    high        = pos[20:11] - PROT_BACK[20:11];
    high_borrow = pos[20:11] - PROT_BACK[20:11] - 10'd1;
    return {low[11] ? high_borrow : high, low[10:0]};
  endfunction

  function automatic logic in_window(input logic [9:0] entry, input logic [9:0] oldest, input logic [9:0] size);
    return window_test(entry, {2'b00, entry} - {2'b00, size}, oldest);
  endfunction

  // ===========================================================================
  // Control state
  // ===========================================================================

  typedef enum logic [5:0] {
    S_IDLE,
    S_HOLD,
    S_HOLD_WAIT,
    S_FIND_READ,
    S_FIND_WAIT,
    S_FIND_CHECK,
    S_FIND_EVAL,
    S_WALK_READ,
    S_WALK_WAIT,
    S_WALK_CHECK,
    S_WALK_EVAL,
    S_WALK_NEXT,
    S_WALK_END,
    S_LENGTH,
    S_LENGTH_WAIT,
    S_LENGTH_DONE,
    S_SEARCH,
    S_SEARCH_END,
    S_TIME,
    S_CHECKSUM,
    S_RESEND_PREP,
    S_RESEND_SUM,
    S_RESEND_TOTAL,
    S_RESEND_PLAN,
    S_RESEND_REQ,
    S_BODY,
    S_BODY_END,
    S_GAP_TREQ,
    S_GAP_TMPL,
    S_GAP_SUM0,
    S_GAP_SUM1,
    S_GAP_SUM2,
    S_GAP_SUM3,
    S_GAP_PREP,
    S_GAP_TOTAL,
    S_GAP_PLAN,
    S_GAP_REQ,
    S_GAP_OUT,
    S_GAP_END,
    S_FAIL,
    S_FIRST_INIT,
    S_FIRST_EVAL,
    S_FIRST_WAIT,
    S_FIRST_CHECK,
    S_FIRST_DECIDE,
    S_FIRST_REQ,
    S_REFER,
    S_RELEASE,
    S_RELEASE_WAIT
  } state_t;

  state_t state_q;
  state_t refer_return_q;
  state_t gap_return_q;

  // Walk pointers
  logic [9:0]  boundary_q;
  logic        boundary_valid_q;
  logic        boundary_indexed_q;
  logic        boundary_gone_q;
  logic [9:0]  walk_entry_q;
  logic [9:0]  walk_left_q;
  logic [9:0]  first_entry_q;

  // Discards of held messages
  logic        disc_any_q;
  logic [9:0]  disc_last_q;
  logic        disc_mine;
  logic        discards_done;

  assign disc_mine     = disc_valid & (disc_tag == TAG);
  assign discards_done = ~disc_any_q | (first_entry_q == disc_last_q + 10'd1);

  // Admin run and referral bookkeeping
  logic        run_open_q;
  logic [35:0] run_first_q;
  logic [9:0]  run_entry_q;
  logic [20:0] run_start_q;
  logic [15:0] run_grant_end_q;
  logic [35:0] refer_from_q;
  logic [7:0]  fail_reason_q;

  // Message plan
  logic [1:0]  mode_q;
  logic [1:0]  consume_q;
  logic [10:0] cur_length_q;
  logic        search_found_q;
  logic [1:0]  search_beat_q;
  logic [4:0]  search_lane_q;
  logic [6:0]  search_pos;
  logic [15:0] body_len_old_q;
  logic [15:0] body_len_new_q;
  logic [11:0] checksum_old_q;
  logic [7:0]  checksum_bin_q;
  logic [7:0]  checksum_part_q;
  logic [11:0] checksum_digits_q;
  logic [5:0]  template_len_q;
  logic [35:0] new_seq_q;
  logic [10:0] out_len_q;

  assign search_pos = 7'({search_beat_q, search_lane_q} - 7'd3);

  // ===========================================================================
  // Request and current entry registers
  // ===========================================================================

  logic        request_load;
  logic        request_clk;
  logic [5:0]  session_q;
  logic [35:0] begin_q;
  logic [35:0] end_q;
  logic [3:0]  begin_half_digit_q;
  logic [3:0]  end_half_digit_q;
  logic [35:0] begin_half;
  logic [35:0] end_half;

  assign request_load = (state_q == S_IDLE) & rq_valid;

  seq_clock_gate u_request_gate (
    .clk       (core_clk),
    .enable    (request_load | ~core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    session_q          <= rq_session;
    begin_q            <= rq_begin;
    end_q              <= rq_end;
    begin_half_digit_q <= half_turn_digit(rq_begin[35:32]);
    end_half_digit_q   <= half_turn_digit(rq_end[35:32]);
  end

  assign begin_half = {begin_half_digit_q, begin_q[31:0]};
  assign end_half   = {end_half_digit_q, end_q[31:0]};

  logic        index_for_me;
  logic        entry_load;
  logic        entry_clk;
  logic [5:0]  cur_session_q;
  logic [35:0] cur_seq_q;
  logic [20:0] cur_start_q;
  logic        cur_admin_q;
  logic [15:0] cur_intact_end_q;
  logic [15:0] cur_grant_end_q;

  assign index_for_me = idx_rd_valid & (idx_rd_tag == TAG);
  assign entry_load   = index_for_me
                      & ((state_q == S_FIND_WAIT) | (state_q == S_WALK_WAIT) | (state_q == S_FIRST_WAIT));

  seq_clock_gate u_entry_gate (
    .clk       (core_clk),
    .enable    (entry_load | ~core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    cur_session_q <= idx_rd_data[IE_SESSION_LO +: 6];
    cur_seq_q     <= idx_rd_data[IE_SEQ_LO +: BCD_W];
    cur_start_q   <= idx_rd_data[IE_START_LO +: POS_W];
    cur_admin_q   <= idx_rd_data[IE_ADMIN];
  end

  // Last beats of wr_pos at which the entry is still intact or grantable
  always_ff @(posedge entry_clk) begin
    cur_intact_end_q <= idx_rd_data[IE_START_LO + 5 +: 16] + INTACT_BEATS;
    cur_grant_end_q  <= idx_rd_data[IE_START_LO + 5 +: 16] + GRANT_BEATS;
  end

  // ===========================================================================
  // Entry checks, registered from the current entry
  // ===========================================================================

  logic        window_ok_q;
  logic        intact_ok_q;
  logic        grant_ok_q;
  logic        session_match_q;
  logic        seq_below_q;
  logic        seq_above_q;
  logic        begin_below_q;
  logic        run_window_ok_q;
  logic        run_grant_ok_q;
  logic        first_window_ok_q;
  logic [9:0]  window_size_q;
  logic [15:0] write_beat;
  logic        start_ahead;
  logic        run_start_ahead;
  logic        end_nonzero;

  // The window size is a cycle old. Every entry checked was read at least a
  // cycle earlier, so it is below the old head, and the result is exact.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      window_size_q <= 10'd0;
    end else begin
      window_size_q <= head - tail;
    end
  end

  // Entry checks take each entry less the window size from a register, a
  // cycle behind the entry, which leaves one carry chain after the tail.
  // An entry is set at least three cycles before the state that reads its
  // check, so the lag is never seen.
  logic [9:0]  walk_entry_d_q;
  logic [9:0]  run_entry_d_q;
  logic [9:0]  first_entry_d_q;
  logic [11:0] walk_less_size_q;
  logic [11:0] run_less_size_q;
  logic [11:0] first_less_size_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      walk_entry_d_q    <= 10'd0;
      run_entry_d_q     <= 10'd0;
      first_entry_d_q   <= 10'd0;
      walk_less_size_q  <= 12'd0;
      run_less_size_q   <= 12'd0;
      first_less_size_q <= 12'd0;
    end else begin
      walk_entry_d_q    <= walk_entry_q;
      run_entry_d_q     <= run_entry_q;
      first_entry_d_q   <= first_entry_q;
      walk_less_size_q  <= {2'b00, walk_entry_q} - {2'b00, head - tail};
      run_less_size_q   <= {2'b00, run_entry_q} - {2'b00, head - tail};
      first_less_size_q <= {2'b00, first_entry_q} - {2'b00, head - tail};
    end
  end

  // wr_pos is a whole beat and both limits are whole beats, so the checks
  // compare beats against an end beat kept with the entry. The compare
  // holds within half the beat range, far beyond any entry in the window,
  // and the window is checked first wherever these are used. A start
  // beyond wr_pos counts as far behind, as the byte distance would.
  assign write_beat      = wr_pos[20:5];
  assign start_ahead     = (write_beat == cur_start_q[20:5]) & (cur_start_q[4:0] != 5'd0);
  assign run_start_ahead = (write_beat == run_start_q[20:5]) & (run_start_q[4:0] != 5'd0);
  assign end_nonzero     = end_q != 36'd0;

  // An entry precedes BeginSeqNo exactly when BeginSeqNo plus 500,000,000
  // precedes the entry, which keeps the request side as the early operand
  // of every order check.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      window_ok_q       <= 1'b0;
      intact_ok_q       <= 1'b0;
      grant_ok_q        <= 1'b0;
      session_match_q   <= 1'b0;
      seq_below_q       <= 1'b0;
      seq_above_q       <= 1'b0;
      begin_below_q     <= 1'b0;
      run_window_ok_q   <= 1'b0;
      run_grant_ok_q    <= 1'b0;
      first_window_ok_q <= 1'b0;
    end else begin
      window_ok_q       <= window_test(walk_entry_d_q, walk_less_size_q, tail);
      intact_ok_q       <= ~start_ahead & not_past(cur_intact_end_q, write_beat);
      grant_ok_q        <= ~start_ahead & not_past(cur_grant_end_q, write_beat);
      session_match_q   <= cur_session_q == session_q;
      seq_below_q       <= seq_before(begin_half, begin_q, cur_seq_q);
      seq_above_q       <= end_nonzero & seq_before(end_q, end_half, cur_seq_q);
      begin_below_q     <= seq_before(begin_q, begin_half, cur_seq_q);
      run_window_ok_q   <= window_test(run_entry_d_q, run_less_size_q, tail);
      run_grant_ok_q    <= ~run_start_ahead & not_past(run_grant_end_q, write_beat);
      first_window_ok_q <= window_test(first_entry_d_q, first_less_size_q, tail);
    end
  end

  // ===========================================================================
  // Index reads
  // ===========================================================================

  logic [9:0]  walk_next;
  logic [9:0]  boundary_span_q;
  logic        boundary_near_q;
  logic        in_old_range;
  logic        boundary_pending;
  logic        walk_ahead;
  logic        first_ahead;
  logic [35:0] cur_seq_next;

  // Pointers are compared within half their range, which holds while an
  // entry is in the window or about to be indexed. The boundary flags keep
  // the old range right once the head or tail has moved far past it.
  //
  // A scan pointer counts as ahead of the head only within 128 entries.
  // With the window full, a pointer that the tail has just passed also lies
  // less than 512 past the head, and it must be read so that the window
  // check moves it on to the tail. Marks and discarded entries run only a
  // few entries ahead, and the tail passes a waiting read by little more
  // than 256 entries, since the live write blocks only its own macro.
  assign walk_next        = walk_entry_q + 10'd1;
  assign in_old_range     = boundary_valid_q & ~boundary_gone_q & boundary_near_q;
  assign boundary_pending = boundary_valid_q & ~boundary_indexed_q;
  assign walk_ahead       = 10'(walk_entry_q - head) < 10'd128;
  assign first_ahead      = 10'(first_entry_q - head) < 10'd128;
  assign cur_seq_next     = bcd_increment(cur_seq_q);

  // Old range span, registered a cycle ahead of S_FIND_EVAL to take its
  // carry chains off the walk count. S_FIND_CHECK alone leads there and
  // moves neither pointer, so the registered values are exact.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      boundary_span_q <= 10'd0;
      boundary_near_q <= 1'b0;
    end else begin
      boundary_span_q <= boundary_q + 10'd1 - walk_entry_q;
      boundary_near_q <= 10'(boundary_q - walk_entry_q) <= 10'd512;
    end
  end

  always_comb begin
    idx_rd_req  = 1'b0;
    idx_rd_addr = walk_entry_q[8:0];
    case (state_q)
      S_FIND_READ: begin
        idx_rd_req = ~walk_ahead;
      end
      S_WALK_READ: begin
        idx_rd_req = (walk_left_q != 10'd0) & (walk_entry_q != head);
      end
      S_FIRST_EVAL: begin
        idx_rd_req  = ~discards_done & ~first_ahead;
        idx_rd_addr = first_entry_q[8:0];
      end
      S_LENGTH: begin
        idx_rd_req  = walk_next != head;
        idx_rd_addr = walk_next[8:0];
      end
      default: begin
        idx_rd_req = 1'b0;
      end
    endcase
  end

  // ===========================================================================
  // Ring read sequencer
  // ===========================================================================

  logic [10:0] read_beat_q;
  logic [5:0]  read_left_q;
  logic        read_none_q;
  logic        read_first_q;
  logic [5:0]  arrive_left_q;
  logic        arrive_none_q;
  logic        arrive_first_q;
  logic        read_credit_q;
  logic [3:0]  reserve_q;
  logic        credit_ok;
  logic        sequence_start;
  logic [15:0] sequence_pos;
  logic [5:0]  sequence_beats;
  logic        grant_wait;
  logic        grant_armed;
  logic        grant_start;
  logic [5:0]  cur_beats_q;
  logic [5:0]  message_reads;
  logic [5:0]  sequence_reads;
  logic        sequence_idle;
  logic        arrive;
  logic        flush_go;
  logic        gap_go;
  logic        step_q;
  logic        advance;
  logic        template_beat;
  logic [5:0]  step_index_q;

  // The first raw beat of a sequence only primes the aligner's previous beat.
  // Both counts keep a flag of being zero, loaded with them, because the
  // idle test reaches the beat registers' clock gate enable.
  assign credit_ok     = reserve_q < 4'(REPLAY_DEPTH);
  assign rs_rd_req     = ~read_none_q & (read_first_q | ~read_credit_q | credit_ok);
  assign rs_rd_beat    = read_beat_q;
  assign arrive        = al_valid & ~arrive_none_q;
  assign template_beat = tmpl_rsp_valid & (tmpl_rsp_tag == TAG) & (state_q == S_GAP_TMPL);
  assign advance       = (arrive & ~arrive_first_q) | flush_go | template_beat;
  assign sequence_idle = read_none_q & arrive_none_q & ~step_q;

  // The egress grant arrives late in the cycle. While a message waits for
  // it nothing is read, so the read registers are loaded ahead and the
  // grant only sets the two counts that start the sequence.
  assign grant_wait     = (state_q == S_RESEND_REQ) | (state_q == S_FIRST_REQ);
  assign grant_armed    = ((state_q == S_RESEND_REQ) & window_ok_q & grant_ok_q) | (state_q == S_FIRST_REQ);
  assign grant_start    = grant_armed & rp_gnt;
  assign message_reads  = cur_beats_q + 6'd1;
  assign sequence_reads = sequence_beats + 6'd1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_beat_q    <= 11'd0;
      read_left_q    <= 6'd0;
      read_none_q    <= 1'b1;
      read_first_q   <= 1'b0;
      arrive_left_q  <= 6'd0;
      arrive_none_q  <= 1'b1;
      arrive_first_q <= 1'b0;
      read_credit_q  <= 1'b0;
      al_shift       <= 5'd0;
      step_q         <= 1'b0;
      step_index_q   <= 6'd0;
    end else begin
      step_q <= (advance & ~template_beat) | gap_go;
      if (sequence_start) begin
        read_beat_q    <= sequence_pos[15:5];
        read_left_q    <= sequence_reads;
        read_none_q    <= sequence_reads == 6'd0;
        read_first_q   <= 1'b1;
        arrive_left_q  <= sequence_reads;
        arrive_none_q  <= sequence_reads == 6'd0;
        arrive_first_q <= 1'b1;
        read_credit_q  <= 1'b0;
        al_shift       <= sequence_pos[4:0];
        step_index_q   <= 6'd0;
      end else if (grant_wait) begin
        read_beat_q    <= cur_start_q[15:5];
        read_first_q   <= 1'b1;
        arrive_first_q <= 1'b1;
        read_credit_q  <= 1'b1;
        al_shift       <= cur_start_q[4:0];
        step_index_q   <= 6'd0;
        if (grant_start) begin
          read_left_q   <= message_reads;
          read_none_q   <= message_reads == 6'd0;
          arrive_left_q <= message_reads;
          arrive_none_q <= message_reads == 6'd0;
        end
      end else begin
        if (rs_rd_req && rs_rd_gnt) begin
          read_beat_q  <= read_beat_q + 11'd1;
          read_left_q  <= read_left_q - 6'd1;
          read_none_q  <= read_left_q == 6'd1;
          read_first_q <= 1'b0;
        end
        if (arrive) begin
          arrive_left_q  <= arrive_left_q - 6'd1;
          arrive_none_q  <= arrive_left_q == 6'd1;
          arrive_first_q <= 1'b0;
        end
        if (step_q) begin
          step_index_q <= step_index_q + 6'd1;
        end
      end
    end
  end

  // Beat registers: current, previous, and two lanes of the one before
  logic [255:0] in_q;
  logic [255:0] prev_q;
  logic [15:0]  prev_tail_q;
  logic         beat_clk;

  seq_clock_gate u_beat_gate (
    .clk       (core_clk),
    .enable    (advance | ~core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    in_q        <= template_beat ? tmpl_rsp_data : al_data;
    prev_q      <= in_q;
    prev_tail_q <= prev_q[255:240];
  end

  // ===========================================================================
  // SendingTime tag search and field captures
  // ===========================================================================

  logic [279:0]       search_window;
  logic [31:0]        search_hit;
  logic [10:0]        search_last_byte;
  logic signed [12:0] search_limit_q;
  logic [31:0]        search_lanes_q;
  logic [31:0]        search_allowed;
  logic [31:0]        hit_lanes_q;
  logic [1:0]         hit_beat_q;
  logic               hit_valid_q;
  logic               search_any;
  logic [4:0]         search_first;

  assign search_window    = {in_q, prev_q[255:232]};
  assign search_last_byte = (cur_length_q < 11'd128) ? cur_length_q - 11'd1 : 11'd127;

  // Lanes of the beat at or below a searched byte limit
  function automatic logic [31:0] lanes_upto(input logic signed [12:0] limit);
    logic [31:0] mask;
    for (int lane = 0; lane < 32; lane++) begin
      mask[lane] = $signed(13'(lane)) <= limit;
    end
    return mask;
  endfunction

  // Last searched byte relative to the current beat, stepped with the
  // beats. Its lanes are kept beside it, so that the hit registers see no
  // compare.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      search_limit_q <= 13'sd0;
      search_lanes_q <= lanes_upto(13'sd0);
    end else if (sequence_start) begin
      search_limit_q <= 13'(search_last_byte);
      search_lanes_q <= lanes_upto(13'(search_last_byte));
    end else if (step_q) begin
      search_limit_q <= search_limit_q - 13'sd32;
      search_lanes_q <= lanes_upto(search_limit_q - 13'sd32);
    end
  end

  always_comb begin
    for (int offset = 0; offset < 32; offset++) begin
      search_hit[offset] = (search_window[8*offset +: 8] == SOH)
                         & (search_window[8*offset + 8 +: 8] == "5")
                         & (search_window[8*offset + 16 +: 8] == "2")
                         & (search_window[8*offset + 24 +: 8] == "=");
      search_allowed[offset] = ((step_index_q != 6'd0) || (offset >= 3)) && search_lanes_q[offset];
    end
  end

  logic [1:0] consume_step;

  assign consume_step = step_q ? consume_q : CONSUME_NONE;

  // Hits of a beat are registered and taken in the next cycle, which is
  // still before the search state sees its sequence idle
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hit_valid_q <= 1'b0;
    end else begin
      hit_valid_q <= consume_step == CONSUME_SEARCH;
    end
  end

  always_ff @(posedge core_clk) begin
    hit_lanes_q <= search_hit & search_allowed;
    hit_beat_q  <= step_index_q[1:0];
  end

  always_comb begin
    search_any   = 1'b0;
    search_first = 5'd0;
    for (int offset = 31; offset >= 0; offset--) begin
      if (hit_lanes_q[offset]) begin
        search_any   = 1'b1;
        search_first = 5'(offset);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      search_found_q <= 1'b0;
      search_beat_q  <= 2'd0;
      search_lane_q  <= 5'd0;
      body_len_old_q <= 16'd0;
      checksum_old_q <= 12'd0;
      template_len_q <= 6'd0;
    end else begin
      if (sequence_start && consume_q == CONSUME_NONE) begin
        search_found_q <= 1'b0;
      end else if (hit_valid_q && !search_found_q && search_any) begin
        search_found_q <= 1'b1;
        search_beat_q  <= hit_beat_q;
        search_lane_q  <= search_first;
      end
      if (consume_step == CONSUME_SEARCH && step_index_q == 6'd0) begin
        body_len_old_q <= {in_q[99:96], in_q[107:104], in_q[115:112], in_q[123:120]};
      end
      if (consume_step == CONSUME_CHECK) begin
        checksum_old_q <= {in_q[3:0], in_q[11:8], in_q[19:16]};
      end
      // The template store keeps the length in byte 63, which no template reaches
      if (template_beat && tmpl_rsp_last) begin
        template_len_q <= tmpl_rsp_data[253:248];
      end
    end
  end

  // Ring positions of the stored SendingTime and of the CheckSum digits.
  // Both sums take registers only, so no state decode runs ahead of them.
  // The CheckSum sum starts from a copy of the entry's start outside the
  // entry's clock gate, to keep the gate's insertion delay off the adder,
  // and takes two cycles: the low 11 bits with the length first, then the
  // carry or borrow into the high bits. It is read in S_SEARCH_END, at
  // least two cycles after the length is set in S_LENGTH or S_LENGTH_WAIT,
  // since S_LENGTH_DONE and S_SEARCH come between.
  logic [15:0] time_pos;
  logic [15:0] check_start_q;
  logic [12:0] check_low_q;
  logic [15:0] check_pos_q;

  assign time_pos = cur_start_q[15:0] + 16'(search_pos) + 16'd4;

  always_ff @(posedge core_clk) begin
    check_start_q <= cur_start_q[15:0];
    check_low_q   <= {2'b00, check_start_q[10:0]} + {2'b00, cur_length_q} - 13'd4;
    check_pos_q   <= {check_start_q[15:11] + {{3{check_low_q[12]}}, check_low_q[12:11]}, check_low_q[10:0]};
  end

  logic [191:0] orig_time_q;
  logic         orig_time_clk;

  seq_clock_gate u_orig_time_gate (
    .clk       (core_clk),
    .enable    ((consume_step == CONSUME_TIME) | ~core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (orig_time_clk)
  );

  always_ff @(posedge orig_time_clk) begin
    orig_time_q <= in_q[191:0];
  end

  logic [79:0] time_q;
  logic        time_load;
  logic        time_clk;

  assign time_load = (state_q == S_RESEND_PREP) | (state_q == S_GAP_SUM3);

  seq_clock_gate u_time_gate (
    .clk       (core_clk),
    .enable    (time_load | ~core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (time_clk)
  );

  // Digit sums of the time in four groups, taken with it
  logic [7:0] time_group_q [4];

  always_ff @(posedge time_clk) begin
    time_q <= time_bcd;
    for (int group = 0; group < 4; group++) begin
      time_group_q[group] <= digit_sum({60'd0, time_bcd[20*group +: 20]});
    end
  end

  // Digit sums for the CheckSum, each a register or two behind fields that
  // have been still for several cycles when they are used. The states then
  // add two operands at a time.
  logic [7:0] run_first_low_q;
  logic [7:0] run_first_high_q;
  logic [7:0] run_first_sum_q;
  logic [7:0] new_seq_low_q;
  logic [7:0] new_seq_high_q;
  logic [7:0] new_seq_sum_q;
  logic [7:0] body_old_sum_q;
  logic [7:0] body_new_sum_q;
  logic [7:0] body_change_q;
  logic [7:0] time_total_q;

  always_ff @(posedge core_clk) begin
    run_first_low_q  <= digit_sum({60'd0, run_first_q[19:0]});
    run_first_high_q <= digit_sum({64'd0, run_first_q[35:20]});
    run_first_sum_q  <= run_first_low_q + run_first_high_q;
    new_seq_low_q    <= digit_sum({60'd0, new_seq_q[19:0]});
    new_seq_high_q   <= digit_sum({64'd0, new_seq_q[35:20]});
    new_seq_sum_q    <= new_seq_low_q + new_seq_high_q;
    body_old_sum_q   <= digit_sum({64'd0, body_len_old_q});
    body_new_sum_q   <= digit_sum({64'd0, body_len_new_q});
    body_change_q    <= body_new_sum_q - body_old_sum_q;
    time_total_q     <= time_group_q[0] + time_group_q[1] + time_group_q[2] + time_group_q[3];
  end

  // ===========================================================================
  // Byte sum of template and original SendingTime
  // ===========================================================================

  // Four stages: lane pairs of in_q in the cycle of the go, quarters, the
  // beat's total, then the running sum. The first template beat is summed
  // in the cycle that the second one arrives, while it is still in in_q.
  logic         tree_go;
  logic [31:0]  tree_lanes;
  logic [7:0]   pair_sum [16];
  logic [127:0] pair_q;
  logic [7:0]   quarter_q [4];
  logic [7:0]   total_q;
  logic [2:0]   tree_valid_q;
  logic         pair_clk;
  logic [7:0]   sum_q;
  logic         sum_clear;

  assign sum_clear = (state_q == S_WALK_EVAL) & ~run_open_q;

  always_comb begin
    for (int pair = 0; pair < 16; pair++) begin
      pair_sum[pair] = (tree_lanes[2*pair] ? in_q[16*pair +: 8] : 8'd0)
                     + (tree_lanes[2*pair + 1] ? in_q[16*pair + 8 +: 8] : 8'd0);
    end
  end

  seq_clock_gate u_pair_gate (
    .clk       (core_clk),
    .enable    (tree_go | ~core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int pair = 0; pair < 16; pair++) begin
      pair_q[8*pair +: 8] <= pair_sum[pair];
    end
  end

  always_ff @(posedge core_clk) begin
    if (tree_valid_q[0]) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        quarter_q[quarter] <= pair_q[32*quarter +: 8] + pair_q[32*quarter + 8 +: 8]
                            + pair_q[32*quarter + 16 +: 8] + pair_q[32*quarter + 24 +: 8];
      end
    end
    if (tree_valid_q[1]) begin
      total_q <= quarter_q[0] + quarter_q[1] + quarter_q[2] + quarter_q[3];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tree_valid_q <= 3'd0;
      sum_q        <= 8'd0;
    end else begin
      tree_valid_q <= {tree_valid_q[1:0], tree_go};
      if (sum_clear) begin
        sum_q <= 8'd0;
      end else if (tree_valid_q[2]) begin
        sum_q <= sum_q + total_q;
      end
    end
  end

  // ===========================================================================
  // Insert block: resend fields or gap fill suffix, rotated into place
  // ===========================================================================

  logic [191:0]  new_time_chars;
  logic [271:0]  insert_resend;
  logic [807:0]  insert_gap;
  logic [1023:0] insert_block;
  logic [1:0]    chunk_index_q;
  logic [255:0]  chunk;
  logic [4:0]    insert_lane_q;
  logic [255:0]  chunk_rotated;
  logic [255:0]  rot_q;
  logic [255:0]  rot_prev_q;
  logic          rot_load;
  logic          rot_prime;
  logic          rot_clk;

  assign new_time_chars = time_chars(time_q);

  assign insert_resend = {"=221", SOH, "Y=34", SOH, new_time_chars};

  assign insert_gap = {SOH,
                       ascii_digit(checksum_digits_q[3:0]),
                       ascii_digit(checksum_digits_q[7:4]),
                       ascii_digit(checksum_digits_q[11:8]),
                       "=01",
                       SOH, seq_chars(new_seq_q), "=63",
                       SOH, "Y=321",
                       SOH, orig_time_q, "=221",
                       SOH, new_time_chars, "=25",
                       SOH, "Y=34",
                       SOH, seq_chars(run_first_q), "=43"};

  assign insert_block = (mode_q == MODE_GAP) ? {216'd0, insert_gap} : {752'd0, insert_resend};
  assign chunk        = insert_block[256*chunk_index_q +: 256];

  seq_byte_rotator #(
    .LANES (32)
  ) u_insert_rotator (
    .data_in  (chunk),
    .shift    (5'd0 - insert_lane_q),
    .data_out (chunk_rotated)
  );

  seq_clock_gate u_rot_gate (
    .clk       (core_clk),
    .enable    (rot_load | rot_prime | ~core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (rot_clk)
  );

  always_ff @(posedge rot_clk) begin
    rot_q      <= chunk_rotated;
    rot_prev_q <= rot_q;
  end

  // ===========================================================================
  // Output beat generator
  // ===========================================================================

  logic               gen_step;
  logic [5:0]         out_beats_q;
  logic [5:0]         out_index_q;
  logic [5:0]         flush_left_q;
  logic [5:0]         gap_issued_q;
  logic signed [12:0] rel_insert_q;
  logic signed [12:0] rel_insert_end_q;
  logic signed [12:0] rel_checksum_q;
  logic signed [12:0] rel_end_q;
  logic [31:0]        lanes_base;
  logic [31:0]        lanes_insert;
  logic [31:0]        lanes_rot_current;
  logic [31:0]        lanes_checksum [3];
  logic [255:0]       base_beat;
  logic [255:0]       shifted_beat;
  logic [255:0]       gen_data;
  logic               gen_last;
  logic [63:0]        plan_user;
  logic [31:0]        last_keep;
  logic [7:0]         checksum_char [3];
  logic [7:0]         body_len_char [4];
  logic               plan_load;

  assign gen_step  = step_q & ((state_q == S_BODY) | (state_q == S_GAP_OUT));
  assign plan_load = (state_q == S_RESEND_PLAN) | (state_q == S_GAP_PLAN) | (state_q == S_FIRST_REQ);

  assign lanes_base        = below_mask(rel_insert_q);
  assign lanes_insert      = below_mask(rel_insert_end_q);
  assign lanes_rot_current = ~below_mask(13'(insert_lane_q));
  assign gen_last          = rel_end_q <= 13'sd32;

  always_comb begin
    for (int digit = 0; digit < 3; digit++) begin
      lanes_checksum[digit] = lane_decode(rel_checksum_q + 13'(digit));
      checksum_char[digit]  = ascii_digit(checksum_digits_q[11 - 4*digit -: 4]);
    end
    for (int digit = 0; digit < 4; digit++) begin
      body_len_char[digit] = ascii_digit(body_len_new_q[15 - 4*digit -: 4]);
    end
  end

  // Resend tail moves by the 34 inserted bytes, one beat and two lanes
  assign shifted_beat = {prev_q[239:0], prev_tail_q};
  assign base_beat    = ((mode_q == MODE_GAP) && (out_index_q == 6'd0)) ? prev_q : in_q;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      if (mode_q == MODE_FIRST || lanes_base[lane]) begin
        gen_data[8*lane +: 8] = base_beat[8*lane +: 8];
      end else if (lanes_insert[lane]) begin
        gen_data[8*lane +: 8] = lanes_rot_current[lane] ? rot_q[8*lane +: 8] : rot_prev_q[8*lane +: 8];
      end else begin
        gen_data[8*lane +: 8] = shifted_beat[8*lane +: 8];
      end
      if (mode_q != MODE_FIRST) begin
        if (out_index_q == 6'd0 && lane >= 12 && lane <= 15) begin
          gen_data[8*lane +: 8] = body_len_char[lane - 12];
        end
        for (int digit = 0; digit < 3; digit++) begin
          if (lanes_checksum[digit][lane]) begin
            gen_data[8*lane +: 8] = checksum_char[digit];
          end
        end
      end
    end
  end

  // Descriptor and last lanes of the message
  always_comb begin
    plan_user                      = 64'd0;
    plan_user[TD_SESSION_LO +: 6]  = session_q;
    plan_user[TD_LEN_LO +: 11]     = out_len_q;
    plan_user[TD_ADMIN]            = (mode_q == MODE_GAP) | ((mode_q == MODE_FIRST) & cur_admin_q);
    plan_user[TD_RESEND]           = mode_q != MODE_FIRST;
    plan_user[TD_GAP_FILL]         = mode_q == MODE_GAP;
    plan_user[TD_HELD_LIVE]        = mode_q == MODE_FIRST;
    plan_user[TD_SEQ_LO +: BCD_W]  = (mode_q == MODE_GAP) ? run_first_q : cur_seq_q;
  end

  assign last_keep = below_mask({7'd0, out_len_q[4:0] == 5'd0, out_len_q[4:0]});

  assign rot_load = gen_step & (mode_q != MODE_FIRST) & (rel_insert_q < 13'sd32);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      chunk_index_q    <= 2'd0;
      out_index_q      <= 6'd0;
      rel_insert_q     <= 13'sd0;
      rel_insert_end_q <= 13'sd0;
      rel_checksum_q   <= 13'sd0;
      rel_end_q        <= 13'sd0;
    end else if (plan_load) begin
      chunk_index_q    <= 2'd1;
      out_index_q      <= 6'd0;
      rel_insert_q     <= (mode_q == MODE_GAP) ? 13'(template_len_q) : 13'(search_pos) + 13'sd4;
      rel_insert_end_q <= (mode_q == MODE_GAP) ? 13'(template_len_q) + 13'sd101 : 13'(search_pos) + 13'sd38;
      rel_checksum_q   <= 13'(out_len_q) - 13'sd4;
      rel_end_q        <= 13'(out_len_q);
    end else if (gen_step) begin
      out_index_q      <= out_index_q + 6'd1;
      rel_insert_q     <= rel_insert_q - 13'sd32;
      rel_insert_end_q <= rel_insert_end_q - 13'sd32;
      rel_checksum_q   <= rel_checksum_q - 13'sd32;
      rel_end_q        <= rel_end_q - 13'sd32;
      if (rot_load) begin
        chunk_index_q <= chunk_index_q + 2'd1;
      end
    end else if (state_q == S_RESEND_TOTAL || state_q == S_GAP_TOTAL) begin
      chunk_index_q <= 2'd0;
    end
  end

  // ===========================================================================
  // Stream to the egress
  // ===========================================================================

  assign rp_valid = gen_step;
  assign rp_data  = gen_data;
  assign rp_last  = gen_last;
  assign rp_keep  = gen_last ? last_keep : 32'hFFFF_FFFF;
  assign rp_user  = (out_index_q == 6'd0) ? plan_user : 64'd0;

  // Credits cover the egress replay queue and beats still on their way.
  // The egress ready comes late, so it only picks one of two sums.
  logic       reserve_add;
  logic [3:0] reserve_kept;

  assign reserve_add  = (rs_rd_req & rs_rd_gnt & read_credit_q & ~read_first_q) | flush_go | gap_go;
  assign reserve_kept = reserve_q + {3'd0, reserve_add};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reserve_q <= 4'd0;
    end else begin
      reserve_q <= rp_ready ? reserve_kept - 4'd1 : reserve_kept;
    end
  end

  assign flush_go = (state_q == S_BODY) & sequence_idle & (flush_left_q != 6'd0) & credit_ok;
  assign gap_go   = (state_q == S_GAP_OUT) & (gap_issued_q != out_beats_q) & credit_ok;

  // ===========================================================================
  // Sequence starts, sums and egress handshakes
  // ===========================================================================

  logic [20:0] next_start;
  logic [10:0] length_from_index;
  logic [10:0] length_from_end;
  logic [5:0]  length_beats;
  logic [5:0]  out_len_beats;
  logic [7:0]  gap_body_len;

  assign next_start        = idx_rd_data[IE_START_LO +: POS_W];
  assign length_from_index = 11'(next_start - cur_start_q);
  assign length_from_end   = 11'(last_end - cur_start_q);
  assign length_beats      = 6'((12'(cur_length_q) + 12'd31) >> 5);
  assign out_len_beats     = 6'((12'(out_len_q) + 12'd31) >> 5);
  assign gap_body_len      = 8'(template_len_q) + 8'd77;

  // Beats of the current message, a cycle after its length
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cur_beats_q <= 6'd0;
    end else begin
      cur_beats_q <= length_beats;
    end
  end

  always_comb begin
    sequence_start = 1'b0;
    sequence_pos   = cur_start_q[15:0];
    sequence_beats = 6'd1;
    tree_go        = 1'b0;
    tree_lanes     = 32'h00FF_FFFF;
    rot_prime      = 1'b0;
    case (state_q)
      // Up to four beats, the SendingTime search range
      S_LENGTH_DONE: begin
        sequence_start = mode_q != MODE_FIRST;
        if (cur_length_q > 11'd128) begin
          sequence_beats = 6'd4;
        end else begin
          sequence_beats = 6'(cur_length_q[7:5]) + 6'(cur_length_q[4:0] != 5'd0);
        end
      end
      S_SEARCH_END: begin
        sequence_start = search_found_q;
        sequence_beats = 6'd1;
        sequence_pos   = cur_admin_q ? time_pos : check_pos_q;
      end
      // Template bytes without the BodyLength digits, whose length comes
      // with the second beat. A length of 32 or more fills the first beat.
      S_GAP_TMPL: begin
        tree_go    = template_beat & tmpl_rsp_last;
        tree_lanes = (tmpl_rsp_data[253] ? 32'hFFFF_FFFF : lanes_below(tmpl_rsp_data[252:248])) & ~32'h0000_F000;
      end
      S_GAP_SUM0: begin
        tree_go    = 1'b1;
        tree_lanes = template_len_q[5] ? lanes_below(template_len_q[4:0]) : 32'd0;
      end
      S_RESEND_PLAN,
      S_GAP_PLAN: begin
        rot_prime = 1'b1;
      end
      default: begin
        sequence_start = 1'b0;
      end
    endcase
    if (consume_step == CONSUME_TIME) begin
      tree_go = 1'b1;
    end
  end

  logic release_now;

  assign release_now = (state_q == S_RELEASE) & discards_done & ~disc_mine;

  always_comb begin
    tmpl_req_valid   = state_q == S_GAP_TREQ;
    tmpl_req_session = session_q;
    rp_req           = ((state_q == S_RESEND_REQ) & window_ok_q & grant_ok_q)
                     | ((state_q == S_GAP_REQ) & run_window_ok_q & run_grant_ok_q)
                     | (state_q == S_FIRST_REQ);
    rq_ready         = state_q == S_IDLE;
    busy             = state_q != S_IDLE;
    eng_session      = session_q;
    mark_session     = session_q;
    hold_set         = state_q == S_HOLD;
    hold_clear       = release_now;
  end

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state_q                <= S_IDLE;
      refer_return_q         <= S_IDLE;
      gap_return_q           <= S_IDLE;
      boundary_q             <= 10'd0;
      boundary_valid_q       <= 1'b0;
      boundary_indexed_q     <= 1'b0;
      boundary_gone_q        <= 1'b0;
      walk_entry_q           <= 10'd0;
      walk_left_q            <= 10'd0;
      first_entry_q          <= 10'd0;
      cur_length_q           <= 11'd0;
      disc_any_q             <= 1'b0;
      disc_last_q            <= 10'd0;
      run_open_q             <= 1'b0;
      run_first_q            <= 36'd0;
      run_entry_q            <= 10'd0;
      run_start_q            <= 21'd0;
      run_grant_end_q        <= 16'd0;
      refer_from_q           <= 36'd0;
      fail_reason_q          <= 8'd0;
      mode_q                 <= MODE_RESEND;
      consume_q              <= CONSUME_NONE;
      body_len_new_q         <= 16'd0;
      checksum_bin_q         <= 8'd0;
      checksum_part_q        <= 8'd0;
      checksum_digits_q      <= 12'd0;
      new_seq_q              <= 36'd0;
      out_len_q              <= 11'd0;
      out_beats_q            <= 6'd0;
      flush_left_q           <= 6'd0;
      gap_issued_q           <= 6'd0;
      insert_lane_q          <= 5'd0;
      ref_valid              <= 1'b0;
      ref_session            <= 6'd0;
      ref_begin              <= 36'd0;
      ref_end                <= 36'd0;
      ref_reason             <= 8'd0;
      prot_valid             <= 1'b0;
      prot_pos               <= 21'd0;
      prot_entry             <= 10'd0;
      ev_referral            <= 1'b0;
      ev_gap_fill            <= 1'b0;
      ev_resent              <= 1'b0;
      ev_below_ring          <= 1'b0;
    end else begin
      ev_referral   <= 1'b0;
      ev_gap_fill   <= 1'b0;
      ev_resent     <= 1'b0;
      ev_below_ring <= 1'b0;

      // Boundary entry reaches the index, then leaves the window
      if (head != boundary_q) begin
        boundary_indexed_q <= 1'b1;
      end
      if (boundary_indexed_q && !in_window(boundary_q, tail, window_size_q)) begin
        boundary_gone_q <= 1'b1;
      end

      // Discard reports
      if (disc_mine) begin
        disc_any_q  <= 1'b1;
        disc_last_q <= disc_entry;
        if (!prot_valid) begin
          prot_valid <= 1'b1;
          prot_entry <= disc_entry;
          prot_pos   <= behind_writer(wr_pos);
        end
      end

      case (state_q)
        S_IDLE: begin
          prot_valid <= 1'b0;
          run_open_q <= 1'b0;
          disc_any_q <= 1'b0;
          if (rq_valid) begin
            refer_from_q <= rq_begin;
            state_q      <= S_HOLD;
          end
        end

        S_HOLD: begin
          state_q <= S_HOLD_WAIT;
        end

        // Old range ends at the last entry that passed the egress
        S_HOLD_WAIT: begin
          boundary_q         <= egress_entry;
          boundary_valid_q   <= egress_entry_valid;
          boundary_indexed_q <= egress_entry != head;
          boundary_gone_q    <= 1'b0;
          walk_entry_q       <= mark_valid_out ? mark_entry_out : tail;
          state_q            <= S_FIND_READ;
        end

        // Oldest usable entry of the session, up to the head. The boundary
        // entry may pass the egress before it is indexed, so wait for it. A
        // mark ahead of the head holds no entry yet.
        S_FIND_READ: begin
          if (walk_ahead && !(walk_entry_q == head && boundary_pending)) begin
            ref_begin      <= begin_q;
            ref_end        <= end_q;
            ref_reason     <= REASON_NO_MESSAGE;
            refer_return_q <= S_FIRST_INIT;
            state_q        <= S_REFER;
          end else if (idx_rd_req && idx_rd_gnt) begin
            state_q <= S_FIND_WAIT;
          end
        end

        S_FIND_WAIT: begin
          if (index_for_me) begin
            state_q <= S_FIND_CHECK;
          end
        end

        S_FIND_CHECK: begin
          state_q <= S_FIND_EVAL;
        end

        S_FIND_EVAL: begin
          if (session_match_q && window_ok_q && intact_ok_q) begin
            if (begin_below_q) begin
              ev_below_ring  <= 1'b1;
              ref_begin      <= begin_q;
              ref_end        <= end_q;
              ref_reason     <= REASON_BELOW_RING;
              refer_return_q <= S_FIRST_INIT;
              state_q        <= S_REFER;
            end else if (in_old_range) begin
              walk_left_q <= boundary_span_q;
              state_q     <= S_WALK_EVAL;
            end else begin
              state_q <= S_WALK_END;
            end
          end else if (!window_ok_q) begin
            // Overtaken by the tail, so go on from there
            walk_entry_q <= tail;
            state_q      <= S_FIND_READ;
          end else begin
            walk_entry_q <= walk_next;
            state_q      <= S_FIND_READ;
          end
        end

        // Forward walk over the old range
        S_WALK_READ: begin
          if (walk_left_q == 10'd0) begin
            state_q <= S_WALK_END;
          end else if (idx_rd_req && idx_rd_gnt) begin
            state_q <= S_WALK_WAIT;
          end
        end

        S_WALK_WAIT: begin
          if (index_for_me) begin
            state_q <= S_WALK_CHECK;
          end
        end

        S_WALK_CHECK: begin
          state_q <= S_WALK_EVAL;
        end

        S_WALK_EVAL: begin
          if (!window_ok_q) begin
            fail_reason_q <= REASON_WINDOW;
            state_q       <= S_FAIL;
          end else if (!session_match_q || seq_below_q) begin
            state_q <= S_WALK_NEXT;
          end else if (seq_above_q) begin
            state_q <= S_WALK_END;
          end else if (!intact_ok_q) begin
            fail_reason_q <= REASON_OVERWRITTEN;
            state_q       <= S_FAIL;
          end else if (cur_admin_q) begin
            new_seq_q <= cur_seq_next;
            if (run_open_q) begin
              state_q <= S_WALK_NEXT;
            end else begin
              run_open_q      <= 1'b1;
              run_first_q     <= cur_seq_q;
              run_entry_q     <= walk_entry_q;
              run_start_q     <= cur_start_q;
              run_grant_end_q <= cur_grant_end_q;
              mode_q          <= MODE_GAP;
              state_q         <= S_LENGTH;
            end
          end else if (run_open_q) begin
            gap_return_q <= S_WALK_EVAL;
            state_q      <= S_GAP_TREQ;
          end else begin
            mode_q  <= MODE_RESEND;
            state_q <= S_LENGTH;
          end
        end

        S_WALK_NEXT: begin
          walk_entry_q <= walk_next;
          walk_left_q  <= walk_left_q - 10'd1;
          state_q      <= S_WALK_READ;
        end

        S_WALK_END: begin
          if (run_open_q) begin
            gap_return_q <= S_WALK_END;
            state_q      <= S_GAP_TREQ;
          end else begin
            state_q <= S_FIRST_INIT;
          end
        end

        // Message length from the next entry, or from last_end for the newest
        S_LENGTH: begin
          if (walk_next == head) begin
            cur_length_q <= length_from_end;
            state_q      <= S_LENGTH_DONE;
          end else if (idx_rd_gnt) begin
            state_q <= S_LENGTH_WAIT;
          end
        end

        S_LENGTH_WAIT: begin
          if (index_for_me) begin
            cur_length_q <= length_from_index;
            state_q      <= S_LENGTH_DONE;
          end
        end

        S_LENGTH_DONE: begin
          if (mode_q == MODE_FIRST) begin
            prot_valid <= 1'b1;
            prot_entry <= first_entry_q;
            prot_pos   <= cur_start_q;
            out_len_q  <= cur_length_q;
            state_q    <= S_FIRST_REQ;
          end else begin
            consume_q <= CONSUME_SEARCH;
            state_q   <= S_SEARCH;
          end
        end

        S_SEARCH: begin
          if (sequence_idle) begin
            state_q <= S_SEARCH_END;
          end
        end

        S_SEARCH_END: begin
          if (!search_found_q) begin
            consume_q     <= CONSUME_NONE;
            fail_reason_q <= REASON_OVERWRITTEN;
            state_q       <= S_FAIL;
          end else if (cur_admin_q) begin
            consume_q <= CONSUME_TIME;
            state_q   <= S_TIME;
          end else begin
            consume_q <= CONSUME_CHECK;
            state_q   <= S_CHECKSUM;
          end
        end

        S_TIME: begin
          if (sequence_idle) begin
            consume_q <= CONSUME_NONE;
            state_q   <= S_WALK_NEXT;
          end
        end

        S_CHECKSUM: begin
          body_len_new_q <= bcd_add16(body_len_old_q, 16'h0034);
          if (sequence_idle) begin
            consume_q <= CONSUME_NONE;
            state_q   <= S_RESEND_PREP;
          end
        end

        // Resend fields. The CheckSum is summed two operands at a time.
        S_RESEND_PREP: begin
          checksum_bin_q  <= 8'(checksum_old_q[11:8]) * 8'd100 + 8'(checksum_old_q[7:4]) * 8'd10
                           + 8'(checksum_old_q[3:0]);
          checksum_part_q <= body_change_q + INSERT_SUM;
          out_len_q       <= cur_length_q + 11'd34;
          insert_lane_q   <= 5'(search_pos + 7'd4);
          state_q         <= S_RESEND_SUM;
        end

        S_RESEND_SUM: begin
          checksum_part_q <= checksum_part_q + checksum_bin_q;
          state_q         <= S_RESEND_TOTAL;
        end

        S_RESEND_TOTAL: begin
          checksum_bin_q <= checksum_part_q + time_total_q;
          out_beats_q    <= out_len_beats;
          state_q        <= S_RESEND_PLAN;
        end

        S_RESEND_PLAN: begin
          checksum_digits_q <= byte_to_bcd(checksum_bin_q);
          flush_left_q      <= out_beats_q - cur_beats_q;
          state_q           <= S_RESEND_REQ;
        end

        // The grant itself is taken after this case
        S_RESEND_REQ: begin
          if (!window_ok_q) begin
            fail_reason_q <= REASON_WINDOW;
            state_q       <= S_FAIL;
          end else if (!grant_ok_q) begin
            fail_reason_q <= REASON_OVERWRITTEN;
            state_q       <= S_FAIL;
          end
        end

        S_BODY: begin
          if (flush_go) begin
            flush_left_q <= flush_left_q - 6'd1;
          end
          if (sequence_idle && flush_left_q == 6'd0 && out_index_q == out_beats_q) begin
            state_q <= S_BODY_END;
          end
        end

        S_BODY_END: begin
          if (mode_q == MODE_FIRST) begin
            first_entry_q <= first_entry_q + 10'd1;
            state_q       <= S_FIRST_EVAL;
          end else begin
            ev_resent    <= 1'b1;
            refer_from_q <= cur_seq_next;
            state_q      <= S_WALK_NEXT;
          end
        end

        // Gap fill for the open admin run
        S_GAP_TREQ: begin
          mode_q <= MODE_GAP;
          if (tmpl_req_ready) begin
            state_q <= S_GAP_TMPL;
          end
        end

        S_GAP_TMPL: begin
          if (template_beat && tmpl_rsp_last) begin
            state_q <= S_GAP_SUM0;
          end
        end

        // CheckSum parts, two operands at a time, while the template sum runs
        S_GAP_SUM0: begin
          checksum_part_q <= run_first_sum_q + (SUFFIX_SUM + ZERO_DIGITS4);
          body_len_new_q  <= {4'd0, byte_to_bcd(gap_body_len)};
          state_q         <= S_GAP_SUM1;
        end

        S_GAP_SUM1: begin
          checksum_part_q <= checksum_part_q + new_seq_sum_q;
          state_q         <= S_GAP_SUM2;
        end

        S_GAP_SUM2: begin
          checksum_part_q <= checksum_part_q + body_new_sum_q;
          state_q         <= S_GAP_SUM3;
        end

        S_GAP_SUM3: begin
          out_len_q     <= 11'(template_len_q) + 11'd101;
          insert_lane_q <= template_len_q[4:0];
          state_q       <= S_GAP_PREP;
        end

        S_GAP_PREP: begin
          checksum_part_q <= checksum_part_q + sum_q;
          state_q         <= S_GAP_TOTAL;
        end

        S_GAP_TOTAL: begin
          checksum_bin_q <= checksum_part_q + time_total_q;
          state_q        <= S_GAP_PLAN;
        end

        S_GAP_PLAN: begin
          checksum_digits_q <= byte_to_bcd(checksum_bin_q);
          out_beats_q       <= out_len_beats;
          gap_issued_q      <= 6'd0;
          state_q           <= S_GAP_REQ;
        end

        // The first replaced message must still be held at the grant
        S_GAP_REQ: begin
          if (!run_window_ok_q) begin
            fail_reason_q <= REASON_WINDOW;
            state_q       <= S_FAIL;
          end else if (!run_grant_ok_q) begin
            fail_reason_q <= REASON_OVERWRITTEN;
            state_q       <= S_FAIL;
          end
        end

        S_GAP_OUT: begin
          if (gap_go) begin
            gap_issued_q <= gap_issued_q + 6'd1;
          end
          if (gap_issued_q == out_beats_q && !step_q) begin
            state_q <= S_GAP_END;
          end
        end

        S_GAP_END: begin
          ev_gap_fill  <= 1'b1;
          refer_from_q <= new_seq_q;
          run_open_q   <= 1'b0;
          state_q      <= gap_return_q;
        end

        // A failed check refers the rest of the range
        S_FAIL: begin
          run_open_q     <= 1'b0;
          ref_begin      <= refer_from_q;
          ref_end        <= end_q;
          ref_reason     <= fail_reason_q;
          refer_return_q <= S_FIRST_INIT;
          state_q        <= S_REFER;
        end

        // Send what the egress held back, as first sends
        S_FIRST_INIT: begin
          mode_q        <= MODE_FIRST;
          first_entry_q <= (boundary_valid_q && !boundary_gone_q) ? boundary_q + 10'd1 : tail;
          state_q       <= S_FIRST_EVAL;
        end

        S_FIRST_EVAL: begin
          if (discards_done) begin
            state_q <= S_RELEASE;
          end else if (idx_rd_req && idx_rd_gnt) begin
            state_q <= S_FIRST_WAIT;
          end
        end

        S_FIRST_WAIT: begin
          if (index_for_me) begin
            state_q <= S_FIRST_CHECK;
          end
        end

        S_FIRST_CHECK: begin
          state_q <= S_FIRST_DECIDE;
        end

        // An entry overtaken by the tail is no discarded one, since those are
        // protected, so the scan goes on from the tail
        S_FIRST_DECIDE: begin
          if (!first_window_ok_q) begin
            first_entry_q <= tail;
            state_q       <= S_FIRST_EVAL;
          end else if (!session_match_q) begin
            first_entry_q <= first_entry_q + 10'd1;
            state_q       <= S_FIRST_EVAL;
          end else begin
            walk_entry_q <= first_entry_q;
            state_q      <= S_LENGTH;
          end
        end

        S_FIRST_REQ: begin
          out_beats_q  <= cur_beats_q;
          flush_left_q <= 6'd0;
        end

        S_REFER: begin
          if (ref_valid && ref_ready) begin
            ref_valid   <= 1'b0;
            ev_referral <= 1'b1;
            state_q     <= refer_return_q;
          end else begin
            ref_valid   <= 1'b1;
            ref_session <= session_q;
          end
        end

        S_RELEASE: begin
          if (release_now) begin
            state_q <= S_RELEASE_WAIT;
          end else begin
            state_q <= S_FIRST_EVAL;
          end
        end

        // A discard decided in the release cycle keeps the hold
        S_RELEASE_WAIT: begin
          if (disc_mine) begin
            state_q <= S_FIRST_EVAL;
          end else begin
            prot_valid <= 1'b0;
            state_q    <= S_IDLE;
          end
        end

        default: begin
          state_q <= S_IDLE;
        end
      endcase

      // Egress grant of a waiting message
      if (rp_req && rp_gnt) begin
        state_q <= (state_q == S_GAP_REQ) ? S_GAP_OUT : S_BODY;
      end
    end
  end

endmodule
