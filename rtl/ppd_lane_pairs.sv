// ============================================================================
// ppd_lane_pairs.sv
// Pair registers of one lane, a ring of sixteen
// ============================================================================

module ppd_lane_pairs (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        advance,

  // update stage: the row just read replaces the pair register
  input  logic        write_enable,
  input  logic [15:0] write_data,

  // pair register of the word in the read capture stage
  output logic [15:0] pair
);

  // A lane meets its sixteen channels in turn, one per accepted word, so
  // the pair registers move one step per word around a ring of sixteen:
  // read capture stage, update stage and fourteen more. Each comes back to
  // the read capture stage with its channel's next word, and no channel
  // select is needed.
  localparam int RING = 14;

  logic [15:0] update_pair;
  logic [15:0] ring [RING];

  // --------------------------------------------------------------------------
  // Read capture and update stages
  // --------------------------------------------------------------------------
  logic stage_clk;

  ppd_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    pair        <= ring[RING - 1];
    update_pair <= pair;
  end

  // --------------------------------------------------------------------------
  // Ring
  // --------------------------------------------------------------------------
  logic ring_clk;

  ppd_clock_gate u_ring_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (ring_clk)
  );

  // The refill is registered and enters the ring one step further on, so
  // that the update stage's row comparison drives one flip-flop and not
  // the sixteen selects of the ring.
  logic        refill;
  logic [15:0] refill_data;

  always_ff @(posedge ring_clk) begin
    refill      <= write_enable;
    refill_data <= write_data;
    ring[0]     <= update_pair;
    ring[1]     <= refill ? refill_data : ring[0];
    for (int step = 2; step < RING; step++) begin
      ring[step] <= ring[step - 1];
    end
  end

endmodule
