Power breakdown
===============

Release 3.0 must draw at least 10% less than release 2.4 at full load, with
two lanes and with one lane, and no more when idle. These runs measure where
release 2.4's power goes, on the basis of ``make power``, so that the changes
can be chosen by what they save. The same generator then measures the base
of release 3.0, the new layout of the current RTL.

How the split is made
---------------------

``make power-breakdown`` takes the final layout of a build folder and runs
the top-level testbench on its netlist at zero delay, once a workload, with
the activity windows of ``make power``. Release 2.4 is simulated with its own
testbench, whose ``ID`` is that release's (``make power-breakdown-r24``). Two
lanes is the bench's run ``lanes03`` (lanes 0 and 3, the outer lane of each
bus) in the same window as full load, and it is now also a workload of
``make power``. Each run writes the SAIF, the counted macro accesses and,
from a probe that the generator writes from the netlist, the cycles in which
each unit's registers change.

The timer then gives the power of every instance, and a second pass with
only the clock nets active gives what each register draws at its clock pin
with its data held. The report adds them up two ways:

- By unit. A cell whose name keeps its hierarchy belongs to that unit.
  Clock buffers and clock gates form the clock network. Every other cell
  belongs to the unit that most of the named cells it reaches first belong
  to (rule "load", where a macro input counts for its wrapper), or else to
  the unit of the named cells that drive it (rule "source"). Spare groups and tie cells that reach no named cell stay
  apart, and so do the filler and tap cells of the layout.
- By kind. Clock gates and buffers take their internal power. A clock net's
  switching is shared between the register clock pins on it and the rest
  (wire and other pins) by capacitance. A register's clock pin is its
  clock-only internal power plus that share, and the rest of its power is
  its data. Macro accesses are counted as in ``make power`` and split by
  role: a buffer write of half a word is the capture's, every other buffer
  access is the working set's.

A unit does work in a cycle when at least one of its registers holds a new
value after the cycle's rising edge. The probe compares every register with
its value at the falling edge before, and counts these busy cycles and the
changed bits. The clock edges that a register receives come from the SAIF's
toggles of its clock pin's net, and its changes from the toggles of its
output.

The generator fails if either split misses the total by more than 1%, if a
workload lacks a file, if a cell of the netlist has no power, if a line of a
run is not understood, or if the probe and the SAIF disagree on the register
changes by more than 1%. ``make power-breakdown-bad-input`` gives it a fifth
workload that was never run and full-load totals raised by 5%, and each case
fails as it should::

    FAIL .../lanes12.totals is missing
    FAIL workload: the split by units gives 156.419 mW against 162.680 mW (3.85%, more than 1.0%)
    FAIL workload: the split by kinds gives 156.419 mW against 162.680 mW (3.85%, more than 1.0%)

Release 2.4
-----------

Run power-breakdown-r24 (``runs/power-breakdown-r24.txt``) gives the totals
of ``make power`` again, and both splits meet them to 0.001%:

==========  ==========  ========  =========
Workload    Cells       Macros    Total
==========  ==========  ========  =========
Full load   111.753 mW  44.666    156.419
Two lanes   62.217      22.369    84.586
One lane    34.710      11.158    45.867
Idle        7.397       0.006     7.402
==========  ==========  ========  =========

Full load is 0.005 mW above run power-l4-r24, because ``make power`` reads
the design's total from a report that rounds it to 0.01 mW.

Most of the power is clock. At full load the clock gates, buffers and wires
draw 29.66 mW and the register clock pins 50.42 mW (with the 8.32 mW that
the clock nets spend on those pins), together 51% of the total. Register
data take 12.75 mW and the logic 18.89 mW. The macros draw 41.11 mW in accesses, of
which 24.32 mW are the working buffers and 4.64 mW the capture's writes, and
3.55 mW at their other pins. Leakage is 0.04 mW.

==============================  =========  =========  ========  =====
Kind (mW)                       Full load  Two lanes  One lane  Idle
==============================  =========  =========  ========  =====
Clock gates, buffers and wires  29.659     17.581     10.654    3.174
Register clock pins             50.423     28.226     16.172    4.114
Register data and outputs       12.751     6.626      3.142     0.025
Logic                           18.885     9.751      4.707     0.050
Leakage                         0.040      0.040      0.039     0.039
Macro accesses                  41.109     20.555     10.276    0
Macro data and control pins     3.551      1.809      0.875     0
==============================  =========  =========  ========  =====

