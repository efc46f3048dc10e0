R42 and R43: partition setup, flat skew and the top's hold closed at their causes
=================================================================================

Runs R40 (partition) and R41 (top) left these misses at sign-off and in
``make flat-timing`` (``runs/r36_r41_clock_rework.rst``): partition setup
-0.715 ns on 8 normaliser endpoints, 5 partition clock pins at 215 ps of
slew at typical, partition utilization 54.51%, a top hold endpoint at
-0.065 ns (``eq_data[14]``), and a flat skew of 0.851 ns at slow. Each was
traced on R40's and R41's databases and sign-off's reports before the
scripts changed (commit 9930dd2 and the commits after it named below).

Partition setup: a global route detour
--------------------------------------

Sign-off's worst path of R40 (``halve`` to ``matrix_fields[99]``, slow)
ends in eight repeaters from ``_71055_/Y`` to the register, 1.5 ns of the
path::

     1   40.4490    0.0555    0.2375    9.6088 v wire11201/X (sg13g2_buf_8)
     1   52.0196    0.0875    0.1790    9.7878 v wire11200/X (sg13g2_buf_4)
     1   39.2114    0.0474    0.1650    9.9528 v wire10535/X (sg13g2_buf_8)
     ...
     1   16.6401    0.0352    0.1533   10.8757 v wire10534/X (sg13g2_buf_8)
                                       10.8774   data arrival time
                                       -0.7147   slack (VIOLATED)

The driver stands at (805, 1100) and the register at (470, 1372), in the
channel between the first two SRAMs, about 610 um apart by the shortest
route. The clock tree database has no repeater on the net; at global route
the first one stands at (1,357, 1,187), and the net's guides run east on
Metal5 to x = 1,361, up Metal4 there, and back west on Metal5 into the
channel. Counted from R40's guides in 36 um squares, Metal4 carried 9 to 11
upright guides per 7.2 um tile over x = 800 to 1,230 um and y = 1,108 to
1,324 um, and 6 to 8 from x = 1,260 on: the upright tracks of the logic
east of the column were full, so the router went round, and the repair put
repeaters along the detour. Metal2, the other upright layer, used 47% of
what its derate of 0.65 left (``GRT-0096``: 75,917 of 159,991).

Fix: the partition derates Metal2 by 0.50 in global routing
(``GRT_METAL2_ADJUSTMENT``, ``flow/common/fastroute.tcl``). R42 routed from
R40's placement with it.

================================  ==================  ==================
partition, from the same place    R40                 R42
================================  ==================  ==================
global route overflow             1,344 tracks        334 tracks
worst setup before GRT repair     -3.51 ns            -1.23 ns
worst setup after GRT repair                          -0.08 ns
detailed route                    23 min              20 min, 0 violations
sign-off SPEF, base layout        -0.98 ns, -30.5     -0.62 ns, -20.1
after ECO round 1                 -1.74 ns, -22.7     -0.49 ns, -8.29
after ECO round 2                 -0.72 ns, -3.37     -0.25 ns, -0.82
whole sign-off after round 3      -0.715 ns           +0.060 ns
================================  ==================  ==================

The slack figures above the last row are each ECO round's own first report
on sign-off's extraction of the layout it starts from (worst slack and TNS
at slow); the last row is sign-off's whole run.

Partition clock: pads, copies and utilization
---------------------------------------------

R40's partition had 663,450 um2 of cells. By name and kind on its final
database (``build/ana``-style session): 1,520 clock pads (14,938 um2), 535
gate copies (16,502) with their 535 buffers (7,766), 287 tree buffers
(13,018), 1,009 hold cells (16,466) and 1,186 diodes (6,456).

- The gate copies came from cutting each gate's registers at the median:
  groups of 5.6 registers on average. Over eight registers the cut now falls
  on a whole number of groups (``flow/common/clock_gate_copies.tcl``): 445
  copies in R42.
- A pad drives one pin, so it is now a buffer of drive 1 (7.3 um2 against
  9.1).
- R40's branches spread from 1.506 to 2.337 ns before padding, so 1,520 pads
  brought them within 0.15 ns of the latest; R42's spread from 1.508 to
  2.110 ns and took 255. Which branch stood at 2.337 ns in R40 was not
  traced.
- The input capture registers' lead fell from 0.35 to 0.20 ns
  (``PORT_INPUT_LEAD``), which took 0.15 ns out of the partition's window.

The clock tree stage took 2.6 minutes against 3.6.

