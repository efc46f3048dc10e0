R22 to R35: clock steps in the timing ECO
=========================================

After run R16 the partition missed setup by 0.321 ns on 58 endpoints, all
of them diagonal, upper and normaliser registers of the update. The ECO's
own session read every one of them above +0.11 ns, because it sizes and
buffers nets that it can then only estimate. Read with sign-off's SPEF of
R16, the failing registers start only paths with 4 to 7 ns to spare:

==============================================  =========  ==========
registers (R16, slow)                           worst D    worst Q
==============================================  =========  ==========
``u_update.entries[0].diagonal_value``          -0.321 ns  +5.436 ns
``u_update.entries[1].diagonal_value``          -0.243     +4.147
``u_update.entries[2].diagonal_value``          -0.196     +5.943
``u_update.u_normaliser.matrix_fields``         -0.050     +5.745
``u_update.entries[1].upper_value``             -0.039     +0.742
==============================================  =========  ==========

So the capture clock of these registers can come later without a path
through them failing. Each group sits behind one clock gate.

R22: timing-driven global placement
-----------------------------------

We first tried to shorten the long paths themselves with the placer's
timing-driven mode (``GPL_TIMING_DRIVEN = 1``, variant ``tdp``). The placer
stopped in its first timing iteration, on a net that its own repair had
just buffered, with and without ``GPL_KEEP_OVERFLOW = 0``::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [CRITICAL RSZ-2008] buffering pin fanout7769/X: wire step options empty

The mode stays off, and the fix moved to the clock.

Changes to the stage
--------------------

``flow/common/eco_timing.tcl`` gains two clock steps, which run only in the
rounds named in ``ECO_CLOCK_ROUNDS``, and one repair after hold:

- Useful skew. The round collects the clock gates above every register
  that misses ``ECO_SKEW_TARGET`` (0.15 ns) and delays each gate by pads
  (``CLOCK_PAD_BUFFER``) at its clock input, as many as the target needs and
  the gate's registers' outgoing paths allow, at most ``ECO_SKEW_MAX_PADS``
  (6). Gates that clock an SRAM or a port register are left alone.
- Late port registers. A port register more than ``ECO_PORT_LATE`` (0.40
  ns) after the port registers' mean moves to an earlier clock net of its
  own gate within 100 um, or else the first buffer up its clock path that
  stands over 200 um from its loads moves to their centre. The tree builder
  had left ``clkbuf_1_0__f_u_state_store.capture_clk`` 540 um from the four
  far-sink buffers that it drives, one of which clocks the late
  ``state_word[192]``.
- SRAM outputs. After hold repair, every net that an SRAM drives is repaired
  with 10% of its limits kept free, since setup repair had sized the loads
  of ``A_DOUT[16]`` up past the SRAM's 64 fF in R16.

On R16 with sign-off's SPEF the useful skew placed 23 pads at 10 gates
(5 at ``entries[0].u_diagonal_gate``) and the session's setup went from
-0.32 to +0.12 ns before any other change.

R23: clock steps in every round
-------------------------------

With the steps in every round, the first round on R12 (-1.734 ns) put 45
pads at 15 gates and then needed 215 hold buffers. It changed 1,006 cells
and read +0.13 ns in its session, and -0.63 ns of setup and -0.25 ns of hold
at sign-off's parasitics. The worst path starts at ``state_word[65]``, whose
Q drives 1 mm of wire unbuffered. A pin swap on one of its loads rewired the
net, and the router laid it again with 389 fF where it had 267 fF, 0.5 ns
slower. The clock steps therefore run only in the last round
(``ECO_CLOCK_ROUNDS = eco``), and the partition takes three rounds.

R24 to R26: the partition in three rounds
-----------------------------------------

On eight threads, 44 minutes with sign-off's extraction before each round.

==========================  =========  =========  =========
figure                      R24        R25        R26
==========================  =========  =========  =========
variant, starts from        eco1, R12  eco2, R24  eco, R25
clock steps                 no         no         yes
pads, hold buffers          0, 202     0, 16      8, 22
cells changed               988        130        60
setup in the session        +0.08 ns   +0.03 ns   +0.12 ns
setup WNS at sign-off       -0.55 ns   -0.16 ns   +0.162 ns
setup TNS at sign-off       -2.95 ns   -0.42 ns   0
hold WNS at sign-off        +0.06 ns   +0.08 ns   +0.014 ns
==========================  =========  =========  =========

