`timescale 1ns/1ps

// BIST engine on the six lane macros, clean and with injected faults
module lsm_mbist_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic checking = 1'b0;
  logic start = 1'b0;
  logic test_mode = 1'b0;
  logic [5:0]  port_men = 6'd0;
  logic        port_wen = 1'b0;
  logic        port_ren = 1'b0;
  logic [8:0]  port_addr = 9'd0;
  logic [63:0] port_din = 64'd0;
  logic [63:0] port_bm = {64{1'b1}};
  real half_period = 3.846;

  always #(half_period) clk = ~clk;

  wire        busy;
  wire        done;
  wire [5:0]  fail;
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
  wire [63:0] sxy_dout;
  wire [31:0] sxx_dout;

  lsm_mbist dut (
    .clk(clk), .rst_n(rst_n), .start(start),
    .busy(busy), .done(done), .fail(fail),
    .bist_en(bist_en), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr), .bist_din(bist_din),
    .ref0_dout(ref0_dout), .ref1_dout(ref1_dout), .res0_dout(res0_dout),
    .res1_dout(res1_dout), .sxy_dout(sxy_dout), .sxx_dout(sxx_dout)
  );

  // macros, functional ports quiet
  lsm_sram_256x64 u_ref0 (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .scan_en(1'b0),
    .men(port_men[0]), .wen(port_wen), .ren(port_ren), .addr(port_addr[7:0]), .din(port_din), .bm({port_bm[32], port_bm[0]}), .dout(ref0_dout),
    .bist_en(bist_en), .bist_men(bist_men[0]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr[7:0]), .bist_din(bist_din), .bist_bm({64{1'b1}})
  );

  lsm_sram_256x64 u_ref1 (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .scan_en(1'b0),
    .men(port_men[1]), .wen(port_wen), .ren(port_ren), .addr(port_addr[7:0]), .din(port_din), .bm({port_bm[32], port_bm[0]}), .dout(ref1_dout),
    .bist_en(bist_en), .bist_men(bist_men[1]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr[7:0]), .bist_din(bist_din), .bist_bm({64{1'b1}})
  );

  lsm_sram_256x64 u_res0 (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .scan_en(1'b0),
    .men(port_men[2]), .wen(port_wen), .ren(port_ren), .addr(port_addr[7:0]), .din(port_din), .bm({port_bm[32], port_bm[0]}), .dout(res0_dout),
    .bist_en(bist_en), .bist_men(bist_men[2]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr[7:0]), .bist_din(bist_din), .bist_bm({64{1'b1}})
  );

  lsm_sram_256x64 u_res1 (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .scan_en(1'b0),
    .men(port_men[3]), .wen(port_wen), .ren(port_ren), .addr(port_addr[7:0]), .din(port_din), .bm({port_bm[32], port_bm[0]}), .dout(res1_dout),
    .bist_en(bist_en), .bist_men(bist_men[3]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr[7:0]), .bist_din(bist_din), .bist_bm({64{1'b1}})
  );

  lsm_sram_512x64 u_sxy (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .scan_en(1'b0),
    .men(port_men[4]), .wen(port_wen), .ren(port_ren), .addr(port_addr), .din(port_din), .bm(port_bm), .dout(sxy_dout),
    .bist_en(bist_en), .bist_men(bist_men[4]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr), .bist_din(bist_din), .bist_bm({64{1'b1}})
  );

  lsm_sram_512x32 u_sxx (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .scan_en(1'b0),
    .men(port_men[5]), .wen(port_wen), .ren(port_ren), .addr(port_addr), .din(port_din[31:0]), .bm(port_bm[31:0]), .dout(sxx_dout),
    .bist_en(bist_en), .bist_men(bist_men[5]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr), .bist_din(bist_din), .bist_bm({32{1'b1}})
  );

  // macro pins
  wire [5:0] pin_bist_en = {u_sxx.u_macro.A_BIST_EN, u_sxy.u_macro.A_BIST_EN,
                            u_res1.u_macro.A_BIST_EN, u_res0.u_macro.A_BIST_EN,
                            u_ref1.u_macro.A_BIST_EN, u_ref0.u_macro.A_BIST_EN};
  wire [5:0] pin_access = {u_sxx.u_macro.A_MEN | u_sxx.u_macro.A_BIST_MEN,
                           u_sxy.u_macro.A_MEN | u_sxy.u_macro.A_BIST_MEN,
                           u_res1.u_macro.A_MEN | u_res1.u_macro.A_BIST_MEN,
                           u_res0.u_macro.A_MEN | u_res0.u_macro.A_BIST_MEN,
                           u_ref1.u_macro.A_MEN | u_ref1.u_macro.A_BIST_MEN,
                           u_ref0.u_macro.A_MEN | u_ref0.u_macro.A_BIST_MEN};
  wire [8:0] pin_buffer_addr = {1'b0, u_ref0.u_macro.A_BIST_ADDR};

  int errors = 0;
  int passed = 0;
  int failed = 0;
  int errors_before = 0;

  task automatic tally(input string label);
    if (errors == errors_before) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", label);
    end
    errors_before = errors;
  endtask
  int bist_en_changes = 0;
  logic [5:0] last_bist_en = 6'd0;
  logic [5:0] last_access = 6'd0;

  // The macro allows no access in the cycle before or after A_BIST_EN moves.
  always @(posedge clk) begin
    if (checking) begin
      for (int m = 0; m < 6; m++) begin
        if ((pin_bist_en[m] ^ last_bist_en[m]) === 1'b1) begin
          bist_en_changes++;
          if (last_access[m] || pin_access[m]) begin
            $error("macro %0d: access next to an A_BIST_EN change", m);
            errors++;
          end
        end
      end
    end
    last_bist_en <= pin_bist_en;
    last_access <= pin_access;
  end

  // buffers stay below address 256
  always @(posedge clk) begin
    if (checking && (bist_men[3:0] != 4'd0) && bist_addr[8]) begin
      $error("buffer macro enabled at address %0d", bist_addr);
      errors++;
    end
  end

  task automatic run_bist(input logic [5:0] expected_fail, input string label, input bit check_fail = 1'b1);
    int cycles;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    while (!done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 11000) begin
        $error("%s: no done after %0d cycles", label, cycles);
        errors++;
        return;
      end
    end
    if (busy) begin
      $error("%s: busy together with done", label);
      errors++;
    end
    if (cycles < 10240 || cycles > 10280) begin
      $error("%s: %0d cycles from start to done", label, cycles);
      errors++;
    end
    if (check_fail && fail !== expected_fail) begin
      $error("%s: fail %b, expected %b", label, fail, expected_fail);
      errors++;
    end
    $display("%s: fail %b after %0d cycles", label, fail, cycles);
    repeat (4) @(negedge clk);
    tally(label);
  endtask

  // functional port of every wrapper: read in cycle t gives dout from t+3
  task automatic check_ports();
    logic [63:0] word;
    @(negedge clk);
    port_men = 6'b111111;
    port_wen = 1'b1;
    port_addr = 9'd200;
    port_din = 64'hA5A5_0F0F_1234_5678;
    port_bm = {64{1'b1}};
    @(negedge clk);
    port_addr = 9'd201;
    port_din = 64'h0123_4567_89AB_CDEF;
    @(negedge clk);
    port_wen = 1'b0;
    port_men = 6'd0;
    port_din = 64'd0;
    @(negedge clk);

    // half-word write lands two edges after it is asked
    port_men = 6'b111111;
    port_wen = 1'b1;
    port_addr = 9'd200;
    port_din = 64'h0;
    port_bm = 64'h0000_0000_FFFF_FFFF;
    @(negedge clk);
    port_men = 6'd0;
    port_wen = 1'b0;
    port_bm = {64{1'b1}};
    @(posedge clk);
    if (u_ref0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[200] !== 64'hA5A5_0F0F_1234_5678) begin
      $error("write reached the macro one edge after it was asked");
      errors++;
    end
    @(posedge clk);
    #0.1;
    if (u_ref0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[200] !== 64'hA5A5_0F0F_0000_0000) begin
      $error("masked write not in the macro two edges after it was asked");
      errors++;
    end

    @(negedge clk);
    port_men = 6'b111111;
    port_ren = 1'b1;
    port_addr = 9'd201;
    @(negedge clk);
    port_men = 6'd0;
    port_ren = 1'b0;
    @(negedge clk);
    if (ref0_dout === 64'h0123_4567_89AB_CDEF) begin
      $error("read data one cycle early");
      errors++;
    end
    @(negedge clk);
    for (int hold = 0; hold < 6; hold++) begin
      word = 64'h0123_4567_89AB_CDEF;
      if (ref0_dout !== word || ref1_dout !== word || res0_dout !== word || res1_dout !== word ||
          sxy_dout !== word || sxx_dout !== word[31:0]) begin
        $error("read data not there or not held, %0d cycles after t+3", hold);
        errors++;
      end
      if (hold == 1) begin
        port_men = 6'b111111;
        port_wen = 1'b1;
        port_addr = 9'd201;
        port_din = 64'd0;
      end else begin
        port_men = 6'd0;
        port_wen = 1'b0;
      end
      @(negedge clk);
    end
    $display("ports: read latency, hold and write timing checked");
    tally("ports");
  endtask

  // In test mode no macro sees an enable, whatever the engine and ports do.
  task automatic check_test_mode();
    int seen;
    seen = 0;
    test_mode = 1'b1;
    fork
      run_bist(6'd0, "test mode", 1'b0);
      begin
        for (int n = 0; n < 10300; n++) begin
          @(negedge clk);
          port_men = n[5:0];
          port_wen = n[6];
          port_ren = n[7];
          if (pin_bist_en != 6'd0 || pin_access != 6'd0)
            seen++;
        end
        port_men = 6'd0;
      end
    join
    test_mode = 1'b0;
    if (seen != 0) begin
      $error("macro enabled in test mode in %0d cycles", seen);
      errors++;
    end
    $display("test mode: macro enables held low");
    tally("test mode enables");
  endtask

  logic stuck_ref0 = 1'b0;

  // stuck-at-1 cell in REF0
  always @(negedge clk) begin
    if (stuck_ref0)
      u_ref0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[7][63] = 1'b1;
  end

  // A falling edge is needed so that registers from a random start reset.
  initial begin
    #1;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    checking = 1'b1;

    run_bist(6'b000000, "clean");

    // One bit flipped in RES1 and one in S_xx above the buffer range while
    // the first background is in its fourth element.
    fork
      run_bist(6'b101000, "flips");
      begin
        repeat (3000) @(negedge clk);
        u_res1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[100] ^= 64'h0000_0100_0000_0000;
        u_sxx.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[400] ^= 32'h0000_0001;
      end
    join

    // flip in S_xy during the checkerboard pass
    fork
      run_bist(6'b010000, "checkerboard flip");
      begin
        repeat (8000) @(negedge clk);
        u_sxy.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[511] ^= 64'h8000_0000_0000_0000;
      end
    join

    stuck_ref0 = 1'b1;
    run_bist(6'b000001, "stuck REF0");
    stuck_ref0 = 1'b0;

    run_bist(6'b000000, "clean again");

    check_ports();
    check_test_mode();

    if (bist_en_changes != 5 * 2 * 6) begin
      $error("%0d A_BIST_EN changes seen, expected %0d", bist_en_changes, 5 * 2 * 6);
      errors++;
    end
    tally("A_BIST_EN changes");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
