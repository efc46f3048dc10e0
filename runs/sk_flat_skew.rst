Flat clock skew of R49 and trial sk1
====================================

Release run R49 read 0.683 ns of flat clock skew at slow under the
standard-cell Liberty 0.1.3 and 0.694 ns under 0.1.4, against R48's 0.586
ns and the specification's 0.7 ns. The partition's layout is the same in
both runs, so the change lies in the top. This record finds the cause in
the two runs' flat timing inputs and tests the fix on trial sk1, the top
rebuilt from R49's placement.

Cause
-----

The skew is the spread of the sinks' late arrivals (or of their early ones,
where that is larger). In R49
the latest sink is inside u_port2 and the earliest is a register of the
top's group 3 (``make flat-timing``, ``runs/excerpts/r49_flat_timing.txt``)::

  func   slow    all      16022  17     4.769      3.697     0.683  u_port2/u_update.u_normaliser.matrix_fields[128]$_DFF_P_/CLK  g_spine[3].u_bank.bc_sample[22]$_DFF_P_/CLK

The late arrival of ``bc_sample[22]`` is 4.086 ns. In R48 the earliest sink
was inside u_port1 (4.099 ns late) and the top's earliest stood at 4.180
ns. We timed both runs' flat inputs again in sessions of
``scripts/flat/load.tcl`` at slow under 0.1.3 and read the mean late
arrival of each partition's registers and of each of the top's four
groups (the registers below ``clock_group_N_delay_1``), and the arrival at
each partition's clock port buffer:

=================================  ==============  ==============
mean late arrival at slow (ns)     R48             R49
=================================  ==============  ==============
u_port0 pin / registers            2.562 / 4.369   2.641 / 4.445
u_port2 pin / registers            2.618 / 4.412   2.703 / 4.496
top group 0 (west)                 4.450           4.470
top group 1                        4.436           4.450
top group 2                        4.233           4.248
top group 3 (east)                 4.305           4.146
all top registers                  4.364           4.322
=================================  ==============  ==============

Two things moved the top's registers away from the partitions' window, and
a third moved every sink later.

