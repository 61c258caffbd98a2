// Gain controller of one lane. Each evaluator result that is neither
// discarded nor without a qualifying bin is compared with the lane's
// thresholds in a first stage, and the second stage applies attack or
// release to the attenuation and sets the step code. The forward gain G of
// the next pass is derived from the attenuation continuously.
module lsm_gain_ctrl (
  input         clk,
  input         rst_n,
  input         res_valid,
  input         res_discard,
  input  [15:0] res_margin,
  input         res_novalid,
  input         res_load,
  input  [7:0]  nom_gain,
  input  [15:0] margin_low,
  input  [15:0] margin_high,
  input  [15:0] alarm_level,
  input  [5:0]  attack_step,
  input  [5:0]  release_step,
  input  [7:0]  release_count,
  output [5:0]  code_atten,
  output [3:0]  code_step,
  output        code_valid,
  output        alarm,
  output        decision,
  output [15:0] g_mant,
  output [4:0]  g_exp,
  output [7:0]  gain_code
);

  // classify
  wire signed [15:0] margin = res_margin;
  wire signed [15:0] low = margin_low;
  wire signed [15:0] high = margin_high;
  wire signed [15:0] alarm_threshold = alarm_level;
  wire signed [16:0] above_low = {margin[15], margin} - {low[15], low};
  wire signed [7:0]  step_offset = above_low[16:9];

  reg       take;
  reg       below_low;
  reg       above_high;
  reg       below_alarm;
  reg [3:0] step_next;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take <= 1'b0;
      below_low <= 1'b0;
      above_high <= 1'b0;
      below_alarm <= 1'b0;
      step_next <= 4'd15;
    end else begin
      take <= res_valid & ~res_discard & ~res_novalid;
      if (res_valid) begin
        below_low <= margin < low;
        above_high <= margin > high;
        below_alarm <= margin < alarm_threshold;
        if (step_offset < 0)
          step_next <= 4'd15;
        else if (step_offset > 15)
          step_next <= 4'd0;
        else
          step_next <= 4'd15 - step_offset[3:0];
      end
    end
  end

  // attack and release
  reg [5:0] atten;
  reg [3:0] step;
  reg [7:0] count;
  reg       valid;
  reg       alarm_pulse;

  wire [6:0] attacked = {1'b0, atten} + {1'b0, attack_step};
  wire [6:0] released = {1'b0, atten} - {1'b0, release_step};
  wire [8:0] count_next = {1'b0, count} + 9'd1;
  wire [7:0] count_limit = (release_count == 8'd0) ? 8'd1 : release_count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      atten <= 6'd63;
      step <= 4'd15;
      count <= 8'd0;
      valid <= 1'b0;
      alarm_pulse <= 1'b0;
    end else begin
      valid <= take;
      // A load block's margin rests on one block's spectra and is biased low,
      // so its decision raises no alarm.
      alarm_pulse <= take & below_alarm & ~res_load;
      if (take) begin
        step <= step_next;
        if (below_low) begin
          atten <= attacked[6] ? 6'd63 : attacked[5:0];
          count <= 8'd0;
        end else if (above_high) begin
          if (count_next >= {1'b0, count_limit}) begin
            atten <= released[6] ? 6'd0 : released[5:0];
            count <= 8'd0;
          end else begin
            count <= count_next[7:0];
          end
        end else begin
          count <= 8'd0;
        end
      end
    end
  end

  assign code_atten = atten;
  assign code_step = step;
  assign code_valid = valid;
  assign decision = valid;
  assign alarm = alarm_pulse;

  // forward gain
  reg [7:0]  gain;
  reg [15:0] mantissa;
  reg [4:0]  exponent;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= 8'd0;
      mantissa <= 16'd32768;
      exponent <= 5'd0;
    end else begin
      gain <= (nom_gain > {2'b00, atten}) ? nom_gain - {2'b00, atten} : 8'd0;
      exponent <= gain[7:3];
      case (gain[2:0])
        3'd0: mantissa <= 16'd32768;
        3'd1: mantissa <= 16'd35734;
        3'd2: mantissa <= 16'd38968;
        3'd3: mantissa <= 16'd42495;
        3'd4: mantissa <= 16'd46341;
        3'd5: mantissa <= 16'd50535;
        3'd6: mantissa <= 16'd55109;
        default: mantissa <= 16'd60097;
      endcase
    end
  end

  assign gain_code = gain;
  assign g_mant = mantissa;
  assign g_exp = exponent;

endmodule
