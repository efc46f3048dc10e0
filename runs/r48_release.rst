R48: the closure run
====================

R48 is one ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit e3f7307, with an empty ``build/``, at 8 threads: both levels from
synthesis to GDS with their ECO rounds, the sign-off command at both levels,
the hand-off views and their read-back, and the project's own checks. It is
the first clean run of the closure scripts (the strap exception of 21be1a1
and the far register step of 27621cb and de1ad22; ``runs/r46_r47_closure.rst``).
``signoff/pending`` was empty when it started and stayed empty: the
partition's early sign-off on its final layout (groups parasitics, slack,
electrical, clocks and antenna, in a folder of their own) passed before the
top's flow had ended.

Timeline (8 threads for the flow and the sign-off runs)
-------------------------------------------------------

============================================  ==============  ============
step                                          start to end    wall time
============================================  ==============  ============
partition, synthesis to GDS                   01:21 to 02:28  67 min
partition, three ECO rounds                   02:30 to 03:28  58 min
partition timing views                        03:28 to 03:29  1 min
top, synthesis to GDS                         03:29 to 04:44  75 min
top, four ECO rounds                          04:44 to 06:04  80 min
partition sign-off                            06:05 to 06:47  42 min
top sign-off                                  06:47 to 07:06  19 min
hand-off views, read-back, flat timing        07:06 to 07:12  6 min
flat budgets, when the run was stopped        07:12 to 07:15  --
after the stop, in the run's checkout:        07:35 to 07:40  5 min
flat budgets, layout and four-state checks
``signoff run --release``, both levels        07:35 to 08:09  34 min
``make drc-extra``                            07:35 to 08:27  53 min
strict antenna deck (beside the sign-off)     06:05 to 06:46  41 min
scan shift (beside the sign-off)              06:05 to 06:21  16 min
============================================  ==============  ============

The times are the files' and logs' own (UTC), on 2026-12-27. ``make
signoff`` had run 5 hours 54 minutes, to the start of ``make flat-budgets``,
when it was stopped with everything else on the machine at 07:15. Its
results stayed in the run's ``build/``, and the steps that it had not
reached ran there from 07:35 on the same results, one ``make`` target each
(``make flat-budgets``, ``make check-layout``, ``make fourstate``), with
``make drc-extra``, ``make liberty-diff`` and ``signoff run --release`` at
both levels beside them. Both levels' base layouts took longer than R45's (44 and
28 minutes); among the causes, the partition's detailed route ran three passes with antenna
repair between them (34 minutes), and the top's nine (55 minutes, the flow's
``MAX_REPAIR_ANTENNAS_ITER_DRT`` of 8), ending with one antenna net that the
ECO rounds routed again.

Results
-------

=======================================  ============================  ============================
item                                     partition                     top
=======================================  ============================  ============================
sign-off                                 ``SIGNOFF PASS``, 28 passed   ``SIGNOFF PASS``, 30 passed
global route overflow                    346 tracks                    18 tracks
detailed route of the base variant       34 min, 3 passes, 0           55 min, 9 passes, 0
                                         violations                    violations
setup, slow with OCV                     +0.140 ns                     +0.139 ns
hold, fast                               +0.099 ns                     +0.089 ns
utilization / cell area                  53.70% / 644,589 um2          496,271 um2
power                                    18.98 mW                      90.90 mW (partitions by
                                                                       their models)
static IR drop                           0.098% (1.18 mV)              0.116% (1.39 mV)
clock latency, slow / typical / fast     1.764 / 1.154 / 0.810 ns      4.156 / 2.749 / 1.934 ns
port register skew                       0.254 ns                      0.166 ns
clock pin slew                           98.8 ps                       94.2 ps
=======================================  ============================  ============================

The partition's worst setup path runs from
``u_prediction.u_multiplier.product_high[26]`` to
``u_prediction.clean_data[12]`` (sign-off's report). Sign-off's excerpts are
``runs/excerpts/r48_partition_signoff.txt`` and
``runs/excerpts/r48_top_signoff.txt``, and the partition's worst path is
in ``runs/excerpts/r48_partition_worst_setup.txt``. In the run's checkout
the partition's lock group was not applicable (no folder of locked limits
beside it when the run started); one was linked there before the top's
sign-off, whose lock group passed, and ``signoff lock`` on the project
passes.

The project's checks
--------------------

=================================  ==========================================  ======
check                              figure on R48                               result
=================================  ==========================================  ======
``make handoff``                   22 views in ``build/handoff``               done
``make handoff-readback``          every view loaded by its consumer;          PASS
                                   slacks as sign-off's within 2 ps
``make flat-timing``               setup +0.14 ns in every partition context,  PASS
                                   +0.139 ns at the top; hold +0.099 and
                                   +0.046 ns; insertion 4.685 ns, skew
                                   0.586 ns at slow, 2.288 and 0.353 ns at
                                   fast
``make flat-budgets``              every partition port inside the revised     PASS
                                   budgets, least margin 0.263 ns
``make scan-shift``                all 24 chains                               PASS
``make check-layout``              utilization 53.70%, channels 30.24 um,      PASS
                                   widest TopMetal2 line 4.000 um
