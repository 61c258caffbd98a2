Trial synthesis and the lane count
==================================

The first synthesis took the full four-lane RTL (commit 1b71678) with the
flow's script: slow Liberty, the technology LEF, every register kept under its
name and polarity, four threads. It gave far more than the plan's 110,000
cells.

==============================  =============  ============
Figure                          LANES = 4      LANES = 2
==============================  =============  ============
cells                           168,760        91,260
registers                       27,273         14,539
area with macros                5.061 mm2      2.630 mm2
cell area                       2.651 mm2      1.425 mm2
==============================  =============  ============

The plan counted about 114,000 cells for four lanes. The units that grew are
the averager (11,849 cells against 5,500, from the floating-point update of
both power words), the evaluator (13,252 against 8,000) and the flip-flops
that the keep-register policy holds, about 27,000 against 20,000. The
sign-off machine takes about 150,000 cells in one level, and the accepted
two-lane variant comes nearest the planned size, so ``LANES`` is 2 from here
on. The RTL, the register map and the model keep their four-lane form, and
the four-lane netlist still places (run place-l4, WNS -0.001 ns with ideal
clocks).

Some of the gap is registers that hold constants: the BIST masks of every
macro and the masks of the power memories, 1,600 flip-flops in four lanes,
went straight to the macros after this run (commit be24404).

Not run on the four-lane netlist: scan stitching, the clock tree and
anything after it.