Registers rarely change. The table gives lane 0's units and the shared ones
over a block period of 7,280 cycles at full load. The register file, the
gain controller and the BIST engine receive a clock edge in every cycle and
change on almost none. The FFT's registers change in about 3,150 cycles of
the block and the averager's in about 1,050, yet they are clocked in all of
them, because the lane's root gate stays open for the whole block.

===============================  =========  ===========  ===========  ========
Unit                             Registers  Busy cycles  Clock edges  Changed
===============================  =========  ===========  ===========  ========
Capture                          137        1,537        997,360      1.88%
FFT reference datapath           867        3,152        3,193,680    15.96%
FFT residual datapath            866        3,150        3,186,400    15.87%
FFT sequencer and twiddles       105        2,643        764,400      8.08%
Averager window and products     391        1,049        1,481,768    8.83%
S_xx update                      377        2,297        2,568,904    7.68%
S_xy update                      628        1,054        4,179,992    6.06%
Memory wrappers                  872        4,855        4,113,536    10.69%
Lane control                     314        1,381        2,285,920    1.00%
Gain controller                  57         3            414,960      0.00%
BIST                             71         0            516,880      0
Lane port                        129        516          939,120      2.19%
Evaluator                        1,336      2,131        4,645,784    14.98%
Register file                    713        21           5,190,640    0.00%
Bridge (``hclk``)                175        243          822,395      0.11%
===============================  =========  ===========  ===========  ========

In idle the register file, the bridge and the evaluator's bus and arbiter
registers are still clocked, and with the clock cells below them they draw
6.5 of the 7.4 mW.

Each lane reads and writes its buffers more often than the algorithm needs.
A block needs 256 capture writes a stream, five passes that read and write
each of the 256 words, and one read of each word for the averager. The
capture writes each sample as a half word (1,024 writes a lane instead of
512), and the averager reads every word twice, once for bin k and once for
bin k + 256 (514 reads a stream instead of 256). S_xx and S_xy see exactly
one read and one write a bin for the update and one read for the evaluator.

==============  ========================  ========  =====
Role            Access, a lane and block  Measured  Least
==============  ========================  ========  =====
Capture         writes                    1,024     512
Working set     writes                    2,560     2,560
Working set     reads                     3,588     3,072
S_xy and S_xx   writes, each              512       512
S_xy and S_xx   reads, each               1,024     1,024
==============  ========================  ========  =====

Cells by rule at full load: 23,381 by name (58.42 mW), 4,657 clock cells
(37.98 mW), 134,538 by load (18.83 mW), 385 by source (0.08 mW) and 3,589
spares and ties that draw nothing measurable. The 202,467 filler and tap
cells of the layout have no power in the kit's Liberty.

Slack of release 2.4 by unit
----------------------------

The plan needs the slack of the paths each change touches.
``make power-slack-r24`` runs sign-off's slack group on release 2.4's
layout (run slack-r24, the same worst figures as its sign-off, +0.349 ns
setup and +0.105 ns hold) and gives each unit of the breakdown its worst
setup endpoint at the slow corner (``runs/power-breakdown-slack-r24.txt``).
The FFT datapaths (+0.349 and +0.449 ns), the evaluator (+0.890 ns) and the
averager (+0.908 ns) have the least, and the enable of each lane's root gate
has +1.098 ns.

Two lanes in ``make power``
---------------------------

``make power`` now runs four workloads. Its analysis (``flow/power.tcl``) was
run by hand on the breakdown's four runs of the base of release 3.0, in a
copy of the base's database, because the target itself writes into the build
folder of the layout. It gave 155.184, 83.167, 45.056 and 7.221 mW, with
every check passing (idle 6.53%, one lane 29.03%, 99.54% of pins annotated,
no macro edge apart). The target itself was not run with four workloads.

Base of release 3.0
-------------------

