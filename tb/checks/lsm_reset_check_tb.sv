// Four-state reset check of lsm
`timescale 1ns/1ps

module lsm_reset_check_tb;

  // Lanes of the design under check, which make defines: the flow's LANES for the RTL, the width of
  // code_valid for a netlist
  localparam int LANES = `RESET_CHECK_LANES;
  localparam realtime CLK_HALF = 3.846;
  localparam realtime HCLK_HALF = 10.0;

  // The shortest resets that the interface allows, then a long watch after them
  localparam realtime RESET_NS = 100.0;
  localparam int WATCH_CYCLES = 400;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  wire [6*LANES-1:0] code_atten;
  wire [4*LANES-1:0] code_step;
  wire [LANES-1:0]   code_valid;
  wire [31:0]        ahb_hrdata;
  wire               ahb_hreadyout;
  wire               ahb_hresp;
  wire               irq;
  wire [19:0]        scan_out;

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #1.7;
    forever #(HCLK_HALF) hclk = ~hclk;
  end

`ifdef RESET_CHECK_NETLIST
  lsm dut (
`else
  lsm #(
    .LANES(LANES)
  ) dut (
`endif
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .can_valid({LANES{1'b0}}),
    .can_ref_i({12*LANES{1'b0}}),
    .can_ref_q({12*LANES{1'b0}}),
    .can_res_i({12*LANES{1'b0}}),
    .can_res_q({12*LANES{1'b0}}),
    .code_atten(code_atten),
    .code_step(code_step),
    .code_valid(code_valid),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'h0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'h0),
    .ahb_hready(1'b1),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'h0),
    .scan_out(scan_out)
  );

  int failures = 0;
  bit watching = 1'b0;

  // scan_out is left out: on a netlist each bit shows the last flop of its chain, which may be a data
  // register without reset, and it carries nothing outside shift.
  task automatic check_outputs(string clock);
    string unknown = "";
    if ($isunknown(code_atten))
      unknown = {unknown, $sformatf(" code_atten=%b", code_atten)};
    if ($isunknown(code_step))
      unknown = {unknown, $sformatf(" code_step=%b", code_step)};
    if ($isunknown(code_valid))
      unknown = {unknown, $sformatf(" code_valid=%b", code_valid)};
    if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp))
      unknown = {unknown, $sformatf(" ahb_hreadyout=%b ahb_hresp=%b", ahb_hreadyout, ahb_hresp)};
    if ($isunknown(irq))
      unknown = {unknown, $sformatf(" irq=%b", irq)};
    if ($isunknown(ahb_hrdata))
      unknown = {unknown, $sformatf(" ahb_hrdata=%h", ahb_hrdata)};
    if (unknown != "") begin
      failures++;
      if (failures <= 10)
        $display("[%0t] unknown after reset, at %s:%s", $time, clock, unknown);
    end
  endtask

  // Outputs leave flops on either clock, so both are sampled in mid-cycle
  always @(negedge clk)
    if (watching)
      check_outputs("clk");

  always @(negedge hclk)
    if (watching)
      check_outputs("hclk");

  // A design whose ports are wider or narrower than the check's lane count would leave bits unwatched
  initial begin
    if ($bits(dut.code_atten) != 6 * LANES || $bits(dut.code_step) != 4 * LANES || $bits(dut.code_valid) != LANES ||
        $bits(dut.can_valid) != LANES || $bits(dut.can_ref_i) != 12 * LANES)
      $fatal(1, "RESET CHECK FAIL: the design's ports do not have %0d lanes (code_valid is %0d bits)", LANES,
             $bits(dut.code_valid));
    $display("reset check of %0d lanes: code_atten %0d, code_step %0d, code_valid %0d bits", LANES,
             $bits(code_atten), $bits(code_step), $bits(code_valid));
  end

  initial begin
    #(RESET_NS);
    watching = 1'b1;
    @(posedge clk);
    rst_n <= #1 1'b1;
    @(posedge hclk);
    hresetn <= #1 1'b1;
    repeat (WATCH_CYCLES) @(posedge clk);
    if (failures != 0)
      $fatal(1, "RESET CHECK FAIL: %0d samples with an unknown output", failures);
    $display("RESET CHECK PASS: no unknown output in %0d clk cycles from the end of the resets", WATCH_CYCLES);
    $finish;
  end

endmodule
