// Lane control. A closed block goes through the FFT and the averager on the
// working set, then the lane asks for the evaluator, streams its gain and 512
// bins on grant and hands the result to the gain controller. Disabling aborts
// capture, FFT and averager at once, but a request already raised is served
// and its result discarded. A read-back waits until the power memories are
// free and BIST is off, then goes out as one beat on its own grant.
module lsm_lane_ctrl (
  input         clk,
  input         rst_n,

  input         enable,
  input         bist_start,
  input         rb_start,
  input  [8:0]  rb_bin,

  output        capture_enable,
  output        working_busy,
  input         block_start,
  input         block_set,
  input         overrun,
  input         capture_set,
  input         capture_men,
  input         capture_wen,
  input  [7:0]  capture_addr,
  input  [63:0] capture_ref_wdata,
  input  [63:0] capture_res_wdata,
  input  [63:0] capture_bm,

  output        fft_start,
  output        fft_abort,
  input         fft_busy,
  input         fft_done,
  input         fft_men,
  input         fft_wen,
  input         fft_ren,
  input  [7:0]  fft_addr,
  input  [63:0] fft_ref_wdata,
  input  [63:0] fft_res_wdata,
  output [63:0] work_ref_rdata,
  output [63:0] work_res_rdata,

  output        avg_start,
  output        avg_abort,
  output        avg_load,
  input         avg_busy,
  input         avg_done,
  input         buf_men,
  input         buf_ren,
  input  [7:0]  buf_addr,
  input         avg_sxx_men,
  input         avg_sxx_wen,
  input         avg_sxx_ren,
  input  [8:0]  avg_sxx_addr,
  input  [31:0] avg_sxx_wdata,
  input         avg_sxy_men,
  input         avg_sxy_wen,
  input         avg_sxy_ren,
  input  [8:0]  avg_sxy_addr,
  input  [63:0] avg_sxy_wdata,

  output        ref0_men,
  output        ref0_wen,
  output        ref0_ren,
  output [7:0]  ref0_addr,
  output [63:0] ref0_din,
  output [63:0] ref0_bm,
  input  [63:0] ref0_dout,
  output        ref1_men,
  output        ref1_wen,
  output        ref1_ren,
  output [7:0]  ref1_addr,
  output [63:0] ref1_din,
  output [63:0] ref1_bm,
  input  [63:0] ref1_dout,
  output        res0_men,
  output        res0_wen,
  output        res0_ren,
  output [7:0]  res0_addr,
  output [63:0] res0_din,
  output [63:0] res0_bm,
  input  [63:0] res0_dout,
  output        res1_men,
  output        res1_wen,
  output        res1_ren,
  output [7:0]  res1_addr,
  output [63:0] res1_din,
  output [63:0] res1_bm,
  input  [63:0] res1_dout,
  output        sxx_men,
  output        sxx_wen,
  output        sxx_ren,
  output [8:0]  sxx_addr,
  output [31:0] sxx_din,
  input  [31:0] sxx_dout,
  output        sxy_men,
  output        sxy_wen,
  output        sxy_ren,
  output [8:0]  sxy_addr,
  output [63:0] sxy_din,
  input  [63:0] sxy_dout,

  input         bist_busy,
  input         bist_done,
  input  [5:0]  bist_fail,
  input  [5:0]  bist_men,

  output        gain_res_valid,
  output        gain_res_discard,
  output [15:0] gain_res_margin,
  output        gain_res_novalid,
  input         code_valid,
  input         alarm,
  input         decision,
  input  [5:0]  code_atten,
  input  [3:0]  code_step,
  input  [7:0]  gain_code,
  input  [15:0] g_mant,
  input  [4:0]  g_exp,

  output        eval_req,
  output        rb_req,
  input         grant,
  output        own_valid,
  output [1:0]  own_kind,
  output        own_last,
  output [95:0] own_data,
  input         res_valid,
  input  [15:0] res_margin,
  input  [8:0]  res_bin,
  input         res_novalid,

  output        st_idle,
  output        st_overrun,
  output        st_alarm,
  output        st_decision,
  output [15:0] st_margin,
  output [8:0]  st_worst_bin,
  output        st_novalid,
  output [5:0]  st_atten,
  output [3:0]  st_step,
  output [7:0]  st_gain_code,
  output        st_bist_busy,
  output        st_bist_done,
  output [5:0]  st_bist_fail
);

  localparam WORK_IDLE   = 3'd0;
  localparam WORK_FFT    = 3'd1;
  localparam WORK_AVG    = 3'd2;
  localparam WORK_REQ    = 3'd3;
  localparam WORK_BURST  = 3'd4;
  localparam WORK_RESULT = 3'd5;

  localparam RB_NONE = 2'd0;
  localparam RB_WAIT = 2'd1;
  localparam RB_READ = 2'd2;
  localparam RB_REQ  = 2'd3;

  localparam KIND_GAIN = 2'd0;
  localparam KIND_BIN  = 2'd1;
  localparam KIND_RB   = 2'd2;

  reg [2:0]  state;
  reg        working_set;
  reg        load_s;
  reg        discard;
  reg        eval_req_q;
  reg [8:0]  burst_bin;
  reg [1:0]  rb_state;
  reg        rb_req_q;
  reg        grant_q;

  reg        res_valid_q;
  reg [15:0] res_margin_q;
  reg [8:0]  res_bin_q;
  reg        res_novalid_q;

  reg [2:0]  pipe_valid;
  reg [2:0]  pipe_gain;
  reg [2:0]  pipe_rb;
  reg [2:0]  pipe_last;

  reg        own_valid_q;
  reg [1:0]  own_kind_q;
  reg        own_last_q;
  reg [95:0] own_data_q;

  reg [3:0]  settle;
  reg [1:0]  mem_recent;
  reg        idle_q;

  reg        st_overrun_q;
  reg        st_alarm_q;
  reg        st_decision_q;
  reg [15:0] st_margin_q;
  reg [8:0]  st_worst_bin_q;
  reg        st_novalid_q;
  reg [5:0]  st_atten_q;
  reg [3:0]  st_step_q;
  reg [7:0]  st_gain_code_q;
  reg        st_bist_busy_q;
  reg        st_bist_done_q;
  reg [5:0]  st_bist_fail_q;

  // block schedule
  wire take_block = (state == WORK_IDLE) & block_start & enable;
  wire take_fft = (state == WORK_FFT) & fft_done & enable;
  wire take_avg = (state == WORK_AVG) & avg_done & enable;
  wire burst_grant = (state == WORK_REQ) & eval_req_q & grant_q;
  wire rb_grant = rb_req_q & grant_q & ~eval_req_q;
  wire burst_issue = (state == WORK_BURST);
  wire burst_end = burst_issue & (burst_bin == 9'd511);
  wire result_in = (state == WORK_RESULT) & res_valid_q;
  wire rb_free = (rb_state == RB_NONE) | (rb_state == RB_WAIT);

  assign capture_enable = enable;
  assign working_busy = (state != WORK_IDLE);
  assign fft_start = take_block;
  assign fft_abort = ~enable;
  assign avg_start = take_fft;
  assign avg_abort = ~enable;
  assign avg_load = load_s;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WORK_IDLE;
      working_set <= 1'b1;
      load_s <= 1'b1;
      discard <= 1'b0;
      eval_req_q <= 1'b0;
      burst_bin <= 9'd0;
    end else begin
      case (state)
        WORK_IDLE: begin
          if (take_block) begin
            state <= WORK_FFT;
            working_set <= block_set;
          end
        end

        WORK_FFT: begin
          if (!enable)
            state <= WORK_IDLE;
          else if (fft_done)
            state <= WORK_AVG;
        end

        WORK_AVG: begin
          if (!enable)
            state <= WORK_IDLE;
          else if (avg_done)
            state <= WORK_REQ;
        end

        // A read-back beat still waiting for its grant holds the request
        // back, because one grant wire serves both.
        WORK_REQ: begin
          if (burst_grant) begin
            state <= WORK_BURST;
            eval_req_q <= 1'b0;
            burst_bin <= 9'd0;
          end else if (!eval_req_q) begin
            if (!enable)
              state <= WORK_IDLE;
            else if (rb_free)
              eval_req_q <= 1'b1;
          end
        end

        WORK_BURST: begin
          burst_bin <= burst_bin + 9'd1;
          if (burst_end)
            state <= WORK_RESULT;
        end

        WORK_RESULT: begin
          if (res_valid_q)
            state <= WORK_IDLE;
        end

        default: state <= WORK_IDLE;
      endcase

      if (!enable)
        load_s <= 1'b1;
      else if (take_avg)
        load_s <= 1'b0;

      if (state == WORK_IDLE)
        discard <= 1'b0;
      else if (!enable)
        discard <= 1'b1;
    end
  end

  // read-back
  wire rb_issue = (rb_state == RB_WAIT) & (state == WORK_IDLE) & ~bist_busy & ~bist_start;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_state <= RB_NONE;
      rb_req_q <= 1'b0;
    end else begin
      case (rb_state)
        RB_NONE: begin
          if (rb_start)
            rb_state <= RB_WAIT;
        end

        RB_WAIT: begin
          if (rb_issue)
            rb_state <= RB_READ;
        end

        RB_READ: begin
          if (pipe_valid[2] & pipe_rb[2]) begin
            rb_state <= RB_REQ;
            rb_req_q <= 1'b1;
          end
        end

        default: begin
          if (rb_grant) begin
            rb_state <= RB_NONE;
            rb_req_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // request, grant and result registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_q <= 1'b0;
      res_valid_q <= 1'b0;
    end else begin
      grant_q <= grant;
      res_valid_q <= res_valid;
    end
  end

  always @(posedge clk) begin
    if (res_valid) begin
      res_margin_q <= res_margin;
      res_bin_q <= res_bin;
      res_novalid_q <= res_novalid;
    end
  end

  assign eval_req = eval_req_q;
  assign rb_req = rb_req_q;

  assign gain_res_valid = result_in;
  assign gain_res_discard = discard | ~enable;
  assign gain_res_margin = res_margin_q;
  assign gain_res_novalid = res_novalid_q;

  // beat pipeline, matched to the three-cycle read of the power memories
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= 3'd0;
      pipe_gain <= 3'd0;
      pipe_rb <= 3'd0;
      pipe_last <= 3'd0;
    end else begin
      pipe_valid <= {pipe_valid[1:0], burst_grant | burst_issue | rb_issue};
      pipe_gain <= {pipe_gain[1:0], burst_grant};
      pipe_rb <= {pipe_rb[1:0], rb_issue};
      pipe_last <= {pipe_last[1:0], burst_end};
    end
  end

  // The read-back word waits in the beat register until its grant, which
  // is safe because no burst can start while it is held.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_valid_q <= 1'b0;
      own_kind_q <= KIND_GAIN;
      own_last_q <= 1'b0;
    end else begin
      if (rb_grant) begin
        own_valid_q <= 1'b1;
        own_kind_q <= KIND_RB;
        own_last_q <= 1'b1;
      end else begin
        own_valid_q <= pipe_valid[2] & ~pipe_rb[2];
        own_kind_q <= pipe_gain[2] ? KIND_GAIN : KIND_BIN;
        own_last_q <= pipe_last[2];
      end
    end
  end

  always @(posedge clk) begin
    if (pipe_valid[2]) begin
      if (pipe_gain[2])
        own_data_q <= {75'd0, g_exp, g_mant};
      else
        own_data_q <= {sxx_dout, sxy_dout};
    end
  end

  assign own_valid = own_valid_q;
  assign own_kind = own_kind_q;
  assign own_last = own_last_q;
  assign own_data = own_data_q;

  // buffer ports, capture set against working set
  wire        work_men = fft_men | buf_men;
  wire        work_wen = fft_men & fft_wen;
  wire        work_ren = fft_men ? fft_ren : buf_ren;
  wire [7:0]  work_addr = fft_men ? fft_addr : buf_addr;
  wire        capture0 = (capture_set == 1'b0);
  wire        capture1 = (capture_set == 1'b1);
  wire        work0 = (working_set == 1'b0) & ~capture0;
  wire        work1 = (working_set == 1'b1) & ~capture1;

  assign ref0_men = capture0 ? capture_men : work0 & work_men;
  assign ref0_wen = capture0 ? capture_wen : work_wen;
  assign ref0_ren = capture0 ? 1'b0 : work_ren;
  assign ref0_addr = capture0 ? capture_addr : work_addr;
  assign ref0_din = capture0 ? capture_ref_wdata : fft_ref_wdata;
  assign ref0_bm = capture0 ? capture_bm : {64{1'b1}};

  assign res0_men = capture0 ? capture_men : work0 & work_men;
  assign res0_wen = capture0 ? capture_wen : work_wen;
  assign res0_ren = capture0 ? 1'b0 : work_ren;
  assign res0_addr = capture0 ? capture_addr : work_addr;
  assign res0_din = capture0 ? capture_res_wdata : fft_res_wdata;
  assign res0_bm = capture0 ? capture_bm : {64{1'b1}};

  assign ref1_men = capture1 ? capture_men : work1 & work_men;
  assign ref1_wen = capture1 ? capture_wen : work_wen;
  assign ref1_ren = capture1 ? 1'b0 : work_ren;
  assign ref1_addr = capture1 ? capture_addr : work_addr;
  assign ref1_din = capture1 ? capture_ref_wdata : fft_ref_wdata;
  assign ref1_bm = capture1 ? capture_bm : {64{1'b1}};

  assign res1_men = capture1 ? capture_men : work1 & work_men;
  assign res1_wen = capture1 ? capture_wen : work_wen;
  assign res1_ren = capture1 ? 1'b0 : work_ren;
  assign res1_addr = capture1 ? capture_addr : work_addr;
  assign res1_din = capture1 ? capture_res_wdata : fft_res_wdata;
  assign res1_bm = capture1 ? capture_bm : {64{1'b1}};

  assign work_ref_rdata = working_set ? ref1_dout : ref0_dout;
  assign work_res_rdata = working_set ? res1_dout : res0_dout;

  // power memory ports, averager against burst and read-back
  wire       lane_read = burst_issue | rb_issue;
  wire [8:0] lane_addr = burst_issue ? burst_bin : rb_bin;

  assign sxx_men = avg_sxx_men | lane_read;
  assign sxx_wen = avg_sxx_men & avg_sxx_wen;
  assign sxx_ren = avg_sxx_men ? avg_sxx_ren : lane_read;
  assign sxx_addr = avg_sxx_men ? avg_sxx_addr : lane_addr;
  assign sxx_din = avg_sxx_wdata;

  assign sxy_men = avg_sxy_men | lane_read;
  assign sxy_wen = avg_sxy_men & avg_sxy_wen;
  assign sxy_ren = avg_sxy_men ? avg_sxy_ren : lane_read;
  assign sxy_addr = avg_sxy_men ? avg_sxy_addr : lane_addr;
  assign sxy_din = avg_sxy_wdata;

  // idle
  wire mem_active = ref0_men | ref1_men | res0_men | res1_men | sxx_men | sxy_men | (|bist_men);
  // No edge of the lane's clock follows the one at which the idle flag closes its gate, so every status
  // register must hold its idle value by that edge: the flag waits for each one's input as well as for
  // its output.
  wire status_next = overrun | alarm | decision | bist_done;
  wire status_pulse = st_overrun_q | st_alarm_q | st_decision_q | st_bist_done_q;

  // The gain controller needs a few cycles from a result to its code
  // register, so we keep the clock for 15 more cycles after each handoff.
  wire quiet = ~enable & ~bist_start & ~rb_start & (state == WORK_IDLE) &
               (rb_state == RB_NONE) & ~fft_busy & ~avg_busy & ~bist_busy &
               ~mem_active & (mem_recent == 2'd0) & (pipe_valid == 3'd0) &
               ~own_valid_q & ~res_valid_q & (settle == 4'd0) & ~code_valid &
               ~status_next & ~status_pulse;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 4'd0;
      mem_recent <= 2'd0;
      idle_q <= 1'b1;
    end else begin
      if (result_in)
        settle <= 4'd15;
      else if (settle != 4'd0)
        settle <= settle - 4'd1;
      mem_recent <= {mem_recent[0], mem_active};
      idle_q <= quiet;
    end
  end

  // status registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_overrun_q <= 1'b0;
      st_alarm_q <= 1'b0;
      st_decision_q <= 1'b0;
      st_margin_q <= 16'd0;
      st_worst_bin_q <= 9'd0;
      st_novalid_q <= 1'b0;
      st_atten_q <= 6'd63;
      st_step_q <= 4'd15;
      st_gain_code_q <= 8'd0;
      st_bist_busy_q <= 1'b0;
      st_bist_done_q <= 1'b0;
      st_bist_fail_q <= 6'd0;
    end else begin
      st_overrun_q <= overrun;
      st_alarm_q <= alarm;
      st_decision_q <= decision;
      if (result_in && !gain_res_discard) begin
        st_novalid_q <= res_novalid_q;
        if (!res_novalid_q) begin
          st_margin_q <= res_margin_q;
          st_worst_bin_q <= res_bin_q;
        end
      end
      st_atten_q <= code_atten;
      st_step_q <= code_step;
      st_gain_code_q <= gain_code;
      st_bist_busy_q <= bist_busy;
      st_bist_done_q <= bist_done;
      st_bist_fail_q <= bist_fail;
    end
  end

  assign st_idle = idle_q;
  assign st_overrun = st_overrun_q;
  assign st_alarm = st_alarm_q;
  assign st_decision = st_decision_q;
  assign st_margin = st_margin_q;
  assign st_worst_bin = st_worst_bin_q;
  assign st_novalid = st_novalid_q;
  assign st_atten = st_atten_q;
  assign st_step = st_step_q;
  assign st_gain_code = st_gain_code_q;
  assign st_bist_busy = st_bist_busy_q;
  assign st_bist_done = st_bist_done_q;
  assign st_bist_fail = st_bist_fail_q;

endmodule
