fp01 to fp03: the port band over the whole south edge
=====================================================

In release 1.1 (runs R48 and R49) the partition's 359 pins stood in one
group on the east half of the south edge, and the port band above them was
80 um deep and 702 um wide. All 336 tracks of the last congestion report of
R49's global route lay in that band, and the timing ECO rounds rerouted nets
around it into the output registers ``u_prediction.clean_data[*]``. We
spread the pin group and the band over the core's whole width and judged
the partition at placement, clock tree and global route under both
standard-cell revisions, and the top at placement and global route on the
partition's views of the clock tree stage. Every partition run started from
R49's synthesis: the netlist that the flow wrote again equals R49's but for
its source paths, and ``1_synth.odb`` is byte for byte R49's.

Runs
----

- fp01: ``make place-port_canceller FLOW_VARIANT=fp01 PARTITION_PINS=rule``
  with the pin group from 9.60 to 1,413.12 um, the band over the same
  width and the rows under the SRAM column kept only inside the band. The
  detailed placement stopped (6 min 41 s):
  ``[ERROR DPL-0036] Detailed placement failed`` on 67 cells. Global
  placement had left a cluster of ordinary gates and repair buffers at
  x = 390 to 460 um, y = 100 to 200 um, under the column where no row
  stands. They are the gates between the western pins and their sample and
  bit loading registers, which the band's region keeps out, and the nearest
  free row was more than the legalizer's 500 sites away. The pin placer had
  also put 29 of the 32 ``clean_data`` pins at 59 to 175 um, while their
  registers stood at 760 to 1,107 um after the first global placement.
- fp02: the pin placer alone (floorplan to ``3_2_place_iop``, 71 s) with
  two fixes. A corridor of 30.24 um of open rows above the band's west half
  (``PORT_BAND_CORRIDOR``) takes those gates and buffers, and the cleaned
  outputs (``clean_valid``, ``clean_data``, ``init_busy``) are held to the
  east half, where the prediction path lies. ``clean_data`` came out at 773.76
  to 1,104 um. Its placement was frozen by ``make freeze-pins-port_canceller
  PIN_RUN=fp02 FLOW_VARIANT=fp02``, and ``pins_frozen.tcl`` keeps the clock
  pin at 712.32 um, where the top's trunk meets it.
- fp03: ``make grt-port_canceller FLOW_VARIANT=fp03 FLOW_THREADS=4`` on the
  frozen pins, floorplan to global route in 18 min 9 s. It placed legally.
  The corridor holds 485 gates, 324 hold delay cells, 95 buffers, 40 clock
  cells and 9 registers after the global route (11,661 um2 of 21,221).
  ``make check-floorplan-port_canceller FLOW_VARIANT=fp03`` passes; the new
  pin check fails on a copy with ``clean_data[0]`` moved to 101.76 um, and
  the band's outline check fails on R49's placement, whose band covers the
  east half only.
- fp03 top, first try: ``make grt-straiten_nc FLOW_VARIANT=fp03
  ABSTRACT_SOURCE=4_cts FLOW_THREADS=4`` on fp03's views, with the
  registers of u_port0's 180 pins over the bit loading SRAM held in a region
  above its capture registers. That region and the capture band took every
  row over the SRAM, and the detailed placement stopped on the SRAM's 38
  tie cells and three buffers (``DPL-0036``, 11 min 13 s). Not kept.
