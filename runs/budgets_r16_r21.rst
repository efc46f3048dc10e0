Port budgets, revision from flat timing
=======================================

The partition's port budgets count from the mean clock arrival at its
registers (``at_mean_arrival clk``). We measured what each budget stands for
in flat timing of the final layouts, the partition of run R16 placed four
times under the top of run R21, with the SPEF of both levels
(``make flat-budgets``). The budgets below are the one revision that follows
from that run.

Measurement
-----------

Every figure is taken in the copy's own session against the mean clock
arrival of that copy's flops, which is what the partition's SDC counts from.

- An input's figure is its latest (max) or earliest (min) arrival at the
  copy's own loads on the port net, less the mean. The budget must be at
  least the max figure and at most the min figure.
- An output's figure comes from the worst path through the port. With the
  required time r at the copy's driver on that path, it is period + mean - r
  for max and mean - r for min. The budget must be at least the max figure
  and at most the min figure. The required time holds the clock uncertainty
  (0.26 ns setup, 0.05 ns hold), which the partition's own check applies
  again, so output figures are pessimistic by that much.

Max figures are read at slow, min figures at slow and fast. Ports held
constant (``port_id``, ``cfg_lambda[15:11]`` and ``scan_en``) and the unread
``bc_symbol`` have no figure.

Measured figures
----------------

Worst copy of each group in ``func``, runs R16 (partition) and R21 (top):

====================  =====  ======  ========  =======  ===========================
group                 bound  corner  figure    copy     port
====================  =====  ======  ========  =======  ===========================
broadcast in          max    slow    2.177 ns  u_port3  ``rst_n``
broadcast in          min    slow    -0.041    u_port1  ``bc_ref[7]``
broadcast in          min    fast    -0.054    u_port1  ``bc_ref[7]``
cleaned out           max    slow    2.352     u_port0  ``init_busy``
cleaned out           min    slow    -0.151    u_port3  ``clean_data[9]``
cleaned out           min    fast    -0.024    u_port3  ``clean_data[9]``
scan in               max    slow    5.158     u_port3  ``scan_in[0]``
scan in               min    slow    -0.244    u_port1  ``scan_in[2]``
scan in               min    fast    -0.139    u_port1  ``scan_in[2]``
scan out              max    slow    4.989     u_port1  ``scan_out[0]``
scan out              min    slow    0.016     u_port3  ``scan_out[2]``
scan out              min    fast    0.021     u_port3  ``scan_out[2]``
====================  =====  ======  ========  =======  ===========================

By copy, at slow:

====================  ==========  ==========  ==========  ==========
figure                u_port0     u_port1     u_port2     u_port3
====================  ==========  ==========  ==========  ==========
mean clock arrival    5.422 ns    5.447 ns    5.324 ns    4.704 ns
spine bank offset     -0.099      -0.097      -0.041      +0.373
top offset            -0.146      -0.171      -0.048      +0.572
broadcast in, max     1.535       1.878       1.727       2.177
broadcast in, min     -0.026      -0.041      -0.014      0.445
cleaned out, max      2.352       1.434       1.274       1.787
cleaned out, min      0.241       0.402       0.161       -0.151
scan in, max          4.471       4.422       4.588       5.158
scan out, max         4.983       4.989       4.769       4.244
====================  ==========  ==========  ==========  ==========

The spine bank offset is the mean clock arrival of the spine register bank
under the copy less the copy's own mean, and the top offset the same for all
of the top's flops. At fast the bank offsets are -0.058, -0.041, -0.027 and
+0.093 ns, and the top offsets -0.074, -0.086, -0.019 and +0.185 ns.
With the offset removed, the min figures and the scan figures of the four
copies agree within about 0.1 ns, so their spread is the top's clock tree.
The max figures of the broadcast and cleaned groups still differ by up to
0.9 ns, because their worst ports take a different path through the top in
each copy.

The figures against the current budgets:

