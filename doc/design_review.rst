Design review
=============

The plan was reviewed against the requirements before design work started, and
again later from a second reading. Each finding below came with a failing case
worked through the plan. The plan and the specification were changed for every
one, and the last column names the test or run that covers it. Runs of the
testbench are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The margin was 20 log10(d_min), although d = log2 abs(1+L) is already a
       logarithm. L = 0.01 read -36.9 dB instead of +0.09 dB, and L = -0.5
       gave the logarithm of a negative number.
     - high
     - margin = 20 log10(2) d_min = 6.0206 d_min. log2 abs(N) saturates at
       N = 0. Bins qualify on S_xx at or above max(POWER_FLOOR, 1).
     - ``margin``: abs(1+L) of 0.5, 1.0, 1.01 and 2.0, a bin exactly at minus
       one, POWER_FLOOR = 0
   * - 2
     - Clearing a lane's enable only stopped its clock. The lane froze in
       mid-block and later averaged a mixed block into stale S, and BIST ran
       into a frozen FFT with A_MEN high.
     - high
     - Disable aborts and clears the pipelines, holds MEN low, sets load-S and
       reports idle before the gate closes. BIST starts only with every lane
       idle, and enable writes during BIST are held off.
     - ``enable``
   * - 3
     - The arbiter sat behind the evaluator's gate, which opened only while a
       lane was served, so no request was ever granted.
     - high
     - Arbiter, bus input registers and result output on the ungated clock.
       The datapath gate opens on any request.
     - ``workload``, grant-time assertion in the evaluator's unit bench
   * - 4
     - The west bus passes lane 1's port. With lane 0 alone enabled, lane 1's
       gate was closed and lane 0's bursts never arrived.
     - high
     - Each lane port has its own clock branch, enabled while any lane of its
       bus is enabled or busy.
     - ``one_lane``, ``lanes03``
   * - 5
     - 2.0 mm2 of cells was assumed, but the scan flops alone take 1.27 mm2.
       About 2.7 mm2 after the tree and repair put the planned core at 69 to
       72% utilization.
     - high
     - First floorplan sized for 2.7 mm2 of cells. The outline is frozen from
       the area measured after the tree and repair.
     - floorplan check in CI
   * - 6
     - A 140 um channel left 78,400 um2 for a 6,500-cell datapath (145% full)
       before about 280 hold cells.
     - medium
     - 180 um channels as pin bands. Each datapath sits at its channel's mouth
       in the logic column, one register stage away.
     - placement run, region density in the floorplan check
   * - 7
     - 16 chains of at most 1,400 flops could not hold 4,470 flops a lane and
       the centre's 2,100 once chains stay in their region.
     - medium
     - 20 chains, four in each lane region and four in the centre.
     - scan check and scan shift simulation
   * - 8
     - In test_mode only A_MEN was held low, so shifted patterns on A_BIST_EN
       and A_BIST_MEN made the macros read and write on every shift clock.
     - medium
     - The SRAM wrapper holds A_MEN, A_BIST_EN and A_BIST_MEN low in
       test_mode, with matching case analysis in the shift constraints.
     - scan shift simulation asserting that no macro is enabled
   * - 9
     - With LANES = 2 the core is about 870 um tall and the one-column macro
       stack of 1,186 um did not fit.
     - medium
     - Two macro columns a lane, chosen by the floorplan script from the
       number of lanes, 140 um apart so that global routing has room
       between them.
     - placement run with LANES = 2
   * - 10
     - A 32-bit fixed S_xy with truncating averages lost about 1 dB where
       L is near minus one at a forward gain of 90 dB.
     - medium
     - Floating formats for S_xx and S_xy, rounding averages, a 0.1 dB target
       for abs(L) from -30 to +6 dB over G from 0 to 90 dB.
     - model sweep, ``margin``
   * - 11
     - A macro clock advance of 0.6 ns left A_DIN hold at the slow corner
       0.26 ns short.
     - medium
     - Macro clocks arrive 0.9 to 1.2 ns before the lane's registers.
     - clock-tree run record, hold at the macro inputs

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - A lane disabled during its evaluator pass left the evaluator waiting
       for the rest of the burst, or evaluating stale data for a lane that
       was re-enabled meanwhile.
     - high
     - A requested or running pass always finishes with the power memories
       enabled, its result is discarded, and only then is the lane cleared. A
       request is never withdrawn.
     - ``enable`` (disable with a decision pending)
   * - 13
     - With every bin below the power floor the margin was undefined, and a
       best-possible margin would release the attenuation block after block
       while the signal was silent.
     - high
     - The result carries a no-valid-bin flag. The gain controller then holds
       both codes, no ``code_valid`` is given, and ``MARGIN[31]`` is set.
     - ``margin`` (all-zero block), floor case
   * - 14
     - The attenuation code had no defined value through disable, re-enable
       and core reset, so a re-enabled lane could run at full gain.
     - high
     - Codes and attenuation state are held through disable and re-enable. A
       core reset sets the attenuation to 63, the safest code.
     - ``enable``, ``resets``
   * - 15
     - A fabric reset during a register write cleared the held address and
       data while the core's synchronized request was still high, so the core
       could write zero to address 0.
     - high
     - Only the handshake control is reset. Held address, write flag, write
       data and read data have no reset and are loaded only while the other
       side is idle.
     - ``resets`` (fabric reset swept over a write's crossing)
   * - 16
     - The code outputs' 3.5 ns budget seemed to leave no room for the clock
       insertion delay to the lane registers at the far end of the strip.
     - medium
     - Port budgets count from the mean clock arrival at the port registers,
       so the insertion delay is not part of the budget. The code registers
       must then stay within the port-skew limit of that mean, which the
       clock plan must give them.
     - clock-tree run (port skew at the code registers)

Review of the floorplan change
------------------------------

The wider gap between a lane's macro columns and the outline frozen from the
measured cell area were reviewed against the requirements and the plan in
the same way, with the routed layout of run signoff-l2-frozen at hand.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - The frozen cell area (two lanes) sized every outline. With four lanes
       the core would be 5,802 x 1,160 um, S_xy would stand 3.78 um below the
       die, and the cells of run place-l4 would fill 82.8% of the core.
     - medium
     - The frozen area applies to two lanes only. Any other lane count is
       sized from the plan or its netlist's growth, as before.
     - floorplan check
   * - 18
     - The timing models gave the block's area as the sum of its instances
       (4.352 mm2), 9.9% below its outline of 4.830 mm2, so a chip budgeting
       area from the model would get too little.
     - low
     - Each model gives the die's area, and the views check compares it with
       the abstract's size.
     - ``make views-check``, ``views-bad-input``
   * - 19
     - The specification's two-lane sizes (columns 790 um tall, a lane
       1,950 um wide) did not match the frozen outline (stacks 633 um, lane
       region 2,228 um, logic column 499 um, south channel 249 um).
     - low
     - The specification's floorplan section gives the built sizes.
     - floorplan check, the layout picture
   * - 20
     - The plan claimed 62% utilization, but the outline was frozen from a
       cell area measured on the earlier outline, and sign-off reads 62.2%
       after the ECO.
     - low
     - 62.2% is accepted and stated; the floorplan check holds utilization
       to 64%.
     - floorplan check, sign-off placement figures


