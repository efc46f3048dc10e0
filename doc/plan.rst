Straiten-NC design plan
=======================

Straiten-NC is the upstream noise-whitening canceller of a VDSL2 line-card
receiver. It sits behind FEXT cancellation and removes the residual ingress
and alien noise that is correlated across the chip's four ports. One beat of
the equalizer link carries one tone for all four ports. For each port we
predict that port's noise from the other three ports' decision errors, subtract
the prediction, and update a per-tone 3x3 predictor by recursive least squares
(RLS).

The block is built in IHP SG13G2 at 115 MHz (8.70 ns) as a top level,
``straiten_nc``, with four copies of one hardened partition, ``port_canceller``
(``u_port0`` to ``u_port3``, west to east). Ports, command encoding and the
outcome of colliding requests are in :doc:`interface`. The floorplan, power
grid, clock tree and port budgets are derived in :doc:`physical`.

Data flow
---------

The top holds the input stage, the bit loading and gain SRAM, the gain
multiply and first-pass slicer of all four ports, the broadcast, the output
merge with its FIFO, and the packet decoder. For each accepted tone beat it
reads the tone's 64-bit bit loading and gain word, scales each port's sample by
its gain, slices it and forms the decision error. The scaled samples, the
references, the bit loadings and a per-lane mute flag (gain of zero) are
broadcast to all four partitions.

Partition ``p`` takes lane ``p`` of the scaled samples as its victim and the
other three lanes of the references, in ascending port order, as its reference
vector ``r``. It reads the tone's 256-bit state word, predicts the victim's
noise, subtracts it, and returns the cleaned sample. It then re-slices the
cleaned sample with its own bit loading and updates the tone's state.

Each partition holds the state of all 512 tones in four 512x64 SRAMs, read once
and written once per tone. The top holds one more 512x64 SRAM for the bit
loading and gain table. That makes 17 SRAMs.

Pipeline
--------

Cycle 0 is the cycle in which a tone beat is accepted (``eq_valid`` and
``eq_ready`` both high). A signal is said to be high in cycle ``n`` when it is
high between clock edges ``n`` and ``n+1``. The offsets below are constants in
``straiten_pkg`` and both levels use them.

=====  ===============  =====================================================
cycle  where            step
=====  ===============  =====================================================
0      top, west        beat accepted; bit loading SRAM read at the end of
                        cycle 0
1      top, west        ``bc_tone`` register, SRAM output captured at its pins
2      spine            ``bc_tone_valid`` at the partition pins
3      partition        tone register, state SRAM read at the end of cycle 3
4      partition        state word at the SRAM outputs, captured at the pins
2-5    top, west        gain, slice, error, reference
6      top, west        broadcast register
7      spine            spine register, ``bc_valid`` at the partition pins
8      partition        input register
9-12   partition        three complex products and their sum
13     partition        round and saturate
14     partition        output register, ``clean_valid`` at the pins
15     spine            merge register under each partition
16     top, east        output register, ``out_valid``
=====  ===============  =====================================================

The input register copies the link in every cycle. Since the link holds an
offered beat until it is taken, it already holds the beat in the accepting
cycle, and ``eq_ready`` is that cycle's flop.

The latency from acceptance to ``out_valid`` is 16 cycles without
back-pressure, against the specification's 18. Every stage that crosses a
region boundary has a register at each end. Up to release 1.1 the last
product, the sum and the saturation shared cycle 12 and the latency was 15
cycles. That path was the partition's worst under the kit's standard-cell
Liberty 0.1.4, so the accumulator now takes the last product in cycle 12 and
the output register saturates it in cycle 13.

Tone beats are accepted only in the first cycle of the tone interval, which is
48, 24 or 16 cycles for ``NUM_CMAC`` of 1, 2 or 3. The interval counter runs
freely from the end of reset. Every SRAM read, write-back and multiplier slot
in a partition then has a fixed offset from the tone's acceptance. A clear
does not restart the counter, and since no beat is accepted before
initialisation ends, the phase at which it ends has no effect on results. The state
write-back of a tone happens at the end of cycle ``WRITEBACK_CYCLE``, which is
later than the next tone's read. Its phase in the interval differs from the
read's phase, so the single-port SRAM never gets two requests in one cycle.

