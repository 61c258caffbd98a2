Power plan for release 3.0
==========================

Release 3.0 keeps the function, ports, register map, outline, pins, taps and
every target of release 2.4, and must draw at least 10% less at full load,
with two lanes and with one lane, on the basis of ``make power``, without
drawing more when idle. This plan ranks the RTL changes that can get there,
from the breakdown of release 2.4 (run power-breakdown-r24, record "Power
breakdown").

==========  ===========  ======================
Workload    Release 2.4  Release 3.0 at most
==========  ===========  ======================
Full load   156.42 mW    140.78 mW
Two lanes   84.59 mW     76.13 mW
One lane    45.87 mW     41.28 mW
Idle        7.40 mW      7.40 mW
==========  ===========  ======================

Where the power goes
--------------------

Half of release 2.4's power is clock. The clock gates, buffers and wires draw
29.66 mW at full load and the register clock pins 50.42 mW, while the
registers' data and the logic draw 31.64 mW and the macros 44.67 mW. The
lane's root gate stays open from the enable on, so every register below it
takes a clock edge in each of the 7,280 cycles of a block, although the FFT
works in about 3,150 of them and the averager in about 1,050. The register
file, the gain controllers and the BIST engines are clocked in every cycle
and change almost never. The macros are accessed more often than the
algorithm needs in two places: the capture writes each sample as half a word,
and the averager reads each word twice.

How a saving is estimated
-------------------------

A register group behind a new clock gate stops drawing its clock pin power,
its share of the clock nets' switching and the leaf buffers below the gate in
the cycles when the gate is closed. We take the closed share from the unit's
busy cycles in the breakdown (the cycles in which a register of the unit
changes) plus 2% for the cycles around each start, and count the upper clock
tree of the unit at half, because only part of it lies below the new gate.
For example, lane 0's S_xy update draws 1.603 mW at its register clock pins,
0.332 mW in their share of the clock nets, 0.568 mW in leaf buffers and
0.504 mW in the upper tree, and it is busy in 1,054 cycles. Gated, it saves
(1 - 1,054 / 7,280 - 0.02) x (1.603 + 0.332 + 0.568 + 0.504 / 2) = 2.30 mW.
A lane's saving counts once for each active lane. Macro savings are the
removed accesses at the Liberty energy of each access.

Seven changes take other figures. Change 2 counts the 168 of the lane
control's 314 registers that copy configuration, status and results, with
none of its upper tree. Change 4 takes an access share of 35% for the
wrappers and none of their upper tree, which carries the macros' clocks.
Change 5 adds the lane's 96-bit burst register, busy in the lane port's 516
cycles. Change 8 counts half of its macro saving, since its 64 new registers
a lane cost about the other half, and change 9 only the 48 input data
registers of the capture's 137 (design review 113). Change 7 stops the evaluator's clock edges outside its busy cycles,
which its clock edges and busy cycles give for each workload. Change 11
counts none of the bridge's upper tree.

The estimates leave out the new gates' own power (the 88 gates of release 2.4
draw 0.23 mW at full load) and the logic that makes their enables. Changes
6 and 10 overlap with changes 3 and 1, so the sums below leave them out.

Changes, ranked
---------------

The changes are ranked by what they save at one and two lanes together,
in mW on release 2.4.

====  ==========================================  =====  =========  ========  =====
Rank  Change                                      Full   Two lanes  One lane  Idle
====  ==========================================  =====  =========  ========  =====
1     Gate the averager and both power updates    16.75  8.38       4.19      0
      between passes
2     Gate the configuration and status           8.69   6.02       4.68      3.35
      registers, gain controllers and BIST
      engines by their loads
3     Gate the FFT between passes                 10.52  5.26       2.63      0
4     Gate the memory wrappers' pin band by the   6.42   3.21       1.61      0
      access
5     Gate the lane ports and the lanes' burst    4.03   3.20       1.60      0
      registers by the beat
6     Fold the radix-2 pass into the averager's   4.14   2.07       1.03      0
      buffer read
7     Gate the evaluator's bus and arbiter        1.05   1.30       1.44      1.59
      registers
8     Write whole words from the capture          1.16   0.58       0.29      0
9     Gate the capture's input data by the        0.77   0.38       0.19      0
      valid bit
10    Read each buffer word once in the averager  1.56   0.78       0.39      0
11    Gate the bridge's held registers on         0.50   0.51       0.51      0.20
      ``hclk``
====  ==========================================  =====  =========  ========  =====

