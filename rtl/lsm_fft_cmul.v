// Complex rotation z w / 2^15 with rounding, two register stages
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

  // Each 16x16 product is split at bit 8 of the twiddle. The first stage
  // forms the eight 16x8 partial products on their own, and the second stage
  // adds them with the rounding constant. Summing the pairs in the first
  // stage already missed the clock after placement.
  reg signed [23:0] re_re_high;
  reg signed [23:0] im_im_high;
  reg signed [24:0] re_re_low;
  reg signed [24:0] im_im_low;
  reg signed [23:0] re_im_high;
  reg signed [23:0] im_re_high;
  reg signed [24:0] re_im_low;
  reg signed [24:0] im_re_low;
  reg        [15:0] held_re;
  reg        [15:0] held_im;
  reg               held_bypass;

  wire signed [15:0] a_re = z_re;
  wire signed [15:0] a_im = z_im;
  wire signed [7:0]  w_re_high = w_re[15:8];
  wire signed [8:0]  w_re_low = {1'b0, w_re[7:0]};
  wire signed [7:0]  w_im_high = w_im[15:8];
  wire signed [8:0]  w_im_low = {1'b0, w_im[7:0]};

  // partial products
  always @(posedge clk) begin
    re_re_high <= a_re * w_re_high;
    im_im_high <= a_im * w_im_high;
    re_re_low <= a_re * w_re_low;
    im_im_low <= a_im * w_im_low;
    re_im_high <= a_re * w_im_high;
    im_re_high <= a_im * w_re_high;
    re_im_low <= a_re * w_im_low;
    im_re_low <= a_im * w_re_low;
    held_re <= z_re;
    held_im <= z_im;
    held_bypass <= bypass;
  end

  // Only bits 30:15 are kept, and the result is known to fit 16 bits, so
  // the sums are formed modulo 2^31.
  wire [30:0] sum_re = {re_re_high[22:0], 8'd0} - {im_im_high[22:0], 8'd0}
                     + {{6{re_re_low[24]}}, re_re_low} - {{6{im_im_low[24]}}, im_im_low} + 31'd16384;
  wire [30:0] sum_im = {re_im_high[22:0], 8'd0} + {im_re_high[22:0], 8'd0}
                     + {{6{re_im_low[24]}}, re_im_low} + {{6{im_re_low[24]}}, im_re_low} + 31'd16384;

  // sum and round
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
