R36 to R41: clock trees rebuilt to the clock budget
===================================================

The flat run of R34 and R35 read 6.506 ns of insertion and 1.846 ns of skew
at slow. Traced stage by stage on sign-off's extraction
(``build/ana``-style sessions on R34 and R35, slow corner):

============================================  ===========  ===================
stage (R34, R35)                              arrival      cause
============================================  ===========  ===================
top: ``clk`` to root buffer output            0.600 ns     port driver takes
                                                           the 1,700 um descent
top: root to leaf buffers                     2.54-2.68
top: leaf to partition pin, u_port0 to 2      3.08-3.20    pad of drive 2 on
                                                           176 fF (0.5 ns)
top: leaf to partition pin, u_port3           2.563        no pad
partition: pin to root buffer output          0.539        drive 4 into 176 fF
partition: sinks from pin                     2.35-3.42    gated trees six deep,
                                                           padded to the latest
============================================  ===========  ===================

The top's trunk reached u_port3's pin 0.6 ns before the other three only
because the balance had padded those three with a buffer of drive 2 in front
of the partition's 176 fF pin. The partition's sinks spread because each
clock gate had its own tree below it, up to six buffers deep over 870 um
(the normaliser's apply gate), and every other branch was padded up to the
deepest one, then the ECO's useful skew delayed some gates by up to 0.44 ns.

Changes
-------

Partition (``flow/common/clock_gate_copies.tcl``,
``flow/common/clock_balance.tcl``, ``flow/port_canceller/``):

- every gate is copied for each group of at most 8 registers within 120 um,
  and each copy drives its group through one buffer of drive 4; the tree
  builder builds only the root's tree (``-clk_nets clk``), with gates and
  SRAMs grouped by 8 within 100 um (its default grouped them by 4 over
  1,569 um, and left leaves 650 um from their branch);
- a buffer of drive 16 beside the clock pin, and the pin moved to the west
  end of the pin group, nearest the root (traded with the unread
  ``bc_symbol``);
- pads per leaf net for free registers, per gate copy for gated ones, no
  branch nested in another, at most two pads a round over up to six rounds,
  branches within 0.15 ns of the latest left alone;
- the ECO's useful skew held to two pads (0.2 ns);
- the revised port budgets in both SDC files and ``signoff/port_canceller.toml``;
- input capture registers aimed ``PORT_INPUT_LEAD`` early, so that the
  revised minimum input budget needs fewer delay cells;
- diodes beside input-net gates more than 40 um from their pin
  (``flow/common/port_diodes.tcl``), also after each ECO round.

Top (``flow/straiten_nc/``): a buffer of drive 16 under the clock pin, in rows
kept in the west margin's north end; partition pins padded, if at all, with
drive 16; gate copies as in the partition; group nets padded once for the
delay that all their branches share.

Trials at the clock tree stage
------------------------------

``make flat-trial`` writes netlists and the flow's estimated SPEF of both
levels' clock tree databases and runs the flat script on them. Its figures
are estimates from the flow's placement parasitics.

=====================================  ===========  ==========  ==========
trial (slow unless noted)              insertion    skew        skew fast
=====================================  ===========  ==========  ==========
R34, R35 routed (sign-off SPEF)        6.506 ns     1.846 ns    0.820 ns
partition R37 CTS, top trial (old      4.731        0.639       0.466
partition latency of 2.571 ns)
partition R40 CTS, top R41 CTS         4.689        0.679       0.346
=====================================  ===========  ==========  ==========

``make flat-trial FLAT_TRIAL_PARTITION=r40cts FLAT_TRIAL_TOP=r41`` ended
``FLAT TIMING PASS``, setup and hold included, on these estimates. The
partition's sinks spread from 1.76 to 2.23 ns after its pin at slow (input
capture registers 0.35 ns early, SRAMs 0.2 ns early), and its four pins
arrived within 0.03 ns of each other. The latest sink is a top register
(``g_spine[2].u_bank.clean_valid``) and the earliest an input capture
register of u_port2, so the input capture registers' lead and the top's own
spread (0.47 ns) use up the skew: 0.679 ns leaves 0.02 ns. The ECO's useful
skew is therefore held to one pad (0.1 ns) from run R40 on.

Failed global routes
--------------------

R36 (partition, port band 80 um) stopped at global route with 2,419 tracks
over, all in the port band. The hold repair for the revised minimum input
budget had put 1,294 delay cells there::

   [INFO RSZ-0032] Inserted 1294 hold buffers.
   Total          1296283        432441           33.36%            13 / 20 / 2419
   [ERROR GRT-0116] Global routing finished with congestion.

R37 (band 140 um, clock pin moved, pads in rounds) ended 3,518 over: the
deeper band only spread the same delay cells further from their pins. R39
(band 80 um, input capture registers 0.25 ns early) still left 1,402 over,
with 728 delay cells in the band against 342 in R34. A trial of its global
route without the port diodes ended 1,387 over, and one of its placement
without the clock tree ended with none. R40 aims the input capture
registers 0.35 ns early and repairs hold before routing with a margin of
0.05 ns, leaving 0.10 ns to the ECO on sign-off's parasitics. It still
placed 660 delay cells in the band and ended 1,344 over, because at fast
the lead is only about 0.16 ns while the budget of -0.4 ns is the same at
both corners. Two trials on R40's clock tree database settled the cause:

=======================================  ===========
global route of R40's clock tree stage   overflow
=======================================  ===========
as built                                 1,344
898 delay cells removed                  0
1,520 clock pads removed                 1,316
=======================================  ===========

