// ============================================================================
// ppd_lane_readside.sv
// Lane read side: junction decode, leak slots, twelve lanes
// ============================================================================

module ppd_lane_readside (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              advance,
  input  logic [11:0]       lane_advance,

  // tag register, with a copy for each lane of the moved frame start flag,
  // the channel (one-hot and binary), the junction tags and P
  input  logic              emission,
  input  logic [11:0]       lane_moved,
  input  logic [11:0][15:0] lane_select,
  input  logic [11:0]       lane_junction,
  input  logic [11:0][3:0]  lane_step,
  input  logic [11:0]       lane_before,
  input  logic [11:0][3:0]  lane_channel,
  input  logic [11:0][4:0]  read_position,
  input  logic [9:0]        offset_current,
  input  logic              egress_frame,
  input  logic              unframed,

  // window port B and read capture
  output logic [11:0]       read_enable,
  output logic [11:0][7:0]  read_address,
  input  logic [11:0][15:0] read_data,

  // pointer capture fetch, per lane
  output logic [11:0][3:0]  fetch_channel,
  output logic [11:0]       take,
  output logic [11:0]       take_missed,
  input  logic [203:0]      fetch_result,
  input  logic [11:0]       fetch_flag,
  input  logic [95:0]       fetch_h3,

  // read capture stage, per lane, to the aligners
  output logic [11:0][15:0] stage_pair,
  output logic [11:0][7:0]  stage_h3,
  output logic [11:0][2:0]  first_select,
  output logic [11:0][2:0]  second_select,
  output logic [11:0][2:0]  bit_offset,
  output logic [11:0][1:0]  stage_count,
  output logic [11:0]       stage_spe,
  output logic [11:0]       stage_ones,
  output logic              stage_frame,
  output logic              stage_unframed,

  output logic              loop_overrun
);

  // --------------------------------------------------------------------------
  // Span figures
  // --------------------------------------------------------------------------
  localparam int          SPAN           = 783;
  localparam int          SLOT_COUNTS    = 8;
  localparam logic [9:0]  BEFORE_X_3     = 10'd778;
  localparam logic [9:0]  AT_X_3         = 10'd779;
  localparam logic [9:0]  AT_X_1         = 10'd781;
  localparam logic [9:0]  AT_X           = 10'd782;
  localparam logic [9:0]  AT_S_3         = 10'd3;
  localparam logic [9:0]  SNAPSHOT       = 10'd756;
  localparam logic [9:0]  NEAR_FIRST     = 10'd757;

  // Slot i of a span with k leaks is at offset 783 (2i + 1) / (2k).
  function automatic logic slot_of(input logic [9:0] offset, input int count);
    slot_of = 1'b0;
    for (int index = 0; index < count; index++) begin
      if (offset == 10'((SPAN * (2 * index + 1)) / (2 * count))) begin
        slot_of = 1'b1;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Leak slots of the tag register
  // --------------------------------------------------------------------------
  logic [7:0] slots;

  for (genvar count = 1; count <= SLOT_COUNTS; count++) begin : g_slots
    assign slots[count - 1] = slot_of(offset_current, count);
  end

  // The capture register holds a span's result from its take at X - 2 to
  // the next frame's H1, which the read side meets at offset 760. Its j1
  // is measured against the anchor, which counts X - 1 and X as offsets -2
  // and -1 of the new span. From offset 757 on, the span's own J1 is known
  // by its distance back from X, kept at offset 756, and to_x is the
  // distance from the read position forward to X.
  logic        current;
  logic        near_x;
  logic        snapshot;
  logic [10:0] anchor;
  logic [5:0]  to_x;

  assign current  = (offset_current < NEAR_FIRST) || (offset_current >= AT_X_1);
  assign near_x   = (offset_current >= NEAR_FIRST) || (offset_current <= AT_S_3);
  assign snapshot = offset_current == SNAPSHOT;
  assign anchor   = (offset_current >= AT_X_1) ? {1'b0, offset_current} - 11'(SPAN) : {1'b0, offset_current};
  assign to_x     = (offset_current >= NEAR_FIRST) ? 6'(AT_X - offset_current) : 6'd63 - 6'(offset_current);

  // --------------------------------------------------------------------------
  // Shared stage tags
  // --------------------------------------------------------------------------
  // Each lane loads its own copy of these tags (of the anchor in the macro
  // stage, of the others in the read capture stage), so that the nets
  // across the die run from register to register.
  logic        tag_clk;
  logic [7:0]  a2_slots;
  logic        a2_current;
  logic        a2_near_x;
  logic        a2_snapshot;
  logic [10:0] a2_anchor;
  logic [5:0]  a2_to_x;
  logic [4:0]  a2_position;
  logic [7:0]  m_slots;
  logic        m_current;
  logic        m_near_x;
  logic        m_snapshot;
  logic [5:0]  m_to_x;
  logic [4:0]  m_position;

  ppd_clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    // address stage; lane 0's copy of P serves the shared stages
    a2_slots       <= slots;
    a2_current     <= current;
    a2_near_x      <= near_x;
    a2_snapshot    <= snapshot;
    a2_anchor      <= anchor;
    a2_to_x        <= to_x;
    a2_position    <= read_position[0];

    // macro stage
    m_slots        <= a2_slots;
    m_current      <= a2_current;
    m_near_x       <= a2_near_x;
    m_snapshot     <= a2_snapshot;
    m_to_x         <= a2_to_x;
    m_position     <= a2_position;
  end

  // --------------------------------------------------------------------------
  // Frame tags of the egress
  // --------------------------------------------------------------------------
  // The unframed tag resets to 1, so it is held on the free clock with an
  // enable: a gated flip-flop that sees no clock edge during reset would
  // start a two-state simulation at 0.
  logic a2_frame;
  logic a2_unframed;
  logic m_frame;
  logic m_unframed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a2_frame       <= 1'b0;
      a2_unframed    <= 1'b1;
      m_frame        <= 1'b0;
      m_unframed     <= 1'b1;
      stage_frame    <= 1'b0;
      stage_unframed <= 1'b1;
    end else if (advance) begin
      a2_frame       <= egress_frame;
      a2_unframed    <= unframed;
      m_frame        <= a2_frame;
      m_unframed     <= a2_unframed;
      stage_frame    <= m_frame;
      stage_unframed <= m_unframed;
    end
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  logic [11:0] overrun;

  for (genvar lane = 0; lane < 12; lane++) begin : g_lane
    ppd_lane_reader u_reader (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .advance         (lane_advance[lane]),
      .emission        (emission),
      .moved           (lane_moved[lane]),
      .channel         (lane_channel[lane]),
      .channel_select  (lane_select[lane]),
      .read_position   (read_position[lane]),
      .junction        (lane_junction[lane]),
      .junction_step   (lane_step[lane]),
      .before_junction (lane_before[lane]),
      .address_anchor  (a2_anchor),
      .macro_to_x      (m_to_x),
      .macro_current   (m_current),
      .macro_near_x    (m_near_x),
      .macro_snapshot  (m_snapshot),
      .macro_slots     (m_slots),
      .macro_position  (m_position),
      .read_enable     (read_enable[lane]),
      .read_address    (read_address[lane]),
      .read_data       (read_data[lane]),
      .fetch_channel   (fetch_channel[lane]),
      .take            (take[lane]),
      .take_missed     (take_missed[lane]),
      .fetch_result    (fetch_result[17*lane +: 17]),
      .fetch_flag      (fetch_flag[lane]),
      .fetch_h3        (fetch_h3[8*lane +: 8]),
      .stage_pair      (stage_pair[lane]),
      .stage_h3        (stage_h3[lane]),
      .first_select    (first_select[lane]),
      .second_select   (second_select[lane]),
      .bit_offset      (bit_offset[lane]),
      .stage_count     (stage_count[lane]),
      .stage_spe       (stage_spe[lane]),
      .stage_ones      (stage_ones[lane]),
      .overrun         (overrun[lane])
    );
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

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  logic              junction;
  logic signed [3:0] junction_step;
  logic              before_junction;

  assign junction        = (offset_current >= AT_X_3) || (offset_current <= AT_S_3);
  assign junction_step   = (offset_current >= AT_X_3) ? offset_current[3:0] - 4'd14 : offset_current[3:0] + 4'd1;
  assign before_junction = offset_current == BEFORE_X_3;

  for (genvar lane = 0; lane < 12; lane++) begin : g_check
    always_ff @(posedge clk) begin
      if (advance) begin
        lane_tags : assert ({lane_junction[lane], lane_step[lane], lane_before[lane]} == {junction, junction_step, before_junction})
          else $error("lane %0d: junction tags %b%b%b at span offset %0d", lane, lane_junction[lane], lane_step[lane], lane_before[lane], offset_current);
        lane_one_hot : assert (lane_select[lane] == (16'd1 << lane_channel[lane]))
          else $error("lane %0d: channel one-hot %h for channel %0d", lane, lane_select[lane], lane_channel[lane]);
      end
    end
  end

endmodule
