// Activity window of a power run, bound into the top-level testbench
`timescale 1ns/1ps

module lsm_power_window;

  localparam int LANES = 4;

  longint from_ps;
  longint window_cycles;
  int active_lanes;

  longint samples [LANES];
  longint closed [LANES];
  longint first_close [LANES];
  longint closed_at_start [LANES];
  int transfers_at_start;
  int decisions_at_start;
  int failures = 0;

  initial
    for (int lane = 0; lane < LANES; lane++) begin
      samples[lane] = 0;
      closed[lane] = 0;
      first_close[lane] = -1;
    end

  // Samples enter the lanes at the rising edge
  always @(posedge lsm_tb.clk)
    for (int lane = 0; lane < LANES; lane++)
      if (lsm_tb.can_valid[lane] === 1'b1) begin
        samples[lane]++;
        if (samples[lane] % 512 == 0) begin
          if (closed[lane] == 0)
            first_close[lane] = lsm_tb.cycle;
          closed[lane]++;
        end
      end

  longint closed_in_window [LANES];

  // One figure a lane, lane 0 first
  function automatic string per_lane(longint values [LANES]);
    string text = "";
    for (int lane = 0; lane < LANES; lane++)
      text = {text, $sformatf(" %0d", values[lane])};
    return text;
  endfunction

  task automatic fail(string message);
    failures++;
    $display("[%0t] POWER WINDOW FAIL %s", $time, message);
  endtask

  initial begin
    if (!$value$plusargs("power_from=%d", from_ps) || !$value$plusargs("power_cycles=%d", window_cycles)
        || !$value$plusargs("power_lanes=%d", active_lanes)) begin
      $display("POWER WINDOW FAIL +power_from, +power_cycles and +power_lanes are needed");
      $fatal(1, "POWER WINDOW FAIL");
    end

    // Start
    #(real'(from_ps) / 1000.0);
    if (lsm_tb.rst_n !== 1'b1 || lsm_tb.hresetn !== 1'b1)
      fail("a reset is asserted at the start");
    for (int lane = 0; lane < LANES; lane++) begin
      closed_at_start[lane] = closed[lane];
      // The first block after the enable loads the averages, so the steady state begins after its decision
      if (active_lanes[lane] && lsm_tb.decision_count[lane] == 0)
        fail($sformatf("lane %0d has not decided on its first block at the start", lane));
    end
    transfers_at_start = lsm_tb.ahb.transfers;
    decisions_at_start = lsm_tb.decisions_total;
    $display("[%0t] POWER WINDOW start, cycle %0d, blocks closed%s, first closes at cycles%s", $time,
             lsm_tb.cycle, per_lane(closed), per_lane(first_close));

    // End
    #(real'(window_cycles) * lsm_tb.period_ns);
    for (int lane = 0; lane < LANES; lane++) begin
      if (active_lanes[lane] && lsm_tb.feed_busy[lane] !== 1'b1)
        fail($sformatf("lane %0d is no longer fed at the end", lane));
      if (!active_lanes[lane] && samples[lane] != 0)
        fail($sformatf("lane %0d took %0d samples", lane, samples[lane]));
    end
    // A short window inside a transform sees no register traffic, and says so with +power_quiet.
    if (lsm_tb.ahb.transfers == transfers_at_start && !$test$plusargs("power_quiet"))
      fail("no register transfer in the window");
    if (lsm_tb.errors + lsm_tb.ahb.errors != 0)
      fail($sformatf("the testbench counts %0d errors", lsm_tb.errors + lsm_tb.ahb.errors));
    for (int lane = 0; lane < LANES; lane++)
      closed_in_window[lane] = closed[lane] - closed_at_start[lane];
    $display("[%0t] POWER WINDOW end, cycle %0d, %0d cycles, blocks closed%s, %0d decisions, %0d transfers",
             $time, lsm_tb.cycle, window_cycles, per_lane(closed_in_window),
             lsm_tb.decisions_total - decisions_at_start, lsm_tb.ahb.transfers - transfers_at_start);
    if (failures != 0)
      $fatal(1, "POWER WINDOW FAIL");
    $display("POWER WINDOW PASS");
    $finish;
  end

endmodule

bind lsm_tb lsm_power_window power_window ();
