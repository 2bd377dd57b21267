// ---------------------------------------------------------------------------
// seq_tag_scan.sv  Inbound tag search over the first beats
// ---------------------------------------------------------------------------

module seq_tag_scan
  import seq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Beats of the first four of a message
  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic                 in_resolve,
  input  logic [DATA_W-1:0]    in_data,
  input  logic [KEEP_W-1:0]    in_keep,

  // The register stage ahead of in_data, which in_data copies every cycle
  input  logic [DATA_W-1:0]    ahead_data,

  // One result per message, on its resolving beat
  output logic                 desc_valid,
  output logic                 desc_seq_found,
  output logic [BCD_W-1:0]     desc_seq,
  output logic                 desc_request,
  output logic [BCD_W-1:0]     desc_begin,
  output logic [BCD_W-1:0]     desc_end
);

  // A field (SOH, tag, '=', 1 to 9 digits, SOH) has at most 14 bytes, so one
  // that ends in this beat starts at most 13 bytes into the previous one.
  localparam int TAIL         = 13;
  localparam int WINDOW_BYTES = TAIL + KEEP_W;
  localparam int DIGIT_FIRST  = TAIL - SEQ_DIGITS;
  localparam int DIGIT_BYTES  = WINDOW_BYTES - 1 - DIGIT_FIRST;
  localparam int VALUE_TAGS   = 3;
  localparam int TAGS         = 4;

  // Tags whose value is kept come first
  localparam int TAG_SEQ       = 0;
  localparam int TAG_BEGIN_SEQ = 1;
  localparam int TAG_END_SEQ   = 2;
  localparam int TAG_TYPE      = 3;

  localparam logic [7:0] CHAR_EQUAL = 8'h3D;
  localparam logic [7:0] CHAR_ZERO  = 8'h30;
  localparam logic [7:0] CHAR_NINE  = 8'h39;
  localparam logic [7:0] CHAR_ONE   = 8'h31;
  localparam logic [7:0] CHAR_THREE = 8'h33;
  localparam logic [7:0] CHAR_FOUR  = 8'h34;
  localparam logic [7:0] CHAR_FIVE  = 8'h35;
  localparam logic [7:0] CHAR_SIX   = 8'h36;
  localparam logic [7:0] CHAR_SEVEN = 8'h37;

  localparam int CLASS_SOH   = 0;
  localparam int CLASS_EQUAL = 1;
  localparam int CLASS_DIGIT = 2;
  localparam int CLASS_ONE   = 3;
  localparam int CLASS_THREE = 4;
  localparam int CLASS_FOUR  = 5;
  localparam int CLASS_FIVE  = 6;
  localparam int CLASS_SIX   = 7;
  localparam int CLASS_SEVEN = 8;
  localparam int CLASSES     = 9;

  function automatic logic [CLASSES-1:0] byte_class(input logic [7:0] value);
    byte_class              = '0;
    byte_class[CLASS_SOH]   = value == SOH;
    byte_class[CLASS_EQUAL] = value == CHAR_EQUAL;
    byte_class[CLASS_DIGIT] = value >= CHAR_ZERO && value <= CHAR_NINE;
    byte_class[CLASS_ONE]   = value == CHAR_ONE;
    byte_class[CLASS_THREE] = value == CHAR_THREE;
    byte_class[CLASS_FOUR]  = value == CHAR_FOUR;
    byte_class[CLASS_FIVE]  = value == CHAR_FIVE;
    byte_class[CLASS_SIX]   = value == CHAR_SIX;
    byte_class[CLASS_SEVEN] = value == CHAR_SEVEN;
  endfunction

  // ===========================================================================
  // Stage 0: byte classes and field ends
  // ===========================================================================

  logic [4*TAIL-1:0]       tail_nibble_q;
  logic [CLASSES-1:0]      tail_class_q [TAIL];
  logic [CLASSES-1:0]      beat_class_q [KEEP_W];
  logic [3:0]              window_nibble [WINDOW_BYTES];
  logic [CLASSES-1:0]      window_class [WINDOW_BYTES];
  logic [WINDOW_BYTES-1:0] is_soh;
  logic [WINDOW_BYTES-1:0] is_digit;
  logic [WINDOW_BYTES-1:0] prefix_seq;
  logic [WINDOW_BYTES-1:0] prefix_type;
  logic [WINDOW_BYTES-1:0] prefix_begin_seq;
  logic [WINDOW_BYTES-1:0] prefix_end_seq;
  logic [KEEP_W-1:0]       field_end [TAGS];
  logic [KEEP_W-1:0]       single_two;

  // Byte classes are decoded from the stage ahead and registered beside
  // in_data, to keep the wide byte compares and their fan-out off the field
  // search. A cleared tail byte (0) is of no class.
  always_ff @(posedge clk) begin
    for (int i = 0; i < KEEP_W; i++) begin
      beat_class_q[i] <= byte_class(ahead_data[8*i +: 8]);
    end
  end

  // Previous beat's last bytes, cleared after a message's resolving beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_nibble_q <= '0;
      for (int i = 0; i < TAIL; i++) tail_class_q[i] <= '0;
    end else if (in_valid && in_resolve) begin
      tail_nibble_q <= '0;
      for (int i = 0; i < TAIL; i++) tail_class_q[i] <= '0;
    end else if (in_valid) begin
      for (int i = 0; i < TAIL; i++) begin
        tail_nibble_q[4*i +: 4] <= in_data[8*(KEEP_W-TAIL+i) +: 4];
        tail_class_q[i]         <= beat_class_q[KEEP_W-TAIL+i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < TAIL; i++) begin
      window_nibble[i] = tail_nibble_q[4*i +: 4];
      window_class[i]  = tail_class_q[i];
    end
    for (int i = 0; i < KEEP_W; i++) begin
      window_nibble[TAIL+i] = in_data[8*i +: 4];
      window_class[TAIL+i]  = beat_class_q[i];
    end
  end

  always_comb begin
    for (int i = 0; i < WINDOW_BYTES; i++) begin
      is_soh[i]   = window_class[i][CLASS_SOH];
      is_digit[i] = window_class[i][CLASS_DIGIT];
    end
  end

  // Prefix flags mark the '=' of SOH 34=, SOH 35=, SOH 7= and SOH 16=
  always_comb begin
    prefix_seq       = '0;
    prefix_type      = '0;
    prefix_begin_seq = '0;
    prefix_end_seq   = '0;
    for (int i = 3; i < WINDOW_BYTES; i++) begin
      prefix_seq[i]     = is_soh[i-3] && window_class[i-2][CLASS_THREE] && window_class[i-1][CLASS_FOUR]
                          && window_class[i][CLASS_EQUAL];
      prefix_type[i]    = is_soh[i-3] && window_class[i-2][CLASS_THREE] && window_class[i-1][CLASS_FIVE]
                          && window_class[i][CLASS_EQUAL];
      prefix_end_seq[i] = is_soh[i-3] && window_class[i-2][CLASS_ONE] && window_class[i-1][CLASS_SIX]
                          && window_class[i][CLASS_EQUAL];
    end
    for (int i = 2; i < WINDOW_BYTES; i++) begin
      prefix_begin_seq[i] = is_soh[i-2] && window_class[i-1][CLASS_SEVEN] && window_class[i][CLASS_EQUAL];
    end
  end

  // Field ends: SOH after 1 to 9 digits that follow a prefix. Only the
  // closing SOH is checked against tkeep, which is contiguous from lane 0.
  always_comb begin
    for (int e = 0; e < KEEP_W; e++) begin
      logic run;
      logic [TAGS-1:0] hit;
      run = 1'b1;
      hit = '0;
      for (int d = 1; d <= SEQ_DIGITS; d++) begin
        run = run && is_digit[TAIL+e-d];
        hit[TAG_SEQ]       = hit[TAG_SEQ]       || (run && prefix_seq[TAIL+e-d-1]);
        hit[TAG_BEGIN_SEQ] = hit[TAG_BEGIN_SEQ] || (run && prefix_begin_seq[TAIL+e-d-1]);
        hit[TAG_END_SEQ]   = hit[TAG_END_SEQ]   || (run && prefix_end_seq[TAIL+e-d-1]);
        hit[TAG_TYPE]      = hit[TAG_TYPE]      || (run && prefix_type[TAIL+e-d-1]);
      end
      for (int t = 0; t < TAGS; t++) begin
        field_end[t][e] = in_keep[e] && is_soh[TAIL+e] && hit[t];
      end
    end
  end

  // Lanes after exactly one digit, a 2, which at a MsgType field end is the
  // ResendRequest value
  always_comb begin
    for (int e = 0; e < KEEP_W; e++) begin
      single_two[e] = is_digit[TAIL+e-1] && window_nibble[TAIL+e-1] == 4'd2 && !is_digit[TAIL+e-2];
    end
  end

  logic                     s1_valid_q;
  logic                     s1_first_q;
  logic                     s1_resolve_q;
  logic [KEEP_W-1:0]        s1_field_end_q [TAGS];
  logic [KEEP_W-1:0]        s1_single_two_q;
  logic [4*DIGIT_BYTES-1:0] s1_nibble_q;
  logic [DIGIT_BYTES-1:0]   s1_digit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) s1_valid_q <= 1'b0;
    else        s1_valid_q <= in_valid;
  end

  always_ff @(posedge clk) begin
    s1_first_q      <= in_first;
    s1_resolve_q    <= in_resolve;
    s1_single_two_q <= single_two;
    for (int t = 0; t < TAGS; t++) s1_field_end_q[t] <= field_end[t];
    for (int i = 0; i < DIGIT_BYTES; i++) begin
      s1_nibble_q[4*i +: 4] <= window_nibble[DIGIT_FIRST+i];
      s1_digit_q[i]         <= is_digit[DIGIT_FIRST+i];
    end
  end

  // ===========================================================================
  // Stage 1: first field of each tag and its nine digit bytes
  // ===========================================================================

  logic [KEEP_W-1:0]       first_end [TAGS];
  logic [4*SEQ_DIGITS-1:0] field_nibble [VALUE_TAGS];
  logic [SEQ_DIGITS-1:0]   field_digit [VALUE_TAGS];

  // Lowest field end wins. The ends at or below each lane are ORed in
  // doubling spans, five steps for 32 lanes.
  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      logic [KEEP_W-1:0] seen;
      seen = s1_field_end_q[t];
      for (int span = 1; span < KEEP_W; span = span * 2) begin
        seen = seen | (seen << span);
      end
      first_end[t] = s1_field_end_q[t] & ~(seen << 1);
    end
  end

  // Digit k counts back from the field's closing SOH. Each output bit is
  // one OR over the lanes, so that it maps as a tree and not a chain.
  always_comb begin
    for (int t = 0; t < VALUE_TAGS; t++) begin
      for (int k = 0; k < SEQ_DIGITS; k++) begin
        logic [KEEP_W-1:0] digit_pick;
        for (int b = 0; b < 4; b++) begin
          logic [KEEP_W-1:0] nibble_pick;
          for (int e = 0; e < KEEP_W; e++) begin
            nibble_pick[e] = first_end[t][e] & s1_nibble_q[4*(TAIL + e - 1 - k - DIGIT_FIRST) + b];
          end
          field_nibble[t][4*k + b] = |nibble_pick;
        end
        for (int e = 0; e < KEEP_W; e++) begin
          digit_pick[e] = first_end[t][e] & s1_digit_q[TAIL + e - 1 - k - DIGIT_FIRST];
        end
        field_digit[t][k] = |digit_pick;
      end
    end
  end

  logic                    s2_valid_q;
  logic                    s2_first_q;
  logic                    s2_resolve_q;
  logic                    s2_type_q;
  logic [TAGS-1:0]         s2_found_q;
  logic [4*SEQ_DIGITS-1:0] s2_nibble_q [VALUE_TAGS];
  logic [SEQ_DIGITS-1:0]   s2_digit_q [VALUE_TAGS];

  always_ff @(posedge clk) begin
    if (!rst_n) s2_valid_q <= 1'b0;
    else        s2_valid_q <= s1_valid_q;
  end

  always_ff @(posedge clk) begin
    s2_first_q   <= s1_first_q;
    s2_resolve_q <= s1_resolve_q;
    s2_type_q    <= |(first_end[TAG_TYPE] & s1_single_two_q);
    for (int t = 0; t < TAGS; t++) begin
      s2_found_q[t] <= |s1_field_end_q[t];
    end
    for (int t = 0; t < VALUE_TAGS; t++) begin
      s2_nibble_q[t] <= field_nibble[t];
      s2_digit_q[t]  <= field_digit[t];
    end
  end

  // ===========================================================================
  // Stage 2: values and the message's first of each tag
  // ===========================================================================

  logic [BCD_W-1:0] beat_value [VALUE_TAGS];
  logic [TAGS-1:0]  earlier;
  logic [TAGS-1:0]  found;
  logic [BCD_W-1:0] value [VALUE_TAGS];
  logic             type_request;
  logic [TAGS-1:0]  found_q;
  logic [BCD_W-1:0] value_q [VALUE_TAGS];
  logic             type_request_q;

  // Digits above the field's first are zero
  always_comb begin
    for (int t = 0; t < VALUE_TAGS; t++) begin
      logic run;
      run = 1'b1;
      for (int k = 0; k < SEQ_DIGITS; k++) begin
        run = run && s2_digit_q[t][k];
        beat_value[t][4*k +: 4] = run ? s2_nibble_q[t][4*k +: 4] : 4'h0;
      end
    end
  end

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      earlier[t] = found_q[t] && !s2_first_q;
      found[t]   = earlier[t] || s2_found_q[t];
    end
    for (int t = 0; t < VALUE_TAGS; t++) begin
      value[t] = earlier[t] ? value_q[t] : beat_value[t];
    end
    type_request = earlier[TAG_TYPE] ? type_request_q : s2_type_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_q        <= '0;
      type_request_q <= 1'b0;
    end else if (s2_valid_q) begin
      found_q        <= found;
      type_request_q <= type_request;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid_q) begin
      for (int t = 0; t < VALUE_TAGS; t++) value_q[t] <= value[t];
    end
  end

  assign desc_valid     = s2_valid_q && s2_resolve_q;
  assign desc_seq_found = found[TAG_SEQ];
  assign desc_seq       = value[TAG_SEQ];
  assign desc_request   = type_request && found[TAG_BEGIN_SEQ] && found[TAG_END_SEQ];
  assign desc_begin     = value[TAG_BEGIN_SEQ];
  assign desc_end       = value[TAG_END_SEQ];

endmodule
