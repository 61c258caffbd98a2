Clock tree and the macro clock advance
======================================

Each lane's macros must see their clock 0.9 to 1.2 ns before the lane's
registers. All of them hang on the lane's root gate, so the advance has to
come from the branches behind that gate. These runs started from the placed
database of place-l2-final (commit 021373f, before scan stitching) and were
judged right after the tree, with placement estimates at the slow corner.

With the macro clock pins left on the lane clock, the tree builder balances
them with the registers and the advance is zero. We therefore take them off
before the tree and give each lane a branch of its own afterwards: a root
buffer beside the gate, one node for the two macros of each channel and one
leaf at each macro's clock pin. Each root gate first moves to the middle of
its lane's macro clock pins, which keeps that branch short.

A branch tapped at the gate gave 0.60 to 0.71 ns in lane 0 and 0.69 to 0.83 ns
in lane 1, because the branch itself takes about 0.65 ns. The lane registers
need a delay of their own behind the gate. Two findings decided how:

- The tree builder does not count a delay cell that stands in the tree before
  it runs. A pad behind lane 0's gate alone left the lane 0.3 ns later than
  the centre (trial with pads on the lanes only).
- Nets named to the builder as nets to skip lose their balance too. With the
  gate's own net skipped, the lanes ended 0.3 ns behind the centre and the
  whole tree 0.6 ns later.

Since the builder ignores the pads, equal pads on every branch keep its
balance. Every lane's registers sit behind a pad (sg13g2_dlygate4sd2_1, about
0.3 ns) after the root gate, and the rest of ``clk`` behind an equal pad at the
centre. The macro branch taps the gate ahead of the pad.

===========================  =========  =========  =========  ==========
Region (mean late arrival)   no pads    lane pads  all pads   all pads
                                                              and branch
===========================  =========  =========  =========  ==========
lane 0                       2.478 ns   2.957 ns   2.903 ns   2.831 ns
lane 1                       2.481 ns   2.867 ns   2.904 ns   2.836 ns
lane ports                   2.482 ns   2.653 ns   2.911 ns
centre                       2.477 ns   2.653 ns   2.889 ns
evaluator                    2.487 ns   2.661 ns   2.901 ns
===========================  =========  =========  =========  ==========

The last column uses the midpoint of early and late arrival, as the port
budgets do. Lane 1's gate is fed about 0.25 ns earlier than lane 0's, so its
macros then came 1.25 to 1.32 ns early. The script now puts delay cells ahead
of a lane's branch root, the largest first that keeps every macro of the lane
at 1.0 ns or more, because the routed wires later take up to 0.09 ns of the
advance. In the final run lane 1 got one sg13g2_buf_1 (1.218 ns to 1.086 ns).

The trunk rule (double width and spacing) is on the 23 nets of ``clk`` and
``hclk`` from their pins up to the gates, the pads and the last buffers before
registers. Timing repair after the tree ran without ODB-0445, since the tree
itself is built with ``-apply_ndr none``. Every gate output got a tree, so no
small clock needed a buffer by hand.

Final figures (run route-l2-gap140, commit 97c5dc2 with the uncommitted
backend flow):

============================  =================  =================
Figure                        after the tree     routed, after ECO
============================  =================  =================
macro advance, slow           0.99 to 1.10 ns    0.94 to 1.07 ns
macro advance, fast           0.49 to 0.53 ns    0.43 to 0.47 ns
port registers off the mean   at most 0.047 ns   at most 0.065 ns
============================  =================  =================

Each stage writes the advance of every macro and the offset of every can_*
and code_* register to ``reports/clock.txt``. The fast-corner advance was not
held to a limit, since the specification gives the window at slow only.
