// ============================================================================
// ppd_tb_resets.svh
// Testbench runs of the resets against register transfers
// ============================================================================

  // Reset kinds; the CONFIG values of a sweep, PHASE_OLD and PHASE_NEW, and
  // CONFIG_AT_RESET are the level's own
  localparam int RESET_CORE = 0;
  localparam int RESET_PORT = 1;
  localparam int RESET_BOTH = 2;

  function automatic string reset_name(input int kind);
    string name;
    name = "both resets";
    if (kind == RESET_CORE) begin
      name = "rst_n";
    end
    if (kind == RESET_PORT) begin
      name = "reg_rst_n";
    end
    return name;
  endfunction

  function automatic string access_name(input bit write);
    string name;
    name = "read";
    if (write) begin
      name = "write";
    end
    return name;
  endfunction

  real         ack_rise_ns;
  bit          phase_requester_up;
  bit          phase_cut;
  bit          phase_acked;
  real         phase_ack_ns;
  logic [31:0] phase_rdata;
  bit          phase_ack_at_reset;
  real         phase_core_release;
  real         phase_port_release;

  initial begin
    ack_rise_ns = 0.0;
    phase_requester_up = 1'b0;
    phase_cut = 1'b0;
  end

  always @(posedge reg_ack) begin
    ack_rise_ns = $realtime;
  end

  // The resets of a kind asserted together, each released after its
  // minimum length. reg_rst_n also resets the requester, which drops a
  // request that is up.
  task automatic drive_resets(input int kind, input real core_ns, input real port_ns);
    phase_ack_at_reset = reg_ack === 1'b1;
    if (kind != RESET_PORT) begin
      rst_n = 1'b0;
    end
    if (kind != RESET_CORE) begin
      reg_rst_n = 1'b0;
      if (phase_requester_up) begin
        reg_req = 1'b0;
        phase_cut = 1'b1;
      end
      #0.1;
      if (reg_ack !== 1'b0) begin
        fail("reg_ack not 0 at once when reg_rst_n is asserted");
      end
    end
    fork
      begin
        if (kind != RESET_PORT) begin
          #(core_ns - ((kind == RESET_CORE) ? 0.0 : 0.1));
          rst_n = 1'b1;
          phase_core_release = $realtime;
        end
      end
      begin
        if (kind != RESET_CORE) begin
          #(port_ns - 0.1);
          reg_rst_n = 1'b1;
          phase_port_release = $realtime;
        end
      end
    join
  endtask

  // One transfer by the protocol of interface 4.1, cut by reg_rst_n
  task automatic phase_requester(input bit write, input logic [15:0] address, input logic [31:0] data);
    int waited;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    phase_requester_up = 1'b1;
    phase_acked = 1'b0;
    waited = 0;
    while (waited < REG_TIMEOUT) begin
      @(posedge reg_clk);
      waited++;
      if (phase_cut) begin
        break;
      end
      if (!phase_acked && (reg_ack === 1'b1)) begin
        phase_acked = 1'b1;
        phase_ack_ns = $realtime;
        phase_rdata = reg_rdata;
        reg_req = 1'b0;
      end else if (phase_acked && (reg_ack === 1'b0)) begin
        break;
      end
    end
    phase_requester_up = 1'b0;
    if (waited >= REG_TIMEOUT) begin
      fail($sformatf("register port: %s 0x%04h across a reset did not end within %0d reg_clk cycles", access_name(write), address, REG_TIMEOUT));
      reg_req = 1'b0;
    end
  endtask

  // One read or write of the port, raised at once, with its acknowledge time
  task automatic phase_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output real ack_ns);
    bit completed;
    register_transfer(write, address, data, read_data, completed);
    ack_ns = ack_rise_ns;
  endtask

  // One case: CONFIG holds PHASE_OLD, a write of PHASE_NEW or a read of
  // CONFIG is raised, and the resets of a kind are asserted delay_ns after
  // the request (before it when negative). Returns the outcome letter.
  task automatic reset_case(input int kind, input bit write, input real delay_ns, output byte outcome);
    real         reset_at;
    real         init_ns;
    real         ack_ns;
    bit          raised_after;
    logic [31:0] expect_rdata;
    logic [31:0] expect_config;
    logic [31:0] data;
    string       what;

    init_ns = (INIT_CYCLES + 2) * clock_period_ns;
    phase_cut = 1'b0;
    phase_acked = 1'b0;
    @(posedge reg_clk);
    #(1.0);
    reset_at = $realtime + ((delay_ns > 0.0) ? delay_ns : 0.0);
    raised_after = delay_ns < 0.0;
    fork
      begin
        #((delay_ns > 0.0) ? delay_ns : 0.0);
        drive_resets(kind, 2.0 * clock_period_ns, 2.0 * REG_PERIOD_NS);
      end
      begin
        #((delay_ns < 0.0) ? -delay_ns : 0.0);
        phase_requester(write, ADDRESS_CONFIG, PHASE_NEW);
      end
    join

    // Outcome of the transfer
    if (raised_after) begin
      outcome = "w";
    end else if ((phase_acked && (phase_ack_ns < reset_at)) || phase_ack_at_reset) begin
      outcome = phase_ack_at_reset ? "H" : "A";
    end else if (phase_cut) begin
      outcome = "-";
    end else begin
      outcome = (phase_rdata === PHASE_OLD) ? "k" : "r";
    end
    if (delay_ns < 0.0) begin
      what = $sformatf("%s asserted %0.1f ns before the request of a %s", reset_name(kind), -delay_ns, access_name(write));
    end else begin
      what = $sformatf("%s asserted %0.1f ns after the request of a %s", reset_name(kind), delay_ns, access_name(write));
    end

    // Expected read data and CONFIG afterwards (interface Table 9)
    expect_rdata = PHASE_OLD;
    expect_config = (kind == RESET_PORT) ? PHASE_OLD : CONFIG_AT_RESET;
    if (write && ((outcome == "A") || (outcome == "H") || ((kind == RESET_PORT) && (outcome == "w")))) begin
      expect_config = (kind == RESET_PORT) ? PHASE_NEW : CONFIG_AT_RESET;
    end
    if ((kind != RESET_PORT) && ((outcome == "w") || (outcome == "r"))) begin
      expect_rdata = CONFIG_AT_RESET;
      expect_config = write ? PHASE_NEW : CONFIG_AT_RESET;
      if (phase_acked && (phase_ack_ns < phase_core_release + init_ns)) begin
        fail($sformatf("%s: acknowledged %0.1f ns after rst_n ended, before initialization", what, phase_ack_ns - phase_core_release));
      end
    end
    if ((outcome == "w") && (kind != RESET_CORE) && phase_acked && (phase_ack_ns < phase_port_release)) begin
      fail($sformatf("%s: acknowledged during reg_rst_n", what));
    end
    if (!phase_acked && !phase_cut) begin
      fail($sformatf("%s: no acknowledge", what));
    end
    if (phase_acked && (phase_rdata !== expect_rdata)) begin
      fail($sformatf("%s: outcome %c read data %08h, expected %08h", what, outcome, phase_rdata, expect_rdata));
    end

    // An access in the first reg_clk cycle after the reset ends: ID, then CONFIG
    phase_transfer(1'b0, ADDRESS_ID, 32'h0, data, ack_ns);
    if (data !== ID_VALUE) begin
      fail($sformatf("%s: ID read in the first cycle after the reset returned %08h", what, data));
    end
    if ((kind != RESET_PORT) && (ack_ns < phase_core_release + init_ns)) begin
      fail($sformatf("%s: ID read acknowledged %0.1f ns after rst_n ended, before initialization", what, ack_ns - phase_core_release));
    end
    phase_transfer(1'b0, ADDRESS_CONFIG, 32'h0, data, ack_ns);
    if ((kind == RESET_PORT) && write && (outcome == "-") && (data === PHASE_NEW)) begin
      outcome = "m";
      expect_config = PHASE_NEW;
    end
    if (data !== expect_config) begin
      fail($sformatf("%s: outcome %c, CONFIG then read %08h, expected %08h", what, outcome, data, expect_config));
    end

    // Back to PHASE_OLD for the next case
    phase_transfer(1'b1, ADDRESS_CONFIG, PHASE_OLD, data, ack_ns);
    load_config_model(PHASE_OLD);
  endtask

  // Sweep of one kind and transfer from reset_from_ns to reset_to_ns in
  // steps of a clk period, with the outcomes that the sweep must reach.
  // Each case starts at another phase between the clocks, so the outcomes
  // near a phase boundary may alternate.
  task automatic reset_sweep(input int kind, input bit write, input real reset_from_ns, input real reset_to_ns, input string needed);
    string outcomes;
    byte   outcome;
    outcomes = "";
    for (int step = 0; reset_from_ns + step * clock_period_ns <= reset_to_ns; step++) begin
      reset_case(kind, write, reset_from_ns + step * clock_period_ns, outcome);
      outcomes = $sformatf("%s%c", outcomes, outcome);
    end
    $display("%s into a %s, from %0.1f ns in clk periods (w raised in reset, - cut, m made, r made again, k kept, H reg_ack 1, A after): %s",
             reset_name(kind), access_name(write), reset_from_ns, outcomes);
    for (int index = 0; index < needed.len(); index++) begin
      bit found;
      found = 1'b0;
      for (int position = 0; position < outcomes.len(); position++) begin
        found |= outcomes[position] == needed[index];
      end
      if (!found) begin
        fail($sformatf("bench: reset sweep never reached outcome %c (%s)", needed[index], outcomes));
      end
    end
  endtask

  // One reset of a kind from a random start state in mid-traffic, with a
  // random access in flight, then the reset values and an access at once
  task automatic reset_random(input int kind, input int trial);
    logic [31:0] config_value;
    logic [31:0] data;
    logic [15:0] address;
    real         core_ns;
    real         port_ns;
    real         delay_ns;
    real         ack_ns;
    bit          write;
    string       what;

    case ($urandom % 3)
      0:       pace = PACE_FAST;
      1:       pace = PACE_RANDOM;
      default: pace = PACE_CONTRACT;
    endcase
    repeat (1 + $urandom % 1500) @(posedge clk);
    config_value = random_config();
    write_config(config_value);
    case ($urandom % 6)
      0: address = ADDRESS_ID;
      1: address = ADDRESS_STATUS;
      2: address = ADDRESS_FRAME_COUNT;
      3: address = 16'h0005;
      default: address = ADDRESS_CHANNEL + 16'($urandom % CHANNELS);
    endcase
    write = (address == 16'h0005) || (address == ADDRESS_ID);
    core_ns = (2 + (($urandom % 2) ? $urandom % 4 : 0)) * clock_period_ns;
    port_ns = (2 + (($urandom % 2) ? $urandom % 3 : 0)) * REG_PERIOD_NS;
    delay_ns = 0.5 * ($urandom % 600);
    what = $sformatf("random trial %0d: %s (%0.1f ns, %0.1f ns) asserted %0.1f ns after the request of a %s of 0x%04h", trial,
                     reset_name(kind), core_ns, port_ns, delay_ns, access_name(write), address);
    phase_cut = 1'b0;
    @(posedge reg_clk);
    #(1.0 + 0.25 * ($urandom % 80));
    fork
      begin
        #(delay_ns);
        drive_resets(kind, core_ns, port_ns);
      end
      phase_requester(write, address, 32'h0);
    join
    if (phase_acked && (address == ADDRESS_ID) && (phase_rdata !== ID_VALUE)) begin
      fail($sformatf("%s: the access returned %08h", what, phase_rdata));
    end
    $display("%s", what);
    if (kind == RESET_PORT) begin
      phase_transfer(1'b0, ADDRESS_ID, 32'h0, data, ack_ns);
      if (data !== ID_VALUE) begin
        fail($sformatf("%s: ID read in the first cycle after the reset returned %08h", what, data));
      end
      register_expect(ADDRESS_CONFIG, config_value, {what, ", CONFIG kept"});
    end else begin
      expect_reset_values(what);
    end
  endtask

  // --------------------------------------------------------------------------
  // reset_phases: rst_n alone, reg_rst_n alone and both together, each at
  // its minimum length, asserted in every clk cycle from before a transfer's
  // request to after its acknowledge has fallen, for a write and a read,
  // each followed by an access in the first reg_clk cycle after the reset
  // ends; then each kind from random start states in mid-traffic
  // --------------------------------------------------------------------------
  task automatic test_reset_phases();
    logic [31:0] data;
    real         start;
    real         transfer_ns;
    bit          completed;

    watchdog_us = 3000.0;
    start_traffic(PACE_IDLE);

    // Length of an undisturbed write, request to acknowledge low
    write_config(PHASE_OLD);
    @(posedge reg_clk);
    #(1.0);
    start = $realtime;
    register_transfer(1'b1, ADDRESS_CONFIG, PHASE_OLD, data, completed);
    transfer_ns = $realtime - start;
    $display("write of CONFIG: %0.1f ns from request to acknowledge low", transfer_ns);

    for (int kind = 0; kind < 3; kind++) begin
      for (int write = 1; write >= 0; write--) begin
        reset_sweep(kind, write[0], -2.5 * REG_PERIOD_NS, transfer_ns + 2.0 * clock_period_ns,
                    (kind == RESET_CORE) ? "wrHA" : ((write && (kind == RESET_PORT)) ? "w-mHA" : "w-HA"));
      end
    end

    // Random start states in mid-traffic
    for (int trial = 0; trial < 12; trial++) begin
      reset_random(trial % 3, trial);
      repeat (INIT_CYCLES + 20) @(posedge clk);
    end
    pace = PACE_FAST;
    wait_word(gen_frame + 1, 0, 400);
    register_expect(ADDRESS_STATUS, expected_status(1'b0), "STATUS in frame after the resets");
    if (!tracker_in_frame) begin
      fail("bench: not in frame after the random resets");
    end
  endtask
