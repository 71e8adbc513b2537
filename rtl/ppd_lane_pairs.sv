// ============================================================================
// ppd_lane_pairs.sv
// Pair registers of the sixteen channels of one lane
// ============================================================================

module ppd_lane_pairs (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        advance,

  // write, from the update stage of the read side
  input  logic        write_enable,
  input  logic [3:0]  write_channel,
  input  logic [15:0] write_data,

  // select of the macro stage, registered for the read capture stage
  input  logic [3:0]  select_channel,
  output logic [15:0] pair
);

  // --------------------------------------------------------------------------
  // One register and gate per channel
  // --------------------------------------------------------------------------
  logic [15:0] stored [16];

  for (genvar index = 0; index < 16; index++) begin : g_channel
    logic pair_clk;

    ppd_clock_gate u_gate (
      .clk       (clk),
      .enable    (advance && write_enable && (write_channel == 4'(index))),
      .scan_en   (scan_en),
      .gated_clk (pair_clk)
    );

    logic [15:0] pair_q;

    always_ff @(posedge pair_clk) begin
      pair_q <= write_data;
    end

    assign stored[index] = pair_q;
  end

  // --------------------------------------------------------------------------
  // Select register
  // --------------------------------------------------------------------------
  // The select drives the register with no logic after it, so that its
  // channel register stands next to the sixteen inputs.
  logic select_clk;

  ppd_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    pair <= stored[select_channel];
  end

endmodule