Word formats
------------

All samples are two's complement integers. Scales are given where they matter.

=================  =====  ==========================================================
quantity           bits   format
=================  =====  ==========================================================
sample I or Q      16     signed integer, full scale 2\ :sup:`15`
gain ``G``         12     unsigned, value ``G`` / 1024
bit loading ``b``  4      0 to 15 bits on the tone
forgetting factor  16     unsigned ``L``, value ``L`` / 65536
P diagonal ``D``   16     mantissa, 0 to 32767
P upper ``O``      16+16  signed mantissa, real and imaginary
tap ``W``          16+16  signed, value ``W`` / 8192 (range -4 to 4)
exponent ``E``     16     0 to 63 in bits 5:0, bits 15:6 zero
=================  =====  ==========================================================

Noise is cancelled only where every least-squares tap lies within -4 to 4.
Beyond that the taps saturate and the result is not specified.

The true inverse covariance, in units of one over a sample step squared, is
``P = M * 2^-(E+26)``, where ``M`` is the Hermitian mantissa matrix with
``M[i][i] = D[i]``, ``M[i][j] = O[i][j]`` for ``i < j`` and ``M[j][i]`` the
conjugate. The initial value is ``P = delta * I`` with ``delta = 2^-12``,
stored as ``D = 16384``, ``O = 0``, ``W = 0`` and ``E = 0``.

State word
~~~~~~~~~~

The 256-bit state word holds sixteen 16-bit fields. Field ``f`` occupies bits
``16f+15`` to ``16f``, and SRAM ``k`` of the partition holds fields ``4k`` to
``4k+3`` (bits ``64k+63`` to ``64k``).

=====  ==============================
field  content
=====  ==============================
0-2    ``D[0]``, ``D[1]``, ``D[2]``
3-4    ``O[0][1]`` real, imaginary
5-6    ``O[0][2]`` real, imaginary
7-8    ``O[1][2]`` real, imaginary
9-10   ``W[0]`` real, imaginary
11-12  ``W[1]`` real, imaginary
13-14  ``W[2]`` real, imaginary
15     ``E``
=====  ==============================

Arithmetic
----------

The steps below are bit exact, and the reference model follows them. Notation:

- ``>>>`` is an arithmetic right shift, which rounds towards minus infinity.
- ``sat16(x)`` clamps ``x`` to -32768 to 32767.
- ``bitlen(x)`` of a non-negative ``x`` is the number of bits of its binary
  form, with ``bitlen(0) = 0``.
- ``rshr(x, s)`` is ``(x + 2^(s-1)) >>> s`` for ``s > 0``, and ``x << -s`` for
  ``s <= 0``.
- A complex operation acts on the real and imaginary parts with ordinary
  complex arithmetic on integers. Intermediate values are exact unless a step
  says otherwise.

Top: gain, slicer and reference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each port ``q``, with raw sample ``x`` (I and Q separately), gain ``G`` and
bit loading ``b`` from the tone's table word:

1. Scaled sample: ``y = sat16((x * G + 512) >>> 10)``.
2. Bits per axis: ``n = (b + 1) >> 1`` on both I and Q, which is ``b/2`` for
   even ``b``. The tone's unit is ``u = 2^(15-n)``, and every decision on an
   axis is an odd multiple of ``u``.
3. Decision ``d = (dI, dQ)``:

   a. On each axis, ``d = 0`` if ``n = 0``, otherwise
      ``d = ((y >>> (16-n)) << (16-n)) + 2^(15-n)``. This is the odd
      multiple of ``u`` nearest ``y`` within ``+-(2^n - 1) u``.
   b. Outline, for odd ``b`` of 5 or more: an axis decision beyond
      ``+-(3 * 2^(n-2) - 1) u`` (``+-(24576 - u)``) is limited to that value,
      with its sign kept.
   c. Corners, for odd ``b`` of 5 or more: if both ``|dI|`` and ``|dQ|``
      exceed ``2^(n-1) u`` (16384), the axis with the smaller ``|y|`` takes
      ``+-(2^(n-1) - 1) u`` (``+-(16384 - u)``) with the sign of its decision,
      and the other axis keeps its decision. On a tie Q moves.
   d. ``b = 1`` and ``b = 3`` take their own rule in place of 3a to 3c. For
      ``b = 1`` (``u = 16384``), ``d = (u, u)`` if ``yI + yQ >= 0``,
      otherwise ``d = (-u, -u)``. For ``b = 3`` (``u = 8192``), with
      ``h = 2u = 16384``, the first that holds of:

      - ``d = (u, 3u)`` if ``yQ >= h`` and ``yI + yQ >= h``;
      - ``d = (-3u, u)`` if ``yI < -h`` and ``yI - yQ < -h``;
      - ``d = (-u, -3u)`` if ``yQ < -h`` and ``yI + yQ < -h``;
      - ``d = (3u, -u)`` if ``yI >= h`` and ``yI - yQ >= h``;
      - otherwise ``d = (+-u, +-u)``, ``+u`` on an axis where ``y >= 0``.

      The four outer cases exclude each other within 16-bit samples.

