// ============================================================================
// ppd_compare_tb.sv
// Replays a stimulus file through the block for model comparison
// ============================================================================

`timescale 1ps/1ps

// Level under test: ppd unless the build defines DUT (ppd_lane has the same ports)
`ifndef DUT
`define DUT ppd
`endif

module ppd_compare_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int MAX_CYCLES       = 1 << 21;
  localparam int MAX_OPERATIONS   = 4096;
  localparam int RESET_CYCLES     = 16;
  localparam int SETTLE_CYCLES    = 400;
  localparam int DRAIN_CYCLES     = 16;
  localparam int HANDSHAKE_LIMIT  = 20000;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;

  always #3617  clk     = ~clk;
  always #10000 reg_clk = ~reg_clk;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic [95:0]  ing_data  = '0;
  logic         ing_valid = 1'b0;
  logic         ing_frame = 1'b0;
  logic [107:0] egr_data;
  logic [23:0]  egr_count;
  logic [11:0]  egr_spe;
  logic         egr_valid;
  logic         egr_frame;
  logic         reg_req   = 1'b0;
  logic         reg_we    = 1'b0;
  logic [15:0]  reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [7:0]   scan_out;

  `DUT dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .ing_data  (ing_data),
    .ing_valid (ing_valid),
    .ing_frame (ing_frame),
    .egr_data  (egr_data),
    .egr_count (egr_count),
    .egr_spe   (egr_spe),
    .egr_valid (egr_valid),
    .egr_frame (egr_frame),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Stimulus files
  // ==========================================================================
  logic [97:0] ingress    [MAX_CYCLES];
  logic [83:0] operations [MAX_OPERATIONS];
  logic [31:0] counts     [2];
  string       directory;
  int          cycles;
  int          operation_count;
  int          egress_file;
  int          reads_file;

  initial begin
    if (!$value$plusargs("stimulus=%s", directory)) begin
      $display("COMPARE ERROR no +stimulus=DIRECTORY");
      $finish;
    end
    $readmemh({directory, "/counts.hex"}, counts);
    cycles          = int'(counts[0]);
    operation_count = int'(counts[1]);
    if (cycles > MAX_CYCLES || operation_count > MAX_OPERATIONS) begin
      $display("COMPARE ERROR stimulus of %0d cycles and %0d accesses exceeds the harness", cycles, operation_count);
      $finish;
    end
    $readmemh({directory, "/ingress.hex"}, ingress, 0, cycles - 1);
    if (operation_count > 0)
      $readmemh({directory, "/registers.hex"}, operations, 0, operation_count - 1);
    egress_file = $fopen({directory, "/egress.txt"}, "w");
    reads_file  = $fopen({directory, "/reads.txt"}, "w");
  end

  // ==========================================================================
  // Reset and start
  // ==========================================================================
  int   cycle   = -1;
  logic running = 1'b0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n     <= 1'b1;
    reg_rst_n <= 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    running <= 1'b1;
  end

  // ==========================================================================
  // Ingress
  // ==========================================================================
  always @(posedge clk) begin
    if (running) begin
      if (cycle + 1 < cycles) begin
        ing_valid <= ingress[cycle + 1][97];
        ing_frame <= ingress[cycle + 1][96];
        ing_data  <= ingress[cycle + 1][95:0];
      end else begin
        ing_valid <= 1'b0;
        ing_frame <= 1'b0;
        ing_data  <= '0;
      end
      cycle <= cycle + 1;
    end
  end

  // ==========================================================================
  // Egress
  // ==========================================================================
  int   egress_words = 0;
  logic [1:0] valid_delay = '0;
  int   valid_errors = 0;

  always @(posedge clk) begin
    if (running) begin
      valid_delay <= {valid_delay[0], ing_valid};
      if (egr_valid !== valid_delay[1]) begin
        valid_errors <= valid_errors + 1;
        if (valid_errors < 4)
          $display("COMPARE ERROR cycle %0d egr_valid %b, ingress valid two cycles before %b", cycle, egr_valid, valid_delay[1]);
      end
      if (egr_valid === 1'b1) begin
        $fwrite(egress_file, "%x %03x %06x %027x\n", egr_frame, egr_spe, egr_count, egr_data);
        egress_words <= egress_words + 1;
      end
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================
  logic register_done = 1'b0;

  task automatic wait_ack(input logic level, input int number);
    int waited = 0;
    while (reg_ack !== level) begin
      @(posedge reg_clk);
      waited++;
      if (waited > HANDSHAKE_LIMIT) begin
        $display("COMPARE ERROR access %0d: reg_ack stays %b", number, !level);
        $finish;
      end
    end
  endtask

  initial begin
    @(posedge running);
    for (int number = 0; number < operation_count; number++) begin
      logic [83:0] access;
      access = operations[number];
      while (cycle < int'(access[83:52])) @(posedge reg_clk);
      @(posedge reg_clk);
      reg_we    <= access[48];
      reg_addr  <= access[47:32];
      reg_wdata <= access[31:0];
      reg_req   <= 1'b1;
      @(posedge reg_clk);
      wait_ack(1'b1, number);
      if (!access[48])
        $fwrite(reads_file, "%0d %04x %08x\n", number, access[47:32], reg_rdata);
      reg_req <= 1'b0;
      @(posedge reg_clk);
      wait_ack(1'b0, number);
    end
    register_done = 1'b1;
  end

  // ==========================================================================
  // End
  // ==========================================================================
  initial begin
    @(posedge running);
    while (cycle < cycles + DRAIN_CYCLES || !register_done) @(posedge clk);
    $fclose(egress_file);
    $fclose(reads_file);
    $display("COMPARE DONE cycles %0d egress words %0d valid errors %0d", cycles, egress_words, valid_errors);
    $finish;
  end

endmodule
