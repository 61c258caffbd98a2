// Two-stage squarer of the averager, summing the squares of a bin's two parts
module lsm_avg_square (
  input             clk,
  input             rst_n,
  input      [17:0] x,
  input             first,
  output reg [34:0] p
);

  // A window value lies within +-131070, so a square takes 34 bits and the
  // sum of two 35.
  reg [33:0] square;
  reg        first1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square <= 34'd0;
      first1 <= 1'b0;
      p <= 35'd0;
    end else begin
      square <= $signed(x) * $signed(x);
      first1 <= first;
      p <= first1 ? {1'b0, square} : p + {1'b0, square};
    end
  end

endmodule