4. Decision error: ``e = y - d`` on each axis, and ``e = sat16(y - d)`` for
   ``b = 1``. Apart from ``b = 1`` it always fits in 16 bits: in 3a to 3c
   ``d`` has the sign of ``y`` and ``|d|`` is below 2\ :sup:`15`, and for
   ``b = 3`` the rule of 3d keeps every error within ``-3u`` to ``3u - 1``. For
   ``b = 1`` an axis whose sample lies beyond half scale on the other side
   of its decision saturates.
5. Reference: ``ref = e`` if port ``q`` is enabled and ``b`` is not 0,
   otherwise ``ref = x``, the raw sample from before the gain. A disabled port
   or a masked tone then still gives a reference that carries the noise.
6. Mute flag: ``mute = 1`` if ``G = 0``.

The broadcast carries ``y``, ``ref``, ``b`` and ``mute`` of all four lanes.

Every ``b`` decides on the constellation of the ITU-T G.993.2 constellation
encoder (G.993.2, section 10.3.3, Constellation mapper, which takes the
constellations of ITU-T G.992.3, section 8.6.3, Constellation encoder), with
``2^b`` points. Even ``b`` is the square grid of ``2^(b/2)`` levels per
axis. ``b = 1`` is the two points ``(1, 1)`` and ``(-1, -1)`` units, and
``b = 3`` the eight points ``(+-1, +-1)``, ``(1, 3)``, ``(-3, 1)``,
``(-1, -3)`` and ``(3, -1)`` units, both given by figures in the standard.
Odd ``b`` from 5 on is the cross: for ``b = 5``, ``{+-1, +-3, +-5}^2`` units
without the four corners, and each larger odd ``b`` replaces every point of
the cross of ``b - 2`` by a 2x2 block. Steps 3a to 3d give the point of the
set nearest ``y``, ties aside: the two points of ``b = 1`` meet on
``yI + yQ = 0``, and the regions of ``b = 3`` are bounded by the axes, by
``+-2u`` on each axis and by ``+-2u`` along ``yI + yQ`` and ``yI - yQ``.

The gain maps the equalizer's unit onto the tone's unit. If one unit of the
constellation (half the spacing of adjacent points) arrives as ``a`` raw
steps, the gain is ``G = 1024 * u / a``.

=======  ===  =======  ==========================
``b``    n    ``u``    decision set
=======  ===  =======  ==========================
0        0    (none)   ``d = 0``
1        1    16384    2 points
2        1    16384    4 points
3        2    8192     8 points
4        2    8192     16 points
5        3    4096     cross, 32 points
6        3    4096     64 points
7        4    2048     cross, 128 points
8        4    2048     256 points
9        5    1024     cross, 512 points
10       5    1024     1,024 points
11       6    512      cross, 2,048 points
12       6    512      4,096 points
13       7    256      cross, 8,192 points
14       7    256      16,384 points
15       8    128      cross, 32,768 points
=======  ===  =======  ==========================

The partition's re-slice (prediction step 4) uses the same decision.

Partition: prediction and cleaned sample
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partition ``p`` takes the victim ``v = y[p]``, its bit loading ``b = b[p]``, and
``r[0..2]``, the references of the other three ports in ascending port order.

1. Prediction: ``acc = sum_i conj(W[i]) * r[i]`` (exact), and
   ``n = (acc + 4096) >>> 13`` on each axis.