Review of the area recovery
---------------------------

The area recovery for release 1.1 changed how the FFT multiplier, the
averager's products and normaliser and the evaluator's first stages are cut,
and added clock gates on the FFT and averager registers with a load enable.
The specification's section Datapath pipelines stated this first. The review
took only the requirements, the specification and the RTL change from release
1.0, and checked the arithmetic with bit-level models of the old and new RTL
(FFT multiplier for all 16-bit z and every twiddle, 300,000 evaluator bins,
200,000 averager updates): none differed. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - The FFT multiplier's second stage now holds three 16 x 17 products and
       their sum. A single 16 x 16 product in one stage had missed the clock
       after placement before, so ``out_re[15]`` with z = (16384, 16384) and
       t = 1 was expected to miss 130 MHz.
     - high
     - Measured instead of changed. The two-lane layout meets it with
       +0.441 ns at the slow corner (run signoff-l2-r11). In the four-lane
       placement trial it is the worst path, -0.842 ns before the tree and
       repair, of which about 2.7 ns is two long nets of lane 2. The
       four-lane build must watch this path, and the review's fix (twiddle
       sums from the ROM, six 17 x 8 partial products registered) is its
       fallback.
     - sign-off slack of release 1.1, run place-l4-r11, ``lsm_fft_tb``
       multiplier check
   * - 22
     - The cross unit's first stage, the square unit and the evaluator's
       first stage each hold a whole multiplier, where release 1.0 split them.
     - medium
     - Measured instead of changed. The cross unit's first stage is the
       worst setup path of the two-lane layout, +0.398 ns at the slow corner
       (run signoff-l2-r11), and every stage meets the clock at all corners.
     - sign-off slack of release 1.1
   * - 23
     - The specification's floorplan, DFT and power figures still described
       release 1.0: at the old outline the smaller netlist would fill the core
       to under 60%, against the 62% target.
     - medium
     - The outline is derived again from the new cell area at 62% and 5:1,
       and the floorplan, chain and power figures are those of release 1.1.
     - floorplan check, ``make power``, sign-off placement figures
   * - 24
     - The averager's S_xx write data differs from release 1.0 in the cycle
       before and after each write (bin k's exponent in cycle 2k + 23), which
       contradicted the claim that every port keeps its timing.
     - low
     - The specification names this as the one port difference. The memories
       ignore data without a write, and any comparison of old and new write
       data is qualified by the write enable.
     - ``lsm_averager_tb``, top-level testbench
   * - 25
     - Wording: "four group registers" (three collection and four hold
       registers on four gates), the cross unit's "whole products" (it
       registers their sum and copies it), and "half-word" for a 32-bit half.
       The review also held that the always-open gate on the FFT read register
       answers no race, since the cell model's gated clock rises before any
       non-blocking update.
     - low
     - Reworded. The open gate stays: without it the FFT unit bench failed
       100 of 102 checks on the gated registers, so the race is real in the
       RTL model, and the gate also keeps the read register at the tree depth
       of the registers it feeds.
     - ``lsm_fft_tb``

Review of the four-lane floorplan
---------------------------------

The four-lane floorplan of release 2.0 is a change of the architecture. The
review took only the requirements, the specification, the floorplan scripts,
the log of the floorplan run and the picture of the final layout (commit
0d4cb9f), and checked the budgets by hand estimates. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - The block's sign-off takes the whole static-drop budget, 1.6% at the
       workload's power, and nothing states what it leaves the chip. A block
       at 1.5% would pass and leave the chip's TopMetal2, bumps and package
       0.1%. The review estimated 0.8 to 1.1% for the four-lane block.
     - medium
     - The limit is the locked one and stays. The integration notes give the
       block's measured drop at our full-load power and the share of the 2%
       that it leaves the chip.
     - sign-off ``ir`` group of the release run, integration notes, Static
       drop
   * - 27
     - The specification had no four-lane power, and the factor between
       sign-off's power and ours was the two-lane one. With a factor of 1.08 a
       drop that passes at sign-off's power at 1.50% would be 1.62% at ours.
     - low
     - The four-lane power of the three workloads is measured on the final
       layout, and the drop is scaled with the four-lane factor in the
       specification and the integration notes.
     - ``make power`` and ``make power-signoff`` on the release layout
   * - 28
     - ``clk`` entered at the middle of the west edge, in front of lane 0's
       RES0, with ``hclk`` inside its halo. The first 843 um of that row have
       no site for a trunk buffer, and about 870 of the 1,281 um of the west
       edge face a macro or its halo.
     - low
     - With one macro column a lane, ``clk`` and ``hclk`` enter in the middle
       of lane 0's second channel and the other west pins in its first
       channel (``flow/pins.tcl``). The layout closes as before.
     - floorplan check (pins on their edges), clock-tree report, sign-off
       ``clocks`` group

