// One stage of a spectrum bus and of the result chain
module lsm_lane_port #(
  parameter LANE = 0
) (
  input         clk,
  input         rst_n,
  input         own_valid,
  input  [1:0]  own_kind,
  input         own_last,
  input  [95:0] own_data,
  input         up_valid,
  input  [1:0]  up_kind,
  input         up_last,
  input  [1:0]  up_lane,
  input  [95:0] up_data,
  output        dn_valid,
  output [1:0]  dn_kind,
  output        dn_last,
  output [1:0]  dn_lane,
  output [95:0] dn_data,
  input         res_in_valid,
  input  [1:0]  res_in_lane,
  input  [15:0] res_in_margin,
  input  [8:0]  res_in_bin,
  input         res_in_novalid,
  output        res_out_valid,
  output [1:0]  res_out_lane,
  output [15:0] res_out_margin,
  output [8:0]  res_out_bin,
  output        res_out_novalid,
  output        own_res_valid,
  output [15:0] own_res_margin,
  output [8:0]  own_res_bin,
  output        own_res_novalid
);

  localparam [1:0] LANE_ID = LANE;

  // bus stage
  // Only the granted lane sends, so an own beat never meets one from upstream.
  reg        dn_valid_q;
  reg [1:0]  dn_kind_q;
  reg        dn_last_q;
  reg [1:0]  dn_lane_q;
  reg [95:0] dn_data_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dn_valid_q <= 1'b0;
      dn_kind_q <= 2'd0;
      dn_last_q <= 1'b0;
      dn_lane_q <= 2'd0;
      dn_data_q <= 96'd0;
    end else begin
      dn_valid_q <= own_valid || up_valid;
      if (own_valid) begin
        dn_kind_q <= own_kind;
        dn_last_q <= own_last;
        dn_lane_q <= LANE_ID;
        dn_data_q <= own_data;
      end else if (up_valid) begin
        dn_kind_q <= up_kind;
        dn_last_q <= up_last;
        dn_lane_q <= up_lane;
        dn_data_q <= up_data;
      end
    end
  end

  // result chain and own result
  reg        res_valid_q;
  reg [1:0]  res_lane_q;
  reg [15:0] res_margin_q;
  reg [8:0]  res_bin_q;
  reg        res_novalid_q;
  reg        own_valid_q;
  reg [15:0] own_margin_q;
  reg [8:0]  own_bin_q;
  reg        own_novalid_q;

  wire res_ours = res_in_valid && (res_in_lane == LANE_ID);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
      res_lane_q <= 2'd0;
      res_margin_q <= 16'd0;
      res_bin_q <= 9'd0;
      res_novalid_q <= 1'b0;
      own_valid_q <= 1'b0;
      own_margin_q <= 16'd0;
      own_bin_q <= 9'd0;
      own_novalid_q <= 1'b0;
    end else begin
      res_valid_q <= res_in_valid;
      if (res_in_valid) begin
        res_lane_q <= res_in_lane;
        res_margin_q <= res_in_margin;
        res_bin_q <= res_in_bin;
        res_novalid_q <= res_in_novalid;
      end
      own_valid_q <= res_ours;
      if (res_ours) begin
        own_margin_q <= res_in_margin;
        own_bin_q <= res_in_bin;
        own_novalid_q <= res_in_novalid;
      end
    end
  end

  assign dn_valid = dn_valid_q;
  assign dn_kind = dn_kind_q;
  assign dn_last = dn_last_q;
  assign dn_lane = dn_lane_q;
  assign dn_data = dn_data_q;
  assign res_out_valid = res_valid_q;
  assign res_out_lane = res_lane_q;
  assign res_out_margin = res_margin_q;
  assign res_out_bin = res_bin_q;
  assign res_out_novalid = res_novalid_q;
  assign own_res_valid = own_valid_q;
  assign own_res_margin = own_margin_q;
  assign own_res_bin = own_bin_q;
  assign own_res_novalid = own_novalid_q;

endmodule
