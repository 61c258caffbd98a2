Kitchenet-LSM specification
===========================

Kitchenet-LSM (design level ``lsm``) is the loop-stability monitor of a
four-channel DVB-T2 gap-filler, in IHP SG13G2 at 130 MHz. Each of its lanes
watches one channel. A lane captures 512-sample blocks of the transmitted
reference and of the canceller residual, transforms both with a
block-floating-point FFT, windows them in frequency and keeps exponentially
averaged reference power S_xx and cross power S_xy for every bin. A shared
evaluator scales each bin by the lane's forward gain G, forms the open-loop
response L = G S_xy / S_xx and finds the least distance of L from minus one
over the channel. The lane's gain controller turns that margin into an
attenuation code and a canceller step-size code.

The top parameter ``LANES`` sets the size. The plan has four lanes, and
this implementation builds ``LANES`` = 4 since release 2.0, with lanes 0 and
1 west and lanes 2 and 3 east of the centre. The first synthesis of four lanes
gave 168,760 cells, so releases 1.0 and 1.1 built the two-multiplex variant
(``LANES`` = 2), which stays rebuildable from the commit of release 1.1. The
area recovery of release 1.1 brought four lanes to 138,128 synthesized cells.

The RTL was frozen for release 1.0 at commit 8e1f859. The freeze was lifted
for release 1.1 to recover area without cutting function, so that a four-lane
build fits the sign-off machine and the two-lane block shrinks. Section
Datapath pipelines states what changed. The RTL is frozen again at commit
3228df7, the last commit of that job to change ``rtl/``. Release 2.0 changed
only the default of ``LANES`` to 4 (commit 8330e1d), and that commit is the
RTL freeze of release 2.0. A later RTL change needs a reason from a sign-off
report, a review finding or a failing test, and is recorded in the run table.

Release 2.1 changes the S_xy format, because the integer S_xy of release 2.0
missed the margin's 0.1 dB resolution by up to 3.9 dB in weak bins at high
gain (sections Number formats and Margin accuracy). The RTL changed in two
constants, the bias of the averager's S_xy normaliser and the evaluator's
alignment, at commit 1ebf25c, which is the RTL freeze of release 2.1.

Release 2.2 is the base for metal-only fixes after tape-out. Its RTL changes
only the ``ID`` register, because host software could not tell release 2.1's
S_xy read-back format from earlier ones (interface, Common registers). ``ID``
gains an interface version and a metal revision driven by four tie cells,
at commit e425ed1, which is the RTL freeze of release 2.2. The layout gains
spare cells (section Spare cells).

Release 2.3 is the first metal-only fix of release 2.2. The decision of a
lane's load block raised the margin alarm at each enable, because that
block's margin rests on one block's spectra (interface, Lane enable). The
gain controller now drops that alarm, and bit 0 of the metal revision is
set, at commit 79638c4, which is the RTL freeze of release 2.3. The base's
cells, places and upper metal layers stay as they are (section Rules for a
fix).

The outline of release 2.0 is frozen at 6,445.44 x 1,288.98 um (8,308,043 um2
of die, section Floorplan), and the die area goal is set to it. Releases 2.1
to 2.3 keep it.

The ports and registers are in the Kitchenet-LSM interface document. This document fixes the
number formats, the schedule and the unit boundaries, exactly enough for the
reference model in ``model/`` to match the RTL bit for bit.

Clocks, modes and resets
------------------------

======  ========  ==================  ====================================
Clock   Port      Period              Use
======  ========  ==================  ====================================
clk     ``clk``   7.692 ns (130 MHz)  lanes, evaluator, registers, BIST
hclk    ``hclk``  20 ns (50 MHz)      AHB-Lite bridge only
shift   both      40 ns (25 MHz)      scan shift, both driven by the tester
======  ========  ==================  ====================================

``clk`` and ``hclk`` are asynchronous. There are two modes, ``func`` and
``shift``. In ``shift`` ``test_mode`` and ``scan_en`` are 1, every clock gate
is open and the reset synchronizers are bypassed. Setup uncertainty is 3% of
the period (0.231, 0.6 and 1.2 ns), hold uncertainty 50 ps, and derates 5%
early and late on cells and nets.

Each lane region has its own core reset synchronizer, and the centre has one
for the evaluator, the register file and the core side of the bridge. The
fabric side of the bridge has an ``hresetn`` synchronizer, and a second
synchronizer on ``hclk`` brings the core reset into the fabric domain so that
the bridge can answer ERROR while the core is in reset. Only the handshake
control of the bridge is reset. The held address, write flag, write data and
read data have no reset and are loaded only while the other side is idle, so
a reset of one side cannot change what the other side is using.

The fabric releases ``hresetn`` just after a rising edge of ``hclk``, and a
transfer may start in the first fabric cycle after it. Three bridge registers
(``early_bad``, ``early_start`` and ``hreadyout``) take that transfer, so they
leave reset on ``hresetn`` itself and not on the synchronized reset. In
``func`` the constraints time ``hresetn`` as a fabric input, at most 8.0 ns
(40% of the period) and at least 0 after the ``hclk`` edge, so the recovery
and removal of those registers are checked at the slow and fast corners like
any other fabric input. We kept the RTL as it is because releasing them from
the synchronizer would hold off the first transfer by two cycles, which the
interface does not allow. ``rst_n`` has no such register and stays an
asynchronous input, bounded by one core period.

Number formats
--------------

===============  ==============================================================
Quantity         Format
===============  ==============================================================
input sample     12-bit two's complement I and Q
buffer sample    16-bit two's complement I and Q, the input times 16
buffer word      ``{Q odd, I odd, Q even, I even}``, 16 bits each, LSB first
block exponent   4-bit unsigned, E, the sum of the pass shifts (0 to 13)
S_xx word        ``{e[5:0], m[25:0]}``, value m 2^e, m unsigned
S_xy word        ``{e[5:0], r[28:0], i[28:0]}``, value (r + j i) 2^(e - 24), r, i signed
G                16-bit mantissa g, 5-bit exponent h, value g 2^(h-15)
d                16-bit signed, log2 abs(1 + L) in units of 2^-10
margin           16-bit signed, dB in units of 1/256 dB
gain code        8-bit unsigned, forward gain in units of 1/8 octave
===============  ==============================================================

A buffer word holds samples 2w (bits [31:0]) and 2w+1 (bits [63:32]) at word
address w. Rounding follows two rules throughout:

- ``rsh(x, s)`` is floor((x + 2^(s-1)) / 2^s) for s > 0 and x for s = 0, on
  signed or unsigned x (round half up).
- ``msb(x)`` is floor(log2 x) for x > 0.

FFT
---