The review found these budgets in order (its numbers 29 to 40): channel
capacity (the datapath channels about 39% used at their mouths, the south
channel up to 74% in the inner lanes with Metal5 over the power memories to
spare), the centre's width (0.22 to 0.30 mm2 of cells in 0.538 mm2), pins per
edge (9%, 20% and 3% of the slots), the bus stages at the slow corner (2.2 mm
between lane ports, 2.8 ns, and 3.7 mm from an outer lane to the centre,
4.0 ns, more than the specification's 3 mm but within the period), the taps
(1,074 um apart, a grid estimate of 0.6 to 1.1%), the macro pin faces, the
cell-free band over the macro columns, the south channel's 113 um, density
(55% of the placeable area), scan chain lengths, the schedule's 6,024 cycles
and the ``hclk`` insertion to the bridge. It also noted that the floorplan has
no region fences, so the 75% density of a region is checked after placement
and not enforced.

Review of the S_xy format change
--------------------------------

The biased S_xy exponent of release 2.1 was reviewed with only the
requirements, the specification with the change and the model. The review
ran the model's self-test and both sweeps, and worked the cases below through
the model. It found one fault, four risks and two wording faults, and no fault
in the evaluator's limits, the ``POWER_FLOOR`` comparison, the margin's range
or a lane enabled, disabled or reset partway through an average.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 41
     - The specification said that ``POWER_FLOOR`` was no longer needed, since
       every nonzero S_xx word is judged within 0.1 dB. S_xx keeps no fraction
       below 2^25 and moves only when P is 2^(m_avg - 1) away from it, and S_xy
       now follows its average closely, so the ratio takes S_xx's whole
       error. A bin loaded with P = 1000 and then fed P = 1063 for 2,000
       blocks keeps S_xx at 1000 and reads 0.63 dB low (``AVG_SHIFT`` 7).
     - high
     - The margin is stated as resolved from S_xx = 2^17 up only, with this
       case and the noise-like figure (4.1 dB at a mean of 2^6), and
       ``POWER_FLOOR`` = 2^17 is the setting that keeps the evaluator to the
       rated range (Margin accuracy).
     - model self-test ``averaged_margin_below_the_rated_range`` (the case,
       bit for bit)
   * - 42
     - The error budget of the rated range left out S_xx's averaging, which
       the sweep cannot see because it builds its words directly: 0.027 dB
       at S_xx = 2^17 and ``AVG_SHIFT`` 7 at the sweep's phases, 0.053 dB at
       180 degrees.
     - medium
     - The budget has the third term, and the total stays below 0.1 dB. The
       sweep's text says what it covers and what it leaves to the
       self-test.
     - model self-test ``averaged_margin_in_the_rated_range`` (301 blocks
       from 2^17 at three gains, four magnitudes and four phases, within
       0.1 dB of the exact average; with the release 2.0 format it fails by
       113 dB)
   * - 43
     - The S_xy step term was given as 0.0004 dB at S_xx = 2^17, G = 90 dB,
       where the formula gives 4.5e-7 dB, and the resolution was stated
       without its condition on abs(1 + L).
     - low
     - The term is stated as below 10^-6 dB over the rated range, and the
       resolution is stated for abs(1 + L) >= 0.196 (margin -14.2 dB or more).
     - text
   * - 44
     - An S_xy update can also end one exponent up: with both mantissas of a
       part at -2^28 the average is -2^36. C.re = -(2^31 - 1) at Ex + Ey = 0
       loads (-2^28, field 27) and the next equal block gives (-2^27,
       field 28). A datapath that could not hold -2^36 would misread it.
     - medium
     - The bound names the case. The averager's datapath is 37 bits and its
       normaliser takes the magnitude 2^36 as unsigned, which holds it.
     - model self-test ``sxy_update_ends_of_the_exponent`` (the block
       pair), averager unit-bench blocks 7 to 9 (the load at field 27 and
       the carry to fields 28 and 54, in C.re, C.im and both parts).
       Blocks 8 and 9 fail with a normaliser that drops the carry to -2^36,
       and all three with a clamp that also takes -2^28.
   * - 45
     - The averager's alignment shift had no stated limit. With the bias a
       full-scale block onto a word decayed to field 0 needs a shift of 48,
       and a shifter that wrapped its amount or capped it below 37 would be
       wrong.
     - medium
     - The specification states that any shift up to 63 is taken and that 37
       or more leaves 0. The RTL shifts by the 6-bit amount arithmetically
       and rounds, which gives 0 for any such shift.
     - model self-test ``sxy_update_ends_of_the_exponent`` (both orders),
       averager unit-bench blocks 10 to 12 (the old word shifted by 36 to
       56, the new word by 36 to 63). Blocks 10 and 11 fail with a shifter
       capped at 36, and all three with one that wraps at 32.
   * - 46
     - The specification stated ``load`` only after an enable. An update that
       met a BIST pattern (all ones in S_xx at field 63) would wrap the
       exponent, and the all-ones S_xy word would corrupt L for hundreds of
       blocks.
     - low
     - Stated: reset and every disable set ``load``, and BIST is refused while
       any lane is enabled, so an update never meets such a word. The RTL
       already worked this way.
     - ``enable`` and ``bist`` runs of the top-level testbench
   * - 47
     - Host code written for release 2.0 reads S_xy 2^24 too large, and the
       specification's introduction still gave release 2.0's freeze and
       figures.
     - low
     - The interface gives the read-back fields, the bias and an example.
       The introduction and the figures are those of release 2.1's runs.
     - ``readback`` run (words against the model), README

The review's other cases confirmed the design: the exponent bounds (36 for a
loaded S_xx word, 57 for S_xy, 27 and 48 on real inputs), delta within
[-127, 98], a shift of 40 or more in the evaluator exact, the model against
the specification step by step, and a pass cut short by a disable rewritten
by the next load before any evaluation.

