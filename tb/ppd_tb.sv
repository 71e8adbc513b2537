// ============================================================================
// ppd_tb.sv
// Self-checking top-level testbench of ppd
// ============================================================================

module ppd_tb;

  import ppd_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic [95:0]  ing_data;
  logic         ing_valid;
  logic         ing_frame;
  logic [107:0] egr_data;
  logic [23:0]  egr_count;
  logic [11:0]  egr_spe;
  logic         egr_valid;
  logic         egr_frame;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [7:0]   scan_out;
  logic         scan_mode;

  ppd dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .ing_data  (ing_data),
    .ing_valid (ing_valid),
    .ing_frame (ing_frame),
    .egr_data  (egr_data),
    .egr_count (egr_count),
    .egr_spe   (egr_spe),
    .egr_valid (egr_valid),
    .egr_frame (egr_frame),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .scan_mode (scan_mode),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real clock_period_ns;
  localparam real REG_PERIOD_NS = 20.0;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clock_period_ns)) begin
      clock_period_ns = 7.234;
    end
    forever begin
      #(clock_period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #3.1;
    forever begin
      #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
    end
  end

  // ==========================================================================
  // Failure reporting
  // ==========================================================================
  int failures;
  int shown_limit;

  function automatic void fail(input string what);
    failures++;
    if (failures <= shown_limit) begin
      $display("BENCH FAIL %s (cycle %0d, %0t)", what, edge_count, $realtime);
    end
  endfunction

  // ==========================================================================
  // Test selection
  // ==========================================================================
  localparam int TEST_WORKLOAD = 0;
  localparam int TEST_STATES   = 1;
  localparam int TEST_CONCAT   = 2;
  localparam int TEST_RESETS   = 3;
  localparam int TEST_RESET_PHASES = 4;
  localparam int TEST_REACQUIRE = 5;
  localparam int TEST_OVERRUN   = 6;
  localparam int TEST_MOVED_RESYNC = 7;
  localparam int TEST_WITHDRAWN_WRITE = 8;
  localparam int TEST_LEAK_CAP_ONE = 9;

  string test_name;
  int    test_id;
  int    seed;
  string outcome_map;

  // ==========================================================================
  // Ingress pacing
  // ==========================================================================
  // CONTRACT: three words in four cycles. FAST: a word every cycle except
  // around row 3, where the context loop needs the contract's pace, and
  // around each frame start, where every other cycle is idle so that the
  // words in flight at the first frame start move only with accepted words.
  // FULL: a word every cycle. RANDOM: random gaps within the contract.
  // IDLE: none.
  localparam int PACE_CONTRACT = 0;
  localparam int PACE_FAST     = 1;
  localparam int PACE_FULL     = 2;
  localparam int PACE_RANDOM   = 3;
  localparam int PACE_IDLE     = 4;

  int pace;
  int pace_phase;
  int pace_run;

  // ==========================================================================
  // Generator state
  // ==========================================================================
  int gen_frame;
  int gen_position;
  int built_frame;
  int skip_frame_start;
  int extra_word_frame;

  logic [7:0] span_byte [CHANNELS][POSITIONS];
  logic [7:0] h1_byte [CHANNELS];
  logic [7:0] h2_byte [CHANNELS];
  logic [7:0] h3_byte [CHANNELS];
  int         upstream_pointer [CHANNELS];
  int         spe_sequence [CHANNELS];
  int         spe_index [CHANNELS];

  // Per-channel schedule of pointer kinds, frames 0 to 15
  localparam int SCHEDULE_FRAMES = 16;
  int         schedule_kind [CHANNELS][SCHEDULE_FRAMES];
  int         schedule_value [CHANNELS][SCHEDULE_FRAMES];
  int         initial_pointer [CHANNELS];
  bit         slave_member [CHANNELS];

  // ==========================================================================
  // Pointer interpreter and planner model (contexts)
  // ==========================================================================
  int m_pointer [CHANNELS];
  int m_state [CHANNELS];
  int m_candidate [CHANNELS];
  int m_candidate_count [CHANNELS];
  int m_invalid_count [CHANNELS];
  int m_ndf_count [CHANNELS];
  int m_ais_count [CHANNELS];
  int m_offset [CHANNELS];
  int m_burst [CHANNELS];
  int m_frequency [CHANNELS];
  int m_slips [CHANNELS];
  int m_since [CHANNELS];

  // Results of the last modelled frame
  int r_event [CHANNELS];
  int r_j1 [CHANNELS];
  int r_action [CHANNELS];
  int r_action_read [CHANNELS];
  int r_leaks [CHANNELS];
  bit r_slip [CHANNELS];
  bit r_deferred [CHANNELS];

  logic [31:0] status_before [CHANNELS];
  int          lop_entry_last;
  int          lopc_entry_first;
  bit          model_enable;
  int          model_frame;
  bit          tolerant_frame [SCHEDULE_FRAMES];

  // Register model
  int          config_leak_cap;
  bit          config_force_ais;
  logic [6:0]  alarm_model;
  logic [6:0]  alarm_loop_new;

  // ==========================================================================
  // Checker state
  // ==========================================================================
  logic [7:0] stream_byte [CHANNELS][STREAM_DEPTH];
  logic [1:0] stream_kind [CHANNELS][STREAM_DEPTH];
  bit         stream_j1 [CHANNELS][STREAM_DEPTH];
  int         stream_write [CHANNELS];

  localparam int KIND_BYTE_OTHER = 0;
  localparam int KIND_BYTE_S     = 1;
  localparam int KIND_BYTE_X     = 2;
  localparam int KIND_BYTE_H3    = 3;

  int rec_frame [CHANNELS][4];
  bit rec_result [CHANNELS][4];
  bit rec_tolerant [CHANNELS][4];
  int rec_action [CHANNELS][4];
  int rec_leaks [CHANNELS][4];
  int rec_start [CHANNELS][4];
  int rec_shift [CHANNELS][4];
  int rec_offset [CHANNELS][4];

  int bit_pointer [CHANNELS];
  bit active [CHANNELS];

  // A result of a frame with a full-rate row 3 may be written after its X.
  // Whether it was taken is decided from the emissions from X on, and a
  // missed result centres the channel for the next plan (section 7.4).
  bit undecided [CHANNELS];

  // After a moved frame start every channel emits all ones, and its next
  // take counts as missed whatever the result flag (specification 3.2)
  bit resync [CHANNELS];
  int resync_takes;
  bit m_missed [CHANNELS];
  int missed_frame [CHANNELS];
  int missed_seen [LANES];
  int taken_seen;
  bit leak_pending [CHANNELS];
  int emissions [CHANNELS];
  bit emissions_counted [CHANNELS];

  // Coverage of the read side
  bit      offset_at_x [17];
  bit      offset_after_s [17];
  int      j1_seen [4][3];
  int      j1_extreme [2];
  int      deferred_leaks;
  int      checked_emissions;
  int      checked_j1;
  int      ones_emissions;
  longint  checked_bits;
  int      shown_channel_faults;
  int      moves_seen;

  // ==========================================================================
  // Tracker model and word history
  // ==========================================================================
  bit  tracker_in_frame;
  int  tracker_position;
  int  frame_starts;
  int  valid_run;
  int  release_edges;
  bit  core_accept;
  longint edge_count;

  bit  history_valid [4];
  bit  history_accepted [4];
  bit  history_in_frame [4];
  bit  history_uncertain [4];
  int  history_position [4];
  int  history_frame [4];
  int  history_ingress [4];

  // Tags of the last accepted words: the read side works five accepted
  // words ahead of the egress register (section 10.2)
  localparam int READ_WORDS = LATENCY_WORDS - 5;
  bit  tag_in_frame [8];
  int  tag_position [8];
  int  tag_frame [8];
  bit  tag_moved [8];
  bit  history_moved [4];
  int  accepted_words;

  int  last_egress_frame;
  int  last_egress_position;
  logic [107:0] last_egr_data;
  logic [23:0]  last_egr_count;
  logic [11:0]  last_egr_spe;
  logic         last_egr_frame;
  bit           rst_low_previous;
  int           ing_frame_tag;
  int           next_tag;

  // Latency and throughput
  int     latency_measured;
  int     latency_samples;
  longint throughput_ingress;
  longint throughput_egress;
  bit     throughput_window;

  // ==========================================================================
  // Bench initialization
  // ==========================================================================
  function automatic void reset_model();
    for (int t = 0; t < CHANNELS; t++) begin
      m_pointer[t] = 0;
      m_state[t] = STATE_LOP;
      m_candidate[t] = 0;
      m_candidate_count[t] = 0;
      m_invalid_count[t] = 0;
      m_ndf_count[t] = 0;
      m_ais_count[t] = 0;
      m_offset[t] = CENTRE;
      m_burst[t] = 0;
      m_frequency[t] = 0;
      m_slips[t] = 0;
      m_since[t] = 3;
      r_event[t] = EVENT_NONE;
      r_j1[t] = NO_J1;
      r_action[t] = ACTION_AIS;
      r_action_read[t] = ACTION_AIS;
      r_leaks[t] = 0;
      r_slip[t] = 1'b0;
      status_before[t] = 32'h0;
      active[t] = 1'b0;
      undecided[t] = 1'b0;
      resync[t] = 1'b0;
      m_missed[t] = 1'b0;
      missed_frame[t] = -100;
      leak_pending[t] = 1'b0;
      emissions_counted[t] = 1'b0;
      emissions[t] = 0;
      for (int slot = 0; slot < 4; slot++) begin
        rec_frame[t][slot] = -100;
        rec_result[t][slot] = 1'b0;
        rec_tolerant[t][slot] = 1'b0;
      end
    end
    config_leak_cap = 2;
    config_force_ais = 1'b0;
    config_slot_order = ORDER_SINGLE;
    alarm_model = 7'h0;
    alarm_loop_new = 7'h0;
    tracker_in_frame = 1'b0;
    tracker_position = 0;
    frame_starts = 0;
    valid_run = 0;
    accepted_words = 0;
    for (int slot = 0; slot < 8; slot++) begin
      tag_in_frame[slot] = 1'b0;
      tag_position[slot] = 0;
      tag_frame[slot] = 0;
      tag_moved[slot] = 1'b0;
    end
    for (int slot = 0; slot < 4; slot++) begin
      history_moved[slot] = 1'b0;
      history_valid[slot] = 1'b0;
      history_accepted[slot] = 1'b0;
      history_in_frame[slot] = 1'b0;
      history_uncertain[slot] = 1'b1;
    end
    last_egress_frame = -100;
    last_egress_position = -1;
  endfunction

  initial begin
    $timeformat(-9, 1, " ns", 0);
    failures = 0;
    shown_limit = 40;
    shown_channel_faults = 0;
    moves_seen = 0;
    pace = PACE_IDLE;
    pace_phase = 0;
    pace_run = 0;
    gen_frame = 0;
    gen_position = 0;
    built_frame = -1;
    skip_frame_start = -1;
    extra_word_frame = -1;
    model_enable = 1'b0;
    model_frame = -1;
    release_edges = 0;
    core_accept = 1'b0;
    edge_count = 0;
    rst_low_previous = 1'b0;
    latency_measured = -1;
    latency_samples = 0;
    throughput_ingress = 0;
    throughput_egress = 0;
    throughput_window = 1'b0;
    deferred_leaks = 0;
    checked_emissions = 0;
    checked_j1 = 0;
    ones_emissions = 0;
    checked_bits = 0;
    last_egr_data = '0;
    last_egr_count = '0;
    last_egr_spe = '0;
    last_egr_frame = 1'b0;
    for (int value = 0; value < 17; value++) begin
      offset_at_x[value] = 1'b0;
      offset_after_s[value] = 1'b0;
    end
    for (int kind = 0; kind < 4; kind++) begin
      for (int band = 0; band < 3; band++) begin
        j1_seen[kind][band] = 0;
      end
    end
    j1_extreme[0] = 0;
    j1_extreme[1] = 0;
    taken_seen = 0;
    resync_takes = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      missed_seen[lane] = 0;
    end
    for (int frame = 0; frame < SCHEDULE_FRAMES; frame++) begin
      tolerant_frame[frame] = 1'b0;
    end
    for (int t = 0; t < CHANNELS; t++) begin
      upstream_pointer[t] = 0;
      initial_pointer[t] = 0;
      slave_member[t] = 1'b0;
      spe_sequence[t] = 0;
      spe_index[t] = POSITIONS;
      stream_write[t] = 16;
      bit_pointer[t] = 0;
      h1_byte[t] = 8'h00;
      h2_byte[t] = 8'h00;
      h3_byte[t] = 8'h00;
      for (int e = 0; e < POSITIONS; e++) begin
        span_byte[t][e] = filler_byte(t, -1, e);
      end
      for (int index = 0; index < STREAM_DEPTH; index++) begin
        stream_byte[t][index] = 8'h00;
        stream_kind[t][index] = 2'd0;
        stream_j1[t][index] = 1'b0;
      end
      for (int frame = 0; frame < SCHEDULE_FRAMES; frame++) begin
        schedule_kind[t][frame] = KIND_NORMAL;
        schedule_value[t][frame] = 0;
      end
    end
    reset_model();
  end

  // ==========================================================================
  // Level registers: CONFIG and channel counts
  // ==========================================================================
  localparam logic [31:0] CONFIG_AT_RESET = CONFIG_RESET;
  localparam logic [31:0] PHASE_OLD       = 32'h0000_0003;
  localparam logic [31:0] PHASE_NEW       = 32'h0000_0001;

  function automatic logic [31:0] config_readback();
    return {26'h0, 1'(config_slot_order), config_force_ais, 2'b00, 2'(config_leak_cap)};
  endfunction

  function automatic void load_config_model(input logic [31:0] data);
    config_leak_cap = int'(data[1:0]);
    config_force_ais = data[4];
    config_slot_order = int'(data[CONFIG_SLOT_ORDER]);
  endfunction

  function automatic logic [31:0] random_config();
    return 32'($urandom % 4);
  endfunction

  function automatic void clear_channel_counts(input int t);
    m_burst[t] = 0;
    m_slips[t] = 0;
  endfunction

