R55: both levels with every function mend
=========================================

R55 is one ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit c73052c with the locked limits beside it, from 05:05 UTC on
2026-12-29, 8 threads, the partition's sign-off 6. Against R54 (ee044fd) it
holds the slicer of the G.993.2 sets for ``b`` = 1 and 3 (51fdacd), a plain
ECO round after the partition's clock round (5d09cfe) and the top ECO's
buffers on long output nets (c73052c). It is the first whole run of the RTL
that the bench now checks, with all four mends of function (design review,
rows V1, V2, D1 and D2). A model-and-bench dry run of ``.ci/run`` on
commit 0ca60ac, which changes only documents against c73052c, ran beside
the partition's first hour and passed in 24.4 minutes.

Partition
---------

=============================================  =============================
step (partition)                               R55 (R54 in brackets)
=============================================  =============================
synthesis, logic cells (``figures``)           46,618 (46,341)
placement: write registers moved               105, with 105 tie cells (88)
placement after repair, 0.1.3 / 0.1.4          +0.159 / -0.070 ns (+0.168 / -0.022)
clock tree after repair, 0.1.3 / 0.1.4         +0.411 / +0.289 ns (+0.417 / +0.250)
global route after repair, 0.1.3 / 0.1.4       +0.316 / +0.060 ns (+0.006 / -0.211)
global route overflow                          379 tracks (302)
detailed route of the base variant             0 violations (0)
base layout, setup / hold                      -1.219 / +0.021 ns (-1.361)
after round 1, setup / hold                    -0.137 / +0.007 ns (-0.108)
after round 2                                  +0.294 / +0.016 ns (+0.095)
after round 3 (the clock round)                +0.282 / +0.004 ns (none)
sign-off, setup at slow                        +0.294 ns (+0.204)
sign-off, hold at fast                         +0.008 ns (+0.033)
=============================================  =============================

The ECO readings are each round's first ``FLW-0932`` lines, on sign-off's
extraction of the round before: setup at slow, hold at fast.

The partition's sign-off ends ``SIGNOFF PASS``, 29 passed, ``lock``
compared, and its release bars ``SIGNOFF PASS``, 30 passed, ``record``
among them (17 of 17). Figures: 48 cycles a tone, 16 cycles of latency,
642,700 um2 of cells, 18.77 mW, 2.867 m of wire, setup +0.294 ns and hold
+0.008 ns (``runs/excerpts/r55_partition_signoff.txt``). The capacitance
pin of R54 is gone: the plain round after the clock round read the clock
round's layout and left ``electrical`` at 19 of 19.

Top
---

The top's flow ran on R55's partition views. Its base layout read
-0.709 / -0.877 ns of setup (0.1.3 / 0.1.4) and -0.000 / -0.066 ns of hold
at fast at the first ECO reading. Round 1 buffered four long output nets
(``FLW-0991``), and the rounds read, each on sign-off's extraction of the
round before:

=============================================  =============================
reading (top, 0.1.3 / 0.1.4)                   setup at slow
=============================================  =============================
base layout                                    -0.709 / -0.877 ns
after round 1                                  -0.512 / -0.764 ns
after round 2                                  +0.017 / -0.207 ns
after round 3                                  +0.327 / +0.102 ns, hold +0.115 / +0.099 ns
=============================================  =============================

The top's sign-off ends ``SIGNOFF PASS``, 30 passed, ``lock`` compared, and
its release bars ``SIGNOFF PASS``, 31 passed, ``levels`` (the partition's
release) and ``record`` (16 of 16) among them. Figures: 22,008 synthesized
cells, 518,280 um2 of the top's own cells, 89.461 mW, 3.655 m of wire, setup
+0.302 ns and hold +0.115 ns (``runs/excerpts/r55_top_signoff.txt``). Both
levels of R55 are therefore signed off.

The project's checks after sign-off, as printed:

==============================  ====================================================
check                           R55
==============================  ====================================================
``make pin-antennas``           pass
``make handoff-readback``       fail on output slews of the top's model: ``eq_ready``
                                68.8 ps fall at typ through the model against
                                78.1 ps in the top's own timing, and 53.1 / 43.4 ps
                                against 59.9 / 51.8 ps at fast, ``out_data[54]``
                                38.9 against 44.0 ps fall at fast (10% or 5 ps
                                allowed); every slack within 0.0 ps of sign-off's
                                (``runs/excerpts/r55_handoff_readback.txt``)
``make handoff-readback-selftest``  the three planted faults are caught
``make flat-timing`` (0.1.3)    fail on skew: 0.774 ns at slow against 0.7; setup
                                +0.294 ns in every partition copy, +0.302 ns at
                                the top, hold +0.101 / +0.087 ns at fast,
                                insertion 4.890 ns
                                (``runs/excerpts/r55_flat_timing.txt``)
``make timing-lib014``          fail: the partition alone holds -0.024 ns at fast
                                (``scan_in[0]`` to
                                ``u_update.u_normaliser.matrix_fields[137]``, its
                                input budget) with setup +0.102 ns at slow; the
                                top alone +0.094 ns; flat, the copies read +0.102
                                ns of setup and +0.075 ns of hold, and the skew
                                fails as under 0.1.3
                                (``runs/excerpts/r55_timing_lib014.txt``)
``make flat-budgets``           pass
``make check-layout``           pass, partition utilization 53.62%
``make fourstate``              pass
``make scan-shift``             pass, every chain of both levels
``make antenna-strict``         pass: 24 markers, none over 220 (worst 202.1)
==============================  ====================================================

The skew is the partition's own. On sign-off's extraction of the partition
alone its registers stood at 1.60 to 2.14 ns at slow, mean 1.848 ns, except
``u_lambda_terms.floor_value[0]`` and ``[1]``, which stood two balance pads
behind a leaf buffer on a 392 fF clock net at 2.245 ns, while the SRAM
``memories[2]``, the one SRAM without a pad, stood at 1.545 ns, 0.1 ns
ahead of the other three: 0.700 ns apart inside each copy, and the top's
trunk put its four pins up to 74 ps apart. R54's partition had read 0.416
ns. The clock tree was balanced on placement estimates, on which the
floor registers' branch stood within the tolerance. Commit 4b05798 lets
the clock round take such pads out and pad such an SRAM; run R56 lays it
out. The readback's slews are the top model's: it lumps the port wire of
``eq_ready``, which the output wire buffers of c73052c leave at 62 fF after
the last buffer, into the load, and so misses the slew that the wire's
resistance adds. Commit 33b162b shifts each output's transition tables to
the level's own slew, as the delay tables are.