Review of the spare cells and the revision register
---------------------------------------------------

The spare-cell plan and the ``ID`` fields of release 2.2 were reviewed with
only the requirements, the specification and interface with the change, and
the kit's Liberty and LEF. The reviewer worked fixes that need a flip-flop in
lane 3's FFT, in the evaluator and in the ``hclk`` domain, the spares' pins at
LVS, antennas and the electrical check, the tree and scan with spare flops,
and the revision bits through reset. It found that the kit's cells, pins and
fanout limit of 8 are as assumed, the group's 34 tie loads fit five tie cells,
open outputs and flops held in reset are harmless, and the totals and grid
arithmetic hold. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 48
     - The clock rule picked the nearest leaf with room, whatever its gate or
       arrival. In lane 3's FFT that may be a macro clock net, 0.9 to 1.2 ns
       early, which leaves a short path out of the new flop -0.23 ns of hold
       at the fast corner. The tree filled 2,176 of 2,838 leaves to the limit
       of 8, so most leaves had no room at all.
     - high
     - The tree's leaf clusters hold at most 7 sinks, so every leaf has room.
       A fix's flop takes a leaf of the same gate as its partners (or the
       root gate's with a holding multiplexer), never a macro clock net.
     - spare check (group table), run of release 2.2
   * - 49
     - "A few picoseconds" for one more clock pin left out the wire: 200 um
       on a leaf driven by a clock gate add 0.14 ns slow and 0.06 ns fast to
       every sink, more than the 50 ps hold uncertainty.
     - high
     - The figures are stated. The fix takes the group nearest the leaf's
       driver, and its sign-off judges hold on every sink of the leaf.
     - text (rule for a fix)
   * - 50
     - Bits 7:4 of ``ID`` could be folded to constants by synthesis, leaving
       no net for a metal fix to move.
     - high
     - The bits come from four tie cells instantiated in the RTL
       (``lsm_revision``), which synthesis keeps apart with their nets.
     - spare check (each revision cell drives its own loaded net);
       register unit bench (fails with a bit set)
   * - 51
     - A fix's flip-flop had no reset rule. A bridge register that must take a
       transfer in the first fabric cycle, put on the synchronized
       ``hresetn``, drops that transfer.
     - medium
     - The rule names the reset by region, domain and the first-cycle case.
     - text
   * - 52
     - A fix adding a ``clk``/``hclk`` crossing could not build a recognized
       synchronizer.
     - medium
     - The two flops of one group form it, and the fix's crossing entries name
       them.
     - text; not tried on a layout
   * - 53
     - Used spares are plain flops, so the fixed block loses full scan.
     - medium
     - Spare flops are now scan flops with SCE and SCD tied, so a fix can join
       them to a chain in metal.
     - scan check (spare scan pins on their ties, no spare on a chain)
   * - 54
     - The floorplan and scan checks fail on any fixed layout, since used
       spares look like broken groups.
     - medium
     - Stated: the checks judge the base; a fix's flow adds its list of used
       spares.
     - open, listed as a weakness
   * - 55
     - Nothing stated what a metal-only fix may change. Ordinary repair
       resizes an inverter and changes Activ and GatPoly.
     - medium
     - The rules for a fix forbid any cell change, and sign-off of a fix
       freezes the base layers against this release's layout.
     - text (sign-off's ``[frozen]`` base layers at the fix)
   * - 56
     - A spare gate 128 um away costs 0.35 to 0.45 ns in the FFT's tightest
       path, and no slack was given.
     - medium
     - The run record gives each unit's worst setup slack.
     - run record of release 2.2
   * - 57
     - The revision cells' pins are on Metal1, so a revision bump alone needs
       Metal1 and Via1, and counting from 1 to 2 clears a bit.
     - medium
     - Stated: every fix changes Metal1 and Via1 anyway, since spare pins are
       there; the revision counts fixes in binary and each bit goes to the tie
       its value needs. Via stacks per bit were not built.
     - text
   * - 58
     - "Reads the same before, during and after every reset" contradicted the
       bridge: a read during a core reset gets ERROR and 0.
     - medium
     - The interface states that every OKAY read returns the same ``ID``.
     - ``reset`` runs of the testbench (reads after each reset)
   * - 59
     - The group's arithmetic was wrong: 14 gates a group (28 to 56 for two to
       four groups), 17 spares plus tie cells, and an outline too small for
       the cells.
     - medium
     - The figures are those of the group as built and measured.
     - spare check (share), text
   * - 60
     - After a metal fix the netlist reads a new ``ID`` while the frozen RTL
       and bench expect the old one.
     - low
     - The fix's RTL patch sets the same bits in ``lsm_revision``.
     - text
   * - 61
     - The interface version cannot follow a metal fix.
     - low
     - Stated: a metal fix never changes what a register means.
     - text
   * - 62
     - "Two to four groups within a few hundred microns" was not derived, and
       channels depend on the extra groups alone.
     - low
     - Replaced by the reach in open logic and along the channels.
     - spare check (reach)
   * - 63
     - Wording: the pitch was shrunk, not stretched; the reach's cell set was
       undefined, and repair buffers may land beyond it.
     - low
     - Reworded. The reach counts every cell with a signal, clock and repair
       buffers too, and the plan keeps 20 um inside the limit.
     - spare check (reach)
   * - 64
     - A fix net may collect only about 100 um of lower metal before its
       driver joins, and no diode can be added in metal.
     - low
     - Stated as a rule for fixes; no spare diodes were added.
     - text
   * - 65
     - Unclocked spare flops might read as unconstrained endpoints.
     - low
     - Sign-off's constrained check passes with them (run r22-try1).
     - sign-off ``constrained``
   * - 66
     - The hand-off netlist must keep the spares, and equivalence must accept
       extra flops.
     - low
     - The final netlist holds every spare, and sign-off's equiv and rtl
       checks pass with them.
     - sign-off ``equiv``, ``rtl``, ``lvs``
   * - 67
     - Release 2.2 was missing from the specification's release history.
     - low
     - Added with its reason and RTL freeze.
     - text
   * - 68
     - Extra groups in channel mouths could push a region over the 75%
       density limit.
     - low
     - The floorplan check holds every region to 75% with the spares placed.
     - floorplan check

