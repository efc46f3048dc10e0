R54: both levels with the function mends, and trial lr
=======================================================

R54 is one ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit ee044fd (the three mends of function and the step field register,
with the flow of R52) with the locked limits beside it, from 20:00 UTC on
2026-12-28, 8 threads, the partition's sign-off 6. It is the first whole
run of the RTL that the bench now checks.

Partition
---------

=============================================  =============================
step (partition)                               R54 (R52 in brackets)
=============================================  =============================
synthesis, logic cells (``figures``)           46,341 (45,925)
placement: write registers moved               88, with 88 tie cells (98)
placement after repair, 0.1.3 / 0.1.4          +0.168 / -0.022 ns (+0.169 / -0.046)
clock tree after repair, 0.1.3 / 0.1.4         +0.417 / +0.250 ns (+0.298 / +0.236)
global route after repair, 0.1.3 / 0.1.4       +0.006 / -0.211 ns (-0.368 / -0.567)
global route overflow                          302 tracks (349)
detailed route of the base variant             8 passes, 0 violations (7)
base layout, first ECO reading, slow           -1.361 ns (-0.663)
after round 1                                  -0.108 ns (+0.115)
after round 2                                  +0.095 ns (+0.135)
sign-off, setup at slow                        +0.204 ns (+0.133)
sign-off, hold at fast                         +0.033 ns (+0.043)
=============================================  =============================

The ECO readings are the rounds' first ``FLW-0932`` lines, on sign-off's
extraction of the round before. Round 1 changed 603 cells, round 2 294 and
the clock round 183.

The partition's sign-off ends ``SIGNOFF FAIL``, 28 passed, with one check
failed:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 99 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_state_store.state_word[72]$_DFF_P_/Q 323.1 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_state_store.state_word[72]$_DFF_P_/Q 323.1 fF (at most 300)
   SIGNOFF FAIL port_canceller (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Everything else passes, ``lock`` compared: the bench at 48 cycles a tone
and 16 cycles of latency, 643,960 um2 of cells, 19.41 mW. The release bars
fail on the same item.

The net ``state_word[72]`` runs from an SRAM capture register to an
inverter, a NOR gate and the scan input of ``state_word[75]``. Its
extracted capacitance in sign-off's slow SPEF of each variant:

========  ==================
variant   ``state_word[72]``
========  ==================
base      202.0 fF
eco1      178.1 fF
eco2      178.2 fF
eco       278.7 fF
========  ==================

The clock round, the partition's last, rerouted the nets round its pads
and moved cells, and the detailed router took this net 100 fF longer. No
round reads the layout after the clock round, so nothing saw it. The
earlier rounds upsize such a driver (``upsize_weak_drivers``).

Trial lr
--------

Commit 5d09cfe adds a plain round after the partition's clock round
(``ECO_ROUNDS_port_canceller``: ``eco1 eco2 eco3 eco``, the clock round
``eco3``). Trial lr ran that round alone on a copy of R54's partition,
with R54's final variant renamed ``eco3`` (``make -f flow/flow.mk
eco-round-port_canceller ECO_FROM=eco3 ECO_TO=eco``, 6 threads, 22:13 to
22:31), and then ``signoff run signoff/port_canceller.toml``. The round
read R54's final layout at +0.204 ns of setup and +0.032 ns of hold, upsized
one weak driver, added 151 port diodes and rerouted 157 nets.

Its sign-off passes every check that R54's partition ran, ``electrical``
19 of 19 among them (setup +0.218 ns, hold +0.034 ns, 644,810 um2 of
cells), and fails only ``record``, since a run without ``--record`` is
held to the recorded release figures (latency 16 against release 1.1's
15, power, wire length and excepted endpoints). The round is on the main
line from 5d09cfe and first runs whole in R55.

Top
---

The top's flow ran on R54's partition views. Its base layout read
-0.693 / -0.954 ns of setup (0.1.3 / 0.1.4) and -0.073 / -0.139 ns of hold
at the first ECO reading, and +0.384 / +0.131 ns of setup and
+0.102 / +0.100 ns of hold at fast after round 1. The top's sign-off passes every check but ``levels``, which
fails on the partition's release bars: setup +0.458 ns, hold +0.116 ns,
510,330 um2 of own cells, 92.33 mW, 20,706 synthesized cells,
``lock`` compared. The strict antenna deck reads 64 markers, none over 220
(worst 213.5 on Metal2), and the scan shift passes on all 24 chains.

The project's checks after sign-off, as printed:

==============================  ====================================================
check                           R54
==============================  ====================================================
``make pin-antennas``           pass
``make handoff-readback``       fail: the top's ``eq_ready`` slew, 1,141.4 ps on
                                the netlist and 1,016.5 ps on the view at slow (10%
                                allowed), and the same pin at typical and fast
``make handoff-readback-selftest``  fail on the same pin; the three planted faults
                                are caught
``make flat-timing`` (0.1.3)    pass: setup +0.205 ns in every partition copy,
                                +0.458 ns at the top; hold +0.100 / +0.075 ns;
                                insertion 4.743 ns, skew 0.474 ns at slow
``make timing-lib014``          fail: the partition alone and every copy
                                -0.020 ns of setup at slow (``reset_n`` to
                                ``u_prediction.tap_im[15]``), hold +0.002 ns at
                                fast
``make flat-budgets``           pass
``make check-layout``           pass, partition utilization 53.67%
``make fourstate``              pass
==============================  ====================================================

The top's ``eq_ready`` register stands with the input stage, about 1,900 um
from its pin on the west edge: it drove 157 fF of wire to its port buffer,
and that buffer 392 fF to the pin. Commit c73052c buffers such output nets
in the top's ECO rounds (``ECO_OUTPUT_WIRE_FF``, 150 fF). On R54's final
top it selects ``eq_ready``, the net before its buffer and ``out_data[45]``
(151 fF).
