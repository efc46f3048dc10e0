R14 timing ECO on the routed partition
======================================

The partition's routed layouts miss setup by 1 to 1.7 ns at sign-off's slow
extraction, while the flow's own final report reads 0.5 to 1.0 ns. The worst
nets are long routed wires that the flow's estimates did not show, so the
repair has to see sign-off's own parasitics. ``flow/common/eco_timing.tcl``
is that repair, run on ``6_final.odb`` as a variant of its own
(``make eco-port_canceller``).

Why the first ECO made things worse
-----------------------------------

The ECO of run R05 read the SPEF but set no estimate for the nets it changed
(``[WARNING EST-0027] no estimated parasitics. Using wire load models.``), so
every net it touched was timed without wire. Its repair of the design counted
antenna diodes as loads (``Found 32 fanout violations``) and put buffers far
from their loads, and the detailed placement ran unlocked and moved cells by
up to 89 um. Only nets of moved or resized cells lost their wires, which left
pin swaps unrouted (``DRT-0206``).

The stage now
-------------

- Reads sign-off's SPEF at each corner and stops if more than 1% of the
  drivers have none (a SPEF of another layout).
- Upsizes each slew or capacitance violator within its own family, keeping
  its routed wire, and holds slew to 90% of the limit.
- Estimates changed nets from Steiner trees with the layer capacitance
  times 1.2 at slow, the factor by which the estimate undercut sign-off on
  long nets of R08.
- Removes chains of four or more data buffers in series, buffers the drivers
  that have no larger size, and buffers nets over 40 fF on failing paths
  every 250 um.
- Repairs setup without new buffers and hold, both with a margin of 0.10 ns.
- Locks every unchanged cell around the detailed placement, destroys the
  wires of every net on a changed cell, routes those nets again and repeats
  antenna repair up to three times.

A copy of R08 was the development case: one round took sign-off's setup from
-1.000 to -0.893 ns (12 endpoints), hold to +0.037 ns and slew to no pin over.

R14 on R12
----------

R14 ran the stage once on R12's routed database, with sign-off's extraction
of R12 (``signoff run ... --only parasitics -D variant=base``), in 34
minutes on four threads::

   [INFO FLW-0987] Upsized 40 weak drivers.
   [INFO FLW-0986] Removing 14 chained buffers.
   [INFO FLW-0983] Buffering 85 long nets on failing paths.
   [INFO RSZ-0032] Inserted 188 hold buffers.
   [INFO FLW-0995] ECO changed 912 cells and reroutes 1813 nets.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Its in-session figures went from -1.73 ns setup and -0.17 ns hold to +0.08
and +0.10 ns. Sign-off judged the result with ``--only
timing,electrical,routing,antenna,clocks -D variant=eco``:

==============================  ==============  ==============
figure (sign-off)               R12             R14 (ECO)
==============================  ==============  ==============
setup WNS, slow                 -1.734 ns       -0.308 ns
failing setup endpoints         189             7
setup TNS                       -79.3 ns        -0.76 ns
hold WNS, worst corner          -0.168 ns       +0.001 ns
slew pins over, slow            93              12 (worst 2.683 ns)
capacitance pins over, slow     37              6 (worst 417.3 fF)
clock fanout over 8             3               3
port register skew, slow        0.517 ns        0.526 ns
routing, antenna                pass            pass
==============================  ==============  ==============

The worst remaining setup path runs inside the normaliser, from ``shift[1]``
to ``matrix_fields[64]``. DRC, LVS, equivalence and the gate-level runs were
not run on R14, and the top was not built on it, so R12 stays the
partition of this pass. The clock fanout needs the tree to be built again
with the balance's split of wide nets.