Review of the metal fix of release 2.3
--------------------------------------

The fix of release 2.3 was reviewed with only the requirements, the
specification and interface with the change, and the fix's plan with its list
of used spares. The reviewer worked every case of the interface's table of
where requests meet, a disable in the cycles between a result and its alarm,
the ordering of the held load setting against the next averager pass, the
clock, reset and scan chains, antennas and timing of the long load-setting
nets, the revision bit, the spare check and sign-off of the fix. It found the
held setting names the right block (the next pass needs at least 2,560 cycles,
the result comes within 2,250), every listed case holds, no leaf, reset or
chain changes, and ``ID`` reads 0x4C534D12. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 69
     - A capture pattern of release 2.2 with the load setting, ``take`` and
       ``below_alarm`` all 1 expects 1 in the alarm register, and a good 2.3
       part captures 0, so the old test program rejects good parts.
     - high
     - The integration notes say that the capture patterns are generated
       again from the fixed netlist. The project has no pattern generator, so
       this stays with the test program (listed as a weakness).
     - text; ``make scan-sim`` checks shift only
   * - 70
     - The interface version counts changes of meaning, yet 2.3 changes the
       alarm event and keeps version 2, and a later layout with the rule would
       read 0x4C534D02 like release 2.2.
     - medium
     - Behaviour is keyed to the pair of interface version and metal revision.
       A layout from new base layers that keeps such a change takes the next
       interface version. The specification's Revision rule says a fix keeps
       every register's fields.
     - text; register bench reads 0x4C534D12
   * - 71
     - A lane disabled and enabled again before its discarded pass returns: it
       was not said whether the late result is still discarded.
     - medium
     - Row added: the result is still discarded, since the lane returns to
       idle first, and the next block loads.
     - lane unit bench ("disable in burst and re-enable")
   * - 72
     - A disable between the result and the alarm was not specified, and the
       plan's ``load_q`` was not shown to be the held ``loaded``. If a disable
       set it, an ordinary block's alarm could be dropped.
     - medium
     - The specification names ``load_q`` as the register behind ``loaded``,
       taken only at a pass's start. A row gives the disable after the result
       (the decision completes) and in the result's cycle (discarded).
     - lane unit bench assertion that the load setting holds from result to
       alarm; no sweep of the disable cycle (weakness)
   * - 73
     - The used-spare list was written from the fixed layout that it judges,
       so a stray connection would be listed as intended, and it left out the
       freed revision tie and the moved sink pins.
     - medium
     - The fix writes the list as it makes its connections, before the route
       and the splice, with the base cells' moved pins and the freed tie. The
       spare check holds every listed pin to its net.
     - ``make spare-check``; ``make spare-bad-inputs`` (used spare missing,
       listed spares left tied)
   * - 74
     - Segments of up to 600 um end on spare inputs, no diode can be added,
       and the router's antenna cure would add cells.
     - medium
     - The fix's route runs without the antenna cure, and the final layout's
       antenna check is clean.
     - final stage (0 antenna violations); sign-off ``antenna``
   * - 75
     - No load, slew or slack was shown for the load-setting nets, which now
       also drive the fix, or for the joined alarm paths.
     - medium
     - The run record gives the slack into each alarm register and from each
       load setting, base against fix, on sign-off's wires
       (``flow/fix_report.tcl``). No timing exception is added.
     - sign-off ``slack``, ``electrical``; run record of release 2.3
   * - 76
     - The frozen layers and the fill were not defined, and fill redone on
       the upper layers would change their masks.
     - medium
     - The layout has no metal fill, so the fix redoes none. The frozen
       table holds base layers, pins, outline and every mask from Via3 up.
     - sign-off ``frozen``
   * - 77
     - The fixed netlist was proved against a netlist synthesized from the
       changed RTL, not against the RTL, and no failing case was shown.
     - low
     - ``make equiv`` proves the synthesized netlist against the RTL and the
       fixed layout against it, and sign-off's ``rtl`` check judges the fixed
       netlist against the RTL. The base layout's netlist against the fixed
       synthesis does not pass (``make equiv-bad-input``).
     - ``make equiv``; ``make equiv-bad-input``; sign-off ``equiv``, ``rtl``
   * - 78
     - The plan put the alarm registers in the centre, while the floorplan
       puts each gain controller over its lane's logic column.
     - low
     - The placer put the four alarm registers near the interrupt logic, at
       x = 3,087 to 3,516 um. The plan's table gives every place.
     - text
   * - 79
     - The plan did not say where the RTL change lives.
     - low
     - The change is in ``rtl/`` with its own freeze (commit 79638c4), and the
       base's design files come from its commit in the history.
     - text
   * - 80
     - With ``AVG_SHIFT`` at 0 every decision rests on one block, so a stable
       lane still alarms from its second decision on.
     - low
     - The interface says the rule covers the load block only, and assumes
       averaging over 2^3 blocks or more for a meaningful alarm.
     - text
   * - 81
     - Host software on release 2.2 had no way to recognise the load block's
       alarm.
     - low
     - The interface gives one: the first decision after an enable, by
       ``DECISIONS``.
     - text

