// One lane: capture, FFT, averager, gain controller, BIST and its six macros.
// Everything but a few input registers runs on the lane's own root gate,
// which closes once the lane reports idle. The enable, BIST start and
// read-back start registers stay on the free-running clock so that they can
// reopen the gate.
module lsm_lane #(
  parameter LANE = 0
) (
  input         clk,
  input         rst_n,
  input         test_mode,
  input         scan_en,
  input         can_valid,
  input  [11:0] can_ref_i,
  input  [11:0] can_ref_q,
  input  [11:0] can_res_i,
  input  [11:0] can_res_q,
  output [5:0]  code_atten,
  output [3:0]  code_step,
  output        code_valid,
  input         cfg_enable,
  input  [2:0]  cfg_avg_shift,
  input  [7:0]  cfg_nom_gain,
  input  [15:0] cfg_margin_low,
  input  [15:0] cfg_margin_high,
  input  [15:0] cfg_alarm_level,
  input  [5:0]  cfg_attack_step,
  input  [5:0]  cfg_release_step,
  input  [7:0]  cfg_release_count,
  output        st_idle,
  output        st_overrun,
  output        st_alarm,
  output        st_decision,
  output [15:0] st_margin,
  output [8:0]  st_worst_bin,
  output        st_novalid,
  output [5:0]  st_atten,
  output [3:0]  st_step,
  output [7:0]  st_gain_code,
  output        eval_req,
  output        rb_req,
  input         grant,
  output        own_valid,
  output [1:0]  own_kind,
  output        own_last,
  output [95:0] own_data,
  input         res_valid,
  input  [15:0] res_margin,
  input  [8:0]  res_bin,
  input         res_novalid,
  input         rb_start,
  input  [8:0]  rb_bin,
  input         bist_start,
  output        bist_busy,
  output        bist_done,
  output [5:0]  bist_fail,
  output        port_active
);

  wire lane_rst_n;
  wire gclk;

  lsm_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(lane_rst_n)
  );

  // free-running input registers
  reg       enable_q;
  reg       bist_start_q;
  reg       rb_start_q;
  reg       port_active_q;
  reg [8:0] rb_bin_q;

  always @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      enable_q <= 1'b0;
      bist_start_q <= 1'b0;
      rb_start_q <= 1'b0;
      port_active_q <= 1'b0;
    end else begin
      enable_q <= cfg_enable;
      bist_start_q <= bist_start;
      rb_start_q <= rb_start;
      port_active_q <= enable_q | ~st_idle;
    end
  end

  always @(posedge clk) begin
    if (rb_start)
      rb_bin_q <= rb_bin;
  end

  assign port_active = port_active_q;

  // The gate also stays open during reset so that every register sees clock
  // edges with its reset low, which a simulation from a random state needs.
  wire gate_enable = enable_q | bist_start_q | rb_start_q | ~st_idle | ~lane_rst_n;

  lsm_clock_gate u_root_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // configuration registers, reset to the register file's values
  reg [2:0]  avg_shift_q;
  reg [7:0]  nom_gain_q;
  reg [15:0] margin_low_q;
  reg [15:0] margin_high_q;
  reg [15:0] alarm_level_q;
  reg [5:0]  attack_step_q;
  reg [5:0]  release_step_q;
  reg [7:0]  release_count_q;

  always @(posedge gclk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      avg_shift_q <= 3'd3;
      nom_gain_q <= 8'd0;
      margin_low_q <= 16'h0600;
      margin_high_q <= 16'h0C00;
      alarm_level_q <= 16'h0300;
      attack_step_q <= 6'd4;
      release_step_q <= 6'd1;
      release_count_q <= 8'd4;
    end else begin
      avg_shift_q <= cfg_avg_shift;
      nom_gain_q <= cfg_nom_gain;
      margin_low_q <= cfg_margin_low;
      margin_high_q <= cfg_margin_high;
      alarm_level_q <= cfg_alarm_level;
      attack_step_q <= cfg_attack_step;
      release_step_q <= cfg_release_step;
      release_count_q <= cfg_release_count;
    end
  end

  // capture
  wire        capture_enable;
  wire        working_busy;
  wire        block_start;
  wire        block_set;
  wire        overrun;
  wire [15:0] peak_ref;
  wire [15:0] peak_res;
  wire        capture_set;
  wire        capture_men;
  wire        capture_wen;
  wire [7:0]  capture_addr;
  wire [63:0] capture_ref_wdata;
  wire [63:0] capture_res_wdata;
  wire [63:0] capture_bm;

  lsm_capture u_capture (
    .clk(gclk),
    .rst_n(lane_rst_n),
    .enable(capture_enable),
    .can_valid(can_valid),
    .can_ref_i(can_ref_i),
    .can_ref_q(can_ref_q),
    .can_res_i(can_res_i),
    .can_res_q(can_res_q),
    .working_busy(working_busy),
    .block_start(block_start),
    .block_set(block_set),
    .overrun(overrun),
    .peak_ref(peak_ref),
    .peak_res(peak_res),
    .capture_set(capture_set),
    .mem_men(capture_men),
    .mem_wen(capture_wen),
    .mem_addr(capture_addr),
    .ref_wdata(capture_ref_wdata),
    .res_wdata(capture_res_wdata),
    .mem_bm(capture_bm)
  );

  // FFT
  wire        fft_start;
  wire        fft_abort;
  wire        fft_busy;
  wire        fft_done;
  wire [3:0]  exp_ref;
  wire [3:0]  exp_res;
  wire        fft_men;
  wire        fft_wen;
  wire        fft_ren;
  wire [7:0]  fft_addr;
  wire [63:0] fft_ref_wdata;
  wire [63:0] fft_res_wdata;
  wire [63:0] work_ref_rdata;
  wire [63:0] work_res_rdata;

  lsm_fft u_fft (
    .clk(gclk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .start(fft_start),
    .abort(fft_abort),
    .peak_ref(peak_ref),
    .peak_res(peak_res),
    .busy(fft_busy),
    .done(fft_done),
    .exp_ref(exp_ref),
    .exp_res(exp_res),
    .mem_men(fft_men),
    .mem_wen(fft_wen),
    .mem_ren(fft_ren),
    .mem_addr(fft_addr),
    .ref_wdata(fft_ref_wdata),
    .res_wdata(fft_res_wdata),
    .ref_rdata(work_ref_rdata),
    .res_rdata(work_res_rdata)
  );

  // averager
  wire        avg_start;
  wire        avg_abort;
  wire        avg_load;
  wire        avg_loaded;
  wire        avg_busy;
  wire        avg_done;
  wire        buf_men;
  wire        buf_ren;
  wire [7:0]  buf_addr;
  wire        avg_sxx_men;
  wire        avg_sxx_wen;
  wire        avg_sxx_ren;
  wire [8:0]  avg_sxx_addr;
  wire [31:0] avg_sxx_wdata;
  wire        avg_sxy_men;
  wire        avg_sxy_wen;
  wire        avg_sxy_ren;
  wire [8:0]  avg_sxy_addr;
  wire [63:0] avg_sxy_wdata;
  wire [31:0] sxx_dout;
  wire [63:0] sxy_dout;

  lsm_averager u_averager (
    .clk(gclk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .start(avg_start),
    .abort(avg_abort),
    .load(avg_load),
    .avg_shift(avg_shift_q),
    .exp_ref(exp_ref),
    .exp_res(exp_res),
    .busy(avg_busy),
    .done(avg_done),
    .loaded(avg_loaded),
    .buf_men(buf_men),
    .buf_ren(buf_ren),
    .buf_addr(buf_addr),
    .ref_rdata(work_ref_rdata),
    .res_rdata(work_res_rdata),
    .sxx_men(avg_sxx_men),
    .sxx_wen(avg_sxx_wen),
    .sxx_ren(avg_sxx_ren),
    .sxx_addr(avg_sxx_addr),
    .sxx_wdata(avg_sxx_wdata),
    .sxx_rdata(sxx_dout),
    .sxy_men(avg_sxy_men),
    .sxy_wen(avg_sxy_wen),
    .sxy_ren(avg_sxy_ren),
    .sxy_addr(avg_sxy_addr),
    .sxy_wdata(avg_sxy_wdata),
    .sxy_rdata(sxy_dout)
  );

  // gain controller
  wire        gain_res_valid;
  wire        gain_res_discard;
  wire [15:0] gain_res_margin;
  wire        gain_res_novalid;
  wire        alarm;
  wire        decision;
  wire [15:0] g_mant;
  wire [4:0]  g_exp;
  wire [7:0]  gain_code;

  lsm_gain_ctrl u_gain (
    .clk(gclk),
    .rst_n(lane_rst_n),
    .res_valid(gain_res_valid),
    .res_discard(gain_res_discard),
    .res_margin(gain_res_margin),
    .res_novalid(gain_res_novalid),
    .res_load(avg_loaded),
    .nom_gain(nom_gain_q),
    .margin_low(margin_low_q),
    .margin_high(margin_high_q),
    .alarm_level(alarm_level_q),
    .attack_step(attack_step_q),
    .release_step(release_step_q),
    .release_count(release_count_q),
    .code_atten(code_atten),
    .code_step(code_step),
    .code_valid(code_valid),
    .alarm(alarm),
    .decision(decision),
    .g_mant(g_mant),
    .g_exp(g_exp),
    .gain_code(gain_code)
  );

  // memory BIST
  wire        mbist_busy;
  wire        mbist_done;
  wire [5:0]  mbist_fail;
  wire        bist_en;
  wire [5:0]  bist_men;
  wire        bist_wen;
  wire        bist_ren;
  wire [8:0]  bist_addr;
  wire [1:0]  bist_din;
  wire [63:0] ref0_dout;
  wire [63:0] ref1_dout;
  wire [63:0] res0_dout;
  wire [63:0] res1_dout;

  lsm_mbist u_mbist (
    .clk(gclk),
    .rst_n(lane_rst_n),
    .start(bist_start_q),
    .busy(mbist_busy),
    .done(mbist_done),
    .fail(mbist_fail),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .ref0_dout(ref0_dout),
    .ref1_dout(ref1_dout),
    .res0_dout(res0_dout),
    .res1_dout(res1_dout),
    .sxy_dout(sxy_dout),
    .sxx_dout(sxx_dout)
  );

  // control and memory ports
  wire        ref0_men;
  wire        ref0_wen;
  wire        ref0_ren;
  wire [7:0]  ref0_addr;
  wire [63:0] ref0_din;
  wire [63:0] ref0_bm;
  wire        ref1_men;
  wire        ref1_wen;
  wire        ref1_ren;
  wire [7:0]  ref1_addr;
  wire [63:0] ref1_din;
  wire [63:0] ref1_bm;
  wire        res0_men;
  wire        res0_wen;
  wire        res0_ren;
  wire [7:0]  res0_addr;
  wire [63:0] res0_din;
  wire [63:0] res0_bm;
  wire        res1_men;
  wire        res1_wen;
  wire        res1_ren;
  wire [7:0]  res1_addr;
  wire [63:0] res1_din;
  wire [63:0] res1_bm;
  wire        sxx_men;
  wire        sxx_wen;
  wire        sxx_ren;
  wire [8:0]  sxx_addr;
  wire [31:0] sxx_din;
  wire        sxy_men;
  wire        sxy_wen;
  wire        sxy_ren;
  wire [8:0]  sxy_addr;
  wire [63:0] sxy_din;

  lsm_lane_ctrl u_ctrl (
    .clk(gclk),
    .rst_n(lane_rst_n),
    .enable(enable_q),
    .bist_start(bist_start_q),
    .rb_start(rb_start_q),
    .rb_bin(rb_bin_q),
    .capture_enable(capture_enable),
    .working_busy(working_busy),
    .block_start(block_start),
    .block_set(block_set),
    .overrun(overrun),
    .capture_set(capture_set),
    .capture_men(capture_men),
    .capture_wen(capture_wen),
    .capture_addr(capture_addr),
    .capture_ref_wdata(capture_ref_wdata),
    .capture_res_wdata(capture_res_wdata),
    .capture_bm(capture_bm),
    .fft_start(fft_start),
    .fft_abort(fft_abort),
    .fft_busy(fft_busy),
    .fft_done(fft_done),
    .fft_men(fft_men),
    .fft_wen(fft_wen),
    .fft_ren(fft_ren),
    .fft_addr(fft_addr),
    .fft_ref_wdata(fft_ref_wdata),
    .fft_res_wdata(fft_res_wdata),
    .work_ref_rdata(work_ref_rdata),
    .work_res_rdata(work_res_rdata),
    .avg_start(avg_start),
    .avg_abort(avg_abort),
    .avg_load(avg_load),
    .avg_busy(avg_busy),
    .avg_done(avg_done),
    .buf_men(buf_men),
    .buf_ren(buf_ren),
    .buf_addr(buf_addr),
    .avg_sxx_men(avg_sxx_men),
    .avg_sxx_wen(avg_sxx_wen),
    .avg_sxx_ren(avg_sxx_ren),
    .avg_sxx_addr(avg_sxx_addr),
    .avg_sxx_wdata(avg_sxx_wdata),
    .avg_sxy_men(avg_sxy_men),
    .avg_sxy_wen(avg_sxy_wen),
    .avg_sxy_ren(avg_sxy_ren),
    .avg_sxy_addr(avg_sxy_addr),
    .avg_sxy_wdata(avg_sxy_wdata),
    .ref0_men(ref0_men),
    .ref0_wen(ref0_wen),
    .ref0_ren(ref0_ren),
    .ref0_addr(ref0_addr),
    .ref0_din(ref0_din),
    .ref0_bm(ref0_bm),
    .ref0_dout(ref0_dout),
    .ref1_men(ref1_men),
    .ref1_wen(ref1_wen),
    .ref1_ren(ref1_ren),
    .ref1_addr(ref1_addr),
    .ref1_din(ref1_din),
    .ref1_bm(ref1_bm),
    .ref1_dout(ref1_dout),
    .res0_men(res0_men),
    .res0_wen(res0_wen),
    .res0_ren(res0_ren),
    .res0_addr(res0_addr),
    .res0_din(res0_din),
    .res0_bm(res0_bm),
    .res0_dout(res0_dout),
    .res1_men(res1_men),
    .res1_wen(res1_wen),
    .res1_ren(res1_ren),
    .res1_addr(res1_addr),
    .res1_din(res1_din),
    .res1_bm(res1_bm),
    .res1_dout(res1_dout),
    .sxx_men(sxx_men),
    .sxx_wen(sxx_wen),
    .sxx_ren(sxx_ren),
    .sxx_addr(sxx_addr),
    .sxx_din(sxx_din),
    .sxx_dout(sxx_dout),
    .sxy_men(sxy_men),
    .sxy_wen(sxy_wen),
    .sxy_ren(sxy_ren),
    .sxy_addr(sxy_addr),
    .sxy_din(sxy_din),
    .sxy_dout(sxy_dout),
    .bist_busy(mbist_busy),
    .bist_done(mbist_done),
    .bist_fail(mbist_fail),
    .bist_men(bist_men),
    .gain_res_valid(gain_res_valid),
    .gain_res_discard(gain_res_discard),
    .gain_res_margin(gain_res_margin),
    .gain_res_novalid(gain_res_novalid),
    .code_valid(code_valid),
    .alarm(alarm),
    .decision(decision),
    .code_atten(code_atten),
    .code_step(code_step),
    .gain_code(gain_code),
    .g_mant(g_mant),
    .g_exp(g_exp),
    .eval_req(eval_req),
    .rb_req(rb_req),
    .grant(grant),
    .own_valid(own_valid),
    .own_kind(own_kind),
    .own_last(own_last),
    .own_data(own_data),
    .res_valid(res_valid),
    .res_margin(res_margin),
    .res_bin(res_bin),
    .res_novalid(res_novalid),
    .st_idle(st_idle),
    .st_overrun(st_overrun),
    .st_alarm(st_alarm),
    .st_decision(st_decision),
    .st_margin(st_margin),
    .st_worst_bin(st_worst_bin),
    .st_novalid(st_novalid),
    .st_atten(st_atten),
    .st_step(st_step),
    .st_gain_code(st_gain_code),
    .st_bist_busy(bist_busy),
    .st_bist_done(bist_done),
    .st_bist_fail(bist_fail)
  );

  // buffers, sets 0 and 1
  // Capture writes half-words and the FFT whole words, so bits 0 and 32 carry the whole write mask.
  lsm_sram_256x64 u_ref0 (
    .clk(gclk),
    .rst_n(lane_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .men(ref0_men),
    .wen(ref0_wen),
    .ren(ref0_ren),
    .addr(ref0_addr),
    .din(ref0_din),
    .bm({ref0_bm[32], ref0_bm[0]}),
    .dout(ref0_dout),
    .bist_en(bist_en),
    .bist_men(bist_men[0]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr[7:0]),
    .bist_din(bist_din),
    .bist_bm({64{1'b1}})
  );

  lsm_sram_256x64 u_ref1 (
    .clk(gclk),
    .rst_n(lane_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .men(ref1_men),
    .wen(ref1_wen),
    .ren(ref1_ren),
    .addr(ref1_addr),
    .din(ref1_din),
    .bm({ref1_bm[32], ref1_bm[0]}),
    .dout(ref1_dout),
    .bist_en(bist_en),
    .bist_men(bist_men[1]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr[7:0]),
    .bist_din(bist_din),
    .bist_bm({64{1'b1}})
  );

  lsm_sram_256x64 u_res0 (
    .clk(gclk),
    .rst_n(lane_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .men(res0_men),
    .wen(res0_wen),
    .ren(res0_ren),
    .addr(res0_addr),
    .din(res0_din),
    .bm({res0_bm[32], res0_bm[0]}),
    .dout(res0_dout),
    .bist_en(bist_en),
    .bist_men(bist_men[2]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr[7:0]),
    .bist_din(bist_din),
    .bist_bm({64{1'b1}})
  );

  lsm_sram_256x64 u_res1 (
    .clk(gclk),
    .rst_n(lane_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .men(res1_men),
    .wen(res1_wen),
    .ren(res1_ren),
    .addr(res1_addr),
    .din(res1_din),
    .bm({res1_bm[32], res1_bm[0]}),
    .dout(res1_dout),
    .bist_en(bist_en),
    .bist_men(bist_men[3]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr[7:0]),
    .bist_din(bist_din),
    .bist_bm({64{1'b1}})
  );

  // power memories
  lsm_sram_512x64 u_sxy (
    .clk(gclk),
    .rst_n(lane_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .men(sxy_men),
    .wen(sxy_wen),
    .ren(sxy_ren),
    .addr(sxy_addr),
    .din(sxy_din),
    .bm({64{1'b1}}),
    .dout(sxy_dout),
    .bist_en(bist_en),
    .bist_men(bist_men[4]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm({64{1'b1}})
  );

  lsm_sram_512x32 u_sxx (
    .clk(gclk),
    .rst_n(lane_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .men(sxx_men),
    .wen(sxx_wen),
    .ren(sxx_ren),
    .addr(sxx_addr),
    .din(sxx_din),
    .bm({32{1'b1}}),
    .dout(sxx_dout),
    .bist_en(bist_en),
    .bist_men(bist_men[5]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm({32{1'b1}})
  );

endmodule
