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
  // Stage 0: interval and its differences, from the state as read
  // ==========================================================================

  // The state comes from two macros at opposite ends of the loop, so this
  // stage only adds and compares. A missed flag is applied in stage 1, where
  // its fanout stays local.
  logic        missed_1;
  logic [6:0]  backlog_1;
  logic        estimate_1;
  logic [19:0] period_1;
  logic        direction_1;
  logic [5:0]  rate_leaks_1;
  logic [19:0] phase_1;
  logic [20:0] phase_step_1;
  logic [14:0] interval_1;
  logic        short_1;
  logic        recent_1;
  logic        long_1;
  logic [16:0] candidate_distance_1;
  logic [19:0] period_base_1;
  logic [14:0] interval_moved_1;
  logic [22:0] period_five_1;

  // P + round((64 I - P) / 64), halves away from zero, without a divider:
  // P - (P >> 6) + I, less one when the fraction exceeds 31, or 32 when
  // 64 I >= P. Both terms are formed here, so that the moved estimate and
  // the rate phase less it are sums of two and three terms in stage 1: the
  // base P - (P >> 6) from the plan state alone, and the interval less the
  // borrow, which compares E + 1 with P >> 6 and then only selects between
  // E and E + 1. The moved terms are not used from 16,383 frames on, so
  // this interval does not saturate, and the saturation of I keeps its
  // fanout.
  logic [13:0] period_whole;
  logic [5:0]  period_fraction;
  logic        interval_above;
  logic        borrow;

  assign period_whole    = period[19:6];
  assign period_fraction = period[5:0];
  assign interval_above  = period_fraction == 6'd0 ? {1'b0, frames} + 16'd1 >= {2'b00, period_whole}
                                                   : {1'b0, frames} >= {2'b00, period_whole};
  assign borrow          = period_fraction[5] && (!interval_above || period_fraction[4:0] != 5'd0);

  always_ff @(posedge clk) begin
    missed_1             <= missed;
    backlog_1            <= backlog;
    estimate_1           <= estimate;
    period_1             <= period;
    direction_1          <= direction;
    rate_leaks_1         <= rate_leaks;
    phase_1              <= phase;
    phase_step_1         <= {1'b0, phase} + PHASE_STEP;
    interval_1           <= frames == FRAMES_MAX ? FRAMES_MAX : frames + 15'd1;
    short_1              <= frames < SHORT_INTERVAL - 15'd1;
    recent_1             <= frames < 15'd3;
    long_1               <= frames >= LONG_INTERVAL;
    candidate_distance_1 <= {2'b00, frames} + 17'd1 - {3'b000, period[13:0]};
    period_base_1        <= period - {6'd0, period_whole};
    period_five_1        <= {1'b0, period, 2'b00} + {3'b000, period};
    interval_moved_1     <= borrow ? frames : frames + 15'd1;
  end

  // ==========================================================================
  // Stage 1: missed flag, estimate candidates, slip and kept rate phase
  // ==========================================================================

  // A result missing at X centred the channel, which restarts the plan.
  // Period, interval, rate phase step and the differences stay raw: every
  // use of them needs an estimate or a candidate, which the flag clears.
  logic       estimate_kept;
  logic       candidate_valid;
  logic [6:0] backlog_kept;

  assign estimate_kept   = estimate_1 && !missed_1;
  assign candidate_valid = !missed_1 && !estimate_1 && period_1[13:0] != 14'd0;
  assign backlog_kept    = missed_1 ? 7'd0 : backlog_1;

  // Two intervals agree when 8 |I - C| <= C
  logic [16:0] distance;
  logic        agree;

  assign distance = candidate_distance_1[16] ? 17'd0 - candidate_distance_1 : candidate_distance_1;
  assign agree    = candidate_valid && {distance, 3'b000} <= {6'd0, period_1[13:0]};

  // Moved estimate
  logic [19:0] period_moved;

  assign period_moved = period_base_1 + {5'd0, interval_moved_1};

  // Timeout: E reaching 5 P, or 32,767; 5 P is formed in stage 0
  logic [23:0] timeout_margin;
  logic        timeout;

  assign timeout_margin = {3'b000, interval_1, 6'd0} - {1'b0, period_five_1};
  assign timeout        = estimate_kept && (interval_1 == FRAMES_MAX || !timeout_margin[23]);

  // Backlog after either justification and whether it would slip: a
  // justification that would take the backlog past 32 bits is refused
  logic [7:0] stepped_up;
  logic [7:0] stepped_down;
  logic [7:0] size_up;
  logic [7:0] size_down;

  assign stepped_up   = {backlog_kept[6], backlog_kept} + 8'd8;
  assign stepped_down = {backlog_kept[6], backlog_kept} - 8'd8;
  assign size_up      = stepped_up[7] ? 8'd0 - stepped_up : stepped_up;
  assign size_down    = stepped_down[7] ? 8'd0 - stepped_down : stepped_down;

  // Rate phase against the kept estimate, whose sign is the comparison
  logic [21:0] phase_less_kept;

  assign phase_less_kept = {1'b0, phase_step_1} - {2'b00, period_1};

  // Rate phase against the moved estimate, summed here from the terms of
  // the moved estimate. The moved estimate is used only below 16,383
  // frames, where it stays within 20 bits, so the sum is exact.
  logic [21:0] phase_less_moved;

  assign phase_less_moved = {1'b0, phase_step_1} - {2'b00, period_base_1} - {7'd0, interval_moved_1};

  logic [6:0]  backlog_2;
  logic [7:0]  stepped_up_2;
  logic [7:0]  stepped_down_2;
  logic        slip_up_2;
  logic        slip_down_2;
  logic        estimate_2;
  logic [19:0] period_2;
  logic [13:0] candidate_2;
  logic        direction_2;
  logic [5:0]  rate_leaks_2;
  logic [19:0] phase_2;
  logic [20:0] phase_step_2;
  logic [19:0] phase_less_kept_2;
  logic        rate_kept_2;
  logic [19:0] phase_less_moved_2;
  logic        phase_over_moved_2;
  logic [14:0] interval_2;
  logic        short_2;
  logic        recent_2;
  logic        long_2;
  logic        agree_2;
  logic [19:0] period_mean_2;
  logic [19:0] period_moved_2;
  logic        timeout_2;

  always_ff @(posedge clk) begin
    backlog_2          <= backlog_kept;
    stepped_up_2       <= stepped_up;
    stepped_down_2     <= stepped_down;
    slip_up_2          <= size_up > BACKLOG_RANGE;
    slip_down_2        <= size_down > BACKLOG_RANGE;
    estimate_2         <= estimate_kept;
    period_2           <= period_1;
    candidate_2        <= candidate_valid ? period_1[13:0] : 14'd0;
    direction_2        <= direction_1 && !missed_1;
    rate_leaks_2       <= missed_1 ? 6'd0 : rate_leaks_1;
    phase_2            <= missed_1 ? 20'd0 : phase_1;
    phase_step_2       <= phase_step_1;
    phase_less_kept_2  <= phase_less_kept[19:0];
    rate_kept_2        <= !phase_less_kept[21];
    phase_less_moved_2 <= phase_less_moved[19:0];
    phase_over_moved_2 <= !phase_less_moved[21];
    interval_2         <= missed_1 ? FRAMES_MAX : interval_1;
    short_2            <= short_1 && !missed_1;
    recent_2           <= recent_1 && !missed_1;
    long_2             <= long_1 || missed_1;
    agree_2            <= agree;
    period_mean_2      <= {{1'b0, interval_1[13:0]} + {1'b0, period_1[13:0]}, 5'd0};
    period_moved_2     <= period_moved;
    timeout_2          <= timeout;
  end

  assign start_backlog = backlog_2;
  assign recent        = recent_2;

  // ==========================================================================
  // Stage 2: plan by action
  // ==========================================================================

  // The action comes late in this stage, so every plan that it can select
  // is formed from the stage registers first.

  // Rate phase against the kept and the moved estimate
  logic [19:0] phase_kept;
  logic        phase_over_moved;
  logic [19:0] phase_moved;

  assign phase_kept       = rate_kept_2 ? phase_less_kept_2 : phase_step_2[19:0];
  assign phase_over_moved = phase_over_moved_2;
  assign phase_moved      = phase_over_moved ? phase_less_moved_2 : phase_step_2[19:0];

  // Plan without a justification: the estimate ends at the timeout
  logic        hold_estimate;
  logic [19:0] hold_period;
  logic [19:0] hold_phase;
  logic        hold_rate;

  assign hold_estimate = estimate_2 && !timeout_2;
  assign hold_period   = estimate_2 ? (timeout_2 ? 20'd0 : period_2) : {6'd0, candidate_2};
  assign hold_phase    = hold_estimate ? phase_kept : phase_2;
  assign hold_rate     = hold_estimate && rate_kept_2 && rate_leaks_2 < RATE_LEAKS_MAX;

  // Plan after a justification in direction s
  logic        along_estimate;
  logic [19:0] along_period;
  logic [19:0] along_phase;
  logic        along_rate;

  always_comb begin
    along_estimate = estimate_2;
    along_period   = estimate_2 ? period_2 : {6'd0, candidate_2};
    along_phase    = phase_2;
    along_rate     = 1'b0;
    if (long_2) begin
      along_estimate = 1'b0;
      along_period   = 20'd0;
    end else if (short_2) begin
      if (estimate_2) begin
        along_phase = phase_kept;
        along_rate  = rate_kept_2;
      end
    end else if (!estimate_2) begin
      if (agree_2) begin
        along_estimate = 1'b1;
        along_period   = period_mean_2;
        along_phase    = PHASE_STEP[19:0];
      end else begin
        along_period = {5'd0, interval_2};
      end
    end else begin
      along_period = period_moved_2;
      along_phase  = phase_moved;
      along_rate   = phase_over_moved;
    end
  end

  // Outcome of either justification, taken or refused, from the stage
  // registers alone. Increment turns the direction when s is 1, decrement
  // when it is 0.
  logic       up_taken;
  logic       down_taken;
  logic [7:0] backlog_wide;
  logic [7:0] after_up;
  logic [7:0] after_down;
  logic       estimate_up;
  logic       estimate_down;
  logic       rate_up;
  logic       rate_down;
  logic       direction_up;
  logic       direction_down;

  assign up_taken       = !slip_up_2;
  assign down_taken     = !slip_down_2;
  assign backlog_wide   = {backlog_2[6], backlog_2};
  assign after_up       = up_taken ? stepped_up_2 : backlog_wide;
  assign after_down     = down_taken ? stepped_down_2 : backlog_wide;
  assign estimate_up    = up_taken ? along_estimate && !direction_2 : hold_estimate;
  assign estimate_down  = down_taken ? along_estimate && direction_2 : hold_estimate;
  assign rate_up        = up_taken ? along_rate && !direction_2 : hold_rate;
  assign rate_down      = down_taken ? along_rate && direction_2 : hold_rate;
  assign direction_up   = up_taken ? 1'b0 : direction_2;
  assign direction_down = down_taken ? 1'b1 : direction_2;

  // Action, slip and selection
  // The action and the new pointer are decoded late from the interpreter, so
  // they select only b after S and s, which stage 3 needs first. Every other
  // field waits in stage 3 with each value that it can take, and each field
  // has its own registered selection.
  logic increment;
  logic decrement;
  logic justified;
  logic along_taken;
  logic turn_taken;

  assign increment    = action == ACTION_INCREMENT;
  assign decrement    = action == ACTION_DECREMENT;
  assign slip         = (increment && slip_up_2) || (decrement && slip_down_2);
  assign final_action = slip ? ACTION_NONE : action;
  assign justified    = (increment && up_taken) || (decrement && down_taken);
  assign along_taken  = (increment && up_taken && !direction_2) || (decrement && down_taken && direction_2);
  assign turn_taken   = (increment && up_taken && direction_2) || (decrement && down_taken && !direction_2);

  logic        clear_3;
  logic [7:0]  after_s_3;
  logic        up_3;
  logic        down_3;
  logic        estimate_up_3;
  logic        estimate_down_3;
  logic        estimate_hold_3;
  logic        rate_up_3;
  logic        rate_down_3;
  logic        rate_hold_3;
  logic        direction_3;
  logic        renew_3;
  logic        justified_3;
  logic        restart_3;
  logic        period_along_3;
  logic        period_zero_3;
  logic        phase_hold_3;
  logic [14:0] interval_3;
  logic [19:0] hold_period_3;
  logic [19:0] along_period_3;
  logic [19:0] hold_phase_3;
  logic [19:0] along_phase_3;
  logic [19:0] turn_phase_3;
  logic [5:0]  rate_leaks_3;

  always_ff @(posedge clk) begin
    clear_3 <= action == ACTION_AIS;

    if (renew) begin
      after_s_3   <= backlog_wide;
      direction_3 <= direction_2;
    end else if (increment) begin
      after_s_3   <= after_up;
      direction_3 <= direction_up;
    end else if (decrement) begin
      after_s_3   <= after_down;
      direction_3 <= direction_down;
    end else begin
      after_s_3   <= backlog_wide;
      direction_3 <= direction_2;
    end

    up_3             <= increment && !renew;
    down_3           <= decrement && !renew;
    estimate_up_3    <= estimate_up;
    estimate_down_3  <= estimate_down;
    estimate_hold_3  <= hold_estimate;
    rate_up_3        <= rate_up;
    rate_down_3      <= rate_down;
    rate_hold_3      <= hold_rate;

    renew_3        <= renew;
    justified_3    <= justified && !renew;
    restart_3      <= turn_taken && !renew;
    period_along_3 <= along_taken && !renew;
    period_zero_3  <= turn_taken || renew;
    phase_hold_3   <= !justified && !renew;

    interval_3     <= interval_2;
    hold_period_3  <= hold_period;
    along_period_3 <= along_period;
    hold_phase_3   <= hold_phase;
    along_phase_3  <= along_phase;
    turn_phase_3   <= phase_2;
    rate_leaks_3   <= rate_leaks_2;
  end

  // ==========================================================================
  // Stage 3: rate leak, centring and range
  // ==========================================================================

  // Estimate and rate leak by the registered action. They only select
  // among ranged results, so their selection costs little time.
  logic estimate_3;
  logic rate_leak_3;

  always_comb begin
    if (up_3) begin
      estimate_3  = estimate_up_3;
      rate_leak_3 = rate_up_3;
    end else if (down_3) begin
      estimate_3  = estimate_down_3;
      rate_leak_3 = rate_down_3;
    end else begin
      estimate_3  = estimate_hold_3 && !renew_3;
      rate_leak_3 = rate_hold_3 && !renew_3;
    end
  end

  // Rate leak, centring and range
  // b after S moves by at most one rate leak and one centring leak. Every
  // ranged result is formed from b after S directly for each rate leak,
  // and the rate leak selects last. b after S lies within 72 of zero, so
  // every bound below is a comparison with a constant.
  int              after_s;
  logic [4:0][7:0] ranged_choice;
  logic [2:0][7:0] ranged_by_rate;
  logic [2:0]      positive_by_rate;
  logic [2:0]      negative_by_rate;
  logic [2:0]      wide_by_rate;
  logic            drain_frame;
  logic            centre_frame;

  assign after_s      = int'($signed(after_s_3));
  assign drain_frame  = frame_number == 11'd0;
  assign centre_frame = frame_number[8:0] == 9'd0;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      ranged_choice[k] = after_s_3 + 8'(k) - 8'd2;
      if (after_s > int'(BACKLOG_AT_X) + 2 - k) begin
        ranged_choice[k] = BACKLOG_AT_X;
      end else if (after_s < 2 - k - int'(BACKLOG_AT_X)) begin
        ranged_choice[k] = 8'd0 - BACKLOG_AT_X;
      end
    end

    // Centring on the frame count: every 2,048 frames without an
    // estimate, beyond 16 bits with one, every 512 frames along s
    for (int r = 0; r < 3; r++) begin
      logic along;
      logic centre;

      positive_by_rate[r] = after_s > 1 - r;
      negative_by_rate[r] = after_s < 1 - r;
      wide_by_rate[r]     = after_s > int'(CENTRE_BAND) + 1 - r || after_s < 1 - r - int'(CENTRE_BAND);
      along               = positive_by_rate[r] ? !direction_3 : direction_3;
      centre              = estimate_3 ? wide_by_rate[r] && (along ? centre_frame : drain_frame)
                                       : drain_frame;
      ranged_by_rate[r]   = ranged_choice[r + 1];
      if (centre && positive_by_rate[r]) begin
        ranged_by_rate[r] = ranged_choice[r];
      end else if (centre && negative_by_rate[r]) begin
        ranged_by_rate[r] = ranged_choice[r + 2];
      end
    end
  end

  // Up to 32 rate leaks after a justification, in direction s
  logic [7:0] ranged;

  always_comb begin
    ranged = ranged_by_rate[1];
    if (rate_leak_3) begin
      ranged = direction_3 ? ranged_by_rate[2] : ranged_by_rate[0];
    end
  end

  // Plan selected by the registered action
  logic [14:0] frames_3;
  logic [19:0] period_3;
  logic [19:0] phase_3;
  logic [5:0]  rate_leaks_kept;

  always_comb begin
    frames_3 = interval_3;
    if (renew_3) begin
      frames_3 = FRAMES_MAX;
    end else if (justified_3) begin
      frames_3 = 15'd0;
    end

    period_3 = hold_period_3;
    if (period_along_3) begin
      period_3 = along_period_3;
    end else if (period_zero_3) begin
      period_3 = 20'd0;
    end

    phase_3 = along_phase_3;
    if (phase_hold_3) begin
      phase_3 = hold_phase_3;
    end else if (restart_3) begin
      phase_3 = turn_phase_3;
    end else if (renew_3) begin
      phase_3 = 20'd0;
    end
  end

  assign rate_leaks_kept = justified_3 || renew_3 ? 6'd0 : rate_leaks_3;

  logic        clear_4;
  logic [7:0]  after_s_4;
  logic [7:0]  lowest_4;
  logic [7:0]  highest_4;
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
    lowest_4     <= after_s_3 - SPAN_LEAKS;
    highest_4    <= after_s_3 + SPAN_LEAKS;
    ranged_4     <= ranged;
    frames_4     <= frames_3;
    estimate_4   <= estimate_3;
    period_4     <= period_3;
    direction_4  <= direction_3;
    rate_leaks_4 <= rate_leak_3 ? rate_leaks_kept + 6'd1 : rate_leaks_kept;
    phase_4      <= phase_3;
  end

  // ==========================================================================
  // Stage 4: leaks of the span, at most 8 in one direction
  // ==========================================================================

  // The backlog at the next X is the ranged one, or b after S less the
  // largest span in either direction, so it needs no second subtraction.
  logic [7:0] planned;
  logic       planned_over;
  logic       planned_under;
  logic [7:0] leaks;
  logic [7:0] kept;

  assign planned       = after_s_4 - ranged_4;
  assign planned_over  = !planned[7] && planned > SPAN_LEAKS;
  assign planned_under = planned[7] && planned < 8'd0 - SPAN_LEAKS;

  always_comb begin
    leaks = planned;
    kept  = ranged_4;
    if (planned_over) begin
      leaks = SPAN_LEAKS;
      kept  = lowest_4;
    end else if (planned_under) begin
      leaks = 8'd0 - SPAN_LEAKS;
      kept  = highest_4;
    end
  end

  // An AIS result restarts the plan with the channel centred
  always_comb begin
    next_backlog    = kept[6:0];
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
