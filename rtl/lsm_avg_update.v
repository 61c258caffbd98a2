// We normalise the new power of a bin, align it and the stored word to the
// larger of their exponents with 8 guard bits, move the stored value towards
// the new one by 2^-avg_shift and normalise the result. The components of a
// bin pass one after the other, the first while second is 0, and the new word
// is ready twelve cycles after the first component came in. With load set the
// stored word is ignored and the new word is the normalised power itself.
// PAIR = 1 takes signed values (S_xy) and PAIR = 0 unsigned ones (S_xx).
module lsm_avg_update #(
  parameter WIDTH = 36,
  parameter MW    = 29,
  parameter PAIR  = 1
) (
  input              clk,
  input              rst_n,
  input              scan_en,
  input  [WIDTH-1:0] value,
  input              second,
  input  [6:0]       base,
  input              load,
  input  [2:0]       avg_shift,
  input  [5:0]       old_expo,
  input  [MW-1:0]    old_first,
  input  [MW-1:0]    old_second,
  output [5:0]       new_expo,
  output [MW-1:0]    new_first,
  output [MW-1:0]    new_second
);

  // A mantissa times 2^8 stays within MW + 8 bits, signed or not, and so
  // does every average of two such values.
  localparam AW = MW + 8;

  wire [MW:0] fresh;
  wire [5:0]  fresh_expo;
  wire [MW:0] result;
  wire [5:0]  result_expo;
  wire        expo_take;

  reg [MW-1:0] held_first;
  reg [MW-1:0] held_second;
  reg          old_larger;
  reg          old_larger1;
  reg [5:0]    drop;
  reg [5:0]    joint;
  reg [5:0]    joint2;
  reg [5:0]    joint3;
  reg [AW-1:0] aligned;
  reg [MW-1:0] exact;
  reg [AW-1:0] start_point;
  reg [AW:0]   step;
  reg [AW-1:0] average;
  reg [MW-1:0] result_first;
  reg [5:0]    result_expo_d;

  // The stored word is read straight from the memory in the cycle where the
  // new exponent is ready. Only one of the two values is shifted, because
  // the one with the larger exponent keeps it.
  wire [5:0] stored_expo = load ? 6'd0 : old_expo;
  wire       old_wins = stored_expo >= fresh_expo;

  // alignment, rsh(m 2^8, drop) as round(2 m 2^8 / 2^drop) / 2
  wire [MW-1:0]         old_field = (second || (PAIR == 0)) ? held_second : held_first;
  wire [MW-1:0]         moved = old_larger ? fresh[MW-1:0] : old_field;
  wire signed [AW+1:0]  moved_scaled = {(PAIR != 0) && moved[MW-1], moved, 9'd0};
  wire signed [AW+1:0]  moved_shifted = moved_scaled >>> drop;

  // average, a + rsh(b - a, m)
  wire [2:0]    rate = load ? 3'd0 : avg_shift;
  wire [AW-1:0] exact_scaled = {exact, 8'd0};
  wire [AW-1:0] old_aligned = old_larger1 ? exact_scaled : aligned;
  wire [AW-1:0] new_aligned = old_larger1 ? aligned : exact_scaled;
  wire          old_top = (PAIR != 0) && old_aligned[AW-1];
  wire          new_top = (PAIR != 0) && new_aligned[AW-1];
  wire [AW+1:0] step_shifted = $signed({step, 1'b0}) >>> rate;
  wire          start_top = (PAIR != 0) && start_point[AW-1];
  wire [AW:0]   start_wide = {start_top, start_point};
  wire [AW:0]   average_wide = start_wide + step_shifted[AW+1:1] + step_shifted[0];

  // stored word
  // The stored word is clocked only in odd cycles, in place of a hold
  // multiplexer on every bit. It comes from the memory wrapper's read
  // register, which has a gate of its own, so in simulation both take the
  // same delta. load changes only as a block starts, in an even cycle.
  wire held_clk;

  lsm_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (second),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_first <= {MW{1'b0}};
      held_second <= {MW{1'b0}};
    end else begin
      held_first <= load ? {MW{1'b0}} : old_first;
      held_second <= load ? {MW{1'b0}} : old_second;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      old_larger <= 1'b0;
      old_larger1 <= 1'b0;
      drop <= 6'd0;
      joint <= 6'd0;
      joint2 <= 6'd0;
      joint3 <= 6'd0;
      aligned <= {AW{1'b0}};
      exact <= {MW{1'b0}};
      start_point <= {AW{1'b0}};
      step <= {(AW + 1){1'b0}};
      average <= {AW{1'b0}};
    end else begin
      if (second) begin
        old_larger <= old_wins;
        drop <= old_wins ? (stored_expo - fresh_expo) : (fresh_expo - stored_expo);
        joint <= old_wins ? stored_expo : fresh_expo;
        joint2 <= joint;
        joint3 <= joint2;
      end
      old_larger1 <= old_larger;
      aligned <= moved_shifted[AW:1] + moved_shifted[0];
      exact <= old_larger ? old_field : fresh[MW-1:0];
      start_point <= old_aligned;
      step <= {new_top, new_aligned} - {old_top, old_aligned};
      average <= average_wide[AW-1:0];
    end
  end

  // The average is seven stages behind value, so its first component is in
  // while second is 1. S_xx has one value a bin, so a single normaliser takes
  // the new power in odd cycles and the average in even ones, and the average's
  // exponent is taken in the even cycle after its count.
  wire [6:0] average_base = {1'b0, joint3} - 7'd8;

  generate
    if (PAIR != 0) begin : g_pair
      lsm_avg_norm #(.WIDTH(WIDTH), .SIGNED(1), .MW(MW), .PAIR(1)) u_norm_new (
        .clk(clk),
        .rst_n(rst_n),
        .value(value),
        .second(second),
        .base(base),
        .reload(1'b0),
        .mant(fresh),
        .expo(fresh_expo)
      );

      lsm_avg_norm #(.WIDTH(AW), .SIGNED(1), .MW(MW), .PAIR(1)) u_norm_average (
        .clk(clk),
        .rst_n(rst_n),
        .value(average),
        .second(~second),
        .base(average_base),
        .reload(load),
        .mant(result),
        .expo(result_expo)
      );

      assign expo_take = second;
    end else begin : g_single
      wire [WIDTH-1:0] either = second ? value : {{(WIDTH - AW){1'b0}}, average};

      lsm_avg_norm #(.WIDTH(WIDTH), .SIGNED(0), .MW(MW), .PAIR(0), .INTERLEAVED(1)) u_norm (
        .clk(clk),
        .rst_n(rst_n),
        .value(either),
        .second(second),
        .base(second ? average_base : base),
        .reload(second & load),
        .mant(fresh),
        .expo(fresh_expo)
      );

      assign result = fresh;
      assign result_expo = fresh_expo;
      assign expo_take = ~second;
    end
  endgenerate

  // word
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_first <= {MW{1'b0}};
      result_expo_d <= 6'd0;
    end else begin
      if (second)
        result_first <= result[MW-1:0];
      if (expo_take)
        result_expo_d <= result_expo;
    end
  end

  assign new_expo = result_expo_d;
  assign new_first = result_first;
  assign new_second = result[MW-1:0];

endmodule
