// ============================================================================
// ppd_lane_window.sv
// Lane window: twelve macros and their read capture
// ============================================================================

module ppd_lane_window (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [11:0]      advance,

  // port A, from the tag register: one row for every lane, byte p[0]
  input  logic [1:0]       write_byte,
  input  logic [7:0]       write_address,
  input  logic [95:0]      write_data,

  // port B, from the read side: one row for each lane
  input  logic [11:0]      read_enable,
  input  logic [11:0][7:0] read_address,

  // read capture: lane L, byte 0 the even position of the row
  output logic [11:0][15:0] read_data
);

  for (genvar lane = 0; lane < 12; lane++) begin : g_lane
    logic [15:0] macro_data;
    logic        capture_clk;

    ppd_lane_window_ram u_ram (
      .clk           (clk),
      .write_enable  ((|write_byte) & advance[lane]),
      .write_address (write_address),
      .write_bytes   (write_byte),
      .write_data    ({2{write_data[8*lane +: 8]}}),
      .read_enable   (read_enable[lane] & advance[lane]),
      .read_address  (read_address[lane]),
      .read_data     (macro_data)
    );

    // Read capture takes B_DOUT with no logic in front of the flops,
    // because the macro's clock-to-output leaves about 1.2 ns of the cycle.
    ppd_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (advance[lane]),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    logic [15:0] captured;

    always_ff @(posedge capture_clk) begin
      captured <= macro_data;
    end

    assign read_data[lane] = captured;
  end

endmodule
