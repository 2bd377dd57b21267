// ---------------------------------------------------------------------------
// seq_tb_pkg.sv  Testbench message builders and reference scoreboard
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

package seq_tb_pkg;

  typedef byte unsigned byte_q_t[$];

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int     SLICES             = 4;
  localparam int     SESSIONS           = 256;
  localparam int     MAX_MESSAGE_BYTES  = 1024;
  localparam int     BEAT_BYTES         = 32;
  localparam longint RING_BYTES         = 65536;
  localparam longint INDEX_DEPTH        = 512;
  localparam longint SEQ_MODULUS        = 64'd1000000000;
  localparam int     POSSDUP_BYTES      = 34;
  localparam int     GAP_FILL_BYTES     = 101;
  localparam byte unsigned SOH          = 8'h01;

  // Shortest message whose CheckSum the stamper corrects
  localparam int     CHECKSUM_MIN_BYTES = 68;

  // Resend limit behind wr_pos at the egress grant
  localparam longint GRANT_LIMIT = 64704;

  // Protect limit behind wr_pos for a new first beat
  localparam longint PROTECT_LIMIT = 63424;

  // Cycles after a counter set from which inbound messages see its value
  localparam longint COUNTER_SET_SETTLE = 16;

  // SendingTime against the time bus: no earlier than its value at the
  // host_tx acceptance, no later than this past its value at tcp_tx
  localparam longint TIME_TOLERANCE_NS = 100;

  // Host descriptor opcodes
  localparam int OP_MESSAGE     = 0;
  localparam int OP_COUNTER_SET = 1;
  localparam int OP_TEMPLATE    = 2;
  localparam int OP_RESERVED    = 3;

  // Referral reasons
  localparam int REASON_BELOW_RING  = 1;
  localparam int REASON_NO_MESSAGE  = 2;
  localparam int REASON_OVERWRITTEN = 3;
  localparam int REASON_WINDOW      = 4;

  // Expected outcome codes of a request besides a reason
  localparam int REASON_ANY  = -1;
  localparam int REASON_FREE = -3;

  // Inbound MsgSeqNum forms
  localparam int FORM_PADDED = 0;
  localparam int FORM_PLAIN  = 1;
  localparam int FORM_NONE   = 2;
  localparam int FORM_LATE   = 3;
  localparam int FORM_LONG   = 4;

  // Inbound sequence status
  localparam int STATUS_EXPECTED = 0;
  localparam int STATUS_HIGH     = 1;
  localparam int STATUS_LOW      = 2;
  localparam int STATUS_NO_SEQ   = 3;

  // ===========================================================================
  // Transfer items and model records
  // ===========================================================================

  class host_item;
    int          opcode;
    int          session;
    byte_q_t     data;
    logic [63:0] user;
    int          seq_slot;
    int          time_slot;
    bit          admin;
    bit          prestamped;
    longint      out_seq;
    longint      in_seq;
    bit          probe;
    longint      accept_cycle;
    longint unsigned accept_time;
    bit          expect_held;
  endclass

  class tcp_item;
    int          session;
    byte_q_t     data;
    logic [63:0] user;
    longint      sent_cycle;
    int          expected_reason = -1;
    longint      expected_last = -2;
    longint      free_from = -1;
  endclass

  class ring_command;
    bit          probe;
    int          stream;
    int          stream_focus;
    logic [47:0] flits[$];
    logic [31:0] expected[$];
    bit          check[$];
    string       what[$];
    bit          must_return = 1'b1;
    logic [47:0] results[$];
    bit          done;
  endclass

  class live_entry;
    int      slice;
    int      session;
    longint  seq;
    longint  number;
    longint  start;
    int      length;
    bit      admin;
    bit      prestamped;
    int      seq_slot;
    int      time_slot;
    byte_q_t host_bytes;
    byte_q_t wire_bytes;
    string   sent_time;
    bit      observed;
    bit      probe;
    bit      seq_unknown;
    longint  accept_cycle;
    longint unsigned accept_time;
    longint  out_cycle;
    bit      expect_held;
    bit      held_send;
  endclass

  class resend_request;
    int     slice;
    int     session;
    longint begin_seq;
    longint end_seq;
    longint sent_cycle;
    bit     started;
    longint next_seq;
    longint last_seq;
    bit     wire_closed;
    bit     referred;
    longint referral_begin;
    int     reason;
    bit     complete;
    bit     after_gap_fill;
    longint sent_last;
    int     expected_reason;
    longint expected_last;
    longint free_from;
  endclass

  class inbound_expect;
    int          slice;
    int          session;
    byte_q_t     data;
    int          status;
    bit          resend_request;
    longint      seq;
    bit          has_seq;
  endclass

  // ===========================================================================
  // Bench state common to the agents
  // ===========================================================================

  longint cycle;
  real    period_ns = 0.7407;
  int     errors;
  int     checks;
  int     verbose;

  // SendingTime mismatches beyond the first few are counted, not printed
  localparam int TIME_MISSES_SHOWN = 4;
  int     time_misses;

  // Time bus history, one sample per core cycle
  localparam int TIME_HISTORY = 4096;
  longint unsigned time_history[TIME_HISTORY];


  // Agent queues and knobs
  host_item host_queue[$];
  tcp_item  tcp_rx_queue[SLICES][$];
  ring_command ring_queue[$];
  bit       ring_watch;
  longint   ring_cycle;
  longint   ring_release_edge = -1;
  bit       core_reset_active;
  longint   tcp_rx_stall_cycles;
  longint   tcp_rx_idle_cycles;
  longint   ring_assert_edge;
  int       host_gap_percent;
  int       host_rx_ready_percent = 100;
  int       tcp_ready_percent[SLICES] = '{100, 100, 100, 100};
  int       tcp_rx_gap_percent[SLICES];
  bit       tcp_ready_low[SLICES];

  // Stimulus state
  longint exchange_seq[SESSIONS];
  bit     host_tx_busy;
  bit     tcp_rx_busy[SLICES];
  string  app_types[4] = '{"D", "F", "G", "8"};
  string  admin_types[4] = '{"0", "1", "5", "A"};

  // Host transmit driver position
  host_item host_tx_current;
  int       host_tx_beat;
  int       host_tx_stall_run;

  // Latest replay start per session
  longint replay_start_cycle[SESSIONS];
  int     replay_start_beats[SESSIONS];

  // Protect limit watch
  int     protect_session = -1;
  longint protect_max;

  // Throughput counters
  longint host_tx_offered;
  longint host_tx_accepted;
  longint host_rx_beats;
  longint host_rx_first_cycle;
  longint host_rx_last_cycle;

  live_entry     entries[SLICES][$];
  live_entry     pending_first[SESSIONS][$];
  resend_request requests[SESSIONS][$];
  inbound_expect inbound_queue[SLICES][$];

  longint  next_entry[SLICES];
  longint  write_total[SLICES];
  longint  last_live_number[SLICES];
  longint  out_seq[SESSIONS];
  longint  in_seq[SESSIONS];
  bit      out_known[SESSIONS];
  bit      in_known[SESSIONS];
  longint  counter_set_cycle[SESSIONS];
  longint  inbound_cycle[SESSIONS];
  longint  mark_entry[SESSIONS];
  longint  last_first_sent[SESSIONS];
  bit      session_held[SESSIONS];
  byte_q_t template_bytes[SESSIONS];
  int      template_length[SESSIONS];

  // Event counts as the ring registers report them
  longint count_stamped[SLICES];
  longint count_verified[SLICES];
  longint count_seq_errors[SLICES];
  longint count_resend_requests[SLICES];
  longint count_referrals[SLICES];
  longint count_gap_fills[SLICES];
  longint count_resent[SLICES];

  // Event counters inside each node, each value with the time it first held
  localparam int  COUNTERS      = 7;
  localparam int  COUNT_HISTORY = 1024;
  real            count_times[SLICES * COUNTERS][COUNT_HISTORY];
  longint         count_values[SLICES * COUNTERS][COUNT_HISTORY];
  int             count_kept[SLICES * COUNTERS];

  // Time of each ring edge, by the edge number that ring_cycle gives
  localparam int  RING_TIMES = 1024;
  real            ring_edge_time[RING_TIMES];

  // Node watches, bound into every ring node only by the RTL runs of
  // tests/node_watch, so the exact counter history exists only there
  bit             node_watch_armed;
  bit             node_watched[SLICES];

  // Counted events seen at the ports since the last core reset, with the
  // lowest and highest count of each ring cycle, by ring edge number
  longint         seen_count[SLICES * COUNTERS];
  longint         seen_lowest[SLICES * COUNTERS];
  longint         seen_highest[SLICES * COUNTERS];
  longint         seen_low[RING_TIMES][SLICES * COUNTERS];
  longint         seen_high[RING_TIMES][SLICES * COUNTERS];

  // Figures
  longint live_latency_max;
  longint live_latency_count;
  longint live_latency_slice[SLICES];
  longint tcp_messages[SLICES];
  longint host_rx_messages;


  // Functions are class methods so that each call site does not get its own copy
  class model;

    // ===========================================================================
    // Reporting
    // ===========================================================================

    static function void fail(string what);
      static int printed;
      errors++;
      printed++;
      if (printed <= 40)
        $display("MISMATCH t=%0.3f ns cycle %0d: %s", $realtime, cycle, what);
      else if (printed == 41)
        $display("MISMATCH further mismatches counted only");
    endfunction

    static function void expect_int(longint expected, longint seen, string what);
      checks++;
      if (expected != seen)
        fail($sformatf("%s expected %0d seen %0d", what, expected, seen));
    endfunction

    static function void note(string what);
      if (verbose != 0)
        $display("NOTE t=%0.3f ns cycle %0d: %s", $realtime, cycle, what);
    endfunction

    // ===========================================================================
    // Byte and number functions
    // ===========================================================================

    static function string bytes_text(byte_q_t data, int from, int count);
      string result = "";
      for (int i = from; i < from + count && i < data.size(); i++) begin
        if (data[i] == SOH)
          result = {result, "|"};
        else if (data[i] < 8'h20 || data[i] > 8'h7e)
          result = {result, "?"};
        else
          result = {result, $sformatf("%c", data[i])};
      end
      return result;
    endfunction

    static function void append_text(ref byte_q_t data, input string text);
      for (int i = 0; i < text.len(); i++)
        data.push_back(byte'(text[i]));
    endfunction

    static function void write_digits(ref byte_q_t data, input int at, input longint value, input int digits);
      longint rest = value;
      for (int i = digits - 1; i >= 0; i--) begin
        data[at + i] = byte'(8'h30 + (rest % 10));
        rest = rest / 10;
      end
    endfunction

    // Digits as the design reads them, from the low four bits of each byte
    static function longint read_digits(byte_q_t data, int at, int digits);
      longint value = 0;
      for (int i = 0; i < digits; i++)
        value = value * 10 + longint'(data[at + i] & 8'h0f);
      return value;
    endfunction

    static function int byte_sum(byte_q_t data, int from, int count);
      int sum = 0;
      for (int i = from; i < from + count; i++)
        sum += data[i];
      return sum;
    endfunction

    static function logic [35:0] to_bcd(longint value);
      logic [35:0] result = '0;
      longint rest = value;
      for (int i = 0; i < 9; i++) begin
        result[4*i +: 4] = 4'(rest % 10);
        rest = rest / 10;
      end
      return result;
    endfunction

    static function longint from_bcd(logic [35:0] bcd);
      longint value = 0;
      for (int i = 8; i >= 0; i--)
        value = value * 10 + longint'(bcd[4*i +: 4]);
      return value;
    endfunction

    static function longint seq_next(longint value);
      return (value + 1) % SEQ_MODULUS;
    endfunction

    static function longint seq_previous(longint value);
      return ((value - 1) % SEQ_MODULUS + SEQ_MODULUS) % SEQ_MODULUS;
    endfunction

    static function bit seq_same(longint value, longint other);
      return ((value - other) % SEQ_MODULUS + SEQ_MODULUS) % SEQ_MODULUS == 0;
    endfunction

    // Sending order across the wrap: value is below other when it precedes
    // it by less than half the modulus
    static function bit seq_below(longint value, longint other);
      longint distance = ((other - value) % SEQ_MODULUS + SEQ_MODULUS) % SEQ_MODULUS;
      return distance > 0 && distance < SEQ_MODULUS / 2;
    endfunction

    // ===========================================================================
    // UTC rule
    // ===========================================================================

    // Civil date from days since 1970-01-01, proleptic Gregorian
    static function string utc_text(longint unsigned micro);
      longint unsigned seconds = micro / 1000000;
      longint unsigned fraction = micro % 1000000;
      longint days = longint'(seconds / 86400);
      longint day_seconds = longint'(seconds % 86400);
      longint z = days + 719468;
      longint era = z / 146097;
      longint day_of_era = z - era * 146097;
      longint year_of_era = (day_of_era - day_of_era / 1460 + day_of_era / 36524 - day_of_era / 146096) / 365;
      longint year = year_of_era + era * 400;
      longint day_of_year = day_of_era - (365 * year_of_era + year_of_era / 4 - year_of_era / 100);
      longint month_index = (5 * day_of_year + 2) / 153;
      longint day = day_of_year - (153 * month_index + 2) / 5 + 1;
      longint month = (month_index < 10) ? month_index + 3 : month_index - 9;
      if (month <= 2)
        year++;
      return $sformatf("%04d%02d%02d-%02d:%02d:%02d.%06d", year, month, day,
                       day_seconds / 3600, (day_seconds / 60) % 60, day_seconds % 60, fraction);
    endfunction

    // Nanoseconds since 1970 of a civil date and time
    static function longint unsigned utc_ns(int year, int month, int day, int hour, int minute,
                                               int second, longint nanosecond);
      longint y = (month <= 2) ? year - 1 : year;
      longint era = y / 400;
      longint year_of_era = y - era * 400;
      longint month_index = (month > 2) ? month - 3 : month + 9;
      longint day_of_year = (153 * month_index + 2) / 5 + day - 1;
      longint day_of_era = year_of_era * 365 + year_of_era / 4 - year_of_era / 100 + day_of_year;
      longint days = era * 146097 + day_of_era - 719468;
      return longint'(((days * 86400 + hour * 3600 + minute * 60 + second) * 1000000000) + nanosecond);
    endfunction

    // A SendingTime is accepted when it formats a microsecond that the time
    // bus showed within the tolerance of the window's cycles.
    static function bit time_acceptable(string seen, longint from_cycle, longint to_cycle,
                                        longint tolerance_ns = TIME_TOLERANCE_NS);
      longint unsigned low;
      longint unsigned high;
      if (from_cycle < 0)
        from_cycle = 0;
      if (to_cycle > cycle)
        to_cycle = cycle;
      if (to_cycle - from_cycle >= TIME_HISTORY - 8)
        from_cycle = to_cycle - TIME_HISTORY + 8;
      low = time_history[int'(from_cycle % TIME_HISTORY)] - tolerance_ns;
      high = time_history[int'(to_cycle % TIME_HISTORY)] + tolerance_ns;
      for (longint unsigned micro = low / 1000; micro <= high / 1000 && micro < low / 1000 + 4096; micro++)
        if (utc_text(micro) == seen)
          return 1'b1;
      return 1'b0;
    endfunction

    // SendingTime text to microseconds
    static function longint unsigned utc_micro(string text, ref bit valid);
      int fields[7];
      int widths[7] = '{4, 2, 2, 2, 2, 2, 6};
      int starts[7] = '{0, 4, 6, 9, 12, 15, 18};
      longint unsigned micro;
      valid = (text.len() == 24);
      for (int f = 0; f < 7 && valid; f++) begin
        fields[f] = 0;
        for (int i = starts[f]; i < starts[f] + widths[f]; i++) begin
          if (text[i] < "0" || text[i] > "9")
            valid = 1'b0;
          fields[f] = fields[f] * 10 + int'(text[i]) - 48;
        end
      end
      if (!valid || fields[1] < 1 || fields[1] > 12 || fields[2] < 1 || fields[2] > 31) begin
        valid = 1'b0;
        return 0;
      end
      micro = utc_ns(fields[0], fields[1], fields[2], fields[3], fields[4], fields[5], 0) / 1000
              + longint'(fields[6]);
      valid = (utc_text(micro) == text);
      return micro;
    endfunction

    // Stamped SendingTime bounds
    static function bit stamp_time_ok(string seen, longint unsigned accept_time, longint unsigned out_time,
                                      ref string reason);
      bit valid;
      longint unsigned micro = utc_micro(seen, valid);
      if (!valid) begin
        reason = "is no valid date and time";
        return 1'b0;
      end
      if (micro < accept_time / 1000) begin
        reason = $sformatf("is %0d us before time_ns %0d at the host_tx acceptance (%0d ns into its microsecond)",
                           accept_time / 1000 - micro, accept_time, accept_time % 1000);
        return 1'b0;
      end
      if (micro * 1000 > out_time + TIME_TOLERANCE_NS) begin
        reason = $sformatf("is %0d ns past time_ns %0d at tcp_tx, more than %0d ns", micro * 1000 - out_time,
                           out_time, TIME_TOLERANCE_NS);
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // ===========================================================================
    // Message builders
    // ===========================================================================

    static function string filler_text(int count);
      string letters = "ABCDEFGHIJKLMNOPQRSTUVWXYZabcdefghijklmnopqrstuvwxyz0123456789";
      string result = "";
      for (int i = 0; i < count; i++)
        result = {result, $sformatf("%c", letters[$urandom_range(letters.len() - 1, 0)])};
      return result;
    endfunction

    // Pad field of exactly count bytes (count 0 or at least 5)
    static function void append_pad(ref byte_q_t data, input int count);
      if (count >= 5) begin
        append_text(data, "58=");
        append_text(data, filler_text(count - 4));
        data.push_back(SOH);
      end
    endfunction

    static function void append_trailer(ref byte_q_t data, input int checksum);
      append_text(data, "10=");
      append_text(data, $sformatf("%03d", checksum));
      data.push_back(SOH);
    endfunction

    static function void set_body_length(ref byte_q_t data);
      write_digits(data, 12, data.size() - 24, 4);
    endfunction

    static function int checksum_of(byte_q_t data);
      return byte_sum(data, 0, data.size() - 7) % 256;
    endfunction

    // Outbound message with placeholder slots. The slots land at or after the
    // requested offsets; the actual offsets are returned.
    static function byte_q_t build_outbound(input int length, input string msg_type,
                                               inout int seq_slot, inout int time_slot,
                                               input int checksum_error);
      byte_q_t data;
      int free_bytes;
      int tail_pad;
      bit seq_first = (seq_slot <= time_slot);
      int first_target;
      int second_target;
      int first_pad;
      int second_pad;
      int first_size;
      int second_size;
      int used;
      string type_text = msg_type;

      if (length < 70 + msg_type.len() - 1)
        length = 70 + msg_type.len() - 1;
      if (length > MAX_MESSAGE_BYTES)
        length = MAX_MESSAGE_BYTES;
      used = 17 + 4 + type_text.len() + 13 + 28 + 7;
      free_bytes = length - used;
      if (free_bytes >= 1 && free_bytes <= 4) begin
        type_text = {type_text, filler_text(free_bytes)};
        free_bytes = 0;
      end

      // Place the two slot fields
      first_size = seq_first ? 13 : 28;
      second_size = seq_first ? 28 : 13;
      first_target = (seq_first ? seq_slot : time_slot) - 3;
      second_target = (seq_first ? time_slot : seq_slot) - 3;
      used = 17 + 4 + type_text.len();
      first_pad = first_target - used;
      if (first_pad < 0)
        first_pad = 0;
      if (first_pad > 0 && first_pad < 5)
        first_pad = 5;
      if (first_pad > free_bytes)
        first_pad = (free_bytes >= 5) ? free_bytes : 0;
      free_bytes -= first_pad;
      if (free_bytes > 0 && free_bytes < 5) begin
        first_pad += free_bytes;
        free_bytes = 0;
      end
      used += first_pad + first_size;
      second_pad = second_target - used;
      if (second_pad < 0)
        second_pad = 0;
      if (second_pad > 0 && second_pad < 5)
        second_pad = 5;
      if (second_pad > free_bytes)
        second_pad = (free_bytes >= 5) ? free_bytes : 0;
      free_bytes -= second_pad;
      if (free_bytes > 0 && free_bytes < 5) begin
        second_pad += free_bytes;
        free_bytes = 0;
      end
      tail_pad = free_bytes;

      // Assemble
      append_text(data, "8=FIX.4.4");
      data.push_back(SOH);
      append_text(data, "9=0000");
      data.push_back(SOH);
      append_text(data, "35=");
      append_text(data, type_text);
      data.push_back(SOH);
      for (int part = 0; part < 2; part++) begin
        bit is_seq = (part == 0) == seq_first;
        append_pad(data, part == 0 ? first_pad : second_pad);
        if (is_seq) begin
          append_text(data, "34=");
          seq_slot = data.size();
          append_text(data, $sformatf("%09d", $urandom_range(999999999, 0)));
        end else begin
          append_text(data, "52=");
          time_slot = data.size();
          append_text(data, $sformatf("%08d-%02d:%02d:%02d.%06d", $urandom_range(99999999, 0),
                                      $urandom_range(99, 0), $urandom_range(99, 0),
                                      $urandom_range(99, 0), $urandom_range(999999, 0)));
        end
        data.push_back(SOH);
      end
      append_pad(data, tail_pad);
      set_body_length(data);
      append_trailer(data, 0);
      write_digits(data, data.size() - 4, (checksum_of(data) + checksum_error) % 256, 3);
      return data;
    endfunction

    // Inbound message around a body of fields
    static function byte_q_t frame_inbound(byte_q_t body);
      byte_q_t data;
      append_text(data, "8=FIX.4.4");
      data.push_back(SOH);
      append_text(data, "9=0000");
      data.push_back(SOH);
      foreach (body[i])
        data.push_back(body[i]);
      set_body_length(data);
      append_trailer(data, 0);
      write_digits(data, data.size() - 4, checksum_of(data), 3);
      return data;
    endfunction

    // Inbound message from the exchange
    static function byte_q_t build_inbound(input string msg_type, input int form, input longint seq,
                                           input string extra, input int pad_bytes);
      byte_q_t body;
      append_text(body, "35=");
      append_text(body, msg_type);
      body.push_back(SOH);
      if (form == FORM_LATE)
        append_pad(body, 130);
      if (form != FORM_NONE) begin
        append_text(body, "34=");
        case (form)
          FORM_PLAIN: append_text(body, $sformatf("%0d", seq));
          FORM_LONG:  append_text(body, $sformatf("%010d", seq));
          default:    append_text(body, $sformatf("%09d", seq));
        endcase
        body.push_back(SOH);
      end
      append_text(body, "49=XCHG");
      body.push_back(SOH);
      append_text(body, "56=GW");
      body.push_back(SOH);
      append_text(body, extra);
      append_pad(body, pad_bytes);
      return frame_inbound(body);
    endfunction

    // Gap-fill header template of a session
    static function byte_q_t build_template(int session, int length);
      byte_q_t data;
      append_text(data, "8=FIX.4.4");
      data.push_back(SOH);
      append_text(data, "9=0000");
      data.push_back(SOH);
      append_text(data, "35=4");
      data.push_back(SOH);
      if (length >= 22 + 10) begin
        append_text(data, "49=");
        append_text(data, filler_text(length - 22 - 10 - 4 > 0 ? (length - 22 - 10 - 4) : 1));
        data.push_back(SOH);
      end
      while (data.size() < length - 4)
        append_text(data, "1");
      if (data.size() < length) begin
        while (data.size() < length - 1)
          append_text(data, "S");
        data.push_back(SOH);
      end
      while (data.size() > length)
        void'(data.pop_back());
      data[length - 1] = SOH;
      return data;
    endfunction


    static function host_item make_message(int session, int length, bit admin, string msg_type,
                                              int seq_slot, int time_slot, int checksum_error, bit prestamped);
      host_item item = new();
      item.opcode = OP_MESSAGE;
      item.session = session;
      item.seq_slot = seq_slot;
      item.time_slot = time_slot;
      item.data = build_outbound(length, msg_type, item.seq_slot, item.time_slot,
                                 (checksum_error > 0) ? checksum_error : 0);
      if (checksum_error < 0)
        for (int i = item.data.size() - 4; i < item.data.size() - 1; i++)
          item.data[i] = 8'(8'h30 + $urandom_range(15, 0));
      item.admin = admin;
      item.prestamped = prestamped;
      item.user = '0;
      item.user[7:0] = 8'(session);
      item.user[18:8] = 11'(item.data.size());
      item.user[28:19] = 10'(item.seq_slot);
      item.user[38:29] = 10'(item.time_slot);
      item.user[39] = admin;
      item.user[41:40] = 2'(OP_MESSAGE);
      item.user[42] = prestamped;
      return item;
    endfunction

    // One-beat message, too short for the slots, which point past its end
    static function host_item make_short(int session, int length);
      host_item item = new();
      append_text(item.data, "8=FIX.4.4");
      item.data.push_back(SOH);
      append_text(item.data, "9=0000");
      item.data.push_back(SOH);
      append_text(item.data, "35=");
      append_text(item.data, filler_text(length - 28));
      item.data.push_back(SOH);
      set_body_length(item.data);
      append_trailer(item.data, 0);
      write_digits(item.data, item.data.size() - 4, checksum_of(item.data), 3);
      item.opcode = OP_MESSAGE;
      item.session = session;
      item.seq_slot = 1000;
      item.time_slot = 960;
      item.user = '0;
      item.user[7:0] = 8'(session);
      item.user[18:8] = 11'(item.data.size());
      item.user[28:19] = 10'(item.seq_slot);
      item.user[38:29] = 10'(item.time_slot);
      item.user[41:40] = 2'(OP_MESSAGE);
      return item;
    endfunction

    static function host_item make_counter_set(int session, longint out_seq, longint in_seq);
      host_item item = new();
      item.opcode = OP_COUNTER_SET;
      item.session = session;
      item.out_seq = out_seq;
      item.in_seq = in_seq;
      for (int i = 0; i < 32; i++)
        item.data.push_back(8'($urandom()));
      for (int i = 0; i < 5; i++) begin
        logic [35:0] out_bcd = to_bcd(out_seq);
        logic [35:0] in_bcd = to_bcd(in_seq);
        item.data[i] = (i == 4) ? {item.data[i][7:4], out_bcd[35:32]} : out_bcd[8*i +: 8];
        item.data[8 + i] = (i == 4) ? {item.data[8 + i][7:4], in_bcd[35:32]} : in_bcd[8*i +: 8];
      end
      item.user = '0;
      item.user[7:0] = 8'(session);
      item.user[18:8] = 11'd32;
      item.user[41:40] = 2'(OP_COUNTER_SET);
      return item;
    endfunction

    static function host_item make_template(int session, int length);
      host_item item = new();
      item.opcode = OP_TEMPLATE;
      item.session = session;
      item.data = build_template(session, length);
      while (item.data.size() < 64)
        item.data.push_back(8'($urandom()));
      item.user = '0;
      item.user[7:0] = 8'(session);
      item.user[18:8] = 11'(length);
      item.user[41:40] = 2'(OP_TEMPLATE);
      return item;
    endfunction

    static function host_item make_reserved(int session, int length);
      host_item item = new();
      item.opcode = OP_RESERVED;
      item.session = session;
      for (int i = 0; i < length; i++)
        item.data.push_back(8'($urandom()));
      item.user = '0;
      item.user[7:0] = 8'(session);
      item.user[18:8] = 11'(length);
      item.user[41:40] = 2'(OP_RESERVED);
      return item;
    endfunction


    // ===========================================================================
    // Model state changes
    // ===========================================================================
    // Core reset asserted: in-flight work is lost, counters of sessions with
    // work in flight become unknown, event counts restart
    static function void reset_core();
      core_reset_active = 1'b1;
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < inbound_queue[s].size(); i++)
          in_known[inbound_queue[s][i].session] = 1'b0;
        entries[s].delete();
        count_stamped[s] = 0;
        count_verified[s] = 0;
        count_seq_errors[s] = 0;
        count_resend_requests[s] = 0;
        count_referrals[s] = 0;
        count_gap_fills[s] = 0;
        count_resent[s] = 0;
      end
      for (int session = 0; session < SESSIONS; session++) begin
        if (pending_first[session].size() > 0)
          out_known[session] = 1'b0;
        mark_entry[session] = -1;
        session_held[session] = 1'b0;
      end
    endfunction

    // Core reset released: positions and entry pointers restart at 0
    static function void flush_lost();
      core_reset_active = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < inbound_queue[s].size(); i++)
          in_known[inbound_queue[s][i].session] = 1'b0;
        inbound_queue[s].delete();
        write_total[s] = 0;
        next_entry[s] = 0;
        last_live_number[s] = -1;
      end
      for (int session = 0; session < SESSIONS; session++) begin
        if (pending_first[session].size() > 0)
          out_known[session] = 1'b0;
        pending_first[session].delete();
        requests[session].delete();
        last_first_sent[session] = -1;
      end
    endfunction

    // Give up on what did not drain, so that later steps are checked afresh
    static function void abandon();
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < inbound_queue[s].size(); i++)
          in_known[inbound_queue[s][i].session] = 1'b0;
        inbound_queue[s].delete();
      end
      for (int session = 0; session < SESSIONS; session++) begin
        if (pending_first[session].size() > 0)
          out_known[session] = 1'b0;
        pending_first[session].delete();
        requests[session].delete();
      end
    endfunction

    static function void init();
      for (int session = 0; session < SESSIONS; session++) begin
        out_known[session] = 1'b0;
        in_known[session] = 1'b0;
        template_length[session] = 0;
        last_first_sent[session] = -1;
      end
      reset_core();
      flush_lost();
    endfunction

    // ===========================================================================
    // Index window rules
    // ===========================================================================

    static function bit entry_in_window(int slice, longint number);
      return number >= next_entry[slice] - INDEX_DEPTH && number < next_entry[slice];
    endfunction

    // Writer position rounded up to a whole beat
    static function longint write_position(int slice);
      return (write_total[slice] + 31) / 32 * 32;
    endfunction

    static function bit entry_intact(int slice, live_entry entry);
      return write_position(slice) - entry.start <= RING_BYTES;
    endfunction

    static function bit entry_usable(int slice, live_entry entry);
      return entry_in_window(slice, entry.number) && entry_intact(slice, entry)
             && entry.number >= mark_entry[entry.session];
    endfunction

    // Oldest usable entry of a session, null when none
    static function live_entry oldest_usable(int session);
      int slice = session / 64;
      for (int i = 0; i < entries[slice].size(); i++)
        if (entries[slice][i].session == session && entry_usable(slice, entries[slice][i]))
          return entries[slice][i];
      return null;
    endfunction

    static function live_entry find_entry(int session, longint seq);
      int slice = session / 64;
      for (int i = entries[slice].size() - 1; i >= 0; i--)
        if (entries[slice][i].session == session && entries[slice][i].seq == seq
            && entries[slice][i].number >= mark_entry[session])
          return entries[slice][i];
      return null;
    endfunction

    // Keep the record bounded
    static function void prune_entries(int slice);
      while (entries[slice].size() > 2 * INDEX_DEPTH + 64 && entries[slice][0].observed)
        void'(entries[slice].pop_front());
    endfunction

    // ===========================================================================
    // Host transmit side
    // ===========================================================================

    static function void host_accept(host_item item);
      int slice = item.session / 64;
      live_entry entry;

      // A transfer taken as a core reset starts is lost
      if (core_reset_active) begin
        if (item.opcode == OP_MESSAGE || item.opcode == OP_COUNTER_SET)
          out_known[item.session] = 1'b0;
        if (item.opcode == OP_COUNTER_SET)
          in_known[item.session] = 1'b0;
        return;
      end
      case (item.opcode)
        OP_MESSAGE: begin
          entry = new();
          entry.seq_unknown = !out_known[item.session];
          if (entry.seq_unknown)
            note($sformatf("session %0d stamps from a counter the bench does not know", item.session));
          entry.slice = slice;
          entry.session = item.session;
          entry.seq = out_seq[item.session];
          entry.number = next_entry[slice];
          entry.start = write_total[slice];
          entry.length = item.data.size();
          entry.admin = item.admin;
          entry.prestamped = item.prestamped;
          entry.seq_slot = item.seq_slot;
          entry.time_slot = item.time_slot;
          entry.host_bytes = item.data;
          entry.accept_cycle = item.accept_cycle;
          entry.accept_time = item.accept_time;
          entry.expect_held = item.expect_held;
          if (protect_session >= 0 && slice == protect_session / 64)
            protect_distance(slice);
          entry.probe = item.probe;
          out_seq[item.session] = seq_next(out_seq[item.session]);
          next_entry[slice]++;
          write_total[slice] += entry.length;
          entries[slice].push_back(entry);
          pending_first[item.session].push_back(entry);
          count_stamped[slice]++;
          prune_entries(slice);
        end
        OP_COUNTER_SET: begin
          out_seq[item.session] = item.out_seq;
          in_seq[item.session] = item.in_seq;
          out_known[item.session] = 1'b1;
          in_known[item.session] = (cycle - inbound_cycle[item.session] >= COUNTER_SET_SETTLE);
          note($sformatf("session %0d counter set to %0d and %0d", item.session, item.out_seq, item.in_seq));
        counter_set_cycle[item.session] = cycle;
          mark_entry[item.session] = next_entry[slice];
        end
        OP_TEMPLATE: begin
          template_length[item.session] = int'(item.user[18:8]);
          template_bytes[item.session] = item.data;
        end
        default: ;
      endcase
    endfunction

    // Writer ahead of the oldest held-back message
    static function void protect_distance(int slice);
      longint distance;
      foreach (pending_first[protect_session][i])
        if (pending_first[protect_session][i].expect_held) begin
          distance = write_position(slice) - pending_first[protect_session][i].start;
          checks++;
          if (distance > protect_max)
            protect_max = distance;
          if (distance > GRANT_LIMIT)
            fail($sformatf("session %0d seq %0d, still to be sent as a first send, lies %0d bytes behind the writer, beyond %0d",
                           protect_session, pending_first[protect_session][i].seq, distance, GRANT_LIMIT));
          break;
        end
    endfunction

    // Stamped bytes of a live message, SendingTime taken from what was seen
    static function byte_q_t stamped_bytes(live_entry entry, byte_q_t seen);
      byte_q_t data = entry.host_bytes;
      bit seq_inside = entry.seq_slot + 9 <= data.size();
      bit time_inside = entry.time_slot + 24 <= data.size();
      int old_sum = 0;
      int new_sum = 0;
      longint checksum = read_digits(data, data.size() - 4, 3);
      if (seq_inside) begin
        old_sum += byte_sum(data, entry.seq_slot, 9);
        write_digits(data, entry.seq_slot, entry.seq, 9);
        new_sum += byte_sum(data, entry.seq_slot, 9);
      end
      if (time_inside) begin
        old_sum += byte_sum(data, entry.time_slot, 24);
        for (int i = 0; i < 24; i++)
          data[entry.time_slot + i] = (entry.time_slot + i < seen.size()) ? seen[entry.time_slot + i] : 8'h00;
        new_sum += byte_sum(data, entry.time_slot, 24);
      end
      if (data.size() >= CHECKSUM_MIN_BYTES)
        write_digits(data, data.size() - 4, ((checksum + new_sum - old_sum) % 256 + 256) % 256, 3);
      return data;
    endfunction

    static function bit compare_bytes(byte_q_t expected, byte_q_t seen, string what);
      checks++;
      if (expected.size() != seen.size()) begin
        fail($sformatf("%s length expected %0d seen %0d", what, expected.size(), seen.size()));
        return 1'b0;
      end
      foreach (expected[i])
        if (expected[i] != seen[i]) begin
          int from = (i > 12) ? i - 12 : 0;
          fail($sformatf("%s byte %0d expected 0x%02x seen 0x%02x (expected '%s' seen '%s')", what, i,
                         expected[i], seen[i], bytes_text(expected, from, 40), bytes_text(seen, from, 40)));
          return 1'b0;
        end
      return 1'b1;
    endfunction

    static function string time_field(byte_q_t data, int at);
      string text = "";
      for (int i = 0; i < 24; i++)
        text = {text, $sformatf("%c", (at + i < data.size()) ? data[at + i] : 8'h20)};
      return text;
    endfunction

    // ===========================================================================
    // TCP transmit side
    // ===========================================================================

    static function void check_first_send(int slice, byte_q_t data, logic [63:0] user,
                                             longint first_cycle, longint unsigned first_time, bit uncontended);
      int session = int'(user[7:0]);
      live_entry entry;
      byte_q_t expected;
      string what;
      string reason;

      if (pending_first[session].size() == 0) begin
        fail($sformatf("tcp%0d_tx unexpected message session %0d seq %0d held=%0d '%s'", slice, session,
                       from_bcd(user[59:24]), user[23], bytes_text(data, 0, 60)));
        return;
      end
      entry = pending_first[session].pop_front();
      entry.observed = 1'b1;

      // Take up the numbering where the bench lost it
      if (entry.seq_unknown) begin
        longint seq = from_bcd(user[59:24]);
        entry.seq = seq;
        entry.seq_unknown = 1'b0;
        for (int i = 0; i < pending_first[session].size() && pending_first[session][i].seq_unknown; i++) begin
          seq = seq_next(seq);
          pending_first[session][i].seq = seq;
          pending_first[session][i].seq_unknown = 1'b0;
        end
        if (!out_known[session]) begin
          out_seq[session] = seq_next(seq);
          out_known[session] = 1'b1;
        end
      end
      entry.out_cycle = first_cycle;
      entry.held_send = user[23];
      what = $sformatf("tcp%0d_tx session %0d seq %0d", slice, session, entry.seq);
      checks++;
      if (entry.expect_held && !user[23])
        fail($sformatf("%s sent live, though an engine held the session before it reached the egress", what));

      // Per-slice order of direct live traffic
      if (!user[23]) begin
        if (entry.number <= last_live_number[slice])
          fail($sformatf("%s left out of order (entry %0d after %0d)", what, entry.number,
                         last_live_number[slice]));
        last_live_number[slice] = entry.number;
      end

      // Bytes
      entry.sent_time = time_field(data, entry.time_slot);
      checks++;
      if (entry.time_slot + 24 <= data.size()
          && !stamp_time_ok(entry.sent_time, entry.accept_time, first_time, reason)) begin
        time_misses++;
        if (time_misses <= TIME_MISSES_SHOWN)
          fail($sformatf("%s SendingTime '%s' %s (accepted at cycle %0d, left at cycle %0d)", what, entry.sent_time,
                         reason, entry.accept_cycle, first_cycle));
        else
          errors++;
      end
      expected = stamped_bytes(entry, data);
      void'(compare_bytes(expected, data, what));
      entry.wire_bytes = data;

      // Descriptor
      expect_int(entry.session % 64, user[5:0], {what, " tuser session"});
      expect_int(slice, user[7:6], {what, " tuser slice"});
      expect_int(entry.length, user[18:8], {what, " tuser length"});
      expect_int(entry.admin, user[19], {what, " tuser admin"});
      expect_int(0, user[20], {what, " tuser resend"});
      expect_int(0, user[21], {what, " tuser gap fill"});
      expect_int(user[23] ? 0 : entry.prestamped, user[22], {what, " tuser pre-stamped"});
      expect_int(entry.seq, from_bcd(user[59:24]), {what, " tuser MsgSeqNum"});
      expect_int(0, user[63:60], {what, " tuser reserved"});
      if (user[23] && !session_held[session])
        fail($sformatf("%s marked as held back with no resend request of the session", what));
      if (!user[23] && requests[session].size() == 0)
        session_held[session] = 1'b0;

      // Order against a replay of the same session
      if (requests[session].size() > 0 && requests[session][0].started && !requests[session][0].complete) begin
        if (!user[23])
          fail($sformatf("%s sent live while a replay of the session is open (next replay seq %0d)", what,
                         requests[session][0].next_seq));
        requests[session][0].wire_closed = 1'b1;
      end
      if (last_first_sent[session] >= 0 && entry.seq != seq_next(last_first_sent[session]))
        note($sformatf("%s follows first send %0d after a counter set", what, last_first_sent[session]));
      last_first_sent[session] = entry.seq;

      // Latency
      if (entry.probe && uncontended) begin
        longint latency = first_cycle - entry.accept_cycle;
        live_latency_count++;
        if (latency > live_latency_max)
          live_latency_max = latency;
        if (latency > live_latency_slice[slice])
          live_latency_slice[slice] = latency;
      end
    endfunction

    // Expected resend of an application message
    static function byte_q_t resend_bytes(live_entry entry, byte_q_t seen, ref int time_at, ref bit found);
      byte_q_t original = entry.wire_bytes;
      byte_q_t data;
      int field = -1;
      int insert_at;
      found = 1'b0;
      for (int i = 0; i + 3 < 128 && i + 3 < original.size(); i++)
        if (original[i] == SOH && original[i + 1] == "5" && original[i + 2] == "2" && original[i + 3] == "=") begin
          field = i + 4;
          break;
        end
      if (field < 0)
        return data;
      found = 1'b1;
      time_at = field;
      insert_at = field + 25;
      for (int i = 0; i < insert_at; i++)
        data.push_back(original[i]);
      append_text(data, "43=Y");
      data.push_back(SOH);
      append_text(data, "122=");
      for (int i = 0; i < 24; i++)
        data.push_back(original[field + i]);
      data.push_back(SOH);
      for (int i = insert_at; i < original.size(); i++)
        data.push_back(original[i]);
      write_digits(data, 12, (read_digits(original, 12, 4) + POSSDUP_BYTES) % 10000, 4);
      for (int i = 0; i < 24; i++)
        data[field + i] = (field + i < seen.size()) ? seen[field + i] : 8'h00;
      write_digits(data, data.size() - 4,
                   ((read_digits(original, original.size() - 4, 3) + byte_sum(data, 0, data.size() - 7)
                     - byte_sum(original, 0, original.size() - 7)) % 256 + 256) % 256, 3);
      return data;
    endfunction

    static function byte_q_t gap_fill_bytes(int session, longint seq, longint new_seq, string original_time,
                                               byte_q_t seen);
      byte_q_t data;
      int length = template_length[session];
      for (int i = 0; i < length; i++)
        data.push_back(template_bytes[session][i]);
      append_text(data, "34=");
      append_text(data, $sformatf("%09d", seq));
      data.push_back(SOH);
      append_text(data, "43=Y");
      data.push_back(SOH);
      append_text(data, "52=");
      for (int i = 0; i < 24; i++)
        data.push_back((length + 21 + i < seen.size()) ? seen[length + 21 + i] : 8'h00);
      data.push_back(SOH);
      append_text(data, "122=");
      append_text(data, original_time);
      data.push_back(SOH);
      append_text(data, "123=Y");
      data.push_back(SOH);
      append_text(data, "36=");
      append_text(data, $sformatf("%09d", new_seq));
      data.push_back(SOH);
      append_trailer(data, 0);
      write_digits(data, 12, length + GAP_FILL_BYTES - 17 - 7, 4);
      write_digits(data, data.size() - 4, checksum_of(data), 3);
      return data;
    endfunction

    // A request whose range held no message sent before it arrived may end
    // with nothing on the wire: the engine serves no entry and refers nothing
    static function bit may_end_silently(resend_request request);
      return !request.started && !request.referred
             && (request.sent_last < 0 || seq_below(request.sent_last, request.begin_seq))
             && (request.expected_reason == REASON_ANY
                 || request.expected_reason == 0 && seq_below(request.expected_last, request.begin_seq));
    endfunction

    static function int silent_candidates();
      int count = 0;
      for (int session = 0; session < SESSIONS; session++)
        for (int i = 0; i < requests[session].size(); i++)
          if (may_end_silently(requests[session][i]))
            count++;
      return count;
    endfunction

    static function void drop_silent(int session, longint seq);
      while (requests[session].size() > 1 && may_end_silently(requests[session][0])
             && requests[session][0].begin_seq != seq) begin
        note($sformatf("session %0d request %0d..%0d ended with nothing to replay", session,
                       requests[session][0].begin_seq, requests[session][0].end_seq));
        void'(requests[session].pop_front());
      end
    endfunction

    static function void close_silent();
      for (int session = 0; session < SESSIONS; session++)
        while (requests[session].size() > 0 && may_end_silently(requests[session][0])) begin
          note($sformatf("session %0d request %0d..%0d ended with nothing to replay", session,
                         requests[session][0].begin_seq, requests[session][0].end_seq));
          void'(requests[session].pop_front());
        end
    endfunction

    // Close a request once its range is covered
    static function void request_progress(resend_request request);
      if (request.referred && request.next_seq == request.referral_begin)
        request.complete = 1'b1;
      if (request.started && !request.referred && request.last_seq >= 0
          && seq_below(request.last_seq, request.next_seq))
        request.complete = 1'b1;
      if (request.complete) begin
        string what = $sformatf("session %0d request %0d..%0d", request.session, request.begin_seq,
                                request.end_seq);
        if (request.expected_reason == REASON_FREE) begin
          if (request.reason == 0 && !seq_same(request.next_seq - 1, request.expected_last))
            fail($sformatf("%s replayed up to %0d, expected up to %0d", what, seq_previous(request.next_seq),
                           request.expected_last));
          else if (request.reason != 0 && !(request.reason == REASON_OVERWRITTEN
                                            && !seq_below(request.referral_begin, request.free_from)))
            fail($sformatf("%s referred from %0d with reason %0d, but only a reason 3 referral from %0d on is allowed",
                           what, request.referral_begin, request.reason, request.free_from));
        end else if (request.expected_reason >= 0) begin
          if (request.reason != request.expected_reason)
            fail($sformatf("%s closed with reason %0d, expected %0d", what, request.reason,
                           request.expected_reason));
          else if (!seq_same(request.next_seq - 1, request.expected_last))
            fail($sformatf("%s replayed up to %0d, expected up to %0d", what, seq_previous(request.next_seq),
                           request.expected_last));
        end
        void'(requests[request.session].pop_front());
      end
    endfunction

    static function void check_replay(int slice, byte_q_t data, logic [63:0] user, longint first_cycle);
      int session = int'(user[7:0]);
      longint seq = from_bcd(user[59:24]);
      bit gap_fill = user[21];
      resend_request request;
      live_entry entry;
      byte_q_t expected;
      string what = $sformatf("tcp%0d_tx %s session %0d seq %0d", slice, gap_fill ? "gap fill" : "resend",
                              session, seq);
      int time_at;
      bit found;

      expect_int(slice, user[7:6], {what, " tuser slice"});
      expect_int(data.size(), user[18:8], {what, " tuser length"});
      expect_int(gap_fill, user[19], {what, " tuser admin"});
      expect_int(1, user[20], {what, " tuser resend"});
      expect_int(0, user[22], {what, " tuser pre-stamped"});
      expect_int(0, user[23], {what, " tuser first send"});
      expect_int(0, user[63:60], {what, " tuser reserved"});
      drop_silent(session, seq);
      if (requests[session].size() == 0) begin
        fail($sformatf("%s with no open resend request", what));
        return;
      end
      request = requests[session][0];
      if (!request.started) begin
        request.started = 1'b1;
        request.next_seq = request.begin_seq;
        request.last_seq = (request.end_seq == 0 || last_first_sent[session] < 0
                            || seq_below(last_first_sent[session], request.end_seq))
                         ? last_first_sent[session] : request.end_seq;
      end
      if (request.wire_closed)
        fail($sformatf("%s after a first send of the session ended the replay", what));
      if (seq != request.next_seq) begin
        fail($sformatf("%s out of order, expected seq %0d", what, request.next_seq));
        request.next_seq = seq;
      end
      if (request.referred && !seq_below(seq, request.referral_begin))
        fail($sformatf("%s inside the range referred from %0d", what, request.referral_begin));
      if (request.last_seq < 0 || seq_below(request.last_seq, seq))
        fail($sformatf("%s beyond the last message sent (%0d)", what, request.last_seq));

      entry = find_entry(session, seq);
      if (entry == null || !entry.observed) begin
        fail($sformatf("%s of a message the bench never saw sent", what));
        request.next_seq = seq_next(seq);
        request_progress(request);
        return;
      end

      if (!gap_fill) begin
        if (entry.admin)
          fail($sformatf("%s resends an administrative message", what));
        expected = resend_bytes(entry, data, time_at, found);
        if (!found) begin
          fail($sformatf("%s resent although SendingTime is past byte 128", what));
          return;
        end
        if (!time_acceptable(time_field(data, time_at), request.sent_cycle, first_cycle))
          fail($sformatf("%s new SendingTime '%s' is no time bus value of cycles %0d..%0d", what,
                         time_field(data, time_at), request.sent_cycle, first_cycle));
        void'(compare_bytes(expected, data, what));
        request.next_seq = seq_next(seq);
        request.after_gap_fill = 1'b0;
        count_resent[slice]++;
      end else begin
        longint last_admin = seq;
        live_entry next;
        longint new_seq;
        int length = template_length[session];
        if (length == 0) begin
          fail($sformatf("%s for a session with no template", what));
          return;
        end
        new_seq = (data.size() >= length + 84 + 9) ? read_digits(data, length + 84, 9) : 0;
        if (!entry.admin)
          fail($sformatf("%s replaces application message %0d", what, seq));
        for (longint s = seq, n = 0; seq_below(s, new_seq) && !seq_below(request.last_seq, s) && n < INDEX_DEPTH;
             s = seq_next(s), n++) begin
          next = find_entry(session, s);
          if (next == null || !next.admin) begin
            fail($sformatf("%s NewSeqNo %0d covers application or unknown message %0d", what, new_seq, s));
            break;
          end
          last_admin = s;
        end
        if (request.after_gap_fill)
          fail($sformatf("%s follows another gap fill, so one run got two", what));
        expected = gap_fill_bytes(session, seq, new_seq, entry.sent_time, data);
        if (!time_acceptable(time_field(data, length + 21), request.sent_cycle, first_cycle))
          fail($sformatf("%s SendingTime '%s' is no time bus value of cycles %0d..%0d", what,
                         time_field(data, length + 21), request.sent_cycle, first_cycle));
        void'(compare_bytes(expected, data, what));
        request.next_seq = new_seq;
        request.after_gap_fill = 1'b1;
        count_gap_fills[slice]++;
      end
      request_progress(request);
    endfunction

    static function void tcp_transmit(int slice, byte_q_t data, logic [63:0] user, longint first_cycle,
                                      longint unsigned first_time, bit uncontended);
      tcp_messages[slice]++;
      if (user[21] || user[20])
        check_replay(slice, data, user, first_cycle);
      else if (user[23] && (user[22] || user[21]))
        fail($sformatf("tcp%0d_tx first send with descriptor 0x%016x", slice, user));
      else
        check_first_send(slice, data, user, first_cycle, first_time, uncontended);
    endfunction

    // ===========================================================================
    // Inbound side
    // ===========================================================================

    // First well-formed field of a tag in bytes 0 to 127: SOH, tag, '=', one to
    // nine digits and SOH. Returns -1 when there is none.
    static function longint tag_value(byte_q_t data, string tag);
      string text = tag_text(data, tag);
      return (text.len() == 0) ? -1 : longint'(text.atoi());
    endfunction

    // Digits of that field, empty when there is none
    static function string tag_text(byte_q_t data, string tag);
      int limit = (data.size() < 128) ? data.size() : 128;
      for (int i = 0; i + tag.len() + 3 < limit; i++) begin
        bit match = (data[i] == SOH);
        int at;
        string text = "";
        for (int k = 0; k < tag.len() && match; k++)
          if (data[i + 1 + k] != byte'(tag[k]))
            match = 1'b0;
        if (match && data[i + 1 + tag.len()] == "=") begin
          at = i + 2 + tag.len();
          while (at < limit && data[at] >= "0" && data[at] <= "9" && text.len() < 10) begin
            text = {text, $sformatf("%c", data[at])};
            at++;
          end
          if (text.len() >= 1 && text.len() <= 9 && at < limit && data[at] == SOH)
            return text;
        end
      end
      return "";
    endfunction

    static function inbound_expect inbound_sent(int slice, tcp_item item, ref bit is_request,
                                                ref longint begin_seq, ref longint end_seq);
      inbound_expect expected = new();
      longint seq;
      int session = int'(item.user[7:0]);
      if (core_reset_active) begin
        in_known[session] = 1'b0;
        is_request = 1'b0;
        return expected;
      end
      expected.slice = slice;
      expected.session = session;
      expected.data = item.data;
      seq = tag_value(item.data, "34");
      expected.has_seq = (seq >= 0);
      expected.seq = expected.has_seq ? seq : 0;

      inbound_cycle[session] = cycle;

      // Status against the expected value
      if (!in_known[session] || cycle - counter_set_cycle[session] < COUNTER_SET_SETTLE) begin
        note($sformatf("session %0d inbound %0d has an unknown status", session, seq));
        expected.status = -1;
        in_known[session] = 1'b0;
      end else if (!expected.has_seq)
        expected.status = STATUS_NO_SEQ;
      else if (seq == in_seq[session])
        expected.status = STATUS_EXPECTED;
      else if (seq > in_seq[session])
        expected.status = STATUS_HIGH;
      else
        expected.status = STATUS_LOW;
      if (expected.status == STATUS_EXPECTED || expected.status == STATUS_HIGH)
        in_seq[session] = seq_next(seq);

      // ResendRequest decode
      begin_seq = tag_value(item.data, "7");
      end_seq = tag_value(item.data, "16");
      is_request = (tag_text(item.data, "35") == "2") && begin_seq >= 0 && end_seq >= 0;
      expected.resend_request = is_request;
      count_verified[slice]++;
      if (expected.status > STATUS_EXPECTED)
        count_seq_errors[slice]++;
      if (is_request)
        count_resend_requests[slice]++;
      inbound_queue[slice].push_back(expected);
      return expected;
    endfunction

    static function resend_request add_request(int slice, tcp_item item, longint begin_seq, longint end_seq);
      resend_request request = new();
      request.slice = slice;
      request.session = item.session;
      request.begin_seq = begin_seq;
      request.end_seq = end_seq;
      request.sent_cycle = item.sent_cycle;
      request.expected_reason = item.expected_reason;
      request.expected_last = item.expected_last;
      request.free_from = item.free_from;
      session_held[item.session] = 1'b1;
      request.sent_last = last_first_sent[item.session];
      request.last_seq = -1;
      requests[item.session].push_back(request);
      return request;
    endfunction

    static function void check_referral(int slice, byte_q_t data, logic [255:0] beat, logic [63:0] user);
      int session = int'(user[7:0]);
      longint begin_seq = from_bcd(beat[35:0]);
      longint end_seq = from_bcd(beat[71:36]);
      int reason = int'(beat[79:72]);
      resend_request request;
      string what = $sformatf("host_rx referral session %0d %0d..%0d reason %0d", session, begin_seq, end_seq,
                              reason);
      count_referrals[slice]++;
      expect_int(10, data.size(), {what, " length"});
      expect_int(10, user[18:8], {what, " tuser length"});
      expect_int(0, user[59:24], {what, " tuser MsgSeqNum"});
      expect_int(0, user[63:60], {what, " tuser reserved"});
      if (reason < 1 || reason > 4)
        fail($sformatf("%s reason code out of range", what));
      drop_silent(session, begin_seq);
      if (requests[session].size() == 0) begin
        fail($sformatf("%s with no open resend request", what));
        return;
      end
      request = requests[session][0];
      if (request.referred)
        fail($sformatf("%s is a second referral of one request", what));
      expect_int(request.end_seq, end_seq, {what, " EndSeqNo"});
      request.referred = 1'b1;
      request.referral_begin = begin_seq;
      request.reason = reason;
      if (reason == REASON_BELOW_RING || reason == REASON_NO_MESSAGE) begin
        if (request.started)
          fail($sformatf("%s refers a whole request after replaying part of it", what));
        expect_int(request.begin_seq, begin_seq, {what, " BeginSeqNo of a whole referral"});
        request.next_seq = begin_seq;
      end else begin
        if (!request.started) begin
          request.next_seq = request.begin_seq;
          if (begin_seq != request.begin_seq)
            note($sformatf("%s arrived ahead of its replayed part", what));
        end
        if (seq_below(begin_seq, request.next_seq))
          fail($sformatf("%s begins inside the replayed part (next %0d)", what, request.next_seq));
      end
      request_progress(request);
    endfunction

    static function void host_receive(byte_q_t data, logic [255:0] first_beat, logic [63:0] user, longint first_cycle);
      int slice = int'(user[7:6]);
      int kind = int'(user[20:19]);
      inbound_expect expected;
      string what;
      host_rx_messages++;
      if (kind == 1) begin
        check_referral(slice, data, first_beat, user);
        return;
      end
      what = $sformatf("host_rx inbound slice %0d session %0d", slice, user[7:0]);
      if (kind != 0) begin
        fail($sformatf("%s kind %0d is reserved", what, kind));
        return;
      end
      if (inbound_queue[slice].size() == 0) begin
        fail($sformatf("%s unexpected '%s'", what, bytes_text(data, 0, 60)));
        return;
      end
      expected = inbound_queue[slice].pop_front();
      what = $sformatf("%s seq %0d", what, expected.seq);
      void'(compare_bytes(expected.data, data, what));
      expect_int(expected.session, user[7:0], {what, " tuser session"});
      expect_int(data.size(), user[18:8], {what, " tuser length"});
      if (expected.status >= 0)
        expect_int(expected.status, user[22:21], {what, " tuser status"});
      else if (user[22:21] != STATUS_EXPECTED)
        count_seq_errors[slice]++;
      expect_int(expected.resend_request, user[23], {what, " tuser resend request"});
      expect_int(expected.has_seq ? expected.seq : 0, from_bcd(user[59:24]), {what, " tuser MsgSeqNum"});
      expect_int(0, user[63:60], {what, " tuser reserved"});
    endfunction

    // ===========================================================================
    // Stimulus
    // ===========================================================================

    static function void queue_live(int session, int length, bit admin = 1'b0, int seq_slot = -1,
                                    int time_slot = -1, int checksum_error = 0, bit prestamped = 1'b0,
                                    bit probe = 1'b0);
      host_item item;
      if (seq_slot < 0)
        seq_slot = $urandom_range(100, 22);
      if (time_slot < 0)
        time_slot = $urandom_range(96, 22);
      item = make_message(session, length, admin,
                          admin ? admin_types[$urandom_range(3, 0)] : app_types[$urandom_range(3, 0)],
                          seq_slot, time_slot, checksum_error, prestamped);
      item.probe = probe;
      host_queue.push_back(item);
    endfunction

    static function void queue_short(int session, int length);
      host_queue.push_back(make_short(session, length));
    endfunction

    static function void queue_counter_set(int session, longint out_value, longint in_value);
      host_queue.push_back(make_counter_set(session, out_value, in_value));
      exchange_seq[session] = in_value;
    endfunction

    static function void queue_inbound(int session, int seq_offset, int form, int pad_bytes, string msg_type);
      tcp_item item = new();
      longint seq = exchange_seq[session] + seq_offset;
      item.session = session;
      item.data = build_inbound(msg_type, form, seq, "", pad_bytes);
      item.user = '0;
      item.user[7:0] = 8'(session);
      item.user[18:8] = 11'(item.data.size());
      tcp_rx_queue[session / 64].push_back(item);
      if ((form == FORM_PADDED || form == FORM_PLAIN) && seq_offset >= 0)
        exchange_seq[session] = seq + 1;
    endfunction

    // Inbound message of prepared fields; a ResendRequest among them is expected to close as given
    static function void queue_inbound_body(int session, byte_q_t body, int expected_reason = REASON_ANY,
                                            longint expected_last = -2);
      tcp_item item = new();
      item.session = session;
      item.data = frame_inbound(body);
      item.user = '0;
      item.user[7:0] = 8'(session);
      item.user[18:8] = 11'(item.data.size());
      item.expected_reason = expected_reason;
      item.expected_last = expected_last;
      tcp_rx_queue[session / 64].push_back(item);
    endfunction

    static function void queue_request(int session, longint begin_seq, longint end_seq, int expected_reason,
                                       longint expected_last, longint free_from = -1);
      tcp_item item = new();
      string fields = $sformatf("7=%0d%c16=%0d%c", begin_seq, SOH, end_seq, SOH);
      item.session = session;
      item.data = build_inbound("2", $urandom_range(1, 0) ? FORM_PADDED : FORM_PLAIN, exchange_seq[session], fields, 0);
      item.user = '0;
      item.user[7:0] = 8'(session);
      item.user[18:8] = 11'(item.data.size());
      item.expected_reason = expected_reason;
      item.expected_last = expected_last;
      item.free_from = free_from;
      tcp_rx_queue[session / 64].push_back(item);
      exchange_seq[session]++;
    endfunction

    // Expected outcome of a request with the design idle. Messages between the
    // grant limit and the end of the ring may be resent or referred.
    static function void queue_request_checked(int session, longint begin_seq, longint end_seq);
      int slice = session / 64;
      live_entry oldest = oldest_usable(session);
      longint last = last_first_sent[session];
      longint free_from = -1;
      if (end_seq != 0 && last >= 0 && seq_below(end_seq, last))
        last = end_seq;
      if (oldest == null) begin
        queue_request(session, begin_seq, end_seq, REASON_NO_MESSAGE, begin_seq - 1);
        return;
      end
      if (seq_below(begin_seq, oldest.seq)) begin
        queue_request(session, begin_seq, end_seq, REASON_BELOW_RING, begin_seq - 1);
        return;
      end
      if (seq_below(last, begin_seq)) begin
        queue_request(session, begin_seq, end_seq, 0, begin_seq - 1);
        return;
      end
      for (longint seq = begin_seq, n = 0; !seq_below(last, seq) && free_from < 0 && n < INDEX_DEPTH;
           seq = seq_next(seq), n++) begin
        live_entry entry = find_entry(session, seq);
        if (entry != null && write_position(slice) - entry.start > GRANT_LIMIT)
          free_from = seq;
      end
      if (free_from < 0)
        queue_request(session, begin_seq, end_seq, 0, last);
      else
        queue_request(session, begin_seq, end_seq, REASON_FREE, last, free_from);
    endfunction

    // Request for the last few messages first sent, or from 1 when none went out
    static function void queue_request_recent(int session, int count);
      live_entry oldest = oldest_usable(session);
      longint begin_seq = last_first_sent[session] - count + 1;
      if (oldest != null && begin_seq < oldest.seq)
        begin_seq = oldest.seq;
      if (begin_seq < 1)
        begin_seq = 1;
      queue_request(session, begin_seq, 0, REASON_ANY, -2);
    endfunction

    static function bit traffic_idle();
      if (host_queue.size() > 0 || host_tx_busy)
        return 1'b0;
      for (int s = 0; s < SLICES; s++)
        if (tcp_rx_queue[s].size() > 0 || tcp_rx_busy[s])
          return 1'b0;
      return 1'b1;
    endfunction

    // Add one access to a ring command
    static function void ring_add(ring_command command, int hop, int number, bit write, logic [31:0] data,
                                  bit check = 1'b0, logic [31:0] expected = '0, string what = "");
      command.flits.push_back({3'b000, 1'b0, write, 3'(hop), 8'(number), data});
      command.check.push_back(check);
      command.expected.push_back(expected);
      command.what.push_back(what);
    endfunction

    // ===========================================================================
    // Counter snapshots
    // ===========================================================================

    // Kept in a circular record, newest at count_kept - 1
    static function void count_changed(int slice, int counter, longint value, real at);
      int slot = slice * COUNTERS + counter;
      count_times[slot][count_kept[slot] % COUNT_HISTORY] = at;
      count_values[slot][count_kept[slot] % COUNT_HISTORY] = value;
      count_kept[slot]++;
    endfunction

    // Whether the counter held the value at some time from from_time to to_time
    static function bit count_held(int slice, int counter, longint value, real from_time, real to_time);
      int slot = slice * COUNTERS + counter;
      int first = (count_kept[slot] > COUNT_HISTORY) ? count_kept[slot] - COUNT_HISTORY : 0;
      for (int i = first; i < count_kept[slot]; i++) begin
        int at = i % COUNT_HISTORY;
        if (count_values[slot][at] == value && count_times[slot][at] <= to_time
            && (i + 1 == count_kept[slot] || count_times[slot][(i + 1) % COUNT_HISTORY] > from_time))
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // A counted event seen at a port, or the counts cleared once a core
    // reset has stopped every port
    static function void seen_event(int slice, int counter);
      int slot = slice * COUNTERS + counter;
      seen_count[slot]++;
      if (seen_count[slot] > seen_highest[slot])
        seen_highest[slot] = seen_count[slot];
    endfunction

    static function void seen_clear();
      foreach (seen_count[slot]) begin
        seen_count[slot] = 0;
        seen_lowest[slot] = 0;
      end
    endfunction

    static function void seen_sample(longint edge_index);
      foreach (seen_count[slot]) begin
        seen_low[int'(edge_index % RING_TIMES)][slot] = seen_lowest[slot];
        seen_high[int'(edge_index % RING_TIMES)][slot] = seen_highest[slot];
        seen_lowest[slot] = seen_count[slot];
        seen_highest[slot] = seen_count[slot];
      end
    endfunction

    // Range that a counter can have held from ring edge from_edge to
    // to_edge, by the counts seen at the ports and those in flight
    static function void seen_range(int slice, int counter, longint from_edge, longint to_edge, int in_flight,
                                    output longint lowest, output longint highest);
      int slot = slice * COUNTERS + counter;
      lowest = seen_low[int'(to_edge % RING_TIMES)][slot];
      highest = seen_high[int'(to_edge % RING_TIMES)][slot];
      for (longint e = from_edge; e < to_edge; e++) begin
        if (seen_low[int'(e % RING_TIMES)][slot] < lowest)
          lowest = seen_low[int'(e % RING_TIMES)][slot];
        if (seen_high[int'(e % RING_TIMES)][slot] > highest)
          highest = seen_high[int'(e % RING_TIMES)][slot];
      end
      highest += in_flight;
    endfunction

    // History of a counter around a time, for a mismatch message
    static function string count_story(int slice, int counter, real at);
      int slot = slice * COUNTERS + counter;
      string text = $sformatf("%0d changes", count_kept[slot]);
      int first = (count_kept[slot] > COUNT_HISTORY) ? count_kept[slot] - COUNT_HISTORY : 0;
      for (int i = first; i < count_kept[slot]; i++)
        if (count_times[slot][i % COUNT_HISTORY] <= at
            && (i + 1 == count_kept[slot] || count_times[slot][(i + 1) % COUNT_HISTORY] > at))
          text = $sformatf("%s, %0d from %0.3f ns", text, count_values[slot][i % COUNT_HISTORY],
                           count_times[slot][i % COUNT_HISTORY]);
      return text;
    endfunction

    // ===========================================================================
    // End of test
    // ===========================================================================

    static function int outstanding();
      int count = 0;
      for (int s = 0; s < SLICES; s++)
        count += inbound_queue[s].size();
      for (int session = 0; session < SESSIONS; session++) begin
        count += pending_first[session].size();
        for (int i = 0; i < requests[session].size(); i++)
          if (!may_end_silently(requests[session][i]))
            count++;
      end
      return count;
    endfunction

    static function void report_outstanding();
      if (host_queue.size() > 0 || host_tx_busy)
        fail($sformatf("host_tx still has %0d transfers to send", host_queue.size() + host_tx_busy));
      for (int s = 0; s < SLICES; s++)
        if (tcp_rx_queue[s].size() > 0 || tcp_rx_busy[s])
          fail($sformatf("tcp%0d_rx still has %0d messages to send", s, tcp_rx_queue[s].size() + tcp_rx_busy[s]));
      for (int s = 0; s < SLICES; s++)
        if (inbound_queue[s].size() > 0)
          fail($sformatf("slice %0d: %0d inbound messages never reached host_rx (first session %0d)", s,
                         inbound_queue[s].size(), inbound_queue[s][0].session));
      for (int session = 0; session < SESSIONS; session++) begin
        if (pending_first[session].size() > 0)
          fail($sformatf("session %0d: %0d stamped messages never sent, first seq %0d", session,
                         pending_first[session].size(), pending_first[session][0].seq));
        if (requests[session].size() > 0)
          fail($sformatf("session %0d: request %0d..%0d unfinished (started %0d, next seq %0d, referred %0d)",
                         session, requests[session][0].begin_seq, requests[session][0].end_seq,
                         requests[session][0].started, requests[session][0].next_seq,
                         requests[session][0].referred));
      end
    endfunction

  endclass

endpackage
