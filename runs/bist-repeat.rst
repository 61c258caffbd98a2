BIST runs in a row
==================

Every BIST after the first since a core reset ended a few dozen cycles after
its start, with the result loaded from the fail bits of the run before, while
the lanes' engines still ran March C-. The lane control's idle flag rose on the
same edge as ``st_bist_done_q``, the copy of the engine's one-cycle done. With
every enable at 0 the lane's clock gate then closed before that copy could
clear, and the lane's ``bist_done`` output stayed at 1. At the next accepted
start the register file ended the run from that level one cycle after
``bist_running`` rose. Commit c9e0060 mends it in both places: the idle flag
also waits for the input of every status register, and the register file
takes a lane's done only on its rise.

The bench ran one BIST after each reset, so it never met the fault. The
``regs`` run now ends with both resets and three BIST runs in a row (task
``bist_repeat``), with every lane disabled, no samples, and only status
reads and the W1C of ``IRQ_STATUS[8]`` between them. A read-back or an
enable between the runs would restart the lanes' clocks and hide the stale
level. Every run must show ``STATUS[8]`` at the first read after its start,
reach ``irq`` 10,240 to 10,291 cycles after the ``clk`` edge that takes the
start write, read 0 in ``BIST_RESULT`` and drop ``irq`` when its bit is
cleared. Every lane is then enabled and loads block A8 of case
``bench_sweep``, whose spectra file holds that load block's own averages, and
bins 0 to 510 in steps of 85 are read back. The test went into ``regs``
because sign-off allows twelve runs and ``regs`` already holds the BIST
checks.

On the RTL before the mend
--------------------------

We took the RTL of commit aef0a69 with the bench and cases of commit 7c55876
into the build folder and ran sign-off's bench on it (run ``bench36-bad``)::

   git archive aef0a69 | tar -x -C build/bad
   rm -r build/bad/tb build/bad/tests
   git archive 7c55876 tb tests | tar -x -C build/bad
   cd build/bad && signoff run signoff/lsm.toml --only design,bench -j 4 --out ../signoff/bench-bad

``regs`` fails with 45 errors, and the other eleven runs pass. The first run
in a row passes. The second has ended before the first ``STATUS`` read, and
the third waits for the lanes to go idle after the second's march and then
ends at once. The lanes are then enabled while the third run's march still
runs over their memories, and their load blocks decide wrongly:

.. code-block:: text

   [453605000] BIST run 1 of 3 took 10263 cycles from its start write in the core to irq
   [455101000] ERROR BIST run 2 of 3, started: 008 reads 00000200, expected 00000300 (mask 00000f00)
   [455101000] ERROR BIST run 2 of 3 took 33 cycles from its start write in the core to irq, expected 10240 to 10291
   [455641000] ERROR BIST run 2 of 3, ended: 008 reads 00000200, expected 0000020f (mask ffffffff)
   [533794000] ERROR BIST run 3 of 3 took 10068 cycles from its start write in the core to irq, expected 10240 to 10291
   [534334000] ERROR BIST run 3 of 3, ended: 008 reads 00000200, expected 0000020f (mask ffffffff)
   [628983000] ERROR lane 0 block 16: codes atten 63 step 0, expected 63 1
   [648765000] ERROR lane 0: MARGIN 00000384 after decision 1, expected margin -667 bin 439
   [662577000] ERROR lane 0 bin 0: read back 5dc7238eadc7238e40000000, expected 218172b575583e2c1f803b68
   [663476000] ERROR lane 0 bin 85: read back 000000000000000000000000, expected 2185246871aef3781184a200

On the RTL of commit c9e0060 with the same bench (run ``bench36``, ``signoff
run signoff/lsm.toml --only design,bench -j 4 --out build/signoff/bench``)
every run passes. The four-state simulator gives the same outcome for
``regs`` on both (runs ``bench36-4state``, pass, and ``bench36-bad-4state``,
the same 45 errors, with 32 instead of 33 cycles for the second run).

==================================  ============================  ===============
Check in ``regs``                   RTL of aef0a69                RTL of c9e0060
==================================  ============================  ===============
run 1, start write to ``irq``       10,263 cycles                 10,263 cycles
run 2, ``STATUS`` after the start   0x200                         0x300
run 2, start write to ``irq``       33 cycles                     10,261 cycles
run 3, start write to ``irq``       10,068 cycles                 10,263 cycles
``STATUS`` after runs 2 and 3       0x200 (no lane idle)          0x20F
``BIST_RESULT``, every run          0                             0
load block A8, four lanes           step 0, bin 0, +900 or +1108  as the model
read-back, 7 bins a lane            28 of 28 wrong                28 of 28 match
``regs`` run                        45 errors                     pass
==================================  ============================  ===============

Sign-off's bench check passed all 16 items in 29.4 s with its build (run
``bench36``). The twelve runs took 9.5 s together, ``regs`` 0.94 s for 748 us
simulated (0.40 s for 374 us before, run ``bench36-base`` at c9e0060), and the
other runs' transfers, decisions and figures did not move.

What went unchecked
-------------------

The bench drives the ports only and may not reach inside ``dut``, so no macro
fault can be injected. Every run reads 0 in ``BIST_RESULT`` on both RTLs, and
a stale result with fail bits set, which the fault also gave, is not shown by
the bench.

The bench was not run with ``LANES`` = 2. Its ``LANES`` must equal the
default of ``lsm`` (4), and a two-lane build would need a parameter override,
which sign-off's bench may not make.

Coverage, mutants and the gate-level runs were not repeated. Each of them
runs ``regs``, which now takes about twice as long.