The FFT is a 512-point radix-4 decimation in frequency with spans 128, 32, 8
and 2, then one radix-2 pass of span 1, in place on both streams of the working
set in lockstep. Each stream keeps its own scaling. Before a pass, M is the
largest magnitude of any I or Q value in that stream's block (abs(-32768) is
32768). Capture measures M for the first pass, and each pass measures it on
the values it writes, after rotation.

A radix-4 pass of span S (L = 4S) takes, for each n with q = n mod S in
every group, a = x[n], b = x[n+S], c = x[n+2S], d = x[n+3S], and forms

- t0 = a + c, t1 = a - c, t2 = b + d, t3 = b - d
- y0 = t0 + t2, y2 = t0 - t2
- y1 = (t1.re + t3.im) + j (t1.im - t3.re), which is t1 - j t3
- y3 = (t1.re - t3.im) + j (t1.im + t3.re), which is t1 + j t3

It shifts each by s: z_k = rsh(y_k, s) on I and Q, where s is 0 if M <= 4096,
1 if M <= 8192, 2 if M <= 16384, and 3 otherwise. It then writes x[n] = z0 and
x[n + kS] = rot(z_k, k q 512 / L) for k = 1, 2, 3. With the twiddle
w_t = (wr_t, wi_t), wr_t = rnd(32767 cos(2 pi t / 512)),
wi_t = -rnd(32767 sin(2 pi t / 512)), rnd rounding half away from zero,

- rot(z, t).re = rsh(z.re wr_t - z.im wi_t, 15)
- rot(z, t).im = rsh(z.re wi_t + z.im wr_t, 15)

For t = 0 the rotation is still computed (wr_0 = 32767), so z0 of a butterfly
is the only value written unrotated. The radix-2 pass takes a = x[2m],
b = x[2m+1], writes x[2m] = rsh(a + b, s) and x[2m+1] = rsh(a - b, s), with s
0 if M <= 16383 and 1 otherwise. No value overflows 16 bits under these rules.
The block exponent is E = the sum of the five shifts. The stored values then
approximate the unnormalised DFT of the buffer samples divided by 2^E.

After the last pass, buffer position p = 128 b1 + 32 b2 + 8 b3 + 2 b4 + b5
holds bin k = b1 + 4 b2 + 16 b3 + 64 b4 + 256 b5. Bin k therefore lies in
word ``{k[1:0], k[3:2], k[5:4], k[7:6]}``, in the half given by k[8].

Averager
--------

The averager reads the two working buffers in natural bin order and windows
in frequency, circularly:

- Wx[k] = 2 X[k] - X[k-1] - X[k+1], and Wy[k] alike from the residual,
  18-bit I and Q (the 1/4 of the window is dropped, since it cancels)
- P = Wx.re^2 + Wx.im^2 (unsigned), at exponent 2 Ex
- C = Wy conj(Wx), C.re = Wy.re Wx.re + Wy.im Wx.im,
  C.im = Wy.im Wx.re - Wy.re Wx.im (signed), at exponent Ex + Ey

Ex and Ey are the two block exponents. P and C are converted to the memory
formats, and the memories are updated in place. The normalising rule for an
unsigned value v at exponent b into an S_xx word is: e = max(0, b + msb(v) -
24), m = v 2^(b - e) (exact) if b >= e, else rsh(v, e - b); v = 0 gives e = 0,
m = 0. For a signed pair (r, i) at b into an S_xy word, the same rule applies
with msb(max(abs(r), abs(i))) - 27, and b is the stored exponent, 24 above the
value's own. C therefore enters at b = Ex + Ey + 24. The S_xx rule leaves one
bit of headroom, so its rounding never carries out of the mantissa. An S_xy
mantissa that rounds up to 2^28 does not fit in 29 bits, and is limited to
2^28 - 1, both on a load and on an update.

The S_xy exponent field is biased because S_xy is small where the margin
needs it most. A weak bin at high gain has S_xy = L S_xx / G, which is 2^-3
for S_xx = 2^17, G = 90 dB and abs(L) = -30 dB. A C of one block is an
integer at exponent Ex + Ey, but the average of many of them is not, and with
the field's least exponent at 0 the average lost its fraction (release 2.0).
With the bias the least exponent is -24, so an average keeps 24 bits of
fraction.

With m_avg = ``AVG_SHIFT`` and G = 8 guard bits, an update of S_xx by P is:

1. (mp, ep) = normalise(P, 2 Ex); (ms, es) is the stored word.
2. ew = max(es, ep); a = rsh(ms 2^8, ew - es); b = rsh(mp 2^8, ew - ep).
3. u = a + rsh(b - a, m_avg).
4. The new word is normalise(u, ew - 8).

S_xy is updated alike, component by component, with the shared exponents.
These are stored exponents, so ew - 8 can be below 0, and the rule's
e = max(0, ...) then rounds the result to 2^-24. The alignment shifts in
step 2 take any amount up to 63, and a shift of 37 or more leaves 0, since
a mantissa times 2^8 is below 2^37 in magnitude. With the bias they reach 48
on real inputs (a full-scale block onto a word that has decayed to field 0),
where release 2.0 needed 24. A word of 0 has the field 0, the least
exponent, so it never coarsens the alignment of an update.

On the first block after an enable (``load``), the new words are the
normalised P and C. Reset and every disable set ``load``, and BIST is refused
while any lane is enabled (Kitchenet-LSM interface, section Memory BIST). An update therefore never
meets a BIST pattern, a word of an earlier enable or a word of another
format.

The exponents stay inside their 6-bit fields. A loaded S_xx word reaches at
most 26 + 34 - 24 = 36 (P < 2^35 at 2 Ex <= 26), and a loaded S_xy word at
most 26 + 24 + 34 - 27 = 57 (each part of C below 2^35). An update ends at the
larger of its two exponents, or one above it where an S_xx average rounds up
to 2^25 or both S_xy mantissas of a part are -2^28 (the average is then
-2^36, which the 37-bit datapath holds). Real 12-bit inputs stay well inside both fields, since S_xx <= 2^51
and abs(S_xy) <= 2^51 give fields of at most 27 and 48. At the S_xy field's
lower end, a value below 2^4 is held to 2^-24 absolute instead of to 28
significant bits.

Evaluator
---------

For each bin the evaluator takes the S_xx word (mx, ex), the S_xy word
(yr, yi, ey), the lane's G (g, h) and the lane's ``POWER_FLOOR`` (mf, ef).

1. The bin qualifies if mx != 0 and, when mf != 0, mx 2^ex >= mf 2^ef
   (compared exactly).
2. A = mx 2^sa, sa = 25 - msb(mx), so A is in [2^25, 2^26).
3. tr = g yr, ti = g yi. If both are 0, d = 0. Otherwise pt = msb(max(abs(tr),
   abs(ti))), st = 29 - pt, and Tr = tr 2^st (exact) if st >= 0, else
   rsh(tr, -st); Ti alike.
