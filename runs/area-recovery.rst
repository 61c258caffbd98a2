Area recovery and release 1.1
=============================

Release 1.0 was signed off with two lanes, but one lane's power can't reach
35% of full load with two, and four lanes synthesized to 165,191 cells, above
the about 150,000 that the sign-off machine takes in one level. The RTL freeze
was lifted for this job to recover area without cutting function, so that a
four-lane build fits, and the smaller two-lane block is released as 1.1. The
goal was a four-lane synthesis with the flow's script of at most 140,000
cells. It gave 138,128 (run syn-l4-r11). The RTL is frozen again at commit
3228df7, the last commit of this job to change ``rtl/``.

Where the cells were
--------------------

``make synth-units`` synthesizes with every module kept apart and
``flow/unit_area.py`` counts the cells of each unit. The counts below are of
the RTL of release 1.0 (commit 55418e3, which only adds the unit option to the
synthesis script); a kept-apart build comes within 0.6% of the flat one. The
plan's budgets are those of the architecture's unit table, per copy.

======================  ======  =========  ==========  =========  ==========
Unit                    Plan    Per copy   Flip-flops  LANES = 2  LANES = 4
                                           per copy
======================  ======  =========  ==========  =========  ==========
capture                 1,500   620        137         1,240      2,432
FFT multipliers (2)     (in     10,146     514         20,292     40,864
                        below)
FFT butterflies (2)     13,000  6,079      1,468       12,159     24,276
FFT sequencer, twiddle  2,500   1,175      104         2,350      4,604
averager                5,500   13,705     1,721       27,410     54,752
gain controller         1,200   400        57          801        1,576
BIST                    1,200   688        71          1,376      2,696
lane control            none    1,925      220         3,850      7,756
SRAM wrappers (6)       none    1,571      1,460       3,142      6,312
lane top, lane port     600     636        223         1,273      3,066
evaluator               8,000   13,358     1,525       13,358     13,553
registers, bridge       4,000   2,525      614         2,525      3,857
total                                                  89,849     165,839
======================  ======  =========  ==========  =========  ==========

The flat synthesis of release 1.0 held 26,377 flip-flops at four lanes. A
trial with the register policy free dropped or joined 3,562 of them and gave
160,598 cells, which measures what the keep-register policy preserves. 2,796
of those were in the SRAM wrappers. The causes, largest first:

- Hold multiplexers. The library has no flip-flop with an enable, and
  synthesis turned only 11 bits into clock gates (the rest it reported late or
  untimed, also with the register policy free), so every register with a load
  enable carries a multiplexer of about 2.4 cells a bit. The FFT datapath's
  collection and hold registers are 448 bits a datapath, the averager's window
  registers 200 bits a lane.
- The FFT multiplier. Four 16 x 16 products, registered as eight 16 x 8
  partial products (229 flip-flops a multiplier) and summed in a second stage.
- The averager. Its cross and square units registered partial products, the
  S_xx update had two normalisers that each idled every other cycle and kept a
  first slot that S_xx never uses, and the update and normaliser datapaths
  were one or two bits wider than the formats need.
- The SRAM wrappers. Each registered 64 copies of two BIST data bits, and each
  buffer 64 copies of a two-bit write mask, so 62 of every 64 staging
  flip-flops held a copy that the keep-register policy preserves.
- The evaluator. G S_xy was formed as split partial products summed in a
  second stage, and A and T each had an alignment shifter although only one
  of them is ever shifted.

The twiddle ROM looked up a 129-entry quarter table twice. The lane control,
register file and bridge hold the registers the specification requires and
were left as they are.

Changes
-------

Each change keeps every port's timing cycle for cycle and every result bit,
except the averager's write data in cycles without a write (specification,
section Datapath pipelines). Each was measured by a flat four-lane synthesis
on the commit before it. Flat counts move by 300 to 500 cells between builds
for changes elsewhere, so the small steps are within that spread, and the
steps do not add up exactly.

==========================================================  ========  =========
Change                                                      Commit    Cells,
                                                                      LANES = 4
