// ============================================================================
// ppd_lane_loop_tb.sv
// Unit testbench of the ppd_lane context loop
// ============================================================================

`timescale 1ns/1ps

module ppd_lane_loop_tb;

  // States and actions
  localparam int LOP  = 0;
  localparam int NORM = 1;
  localparam int AIS  = 2;
  localparam int CONC = 3;

  localparam int NONE      = 0;
  localparam int INCREMENT = 1;
  localparam int DECREMENT = 2;
  localparam int ALL_ONES  = 3;

  // Frame kinds of the line
  localparam int SEND_NORMAL = 0;
  localparam int SEND_INC    = 1;
  localparam int SEND_DEC    = 2;
  localparam int SEND_AIS    = 3;
  localparam int SEND_NDF    = 4;
  localparam int SEND_CONC   = 5;

  localparam int FRAMES      = 4200;
  localparam int FRAMES_MAX  = 32767;

  // ==========================================================================
  // Clock, reset and the unit
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        start = 1'b0;
  logic        force_ais = 1'b0;
  logic        slot_order = 1'b0;
  logic [7:0]  cap_rd_slot;
  logic [15:0] cap_rd_data;
  logic        cap_rd_flag;
  logic        cap_wr_en;
  logic [7:0]  cap_wr_slot;
  logic [16:0] cap_wr_data;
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

  ppd_lane_loop dut (.*);

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors = errors + 1;
      if (errors <= 20) begin
        $display("ERROR: %s", message);
      end
    end
  endtask

  // ==========================================================================
  // Spread plan of the bench, as model/ppd_model.py SpreadPlan
  // ==========================================================================

  typedef struct {
    int backlog;
    int since;
    int period;
    int candidate;
    int direction;
    int rate_leaks;
    int phase;
  } plan_t;

  function automatic plan_t plan_default();
    plan_t plan;
    plan.backlog    = 0;
    plan.since      = FRAMES_MAX;
    plan.period     = 0;
    plan.candidate  = 0;
    plan.direction  = 0;
    plan.rate_leaks = 0;
    plan.phase      = 0;
    return plan;
  endfunction

  function automatic int sign_of(input int value);
    return value > 0 ? 1 : (value < 0 ? -1 : 0);
  endfunction

  function automatic int size_of(input int value);
    return value < 0 ? -value : value;
  endfunction

  // Returns the signed leaks; leaks above 0 lower the backlog
  function automatic int plan_span(inout plan_t plan, input int action, input int frame, input bit renew,
                                   output bit slipped);
    int step;
    int interval;
    int difference;
    int limit;
    int after_s;
    int backlog;
    int sign;
    int leaks;
    bit along;
    step = action == INCREMENT ? 1 : (action == DECREMENT ? -1 : 0);
    plan.since = plan.since + 1 > FRAMES_MAX ? FRAMES_MAX : plan.since + 1;
    if (renew) begin
      plan.since      = FRAMES_MAX;
      plan.period     = 0;
      plan.candidate  = 0;
      plan.rate_leaks = 0;
      plan.phase      = 0;
    end

    // Justification
    slipped = 1'b0;
    if (step != 0) begin
      if (size_of(plan.backlog + 8 * step) > 32) begin
        slipped = 1'b1;
      end else begin
        plan.backlog = plan.backlog + 8 * step;
        interval = plan.since;
        if (step != plan.direction) begin
          plan.period    = 0;
          plan.candidate = 0;
          plan.direction = step;
        end else if (interval < 32) begin
        end else if (interval > 16383) begin
          plan.period    = 0;
          plan.candidate = 0;
        end else if (plan.period == 0) begin
          if (plan.candidate != 0 && 8 * size_of(interval - plan.candidate) <= plan.candidate) begin
            plan.period = (interval + plan.candidate) * 32;
            plan.phase  = 0;
          end else begin
            plan.candidate = interval;
          end
        end else begin
          difference = interval * 64 - plan.period;
          if (difference >= 0) begin
            plan.period = plan.period + ((difference + 32) >> 6);
          end else begin
            plan.period = plan.period - ((32 - difference) >> 6);
          end
        end
        plan.since      = 0;
        plan.rate_leaks = 0;
      end
    end

    // Timeout
    limit = 5 * plan.period < FRAMES_MAX * 64 ? 5 * plan.period : FRAMES_MAX * 64;
    if (plan.period != 0 && plan.since * 64 >= limit) begin
      plan.period    = 0;
      plan.candidate = 0;
    end
    after_s = plan.backlog;
    backlog = after_s;

    // Rate
    if (plan.period != 0) begin
      plan.phase = plan.phase + 512;
      if (plan.phase >= plan.period) begin
        plan.phase = plan.phase - plan.period;
        if (plan.rate_leaks < 32) begin
          plan.rate_leaks = plan.rate_leaks + 1;
          backlog = backlog - plan.direction;
        end
      end
    end

    // Centring
    sign = sign_of(backlog);
    if (plan.period == 0) begin
      if (sign != 0 && frame % 2048 == 0) begin
        backlog = backlog - sign;
      end
    end else if (size_of(backlog) > 16) begin
      along = sign == plan.direction;
      if (frame % (along ? 512 : 2048) == 0) begin
        backlog = backlog - sign;
      end
    end

    // Range
    while (size_of(backlog) > 24) begin
      backlog = backlog - sign_of(backlog);
    end

    leaks = after_s - backlog;
    leaks = leaks > 8 ? 8 : (leaks < -8 ? -8 : leaks);
    plan.backlog = after_s - leaks;
    return leaks;
  endfunction

  // ==========================================================================
  // Line and pointer interpreter of the bench (the states that the cases use)
  // ==========================================================================

  int   kind [192];
  int   ndf_value [192];
  int   sent [192];
  int   state [192];
  int   pointer [192];
  int   candidate [192];
  int   candidate_count [192];
  int   ais_count [192];
  int   conc_count [192];
  int   burst [192];
  int   slips [192];
  bit   missed [192];
  plan_t plans [192];

  function automatic logic [15:0] pointer_word(input int value, input bit ndf);
    logic [9:0] bits;
    bits = 10'(value);
    return {ndf ? 4'b1001 : 4'b0110, 2'b10, bits};
  endfunction

  // Returns the action; event 1 is a new pointer
  function automatic int interpret(input int slot, output bit renew);
    int action;
    action = NONE;
    renew = 1'b0;
    if (kind[slot] != SEND_AIS) begin
      ais_count[slot] = 0;
    end
    if (kind[slot] != SEND_CONC) begin
      conc_count[slot] = 0;
    end
    case (kind[slot])
      SEND_AIS: begin
        ais_count[slot] = ais_count[slot] + 1;
        if (ais_count[slot] == 3 && state[slot] != AIS) begin
          state[slot] = AIS;
          ais_count[slot] = 0;
        end
      end
      SEND_CONC: begin
        conc_count[slot] = conc_count[slot] + 1;
        if (conc_count[slot] == 3 && state[slot] != CONC) begin
          state[slot] = CONC;
          conc_count[slot] = 0;
        end
      end
      SEND_NDF: begin
        if (state[slot] == NORM || state[slot] == AIS) begin
          state[slot] = NORM;
          pointer[slot] = ndf_value[slot];
          renew = 1'b1;
        end
      end
      SEND_INC: begin
        if (state[slot] == NORM) begin
          pointer[slot] = pointer[slot] + 1;
          action = INCREMENT;
        end
      end
      SEND_DEC: begin
        if (state[slot] == NORM) begin
          pointer[slot] = pointer[slot] - 1;
          action = DECREMENT;
        end
      end
      default: begin
        if (state[slot] != NORM) begin
          if (candidate_count[slot] > 0 && candidate[slot] == sent[slot]) begin
            candidate_count[slot] = candidate_count[slot] + 1;
          end else begin
            candidate[slot] = sent[slot];
            candidate_count[slot] = 1;
          end
          if (candidate_count[slot] == 3) begin
            state[slot] = NORM;
            pointer[slot] = sent[slot];
            candidate_count[slot] = 0;
            renew = 1'b1;
          end
        end
      end
    endcase
    if (kind[slot] != SEND_NORMAL) begin
      candidate_count[slot] = 0;
    end
    return action;
  endfunction

  function automatic logic [15:0] line_word(input int slot);
    case (kind[slot])
      SEND_AIS:  return 16'hFFFF;
      SEND_CONC: return {4'b1001, 2'b10, 10'h3FF};
      SEND_NDF:  return pointer_word(ndf_value[slot], 1'b1);
      SEND_INC:  return pointer_word(sent[slot], 1'b0) ^ 16'h02AA;
      SEND_DEC:  return pointer_word(sent[slot], 1'b0) ^ 16'h0155;
      default:   return pointer_word(sent[slot], 1'b0);
    endcase
  endfunction

  // ==========================================================================
  // Expected writes of one loop
  // ==========================================================================

  logic [16:0] expect_result [192];
  int          expect_state [192];
  int          expect_pointer [192];
  int          loop_slot [192];

  function automatic int result_of(input int leaks, input int action, input int j1);
    int size;
    size = size_of(leaks);
    return (leaks < 0 ? 1 << 16 : 0) | size << 12 | action << 10 | j1;
  endfunction

  task automatic expect_loop(input int frame);
    bit    master_norm;
    int    master_action;
    int    master_j1;
    int    master_leaks;
    int    master_backlog;
    plan_t master_plan;
    plan_t span_plan;
    for (int step = 0; step < 192; step++) begin
      int slot;
      int action;
      int final_action;
      int leaks;
      int start_backlog;
      bit renew;
      bit slipped;
      bit recent;
      bit follow;
      bit forced;
      slot = loop_slot[step];
      forced = step >= force_step ? force_after : force_ais;
      action = interpret(slot, renew);
      if (missed[slot]) begin
        plans[slot] = plan_default();
      end
      start_backlog = plans[slot].backlog;
      recent = plans[slot].since < 3;
      follow = state[slot] == CONC && master_norm && !forced;

      // Justification of a member is its master's
      if (state[slot] == CONC && master_norm) begin
        action = master_action;
      end
      if ((action == INCREMENT || action == DECREMENT) && recent && burst[slot] < 15) begin
        burst[slot] = burst[slot] + 1;
      end

      if (state[slot] == NORM && !forced) begin
        span_plan = plans[slot];
        leaks = plan_span(span_plan, action, frame, renew, slipped);
        plans[slot] = span_plan;
        final_action = action;
        if (slipped) begin
          final_action = NONE;
          slips[slot] = slips[slot] + 1;
        end
        expect_result[slot] = 17'(result_of(leaks, final_action, pointer[slot]));
      end else if (follow) begin
        final_action = action;
        if ((action == INCREMENT || action == DECREMENT)
            && size_of(start_backlog + (action == INCREMENT ? 8 : -8)) > 32) begin
          final_action = NONE;
          slips[slot] = slips[slot] + 1;
        end
        plans[slot] = master_plan;
        if (start_backlog != master_backlog) begin
          expect_result[slot] = 17'((ALL_ONES << 10) | (master_plan.backlog & 8'h7F));
        end else begin
          expect_result[slot] = 17'(result_of(master_leaks, final_action, master_j1));
        end
      end else begin
        plans[slot] = plan_default();
        expect_result[slot] = 17'(ALL_ONES << 10);
      end
      expect_state[slot] = state[slot];
      expect_pointer[slot] = pointer[slot];

      if (state[slot] != CONC) begin
        master_norm    = state[slot] == NORM;
        master_action  = action;
        master_j1      = pointer[slot];
        master_backlog = start_backlog;
        master_plan    = plans[slot];
        master_leaks   = (expect_result[slot] >> 12) & 15;
        master_leaks   = expect_result[slot][16] ? -master_leaks : master_leaks;
      end
    end
  endtask

  // ==========================================================================
  // Loop run
  // ==========================================================================

  logic [15:0] capture [192];
  bit          flag_read [192];
  logic [7:0]  read_slot_q;
  int          cycle = 0;
  int          start_cycle = 0;
  int          last_write_cycle = 0;
  int          writes = 0;
  int          slip_pulses = 0;

  // CONFIG writes during a loop: force_ais from step force_step on, and
  // slot_order set and cleared again before the next start
  int          force_step = 192;
  bit          force_after = 1'b0;
  bit          order_write = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    read_slot_q <= cap_rd_slot;
    cap_rd_data <= capture[read_slot_q];
    cap_rd_flag <= missed[read_slot_q];
    if (slip_alarm) begin
      slip_pulses = slip_pulses + 1;
    end
  end

  function automatic int field_frames(input logic [63:0] word);
    return int'({word[55:54], word[49:42], word[37:33]});
  endfunction

  function automatic int signed_backlog(input logic [6:0] bits);
    return bits[6] ? int'(bits) - 128 : int'(bits);
  endfunction

  // Every write of the loop against the bench
  always @(posedge clk) begin
    if (dut.write_request_q && rst_n) begin
      int slot;
      logic [63:0] context_word;
      logic [47:0] plan_word;
      int period_field;
      plan_t expected;
      slot = int'(dut.write_slot_q);
      context_word = dut.write_context_q;
      plan_word = dut.write_plan_q;
      period_field = plans[slot].period != 0 ? plans[slot].period : plans[slot].candidate;
      writes = writes + 1;
      last_write_cycle = cycle;
      check(dut.write_result_q == expect_result[slot],
            $sformatf("slot %0d result %05h, expected %05h", slot, dut.write_result_q, expect_result[slot]));
      check(int'(context_word[12:10]) == expect_state[slot] && int'(context_word[9:0]) == expect_pointer[slot],
            $sformatf("slot %0d state %0d pointer %0d, expected %0d %0d", slot, context_word[12:10],
                      context_word[9:0], expect_state[slot], expect_pointer[slot]));
      check(int'(context_word[41:38]) == burst[slot] && int'(context_word[53:50]) == slips[slot],
            $sformatf("slot %0d burst %0d slips %0d, expected %0d %0d", slot, context_word[41:38],
                      context_word[53:50], burst[slot], slips[slot]));
      expected = plans[slot];
      check(signed_backlog(plan_word[6:0]) == expected.backlog,
            $sformatf("slot %0d backlog %0d, expected %0d", slot, signed_backlog(plan_word[6:0]), expected.backlog));
      check(field_frames(context_word) == expected.since,
            $sformatf("slot %0d E %0d, expected %0d", slot, field_frames(context_word), expected.since));
      check(plan_word[27] == (expected.period != 0) && int'(plan_word[26:7]) == period_field,
            $sformatf("slot %0d estimate %0d P %0d, expected %0d", slot, plan_word[27], plan_word[26:7], period_field));
      check(context_word[62] == (expected.direction < 0),
            $sformatf("slot %0d s %0d, expected direction %0d", slot, context_word[62], expected.direction));
      check(int'(context_word[61:56]) == expected.rate_leaks,
            $sformatf("slot %0d n %0d, expected %0d", slot, context_word[61:56], expected.rate_leaks));
      check(int'(plan_word[47:28]) == expected.phase,
            $sformatf("slot %0d R %0d, expected %0d", slot, plan_word[47:28], expected.phase));
    end
  end

  // The loop finds a new pointer from the interpreter's outputs; the
  // interpreter's own event, a cycle earlier, must agree.
  logic new_pointer_q;

  always @(posedge clk) begin
    new_pointer_q <= dut.u_pointer.new_pointer;
    if (dut.stage2_valid_q) begin
      check(dut.renew == new_pointer_q, $sformatf("new pointer found %0d, interpreter %0d", dut.renew, new_pointer_q));
    end
  end

  task automatic run_loop(input int frame);
    for (int slot = 0; slot < 192; slot++) begin
      capture[slot] = line_word(slot);
      case (kind[slot])
        SEND_INC: sent[slot] = sent[slot] + 1;
        SEND_DEC: sent[slot] = sent[slot] - 1;
        SEND_NDF: sent[slot] = ndf_value[slot];
        default: begin
        end
      endcase
    end
    expect_loop(frame);
    writes = 0;
    @(negedge clk);
    start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    fork
      config_writes();
    join_none
    wait (!busy);
    @(negedge clk);
    disable fork;
    slot_order = 1'b0;
    check(writes == 192, $sformatf("frame %0d: %0d writes", frame, writes));
    for (int slot = 0; slot < 192; slot++) begin
      kind[slot] = SEND_NORMAL;
      missed[slot] = 1'b0;
    end
  endtask

  // A force_ais write lands in the read cycle of step force_step + 1, so
  // every step read after it must see it. Step force_step, read two cycles
  // earlier, reaches its stage 2 after the write and sees it too, which the
  // interface leaves free.
  task automatic config_writes();
    if (order_write) begin
      wait_read(48);
      slot_order = 1'b1;
    end
    if (force_step < 192) begin
      wait_read(force_step + 1);
      force_ais = force_after;
    end
  endtask

  task automatic wait_read(input int step);
    do begin
      @(negedge clk);
    end while (!(dut.read_request_q && dut.read_slot_q == 8'(slot_of_step(step))));
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // Loop step i visits slot 64 (i mod 3) + i div 3 in the single-stage order
  function automatic int slot_of_step(input int step);
    return 64 * (step % 3) + step / 3;
  endfunction

  localparam int SINGLE   = 0;
  localparam int BURST    = 3;
  localparam int PERIODIC = 6;
  localparam int RESTART  = 9;
  localparam int EDGE     = 12;
  localparam int MASTER   = 15;
  localparam int MEMBER   = 16;
  localparam int JOINING  = 17;
  localparam int DOWN     = 18;
  localparam int MISSED   = 21;

  task automatic schedule(input int frame);
    // Single increment, then its drain of one bit every 2,048 frames
    if (frame == 10) kind[slot_of_step(SINGLE)] = SEND_INC;

    // Burst of four increments, four frames apart: the range step
    if (frame >= 10 && frame <= 22 && frame % 4 == 2) kind[slot_of_step(BURST)] = SEND_INC;

    // Periodic increments every 300 frames: the estimate is confirmed at the
    // third, then the rate leaks run
    if (frame >= 10 && (frame - 10) % 300 == 0) kind[slot_of_step(PERIODIC)] = SEND_INC;

    // Two increments, AIS from frame 100, a new data flag at 110
    if (frame == 10 || frame == 50) kind[slot_of_step(RESTART)] = SEND_INC;
    if (frame >= 100 && frame < 110) kind[slot_of_step(RESTART)] = SEND_AIS;
    if (frame == 110) begin
      kind[slot_of_step(RESTART)] = SEND_NDF;
      ndf_value[slot_of_step(RESTART)] = 400;
    end

    // An increment against a backlog forced to 28 bits slips
    if (frame == 30) kind[slot_of_step(EDGE)] = SEND_INC;

    // Concatenated group: a master and a member from the start, a third
    // channel that joins at frame 202 after its own increment
    if (frame == 10 || frame == 310 || frame == 610 || frame == 910) kind[slot_of_step(MASTER)] = SEND_DEC;
    if (frame < 3 || frame >= 200) kind[slot_of_step(JOINING)] = SEND_CONC;
    if (frame == 40) kind[slot_of_step(JOINING)] = SEND_INC;
    kind[slot_of_step(MEMBER)] = SEND_CONC;

    // Decrement bursts in the other direction
    if (frame >= 12 && frame <= 20 && frame % 4 == 0) kind[slot_of_step(DOWN)] = SEND_DEC;
    if (frame >= 2000 && frame <= 2008 && frame % 4 == 0) kind[slot_of_step(DOWN)] = SEND_INC;

    // A result missing at X after an increment
    if (frame == 10) kind[slot_of_step(MISSED)] = SEND_INC;
    if (frame == 20) missed[slot_of_step(MISSED)] = 1'b1;
  endtask

  // Plan state forced into the macros before a loop
  task automatic force_plan(input int slot, input int backlog, input int period, input int direction, input int since);
    logic [47:0] plan_word;
    logic [63:0] context_word;
    logic [14:0] frames;
    plan_word = {20'd0, 1'b1, 20'(period), 7'(backlog)};
    frames = 15'(since);
    context_word = dut.u_context_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[slot];
    context_word[37:33] = frames[4:0];
    context_word[49:42] = frames[12:5];
    context_word[55:54] = frames[14:13];
    context_word[62] = direction < 0;
    dut.u_plan_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[slot] = plan_word;
    dut.u_context_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[slot] = context_word;
    plans[slot].backlog = backlog;
    plans[slot].period = period;
    plans[slot].candidate = 0;
    plans[slot].direction = direction;
    plans[slot].since = since;
    plans[slot].phase = 0;
  endtask

  // ==========================================================================
  // Figures of the cases, from model/ppd_model.py SpreadPlan run on them
  // ==========================================================================

  // Plan state as the loop wrote it: backlog, P and E
  int seen_backlog [string];
  int seen_period [string];
  int seen_frames [string];

  task automatic note(input string name, input int slot);
    logic [47:0] plan_word;
    logic [63:0] context_word;
    plan_word = dut.u_plan_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[slot];
    context_word = dut.u_context_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[slot];
    seen_backlog[name] = signed_backlog(plan_word[6:0]);
    seen_period[name] = plan_word[27] ? int'(plan_word[26:7]) : 0;
    seen_frames[name] = field_frames(context_word);
  endtask

  task automatic expect_figure(input string name, input int backlog, input int period, input int frames);
    check(seen_backlog[name] == backlog && seen_period[name] == period && seen_frames[name] == frames,
          $sformatf("%s: b %0d P %0d E %0d, the model gives %0d %0d %0d", name, seen_backlog[name],
                    seen_period[name], seen_frames[name], backlog, period, frames));
    $display("%-16s b %3d  P %6d  E %5d", name, seen_backlog[name], seen_period[name], seen_frames[name]);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    int loop_cycles;
    for (int step = 0; step < 192; step++) begin
      loop_slot[step] = slot_of_step(step);
    end
    for (int slot = 0; slot < 192; slot++) begin
      kind[slot] = SEND_NORMAL;
      sent[slot] = 100 + slot;
      state[slot] = LOP;
      pointer[slot] = 0;
      candidate[slot] = 0;
      candidate_count[slot] = 0;
      ais_count[slot] = 0;
      conc_count[slot] = 0;
      burst[slot] = 0;
      slips[slot] = 0;
      missed[slot] = 1'b0;
      plans[slot] = plan_default();
      capture[slot] = 16'd0;
    end

    // The reset falls before the first clock edge, as the synchronizer's
    // output does, so that it acts from any start state
    #1;
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    wait (init_done);

    for (int frame = 0; frame < FRAMES; frame++) begin
      schedule(frame);
      if (frame == 30) begin
        force_plan(slot_of_step(EDGE), 28, 272 << 6, 1, 100);
      end
      force_ais   = frame >= FRAMES - 2;
      force_step  = 192;
      order_write = frame == FRAMES - 3;
      if (frame == FRAMES - 3) begin
        force_step  = 95;
        force_after = 1'b1;
      end
      if (frame == FRAMES - 2) begin
        force_step  = 129;
        force_after = 1'b0;
      end
      run_loop(frame);
      if (frame == 0) begin
        loop_cycles = last_write_cycle - start_cycle;
      end
      case (frame)
        10:   note("single", slot_of_step(SINGLE));
        22:   note("burst", slot_of_step(BURST));
        30:   note("edge slip", slot_of_step(EDGE));
        310:  note("periodic second", slot_of_step(PERIODIC));
        610:  note("periodic third", slot_of_step(PERIODIC));
        1210: note("periodic fifth", slot_of_step(PERIODIC));
        2047: note("single waits", slot_of_step(SINGLE));
        2048: note("single drains", slot_of_step(SINGLE));
        default: begin
        end
      endcase
    end

    $display("loop: start to last write %0d cycles", loop_cycles);
    expect_figure("single", 8, 0, 0);
    expect_figure("single waits", 8, 0, 2037);
    expect_figure("single drains", 7, 0, 2038);
    expect_figure("burst", 24, 0, 0);
    expect_figure("periodic second", 16, 0, 0);
    expect_figure("periodic third", 24, 19200, 0);
    expect_figure("periodic fifth", 23, 19200, 0);
    expect_figure("edge slip", 24, 17408, 101);
    check(slips[slot_of_step(EDGE)] == 1 && slip_pulses == 1,
          $sformatf("edge: %0d slips, %0d SLIP pulses, expected 1 and 1", slips[slot_of_step(EDGE)], slip_pulses));

    // CHAN_STATUS write withdrawn after its grant, then one held to the end
    begin
      logic [63:0] kept;
      int          slot;
      slot = slot_of_step(EDGE);
      kept = dut.u_context_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[slot];
      check(kept[53:50] != 4'd0, "edge slot has no slip count to clear");
      for (int held = 0; held < 2; held++) begin
        @(negedge clk);
        chan_req = 1'b1;
        chan_we = 1'b1;
        chan_slot = 8'(slot);
        @(posedge clk);
        #1;
        check(dut.access_read_q == 1'b1, "status write granted");
        @(negedge clk);
        chan_we = 1'(held);
        while (!chan_ack) begin
          @(posedge clk);
        end
        chan_req <= 1'b0;
        @(negedge clk);
        if (held == 0) begin
          check(dut.u_context_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[slot] == kept,
                "status write withdrawn after its grant was made");
        end else begin
          kept[41:38] = 4'd0;
          kept[53:50] = 4'd0;
          check(dut.u_context_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[slot] == kept,
                "status write did not clear exactly the burst and slip counts");
        end
      end
    end

    $display("FIGURE loop_cycles %0d", loop_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