4. delta = (ey - 24 + h - 15 - st + 29) - (ex - sa + 25), with ey - 24 the
   S_xy word's exponent. If delta <= 0: Ar = A 2^4 and (Tr, Ti) are shifted
   by rsh(., -delta). If delta > 0: Ar = rsh(A 2^4, delta) and (Tr, Ti)
   stay. A shift of 40 or more gives 0. delta lies in [-127, 98] for any
   pair of words (ey and ex up to 63, st from -14 to 29, h up to 31), so it
   fits 8 signed bits.
5. Nr = Ar + Tr, Ni = Ti. If both are 0, d = -32768.
6. pn = msb(max(abs(Nr), abs(Ni))), sn = pn - 15; Nr, Ni are shifted to
   rsh(., sn) if sn > 0, else by 2^-sn (exact). Q = Nr^2 + Ni^2.
7. lg(x) = 1024 msb(x) + LT[f], where f is the 8 bits of x below its leading
   one (zero-filled below bit 0) and LT[i] = rnd(1024 log2(1 + (i + 0.5) /
   256)).
8. d = floor((lg(Q) - 2 lg(A)) / 2) + 1024 (sn + max(0, delta) - 4),
   saturated to [-32768, 32767].

The roundings in steps 3, 4 and 6 can carry into the next bit, so Tr and Ti
can reach 2^30 in magnitude, Nr and Ni 2^16 and Q 2^33. The shifts st and sn
keep the values found before the rounding, and lg takes the leading one of Q
where it ends up.

The evaluator keeps the least d over the qualifying bins and the lowest bin
that has it. margin = rsh(d_min 24660, 14), saturated to 16 bits, so the
margin is 20 log10(2) d in units of 1/256 dB. If no bin qualifies, the result
carries ``novalid`` and no margin.

Margin accuracy
---------------

The margin must be resolved to 0.1 dB for abs(L) from -30 to +6 dB and G
from 0 to 90 dB. How well the evaluator does this depends on the bin power
S_xx, so we first derive the range of S_xx that 12-bit inputs give.

A buffer sample is the input times 16, so its magnitude is at most
16 x 2048 x sqrt(2) = 2^15.5. The block exponent only moves scale between the
stored values and E, and P is formed at exponent 2 Ex, so apart from rounding
the value of S_xx does not depend on how often the FFT shifted. In time, the
window multiplies sample n by 4 sin^2(pi n / 512), whose weights add up to
1,024. abs(Wx) is therefore at most 2^25.5 and P at most 2^51, which a
full-scale DC input reaches (bin 0 holds -16384 (1 + j) at E = 10). The
average is a weighted mean of the P values, so it stays within their range.
The evaluator judges every bin from max(``POWER_FLOOR``, 1) up, and with the
reset value 0 that is every nonzero word.

==============================================  ==================
Bin content                                     S_xx
==============================================  ==================
full-scale DC, or a full-scale tone on the bin  2^51
a tone of amplitude a LSB on the bin            2^28 a^2
rounding noise of a busy 12-bit input           2^17 (mean)
least nonzero word                              1
==============================================  ==================

The noise row is 1/12 LSB^2 in I and in Q, times 16^2 and 512 for the
buffer and the FFT and 6 for the window. Every bin of a busy input holds
about that much or more, so the inputs we are rated for give S_xx from 2^17
to 2^51. Only a nearly silent input gives less.

The margin's error has three parts. The log table and the rounding of d and
of the margin give about 0.03 dB. S_xy's resolution (28 bits of magnitude
down to 2^4, and 2^-24 below, section Averager) adds at most about
6.1 G 2^-24 / (S_xx abs(1 + L)) dB, which is below 10^-6 dB over the rated
range. The third part is S_xx's own average, which has no fraction below
2^25. Its update moves only when P differs from it by 2^(m_avg - 1) or more,
so it can stand that far from the exact average, which moves the margin by
up to about 8.7 x 2^(m_avg - 1) / S_xx x abs(Re(L / (1 + L))) dB. At
S_xx = 2^17 and ``AVG_SHIFT`` = 7 that is 0.027 dB at abs(1 + L) = 0.196 and
0.053 dB at 180 degrees with abs(L) at -1 dB. The three together stay below
0.1 dB from 2^17 up.

We state the resolution for abs(1 + L) >= 0.196, a margin of -14.2 dB or
more. Closer to minus one the margin falls steeply with L, and a margin that
low attacks at every threshold the gain controller allows.

The model's sweep (``model/accuracy_sweep.py``) takes abs(L) from -30 to
+6 dB at 16 phases that stay half a step (11.25 degrees) away from minus
one, so abs(1 + L) >= 0.196. It builds the words of each point directly,
so it covers the first two parts but not the averaging of S_xx, which the
model's self-test checks over block sequences. It covers S_xx from 1 to 2^51
and judges the rated range, every bin from 2^17 up at every G. In ``make test`` it takes one
power an octave, every eighth gain code and 1 dB steps of abs(L), and it
fails if any bin of the rated range is off by more than 0.1 dB. The same
sweep with the release 2.0 format (``--sxy-bias 0``) must fail, and does.
``make accuracy-full`` takes two powers an octave, every gain code F from 0
to 120 and 0.5 dB steps, 14.6 million points in all, and writes
``model/accuracy_full.txt``:

=================================  ============  ================================
Bins                               Worst error   Where
=================================  ============  ================================
S_xx >= 2^17 (rated), every G      0.030 dB      S_xx 2^51, G 90.3 dB
of which S_xx < 2^9 G              0.022 dB      S_xx 2^20.3, G 90.3 dB
S_xx < 2^17, words built directly  0.050 dB      S_xx 2^0, G 89.6 dB
=================================  ============  ================================

With the release 2.0 format, whose S_xy was an integer at exponent 0, the
bins from 2^17 to 2^24 missed by up to 3.9 dB at G = 90 dB, and a bin below
2^17 could read as minus one (-128 dB).

Below 2^17 the margin is not resolved to 0.1 dB, even where the words
alone would allow it, because S_xx's average stands up to 2^(m_avg - 1) from
the exact one. A bin that steps from P = 1000 to 1063 with L = 0.9 at 168.75
degrees keeps S_xx at 1000 and reads 0.63 dB low at ``AVG_SHIFT`` = 7, and
noise-like blocks at a mean S_xx of 2^6 read up to 4.1 dB off. Such bins
hold the rounding noise of a nearly silent input. ``POWER_FLOOR`` = 2^17
(``0x00020000``) keeps the evaluator to the rated range, where every bin is
resolved. The reset value 0 judges every nonzero word, and the floor that
release 2.0 needed, 2^9 G, is no longer required.

Gain controller
---------------

On each result of its own lane that is not discarded and not ``novalid``, with
the margin M:

- M < ``MARGIN_LOW``: atten = min(63, atten + attack step), count = 0.
- M > ``MARGIN_HIGH``: count = count + 1; if count >= max(1, release count),
  atten = max(0, atten - release step) and count = 0.
- otherwise count = 0.
- step = 15 - clamp(floor((M - ``MARGIN_LOW``) / 512), 0, 15).
- M < ``ALARM_LEVEL`` raises the lane's alarm, unless the result is that of
  the block that loaded the averages.
- gain code F = max(0, ``NOM_GAIN`` - atten), h = F[7:3], g = GT[F[2:0]],
  GT = 32768, 35734, 38968, 42495, 46341, 50535, 55109, 60097
  (rnd(32768 2^(k/8))).

The rules apply in the order written, so a margin below ``MARGIN_LOW``
attacks even where ``MARGIN_LOW`` is set above ``MARGIN_HIGH``. A discarded or
``novalid`` result changes neither the codes nor the count, and raises no
alarm. The new codes leave on the output registers with a one-cycle
``code_valid``. F, g and h follow ``NOM_GAIN`` and the attenuation at all
times, and the G of a pass is the one at the time its burst starts. After a
core reset atten = 63, step = 15, count = 0.

Lane schedule
-------------

A block is 512 samples, exactly 7,280 cycles at the rated rate. While set c
captures block n+1, set 1-c holds block n.

==========================================  ==================
Step                                        Cycles (at most)
==========================================  ==================
last sample at the input register to close  4
FFT, five passes of 512 memory cycles       2,700
averager, 1,024 memory cycles and drain     1,070
waiting for the other lanes (560 each)      1,680
own evaluation                              560
gain controller to the output register      10
total                                       6,024
==========================================  ==================

The latency limit is 7,000 cycles, so 14% is left with the four lanes built
here. With two lanes a lane waits for one other lane at most, so the total is
4,904 cycles. A lane is busy from the close of a block until its result
arrives, so at the rated rate no block is dropped. A block that closes while the lane is busy is
dropped, its capture set is reused, and the overrun flag is raised.

Spectrum buses
--------------

Lanes 0 to LANES/2-1 use the west bus and the rest the east bus. A bus is a
chain of lane ports, from the outer lane to the inner one, and then the
evaluator's input register. Each stage is a register. A beat carries
``valid``, ``kind`` (0 gain, 1 bin, 2 read-back), ``last``, ``lane`` and 96
bits of data. A burst is one gain beat (data[20:0] = ``{h, g}``) and 512 bin
beats in bin order (data = ``{S_xx word, S_xy word}``), ``last`` on bin 511.
A read-back is one beat of kind 2. Requests and grants are single wires
between each lane and the evaluator, registered at both ends. The evaluator
grants one lane at a time, round robin from the lane after the one served
last by a pass or a read-back (lane 0 first after reset), and grants again only when the last beat and the result are through.
Eval requests go first; a read-back is granted only when no pass is asked
for. Results go back on a broadcast chain through the lane ports.

Datapath pipelines
------------------

Other units see only the port timing of the next section. Inside, the
arithmetic units are pipelined as below since release 1.1. The area recovery
changed how the stages are cut, never a result bit, and every product stays
exact before its rounding. Every port keeps its timing cycle for cycle with
one exception: the averager's write data to the power memories now differs
from release 1.0 in cycles without a write, which the memories ignore.

The FFT's complex multiplier takes three real products instead of four. Its
first stage registers z, zr + zi and the twiddle sums wr + wi and wi - wr. The
second forms k1 = wr (zr + zi), k2 = zr (wi - wr) and k3 = zi (wr + wi) and
rounds re = rsh(k1 - k3, 15) and im = rsh(k1 + k2, 15). Release 1.0 registered
eight 16 x 8 partial products in the first stage and summed them in the
second. The twiddle ROM folds the index to an eighth of the wave before its
first register and looks up two 65-entry tables (r = 0 to 64) in its second
stage, swapping cosine and sine for r above 64. Each FFT datapath clocks its
three collection registers and its four hold registers through four gates
opened by the load bits, and its read register behind a gate that is always
open, so that all of them sit at the same depth of the tree.

The averager's cross unit registers the sum or difference of its two whole
18 x 18 products in its first stage and copies it in the second, and the
square unit registers whole squares, where release 1.0 registered partial
products split at bit 9. S_xx has one value a
bin, so one normaliser serves both of its steps: the new power in odd cycles
and the average in even ones. The update datapaths are as wide as a mantissa
times 2^8 needs (MW + 8 bits), and the power memories' bin addresses come from
the cycle count. Write data outside a write cycle is not defined.

The evaluator forms G S_xy as one product a component in its first stage and
finds the leading one of T in the second. A and T share one alignment shifter,
since the sign of delta shifts only one of them, and d waits one stage before
the tracker, so a bin's result comes in the same cycle as before.

The SRAM wrappers register a two-bit write mask for the buffers, one bit for
each 32-bit half of the word, and the two BIST data bits of the even and odd
columns, in place of 64 copies each.

Unit interfaces
---------------

Memory wrappers register every input (the pin band) and the read data. A read
asked for in cycle t (``men``, ``ren``, ``addr`` at the wrapper inputs in that
cycle) gives ``dout`` from cycle t+3, held until the next read. A write asked
for in cycle t reaches the macro two edges later. In ``test_mode`` the wrapper
holds the macro's A_MEN, A_BIST_EN and A_BIST_MEN at 0. A_DLY is tied to 1 and
A_BIST_CLK joins A_CLK.

.. code-block:: verilog

   module lsm_sram_256x64 (input clk, input rst_n, input test_mode,
     input scan_en, input men, input wen, input ren, input [7:0] addr,
     input [63:0] din, input [1:0] bm, output [63:0] dout,
     input bist_en, input bist_men, input bist_wen, input bist_ren,
     input [7:0] bist_addr, input [1:0] bist_din, input [63:0] bist_bm);
   // bm: one bit for each 32-bit half; bist_din: {odd columns, even columns}
   // lsm_sram_512x64: addr and bist_addr [8:0], bm [63:0]
   // lsm_sram_512x32: addr [8:0], din, dout, bm and bist_bm [31:0]

   module lsm_clock_gate (input clk, input enable, input scan_en, output gclk);
   module lsm_sync #(parameter WIDTH = 1) (input clk, input rst_n,
     input [WIDTH-1:0] d, output [WIDTH-1:0] q);
   module lsm_reset_sync (input clk, input rst_n_in, input test_mode,
     output rst_n_out);

The FFT of a lane (sequencer, twiddle ROM and two datapaths):

