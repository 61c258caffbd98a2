// Scan shift of the placed netlist
`timescale 1ns/1ps

module lsm_scan_tb;

  localparam int LANES = 4;
  localparam int MACROS = 6 * LANES;
  localparam int CHAINS = 20;
  localparam int MAX_LENGTH = 1400;
  localparam int TAIL = 64;
  localparam realtime PERIOD = 40.0;

  logic shift_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  bit shifting;
  int macro_samples;
  int lengths [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + TAIL];

  // clk and hclk both come from the tester in shift
  always #(PERIOD / 2) shift_clk = ~shift_clk;

  lsm dut (
    .clk(shift_clk),
    .hclk(shift_clk),
    .rst_n(1'b1),
    .hresetn(1'b1),
    .can_valid('0),
    .can_ref_i('0),
    .can_ref_q('0),
    .can_res_i('0),
    .can_res_q('0),
    .code_atten(),
    .code_step(),
    .code_valid(),
    .ahb_hsel(1'b0),
    .ahb_haddr('0),
    .ahb_htrans('0),
    .ahb_hwrite(1'b0),
    .ahb_hsize('0),
    .ahb_hwdata('0),
    .ahb_hready(1'b1),
    .ahb_hrdata(),
    .ahb_hreadyout(),
    .ahb_hresp(),
    .irq(),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bind RM_IHPSG13_1P_256x64_c2_bm_bist lsm_scan_macro_check macro_check (.*);
  bind RM_IHPSG13_1P_512x64_c2_bm_bist lsm_scan_macro_check macro_check (.*);
  bind RM_IHPSG13_1P_512x32_c2_bm_bist lsm_scan_macro_check macro_check (.*);

  // The cell models have no delays. Every scan flop gets 1 ns from clock to Q, so that a flop behind a
  // clock gate or buffer never takes the value that its neighbour launched on the same edge.
  initial $sdf_annotate("tb/scan/lsm_scan.sdf", dut);

  initial begin
    string chain_file;
    int file;
    int index;
    int length;
    int inversion;
    int found;
    int mode;
    int longest;
    int compared;
    int errors;
    bit expected;

    // Chain chain_file of the scan check
    if (!$value$plusargs("chains=%s", chain_file)) $fatal(1, "no chain chain_file, give +chains=FILE");
    file = $fopen(chain_file, "r");
    if (file == 0) $fatal(1, "cannot read %s", chain_file);
    lengths = '{default: 0};
    found = 0;
    while ($fscanf(file, "%d %d %d", index, length, inversion) == 3) begin
      if (index < 0 || index >= CHAINS || length < 1 || length > MAX_LENGTH) $fatal(1, "bad row %0d %0d in %s", index, length, chain_file);
      lengths[index] = length;
      inverted[index] = inversion[0];
      found++;
    end
    $fclose(file);
    if (found != CHAINS) $fatal(1, "%s lists %0d chains, not %0d", chain_file, found, CHAINS);
    longest = 0;
    foreach (lengths[i]) begin
      if (lengths[i] == 0) $fatal(1, "chain %0d is missing from %s", i, chain_file);
      if (lengths[i] > longest) longest = lengths[i];
    end

    foreach (pattern[i, k]) pattern[i][k] = 1'($urandom_range(1));

    // Shift mode
    // The flops start unknown and are not reset, so every compared bit must have come down the chain.
    if (!$value$plusargs("test_mode=%d", mode)) mode = 1;
    test_mode = 1'(mode);
    scan_en = 1'b1;
    repeat (2) @(negedge shift_clk);
    shifting = 1'b1;

    // Shift, compare at each falling edge, then drive the next bit
    compared = 0;
    errors = 0;
    for (int cycle = 0; cycle < longest + TAIL; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= lengths[i]) begin
          expected = pattern[i][cycle - lengths[i]] ^ inverted[i];
          compared++;
          if (scan_out[i] !== expected) begin
            errors++;
            if (errors <= 10) $error("chain %0d, cycle %0d: scan_out %b, expected %b", i, cycle, scan_out[i], expected);
          end
        end
        scan_in[i] = pattern[i][cycle];
      end
      @(negedge shift_clk);
    end
    shifting = 1'b0;

    $display("scan shift: %0d chains, longest %0d, %0d cycles, %0d bits compared, %0d wrong",
             CHAINS, longest, longest + TAIL, compared, errors);
    $display("scan shift: %0d macro samples, %0d macros each cycle", macro_samples, macro_samples / (longest + TAIL));
    if (macro_samples != MACROS * (longest + TAIL)) $fatal(1, "expected %0d macros in every cycle", MACROS);
    if (errors != 0) $fatal(1, "scan shift failed");
    $display("scan shift: pass");
    $finish;
  end

endmodule
