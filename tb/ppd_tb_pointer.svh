// ============================================================================
// ppd_tb_pointer.svh
// Pointer bytes, interpreter and ingress words of the benches
// ============================================================================

  // ==========================================================================
  // Pointer bytes
  // ==========================================================================
  // Flag and justification bit patterns vary with the slot, so that the
  // majority votes of Table 4 are exercised.
  function automatic logic [3:0] flag_bits(input int t, input logic [3:0] flag);
    int variant;
    variant = t % 5;
    if (variant == 0) begin
      return flag;
    end
    return flag ^ (4'b0001 << (variant - 1));
  endfunction

  function automatic logic [9:0] inverted_bits(input int t, input bit increment);
    logic [9:0] i_mask;
    logic [9:0] d_mask;
    case (t % 4)
      0: begin
        i_mask = 10'b10_1010_1010;
        d_mask = 10'b00_0000_0000;
      end
      1: begin
        i_mask = 10'b10_1010_0000;
        d_mask = 10'b00_0000_0000;
      end
      2: begin
        i_mask = 10'b10_1010_1010;
        d_mask = 10'b01_0100_0000;
      end
      default: begin
        i_mask = 10'b10_1010_1000;
        d_mask = 10'b00_0000_0001;
      end
    endcase
    if (increment) begin
      return i_mask | d_mask;
    end
    return (i_mask >> 1) | (d_mask << 1);
  endfunction

  function automatic void pointer_bytes(input int t, input int kind, input int value);
    logic [1:0] size;
    logic [9:0] bits;
    size = ((t % 3) == 1) ? 2'b10 : 2'b00;
    case (kind)
      KIND_INCREMENT: begin
        bits = upstream_pointer[t][9:0] ^ inverted_bits(t, 1'b1);
        h1_byte[t] = {flag_bits(t, 4'b0110), size, bits[9:8]};
        h2_byte[t] = bits[7:0];
        upstream_pointer[t] = (upstream_pointer[t] + 1) % POSITIONS;
      end
      KIND_DECREMENT: begin
        bits = upstream_pointer[t][9:0] ^ inverted_bits(t, 1'b0);
        h1_byte[t] = {flag_bits(t, 4'b0110), size, bits[9:8]};
        h2_byte[t] = bits[7:0];
        upstream_pointer[t] = (upstream_pointer[t] + POSITIONS - 1) % POSITIONS;
      end
      KIND_NDF: begin
        bits = value[9:0];
        h1_byte[t] = {flag_bits(t, 4'b1001), size, bits[9:8]};
        h2_byte[t] = bits[7:0];
        upstream_pointer[t] = value;
      end
      KIND_NEW: begin
        bits = value[9:0];
        h1_byte[t] = {flag_bits(t, 4'b0110), size, bits[9:8]};
        h2_byte[t] = bits[7:0];
        upstream_pointer[t] = value;
      end
      KIND_AIS: begin
        h1_byte[t] = 8'hFF;
        h2_byte[t] = 8'hFF;
      end
      KIND_CONC: begin
        h1_byte[t] = {flag_bits(t, 4'b1001), size, 2'b11};
        h2_byte[t] = 8'hFF;
      end
      KIND_FRESH: begin
        bits = 10'((upstream_pointer[t] + value) % POSITIONS);
        h1_byte[t] = {flag_bits(t, 4'b0110), size, bits[9:8]};
        h2_byte[t] = bits[7:0];
        while (indication(STATE_NORM, upstream_pointer[t], h1_byte[t], h2_byte[t]) != INDICATION_NEW) begin
          bits = 10'((int'(bits) + 1) % POSITIONS);
          h1_byte[t] = {flag_bits(t, 4'b0110), size, bits[9:8]};
          h2_byte[t] = bits[7:0];
        end
      end
      KIND_INVERTED: begin
        bits = ~upstream_pointer[t][9:0];
        h1_byte[t] = {flag_bits(t, 4'b0110), size, bits[9:8]};
        h2_byte[t] = bits[7:0];
      end
      KIND_RAW: begin
        h1_byte[t] = value[15:8];
        h2_byte[t] = value[7:0];
      end
      KIND_MASKED: begin
        bits = upstream_pointer[t][9:0] ^ value[9:0];
        h1_byte[t] = {value[15:12], size, bits[9:8]};
        h2_byte[t] = bits[7:0];
        case (indication(STATE_NORM, upstream_pointer[t], h1_byte[t], h2_byte[t]))
          INDICATION_INCREMENT: upstream_pointer[t] = (upstream_pointer[t] + 1) % POSITIONS;
          INDICATION_DECREMENT: upstream_pointer[t] = (upstream_pointer[t] + POSITIONS - 1) % POSITIONS;
          default: ;
        endcase
      end
      default: begin
        bits = upstream_pointer[t][9:0];
        h1_byte[t] = {flag_bits(t, 4'b0110), size, bits[9:8]};
        h2_byte[t] = bits[7:0];
      end
    endcase
  endfunction

  // ==========================================================================
  // Interpreter of one channel (section 6.2)
  // ==========================================================================
  function automatic void interpret_channel(input int t);
    int  state;
    int  next;
    int  event_code;
    int  indication_code;
    int  value;
    int  candidate_value;
    int  old_pointer;
    bit  invalid;
    bit  new3;
    bit  conc3;
    bit  invalid8;
    bit  ndf8;
    bit  ais3;

    state = m_state[t];
    value = int'({h1_byte[t][1:0], h2_byte[t]});
    indication_code = indication(state, m_pointer[t], h1_byte[t], h2_byte[t]);
    if (((state == STATE_LOP) || (state == STATE_LOPC)) && (indication_code == INDICATION_NDF)) begin
      indication_code = INDICATION_NEW;
    end

    // Counters
    if ((indication_code == INDICATION_NEW) || (indication_code == INDICATION_CONC)) begin
      candidate_value = (indication_code == INDICATION_CONC) ? 1023 : value;
      if (candidate_value == m_candidate[t]) begin
        m_candidate_count[t]++;
      end else begin
        m_candidate[t] = candidate_value;
        m_candidate_count[t] = 1;
      end
    end else begin
      m_candidate_count[t] = 0;
    end
    if (is_slave_state(state)) begin
      invalid = (indication_code != INDICATION_CONC) && (indication_code != INDICATION_AIS);
    end else begin
      invalid = (indication_code == INDICATION_INVALID) || (indication_code == INDICATION_NEW);
    end
    m_invalid_count[t] = invalid ? m_invalid_count[t] + 1 : 0;
    m_ndf_count[t] = ((state == STATE_NORM) && (indication_code == INDICATION_NDF)) ? m_ndf_count[t] + 1 : 0;
    m_ais_count[t] = (indication_code == INDICATION_AIS) ? m_ais_count[t] + 1 : 0;
    new3 = (m_candidate_count[t] == 3) && (indication_code == INDICATION_NEW);
    conc3 = (m_candidate_count[t] == 3) && (indication_code == INDICATION_CONC);
    invalid8 = m_invalid_count[t] == 8;
    ndf8 = m_ndf_count[t] == 8;
    ais3 = m_ais_count[t] == 3;

    // Transitions of Table 5, in order of priority
    next = state;
    event_code = EVENT_NONE;
    old_pointer = m_pointer[t];
    case (state)
      STATE_NORM: begin
        if (indication_code == INDICATION_INCREMENT) begin
          event_code = EVENT_INCREMENT;
        end else if (indication_code == INDICATION_DECREMENT) begin
          event_code = EVENT_DECREMENT;
        end else if (ndf8) begin
          next = STATE_LOP;
        end else if (indication_code == INDICATION_NDF) begin
          event_code = EVENT_NEW_POINTER;
        end else if (new3) begin
          event_code = EVENT_NEW_POINTER;
        end else if (invalid8) begin
          next = STATE_LOP;
        end else if (ais3) begin
          next = STATE_AIS;
        end else if (conc3) begin
          next = STATE_CONC;
        end
      end
      STATE_AIS: begin
        if ((indication_code == INDICATION_NDF) || new3) begin
          next = STATE_NORM;
          event_code = EVENT_NEW_POINTER;
        end else if (invalid8) begin
          next = STATE_LOP;
        end else if (conc3) begin
          next = STATE_CONC;
        end
      end
      STATE_LOP: begin
        if (new3) begin
          next = STATE_NORM;
          event_code = EVENT_NEW_POINTER;
        end else if (ais3) begin
          next = STATE_AIS;
        end else if (conc3) begin
          next = STATE_CONC;
        end
      end
      STATE_CONC: begin
        if ((indication_code == INDICATION_NDF) || new3) begin
          next = STATE_NORM;
          event_code = EVENT_NEW_POINTER;
        end else if (ais3) begin
          next = STATE_AISC;
        end else if (invalid8) begin
          next = STATE_LOPC;
        end
      end
      STATE_AISC: begin
        if (indication_code == INDICATION_CONC) begin
          next = STATE_CONC;
        end else if (new3) begin
          next = STATE_NORM;
          event_code = EVENT_NEW_POINTER;
        end else if (invalid8) begin
          next = STATE_LOPC;
        end
      end
      default: begin
        if (new3) begin
          next = STATE_NORM;
          event_code = EVENT_NEW_POINTER;
        end else if (conc3) begin
          next = STATE_CONC;
        end else if (ais3) begin
          next = STATE_AISC;
        end
      end
    endcase

    // Pointer update
    case (event_code)
      EVENT_INCREMENT: m_pointer[t] = (old_pointer + 1) % POSITIONS;
      EVENT_DECREMENT: m_pointer[t] = (old_pointer + POSITIONS - 1) % POSITIONS;
      EVENT_NEW_POINTER: m_pointer[t] = value;
      default: ;
    endcase

    // Counts that reached their limit act once and clear
    if (m_candidate_count[t] == 3) begin
      m_candidate_count[t] = 0;
    end
    if (m_invalid_count[t] == 8) begin
      m_invalid_count[t] = 0;
    end
    if (m_ndf_count[t] == 8) begin
      m_ndf_count[t] = 0;
    end
    if (m_ais_count[t] == 3) begin
      m_ais_count[t] = 0;
    end

    // Restarts on a state change or an accepted pointer
    if (next != state) begin
      m_candidate_count[t] = 0;
      m_invalid_count[t] = 0;
      m_ndf_count[t] = 0;
      m_ais_count[t] = 0;
      if ((next == STATE_LOP) || (next == STATE_LOPC)) begin
        alarm_model[ALARM_LOP] = 1'b1;
      end
      if ((next == STATE_AIS) || (next == STATE_AISC)) begin
        alarm_model[ALARM_AIS] = 1'b1;
      end
    end else if (event_code != EVENT_NONE) begin
      m_candidate_count[t] = 0;
      m_invalid_count[t] = 0;
    end
    m_state[t] = next;
    r_event[t] = event_code;

    // Result of a master in NORM (section 6.4)
    r_action[t] = ACTION_AIS;
    r_j1[t] = NO_J1;
    if (next == STATE_NORM) begin
      case (event_code)
        EVENT_INCREMENT: begin
          r_action[t] = ACTION_INCREMENT;
          r_j1[t] = (old_pointer == 782) ? NO_J1 : old_pointer + 1;
        end
        EVENT_DECREMENT: begin
          r_action[t] = ACTION_DECREMENT;
          r_j1[t] = (old_pointer == 0) ? J1_ON_H3 : old_pointer - 1;
        end
        default: begin
          r_action[t] = ACTION_NONE;
          r_j1[t] = m_pointer[t];
        end
      endcase
    end
  endfunction

  // ==========================================================================
  // Ingress word
  // ==========================================================================
  function automatic logic [95:0] compose_word(input int frame, input int position);
    logic [95:0] word;
    int row;
    int column;
    int local_channel;
    int t;
    int q;
    row = position / WORDS_PER_ROW;
    column = (position % WORDS_PER_ROW) >> 4;
    local_channel = position & 15;
    for (int lane = 0; lane < LANES; lane++) begin
      t = 12 * local_channel + lane;
      if (column >= 3) begin
        q = 87 * row + column - 3;
        word[8 * lane +: 8] = (q <= POSITION_X) ? span_byte[t][q + 522] : span_byte[t][q - POSITION_S];
      end else if (row == 3) begin
        word[8 * lane +: 8] = (column == 0) ? h1_byte[t] : ((column == 1) ? h2_byte[t] : h3_byte[t]);
      end else begin
        word[8 * lane +: 8] = 8'(position * 7 + t * 13 + frame);
      end
    end
    return word;
  endfunction
