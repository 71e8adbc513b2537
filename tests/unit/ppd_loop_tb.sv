// ============================================================================
// ppd_loop_tb.sv
// Unit testbench of the context loop
// ============================================================================

`timescale 1ns/1ps

module ppd_loop_tb;

  // States, actions and pointer constants
  localparam int LOP  = 0;
  localparam int NORM = 1;
  localparam int AIS  = 2;
  localparam int CONC = 3;
  localparam int LOPC = 4;
  localparam int AISC = 5;

  localparam int NONE      = 0;
  localparam int INCREMENT = 1;
  localparam int DECREMENT = 2;
  localparam int ALL_ONES  = 3;

  localparam int NO_J1    = 1023;
  localparam int J1_ON_H3 = 783;

  localparam int IND_AIS  = 0;
  localparam int IND_CONC = 1;
  localparam int IND_NDF  = 2;
  localparam int IND_NORM = 3;
  localparam int IND_INC  = 4;
  localparam int IND_DEC  = 5;
  localparam int IND_NEW  = 6;
  localparam int IND_INV  = 7;

  // ==========================================================================
  // Clock, reset and the unit
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [1:0]  leak_cap = 2'd2;
  logic        force_ais = 1'b0;
  logic        slot_order = 1'b1;
  logic [7:0]  cap_rd_slot;
  logic [15:0] cap_rd_data;
  logic        cap_rd_flag;
  logic        cap_wr_en;
  logic [7:0]  cap_wr_slot;
  logic [15:0] cap_wr_data;
  logic        chan_req = 1'b0;
  logic        chan_we = 1'b0;
  logic [7:0]  chan_slot = 8'd0;
  logic        chan_ack;
  logic [31:0] chan_rdata;
  logic        init_done;
  logic        busy;
  logic        slip_alarm;
  logic        lop_alarm;
  logic        ais_alarm;

  always #3.617 clk = !clk;

  ppd_loop dut (.*);

  // ==========================================================================
  // Capture register array
  // ==========================================================================

  logic [15:0] capture [192];
  logic        flag [192];
  int          cycle = 0;
  int          write_count = 0;
  int          write_order [192];
  int          read_order [192];
  int          read_count = 0;
  int          last_write_cycle = 0;
  int          first_write_cycle = 0;
  int          slip_pulses = 0;
  int          lop_pulses = 0;
  int          ais_pulses = 0;
  int          errors = 0;

  // The capture unit decodes the read slot in one cycle and selects the
  // channel in the next. It registers the write enable and slot, which come
  // a cycle ahead of the result.
  logic [7:0]  read_slot_q;
  logic        write_en_q = 1'b0;
  logic [7:0]  write_slot_q;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    read_slot_q <= cap_rd_slot;
    cap_rd_data <= capture[read_slot_q];
    cap_rd_flag <= flag[read_slot_q];
    write_en_q   <= cap_wr_en && rst_n;
    write_slot_q <= cap_wr_slot;
    if (dut.read_request_q) begin
      if (read_count < 192) begin
        read_order[read_count] = int'(cap_rd_slot);
      end
      read_count = read_count + 1;
    end
    if (write_en_q) begin
      capture[write_slot_q] <= cap_wr_data;
      flag[write_slot_q] <= 1'b1;
      if (write_count < 192) begin
        write_order[write_count] = int'(write_slot_q);
      end
      if (write_count == 0) begin
        first_write_cycle = cycle;
      end
      write_count = write_count + 1;
      last_write_cycle = cycle;
    end
    if (slip_alarm) begin
      slip_pulses = slip_pulses + 1;
    end
    if (lop_alarm) begin
      lop_pulses = lop_pulses + 1;
    end
    if (ais_alarm) begin
      ais_pulses = ais_pulses + 1;
    end
  end

  function automatic logic [63:0] context_word(input int t);
    return dut.u_context_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[t];
  endfunction

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors = errors + 1;
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // ==========================================================================
  // Reference model, written from the specification
  // ==========================================================================

  int m_pointer [192];
  int m_state [192];
  int m_candidate [192];
  int m_candidate_count [192];
  int m_invalid_count [192];
  int m_ndf_count [192];
  int m_ais_count [192];
  int m_offset [192];
  int m_burst [192];
  int m_frequency [192];
  int m_slips [192];
  int m_frames_since [192];
  int m_result [192];
  int m_slip_count;
  int m_transitions [6][6];
  int m_slave_events;
  int m_lop_count;
  int m_ais_count_entered;

  // Multi-stage order when slot_order is 1, single-stage order of STS-3s when 0
  function automatic int slot_of_step(input int i);
    if (slot_order) begin
      return 64 * (i % 3) + 16 * ((i / 3) % 4) + 4 * ((i / 12) % 4) + i / 48;
    end
    return 64 * (i % 3) + i / 3;
  endfunction

  function automatic int ones(input int value);
    int count;
    count = 0;
    for (int b = 0; b < 16; b++) begin
      count += (value >> b) & 1;
    end
    return count;
  endfunction

  function automatic logic [63:0] model_word(input int t);
    logic [63:0] word;
    word = 64'd0;
    word[9:0]   = m_pointer[t][9:0];
    word[12:10] = m_state[t][2:0];
    word[22:13] = m_candidate[t][9:0];
    word[24:23] = m_candidate_count[t][1:0];
    word[27:25] = m_invalid_count[t][2:0];
    word[30:28] = m_ndf_count[t][2:0];
    word[32:31] = m_ais_count[t][1:0];
    word[37:33] = m_offset[t][4:0];
    word[41:38] = m_burst[t][3:0];
    word[49:42] = m_frequency[t][7:0];
    word[53:50] = m_slips[t][3:0];
    word[55:54] = m_frames_since[t][1:0];
    return word;
  endfunction

  function automatic logic [31:0] model_status(input int t);
    return {3'd0, 4'(m_slips[t]), 8'(m_frequency[t]), 4'(m_burst[t]), 3'(m_state[t]), 10'(m_pointer[t])};
  endfunction

  task automatic model_reset();
    for (int t = 0; t < 192; t++) begin
      m_pointer[t] = 0;
      m_state[t] = LOP;
      m_candidate[t] = 0;
      m_candidate_count[t] = 0;
      m_invalid_count[t] = 0;
      m_ndf_count[t] = 0;
      m_ais_count[t] = 0;
      m_offset[t] = 8;
      m_burst[t] = 0;
      m_frequency[t] = 0;
      m_slips[t] = 0;
      m_frames_since[t] = 3;
    end
  endtask

  // One frame of the loop, in STS-1 number order
  task automatic model_frame();
    int master_norm;
    int master_j1;
    int master_action;
    master_norm = 0;
    master_j1 = NO_J1;
    master_action = NONE;
    m_slip_count = 0;
    m_lop_count = 0;
    m_ais_count_entered = 0;
    for (int i = 0; i < 192; i++) begin
      int t;
      int h1;
      int h2;
      int n;
      int v;
      int a;
      int s;
      int next;
      int ind;
      bit enabled;
      bit disabled;
      bit slave;
      bit new_like;
      bit invalid_like;
      bit three_new;
      bit three_conc;
      bit eight_invalid;
      bit eight_ndf;
      bit three_ais;
      int event_kind;
      int j1;
      int action;
      int justification;
      int offset;
      int span_offset;
      int leaks;
      int frequency;

      t = slot_of_step(i);
      h1 = int'(capture[t][15:8]);
      h2 = int'(capture[t][7:0]);
      n = h1 >> 4;
      v = ((h1 & 3) << 8) | h2;
      a = m_pointer[t];
      s = m_state[t];
      enabled = ones((n ^ 9) & 15) <= 1;
      disabled = ones((n ^ 6) & 15) <= 1;

      // Indication
      if (h1 == 255 && h2 == 255) begin
        ind = IND_AIS;
      end else if (enabled && v == 1023) begin
        ind = IND_CONC;
      end else if (enabled && v <= 782) begin
        ind = IND_NDF;
      end else if (s == NORM && disabled && v == a) begin
        ind = IND_NORM;
      end else if (s == NORM && disabled && ones((v ^ a) & 'h2AA) >= 3 && ones((v ^ a) & 'h155) < 3) begin
        ind = IND_INC;
      end else if (s == NORM && disabled && ones((v ^ a) & 'h155) >= 3 && ones((v ^ a) & 'h2AA) < 3) begin
        ind = IND_DEC;
      end else if (disabled && v <= 782) begin
        ind = IND_NEW;
      end else begin
        ind = IND_INV;
      end

      // Counters
      slave = s == CONC || s == AISC || s == LOPC;
      new_like = ind == IND_NEW || (ind == IND_NDF && (s == LOP || s == LOPC));
      three_new = 0;
      three_conc = 0;
      if (new_like) begin
        if (v == m_candidate[t]) begin
          m_candidate_count[t]++;
        end else begin
          m_candidate[t] = v;
          m_candidate_count[t] = 1;
        end
        three_new = m_candidate_count[t] == 3;
      end else if (ind == IND_CONC) begin
        if (m_candidate[t] == 1023) begin
          m_candidate_count[t]++;
        end else begin
          m_candidate[t] = 1023;
          m_candidate_count[t] = 1;
        end
        three_conc = m_candidate_count[t] == 3;
      end else begin
        m_candidate_count[t] = 0;
      end
      if (m_candidate_count[t] == 3) begin
        m_candidate_count[t] = 0;
      end

      invalid_like = slave ? !(ind == IND_CONC || ind == IND_AIS) : (ind == IND_INV || new_like);
      m_invalid_count[t] = invalid_like ? m_invalid_count[t] + 1 : 0;
      eight_invalid = m_invalid_count[t] == 8;
      if (eight_invalid) begin
        m_invalid_count[t] = 0;
      end

      m_ndf_count[t] = (ind == IND_NDF && s == NORM) ? m_ndf_count[t] + 1 : 0;
      eight_ndf = m_ndf_count[t] == 8;
      if (eight_ndf) begin
        m_ndf_count[t] = 0;
      end

      m_ais_count[t] = ind == IND_AIS ? m_ais_count[t] + 1 : 0;
      three_ais = m_ais_count[t] == 3;
      if (three_ais) begin
        m_ais_count[t] = 0;
      end

      // Transitions (Table 5)
      next = s;
      event_kind = NONE;
      case (s)
        NORM: begin
          if (ind == IND_INC) begin
            event_kind = INCREMENT;
          end else if (ind == IND_DEC) begin
            event_kind = DECREMENT;
          end else if (eight_ndf) begin
            next = LOP;
          end else if (ind == IND_NDF || three_new) begin
            event_kind = 3;
          end else if (eight_invalid) begin
            next = LOP;
          end else if (three_ais) begin
            next = AIS;
          end else if (three_conc) begin
            next = CONC;
          end
        end
        AIS: begin
          if (ind == IND_NDF || three_new) begin
            next = NORM;
            event_kind = 3;
          end else if (eight_invalid) begin
            next = LOP;
          end else if (three_conc) begin
            next = CONC;
          end
        end
        LOP: begin
          if (three_new) begin
            next = NORM;
            event_kind = 3;
          end else if (three_ais) begin
            next = AIS;
          end else if (three_conc) begin
            next = CONC;
          end
        end
        CONC: begin
          if (ind == IND_NDF || three_new) begin
            next = NORM;
            event_kind = 3;
          end else if (eight_invalid) begin
            next = LOPC;
          end else if (three_ais) begin
            next = AISC;
          end
        end
        AISC: begin
          if (three_new) begin
            next = NORM;
            event_kind = 3;
          end else if (eight_invalid) begin
            next = LOPC;
          end else if (ind == IND_CONC) begin
            next = CONC;
          end
        end
        default: begin
          if (three_new) begin
            next = NORM;
            event_kind = 3;
          end else if (three_conc) begin
            next = CONC;
          end else if (three_ais) begin
            next = AISC;
          end
        end
      endcase

      if (next != s && (next == LOP || next == LOPC)) begin
        m_lop_count++;
      end
      if (next != s && (next == AIS || next == AISC)) begin
        m_ais_count_entered++;
      end
      m_state[t] = next;
      m_transitions[s][next]++;

      // Counts restart with the state and with an accepted pointer
      if (next != s) begin
        m_candidate_count[t] = 0;
        m_invalid_count[t] = 0;
        m_ndf_count[t] = 0;
        m_ais_count[t] = 0;
      end
      if (event_kind == 3) begin
        m_candidate_count[t] = 0;
        m_invalid_count[t] = 0;
      end

      // Own result (6.4)
      j1 = a;
      action = NONE;
      if (event_kind == INCREMENT) begin
        j1 = a == 782 ? NO_J1 : a + 1;
        action = INCREMENT;
        m_pointer[t] = (a + 1) % 783;
      end else if (event_kind == DECREMENT) begin
        j1 = a == 0 ? J1_ON_H3 : a - 1;
        action = DECREMENT;
        m_pointer[t] = (a + 782) % 783;
      end else if (event_kind == 3) begin
        j1 = v;
        m_pointer[t] = v;
      end

      // Concatenation (6.3)
      justification = 0;
      if (next == NORM) begin
        justification = action;
        master_norm = 1;
        master_j1 = j1;
        master_action = action;
      end else if (next == AIS || next == LOP) begin
        master_norm = 0;
        j1 = NO_J1;
        action = ALL_ONES;
      end else if (next == CONC && master_norm == 1) begin
        j1 = master_j1;
        action = master_action;
        justification = action;
        if (action != NONE) begin
          m_slave_events++;
        end
      end else begin
        j1 = NO_J1;
        action = ALL_ONES;
      end
      if (force_ais) begin
        j1 = NO_J1;
        action = ALL_ONES;
      end

      // Burst and frequency (6.5)
      if (justification != 0) begin
        if (m_frames_since[t] < 3 && m_burst[t] < 15) begin
          m_burst[t]++;
        end
        m_frames_since[t] = 0;
      end else if (m_frames_since[t] < 3) begin
        m_frames_since[t]++;
      end
      frequency = m_frequency[t] - (m_frequency[t] >>> 4);
      if (justification == INCREMENT) begin
        frequency += 16;
      end
      if (justification == DECREMENT) begin
        frequency -= 16;
      end
      m_frequency[t] = frequency > 127 ? 127 : (frequency < -128 ? -128 : frequency);

      // Planning (7.4)
      offset = flag[t] ? 8 : m_offset[t];
      leaks = 0;
      if (action == ALL_ONES) begin
        m_offset[t] = 8;
      end else begin
        if ((action == INCREMENT && offset > 8) || (action == DECREMENT && offset < 8)) begin
          action = NONE;
          m_slips[t] = m_slips[t] < 15 ? m_slips[t] + 1 : 15;
          m_slip_count++;
        end
        span_offset = offset + (action == INCREMENT ? 8 : 0) - (action == DECREMENT ? 8 : 0);
        leaks = span_offset > 8 ? span_offset - 8 : 8 - span_offset;
        if (leaks > (leak_cap == 3 ? 3 : 2)) begin
          leaks = leak_cap == 3 ? 3 : 2;
        end
        m_offset[t] = span_offset > 8 ? span_offset - leaks : span_offset + leaks;
      end
      m_result[t] = (leaks << 12) | (action << 10) | j1;
    end
  endtask

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  function automatic logic [15:0] pointer_word(input int flag_bits, input int value);
    return 16'((flag_bits << 12) | (value & 'h3FF));
  endfunction

  function automatic logic [15:0] normal(input int value);
    return pointer_word(6, value);
  endfunction

  function automatic logic [15:0] new_data(input int value);
    return pointer_word(9, value);
  endfunction

  function automatic logic [15:0] increment(input int value);
    return pointer_word(6, value ^ 'h2AA);
  endfunction

  function automatic logic [15:0] decrement(input int value);
    return pointer_word(6, value ^ 'h155);
  endfunction

  localparam logic [15:0] ALL_ONES_WORD = 16'hFFFF;
  localparam logic [15:0] CONC_WORD     = 16'h93FF;
  localparam logic [15:0] INVALID_WORD  = 16'h0000;

  int start_cycle;
  int finish_cycles;
  int frame_number = 0;

  // Runs the loop once and compares results and contexts with the model
  task automatic run_frame();
    logic [15:0] expected [192];
    model_frame();
    for (int t = 0; t < 192; t++) begin
      expected[t] = 16'(m_result[t]);
    end
    write_count = 0;
    read_count = 0;
    slip_pulses = 0;
    lop_pulses = 0;
    ais_pulses = 0;
    @(negedge clk);
    start = 1'b1;
    @(posedge clk);
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    check(busy, "busy after start");
    while (busy) begin
      @(posedge clk);
    end
    @(negedge clk);
    finish_cycles = last_write_cycle - start_cycle;
    frame_number++;
    check(write_count == 192, $sformatf("frame %0d: %0d writes", frame_number, write_count));
    check(read_count == 192, $sformatf("frame %0d: %0d reads", frame_number, read_count));
    for (int i = 0; i < 192; i++) begin
      check(read_order[i] == slot_of_step(i), $sformatf("read %0d slot %0d", i, read_order[i]));
      check(write_order[i] == slot_of_step(i), $sformatf("write %0d slot %0d", i, write_order[i]));
    end
    for (int t = 0; t < 192; t++) begin
      check(capture[t] == expected[t], $sformatf("frame %0d slot %0d result %h expected %h", frame_number, t, capture[t], expected[t]));
      check(context_word(t) == model_word(t), $sformatf("frame %0d slot %0d context %h expected %h", frame_number, t, context_word(t), model_word(t)));
    end
    check(slip_pulses == m_slip_count, $sformatf("frame %0d: %0d slip pulses, expected %0d", frame_number, slip_pulses, m_slip_count));
    check(lop_pulses == m_lop_count, $sformatf("frame %0d: %0d lop pulses, expected %0d", frame_number, lop_pulses, m_lop_count));
    check(ais_pulses == m_ais_count_entered, $sformatf("frame %0d: %0d ais pulses, expected %0d", frame_number, ais_pulses, m_ais_count_entered));
  endtask

  // Register file side: request held until the acknowledge
  task automatic channel_access(input int t, input bit clear, output logic [31:0] data);
    @(negedge clk);
    chan_req = 1'b1;
    chan_we = clear;
    chan_slot = 8'(t);
    @(posedge clk);
    while (!chan_ack) begin
      @(posedge clk);
    end
    data = chan_rdata;
    chan_req <= 1'b0;
    @(negedge clk);
  endtask

  // The read side takes every result before the next loop
  task automatic take_results();
    for (int t = 0; t < 192; t++) begin
      flag[t] = 1'b0;
    end
  endtask

  function automatic int result_j1(input int t);
    return int'(capture[t][9:0]);
  endfunction

  function automatic int result_action(input int t);
    return int'(capture[t][11:10]);
  endfunction

  function automatic int result_leaks(input int t);
    return int'(capture[t][13:12]);
  endfunction

  function automatic int context_offset(input int t);
    logic [63:0] word;
    word = context_word(t);
    return int'(word[37:33]);
  endfunction

  function automatic int context_state(input int t);
    logic [63:0] word;
    word = context_word(t);
    return int'(word[12:10]);
  endfunction

  function automatic int context_pointer(input int t);
    logic [63:0] word;
    word = context_word(t);
    return int'(word[9:0]);
  endfunction

  function automatic int base_value(input int t);
    return (t * 37 + 5) % 783;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Channels of the directed tests, by loop step
  int t_first;
  int t_master;
  int t_slave1;
  int t_slave2;
  int t_increment;
  int t_decrement;
  int t_top;
  int t_bottom;
  int t_ndf;
  int t_ais;
  int t_lop;
  int t_slip;
  int behaviour [192];
  int fixed_value [192];

  initial begin
    logic [31:0] status;
    int init_cycles;
    int value;

    t_first = slot_of_step(0);
    t_master = slot_of_step(3);
    t_slave1 = slot_of_step(4);
    t_slave2 = slot_of_step(5);
    t_increment = slot_of_step(10);
    t_decrement = slot_of_step(20);
    t_top = slot_of_step(21);
    t_bottom = slot_of_step(22);
    t_ndf = slot_of_step(30);
    t_ais = slot_of_step(40);
    t_lop = slot_of_step(50);
    t_slip = slot_of_step(60);

    for (int t = 0; t < 192; t++) begin
      capture[t] = 16'd0;
      flag[t] = 1'b0;
    end
    model_reset();

    // ------------------------------------------------------------------------
    // Initialization
    // ------------------------------------------------------------------------
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    chan_req = 1'b1;
    chan_we = 1'b0;
    chan_slot = 8'd7;
    init_cycles = 0;
    while (!init_done) begin
      @(posedge clk);
      init_cycles++;
      check(!chan_ack, "channel access served during initialization");
      check(!busy, "busy during initialization");
    end
    $display("initialization: %0d cycles after reset release", init_cycles);
    check(init_cycles <= 194, "initialization longer than 194 cycles");
    while (!chan_ack) begin
      @(posedge clk);
    end
    status = chan_rdata;
    chan_req <= 1'b0;
    check(status == 32'd0, $sformatf("status after initialization %h", status));
    for (int t = 0; t < 192; t++) begin
      check(context_word(t) == model_word(t), $sformatf("default context %0d: %h", t, context_word(t)));
    end

    // ------------------------------------------------------------------------
    // Acquisition: three equal pointers from LOP, concatenation group
    // ------------------------------------------------------------------------
    for (int frame = 1; frame <= 3; frame++) begin
      for (int t = 0; t < 192; t++) begin
        capture[t] = normal(base_value(t));
      end
      capture[t_first] = CONC_WORD;
      capture[t_slave1] = CONC_WORD;
      capture[t_slave2] = CONC_WORD;
      take_results();
      run_frame();
      if (frame < 3) begin
        check(context_state(t_increment) == LOP, "LOP before the third pointer");
        check(result_action(t_increment) == ALL_ONES && result_j1(t_increment) == NO_J1, "AIS result in LOP");
      end
    end
    $display("loop: start to last write %0d cycles, start to first write %0d cycles", finish_cycles, first_write_cycle - start_cycle);
    check(finish_cycles == 388 && first_write_cycle - start_cycle == 6, "loop schedule differs from 388 cycles to the last write");
    check(context_state(t_increment) == NORM, "NORM after three pointers");
    check(context_pointer(t_increment) == base_value(t_increment), "acquired pointer");
    check(result_j1(t_increment) == base_value(t_increment) && result_action(t_increment) == NONE, "result of acquisition");
    check(context_state(t_slave1) == CONC && context_state(t_slave2) == CONC, "slaves in CONC");
    check(result_j1(t_slave1) == base_value(t_master) && result_j1(t_slave2) == base_value(t_master), "slaves copy the master j1");
    check(context_state(t_first) == CONC && result_action(t_first) == ALL_ONES, "first slave without master emits all ones");

    // ------------------------------------------------------------------------
    // Increment, decrement, wraps, NDF, STS-3c justification
    // ------------------------------------------------------------------------
    for (int t = 0; t < 192; t++) begin
      capture[t] = normal(base_value(t));
    end
    capture[t_first] = CONC_WORD;
    capture[t_slave1] = CONC_WORD;
    capture[t_slave2] = CONC_WORD;
    m_pointer[t_top] = 782;
    m_pointer[t_bottom] = 0;
    force_top_bottom();
    capture[t_increment] = increment(base_value(t_increment));
    capture[t_decrement] = decrement(base_value(t_decrement));
    capture[t_top] = increment(782);
    capture[t_bottom] = decrement(0);
    capture[t_master] = increment(base_value(t_master));
    capture[t_ndf] = new_data(500);
    capture[t_ais] = ALL_ONES_WORD;
    capture[t_slip] = increment(base_value(t_slip));
    take_results();
    run_frame();
    check(result_j1(t_increment) == base_value(t_increment) + 1, "increment j1");
    check(result_action(t_increment) == INCREMENT && result_leaks(t_increment) == 2, "increment action and leaks");
    check(context_offset(t_increment) == 14, "increment offset 16 less two leaks");
    check(context_pointer(t_increment) == base_value(t_increment) + 1, "increment pointer");
    check(result_j1(t_decrement) == base_value(t_decrement) - 1, "decrement j1");
    check(result_action(t_decrement) == DECREMENT && result_leaks(t_decrement) == 2, "decrement action and leaks");
    check(context_offset(t_decrement) == 2, "decrement offset 0 plus two leaks");
    check(result_j1(t_top) == NO_J1 && context_pointer(t_top) == 0, "increment at 782");
    check(result_j1(t_bottom) == J1_ON_H3 && context_pointer(t_bottom) == 782, "decrement at 0");
    check(result_j1(t_ndf) == 500 && result_action(t_ndf) == NONE && context_pointer(t_ndf) == 500, "new data flag");
    check(context_offset(t_ndf) == 8 && result_leaks(t_ndf) == 0, "new data flag keeps the offset");
    check(result_j1(t_slave1) == base_value(t_master) + 1 && result_action(t_slave1) == INCREMENT, "slave 1 copies the increment");
    check(result_j1(t_slave2) == base_value(t_master) + 1 && result_action(t_slave2) == INCREMENT, "slave 2 copies the increment");
    check(result_leaks(t_slave1) == 2 && context_offset(t_slave2) == 14, "slave leaks");
    check(result_j1(t_ais) == base_value(t_ais) && context_state(t_ais) == NORM, "first AIS frame");

    // ------------------------------------------------------------------------
    // Slip, own leaks of a slave, second AIS and invalid frames
    // ------------------------------------------------------------------------
    for (int t = 0; t < 192; t++) begin
      capture[t] = normal(m_pointer[t]);
    end
    capture[t_first] = CONC_WORD;
    capture[t_slave1] = CONC_WORD;
    capture[t_slave2] = CONC_WORD;
    capture[t_slip] = increment(base_value(t_slip) + 1);
    capture[t_ais] = ALL_ONES_WORD;
    take_results();
    flag[t_slave2] = 1'b1;
    run_frame();
    check(slip_pulses == 1, "one slip alarm");
    check(result_action(t_slip) == NONE && result_j1(t_slip) == base_value(t_slip) + 2, "slip: pointer moves, action none");
    check(result_leaks(t_slip) == 2 && context_offset(t_slip) == 12, "slip keeps the offset");
    check(result_leaks(t_increment) == 2 && context_offset(t_increment) == 12, "second leak span");
    check(result_leaks(t_slave1) == 2 && result_leaks(t_slave2) == 0 && context_offset(t_slave2) == 8, "slave centred by its flag");
    channel_access(t_slip, 1'b0, status);
    check(status[9:0] == 10'(base_value(t_slip) + 2), "status pointer");
    check(status[12:10] == 3'(NORM), "status state");
    check(status[16:13] == 4'd1, "status burst");
    check(status[28:25] == 4'd1, "status slips");
    check(status == model_status(t_slip), $sformatf("status %h expected %h", status, model_status(t_slip)));
    channel_access(t_slip, 1'b1, status);
    m_burst[t_slip] = 0;
    m_slips[t_slip] = 0;
    channel_access(t_slip, 1'b0, status);
    check(status == model_status(t_slip), $sformatf("status after clear %h expected %h", status, model_status(t_slip)));
    check(status[16:13] == 4'd0 && status[28:25] == 4'd0 && status[24:17] != 8'd0, "clear keeps the frequency");

    for (int frame = 3; frame <= 10; frame++) begin
      for (int t = 0; t < 192; t++) begin
        capture[t] = normal(m_pointer[t]);
      end
      capture[t_first] = CONC_WORD;
      capture[t_slave1] = CONC_WORD;
      capture[t_slave2] = CONC_WORD;
      capture[t_ais] = ALL_ONES_WORD;
      capture[t_lop] = INVALID_WORD;
      take_results();
      run_frame();
      if (frame == 3) begin
        check(context_state(t_ais) == AIS && result_action(t_ais) == ALL_ONES, "AIS after three frames");
        check(ais_pulses == 1, "one AIS alarm");
      end
      if (frame < 10) begin
        check(context_state(t_lop) == NORM, "NORM before the eighth invalid pointer");
      end else begin
        check(context_state(t_lop) == LOP && result_action(t_lop) == ALL_ONES, "LOP after eight invalid pointers");
        check(lop_pulses == 1, "one LOP alarm");
      end
    end

    // ------------------------------------------------------------------------
    // Channel access during the loop and just before its start
    // ------------------------------------------------------------------------
    take_results();
    fork
      run_frame();
      begin
        repeat (20) @(posedge clk);
        channel_access(t_increment, 1'b0, status);
        check(!busy, "access served while the loop runs");
      end
    join
    check(status == model_status(t_increment), "status after the loop's update");

    take_results();
    @(negedge clk);
    chan_req = 1'b1;
    chan_we = 1'b1;
    chan_slot = 8'(t_slip);
    m_burst[t_slip] = 0;
    m_slips[t_slip] = 0;
    @(posedge clk);
    #1;
    check(dut.access_read_q == 1'b1, "access granted");
    fork
      run_frame();
      begin
        while (!chan_ack) begin
          @(posedge clk);
        end
        chan_req <= 1'b0;
      end
    join
    $display("start during an access: first write %0d cycles after start", first_write_cycle - start_cycle);
    check(first_write_cycle - start_cycle <= 9, $sformatf("start delayed by the access: first write %0d cycles after start", first_write_cycle - start_cycle));

    // ------------------------------------------------------------------------
    // Justification every frame: counts and the estimate saturate
    // ------------------------------------------------------------------------
    for (int frame = 0; frame < 24; frame++) begin
      for (int t = 0; t < 192; t++) begin
        capture[t] = normal(m_pointer[t]);
      end
      capture[t_increment] = increment(m_pointer[t_increment]);
      capture[t_decrement] = decrement(m_pointer[t_decrement]);
      take_results();
      run_frame();
    end
    channel_access(t_increment, 1'b0, status);
    check(status[16:13] == 4'd15 && status[28:25] == 4'd15 && status[24:17] == 8'h7F, $sformatf("saturated status %h", status));
    channel_access(t_decrement, 1'b0, status);
    check(status[16:13] == 4'd15 && status[28:25] == 4'd15 && status[24:17] == 8'h80, $sformatf("saturated status %h", status));

    // ------------------------------------------------------------------------
    // Write withdrawn after its grant: chan_we falls before the write cycle
    // ------------------------------------------------------------------------
    for (int lag = 1; lag <= 2; lag++) begin
      @(negedge clk);
      chan_req = 1'b1;
      chan_we = 1'b1;
      chan_slot = 8'(t_increment);
      @(posedge clk);
      #1;
      check(dut.access_read_q == 1'b1, "withdrawn write granted");
      repeat (lag - 1) @(posedge clk);
      @(negedge clk);
      chan_we = 1'b0;
      while (!chan_ack) begin
        @(posedge clk);
      end
      chan_req <= 1'b0;
      @(negedge clk);
      check(context_word(t_increment) == model_word(t_increment),
            $sformatf("write withdrawn %0d cycles after its grant was made: context %h", lag, context_word(t_increment)));
    end

    // ------------------------------------------------------------------------
    // Random frames against the model
    // ------------------------------------------------------------------------
    for (int frame = 0; frame < 240; frame++) begin
      for (int t = 0; t < 192; t++) begin
        int draw;
        if (frame == 0 || $urandom_range(0, 7) == 0) begin
          behaviour[t] = $urandom_range(0, 5);
          if (t >= 64 && $urandom_range(0, 1) == 0) begin
            behaviour[t] = 3;
          end
          fixed_value[t] = $urandom_range(0, 782);
        end
        draw = $urandom_range(0, 99);
        case (behaviour[t])
          0: begin
            if (draw < 88) begin
              capture[t] = normal(m_pointer[t]);
            end else if (draw < 93) begin
              capture[t] = increment(m_pointer[t]);
            end else if (draw < 98) begin
              capture[t] = decrement(m_pointer[t]);
            end else begin
              capture[t] = new_data($urandom_range(0, 782));
            end
          end
          1: begin
            capture[t] = draw < 95 ? ALL_ONES_WORD : 16'($urandom);
          end
          2: begin
            capture[t] = draw < 90 ? INVALID_WORD : normal(m_pointer[t]);
          end
          3: begin
            if (draw < 90) begin
              capture[t] = CONC_WORD;
            end else if (draw < 95) begin
              capture[t] = INVALID_WORD;
            end else begin
              capture[t] = ALL_ONES_WORD;
            end
          end
          4: begin
            capture[t] = draw < 90 ? normal(fixed_value[t]) : new_data(fixed_value[t]);
          end
          default: begin
            capture[t] = 16'($urandom);
          end
        endcase
        flag[t] = $urandom_range(0, 19) == 0;
      end
      leak_cap = 2'($urandom_range(0, 3));
      force_ais = $urandom_range(0, 9) == 0;
      slot_order = 1'($urandom_range(0, 1));
      run_frame();
    end
    for (int s = 0; s < 6; s++) begin
      $display("transitions from %0d: %0d %0d %0d %0d %0d %0d", s, m_transitions[s][0], m_transitions[s][1], m_transitions[s][2], m_transitions[s][3], m_transitions[s][4], m_transitions[s][5]);
    end
    $display("slave justifications %0d", m_slave_events);

    // ------------------------------------------------------------------------
    // Core reset in the middle of a loop, then a frame from the defaults
    // ------------------------------------------------------------------------
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (150) @(negedge clk);
    rst_n = 1'b0;
    #1;
    check(!busy && !init_done && !cap_wr_en && !chan_ack, "outputs in reset");
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    model_reset();
    while (!init_done) begin
      @(posedge clk);
      check(!cap_wr_en && !busy, "loop activity during initialization");
    end
    @(negedge clk);
    for (int t = 0; t < 192; t++) begin
      check(context_word(t) == model_word(t), $sformatf("context %0d after reset: %h", t, context_word(t)));
      capture[t] = normal(base_value(t));
    end
    take_results();
    run_frame();

    $display("FIGURE loop_cycles %0d", finish_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // The pointer wrap channels are set to 782 and 0 through their contexts
  task automatic force_top_bottom();
    logic [63:0] word;
    word = context_word(t_top);
    word[9:0] = 10'd782;
    dut.u_context_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[t_top] = word;
    word = context_word(t_bottom);
    word[9:0] = 10'd0;
    dut.u_context_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[t_bottom] = word;
  endtask

  // Watchdog
  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