2. Cleaned sample: ``c = sat16(v - n)`` on each axis.
3. Output: ``c`` if port ``p`` is enabled, otherwise ``v`` unchanged.
4. Prediction error: ``eps`` is the decision error of Top step 4 for ``c``
   and bit loading ``b``, so ``eps = c`` when ``b = 0`` and ``eps`` saturates
   for ``b = 1``.

Partition: update
~~~~~~~~~~~~~~~~~~

The update runs when port ``p`` is enabled and ``mute[p]`` is 0. Otherwise the
state word is not written, so a disabled port keeps its state and a tone whose
victim gain is 0 neither trains the taps towards zero nor ages ``P``. A victim
with bit loading 0 and a non-zero gain is updated with a decision of 0.

Let ``L`` be the forgetting factor and ``mu = 65536 - L`` (64 to 2048). Two
values follow from it, and are recomputed only when ``L`` changes:

- ``IL = 65536 + mu + ((mu * mu) >> 16)``, which approximates ``65536 / lambda``
  with an error below 3 LSB.
- The floor ``F = 2^f`` with the smallest ``f`` such that ``2^f * mu >= 32768``
  (16 to 512).

The steps, on the state read for the tone:

1. ``U[i] = sum_j M[i][j] * r[j]`` (exact complex).
2. ``su = max(0, bitlen(m) - 15)``, where ``m`` is the largest magnitude of the
   real and imaginary parts of ``U[0..2]``; then ``u[i] = U[i] >>> su``
   (16-bit).
3. ``S = sum_i Re(conj(r[i]) * u[i])`` (exact); ``S = 0`` if negative.
4. ``X = L + rshf(S, E + 10 - su)``, where ``rshf(x, s)`` is ``x >>> s`` for
   ``s >= 0`` and ``x << -s`` otherwise. ``X`` is ``2^16 * (lambda + alpha)``
   with ``alpha = r^H P r``.
5. ``sx = bitlen(X) - 16`` and ``xm = X >> sx`` (32768 to 65535).
6. Reciprocal: ``gm = floor(2^30 / xm)`` (16384 to 32768). Then
   ``g = gm * 2^-(14+sx)``.
7. Gain vector: ``k[i] = (gm * u[i]) >>> 15`` (16-bit).
8. Taps: ``sw = sx + E + 12 - su``; ``W[i] = sat16(W[i] + rshr(k[i] *
   conj(eps), sw))``, where a shifted term beyond 18 bits is first clamped
   to -131072 to 131071. The clamp bounds the adder and never changes a
   result, since a clamped term saturates the tap anyway.
9. Rank-one term: ``sp = sx + E + 25 - 2*su``;
   ``dM[i][j] = rshr(k[i] * conj(u[j]), sp)`` for ``i <= j`` (real part only
   on the diagonal), each clamped to -131072 to 131071.
   ``A[i][j] = M[i][j] - dM[i][j]`` for ``i < j`` and
   ``A[i][i] = M[i][i] + 16 - dM[i][i]``; a negative ``A[i][i]`` becomes 0.
10. Diagonal with the factor ``1/lambda``: ``B[i][i] = (A[i][i] * IL + 32768)
    >> 16``. The cap is ``C = 2^(14+E)``. If ``B[i][i] > C`` the lane is
    capped and ``B[i][i] = C``. The cap holds each diagonal entry of ``P`` at
    or below ``delta``. It can act only while ``E`` is 0 or 1.
11. Off-diagonal: for ``i < j``, ``B[i][j] = A[i][j]`` if lane ``i`` or lane
    ``j`` is capped, otherwise ``B[i][j] = (A[i][j] * IL + 32768) >>> 16``.
    Leaving ``1/lambda`` off a capped lane's off-diagonal entries keeps ``P``
    positive semidefinite when correlated references push it against the cap.
12. Normalisation, with ``m = max(B[0][0], B[1][1], B[2][2])``:

    - If ``m >= 32768``: every field ``B = (B + 1) >>> 1``, and ``E = E - 1``.
    - Else if ``m < 16384`` and ``E < 63``: shift every field left by
      ``s = min(15, 63 - E, z)``, where ``z`` is the smallest shift that brings
      ``m`` to at least 16384 (``z = 15`` when ``m = 0``), and ``E = E + s``.
    - Otherwise nothing changes.

