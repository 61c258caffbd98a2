// Evaluator datapath
//
// Each bin beat runs through a pipeline that normalises S_xx to A, forms
// N = A + G S_xy at a common exponent, takes Q = |N|^2 and ends with
// d = log2 |1 + L| in units of 2^-10. A tracker keeps the least d of the
// qualifying bins and its bin, and the last beat of a burst sends d_min
// through the fixed multiply by 24660 to the margin.
module lsm_eval_datapath (
  input         clk,
  input         rst_n,
  input         gain_load,
  input  [20:0] gain_data,
  input         floor_load,
  input  [31:0] floor_word,
  input         bin_valid,
  input         bin_last,
  input  [95:0] bin_data,
  output        result_valid,
  output [15:0] result_margin,
  output [8:0]  result_bin,
  output        result_novalid
);

  function [5:0] lead_one;
    input [63:0] x;
    integer i;
    begin
      lead_one = 6'd0;
      for (i = 0; i < 64; i = i + 1)
        if (x[i])
          lead_one = i[5:0];
    end
  endfunction

  // gain and power floor of the pass
  reg [15:0] g_mant;
  reg [4:0]  g_exp;
  reg [25:0] floor_norm;
  reg [6:0]  floor_lead;
  reg        floor_zero;

  wire [5:0] floor_msb = lead_one({38'd0, floor_word[25:0]});

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g_mant <= 16'd0;
      g_exp <= 5'd0;
      floor_norm <= 26'd0;
      floor_lead <= 7'd0;
      floor_zero <= 1'b1;
    end else begin
      if (gain_load) begin
        g_mant <= gain_data[15:0];
        g_exp <= gain_data[20:16];
      end
      if (floor_load) begin
        floor_norm <= floor_word[25:0] << (5'd25 - floor_msb[4:0]);
        floor_lead <= {1'b0, floor_word[31:26]} + {1'b0, floor_msb};
        floor_zero <= (floor_word[25:0] == 26'd0);
      end
    end
  end

  // stage 1: G S_xy, leading one of mx
  wire [5:0]  in_ex = bin_data[95:90];
  wire [25:0] in_mx = bin_data[89:64];
  wire [5:0]  in_ey = bin_data[63:58];
  wire [28:0] in_yr = bin_data[57:29];
  wire [28:0] in_yi = bin_data[28:0];

  wire signed [45:0] tr_full = $signed({1'b0, g_mant}) * $signed(in_yr);
  wire signed [45:0] ti_full = $signed({1'b0, g_mant}) * $signed(in_yi);
  wire [5:0]         mx_msb = lead_one({38'd0, in_mx});

  reg        v1;
  reg        last1;
  reg [44:0] tr1;
  reg [44:0] ti1;
  reg [25:0] mx1;
  reg [4:0]  sa1;
  reg [5:0]  ex1;
  reg [5:0]  ey1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v1 <= 1'b0;
      last1 <= 1'b0;
      tr1 <= 45'd0;
      ti1 <= 45'd0;
      mx1 <= 26'd0;
      sa1 <= 5'd0;
      ex1 <= 6'd0;
      ey1 <= 6'd0;
    end else begin
      v1 <= bin_valid;
      last1 <= bin_valid & bin_last;
      tr1 <= tr_full[44:0];
      ti1 <= ti_full[44:0];
      mx1 <= in_mx;
      sa1 <= 5'd25 - mx_msb[4:0];
      ex1 <= in_ex;
      ey1 <= in_ey;
    end
  end

  // stage 2: leading one of max(|tr|, |ti|), normalised mantissa A
  wire [44:0] tr_abs = tr1[44] ? (~tr1 + 45'd1) : tr1;
  wire [44:0] ti_abs = ti1[44] ? (~ti1 + 45'd1) : ti1;
  wire [43:0] t_mag = tr_abs[43:0] | ti_abs[43:0];
  wire [5:0]  t_lead = lead_one({20'd0, t_mag});

  reg              v2;
  reg              last2;
  reg              t_zero2;
  reg [44:0]       tr2;
  reg [44:0]       ti2;
  reg [5:0]        pt2;
  reg [25:0]       a2;
  reg              mx_zero2;
  reg [6:0]        sxx_lead2;
  reg signed [7:0] delta_base2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v2 <= 1'b0;
      last2 <= 1'b0;
      t_zero2 <= 1'b0;
      tr2 <= 45'd0;
      ti2 <= 45'd0;
      pt2 <= 6'd0;
      a2 <= 26'd0;
      mx_zero2 <= 1'b1;
      sxx_lead2 <= 7'd0;
      delta_base2 <= 8'sd0;
    end else begin
      v2 <= v1;
      last2 <= last1;
      t_zero2 <= (t_mag == 44'd0);
      tr2 <= tr1;
      ti2 <= ti1;
      pt2 <= t_lead;
      a2 <= mx1 << sa1;
      mx_zero2 <= (mx1 == 26'd0);
      sxx_lead2 <= {1'b0, ex1} + 7'd25 - {2'd0, sa1};
      // 40 plus the S_xy exponent bias of 24
      delta_base2 <= $signed({2'd0, ey1}) + $signed({3'd0, sa1}) - $signed({2'd0, ex1}) - 8'sd64;
    end
  end

  // stage 3: T normalised and rounded, alignment shifts, qualification
  // The shift keeps one extra bit below bit 0 of T for the rounding increment.
  // G's exponent is added here, in the cycle where the earlier pipeline read it.
  wire signed [74:0] tr_wide = {tr2, 30'd0};
  wire signed [74:0] ti_wide = {ti2, 30'd0};
  wire signed [74:0] tr_shift = tr_wide >>> pt2;
  wire signed [74:0] ti_shift = ti_wide >>> pt2;
  wire [32:0]        tr_round = {tr_shift[31], tr_shift[31:0]} + 33'd1;
  wire [32:0]        ti_round = {ti_shift[31], ti_shift[31:0]} + 33'd1;
  wire signed [7:0]  delta = delta_base2 + $signed({3'd0, g_exp}) + $signed({2'd0, pt2});
  wire               delta_pos = (delta > 8'sd0);
  wire [7:0]         delta_neg = -delta;

  wire qualify = !mx_zero2 &&
                 (floor_zero || (sxx_lead2 > floor_lead) ||
                  ((sxx_lead2 == floor_lead) && (a2 >= floor_norm)));

  reg        v3;
  reg        last3;
  reg        q3;
  reg        t_zero3;
  reg [31:0] tr3;
  reg [31:0] ti3;
  reg        a_moves3;
  reg [5:0]  align_shift3;
  reg [5:0]  shift_t3;
  reg [6:0]  delta_up3;
  reg [25:0] a3;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v3 <= 1'b0;
      last3 <= 1'b0;
      q3 <= 1'b0;
      t_zero3 <= 1'b0;
      tr3 <= 32'd0;
      ti3 <= 32'd0;
      a_moves3 <= 1'b0;
      align_shift3 <= 6'd0;
      shift_t3 <= 6'd0;
      delta_up3 <= 7'd0;
      a3 <= 26'd0;
    end else begin
      v3 <= v2;
      last3 <= last2;
      q3 <= qualify;
      t_zero3 <= t_zero2;
      tr3 <= tr_round[32:1];
      ti3 <= ti_round[32:1];
      a_moves3 <= delta_pos;
      align_shift3 <= delta_pos ? ((delta > 8'sd63) ? 6'd63 : delta[5:0]) : ((delta_neg > 8'd63) ? 6'd63 : delta_neg[5:0]);
      shift_t3 <= delta_pos ? 6'd0 : (delta_neg > 8'd63) ? 6'd63 : delta_neg[5:0];
      delta_up3 <= delta_pos ? delta[6:0] : 7'd0;
      a3 <= a2;
    end
  end

  // stage 4: N = Ar + T at the common exponent
  // Only one of A and T is shifted, so both share one shifter, and the rounding
  // bit of the shifted one goes in as the carry of the single adder.
  wire signed [32:0] a_ext = {2'd0, a3, 5'd0};
  wire signed [32:0] tr_ext = {tr3, 1'b0};
  wire signed [32:0] ti_ext = {ti3, 1'b0};
  wire signed [32:0] moving = a_moves3 ? a_ext : tr_ext;
  wire signed [32:0] fixed = a_moves3 ? tr_ext : a_ext;
  wire signed [32:0] moved = moving >>> align_shift3;
  wire signed [32:0] ti_align = ti_ext >>> shift_t3;
  wire [31:0]        nr_sum = fixed[32:1] + moved[32:1] + {31'd0, moved[0]};
  wire [31:0]        ni_sum = ti_align[32:1] + {31'd0, ti_align[0]};

  reg        v4;
  reg        last4;
  reg        q4;
  reg        t_zero4;
  reg [31:0] nr4;
  reg [31:0] ni4;
  reg [6:0]  delta_up4;
  reg [7:0]  a_fraction4;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v4 <= 1'b0;
      last4 <= 1'b0;
      q4 <= 1'b0;
      t_zero4 <= 1'b0;
      nr4 <= 32'd0;
      ni4 <= 32'd0;
      delta_up4 <= 7'd0;
      a_fraction4 <= 8'd0;
    end else begin
      v4 <= v3;
      last4 <= last3;
      q4 <= q3;
      t_zero4 <= t_zero3;
      nr4 <= nr_sum;
      ni4 <= ni_sum;
      delta_up4 <= delta_up3;
      a_fraction4 <= a3[24:17];
    end
  end

  // stage 5: leading one of max(|Nr|, |Ni|)
  wire [31:0] nr_abs = nr4[31] ? (~nr4 + 32'd1) : nr4;
  wire [31:0] ni_abs = ni4[31] ? (~ni4 + 32'd1) : ni4;
  wire [30:0] n_mag = nr_abs[30:0] | ni_abs[30:0];
  wire [5:0]  n_lead = lead_one({33'd0, n_mag});

  reg        v5;
  reg        last5;
  reg        q5;
  reg        t_zero5;
  reg        n_zero5;
  reg [31:0] nr5;
  reg [31:0] ni5;
  reg [4:0]  pn5;
  reg [6:0]  delta_up5;
  reg [7:0]  a_fraction5;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v5 <= 1'b0;
      last5 <= 1'b0;
      q5 <= 1'b0;
      t_zero5 <= 1'b0;
      n_zero5 <= 1'b0;
      nr5 <= 32'd0;
      ni5 <= 32'd0;
      pn5 <= 5'd0;
      delta_up5 <= 7'd0;
      a_fraction5 <= 8'd0;
    end else begin
      v5 <= v4;
      last5 <= last4;
      q5 <= q4;
      t_zero5 <= t_zero4;
      n_zero5 <= (n_mag == 31'd0);
      nr5 <= nr4;
      ni5 <= ni4;
      pn5 <= n_lead[4:0];
      delta_up5 <= delta_up4;
      a_fraction5 <= a_fraction4;
    end
  end

  // stage 6: N scaled to 16 bits and rounded
  wire signed [47:0] nr_wide = {nr5, 16'd0};
  wire signed [47:0] ni_wide = {ni5, 16'd0};
  wire signed [47:0] nr_shift = nr_wide >>> pn5;
  wire signed [47:0] ni_shift = ni_wide >>> pn5;
  wire [18:0]        nr_round = {nr_shift[17], nr_shift[17:0]} + 19'd1;
  wire [18:0]        ni_round = {ni_shift[17], ni_shift[17:0]} + 19'd1;

  reg              v6;
  reg              last6;
  reg              q6;
  reg              t_zero6;
  reg              n_zero6;
  reg [17:0]       nr6;
  reg [17:0]       ni6;
  reg signed [8:0] scale6;
  reg [7:0]        a_fraction6;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v6 <= 1'b0;
      last6 <= 1'b0;
      q6 <= 1'b0;
      t_zero6 <= 1'b0;
      n_zero6 <= 1'b0;
      nr6 <= 18'd0;
      ni6 <= 18'd0;
      scale6 <= 9'sd0;
      a_fraction6 <= 8'd0;
    end else begin
      v6 <= v5;
      last6 <= last5;
      q6 <= q5;
      t_zero6 <= t_zero5;
      n_zero6 <= n_zero5;
      nr6 <= nr_round[18:1];
      ni6 <= ni_round[18:1];
      scale6 <= $signed({4'd0, pn5}) + $signed({2'd0, delta_up5}) - 9'sd19;
      a_fraction6 <= a_fraction5;
    end
  end

  // stage 7: partial squares, each 18-bit value split at bit 9
  wire signed [8:0]  nr_high = nr6[17:9];
  wire signed [8:0]  ni_high = ni6[17:9];
  wire signed [9:0]  nr_low = {1'b0, nr6[8:0]};
  wire signed [9:0]  ni_low = {1'b0, ni6[8:0]};
  wire signed [17:0] nr_hh = nr_high * nr_high;
  wire signed [17:0] ni_hh = ni_high * ni_high;
  wire signed [18:0] nr_hl = nr_high * nr_low;
  wire signed [18:0] ni_hl = ni_high * ni_low;
  wire [17:0]        nr_ll = nr6[8:0] * nr6[8:0];
  wire [17:0]        ni_ll = ni6[8:0] * ni6[8:0];

  reg              v7;
  reg              last7;
  reg              q7;
  reg              t_zero7;
  reg              n_zero7;
  reg [17:0]       nr_hh7;
  reg [17:0]       ni_hh7;
  reg [17:0]       nr_hl7;
  reg [17:0]       ni_hl7;
  reg [17:0]       nr_ll7;
  reg [17:0]       ni_ll7;
  reg signed [8:0] scale7;
  reg [7:0]        a_fraction7;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v7 <= 1'b0;
      last7 <= 1'b0;
      q7 <= 1'b0;
      t_zero7 <= 1'b0;
      n_zero7 <= 1'b0;
      nr_hh7 <= 18'd0;
      ni_hh7 <= 18'd0;
      nr_hl7 <= 18'd0;
      ni_hl7 <= 18'd0;
      nr_ll7 <= 18'd0;
      ni_ll7 <= 18'd0;
      scale7 <= 9'sd0;
      a_fraction7 <= 8'd0;
    end else begin
      v7 <= v6;
      last7 <= last6;
      q7 <= q6;
      t_zero7 <= t_zero6;
      n_zero7 <= n_zero6;
      nr_hh7 <= nr_hh;
      ni_hh7 <= ni_hh;
      nr_hl7 <= nr_hl[17:0];
      ni_hl7 <= ni_hl[17:0];
      nr_ll7 <= nr_ll;
      ni_ll7 <= ni_ll;
      scale7 <= scale6;
      a_fraction7 <= a_fraction6;
    end
  end

  // stage 8: Q = Nr^2 + Ni^2
  // Bit 1 of a square is always 0, so it is not read.
  wire [17:0] nr_hh_bits = {nr_hh7[17:2], 1'b0, nr_hh7[0]};
  wire [17:0] ni_hh_bits = {ni_hh7[17:2], 1'b0, ni_hh7[0]};
  wire [17:0] nr_ll_bits = {nr_ll7[17:2], 1'b0, nr_ll7[0]};
  wire [17:0] ni_ll_bits = {ni_ll7[17:2], 1'b0, ni_ll7[0]};
  wire [35:0] q_sum = {nr_hh_bits, 18'd0} + {{8{nr_hl7[17]}}, nr_hl7, 10'd0} + {18'd0, nr_ll_bits}
                    + {ni_hh_bits, 18'd0} + {{8{ni_hl7[17]}}, ni_hl7, 10'd0} + {18'd0, ni_ll_bits};

  reg              v8;
  reg              last8;
  reg              q8;
  reg              t_zero8;
  reg              n_zero8;
  reg [33:0]       power8;
  reg signed [8:0] scale8;
  reg [7:0]        a_fraction8;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v8 <= 1'b0;
      last8 <= 1'b0;
      q8 <= 1'b0;
      t_zero8 <= 1'b0;
      n_zero8 <= 1'b0;
      power8 <= 34'd0;
      scale8 <= 9'sd0;
      a_fraction8 <= 8'd0;
    end else begin
      v8 <= v7;
      last8 <= last7;
      q8 <= q7;
      t_zero8 <= t_zero7;
      n_zero8 <= n_zero7;
      power8 <= q_sum[33:0];
      scale8 <= scale7;
      a_fraction8 <= a_fraction7;
    end
  end

  // stage 9: lg(Q), whose leading one lies at bit 30 to 33, and the rest of d
  // lg(A) is 25 * 1024 + LT, since A always has its leading one at bit 25.
  reg [1:0]  q_lead;
  reg [7:0]  q_fraction;
  wire [9:0] lt_q;

  always @(*) begin
    if (power8[33]) begin
      q_lead = 2'd3;
      q_fraction = power8[32:25];
    end else if (power8[32]) begin
      q_lead = 2'd2;
      q_fraction = power8[31:24];
    end else if (power8[31]) begin
      q_lead = 2'd1;
      q_fraction = power8[30:23];
    end else begin
      q_lead = 2'd0;
      q_fraction = power8[29:22];
    end
  end

  lsm_eval_log2 u_log2_q (
    .fraction(q_fraction),
    .value(lt_q)
  );

  wire [9:0] lt_a;

  lsm_eval_log2 u_log2_a (
    .fraction(a_fraction8),
    .value(lt_a)
  );

  reg               v9;
  reg               last9;
  reg               q9;
  reg               t_zero9;
  reg               n_zero9;
  reg [1:0]         q_lead9;
  reg [8:0]         lt_q_half9;
  reg signed [17:0] offset9;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v9 <= 1'b0;
      last9 <= 1'b0;
      q9 <= 1'b0;
      t_zero9 <= 1'b0;
      n_zero9 <= 1'b0;
      q_lead9 <= 2'd0;
      lt_q_half9 <= 9'd0;
      offset9 <= 18'sd0;
    end else begin
      v9 <= v8;
      last9 <= last8;
      q9 <= q8;
      t_zero9 <= t_zero8;
      n_zero9 <= n_zero8;
      q_lead9 <= q_lead;
      lt_q_half9 <= lt_q[9:1];
      offset9 <= $signed({scale8, 10'd0}) - $signed({9'd0, lt_a}) - 19'sd25600;
    end
  end

  // stage 10: d = floor(lg(Q) / 2) - lg(A) + 1024 scale, saturated
  wire [14:0]        lg_q_half = {6'd30 + {4'd0, q_lead9}, lt_q_half9};
  wire signed [19:0] d_wide = $signed({5'd0, lg_q_half}) + offset9;
  reg  [15:0]        d_value;

  always @(*) begin
    if (t_zero9)
      d_value = 16'h0000;
    else if (n_zero9)
      d_value = 16'h8000;
    else if (d_wide > 20'sd32767)
      d_value = 16'h7fff;
    else if (d_wide < -20'sd32768)
      d_value = 16'h8000;
    else
      d_value = d_wide[15:0];
  end

  reg        v10;
  reg        last10;
  reg        q10;
  reg [15:0] d10;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v10 <= 1'b0;
      last10 <= 1'b0;
      q10 <= 1'b0;
      d10 <= 16'd0;
    end else begin
      v10 <= v9;
      last10 <= last9;
      q10 <= q9;
      d10 <= d_value;
    end
  end

  // stage 11: the bin's d, held for the tracker
  reg        v11;
  reg        last11;
  reg        q11;
  reg [15:0] d11;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v11 <= 1'b0;
      last11 <= 1'b0;
      q11 <= 1'b0;
      d11 <= 16'd0;
    end else begin
      v11 <= v10;
      last11 <= last10;
      q11 <= q10;
      d11 <= d10;
    end
  end

  // stage 12: least d and its bin
  reg [8:0]  bin_count;
  reg        found;
  reg [15:0] d_min;
  reg [8:0]  worst;
  reg        done12;
  reg        novalid12;
  reg [15:0] d_final12;
  reg [8:0]  worst12;

  wire       take = v11 && q11 && (!found || ($signed(d11) < $signed(d_min)));
  wire [15:0] d_next = take ? d11 : d_min;
  wire [8:0]  worst_next = take ? bin_count : worst;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_count <= 9'd0;
      found <= 1'b0;
      d_min <= 16'd0;
      worst <= 9'd0;
      done12 <= 1'b0;
      novalid12 <= 1'b0;
      d_final12 <= 16'd0;
      worst12 <= 9'd0;
    end else begin
      done12 <= last11;
      if (last11) begin
        bin_count <= 9'd0;
        found <= 1'b0;
        novalid12 <= !(found || take);
        d_final12 <= (found || take) ? d_next : 16'd0;
        worst12 <= (found || take) ? worst_next : 9'd0;
      end else if (v11) begin
        bin_count <= bin_count + 9'd1;
        found <= found || take;
        d_min <= d_next;
        worst <= worst_next;
      end
    end
  end

  // stage 13: margin = rsh(d_min * 24660, 14)
  wire signed [30:0] d_ext = {{15{d_final12[15]}}, d_final12};

  reg               done13;
  reg               novalid13;
  reg [8:0]         worst13;
  reg signed [30:0] product13;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done13 <= 1'b0;
      novalid13 <= 1'b0;
      worst13 <= 9'd0;
      product13 <= 31'sd0;
    end else begin
      done13 <= done12;
      novalid13 <= novalid12;
      worst13 <= worst12;
      product13 <= (d_ext <<< 14) + (d_ext <<< 13) + (d_ext <<< 6) + (d_ext <<< 4) + (d_ext <<< 2)
                   + 31'sd8192;
    end
  end

  wire signed [16:0] margin_wide = product13[30:14];

  assign result_valid = done13;
  assign result_novalid = novalid13;
  assign result_bin = worst13;
  assign result_margin = (margin_wide > 17'sd32767) ? 16'h7fff :
                         (margin_wide < -17'sd32768) ? 16'h8000 : margin_wide[15:0];

endmodule