.. code-block:: verilog

   module lsm_fft (input clk, input rst_n, input scan_en,
     input start, input abort, input [15:0] peak_ref, input [15:0] peak_res,
     output busy, output done, output [3:0] exp_ref, output [3:0] exp_res,
     output mem_men, output mem_wen, output mem_ren, output [7:0] mem_addr,
     output [63:0] ref_wdata, output [63:0] res_wdata,
     input [63:0] ref_rdata, input [63:0] res_rdata);

``start`` is a pulse; ``busy`` is 1 from the cycle after it until ``done``,
a one-cycle pulse in which ``exp_ref`` and ``exp_res`` are valid (and stay
until the next start). ``abort`` clears the unit in one cycle with no
further memory access. Writes use the whole word.

.. code-block:: verilog

   module lsm_capture (input clk, input rst_n, input enable,
     input can_valid, input [11:0] can_ref_i, input [11:0] can_ref_q,
     input [11:0] can_res_i, input [11:0] can_res_q,
     input working_busy,
     output block_start, output block_set, output overrun,
     output [15:0] peak_ref, output [15:0] peak_res,
     output capture_set,
     output mem_men, output mem_wen, output [7:0] mem_addr,
     output [63:0] ref_wdata, output [63:0] res_wdata, output [63:0] mem_bm);

The input registers are in ``lsm_capture`` and load every cycle. The unit's
``enable`` is the lane's registered enable, which runs on the free-running
``clk`` and follows ``LANE_EN`` (held low during BIST) one edge later. Beside
the valid bit, ``in_enabled`` loads ``enable``, and a sample is written only
if both are 1 and the lane is still enabled. The write is the valid bit's
only use: the sample count, the write enables and the peaks' pipeline all
follow it. After a disable the lane's root gate passes at least one more
edge, because the idle flag that closes it is registered from a cycle with
the enable low, and at that edge ``in_enabled`` loads 0. A valid bit left in
the register when the lane's clock stopped therefore never counts after the
next enable. With
``enable`` 0 the unit forgets its partial block. After the 512th sample of a
block is written, ``block_start`` pulses if ``working_busy`` is 0, together
with ``block_set`` (the set just filled) and the peaks, and the unit swaps to
the other set. Otherwise ``overrun`` pulses and the set is filled again.
``capture_set`` names the set being filled.

.. code-block:: verilog

   module lsm_averager (input clk, input rst_n, input scan_en,
     input start, input abort, input load, input [2:0] avg_shift,
     input [3:0] exp_ref, input [3:0] exp_res,
     output busy, output done, output loaded,
     output buf_men, output buf_ren, output [7:0] buf_addr,
     input [63:0] ref_rdata, input [63:0] res_rdata,
     output sxx_men, output sxx_wen, output sxx_ren, output [8:0] sxx_addr,
     output [31:0] sxx_wdata, input [31:0] sxx_rdata,
     output sxy_men, output sxy_wen, output sxy_ren, output [8:0] sxy_addr,
     output [63:0] sxy_wdata, input [63:0] sxy_rdata);

.. code-block:: verilog

   module lsm_gain_ctrl (input clk, input rst_n,
     input res_valid, input res_discard, input [15:0] res_margin,
     input res_novalid, input res_load,
     input [7:0] nom_gain, input [15:0] margin_low, input [15:0] margin_high,
     input [15:0] alarm_level, input [5:0] attack_step,
     input [5:0] release_step, input [7:0] release_count,
     output [5:0] code_atten, output [3:0] code_step, output code_valid,
     output alarm, output decision,
     output [15:0] g_mant, output [4:0] g_exp, output [7:0] gain_code);

.. code-block:: verilog

   module lsm_lane_port #(parameter LANE = 0) (input clk, input rst_n,
     input own_valid, input [1:0] own_kind, input own_last,
     input [95:0] own_data,
     input up_valid, input [1:0] up_kind, input up_last, input [1:0] up_lane,
     input [95:0] up_data,
     output dn_valid, output [1:0] dn_kind, output dn_last,
     output [1:0] dn_lane, output [95:0] dn_data,
     input res_in_valid, input [1:0] res_in_lane, input [15:0] res_in_margin,
     input [8:0] res_in_bin, input res_in_novalid,
     output res_out_valid, output [1:0] res_out_lane,
     output [15:0] res_out_margin, output [8:0] res_out_bin,
     output res_out_novalid,
     output own_res_valid, output [15:0] own_res_margin,
     output [8:0] own_res_bin, output own_res_novalid);

.. code-block:: verilog

   module lsm_evaluator #(parameter LANES = 4) (input clk, input rst_n,
     input scan_en,
     input [LANES-1:0] req, input [LANES-1:0] rb_req,
     output [LANES-1:0] grant,
     input west_valid, input [1:0] west_kind, input west_last,
     input [1:0] west_lane, input [95:0] west_data,
     input east_valid, input [1:0] east_kind, input east_last,
     input [1:0] east_lane, input [95:0] east_data,
     input [32*LANES-1:0] power_floor,
     output res_valid, output [1:0] res_lane, output [15:0] res_margin,
     output [8:0] res_bin, output res_novalid,
     output rb_valid, output [95:0] rb_data);

``grant`` is a one-cycle pulse. The lane answers with its burst or its
read-back beat and drops its request.

.. code-block:: verilog

   module lsm_mbist (input clk, input rst_n, input start,
     output busy, output done, output [5:0] fail,
     output bist_en, output [5:0] bist_men, output bist_wen, output bist_ren,
     output [8:0] bist_addr, output [1:0] bist_din,
     input [63:0] ref0_dout, input [63:0] ref1_dout, input [63:0] res0_dout,
     input [63:0] res1_dout, input [63:0] sxy_dout, input [31:0] sxx_dout);

``lsm_lane`` holds one lane: its reset synchronizer, root clock gate, capture,
FFT, averager, gain controller, BIST engine, control (``lsm_lane_ctrl``), the
burst and read-back reader and the six memories. Its configuration inputs and
status outputs are registered inside the lane, since they cross up to 3 mm.

.. code-block:: verilog

   module lsm_lane #(parameter LANE = 0) (input clk, input rst_n,
     input test_mode, input scan_en,
     input can_valid, input [11:0] can_ref_i, input [11:0] can_ref_q,
     input [11:0] can_res_i, input [11:0] can_res_q,
     output [5:0] code_atten, output [3:0] code_step, output code_valid,
     input cfg_enable, input [2:0] cfg_avg_shift, input [7:0] cfg_nom_gain,
     input [15:0] cfg_margin_low, input [15:0] cfg_margin_high,
     input [15:0] cfg_alarm_level, input [5:0] cfg_attack_step,
     input [5:0] cfg_release_step, input [7:0] cfg_release_count,
     output st_idle, output st_overrun, output st_alarm, output st_decision,
     output [15:0] st_margin, output [8:0] st_worst_bin, output st_novalid,
     output [5:0] st_atten, output [3:0] st_step, output [7:0] st_gain_code,
     output eval_req, output rb_req, input grant,
     output own_valid, output [1:0] own_kind, output own_last,
     output [95:0] own_data,
     input res_valid, input [15:0] res_margin, input [8:0] res_bin,
     input res_novalid,
     input rb_start, input [8:0] rb_bin,
     input bist_start, output bist_busy, output bist_done,
     output [5:0] bist_fail,
     output port_active);

