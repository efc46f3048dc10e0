R09 top to GDS
==============

The top was built from its placement with the trunk, the tie cells moved to
their loads, no non-default rules, and the partition's views of R08 from its
clock tree database (mean internal clock arrival 2.738 ns). Scripts of commit
1688e0f.

Clock tree and global route
---------------------------

::

   [INFO FLW-0962] Tie cells moved to their loads: 3928.
   [INFO FLW-0980] Round 1: 42 branches, mean arrivals 2.754 to 4.631 ns.
   [INFO FLW-0982] Balanced: mean arrivals 4.601 to 4.692 ns, 576 pad buffers.
   [INFO FLW-0970] Placed 1436 diodes on the partition boundary nets.

These are placement estimates. The first global route after the tree, with
Metal3 derated by a quarter and ``-allow_congestion``, ended with 541 tracks
over. The flow's repair after global route then added buffers, and its
incremental route stopped (``[ERROR GRT-0232] Routing congestion too high``).
The flow's stage also routes once more after power recovery, and that
incremental route stops on any overflow (``GRT-0116``) whatever the first
call allowed. The top's global route is therefore its own short script
(``flow/common/global_route.tcl``): one route with ``GLOBAL_ROUTE_ARGS`` and
no repair, which ended with 121 tracks over, all at the east end of the bit
loading SRAM.

Detailed route and GDS
----------------------

The detailed router cleared the overflow::

   [INFO DRT-0199]   Number of violations = 17967.   (first pass)
   [INFO DRT-0199]   Number of violations = 1217.
   [INFO DRT-0199]   Number of violations = 0.

Antenna repair took two more rounds (34 nets, then 0). The flow's final report
gave a WNS of -0.84 ns (TNS -8.73 ns) at the slow corner, with the
partition's views of its final layout.

Layer use of the trunk, read from ``6_final.def``:

=============================  ==========  =======  ======  =================
net                            TopMetal1   Metal5   Metal4  Metal2 and Metal3
=============================  ==========  =======  ======  =================
``clk`` (west margin)          1,705 um    1 um     4 um    18 um
spine, four stages             0           2,954    620     8
halves and runs                0           2,900    222     0
branches to the leaves         67          2,915    222     11
leaves to partition pins       23          61       147     610
=============================  ==========  =======  ======  =================

The port's run descends the west margin on TopMetal1 and the trunk runs east
on Metal5, as planned, at the default width.

Net names and the first sign-off run
------------------------------------

The first whole sign-off run stopped in every check that reads the netlist::

   ERROR: Cannot add cell `\clock_group_0_delay_1' because a signal with the
   same name was already created

The trunk script had named seven nets after the buffers that drive them.
``flow/common/unique_net_names.tcl`` renamed them in the flow's final report
stage (``[INFO FLW-0997] Nets renamed apart from instances: 7.``), and the
trunk script now gives its nets a suffix. The same run's gate-level starts
from random states tripped the partition's interface assertion at 4 ns,
before any reset, which led to the 16-bit arming pattern of commit 8ec6a97.

Second sign-off run and flat timing
-----------------------------------

The second whole run (``signoff run signoff/straiten_nc.toml -j 10``, commit
8ec6a97) failed on slack (setup -1.643 ns, 111 endpoints; hold -0.198 ns at
fast, 110 endpoints), electrical limits, the partition's abstract
(``lef/port_canceller``: the top was laid out with the abstract of the
partition's clock-tree database) and one random gate-level start of the final
netlist, and LVS failed at the partition's edge (below). Every miss stands in
``signoff/pending``. Routing, antenna, equivalence, coverage, mutants, the
clocks of the top's own registers, the power grid and IR drop passed. The
run's summary is in ``excerpts/r09_top_signoff.txt``. Its DRC of the merged
GDS had run 52 minutes without a result when this pass landed, so the run has
no verdict and DRC of the top is not known.

``make flat-timing`` on both levels' sign-off netlists and SPEF (excerpt
``excerpts/r09_flat_timing.txt``):

==========================  ==============  ==============  =============
figure                      slow            fast            limit
==========================  ==============  ==============  =============
setup WNS, each partition   -1.169 ns       +3.55 ns        0
setup WNS, top              -1.807 ns       +2.87 ns        0
hold WNS, each partition    -0.049 ns       -0.085 ns       0
hold WNS, top               -1.035 ns       -0.428 ns       0
largest insertion delay     6.438 ns        2.888 ns        5.1 ns
skew, every flop and SRAM   1.773 ns        0.750 ns        0.7 ns
==========================  ==============  ==============  =============

The partitions' registers arrive at 4.16 to 5.54 ns at slow and the top's at
5.14 to 6.44 ns. The balance padded the top's branches to the partitions'
latency at placement, on Metal5 estimates, and the routed pads and leaf nets
are slower than that estimate by about 1 ns. The next pass has to balance on
the routed trunk, or pad less and let hold repair take the rest.

Stale partition abstract
------------------------

The top's LVS found 355 faults at the partition's edge::

   fail macro/port_canceller: 355 faults at the macro's edge: the LEF pin
   bc_ref[120] is labelled bc_bitload[12] in the GDS, ...

The top was placed (about 06:00) with the partition's abstract of run R05.
Run R07 synthesized the partition again for the RTL assertions, which change
no logic, and placed its pins again; the pin placer assigned the same pin
slots to other ports, so the top's wires reach the right places under the
wrong names. The views of R08 that the top's clock tree read carried the new
pins, but the top's placement and routing kept the old ones. The top has to
be placed and routed again from the final abstract; ``make signoff`` already
orders it so (the top's synthesis depends on the partition's final views).
The partition's pins should also be placed in a fixed order of names, so
that a new synthesis cannot move them; that is not done yet.
