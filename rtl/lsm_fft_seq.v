// FFT pass and address sequencer.
// Every pass follows the same schedule of 528 cycles. Group g reads its four
// words on the even cycles 8g to 8g + 6 and writes them back on the odd
// cycles 8g + 17 to 8g + 23, so the reads and writes of neighbouring groups
// interleave on the single port. The datapath controls are decoded from the
// same count, and between passes the peak flags set the next shift and the
// block exponent.
module lsm_fft_seq (
  input             clk,
  input             rst_n,
  input             start,
  input             abort,
  input      [15:0] peak_ref,
  input      [15:0] peak_res,
  input      [3:0]  over_ref,
  input      [3:0]  over_res,
  output            busy,
  output            done,
  output     [3:0]  exp_ref,
  output     [3:0]  exp_res,
  output            mem_men,
  output            mem_wen,
  output            mem_ren,
  output     [7:0]  mem_addr,
  output     [3:0]  load,
  output            step_valid,
  output     [2:0]  step_index,
  output            step_radix2,
  output     [1:0]  shift_ref,
  output     [1:0]  shift_res,
  output            peak_clear,
  output     [8:0]  twiddle_index
);

  // schedule offsets
  localparam [9:0] STEP_DELAY = 10'd10;
  localparam [9:0] WRITE_DELAY = 10'd17;
  localparam [9:0] PASS_LAST = 10'd527;
  localparam [2:0] LAST_PASS = 3'd4;

  reg        active;
  reg  [2:0] pass;
  reg  [9:0] count;
  reg        done_q;
  reg  [1:0] shift_ref_q;
  reg  [1:0] shift_res_q;
  reg  [3:0] exp_ref_q;
  reg  [3:0] exp_res_q;

  // shift rules
  function [1:0] radix4_shift;
    input [15:0] peak;
    begin
      if (peak > 16'd16384)
        radix4_shift = 2'd3;
      else if (peak > 16'd8192)
        radix4_shift = 2'd2;
      else if (peak > 16'd4096)
        radix4_shift = 2'd1;
      else
        radix4_shift = 2'd0;
    end
  endfunction

  function [1:0] next_shift;
    input [3:0] over;
    input       radix2;
    begin
      if (radix2)
        next_shift = {1'b0, over[2]};
      else if (over[3])
        next_shift = 2'd3;
      else if (over[1])
        next_shift = 2'd2;
      else if (over[0])
        next_shift = 2'd1;
      else
        next_shift = 2'd0;
    end
  endfunction

  // The last pass runs one count longer, so that done follows its last
  // write. The peak flags of a pass are complete one cycle after its last
  // write, at count 1 of the next pass, where the shift is taken.
  wire [9:0] pass_end = (pass == LAST_PASS) ? PASS_LAST + 10'd1 : PASS_LAST;
  wire       pass_over = active & (count == pass_end);
  wire       take_shift = active & (count == 10'd1) & (pass != 3'd0);
  wire       radix2 = (pass == LAST_PASS);

  // pass state
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      pass <= 3'd0;
      count <= 10'd0;
      done_q <= 1'b0;
      shift_ref_q <= 2'd0;
      shift_res_q <= 2'd0;
      exp_ref_q <= 4'd0;
      exp_res_q <= 4'd0;
    end else if (abort) begin
      active <= 1'b0;
      pass <= 3'd0;
      count <= 10'd0;
      done_q <= 1'b0;
      shift_ref_q <= 2'd0;
      shift_res_q <= 2'd0;
      exp_ref_q <= 4'd0;
      exp_res_q <= 4'd0;
    end else begin
      done_q <= 1'b0;
      if (start & ~active) begin
        active <= 1'b1;
        pass <= 3'd0;
        count <= 10'd0;
        shift_ref_q <= radix4_shift(peak_ref);
        shift_res_q <= radix4_shift(peak_res);
        exp_ref_q <= {2'd0, radix4_shift(peak_ref)};
        exp_res_q <= {2'd0, radix4_shift(peak_res)};
      end else if (pass_over) begin
        count <= 10'd0;
        if (pass == LAST_PASS) begin
          active <= 1'b0;
          done_q <= 1'b1;
        end else begin
          pass <= pass + 3'd1;
        end
      end else if (active) begin
        count <= count + 10'd1;
      end
      if (take_shift) begin
        shift_ref_q <= next_shift(over_ref, radix2);
        shift_res_q <= next_shift(over_res, radix2);
        exp_ref_q <= exp_ref_q + {2'd0, next_shift(over_ref, radix2)};
        exp_res_q <= exp_res_q + {2'd0, next_shift(over_res, radix2)};
      end
    end
  end

  assign busy = active | done_q;
  assign done = done_q;
  assign exp_ref = exp_ref_q;
  assign exp_res = exp_res_q;
  assign shift_ref = shift_ref_q;
  assign shift_res = shift_res_q;

  // memory schedule
  wire [9:0] write_count = count - WRITE_DELAY;
  wire       read_op = active & ~count[0] & (count < 10'd512);
  wire       write_op = active & count[0] & (count >= WRITE_DELAY) & (count <= PASS_LAST);
  wire [7:0] word = read_op ? count[8:1] : write_count[8:1];

  // Word k of group g sits at g with k inserted at bit 6, 4, 2 or 0, which
  // places the four words of a group S/2 apart for span S.
  reg  [7:0] address;

  always @(*) begin
    case (pass)
      3'd0: address = {word[1:0], word[7:2]};
      3'd1: address = {word[7:6], word[1:0], word[5:2]};
      3'd2: address = {word[7:4], word[1:0], word[3:2]};
      default: address = word;
    endcase
  end

  reg        men_q;
  reg        wen_q;
  reg        ren_q;
  reg  [7:0] addr_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
      addr_q <= 8'd0;
    end else if (abort) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
      addr_q <= 8'd0;
    end else begin
      men_q <= read_op | write_op;
      wen_q <= write_op;
      ren_q <= read_op;
      if (read_op | write_op)
        addr_q <= address;
    end
  end

  assign mem_men = men_q;
  assign mem_wen = wen_q;
  assign mem_ren = ren_q;
  assign mem_addr = addr_q;

  // datapath controls
  wire [9:0] step_count = count - STEP_DELAY;
  wire       step_now = active & (count >= STEP_DELAY) & (step_count < 10'd512);

  reg  [3:0] load_q;
  reg        step_valid_q;
  reg  [2:0] step_index_q;
  reg  [5:0] step_group_q;
  reg        step_radix2_q;
  reg        peak_clear_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_q <= 4'd0;
      step_valid_q <= 1'b0;
      step_index_q <= 3'd0;
      step_group_q <= 6'd0;
      step_radix2_q <= 1'b0;
      peak_clear_q <= 1'b0;
    end else if (abort) begin
      load_q <= 4'd0;
      step_valid_q <= 1'b0;
      step_index_q <= 3'd0;
      step_group_q <= 6'd0;
      step_radix2_q <= 1'b0;
      peak_clear_q <= 1'b0;
    end else begin
      load_q[0] <= active & (count[2:0] == 3'd4) & (count < 10'd512);
      load_q[1] <= active & (count[2:0] == 3'd6) & (count < 10'd512);
      load_q[2] <= active & (count[2:0] == 3'd0) & (count >= 10'd8) & (count <= 10'd512);
      load_q[3] <= active & (count[2:0] == 3'd2) & (count >= 10'd10) & (count <= 10'd514);
      step_valid_q <= step_now;
      if (step_now) begin
        step_index_q <= step_count[2:0];
        step_group_q <= step_count[8:3];
        step_radix2_q <= radix2;
      end
      peak_clear_q <= active & (count == 10'd0);
    end
  end

  assign load = load_q;
  assign step_valid = step_valid_q;
  assign step_index = step_index_q;
  assign step_radix2 = step_radix2_q;
  assign peak_clear = peak_clear_q;

  // Twiddle index t = k q 128 / S, one cycle behind the step. The position
  // q of the butterfly in its span, scaled by 128 / S, is the low bits of the
  // group and the half, aligned to the top of seven bits.
  reg  [6:0] position;

  always @(*) begin
    case (pass)
      3'd0: position = {step_group_q[5:0], step_index_q[0]};
      3'd1: position = {step_group_q[3:0], step_index_q[0], 2'd0};
      3'd2: position = {step_group_q[1:0], step_index_q[0], 4'd0};
      default: position = {step_index_q[0], 6'd0};
    endcase
  end

  wire [8:0] position_once = step_index_q[1] ? {2'd0, position} : 9'd0;
  wire [8:0] position_twice = step_index_q[2] ? {1'b0, position, 1'b0} : 9'd0;

  reg  [8:0] twiddle_index_q;

  always @(posedge clk) begin
    twiddle_index_q <= position_once + position_twice;
  end

  assign twiddle_index = twiddle_index_q;

endmodule
