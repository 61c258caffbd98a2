// March C- engine for the six macros of one lane, driving their BIST ports.
// We run the six elements twice, first on a solid 0 background and then on a
// 0101 checkerboard, sweeping all 512 addresses once per element at one
// access a cycle. The 256-word buffers take part only below address 256.
// Reads are checked three cycles after they leave, when the wrapper read
// register holds the word, and every mismatch sets the macro's fail bit.
module lsm_mbist (
  input         clk,
  input         rst_n,
  input         start,
  output        busy,
  output        done,
  output [5:0]  fail,
  output        bist_en,
  output [5:0]  bist_men,
  output        bist_wen,
  output        bist_ren,
  output [8:0]  bist_addr,
  output [1:0]  bist_din,
  input  [63:0] ref0_dout,
  input  [63:0] ref1_dout,
  input  [63:0] res0_dout,
  input  [63:0] res1_dout,
  input  [63:0] sxy_dout,
  input  [31:0] sxx_dout
);

  localparam PHASE_IDLE  = 3'd0;
  localparam PHASE_ENTER = 3'd1;
  localparam PHASE_RUN   = 3'd2;
  localparam PHASE_DRAIN = 3'd3;
  localparam PHASE_LEAVE = 3'd4;

  localparam LAST_ELEMENT = 3'd5;

  reg [2:0] phase;
  reg [2:0] wait_count;
  reg       background;
  reg [2:0] element;
  reg       second_op;
  reg [8:0] address;

  reg       en_q;
  reg [5:0] men_q;
  reg       wen_q;
  reg       ren_q;
  reg [8:0] addr_q;
  reg       pattern_q;
  reg       value_q;
  reg       done_q;
  reg [5:0] fail_q;

  reg [5:0] check_1;
  reg [5:0] check_2;
  reg [5:0] check_3;
  reg [1:0] expect_1;
  reg [1:0] expect_2;
  reg [1:0] expect_3;

  // element decode
  wire two_ops = (element != 3'd0) && (element != LAST_ELEMENT);
  wire down = (element == 3'd3) || (element == 3'd4);
  wire read_ones = (element == 3'd2) || (element == 3'd4);
  wire write_ones = (element == 3'd1) || (element == 3'd3);
  wire op_read = two_ops ? ~second_op : (element == LAST_ELEMENT);
  wire op_value = op_read ? read_ones : write_ones;
  wire address_last = down ? (address == 9'd0) : (address == 9'd511);
  wire step_address = ~two_ops | second_op;
  wire element_last = step_address & address_last;
  wire run_last = element_last & (element == LAST_ELEMENT) & background;

  // sequencer
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      wait_count <= 3'd0;
      background <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 9'd0;
      en_q <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_ENTER;
            wait_count <= 3'd0;
            background <= 1'b0;
            element <= 3'd0;
            second_op <= 1'b0;
            address <= 9'd0;
          end
        end

        // A_BIST_EN may only move with both ports quiet around it, so the
        // enable changes in the middle of a few empty cycles.
        PHASE_ENTER: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd1)
            en_q <= 1'b1;
          if (wait_count == 3'd3)
            phase <= PHASE_RUN;
        end

        PHASE_RUN: begin
          if (two_ops)
            second_op <= ~second_op;
          if (step_address) begin
            if (element_last) begin
              if (run_last) begin
                phase <= PHASE_DRAIN;
                wait_count <= 3'd0;
              end else if (element == LAST_ELEMENT) begin
                background <= 1'b1;
                element <= 3'd0;
                address <= 9'd0;
              end else begin
                element <= element + 3'd1;
                address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
              end
            end else if (down) begin
              address <= address - 9'd1;
            end else begin
              address <= address + 9'd1;
            end
          end
        end

        // last read reaches the compare after three cycles
        PHASE_DRAIN: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd5) begin
            en_q <= 1'b0;
            phase <= PHASE_LEAVE;
            wait_count <= 3'd0;
          end
        end

        PHASE_LEAVE: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd2)
            phase <= PHASE_IDLE;
        end

        default: phase <= PHASE_IDLE;
      endcase
    end
  end

  // port registers
  wire       issue = (phase == PHASE_RUN);
  wire [5:0] issue_men = {2'b11, {4{~address[8]}}};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 6'd0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      men_q <= issue ? issue_men : 6'd0;
      wen_q <= issue & ~op_read;
      ren_q <= issue & op_read;
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      addr_q <= address;
      pattern_q <= background;
      value_q <= op_value;
    end
  end

  assign bist_en = en_q;
  assign bist_men = men_q;
  assign bist_wen = wen_q;
  assign bist_ren = ren_q;
  assign bist_addr = addr_q;
  assign bist_din = {value_q, pattern_q ^ value_q};

  // read check pipeline
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_1 <= 6'd0;
      check_2 <= 6'd0;
      check_3 <= 6'd0;
    end else begin
      check_1 <= men_q & {6{ren_q}};
      check_2 <= check_1;
      check_3 <= check_2;
    end
  end

  always @(posedge clk) begin
    expect_1 <= {pattern_q, value_q};
    expect_2 <= expect_1;
    expect_3 <= expect_2;
  end

  wire [63:0] expected = {32{1'b0, expect_3[1]}} ^ {64{expect_3[0]}};
  wire [5:0]  mismatch;

  assign mismatch[0] = check_3[0] & (ref0_dout != expected);
  assign mismatch[1] = check_3[1] & (ref1_dout != expected);
  assign mismatch[2] = check_3[2] & (res0_dout != expected);
  assign mismatch[3] = check_3[3] & (res1_dout != expected);
  assign mismatch[4] = check_3[4] & (sxy_dout != expected);
  assign mismatch[5] = check_3[5] & (sxx_dout != expected[31:0]);

  // result
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= 6'd0;
      done_q <= 1'b0;
    end else begin
      if (phase == PHASE_IDLE && start)
        fail_q <= 6'd0;
      else
        fail_q <= fail_q | mismatch;
      done_q <= (phase == PHASE_LEAVE) && (wait_count == 3'd2);
    end
  end

  assign busy = (phase != PHASE_IDLE);
  assign done = done_q;
  assign fail = fail_q;

endmodule
