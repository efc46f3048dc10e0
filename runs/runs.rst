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
