Trials r48c to r48e: the top's fourth ECO round
===============================================

The top's fourth ECO round crashed in OpenROAD's setup repair in runs R43,
R44 and R48 and in the top preview on r47f, and its second try with the
ECO's own sizing stopped in OpenSTA (R43, R44) or in the detailed route (the
preview and R48). R48's top is therefore its third round's layout, at
+0.139 ns of setup and +0.089 ns of hold at sign-off
(``runs/r48_release.rst``).

We ran the fourth round again on a copy of R48's build, from the third
round's layout (variant ``eco3``) and R48's own sign-off extraction of it
(``build/signoff/straiten_nc.eco_eco3``), into variants of its own. Each
trial ran the ECO script in its own session as ``flow/flow.mk`` does (ORFS
``run`` with ``RUN_SCRIPT``, 4 threads), then ``do-6_report do-gds``. The
extraction step of ``eco-run-straiten_nc`` was not run again, since R48's
is of the same layout. The lines quoted here are in
``runs/excerpts/r48c_r48e_top_round4.txt``.

The crash
---------

With the scripts of d7bf77d, cut after the setup repair, the session
crashed one minute after its start, at the repair's first move, as in R48::

    [INFO RSZ-0099] Repairing 17 out of 17 (100.00%) violating endpoints...
    Signal 11 received
     2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*)
     3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*)
     7# rsz::UnbufferMove::doMove(sta::Path const*, float)

Under gdb, no breakpoint on ``GlobalRouter::initFastRoute``,
``startIncremental`` or ``endIncremental`` was reached before the crash,
and the router's map from database nets to its own nets held one entry,
the empty one that the failing lookup had just made. The disassembly of
``getPinGridPositions`` and of ``addDirtyNet`` (R43's and R44's crash, from
``dbInst::swapMaster`` and from a pin swap) shows that both look the net up
in that map and use the result without a test.

Cause
-----

OpenROAD's ``repair_timing`` switches the parasitics to detailed routing
whenever every net of the layout has its wires (``design_is_routed``). In
that mode the repair registers the global router's callbacks on the
database and asks the router for pin positions, so each of the three moves
(resize, pin swap, buffer removal) reaches it. This session never runs a
global route before the repairs, so the router holds no nets, and the
first move that reaches it crashes.

Whether the mode is taken depends on the steps before the repair. Every
round of R48 that ran through, at both levels, had inserted buffers, pads
or clones before its repair (the top's rounds 1 to 3 added 265, 32 and 2),
which left new nets without wires, so its repair ran on the placement
estimates that the script intends. The top's fourth round inserted none,
and a trial copy of the script printed ``routed 1`` just before its
repair.

The ECO's own sizing avoids the setup repair but not the hold repair after
it, which took the same mode in R48's second try and added nine hold
buffers there without crashing. That may be how the second try came to stop
in the detailed route, but it was not shown.

Trial r48c: the incremental route started
-----------------------------------------

Commit 8e68278 started the global router's incremental route before the
repairs and ended it after them, so that the router held the nets as they
stood. The round ran through to GDS in 17 minutes: the setup repair sized
11 cells, the hold repair added one cell, 13 cells changed and 27 nets were
routed again, the detailed route ended with no violation, and one antenna
net was repaired. Sign-off's timing groups then read setup at -0.553 ns on
``eq_tone[7]`` to ``u_input.eq_ready``. The hold repair's cell
``hold8532`` (``sg13g2_dlygate4sd3_1``) stood at (1,007, 117) um, halfway
along the port's net from the west edge to its input buffer at (2,005, 155)
um, and drove 213 fF at 1.35 ns of slew.

A session stopped after the repairs read that path three ways:

====================================  ==============  ================  =========
load on the new nets                  ``eq_tone[7]``  ``hold8532/X``    slack
====================================  ==============  ================  =========
global route (as in the repair)       231 fF          122 fF            +0.434 ns
Steiner estimate, as the script's     368 fF          184 fF            -0.588 ns
sign-off's extraction of r48c         542 fF          213 fF            -0.553 ns
====================================  ==============  ================  =========

So in the detailed-routing mode the repair judged its new nets by the global
route's estimate, which the ECO's margins were never set on. The Steiner
estimate that the script calibrated comes within 0.035 ns of sign-off here.

Fix and trial r48d
------------------

From commit 7dcdb41 the setup and hold repairs run with ``design_is_routed``
held at 0, so that they keep the placement estimates, as every round that
ran through did, and no move reaches the global router. The incremental
route of 8e68278 is taken out again.

Trial r48d (variant ``eco4u``) ran through to GDS in 17 minutes. The setup
repair sized 10 cells (0.139 to 0.306 ns in the session), and the hold
repair found ``u_input.beat_tone[7]`` at +0.079 ns against its margin of
0.10 ns and added nothing; on the Steiner estimate that port's net leaves
no setup room for a cell (above). 10 cells changed and 23 nets were routed
again, the detailed route ended with no violation, and one antenna net was
repaired in one round.

=====================================  ==============  ==============  ===============  ==============
top, fourth round on R48's             R48 (round 3    r48c (route     r48d (placement  r48e (own
third-round layout                     kept)           started)        estimates)       sizing, second
                                                                                        try)
