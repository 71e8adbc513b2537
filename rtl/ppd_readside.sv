// ============================================================================
// ppd_readside.sv
// Read-side channel state, leak slots and J1 flags
// ============================================================================

module ppd_readside (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              advance,
  input  logic [11:0]       lane_advance,

  // tag register
  input  logic              emission,
  input  logic [3:0]        channel,
  input  logic              at_x,
  input  logic              at_s,
  input  logic              before_x,
  input  logic              moved,
  input  logic [2:0]        leak_slot,
  input  logic [9:0]        offset_previous,
  input  logic [9:0]        offset_current,
  input  logic [9:0]        offset_next,
  input  logic [1:0]        rotation,
  input  logic              egress_frame,
  input  logic              unframed,

  // pointer capture fetch, per lane
  output logic [11:0][3:0]  fetch_channel,
  output logic [23:0]       take,
  // Bits 15:14 of each lane's result are zero.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [191:0]      fetch_result,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]       fetch_flag,
  input  logic [95:0]       fetch_h3,

  // read capture stage, per lane, to the aligners
  output logic [11:0][1:0]  stage_rotation,
  output logic [11:0][7:0]  stage_h3,
  output logic [11:0]       decrement_at_x,
  output logic [11:0]       decrement_at_s,
  output logic [11:0]       increment_at_s,
  output logic [11:0][4:0]  stage_offset,
  output logic [11:0][1:0]  stage_count,
  output logic [11:0]       stage_spe,
  output logic [11:0]       stage_ones,
  output logic              stage_frame,
  output logic              stage_unframed,

  output logic              loop_overrun
);

  // --------------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------------
  localparam logic [1:0] ACTION_INCREMENT = 2'd1;
  localparam logic [1:0] ACTION_DECREMENT = 2'd2;
  localparam logic [1:0] ACTION_AIS       = 2'd3;

  localparam logic [1:0] COUNT_NONE       = 2'd0;
  localparam logic [1:0] COUNT_SEVEN      = 2'd1;
  localparam logic [1:0] COUNT_EIGHT      = 2'd2;
  localparam logic [1:0] COUNT_NINE       = 2'd3;

  localparam logic [9:0] J1_ON_H3         = 10'd783;
  localparam logic [9:0] J1_NONE          = 10'd1023;
  localparam logic [4:0] CENTRE           = 5'd8;

  // The state is coded so that its reset value is all zeros: a channel
  // that is not live emits all ones, and the offset is kept as its
  // distance from the centre. A simulation that starts from zeros without
  // a reset edge on the gated registers then begins in the reset state.
  // A channel that is not live otherwise holds action AIS, so action
  // increment there marks a channel that waits for its take after a moved
  // frame start.
  typedef struct packed {
    logic       previous_at_x;
    logic       deferred;
    logic [1:0] leaks;
    logic       live;
    logic [1:0] action;
    logic [9:0] j1;
    logic [4:0] deviation;
  } channel_state_t;

  // --------------------------------------------------------------------------
  // Macro read stage tags
  // --------------------------------------------------------------------------
  logic       read_emission;
  logic       read_at_s;
  logic       read_before_x;
  logic [2:0] read_leak_slot;
  logic [9:0] read_offset_previous;
  logic [9:0] read_offset_current;
  logic [9:0] read_offset_next;
  logic [1:0] read_rotation;
  logic       read_frame;
  logic       read_unframed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_emission        <= 1'b0;
      read_at_s            <= 1'b0;
      read_before_x        <= 1'b0;
      read_leak_slot       <= 3'd0;
      read_offset_previous <= 10'd0;
      read_offset_current  <= 10'd0;
      read_offset_next     <= 10'd0;
      read_rotation        <= 2'd0;
      read_frame           <= 1'b0;
      read_unframed        <= 1'b1;
    end else if (advance) begin
      read_emission        <= emission;
      read_at_s            <= at_s;
      read_before_x        <= before_x;
      read_leak_slot       <= leak_slot;
      read_offset_previous <= offset_previous;
      read_offset_current  <= offset_current;
      read_offset_next     <= offset_next;
      read_rotation        <= rotation;
      read_frame           <= egress_frame;
      read_unframed        <= unframed;
    end
  end

  // --------------------------------------------------------------------------
  // Read capture stage tags of the egress
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_frame    <= 1'b0;
      stage_unframed <= 1'b1;
    end else if (advance) begin
      stage_frame    <= read_frame;
      stage_unframed <= read_unframed;
    end
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  logic [11:0] overrun;

  for (genvar lane = 0; lane < 12; lane++) begin : g_lane
    channel_state_t state [16];
    channel_state_t next_state;
    logic [15:0]    waiting_mark;

    // ------------------------------------------------------------------------
    // Tags of this lane
    // ------------------------------------------------------------------------
    // Every lane has its own copy of the tags that steer its channel state,
    // its fetch and its aligner, so that no decision net spans the die;
    // keep stops synthesis merging the equal copies.
    logic       read_emission_q;
    logic [3:0] read_channel_q;
    logic       read_at_x_q;
    logic       read_moved_q;
    logic       stage_emission;
    logic [3:0] stage_channel;
    logic       stage_at_x;
    logic       stage_at_s;
    logic       stage_before_x;
    logic [1:0] lane_rotation;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_emission_q <= 1'b0;
        read_channel_q  <= 4'd0;
        read_at_x_q     <= 1'b0;
        read_moved_q    <= 1'b0;
      end else if (lane_advance[lane]) begin
        read_emission_q <= emission;
        read_channel_q  <= channel;
        read_at_x_q     <= at_x;
        read_moved_q    <= moved;
      end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_emission <= 1'b0;
        stage_channel  <= 4'd0;
        stage_at_x     <= 1'b0;
        stage_at_s     <= 1'b0;
        stage_before_x <= 1'b0;
        lane_rotation  <= 2'd0;
      end else if (lane_advance[lane]) begin
        stage_emission <= read_emission_q;
        stage_channel  <= read_channel_q;
        stage_at_x     <= read_at_x_q;
        stage_at_s     <= read_at_s;
        stage_before_x <= read_before_x;
        lane_rotation  <= read_rotation;
      end
    end

    // The result is taken, and its flag cleared, at the edge that fetches it.
    assign fetch_channel[lane]  = read_channel_q;
    assign take[lane]           = read_emission_q && read_at_x_q;
    assign stage_rotation[lane] = lane_rotation;

    // ------------------------------------------------------------------------
    // Channel state, one gate per channel
    // ------------------------------------------------------------------------
    for (genvar index = 0; index < 16; index++) begin : g_channel
      logic state_clk;

      ppd_clock_gate u_gate (
        .clk       (clk),
        .enable    (lane_advance[lane] && stage_emission && (stage_channel == 4'(index))),
        .scan_en   (scan_en),
        .gated_clk (state_clk)
      );

      channel_state_t state_q;

      always_ff @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
          state_q <= '0;
        end else begin
          state_q <= next_state;
        end
      end

      assign state[index]        = state_q;
      assign waiting_mark[index] = !state_q.live && (state_q.action == ACTION_INCREMENT);
    end

    // ------------------------------------------------------------------------
    // Fetch and early decisions
    // ------------------------------------------------------------------------
    // The choice of result and the J1 and offset comparisons depend only on
    // the fetched state, the capture register and the read tags. They are
    // made here and registered, which leaves the leak decision to the stage.
    channel_state_t fetched;
    logic [9:0]     fetch_j1;
    logic [1:0]     fetch_action;
    logic [1:0]     fetch_leaks;
    logic           fetch_taken;
    logic [1:0]     held_action;
    logic [1:0]     chosen_action;
    logic [4:0]     fetch_offset;
    logic           fetch_slot_hit;
    logic           resync;

    assign fetched       = state[read_channel_q];
    assign fetch_j1      = fetch_result[16*lane +: 10];
    assign fetch_action  = fetch_result[16*lane + 10 +: 2];
    assign fetch_leaks   = fetch_result[16*lane + 12 +: 2];
    assign fetch_taken   = fetch_flag[lane] && !resync;
    assign held_action   = fetched.live ? fetched.action : ACTION_AIS;
    assign chosen_action = resync ? ACTION_AIS : (read_at_x_q ? (fetch_flag[lane] ? fetch_action : ACTION_AIS) : held_action);
    assign fetch_offset  = fetched.deviation + CENTRE;

    // ------------------------------------------------------------------------
    // Resynchronization after a moved frame start
    // ------------------------------------------------------------------------
    // A moved frame start can drop or repeat a channel's take, leak slots and
    // S step, or read a channel again before its state is written back, so
    // every channel emits all ones from the moved word on and its next take
    // counts as missed. The moved word is channel 0 and the 15 words after it
    // carry the other channels, so the moved flag and the words up to channel
    // 15 mark every channel's state as waiting, and a later move marks them
    // again.
    logic after_move;
    logic after_move_next;
    logic resync_q;

    assign after_move_next = (read_moved_q || after_move) && (read_channel_q != 4'd15);

    // The decision is registered with the channel it belongs to, from the
    // waiting mark of the channel being loaded, which keeps it off the path
    // through the state select. The mark can change at that edge only for a
    // channel read again within two words, which happens only in the words
    // after a move, where the moved flag or after_move decides.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        after_move <= 1'b0;
        resync_q   <= 1'b0;
      end else if (lane_advance[lane]) begin
        after_move <= after_move_next;
        resync_q   <= moved || after_move_next || waiting_mark[channel];
      end
    end

    assign resync          = resync_q;
    assign take[12 + lane] = take[lane] && resync;

    always_comb begin
      case (fetched.leaks)
        2'd1:    fetch_slot_hit = read_leak_slot[1];
        2'd2:    fetch_slot_hit = read_leak_slot[0] || read_leak_slot[2];
        2'd3:    fetch_slot_hit = |read_leak_slot;
        default: fetch_slot_hit = 1'b0;
      endcase
    end

    logic       fetch_clk;
    logic [9:0] span_j1;
    logic [1:0] action;
    logic       ones;
    logic       increment;
    logic       decrement;
    logic [1:0] leaks;
    logic       missing;
    logic       waiting;
    logic       equal_previous;
    logic       equal_current;
    logic       equal_next;
    logic       j1_on_h3;
    logic       new_j1_zero;
    logic       new_j1_on_h3;
    logic [4:0] offset;
    logic       offset_zero;
    logic       offset_centre;
    logic       offset_above;
    logic       offset_inner;
    logic       offset_far;
    logic       slot_hit;
    logic       deferred;
    logic       previous_at_x;

    ppd_clock_gate u_fetch_gate (
      .clk       (clk),
      .enable    (lane_advance[lane]),
      .scan_en   (scan_en),
      .gated_clk (fetch_clk)
    );

    always_ff @(posedge fetch_clk or negedge rst_n) begin
      if (!rst_n) begin
        span_j1        <= 10'd0;
        action         <= ACTION_AIS;
        ones           <= 1'b1;
        increment      <= 1'b0;
        decrement      <= 1'b0;
        leaks          <= 2'd0;
        missing        <= 1'b0;
        waiting        <= 1'b0;
        equal_previous <= 1'b0;
        equal_current  <= 1'b0;
        equal_next     <= 1'b0;
        j1_on_h3       <= 1'b0;
        new_j1_zero    <= 1'b0;
        new_j1_on_h3   <= 1'b0;
        offset         <= CENTRE;
        offset_zero    <= 1'b0;
        offset_centre  <= 1'b1;
        offset_above   <= 1'b0;
        offset_inner   <= 1'b1;
        offset_far     <= 1'b0;
        slot_hit       <= 1'b0;
        deferred       <= 1'b0;
        previous_at_x  <= 1'b0;
      end else begin
        // result of the span
        span_j1        <= read_at_x_q ? (fetch_taken ? fetch_j1 : J1_NONE) : fetched.j1;
        action         <= chosen_action;
        ones           <= chosen_action == ACTION_AIS;
        increment      <= chosen_action == ACTION_INCREMENT;
        decrement      <= chosen_action == ACTION_DECREMENT;
        leaks          <= read_at_x_q ? (fetch_taken ? fetch_leaks : 2'd0) : fetched.leaks;
        missing        <= read_at_x_q && !fetch_flag[lane];
        waiting        <= resync && !read_at_x_q;

        // J1 against the three window bytes and H3
        equal_previous <= fetched.j1 == read_offset_previous;
        equal_current  <= fetched.j1 == read_offset_current;
        equal_next     <= fetched.j1 == read_offset_next;
        j1_on_h3       <= fetched.j1 == J1_ON_H3;
        new_j1_zero    <= fetch_j1 == 10'd0;
        new_j1_on_h3   <= fetch_j1 == J1_ON_H3;

        // offset classes
        offset         <= fetch_offset;
        offset_zero    <= fetch_offset == 5'd0;
        offset_centre  <= fetch_offset == CENTRE;
        offset_above   <= fetch_offset > CENTRE;
        offset_inner   <= (fetch_offset >= 5'd1) && (fetch_offset <= 5'd8);
        offset_far     <= fetch_offset >= 5'd10;

        // leak slot and carried state
        slot_hit       <= fetch_slot_hit;
        deferred       <= fetched.deferred;
        previous_at_x  <= fetched.previous_at_x;
      end
    end

    logic result_clk;

    ppd_clock_gate u_result_gate (
      .clk       (clk),
      .enable    (lane_advance[lane]),
      .scan_en   (scan_en),
      .gated_clk (result_clk)
    );

    logic [7:0] result_h3;

    always_ff @(posedge result_clk) begin
      result_h3 <= fetch_h3[8*lane +: 8];
    end

    assign stage_h3[lane] = result_h3;

    // ------------------------------------------------------------------------
    // Result of this emission
    // ------------------------------------------------------------------------
    assign overrun[lane] = stage_emission && missing;

    // ------------------------------------------------------------------------
    // J1 bytes of the window
    // ------------------------------------------------------------------------
    // At X and S the bytes X - 1 and X are judged by the previous span's j1.
    logic j1_byte0;
    logic j1_byte1;
    logic j1_byte2;

    always_comb begin
      if (stage_at_s) begin
        j1_byte0 = previous_at_x;
        if (decrement) begin
          j1_byte1 = j1_on_h3;
          j1_byte2 = equal_current;
        end else if (increment) begin
          j1_byte1 = equal_next;
          j1_byte2 = 1'b0;
        end else begin
          j1_byte1 = equal_current;
          j1_byte2 = equal_next;
        end
      end else if (stage_at_x) begin
        j1_byte0 = equal_previous;
        j1_byte1 = equal_current || j1_on_h3;
        j1_byte2 = decrement ? new_j1_on_h3 : new_j1_zero;
      end else begin
        j1_byte0 = equal_previous;
        j1_byte1 = equal_current;
        j1_byte2 = equal_next || (j1_on_h3 && stage_before_x);
      end
    end

    // ------------------------------------------------------------------------
    // Count
    // ------------------------------------------------------------------------
    logic leak_wanted;
    logic defer;
    logic seven;
    logic nine;

    // A 9-bit leak whose ninth bit would start J1 waits one emission.
    assign leak_wanted = (slot_hit || deferred) && !offset_centre && !ones;
    assign seven       = leak_wanted && offset_above;
    assign defer       = leak_wanted && offset_zero && j1_byte1;
    assign nine        = leak_wanted && !offset_above && !defer;

    // ------------------------------------------------------------------------
    // SPE-start flag
    // ------------------------------------------------------------------------
    logic covers_byte1;
    logic covers_byte2;

    assign covers_byte1 = nine || (!seven && offset_inner);
    assign covers_byte2 = seven ? offset_far : (!nine && offset_above);

    // ------------------------------------------------------------------------
    // Next offset and state
    // ------------------------------------------------------------------------
    logic [4:0] next_offset;

    always_comb begin
      if (ones) begin
        next_offset = CENTRE;
      end else if (seven) begin
        next_offset = offset - 5'd1;
      end else if (nine) begin
        next_offset = offset + 5'd1;
      end else if (stage_at_s && increment) begin
        next_offset = offset + 5'd8;
      end else if (stage_at_s && decrement) begin
        next_offset = offset - 5'd8;
      end else begin
        next_offset = offset;
      end
    end

    assign next_state.deviation     = next_offset - CENTRE;
    assign next_state.j1            = span_j1;
    assign next_state.live          = !ones;
    assign next_state.action        = waiting ? ACTION_INCREMENT : action;
    assign next_state.leaks         = leaks;
    assign next_state.deferred      = defer;
    assign next_state.previous_at_x = stage_at_x ? (equal_current || j1_on_h3) : previous_at_x;

    // ------------------------------------------------------------------------
    // To the aligner
    // ------------------------------------------------------------------------
    assign decrement_at_x[lane] = stage_at_x && decrement;
    assign decrement_at_s[lane] = stage_at_s && decrement;
    assign increment_at_s[lane] = stage_at_s && increment;
    assign stage_offset[lane]   = offset;
    assign stage_ones[lane]     = stage_emission && ones;

    always_comb begin
      if (!stage_emission) begin
        stage_count[lane] = COUNT_NONE;
      end else if (seven) begin
        stage_count[lane] = COUNT_SEVEN;
      end else if (nine) begin
        stage_count[lane] = COUNT_NINE;
      end else begin
        stage_count[lane] = COUNT_EIGHT;
      end
    end

    assign stage_spe[lane] = stage_emission && !ones
                             && ((j1_byte0 && offset_zero) || (j1_byte1 && covers_byte1) || (j1_byte2 && covers_byte2));

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
      if (lane_advance[lane] && stage_emission) begin
        offset_in_window : assert (next_offset <= 5'd16)
          else $error("lane %0d channel %0d: offset %0d leaves the window", lane, stage_channel, next_offset);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Loop overrun
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_overrun <= 1'b0;
    end else begin
      loop_overrun <= advance && (|overrun);
    end
  end

endmodule
