// FFT datapath of one stream.
// Four buffer words of a group are collected and held while a serial
// radix-4 butterfly forms one output sample a cycle, k = 0 to 3 for both
// butterflies of the group. Each output is scaled by the pass shift, rotated
// by the complex multiplier (z0 and the radix-2 pass bypass it) and paired
// into the write word. The written values set the peak flags for the next
// pass.
module lsm_fft_datapath (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         clear,
  input  [63:0] rdata,
  input  [3:0]  load,
  input         step_valid,
  input  [2:0]  step_index,
  input         step_radix2,
  input  [1:0]  shift,
  input  [15:0] twiddle_re,
  input  [15:0] twiddle_im,
  input         peak_clear,
  output [63:0] wdata,
  output [3:0]  peak_over
);

  reg  [63:0] read_word;
  reg  [63:0] word_a;
  reg  [63:0] word_b;
  reg  [63:0] word_c;
  reg  [63:0] hold_a;
  reg  [63:0] hold_b;
  reg  [63:0] hold_c;
  reg  [63:0] hold_d;

  // group clocks
  // Each group register is clocked on its load alone, so that synthesis keeps
  // no hold multiplexer on it. The read register has a gate of its own, held
  // open, so that in simulation it takes its edge in the same delta as the
  // registers it feeds. Its source must sit behind a gate too, as the memory
  // wrappers' read registers do.
  wire       read_clk;
  wire [3:0] load_clk;

  lsm_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (1'b1),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  genvar group;
  generate
    for (group = 0; group < 4; group = group + 1) begin : g_load
      lsm_clock_gate u_gate (
        .clk     (clk),
        .enable  (load[group]),
        .scan_en (scan_en),
        .gclk    (load_clk[group])
      );
    end
  endgenerate

  // read register and group collection
  always @(posedge read_clk) begin
    read_word <= rdata;
  end

  always @(posedge load_clk[0]) begin
    word_a <= read_word;
  end

  always @(posedge load_clk[1]) begin
    word_b <= read_word;
  end

  always @(posedge load_clk[2]) begin
    word_c <= read_word;
  end

  always @(posedge load_clk[3]) begin
    hold_a <= word_a;
    hold_b <= word_b;
    hold_c <= word_c;
    hold_d <= read_word;
  end

  // The shared controls and the twiddle are registered again in each
  // datapath, so that their fan-out into the wide selects and the multiplier
  // stays local. Synthesis must not join these with the other datapath's.
  reg         local_valid;
  reg  [2:0]  local_index;
  reg         local_radix2;
  reg  [1:0]  local_shift;
  reg  [15:0] local_twiddle_re;
  reg  [15:0] local_twiddle_im;

  always @(posedge clk) begin
    local_index <= step_index;
    local_radix2 <= step_radix2;
    local_shift <= shift;
    local_twiddle_re <= twiddle_re;
    local_twiddle_im <= twiddle_im;
  end

  // butterfly inputs
  wire        half = local_index[0];
  wire [1:0]  output_k = local_index[2:1];
  wire [31:0] sample_a = half ? hold_a[63:32] : hold_a[31:0];
  wire [31:0] sample_b = half ? hold_b[63:32] : hold_b[31:0];
  wire [31:0] sample_c = half ? hold_c[63:32] : hold_c[31:0];
  wire [31:0] sample_d = half ? hold_d[63:32] : hold_d[31:0];

  reg  [63:0] pair_word;

  always @(*) begin
    case (output_k)
      2'd0: pair_word = hold_a;
      2'd1: pair_word = hold_b;
      2'd2: pair_word = hold_c;
      default: pair_word = hold_d;
    endcase
  end

  // In the radix-2 pass the first adder takes both samples of one word and
  // the second adder is forced to zero.
  wire [31:0] first = local_radix2 ? pair_word[31:0] : sample_a;
  wire [31:0] second = local_radix2 ? pair_word[63:32] : sample_c;
  wire        first_sub = local_radix2 ? half : output_k[0];

  wire signed [16:0] first_re = {first[15], first[15:0]};
  wire signed [16:0] first_im = {first[31], first[31:16]};
  wire signed [16:0] second_re = {second[15], second[15:0]};
  wire signed [16:0] second_im = {second[31], second[31:16]};
  wire signed [16:0] b_re = {sample_b[15], sample_b[15:0]};
  wire signed [16:0] b_im = {sample_b[31], sample_b[31:16]};
  wire signed [16:0] d_re = {sample_d[15], sample_d[15:0]};
  wire signed [16:0] d_im = {sample_d[31], sample_d[31:16]};

  reg  signed [16:0] t_re;
  reg  signed [16:0] t_im;
  reg  signed [16:0] u_re;
  reg  signed [16:0] u_im;
  reg                t_valid;
  reg                t_swap;
  reg                t_sub_re;
  reg                t_sub_im;
  reg                t_bypass;

  // stage 1, a +- c and b +- d
  always @(posedge clk) begin
    t_re <= first_sub ? first_re - second_re : first_re + second_re;
    t_im <= first_sub ? first_im - second_im : first_im + second_im;
    if (local_radix2) begin
      u_re <= 17'sd0;
      u_im <= 17'sd0;
    end else begin
      u_re <= output_k[0] ? b_re - d_re : b_re + d_re;
      u_im <= output_k[0] ? b_im - d_im : b_im + d_im;
    end
    t_swap <= output_k[0] & ~local_radix2;
    t_sub_re <= output_k[1] & ~local_radix2;
    t_sub_im <= (output_k[1] ^ output_k[0]) & ~local_radix2;
    t_bypass <= (output_k == 2'd0) | local_radix2;
  end

  // stage 2, y = t0 +- t2 or t1 -+ j t3
  wire signed [17:0] t_re_wide = {t_re[16], t_re};
  wire signed [17:0] t_im_wide = {t_im[16], t_im};
  wire signed [17:0] u_re_wide = {u_re[16], u_re};
  wire signed [17:0] u_im_wide = {u_im[16], u_im};
  wire signed [17:0] u_first = t_swap ? u_im_wide : u_re_wide;
  wire signed [17:0] u_second = t_swap ? u_re_wide : u_im_wide;

  reg  signed [17:0] y_re;
  reg  signed [17:0] y_im;
  reg                y_valid;
  reg                y_bypass;

  always @(posedge clk) begin
    y_re <= t_sub_re ? t_re_wide - u_first : t_re_wide + u_first;
    y_im <= t_sub_im ? t_im_wide - u_second : t_im_wide + u_second;
    y_bypass <= t_bypass;
  end

  // stage 3, z = rsh(y, shift)
  reg  signed [18:0] rounding;

  always @(*) begin
    case (local_shift)
      2'd0: rounding = 19'sd0;
      2'd1: rounding = 19'sd1;
      2'd2: rounding = 19'sd2;
      default: rounding = 19'sd4;
    endcase
  end

  wire signed [18:0] rounded_re = y_re + rounding;
  wire signed [18:0] rounded_im = y_im + rounding;

  reg  [15:0] z_re;
  reg  [15:0] z_im;
  reg         z_valid;
  reg         z_bypass;

  always @(posedge clk) begin
    case (local_shift)
      2'd0: begin
        z_re <= rounded_re[15:0];
        z_im <= rounded_im[15:0];
      end
      2'd1: begin
        z_re <= rounded_re[16:1];
        z_im <= rounded_im[16:1];
      end
      2'd2: begin
        z_re <= rounded_re[17:2];
        z_im <= rounded_im[17:2];
      end
      default: begin
        z_re <= rounded_re[18:3];
        z_im <= rounded_im[18:3];
      end
    endcase
    z_bypass <= y_bypass;
  end

  // rotation
  wire [15:0] out_re;
  wire [15:0] out_im;

  lsm_fft_cmul u_cmul (
    .clk    (clk),
    .z_re   (z_re),
    .z_im   (z_im),
    .w_re   (local_twiddle_re),
    .w_im   (local_twiddle_im),
    .bypass (z_bypass),
    .out_re (out_re),
    .out_im (out_im)
  );

  // The newest sample is the upper half of the write word, so on a write
  // cycle the word holds samples 2k + 1 and 2k.
  reg  [31:0] older;

  always @(posedge clk) begin
    older <= {out_im, out_re};
  end

  assign wdata = {out_im, out_re, older};

  // valid pipeline and peak flags
  reg         product_valid;
  reg         out_valid;
  reg  [3:0]  over;

  wire signed [15:0] peak_re = out_re;
  wire signed [15:0] peak_im = out_im;
  wire [3:0] over_now;

  assign over_now[0] = (peak_re > 16'sd4096) | (peak_re < -16'sd4096) | (peak_im > 16'sd4096) | (peak_im < -16'sd4096);
  assign over_now[1] = (peak_re > 16'sd8192) | (peak_re < -16'sd8192) | (peak_im > 16'sd8192) | (peak_im < -16'sd8192);
  assign over_now[2] = (peak_re > 16'sd16383) | (peak_re < -16'sd16383) | (peak_im > 16'sd16383) | (peak_im < -16'sd16383);
  assign over_now[3] = (peak_re > 16'sd16384) | (peak_re < -16'sd16384) | (peak_im > 16'sd16384) | (peak_im < -16'sd16384);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_valid <= 1'b0;
      t_valid <= 1'b0;
      y_valid <= 1'b0;
      z_valid <= 1'b0;
      product_valid <= 1'b0;
      out_valid <= 1'b0;
      over <= 4'd0;
    end else if (clear) begin
      local_valid <= 1'b0;
      t_valid <= 1'b0;
      y_valid <= 1'b0;
      z_valid <= 1'b0;
      product_valid <= 1'b0;
      out_valid <= 1'b0;
      over <= 4'd0;
    end else begin
      local_valid <= step_valid;
      t_valid <= local_valid;
      y_valid <= t_valid;
      z_valid <= y_valid;
      product_valid <= z_valid;
      out_valid <= product_valid;
      if (peak_clear)
        over <= 4'd0;
      else if (out_valid)
        over <= over | over_now;
    end
  end

  assign peak_over = over;

endmodule
