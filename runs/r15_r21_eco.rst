R15 to R21: the timing ECO in rounds, at both levels
====================================================

The ECO of run R14 (``flow/common/eco_timing.tcl``) took the partition from
-1.734 to -0.308 ns of setup at sign-off, but left 12 slew pins, 6
capacitance pins and the three wide clock buffers of the tree builder. These
runs make it a stage of the build chain, in rounds (``make eco-LEVEL``,
``ECO_ROUNDS``), each a flow variant that starts from the routed layout of
the round before and reads sign-off's extraction of that layout
(``signoff run ... --only parasitics -D variant=FROM``). R14's layout is the
first round, ``eco1``.

Changes to the stage
--------------------

- Clock buffers with more than ``CTS_CLUSTER_SIZE`` loads are cloned on their
  own input net, one clone for each further group of 8 loads, so that no
  stage is added (``FLW-0976``, ``FLW-0977``). On R14::

     [INFO FLW-0976] clkbuf_0_u_update.u_denominator.stage_clk: 32 loads shared with 3 clones.
     [INFO FLW-0977] Clock buffers over 8 loads: 3, cloned 5 times.

- Buffer chains go only where their buffers stand less than 40 um apart on
  average. R15 (below) removed the 97 repeaters that R14 had put on long
  wires.
- ``ECO_HOLD_MARGIN`` sets the hold margin of the ECO alone, where a level
  wants one above the flow's ``HOLD_SLACK_MARGIN``.

Partition rounds
----------------

R15, R16 and R18 started from R14 with sign-off's SPEF of R14, or from R16
with its own, on six or eight threads, 22 to 26 minutes each with the final
report and GDS. Sign-off judged each with ``--only slack,electrical,clocks``:

==============================  =========  =========  =========  =========
figure (sign-off)               R14        R15        R16        R18
==============================  =========  =========  =========  =========
starts from                     R12        R14        R14        R16
setup margin of the round       0.10 ns    0.10 ns    0.10 ns    0.30 ns
chained buffers removed         14         97         0          0
setup in the round's session    +0.08 ns   +0.10 ns   +0.11 ns   +0.30 ns
setup WNS, slow                 -0.308 ns  -0.526 ns  -0.321 ns  -0.561 ns
failing setup endpoints         7          60         58         9
setup TNS                       -0.76 ns   -12.02 ns  -8.81 ns   -1.90 ns
hold WNS                        +0.001 ns  +0.005 ns  +0.005 ns  +0.006 ns
slew pins over, slow            12         2          0          0
capacitance pins over, slow     6          3          1          1
clock fanout over 8             3          0          0          0
port register skew, slow        0.526 ns   0.507 ns   0.505 ns   0.505 ns
==============================  =========  =========  =========  =========

R15 removed R14's repeaters as chains and buffered the joined nets again,
which left two SRAM enables at 1.23 ns of slew against the SRAM's 0.595 ns
and read 0.22 ns worse than R14. R16 is the same round with the chain rule
above: no slew pin over, no wide clock buffer, and one SRAM read data output
at 64.64 fF against 64. Its worst path runs 8.3 ns from the scaler's result
through repeaters on long wires and the diagonal's adder. R18, a third
round with a setup margin of 0.30 ns, read +0.30 ns in its own session and
-0.561 ns at sign-off: its worst path has two ``sg13g2_xnor2_1`` gates, which
have no larger size, driving 130 and 71 fF with 1.67 and 0.93 ns of slew,
which the session did not see. The gap between the round's own figures and
sign-off's grew from 0.4 to 0.9 ns, so R16 is the partition's final layout
(variant ``eco``), and the ECO stays at two rounds with a setup margin of
0.10 ns.

Top rounds
----------