Review of the metal fix of release 2.4
--------------------------------------

The fix of release 2.4 was reviewed with only the requirements, the
specification and interface with the change, and the fix's plan (the
integration notes, section Metal-only fixes, as first written). The reviewer
worked the first sample after an enable with the lane's clock running and
stopped, a valid sample in the cycle before edge E and in the cycle that
begins at it, BIST without a held enable, a core reset and a fabric reset
while a lane is disabled, the spares of both fixes, the longest chain and the
leaves' fanout, and found them correct. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 82
     - The interface's register table gave ``ID`` a reset value of
       0x4C534D12, while its release table and the plan gave 0x4C534D22. A
       bench written from the register table fails on a good 2.4 part.
     - high
     - The register table reads 0x4C534D22.
     - register unit bench and the top-level bench read 0x4C534D22 on the
       RTL and both netlists (sign-off ``bench``, ``gatesim``)
   * - 83
     - The revision counts in binary, and a released spare may never be used
       again. Revision 3 needs ``spare_revision0`` again, which release 2.4
       released. Step 4 of the plan only moved bits to 1.
     - medium
     - The revision's tie-high cells hold no state and are exempt from the
       rule, which now covers the groups' cells. Step 4 and the interface
       move a bit to the tie cell of its new value, either way.
     - ``make spare-bad-inputs`` (a group's spare of 2.3 used again fails)
   * - 84
     - The plan's list named only the spares, so the check would hold bit 0's
       and ``in_valid``'s moved pins to their old nets.
     - medium
     - The list holds every moved pin of another cell (``in_valid``'s loads,
       its old scan successor, both revision tie cells) with its release,
       and the plan says so.
     - ``make spare-check``; ``make spare-bad-inputs`` (a spare of 2.4
       missing fails)
   * - 85
     - "Buffers and inverter pairs" let the D pin join the net between the
       two inverters of a pair, which carries the inverse enable, and no
       sample would ever be written.
     - medium
     - The script takes only nets after an even number of inverters from
       ``enable_q``, and the plan names each net joined.
     - ``make equiv`` (the fixed layout against the 2.4 netlist); sign-off
       ``equiv``, ``gatesim``
   * - 86
     - The documents did not say that the capture's enable is ``enable_q``
       or that the write is ``in_valid``'s only use, nor how the spares
       match ``in_enabled`` in equivalence.
     - medium
     - The specification states both. Equivalence pairs the registers by
       behaviour, and a copy with one spare's D moved is seen to fail
       (``tools/README.rst``).
     - ``make equiv``; sign-off ``equiv``, ``rtl``
   * - 87
     - A leaf under a second gate (a macro read gate) would leave
       ``in_enabled`` at 0 while the working set is idle, so the lane never
       captures after an enable.
     - medium
     - The script takes only a leaf whose first gate up the tree is the
       lane's root gate, as ``in_valid``'s, and the plan gives each leaf and
       its driver.
     - ``make fix-report``; run ``enable_sweep`` on the fixed netlist (sign-off
       ``gatesim``)
   * - 88
     - The fix report timed only the leaves' sinks in ``func``; the new scan
       path ends at the old successor, maybe on another leaf, in ``shift``.
     - medium
     - Sign-off times every endpoint in both modes at three corners, and its
       worst hold is unchanged. The report is kept for the leaves.
     - sign-off ``slack``
   * - 89
     - In lanes 1 and 2 the flip-flop and the multiplexer stood on opposite
       sides of ``in_valid``, with 190 to 260 um on small flip-flops'
       outputs.
     - medium
     - The multiplexer is now the free one nearest the middle of
       ``in_valid``, the flip-flop and the loads, which is the flip-flop's
       own group in every lane; the changed nets' lengths are in the plan.
     - sign-off ``electrical``, ``slack``; ``make margins``
   * - 90
     - Several new nets exceed 100 um of lower metal on a spare input, and the
       plan stated the antenna result before a run.
     - medium
     - The plan gives the results of the final stage's antenna check and of
       sign-off's antenna group on the fixed layout.
     - final stage's antenna check; sign-off ``antenna``
   * - 91
     - The Via3 and Metal4 change was described as one via, while the net
       had two Via3 cuts and 84 um of Metal4. Freeing both layers leaves
       their other shapes unguarded. Cutting only the Via1 at the inverter
       would keep both masks.
     - medium
     - The plan gives the exact shapes. The ``[frozen]`` table holds Via3 and
       Metal4 and excepts only that net. The Via1 cut was not made, since
       the router cannot join new pins to a wire that it keeps; it is listed
       as open.
     - sign-off ``frozen`` (run frozen-all-r24 with every mask named)
   * - 92
     - The plan's reason for a register was not shown; a gate on
       ``in_valid``'s D in lane 0 looked possible with a wire edit.
     - low
     - The plan gives the reason: lane 0's D net runs over Metal4 and
       Metal5 from the port's delay cell, and the fix routes a changed net
       whole. The wire edit is the one of row 91.
     - text
   * - 93
     - The argument that ``in_enabled`` is 0 at the last edge needs one more
       root-gate edge after a disable.
     - medium
     - The specification states it: the idle flag that closes the gate is
       registered from a cycle with the enable low, so edge E+1 passes.
     - run ``enable_sweep`` (disables at every offset of a sample spacing)
   * - 94
     - An enable written during BIST had no defined edge E.
     - medium
     - Its edge E is the ``clk`` edge after BIST's running flag clears; the
       BIST row of the table says so.
     - text; the ``regs`` run (BIST)
   * - 95
     - The rows "disable and enable within one block period" and "disabled
       and enabled again before its discarded pass returns" seemed to give
       two outcomes.
     - medium
     - The second row now says that the lane's work returns to its start
       (not ``STATUS`` idle), capture starts from edge E and the first block
       that completes loads.
     - text; run ``enable_sweep``
   * - 96
     - A block whose last sample is in flight at a disable had no stated
       outcome.
     - low
     - The interface states both cases (written at edge E: dropped without a
       trace; at the edge before: closes at E, dropped, overrun as usual).
     - text
   * - 97
     - The edge E of an enable that waits for the end of a core reset was not
       defined, and the reset and scan-enable joins had no lengths.
     - low
     - The interface defines it from the request, and the run record gives
       every changed net's length. Sign-off times the new flip-flops'
       recovery and removal.
     - sign-off ``slack``; the ``resets`` run
   * - 98
     - "Disabled in the result's own cycle" was not tied to edge E.
     - low
     - The row now says that a result reaching the gain controller in the
       cycle that begins at edge E, or later, is discarded whole.
     - run ``enable_sweep`` (disables between a result and its alarm)
   * - 99
     - The rule's wording could be read against the row "enable while
       ``can_valid`` is 1", and "releases 2.2 and 2.3" is too narrow.
     - low
     - The interface gives the rule by the ``can_valid`` cycle against edge
       E and names releases up to 2.3.
     - text
   * - 100
     - The specification said every leaf has room, which is false after 2.4.
     - low
     - It names the four full leaves' fix; the group table of the fixed
       layout names none of them.
     - ``make spare-list``
   * - 101
     - The requirements want an ECO's RTL change as a patch in eco/ applied
       to a copy; ``make final`` needs the history.
     - medium
     - As in release 2.3 (row 79), the frozen releases' design files stay as
       they are in their commits, which make rebuilds from the history, and
       the change has its own RTL freeze. A depth-1 clone stops at once with
       the missing commit named. The model holds no ``ID``.
     - ``make signoff`` from a clean clone; a depth-1 clone's ``make r23``
       (run record of release 2.4)
   * - 102
     - The test program lacked each changed chain's lane and the new
       flip-flop's place, and the shift was not shown to fail with release
       2.3's lengths.
     - low
     - The plan gives chain, lane and place. ``make scan-bad-inputs`` runs
       the shift on the fixed netlist with release 2.3's chain table, which
       fails. BIST and the four-state reset check run on the fixed netlist.
     - ``make scan-sim``, ``make scan-bad-inputs``; sign-off ``gatesim``
       (``regs``, with BIST); ``make reset-check-final``

Review of the power plan of release 3.0
---------------------------------------

The power plan of release 3.0 was reviewed with only the requirements, the
specification, the interface, the power breakdown (run record "Power
breakdown" with its reports of release 2.4 and of the base of release 3.0)
and the plan. The cases were worked from the documents, and no simulation
was run for the review. The reviewer found that changes 1 and 2 alone still
reach the 10% aim at every workload once the estimates are corrected (about
23.6, 13.3 and 8.2 mW against the 15.6, 8.5 and 4.6 mW needed, its own
estimate), and that changes 1 to 3 break function as first written. The
plan takes each fix below before its change is written, and the last column
names the test or run that will cover it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 103
     - Change 2 loads the lane's configuration copies only on the register
       file's update pulses. A lane that is written while disabled has its
       root gate shut, so the pulses are lost, and after the enable it runs
       on the copies' power-up state. ``NOM_GAIN`` written to a disabled
       lane no longer shows in ``GAIN`` once it runs.
     - high
     - A gated copy reloads whenever the clock above it starts again: the
       copies' gate stays open for as many edges after the root gate opens
       as there are configuration stages, plus one, and at reset release.
     - new run: a disabled lane written with values other than the reset's,
       then enabled; a lane enabled with no writes; ``NOM_GAIN`` written to
       a lane that ran and was disabled
   * - 104
     - A new gate above an existing load gate, or above the gate that is
       held open for the FFT read register, puts registers that exchange
       data at different gate depths. In a simulation without delays the
       deeper register takes the next word, the race that the specification
       records for the FFT read register.
     - high
     - No new gate stands above an existing one. The unit's enable is
       folded into its existing gates, so every register of a lane stays one
       gate below the root gate. A check counts the gates on each register's
       clock path in the RTL and fails on registers that exchange data at
       different depths.
     - FFT unit bench with the wrapper at its real depth; ``workload`` on
       RTL and on the netlist without delays; the depth check
   * - 105
     - A gain controller gated by ``res_valid`` alone passes only the first
       of the three cycles in which a result changes its registers, so
       ``code_valid`` stays at 1. Its gain registers would also keep the old
       ``NOM_GAIN`` until the next result, 6 dB away from the model after a
       one-octave change.
     - high
     - The gate opens on ``res_valid``, on a busy flag held until
       ``code_valid`` has fallen, on the update of the ``NOM_GAIN`` copy and
       at reset release, and adds no cycle to the result.
     - ``workload`` with a ``NOM_GAIN`` change between a result and the next
       burst; an assertion that ``code_valid`` lasts one cycle; the
       disable cases of ``enable_sweep``
   * - 106
     - One-cycle pulses and valid bits behind a gate that closes with their
       own event stay at 1: ``DECISIONS`` counts every cycle, a stuck alarm
       copy sets ``IRQ_STATUS`` again after each clear, and the evaluator's
       input valid or arbiter can feed bin 511 twice or never grant again.
     - medium
     - A register that must return to a rest value stays on the ungated
       clock or has its own output in its gate's enable. Each change lists
       the registers that it leaves ungated. The arbiter's enable includes
       the end of a pass and ``rb_req``.
     - ``regs`` (``DECISIONS`` one step a decision, ``irq`` falling after
       each clear); ``one_lane`` (every block granted); ``gate_hold``
   * - 107
     - The breakdown counts 2,297 busy cycles a block for S_xx and 3,152 for
       the FFT datapaths, against windows of at most 1,070 and 2,700. If
       that work is needed (S_xx words on their way to the evaluator or a
       read-back), a gate on the window sends stale words. Lane 3's S_xx
       update draws 2.11 mW against about 1.45 mW in the other lanes.
     - high
     - Before change 1, the registers that change outside the windows are
       listed with their events, lane 3's excess is traced, and the enables
       take those events or the registers are recorded as unused there. The
       savings are taken from the window that the enable opens.
     - ``readback`` and ``lanes03`` added to change 1's tests; an averager
       unit bench check of the burst words against the stored words
   * - 108
     - ``gate_hold`` ("D differs from Q only with the gate open") fails on
       registers whose input moves while nobody uses it, which changes 4, 8
       and 9 exist to skip, and it misses a loss behind an existing gate and
       an enable that is late at the gate's latch.
     - medium
     - ``gate_hold`` checks a listed set of cycles in which each group's
       value is used. A lockstep run simulates release 2.4's RTL and the new
       RTL on the same stimulus and compares every output port and every
       AHB read cycle by cycle, with ``ID`` masked, for the changes that
       add no cycle.
     - the lockstep comparison on each top-level run on RTL
   * - 109
     - A late or stuck ``load_q`` (an enable taken one cycle after the
       averager's ``start``) either hides every margin alarm of the lane or
       brings back the load block's alarm. Change 1's named tests expect no
       alarm and pass either way.
     - medium
     - ``start`` itself is in the averager's enable, as a stated rule.
     - ``load_alarm`` and ``margin`` added to change 1's tests, with a case
       in which the block after the load block must alarm
   * - 110
     - The slack column quotes each unit's register-to-register slack, but
       a gate's enable path has 0.3 to 0.4 ns less. Change 5's enable
       crosses a lane region, and the ``LANE_EN`` strobe of change 2 must
       reach its gate in the same cycle to keep edge E.
     - medium
     - Before the RTL is written, the timer's clock-gating checks are run
       for each new gate placed where its clock branch starts on the base of
       release 3.0, and the table gives each enable path's slack. Where an
       inter-lane stage cannot meet it, only the lane's own burst register is
       gated.
     - sign-off ``slack`` in both modes at both corners with the gating
       checks; ``enable_sweep`` on the netlist
   * - 111
     - Changes 3 and 4 move registers next to the macros and on the path of
       least slack (+0.349 ns) onto new leaves, and every named test runs
       without delays, so a hold miss into ``A_ADDR`` at the fast corner
       passes them.
     - medium
     - The plan names sign-off's fast-corner hold on the pin band's paths
       into the macros and from the FFT, the clock advance at both corners,
       and a BIST simulation of the final netlist with delays.
     - sign-off ``slack``; BIST on the final netlist with delays at the slow
       and fast corners
   * - 112
     - With the clock gated, the FFT passes of four lanes draw about 1.5
       times the new average (reviewer's estimate), so a static drop judged
       at 1.25 times the average understates the peak, and the chip's share
       handed on by the integration notes could put the sum over 2%.
     - medium
     - The static drop, and the block's share given to the chip, are judged
       at 1.25 times the power of a window over the four lanes' FFT passes,
       and never below release 2.4's full load. The step of current at a
       block boundary is stated as unmeasured.
     - a ``make power`` window over the four lanes' FFT passes, fed to
       sign-off's static drop, after changes 1 and 2 and at the end
   * - 113
     - Change 9's estimate applies the closed share to the whole capture, of
       which only 48 of 137 registers are gated (about 0.77 mW, not
       1.91 mW). Change 8's 64 new registers a lane cost about half its
       saving, and change 3 counts edges that load gates already remove.
     - low
     - Each saving is computed per register from the edges outside the
       enable window, without those that existing gates remove, and the
       clock power of added registers is counted.
     - the per-change power breakdown against the corrected estimates
   * - 114
     - The savings are taken from release 2.4's clock tree while the base's
       lead is added on top, the half share of the upper tree is assumed,
       the new gates' own power (about 0.3 mW) and change 7's allowance are
       left out, and change 11's closed time is not measured at ``hclk``.
     - low
     - The estimates are taken on the base's breakdown, with the gates and
       their enable logic, the upper-tree share stated as an assumption to
       be measured after change 1, and the overlap note corrected.
     - ``make power`` with four workloads on both layouts; the per-change
       breakdown
   * - 115
     - The plan gives no area budget. Read per lane, changes 6, 8 and 10 add
       about 13,100 cells, about 65% utilization against the floorplan
       check's 64%, and about 151,000 synthesized cells.
     - medium
     - An area column gives cells per lane and in total and the utilization
       against 62% and the 64% check. Changes 6 and 10 wait unless the
       measured savings of the others fall short.
     - the floorplan check on each change's layout; the synthesized cell
       count
   * - 116
     - The gain controller, BIST engine, lane port and capture have no
       ``scan_en`` port, so a gate placed inside them with its test pin tied
       low stays shut in shift and breaks the chain.
     - low
     - Gates of those units stand in ``lsm_lane``, the register file or the
       centre, or the units get ``scan_en``. The scan check also holds every
       clock gate's test pin on ``scan_en``.
     - ``make scan-sim``; the scan check with that rule
   * - 117
     - Change 6 shortens the FFT to 2,048 cycles, which removes the
       specification's argument that ``load_q`` still names the right block
       when its result arrives: the next averager can start about 200 cycles
       before the result reaches the gain controller.
     - low
     - Before change 6, the RTL is shown to hold ``working_busy`` until the
       result arrives, and the specification's argument is restated on that.
     - ``load_alarm`` with four lanes asking together, the lane under test
       served last, its next block closing as the averager finishes
