// Kitchenet-LSM top: the lanes, their bus ports, the evaluator, the register
// file and the AHB-Lite bridge. The lower half of the lanes sends bursts west
// and the upper half east, each bus running from its outer lane port inwards
// to the evaluator, and results return outwards along the same ports. Each
// lane port has its own clock branch, open while any lane of its bus is active.
module lsm #(
  parameter LANES = 4
) (
  input                 clk,
  input                 hclk,
  input                 rst_n,
  input                 hresetn,

  input  [LANES-1:0]    can_valid,
  input  [12*LANES-1:0] can_ref_i,
  input  [12*LANES-1:0] can_ref_q,
  input  [12*LANES-1:0] can_res_i,
  input  [12*LANES-1:0] can_res_q,
  output [6*LANES-1:0]  code_atten,
  output [4*LANES-1:0]  code_step,
  output [LANES-1:0]    code_valid,

  input                 ahb_hsel,
  input  [11:0]         ahb_haddr,
  input  [1:0]          ahb_htrans,
  input                 ahb_hwrite,
  input  [2:0]          ahb_hsize,
  input  [31:0]         ahb_hwdata,
  input                 ahb_hready,
  output [31:0]         ahb_hrdata,
  output                ahb_hreadyout,
  output                ahb_hresp,
  output                irq,

  input                 test_mode,
  input                 scan_en,
  input  [19:0]         scan_in,
  output [19:0]         scan_out
);

  localparam WEST = LANES / 2;

  // centre core reset
  wire core_rst_n;

  lsm_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  // configuration and status
  wire [LANES-1:0]    cfg_enable;
  wire [3*LANES-1:0]  cfg_avg_shift;
  wire [8*LANES-1:0]  cfg_nom_gain;
  wire [16*LANES-1:0] cfg_margin_low;
  wire [16*LANES-1:0] cfg_margin_high;
  wire [16*LANES-1:0] cfg_alarm_level;
  wire [6*LANES-1:0]  cfg_attack_step;
  wire [6*LANES-1:0]  cfg_release_step;
  wire [8*LANES-1:0]  cfg_release_count;
  wire [32*LANES-1:0] power_floor;

  wire [LANES-1:0]    st_idle;
  wire [LANES-1:0]    st_overrun;
  wire [LANES-1:0]    st_alarm;
  wire [LANES-1:0]    st_decision;
  wire [16*LANES-1:0] st_margin;
  wire [9*LANES-1:0]  st_worst_bin;
  wire [LANES-1:0]    st_novalid;
  wire [6*LANES-1:0]  st_atten;
  wire [4*LANES-1:0]  st_step;
  wire [8*LANES-1:0]  st_gain_code;

  wire [LANES-1:0]    rb_start;
  wire [8:0]          rb_bin;
  wire                bist_start;
  wire [LANES-1:0]    bist_done;
  wire [6*LANES-1:0]  bist_fail;

  // arbitration
  wire [LANES-1:0]    eval_req;
  wire [LANES-1:0]    rb_req;
  wire [LANES-1:0]    grant;
  wire [LANES-1:0]    port_active;

  // lane side of the ports
  wire [LANES-1:0]    own_valid;
  wire [2*LANES-1:0]  own_kind;
  wire [LANES-1:0]    own_last;
  wire [96*LANES-1:0] own_data;
  wire [LANES-1:0]    own_res_valid;
  wire [16*LANES-1:0] own_res_margin;
  wire [9*LANES-1:0]  own_res_bin;
  wire [LANES-1:0]    own_res_novalid;

  // bus chain, towards the evaluator
  wire [LANES-1:0]    up_valid;
  wire [2*LANES-1:0]  up_kind;
  wire [LANES-1:0]    up_last;
  wire [2*LANES-1:0]  up_lane;
  wire [96*LANES-1:0] up_data;
  wire [LANES-1:0]    dn_valid;
  wire [2*LANES-1:0]  dn_kind;
  wire [LANES-1:0]    dn_last;
  wire [2*LANES-1:0]  dn_lane;
  wire [96*LANES-1:0] dn_data;

  // result chain, away from the evaluator
  wire [LANES-1:0]    res_in_valid;
  wire [2*LANES-1:0]  res_in_lane;
  wire [16*LANES-1:0] res_in_margin;
  wire [9*LANES-1:0]  res_in_bin;
  wire [LANES-1:0]    res_in_novalid;
  wire [LANES-1:0]    res_out_valid;
  wire [2*LANES-1:0]  res_out_lane;
  wire [16*LANES-1:0] res_out_margin;
  wire [9*LANES-1:0]  res_out_bin;
  wire [LANES-1:0]    res_out_novalid;

  // evaluator side
  wire                eval_res_valid;
  wire [1:0]          eval_res_lane;
  wire [15:0]         eval_res_margin;
  wire [8:0]          eval_res_bin;
  wire                eval_res_novalid;
  wire                rb_valid;
  wire [95:0]         rb_data;

  // port clock enables
  wire west_active = |port_active[WEST-1:0];
  wire east_active = |port_active[LANES-1:WEST];

  genvar i;
  generate
    for (i = 0; i < LANES; i = i + 1) begin : g_lane
      wire port_clk;

      lsm_lane #(
        .LANE(i)
      ) u_lane (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .can_valid(can_valid[i]),
        .can_ref_i(can_ref_i[12*i +: 12]),
        .can_ref_q(can_ref_q[12*i +: 12]),
        .can_res_i(can_res_i[12*i +: 12]),
        .can_res_q(can_res_q[12*i +: 12]),
        .code_atten(code_atten[6*i +: 6]),
        .code_step(code_step[4*i +: 4]),
        .code_valid(code_valid[i]),
        .cfg_enable(cfg_enable[i]),
        .cfg_avg_shift(cfg_avg_shift[3*i +: 3]),
        .cfg_nom_gain(cfg_nom_gain[8*i +: 8]),
        .cfg_margin_low(cfg_margin_low[16*i +: 16]),
        .cfg_margin_high(cfg_margin_high[16*i +: 16]),
        .cfg_alarm_level(cfg_alarm_level[16*i +: 16]),
        .cfg_attack_step(cfg_attack_step[6*i +: 6]),
        .cfg_release_step(cfg_release_step[6*i +: 6]),
        .cfg_release_count(cfg_release_count[8*i +: 8]),
        .st_idle(st_idle[i]),
        .st_overrun(st_overrun[i]),
        .st_alarm(st_alarm[i]),
        .st_decision(st_decision[i]),
        .st_margin(st_margin[16*i +: 16]),
        .st_worst_bin(st_worst_bin[9*i +: 9]),
        .st_novalid(st_novalid[i]),
        .st_atten(st_atten[6*i +: 6]),
        .st_step(st_step[4*i +: 4]),
        .st_gain_code(st_gain_code[8*i +: 8]),
        .eval_req(eval_req[i]),
        .rb_req(rb_req[i]),
        .grant(grant[i]),
        .own_valid(own_valid[i]),
        .own_kind(own_kind[2*i +: 2]),
        .own_last(own_last[i]),
        .own_data(own_data[96*i +: 96]),
        .res_valid(own_res_valid[i]),
        .res_margin(own_res_margin[16*i +: 16]),
        .res_bin(own_res_bin[9*i +: 9]),
        .res_novalid(own_res_novalid[i]),
        .rb_start(rb_start[i]),
        .rb_bin(rb_bin),
        .bist_start(bist_start),
        .bist_busy(),
        .bist_done(bist_done[i]),
        .bist_fail(bist_fail[6*i +: 6]),
        .port_active(port_active[i])
      );

      lsm_clock_gate u_port_gate (
        .clk(clk),
        .enable(i < WEST ? west_active : east_active),
        .scan_en(scan_en),
        .gclk(port_clk)
      );

      lsm_lane_port #(
        .LANE(i)
      ) u_port (
        .clk(port_clk),
        .rst_n(core_rst_n),
        .own_valid(own_valid[i]),
        .own_kind(own_kind[2*i +: 2]),
        .own_last(own_last[i]),
        .own_data(own_data[96*i +: 96]),
        .up_valid(up_valid[i]),
        .up_kind(up_kind[2*i +: 2]),
        .up_last(up_last[i]),
        .up_lane(up_lane[2*i +: 2]),
        .up_data(up_data[96*i +: 96]),
        .dn_valid(dn_valid[i]),
        .dn_kind(dn_kind[2*i +: 2]),
        .dn_last(dn_last[i]),
        .dn_lane(dn_lane[2*i +: 2]),
        .dn_data(dn_data[96*i +: 96]),
        .res_in_valid(res_in_valid[i]),
        .res_in_lane(res_in_lane[2*i +: 2]),
        .res_in_margin(res_in_margin[16*i +: 16]),
        .res_in_bin(res_in_bin[9*i +: 9]),
        .res_in_novalid(res_in_novalid[i]),
        .res_out_valid(res_out_valid[i]),
        .res_out_lane(res_out_lane[2*i +: 2]),
        .res_out_margin(res_out_margin[16*i +: 16]),
        .res_out_bin(res_out_bin[9*i +: 9]),
        .res_out_novalid(res_out_novalid[i]),
        .own_res_valid(own_res_valid[i]),
        .own_res_margin(own_res_margin[16*i +: 16]),
        .own_res_bin(own_res_bin[9*i +: 9]),
        .own_res_novalid(own_res_novalid[i])
      );

      // West lanes chain upwards from lane 0, east lanes downwards from the
      // last lane, so the outer port of each bus has nothing upstream.
      if (i == 0 || i == LANES - 1) begin : g_outer
        assign up_valid[i] = 1'b0;
        assign up_kind[2*i +: 2] = 2'd0;
        assign up_last[i] = 1'b0;
        assign up_lane[2*i +: 2] = 2'd0;
        assign up_data[96*i +: 96] = 96'd0;
      end else if (i < WEST) begin : g_west_up
        assign up_valid[i] = dn_valid[i-1];
        assign up_kind[2*i +: 2] = dn_kind[2*(i-1) +: 2];
        assign up_last[i] = dn_last[i-1];
        assign up_lane[2*i +: 2] = dn_lane[2*(i-1) +: 2];
        assign up_data[96*i +: 96] = dn_data[96*(i-1) +: 96];
      end else begin : g_east_up
        assign up_valid[i] = dn_valid[i+1];
        assign up_kind[2*i +: 2] = dn_kind[2*(i+1) +: 2];
        assign up_last[i] = dn_last[i+1];
        assign up_lane[2*i +: 2] = dn_lane[2*(i+1) +: 2];
        assign up_data[96*i +: 96] = dn_data[96*(i+1) +: 96];
      end

      // the inner port of each bus takes the evaluator's result
      if (i == WEST - 1 || i == WEST) begin : g_inner
        assign res_in_valid[i] = eval_res_valid;
        assign res_in_lane[2*i +: 2] = eval_res_lane;
        assign res_in_margin[16*i +: 16] = eval_res_margin;
        assign res_in_bin[9*i +: 9] = eval_res_bin;
        assign res_in_novalid[i] = eval_res_novalid;
      end else if (i < WEST) begin : g_west_res
        assign res_in_valid[i] = res_out_valid[i+1];
        assign res_in_lane[2*i +: 2] = res_out_lane[2*(i+1) +: 2];
        assign res_in_margin[16*i +: 16] = res_out_margin[16*(i+1) +: 16];
        assign res_in_bin[9*i +: 9] = res_out_bin[9*(i+1) +: 9];
        assign res_in_novalid[i] = res_out_novalid[i+1];
      end else begin : g_east_res
        assign res_in_valid[i] = res_out_valid[i-1];
        assign res_in_lane[2*i +: 2] = res_out_lane[2*(i-1) +: 2];
        assign res_in_margin[16*i +: 16] = res_out_margin[16*(i-1) +: 16];
        assign res_in_bin[9*i +: 9] = res_out_bin[9*(i-1) +: 9];
        assign res_in_novalid[i] = res_out_novalid[i-1];
      end
    end
  endgenerate

  // evaluator
  lsm_evaluator #(
    .LANES(LANES)
  ) u_evaluator (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .req(eval_req),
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
    .res_valid(eval_res_valid),
    .res_lane(eval_res_lane),
    .res_margin(eval_res_margin),
    .res_bin(eval_res_bin),
    .res_novalid(eval_res_novalid),
    .rb_valid(rb_valid),
    .rb_data(rb_data)
  );

  // register file
  wire        reg_wr;
  wire        reg_rd;
  wire [11:2] reg_addr;
  wire [31:0] reg_wdata;
  wire [31:0] reg_rdata;
  wire        irq_core;

  lsm_regs #(
    .LANES(LANES)
  ) u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .reg_wr(reg_wr),
    .reg_rd(reg_rd),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .irq_core(irq_core),
    .cfg_enable(cfg_enable),
    .cfg_avg_shift(cfg_avg_shift),
    .cfg_nom_gain(cfg_nom_gain),
    .cfg_margin_low(cfg_margin_low),
    .cfg_margin_high(cfg_margin_high),
    .cfg_alarm_level(cfg_alarm_level),
    .cfg_attack_step(cfg_attack_step),
    .cfg_release_step(cfg_release_step),
    .cfg_release_count(cfg_release_count),
    .power_floor(power_floor),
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
    .rb_start(rb_start),
    .rb_bin(rb_bin),
    .rb_valid(rb_valid),
    .rb_data(rb_data),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // AHB-Lite bridge
  lsm_ahb_bridge u_bridge (
    .hclk(hclk),
    .hresetn(hresetn),
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .irq_core(irq_core),
    .irq(irq),
    .reg_wr(reg_wr),
    .reg_rd(reg_rd),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  // Scan chains are stitched after placement, so the RTL only ties off
  // the chain outputs.
  assign scan_out = 20'd0;

endmodule
