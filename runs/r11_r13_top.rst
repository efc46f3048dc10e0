R11 and R13 top on the frozen partition pins
============================================

Run R09's top had been laid out on pins that the partition had since moved.
R11 placed and routed the top again on the abstract of run R08, whose pins
are the ones now frozen in the partition, with four changes to the flow
(commits bda028b and 8df6881):

- The tree is estimated at Metal5's resistance and 0.17 fF/um
  (``CLOCK_WIRE_RC``), the capacitance that the flow's extraction found on
  R09's routed trunk, where the platform gives 0.086 fF/um.
- Repair works on every failing endpoint with a setup margin of 0.3 ns, as
  in the partition.
- The top's own global route script repairs slew, capacitance, setup and
  hold on the global route's parasitics and routes the changed nets again
  with ``-allow_congestion``.
- Registers and SRAMs more than 250 um from their clock driver get a buffer
  of their own.

The balance counted each partition at R08's mean internal arrival of
2.400 ns.

Layout
------

::

   [INFO FLW-0986] Far clock sinks given a buffer of their own: 67.
   [INFO FLW-0982] Balanced: mean arrivals 5.052 to 5.148 ns, 411 pad buffers.
   [INFO RSZ-0032] Inserted 31 hold buffers.      (after global route)
   Total          1604367        484565           30.20%   6 /  3 / 131
   worst slack max 0.15
   worst slack min 0.04
   [INFO DRT-0199]   Number of violations = 0.

The global route's 131 tracks over were again left to the detailed router,
which cleared them. Two antenna rounds followed (61 nets, then 15), and the
flow's final report read a WNS of -0.47 ns at slow. Detailed routing with the
antenna rounds took 67 minutes on six threads.

The partition's abstract then changed in its obstructions only: R12's views
widen them to the whole die, where R08's stopped 1 to 11 um inside it. A
scan of R11's routed nets in ``6_final.def`` found no top wire inside a
partition's outline above the 0.8 um of its pins, so no top wire lies under
the widened obstructions. The top's GDS was then merged with R12's partition
GDS.

Sign-off of R11
---------------

The whole run (``signoff run signoff/straiten_nc.toml -D variant=r11 -j 8
--record``, after R12's whole run of the partition) had reported every check
but DRC when this pass had to land. The DRC of the merged GDS had then run 83
minutes, with two of its eight parts (the front-end rules and the latch-up
rules ``LU.c`` and ``LU.c1``, both read flat) still running. The parts that
had finished found three ``M3.d`` markers, Metal3 islands of 0.114 um2
against the kit's 0.144 um2, about 0.8 um inside the south edges of
``u_port2`` and ``u_port3`` beside partition pins; the top's routes to those
pins end on Metal2, and the markers were not traced further. The summary of
the checks that reported is in ``excerpts/r11_top_signoff.txt``.

==============================  ==============  ==============
figure (sign-off)               R09             R11
==============================  ==============  ==============
setup WNS, slow                 -1.643 ns       -1.173 ns
failing setup endpoints         111             60
setup TNS                       -43.4 ns        -28.0 ns
hold WNS, fast                  -0.198 ns       -0.028 ns
failing hold endpoints          110             7
output hold                     -0.042 ns       passes
slew pins over, slow            71              75
capacitance pins over, slow     56              38
clock fanout over 8             3 (16)          2 (16)
clocks (port skew, slew)        pass            pass
gate-level runs                 one start fails passes
partition abstract              361 diffs       obstructions only
==============================  ==============  ==============

The worst setup path still runs from the registered reset, here to the
decoder's lambda register. The two wide clock buffers are the tree builder's
roots of two gated lanes of the broadcast stage, each driving 16 buffers,
which the balance now splits (``FLW-0988``, commit after R11).

R13
---

R13 built the top again from synthesis on R12's abstract and views (mean
internal arrival 2.538 ns) with that split (``Clock nets over 8 loads: 2,
split behind 4 buffers``). Its global route ended with 126 tracks over and
+0.34 ns setup and +0.05 ns hold after repair. Its third round of antenna
repair and detailed routing had stood at 86 violations for over 40 minutes
when this pass had to land, so R13 has no GDS and no sign-off run.
