// ============================================================================
// ppd_tb_pkg.sv
// Frame arithmetic and SONET pointer rules for the testbench
// ============================================================================

package ppd_tb_pkg;

  // --------------------------------------------------------------------------
  // Frame arithmetic
  // --------------------------------------------------------------------------
  localparam int LANES           = 12;
  localparam int CHANNELS        = 192;
  localparam int WORDS_PER_ROW   = 1440;
  localparam int WORDS_PER_FRAME = 12960;
  localparam int POSITIONS       = 783;
  localparam int LATENCY_WORDS   = 373;
  localparam int POSITION_X      = 260;
  localparam int POSITION_S      = 261;
  localparam int ROW3_WORD0      = 3 * WORDS_PER_ROW;
  localparam int J1_ON_H3        = 783;
  localparam int NO_J1           = 1023;
  localparam int CENTRE          = 8;
  localparam int INIT_CYCLES     = 194;

  // Per-channel stream buffer of the checker, in bytes
  localparam int STREAM_DEPTH    = 4096;
  localparam int STREAM_MASK     = STREAM_DEPTH - 1;

  // --------------------------------------------------------------------------
  // Loop result actions
  // --------------------------------------------------------------------------
  localparam int ACTION_NONE      = 0;
  localparam int ACTION_INCREMENT = 1;
  localparam int ACTION_DECREMENT = 2;
  localparam int ACTION_AIS       = 3;

  // --------------------------------------------------------------------------
  // Interpreter states, coded as in CHAN_STATUS
  // --------------------------------------------------------------------------
  localparam int STATE_LOP  = 0;
  localparam int STATE_NORM = 1;
  localparam int STATE_AIS  = 2;
  localparam int STATE_CONC = 3;
  localparam int STATE_LOPC = 4;
  localparam int STATE_AISC = 5;

  // --------------------------------------------------------------------------
  // Pointer indications
  // --------------------------------------------------------------------------
  localparam int INDICATION_AIS       = 0;
  localparam int INDICATION_CONC      = 1;
  localparam int INDICATION_NDF       = 2;
  localparam int INDICATION_NORMAL    = 3;
  localparam int INDICATION_INCREMENT = 4;
  localparam int INDICATION_DECREMENT = 5;
  localparam int INDICATION_NEW       = 6;
  localparam int INDICATION_INVALID   = 7;

  // --------------------------------------------------------------------------
  // Pointer events
  // --------------------------------------------------------------------------
  localparam int EVENT_NONE        = 0;
  localparam int EVENT_INCREMENT   = 1;
  localparam int EVENT_DECREMENT   = 2;
  localparam int EVENT_NEW_POINTER = 3;

  // --------------------------------------------------------------------------
  // Generator pointer kinds, one per channel and frame
  // --------------------------------------------------------------------------
  localparam int KIND_NORMAL    = 0;   // 0110, current pointer
  localparam int KIND_INCREMENT = 1;   // 0110, I bits of the current pointer inverted
  localparam int KIND_DECREMENT = 2;   // 0110, D bits of the current pointer inverted
  localparam int KIND_NDF       = 3;   // 1001, new value
  localparam int KIND_NEW       = 4;   // 0110, new value without NDF
  localparam int KIND_AIS       = 5;   // H1 = H2 = 0xFF
  localparam int KIND_CONC      = 6;   // 1001 SS 1111111111
  localparam int KIND_RAW       = 7;   // H1 and H2 as given
  localparam int KIND_INVERTED  = 8;   // 0110, every bit of the current pointer inverted
  localparam int KIND_FRESH     = 9;   // 0110, a new value that reads as neither justification
  localparam int KIND_MASKED    = 10;  // flag as given, current pointer with the given bits inverted

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [15:0] ADDRESS_ID          = 16'h0000;
  localparam logic [15:0] ADDRESS_CONFIG      = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS      = 16'h0002;
  localparam logic [15:0] ADDRESS_ALARM       = 16'h0003;
  localparam logic [15:0] ADDRESS_FRAME_COUNT = 16'h0004;
  localparam logic [15:0] ADDRESS_CHANNEL     = 16'h0100;
  localparam logic [31:0] ID_VALUE            = 32'h0050_5044;
  localparam logic [31:0] CONFIG_RESET        = 32'h0000_0002;
  localparam int          CONFIG_SLOT_ORDER   = 5;

  // --------------------------------------------------------------------------
  // Alarm bits
  // --------------------------------------------------------------------------
  localparam int ALARM_FRAME_MOVED   = 0;
  localparam int ALARM_FRAME_MISSING = 1;
  localparam int ALARM_CONTRACT      = 2;
  localparam int ALARM_LOOP_OVERRUN  = 3;
  localparam int ALARM_SLIP          = 4;
  localparam int ALARM_LOP           = 5;
  localparam int ALARM_AIS           = 6;

  // --------------------------------------------------------------------------
  // Numbering
  // --------------------------------------------------------------------------

  // Time-slot orders, as CONFIG.slot_order selects them. Slot t = 64 s +
  // 16 a + 4 b + c holds STS-1 48 a + 12 b + 3 c + s + 1 in the single-stage
  // order of STS-3s and 48 c + 12 b + 3 a + s + 1 in the multi-stage
  // interleave.
  localparam int ORDER_SINGLE = 0;
  localparam int ORDER_MULTI  = 1;

  // Order of the register model, reset value single-stage
  int config_slot_order = ORDER_SINGLE;

  // STS-1 number, from 1, of time slot t in an order
  function automatic int sts1_in_order(input int order, input int slot);
    int s;
    int a;
    int b;
    int c;
    s = slot / 64;
    a = (slot / 16) % 4;
    b = (slot / 4) % 4;
    c = slot % 4;
    if (order == ORDER_MULTI) begin
      return 48 * c + 12 * b + 3 * a + s + 1;
    end
    return 48 * a + 12 * b + 3 * c + s + 1;
  endfunction

  // Time slot of STS-1 number n in an order, with n - 1 = 48 u + 12 b + 3 v + s
  function automatic int slot_in_order(input int order, input int number);
    int s;
    int u;
    int b;
    int v;
    s = (number - 1) % 3;
    v = ((number - 1) / 3) % 4;
    b = ((number - 1) / 12) % 4;
    u = (number - 1) / 48;
    if (order == ORDER_MULTI) begin
      return 64 * s + 16 * v + 4 * b + u;
    end
    return 64 * s + 16 * u + 4 * b + v;
  endfunction

  // Time slot of loop step i in the register model's order
  function automatic int slot_of_step(input int step);
    return slot_in_order(config_slot_order, step + 1);
  endfunction

  // STS-1 number, from 1, of time slot t in the register model's order
  function automatic int sts1_of_slot(input int slot);
    return sts1_in_order(config_slot_order, slot);
  endfunction

  // Time slot of STS-1 number n, from 1, in the register model's order
  function automatic int slot_of_sts1(input int number);
    return slot_in_order(config_slot_order, number);
  endfunction

  // Leak slots of Table 7
  function automatic bit is_leak_slot(input int leaks, input int offset);
    case (leaks)
      1: return offset == 391;
      2: return (offset == 130) || (offset == 652);
      3: return (offset == 130) || (offset == 391) || (offset == 652);
      default: return 1'b0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Spread leak plan of ppd_lane
  // --------------------------------------------------------------------------
  localparam int BACKLOG_RANGE   = 32;
  localparam int BACKLOG_AT_X    = 24;
  localparam int SPAN_LEAKS      = 8;
  localparam int SINCE_LIMIT     = 32767;
  localparam int BURST_SPACING   = 3;
  localparam int BURST_INTERVAL  = 32;
  localparam int PERIOD_LIMIT    = 16383;
  localparam int PERIOD_FRACTION = 6;
  localparam int RATE_LEAKS      = 32;
  localparam int TIMEOUT_PERIODS = 5;
  localparam int DRAIN_FRAMES    = 2048;
  localparam int CENTRE_FRAMES   = 512;
  localparam int CENTRE_BAND     = 16;

  // Leak slots of a span with a signed count: offsets 783 (2 i + 1) / (2 k)
  function automatic bit is_spread_slot(input int leaks, input int offset);
    int count;
    count = (leaks < 0) ? -leaks : leaks;
    for (int i = 0; i < count; i++) begin
      if (offset == (POSITIONS * (2 * i + 1)) / (2 * count)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Content
  // --------------------------------------------------------------------------

  // Integer mixing
  function automatic logic [31:0] mix(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] x;
    x = a * 32'h9E37_79B1 ^ b * 32'h85EB_CA77 ^ c * 32'hC2B2_AE3D ^ 32'h2545_F491;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A_2D39;
    x = x ^ (x >> 15);
    return x;
  endfunction

  // SPE content: byte 0 (J1) names the slot, byte 1 the SPE number
  function automatic logic [7:0] content_byte(input int slot, input int number, input int index);
    logic [31:0] x;
    if (index == 0) begin
      return slot[7:0];
    end
    if (index == 1) begin
      return number[7:0];
    end
    x = mix(slot, number, index);
    return x[7:0] ^ x[23:16];
  endfunction

  // Filler for bytes outside every SPE
  function automatic logic [7:0] filler_byte(input int slot, input int frame, input int position);
    logic [31:0] x;
    x = mix(slot + 1000, frame, position + 5000);
    return x[15:8];
  endfunction

  // --------------------------------------------------------------------------
  // Pointer rules
  // --------------------------------------------------------------------------

  function automatic int ones4(input logic [3:0] value);
    return int'(value[0]) + int'(value[1]) + int'(value[2]) + int'(value[3]);
  endfunction

  function automatic int ones10(input logic [9:0] value);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      count += int'(value[bit_index]);
    end
    return count;
  endfunction

  // Indication of Table 4
  function automatic int indication(input int state, input int active, input logic [7:0] h1, input logic [7:0] h2);
    logic [3:0] flag;
    logic [9:0] value;
    logic [9:0] difference;
    logic [9:0] active_bits;
    bit enabled;
    bit normal;
    int increment_bits;
    int decrement_bits;
    flag = h1[7:4];
    value = {h1[1:0], h2};
    active_bits = active[9:0];
    enabled = ones4(~(flag ^ 4'b1001)) >= 3;
    normal = ones4(~(flag ^ 4'b0110)) >= 3;
    difference = value ^ active_bits;
    increment_bits = ones10(difference & 10'b10_1010_1010);
    decrement_bits = ones10(difference & 10'b01_0101_0101);
    if ((h1 == 8'hFF) && (h2 == 8'hFF)) begin
      return INDICATION_AIS;
    end
    if (enabled && (value == 10'h3FF)) begin
      return INDICATION_CONC;
    end
    if (enabled && (int'(value) <= 782)) begin
      return INDICATION_NDF;
    end
    if ((state == STATE_NORM) && normal && (int'(value) == active)) begin
      return INDICATION_NORMAL;
    end
    if ((state == STATE_NORM) && normal && (increment_bits >= 3) && (decrement_bits < 3)) begin
      return INDICATION_INCREMENT;
    end
    if ((state == STATE_NORM) && normal && (decrement_bits >= 3) && (increment_bits < 3)) begin
      return INDICATION_DECREMENT;
    end
    if (normal && (int'(value) <= 782)) begin
      return INDICATION_NEW;
    end
    return INDICATION_INVALID;
  endfunction

  function automatic bit is_slave_state(input int state);
    return (state == STATE_CONC) || (state == STATE_LOPC) || (state == STATE_AISC);
  endfunction

  // Saturating offset-frequency update of section 6.5
  function automatic int frequency_next(input int frequency, input int justification);
    int value;
    value = frequency - (frequency >>> 4) + 16 * justification;
    if (value > 127) begin
      value = 127;
    end
    if (value < -128) begin
      value = -128;
    end
    return value;
  endfunction

endpackage
