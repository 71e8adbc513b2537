// ============================================================================
// ppd_lane_loop.sv
// Context loop of ppd_lane with the spread leak plan
// ============================================================================

module ppd_lane_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        force_ais,
  input  logic        slot_order,
  output logic [7:0]  cap_rd_slot,
  input  logic [15:0] cap_rd_data,
  input  logic        cap_rd_flag,
  output logic        cap_wr_en,
  output logic [7:0]  cap_wr_slot,
  output logic [16:0] cap_wr_data,
  input  logic        chan_req,
  input  logic        chan_we,
  input  logic [7:0]  chan_slot,
  output logic        chan_ack,
  output logic [31:0] chan_rdata,
  output logic        init_done,
  output logic        busy,
  output logic        slip_alarm,
  output logic        lop_alarm,
  output logic        ais_alarm
);

  // Sequencer modes
  localparam logic [2:0] MODE_WAKE   = 3'd0;
  localparam logic [2:0] MODE_INIT   = 3'd1;
  localparam logic [2:0] MODE_IDLE   = 3'd2;
  localparam logic [2:0] MODE_RUN    = 3'd3;
  localparam logic [2:0] MODE_ACCESS = 3'd4;

  // Pointer states
  localparam logic [2:0] STATE_NORM = 3'd1;
  localparam logic [2:0] STATE_CONC = 3'd3;
  localparam logic [2:0] STATE_LOP  = 3'd0;
  localparam logic [2:0] STATE_AIS  = 3'd2;

  // Actions
  localparam logic [1:0] ACTION_NONE = 2'd0;
  localparam logic [1:0] ACTION_AIS  = 2'd3;

  localparam logic [9:0] J1_NONE   = 10'd1023;
  localparam logic [7:0] SLOT_LAST = 8'd191;

  // Context after reset: state LOP, E = 32,767 in the three bit fields that
  // hold it, every other field 0. The plan word starts at 0.
  localparam logic [63:0] CONTEXT_DEFAULT = (64'h1F << 33) | (64'hFF << 42) | (64'h3 << 54);

  // Burst (41:38) and slip (53:50) counts
  localparam logic [63:0] CONTEXT_CLEAR = (64'hF << 38) | (64'hF << 50);

  // Step i visits STS-1 number i + 1. Slot t = 64 s + 16 a + 4 b + c holds
  // number 48 a + 12 b + 3 c + s + 1 in the single-stage order and
  // 48 c + 12 b + 3 a + s + 1 in the multi-stage order, so the two orders
  // swap the roles of a (slot bits 5:4) and c (slot bits 1:0).
  function automatic logic [7:0] next_slot(input logic [7:0] slot, input logic multi_stage);
    logic [1:0] member;
    logic [1:0] inner;
    logic [1:0] middle;
    logic [1:0] outer;
    member = slot[7:6];
    inner  = multi_stage ? slot[5:4] : slot[1:0];
    middle = slot[3:2];
    outer  = multi_stage ? slot[1:0] : slot[5:4];
    if (member != 2'd2) begin
      member = member + 2'd1;
    end else begin
      member = 2'd0;
      inner  = inner + 2'd1;
      if (inner == 2'd0) begin
        middle = middle + 2'd1;
        if (middle == 2'd0) begin
          outer = outer + 2'd1;
        end
      end
    end
    next_slot = multi_stage ? {member, inner, middle, outer} : {member, outer, middle, inner};
  endfunction

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic [2:0]  mode_q;
  logic [7:0]  init_slot_q;
  logic        init_done_q;
  logic        start_pending_q;
  logic        busy_q;
  logic        reads_left_q;
  logic        read_request_q;
  logic [7:0]  read_slot_q;
  logic        fetched_q;
  logic        stage0_valid_q;
  logic        stage1_valid_q;
  logic        stage2_valid_q;
  logic        stage3_valid_q;
  logic        stage4_valid_q;
  logic        write_request_q;
  logic [7:0]  write_slot_q;
  logic        access_read_q;
  logic        access_wait_q;
  logic        access_last_q;
  logic [7:0]  access_slot_q;
  logic        chan_ack_q;
  logic [31:0] chan_rdata_q;
  logic        order_q;

  logic start_seen;
  logic loop_go;
  logic grant;
  logic last_write;

  assign start_seen = start || start_pending_q;
  assign loop_go    = init_done_q && start_seen && (mode_q == MODE_IDLE || (mode_q == MODE_ACCESS && access_last_q));
  assign grant      = mode_q == MODE_IDLE && init_done_q && chan_req && !chan_ack_q && !start_seen;
  assign last_write = write_request_q && write_slot_q == SLOT_LAST;

  // Mode, initialization and start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q          <= MODE_WAKE;
      init_slot_q     <= 8'd0;
      init_done_q     <= 1'b0;
      start_pending_q <= 1'b0;
      busy_q          <= 1'b0;
    end else begin
      case (mode_q)
        MODE_WAKE: begin
          mode_q <= MODE_INIT;
        end
        MODE_INIT: begin
          init_slot_q <= init_slot_q + 8'd1;
          if (init_slot_q == SLOT_LAST) begin
            mode_q      <= MODE_IDLE;
            init_done_q <= 1'b1;
          end
        end
        MODE_IDLE: begin
          if (loop_go) begin
            mode_q <= MODE_RUN;
          end else if (grant) begin
            mode_q <= MODE_ACCESS;
          end
        end
        MODE_ACCESS: begin
          if (access_last_q) begin
            mode_q <= loop_go ? MODE_RUN : MODE_IDLE;
          end
        end
        MODE_RUN: begin
          if (last_write) begin
            mode_q <= MODE_IDLE;
          end
        end
        default: begin
          mode_q <= MODE_IDLE;
        end
      endcase

      if (loop_go) begin
        start_pending_q <= 1'b0;
      end else if (start) begin
        start_pending_q <= 1'b1;
      end

      if (start || loop_go) begin
        busy_q <= 1'b1;
      end else if (last_write) begin
        busy_q <= 1'b0;
      end
    end
  end

  // Slot order, taken at the loop start
  // Both slot counters stand at slot 0 between loops, and a loop always ends
  // on slot 191 in either order, so a CONFIG write only ever changes the
  // order of a whole loop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_q <= 1'b0;
    end else if (loop_go) begin
      order_q <= slot_order;
    end
  end

  // Loop reads, one every other cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_left_q   <= 1'b0;
      read_request_q <= 1'b0;
      read_slot_q    <= 8'd0;
      fetched_q      <= 1'b0;
      stage0_valid_q <= 1'b0;
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
      stage3_valid_q <= 1'b0;
      stage4_valid_q <= 1'b0;
    end else begin
      if (loop_go) begin
        reads_left_q <= 1'b1;
      end else if (read_request_q && read_slot_q == SLOT_LAST) begin
        reads_left_q <= 1'b0;
      end

      if (read_request_q) begin
        read_request_q <= 1'b0;
        read_slot_q    <= next_slot(read_slot_q, order_q);
      end else if (loop_go || reads_left_q) begin
        read_request_q <= 1'b1;
      end

      fetched_q      <= read_request_q;
      stage0_valid_q <= fetched_q;
      stage1_valid_q <= stage0_valid_q;
      stage2_valid_q <= stage1_valid_q;
      stage3_valid_q <= stage2_valid_q;
      stage4_valid_q <= stage3_valid_q;
    end
  end

  // Register file access: read, wait, then write back or finish
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read_q <= 1'b0;
      access_wait_q <= 1'b0;
      access_last_q <= 1'b0;
      access_slot_q <= 8'd0;
    end else begin
      access_read_q <= grant;
      access_wait_q <= access_read_q;
      access_last_q <= access_wait_q;
      if (grant) begin
        access_slot_q <= chan_slot;
      end
    end
  end

  // ==========================================================================
  // Context and plan-state ports
  // ==========================================================================

  // Both macros take the same address and cycle. A CHAN_STATUS write goes to
  // the context alone, so it leaves the plan state as it is.
  logic        init_write;
  logic        access_write;
  logic        port_read;
  logic        port_write;
  logic [7:0]  port_address;
  logic [63:0] port_data;
  logic [63:0] read_data;
  logic [63:0] write_context_q;
  logic [63:0] context_q;
  logic        plan_write;
  logic [47:0] plan_data;
  logic [47:0] plan_read_data;
  logic [47:0] write_plan_q;
  logic [47:0] plan_q;

  assign init_write   = mode_q == MODE_INIT;
  // chan_we is taken in the write cycle, not at the grant, so that a cancel
  // up to the cycle before still withdraws the write. It cannot rise while
  // chan_req is up, and chan_req stays up until after chan_ack.
  assign access_write = access_last_q && chan_we;
  assign port_read    = read_request_q || access_read_q;
  assign port_write   = init_write || write_request_q || access_write;
  assign plan_write   = init_write || write_request_q;

  // Sources are exclusive by schedule
  assign port_address = ({8{init_write}} & init_slot_q)
                      | ({8{read_request_q}} & read_slot_q)
                      | ({8{write_request_q}} & write_slot_q)
                      | ({8{access_read_q || access_write}} & access_slot_q);

  assign port_data = ({64{init_write}} & CONTEXT_DEFAULT)
                   | ({64{write_request_q}} & write_context_q)
                   | ({64{access_write}} & (context_q & ~CONTEXT_CLEAR));

  assign plan_data = {48{write_request_q}} & write_plan_q;

  ppd_context_ram u_context_ram (
    .clk        (clk),
    .enable     (port_read || port_write),
    .write      (port_write),
    .read       (port_read),
    .address    (port_address),
    .write_data (port_data),
    .read_data  (read_data)
  );

  ppd_plan_ram u_plan_ram (
    .clk        (clk),
    .enable     (port_read || plan_write),
    .write      (plan_write),
    .read       (port_read),
    .address    (port_address),
    .write_data (plan_data),
    .read_data  (plan_read_data)
  );

  // The macro outputs are late in the cycle, so they go straight into flops
  logic [15:0] header_q;
  logic        pending_q;

  always_ff @(posedge clk) begin
    context_q <= read_data;
    plan_q    <= plan_read_data;
    header_q  <= cap_rd_data;
    pending_q <= cap_rd_flag;
  end

  // ==========================================================================
  // Interpretation
  // ==========================================================================

  logic [9:0] next_pointer;
  logic [2:0] next_state;
  logic [9:0] next_candidate;
  logic [1:0] next_candidate_count;
  logic [2:0] next_invalid_count;
  logic [2:0] next_ndf_count;
  logic [1:0] next_ais_count;
  logic [9:0] own_j1;
  logic [1:0] own_action;
  logic       enter_lop;
  logic       enter_ais;

  ppd_pointer u_pointer (
    .clk                  (clk),
    .header               (header_q),
    .pointer              (context_q[9:0]),
    .state                (context_q[12:10]),
    .candidate            (context_q[22:13]),
    .candidate_count      (context_q[24:23]),
    .invalid_count        (context_q[27:25]),
    .ndf_count            (context_q[30:28]),
    .ais_count            (context_q[32:31]),
    .next_pointer         (next_pointer),
    .next_state           (next_state),
    .next_candidate       (next_candidate),
    .next_candidate_count (next_candidate_count),
    .next_invalid_count   (next_invalid_count),
    .next_ndf_count       (next_ndf_count),
    .next_ais_count       (next_ais_count),
    .j1                   (own_j1),
    .action               (own_action),
    .enter_lop            (enter_lop),
    .enter_ais            (enter_ais)
  );

  // Context fields that pass the interpreter, two cycles to stage 2
  logic [12:0] before_1_q;
  logic [12:0] before_2_q;
  logic [7:0]  counts_1_q;
  logic [7:0]  counts_2_q;

  always_ff @(posedge clk) begin
    before_1_q <= context_q[12:0];
    before_2_q <= before_1_q;
    counts_1_q <= {context_q[53:50], context_q[41:38]};
    counts_2_q <= counts_1_q;
  end

  // A new pointer restarts the estimate. Every entry into NORM accepts one,
  // and within NORM an NDF counts or the pointer moves without an action.
  logic renew;

  assign renew = next_state == STATE_NORM
              && (before_2_q[12:10] != STATE_NORM
               || next_ndf_count != 3'd0
               || (own_action == ACTION_NONE && next_pointer != before_2_q[9:0]));

  // Master of the slaves that follow: the last channel in NORM, AIS or LOP
  logic       master_norm_q;
  logic [9:0] master_j1_q;
  logic [1:0] master_action_q;
  logic [1:0] master_plan_action_q;
  logic       master_state;

  assign master_state = next_state == STATE_NORM || next_state == STATE_AIS || next_state == STATE_LOP;

  // A slave is two cycles behind its master, which has been stored by then
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      master_norm_q        <= 1'b0;
      master_j1_q          <= J1_NONE;
      master_action_q      <= ACTION_NONE;
      master_plan_action_q <= ACTION_AIS;
    end else if (loop_go) begin
      master_norm_q        <= 1'b0;
      master_plan_action_q <= ACTION_AIS;
    end else if (stage2_valid_q && master_state) begin
      master_norm_q        <= next_state == STATE_NORM;
      master_j1_q          <= own_j1;
      master_action_q      <= own_action;
      master_plan_action_q <= next_state == STATE_NORM ? own_action : ACTION_AIS;
    end
  end

  // Local copy of CONFIG.force_ais, so that the wire from the register file
  // is a path of its own. A write still reaches the step whose stage 2 comes
  // one cycle after it, and the interface leaves the first step free.
  logic force_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      force_q <= 1'b0;
    end else begin
      force_q <= force_ais;
    end
  end

  // Result source: own pointer, master's, or all ones
  logic [9:0] result_j1;
  logic [1:0] result_action;
  logic [1:0] justification;
  logic       follow;

  assign follow = next_state == STATE_CONC && master_norm_q && !force_q;

  always_comb begin
    result_j1     = J1_NONE;
    result_action = ACTION_AIS;
    justification = ACTION_NONE;
    if (next_state == STATE_NORM) begin
      result_j1     = own_j1;
      result_action = own_action;
      justification = own_action;
    end else if (next_state == STATE_CONC && master_norm_q) begin
      result_j1     = master_j1_q;
      result_action = master_action_q;
      justification = master_action_q;
    end
    if (force_q) begin
      result_j1     = J1_NONE;
      result_action = ACTION_AIS;
    end
  end

  // Action of the plan, decoded apart from the result: the planner's stage 2
  // takes it late, so the master's part is stored ready to use.
  logic [1:0] plan_action;

  always_comb begin
    plan_action = ACTION_AIS;
    if (force_q) begin
      plan_action = ACTION_AIS;
    end else if (next_state == STATE_NORM) begin
      plan_action = own_action;
    end else if (next_state == STATE_CONC) begin
      plan_action = master_plan_action_q;
    end
  end

  // ==========================================================================
  // Spread plan
  // ==========================================================================

  // b, P or C, its flag and R are in the plan word, E, n and s in the
  // context word
  logic [6:0]  backlog;
  logic [14:0] frames;
  logic        estimate;
  logic [19:0] period;
  logic        direction;
  logic [5:0]  rate_leaks;
  logic [19:0] phase;

  assign backlog    = plan_q[6:0];
  assign period     = plan_q[26:7];
  assign estimate   = plan_q[27];
  assign phase      = plan_q[47:28];
  assign frames     = {context_q[55:54], context_q[49:42], context_q[37:33]};
  assign rate_leaks = context_q[61:56];
  assign direction  = context_q[62];

  // Frame number of the centring step: the loops since reset
  logic [10:0] loop_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_count_q <= 11'd0;
    end else if (last_write) begin
      loop_count_q <= loop_count_q + 11'd1;
    end
  end

  logic [1:0]  final_action;
  logic        slip;
  logic        recent;
  logic [6:0]  start_backlog;
  logic [6:0]  next_backlog;
  logic [14:0] next_frames;
  logic        next_estimate;
  logic [19:0] next_period;
  logic        next_direction;
  logic [5:0]  next_rate_leaks;
  logic [19:0] next_phase;
  logic [3:0]  leak_count;
  logic        leak_raise;

  ppd_spread_planner u_planner (
    .clk             (clk),
    .missed          (pending_q),
    .backlog         (backlog),
    .frames          (frames),
    .estimate        (estimate),
    .period          (period),
    .direction       (direction),
    .rate_leaks      (rate_leaks),
    .phase           (phase),
    .frame_number    (loop_count_q),
    .action          (plan_action),
    .renew           (renew),
    .final_action    (final_action),
    .slip            (slip),
    .recent          (recent),
    .start_backlog   (start_backlog),
    .next_backlog    (next_backlog),
    .next_frames     (next_frames),
    .next_estimate   (next_estimate),
    .next_period     (next_period),
    .next_direction  (next_direction),
    .next_rate_leaks (next_rate_leaks),
    .next_phase      (next_phase),
    .leak_count      (leak_count),
    .leak_raise      (leak_raise)
  );

  // Justifications within 3 frames of the last count as a burst
  logic [3:0] burst;
  logic [3:0] slips;
  logic [3:0] next_burst;
  logic [3:0] next_slips;

  assign burst      = counts_2_q[3:0];
  assign slips      = counts_2_q[7:4];
  assign next_burst = (justification != ACTION_NONE) && recent && burst != 4'd15 ? burst + 4'd1 : burst;
  assign next_slips = slip && slips != 4'd15 ? slips + 4'd1 : slips;

  // A member whose backlog at X differs from its master's joins the group:
  // it takes the master's plan state and an all-ones result that carries
  // the backlog to load.
  logic       join_group;
  logic [6:0] master_backlog_q;

  assign join_group = follow && start_backlog != master_backlog_q;

  always_ff @(posedge clk) begin
    if (stage2_valid_q && master_state) begin
      master_backlog_q <= start_backlog;
    end
  end

  // Results of the interpreter wait two cycles for the plan
  logic [40:0] fields_3_q;
  logic [40:0] fields_4_q;
  logic [9:0]  j1_3_q;
  logic [9:0]  j1_4_q;
  logic [1:0]  action_3_q;
  logic [1:0]  action_4_q;
  logic        master_3_q;
  logic        master_4_q;
  logic        follow_3_q;
  logic        follow_4_q;
  logic        join_3_q;
  logic        join_4_q;

  always_ff @(posedge clk) begin
    fields_3_q <= {next_slips,
                   next_burst,
                   next_ais_count,
                   next_ndf_count,
                   next_invalid_count,
                   next_candidate_count,
                   next_candidate,
                   next_state,
                   next_pointer};
    j1_3_q     <= result_j1;
    action_3_q <= final_action;
    master_3_q <= master_state;
    follow_3_q <= follow;
    join_3_q   <= join_group;
    fields_4_q <= fields_3_q;
    j1_4_q     <= j1_3_q;
    action_4_q <= action_3_q;
    master_4_q <= master_3_q;
    follow_4_q <= follow_3_q;
    join_4_q   <= join_3_q;
  end

  // Plan state after the span, the master's for a member that follows
  logic [69:0] own_plan;
  logic [69:0] master_plan_q;
  logic [69:0] plan;
  logic [4:0]  own_leaks;
  logic [4:0]  master_leaks_q;
  logic [4:0]  span_leaks;

  assign own_plan  = {next_phase,
                      next_estimate,
                      next_period,
                      next_backlog,
                      next_direction,
                      next_rate_leaks,
                      next_frames};
  assign own_leaks = {leak_raise, leak_count};

  always_ff @(posedge clk) begin
    if (stage4_valid_q && master_4_q) begin
      master_plan_q  <= own_plan;
      master_leaks_q <= own_leaks;
    end
  end

  assign plan       = follow_4_q ? master_plan_q : own_plan;
  assign span_leaks = follow_4_q ? master_leaks_q : own_leaks;

  // ==========================================================================
  // Write-back
  // ==========================================================================

  // An all-ones result carries in bits 6:0 the backlog that the channel
  // holds at its next X: 0 after AIS, the master's for a joining member.
  logic [16:0] result;
  logic [16:0] write_result_q;
  logic        slip_alarm_q;
  logic        lop_alarm_q;
  logic        ais_alarm_q;

  always_comb begin
    result = {span_leaks, action_4_q, j1_4_q};
    if (action_4_q == ACTION_AIS) begin
      result = {5'd0, ACTION_AIS, 10'd0};
    end else if (join_4_q) begin
      result = {5'd0, ACTION_AIS, 3'd0, master_plan_q[28:22]};
    end
  end

  always_ff @(posedge clk) begin
    write_context_q <= {1'b0,
                        plan[21],
                        plan[20:15],
                        plan[14:13],
                        fields_4_q[40:37],
                        plan[12:5],
                        fields_4_q[36:33],
                        plan[4:0],
                        fields_4_q[32:0]};
    write_plan_q    <= plan[69:22];
    write_result_q  <= result;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_request_q <= 1'b0;
      write_slot_q    <= 8'd0;
      slip_alarm_q    <= 1'b0;
      lop_alarm_q     <= 1'b0;
      ais_alarm_q     <= 1'b0;
    end else begin
      write_request_q <= stage4_valid_q;
      if (write_request_q) begin
        write_slot_q <= next_slot(write_slot_q, order_q);
      end
      slip_alarm_q <= stage2_valid_q && slip;
      lop_alarm_q  <= stage2_valid_q && enter_lop;
      ais_alarm_q  <= stage2_valid_q && enter_ais;
    end
  end

  // ==========================================================================
  // Channel status
  // ==========================================================================

  // Bits 24:17 read s and the estimate in steps of 128 frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_ack_q   <= 1'b0;
      chan_rdata_q <= 32'd0;
    end else begin
      chan_ack_q <= access_last_q;
      if (access_last_q) begin
        chan_rdata_q <= {3'd0,
                         context_q[53:50],
                         direction,
                         estimate ? period[19:13] : 7'd0,
                         context_q[41:38],
                         context_q[12:10],
                         context_q[9:0]};
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign cap_rd_slot = read_slot_q;
  // The capture unit decodes the write slot into a register in every lane,
  // so the request and slot go out a cycle ahead of the result, which
  // lands in the cycle of the context write.
  assign cap_wr_en   = stage4_valid_q;
  assign cap_wr_slot = write_slot_q;
  assign cap_wr_data = write_result_q;
  assign chan_ack    = chan_ack_q;
  assign chan_rdata  = chan_rdata_q;
  assign init_done   = init_done_q;
  assign busy        = busy_q;
  assign slip_alarm  = slip_alarm_q;
  assign lop_alarm   = lop_alarm_q;
  assign ais_alarm   = ais_alarm_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The capture unit decodes the read slot a cycle before it selects the
  // channel, so every slot is held for its two cycles.
  logic [7:0] read_slot_before_q;

  always_ff @(posedge clk) begin
    read_slot_before_q <= read_slot_q;
  end

  always @(posedge clk) begin
    if (read_request_q) begin
      assert (read_slot_before_q == read_slot_q)
        else $error("capture read slot %0d not held for two cycles", read_slot_q);
    end
    if (mode_q != MODE_WAKE) begin
      assert (!(port_read && port_write))
        else $error("context port read and write in one cycle");
      assert (!(read_request_q && access_read_q))
        else $error("loop and access read in one cycle");
      assert (!(init_write && write_request_q) && !(init_write && access_write) && !(write_request_q && access_write))
        else $error("two context port writers in one cycle");
    end
  end

endmodule
