`timescale 1ns/1ps

// Register file: map, access types, interrupts, BIST sequencing, read-back
module lsm_regs_tb;

  localparam LANES = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.846 clk = ~clk;

  logic        reg_wr = 1'b0;
  logic        reg_rd = 1'b0;
  logic [11:2] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire  [31:0] reg_rdata;
  wire         irq_core;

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

  logic [LANES-1:0]    st_idle = '1;
  logic [LANES-1:0]    st_overrun = '0;
  logic [LANES-1:0]    st_alarm = '0;
  logic [LANES-1:0]    st_decision = '0;
  logic [16*LANES-1:0] st_margin = '0;
  logic [9*LANES-1:0]  st_worst_bin = '0;
  logic [LANES-1:0]    st_novalid = '0;
  logic [6*LANES-1:0]  st_atten = {LANES{6'd63}};
  logic [4*LANES-1:0]  st_step = {LANES{4'd15}};
  logic [8*LANES-1:0]  st_gain_code = '0;

  wire [LANES-1:0]     rb_start;
  wire [8:0]           rb_bin;
  logic                rb_valid = 1'b0;
  logic [95:0]         rb_data = '0;
  wire                 bist_start;
  logic [LANES-1:0]    bist_done = '0;
  logic [6*LANES-1:0]  bist_fail = '0;

  lsm_regs #(.LANES(LANES)) dut (
    .clk(clk), .rst_n(rst_n),
    .reg_wr(reg_wr), .reg_rd(reg_rd), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata), .irq_core(irq_core),
    .cfg_enable(cfg_enable), .cfg_avg_shift(cfg_avg_shift), .cfg_nom_gain(cfg_nom_gain),
    .cfg_margin_low(cfg_margin_low), .cfg_margin_high(cfg_margin_high),
    .cfg_alarm_level(cfg_alarm_level), .cfg_attack_step(cfg_attack_step),
    .cfg_release_step(cfg_release_step), .cfg_release_count(cfg_release_count),
    .power_floor(power_floor),
    .st_idle(st_idle), .st_overrun(st_overrun), .st_alarm(st_alarm),
    .st_decision(st_decision), .st_margin(st_margin), .st_worst_bin(st_worst_bin),
    .st_novalid(st_novalid), .st_atten(st_atten), .st_step(st_step),
    .st_gain_code(st_gain_code),
    .rb_start(rb_start), .rb_bin(rb_bin), .rb_valid(rb_valid), .rb_data(rb_data),
    .bist_start(bist_start), .bist_done(bist_done), .bist_fail(bist_fail)
  );

  // the two-lane variant, on the same register bus
  wire [31:0] narrow_rdata;
  wire [1:0]  narrow_rb_start;
  wire        narrow_bist_start;
  logic       read_narrow = 1'b0;

  lsm_regs #(.LANES(2)) dut_narrow (
    .clk(clk), .rst_n(rst_n),
    .reg_wr(reg_wr), .reg_rd(reg_rd), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_rdata(narrow_rdata), .irq_core(),
    .cfg_enable(), .cfg_avg_shift(), .cfg_nom_gain(), .cfg_margin_low(),
    .cfg_margin_high(), .cfg_alarm_level(), .cfg_attack_step(),
    .cfg_release_step(), .cfg_release_count(), .power_floor(),
    .st_idle(2'b11), .st_overrun(2'b00), .st_alarm(2'b00), .st_decision(2'b00),
    .st_margin(32'd0), .st_worst_bin(18'd0), .st_novalid(2'b00),
    .st_atten({2{6'd63}}), .st_step({2{4'd15}}), .st_gain_code(16'd0),
    .rb_start(narrow_rb_start), .rb_bin(), .rb_valid(rb_valid), .rb_data(rb_data),
    .bist_start(narrow_bist_start), .bist_done(bist_done[1:0]), .bist_fail(bist_fail[11:0])
  );

  int failed = 0;
  int checks = 0;
  int bist_starts = 0;
  int rb_starts = 0;

  always @(posedge clk) begin
    if (bist_start)
      bist_starts <= bist_starts + 1;
    if (|rb_start)
      rb_starts <= rb_starts + 1;
  end

  task automatic expect_equal(input string name, input logic [31:0] got, input logic [31:0] want);
    checks = checks + 1;
    if (got !== want) begin
      $error("%s is %08h, expected %08h", name, got, want);
      failed = failed + 1;
    end
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    @(negedge clk);
    reg_wr = 1'b1;
    reg_addr = addr[11:2];
    reg_wdata = data;
    @(negedge clk);
    reg_wr = 1'b0;
    reg_wdata = 'x;
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    @(negedge clk);
    reg_rd = 1'b1;
    reg_addr = addr[11:2];
    @(negedge clk);
    reg_rd = 1'b0;
    data = read_narrow ? narrow_rdata : reg_rdata;
  endtask

  task automatic read_check(input logic [11:0] addr, input logic [31:0] want);
    logic [31:0] data;
    read(addr, data);
    expect_equal($sformatf("read %03h", addr), data, want);
  endtask

  // Pulses a status input for one cycle, starting at the next negedge.
  task automatic pulse_alarm(input int lane);
    @(negedge clk);
    st_alarm[lane] = 1'b1;
    @(negedge clk);
    st_alarm[lane] = 1'b0;
  endtask

  // register map
  typedef struct {
    logic [11:0] addr;
    logic [31:0] reset;
    logic [31:0] writable;
    bit          read_only;
  } register_t;

  register_t map [$];

  task automatic build_map();
    map.push_back('{12'h000, 32'h4C534D03, 32'h0, 1'b1});
    map.push_back('{12'h004, 32'h0, 32'h0000000F, 1'b0});
    map.push_back('{12'h008, 32'h0000000F, 32'h0, 1'b1});
    map.push_back('{12'h010, 32'h0, 32'h000003FF, 1'b0});
    map.push_back('{12'h018, 32'h0, 32'h0, 1'b1});
    map.push_back('{12'h024, 32'h0, 32'h0, 1'b1});
    map.push_back('{12'h028, 32'h0, 32'h0, 1'b1});
    map.push_back('{12'h02C, 32'h0, 32'h0, 1'b1});
    for (int lane = 0; lane < LANES; lane++) begin
      logic [11:0] base = 12'h100 + 12'h040 * lane;
      map.push_back('{base + 12'h00, 32'h3, 32'h7, 1'b0});
      map.push_back('{base + 12'h04, 32'h0, 32'hFF, 1'b0});
      map.push_back('{base + 12'h08, 32'h0, 32'hFFFFFFFF, 1'b0});
      map.push_back('{base + 12'h0C, 32'h0600, 32'hFFFF, 1'b0});
      map.push_back('{base + 12'h10, 32'h0C00, 32'hFFFF, 1'b0});
      map.push_back('{base + 12'h14, 32'h0300, 32'hFFFF, 1'b0});
      map.push_back('{base + 12'h18, 32'h00040104, 32'h00FF3F3F, 1'b0});
      map.push_back('{base + 12'h20, 32'h0, 32'h0, 1'b1});
      map.push_back('{base + 12'h24, 32'h00000F3F, 32'h0, 1'b1});
      map.push_back('{base + 12'h28, 32'h0, 32'h0, 1'b1});
    end
  endtask

  function automatic bit mapped(input logic [11:0] addr);
    foreach (map[k])
      if (map[k].addr == addr)
        return 1'b1;
    return (addr == 12'h00C) || (addr == 12'h014) || (addr == 12'h020);
  endfunction

  initial begin
    logic [31:0] data;
    logic [31:0] pattern;
    int          lane;

    build_map();
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // reset values of the whole window
    foreach (map[k])
      read_check(map[k].addr, map[k].reset);
    read_check(12'h00C, 32'h0);
    read_check(12'h014, 32'h0);
    read_check(12'h020, 32'h0);
    for (int addr = 0; addr < 4096; addr += 4)
      if (!mapped(addr[11:0]))
        read_check(addr[11:0], 32'h0);

    // RW fields take their bits, RO ignore writes
    foreach (map[k]) begin
      if (map[k].addr == 12'h004)
        continue;
      pattern = 32'hA5C3_5A3C ^ (k * 32'h0101_0101);
      write(map[k].addr, pattern);
      read_check(map[k].addr, map[k].read_only ? map[k].reset : (pattern & map[k].writable));
      write(map[k].addr, ~pattern);
      read_check(map[k].addr, map[k].read_only ? map[k].reset : (~pattern & map[k].writable));
      write(map[k].addr, map[k].reset);
    end
    for (int addr = 0; addr < 4096; addr += 4)
      if (!mapped(addr[11:0])) begin
        write(addr[11:0], 32'hFFFF_FFFF);
        read_check(addr[11:0], 32'h0);
      end
    foreach (map[k])
      if (map[k].addr != 12'h004)
        read_check(map[k].addr, map[k].reset);

    // configuration reaches the lanes
    for (lane = 0; lane < LANES; lane++) begin
      write(12'h100 + 12'h040 * lane, lane + 1);
      write(12'h104 + 12'h040 * lane, 8'h10 + lane);
      write(12'h108 + 12'h040 * lane, 32'h1234_5670 + lane);
      write(12'h10C + 12'h040 * lane, 16'h8000 + lane);
      write(12'h110 + 12'h040 * lane, 16'h7000 + lane);
      write(12'h114 + 12'h040 * lane, 16'hF000 + lane);
      write(12'h118 + 12'h040 * lane, {8'd0, 8'd200 + 8'(lane), 2'd0, 6'd33 + 6'(lane), 2'd0, 6'd20 + 6'(lane)});
    end
    @(negedge clk);
    for (lane = 0; lane < LANES; lane++) begin
      expect_equal("cfg_avg_shift", cfg_avg_shift[3*lane +: 3], lane + 1);
      expect_equal("cfg_nom_gain", cfg_nom_gain[8*lane +: 8], 8'h10 + lane);
      expect_equal("power_floor", power_floor[32*lane +: 32], 32'h1234_5670 + lane);
      expect_equal("cfg_margin_low", cfg_margin_low[16*lane +: 16], 16'h8000 + lane);
      expect_equal("cfg_margin_high", cfg_margin_high[16*lane +: 16], 16'h7000 + lane);
      expect_equal("cfg_alarm_level", cfg_alarm_level[16*lane +: 16], 16'hF000 + lane);
      expect_equal("cfg_attack_step", cfg_attack_step[6*lane +: 6], 20 + lane);
      expect_equal("cfg_release_step", cfg_release_step[6*lane +: 6], 33 + lane);
      expect_equal("cfg_release_count", cfg_release_count[8*lane +: 8], 200 + lane);
    end

    // lane enables
    write(12'h004, 32'hFFFF_FFF5);
    read_check(12'h004, 32'h5);
    @(negedge clk);
    expect_equal("cfg_enable", cfg_enable, 4'h5);
    write(12'h004, 32'h0);

    // status registers of the lanes
    for (lane = 0; lane < LANES; lane++) begin
      st_margin[16*lane +: 16] = 16'hFE00 + lane;
      st_worst_bin[9*lane +: 9] = 9'h1A0 + lane;
      st_atten[6*lane +: 6] = 6'd10 + lane;
      st_step[4*lane +: 4] = 4'd3 + lane;
      st_gain_code[8*lane +: 8] = 8'hC0 + lane;
    end
    st_novalid = 4'b0110;
    st_idle = 4'b1010;
    for (lane = 0; lane < LANES; lane++) begin
      read_check(12'h120 + 12'h040 * lane, {st_novalid[lane], 6'd0, 9'h1A0 + 9'(lane), 16'hFE00 + 16'(lane)});
      read_check(12'h124 + 12'h040 * lane, {8'd0, 8'hC0 + 8'(lane), 4'd0, 4'd3 + 4'(lane), 2'd0, 6'd10 + 6'(lane)});
    end
    read_check(12'h008, 32'h0000000A);
    st_idle = 4'hF;

    // decision counters wrap at 16 bits
    for (int n = 0; n < 5; n++) begin
      @(negedge clk);
      st_decision = 4'b0100;
      @(negedge clk);
      st_decision = 4'b0000;
    end
    read_check(12'h128, 32'd0);
    read_check(12'h1A8, 32'd5);
    @(negedge clk);
    st_decision = 4'b1000;
    repeat (65536) @(negedge clk);
    st_decision = 4'b0000;
    read_check(12'h1E8, 32'd0);

    // interrupt status, enable and level
    pulse_alarm(2);
    @(negedge clk);
    st_overrun[1] = 1'b1;
    @(negedge clk);
    st_overrun[1] = 1'b0;
    read_check(12'h00C, 32'h0000_0024);
    @(negedge clk);
    expect_equal("irq_core without enable", irq_core, 1'b0);
    write(12'h010, 32'h0000_0020);
    @(negedge clk);
    expect_equal("irq_core with enable", irq_core, 1'b1);
    write(12'h00C, 32'h0000_0004);
    read_check(12'h00C, 32'h0000_0020);
    expect_equal("irq_core after clearing another bit", irq_core, 1'b1);
    write(12'h00C, 32'hFFFF_FFFF);
    read_check(12'h00C, 32'h0);
    expect_equal("irq_core after clear", irq_core, 1'b0);

    // an event in the cycle of its clearing write keeps the bit set
    @(negedge clk);
    st_alarm[0] = 1'b1;
    st_overrun[3] = 1'b1;
    @(negedge clk);
    st_alarm[0] = 1'b0;
    st_overrun[3] = 1'b0;
    @(negedge clk);
    reg_wr = 1'b1;
    reg_addr = 12'h00C >> 2;
    reg_wdata = 32'h0000_0081;
    st_alarm[0] = 1'b1;
    @(negedge clk);
    reg_wr = 1'b0;
    st_alarm[0] = 1'b0;
    read_check(12'h00C, 32'h0000_0001);
    write(12'h00C, 32'h0000_0001);
    read_check(12'h00C, 32'h0);
    write(12'h010, 32'h0);

    // BIST refused while a lane is enabled
    write(12'h004, 32'h2);
    write(12'h014, 32'h1);
    read_check(12'h008, 32'h0000_040F);
    read_check(12'h014, 32'h0);
    expect_equal("bist_start while refused", bist_starts, 0);
    write(12'h004, 32'h0);

    // accepted BIST waits for idle lanes, holds the enables off and
    // stores a LANE_EN write made meanwhile
    st_idle = 4'b1011;
    write(12'h014, 32'h1);
    read_check(12'h008, 32'h0000_010B);
    write(12'h004, 32'h9);
    read_check(12'h004, 32'h9);
    @(negedge clk);
    expect_equal("cfg_enable while BIST pending", cfg_enable, 4'h0);
    read_check(12'h00C, 32'h0000_0200);
    repeat (20) @(negedge clk);
    expect_equal("bist_start before idle", bist_starts, 0);
    write(12'h020, 32'h0000_2055);
    read_check(12'h008, 32'h0000_090B);
    expect_equal("rb_start during BIST", rb_starts, 0);
    st_idle = 4'hF;
    repeat (3) @(negedge clk);
    expect_equal("bist_start pulses", bist_starts, 1);
    expect_equal("cfg_enable while BIST runs", cfg_enable, 4'h0);
    write(12'h014, 32'h1);
    repeat (5) @(negedge clk);
    expect_equal("bist_start after a second start", bist_starts, 1);
    bist_fail = 24'h80_0041;
    @(negedge clk);
    bist_done = 4'b0101;
    @(negedge clk);
    bist_done = 4'b0000;
    repeat (5) @(negedge clk);
    read_check(12'h008, 32'h0000_090F);
    @(negedge clk);
    bist_done = 4'b1010;
    @(negedge clk);
    bist_done = 4'b0000;
    @(negedge clk);
    expect_equal("cfg_enable after BIST", cfg_enable, 4'h9);
    read_check(12'h018, 32'h0080_0041);
    read_check(12'h00C, 32'h0000_0300);
    repeat (2) @(negedge clk);
    expect_equal("rb_start after BIST", rb_starts, 1);
    write(12'h004, 32'h0);
    write(12'h00C, 32'h300);

    // read-back: the start pulse names the lane, the answer loads RB_*
    read_check(12'h008, 32'h0000_0A0F);
    write(12'h020, 32'h0000_1077);
    read_check(12'h020, 32'h0000_2055);
    rb_data = {32'h1111_2222, 32'h3333_4444, 32'h5555_6666};
    @(negedge clk);
    rb_valid = 1'b1;
    @(negedge clk);
    rb_valid = 1'b0;
    read_check(12'h008, 32'h0000_020F);
    read_check(12'h024, 32'h1111_2222);
    read_check(12'h028, 32'h5555_6666);
    read_check(12'h02C, 32'h3333_4444);
    fork
      write(12'h020, 32'h0000_31FF);
      begin
        repeat (2) begin
          @(posedge clk);
          #1 expect_equal("rb_start before the request", rb_start, 4'h0);
        end
        @(posedge clk);
        #1 expect_equal("rb_start lane 3", rb_start, 4'h8);
        expect_equal("rb_bin", rb_bin, 9'h1FF);
        @(posedge clk);
        #1 expect_equal("rb_start ends", rb_start, 4'h0);
      end
    join
    read_check(12'h008, 32'h0000_0A0F);
    rb_data = {32'hAAAA_0000, 32'hBBBB_0000, 32'hCCCC_0000};
    @(negedge clk);
    rb_valid = 1'b1;
    @(negedge clk);
    rb_valid = 1'b0;
    read_check(12'h024, 32'hAAAA_0000);
    read_check(12'h020, 32'h0000_31FF);
    expect_equal("read-back starts", rb_starts, 2);

    // core reset returns every register to its reset value
    write(12'h004, 32'hF);
    write(12'h010, 32'h3FF);
    pulse_alarm(1);
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    expect_equal("cfg_enable in reset", cfg_enable, 4'h0);
    expect_equal("irq_core in reset", irq_core, 1'b0);
    rst_n = 1'b1;
    st_novalid = '0;
    for (lane = 0; lane < LANES; lane++) begin
      st_margin[16*lane +: 16] = 16'h0;
      st_worst_bin[9*lane +: 9] = 9'h0;
      st_atten[6*lane +: 6] = 6'd63;
      st_step[4*lane +: 4] = 4'd15;
      st_gain_code[8*lane +: 8] = 8'h0;
    end
    foreach (map[k])
      read_check(map[k].addr, map[k].reset);
    read_check(12'h00C, 32'h0);

    // two lanes: absent lanes read 0, and their read-back ends at once
    read_narrow = 1'b1;
    read_check(12'h008, 32'h0000_0003);
    read_check(12'h104, 32'h0);
    read_check(12'h144, 32'h0);
    read_check(12'h184, 32'h0);
    read_check(12'h1C4, 32'h0);
    read_check(12'h1A4, 32'h0);
    write(12'h184, 32'h55);
    read_check(12'h184, 32'h0);
    write(12'h004, 32'hF);
    read_check(12'h004, 32'h3);
    write(12'h004, 32'h0);
    write(12'h020, 32'h0000_1003);
    read_check(12'h008, 32'h0000_0803);
    rb_data = {32'h0102_0304, 32'h0506_0708, 32'h090A_0B0C};
    @(negedge clk);
    rb_valid = 1'b1;
    @(negedge clk);
    rb_valid = 1'b0;
    read_check(12'h024, 32'h0102_0304);
    write(12'h020, 32'h0000_2005);
    read_check(12'h008, 32'h0000_0003);
    read_check(12'h020, 32'h0000_2005);
    read_check(12'h024, 32'h0);
    read_check(12'h028, 32'h0);
    read_check(12'h02C, 32'h0);
    write(12'h014, 32'h1);
    repeat (3) @(negedge clk);
    bist_fail = 24'hFF_F041;
    bist_done = 4'b0011;
    @(negedge clk);
    bist_done = 4'b0000;
    repeat (2) @(negedge clk);
    read_check(12'h018, 32'h0000_0041);
    read_check(12'h008, 32'h0000_0203);
    read_narrow = 1'b0;

    $display("lsm_regs_tb: %0d passed, %0d failed", checks - failed, failed);
    if (failed != 0)
      $error("register file bench failed");
    $finish;
  end

endmodule