The figures of R24 and R25 are those that the next round read on
sign-off's SPEF. R26 is the whole sign-off run. Its round placed 8 pads at
5 gates (4 at ``u_normaliser.u_apply_gate``) and moved the capture buffer::

   [INFO FLW-0971] u_update.u_normaliser.u_apply_gate.u_cell: 144 sinks, inputs -0.163, outputs 5.650 ns, 4 pads.
   [INFO FLW-0972] Useful skew: 8 pads at 6 clock gates.
   [INFO FLW-0966] u_state_store.state_word\[192\]$_DFF_P_: 3.160 ns against a mean of 2.587, clock buffer clkbuf_1_0__f_u_state_store.capture_clk moved to its loads (545.8, 851.3).

Partition sign-off, R16 against R26:

==============================  ==========  ==========
figure (sign-off)               R16         R26
==============================  ==========  ==========
setup WNS, slow                 -0.321 ns   +0.162 ns
failing setup endpoints         58          0
hold WNS                        +0.005 ns   +0.014 ns
port register skew, slow        0.505 ns    0.104 ns
capacitance pins over           1 (SRAM)    1 (flop)
clock skew, slow                0.806 ns    0.889 ns
cell area                       645,074     644,923 um2
==============================  ==========  ==========

R26 ends ``SIGNOFF OPEN`` on one pin. ``u_state_store.state_word[77]``
drives 327.6 fF from its Q against the flop's 300 fF::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_state_store.state_word[77]$_DFF_P_/Q 327.6 fF (at most 300)

The round buffered the SRAM output that feeds this register's D. The stage
then rewired every net of the register, and the router laid the 1 mm Q net
again with 277 fF of wire where it had 192 fF in R25. For a cell that stays
in place, the stage should route again only the nets that its pins took on.
That change is not in these runs.

The useful skew widens the partition's own spread of clock arrivals from
0.81 to 0.89 ns, which flat timing's skew limit will have to absorb in the
clock rework.

R27 to R30: the top in four rounds
----------------------------------

The top's rounds start again from R13 and read the views of R26. The clock
steps stay off at the top. On eight threads the four rounds took 48
minutes with sign-off's extraction before each.

==========================  =========  =========  =========  =========
figure                      R27        R28        R29        R30
==========================  =========  =========  =========  =========
variant, starts from        eco1, R13  eco2, R27  eco3, R28  eco, R29
hold buffers                660        39         10         1
cells changed               1,841      209        48         26
setup in the session        +0.26 ns   +0.30 ns   +0.31 ns   +0.31 ns
setup WNS at sign-off       -0.34 ns   0.00 ns    +0.17 ns   +0.239 ns
setup TNS at sign-off       -2.30 ns   0          0          0
hold WNS at sign-off        -0.08 ns   0.00 ns    +0.10 ns   +0.100 ns
==========================  =========  =========  =========  =========

The first round needed 660 hold buffers against 83 in R17, its counterpart
on R16's views. The figures of R27 to R29 are those that the next round
read on sign-off's SPEF, and R30 is the whole sign-off run. R30 ends
``SIGNOFF OPEN`` on one capacitance pin, the partition's own run and the
tone-rate goal. The SRAM output of R21 is repaired. The pin over is a flop's
Q again::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_spine[2].u_bank.clean_data[31]$_DFF_P_/Q 332.6 fF (at most 300)

Its net had 176 fF of wire in R13, 231 fF after the first round and 292 fF
after the fourth, each time routed again because a cell on it changed.

R31: routing only the nets that a cell took on
----------------------------------------------

A trial round from R25 on six threads, with the stage changed so that a
cell that keeps its master and place has only the nets that its pins took
on routed again, changed the same 60 cells as R26 and routed 71 nets where
R26 routed 184. Sign-off's timing and electrical checks (variant
``ecodev``, ``--only parasitics,slack,electrical,clocks``) read:

==============================  ==========  ==========
figure                          R26         R31
==============================  ==========  ==========
setup WNS, slow                 +0.162 ns   +0.166 ns
hold WNS                        +0.014 ns   +0.016 ns
port register skew              0.104 ns    0.109 ns
capacitance pin over            flop Q,     ``A_DOUT[16]``,
                                327.6 fF    64.61 fF
==============================  ==========  ==========

The flop's Q net kept its wires, but the SRAM output that the round
buffered now misses by 0.61 fF, so neither round clears the electrical
check. The change is not part of the stage yet, and no layout of the build
chain comes from it.

