// Register file in the core domain. It holds the lane configuration, turns
// the lanes' status pulses into interrupt bits and counters, and sequences
// memory BIST and the spectrum read-back. Lane enables reach the lanes only
// while no BIST is pending or running, and a read-back start waits for BIST.
module lsm_regs #(
  parameter LANES = 4
) (
  input                 clk,
  input                 rst_n,

  input                 reg_wr,
  input                 reg_rd,
  input  [11:2]         reg_addr,
  input  [31:0]         reg_wdata,
  output [31:0]         reg_rdata,
  output                irq_core,

  output [LANES-1:0]    cfg_enable,
  output [3*LANES-1:0]  cfg_avg_shift,
  output [8*LANES-1:0]  cfg_nom_gain,
  output [16*LANES-1:0] cfg_margin_low,
  output [16*LANES-1:0] cfg_margin_high,
  output [16*LANES-1:0] cfg_alarm_level,
  output [6*LANES-1:0]  cfg_attack_step,
  output [6*LANES-1:0]  cfg_release_step,
  output [8*LANES-1:0]  cfg_release_count,
  output [32*LANES-1:0] power_floor,

  input  [LANES-1:0]    st_idle,
  input  [LANES-1:0]    st_overrun,
  input  [LANES-1:0]    st_alarm,
  input  [LANES-1:0]    st_decision,
  input  [16*LANES-1:0] st_margin,
  input  [9*LANES-1:0]  st_worst_bin,
  input  [LANES-1:0]    st_novalid,
  input  [6*LANES-1:0]  st_atten,
  input  [4*LANES-1:0]  st_step,
  input  [8*LANES-1:0]  st_gain_code,

  output [LANES-1:0]    rb_start,
  output [8:0]          rb_bin,
  input                 rb_valid,
  input  [95:0]         rb_data,

  output                bist_start,
  input  [LANES-1:0]    bist_done,
  input  [6*LANES-1:0]  bist_fail
);

  // ID fields: interface version 2 came with the S_xy format of release 2.1, and version 3 with the layout of
  // release 3.0, made from new base layers, which keeps the changes of the metal fixes of releases 2.3 and 2.4
  localparam [3:0] INTERFACE_VERSION = 4'd3;

  // address decode
  wire       common_block = (reg_addr[11:6] == 6'b000000);
  wire       lane_block = (reg_addr[11:8] == 4'b0001);
  wire [3:0] word = reg_addr[5:2];
  wire [1:0] lane_index = reg_addr[7:6];

  wire write_lane_en = reg_wr & common_block & (word == 4'h1);
  wire write_irq_status = reg_wr & common_block & (word == 4'h3);
  wire write_irq_enable = reg_wr & common_block & (word == 4'h4);
  wire write_bist_ctrl = reg_wr & common_block & (word == 4'h5);
  wire write_rb_ctrl = reg_wr & common_block & (word == 4'h8);

  // lane enables and BIST
  reg [LANES-1:0]   lane_en;
  reg               bist_pending;
  reg               bist_running;
  reg               bist_seen;
  reg               bist_refused;
  reg               bist_start_pulse;
  reg [LANES-1:0]   lane_bist_done;
  reg [LANES-1:0]   bist_done_q;
  reg [6*LANES-1:0] bist_result;

  // A lane's BIST done counts when it rises during the run, so that no level left from an earlier run can
  // end this one or load its result.
  wire [LANES-1:0] bist_done_event = bist_done & ~bist_done_q;

  wire bist_active = bist_pending | bist_running;
  wire bist_request = write_bist_ctrl & reg_wdata[0] & ~bist_active;
  wire bist_finish = bist_running & (&(lane_bist_done | bist_done_event));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_en <= {LANES{1'b0}};
      bist_pending <= 1'b0;
      bist_running <= 1'b0;
      bist_seen <= 1'b0;
      bist_refused <= 1'b0;
      bist_start_pulse <= 1'b0;
      lane_bist_done <= {LANES{1'b0}};
      bist_done_q <= {LANES{1'b0}};
    end else begin
      bist_done_q <= bist_done;

      if (write_lane_en)
        lane_en <= reg_wdata[LANES-1:0];

      if (bist_request) begin
        if (lane_en == {LANES{1'b0}}) begin
          bist_pending <= 1'b1;
          bist_refused <= 1'b0;
        end else begin
          bist_refused <= 1'b1;
        end
      end

      bist_start_pulse <= 1'b0;
      if (bist_pending & (&st_idle)) begin
        bist_pending <= 1'b0;
        bist_running <= 1'b1;
        bist_start_pulse <= 1'b1;
        lane_bist_done <= {LANES{1'b0}};
      end

      if (bist_running) begin
        lane_bist_done <= lane_bist_done | bist_done_event;
      end

      if (bist_finish) begin
        bist_running <= 1'b0;
        bist_seen <= 1'b1;
      end
    end
  end

  genvar i;
  generate
    for (i = 0; i < LANES; i = i + 1) begin : g_bist_result
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          bist_result[6*i +: 6] <= 6'd0;
        else if (bist_running & bist_done_event[i])
          bist_result[6*i +: 6] <= bist_fail[6*i +: 6];
      end
    end
  endgenerate

  assign cfg_enable = lane_en & {LANES{~bist_active}};
  assign bist_start = bist_start_pulse;

  // spectrum read-back
  reg             rb_busy;
  reg             rb_waiting;
  reg [8:0]       rb_bin_reg;
  reg [1:0]       rb_lane;
  reg [LANES-1:0] rb_start_pulse;
  reg [95:0]      rb_word;

  wire [LANES-1:0] rb_select;
  wire             rb_request = write_rb_ctrl & ~rb_busy;
  wire             rb_missing = ({30'd0, reg_wdata[13:12]} >= LANES);

  generate
    for (i = 0; i < LANES; i = i + 1) begin : g_rb_select
      assign rb_select[i] = (rb_lane == i);
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_busy <= 1'b0;
      rb_waiting <= 1'b0;
      rb_bin_reg <= 9'd0;
      rb_lane <= 2'd0;
      rb_start_pulse <= {LANES{1'b0}};
      rb_word <= 96'd0;
    end else begin
      rb_start_pulse <= {LANES{1'b0}};

      if (rb_request) begin
        rb_bin_reg <= reg_wdata[8:0];
        rb_lane <= reg_wdata[13:12];
        if (rb_missing) begin
          rb_word <= 96'd0;
        end else begin
          rb_busy <= 1'b1;
          rb_waiting <= 1'b1;
        end
      end

      if (rb_waiting & ~bist_active) begin
        rb_waiting <= 1'b0;
        rb_start_pulse <= rb_select;
      end

      if (rb_busy & ~rb_waiting & rb_valid) begin
        rb_busy <= 1'b0;
        rb_word <= rb_data;
      end
    end
  end

  assign rb_start = rb_start_pulse;
  assign rb_bin = rb_bin_reg;

  // interrupt status
  reg [9:0] irq_status;
  reg [9:0] irq_enable;
  reg       irq_level;

  wire [LANES+3:0] alarm_events = {4'd0, st_alarm};
  wire [LANES+3:0] overrun_events = {4'd0, st_overrun};
  wire [9:0]       irq_events = {write_lane_en & bist_active, bist_finish, overrun_events[3:0], alarm_events[3:0]};
  wire [9:0] irq_clear = write_irq_status ? reg_wdata[9:0] : 10'd0;
  wire [9:0] irq_status_next = (irq_status & ~irq_clear) | irq_events;
  // Enable bits of lanes that are not built read as 0.
  wire [3:0] lane_bits = (4'd1 << LANES) - 4'd1;
  wire [9:0] irq_enable_mask = {2'b11, lane_bits, lane_bits};
  wire [9:0] irq_enable_next = write_irq_enable ? (reg_wdata[9:0] & irq_enable_mask) : irq_enable;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 10'd0;
      irq_enable <= 10'd0;
      irq_level <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq_level <= |(irq_status_next & irq_enable_next);
    end
  end

  assign irq_core = irq_level;

  // lane registers
  wire [32*LANES-1:0] lane_rdata;

  generate
    for (i = 0; i < LANES; i = i + 1) begin : g_lane
      wire selected = lane_block & (lane_index == i);

      reg [2:0]  avg_shift;
      reg [7:0]  nom_gain;
      reg [31:0] floor_word;
      reg [15:0] margin_low;
      reg [15:0] margin_high;
      reg [15:0] alarm_level;
      reg [5:0]  attack_step;
      reg [5:0]  release_step;
      reg [7:0]  release_count;
      reg [15:0] decisions;
      reg [31:0] read_word;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          avg_shift <= 3'd3;
          nom_gain <= 8'd0;
          floor_word <= 32'd0;
          margin_low <= 16'h0600;
          margin_high <= 16'h0C00;
          alarm_level <= 16'h0300;
          attack_step <= 6'd4;
          release_step <= 6'd1;
          release_count <= 8'd4;
          decisions <= 16'd0;
        end else begin
          if (reg_wr & selected) begin
            case (word)
              4'h0: avg_shift <= reg_wdata[2:0];
              4'h1: nom_gain <= reg_wdata[7:0];
              4'h2: floor_word <= reg_wdata;
              4'h3: margin_low <= reg_wdata[15:0];
              4'h4: margin_high <= reg_wdata[15:0];
              4'h5: alarm_level <= reg_wdata[15:0];
              4'h6: begin
                attack_step <= reg_wdata[5:0];
                release_step <= reg_wdata[13:8];
                release_count <= reg_wdata[23:16];
              end
              default: ;
            endcase
          end
          if (st_decision[i])
            decisions <= decisions + 16'd1;
        end
      end

      always @(*) begin
        case (word)
          4'h0: read_word = {29'd0, avg_shift};
          4'h1: read_word = {24'd0, nom_gain};
          4'h2: read_word = floor_word;
          4'h3: read_word = {16'd0, margin_low};
          4'h4: read_word = {16'd0, margin_high};
          4'h5: read_word = {16'd0, alarm_level};
          4'h6: read_word = {8'd0, release_count, 2'd0, release_step, 2'd0, attack_step};
          4'h8: read_word = {st_novalid[i], 6'd0, st_worst_bin[9*i +: 9], st_margin[16*i +: 16]};
          4'h9: read_word = {8'd0, st_gain_code[8*i +: 8], 4'd0, st_step[4*i +: 4], 2'd0, st_atten[6*i +: 6]};
          4'hA: read_word = {16'd0, decisions};
          default: read_word = 32'd0;
        endcase
      end

      assign lane_rdata[32*i +: 32] = selected ? read_word : 32'd0;

      assign cfg_avg_shift[3*i +: 3] = avg_shift;
      assign cfg_nom_gain[8*i +: 8] = nom_gain;
      assign power_floor[32*i +: 32] = floor_word;
      assign cfg_margin_low[16*i +: 16] = margin_low;
      assign cfg_margin_high[16*i +: 16] = margin_high;
      assign cfg_alarm_level[16*i +: 16] = alarm_level;
      assign cfg_attack_step[6*i +: 6] = attack_step;
      assign cfg_release_step[6*i +: 6] = release_step;
      assign cfg_release_count[8*i +: 8] = release_count;
    end
  endgenerate

  // common registers
  wire [3:0]        metal_revision;
  wire [LANES+31:0] lane_en_word = {32'd0, lane_en};
  wire [LANES+3:0]  idle_bits = {4'd0, st_idle};
  wire [6*LANES+23:0] result_bits = {24'd0, bist_result};
  reg  [31:0]       common_rdata;

  lsm_revision u_revision (
    .revision(metal_revision)
  );

  always @(*) begin
    case (word)
      4'h0: common_rdata = {24'h4C534D, metal_revision, INTERFACE_VERSION};
      4'h1: common_rdata = lane_en_word[31:0];
      4'h2: common_rdata = {20'd0, rb_busy, bist_refused, bist_seen, bist_active, 4'd0, idle_bits[3:0]};
      4'h3: common_rdata = {22'd0, irq_status};
      4'h4: common_rdata = {22'd0, irq_enable};
      4'h6: common_rdata = {8'd0, result_bits[23:0]};
      4'h8: common_rdata = {18'd0, rb_lane, 3'd0, rb_bin_reg};
      4'h9: common_rdata = rb_word[95:64];
      4'hA: common_rdata = rb_word[31:0];
      4'hB: common_rdata = rb_word[63:32];
      default: common_rdata = 32'd0;
    endcase
  end

  // read data
  reg [31:0] read_data;
  reg [31:0] lane_read;
  integer    n;

  always @(*) begin
    lane_read = 32'd0;
    for (n = 0; n < LANES; n = n + 1)
      lane_read = lane_read | lane_rdata[32*n +: 32];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_data <= 32'd0;
    else if (reg_rd)
      read_data <= common_block ? common_rdata : lane_read;
  end

  assign reg_rdata = read_data;

endmodule
