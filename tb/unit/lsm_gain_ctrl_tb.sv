`timescale 1ns/1ps

// Gain controller against the reference model's result sequences
module lsm_gain_ctrl_tb;

  localparam WORDS = 18;
  localparam MAX_STEPS = 1024;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.846 clk = ~clk;

  logic        res_valid = 1'b0;
  logic        res_discard = 1'b0;
  logic [15:0] res_margin = 16'd0;
  logic        res_novalid = 1'b0;
  logic        res_load = 1'b0;
  logic [7:0]  nom_gain = 8'd0;
  logic [15:0] margin_low = 16'h0600;
  logic [15:0] margin_high = 16'h0C00;
  logic [15:0] alarm_level = 16'h0300;
  logic [5:0]  attack_step = 6'd4;
  logic [5:0]  release_step = 6'd1;
  logic [7:0]  release_count = 8'd4;

  wire [5:0]  code_atten;
  wire [3:0]  code_step;
  wire        code_valid;
  wire        alarm;
  wire        decision;
  wire [15:0] g_mant;
  wire [4:0]  g_exp;
  wire [7:0]  gain_code;

  lsm_gain_ctrl dut (
    .clk(clk), .rst_n(rst_n),
    .res_valid(res_valid), .res_discard(res_discard), .res_margin(res_margin),
    .res_novalid(res_novalid), .res_load(res_load),
    .nom_gain(nom_gain), .margin_low(margin_low), .margin_high(margin_high),
    .alarm_level(alarm_level), .attack_step(attack_step),
    .release_step(release_step), .release_count(release_count),
    .code_atten(code_atten), .code_step(code_step), .code_valid(code_valid),
    .alarm(alarm), .decision(decision),
    .g_mant(g_mant), .g_exp(g_exp), .gain_code(gain_code)
  );

  logic [15:0] steps [0:WORDS*MAX_STEPS-1];
  string       path;
  int          passed = 0;
  int          failed = 0;
  int          valid_pulses;
  int          decision_pulses;
  int          alarm_pulses;
  logic [5:0]  last_atten;
  logic [3:0]  last_step;

  // pulse counters and code stability
  always @(posedge clk) begin
    if (code_valid)
      valid_pulses <= valid_pulses + 1;
    if (decision)
      decision_pulses <= decision_pulses + 1;
    if (alarm)
      alarm_pulses <= alarm_pulses + 1;
    if (rst_n && !code_valid && (code_atten !== last_atten || code_step !== last_step)) begin
      $error("codes changed without code_valid: atten %0h step %0h", code_atten, code_step);
      failed = failed + 1;
    end
    last_atten <= code_atten;
    last_step <= code_step;
  end

  task automatic check(input string name, input int step, input logic [15:0] got, input logic [15:0] want);
    if (got !== want) begin
      $error("step %0d: %s is %0h, expected %0h", step, name, got, want);
      failed = failed + 1;
    end
  endtask

  initial begin
    int base;
    int errors_before;

    if (!$value$plusargs("steps=%s", path))
      path = "tests/cases/units/gain/steps.txt";
    // the reset word is 0 or 1, so a larger value marks the end
    for (int k = 0; k < WORDS * MAX_STEPS; k++)
      steps[k] = 16'hFFFF;
    $readmemh(path, steps);

    for (int n = 0; n < MAX_STEPS; n++) begin
      base = WORDS * n;
      if (steps[base] > 16'd1)
        break;

      // reset before the sequence
      if (steps[base] == 16'd1) begin
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #1 rst_n = 1'b1;
        repeat (2) @(posedge clk);
        check("atten after reset", n, {10'd0, code_atten}, 16'h3F);
        check("step after reset", n, {12'd0, code_step}, 16'hF);
      end

      // settings, then one result
      @(negedge clk);
      nom_gain = steps[base + 1][7:0];
      margin_low = steps[base + 2];
      margin_high = steps[base + 3];
      alarm_level = steps[base + 4];
      attack_step = steps[base + 5][5:0];
      release_step = steps[base + 6][5:0];
      release_count = steps[base + 7][7:0];
      valid_pulses = 0;
      decision_pulses = 0;
      alarm_pulses = 0;
      @(negedge clk);
      res_valid = 1'b1;
      res_discard = steps[base + 8][0];
      res_novalid = steps[base + 9][0];
      res_margin = steps[base + 10];
      @(negedge clk);
      res_valid = 1'b0;
      res_discard = 1'b0;
      res_novalid = 1'b0;
      res_margin = 16'hxxxx;
      repeat (6) @(negedge clk);

      // outputs after the result
      errors_before = failed;
      check("atten", n, {10'd0, code_atten}, steps[base + 11]);
      check("step", n, {12'd0, code_step}, steps[base + 12]);
      check("alarm pulses", n, alarm_pulses[15:0], steps[base + 13]);
      check("code_valid pulses", n, valid_pulses[15:0], steps[base + 14]);
      check("decision pulses", n, decision_pulses[15:0], steps[base + 14]);
      check("gain_code", n, {8'd0, gain_code}, steps[base + 15]);
      check("g_exp", n, {11'd0, g_exp}, steps[base + 16]);
      check("g_mant", n, g_mant, steps[base + 17]);
      if (failed == errors_before)
        passed = passed + 1;
    end

    $display("lsm_gain_ctrl_tb: %0d passed, %0d failed", passed, failed);
    if (passed == 0 || failed != 0)
      $error("gain controller bench failed");
    $finish;
  end

endmodule