==========================================================  ========  =========
release 1.0 RTL                                             55418e3   165,191
wrappers: two-bit write mask, two BIST data bits            e669e3e   -2,945
FFT multiplier in three real products                       d16bf23   -4,580
twiddle ROM on octant tables (c0cd869), fold first          2ff7210   -1,226
averager cross and square register whole products           909e3c2   -2,081
averager update and normaliser widths                       7522066   -1,289
one S_xx normaliser for both steps, no first slot           32ae7c1   -4,121
bins from the cycle count (87c9518), 4-bit shift count      965841a   -398
evaluator G S_xy as one product                             439d6d1   -834
shared alignment shifter (e138995), 37 flip-flops fewer     0db6ea9   -237
FFT collection and hold registers behind load gates         5a60823   -8,208
averager window and stored-word registers behind gates      d8ed22c   -1,841
release 1.1 RTL                                             3228df7   138,128
==========================================================  ========  =========

With two lanes the flat synthesis fell from 89,296 to 75,150 cells
(-15.8%), 14,091 to 11,572 flip-flops and 1.391 to 1.168 mm2 of cells. The
per-unit table of release 1.1 (``make synth-units``):

======================  =========  ==========  =========  ==========
Unit                    Per copy   Flip-flops  LANES = 2  LANES = 4
                                   per copy
======================  =========  ==========  =========  ==========
capture                 605        137         1,211      2,392
FFT multipliers (2)     9,213      264         18,426     36,544
FFT butterflies (2)     3,997      1,468       7,995      16,012
FFT sequencer, twiddle  1,102      105         2,205      4,360
averager                11,388     1,396       22,777     45,840
gain controller         399        57          799        1,584
BIST                    696        71          1,393      2,644
lane control            1,772      220         3,545      7,148
SRAM wrappers (6)       983        872         1,967      3,956
lane top, lane port     588        223         1,178      2,843
evaluator               12,653     1,330       12,653     12,795
registers, bridge       2,560      614         2,560      3,865
total                                          76,794     140,068
======================  =========  ==========  =========  ==========

Every change passed the unit benches, the model test and the top-level
testbench on the RTL (sign-off's bench group), and ``make equiv-synth`` on
the synthesized netlist. The FFT multiplier, the twiddle ROM and the
evaluator's arithmetic were also proved or checked against the old RTL
(twiddle register by register with the equivalence checker, the multiplier's
identity with Z3 and an exhaustive C check of all 2^32 operand pairs, the
evaluator's combinational datapath with the equivalence checker and 2.2
million random cycles side by side). The averager was compared side by side
with the old one over 32 million random cycles. The equivalence checker could
not relate old and new registers for the multiplier, the averager's counters
and the whole-product stages (undecided after 10 to 28 minutes), so those
rest on the simulations above. The review of the change is in the design
review, findings 21 to 25.

What limits the count now: the averager (11,388 cells a lane against the
plan's 5,500) and the FFT multipliers (9,213 a lane) are the largest units,
and the evaluator is 12,653 against 8,000. A three-cycle bin in the averager,
with the cross multipliers also forming the squares, would save an estimated
2,500 to 3,000 cells a lane but changes the averager's schedule, and was not
made.

Release 1.1
-----------

The outline was derived again as at the freeze. A clock-tree run of the new
netlist on the release 1.0 outline (run cts-l2-r11-outline) measured
1,441,965 um2 of cells after the tree and repair, against 1,168,704 um2
synthesized. With the 1.205 mm2 of macros that gives a core of 4.270 mm2 at
62%, 245 rows at 5:1, a core of 4,630.56 x 926.10 um and a die of
4,668.96 x 933.66 um (``flow/settings.tcl``). The macro columns, pins, taps
and grid come from the same scripts; the taps of sign-off's power sources
moved with the die width. The layout then closed in one pass: placement,
the tree, routing and the ECO round took under two minutes at eight threads,
with no global-route overflow and no router violation.

The whole sign-off run signoff-l2-r11 reads ``SIGNOFF PASS`` with 29 groups
(excerpt ``signoff-l2-r11.txt``), recorded in ``signoff.csv``. Its worst
setup path is the averager's cross unit (+0.398 ns at the slow corner), then
the FFT multipliers (+0.441 ns), which the review had flagged (findings 21
and 22). Sign-off's RTL check still rests 342 of 37,911 compare points on
random cycles, now on the cross unit's sum register (860 points on its
partial products before). ``make equiv`` proves the synthesized netlist
equal to the RTL, and the final netlist equal to the synthesized one.

The first CI dry run on a clean clone of the release failed in one step:
the equivalence checker gave no answer on the final netlist against the RTL
within its 300 s budget (119 compare points in the multipliers' cones open,
exit 2), where release 1.0 had passed in 15 s. With a budget of 1,200 s at
eight threads 58 points stayed open. The synthesized netlist
against the RTL passed in 21 s, and the final netlist against the
synthesized one passes in a second, so ``make equiv`` now proves the final
netlist in those two steps (``tools/README.rst``, section Equivalence). With
one NAND2 of the final netlist turned into a NOR2, the second step ends with
exit 2 and fails.

==========================================  =====================  =====================
Figure                                      release 1.0            release 1.1
                                            (signoff-l2-closure,   (signoff-l2-r11,
                                            power-l2-closure)      power-l2-r11)
==========================================  =====================  =====================
synthesized cells, two lanes                89,284                 75,138
flip-flops                                  14,091                 11,572
synthesized cells, four lanes               165,191                138,128
cells placed                                106,300                88,518
cell area after the ECO                     1.748 mm2              1.454 mm2
die                                         4.830 mm2              4.359 mm2
utilization                                 62.1%                  62.0%
setup slack, ``func``, slow                 +0.705 ns              +0.398 ns
setup slack, ``shift``, slow                +1.243 ns              +0.573 ns
hold slack, fast                            +0.089 ns              +0.110 ns
wire length                                 5.819 m                4.908 m
IR drop                                     0.389%                 0.288%
full load, own basis                        100.90 mW              78.78 mW
one lane, own basis                         53.19 mW (52.7%)       41.99 mW (53.3%)
idle, own basis                             5.19 mW                4.97 mW
idle cells / full-load cells                6.6%                   8.8%
sign-off's power, full load                 104.90 mW              74.60 mW
mutants caught                              26 of 30               28 of 30
==========================================  =====================  =====================

Full-load power fell by 22%, all of it in the standard cells (macros 22.3 mW
in both). The idle share rose because idle power is mostly the trunk and
leakage, which shrank less than the datapaths. One lane still draws the
shared part and one lane of two, 53.3%, so that row stays open. The split
(5.2 mW shared, 36.8 mW a lane) puts one of four lanes at about 27.6%.

Four-lane placement trial
-------------------------

The release 1.1 RTL at ``LANES`` = 4 was synthesized and placed with the
floorplan script's branch for more than two lanes (run place-l4-r11, excerpt
``place-lanes4-r11.txt``, picture ``doc/layout-lanes4-trial.png``). That
branch still sizes the core from the larger of the plan and the netlist's
growth (1.15 for scan, 1.175 for the tree), here 2.916 mm2 of cells, so the
core is 6,558.24 x 1,311.66 um, 5:1, and the placed design fills 58% of it,
below the 62% target: the measured growth of two lanes (1.23) would give a
smaller core. Nothing after placement was run.

