bd01: the port band over the whole south edge, pins on the east half
=====================================================================

In R49 all of the partition's global route overflow (346 tracks) lay in the
port band above the pin group on the east half of the south edge. Trials
fp01 to fp03 removed it by spreading both the pins and the band over the
whole edge, but the top then failed its global route, so the pins must stay
where they are. Run bd01 tried the middle way. The frozen pins stay on the
east half, and the band's region spans the core's width at
``PORT_BAND_DEPTH`` 80 um, with its rows under the SRAM column kept inside
the band (the floorplan of 8f8d542 without its corridor and pin changes).
The aim was that the port registers and buffers, and with them the hold
delay cells of the input budgets, spread west, so that the band's upright
tracks above the pins are no longer full.

The run is ``make grt-port_canceller FLOW_VARIANT=bd01 FLOW_THREADS=4`` on
the release 1.2 RTL (13c362e and f51ffe2), synthesis to global route in
27 min. It placed legally without the corridor. ``make
check-floorplan-port_canceller`` passes on its placement with a check of
the band's region and rows over the core's width, which fails on R49's
placement (``region port_band from 711.36 to 1413.12 um``) and on a copy
of bd01's placement with the band's lowest row cut at the centre line
(``1 rows of the band short of the core's width``). The change is not kept,
so neither is that check.

Result
------

The band's cells did not move. Global placement places the region's 696
cells (22,465 um2) on their own density target of 0.6, which the east half
already meets at 47% (``GPL-0019`` gives 23.5% over the whole width), and
every force on them pulls east, towards the pins and the logic. After the
global route 692 of them stand east of the centre line and 4 buffers west of
it, against 696 and 0 in R49. The hold delay cells cannot follow in any
case, because they are not members of the band's group and the legalizer
keeps them out of the region; 1,043 of 1,299 stand above the band's east
half. So the corridor of 8f8d542 is not needed here (no cell needs a row
under the column), and nothing would use it.

The overflow stays where it was. The last congestion report
(``scripts/congestion_map.py``) puts all 181 tracks in the lowest row of
100 um tiles from x = 700 to 1,400 um, 112 of them inside the band's east
half and 155 of 181 vertical:

.. code-block:: text

   congestion.rpt: 142 congested gcells, overflow 181 (horizontal 26, vertical 155)
   x    700  y      0          26        28
   x    800  y      0           0        30
   x    900  y      0           0        37
   x   1000  y      0           0        27
   x   1100  y      0           0        23
   x   1200  y      0           0         8
   x   1300  y      0           0         2

The run of the new RTL on R49's floorplan (rtl12) ended its route at 315
tracks with the same map (274 in the band's east half). The drop to 181
comes with an unchanged band, so we read it as the spread between two
placements rather than a gain of the floorplan. The session's own route of
bd01's database ends 296 tracks over (204 in the band), and the D nets of
the output registers ``u_prediction.clean_data[*]`` take 324 um of routed
wire on average (R49 233, fp03 84), the longest 1,721 um.

The clock tree came out far worse. The tree builder put one of its buffers
(``clkbuf_5_19__f_clk``) at (222, 881) um, in the pin channel between the
two lower SRAMs, driving 0.307 pF to leaves 400 to 750 um away in the update
engine, whose branches then
arrived at up to 2.801 ns (rtl12 2.184). The balance padded every other
branch up to them with 3,913 pad buffers (rtl12 520, R49 255), so the output
registers ``u_prediction.clean_data[*]`` sit 3.4 ns behind the clock pin in
the session, and their scan inputs miss hold at the fast corner (7
endpoints, worst -0.102 ns). The tree's hold repair stopped short
(``RSZ-0064``), 210 endpoints missed hold before the route's repair, and
after it and its legalization (largest move 238 um) hold stood at -0.31 ns.
That buffer is placed by the tree builder from the sinks' positions, which
changed with the new placement, and the band change gives no reason for it;
but the run gives no figure that the change improves.

=============================================  ================  ==================  ==================
figure                                         R49 base          fp03                bd01
=============================================  ================  ==================  ==================
RTL, pins                                      1.1, east half    1.1, whole edge     1.2, east half
band region                                    east half         whole edge          whole edge
band cells west / east of the centre (grt)     0 / 696           282 / 414           4 / 692
hold delay cells above the band, west / east   175 / 771         495 / 498           256 / 1,043
global route overflow, final (flow)            346               0                   181
overflow in the last report / in the band      331 / 282         none written        181 / 112
global route wire length (flow)                3,634,466 um      3,307,219 um        3,753,079 um
Metal4 demand, overflow (flow)                 102,429, 238      84,096, 0           101,095, 108
clock pads, mean branch arrivals (flow)        255, 1.860-2.110  1,193, 2.048-2.298  3,913, 2.551-2.801
hold buffers at the clock tree (flow)          896               886                 1,085, RSZ-0064
setup after the tree's repair (flow)           +0.149 ns         +0.292 ns           -0.060 ns
setup / hold before the route's repair (flow)  -1.38 / -0.06     -0.83 / -0.23       -0.69 / -0.53
setup / hold after the route's repair (flow)   +0.03 / +0.04     +0.12 / -0.02       -0.16 / -0.31
clock tree, 0.1.3: setup, hold fast (session)  +0.120, +0.052    +0.235, +0.042      -0.011, -0.102
clock tree, 0.1.4: setup (TNS), hold fast      -0.214 (-1.620)   -0.101 (-0.845)     -0.275 (-1.895)
(session)                                      +0.023            +0.014              -0.128
global route, 0.1.3: setup (TNS), hold fast    -0.644 (-1.541)   +0.093 (0.000)      -1.449 (-8.417)
(session)                                      -0.001            -0.012              -0.233
global route, 0.1.4: setup (TNS), hold fast    -0.939 (-11.031)  -0.285 (-6.164)     -1.542 (-18.921)
(session)                                      -0.026            -0.049              -0.256
session's own route: overflow / in the band    336 / 336         0                   296 / 204
clean_data D nets, routed mean / longest       233 / 850 um      84 / 454 um         324 / 1,721 um
(session)
=============================================  ================  ==================  ==================

R49's and fp03's figures are those of the record of trials fp01 to fp03
(commit 4806ef3, its session logs read again), but for the band and hold
cell counts and the congestion map, which are ours on their databases and
reports after the global route (the map reads 331 tracks in R49's last
report, where that record gives 336). The session is the one of that record:
one openroad session a stage that reads the slow and fast Liberty of both
revisions as four scenes with the SRAM's views, the database and
``flow/sdc/port_canceller_func.sdc`` with the tree built; at global route it
routes the stored database again with the partition's layer adjustments and
estimates from that route. "setup after the tree's repair" is the WNS column
of the last row of the flow's ``repair_timing`` table.

For the new RTL alone, the run rtl12 on R49's floorplan gives at the clock
tree (its ``4_1_cts.log``, and our session on a copy of its
``4_cts.odb``): 520 pads at 1.934 to 2.184 ns, 931 hold buffers, setup
+0.168 ns after the repair, and in the session -0.638 ns (0.1.3) and -0.882
ns (0.1.4, TNS -1.753) on ``u_update.units[0].u_mac.u_multiplier.
product_low[34]``, the multiplier path behind 44 rebuffer cells,
with the next endpoint at +0.175 ns; hold +0.048 / +0.020 ns (fast, 0.1.3
/ 0.1.4). Its ``5_1_grt.log`` as read ends after the route (315 tracks,
3,825,324 um) without the repair, so its figure after repair (-1.09 ns) is
not ours. bd01's worst setup at the clock tree is
``u_update.units[0].u_scaler_re.rounded[7]`` (-0.011 / -0.275 ns) behind
the late update branches. In the session at global route its worst setup
is the SRAM enable ``u_state_store.memories[0].u_memory.u_macro/A_MEN``
from ``u_state_store.init_busy`` (-1.449 / -1.542 ns), then the new step
registers ``u_update.step_re[0][14..19]`` (-0.40 to -1.27 ns under 0.1.3);
none of the worst path's cells is a rebuffer cell.

Judgement
---------

A region that is wider than its cells need does not spread them. The band's
upright tracks above the pins are used by the pins' own nets, and the
registers and buffers stay next to those pins because nothing pushes them
away. Spreading them west would need a force in the placement (a lower
density for the band, or padding on its cells), and even then every input's
hold delay cells stay above the band's east half unless they join its
group, and each west register still needs a wire east through the band,
since the SRAM column above it blocks Metal1 to Metal4. So the floorplan of
R49 stays, and only this record is committed. The scratch scripts of the
measurement are not committed.

What was not run or checked
---------------------------

No detailed route, ECO round, sign-off run or top build was run on bd01.
No second run with another seed or with a placement force on the band was
made, so the share of the overflow drop and of the clock tree's damage that
comes from the change rather than from a new placement is not measured.
The session's timing at global route rests on its own route. rtl12's
databases of the route stage were not read, because its log had been
replaced by a newer run.