Each change touches the enable path into its new gate and the clock arrival
of the registers behind it, and none touches a data path except changes 6,
8 and 10. Slack is the worst setup slack among the units touched, in
release 2.4 at the slow corner (run slack-r24, ``make power-slack-r24``,
``runs/power-breakdown-slack-r24.txt``). For change 1 the units are the
averager (+0.908 ns), the S_xx update (+1.085 ns) and the S_xy update
(+1.118 ns), for change 2 the lane control (+1.310 ns), the register file
(+1.388 ns), BIST (+1.387 ns) and the gain controller (+1.704 ns), and for
change 3 the two FFT datapaths (+0.349 and +0.449 ns) and the sequencer
(+1.786 ns). The enable of each lane's root gate, the nearest path of the
same kind, has +1.098 ns. The cell counts are estimates.

====  ================================  ============  ==========================================
Rank  Cells                             Slack (ns)    Tests
====  ================================  ============  ==========================================
1     12 gates and about 30 cells       +0.908        workload, enable, resets, overrun, averager
                                                      unit bench
2     about 40 gates and 80 cells       +1.310        regs, idle, resets, enable, enable_sweep,
                                                      register file and BIST unit benches,
                                                      gate_hold
3     12 gates and about 30 cells       +0.349        workload, enable, resets, overrun, FFT unit
                                                      bench
4     24 gates and about 30 cells       +1.264        workload, readback, regs (BIST), lane unit
                                                      bench
5     8 gates and about 15 cells        +1.310        lanes03, readback, one_lane
6     about 2,000 cells                 +0.349        workload, margin, load_alarm, FFT and
                                                      averager unit benches
7     about 4 gates and 10 cells        +0.890        workload, lanes03, readback, idle,
                                                      evaluator unit bench
8     about 280 cells (64 registers)    +2.120        enable_sweep, enable, overrun, capture unit
                                                      bench
9     4 gates and about 5 cells         +2.120        enable_sweep, capture unit bench
10    about 1,000 cells (190 registers  +0.908        workload, margin, averager unit bench
      a lane)
11    3 gates and about 10 cells        +3.934        regs, resets, bridge unit bench
====  ================================  ============  ==========================================

Changes 1 to 5, 7, 8, 9 and 11 add up to 49.9 mW at full load (31.9%),
28.8 mW with two lanes (34.1%), 17.1 mW with one lane (37.4%) and 5.1 mW
idle. Changes 1 and 2 alone give 25.4 mW (16.3%), 14.4 mW (17.0%) and
8.9 mW (19.3%), which meets the aim at every workload even if they come out
a third below the estimate, and the design review's own estimate for them
(23.6, 13.3 and 8.2 mW) also meets it. They go first, and the breakdown is measured
again before the next ones. The base of release 3.0 starts 1.2 mW below
release 2.4 at full load and 0.8 mW with one lane (run
power-breakdown-base30), which adds to the margin.

1. Averager and power updates
   The window, product and update registers load only from the averager's
   start to the last write-back, 13 cycles after the last read. Their
   registers take gates of their own one level below the lane's root gate,
   like the existing window and held gates, and those take the same enable
   folded in: ``start``, ``abort`` or a busy flag that falls after the
   write-back. Hazards: the
   registers that load in the cycle of ``start`` (``load_q`` among them,
   which the gain controller reads up to 2,250 cycles after ``done``), an
   abort or a disable that leaves the flag set, and a reset in mid-pass.

2. Configuration and status
   The register file's registers load only on a write of their address, and
   its status and interrupt registers on their events, so each register
   gets a gate enabled by its decoded write strobe or event. The lane's
   registered copies of the configuration take a one-bit update pulse that
   travels with the register file's write through the same register stages,
   and its copies of status and results load on the events that change
   them.
   The gain controller loads on ``res_valid`` and the BIST engine from
   ``bist_start`` to ``bist_done``. Hazards: a gated register that misses an
   update (the copy must load in the cycle after the write and after each
   core reset, so the pulse is also raised by the reset synchronizer's
   release), a write of ``LANE_EN`` held off during BIST, and registers that
   reset asynchronously while their gate is closed, which is harmless since
   the reset does not need a clock.

3. FFT
   The datapaths, the sequencer and the twiddle ROM load only from
   ``start`` to ``done`` and the pipeline's drain. That enable (``start``,
   ``abort`` or the sequencer's busy flag) is folded into the datapaths'
   existing load and read gates, and the other registers take gates of
   their own at the same depth. Hazards: the block boundary, where ``start`` follows the
   capture's ``block_start`` and the first read must find the gate open,
   ``abort``, which clears the unit in one cycle, and the deeper clock path,
   which moves the FFT registers' clock against the macros' 0.9 to 1.2 ns
   advance. The FFT reference multiplier has the least slack of the design,
   so the tree must keep its clock arrival where it is.

