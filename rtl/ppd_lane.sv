// ============================================================================
// ppd_lane.sv
// Pointer processor with the lane-cut window, top level
// ============================================================================

module ppd_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic [95:0]  ing_data,
  input  logic         ing_valid,
  input  logic         ing_frame,

  output logic [107:0] egr_data,
  output logic [23:0]  egr_count,
  output logic [11:0]  egr_spe,
  output logic         egr_valid,
  output logic         egr_frame,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  // Scan chains are inserted by the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  assign scan_out = 8'd0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic core_rst_n;
  logic reg_core_rst_n;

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

  // --------------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------------
  // Word strobe copies, each for one unit or lane; a lane's copy serves its
  // window macro, read side and aligner
  localparam int STROBE_CAPTURE  = 0;
  localparam int STROBE_LANE     = 12;
  localparam int STROBE_READSIDE = 24;
  localparam int STROBE_EGRESS   = 25;
  localparam int STROBES         = 31;

  logic         advance;
  logic [STROBES-1:0] advance_copy;
  // Slot 2 is never written with 32 positions.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]   write_slot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]   write_address;
  logic [95:0]  write_data;
  logic         read_enable;
  logic [383:0] lane_position;
  logic         h1_write;
  logic         h2_write;
  logic         h3_write;
  logic [3:0]   channel;
  logic [9:0]   offset_current;
  logic         egress_frame;
  logic         unframed;
  logic         loop_start;
  logic         in_frame;
  logic         tracking;
  logic         frame_tick;
  logic         frame_moved;
  logic         frame_missing;
  logic         contract_breach;

  // The slot tags and read-side tags of ppd are not used with the lane window.
  /* verilator lint_off PINCONNECTEMPTY */
  ppd_ingress #(
    .STROBES     (STROBES),
    .POSITIONS   (32),
    .LANE_STROBE (STROBE_LANE)
  ) u_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .ing_data        (ing_data),
    .ing_valid       (ing_valid),
    .ing_frame       (ing_frame),
    .advance         (advance),
    .advance_copy    (advance_copy),
    .write_slot      (write_slot),
    .write_address   (write_address),
    .write_data      (write_data),
    .read_enable     (read_enable),
    .read_address    (lane_position),
    .read_rotation   (),
    .h1_write        (h1_write),
    .h2_write        (h2_write),
    .h3_write        (h3_write),
    .channel         (channel),
    .at_x            (),
    .at_s            (),
    .before_x        (),
    .moved           (),
    .leak_slot       (),
    .offset_previous (),
    .offset_current  (offset_current),
    .offset_next     (),
    .egress_frame    (egress_frame),
    .unframed        (unframed),
    .loop_start      (loop_start),
    .in_frame        (in_frame),
    .tracking        (tracking),
    .frame_tick      (frame_tick),
    .frame_moved     (frame_moved),
    .frame_missing   (frame_missing),
    .contract_breach (contract_breach)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // --------------------------------------------------------------------------
  // Pointer capture
  // --------------------------------------------------------------------------
  logic [7:0]   cap_rd_slot;
  logic [15:0]  cap_rd_data;
  logic         cap_rd_flag;
  logic         cap_wr_en;
  logic [7:0]   cap_wr_slot;
  logic [16:0]  cap_wr_data;
  logic [11:0][3:0] fetch_channel;
  logic [11:0]  take;
  logic [11:0]  take_missed;
  logic [203:0] fetch_result;
  logic [11:0]  fetch_flag;
  logic [95:0]  fetch_h3;

  ppd_capture #(
    .RESULT_BITS (17)
  ) u_capture (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .advance           (advance_copy[STROBE_CAPTURE +: 12]),
    .h1_write          (h1_write),
    .h2_write          (h2_write),
    .h3_write          (h3_write),
    .write_channel     (channel),
    .write_data        (write_data),
    .loop_read_slot    (cap_rd_slot),
    .loop_read_data    (cap_rd_data),
    .loop_read_flag    (cap_rd_flag),
    .loop_write_enable (cap_wr_en),
    .loop_write_slot   (cap_wr_slot),
    .loop_write_data   (cap_wr_data),
    .fetch_channel     (fetch_channel),
    .take              ({take_missed, take}),
    .fetch_result      (fetch_result),
    .fetch_flag        (fetch_flag),
    .fetch_h3          (fetch_h3)
  );

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  logic [11:0]       lane_moved;
  logic [11:0][15:0] lane_select;
  logic [11:0]       lane_junction;
  logic [11:0][3:0]  lane_step;
  logic [11:0]       lane_before;
  logic [11:0][3:0]  lane_channel;
  logic [11:0][4:0]  read_position;
  logic [11:0]       window_read_enable;
  logic [11:0][7:0]  window_read_address;
  logic [11:0][15:0] window_data;
  logic [11:0][15:0] stage_pair;
  logic [11:0][7:0]  stage_h3;
  logic [11:0][2:0]  first_select;
  logic [11:0][2:0]  second_select;
  logic [11:0][2:0]  bit_offset;
  logic [11:0][1:0]  stage_count;
  logic [11:0]       stage_spe;
  logic [11:0]       stage_ones;
  logic              stage_frame;
  logic              stage_unframed;
  logic              loop_overrun;

  for (genvar lane = 0; lane < 12; lane++) begin : g_position
    assign lane_moved[lane]    = lane_position[32*lane + 31];
    assign lane_select[lane]   = lane_position[32*lane + 15 +: 16];
    assign lane_junction[lane] = lane_position[32*lane + 14];
    assign lane_step[lane]     = lane_position[32*lane + 10 +: 4];
    assign lane_before[lane]   = lane_position[32*lane + 9];
    assign lane_channel[lane]  = lane_position[32*lane + 5 +: 4];
    assign read_position[lane] = lane_position[32*lane +: 5];
  end

  ppd_lane_readside u_readside (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .advance        (advance_copy[STROBE_READSIDE]),
    .lane_advance   (advance_copy[STROBE_LANE +: 12]),
    .emission       (read_enable),
    .lane_moved     (lane_moved),
    .lane_select    (lane_select),
    .lane_junction  (lane_junction),
    .lane_step      (lane_step),
    .lane_before    (lane_before),
    .lane_channel   (lane_channel),
    .read_position  (read_position),
    .offset_current (offset_current),
    .egress_frame   (egress_frame),
    .unframed       (unframed),
    .read_enable    (window_read_enable),
    .read_address   (window_read_address),
    .read_data      (window_data),
    .fetch_channel  (fetch_channel),
    .take           (take),
    .take_missed    (take_missed),
    .fetch_result   (fetch_result),
    .fetch_flag     (fetch_flag),
    .fetch_h3       (fetch_h3),
    .stage_pair     (stage_pair),
    .stage_h3       (stage_h3),
    .first_select   (first_select),
    .second_select  (second_select),
    .bit_offset     (bit_offset),
    .stage_count    (stage_count),
    .stage_spe      (stage_spe),
    .stage_ones     (stage_ones),
    .stage_frame    (stage_frame),
    .stage_unframed (stage_unframed),
    .loop_overrun   (loop_overrun)
  );

  // --------------------------------------------------------------------------
  // Lane window
  // --------------------------------------------------------------------------
  ppd_lane_window u_window (
    .clk           (clk),
    .scan_en       (scan_en),
    .advance       (advance_copy[STROBE_LANE +: 12]),
    .write_byte    (write_slot[1:0]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (window_read_enable),
    .read_address  (window_read_address),
    .read_data     (window_data)
  );

  // --------------------------------------------------------------------------
  // Aligners
  // --------------------------------------------------------------------------
  logic [107:0] field;
  logic [23:0]  field_count;
  logic [11:0]  field_spe;

  for (genvar lane = 0; lane < 12; lane++) begin : g_lane
    ppd_lane_aligner u_aligner (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .advance       (advance_copy[STROBE_LANE + lane]),
      .word          (window_data[lane]),
      .pair          (stage_pair[lane]),
      .h3            (stage_h3[lane]),
      .first_select  (first_select[lane]),
      .second_select (second_select[lane]),
      .bit_offset    (bit_offset[lane]),
      .count         (stage_count[lane]),
      .spe           (stage_spe[lane]),
      .ones          (stage_ones[lane]),
      .field         (field[9*lane +: 9]),
      .field_count   (field_count[2*lane +: 2]),
      .field_spe     (field_spe[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Egress
  // --------------------------------------------------------------------------
  ppd_egress u_egress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .pair_advance   (advance_copy[STROBE_EGRESS +: 6]),
    .field          (field),
    .field_count    (field_count),
    .field_spe      (field_spe),
    .stage_frame    (stage_frame),
    .stage_unframed (stage_unframed),
    .tracking       (tracking),
    .egr_data       (egr_data),
    .egr_count      (egr_count),
    .egr_spe        (egr_spe),
    .egr_valid      (egr_valid),
    .egr_frame      (egr_frame)
  );

  // --------------------------------------------------------------------------
  // Context loop
  // --------------------------------------------------------------------------
  logic        force_ais;
  logic        slot_order;
  logic        chan_req;
  logic        chan_we;
  logic [7:0]  chan_slot;
  logic        chan_ack;
  logic [31:0] chan_rdata;
  logic        init_done;
  logic        loop_busy;
  logic        slip_alarm;
  logic        lop_alarm;
  logic        ais_alarm;

  ppd_lane_loop u_loop (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .start       (loop_start),
    .force_ais   (force_ais),
    .slot_order  (slot_order),
    .cap_rd_slot (cap_rd_slot),
    .cap_rd_data (cap_rd_data),
    .cap_rd_flag (cap_rd_flag),
    .cap_wr_en   (cap_wr_en),
    .cap_wr_slot (cap_wr_slot),
    .cap_wr_data (cap_wr_data),
    .chan_req    (chan_req),
    .chan_we     (chan_we),
    .chan_slot   (chan_slot),
    .chan_ack    (chan_ack),
    .chan_rdata  (chan_rdata),
    .init_done   (init_done),
    .busy        (loop_busy),
    .slip_alarm  (slip_alarm),
    .lop_alarm   (lop_alarm),
    .ais_alarm   (ais_alarm)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  logic        acc_start;
  logic        acc_we;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;
  logic        acc_cancel;

  // CONFIG.leak_cap reads 0 and ignores writes, since the spread plan has no cap.
  /* verilator lint_off PINCONNECTEMPTY */
  ppd_regs #(
    .LEAK_CAP (1'b0)
  ) u_regs (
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
    .leak_cap        (),
    .force_ais       (force_ais),
    .slot_order      (slot_order),
    .chan_req        (chan_req),
    .chan_we         (chan_we),
    .chan_slot       (chan_slot),
    .chan_ack        (chan_ack),
    .chan_rdata      (chan_rdata)
  );
  /* verilator lint_on PINCONNECTEMPTY */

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

endmodule