- No broadcast or scan input meets its min budget of 0.1 ns (0.0 in
  ``shift``). The spine register launches on its early clock, and the 5%
  derate puts that 0.31 ns before the midpoint at slow and 0.15 ns at fast.
  The derivation of the 0.1 ns (0.2 ns clock to output less 0.1 ns of skew)
  left that out.
- ``rst_n`` is the latest broadcast input. The spine's ``port_reset_n``
  register drives it through one fanout buffer of 0.82 to 0.88 ns at slow. The other
  broadcast inputs reach 1.69 ns at most (``cfg_lambda[0]`` in u_port3).
- ``init_busy`` and ``clean_valid`` take 1.34 and 1.57 ns after the pin at
  slow in u_port0, mostly in one gate of the top each, before their spine
  registers. ``clean_data`` reaches 0.99 ns at most.
- The scan ports are wired straight to the top's scan ports, whose own
  budgets in ``func`` are 3.5 ns in and 4.3 ns out from the top's mean. With
  the top offset removed, every copy reads 4.59 to 4.64 ns on ``scan_in``,
  that is the top's 3.5 ns and 1.1 ns of input buffer and spine wire. A
  partition budget of 2.0 ns can't describe these ports.
- In ``shift`` the min figures equal those of ``func``. The max figures
  reach 17.658 ns against 18.0 on ``scan_in`` and 20.689 ns against 22.0 on
  ``scan_out``.

Clock rework allowance
----------------------

