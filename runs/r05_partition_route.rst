R05 partition floorplan, clock tree and global route
====================================================

The partition was taken from a new floorplan to global route three times in
this run, each time with one more fix, and the third global route was clean.
Each attempt was judged at global route, from the router's congestion reports
binned in 100 um and 25 um tiles (``congestion-N.rpt``, every fifth
iteration). The attempts that were stopped are recorded here with the one that
went on to detailed routing.

Pin channels and the router's tiles
-----------------------------------

The first attempt widened the pin channels from the plan's 100 um to 140 um
(R04 had overflowed where the words leave them). At iteration 20 the overflow
was still 2,820, now concentrated in single tiles along the pin edge of the
third SRAM::

   y (um)  x 675-700  x 750-775  x 775-800      (horizontal overflow, 25 um tiles)
   925          212        213        804

The router's tiles are 7.2 um square from the origin. That SRAM's pin edge lay
at y = 929.18 um, 0.38 um above a tile boundary, so the tile that holds its
pins was 95% inside the macro, where Metal3 is blocked, and had almost no
capacity. The other pin edges cut their tiles nearer the middle. The column
script now puts every pin edge 0.6 um inside its tile, so that the tile holding
the pins is more than 90% outside the SRAM, and the channel is 142.8 um (19
tiles plus 6 um) so that both pin edges of a pair land so.

Ground under the column
-----------------------

The second attempt moved the overflow from the pin edges to the SRAMs
themselves: vertical overflow in a regular pattern over the two lower SRAMs
(y = 500 to 800 and 900 to 1,100 um, x = 0 to 700 um), and a block of 1,226 at
the column's east edge. The gcells over the SRAMs listed capacity 0 and nets
such as ``u_state_store.memories[2].u_memory.wdata[21]``: the write data of an
SRAM in the second channel, driven from logic that the placer had put under
the column, crossing the SRAM below on Metal4 (which the project closes to the
router over every SRAM, ``flow/common/fastroute.tcl``). The rows under the
column now stop at the pin group (``flow/port_canceller/rows.tcl``), so nothing
is placed there and every word leaves its channel eastwards. A placement
blockage in the same place made global placement diverge at its first
iteration (``GPL-0304``, with the capture regions' target density at -0.0000),
so the rows are trimmed instead.

The third global route was clean::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          159991         76557           47.85%             0 /  0 /  0
   Metal3          275450        116270           42.21%             0 /  0 /  0
   Metal4          392406        118085           30.09%             0 /  0 /  0
   Metal5          468436         58422           12.47%             0 /  0 /  0

Clock tree
----------

With a buffer every 200 um in place of 100 um, the tree's arrivals at the
registers (placement parasitics, slow corner, ideal drive at the clock pin)
spread from 1.83 to 2.49 ns. Grouped by branch, most branches were within
0.05 ns, and the spread lay between branches and inside the one clock gate
that served the capture registers of all four SRAMs::

   BR u_update.u_normaliser.u_apply_gate.u_cell/CLK    n  144 min 1.834 mean 1.884 max 2.064
   BR u_state_store.u_capture_gate.u_cell/CLK          n  246 min 1.953 mean 2.230 max 2.486
   BR u_update.entries\[1\].u_diagonal_gate.u_cell/CLK n   19 min 2.318 mean 2.321 max 2.325

Two hooks follow from this. Before the tree, ``flow/port_canceller/clock_gates.tcl``
gives the capture registers of each SRAM a copy of their gate, placed among
them. After the tree, ``flow/common/clock_balance.tcl`` pads each branch at its
root with buffers until its mean arrival meets the latest, with the SRAMs
0.2 ns earlier than their capture registers::

   [INFO FLW-0980] Round 1: 52 branches, mean arrivals 1.827 to 2.382 ns.
   [INFO FLW-0981] Round 1: 169 pad buffers.
   [INFO FLW-0982] Balanced: mean arrivals 2.385 to 2.482 ns, 211 pad buffers.

The pads moved launch and capture apart on some paths, so the repair after
the tree started at a WNS of -0.99 ns; at global route it ended at -0.41 ns
(TNS -2.54 ns), with 58 hold buffers added there.

==============================  ==============  ==============  ==============
figure                          R04             R05 attempt 1   R05
==============================  ==============  ==============  ==============
pin channel                     100 um          140 um          142.8 um
overflow at iteration 20        n/a (stopped)   2,820           0 (converged)
clock arrivals, spread          1.26 to 2.51    1.83 to 2.49    2.39 to 2.48
                                                                (branch means)
WNS at global route             n/a             n/a             -0.41 ns
==============================  ==============  ==============  ==============

Detailed route, GDS and the first whole sign-off run
----------------------------------------------------

Detailed routing of the third attempt ended clean (``[INFO DRT-0199] Number
of violations = 0``, no antenna violation), and the flow wrote the GDS. Its
final report gave a WNS of -0.75 ns (TNS -5.20 ns) at the slow corner and 4
hold violations. The whole sign-off run on this layout (``signoff run
signoff/port_canceller.toml -j 4``, 41 minutes, commit 25344b7 with the
partition's files at the base variant) ended::

   SIGNOFF FAIL port_canceller (not signed off): 23 passed; failed: gatesim,
   structure, slack, clocks, electrical, record

==================  ==========================================================
check               what failed
==================  ==========================================================
slack               setup -1.375 ns at slow, 237 of 6,495 endpoints, TNS
                    -63.1 ns; hold -0.045 ns at fast (6 endpoints, SRAM data
                    inputs); hold -0.003 ns in shift at typical
electrical          14 slew and 25 capacitance pins over at slow, worst
                    3.009 ns and 378.6 fF
clocks              5 register clock pins at 188 ps against 150 ps (typical)
gatesim             every run from an all-ones start: an RTL assertion fired
                    before the first reset had acted; the random starts passed
structure           ``bc_symbol`` unread and not yet listed as allowed
record              no figures recorded yet
==================  ==========================================================

DRC, LVS, antenna, IR drop, routing, equivalence, coverage and mutants
passed. The worst setup paths run through chains of ``sg13g2_buf_1`` fanout
buffers into loads of 170 to 300 fF, which the flow's own report had
underestimated: sign-off's slow extraction read 0.6 ns worse.

A timing ECO on this layout (``flow/common/eco_timing.tcl`` with sign-off's
SPEF) repaired setup to +0.10 ns on its own parasitics, but after rerouting
the flow's report read -1.08 ns (TNS -80.6 ns): buffers that the ECO's design
repair added stood far from their loads. That result was not used. The
partition was built again with repair on every failing endpoint and a setup
margin of 0.3 ns (run R07).
