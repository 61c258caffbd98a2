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
``.exp`` file or nothing (a dropped, aborted or ignored block). The checks are:

- at each ``code_valid``, ``code_atten`` and ``code_step`` against the line, and
  the latency from the edge at which the last sample enters the input register
  to the edge at which ``code_valid`` rises (at least 2,560 and at most 7,000
  cycles),
- soon after, ``MARGIN``, ``GAIN`` (with the gain code NOM_GAIN minus the new
  attenuation, floored at 0), ``DECISIONS`` and the lane's alarm bit in
  ``IRQ_STATUS``, which is then cleared,
- for a line with no qualifying bin, no ``code_valid`` and, 6,400 cycles after
  the close, ``MARGIN[31]`` set with ``MARGIN[24:0]`` unchanged,
- codes that change without ``code_valid``, a ``code_valid`` that no block
  expects, and codes other than 63 and 15 during a core reset,
- the AHB-Lite protocol on every transfer: 6 to 12 wait states for OKAY, the
  two-cycle ERROR response, ``ahb_hrdata`` at 0 outside the last cycle of an
  OKAY read, and ``ahb_hreadyout`` at 1 with ``ahb_hresp`` at 0 during a fabric
  reset,
- spectra read back through ``RB_CTRL`` against the lane's ``.spc`` file,
- the order in which lanes whose blocks closed in the same cycle decide, which
  must follow the round robin of the evaluator (lane 0 first after a reset).

Lanes are identical and their FFT and averager run for a fixed number of
cycles, so lanes that close together ask for the evaluator together. The
bench predicts the order only while it knows every pass since the last
decision. A block that is dropped, aborted or has no qualifying bin, and any
read-back, leaves the order open until that work is surely over, and the next
decision sets it again.

Runs that decide blocks print ``FIGURE lane_msps`` (512 samples over the
longest close-to-close interval of two decided blocks in a row, the lowest over
the lanes) and ``FIGURE latency_cycles`` (the longest latency seen). A watchdog
ends any run after 2 ms of simulated time.

The bench's ``LANES`` constant must equal the default of ``lsm`` (2), because
the bench cannot read it. The bench was checked with both 4 and 2. Register blocks
and bits of lanes at or above ``LANES`` are expected to read as 0.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Run
     - What it does and checks
     - Covers
   * - ``workload``
     - Case ``workload`` on every lane, all lanes closing in the same cycle at
       the rated rate, five blocks each. Every decision, no overrun, three
       read-back bins a lane. It is mostly traffic and gives the activity for
       power.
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
       of the code. Lane 1's alarm also drives ``irq``. Both resets are then
       applied and case ``bench_corners`` runs on both lanes, with twelve
       read-back bins a lane.
     - review 1, 10, 13, evaluator and FFT range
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
       (grid F).
     - review 2, 12, 14
   * - ``regs``
     - Every register's reset value and access type, unmapped addresses, W1S
       and W1C (with BIST as the source), ERROR for ``ahb_hsize`` other than 2
       and for unaligned addresses, pipelined and burst transfers,
       ``ahb_hready`` held low by the interconnect (the address is not taken,
       or taken once when it rises), and IDLE and BUSY cycles with the slave
       selected.
     - AHB-Lite register port, register map
   * - ``resets``
     - Both resets at 100 ns from power-up. A 100 ns fabric reset during
       traffic with a read in its first ``hclk`` cycle after, the lane still
       deciding and the configuration kept. A fabric reset swept in 3.7 ns
       steps over a 32-bit write's whole crossing, the register holding the
       old or the new value. Core resets of 300 ns and 100 ns in mid-FFT, each
       with ERROR for the transfer in progress and a read in the first cycle
       after. The next block must decide as from reset. A core reset swept in
       7.3 ns steps over a write.
     - resets, review 14, 15
   * - ``overrun``
     - Workload lane 2's stream on lane 0. Three blocks at one sample every 8
       cycles, so the second is dropped and flagged on ``irq``, then two at the
       rated rate with no further overrun.
     - lane schedule
   * - ``mbist``
     - A start refused with a lane enabled (``STATUS[10]``), then an accepted
       start with a read-back and a second start during it. BIST must take
       10,200 to 10,340 cycles from the start write to ``irq``, pass, and
       release the read-back.
     - memory BIST
   * - ``readback``
     - Two workload blocks on every lane. A read-back asked while the last lane
       averages is served after its evaluator pass with the new averages, and a
       second ``RB_CTRL`` write meanwhile is ignored. Six bins a lane while
       enabled, one a lane while disabled (at once), then every bin of every
       lane, and zeros at once for lane indices at or above ``LANES``.
     - spectrum read-back