Flat timing of R26 and R30
--------------------------

The first flat run read the kit's own standard-cell Liberty and found setup
at -0.129 ns in u_port0 to u_port2, where the partition's own sign-off reads
+0.162 ns, and hold at -0.002 ns. Sign-off and the flow read the flow
platform's copy of the same Liberty, an earlier revision (0.1.3 against the
kit's 0.1.4). Read with the platform's copy, flat setup in u_port0 to
u_port2 is +0.166 ns and at the top +0.239 ns, each within 4 ps of the
level's own run, and hold is +0.027 ns. The flat runs of R16 and R21 read
the kit's copy too, and their gap of about 0.3 ns was left untraced in
their records. The flat run now reads the platform's copy
(``scripts/flat/flat_timing.py``).

===========================  ==============  ==============
figure, flat, slow           kit's Liberty   platform's
===========================  ==============  ==============
setup, u_port0 to u_port2    -0.129 ns       +0.166 ns
setup, u_port3               -0.277 ns       -0.187 ns
setup, top                   -0.070 ns       +0.239 ns
hold (fast)                  -0.002 ns       +0.027 ns
insertion delay              6.529 ns        6.487 ns
skew                         1.838 ns        1.822 ns
===========================  ==============  ==============

u_port3 misses on the path from the top's ``scan_in[12]`` to the first
register of its chain, and the insertion delay and skew miss as before.

R32 to R35: SRAM outputs buffered at the pin, fewer nets routed again
---------------------------------------------------------------------

Two changes to the stage followed from R26 and R31:

- An SRAM output whose net is over 90% of the SRAM's 64 fF gets a
  ``sg13g2_buf_4`` beside the SRAM pin, made in the database, which then
  drives the net. In R31 the buffer that ``repair_design`` chose stood near
  the load and left 62 fF of wire on ``A_DOUT[16]``.
- A cell that keeps its master and place has only the nets that its pins
  took on routed again, as in R31. Added, resized and moved cells have all
  their nets routed again as before.

The first attempt of the chain stopped in its first round, because the
stage read sign-off's SPEF once more after the new buffers, and 746 of
48,637 drivers then had no parasitics (``FLW-0989``). That read was only
for the report and was taken out. The partition's three rounds then took
36 minutes on eight threads, and its whole sign-off 23 minutes on ten.

==========================  =========  =========  =========
figure                      R32        R33        R34
==========================  =========  =========  =========
variant, starts from        eco1, R12  eco2, R32  eco, R33
SRAM outputs buffered       12         0          0
pads, hold buffers          0, 202     0, 15      10, 22
cells changed               1,003      117        62
nets routed again           990        106        63
setup in the session        +0.08 ns   +0.08 ns   +0.13 ns
setup WNS at sign-off       -0.26 ns   -0.23 ns   +0.130 ns
setup TNS at sign-off       -0.52 ns   -0.57 ns   0
hold WNS at sign-off        +0.06 ns   +0.10 ns   +0.016 ns
==========================  =========  =========  =========

R34 passes every check of the partition's sign-off. Its last capacitance
figure is 298 fF on ``fanout6046/X`` against 300 fF, its port register skew
0.108 ns, and its cell area 645,008 um2. It replaces R26 as the partition's
final layout (variant ``eco``).

The top keeps the layout of R30, whose rounds ran the stage of commit
e852fae, so ``make`` runs them again. Its GDS was merged again with R34's
partition (``do-gds`` of the variant ``eco``), and run R35 is the top's
whole sign-off on that GDS and on R34's views.

R35 ends ``SIGNOFF OPEN`` with 28 checks passed: the flop output of R30
(``g_spine[2].u_bank.clean_data[31]``, 332.6 fF against 300) and the locked
tone-rate goal stay open, and the rule that the partition pass whole is now
met. Setup is +0.239 ns and hold +0.100 ns, as in R30.

Flat timing of R34 and R35 (``runs/excerpts/r34_r35_flat_timing.txt``)
reads setup at +0.130 ns in u_port0 to u_port2 and +0.239 ns at the top,
equal to each level's own run, -0.093 ns in u_port3 on the scan input path,
hold at +0.080 ns, insertion delay 6.506 ns and skew 1.846 ns at slow. The
strict antenna deck on R35's GDS finds the same gate as on R30 (ratio
244.6).
