// AHB-Lite master and response checker for the register port
`timescale 1ns/1ps

module lsm_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int RESET = 2;
  localparam int TIMEOUT = 3;

  localparam real HCLK_PERIOD_NS = 19.988;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  bit stall = 0;
  bit check_waits = 1;
  bit monitor_on = 0;
  int errors = 0;
  int transfers = 0;
  int min_waits = 1000;
  int max_waits = 0;
  logic read_phase = 1'b0;

  // Bus timing of the last transfer, for the checks that count from it: the edge that took its address, the
  // edge that ended it, and whether its address phase started 6 or more cycles after the one before ended
  realtime address_taken = 0.0;
  realtime last_end = 0.0;
  bit spaced = 1'b0;

  // Another slave's data phase holds hready low on the whole bus
  assign hready = stall ? 1'b0 : hreadyout;

  // The slave's outputs leave flip-flops on hclk, so their value in mid-cycle
  // is what the next edge sees. Sampling them there keeps the master free of
  // the order in which a simulator runs processes at the edge.
  logic [31:0] rdata_seen = 32'h0;
  logic        readyout_seen = 1'b1;
  logic        resp_seen = 1'b0;

  always @(negedge hclk) begin
    rdata_seen = hrdata;
    readyout_seen = hreadyout;
    resp_seen = hresp;
  end

  function automatic logic ready_seen();
    return stall ? 1'b0 : readyout_seen;
  endfunction

  initial begin
    hsel = 1'b0;
    haddr = 12'h000;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'h0;
  end

  function automatic string status_name(int status);
    case (status)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      RESET: return "RESET";
      default: return "TIMEOUT";
    endcase
  endfunction

  task automatic complain(string message);
    errors++;
    $display("[%0t] ERROR ahb: %s", $time, message);
  endtask

  // Outputs change 1 ns after the edge, so the slave's flops take the previous
  // cycle's values at that edge in every simulator. The address lines carry
  // junk outside an address phase, as on a shared bus.
  task automatic release_bus();
    hsel <= #1 1'b0;
    htrans <= #1 IDLE;
    haddr <= #1 12'($urandom);
    hwrite <= #1 1'($urandom);
    hsize <= #1 3'($urandom);
  endtask

  task automatic drive_address(bit write, logic [11:0] addr, logic [2:0] size, logic [1:0] trans);
    hsel <= #1 1'b1;
    htrans <= #1 trans;
    haddr <= #1 addr;
    hwrite <= #1 write;
    hsize <= #1 size;
  endtask

  // Response of one data phase. The caller is at the edge that took the address.
  task automatic data_phase(bit write, logic [11:0] addr, output logic [31:0] rdata,
                            output int status, output int waits);
    bit error_started = 1'b0;

    rdata = 32'h0;
    status = TIMEOUT;
    waits = 0;
    read_phase <= #1 !write;

    for (int edge_count = 0; edge_count < 200; edge_count++) begin
      @(posedge hclk);
      if (hresetn !== 1'b1) begin
        status = RESET;
        break;
      end
      if (readyout_seen === 1'b0 && resp_seen === 1'b0) begin
        if (error_started)
          complain($sformatf("%03h: ERROR response not completed", addr));
        waits++;
      end else if (readyout_seen === 1'b0 && resp_seen === 1'b1) begin
        if (error_started)
          complain($sformatf("%03h: first ERROR cycle repeated", addr));
        error_started = 1'b1;
      end else if (readyout_seen === 1'b1 && resp_seen === 1'b1) begin
        if (!error_started)
          complain($sformatf("%03h: ERROR response without its first cycle", addr));
        if (rdata_seen !== 32'h0)
          complain($sformatf("%03h: hrdata %08h in an ERROR response", addr, rdata_seen));
        status = ERROR;
        break;
      end else if (readyout_seen === 1'b1 && resp_seen === 1'b0) begin
        if (error_started)
          complain($sformatf("%03h: ERROR response ended with OKAY", addr));
        rdata = rdata_seen;
        status = OKAY;
        break;
      end else begin
        complain($sformatf("%03h: hreadyout %b hresp %b", addr, readyout_seen, resp_seen));
      end
    end

    read_phase <= #1 1'b0;
    last_end = $realtime;
    if (status == TIMEOUT)
      complain($sformatf("%03h: no response in 200 cycles", addr));
    if (status == OKAY) begin
      transfers++;
      if (waits < min_waits)
        min_waits = waits;
      if (waits > max_waits)
        max_waits = waits;
      if (check_waits && (waits < 6 || waits > 12))
        complain($sformatf("%03h: %0d wait states", addr, waits));
    end
  endtask

  // Single transfer, starting at the edge the caller is at
  task automatic transfer_from_edge(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size,
                                    output logic [31:0] rdata, output int status, output int waits);
    rdata = 32'h0;
    waits = 0;
    spaced = $realtime - last_end > 5.5 * HCLK_PERIOD_NS;
    drive_address(write, addr, size, NONSEQ);
    do begin
      @(posedge hclk);
    end while (hresetn === 1'b1 && ready_seen() !== 1'b1);
    address_taken = $realtime;
    release_bus();
    if (hresetn !== 1'b1) begin
      status = RESET;
      return;
    end
    hwdata <= #1 write ? wdata : $urandom;
    data_phase(write, addr, rdata, status, waits);
    hwdata <= #1 $urandom;
  endtask

  task automatic transfer(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size,
                          output logic [31:0] rdata, output int status, output int waits);
    @(posedge hclk);
    transfer_from_edge(write, addr, wdata, size, rdata, status, waits);
  endtask

  // Pipelined transfers: each address phase overlaps the previous data phase
  task automatic pipelined(input bit write[$], input logic [11:0] addr[$], input logic [31:0] wdata[$],
                          input logic [1:0] trans[$], output logic [31:0] rdata[$]);
    int count = write.size();
    int next = 0;
    int current = -1;
    int status[$];

    rdata.delete();
    for (int n = 0; n < count; n++) begin
      rdata.push_back(32'h0);
      status.push_back(TIMEOUT);
    end

    @(posedge hclk);
    drive_address(write[0], addr[0], 3'd2, trans[0]);
    next = 1;

    for (int edge_count = 0; edge_count < 40 * count; edge_count++) begin
      @(posedge hclk);
      if (hresetn !== 1'b1)
        break;

      // Finish the data phase in progress
      if (current >= 0) begin
        if (readyout_seen !== 1'b1) begin
          if (resp_seen !== 1'b0)
            complain($sformatf("%03h: ERROR in a pipelined transfer", addr[current]));
          continue;
        end
        if (resp_seen !== 1'b0) begin
          status[current] = ERROR;
        end else begin
          status[current] = OKAY;
          rdata[current] = rdata_seen;
          transfers++;
        end
      end else if (ready_seen() !== 1'b1) begin
        continue;
      end

      // The address of transfer next-1 was taken at this edge
      current = next - 1;
      if (current >= count)
        break;
      read_phase <= #1 !write[current];
      hwdata <= #1 write[current] ? wdata[current] : $urandom;
      if (next < count)
        drive_address(write[next], addr[next], 3'd2, trans[next]);
      else
        release_bus();
      next++;
    end

    read_phase <= #1 1'b0;
    last_end = $realtime;
    release_bus();
    hwdata <= #1 $urandom;
    for (int n = 0; n < count; n++)
      if (status[n] != OKAY)
        complain($sformatf("%03h: pipelined transfer %0d ended %s", addr[n], n, status_name(status[n])));
  endtask

  // Address phase presented while ready_seen() is low, then withdrawn or taken
  task automatic stalled_transfer(bit write, logic [11:0] addr, logic [31:0] wdata, int stall_cycles,
                                  bit withdraw, output logic [31:0] rdata, output int status);
    int waits;

    rdata = 32'h0;
    status = OKAY;
    @(posedge hclk);
    stall <= #1 1'b1;
    drive_address(write, addr, 3'd2, NONSEQ);
    repeat (stall_cycles) begin
      @(posedge hclk);
      if (readyout_seen !== 1'b1)
        complain($sformatf("%03h: slave took an address phase while hready was low", addr));
    end
    if (withdraw) begin
      release_bus();
      @(posedge hclk);
      stall <= #1 1'b0;
      repeat (2) @(posedge hclk);
      return;
    end
    stall <= #1 1'b0;
    @(posedge hclk);
    release_bus();
    hwdata <= #1 write ? wdata : $urandom;
    data_phase(write, addr, rdata, status, waits);
    hwdata <= #1 $urandom;
  endtask

  // Idle cycles with hsel high, which start no transfer
  task automatic idle_selected(int cycles, logic [1:0] trans);
    @(posedge hclk);
    drive_address(1'b1, 12'h004, 3'd2, trans);
    repeat (cycles) begin
      @(posedge hclk);
      if (readyout_seen !== 1'b1 || resp_seen !== 1'b0)
        complain($sformatf("htrans %b: response hreadyout %b hresp %b", trans, readyout_seen, resp_seen));
    end
    release_bus();
  endtask

  // Read data only in the last cycle of an OKAY read, and a quiet slave in reset
  always @(negedge hclk) begin
    if (monitor_on) begin
      if (hresetn !== 1'b1) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          complain($sformatf("in fabric reset: hreadyout %b hresp %b", hreadyout, hresp));
      end else if (!(read_phase && hreadyout === 1'b1 && hresp === 1'b0) && hrdata !== 32'h0) begin
        complain($sformatf("hrdata %08h outside the last cycle of a read", hrdata));
      end
    end
  end

endmodule
