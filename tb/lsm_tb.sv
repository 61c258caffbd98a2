// Kitchenet-LSM top-level testbench
`timescale 1ns/1ps

module lsm_tb;

  // Must equal the default LANES of lsm, which the bench cannot read
  localparam int LANES = 4;
  localparam int MAX_BLOCKS = 32;
  localparam int LANE_SAMPLES = MAX_BLOCKS * 512;
  localparam int RATED_PERIOD = 7280;

  // A result needs at least the FFT's five passes of 512 memory cycles and
  // comes within the latency limit of its block's close. The lane schedule
  // spends 6,024 of the 7,000 cycles, and a power change may spend more.
  localparam int LATENCY_MIN = 5 * 512;
  localparam int LATENCY_LIMIT = 7000;
  localparam int PASS_CYCLES = 560;
  localparam int NOVALID_CHECK_DELAY = 6400;

  // A lane's registers must show a result before its next result can come,
  // which is at least one FFT later
  localparam int REGISTER_LIMIT = LATENCY_MIN;

  // A disabled lane reports idle once its pending pass is back: the other
  // lanes' passes, its own and the code register, plus the write's crossing
  // and the STATUS read
  localparam int IDLE_LIMIT = LANES * PASS_CYCLES + 10 + 200;

  // The write of RB_CTRL, its crossing, the lane's read and the STATUS poll
  localparam int READBACK_OVERHEAD = 200;

  // A read-back waits at most for the lane's pass in work, within the latency
  // limit, and then for one pass of each other lane
  localparam int READBACK_LIMIT = LATENCY_LIMIT + (LANES - 1) * PASS_CYCLES + READBACK_OVERHEAD;

  // March C- over both backgrounds, and the irq delay of 4 hclk cycles in clk cycles, rounded up
  localparam int BIST_CYCLES = 10240;
  localparam int IRQ_DELAY_CYCLES = 11;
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

  localparam logic [31:0] ID_VALUE = 32'h4C534D03;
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
  localparam real HCLK_OFFSET_NS = 2.345;
  localparam real HCLK_HALF_NS = 9.994;

  initial begin
    #(HCLK_OFFSET_NS);
    forever #(HCLK_HALF_NS) hclk = ~hclk;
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

  // Evaluator round robin among lanes whose blocks closed in the same cycle.
  // The FFT and the averager may differ by up to 186 cycles between lanes
  // (2,560 + 1,024 memory cycles at least, 2,700 + 1,070 at most), so the
  // first of them to ask is free, but all have asked before its pass of 513
  // beats ends, and the rest follow round robin from it.
  int          order_checks = 0;
  int          group_last [longint];

  // The four-state simulator seeds each process by its place, so a process
  // added or removed above the runs changes the idle run's random traffic
  always @(negedge rst_n)
    group_last.delete();

  // Register access

  semaphore bus_lock = new(1);
  logic [31:0] shadow [logic [11:0]];
  int nom_gain [LANES];
  int alarm_level [LANES];

  // The first block to reach the averager after an enable loads S and
  // raises no alarm. A block that is dropped or aborted never takes the
  // load, and an abort comes only from a disable, which loads again.
  bit load_next [LANES];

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
    if (addr == REG_LANE_EN)
      for (int lane = 0; lane < LANES; lane++)
        if (data[lane] && !shadow[REG_LANE_EN][lane])
          load_next[lane] = 1'b1;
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

  // A fed block either has the next expected result of its lane or none. A block whose pass is discarded
  // by a disable still takes its line (DISCARD), and one that a disable may or may not reach in time
  // takes it if it decides (EITHER). Filler samples close no block.
  typedef enum int {EXPECT, NONE, DISCARD, EITHER, FILLER} outcome_t;

  typedef struct {
    int       base;
    int       period;
    longint   start;
    outcome_t outcome;
    int       tag;
    int       count;
    string    label;
  } block_t;

  typedef struct {
    longint      close;
    logic [63:0] expected;
    int          tag;
    bit          load;
    bit          optional;
    string       label;
  } pending_t;

  typedef struct {
    bit          novalid;
    int          lane;
    logic [63:0] expected;
    int          decision;
    longint      due;
    bit          load;
    string       label;
  } job_t;

  function automatic string context_of(string label);
    return label == "" ? "" : {" (", label, ")"};
  endfunction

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
  bit          optional_decided [LANES];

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
    bit load;

    if (block.outcome == NONE) begin
      chain_close[lane] = -1;
      return;
    end
    if (block.outcome == DISCARD) begin
      chain_close[lane] = -1;
      if (exp_q[lane].size() > 0)
        void'(exp_q[lane].pop_front());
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
    load = load_next[lane];
    load_next[lane] = 1'b0;
    if (expected[63]) begin
      job_q.push_back('{1'b1, lane, expected, decision_count[lane], close + NOVALID_CHECK_DELAY, load, block.label});
    end else begin
      pending_q[lane].push_back('{close, expected, block.tag, load, block.outcome == EITHER, block.label});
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
        if (feed_index[lane] == feed_block[lane].count) begin
          feed_busy[lane] = 1'b0;
          if (feed_block[lane].outcome != FILLER)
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
                              first_block + n, 512, ""});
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

      if (reset_cycles >= 1) begin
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
            if (entry.optional)
              optional_decided[lane] = 1'b1;
            latency = cycle - 1 - entry.close;
            if (latency < LATENCY_MIN)
              error($sformatf("lane %0d block %0d: code_valid %0d cycles after its close", lane, entry.tag,
                              latency));
            if (latency > LATENCY_LIMIT)
              error($sformatf("lane %0d block %0d: latency %0d cycles", lane, entry.tag, latency));
            if (latency > worst_latency)
              worst_latency = latency;
            if (atten !== entry.expected[29:24] || step !== entry.expected[19:16])
              error($sformatf("lane %0d block %0d: codes atten %0d step %0d, expected %0d %0d%s", lane,
                              entry.tag, atten, step, entry.expected[29:24], entry.expected[19:16],
                              context_of(entry.label)));
            check_order(lane, entry.close);
            last_margin_field[lane] = {entry.expected[56:48], entry.expected[47:32]};
            job_q.push_back('{1'b0, lane, entry.expected, decision_count[lane], cycle + 16, entry.load,
                              entry.label});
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

  // Of the lanes whose blocks closed together and still wait, the next
  // served after the group's last is the next in round robin
  task automatic check_order(int lane, longint close);
    int expected = -1;
    if (group_last.exists(close)) begin
      for (int step = 1; step <= LANES && expected < 0; step++) begin
        int other = (group_last[close] + step) % LANES;
        if (other == lane || (pending_q[other].size() > 0 && pending_q[other][0].close == close))
          expected = other;
      end
      order_checks++;
      if (expected != lane)
        error($sformatf("lane %0d decided before lane %0d of the lanes closing at %0d, after lane %0d", lane,
                        expected, close, group_last[close]));
    end
    group_last[close] = lane;
  endtask

  task automatic clear_expectations();
    for (int lane = 0; lane < LANES; lane++) begin
      exp_q[lane].delete();
      pending_q[lane].delete();
      decision_count[lane] = 0;
      last_margin_field[lane] = 25'h0;
      optional_decided[lane] = 1'b0;
    end
    job_q.delete();
    group_last.delete();
  endtask

  // Register checks after each result

  bit alarm_irq_lane_valid = 1'b0;
  int alarm_irq_lane = 0;
  bit alarm_unknown [LANES];
  bit job_active = 1'b0;

  // Reads a register until it holds the value, the lane decides again or
  // the deadline passes. The interface does not say how soon after
  // code_valid a lane's registers show the decision.
  task automatic read_until(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, int lane, int decision,
                            longint deadline, output logic [31:0] value);
    do
      reg_read(addr, value);
    while ((value & mask) !== (expected & mask) && decision_count[lane] == decision && cycle < deadline);
  endtask

  // The latest instant at which the core took the last write: its request at the second hclk edge of the
  // data phase, or up to two edges later after a close transfer, and then the fourth clk edge
  function automatic realtime write_taken();
    longint request = longint'(ahb.address_taken * 1000.0) + (ahb.spaced ? 2 : 4) * 2 * longint'(HCLK_HALF_NS * 1000.0);
    return real'((2 * (clk_edges_by(request) + 4) - 1) * clk_half_ps()) / 1000.0;
  endfunction

  // irq must follow a status change within 4 hclk cycles. A set bit that a
  // read returned was set by the end of that read at the latest.
  task automatic expect_irq(realtime changed, logic expected, string what);
    realtime due = changed + 8.0 * HCLK_HALF_NS;
    if ($realtime < due)
      #(due - $realtime);
    #0.001;
    if (irq !== expected)
      error($sformatf("%s: irq %b %0.1f ns after the status changed", what, irq, 8.0 * HCLK_HALF_NS));
  endtask

  // A write whose address phase starts 6 hclk cycles after the last transfer ended, so that its request
  // comes at the second hclk edge of the data phase and the core takes it at a known clk edge
  task automatic spaced_write(logic [11:0] addr, logic [31:0] data);
    while ($realtime < ahb.last_end + 5.5 * 2.0 * HCLK_HALF_NS)
      @(posedge hclk);
    reg_write(addr, data);
  endtask

  task automatic decision_job(job_t job);
    logic [31:0] value;
    int lane = job.lane;
    logic [15:0] margin = job.expected[47:32];
    logic [5:0] atten = job.expected[29:24];
    int gain_code = nom_gain[lane] > int'(atten) ? nom_gain[lane] - int'(atten) : 0;
    bit alarm = $signed(margin) < alarm_level[lane] && !job.load;
    logic [31:0] expected_margin = {7'b0, job.expected[56:48], margin};
    logic [31:0] expected_gain = {8'b0, 8'(gain_code), 4'b0, job.expected[19:16], 2'b0, atten};
    longint deadline = job.due - 16 + REGISTER_LIMIT;

    if (decision_count[lane] != job.decision) begin
      alarm_unknown[lane] = 1'b1;
      return;
    end
    read_until(lane_reg(lane, MARGIN), expected_margin, 32'hFFFF_FFFF, lane, job.decision, deadline, value);
    if (decision_count[lane] == job.decision && value !== expected_margin)
      error($sformatf("lane %0d: MARGIN %08h after decision %0d, expected margin %0d bin %0d%s", lane, value,
                      job.decision, $signed(margin), job.expected[56:48], context_of(job.label)));
    read_until(lane_reg(lane, GAIN), expected_gain, 32'hFFFF_FFFF, lane, job.decision, deadline, value);
    if (decision_count[lane] == job.decision && value !== expected_gain)
      error($sformatf("lane %0d: GAIN %08h after decision %0d, expected code %0d step %0d atten %0d%s", lane,
                      value, job.decision, gain_code, job.expected[19:16], atten, context_of(job.label)));
    read_until(lane_reg(lane, DECISIONS), 32'(job.decision % 65536), 32'hFFFF_FFFF, lane, job.decision, deadline,
               value);
    if (decision_count[lane] == job.decision && value !== 32'(job.decision % 65536))
      error($sformatf("lane %0d: DECISIONS %0d, expected %0d%s", lane, value, job.decision, context_of(job.label)));

    // An alarm is awaited, its absence is read once the other registers show the decision
    if (alarm && !alarm_unknown[lane])
      read_until(REG_IRQ_STATUS, 32'(1) << lane, 32'(1) << lane, lane, job.decision, deadline, value);
    else
      reg_read(REG_IRQ_STATUS, value);
    if (!alarm_unknown[lane] && decision_count[lane] == job.decision && value[lane] !== alarm)
      error($sformatf("lane %0d: IRQ_STATUS %08h after a margin of %0d with ALARM_LEVEL %0d%s%s", lane, value,
                      $signed(margin), alarm_level[lane], job.load ? " on the load block" : "",
                      context_of(job.label)));
    if (alarm_irq_lane_valid && alarm_irq_lane == lane)
      expect_irq(ahb.last_end, value[lane], $sformatf("lane %0d: alarm %b and enabled", lane, value[lane]));
    if (alarm_irq_lane_valid && alarm_irq_lane == lane && value[lane]) begin
      spaced_write(REG_IRQ_STATUS, 32'(1) << lane);
      expect_irq(write_taken(), 1'b0, $sformatf("lane %0d: alarm cleared", lane));
    end else if (value[lane] || alarm_unknown[lane]) begin
      reg_write(REG_IRQ_STATUS, 32'(1) << lane);
    end
    alarm_unknown[lane] = 1'b0;
  endtask

  // MARGIN[31] comes with the block's result, within the latency limit
  task automatic novalid_job(job_t job);
    logic [31:0] value;
    int lane = job.lane;
    logic [31:0] expected = {1'b1, 6'b0, last_margin_field[lane]};
    read_until(lane_reg(lane, MARGIN), expected, 32'hFFFF_FFFF, lane, job.decision,
               job.due - NOVALID_CHECK_DELAY + LATENCY_LIMIT + REGISTER_LIMIT, value);
    if (decision_count[lane] != job.decision)
      error($sformatf("lane %0d: a decision followed a block with no qualifying bin", lane));
    else if (value !== expected)
      error($sformatf("lane %0d: MARGIN %08h after a block with no qualifying bin, expected %08h", lane,
                      value, expected));
    reg_read(lane_reg(lane, DECISIONS), value);
    if (value !== 32'(job.decision % 65536))
      error($sformatf("lane %0d: DECISIONS %0d after a block with no qualifying bin, expected %0d", lane,
                      value, job.decision));
    reg_read(REG_IRQ_STATUS, value);
    if (value[lane] !== 1'b0)
      error($sformatf("lane %0d: IRQ_STATUS %08h after a block with no qualifying bin", lane, value));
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
    wait_status(32'h800, 32'h0, READBACK_LIMIT, $sformatf("read-back lane %0d bin %0d", lane, bin), done);
    reg_read(REG_RB_SXX, sxx);
    reg_read(REG_RB_SXY_LO, low);
    reg_read(REG_RB_SXY_HI, high);
    word = {sxx, high, low};
  endtask

  // count bins of every lane in the mask, spread by a step and a lane offset
  task automatic check_spectra(int mask, int count, int first, int step, int lane_step);
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane])
        for (int n = 0; n < count; n++)
          check_spectrum(lane, (first + step * n + lane_step * lane) % 512);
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

  // Every lane on one grid, so that all blocks of the case close together
  task automatic feed_every_lane(int blocks, int period);
    longint first;
    reg_write(REG_LANE_EN, STATUS_IDLE);
    first = cycle + 64;
    for (int lane = 0; lane < LANES; lane++)
      feed(lane, 0, blocks, first, period, EXPECT);
    wait_results(blocks * period + 8000);
  endtask

  // Every margin but a saturated one is then below ALARM_LEVEL, so only the
  // load rule keeps a decision from raising the alarm
  task automatic alarm_on_every_decision(int mask);
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane])
        reg_write(lane_reg(lane, ALARM_LEVEL), 32'h7FFF);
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
    check_spectra(STATUS_IDLE, 3, 37, 160, 53);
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
    wait_status(STATUS_IDLE, 32'h0, REGISTER_LIMIT, "every lane enabled", seen);
    reg_write(REG_LANE_EN, 32'h0);
    wait_status(STATUS_IDLE, STATUS_IDLE, IDLE_LIMIT, "every lane disabled", seen);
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
    expect_irq(ahb.last_end, 1'b1, "IRQ_STATUS[9] set and enabled");
    reg_write(REG_IRQ_STATUS, 32'h0);
    reg_expect(REG_IRQ_STATUS, 32'h200, 32'hFFFF_FFFF, "IRQ_STATUS after writing 0");
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FDFF);
    reg_expect(REG_IRQ_STATUS, 32'h200, 32'hFFFF_FFFF, "IRQ_STATUS after writing 1 to the other bits");
    spaced_write(REG_IRQ_STATUS, 32'h200);
    expect_irq(write_taken(), 1'b0, "IRQ_STATUS cleared");
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after clearing bit 9");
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

    // BIST from both resets again, then three runs in a row
    bist_checks();
    bist_repeat();
  endtask

  // 10,240 to 10,280 cycles from the write in the core to the end, and irq
  // up to 4 hclk cycles after it
  task automatic wait_bist_irq(longint written, string what);
    longint duration;
    while (irq !== 1'b1 && cycle < written + 12000)
      @(negedge clk);
    duration = cycle - written;
    note($sformatf("%s took %0d cycles from its start write in the core to irq", what, duration));
    if (irq !== 1'b1)
      error($sformatf("%s: no interrupt", what));
    else if (duration < BIST_CYCLES || duration > BIST_CYCLES + 40 + IRQ_DELAY_CYCLES)
      error($sformatf("%s took %0d cycles from its start write in the core to irq, expected %0d to %0d", what,
                      duration, BIST_CYCLES, BIST_CYCLES + 40 + IRQ_DELAY_CYCLES));
  endtask

  // BIST refused with a lane enabled, then accepted with a read-back and a second start during it. Every
  // lane then decides the workload's first block as from reset, so BIST must have handed the memories back.
  task automatic bist_checks();
    longint written;
    longint seen;
    longint first;
    int blocks;

    start(200.0);
    reg_write(REG_IRQ_ENABLE, 32'h100);

    // Refused while a lane is enabled
    reg_write(REG_LANE_EN, 32'h2);
    reg_write(REG_BIST_CTRL, 32'h1);
    reg_expect(REG_STATUS, 32'h400, 32'hF00, "BIST start with lane 1 enabled");
    reg_expect(REG_LANE_EN, 32'h2, 32'hFFFF_FFFF, "BIST start with lane 1 enabled");
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "BIST start with lane 1 enabled");
    reg_write(REG_LANE_EN, 32'h0);
    wait_status(STATUS_IDLE, STATUS_IDLE, IDLE_LIMIT, "lane 1 disabled", seen);
    reg_expect(REG_STATUS, 32'h400, 32'hF00, "refused flag kept until a start is accepted");

    // Accepted start, then a read-back and a second start during it
    spaced_write(REG_BIST_CTRL, 32'h1);
    written = clk_edges_by(longint'(write_taken() * 1000.0));
    reg_expect(REG_STATUS, 32'h100, 32'hF00, "BIST running");
    reg_write(REG_RB_CTRL, (32'(LANES - 1) << 12) | 32'h5);
    wait_cycles(2000);
    reg_write(REG_BIST_CTRL, 32'h1);
    reg_expect(REG_STATUS, 32'h900, 32'hF00, "read-back held during BIST");

    // Every lane runs the same march, so none may report idle before the end
    wait_until(written + 9500);
    reg_expect(REG_STATUS, 32'h900, 32'hF00 | STATUS_IDLE, "every lane still under test late in BIST");

    wait_bist_irq(written, "BIST");
    reg_expect(REG_BIST_RESULT, 32'h0, 32'hFFFF_FFFF, "BIST_RESULT");
    reg_expect(REG_IRQ_STATUS, 32'h100, 32'hFFFF_FFFF, "IRQ_STATUS after BIST");
    wait_status(32'h800, 32'h0, 500, "read-back after BIST", seen);
    reg_expect(REG_STATUS, 32'h200 | STATUS_IDLE, 32'hFFFF_FFFF, "STATUS after BIST");
    spaced_write(REG_IRQ_STATUS, 32'h100);
    expect_irq(write_taken(), 1'b0, "BIST interrupt cleared");

    // BIST must hand every memory back: the workload's first block decides as from reset
    load_case("workload", STATUS_IDLE, blocks);
    alarm_on_every_decision(STATUS_IDLE);
    reg_write(REG_LANE_EN, STATUS_IDLE);
    first = cycle + 64;
    for (int lane = 0; lane < LANES; lane++)
      feed(lane, 0, 1, first, RATED_PERIOD, EXPECT);
    wait_results(RATED_PERIOD + 8000);
  endtask

  // Three BIST runs in a row from one reset, with every lane disabled. Only status reads and the W1C come
  // between them, because a read-back or an enable would wake the lanes and clear what a run left behind.
  // Every lane then loads the last block of case bench_sweep (A8), whose spectra are that load block's own,
  // over the patterns that BIST left.
  task automatic bist_repeat();
    longint written;
    longint first;
    int blocks;

    start(200.0);
    reg_write(REG_IRQ_ENABLE, 32'h100);

    for (int run = 1; run <= 3; run++) begin
      string what = $sformatf("BIST run %0d of 3", run);
      logic [31:0] running = run == 1 ? 32'h100 : 32'h300;

      spaced_write(REG_BIST_CTRL, 32'h1);
      written = clk_edges_by(longint'(write_taken() * 1000.0));
      reg_expect(REG_STATUS, running, 32'hF00, {what, ", started"});
      wait_bist_irq(written, what);
      reg_expect(REG_BIST_RESULT, 32'h0, 32'hFFFF_FFFF, what);
      reg_expect(REG_IRQ_STATUS, 32'h100, 32'hFFFF_FFFF, what);
      reg_expect(REG_STATUS, 32'h200 | STATUS_IDLE, 32'hFFFF_FFFF, {what, ", ended"});

      // Cleared as software would
      spaced_write(REG_IRQ_STATUS, 32'h100);
      expect_irq(write_taken(), 1'b0, {what, ", interrupt cleared"});
      reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {what, ", interrupt cleared"});
    end

    // Load block after the last run
    load_case("bench_sweep", STATUS_IDLE, blocks);
    for (int lane = 0; lane < LANES; lane++)
      repeat (blocks - 1)
        void'(exp_q[lane].pop_front());
    reg_write(REG_LANE_EN, STATUS_IDLE);
    first = cycle + 64;
    for (int lane = 0; lane < LANES; lane++)
      feed(lane, blocks - 1, 1, first, RATED_PERIOD, EXPECT);
    wait_results(RATED_PERIOD + 8000);
    check_spectra(STATUS_IDLE, 7, 0, 85, 0);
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
    bus_operation(BUS_FROM_EDGE, 1'b0, addr, 32'h0, 3'd2, 0, value, status);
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
    alarm_on_every_decision(mask);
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
    wait_decisions(0, 1, int'(slot_close(first, 0) + LATENCY_LIMIT + 16 - cycle), "decisions through fabric resets");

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
    alarm_on_every_decision('h1);
    reg_write(REG_IRQ_ENABLE, 32'h010);
    reg_write(REG_LANE_EN, 32'h1);
    first = cycle + 64;
    feed(0, 0, 1, first, 4096, EXPECT);
    feed(0, 1, 1, first + 4096, 4096, NONE);
    feed(0, 2, 1, first + 8192, 4096, EXPECT);
    feed(0, 3, 2, first + 12288, RATED_PERIOD, EXPECT);

    wait_until(first + 8192 + 300);
    read_until(REG_IRQ_STATUS, 32'h010, 32'hFFFF_FFFF, 0, decision_count[0], first + 8191 + REGISTER_LIMIT, value);
    if (value !== 32'h010)
      error($sformatf("IRQ_STATUS %08h after a block closed in a busy lane", value));
    expect_irq(ahb.last_end, 1'b1, "overrun set and enabled");
    spaced_write(REG_IRQ_STATUS, 32'h010);
    expect_irq(write_taken(), 1'b0, "overrun cleared");

    wait_results(3 * RATED_PERIOD + 8000);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h0F0, "overruns after the return to the rated rate");
    if (irq !== 1'b0)
      error("irq high at the end");
    reg_expect(lane_reg(0, DECISIONS), 32'h4, 32'hFFFF_FFFF, "decisions with one block dropped");
    print_figures();
  endtask

  // The lane served first of the lanes closing together asks for a read-back
  // once it has decided. The read-back leaves the lane at once, and its beat
  // waits behind the passes that the other lanes have asked for. The lane
  // control relies on that wait being at most one pass of each other lane.
  task automatic readback_behind_passes(longint close);
    longint asked;
    longint done;
    logic [95:0] word;
    int first = -1;
    int decided = 0;

    while (first < 0 && cycle < close + LATENCY_LIMIT) begin
      wait_cycles(16);
      for (int lane = 0; lane < LANES; lane++)
        if (decision_count[lane] != 0) begin
          decided++;
          if (first < 0)
            first = lane;
        end
    end
    if (first < 0 || decided > 1) begin
      error($sformatf("read-back behind the passes: %0d lanes decided when the first was seen", decided));
      return;
    end
    asked = cycle;
    readback(first, 77, word, done);
    note($sformatf("read-back of lane %0d behind the passes took %0d cycles", first, done - asked));
    if (done - asked > (LANES - 1) * PASS_CYCLES + READBACK_OVERHEAD)
      error($sformatf("read-back behind the passes took %0d cycles, limit %0d", done - asked,
                      (LANES - 1) * PASS_CYCLES + READBACK_OVERHEAD));
    for (int lane = 0; lane < LANES; lane++)
      if (lane != first && decision_count[lane] == 0)
        error($sformatf("read-back behind the passes: served before lane %0d decided", lane));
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
    readback_behind_passes(slot_close(first, 0));

    // The last lane is averaging its last block
    wait_until(slot_close(first, blocks - 1) + 3100);
    asked = cycle;
    reg_write(REG_RB_CTRL, (32'(probe) << 12) | 32'(bin));
    reg_expect(REG_STATUS, 32'h800, 32'h800, "read-back asked during averaging");
    reg_write(REG_RB_CTRL, 32'h7);
    wait_status(32'h800, 32'h0, READBACK_LIMIT - 3100, "read-back asked during averaging", done);
    reg_expect(REG_RB_CTRL, (32'(probe) << 12) | 32'(bin), 32'hFFFF_FFFF, "RB_CTRL written while busy");
    reg_read(REG_RB_SXX, word[95:64]);
    reg_read(REG_RB_SXY_HI, word[63:32]);
    reg_read(REG_RB_SXY_LO, word[31:0]);
    if (word !== spectra[probe][bin])
      error($sformatf("read-back asked during averaging: %024h, expected %024h", word, spectra[probe][bin]));
    if (decision_count[probe] < blocks - 1)
      error("read-back asked during averaging: asked after the evaluator pass");
    // The pass's code_valid follows its result within the 10 cycles of the gain controller
    wait_cycles(10);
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
    wait_status(STATUS_IDLE, STATUS_IDLE, IDLE_LIMIT, "lanes disabled", done);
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

  // Lanes 0 and 1 disabled at five points of their work, re-enabled, then BIST right after a disable
  task automatic run_enable();
    int blocks;
    int again;
    int lane3_blocks;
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
    wait_status(32'h1, 32'h1, IDLE_LIMIT, "lane 0 disabled in its FFT", seen);
    wait_decisions(1, 2, int'(slot_close(grid, 1) + LATENCY_LIMIT + 16 - cycle), "lane 1 beside a disabled lane");
    pending_offset = decision_cycle[1] - slot_close(grid, 1) - 350;
    note($sformatf("lane 1 alone decides %0d cycles after its close; disabled at %0d", pending_offset + 350,
                   pending_offset));
    if (pending_offset < 3800)
      note("lane 1 may not have asked for the evaluator yet when it is disabled");
    wait_until(slot_close(grid, 2) + pending_offset);
    disable_lane(1);
    wait_status(32'h3, 32'h3, IDLE_LIMIT, "lane 1 disabled with its pass pending", seen);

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
    wait_status(32'h2, 32'h2, IDLE_LIMIT, "lane 1 disabled in its averager", seen);
    wait_decisions(0, 3, int'(slot_close(grid, 1) + LATENCY_LIMIT + 16 - cycle), "lane 0 beside a disabled lane");
    wait_until(slot_close(grid, 1) + 6000);
    disable_lane(0);
    wait_status(32'h3, 32'h3, IDLE_LIMIT, "lane 0 disabled in capture", seen);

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
    wait_status(32'h100, 32'h0, IDLE_LIMIT + BIST_CYCLES + 40, "BIST after the disable", seen);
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

    // Every decision of lane 0 so far attacked from 63, so its gain state is
    // still the reset state, which the cases below start from.

    // Grid E: lane 0 off in its averager, then a load and an update. Every
    // bin is read back, because a wrong low bit of S moves no margin. The
    // samples of grids E and F go after the 11 blocks of case bench_enable.
    load_lane("bench_readback", 0, 0, 16 * 512, again);
    grid = cycle + 64;
    feed(0, 16, 1, grid, RATED_PERIOD, NONE);
    wait_until(slot_close(grid, 0) + 3100);
    disable_lane(0);
    wait_status(32'h1, 32'h1, IDLE_LIMIT, "lane 0 disabled in its averager", seen);
    reg_write(REG_LANE_EN, shadow[REG_LANE_EN] | 32'h1);
    feed(0, 16, again, cycle + 300, RATED_PERIOD, EXPECT);
    wait_results(again * RATED_PERIOD + 8000);
    for (int bin = 0; bin < 512; bin++)
      check_spectrum(0, bin);

    // Grid F: lane 3's stream and registers on lane 0. Its nominal gain of 70
    // puts the gain code at 7 and 15, so lane 0 meets the last entry of the
    // gain table, which no other run gives it.
    apply_regs("bench_readback", 3, 0);
    load_lane("bench_readback", 3, 0, 18 * 512, lane3_blocks);
    disable_lane(0);
    wait_status(32'h1, 32'h1, IDLE_LIMIT, "lane 0 disabled before lane 3's stream", seen);
    reg_write(REG_LANE_EN, shadow[REG_LANE_EN] | 32'h1);
    feed(0, 18, lane3_blocks, cycle + 300, RATED_PERIOD, EXPECT);
    wait_results(lane3_blocks * RATED_PERIOD + 8000);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h0F0, "overruns on lane 0 in grids E and F");
    for (int n = 0; n < 4; n++)
      check_spectrum(0, 60 + 113 * n);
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

  // The worst bins of the last blocks and of the block that decides otherwise in release 2.0, then others
  localparam int WEAK_BINS [12] = '{46, 494, 57, 211, 0, 300, 414, 96, 424, 493, 1, 257};

  // Both weak-bin cases must judge bins near minus one, and case sxy_decision
  // must release and then hold its attenuation while the step code moves
  task automatic check_weak_bin_vectors(int fraction_blocks, int decision_blocks);
    bit steps_move = 1'b0;
    for (int b = 1; b < fraction_blocks; b++)
      if (exp_q[0][b][63] || $signed(exp_q[0][b][47:32]) > -16'sd2560)
        error($sformatf("case sxy_fraction block %0d: no bin within 10 dB of minus one", b));
    for (int b = 0; b < decision_blocks; b++) begin
      if (exp_q[3][b][63] || exp_q[3][b][29:24] != 6'd55)
        error($sformatf("case sxy_decision block %0d: attenuation not held at 55", b));
      steps_move |= b > 0 && exp_q[3][b][19:16] != exp_q[3][b - 1][19:16];
    end
    if (!steps_move)
      error("case sxy_decision: the step code never moves");
  endtask

  // Case margin and then case floor on lane 0, case gain on lane 1, one sample every 12 cycles
  task automatic run_margin();
    localparam int PERIOD = 6144;
    int margin_blocks;
    int gain_blocks;
    int floor_blocks = 0;
    int corner_blocks;
    int fraction_blocks;
    int decision_blocks;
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
    load_lane("floor", 0, 0, margin_blocks * 512, floor_blocks);
    if (floor_blocks == 0)
      error("case floor has no block");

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
      wait_status(32'h1, 32'h1, IDLE_LIMIT, "lane 0 between cases margin and floor", seen);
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
    load_case("bench_corners", STATUS_IDLE, corner_blocks);
    reg_write(REG_IRQ_ENABLE, 32'h2);
    feed_every_lane(corner_blocks, PERIOD);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h0F0, "overruns in the corner blocks");
    for (int lane = 0; lane < LANES; lane++)
      for (int n = 0; n < 12; n++)
        check_spectrum(lane, (5 + 43 * n + 19 * lane) % 512);

    // Cases sxy_fraction on lane 0 and sxy_decision on lane 3 from reset, weak
    // bins near minus one at F = 120
    start(200.0);
    load_lane("sxy_fraction", 0, 0, 0, fraction_blocks);
    load_lane("sxy_decision", 3, 3, 0, decision_blocks);
    apply_regs("sxy_fraction", -1, -1);
    apply_regs("sxy_decision", -1, -1);
    check_weak_bin_vectors(fraction_blocks, decision_blocks);
    reg_write(REG_LANE_EN, 32'h9);
    first = cycle + 64;
    feed(0, 0, fraction_blocks, first, PERIOD, EXPECT);
    feed(3, 0, decision_blocks, first, PERIOD, EXPECT);
    wait_results((fraction_blocks > decision_blocks ? fraction_blocks : decision_blocks) * PERIOD + 8000);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h0F0, "overruns in the weak-bin blocks");
    for (int n = 0; n < 6; n++) begin
      check_spectrum(0, WEAK_BINS[n]);
      check_spectrum(3, WEAK_BINS[n + 6]);
    end
    print_figures();
  endtask

  // Each lane's load block must decide below ALARM_LEVEL and blocks 1 to 3
  // above it, and the change of path must alarm. The last decision must
  // leave the gain state as a reset does, so that the case can run again
  // after an enable.
  task automatic check_load_alarm_vectors(int blocks);
    for (int lane = 0; lane < LANES; lane++) begin
      logic [63:0] last = exp_q[lane][blocks - 1];
      int level = alarm_level[lane];
      if (blocks != 6) begin
        error($sformatf("case load_alarm lane %0d: %0d blocks, expected 6", lane, blocks));
        continue;
      end
      for (int b = 0; b < blocks; b++)
        if (exp_q[lane][b][63] || ($signed(exp_q[lane][b][47:32]) < level) != (b == 0 || b >= 4))
          error($sformatf("case load_alarm lane %0d block %0d: margin %0d against ALARM_LEVEL %0d", lane, b,
                          $signed(exp_q[lane][b][47:32]), level));
      if (last[29:24] != 6'd63 || last[19:16] != 4'd15
          || $signed(last[47:32]) > $signed(shadow[lane_reg(lane, MARGIN_HIGH)][15:0]))
        error($sformatf("case load_alarm lane %0d does not end in the reset state of the gain controller", lane));
    end
  endtask

  // Case load_alarm on every lane, then again after an enable. In the
  // second round lane 0 is first disabled in the averager of its load block,
  // and lane 3's load block finds no bin above a POWER_FLOOR at its maximum,
  // so its next block updates and must alarm at ALARM_LEVEL 0x7FFF.
  task automatic run_load_alarm();
    int blocks;
    int count;
    longint grid;
    longint seen;
    logic [31:0] floor;

    start(200.0);
    load_case("load_alarm", STATUS_IDLE, blocks);
    check_load_alarm_vectors(blocks);
    reg_write(REG_IRQ_ENABLE, 32'h4);
    alarm_irq_lane_valid = 1'b1;
    alarm_irq_lane = 2;
    feed_every_lane(blocks, RATED_PERIOD);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h0FF, "alarms and overruns after the first round");

    for (int lane = 0; lane < LANES; lane++)
      disable_lane(lane);
    wait_status(STATUS_IDLE, STATUS_IDLE, IDLE_LIMIT, "lanes disabled between the rounds", seen);
    for (int lane = 0; lane < LANES; lane++)
      load_lane("load_alarm", lane, lane, 0, count);
    exp_q[LANES - 1][0] = {1'b1, 63'h0};
    floor = shadow[lane_reg(LANES - 1, POWER_FLOOR)];
    reg_write(lane_reg(LANES - 1, POWER_FLOOR), 32'hFFFF_FFFF);
    alarm_on_every_decision(1 << (LANES - 1));
    reg_write(REG_LANE_EN, STATUS_IDLE);
    grid = cycle + 300;
    feed(0, 0, 1, grid, RATED_PERIOD, NONE);
    for (int lane = 1; lane < LANES - 1; lane++)
      feed(lane, 0, blocks, grid, RATED_PERIOD, EXPECT);
    feed(LANES - 1, 0, 1, grid, RATED_PERIOD, EXPECT);
    wait_until(slot_close(grid, 0) + 3100);
    disable_lane(0);
    wait_status(32'h1, 32'h1, IDLE_LIMIT, "lane 0 disabled in the averager of its load block", seen);
    reg_write(REG_LANE_EN, shadow[REG_LANE_EN] | 32'h1);
    feed(0, 0, blocks, grid + 2 * RATED_PERIOD, RATED_PERIOD, EXPECT);

    // The floor goes back once the load block's result is in, before the next block's capture starts
    wait_until(slot_close(grid, 0) + LATENCY_LIMIT);
    reg_write(lane_reg(LANES - 1, POWER_FLOOR), floor);
    chain_close[LANES - 1] = -1;
    feed(LANES - 1, 1, blocks - 1, grid + 2 * RATED_PERIOD, RATED_PERIOD, EXPECT);
    wait_results((blocks + 2) * RATED_PERIOD + 8000);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h0FF, "alarms and overruns after the second round");
    check_spectra(STATUS_IDLE, 3, 48, 151, 37);
    print_figures();
  endtask

  // Enable sweep

  localparam int SWEEP_SPACING = 8;
  localparam int SWEEP_PERIOD = 512 * SWEEP_SPACING;
  localparam int SWEEP_ENABLES = 9;
  localparam int SWEEP_FILLER = 64;
  localparam int SWEEP_LEAD = 8;
  localparam int SWEEP_FIRST_DELTA = -5;

  // Per disable: the lane served first, whose update starts 2 cycles before the next lane's, and the place of
  // the lane whose code_valid the disable meets. The lanes served after it still run their passes at the
  // enable. With these, every lane meets a running clock and a sample just before edge E once.
  localparam int SWEEP_FIRST [SWEEP_ENABLES] = '{0, 0, 1, 0, 0, 0, 0, 3, 2};
  localparam int SWEEP_TARGET [SWEEP_ENABLES] = '{0, 0, 1, 1, 1, 2, 1, 3, 1};

  // Times in whole picoseconds, as the simulator keeps them
  function automatic longint hclk_rise_ps(longint number);
    return longint'(HCLK_OFFSET_NS * 1000.0) + longint'(HCLK_HALF_NS * 1000.0) * (2 * number + 1);
  endfunction

  function automatic longint clk_half_ps();
    return longint'(period_ns * 500.0);
  endfunction

  // clk rising edges at or before a time, as cycle counts them
  function automatic longint clk_edges_by(longint time_ps);
    return (time_ps + clk_half_ps()) / (2 * clk_half_ps());
  endfunction

  function automatic longint hclk_edges_by(longint time_ps);
    if (time_ps < hclk_rise_ps(0))
      return 0;
    return (time_ps - hclk_rise_ps(0)) / (2 * longint'(HCLK_HALF_NS * 1000.0)) + 1;
  endfunction

  function automatic longint hclk_edges_now();
    return hclk_edges_by(longint'($realtime * 1000.0));
  endfunction

  // A write driven from hclk edge S has its address taken at S + 1, and the bridge raises its request at
  // the second edge of the data phase, S + 3. The lane acts at the fifth clk edge after that, edge E. A clk
  // edge at the same instant does not count, and clk_edges_by counts it.
  function automatic longint write_edge(longint start);
    return clk_edges_by(hclk_rise_ps(start + 3)) + 5;
  endfunction

  // Where the request's hclk edge falls in the clk period before it, from 0 to 1
  function automatic real write_phase(longint start);
    longint request = hclk_rise_ps(start + 3);
    longint last = (2 * clk_edges_by(request) - 1) * clk_half_ps();
    return real'(request - last) / real'(2 * clk_half_ps());
  endfunction

  function automatic int quarter_of(longint start);
    return $rtoi(write_phase(start) * 4.0);
  endfunction

  function automatic int spacing_residue(longint value);
    return int'(((value % SWEEP_SPACING) + SWEEP_SPACING) % SWEEP_SPACING);
  endfunction

  // The first hclk edge from `from` on whose write acts at or after cycle `earliest`, and in the given
  // residue modulo the sample spacing unless it is negative. A request in the given quarter of the clk
  // period is preferred if one comes within 200 edges.
  function automatic longint pick_write(longint from, longint earliest, int residue, int quarter);
    longint first = -1;
    longint near = hclk_edges_by((2 * (earliest - 20) - 1) * clk_half_ps());
    if (near > from)
      from = near;
    for (longint start = from; start < from + 1000; start++) begin
      longint acting = write_edge(start);
      if (acting < earliest || (residue >= 0 && spacing_residue(acting) != residue))
        continue;
      if (quarter_of(start) == quarter)
        return start;
      if (first < 0)
        first = start;
      else if (start > first + 200)
        break;
    end
    return first;
  endfunction

  // LANE_EN written from hclk edge start, on the bus that the caller holds since the last transfer
  task automatic sweep_write(longint start, logic [31:0] value, string what);
    logic [31:0] unused;
    int status;
    realtime due = real'(hclk_rise_ps(start)) / 1000.0;
    if (start < hclk_edges_now() + 6)
      error($sformatf("%s: hclk edge %0d within 6 cycles of the last transfer", what, start));
    if ($realtime > due - 3.0)
      error($sformatf("%s: hclk edge %0d has passed", what, start));
    else
      #(due - 3.0 - $realtime);
    @(posedge hclk);
    bus_operation(BUS_FROM_EDGE, 1'b1, REG_LANE_EN, value, 3'd2, 0, unused, status);
    if (status != OKAY)
      error($sformatf("%s: LANE_EN write ended %s", what, ahb.status_name(status)));
    else
      shadow_write(REG_LANE_EN, value);
  endtask

  task automatic sweep_feed(int lane, int base, longint start, outcome_t outcome, int tag, int count, string label);
    feed_q[lane].push_back('{base, SWEEP_PERIOD, start, outcome, tag, count, label});
  endtask

  // Code_valid of lane `later` after that of lane `earlier` served just before it, from round 1, where lane
  // i is served i-th. Lane 0 after the last lane takes the mean gap.
  function automatic longint pass_gap(longint offset [LANES], int earlier, int later);
    if (later == earlier + 1)
      return offset[later] - offset[earlier];
    return (offset[LANES - 1] - offset[0]) / (LANES - 1);
  endfunction

  // Eight disables and nine enables of every lane with a sample every 8 cycles. Lane i meets offset
  // t + 2i (mod 8) at disable t and 3t + 1 - 2i at enable t. Disables 2 to 8 fall t - 7 cycles from the
  // code_valid of the lane in place SWEEP_TARGET[t] of the round, placed by the result times of round 1.
  // Lanes sit at different depths of the spectrum buses, so a pass's time from the one before depends on
  // both lanes, and round 1 serves the lanes in the order of every pair that a disable meets.
  task automatic run_enable_sweep();
    int blocks;
    int filler_base = (2 * SWEEP_ENABLES - 1) * 512;
    longint enable_start;
    longint enable_edge;
    longint disable_start;
    longint disable_edge;
    longint update_start;
    longint closed;
    longint load_start [LANES];
    longint filler_start [LANES];
    longint lane_offset [LANES];
    longint plan_offset;
    int order [LANES];
    bit decided [SWEEP_ENABLES];
    longint delta [SWEEP_ENABLES];
    bit late_sample_running [LANES];
    int quarters = 0;
    logic [31:0] value;
    int status;

    start(200.0);
    load_case("bench_sweep", STATUS_IDLE, blocks);
    if (blocks != 2 * SWEEP_ENABLES - 1) begin
      error($sformatf("case bench_sweep has %0d blocks, expected %0d", blocks, 2 * SWEEP_ENABLES - 1));
      return;
    end

    // Enable 0, from reset
    enable_start = pick_write(hclk_edges_now() + 60, 0, -1, 0);
    enable_edge = write_edge(enable_start);
    quarters |= 1 << quarter_of(enable_start);
    for (int lane = 0; lane < LANES; lane++) begin
      load_start[lane] = enable_edge + spacing_residue(-2 * lane);
      late_sample_running[lane] = 1'b0;
      sweep_feed(lane, filler_base, load_start[lane] - SWEEP_LEAD * SWEEP_SPACING, FILLER, -1, SWEEP_LEAD, "");
      sweep_feed(lane, 0, load_start[lane], EXPECT, 0, 512,
                 $sformatf("enable 0, first sample %0d cycles after edge E", load_start[lane] - enable_edge));
    end
    note($sformatf("sweep enable 0: hclk edge %0d, request at %0.2f of the clk period, edge E %0d", enable_start,
                   write_phase(enable_start), enable_edge));
    bus_lock.get(1);
    sweep_write(enable_start, STATUS_IDLE, "enable 0");
    bus_lock.put(1);

    for (int trial = 1; trial < SWEEP_ENABLES; trial++) begin
      int place = SWEEP_TARGET[trial];
      int target = (SWEEP_FIRST[trial] + place) % LANES;
      int previous = (target + LANES - 1) % LANES;
      for (int position = 0; position < LANES; position++)
        order[(SWEEP_FIRST[trial] + position) % LANES] = position;
      delta[trial] = SWEEP_FIRST_DELTA + trial - 2;

      // Update blocks, closing after every result of the load blocks
      closed = 0;
      for (int lane = 0; lane < LANES; lane++)
        if (load_start[lane] + SWEEP_PERIOD - SWEEP_SPACING > closed)
          closed = load_start[lane] + SWEEP_PERIOD - SWEEP_SPACING;
      update_start = closed + LATENCY_LIMIT - (SWEEP_PERIOD - SWEEP_SPACING) + 16;
      if (trial == 1) begin
        disable_start = pick_write(hclk_edges_now() + 1, update_start + SWEEP_PERIOD + LATENCY_LIMIT + 300, -1,
                                   trial % 4);
        disable_edge = write_edge(disable_start);
      end else begin
        plan_offset = lane_offset[0];
        for (int position = 1; position <= place; position++)
          plan_offset += pass_gap(lane_offset, (SWEEP_FIRST[trial] + position - 1) % LANES,
                                  (SWEEP_FIRST[trial] + position) % LANES);
        disable_start = pick_write(hclk_edges_now() + 1, update_start + plan_offset + delta[trial], -1, trial % 4);
        disable_edge = write_edge(disable_start);
        update_start = disable_edge - delta[trial] - plan_offset;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        outcome_t outcome = EXPECT;
        string label = $sformatf("update before disable %0d", trial);
        if (trial > 1 && order[lane] == place) begin
          outcome = EITHER;
          label = $sformatf("update before disable %0d, edge E %0d cycles from code_valid", trial, delta[trial]);
        end else if (trial > 1 && order[lane] > place) begin
          outcome = DISCARD;
        end
        sweep_feed(lane, (2 * trial - 1) * 512, update_start + 2 * order[lane], outcome, 2 * trial - 1, 512, label);
      end

      // Filler from before the disable, then the enable and the load blocks
      enable_start = pick_write(disable_start + 36, 0, spacing_residue(disable_edge - 2 - 4 * trial),
                                (trial + 2) % 4);
      enable_edge = write_edge(enable_start);
      quarters |= (1 << quarter_of(disable_start)) | (1 << quarter_of(enable_start));
      note($sformatf("sweep disable %0d: hclk edge %0d, request at %0.2f of the clk period, edge E %0d%s",
                     trial, disable_start, write_phase(disable_start), disable_edge,
                     trial > 1 ? $sformatf(", %0d cycles from lane %0d's code_valid", delta[trial], target) : ""));
      note($sformatf("sweep enable %0d: hclk edge %0d, request at %0.2f of the clk period, edge E %0d", trial,
                     enable_start, write_phase(enable_start), enable_edge));
      for (int lane = 0; lane < LANES; lane++) begin
        int after_sample = spacing_residue(trial + 2 * lane);
        int first;
        int count;
        string clock = "stopped";
        if (trial > 1 && order[lane] > place)
          clock = "running";
        filler_start[lane] = disable_edge - 1 - after_sample - (SWEEP_LEAD - 1) * SWEEP_SPACING;
        first = spacing_residue(filler_start[lane] - enable_edge);
        if (first != spacing_residue(3 * trial + 1 - 2 * lane))
          error($sformatf("enable %0d: lane %0d's first sample %0d cycles after edge E, planned %0d", trial, lane,
                          first, spacing_residue(3 * trial + 1 - 2 * lane)));
        load_start[lane] = enable_edge + first;
        count = int'((load_start[lane] - filler_start[lane]) / SWEEP_SPACING);
        if (count > SWEEP_FILLER)
          error($sformatf("enable %0d: lane %0d needs %0d filler samples", trial, lane, count));
        sweep_feed(lane, filler_base + SWEEP_FILLER * trial, filler_start[lane], FILLER, -1, count, "");
        sweep_feed(lane, 2 * trial * 512, load_start[lane], EXPECT, 2 * trial, 512,
                   $sformatf("enable %0d, first sample %0d cycles after edge E, clock %s", trial, first, clock));
        note($sformatf("sweep lane %0d: disable %0d cycles after a sample entered, enable %0d cycles before the first, clock %s",
                       lane, after_sample, first, clock));
      end

      // Disable, STATUS and enable with nothing else on the bus. A lane whose pass is still to run must not
      // report idle, and one that is idle keeps its clock stopped through the enable.
      wait_until(disable_edge - 300);
      bus_lock.get(1);
      sweep_write(disable_start, 32'h0, $sformatf("disable %0d", trial));
      for (int lane = 0; lane < LANES; lane++)
        chain_close[lane] = -1;
      bus_operation(BUS_TRANSFER, 1'b0, REG_STATUS, 32'h0, 3'd2, 0, value, status);
      for (int lane = 0; lane < LANES; lane++)
        if (status != OKAY || (trial > 1 && order[lane] > place && value[lane] !== 1'b0))
          error($sformatf("disable %0d: STATUS %08h (%s), lane %0d idle with its pass pending", trial, value,
                          ahb.status_name(status), lane));
        else if ((trial == 1 || order[lane] < place) && value[lane] !== 1'b1)
          note($sformatf("disable %0d: lane %0d not yet idle, its clock may still run at the enable", trial, lane));
        else if (trial > 1 && order[lane] > place && spacing_residue(3 * trial + 1 - 2 * lane) == SWEEP_SPACING - 1)
          late_sample_running[lane] = 1'b1;
      sweep_write(enable_start, STATUS_IDLE, $sformatf("enable %0d", trial));
      bus_lock.put(1);

      // Result times of round 1, where every update decides, by place in the round
      if (trial == 1) begin
        for (int lane = 0; lane < LANES; lane++) begin
          lane_offset[lane] = decision_cycle[lane] + 1 - update_start;
          if (decision_count[lane] != 2 || lane_offset[lane] < SWEEP_PERIOD) begin
            error($sformatf("lane %0d: %0d decisions before the first disable, expected 2", lane,
                            decision_count[lane]));
            return;
          end
        end
        note($sformatf("sweep: code_valid %0d, %0d, %0d and %0d cycles after the update grid's start",
                       lane_offset[0], lane_offset[1], lane_offset[2], lane_offset[LANES - 1]));
      end

      // Once every pass is back, DECISIONS, MARGIN and the alarms show exactly the decisions seen
      wait_until(disable_edge + LANES * PASS_CYCLES + 200);
      if (trial > 1) begin
        if (pending_q[target].size() > 0 && pending_q[target][0].optional) begin
          void'(pending_q[target].pop_front());
          decided[trial] = 1'b0;
        end else begin
          decided[trial] = optional_decided[target];
        end
        optional_decided[target] = 1'b0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        reg_read(lane_reg(lane, DECISIONS), value);
        if (value !== 32'(decision_count[lane] % 65536))
          error($sformatf("disable %0d: lane %0d DECISIONS %0d, expected %0d", trial, lane, value,
                          decision_count[lane]));
        reg_read(lane_reg(lane, MARGIN), value);
        if (value !== {7'b0, last_margin_field[lane]})
          error($sformatf("disable %0d: lane %0d MARGIN %08h, expected %08h", trial, lane, value,
                          {7'b0, last_margin_field[lane]}));
      end
      reg_expect(REG_IRQ_STATUS, 32'h0, 32'h0FF, $sformatf("alarms and overruns after disable %0d", trial));

      // Edge E 2 or more cycles before the result's code_valid discards it, 1 before or later lets it complete.
      // A discarded result's code_valid is taken as the lane before it gave its own plus the gap of round 1.
      if (trial > 1) begin
        if (decided[trial]) begin
          delta[trial] = disable_edge - (decision_cycle[target] + 1);
          if (delta[trial] < -1)
            error($sformatf("disable %0d: lane %0d decided with edge E %0d cycles from its code_valid", trial,
                            target, delta[trial]));
        end else begin
          delta[trial] = disable_edge - (decision_cycle[previous] + 1 + pass_gap(lane_offset, previous, target));
          if (delta[trial] > -2)
            error($sformatf("disable %0d: lane %0d's result discarded with edge E %0d cycles from its code_valid",
                            trial, target, delta[trial]));
        end
        note($sformatf("sweep disable %0d: lane %0d's update %s, edge E %0d cycles from its code_valid", trial,
                       target, decided[trial] ? "decided" : "discarded", delta[trial]));
      end
    end
    wait_results(SWEEP_PERIOD + 8000);

    // The sweep must meet both outcomes and every planned case
    begin
      int taken = 0;
      for (int trial = 2; trial < SWEEP_ENABLES; trial++)
        taken += decided[trial];
      if (taken == 0 || taken == SWEEP_ENABLES - 2)
        error($sformatf("sweep: %0d of %0d results near code_valid decided", taken, SWEEP_ENABLES - 2));
    end
    for (int lane = 0; lane < LANES; lane++)
      if (!late_sample_running[lane])
        error($sformatf("sweep: lane %0d never met a running clock with a sample in the cycle before edge E", lane));
    if (quarters != 'hF)
      error($sformatf("sweep: requests met only the quarters %04b of the clk period", 4'(quarters)));
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h0F0, "overruns in the enable sweep");
    check_spectra(STATUS_IDLE, 3, 41, 157, 29);
    print_figures();
  endtask

  localparam longint WATCHDOG_NS = 4_000_000;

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
      "enable_sweep": run_enable_sweep();
      "readback": run_readback();
      "load_alarm": run_load_alarm();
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
