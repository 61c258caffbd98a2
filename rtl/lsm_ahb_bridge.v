// AHB-Lite slave on hclk and its crossing into the core clock. A good
// transfer is held in registers on the fabric side and passed to the core by
// a four-phase request and acknowledge, and the data phase is stretched until
// the acknowledge returns. Only the handshake control is reset, so a reset of
// either side never changes the address, data or read data the other side uses.
module lsm_ahb_bridge (
  input         hclk,
  input         hresetn,
  input         clk,
  input         rst_n,
  input         test_mode,

  input         ahb_hsel,
  input  [11:0] ahb_haddr,
  input  [1:0]  ahb_htrans,
  input         ahb_hwrite,
  input  [2:0]  ahb_hsize,
  input  [31:0] ahb_hwdata,
  input         ahb_hready,
  output [31:0] ahb_hrdata,
  output        ahb_hreadyout,
  output        ahb_hresp,

  input         irq_core,
  output        irq,

  output        reg_wr,
  output        reg_rd,
  output [11:2] reg_addr,
  output [31:0] reg_wdata,
  input  [31:0] reg_rdata
);

  // fabric resets
  wire fabric_rst_n;
  wire core_rst_fabric_n;

  lsm_reset_sync u_fabric_reset (
    .clk(hclk),
    .rst_n_in(hresetn),
    .test_mode(test_mode),
    .rst_n_out(fabric_rst_n)
  );

  lsm_reset_sync u_core_reset (
    .clk(hclk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_fabric_n)
  );

  // handshake crossings
  reg  req;
  reg  ack;
  wire req_core;
  wire ack_fabric;

  lsm_sync u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req),
    .q(req_core)
  );

  lsm_sync u_ack_sync (
    .clk(hclk),
    .rst_n(fabric_rst_n),
    .d(ack),
    .q(ack_fabric)
  );

  lsm_sync u_irq_sync (
    .clk(hclk),
    .rst_n(fabric_rst_n),
    .d(irq_core),
    .q(irq)
  );

  // The core reset asserts asynchronously on its hclk synchronizer, so this
  // one register samples it before the state machine uses it. It has no
  // reset, so it is valid in the first cycle after a fabric reset.
  reg core_ready;

  always @(posedge hclk) begin
    core_ready <= core_rst_fabric_n;
  end

  // fabric state machine
  localparam F_IDLE   = 3'd0;
  localparam F_WAKE   = 3'd1;
  localparam F_LOAD   = 3'd2;
  localparam F_LAUNCH = 3'd3;
  localparam F_WAIT   = 3'd4;
  localparam F_ERROR  = 3'd5;

  reg  [2:0]  fabric_state;
  reg  [1:0]  wake_count;
  reg         hreadyout;
  reg         hreadyout_next;
  reg         hresp;
  reg  [31:0] hrdata;
  reg         early_start;
  reg         early_bad;

  reg  [11:2] hold_addr;
  reg         hold_write;
  reg  [31:0] hold_wdata;
  reg  [31:0] hold_rdata;

  wire start = ahb_hsel & ahb_hready & ahb_htrans[1] & hreadyout;
  wire bad = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0);
  wire begin_transfer = start | early_start;
  wire begin_bad = early_start ? early_bad : bad;
  wire load = (fabric_state == F_LOAD) & core_ready & ~ack_fabric;

  always @(*) begin
    case (fabric_state)
      F_IDLE:  hreadyout_next = ~begin_transfer;
      F_WAIT:  hreadyout_next = core_ready & ack_fabric;
      F_ERROR: hreadyout_next = 1'b1;
      default: hreadyout_next = 1'b0;
    endcase
  end

  // A transfer can start in the two cycles after hresetn rises, while the
  // state machine is still held by its synchronizer. These registers leave
  // reset with hresetn itself, stretch such a transfer and hand it over.
  // Their inputs equal their reset values on an idle bus, so the
  // unsynchronized release cannot disturb them.
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      early_start <= 1'b0;
      early_bad <= 1'b0;
    end else if (!fabric_rst_n) begin
      if (start) begin
        hreadyout <= 1'b0;
        early_start <= 1'b1;
        early_bad <= bad;
      end
    end else begin
      hreadyout <= hreadyout_next;
      early_start <= 1'b0;
    end
  end

  always @(posedge hclk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      fabric_state <= F_IDLE;
      wake_count <= 2'd0;
      req <= 1'b0;
      hresp <= 1'b0;
      hrdata <= 32'd0;
    end else begin
      hrdata <= 32'd0;
      case (fabric_state)
        F_IDLE: begin
          hresp <= 1'b0;
          wake_count <= 2'd0;
          if (begin_transfer) begin
            if (begin_bad) begin
              hresp <= 1'b1;
              fabric_state <= F_ERROR;
            end else if (core_ready) begin
              fabric_state <= F_LOAD;
            end else begin
              fabric_state <= F_WAKE;
            end
          end
        end

        // The bridge sees the end of a core reset about three cycles late,
        // so a transfer that finds the core in reset waits four cycles for
        // it before the ERROR response.
        F_WAKE: begin
          if (core_ready) begin
            fabric_state <= F_LOAD;
          end else if (wake_count == 2'd3) begin
            hresp <= 1'b1;
            fabric_state <= F_ERROR;
          end else begin
            wake_count <= wake_count + 2'd1;
          end
        end

        // Write data is taken one cycle before the request rises, so it has
        // settled for a whole hclk period when the core samples it.
        F_LOAD: begin
          if (!core_ready) begin
            hresp <= 1'b1;
            fabric_state <= F_ERROR;
          end else if (!ack_fabric) begin
            fabric_state <= F_LAUNCH;
          end
        end

        F_LAUNCH: begin
          if (!core_ready) begin
            hresp <= 1'b1;
            fabric_state <= F_ERROR;
          end else begin
            req <= 1'b1;
            fabric_state <= F_WAIT;
          end
        end

        F_WAIT: begin
          if (!core_ready) begin
            req <= 1'b0;
            hresp <= 1'b1;
            fabric_state <= F_ERROR;
          end else if (ack_fabric) begin
            req <= 1'b0;
            if (!hold_write)
              hrdata <= hold_rdata;
            fabric_state <= F_IDLE;
          end
        end

        default: begin
          fabric_state <= F_IDLE;
        end
      endcase
    end
  end

  // held transfer
  always @(posedge hclk) begin
    if (start) begin
      hold_addr <= ahb_haddr[11:2];
      hold_write <= ahb_hwrite;
    end
    if (load & hold_write)
      hold_wdata <= ahb_hwdata;
  end

  assign ahb_hreadyout = hreadyout;
  assign ahb_hresp = hresp;
  assign ahb_hrdata = hrdata;

  // core state machine
  localparam C_IDLE   = 2'd0;
  localparam C_STROBE = 2'd1;
  localparam C_READ   = 2'd2;
  localparam C_ACK    = 2'd3;

  reg  [1:0]  core_state;
  reg         write_pulse;
  reg         read_pulse;
  reg  [11:2] core_addr;
  reg  [31:0] core_wdata;

  wire capture = (core_state == C_IDLE) & req_core;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state <= C_IDLE;
      ack <= 1'b0;
      write_pulse <= 1'b0;
      read_pulse <= 1'b0;
    end else begin
      write_pulse <= capture & hold_write;
      read_pulse <= capture & ~hold_write;
      case (core_state)
        C_IDLE: begin
          if (req_core)
            core_state <= C_STROBE;
        end
        C_STROBE: begin
          core_state <= C_READ;
        end
        C_READ: begin
          ack <= 1'b1;
          core_state <= C_ACK;
        end
        default: begin
          if (!req_core) begin
            ack <= 1'b0;
            core_state <= C_IDLE;
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (capture) begin
      core_addr <= hold_addr;
      core_wdata <= hold_wdata;
    end
    if (core_state == C_READ)
      hold_rdata <= reg_rdata;
  end

  assign reg_wr = write_pulse;
  assign reg_rd = read_pulse;
  assign reg_addr = core_addr;
  assign reg_wdata = core_wdata;

endmodule