The gain controller raises no alarm for a result while its ``res_load`` input
is 1. That input is the averager's ``loaded`` output, its register ``load_q``,
which takes the lane's load setting at the start of each pass and keeps it
until the next start. Abort, disable and the lane's own load setting leave it
alone in between, so it still names the block whose result reaches the gain
controller. The result arrives within 2,250 cycles of the averager's done,
and the next pass cannot start before a new block has gone through the FFT,
at least 5 x 512 = 2,560 cycles. Release 2.3 brings
this rule as a metal-only fix of release 2.2, and the interface's section
Lane enable gives its reason.

``st_overrun``, ``st_alarm``, ``st_decision`` and ``bist_done`` are one-cycle
pulses; ``st_novalid`` is a level that follows the last result. ``rb_start``
is a one-cycle pulse. ``port_active`` is 1 while the lane is enabled, not
idle, or has a read-back in flight; the top ORs it over a bus to enable the
lane ports' clock branch. ``st_idle`` is 1 only when the lane is disabled, its
pipelines are clear, no request or result is outstanding, its macros are idle,
``code_valid`` is 0 and no status pulse is on its way. Because the root clock
gate closes on ``st_idle``, each status register must already hold its idle
value then, so the flag waits for the inputs of those registers as well as
their outputs. The register file counts a lane's ``bist_done`` only on its
rise during a run. The root clock gate is enabled by ``cfg_enable``,
``!st_idle``, BIST and a pending read-back, and by ``scan_en`` on its test pin.

``lsm_regs`` is the register file in the core domain, and ``lsm_ahb_bridge``
the AHB-Lite slave with its crossing into the core. Between them:

.. code-block:: verilog

   module lsm_ahb_bridge (input hclk, input hresetn, input clk, input rst_n,
     input test_mode,
     input ahb_hsel, input [11:0] ahb_haddr, input [1:0] ahb_htrans,
     input ahb_hwrite, input [2:0] ahb_hsize, input [31:0] ahb_hwdata,
     input ahb_hready,
     output [31:0] ahb_hrdata, output ahb_hreadyout, output ahb_hresp,
     input irq_core, output irq,
     output reg_wr, output reg_rd, output [11:2] reg_addr,
     output [31:0] reg_wdata, input [31:0] reg_rdata);

``rst_n`` here is the centre's synchronized core reset. ``reg_wr`` and
``reg_rd`` are one-cycle pulses on ``clk``, and ``reg_rdata`` is valid in the
cycle after ``reg_rd``. ``irq_core`` is the register file's interrupt level,
which the bridge synchronizes into ``hclk`` and registers onto ``irq``.
``lsm`` connects the lanes, their ports, the evaluator, the register file and
the bridge.

Clock structure
---------------

The ``clk`` pin is at the west end, and its trunk runs east along the strip
with a non-default rule of double width and spacing. Each lane has a root
clock gate, enabled while the lane is enabled or not yet idle, while BIST runs
and while a read-back is pending. The evaluator's datapath has its own gate,
which opens on any request and stays open for a pass. Each lane port has its
own branch, enabled while any lane of its bus is enabled or busy. Below the
root gate, each memory wrapper gates its read register with the macro read, and
each FFT datapath gates its collection and hold registers with their loads.
The FFT read register that feeds them has a gate of its own, held open, so
that in RTL simulation it is clocked in the same delta as the registers it
feeds (without it the FFT unit bench saw the gated registers take the next
word).
The averager gates its window registers and the power words it has read with
the odd cycles of a bin.
Synthesis adds enable gating below these gates. Every clock gate takes
``scan_en`` on its test pin. ``hclk`` only feeds the bridge and the fabric-side
synchronizers in the centre.

The macros of a lane are clocked from its root gate through a short tree that
arrives 0.9 to 1.2 ns before the lane's registers. At the slow corner the
512-word macros give read data 6.42 to 6.56 ns after their clock and the
256-word ones 5.15 to 5.40 ns, so with an advance of 0.9 ns the worst read path
is 6.56 - 0.9 + 0.33 (5% derate) + 0.23 (uncertainty) + 0.1 (setup) = 6.32 ns
of the 7.69 ns period. The same advance covers most of the macros' input hold
(1.05 to 1.22 ns at slow, 0.41 ns at fast), and hold repair covers the rest.
Every macro output goes straight into a flip-flop at the macro's pin edge.

Port budgets count from the mean clock arrival at the registers, so the clock
insertion delay to a lane at the far end of the strip is not part of a port
budget. The port registers of each interface must stay within 300 ps of that
mean (500 ps where macros are involved).

Power
-----

Full load is the testbench's sustained workload with every built lane
active. A disabled lane draws only leakage and its share of the trunk,
because its root gate is closed. Idle standard-cell power must stay at most
15% of the standard-cell power at full load, and one active lane, cells and
macros together, at most 35% of the full-load total.

The budgets are judged on one basis, that of ``make power``. The final
netlist with extracted wires is analysed at the typical corner (1.20 V,
25 C) with the activity of a steady-state window of the testbench's run.
Standard cells take the timer's figure for that activity. For the macros the
kit's Liberty gives the energy of an A_CLK rising edge in each state of
A_MEN, A_WEN and A_REN, so we count the edges in each state during the window
and sum their energies. A read and a write take 49.6 and 63.4 pJ in the
256x64 macro, 68.9 and 80.0 pJ in the 512x64 and 36.0 and 42.3 pJ in the
512x32. The timer would weigh each state by the product of the enables'
duties, as if they were independent. Here A_WEN and A_REN are only asserted
together with A_MEN, so that product undercounts every access about four
times (5.0 against 20.6 mW at full load). The data, address and mask pins,
whose Liberty energy hardly depends on A_MEN, and the leakage of 198 or
396 nW a macro stay with the timer.

The four-lane layout of release 2.2 gives these figures (run power-l4-r22,
on the layout of run signoff-l4-r22):

==========  ==========================================  =========  ========  =========
Workload    Window                                      Cells      Macros    Total
==========  ==========================================  =========  ========  =========
Full load   21,840 cycles from 110 us, four lanes fed   111.72 mW  44.67 mW  156.38 mW
One lane    21,840 cycles from 110 us, lane 0 fed       34.70 mW   11.16 mW  45.86 mW
Idle        8,000 cycles from 5 us, lanes off and       7.40 mW    0.006 mW  7.40 mW
            register traffic on the AHB-Lite port
