// ============================================================================
// ppd_spread_planner.sv
// Spread leak plan of one channel per step
// ============================================================================

module ppd_spread_planner (
  input  logic        clk,
  // plan state as read, with the missed flag of the last X
  input  logic        missed,
  input  logic [6:0]  backlog,
  input  logic [14:0] frames,
  input  logic        estimate,
  input  logic [19:0] period,
  input  logic        direction,
  input  logic [5:0]  rate_leaks,
  input  logic [19:0] phase,
  input  logic [10:0] frame_number,
  // two cycles later: the action and a new pointer
  input  logic [1:0]  action,
  input  logic        renew,
  output logic [1:0]  final_action,
  output logic        slip,
  output logic        recent,
  output logic [6:0]  start_backlog,
  // four cycles after the state
  output logic [6:0]  next_backlog,
  output logic [14:0] next_frames,
  output logic        next_estimate,
  output logic [19:0] next_period,
  output logic        next_direction,
  output logic [5:0]  next_rate_leaks,
  output logic [19:0] next_phase,
  output logic [3:0]  leak_count,
  output logic        leak_raise
);

  // Actions
  localparam logic [1:0] ACTION_NONE      = 2'd0;
  localparam logic [1:0] ACTION_INCREMENT = 2'd1;
  localparam logic [1:0] ACTION_DECREMENT = 2'd2;
  localparam logic [1:0] ACTION_AIS       = 2'd3;

  localparam logic [14:0] FRAMES_MAX      = 15'd32767;
  localparam logic [14:0] SHORT_INTERVAL  = 15'd32;
  localparam logic [14:0] LONG_INTERVAL   = 15'd16383;
  localparam logic [20:0] PHASE_STEP      = 21'd512;
  localparam logic [5:0]  RATE_LEAKS_MAX  = 6'd32;
  localparam logic [7:0]  CENTRE_BAND     = 8'd16;
  localparam logic [7:0]  BACKLOG_AT_X    = 8'd24;
  localparam logic [7:0]  SPAN_LEAKS      = 8'd8;
  localparam logic [7:0]  BACKLOG_RANGE   = 8'd32;

  // ==========================================================================
  // Stage 0: state after a missing result, interval and its differences
  // ==========================================================================

  // A result missing at X centred the channel, which restarts the plan.
  logic [6:0]  backlog_0;
  logic [14:0] frames_0;
  logic        estimate_0;
  logic [19:0] period_0;
  logic [13:0] candidate_0;
  logic        direction_0;
  logic [5:0]  rate_leaks_0;
  logic [19:0] phase_0;
  logic [14:0] interval_0;
  logic [16:0] candidate_distance_0;
  logic [22:0] timeout_0;

  assign backlog_0    = missed ? 7'd0 : backlog;
  assign frames_0     = missed ? FRAMES_MAX : frames;
  assign estimate_0   = !missed && estimate;
  assign period_0     = estimate_0 ? period : 20'd0;
  assign candidate_0  = (missed || estimate) ? 14'd0 : period[13:0];
  assign direction_0  = !missed && direction;
  assign rate_leaks_0 = missed ? 6'd0 : rate_leaks;
  assign phase_0      = missed ? 20'd0 : phase;

  assign interval_0           = frames_0 == FRAMES_MAX ? FRAMES_MAX : frames_0 + 15'd1;
  assign candidate_distance_0 = {2'b00, frames_0} + 17'd1 - {3'b000, candidate_0};
  assign timeout_0            = {1'b0, period_0, 2'b00} + {3'b000, period_0};

  logic [6:0]  backlog_1;
  logic        estimate_1;
  logic [19:0] period_1;
  logic [13:0] candidate_1;
  logic        direction_1;
  logic [5:0]  rate_leaks_1;
  logic [19:0] phase_1;
  logic [20:0] phase_step_1;
  logic [14:0] interval_1;
  logic        short_1;
  logic        recent_1;
  logic        long_1;
  logic [16:0] candidate_distance_1;
  logic [22:0] timeout_1;

  always_ff @(posedge clk) begin
    backlog_1            <= backlog_0;
    estimate_1           <= estimate_0;
    period_1             <= period_0;
    candidate_1          <= candidate_0;
    direction_1          <= direction_0;
    rate_leaks_1         <= rate_leaks_0;
    phase_1              <= phase_0;
    phase_step_1         <= {1'b0, phase_0} + PHASE_STEP;
    interval_1           <= interval_0;
    short_1              <= frames_0 < SHORT_INTERVAL - 15'd1;
    recent_1             <= frames_0 < 15'd3;
    long_1               <= frames_0 >= LONG_INTERVAL;
    candidate_distance_1 <= candidate_distance_0;
    timeout_1            <= timeout_0;
  end

  // ==========================================================================
  // Stage 1: estimate candidates
  // ==========================================================================

  // Two intervals agree when 8 |I - C| <= C
  logic [16:0] distance;
  logic        agree;

  assign distance = candidate_distance_1[16] ? 17'd0 - candidate_distance_1 : candidate_distance_1;
  assign agree    = candidate_1 != 14'd0 && {distance, 3'b000} <= {6'd0, candidate_1};

  // P + round((64 I - P) / 64), halves away from zero, without a divider:
  // P - (P >> 6) + I, less one when the fraction exceeds 31, or 32 when
  // 64 I >= P.
  logic [13:0] period_whole;
  logic [5:0]  period_fraction;
  logic        interval_above;
  logic        borrow;
  logic [19:0] period_moved;

  assign period_whole    = period_1[19:6];
  assign period_fraction = period_1[5:0];
  assign interval_above  = {1'b0, interval_1} > {2'b00, period_whole}
                        || ({1'b0, interval_1} == {2'b00, period_whole} && period_fraction == 6'd0);
  assign borrow          = period_fraction[5] && (!interval_above || period_fraction[4:0] != 5'd0);
  assign period_moved    = period_1 - {6'd0, period_whole} + {5'd0, interval_1} - {19'd0, borrow};

  // Timeout: E reaching 5 P, or 32,767
  logic        timeout;

  assign timeout = estimate_1 && (interval_1 == FRAMES_MAX || {2'b00, interval_1, 6'd0} >= timeout_1);

  logic [6:0]  backlog_2;
  logic        estimate_2;
  logic [19:0] period_2;
  logic [13:0] candidate_2;
  logic        direction_2;
  logic [5:0]  rate_leaks_2;
  logic [19:0] phase_2;
  logic [20:0] phase_step_2;
  logic [14:0] interval_2;
  logic        short_2;
  logic        recent_2;
  logic        long_2;
  logic        agree_2;
  logic [19:0] period_mean_2;
  logic [19:0] period_moved_2;
  logic        timeout_2;

  always_ff @(posedge clk) begin
    backlog_2      <= backlog_1;
    estimate_2     <= estimate_1;
    period_2       <= period_1;
    candidate_2    <= candidate_1;
    direction_2    <= direction_1;
    rate_leaks_2   <= rate_leaks_1;
    phase_2        <= phase_1;
    phase_step_2   <= phase_step_1;
    interval_2     <= interval_1;
    short_2        <= short_1;
    recent_2       <= recent_1;
    long_2         <= long_1;
    agree_2        <= agree;
    period_mean_2  <= {{1'b0, interval_1[13:0]} + {1'b0, candidate_1}, 5'd0};
    period_moved_2 <= period_moved;
    timeout_2      <= timeout;
  end

  assign start_backlog = backlog_2;
  assign recent        = recent_2;

  // ==========================================================================
  // Stage 2: slip decision and plan by action
  // ==========================================================================

  // A justification that would take the backlog past 32 bits is refused
  logic [7:0]  stepped;
  logic [7:0]  stepped_size;
  logic        justified;
  logic        step_down;
  logic        turned;

  assign stepped      = action == ACTION_DECREMENT ? {backlog_2[6], backlog_2} - 8'd8 : {backlog_2[6], backlog_2} + 8'd8;
  assign stepped_size = stepped[7] ? 8'd0 - stepped : stepped;
  assign slip         = (action == ACTION_INCREMENT || action == ACTION_DECREMENT) && stepped_size > BACKLOG_RANGE;
  assign final_action = slip ? ACTION_NONE : action;
  assign justified    = final_action == ACTION_INCREMENT || final_action == ACTION_DECREMENT;
  assign step_down    = final_action == ACTION_DECREMENT;
  assign turned       = direction_2 != step_down;

  // Rate phase against the kept and the moved estimate
  logic        phase_over_kept;
  logic        phase_over_moved;
  logic [19:0] phase_less_kept;
  logic [19:0] phase_less_moved;

  assign phase_over_kept  = phase_step_2 >= {1'b0, period_2};
  assign phase_over_moved = phase_step_2 >= {1'b0, period_moved_2};
  assign phase_less_kept  = phase_step_2[19:0] - period_2;
  assign phase_less_moved = phase_step_2[19:0] - period_moved_2;

  logic [7:0]  after_s;
  logic [14:0] frames_s;
  logic        estimate_s;
  logic [19:0] period_s;
  logic        direction_s;
  logic [5:0]  rate_leaks_s;
  logic [19:0] phase_s;
  logic        rate_s;

  always_comb begin
    after_s      = {backlog_2[6], backlog_2};
    frames_s     = interval_2;
    estimate_s   = estimate_2 && !timeout_2;
    period_s     = estimate_2 ? (timeout_2 ? 20'd0 : period_2) : {6'd0, candidate_2};
    direction_s  = direction_2;
    rate_leaks_s = rate_leaks_2;
    phase_s      = phase_2;
    rate_s       = 1'b0;
    if (estimate_s) begin
      phase_s = phase_over_kept ? phase_less_kept : phase_step_2[19:0];
      rate_s  = phase_over_kept;
    end

    if (renew) begin
      frames_s     = FRAMES_MAX;
      estimate_s   = 1'b0;
      period_s     = 20'd0;
      rate_leaks_s = 6'd0;
      phase_s      = 20'd0;
      rate_s       = 1'b0;
    end else if (justified) begin
      after_s      = stepped;
      frames_s     = 15'd0;
      direction_s  = step_down;
      rate_leaks_s = 6'd0;
      estimate_s   = estimate_2;
      period_s     = estimate_2 ? period_2 : {6'd0, candidate_2};
      phase_s      = phase_2;
      rate_s       = 1'b0;
      if (turned || long_2) begin
        estimate_s = 1'b0;
        period_s   = 20'd0;
      end else if (short_2) begin
        if (estimate_2) begin
          phase_s = phase_over_kept ? phase_less_kept : phase_step_2[19:0];
          rate_s  = phase_over_kept;
        end
      end else if (!estimate_2) begin
        if (agree_2) begin
          estimate_s = 1'b1;
          period_s   = period_mean_2;
          phase_s    = PHASE_STEP[19:0];
        end else begin
          period_s = {5'd0, interval_2};
        end
      end else begin
        period_s = period_moved_2;
        phase_s  = phase_over_moved ? phase_less_moved : phase_step_2[19:0];
        rate_s   = phase_over_moved;
      end
    end
  end

  logic        clear_3;
  logic [7:0]  after_s_3;
  logic [14:0] frames_3;
  logic        estimate_3;
  logic [19:0] period_3;
  logic        direction_3;
  logic [5:0]  rate_leaks_3;
  logic [19:0] phase_3;
  logic        rate_3;

  always_ff @(posedge clk) begin
    clear_3      <= final_action == ACTION_AIS;
    after_s_3    <= after_s;
    frames_3     <= frames_s;
    estimate_3   <= estimate_s;
    period_3     <= period_s;
    direction_3  <= direction_s;
    rate_leaks_3 <= rate_leaks_s;
    phase_3      <= phase_s;
    rate_3       <= rate_s;
  end

  // ==========================================================================
  // Stage 3: rate, centring and range
  // ==========================================================================

  // Up to 32 rate leaks after a justification, in direction s
  logic       rate_leak;
  logic [7:0] rated;

  assign rate_leak = rate_3 && rate_leaks_3 < RATE_LEAKS_MAX;

  always_comb begin
    rated = after_s_3;
    if (rate_leak) begin
      rated = direction_3 ? after_s_3 + 8'd1 : after_s_3 - 8'd1;
    end
  end

  // Centring on the frame count: every 2,048 frames without an estimate,
  // beyond 16 bits with one, every 512 frames along s
  logic       positive;
  logic       negative;
  logic [7:0] magnitude;
  logic       along;
  logic       drain_frame;
  logic       centre_frame;
  logic       centre;
  logic [7:0] centred;
  logic [7:0] ranged;

  assign positive     = !rated[7] && rated != 8'd0;
  assign negative     = rated[7];
  assign magnitude    = negative ? 8'd0 - rated : rated;
  assign along        = positive ? !direction_3 : direction_3;
  assign drain_frame  = frame_number == 11'd0;
  assign centre_frame = frame_number[8:0] == 9'd0;
  assign centre       = estimate_3 ? magnitude > CENTRE_BAND && (along ? centre_frame : drain_frame)
                                   : drain_frame;

  always_comb begin
    centred = rated;
    if (centre && positive) begin
      centred = rated - 8'd1;
    end else if (centre && negative) begin
      centred = rated + 8'd1;
    end
    ranged = centred;
    if (!centred[7] && centred > BACKLOG_AT_X) begin
      ranged = BACKLOG_AT_X;
    end else if (centred[7] && centred < 8'd0 - BACKLOG_AT_X) begin
      ranged = 8'd0 - BACKLOG_AT_X;
    end
  end

  logic        clear_4;
  logic [7:0]  after_s_4;
  logic [7:0]  ranged_4;
  logic [14:0] frames_4;
  logic        estimate_4;
  logic [19:0] period_4;
  logic        direction_4;
  logic [5:0]  rate_leaks_4;
  logic [19:0] phase_4;

  always_ff @(posedge clk) begin
    clear_4      <= clear_3;
    after_s_4    <= after_s_3;
    ranged_4     <= ranged;
    frames_4     <= frames_3;
    estimate_4   <= estimate_3;
    period_4     <= period_3;
    direction_4  <= direction_3;
    rate_leaks_4 <= rate_leak ? rate_leaks_3 + 6'd1 : rate_leaks_3;
    phase_4      <= phase_3;
  end

  // ==========================================================================
  // Stage 4: leaks of the span, at most 8 in one direction
  // ==========================================================================

  logic [7:0] planned;
  logic [7:0] leaks;

  assign planned = after_s_4 - ranged_4;

  always_comb begin
    leaks = planned;
    if (!planned[7] && planned > SPAN_LEAKS) begin
      leaks = SPAN_LEAKS;
    end else if (planned[7] && planned < 8'd0 - SPAN_LEAKS) begin
      leaks = 8'd0 - SPAN_LEAKS;
    end
  end

  // An AIS result restarts the plan with the channel centred
  always_comb begin
    next_backlog    = after_s_4[6:0] - leaks[6:0];
    next_frames     = frames_4;
    next_estimate   = estimate_4;
    next_period     = period_4;
    next_direction  = direction_4;
    next_rate_leaks = rate_leaks_4;
    next_phase      = phase_4;
    leak_count      = leaks[7] ? 4'd0 - leaks[3:0] : leaks[3:0];
    leak_raise      = leaks[7];
    if (clear_4) begin
      next_backlog    = 7'd0;
      next_frames     = FRAMES_MAX;
      next_estimate   = 1'b0;
      next_period     = 20'd0;
      next_direction  = 1'b0;
      next_rate_leaks = 6'd0;
      next_phase      = 20'd0;
      leak_count      = 4'd0;
      leak_raise      = 1'b0;
    end
  end

endmodule
