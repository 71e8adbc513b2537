// ============================================================================
// ppd_lane_readside_tb.sv
// Lane read side and aligners against expected fields
// ============================================================================

`timescale 1ns/1ps

module ppd_lane_readside_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam real CLK_PERIOD = 7.234;
  localparam int  LANES      = 12;
  localparam int  CHANNELS   = 16;
  localparam int  MAX_WORDS  = 400000;
  localparam int  MAX_FRAMES = 32;
  localparam int  SPAN       = 783;
  localparam int  DEPTH      = 5;

  // span offsets of the capture events, as the read side meets them
  localparam int  H1_OFFSET     = 760;
  localparam int  H2_OFFSET     = 761;
  localparam int  H3_OFFSET     = 762;
  localparam int  RESULT_OFFSET = 770;

  // ==========================================================================
  // Case files
  // ==========================================================================
  logic [35:0]  words    [MAX_WORDS];
  logic [143:0] expected [MAX_WORDS];
  logic [63:0]  events   [MAX_FRAMES * LANES * CHANNELS];
  int           word_count;
  int           event_count;
  int           frame_count;
  int           fault_position;
  int           resync_position;
  string        case_dir;

  initial begin
    int handle;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case=DIR");
    end
    if (!$value$plusargs("fault=%d", fault_position)) begin
      fault_position = -1;
    end
    handle = $fopen({case_dir, "/counts.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "missing %s/counts.txt", case_dir);
    end
    if ($fscanf(handle, "%d %d %d", word_count, event_count, frame_count) != 3) begin
      $fatal(1, "unreadable counts.txt");
    end
    $fclose(handle);
    if ((word_count > MAX_WORDS) || (frame_count > MAX_FRAMES)) begin
      $fatal(1, "case too large");
    end
    $readmemh({case_dir, "/words.hex"}, words, 0, word_count - 1);
    $readmemh({case_dir, "/expected.hex"}, expected, 0, word_count - 1);
    $readmemh({case_dir, "/events.hex"}, events, 0, event_count - 1);
    handle = $fopen({case_dir, "/move.txt"}, "r");
    if ((handle == 0) || ($fscanf(handle, "%d", resync_position) != 1)) begin
      $fatal(1, "missing or unreadable %s/move.txt", case_dir);
    end
    $fclose(handle);
  end

  // ==========================================================================
  // Clock, reset and word strobe
  // ==========================================================================
  logic clk   = 1'b0;
  logic rst_n = 1'b0;
  logic advance = 1'b0;
  int   cycle = 0;
  int   index = 0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // Stretches of 2,000 words at full rate, at the contract's 3 in 4, and
  // with random gaps of at most one cycle in four.
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n || (index >= word_count)) begin
      advance <= 1'b0;
    end else if (((index / 2000) % 3) == 0) begin
      advance <= 1'b1;
    end else if (((index / 2000) % 3) == 1) begin
      advance <= (cycle % 4) != 3;
    end else begin
      advance <= ((cycle % 4) != 3) || ($urandom_range(1, 0) == 1);
    end
  end

  // ==========================================================================
  // Tag register
  // ==========================================================================
  logic             emission;
  logic             moved;
  logic [3:0]       channel;
  logic [19:0]      position;
  logic [9:0]       offset_current;
  logic [11:0][3:0] lane_channel;

  assign emission       = words[index][35];
  assign moved          = words[index][30];
  assign channel        = words[index][34:31];
  assign position       = words[index][29:10];
  assign offset_current = words[index][9:0];
  assign lane_channel   = {LANES{channel}};

  // junction tags, loaded beside the span offset in each lane's copy
  logic       junction;
  logic [3:0] junction_step;
  logic       before_junction;

  assign junction        = (offset_current >= 10'd779) || (offset_current <= 10'd3);
  assign junction_step   = (offset_current >= 10'd779) ? offset_current[3:0] - 4'd14 : offset_current[3:0] + 4'd1;
  assign before_junction = offset_current == 10'd778;

  // ==========================================================================
  // Units under test
  // ==========================================================================
  logic [11:0]       read_enable;
  logic [11:0][7:0]  read_address;
  logic [11:0][15:0] read_data;
  logic [11:0][3:0]  fetch_channel;
  logic [11:0]       take;
  logic [11:0]       take_missed;
  logic [203:0]      fetch_result;
  logic [11:0]       fetch_flag;
  logic [95:0]       fetch_h3;
  logic [11:0][15:0] stage_pair;
  logic [11:0][7:0]  stage_h3;
  logic [11:0][2:0]  first_select;
  logic [11:0][2:0]  second_select;
  logic [11:0][2:0]  bit_offset;
  logic [11:0][1:0]  stage_count;
  logic [11:0]       stage_spe;
  logic [11:0]       stage_ones;
  logic              stage_frame;
  logic              stage_unframed;
  logic              loop_overrun;

  ppd_lane_readside u_readside (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .advance        (advance),
    .lane_advance   ({LANES{advance}}),
    .emission       (emission),
    .lane_moved     ({LANES{moved}}),
    .lane_select    ({LANES{16'd1 << channel}}),
    .lane_junction  ({LANES{junction}}),
    .lane_step      ({LANES{junction_step}}),
    .lane_before    ({LANES{before_junction}}),
    .lane_channel   (lane_channel),
    .read_position  ({LANES{position[4:0]}}),
    .offset_current (offset_current),
    .egress_frame   (1'b0),
    .unframed       (1'b0),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data),
    .fetch_channel  (fetch_channel),
    .take           (take),
    .take_missed    (take_missed),
    .fetch_result   (fetch_result),
    .fetch_flag     (fetch_flag),
    .fetch_h3       (fetch_h3),
    .stage_pair     (stage_pair),
    .stage_h3       (stage_h3),
    .first_select   (first_select),
    .second_select  (second_select),
    .bit_offset     (bit_offset),
    .stage_count    (stage_count),
    .stage_spe      (stage_spe),
    .stage_ones     (stage_ones),
    .stage_frame    (stage_frame),
    .stage_unframed (stage_unframed),
    .loop_overrun   (loop_overrun)
  );

  logic [11:0][8:0] field;
  logic [11:0][1:0] field_count;
  logic [11:0]      field_spe;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ppd_lane_aligner u_aligner (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .advance       (advance),
      .word          (read_data[lane]),
      .pair          (stage_pair[lane]),
      .h3            (stage_h3[lane]),
      .first_select  (first_select[lane]),
      .second_select (second_select[lane]),
      .bit_offset    (bit_offset[lane]),
      .count         (stage_count[lane]),
      .spe           (stage_spe[lane]),
      .ones          (stage_ones[lane]),
      .field         (field[lane]),
      .field_count   (field_count[lane]),
      .field_spe     (field_spe[lane])
    );
  end

  // ==========================================================================
  // Window macros
  // ==========================================================================
  // Each stored position holds a byte computed from lane, channel and
  // position. A row read returns the two positions of the row that lie
  // nearest the read position, which must be within P - 3 to P + 7.
  int errors = 0;

  function automatic logic [7:0] stored_byte(input int lane, input int local_channel, input int stored);
    int value;
    value = stored * 151 + lane * 37 + local_channel * 11 + (stored >>> 3) * 7;
    if (stored == fault_position) begin
      value = value ^ 1;
    end
    return 8'(value);
  endfunction

  logic [19:0]       a2_position;
  logic [19:0]       m_position;
  logic [11:0][15:0] macro_data;

  always @(posedge clk) begin
    if (advance) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (read_enable[lane]) begin
          int row_first;
          row_first = int'(read_address[lane][3:0]) * 2;
          while (row_first < int'(a2_position) - 12) begin
            row_first = row_first + 32;
          end
          if ((row_first < int'(a2_position) - 3) || (row_first + 1 > int'(a2_position) + 7)) begin
            errors++;
            $display("ERROR word %0d lane %0d: row %0d holds positions %0d, out of reach of %0d",
                     index, lane, read_address[lane][3:0], row_first, a2_position);
          end
          macro_data[lane] <= {stored_byte(lane, int'(read_address[lane][7:4]), row_first + 1),
                               stored_byte(lane, int'(read_address[lane][7:4]), row_first)};
        end
      end
      read_data   <= macro_data;
      a2_position <= position;
      m_position  <= a2_position;
    end
  end

  // ==========================================================================
  // Pointer capture
  // ==========================================================================
  logic [16:0] result_q [LANES][CHANNELS];
  logic        flag_q   [LANES][CHANNELS];
  logic [7:0]  h3_q     [LANES][CHANNELS];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_fetch
    assign fetch_result[17*lane +: 17] = result_q[lane][fetch_channel[lane]];
    assign fetch_flag[lane]            = flag_q[lane][fetch_channel[lane]];
    assign fetch_h3[8*lane +: 8]       = h3_q[lane][fetch_channel[lane]];
  end

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < CHANNELS; slot++) begin
        result_q[lane][slot] = 17'd0;
        flag_q[lane][slot]   = 1'b0;
        h3_q[lane][slot]     = 8'd0;
      end
    end
  end

  // H1, H2 and H3 arrive, and the loop writes its result, at fixed span
  // offsets of the word in the tag register; the take clears the flag.
  // After a moved frame start, the first take of every channel, and no
  // other, counts as missed.
  int resync_takes = 0;

  always @(posedge clk) begin
    if (advance) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (take[lane]) begin
          flag_q[lane][fetch_channel[lane]] <= 1'b0;
        end
        if (take_missed[lane]) begin
          resync_takes++;
        end
        if (take_missed[lane] != (take[lane] && (int'(m_position) == resync_position))) begin
          errors++;
          $display("ERROR word %0d lane %0d channel %0d position %0d: take %0d counted as missed %0d",
                   index, lane, fetch_channel[lane], m_position, take[lane], take_missed[lane]);
        end
      end
      if (emission) begin
        int frame;
        frame = int'(position) / SPAN;
        for (int lane = 0; lane < LANES; lane++) begin
          logic [63:0] entry;
          entry = events[(frame * LANES + lane) * CHANNELS + int'(channel)];
          if (offset_current == 10'(H1_OFFSET)) begin
            result_q[lane][channel] <= {1'b0, entry[50:43], result_q[lane][channel][7:0]};
            flag_q[lane][channel]   <= 1'b0;
          end else if (offset_current == 10'(H2_OFFSET)) begin
            result_q[lane][channel][7:0] <= entry[42:35];
          end else if (offset_current == 10'(H3_OFFSET)) begin
            h3_q[lane][channel] <= entry[34:27];
          end else if (offset_current == 10'(RESULT_OFFSET)) begin
            result_q[lane][channel] <= entry[16:0];
            flag_q[lane][channel]   <= entry[51];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Word index and checks
  // ==========================================================================
  int   checked  = 0;
  logic advanced = 1'b0;

  always @(posedge clk) begin
    advanced <= advance;
    if (advance) begin
      index <= index + 1;
    end
  end

  always @(negedge clk) begin
    if (rst_n && advanced && (index >= DEPTH)) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [11:0] want;
        logic [11:0] got;
        want = expected[index - DEPTH][12*lane +: 12];
        got  = {field[lane], field_count[lane], field_spe[lane]};
        if (got !== want) begin
          errors++;
          if (errors <= 20) begin
            $display("ERROR word %0d lane %0d channel %0d position %0d: field %03x count %0d spe %0d, expected %03x %0d %0d",
                     index - DEPTH, lane, words[index - DEPTH][34:31], words[index - DEPTH][29:10],
                     field[lane], field_count[lane], field_spe[lane], want[11:3], want[2:1], want[0]);
          end
        end
        checked++;
      end
    end
  end

  // The check above reads the bit select stage after the edge: stage R5
  // holds the word that the tag register held five edges earlier.
  initial begin
    // Released after a falling edge, as the core reset synchronizer
    // releases it after a rising edge.
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait (index >= word_count);
    repeat (8) @(posedge clk);
    if ((resync_position >= 0) && (resync_takes != LANES * CHANNELS)) begin
      errors++;
      $display("ERROR %0d takes counted as missed after the moved frame start, expected %0d", resync_takes, LANES * CHANNELS);
    end
    if ((errors == 0) && (checked > 0)) begin
      $display("PASS ppd_lane_readside_tb: %0d fields of %0d words", checked, word_count);
    end else begin
      $display("FAIL ppd_lane_readside_tb: %0d errors in %0d fields", errors, checked);
    end
    $finish;
  end

endmodule
