// FFT of one lane, reference and residual in lockstep
module lsm_fft (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         start,
  input         abort,
  input  [15:0] peak_ref,
  input  [15:0] peak_res,
  output        busy,
  output        done,
  output [3:0]  exp_ref,
  output [3:0]  exp_res,
  output        mem_men,
  output        mem_wen,
  output        mem_ren,
  output [7:0]  mem_addr,
  output [63:0] ref_wdata,
  output [63:0] res_wdata,
  input  [63:0] ref_rdata,
  input  [63:0] res_rdata
);

  wire [3:0]  load;
  wire        step_valid;
  wire [2:0]  step_index;
  wire        step_radix2;
  wire [1:0]  shift_ref;
  wire [1:0]  shift_res;
  wire        peak_clear;
  wire [8:0]  twiddle_index;
  wire [15:0] twiddle_re;
  wire [15:0] twiddle_im;
  wire [3:0]  over_ref;
  wire [3:0]  over_res;

  lsm_fft_seq u_seq (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .abort         (abort),
    .peak_ref      (peak_ref),
    .peak_res      (peak_res),
    .over_ref      (over_ref),
    .over_res      (over_res),
    .busy          (busy),
    .done          (done),
    .exp_ref       (exp_ref),
    .exp_res       (exp_res),
    .mem_men       (mem_men),
    .mem_wen       (mem_wen),
    .mem_ren       (mem_ren),
    .mem_addr      (mem_addr),
    .load          (load),
    .step_valid    (step_valid),
    .step_index    (step_index),
    .step_radix2   (step_radix2),
    .shift_ref     (shift_ref),
    .shift_res     (shift_res),
    .peak_clear    (peak_clear),
    .twiddle_index (twiddle_index)
  );

  lsm_twiddle u_twiddle (
    .clk        (clk),
    .index      (twiddle_index),
    .twiddle_re (twiddle_re),
    .twiddle_im (twiddle_im)
  );

  lsm_fft_datapath u_ref (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (abort),
    .rdata       (ref_rdata),
    .load        (load),
    .step_valid  (step_valid),
    .step_index  (step_index),
    .step_radix2 (step_radix2),
    .shift       (shift_ref),
    .twiddle_re  (twiddle_re),
    .twiddle_im  (twiddle_im),
    .peak_clear  (peak_clear),
    .wdata       (ref_wdata),
    .peak_over   (over_ref)
  );

  lsm_fft_datapath u_res (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (abort),
    .rdata       (res_rdata),
    .load        (load),
    .step_valid  (step_valid),
    .step_index  (step_index),
    .step_radix2 (step_radix2),
    .shift       (shift_res),
    .twiddle_re  (twiddle_re),
    .twiddle_im  (twiddle_im),
    .peak_clear  (peak_clear),
    .wdata       (res_wdata),
    .peak_over   (over_res)
  );

endmodule