=================================  ===========  ===========
partition                          R40          R42
=================================  ===========  ===========
cell area, final                   663,450 um2  645,021 um2
utilization (cells and SRAMs)      54.51%       53.72%
clock pads                         1,520        255
gate copies                        535          445
power (sign-off)                   24.08 mW     18.99 mW
clock latency (mean, slow)         1.921 ns     1.754 ns
sinks' spread inside (flat, slow)  0.64 ns      0.527 ns
=================================  ===========  ===========

Partition clock slew
--------------------

R40's five pins over 150 ps at typical were behind one leaf pad of drive 4
that the legalizer had put 80 um above its registers. R42 has one pin over,
``port[0]`` at 231 ps, behind a pad of drive 1 at (1,265, 102) whose
register stands at (1,256, 34): the port band is full, so the pad was
legalized 68 um away. The ECO's new clock slew step (``ECO_CLOCK_SLEW``,
0.20 ns at slow) had not caught it: the limit was set as an SDC clock-path
transition, and ``report_check_types -max_slew`` did not list the pin,
whose slew a session on sign-off's SPEF read at 0.392 ns at slow. The step
now reads every clock net's sink slews itself. One more round on R42's final
layout with it, as a trial (variant ``ecoslew``, not the layout that the top
was built on), upsized three clock drivers, and a session on sign-off's
extraction of the result read the pin at 0.134 ns at slow.

Top hold: a repair that changed only the session
------------------------------------------------

R41's sign-off missed hold at ``eq_data[14]`` to ``u_input.beat_data[14]``
(-0.065 ns fast). Its capture register's clock arrives 0.24 ns after the
reference register's at fast. Each of three ECO rounds (R41's two and a third
on trial) read the endpoint at -0.048 ns before its hold repair and as met
after it, yet no cell was added to the path. Probed step by step
(``build/ana/eco_probe.tcl``, a copy of the ECO with reports between its
steps), the endpoint read -0.048 ns until ``repair_timing -hold`` and +0.149
after it, with the same cells and nets on the path; with sign-off's SPEF
read again it read -0.048 ns once more, and a second repair again read it
as met. In a plain session the same repair put a delay cell between the port
and its input buffer and the endpoint read +0.32 ns. The repair had only
changed the session's own parasitics of the port's net.

Fix: after the hold repair the ECO reads sign-off's SPEF again over fresh
estimates, and every register or SRAM pin still short of half the hold margin
gets one delay cell in front of it where its setup slack leaves 1 ns
(``HOLD LEFTOVERS``, ``ECO_HOLD_CELL``). On R41's layout one round added one
cell, at ``beat_data[14]``, and the flat hold at the top went from -0.056 to
+0.101 ns at fast.

Top: partition clock pins
-------------------------

Sign-off's extraction of R41 read the four partition clock pins at 2.575,
2.545, 2.424 and 2.407 ns (slow). The top's first ECO round now pads each pin
that arrives more than half a pad before the latest with buffers of drive
16 between its trunk leaf and the pin (``flow/straiten_nc/partition_clock_pins.tcl``).
On R41's layout, with R40's partition, one round with two pads on each east
pin took the flat skew at slow from 0.851 to 0.689 ns; each pad added 0.10
ns, which the configuration now counts.

The same trial with R42's partition in place read 0.746 ns, because R41's
top had balanced its own registers to R40's partition latency (1.969 ns
against R42's 1.792): its latest register stood at 4.867 ns and R42's
earliest partition sink at 3.729 ns. R43 rebuilds the top on R42's views.

Run R43: the top on R42's views
-------------------------------

The top was built from synthesis on R42's final views (partition latency
1.792 ns) and ran its ECO rounds. Its global route ended 19 tracks over,
which the detailed router cleared. The first round padded u_port2's clock
pin once and u_port3's twice (sign-off's extraction read the pins at 2.565,
2.548, 2.447 and 2.403 ns). Each round's first report on sign-off's
extraction of the layout it starts from:

============  ==================  ===============
round starts  setup (slow)        hold (worst)
============  ==================  ===============
base          -1.37 ns            -0.13 ns
round 1       -0.39 ns            +0.03 ns
round 2       -0.31 ns            +0.01 ns
round 3       -0.09 ns            +0.10 ns
============  ==================  ===============

The fourth round crashed in OpenROAD's setup repair at its first move::

   [INFO RSZ-0099] Repairing 9 out of 9 (100.00%) violating endpoints...
   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)
    5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)

