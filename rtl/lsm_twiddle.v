// Twiddle ROM on an eighth of the wave, two register stages from index to the sign logic
module lsm_twiddle (
  input             clk,
  input      [8:0]  index,
  output reg [15:0] twiddle_re,
  output reg [15:0] twiddle_im
);

  reg [1:0]  index_quadrant;
  reg        index_upper;
  reg [6:0]  index_octant;
  reg [1:0]  quadrant;
  reg [14:0] cosine;
  reg [14:0] sine;

  // From 64 on, the offset r in the quadrant looks up 128 - r instead, with
  // cosine and sine swapped. The fold is made before the first register, so
  // that only the tables lie between the two.
  wire [6:0] offset = index[6:0];
  wire [6:0] mirror = 7'd0 - offset;

  always @(posedge clk) begin
    index_quadrant <= index[8:7];
    index_upper <= offset[6];
    index_octant <= offset[6] ? mirror : offset;
  end

  // rnd(32767 cos(2 pi r / 512)) for r = 0 to 64
  function [14:0] octant_cosine;
    input [6:0] r;
    begin
      case (r)
      7'd0: octant_cosine = 15'd32767;
      7'd1: octant_cosine = 15'd32765;
      7'd2: octant_cosine = 15'd32757;
      7'd3: octant_cosine = 15'd32745;
      7'd4: octant_cosine = 15'd32728;
      7'd5: octant_cosine = 15'd32705;
      7'd6: octant_cosine = 15'd32678;
      7'd7: octant_cosine = 15'd32646;
      7'd8: octant_cosine = 15'd32609;
      7'd9: octant_cosine = 15'd32567;
      7'd10: octant_cosine = 15'd32521;
      7'd11: octant_cosine = 15'd32469;
      7'd12: octant_cosine = 15'd32412;
      7'd13: octant_cosine = 15'd32351;
      7'd14: octant_cosine = 15'd32285;
      7'd15: octant_cosine = 15'd32213;
      7'd16: octant_cosine = 15'd32137;
      7'd17: octant_cosine = 15'd32057;
      7'd18: octant_cosine = 15'd31971;
      7'd19: octant_cosine = 15'd31880;
      7'd20: octant_cosine = 15'd31785;
      7'd21: octant_cosine = 15'd31685;
      7'd22: octant_cosine = 15'd31580;
      7'd23: octant_cosine = 15'd31470;
      7'd24: octant_cosine = 15'd31356;
      7'd25: octant_cosine = 15'd31237;
      7'd26: octant_cosine = 15'd31113;
      7'd27: octant_cosine = 15'd30985;
      7'd28: octant_cosine = 15'd30852;
      7'd29: octant_cosine = 15'd30714;
      7'd30: octant_cosine = 15'd30571;
      7'd31: octant_cosine = 15'd30424;
      7'd32: octant_cosine = 15'd30273;
      7'd33: octant_cosine = 15'd30117;
      7'd34: octant_cosine = 15'd29956;
      7'd35: octant_cosine = 15'd29791;
      7'd36: octant_cosine = 15'd29621;
      7'd37: octant_cosine = 15'd29447;
      7'd38: octant_cosine = 15'd29268;
      7'd39: octant_cosine = 15'd29085;
      7'd40: octant_cosine = 15'd28898;
      7'd41: octant_cosine = 15'd28706;
      7'd42: octant_cosine = 15'd28510;
      7'd43: octant_cosine = 15'd28310;
      7'd44: octant_cosine = 15'd28105;
      7'd45: octant_cosine = 15'd27896;
      7'd46: octant_cosine = 15'd27683;
      7'd47: octant_cosine = 15'd27466;
      7'd48: octant_cosine = 15'd27245;
      7'd49: octant_cosine = 15'd27019;
      7'd50: octant_cosine = 15'd26790;
      7'd51: octant_cosine = 15'd26556;
      7'd52: octant_cosine = 15'd26319;
      7'd53: octant_cosine = 15'd26077;
      7'd54: octant_cosine = 15'd25832;
      7'd55: octant_cosine = 15'd25582;
      7'd56: octant_cosine = 15'd25329;
      7'd57: octant_cosine = 15'd25072;
      7'd58: octant_cosine = 15'd24811;
      7'd59: octant_cosine = 15'd24547;
      7'd60: octant_cosine = 15'd24279;
      7'd61: octant_cosine = 15'd24007;
      7'd62: octant_cosine = 15'd23731;
      7'd63: octant_cosine = 15'd23452;
      7'd64: octant_cosine = 15'd23170;
      default: octant_cosine = 15'd0;
      endcase
    end
  endfunction

  // rnd(32767 sin(2 pi r / 512)) for r = 0 to 64
  function [14:0] octant_sine;
    input [6:0] r;
    begin
      case (r)
      7'd0: octant_sine = 15'd0;
      7'd1: octant_sine = 15'd402;
      7'd2: octant_sine = 15'd804;
      7'd3: octant_sine = 15'd1206;
      7'd4: octant_sine = 15'd1608;
      7'd5: octant_sine = 15'd2009;
      7'd6: octant_sine = 15'd2410;
      7'd7: octant_sine = 15'd2811;
      7'd8: octant_sine = 15'd3212;
      7'd9: octant_sine = 15'd3612;
      7'd10: octant_sine = 15'd4011;
      7'd11: octant_sine = 15'd4410;
      7'd12: octant_sine = 15'd4808;
      7'd13: octant_sine = 15'd5205;
      7'd14: octant_sine = 15'd5602;
      7'd15: octant_sine = 15'd5998;
      7'd16: octant_sine = 15'd6393;
      7'd17: octant_sine = 15'd6786;
      7'd18: octant_sine = 15'd7179;
      7'd19: octant_sine = 15'd7571;
      7'd20: octant_sine = 15'd7962;
      7'd21: octant_sine = 15'd8351;
      7'd22: octant_sine = 15'd8739;
      7'd23: octant_sine = 15'd9126;
      7'd24: octant_sine = 15'd9512;
      7'd25: octant_sine = 15'd9896;
      7'd26: octant_sine = 15'd10278;
      7'd27: octant_sine = 15'd10659;
      7'd28: octant_sine = 15'd11039;
      7'd29: octant_sine = 15'd11417;
      7'd30: octant_sine = 15'd11793;
      7'd31: octant_sine = 15'd12167;
      7'd32: octant_sine = 15'd12539;
      7'd33: octant_sine = 15'd12910;
      7'd34: octant_sine = 15'd13279;
      7'd35: octant_sine = 15'd13645;
      7'd36: octant_sine = 15'd14010;
      7'd37: octant_sine = 15'd14372;
      7'd38: octant_sine = 15'd14732;
      7'd39: octant_sine = 15'd15090;
      7'd40: octant_sine = 15'd15446;
      7'd41: octant_sine = 15'd15800;
      7'd42: octant_sine = 15'd16151;
      7'd43: octant_sine = 15'd16499;
      7'd44: octant_sine = 15'd16846;
      7'd45: octant_sine = 15'd17189;
      7'd46: octant_sine = 15'd17530;
      7'd47: octant_sine = 15'd17869;
      7'd48: octant_sine = 15'd18204;
      7'd49: octant_sine = 15'd18537;
      7'd50: octant_sine = 15'd18868;
      7'd51: octant_sine = 15'd19195;
      7'd52: octant_sine = 15'd19519;
      7'd53: octant_sine = 15'd19841;
      7'd54: octant_sine = 15'd20159;
      7'd55: octant_sine = 15'd20475;
      7'd56: octant_sine = 15'd20787;
      7'd57: octant_sine = 15'd21096;
      7'd58: octant_sine = 15'd21403;
      7'd59: octant_sine = 15'd21705;
      7'd60: octant_sine = 15'd22005;
      7'd61: octant_sine = 15'd22301;
      7'd62: octant_sine = 15'd22594;
      7'd63: octant_sine = 15'd22884;
      7'd64: octant_sine = 15'd23170;
      default: octant_sine = 15'd0;
      endcase
    end
  endfunction

  // table lookup
  always @(posedge clk) begin
    quadrant <= index_quadrant;
    cosine <= index_upper ? octant_sine(index_octant) : octant_cosine(index_octant);
    sine <= index_upper ? octant_cosine(index_octant) : octant_sine(index_octant);
  end

  // Quadrant signs, w = cos - j sin. The outputs are registered in each
  // datapath, which keeps the wide fan-out into the multipliers local.
  always @(*) begin
    case (quadrant)
      2'd0: begin
        twiddle_re = {1'b0, cosine};
        twiddle_im = -{1'b0, sine};
      end
      2'd1: begin
        twiddle_re = -{1'b0, sine};
        twiddle_im = -{1'b0, cosine};
      end
      2'd2: begin
        twiddle_re = -{1'b0, cosine};
        twiddle_im = {1'b0, sine};
      end
      default: begin
        twiddle_re = {1'b0, sine};
        twiddle_im = {1'b0, cosine};
      end
    endcase
  end

endmodule