The top's clock tree will be built again. Its branches to the four
partitions differ by up to 0.6 ns today (u_port3's pin is early), and the
flat insertion delay of 6.456 ns misses its limit of 5.1 ns, so every
partition pin will move. The rebuilt tree balances the four pins within
0.1 ns and hangs the top's flops at the partitions' mean latency. We
therefore assume that after the rework every offset above lies within the
0.30 ns of skew between spine and partition registers that the original
derivation allows at slow, and within 0.15 ns at fast, where every latency is
about 0.47 times the slow one.

Each new budget covers two cases: the worst copy as measured, and the worst
copy with its offset replaced by the adverse end of that range (the rework
case). Each budget keeps at least 0.1 ns over both.

Revised budgets
---------------

================  =====  ======  ======  ======================================
group             bound  old     new     reason
================  =====  ======  ======  ======================================
broadcast in      max    2.0 ns  2.5 ns  Measured 2.177 ns (u_port3,
                                         ``rst_n``), which the old budget
                                         missed by 0.18 ns. The rework case is
                                         2.28 ns (u_port1). 2.5 ns keeps 0.32
                                         and 0.22 ns over them.
broadcast in      min    0.1     -0.4    Measured -0.054 ns at fast and
                                         -0.041 at slow (u_port1), from the
                                         early launch clock. The rework case
                                         is -0.27 ns at slow. -0.4 ns keeps
                                         0.35 and 0.13 ns.
cleaned out       max    2.0     2.7     Measured 2.352 ns (u_port0,
                                         ``init_busy``), 0.35 ns over the old
                                         budget. The rework case is 2.55 ns.
                                         2.7 ns keeps 0.35 and 0.15 ns, and
                                         the figure still holds 0.26 ns of
                                         uncertainty that the partition counts
                                         again.
cleaned out       min    0.0     -0.3    Measured -0.151 ns at slow (u_port3,
                                         its clock 0.37 ns ahead of its bank).
                                         The rework case is -0.18 ns at slow.
                                         -0.3 ns keeps 0.15 and 0.12 ns.
scan in           max    2.0     5.3     The top's 3.5 ns plus 1.1 ns of
                                         buffer and wire, measured 5.158 ns in
                                         u_port3 with its 0.57 ns top offset.
                                         The rework case is 4.94 ns. 5.3 ns
                                         keeps 0.14 and 0.36 ns, and more
                                         would cost the chain head in the
                                         partition its setup (below).
scan in           min    0.1     -0.5    Measured -0.244 ns at slow (u_port1).
                                         The rework case is -0.39 ns. -0.5 ns
                                         keeps 0.26 and 0.11 ns.
scan out          max    2.0     5.5     The top's 4.3 ns plus its output
                                         buffer and wire, measured 4.989 ns
                                         (u_port1). The rework case is
                                         5.14 ns. 5.5 ns keeps 0.51 and
                                         0.36 ns.
scan out          min    0.0     -0.1    Measured 0.016 ns at slow (u_port3).
                                         The rework case is 0.04 ns at fast.
                                         -0.1 ns keeps 0.12 and 0.14 ns.
================  =====  ======  ======  ======================================

In ``shift`` the four min budgets become those of ``func`` (-0.4, -0.3,
-0.5 and -0.1 ns, all from 0.0), for the same reasons, since hold does not
depend on the period. The max budgets of ``shift`` stay at 18.0 and 22.0 ns.
Their rework cases are 17.44 ns on ``scan_in`` and 20.84 ns on ``scan_out``,
so the 2 ns allowed for the spine wire still holds.

Sign-off's port entries for the partition (``input_ns`` and ``output_ns``)
ask that each -min be at most and each -max at least their figures. Every
revised budget meets the entries as they stand, and they can be moved to the
revised figures so that sign-off holds the SDC to them.

With the revised SDC in place of the current one, ``make flat-budgets``
passes on R16 and R21 in both modes.

Cost in the partition
---------------------

We timed the R16 partition alone with the current and the revised ``func``
SDC (OpenSTA, sign-off's SPEF, worst slack of the paths from or to each
group):

==================  =====  ========  ========  ========  ========
group               bound  slow old  slow new  fast old  fast new
==================  =====  ========  ========  ========  ========
broadcast in        max    4.09 ns   3.59 ns   5.53 ns   5.03 ns
broadcast in        min    0.13      -0.37     0.07      -0.43
cleaned out         max    3.64      2.94      5.49      4.79
cleaned out         min    0.52      0.22      0.15      -0.15
scan in             max    3.37      0.07      5.46      2.16
scan in             min    0.78      0.18      0.33      -0.27
scan out            max    5.25      1.75      6.01      2.51
scan out            min    0.53      0.43      0.16      0.06
==================  =====  ========  ========  ========  ========

The revised budgets leave the partition short of hold at 311 broadcast input
endpoints (worst -0.43 ns), 24 cleaned output paths (-0.15 ns) and 4 scan
chain heads (-0.27 ns) at fast, and at 3 input endpoints at slow. The
partition therefore needs one hold repair round on its port band. Setup
through the broadcast inputs keeps 3.59 ns at slow, which leaves room for
that delay. Note that the chain head behind ``scan_in[0]``
(``u_state_store.state_word[192]``) already carries 2.6 ns of hold buffers
and keeps only 0.07 ns of setup with 5.3 ns, so its repair must not add
delay there.

At the measured arrival the partition alone would read the broadcast
inputs' hold at about -0.08 ns at fast, where the flat run reads +0.13 ns.
We have not traced that difference and do not count it as margin.

Not checked
-----------

- The revised budgets have not been run through the partition's flow, its
  hold repair or sign-off. The figures above are for the R16 layout as it
  stands.
- The offsets after the clock rework are an assumption (0.30 ns at slow,
  0.15 ns at fast). ``make flat-budgets`` must be run again on the rebuilt
  top.
- Output figures read the required time at the copy's driver, and inputs the
  arrival at its loads, so each includes the wire between pin and cell
  inside the partition. The output driver's delay into the top's net load is
  not part of any figure.
- Only the ``func`` and ``shift`` modes of the current SDC files were read,
  at the slow and fast corners.

Liberty of these figures
------------------------

The figures above were read with the kit's own standard-cell Liberty
(revision 0.1.4). The flat run reads the flow platform's copy (revision
0.1.3) since, which the flow and sign-off read. On runs R26 and R30 the
change moved the worst figure of each group and bound by at most 0.06 ns,
and every figure stayed inside the revised budgets
(``runs/excerpts/budgets_r26_r30.txt``).
