R45: the release run
=====================

R45 is one ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit e91bc3d, with an empty ``build/``: both levels from synthesis to GDS
with their ECO rounds, the sign-off command at both levels, the hand-off
views and their read-back, and the project's own checks. Its figures are the
release's. The sign-off runs read a pending list that was written into the
checkout before they started, once the partition's layout was final; that
list is commit 3c264d7's, and its text was reworded in a later commit
without a change of keys.

Timeline (8 threads for the flow and the sign-off runs)
-------------------------------------------------------

============================================  ==============  ============
step                                          start to end    wall time
============================================  ==============  ============
partition, synthesis to GDS                   12:37 to 13:21  44 min
partition, three ECO rounds                   13:21 to 13:58  37 min
partition timing views                        13:58 to 14:00  2 min
top, synthesis to GDS                         14:00 to 14:28  28 min
top, four ECO rounds                          14:28 to 15:05  37 min
partition sign-off                            15:05 to 15:34  29 min
top sign-off                                  15:34 to 15:47  13 min
hand-off, read-back and the project checks    15:47 to 15:53  6 min
strict antenna deck (beside the sign-off)     15:05 to 15:29  24 min
============================================  ==============  ============

The times are the files' and logs' own (UTC). The whole run took 3 hours
16 minutes.

The partition's layout up to its base variant is the same database, byte
for byte, as run R42's (``6_final.odb`` of both has the same MD5 sum),
since its scripts did not change and the thread count is pinned.

Results
-------

=======================================  ============================  ============================
item                                     partition                     top
=======================================  ============================  ============================
sign-off                                 ``SIGNOFF OPEN``, 28 passed   ``SIGNOFF OPEN``, 29 passed
open                                     slack (setup at one           levels (the partition's
                                         endpoint)                     verdict)
global route overflow                    334 tracks                    18 tracks
detailed route of the base variant       22.9 min, 0 violations        16.6 min, 0 violations
setup, slow with OCV                     -0.450 ns, next +0.0002       +0.235 ns
hold, fast                               +0.094 ns                     +0.081 ns
utilization / cell area                  53.71% / 644,912 um2          494,094 um2
power                                    19.01 mW                      90.92 mW (partitions by
                                                                       their models)
static IR drop                           0.107% (1.28 mV)              0.106% (1.27 mV)
clock latency, slow / typical / fast     1.754 / 1.147 / 0.803 ns      4.182 / 2.763 / 1.944 ns
port register skew                       0.236 ns                      0.213 ns
=======================================  ============================  ============================

Project checks: flat timing passes in all four contexts and at the top
(insertion 4.707 ns and skew 0.608 ns at slow, 2.273 ns and 0.325 ns at
fast; setup +0.000 ns in the partitions, +0.235 ns at the top; hold
+0.094 ns and +0.069 ns), flat budgets pass, the layout checks pass
(utilization 53.71%, channels 30.24 um, TopMetal2 lines 4.0 um), the
strict antenna deck passes (34 markers, none over 220, worst 201.3, 24.0
minutes), every one of the 24 scan chains shifts a pattern through, the
four-state reset check passes, and the 22 hand-off views load back
(``runs/excerpts/r45_*.txt``).

The partition's setup miss
--------------------------

Sign-off's worst path (``runs/excerpts/r45_partition_worst_setup.txt``)::

     5  138.2136    0.2324    0.1956    7.3374 ^ scan_in[1] (in)
     1   64.7250    0.4228    0.9980    8.3354 ^ hold9229/X (sg13g2_dlygate4sd3_1)
     1   11.6874    0.0648    0.3238    8.6592 ^ hold9230/X (sg13g2_buf_4)
     1  150.0967    0.9517    1.2797    9.9389 ^ eco_hold_cell_0/X (sg13g2_dlygate4sd3_1)
                    0.9555    0.0515    9.9904 ^ reference_lanes[125]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
     ...
                                       -0.4503   slack (VIOLATED)

