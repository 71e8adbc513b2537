// ============================================================================
// ppd_planner.sv
// Offset, leak, slip, burst and frequency planning
// ============================================================================

module ppd_planner (
  input  logic        clk,
  // context, two cycles ahead of the action
  input  logic [4:0]  offset,
  input  logic        result_pending,
  input  logic [1:0]  leak_cap,
  input  logic [3:0]  burst,
  input  logic [7:0]  frequency,
  input  logic [3:0]  slips,
  input  logic [1:0]  frames_since,
  // action of the frame before the slip check, and its justification
  input  logic [1:0]  action,
  input  logic [1:0]  justification,
  output logic [1:0]  final_action,
  output logic [1:0]  leaks,
  output logic        slip,
  output logic [4:0]  next_offset,
  output logic [3:0]  next_burst,
  output logic [7:0]  next_frequency,
  output logic [3:0]  next_slips,
  output logic [1:0]  next_frames_since
);

  // Actions
  localparam logic [1:0] ACTION_NONE      = 2'd0;
  localparam logic [1:0] ACTION_INCREMENT = 2'd1;
  localparam logic [1:0] ACTION_DECREMENT = 2'd2;
  localparam logic [1:0] ACTION_AIS       = 2'd3;

  localparam logic [4:0] OFFSET_CENTRE = 5'd8;

  // Span start offset to leaks, then to the offset at the next X
  function automatic logic [6:0] plan_span(input logic [4:0] origin, input logic [1:0] limit);
    logic [4:0] distance;
    logic [1:0] count;
    logic [4:0] finish;
    if (origin > OFFSET_CENTRE) begin
      distance = origin - OFFSET_CENTRE;
    end else begin
      distance = OFFSET_CENTRE - origin;
    end
    if (distance > {3'd0, limit}) begin
      count = limit;
    end else begin
      count = distance[1:0];
    end
    if (origin > OFFSET_CENTRE) begin
      finish = origin - {3'd0, count};
    end else begin
      finish = origin + {3'd0, count};
    end
    plan_span = {count, finish};
  endfunction

  function automatic logic [7:0] saturate(input logic [8:0] sum);
    if (sum[8] != sum[7]) begin
      saturate = sum[8] ? 8'h80 : 8'h7F;
    end else begin
      saturate = sum[7:0];
    end
  endfunction

  // ==========================================================================
  // Stage 1: span start offsets
  // ==========================================================================

  // A result not taken at X was emitted as all ones with the channel centred.
  // A leak cap of 0 or 1 acts as 2, because one leak a span leaves an
  // increment undrained when the next one may legally arrive, four frames on.
  logic [4:0] start_offset;
  logic       refuse_increment;
  logic       refuse_decrement;
  logic [1:0] cap;
  logic [7:0] frequency_decay;

  assign start_offset     = result_pending ? OFFSET_CENTRE : offset;
  assign refuse_increment = start_offset > OFFSET_CENTRE;
  assign refuse_decrement = start_offset < OFFSET_CENTRE;
  assign cap              = leak_cap == 2'd3 ? 2'd3 : 2'd2;
  assign frequency_decay  = frequency - {{4{frequency[7]}}, frequency[7:4]};

  logic [4:0] start_none_1;
  logic [4:0] start_increment_1;
  logic [4:0] start_decrement_1;
  logic       refuse_increment_1;
  logic       refuse_decrement_1;
  logic [1:0] cap_1;
  logic [7:0] frequency_decay_1;
  logic [3:0] burst_1;
  logic [3:0] burst_event_1;
  logic [3:0] slips_1;
  logic [3:0] slips_more_1;
  logic [1:0] frames_more_1;

  always_ff @(posedge clk) begin
    start_none_1       <= start_offset;
    start_increment_1  <= refuse_increment ? start_offset : start_offset + OFFSET_CENTRE;
    start_decrement_1  <= refuse_decrement ? start_offset : start_offset - OFFSET_CENTRE;
    refuse_increment_1 <= refuse_increment;
    refuse_decrement_1 <= refuse_decrement;
    cap_1              <= cap;
    frequency_decay_1  <= frequency_decay;
    burst_1            <= burst;
    burst_event_1      <= frames_since != 2'd3 && burst != 4'd15 ? burst + 4'd1 : burst;
    slips_1            <= slips;
    slips_more_1       <= slips == 4'd15 ? slips : slips + 4'd1;
    frames_more_1      <= frames_since == 2'd3 ? frames_since : frames_since + 2'd1;
  end

  // ==========================================================================
  // Stage 2: leak plans for each action
  // ==========================================================================

  logic [6:0] plan_none_2;
  logic [6:0] plan_increment_2;
  logic [6:0] plan_decrement_2;
  logic [7:0] frequency_same_2;
  logic [7:0] frequency_up_2;
  logic [7:0] frequency_down_2;
  logic       refuse_increment_2;
  logic       refuse_decrement_2;
  logic [3:0] burst_2;
  logic [3:0] burst_event_2;
  logic [3:0] slips_2;
  logic [3:0] slips_more_2;
  logic [1:0] frames_more_2;

  always_ff @(posedge clk) begin
    plan_none_2        <= plan_span(start_none_1, cap_1);
    plan_increment_2   <= plan_span(start_increment_1, cap_1);
    plan_decrement_2   <= plan_span(start_decrement_1, cap_1);
    frequency_same_2   <= frequency_decay_1;
    frequency_up_2     <= saturate({frequency_decay_1[7], frequency_decay_1} + 9'd16);
    frequency_down_2   <= saturate({frequency_decay_1[7], frequency_decay_1} - 9'd16);
    refuse_increment_2 <= refuse_increment_1;
    refuse_decrement_2 <= refuse_decrement_1;
    burst_2            <= burst_1;
    burst_event_2      <= burst_event_1;
    slips_2            <= slips_1;
    slips_more_2       <= slips_more_1;
    frames_more_2      <= frames_more_1;
  end

  // ==========================================================================
  // Stage 3: selection by the action
  // ==========================================================================

  logic [6:0] plan;

  always_comb begin
    final_action = action;
    slip         = 1'b0;
    plan         = plan_none_2;
    case (action)
      ACTION_INCREMENT: begin
        plan = plan_increment_2;
        if (refuse_increment_2) begin
          final_action = ACTION_NONE;
          slip         = 1'b1;
        end
      end
      ACTION_DECREMENT: begin
        plan = plan_decrement_2;
        if (refuse_decrement_2) begin
          final_action = ACTION_NONE;
          slip         = 1'b1;
        end
      end
      ACTION_AIS: begin
        plan = {2'd0, OFFSET_CENTRE};
      end
      default: begin
        plan = plan_none_2;
      end
    endcase
  end

  assign leaks       = plan[6:5];
  assign next_offset = plan[4:0];
  assign next_slips  = slip ? slips_more_2 : slips_2;

  // Justifications feed the burst count and the frequency estimate
  always_comb begin
    case (justification)
      ACTION_INCREMENT: begin
        next_frequency    = frequency_up_2;
        next_burst        = burst_event_2;
        next_frames_since = 2'd0;
      end
      ACTION_DECREMENT: begin
        next_frequency    = frequency_down_2;
        next_burst        = burst_event_2;
        next_frames_since = 2'd0;
      end
      default: begin
        next_frequency    = frequency_same_2;
        next_burst        = burst_2;
        next_frames_since = frames_more_2;
      end
    endcase
  end

endmodule