The first try, with pin swaps, crashed the same way in ``SwapPinsMove``.
It crashed again with four threads, and in a session that loaded only the
third round's layout, its SPEF and the SDC, removed the fillers and ran the
repair; clearing every net's guides first changed nothing. ``replace_cell``
from Tcl on each cell of the worst path did not crash. A run with the
project's own sizing in place of the repair (``ECO_OWN_SIZING``) stopped in
OpenSTA (``Signal 6``, an index into a graph edge table). The third round had
swapped pins on 37 instances and the rounds before it on fewer; the rounds
now leave pin swaps out, but that this was the cause was not shown. A round
that crashes now runs again with the own sizing and, failing that, keeps the
round before's layout, with ``ECO_CRASHED.txt`` beside it (``flow/flow.mk``);
R43's final layout is its third round's.

Sign-off of R43 (``runs/excerpts/r43_top_signoff.txt``): ``SIGNOFF FAIL``,
27 groups passed; setup -0.094 ns on one path (``u_table.word[37]`` to
``g_lane[2].u_scaler.product_low_q[18]``), one pin at 300.7 fF against 300,
hold +0.092 ns, ``levels`` and ``record`` open. The partition's sign-off of
R42 (``runs/excerpts/r42_partition_signoff.txt``): ``SIGNOFF OPEN``, 28
groups passed, with the clock slew at ``port[0]`` and ``record`` open.

Flat timing and the other checks
--------------------------------

``make flat-timing`` on R42 and R43 (``runs/excerpts/r42_r43_flat_timing.txt``):

======================  ================  =====================  =====
figure                  R40, R41          R42, R43               limit
======================  ================  =====================  =====
insertion, slow         4.887 ns          4.621 ns               5.1 ns
skew, slow              0.851 ns          0.597 ns               0.7 ns
skew, fast              0.435 ns          0.342 ns               0.7 ns
partition spread, slow  0.64 ns           0.527 ns
top's own spread, slow  0.341 ns          0.418 ns
setup, slow             -0.715 ns         +0.060 (partitions),   0
                        (partitions)      -0.094 (top)
hold, worst             -0.139 ns (top)   +0.060 ns (top, fast)  0
======================  ================  =====================  =====

``make flat-budgets`` passes (``runs/excerpts/budgets_r42_r43.txt``). ``make
check-layout`` passes: utilization 53.72%, channels 30.24 um, no TopMetal2
line wider than 5 um. ``make antenna-strict`` passes on R43's GDS: 82
markers, none over 220, worst 201.3 on Metal3, 24.5 minutes
(``runs/excerpts/r43_antenna_strict.txt``).

No post-clock-tree trial (``make flat-trial``) was made for R42 and R43;
they were judged on the routed layouts.

Run R44: the top's last two rounds again, without pin swaps
-----------------------------------------------------------

R44 is R43's layout after its second ECO round, with the third and fourth
rounds run again on the scripts of 0e6ce50, which leave pin swaps out of the
setup repair. The third round changed 69 cells and 79 nets and its layout
read +0.03 ns of setup on sign-off's extraction. The fourth crashed as in
R43 (``Signal 11`` in ``GlobalRouter::addDirtyNet``), so pin swaps were not
the cause, and its rerun with the ECO's own sizing stopped in OpenSTA
(``Signal 6``); the round kept the third round's layout.

The third round's antenna repair went from 2 to 2 to 7 nets over in its
three rounds (``ANT-0002``) and stopped there; OpenROAD's last report came
before the last detailed route. Sign-off (``runs/excerpts/r44_top_signoff.txt``):
``SIGNOFF FAIL``, 26 groups passed; antenna fails on 3 nets (net5471 on
Metal3 at ``g_spine[1].u_bank.bc_ref[62]`` D, ratio 315.99; net5479 on
Metal3 at ``u_broadcast.bc_bitload[7]`` SCD, 260.18; net6092 on Metal4 at
``wire6096`` A, 203.79, against 200); setup +0.029 ns, hold +0.093 ns; one
pin at 300.7 fF against 300 (as in R43); ``levels`` and ``record`` open. The
ECO now repairs antennas 20% under the limit for up to five rounds and
reports what is left; that has not run yet.

``make antenna-strict`` on R44's GDS fails: 20 of 126 markers over 220, worst
316.9 on Metal3 (``runs/excerpts/r44_antenna_strict.txt``). ``make
flat-budgets`` passes (``runs/excerpts/budgets_r42_r44.txt``).

``make flat-timing`` on R42 and R44 passes (``runs/excerpts/r42_r44_flat_timing.txt``):
insertion 4.638 ns and skew 0.598 ns at slow, skew 0.341 ns at fast, setup
+0.060 ns in every partition context and +0.029 ns at the top, hold +0.060 ns
at the top at fast and met everywhere.
