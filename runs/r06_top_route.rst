R06 top clock trunk and global route
====================================

The top was taken through its clock tree and global route with the trunk of
the plan, built by ``flow/straiten_nc/clock_trunk.tcl``, and the balance of
``flow/common/clock_balance.tcl``. The partition's views came from its clock
tree database of run R05 (``make views-port_canceller ABSTRACT_SOURCE=4_cts``),
with a mean internal clock arrival of 2.451 ns at the slow corner.

Clock tree
----------

The first tree failed its legalisation (``DPL-0036`` on 93 instances): the
placement regions of the banks barred the tree's buffers from the bands that
the banks' registers fill. The trunk script now removes the regions before
the tree is built; they have done their work at placement.

The first balanced tree left the partitions' clock pins undriven. With no
buffer in a group's chain, the group net took over the leaf buffer's output,
and the balance then found no arrival at the four pins::

   [WARNING FLW-0983] No clock arrival at u_port0/clk.

Each group now has one buffer of its own at least. The balance then read::

   [INFO FLW-0980] Round 1: 42 branches, mean arrivals 2.721 to 4.320 ns.
   [INFO FLW-0981] Round 1: 432 pad buffers.
   [INFO FLW-0982] Balanced: mean arrivals 4.295 to 4.385 ns, 467 pad buffers.

These are placement estimates with the clock nets on Metal5, and each
partition counts at its pin arrival plus its 2.451 ns.

Global route
------------

The first global route did not converge and was stopped at its 16th extra
iteration, with a total overflow of 349,350, nearly all vertical and all
along the spine. Two changes were tried one at a time on a copy of the tree's
database, with ten extra iterations each:

=======================================  ==========================
setting                                  total overflow
=======================================  ==========================
as built                                 349,350 (iteration 15)
clock nets on Metal4 to TopMetal1        262,765 (iteration 15)
no non-default rule on any net           4,582
trunk rule given on every layer          4,584 (see below)
=======================================  ==========================

The congestion report showed single wires with a usage of 300 tracks::

   srcs: net:clknet_0_u_broadcast.g_lane\[2\].u_scaler.sum_clk
   comment: capacity:19 usage:300 overflow:281

Such nets carried the tree builder's own rule for root nets, and the trunk
nets carried the project's rule, which named only Metal5 and TopMetal1 and so
gave every other layer a spacing of 0. The tree builder now runs with
``-apply_ndr none``. Clock nets run on Metal4 to TopMetal1, with Metal4 closed
in the west margin so that the trunk descends on TopMetal1.

The trial with the trunk's rule named on every layer looked clean, but the
next full run (with the straps below) showed the trunk nets again at 200
tracks a tile, detouring through the first partition's blocked area::

   (200, '928.8000', '309.6000', ['clock_trunk_spine_2'], 'capacity:0 usage:200')

The router counts a wire under a non-default rule at about a hundred times its
tracks, so the trunk is now routed without the rule. The plan's double-width
Metal5 trunk is therefore not built.

The overflow that remained lay over the bit loading SRAM (x = 400 to 1,000
um), where Metal5 is the only layer left to the equalizer link and the SRAM's
own words on their way east, and where the SRAM's straps took 2.2 um of every
12 um. The straps now stand 48 um apart, and Metal5 over the SRAM is not
derated (``flow/straiten_nc/fastroute.tcl``). These changes need a new power
grid, so the top was run again from its floorplan.
