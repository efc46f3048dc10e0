Run table
=========

One row per run that decided something. Slack is at the slow corner with 5%
OCV and 0.26 ns setup uncertainty unless the record says otherwise. Cell area
is standard cells only, without the SRAMs.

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