Run power-breakdown-base30 (``make power-breakdown`` on the new layout of
the current RTL, ``runs/power-breakdown-base30.txt``) gives the figures of
run power-l4-base30, and both splits again meet the total to 0.001%. Its
registers change exactly as release 2.4's (29,022,212 changes at full
load), since the RTL differs only in ``ID``, and its macro accesses are the
same. The new clock tree draws 1.25 mW less in buffers at full load, and
that is most of the difference.

==============================  ===========  ========  ==========
Full load (mW)                  Release 2.4  Base 3.0  Difference
==============================  ===========  ========  ==========
Clock buffers                   16.450       15.199    -1.251
Clock wires and other pins      12.975       12.875    -0.100
Register clock pins             50.423       50.370    -0.053
Register data and logic         31.636       31.814    +0.178
Macros                          44.666       44.662    -0.004
Total                           156.419      155.188   -1.231
Two lanes, total                84.586       83.167    -1.419
One lane, total                 45.867       45.056    -0.811
Idle, total                     7.402        7.221     -0.181
==============================  ===========  ========  ==========

The base therefore starts 0.8% (full load) to 1.8% (one lane) below release
2.4, and the plan's changes must find the rest. One buffer of the
scan-enable tree (``rebuffer6547``) drives only a clock gate's test pin, so
no rule gives it a unit. It never toggles in a window and draws no
measurable power.

Glitches
--------

Every figure above comes from zero-delay activity. ``make power-glitch-r24``
measures what glitches add in lane 0's FFT datapaths. It writes an SDF of
release 2.4's final layout at the typical corner with extracted wires, and
runs the workload at zero delay and with delays over the same 1,500 cycles
from cycle 15,500, inside the transform of the second block. There is no
register traffic in that window, which the window module then allows
(``+power_quiet``). The timer then gives the datapaths' power under each
activity.

It took four attempts:

1. The first run with the SDF gave exactly the zero-delay toggles (6,648,008
   on 14,084 nets). The router writes the corner's delays into the SDF's min
   and max fields and leaves typ empty, and the simulator read the empty
   field as no delay. The run now takes the max field.
2. With every cell of the layout timed, the simulation had not reached the
   window after 25 minutes (1 minute at zero delay) and was stopped. The
   SDF is now cut to the datapaths' 14,084 cells and the wires into them.
3. With that cut, lane 0's first decision came out wrong (``MARGIN
   0104e803 after decision 1``), because the wires into the datapaths'
   clock pins were timed while the clock tree above them was not, so data
   from untimed registers arrived before the clock. Those 1,733 wires now
   stay untimed too.
4. The run passed its window and every check of the bench. It took 14
   minutes, against 1 minute at zero delay.

In the window the datapaths' output nets toggle 1.91 times as often with
delays as without (12,684,444 against 6,648,008), and their power rises by
about half (``runs/power-breakdown-glitch-r24.txt``):

========================  ===========  ============  ============
Lane 0, inside a pass     Zero delay   With delays   Glitch share
========================  ===========  ============  ============
FFT reference datapath    6.829 mW     10.401 mW     34.3%
FFT residual datapath     6.911 mW     10.038 mW     31.2%
========================  ===========  ============  ============

The FFT works in 3,152 cycles of a block, so if the rest of the pass looks
like this window, glitches add about 2.9 mW a lane over a block, 11.6 mW at
full load, that ``make power`` does not count. The delays of the cells that
drive the datapaths and the glitches of every other unit are left out, so
the real figure is higher.

What was not measured
---------------------

- Glitches outside lane 0's FFT datapaths, and those that the delays of the
  cells driving the datapaths would add.
- The split of the clock tree by unit in the report gives each clock cell
  to the unit that most of its sinks belong to, so the branch buffers that
  feed several units count for one of them.
- The probe samples the ``hclk`` registers of the bridge at ``clk`` edges,
  so their busy cycles are ``clk`` cycles.
- Probe and SAIF differ by 59 register changes at full load and with two
  lanes (of 29.0 and 15.1 million), inside the check's 1%. The cause was not
  traced.
- Lane 3's S_xx update draws 2.11 mW at full load against 1.43 to 1.47 mW in
  the other lanes, in both layouts. The breakdown does not say why.
- BIST, the read-back of every bin and the first block after an enable are
  outside every window, as in ``make power``.
- Only the typical corner.