- fp03 top, second try: the same with the top's floorplan as in R49, so
  that the bank stands east of the SRAM (``FLW-0944``: 198 pins stand above
  the bit loading SRAM, R49: 44). Global placement diverged (``GPL-0307``,
  7 min 12 s, in the region of the SRAM's capture registers).
- fp03 top, third try: the flow's own make for the top's placement, tree
  and global route script with ``MAX_PLACE_STEP_COEF=1.0`` on the command
  line, the setting that let the partition converge in run R10. It placed
  and built the tree, and its global route ended far over (below). We
  stopped it in the repair after the route, 17 min 32 s in.

Partition figures
-----------------

Flow figures are the stage logs. The session figures come from one
openroad session a stage (not committed) that reads the slow and fast
Liberty of both revisions as four scenes with the SRAM's views, the
database, and ``flow/sdc/port_canceller_func.sdc`` with the clock tree
built and ``SCAN_EN_FREE`` set as in the flow. At the clock tree it
estimates parasitics from placement; at global route it first routes the
stored database again with the partition's layer adjustments
(``flow/common/fastroute.tcl``, ``pin_access``, ``global_route
-congestion_iterations 30 -allow_congestion``) and estimates from that
route. So the session's route is not the flow's, and its setup at global
route reads lower than the flow's own. Both runs were read alike.

=====================================================  ===========================  ==========================
figure                                                 R49 base                     fp03
=====================================================  ===========================  ==========================
global route overflow, final (flow)                    346                          0
overflow in the last congestion report, in the band    336 of 336                   none written
global route wire length (flow)                        3,634,466 um                 3,307,219 um
Metal4 demand (flow)                                   102,429                      84,096
setup / hold before the route's repair (flow)          -1.38 / -0.06 ns             -0.83 / -0.23 ns
setup / hold after the route's repair (flow)           +0.03 / +0.04 ns             +0.12 / -0.02 ns
clock balance pads, mean branch arrivals (flow)        255, 1.860-2.110 ns          1,193, 2.048-2.298 ns
hold buffers at the clock tree (flow)                  896                          886
clock tree, 0.1.3: setup, hold fast (session)          +0.120, +0.052 ns            +0.235, +0.042 ns
clock tree, 0.1.4: setup (TNS), hold fast (session)    -0.214 (-1.620), +0.023 ns   -0.101 (-0.845), +0.014 ns
global route, 0.1.3: setup (TNS), hold fast (session)  -0.644 (-1.541), -0.001 ns   +0.093 (0.000), -0.012 ns
global route, 0.1.4: setup (TNS), hold fast (session)  -0.939 (-11.031), -0.026 ns  -0.285 (-6.164), -0.049 ns
global route overflow of the session's own route       336, all in the band         0
=====================================================  ===========================  ==========================

The output registers' input nets, from the same sessions (worst slack of
the register's D pin over all four scenes; length from the session's
global route, ``report_wire_length -global_route``):

==============================================  ===============  ==============
``u_prediction.clean_data[*]`` D nets           R49 base         fp03
==============================================  ===============  ==============
clock tree: worst slack (bit)                   -0.155 (2)       -0.024 (6)
clock tree: capacitance, mean / largest         15.3 / 42.4 fF   14.3 / 62.5 fF
global route: worst slack (bit)                 -0.109 (2)       -0.285 (1)
global route: capacitance, mean / largest       32.0 / 120.0 fF  14.5 / 63.4 fF
global route: routed length, mean / longest     233 / 850 um     84 / 454 um
``clean_data[12]``: capacitance, routed length  20.8 fF, 216 um  8.9 fF, 36 um
==============================================  ===============  ==============


The router's lines of fp03's global route:

.. code-block:: text

   Metal2          226884         97311           42.89%             0 /  0 /  0
   Metal3          275412        111469           40.47%             0 /  0 /  0
   Metal4          391635         84096           21.47%             0 /  0 /  0
   Metal5          467902         56318           12.04%             0 /  0 /  0
   Total          1361833        349194           25.64%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3307219 um
   worst slack max 0.12
   worst slack min -0.02
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

and R49's:

.. code-block:: text

   Metal4          392406        102429           26.10%             0 /  4 / 238
   Total          1363690        387653           28.43%             4 /  8 / 346
   [INFO GRT-0018] Total wirelength: 3634466 um
   worst slack max 0.03
   worst slack min 0.04

Top figures
-----------

R49's top was built on the partition's final views, fp03's on the views of
fp03's clock tree stage. Both abstracts block every layer of the
partition's outline. The strip over the SRAM is x = 40 to 835 um, y = 200
to 270 um.