13. Floor: ``D[i] = max(B[i][i], F)``. A lane whose diagonal entry fell under
    the floor after strong ingress can grow again by ``1/lambda`` each update,
    since ``F * (1/lambda - 1) >= 0.5`` LSB.
14. Write back ``D[i]``, ``O[i][j] = sat16(B[i][j])``, ``W[i]`` and ``E``.

The loading of 16 LSB on each diagonal entry in step 9 keeps ``M`` positive
definite. When ``alpha`` is much larger than ``lambda`` an update removes
nearly all of ``P`` along ``r``. This happens in the first updates after
initialisation, after an impulse, and in steady state where one reference
lane is far larger than the others, such as a disabled port's raw sample
beside two decision errors. The exact downdate then leaves a few LSB or less
along ``r``, while ``u``, ``k`` and ``dM``, each rounded on its own, are off by a
few LSB. Without the loading ``A`` can be indefinite there, and steps 10 to 14
never restore definiteness: the floor lifts only the diagonal, ``E`` climbs
and ``O`` saturates. The loading is larger than these rounding errors
together, so ``A`` stays positive definite, and the factor ``1/lambda``, the
normalisation and the floor keep it so. That margin rests on model runs
(:doc:`verification`, Definiteness of P), not on a proof. The loading acts
like a small regularisation and costs about 0.05 dB of cancellation.

The largest forgetting factor is ``1 - 2^-10`` (``L = 65472``) and the
smallest ``1 - 2^-5`` (``L = 63488``). The top clamps a written value into
that range. At ``L = 65472`` the floor is 512 LSB, far below the
normalised diagonal of 16384 or more.

Reset and initialisation
------------------------

Reset is synchronous and active low. ``rst_n`` must stay low for at least 8
clock cycles. The top registers it once, the spine bank under each partition
once more, and each partition once more. Only control state is reset: valid
flags, counters, state machines, configuration registers and the output FIFO's
pointers. Data registers are not reset.

During and after reset, and after a state clear, each affected partition writes
the initial state word into all 512 tones, one tone a cycle, while its
``init_busy`` output is high. ``init_busy`` resets to 1. After reset the top
also writes zero into all 512 words of the bit loading and gain table, so every
tone starts masked, with gain 0. The top keeps ``eq_ready`` low until it has
seen every busy port's ``init_busy`` rise and then fall, so no beat is accepted
while the logic behind the link is in reset or initialising.

A reset loses every beat accepted before it and every beat in the output
FIFO. ``eq_ready`` is low from the second cycle of ``rst_n`` low, and a beat
taken in the first cycle is lost. ``out_valid`` can stay high or rise in the
first three cycles of ``rst_n`` low and is low from the fourth, whether or
not its beat was taken. The input stage's registered reset lags ``rst_n`` by
a cycle, so the stage also clears its ``eq_ready`` flop from the ``rst_n``
pin. The output FIFO takes the reset two cycles after the pin.

Eight cycles cover the reset pipeline of three registers, and the clearing of
every valid flag in the spine and partition stages, before the top leaves
reset.

Configuration after reset: forgetting factor ``L = 64881`` (0.99) and all four
ports enabled.

Hazards
-------

The input stage decides every hazard from registers. ``eq_ready`` is a flop.
The stage judges the beat offered in the previous cycle, which the link holds
stable until it is accepted, so a beat takes at least two cycles. The stage
accepts a beat in the cycle after it has judged that all of these hold, and
no other condition holds a beat back:

- ``rst_n`` is high and no port is initialising;
- a tone beat: the cycle is the first of a tone interval, no tone with the same
  index is still being updated (read-after-write interlock), and the output
  FIFO has room for every tone and response in flight and for this one;
- a read-back command: the output FIFO has room as above;
- a forgetting-factor, enable or clear command: the last tone in flight has
  been written back in every partition.

Bit loading and gain writes go through the top's SRAM in order with tone reads
and need no wait.

Sizing
------

``NUM_CMAC`` complex multiply-accumulate units serve the update in a fixed
schedule. The prediction has its own complex multiplier, so its latency does
not depend on ``NUM_CMAC``. ``NUM_CMAC``, the tone interval and the write-back
cycle live in ``straiten_pkg``, which both levels import, and the top
instantiates ``port_canceller`` with no parameter override.

