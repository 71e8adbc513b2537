// ============================================================================
// ppd_lane_reader.sv
// Read side of one lane: rows, channel state, decisions
// ============================================================================

module ppd_lane_reader (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              advance,

  // tag register, the lane's own copy
  input  logic              emission,
  input  logic              moved,
  input  logic [3:0]        channel,
  input  logic [15:0]       channel_select,
  input  logic [4:0]        read_position,
  input  logic              junction,
  input  logic signed [3:0] junction_step,
  input  logic              before_junction,

  // shared tags of the address and macro stages
  input  logic [10:0]       address_anchor,
  input  logic [5:0]        macro_to_x,
  input  logic              macro_current,
  input  logic              macro_near_x,
  input  logic              macro_snapshot,
  input  logic [7:0]        macro_slots,
  input  logic [4:0]        macro_position,

  // window port B and read capture
  output logic              read_enable,
  output logic [7:0]        read_address,
  input  logic [15:0]       read_data,

  // pointer capture fetch
  output logic [3:0]        fetch_channel,
  output logic              take,
  output logic              take_missed,
  input  logic [16:0]       fetch_result,
  input  logic              fetch_flag,
  input  logic [7:0]        fetch_h3,

  // read capture stage, to the aligner
  output logic [15:0]       stage_pair,
  output logic [7:0]        stage_h3,
  output logic [2:0]        first_select,
  output logic [2:0]        second_select,
  output logic [2:0]        bit_offset,
  output logic [1:0]        stage_count,
  output logic              stage_spe,
  output logic              stage_ones,

  output logic              overrun
);

  // --------------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------------
  localparam logic [1:0] ACTION_NONE      = 2'd0;
  localparam logic [1:0] ACTION_INCREMENT = 2'd1;
  localparam logic [1:0] ACTION_DECREMENT = 2'd2;
  localparam logic [1:0] ACTION_ONES      = 2'd3;

  // The mode is 0 for all ones, so that the reset state emits all ones,
  // and otherwise the action of the span plus one.
  localparam logic [1:0] MODE_ONES        = 2'd0;
  localparam logic [1:0] MODE_INCREMENT   = 2'd2;
  localparam logic [1:0] MODE_DECREMENT   = 2'd3;

  localparam logic [1:0] COUNT_NONE       = 2'd0;
  localparam logic [1:0] COUNT_SEVEN      = 2'd1;
  localparam logic [1:0] COUNT_EIGHT      = 2'd2;
  localparam logic [1:0] COUNT_NINE       = 2'd3;

  localparam logic [9:0] J1_ON_H3         = 10'd783;
  localparam logic [9:0] J1_LAST          = 10'd782;
  localparam logic [4:0] NEAR_NONE        = 5'd0;
  localparam logic [9:0] NEAR_FIRST       = 10'd753;
  localparam logic [2:0] SELECT_H3        = 3'd4;

  // --------------------------------------------------------------------------
  // Functions
  // --------------------------------------------------------------------------
  function automatic logic [1:0] mode_action(input logic [1:0] mode);
    if (mode == MODE_INCREMENT) begin
      mode_action = ACTION_INCREMENT;
    end else if (mode == MODE_DECREMENT) begin
      mode_action = ACTION_DECREMENT;
    end else begin
      mode_action = ACTION_NONE;
    end
  endfunction

  // Shift of the first stored position of a field against floor(b / 8):
  // within the junction an increment skips S and a decrement puts H3 in
  // front of S, which counts as the position of S.
  function automatic logic signed [1:0] adjustment(
    input logic              in_junction,
    input logic signed [3:0] step,
    input logic signed [3:0] whole,
    input logic [1:0]        action
  );
    logic signed [4:0] after_x;
    after_x = 5'(step) + 5'(whole);
    if (in_junction && (action == ACTION_INCREMENT) && (after_x >= 5'sd1)) begin
      adjustment = 2'sd1;
    end else if (in_junction && (action == ACTION_DECREMENT) && (after_x >= 5'sd2)) begin
      adjustment = -2'sd1;
    end else begin
      adjustment = 2'sd0;
    end
  endfunction

  function automatic logic [4:0] first_position(
    input logic [4:0]        position,
    input logic signed [3:0] whole,
    input logic signed [1:0] shift
  );
    first_position = position + 5'(whole) + 5'(shift);
  endfunction

  // --------------------------------------------------------------------------
  // Channel state
  // --------------------------------------------------------------------------
  // Backlog, deferred leak, mode of the span and the distance from X back to
  // the span's J1 plus one, when J1 lies within 29 bytes of X (0 for none,
  // so that the reset state has none). The j1, leak count and direction of
  // a span are read from the capture register, which holds the result from
  // the take to the next frame's H1.
  typedef struct packed {
    logic [4:0] x_distance;
    logic [1:0] mode;
    logic       deferred;
    logic [6:0] backlog;
  } channel_state_t;

  channel_state_t state [16];

  // channels waiting for the take after a moved frame start
  logic [15:0]    resync;

  // --------------------------------------------------------------------------
  // Address stage
  // --------------------------------------------------------------------------
  channel_state_t    address_state;
  logic [1:0]        address_mode;
  logic [1:0]        address_action;
  logic signed [3:0] address_whole;
  logic signed [1:0] address_shift;
  logic [4:0]        address_base;
  logic [3:0]        address_row;
  logic [1:0]        address_origin;

  // Only the rows of the shifted positions are needed.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]        address_lower;
  logic [4:0]        address_upper;
  /* verilator lint_on UNUSEDSIGNAL */

  // The row needs the backlog and mode alone, selected by the one-hot copy
  // of the channel, which loads each of its bits with six gates. The whole
  // state is selected by the binary copy and registered.
  assign address_state = state[channel];

  always_comb begin
    address_whole = 4'sd0;
    address_mode  = 2'd0;
    for (int index = 0; index < 16; index++) begin
      address_whole = address_whole | ({4{channel_select[index]}} & state[index].backlog[6:3]);
      address_mode  = address_mode | ({2{channel_select[index]}} & state[index].mode);
    end
  end

  assign address_action = (junction && (junction_step >= -4'sd1)) ? mode_action(address_mode) : ACTION_NONE;
  assign address_shift  = adjustment(junction, junction_step, address_whole, address_action);

  // R = (lo div 2) + 1 is formed for each shift beside the shift itself.
  assign address_base   = first_position(read_position, address_whole, 2'sd0) + 5'd2;
  assign address_lower  = address_base - 5'd1;
  assign address_upper  = address_base + 5'd1;

  always_comb begin
    if (address_shift == -2'sd1) begin
      address_row = address_lower[4:1];
    end else if (address_shift == 2'sd1) begin
      address_row = address_upper[4:1];
    end else begin
      address_row = address_base[4:1];
    end
  end

  assign address_origin = {1'b0, address_base[0] ^ address_shift[0]} - 2'(address_shift);

  logic              address_clk;
  channel_state_t    a2_state;
  logic [1:0]        a2_origin;
  logic              a2_junction;
  logic signed [3:0] a2_step;
  logic              a2_before;
  logic              a2_resync;

  // The gates stay open during reset, so that every register behind them
  // takes its reset value at a clock edge even when the reset starts
  // without a falling edge, as in a simulation from a random start.
  ppd_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (advance || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  // Only the emission bits of the stages are reset. Every other stage
  // register is loaded with its word before anything uses it, and leaving
  // its reset out keeps the core reset net to the lanes smaller.
  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= emission;
    end
  end

  always_ff @(posedge address_clk) begin
    read_address <= {channel, address_row};
    a2_state     <= address_state;
    a2_origin    <= address_origin;
    a2_junction  <= junction;
    a2_step      <= junction_step;
    a2_before    <= before_junction;
    a2_resync    <= resync[channel] || moved;
  end

  // --------------------------------------------------------------------------
  // Macro stage
  // --------------------------------------------------------------------------
  // The capture fetch has its own copy of the channel register next to the
  // capture's selects, so that the lane's address register does not drive
  // them across the die; keep stops synthesis merging the equal copies.
  logic              m_emission;
  logic [3:0]        m_channel;
  logic [3:0]        m_row;
  channel_state_t    m_state;
  logic [1:0]        m_origin;
  logic              m_junction;
  logic signed [3:0] m_step;
  logic              m_before;
  logic              m_resync;
  logic [10:0]       m_anchor;
  logic [3:0]        capture_channel;

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_emission <= 1'b0;
    end else begin
      m_emission <= read_enable;
    end
  end

  always_ff @(posedge address_clk) begin
    m_channel  <= read_address[7:4];
    m_row      <= read_address[3:0];
    m_state    <= a2_state;
    m_origin   <= a2_origin;
    m_junction <= a2_junction;
    m_step     <= a2_step;
    m_before   <= a2_before;
    m_resync   <= a2_resync;
    m_anchor   <= address_anchor;
  end

  (* keep *)
  always_ff @(posedge address_clk) begin
    capture_channel <= read_address[7:4];
  end

  // The result is taken, and its flag cleared, at the edge that loads the
  // read capture stage with the emission at X - 2.
  assign fetch_channel = capture_channel;
  assign take          = m_emission && m_junction && (m_step == -4'sd2);
  assign take_missed   = take && m_resync;

  // --------------------------------------------------------------------------
  // Resynchronization after a moved frame start
  // --------------------------------------------------------------------------
  // A moved frame start can drop or repeat a channel's take, leak slots and
  // X or S step, or read a channel again before its state is written back,
  // so every channel emits all ones from the moved word on, and its next
  // take counts as missed at the capture and here. The loop then plans the
  // next span from its reset state and both restart at backlog 0. The word
  // that carries the move sets every bit; a later move wins over a take.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync <= 16'd0;
    end else if (advance && moved) begin
      resync <= 16'hFFFF;
    end else if (advance && take_missed) begin
      resync[m_channel] <= 1'b0;
    end
  end

  // The span's J1, shifted by the action after the take, falls on data
  // byte k of the field when j1 = anchor + floor(b / 8) + k - shift. Both
  // anchors are formed here, so that the read capture stage only compares
  // them with the j1 that it fetches.
  logic [1:0]         m_held_action;
  logic signed [3:0]  m_whole;
  logic signed [4:0]  m_span_first;
  logic signed [10:0] target_first;
  logic signed [10:0] target_second;

  assign m_held_action = mode_action(m_state.mode);
  assign m_whole       = m_state.backlog[6:3];

  always_comb begin
    m_span_first = 5'(m_whole);
    if (m_junction && (m_step >= -4'sd1) && (m_held_action == ACTION_INCREMENT)) begin
      m_span_first = 5'(m_whole) + 5'sd1;
    end else if (m_junction && (m_step >= -4'sd1) && (m_held_action == ACTION_DECREMENT)) begin
      m_span_first = 5'(m_whole) - 5'sd1;
    end
  end

  assign target_first  = $signed(m_anchor) + 11'(m_span_first);
  assign target_second = $signed(m_anchor) + 11'(m_span_first) + 11'sd1;

  // --------------------------------------------------------------------------
  // Read capture stage
  // --------------------------------------------------------------------------
  logic              capture_clk;
  logic              r3_emission;
  logic [3:0]        r3_channel;
  logic [3:0]        r3_row;
  channel_state_t    r3_state;
  logic [1:0]        r3_origin;
  logic              r3_junction;
  logic signed [3:0] r3_step;
  logic              r3_before;
  logic              r3_resync;
  logic [16:0]       r3_result;
  logic              r3_flag;
  logic [10:0]       r3_target_first;
  logic [10:0]       r3_target_second;
  logic [5:0]        stage_to_x;
  logic              stage_current;
  logic              stage_near_x;
  logic              stage_snapshot;
  logic [7:0]        stage_slots;
  logic [4:0]        stage_position;

  ppd_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (advance || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      r3_emission <= 1'b0;
    end else begin
      r3_emission <= m_emission;
    end
  end

  always_ff @(posedge capture_clk) begin
    r3_channel  <= m_channel;
    r3_row      <= m_row;
    r3_state    <= m_state;
    r3_origin   <= m_origin;
    r3_junction <= m_junction;
    r3_step     <= m_step;
    r3_before   <= m_before;
    r3_resync   <= m_resync;
    r3_result   <= fetch_result;
    r3_flag     <= fetch_flag;
  end

  always_ff @(posedge capture_clk) begin
    stage_h3 <= fetch_h3;
  end

  // J1 targets and the lane's own copy of the span tags
  always_ff @(posedge capture_clk) begin
    r3_target_first  <= target_first;
    r3_target_second <= target_second;
    stage_to_x       <= macro_to_x;
    stage_current    <= macro_current;
    stage_near_x     <= macro_near_x;
    stage_snapshot   <= macro_snapshot;
    stage_slots      <= macro_slots;
    stage_position   <= macro_position;
  end

  // --------------------------------------------------------------------------
  // Result of the take
  // --------------------------------------------------------------------------
  logic       at_take;
  logic       after_take;
  logic       at_step;
  logic [1:0] held_action;
  logic [1:0] taken_action;
  logic       taken_flag;
  logic       taken_live;
  logic       live;
  logic [1:0] action;

  assign at_take      = r3_junction && (r3_step == -4'sd2);
  assign after_take   = r3_junction && (r3_step >= -4'sd1);
  assign at_step      = r3_junction && (r3_step == 4'sd4);
  assign held_action  = mode_action(r3_state.mode);
  assign taken_action = r3_result[11:10];
  assign taken_flag   = r3_flag && !r3_resync;
  assign taken_live   = taken_flag && (taken_action != ACTION_ONES);
  assign live         = !r3_resync && (at_take ? taken_live : (r3_state.mode != MODE_ONES));

  always_comb begin
    if (at_take) begin
      action = taken_live ? taken_action : ACTION_NONE;
    end else if (after_take) begin
      action = held_action;
    end else begin
      action = ACTION_NONE;
    end
  end

  assign overrun = r3_emission && at_take && !r3_flag;

  // --------------------------------------------------------------------------
  // Data bytes of the field
  // --------------------------------------------------------------------------
  // The field starts at bit b mod 8 of data byte P + floor(b / 8). Its two
  // data bytes are taken from the pair register, the row read and H3.
  logic signed [3:0] whole;
  logic [2:0]        remainder;
  logic signed [4:0] first_after_x;
  logic signed [4:0] second_after_x;
  logic              first_h3;
  logic              second_h3;
  logic [1:0]        first_index;
  logic [1:0]        second_index;

  assign whole          = r3_state.backlog[6:3];
  assign remainder      = r3_state.backlog[2:0];
  assign first_after_x  = 5'(r3_step) + 5'(whole);
  assign second_after_x = first_after_x + 5'sd1;
  assign first_h3       = r3_junction && (action == ACTION_DECREMENT) && (first_after_x == 5'sd1);
  assign second_h3      = r3_junction && (action == ACTION_DECREMENT) && (second_after_x == 5'sd1);
  assign first_index    = r3_origin + 2'(adjustment(r3_junction, r3_step, whole, action));
  assign second_index   = r3_origin + 2'd1 + 2'(adjustment(r3_junction, r3_step + 4'sd1, whole, action));
  assign first_select   = first_h3 ? SELECT_H3 : {1'b0, first_index};
  assign second_select  = second_h3 ? SELECT_H3 : {1'b0, second_index};
  assign bit_offset     = remainder;

  // --------------------------------------------------------------------------
  // J1 bytes
  // --------------------------------------------------------------------------
  // Candidates, each a distance in data bytes from the read position: the
  // j1 held in the capture register (shifted by the action after the take),
  // the old span's J1 near X, H3 after a decrement, and at the take the
  // first byte after X judged by the j1 just taken.
  logic [9:0]         result_j1;
  logic [9:0]         nearest_j1;
  logic               span_first;
  logic               span_second;
  logic               span_valid;
  logic signed [6:0]  old_distance;
  logic               old_valid;
  logic signed [4:0]  h3_distance;
  logic               h3_valid;
  logic               taken_valid;

  assign result_j1   = r3_result[9:0];
  assign nearest_j1  = (result_j1 == J1_ON_H3) ? J1_LAST : result_j1;
  assign span_first  = {1'b0, nearest_j1} == r3_target_first;
  assign span_second = {1'b0, nearest_j1} == r3_target_second;

  assign span_valid    = stage_current && !(after_take && (held_action == ACTION_INCREMENT) && (result_j1 == 10'd0));
  assign old_distance  = 7'($signed(stage_to_x)) - 7'($signed({1'b0, r3_state.x_distance})) + 7'sd1;
  assign old_valid     = stage_near_x && (r3_state.x_distance != NEAR_NONE);
  assign h3_distance   = 5'sd1 - 5'(r3_step);
  assign h3_valid      = after_take && (held_action == ACTION_DECREMENT) && (result_j1 == J1_ON_H3);

  always_comb begin
    if (!at_take || !taken_live) begin
      taken_valid = 1'b0;
    end else if (taken_action == ACTION_INCREMENT) begin
      taken_valid = result_j1 == 10'd1;
    end else if (taken_action == ACTION_DECREMENT) begin
      taken_valid = result_j1 == J1_ON_H3;
    end else begin
      taken_valid = result_j1 == 10'd0;
    end
  end

  logic signed [4:0] first_byte;
  logic signed [4:0] second_byte;
  logic              first_j1;
  logic              second_j1;

  assign first_byte  = 5'(whole);
  assign second_byte = first_byte + 5'sd1;
  assign first_j1    = (span_valid && span_first)
                       || (old_valid && (old_distance == 7'(first_byte)))
                       || (h3_valid && (h3_distance == first_byte))
                       || (taken_valid && (first_byte == 5'sd3));
  assign second_j1   = (span_valid && span_second)
                       || (old_valid && (old_distance == 7'(second_byte)))
                       || (h3_valid && (h3_distance == second_byte))
                       || (taken_valid && (second_byte == 5'sd3));

  // --------------------------------------------------------------------------
  // Count
  // --------------------------------------------------------------------------
  logic [3:0] span_leaks;
  logic       span_raise;
  logic       slot_hit;
  logic       leak;
  logic       seven;
  logic       nine_wanted;
  logic       defer;
  logic       nine;

  assign span_leaks = r3_result[15:12];
  assign span_raise = r3_result[16];

  always_comb begin
    if ((span_leaks >= 4'd1) && (span_leaks <= 4'd8)) begin
      slot_hit = stage_slots[span_leaks[2:0] - 3'd1];
    end else begin
      slot_hit = 1'b0;
    end
  end

  // A 9-bit leak whose ninth bit would start J1 waits one emission.
  assign leak        = live && (slot_hit || r3_state.deferred);
  assign seven       = leak && !span_raise;
  assign nine_wanted = leak && span_raise;
  assign defer       = nine_wanted && !r3_state.deferred && (remainder == 3'd0) && second_j1;
  assign nine        = nine_wanted && !defer;

  always_comb begin
    if (!r3_emission) begin
      stage_count = COUNT_NONE;
    end else if (seven) begin
      stage_count = COUNT_SEVEN;
    end else if (nine) begin
      stage_count = COUNT_NINE;
    end else begin
      stage_count = COUNT_EIGHT;
    end
  end

  // --------------------------------------------------------------------------
  // SPE-start flag
  // --------------------------------------------------------------------------
  logic reaches_second;

  always_comb begin
    if (nine) begin
      reaches_second = 1'b1;
    end else if (seven) begin
      reaches_second = remainder >= 3'd2;
    end else begin
      reaches_second = remainder != 3'd0;
    end
  end

  assign stage_spe  = r3_emission && live && ((first_j1 && (remainder == 3'd0)) || (second_j1 && reaches_second));
  assign stage_ones = r3_emission && !live;

  // --------------------------------------------------------------------------
  // Next state
  // --------------------------------------------------------------------------
  // The sums are formed beside the leak decision, which selects one late.
  logic [6:0]     backlog_lower;
  logic [6:0]     backlog_raise;
  channel_state_t state_next;

  assign backlog_lower = r3_state.backlog - 7'd1;
  assign backlog_raise = r3_state.backlog + 7'd1;

  always_comb begin
    if (at_take && !taken_live) begin
      state_next.backlog = taken_flag ? r3_result[6:0] : 7'd0;
    end else if (at_step && (action == ACTION_INCREMENT)) begin
      state_next.backlog = r3_state.backlog + 7'd8;
    end else if (at_step && (action == ACTION_DECREMENT)) begin
      state_next.backlog = r3_state.backlog - 7'd8;
    end else if (seven) begin
      state_next.backlog = backlog_lower;
    end else if (nine) begin
      state_next.backlog = backlog_raise;
    end else begin
      state_next.backlog = r3_state.backlog;
    end
  end

  // J1 of the span within 29 bytes of X, kept before the next frame's H1
  // overwrites the capture register. It is taken at span offset 756 alone,
  // so X - j1 + 1 is 783 - j1.
  logic [4:0] near_next;

  assign near_next = (live && (nearest_j1 >= NEAR_FIRST) && (nearest_j1 <= J1_LAST)) ? 5'(J1_ON_H3 - nearest_j1) : NEAR_NONE;

  assign state_next.deferred   = defer;
  assign state_next.mode       = at_take ? (taken_live ? taken_action + 2'd1 : MODE_ONES) : r3_state.mode;
  assign state_next.x_distance = stage_snapshot ? near_next : r3_state.x_distance;

  // junction tags of the channel's next emission, at position P + 1
  logic              next_junction;
  logic signed [3:0] next_step;

  assign next_junction = (r3_junction && (r3_step != 4'sd4)) || r3_before;
  assign next_step     = r3_before ? -4'sd3 : r3_step + 4'sd1;

  // --------------------------------------------------------------------------
  // Update stage
  // --------------------------------------------------------------------------
  // The channel state and the pair register are written one word after the
  // read capture stage, which leaves the update stage a whole cycle for the
  // row of the channel's next emission.
  logic              update_clk;
  logic              r4_emission;
  logic [3:0]        r4_channel;
  logic [3:0]        r4_row;
  channel_state_t    r4_state;
  logic              r4_junction;
  logic signed [3:0] r4_step;
  logic [4:0]        next_position;
  logic [15:0]       r4_word;

  ppd_clock_gate u_update_gate (
    .clk       (clk),
    .enable    (advance || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      r4_emission <= 1'b0;
    end else begin
      r4_emission <= r3_emission;
    end
  end

  always_ff @(posedge update_clk) begin
    r4_channel    <= r3_channel;
    r4_row        <= r3_row;
    r4_state      <= state_next;
    r4_junction   <= next_junction;
    r4_step       <= next_step;
    next_position <= stage_position + 5'd1;
  end

  always_ff @(posedge update_clk) begin
    r4_word <= read_data;
  end

  // row of the channel's next emission, as the address stage will form it
  logic [1:0]        next_action;
  logic signed [3:0] next_whole;
  logic signed [1:0] next_shift;
  logic [3:0]        next_row;
  logic              pair_write;

  // Only the row of the first position is needed here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]        next_first;
  /* verilator lint_on UNUSEDSIGNAL */

  assign next_action = (r4_junction && (r4_step >= -4'sd1)) ? mode_action(r4_state.mode) : ACTION_NONE;
  assign next_whole  = r4_state.backlog[6:3];
  assign next_shift  = adjustment(r4_junction, r4_step, next_whole, next_action);
  assign next_first  = first_position(next_position, next_whole, next_shift);
  assign next_row    = next_first[4:1] + 4'd1;
  assign pair_write  = r4_emission && (next_row != r4_row);

  for (genvar index = 0; index < 16; index++) begin : g_channel
    logic state_clk;

    ppd_clock_gate u_gate (
      .clk       (clk),
      .enable    ((advance && r4_emission && (r4_channel == 4'(index))) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (state_clk)
    );

    channel_state_t state_q;

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        state_q <= '0;
      end else begin
        state_q <= r4_state;
      end
    end

    assign state[index] = state_q;
  end

  ppd_lane_pairs u_pairs (
    .clk          (clk),
    .scan_en      (scan_en),
    .advance      (advance),
    .write_enable (pair_write),
    .write_data   (r4_word),
    .pair         (stage_pair)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (advance && r3_emission && live) begin
      backlog_in_range : assert (($signed(state_next.backlog) >= -7'sd32) && ($signed(state_next.backlog) <= 7'sd32))
        else $error("channel %0d: backlog %0d leaves the window", r3_channel, $signed(state_next.backlog));
    end
    if (advance && r3_emission && at_take && taken_live) begin
      backlog_at_x : assert (($signed(r3_state.backlog) >= -7'sd24) && ($signed(r3_state.backlog) <= 7'sd24))
        else $error("channel %0d: backlog %0d at X", r3_channel, $signed(r3_state.backlog));
    end
  end

endmodule
