R53 and trial sf: the first layout of the function mends, and the step field register
======================================================================================

R53 was the first layout of the three mends of function (the diagonal
loading of update step 9, ``eq_ready`` low from the second reset cycle, and
the slicer of the G.993.2 constellation): ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit 70da677 with the
locked limits beside it, from 19:14 UTC on 2026-12-28. We stopped it at
20:00 in the partition's detailed route, after reading its global route.

The partition's global route ended 761 tracks over (R52 349), in two
places: the east edge of the SRAM column (x 700 to 800 um, y 1,200 to
1,500 um, 313 of the 747 overflowed tracks of its congestion report) and
the port band along the south edge (378). Its repair stopped at -0.736 ns
(0.1.3) and -0.976 ns (0.1.4) after about 1,000 iterations on one endpoint:

.. code-block:: text

   [INFO FLW-0933] Global route before repair, scene slow: setup -3.591 ns, hold -0.053 ns.
       final |  0 | 281 | 53 | 0 | 48 | +0.1% | -0.755 | -24.3 | -8.6 | 202 | u_update.step_re\[0\]\[19\]$_DFF_P_/D
   [INFO FLW-0933] Global route after repair, scene slow: setup -0.736 ns, hold 0.116 ns.
   [INFO FLW-0933] Global route after repair, scene slow_lib014: setup -0.976 ns, hold 0.093 ns.

On a copy of R53's ``4_cts.odb`` (placement parasitics, slow corner) the
path to ``u_update.step_re[0][19]`` starts at ``u_update.active[50]``, the
slot flag that selects which state field enters the step adder. The select
goes through a ``sg13g2_nand4_1`` driving 94 fF (1.69 ns of slew) and a
``sg13g2_a221oi_1`` driving 61 fF before the adder's carry chain; it met
with +0.354 ns there and lost about 1.1 ns to the global route's wires.

Fix
---

Commit ee044fd selects each rank-one and tap step's state field, and its
add or subtract, one cycle ahead into registers of their own (40 flops and
one clock gate per unit), and adds the diagonal loading before them. The
adder then takes a register on each side. The bench passes bit exact at
both levels with 48 cycles a tone and 16 cycles of latency.

Trial sf ran the partition alone to global route (``make -f flow/flow.mk
grt-port_canceller FLOW_THREADS=6``) on that RTL, from 19:52 to 20:07:

=============================================  ==============  ==============
step (partition)                               R53 (70da677)   sf (ee044fd)
=============================================  ==============  ==============
synthesis, cells (Yosys)                       46,423          46,345
write registers moved, with their ties         101             88
placement after repair, 0.1.3 / 0.1.4          +0.178 / -0.031 +0.168 / -0.022
clock tree after repair, 0.1.3 / 0.1.4         +0.312 / +0.208 +0.417 / +0.250
global route before repair, slow               -3.591 ns       -3.100 ns
global route after repair, 0.1.3 / 0.1.4       -0.736 / -0.976 +0.006 / -0.211
global route, hold after repair (fast)         +0.050 ns       -0.017 ns
global route overflow                          761 tracks      302 tracks
=============================================  ==============  ==============

In the trial the worst endpoints during the repair were the multiplier's
product registers and ``u_update.u_vector_scale.magnitude[24]``, with
``u_update.step_re`` no longer among them. The trial's lower overflow
is partly the placement's own variation: the change moves no pins and only
40 registers, and the two placements differ in every region. The trial ran
with 6 threads and the release flow with 8, so the whole run that followed
(R54) does not repeat its placement exactly. R53's top level was not
reached, and its detailed route was stopped after about ten minutes.
