R52: the release 1.2 candidate, stopped at the partition's clock round and resumed as a trial
=============================================================================================

R52 was started as the release run of release 1.2: ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_THREADS=7 PARTITION_SIGNOFF_THREADS=4`` on a
clean checkout of commit faa56d7 (the release 1.2 RTL, the write-register
move with its ties, ``REPAIR_BOTH_REVISIONS`` = 1) with the locked limits
beside it, from 04:25 UTC on 2026-12-28, beside R51 until 05:00. It stopped
after 106 minutes in the partition's last ECO round, the clock round, with
``DRT-0222`` (below), so it is not a release run.

The checkout was then brought to commit 2ffd02a, which mends that round, and
the same ``make signoff SIGNOFF_FLAGS=--record`` (8 threads, the partition's
sign-off 6) went on from the failed round at 06:28. The partition's base
layout and its first two ECO rounds were kept: commit 2ffd02a changes only
the clock round's code, so their checksums were renewed by hand rather than
the rounds run again. That makes the rest of R52 a trial, whose figures say
what the release run can expect; they are not release figures. No excerpt
of R52 is committed; the figures are from its logs and sign-off reports.

Partition
---------

=============================================  =============================
step (partition)                               R52 (R49 in brackets)
=============================================  =============================
synthesis, logic cells (``figures``)           45,925 (47,259)
placement: write registers moved               98, with 98 tie cells
placement after repair, 0.1.3 / 0.1.4          +0.169 / -0.046 ns
clock tree: chained buffers removed            221 in 13 chains
clock tree after repair, 0.1.3 / 0.1.4         +0.298 / +0.236 ns
global route after repair, 0.1.3 / 0.1.4       -0.368 / -0.567 ns, hold +0.001 ns
global route overflow                          349 tracks (346)
detailed route of the base variant             7 passes, 0 violations (3)
base layout, first ECO reading, slow           -0.663 ns (-0.404)
after round 1                                  +0.115 ns (-0.593)
after round 2                                  +0.135 ns (-0.446)
sign-off, setup at slow                        +0.133 ns (+0.140)
sign-off, hold at fast                         +0.043 ns (+0.099)
=============================================  =============================

The ECO readings are the rounds' first ``FLW-0932`` lines, on sign-off's
extraction of the round before. Round 1 changed 710 cells, round 2 183 and
the clock round 151.

The partition's sign-off ends ``SIGNOFF PASS`` with 29 passed, ``lock``
compared, the bench at 48 cycles a tone and 16 cycles of latency, 639,680
um2 of cells and 19.14 mW. Its worst setup path at slow starts at the input
``scan_in[1]`` and ends at ``reference_lanes[60]``; its worst hold at fast
runs from the input ``scan_in[0]`` to ``u_state_store.state_word[192]``.

``make level-timing-port_canceller LIBERTY_REVISION=0.1.4`` on R52's
sign-off netlist and extraction, run by hand beside the top's flow, reads
setup +0.038 ns at slow (from ``u_update.active[56]`` to
``u_update.units[0].u_scaler_re.rounded[16]``) and hold +0.014 ns at fast
(``u_update.entries[2].tap_value[29]`` to an SRAM data input), insertion
2.044 ns and skew 0.541 ns at slow: the partition alone meets its timing
under both revisions. R49 read -0.150 ns of setup under 0.1.4.

The clock round's stop
----------------------

The clock round moves a port register whose clock arrives more than
``ECO_PORT_LATE`` after the port registers' mean to an earlier clock net
nearby (``FLW-0969``). In R52 it moved ``u_prediction.clean_valid`` (2.300
ns against a mean of 1.801 ns) to ``clock_pad_79_net8088``, whose driver
arrives at 1.455 ns. The pad that had clocked it, ``clock_pad_4138423``,
then drove a net with no load; the global router gives such a net no guide,
and the detailed router stopped on its pin (``DRT-0222``). From commit
2ffd02a the net that a register leaves is routed again, and one left with
no load goes with every buffer that drove only it (``FLW-0934``). In the
resumed round four pads went, ``clock_pad_4138423``, ``clock_pad_3738383``,
``clock_pad_3728382`` and ``clock_pad_808090``: the chain that the tree had
built to delay ``clean_valid`` alone. ``clean_valid`` is now the
partition's earliest sink (1.329 ns at slow under 0.1.4, against the latest
at 2.044 ns).

Top and flat
------------

The top was built from its floorplan on R52's partition views
(``FLW-0973``: partition latency 1.689 ns in the views, 1.773 ns with the
derate of 1.05 that the tree aims at; R49's views gave 1.729 ns, used
underived). Its global route ended 22 tracks over (R49 15), and the
detailed route of the base variant with its antenna rounds ended with no
violation. The first reading of its first ECO round, on sign-off's
extraction of the base layout, was -0.937 / -1.081 ns of setup and
-0.046 / -0.094 ns of hold under 0.1.3 / 0.1.4 (R49: -1.410 / -1.526 ns
of setup); after that round's repairs, on placement estimates, +0.391 /
+0.097 ns of setup and +0.113 / +0.101 ns of hold, with 703 cells changed.
The round padded the partition clock pins (``u_port0`` 1 pad to
``u_port3`` 3) and the top's own groups 3 and 2 (2 and 1 pads) toward a
target of 4.380 ns.

The later rounds' first readings, each on sign-off's extraction of the
round before (``FLW-0932``), setup at slow and hold at fast under 0.1.3 /
0.1.4:

====================  =====================  =====================  =====================
after round           setup, R52             hold, R52              setup, R49
====================  =====================  =====================  =====================
base layout           -0.937 / -1.081 ns     -0.046 / -0.094 ns     -1.410 / -1.526 ns
1 (703 cells)         -0.133 / -0.397 ns     +0.068 / +0.020 ns     -0.032 / -0.260 ns
2 (173 cells)         -0.002 / -0.258 ns     +0.109 / +0.062 ns     +0.361 / +0.096 ns
====================  =====================  =====================  =====================

When this record was written (08:26 UTC) the top was in its third ECO
round, with a fourth to come; its sign-off, the hand-off views, ``make
timing-lib014`` and the flat checks had not run, and the session's stop
ended the run there. After two rounds the top stands 0.36 ns of setup
under R49's at the same point, so whether it closes under 0.1.4 on the
release 1.2 partition is not known; the top's worst paths were not read.