`include "ppd_tb_pointer.svh"

  // ==========================================================================
  // Offset planning of one channel (section 7.4)
  // ==========================================================================
  function automatic void plan_channel(input int t, input int justification);
    int offset;
    int leaks;
    int cap;

    // Burst count and offset-frequency estimate
    if (justification != 0) begin
      if (m_since[t] < 3) begin
        m_burst[t] = (m_burst[t] < 15) ? m_burst[t] + 1 : 15;
      end
      m_since[t] = 0;
    end else begin
      m_since[t] = (m_since[t] < 3) ? m_since[t] + 1 : 3;
    end
    m_frequency[t] = frequency_next(m_frequency[t], justification);

    // Offset at X
    r_slip[t] = 1'b0;
    r_action_read[t] = r_action[t];
    if (r_action[t] == ACTION_AIS) begin
      m_offset[t] = CENTRE;
      r_leaks[t] = 0;
      return;
    end
    offset = m_offset[t];
    if (((r_action[t] == ACTION_INCREMENT) && (offset > CENTRE)) || ((r_action[t] == ACTION_DECREMENT) && (offset < CENTRE))) begin
      r_action_read[t] = ACTION_NONE;
      r_slip[t] = 1'b1;
      m_slips[t] = (m_slips[t] < 15) ? m_slips[t] + 1 : 15;
      alarm_model[ALARM_SLIP] = 1'b1;
    end
    if (r_action_read[t] == ACTION_INCREMENT) begin
      offset = offset + 8;
    end
    if (r_action_read[t] == ACTION_DECREMENT) begin
      offset = offset - 8;
    end
    cap = (config_leak_cap < 2) ? 2 : config_leak_cap;
    leaks = (offset > CENTRE) ? offset - CENTRE : CENTRE - offset;
    if (leaks > cap) begin
      leaks = cap;
    end
    r_leaks[t] = leaks;
    m_offset[t] = (offset > CENTRE) ? offset - leaks : offset + leaks;
  endfunction

  function automatic logic [31:0] channel_status(input int t);
    logic [31:0] word;
    word = 32'h0;
    word[9:0] = m_pointer[t][9:0];
    word[12:10] = m_state[t][2:0];
    word[16:13] = m_burst[t][3:0];
    word[24:17] = m_frequency[t][7:0];
    word[28:25] = m_slips[t][3:0];
    return word;
  endfunction

  // ==========================================================================
  // Frame model: pointer bytes, loop and spans (run at row 3, word 0)
  // ==========================================================================
  function automatic void append_stream(input int t, input logic [7:0] value, input bit j1, input int kind);
    int index;
    index = stream_write[t] & STREAM_MASK;
    stream_byte[t][index] = value;
    stream_j1[t][index] = j1;
    stream_kind[t][index] = kind[1:0];
    stream_write[t]++;
  endfunction

  function automatic logic [7:0] data_byte(input int t, input bit j1, input int frame, input int e);
    logic [7:0] value;
    if (j1) begin
      spe_sequence[t]++;
      spe_index[t] = 0;
    end
    if (spe_index[t] < POSITIONS) begin
      value = content_byte(t, spe_sequence[t], spe_index[t]);
      spe_index[t]++;
    end else begin
      value = filler_byte(t, frame, e);
    end
    return value;
  endfunction

  function automatic void build_span(input int t, input int frame, input bit enabled, input bit tolerant);
    int  intended;
    int  read_action;
    int  j1;
    int  slot;
    bit  marks;

    intended = enabled ? r_action[t] : ACTION_AIS;
    read_action = enabled ? r_action_read[t] : ACTION_AIS;
    j1 = enabled ? r_j1[t] : NO_J1;

    // Upstream bytes, placed as the interpreted pointer says
    if (intended == ACTION_AIS) begin
      spe_index[t] = POSITIONS;
      h3_byte[t] = filler_byte(t, frame, 900);
      for (int e = 0; e < POSITIONS; e++) begin
        span_byte[t][e] = filler_byte(t, frame, e);
      end
    end else begin
      if (intended == ACTION_DECREMENT) begin
        h3_byte[t] = data_byte(t, j1 == J1_ON_H3, frame, 900);
      end else begin
        h3_byte[t] = filler_byte(t, frame, 900);
      end
      if (intended == ACTION_INCREMENT) begin
        span_byte[t][0] = filler_byte(t, frame, 0);
      end else begin
        span_byte[t][0] = data_byte(t, j1 == 0, frame, 0);
      end
      for (int e = 1; e < POSITIONS; e++) begin
        span_byte[t][e] = data_byte(t, (e == j1) || ((j1 == J1_ON_H3) && (e == 782)), frame, e);
      end
    end

    // Span record and data stream as the read side must see them
    slot = frame & 3;
    rec_frame[t][slot] = frame;
    rec_result[t][slot] = enabled;
    rec_tolerant[t][slot] = tolerant;
    rec_action[t][slot] = read_action;
    rec_leaks[t][slot] = enabled ? r_leaks[t] : 0;
    rec_start[t][slot] = stream_write[t];
    rec_shift[t][slot] = (read_action == ACTION_DECREMENT) ? 1 : ((read_action == ACTION_INCREMENT) ? -1 : 0);
    marks = read_action != ACTION_AIS;
    if (read_action == ACTION_DECREMENT) begin
      append_stream(t, h3_byte[t], marks && (j1 == J1_ON_H3), KIND_BYTE_H3);
    end
    if (read_action != ACTION_INCREMENT) begin
      append_stream(t, span_byte[t][0], marks && (j1 == 0), KIND_BYTE_S);
    end
    for (int e = 1; e < POSITIONS; e++) begin
      append_stream(t, span_byte[t][e], marks && ((e == j1) || ((j1 == J1_ON_H3) && (e == 782))), (e == 782) ? KIND_BYTE_X : KIND_BYTE_OTHER);
    end
  endfunction

  function automatic void run_frame_model(input int frame);
    int  t;
    int  kind;
    int  value;
    bit  master_present;
    int  master_state;
    int  master_j1;
    int  master_action;
    int  master_event;
    int  justification;
    int  offsets_before [CHANNELS];
    int  state_before;
    bit  tolerant;

    // Pointer bytes from the schedule
    for (int slot = 0; slot < CHANNELS; slot++) begin
      kind = (frame < SCHEDULE_FRAMES) ? schedule_kind[slot][frame] : (slave_member[slot] ? KIND_CONC : KIND_NORMAL);
      value = (frame < SCHEDULE_FRAMES) ? schedule_value[slot][frame] : 0;
      pointer_bytes(slot, kind, value);
    end

    // Context loop, in STS-1 number order
    model_enable = tracker_in_frame && core_accept && (release_edges > 300);
    model_frame = frame;
    tolerant = (frame >= 0) && (frame < SCHEDULE_FRAMES) && tolerant_frame[frame];
    lop_entry_last = -1;
    lopc_entry_first = CHANNELS;
    alarm_loop_new = alarm_model;
    if (model_enable) begin
      master_present = 1'b0;
      master_state = STATE_LOP;
      master_j1 = NO_J1;
      master_action = ACTION_AIS;
      master_event = EVENT_NONE;
      for (int step = 0; step < CHANNELS; step++) begin
        t = slot_of_step(step);
        if (undecided[t]) begin
          fail($sformatf("bench: slot %0d still undecided between a taken and a missed result", t));
          undecided[t] = 1'b0;
        end
        if (m_missed[t]) begin
          m_offset[t] = CENTRE;
          m_missed[t] = 1'b0;
        end
        status_before[t] = channel_status(t);
        offsets_before[t] = m_offset[t];
        state_before = m_state[t];
        interpret_channel(t);
        if ((m_state[t] != state_before) && (m_state[t] == STATE_LOP)) begin
          lop_entry_last = step;
        end
        if ((m_state[t] != state_before) && (m_state[t] == STATE_LOPC) && (lopc_entry_first > step)) begin
          lopc_entry_first = step;
        end
        justification = 0;
        if (!is_slave_state(m_state[t])) begin
          master_present = 1'b1;
          master_state = m_state[t];
          master_j1 = r_j1[t];
          master_action = r_action[t];
          master_event = r_event[t];
          if (r_event[t] == EVENT_INCREMENT) begin
            justification = 1;
          end
          if (r_event[t] == EVENT_DECREMENT) begin
            justification = -1;
          end
        end else if ((m_state[t] == STATE_CONC) && master_present && (master_state == STATE_NORM)) begin
          r_j1[t] = master_j1;
          r_action[t] = master_action;
          if (master_event == EVENT_INCREMENT) begin
            justification = 1;
          end
          if (master_event == EVENT_DECREMENT) begin
            justification = -1;
          end
        end else begin
          r_j1[t] = NO_J1;
          r_action[t] = ACTION_AIS;
        end
        if (config_force_ais) begin
          r_j1[t] = NO_J1;
          r_action[t] = ACTION_AIS;
        end
        plan_channel(t, justification);
      end
    end
    alarm_loop_new = alarm_model & ~alarm_loop_new;

    // Spans and records
    for (int slot = 0; slot < CHANNELS; slot++) begin
      build_span(slot, frame, model_enable, tolerant);
      rec_offset[slot][frame & 3] = model_enable ? offsets_before[slot] : CENTRE;
    end
  endfunction

  // ==========================================================================
  // Emission check of one lane (section 7, interface 3.2)
  // ==========================================================================
  function automatic void report_channel(input int t, input int frame, input int q, input string what);
    shown_channel_faults++;
    fail($sformatf("emission slot %0d (lane %0d, local %0d) frame %0d position %0d: %s", t, t % 12, t / 12, frame, q, what));
  endfunction

  function automatic void check_emission(input int t, input int frame, input int q, input logic [1:0] code, input logic [8:0] data, input logic spe);
    int          current;
    int          own;
    int          current_slot;
    int          own_slot;
    int          e;
    int          base;
    int          offset;
    int          k;
    int          index;
    int          boundary;
    bit          ais;
    bit          tolerant;
    bit          leak;
    bit          defer;
    bit          expect_spe;
    logic [15:0] pair;
    logic [8:0]  expect_data;
    logic [1:0]  expect_code;
    logic [8:0]  mask;

    current = (q >= POSITION_X) ? frame : frame - 1;
    own = (q >= POSITION_S) ? frame : frame - 1;
    current_slot = current & 3;
    own_slot = own & 3;
    e = (q >= POSITION_S) ? q - POSITION_S : q + POSITIONS - POSITION_S;
    ais = (rec_frame[t][current_slot] != current) || !rec_result[t][current_slot] || (rec_action[t][current_slot] == ACTION_AIS);
    tolerant = (rec_frame[t][current_slot] == current) && rec_tolerant[t][current_slot];
    emissions[t]++;

    // The first take after a moved frame start counts as missed: all ones
    // to the next X, the loop centres the channel, and the span's J1 is not
    // known to the read side
    if ((q == POSITION_X) && resync[t]) begin
      resync[t] = 1'b0;
      resync_takes++;
      m_missed[t] = 1'b1;
      missed_frame[t] = current;
      undecided[t] = 1'b0;
      active[t] = 1'b0;
      for (int index = rec_start[t][current_slot]; index < stream_write[t]; index++) begin
        stream_j1[t][index & STREAM_MASK] = 1'b0;
      end
    end else if (q == POSITION_X) begin

    // Result taken at X
      if (undecided[t]) begin
        fail($sformatf("bench: slot %0d frame %0d reached X still undecided", t, frame));
      end
      undecided[t] = tolerant && !ais;
      if (ais) begin
        active[t] = 1'b0;
      end else if (rec_frame[t][own_slot] != own) begin
        fail($sformatf("bench: slot %0d frame %0d has no span record", t, own));
        active[t] = 1'b0;
      end else begin
        base = rec_start[t][own_slot] + e + rec_shift[t][own_slot] - 1;
        if (!active[t]) begin
          active[t] = 1'b1;
          bit_pointer[t] = 8 * base + CENTRE;
          leak_pending[t] = 1'b0;
          if (rec_offset[t][current_slot] != CENTRE) begin
            fail($sformatf("bench: slot %0d frame %0d restarts at model offset %0d", t, frame, rec_offset[t][current_slot]));
          end
        end else if (bit_pointer[t] - 8 * base != rec_offset[t][current_slot]) begin
          fail($sformatf("bench: slot %0d frame %0d offset %0d at X, planned %0d", t, frame, bit_pointer[t] - 8 * base, rec_offset[t][current_slot]));
        end
      end
    end

    // All ones
    if (!active[t]) begin
      ones_emissions++;
      if ((code != 2'd2) || (data != 9'h1FE) || spe) begin
        report_channel(t, frame, q, $sformatf("expected eight ones (code 2, no SPE flag), seen code %0d data %03h spe %0d", code, data, spe));
      end
      return;
    end

    // Window and field length
    if (q == POSITION_S) begin
      base = rec_start[t][own_slot] - 1;
    end else begin
      base = rec_start[t][own_slot] + e + rec_shift[t][own_slot] - 1;
    end
    offset = bit_pointer[t] - 8 * base;
    leak = leak_pending[t] || is_leak_slot(rec_leaks[t][own_slot], e);
    k = 8;
    defer = 1'b0;
    if (leak && (offset != CENTRE)) begin
      k = (offset < CENTRE) ? 9 : 7;
    end
    if ((k == 9) && (offset == 0) && stream_j1[t][(base + 1) & STREAM_MASK]) begin
      k = 8;
      defer = 1'b1;
      deferred_leaks++;
    end
    leak_pending[t] = defer;
    if ((offset < 0) || (offset + k > 24)) begin
      fail($sformatf("bench: slot %0d frame %0d position %0d offset %0d out of the window", t, frame, q, offset));
      active[t] = 1'b0;
      return;
    end
    if (q == POSITION_X) begin
      offset_at_x[offset] = 1'b1;
    end
    if (q == POSITION_S + 1) begin
      offset_after_s[offset] = 1'b1;
    end

    // Expected field
    index = bit_pointer[t] >>> 3;
    pair = {stream_byte[t][index & STREAM_MASK], stream_byte[t][(index + 1) & STREAM_MASK]};
    pair = pair << (bit_pointer[t] & 7);
    mask = (k == 7) ? 9'h1FC : ((k == 8) ? 9'h1FE : 9'h1FF);
    expect_data = pair[15:7] & mask;
    expect_code = (k == 7) ? 2'd1 : ((k == 8) ? 2'd2 : 2'd3);
    expect_spe = 1'b0;
    boundary = (bit_pointer[t] + 7) >>> 3;
    for (int step = 0; step < 2; step++) begin
      if ((8 * (boundary + step) < bit_pointer[t] + k) && stream_j1[t][(boundary + step) & STREAM_MASK]) begin
        expect_spe = 1'b1;
        j1_seen[stream_kind[t][(boundary + step) & STREAM_MASK]][(offset < CENTRE) ? 0 : ((offset == CENTRE) ? 1 : 2)]++;
        if ((offset == 0) || (offset == 16)) begin
          j1_extreme[offset / 16]++;
        end
      end
    end

    if ((code != expect_code) || (data != expect_data) || (spe != expect_spe)) begin
      if (undecided[t] && (code == 2'd2) && (data == 9'h1FE) && !spe) begin
        undecided[t] = 1'b0;
        m_missed[t] = 1'b1;
        missed_frame[t] = current;
        missed_seen[t % LANES]++;
        alarm_model[ALARM_LOOP_OVERRUN] = 1'b1;
        active[t] = 1'b0;
        ones_emissions++;

        // The read side holds no J1 offset for a missed span, as after AIS
        for (int index = rec_start[t][current_slot]; index < stream_write[t]; index++) begin
          stream_j1[t][index & STREAM_MASK] = 1'b0;
        end
        return;
      end
      report_channel(t, frame, q, $sformatf("offset %0d expected code %0d data %03h spe %0d, seen code %0d data %03h spe %0d",
                                            offset, expect_code, expect_data, expect_spe, code, data, spe));
    end else begin
      if (undecided[t] && ((expect_code != 2'd2) || (expect_data != 9'h1FE) || expect_spe)) begin
        undecided[t] = 1'b0;
        taken_seen++;
      end
      checked_emissions++;
      checked_bits += k;
      if (expect_spe) begin
        checked_j1++;
      end
    end
    bit_pointer[t] += k;
  endfunction

  // ==========================================================================
  // Egress word check
  // ==========================================================================
  function automatic void check_egress_word(input int slot);
    int          position;
    int          frame;
    int          row;
    int          word;
    int          column;
    int          local_channel;
    int          t;
    int          q;
    logic [1:0]  code;
    logic [8:0]  data;

    // Out of frame: no emission
    if (!history_in_frame[slot]) begin
      if ((egr_count != '0) || (egr_data != '0) || (egr_spe != '0) || egr_frame) begin
        fail($sformatf("egress out of frame carries count %06h data %027h spe %03h frame %0d", egr_count, egr_data, egr_spe, egr_frame));
      end
      for (int t2 = 0; t2 < CHANNELS; t2++) begin
        emissions_counted[t2] = 1'b0;
        active[t2] = 1'b0;
      end
      last_egress_frame = -100;
      return;
    end

    position = history_position[slot];
    frame = history_frame[slot];

    // Latency
    if (egr_frame) begin
      if (latency_measured < 0) begin
        latency_measured = history_ingress[slot];
      end else if (latency_measured != history_ingress[slot]) begin
        fail($sformatf("latency changed from %0d to %0d words", latency_measured, history_ingress[slot]));
      end
      latency_samples++;
    end
    if (egr_frame != (position == 0)) begin
      fail($sformatf("egr_frame %0d at egress word %0d of frame %0d", egr_frame, position, frame));
    end

    // From the word tagged with a moved frame start on, every channel waits
    // for its next take in all ones, and the frame's emission count is cut
    if (history_moved[slot]) begin
      for (int t2 = 0; t2 < CHANNELS; t2++) begin
        resync[t2] = 1'b1;
        active[t2] = 1'b0;
        undecided[t2] = 1'b0;
        emissions_counted[t2] = 1'b0;
      end
      moves_seen++;
    end

    // A frame start one word late repeats one read position
    if ((frame == last_egress_frame) && (position == last_egress_position)) begin
      return;
    end
    last_egress_frame = frame;
    last_egress_position = position;

    // Emission count per frame
    if (position == 0) begin
      for (int t2 = 0; t2 < CHANNELS; t2++) begin
        if (emissions_counted[t2] && (emissions[t2] != POSITIONS)) begin
          fail($sformatf("slot %0d had %0d emissions in egress frame %0d", t2, emissions[t2], frame - 1));
        end
        emissions[t2] = 0;
        emissions_counted[t2] = 1'b1;
      end
    end

    row = position / WORDS_PER_ROW;
    word = position % WORDS_PER_ROW;
    column = word >> 4;
    local_channel = word & 15;
    for (int lane = 0; lane < LANES; lane++) begin
      code = egr_count[2 * lane +: 2];
      data = egr_data[9 * lane +: 9];
      t = 12 * local_channel + lane;
      if (column < 3) begin
        if ((code != 2'd0) || (data != 9'h0) || egr_spe[lane]) begin
          fail($sformatf("overhead egress word %0d of frame %0d lane %0d carries code %0d data %03h spe %0d", position, frame, lane, code, data, egr_spe[lane]));
        end
      end else begin
        q = 87 * row + column - 3;
        check_emission(t, frame, q, code, data, egr_spe[lane]);
      end
    end
  endfunction

  // ==========================================================================
  // Core clock process: egress check, tracker, generator
  // ==========================================================================
  always @(posedge clk) begin : core_process
    int  slot;
    int  tag_slot;
    int  older_slot;
    int  check_slot;
    bit  accepted;
    int  next_position;
    bit  drive_valid;
    bit  drive_frame;
    bit  moved;
    logic [95:0] drive_data;

    edge_count++;
    if (!rst_n) begin
      release_edges = 0;
    end else begin
      release_edges++;
    end
    core_accept = rst_n && (release_edges >= 3);

    // Egress check against the word accepted two edges earlier
    check_slot = int'((edge_count - 2) & 3);
    if (!rst_n && rst_low_previous) begin
      if ((egr_data != '0) || (egr_count != '0) || (egr_spe != '0) || egr_valid || egr_frame) begin
        fail("egress outputs not 0 during rst_n");
      end
    end else if (rst_n && !history_uncertain[check_slot]) begin
      if (egr_valid != history_valid[check_slot]) begin
        fail($sformatf("egr_valid %0d but ing_valid two cycles earlier was %0d", egr_valid, history_valid[check_slot]));
      end
      if (!egr_valid) begin
        if ((egr_data != last_egr_data) || (egr_count != last_egr_count) || (egr_spe != last_egr_spe) || (egr_frame != last_egr_frame)) begin
          fail("egress outputs changed while egr_valid is 0");
        end
      end else if (history_accepted[check_slot]) begin
        check_egress_word(check_slot);
        if (throughput_window) begin
          throughput_egress++;
        end
      end
    end
    rst_low_previous = !rst_n;
    last_egr_data = egr_data;
    last_egr_count = egr_count;
    last_egr_spe = egr_spe;
    last_egr_frame = egr_frame;

    // Tracker model of the word sampled at this edge (section 3.2)
    accepted = ing_valid && core_accept;
    slot = int'(edge_count & 3);
    moved = 1'b0;
    if (accepted) begin
      valid_run++;
      if (valid_run >= 4) begin
        alarm_model[ALARM_CONTRACT] = 1'b1;
      end
      if (throughput_window) begin
        throughput_ingress++;
      end
      if (tracker_in_frame) begin
        next_position = (tracker_position + 1) % WORDS_PER_FRAME;
        if (ing_frame) begin
          if (next_position != 0) begin
            alarm_model[ALARM_FRAME_MOVED] = 1'b1;
            moved = 1'b1;
          end
          next_position = 0;
        end else if (next_position == 0) begin
          alarm_model[ALARM_FRAME_MISSING] = 1'b1;
        end
        tracker_position = next_position;
        if (next_position == 0) begin
          frame_starts++;
        end
      end else if (ing_frame) begin
        tracker_in_frame = 1'b1;
        tracker_position = 0;
        frame_starts++;
      end
    end else begin
      valid_run = 0;
    end
    history_valid[slot] = ing_valid && rst_n;
    history_accepted[slot] = accepted;
    history_in_frame[slot] = tracker_in_frame;
    history_ingress[slot] = tracker_position;
    if (accepted) begin
      tag_slot = accepted_words & 7;
      tag_in_frame[tag_slot] = tracker_in_frame;
      tag_position[tag_slot] = tracker_position - READ_WORDS;
      tag_frame[tag_slot] = ing_frame_tag;
      tag_moved[tag_slot] = moved;
      if (tag_position[tag_slot] < 0) begin
        tag_position[tag_slot] += WORDS_PER_FRAME;
        tag_frame[tag_slot]--;
      end
      older_slot = (accepted_words - 5) & 7;
      if ((accepted_words >= 5) && tag_in_frame[older_slot]) begin
        history_position[slot] = tag_position[older_slot];
        history_frame[slot] = tag_frame[older_slot];
        history_moved[slot] = tag_moved[older_slot];
      end else begin
        history_position[slot] = tracker_position - LATENCY_WORDS;
        history_frame[slot] = ing_frame_tag;
        history_moved[slot] = 1'b0;
        if (history_position[slot] < 0) begin
          history_position[slot] += WORDS_PER_FRAME;
          history_frame[slot]--;
        end
      end
      accepted_words++;
    end
    history_uncertain[slot] = !rst_n || (release_edges <= 4);

    // Next ingress word
    case (pace)
      PACE_CONTRACT: drive_valid = pace_phase != 3;
      PACE_FAST: begin
        if ((gen_position >= ROW3_WORD0 - 8) && (gen_position < ROW3_WORD0 + 420)) begin
          drive_valid = pace_phase != 3;
        end else if ((gen_position < 16) || (gen_position >= WORDS_PER_FRAME - 8)) begin
          drive_valid = pace_phase[0];
        end else begin
          drive_valid = 1'b1;
        end
      end
      PACE_FULL: drive_valid = 1'b1;
      PACE_RANDOM: drive_valid = (pace_run < 3) && (($urandom % 8) != 0);
      default: drive_valid = 1'b0;
    endcase
    pace_phase = (pace_phase + 1) & 3;
    pace_run = drive_valid ? pace_run + 1 : 0;
    drive_frame = 1'b0;
    drive_data = '0;
    if (drive_valid) begin
      if ((gen_position == 0) && (extra_word_frame == gen_frame)) begin
        extra_word_frame = -1;
        drive_data = compose_word(gen_frame, 7);
        next_tag = gen_frame;
      end else begin
        if ((gen_position == ROW3_WORD0) && (built_frame != gen_frame)) begin
          run_frame_model(gen_frame);
          built_frame = gen_frame;
        end
        drive_data = compose_word(gen_frame, gen_position);
        drive_frame = (gen_position == 0) && (skip_frame_start != gen_frame);
        next_tag = gen_frame;
        gen_position++;
        if (gen_position == WORDS_PER_FRAME) begin
          gen_position = 0;
          gen_frame++;
        end
      end
    end
    ing_valid <= drive_valid;
    ing_frame <= drive_frame;
    ing_data <= drive_data;
    ing_frame_tag <= next_tag;
  end

  initial begin
    ing_valid = 1'b0;
    ing_frame = 1'b0;
    ing_data = '0;
    ing_frame_tag = 0;
    next_tag = 0;
  end

  // Core reset clears the model of the clk domain
  always @(negedge rst_n) begin
    reset_model();
  end

`include "ppd_tb_port.svh"

  // ==========================================================================
  // Scenarios
  // ==========================================================================
  // --------------------------------------------------------------------------
  // Common start: both resets, a register access right after them, traffic
  // --------------------------------------------------------------------------
  task automatic start_traffic(input int start_pace);
    apply_resets(4);
    register_expect(ADDRESS_ID, ID_VALUE, "ID after reset");
    repeat (8) @(posedge clk);
    gen_frame = 0;
    gen_position = 0;
    pace = start_pace;
  endtask


  // --------------------------------------------------------------------------
  // workload: sustained traffic, steady pointers 0 and 782, justifications
  // with leaks at every offset, J1 at S, X and H3, slips, the 9-bit J1 rule
  // --------------------------------------------------------------------------
  task automatic test_workload();
    int free_slots [$];
    int t;
    int pattern;
    int digit;

    watchdog_us = 1000.0;

    // Steady channels, pointers 0, 782 and spread values
    for (int slot = 0; slot < CHANNELS; slot++) begin
      case (slot % 8)
        0: set_pointer(slot, 0);
        1: set_pointer(slot, 782);
        default: begin
          set_pointer(slot, $urandom % POSITIONS);
          free_slots.push_back(slot);
        end
      endcase
    end

    // Every pattern of none, increment and decrement over frames 3 to 5
    for (pattern = 0; pattern < 27; pattern++) begin
      t = free_slots[pattern];
      set_pointer(t, 100 + $urandom % 580);
      digit = pattern;
      for (int frame = 3; frame <= 5; frame++) begin
        if ((digit % 3) == 1) begin
          set_schedule(t, frame, KIND_INCREMENT, 0);
        end
        if ((digit % 3) == 2) begin
          set_schedule(t, frame, KIND_DECREMENT, 0);
        end
        digit = digit / 3;
      end
    end

    // J1 at S, X and H3 at low, centre and high offsets, slips, 9-bit J1 rule
    for (int copy = 0; copy < 2; copy++) begin
      t = free_slots[27 + 13 * copy];
      set_pointer(t, 1);
      set_schedule(t, 3, KIND_DECREMENT, 0);
      t = free_slots[28 + 13 * copy];
      set_pointer(t, 782);
      set_schedule(t, 3, KIND_INCREMENT, 0);
      t = free_slots[29 + 13 * copy];
      set_pointer(t, 5);
      set_schedule(t, 3, KIND_INCREMENT, 0);
      t = free_slots[30 + 13 * copy];
      set_pointer(t, 781);
      set_schedule(t, 3, KIND_INCREMENT, 0);
      t = free_slots[31 + 13 * copy];
      set_pointer(t, 0);
      set_schedule(t, 3, KIND_DECREMENT, 0);
      t = free_slots[32 + 13 * copy];
      set_pointer(t, 782);
      set_schedule(t, 3, KIND_INCREMENT, 0);
      set_schedule(t, 4, KIND_DECREMENT, 0);
      t = free_slots[33 + 13 * copy];
      set_pointer(t, 1);
      set_schedule(t, 3, KIND_DECREMENT, 0);
      set_schedule(t, 4, KIND_DECREMENT, 0);
      t = free_slots[34 + 13 * copy];
      set_pointer(t, 0);
      set_schedule(t, 3, KIND_DECREMENT, 0);
      set_schedule(t, 4, KIND_INCREMENT, 0);
      t = free_slots[35 + 13 * copy];
      set_pointer(t, 781);
      set_schedule(t, 3, KIND_INCREMENT, 0);
      set_schedule(t, 4, KIND_INCREMENT, 0);
      t = free_slots[36 + 13 * copy];
      set_pointer(t, 131);
      set_schedule(t, 3, KIND_DECREMENT, 0);
      t = free_slots[37 + 13 * copy];
      set_pointer(t, 131);
      set_schedule(t, 4, KIND_DECREMENT, 0);
      t = free_slots[38 + 13 * copy];
      set_pointer(t, 392);
      set_schedule(t, 5, KIND_DECREMENT, 0);
      t = free_slots[39 + 13 * copy];
      set_pointer(t, 652 + copy);
      set_schedule(t, 5, KIND_INCREMENT, 0);
    end

    // Every further free channel justifies in frames 3 and 4 in opposite
    // directions, planned with leak_cap 3 and then 2, so that its span of
    // frame 5 holds a single leak, at offset 391, in every lane
    for (int index = 53; index < free_slots.size(); index++) begin
      set_schedule(free_slots[index], 3, (index % 2) ? KIND_DECREMENT : KIND_INCREMENT, 0);
      set_schedule(free_slots[index], 4, (index % 2) ? KIND_INCREMENT : KIND_DECREMENT, 0);
    end

    // Acquisition at full rate outside row 3, then the contract fill
    start_traffic(PACE_FAST);
    alarm_monitor = 1'b1;
    wait_word(2, 6, 0);
    write_config(32'h3);

    wait_word(3, 0, 0);
    pace = PACE_CONTRACT;
    throughput_window = 1'b1;
    wait_word(3, 5, 0);
    clear_alarm();
    check_alarm("ALARM after acquisition");
    register_expect(ADDRESS_ID, ID_VALUE, "ID");
    register_expect(ADDRESS_CONFIG, 32'h3, "CONFIG");
    register_expect(ADDRESS_STATUS, expected_status(1'b0), "STATUS");
    register_expect(ADDRESS_FRAME_COUNT, 32'(frame_starts), "FRAME_COUNT");
    wait_word(3, 6, 0);
    write_config(32'h2);

    wait_word(4, 3, 150);
    register_expect(ADDRESS_STATUS, expected_status(1'b1), "STATUS during the loop");
    wait_word(4, 6, 0);
    write_config(32'h3);

    wait_word(5, 4, 0);
    check_all_channels("after frame 5");
    wait_word(5, 7, 0);
    write_config(32'h2);
    check_alarm("ALARM after frame 5");

    wait_word(6, 0, 0);
    throughput_window = 1'b0;
    pace = PACE_FAST;
    wait_word(6, 3, 520);
    repeat (8) @(posedge clk);

    // Figures and coverage
    if (throughput_ingress > 0) begin
      $display("FIGURE throughput %0.4f", real'(throughput_egress) / real'(throughput_ingress));
    end else begin
      fail("throughput window saw no ingress word");
    end
    $display("FIGURE latency_words %0d", latency_measured);
    $display("FIGURE cycles %0d", edge_count);
    if ((latency_measured != LATENCY_WORDS) || (latency_samples < 5)) begin
      fail($sformatf("latency %0d words over %0d frames, specified %0d", latency_measured, latency_samples, LATENCY_WORDS));
    end
    check_offset_coverage();
    check_j1_coverage();
  endtask

  // Loop step k writes its result 2k + 6 cycles after the loop start, and X
  // of local channel c comes 321 + c words after it (section 8.4).
  function automatic int loop_margin(input int t);
    return 2 * (sts1_of_slot(t) - 1) + 6 - (321 + t / 12);
  endfunction

  task automatic check_overrun(input int frame);
    int slot;
    int late;
    int lane_late [LANES];
    late = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_late[lane] = 0;
    end
    slot = frame & 3;
    $display("loop overrun in frame %0d, results missed by lane: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d, taken %0d",
             frame, missed_seen[0], missed_seen[1], missed_seen[2], missed_seen[3], missed_seen[4], missed_seen[5],
             missed_seen[6], missed_seen[7], missed_seen[8], missed_seen[9], missed_seen[10], missed_seen[11], taken_seen);
    for (int t = 0; t < CHANNELS; t++) begin
      if ((rec_frame[t][slot] == frame) && rec_result[t][slot] && (rec_action[t][slot] != ACTION_AIS) &&
          (loop_margin(t) >= 24) && (missed_frame[t] != frame)) begin
        fail($sformatf("bench: slot %0d, written %0d cycles after its X at full rate, did not miss its result in frame %0d", t, loop_margin(t), frame));
      end
      if ((loop_margin(t) <= -24) && (missed_frame[t] == frame)) begin
        fail($sformatf("slot %0d, written %0d cycles before its X at full rate, missed its result in frame %0d", t, -loop_margin(t), frame));
      end
      if ((missed_frame[t] == frame) && ((schedule_kind[t][frame + 1] == KIND_INCREMENT) || (schedule_kind[t][frame + 1] == KIND_DECREMENT))) begin
        late++;
      end
      if (loop_margin(t) >= 24) begin
        lane_late[t % LANES]++;
      end
    end

    // The lanes that hold the late loop steps depend on the time-slot order
    for (int lane = 0; lane < LANES; lane++) begin
      if (missed_seen[lane] < ((lane_late[lane] < 6) ? lane_late[lane] : 6)) begin
        fail($sformatf("bench: only %0d results missed in lane %0d, which has %0d late slots", missed_seen[lane], lane, lane_late[lane]));
      end
    end
    if (late < 9) begin
      fail($sformatf("bench: only %0d channels justify again after a missed result", late));
    end
  endtask

  task automatic check_offset_coverage();
    string missing;
    missing = "";

    // At least two leaks a span take 16 and 0 after S to 14 and 2 at X
    for (int value = 2; value < 15; value++) begin
      if (!offset_at_x[value]) begin
        missing = {missing, $sformatf(" X:%0d", value)};
      end
    end
    for (int value = 0; value < 17; value++) begin
      if (!offset_after_s[value]) begin
        missing = {missing, $sformatf(" S:%0d", value)};
      end
    end
    if (missing != "") begin
      fail($sformatf("offsets not reached at the H3 region:%s", missing));
    end
  endtask

  task automatic check_j1_coverage();
    $display("J1 flags by byte (other, S, X, H3) and offset (below, at, above 8): %0d/%0d/%0d %0d/%0d/%0d %0d/%0d/%0d %0d/%0d/%0d; at 0: %0d, at 16: %0d",
             j1_seen[0][0], j1_seen[0][1], j1_seen[0][2], j1_seen[1][0], j1_seen[1][1], j1_seen[1][2],
             j1_seen[2][0], j1_seen[2][1], j1_seen[2][2], j1_seen[3][0], j1_seen[3][1], j1_seen[3][2],
             j1_extreme[0], j1_extreme[1]);
    if ((j1_seen[KIND_BYTE_S][0] == 0) || (j1_seen[KIND_BYTE_S][1] == 0) || (j1_seen[KIND_BYTE_S][2] == 0) ||
        (j1_seen[KIND_BYTE_X][0] == 0) || (j1_seen[KIND_BYTE_X][1] == 0) || (j1_seen[KIND_BYTE_X][2] == 0) ||
        (j1_seen[KIND_BYTE_H3][1] == 0) || (j1_seen[KIND_BYTE_H3][2] == 0) ||
        (j1_extreme[0] == 0) || (j1_extreme[1] == 0) || (deferred_leaks == 0)) begin
      fail("J1 cases not all reached (S, X and H3 at each offset band, offsets 0 and 16, a deferred 9-bit leak)");
    end
  endtask

  // --------------------------------------------------------------------------
  // reacquire: rst_n in mid-span while every channel has a leak pending and
  // its J1 at X or on H3, then two frames cut by a moved frame start after
  // their loop start and before their X. The first take after the moves
  // counts as missed, and the next starts the payload at offset 8, with no
  // J1 in the bytes up to its X.
  // --------------------------------------------------------------------------
  localparam int CUT_WORD = 100;

  // The generator jumps to the next frame start at row 3, word CUT_WORD
  task automatic cut_frame(input int frame);
    wait_word(frame, 3, CUT_WORD);
    gen_position = 0;
    gen_frame = frame + 1;

    // A cut frame has fewer than 783 emissions per channel
    for (int t = 0; t < CHANNELS; t++) begin
      emissions_counted[t] = 1'b0;
    end
  endtask

  task automatic test_reacquire();
    int pending;
    int acquired;
    int flags_before;

    watchdog_us = 1000.0;

    // Increment at 781 (J1 at X) or decrement at 0 (J1 on H3) in frame 3
    for (int t = 0; t < CHANNELS; t++) begin
      set_pointer(t, (t % 2) ? 781 : 0);
      set_schedule(t, 3, (t % 2) ? KIND_INCREMENT : KIND_DECREMENT, 0);
    end

    // Acquisition in frames 0 to 2, of which 0 and 1 end before X
    start_traffic(PACE_FAST);
    cut_frame(0);
    cut_frame(1);
    wait_word(3, 6, 0);
    pending = 0;
    for (int t = 0; t < CHANNELS; t++) begin
      if ((r_j1[t] == ((t % 2) ? 782 : J1_ON_H3)) && (m_offset[t] != CENTRE)) begin
        pending++;
      end
    end
    if (pending != CHANNELS) begin
      fail($sformatf("bench: only %0d channels have J1 at X or on H3 and leaks pending before rst_n", pending));
    end

    // rst_n after the first leak slot of the span, before the second
    while (port_busy) begin
      @(posedge reg_clk);
    end
    flags_before = checked_j1;
    @(posedge clk);
    #(1.0);
    core_reset_pulse(0.0);

    // Frames 4 and 5 end at row 3, word CUT_WORD: the loop acquires the
    // pointers, and the read side never reaches X
    cut_frame(4);
    cut_frame(5);
    wait_word(6, 3, 1);
    for (int t = 0; t < CHANNELS; t++) begin
      if ((m_state[t] != STATE_NORM) || (r_action[t] != ACTION_NONE)) begin
        fail($sformatf("bench: slot %0d not acquired by the loop of frame 6 (state %0d)", t, m_state[t]));
      end
    end

    // The take of frame 6, the first after the moved frame starts, counts as
    // missed; payload from the take of frame 7, then the J1 at X of frame 8
    wait_word(7, 4, 0);
    acquired = 0;
    for (int t = 0; t < CHANNELS; t++) begin
      if (active[t]) begin
        acquired++;
      end
    end
    if (acquired != CHANNELS) begin
      fail($sformatf("bench: only %0d channels emit payload after their second take since the moved frame starts", acquired));
    end
    wait_word(8, 3, 420);
    check_alarm("ALARM after the cut frames");
    register_expect(ADDRESS_FRAME_COUNT, 32'(frame_starts), "FRAME_COUNT after the cut frames");
    if (checked_j1 - flags_before < CHANNELS) begin
      fail($sformatf("bench: only %0d SPE flags checked after rst_n", checked_j1 - flags_before));
    end
  endtask


  // --------------------------------------------------------------------------
  // overrun: every channel justifies in frame 3, whose row 3 arrives at
  // full rate, so that the channels late in the loop miss that result at X,
  // and every channel justifies again in frame 5. A channel that missed its
  // result emits all ones for the span, is centred and takes the second
  // justification, any other slips it. Which channels miss follows from
  // the loop order alone, so every channel carries the same schedule.
  // --------------------------------------------------------------------------
  task automatic test_overrun();
    int missed;
    int wrong;

    watchdog_us = 900.0;
    for (int t = 0; t < CHANNELS; t++) begin
      set_pointer(t, 100 + $urandom % 580);
      set_schedule(t, 3, (t % 2) ? KIND_INCREMENT : KIND_DECREMENT, 0);
      set_schedule(t, 5, (t % 2) ? KIND_INCREMENT : KIND_DECREMENT, 0);
    end
    tolerant_frame[3] = 1'b1;

    // Acquisition in frames 0 to 2, of which 0 and 1 end before X
    start_traffic(PACE_FAST);
    cut_frame(0);
    cut_frame(1);
    alarm_monitor = 1'b1;
    wait_word(3, 2, 1000);
    pace = PACE_FULL;
    wait_word(3, 3, 520);
    pace = PACE_FAST;

    // Slips of the second justification, one for each channel that took
    // its result in frame 3
    wait_word(5, 5, 0);
    missed = 0;
    wrong = 0;
    for (int t = 0; t < CHANNELS; t++) begin
      if (missed_frame[t] == 3) begin
        missed++;
      end
      if (m_slips[t] != ((missed_frame[t] == 3) ? 0 : 1)) begin
        wrong++;
      end
    end
    $display("results missed at the full-rate row 3: %0d", missed);
    if ((missed < 16) || (wrong != 0)) begin
      fail($sformatf("bench: %0d results missed, %0d channels with an unexpected slip count", missed, wrong));
    end
    check_all_channels("after the full-rate row 3");
  endtask

  // --------------------------------------------------------------------------
  // moved_resync: every STS-1 justifies in frame 3, increments on odd time
  // slots and decrements on even ones, and frame 3 is cut at row 4 by a
  // moved frame start while the read side is before span offset 130, with
  // the span's leaks still to come. Every channel emits all ones from the
  // word tagged with the move, its next take counts as missed, and from the
  // take of frame 5 it carries its data again, centred, through an
  // increment on every channel in frame 7 and a decrement in frame 11.
  // --------------------------------------------------------------------------
  localparam int MOVE_WORD = 640;

  task automatic test_moved_resync();
    int faults_before;
    int faults_moved;
    int acquired;
    logic [31:0] data;

    watchdog_us = 1600.0;
    for (int t = 0; t < CHANNELS; t++) begin
      set_pointer(t, 100 + $urandom % 580);
      set_schedule(t, 3, (t % 2) ? KIND_INCREMENT : KIND_DECREMENT, 0);
      set_schedule(t, 7, KIND_INCREMENT, 0);
      set_schedule(t, 11, KIND_DECREMENT, 0);
    end

    // Acquisition at full rate outside row 3, the line at the contract's
    // fill from frame 3 to the move
    start_traffic(PACE_FAST);
    alarm_monitor = 1'b1;
    wait_word(3, 0, 0);
    pace = PACE_CONTRACT;
    wait_word(3, 4, MOVE_WORD);
    faults_before = shown_channel_faults;
    gen_position = 0;
    gen_frame = 4;
    pace = PACE_FAST;
    for (int t = 0; t < CHANNELS; t++) begin
      emissions_counted[t] = 1'b0;
    end
    wait_word(4, 0, 100);
    register_read(ADDRESS_ALARM, data);
    if (!data[ALARM_FRAME_MOVED]) begin
      fail($sformatf("ALARM read %08h after a moved frame start, FRAME_MOVED not raised", data));
    end

    // Take of frame 4 counted as missed, payload again from the take of
    // frame 5
    wait_word(5, 4, 0);
    faults_moved = shown_channel_faults;
    acquired = 0;
    for (int t = 0; t < CHANNELS; t++) begin
      if (active[t]) begin
        acquired++;
      end
    end
    if ((moves_seen != 1) || (resync_takes != CHANNELS) || (acquired != CHANNELS)) begin
      fail($sformatf("bench: %0d moves at the read side, %0d takes counted as missed, %0d channels with payload after the take of frame 5",
                     moves_seen, resync_takes, acquired));
    end

    // Increment in frame 7 and decrement in frame 11, checked to frame 12's X
    wait_word(12, 3, 420);
    $display("emission faults: %0d before the move, %0d from the move to the take of frame 5, %0d after it",
             faults_before, faults_moved - faults_before, shown_channel_faults - faults_moved);
    check_alarm("ALARM after the frames that follow the move");
    check_flags_checked(6 * CHANNELS);
  endtask

  // --------------------------------------------------------------------------
  // withdrawn_write: slots 5, 77, 130 and 191 justify in every frame from
  // frame 3, increments in odd frames and decrements in even ones, so that
  // their burst counts rise with each frame's update. From frame 4 a
  // CHAN_STATUS write to one of them is raised in each loop and withdrawn
  // by reg_rst_n before the loop ends, and in the last two frames around
  // the grant that follows the loop's last context write.
  // --------------------------------------------------------------------------
  localparam int WITHDRAW_NEAR_END = 390;

  task automatic test_withdrawn_write();
    int targets [4];
    targets = '{5, 77, 130, 191};

    watchdog_us = 1200.0;
    for (int t = 0; t < CHANNELS; t++) begin
      set_pointer(t, 100 + $urandom % 580);
    end
    foreach (targets[index]) begin
      for (int frame = 3; frame <= 12; frame++) begin
        set_schedule(targets[index], frame, (frame % 2) ? KIND_INCREMENT : KIND_DECREMENT, 0);
      end
    end

    start_traffic(PACE_FAST);
    alarm_monitor = 1'b1;
    withdrawn_series(4, targets, WITHDRAW_NEAR_END);
    register_expect(ADDRESS_CONFIG, CONFIG_AT_RESET, "CONFIG after the withdrawn writes");
    check_all_channels("after the withdrawn writes");
  endtask

  // --------------------------------------------------------------------------
  // leak_cap_one: the burst of specification Table 8 on time slots 0 to 95
  // in frames 3, 7 and 11, and its first two justifications on slots 96 to
  // 191 in frames 7 and 11, increments on odd time slots and decrements on
  // even ones. CONFIG is 0x1 for the plans of frames 3 to 6 and 0x0 for
  // those of frames 7 to 14, so that the second justification of each group
  // follows four spans planned with one of the two values. Both act as a
  // leak cap of 2, so no justification slips and every channel is centred
  // again four spans after each.
  // --------------------------------------------------------------------------
  task automatic test_leak_cap_one();
    int slipped;
    logic [31:0] data;

    watchdog_us = 1800.0;
    for (int t = 0; t < CHANNELS; t++) begin
      set_pointer(t, 100 + $urandom % 580);
      for (int frame = (t < CHANNELS / 2) ? 3 : 7; frame <= 11; frame += 4) begin
        set_schedule(t, frame, (t % 2) ? KIND_INCREMENT : KIND_DECREMENT, 0);
      end
    end

    start_traffic(PACE_FAST);
    alarm_monitor = 1'b1;
    wait_word(2, 6, 0);
    write_config(32'h1);
    register_expect(ADDRESS_CONFIG, 32'h1, "CONFIG with leak_cap 1");
    wait_word(6, 6, 0);
    write_config(32'h0);
    register_expect(ADDRESS_CONFIG, 32'h0, "CONFIG with leak_cap 0");

    // The justifications of frames 7 and 11 are taken
    for (int frame = 7; frame <= 11; frame += 4) begin
      wait_word(frame, 3, 420);
      register_read(ADDRESS_ALARM, data);
      $display("ALARM after the loop of frame %0d: %02h", frame, data);
      if (data[ALARM_SLIP]) begin
        fail($sformatf("ALARM.slip set by the justification of frame %0d", frame));
      end
    end

    // Centred again at the X of frame 15
    wait_word(15, 3, 420);
    slipped = 0;
    for (int t = 0; t < CHANNELS; t++) begin
      if ((m_slips[t] != 0) || (m_offset[t] != CENTRE)) begin
        slipped++;
      end
    end
    if ((slipped != 0) || alarm_model[ALARM_SLIP]) begin
      fail($sformatf("bench: %0d channels slipped or are not centred after the burst", slipped));
    end
    check_alarm("ALARM after the burst");
    check_all_channels("after the burst");
  endtask

  // --------------------------------------------------------------------------
  // Channel set-up helpers, by STS-1 number
  // --------------------------------------------------------------------------
  task automatic make_slave(input int number);
    int t;
    t = slot_of_sts1(number);
    slave_member[t] = 1'b1;
    for (int frame = 0; frame < SCHEDULE_FRAMES; frame++) begin
      set_schedule(t, frame, KIND_CONC, 0);
    end
  endtask

  task automatic schedule_number(input int number, input int first, input int last, input int kind, input int value);
    for (int frame = first; frame <= last; frame++) begin
      set_schedule(slot_of_sts1(number), frame, kind, value);
    end
  endtask

  // Invalid pointer words: every bit inverted (neither increment nor
  // decrement), no flag majority, NDF flag with a value above 782, and new
  // values that never repeat
  task automatic schedule_invalid(input int number, input int first, input int last);
    int t;
    int value;
    t = slot_of_sts1(number);
    for (int frame = first; frame <= last; frame++) begin
      value = 100 + 37 * frame + number;
      case ((frame + number) % 4)
        0: set_schedule(t, frame, KIND_INVERTED, 0);
        1: set_schedule(t, frame, KIND_RAW, 16'h0064);
        2: set_schedule(t, frame, KIND_RAW, 16'h93F0);
        default: set_schedule(t, frame, KIND_FRESH, value);
      endcase
    end
  endtask

  task automatic expect_channel(input int number, input string when);
    logic [31:0] data;
    int t;
    t = slot_of_sts1(number);
    register_read(ADDRESS_CHANNEL + 16'(t), data);
    if (data !== channel_status(t)) begin
      fail($sformatf("CHAN_STATUS STS-1 %0d slot %0d (%s) read %08h, expected %08h (pointer %0d state %0d burst %0d F %0d slips %0d)",
                     number, t, when, data, channel_status(t), m_pointer[t], m_state[t], m_burst[t], m_frequency[t], m_slips[t]));
    end
  endtask

  task automatic expect_state(input int number, input int state, input string what);
    if (m_state[slot_of_sts1(number)] != state) begin
      fail($sformatf("bench: scenario %s of STS-1 %0d not reached (model state %0d, intended %0d)", what, number, m_state[slot_of_sts1(number)], state));
    end
  endtask

  // --------------------------------------------------------------------------
  // states: every interpreter transition of Table 5, slave states,
  // majorities at their boundaries, regrouping with leaks pending, frame
  // faults, contract breach, missed results and the centring after them,
  // force_ais, saturated F, register access while the loop runs and at its
  // start
  // --------------------------------------------------------------------------
  task automatic test_states();
    logic [31:0] data;
    int number;
    logic [3:0] boundary_flags [6];
    logic [9:0] justification_masks [6];
    boundary_flags = '{4'b0000, 4'b1111, 4'b0101, 4'b1010, 4'b0011, 4'b1100};
    justification_masks = '{10'h00A, 10'h005, 10'h03F, 10'h02F, 10'h01F, 10'h015};

    watchdog_us = 2200.0;
    for (int t = 0; t < CHANNELS; t++) begin
      set_pointer(t, $urandom % POSITIONS);
    end

    // STS-3c groups with slave cases (masters at 1, 4, 7, ... 25)
    for (int first = 1; first <= 25; first += 3) begin
      make_slave(first + 1);
      make_slave(first + 2);
    end
    schedule_number(2, 3, 5, KIND_AIS, 0);                // CONC to AISC, back by conc_ind
    schedule_number(8, 4, 4, KIND_NDF, 500);              // CONC to NORM by NDF, 9 follows 8
    schedule_number(8, 5, 15, KIND_NORMAL, 0);
    schedule_number(11, 3, 5, KIND_NEW, 611);             // CONC to NORM by three new pointers
    schedule_number(11, 6, 15, KIND_NORMAL, 0);
    schedule_number(13, 3, 5, KIND_AIS, 0);               // master in AIS, slaves all ones
    schedule_number(13, 6, 6, KIND_NDF, 40);
    schedule_invalid(16, 3, 10);                          // master to LOP, slaves all ones
    schedule_number(20, 3, 5, KIND_AIS, 0);               // AISC to NORM by three new pointers
    schedule_number(20, 6, 8, KIND_NEW, 205);
    schedule_number(20, 9, 15, KIND_NORMAL, 0);

    // CONC to LOPC by valid pointers, in a group late in the loop, so that
    // the masters' loss of pointer in the same frame raises ALARM.lop first
    make_slave(176);
    make_slave(177);
    schedule_number(176, 3, 3, KIND_NEW, 300);
    schedule_number(176, 4, 4, KIND_NEW, 301);
    schedule_invalid(176, 5, 10);

    // Slave copies the action from before the master's slip: master 22
    // slips its second increment, slave 23 joined centred-low and applies it
    schedule_number(22, 3, 3, KIND_INCREMENT, 0);
    schedule_number(22, 6, 6, KIND_INCREMENT, 0);
    schedule_number(23, 0, 2, KIND_NORMAL, 0);
    schedule_number(23, 3, 3, KIND_DECREMENT, 0);

    // Regrouped with leaks pending: 26 joins 25's group after an increment
    schedule_number(26, 0, 2, KIND_NORMAL, 0);
    schedule_number(26, 3, 3, KIND_INCREMENT, 0);

    // Standalone cases from STS-1 28 on
    number = 28;
    for (int copy = 0; copy < 3; copy++) begin
      schedule_number(number, 3, 3, KIND_NDF, 10 + 300 * copy);          // NDF
      schedule_number(number + 1, 3, 5, KIND_NEW, 700 - 50 * copy);      // three new pointers
      schedule_number(number + 2, 3, 5, KIND_AIS, 0);                    // AIS, exit by NDF
      schedule_number(number + 2, 6, 6, KIND_NDF, 55 + copy);
      schedule_number(number + 3, 3, 5, KIND_AIS, 0);                    // AIS, exit by three new
      schedule_number(number + 3, 6, 8, KIND_NEW, 420 + copy);
      schedule_invalid(number + 4, 3, 10);                               // eight invalid: LOP
      for (int frame = 3; frame <= 10; frame++) begin                    // eight NDF: LOP
        schedule_number(number + 5, frame, frame, KIND_NDF, 100 + 90 * (frame % 2) + copy);
      end
      schedule_number(number + 6, 0, 2, KIND_AIS, 0);                    // LOP to AIS, AIS to LOP
      schedule_invalid(number + 6, 3, 10);
      schedule_number(number + 7, 0, 2, KIND_NDF, 250 + copy);           // LOP left by NDF values
      number += 8;
    end
    for (int copy = 0; copy < 2; copy++) begin
      schedule_number(number, 3, 4, KIND_NEW, 10 + copy);                // new pointer interrupted
      schedule_number(number + 1, 3, 3, KIND_NEW, 20 + copy);            // candidate reloaded
      schedule_number(number + 1, 4, 6, KIND_NEW, 30 + copy);
      schedule_number(number + 2, 3, 4, KIND_AIS, 0);                    // two AIS frames only
      schedule_invalid(number + 3, 3, 9);                                // seven invalid only
      number += 4;
    end

    // Majorities at their boundaries, from STS-1 60 on. A flag with exactly
    // 2 of its 4 bits matching 0110 (and so 1001) is neither normal nor
    // enabled: in LOP three such frames of one value are not a new pointer,
    // in NORM three frames of another value keep the pointer and eight of
    // the active value lose it. Exactly 3 differing I or D bits decide a
    // justification, 2 do not, and 3 of each cancel.
    for (int index = 0; index < 6; index++) begin
      schedule_number(60 + index, 0, 4, KIND_MASKED, {boundary_flags[index], 12'h000});
      set_pointer(slot_of_sts1(66 + index), 100 + 20 * index);
      schedule_number(66 + index, 3, 5, KIND_MASKED, {boundary_flags[index], 12'h0A5});
      set_pointer(slot_of_sts1(74 + index), 300 + 40 * index);
      for (int frame = 3; frame <= 7; frame += 2) begin
        schedule_number(74 + index, frame, frame, KIND_MASKED, {4'b0110, 2'b00, justification_masks[index]});
      end
    end
    schedule_number(72, 3, 10, KIND_MASKED, {4'b0000, 12'h000});
    schedule_number(73, 3, 10, KIND_MASKED, {4'b1100, 12'h000});

    // Cases that end in frames 11 to 14, from STS-1 80 on: F saturated by an
    // increment or a decrement in every frame from 3 to 14, AIS to CONC, AISC
    // to LOPC, and every exit of LOPC
    schedule_number(80, 3, 14, KIND_INCREMENT, 0);
    schedule_number(81, 3, 14, KIND_DECREMENT, 0);
    schedule_number(82, 3, 5, KIND_AIS, 0);               // AIS to CONC by three conc_ind
    schedule_number(82, 6, 15, KIND_CONC, 0);
    slave_member[slot_of_sts1(82)] = 1'b1;
    make_slave(84);                                       // CONC to AISC, AISC to LOPC
    schedule_number(84, 3, 5, KIND_AIS, 0);
    schedule_invalid(84, 6, 13);
    make_slave(86);                                       // CONC to LOPC, LOPC to CONC
    schedule_invalid(86, 4, 11);
    make_slave(87);                                       // CONC to LOPC, LOPC to AISC
    schedule_invalid(87, 4, 11);
    schedule_number(87, 12, 15, KIND_AIS, 0);
    schedule_number(176, 11, 13, KIND_NEW, 333);          // LOPC to NORM by three new pointers
    schedule_number(176, 14, 15, KIND_NORMAL, 0);
    slave_member[slot_of_sts1(176)] = 1'b0;

    // Row 3 of frame 5 at full rate: the channels late in the loop miss
    // their result and are centred, so that a justification in frame 4
    // repeated in frame 6 is taken there and slips elsewhere
    for (int n = 145; n <= CHANNELS; n++) begin
      if ((n < 175) || (n > 177)) begin
        schedule_number(n, 4, 4, (n % 2) ? KIND_INCREMENT : KIND_DECREMENT, 0);
        schedule_number(n, 6, 6, (n % 2) ? KIND_INCREMENT : KIND_DECREMENT, 0);
      end
    end
    for (int n = 97; n <= 144; n += 6) begin
      schedule_number(n, 4, 4, KIND_INCREMENT, 0);
      schedule_number(n, 6, 6, KIND_INCREMENT, 0);
    end
    tolerant_frame[5] = 1'b1;

    // Acquisition at full rate outside row 3
    start_traffic(PACE_FAST);
    alarm_monitor = 1'b1;
    wait_word(2, 6, 0);
    check_alarm("ALARM after acquisition");
    for (int n = 60; n <= 65; n++) begin
      expect_state(n, STATE_LOP, "2 of 4 flag bits in LOP");
    end
    expect_state(30, STATE_NORM, "acquisition");
    expect_state(34, STATE_AIS, "LOP to AIS");
    expect_state(35, STATE_NORM, "LOP left by NDF");
    expect_state(2, STATE_CONC, "LOP to CONC");
    clear_alarm();

    // Frame start missing in frame 4, one word late in frame 7, after which
    // every channel waits for its next take in all ones
    skip_frame_start = 4;
    extra_word_frame = 7;
    wait_word(4, 5, 0);
    check_alarm("ALARM after a missing frame start");
    register_expect(ADDRESS_FRAME_COUNT, 32'(frame_starts), "FRAME_COUNT after a missing frame start");
    wait_word(5, 2, 1000);
    pace = PACE_FULL;
    wait_word(5, 3, 520);
    pace = PACE_FAST;
    wait_word(5, 5, 0);
    check_alarm("ALARM after a late frame start");
    register_expect(ADDRESS_FRAME_COUNT, 32'(frame_starts), "FRAME_COUNT after a late frame start");
    expect_state(30, STATE_AIS, "NORM to AIS");
    expect_state(2, STATE_AISC, "CONC to AISC");
    expect_state(11, STATE_NORM, "CONC to NORM by new pointers");
    for (int n = 1; n <= 79; n++) begin
      expect_channel(n, "frame 5");
    end
    for (int n = 66; n <= 71; n++) begin
      expect_state(n, STATE_NORM, "2 of 4 flag bits with another value in NORM");
    end

    // A status read while the loop runs waits for it
    wait_word(6, 3, 40);
    expect_channel(22, "read while the loop runs");

    // Results of frame 5, judged before the moved frame start of frame 7
    // marks every take after it as missed
    wait_word(6, 5, 0);
    check_overrun(5);
    expect_state(8, STATE_NORM, "CONC to NORM by NDF");
    expect_state(23, STATE_CONC, "regrouped channel");
    expect_state(26, STATE_CONC, "regrouped channel");
    expect_state(2, STATE_CONC, "AISC to CONC");
    check_all_channels("frame 6");
    check_alarm("ALARM after frame 6");

    // A status write while the loop runs waits for it
    wait_word(7, 3, 40);
    register_write(ADDRESS_CHANNEL + 16'(slot_of_sts1(24)), 32'h0);
    expect_channel(24, "after a write while the loop runs");

    // Clearing the burst and slip counts
    wait_word(7, 5, 0);
    register_write(ADDRESS_CHANNEL + 16'(slot_of_sts1(22)), 32'h1234);
    expect_channel(22, "after a clearing write");

    // Every other register read and written while the loop runs
    wait_word(8, 3, 36);
    register_expect(ADDRESS_STATUS, expected_status(1'b1), "STATUS while the loop runs");
    register_expect(ADDRESS_ID, ID_VALUE, "ID while the loop runs");
    register_write(ADDRESS_CONFIG, 32'h2);
    register_expect(ADDRESS_CONFIG, 32'h2, "CONFIG while the loop runs");
    register_read(ADDRESS_ALARM, data);
    if ((data & 32'h7) !== {29'h0, alarm_model[2:0]}) begin
      fail($sformatf("ALARM frame bits while the loop runs read %0h, expected %0h", data & 32'h7, alarm_model[2:0]));
    end
    register_write(ADDRESS_ALARM, 32'h1);
    register_expect(ADDRESS_FRAME_COUNT, 32'(frame_starts), "FRAME_COUNT while the loop runs");
    register_write(ADDRESS_ID, 32'h0);
    register_write(ADDRESS_STATUS, 32'h0);
    register_write(ADDRESS_FRAME_COUNT, 32'hFFFF);
    register_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
    register_expect(ADDRESS_STATUS, expected_status(1'b1), "STATUS after a write");
    register_expect(ADDRESS_FRAME_COUNT, 32'(frame_starts), "FRAME_COUNT after a write");
    register_write(16'h0005, 32'hFFFF_FFFF);
    if (gen_position >= ROW3_WORD0 + 310) begin
      fail($sformatf("bench: register accesses ran past the loop, to row 3 word %0d", gen_position - ROW3_WORD0));
    end
    register_expect(16'h0005, 32'h0, "unmapped address after a write");
    register_expect(16'h01C0, 32'h0, "address above CHAN_STATUS");

    // All ones forced for frame 9, whose row 3 arrives at full rate
    wait_word(8, 5, 0);
    expect_state(20, STATE_NORM, "AISC to NORM");
    write_config(32'h12);
    wait_word(9, 2, 0);
    pace = PACE_FULL;
    wait_word(9, 4, 0);
    pace = PACE_FAST;
    alarm_model[ALARM_LOOP_OVERRUN] = 1'b1;
    wait_word(9, 5, 0);
    write_config(32'h2);
    check_alarm("ALARM after a full-rate row 3");
    clear_alarm();

    // ALARM.lop read while the loop runs, after the masters' loss of pointer
    // early in the loop and before the slave's late in it
    wait_word(10, 3, 200);
    register_read(ADDRESS_ALARM, data);
    if (!data[ALARM_LOP]) begin
      fail($sformatf("ALARM.lop not raised by a master's loss of pointer at loop step %0d of frame 10", lop_entry_last));
    end
    if ((lop_entry_last < 0) || (lop_entry_last > 100) || (lopc_entry_first < 150)) begin
      fail($sformatf("bench: loss of pointer in frame 10 of masters up to loop step %0d, of slaves from step %0d", lop_entry_last, lopc_entry_first));
    end

    // Loss of pointer eight frames after acquisition
    wait_word(10, 3, 430);
    expect_state(32, STATE_LOP, "NORM to LOP by eight invalid pointers");
    expect_state(33, STATE_LOP, "NORM to LOP by eight NDF");
    expect_state(34, STATE_LOP, "AIS to LOP");
    expect_state(176, STATE_LOPC, "CONC to LOPC");
    expect_state(16, STATE_LOP, "master to LOP");
    expect_state(72, STATE_LOP, "NORM to LOP by eight frames of 2 of 4 flag bits");
    expect_state(73, STATE_LOP, "NORM to LOP by eight frames of 2 of 4 flag bits");
    check_all_channels("frame 10");
    check_alarm("ALARM after frame 10");

    // A CHAN_STATUS read raised one clk cycle later in each of frames 11 to
    // 14 meets the loop start: granted in the cycles before it, the access
    // completes first and returns the status before the frame's update,
    // else it waits for the loop. On the RTL the reads of frames 11 to 13
    // are granted within three cycles of the start; a model that moves the
    // start or the grant by a few cycles gives another map, which is legal.
    outcome_map = "";
    for (int frame = 11; frame <= 14; frame++) begin
      read_at_loop_start(frame, frame - 11);
    end
    $display("CHAN_STATUS read raised 0 to 3 clk cycles later at the loop start (b before the update, a after): %s", outcome_map);

    wait_word(14, 3, 430);
    expect_state(80, STATE_NORM, "increments in twelve frames");
    expect_state(82, STATE_CONC, "AIS to CONC");
    expect_state(84, STATE_LOPC, "AISC to LOPC");
    expect_state(86, STATE_CONC, "LOPC to CONC");
    expect_state(87, STATE_AISC, "LOPC to AISC");
    expect_state(176, STATE_NORM, "LOPC to NORM");
    if ((m_frequency[slot_of_sts1(80)] != 127) || (m_frequency[slot_of_sts1(81)] != -128)) begin
      fail($sformatf("bench: F not saturated (%0d after increments, %0d after decrements)",
                     m_frequency[slot_of_sts1(80)], m_frequency[slot_of_sts1(81)]));
    end
    check_all_channels("frame 14");
    check_alarm("ALARM after frame 14");
    if (alarm_checks < 14) begin
      fail($sformatf("bench: ALARM checked at only %0d frames", alarm_checks));
    end
    check_flags_checked(600);
  endtask

  // One CHAN_STATUS read of STS-1 80, whose F changes in every frame, raised
  // at the first reg_clk edge that follows row 3, word LOOP_MEET_WORD of
  // frame by delay clk cycles
  localparam int LOOP_MEET_WORD = 27;

  task automatic read_at_loop_start(input int frame, input int delay);
    logic [31:0] data;
    bit          completed;
    int          t;
    t = slot_of_sts1(80);
    while (port_busy) begin
      @(posedge reg_clk);
    end
    wait_word(frame, 3, LOOP_MEET_WORD);
    repeat (delay) @(posedge clk);
    @(posedge reg_clk);
    register_access(1'b0, ADDRESS_CHANNEL + 16'(t), 32'h0, data, completed);
    if (data === status_before[t]) begin
      outcome_map = {outcome_map, "b"};
    end else if (data === channel_status(t)) begin
      outcome_map = {outcome_map, "a"};
    end else begin
      outcome_map = {outcome_map, "-"};
      fail($sformatf("CHAN_STATUS slot %0d at the loop start of frame %0d read %08h, expected %08h before or %08h after the update",
                     t, frame, data, status_before[t], channel_status(t)));
    end

    // The next read comes while the loop runs, and waits for its end
    expect_channel(80, $sformatf("read while the loop of frame %0d runs, after a read at its start", frame));
  endtask

  task automatic check_flags_checked(input int minimum);
    if (checked_j1 < minimum) begin
      fail($sformatf("only %0d SPE flags checked", checked_j1));
    end
  endtask


  // --------------------------------------------------------------------------
  // Time-slot order of a run: +order=single (default) or +order=multi
  // --------------------------------------------------------------------------
  int    order_selected;
  string order_name;

  initial begin
    string run_test;
    if (!$value$plusargs("order=%s", order_name)) begin
      order_name = "single";
    end else if (!$value$plusargs("test=%s", run_test) || (run_test != "concat")) begin
      fail("+order applies to test concat only; the other tests run in the reset order");
    end
    case (order_name)
      "single": order_selected = ORDER_SINGLE;
      "multi":  order_selected = ORDER_MULTI;
      default: begin
        fail($sformatf("unknown time-slot order %s", order_name));
        order_selected = ORDER_SINGLE;
      end
    endcase
    check_numbering();
  end

  // Both numberings are one-to-one. The single-stage order puts STS-3 number
  // t mod 64 + 1 in slot t, and the multi-stage one changes the STS-48 in
  // every slot.
  function automatic void check_numbering();
    bit seen [2][CHANNELS + 1];
    int number;
    for (int order = 0; order < 2; order++) begin
      for (int t = 0; t < CHANNELS; t++) begin
        number = sts1_in_order(order, t);
        if ((number < 1) || (number > CHANNELS) || seen[order][number] || (slot_in_order(order, number) != t)) begin
          fail($sformatf("bench: order %0d maps slot %0d to STS-1 %0d, which maps back to slot %0d", order, t, number, slot_in_order(order, number)));
        end else begin
          seen[order][number] = 1'b1;
        end
      end
    end
    for (int t = 0; t < CHANNELS; t++) begin
      if (((sts1_in_order(ORDER_SINGLE, t) - 1) / 3 != t % 64) || ((sts1_in_order(ORDER_MULTI, t) - 1) / 48 != t % 4)) begin
        fail($sformatf("bench: slot %0d holds STS-1 %0d (single-stage) and %0d (multi-stage)", t, sts1_in_order(ORDER_SINGLE, t), sts1_in_order(ORDER_MULTI, t)));
      end
    end
  endfunction

  // Both resets, then CONFIG.slot_order written before any traffic. The
  // single-stage run also writes the field to 1 and reads it back first.
  // The scenario was placed in the run's order, while the register model
  // starts from the reset value.
  task automatic start_traffic_in_order(input int start_pace);
    apply_resets(4);
    config_slot_order = ORDER_SINGLE;
    register_expect(ADDRESS_CONFIG, CONFIG_RESET, "CONFIG after reset");
    if (order_selected == ORDER_SINGLE) begin
      write_config(CONFIG_RESET | (32'h1 << CONFIG_SLOT_ORDER));
      register_expect(ADDRESS_CONFIG, CONFIG_RESET | (32'h1 << CONFIG_SLOT_ORDER), "CONFIG with slot_order 1");
    end
    write_config(CONFIG_RESET | (32'(order_selected) << CONFIG_SLOT_ORDER));
    repeat (8) @(posedge clk);
    gen_frame = 0;
    gen_position = 0;
    pace = start_pace;
  endtask

  // --------------------------------------------------------------------------
  // concat: one STS-192c split by NDF into four STS-48c, then a mix of
  // STS-48c and STS-12c, then 16 STS-12c and 64 STS-3c, with justifications
  // on the masters at every stage, then rst_n alone in mid-traffic and the
  // acquisition again. Groups are placed by STS-1 number in the run's order.
  // --------------------------------------------------------------------------
  task automatic split_group(input int number, input int frame, input int pointer);
    int t;
    t = slot_of_sts1(number);
    slave_member[t] = 1'b0;
    set_schedule(t, frame, KIND_NDF, pointer);
    for (int later = frame + 1; later < SCHEDULE_FRAMES; later++) begin
      set_schedule(t, later, KIND_NORMAL, 0);
    end
  endtask

  task automatic justify(input int number, input int frame, input bit increment);
    set_schedule(slot_of_sts1(number), frame, increment ? KIND_INCREMENT : KIND_DECREMENT, 0);
  endtask

  task automatic expect_group(input int first, input int size, input string what);
    for (int member = 1; member < size; member++) begin
      expect_state(first + member, STATE_CONC, what);
    end
    expect_state(first, STATE_NORM, what);
  endtask

  task automatic test_concat();
    int followed;
    int ones_before;
    int live;
    logic [31:0] config_before;

    watchdog_us = 1400.0;
    config_slot_order = order_selected;
    set_pointer(slot_of_sts1(1), 400);
    for (int number = 2; number <= CHANNELS; number++) begin
      make_slave(number);
    end

    // Frame 3: four STS-48c with their own pointers, the first increments
    justify(1, 3, 1'b1);
    split_group(49, 3, 0);
    split_group(97, 3, 782);
    split_group(145, 3, 301);

    // Frame 4: STS-1 97 to 192 become eight STS-12c, STS-48c masters justify
    justify(49, 4, 1'b1);
    justify(97, 4, 1'b0);
    split_group(109, 4, 1);
    split_group(121, 4, 781);
    split_group(133, 4, 130);
    split_group(157, 4, 652);
    split_group(169, 4, 391);
    split_group(181, 4, 17);

    // Frame 5: sixteen STS-12c, the newer masters justify
    split_group(13, 5, 222);
    split_group(25, 5, 0);
    split_group(37, 5, 782);
    split_group(61, 5, 520);
    split_group(73, 5, 83);
    split_group(85, 5, 700);
    justify(1, 5, 1'b0);
    justify(109, 5, 1'b1);
    justify(121, 5, 1'b0);
    justify(145, 5, 1'b1);
    justify(157, 5, 1'b0);
    justify(181, 5, 1'b1);

    // Frame 6: sixty-four STS-3c, the STS-12c masters justify
    for (int number = 4; number <= CHANNELS; number += 3) begin
      if ((number % 12) != 1) begin
        split_group(number, 6, (number * 37) % POSITIONS);
      end
    end
    justify(13, 6, 1'b0);
    justify(25, 6, 1'b1);
    justify(49, 6, 1'b0);
    justify(61, 6, 1'b1);
    justify(73, 6, 1'b0);
    justify(97, 6, 1'b1);
    justify(133, 6, 1'b0);
    justify(169, 6, 1'b1);

    // Frame 7: every STS-3c master takes a new pointer at 781 or 782
    for (int number = 1; number <= CHANNELS; number += 3) begin
      set_schedule(slot_of_sts1(number), 7, KIND_NDF, 781 + (number % 2));
    end

    start_traffic_in_order(PACE_FAST);
    alarm_monitor = 1'b1;
    wait_word(2, 6, 0);
    expect_group(1, 192, "STS-192c acquired");
    for (int number = 1; number <= CHANNELS; number += 23) begin
      expect_channel(number, "STS-192c");
    end
    wait_word(3, 5, 0);
    for (int first = 1; first <= CHANNELS; first += 48) begin
      expect_group(first, 48, "STS-48c");
      expect_channel(first, "STS-48c master");
      expect_channel(first + 47, "STS-48c slave");
    end
    wait_word(4, 5, 0);
    expect_group(1, 48, "STS-48c in the mix");
    expect_group(49, 48, "STS-48c in the mix");
    for (int first = 97; first <= CHANNELS; first += 12) begin
      expect_group(first, 12, "STS-12c in the mix");
    end
    check_all_channels("mixed STS-48c and STS-12c");
    wait_word(5, 5, 0);
    for (int first = 1; first <= CHANNELS; first += 12) begin
      expect_group(first, 12, "STS-12c");
    end
    wait_word(6, 3, 430);
    for (int first = 1; first <= CHANNELS; first += 3) begin
      expect_group(first, 3, "STS-3c");
    end
    check_all_channels("64 STS-3c");
    check_alarm("ALARM after the splits");

    // Every stage must have had slaves following a master's justification
    followed = 0;
    for (int t = 0; t < CHANNELS; t++) begin
      if (is_slave_state(m_state[t]) && (m_frequency[t] != 0)) begin
        followed++;
      end
    end
    if (followed < 100) begin
      fail($sformatf("only %0d slaves followed a justification", followed));
    end
    check_flags_checked(600);

    // reg_rst_n alone at its minimum length in row 1 of frame 7, with every
    // channel live: the clk domain and CONFIG keep their state, and an
    // access in the first cycle after it completes
    wait_word(7, 1, 0);
    register_read(ADDRESS_CONFIG, config_before);
    while (port_busy) begin
      @(posedge reg_clk);
    end
    port_busy = 1'b1;
    @(posedge reg_clk);
    #(1.0);
    reg_reset_pulse(0.0);
    port_busy = 1'b0;
    register_expect(ADDRESS_ID, ID_VALUE, "ID in the first cycle after reg_rst_n alone");
    register_expect(ADDRESS_CONFIG, config_before, "CONFIG after reg_rst_n alone");

    // rst_n alone in row 5 of frame 7, after every master has taken a new
    // pointer at 781 or 782, so that every channel carries payload with its
    // last J1 at X - 1 or X. From the next frame start every channel emits
    // eight ones until its first X that finds a result, after three frames
    // of acquisition, and the all-ones span before that X has no J1.
    wait_word(7, 5, 0);
    live = 0;
    for (int t = 0; t < CHANNELS; t++) begin
      if ((r_action[t] == ACTION_NONE) && ((r_j1[t] == 781) || (r_j1[t] == 782))) begin
        live++;
      end
    end
    if (live != CHANNELS) begin
      fail($sformatf("bench: only %0d channels carry payload with J1 at X - 1 or X before rst_n", live));
    end
    alarm_monitor = 1'b0;
    while (port_busy) begin
      @(posedge reg_clk);
    end
    ones_before = ones_emissions;
    @(posedge clk);
    #(1.0);
    core_reset_pulse(0.0);
    repeat (INIT_CYCLES + 20) @(posedge clk);
    alarm_monitor = 1'b1;
    register_expect(ADDRESS_CONFIG, CONFIG_RESET, "CONFIG after rst_n alone, slot_order back to 0");
    wait_word(8, 1, 0);
    if (ones_emissions - ones_before < 80 * CHANNELS) begin
      fail($sformatf("bench: only %0d emissions checked after a mid-traffic rst_n", ones_emissions - ones_before));
    end
    wait_word(10, 3, 900);
    for (int first = 1; first <= CHANNELS; first += 3) begin
      expect_group(first, 3, "STS-3c acquired again after rst_n");
    end
    register_expect(ADDRESS_STATUS, expected_status(1'b0), "STATUS after acquisition again");
  endtask


  // --------------------------------------------------------------------------
  // resets: each reset alone at its minimum length in mid-traffic, with an
  // access in the first cycle after it, reg_rst_n in each phase of a write
  // and while a status read waits for the loop, rst_n in each cycle around
  // a read's acknowledge, both together from random states, and each reset
  // released in test mode
  // --------------------------------------------------------------------------
  task automatic reg_reset_pulse(input real delay_ns);
    #(delay_ns);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    #(2.0 * REG_PERIOD_NS);
    reg_rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(input real delay_ns);
    #(delay_ns);
    rst_n = 1'b0;
    #(2.0 * clock_period_ns);
    rst_n = 1'b1;
  endtask

  task automatic read_config_after(input logic [31:0] first, input logic [31:0] second, input bit only_first, input string what);
    logic [31:0] data;
    register_read(ADDRESS_CONFIG, data);
    outcome_map = {outcome_map, only_first ? "A" : ((data === first) ? "m" : "-")};
    if ((data !== first) && (only_first || (data !== second))) begin
      fail($sformatf("CONFIG after %s read %08h, expected %08h%s", what, data, first, only_first ? "" : $sformatf(" or %08h", second)));
    end
    config_leak_cap = int'(data[1:0]);
    config_force_ais = data[4];
    config_slot_order = int'(data[CONFIG_SLOT_ORDER]);
  endtask

  // One write interrupted by reg_rst_n delay_ns after its request
  task automatic write_with_reg_reset(input logic [31:0] value, input real delay_ns);
    logic [31:0] old_value;
    bit          ack_seen;
    bit          lowered;
    real         start;
    old_value = {26'h0, 1'(config_slot_order), config_force_ais, 2'b00, 2'(config_leak_cap)};
    @(posedge reg_clk);
    reg_we = 1'b1;
    reg_addr = ADDRESS_CONFIG;
    reg_wdata = value;
    reg_req = 1'b1;
    start = $realtime;
    ack_seen = 1'b0;
    lowered = 1'b0;
    fork
      reg_reset_pulse(delay_ns + 1.0);
    join_none
    while ($realtime < start + delay_ns + 1.0) begin
      @(posedge reg_clk);
      if (($realtime < start + delay_ns + 1.0) && (reg_ack === 1'b1) && !lowered) begin
        ack_seen = 1'b1;
        lowered = 1'b1;
        reg_req = 1'b0;
      end
    end
    wait (reg_rst_n === 1'b1);
    read_config_after(value, old_value, ack_seen, $sformatf("reg_rst_n %0.0f ns into a write", delay_ns));
  endtask

  // One read of CONFIG with rst_n asserted offset cycles from its acknowledge
  task automatic read_with_core_reset(input real ack_ns, input int offset);
    logic [31:0] data;
    real         start;
    real         reset_at;
    int          waited;
    bit          ack_before;
    write_config(32'h3);
    @(posedge reg_clk);
    reg_we = 1'b0;
    reg_addr = ADDRESS_CONFIG;
    reg_req = 1'b1;
    start = $realtime;
    reset_at = ack_ns + offset * clock_period_ns;
    fork
      core_reset_pulse(reset_at);
    join_none
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while ((reg_ack !== 1'b1) && (waited < REG_TIMEOUT));
    ack_before = $realtime < start + reset_at;
    data = reg_rdata;
    outcome_map = {outcome_map, ack_before ? "A" : ((data === 32'h3) ? "k" : "r")};
    if (reg_ack !== 1'b1) begin
      fail($sformatf("read with rst_n %0d cycles from its acknowledge never completes", offset));
    end else if ((data !== 32'h3) && (ack_before || (data !== CONFIG_RESET))) begin
      fail($sformatf("read with rst_n %0d cycles from its acknowledge returned %08h", offset, data));
    end

    // Hold the request through the reset when the acknowledge came first
    while ($realtime < start + reset_at + 3.0 * clock_period_ns) begin
      @(posedge reg_clk);
    end
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while ((reg_ack !== 1'b0) && (waited < REG_TIMEOUT));
    register_expect(ADDRESS_CONFIG, CONFIG_RESET, "CONFIG after rst_n");
  endtask

  task automatic expect_reset_values(input string when);
    register_expect(ADDRESS_ID, ID_VALUE, {"ID ", when});
    register_expect(ADDRESS_CONFIG, CONFIG_RESET, {"CONFIG ", when});
    register_expect(ADDRESS_STATUS, expected_status(1'b0), {"STATUS ", when});
    register_expect(ADDRESS_FRAME_COUNT, 32'(frame_starts), {"FRAME_COUNT ", when});
    check_alarm(when);
    for (int number = 1; number <= CHANNELS; number += 37) begin
      expect_channel(number, when);
    end
  endtask

  // In test mode (scan_mode = 1) each reset bypasses its synchronizer
  // (interface section 5), so its domain leaves reset two cycles sooner.
  // In function the first word is taken at the third clk edge after rst_n
  // rises and egr_valid is sampled high two edges later, at the fifth; in
  // test mode at the third. The acknowledge of a read held up through the
  // release of reg_rst_n comes one to three reg_clk cycles sooner in test
  // mode, as the two cycles move the clk half's response by about 40 ns.
  task automatic test_mode_resets();
    int core_edges [2];
    int port_edges [2];
    logic [31:0] data;
    while (port_busy) begin
      @(posedge reg_clk);
    end
    port_busy = 1'b1;
    for (int mode = 0; mode < 2; mode++) begin

      // rst_n with a word in every cycle, away from the frame start
      while ((gen_position < 1000) || (gen_position > WORDS_PER_FRAME - 1000)) begin
        @(posedge clk);
      end
      pace = PACE_FULL;
      scan_mode = mode[0];
      @(posedge clk);
      #(1.0);
      rst_n = 1'b0;
      repeat (3) @(posedge clk);
      #(1.0);
      rst_n = 1'b1;
      core_edges[mode] = 0;
      do begin
        @(negedge clk);
        core_edges[mode]++;
      end while ((egr_valid !== 1'b1) && (core_edges[mode] < 20));
      repeat (4) @(posedge clk);
      scan_mode = 1'b0;
      pace = PACE_FAST;
      repeat (INIT_CYCLES + 20) @(posedge clk);

      // reg_rst_n with a read request held up through its release
      @(posedge reg_clk);
      #(1.0);
      scan_mode = mode[0];
      reg_rst_n = 1'b0;
      reg_we = 1'b0;
      reg_addr = ADDRESS_ID;
      reg_req = 1'b1;
      repeat (3) @(posedge reg_clk);
      #(1.0);
      reg_rst_n = 1'b1;
      port_edges[mode] = 0;
      do begin
        @(negedge reg_clk);
        port_edges[mode]++;
      end while ((reg_ack !== 1'b1) && (port_edges[mode] < 40));
      data = reg_rdata;
      repeat (2) @(posedge reg_clk);
      scan_mode = 1'b0;
      reg_req = 1'b0;
      wait (reg_ack === 1'b0);
      if (data !== ID_VALUE) begin
        fail($sformatf("ID read across a reg_rst_n release in %s mode returned %08h", mode ? "test" : "function", data));
      end
    end
    port_busy = 1'b0;
    $display("egr_valid at clk edge %0d (function) and %0d (test mode) after rst_n; reg_ack at reg_clk edge %0d and %0d after reg_rst_n",
             core_edges[0], core_edges[1], port_edges[0], port_edges[1]);
    if ((core_edges[0] != 5) || (core_edges[1] != 3)) begin
      fail($sformatf("first egr_valid at clk edge %0d after rst_n in function and %0d in test mode, expected 5 and 3", core_edges[0], core_edges[1]));
    end
    if ((port_edges[0] >= 40) || (port_edges[0] - port_edges[1] < 1) || (port_edges[0] - port_edges[1] > 3)) begin
      fail($sformatf("reg_ack at reg_clk edge %0d after reg_rst_n in function and %0d in test mode, expected one to three fewer in test mode", port_edges[0], port_edges[1]));
    end
  endtask

  task automatic test_resets();
    real ack_ns;
    real start;
    int  waited;
    logic [31:0] data;

    watchdog_us = 500.0;
    start_traffic(PACE_FAST);

    // reg_rst_n alone, idle, then an access in its first cycle
    wait_word(0, 1, 0);
    write_config(32'h3);
    @(posedge reg_clk);
    #(1.0);
    reg_reset_pulse(0.0);
    read_config_after(32'h3, 32'h3, 1'b1, "reg_rst_n alone");

    // reg_rst_n in each phase of a write, 10 ns apart
    outcome_map = "";
    for (int step = 0; step <= 24; step++) begin
      write_with_reg_reset((step % 2) ? 32'h1 : 32'h13, 10.0 * step);
    end
    $display("reg_rst_n into a write, 0 to 240 ns (- not made, m made, A acknowledged): %s", outcome_map);
    write_config(32'h2);

    // reg_rst_n while a status read waits for the loop, then a write
    wait_word(0, 3, 50);
    register_expect(ADDRESS_STATUS, expected_status(1'b1), "STATUS while the loop runs");
    @(posedge reg_clk);
    reg_we = 1'b0;
    reg_addr = ADDRESS_CHANNEL;
    reg_req = 1'b1;
    repeat (6) @(posedge reg_clk);
    #(1.0);
    if (reg_ack !== 1'b0) begin
      fail("status read completed while the loop runs");
    end
    reg_reset_pulse(0.0);
    write_config(32'h1);
    register_expect(ADDRESS_CONFIG, 32'h1, "CONFIG written after reg_rst_n cut a waiting read");
    wait_word(0, 4, 0);

    // rst_n alone, idle, then an access in its first cycle
    @(posedge clk);
    #(1.0);
    core_reset_pulse(0.0);
    register_expect(ADDRESS_STATUS, expected_status(1'b0), "STATUS in the first cycle after rst_n");
    register_expect(ADDRESS_CONFIG, CONFIG_RESET, "CONFIG after rst_n");

    // rst_n in each cycle around a read's acknowledge
    write_config(32'h3);
    @(posedge reg_clk);
    reg_we = 1'b0;
    reg_addr = ADDRESS_CONFIG;
    reg_req = 1'b1;
    start = $realtime;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while ((reg_ack !== 1'b1) && (waited < REG_TIMEOUT));
    ack_ns = $realtime - start;
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
    outcome_map = "";
    for (int offset = -10; offset <= 4; offset++) begin
      read_with_core_reset(ack_ns, offset);
      repeat (INIT_CYCLES + 20) @(posedge clk);
    end
    $display("rst_n from 10 cycles before to 4 after a read's acknowledge at %0.1f ns (r redone, k kept, A acknowledged): %s", ack_ns, outcome_map);

    // Both resets together from random states
    for (int trial = 0; trial < 3; trial++) begin
      write_config(32'($urandom % 4));
      clear_alarm();
      pace = (trial == 1) ? PACE_RANDOM : PACE_FAST;
      @(posedge reg_clk);
      reg_we = $urandom % 2;
      reg_addr = (trial == 2) ? ADDRESS_CHANNEL + 16'(trial) : ADDRESS_CONFIG;
      reg_wdata = 32'h3;
      reg_req = 1'b1;
      #(1.0 + 7.0 * ($urandom % 40));
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
      #(2.0 * REG_PERIOD_NS + 3.0 * ($urandom % 10));
      rst_n = 1'b1;
      #(3.0 * ($urandom % 4));
      reg_rst_n = 1'b1;
      pace = PACE_FAST;
      expect_reset_values($sformatf("after both resets, trial %0d", trial));
      repeat (INIT_CYCLES + 20) @(posedge clk);
    end

    // Each reset released in function and in test mode
    test_mode_resets();

    // Back in frame at the next frame start, all ones from LOP
    wait_word(gen_frame + 1, 3, 430);
    register_expect(ADDRESS_STATUS, expected_status(1'b0), "STATUS in frame after the resets");
    register_expect(ADDRESS_FRAME_COUNT, 32'(frame_starts), "FRAME_COUNT after the resets");
    if (ones_emissions < 100000) begin
      fail("too few emissions after the resets");
    end
  endtask


`include "ppd_tb_resets.svh"

  // ==========================================================================
  // Main sequence and verdict
  // ==========================================================================
  real watchdog_us;

  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_mode = 1'b0;
    if (!$value$plusargs("shown=%d", shown_limit)) begin
      shown_limit = 40;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    case (test_name)
      "workload": test_id = TEST_WORKLOAD;
      "states":   test_id = TEST_STATES;
      "concat":   test_id = TEST_CONCAT;
      "resets":   test_id = TEST_RESETS;
      "reset_phases": test_id = TEST_RESET_PHASES;
      "reacquire": test_id = TEST_REACQUIRE;
      "overrun":   test_id = TEST_OVERRUN;
      "moved_resync": test_id = TEST_MOVED_RESYNC;
      "withdrawn_write": test_id = TEST_WITHDRAWN_WRITE;
      "leak_cap_one": test_id = TEST_LEAK_CAP_ONE;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        test_id = -1;
      end
    endcase
    #1.0;
    case (test_id)
      TEST_WORKLOAD: test_workload();
      TEST_STATES:   test_states();
      TEST_CONCAT:   test_concat();
      TEST_RESETS:   test_resets();
      TEST_RESET_PHASES: test_reset_phases();
      TEST_REACQUIRE: test_reacquire();
      TEST_OVERRUN:   test_overrun();
      TEST_MOVED_RESYNC: test_moved_resync();
      TEST_WITHDRAWN_WRITE: test_withdrawn_write();
      TEST_LEAK_CAP_ONE: test_leak_cap_one();
      default: ;
    endcase
    finish_run();
  end

  initial begin
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) begin
      watchdog_us = 2000.0;
    end
    while ($realtime < watchdog_us * 1000.0) begin
      #10000.0;
    end
    fail($sformatf("watchdog: run did not end within %0.0f us", watchdog_us));
    finish_run();
  end

  task automatic finish_run();
    $display("emissions checked %0d (%0d bits, %0d SPE flags), all-ones %0d, deferred leaks %0d, takes after a moved frame start %0d",
             checked_emissions, checked_bits, checked_j1, ones_emissions, deferred_leaks, resync_takes);
    if (failures > shown_limit) begin
      $display("BENCH FAIL %0d further failures not shown", failures - shown_limit);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed in test %s", failures, test_name);
    end
    $finish;
  endtask

endmodule
