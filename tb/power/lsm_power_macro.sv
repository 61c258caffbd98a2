// Access counts of each SRAM macro in the activity window, bound into the macro models
`timescale 1ns/1ps

module lsm_power_macro #(parameter string MASTER = "", parameter int MASK_BITS = 64) (
  input A_CLK,
  input A_MEN,
  input A_WEN,
  input A_REN,
  input [MASK_BITS-1:0] A_BM
);

  // Clock edges by {A_MEN, A_WEN, A_REN}, and those with an enable at x or z
  longint states [8];
  longint unknown = 0;
  // Writes of part of a word, which only the capture makes
  longint partial_writes = 0;
  realtime from_time;
  realtime to_time;
  bit window = 1'b0;

  initial begin
    longint from_ps;
    longint window_cycles;
    foreach (states[n])
      states[n] = 0;
    if ($value$plusargs("power_from=%d", from_ps) && $value$plusargs("power_cycles=%d", window_cycles)) begin
      window = 1'b1;
      from_time = real'(from_ps) / 1000.0;
      to_time = from_time + real'(window_cycles) * lsm_tb.period_ns;
    end
  end

  always @(posedge A_CLK)
    if (window && $realtime >= from_time && $realtime < to_time) begin
      if ($isunknown({A_MEN, A_WEN, A_REN}))
        unknown++;
      else
        states[{A_MEN, A_WEN, A_REN}]++;
      if ({A_MEN, A_WEN, A_REN} == 3'b110 && A_BM !== '1)
        partial_writes++;
    end

  final
    if (window) begin
      $display("POWER ACCESS %m %s %0d %0d %0d %0d %0d %0d %0d %0d %0d", MASTER, unknown, states[0], states[1],
               states[2], states[3], states[4], states[5], states[6], states[7]);
      $display("POWER PARTIAL %m %0d", partial_writes);
    end

endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist lsm_power_macro #(.MASTER("RM_IHPSG13_1P_256x64_c2_bm_bist")) power_macro (.*);
bind RM_IHPSG13_1P_512x64_c2_bm_bist lsm_power_macro #(.MASTER("RM_IHPSG13_1P_512x64_c2_bm_bist")) power_macro (.*);
bind RM_IHPSG13_1P_512x32_c2_bm_bist lsm_power_macro #(.MASTER("RM_IHPSG13_1P_512x32_c2_bm_bist"), .MASK_BITS(32))
  power_macro (.*);