=====================================  ==============  ==============  ===============  ==============
round                                  crashed twice   to GDS          to GDS           to GDS
cells changed, nets routed again       none            13, 27          10, 23           116, 208
setup, slow, sign-off                  +0.139 ns       -0.553 ns       +0.262 ns        +0.399 ns
hold, fast, sign-off                   +0.089 ns       +0.101 ns       +0.089 ns        +0.100 ns
=====================================  ==============  ==============  ===============  ==============

``signoff run signoff/straiten_nc.toml -D variant=eco4u --only
timing,layout,decks -j 4`` passed all 17 groups that it ran, drc and lvs
among them, and the logic groups (size, equiv, rtl, structure, crossings),
gatesim and levels passed in runs of their own on the same layout. The
worst setup path is still the broadcast clock gate of
``g_spine[3]`` from ``u_broadcast.stage_valid[6]``, and the worst hold
path is ``eq_tone[7]`` to ``u_input.beat_tone[7]``.

The second try
--------------

Trial r48e ran the same round on 7dcdb41 with ``ECO_OWN_SIZING=1``, as
``flow/flow.mk``'s second try does (variant ``eco4s``). The own sizing
sized up 142 cells on the 17 failing endpoints, as in R48's second try,
but its hold repair, now on the placement estimates, added one buffer where
R48's had added nine, and the hold leftover step one cell at
``u_input.beat_tone[7]``. 116 cells changed and 208 nets were routed again.
The detailed route passed its third pass, where R48's second try had
stopped, and ended with no violation, and the round reached GDS in 12
minutes. Sign-off's timing groups (``--only timing``) passed with setup
+0.399 ns, on ``u_table.word[10]`` to
``u_broadcast.g_lane[0].u_scaler.product_high_i[20]``, and hold +0.100 ns.

What was not run or stays open
------------------------------

- The fix runs the repairs on a layout that OpenROAD reads as routed by
  replacing its ``design_is_routed`` for the length of each repair. If a
  later OpenROAD makes that choice elsewhere, the crash or the global
  route's estimates can come back without a message; a missing
  ``design_is_routed`` stops the round.
- Sign-off's SPEF is read again after the repairs, and in this OpenROAD the
  nets that it does not name then carry no wire at all (``hold8532/X``:
  181 fF estimated, 0.0 fF after the read), not their estimates as the
  script's comment on that read says. The checks after the repair (hold
  leftovers and the hold cells after legalisation) therefore see new nets
  too light. This was not changed here.
- R48's stop in its second try's detailed route was not reproduced, so
  whether the nine hold buffers of its detailed-routing mode caused it was
  not shown. r48e's layout was read by sign-off's timing groups only.
- The own sizing of the second try read 0.137 ns better at sign-off than
  OpenROAD's setup repair on this layout (r48e against r48d). The rounds
  still start with OpenROAD's repair; this was not tried on other rounds.
- No whole sign-off ran on r48d's layout. The function groups (bench,
  coverage, mutants) do not depend on the layout and were not run again,
  and goals and record need the figures of a whole run, so a run of them
  alone could not judge them.
- The partition's rounds, the whole ``make signoff``, flat timing and the
  project's other checks were not run on the new script. In R48 every
  partition round had left new nets unrouted before its repair, so its
  repairs took the placement estimates then too.
- ``flow/flow.mk``'s second try and its ``ECO_CRASHED.txt`` note stay for a
  round that crashes in the release run.
