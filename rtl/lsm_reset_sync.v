// Reset synchronizer: asynchronous assert, release after two clocks
module lsm_reset_sync (
  input  clk,
  input  rst_n_in,
  input  test_mode,
  output rst_n_out
);

  reg meta;
  reg stable;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta <= 1'b1;
      stable <= meta;
    end
  end

  // bypass for scan
  assign rst_n_out = test_mode ? rst_n_in : stable;

endmodule
