Trials fl1 and fl2: repair against both standard-cell revisions before routing
==============================================================================

R49's partition meets setup at sign-off under the flow's Liberty 0.1.3
(+0.140 ns) and misses it by 0.150 ns under the kit's 0.1.4 (``make
timing-lib014``). The ECO rounds with both revisions' scenes lost more on the
routed layout than they gained, because each repair rerouted nets through the
full port band (trials r48p and r48q, ``runs/r48_liberty_014.rst``). These
trials build the margin under 0.1.4 earlier, in the flow's own repairs at
placement, after the clock tree and at global route, on the released RTL and
floorplan of R49 (commit 7ebf33a's), in a clone with its own ``build/`` and
4 threads. The lines quoted here are in ``runs/excerpts/fl_repair_014.txt``.

Cause
-----

The flow defines its corners by ``CORNERS`` (``slow fast``), and ORFS's
``read_liberty.tcl`` reads ``SLOW_LIB_FILES`` and ``FAST_LIB_FILES`` for
them, so every repair before routing saw 0.1.3 alone. At R49's clock tree
the partition read +0.120 ns at slow under 0.1.3 and -0.214 ns under 0.1.4,
and at placement -0.068 and -0.369 ns: the repairs never aimed at the paths
that 0.1.4's wider pin capacitance ranges slow down
(``runs/liberty_revisions.rst``).

Fix
---

Commit c34c6da made the partition's stages load a third corner,
``slow_lib014`` (now with ``REPAIR_BOTH_REVISIONS`` = 1, see Outcome), from
``SLOW_LIB014_LIB_FILES``, the file list that the ECO
already used for its scenes of that name (``REPAIR_CORNERS`` in
``flow/common/liberty.mk``). The repairs at placement
(``flow/common/place_repair.tcl``), after the tree
(``flow/common/post_cts.tcl``) and at global route
(``flow/common/global_route.tcl``) therefore repair the worst of the three,
with the margins unchanged (setup 0.3 ns, hold 0.05 ns), and log every
corner's worst setup and hold before and after (``FLW-0933``). The ECO rounds
keep ``slow fast``.

Every session reads both libraries without an error. OpenSTA warns that the
two revisions' slow libraries share a name (``STA-1140``) and that the
conditional arcs of ``a21o`` B1, ``mux2`` S and ``mux4`` S0 and S1 have no
match (``STA-1111``), because their ``sdf_cond`` is spelt with ``&`` in
0.1.3 and ``&&`` in 0.1.4. Such an arc is then timed with the tables of the
first library read, 0.1.3's slow one. Those tables are equal in both
revisions at slow, and ``report_dcalc`` on R49's ``_49765_`` (``mux2_1``,
S to X) and ``_43587_`` (``a21o_1``, B1 to X) read the same delays to 0.1 ps
in the third corner as in a session of 0.1.4 alone, so the repair sees 0.1.4
there. The partition has no ``mux4``. With a fast corner of 0.1.4 loaded
too, the same arcs took the slow tables at fast (S to X 0.290 ns against
0.134 ns alone), so that corner is not added.

Trial fl1 (commit c34c6da, synthesis to global route in 36 minutes) was
identical to R49 up to global placement (same databases) and diverged from
the first repair on. After the tree its setup repair strung 83 single-load
buffers in 7 chains, 33 of them (3.8 ns) on the worst path to
``u_update.units[0].u_mac.u_multiplier.product_low[7]``, and stopped there at
-0.305 ns, with the next endpoint at +0.270 ns. From commit 90620cc the chains
go after the tree's setup repair (``flow/common/buffer_chains.tcl``, the ECO's
own step, now shared), and a second setup pass sizes and swaps only before the
hold repair. Trial fl2 ran the clock tree and global route again on fl1's
placement (23 minutes)::

   [INFO FLW-0986] Removing 83 chained buffers in 7 chains.
   [INFO FLW-0933] Clock tree without buffer chains, scene slow: setup 0.313 ns, hold -0.465 ns.
   [INFO FLW-0933] Clock tree without buffer chains, scene slow_lib014: setup 0.012 ns, hold -0.518 ns.
   [INFO FLW-0933] Clock tree after repair, scene slow: setup 0.270 ns, hold 0.117 ns.
   [INFO FLW-0933] Clock tree after repair, scene fast: setup 1.948 ns, hold 0.051 ns.
   [INFO FLW-0933] Clock tree after repair, scene slow_lib014: setup 0.213 ns, hold 0.085 ns.

The tree is built and balanced with the third corner loaded, and the
balance reads each branch at the later of the two revisions' arrivals. fl2's
tree has 563 branches and 458 balance pads (mean arrivals 1.924 to 2.174 ns)
where R49's has 558 and 255 (1.860 to 2.110 ns).

Results before routing
----------------------

