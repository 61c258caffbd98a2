`timescale 1ns/1ps

// AHB-Lite bridge: transfers, errors, both resets across the handshake
module lsm_ahb_bridge_tb;

  // clocks, hclk on a phase that drifts against clk
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #3.846 clk = ~clk;

  initial begin
    #2.7;
    forever #10 hclk = ~hclk;
  end

  // resets, the core one through a centre synchronizer as in the top
  logic hresetn = 1'b0;
  logic core_reset_n = 1'b0;
  wire  core_rst_n;

  lsm_reset_sync u_centre_reset (
    .clk(clk), .rst_n_in(core_reset_n), .test_mode(1'b0), .rst_n_out(core_rst_n)
  );

  // bus
  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
  } transfer_t;

  typedef struct {
    bit          error;
    logic [31:0] rdata;
    int          stretch;
  } result_t;

  transfer_t   queue [$];
  result_t     results [$];
  transfer_t   address_phase;
  transfer_t   data_phase;
  bit          address_active = 1'b0;
  bit          data_active = 1'b0;
  int          data_stretch;
  logic [31:0] bus_wdata = '0;
  logic        block_hready = 1'b0;

  wire        ahb_hsel = address_active;
  wire [11:0] ahb_haddr = address_phase.addr;
  wire [1:0]  ahb_htrans = address_active ? 2'b10 : 2'b00;
  wire        ahb_hwrite = address_phase.write;
  wire [2:0]  ahb_hsize = address_phase.size;
  wire [31:0] ahb_hrdata;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire        ahb_hready = ahb_hreadyout & ~block_hready;

  logic        irq_core = 1'b0;
  wire         irq;
  wire         reg_wr;
  wire         reg_rd;
  wire  [11:2] reg_addr;
  wire  [31:0] reg_wdata;
  logic [31:0] reg_rdata = '0;

  lsm_ahb_bridge dut (
    .hclk(hclk), .hresetn(hresetn), .clk(clk), .rst_n(core_rst_n), .test_mode(1'b0),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite), .ahb_hsize(ahb_hsize), .ahb_hwdata(bus_wdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata), .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp),
    .irq_core(irq_core), .irq(irq),
    .reg_wr(reg_wr), .reg_rd(reg_rd), .reg_addr(reg_addr),
    .reg_wdata(reg_wdata), .reg_rdata(reg_rdata)
  );

  int failed = 0;
  int checks = 0;

  task automatic expect_true(input string what, input bit condition);
    checks = checks + 1;
    if (!condition) begin
      $error("%s", what);
      failed = failed + 1;
    end
  endtask

  // master: samples before the edge, drives 1 ns after it
  initial begin
    bit          ready;
    bit          response;
    logic [31:0] rdata;
    bit          hready;
    bit          accepted;

    forever begin
      @(posedge hclk);
      ready = ahb_hreadyout;
      response = ahb_hresp;
      rdata = ahb_hrdata;
      hready = ahb_hready;
      #1;
      if (!hresetn) begin
        address_active = 1'b0;
        data_active = 1'b0;
        continue;
      end
      accepted = address_active & hready;
      if (data_active) begin
        if (ready) begin
          results.push_back('{response, rdata, data_stretch});
          data_active = 1'b0;
        end else begin
          data_stretch = data_stretch + 1;
        end
      end
      if (accepted) begin
        data_phase = address_phase;
        data_active = 1'b1;
        data_stretch = 0;
        bus_wdata = address_phase.wdata;
      end
      if (!address_active || accepted) begin
        if (queue.size() > 0) begin
          address_phase = queue.pop_front();
          address_active = 1'b1;
        end else begin
          address_active = 1'b0;
        end
      end
    end
  end

  // checks start once the first edges have applied the resets
  bit armed = 1'b0;

  initial begin
    repeat (2) @(posedge hclk);
    #1 armed = 1'b1;
  end

  // core side: register array with a write log
  logic [31:0] core_memory [0:1023];
  int          core_writes = 0;
  logic [11:2] write_addr_log [$];
  logic [31:0] write_data_log [$];
  bit          last_wr = 1'b0;
  bit          last_rd = 1'b0;

  always @(posedge clk) begin
    if (armed) begin
      if (reg_wr !== 1'b0 || reg_rd !== 1'b0)
        expect_true("core access while the core is in reset", core_rst_n === 1'b1);
      expect_true("reg_wr and reg_rd together", !(reg_wr && reg_rd));
      expect_true("reg_wr longer than one cycle", !(reg_wr && last_wr));
      expect_true("reg_rd longer than one cycle", !(reg_rd && last_rd));
    end
    last_wr <= reg_wr;
    last_rd <= reg_rd;
    if (reg_wr) begin
      core_memory[reg_addr] <= reg_wdata;
      core_writes <= core_writes + 1;
      write_addr_log.push_back(reg_addr);
      write_data_log.push_back(reg_wdata);
    end
    if (reg_rd)
      reg_rdata <= core_memory[reg_addr];
  end

  // protocol monitor
  bit first_error_cycle = 1'b0;

  always @(posedge hclk) begin
    if (!armed) begin
      first_error_cycle <= 1'b0;
    end else if (!hresetn) begin
      expect_true("hreadyout low in fabric reset", ahb_hreadyout === 1'b1);
      expect_true("hresp high in fabric reset", ahb_hresp === 1'b0);
      first_error_cycle <= 1'b0;
    end else begin
      if (first_error_cycle)
        expect_true("ERROR response without its second cycle", ahb_hresp && ahb_hreadyout);
      if (ahb_hresp && ahb_hreadyout)
        expect_true("ERROR second cycle without the first", first_error_cycle);
      if (ahb_hrdata !== 32'd0)
        expect_true("hrdata outside the last cycle of an OKAY read",
                    ahb_hreadyout && !ahb_hresp && data_active && !data_phase.write);
      first_error_cycle <= ahb_hresp & ~ahb_hreadyout;
    end
  end

  always @(negedge hclk) begin
    if (armed && !hresetn)
      expect_true("fabric outputs in reset", ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0);
  end

  // helpers
  task automatic run(input int count);
    int start = results.size();
    int timeout = 0;
    while (results.size() < start + count && timeout < 400 * count) begin
      @(posedge hclk);
      timeout = timeout + 1;
    end
    expect_true($sformatf("transfers did not finish (%0d of %0d)", results.size() - start, count),
                results.size() == start + count);
    #2;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    queue.push_back('{1'b1, addr, 3'd2, data});
  endtask

  task automatic read(input logic [11:0] addr);
    queue.push_back('{1'b0, addr, 3'd2, 32'd0});
  endtask

  task automatic single(input bit is_write, input logic [11:0] addr, input logic [2:0] size,
                        input logic [31:0] data, output result_t result);
    queue.push_back('{is_write, addr, size, data});
    run(1);
    result = results[results.size() - 1];
  endtask

  // Test steps act 2 ns after an edge, after the master has moved.
  task automatic idle(input int cycles);
    repeat (cycles) @(posedge hclk);
    #2;
  endtask

  // Presents a transfer at once, in the current cycle, so that it is
  // accepted at the next hclk edge.
  task automatic present(input bit is_write, input logic [11:0] addr, input logic [31:0] data);
    address_phase = '{is_write, addr, 3'd2, data};
    address_active = 1'b1;
  endtask

  logic [31:0] shadow [0:1023];
  int          min_stretch = 1000;
  int          max_stretch = 0;

  task automatic note_stretch(input int stretch);
    if (stretch < min_stretch)
      min_stretch = stretch;
    if (stretch > max_stretch)
      max_stretch = stretch;
  endtask

  initial begin
    result_t     result;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [11:0] addr;
    int          first;
    int          reference_write;
    int          reference_read;
    int          writes_before;
    int          edges;
    int          sweep_runs;
    int          errors_seen;
    realtime     offset;
    realtime     accepted_at;
    bit          is_write;
    int          stretch_ref;
    int          log_start;

    for (int k = 0; k < 1024; k++)
      core_memory[k] = 32'd0;
    for (int k = 0; k < 1024; k++)
      shadow[k] = 32'd0;

    #200;
    @(posedge hclk);
    #2;
    hresetn = 1'b1;
    core_reset_n = 1'b1;
    idle(8);

    // single transfers
    for (int n = 0; n < 24; n++) begin
      addr = {$urandom_range(0, 1023), 2'b00};
      value = $urandom;
      single(1'b1, addr, 3'd2, value, result);
      shadow[addr[11:2]] = value;
      expect_true("write answered ERROR", !result.error);
      note_stretch(result.stretch);
      single(1'b0, addr, 3'd2, 32'd0, result);
      expect_true($sformatf("read %03h gave %08h, expected %08h", addr, result.rdata, value),
                  !result.error && result.rdata === value);
      note_stretch(result.stretch);
      idle($urandom_range(0, 3));
    end
    $display("single transfers: data phase stretched %0d to %0d cycles", min_stretch, max_stretch);
    expect_true("single transfer outside 6 to 12 cycles", min_stretch >= 6 && max_stretch <= 12);

    // back-to-back transfers
    first = results.size();
    min_stretch = 1000;
    max_stretch = 0;
    for (int n = 0; n < 64; n++) begin
      addr = {$urandom_range(0, 31), 2'b00};
      if ($urandom_range(0, 1)) begin
        value = $urandom;
        write(addr, value);
      end else begin
        read(addr);
      end
    end
    begin
      transfer_t issued [$];
      issued = queue;
      run(64);
      foreach (issued[k]) begin
        result = results[first + k];
        expect_true("back-to-back ERROR", !result.error);
        note_stretch(result.stretch);
        if (issued[k].write)
          shadow[issued[k].addr[11:2]] = issued[k].wdata;
        else
          expect_true($sformatf("back-to-back read %03h gave %08h, expected %08h", issued[k].addr,
                                result.rdata, shadow[issued[k].addr[11:2]]),
                      result.rdata === shadow[issued[k].addr[11:2]]);
      end
    end
    $display("back-to-back transfers: data phase stretched %0d to %0d cycles", min_stretch, max_stretch);
    expect_true("back-to-back transfer outside 6 to 12 cycles", min_stretch >= 6 && max_stretch <= 12);

    // size and alignment errors change nothing and read 0
    writes_before = core_writes;
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      single(1'b1, 12'h040, size[2:0], 32'hDEAD_BEEF, result);
      expect_true($sformatf("write of size %0d not ERROR", size), result.error);
      single(1'b0, 12'h040, size[2:0], 32'd0, result);
      expect_true($sformatf("read of size %0d not ERROR with 0", size), result.error && result.rdata === 32'd0);
    end
    for (int offset_bits = 1; offset_bits < 4; offset_bits++) begin
      single(1'b1, 12'h040 | offset_bits[11:0], 3'd2, 32'hDEAD_BEEF, result);
      expect_true("unaligned write not ERROR", result.error);
      single(1'b0, 12'h040 | offset_bits[11:0], 3'd2, 32'd0, result);
      expect_true("unaligned read not ERROR with 0", result.error && result.rdata === 32'd0);
    end
    idle(4);
    expect_true("an erroneous write reached the core", core_writes == writes_before);
    first = results.size();
    queue.push_back('{1'b1, 12'h044, 3'd1, 32'h1});
    write(12'h044, 32'h0000_0044);
    queue.push_back('{1'b0, 12'h046, 3'd2, 32'h0});
    read(12'h044);
    run(4);
    expect_true("mixed sequence", results[first].error && !results[first + 1].error &&
                results[first + 2].error && !results[first + 3].error &&
                results[first + 3].rdata === 32'h0000_0044);
    shadow[12'h044 >> 2] = 32'h0000_0044;

    // hready held low by another slave
    writes_before = core_writes;
    block_hready = 1'b1;
    present(1'b1, 12'h048, 32'h4848_4848);
    idle(6);
    expect_true("transfer started while hready was low", core_writes == writes_before && !data_active);
    block_hready = 1'b0;
    run(1);
    expect_true("transfer after hready returned", !results[results.size() - 1].error &&
                core_memory[12'h048 >> 2] === 32'h4848_4848);
    shadow[12'h048 >> 2] = 32'h4848_4848;

    // interrupt follows within four hclk cycles
    for (int n = 0; n < 8; n++) begin
      #($urandom_range(0, 19000) / 1000.0);
      irq_core = ~irq_core;
      edges = 0;
      while (irq !== irq_core && edges < 10) begin
        @(posedge hclk);
        #0.1;
        edges = edges + 1;
      end
      expect_true($sformatf("irq followed after %0d hclk edges", edges), edges <= 4);
      idle(3);
    end

    // reference stretch of an undisturbed write and read
    single(1'b1, 12'h100, 3'd2, 32'h1, result);
    reference_write = result.stretch;
    single(1'b0, 12'h100, 3'd2, 32'h0, result);
    reference_read = result.stretch;
    shadow[12'h100 >> 2] = 32'h1;

    // a core reset while a transfer is in progress
    sweep_runs = 0;
    errors_seen = 0;
    for (offset = 0.0; offset < 20.0 * (reference_write + 1); offset += 2.3) begin
      is_write = (sweep_runs % 2) == 0;
      stretch_ref = is_write ? reference_write : reference_read;
      old_value = core_memory[12'h104 >> 2];
      new_value = $urandom;
      idle(2);
      present(is_write, 12'h104, new_value);
      @(posedge hclk);
      accepted_at = $realtime;
      #(offset);
      core_reset_n = 1'b0;
      run(1);
      result = results[results.size() - 1];
      if (offset < 20.0 * stretch_ref - 45.0)
        expect_true($sformatf("transfer %0.1f ns into a core reset gave OKAY", offset), result.error);
      if (result.error) begin
        errors_seen = errors_seen + 1;
        expect_true("ERROR read with data", result.rdata === 32'd0);
      end else if (!is_write) begin
        expect_true("OKAY read before the core reset", result.rdata === old_value);
      end
      while ($realtime < accepted_at + offset + 120.0)
        #1;
      @(posedge hclk);
      #2;
      core_reset_n = 1'b1;
      present(1'b0, 12'h104, 32'd0);
      run(1);
      result = results[results.size() - 1];
      expect_true("read in the first cycle after a core reset", !result.error &&
                  result.rdata === core_memory[12'h104 >> 2]);
      sweep_runs = sweep_runs + 1;
    end
    $display("core reset sweep: %0d runs, %0d answered ERROR", sweep_runs, errors_seen);

    // a long core reset leaves the fabric ready and errors every transfer
    core_reset_n = 1'b0;
    idle(4);
    expect_true("fabric not ready in a core reset", ahb_hreadyout === 1'b1);
    first = results.size();
    write(12'h108, 32'h1);
    read(12'h108);
    write(12'h10C, 32'h1);
    run(3);
    for (int k = 0; k < 3; k++)
      expect_true("transfer in a core reset not ERROR", results[first + k].error &&
                  results[first + k].rdata === 32'd0);
    @(posedge hclk);
    #2;
    core_reset_n = 1'b1;
    present(1'b1, 12'h108, 32'h0000_1080);
    run(1);
    expect_true("write in the first cycle after a long core reset",
                !results[results.size() - 1].error && core_memory[12'h108 >> 2] === 32'h0000_1080);

    // a fabric reset at each point of a write's crossing
    sweep_runs = 0;
    errors_seen = 0;
    for (offset = 0.0; offset < 20.0 * (reference_write + 3); offset += 1.3) begin
      old_value = core_memory[12'h10C >> 2];
      new_value = $urandom;
      idle(3);
      log_start = write_addr_log.size();
      present(1'b1, 12'h10C, new_value);
      @(posedge hclk);
      #(offset);
      hresetn = 1'b0;
      #100;
      @(posedge hclk);
      #2;
      hresetn = 1'b1;
      present(1'b0, 12'h10C, 32'd0);
      run(1);
      result = results[results.size() - 1];
      value = core_memory[12'h10C >> 2];
      expect_true($sformatf("register holds %08h, neither %08h nor %08h", value, old_value, new_value),
                  value === old_value || value === new_value);
      expect_true("read in the first cycle after a fabric reset", !result.error && result.rdata === value);
      expect_true("more than one write per transfer", write_addr_log.size() - log_start <= 1);
      for (int k = log_start; k < write_addr_log.size(); k++)
        expect_true("a write with another address or data",
                    write_addr_log[k] == (12'h10C >> 2) && write_data_log[k] === new_value);
      if (value === new_value)
        errors_seen = errors_seen + 1;
      sweep_runs = sweep_runs + 1;
    end
    $display("fabric reset sweep: %0d runs, %0d writes completed", sweep_runs, errors_seen);
    expect_true("fabric reset sweep saw only one outcome", errors_seen > 0 && errors_seen < sweep_runs);

    // both resets together at the minimum length
    for (int n = 0; n < 6; n++) begin
      idle(2);
      write(12'h110, n);
      run(1);
      #($urandom_range(0, 19000) / 1000.0);
      hresetn = 1'b0;
      core_reset_n = 1'b0;
      #100;
      @(posedge hclk);
      #2;
      hresetn = 1'b1;
      core_reset_n = 1'b1;
      present(1'b0, 12'h110, 32'd0);
      run(1);
      result = results[results.size() - 1];
      expect_true("read in the first cycle after both resets", !result.error && result.rdata === n);
    end

    // earlier data still in place
    for (int k = 0; k < 32; k++) begin
      single(1'b0, {k[9:0], 2'b00}, 3'd2, 32'd0, result);
      expect_true("data lost", !result.error && result.rdata === shadow[k]);
    end

    $display("lsm_ahb_bridge_tb: %0d passed, %0d failed", checks - failed, failed);
    if (failed != 0)
      $error("bridge bench failed");
    $finish;
  end

  initial begin
    #5ms;
    $error("watchdog");
    $finish;
  end

endmodule
