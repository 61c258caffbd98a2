// Unit testbench of lsm_fft against the reference FFT vectors

module lsm_fft_tb;

  localparam int MAX_BLOCKS = 64;
  localparam int FFT_LIMIT = 2700;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.846 clk = ~clk;

  logic        start;
  logic        abort;
  logic [15:0] peak_ref;
  logic [15:0] peak_res;
  logic        busy;
  logic        done;
  logic [3:0]  exp_ref;
  logic [3:0]  exp_res;
  logic        mem_men;
  logic        mem_wen;
  logic        mem_ren;
  logic [7:0]  mem_addr;
  logic [63:0] ref_wdata;
  logic [63:0] res_wdata;
  logic [63:0] ref_rdata;
  logic [63:0] res_rdata;

  lsm_fft dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .start     (start),
    .abort     (abort),
    .peak_ref  (peak_ref),
    .peak_res  (peak_res),
    .busy      (busy),
    .done      (done),
    .exp_ref   (exp_ref),
    .exp_res   (exp_res),
    .mem_men   (mem_men),
    .mem_wen   (mem_wen),
    .mem_ren   (mem_ren),
    .mem_addr  (mem_addr),
    .ref_wdata (ref_wdata),
    .res_wdata (res_wdata),
    .ref_rdata (ref_rdata),
    .res_rdata (res_rdata)
  );

  // Buffer memories with the wrapper latency: the request is registered at
  // the pin band, the macro acts on the next edge and its read data is
  // registered once more, so a read asked in cycle t is seen from t + 3.
  logic [63:0] ref_mem [0:255];
  logic [63:0] res_mem [0:255];
  logic        pin_men;
  logic        pin_wen;
  logic        pin_ren;
  logic [7:0]  pin_addr;
  logic [63:0] pin_ref_din;
  logic [63:0] pin_res_din;
  logic        macro_read;
  logic [63:0] macro_ref_dout;
  logic [63:0] macro_res_dout;

  always @(posedge clk) begin
    pin_men <= mem_men;
    pin_wen <= mem_wen;
    pin_ren <= mem_ren;
    pin_addr <= mem_addr;
    pin_ref_din <= ref_wdata;
    pin_res_din <= res_wdata;
    macro_read <= pin_men & pin_ren;
    if (pin_men & pin_wen) begin
      ref_mem[pin_addr] <= pin_ref_din;
      res_mem[pin_addr] <= pin_res_din;
    end
    if (pin_men & pin_ren) begin
      macro_ref_dout <= ref_mem[pin_addr];
      macro_res_dout <= res_mem[pin_addr];
    end
  end

  // The read register stands behind a clock gate, as in the memory wrappers,
  // so that it reaches the datapath in the same simulation delta as there.
  wire read_clk;

  lsm_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (macro_read),
    .scan_en (1'b0),
    .gclk    (read_clk)
  );

  always @(posedge read_clk) begin
    ref_rdata <= macro_ref_dout;
    res_rdata <= macro_res_dout;
  end

  // vectors
  logic [63:0] input_ref [0:MAX_BLOCKS*256-1];
  logic [63:0] input_res [0:MAX_BLOCKS*256-1];
  logic [63:0] output_ref [0:MAX_BLOCKS*256-1];
  logic [63:0] output_res [0:MAX_BLOCKS*256-1];
  logic [31:0] peaks [0:MAX_BLOCKS-1];
  logic [7:0]  exponents [0:MAX_BLOCKS-1];
  logic [31:0] twiddle [0:511];
  string       folder;
  int          blocks;

  int passed = 0;
  int failed = 0;
  int shown = 0;
  int longest = 0;

  task automatic fail(input string text);
    failed++;
    if (shown < 20)
      $display("FAIL %s", text);
    shown++;
  endtask

  // port rules, checked every cycle
  int cycle = 0;
  bit in_run = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (mem_men & ~(mem_wen ^ mem_ren))
        fail($sformatf("cycle %0d: men with wen %b ren %b", cycle, mem_wen, mem_ren));
      if (mem_men & ~in_run)
        fail($sformatf("cycle %0d: memory access outside a run", cycle));
      if (mem_men & mem_wen & ($isunknown(ref_wdata) | $isunknown(res_wdata)))
        fail($sformatf("cycle %0d: unknown write data at word %0d", cycle, mem_addr));
      if ($isunknown({busy, done, mem_men}))
        fail($sformatf("cycle %0d: unknown control output", cycle));
    end
  end

  task automatic load_block(input int b);
    for (int w = 0; w < 256; w++) begin
      ref_mem[w] = input_ref[b*256 + w];
      res_mem[w] = input_res[b*256 + w];
    end
  endtask

  // Start one block and wait for done. Returns the cycles from the start
  // cycle to the done cycle, or -1 if done never came.
  task automatic run_block(input int b, output int cycles);
    int n;
    peak_ref = peaks[b][31:16];
    peak_res = peaks[b][15:0];
    @(negedge clk);
    in_run = 1'b1;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    if (busy !== 1'b1)
      fail($sformatf("block %0d: busy not set after start", b));
    n = 1;
    while (done !== 1'b1 && n < 4000) begin
      if (busy !== 1'b1)
        fail($sformatf("block %0d: busy dropped before done", b));
      @(negedge clk);
      n++;
    end
    cycles = (done === 1'b1) ? n : -1;
    @(negedge clk);
    if (busy !== 1'b0 || done !== 1'b0)
      fail($sformatf("block %0d: busy or done still set after done", b));
    repeat (3) @(negedge clk);
    in_run = 1'b0;
  endtask

  task automatic check_block(input int b, input string name);
    int bad = 0;
    for (int w = 0; w < 256; w++) begin
      if (ref_mem[w] !== output_ref[b*256 + w]) begin
        if (bad < 4)
          fail($sformatf("%s block %0d ref word %0d: %h, expected %h", name, b, w, ref_mem[w], output_ref[b*256 + w]));
        bad++;
      end
      if (res_mem[w] !== output_res[b*256 + w]) begin
        if (bad < 4)
          fail($sformatf("%s block %0d res word %0d: %h, expected %h", name, b, w, res_mem[w], output_res[b*256 + w]));
        bad++;
      end
    end
    if ({exp_ref, exp_res} !== exponents[b]) begin
      fail($sformatf("%s block %0d: exponents %0d %0d, expected %0d %0d", name, b, exp_ref, exp_res, exponents[b][7:4], exponents[b][3:0]));
      bad++;
    end
    if (bad == 0)
      passed++;
    else
      $display("%s block %0d: %0d mismatches", name, b, bad);
  endtask

  // twiddle ROM, every index
  logic [8:0]  rom_index;
  logic [15:0] rom_re;
  logic [15:0] rom_im;

  lsm_twiddle rom (
    .clk        (clk),
    .index      (rom_index),
    .twiddle_re (rom_re),
    .twiddle_im (rom_im)
  );

  task automatic check_twiddle();
    int bad = 0;
    for (int t = 0; t < 512; t++) begin
      @(negedge clk);
      rom_index = t[8:0];
      repeat (3) @(negedge clk);
      if ({rom_re, rom_im} !== twiddle[t]) begin
        if (bad < 4)
          fail($sformatf("twiddle %0d: %h %h, expected %h", t, rom_re, rom_im, twiddle[t]));
        bad++;
      end
    end
    if (bad == 0)
      passed++;
  endtask

  // Complex multiplier on its own, against rsh(z w, 15) taken modulo 2^16,
  // with corner operands and random ones
  logic [15:0] rot_z_re;
  logic [15:0] rot_z_im;
  logic [15:0] rot_w_re;
  logic [15:0] rot_w_im;
  logic        rot_bypass;
  logic [15:0] rot_re;
  logic [15:0] rot_im;

  lsm_fft_cmul rot (
    .clk    (clk),
    .z_re   (rot_z_re),
    .z_im   (rot_z_im),
    .w_re   (rot_w_re),
    .w_im   (rot_w_im),
    .bypass (rot_bypass),
    .out_re (rot_re),
    .out_im (rot_im)
  );

  task automatic check_rotation(input int count);
    logic [15:0] corners [0:9] = '{16'h8000, 16'h8001, 16'hc000, 16'hffff, 16'h0000,
                                   16'h0001, 16'h3fff, 16'h4000, 16'h7ffe, 16'h7fff};
    longint      zr, zi, wr, wi;
    logic [63:0] sum_re;
    logic [63:0] sum_im;
    logic [15:0] want_re;
    logic [15:0] want_im;
    int          bad = 0;
    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      if (n < 10000) begin
        rot_z_re = corners[n % 10];
        rot_z_im = corners[(n / 10) % 10];
        rot_w_re = corners[(n / 100) % 10];
        rot_w_im = corners[(n / 1000) % 10];
      end else begin
        rot_z_re = $urandom;
        rot_z_im = $urandom;
        rot_w_re = $urandom;
        rot_w_im = $urandom;
      end
      rot_bypass = (n % 7 == 3);
      zr = $signed(rot_z_re);
      zi = $signed(rot_z_im);
      wr = $signed(rot_w_re);
      wi = $signed(rot_w_im);
      sum_re = zr * wr - zi * wi + 16384;
      sum_im = zr * wi + zi * wr + 16384;
      want_re = rot_bypass ? rot_z_re : sum_re[30:15];
      want_im = rot_bypass ? rot_z_im : sum_im[30:15];
      repeat (2) @(negedge clk);
      if ({rot_re, rot_im} !== {want_re, want_im}) begin
        if (bad < 4)
          fail($sformatf("rotation of %h %h by %h %h, bypass %b: %h %h, expected %h %h", rot_z_re, rot_z_im,
                         rot_w_re, rot_w_im, rot_bypass, rot_re, rot_im, want_re, want_im));
        bad++;
      end
    end
    if (bad == 0)
      passed++;
  endtask

  // Abort at a given cycle after start: the port must go quiet in the next
  // cycle, and a fresh run of the same block must still be exact.
  task automatic abort_block(input int b, input int after);
    int cycles;
    bit quiet = 1'b1;
    load_block(b);
    peak_ref = peaks[b][31:16];
    peak_res = peaks[b][15:0];
    @(negedge clk);
    in_run = 1'b1;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (after - 1) @(negedge clk);
    abort = 1'b1;
    @(negedge clk);
    abort = 1'b0;
    if (busy !== 1'b0 || mem_men !== 1'b0 || done !== 1'b0)
      quiet = 1'b0;
    in_run = 1'b0;
    repeat (40) begin
      @(negedge clk);
      if (busy !== 1'b0 || done !== 1'b0)
        quiet = 1'b0;
    end
    if (!quiet)
      fail($sformatf("abort after %0d cycles: unit not cleared", after));
    $display("lsm_fft_tb: abort in block %0d after %0d cycles", b, after);
    load_block(b);
    run_block(b, cycles);
    if (quiet)
      check_block(b, $sformatf("abort %0d", after));
  endtask

  int cycles;
  int seed;

  initial begin
    start = 1'b0;
    abort = 1'b0;
    peak_ref = 16'd0;
    peak_res = 16'd0;
    rom_index = 9'd0;
    if (!$value$plusargs("vectors=%s", folder))
      folder = "tests/cases/units/fft";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    // An exponent is at most 13, so ff marks the end of the blocks.
    for (int b = 0; b < MAX_BLOCKS; b++)
      exponents[b] = 8'hff;
    $readmemh({folder, "/input_ref.hex"}, input_ref);
    $readmemh({folder, "/input_res.hex"}, input_res);
    $readmemh({folder, "/output_ref.hex"}, output_ref);
    $readmemh({folder, "/output_res.hex"}, output_res);
    $readmemh({folder, "/peaks.hex"}, peaks);
    $readmemh({folder, "/exponents.hex"}, exponents);
    $readmemh({folder, "/twiddle.hex"}, twiddle);
    blocks = 0;
    while (blocks < MAX_BLOCKS && exponents[blocks] !== 8'hff)
      blocks++;
    $display("lsm_fft_tb: %0d blocks from %s", blocks, folder);
    if (blocks == 0)
      fail("no vectors");

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int b = 0; b < blocks; b++) begin
      load_block(b);
      run_block(b, cycles);
      if (cycles < 0)
        fail($sformatf("block %0d: no done", b));
      else if (cycles > FFT_LIMIT)
        fail($sformatf("block %0d: %0d cycles, limit %0d", b, cycles, FFT_LIMIT));
      if (cycles > longest)
        longest = cycles;
      check_block(b, "run");
    end
    $display("lsm_fft_tb: start to done %0d cycles", longest);

    if (blocks > 0) begin
      abort_block(0, 1);
      abort_block(blocks - 1, 2641);
      for (int n = 0; n < 3; n++)
        abort_block($urandom % blocks, 2 + $urandom % 2630);
    end

    check_twiddle();
    check_rotation(30000);

    $display("fft: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("lsm_fft_tb failed");
    $finish;
  end

endmodule
