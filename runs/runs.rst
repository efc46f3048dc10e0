Run table
=========

One row per run that decided something. Slack is at the slow corner with 5%
OCV and 0.26 ns setup uncertainty unless the record says otherwise, with
ideal clocks before the tree; hold is the worst of both corners. Where two
figures stand, they are the partition's and the top's. Cell area is standard
cells only, without the SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - R01
     - 521281f
     - both
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r01_first_synthesis.rst``
   * - R01b
     - cd4191c
     - both
     - placement
     - -0.163 / -0.216
     - -0.746 / -0.312
     - -0.475 / -0.595
     - n/a
     - n/a
     - 570,800 / n/a
     - ``first_placement.rst``
   * - R02
     - c90e67a
     - both
     - placement
     - -0.163 / -0.216
     - -0.746 / -0.312
     - -0.475 / -0.595
     - n/a
     - n/a
     - 570,800 / 436,400
     - ``r02_placement.rst``
   * - R03
     - 549041d
     - partition
     - clock tree (trial)
     - -0.52
     - -21.88
     - 1,541 violations
     - n/a
     - n/a
     - n/a
     - ``r03_partition_cts_trial.rst``
   * - R04
     - a8d126a
     - partition
     - global route (stopped)
     - n/a
     - n/a
     - n/a
     - 1,506 at iteration 15
     - n/a
     - n/a
     - ``r04_partition_grt_trial.rst``
   * - R05
     - 25344b7
     - partition
     - GDS, whole sign-off run
     - -1.375
     - -63.1
     - -0.045
     - 0
     - 0
     - 633,380
     - ``r05_partition_route.rst``
   * - R05 ECO
     - 61d4ef8
     - partition
     - timing ECO on the routed layout (not used)
     - -1.08 (flow report)
     - -80.6 (flow report)
     - n/a
     - n/a
     - 0
     - n/a
     - ``r05_partition_route.rst``
   * - R06
     - 61d4ef8
     - top
     - global route trials (stopped)
     - n/a
     - n/a
     - n/a
     - 349,350 to 3,325
     - n/a
     - n/a
     - ``r06_top_route.rst``
   * - R07
     - 78c42b5
     - partition
     - global route (stopped, clock latency 3.3 ns)
     - -0.94 (repair, global route)
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - ``r07_partition_repair.rst``
   * - R08
     - 1688e0f
     - partition
     - GDS, whole sign-off run
     - -1.000
     - -35.2
     - -0.060
     - 0
     - 0
     - 648,570
     - ``r07_partition_repair.rst``
   * - R09
     - 8ec6a97
     - top
     - GDS, whole sign-off run, flat timing
     - -1.643
     - -43.4
     - -0.198
     - 121 (left to the detailed router)
     - 0
     - n/a
     - ``r09_top_route.rst``
   * - R10
     - bda028b
     - partition
     - GDS (placer step 1.0, chains cut unplaced)
     - -0.68 (flow)
     - -2.86 (flow)
     - n/a
     - 0
     - 0
     - 632,120
     - ``r10_r12_partition.rst``
   * - R11
     - bda028b
     - top
     - GDS, whole sign-off run, flat timing
     - -1.173
     - -28.0
     - -0.028
     - 131 (left to the detailed router)
     - 0
     - 502,380
     - ``r11_r13_top.rst``
   * - R12
     - 1fefeeb
     - partition
     - GDS, whole sign-off run
     - -1.734
     - -79.3
     - -0.168
     - 0
     - 0
     - 637,401
     - ``r10_r12_partition.rst``
   * - R13
     - 214e174
     - top
     - GDS, whole sign-off but DRC's extra rules
     - -0.778
     - -15.2
     - -0.009
     - 126 (global route)
     - main rules 0; extra rules 4 M3.d, 1 M4.d, two parts unfinished
     - n/a
     - ``r11_r13_top.rst``
   * - R14
     - 0e4de59
     - partition
     - timing ECO on R12, partial sign-off
     - -0.308
     - -0.76
     - +0.001
     - n/a
     - 0
     - 643,345
     - ``r14_partition_eco.rst``
   * - R15
     - bb3fc8c
     - partition
     - ECO round 2 on R14, checks of timing only
     - -0.526
     - -12.02
     - +0.005
     - n/a
     - n/a
     - n/a
     - ``r15_r21_eco.rst``
   * - R16
     - bb3fc8c
     - partition
     - ECO round 2 on R14 (final, ``eco``), whole sign-off
     - -0.321
     - -8.81
     - +0.005
     - n/a
     - 0
     - 645,074
     - ``r15_r21_eco.rst``
   * - R17
     - bb3fc8c
     - top
     - ECO round 1 on R13, checks of timing only
     - -0.459
     - -4.49
     - -0.019
     - n/a
     - n/a
     - n/a
     - ``r15_r21_eco.rst``
   * - R18
     - bb3fc8c
     - partition
     - ECO round 3 on R16, checks of timing only
     - -0.561
     - -1.90
     - +0.006
     - n/a
     - n/a
     - n/a
     - ``r15_r21_eco.rst``
   * - R19
     - bb3fc8c
     - top
     - ECO round 2 on R17, checks of timing only
     - -0.029
     - -0.03
     - -0.012
     - n/a
     - n/a
     - n/a
     - ``r15_r21_eco.rst``
   * - R20
     - bb3fc8c
     - top
     - ECO round 3 on R19, checks of timing only
     - +0.058
     - 0
     - +0.024
     - n/a
     - n/a
     - n/a
     - ``r15_r21_eco.rst``
   * - R21
     - bb3fc8c
     - top
     - ECO round 4 on R20 (final, ``eco``), whole sign-off
     - +0.153
     - 0
     - +0.083
     - n/a
     - 0 (main rules)
     - 518,660
     - ``r15_r21_eco.rst``
   * - R22
     - c22254a
     - partition
     - global placement, timing-driven (stopped, RSZ-2008)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r22_r30_clock_eco.rst``
   * - R23
     - draft of e852fae
     - partition
     - ECO round 1 on R12 with clock steps
     - -0.63
     - -3.53
     - -0.25
     - n/a
     - n/a
     - n/a
     - ``r22_r30_clock_eco.rst``
   * - R24
     - e852fae
     - partition
     - ECO round 1 on R12 (``eco1``)
     - -0.55
     - -2.95
     - +0.06
     - n/a
     - n/a
     - n/a
     - ``r22_r30_clock_eco.rst``
   * - R25
     - e852fae
     - partition
     - ECO round 2 on R24 (``eco2``)
     - -0.16
     - -0.42
     - +0.08
     - n/a
     - n/a
     - n/a
     - ``r22_r30_clock_eco.rst``
   * - R26
     - e852fae
     - partition
     - ECO round 3 on R25 with clock steps (final, ``eco``), whole sign-off
     - +0.162
     - 0
     - +0.014
     - n/a
     - 0
     - 644,923
     - ``r22_r30_clock_eco.rst``
   * - R27
     - e852fae
     - top
     - ECO round 1 on R13 (``eco1``), R26 views
     - -0.34
     - -2.30
     - -0.08
     - n/a
     - n/a
     - n/a
     - ``r22_r30_clock_eco.rst``
   * - R28
     - e852fae
     - top
     - ECO round 2 on R27 (``eco2``)
     - 0.00
     - 0
     - 0.00
     - n/a
     - n/a
     - n/a
     - ``r22_r30_clock_eco.rst``
   * - R29
     - e852fae
     - top
     - ECO round 3 on R28 (``eco3``)
     - +0.17
     - 0
     - +0.10
     - n/a
     - n/a
     - n/a
     - ``r22_r30_clock_eco.rst``
   * - R30
     - e852fae
     - top
     - ECO round 4 on R29 (final, ``eco``), whole sign-off
     - +0.239
     - 0
     - +0.100
     - n/a
     - 0 (main rules)
     - 519,301
     - ``r22_r30_clock_eco.rst``
   * - R31
     - e852fae with a trial change
     - partition
     - ECO round 3 on R25, trial (``ecodev``), timing checks only
     - +0.166
     - 0
     - +0.016
     - n/a
     - n/a
     - n/a
     - ``r22_r30_clock_eco.rst``
   * - R32
     - b526253
     - partition
     - ECO round 1 on R12 (``eco1``)
     - -0.26
     - -0.52
     - +0.06
     - n/a
     - n/a
     - n/a
     - ``r22_r30_clock_eco.rst``
   * - R33
     - b526253
     - partition
     - ECO round 2 on R32 (``eco2``)
     - -0.23
     - -0.57
     - +0.10
     - n/a
     - n/a
     - n/a
     - ``r22_r30_clock_eco.rst``
   * - R34
     - b526253
     - partition
     - ECO round 3 on R33 with clock steps (final, ``eco``), whole sign-off, SIGNOFF PASS
     - +0.130
     - 0
     - +0.016
     - n/a
     - 0
     - 645,008
     - ``r22_r30_clock_eco.rst``
   * - R35
     - e852fae (layout R30)
     - top
     - R30 with its GDS merged again with R34, whole sign-off
     - +0.239
     - 0
     - +0.100
     - n/a
     - 0 (main rules)
     - 519,301
     - ``r22_r30_clock_eco.rst``
   * - R36
     - f29b652 (scripts then uncommitted)
     - partition
     - global route stopped (GRT-0116), port band congested by 1,294 delay cells
     - n/a
     - n/a
     - n/a
     - 2,419
     - n/a
     - n/a
     - ``r36_r41_clock_rework.rst``
   * - R37
     - f29b652 (scripts then uncommitted)
     - partition
     - global route stopped (GRT-0116), port band 140 um deep
     - n/a
     - n/a
     - n/a
     - 3,518
     - n/a
     - n/a
     - ``r36_r41_clock_rework.rst``
   * - R38
     - f29b652 (scripts then uncommitted)
     - top
     - routed on R37's clock tree views; final report stopped on the clock corner's VDD (PSM-0069)
     - n/a
     - n/a
     - n/a
     - 21
     - 0
     - n/a
     - ``r36_r41_clock_rework.rst``
   * - R39
     - f29b652 (scripts then uncommitted)
     - partition
     - global route stopped (GRT-0116), input capture registers 0.25 ns early
     - n/a
     - n/a
     - n/a
     - 1,402
     - n/a
     - n/a
     - ``r36_r41_clock_rework.rst``
   * - R40
     - 91399ca
     - partition
     - routed from the clock tree stage, three ECO rounds, whole sign-off: SIGNOFF FAIL (setup, clock slew, record)
     - -0.715
     - -1.873
     - +0.101
     - 1,344 (cleared by the detailed router)
     - 0
     - 663,450
     - ``r36_r41_clock_rework.rst``
   * - R41
     - 91399ca
     - top
     - synthesis to GDS in 46 minutes on R40's clock tree views, two ECO rounds on R40's final views, whole sign-off: SIGNOFF FAIL (one hold endpoint, the partition, record, mutant bench)
     - +0.019
     - 0
     - -0.065
     - 21
     - 0 (main rules)
     - 504,650
     - ``r36_r41_clock_rework.rst``
   * - R42
     - 9930dd2, ECO rounds with a613724's first-read SPEF check
     - partition
     - routed from R40's placement (Metal2 derated 0.50, full gate copy groups, pads of drive 1, input lead 0.20 ns), three ECO rounds, whole sign-off: SIGNOFF OPEN (clock slew at one pin, record)
     - +0.060
     - 0
     - +0.096
     - 334 (cleared by the detailed router)
     - 0
     - 645,021
     - ``r42_r43_closure.rst``
   * - R43
     - 9930dd2, ECO rounds with a613724's first-read SPEF check
     - top
     - synthesis to GDS on R42's final views, three of four ECO rounds (the fourth crashed in OpenROAD), whole sign-off: SIGNOFF FAIL (setup on one path, capacitance on one pin; levels and record open)
     - -0.094
     - -0.094
     - +0.092
     - 19 (cleared by the detailed router)
     - 0 (main rules)
     - 495,329
     - ``r42_r43_closure.rst``
   * - R44
     - 0e6ce50
     - top
     - R43's layout after its second ECO round, third and fourth rounds again without pin swaps (the fourth crashed in OpenROAD again), whole sign-off: SIGNOFF FAIL (antenna on 3 nets; capacitance on one pin, levels and record open); flat timing passes
     - +0.029
     - 0
     - +0.093
     - 19 (R43's global route)
     - 0 (main rules)
     - 495,620
     - ``r42_r43_closure.rst``
   * - R45
     - e91bc3d
     - both
     - the release run: one make signoff SIGNOFF_FLAGS=--record on a clean checkout, both levels from synthesis to GDS with their ECO rounds (the top's fourth did not crash), whole sign-off: partition SIGNOFF OPEN (setup at one endpoint, behind a hold cell that the legalizer moved 161 um off its pin), top SIGNOFF OPEN (levels); flat timing, flat budgets, scan shift, layout checks, strict antenna and four-state checks pass
     - -0.450, +0.235
     - -0.450, 0
     - +0.094, +0.081
     - 334, 18 (cleared by the detailed routers)
     - 0, 0 (main rules)
     - 644,912, 494,094
     - ``r45_release.rst``
   * - r45t
     - 98b23a9 and 17c77ba (trial)
     - partition
     - R45's last partition ECO round again from its second, at 5 threads, with the hold leftover cell taken out after legalisation; sign-off's slack check only read: hold -0.007 ns at the pin, setup -0.040 ns on another path
     - -0.040
     - -0.040
     - -0.007
     - n/a
     - not read
     - not read
     - ``r45_release.rst``
   * - r45v
     - b85286b (trial)
     - partition
     - R45's last partition ECO round again from its second, at R45's 8 threads, with the hold leftover cell at the input of the buffer that drives its pin alone; sign-off's slack check only (r45u at 6 threads read the same): the scan input path met, u_prediction.tap_im[15] -0.055 ns
     - -0.055
     - -0.055
     - +0.094 or better
     - n/a
     - not read
     - not read
     - ``r45_release.rst``
   * - r45v (strap)
     - 21be1a1 (trial)
     - partition
     - trial r45v's layout again under the partition SDC with the strap exception (paths from ``port`` get two cycles in ``func``, with a proof, ``make formal``); sign-off's parasitics, slack, electrical, clocks, antenna, sdc, constrained and exceptions groups passed
     - +0.164
     - 0
     - +0.093
     - n/a
     - not read
     - not read
     - ``r46_r47_closure.rst``
   * - R46
     - 21be1a1
     - partition
     - first try of the closure's clean ``make signoff``, stopped during the top's flow; the partition's sign-off groups parasitics, slack, electrical, clocks and antenna, run early on its final layout: setup missed at one endpoint, u_prediction.tap_im[15] from the ``reset_n`` register (1 of 6,936), the others passed
     - -0.077
     - -0.077
     - +0.098
     - not read
     - not read
     - not read
     - ``r46_r47_closure.rst``
   * - r46q
     - ef18f9f (trial, reverted in 3dc0de3)
     - partition
     - R46's last partition ECO round again from its second, at 8 threads, with a buffer beside the output of a register at its largest size that drives over 100 fF; the legalizer set it 137 um away, sign-off's slack check read 5 endpoints from ``reset_n`` under zero
     - -0.353
     - not read
     - not read
     - n/a
     - not read
     - not read
     - ``r46_r47_closure.rst``
   * - R47
     - 2308894
     - partition
     - second try of the closure's clean ``make signoff``, stopped during the top's placement: the partition's clock round stopped OpenSTA in the early launch step (twice), so the round kept the second round's layout, read at -0.45 ns by the round's session
     - -0.45 (session)
     - -2.95 (session)
     - +0.10 (session)
     - not read
     - not read
     - not read
     - ``r46_r47_closure.rst``
   * - r47f
     - 27621cb (trial)
     - partition
     - R47's last partition round again from its second, at 8 threads, with the far register step (``reset_n`` moved 196.9 um to its loads); sign-off's parasitics, slack, electrical, clocks and antenna groups passed
     - +0.140
     - 0
     - +0.099
     - n/a
     - not read
     - not read
     - ``r46_r47_closure.rst``
   * - r47g
     - de1ad22 (trial)
     - partition
     - as r47f, with the port register held inside the port band: ``reset_n`` at (1,003.7, 64.3) um, its path to u_prediction.tap_im[15] +0.274 ns; sign-off's parasitics, slack, electrical, clocks and antenna groups passed
     - +0.140
     - 0
     - +0.099
     - n/a
     - not read
     - not read
     - ``r46_r47_closure.rst``
   * - r47f top
     - 27621cb and de1ad22 (preview)
     - top
     - the top from synthesis to GDS with four ECO rounds on r47f's partition views, in a working build; the fourth round crashed in OpenROAD twice, so the third round's layout stands; sign-off's parasitics, slack, electrical, clocks and antenna groups passed; ``make flat-timing`` passes (insertion 4.685 ns, skew 0.586 ns at slow)
     - +0.140, +0.139
     - 0, 0
     - +0.099, +0.089
     - not read
     - not read
     - not read
     - ``r46_r47_closure.rst``
   * - R48
     - e3f7307
     - both
     - the closure run: one make signoff SIGNOFF_FLAGS=--record on a clean checkout, both levels from synthesis to GDS with their ECO rounds (the partition's clock round moved ``reset_n`` toward its loads to the port band's edge; the top's fourth round crashed in OpenROAD twice, so its third round's layout stands), whole sign-off: partition SIGNOFF PASS, top SIGNOFF PASS; signoff run --release passes at both levels; flat timing (insertion 4.685 ns, skew 0.586 ns at slow), flat budgets, scan shift, layout checks, strict antenna deck, four-state check and hand-off read-back pass (flat budgets, layout and four-state checks ran on the run's results after make signoff was stopped); the release run of release 1.0
     - +0.140, +0.139
     - 0, 0
     - +0.099, +0.089
     - 346, 18 (cleared by the detailed routers)
     - 0, 0 (main rules)
     - 644,589, 496,271
     - ``r48_release.rst``
   * - R48 views
     - 7e6972e
     - both
     - the timing views of both levels made again on R48's layouts, on sign-off's extraction of each corner and held to each level's own timing with OCV (every port arc at slow, typical and fast within 0.2 ps optimistic and 0.0 ps pessimistic), hand-off SDC files that read alone (slacks as sign-off's to 0.1 ps); the whole sign-off of R48's top on the new partition models ends SIGNOFF FAIL on electrical alone, three spine bank registers driving 303.0 to 314.1 fF at slow (at most 300)
     - +0.140, +0.139
     - 0, 0
     - +0.099, +0.089
     - not read
     - not read
     - 644,589, 496,271
     - ``r48_views.rst``
   * - r48c
     - 8e68278 (trial)
     - top
     - the top's fourth ECO round again on R48's third-round layout, in a copy of R48's build, with the global router's incremental route started before the repairs: ran through to GDS (13 cells changed, 27 nets routed again); sign-off's timing and layout groups: setup fails on ``eq_tone[7]`` to ``u_input.eq_ready``, behind a hold cell that the repair had judged on the global route's estimate (stopped during drc)
     - -0.553
     - -0.553
     - +0.101
     - not read
     - not read
     - not read
     - ``r48c_r48e_eco_round4.rst``
   * - r48d
     - 7dcdb41 (trial)
     - top
     - as r48c, with the repairs on placement estimates: ran through to GDS (10 cells sized, 23 nets routed again); sign-off's timing, layout and decks groups pass (17 groups), with drc and lvs
     - +0.262
     - 0
     - +0.089
     - not read
     - 0 (main rules)
     - 496,358
     - ``r48c_r48e_eco_round4.rst``
   * - r48e
     - 7dcdb41 (trial)
     - top
     - as r48d, with the ECO's own sizing in place of the setup repair (``ECO_OWN_SIZING=1``, the fallback's second try): 142 cells sized up, ran through to GDS past the detailed route pass where R48's second try had stopped (116 cells changed, 208 nets routed again); sign-off's timing groups pass
     - +0.399
     - 0
     - +0.100
     - not read
     - not read
     - not read
     - ``r48c_r48e_eco_round4.rst``
   * - eco4l
     - 59561de (trial)
     - partition
     - one ECO round on R48's partition layout with both revisions' scenes; the legalizer shifted unchanged cells above the port band by up to 86 um; sign-off's parasitics, slack, electrical, clocks and antenna groups: slack failed; -1.766 ns under 0.1.4 (level check)
     - -1.492
     - -6.382
     - +0.110
     - n/a
     - not read
     - not read
     - ``r48_liberty_014.rst``
   * - eco4m
     - 6e38840 (trial)
     - partition
     - as eco4l, with unchanged cells locked and 10 resized cells given back their old size and place; slack failed at ``clean_data[12]``; -1.101 ns under 0.1.4 (level check)
     - -0.831
     - -7.016
     - +0.110
     - n/a
     - not read
     - not read
     - ``r48_liberty_014.rst``
   * - eco4n
     - 6e38840 with ``ECO_LONG_WIRES`` = 0 (trial)
     - partition
     - as eco4m without the long-wire step; the setup repair crashed in OpenROAD and the round ran again with the ECO's own sizing; slack, electrical (310.3 fF) and clocks (176 ps at typical) failed; -0.480 ns under 0.1.4 (level check)
     - -0.203
     - -0.473
     - +0.110
     - n/a
     - not read
     - not read
     - ``r48_liberty_014.rst``
   * - eco3l
     - 6e38840 (trial)
     - top
     - the top's third ECO round again from R48's eco2 with both revisions' scenes, on R48's partition views; sign-off's parasitics, slack, electrical, clocks and antenna groups passed; +0.023 ns and hold +0.060 ns under 0.1.4 (level check); flat top +0.092 and +0.022 ns
     - +0.093
     - 0
     - +0.109
     - n/a
     - not read
     - not read
     - ``r48_liberty_014.rst``
   * - eco4b
     - 8b4bbcf with a trial step, not kept
     - partition
     - one ECO round on R48's partition layout with both revisions' scenes and a buffer after each gate at its largest size driving over 80 fF on a failing path (3 buffers); the legalizer set the buffer apart from the gate, and the two took 0.68 ns where the gate alone took 0.64 ns; -0.839 ns under 0.1.4 (level check); capacitance 302.2 fF (limit 300)
     - -0.557
     - -2.548
     - +0.110
     - n/a
     - not read
     - not read
     - ``r48_liberty_014.rst``
   * - r48p
     - 8b4bbcf (trial)
     - partition
     - the three ECO rounds again from R48's base layout with both revisions' scenes and eco4m's legalisation, which gave a nand2 and a mux2 back their smaller size and a clock pad its buf_1; slack, electrical (306.8 fF) and clocks (263 ps at port[0]) failed
     - -0.894
     - -2.696
     - +0.109
     - n/a
     - not read
     - not read
     - ``r48_liberty_014.rst``
   * - r48q
     - 8b4bbcf with R48's legalisation (trial)
     - partition
     - the three ECO rounds again from R48's base layout with both revisions' scenes and R48's legalisation; slack failed at clean_data[12], whose last gate drove 169.2 fF; -1.26 ns under 0.1.4 (level check)
     - -0.987
     - -8.915
     - +0.109
     - n/a
     - not read
     - not read
     - ``r48_liberty_014.rst``
   * - r48r
     - 8b4bbcf with R48's legalisation and the scenes of 0.1.3 alone (trial)
     - partition
     - the three ECO rounds again from R48's base layout with the scenes of 0.1.3 alone: every round's readings and sign-off's parasitics, slack, electrical and clocks groups as R48's; -0.150 ns under 0.1.4 (level check)
     - +0.140
     - 0
     - +0.099
     - n/a
     - not read
     - not read
     - ``r48_liberty_014.rst``
   * - eco3v
     - b2b7d9f (trial)
     - top
     - the top's third ECO round again from R48's eco2 with both revisions' scenes, on the release 1.1 partition views of trial r48r's partition; electrical failed on hold8155/X at 300.8 fF (limit 300), a hold buffer of R48's earlier rounds at a partition input; -0.002 ns under 0.1.4 (level check)
     - +0.068
     - 0
     - +0.111
     - n/a
     - not read
     - not read
     - ``r48_liberty_014.rst``
   * - R49
     - 7ebf33a
     - both
     - the release run of release 1.1: one make signoff SIGNOFF_FLAGS=--record on a clean checkout with the locked limits beside it, 3 h 22 min; the partition's layout is R48's again; the top built on the release 1.1 partition views with ECO rounds against both standard-cell revisions, all four rounds ran through; partition SIGNOFF PASS, top SIGNOFF PASS, lock compared at both; signoff run --release passes at both levels; hand-off, pin antennas, read-back (every port arc at most 0.2 ps optimistic, 0.0 ps pessimistic) and its self-test, flat timing (insertion 4.769 ns, skew 0.683 ns at slow), flat budgets, scan shift, layout checks, strict antenna deck and four-state check pass; make timing-lib014 fails on the partition's -0.150 ns under 0.1.4 (signoff/pending), the top meets 0.1.4 alone (+0.211 ns) and flat (+0.210 ns)
     - +0.140, +0.393
     - 0, 0
     - +0.099, +0.104
     - 346, 15 (cleared by the detailed routers)
     - 0, 0 (main rules)
     - 644,589, 496,313
     - ``r49_release.rst``
   * - fp01
     - 9d61aef with the full-width pin group and band (trial)
     - partition
     - placement: detailed placement stopped (DPL-0036, 67 cells under the SRAM column without rows); pins by the rule, 29 of 32 clean_data pins at the west end
     - n/a
     - n/a
     - n/a
     - n/a
     - not read
     - not read
     - ``fp01_fp03_port_band.rst``
   * - fp02
     - fp01 with an open corridor over the band's west half and the cleaned outputs on the east half (trial)
     - partition
     - pin placement by the rule (3_2_place_iop), frozen into pin_assignment.tcl at 8f8d542
     - n/a
     - n/a
     - n/a
     - n/a
     - not read
     - not read
     - ``fp01_fp03_port_band.rst``
   * - fp03
     - 8f8d542 (trial)
     - both
     - partition to global route on fp02's frozen pins: no overflow (R49 346), clean_data D nets 84 um of routed wire on average (R49 233), 1,193 clock pads (R49 255); the top on fp03's clock tree views to global route with MAX_PLACE_STEP_COEF=1.0 (the stock value diverged, GPL-0307): 12,097 tracks over, through the strip over the bit loading SRAM; reverted at da5d4c6
     - +0.12, -3.84 (flow, partition after and top before the route's repair)
     - n/a
     - -0.02, -0.06
     - 0, 12097
     - not read
     - not read
     - ``fp01_fp03_port_band.rst``
   * - bd01
     - f51ffe2 with the band's region and rows over the core's width (trial, not kept)
     - partition
     - synthesis to global route of the release 1.2 RTL on R49's frozen pins, 27 min: 692 of the band's 696 cells stay east of the centre line, 181 tracks over, all in the band's tiles above the pins (the new RTL on R49's floorplan 315); 3,913 clock pads at 2.551 to 2.801 ns (R49 255) behind one misplaced tree buffer
     - -0.16 (flow, after the route's repair)
     - n/a
     - -0.31
     - 181
     - not read
     - not read
     - ``bd_port_band_rows.rst``
   * - sk1
     - fbd83e8
     - top
     - trial: the top rebuilt from R49's placement on R49's partition, from the clock tree through its four ECO rounds (4 threads, 54 + 55 min), with the partition latency derated and the first round padding the top's groups as well as the partition pins; flat skew at slow 0.590 ns (0.1.3) and 0.602 ns (0.1.4) against R49's 0.683 and 0.694, insertion 4.706 and 4.745 ns, hold at out_data[99] +0.116 and +0.119 ns; sign-off's timing group alone passes
     - +0.345
     - 0
     - +0.116
     - 16
     - not run
     - not read
     - ``sk_flat_skew.rst``
   * - fl1
     - c34c6da
     - partition
     - trial on R49's RTL and floorplan, global route: the flow from placement to global route repairs against slow_lib014 beside slow and fast; the tree's setup repair strung 83 chained buffers and stopped at -0.305 ns; not routed
     - -0.379 (-0.619 under 0.1.4)
     - not read
     - +0.050
     - 327
     - not read
     - 638,325
     - ``fl_repair_014.rst``
   * - fl2
     - 90620cc
     - partition
     - trial on R49's RTL and floorplan, final layout after the three ECO rounds: fl1 with the tree's buffer chains removed; +0.270 / +0.213 ns after the tree under 0.1.3 / 0.1.4 (R49 +0.120 / -0.214), lost at routing in the port band (clean_data[2]); level check -1.035 ns under 0.1.4; not signed off
     - -0.776 (level check)
     - -3.474
     - +0.101
     - 343 (cleared by the detailed router)
     - 0
     - 646,456
     - ``fl_repair_014.rst``
   * - rtl12
     - 13c362e
     - partition
     - trial of the release 1.2 RTL on the release 1.1 flow, global route: -0.64 / -0.88 ns under 0.1.3 / 0.1.4 after the tree behind a chain of about 44 repair buffers; the route's repair ended at the normaliser's write registers; not routed
     - -1.09
     - not read
     - -0.39
     - not read
     - not run
     - not read
     - ``int_release12_trials.rst``
   * - int1
     - d3d2af1
     - partition
     - trial of the release 1.2 RTL with the third corner and the chain removal, first ECO round: placement -0.041 / -0.224 ns, tree +0.294 / +0.242 ns under 0.1.3 / 0.1.4, global route's repair -0.914 / -1.056 ns on a write register of ``matrix_fields`` (input net routed 1,807 um), base route -1.10 ns; later rounds lost with the machine
     - -0.37
     - -3.34 (base route)
     - +0.10
     - 274
     - not read
     - not read
     - ``int_release12_trials.rst``
   * - int2
     - 3e97979
     - partition
     - trial: int1 with the SRAM write registers moved to their drivers (98 moved), global route: placement +0.169 / -0.046 ns, tree +0.298 / +0.236 ns; the route's repair had passed -0.398 ns when the machine was replaced; not routed
     - -0.398 (in repair)
     - not read
     - not read
     - not read
     - not run
     - not read
     - ``int_release12_trials.rst``
   * - R50
     - 3e97979
     - partition
     - release candidate (``make signoff SIGNOFF_FLAGS=--record``), stopped in the partition's detailed route: 408 violations after 11 passes behind 2,135 tracks of global-route overflow over the SRAM column, from the moved write registers' ties; clock tree +0.204 ns, global route's repair -0.290 ns
     - -0.290 (global route)
     - not read
     - +0.008 (global route)
     - 2,135
     - 408 (not converged)
     - not read
     - ``r50_r51_tie_overflow.rst``
   * - R51
     - da93c6d
     - partition
     - release candidate as R50 with ``REPAIR_BOTH_REVISIONS`` = 1, stopped in the detailed route: 429 violations after 14 passes behind 1,961 tracks of overflow; tree +0.298 / +0.236 ns, global route's repair +0.036 / -0.279 ns under 0.1.3 / 0.1.4
     - +0.036 (global route)
     - not read
     - +0.052 (global route)
     - 1,961
     - 429 (not converged)
     - not read
     - ``r50_r51_tie_overflow.rst``
   * - R52
     - faa56d7, 2ffd02a
     - both
     - release candidate stopped after 106 min in the partition's clock round (DRT-0222 on a clock pad left without a load), resumed on 2ffd02a as a trial with the base layout and first two rounds kept: partition ``SIGNOFF PASS``, under 0.1.4 alone setup +0.038 ns and hold +0.014 ns; the top's figures in the record as far as they came
     - +0.133 (partition sign-off)
     - 0
     - +0.043
     - 349 (partition)
     - 0
     - 639,680 (partition)
     - ``r52_trial.rst``
   * - R53
     - 70da677
     - partition
     - first layout of the three function mends (``make signoff SIGNOFF_FLAGS=--record``), stopped in the partition's detailed route: the global route's repair stuck at -0.736 / -0.976 ns (0.1.3 / 0.1.4) on the step adder's slot select, 761 tracks over
     - -0.736 (global route)
     - -24.3 (repair table)
     - +0.050 (global route)
     - 761
     - not run
     - not read
     - ``r53_step_field.rst``
   * - sf
     - ee044fd
     - partition
     - trial to global route with the step field and sign registered a cycle ahead: +0.006 / -0.211 ns after the repair, 302 tracks over
     - +0.006 (global route)
     - not read
     - -0.017 (global route)
     - 302
     - not run
     - not read
     - ``r53_step_field.rst``
   * - R54
     - ee044fd
     - both
     - first whole run of the three function mends and the step field register (``make signoff SIGNOFF_FLAGS=--record``): partition ``SIGNOFF FAIL`` on one capacitance pin (323.1 fF against 300) that its last round, the clock round, had rerouted; top ``SIGNOFF FAIL`` on ``levels`` alone; ``make handoff-readback`` fails on the top's ``eq_ready`` slew, ``make timing-lib014`` on the partition's -0.020 ns under 0.1.4
     - +0.204 / +0.458
     - 0 / 0
     - +0.033 / +0.116
     - 302 (partition)
     - 0 / 0
     - 643,960 / 510,330
     - ``r54_function_mends.rst``
   * - lr
     - 5d09cfe
     - partition
     - trial: a plain ECO round after the partition's clock round, on a copy of R54's partition: every sign-off check passes but ``record`` (a run without ``--record``), ``electrical`` 19 of 19
     - +0.218
     - 0
     - +0.034
     - n/a
     - 0
     - 644,810
     - ``r54_function_mends.rst``
   * - R55
     - c73052c
     - both
     - first whole run of every function mend with the ``b`` = 1 and 3 sets (``make signoff SIGNOFF_FLAGS=--record``): both levels ``SIGNOFF PASS`` and their release bars pass; ``make flat-timing`` fails on skew (0.774 ns against 0.7), ``make handoff-readback`` on the top model's output slews, ``make timing-lib014`` on the partition's hold alone (-0.024 ns)
     - +0.294 / +0.302
     - 0 / 0
     - +0.008 / +0.115
     - 379 (partition)
     - 0 / 0
     - 642,700 / 518,280
     - ``r55_small_sets.rst``
   * - R56
     - 1d58c1c
     - both
     - R55 resumed before the partition's clock round with the clock outliers step and the output slew shift (``make signoff SIGNOFF_FLAGS=--record``): both levels ``SIGNOFF PASS`` and their release bars pass; flat skew 0.564 ns, read-back passes; ``make timing-lib014`` fails on the partition's hold alone (-0.016 ns at ``scan_in[0]``)
     - +0.278 / +0.350
     - 0 / 0
     - +0.015 / +0.111
     - 379 (partition, R55's)
     - 0 / 0
     - 642,830 / 521,370
     - ``r56_clock_outliers.rst``
