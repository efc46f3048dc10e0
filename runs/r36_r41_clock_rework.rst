R36 to R40: clock trees rebuilt to the clock budget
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

================================  ===========  ==========  ==========
trial (slow unless noted)         insertion    skew        skew fast
================================  ===========  ==========  ==========
R34, R35 routed (sign-off SPEF)   6.506 ns     1.846 ns    0.820 ns
partition R37 CTS, top trial      4.731        0.639       0.466
================================  ===========  ==========  ==========

The trial's partition (R37's clock tree stage) spread its sinks from 1.75 to
2.20 ns after its pin, and its four pins arrived within 0.03 ns of each
other at about 2.46 ns. The top's own sinks spread 0.56 ns and set the
latest arrival.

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
without the clock tree ended with none, so the diodes are not the cause and
the delay cells are. R40 aims the input capture registers 0.35 ns early and
repairs hold before routing with a margin of 0.05 ns, leaving 0.10 ns to the
ECO on sign-off's parasitics.
