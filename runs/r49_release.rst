R49: the release run of release 1.1
===================================

R49 is one ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit 7ebf33a, with an empty ``build/`` and the locked limits beside the
checkout, so that sign-off's ``lock`` group compared them at both levels.
The flow and the sign-off runs had 8 threads, the partition's sign-off 6
beside the top's flow, and each release run 4. Nothing else ran on the
machine until ``make drc-extra`` started, by hand in the run's checkout,
beside the run's last checks. ``signoff/pending`` held one row when it
started, ``timing-lib014``, the project's own (the partition's setup miss
under the kit's Liberty 0.1.4), and no row of a sign-off check.

Timeline
--------

=============================================  ==============  ============
step                                           start to end    wall time
=============================================  ==============  ============
partition, synthesis to GDS                    18:28 to 19:02  34 min
partition, three ECO rounds                    19:03 to 19:42  39 min
partition timing views, both revisions         19:42 to 19:59  17 min
partition sign-off (beside the top's flow)     19:59 to 20:18  19 min
partition ``--release`` (after its sign-off)   20:18 to 20:33  15 min
top, synthesis to GDS                          19:59 to 20:32  33 min
top, four ECO rounds                           20:33 to 21:18  45 min
top sign-off                                   21:18 to 21:33  15 min
top ``--release`` (beside its sign-off)        21:18 to 21:40  22 min
scan shift (beside the top's sign-off)         21:18 to 21:30  12 min
strict antenna deck (beside the sign-off)      21:18 to 21:49  31 min
top views and the project's checks             21:33 to 21:50  17 min
=============================================  ==============  ============

The times are the logs' and files' own (UTC) on 2026-12-27. The project's
checks after the top's views are the hand-off, pin antennas, read-back and
its self-test, flat timing, ``make timing-lib014``, flat budgets, and the
layout and four-state checks, in that order. ``make
signoff`` ran 3 hours 22 minutes, from 18:28 to 21:50, and ended with exit
status 2, from ``make timing-lib014`` alone (The project's checks). R48
took 5 hours 54 minutes to its flat budgets; here the partition's detailed route took 18 minutes (34 in R48) for the
same global route, and the top's four ECO rounds 45 minutes (80 in R48,
where the fourth crashed twice).

Results
-------

=======================================  ============================  ============================
item                                     partition                     top
=======================================  ============================  ============================
sign-off                                 ``SIGNOFF PASS``, 29 passed   ``SIGNOFF PASS``, 30 passed
                                         (lock compared)               (lock compared)
``signoff run --release``                ``SIGNOFF PASS``, 30 passed   ``SIGNOFF PASS``, 31 passed
global route overflow                    346 tracks                    15 tracks
detailed route of the base variant       3 passes, 0 violations        4 passes, 0 violations
setup, slow with OCV                     +0.140 ns                     +0.393 ns
hold, fast                               +0.099 ns                     +0.104 ns
utilization / cell area                  53.70% / 644,589 um2          496,313 um2
power                                    18.98 mW                      90.70 mW (partitions by
                                                                       their models)
static IR drop                           0.098% (1.18 mV)              0.119% (1.43 mV)
clock latency, slow / typical / fast     1.764 / 1.154 / 0.810 ns      4.116 / 2.736 / 1.935 ns
port register skew                       0.254 ns                      0.215 ns
clock pin slew                           98.8 ps                       90.8 ps
=======================================  ============================  ============================

The partition is R48's layout again: its synthesis, floorplan, placement
and clock tree databases are R48's byte for byte (the netlist but for the
checkout's path), each of its ECO rounds
read and changed what R48's did (1,008, 314 and 261 cells), and its
sign-off figures equal R48's. Its worst setup path runs from
``u_prediction.u_multiplier.product_high[26]`` to
``u_prediction.clean_data[12]``. The top is new: it was built from its
floorplan on the partition's release 1.1 views, and its ECO rounds repaired
against the slow and fast corners of both standard-cell revisions. Its
fourth round ran through (below), and it ends 0.254 ns better than R48's
top at setup. Sign-off's output is in ``runs/excerpts/r49_partition_signoff.txt``,
``runs/excerpts/r49_top_signoff.txt`` and ``runs/excerpts/r49_release.txt``.

The top's antenna group passed with no note: the partition abstract of
release 1.1 carries each pin's antenna figures, and R48's note "antenna:
not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of
port_canceller" is gone. The top's electrical group passed with the
partition's new models, whose pin capacitance had put three of R48's spine
bank registers over 300 fF (``runs/r48_views.rst``).

Both release runs name the bars they apply and note that the kit's extra
DRC rules were not run, since each release is over 10,000 cells, and that
density was not checked. The project's own pending row ``timing-lib014``
did not stop either level's ``SIGNOFF PASS`` or ``--release``.

The ECO rounds
--------------

Each round's first reading is on sign-off's extraction of the round before
(``runs/excerpts/r49_eco_rounds.txt``); the top's scenes of 0.1.4 are read
in the same session as 0.1.3's, and ``make timing-lib014`` below times
each level with 0.1.4 alone.

======================================  ===========  =====================
first reading of each round, worst      partition    top, 0.1.3 / 0.1.4
setup on sign-off's extraction
======================================  ===========  =====================
base layout                             -0.404 ns    -1.410 / -1.526 ns
after round 1                           -0.593 ns    -0.032 / -0.260 ns
after round 2                           -0.446 ns    +0.361 / +0.096 ns
after round 3                           (sign-off)   +0.377 / +0.097 ns
whole sign-off after the last round     +0.140 ns    +0.393 ns
======================================  ===========  =====================

The top's fourth round ran through: its setup repair on placement
estimates (7dcdb41) changed 9 cells and routed 17 nets again, and no
round of either level crashed or wrote ``ECO_CRASHED.txt``. In R43, R44,
the preview on r47f and R48 that round had crashed in OpenROAD's global
router callback (``runs/r48c_r48e_eco_round4.rst``).

The partition's clock round moved ``reset_n`` 196.9 um toward its loads,
as in R48.

The project's checks
--------------------

=====================================  ==========================================  ======
check                                  figure on R49                               result
=====================================  ==========================================  ======
``make handoff``                       22 views in ``build/handoff``               done
``make pin-antennas``                  port_canceller 321 inputs, 38 outputs;      PASS
                                       straiten_nc 164 inputs, 161 outputs
``make handoff-readback``              every view loaded by its consumer; every    PASS
                                       port arc of both levels at slow, typical
                                       and fast at most 0.2 ps optimistic and
                                       0.0 ps pessimistic against the level's
                                       own timing with OCV (2,724 arcs a
                                       corner); hand-off SDC slacks equal to
                                       sign-off's (0.0 ps)
``make handoff-readback-selftest``     a model with one arc 10 ps optimistic, an   PASS
                                       SDC that sources a file, and a slack 3 ps
                                       off each fail the read-back
``make flat-timing`` (0.1.3)           setup +0.14 ns in every partition           PASS
                                       context, +0.393 ns at the top; hold
                                       +0.099 and +0.01 ns; insertion 4.769 ns,
                                       skew 0.683 ns at slow, 2.336 and 0.436 ns
                                       at fast
``make timing-lib014``                 partition alone and in every flat context   FAIL
                                       -0.15 ns of setup; top alone +0.211 ns,
                                       flat top +0.21 ns; hold +0.071, +0.067
                                       and +0.009 ns; insertion 4.809 ns, skew
                                       0.694 ns at slow
``make flat-budgets``                  every partition port inside the revised     PASS
                                       budgets, least margin 0.116 ns
``make scan-shift``                    all 24 chains                               PASS
``make check-layout``                  utilization 53.70%, channels 30.24 um,      PASS
                                       widest TopMetal2 line 4.000 um
``make antenna-strict``                10 markers, worst 201.3, none over 220      PASS
                                       (30.6 min)
``make fourstate``                     control outputs known for 1,200 cycles      PASS
=====================================  ==========================================  ======

Excerpts: ``runs/excerpts/r49_handoff_readback.txt`` (hand-off, pin
antennas, read-back and its self-test), ``r49_flat_timing.txt``,
``r49_timing_lib014.txt``, ``r49_flat_budgets.txt``,
``r49_layout_fourstate.txt`` and ``r49_antenna_strict_scan.txt``.

``make timing-lib014`` fails on one item, the partition's setup under 0.1.4:
-0.150 ns from ``u_update.units[0].u_scaler_re.result[2]`` to
``u_update.entries[0].diagonal_value[13]``, the same path and figure as on
R48, since the partition's layout is R48's. It stands in
``signoff/pending`` (``timing-lib014``) after three attempts
(``runs/r48_liberty_014.rst``). Everything else under 0.1.4 meets its
target: the top alone and flat, hold at both levels and flat, and the flat
clock tree (insertion 4.809 ns against 5.1, skew 0.694 ns against 0.7).

Two figures are thin. The flat skew under 0.1.4 leaves 6 ps (0.683 ns under
0.1.3), between the partition's latest register
``u_update.u_normaliser.matrix_fields[128]`` in ``u_port2`` and the top's
earliest, ``g_spine[3].u_bank.bc_sample[22]``; R48's was 0.586 ns. And flat
hold at the top is +0.010 ns under 0.1.3 and +0.009 ns under 0.1.4, at the
output ``out_data[99]`` from ``u_fifo.out_data[99]``, where the top's own
timing reads +0.104 ns (R48 flat: +0.046 ns). Both are met, and neither is
judged by sign-off, which times the top with the partition's models.

The flat budgets' least margin, 0.116 ns at ``u_port3/init_busy`` (the
``cleaned`` group, latest), is smaller than R48's 0.263 ns, since the top's
tree is new.

Back-end rules beyond sign-off's DRC
------------------------------------

``make drc-extra`` ran by hand in the run's checkout on the top's final
GDS from 21:38, beside the run's last checks, and is not part of ``make
signoff`` (``runs/excerpts/r49_drc_extra.txt``). Its minimum-area deck
found no marker in 1.5 minutes, and the kit's back-end tables ended after
36.6 minutes with 5,120 ``metal1_pin_Offgrid`` markers, 4,096 in
``port_canceller`` and 1,024 in the top, every one inside an SRAM outline,
as on R48's and R45's GDS. The check fails on them; they come from Metal1
pin shapes off the 5 nm grid in the kit's SRAM cells, which the project
does not change.

The layout pictures
-------------------

``runs/layout_port_canceller.png`` and ``runs/layout_straiten_nc.png`` are
``make -f flow/flow.mk image-port_canceller image-straiten_nc`` on R49's
final databases, scaled to 800 pixels wide with ImageMagick's ``convert``.