- The partition's mean latency in its view fell from 1.801 ns (R48's
  ``clock_latency.mk``) to 1.729 ns (R49's). The release 1.1 views time it
  without the SDC's derates, while flat timing reads the partition's mean
  1.804 ns after its pin in R49 (1.807 in R48). The top's tree aimed its
  registers at the pin plus the view's latency, 0.07 ns earlier than in R48
  (``4_1_cts.log``)::

    R48  [INFO FLW-0982] Balanced: mean arrivals 4.007 to 4.107 ns, 1035 pad buffers.
    R49  [INFO FLW-0982] Balanced: mean arrivals 3.936 to 4.036 ns, 966 pad buffers.

- The top's first ECO round pads the partition clock pins that the routed
  trunk reaches early, and in both runs it padded u_port2 and u_port3 twice
  (``eco1/6_0_eco.log`` of R49)::

    [INFO FLW-0964] u_port2/clk: 2.488 ns against the latest 2.660, 2 pads.
    [INFO FLW-0964] u_port3/clk: 2.445 ns against the latest 2.660, 2 pads.

  The top's groups 2 and 3 hang from the same east leaves and were left
  early by those 0.2 ns: 0.25 and 0.30 ns before their partitions in R49.
- The routed trunk differs between the runs. Its second spine stage was
  routed with 1,037 ohm against R48's 758 ohm, and the ECO rounds'
  new wires beside the first stage (the trunk has no spacing rule) raised
  its capacitance from 0.160 to 0.191 pF (R48: 0.136 to 0.144 pF), so every
  sink behind the middle of the spine came about 0.08 ns later than in R48.
  This moved the partitions and the top alike and only raised the
  insertion from 4.685 to 4.769 ns. The ECO rounds changed nothing else on
  the clock: no clock cell was sized or added apart from the four pin pads.

The top's earliest sinks fall 0.07 ns (latency) and, in group 3, another
0.16 ns (a shorter group subtree than R48's against the same estimate)
before R48's, which took the skew from 0.586 to 0.683 ns. The same offset
is why ``out_data[99]`` has only 0.010 ns of hold at fast: its register is
in group 3, whose clock at fast arrives 0.196 ns before that of the
reference register at the flat mean arrival (``g_spine[0].u_bank.clean_data[22]``,
1.736 against 1.932 ns), and its own path to the port is a clock to output
and one buffer (0.256 ns), against 0.05 ns of hold uncertainty. In R48 that
gap was 0.114 ns and the hold +0.097 ns. The top's own sign-off reads
+0.104 ns there, because it counts the mean over the top's registers only.

Fix
---

- ``flow/common/clock_balance.tcl`` scales the view's latency by
  ``PARTITION_CLOCK_DERATE`` (1.05 in the top's ``config.mk``, the SDC's
  late derate), so the tree aims at 1.815 ns after the pin.
- ``flow/straiten_nc/partition_clock_pins.tcl``, in the top's first ECO
  round, balances every branch of the trunk leaves on sign-off's extraction
  of the routed layout: each partition at its pin arrival plus the derated
  latency, and each top group at its registers' mean. The latest partition
  sets the target, raised by a top group that is later than it by over half
  a pad. Each branch over half a pad early gets that many pads of drive 16
  (0.10 ns each) between its leaf and its partition pin or its group's first
  delay buffer.

The step finds the groups by tracing each register's clock path to
``clock_group_N_delay_1`` and reads every arrival from the extraction, so it
does not depend on where the partition pins or the trunk stand. It assumes
that the top's registers hang from the trunk leaves through those delay
buffers (``clock_trunk.tcl``), that the four partitions have one tree whose
mean latency from the pin is the view's, timed without derates, and that a
pad of drive 16 beside a leaf takes about 0.10 ns at slow (0.108 to 0.110 ns
in R49's flat timing).

Trial sk1
---------

Trial sk1 is the top rebuilt from R49's placement (``3_place.odb`` of R49's
base variant) on commit fbd83e8 with 4 threads, on R49's partition results,
views and sign-off extraction copied into its own ``build/``: ``make
finish-straiten_nc`` from the clock tree (23:53 to 00:47 UTC on 2026-12-28,
54 minutes), ``make eco-straiten_nc`` (four rounds, none crashed, 00:47 to
01:43), ``signoff run signoff/straiten_nc.toml --only parasitics``, ``make
flat-timing`` and ``make timing-lib014``. The tree aimed the top's branches
at the derated latency (``4_1_cts.log``)::

  [INFO FLW-0973] Partition latency 1.815 ns (1.729 ns, derate 1.050).
  [INFO FLW-0982] Balanced: mean arrivals 4.038 to 4.137 ns, 863 pad buffers.

On the routed trunk the first ECO round read the west groups 0.12 ns after
the latest partition, so they raised the target, and padded every branch
to it (``eco1/6_0_eco.log``)::

  [INFO FLW-0964] u_port0/clk: 4.404 ns against the target 4.474, 1 pads.
  [INFO FLW-0964] u_port1/clk: 4.390 ns against the target 4.474, 1 pads.
  [INFO FLW-0964] u_port2/clk: 4.306 ns against the target 4.474, 2 pads.
  [INFO FLW-0964] u_port3/clk: 4.293 ns against the target 4.474, 2 pads.
  [INFO FLW-0964] clock_group_3: 4.403 ns against the target 4.474, 1 pads.
  [INFO FLW-0964] clock_group_0: 4.520 ns against the target 4.474, 0 pads.
  [INFO FLW-0964] clock_group_1: 4.524 ns against the target 4.474, 0 pads.
  [INFO FLW-0964] clock_group_2: 4.397 ns against the target 4.474, 1 pads.

In flat timing of the final layout the top's four groups stand at 4.394 to
4.434 ns mean late arrival and the partitions at 4.382 to 4.433 ns, and the
earliest sink is a partition register again (u_port1/tone[5], 4.116 ns
late). The remaining skew is the partition's own window (0.540 ns) and the
0.05 ns between u_port1's and u_port2's pins that whole pads leave. At
``out_data[99]`` the register's early clock at fast now stands 0.086 ns
before the reference register's late clock (1.818 against 1.904 ns), and
the hold is +0.116 ns.

==============================================  ==========  ==========  ==========
flat timing, Liberty 0.1.3 (0.1.4)              R48         R49         sk1
==============================================  ==========  ==========  ==========
insertion, slow (ns)                            4.685       4.769       4.706
                                                (4.723)     (4.809)     (4.745)
skew, slow (ns)                                 0.586       0.683       0.590
                                                (0.598)     (0.694)     (0.602)
insertion, fast (ns)                            2.288       2.336       2.293
                                                (2.317)     (2.366)     (2.323)
skew, fast (ns)                                 0.353       0.436       0.316
                                                (0.361)     (0.446)     (0.326)
hold at ``out_data[99]``, fast (ns)             +0.097      +0.010      +0.116
                                                (n/r)       (+0.009)    (+0.119)
top's worst hold, fast (ns)                     +0.046      +0.010      +0.081
                                                (+0.047)    (+0.009)    (+0.083)
top's worst setup, slow (ns)                    +0.139      +0.393      +0.345
                                                (-0.035)    (+0.210)    (+0.123)
==============================================  ==========  ==========  ==========

R48's and R49's rows are their records' excerpts (``r48_flat_timing.txt``,
``r48_timing_lib014.txt``, ``r49_flat_timing.txt``,
``r49_timing_lib014.txt``), except the hold at ``out_data[99]`` in R48,
which we read in a session of ``scripts/flat/load.tcl`` on R48's flat
inputs at fast under 0.1.3 (n/r: not read). Every partition context of sk1
reads R49's slacks, since the partition is R49's: +0.140 ns of setup at
slow under 0.1.3 and -0.150 ns under 0.1.4, which is why ``make
timing-lib014`` still fails (``signoff/pending``).

Not checked
-----------

- Sign-off ran on sk1 for its timing group alone (``signoff run
  signoff/straiten_nc.toml --only timing``): parasitics, electrical, slack,
  corners, constrained, exceptions, clocks and sdc pass, with +0.345 ns of
  setup and +0.116 ns of hold (``runs/excerpts/sk1_top_timing.txt``). Its
  function, layout, antenna, power, IR, DRC and LVS groups, the hand-off
  views, the strict antenna deck and ``make flat-budgets`` were not run on
  sk1.
- The pads add to the insertion whenever a top group raises the target: in
  sk1 the two west partition pins have one pad more than in R49, yet the
  insertion fell to 4.706 ns because this trunk routed faster than R49's.
  The margin to 5.1 ns is 0.39 ns at slow under 0.1.3 and 0.36 ns under
  0.1.4.
- The partition pins still differ by up to 0.05 ns after whole pads, which
  keeps the skew near R48's and not lower.
- ``PARTITION_CLOCK_DERATE`` must go back to 1.0 if the views' latency is
  ever written with the derates again.
- The trial started from R49's placement, so it does not show the tree on
  the partition pins that are moving along the south edge. The step reads
  the routed trunk whatever its shape, but a trunk whose leaves stand
  further apart may need more pads than the four or five of sk1 and R49.

Excerpts: ``runs/excerpts/sk1_flat_timing.txt``, ``sk1_timing_lib014.txt``,
``sk1_top_timing.txt`` and ``sk1_clock_steps.txt``.