4. Memory wrappers
   The pin band registers every input in every cycle. Its address, data and
   mask registers can load only when ``men`` is asked, and keep their values
   otherwise, which also stops the macros' data and address pins from
   toggling (3.55 mW at full load, not counted above). Hazards: hold into the
   macros from new gate leaves in the pin band, BIST, whose inputs pass the
   same registers (the gate must open on ``bist_men``), and ``test_mode``,
   where the wrapper holds ``A_MEN`` low.

5. Lane ports and burst registers
   Each stage of a spectrum bus loads a beat when ``valid`` is 1 upstream,
   and the lane's own burst register when it sends one. The data registers
   get a gate enabled by that valid, and the valid, kind and lane bits stay
   on the branch clock. Hazard: a read-back beat of a disabled lane passes
   the ports of other lanes.

6. Radix-2 pass in the averager
   The last FFT pass combines the two samples of one word, so the averager
   can form rsh(a + b, s) and rsh(a - b, s) as it reads the word, with the
   pass's shift found from M after the fourth pass. This removes 256 reads
   and 256 writes a stream and block and 512 cycles of the FFT, and the
   numbers stay exactly those of the specification and the model. Hazards:
   the block exponent must be complete before the averager's first read, the
   read-back of spectra (it reads S_xx and S_xy only, so it is not touched)
   and the schedule, which gets shorter, so the 7,000-cycle latency holds.
   The FFT unit bench compares the buffers after the fifth pass and must
   then compare the averager's input instead. This is the largest change
   and goes last.

7. Evaluator
   348 of the evaluator's registers (the bus input registers and the
   arbiter) take every clock edge, also when idle. The input registers can
   load on the bus's valid, and the arbiter on a request or a grant.
   Hazard: a request that arrives in the cycle the gate opens.

8. and 9. Capture
   The capture can hold the even sample of each pair and write both as one
   word, which halves its writes, and its input data registers can load on
   the valid bit only. Hazards: the first sample after an enable, which the
   fix of release 2.4 made exact (the held sample must be forgotten with the
   partial block at a disable), an overrun that refills the set, and the
   input ports, whose valid bit would then reach a gate enable straight from
   the port.

10. Single read in the averager
    The averager could take bins k and k + 256 together from one read, with
    three whole words held for the window. It saves 0.45 mW a lane in
    reads, and the held words add about 190 registers a lane, loaded in one
    cycle of two during the averager only. It changes the order of the power
    memories' addresses, so it waits until change 1 is measured.

11. Bridge
    The held address, write data and read data registers on ``hclk`` load
    only on a transfer. Hazard: the fabric reset, after which the three
    registers released on ``hresetn`` itself take the first transfer, so
    they stay ungated.

Fixes from the design review
----------------------------

The design review of this plan (findings 103 to 117) changes how the
changes are written, not their order:

- No new gate stands above an existing one. Each unit's enable is folded
  into its existing gates, so every register of a lane stays one gate below
  the root gate, and a check fails on registers that exchange data at
  different depths (104).
- The lane's configuration copies also load for as many edges after the
  root gate opens as there are configuration stages, plus one, and at reset
  release, so a write to a disabled lane is not lost (103). The gain
  controller's gate opens on ``res_valid``, on a busy flag held until
  ``code_valid`` has fallen, on the update of the ``NOM_GAIN`` copy and at
  reset release (105). A pulse or valid bit that must return to rest stays
  on its ungated clock or has its own output in its gate's enable, and each
  change lists the registers it leaves ungated (106).
- ``start`` itself is in the averager's enable (109). Before change 1, the
  registers that change outside the averager's and the FFT's windows are
  listed with their events. The largest are the FFT's read register, which
  follows the buffers' read data while the averager reads them, and the
  S_xx normaliser's stages, which change in about 1,200 cycles of a block
  outside the averager's pass, most likely with the S_xx words that the
  evaluator's burst reads. Lane 3's extra 0.68 mW in its S_xx update is
  traced at the same time (107). Such registers are gated only where their
  value is unused.
- ``gate_hold`` checks a listed set of cycles in which each group's value is
  used, and a lockstep run compares release 2.4's RTL and the new RTL on the
  same stimulus at every output port and AHB read, with ``ID`` masked
  (108).
- The slack of each enable path comes from the timer's clock-gating checks
  with the gate placed where its branch starts on the base of release 3.0,
  since an enable path has 0.3 to 0.4 ns less than the unit's worst
  register path (110). Fast-corner hold into the macros from the pin band
  and from the FFT, the clock advance at both corners, and BIST on the
  final netlist with delays are checked for changes 3 and 4 (111).