==========  ==========================================  =========  ========  =========

The full-load and one-lane windows open once every fed lane has decided on
its first block, which loads the averages, and span three block periods.
Idle standard-cell power is 6.6% of full load (limit 15%), and one active
lane draws 29.3% of the full-load total (limit 35%). The figures split into
a shared part of 9.0 mW and 36.8 mW a lane. Release 2.1 gave 154.41, 44.51
and 7.14 mW (run power-l4-r21), and release 2.0 154.75, 44.83 and 7.35 mW
(run power-l4-r20). The spares of release 2.2 draw only leakage, so the
increase comes from its added clock and hold buffers. With the two lanes of release
1.1 one lane was 53.3% (run power-l2-r11), since one of two lanes is never
below half of full load.

Sign-off's power group takes the whole run and its timer's figures as they
stand, giving 145.2 mW at full load, 46.4 mW with one lane and 10.7 mW idle
(runs signoff-l4-r22 and power-signoff-l4-r22). On its figures one lane is
32.0% of full load and idle 7.4%, both inside the budgets.
Besides the macros, its timer adds the Liberty's unconditioned clock-pin
energy of every flip-flop to the energy of the flip-flop's state, which counts
most register clock energy twice. At four lanes its full-load figure is 7%
below ours, so the static drop that sign-off measures at its own power must
be scaled up by 156.38 / 145.16 to stand for our full load (0.617% becomes
0.665%, still well inside the limit). None of these
figures contains glitch power, because the activity comes from simulation
without cell delays.

The grid has Metal1 followpin rails, horizontal Metal5 straps (also over the
macros, where they cross the macros' Metal4 supply pins) and vertical
TopMetal1 straps. TopMetal2 belongs to the chip, which feeds each rail through
six taps on the block's TopMetal1 at x = (2k + 1) W / 12, k = 0 to 5, near the
strip's centre line. These taps are the sign-off power sources. The static
drop must stay under 2% per rail at 1.25 times full-load power, from the
chip's supply to every cell. Static drop scales with current, so this is
2% / 1.25 = 1.6% at the workload's power, which is the limit that sign-off
applies to the block alone. The block's own drop takes part of the 2%, and
the chip's grid, bumps and package up to the taps take the rest, so the
integration notes give the block's measured share and what it leaves for the
chip. Signals route on Metal2 to Metal5.

DFT
---

Full scan uses mux-D flip-flops (sg13g2_sdfrbpq_1). There are 20 chains
(``scan_in[19:0]``, ``scan_out[19:0]``), four in each lane region and four in
the centre, of at most 1,400 flip-flops each. With ``LANES`` = 2 each lane region gets
eight of the 20 chains instead. The centre keeps four, and the ``hclk`` flip-flops
of the bridge fill one of these on their own. The chains are stitched by
placement after the first global placement. A chain stays in one clock domain
and never ends on a synchronizer's first stage. The spare flip-flops (section
Spare cells) are scan flip-flops with their scan pins tied, on no chain. In ``test_mode`` the reset
synchronizers pass the reset pins straight through, and the SRAM wrappers hold
A_MEN, A_BIST_EN and A_BIST_MEN low, because the macro selects its BIST port
whenever A_BIST_EN is 1 and those pins come from scan flip-flops.

Floorplan
---------

The die is a 5:1 strip at 62% utilization of the core by cells and macros. The
24 macros take 2.41 mm2. The outline is frozen with the RTL, from the cell
area measured after the clock tree and repair on an earlier outline.

A clock-tree run of the four-lane netlist on the trial outline of 6,596.64 x
1,319.22 um (run cts-l4-trial, runs four-lane-floorplan) measured 2.663 mm2 of
cells after the tree and repair, against 2.158 mm2 synthesized, a growth of
1.234. The core is then (2.663 + 2.410) / 0.62 = 8.182 mm2, which at 5:1
gives 339 rows of 3.78 um, a core of 6,407.04 x 1,281.42 um and a die of
6,445.44 x 1,288.98 um (8.308 mm2). This outline is frozen. A lane count
without a frozen outline is sized from its synthesized area times the growth
measured at four lanes. The two-lane outline of release 1.1 was frozen in the
same way from 1.442 mm2, at 4,668.96 x 933.66 um. The floorplan check holds
utilization to 64%.

======================  ==============  ====================================================
Region                  Width           Contents
======================  ==============  ====================================================
lane 0, lane 1          1,497 um        one lane each, from the west end
centre                  420 um          evaluator, register file, bridge, BIST sequencing
lane 2, lane 3          1,497 um        one lane each, to the east end
======================  ==============  ====================================================

In each lane a 784 um macro column stands on the side away from the centre,
and a logic column of 673 um faces it. From north to south the column holds
REF0 (pins facing south), a 184 um channel, REF1 (pins facing north), RES0
(pins facing south), a second 184 um channel, RES1 (pins facing north) and
S_xy. S_xx stands in the logic column beside S_xy. Both power memories face
the south channel (113 um to the core edge), which carries the averager's
memory side and the spectrum bus. The two datapath channels are pin bands for
the macro pin flip-flops, write multiplexers and hold cells. Each FFT datapath
is placed in the logic column at its channel's mouth, one register stage away
from the pin band. Macros keep a 20 um halo, and back-to-back macros stand
20 um apart. Every region is held to a placed density of at most 75%.

A 93 um band runs above the macros along the north edge. Over the logic
column it holds the input registers, capture control, gain controller and code
registers, below the lane's pins. Over the macro column it is kept free of
cells. The macros block Metal2 to Metal4 and the only signal layer above them
runs east to west, so a cell there reaches the channels only round the
column's end. In the first four-lane trial the placer spread lane 2's
reference FFT multiplier over both sides of REF0, and two of its nets took
0.14 pF each (runs, four-lane-floorplan).

With ``LANES`` = 2 the core is only 926 um tall, so each lane's macros stand
in two columns of 785 um: REF0, REF1 and S_xy in the outer one, RES0, RES1
and S_xx in the inner one, 140 um apart, with a 396 um logic column
(release 1.1).

========  ==========================================================================
Edge      Pins
========  ==========================================================================
north     ``can_*`` and ``code_*`` of lane i above lane i's logic column, lanes 0 to 3 west to east
south     ``ahb_*``, ``irq`` and ``test_mode``, at the centre
west      ``clk`` and ``hclk`` in the middle of lane 0's second channel; ``rst_n``,
          ``hresetn``, ``scan_en``, ``scan_in`` and ``scan_out`` in its first channel
========  ==========================================================================

Spare cells
~~~~~~~~~~~

After tape-out a fix of the block's function is made in the metal masks
only, so the layout carries spare cells for it. A typical fix adds a few
registers with a few dozen gates of fan-in, in any lane's logic or in the
centre. The spares stand in groups of 18 cells, with six tie-low cells of
their own beside them, 24 cells in all:

