// The averager reads both working buffers in natural bin order, from bin 511
// round to bin 0 again, so that every bin sees both neighbours of its
// frequency window. A bin takes two cycles, in which a squarer forms P, a pair
// of multipliers forms C.re and then C.im, and each power memory does one read
// and one write. A bin is written back thirteen cycles after its read and no
// bin is read twice, so a read never meets a pending write.
module lsm_averager (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         start,
  input         abort,
  input         load,
  input  [2:0]  avg_shift,
  input  [3:0]  exp_ref,
  input  [3:0]  exp_res,
  output        busy,
  output        done,
  output        loaded,
  output        buf_men,
  output        buf_ren,
  output [7:0]  buf_addr,
  input  [63:0] ref_rdata,
  input  [63:0] res_rdata,
  output        sxx_men,
  output        sxx_wen,
  output        sxx_ren,
  output [8:0]  sxx_addr,
  output [31:0] sxx_wdata,
  input  [31:0] sxx_rdata,
  output        sxy_men,
  output        sxy_wen,
  output        sxy_ren,
  output [8:0]  sxy_addr,
  output [63:0] sxy_wdata,
  input  [63:0] sxy_rdata
);

  // Cycles count from the start pulse, and each limit names the cycle before
  // the access. Bin k is read from the buffers in cycle 2k + 3, from the power
  // memories in cycle 2k + 11 and written back in cycle 2k + 24.
  localparam [10:0] LAST_BUF_READ = 11'd1026;
  localparam [10:0] FIRST_S_READ  = 11'd10;
  localparam [10:0] LAST_S_READ   = 11'd1032;
  localparam [10:0] FIRST_S_WRITE = 11'd23;
  localparam [10:0] LAST_S_WRITE  = 11'd1045;
  localparam [10:0] DONE_CYCLE    = 11'd1047;

  reg        busy_q;
  reg        done_q;
  reg [10:0] cycle;
  reg        load_q;
  reg [2:0]  shift_q;
  reg [3:0]  ref_exp_q;
  reg [4:0]  exp_sum_q;
  reg        buf_read;
  reg [8:0]  buf_bin;
  reg        s_read;
  reg        s_write;
  reg [8:0]  s_addr;

  wire go = start & ~busy_q;
  wire run = go | busy_q;
  wire next_buf_read = run & ~cycle[0] & (cycle <= LAST_BUF_READ);
  wire next_s_read = busy_q & ~cycle[0] & ~load_q & (cycle >= FIRST_S_READ) & (cycle <= LAST_S_READ);
  wire next_s_write = busy_q & cycle[0] & (cycle >= FIRST_S_WRITE) & (cycle <= LAST_S_WRITE);

  // sequence
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      cycle <= 11'd0;
      buf_read <= 1'b0;
      s_read <= 1'b0;
      s_write <= 1'b0;
    end else if (abort) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      cycle <= 11'd0;
      buf_read <= 1'b0;
      s_read <= 1'b0;
      s_write <= 1'b0;
    end else begin
      buf_read <= next_buf_read;
      s_read <= next_s_read;
      s_write <= next_s_write;
      done_q <= run & (cycle == DONE_CYCLE - 11'd1);
      if (run) begin
        busy_q <= (cycle != DONE_CYCLE);
        cycle <= (cycle == DONE_CYCLE) ? 11'd0 : cycle + 11'd1;
      end
    end
  end

  // The power memories are read from cycle 10 and written from cycle 23 on,
  // every other cycle, so the bin follows from the cycle count.
  wire [8:0] s_bin = cycle[9:1] - (cycle[0] ? 9'd11 : 9'd5);

  // settings of the block and memory addresses
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_q <= 1'b0;
      shift_q <= 3'd0;
      ref_exp_q <= 4'd0;
      exp_sum_q <= 5'd0;
      buf_bin <= 9'd0;
      s_addr <= 9'd0;
    end else begin
      if (go) begin
        load_q <= load;
        shift_q <= avg_shift;
        ref_exp_q <= exp_ref;
        exp_sum_q <= {1'b0, exp_ref} + {1'b0, exp_res};
        buf_bin <= 9'd511;
      end else if (next_buf_read) begin
        buf_bin <= buf_bin + 9'd1;
      end
      if (next_s_read || next_s_write)
        s_addr <= s_bin;
    end
  end

  // The load setting stays from one start to the next, so it still names the
  // pass whose result the lane hands to the gain controller.
  assign loaded = load_q;

  wire [6:0] base_xx = {2'b00, ref_exp_q, 1'b0};
  // S_xy exponents are stored 24 above their value, so that an average
  // below 1 keeps its fraction.
  wire [6:0] base_xy = {2'b00, exp_sum_q} + 7'd24;

  // Bin k lies in word {k[1:0], k[3:2], k[5:4], k[7:6]}, half k[8]. The
  // requests come from registers, and abort masks them in its own cycle so
  // that no access follows it.
  assign buf_addr = {buf_bin[1:0], buf_bin[3:2], buf_bin[5:4], buf_bin[7:6]};
  assign buf_men = buf_read & ~abort;
  assign buf_ren = buf_read & ~abort;

  assign sxx_men = (s_read | s_write) & ~abort;
  assign sxx_wen = s_write & ~abort;
  assign sxx_ren = s_read & ~abort;
  assign sxx_addr = s_addr;
  assign sxy_men = (s_read | s_write) & ~abort;
  assign sxy_wen = s_write & ~abort;
  assign sxy_ren = s_read & ~abort;
  assign sxy_addr = s_addr;

  assign busy = busy_q;
  assign done = done_q;

  // window clock
  // The window registers are clocked only on their load, in place of a hold
  // multiplexer on every bit. Whatever they take in must not change on that
  // edge, because in simulation the gated edge comes a delta after clk.
  wire window_clk;

  lsm_clock_gate u_window_gate (
    .clk     (clk),
    .enable  (busy_q & cycle[0]),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  // buffer samples
  // The half of a read word is bit 8 of its bin, taken four cycles before the
  // load. buf_bin moves only at the end of even cycles, so it is steady on the
  // window clock.
  reg half_next;
  reg half;

  always @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_next <= 1'b0;
      half <= 1'b0;
    end else begin
      half_next <= buf_bin[8];
      half <= half_next;
    end
  end

  // The wrapper holds a read word for two cycles, so the window takes the
  // new sample straight from it.
  wire [31:0] ref_sample = half ? ref_rdata[63:32] : ref_rdata[31:0];
  wire [31:0] res_sample = half ? res_rdata[63:32] : res_rdata[31:0];

  // window 2 X[k] - X[k-1] - X[k+1]
  reg [31:0] ref_centre;
  reg [31:0] ref_left;
  reg [31:0] res_centre;
  reg [31:0] res_left;
  reg [17:0] wx_re;
  reg [17:0] wx_im;
  reg [17:0] wy_re;
  reg [17:0] wy_im;

  function [17:0] window;
    input [15:0] left;
    input [15:0] centre;
    input [15:0] right;
    begin
      window = {centre[15], centre, 1'b0} - {{2{left[15]}}, left} - {{2{right[15]}}, right};
    end
  endfunction

  always @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_centre <= 32'd0;
      ref_left <= 32'd0;
      res_centre <= 32'd0;
      res_left <= 32'd0;
      wx_re <= 18'd0;
      wx_im <= 18'd0;
      wy_re <= 18'd0;
      wy_im <= 18'd0;
    end else begin
      ref_centre <= ref_sample;
      ref_left <= ref_centre;
      res_centre <= res_sample;
      res_left <= res_centre;
      wx_re <= window(ref_left[15:0], ref_centre[15:0], ref_sample[15:0]);
      wx_im <= window(ref_left[31:16], ref_centre[31:16], ref_sample[31:16]);
      wy_re <= window(res_left[15:0], res_centre[15:0], res_sample[15:0]);
      wy_im <= window(res_left[31:16], res_centre[31:16], res_sample[31:16]);
    end
  end

  // P = Wx.re^2 + Wx.im^2, C.re = Wy.re Wx.re + Wy.im Wx.im and
  // C.im = Wy.im Wx.re - Wy.re Wx.im, the real terms entering in even cycles
  wire        real_phase = ~cycle[0];
  wire [34:0] power;
  wire [35:0] cross_power;

  lsm_avg_square u_square (
    .clk(clk),
    .rst_n(rst_n),
    .x(real_phase ? wx_re : wx_im),
    .first(real_phase),
    .p(power)
  );

  lsm_avg_cross u_cross (
    .clk(clk),
    .rst_n(rst_n),
    .a(real_phase ? wy_re : wy_im),
    .b(wx_re),
    .c(real_phase ? wy_im : wy_re),
    .d(wx_im),
    .subtract(~real_phase),
    .p(cross_power)
  );

  // C.re is in while the cycle is even and C.im while it is odd. P is only
  // complete in the odd cycle, so S_xx uses the second slot alone.
  wire [5:0]  xx_expo;
  wire [25:0] xx_unused;
  wire [25:0] xx_mant;
  wire [5:0]  xy_expo;
  wire [28:0] xy_re;
  wire [28:0] xy_im;

  lsm_avg_update #(.WIDTH(35), .MW(26), .PAIR(0)) u_update_xx (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .value(power),
    .second(cycle[0]),
    .base(base_xx),
    .load(load_q),
    .avg_shift(shift_q),
    .old_expo(sxx_rdata[31:26]),
    .old_first(sxx_rdata[25:0]),
    .old_second(sxx_rdata[25:0]),
    .new_expo(xx_expo),
    .new_first(xx_unused),
    .new_second(xx_mant)
  );

  lsm_avg_update #(.WIDTH(36), .MW(29), .PAIR(1)) u_update_xy (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .value(cross_power),
    .second(cycle[0]),
    .base(base_xy),
    .load(load_q),
    .avg_shift(shift_q),
    .old_expo(sxy_rdata[63:58]),
    .old_first(sxy_rdata[57:29]),
    .old_second(sxy_rdata[28:0]),
    .new_expo(xy_expo),
    .new_first(xy_re),
    .new_second(xy_im)
  );

  assign sxx_wdata = {xx_expo, xx_mant};
  assign sxy_wdata = {xy_expo, xy_re, xy_im};

endmodule
