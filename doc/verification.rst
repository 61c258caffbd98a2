Verification
============

The top-level testbench ``lsm_tb`` (``tb/lsm_tb.sv`` with the AHB-Lite master
in ``tb/lsm_tb_ahb.sv``) drives one ``lsm`` with its default parameters through
its ports only. It was written from the specification and the interface
document, and every expected result comes from the reference model through the
vectors in ``tests/cases/``. Each run is selected by ``+test=NAME`` and ends
with ``BENCH PASS`` or ``BENCH FAIL``. Sign-off builds the bench with
Verilator and runs every entry from the project root with ``+period_ns``
added, and the same files run in the four-state simulator (see ``tools/``).

How the bench works
-------------------

``clk`` takes its half period from ``+period_ns``. ``hclk`` runs at 19.988 ns
with a 2.345 ns offset, so its edges drift across ``clk`` and the crossings
see every phase over a run. Every run starts with both resets asserted from
power-up, and no output is judged until the resets have acted.

The stream drivers put the samples of a block at cycle floor(j P / 512) of the
block, where P is 7,280 cycles at the rated rate. Blocks of different lanes
started on the same grid close in the same cycle. Samples are driven in
mid-cycle and the AHB master changes its outputs 1 ns after the ``hclk`` edge,
while DUT outputs are sampled in mid-cycle. Because every output of ``lsm``
leaves a flip-flop, this gives the same cycle-exact behaviour in any simulator,
whatever order it runs processes at an edge.

Each fed block is either expected to produce the next line of its lane's
``.exp`` file or nothing (a dropped, aborted or ignored block). The
``enable_sweep`` run adds blocks whose line is skipped because a disable
discards their pass, a block whose line is taken only if it decides, and
filler samples that close no block. The checks are:

- at each ``code_valid``, ``code_atten`` and ``code_step`` against the line, and
  the latency from the edge at which the last sample enters the input register
  to the edge at which ``code_valid`` rises. It must be at least 2,560 cycles
  (the FFT's five passes of 512 memory cycles) and at most the specification's
  latency limit of 7,000 cycles,
- after it, ``MARGIN``, ``GAIN`` (with the gain code NOM_GAIN minus the new
  attenuation, floored at 0), ``DECISIONS`` and the lane's alarm bit in
  ``IRQ_STATUS``, which is then cleared. Each register is read until it shows
  the decision, for at most 2,560 cycles after ``code_valid``. The alarm bit
  must be set exactly when the margin is below ``ALARM_LEVEL`` and the block
  is not the load block, and where a run routes one lane's alarm to ``irq``,
  ``irq`` must follow the bit within 4 ``hclk`` cycles,
- for a line with no qualifying bin, no ``code_valid``, ``MARGIN[31]`` set
  with ``MARGIN[24:0]`` unchanged (read from 6,400 cycles after the close until
  it shows, at most 9,560 cycles after the close) and no alarm bit,
- codes that change without ``code_valid``, a ``code_valid`` that no block
  expects, and codes other than 63 and 15 during a core reset,
- the AHB-Lite protocol on every transfer: 6 to 12 wait states for OKAY, the
  two-cycle ERROR response, ``ahb_hrdata`` at 0 outside the last cycle of an
  OKAY read, and ``ahb_hreadyout`` at 1 with ``ahb_hresp`` at 0 during a fabric
  reset,
- spectra read back through ``RB_CTRL`` against the lane's ``.spc`` file,
- the order in which lanes whose blocks closed in the same cycle decide. Any
  of them may decide first, and the others must follow in round robin from
  it.

The order rule needs some care. The interface fixes round robin only for
lanes that ask for the evaluator together, and the bench cannot see when a
lane asks. The specification gives the FFT and the averager between 2,560 +
1,024 memory cycles and 2,700 + 1,070 cycles, so lanes that close in the same
cycle ask within 186 cycles of each other. Whichever asks first may be served
at once, but a pass takes at least 513 beats, so every other lane of the group
has asked before the next grant, and from then on round robin decides. Other
lanes' passes, blocks without a decision and read-backs do not change that
order, so the bench needs no history of earlier passes.

Every check that depends on timing is listed with its source and window in
section Timing windows.

The load block is the first block to reach the averager after an enable or
a reset, and from release 2.3 on its decision raises no alarm. The bench
marks the first block with an expected line that closes after a write that
sets the lane's bit of ``LANE_EN``. A reset clears ``LANE_EN``, so every run
enables its lanes by such a write, and a write held off during BIST counts
as well. A dropped, aborted or ignored block never takes the mark, since it
either never reaches the averager or is discarded by a disable, and the next
enable marks again. A load block with no qualifying bin takes the mark, so
the decision after it alarms as usual.

Runs that decide blocks print ``FIGURE lane_msps`` (512 samples over the
longest close-to-close interval of two decided blocks in a row, the lowest over
the lanes) and ``FIGURE latency_cycles`` (the longest latency seen). A watchdog
ends any run after 4 ms of simulated time.

The bench's ``LANES`` constant must equal the default of ``lsm`` (4), because
the bench cannot read it. Register blocks and bits of lanes at or above
``LANES`` are expected to read as 0, and a read-back of such a lane must
return zeros at once. With four lanes no such lane exists, so these checks
only act in a two-lane build.

Any two lanes of a case differ in every block they are fed, in every
expected result and in their sequence of codes, and both generators refuse a
case that breaks this. A bench or an RTL that swaps two lanes' inputs, codes
or results therefore fails (section Four lanes shows it).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Run
     - What it does and checks
     - Covers
   * - ``workload``
     - Case ``workload`` on all four lanes, all closing in the same cycle at
       the rated rate, five blocks each, so the lane served last waits for
       three passes (the schedule's worst case). Every decision, no overrun,
       three read-back bins a lane. It is mostly traffic and gives the
       activity for power.
     - throughput and latency goals, review 3
   * - ``one_lane``
     - Lane 0 alone with the workload's lane 0 stream, so its results must
       equal the workload's. Other lanes report idle. Six read-back bins.
     - review 4
   * - ``lanes03``
     - The outer lane of each bus alone (lanes 0 and 3 with four lanes), so
       bursts and results pass the ports of disabled lanes. With two lanes
       there is no inner lane, and lane 1 runs alone on its bus.
     - review 4
   * - ``idle``
     - Lanes off and about 9,000 cycles of back-to-back register writes and
       read-backs. No ``code_valid``, codes at 63 and 15, every lane idle.
     - idle power workload
   * - ``margin``
     - Case ``margin`` and then case ``floor`` on lane 0 (disabled and
       re-enabled between them), case ``gain`` on lane 1 at the same time, one
       sample every 12 cycles. The case margin must hold blocks within 0.1 dB
       of -6.02, 0, +0.09 and +6.02 dB, a block at -32768 and one with no
       qualifying bin. The case gain must attack and release through both ends
       of the code. Lane 1's alarm also drives ``irq``. A missing file of
       any of the three cases fails the run. Both resets are then applied
       and case ``bench_corners`` runs on all four lanes, with twelve
       read-back bins a lane. After both resets again, cases
       ``sxy_fraction`` (lane 0) and ``sxy_decision`` (lane 3) run five
       blocks each at F = 120, and six weak bins a lane are read back.
     - review 1, 10, 13, evaluator and FFT range, S_xy format of
       release 2.1
   * - ``enable``
     - Lane 0 disabled in its FFT and later in capture, lane 1 with its pass
       pending and later in its averager, each while the other lane keeps
       deciding. After each re-enable the first block must load S = P with the
       held attenuation. Both lanes are then disabled in their FFT and BIST is
       started at once. ``LANE_EN`` written during BIST is held off and
       flagged, and applies when BIST ends, after which the lanes load S again.
       Lane 0 is then disabled in its averager and re-enabled for a load and an
       update with every bin read back (grid E), and takes lane 3's stream and
       registers, whose gain codes reach the last entry of the gain table
       (grid F). Lane 0's margins lie below ``ALARM_LEVEL``, so its load
       after each enable and after BIST must stay quiet and its updates must
       alarm.
     - review 2, 12, 14, release 2.3 alarm rule
   * - ``regs``
     - Every register's reset value and access type, unmapped addresses, W1S
       and W1C (with BIST as the source), ERROR for ``ahb_hsize`` other than 2
       and for unaligned addresses, pipelined and burst transfers,
       ``ahb_hready`` held low by the interconnect (the address is not taken,
       or taken once when it rises), and IDLE and BUSY cycles with the slave
       selected. Then, from both resets again, the BIST checks of the former
       ``mbist`` run: a start refused with a lane enabled (``STATUS[10]``),
       an accepted start with a read-back and a second start during it, no
       lane idle 9,500 cycles after the start write, 10,240 to 10,291 cycles
       from the start write in the core to ``irq``, a pass, the read-back released, and
       every lane deciding the workload's first block as from reset, none of
       these load blocks alarming at ``ALARM_LEVEL`` 0x7FFF. After both resets
       once more, three BIST runs in a row with every lane disabled and only
       status reads and the W1C of ``IRQ_STATUS[8]`` between them. Each run
       must show ``STATUS[8]`` at the first read after its start, meet the
       same time window, pass, and drop ``irq`` when its bit is cleared. Every
       lane then loads the last block of case ``bench_sweep`` (A8) without an
       alarm, and bins 0 to 510 in steps of 85 are read back against that
       block's spectra.
     - AHB-Lite register port, register map, memory BIST (one run and three
       in a row after reset), release 2.3 alarm rule
   * - ``resets``
     - Both resets at 100 ns from power-up. A 100 ns fabric reset during
       traffic with a read in its first ``hclk`` cycle after, the lane still
       deciding and the configuration kept. A fabric reset swept in 3.7 ns
       steps over a 32-bit write's whole crossing, the register holding the
       old or the new value. Core resets of 300 ns and 100 ns in mid-FFT, each
       with ERROR for the transfer in progress and a read in the first cycle
       after. The next block must decide as from reset. A core reset swept in
       7.3 ns steps over a write. ``ALARM_LEVEL`` is at 0x7FFF after each
       restart, so the load block after the core reset must stay quiet and
       the second block beside the fabric resets must alarm.
     - resets, review 14, 15, release 2.3 alarm rule
   * - ``overrun``
     - Workload lane 2's stream on lane 0. Three blocks at one sample every 8
       cycles, so the second is dropped and flagged on ``irq``, then two at the
       rated rate with no further overrun. ``ALARM_LEVEL`` is at 0x7FFF, so
       the load block must stay quiet and the first block after the dropped
       one must alarm.
     - lane schedule, release 2.3 alarm rule
   * - ``enable_sweep``
     - Case ``bench_sweep`` on all four lanes, one sample every 8 cycles.
       Eight disables and nine enables, each ``LANE_EN`` write placed so that
       every lane meets each of the eight sample offsets at a disable and at
       an enable, over all four quarters of the ``clk`` period. The lane
       served first changes between rounds, so every lane meets a running
       clock with a sample in the cycle before edge E. Every load block after
       an enable is judged against the model. Seven disables place edge E
       near one lane's ``code_valid``, and each result must be taken whole
       exactly when edge E comes at most 1 cycle before its ``code_valid``
       (section Enable sweep).
     - lane enable of release 2.4, disable between a result and its alarm
   * - ``readback``
     - Two workload blocks on every lane. After the first block, lane 0
       (served first) asks for a read-back as soon as it has decided. Its beat
       must wait behind the passes of the three other lanes and end within
       one pass of each (3 x 560 cycles) plus 200 cycles for the register
       write, the read and the status poll. A read-back asked while the last
       lane averages is served after its evaluator pass with the new
       averages, and a second ``RB_CTRL`` write meanwhile is ignored. Six bins
       a lane while enabled, one a lane while disabled (at once), then every
       bin of every lane, and zeros at once for lane indices at or above
       ``LANES``.
     - spectrum read-back, coverage exclusion of ``rb_free``
   * - ``load_alarm``
     - Case ``load_alarm`` on all four lanes at the rated rate, six blocks
       each. Each load block decides below the lane's ``ALARM_LEVEL`` and
       must stay quiet, blocks 1 to 3 decide above it, and blocks 4 and 5,
       after the change of echo path, must alarm. Lane 2's alarm drives
       ``irq``. The last decision leaves every gain controller as a reset
       does, so the lanes are disabled, enabled again and run the case a
       second time. Lane 0 is first disabled in the averager of its load
       block and enabled again, and its next block loads. Lane 3's load block
       of the second round finds no qualifying bin under a ``POWER_FLOOR`` of
       0xFFFFFFFF, and its next block, with the case's floor again, must
       update and alarm at ``ALARM_LEVEL`` 0x7FFF. Three read-back bins a
       lane.
     - release 2.3 alarm rule

The three BIST runs in a row belong to ``regs`` rather than to a run of
their own, because sign-off allows twelve runs and ``regs`` already holds
the BIST checks. Nothing may wake a lane between the runs, since a read-back
or an enable restarts its clock and clears whatever state the last run left
in it. The runs therefore follow a reset of their own rather than the first
run, whose read-back would do that.

Timing windows
--------------

The bench must hold while the RTL changes for power (clock gating, operand
isolation, fewer memory accesses, units woken later), so it judges the
interface and the reference model and not the cycles of release 2.4. Where
the interface leaves a cycle free, the bench accepts the whole range that
the interface or the specification allows, and where they fix it, the bench
checks exactly that. The table lists every check that depends on timing.
All cycle counts are ``clk`` cycles unless ``hclk`` is named. Edge E is the
fifth ``clk`` edge after the bridge's request (interface, section Lane
enable).

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - Check (runs)
     - Source
     - Window accepted
   * - Wait states of an OKAY transfer (every run)
     - interface, AHB-Lite register port
     - 6 to 12 ``hclk`` cycles, also for the first transfer after a fabric
       reset
   * - First transfer after a core reset ends (``resets``)
     - interface, AHB-Lite register port
     - any number of wait states, then OKAY with the reset value. A transfer
       4 ``hclk`` cycles after ``rst_n`` rises, when both synchronizers
       (section Resets) have released, takes 6 to 12
   * - ERROR response (``regs``, ``resets``)
     - interface, AHB-Lite register port
     - the two cycles of the ERROR response, after any number of wait states
   * - Transfer in progress at a core reset (``resets``)
     - interface, AHB-Lite register port
     - ERROR, or OKAY if its data phase ends within 2 ``hclk`` cycles
       (39.976 ns) after the assertion
   * - ``ahb_hrdata``, and the slave during a fabric reset (every run)
     - interface, AHB-Lite register port
     - in every ``hclk`` cycle, sampled in mid-cycle
   * - Codes in a core reset (every run with a reset)
     - interface, sections Codes and Resets
     - 63 and 15 with ``code_valid`` at 0 from the first ``clk`` cycle after
       ``rst_n`` falls, since it asserts asynchronously
   * - Codes change only with ``code_valid`` (every run)
     - interface, section Codes
     - in every cycle outside a core reset
   * - Latency from the last sample to ``code_valid`` (every run that
       decides)
     - specification, sections Lane schedule and Unit interfaces
     - 2,560 (the FFT's five passes of 512 memory cycles) to 7,000 cycles,
       the latency limit
   * - ``MARGIN``, ``GAIN``, ``DECISIONS`` and the alarm bit after a decision
       (every run that decides)
     - interface, sections Lane registers and Interrupt, which give no
       delay. Specification, section Unit interfaces: a lane's next result
       comes at least one FFT (2,560 cycles) later
     - read from 16 cycles after ``code_valid`` until each shows the
       decision, for at most 2,560 cycles or until the lane decides again.
       An expected alarm is awaited the same way, and the absence of one is
       read once the other three show the decision
   * - ``MARGIN[31]`` after a block with no qualifying bin (``margin``,
       ``load_alarm``)
     - interface, section Lane registers. Specification, latency limit
     - read from 6,400 cycles after the close until it shows, for at most
       7,000 + 2,560 cycles after the close, with no ``code_valid`` and no
       alarm bit
   * - ``irq`` after its status bit changes (``margin``, ``regs``,
       ``overrun``, ``load_alarm``)
     - interface, section Interrupt (4 ``hclk`` cycles)
     - a clear must show 4 ``hclk`` cycles after the ``clk`` edge at which the
       core takes the W1C write, the fourth after the request, which comes at
       the second ``hclk`` edge of the data phase or up to two edges later
       after a close transfer. A set bit must show 4 ``hclk`` cycles after
       the end of the read that returned it
   * - Order of decisions of lanes closing together (``workload``,
       ``lanes03``, ``margin``, ``load_alarm`` and others)
     - interface, section Where requests meet. Specification, sections
       Spectrum buses and Lane schedule
     - any lane of the group first, the others in round robin after it
       (section How the bench works)
   * - A disabled lane reports idle (``regs``, ``enable``, ``margin``,
       ``readback``, ``load_alarm``)
     - interface, section Lane enable (the pending pass finishes, then the
       lane reports idle). Specification, section Lane schedule
     - within 4 x 560 + 10 cycles of passes and code register, plus 200 for
       the write and the ``STATUS`` read, after the disable write ends
   * - An enabled lane stops reporting idle (``regs``)
     - interface, sections Common registers and Lane enable, which give no
       delay for ``STATUS``
     - within 2,560 cycles of the write's end, the bound the bench uses for
       every register that shows a lane's state
   * - Decisions that a run waits for beside a reset or a disabled lane
       (``resets``, ``enable``), and every fed block's decision (every run)
     - specification, latency limit
     - within 7,000 cycles of the block's close. The runs wait 8,000 cycles
       after the last close before they report a block without a decision
   * - Overrun at one sample every 8 cycles (``overrun``)
     - interface, section Interrupt. Specification, sections Lane schedule,
       Averager and Spectrum buses
     - the second block must be dropped, since its close comes 4,096 cycles
       after the first's and a lane stays busy for at least 2,560 + 1,024 +
       513 cycles (FFT, averager and burst). The flag is read from 300
       cycles after the close until it shows, for at most 2,560 cycles
   * - BIST (``regs``)
     - interface, section Memory BIST
     - 10,240 to 10,280 cycles from the ``clk`` edge that takes the start
       write to the end, plus up to 11 cycles (4 ``hclk`` cycles) to ``irq``,
       in the first run after a reset and in each of three runs in a row.
       No lane idle 9,500 cycles after the start, inside the run. A read-back
       held during BIST ends within 500 cycles after it. BIST started right
       after a disable (``enable``) ends within 2,450 + 10,280 cycles, the
       lanes going idle and the run
   * - Any read-back (every run that reads back)
     - interface, section Spectrum read-back. Specification, latency limit
       and section Lane schedule
     - within 7,000 + 3 x 560 + 200 = 8,880 cycles of the ``RB_CTRL`` write
       (the lane's pass in work, one pass of each other lane, the write and
       the poll), and 8,880 - 3,100 cycles for the one asked 3,100 cycles
       after a close
   * - Read-back of an idle lane (``regs``, ``readback``)
     - interface, section Spectrum read-back ("at once")
     - within 200 cycles of the ``RB_CTRL`` write, which includes the
       write, the read and the ``STATUS`` poll (300 in ``regs``)
   * - Read-back behind other lanes' passes (``readback``)
     - interface, section Spectrum read-back. Specification, sections
       Spectrum buses and Lane schedule
     - asked by the lane that decides first, whichever it is, and ended after
       the three other lanes have decided and within 3 x 560 + 200 cycles of
       the ask
   * - Read-back asked while the lane works on its block (``readback``)
     - interface, section Spectrum read-back. Specification, section Lane
       schedule (10 cycles from the result to the code register)
     - asked before the lane's ``code_valid`` of that block, and that
       ``code_valid`` at most 10 cycles after the bench sees ``STATUS[11]``
       clear
   * - A register write's own effect: ``STATUS[8]``, ``STATUS[10]``,
       ``STATUS[11]``, ``IRQ_STATUS[9]`` and ``LANE_EN`` (``regs``,
       ``enable``, ``readback``)
     - interface, sections Memory BIST and Spectrum read-back
     - at the next read, since the core takes a write before the write ends
   * - First sample after an enable, and the samples dropped at a disable
       (``enable_sweep``)
     - interface, section Lane enable
     - edge E exactly, with the request at the second ``hclk`` edge of the
       data phase. The bench starts each write at least 6 ``hclk`` cycles
       after the last transfer ended
   * - Order of the sweep's rounds (``enable_sweep``)
     - none. The interface fixes round robin only for lanes that ask
       together
     - the sweep's plan needs the lane whose update closes 2 cycles ahead
       of the next to ask first, which identical lanes do. Otherwise a lane
       planned to decide is discarded, or the reverse, and the run fails
   * - Disable near a result (``enable_sweep``)
     - interface, section Where requests meet (disable between a result and
       its alarm)
     - a decided result must have edge E at most 1 cycle before its
       ``code_valid``, and a discarded one 2 or more cycles before the
       ``code_valid`` it would have given (see below)
   * - ``STATUS`` between a disable and the enable (``enable_sweep``)
     - interface, section Lane enable. Specification, section Lane schedule
     - a lane whose pass is still to run must not report idle. A lane
       without work may still report busy
   * - ``DECISIONS``, ``MARGIN`` and ``IRQ_STATUS`` after a disable
       (``enable_sweep``)
     - specification, section Lane schedule
     - read 4 x 560 + 200 cycles after edge E, when every pass is back
   * - Fabric and core reset sweeps over a write (``resets``)
     - interface, sections AHB-Lite register port and Resets
     - the old or the new value after a fabric reset. ERROR, or OKAY as above,
       after a core reset. Each sweep must meet both outcomes
   * - Disables that the ``enable`` and ``load_alarm`` runs place in the FFT,
       the averager or before a result
     - specification, section Lane schedule
     - the expected outcome (no decision, then a load) holds wherever in the
       lane's work the disable lands. Grid A's disable comes 350 cycles
       before the result time of the lane's previous block, which the
       schedule keeps ahead of the result (a lane alone takes 4,097 to
       4,344 cycles)

A discarded result gives no ``code_valid``, so the bench predicts it: the
``code_valid`` of the lane served just before it in the same round plus the
gap between the same two lanes in round 1, where every update decides. The
interface gives no pass time, so this prediction and the order of the
rounds are the sweep's two assumptions beyond the interface. A design whose
pass time from one lane to the next changes between rounds, or whose lanes
ask in another order than their blocks close, could fail the sweep while
keeping the interface.

The runs ``workload``, ``one_lane``, ``lanes03`` and ``idle`` keep their
stimulus, since the power analysis takes its activity windows from them.
In the four-state simulator every transfer of the four runs starts at the
same time with the same address and direction as with the bench of release
2.4, and the samples are fed on the same cycles.

Compared with release 2.4's bench, these windows were relaxed, so a run
passes more easily:

- The latency limit is the specification's 7,000 cycles instead of the lane
  schedule's 6,024, which a power change may spend.
- ``MARGIN``, ``GAIN``, ``DECISIONS``, the alarm bit, ``MARGIN[31]`` and the
  overrun flag are read until they show, instead of once at a fixed cycle,
  because the interface gives no delay for them.
- The first lane served among lanes closing together is free, because the
  interface fixes round robin only for lanes that ask together. For the same
  reason the read-back behind the other lanes' passes is asked by whichever
  lane decides first, where it had to be lane 0.
- BIST started right after a disable has 12,730 cycles to end instead of
  12,000, since the lanes may take 2,450 cycles to go idle first.
- A disabled lane has 2,450 cycles to report idle instead of 2,000, an
  enabled lane 2,560 cycles to stop reporting idle instead of 300, and the
  decisions that ``resets`` and ``enable`` wait for have the latency limit
  instead of 6,500 cycles.
- In the enable sweep, a decided update's ``code_valid`` may come in any
  cycle, not only that of round 1, and a lane that has decided may still
  report busy right after the disable.

These windows were made exact, so a run passes less easily: ``irq`` within
4 ``hclk`` cycles of the status change (a clear was checked 5 to 6 cycles
after the W1C write ended, the overrun's set 2 cycles after the read), BIST
within 10,240 to 10,291 cycles from the write in the core (10,200 to 10,340
from the write's end), codes in reset from the first cycle (the second),
wait states of the first transfer after a fabric reset (not counted), the
read-back asked in the averager within 10 cycles of ``code_valid`` (50),
every read-back within 8,880 cycles (20,000), the one asked in the averager
within 5,780 cycles (6,000), and
the disable near a result, which the interface now gives at the ports (the
bench checked only that the results switched once).

Each new, relaxed or tightened check was seen to fail once. The bad inputs
were copies of the RTL or of the bench in the build folder, run in the
four-state simulator with the bench's two files after the kit's models and
the RTL (``tb/checks/lsm_models.f``, ``tb/checks/lsm_rtl.f``), with
``+test=NAME +period_ns=7.692``. None was kept. The last column gives the
result with the bench of release 2.4 (commit 4e82370) where it shows that a
window became exact.

.. list-table::
   :header-rows: 1
   :widths: 30 11 41 18

   * - Bad input
     - Run
     - First errors
     - Bench of release 2.4
   * - the capture of release 2.3 (``git show 27701ef:rtl/lsm_capture.v``)
     - ``enable_sweep``
     - ``lane 3: MARGIN 008aeec7 after decision 3, expected margin -4490 bin
       138 (enable 1, first sample 6 cycles after edge E, clock stopped)``,
       115 errors
     -
   * - bench copy with the first lane of every round at 0, as before
     - ``enable_sweep``
     - ``sweep: lane 0 never met a running clock with a sample in the cycle
       before edge E``, the same for lane 1
     -
   * - lane control copy whose discard follows the enable one cycle late
       (``enable`` registered once more)
     - ``enable_sweep``
     - ``disable 5: lane 2 decided with edge E -2 cycles from its
       code_valid``
     -
   * - lane copy whose gain controller also discards while ``cfg_enable``
       is low, one cycle early
     - ``enable_sweep``
     - ``disable 6: lane 1's result discarded with edge E -1 cycles from its
       code_valid``
     -
   * - register file copy whose ``DECISIONS`` reads one less
     - ``one_lane``
     - ``lane 0: DECISIONS 0, expected 1``, after 2,560 cycles of reads
     -
   * - register file copy whose ``MARGIN[31]`` reads 0
     - ``margin``
     - ``lane 1: MARGIN 00000ffc after a block with no qualifying bin,
       expected 80000ffc``
     -
   * - gain controller copy that raises no alarm
     - ``load_alarm``
     - ``lane 0: IRQ_STATUS 00000000 after a margin of -10810 with
       ALARM_LEVEL -2902``
     -
   * - gain controller copy that keeps the load setting of a load block
       without a qualifying bin until the next decision
     - ``load_alarm``
     - ``lane 3: IRQ_STATUS 00000000 after a margin of -1859 with
       ALARM_LEVEL 32767``, 1 error
     -
   * - gain controller copy that raises the alarm on a result without a
       qualifying bin
     - ``margin``
     - ``lane 1: IRQ_STATUS 00000002 after a block with no qualifying bin``
     -
   * - capture copy that never raises the overrun
     - ``overrun``
     - ``IRQ_STATUS 00000000 after a block closed in a busy lane``
     -
   * - arbiter copy whose round robin runs backwards
     - ``workload``
     - ``lane 1 decided before lane 3 of the lanes closing at 8066, after
       lane 2``
     -
   * - bridge copy with three more ``hclk`` registers on ``irq`` (5 cycles)
     - ``overrun``, ``regs``
     - ``overrun cleared: irq 1 80.0 ns after the status changed``,
       ``IRQ_STATUS cleared: irq 1 80.0 ns after the status changed``
     - pass
   * - BIST copy whose upward elements end at address 509
     - ``regs``
     - ``BIST took 10237 cycles from its start write in the core to irq,
       expected 10240 to 10291`` (and ``BIST_RESULT``)
     - ``BIST_RESULT`` only (10,231 cycles passed)
   * - lane copy whose gain controller takes the lane reset one ``clk``
       edge late
     - ``margin``
     - ``lane 1 in core reset: atten 63 step 14 code_valid 0``
     - pass
   * - register file copy whose lane 0 idle bit reads 0
     - ``regs``
     - ``every lane disabled: STATUS 0000000e, waited 2450 cycles``
     -
   * - register file copy whose lane 0 idle bit reads 1
     - ``regs``
     - ``every lane enabled: STATUS 00000001, waited 2560 cycles``
     -
   * - register file copy whose ``STATUS[11]`` reads 0
     - ``readback``
     - ``read-back behind the passes: served before lane 1 decided``, then
       ``read-back asked during averaging: served 94 cycles after the ask,
       ahead of the pass``
     -
   * - register file copy whose ``STATUS[11]`` reads 1
     - ``readback``
     - ``read-back lane 0 bin 77: STATUS 00000800, waited 8880 cycles``
     -
   * - BIST copy that never ends
     - ``enable``
     - ``BIST after the disable: STATUS 0000010f, waited 12730 cycles``
     -
   * - bench copy with a latency limit of 5,800 cycles
     - ``workload``
     - ``lane 3 block 0: latency 5837 cycles``
     -
   * - bench copy that allows 6 to 7 wait states
     - ``resets``
     - ``ahb: 004: 8 wait states``, the first read after the fabric reset
     -

The last two show that the relaxed latency limit and the wait states of
the first transfer after a fabric reset are still judged. On the release 2.3
capture every other run passes, and the sweep's later errors follow from
lane 3's stale sample at enable 1, which moves its blocks, the evaluator's
order and so the other lanes' cases. The blocks after a running clock with a
sample in the cycle before edge E fail on lanes 3 and 2:

.. code-block:: text

   ERROR lane 3: MARGIN 01e0f538 after decision 7, expected margin -2747 bin 480 (enable 4, first sample 7 cycles after edge E, clock running)
   ERROR lane 2: MARGIN 01a4f721 after decision 9, expected margin -2372 bin 420 (enable 6, first sample 7 cycles after edge E, clock running)

On lanes 0 and 1 that case comes after their first errors and is not told
apart. The capture unit bench holds the running and the stopped clock
apart.

Vectors
-------

Cases ``workload``, ``margin``, ``gain``, ``floor``, ``sxy_fraction``,
``sxy_decision`` and ``load_alarm`` come from the model's vector generator. The runs ``enable``, ``overrun`` and ``readback`` need
expectations for streams that are interrupted or cut short, so
``tests/cases/gen_bench_cases.py`` builds the cases ``bench_enable``,
``bench_overrun`` and ``bench_readback`` from the workload streams with the
model's own lane, and the cases ``bench_corners`` and ``bench_sweep`` from
streams of their own. The generator refuses a case in which the tested
effect would not show, for example a load after an enable that decides the
same as an update.

Case ``bench_corners`` covers the edges of the number range:

========  =====================================================================
Lane      Blocks
========  =====================================================================
0         References of at most 3 LSB, so no pass of the reference FFT shifts.
          Two small residuals, then two full-scale ones against F = 204
          (G about 2^25.5), where the margin saturates at +32767 and the step
          code is 0. The first decision releases the whole attenuation, so the
          later passes use the gain table entry 46341.
1         G = 1 throughout. An impulse of 1 LSB with its negative as residual,
          so every bin of tiny power (S_xy below 2^4, at the field's least
          exponent) is exactly at minus one and bin 0 is worst. A reference
          whose first pass writes 23170, so the second pass shifts by 3. A
          1 LSB residual against a full-scale reference (within 0.1 dB of
          0 dB) and a residual of zero (d = 0 in every bin).
2         The blocks of lane 1 in another order (growth, minus one, zero
          residual, 1 LSB residual), with another impulse and growth pattern.
          ``MARGIN_LOW`` is -28,672, so margins near 0 give step code 0, and
          every margin raises the alarm.
3         Like lane 0 with other random blocks, F = 190 (gain table entry
          55109) and ``AVG_SHIFT`` 3, so the stored S_xx words enter every
          update. The attenuation is released in two steps.
========  =====================================================================

Every check was seen to fail once, on perturbed vectors, on a copy of the bench
with wrong expectations, or on a faulty stand-in for ``lsm`` with the same
ports.

Four lanes
----------

The RTL builds four lanes by default since commit 8330e1d, so the bench now
has ``LANES`` = 4. Every run and every check of the two-lane bench stays.
What changed, and why:

- The latency limit followed the lane schedule at four lanes (6,024 cycles)
  instead of the requirements' 7,000 (it is 7,000 again, section Timing
  windows), and the watchdog is 4 ms, because the read-back of every bin of
  four lanes takes 2 ms of the ``readback`` run.
- In the ``workload`` run all four lanes close in the same cycle, so the lane
  served last waits for three passes. Its latency of 5,837 cycles is the
  worst case of the plan (6,024 at most in the schedule).
- Case ``bench_corners`` runs on all four lanes, so lanes 2 and 3 and the
  east bus also carry the range edges. Lane 2 raises its alarm and lane 3
  averages with ``AVG_SHIFT`` 3, which the four-lane mutant draw needed
  (mutants 101 and 14 below).
- The generators refuse a case in which two lanes share a block, a result or
  their codes. The workload and read-back cases already had four different
  lanes and come out unchanged, and lanes 0 and 1 of ``bench_corners`` too.
- The ``margin`` run fails when a file of case ``floor`` is missing, which
  was a known miss.
- The ``readback`` run times a read-back behind the other lanes' passes,
  which backs the coverage exclusion of ``rb_free`` (section Coverage).
- The ``mbist`` run checks that no lane reports idle late in BIST and that
  every lane decides a block after BIST (mutants 94 and 105 below).

Each new check, and the swap of two lanes, was seen to fail once. The bench
copies and the RTL copy were built in the build folder the way sign-off
builds the bench, and were not kept.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Bad input
     - Run
     - First errors
   * - bench copy in which lanes 1 and 2 are fed each other's samples
     - ``workload``
     - ``lane 1: MARGIN 017e0f5e after decision 1, expected margin 3930 bin 377``, 18 errors
   * - bench copy that judges lane 0 by lane 3's codes and lane 3 by lane 0's
     - ``workload``
     - ``lane 3 block 0: codes atten 63 step 15, expected 63 12``, 14 errors
   * - ``tests/cases/floor/`` moved away
     - ``margin``
     - ``case floor lane 0 is missing``
   * - ``tests/cases/floor/regs.txt`` moved away
     - ``margin``
     - ``no floor/regs.txt``, then wrong margins
   * - RTL copy whose arbiter grants read-backs ahead of passes
     - ``readback``
     - ``read-back behind the passes: served before lane 2 decided`` (after 560 cycles)
   * - mutant 94, lane 3's BIST ends early
     - ``mbist``
     - ``every lane still under test late in BIST: 008 reads 00000908``
   * - mutant 105, lane 2 keeps A_BIST_EN after BIST
     - ``mbist``
     - ``lane 2 block 0: codes atten 58 step 3, expected 58 12``
   * - mutant 101, lane 2 never raises its alarm
     - ``margin``
     - ``lane 2: IRQ_STATUS 00000000 after a margin of -1571 with ALARM_LEVEL 768``
   * - mutant 14, a bit of lane 3's aligned old S_xx stuck
     - ``margin``
     - ``lane 3 bin 62: read back 00119998029a324b26634dd2, expected 001105b8029a324b26634dd2``

S_xy format of release 2.1
--------------------------

Release 2.1 stores the S_xy exponent 24 above the value's own, so that an
average keeps 24 bits of fraction. The existing cases decide exactly as
before, because their judged bins are strong, and only their read-back words
change. On the RTL of release 2.0 the bench therefore failed only on read-back
words, never on a margin or a code. We added two cases that need the
fraction, both from real samples through capture, FFT and averager, with
``AVG_SHIFT`` 7, ``NOM_GAIN`` 183 (F = 120, G = 90.3 dB from the reset
attenuation) and ``POWER_FLOOR`` 2^17, so only rated bins are judged. In
every block the reference is the same block of noise within 1 LSB, and the
residual is one 1 LSB sample near the window's edge after a silent first
block (``tests/cases/README.rst`` explains why). The weak bins then sit near
minus one with S_xy of about 30 and S_xx of 2^19.7 to 2^19.9.

The release 2.0 figures come from the model with ``SXY_BIAS`` = 0, and the
ideal is the margin of the block products averaged exactly in floating point.

=================================  ============  ==============  ==========
Block                              New           Release 2.0     Ideal
=================================  ============  ==============  ==========
``sxy_fraction`` 1 (bin 211)       -18.590 dB    -19.074 dB      -18.583 dB
``sxy_fraction`` 2                 -21.652 dB    -24.527 dB      -21.655 dB
``sxy_fraction`` 3 (bin 494)       -20.441 dB    -15.691 dB      -20.431 dB
``sxy_fraction`` 4 (bin 46)        -14.793 dB    -16.973 dB      -14.780 dB
``sxy_decision`` 1, step code      -19.391, 13   -17.840, 12     -19.395 dB
``sxy_decision`` 2, atten, step    -19.984,      -24.793,        -19.985 dB
                                   55, 13        59, 15
=================================  ============  ==============  ==========

In ``sxy_decision`` ``MARGIN_HIGH`` is -3 dB, so the 0 dB margin of the
silent first block releases the attenuation from 63 to 55, and
``MARGIN_LOW`` is -24 dB. In block 2 the old format reads the margin
0.8 dB below ``MARGIN_LOW`` and attacks, where the new one stays 4.0 dB
above it. The step codes already differ in block 1.

We built the sign-off bench the way sign-off does, with the 29 RTL files taken
from commit 5ebce9a into the build folder, and ran every run. The runs
``idle``, ``regs``, ``resets``, ``overrun`` and ``mbist`` pass. ``workload``,
``one_lane``, ``lanes03``, ``enable`` and ``readback`` fail on read-back words
only (the exponent field is 24 lower). ``margin`` fails with 65 errors, 16 of
them on margins and codes, all in the new cases, with exactly the values that
the model predicts for the old format:

.. code-block:: text

   ERROR lane 0: MARGIN 00d3eced after decision 2, expected margin -4759 bin 211
   ERROR lane 3 block 1: codes atten 55 step 12, expected 55 13
   ERROR lane 3: MARGIN 01edee29 after decision 2, expected margin -4964 bin 493
   ERROR lane 0: MARGIN 01cce779 after decision 3, expected margin -5543 bin 57
   ERROR lane 3 block 2: codes atten 59 step 15, expected 55 13
   ERROR lane 0: MARGIN 01eef04f after decision 4, expected margin -5233 bin 494
   ERROR lane 3 block 3: codes atten 59 step 13, expected 55 14
   ERROR lane 0: MARGIN 002eef07 after decision 5, expected margin -3787 bin 46
   ERROR lane 3 block 4: codes atten 59 step 14, expected 55 11
   ERROR lane 0 bin 46: read back 000e709503fffffc9ffffffc, expected 000e709506269587dd63e175

The last line shows the old S_xy of bin 46 as the integers -1 and -4 at
exponent 0 (with the fraction of the new word it is -29.6 - 5.2 j).

The directed words of the unit vectors now give their S_xy field as the
value's exponent plus 24, so that each keeps its case (exactly minus one,
N = 0, a given alignment distance, the rounding carries), which the
generators check. Three evaluator passes were added at the ends of the
biased field: S_xy fields 0 and 63 with delta from -127 to +98, and S_xx of
2^17 to 2^18 at F = 120 with every S_xy below 2^4. The evaluator unit bench
fails all three with the evaluator of release 2.0 (22,478 errors).

Averager vectors at the ends of the S_xy exponent
-------------------------------------------------

The averager's unit bench (``make unit-test``) compares every S_xx and S_xy
word of a block with the model, bit for bit. Its blocks 7 to 12 cover the
two averager cases of the S_xy format review (design review 44 and 45),
which the model's self-test ``sxy_update_ends_of_the_exponent`` checks as
well. Their buffers are written bin by bin. In bins 1, 4, ..., 508 the
generator sets X[k - 1] and X[k] so that the window gives a chosen Wx and
Wy, and leaves X[k + 1] at 0. The bins in between are compared too, with
whatever their neighbours give them.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Block
     - Exponents, ``AVG_SHIFT``
     - Chosen bins
   * - 7
     - 0 and 0, load
     - C.re, C.im or both (in turn) from -2^31 + 1 to -2^31 + 3, which load
       -2^28 at field 27
   * - 8
     - 0 and 0, 3
     - the buffers of block 7 on its own new words. Each -2^28 part averages
       to -2^36, and the word ends at -2^27 at field 28.
   * - 9
     - 13 and 13, 7
     - the same buffers on words that hold -2^28 in the same parts at field
       53, ending at -2^27 at field 54
   * - 10
     - 13 and 13, 7
     - full-scale windows (new words at fields 55 and 56) on old words at
       fields 0 to 20, so the old word is shifted by 36 to 56
   * - 11
     - 0 and 0, 0
     - C below 16 (new words at field 0, mantissas up to 15 x 2^24) on old
       words at fields 36 to 63, so the new word is shifted by 36 to 63
   * - 12
     - 0 and 0, 7
     - the buffers of block 11 on other old words at fields 36 to 63

A C with both parts in the carry range exists only as -(2^31 - 2)(1 + j),
because 2^30 - 1 has no prime factor of the form 4n + 1, so the bins that
carry in both parts have Wx on an axis. The generator checks that every
carry ends as listed and that the shifts cover 36 to 56 and 36 to 63. Half
of the old words of blocks 10 to 12 hold 2^28 - 1 or -2^28 in both parts.
The shift settings of blocks 10 and 11 are the ones at which a shifted word
that wrongly keeps a 1 changes the result: at 0 the result is the aligned
new word alone, and at 7 the stray 1 of an old word is not rounded away.
Block 12 repeats block 11 at 7. The averager's bench now takes 0.43 s for
its 13 blocks instead of 0.33 s for 7.

Each new block was seen to fail on a bad RTL. Four edits of the averager
were simulated one at a time, on copies of its files in the build folder
with the bench's file list pointing at them, and none was kept. Blocks 0 to
6 pass with the first three, so before these vectors the bench caught only
the shifter that wraps.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Edit
     - Failing blocks (words)
     - First error
   * - normaliser forms the magnitude of a negative value without the carry
       into its top bit, so -2^36 reads as 0
     - 8 (176), 9 (170)
     - ``block 8 bin 1: sxx 19de16a6 sxy 6800000016ae7b1c, expected
       19de16a6 730000001dab9ec7``
   * - clamp compares only the low 29 bits of the rounded mantissa, so
       -2^28 becomes 2^28 - 1
     - 7, 8 and 9 (176 each)
     - ``block 7 bin 1: sxx 19de16a6 sxy 6dfffffffb573d8e, expected
       19de16a6 6e0000001b573d8e``
   * - alignment shift capped at 36
     - 9 (51), 10 (200), 11 (176)
     - ``block 9 bin 2: sxx 757377ee sxy b20000775b571880, expected
       757377ee b20000773b571880``
   * - alignment shift taken modulo 32
     - 4 (151), 6 (3), 9 (142), 10 (341), 11 (263), 12 (201)
     - ``block 4 bin 2: sxx 7df3ce90 sxy a99f06dd3b8c6252, expected
       7df3ce90 a9d979601b80f900``

In block 8 bin 1 the model's word is (-2^27, -39,084,345) at field 28.
Without the carry the real part's magnitude reads as 0, so the normaliser
takes the exponent from the imaginary part alone (field 26) and the real
part is lost. The clamp edit loads 2^28 - 1 in place of -2^28. With the cap
a word shifted by 37 or more keeps a 1 where the model leaves 0. Block 10
bin 4 is one unit off in its imaginary part, and block 11 bin 4 should be 0
and is 2^27 at field 2:

.. code-block:: text

   block 10 bin 4: sxx 713c3337 sxy c6d1005c7cf62714, expected 713c3337 c6d1005c7cf62713
   block 10: FAIL, 200 words differ
   block 11 bin 4: sxx 00000001 sxy 0800000008000000, expected 00000001 0000000000000000
   block 11: FAIL, 176 words differ

Block 12 fails only with the shifter that wraps:

.. code-block:: text

   block 12 bin 1: sxx 00000001 sxy 90e7f8e78ef85f1a, expected 00000001 90e7d0e78ef9bf1a
   block 12: FAIL, 201 words differ

Alarm of the load block
-----------------------

Release 2.3 drops the margin alarm of the load block's decision, and the
next decision alarms as before (interface, section Lane enable). The model
knows the rule (``lane_alarm``), and its self-test
``load_block_raises_no_alarm`` checks a load block below ``ALARM_LEVEL``
without an alarm, the update after it with one, and a load block with no
qualifying bin followed by an alarm. It fails with ``--break load_alarm``,
which takes the rule out. The generated cases change only in the alarm notes
of their ``info.txt``, because ``.exp`` lines carry no alarm. The bench
derives the alarm from the margin and its own mark of the load block
(section How the bench works), so every decision of every run checks the
rule.

The interface lists where the rule meets other requests. Each case has a
test in the top-level bench, in the lane unit bench (``tb/unit/lsm_lane_tb.sv``,
whose evaluator is modelled, so it sets every margin and can answer with no
qualifying bin), or in both:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Case
     - Top-level run
     - Lane unit bench scenario
   * - load block, then an update below ``ALARM_LEVEL``
     - every run, ``load_alarm`` on four lanes
     - alarm dropped on the load block, raised on the next
   * - lane disabled during its load block and enabled again
     - ``load_alarm``, lane 0 in its second round
     - lane disabled in its load block and enabled again
   * - load block with no qualifying bin
     - none
     - load block with no qualifying bin, then an alarm
   * - load block whose pass is discarded
     - none
     - discarded load pass
   * - block dropped by an overrun after the load block
     - ``overrun``
     - block dropped by an overrun after the load block
   * - BIST between two enables
     - ``enable`` (lane 0, grids C and D), ``regs`` (its BIST part)
     - BIST between enables
   * - core reset
     - ``resets``
     - core reset in the FFT of an update block

The lane unit bench models the rule apart from the design. A pass takes the
load when it is the first to start the averager since the lane's enable was
low or the lane was reset, and the bench then expects ``st_alarm`` within
12 cycles of a deciding result below ``ALARM_LEVEL``, and never otherwise.
Each new scenario ends with a load block and an update, both below
``ALARM_LEVEL``, and counts one dropped alarm and one raised. The bench also
asserts the design's own argument: the averager's ``loaded`` output, which
the gain controller takes as the name of the block whose result it has, must
not move from the cycle in which the result reaches the
gain controller to the edge that writes the alarm's status register, three
edges later. The bench now has 19 scenarios and takes about 11 s in the
four-state simulator (``make unit-test``).

Each new check was seen to fail once, on copies in the build folder that
were not kept:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - First error
   * - model with ``--break load_alarm``
     - ``FAIL load_block_raises_no_alarm``
   * - lane unit bench on the lane of release 2.2 (``load_q`` in place of
       ``loaded``), six scenarios fail
     - ``alarm without a result below ALARM_LEVEL, on the load block``
   * - averager copy whose ``loaded`` follows the live ``load`` input
     - ``averager's load setting moved between a result and its alarm status``
       (scenario disable after a result), then the alarm errors
   * - register file copy whose ``irq`` is high whenever an event is enabled,
       run ``load_alarm``
     - ``lane 2: alarm 0 and enabled, irq 1``
   * - the RTL of release 2.2, every run
     - ``lane 0: IRQ_STATUS 00000001 after a margin of -5200 with
       ALARM_LEVEL -2902 on the load block`` (run ``load_alarm``, 8 errors)

On the RTL of release 2.2 every run but ``idle`` fails, each on a load block
or on the ``ID`` of 0x4C534D02, and on the present RTL every run passes.
``runs/load-alarm.rst`` records the commands, the failing lines and the
run-by-run comparison.

Enable sweep
------------

Release 2.4 fixes the first sample of a block after an enable (interface,
section Lane enable). A ``LANE_EN`` write acts at edge E, the fifth ``clk``
edge after the ``hclk`` edge at which the bridge raises its request. The
first block then starts with the first valid sample in the cycle that begins
at edge E or later, and nothing captured before a disable is written after
it. Releases 2.2 and 2.3 wrote a sample held in the input register while the
lane's clock was stopped, or the sample of the cycle before edge E while the
clock still ran, as sample 0 of the first block (run record "First sample
after an enable"). The ``enable_sweep`` run moves the disable and the enable
after it over every cycle of one sample spacing on all four lanes, and over
the cycles around a result.

Where the writes fall
~~~~~~~~~~~~~~~~~~~~~

Samples come every 8 cycles, the shortest spacing allowed, so eight offsets
make up one spacing. The bench places each write from its own bus timing.
It drives the address from ``hclk`` edge S, the bridge takes it at S + 1
and raises the request at S + 3, the second edge of the data phase, and edge
E is the fifth ``clk`` edge after that. A ``clk`` edge at the same instant
as S + 3 would not count. The bench holds the bus for both writes and starts
each at least 6 ``hclk`` cycles after the last transfer ended, so the
previous handshake has finished. It picks the edge S whose edge E falls
where it wants, preferring a request in a given quarter of the ``clk``
period, and a run in which the requests did not meet all four quarters
fails.

Each lane's samples lie on its own grid. At disable t (1 to 8) lane i's
last sample entered its input register (t + 2i) mod 8 cycles before edge E,
and after enable t its first sample lies in the cycle that begins
(3t + 1 - 2i) mod 8 cycles after edge E. One write thus meets four offsets, and
each lane meets all eight at a disable and at an enable. Offset 0 at a
disable is the sample still in the input register at edge E, and offset 7
the sample in the cycle that begins at edge E. Offset 0 at an enable is a
sample in the cycle that begins at edge E, which must be the first, and
offset 7 one in the cycle before, which must not be taken.

=======  ===============  ==================  ==============================
Write    Request (clk     Disable offsets,    Enable offsets, lanes 0 to 3
         period)          lanes 0 to 3
=======  ===============  ==================  ==============================
0        0.03                                 0, 6, 4, 2
1        0.30, 0.84       1, 3, 5, 7          4, 2, 0, 6
2        0.54, 0.09       2, 4, 6, 0          7 (r), 5, 3, 1 (r)
3        0.79, 0.31       3, 5, 7, 1          2, 0, 6 (r), 4 (r)
4        0.01, 0.73       4, 6, 0, 2          5, 3, 1 (r), 7 (r)
5        0.33, 0.87       5, 7, 1, 3          0, 6, 4, 2 (r)
6        0.57, 0.12       6, 0, 2, 4          3, 1, 7 (r), 5 (r)
7        0.82, 0.34       7, 1, 3, 5          6, 4, 2, 0
8        0.24, 0.55       0, 2, 4, 6          1 (r), 7 (r), 5, 3
=======  ===============  ==================  ==============================

The request column gives where the request's ``hclk`` edge falls after the
last ``clk`` edge, for the disable and then the enable. An (r) marks a lane
whose clock still runs at the enable because its discarded pass is under
way, and the other lanes are idle with their clock stopped. Each lane meets
offset 7, a valid sample in the cycle before edge E, once with its clock
running (lane 0 at enable 2, lane 3 at 4, lane 2 at 6 and lane 1 at 8), and
the run fails if the ``STATUS`` read after the disable does not show that
lane busy. The enable's edge E comes 94 to 166 cycles after the disable's
(run ``bench30``).

The blocks
~~~~~~~~~~

Case ``bench_sweep`` gives every lane nine load blocks (A0 to A8), eight
update blocks (B0 to B7) and filler samples. Filler runs from 8 samples
before each disable up to the enable, and load block At starts with the
first sample from edge E on, so a stale sample, a sample taken one cycle
early or a missed first sample each changes the block. The generator shows
with the model that each of them changes the decision of every load block
in margin or worst bin, and refuses the case otherwise. ``info.txt`` gives
those margins. ``MARGIN_LOW`` lies below every margin and ``MARGIN_HIGH``
and ``ALARM_LEVEL`` at 0x7FFF, so the attenuation stays at 63, every update
raises the alarm and no load does. Every expected line then holds whichever
updates are discarded, and each update's step code differs from its load
block's by at least 2.

Update block Bt starts late enough to close after every result of At, on a
grid that puts the lane served first 2 cycles ahead of the next, and that
lane 2 cycles ahead of the one after it. The lane that asks first alone is
served at once, and round robin takes the others in turn. Round 1 serves
lanes 0 to 3, and the later rounds start from lane 1, 0, 0, 0, 0, 3 and 2
(disables 2 to 8). Disable 1 comes after all four results of B0, and their
times place the later disables. Disable t of 2 to 8 aims edge E at t - 7
cycles from the ``code_valid`` of the lane in place 1, 1, 1, 2, 1, 3 and 1 of
its round (lanes 2, 1, 1, 2, 1, 2 and 3). The lanes served before it have
decided, the lane itself may decide or not, and the lanes after it still run
their passes, which the disable discards. A ``STATUS`` read between the
disable and the enable checks that the lanes after it are busy.

Lanes sit at different depths of the two spectrum buses, so a pass's
``code_valid`` comes a cycle or two earlier or later depending on the lanes
involved. The aim uses the times of round 1, in which lane 0 was served
first, and lands 4 cycles before to 3 after the ``code_valid`` (run
``bench30``: -3, -4, -3, -2, -1, -1 and +3 for disables 2 to 8). The
targeted lane is never lane 0, so the lane before it is always one whose
pass followed it in round 1.

Checks
~~~~~~

- Every load block's codes, latency, ``MARGIN``, ``GAIN`` and ``DECISIONS``
  against the model, with no alarm.
- After each disable, once every pass is back, ``DECISIONS`` equal to the
  ``code_valid`` pulses seen, ``MARGIN`` holding the last decided result,
  ``IRQ_STATUS`` clear of alarms and overruns (each decided update's alarm
  was read and cleared).
- The codes between decisions, as in every run, so a discarded result that
  changed a code fails.
- Over disables 2 to 8, each result taken whole or not at all, and decided
  exactly when edge E comes at most 1 cycle before its ``code_valid``
  (interface, section Where requests meet). A decided result is judged by
  its own ``code_valid``. A discarded one has none, and is judged by the
  ``code_valid`` of the lane served before it plus the gap of round 1
  between the same lanes. The sweep must see both outcomes.
- Every lane meets a valid sample in the cycle before edge E at an enable
  with its clock running.
- Three read-back bins a lane after A8.

The run covers these rows of the interface's table of where requests meet:
disable with a valid sample in the cycle before edge E and in the cycle
that begins at it, enable while ``can_valid`` is 1, disable and enable
within one block period with the clock stopped and running between, lane
disabled and enabled again before its discarded pass returns, lane disabled
after the result reached the gain controller, and disable between a result
and its alarm.

It simulates 1,112 us (144,593 cycles), 71 us more than before because the
update blocks wait for the latency limit of 7,000 cycles instead of 6,024.
The capture unit bench has two directed cases of the same behaviour: an
enable in the cycle after a valid sample with the clock running, and a
clock stopped on a valid sample after a disable. Each block must hold
exactly the samples sent after the enable.

Twelve runs
~~~~~~~~~~~

Sign-off allows twelve runs, so the ``mbist`` run was folded into ``regs``,
which now ends with both resets and the former run's BIST checks. Both judge
the register file and BIST through the bus, ``regs`` already used BIST as
the source of its W1S and W1C checks, and together they simulate 374 us.
Every check of both stays. The ``enable``, ``workload``, ``one_lane`` and
``idle`` runs are as before.

On release 2.3
~~~~~~~~~~~~~~

On the RTL of release 2.3 the sweep fails with 78 errors and every other run
passes. The first failing lines are load blocks that decide exactly as the
model gives for the block with a filler sample first:

.. code-block:: text

   ERROR lane 3: MARGIN 008aeec7 after decision 3, expected margin -4490 bin 138 (enable 1, first sample 5 cycles after edge E, clock stopped)
   ERROR lane 1: MARGIN 00b3e6a7 after decision 5, expected margin -6063 bin 179 (enable 3, first sample 7 cycles after edge E, clock stopped)
   ERROR lane 1: MARGIN 0008f173 after decision 9, expected margin -3608 bin 8 (enable 5, first sample 5 cycles after edge E, clock stopped)
   ERROR lane 3: MARGIN 0160f21a after decision 10, expected margin -3483 bin 352 (enable 7, first sample 7 cycles after edge E, clock running)

Lane 3 at enable 1 and lane 1 at enable 5 were disabled with a sample in the
cycle that begins at edge E (offset 7), which the input register kept once
the clock stopped. Lane 1 at enable 3 kept a sample when its clock stopped
after its discarded result. Lane 3 at enable 7 ran its clock through the
enable and took the sample of the cycle before edge E. A lane that took a
stale sample stays one sample out of step, so the other errors are these
blocks' codes and ``GAIN`` or follow from them. With the patch of release
2.4 every run passes. The run record gives the whole comparison.

Results
-------

Results of the sign-off bench (Verilator) on the four-lane RTL, run
``bench-l4`` (``signoff run signoff/lsm.toml --only design,bench -j 4``).
The bench check took 24 s with its build, of which the eleven runs took
7.3 s, against the 40 s that ``design.json`` allows. The same eleven runs pass
in the four-state simulator, with the same figures, when the bench's two files
follow the kit's models and the RTL (``tb/checks/lsm_models.f`` and
``tb/checks/lsm_rtl.f``) with ``+test=NAME +period_ns=7.692``.
With the cases of release 2.1 (run ``signoff-bench``) the check takes 30 s
with its build, and the eleven runs 9.8 s, of which ``margin`` takes 1.6 s
for 1,290 us simulated. Under the mutant and coverage run the same check
took 54 s, since the other groups build at the same time. The four-state
simulator was not rerun for release 2.1.

With the ID register of release 2.2 (run ``signoff-fn``, commit c2da852,
sign-off's bench, coverage and mutants groups at four threads on a shared
machine) every run passes with the same figures. The check took 98 s with
its build, the eleven runs 10.7 s, and the longest run, ``margin``, 2.3 s of
the 40 s allowed.

The RTL freeze of release 2.3 (commit 79638c4) drops the alarm in the gain
controller's alarm register rather than in the lane control, with the same
port behaviour. On it, CI's source groups (run ci-r23, commit b9f25de) pass
the bench with all twelve runs (12.3 s of simulation, 51 s with the build),
99.61% of lines and 99.46% of branches, and the same mutant figures and
survivors as below.

With the first RTL of release 2.3 (run ``signoff-fn-r23``, commit 073226c,
the same three groups at four threads) the eleven runs give the same
figures, and the new run ``load_alarm`` passes as in the last row. The check
took 102 s with its build, the twelve runs 12.2 s, and the longest run,
``enable``, 2.7 s of the 40 s allowed. After the bench's shared steps were
gathered into tasks, sign-off's bench group alone passed again in 37 s with
its build.

Release 2.4 adds the ``enable_sweep`` run and folds ``mbist`` into ``regs``
(section Enable sweep). With the patch of release 2.4 applied to the RTL and
to the bench's ``ID`` (run ``bench24``, sign-off's design, bench, coverage and
mutants groups at four threads on a shared machine) all twelve runs pass
with the figures below. The check took 79 s with its build, beside the other
groups, and the twelve runs 9.7 s, of which ``readback`` took 2.2 s,
``enable`` 1.5 s and ``enable_sweep`` 1.3 s, of the 40 s allowed. The
figures of the other runs did not move. ``enable_sweep`` and ``regs`` also
pass in the four-state simulator, with the same figures.

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 18 18

   * - Run
     - Result
     - Simulated
     - lane_msps
     - latency_cycles
   * - ``workload``
     - pass
     - 343 us
     - 9.1432
     - 5,837
   * - ``one_lane``
     - pass
     - 326 us
     - 9.1432
     - 4,234
   * - ``lanes03``
     - pass
     - 329 us
     - 9.1432
     - 4,769
   * - ``idle``
     - pass
     - 76 us
     - 
     - 
   * - ``margin``
     - pass
     - 1,290 us
     - 10.8338
     - 5,837
   * - ``enable``
     - pass
     - 1,545 us
     - 9.1432
     - 4,768
   * - ``regs``
     - pass
     - 374 us
     - 
     - 
   * - ``resets``
     - pass
     - 354 us
     - 9.1432
     - 4,769
   * - ``overrun``
     - pass
     - 243 us
     - 9.1432
     - 4,234
   * - ``enable_sweep``
     - pass
     - 1,041 us
     - 10.9876
     - 5,835
   * - ``readback``
     - pass
     - 2,035 us
     - 9.1432
     - 5,837
   * - ``load_alarm``
     - pass
     - 884 us
     - 9.1432
     - 5,837

With the timing windows of section Timing windows (run ``bench30``,
``signoff run signoff/lsm.toml --only bench,coverage,mutants -j 4`` at commit
e20a4f1, on a shared machine) all twelve runs pass in sign-off's bench, and
in the four-state simulator with the same figures. The twelve runs took
13.2 s of the 40 s allowed (9.7 s before), and the bench check 114 s with
its build, beside the other groups. An earlier run at commit f922658 took
11.2 s, so about 2 s of the figure is the machine's load. The runs
``workload``, ``one_lane``, ``lanes03`` and ``idle`` give the same transfers,
decisions and figures as before.

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 18 14

   * - Run
     - Simulated
     - lane_msps
     - latency_cycles
     - Time
   * - ``workload``
     - 343 us
     - 9.1432
     - 5,837
     - 0.42 s
   * - ``one_lane``
     - 325 us
     - 9.1432
     - 4,234
     - 0.35 s
   * - ``lanes03``
     - 329 us
     - 9.1432
     - 4,769
     - 0.48 s
   * - ``idle``
     - 76 us
     -
     -
     - 0.11 s
   * - ``margin``
     - 1,290 us
     - 10.8338
     - 5,837
     - 1.61 s
   * - ``enable``
     - 1,545 us
     - 9.1432
     - 4,768
     - 2.05 s
   * - ``regs``
     - 374 us
     -
     -
     - 0.60 s
   * - ``resets``
     - 355 us
     - 9.1432
     - 4,769
     - 0.43 s
   * - ``overrun``
     - 243 us
     - 9.1432
     - 4,234
     - 0.40 s
   * - ``enable_sweep``
     - 1,112 us
     - 9.4643
     - 5,835
     - 1.75 s
   * - ``readback``
     - 2,035 us
     - 9.1432
     - 5,837
     - 2.19 s
   * - ``load_alarm``
     - 885 us
     - 9.1432
     - 5,837
     - 3.13 s

The sweep's rate figure fell from 10.9876 because its update blocks now
wait for the latency limit before they start. BIST took 10,261 cycles from
the start write in the core to ``irq``. The start write begins 6 ``hclk``
cycles after the last transfer, so the bench knows the ``clk`` edge that
takes it.

With the three BIST runs in a row added to ``regs`` (run ``bench36``,
``signoff run signoff/lsm.toml --only design,bench -j 4``) all twelve runs
pass. ``regs`` simulates 748 us instead of 374 us and took 0.94 s, and the
twelve runs took 9.5 s together, against 8.8 s for the same command on the
same machine just before the change (run ``bench36-base``). The other runs
gave the same transfers, decisions and figures. The three runs took 10,261
to 10,263 cycles from the start write in the core to ``irq``, and ``regs``
passes in the four-state simulator too.

The goal of 64/7 = 9.142857 MS/s is met at the 7.692 ns period with 512
samples in 7,280 cycles. The margin run feeds one sample every 12 cycles,
which is why it shows a higher rate. With four lanes closing together the
longest latency is 5,837 cycles, 187 below the schedule's 6,024 and 1,163
below the 7,000 that the requirements allow. Two lanes closing together
(``lanes03``, ``resets``) give 4,769 cycles and one lane alone 4,234, so each
pass that a lane waits for costs about 534 cycles.

The two-lane bench on the two-lane RTL took 17 s for all eleven runs and gave
4,766 cycles for its workload.

Known misses and limits
-----------------------

The core reset reaches the fabric side of the bridge through a synchronizer,
so a transfer whose data phase ends within two ``hclk`` cycles of the reset's
assertion may still end OKAY. The interface states this window, and the
``resets`` sweep allows exactly two ``hclk`` cycles.

These misses are still open, each for the reason given:

- A failing BIST. The bench drives the ports only and cannot inject a memory
  fault.
- A status event in the same core cycle as its W1C write. The interface gives
  the core cycle of a write but not that of an event, so no write can be aimed
  at one.
- The scan ports, which stay at 0. ``make scan-sim`` shifts the chains of the
  netlist.
- The exact durations of the FFT and the averager. The specification gives
  them only as bounds, so the bench checks the latency between them.
- Lanes at or above ``LANES``. With four lanes there are none, and the checks
  of unmapped lane blocks and of zeros read back from such lanes act only in
  a two-lane build.
- The evaluator's alignment cap (delta above 63), which only the evaluator's
  unit vectors reach.
- A load block whose pass is discarded. A disable must land inside the load
  block's own pass, which the interface does not time, and the lane unit
  bench covers it (section Alarm of the load block).
- The cycle that a part's synchronizer can add to edge E when the request's
  ``hclk`` edge comes close to a ``clk`` edge. A simulation without delays
  always gives the fifth edge.
- A discarded result near ``code_valid`` is judged against a predicted
  ``code_valid``, and the enable sweep needs lanes whose updates close 2
  cycles apart to ask for the evaluator in that order (section Timing
  windows). These are the bench's only assumptions beyond the interface and
  the specification.
- The absence of an alarm is read once, after ``MARGIN``, ``GAIN`` and
  ``DECISIONS`` show the decision. An alarm raised later than that read shows
  only at the lane's next decision or at a run's final ``IRQ_STATUS`` check,
  and is missed if that next decision should alarm anyway.
- The ``enable`` run keeps lane 1's ``ALARM_LEVEL`` from its case, where
  every margin of lane 1 lies above it, so that the run keeps its timing.

These are closed:

- The ``irq`` delay is checked to the interface's 4 ``hclk`` cycles (it was
  5 to 6 cycles after the W1C write ended).