``make antenna-strict``            20 markers, worst 201.3, none over 220      PASS
                                   (41.0 min)
``make fourstate``                 control outputs known for 1,200 cycles      PASS
=================================  ==========================================  ======

The hand-off views, their read-back and ``make flat-timing`` ran within
``make signoff`` (``runs/excerpts/r48_handoff_readback.txt``,
``runs/excerpts/r48_flat_timing.txt``), as did the strict antenna deck and
scan shift beside the sign-off (``runs/excerpts/r48_antenna_strict.txt``).
``make flat-budgets``, ``make check-layout`` and ``make fourstate`` ran on
the run's results in its checkout after ``make signoff`` had been stopped
(``runs/excerpts/r48_flat_budgets.txt``,
``runs/excerpts/r48_layout_fourstate.txt``).

``make liberty-diff`` on the hand-off netlists reads the partition's worst
setup path 0.263 ns slower with the kit's Liberty 0.1.4 than with the flow
platform's 0.1.3 that the flow and sign-off read: -0.123 ns against
+0.140 ns, and the worst path under 0.1.4, another one inside the update,
at -0.150 ns; most of the change is in the path's ``sg13g2_nand3_1`` and
``sg13g2_nand2_2`` stages, whose input pins' capacitance 0.1.4 widens
(``runs/excerpts/r48_liberty_diff.txt``). The views are made with 0.1.3,
and the chip must time the block with it.

Release bars
------------

``signoff run --release`` ran at both levels on R48's results, side by
side at 3 threads each, from 07:35 (``runs/excerpts/r48_release.txt``): the
partition ``SIGNOFF PASS`` (30 passed; not applicable: frozen, rebuilt,
levels, faults; 27 minutes) and the top ``SIGNOFF PASS`` (31 passed; not
applicable: frozen, rebuilt, faults; 34 minutes). Both note that the kit's
extra DRC rules were not run, since each release is over 10,000 cells, and
that density was not checked.

The partition's layout
----------------------

The base layout's global route ended 346 tracks over (334 in R45), in the
port band, which the detailed router cleared (0 violations). The ECO
rounds' first readings of worst setup on sign-off's extraction:

=====================================  ==========  ==========
each ECO round's first reading on      partition   top
sign-off's extraction, worst setup
=====================================  ==========  ==========
base layout                            -0.40 ns    -1.36 ns
after round 1                          -0.59 ns    -0.32 ns
after round 2                          -0.45 ns    +0.04 ns
after round 3                          (sign-off)  +0.14 ns
whole sign-off after the last round    +0.140 ns   +0.139 ns
=====================================  ==========  ==========

In the partition's clock round (its third) the far register step moved
one register, as in trials r47f and r47g::

    [INFO FLW-0964] reset_n$_DFF_P_: drives 220.2 fF, inputs 3.505 ns, loads' centre 196.9 um away at (1019.9, 141.8), moved to (1003.8, 76.2).
    [INFO FLW-0961] Registers moved to their loads: 1.

The partition's early sign-off on the final layout read setup +0.140 ns
and hold +0.099 ns, the same figures as trial r47g, and passed its
parasitics, slack, electrical, clocks and antenna groups
(``runs/excerpts/r48_partition_early.txt``).

The top's fourth ECO round
--------------------------

The top's fourth round crashed in OpenROAD's setup repair, as in the top
preview on r47f: ``Signal 11`` in ``grt::GlobalRouter::getPinGridPositions``,
from ``rsz::UnbufferMove::doMove`` through
``Resizer::estimateSlewsAfterBufferRemoval``. The round then ran again with
the ECO's own sizing in place of the setup repair (``ECO_CRASHED.txt``);
it sized up 142 cells on 17 failing endpoints and changed 120 cells, and
then OpenROAD's detailed route stopped in its third pass
(``vector<bool>::_M_fill_insert``), as in the preview's rerun. So the round
failed twice and kept the third round's layout, which sign-off's
extraction had read at +0.14 ns of setup and +0.08 ns of hold before the
fourth round started. The crash is a listed open item in the README; its
cause inside OpenROAD was not found.

``make drc-extra`` first ran by hand in the run's checkout on the top's final
GDS beside the sign-off runs, from 06:05; its minimum-area deck found no
marker in 1.6 minutes, and the kit's back-end tables had not ended when the
run was stopped. It ran again there from 07:35, beside the release runs
(``runs/excerpts/r48_drc_extra.txt``): no minimum-area marker (1.5
minutes), and the kit's back-end tables ended after 51.2 minutes with 5,120
``metal1_pin_Offgrid`` markers, 4,096 in ``port_canceller`` and 1,024 in the
top, every one inside an SRAM outline, as on R45's GDS. The check fails on
them; they come from Metal1 pin shapes off the 5 nm grid in the kit's SRAM
cells, which the project does not change.
The layout pictures ``runs/layout_port_canceller.png`` and
``runs/layout_straiten_nc.png`` are ``make image-port_canceller
image-straiten_nc`` on R48's final databases, scaled to 800 pixels wide.
