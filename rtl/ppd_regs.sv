// =============================================================================
// ppd_regs.sv
// Register file in the clk domain
// =============================================================================

module ppd_regs #(
  parameter bit LEAK_CAP = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        acc_start,
  input  logic        acc_we,
  input  logic [15:0] acc_addr,
  // Write data bits 31:7 reach no register of the map.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] acc_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        acc_done,
  output logic [31:0] acc_rdata,
  input  logic        acc_cancel,
  input  logic        in_frame,
  input  logic        init_done,
  input  logic        loop_busy,
  input  logic        frame_tick,
  input  logic        frame_moved,
  input  logic        frame_missing,
  input  logic        contract_breach,
  input  logic        loop_overrun,
  input  logic        slip_alarm,
  input  logic        lop_alarm,
  input  logic        ais_alarm,
  output logic [1:0]  leak_cap,
  output logic        force_ais,
  output logic        slot_order,
  output logic        chan_req,
  output logic        chan_we,
  output logic [7:0]  chan_slot,
  input  logic        chan_ack,
  input  logic [31:0] chan_rdata
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [15:0] ADDRESS_ID          = 16'h0000;
  localparam logic [15:0] ADDRESS_CONFIG      = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS      = 16'h0002;
  localparam logic [15:0] ADDRESS_ALARM       = 16'h0003;
  localparam logic [15:0] ADDRESS_FRAME_COUNT = 16'h0004;
  localparam logic [31:0] ID_VALUE            = 32'h0050_5044;
  // ppd_lane has no leak cap: CONFIG bits 1:0 reset to 0 and read 0
  localparam logic [1:0]  LEAK_CAP_RESET      = LEAK_CAP ? 2'd2 : 2'd0;

  logic        select_chan;
  logic        write_config;
  logic        write_alarm;
  logic        local_done;
  logic [31:0] read_data;
  logic [6:0]  alarm_q;
  logic [6:0]  alarm_set;
  logic [6:0]  alarm_clear;
  logic [15:0] frame_count_q;
  logic        chan_queued_q;
  logic        chan_pending_q;
  logic        chan_raise;
  logic        chan_complete;

  // Address decode
  // CHAN_STATUS covers 0x0100 to 0x01BF, so 0x01C0 to 0x01FF are unmapped.
  assign select_chan  = (acc_addr[15:8] == 8'h01) & (acc_addr[7:6] != 2'b11);
  assign write_config = acc_start & acc_we & (acc_addr == ADDRESS_CONFIG);
  assign write_alarm  = acc_start & acc_we & (acc_addr == ADDRESS_ALARM);
  assign local_done   = acc_start & ~select_chan;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  // Configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leak_cap   <= LEAK_CAP_RESET;
      force_ais  <= 1'b0;
      slot_order <= 1'b0;
    end else if (write_config) begin
      leak_cap   <= LEAK_CAP ? acc_wdata[1:0] : 2'd0;
      force_ais  <= acc_wdata[4];
      slot_order <= acc_wdata[5];
    end
  end

  // Alarms
  // A source pulse in the cycle of a clearing write wins, so the bit stays set.
  assign alarm_set = {ais_alarm, lop_alarm, slip_alarm, loop_overrun, contract_breach, frame_missing, frame_moved};
  assign alarm_clear = write_alarm ? acc_wdata[6:0] : 7'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alarm_q <= 7'd0;
    end else begin
      alarm_q <= (alarm_q & ~alarm_clear) | alarm_set;
    end
  end

  // Frame count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count_q <= 16'd0;
    end else if (frame_tick) begin
      frame_count_q <= frame_count_q + 16'd1;
    end
  end

  // Read selection
  always_comb begin
    case (acc_addr)
      ADDRESS_ID:          read_data = ID_VALUE;
      ADDRESS_CONFIG:      read_data = {26'd0, slot_order, force_ais, 2'd0, leak_cap};
      ADDRESS_STATUS:      read_data = {29'd0, loop_busy, init_done, in_frame};
      ADDRESS_ALARM:       read_data = {25'd0, alarm_q};
      ADDRESS_FRAME_COUNT: read_data = {16'd0, frame_count_q};
      default:             read_data = 32'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // CHAN_STATUS through the context loop
  // ---------------------------------------------------------------------------

  // Channel request
  // Once raised, chan_req stays up until chan_ack, even for a cancelled
  // access, and drops for at least one cycle after it. A cancel clears
  // chan_we, so that the loop serves a withdrawn write as a read that
  // changes nothing. A CHAN_STATUS access that arrives while a cancelled one
  // still holds the port is queued behind it.
  assign chan_raise    = chan_queued_q & ~chan_req & ~acc_cancel;
  assign chan_complete = chan_ack & chan_req & chan_pending_q & ~chan_queued_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_queued_q  <= 1'b0;
      chan_pending_q <= 1'b0;
      chan_req       <= 1'b0;
      chan_we        <= 1'b0;
      chan_slot      <= 8'd0;
    end else begin
      chan_queued_q  <= ~acc_cancel & ((acc_start & select_chan) | (chan_queued_q & chan_req));
      chan_pending_q <= ~acc_cancel & ((acc_start & select_chan) | (chan_pending_q & ~chan_complete));

      if (chan_req) begin
        chan_req <= ~chan_ack;
      end else begin
        chan_req <= chan_raise;
      end

      if (chan_raise) begin
        chan_we   <= acc_we;
        chan_slot <= acc_addr[7:0];
      end else if (acc_cancel) begin
        chan_we   <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Completion
  // ---------------------------------------------------------------------------

  // Access done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= local_done | chan_complete;
    end
  end

  // Read data
  // Loaded only on the access's own completion and not reset, so that it
  // stays valid until the next access, across an rst_n.
  always_ff @(posedge clk) begin
    if (local_done) begin
      acc_rdata <= read_data;
    end else if (chan_complete) begin
      acc_rdata <= chan_rdata;
    end
  end

endmodule
