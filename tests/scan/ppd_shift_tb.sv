// =============================================================================
// ppd_shift_tb.sv
// Scan shift through every chain of the netlist
// =============================================================================

`timescale 1ns / 1ps

// The level under test; run_shift.sh defines it.
`ifndef SHIFT_DUT
`define SHIFT_DUT ppd
`endif

module ppd_shift_tb;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  localparam int  CHAINS       = 8;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int  EXTRA_CYCLES = 16;
  localparam int  SEARCH       = 8;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic              clk       = 1'b0;
  logic              reg_clk   = 1'b0;
  logic              rst_n     = 1'b1;
  logic              reg_rst_n = 1'b1;
  logic              scan_en   = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  logic [CHAINS-1:0] scan_out;

  `SHIFT_DUT dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------

  int   length [CHAINS];
  int   cycles;
  bit   pattern [CHAINS][$];
  bit   observed [CHAINS][$];

  // 32-bit Galois LFSR, one seed per chain
  function automatic void make_pattern(int chain, int count);
    logic [31:0] state;
    state = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    pattern[chain].delete();
    for (int bit_index = 0; bit_index < count; bit_index++) begin
      pattern[chain].push_back(state[0]);
      state = state[0] ? ((state >> 1) ^ 32'h8020_0003) : (state >> 1);
    end
  endfunction

  // Bits of the output stream that differ from the pattern delayed by the
  // given chain length; the first delay-1 cycles hold the chain's old state.
  function automatic int mismatches(int chain, int delay);
    int count = 0;
    for (int cycle = delay - 1; cycle < cycles; cycle++) begin
      if (observed[chain][cycle] !== pattern[chain][cycle - delay + 1]) begin
        count++;
      end
    end
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  initial begin
    int  longest;
    int  failures;
    int  errors;
    int  found;
    string argument;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      argument = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(argument, length[chain]) || length[chain] < 1) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // Every flop carries pattern bits for at least one full chain length.
    cycles = 2 * longest + EXTRA_CYCLES;
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_pattern(chain, cycles + 1);
      scan_in[chain] = pattern[chain][0];
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(SHIFT_PERIOD / 2.0);
      clk     = 1'b1;
      reg_clk = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      clk     = 1'b0;
      reg_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain].push_back(scan_out[chain]);
        scan_in[chain] = pattern[chain][cycle + 1];
      end
    end

    // Check at the listed length, and name the length that fits otherwise.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = mismatches(chain, length[chain]);
      if (errors == 0) begin
        $display("chain %0d length %0d bits %0d mismatches 0", chain, length[chain], cycles - length[chain] + 1);
      end else begin
        failures++;
        found = 0;
        for (int delay = length[chain] - SEARCH; delay <= length[chain] + SEARCH; delay++) begin
          if (found == 0 && delay >= 1 && delay <= longest + EXTRA_CYCLES && mismatches(chain, delay) == 0) begin
            found = delay;
          end
        end
        if (found != 0) begin
          $display("chain %0d length %0d bits %0d mismatches %0d, shifts as length %0d", chain, length[chain],
                   cycles - length[chain] + 1, errors, found);
        end else begin
          $display("chain %0d length %0d bits %0d mismatches %0d, no length within %0d fits", chain, length[chain],
                   cycles - length[chain] + 1, errors, SEARCH);
        end
      end
    end

    $display("shift cycles %0d at %.1f ns", cycles, SHIFT_PERIOD);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