- The static drop and the block's share handed to the chip are judged at
  1.25 times the power of a window over the four lanes' FFT passes, never
  below release 2.4's full load (112).
- The estimates are taken again on the base's breakdown, per register, with
  the new gates and their enable logic counted, once change 1 has measured
  the share of the upper tree (113, 114).
- Gates of units that have no ``scan_en`` stand in ``lsm_lane``, the
  register file or the centre (116).
- Changes 6, 8 and 10 add about 13,100 cells if read per lane, which takes
  the floorplan past its 64% check, so they wait unless the measured savings
  of the others fall short (115). Before change 6, the RTL must be shown to
  hold ``working_busy`` until the result arrives, because the shorter FFT
  removes the specification's argument for ``load_q`` (117).

Hazards common to the gates
---------------------------

Every new gate must meet these, and the tests above are chosen for them:

- A block boundary. The first load of a unit must find its gate open, so an
  enable always includes the pulse that starts the unit, and the gate's
  latch takes it in the same cycle.
- An enable or a disable. A disable aborts the FFT and the averager, and the
  abort must reach registers behind a closed gate, so ``abort`` opens them.
  After the next enable the first block loads S again (runs enable,
  enable_sweep).
- BIST. It drives the macros through the wrappers' pin band, so the pin
  band's gates open on the BIST enables, and the BIST engine's own gate opens
  on ``bist_start`` (run regs).
- A read-back. It passes the lane ports and the evaluator's input registers
  of lanes that are disabled (runs readback and lanes03).
- A reset of either domain. A register with an asynchronous reset needs no
  clock for it, but a register that copies another without a reset must
  load once after the core reset (change 2), and the bridge's registers
  released on ``hresetn`` stay ungated (run resets).
- Scan shift. The new gates are ``lsm_clock_gate``, so each takes
  ``scan_en`` on its test pin and is open in shift, and the scan shift
  simulation and the scan check cover them.
- Hold on the new gate leaves, which hold repair takes like any other leaf
  with the ECO's margin. The pin band of change 4 sits next to the macros,
  whose input hold the clock advance covers only in part.
- Static drop. Gating lowers the average current, which is what the static
  check judges. With four lanes closing together, the averagers and FFTs now
  wake in the same cycle, so the step of current at a block boundary grows,
  which no check of the project measures.
- The schedule. Gates add no cycle, so the 7,000-cycle latency and the
  7,280-cycle block period stay as they are. Change 6 shortens the FFT by
  512 cycles.

Not taken
---------

- Gating the macros' clocks with the access. The Liberty gives no energy for
  an edge without access, and the 24 cells that drive the macro clocks draw
  0.16 mW at full load, while a gate in that path moves the clock advance
  that the macros' read and hold timing rest on.
- Narrower macro enables. ``A_MEN`` is already high only in the cycles of
  an access, so every counted edge is idle, a read or a write, and an idle
  edge has no energy in the Liberty.
- Operand isolation of the multipliers. With the FFT and averager gated
  between passes their inputs hold still, and inside a pass the multipliers
  work in every cycle, so on the zero-delay basis there is nothing left to
  isolate. Glitches are another matter: with the layout's delays, lane 0's
  FFT datapaths draw about half as much again inside a pass (run
  power-glitch-r24), roughly 2.9 mW a lane over a block. ``make power``
  does not count them, so cutting them (for instance by registering the
  multipliers' partial products) would lower the chip's power but not the
  figures that judge the aim.
- Leakage, which is 0.04 mW at 25 C.
- Restructuring the clock tree. Buffers and wires draw 29.4 mW at full load,
  but the leaf clusters of at most 7 sinks are a rule of the specification
  (section Spare cells), and the gain of larger clusters needs a trial tree,
  which has not been built. Changes 1 to 5 already stop most leaf buffers of
  a lane for most of the block.

Tests
-----

Every change is covered by the top-level bench runs of the verification plan
and the unit benches named in the table, which compare every decision and
spectrum with the model. Two checks are new:

- ``gate_hold``, a bound assertion module for the top-level bench, checks
  for every new gate that no register behind it would have loaded a new
  value while the gate was closed (the register's D differs from Q only with
  the gate open). It runs with every bench run.
- ``make power-breakdown`` measures each change on its layout, and each
  change's expected saving is compared with the measured one before the next
  change starts.

Equivalence of the new RTL against release 2.4's needs a sequential proof,
since the gated registers are not paired cycle for cycle by function, so the
bench's comparison with the model remains the main check of function.