Vectors
-------

Cases ``workload``, ``margin``, ``gain`` and ``floor`` come from the model's
vector generator. The runs ``enable``, ``overrun`` and ``readback`` need
expectations for streams that are interrupted or cut short, so
``tests/cases/gen_bench_cases.py`` builds the cases ``bench_enable``,
``bench_overrun`` and ``bench_readback`` from the workload streams with the
model's own lane, and the case ``bench_corners`` from streams of its own. The
generator refuses a case in which the tested effect would not show, for example
a load after an enable that decides the same as an update.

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
          so every bin of tiny power (S_xy mantissa below 2^10 at exponent 0)
          is exactly at minus one and bin 0 is worst. A reference whose first
          pass writes 23170, so the second pass shifts by 3. A 1 LSB residual
          against a full-scale reference (within 0.1 dB of 0 dB) and a residual
          of zero (d = 0 in every bin).
========  =====================================================================

Every check was seen to fail once, on perturbed vectors, on a copy of the bench
with wrong expectations, or on a faulty stand-in for ``lsm`` with the same
ports.

Results
-------

Results of the sign-off bench (Verilator) on the two-lane RTL, unchanged
since commit 8e1f859. All eleven runs take 17 s together, the read-back of
every bin of both lanes most of it. The same runs pass in the four-state
simulator.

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
     - 329 us
     - 9.1432
     - 4,766
   * - ``one_lane``
     - pass
     - 325 us
     - 9.1432
     - 4,232
   * - ``lanes03``
     - pass
     - 323 us
     - 9.1432
     - 4,232
   * - ``idle``
     - pass
     - 73 us
     - 
     - 
   * - ``margin``
     - pass
     - 969 us
     - 10.8338
     - 4,766
   * - ``enable``
     - pass
     - 1,545 us
     - 9.1432
     - 4,766
   * - ``regs``
     - pass
     - 150 us
     - 
     - 
   * - ``resets``
     - pass
     - 347 us
     - 9.1432
     - 4,766
   * - ``overrun``
     - pass
     - 243 us
     - 9.1432
     - 4,232
   * - ``mbist``
     - pass
     - 82 us
     - 
     - 
   * - ``readback``
     - pass
     - 1.0 ms
     - 9.1432
     - 4,766

The goal of 64/7 = 9.142857 MS/s is met at the 7.692 ns period with 512
samples in 7,280 cycles. The margin run feeds one sample every 12 cycles,
which is why it shows a higher rate. With two lanes the longest latency is
4,766 cycles, since a lane waits for one other lane at most.

Known misses and limits
-----------------------

The core reset reaches the fabric side of the bridge through a synchronizer,
so a transfer whose data phase ends within two ``hclk`` cycles of the reset's
assertion may still end OKAY. The interface states this window, and the
``resets`` sweep allows exactly two ``hclk`` cycles.

The bench does not check a failing BIST (it cannot inject a memory fault), a
status event in the same core cycle as its W1C write, the ``irq`` delay to
better than 5 ``hclk`` cycles, or the scan ports, which stay at 0. It checks
neither the FFT's nor the averager's exact duration, only the latency limit,
because the specification gives their cycles only as upper bounds. The order
check assumes that identical lanes take the same time, so a lane that is
slower than its neighbour by a few cycles shows only if it is the one that
should be served first.