So the global route of both levels now allows congestion (the project's
``flow/common/global_route.tcl``), and the detailed router cleared R40's
overflow to no violation in its first pass.

R40: the partition on the reworked tree
---------------------------------------

R40's detailed router cleared the global route's 1,344 tracks of overflow
in its first pass and ended with no violation after two antenna rounds.
Its first ECO round stopped in the detailed router after the antenna
repair::

   [ERROR DRT-0352] Input route guides are congested.

The repair's own incremental route had marked the guides as congested. The
round had also added 294 input-net diodes, because legalisation had moved
the first ones more than the 10 um by which the script recognised them. The
ECO now routes the guides again allowing congestion after each antenna
repair, the diodes count within 40 um, and the three rounds then ran.

========================================  ===========  ===========  ===========
R40, sign-off's extraction, slow          base         eco1         eco2
========================================  ===========  ===========  ===========
setup WNS at the start of the next round  -0.98 ns     -1.74 ns     -0.72 ns
setup TNS                                 -30.46 ns    -22.66 ns    -3.37 ns
hold WNS                                  -0.00 ns     +0.06 ns     +0.10 ns
========================================  ===========  ===========  ===========

Each round's session read its own result 0.35 to 1.8 ns better than
sign-off did (eco1: +0.10 ns in the session). eco1's worst path at
sign-off ran through a ``sg13g2_nand4_1`` that drove 135 fF of wire with a
slew of 2.4 ns, a net that the round routed again.

The whole sign-off of R40 (``signoff run signoff/port_canceller.toml``, 25
minutes) ended ``SIGNOFF FAIL`` with 27 groups passed::

   FAIL  slack   setup/func/slow_1p08V_125C: -0.71474 ns (at least 0),
                 u_update.u_normaliser.halve$_DFF_P_/Q to
                 u_update.u_normaliser.matrix_fields[99]$_DFF_P_/D; 8 of 7026 endpoints
   FAIL  clocks  slew/func/typ_1p20V_25C: 215.16 ps (at most 150),
                 enable_lanes[2]$_DFF_P_/CLK; 5 of 3078 pins over
   FAIL  record  cell_area_um2 6.6345e+05, recorded as 6.4501e+05;
                 power_mw 24.079, recorded as 15.243

Hold passed at +0.101 ns with the revised budgets. The normaliser's
registers had 0.6 ns of useful skew in R34 and get 0.1 ns now. The slow
clock pins hang from a leaf pad that the legalizer put 80 um above them in
the full port band. Power grew by 58% because the root's tree now reaches
535 gate copies, which see every clock edge. Cell area is 663,450 um2,
54.5% of the core with the SRAMs, against 52 +- 2%.

R41: the top on the reworked trunk
----------------------------------

R41 ran from synthesis to its final report in 46 minutes on six threads,
against about three hours for the top's detailed route alone in R13 to
R35. Its trunk, read with sign-off's extraction before the ECO:

================================  ===========
point (R41, slow)                 arrival
================================  ===========
clock port buffer output          0.160 ns
root buffer output                0.536
u_port0 / u_port1 clock pin       2.575 / 2.545
u_port2 / u_port3 clock pin       2.424 / 2.407
================================  ===========

The west half of the H is 0.15 ns slower than the east: its leaf buffers see
slews of 0.28 ns against 0.21, on the routed wire past the bit loading
SRAM. The balance works on the placement estimate, which read the four
pins within 0.03 ns.

Flat timing of R40's base layout (before its ECO rounds) with R41 before
its rounds, each with sign-off's extraction:

==============  ===========  ===========  ==========
corner          insertion    skew         limit
==============  ===========  ===========  ==========
slow            4.879 ns     0.866 ns     5.1 / 0.7
fast            2.350 ns     0.427 ns
==============  ===========  ===========  ==========

Each partition's own sinks spread by 0.66 ns at slow, from the input
capture registers (0.35 ns early) to the latest gate copies, and the pins
add 0.17 ns. The budget's window of 0.55 ns did not count the lead.

Whole sign-off and own checks of R40 and R41
--------------------------------------------

Both levels were signed off whole on the same scripts (91399ca), the
partition first. The top's rounds were cut to two of four (``eco1``,
``eco``) to fit the pass.

=============================  ===========================================
check (R40, R41)               result
=============================  ===========================================
partition sign-off             ``SIGNOFF FAIL``, 27 passed: slack, clocks,
                               record
top sign-off                   ``SIGNOFF FAIL``, 26 passed: slack (one hold
                               endpoint), levels, record, a stale pending
                               row (its capacitance pin now passes), mutants
                               (the bench did not start: ``Text file busy``;
                               run again alone with ``--only mutants``, PASS)
``make flat-timing``           FAIL: skew 0.851 ns at slow, partition setup,
                               top hold on ``eq_data[14]``; insertion
                               4.887 ns met, fast skew 0.435 ns met
``make flat-budgets``          PASS, every figure inside the revised budgets
``make check-layout``          FAIL: partition utilization 54.51%
``make antenna-strict``        PASS: 28 markers, none over 220, worst 201.6
``make scan-shift``            PASS, 24 chains
``make handoff``, readback     22 views, every one read back
=============================  ===========================================

The strict antenna deck's marker of R35 was a hold buffer 84 um inside an
input pin. With the input capture registers early, the input nets carry no
such buffer, and the input-net diodes stand beside the rest.

Not run in this pass: the top's ECO rounds ``eco2`` and ``eco3``, the kit's
extra rules on the top's GDS, and one ``make signoff`` from a clean
checkout.
