// Sum or difference of two 18 x 18 signed products, registered twice
module lsm_avg_cross (
  input             clk,
  input             rst_n,
  input      [17:0] a,
  input      [17:0] b,
  input      [17:0] c,
  input      [17:0] d,
  input             subtract,
  output reg [35:0] p
);

  // Synthesis builds both products and the sum as one tree with a single
  // carry network, so the second stage is a plain copy.
  wire signed [35:0] ab = $signed(a) * $signed(b);
  wire signed [35:0] cd = $signed(c) * $signed(d);

  reg [35:0] sum;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= 36'd0;
      p <= 36'd0;
    end else begin
      sum <= subtract ? (ab - cd) : (ab + cd);
      p <= sum;
    end
  end

endmodule
