// Two-stage squarer of the averager, summing the squares of a bin's two parts
module lsm_avg_square (
  input             clk,
  input             rst_n,
  input      [17:0] x,
  input             first,
  output reg [35:0] p
);

  reg [16:0] high_square;
  reg [17:0] middle;
  reg [17:0] low_square;
  reg        first1;

  // x = h 2^9 + l with h signed and l unsigned, so
  // x^2 = h^2 2^18 + h l 2^10 + l^2, where l^2 < 2^18 needs no adder
  wire [8:0] high = x[17:9];
  wire [8:0] low = x[8:0];

  wire [35:0] square = {1'b0, high_square, low_square} + {{8{middle[17]}}, middle, 10'd0};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_square <= 17'd0;
      middle <= 18'd0;
      low_square <= 18'd0;
      first1 <= 1'b0;
      p <= 36'd0;
    end else begin
      high_square <= $signed(high) * $signed(high);
      middle <= $signed(high) * $signed({1'b0, low});
      low_square <= low * low;
      first1 <= first;
      p <= first1 ? square : p + square;
    end
  end

endmodule
