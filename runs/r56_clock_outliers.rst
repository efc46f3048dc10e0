R56: the partition's clock round with the clock outliers step
=============================================================

R56 is ``make signoff SIGNOFF_FLAGS=--record`` on commit 1d58c1c with the
locked limits beside it, 8 threads, the partition's sign-off 6, from 15:10
UTC on 2026-12-29. It ran in run R55's build folder and resumed from the
layout of the partition's second ECO round. Against R55's commit c73052c,
1d58c1c changes the clock round's script (the clock outliers step,
4b05798), the partition's configuration (``ECO_CLOCK_LATE``, which only
that step reads), the timing views (the output slew shift, 33b162b) and
documents. The partition's base layout and its first two rounds are
therefore what 1d58c1c builds; their stamps (``eco_inputs.md5``) were
written again for the new script and configuration, and every stage from
the clock round on ran anew: the partition's clock round and last round,
its views, its sign-off and release bars, the top's whole flow from
synthesis (the partition's abstract is one of its inputs), the top's ECO
rounds, sign-off and release bars, and the project's checks.

Partition
---------

The clock round read R55's second-round layout as R55 did (+0.294 ns of
setup at slow, +0.016 ns of hold at fast). Its useful skew step padded no
gate, no port register was late, and the clock outliers step, new in this
run, read the registers' mean at 1.827 ns on sign-off's extraction and:

- took out ``clock_pad_178009`` (0.136 ns) and ``clock_pad_168008``
  (0.134 ns) before ``u_lambda_terms.floor_value[0]`` and ``[1]``, from
  2.229 to 1.959 ns;
- took out ``clock_pad_1598151`` (0.113 ns) before
  ``u_update.active[52]``, from 2.124 to 2.011 ns;
- padded the SRAM ``memories[2]``, at 1.527 ns against its aim of 1.627 ns.

=============================================  =============================
step (partition)                               R56 (R55 in brackets)
=============================================  =============================
after round 2 (R55's), setup / hold            +0.294 / +0.016 ns (same)
after round 3 (the clock round)                +0.286 / +0.016 ns (+0.282 / +0.004)
sign-off, setup at slow                        +0.278 ns (+0.294)
sign-off, hold at fast                         +0.015 ns (+0.008)
=============================================  =============================

The partition's sign-off ends ``SIGNOFF PASS``, 29 passed, ``lock``
compared, and its release bars ``SIGNOFF PASS``, 30 passed, ``record``
among them. Figures: 48 cycles a tone, 16 cycles of latency, 642,830 um2 of
cells, 18.76 mW, 2.893 m of wire, setup +0.278 ns and hold +0.015 ns
(``runs/excerpts/r56_partition_signoff.txt``,
``runs/excerpts/r56_partition_release.txt``).

On sign-off's extraction of the partition alone at slow (an OpenSTA session
on its netlist and SPEF with the ``func`` SDC, as ``make level-timing``
loads them), the registers now stand at 1.604 to 2.084 ns, mean 1.848 ns,
and the SRAMs at 1.662 to 1.691 ns: 0.480 ns apart, against 0.700 ns in
R55. The latest are ``u_update.active[11]`` and ``[12]``, one balance pad
behind their gate, 0.236 ns after the mean, under the step's 0.25 ns.

Top
---

The top's flow ran from synthesis on R56's partition views. Its base
layout read -1.360 / -1.467 ns of setup (0.1.3 / 0.1.4) and -0.049 /
-0.096 ns of hold at fast, against R55's -0.709 / -0.877 ns; the rounds
closed it. Round 1 buffered two long output nets (``FLW-0991``).

=============================================  =============================
reading (top, 0.1.3 / 0.1.4)                   setup at slow; hold at fast
=============================================  =============================
base layout                                    -1.360 / -1.467 ns; -0.049 / -0.096 ns
after round 1                                  -0.190 / -0.421 ns; +0.015 / -0.031 ns
after round 2                                  +0.150 / -0.081 ns; +0.107 / +0.099 ns
after round 3                                  +0.248 / +0.010 ns; +0.107 / +0.101 ns
=============================================  =============================

The top's sign-off ends ``SIGNOFF PASS``, 30 passed, ``lock`` compared, and
its release bars ``SIGNOFF PASS``, 31 passed, ``levels`` (the partition's
release) and ``record`` among them. Figures: 22,008 synthesized cells,
521,370 um2 of the top's own cells, 90.10 mW, 3.647 m of wire, setup
+0.350 ns and hold +0.111 ns (``runs/excerpts/r56_top_signoff.txt``,
``runs/excerpts/r56_release.txt``). Both levels of R56 are signed off.
``make signoff`` ran 185.8 minutes from the partition's clock round.

The project's checks after sign-off, as printed:

==============================  ====================================================
check                           R56
==============================  ====================================================
``make pin-antennas``           pass
``make handoff-readback``       pass: every port arc of both levels at slow, typ
                                and fast at most 0.2 ps optimistic and 0.0 ps
                                pessimistic, every output slew within 0.0 ps of the
                                level's own, every hand-off SDC slack equal to
                                sign-off's (``runs/excerpts/r56_handoff_readback.txt``)
``make handoff-readback-selftest``  pass: the three planted faults are caught
``make flat-timing`` (0.1.3)    pass: setup +0.278 ns in every partition copy,
                                +0.350 ns at the top; hold +0.101 ns in the
                                copies and +0.059 ns at the top at fast;
                                insertion 4.844 ns and skew 0.564 ns at slow,
                                2.386 and 0.329 ns at fast
                                (``runs/excerpts/r56_flat_timing.txt``)
``make timing-lib014``          fail on the partition alone: hold -0.016 ns at
                                fast from ``scan_in[0]`` to
                                ``u_update.u_normaliser.matrix_fields[137]``
                                (``SCD``), setup +0.084 ns at slow; the top alone
                                +0.108 / +0.101 ns; flat, the copies +0.084 /
                                +0.077 ns and the top +0.108 / +0.060 ns, skew
                                0.566 ns (``runs/excerpts/r56_timing_lib014.txt``)
``make flat-budgets``           pass
``make check-layout``           pass, partition utilization 53.62%
``make fourstate``              pass
``make scan-shift``             pass, every chain of both levels
``make antenna-strict``         pass: 40 markers, none over 220 (worst 203.7)
==============================  ====================================================

The flat skew is now the partition's 0.480 ns plus the top's spread of the
four pins, and the latest sinks are ``u_update.active[12]`` at slow and
``active[52]`` at fast. The one miss is the hold of the partition's first
scan input under 0.1.4 alone. Its path runs from the pin into the first
scan flop's ``SCD`` with the partition's minimum input budget; the ECO's
hold repair reaches it at fast under 0.1.3 only to +0.016 ns and leaves
it without a delay cell, since its setup at slow, 0.93 ns, is under the
1.0 ns that a hold cell needs (``FLW-0956``). In the flat run, with the
top's real driver in place of the budget, every copy holds +0.077 ns under
0.1.4. It stands in ``signoff/pending`` (``timing-lib014``).
