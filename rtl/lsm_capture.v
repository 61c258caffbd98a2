// Capture keeps the pin registers of both streams and writes each valid
// sample straight from them into the set being filled, as one half of buffer
// word n >> 1. The largest magnitude of each stream is kept alongside. Two
// cycles after the 512th write is asked for, when it has reached the macro,
// the block is handed on, or dropped if the working set is still busy.
// A sample counts only if the lane was enabled when the pin registers took
// it, so one held while the lane's clock is stopped is never written after
// the next enable.
module lsm_capture (
  input         clk,
  input         rst_n,
  input         enable,
  input         can_valid,
  input  [11:0] can_ref_i,
  input  [11:0] can_ref_q,
  input  [11:0] can_res_i,
  input  [11:0] can_res_q,
  input         working_busy,
  output        block_start,
  output        block_set,
  output        overrun,
  output [15:0] peak_ref,
  output [15:0] peak_res,
  output        capture_set,
  output        mem_men,
  output        mem_wen,
  output [7:0]  mem_addr,
  output [63:0] ref_wdata,
  output [63:0] res_wdata,
  output [63:0] mem_bm
);

  // pin registers
  reg        in_valid;
  reg        in_enabled;
  reg [11:0] in_ref_i;
  reg [11:0] in_ref_q;
  reg [11:0] in_res_i;
  reg [11:0] in_res_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_enabled <= 1'b0;
      in_ref_i <= 12'd0;
      in_ref_q <= 12'd0;
      in_res_i <= 12'd0;
      in_res_q <= 12'd0;
    end else begin
      in_valid <= can_valid;
      in_enabled <= enable;
      in_ref_i <= can_ref_i;
      in_ref_q <= can_ref_q;
      in_res_i <= can_res_i;
      in_res_q <= can_res_q;
    end
  end

  // sample write, times 16, into half n[0] of word n >> 1
  reg [8:0] count;

  wire sample = in_valid & in_enabled & enable;

  assign mem_men = sample;
  assign mem_wen = sample;
  assign mem_addr = count[8:1];
  assign mem_bm = {{32{count[0]}}, {32{~count[0]}}};
  assign ref_wdata = {2{in_ref_q, 4'd0, in_ref_i, 4'd0}};
  assign res_wdata = {2{in_res_q, 4'd0, in_res_i, 4'd0}};

  // magnitudes, abs(-2048) = 2048
  function [11:0] magnitude;
    input [11:0] x;
    begin
      magnitude = x[11] ? (~x + 12'd1) : x;
    end
  endfunction

  function [11:0] larger;
    input [11:0] a;
    input [11:0] b;
    begin
      larger = (a > b) ? a : b;
    end
  endfunction

  reg        mag_valid;
  reg        mag_first;
  reg        mag_last;
  reg [11:0] mag_ref;
  reg [11:0] mag_res;
  reg [11:0] run_ref;
  reg [11:0] run_res;
  reg [11:0] peak_ref_q;
  reg [11:0] peak_res_q;
  reg        block_start_q;
  reg        overrun_q;
  reg        block_set_q;
  reg        capture_set_q;

  wire [11:0] next_ref = mag_first ? mag_ref : larger(run_ref, mag_ref);
  wire [11:0] next_res = mag_first ? mag_res : larger(run_res, mag_res);
  wire        close = mag_valid & mag_last & enable;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 9'd0;
      mag_valid <= 1'b0;
      mag_first <= 1'b0;
      mag_last <= 1'b0;
      mag_ref <= 12'd0;
      mag_res <= 12'd0;
    end else if (!enable) begin
      count <= 9'd0;
      mag_valid <= 1'b0;
    end else begin
      if (sample)
        count <= count + 9'd1;
      mag_valid <= sample;
      mag_first <= (count == 9'd0);
      mag_last <= (count == 9'd511);
      mag_ref <= larger(magnitude(in_ref_i), magnitude(in_ref_q));
      mag_res <= larger(magnitude(in_res_i), magnitude(in_res_q));
    end
  end

  // peaks and block close
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_ref <= 12'd0;
      run_res <= 12'd0;
      peak_ref_q <= 12'd0;
      peak_res_q <= 12'd0;
      block_start_q <= 1'b0;
      overrun_q <= 1'b0;
      block_set_q <= 1'b0;
      capture_set_q <= 1'b0;
    end else begin
      if (mag_valid) begin
        run_ref <= next_ref;
        run_res <= next_res;
      end
      block_start_q <= close & ~working_busy;
      overrun_q <= close & working_busy;
      if (close & ~working_busy) begin
        peak_ref_q <= next_ref;
        peak_res_q <= next_res;
        block_set_q <= capture_set_q;
        capture_set_q <= ~capture_set_q;
      end
    end
  end

  assign block_start = block_start_q;
  assign overrun = overrun_q;
  assign block_set = block_set_q;
  assign capture_set = capture_set_q;
  assign peak_ref = {peak_ref_q, 4'd0};
  assign peak_res = {peak_res_q, 4'd0};

endmodule