R49's figures are read from its base variant's databases in a session of
their own with both revisions' slow and fast corners, placement estimates at
placement and after the tree, and a fresh global route at global route
(``-allow_congestion``, the partition's layer adjustments). fl1 and fl2 are
read the same way; the flow's own figures at global route, after its
incremental routes, are given too. Hold is at the fast corner.

=====================================  ==============  ==============  ==============
stage, figure                          R49 base        fl1             fl2
=====================================  ==============  ==============  ==============
placement, setup 0.1.3 / 0.1.4         -0.068 / -0.369 +0.131 / -0.030 as fl1
clock tree, setup 0.1.3 / 0.1.4        +0.120 / -0.214 -0.305 / -0.552 +0.270 / +0.213
clock tree, hold 0.1.3 / 0.1.4         +0.052 / +0.023 +0.051 / +0.017 +0.051 / +0.017
clock tree, cells / area (um2)         48,126 /        48,447 /        48,364 /
                                       626,459         629,887         629,317
clock tree, hold buffers               896             903             903
global route, overflow (first route)   346             327             343
global route, setup 0.1.3 / 0.1.4      -0.439 / -0.770 -0.643 / -0.970 -0.218 / -0.503
global route, hold 0.1.3 / 0.1.4       +0.020 / -0.017 -0.004 / -0.028 +0.014 / -0.011
global route, flow's own setup         +0.03 (0.1.3)   -0.379 / -0.619 -0.307 / -0.592
global route, flow's own hold          +0.04           +0.050          -0.004
global route, cells / area (um2)       48,726 /        49,124 /        49,146 /
                                       633,818         638,325         639,258
=====================================  ==============  ==============  ==============

Cells and area count standard cells without fillers and taps; hold buffers
are the hold repair's. The flow's own figure at global route is the worst of
its corners as ``report_worst_slack`` prints it in R49, and per corner in the
trials.

Results after routing
---------------------

fl2 then ran ``make eco-port_canceller FLOW_THREADS=4``: the detailed route
(44 minutes, 0 violations, with two further passes for antennas), the
finishing steps and the three ECO rounds with the ECO of commit 90620cc
(which holds the change below). Each layout is timed on sign-off's own
extraction of it, which the next round reads, by the project's level check
(``scripts/flat/flat_timing.py --level port_canceller``, mode ``func``) under
both revisions; R49's layouts are timed the same way on R49's extractions.

=====================  ==================  ==================  ===============
layout                 setup, 0.1.3        setup, 0.1.4        hold, fast
                       (WNS / TNS, ns)     (WNS / TNS, ns)     0.1.3 / 0.1.4
=====================  ==================  ==================  ===============
R49 base               -0.404 / -10.275    -0.610 / -33.072    -0.001 / -0.014
fl2 base               -0.376 / -1.291     -0.650 / -4.331     +0.008 / -0.003
R49 eco1               -0.593 / -8.948     -0.727 / -22.871    +0.033 / +0.016
fl2 eco1               -0.722 / -3.175     -1.010 / -8.356     +0.086 / +0.079
R49 eco2               -0.446 / -2.949     -0.648 / -8.158     +0.099 / +0.075
fl2 eco2               -0.713 / -3.060     -0.972 / -7.158     +0.101 / +0.080
R49 eco (final)        +0.140              -0.150 / -2.171     +0.099 / +0.071
fl2 eco (final)        -0.776 / -3.474     -1.035 / -7.554     +0.101 / +0.078
=====================  ==================  ==================  ===============

R49's final figures under 0.1.3 are sign-off's, and under 0.1.4 those of
R49's ``make timing-lib014``. fl2's final figures are ``make
level-timing-port_canceller`` under each revision on ``signoff run
signoff/port_canceller.toml --only parasitics`` of the final layout, which
fails both (``shift`` meets, at +14.284 and +14.278 ns). The ECO took
121 minutes from the base layout's route on, and the final layout holds
50,213 cells and 646,456 um2 (53.78%) against R49's 50,061 and 644,589 um2
(53.70%). The routed base layout keeps the gain in total
negative slack (an eighth of R49's under both revisions), but not in worst
slack: from the base layout on, fl2's worst path under both revisions ends at
the output register ``u_prediction.clean_data[2]`` in the port band, whose
last gate ``_65989_`` (``sg13g2_nand2_2``, the largest size) drives 186 fF
there at 0.91 ns of slew on eco1's extraction::

     2    0.090    0.090    0.164    9.292 ^ rebuffer7816/X (sg13g2_buf_8)
     6    0.060    0.046    0.176    9.468 ^ fanout4276/X (sg13g2_buf_16)
     1    0.186    0.914    0.705   10.173 v _65989_/Y (sg13g2_nand2_2)
                   0.926    0.091   10.264 v u_prediction.clean_data[2]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                           -0.558    9.542   library setup time
                                   -0.722   slack (VIOLATED)

The ECO rounds cannot size that gate up. The first round's own session
read -0.019 ns at its end, on its estimates of the 590 nets that it routed
again, and sign-off read -0.722 ns on the routed result; the second and
third rounds ended their sessions at -0.566 and -0.714 ns, with the same
endpoint worst at sign-off. This is the
port band's congestion that ``runs/r48_liberty_014.rst`` found behind
trials r48p to eco4n: the detour of a net into an output register, not the
revision, decides the routed partition's worst slack, and a repair before
routing cannot see it. The gain at the clock tree (+0.213 ns under 0.1.4
against R49's -0.214) is lost at global route, where fl2 read -1.837 ns at
slow before its repair.


The ECO's parasitics of new nets
--------------------------------

Each ECO round reads sign-off's SPEF over its estimates, and OpenSTA then
gives a net that the SPEF does not name no wire at all, and a net whose pins
changed only the wire to its old pins: the round's later checks (hold
leftovers, hold cells after legalisation, SRAM outputs, its last report) saw
new nets without load (trial r48c, ``runs/r48c_r48e_eco_round4.rst``). From
commit 93ced63, after each read, ``report_parasitic_annotation
-report_unannotated`` lists the drivers, and every net with loads among them,
unannotated or partly annotated, takes its placement estimate
(``est::estimate_parasitic_net``, at every scene). A driver with loads still without
parasitics stops the round (``FLW-0925``), and a net with loads missing from
the first read, of the unchanged layout, is warned (``FLW-0924``). The nets
that the SRAM output step adds are estimated too, before the round's last
report.

R49's first round was run again to its global route on a copy of R49's base
layout and R49's own sign-off extraction of it, once with the script before
93ced63 and once after, each stopped by a trial harness outside the
repository that then read the output nets of every cell that the round had
added::

   before: HARNESS output nets of added cells: 368, 368 without wire, wire 0.0 fF in all
   after:  HARNESS output nets of added cells: 356, 0 without wire, wire 8974.1 fF in all

and the round's own log, at the read before its hold leftovers::

   [INFO FLW-0926] Nets with loads that the SPEF leaves unannotated: 348, in part: 202; they take their estimates.
   [INFO FLW-0927] net9843 (unannotated): 2.2 fF as read, 69.2 fF estimated at slow.

The first read of both equals R49's (slow -0.404 ns, fast hold -0.001 ns).
After the change the round's own last reading is slow +0.080 ns where R49's
read -0.811 ns, mostly because nets that the long-wire step split had been
read with their whole old wire (``u_update.scaled_re[3]``: 391.8 fF as read,
217.2 fF estimated), and it adds 8 SRAM output buffers where R49 added 20.
That round was not routed or signed off.

Two bad inputs were tried on the same copy, with the SPEF of the first read
missing the net ``u_update.scaled_re[3]``. The net is named and takes its
estimate::

   [INFO FLW-0927] u_update.scaled_re[3] (unannotated): 29.8 fF as read, 218.0 fF estimated at slow.
   [WARNING FLW-0924] u_update.scaled_re[3] has loads but no parasitics in build/trial_spef_missing; it takes its estimate.

With the harness skipping that net's estimate, the round stops::

   [ERROR FLW-0925] 1 drivers with loads have no parasitics after the estimates, u_update.units\[0\].u_scaler_re.result\[3\]$_SDFF_PP1_/Q first.

Outcome
-------

The third corner is kept in the flow but left off
(``REPAIR_BOTH_REVISIONS`` = 0 in ``flow/port_canceller/config.mk``), so the
partition builds as R49 did. It builds margin under 0.1.4 up to the clock
tree, but the routed partition's worst slack is set by the port band, and
there fl2 ended 0.916 ns worse than R49 under 0.1.3 and 0.885 ns worse under
0.1.4. The removal of the tree's buffer chains stays on, since R49's tree has
none and fl1's cost 0.575 ns; the ECO's estimates of unannotated nets stay
on. Closing 0.1.4 waits for the port band: fewer hold delay cells there, or
the output registers' last gates placed in it, as ``runs/r48_liberty_014.rst``
concluded.

Not run
-------

- The top keeps ``CORNERS = slow fast``; no run of it with the third corner
  was made.
- fl2 was not signed off whole. Its layouts were read by sign-off's
  parasitics group (the ECO rounds' own extractions, and one of the final
  layout) and by the level check in mode ``func`` alone; ``shift`` and the
  other sign-off groups were not run.
- The ECO change was not judged apart on a routed round: its trial on R49's
  first round stopped before the route, and fl2's rounds ran with both
  changes, so their figures mix the two.
- fl2's clock tree differs from R49's (458 balance pads against 255) because
  the balance reads the third corner, and the effect of that alone on setup
  and hold was not separated.
- At global route the fresh route of the measurement and the flow's own
  figure after its incremental routes differ by up to 0.47 ns (R49's
  -0.439 against +0.03 ns), so only figures taken the same way are compared.
- The global route's setup repair strung buffer chains too (89 buffers in 9
  chains in fl2, which the first ECO round removed); chains are not removed
  at global route, where removed buffers have broken the incremental route
  before (``GRT-0703``).
- fl1's per-corner lines were logged as ``FLW-0930``, which the scan
  stitching uses too, and carry ``FLW-0933`` from commit 90620cc on.
- The partition's miss under 0.1.4 in ``signoff/pending`` keeps R49's
  figure; nothing of these trials is a release.