- The order check no longer assumes that lanes closing together ask in the
  same cycle (section How the bench works).
- Run ``load_alarm`` has a load block without a qualifying bin (lane 3 in its
  second round), after which the next block must update and alarm.
- Every lane of the enable sweep meets a running clock with a sample in the
  cycle before edge E (it was lane 3 alone).
- Until the bench moved to four lanes the margin run treated its floor case
  as optional. A missing ``.smp``, ``.exp`` or ``regs.txt`` now fails the
  run (section Four lanes).

A disable can let a lane's clock gate close in the cycle after a valid
sample. The capture's input register of releases 2.2 and 2.3 then keeps
that sample while the gate is shut, and the next enable writes it as the
first sample of the new block, which closes one sample early. A copy of the
``enable`` run with one more register write before grid A met it in grid B
(lane 0's block C0 decided -5333 instead of -5119). Release 2.4 fixes it,
and the ``enable_sweep`` run checks the first sample after an enable at
every offset (section Enable sweep). The ``enable`` run keeps its timing.

The reference model stops where the RTL does not: an S_xx of 0 updated with
P = 1 at an averaging shift of 2 or more rounds to a mantissa of 0, which the
model's normaliser rejects, while the RTL writes the word 0. The averager's
new vectors avoid that input, and a lane stream with a silent bin at load and
a one-LSB reference after it would stop the vector generators. The model is
not yet changed for it.

Checks on the layout
--------------------

Some review findings can only be shown on a layout with a clock tree. Each
backend stage writes the advance of every macro clock against its lane's
registers (0.9 to 1.2 ns at the slow corner, review 11) and the offset of
every port register from the mean register arrival (within 300 ps, review
16), since the 3.5 ns output budget counts from that mean. On the frozen
outline (run signoff-l2-frozen) the advance is 0.943 to 1.157 ns and the
largest offset 0.123 ns. Sign-off's slack group covers hold at every macro
input at the three corners.

``make scan-sim`` shifts every chain of the final netlist and asserts that
no macro is enabled on any shift cycle (review 8). On the frozen outline it
passes with 20 chains and 10,020 macro samples.

The spare cells of release 2.2 (specification, section Spare cells) have
checks of their own. The floorplan check on the placed layout holds a group
at each grid place, each group complete, tied low by its own tie cells and
fixed, and every logic cell within 220 um of a group. The spare check
(``make spare-check``) adds, on the final layout, the flags that keep repair
off the spares and the four revision tie cells, and writes the spare list and
the group table of the integration notes. The scan check holds every spare
flip-flop off the chains with its scan pins on its group's ties, and no
flip-flop plain. ``make spare-bad-inputs`` takes lane 1's first group out of
the placed and the final layout, and both checks then fail (no group at its
grid place, and 415 cells beyond the reach). ``make scan-bad-inputs`` renames
a chain flip-flop as a spare, and the scan check fails (the spare is on chain
9). The ``ID`` value is checked by the register unit bench and by the
top-level bench's reset runs, and the register bench fails when a metal
revision bit is set (read 000 is 4c534d42, expected 4c534d02). No check
traces each revision tie cell through the read multiplexer to
``reg_rdata``. The spare check holds only that each drives a loaded net of
its own.

Coverage
--------

All runs together reach the figures below (sign-off coverage, Verilator).
The first column is the bench at commit a6f911a, the second adds case
``bench_corners`` and the order check, and the third also leaves out code
that no input can reach, each exclusion with its reason in ``signoff/lsm.toml``.
These three columns are the two-lane RTL. The last column is the four-lane
bench on the four-lane RTL (run ``cov-l4``, with the same exclusions).

==========  ==========  ============  =====================  =====================
Figure      Before      New tests     With exclusions        Four lanes
==========  ==========  ============  =====================  =====================
lines       98.57%      98.95%        99.61% (2068 of 2076)  99.61% (2046 of 2054)
branches    97.92%      98.37%        99.45% (1085 of 1091)  99.46% (1096 of 1102)
==========  ==========  ============  =====================  =====================

With the cases of release 2.1 (run ``signoff-mutants``) the figures stay at
99.61% of lines and 99.46% of branches, with the same six points uncovered.
The evaluator's alignment cap above 63 is among them, since only the unit
vectors (passes 16 and 17) reach a delta beyond it.

Run ``signoff-fn`` (commit c2da852, with the ID register of release 2.2)
gives the same 99.61% of lines (2046 of 2054) and 99.46% of branches (1096
of 1102), with the same six points uncovered. Sign-off gives no toggle
figure.

Run ``signoff-fn-r23`` (commit 073226c, release 2.3 with run ``load_alarm``)
gives 99.61% of lines (2046 of 2054) and 99.46% of branches (1096 of 1102)
again, against the bar of 90%, with the same six points uncovered. The new
line of the lane control is not among them. CI's run ci-r23 on the RTL
freeze (the term in the gain controller) gives the same figures.

Run ``bench24`` (the patch of release 2.4, with ``enable_sweep`` and
``mbist`` folded into ``regs``) gives 99.61% of lines (2048 of 2056) and
99.46% of branches (1096 of 1102), with the same six points uncovered. The
capture's two new lines are covered. A lane disabled in the one cycle
between its averager and its request is still not met, since the sweep's
disables come after every lane has asked for the evaluator.

Run ``bench30`` (the timing windows, commit e20a4f1) gives the same 99.61%
of lines (2048 of 2056) and 99.46% of branches (1096 of 1102), with the same
six points uncovered.

The exclusions are the unused codes of two state machines, the unused
entries of the twiddle table, the arbiter's RELEASE state and its read grant
that turns into a pass (a lane never holds both requests, and drops its
request before its beat or result arrives), d below -32768 (d never falls
below -30719), and a lane that finds its read-back beat still waiting when it
asks for a pass. Still
uncovered, though some input could reach them: the S_xy mantissa clamp (only
the averager's unit bench reaches it), a core reset in the one cycle in
which the bridge loads a transfer, a lane disabled in the one cycle between
its averager and its request, an alignment distance above 63, Q of 2^33, and
``test_mode``, which the bench holds at 0.

Every exclusion was checked again at four lanes. Only the last one rested on
the lane count. The others follow from one lane's own control, from the
arithmetic or from the code, and the arbiter's request drop holds all the
more, because with four lanes a beat of the outer lane passes one more port
register on its way to the evaluator, while a request still takes the same
registered wire.

The read-back exclusion needs the following argument at four lanes. A lane
issues its read-back only while it is idle (``rb_issue`` requires
``WORK_IDLE``), and the beat then waits for a grant, which the evaluator
gives only when no pass is asked for. Each other lane can be served at most
once while the beat waits, because a lane asks again only after a new block
has closed after its result and gone through the FFT and the averager, and
that takes longer than the whole wait. The wait is therefore at most one
pass of each of the three other lanes, 3 x 560 = 1,680 cycles in the
specification's schedule. The lane that issued the read-back cannot ask for a
pass before it has closed a block and run its FFT and averager, at least
5 x 512 + 1,024 = 3,584 memory cycles after the read. The beat has therefore
always left before the lane reaches ``WORK_REQ``, and ``rb_free`` is always 1
there. The argument holds while (``LANES`` - 1) x 560 stays below 3,584,
that is up to seven lanes. The readback run backs it: lane 0 asks as soon as
it has decided, while the three other lanes still wait for their passes, and
the bench requires the read-back to end after all three have decided and
within 3 x 560 + 200 cycles of the ask. It took 1,612 cycles.

Reset check
-----------

``make reset-check`` runs ``tb/checks/lsm_reset_check_tb.sv`` in the
four-state simulator. Both resets are held for 100 ns from power-up, then
released, and from the end of the 100 ns on no ``code_*``, ``ahb_hrdata``,
``ahb_hreadyout``, ``ahb_hresp`` or ``irq`` bit may be X or Z for 400 ``clk``
cycles. ``RESET_CHECK_NETLIST=FILE`` runs it on a netlist instead of the RTL.
It passes on the RTL and on the final netlist, and CI runs both.

The check watches every bit of every built lane. Its lane count comes from
the design under check: make gives it the flow's ``LANES`` for the RTL, which
it builds with that parameter, and the width of ``code_valid`` for a netlist.
At time 0 the check fails unless the design's ``code_*`` and ``can_*`` ports
have exactly that many lanes (seen failing on the final netlist with a count
of 2). Two bad inputs must fail, each a copy of the RTL:

==============================  ==============================================
Target                          Fault
==============================  ==============================================
``make reset-check-bad-input``  the gain controller's attenuation register has
                                no reset, so every lane's ``code_atten`` is X
``make reset-check-bad-lane3``  bit 0 of lane 3's ``code_atten`` is X at the
                                port (bit 18), every other bit as built
==============================  ==============================================

Both fail and print the unknown bits. A check that watched only lanes 0 and 1
passes the second, which is why the lane count is taken from the design.

The check first watched ``scan_out`` too. On the final netlist six chains end
on data registers without reset, so their ``scan_out`` bits are X after
reset, which is expected: those outputs carry nothing outside shift. The
check now leaves ``scan_out`` out, and the scan shift simulation covers it.

Mutants
-------

The mutant draw follows the RTL, and with four lanes by default sign-off
drew a new set, most of it in one lane or another. With the bench only
moved to ``LANES`` = 4 (commit 9e33030) it caught 28 of 30 over all modules
and 13 of 20 in control logic, 65% against the bar of 70%. Eight of the nine
survivors sat in lanes 2 and 3, which the two-lane bench had never given an
alarm, a nonzero ``AVG_SHIFT`` on lane 3, or any work after BIST. With the
new tests of section Four lanes (commit 13d6f26, run ``mut-l4``, 581 s at
four threads) it catches 29 of 30 over all modules (96.7%, the bar is 85%)
and 16 of 20 in control logic (80%). Three mutants of the draw were proved
equivalent and replaced.

The RTL of release 2.1 changed only two constants, and the draw did not
move: with the bench of release 2.1 (run ``signoff-mutants``, 573 s at four
threads) it catches the same 29 of 30 and 16 of 20, mutants 3, 18 and 95 are
again proved equivalent, and the same five survive. No mutant of the draw
sits on the two changed lines. Their constants are still checked, because
any change of the S_xy bias shows in every read-back word and in the margins
of the ``sxy_`` cases.

The ID register of release 2.2 adds a module of four tie cells
(``lsm_revision``) and moves the later lines of ``lsm_regs`` down by three.
The draw of run ``signoff-fn`` (commit c2da852, 623 s at four threads) is
the same 30 mutants, five of them in ``lsm_regs`` on their moved lines, and
none in the ID logic. It catches the same 29 of 30 (96.7%) and 16 of 20 in
control logic (80%), proves mutants 3, 18 and 95 equivalent again, and the
same five survive (25, 93, 100, 107 and 110). The ID value is checked by the
``regs`` run.

The first RTL of release 2.3 added the averager's ``loaded`` output and one
term in the lane control, which moved the lane control's later lines down by
one. The draw of run ``signoff-fn-r23`` (commit 073226c, 634 s at four threads)
is the same 30 mutants, mutant 100 now on line 298 of ``lsm_lane_ctrl``, and
none sits on the new lines. It catches the same 29 of 30 (96.7%, the bar is
85%) and 16 of 20 in control logic (80%, the bar is 70%), proves mutants 3,
18 and 95 equivalent again, and the same five survive (25, 93, 100, 107 and
110). Mutant 14 is now first caught by the ``load_alarm`` run, whose lane 3
also averages with stored S_xx words. The new term is still judged by every
decision, since the RTL of release 2.2, which lacks it, fails every run that
decides (section Alarm of the load block). The RTL freeze moved the term to
the gain controller and left the lane control as in release 2.2. CI's draw
on it (run ci-r23, commit b9f25de, 562 s at six threads) is again the same
30 mutants, mutant 100 back on line 297, none on the new term. It catches 29
of 30 and 16 of 20, proves 3, 18 and 95 equivalent, and the same five
survive.

With the patch of release 2.4 and the twelve runs of release 2.4 (run
``bench24``, 574 s at four threads) the draw is again the same 30 mutants,
none on the capture's new lines. It catches 29 of 30 (96.7%, the bar is 85%)
and 16 of 20 in control logic (80%, the bar is 70%), proves 3, 18 and 95
equivalent, and the same five survive (25, 93, 100, 107 and 110). Mutants 94
and 105, which the ``mbist`` run caught, are now caught by ``regs``.

With the timing windows (run ``bench30``, commit e20a4f1, 643 s at four
threads) the draw is again the same 30 mutants. It catches 29 of 30 (96.7%)
and 16 of 20 in control logic (80%), and the same five survive (25, 93, 100,
107 and 110), which need checks inside the design. The relaxed order check
lost no mutant.

==========  ==============================================  ================================  =========
Mutant      Change                                          Test                              Outcome
==========  ==============================================  ================================  =========
14          bit 22 of lane 3's aligned old S_xx stuck at    lane 3 of ``bench_corners`` with  caught
            1, which only matters when ``AVG_SHIFT`` is     ``AVG_SHIFT`` 3, read back
            not 0 (it is 0 on the workload's lane 3)
94 (ctrl)   lane 3's BIST end condition inverted, so its    no lane idle 9,500 cycles after   caught
            march stops early in the second background      the BIST start write
101 (ctrl)  lane 2's alarm compare stuck at 0               alarms of lane 2 in               caught
                                                            ``bench_corners``
105 (ctrl)  lane 2's A_BIST_EN left at 1 after BIST         a workload block on every lane    caught
                                                            after BIST
25          the test pin of lane 2's third load gate of     none in functional operation      survives
            the residual FFT inverted, so the gate is
            always open
93 (ctrl)   lane 3's FFT read enable at 1 in every cycle    none in functional operation      survives
            but an abort
100 (ctrl)  lane 3 issues a read-back in the cycle of a     none possible                     survives
            BIST start
107 (ctrl)  lane 1 reads buffer REF0 while capturing into   none in functional operation      survives
            it
110 (ctrl)  lane 2's S_xx wrapper holds A_BIST_REN at 1     none in functional operation      survives
==========  ==============================================  ================================  =========

The survivors change no output of ``lsm``, and none of them is hidden by an
output that the bench leaves unchecked. Each would need a check of the
following kind:

- 25. The third collection register is read only in the cycle after its
  load, when it still holds that word, so an always open gate changes only
  power. It needs an assertion that the gate's enable stays low outside the
  load, or a scan test of the test pin.
- 93, 107 and 110. A read enable without a read that anyone uses: the FFT's
  ``A_REN`` outside its read cycles, a read of the buffer being captured
  (the read word is never selected), and ``A_BIST_REN`` on BIST write cycles,
  whose read data reaches the BIST compare only after the pipeline has
  taken the real read. Each needs an assertion on the macro pins that a read
  enable comes only with a read that is used, or a power check of the read
  enables.
- 100. BIST starts only when every lane reports idle, and a lane with a
  read-back waiting does not, while the register file holds a read-back back
  during BIST. The two can only meet if the BIST start write reaches the
  register file within about three core cycles of the read-back write, and
  the bridge delivers one access every six or more ``hclk`` cycles. No test
  through the ports can catch it. The prover left it undecided.

These checks would have to look inside the design, which sign-off's design
check refuses in the sign-off bench (its item ``bench/inside``). They can go
into a bench of their own, for example an extra bench of sign-off, which
counts for the mutants but not at a release. Of the four survivors of
release 1.1, mutant 24 (a load gate's test pin) and mutant 98 (a read of the
capture set) are the same kind as 25 and 107 here. Mutants 32 and 101 of
that draw are not drawn at four lanes.

On the two-lane RTL of release 1.1 the draw caught 28 of 30 over all
modules and 18 of 20 in control logic (run signoff-l2-r11). The rest of this
section describes the draw of release 1.0.

Sign-off's mutant draw of release 1.0 caught 26 of 30 mutants over all
modules (86.7%, the bar is 85%) and 17 of 20 in control logic (85%, the bar
is 70%). At commit 6e71ed7 it was 23 of 30. The order check catches one cycle more per FFT pass
in lane 0 (lane 0 asks late and lane 1 is served first), the minus-one bins of
tiny power catch the constant of the evaluator's T shift (the worst bin moves
from 0 to 91), and grid F of the ``enable`` run catches mutant 5.

We gave each of the five survivors of the earlier draw a directed attempt of
its own and ran it with that mutant on, using the command that sign-off leaves
beside the mutant's log (``mutants/runs/N.log.cmd``, which ends in
``+signoff_mutant=N``) with ``+test`` set to the attempt's run. All five sit
in lane 0.

========  ============================================  ==========================================  ========
Mutant    Change                                        Attempt                                     Outcome
========  ============================================  ==========================================  ========
2         bit 4 of the held first component of S_xy     grid E, sweeps A and B in the averager      survived
          forced to 1 while ``second`` is 0
5         the match of the gain table's entry 0 stuck   grid F                                      caught
          at 1
10        bit 18 of the reference FFT's first group     sweeps A and B in the FFT, sweep C          survived
          word inverted at its flop output
25        the test pin of the read gate of buffer       grid E, sweep C                             survived
          REF1 held at 1
29        bit 10 of the held first component of S_xx    grid E, sweeps A and B in the averager      survived
          forced to 1
========  ============================================  ==========================================  ========

Grids E and F were added to the end of the ``enable`` run, where lane 0's
gain state is still the reset state, because every decision it made attacked
from 63. In grid E lane 0 is disabled in its averager (cycle 470 of 1,048,
while it reads buffer set 1), and after the enable it decides a load and an
update at ``AVG_SHIFT`` 3 from case ``bench_readback``. Every bin is then read
back, since a wrong low bit of S moves no margin. In grid F lane 0 takes lane
3's stream and registers from the same case. Its ``NOM_GAIN`` of 70 puts the
gain code at 7 and then 15, which no other run gives lane 0. The ``enable``
run now simulates 1,545 us instead of 702 us. The mutants group took 359 s at
four threads (347 s before), and coverage is unchanged.

The earlier reading of mutant 5, an OR of 0x8000 into a mantissa whose bit 15
is always set, was wrong. Synthesis builds the table as a chain of selects,
and with the first match stuck the chain takes entry 0 (32768) wherever no
other entry matches, which is a gain code with F[2:0] = 7 (60097). Lane 0's
nominal gains in the other runs (90, 63, 204 and 77 against an attenuation
near 63) never give such a code. With the mutant, grid F fails on both
blocks:

.. code-block:: text

   ERROR lane 0 block 18: codes atten 63 step 14, expected 63 12
   ERROR lane 0: MARGIN 018209f3 after decision 8, expected margin 3546 bin 385

The sweeps ran once, on a copy of the bench with a 40 ms watchdog, and were
not kept in the bench because together they simulate about 7.6 ms and catch
none of the mutants:

- A: a 200 ns core reset of lane 0 at 1,300 + p cycles after the close of
  its block (p = 0 to 7, FFT counts 241 to 248, so every cycle of a group) and
  at 3,100 + p (p = 0 to 3, averager cycles 456 to 459). After each reset the
  registers are written again, a load and an update decide, and eight bins are
  read back.
- B: the same with ``LANE_EN`` cleared instead, 16 times in the FFT (landing
  on every cycle of a group) and 4 times in the averager (both parities of its
  cycle).
- C: two blocks decided, the second on set 1, the third stopped in its FFT on
  set 0, then BIST and a read-back, then the first pass after BIST on set 1.

Every attempt and every run was also repeated with a trace of each write into
the twelve macros, with the mutant and without. For mutants 2, 10, 25 and 29
the two traces agree write for write (127,006 writes in the ``enable`` run),
so none of them reaches a memory. The trace does see a real change, for
example 5,120 of the 46,080 writes of ``workload`` differ for mutant 4, which
inverts a bit of S_xx's write data.

The four survivors cannot change an output, for these reasons:

- 2. The held first component is read only while ``second`` is 0, and in an
  averager run each such cycle follows one with ``second`` at 1, which
  reloads the word. Two cycles in a row with ``second`` at 0 occur only while
  the averager is idle and in the first cycle of a run, whose slot belongs to
  no bin and is never written. A disable or a core reset returns the averager
  to idle.
- 10. The inverted output also feeds the flop's hold path, so the word
  toggles in every cycle after a load. Its only reader, the hold register of
  the group, takes it exactly six cycles after each load (counts 8g + 5 and
  8g + 11 of a pass), when it holds the loaded value again. A disable or a core
  reset clears the load pulses with the pass count, and the next pass loads
  the word before it holds it.
- 25. The read gate opens in the cycle after every macro read, decoded from
  the macro's own pins (A_MEN and A_REN, or A_BIST_MEN and A_BIST_REN during
  BIST). Those are exactly the cycles in which the kit's model changes A_DOUT,
  write-through included, and BIST and the read-back change it only through
  such reads. Held open, the register takes the same value again in the other
  cycles. The prover cuts the macro out, so its output is free there and the
  mutant stays undecided.
- 29. S_xx uses only the second slot of the shared update. The first slot's
  result leaves on ``xx_unused``, which no memory port takes, and with
  ``PAIR`` = 0 the normaliser sets the exponent from the second slot alone.

The codes are already judged in every cycle, between decisions, while a lane
is disabled and through BIST, so none of the survivors is hidden by an output
that the bench leaves unchecked.

Each new check was seen to fail once. Grid F fails with mutant 5, as above.
The read-back of every bin in grid E reported exactly the bin whose S_xy word
was changed in bit 4 of its real part in a copy of the case's spectrum file.
