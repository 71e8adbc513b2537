// ============================================================================
// ppd_lane_aligner.sv
// Data bytes and bit select of one lane
// ============================================================================

module ppd_lane_aligner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,

  // read capture stage
  input  logic [15:0] word,
  input  logic [15:0] pair,
  input  logic [7:0]  h3,
  input  logic [2:0]  first_select,
  input  logic [2:0]  second_select,
  input  logic [2:0]  bit_offset,
  input  logic [1:0]  count,
  input  logic        spe,
  input  logic        ones,

  // bit select stage
  output logic [8:0]  field,
  output logic [1:0]  field_count,
  output logic        field_spe
);

  localparam logic [1:0] COUNT_NONE  = 2'd0;
  localparam logic [1:0] COUNT_SEVEN = 2'd1;
  localparam logic [1:0] COUNT_EIGHT = 2'd2;

  // --------------------------------------------------------------------------
  // Data bytes
  // --------------------------------------------------------------------------
  // Stored positions 2R - 2 to 2R + 1 in order, then H3.
  function automatic logic [7:0] data_byte(
    input logic [2:0]  select,
    input logic [15:0] pair_row,
    input logic [15:0] read_row,
    input logic [7:0]  inserted
  );
    case (select)
      3'd0:    data_byte = pair_row[7:0];
      3'd1:    data_byte = pair_row[15:8];
      3'd2:    data_byte = read_row[7:0];
      3'd3:    data_byte = read_row[15:8];
      default: data_byte = inserted;
    endcase
  endfunction

  logic [7:0] first_byte;
  logic [7:0] second_byte;

  assign first_byte  = data_byte(first_select, pair, word, h3);
  assign second_byte = data_byte(second_select, pair, word, h3);

  // --------------------------------------------------------------------------
  // Assembly register
  // --------------------------------------------------------------------------
  logic [15:0] window;
  logic [2:0]  window_offset;
  logic [1:0]  window_count;
  logic        window_spe;
  logic        window_ones;
  logic        align_clk;

  // The gates stay open during reset, so that every register behind them
  // takes its reset value at a clock edge even when the reset starts
  // without a falling edge, as in a simulation from a random start.
  ppd_clock_gate u_align_gate (
    .clk       (clk),
    .enable    (advance || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (align_clk)
  );

  always_ff @(posedge align_clk) begin
    window        <= {first_byte, second_byte};
    window_offset <= bit_offset;
  end

  always_ff @(posedge align_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= COUNT_NONE;
      window_spe   <= 1'b0;
      window_ones  <= 1'b0;
    end else begin
      window_count <= count;
      window_spe   <= spe;
      window_ones  <= ones;
    end
  end

  // --------------------------------------------------------------------------
  // Bit select
  // --------------------------------------------------------------------------
  // Bit 0 of the window is the most significant bit of the first byte; the
  // field is the top nine bits of the shifted window.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] shifted;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]  selected;

  assign shifted = window << window_offset;

  always_comb begin
    selected = shifted[15:7];
    if (window_ones) begin
      selected = 9'b1_1111_1110;
    end else if (window_count == COUNT_NONE) begin
      selected = 9'd0;
    end else if (window_count == COUNT_SEVEN) begin
      selected[1:0] = 2'b00;
    end else if (window_count == COUNT_EIGHT) begin
      selected[0] = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Bit select register
  // --------------------------------------------------------------------------
  logic select_clk;

  ppd_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (advance || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      field       <= 9'd0;
      field_count <= COUNT_NONE;
      field_spe   <= 1'b0;
    end else begin
      field       <= selected;
      field_count <= window_count;
      field_spe   <= window_spe;
    end
  end

endmodule
