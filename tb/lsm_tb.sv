// Kitchenet-LSM top-level testbench
`timescale 1ns/1ps

module lsm_tb;

  // Must equal the default LANES of lsm, which the bench cannot read
  localparam int LANES = 2;
  localparam int MAX_BLOCKS = 32;
  localparam int LANE_SAMPLES = MAX_BLOCKS * 512;
  localparam int RATED_PERIOD = 7280;
  localparam int LATENCY_LIMIT = 7000;
  localparam int NOVALID_CHECK_DELAY = 6400;
  localparam string CASES = "tests/cases";

  // common registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_LANE_EN = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_BIST_CTRL = 12'h014;
  localparam logic [11:0] REG_BIST_RESULT = 12'h018;
  localparam logic [11:0] REG_RB_CTRL = 12'h020;
  localparam logic [11:0] REG_RB_SXX = 12'h024;
  localparam logic [11:0] REG_RB_SXY_LO = 12'h028;
  localparam logic [11:0] REG_RB_SXY_HI = 12'h02C;

  // lane registers, offsets in the lane block
  localparam logic [11:0] AVG_SHIFT = 12'h00;
  localparam logic [11:0] NOM_GAIN = 12'h04;
  localparam logic [11:0] POWER_FLOOR = 12'h08;
  localparam logic [11:0] MARGIN_LOW = 12'h0C;
  localparam logic [11:0] MARGIN_HIGH = 12'h10;
  localparam logic [11:0] ALARM_LEVEL = 12'h14;
  localparam logic [11:0] ATTACK = 12'h18;
  localparam logic [11:0] MARGIN = 12'h20;
  localparam logic [11:0] GAIN = 12'h24;
  localparam logic [11:0] DECISIONS = 12'h28;

  localparam logic [31:0] ID_VALUE = 32'h4C534D01;
  localparam logic [31:0] GAIN_RESET = 32'h00000F3F;
  localparam logic [31:0] STATUS_IDLE = 32'(2 ** LANES - 1);

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int RESET = 2;

  function automatic logic [11:0] lane_reg(int lane, logic [11:0] offset);
    return 12'h100 + 12'(lane) * 12'h040 + offset;
  endfunction

  // Clocks and ports

  real period_ns;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  longint cycle = 0;

  logic [LANES-1:0]    can_valid = '0;
  logic [12*LANES-1:0] can_ref_i = '0;
  logic [12*LANES-1:0] can_ref_q = '0;
  logic [12*LANES-1:0] can_res_i = '0;
  logic [12*LANES-1:0] can_res_q = '0;
  wire  [6*LANES-1:0]  code_atten;
  wire  [4*LANES-1:0]  code_step;
  wire  [LANES-1:0]    code_valid;

  wire        ahb_hsel;
  wire [11:0] ahb_haddr;
  wire [1:0]  ahb_htrans;
  wire        ahb_hwrite;
  wire [2:0]  ahb_hsize;
  wire [31:0] ahb_hwdata;
  wire        ahb_hready;
  wire [31:0] ahb_hrdata;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire        irq;
  wire [19:0] scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.692;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // hclk is 19.988 ns with an odd offset, so its edges drift across clk
  initial begin
    #2.345;
    forever #9.994 hclk = ~hclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  lsm dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .can_valid(can_valid),
    .can_ref_i(can_ref_i),
    .can_ref_q(can_ref_q),
    .can_res_i(can_res_i),
    .can_res_q(can_res_q),
    .code_atten(code_atten),
    .code_step(code_step),
    .code_valid(code_valid),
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
    .irq(irq),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'h0),
    .scan_out(scan_out)
  );

  lsm_tb_ahb ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hrdata(ahb_hrdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp)
  );

  // Reporting

  string test;
  int errors = 0;

  task automatic error(string message);
    errors++;
    $display("[%0t] ERROR %s", $time, message);
  endtask

  task automatic note(string message);
    $display("[%0t] %s", $time, message);
  endtask

  // Long waits sleep, then meet the clock edge exactly
  task automatic wait_until(longint target);
    if (target - cycle > 4)
      #((real'(target - cycle) - 2.5) * period_ns);
    while (cycle < target)
      @(posedge clk);
  endtask

  task automatic wait_cycles(longint count);
    wait_until(cycle + count);
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(posedge hclk);
  endtask

  // Evaluator round robin. Blocks that close together ask together, since
  // the lanes take fixed times. A block without a decision, or a read-back,
  // leaves the order open until its work is surely over.
  int          served_last = LANES - 1;
  longint      served_seen = 0;
  longint      served_unknown_until = -1;
  int          order_checks = 0;

  always @(negedge rst_n) begin
    served_last = LANES - 1;
    served_seen = cycle;
    served_unknown_until = -1;
  end

  // Register access

  semaphore bus_lock = new(1);
  logic [31:0] shadow [logic [11:0]];
  int nom_gain [LANES];
  int alarm_level [LANES];

  function automatic logic [31:0] rw_mask(logic [11:0] addr);
    if (addr == REG_LANE_EN)
      return STATUS_IDLE;
    if (addr == REG_IRQ_ENABLE)
      return 32'h300 | (STATUS_IDLE << 4) | STATUS_IDLE;
    if (addr == REG_RB_CTRL)
      return 32'h0000_31FF;
    if (addr >= 12'h100 && addr < 12'h100 + 12'(LANES) * 12'h040) begin
      case (addr[5:0])
        AVG_SHIFT: return 32'h0000_0007;
        NOM_GAIN: return 32'h0000_00FF;
        POWER_FLOOR: return 32'hFFFF_FFFF;
        MARGIN_LOW, MARGIN_HIGH, ALARM_LEVEL: return 32'h0000_FFFF;
        ATTACK: return 32'h00FF_3F3F;
        default: return 32'h0;
      endcase
    end
    return 32'h0;
  endfunction

  function automatic logic [31:0] reset_value(logic [11:0] addr);
    if (addr == REG_ID)
      return ID_VALUE;
    if (addr == REG_STATUS)
      return STATUS_IDLE;
    if (addr >= 12'h100 && addr < 12'h100 + 12'(LANES) * 12'h040) begin
      case (addr[5:0])
        AVG_SHIFT: return 32'h3;
        MARGIN_LOW: return 32'h0600;
        MARGIN_HIGH: return 32'h0C00;
        ALARM_LEVEL: return 32'h0300;
        ATTACK: return 32'h0004_0104;
        GAIN: return GAIN_RESET;
        default: return 32'h0;
      endcase
    end
    return 32'h0;
  endfunction

  function automatic bit mapped(logic [11:0] addr);
    if (addr <= REG_BIST_RESULT || (addr >= REG_RB_CTRL && addr <= REG_RB_SXY_HI))
      return 1'b1;
    if (addr >= 12'h100 && addr < 12'h100 + 12'(LANES) * 12'h040)
      return addr[5:0] <= ATTACK || (addr[5:0] >= MARGIN && addr[5:0] <= DECISIONS);
    return 1'b0;
  endfunction

  task automatic shadow_reset();
    shadow.delete();
    shadow[REG_LANE_EN] = 0;
    shadow[REG_IRQ_ENABLE] = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int offset = 0; offset <= 'h18; offset += 4)
        shadow[lane_reg(lane, 12'(offset))] = reset_value(lane_reg(lane, 12'(offset)));
      nom_gain[lane] = 0;
      alarm_level[lane] = 'h300;
    end
  endtask

  function automatic void shadow_write(logic [11:0] addr, logic [31:0] data);
    if (addr != REG_RB_CTRL && rw_mask(addr) != 0) begin
      shadow[addr] = data & rw_mask(addr);
      if (addr >= 12'h100) begin
        int lane = (int'(addr) - 'h100) / 'h40;
        if (addr[5:0] == NOM_GAIN)
          nom_gain[lane] = int'(data[7:0]);
        if (addr[5:0] == ALARM_LEVEL)
          alarm_level[lane] = int'($signed(data[15:0]));
      end
    end
  endfunction

  // Bus operations run in one process, so the master's code is built once

  typedef enum int {BUS_TRANSFER, BUS_FROM_EDGE, BUS_PIPELINED, BUS_STALLED, BUS_IDLE_SELECTED} bus_kind_t;

  bus_kind_t   bus_kind;
  bit          bus_write;
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata;
  logic [2:0]  bus_size;
  int          bus_count;
  bit          bus_withdraw;
  logic [1:0]  bus_trans;
  logic [31:0] bus_rdata;
  int          bus_status;
  bit          bus_pending = 1'b0;
  bit          pipe_write[$];
  logic [11:0] pipe_addr[$];
  logic [31:0] pipe_wdata[$];
  logic [1:0]  pipe_trans[$];
  logic [31:0] pipe_rdata[$];

  initial begin
    int waits;
    forever begin
      wait (bus_pending);
      case (bus_kind)
        BUS_TRANSFER: ahb.transfer(bus_write, bus_addr, bus_wdata, bus_size, bus_rdata, bus_status, waits);
        BUS_FROM_EDGE: ahb.transfer_from_edge(bus_write, bus_addr, bus_wdata, bus_size, bus_rdata, bus_status, waits);
        BUS_PIPELINED: ahb.pipelined(pipe_write, pipe_addr, pipe_wdata, pipe_trans, pipe_rdata);
        BUS_STALLED: ahb.stalled_transfer(bus_write, bus_addr, bus_wdata, bus_withdraw ? -bus_count : bus_count,
                                          bus_withdraw, bus_rdata, bus_status);
        default: ahb.idle_selected(4, bus_trans);
      endcase
      bus_pending = 1'b0;
    end
  end

  // The caller holds bus_lock
  task automatic bus_operation(bus_kind_t kind, bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size,
                               int count, output logic [31:0] rdata, output int status);
    bus_kind = kind;
    bus_write = write;
    bus_addr = addr;
    bus_wdata = wdata;
    bus_size = size;
    bus_count = count;
    bus_withdraw = count < 0;
    bus_trans = 2'(count);
    bus_pending = 1'b1;
    wait (!bus_pending);
    rdata = bus_rdata;
    status = bus_status;
  endtask

  // Register accesses and their checks also run in one process

  typedef enum int {REG_WRITE, REG_READ, REG_EXPECT, REG_EXPECT_ERROR} register_kind_t;

  semaphore       register_lock = new(1);
  register_kind_t register_kind;
  bit             register_write;
  logic [11:0]    register_addr;
  logic [31:0]    register_data;
  logic [31:0]    register_mask;
  logic [2:0]     register_size;
  string          register_what;
  logic [31:0]    register_value;
  bit             register_pending = 1'b0;

  initial begin
    logic [31:0] value;
    int status;
    forever begin
      wait (register_pending);
      bus_lock.get(1);
      bus_operation(BUS_TRANSFER, register_write, register_addr, register_data, register_size, 0, value, status);
      bus_lock.put(1);
      case (register_kind)
        REG_WRITE: begin
          if (register_addr == REG_RB_CTRL)
            served_unknown_until = cycle + 30000;
          if (status != OKAY)
            error($sformatf("write %03h = %08h: %s", register_addr, register_data, ahb.status_name(status)));
          else
            shadow_write(register_addr, register_data);
        end
        REG_READ:
          if (status != OKAY)
            error($sformatf("read %03h: %s", register_addr, ahb.status_name(status)));
        REG_EXPECT:
          if (status != OKAY)
            error($sformatf("%s: read %03h: %s", register_what, register_addr, ahb.status_name(status)));
          else if ((value & register_mask) !== (register_data & register_mask))
            error($sformatf("%s: %03h reads %08h, expected %08h (mask %08h)", register_what, register_addr, value,
                            register_data, register_mask));
        default: begin
          if (status != ERROR)
            error($sformatf("%s: %s %03h size %0d gave %s, expected ERROR", register_what,
                            register_write ? "write" : "read", register_addr, register_size,
                            ahb.status_name(status)));
          if (value !== 32'h0)
            error($sformatf("%s: erroneous read returned %08h", register_what, value));
        end
      endcase
      register_value = value;
      register_pending = 1'b0;
    end
  end

  task automatic register_access(register_kind_t kind, bit write, logic [11:0] addr, logic [31:0] data,
                                 logic [31:0] mask, logic [2:0] size, string what, output logic [31:0] value);
    register_lock.get(1);
    register_kind = kind;
    register_write = write;
    register_addr = addr;
    register_data = data;
    register_mask = mask;
    register_size = size;
    register_what = what;
    register_pending = 1'b1;
    wait (!register_pending);
    value = register_value;
    register_lock.put(1);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    register_access(REG_WRITE, 1'b1, addr, data, 32'h0, 3'd2, "", unused);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    register_access(REG_READ, 1'b0, addr, 32'h0, 32'h0, 3'd2, "", data);
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] unused;
    register_access(REG_EXPECT, 1'b0, addr, expected, mask, 3'd2, what, unused);
  endtask

  task automatic expect_error(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size, string what);
    logic [31:0] unused;
    register_access(REG_EXPECT_ERROR, write, addr, wdata, 32'h0, size, what, unused);
  endtask

  // Every writable register against what the bench wrote
  task automatic check_config(string what);
    foreach (shadow[addr])
      reg_expect(addr, shadow[addr], 32'hFFFF_FFFF, what);
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int limit_cycles, string what,
                             output longint seen);
    logic [31:0] status;
    longint limit = cycle + limit_cycles;
    seen = -1;
    do begin
      reg_read(REG_STATUS, status);
      if ((status & mask) == value) begin
        seen = cycle;
        return;
      end
    end while (cycle < limit);
    error($sformatf("%s: STATUS %08h, waited %0d cycles for %08h under %08h", what, status, limit_cycles,
                    value, mask));
  endtask

  task automatic apply_regs(string name, int from_lane, int to_lane);
    int fd;
    string line;
    logic [11:0] addr;
    logic [31:0] data;
    fd = $fopen({CASES, "/", name, "/regs.txt"}, "r");
    if (fd == 0) begin
      error($sformatf("no %s/regs.txt", name));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "%h %h", addr, data) != 2)
        continue;
      if (from_lane >= 0) begin
        if (addr >= lane_reg(from_lane, 12'h0) && addr < lane_reg(from_lane + 1, 12'h0))
          addr = addr - lane_reg(from_lane, 12'h0) + lane_reg(to_lane, 12'h0);
        else if (addr >= 12'h100)
          continue;
      end
      reg_write(addr, data);
    end
    $fclose(fd);
  endtask

  // Vectors

  // A fed block either has the next expected result of its lane or none
  typedef enum int {EXPECT, NONE} outcome_t;

  typedef struct {
    int       base;
    int       period;
    longint   start;
    outcome_t outcome;
    int       tag;
  } block_t;

  typedef struct {
    longint      close;
    logic [63:0] expected;
    int          tag;
  } pending_t;

  typedef struct {
    bit          novalid;
    int          lane;
    logic [63:0] expected;
    int          decision;
    longint      due;
  } job_t;

  logic [47:0] samples [LANES][LANE_SAMPLES];
  logic [95:0] spectra [LANES][512];
  logic [63:0] exp_q [LANES][$];
  block_t      feed_q [LANES][$];
  pending_t    pending_q [LANES][$];
  job_t        job_q [$];

  logic [48:0] sample_file [LANE_SAMPLES];
  logic [64:0] exp_file [MAX_BLOCKS];
  logic [96:0] spectrum_file [512];

  function automatic bit case_file(string path);
    int fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // Load one lane of a case. Entries keep a sentinel bit until $readmemh fills
  // them, which counts the lines.
  task automatic load_lane(string name, int file_lane, int lane, int base, output int blocks);
    string stem = $sformatf("%s/%s/lane%0d", CASES, name, file_lane);
    int count = 0;

    blocks = 0;
    if (!case_file({stem, ".smp"}) || !case_file({stem, ".exp"})) begin
      error($sformatf("case %s lane %0d is missing", name, file_lane));
      return;
    end
    foreach (sample_file[n])
      sample_file[n] = {1'b1, 48'h0};
    $readmemh({stem, ".smp"}, sample_file);
    while (count < LANE_SAMPLES - base && sample_file[count][48] == 1'b0) begin
      samples[lane][base + count] = sample_file[count][47:0];
      count++;
    end
    foreach (exp_file[n])
      exp_file[n] = {1'b1, 64'h0};
    $readmemh({stem, ".exp"}, exp_file);
    while (blocks < MAX_BLOCKS && exp_file[blocks][64] == 1'b0) begin
      exp_q[lane].push_back(exp_file[blocks][63:0]);
      blocks++;
    end
    if (count % 512 != 0 || count < blocks * 512)
      error($sformatf("%s lane %0d: %0d samples for %0d results", name, file_lane, count, blocks));
    if (case_file({stem, ".spc"})) begin
      foreach (spectrum_file[n])
        spectrum_file[n] = {1'b1, 96'h0};
      $readmemh({stem, ".spc"}, spectrum_file);
      for (int n = 0; n < 512; n++) begin
        if (spectrum_file[n][96])
          error($sformatf("%s lane %0d: short spectrum file", name, file_lane));
        spectra[lane][n] = spectrum_file[n][95:0];
      end
    end
    note($sformatf("case %s lane %0d: %0d blocks on lane %0d", name, file_lane, blocks, lane));
  endtask

  // Result bookkeeping

  bit          watch_codes = 1'b0;
  int          reset_cycles = 0;
  logic [5:0]  last_atten [LANES];
  logic [3:0]  last_step [LANES];
  int          decision_count [LANES];
  longint      decision_cycle [LANES];
  logic [24:0] last_margin_field [LANES];
  longint      worst_latency = 0;
  int          decisions_total = 0;

  // Stream drivers

  bit     feed_busy [LANES];
  block_t feed_block [LANES];
  int     feed_index [LANES];
  longint chain_close [LANES];
  longint longest_interval [LANES];

  initial
    for (int lane = 0; lane < LANES; lane++) begin
      chain_close[lane] = -1;
      longest_interval[lane] = 0;
    end

  function automatic longint sample_offset(int index, int period);
    return longint'(index) * period / 512;
  endfunction

  task automatic close_block(int lane, longint close);
    block_t block = feed_block[lane];
    logic [63:0] expected;

    if (block.outcome != EXPECT) begin
      chain_close[lane] = -1;
      served_unknown_until = close + LATENCY_LIMIT;
      return;
    end
    if (chain_close[lane] >= 0 && close - chain_close[lane] > longest_interval[lane])
      longest_interval[lane] = close - chain_close[lane];
    chain_close[lane] = close;
    if (exp_q[lane].size() == 0) begin
      error($sformatf("lane %0d: block %0d closed with no expected result left", lane, block.tag));
      return;
    end
    expected = exp_q[lane].pop_front();
    if (expected[63]) begin
      served_unknown_until = close + LATENCY_LIMIT;
      job_q.push_back('{1'b1, lane, expected, decision_count[lane], close + NOVALID_CHECK_DELAY});
    end else begin
      pending_q[lane].push_back('{close, expected, block.tag});
    end
  endtask

  // Samples are driven in mid-cycle and enter the input registers at edge cycle
  always @(negedge clk) begin
    logic [47:0] word;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!feed_busy[lane] && feed_q[lane].size() > 0 && feed_q[lane][0].start <= cycle) begin
        feed_block[lane] = feed_q[lane].pop_front();
        feed_busy[lane] = 1'b1;
        feed_index[lane] = 0;
        if (feed_block[lane].start < cycle)
          error($sformatf("lane %0d: block %0d starts %0d cycles late", lane, feed_block[lane].tag,
                          cycle - feed_block[lane].start));
        feed_block[lane].start = cycle;
      end
      if (feed_busy[lane] && cycle == feed_block[lane].start
                                     + sample_offset(feed_index[lane], feed_block[lane].period)) begin
        word = samples[lane][feed_block[lane].base + feed_index[lane]];
        can_valid[lane] = 1'b1;
        can_ref_i[12*lane +: 12] = word[47:36];
        can_ref_q[12*lane +: 12] = word[35:24];
        can_res_i[12*lane +: 12] = word[23:12];
        can_res_q[12*lane +: 12] = word[11:0];
        feed_index[lane]++;
        if (feed_index[lane] == 512) begin
          feed_busy[lane] = 1'b0;
          close_block(lane, cycle);
        end
      end else begin
        can_valid[lane] = 1'b0;
      end
    end
  end

  // Blocks back to back from a sample index, the first at cycle start
  task automatic feed(int lane, int first_block, int count, longint start, int period, outcome_t outcome);
    for (int n = 0; n < count; n++)
      feed_q[lane].push_back('{(first_block + n) * 512, period, start + longint'(n) * period, outcome,
                              first_block + n});
  endtask

  task automatic stop_feeds();
    for (int lane = 0; lane < LANES; lane++) begin
      feed_q[lane].delete();
      feed_busy[lane] = 1'b0;
      chain_close[lane] = -1;
    end
  endtask

  // Code outputs

  // Checked in mid-cycle, where the codes hold what the last edge registered
  always @(negedge clk) begin
    logic [5:0] atten;
    logic [3:0] step;
    pending_t entry;
    longint latency;

    if (rst_n !== 1'b1)
      reset_cycles++;
    else
      reset_cycles = 0;

    for (int lane = 0; lane < LANES; lane++) begin
      atten = code_atten[6*lane +: 6];
      step = code_step[4*lane +: 4];

      if (reset_cycles >= 2) begin
        if (atten !== 6'd63 || step !== 4'd15 || code_valid[lane] !== 1'b0)
          error($sformatf("lane %0d in core reset: atten %0d step %0d code_valid %b", lane, atten, step,
                          code_valid[lane]));
        last_atten[lane] = 6'd63;
        last_step[lane] = 4'd15;
      end else if (watch_codes && reset_cycles == 0) begin
        if (code_valid[lane] === 1'b1) begin
          decision_count[lane]++;
          decisions_total++;
          decision_cycle[lane] = cycle - 1;
          if (pending_q[lane].size() == 0) begin
            error($sformatf("lane %0d: code_valid with no decision expected", lane));
          end else begin
            entry = pending_q[lane].pop_front();
            latency = cycle - 1 - entry.close;
            if (latency < 2560)
              error($sformatf("lane %0d block %0d: code_valid %0d cycles after its close", lane, entry.tag,
                              latency));
            if (latency > LATENCY_LIMIT)
              error($sformatf("lane %0d block %0d: latency %0d cycles", lane, entry.tag, latency));
            if (latency > worst_latency)
              worst_latency = latency;
            if (atten !== entry.expected[29:24] || step !== entry.expected[19:16])
              error($sformatf("lane %0d block %0d: codes atten %0d step %0d, expected %0d %0d", lane,
                              entry.tag, atten, step, entry.expected[29:24], entry.expected[19:16]));
            check_order(lane, entry.close);
            last_margin_field[lane] = {entry.expected[56:48], entry.expected[47:32]};
            job_q.push_back('{1'b0, lane, entry.expected, decision_count[lane], cycle + 16});
          end
        end else if (code_valid[lane] !== 1'b0) begin
          error($sformatf("lane %0d: code_valid %b", lane, code_valid[lane]));
        end else if (atten !== last_atten[lane] || step !== last_step[lane]) begin
          error($sformatf("lane %0d: codes changed to %0d %0d without code_valid", lane, atten, step));
        end
        last_atten[lane] = atten;
        last_step[lane] = step;
      end
    end
  end

  // Of the lanes whose blocks closed together, the first served is the next
  // after the lane served last
  task automatic check_order(int lane, longint close);
    int first = -1;
    bit together = 1'b0;
    if (served_unknown_until < served_seen) begin
      for (int step = 1; step <= LANES && first < 0; step++) begin
        int other = (served_last + step) % LANES;
        if (other == lane)
          first = lane;
        else if (pending_q[other].size() > 0 && pending_q[other][0].close == close)
          first = other;
      end
      for (int other = 0; other < LANES; other++)
        together |= other != lane && pending_q[other].size() > 0 && pending_q[other][0].close == close;
      if (together) begin
        order_checks++;
        if (first != lane)
          error($sformatf("lane %0d decided first of the lanes closing at %0d, expected lane %0d after lane %0d",
                          lane, close, first, served_last));
      end
    end
    served_last = lane;
    served_seen = cycle;
  endtask

  task automatic clear_expectations();
    for (int lane = 0; lane < LANES; lane++) begin
      exp_q[lane].delete();
      pending_q[lane].delete();
      decision_count[lane] = 0;
      last_margin_field[lane] = 25'h0;
    end
    job_q.delete();
  endtask

  // Register checks after each result

  bit alarm_irq_lane_valid = 1'b0;
  int alarm_irq_lane = 0;
  bit alarm_unknown [LANES];
  bit job_active = 1'b0;

  task automatic decision_job(job_t job);
    logic [31:0] value;
    int lane = job.lane;
    logic [15:0] margin = job.expected[47:32];
    logic [5:0] atten = job.expected[29:24];
    int gain_code = nom_gain[lane] > int'(atten) ? nom_gain[lane] - int'(atten) : 0;
    bit alarm = $signed(margin) < alarm_level[lane];

    if (decision_count[lane] != job.decision) begin
      alarm_unknown[lane] = 1'b1;
      return;
    end
    reg_read(lane_reg(lane, MARGIN), value);
    if (decision_count[lane] == job.decision && value !== {7'b0, job.expected[56:48], margin})
      error($sformatf("lane %0d: MARGIN %08h after decision %0d, expected margin %0d bin %0d", lane, value,
                      job.decision, $signed(margin), job.expected[56:48]));
    reg_read(lane_reg(lane, GAIN), value);
    if (decision_count[lane] == job.decision
        && value !== {8'b0, 8'(gain_code), 4'b0, job.expected[19:16], 2'b0, atten})
      error($sformatf("lane %0d: GAIN %08h after decision %0d, expected code %0d step %0d atten %0d", lane,
                      value, job.decision, gain_code, job.expected[19:16], atten));
    reg_read(lane_reg(lane, DECISIONS), value);
    if (decision_count[lane] == job.decision && value !== 32'(job.decision % 65536))
      error($sformatf("lane %0d: DECISIONS %0d, expected %0d", lane, value, job.decision));
    reg_read(REG_IRQ_STATUS, value);
    if (!alarm_unknown[lane] && value[lane] !== alarm)
      error($sformatf("lane %0d: IRQ_STATUS %08h after a margin of %0d with ALARM_LEVEL %0d", lane, value,
                      $signed(margin), alarm_level[lane]));
    if (alarm_irq_lane_valid && alarm_irq_lane == lane && value[lane]) begin
      wait_hclk(5);
      if (irq !== 1'b1)
        error($sformatf("lane %0d: alarm set and enabled, irq %b", lane, irq));
    end
    if (value[lane] || alarm_unknown[lane])
      reg_write(REG_IRQ_STATUS, 32'(1) << lane);
    if (alarm_irq_lane_valid && alarm_irq_lane == lane && value[lane]) begin
      wait_hclk(6);
      if (irq !== 1'b0)
        error($sformatf("lane %0d: alarm cleared, irq %b", lane, irq));
    end
    alarm_unknown[lane] = 1'b0;
  endtask

  task automatic novalid_job(job_t job);
    logic [31:0] value;
    int lane = job.lane;
    reg_read(lane_reg(lane, MARGIN), value);
    if (decision_count[lane] != job.decision)
      error($sformatf("lane %0d: a decision followed a block with no qualifying bin", lane));
    else if (value !== {1'b1, 6'b0, last_margin_field[lane]})
      error($sformatf("lane %0d: MARGIN %08h after a block with no qualifying bin, expected %08h", lane,
                      value, {1'b1, 6'b0, last_margin_field[lane]}));
    reg_read(lane_reg(lane, DECISIONS), value);
    if (value !== 32'(job.decision % 65536))
      error($sformatf("lane %0d: DECISIONS %0d after a block with no qualifying bin, expected %0d", lane,
                      value, job.decision));
  endtask

  task automatic result_checker();
    forever begin
      int chosen = -1;
      repeat (8) @(posedge clk);
      foreach (job_q[n])
        if (job_q[n].due <= cycle && (chosen < 0 || job_q[n].due < job_q[chosen].due))
          chosen = n;
      if (chosen >= 0) begin
        job_t job = job_q[chosen];
        job_q.delete(chosen);
        job_active = 1'b1;
        if (job.novalid)
          novalid_job(job);
        else
          decision_job(job);
        job_active = 1'b0;
      end
    end
  endtask

  // Wait until every fed block has had its result
  task automatic wait_results(int limit_cycles);
    longint limit = cycle + limit_cycles;
    bit busy;
    do begin
      wait_cycles(64);
      busy = job_active || job_q.size() > 0;
      for (int lane = 0; lane < LANES; lane++)
        busy |= feed_busy[lane] || feed_q[lane].size() > 0 || pending_q[lane].size() > 0;
    end while (busy && cycle < limit);
    if (busy)
      for (int lane = 0; lane < LANES; lane++) begin
        if (pending_q[lane].size() > 0)
          error($sformatf("lane %0d: block %0d got no decision", lane, pending_q[lane][0].tag));
        if (feed_busy[lane] || feed_q[lane].size() > 0)
          error($sformatf("lane %0d: stream still running after %0d cycles", lane, limit_cycles));
      end
  endtask

  task automatic print_figures();
    real lowest = 0.0;
    bit any = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      if (longest_interval[lane] > 0) begin
        real rate = 512.0 * 1000.0 / (real'(longest_interval[lane]) * period_ns);
        if (!any || rate < lowest)
          lowest = rate;
        any = 1'b1;
      end
    $display("FIGURE lane_msps %0.6f", any ? lowest : 0.0);
    $display("FIGURE latency_cycles %0d", worst_latency);
  endtask

  // Read-back of one bin

  task automatic readback(int lane, int bin, output logic [95:0] word, output longint done);
    logic [31:0] sxx;
    logic [31:0] low;
    logic [31:0] high;
    reg_write(REG_RB_CTRL, (32'(lane) << 12) | 32'(bin));
    wait_status(32'h800, 32'h0, 20000, $sformatf("read-back lane %0d bin %0d", lane, bin), done);
    reg_read(REG_RB_SXX, sxx);
    reg_read(REG_RB_SXY_LO, low);
    reg_read(REG_RB_SXY_HI, high);
    word = {sxx, high, low};
  endtask

  task automatic check_spectrum(int lane, int bin);
    logic [95:0] word;
    longint done;
    readback(lane, bin, word, done);
    if (word !== spectra[lane][bin])
      error($sformatf("lane %0d bin %0d: read back %024h, expected %024h", lane, bin, word,
                      spectra[lane][bin]));
  endtask

  // Resets

  // Both resets from power-up. Nothing is judged until they have acted.
  task automatic start(real length_ns);
    #1.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(length_ns);
    fork
      begin
        @(posedge clk);
        rst_n <= #1 1'b1;
      end
      begin
        @(posedge hclk);
        hresetn <= #1 1'b1;
      end
    join
    shadow_reset();
    clear_expectations();
    for (int lane = 0; lane < LANES; lane++) begin
      last_atten[lane] = 6'd63;
      last_step[lane] = 4'd15;
      chain_close[lane] = -1;
    end
    watch_codes = 1'b1;
    ahb.monitor_on = 1'b1;
    wait_cycles(8);
  endtask

  // Shared steps of the runs

  function automatic longint slot_close(longint grid, int slot);
    return grid + longint'(slot) * RATED_PERIOD + sample_offset(511, RATED_PERIOD);
  endfunction

  task automatic load_case(string name, int mask, output int blocks);
    int count;
    blocks = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane]) begin
        load_lane(name, lane, lane, 0, count);
        blocks = count;
      end
    apply_regs(name, -1, -1);
  endtask

  task automatic access_sequence(input bit write[$], input logic [11:0] addr[$], input logic [31:0] wdata[$],
                                 input logic [1:0] trans[$], output logic [31:0] rdata[$]);
    logic [31:0] unused;
    int status;
    bus_lock.get(1);
    pipe_write = write;
    pipe_addr = addr;
    pipe_wdata = wdata;
    pipe_trans = trans;
    bus_operation(BUS_PIPELINED, 1'b0, 12'h0, 32'h0, 3'd2, 0, unused, status);
    rdata = pipe_rdata;
    bus_lock.put(1);
    foreach (write[n])
      if (write[n])
        shadow_write(addr[n], wdata[n]);
  endtask

  // A disable ends the lane's stream, so the rate figure restarts after it
  task automatic disable_lane(int lane);
    reg_write(REG_LANE_EN, shadow[REG_LANE_EN] & ~(32'(1) << lane));
    chain_close[lane] = -1;
  endtask

  task automatic wait_decisions(int lane, int count, int limit_cycles, string what);
    longint limit = cycle + limit_cycles;
    while (decision_count[lane] < count && cycle < limit)
      wait_cycles(16);
    if (decision_count[lane] < count)
      error($sformatf("%s: lane %0d has %0d decisions, expected %0d", what, lane, decision_count[lane], count));
  endtask

  // Every register at its reset value and the codes at 63 and 15
  task automatic check_reset_state(string what, bit every_lane);
    shadow_reset();
    for (int lane = 0; lane < LANES; lane++)
      if (code_atten[6*lane +: 6] !== 6'd63 || code_step[4*lane +: 4] !== 4'd15)
        error($sformatf("%s: lane %0d codes %0d %0d", what, lane, code_atten[6*lane +: 6], code_step[4*lane +: 4]));
    for (int addr = 0; addr < 'h30; addr += 4)
      if (mapped(12'(addr)))
        reg_expect(12'(addr), reset_value(12'(addr)), 32'hFFFF_FFFF, what);
    for (int lane = 0; lane < LANES; lane++)
      if (every_lane || lane == 0 || lane == LANES - 1)
        for (int offset = 0; offset < 'h40; offset += 4)
          if (mapped(lane_reg(lane, 12'(offset))))
            reg_expect(lane_reg(lane, 12'(offset)), reset_value(lane_reg(lane, 12'(offset))), 32'hFFFF_FFFF, what);
  endtask

  // Runs

  task automatic run_workload();
    int blocks;
    longint first;
    start(200.0);
    load_case("workload", 'hF, blocks);
    reg_write(REG_IRQ_ENABLE, 32'h0FF);
    reg_write(REG_LANE_EN, STATUS_IDLE);
    first = cycle + 64;
    for (int lane = 0; lane < LANES; lane++)
      feed(lane, 0, blocks, first, RATED_PERIOD, EXPECT);
    wait_cycles(RATED_PERIOD + 2000);
    reg_expect(REG_STATUS, 32'h0, 32'hF00 | STATUS_IDLE, "every lane running");
    wait_results(blocks * RATED_PERIOD + 8000);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h0F0, "overruns in the workload");
    for (int lane = 0; lane < LANES; lane++)
      for (int n = 0; n < 3; n++)
        check_spectrum(lane, (37 + 160 * n + 53 * lane) % 512);
    print_figures();
  endtask

  task automatic run_one_lane();
    int blocks;
    start(200.0);
    load_case("workload", 'h1, blocks);
    reg_write(REG_IRQ_ENABLE, 32'h0FF);
    reg_write(REG_LANE_EN, 32'h1);
    feed(0, 0, blocks, cycle + 64, RATED_PERIOD, EXPECT);
    wait_cycles(RATED_PERIOD + 2000);
    reg_expect(REG_STATUS, STATUS_IDLE & ~32'h1, 32'hF00 | STATUS_IDLE, "lane 0 alone");
    wait_results(blocks * RATED_PERIOD + 8000);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h0F0, "overruns with lane 0 alone");
    for (int n = 0; n < 6; n++)
      check_spectrum(0, (11 + 97 * n) % 512);
    print_figures();
  endtask

  // The outer lane of each bus alone, so its bursts and results pass the ports
  // of disabled lanes. With two lanes this leaves lane 1 alone on its bus.
  task automatic run_lanes03();
    int blocks;
    int mask = LANES > 2 ? 1 | (1 << (LANES - 1)) : 2;
    longint first;
    start(200.0);
    load_case("workload", mask, blocks);
    reg_write(REG_IRQ_ENABLE, 32'h0FF);
    reg_write(REG_LANE_EN, 32'(mask));
    first = cycle + 64;
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane])
        feed(lane, 0, blocks, first, RATED_PERIOD, EXPECT);
    wait_cycles(RATED_PERIOD + 2000);
    reg_expect(REG_STATUS, STATUS_IDLE & ~32'(mask), 32'hF00 | STATUS_IDLE, "outer lanes alone");
    wait_results(blocks * RATED_PERIOD + 8000);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h0F0, "overruns with the outer lanes alone");
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane])
        for (int n = 0; n < 3; n++)
          check_spectrum(lane, (29 + 170 * n + 54 * lane) % 512);
    print_figures();
  endtask

  // Lanes off and a steady stream of register traffic
  task automatic run_idle();
    longint finish;
    bit write[$];
    logic [11:0] addr[$];
    logic [31:0] wdata[$];
    logic [1:0] trans[$];
    logic [31:0] rdata[$];

    start(200.0);
    finish = cycle + 9000;
    while (cycle < finish) begin
      int lane = $urandom_range(LANES - 1);
      logic [11:0] target = lane_reg(lane, 12'(4 * $urandom_range(6)));
      logic [31:0] value = $urandom;
      write = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      addr = '{target, target, REG_STATUS, lane_reg(lane, GAIN), lane_reg(lane, MARGIN), lane_reg(lane, DECISIONS)};
      wdata = '{value, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
      trans = '{2'b10, 2'b10, 2'b10, 2'b10, 2'b10, 2'b10};
      access_sequence(write, addr, wdata, trans, rdata);
      if (rdata[1] !== (value & rw_mask(target)))
        error($sformatf("idle: %03h reads %08h after writing %08h", target, rdata[1], value));
      if (rdata[2] !== STATUS_IDLE || rdata[3] !== GAIN_RESET || rdata[4] !== 32'h0 || rdata[5] !== 32'h0)
        error($sformatf("idle lane %0d: STATUS %08h GAIN %08h MARGIN %08h DECISIONS %08h", lane, rdata[2],
                        rdata[3], rdata[4], rdata[5]));
    end
    check_config("idle");
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "idle");
  endtask

  task automatic run_regs();
    logic [31:0] value;
    logic [31:0] saved;
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0, 32'h5A5A_5A5A, 32'hA5A5_A5A5};
    logic [11:0] unmapped [$];
    logic [11:0] readonly [$];
    logic [11:0] writable [$];
    bit write[$];
    logic [11:0] addr[$];
    logic [31:0] wdata[$];
    logic [1:0] trans[$];
    logic [31:0] rdata[$];
    longint seen;
    int status;

    start(200.0);

    // Reset values
    check_reset_state("reset value", 1'b1);
    reg_expect(REG_BIST_CTRL, 32'h0, 32'hFFFF_FFFF, "reset value");

    // Unmapped addresses read 0 and ignore writes
    unmapped = '{12'h01C, 12'h030, 12'h03C, 12'h040, 12'h0FC, 12'h200, 12'h23C, 12'h400, 12'h800, 12'hFFC};
    for (int lane = LANES; lane < 4; lane++)
      for (int offset = 0; offset < 'h40; offset += 12)
        unmapped.push_back(lane_reg(lane, 12'(offset)));
    for (int lane = 0; lane < LANES; lane++) begin
      unmapped.push_back(lane_reg(lane, 12'h1C));
      unmapped.push_back(lane_reg(lane, 12'h2C));
      unmapped.push_back(lane_reg(lane, 12'h3C));
    end
    foreach (unmapped[n]) begin
      reg_expect(unmapped[n], 32'h0, 32'hFFFF_FFFF, "unmapped");
      reg_write(unmapped[n], 32'hFFFF_FFFF);
      reg_expect(unmapped[n], 32'h0, 32'hFFFF_FFFF, "unmapped after a write");
    end
    check_config("after writes to unmapped addresses");

    // Read-write fields
    foreach (shadow[key])
      if (key != REG_LANE_EN)
        writable.push_back(key);
    foreach (writable[n]) begin
      saved = shadow[writable[n]];
      foreach (patterns[p]) begin
        reg_write(writable[n], patterns[p]);
        reg_expect(writable[n], patterns[p] & rw_mask(writable[n]), 32'hFFFF_FFFF, "read-write field");
      end
      reg_write(writable[n], saved);
    end
    reg_write(REG_LANE_EN, 32'hFFFF_FFFF);
    reg_expect(REG_LANE_EN, STATUS_IDLE, 32'hFFFF_FFFF, "LANE_EN field");
    wait_status(STATUS_IDLE, 32'h0, 300, "every lane enabled", seen);
    reg_write(REG_LANE_EN, 32'h0);
    wait_status(STATUS_IDLE, STATUS_IDLE, 2000, "every lane disabled", seen);
    reg_write(REG_RB_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_RB_CTRL, 32'h31FF, 32'hFFFF_FFFF, "RB_CTRL field");
    wait_status(32'h800, 32'h0, 300, "read-back of an idle lane", seen);
    reg_write(REG_RB_CTRL, 32'h0);
    reg_expect(REG_RB_CTRL, 32'h0, 32'hFFFF_FFFF, "RB_CTRL field");
    wait_status(32'h800, 32'h0, 300, "read-back of an idle lane", seen);

    // Read-only registers ignore writes
    readonly = '{REG_ID, REG_STATUS, REG_BIST_RESULT, REG_RB_SXX, REG_RB_SXY_LO, REG_RB_SXY_HI};
    for (int lane = 0; lane < LANES; lane++) begin
      readonly.push_back(lane_reg(lane, MARGIN));
      readonly.push_back(lane_reg(lane, GAIN));
      readonly.push_back(lane_reg(lane, DECISIONS));
    end
    foreach (readonly[n]) begin
      reg_read(readonly[n], saved);
      reg_write(readonly[n], ~saved);
      reg_expect(readonly[n], saved, 32'hFFFF_FFFF, "read-only register");
    end

    // W1S start and W1C status, with BIST as the source
    reg_write(REG_BIST_CTRL, 32'hFFFF_FFFE);
    wait_hclk(10);
    reg_expect(REG_STATUS, STATUS_IDLE, 32'hFFFF_FFFF, "BIST_CTRL written with bit 0 clear");
    reg_write(REG_IRQ_ENABLE, 32'h200);
    reg_write(REG_BIST_CTRL, 32'h1);
    reg_expect(REG_BIST_CTRL, 32'h0, 32'hFFFF_FFFF, "BIST_CTRL reads 0");
    reg_expect(REG_STATUS, 32'h100, 32'hF00, "BIST started");
    if (irq !== 1'b0)
      error("irq set with no enabled event");
    reg_write(REG_LANE_EN, 32'h6 & STATUS_IDLE);
    reg_expect(REG_LANE_EN, 32'h6 & STATUS_IDLE, 32'hFFFF_FFFF, "LANE_EN written during BIST");
    reg_expect(REG_IRQ_STATUS, 32'h200, 32'hFFFF_FFFF, "LANE_EN written during BIST");
    wait_hclk(5);
    if (irq !== 1'b1)
      error("IRQ_STATUS[9] set and enabled, irq low");
    reg_write(REG_IRQ_STATUS, 32'h0);
    reg_expect(REG_IRQ_STATUS, 32'h200, 32'hFFFF_FFFF, "IRQ_STATUS after writing 0");
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FDFF);
    reg_expect(REG_IRQ_STATUS, 32'h200, 32'hFFFF_FFFF, "IRQ_STATUS after writing 1 to the other bits");
    reg_write(REG_IRQ_STATUS, 32'h200);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after clearing bit 9");
    wait_hclk(5);
    if (irq !== 1'b0)
      error("IRQ_STATUS cleared, irq high");
    reg_write(REG_LANE_EN, 32'h0);
    reg_write(REG_BIST_CTRL, 32'h1);
    wait_status(32'h100, 32'h0, 12000, "end of BIST", seen);
    reg_expect(REG_BIST_RESULT, 32'h0, 32'hFFFF_FFFF, "BIST_RESULT");
    reg_expect(REG_STATUS, 32'h200 | STATUS_IDLE, 32'hFFFF_FFFF, "STATUS after BIST");
    reg_expect(REG_IRQ_STATUS, 32'h300, 32'hFFFF_FFFF, "IRQ_STATUS after BIST");
    reg_write(REG_IRQ_STATUS, 32'h100);
    reg_expect(REG_IRQ_STATUS, 32'h200, 32'hFFFF_FFFF, "IRQ_STATUS after clearing bit 8");
    reg_write(REG_IRQ_STATUS, 32'h200);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after clearing bit 9");
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // ERROR responses
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        expect_error(1'b0, REG_ID, 32'h0, 3'(size), "hsize");
        expect_error(1'b1, lane_reg(0, NOM_GAIN), 32'hA5, 3'(size), "hsize");
      end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1'b0, REG_ID + 12'(offset), 32'h0, 3'd2, "unaligned");
      expect_error(1'b1, lane_reg(0, NOM_GAIN) + 12'(offset), 32'h5A, 3'd2, "unaligned");
      expect_error(1'b1, lane_reg(1, POWER_FLOOR) + 12'(offset), 32'h1234_5678, 3'd2, "unaligned");
    end
    expect_error(1'b0, 12'h031, 32'h0, 3'd2, "unaligned and unmapped");
    check_config("after ERROR responses");

    // Back-to-back transfers
    write = '{1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
    addr = '{lane_reg(0, NOM_GAIN), lane_reg(0, NOM_GAIN), lane_reg(1, NOM_GAIN), lane_reg(0, MARGIN_LOW),
             lane_reg(1, NOM_GAIN), lane_reg(0, MARGIN_LOW), REG_ID, lane_reg(1, AVG_SHIFT), lane_reg(1, AVG_SHIFT)};
    wdata = '{32'h12, 32'h0, 32'h34, 32'h56, 32'h0, 32'h0, 32'h0, 32'h5, 32'h0};
    trans = '{2'b10, 2'b10, 2'b10, 2'b10, 2'b10, 2'b10, 2'b10, 2'b10, 2'b10};
    access_sequence(write, addr, wdata, trans, rdata);
    if (rdata[1] !== 32'h12 || rdata[4] !== 32'h34 || rdata[5] !== 32'h56 || rdata[6] !== ID_VALUE
        || rdata[8] !== 32'h5)
      error($sformatf("back-to-back reads %08h %08h %08h %08h %08h", rdata[1], rdata[4], rdata[5], rdata[6],
                      rdata[8]));
    write = '{1'b1, 1'b1, 1'b1, 1'b1};
    addr = '{lane_reg(LANES - 1, MARGIN_LOW), lane_reg(LANES - 1, MARGIN_HIGH), lane_reg(LANES - 1, ALARM_LEVEL),
             lane_reg(LANES - 1, ATTACK)};
    wdata = '{32'h0111, 32'h0222, 32'h0333, 32'h0005_0607};
    trans = '{2'b10, 2'b11, 2'b11, 2'b11};
    access_sequence(write, addr, wdata, trans, rdata);
    write = '{1'b0, 1'b0, 1'b0, 1'b0};
    access_sequence(write, addr, wdata, trans, rdata);
    foreach (rdata[n])
      if (rdata[n] !== wdata[n])
        error($sformatf("burst read %03h: %08h, expected %08h", addr[n], rdata[n], wdata[n]));

    // hready held low by the interconnect
    bus_lock.get(1);
    saved = shadow[lane_reg(LANES - 1, NOM_GAIN)];
    bus_operation(BUS_STALLED, 1'b1, lane_reg(LANES - 1, NOM_GAIN), 32'h77, 3'd2, -4, value, status);
    bus_operation(BUS_STALLED, 1'b0, REG_ID, 32'h0, 3'd2, 3, value, status);
    if (status != OKAY || value !== ID_VALUE)
      error($sformatf("read after hready low: %s %08h", ahb.status_name(status), value));
    bus_operation(BUS_STALLED, 1'b1, lane_reg(LANES - 1, AVG_SHIFT), 32'h6, 3'd2, 5, value, status);
    if (status != OKAY)
      error($sformatf("write after hready low: %s", ahb.status_name(status)));
    bus_operation(BUS_IDLE_SELECTED, 1'b0, 12'h0, 32'h0, 3'd2, 0, value, status);
    bus_operation(BUS_IDLE_SELECTED, 1'b0, 12'h0, 32'h0, 3'd2, 1, value, status);
    bus_lock.put(1);
    shadow_write(lane_reg(LANES - 1, AVG_SHIFT), 32'h6);
    reg_expect(lane_reg(LANES - 1, NOM_GAIN), saved, 32'hFFFF_FFFF, "address phase withdrawn while hready was low");
    check_config("after the hready and idle tests");
  endtask

  task automatic run_mbist();
    longint written;
    longint duration;
    longint seen;

    start(200.0);
    reg_write(REG_IRQ_ENABLE, 32'h100);

    // Refused while a lane is enabled
    reg_write(REG_LANE_EN, 32'h2);
    reg_write(REG_BIST_CTRL, 32'h1);
    reg_expect(REG_STATUS, 32'h400, 32'hF00, "BIST start with lane 1 enabled");
    reg_expect(REG_LANE_EN, 32'h2, 32'hFFFF_FFFF, "BIST start with lane 1 enabled");
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "BIST start with lane 1 enabled");
    reg_write(REG_LANE_EN, 32'h0);
    wait_status(STATUS_IDLE, STATUS_IDLE, 2000, "lane 1 disabled", seen);
    reg_expect(REG_STATUS, 32'h400, 32'hF00, "refused flag kept until a start is accepted");

    // Accepted start, then a read-back and a second start during it
    reg_write(REG_BIST_CTRL, 32'h1);
    written = cycle;
    reg_expect(REG_STATUS, 32'h100, 32'hF00, "BIST running");
    reg_write(REG_RB_CTRL, (32'(LANES - 1) << 12) | 32'h5);
    wait_cycles(2000);
    reg_write(REG_BIST_CTRL, 32'h1);
    reg_expect(REG_STATUS, 32'h900, 32'hF00, "read-back held during BIST");

    while (irq !== 1'b1 && cycle < written + 12000)
      @(posedge hclk);
    duration = cycle - written;
    note($sformatf("BIST took %0d cycles from its start write to irq", duration));
    if (irq !== 1'b1)
      error("no BIST interrupt");
    else if (duration < 10200 || duration > 10340)
      error($sformatf("BIST took %0d cycles", duration));
    reg_expect(REG_BIST_RESULT, 32'h0, 32'hFFFF_FFFF, "BIST_RESULT");
    reg_expect(REG_IRQ_STATUS, 32'h100, 32'hFFFF_FFFF, "IRQ_STATUS after BIST");
    wait_status(32'h800, 32'h0, 500, "read-back after BIST", seen);
    reg_expect(REG_STATUS, 32'h200 | STATUS_IDLE, 32'hFFFF_FFFF, "STATUS after BIST");
    reg_write(REG_IRQ_STATUS, 32'h100);
    wait_hclk(5);
    if (irq !== 1'b0)
      error("BIST interrupt cleared, irq high");
  endtask

  // Fabric reset of exactly 100 ns, then a read in the first hclk cycle
  task automatic fabric_reset_with_access(logic [11:0] addr, string what);
    logic [31:0] value;
    int status;
    bus_lock.get(1);
    @(posedge hclk);
    #0.94;
    hresetn = 1'b0;
    repeat (5) @(posedge hclk);
    hresetn <= #1 1'b1;
    ahb.check_waits = 1'b0;
    bus_operation(BUS_FROM_EDGE, 1'b0, addr, 32'h0, 3'd2, 0, value, status);
    ahb.check_waits = 1'b1;
    bus_lock.put(1);
    if (status != OKAY || value !== shadow[addr])
      error($sformatf("%s: first read after the fabric reset %s %08h, expected %08h", what,
                      ahb.status_name(status), value, shadow[addr]));
  endtask

  // A write to a 32-bit register, hit by a fabric reset at each point of its crossing
  task automatic fabric_reset_sweep();
    logic [11:0] target = lane_reg(LANES - 1, POWER_FLOOR);
    int kept = 0;
    int written = 0;
    for (int step = 0; step < 88; step++) begin
      logic [31:0] old_value = shadow[target];
      logic [31:0] new_value = ~old_value;
      logic [31:0] value;
      int status;
      bus_lock.get(1);
      fork
        bus_operation(BUS_TRANSFER, 1'b1, target, new_value, 3'd2, 0, value, status);
        begin
          repeat (2) @(posedge hclk);
          #(3.7 * step);
          hresetn = 1'b0;
          #100.0;
          hresetn = 1'b1;
        end
      join
      wait_hclk(2);
      bus_operation(BUS_TRANSFER, 1'b0, target, 32'h0, 3'd2, 0, value, status);
      bus_lock.put(1);
      if (status != OKAY)
        error($sformatf("fabric reset sweep step %0d: read %s", step, ahb.status_name(status)));
      else if (value === new_value)
        written++;
      else if (value === old_value)
        kept++;
      else
        error($sformatf("fabric reset sweep step %0d: %08h, neither %08h nor %08h", step, value, old_value,
                        new_value));
      shadow[target] = value;
    end
    note($sformatf("fabric reset sweep: %0d writes dropped, %0d completed", kept, written));
    if (kept == 0 || written == 0)
      error("fabric reset sweep did not span the crossing");
  endtask

  // Core reset in traffic: ERROR for the transfer in progress and for one inside it
  task automatic core_reset_with_transfers(real length_ns, logic [11:0] first_addr, string what);
    logic [31:0] value;
    int status;
    realtime asserted;
    bus_lock.get(1);
    fork
      bus_operation(BUS_TRANSFER, 1'b0, lane_reg(0, AVG_SHIFT), 32'h0, 3'd2, 0, value, status);
      begin
        repeat (4) @(posedge hclk);
        #1.3;
        rst_n = 1'b0;
        asserted = $realtime;
        stop_feeds();
        clear_expectations();
      end
    join
    if (status != ERROR)
      error($sformatf("%s: transfer in progress at the core reset ended %s", what, ahb.status_name(status)));
    if (length_ns > 200.0) begin
      bus_operation(BUS_TRANSFER, 1'b1, lane_reg(0, NOM_GAIN), 32'h11, 3'd2, 0, value, status);
      if (status != ERROR)
        error($sformatf("%s: transfer during the core reset ended %s", what, ahb.status_name(status)));
      if (ahb_hreadyout !== 1'b1)
        error($sformatf("%s: fabric side not ready during the core reset", what));
    end
    #(length_ns - ($realtime - asserted));
    @(posedge clk);
    rst_n <= #1 1'b1;
    shadow_reset();
    @(posedge hclk);
    ahb.check_waits = 1'b0;
    bus_operation(BUS_FROM_EDGE, 1'b0, first_addr, 32'h0, 3'd2, 0, value, status);
    ahb.check_waits = 1'b1;
    bus_lock.put(1);
    if (status != OKAY || value !== reset_value(first_addr))
      error($sformatf("%s: first read after the core reset %s %08h, expected %08h", what,
                      ahb.status_name(status), value, reset_value(first_addr)));
  endtask

  // A write hit by a core reset at each point of its crossing
  task automatic core_reset_sweep();
    logic [11:0] target = lane_reg(LANES - 1, POWER_FLOOR);
    int errors_seen = 0;
    for (int step = 0; step < 44; step++) begin
      logic [31:0] value;
      int status;
      realtime asserted;
      realtime finished;
      bus_lock.get(1);
      fork
        begin
          bus_operation(BUS_TRANSFER, 1'b1, target, 32'hC0DE_0000 | 32'(step), 3'd2, 0, value, status);
          finished = $realtime;
        end
        begin
          repeat (2) @(posedge hclk);
          #(7.3 * step);
          rst_n = 1'b0;
          asserted = $realtime;
        end
      join
      if (status == ERROR)
        errors_seen++;
      // The core reset reaches the fabric side through a synchronizer, so a
      // data phase that ends within two hclk cycles of it may still be OKAY.
      else if (status != OKAY || asserted < finished - 2 * 19.988)
        error($sformatf("core reset sweep step %0d: %s with the reset %0.1f ns ahead of the end", step,
                        ahb.status_name(status), finished - asserted));
      #(100.0 - ($realtime - asserted));
      @(posedge clk);
      rst_n <= #1 1'b1;
      wait_hclk(4);
      bus_operation(BUS_TRANSFER, 1'b0, target, 32'h0, 3'd2, 0, value, status);
      bus_lock.put(1);
      if (status != OKAY || value !== 32'h0)
        error($sformatf("core reset sweep step %0d: read %s %08h after the reset", step,
                        ahb.status_name(status), value));
    end
    shadow_reset();
    note($sformatf("core reset sweep: %0d of 44 writes answered ERROR", errors_seen));
    if (errors_seen == 0 || errors_seen == 44)
      error("core reset sweep did not span the crossing");
  endtask

  task automatic restart_lanes(string name, int mask, output int blocks);
    clear_expectations();
    load_case(name, mask, blocks);
    reg_write(REG_IRQ_ENABLE, 32'h0FF);
    reg_write(REG_LANE_EN, 32'(mask));
  endtask

  task automatic run_resets();
    int blocks;
    int outer = 1 | (1 << (LANES - 1));
    longint first;

    // Both resets together at the minimum length, from the power-up state
    start(100.0);
    check_reset_state("after both resets at 100 ns", 1'b1);

    // Fabric resets while lane 0 runs. The sweep writes a register of the idle last lane.
    restart_lanes("workload", 'h1, blocks);
    first = cycle + 64;
    feed(0, 0, 2, first, RATED_PERIOD, EXPECT);
    wait_until(first + 3000);
    fabric_reset_with_access(REG_LANE_EN, "fabric reset alone");
    check_config("after a fabric reset");
    fabric_reset_sweep();
    check_config("after the fabric reset sweep");
    wait_decisions(0, 1, int'(slot_close(first, 0) + 6500 - cycle), "decisions through fabric resets");

    // Core reset alone in mid-FFT
    wait_until(slot_close(first, 1) + 1300);
    core_reset_with_transfers(300.0, lane_reg(0, AVG_SHIFT), "core reset in traffic");
    check_reset_state("after a core reset in traffic", 1'b0);

    // Core reset at the minimum length in mid-FFT
    restart_lanes("workload", outer, blocks);
    first = cycle + 64;
    feed(0, 0, 1, first, RATED_PERIOD, NONE);
    feed(LANES - 1, 0, 1, first, RATED_PERIOD, NONE);
    wait_until(slot_close(first, 0) + 1300);
    core_reset_with_transfers(100.0, REG_STATUS, "core reset at 100 ns");
    check_reset_state("after a core reset at 100 ns", 1'b1);

    // The next block starts from the reset state
    restart_lanes("workload", outer, blocks);
    first = cycle + 64;
    feed(0, 0, 1, first, RATED_PERIOD, EXPECT);
    feed(LANES - 1, 0, 1, first, RATED_PERIOD, EXPECT);
    wait_results(RATED_PERIOD + 8000);
    reg_expect(lane_reg(0, DECISIONS), 32'h1, 32'hFFFF_FFFF, "first decision after the core reset");

    core_reset_sweep();
    check_reset_state("after the core reset sweep", 1'b0);
    print_figures();
  endtask

  // Lane 0 at one sample every 8 cycles, then at the rated rate
  task automatic run_overrun();
    int blocks;
    longint first;
    logic [31:0] value;
    start(200.0);
    load_case("bench_overrun", 'h1, blocks);
    reg_write(REG_IRQ_ENABLE, 32'h010);
    reg_write(REG_LANE_EN, 32'h1);
    first = cycle + 64;
    feed(0, 0, 1, first, 4096, EXPECT);
    feed(0, 1, 1, first + 4096, 4096, NONE);
    feed(0, 2, 1, first + 8192, 4096, EXPECT);
    feed(0, 3, 2, first + 12288, RATED_PERIOD, EXPECT);

    wait_until(first + 8192 + 300);
    reg_read(REG_IRQ_STATUS, value);
    if (value !== 32'h010)
      error($sformatf("IRQ_STATUS %08h after a block closed in a busy lane", value));
    wait_hclk(2);
    if (irq !== 1'b1)
      error("overrun set and enabled, irq low");
    reg_write(REG_IRQ_STATUS, 32'h010);
    wait_hclk(5);
    if (irq !== 1'b0)
      error("overrun cleared, irq high");

    wait_results(3 * RATED_PERIOD + 8000);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h0F0, "overruns after the return to the rated rate");
    if (irq !== 1'b0)
      error("irq high at the end");
    reg_expect(lane_reg(0, DECISIONS), 32'h4, 32'hFFFF_FFFF, "decisions with one block dropped");
    print_figures();
  endtask

  // Read-back against the spectra of a short run, one of them asked during averaging
  task automatic run_readback();
    int blocks;
    longint first;
    longint asked;
    longint done;
    logic [31:0] value;
    logic [95:0] word;
    int bin = 229;
    int probe = LANES - 1;

    start(200.0);
    load_case("bench_readback", 'hF, blocks);
    reg_write(REG_IRQ_ENABLE, 32'h0FF);
    reg_write(REG_LANE_EN, STATUS_IDLE);
    first = cycle + 64;
    for (int lane = 0; lane < LANES; lane++)
      feed(lane, 0, blocks, first, RATED_PERIOD, EXPECT);

    // The last lane is averaging its last block
    wait_until(slot_close(first, blocks - 1) + 3100);
    asked = cycle;
    reg_write(REG_RB_CTRL, (32'(probe) << 12) | 32'(bin));
    reg_expect(REG_STATUS, 32'h800, 32'h800, "read-back asked during averaging");
    reg_write(REG_RB_CTRL, 32'h7);
    wait_status(32'h800, 32'h0, 6000, "read-back asked during averaging", done);
    reg_expect(REG_RB_CTRL, (32'(probe) << 12) | 32'(bin), 32'hFFFF_FFFF, "RB_CTRL written while busy");
    reg_read(REG_RB_SXX, word[95:64]);
    reg_read(REG_RB_SXY_HI, word[63:32]);
    reg_read(REG_RB_SXY_LO, word[31:0]);
    if (word !== spectra[probe][bin])
      error($sformatf("read-back asked during averaging: %024h, expected %024h", word, spectra[probe][bin]));
    if (decision_count[probe] < blocks - 1)
      error("read-back asked during averaging: asked after the evaluator pass");
    wait_cycles(50);
    if (decision_count[probe] < blocks)
      error($sformatf("read-back asked during averaging: served %0d cycles after the ask, ahead of the pass",
                      done - asked));
    wait_results(RATED_PERIOD + 8000);

    // Several bins of every lane while enabled, then all of them while disabled
    for (int lane = 0; lane < LANES; lane++) begin
      check_spectrum(lane, 0);
      check_spectrum(lane, 511);
      for (int n = 0; n < 4; n++)
        check_spectrum(lane, (17 + 113 * n + 31 * lane) % 512);
    end
    reg_write(REG_LANE_EN, 32'h0);
    wait_status(STATUS_IDLE, STATUS_IDLE, 2000, "lanes disabled", done);
    for (int lane = 0; lane < LANES; lane++) begin
      asked = cycle;
      readback(lane, 256 + lane, word, done);
      if (word !== spectra[lane][256 + lane])
        error($sformatf("read-back of disabled lane %0d: %024h, expected %024h", lane, word,
                        spectra[lane][256 + lane]));
      if (done - asked > 200)
        error($sformatf("read-back of disabled lane %0d took %0d cycles", lane, done - asked));
    end

    // Every bin of every lane, so that a wrong low bit anywhere in the FFT or
    // the averager shows even where it moves no margin
    for (int lane = 0; lane < LANES; lane++)
      for (int bin = 0; bin < 512; bin++)
        check_spectrum(lane, bin);

    // A lane index at or above LANES completes at once with zeros
    for (int lane = LANES; lane < 4; lane++) begin
      asked = cycle;
      readback(lane, 3, word, done);
      if (word !== 96'h0 || done - asked > 200)
        error($sformatf("read-back of lane %0d: %024h after %0d cycles", lane, word, done - asked));
    end
    print_figures();
  endtask

  // Lanes 0 and 1 disabled at four points of their work, re-enabled, then BIST right after a disable
  task automatic run_enable();
    int blocks;
    longint grid;
    longint seen;
    longint pending_offset;

    start(200.0);
    load_case("bench_enable", 'h3, blocks);
    reg_write(REG_IRQ_ENABLE, 32'h0FF);
    reg_write(REG_LANE_EN, 32'h3);

    // Grid A: lane 0 off in its FFT, then lane 1 off with its pass pending
    grid = cycle + 64;
    feed(0, 0, 1, grid, RATED_PERIOD, EXPECT);
    feed(0, 1, 2, grid + RATED_PERIOD, RATED_PERIOD, NONE);
    feed(1, 0, 2, grid, RATED_PERIOD, EXPECT);
    feed(1, 2, 2, grid + 2 * RATED_PERIOD, RATED_PERIOD, NONE);
    wait_until(slot_close(grid, 1) + 1300);
    disable_lane(0);
    wait_status(32'h1, 32'h1, 2000, "lane 0 disabled in its FFT", seen);
    wait_decisions(1, 2, int'(slot_close(grid, 1) + 6500 - cycle), "lane 1 beside a disabled lane");
    pending_offset = decision_cycle[1] - slot_close(grid, 1) - 350;
    note($sformatf("lane 1 alone decides %0d cycles after its close; disabled at %0d", pending_offset + 350,
                   pending_offset));
    if (pending_offset < 3800)
      note("lane 1 may not have asked for the evaluator yet when it is disabled");
    wait_until(slot_close(grid, 2) + pending_offset);
    disable_lane(1);
    wait_status(32'h3, 32'h3, 3000, "lane 1 disabled with its pass pending", seen);

    // Grid B: both load S, then lane 1 off in its averager and lane 0 off in capture
    wait_until(slot_close(grid, 3) + 50);
    reg_write(REG_LANE_EN, 32'h3);
    grid = cycle + 300;
    feed(0, 4, 2, grid, RATED_PERIOD, EXPECT);
    feed(0, 6, 1, grid + 2 * RATED_PERIOD, RATED_PERIOD, NONE);
    feed(1, 4, 1, grid, RATED_PERIOD, EXPECT);
    feed(1, 5, 2, grid + RATED_PERIOD, RATED_PERIOD, NONE);
    wait_until(slot_close(grid, 1) + 3100);
    disable_lane(1);
    wait_status(32'h2, 32'h2, 2000, "lane 1 disabled in its averager", seen);
    wait_decisions(0, 3, int'(slot_close(grid, 1) + 6500 - cycle), "lane 0 beside a disabled lane");
    wait_until(slot_close(grid, 1) + 6000);
    disable_lane(0);
    wait_status(32'h3, 32'h3, 2000, "lane 0 disabled in capture", seen);

    // Grid C: both load S again, then both off in the FFT and BIST at once
    wait_until(slot_close(grid, 2) + 50);
    reg_write(REG_LANE_EN, 32'h3);
    grid = cycle + 300;
    for (int lane = 0; lane < 2; lane++) begin
      feed(lane, 7, 1, grid, RATED_PERIOD, EXPECT);
      feed(lane, 8, 1, grid + RATED_PERIOD, RATED_PERIOD, NONE);
    end
    wait_until(slot_close(grid, 1) + 1300);
    for (int lane = 0; lane < 2; lane++)
      if (pending_q[lane].size() != 0)
        error($sformatf("lane %0d: no decision on its first block after the enable", lane));
    reg_write(REG_LANE_EN, 32'h0);
    reg_write(REG_BIST_CTRL, 32'h1);
    reg_expect(REG_STATUS, 32'h100, 32'h500, "BIST right after the disable");
    reg_write(REG_LANE_EN, 32'h3);
    reg_expect(REG_LANE_EN, 32'h3, 32'hFFFF_FFFF, "LANE_EN written during BIST");
    reg_expect(REG_IRQ_STATUS, 32'h200, 32'h2F0, "LANE_EN written during BIST");
    for (int lane = 0; lane < 2; lane++)
      feed(lane, 9, 1, cycle + 100, RATED_PERIOD, NONE);
    wait_status(32'h100, 32'h0, 12000, "BIST after the disable", seen);
    reg_expect(REG_BIST_RESULT, 32'h0, 32'hFFFF_FFFF, "BIST after the disable");
    reg_expect(REG_IRQ_STATUS, 32'h300, 32'h3F0, "BIST after the disable");
    for (int lane = 0; lane < 2; lane++)
      if (feed_busy[lane] || feed_q[lane].size() != 0)
        error($sformatf("lane %0d: samples still running after BIST", lane));

    // Grid D: the held enable applies after BIST, and the lanes load S
    grid = cycle + 300;
    for (int lane = 0; lane < 2; lane++)
      feed(lane, 10, 1, grid, RATED_PERIOD, EXPECT);
    wait_results(RATED_PERIOD + 8000);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h0F0, "overruns in the enable run");
    for (int lane = 0; lane < 2; lane++) begin
      check_spectrum(lane, 100 + 50 * lane);
      check_spectrum(lane, 400 - 50 * lane);
    end
    print_figures();
  endtask

  // The cases must hold what the run is meant to show
  task automatic check_margin_vectors(int blocks);
    real ideals [4] = '{-6.0206, 0.0, 0.0864, 6.0206};
    bit minus_one = 1'b0;
    bit novalid = 1'b0;
    bit above_high = 1'b0;
    logic [63:0] last_decided = 64'h0;
    foreach (ideals[n]) begin
      bit found = 1'b0;
      for (int b = 0; b < blocks; b++)
        if (!exp_q[0][b][63]) begin
          real db = real'($signed(exp_q[0][b][47:32])) / 256.0;
          if (db > ideals[n] - 0.1 && db < ideals[n] + 0.1)
            found = 1'b1;
        end
      if (!found)
        error($sformatf("case margin: no block within 0.1 dB of %0.2f dB", ideals[n]));
    end
    for (int b = 0; b < blocks; b++) begin
      if (exp_q[0][b][63]) begin
        novalid = 1'b1;
      end else begin
        minus_one |= exp_q[0][b][47:32] == 16'h8000;
        above_high |= $signed(exp_q[0][b][47:32]) > $signed(shadow[lane_reg(0, MARGIN_HIGH)][15:0]);
        last_decided = exp_q[0][b];
      end
    end
    if (!minus_one || !novalid)
      error("case margin: no block at minus one or none without a qualifying bin");

    // Case floor follows on the same lane, so margin must leave the gain state as a reset does
    if (above_high || last_decided[29:24] != 6'd63 || last_decided[19:16] != 4'd15)
      error("case margin does not end in the reset state of the gain controller");
  endtask

  task automatic check_gain_vectors();
    bit attacked = 1'b0;
    bit released = 1'b0;
    bit bottom = 1'b0;
    bit top_again = 1'b0;
    bit novalid = 1'b0;
    int previous = 63;
    for (int b = 0; b < exp_q[1].size(); b++) begin
      int atten = int'(exp_q[1][b][29:24]);
      if (exp_q[1][b][63]) begin
        novalid = 1'b1;
        continue;
      end
      attacked |= atten > previous;
      released |= atten < previous;
      bottom |= atten == 0;
      top_again |= bottom && atten == 63;
      previous = atten;
    end
    if (!(attacked && released && bottom && top_again && novalid))
      error("case gain: attack, release, both ends of the code or a block without a qualifying bin missing");
  endtask

  // Case margin and then case floor on lane 0, case gain on lane 1, one sample every 12 cycles
  task automatic run_margin();
    localparam int PERIOD = 6144;
    int margin_blocks;
    int gain_blocks;
    int floor_blocks = 0;
    int corner_blocks;
    longint first;
    longint seen;
    longint floor_start;

    start(200.0);
    load_lane("margin", 0, 0, 0, margin_blocks);
    apply_regs("margin", 0, 0);
    load_lane("gain", 0, 1, 0, gain_blocks);
    apply_regs("gain", 0, 1);
    check_margin_vectors(margin_blocks);
    check_gain_vectors();
    if (case_file({CASES, "/floor/regs.txt"}))
      load_lane("floor", 0, 0, margin_blocks * 512, floor_blocks);
    else
      note("no floor case");

    reg_write(REG_IRQ_ENABLE, 32'h2);
    alarm_irq_lane_valid = 1'b1;
    alarm_irq_lane = 1;
    reg_write(REG_LANE_EN, 32'h3);
    first = cycle + 64;
    feed(0, 0, margin_blocks, first, PERIOD, EXPECT);
    feed(1, 0, gain_blocks, first, PERIOD, EXPECT);

    if (floor_blocks > 0) begin
      wait_until(first + longint'(margin_blocks) * PERIOD + NOVALID_CHECK_DELAY + 200);
      while (pending_q[0].size() > 0 || job_active)
        wait_cycles(16);
      disable_lane(0);
      wait_status(32'h1, 32'h1, 2000, "lane 0 between cases margin and floor", seen);
      apply_regs("floor", 0, 0);
      reg_write(REG_LANE_EN, 32'h3);
      floor_start = first + ((cycle + 300 - first) / PERIOD + 1) * PERIOD;
      feed(0, margin_blocks, floor_blocks, floor_start, PERIOD, EXPECT);
    end
    wait_results((gain_blocks + 2) * PERIOD + 8000);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h0F0, "overruns in the margin run");
    check_spectrum(0, 0);
    check_spectrum(1, 0);

    // Case bench_corners from reset, where the FFT of lane 0 never shifts
    // and the evaluator meets the ends of its range
    start(200.0);
    load_case("bench_corners", 'h3, corner_blocks);
    reg_write(REG_IRQ_ENABLE, 32'h2);
    reg_write(REG_LANE_EN, 32'h3);
    first = cycle + 64;
    for (int lane = 0; lane < 2; lane++)
      feed(lane, 0, corner_blocks, first, PERIOD, EXPECT);
    wait_results(corner_blocks * PERIOD + 8000);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h0F0, "overruns in the corner blocks");
    for (int lane = 0; lane < 2; lane++)
      for (int n = 0; n < 12; n++)
        check_spectrum(lane, (5 + 43 * n + 19 * lane) % 512);
    print_figures();
  endtask

  localparam longint WATCHDOG_NS = 2_000_000;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    fork
      begin
        #(WATCHDOG_NS * 1.0);
        error($sformatf("watchdog: test %s still running after %0d ns", test, WATCHDOG_NS));
        $fatal(1, "BENCH FAIL");
      end
    join_none
    fork
      result_checker();
    join_none

    case (test)
      "workload": run_workload();
      "one_lane": run_one_lane();
      "lanes03": run_lanes03();
      "idle": run_idle();
      "margin": run_margin();
      "enable": run_enable();
      "regs": run_regs();
      "resets": run_resets();
      "overrun": run_overrun();
      "mbist": run_mbist();
      "readback": run_readback();
      default: error($sformatf("unknown test %s", test));
    endcase

    errors += ahb.errors;
    note($sformatf("%0d AHB transfers, %0d to %0d wait states, %0d decisions, %0d arbitration orders, %0d cycles",
                   ahb.transfers, ahb.min_waits, ahb.max_waits, decisions_total, order_checks, cycle));
    if (errors != 0)
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    $display("BENCH PASS");
    $finish;
  end

endmodule
