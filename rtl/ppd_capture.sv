// ============================================================================
// ppd_capture.sv
// Pointer capture registers, loop results, result and missed flags
// ============================================================================

module ppd_capture #(
  parameter  int RESULT_BITS = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [11:0]       advance,

  // ingress writes from the tag register
  input  logic              h1_write,
  input  logic              h2_write,
  input  logic              h3_write,
  input  logic [3:0]        write_channel,
  input  logic [95:0]       write_data,

  // loop read port: the slot is held two cycles and its word follows two
  // cycles after the slot first appears; the flag is the missed flag
  input  logic [7:0]        loop_read_slot,
  output logic [15:0]       loop_read_data,
  output logic              loop_read_flag,

  // loop result write: enable and slot one cycle ahead of the register
  // write, data in its cycle
  input  logic              loop_write_enable,
  input  logic [7:0]        loop_write_slot,
  input  logic [RESULT_BITS-1:0] loop_write_data,

  // read-side fetch of one local channel in every lane; take bits 23:12
  // make a lane's take count as missed
  input  logic [11:0][3:0]  fetch_channel,
  input  logic [23:0]       take,
  output logic [12*RESULT_BITS-1:0] fetch_result,
  output logic [11:0]       fetch_flag,
  output logic [95:0]       fetch_h3
);

  // Slot t is local channel t div 12 of lane t mod 12
  function automatic logic [3:0] slot_index(input logic [7:0] slot);
    slot_index = 4'(slot / 8'd12);
  endfunction

  function automatic logic [3:0] slot_lane(input logic [7:0] slot);
    slot_lane = 4'(slot % 8'd12);
  endfunction

  // --------------------------------------------------------------------------
  // Storage, by lane and local channel
  // --------------------------------------------------------------------------
  logic [7:0] h1_byte [12][16];
  logic [7:0] h2_byte [12][16];
  logic [7:0] h3_byte [12][16];
  logic       flag    [12][16];
  logic       missed  [12][16];

  // --------------------------------------------------------------------------
  // Loop write decode, registered per lane
  // --------------------------------------------------------------------------
  // Each lane holds its own copy of the decoded slot, so that no write
  // enable net spans the die; keep stops synthesis merging the equal
  // copies.
  logic [3:0]  write_lane;
  logic [3:0]  write_index;
  logic        loop_select [12][16];
  logic [11:0] loop_lane;

  assign write_lane  = slot_lane(loop_write_slot);
  assign write_index = slot_index(loop_write_slot);

  for (genvar lane = 0; lane < 12; lane++) begin : g_decode
    logic       hit_q;
    logic [3:0] index_q;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hit_q <= 1'b0;
      end else begin
        hit_q <= loop_write_enable && loop_write_slot < 8'd192 && write_lane == 4'(lane);
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      index_q <= write_index;
    end

    for (genvar index = 0; index < 16; index++) begin : g_channel
      assign loop_select[lane][index] = hit_q && (index_q == 4'(index));
    end

    assign loop_lane[lane] = hit_q;
  end

  // --------------------------------------------------------------------------
  // Registers of one lane
  // --------------------------------------------------------------------------
  // Every byte has a gate of its own: the bytes are written at different
  // words, and per-lane write buses then need no multiplexer per channel.
  for (genvar lane = 0; lane < 12; lane++) begin : g_lane
    logic [7:0] ingress_byte;
    logic [7:0] h1_bus;
    logic [7:0] h2_bus;

    assign ingress_byte = write_data[8*lane +: 8];

    // The loop wins a lane's bus; the ingress byte of that lane is then
    // dropped, which happens only when a moved frame start repeats row 3
    // while the loop runs.
    assign h1_bus = loop_lane[lane] ? loop_write_data[15:8] : ingress_byte;
    assign h2_bus = loop_lane[lane] ? loop_write_data[7:0] : ingress_byte;

    for (genvar index = 0; index < 16; index++) begin : g_channel
      logic ingress_select;
      logic h1_enable;
      logic h2_enable;
      logic h1_clk;
      logic h2_clk;
      logic take_select;

      assign ingress_select = advance[lane] && (write_channel == 4'(index)) && !loop_lane[lane];
      assign h1_enable      = loop_select[lane][index] || (ingress_select && h1_write);
      assign h2_enable      = loop_select[lane][index] || (ingress_select && h2_write);
      assign take_select    = advance[lane] && take[lane] && (fetch_channel[lane] == 4'(index));

      // H1 or result bits 15:8
      ppd_clock_gate u_h1_gate (
        .clk       (clk),
        .enable    (h1_enable),
        .scan_en   (scan_en),
        .gated_clk (h1_clk)
      );

      logic [7:0] h1_q;

      always_ff @(posedge h1_clk) begin
        h1_q <= h1_bus;
      end

      assign h1_byte[lane][index] = h1_q;

      // H2 or result bits 7:0
      ppd_clock_gate u_h2_gate (
        .clk       (clk),
        .enable    (h2_enable),
        .scan_en   (scan_en),
        .gated_clk (h2_clk)
      );

      logic [7:0] h2_q;

      always_ff @(posedge h2_clk) begin
        h2_q <= h2_bus;
      end

      assign h2_byte[lane][index] = h2_q;

      // Result flag: the loop's write wins over the take at X and over
      // the H1 capture, which discards a result written too late.
      logic flag_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          flag_q <= 1'b0;
        end else if (loop_select[lane][index]) begin
          flag_q <= 1'b1;
        end else if (take_select || (ingress_select && h1_write)) begin
          flag_q <= 1'b0;
        end
      end

      assign flag[lane][index] = flag_q;

      // Missed flag: the outcome of the last X alone. A loop write after
      // its X must not clear it, since the read side has then emitted all
      // ones for the span and centred the channel. Take bit 12 + lane
      // marks a take that counts as missed whatever the result flag, as
      // after a moved frame start.
      logic missed_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          missed_q <= 1'b0;
        end else if (take_select) begin
          missed_q <= !flag_q || take[12 + lane];
        end
      end

      assign missed[lane][index] = missed_q;
    end
  end

  // --------------------------------------------------------------------------
  // Result bits above 15
  // --------------------------------------------------------------------------
  // They exist only where RESULT_BITS is wider than H1 and H2, and load on
  // their channel's H1 gate; an H1 capture clears them.
  if (RESULT_BITS > 16) begin : g_upper
    logic [RESULT_BITS-17:0] upper_bits [12][16];

    for (genvar lane = 0; lane < 12; lane++) begin : g_lane
      for (genvar index = 0; index < 16; index++) begin : g_channel
        logic [RESULT_BITS-17:0] upper_q;

        always_ff @(posedge ppd_capture.g_lane[lane].g_channel[index].h1_clk) begin
          upper_q <= loop_lane[lane] ? loop_write_data[RESULT_BITS-1:16] : '0;
        end

        assign upper_bits[lane][index] = upper_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // H3, gated per channel and three lanes
  // --------------------------------------------------------------------------
  for (genvar index = 0; index < 16; index++) begin : g_h3
    for (genvar triple = 0; triple < 4; triple++) begin : g_triple
      logic h3_clk;

      ppd_clock_gate u_gate (
        .clk       (clk),
        .enable    (advance[3*triple + 1] && h3_write && (write_channel == 4'(index))),
        .scan_en   (scan_en),
        .gated_clk (h3_clk)
      );

      logic [23:0] h3_q;

      always_ff @(posedge h3_clk) begin
        h3_q <= write_data[24*triple +: 24];
      end

      for (genvar member = 0; member < 3; member++) begin : g_member
        assign h3_byte[3*triple + member][index] = h3_q[8*member +: 8];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Loop read port
  // --------------------------------------------------------------------------
  // The slot is decoded into a copy per lane, each lane registers the word
  // of its selected channel, and the lane words meet in an AND-OR select
  // that the loop registers. The lane word samples the channel registers
  // at the end of the slot's second cycle.
  logic [3:0]  read_lane;
  logic [3:0]  read_index;
  logic [16:0] lane_word [12];
  logic [11:0] lane_hit;

  assign read_lane  = slot_lane(loop_read_slot);
  assign read_index = slot_index(loop_read_slot);

  for (genvar lane = 0; lane < 12; lane++) begin : g_read
    logic        select_hit_q;
    logic [3:0]  select_index_q;
    logic        word_hit_q;
    logic [16:0] word_q;

    // Slot decode, one copy per lane
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select_hit_q <= 1'b0;
      end else begin
        select_hit_q <= loop_read_slot < 8'd192 && read_lane == 4'(lane);
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      select_index_q <= read_index;
    end

    // Lane word
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word_hit_q <= 1'b0;
        word_q[16] <= 1'b0;
      end else begin
        word_hit_q <= select_hit_q;
        word_q[16] <= missed[lane][select_index_q];
      end
    end

    always_ff @(posedge clk) begin
      word_q[15:0] <= {h1_byte[lane][select_index_q], h2_byte[lane][select_index_q]};
    end

    assign lane_word[lane] = word_q;
    assign lane_hit[lane]  = word_hit_q;
  end

  always_comb begin
    logic [16:0] selected;
    selected = 17'd0;
    for (int lane = 0; lane < 12; lane++) begin
      selected = selected | ({17{lane_hit[lane]}} & lane_word[lane]);
    end
    loop_read_data = selected[15:0];
    loop_read_flag = selected[16];
  end

  // --------------------------------------------------------------------------
  // Read-side fetch
  // --------------------------------------------------------------------------
  for (genvar lane = 0; lane < 12; lane++) begin : g_fetch
    if (RESULT_BITS > 16) begin : g_wide
      assign fetch_result[RESULT_BITS*lane +: RESULT_BITS] = {g_upper.upper_bits[lane][fetch_channel[lane]], h1_byte[lane][fetch_channel[lane]], h2_byte[lane][fetch_channel[lane]]};
    end else begin : g_narrow
      assign fetch_result[16*lane +: 16] = {h1_byte[lane][fetch_channel[lane]], h2_byte[lane][fetch_channel[lane]]};
    end
    assign fetch_flag[lane]            = flag[lane][fetch_channel[lane]];
    assign fetch_h3[8*lane +: 8]       = h3_byte[lane][fetch_channel[lane]];
  end

endmodule