=================  =====  ======================================================
Cell               Count  Use in a fix
=================  =====  ======================================================
sg13g2_sdfrbpq_1   2      register with asynchronous reset; its scan pins let a
                          fix join it to a chain
sg13g2_nand2_1     3      gate
sg13g2_nor2_1      3      gate
sg13g2_inv_1       3      inverter
sg13g2_mux2_1      2      2:1 multiplexer, hold or select
sg13g2_a21oi_1     1      AND-OR
sg13g2_o21ai_1     1      OR-AND
sg13g2_buf_2       1      buffer for a longer net or a hold delay
sg13g2_tiehi       1      constant 1
sg13g2_antennanp   1      antenna diode for a long new net
sg13g2_tielo       6      tie the group's 39 inputs, at most 7 each
=================  =====  ======================================================

The 18 cells fill three rows of up to 23.5 um, with the tie-low cells beside
them, and have 306.6 um2 of cells with the ties. The groups stand on a grid of 33 by
7 places, the 200 um pitch shrunk to 194.2 x 183.1 um so that whole places
span the core, wherever a group does not touch a macro, its halo or the band
over a macro column. Cells in the pin channels and the south channel are
further from those places. So after legalization one more group goes in for
each cluster of logic cells that are more than 200 um from every group, at the
middle of the cluster's cells within 200 um of its first cell. The 20 um below
the limit allow for legalization and for the clock and repair buffers placed
later. Every standard cell with a signal connection, clock and repair
buffers included, then has a group within 220 um of Manhattan distance.

A group gives two registers and 14 gates, so a fix with three registers and
30 gates takes two or three groups. In open logic a cell has up to four
groups within 220 um. In the channels the extra groups stand about 200 um
apart along the channel, so a fix there takes the next group along, at up to
about 420 um.

The figures of the final layout are in the run record of release 2.2 and the
README. The four tie-low cells of the metal revision in ``ID`` (interface,
Common registers) each get a tie-high cell beside them.

Spares are held as follows. Every input is tied low by a tie-low cell of its
own group, so tie nets stay inside the group. Outputs are left open. The
flip-flops' D, CLK, RESET_B, SCD and SCE are tied low, so they sit in reset
with Q at 0 and no clock, and they are neither clock-tree sinks nor on a scan
chain. Spares are created after legalization, with the flag that keeps
repair from sizing, buffering or removing a cell or its nets, and they are
fixed in place, so the clock tree, timing repair, the ECO rounds and every
later legalization leave them as placed. Synthesis keeps each revision bit's
tie cell and net apart, and placement holds them the same way.

Rules for a fix
~~~~~~~~~~~~~~~

A metal-only fix adds, removes, moves, resizes or swaps no cell. Only spare
cells, the tie cells and the nets between cells take new connections. The
layout has filler cells and no metal fill, so a fix redoes no fill. Sign-off of a fix freezes the base
layers against this release's final layout (its ``[frozen]`` table keeps
``base_layers``). Spare pins are on Metal1, so a fix changes Metal1 and Via1
at least.

Clock. The clock tree's leaf clusters hold at most 7 sinks, one below the
Liberty fanout limit of 8, so every leaf net has room for one more clock pin.
The fix of release 2.4 filled four leaves to 8, and the group table of its
layout names none of them.
A fix's flip-flop takes a leaf of the same clock gate as the registers that
it exchanges data with, or a leaf of the lane's root gate with a spare
multiplexer to hold it, never a macro's clock net, which arrives 0.9 to
1.2 ns early. The wire to the spare loads the leaf: 200 um add about 32 fF,
up to 0.14 ns at the slow corner and 0.06 ns at the fast corner on a leaf
driven by a clock gate, and about 0.02 ns on a buffer of drive 8. So the fix
takes the group nearest the leaf's driver, and its sign-off judges hold on
every sink of the changed leaf. The bridge's ``hclk`` flip-flops stand in the
centre, and a fix there takes a centre group. The group table in the
integration notes gives each group's nearest leaf net of ``clk`` and of
``hclk`` with room, as a start.

Reset. The flip-flop's RESET_B moves to the synchronized reset of its own
region and clock domain, raw ``hresetn`` only for a bridge register that must
accept a transfer in the first fabric cycle after reset, or to the group's
tie-high where the function has no reset.

Crossings and scan. A fix that adds a crossing between ``clk`` and ``hclk``
builds a two-stage synchronizer from the two flip-flops of one group, whose
names the fix's crossing entries list. A spare flip-flop can join the nearest
chain of its clock through its SCD and SCE pins. Without that, a fix's
registers are not scanned and the fix's test program masks them.

Antennas. A spare input allows about 100 um of minimum-width wire on lower
metal before its driver joins, and a metal-only fix cannot add a diode. A
fix's long nets therefore join the driver on their lowest layer and rise
next to the spare's input. Where that is not enough, the fix moves the
group's diode from its tie net to the long net, next to the input that it
protects. Layouts up to release 2.4 have no diode in their groups.

Timing. A spare gate 130 um from the path it joins adds about 0.35 to
0.45 ns at the slow corner. A register whose output a fix takes far away
drives only its own loads and the nearest spare buffer, because a long wire
on a small flip-flop's output breaks the slew margin (12.4% at 428 um in the
first build of release 2.3). The release's worst setup slack of each unit
(run record of release 2.2) says which paths have that to spare. A fix in
the FFT's buffer, butterfly and write-back path that needs more asks for new
base layers.

Revision. Each fix sets the metal revision to the count of metal fixes made on
this layout, in binary, and connects every revision bit to the tie cell that
its new value needs. The fix's RTL change sets the same bits in
``lsm_revision``, so that the changed RTL, the model and the fixed netlist
agree on ``ID``. A bit that goes back to 0 returns to its own tie-low cell,
as bit 0 does in release 2.4. The revision's tie-high cells drive constants
and hold no state, so a later fix may take one again that an earlier fix
released. A metal fix keeps every register's fields, so the interface
version stays, although it may change when an event is raised (interface,
section Common registers).

Checks. The floorplan check fails if a grid place has no group, a group is
incomplete or not fixed, an input is off its group's ties or an output drives
a net, or a logic cell is more than 220 um from every group. The scan check
fails if a spare is on a chain or has a scan pin off its ties, unless the
fixes' list of used spares puts it on a chain, and if any flip-flop is left
plain. The spare check on the final layout adds the flags
that hold each spare and the revision's cells. On a fixed layout the spare
check takes the fixes' list of used spares and moved pins, which each fix
writes as it makes its connections, with each row's release. Each listed pin
must be on the net that the last release listing it gives, and every other
spare must still be tied and open. A spare of a group that one fix used may
be released by a later one, all its pins left open, but never used again.