The path runs from the scan input port, under its revised budget of 5.3 ns
in ``func``, to a port register's scan data pin. The last ECO round's hold
leftover step read this pin at +0.024 ns of hold against half the margin
and put ``eco_hold_cell_0`` in front of it, since the pin had 1.0 ns of
setup room (``ECO_HOLD_SETUP_ROOM``). The cell is placed on its pin, but the
port band is full, and the legalizer set it down 161 um away, where its
output drives 150 fF to the pin at 0.95 ns of slew: 1.28 ns for the cell
and 0.55 ns of setup time at the register. The next endpoint of the
partition reads +0.0002 ns (``u_prediction.tap_im[15]``).

In flat timing the same path meets setup: the top's scan register feeds
``scan_in[1]`` far earlier than the 5.3 ns budget, and every context reads
+0.000 ns or better.

Fixes and trials (``runs/excerpts/r45_trials.txt``), each a rerun of the
partition's last round from R45's second with the ECO changed:

- r45t (commits 98b23a9 and 17c77ba, 5 threads): each hold leftover cell
  is checked again after legalisation and taken out where it stands over
  ``ECO_HOLD_CELL_REACH`` (25 um) from its pin or its endpoint falls under
  ``ECO_SETUP_MARGIN``. A first version judged by setup alone kept the
  cell, since the session read +0.48 ns of setup: its estimate cannot see
  the router's detour through the band. The cell came out (``FLW-0948``,
  161.4 um from its pin), and sign-off read that pin's hold at -0.007 ns
  at fast and setup at -0.040 ns on ``port[1]`` to
  ``u_prediction.tap_im[15]``.
- r45v (commit b85286b, 8 threads as in R45; r45u at 6 threads gave the
  same figures): a pin that a buffer drives alone gets the cell at that
  buffer's input, so that the buffer keeps driving the wire. The cell stood
  13.1 um from ``hold9230/A`` and was kept; sign-off's slack check met
  setup and hold at ``reference_lanes[125]``, but read
  ``u_prediction.tap_im[15]`` at -0.055 ns, a path from the port register
  ``port[1]`` through 16 buffers that R45 met by 0.0002 ns.

So the scan input path is mended, and the partition then misses setup by
0.055 ns on that long path, which the last round's changes nearby decide.
R45 itself was not rebuilt: a second whole run takes over three hours.

The top's fourth ECO round
--------------------------

In runs R43 and R44 OpenROAD's setup repair crashed in the top's fourth
round. In R45 it did not: the round started at +0.13 ns on sign-off's
extraction of the third round's layout, changed 15 cells and routed 15 nets
again. The round's own sizing, which stands in when the repair crashes, was
mended in commit 61b2529 and ran through on R44's third-round layout in a
trial session; in R45 it was not needed.

=====================================  ==========  ==========
each ECO round's first reading on      partition   top
sign-off's extraction, worst setup
=====================================  ==========  ==========
base layout                            -0.62 ns    -1.50 ns
after round 1                          -0.84 ns    -0.31 ns
after round 2                          -0.54 ns    -0.03 ns
after round 3                          (sign-off)  +0.13 ns
whole sign-off after the last round    -0.450 ns   +0.235 ns
=====================================  ==========  ==========

The capacitance pin of R43 and R44 (``fanout6985/X`` at 300.7 fF) does not
arise in R45, whose electrical checks pass at both levels; the ECO now
counts the worst capacitance pin of the full report as a miss too (commit
e91bc3d). The top's antenna check passes, as does the strict deck.

Release runs
------------

``signoff run --release`` on R45's layouts, each in a folder of its own
(``runs/excerpts/r45_release.txt``):

- partition: ``SIGNOFF FAIL``, 29 passed, failed: slack (the open setup
  endpoint, which the release bars do not let stand); the record passes
  against the figures that R45 wrote;
- top: ``SIGNOFF FAIL``, 30 passed, failed: levels (the partition's
  verdict).

Both note that the kit's extra DRC rules were not run, since each release
is over 10,000 cells.

Back-end rules beyond sign-off's DRC
------------------------------------

``make drc-extra`` on R45's top GDS (``runs/excerpts/r45_drc_extra.txt``):
the minimum-area deck found no marker in 1.0 minute, and the kit's back-end
tables ended after 33.1 minutes with 5,120 ``metal1_pin_Offgrid`` markers,
every one centred inside one of the 17 SRAMs (the kit's SRAM cells' own
Metal1 pin shapes off the 5 nm grid). The check fails on them.
