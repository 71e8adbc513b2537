// ============================================================================
// ppd_spread_planner_tb.sv
// Spread planner against the model's vectors
// ============================================================================

`timescale 1ns/1ps

module ppd_spread_planner_tb;

  logic        clk = 1'b0;
  logic        missed;
  logic [6:0]  backlog;
  logic [14:0] frames;
  logic        estimate;
  logic [19:0] period;
  logic        direction;
  logic [5:0]  rate_leaks;
  logic [19:0] phase;
  logic [10:0] frame_number;
  logic [1:0]  action;
  logic        renew;
  logic [1:0]  final_action;
  logic        slip;
  logic        recent;
  logic [6:0]  start_backlog;
  logic [6:0]  next_backlog;
  logic [14:0] next_frames;
  logic        next_estimate;
  logic [19:0] next_period;
  logic        next_direction;
  logic [5:0]  next_rate_leaks;
  logic [19:0] next_phase;
  logic [3:0]  leak_count;
  logic        leak_raise;

  always #3.617 clk = !clk;

  ppd_spread_planner dut (.*);

  string path;
  int    handle;
  int    fields;
  int    count;
  int    errors;
  int    value [21];

  function automatic int read_vector();
    return $fscanf(handle, "%x %x %x %x %x %x %x %x %x %x %x %x %x %x %x %x %x %x %x %x %x",
                   value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7],
                   value[8], value[9], value[10], value[11], value[12], value[13], value[14],
                   value[15], value[16], value[17], value[18], value[19], value[20]);
  endfunction

  // One vector at a time: the state, the action two cycles later, the plan
  // four cycles after the state
  initial begin
    count = 0;
    errors = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("BENCH FAIL (no +vectors=FILE)");
      $finish;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("BENCH FAIL (cannot read %s)", path);
      $finish;
    end
    fields = read_vector();
    while (fields == 21) begin
      @(negedge clk);
      missed       = value[0][0];
      backlog      = 7'(value[1]);
      frames       = 15'(value[2]);
      estimate     = value[3][0];
      period       = 20'(value[4]);
      direction    = value[5][0];
      rate_leaks   = 6'(value[6]);
      phase        = 20'(value[7]);
      frame_number = 11'(value[8]);
      @(negedge clk);
      @(negedge clk);
      action = 2'(value[9]);
      renew  = value[10][0];
      #1;
      if (start_backlog != 7'(value[11])) begin
        errors = errors + 1;
      end
      @(negedge clk);
      @(negedge clk);
      if (next_backlog != 7'(value[12]) || next_frames != 15'(value[13]) || next_estimate != value[14][0]
          || next_period != 20'(value[15]) || next_direction != value[16][0] || next_rate_leaks != 6'(value[17])
          || next_phase != 20'(value[18]) || leak_count != 4'(value[19]) || leak_raise != value[20][0]) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("ERROR: vector %0d: b %0d E %0d flag %0d P %0d s %0d n %0d R %0d leaks %0d/%0d", count,
                   next_backlog, next_frames, next_estimate, next_period, next_direction, next_rate_leaks,
                   next_phase, leak_count, leak_raise);
        end
      end
      count = count + 1;
      fields = read_vector();
    end
    $display("%0d vectors, %0d differ from the model", count, errors);
    if (count > 0 && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