==========================================  ==========================
Figure                                      place-l4-r11
==========================================  ==========================
synthesized cells                           138,128 (21,534 flip-flops)
die                                         6,596.64 x 1,319.22 um
placed utilization                          58%
setup slack, slow, placed, ideal clocks     -0.842 ns (TNS -14.8 ns)
global route after placement                16 gcell edges over, by one
                                            track each, all with free tracks
scan chains                                 20, at most 1,400 flip-flops
==========================================  ==========================

The failing paths all run through one multiplier, lane 2's reference FFT,
from ``twiddle_re[2]`` to ``out_re`` and ``out_im``. About 2.7 ns of the
path are two long nets (0.14 to 0.15 pF each), so its cells were spread
apart by placement; its logic alone takes about 5.3 ns of the 7.69 ns period.
The flow's repair after the tree normally takes such nets, but the trial
stops before it, so this is the path the four-lane build must watch.

make signoff and what was not run
---------------------------------

``make signoff`` ran once from a clean clone of commit 05f96c2 with an empty
build folder, in 25 minutes (excerpt ``make-signoff-r11.txt``). Its layout
and power report equal those of the runs above byte for byte. Sign-off read
``SIGNOFF PASS`` (the lock check has nothing to compare in a clone on its
own), and every own check passed except power, which fails on the one-lane
budget listed in ``signoff/pending``.

Not run for release 1.1: ``signoff run --release`` (made for release 1.0),
and the four-lane flow after placement. The equivalence checker gave no
answer on the old and new multiplier, the averager's removed counters and
its whole-product stages, as said above. ``duplicates --change`` on the job
found 26 pairs of similar places, all of one shape (register blocks, case
tables, bench loops), and none was merged.
