// ============================================================================
// ppd_ingress.sv
// Input register, frame tracker, position counters, tag register
// ============================================================================

module ppd_ingress #(
  parameter  int STROBES     = 1,
  parameter  int POSITIONS   = 48,
  parameter  int LANE_STROBE = 0,
  localparam int READ_BITS = (POSITIONS == 32) ? 384 : 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [95:0] ing_data,
  input  logic        ing_valid,
  input  logic        ing_frame,

  output logic        advance,
  output logic [STROBES-1:0] advance_copy,

  // tag register: window port A
  output logic [2:0]  write_slot,
  output logic [7:0]  write_address,
  output logic [95:0] write_data,

  // tag register: window port B; with 32 positions, the moved frame start
  // flag, the channel one-hot, the junction tags and {c, P} for each lane
  output logic        read_enable,
  output logic [READ_BITS-1:0] read_address,
  output logic [1:0]  read_rotation,

  // tag register: pointer capture
  output logic        h1_write,
  output logic        h2_write,
  output logic        h3_write,
  output logic [3:0]  channel,

  // tag register: read side
  output logic        at_x,
  output logic        at_s,
  output logic        before_x,
  output logic        moved,
  output logic [2:0]  leak_slot,
  output logic [9:0]  offset_previous,
  output logic [9:0]  offset_current,
  output logic [9:0]  offset_next,
  output logic        egress_frame,
  output logic        unframed,

  // loop and status
  output logic        loop_start,
  output logic        in_frame,
  output logic        tracking,
  output logic        frame_tick,
  output logic        frame_moved,
  output logic        frame_missing,
  output logic        contract_breach
);

  // --------------------------------------------------------------------------
  // Frame figures
  // --------------------------------------------------------------------------
  localparam logic [10:0] LAST_WORD        = 11'd1439;
  localparam logic [3:0]  LAST_ROW         = 4'd8;
  localparam logic [10:0] EGRESS_WORD_ZERO = 11'd368;
  localparam logic [9:0]  LAST_OFFSET      = 10'd782;
  localparam logic [9:0]  OFFSET_BEFORE_X  = 10'd781;

  // Row 0, word 0 reads row 8, column 67, whose span offset is 499.
  localparam logic [9:0]  OFFSET_AT_START  = 10'd499;

  localparam logic [9:0]  LEAK_OFFSET_0    = 10'd130;
  localparam logic [9:0]  LEAK_OFFSET_1    = 10'd391;
  localparam logic [9:0]  LEAK_OFFSET_2    = 10'd652;

  // The window ring holds POSITIONS stored positions of every channel, as
  // 16 rows of three slots (48) or of two bytes (32).
  localparam int          SLOTS            = POSITIONS / 16;
  localparam logic [1:0]  LAST_SLOT        = 2'(SLOTS - 1);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic [95:0] input_data;
  logic        input_valid;
  logic        input_frame;

  always_ff @(posedge clk) begin
    input_data <= ing_data;
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= ing_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_frame <= 1'b0;
    end else begin
      input_frame <= ing_frame;
    end
  end

  assign advance = input_valid;

  // --------------------------------------------------------------------------
  // Word strobe copies
  // --------------------------------------------------------------------------
  // The strobe is loaded into one flop per unit or lane group, so that no
  // strobe net spans the die; keep stops synthesis merging the equal flops.
  // The first four serve this unit: tracker, window tags, capture and
  // read-side tags, data gates.
  localparam int OWN = 4;

  logic [OWN+STROBES-1:0] strobe;

  for (genvar copy = 0; copy < OWN + STROBES; copy++) begin : g_strobe
    logic copy_q;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copy_q <= 1'b0;
      end else begin
        copy_q <= ing_valid;
      end
    end

    assign strobe[copy] = copy_q;
  end

  logic tracker_advance;
  logic window_advance;
  logic tag_advance;
  logic data_advance;

  assign tracker_advance = strobe[0];
  assign window_advance  = strobe[1];
  assign tag_advance     = strobe[2];
  assign data_advance    = strobe[3];
  assign advance_copy    = strobe[OWN +: STROBES];

  // --------------------------------------------------------------------------
  // Tracker registers
  // --------------------------------------------------------------------------
  logic        tracking_q;
  logic [10:0] next_word;
  logic [3:0]  next_row;
  logic [3:0]  store_row;
  logic [1:0]  store_slot;
  logic [9:0]  span_q;
  logic [1:0]  valid_run;

  // --------------------------------------------------------------------------
  // Position of the word in the input register
  // --------------------------------------------------------------------------
  // Every register below loads only with an accepted word, so the position
  // is formed from the frame flag alone and the strobe stays out of it.
  logic        frame_start;
  logic [10:0] word;
  logic [3:0]  row;
  logic [9:0]  span;
  logic [6:0]  column;
  logic [3:0]  local_channel;

  assign frame_start   = tracker_advance & input_frame;
  assign tracking      = tracking_q | input_frame;
  assign word          = input_frame ? 11'd0 : next_word;
  assign row           = input_frame ? 4'd0 : next_row;
  assign span          = input_frame ? OFFSET_AT_START : span_q;
  assign column        = word[10:4];
  assign local_channel = word[3:0];

  // column classes
  logic payload_column;
  logic read_overhead;
  logic read_payload;
  logic column_end;
  logic row_end;

  assign payload_column = column >= 7'd3;
  assign read_overhead  = (column >= 7'd23) && (column <= 7'd25);
  assign read_payload   = !read_overhead;
  assign column_end     = local_channel == 4'd15;
  assign row_end        = word == LAST_WORD;

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  logic [3:0]  store_row_next;
  logic [1:0]  store_slot_next;
  logic [9:0]  span_next;

  always_comb begin
    store_row_next  = store_row;
    store_slot_next = store_slot;
    if (payload_column && column_end) begin
      if (store_slot == LAST_SLOT) begin
        store_slot_next = 2'd0;
        store_row_next  = store_row + 4'd1;
      end else begin
        store_slot_next = store_slot + 2'd1;
      end
    end
  end

  always_comb begin
    span_next = span;
    if (read_payload && column_end) begin
      span_next = (span == LAST_OFFSET) ? 10'd0 : span + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking_q <= 1'b0;
      next_word  <= 11'd0;
      next_row   <= 4'd0;
      store_row  <= 4'd0;
      store_slot <= 2'd0;
      span_q     <= 10'd0;
    end else if (tracker_advance && tracking) begin
      tracking_q <= 1'b1;
      next_word  <= row_end ? 11'd0 : word + 11'd1;
      if (row_end) begin
        next_row <= (row == LAST_ROW) ? 4'd0 : row + 4'd1;
      end else begin
        next_row <= row;
      end
      store_row  <= store_row_next;
      store_slot <= store_slot_next;
      span_q     <= span_next;
    end
  end

  // --------------------------------------------------------------------------
  // Frame alarms and contract
  // --------------------------------------------------------------------------
  logic expected_start;

  assign expected_start = (next_word == 11'd0) && (next_row == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_run       <= 2'd0;
      frame_tick      <= 1'b0;
      frame_moved     <= 1'b0;
      frame_missing   <= 1'b0;
      contract_breach <= 1'b0;
    end else begin
      if (!tracker_advance) begin
        valid_run <= 2'd0;
      end else if (valid_run != 2'd3) begin
        valid_run <= valid_run + 2'd1;
      end
      frame_tick      <= tracker_advance && tracking && (word == 11'd0) && (row == 4'd0);
      frame_moved     <= frame_start && tracking_q && !expected_start;
      frame_missing   <= tracker_advance && tracking_q && !input_frame && expected_start;
      contract_breach <= tracker_advance && (valid_run == 2'd3);
    end
  end

  assign in_frame = tracking_q;

  // --------------------------------------------------------------------------
  // Read position P = p - N
  // --------------------------------------------------------------------------
  // N = 3 * distance_rows + distance_slots, 20 to 23 payload columns.
  logic [3:0] distance_rows;
  logic [1:0] distance_slots;
  logic       slot_borrow;
  logic [1:0] rotation;
  logic [3:0] read_row;
  logic [3:0] row_after;
  logic [3:0] row_before;

  always_comb begin
    if (column == 7'd0) begin
      distance_rows  = 4'd7;
      distance_slots = 2'd2;
    end else if (column == 7'd1) begin
      distance_rows  = 4'd7;
      distance_slots = 2'd1;
    end else if (column == 7'd2) begin
      distance_rows  = 4'd7;
      distance_slots = 2'd0;
    end else if (column <= 7'd22) begin
      distance_rows  = 4'd6;
      distance_slots = 2'd2;
    end else begin
      distance_rows  = 4'd7;
      distance_slots = 2'd2;
    end
  end

  assign slot_borrow = store_slot < distance_slots;
  assign rotation    = slot_borrow ? store_slot + 2'd3 - distance_slots : store_slot - distance_slots;
  assign read_row    = store_row - distance_rows - {3'd0, slot_borrow};
  assign row_after   = read_row + 4'd1;
  assign row_before  = read_row - 4'd1;

  // slot addresses of P - 1, P and P + 1
  // Used by the slot tags alone, not with 32 positions
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] slot_row [3];
  /* verilator lint_on UNUSEDSIGNAL */

  assign slot_row[0] = (rotation == 2'd2) ? row_after : read_row;
  assign slot_row[1] = read_row;
  assign slot_row[2] = (rotation == 2'd0) ? row_before : read_row;

  // --------------------------------------------------------------------------
  // Tag register: data
  // --------------------------------------------------------------------------
  // The 96 data bits are clocked through four gates of 24 bits.
  logic [3:0] data_clk;

  for (genvar part = 0; part < 4; part++) begin : g_data
    ppd_clock_gate u_gate (
      .clk       (clk),
      .enable    (data_advance),
      .scan_en   (scan_en),
      .gated_clk (data_clk[part])
    );

    logic [23:0] data_part;

    always_ff @(posedge data_clk[part]) begin
      data_part <= input_data[24*part +: 24];
    end

    assign write_data[24*part +: 24] = data_part;
  end

  // --------------------------------------------------------------------------
  // Tag register: control
  // --------------------------------------------------------------------------
  logic emission;

  assign emission = tracking && read_payload;

  // window tags
  if (POSITIONS == 48) begin : g_slot_tags
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_slot    <= 3'd0;
        write_address <= 8'd0;
        read_enable   <= 1'b0;
        read_address  <= 24'd0;
        read_rotation <= 2'd0;
      end else if (window_advance) begin
        // window write
        write_slot[0] <= tracking && payload_column && (store_slot == 2'd0);
        write_slot[1] <= tracking && payload_column && (store_slot == 2'd1);
        write_slot[2] <= tracking && payload_column && (store_slot == 2'd2);
        write_address <= {local_channel, store_row};

        // window read
        read_enable   <= emission;
        read_address  <= {local_channel, slot_row[2], local_channel, slot_row[1], local_channel, slot_row[0]};
        read_rotation <= rotation;
      end
    end
  end else begin : g_lane_tags
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_slot    <= 3'd0;
        write_address <= 8'd0;
        read_enable   <= 1'b0;
        read_rotation <= 2'd0;
      end else if (window_advance) begin
        write_slot[0] <= tracking && payload_column && (store_slot == 2'd0);
        write_slot[1] <= tracking && payload_column && (store_slot == 2'd1);
        write_slot[2] <= 1'b0;
        write_address <= {local_channel, store_row};
        read_enable   <= emission;
        read_rotation <= 2'd0;
      end
    end

    // Junction tags of the read position: the emissions X - 3 to S + 3
    // (span offsets 779 to 3), their step from X, and X - 4.
    localparam logic [9:0] OFFSET_AT_X_3 = 10'd779;
    localparam logic [9:0] OFFSET_AT_S_3 = 10'd3;
    localparam logic [9:0] OFFSET_X_4    = 10'd778;

    function automatic logic [5:0] junction_tags(input logic [9:0] offset);
      logic       junction;
      logic [3:0] step;
      logic       ahead;
      junction      = (offset >= OFFSET_AT_X_3) || (offset <= OFFSET_AT_S_3);
      step          = (offset >= OFFSET_AT_X_3) ? offset[3:0] - 4'd14 : offset[3:0] + 4'd1;
      ahead         = offset == OFFSET_X_4;
      junction_tags = {junction, step, ahead};
    endfunction

    // Read position P = (p - N) mod 32, with N as above
    function automatic logic [4:0] distance_of(input logic [6:0] at_column);
      if (at_column <= 7'd2) begin
        distance_of = 5'd23 - 5'(at_column);
      end else if (at_column <= 7'd22) begin
        distance_of = 5'd20;
      end else begin
        distance_of = 5'd23;
      end
    endfunction

    // The lane copies below are loaded from registers that hold the tags
    // and P of the next word, formed with the tracker's own registers, and
    // from the input register's frame flag alone, so that each copy is
    // loaded through wire and one select. The span tags hold the junction
    // tags of span_q.
    logic [5:0]  span_tags;
    logic [9:0]  span_after;
    logic        span_steps;

    assign span_after = (span_q == LAST_OFFSET) ? 10'd0 : span_q + 10'd1;
    assign span_steps = (next_word[3:0] == 4'd15) && ((next_word[10:4] < 7'd23) || (next_word[10:4] > 7'd25));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        span_tags <= junction_tags(10'd0);
      end else if (tracker_advance && tracking) begin
        if (input_frame) begin
          span_tags <= junction_tags(OFFSET_AT_START);
        end else if (span_steps) begin
          span_tags <= junction_tags(span_after);
        end
      end
    end

    // P of the next word and of a frame start
    // P changes only after the last word of a column, so the values that
    // the column's last word loads are formed two and one words ahead (the
    // column's step of N, then the sum with the store position). Both are
    // taken from next_word without the frame flag, which is harmless since
    // a frame start is never one of the last three words of a column.
    logic [4:0] store_position;
    logic [4:0] turn_step;
    logic [4:0] turn_ahead;
    logic [4:0] turn_start;
    logic       turn_last;
    logic       turn_payload;

    assign store_position = {store_row, store_slot[0]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        turn_step    <= 5'd0;
        turn_ahead   <= 5'd0;
        turn_start   <= 5'd0;
        turn_last    <= 1'b0;
        turn_payload <= 1'b0;
      end else if (tracker_advance && tracking) begin
        // step to the next column: payload count less its N
        if (next_word[10:4] <= 7'd2) begin
          turn_step <= 5'd10 + 5'(next_word[5:4]);
        end else if (next_word[10:4] <= 7'd21) begin
          turn_step <= 5'd13;
        end else begin
          turn_step <= 5'd10;
        end

        turn_ahead   <= store_position + turn_step;
        turn_start   <= store_position + 5'd10;
        turn_last    <= !input_frame && (next_word[3:0] == 4'd14);
        turn_payload <= !input_frame && (next_word[3:0] == 4'd14) && (next_word[10:4] >= 7'd3);
      end
    end

    // The two position registers take their own copies of the strobe and
    // of the accepted frame flag, placed beside them. They leave out the
    // tracking condition, because before the first frame start the frame
    // flag and both turn flags are low and the registers hold.
    logic       position_advance;
    logic       position_frame;
    logic [4:0] position_ahead;
    logic [4:0] position_start;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        position_advance <= 1'b0;
      end else begin
        position_advance <= ing_valid;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        position_frame <= 1'b0;
      end else begin
        position_frame <= ing_valid && ing_frame;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        position_ahead <= 5'd0 - distance_of(7'd0);
        position_start <= 5'd0 - distance_of(7'd0);
      end else begin
        if (position_frame) begin
          position_ahead <= position_start;
        end else if (position_advance && turn_last) begin
          position_ahead <= turn_ahead;
        end

        if (position_advance && turn_payload && !position_frame) begin
          position_start <= turn_start;
        end
      end
    end

    // Each lane loads its own copy of the moved frame start flag, the
    // channel (binary and one-hot), the junction tags and P, so that its
    // row select needs no net across the die; keep stops synthesis merging
    // the equal copies. Each copy loads on the lane's own strobe copy
    // (LANE_STROBE + lane of advance_copy).
    for (genvar lane = 0; lane < 12; lane++) begin : g_lane
      logic        moved_q;
      logic [15:0] select_q;
      logic [5:0]  tags_q;
      logic [8:0]  position_q;

      (* keep *)
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          moved_q    <= 1'b0;
          select_q   <= 16'd1;
          tags_q     <= junction_tags(10'd0);
          position_q <= 9'd0;
        end else if (strobe[OWN + LANE_STROBE + lane]) begin
          moved_q    <= input_frame && tracking_q && !expected_start;
          select_q   <= input_frame ? 16'd1 : 16'd1 << next_word[3:0];
          tags_q     <= input_frame ? junction_tags(OFFSET_AT_START) : span_tags;
          position_q <= input_frame ? {4'd0, position_start} : {next_word[3:0], position_ahead};
        end
      end

      assign read_address[32*lane +: 32] = {moved_q, select_q, tags_q, position_q};
    end
  end

  // capture and read-side tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h1_write        <= 1'b0;
      h2_write        <= 1'b0;
      h3_write        <= 1'b0;
      channel         <= 4'd0;
      at_x            <= 1'b0;
      at_s            <= 1'b0;
      before_x        <= 1'b0;
      moved           <= 1'b0;
      leak_slot       <= 3'd0;
      offset_previous <= 10'd0;
      offset_current  <= 10'd0;
      offset_next     <= 10'd0;
      egress_frame    <= 1'b0;
      unframed        <= 1'b1;
    end else if (tag_advance) begin
      // pointer capture
      h1_write        <= tracking && (row == 4'd3) && (column == 7'd0);
      h2_write        <= tracking && (row == 4'd3) && (column == 7'd1);
      h3_write        <= tracking && (row == 4'd3) && (column == 7'd2);
      channel         <= local_channel;

      // read side
      at_x            <= emission && (span == LAST_OFFSET);
      at_s            <= emission && (span == 10'd0);
      before_x        <= emission && (span == OFFSET_BEFORE_X);
      moved           <= input_frame && tracking_q && !expected_start;
      leak_slot[0]    <= span == LEAK_OFFSET_0;
      leak_slot[1]    <= span == LEAK_OFFSET_1;
      leak_slot[2]    <= span == LEAK_OFFSET_2;
      offset_previous <= (span == 10'd0) ? LAST_OFFSET : span - 10'd1;
      offset_current  <= span;
      offset_next     <= (span == LAST_OFFSET) ? 10'd0 : span + 10'd1;
      egress_frame    <= tracking && (row == 4'd0) && (word == EGRESS_WORD_ZERO);
      unframed        <= !tracking;
    end
  end

  // --------------------------------------------------------------------------
  // Loop start
  // --------------------------------------------------------------------------
  // Raised by the edge that writes the last H2 (row 3, word 31).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_start <= 1'b0;
    end else begin
      loop_start <= tracker_advance && h2_write && (channel == 4'd15);
    end
  end

endmodule
