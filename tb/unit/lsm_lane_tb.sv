`timescale 1ns/1ps

// One lane against a modelled evaluator
module lsm_lane_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic checking = 1'b0;

  always #3.846 clk = ~clk;

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // lane inputs
  logic        can_valid = 1'b0;
  logic [11:0] can_ref_i = 12'd0;
  logic [11:0] can_ref_q = 12'd0;
  logic [11:0] can_res_i = 12'd0;
  logic [11:0] can_res_q = 12'd0;
  logic        cfg_enable = 1'b0;
  logic [2:0]  cfg_avg_shift = 3'd3;
  logic [7:0]  cfg_nom_gain = 8'd100;
  logic [15:0] cfg_margin_low = 16'h0600;
  logic [15:0] cfg_margin_high = 16'h0C00;
  logic [15:0] cfg_alarm_level = 16'h0300;
  logic [5:0]  cfg_attack_step = 6'd4;
  logic [5:0]  cfg_release_step = 6'd1;
  logic [7:0]  cfg_release_count = 8'd1;
  logic        grant = 1'b0;
  logic        res_valid = 1'b0;
  logic [15:0] res_margin = 16'd0;
  logic [8:0]  res_bin = 9'd0;
  logic        res_novalid = 1'b0;
  logic        rb_start = 1'b0;
  logic [8:0]  rb_bin = 9'd0;
  logic        bist_start = 1'b0;

  wire [5:0]  code_atten;
  wire [3:0]  code_step;
  wire        code_valid;
  wire        st_idle;
  wire        st_overrun;
  wire        st_alarm;
  wire        st_decision;
  wire [15:0] st_margin;
  wire [8:0]  st_worst_bin;
  wire        st_novalid;
  wire [5:0]  st_atten;
  wire [3:0]  st_step;
  wire [7:0]  st_gain_code;
  wire        eval_req;
  wire        rb_req;
  wire        own_valid;
  wire [1:0]  own_kind;
  wire        own_last;
  wire [95:0] own_data;
  wire        bist_busy;
  wire        bist_done;
  wire [5:0]  bist_fail;
  wire        port_active;

  lsm_lane #(.LANE(0)) dut (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0),
    .can_valid(can_valid), .can_ref_i(can_ref_i), .can_ref_q(can_ref_q),
    .can_res_i(can_res_i), .can_res_q(can_res_q),
    .code_atten(code_atten), .code_step(code_step), .code_valid(code_valid),
    .cfg_enable(cfg_enable), .cfg_avg_shift(cfg_avg_shift), .cfg_nom_gain(cfg_nom_gain),
    .cfg_margin_low(cfg_margin_low), .cfg_margin_high(cfg_margin_high),
    .cfg_alarm_level(cfg_alarm_level), .cfg_attack_step(cfg_attack_step),
    .cfg_release_step(cfg_release_step), .cfg_release_count(cfg_release_count),
    .st_idle(st_idle), .st_overrun(st_overrun), .st_alarm(st_alarm), .st_decision(st_decision),
    .st_margin(st_margin), .st_worst_bin(st_worst_bin), .st_novalid(st_novalid),
    .st_atten(st_atten), .st_step(st_step), .st_gain_code(st_gain_code),
    .eval_req(eval_req), .rb_req(rb_req), .grant(grant),
    .own_valid(own_valid), .own_kind(own_kind), .own_last(own_last), .own_data(own_data),
    .res_valid(res_valid), .res_margin(res_margin), .res_bin(res_bin), .res_novalid(res_novalid),
    .rb_start(rb_start), .rb_bin(rb_bin),
    .bist_start(bist_start), .bist_busy(bist_busy), .bist_done(bist_done), .bist_fail(bist_fail),
    .port_active(port_active)
  );

  int errors = 0;
  int bist_done_cycle = 0;
  int scenario_errors = 0;
  int passed = 0;
  int failed = 0;

  task automatic fail_check(input string text);
    $error("cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // sample stream, sample j of a block at cycle floor(j * spacing / 512)
  logic feeding = 1'b0;
  int   spacing = 7280;
  int   block_origin = 0;
  int   sample_index = 0;
  int   blocks_closed = 0;
  int   last_close = 0;

  always @(negedge clk) begin
    can_valid <= 1'b0;
    if (feeding) begin
      if (cycle - block_origin == (sample_index * spacing) / 512) begin
        can_valid <= 1'b1;
        can_ref_i <= 12'($urandom);
        can_ref_q <= 12'($urandom);
        can_res_i <= 12'($urandom);
        can_res_q <= 12'($urandom);
        if (sample_index == 511) begin
          sample_index = 0;
          block_origin = block_origin + spacing;
          blocks_closed++;
          last_close = cycle;
        end else begin
          sample_index++;
        end
      end
    end
  end

  task automatic start_stream(input int block_spacing);
    @(negedge clk);
    spacing = block_spacing;
    sample_index = 0;
    block_origin = cycle + 4;
    feeding = 1'b1;
  endtask

  task automatic stop_stream();
    @(negedge clk);
    feeding = 1'b0;
  endtask

  // modelled evaluator
  int          grant_delay = 1680;
  int          result_delay = 560;
  logic [15:0] result_margin = 16'h1000;
  logic [8:0]  result_bin = 9'd17;
  logic        result_novalid = 1'b0;
  int          rb_grant_delay = 3;

  typedef enum int {EV_IDLE, EV_WAIT, EV_BURST, EV_RESULT, EV_RB, EV_REST} ev_state_t;
  ev_state_t   ev_state = EV_IDLE;
  logic        eval_req_q = 1'b0;
  logic        rb_req_q = 1'b0;
  int          ev_count = 0;
  int          beat_index = 0;
  int          grant_cycle = 0;
  int          grants = 0;
  int          bursts = 0;
  int          results_sent = 0;
  int          rb_beats = 0;
  logic [95:0] burst_bins [512];
  logic [95:0] rb_word;
  int          rb_beat_cycle = 0;
  int          rb_results = 0;
  int          request_cycle = 0;
  int          longest_request_wait = 0;
  logic [20:0] expect_gain;

  function automatic logic [20:0] gain_word(input logic [7:0] nom, input logic [5:0] atten);
    logic [15:0] table_g [8];
    logic [7:0] f;
    table_g = '{16'd32768, 16'd35734, 16'd38968, 16'd42495,
                16'd46341, 16'd50535, 16'd55109, 16'd60097};
    f = (nom > {2'b00, atten}) ? nom - {2'b00, atten} : 8'd0;
    return {f[7:3], table_g[f[2:0]]};
  endfunction

  always @(negedge clk) begin
    grant <= 1'b0;
    res_valid <= 1'b0;
    eval_req_q <= eval_req;
    rb_req_q <= rb_req;
    if (checking) begin
      if (eval_req && !eval_req_q)
        request_cycle = cycle;

      case (ev_state)
        EV_IDLE: begin
          if (eval_req_q) begin
            ev_state <= EV_WAIT;
            ev_count <= grant_delay;
          end else if (rb_req_q) begin
            ev_state <= EV_RB;
            ev_count <= rb_grant_delay;
          end
        end

        EV_WAIT: begin
          if (ev_count == 0) begin
            grant <= 1'b1;
            grants++;
            grant_cycle = cycle;
            beat_index <= 0;
            expect_gain <= gain_word(dut.nom_gain_q, code_atten);
            if (cycle - request_cycle > longest_request_wait)
              longest_request_wait = cycle - request_cycle;
            ev_state <= EV_BURST;
          end else begin
            ev_count <= ev_count - 1;
          end
        end

        EV_BURST: begin
          if (own_valid) begin
            if (beat_index == 0) begin
              if (own_kind != 2'd0)
                fail_check($sformatf("first beat of a burst has kind %0d", own_kind));
              else if (own_data[20:0] !== expect_gain)
                fail_check($sformatf("gain beat %h, expected %h", own_data[20:0], expect_gain));
              if (own_last)
                fail_check("last set on the gain beat");
            end else begin
              if (own_kind != 2'd1)
                fail_check($sformatf("bin beat %0d has kind %0d", beat_index - 1, own_kind));
              if (own_last != (beat_index == 512))
                fail_check($sformatf("last flag %b on bin %0d", own_last, beat_index - 1));
              burst_bins[beat_index - 1] = own_data;
            end
            if (beat_index == 512) begin
              bursts++;
              ev_state <= EV_RESULT;
              ev_count <= result_delay - (cycle - grant_cycle);
            end
            beat_index <= beat_index + 1;
          end else if (beat_index > 0 && beat_index < 513) begin
            fail_check($sformatf("gap in the burst before beat %0d", beat_index));
          end
          if (cycle - grant_cycle > 540)
            fail_check("burst not complete 540 cycles after its grant");
        end

        EV_RESULT: begin
          if (own_valid)
            fail_check("beat after the end of a burst");
          if (ev_count <= 0) begin
            res_valid <= 1'b1;
            res_margin <= result_margin;
            res_bin <= result_bin;
            res_novalid <= result_novalid;
            results_sent++;
              ev_state <= EV_REST;
            ev_count <= 3;
          end else begin
            ev_count <= ev_count - 1;
          end
        end

        EV_RB: begin
          if (ev_count == 0) begin
            grant <= 1'b1;
            grants++;
            grant_cycle = cycle;
            ev_state <= EV_REST;
            ev_count <= 12;
          end else begin
            ev_count <= ev_count - 1;
          end
        end

        // requests are registered at both ends, so a served one stays
        // visible for a few cycles
        default: begin
          if (ev_count == 0)
            ev_state <= EV_IDLE;
          else
            ev_count <= ev_count - 1;
        end
      endcase

      if (own_valid && own_kind == 2'd2) begin
        rb_beats++;
        rb_word = own_data;
        rb_beat_cycle = cycle;
        rb_results = results_sent;
        if (!own_last)
          fail_check("read-back beat without last");
        if (ev_state != EV_REST)
          fail_check("read-back beat outside its grant");
      end
      if (own_valid && own_kind != 2'd2 && ev_state != EV_BURST && ev_state != EV_RESULT)
        fail_check("burst beat without a grant");
    end
  end

  // decision tracking, with the gain rules the bench expects
  int          decisions = 0;
  int          code_changes = 0;
  int          fft_close = 0;
  int          eval_close = 0;
  int          longest_latency = 0;
  logic [5:0]  model_atten = 6'd63;
  logic [3:0]  model_step = 4'd15;
  logic        disabled_in_pass = 1'b0;
  logic        pass_open = 1'b0;
  int          expect_window = 0;
  logic        expect_decision = 1'b0;
  int          margin_offset = 0;

  // The load block, the first to start the averager after an enable or a
  // reset, decides without an alarm
  logic        load_pending = 1'b1;
  logic        pass_load = 1'b0;
  logic        expect_alarm = 1'b0;
  logic        alarm_seen = 1'b0;
  int          alarm_window = 0;
  int          alarms_dropped = 0;

  always @(negedge clk) begin
    if (checking) begin
      if (dut.fft_start)
        fft_close = last_close;
      if (grant && eval_req)
        eval_close = fft_close;

      if (eval_req && !pass_open) begin
        pass_open = 1'b1;
        disabled_in_pass = 1'b0;
      end
      if (pass_open && !dut.enable_q)
        disabled_in_pass = 1'b1;

      if (!dut.enable_q)
        load_pending = 1'b1;
      if (dut.avg_start) begin
        pass_load = load_pending;
        load_pending = 1'b0;
      end

      if (res_valid) begin
        pass_open = 1'b0;
        expect_decision = !disabled_in_pass && dut.enable_q && !res_novalid;
        expect_window = 12;
        expect_alarm = expect_decision && $signed(res_margin) < $signed(cfg_alarm_level);
        if (expect_alarm && pass_load) begin
          expect_alarm = 1'b0;
          alarms_dropped++;
        end
        alarm_seen = 1'b0;
        alarm_window = 12;
        if (expect_decision) begin
          if ($signed(res_margin) < $signed(cfg_margin_low))
            model_atten = (model_atten + cfg_attack_step > 63) ? 6'd63 : model_atten + cfg_attack_step;
          else if ($signed(res_margin) > $signed(cfg_margin_high))
            model_atten = (model_atten < cfg_release_step) ? 6'd0 : model_atten - cfg_release_step;
          margin_offset = int'($signed(res_margin)) - int'($signed(cfg_margin_low));
          if (margin_offset < 0)
            model_step = 4'd15;
          else if (margin_offset / 512 > 15)
            model_step = 4'd0;
          else
            model_step = 4'd15 - 4'(margin_offset / 512);
        end
      end else if (expect_window > 0) begin
        expect_window--;
        if (expect_window == 0 && expect_decision)
          fail_check("no code_valid after a result that should decide");
      end

      if (st_alarm) begin
        if (!expect_alarm || alarm_window == 0 || alarm_seen)
          fail_check($sformatf("alarm without a result below ALARM_LEVEL%s", pass_load ? ", on the load block" : ""));
        alarm_seen = 1'b1;
      end
      if (alarm_window > 0 && !res_valid) begin
        alarm_window--;
        if (alarm_window == 0 && expect_alarm && !alarm_seen)
          fail_check("no alarm after a result below ALARM_LEVEL");
      end

      if (code_valid) begin
        decisions++;
        if (!(expect_decision && expect_window > 0))
          fail_check("code_valid without a deciding result");
        expect_decision = 1'b0;
        if (code_atten !== model_atten || code_step !== model_step)
          fail_check($sformatf("codes %0d/%0d, expected %0d/%0d", code_atten, code_step, model_atten, model_step));
        if (cycle - eval_close > longest_latency)
          longest_latency = cycle - eval_close;
      end
    end
  end

  // The averager holds its load setting from one start to the next, and the
  // gain controller takes it as the name of the block whose result it has. It
  // must not move from that result to the alarm's status register, three
  // edges later.
  logic load_held = 1'b0;
  int   load_hold = 0;

  always @(negedge clk) begin
    if (checking) begin
      if (load_hold > 0) begin
        if (dut.u_averager.loaded !== load_held)
          fail_check("averager's load setting moved between a result and its alarm status");
        load_hold--;
      end
      if (dut.gain_res_valid) begin
        load_held = dut.u_averager.loaded;
        load_hold = 3;
      end
    end
  end

  logic [5:0] last_atten = 6'd63;
  logic [3:0] last_step = 4'd15;

  always @(negedge clk) begin
    if (checking && (code_atten !== last_atten || code_step !== last_step)) begin
      code_changes++;
      if (!code_valid)
        fail_check("codes changed without code_valid");
    end
    last_atten <= code_atten;
    last_step <= code_step;
  end

  // The gate must stay shut while the lane reports idle and nothing wakes it.
  int gated_edges_while_idle = 0;

  always @(posedge dut.gclk) begin
    if (checking && st_idle && !dut.enable_q && !dut.bist_start_q && !dut.rb_start_q)
      gated_edges_while_idle++;
  end

  // aborted units stay off the memories
  logic enable_q_last = 1'b0;

  always @(negedge clk) begin
    if (checking && !dut.enable_q && !enable_q_last) begin
      if (dut.fft_men)
        fail_check("FFT memory access while disabled");
      if (dut.buf_men || dut.avg_sxx_men || dut.avg_sxy_men)
        fail_check("averager memory access while disabled");
      if (dut.capture_men)
        fail_check("capture write while disabled");
    end
    enable_q_last <= dut.enable_q;
  end

  // The macro allows no access in the cycle before or after A_BIST_EN moves.
  wire [5:0] pin_bist_en = {dut.u_sxx.u_macro.A_BIST_EN, dut.u_sxy.u_macro.A_BIST_EN,
                            dut.u_res1.u_macro.A_BIST_EN, dut.u_res0.u_macro.A_BIST_EN,
                            dut.u_ref1.u_macro.A_BIST_EN, dut.u_ref0.u_macro.A_BIST_EN};
  wire [5:0] pin_access = {dut.u_sxx.u_macro.A_MEN | dut.u_sxx.u_macro.A_BIST_MEN,
                           dut.u_sxy.u_macro.A_MEN | dut.u_sxy.u_macro.A_BIST_MEN,
                           dut.u_res1.u_macro.A_MEN | dut.u_res1.u_macro.A_BIST_MEN,
                           dut.u_res0.u_macro.A_MEN | dut.u_res0.u_macro.A_BIST_MEN,
                           dut.u_ref1.u_macro.A_MEN | dut.u_ref1.u_macro.A_BIST_MEN,
                           dut.u_ref0.u_macro.A_MEN | dut.u_ref0.u_macro.A_BIST_MEN};
  wire [5:0] pin_men = {dut.u_sxx.u_macro.A_MEN, dut.u_sxy.u_macro.A_MEN,
                        dut.u_res1.u_macro.A_MEN, dut.u_res0.u_macro.A_MEN,
                        dut.u_ref1.u_macro.A_MEN, dut.u_ref0.u_macro.A_MEN};
  logic [5:0] last_bist_en = 6'd0;
  logic [5:0] last_access = 6'd0;
  int         bist_en_changes = 0;

  always @(posedge clk) begin
    if (checking) begin
      for (int m = 0; m < 6; m++) begin
        if ((pin_bist_en[m] ^ last_bist_en[m]) === 1'b1) begin
          bist_en_changes++;
          if (last_access[m] || pin_access[m])
            fail_check($sformatf("macro %0d: access next to an A_BIST_EN change", m));
        end
        if (pin_bist_en[m] && pin_men[m])
          fail_check($sformatf("macro %0d: functional access during BIST", m));
      end
    end
    last_bist_en <= pin_bist_en;
    last_access <= pin_access;
  end

  // overrun and status pulses
  int overruns = 0;
  int alarms = 0;
  int st_decisions = 0;

  always @(negedge clk) begin
    if (checking) begin
      if (st_overrun)
        overruns++;
      if (st_alarm)
        alarms++;
      if (st_decision)
        st_decisions++;
    end
  end

  // wait tasks
  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_for_idle(input int limit, input string label);
    int waited;
    int edges;
    waited = 0;
    while (!st_idle) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail_check($sformatf("%s: not idle after %0d cycles", label, limit));
        return;
      end
    end
    edges = gated_edges_while_idle;
    wait_cycles(40);
    if (gated_edges_while_idle != edges)
      fail_check($sformatf("%s: lane clock ran %0d times while idle", label, gated_edges_while_idle - edges));
    if (port_active)
      fail_check($sformatf("%s: port_active while idle", label));
    $display("%s: idle after %0d cycles", label, waited);
  endtask

  task automatic wait_until_cycle(input int target);
    while (cycle < target)
      @(negedge clk);
  endtask

  task automatic set_enable(input logic value);
    @(negedge clk);
    cfg_enable = value;
  endtask

  task automatic wait_block_close(input int count);
    int target;
    target = blocks_closed + count;
    while (blocks_closed < target)
      @(negedge clk);
  endtask

  task automatic wait_signal_fft(input int limit, input string label);
    int waited;
    waited = 0;
    while (!dut.fft_start) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail_check($sformatf("%s: no FFT start", label));
        return;
      end
    end
  endtask

  task automatic wait_result(input int limit, input string label);
    int target;
    int waited;
    target = results_sent + 1;
    waited = 0;
    while (results_sent < target) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail_check($sformatf("%s: no result after %0d cycles", label, limit));
        return;
      end
    end
  endtask

  task automatic read_back(input logic [8:0] bin);
    @(negedge clk);
    rb_start = 1'b1;
    rb_bin = bin;
    @(negedge clk);
    rb_start = 1'b0;
  endtask

  task automatic wait_rb_beat(input int target, input int limit, input string label);
    int waited;
    waited = 0;
    while (rb_beats < target) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail_check($sformatf("%s: no read-back beat after %0d cycles", label, limit));
        return;
      end
    end
  endtask

  task automatic run_bist(input string label);
    int cycles;
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    cycles = 1;
    while (!bist_done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 11000) begin
        fail_check($sformatf("%s: BIST not done", label));
        return;
      end
    end
    bist_done_cycle = cycle;
    if (bist_fail !== 6'd0)
      fail_check($sformatf("%s: BIST fail %b", label, bist_fail));
    if (cycles > 10240 + 40)
      fail_check($sformatf("%s: BIST took %0d cycles", label, cycles));
    $display("%s: BIST done after %0d cycles, fail %b", label, cycles, bist_fail);
  endtask

  task automatic begin_scenario();
    scenario_errors = errors;
  endtask

  task automatic end_scenario(input string label);
    if (errors == scenario_errors) begin
      passed++;
      $display("PASS %s", label);
    end else begin
      failed++;
      $display("FAIL %s", label);
    end
  endtask

  int loads_seen = 0;
  logic last_load = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      if (dut.avg_start) begin
        last_load = dut.avg_load;
        if (dut.avg_load)
          loads_seen++;
      end
    end
  end

  int count_before;
  int value;

  // A falling edge is needed so that registers from a random start reset.
  initial begin
    #1;
    rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(4);
    checking = 1'b1;

    // reset state
    begin_scenario();
    if (!st_idle || code_atten !== 6'd63 || code_step !== 4'd15 || code_valid)
      fail_check("reset state");
    if (st_atten !== 6'd63 || st_step !== 4'd15 || st_gain_code !== 8'd0 || bist_busy || port_active)
      fail_check("reset status");
    wait_for_idle(10, "reset");
    end_scenario("reset");

    // BIST on an idle lane, then a read-back of its last pattern
    begin_scenario();
    run_bist("bist");
    wait_for_idle(40, "after BIST");
    if (bist_en_changes != 12)
      fail_check($sformatf("%0d A_BIST_EN changes", bist_en_changes));
    read_back(9'd300);
    wait_rb_beat(1, 40, "idle read-back");
    if (rb_word !== {32'h5555_5555, 64'h5555_5555_5555_5555})
      fail_check($sformatf("idle read-back %h", rb_word));
    wait_for_idle(40, "after read-back");
    end_scenario("bist and idle read-back");

    // Three blocks at the rated rate. The evaluator answers with its worst
    // waiting time and pass length, so latency is the bound of the schedule.
    begin_scenario();
    set_enable(1'b1);
    start_stream(7280);
    wait_block_close(1);
    wait_result(7000, "block 1");
    if (!last_load)
      fail_check("first block after enable did not load");
    wait_block_close(1);
    wait_result(7000, "block 2");
    if (last_load)
      fail_check("second block loaded");
    if (st_margin !== result_margin || st_worst_bin !== result_bin || st_novalid)
      fail_check("margin status");
    // read-back asked while the lane is averaging is served after the pass
    wait_block_close(1);
    while (!dut.avg_busy)
      @(negedge clk);
    wait_cycles(200);
    count_before = results_sent;
    read_back(9'd37);
    value = rb_beats;
    wait_rb_beat(value + 1, 4000, "read-back during averaging");
    if (rb_results != count_before + 1)
      fail_check("read-back beat not after the pass result");
    if (rb_word !== burst_bins[37])
      fail_check($sformatf("read-back %h, burst had %h", rb_word, burst_bins[37]));
    if (decisions != 3 || overruns != 0)
      fail_check($sformatf("%0d decisions, %0d overruns", decisions, overruns));
    if (longest_latency > 7000)
      fail_check($sformatf("latency %0d cycles", longest_latency));
    $display("schedule: latency %0d cycles, request wait %0d", longest_latency, longest_request_wait);
    end_scenario("schedule and read-back during averaging");

    // novalid result keeps codes and margin, alarm on a low margin
    begin_scenario();
    result_novalid = 1'b1;
    count_before = decisions;
    wait_result(8000, "novalid");
    wait_cycles(20);
    if (decisions != count_before || !st_novalid || st_margin !== 16'h1000)
      fail_check("novalid result handling");
    result_novalid = 1'b0;
    result_margin = 16'h0100;
    result_bin = 9'd200;
    count_before = alarms;
    wait_result(8000, "alarm");
    wait_cycles(20);
    if (alarms != count_before + 1 || st_novalid || st_worst_bin !== 9'd200 || st_atten !== model_atten)
      fail_check("alarm result handling");
    if (st_gain_code !== cfg_nom_gain - {2'b00, model_atten})
      fail_check("gain code status");
    result_margin = 16'h1000;
    end_scenario("novalid and alarm");

    // disable just after a deciding result, before its code_valid
    begin_scenario();
    count_before = decisions;
    wait_result(8000, "pass before late disable");
    set_enable(1'b0);
    stop_stream();
    wait_for_idle(200, "disable after result");
    if (decisions != count_before + 1 || code_valid)
      fail_check("decision lost or code_valid held by a disable after the result");
    set_enable(1'b1);
    start_stream(7280);
    end_scenario("disable after a result");

    // disable in mid-capture
    begin_scenario();
    wait_result(15000, "pass before capture disable");
    wait_cycles(100);
    if (dut.working_busy || sample_index < 100)
      fail_check("lane not in capture alone");
    count_before = grants;
    set_enable(1'b0);
    stop_stream();
    wait_for_idle(200, "disable in capture");
    if (grants != count_before)
      fail_check("request after disable in capture");
    end_scenario("disable in mid-capture");

    // disable in mid-FFT, then BIST straight after
    begin_scenario();
    reenable_and_close();
    wait_cycles(1000);
    if (!dut.fft_busy)
      fail_check("FFT not running 1000 cycles after close");
    count_before = grants;
    set_enable(1'b0);
    stop_stream();
    wait_cycles(2);
    if (dut.fft_busy)
      fail_check("FFT still busy after disable");
    wait_for_idle(200, "disable in FFT");
    run_bist("bist after disable");
    wait_for_idle(40, "after second BIST");
    if (grants != count_before)
      fail_check("request after disable in FFT");
    end_scenario("disable in mid-FFT and BIST");

    // disable in mid-average
    begin_scenario();
    reenable_to_averager();
    count_before = grants;
    set_enable(1'b0);
    stop_stream();
    wait_cycles(2);
    if (dut.avg_busy)
      fail_check("averager still busy after disable");
    wait_for_idle(200, "disable in averager");
    if (grants != count_before)
      fail_check("request after disable in averager");
    end_scenario("disable in mid-average");

    // disable with the request pending: pass served, result discarded
    begin_scenario();
    reenable_to_request();
    count_before = decisions;
    value = grants;
    set_enable(1'b0);
    stop_stream();
    wait_cycles(20);
    if (!eval_req)
      fail_check("request withdrawn on disable");
    wait_result(3000, "pending request");
    wait_for_idle(200, "disable with request");
    if (decisions != count_before || grants != value + 1)
      fail_check("discarded pass changed the codes or was not served");
    end_scenario("disable with request pending");

    // disable during the burst, re-enable while the result is outstanding
    begin_scenario();
    grant_delay = 50;
    reenable_and_close();
    while (ev_state != EV_BURST)
      @(negedge clk);
    wait_cycles(200);
    count_before = decisions;
    set_enable(1'b0);
    stop_stream();
    wait_cycles(5);
    set_enable(1'b1);
    start_stream(7280);
    wait_result(3000, "burst disable");
    wait_cycles(20);
    if (decisions != count_before)
      fail_check("result decided after a disable in the burst");
    wait_result(15000, "block after re-enable");
    wait_cycles(20);
    if (decisions != count_before + 1)
      fail_check("no decision after re-enable");
    if (loads_seen == 0 || !last_load)
      fail_check("block after re-enable does not load");
    end_scenario("disable in burst and re-enable");

    // overrun above the rated rate, then back to rate
    begin_scenario();
    grant_delay = 1680;
    wait_cycles(100);
    set_enable(1'b0);
    stop_stream();
    wait_for_idle(8000, "before overrun");
    set_enable(1'b1);
    start_stream(512 * 9);
    count_before = overruns;
    wait_block_close(6);
    if (overruns == count_before)
      fail_check("no overrun at one sample in 9 cycles");
    set_enable(1'b0);
    stop_stream();
    wait_for_idle(8000, "after overrun");
    set_enable(1'b1);
    start_stream(7280);
    count_before = overruns;
    value = decisions;
    wait_block_close(3);
    wait_cycles(6000);
    if (overruns != count_before || decisions < value + 2)
      fail_check($sformatf("after overrun: %0d overruns, %0d decisions", overruns - count_before, decisions - value));
    end_scenario("overrun");

    // read-back asked during BIST waits for its end
    begin_scenario();
    set_enable(1'b0);
    stop_stream();
    wait_for_idle(8000, "before BIST read-back");
    value = rb_beats;
    fork
      run_bist("bist with read-back");
      begin
        wait_cycles(50);
        read_back(9'd5);
      end
    join
    wait_rb_beat(value + 1, 100, "read-back after BIST");
    if (rb_beat_cycle < bist_done_cycle)
      fail_check("read-back served during BIST");
    if (rb_word !== {32'h5555_5555, 64'h5555_5555_5555_5555})
      fail_check($sformatf("read-back after BIST %h", rb_word));
    wait_for_idle(100, "end");
    end_scenario("read-back during BIST");

    // Every result from here on lies below ALARM_LEVEL
    result_margin = 16'h0100;

    begin_scenario();
    set_enable(1'b1);
    start_stream(7280);
    load_then_update("load alarm", 15000);
    end_scenario("alarm dropped on the load block, raised on the next");

    begin_scenario();
    set_enable(1'b0);
    stop_stream();
    wait_for_idle(8000, "before a disable in the load block");
    reenable_to_averager();
    set_enable(1'b0);
    stop_stream();
    wait_for_idle(200, "disable in the load block");
    set_enable(1'b1);
    start_stream(7280);
    load_then_update("load block aborted", 15000);
    end_scenario("lane disabled in its load block and enabled again");

    begin_scenario();
    set_enable(1'b0);
    stop_stream();
    wait_for_idle(8000, "before a load block with no qualifying bin");
    result_novalid = 1'b1;
    count_before = decisions;
    value = alarms;
    set_enable(1'b1);
    start_stream(7280);
    wait_result(15000, "load block with no qualifying bin");
    result_novalid = 1'b0;
    wait_result(9000, "update after a load block with no qualifying bin");
    wait_cycles(20);
    if (decisions != count_before + 1 || alarms != value + 1)
      fail_check($sformatf("%0d decisions and %0d alarms after a load block with no qualifying bin",
                           decisions - count_before, alarms - value));
    end_scenario("load block with no qualifying bin, then an alarm");

    begin_scenario();
    set_enable(1'b0);
    stop_stream();
    wait_for_idle(8000, "before a discarded load pass");
    reenable_to_request();
    count_before = decisions;
    set_enable(1'b0);
    stop_stream();
    wait_result(3000, "discarded load pass");
    wait_for_idle(200, "after a discarded load pass");
    if (decisions != count_before)
      fail_check("a discarded load pass decided");
    grant_delay = 1680;
    set_enable(1'b1);
    start_stream(7280);
    load_then_update("after a discarded load pass", 15000);
    end_scenario("discarded load pass");

    begin_scenario();
    set_enable(1'b0);
    stop_stream();
    wait_for_idle(8000, "before an overrun after the load block");
    count_before = overruns;
    set_enable(1'b1);
    start_stream(512 * 9);
    load_then_update("overrun after the load block", 15000);
    if (overruns == count_before)
      fail_check("no block dropped between the load block and the next decision");
    end_scenario("block dropped by an overrun after the load block");

    begin_scenario();
    set_enable(1'b0);
    stop_stream();
    wait_for_idle(8000, "before BIST between enables");
    run_bist("bist between enables");
    wait_for_idle(40, "after BIST between enables");
    set_enable(1'b1);
    start_stream(7280);
    load_then_update("after BIST", 15000);
    end_scenario("BIST between enables");

    // core reset in the FFT of an update block, with the lane left enabled
    begin_scenario();
    wait_block_close(1);
    wait_cycles(1000);
    if (!dut.fft_busy || dut.avg_load)
      fail_check("no update block in its FFT before the core reset");
    checking = 1'b0;
    stop_stream();
    rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    model_atten = 6'd63;
    model_step = 4'd15;
    load_pending = 1'b1;
    pass_open = 1'b0;
    expect_decision = 1'b0;
    expect_window = 0;
    alarm_window = 0;
    wait_cycles(8);
    checking = 1'b1;
    start_stream(7280);
    load_then_update("after a core reset", 15000);
    set_enable(1'b0);
    stop_stream();
    wait_for_idle(8000, "after the core reset");
    end_scenario("core reset");

    if (code_changes > decisions)
      fail_check($sformatf("%0d code changes for %0d decisions", code_changes, decisions));
    if (st_decisions != decisions)
      fail_check("st_decision count");

    $display("decisions %0d, bursts %0d, read-backs %0d, overruns %0d, latency %0d",
             decisions, bursts, rb_beats, overruns, longest_latency);
    if (errors != 0 && failed == 0)
      failed = 1;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // The next result is the load block's, whose alarm is dropped, and the one
  // after it raises the alarm
  task automatic load_then_update(input string label, input int limit);
    int alarms_before;
    int dropped_before;
    alarms_before = alarms;
    dropped_before = alarms_dropped;
    wait_result(limit, {label, ": load block"});
    wait_cycles(20);
    if (!pass_load || alarms_dropped != dropped_before + 1 || alarms != alarms_before)
      fail_check($sformatf("%s: load %b, %0d alarms dropped, %0d raised", label, pass_load,
                           alarms_dropped - dropped_before, alarms - alarms_before));
    wait_result(limit, {label, ": next block"});
    wait_cycles(20);
    if (pass_load || alarms != alarms_before + 1)
      fail_check($sformatf("%s: load %b, %0d alarms after the next block", label, pass_load,
                           alarms - alarms_before));
  endtask

  // re-enable and run 300 cycles into the averager of the block that loads
  task automatic reenable_to_averager();
    reenable_and_close();
    while (!dut.avg_busy)
      @(negedge clk);
    if (!dut.avg_load)
      fail_check("block after re-enable does not load");
    wait_cycles(300);
  endtask

  // re-enable with a short grant delay and run 100 cycles into the request
  task automatic reenable_to_request();
    grant_delay = 600;
    reenable_and_close();
    while (!eval_req)
      @(negedge clk);
    wait_cycles(100);
  endtask

  // re-enable and wait for the next block
  task automatic reenable_and_close();
    set_enable(1'b1);
    start_stream(7280);
    wait_block_close(1);
    wait_signal_fft(20, "re-enable");
  endtask

  // watchdog
  initial begin
    #(7.692 * 600000);
    $error("watchdog");
    $finish;
  end

endmodule
