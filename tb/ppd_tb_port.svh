// ============================================================================
// ppd_tb_port.svh
// Register port, alarm monitor and scenario helpers
// ============================================================================

  // ==========================================================================
  // Register port
  // ==========================================================================
  localparam int REG_TIMEOUT = 4000;

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // The scenario and the alarm monitor share the port, one access at a time.
  bit port_busy;

  initial begin
    port_busy = 1'b0;
  end

  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit completed);
    while (port_busy) begin
      @(posedge reg_clk);
    end
    port_busy = 1'b1;
    register_transfer(write, address, data, read_data, completed);
    port_busy = 1'b0;
  endtask

  task automatic register_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                                   output logic [31:0] read_data, output bit completed);
    int waited;
    completed = 1'b0;
    read_data = 32'hDEAD_BEEF;
    waited = 0;
    while ((reg_ack !== 1'b0) && (waited < REG_TIMEOUT)) begin
      @(posedge reg_clk);
      waited++;
    end
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while ((reg_ack !== 1'b1) && (waited < REG_TIMEOUT));
    if (reg_ack !== 1'b1) begin
      fail($sformatf("register port: no acknowledge of %s 0x%04h within %0d reg_clk cycles", write ? "write" : "read", address, REG_TIMEOUT));
      reg_req <= 1'b0;
      return;
    end
    read_data = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while ((reg_ack !== 1'b0) && (waited < REG_TIMEOUT));
    if (reg_ack !== 1'b0) begin
      fail($sformatf("register port: acknowledge of 0x%04h stays high", address));
      return;
    end
    completed = 1'b1;
  endtask

  // A write returns the register's content before the write (Table 8).
  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] prior;
    logic [31:0] expected;
    logic [31:0] mask;
    bit completed;
    bit known;
    known = 1'b1;
    mask = 32'hFFFF_FFFF;
    expected = 32'h0;
    if (address == ADDRESS_ID) begin
      expected = ID_VALUE;
    end else if (address == ADDRESS_CONFIG) begin
      expected = config_readback();
    end else if ((address >= ADDRESS_CHANNEL) && (address < ADDRESS_CHANNEL + CHANNELS)) begin
      expected = channel_status(address - ADDRESS_CHANNEL);
    end else if ((address == ADDRESS_STATUS) || (address == ADDRESS_ALARM) || (address == ADDRESS_FRAME_COUNT)) begin
      known = 1'b0;
    end
    register_access(1'b1, address, data, prior, completed);
    if (completed && (address == ADDRESS_ALARM)) begin
      known = 1'b1;
      expected = {25'h0, alarm_model};
      mask = (pace == PACE_CONTRACT) ? 32'h7F : 32'h7B;

      // While the loop runs, the bits that it sets in this frame may still be clear
      if ((gen_frame == model_frame) && (gen_position >= ROW3_WORD0) && (gen_position < ROW3_WORD0 + 420)) begin
        mask = mask & ~{25'h0, alarm_loop_new};
      end
    end
    if (completed && known && ((prior & mask) !== (expected & mask))) begin
      fail($sformatf("write to 0x%04h returned %08h, expected the content before the write %08h", address, prior, expected));
    end
    if (completed && (address == ADDRESS_CONFIG)) begin
      load_config_model(data);
    end
    if (completed && (address == ADDRESS_ALARM)) begin
      alarm_model = alarm_model & ~data[6:0];
    end
    if (completed && (address >= ADDRESS_CHANNEL) && (address < ADDRESS_CHANNEL + CHANNELS)) begin
      clear_channel_counts(address - ADDRESS_CHANNEL);
    end
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    bit completed;
    register_access(1'b0, address, 32'h0, data, completed);
  endtask

  task automatic register_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    register_read(address, data);
    if (data !== expected) begin
      fail($sformatf("register 0x%04h (%s) read %08h, expected %08h", address, what, data, expected));
    end
  endtask

  function automatic logic [31:0] expected_status(input bit busy);
    return {29'h0, busy, 1'b1, tracker_in_frame};
  endfunction

  task automatic check_all_channels(input string when);
    logic [31:0] data;
    for (int t = 0; t < CHANNELS; t++) begin
      register_read(ADDRESS_CHANNEL + 16'(t), data);
      if (data !== channel_status(t)) begin
        fail($sformatf("CHAN_STATUS slot %0d (%s) read %08h, expected %08h (pointer %0d state %0d burst %0d slips %0d)",
                       t, when, data, channel_status(t), m_pointer[t], m_state[t], m_burst[t], m_slips[t]));
      end
    end
  endtask

  // Handshake monitor (interface 4.1)
  logic monitor_ack;
  logic monitor_req;
  logic [31:0] monitor_rdata;
  bit   monitor_reset_seen;

  initial begin
    monitor_ack = 1'b0;
    monitor_req = 1'b0;
    monitor_rdata = '0;
    monitor_reset_seen = 1'b1;
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n !== 1'b1) begin
      if (reg_ack !== 1'b0) begin
        fail("reg_ack is not 0 while reg_rst_n is asserted");
      end
      monitor_reset_seen = 1'b1;
    end else begin
      if ((reg_ack === 1'b1) && (monitor_ack === 1'b1) && (reg_rdata !== monitor_rdata)) begin
        fail("reg_rdata changed while reg_ack is 1");
      end
      if ((reg_ack === 1'b1) && (monitor_ack !== 1'b1) && (monitor_req !== 1'b1)) begin
        fail("reg_ack rose without a request");
      end
      if ((reg_ack !== 1'b1) && (monitor_ack === 1'b1) && (monitor_req === 1'b1) && !monitor_reset_seen) begin
        fail("reg_ack fell while the request is high");
      end
      if ((reg_ack !== 1'b0) && (reg_ack !== 1'b1) && rst_n) begin
        fail("reg_ack is unknown");
      end
      if (reg_ack === 1'b0) begin
        monitor_reset_seen = 1'b0;
      end
    end
    monitor_ack = reg_ack;
    monitor_req = reg_req;
    monitor_rdata = reg_rdata;
  end

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================
  task automatic wait_word(input int frame, input int row, input int word);
    while ((gen_frame < frame) || ((gen_frame == frame) && (gen_position < row * WORDS_PER_ROW + word))) begin
      @(posedge clk);
    end
  endtask

  // ==========================================================================
  // Alarm monitor
  // ==========================================================================
  // ALARM is read, compared and cleared at row 4 of every frame, after the
  // loop and after every channel's X, so that each bit is seen to rise with
  // its event and to stay clear otherwise.
  bit alarm_monitor;
  int alarm_checks;

  initial begin : alarm_monitor_process
    int frame;
    alarm_monitor = 1'b0;
    alarm_checks = 0;
    forever begin
      wait (alarm_monitor);
      frame = (gen_position < 4 * WORDS_PER_ROW) ? gen_frame : gen_frame + 1;
      wait_word(frame, 4, 0);
      if (alarm_monitor && rst_n) begin
        check_alarm($sformatf("ALARM at row 4 of frame %0d", frame));
        clear_alarm();
        alarm_checks++;
      end
      wait_word(frame, 4, 1);
    end
  end

  task automatic apply_resets(input int cycles);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Scenario helpers
  // ==========================================================================
  task automatic set_schedule(input int t, input int frame, input int kind, input int value);
    schedule_kind[t][frame] = kind;
    schedule_value[t][frame] = value;
  endtask

  task automatic set_pointer(input int t, input int pointer);
    initial_pointer[t] = pointer;
    upstream_pointer[t] = pointer;
  endtask

  // Sticky bits set while the read is in flight are taken from the model
  // after the read completes.
  task automatic check_alarm(input string when);
    logic [31:0] data;
    register_read(ADDRESS_ALARM, data);
    if (data !== {25'h0, alarm_model}) begin
      fail($sformatf("ALARM (%s) read %08h, expected %08h", when, data, {25'h0, alarm_model}));
    end
  endtask

  task automatic clear_alarm();
    register_write(ADDRESS_ALARM, 32'h7F);
  endtask

  task automatic write_config(input logic [31:0] value);
    register_write(ADDRESS_CONFIG, value);
  endtask

  // ==========================================================================
  // Withdrawn CHAN_STATUS write
  // ==========================================================================
  // A CHAN_STATUS write raised while the loop runs waits for the loop's last
  // context write. reg_rst_n, with reg_req falling beside it, withdraws it
  // (interface Table 9), so the counts of the frame's update must stay. Only
  // a write whose access the clk half made before the withdrawal arrived may
  // clear them, which a reset near the end of the loop can meet. reg_ack
  // never rises for the withdrawn request.
  localparam int WITHDRAW_LOOP_START = 3 * WORDS_PER_ROW + 31;

  bit          withdraw_watch;
  bit          withdraw_ack;
  string       withdraw_map;

  initial begin
    withdraw_watch = 1'b0;
    withdraw_ack = 1'b0;
    withdraw_map = "";
  end

  always @(posedge reg_clk) begin
    if (withdraw_watch && (reg_ack === 1'b1)) begin
      withdraw_ack = 1'b1;
    end
  end

  // One write to CHAN_STATUS of slot t, raised raise_words after the loop
  // start of frame, withdrawn hold_cycles reg_clk cycles later, or at
  // reset_edge clk cycles after the loop start when that is not 0, by
  // reg_rst_n held for reset_ns
  task automatic withdrawn_write(input int frame, input int t, input int raise_words, input int hold_cycles,
                                 input int reset_edge, input real reset_ns);
    logic [31:0] data;
    logic [31:0] kept;
    logic [31:0] cleared;
    real         loop_start;
    bit          completed;
    byte         outcome;

    while (port_busy) begin
      @(posedge reg_clk);
    end
    port_busy = 1'b1;
    while ((gen_frame < frame) || ((gen_frame == frame) && (gen_position < WITHDRAW_LOOP_START))) begin
      @(posedge clk);
    end
    loop_start = $realtime;
    wait_word(frame, 3, 31 + raise_words);
    @(posedge reg_clk);
    withdraw_ack = 1'b0;
    withdraw_watch = 1'b1;
    reg_we = 1'b1;
    reg_addr = ADDRESS_CHANNEL + 16'(t);
    reg_wdata = $urandom;
    reg_req = 1'b1;
    if (reset_edge > 0) begin
      #(loop_start + reset_edge * clock_period_ns - $realtime);
    end else begin
      repeat (hold_cycles) @(posedge reg_clk);
      #(1.0);
    end
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    #(reset_ns);
    reg_rst_n = 1'b1;

    // After the loop: the status of this frame's update, or with the counts
    // cleared where the access was made before the withdrawal
    wait_word(frame, 3, 420);
    withdraw_watch = 1'b0;
    register_transfer(1'b0, ADDRESS_CHANNEL + 16'(t), 32'h0, data, completed);
    port_busy = 1'b0;
    kept = channel_status(t);
    cleared = kept & ~32'h1E01_E000;
    if (data === kept) begin
      outcome = "-";
    end else if ((data === cleared) && (reset_edge > 0)) begin
      outcome = "m";
      clear_channel_counts(t);
    end else begin
      outcome = "x";
      fail($sformatf("CHAN_STATUS slot %0d after a write withdrawn by reg_rst_n %0d words after the loop start of frame %0d read %08h, expected %08h%s",
                     t, raise_words, frame, data, kept, (reset_edge > 0) ? $sformatf(" or %08h", cleared) : ""));
    end
    if (withdraw_ack) begin
      outcome = "A";
      fail($sformatf("reg_ack rose for a CHAN_STATUS write of slot %0d withdrawn by reg_rst_n in frame %0d", t, frame));
    end
    if ((kept & 32'h1E01_E000) == 32'h0) begin
      fail($sformatf("bench: slot %0d has no burst or slip count to clear in frame %0d", t, frame));
    end
    withdraw_map = {withdraw_map, string'(outcome)};
  endtask

  // Six withdrawn writes in the loops of six frames from first_frame, to the
  // four target slots in turn. The first four are raised 30 to 200 words
  // after the loop start and withdrawn 2 to 4 reg_clk cycles later, by
  // resets of 40 to 80 ns. The last two are withdrawn near_end and
  // near_end + 2 cycles after the loop start, which the level sets so that
  // the withdrawal meets the grant after the loop and the two cycles before
  // the context write.
  task automatic withdrawn_series(input int first_frame, input int targets [4], input int near_end);
    int withdrawn;
    withdraw_map = "";
    withdrawn_write(first_frame, targets[0], 30, 2, 0, 40.0);
    withdrawn_write(first_frame + 1, targets[1], 115, 3, 0, 60.0);
    withdrawn_write(first_frame + 2, targets[2], 200, 4, 0, 80.0);
    withdrawn_write(first_frame + 3, targets[3], 160, 2, 0, 50.0);
    withdrawn_write(first_frame + 4, targets[0], 250, 0, near_end, 40.0);
    withdrawn_write(first_frame + 5, targets[1], 250, 0, near_end + 2, 70.0);
    $display("CHAN_STATUS writes withdrawn by reg_rst_n (- not made, m made): %s", withdraw_map);
    withdrawn = 0;
    for (int index = 0; index < 4; index++) begin
      if (withdraw_map.substr(index, index) == "-") begin
        withdrawn++;
      end
    end
    if (withdrawn != 4) begin
      fail("CHAN_STATUS writes withdrawn before the end of the loop were made");
    end
  endtask