The margin run treats its floor case as optional. When
``tests/cases/floor/regs.txt`` is missing, the bench runs case ``margin``
alone, prints a note and still passes, so a lost case folder would drop the
floor check without a failure. The bench is locked while the area is
recovered for release 1.1, so this stays as it is. At the bench's next change
a missing case file must fail the run.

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

Coverage
--------

All runs together reach the figures below (sign-off coverage, Verilator).
The first column is the bench at commit a6f911a, the second adds case
``bench_corners`` and the order check, and the third also leaves out code
that no input can reach, each exclusion with its reason in ``signoff/lsm.toml``.

==========  ==========  ============  =================
Figure      Before      New tests     With exclusions
==========  ==========  ============  =================
lines       98.57%      98.95%        99.61% (2068 of 2076)
branches    97.92%      98.37%        99.45% (1085 of 1091)
==========  ==========  ============  =================

The exclusions are the unused codes of two state machines, the unused
entries of the twiddle table, the arbiter's RELEASE state and its read grant
that turns into a pass (a lane never holds both requests, and drops its
request before its beat or result arrives), d below -32768 (d never falls
below -30719), and a lane that finds its read-back beat still waiting when it
asks for a pass (with two lanes it waits for one pass at most). Still
uncovered, though some input could reach them: the S_xy mantissa clamp (only
the averager's unit bench reaches it), a core reset in the one cycle in
which the bridge loads a transfer, a lane disabled in the one cycle between
its averager and its request, an alignment distance above 63, Q of 2^33, and
``test_mode``, which the bench holds at 0.

Reset check
-----------

``make reset-check`` runs ``tb/checks/lsm_reset_check_tb.sv`` in the
four-state simulator. Both resets are held for 100 ns from power-up, then
released, and from the end of the 100 ns on no ``code_*``, ``ahb_hrdata``,
``ahb_hreadyout``, ``ahb_hresp`` or ``irq`` bit may be X or Z for 400 ``clk``
cycles. ``RESET_CHECK_NETLIST=FILE`` runs it on a netlist instead of the RTL.
It passes on the RTL and on the final netlist, and CI runs both.
``make reset-check-bad-input`` shows it failing on a copy of the RTL whose
attenuation register has no reset.

The check first watched ``scan_out`` too. On the final netlist six chains end
on data registers without reset, so their ``scan_out`` bits are X after
reset, which is expected: those outputs carry nothing outside shift. The
check now leaves ``scan_out`` out, and the scan shift simulation covers it.

Mutants
-------

The mutant draw follows the RTL, so the area recovery of release 1.1 drew a
new set. On the release 1.1 RTL sign-off catches 28 of 30 over all modules
(93.3%, the bar is 85%) and 18 of 20 in control logic (90%, the bar is 70%),
run signoff-l2-r11. The bench was locked during that job, so the four
survivors got no new test. What each would need:

========  ============================================  ===============================================
Mutant    Change                                        Test it needs
========  ============================================  ===============================================
24        the test pin of the residual FFT's third      none in functional operation: the third
          load gate stuck at 1, so ``word_c`` loads     collection register is read only in the cycle
          every cycle                                   after its load, when it still holds that word.
                                                        A scan test of the gate's test pin, or a check
                                                        that the gate stays shut outside its load
98        (control) lane 1 reads buffer REF0 while      an assertion that a buffer of the capture set
          capturing into it                             is never read, or a power check of the read
                                                        enables; the read word is never selected
32        the evaluator's N = 0 flag stuck at 0         a bin at exactly minus one whose d, taken
                                                        through the logarithm of Q = 0 instead of the
                                                        flag, does not saturate the margin as -32768
                                                        does; not yet worked out
101       (control) the capture counter without its     a four-state run that reads the counter before
          reset                                         the first block clears it, as the reset check
                                                        does for the control outputs
========  ============================================  ===============================================

The numbers are those of sign-off's draw (``mutants/mutants.csv`` of the
run). The rest of this section describes the draw of release 1.0.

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
