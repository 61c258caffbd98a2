// Unit testbench of lsm_evaluator and lsm_lane_port
`timescale 1ns/1ps

module lsm_evaluator_tb;

  parameter LANES = 4;
  parameter GRANT_DELAY = 2;
  parameter READ_DELAY = 5;

  localparam WEST = LANES / 2;
  localparam MAX_PASSES = 64;
  localparam WAIT_LIMIT = 1680;
  localparam PASS_LIMIT = 560;

  // clock and reset
  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #3.846 clk = ~clk;

  // lanes and their ports
  reg  [LANES-1:0]      req;
  reg  [LANES-1:0]      rb_req;
  wire [LANES-1:0]      grant;
  reg  [LANES-1:0]      own_valid;
  reg  [2*LANES-1:0]    own_kind;
  reg  [LANES-1:0]      own_last;
  reg  [96*LANES-1:0]   own_data;
  wire [LANES-1:0]      up_valid;
  wire [2*LANES-1:0]    up_kind;
  wire [LANES-1:0]      up_last;
  wire [2*LANES-1:0]    up_lane;
  wire [96*LANES-1:0]   up_data;
  wire [LANES-1:0]      dn_valid;
  wire [2*LANES-1:0]    dn_kind;
  wire [LANES-1:0]      dn_last;
  wire [2*LANES-1:0]    dn_lane;
  wire [96*LANES-1:0]   dn_data;
  wire [LANES-1:0]      res_in_valid;
  wire [2*LANES-1:0]    res_in_lane;
  wire [16*LANES-1:0]   res_in_margin;
  wire [9*LANES-1:0]    res_in_bin;
  wire [LANES-1:0]      res_in_novalid;
  wire [LANES-1:0]      res_out_valid;
  wire [2*LANES-1:0]    res_out_lane;
  wire [16*LANES-1:0]   res_out_margin;
  wire [9*LANES-1:0]    res_out_bin;
  wire [LANES-1:0]      res_out_novalid;
  wire [LANES-1:0]      own_res_valid;
  wire [16*LANES-1:0]   own_res_margin;
  wire [9*LANES-1:0]    own_res_bin;
  wire [LANES-1:0]      own_res_novalid;
  reg  [32*LANES-1:0]   power_floor;

  wire        res_valid;
  wire [1:0]  res_lane;
  wire [15:0] res_margin;
  wire [8:0]  res_bin;
  wire        res_novalid;
  wire        rb_valid;
  wire [95:0] rb_data;

  genvar gi;
  generate
    for (gi = 0; gi < LANES; gi = gi + 1) begin : g_port
      lsm_lane_port #(
        .LANE(gi)
      ) u_port (
        .clk(clk),
        .rst_n(rst_n),
        .own_valid(own_valid[gi]),
        .own_kind(own_kind[2*gi +: 2]),
        .own_last(own_last[gi]),
        .own_data(own_data[96*gi +: 96]),
        .up_valid(up_valid[gi]),
        .up_kind(up_kind[2*gi +: 2]),
        .up_last(up_last[gi]),
        .up_lane(up_lane[2*gi +: 2]),
        .up_data(up_data[96*gi +: 96]),
        .dn_valid(dn_valid[gi]),
        .dn_kind(dn_kind[2*gi +: 2]),
        .dn_last(dn_last[gi]),
        .dn_lane(dn_lane[2*gi +: 2]),
        .dn_data(dn_data[96*gi +: 96]),
        .res_in_valid(res_in_valid[gi]),
        .res_in_lane(res_in_lane[2*gi +: 2]),
        .res_in_margin(res_in_margin[16*gi +: 16]),
        .res_in_bin(res_in_bin[9*gi +: 9]),
        .res_in_novalid(res_in_novalid[gi]),
        .res_out_valid(res_out_valid[gi]),
        .res_out_lane(res_out_lane[2*gi +: 2]),
        .res_out_margin(res_out_margin[16*gi +: 16]),
        .res_out_bin(res_out_bin[9*gi +: 9]),
        .res_out_novalid(res_out_novalid[gi]),
        .own_res_valid(own_res_valid[gi]),
        .own_res_margin(own_res_margin[16*gi +: 16]),
        .own_res_bin(own_res_bin[9*gi +: 9]),
        .own_res_novalid(own_res_novalid[gi])
      );

      // bus chains as in the top: west from lane 0 inwards, east from the last lane
      if (gi == 0 || gi == LANES - 1) begin : g_outer
        assign up_valid[gi] = 1'b0;
        assign up_kind[2*gi +: 2] = 2'd0;
        assign up_last[gi] = 1'b0;
        assign up_lane[2*gi +: 2] = 2'd0;
        assign up_data[96*gi +: 96] = 96'd0;
      end else if (gi < WEST) begin : g_west_up
        assign up_valid[gi] = dn_valid[gi-1];
        assign up_kind[2*gi +: 2] = dn_kind[2*(gi-1) +: 2];
        assign up_last[gi] = dn_last[gi-1];
        assign up_lane[2*gi +: 2] = dn_lane[2*(gi-1) +: 2];
        assign up_data[96*gi +: 96] = dn_data[96*(gi-1) +: 96];
      end else begin : g_east_up
        assign up_valid[gi] = dn_valid[gi+1];
        assign up_kind[2*gi +: 2] = dn_kind[2*(gi+1) +: 2];
        assign up_last[gi] = dn_last[gi+1];
        assign up_lane[2*gi +: 2] = dn_lane[2*(gi+1) +: 2];
        assign up_data[96*gi +: 96] = dn_data[96*(gi+1) +: 96];
      end

      if (gi == WEST - 1 || gi == WEST) begin : g_inner
        assign res_in_valid[gi] = res_valid;
        assign res_in_lane[2*gi +: 2] = res_lane;
        assign res_in_margin[16*gi +: 16] = res_margin;
        assign res_in_bin[9*gi +: 9] = res_bin;
        assign res_in_novalid[gi] = res_novalid;
      end else if (gi < WEST) begin : g_west_res
        assign res_in_valid[gi] = res_out_valid[gi+1];
        assign res_in_lane[2*gi +: 2] = res_out_lane[2*(gi+1) +: 2];
        assign res_in_margin[16*gi +: 16] = res_out_margin[16*(gi+1) +: 16];
        assign res_in_bin[9*gi +: 9] = res_out_bin[9*(gi+1) +: 9];
        assign res_in_novalid[gi] = res_out_novalid[gi+1];
      end else begin : g_east_res
        assign res_in_valid[gi] = res_out_valid[gi-1];
        assign res_in_lane[2*gi +: 2] = res_out_lane[2*(gi-1) +: 2];
        assign res_in_margin[16*gi +: 16] = res_out_margin[16*(gi-1) +: 16];
        assign res_in_bin[9*gi +: 9] = res_out_bin[9*(gi-1) +: 9];
        assign res_in_novalid[gi] = res_out_novalid[gi-1];
      end
    end
  endgenerate

  lsm_evaluator #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .req(req),
    .rb_req(rb_req),
    .grant(grant),
    .west_valid(dn_valid[WEST-1]),
    .west_kind(dn_kind[2*(WEST-1) +: 2]),
    .west_last(dn_last[WEST-1]),
    .west_lane(dn_lane[2*(WEST-1) +: 2]),
    .west_data(dn_data[96*(WEST-1) +: 96]),
    .east_valid(dn_valid[WEST]),
    .east_kind(dn_kind[2*WEST +: 2]),
    .east_last(dn_last[WEST]),
    .east_lane(dn_lane[2*WEST +: 2]),
    .east_data(dn_data[96*WEST +: 96]),
    .power_floor(power_floor),
    .res_valid(res_valid),
    .res_lane(res_lane),
    .res_margin(res_margin),
    .res_bin(res_bin),
    .res_novalid(res_novalid),
    .rb_valid(rb_valid),
    .rb_data(rb_data)
  );

  // vectors
  integer      pass_count;
  reg [20:0]   pass_gain   [0:MAX_PASSES-1];
  reg [31:0]   pass_floor  [0:MAX_PASSES-1];
  reg [44:0]   pass_result [0:MAX_PASSES-1];
  reg [95:0]   bin_word    [0:MAX_PASSES*512-1];
  reg [16:0]   bin_result  [0:MAX_PASSES*512-1];
  reg [9:0]    log_table   [0:255];

  wire [15:0]  pass_margin [0:MAX_PASSES-1];
  wire [8:0]   pass_worst  [0:MAX_PASSES-1];
  wire [15:0]  pass_dmin   [0:MAX_PASSES-1];
  wire         pass_novalid[0:MAX_PASSES-1];

  generate
    for (gi = 0; gi < MAX_PASSES; gi = gi + 1) begin : g_pass
      assign pass_margin[gi] = pass_result[gi][15:0];
      assign pass_dmin[gi] = pass_result[gi][31:16];
      assign pass_worst[gi] = pass_result[gi][40:32];
      assign pass_novalid[gi] = pass_result[gi][44];
    end
  endgenerate

  task load_vectors;
    input [1023:0] folder;
    integer fd;
    integer got;
    reg [8*200-1:0] line;
    begin
      fd = $fopen({folder, "/pass_result.hex"}, "r");
      if (fd == 0)
        $fatal(1, "cannot open %0s/pass_result.hex", folder);
      pass_count = 0;
      while (!$feof(fd)) begin
        line = 0;
        got = $fgets(line, fd);
        if (got > 1 && line[8*got-1 -: 16] != "//")
          pass_count = pass_count + 1;
      end
      $fclose(fd);
      if (pass_count == 0 || pass_count > MAX_PASSES)
        $fatal(1, "%0d passes in %0s", pass_count, folder);
      $readmemh({folder, "/pass_result.hex"}, pass_result, 0, pass_count - 1);
      $readmemh({folder, "/gain.hex"}, pass_gain, 0, pass_count - 1);
      $readmemh({folder, "/floor.hex"}, pass_floor, 0, pass_count - 1);
      $readmemh({folder, "/bins.hex"}, bin_word, 0, pass_count * 512 - 1);
      $readmemh({folder, "/bin_result.hex"}, bin_result, 0, pass_count * 512 - 1);
      $readmemh({folder, "/log_table.hex"}, log_table);
    end
  endtask

  // the log table against the vectors
  reg  [7:0] table_index = 8'd0;
  wire [9:0] table_value;

  lsm_eval_log2 u_table (
    .fraction(table_index),
    .value(table_value)
  );

  // lane models
  // A lane sees its grant GRANT_DELAY cycles late, drops its request, and
  // starts its burst or read-back beat READ_DELAY cycles later.
  integer     errors = 0;
  integer     checks = 0;
  integer     lane_pass    [0:LANES-1];
  reg [95:0]  lane_rb_word [0:LANES-1];
  integer     lane_beat    [0:LANES-1];
  integer     lane_delay   [0:LANES-1];
  reg         lane_reading [0:LANES-1];
  reg [GRANT_DELAY-1:0] lane_grant_pipe [0:LANES-1];
  integer     lane_req_time [0:LANES-1];
  integer     lane_read_time [0:LANES-1];
  integer     max_read_wait = 0;
  integer     lane_results  [0:LANES-1];
  integer     lane_reads    [0:LANES-1];
  integer     cycle = 0;
  integer     max_wait = 0;
  integer     max_pass = 0;
  integer     l;
  reg         busy_eval = 1'b0;
  integer     busy_pass = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= {LANES{1'b0}};
      rb_req <= {LANES{1'b0}};
      own_valid <= {LANES{1'b0}};
      own_kind <= {2*LANES{1'b0}};
      own_last <= {LANES{1'b0}};
      own_data <= {96*LANES{1'b0}};
      for (l = 0; l < LANES; l = l + 1) begin
        lane_beat[l] = -1;
        lane_delay[l] = 0;
        lane_reading[l] = 1'b0;
        lane_grant_pipe[l] = {GRANT_DELAY{1'b0}};
      end
    end else begin
      for (l = 0; l < LANES; l = l + 1) begin
        own_valid[l] <= 1'b0;
        own_last[l] <= 1'b0;
        if (lane_grant_pipe[l][GRANT_DELAY-1]) begin
          if (req[l] && cycle - lane_req_time[l] > max_wait)
            max_wait = cycle - lane_req_time[l];
          if (req[l] && cycle - lane_req_time[l] > WAIT_LIMIT) begin
            errors = errors + 1;
            $error("lane %0d waited %0d cycles for its grant", l, cycle - lane_req_time[l]);
          end
          if (!req[l] && cycle - lane_read_time[l] > max_read_wait)
            max_read_wait = cycle - lane_read_time[l];
          // with both requests up the lane answers with its burst
          busy_eval = req[l];
          busy_pass = lane_pass[l];
          if (req[l]) begin
            req[l] <= 1'b0;
            lane_reading[l] = 1'b0;
          end else if (rb_req[l]) begin
            rb_req[l] <= 1'b0;
            lane_reading[l] = 1'b1;
          end else begin
            errors = errors + 1;
            $error("lane %0d granted without a request", l);
          end
          if (lane_beat[l] >= 0) begin
            errors = errors + 1;
            $error("lane %0d granted while sending", l);
          end
          lane_beat[l] = 0;
          lane_delay[l] = READ_DELAY;
        end
        lane_grant_pipe[l] = {lane_grant_pipe[l][GRANT_DELAY-2:0], grant[l]};
        if (lane_beat[l] >= 0) begin
          if (lane_delay[l] > 0) begin
            lane_delay[l] = lane_delay[l] - 1;
          end else if (lane_reading[l]) begin
            own_valid[l] <= 1'b1;
            own_kind[2*l +: 2] <= 2'd2;
            own_data[96*l +: 96] <= lane_rb_word[l];
            lane_beat[l] = -1;
          end else if (lane_beat[l] == 0) begin
            own_valid[l] <= 1'b1;
            own_kind[2*l +: 2] <= 2'd0;
            own_data[96*l +: 96] <= {75'd0, pass_gain[lane_pass[l]]};
            lane_beat[l] = 1;
          end else begin
            own_valid[l] <= 1'b1;
            own_kind[2*l +: 2] <= 2'd1;
            own_last[l] <= (lane_beat[l] == 512);
            own_data[96*l +: 96] <= bin_word[lane_pass[l]*512 + lane_beat[l] - 1];
            lane_beat[l] = (lane_beat[l] == 512) ? -1 : lane_beat[l] + 1;
          end
        end
      end
    end
  end

  // requests from the test sequence, applied between edges
  task ask_eval;
    input integer lane;
    input integer pass;
    begin
      if (req[lane] || lane_pass[lane] >= 0)
        $fatal(1, "lane %0d already has a pass", lane);
      lane_pass[lane] = pass;
      power_floor[32*lane +: 32] = pass_floor[pass];
      lane_req_time[lane] = cycle;
      req[lane] = 1'b1;
    end
  endtask

  task ask_read;
    input integer lane;
    input [95:0] word;
    begin
      lane_rb_word[lane] = word;
      lane_read_time[lane] = cycle;
      rb_req[lane] = 1'b1;
    end
  endtask

  // grant and arbitration checks
  integer     grant_time = 0;
  reg         busy = 1'b0;
  integer     busy_lane = 0;
  integer     last_lane = LANES - 1;
  reg [LANES-1:0] eval_seen;
  reg [LANES-1:0] read_seen;
  integer     step;
  integer     expect_lane;
  integer     grants = 0;
  integer     reads_done = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (grant != 0) begin
        grants = grants + 1;
        if ((grant & (grant - 1)) != 0) begin
          errors = errors + 1;
          $error("grant %b is not one-hot", grant);
        end
        if (busy) begin
          errors = errors + 1;
          $error("grant %b while lane %0d is still served", grant, busy_lane);
        end
        busy_lane = 0;
        for (step = 0; step < LANES; step = step + 1)
          if (grant[step])
            busy_lane = step;
        busy_eval = (eval_seen != 0);
        expect_lane = -1;
        for (step = LANES; step >= 1; step = step - 1)
          if ((eval_seen != 0 ? eval_seen[(last_lane + step) % LANES] : read_seen[(last_lane + step) % LANES]))
            expect_lane = (last_lane + step) % LANES;
        if (expect_lane != busy_lane) begin
          errors = errors + 1;
          $error("granted lane %0d, round robin after %0d gives %0d (eval %b, read %b)",
                 busy_lane, last_lane, expect_lane, eval_seen, read_seen);
        end
        last_lane = busy_lane;
        busy = 1'b1;
        grant_time = cycle;
      end
      eval_seen = dut.u_arbiter.req_q;
      read_seen = dut.u_arbiter.rb_q;

      if (res_valid) begin
        checks = checks + 1;
        if (!busy || !busy_eval || res_lane != busy_lane) begin
          errors = errors + 1;
          $error("result for lane %0d without its pass", res_lane);
        end else begin
          if (cycle - grant_time > max_pass)
            max_pass = cycle - grant_time;
          if (cycle - grant_time > PASS_LIMIT) begin
            errors = errors + 1;
            $error("pass of lane %0d took %0d cycles", res_lane, cycle - grant_time);
          end
          if (!res_novalid && dut.u_datapath.d_final12 !== pass_dmin[busy_pass]) begin
            errors = errors + 1;
            $error("pass %0d lane %0d: d_min %h, expected %h", busy_pass, res_lane,
                   dut.u_datapath.d_final12, pass_dmin[busy_pass]);
          end
          if (res_novalid !== pass_novalid[busy_pass] ||
              (!res_novalid && (res_margin !== pass_margin[busy_pass] || res_bin !== pass_worst[busy_pass]))) begin
            errors = errors + 1;
            $error("pass %0d lane %0d: margin %h bin %0d novalid %b, expected %h %0d %b",
                   busy_pass, res_lane, res_margin, res_bin, res_novalid,
                   pass_margin[busy_pass], pass_worst[busy_pass], pass_novalid[busy_pass]);
          end
        end
        busy = 1'b0;
      end

      if (rb_valid) begin
        checks = checks + 1;
        reads_done = reads_done + 1;
        if (!busy || busy_eval || rb_data !== lane_rb_word[busy_lane]) begin
          errors = errors + 1;
          $error("read-back %h without a matching grant (lane %0d)", rb_data, busy_lane);
        end
        lane_reads[busy_lane] = lane_reads[busy_lane] + 1;
        busy = 1'b0;
      end
    end
  end

  // own results at the lane ports
  integer port;

  always @(negedge clk) begin
    if (rst_n) begin
      for (port = 0; port < LANES; port = port + 1) begin
        if (own_res_valid[port]) begin
          checks = checks + 1;
          if (lane_pass[port] < 0) begin
            errors = errors + 1;
            $error("port %0d took a result it did not ask for", port);
          end else if (own_res_novalid[port] !== pass_novalid[lane_pass[port]] ||
                       (!own_res_novalid[port] &&
                        (own_res_margin[16*port +: 16] !== pass_margin[lane_pass[port]] ||
                         own_res_bin[9*port +: 9] !== pass_worst[lane_pass[port]]))) begin
            errors = errors + 1;
            $error("port %0d result %h %0d %b differs from pass %0d", port,
                   own_res_margin[16*port +: 16], own_res_bin[9*port +: 9], own_res_novalid[port],
                   lane_pass[port]);
          end
          lane_results[port] = lane_results[port] + 1;
          lane_pass[port] = -1;
        end
      end
    end
  end

  // per-bin probe on the d stage
  integer probe_index;
  integer bins_checked = 0;

  always @(negedge clk) begin
    if (rst_n && dut.u_datapath.v11) begin
      probe_index = busy_pass * 512 + dut.u_datapath.bin_count;
      if (dut.u_datapath.q11 !== bin_result[probe_index][16] ||
          (bin_word[probe_index][89:64] != 26'd0 && dut.u_datapath.d11 !== bin_result[probe_index][15:0])) begin
        errors = errors + 1;
        if (errors < 20)
          $error("pass %0d bin %0d: d %h qualify %b, expected %h %b", busy_pass,
                 dut.u_datapath.bin_count, dut.u_datapath.d11, dut.u_datapath.q11,
                 bin_result[probe_index][15:0], bin_result[probe_index][16]);
      end
      bins_checked = bins_checked + 1;
    end
  end

  // latency inside the evaluator: grant to first bin in, last bin in to result
  integer first_bin_time = 0;
  integer last_bin_time = 0;
  reg     first_bin_seen = 1'b0;
  integer max_first_bin = 0;
  integer max_drain = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (grant != 0)
        first_bin_seen = 1'b0;
      if (dut.bin_beat && !first_bin_seen) begin
        first_bin_seen = 1'b1;
        if (cycle - grant_time > max_first_bin)
          max_first_bin = cycle - grant_time;
      end
      if (dut.burst_last)
        last_bin_time = cycle;
      if (res_valid && cycle - last_bin_time > max_drain)
        max_drain = cycle - last_bin_time;
    end
  end

  // read-back grants that turned into a pass
  integer turned = 0;

  always @(negedge clk)
    if (rst_n && dut.u_arbiter.state == 3'd3 && dut.gain_beat)
      turned = turned + 1;

  // the datapath clock stops between passes
  integer idle_edges = 0;

  always @(posedge dut.gclk) begin
    if (rst_n && !busy && req == 0 && dut.u_arbiter.req_q == 0 && dut.u_arbiter.state == 3'd0)
      idle_edges = idle_edges + 1;
  end

  // test sequence
  integer     p;
  integer     round;
  integer     n;
  integer     started;
  integer     seed;
  integer     waited;
  reg [1023:0] vectors;

  task wait_idle;
    input integer limit;
    begin
      waited = 0;
      while ((busy || req != 0 || rb_req != 0 || dut.u_arbiter.state != 3'd0 || own_pending()) && waited < limit) begin
        @(posedge clk);
        waited = waited + 1;
      end
      if (waited >= limit) begin
        errors = errors + 1;
        $error("no progress after %0d cycles", limit);
      end
      repeat (4) @(posedge clk);
    end
  endtask

  function automatic bit own_pending();
    own_pending = 1'b0;
    for (int i = 0; i < LANES; i = i + 1)
      if (lane_pass[i] >= 0)
        own_pending = 1'b1;
  endfunction

  initial begin
    if (!$value$plusargs("cases=%s", vectors))
      vectors = "tests/cases/units/evaluator";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    load_vectors(vectors);
    for (n = 0; n < 256; n = n + 1) begin
      table_index = n;
      #1;
      if (table_value !== log_table[n]) begin
        errors = errors + 1;
        $error("LT[%0d] is %0d, expected %0d", n, table_value, log_table[n]);
      end
    end
    req = {LANES{1'b0}};
    rb_req = {LANES{1'b0}};
    power_floor = {32*LANES{1'b0}};
    for (l = 0; l < LANES; l = l + 1) begin
      lane_pass[l] = -1;
      lane_results[l] = 0;
      lane_reads[l] = 0;
      lane_req_time[l] = 0;
      lane_read_time[l] = 0;
    end
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // every lane asks at once: lane 0 first after reset, then round robin
    @(negedge clk);
    for (l = 0; l < LANES; l = l + 1)
      ask_eval(l, l % pass_count);
    wait_idle(8000);

    // each pass on its own, spread over the lanes
    for (p = 0; p < pass_count; p = p + 1) begin
      @(negedge clk);
      ask_eval(p % LANES, p);
      wait_idle(2000);
    end

    // rounds of contention from shifting lanes, with read-backs in between
    for (round = 0; round < 6; round = round + 1) begin
      @(negedge clk);
      started = 0;
      for (l = 0; l < LANES; l = l + 1) begin
        n = (round * LANES + l * 3 + 1) % pass_count;
        if (((round + l) % 3) != 2) begin
          ask_eval(l, n);
          started = started + 1;
        end
        if (((round + l) % 2) == 0)
          ask_read(l, {$random(seed), $random(seed), $random(seed)});
      end
      repeat (round * 37) @(posedge clk);
      @(negedge clk);
      for (l = 0; l < LANES; l = l + 1)
        if (!req[l] && lane_pass[l] < 0 && ((round + l) % 3) == 2)
          ask_eval(l, (round + l) % pass_count);
      wait_idle(3 * WAIT_LIMIT);
    end

    // a read-back alone, and read-backs of every lane together
    @(negedge clk);
    ask_read(LANES - 1, 96'h0123456789abcdef01234567);
    wait_idle(100);
    @(negedge clk);
    for (l = 0; l < LANES; l = l + 1)
      ask_read(l, {32'h5eed0000 + l, 64'hfedcba9876543210});
    wait_idle(200);

    // an eval request that rises just as its lane's read-back is granted
    for (n = 0; n < 6; n = n + 1) begin
      @(negedge clk);
      ask_read(n % LANES, {32'hace00000 + n, 64'h0f0f0f0f0f0f0f0f});
      repeat (n) @(negedge clk);
      ask_eval(n % LANES, (7 * n) % pass_count);
      wait_idle(2000);
    end

    // all lanes together once more, four lanes' worth of waiting
    for (round = 0; round < 3; round = round + 1) begin
      @(negedge clk);
      for (l = 0; l < LANES; l = l + 1)
        ask_eval(l, (l + 5 * round) % pass_count);
      wait_idle(4 * WAIT_LIMIT);
    end

    if (turned == 0) begin
      errors = errors + 1;
      $error("no read-back grant was answered with a burst");
    end
    if (idle_edges != 0) begin
      errors = errors + 1;
      $error("datapath clock ran %0d edges while idle", idle_edges);
    end
    $display("grants %0d, read-backs %0d, read-back grants answered with a burst %0d, bins probed %0d",
             grants, reads_done, turned, bins_checked);
    $display("longest wait for a pass %0d cycles, for a read-back %0d, longest pass %0d",
             max_wait, max_read_wait, max_pass);
    $display("grant to first bin at the input register %0d cycles, last bin to result %0d",
             max_first_bin, max_drain);
    for (l = 0; l < LANES; l = l + 1)
      $display("lane %0d: %0d results, %0d read-backs", l, lane_results[l], lane_reads[l]);
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors in %0d checks", errors, checks);
    $display("PASS: %0d checks", checks);
    $finish;
  end

endmodule
