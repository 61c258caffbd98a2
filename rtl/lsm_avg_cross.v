// Two-stage sum or difference of two 18 x 18 signed products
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

  reg [27:0] ab_low;
  reg [26:0] ab_high;
  reg [27:0] cd_low;
  reg [26:0] cd_high;
  reg        subtract1;

  // b and d are split into a signed upper and an unsigned lower half, so the
  // first stage holds 18 x 9 arrays and the second their sum
  wire [35:0] ab = {ab_high, 9'd0} + {{8{ab_low[27]}}, ab_low};
  wire [35:0] cd = {cd_high, 9'd0} + {{8{cd_low[27]}}, cd_low};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ab_low <= 28'd0;
      ab_high <= 27'd0;
      cd_low <= 28'd0;
      cd_high <= 27'd0;
      subtract1 <= 1'b0;
      p <= 36'd0;
    end else begin
      ab_low <= $signed(a) * $signed({1'b0, b[8:0]});
      ab_high <= $signed(a) * $signed(b[17:9]);
      cd_low <= $signed(c) * $signed({1'b0, d[8:0]});
      cd_high <= $signed(c) * $signed(d[17:9]);
      subtract1 <= subtract;
      p <= subtract1 ? (ab - cd) : (ab + cd);
    end
  end

endmodule
