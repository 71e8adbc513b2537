// =============================================================================
// ppd_bridge_tb.sv
// Unit testbench of the register port and register file
// =============================================================================

`timescale 1ns / 1ps

module ppd_bridge_tb;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  localparam real CLK_PERIOD      = 7.234;
  localparam real REG_PERIOD      = 20.0;
  localparam real CORE_RESET_MIN  = 14.5;
  localparam real REG_RESET_MIN   = 40.0;
  localparam real SWEEP_STEP      = 2.3;
  localparam int  INIT_CYCLES     = 192;
  localparam int  SLOTS           = 192;
  localparam int  ACK_TIMEOUT     = 400;
  localparam int  HOLD_CYCLES     = 2;
  localparam int  CHAN_DELAY_SLOW = 25;

  localparam logic [15:0] ADDRESS_ID          = 16'h0000;
  localparam logic [15:0] ADDRESS_CONFIG      = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS      = 16'h0002;
  localparam logic [15:0] ADDRESS_ALARM       = 16'h0003;
  localparam logic [15:0] ADDRESS_FRAME_COUNT = 16'h0004;
  localparam logic [15:0] ADDRESS_CHAN        = 16'h0100;
  localparam logic [31:0] ID_VALUE            = 32'h0050_5044;
  localparam logic [31:0] CHAN_CLEAR_MASK     = 32'h1E01_E000;

  // Reset kinds
  localparam int KIND_REG      = 0;
  localparam int KIND_CORE     = 1;
  localparam int KIND_BOTH     = 2;
  localparam int KIND_TOGETHER = 3;
  localparam int KINDS         = 4;

  // Transfer phases of Table 9
  localparam int PHASE_IDLE    = 0;
  localparam int PHASE_RAISED  = 1;
  localparam int PHASE_MADE    = 2;
  localparam int PHASE_ACKED   = 3;
  localparam int PHASE_LOWERED = 4;
  localparam int PHASES        = 5;

  // ---------------------------------------------------------------------------
  // Clocks, resets and design
  // ---------------------------------------------------------------------------

  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b1;
  logic reg_rst_n = 1'b1;
  logic scan_mode = 1'b0;
  logic core_rst_n;
  logic reg_core_rst_n;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // The seed also moves reg_clk against clk.
  int seed = 1;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    #(0.5 + (seed % 97) * 0.07);
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [15:0] reg_addr  = 16'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        acc_start;
  logic        acc_we;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_cancel;
  logic        acc_done;
  logic [31:0] acc_rdata;

  logic        in_frame        = 1'b0;
  logic        frame_tick      = 1'b0;
  logic        frame_moved     = 1'b0;
  logic        frame_missing   = 1'b0;
  logic        contract_breach = 1'b0;
  logic        loop_overrun    = 1'b0;
  logic        slip_pulse      = 1'b0;
  logic        lop_alarm       = 1'b0;
  logic        ais_alarm       = 1'b0;
  logic        slip_on_start   = 1'b0;
  logic        slip_alarm;
  logic [1:0]  leak_cap;
  logic        force_ais;

  logic        chan_req;
  logic        chan_we;
  logic [7:0]  chan_slot;
  logic        chan_ack;
  logic [31:0] chan_rdata;
  logic        init_done;
  logic        loop_busy;

  // A slip pulse can be tied to acc_start, so that it meets a clearing write.
  assign slip_alarm = slip_pulse | (slip_on_start & acc_start);

  ppd_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  ppd_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (reg_core_rst_n)
  );

  ppd_bridge u_bridge (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_core_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .clk        (clk),
    .rst_n      (core_rst_n),
    .init_done  (init_done),
    .acc_start  (acc_start),
    .acc_we     (acc_we),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_cancel (acc_cancel),
    .acc_done   (acc_done),
    .acc_rdata  (acc_rdata)
  );

  ppd_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .acc_start       (acc_start),
    .acc_we          (acc_we),
    .acc_addr        (acc_addr),
    .acc_wdata       (acc_wdata),
    .acc_done        (acc_done),
    .acc_rdata       (acc_rdata),
    .acc_cancel      (acc_cancel),
    .in_frame        (in_frame),
    .init_done       (init_done),
    .loop_busy       (loop_busy),
    .frame_tick      (frame_tick),
    .frame_moved     (frame_moved),
    .frame_missing   (frame_missing),
    .contract_breach (contract_breach),
    .loop_overrun    (loop_overrun),
    .slip_alarm      (slip_alarm),
    .lop_alarm       (lop_alarm),
    .ais_alarm       (ais_alarm),
    .leak_cap        (leak_cap),
    .force_ais       (force_ais),
    .chan_req        (chan_req),
    .chan_we         (chan_we),
    .chan_slot       (chan_slot),
    .chan_ack        (chan_ack),
    .chan_rdata      (chan_rdata)
  );

  // ---------------------------------------------------------------------------
  // Error reporting
  // ---------------------------------------------------------------------------

  int    errors   = 0;
  logic  checking = 1'b0;
  string case_name = "start";

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("ERROR %0.3f ns [%s] %s", $realtime, case_name, message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reset release
  // ---------------------------------------------------------------------------

  // Each synchronized reset must rise at the second edge of its clock after
  // the pin is released. An edge in the time step of the release may count
  // either way, as a recovery violation would in silicon.
  int      clk_edges               = 0;
  int      reg_clk_edges           = 0;
  realtime clk_edge_time           = -1.0;
  realtime reg_clk_edge_time       = -1.0;
  int      core_edges_at_release   = 0;
  int      reg_edges_at_release    = 0;
  realtime core_release_time       = 0.0;
  realtime reg_release_time        = 0.0;
  logic    core_release_ambiguous  = 1'b0;
  logic    reg_release_ambiguous   = 1'b0;

  always @(posedge clk) begin
    clk_edges     = clk_edges + 1;
    clk_edge_time = $realtime;
    if ($realtime == core_release_time) begin
      core_release_ambiguous = 1'b1;
    end
  end

  always @(posedge reg_clk) begin
    reg_clk_edges     = reg_clk_edges + 1;
    reg_clk_edge_time = $realtime;
    if ($realtime == reg_release_time) begin
      reg_release_ambiguous = 1'b1;
    end
  end

  always @(posedge rst_n) begin
    core_release_time      = $realtime;
    core_edges_at_release  = clk_edges;
    core_release_ambiguous = clk_edge_time == $realtime;
  end

  always @(posedge reg_rst_n) begin
    reg_release_time      = $realtime;
    reg_edges_at_release  = reg_clk_edges;
    reg_release_ambiguous = reg_clk_edge_time == $realtime;
  end

  always @(posedge core_rst_n) begin
    int edges;
    edges = clk_edges - core_edges_at_release;
    if (checking && !scan_mode && rst_n && !(edges == 2 || (core_release_ambiguous && (edges == 1 || edges == 3)))) begin
      fail($sformatf("core_rst_n released after %0d clock edges", edges));
    end
  end

  always @(posedge reg_core_rst_n) begin
    int edges;
    edges = reg_clk_edges - reg_edges_at_release;
    if (checking && !scan_mode && reg_rst_n && !(edges == 2 || (reg_release_ambiguous && (edges == 1 || edges == 3)))) begin
      fail($sformatf("reg_core_rst_n released after %0d clock edges", edges));
    end
  end

  // ---------------------------------------------------------------------------
  // Context loop channel port (bench model)
  // ---------------------------------------------------------------------------

  // The model answers chan_req after chan_delay cycles, never during a loop
  // run (loop_stall), and clears burst and slip counts on a write.
  logic [31:0] status_table [SLOTS];
  int          chan_delay   = 2;
  int          loop_stall   = 0;
  int          init_count   = 0;
  int          grant_count  = 0;
  int          chan_grants  = 0;
  logic        model_init_done = 1'b0;
  logic        model_ack       = 1'b0;
  logic [31:0] model_rdata     = 32'd0;
  logic        port_req_last   = 1'b0;
  logic        port_ack_last   = 1'b0;
  logic        port_we_last    = 1'b0;
  logic [7:0]  port_slot_last  = 8'd0;
  logic        port_cancel_last = 1'b0;

  assign init_done  = model_init_done;
  assign chan_ack   = model_ack;
  assign chan_rdata = model_rdata;
  assign loop_busy  = loop_stall > 0;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      model_init_done <= 1'b0;
      model_ack       <= 1'b0;
      init_count      = 0;
      grant_count     = 0;
      loop_stall      = 0;
      port_req_last   = 1'b0;
      port_ack_last   = 1'b0;
      port_cancel_last = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        status_table[slot] = 32'd0;
      end
    end else begin
      model_ack   <= 1'b0;
      model_rdata <= $urandom;

      // Initialization
      if (!model_init_done) begin
        init_count = init_count + 1;
        if (init_count == INIT_CYCLES) begin
          model_init_done <= 1'b1;
        end
      end

      // Port protocol seen by the loop
      if (checking) begin
        if (port_req_last && !port_ack_last && !chan_req) begin
          fail("chan_req fell before chan_ack");
        end
        if (port_req_last && !port_ack_last && chan_req && (chan_slot != port_slot_last || (chan_we && !port_we_last))) begin
          fail("chan_slot changed or chan_we rose while chan_req was held");
        end
        if (port_req_last && !port_ack_last && chan_req && chan_we != port_we_last && !port_cancel_last) begin
          fail("chan_we changed while chan_req was held, with no cancel");
        end
        if (port_req_last && !port_ack_last && chan_req && chan_we && port_cancel_last) begin
          fail("chan_we still set in the cycle after a cancel");
        end
        if (port_ack_last && chan_req) begin
          fail("chan_req still high in the cycle after chan_ack");
        end
        if (chan_req && 32'(chan_slot) >= SLOTS) begin
          fail($sformatf("chan_slot %0d out of range", chan_slot));
        end
      end

      // Grant after the loop run and the access delay
      if (loop_stall > 0) begin
        loop_stall = loop_stall - 1;
      end else if (chan_req && !model_ack && model_init_done) begin
        if (grant_count >= chan_delay) begin
          model_ack   <= 1'b1;
          model_rdata <= status_table[chan_slot];
          chan_grants = chan_grants + 1;
          if (chan_we) begin
            status_table[chan_slot] = status_table[chan_slot] & ~CHAN_CLEAR_MASK;
          end
          grant_count = 0;
        end else begin
          grant_count = grant_count + 1;
        end
      end

      port_req_last  = chan_req;
      port_ack_last  = model_ack;
      port_we_last   = chan_we;
      port_slot_last = chan_slot;
      port_cancel_last = acc_cancel;
    end
  end

  // ---------------------------------------------------------------------------
  // Requester (reg_clk domain)
  // ---------------------------------------------------------------------------

  int          request_id      = 0;
  logic        request_active  = 1'b0;
  logic        request_aborted = 1'b0;
  logic        held_we         = 1'b0;
  logic [15:0] held_addr       = 16'd0;
  logic [31:0] held_wdata      = 32'd0;
  realtime     request_drop_time = 0.0;

  // The requester is reset with reg_rst_n and lowers its request at once.
  always @(negedge reg_rst_n) begin
    reg_req = 1'b0;
    if (request_active) begin
      request_active    = 1'b0;
      request_aborted   = 1'b1;
      request_drop_time = $realtime;
    end
  end

  task automatic raise_request(input logic we, input logic [15:0] addr, input logic [31:0] data);
    request_id      = request_id + 1;
    held_we         = we;
    held_addr       = addr;
    held_wdata      = data;
    reg_we          = we;
    reg_addr        = addr;
    reg_wdata       = data;
    reg_req         = 1'b1;
    request_active  = 1'b1;
    request_aborted = 1'b0;
  endtask

  // Wait for reg_ack, hold, lower the request, wait for reg_ack to fall.
  task automatic finish_request(input int hold, output logic acked, output logic [31:0] data);
    int cycles;
    acked  = 1'b0;
    data   = 32'd0;
    cycles = 0;
    while (!request_aborted && !reg_ack) begin
      @(posedge reg_clk);
      #1;
      cycles = cycles + 1;
      if (cycles > ACK_TIMEOUT) begin
        fail("no reg_ack within the time-out");
        return;
      end
    end
    if (request_aborted) begin
      return;
    end
    acked = 1'b1;
    data  = reg_rdata;
    for (int cycle = 0; cycle < hold; cycle++) begin
      @(posedge reg_clk);
      #1;
      if (request_aborted) begin
        return;
      end
    end
    reg_req           = 1'b0;
    request_active    = 1'b0;
    request_drop_time = $realtime;
    cycles = 0;
    while (reg_ack) begin
      @(posedge reg_clk);
      #1;
      cycles = cycles + 1;
      if (cycles > 4) begin
        fail("reg_ack stays high after the request fell");
        return;
      end
    end
  endtask

  task automatic access(input logic we, input logic [15:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    logic acked;
    @(posedge reg_clk);
    #1;
    raise_request(we, addr, data);
    finish_request(1, acked, rdata);
    if (!acked) begin
      fail($sformatf("access to 0x%04h was not acknowledged", addr));
    end
  endtask

  task automatic write_register(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, addr, data, ignored);
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, addr, 32'd0, value);
    if (value !== expected) begin
      fail($sformatf("read 0x%04h gave 0x%08h, expected 0x%08h", addr, value, expected));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register model and access monitor (clk domain)
  // ---------------------------------------------------------------------------

  logic [1:0]  model_leak_cap    = 2'd2;
  logic        model_force_ais   = 1'b0;
  logic        model_slot_order  = 1'b0;
  logic [6:0]  model_alarm       = 7'd0;
  logic [15:0] model_frame_count = 16'd0;

  logic        access_live      = 1'b0;
  logic        access_chan      = 1'b0;
  logic        access_raised    = 1'b0;
  logic        access_we        = 1'b0;
  logic [7:0]  access_slot      = 8'd0;
  logic [31:0] access_expect    = 32'd0;
  int          access_owner     = 0;
  logic        orphan_raised    = 1'b0;
  logic        done_expected    = 1'b0;
  logic        cancel_allowed   = 1'b0;
  logic        cancel_closing   = 1'b0;
  logic        chan_req_last    = 1'b0;
  int          core_resets      = 0;
  int          start_owner      = -1;
  int          start_resets     = -1;
  int          starts_total     = 0;
  int          cancels_total    = 0;
  int          orphans_total    = 0;
  int          done_owner       = -1;
  int          done_count       = 0;
  logic [31:0] done_first       = 32'd0;
  logic [31:0] done_last        = 32'd0;
  int          acked_id         = -1;
  int          last_start_reset = -1;

  function automatic logic [31:0] model_read(input logic [15:0] addr);
    case (addr)
      ADDRESS_ID:          return ID_VALUE;
      ADDRESS_CONFIG:      return {26'd0, model_slot_order, model_force_ais, 2'd0, model_leak_cap};
      ADDRESS_STATUS:      return {29'd0, loop_busy, init_done, in_frame};
      ADDRESS_ALARM:       return {25'd0, model_alarm};
      ADDRESS_FRAME_COUNT: return {16'd0, model_frame_count};
      default:             return 32'd0;
    endcase
  endfunction

  function automatic logic is_chan(input logic [15:0] addr);
    return addr >= 16'h0100 && addr <= 16'h01BF;
  endfunction

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      model_leak_cap    = 2'd2;
      model_force_ais   = 1'b0;
      model_slot_order  = 1'b0;
      model_alarm       = 7'd0;
      model_frame_count = 16'd0;
      access_live       = 1'b0;
      access_raised     = 1'b0;
      orphan_raised     = 1'b0;
      done_expected     = 1'b0;
      cancel_allowed    = 1'b0;
      cancel_closing    = 1'b0;
      chan_req_last     = 1'b0;
      core_resets       = core_resets + 1;
    end else if (checking) begin
      logic        next_done;
      logic [6:0]  clear_mask;
      next_done  = 1'b0;
      clear_mask = 7'd0;

      // Configuration outputs
      if (leak_cap !== model_leak_cap || force_ais !== model_force_ais) begin
        fail($sformatf("CONFIG outputs %0d %b, expected %0d %b", leak_cap, force_ais, model_leak_cap, model_force_ais));
      end

      // Completion
      // acc_cancel may still meet the cycle of acc_done, never a later one.
      if (cancel_closing) begin
        cancel_allowed = 1'b0;
      end
      cancel_closing = acc_done;
      if (acc_done !== done_expected) begin
        fail($sformatf("acc_done %b where %b was expected", acc_done, done_expected));
      end
      if (acc_done && access_live) begin
        if (acc_rdata !== access_expect) begin
          fail($sformatf("acc_rdata 0x%08h, expected 0x%08h", acc_rdata, access_expect));
        end
        if (done_owner != access_owner) begin
          done_owner = access_owner;
          done_count = 0;
          done_first = acc_rdata;
        end
        done_count  = done_count + 1;
        done_last   = acc_rdata;
        access_live = 1'b0;
      end

      // Channel request raised
      if (chan_req && !chan_req_last) begin
        if (!(access_live && access_chan && !access_raised && !orphan_raised)) begin
          fail("chan_req raised for no live CHAN_STATUS access");
        end else if (chan_slot != access_slot || chan_we != access_we) begin
          fail($sformatf("chan_req for slot %0d we %b, access was slot %0d we %b", chan_slot, chan_we, access_slot, access_we));
        end else begin
          access_raised = 1'b1;
        end
      end
      chan_req_last = chan_req && !chan_ack;

      // Cancel
      // A cancel in the cycle of chan_ack leaves the access complete.
      if (acc_cancel) begin
        cancels_total = cancels_total + 1;
        if (!cancel_allowed) begin
          fail("acc_cancel with no access started and not yet done or cancelled");
        end
        cancel_allowed = 1'b0;
        if (access_live && access_chan && !(access_raised && chan_ack && !orphan_raised)) begin
          if (access_raised) begin
            orphan_raised = 1'b1;
            orphans_total = orphans_total + 1;
          end
          access_live = 1'b0;
        end
      end

      // Channel acknowledge
      if (chan_ack) begin
        if (orphan_raised) begin
          orphan_raised = 1'b0;
        end else if (access_live && access_chan && access_raised) begin
          next_done     = 1'b1;
          access_expect = chan_rdata;
          access_raised = 1'b0;
        end else begin
          fail("chan_ack for no request");
        end
      end

      // Access start
      if (acc_start) begin
        starts_total = starts_total + 1;
        if (!init_done) begin
          fail("acc_start before init_done");
        end
        if (!request_active && ($realtime - request_drop_time) > 3.0 * CLK_PERIOD + 0.5) begin
          fail("acc_start after the request was withdrawn");
        end
        if (acc_we !== held_we || acc_addr !== held_addr || (acc_we && acc_wdata !== held_wdata)) begin
          fail($sformatf("acc_start fields we %b addr 0x%04h differ from the request's", acc_we, acc_addr));
        end
        if (acked_id == request_id) begin
          fail("access made again after its reg_ack");
        end
        if (start_owner == request_id && start_resets == core_resets) begin
          fail("access made twice without an rst_n between");
        end
        if (access_live) begin
          fail("acc_start while an access is live");
        end
        cancel_allowed   = 1'b1;
        cancel_closing   = 1'b0;
        start_owner      = request_id;
        start_resets     = core_resets;
        access_owner     = request_id;
        access_live      = 1'b1;
        access_we        = acc_we;
        access_raised    = 1'b0;
        last_start_reset = core_resets;
        if (is_chan(acc_addr)) begin
          access_chan = 1'b1;
          access_slot = acc_addr[7:0];
        end else begin
          access_chan   = 1'b0;
          access_expect = model_read(acc_addr);
          next_done     = 1'b1;
          if (acc_we && acc_addr == ADDRESS_CONFIG) begin
            model_leak_cap   = acc_wdata[1:0];
            model_force_ais  = acc_wdata[4];
            model_slot_order = acc_wdata[5];
          end
          if (acc_we && acc_addr == ADDRESS_ALARM) begin
            clear_mask = acc_wdata[6:0];
          end
        end
      end

      // Alarms and frame count
      model_alarm = (model_alarm & ~clear_mask) | {ais_alarm, lop_alarm, slip_alarm, loop_overrun, contract_breach, frame_missing, frame_moved};
      if (frame_tick) begin
        model_frame_count = model_frame_count + 16'd1;
      end

      done_expected = next_done;
    end
  end

  // ---------------------------------------------------------------------------
  // Port monitor (reg_clk domain)
  // ---------------------------------------------------------------------------

  logic        ack_last   = 1'b0;
  logic [31:0] rdata_last = 32'd0;

  always @(negedge reg_core_rst_n) begin
    ack_last = 1'b0;
  end

  always @(reg_ack or reg_rst_n) begin
    #0.001;
    if (checking && !reg_rst_n && reg_ack) begin
      fail("reg_ack high while reg_rst_n is low");
    end
  end

  always @(posedge reg_clk) begin
    #0.5;
    if (checking) begin
      if (reg_ack && !ack_last) begin
        if (!reg_req || !request_active) begin
          fail("reg_ack rose with no request");
        end else if (done_owner != request_id || done_count == 0) begin
          fail("reg_ack rose with no completion of this access");
        end else if (reg_rdata !== done_first && reg_rdata !== done_last) begin
          fail($sformatf("reg_rdata 0x%08h is not this access's data 0x%08h", reg_rdata, done_last));
        end
        acked_id = request_id;
      end
      if (!reg_ack && ack_last && reg_req) begin
        fail("reg_ack fell while the request was held");
      end
      if (reg_ack && ack_last && reg_rdata !== rdata_last) begin
        fail("reg_rdata changed while reg_ack was high");
      end
    end
    ack_last   = reg_ack;
    rdata_last = reg_rdata;
  end

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] status_pattern(input int slot, input int epoch);
    logic [31:0] value;
    value = {3'd0, 4'(slot + epoch), 8'(slot * 7 + epoch), 4'(epoch + 3), 3'(slot % 6), 10'(slot * 4 + epoch)};
    return value;
  endfunction

  task automatic fill_status(input int epoch);
    for (int slot = 0; slot < SLOTS; slot++) begin
      status_table[slot] = status_pattern(slot, epoch);
    end
  endtask

  task automatic wait_ready();
    int cycles;
    cycles = 0;
    while (!init_done || orphan_raised || chan_req || access_live || reg_ack) begin
      @(posedge clk);
      cycles = cycles + 1;
      if (cycles > 4000) begin
        fail("port does not return to idle");
        return;
      end
    end
    repeat (2) @(posedge clk);
  endtask

  task automatic pulse_alarm(input int bit_index);
    @(negedge clk);
    case (bit_index)
      0: frame_moved     = 1'b1;
      1: frame_missing   = 1'b1;
      2: contract_breach = 1'b1;
      3: loop_overrun    = 1'b1;
      4: slip_pulse      = 1'b1;
      5: lop_alarm       = 1'b1;
      default: ais_alarm = 1'b1;
    endcase
    @(negedge clk);
    frame_moved     = 1'b0;
    frame_missing   = 1'b0;
    contract_breach = 1'b0;
    loop_overrun    = 1'b0;
    slip_pulse      = 1'b0;
    lop_alarm       = 1'b0;
    ais_alarm       = 1'b0;
  endtask

  // Reset pulses at the specification's minimum lengths
  // A pulse is kept off the port monitor's sampling instant.
  task automatic pulse_reset(input int kind);
    if ($realtime - reg_clk_edge_time > 0.45 && $realtime - reg_clk_edge_time < 0.55) begin
      #0.2;
    end
    case (kind)
      KIND_REG: begin
        reg_rst_n = 1'b0;
        #(REG_RESET_MIN);
        reg_rst_n = 1'b1;
      end
      KIND_CORE: begin
        rst_n = 1'b0;
        #(CORE_RESET_MIN);
        rst_n = 1'b1;
      end
      KIND_BOTH: begin
        reg_rst_n = 1'b0;
        rst_n     = 1'b0;
        #(CORE_RESET_MIN);
        rst_n = 1'b1;
        #(REG_RESET_MIN - CORE_RESET_MIN);
        reg_rst_n = 1'b1;
      end
      KIND_TOGETHER: begin
        reg_rst_n = 1'b0;
        rst_n     = 1'b0;
        #(REG_RESET_MIN);
        rst_n     = 1'b1;
        reg_rst_n = 1'b1;
      end
    endcase
  endtask

  function automatic int phase_now();
    if (!request_active && !reg_ack) begin
      return PHASE_IDLE;
    end else if (!request_active && reg_ack) begin
      return PHASE_LOWERED;
    end else if (reg_ack) begin
      return PHASE_ACKED;
    end else if (start_owner == request_id) begin
      return PHASE_MADE;
    end
    return PHASE_RAISED;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset cases
  // ---------------------------------------------------------------------------

  int phase_counts [KINDS][PHASES];
  int epoch = 1;

  // Access A is raised, a reset of the given kind is asserted offset ns
  // later, and access B is raised in the first reg_clk cycle after the
  // reset ends (or after A ends, for rst_n alone).
  task automatic reset_case(input int kind, input int kind_a, input real offset, input int kind_b);
    logic        we_a;
    logic [15:0] addr_a;
    logic [31:0] data_a;
    logic [4:0]  config_before;
    logic [4:0]  config_a;
    logic [4:0]  config_b;
    logic [31:0] expected_config;
    logic        acked;
    logic [31:0] rdata;
    int          phase;
    int          slot_a;
    int          slot_b;
    int          resets_before;
    logic        a_started;
    logic        a_started_after;

    wait_ready();
    epoch         = epoch + 1;
    slot_a        = (epoch * 37) % SLOTS;
    slot_b        = (slot_a + 91) % SLOTS;
    config_before = 5'($urandom) & 5'h13;
    config_a      = (config_before ^ 5'h11) & 5'h13;
    config_b      = (config_before ^ 5'h02) & 5'h13;
    write_register(ADDRESS_CONFIG, {27'd0, config_before});
    fill_status(epoch);
    chan_delay = (kind_a >= 2) ? CHAN_DELAY_SLOW : 2;

    case (kind_a)
      0: begin we_a = 1'b1; addr_a = ADDRESS_CONFIG; data_a = {27'd0, config_a}; end
      1: begin we_a = 1'b0; addr_a = ADDRESS_CONFIG; data_a = 32'd0; end
      2: begin we_a = 1'b0; addr_a = ADDRESS_CHAN + 16'(slot_a); data_a = 32'd0; end
      default: begin we_a = 1'b1; addr_a = ADDRESS_CHAN + 16'(slot_a); data_a = 32'hFFFF_FFFF; end
    endcase

    @(posedge reg_clk);
    #1;
    resets_before = core_resets;
    raise_request(we_a, addr_a, data_a);
    fork
      begin
        #(offset);
        phase = phase_now();
        phase_counts[kind][phase] = phase_counts[kind][phase] + 1;
        pulse_reset(kind);
      end
      begin
        finish_request(HOLD_CYCLES, acked, rdata);
      end
    join
    a_started       = (start_owner == request_id);
    a_started_after = a_started && last_start_reset > resets_before;

    // Outcome of A
    if (kind == KIND_CORE && !acked && phase != PHASE_IDLE && phase != PHASE_LOWERED) begin
      fail("access not completed after rst_n alone");
    end
    if (kind != KIND_CORE && phase != PHASE_IDLE && phase != PHASE_LOWERED && acked && phase != PHASE_ACKED) begin
      fail("access acknowledged across reg_rst_n");
    end

    // Access B in the first reg_clk cycle after the reset
    wait (reg_rst_n && rst_n);
    @(posedge reg_clk);
    #1;
    chan_delay = 2;
    case (kind_b)
      0: raise_request(1'b0, ADDRESS_CONFIG, 32'd0);
      1: raise_request(1'b1, ADDRESS_CONFIG, {27'd0, config_b});
      default: raise_request(1'b0, ADDRESS_CHAN + 16'(slot_b), 32'd0);
    endcase
    finish_request(1, acked, rdata);
    if (!acked) begin
      fail("access after the reset not acknowledged");
    end

    // CONFIG after both accesses
    if (kind == KIND_REG) begin
      expected_config = {27'd0, (we_a && addr_a == ADDRESS_CONFIG && a_started) ? config_a : config_before};
    end else begin
      expected_config = {27'd0, (we_a && addr_a == ADDRESS_CONFIG && a_started_after) ? config_a : 5'd2};
    end
    if (kind_b == 1) begin
      expected_config = {27'd0, config_b};
    end
    if (kind_b == 0 && rdata !== expected_config) begin
      fail($sformatf("CONFIG read after the reset 0x%08h, expected 0x%08h", rdata, expected_config));
    end
    read_expect(ADDRESS_CONFIG, expected_config);

    // CHAN_STATUS of A's slot: cleared only by a write that reached the loop
    read_expect(ADDRESS_CHAN + 16'(slot_a), status_table[slot_a]);
  endtask

  // Measured duration of one undisturbed transfer of each kind
  task automatic transfer_time(input int kind_a, output real duration);
    logic        acked;
    logic [31:0] rdata;
    realtime     start_time;
    wait_ready();
    chan_delay = (kind_a >= 2) ? CHAN_DELAY_SLOW : 2;
    @(posedge reg_clk);
    #1;
    start_time = $realtime;
    case (kind_a)
      0: raise_request(1'b1, ADDRESS_CONFIG, 32'd3);
      1: raise_request(1'b0, ADDRESS_CONFIG, 32'd0);
      2: raise_request(1'b0, ADDRESS_CHAN + 16'd5, 32'd0);
      default: raise_request(1'b1, ADDRESS_CHAN + 16'd5, 32'd0);
    endcase
    finish_request(HOLD_CYCLES, acked, rdata);
    duration = $realtime - start_time;
    chan_delay = 2;
  endtask

  // ---------------------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------------------

  initial begin : watchdog
    #(80_000_000);
    $display("ERROR watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : sequence_main
    logic [31:0] value;
    logic        acked;
    realtime     start_time;
    real         duration;
    int          cases;

    for (int kind = 0; kind < KINDS; kind++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        phase_counts[kind][phase] = 0;
      end
    end

    // Both resets together from a random start state
    case_name = "random start";
    #1;
    $display("Start state: core_rst_n %b reg_core_rst_n %b reg_ack %b acc_start %b acc_done %b chan_req %b leak_cap %b",
             core_rst_n, reg_core_rst_n, reg_ack, acc_start, acc_done, chan_req, leak_cap);
    repeat (7) @(posedge clk);
    #($urandom_range(1000, 0) / 100.0);
    checking = 1'b1;
    pulse_reset(KIND_BOTH);
    #1;
    if (reg_ack !== 1'b0 || acc_start !== 1'b0 || acc_done !== 1'b0 || chan_req !== 1'b0 || acc_cancel !== 1'b0) begin
      fail("control outputs not idle after both resets");
    end
    wait_ready();
    read_expect(ADDRESS_ID, ID_VALUE);
    read_expect(ADDRESS_CONFIG, 32'h0000_0002);
    read_expect(ADDRESS_STATUS, 32'h0000_0002);
    read_expect(ADDRESS_ALARM, 32'd0);
    read_expect(ADDRESS_FRAME_COUNT, 32'd0);
    read_expect(ADDRESS_CHAN + 16'd7, 32'd0);

    // Register map
    case_name = "register map";
    write_register(ADDRESS_CONFIG, 32'hFFFF_FFFF);
    read_expect(ADDRESS_CONFIG, 32'h0000_0033);
    if (leak_cap !== 2'd3 || force_ais !== 1'b1) begin
      fail("CONFIG outputs after writing all ones");
    end
    write_register(ADDRESS_CONFIG, 32'd0);
    read_expect(ADDRESS_CONFIG, 32'd0);
    write_register(ADDRESS_CONFIG, 32'h0000_0011);
    read_expect(ADDRESS_CONFIG, 32'h0000_0011);
    write_register(ADDRESS_ID, 32'd0);
    write_register(ADDRESS_STATUS, 32'hFFFF_FFFF);
    write_register(ADDRESS_FRAME_COUNT, 32'hFFFF_FFFF);
    read_expect(ADDRESS_ID, ID_VALUE);
    read_expect(ADDRESS_FRAME_COUNT, 32'd0);
    @(negedge clk);
    in_frame = 1'b1;
    read_expect(ADDRESS_STATUS, 32'h0000_0003);

    // Back-to-back accesses, each raised in the first cycle after reg_ack fell
    case_name = "back to back";
    for (int index = 0; index < 40; index++) begin
      logic [31:0] expected;
      expected = (index % 2 == 0) ? 32'h0000_0011 : ID_VALUE;
      raise_request(1'b0, (index % 2 == 0) ? ADDRESS_CONFIG : ADDRESS_ID, 32'd0);
      finish_request(0, acked, value);
      if (!acked || value !== expected) begin
        fail($sformatf("back-to-back read %0d gave 0x%08h", index, value));
      end
    end

    // Unmapped addresses
    case_name = "unmapped";
    chan_grants = 0;
    for (int index = 0; index < 9; index++) begin
      logic [15:0] address;
      case (index)
        0: address = 16'h0005;
        1: address = 16'h00FF;
        2: address = 16'h01C0;
        3: address = 16'h01FF;
        4: address = 16'h0200;
        5: address = 16'h1101;
        6: address = 16'h8001;
        7: address = 16'h8100;
        default: address = 16'hFFFF;
      endcase
      write_register(address, 32'hFFFF_FFFF);
      read_expect(address, 32'd0);
    end
    read_expect(ADDRESS_CONFIG, 32'h0000_0011);
    read_expect(ADDRESS_ALARM, 32'd0);
    if (chan_grants != 0) begin
      fail("an unmapped address reached the loop");
    end

    // Alarms: each source, W1C per bit, set wins
    case_name = "alarm";
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      pulse_alarm(bit_index);
      read_expect(ADDRESS_ALARM, 32'(1) << bit_index);
      write_register(ADDRESS_ALARM, 32'(1) << bit_index);
      read_expect(ADDRESS_ALARM, 32'd0);
    end
    pulse_alarm(0);
    pulse_alarm(4);
    pulse_alarm(6);
    write_register(ADDRESS_ALARM, 32'h0000_0001);
    read_expect(ADDRESS_ALARM, 32'h0000_0050);
    slip_on_start = 1'b1;
    write_register(ADDRESS_ALARM, 32'h0000_0050);
    slip_on_start = 1'b0;
    read_expect(ADDRESS_ALARM, 32'h0000_0010);
    write_register(ADDRESS_ALARM, 32'hFFFF_FFFF);
    read_expect(ADDRESS_ALARM, 32'd0);

    // Frame count and its wrap
    case_name = "frame count";
    repeat (5) begin
      @(negedge clk);
      frame_tick = 1'b1;
      @(negedge clk);
      frame_tick = 1'b0;
    end
    read_expect(ADDRESS_FRAME_COUNT, 32'd5);
    @(negedge clk);
    frame_tick = 1'b1;
    repeat (65536) @(negedge clk);
    frame_tick = 1'b0;
    read_expect(ADDRESS_FRAME_COUNT, 32'd5);

    // CHAN_STATUS reads and clearing writes
    case_name = "chan status";
    fill_status(1);
    read_expect(16'h0100, status_pattern(0, 1));
    read_expect(16'h0101, status_pattern(1, 1));
    read_expect(16'h0164, status_pattern(100, 1));
    read_expect(16'h01BF, status_pattern(191, 1));
    write_register(16'h0105, 32'd0);
    read_expect(16'h0105, status_pattern(5, 1) & ~CHAN_CLEAR_MASK);
    read_expect(16'h0106, status_pattern(6, 1));

    // Table 8: CHAN_STATUS waits for the loop, other registers do not
    case_name = "access during the loop";
    wait_ready();
    @(negedge clk);
    loop_stall = 400;
    start_time = $realtime;
    read_expect(ADDRESS_CONFIG, 32'h0000_0011);
    if ($realtime - start_time > 200.0) begin
      fail("CONFIG read waited for the loop");
    end
    read_expect(16'h0110, status_pattern(16, 1));
    if ($realtime - start_time < 400.0 * CLK_PERIOD) begin
      fail("CHAN_STATUS read did not wait for the loop");
    end

    // Accesses wait for initialization
    case_name = "access during initialization";
    wait_ready();
    pulse_reset(KIND_CORE);
    @(posedge reg_clk);
    #1;
    start_time = $realtime;
    raise_request(1'b0, 16'h0120, 32'd0);
    finish_request(1, acked, value);
    if (!acked || value !== 32'd0) begin
      fail("CHAN_STATUS read during initialization");
    end
    if ($realtime - start_time < INIT_CYCLES * CLK_PERIOD) begin
      fail("access did not wait for initialization");
    end

    // First reg_clk cycle after each reset, idle before
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int access_kind = 0; access_kind < 3; access_kind++) begin
        case_name = $sformatf("first cycle after reset kind %0d access %0d", kind, access_kind);
        wait_ready();
        fill_status(epoch);
        write_register(ADDRESS_CONFIG, 32'h0000_0010);
        @(posedge reg_clk);
        #($urandom_range(1900, 0) / 100.0);
        pulse_reset(kind);
        @(posedge reg_clk);
        #1;
        case (access_kind)
          0: raise_request(1'b0, ADDRESS_CONFIG, 32'd0);
          1: raise_request(1'b1, ADDRESS_CONFIG, 32'h0000_0001);
          default: raise_request(1'b0, 16'h0133, 32'd0);
        endcase
        finish_request(1, acked, value);
        if (!acked) begin
          fail("access in the first cycle after the reset not acknowledged");
        end
        case (access_kind)
          0: if (value !== ((kind == KIND_REG) ? 32'h0000_0010 : 32'h0000_0002)) fail("CONFIG after the reset");
          1: read_expect(ADDRESS_CONFIG, 32'h0000_0001);
          default: if (value !== ((kind == KIND_REG) ? status_pattern(51, epoch) : 32'd0)) fail("CHAN_STATUS after the reset");
        endcase
      end
    end

    // R7: reg_rst_n while a CHAN_STATUS read waits on the loop, then a write
    // and a CHAN_STATUS access in the first cycle after
    for (int kind_b = 0; kind_b < 2; kind_b++) begin
      case_name = $sformatf("old completion, new access %0d", kind_b);
      wait_ready();
      epoch = epoch + 1;
      fill_status(epoch);
      write_register(ADDRESS_CONFIG, 32'h0000_0003);
      @(negedge clk);
      loop_stall = 60;
      @(posedge reg_clk);
      #1;
      raise_request(1'b0, 16'h0140, 32'd0);
      repeat (8) @(posedge reg_clk);
      if (!(access_live && access_raised)) begin
        fail("CHAN_STATUS read not waiting on the loop");
      end
      pulse_reset(KIND_REG);
      @(posedge reg_clk);
      #1;
      if (kind_b == 0) begin
        raise_request(1'b1, ADDRESS_CONFIG, 32'h0000_0012);
      end else begin
        raise_request(1'b1, 16'h0141, 32'd0);
      end
      finish_request(1, acked, value);
      if (!acked) begin
        fail("new access not acknowledged");
      end
      if (kind_b == 0 && value !== 32'h0000_0003) begin
        fail($sformatf("write returned 0x%08h, the old read's data", value));
      end
      if (kind_b == 1 && value !== status_pattern(65, epoch)) begin
        fail($sformatf("CHAN_STATUS write returned 0x%08h", value));
      end
      if (orphans_total == 0) begin
        fail("cancelled CHAN_STATUS access not seen");
      end
      read_expect(ADDRESS_CONFIG, (kind_b == 0) ? 32'h0000_0012 : 32'h0000_0003);
      read_expect(16'h0140, status_pattern(64, epoch));
      read_expect(16'h0141, status_pattern(65, epoch) & ~((kind_b == 1) ? CHAN_CLEAR_MASK : 32'd0));
    end

    // rst_n while reg_ack is held past initialization: no second access
    for (int index = 0; index < 2; index++) begin
      logic [31:0] held_data;
      case_name = $sformatf("rst_n during a long reg_ack, access %0d", index);
      wait_ready();
      write_register(ADDRESS_CONFIG, 32'h0000_0013);
      @(posedge reg_clk);
      #1;
      if (index == 0) begin
        raise_request(1'b1, ADDRESS_CONFIG, 32'h0000_0001);
      end else begin
        raise_request(1'b0, ADDRESS_CONFIG, 32'd0);
      end
      while (!reg_ack) begin
        @(posedge reg_clk);
        #1;
      end
      held_data = reg_rdata;
      pulse_reset(KIND_CORE);
      repeat (2 * INIT_CYCLES) begin
        @(posedge reg_clk);
        #1;
        if (!reg_ack || reg_rdata !== held_data) begin
          fail("reg_ack or reg_rdata changed during rst_n while the request was held");
        end
      end
      finish_request(0, acked, value);
      if (held_data !== 32'h0000_0013) begin
        fail($sformatf("held read data 0x%08h", held_data));
      end
      read_expect(ADDRESS_CONFIG, 32'h0000_0002);
    end

    // Table 9: each reset kind in every phase of a transfer
    cases = 0;
    for (int kind_a = 0; kind_a < 4; kind_a++) begin
      transfer_time(kind_a, duration);
      for (int kind = 0; kind < KINDS; kind++) begin
        for (real offset = 0.0; offset < duration + 30.0; offset += SWEEP_STEP) begin
          case_name = $sformatf("reset kind %0d access %0d offset %0.1f", kind, kind_a, offset);
          reset_case(kind, kind_a, offset, cases % 3);
          cases = cases + 1;
        end
      end
    end

    // Scan bypass
    case_name = "scan bypass";
    wait_ready();
    scan_mode = 1'b1;
    #1;
    if (core_rst_n !== 1'b1 || reg_core_rst_n !== 1'b1) begin
      fail("scan bypass does not pass the released resets");
    end
    checking = 1'b0;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #0.01;
    if (core_rst_n !== 1'b0 || reg_core_rst_n !== 1'b0) begin
      fail("scan bypass does not pass the asserted resets");
    end
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    #0.01;
    if (core_rst_n !== 1'b1 || reg_core_rst_n !== 1'b1) begin
      fail("scan bypass delays the release");
    end
    scan_mode = 1'b0;

    // Summary
    $display("Reset cases: %0d, starts %0d, cancels %0d, cancelled CHAN_STATUS requests %0d", cases, starts_total, cancels_total, orphans_total);
    $display("Phase at reset    idle  raised  made  reg_ack  lowered");
    for (int kind = 0; kind < KINDS; kind++) begin
      $display("%-16s %5d %7d %5d %8d %8d",
               (kind == KIND_REG) ? "reg_rst_n" : (kind == KIND_CORE) ? "rst_n" : (kind == KIND_BOTH) ? "both" : "both, 40 ns",
               phase_counts[kind][0], phase_counts[kind][1], phase_counts[kind][2], phase_counts[kind][3], phase_counts[kind][4]);
      for (int phase = 0; phase < PHASES; phase++) begin
        if (phase_counts[kind][phase] == 0) begin
          fail($sformatf("reset kind %0d never met phase %0d", kind, phase));
        end
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors: %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
