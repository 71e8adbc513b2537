// ============================================================================
// ppd_loop.sv
// Context loop: pointer interpretation and leak planning per frame
// ============================================================================

module ppd_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [1:0]  leak_cap,
  input  logic        force_ais,
  input  logic        slot_order,
  output logic [7:0]  cap_rd_slot,
  input  logic [15:0] cap_rd_data,
  input  logic        cap_rd_flag,
  output logic        cap_wr_en,
  output logic [7:0]  cap_wr_slot,
  output logic [15:0] cap_wr_data,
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

  // Context after reset: state LOP, offset 8, three frames since an event
  localparam logic [63:0] CONTEXT_DEFAULT = (64'd8 << 33) | (64'd3 << 54);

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
  // Context port
  // ==========================================================================

  logic        init_write;
  logic        access_write;
  logic        port_read;
  logic        port_write;
  logic [7:0]  port_address;
  logic [63:0] port_data;
  logic [63:0] read_data;
  logic [63:0] write_context_q;
  logic [63:0] context_q;

  assign init_write   = mode_q == MODE_INIT;
  // chan_we is taken in the write cycle, not at the grant, so that a cancel
  // up to the cycle before still withdraws the write. It cannot rise while
  // chan_req is up, and chan_req stays up until after chan_ack.
  assign access_write = access_last_q && chan_we;
  assign port_read    = read_request_q || access_read_q;
  assign port_write   = init_write || write_request_q || access_write;

  // Sources are exclusive by schedule
  assign port_address = ({8{init_write}} & init_slot_q)
                      | ({8{read_request_q}} & read_slot_q)
                      | ({8{write_request_q}} & write_slot_q)
                      | ({8{access_read_q || access_write}} & access_slot_q);

  assign port_data = ({64{init_write}} & CONTEXT_DEFAULT)
                   | ({64{write_request_q}} & write_context_q)
                   | ({64{access_write}} & (context_q & ~CONTEXT_CLEAR));

  ppd_context_ram u_context_ram (
    .clk        (clk),
    .enable     (port_read || port_write),
    .write      (port_write),
    .read       (port_read),
    .address    (port_address),
    .write_data (port_data),
    .read_data  (read_data)
  );

  // The macro output is late in the cycle, so it goes straight into flops
  logic [15:0] header_q;
  logic        pending_q;

  always_ff @(posedge clk) begin
    context_q <= read_data;
    header_q  <= cap_rd_data;
    pending_q <= cap_rd_flag;
  end

  // ==========================================================================
  // Interpretation and planning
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

  // Master of the slaves that follow: the last channel in NORM, AIS or LOP
  logic       master_norm_q;
  logic [9:0] master_j1_q;
  logic [1:0] master_action_q;
  logic       master_state;

  assign master_state = next_state == STATE_NORM || next_state == STATE_AIS || next_state == STATE_LOP;

  // A slave is two cycles behind its master, which has been stored by then
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      master_norm_q   <= 1'b0;
      master_j1_q     <= J1_NONE;
      master_action_q <= ACTION_NONE;
    end else if (loop_go) begin
      master_norm_q <= 1'b0;
    end else if (stage2_valid_q && master_state) begin
      master_norm_q   <= next_state == STATE_NORM;
      master_j1_q     <= own_j1;
      master_action_q <= own_action;
    end
  end

  // Result source: own pointer, master's, or all ones
  logic [9:0] result_j1;
  logic [1:0] result_action;
  logic [1:0] justification;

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
    if (force_ais) begin
      result_j1     = J1_NONE;
      result_action = ACTION_AIS;
    end
  end

  logic [1:0] final_action;
  logic [1:0] leaks;
  logic       slip;
  logic [4:0] next_offset;
  logic [3:0] next_burst;
  logic [7:0] next_frequency;
  logic [3:0] next_slips;
  logic [1:0] next_frames_since;

  ppd_planner u_planner (
    .clk               (clk),
    .offset            (context_q[37:33]),
    .result_pending    (pending_q),
    .leak_cap          (leak_cap),
    .burst             (context_q[41:38]),
    .frequency         (context_q[49:42]),
    .slips             (context_q[53:50]),
    .frames_since      (context_q[55:54]),
    .action            (result_action),
    .justification     (justification),
    .final_action      (final_action),
    .leaks             (leaks),
    .slip              (slip),
    .next_offset       (next_offset),
    .next_burst        (next_burst),
    .next_frequency    (next_frequency),
    .next_slips        (next_slips),
    .next_frames_since (next_frames_since)
  );

  // ==========================================================================
  // Write-back
  // ==========================================================================

  logic [15:0] write_result_q;
  logic        slip_alarm_q;
  logic        lop_alarm_q;
  logic        ais_alarm_q;

  always_ff @(posedge clk) begin
    write_context_q <= {8'd0,
                        next_frames_since,
                        next_slips,
                        next_frequency,
                        next_burst,
                        next_offset,
                        next_ais_count,
                        next_ndf_count,
                        next_invalid_count,
                        next_candidate_count,
                        next_candidate,
                        next_state,
                        next_pointer};
    write_result_q  <= {2'd0, leaks, final_action, result_j1};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_request_q <= 1'b0;
      write_slot_q    <= 8'd0;
      slip_alarm_q    <= 1'b0;
      lop_alarm_q     <= 1'b0;
      ais_alarm_q     <= 1'b0;
    end else begin
      write_request_q <= stage2_valid_q;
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_ack_q   <= 1'b0;
      chan_rdata_q <= 32'd0;
    end else begin
      chan_ack_q <= access_last_q;
      if (access_last_q) begin
        chan_rdata_q <= {3'd0,
                         context_q[53:50],
                         context_q[49:42],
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
  assign cap_wr_en   = stage2_valid_q;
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
