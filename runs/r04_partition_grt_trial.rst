R04 partition global route, first trial
=======================================

Global routing of the partition was started on the clock-tree database of run
R03 (ORFS ``do-5_1_grt``, 8 threads, commit a8d126a) to see where routing
stands. It was stopped after about 15 minutes, in its second round of
congestion iterations, because the overflow was not falling. No detailed
routing was started.

The router's resource table::

   Layer     Direction    Resources     Resources    Reduction (%)
   Metal2     Vertical       480333        157984          67.11%
   Metal3     Horizontal     575004        275044          52.17%
   Metal4     Vertical       483817        389412          19.51%
   Metal5     Horizontal     567566        466100          17.88%

Overflow in the congestion reports that the router wrote every five
iterations:

==================  ============  ===============  ==========  ============
report              overflowed    total overflow   vertical    horizontal
                    tiles                          tiles       tiles
==================  ============  ===============  ==========  ============
iteration 5         1,696         1,874            1,634       62
iteration 15        1,432         1,506            1,183       249
iteration 25        2,799         8,504            2,399       400
==================  ============  ===============  ==========  ============

The report of iteration 25 belongs to the second round of iterations.

Diagnosis, from the reports of iteration 15 binned in 200 um tiles:

- The vertical overflow lies at y = 600 to 1,000 um over the whole width of
  the SRAM column (x = 0 to 800 um). That is the strip just south of the
  column, where the datapath's cells crowd (see ``placement_port_canceller.png``)
  and the state words of the four SRAMs turn south to the update engine.
- The horizontal overflow lies at the column's east edge (x = 600 to 800 um),
  where the read and write words leave the pin channels eastwards. The nets
  named there are ``state_word``, ``rdata`` and ``wdata`` bits.
- Metal2 has lost two thirds of its tracks to the flow's layer adjustment.

Fixes to weigh at the next global route, each to be judged there: a lower
placement density in the strip under the column (soft blockages or padding),
wider pin channels than the plan's 100 um, and a smaller adjustment on
Metal2 and Metal4. The clock tree of R03 also has to be replaced first.
