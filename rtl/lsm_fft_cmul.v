// Complex rotation z w / 2^15 with rounding, two register stages.
// The rotation takes three real products instead of four: with
// k1 = wr (zr + zi), k2 = zr (wi - wr) and k3 = zi (wr + wi), the real part is
// k1 - k3 and the imaginary part k1 + k2, exactly. The first stage registers
// z, its sum and the two twiddle sums, and the second forms the products and
// rounds.
module lsm_fft_cmul (
  input             clk,
  input      [15:0] z_re,
  input      [15:0] z_im,
  input      [15:0] w_re,
  input      [15:0] w_im,
  input             bypass,
  output reg [15:0] out_re,
  output reg [15:0] out_im
);

  reg signed [15:0] held_re;
  reg signed [15:0] held_im;
  reg signed [16:0] held_sum;
  reg signed [15:0] twiddle_re;
  reg signed [16:0] twiddle_sum;
  reg signed [16:0] twiddle_diff;
  reg               held_bypass;

  // operands and their sums
  always @(posedge clk) begin
    held_re <= z_re;
    held_im <= z_im;
    held_sum <= $signed(z_re) + $signed(z_im);
    twiddle_re <= w_re;
    twiddle_sum <= $signed(w_re) + $signed(w_im);
    twiddle_diff <= $signed(w_im) - $signed(w_re);
    held_bypass <= bypass;
  end

  // Only bits 30:15 are kept, and the result is known to fit 16 bits, so
  // the products and sums are formed modulo 2^31.
  wire signed [30:0] k1 = twiddle_re * held_sum;
  wire signed [30:0] k2 = held_re * twiddle_diff;
  wire signed [30:0] k3 = held_im * twiddle_sum;
  wire        [30:0] sum_re = k1 - k3 + 31'd16384;
  wire        [30:0] sum_im = k1 + k2 + 31'd16384;

  // products, sum and round
  always @(posedge clk) begin
    if (held_bypass) begin
      out_re <= held_re;
      out_im <= held_im;
    end else begin
      out_re <= sum_re[30:15];
      out_im <= sum_im[30:15];
    end
  end

endmodule