R17 ran the first round on the top's R13 with sign-off's SPEF of R13 and R14's
views of the partition, in 18 minutes on four threads with the final report
and GDS::

   worst slack max -0.78
   [INFO FLW-0987] Upsized 31 weak drivers.
   [INFO FLW-0983] Buffering 50 long nets on failing paths.
   [INFO RSZ-0032] Inserted 83 hold buffers.
   worst slack max 0.12
   worst slack min 0.05
   [INFO FLW-0995] ECO changed 570 cells and reroutes 1033 nets.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Sign-off (``--only slack,electrical,clocks``, R14's views) read setup
-0.459 ns (20 endpoints, TNS -4.49 ns, from the bit loading table's word to
a broadcast lane's scaler), hold -0.019 ns at fast (one input port,
``eq_data[23]``), no slew pin over, 3 capacitance pins over (worst an input
buffer at 324.8 fF against 300) and clocks passing, against R13's -0.778 ns
(50 endpoints), 67 slew pins and 34 capacitance pins. The top's setup and
hold margins of the ECO were raised to 0.30 and 0.10 ns for the next round
from that gap.

R19 started from R17 with R16's views of the partition and margins of 0.30
and 0.10 ns. Its session read +0.32 ns setup and +0.10 ns hold at the end;
sign-off read -0.029 ns setup (one endpoint) and -0.012 ns hold at fast, on
the input port ``eq_data[40]``. The round had loaded the SDC that the flow
wrote, whose port budgets count from the register that the flow found
nearest the mean clock arrival, at the flow's own parasitics;
sign-off chooses that register again on the final layout and at each corner.
The stage now reads the level's SDC again over sign-off's parasitics
(``read_sdc $::env(LEVEL_SDC)`` with the tree built), and the next round's
session then opened at sign-off's figures::

   worst slack max -0.03
   worst slack min -0.01

R20 (third round) ended at +0.058 ns setup and +0.024 ns hold at sign-off,
with 3 slew pins (3.611 ns at a repeater's input on a net that antenna
repair had loaded with a diode) and one input buffer at 307.7 fF against
300. R21 (fourth round, 51 cells changed, 122 nets routed again, no router
or antenna violation) cleared them:

==============================  =========  =========  =========  =========
figure (sign-off)               R17        R19        R20        R21
==============================  =========  =========  =========  =========
setup WNS, slow                 -0.459 ns  -0.029 ns  +0.058 ns  +0.153 ns
failing setup endpoints         20         1          0          0
hold WNS, fast                  -0.019 ns  -0.012 ns  +0.024 ns  +0.083 ns
slew pins over, slow            0          5          3          0
capacitance pins over, slow     3          13         1          1
clock checks                    pass       pass       pass       pass
==============================  =========  =========  =========  =========

The one capacitance pin left is the bit loading SRAM's read data output
``A_DOUT[5]`` at 64.27 fF against the SRAM's 64 fF. R21 is the top's final
layout (variant ``eco``), four rounds from R13.

The top's R13 was built on R12's views, not on R16's, so the chain of this
pass differs from ``make`` there: ``make`` builds the top on the final
partition's views. The partition's R14 ran the stage before the clones, the
chain rule and the SDC read, and R16 before the SDC read.

Whole sign-off runs
-------------------

Partition, R16 (``signoff run signoff/port_canceller.toml -j 5 --record``,
27 minutes)::

   SIGNOFF OPEN port_canceller (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, goals, faults, record

Every check that fails stands in ``signoff/pending``: setup -0.321 ns (58
endpoints), one SRAM read data output at 64.64 fF against 64, and one port
register's clock 0.505 ns from the mean against 0.5. DRC (extra rules
included), LVS, antenna, IR drop, equivalence, all 24 gate-level runs,
mutants and coverage pass. Cell area 645,074 um2.

Top, R21 (``signoff run signoff/straiten_nc.toml -j 8 --record``, 11
minutes, the kit's extra rules left out)::

   SIGNOFF OPEN straiten_nc (not signed off): 27 passed; open: electrical, levels, goals; not applicable: frozen, rebuilt, faults, record

Setup, hold, clocks, DRC (main rules), LVS with the partition's edge,
antenna, IR drop, the partition's abstract, all 24 gate-level runs, mutants
and coverage pass. Open: the bit loading SRAM's ``A_DOUT[5]`` at 64.27 fF,
the partition's whole run, which ends OPEN, not PASS, and the locked goal of
24 cycles a tone. Cell area 518,660 um2 of the top's own cells.

Flat timing on R16 and R21 (``make flat-timing``, 66 to 71 s a session,
``excerpts/r16_r21_flat_timing.txt``): setup -0.617 ns in every partition
context and -0.148 ns at the top at slow, on the same worst paths as the
levels' own runs (-0.321 and +0.153 ns); the gap is not traced. Hold passes
in every context (worst +0.018 ns at fast). Insertion delay 6.456 ns and
skew 1.761 ns at slow, 0.939 ns at fast: u_port3's registers arrive from
4.195 ns, the other partitions' from 4.78 to 4.90 ns, and each partition
spreads its own sinks by 0.98 ns.
