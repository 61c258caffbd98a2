`timescale 1ns/1ps

// Averager on the lane's memory wrappers against the model's unit vectors
module lsm_averager_tb;

  localparam MAX_BLOCKS = 16;
  localparam CYCLE_LIMIT = 1070;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic abort = 1'b0;
  logic load = 1'b0;
  logic [2:0] avg_shift = 3'd0;
  logic [3:0] exp_ref = 4'd0;
  logic [3:0] exp_res = 4'd0;

  always #3.846 clk = ~clk;

  wire        busy;
  wire        done;
  wire        buf_men;
  wire        buf_ren;
  wire [7:0]  buf_addr;
  wire [63:0] ref_rdata;
  wire [63:0] res_rdata;
  wire        sxx_men;
  wire        sxx_wen;
  wire        sxx_ren;
  wire [8:0]  sxx_addr;
  wire [31:0] sxx_wdata;
  wire [31:0] sxx_rdata;
  wire        sxy_men;
  wire        sxy_wen;
  wire        sxy_ren;
  wire [8:0]  sxy_addr;
  wire [63:0] sxy_wdata;
  wire [63:0] sxy_rdata;

  lsm_averager dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .start(start), .abort(abort), .load(load),
    .avg_shift(avg_shift), .exp_ref(exp_ref), .exp_res(exp_res),
    .busy(busy), .done(done),
    .buf_men(buf_men), .buf_ren(buf_ren), .buf_addr(buf_addr),
    .ref_rdata(ref_rdata), .res_rdata(res_rdata),
    .sxx_men(sxx_men), .sxx_wen(sxx_wen), .sxx_ren(sxx_ren), .sxx_addr(sxx_addr),
    .sxx_wdata(sxx_wdata), .sxx_rdata(sxx_rdata),
    .sxy_men(sxy_men), .sxy_wen(sxy_wen), .sxy_ren(sxy_ren), .sxy_addr(sxy_addr),
    .sxy_wdata(sxy_wdata), .sxy_rdata(sxy_rdata)
  );

  // memories
  lsm_sram_256x64 u_ref (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0),
    .men(buf_men), .wen(1'b0), .ren(buf_ren), .addr(buf_addr), .din(64'd0), .bm(2'd0),
    .dout(ref_rdata),
    .bist_en(1'b0), .bist_men(1'b0), .bist_wen(1'b0), .bist_ren(1'b0),
    .bist_addr(8'd0), .bist_din(2'd0), .bist_bm(64'd0)
  );

  lsm_sram_256x64 u_res (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0),
    .men(buf_men), .wen(1'b0), .ren(buf_ren), .addr(buf_addr), .din(64'd0), .bm(2'd0),
    .dout(res_rdata),
    .bist_en(1'b0), .bist_men(1'b0), .bist_wen(1'b0), .bist_ren(1'b0),
    .bist_addr(8'd0), .bist_din(2'd0), .bist_bm(64'd0)
  );

  lsm_sram_512x32 u_sxx (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0),
    .men(sxx_men), .wen(sxx_wen), .ren(sxx_ren), .addr(sxx_addr), .din(sxx_wdata),
    .bm({32{1'b1}}), .dout(sxx_rdata),
    .bist_en(1'b0), .bist_men(1'b0), .bist_wen(1'b0), .bist_ren(1'b0),
    .bist_addr(9'd0), .bist_din(2'd0), .bist_bm(32'd0)
  );

  lsm_sram_512x64 u_sxy (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0),
    .men(sxy_men), .wen(sxy_wen), .ren(sxy_ren), .addr(sxy_addr), .din(sxy_wdata),
    .bm({64{1'b1}}), .dout(sxy_rdata),
    .bist_en(1'b0), .bist_men(1'b0), .bist_wen(1'b0), .bist_ren(1'b0),
    .bist_addr(9'd0), .bist_din(2'd0), .bist_bm(64'd0)
  );

  // vectors
  logic [15:0] control [0:MAX_BLOCKS-1];
  logic [63:0] buffer_ref [0:MAX_BLOCKS*256-1];
  logic [63:0] buffer_res [0:MAX_BLOCKS*256-1];
  logic [31:0] sxx_old [0:MAX_BLOCKS*512-1];
  logic [63:0] sxy_old [0:MAX_BLOCKS*512-1];
  logic [31:0] sxx_new [0:MAX_BLOCKS*512-1];
  logic [63:0] sxy_new [0:MAX_BLOCKS*512-1];

  string folder;
  int blocks;
  int passed = 0;
  int failed = 0;
  int corrupt = 0;

  // protocol watch: every access while busy, each bin read at most once and
  // never after its write, every bin written once
  int cycle = 0;
  int reads [0:511];
  int writes [0:511];
  int buffer_reads = 0;
  int protocol_errors = 0;
  logic watching = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!busy && (buf_men || sxx_men || sxy_men) && !start) begin
      protocol_errors++;
      $display("protocol: access while idle at cycle %0d", cycle);
    end
    if (sxx_men !== sxy_men || sxx_wen !== sxy_wen || sxx_addr !== sxy_addr) begin
      protocol_errors++;
      $display("protocol: power memories out of step at cycle %0d", cycle);
    end
    if (buf_men && !buf_ren) begin
      protocol_errors++;
      $display("protocol: buffer access without read at cycle %0d", cycle);
    end
    if (watching && buf_men)
      buffer_reads++;
    if (watching && sxx_men) begin
      if (sxx_wen && sxx_ren) begin
        protocol_errors++;
        $display("protocol: read and write together at cycle %0d", cycle);
      end
      if (sxx_wen) begin
        writes[sxx_addr]++;
      end else begin
        if (writes[sxx_addr] != 0) begin
          protocol_errors++;
          $display("protocol: bin %0d read after its write at cycle %0d", sxx_addr, cycle);
        end
        reads[sxx_addr]++;
      end
    end
  end

  task automatic clear_watch();
    for (int k = 0; k < 512; k++) begin
      reads[k] = 0;
      writes[k] = 0;
    end
    buffer_reads = 0;
  endtask

  task automatic preload(input int b);
    for (int w = 0; w < 256; w++) begin
      u_ref.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w] = buffer_ref[b*256 + w];
      u_res.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w] = buffer_res[b*256 + w];
    end
    for (int k = 0; k < 512; k++) begin
      u_sxx.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[k] = sxx_old[b*512 + k];
      u_sxy.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[k] = sxy_old[b*512 + k];
    end
  endtask

  task automatic pulse_start(input int b);
    {load, avg_shift, exp_ref, exp_res} = {control[b][12], control[b][10:8], control[b][7:4], control[b][3:0]};
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  task automatic run_block(input int b);
    int begin_cycle;
    int length;
    int bad;
    int errors_before;
    logic [31:0] xx;
    logic [63:0] xy;

    preload(b);
    clear_watch();
    errors_before = protocol_errors;
    watching = 1'b1;
    pulse_start(b);
    begin_cycle = cycle - 1;
    if (!busy) begin
      protocol_errors++;
      $display("protocol: busy not set after start");
    end
    while (!done) begin
      @(negedge clk);
      if (!busy) begin
        protocol_errors++;
        $display("protocol: busy fell before done");
        break;
      end
      if (cycle - begin_cycle > 2 * CYCLE_LIMIT)
        break;
    end
    length = cycle - begin_cycle;
    @(negedge clk);
    if (busy) begin
      protocol_errors++;
      $display("protocol: busy still set after done");
    end
    repeat (4) @(negedge clk);
    watching = 1'b0;

    bad = 0;
    for (int k = 0; k < 512; k++) begin
      xx = u_sxx.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[k];
      xy = u_sxy.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[k];
      if (corrupt != 0 && b == 0 && k == 77)
        xy ^= 64'h1;
      if (xx !== sxx_new[b*512 + k] || xy !== sxy_new[b*512 + k]) begin
        if (bad < 8)
          $display("block %0d bin %0d: sxx %h sxy %h, expected %h %h", b, k, xx, xy,
                   sxx_new[b*512 + k], sxy_new[b*512 + k]);
        bad++;
      end
      if (writes[k] != 1 || reads[k] != (control[b][12] ? 0 : 1)) begin
        if (protocol_errors - errors_before < 8)
          $display("protocol: block %0d bin %0d read %0d and written %0d times", b, k, reads[k], writes[k]);
        protocol_errors++;
      end
    end
    if (buffer_reads != 514) begin
      protocol_errors++;
      $display("protocol: %0d buffer reads, expected 514", buffer_reads);
    end
    if (length > CYCLE_LIMIT) begin
      protocol_errors++;
      $display("block %0d took %0d cycles, limit %0d", b, length, CYCLE_LIMIT);
    end
    if (bad == 0 && protocol_errors == errors_before) begin
      passed++;
      $display("block %0d: 1024 words match, %0d cycles from start to done", b, length);
    end else begin
      failed++;
      $display("block %0d: FAIL, %0d words differ", b, bad);
    end
  endtask

  // An abort in mid-pass must stop every access at once and leave the unit
  // ready for a fresh start.
  task automatic abort_block(input int b, input int after);
    logic quiet;
    preload(b);
    pulse_start(b);
    repeat (after) @(negedge clk);
    abort = 1'b1;
    #1;
    quiet = !(buf_men || sxx_men || sxy_men);
    @(negedge clk);
    abort = 1'b0;
    repeat (20) begin
      if (busy || done || buf_men || sxx_men || sxy_men)
        quiet = 1'b0;
      @(negedge clk);
    end
    if (quiet) begin
      passed++;
      $display("abort after %0d cycles: unit idle and quiet", after);
    end else begin
      failed++;
      $display("abort after %0d cycles: FAIL, still active", after);
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases/units/averager";
    void'($value$plusargs("corrupt=%d", corrupt));
    for (int b = 0; b < MAX_BLOCKS; b++)
      control[b] = 16'hffff;
    $readmemh({folder, "/control.hex"}, control);
    $readmemh({folder, "/buffer_ref.hex"}, buffer_ref);
    $readmemh({folder, "/buffer_res.hex"}, buffer_res);
    $readmemh({folder, "/sxx_old.hex"}, sxx_old);
    $readmemh({folder, "/sxy_old.hex"}, sxy_old);
    $readmemh({folder, "/sxx_new.hex"}, sxx_new);
    $readmemh({folder, "/sxy_new.hex"}, sxy_new);
    blocks = 0;
    while (blocks < MAX_BLOCKS && control[blocks] != 16'hffff)
      blocks++;
    $display("averager: %0d blocks from %s", blocks, folder);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    if (blocks == 0) begin
      failed++;
      $display("no vectors found");
    end
    for (int b = 0; b < blocks; b++)
      run_block(b);

    // abort early, in the middle and in the drain, then a clean rerun
    if (blocks > 1) begin
      abort_block(1, 3);
      abort_block(1, 500);
      abort_block(1, 1040);
      run_block(1);
    end

    $display("averager: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("averager unit bench failed");
    $finish;
  end

endmodule
