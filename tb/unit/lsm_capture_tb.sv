`timescale 1ns/1ps

// Capture against a scoreboard of the sample stream, swaps, overrun and enable
module lsm_capture_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic enable = 1'b0;
  logic can_valid = 1'b0;
  logic [11:0] can_ref_i = 12'd0;
  logic [11:0] can_ref_q = 12'd0;
  logic [11:0] can_res_i = 12'd0;
  logic [11:0] can_res_q = 12'd0;
  logic working_busy = 1'b0;

  always #3.846 clk = ~clk;

  // The lane's root gate: the capture's clock stops while clock_on is 0
  logic clock_on = 1'b1;
  logic clock_open = 1'b1;
  always @(clk or clock_on)
    if (!clk)
      clock_open = clock_on;
  wire gclk = clk & clock_open;

  wire        block_start;
  wire        block_set;
  wire        overrun;
  wire [15:0] peak_ref;
  wire [15:0] peak_res;
  wire        capture_set;
  wire        mem_men;
  wire        mem_wen;
  wire [7:0]  mem_addr;
  wire [63:0] ref_wdata;
  wire [63:0] res_wdata;
  wire [63:0] mem_bm;

  lsm_capture dut (
    .clk(gclk), .rst_n(rst_n), .enable(enable),
    .can_valid(can_valid), .can_ref_i(can_ref_i), .can_ref_q(can_ref_q),
    .can_res_i(can_res_i), .can_res_q(can_res_q),
    .working_busy(working_busy),
    .block_start(block_start), .block_set(block_set), .overrun(overrun),
    .peak_ref(peak_ref), .peak_res(peak_res), .capture_set(capture_set),
    .mem_men(mem_men), .mem_wen(mem_wen), .mem_addr(mem_addr),
    .ref_wdata(ref_wdata), .res_wdata(res_wdata), .mem_bm(mem_bm)
  );

  // Both capture sets, written two edges after the request as the wrappers do
  logic [63:0] ref_mem [0:1][0:255];
  logic [63:0] res_mem [0:1][0:255];
  logic        pending_valid [0:1];
  logic        pending_set [0:1];
  logic [7:0]  pending_addr [0:1];
  logic [63:0] pending_ref [0:1];
  logic [63:0] pending_res [0:1];
  logic [63:0] pending_bm [0:1];

  int cycle = 0;
  int errors = 0;
  int passed = 0;
  int failed = 0;
  int corrupt = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (pending_valid[1]) begin
      ref_mem[pending_set[1]][pending_addr[1]] <= (ref_mem[pending_set[1]][pending_addr[1]] & ~pending_bm[1]) | (pending_ref[1] & pending_bm[1]);
      res_mem[pending_set[1]][pending_addr[1]] <= (res_mem[pending_set[1]][pending_addr[1]] & ~pending_bm[1]) | (pending_res[1] & pending_bm[1]);
    end
    pending_valid[1] <= pending_valid[0];
    pending_set[1] <= pending_set[0];
    pending_addr[1] <= pending_addr[0];
    pending_ref[1] <= pending_ref[0];
    pending_res[1] <= pending_res[0];
    pending_bm[1] <= pending_bm[0];
    pending_valid[0] <= mem_men & mem_wen;
    pending_set[0] <= capture_set;
    pending_addr[0] <= mem_addr;
    pending_ref[0] <= ref_wdata;
    pending_res[0] <= res_wdata;
    pending_bm[0] <= mem_bm;
  end

  // scoreboard of the block being filled
  logic [47:0] block [0:511];
  int          filled = 0;
  int          last_in_register = 0;
  logic        expect_set = 1'b0;

  function automatic logic [15:0] magnitude16(input logic [11:0] x);
    logic signed [16:0] wide;
    wide = $signed({x, 4'd0});
    return (wide < 0) ? 16'(-wide) : 16'(wide);
  endfunction

  function automatic logic [31:0] half_word(input logic [11:0] i, input logic [11:0] q);
    return {q, 4'd0, i, 4'd0};
  endfunction

  // every write is one half word of the expected sample
  always @(posedge clk) begin
    if (mem_men !== mem_wen) begin
      errors++;
      $display("men and wen differ at cycle %0d", cycle);
    end
    if (mem_men && !enable) begin
      errors++;
      $display("write while disabled at cycle %0d", cycle);
    end
    if (mem_men) begin
      if (mem_addr !== 8'(filled >> 1) || mem_bm !== ((filled & 1) ? 64'hffffffff00000000 : 64'h00000000ffffffff)) begin
        errors++;
        $display("sample %0d written to word %0d with mask %h at cycle %0d", filled, mem_addr, mem_bm, cycle);
      end
      if (ref_wdata[31:0] !== ref_wdata[63:32] || res_wdata[31:0] !== res_wdata[63:32]) begin
        errors++;
        $display("write data halves differ at cycle %0d", cycle);
      end
      block[filled] = {dut.in_ref_i, dut.in_ref_q, dut.in_res_i, dut.in_res_q};
      if (capture_set !== expect_set) begin
        errors++;
        $display("sample %0d went to set %0d, expected %0d", filled, capture_set, expect_set);
      end
      filled++;
      if (filled == 512)
        last_in_register = cycle;
    end
  end

  // block close pulses, as seen
  int          starts = 0;
  int          overruns = 0;
  int          close_cycle = 0;
  logic        seen_block_set;
  logic        seen_capture_set;
  logic [15:0] seen_peak_ref;
  logic [15:0] seen_peak_res;
  logic        pulse_before = 1'b0;

  always @(posedge clk) begin
    if ((block_start || overrun) && pulse_before) begin
      errors++;
      $display("close pulse longer than one cycle at cycle %0d", cycle);
    end
    pulse_before <= block_start || overrun;
    if (block_start && overrun) begin
      errors++;
      $display("block_start and overrun together at cycle %0d", cycle);
    end
    if (block_start || overrun) begin
      close_cycle = cycle;
      seen_block_set = block_set;
      seen_peak_ref = peak_ref;
      seen_peak_res = peak_res;
    end
    if (pulse_before)
      seen_capture_set = capture_set;
    if (block_start)
      starts++;
    if (overrun)
      overruns++;
  end

  task automatic check_block(input string label, input logic started);
    logic [15:0] want_ref;
    logic [15:0] want_res;
    int bad;
    int wait_cycles;
    want_ref = 16'd0;
    want_res = 16'd0;
    for (int n = 0; n < 512; n++) begin
      want_ref = (magnitude16(block[n][47:36]) > want_ref) ? magnitude16(block[n][47:36]) : want_ref;
      want_ref = (magnitude16(block[n][35:24]) > want_ref) ? magnitude16(block[n][35:24]) : want_ref;
      want_res = (magnitude16(block[n][23:12]) > want_res) ? magnitude16(block[n][23:12]) : want_res;
      want_res = (magnitude16(block[n][11:0]) > want_res) ? magnitude16(block[n][11:0]) : want_res;
    end
    if (corrupt != 0)
      want_ref ^= 16'h0010;

    wait_cycles = 0;
    while (starts + overruns == 0 && wait_cycles < 10) begin
      @(negedge clk);
      wait_cycles++;
    end
    repeat (2) @(negedge clk);
    bad = 0;
    if (started) begin
      if (starts != 1 || overruns != 0) begin
        bad++;
        $display("%s: %0d block_start and %0d overrun pulses, expected one block_start", label, starts, overruns);
      end else begin
        if (close_cycle - last_in_register > 4) begin
          bad++;
          $display("%s: closed %0d cycles after the last input register", label, close_cycle - last_in_register);
        end
        if (seen_block_set !== expect_set || seen_capture_set !== !expect_set) begin
          bad++;
          $display("%s: block_set %0d capture_set %0d, expected %0d", label, seen_block_set, seen_capture_set, expect_set);
        end
        if (peak_ref !== seen_peak_ref || peak_res !== seen_peak_res || peak_ref !== want_ref || peak_res !== want_res) begin
          bad++;
          $display("%s: peaks %h %h, expected %h %h", label, seen_peak_ref, seen_peak_res, want_ref, want_res);
        end
        for (int w = 0; w < 256; w++) begin
          if (ref_mem[expect_set][w] !== {half_word(block[2*w+1][47:36], block[2*w+1][35:24]), half_word(block[2*w][47:36], block[2*w][35:24])} ||
              res_mem[expect_set][w] !== {half_word(block[2*w+1][23:12], block[2*w+1][11:0]), half_word(block[2*w][23:12], block[2*w][11:0])}) begin
            if (bad < 4)
              $display("%s: word %0d differs", label, w);
            bad++;
          end
        end
      end
      expect_set = !expect_set;
    end else begin
      if (overruns != 1 || starts != 0) begin
        bad++;
        $display("%s: %0d block_start and %0d overrun pulses, expected one overrun", label, starts, overruns);
      end
      if (capture_set !== expect_set) begin
        bad++;
        $display("%s: set changed on overrun", label);
      end
    end
    starts = 0;
    overruns = 0;
    filled = 0;
    if (bad == 0 && errors == 0) begin
      passed++;
      $display("%s: ok, closed %0d cycles after the last input register, peaks %h %h", label,
               close_cycle - last_in_register, want_ref, want_res);
    end else begin
      failed++;
      $display("%s: FAIL", label);
    end
    errors = 0;
  endtask

  // stimulus
  logic [47:0] stream [0:8191];
  int stream_length = 0;
  int stream_next = 0;

  task automatic send(input logic [47:0] s, input int gap);
    @(negedge clk);
    can_valid = 1'b1;
    {can_ref_i, can_ref_q, can_res_i, can_res_q} = s;
    @(negedge clk);
    can_valid = 1'b0;
    {can_ref_i, can_ref_q, can_res_i, can_res_q} = $urandom;
    repeat (gap - 1) @(negedge clk);
  endtask

  function automatic logic [47:0] random_sample();
    logic [47:0] s;
    s = {$urandom, $urandom};
    for (int v = 0; v < 4; v++)
      case ($urandom_range(0, 15))
        0: s[12*v +: 12] = 12'h800;
        1: s[12*v +: 12] = 12'h7ff;
        2: s[12*v +: 12] = 12'h000;
        default: ;
      endcase
    return s;
  endfunction

  function automatic logic [47:0] next_sample();
    if (stream_next < stream_length)
      return stream[stream_next++];
    return random_sample();
  endfunction

  task automatic send_block(input int from, input int to);
    for (int n = from; n < to; n++)
      send(next_sample(), $urandom_range(8, 16));
  endtask

  // The block written after an enable must be exactly the samples sent from the enable on
  logic [47:0] sent [0:511];

  task automatic send_recorded();
    for (int n = 0; n < 512; n++) begin
      sent[n] = random_sample();
      send(sent[n], $urandom_range(8, 16));
    end
  endtask

  task automatic check_sent(input string label);
    int bad = 0;
    for (int n = 0; n < 512; n++)
      if (block[n] !== sent[n]) begin
        if (bad < 2)
          $display("%s: sample %0d written as %h, sent %h", label, n, block[n], sent[n]);
        bad++;
      end
    if (bad == 0) begin
      passed++;
      $display("%s: ok, the block holds the samples sent after the enable", label);
    end else begin
      failed++;
      $display("%s: FAIL, %0d samples differ", label, bad);
    end
  endtask

  string smp;

  initial begin
    if (!$value$plusargs("smp=%s", smp))
      smp = "tests/cases/workload/lane0.smp";
    void'($value$plusargs("corrupt=%d", corrupt));
    for (int n = 0; n < 8192; n++)
      stream[n] = 48'hx;
    $readmemh(smp, stream);
    while (stream_length < 8192 && stream[stream_length] !== 48'hx)
      stream_length++;
    $display("capture: %0d samples from %s, then random ones", stream_length, smp);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    enable = 1'b1;

    // blocks back to back, sets alternating
    for (int b = 0; b < 6; b++) begin
      send_block(0, 512);
      check_block($sformatf("block %0d", b), 1'b1);
    end

    // closing into a busy working set drops the block and keeps the set
    send_block(0, 500);
    working_busy = 1'b1;
    send_block(500, 512);
    check_block("block while busy", 1'b0);
    working_busy = 1'b0;
    send_block(0, 512);
    check_block("block after overrun", 1'b1);

    // samples at the shortest spacing
    for (int n = 0; n < 512; n++)
      send(random_sample(), 8);
    check_block("block at 8 cycles a sample", 1'b1);

    // disable in mid-block: the partial block is forgotten and samples are
    // ignored until the enable returns
    send_block(0, 200);
    enable = 1'b0;
    filled = 0;
    for (int n = 0; n < 20; n++)
      send(random_sample(), 9);
    enable = 1'b1;
    send_block(0, 512);
    check_block("block after re-enable", 1'b1);

    // disable just after the last sample: no close
    send_block(0, 511);
    @(negedge clk);
    can_valid = 1'b1;
    {can_ref_i, can_ref_q, can_res_i, can_res_q} = random_sample();
    @(negedge clk);
    can_valid = 1'b0;
    @(negedge clk);
    enable = 1'b0;
    repeat (6) @(negedge clk);
    if (starts + overruns != 0) begin
      failed++;
      $display("disable at the close: FAIL, block still closed");
    end else begin
      passed++;
      $display("disable at the close: ok, block forgotten");
    end
    filled = 0;
    enable = 1'b1;
    send_block(0, 512);
    check_block("block after disable at the close", 1'b1);

    // Enable in the cycle after a valid sample, with the clock running: the sample is not taken
    send_block(0, 100);
    @(negedge clk);
    enable = 1'b0;
    filled = 0;
    repeat (20) @(negedge clk);
    can_valid = 1'b1;
    {can_ref_i, can_ref_q, can_res_i, can_res_q} = random_sample();
    @(negedge clk);
    can_valid = 1'b0;
    enable = 1'b1;
    send_recorded();
    check_block("block after an enable next to a sample", 1'b1);
    check_sent("block after an enable next to a sample");

    // A valid sample in the last cycle before the clock stops, after a disable: it is never written
    send_block(0, 100);
    @(negedge clk);
    enable = 1'b0;
    can_valid = 1'b1;
    {can_ref_i, can_ref_q, can_res_i, can_res_q} = random_sample();
    @(negedge clk);
    can_valid = 1'b0;
    clock_on = 1'b0;
    filled = 0;
    repeat (20) @(negedge clk);
    enable = 1'b1;
    clock_on = 1'b1;
    send_recorded();
    check_block("block after the clock stopped on a sample", 1'b1);
    check_sent("block after the clock stopped on a sample");

    $display("capture: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("capture unit bench failed");
    $finish;
  end

endmodule
