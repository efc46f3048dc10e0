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

==============================  ================  =================
figure (sign-off)               R09               R11
==============================  ================  =================
setup WNS, slow                 -1.643 ns         -1.173 ns
failing setup endpoints         111               60
setup TNS                       -43.4 ns          -28.0 ns
hold WNS, fast                  -0.198 ns         -0.028 ns
failing hold endpoints          110               7
output hold                     -0.042 ns         passes
slew pins over, slow            71                75
capacitance pins over, slow     56                38
clock fanout over 8             3 (16)            2 (16)
clocks (port skew, slew)        pass              pass
gate-level runs                 one start fails   passes
partition abstract              361 diffs         obstructions only
==============================  ================  =================

The worst setup path still runs from the registered reset, here to the
decoder's lambda register. The two wide clock buffers are the tree builder's
roots of two gated lanes of the broadcast stage, each driving 16 buffers,
which the balance now splits (``FLW-0988``, commit after R11).

R13
---

R13 built the top again from synthesis on R12's abstract and views (mean
internal arrival 2.538 ns) with that split (``Clock nets over 8 loads: 2,
split behind 4 buffers``). Its global route ended with 126 tracks over and
+0.34 ns setup and +0.05 ns hold after repair. Detailed routing took five
passes, one for each round of antenna repair, and 3 hours 2 minutes on six
threads; the fourth pass alone ran 1 hour 56 minutes of wall time on 2
hours 8 minutes of processor time, working down a few last markers::

   [INFO GRT-0012] Found 257 antenna violations.
   [INFO ANT-0002] Found 49 net violations.
   [INFO ANT-0002] Found 17 net violations.
   [INFO ANT-0002] Found 5 net violations.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DRT-0199]   Number of violations = 0.

The flow's final report read -0.09 ns setup (TNS -0.30 ns) and 4 hold
misses. The whole ``signoff run signoff/straiten_nc.toml -j 8 --record``
(base variant, R12's views) reported every check but DRC within 12
minutes:

==============================  ==============  ==============
figure (sign-off)               R11             R13
==============================  ==============  ==============
setup WNS, slow                 -1.173 ns       -0.778 ns
failing setup endpoints         60              50
setup TNS                       -28.0 ns        -15.2 ns
hold WNS, fast                  -0.028 ns       -0.009 ns
failing hold endpoints          7               2
slew pins over, slow            75              67
capacitance pins over, slow     38              34
clock fanout over 8             2 (16)          none
partition abstract              obstructions    passes
LVS, gate-level runs, clocks    pass            pass
==============================  ==============  ==============

The worst setup path runs from the registered reset through a
``sg13g2_buf_2`` that drives 62 loads and 707 fF of routed wire at 2.2 ns of
slew. The clock at the top's registers arrives 5.0 to 5.7 ns after the clock
pin at slow: the trunk takes 2.65 ns to its leaves, and each group of the
top's registers is then padded (16 ``sg13g2_buf_2`` pads on that path) to the
partitions' clock pins plus their internal 2.54 ns.

Flat timing on R13 and R12 (``make flat-timing``, 78 to 86 s a session):
setup -1.828 ns in the partitions and -0.961 ns at the top at slow, hold
-0.207 ns in the partitions at slow and -0.153 ns at fast, insertion delay
6.391 ns and skew 1.677 ns at slow, 0.883 ns at fast. The partitions'
registers arrive 4.21 to 6.39 ns at slow: u_port3's earliest register at
4.213 ns, the others' at 4.80 to 4.88 ns, so the top's balance left
u_port3's clock pin about 0.6 ns early. Each partition spreads its own
sinks by 0.936 ns (the SRAMs earliest), the top its own by 0.495 ns.

R13's DRC ran the kit's extra rules too. The main rules (front end, back end,
wells) found no marker in about 20 minutes. Of the extra rules, the parts
read flat for the front-end rules and for the latch-up rules LU.c and LU.c1
had not ended after 2 hours 25 minutes and were stopped, so R13 has no DRC
verdict. The maximal runset's other part found 4 M3.d and 1 M4.d markers::

   Rule M3.d: 4 error(s)
   Rule M4.d: 1 error(s)

Each M3.d marker is a Metal3 patch of 0.57 x 0.2 um (0.114 um2 against
0.144) in the top cell's own shapes, 0.74 um inside a partition's south edge
above a Metal2 pin (``bc_ref[127]``, ``bc_ref[44]``, ``bc_ref[50]``,
``cfg_lambda[0]``), where the top's router lands on the pin; the M4.d marker
is a Metal4 shape of 0.135 um2 above ``cfg_clear[3]`` of u_port3, not
traced. The final top, R21, leaves the extra rules out (``[decks]
extra_rules = false``).
