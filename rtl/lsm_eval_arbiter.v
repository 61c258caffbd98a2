// Evaluator bus arbiter
//
// Lanes ask with level requests, which are registered once more here. From
// idle the arbiter grants one lane with a one-cycle pulse, round robin from
// the lane after the one served last, and eval requests win over read-backs.
// It then waits for the burst's last beat and the result, or for the
// read-back beat, and finally for the served request to fall, because the
// lane drops it a few cycles after the grant.
module lsm_eval_arbiter #(
  parameter LANES = 4
) (
  input              clk,
  input              rst_n,
  input  [LANES-1:0] req,
  input  [LANES-1:0] rb_req,
  input              gain_beat,
  input              burst_last,
  input              rb_beat,
  input              result_valid,
  output [LANES-1:0] grant,
  output [1:0]       lane,
  output             pass_busy,
  output             read_busy,
  output             gate_enable
);

  localparam IDLE    = 3'd0;
  localparam BURST   = 3'd1;
  localparam RESULT  = 3'd2;
  localparam READ    = 3'd3;
  localparam RELEASE = 3'd4;

  localparam integer LAST_INDEX = LANES - 1;
  localparam [1:0]   LAST_LANE = LAST_INDEX[1:0];

  reg [LANES-1:0] req_q;
  reg [LANES-1:0] rb_q;
  reg [2:0]       state;
  reg [1:0]       served;
  reg             served_eval;
  reg [LANES-1:0] grant_q;

  // round robin pick
  function [2:0] pick;
    input [LANES-1:0] asking;
    input [1:0]       after;
    integer step;
    integer index;
    begin
      pick = 3'd0;
      for (step = LANES; step >= 1; step = step - 1) begin
        index = ({30'd0, after} + step) % LANES;
        if (asking[index])
          pick = {1'b1, index[1:0]};
      end
    end
  endfunction

  wire [2:0] eval_pick = pick(req_q, served);
  wire [2:0] read_pick = pick(rb_q, served);
  wire       served_low = served_eval ? !req_q[served] : !rb_q[served];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= {LANES{1'b0}};
      rb_q <= {LANES{1'b0}};
      state <= IDLE;
      served <= LAST_LANE;
      served_eval <= 1'b0;
      grant_q <= {LANES{1'b0}};
    end else begin
      req_q <= req;
      rb_q <= rb_req;
      grant_q <= {LANES{1'b0}};
      case (state)
        IDLE: begin
          if (eval_pick[2]) begin
            served <= eval_pick[1:0];
            served_eval <= 1'b1;
            grant_q[eval_pick[1:0]] <= 1'b1;
            state <= BURST;
          end else if (read_pick[2]) begin
            served <= read_pick[1:0];
            served_eval <= 1'b0;
            grant_q[read_pick[1:0]] <= 1'b1;
            state <= READ;
          end
        end
        BURST: begin
          if (burst_last)
            state <= RESULT;
        end
        RESULT: begin
          if (result_valid)
            state <= served_low ? IDLE : RELEASE;
        end
        // A lane that raised its eval request just before this grant reached
        // it answers with its burst. Its read-back is granted again later.
        READ: begin
          if (gain_beat) begin
            served_eval <= 1'b1;
            state <= BURST;
          end else if (rb_beat) begin
            state <= served_low ? IDLE : RELEASE;
          end
        end
        default: begin
          if (served_low)
            state <= IDLE;
        end
      endcase
    end
  end

  assign grant = grant_q;
  assign lane = served;
  assign pass_busy = (state == BURST);
  assign read_busy = (state == READ);

  // The datapath clock runs while an eval request waits, through a pass, and
  // through a read-back grant, which can turn into a pass.
  assign gate_enable = (|req_q) || (state == BURST) || (state == RESULT) || (state == READ);

endmodule