Cells are counted at the first synthesis as the sign-off counts them, logic
cells with buffers and ties aside. ``NUM_CMAC`` is then set to the value whose
count comes nearest the partition's planned 20,000. The first synthesis gave
37,516, 49,558 and 61,102 logic cells for one, two and three units (run R01),
so ``NUM_CMAC`` is 1. The tone interval is then 48 cycles, and a 512-tone
symbol takes 24,576 cycles, or 214 us of its 250 us.

The top's own logic came to 18,335 cells in the same run, against the 10,000
first planned. The four gain multipliers take about 3,000 cells each. We take
18,300 cells as the top's planned size from here on. Nothing was added or cut
to meet either estimate.

=====================  ===========  ===============
level                  planned      first synthesis
=====================  ===========  ===============
``port_canceller``     20,000       37,516
``straiten_nc`` own    10,000       18,335
whole design           90,000       168,399
=====================  ===========  ===============

Floorplan and clocking
----------------------

This is the floorplan and clock plan as built. Its reasons, and the runs
that decided each part, are in :doc:`physical`.

- The die is 5,861.28 x 1,954.54 um (3:1). The four partitions stand in
  one row along the north edge, ``u_port0`` to ``u_port3`` from west to
  east, in R0 at x = 39.84 + p x 1,452.96 um and y = 260 um, 30.24 um
  apart. The 260 um spine below them holds all of the top's standard
  cells: a bank of registers under each partition's pin group, the input
  stage, bit loading table and broadcast at the west end, the output merge
  and FIFO at the east end, and the bit loading SRAM (MX) at the spine's
  west end, its pins facing north.
- A partition is 1,422.72 x 1,674.54 um. Its four state SRAMs stand in one
  column at the northwest corner as two facing pairs, each pair's pins on
  a shared channel of 142.8 um that opens east onto the update datapath.
  Its 359 signal pins lie on the south edge's east half, on Metal2 at a
  pitch of 1.92 um, and every port register stands in an 80 um band along
  them.
- The top's pins: ``clk`` on the north edge on TopMetal1 near the west
  corner, ``rst_n`` and the equalizer link on the west edge, the output
  link on the east edge, scan on the south edge, and the supply as
  TopMetal2 straps (4.0 um, 75.6 um pitch) across the whole width.
- One clock, ``clk``: 115 MHz in ``func``, 25 MHz in ``shift``. Its trunk
  descends the west margin on TopMetal1, runs east along the spine on
  Metal5 and splits as an H into the four partition clock pins; the top's
  own registers hang on its four leaves. The trunk has no double-width
  rule, which the router could not route. Inside a partition every clock
  gate is copied for each group of up to eight registers, the tree is built
  over the copies, the free registers and the SRAMs, and every branch is
  balanced to the latest within 0.15 ns, with the SRAMs 0.2 ns and the
  input capture registers 0.20 ns ahead.
- The clock budget: 2.5 ns from ``clk`` to each partition pin, the four
  pins within 0.1 ns of each other; 2.3 ns from a partition pin to its
  latest sink; a window of 0.45 ns inside the partition, which the top's
  own registers share; 4.8 ns of insertion, 0.3 ns under the limit of 5.1,
  and 0.7 ns of skew over every flop and SRAM. Run R56 measured 4.844 ns
  of insertion and 0.564 ns of skew at slow, and 0.329 ns of skew at fast
  (``make flat-timing``; the release run R49: 4.769, 0.683 and 0.436 ns;
  R48: 4.685, 0.586 and 0.353 ns).

RTL freeze
----------

The RTL is frozen from commit 78c42b5 on. That commit made the last changes
that the first full pass called for: every assertion waits for the first
reset, and the single-port SRAM check moved from the wrapper into the state
store and the bit loading table. Both change no logic. Commit 8ec6a97 then
armed the assertions by a 16-bit reset pattern, again without logic, after
the top's gate-level runs from random starts, and a later commit arms them
only in a reset's second cycle, for a failing gate-level run of the top from
a random start (run R09), also without logic. From here on an RTL
change needs a reason from a report, a review or a failing test, and is
recorded with it.