============================================  ================  ================
top, global route (flow)                      R49 base          fp03, third try
============================================  ================  ================
overflow, final                               15                12,097
overflow in the last report                   14                10,940
overflow on Metal3 / Metal5                   2 / 12            10,518 / 961
overflow over the SRAM's strip (last report)  9                 148
wire length                                   4,035,859 um      4,368,261 um
setup / hold before the repair                -0.38 / +0.01 ns  -3.84 / -0.06 ns
============================================  ================  ================

Most of the overflow lies over u_port0 itself (y = 900 to 1,200 um, about
150 tracks in every 100 um tile from x = 100 to 1,300 um), on nets of the
equalizer link such as ``eq_data[115]``, which the router took across the
partition at a capacity of 0. Those nets enter on the west edge within the
spine's height and must pass the bit loading SRAM through the strip
between it and u_port0, and with the full-width pin group that strip also
carries 198 of u_port0's pin nets to their bank (44 in R49).


Cause and judgement
-------------------

In R49 the band packed 348 port registers and 349 port buffers into 702 by
68 um at the pins, and the hold repair at the clock tree added about 900
delay cells beside them. Every net into the pins comes down through that
strip, so its upright tracks ran out (238 of the 346 tracks over were on
Metal4), and the nets of the output registers were routed around it: in the
session's route of R49's database the D nets of ``clean_data`` average 233
um of wire and reach 850 um. Over the whole edge the same cells take half
the density, and fp03's global route ends with no overflow, 9% less wire
and 18% less Metal4. The ``clean_data`` D nets average 84 um, the largest
carries 63 fF against 120, and ``clean_data[12]``'s is 36 um long against
216. Setup at the clock tree is 0.115 ns better under 0.1.3 and 0.113 ns
better under 0.1.4. At global route the worst setup moves from the update
chain to the ``clean_data`` registers themselves (-0.285 ns under 0.1.4 in
the session, against R49's -0.939 ns at
``u_update.entries[1].upper_value[18]``); those paths are now short wires
behind a long prediction chain.

The change costs elsewhere. The tree's latest branch arrives 0.19 ns later,
and the balance put in 1,193 pads (about 8,700 um2) where R49 needed 255,
so the flat insertion delay (4.685 ns in R48, limit 5.1 ns) can be
expected near 4.9 ns (not measured). The flow's repair at global route
leaves one hold miss of 29 ps (``tone_valid_pin`` scan input,
``RSZ-0064``), which the ECO rounds would take. The band's west half needs the open corridor, where 485 gates
and 9 ordinary registers now stand under the column, far below the SRAMs.

At the top the change fails. The strip over the bit loading SRAM, with
Metal5 over the SRAM itself, is the only way from the west edge to the
spine, and it cannot take the pins that the full-width group puts over the
SRAM. Holding their registers over the SRAM would not thin it, since each
of them still needs a wire east through it to the broadcast stage, and in
the first try that region took the rows of the SRAM's ties. So the change is not kept: the pin group and the band are back
on the east half (commit da5d4c6 reverts 8f8d542, which holds the full-width
floorplan and the frozen assignment of fp02). The partition's figures show
what a band of lower density gains, and the top's show that the spine must
change first, for example by moving the bit loading SRAM and the equalizer
link's entry away from the first partition's pins, before the pins can
spread west. The clock pads would then be the next item.

What was not run or checked
---------------------------

The top's repair after its global route was stopped, so its setup and hold
after repair are not read. No detailed route, ECO round, sign-off run, flat
timing or flat budget check was run on these layouts, so the partition's
setup and hold at sign-off, the effect of the clock pads on the flat insertion delay and skew, and the
port budgets across the new pin positions are unmeasured. The session's
timing at global route rests on its own route, not the flow's. The top was
not timed under 0.1.4, and it was built on the partition's views of the
clock tree stage, which are estimates.
