// Pin band and read register around one 256x64 buffer macro
module lsm_sram_256x64 (
  input         clk,
  input         rst_n,
  input         test_mode,
  input         scan_en,
  input         men,
  input         wen,
  input         ren,
  input  [7:0]  addr,
  input  [63:0] din,
  input  [1:0]  bm,            // write mask by half-word
  output [63:0] dout,
  input         bist_en,
  input         bist_men,
  input         bist_wen,
  input         bist_ren,
  input  [7:0]  bist_addr,
  input  [1:0]  bist_din,      // odd and even data bits
  input  [63:0] bist_bm
);

  reg        men_q;
  reg        wen_q;
  reg        ren_q;
  reg        bist_en_q;
  reg        bist_men_q;
  reg        bist_wen_q;
  reg        bist_ren_q;
  reg [7:0]  addr_q;
  reg [63:0] din_q;
  reg [1:0]  bm_q;
  reg [7:0]  bist_addr_q;
  reg [1:0]  bist_din_q;
  reg        read_q;
  reg [63:0] dout_q;

  wire        macro_men;
  wire        macro_bist_en;
  wire        macro_bist_men;
  wire        macro_read;
  wire        read_clk;
  wire [63:0] macro_dout;

  // pin band controls
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
      bist_en_q <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
    end else begin
      men_q <= men;
      wen_q <= wen;
      ren_q <= ren;
      bist_en_q <= bist_en;
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
    end
  end

  // The macro ignores address and data while its enable is low, so these
  // flops load every cycle and need no enable.
  always @(posedge clk) begin
    addr_q <= addr;
    din_q <= din;
    bm_q <= bm;
    bist_addr_q <= bist_addr;
    bist_din_q <= bist_din;
  end

  // The BIST mask is tied high at every use, so it goes to the macro
  // unregistered.

  // The enables come from scan flops, so they are forced low in test mode
  // to keep shift patterns from reaching the array.
  assign macro_men = men_q & ~test_mode;
  assign macro_bist_en = bist_en_q & ~test_mode;
  assign macro_bist_men = bist_men_q & ~test_mode;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(macro_men),
    .A_WEN(wen_q),
    .A_REN(ren_q),
    .A_ADDR(addr_q),
    .A_DIN(din_q),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM({{32{bm_q[1]}}, {32{bm_q[0]}}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(macro_bist_en),
    .A_BIST_MEN(macro_bist_men),
    .A_BIST_WEN(bist_wen_q),
    .A_BIST_REN(bist_ren_q),
    .A_BIST_ADDR(bist_addr_q),
    .A_BIST_DIN({32{bist_din_q}}),
    .A_BIST_BM(bist_bm)
  );

  // read register, loaded only after a macro read
  assign macro_read = macro_bist_en ? (macro_bist_men & bist_ren_q) : (macro_men & ren_q);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_q <= 1'b0;
    else
      read_q <= macro_read;
  end

  // The read register is clocked only after a macro read, so that no
  // multiplexer sits between the macro's output and its flop.
  lsm_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_q),
    .scan_en(scan_en),
    .gclk(read_clk)
  );

  always @(posedge read_clk) begin
    dout_q <= macro_dout;
  end

  assign dout = dout_q;

endmodule
