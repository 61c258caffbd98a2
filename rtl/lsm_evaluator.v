// Shared evaluator
//
// The arbiter grants the spectrum buses to one lane at a time. Beats of the
// granted lane leave the west or east input register for the datapath, which
// sits behind its own clock gate and turns a burst into the lane's margin and
// worst bin, or go straight out to the register file for a read-back.
module lsm_evaluator #(
  parameter LANES = 4
) (
  input                  clk,
  input                  rst_n,
  input                  scan_en,
  input  [LANES-1:0]     req,
  input  [LANES-1:0]     rb_req,
  output [LANES-1:0]     grant,
  input                  west_valid,
  input  [1:0]           west_kind,
  input                  west_last,
  input  [1:0]           west_lane,
  input  [95:0]          west_data,
  input                  east_valid,
  input  [1:0]           east_kind,
  input                  east_last,
  input  [1:0]           east_lane,
  input  [95:0]          east_data,
  input  [32*LANES-1:0]  power_floor,
  output                 res_valid,
  output [1:0]           res_lane,
  output [15:0]          res_margin,
  output [8:0]           res_bin,
  output                 res_novalid,
  output                 rb_valid,
  output [95:0]          rb_data
);

  localparam integer EAST_INDEX = LANES / 2;
  localparam [1:0]   FIRST_EAST = EAST_INDEX[1:0];

  localparam KIND_GAIN = 2'd0;
  localparam KIND_BIN  = 2'd1;
  localparam KIND_READ = 2'd2;

  // bus input registers
  reg        west_valid_q;
  reg [1:0]  west_kind_q;
  reg        west_last_q;
  reg [1:0]  west_lane_q;
  reg [95:0] west_data_q;
  reg        east_valid_q;
  reg [1:0]  east_kind_q;
  reg        east_last_q;
  reg [1:0]  east_lane_q;
  reg [95:0] east_data_q;

  // No load enable here, because the lane ports hold their data between beats.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_valid_q <= 1'b0;
      west_kind_q <= 2'd0;
      west_last_q <= 1'b0;
      west_lane_q <= 2'd0;
      west_data_q <= 96'd0;
      east_valid_q <= 1'b0;
      east_kind_q <= 2'd0;
      east_last_q <= 1'b0;
      east_lane_q <= 2'd0;
      east_data_q <= 96'd0;
    end else begin
      west_valid_q <= west_valid;
      west_kind_q <= west_kind;
      west_last_q <= west_last;
      west_lane_q <= west_lane;
      west_data_q <= west_data;
      east_valid_q <= east_valid;
      east_kind_q <= east_kind;
      east_last_q <= east_last;
      east_lane_q <= east_lane;
      east_data_q <= east_data;
    end
  end

  // arbitration
  wire [1:0] lane;
  wire       pass_busy;
  wire       read_busy;
  wire       gate_enable;
  wire       gain_beat;
  wire       burst_last;
  wire       rb_beat;
  wire       dp_valid;

  lsm_eval_arbiter #(
    .LANES(LANES)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .req(req),
    .rb_req(rb_req),
    .gain_beat(gain_beat),
    .burst_last(burst_last),
    .rb_beat(rb_beat),
    .result_valid(dp_valid),
    .grant(grant),
    .lane(lane),
    .pass_busy(pass_busy),
    .read_busy(read_busy),
    .gate_enable(gate_enable)
  );

  // beat of the granted lane
  wire        west_ours = west_valid_q && (west_lane_q == lane);
  wire        east_ours = east_valid_q && (east_lane_q == lane);
  wire        beat_ours = west_ours || east_ours;
  wire [1:0]  beat_kind = east_ours ? east_kind_q : west_kind_q;
  wire        beat_last = east_ours ? east_last_q : west_last_q;
  wire        use_east = (lane >= FIRST_EAST);
  wire [95:0] beat_data = use_east ? east_data_q : west_data_q;

  assign gain_beat = beat_ours && (pass_busy || read_busy) && (beat_kind == KIND_GAIN);
  wire bin_beat = beat_ours && pass_busy && (beat_kind == KIND_BIN);

  assign burst_last = bin_beat && beat_last;
  assign rb_beat = beat_ours && read_busy && (beat_kind == KIND_READ);

  // datapath clock
  wire gclk;

  lsm_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // datapath
  wire [15:0] dp_margin;
  wire [8:0]  dp_bin;
  wire        dp_novalid;

  lsm_eval_datapath u_datapath (
    .clk(gclk),
    .rst_n(rst_n),
    .gain_load(gain_beat),
    .gain_data(beat_data[20:0]),
    .floor_load(gain_beat),
    .floor_word(power_floor[32*lane +: 32]),
    .bin_valid(bin_beat),
    .bin_last(beat_last),
    .bin_data(beat_data),
    .result_valid(dp_valid),
    .result_margin(dp_margin),
    .result_bin(dp_bin),
    .result_novalid(dp_novalid)
  );

  // result and read-back outputs
  reg        res_valid_q;
  reg [1:0]  res_lane_q;
  reg [15:0] res_margin_q;
  reg [8:0]  res_bin_q;
  reg        res_novalid_q;
  reg        rb_valid_q;
  reg [95:0] rb_data_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
      res_lane_q <= 2'd0;
      res_margin_q <= 16'd0;
      res_bin_q <= 9'd0;
      res_novalid_q <= 1'b0;
      rb_valid_q <= 1'b0;
      rb_data_q <= 96'd0;
    end else begin
      res_valid_q <= dp_valid;
      if (dp_valid) begin
        res_lane_q <= lane;
        res_margin_q <= dp_margin;
        res_bin_q <= dp_bin;
        res_novalid_q <= dp_novalid;
      end
      rb_valid_q <= rb_beat;
      if (rb_beat)
        rb_data_q <= beat_data;
    end
  end

  assign res_valid = res_valid_q;
  assign res_lane = res_lane_q;
  assign res_margin = res_margin_q;
  assign res_bin = res_bin_q;
  assign res_novalid = res_novalid_q;
  assign rb_valid = rb_valid_q;
  assign rb_data = rb_data_q;

endmodule