Release 1.2 changes the RTL for one report. Under the kit's standard-cell
Liberty 0.1.4 the partition of run R49 missed setup by 0.150 ns (``make
timing-lib014``). The worst endpoints were the update engine's rank-one and
tap entries (``u_update.entries[*]``), behind a scaler result that drives
every consumer, a 20-bit adder and the clamp in one cycle, and the output
register ``u_prediction.clean_data``, behind the products, the sum and the
saturation. Two register stages cut those paths:

- The update engine adds each rank-one or tap term to its state field in a
  step register of its own and clamps the sum into the entry a cycle later.
  The DIAGONAL and UPPER slots of the two- and three-unit schedules moved so
  that each reads its entries after their load, and the write-back of the
  two-unit schedule moved from cycle 55 to 56. The one-unit schedule, which
  is built, keeps its slots and its write-back in cycle 62.
- The prediction's accumulator takes the last product and the output
  register saturates it a cycle later, so ``clean_valid`` is high in cycle 14
  and the latency is 16 cycles.

The model computes no cycles, so it is unchanged, and the testbench passes
unchanged with ``latency_cycles`` at 16.

Later changes of the RTL fix faults of function that simulation at the
ports and model runs showed (:doc:`design_review`, rows V1, V2, D1 and D2).
Runs R55 and R56 lay all of them out.

- Update step 9 adds 16 LSB to each diagonal entry of ``A``, so ``M`` stays
  positive definite. The update engine adds the constant to the state field
  of a diagonal RANK step. In the first layout of these changes (run R53)
  the slot select in front of the step adder was the partition's worst path
  after the global route's repair (-0.736 ns), so the state field and the
  sign of each rank-one and tap step are now selected into registers a
  cycle ahead, and the constant is added before them.
- The input stage's ``eq_ready`` flop also takes the ``rst_n`` pin. The
  change adds an input-to-register path within the input budget of
  ``rst_n`` and no path from an input to an output.
- Odd bit loadings were decided on a grid whose cells were twice as wide on
  Q as on I, which no constellation of G.993.2 fits, so the decision error
  of a correct point carried data into every reference. Both axes now take
  ``(b + 1) >> 1`` bits, with the outline and corner steps of the top's
  arithmetic, and ``b = 1`` and ``b = 3`` decide on the standard's two and
  eight points (step 3d). ``decision_slicer`` stays combinational, in the
  top's cycle 5 and after the partition's output register in cycle 14, so
  the pipeline offsets, the tone interval and the latency stay as they are.
  The errors of a limited axis are formed beside the magnitude compare,
  which selects them last, and those of ``b = 3`` change only the top three
  bits of the sample. A synthesis of the module alone at the slow corner
  (Yosys and ABC with the slow Liberty, OpenSTA with no wire load) reads
  3.79 ns from its inputs to its outputs and 5,330 um2 (the first slicer
  1.6 ns and 874 um2), so each partition grows by about 4,450 um2 and the
  top by about 17,800 um2.

The outline is the one of ``flow/outline.mk``, sized from the first
synthesis for 52% utilization. The final layouts, after the timing ECO,
measure as follows (``make check-layout``, and the sign-off's placement
figures):

=============================  ======================  ====================
quantity                       value                   run
=============================  ======================  ====================
partition outline              1,422.72 x 1,674.54 um  ``flow/outline.mk``
die outline                    5,861.28 x 1,954.54 um  ``flow/outline.mk``
partition cell area            642,830 um2             R56 (R49: 644,589)
partition utilization          53.62%                  R56 (R49: 53.70%)
top cell area, own cells       521,370 um2             R56 (R49: 496,313)
=============================  ======================  ====================

The top's figure counts its standard cells without fill, the partitions and
the SRAM. The first pass measured 648,566 um2 in the partition (R08) and
504,184 um2 in the top (R09), the second 637,401 um2 (R12) and 502,380 um2
(R11) before the ECO, the ECO's earlier rounds 645,074 um2 (R16),
644,923 um2 (R26) and 518,660 um2 (R21), the last pass before the
clock rework 645,008 um2 (R34) and 519,301 um2 (R30), and the release run
R45 644,912 um2 and 494,094 um2.
