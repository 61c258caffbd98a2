// Macro enables during scan shift, bound into every SRAM macro
module lsm_scan_macro_check (
  input A_MEN,
  input A_BIST_EN,
  input A_BIST_MEN
);

  // An X counts as enabled, because the wrapper must drive a hard 0 in test_mode.
  always @(posedge lsm_scan_tb.shift_clk) begin
    if (lsm_scan_tb.shifting) begin
      lsm_scan_tb.macro_samples++;
      assert (A_MEN === 1'b0 && A_BIST_EN === 1'b0 && A_BIST_MEN === 1'b0)
      else $error("%m: A_MEN %b, A_BIST_EN %b, A_BIST_MEN %b during shift", A_MEN, A_BIST_EN, A_BIST_MEN);
    end
  end

endmodule
