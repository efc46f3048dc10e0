R03 partition clock tree, first trial
=====================================

The partition of run R02 was taken through the flow's clock tree step with
the committed settings (``make cts-port_canceller FLOW_THREADS=3``, commit
549041d): the stock tree builder with clusters of 8 sinks and a buffer every
100 um, then the project's post-tree hook, which reads the SDC again and
repairs setup and hold. This run was made to see where the stock tree stands
against the plan's budgets; the tree of the plan is not built yet.

The flow's own report (``4_cts_final.rpt``)::

   2.51 source latency tone_age[4]$_SDFF_PN0_/CLK ^
  -1.26 target latency u_state_store.u_capture_gate.u_cell/CLK ^
   1.51 setup skew
   wns max -0.52
   tns max -21.88
   hold violation count 1541

and the repair's lines::

   [INFO RSZ-0094] Found 145 endpoints with setup violations.
   [INFO RSZ-0046] Found 409 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 120 hold buffers.

==========================  ==============  ========
figure                      partition       budget
==========================  ==============  ========
largest insertion delay     2.51 ns         1.8 ns
skew (flow's report)        1.51 ns         0.7 ns (whole design)
WNS setup after repair      -0.52 ns        0
hold violations left        1,541
==========================  ==============  ========

Diagnosis, from the report only: the stock tree misses the partition's
insertion budget by 0.7 ns, and the gated branches (state capture, broadcast
bank, update registers) sit far from the free ones, which is the skew the
report shows. The repair found 409 hold endpoints while the final report
counts 1,541; why the two differ was not traced. The next run needs a planned tree (root in the pin group, balanced
gated branches, SRAM capture registers no later than the SRAM clock) and hold
repair at both corners, before routing is judged. Nothing was routed.
