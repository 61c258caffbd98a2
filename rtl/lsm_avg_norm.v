// This normaliser brings the two components of a bin to the memory format
// with one shift, which puts the leading one of the larger magnitude at bit
// MW - 2 unless the exponent would fall below 0, and rounds half up. The
// components arrive on consecutive cycles, second marking the later one. The
// mantissas leave four cycles after their value, and the exponent is ready a
// cycle before the first of them. With PAIR = 0 only the second one counts.
// WIDTH and SIGNED describe the values that can arrive, so that no register
// carries bits that are always equal to the sign. With INTERLEAVED = 1 (and
// PAIR = 0) two streams of single values alternate, a new one every cycle,
// and each is shifted by its own count, which waits two cycles for it.
module lsm_avg_norm #(
  parameter WIDTH       = 36,
  parameter SIGNED      = 1,
  parameter MW          = 29,
  parameter PAIR        = 1,
  parameter INTERLEAVED = 0
) (
  input              clk,
  input              rst_n,
  input  [WIDTH-1:0] value,
  input              second,
  input  [6:0]       base,
  input              reload,
  output [MW:0]      mant,
  output reg [5:0]   expo
);

  localparam LEAD = MW - 2;
  localparam [MW:0] CARRY = {2'b01, {(MW - 1){1'b0}}};
  localparam [MW-1:0] LARGEST = {1'b0, {(MW - 1){1'b1}}};

  function [5:0] leading_one;
    input [WIDTH-1:0] x;
    integer n;
    begin
      leading_one = 6'd0;
      for (n = 0; n < WIDTH; n = n + 1)
        if (x[n])
          leading_one = n[5:0];
    end
  endfunction

  reg [WIDTH-1:0] value1;
  reg [WIDTH-1:0] value2;
  reg [WIDTH-1:0] value3;
  reg [5:0]       top1;
  reg [5:0]       top2;
  reg             zero1;
  reg             zero2;
  reg             second1;
  reg [5:0]       shift;
  reg [5:0]       shift2;
  reg [5:0]       shift_next;
  reg [6:0]       expo_next;
  reg [MW-1:0]    mant_q;

  // leading one of each magnitude
  wire             negative = (SIGNED != 0) && value[WIDTH-1];
  wire [WIDTH-1:0] magnitude = negative ? (~value + 1'b1) : value;
  wire [5:0]       top0 = leading_one(magnitude);
  wire             zero0 = ~|value;

  // larger of the two, and the exponent
  wire             first_larger = (PAIR != 0) && !zero2 && (zero1 || top2 > top1);
  wire [5:0]       top = first_larger ? top2 : top1;
  wire             zero = zero1 && ((PAIR == 0) || zero2);
  wire signed [7:0] base_wide = {base[6], base};
  wire signed [7:0] top_wide = {2'b00, top};
  wire signed [7:0] excess = base_wide + top_wide - LEAD;

  // A reloaded value is a stored mantissa times 256, so it is shifted back
  // exactly. Normalising it again would move a mantissa that rounded up to
  // the top of its range.
  always @(*) begin
    if (reload) begin
      shift_next = 6'b111000;
      expo_next = base + 7'd8;
    end else if (zero) begin
      shift_next = 6'd0;
      expo_next = 7'd0;
    end else if (excess > 0) begin
      shift_next = LEAD - top;
      expo_next = excess[6:0];
    end else begin
      shift_next = base[5:0];
      expo_next = 7'd0;
    end
  end

  // shift and round half up
  wire                     negative_held = (SIGNED != 0) && value3[WIDTH-1];
  wire signed [WIDTH+1:0]  doubled = {negative_held, value3, 1'b0};
  // A count is never below LEAD - WIDTH + 1 or -8, so right shifts take four
  // bits.
  wire [5:0]               count = (INTERLEAVED != 0) ? shift2 : shift;
  wire [3:0]               right = 4'd0 - count[3:0];
  wire signed [WIDTH+1:0]  shifted = count[5] ? (doubled >>> right) : (doubled <<< count[4:0]);
  wire [MW:0]              halved = shifted[MW+1:1];
  wire [MW:0]              rounded = halved + shifted[0];

  // A positive S_xy mantissa can round up to 2^28, which the 29-bit field
  // cannot hold, so it is clamped one below.
  wire clamp = (PAIR != 0) && (rounded == CARRY);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value1 <= {WIDTH{1'b0}};
      value2 <= {WIDTH{1'b0}};
      value3 <= {WIDTH{1'b0}};
      top1 <= 6'd0;
      top2 <= 6'd0;
      zero1 <= 1'b1;
      zero2 <= 1'b1;
      second1 <= 1'b0;
      shift <= 6'd0;
      shift2 <= 6'd0;
      expo <= 6'd0;
      mant_q <= {MW{1'b0}};
    end else begin
      value1 <= value;
      value2 <= value1;
      value3 <= value2;
      top1 <= top0;
      top2 <= top1;
      zero1 <= zero0;
      zero2 <= zero1;
      second1 <= second;
      if (second1 || (INTERLEAVED != 0)) begin
        shift <= shift_next;
        expo <= expo_next[5:0];
      end
      shift2 <= shift;
      mant_q <= clamp ? LARGEST : rounded[MW-1:0];
    end
  end

  // In every slot that reaches the memory an S_xy mantissa fits MW bits with
  // its sign and an S_xx mantissa stays below 2^MW.
  assign mant = {(PAIR != 0) && mant_q[MW-1], mant_q};

endmodule
