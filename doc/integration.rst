Integration notes
=================

Straiten-NC is delivered as one hard macro, ``straiten_nc``, with four copies
of the hardened partition ``port_canceller`` and 17 SRAMs inside. The chip
sees only the top's ports (:doc:`interface`), its abstract and its timing
model. These notes give what the chip team must provide and what it can
rely on.

Every figure below is from run R48, the release run of release 1.0: one
``make signoff`` on a clean checkout of commit e3f7307
(``runs/r48_release.rst``). Both levels end ``SIGNOFF PASS``, and
``signoff run --release`` passes at both levels on the same results. The
items that stay open are listed at the end (Open items). Figures that rest
on an abstract or a timing model rather than on the layout are marked as
estimates.

Outline and pins
----------------

The macro is 5,861.28 x 1,954.54 um and is placed in R0, with the clock pin
at its northwest corner. The four partitions stand side by side along the
north edge and the spine along the south edge, so the links enter and leave
at the south end of the west and east edges.

============================================  ==========  =========  ====================================
interface                                     edge        layer      span (um)
============================================  ==========  =========  ====================================
``clk``                                       north       TopMetal1  x = 23.26 to 25.26, one pin 2 x 4 um
``rst_n``, equalizer link with ``eq_ready``   west        Metal3     y = 13.76 to 164.96, 142 pins
output link with ``out_ready``                east        Metal3     y = 11.24 to 185.96, 141 pins
scan                                          south       Metal2     x = 905.66 to 5,830.46, 41 pins
``VDD``, ``VSS``                              west, east  TopMetal2  straps across the whole width
============================================  ==========  =========  ====================================

Signal pins are 0.2 um wide and reach 0.72 um into the macro, on the
routing tracks of their layer.

The abstract blocks Metal1 to TopMetal2 over the whole outline. TopMetal2
is the kit's top layer, so nothing of the chip can be routed over the macro.

Clock
-----

One clock, ``clk``, at 115 MHz (8.70 ns) in function and 25 MHz (40 ns) in
scan shift. It enters at the northwest corner beside the chip's clock
generator. The block has no asynchronous input and no internal clock other
than gated copies of ``clk``.

The top's own figure is sign-off's mean arrival at the top's own registers,
which the port budgets count from. The flat figures cover every one of the
16,022 flops and 17 SRAMs of both levels (``make flat-timing``, with the
netlists and sign-off's SPEF of both levels); flat timing runs at slow and
fast only.

==================================================  =========  =========  =========
insertion delay from ``clk`` (ns), R48              slow       typical    fast
==================================================  =========  =========  =========
top's registers, mean (sign-off)                    4.156      2.749      1.934
partition's registers from its own pin, mean        1.764      1.154      0.810
every sink, latest (flat)                           4.685      not run    2.288
every sink, earliest (flat)                         3.708      not run    1.751
skew over every sink (flat)                         0.586      not run    0.353
==================================================  =========  =========  =========

The limits are 5.1 ns of insertion and 0.7 ns of skew, and both are met at
both corners. The chip's tree balances against the top's mean of 4.156 ns
at slow (1.934 ns at fast); the block's own sinks spread from 0.45 ns before
to 0.53 ns after it at slow.

Reset and initialisation
------------------------

- ``rst_n`` is synchronous and active low. It must be held low for at least
  8 cycles with the clock running. The top registers it once, the spine
  bank under each partition once more and each partition once more.
- Only control state is reset. Data registers and the SRAMs are not.
- After reset each partition writes the initial state into all 512 tones
  and the top clears its bit loading and gain table, one word a cycle.
  ``eq_ready`` stays low until this has ended, about 520 cycles after
  ``rst_n`` rises. Every tone then starts masked with gain 0, the forgetting
  factor is 0.99 and all four ports are enabled.
- A beat offered in the first cycle after reset is held by the link rule
  until initialisation ends.

Port timing
-----------

The port budgets count from the mean clock arrival at the block's registers,
which is the top row of the insertion table above.

===================  =====================  =====================
mode                 inputs (max / min)     outputs (max / min)
===================  =====================  =====================
``func`` (8.70 ns)   3.5 / 0.0 ns           4.3 / 0.0 ns
``shift`` (40 ns)    16.0 / 0.0 ns (40%)    20.0 / 0.0 ns (50%)
===================  =====================  =====================

Inputs are driven as by ``sg13g2_buf_4``, and every output drives 10 fF.
Setup uncertainty is 0.26 ns and hold uncertainty 50 ps, with 5% OCV on
cells and nets. Every output comes straight from a flop, and no path runs
from an input to an output. The top meets these budgets in its own sign-off
with +0.139 ns of setup slack at slow and +0.089 ns of hold slack at fast
(R48).

Link behaviour
--------------

- ``eq_ready`` comes from a flop, and a beat on the equalizer link takes at
  least two cycles. The sender must hold a beat stable until it is accepted.
- With ``NUM_CMAC = 1`` a tone beat is accepted every 48 cycles at most, so a
  512-tone symbol takes 214 us of its 250 us. Configuration beats are not tied
  to that interval.
- A cleaned tone leaves 15 cycles after its beat is accepted when ``out_ready``
  is high. The output FIFO holds four beats, and back-pressure on the output
  link stops acceptance on the input link without loss.

Scan
----

``scan_en`` high selects shift, at 25 MHz. Clock gates are transparent while
``scan_en`` is high, and the SRAMs are disabled. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]`` without inversion, and no chain crosses
between levels.

=========  =========================  ======================  ================
bits       chains of                  flops per chain         flops
=========  =========================  ======================  ================
0 to 3     ``u_port0``                769, 770, 769, 770      3,078
4 to 7     ``u_port1``                769, 770, 769, 770      3,078
8 to 11    ``u_port2``                769, 770, 769, 770      3,078
12 to 15   ``u_port3``                769, 770, 769, 770      3,078
16 to 19   top                        923, 923, 923, 924      3,693
=========  =========================  ======================  ================

Lengths are traced from the routed netlists, and a random pattern shifted
through every chain returns intact (R48, ``make scan-shift``). The
chains are stitched by location after placement. Each takes an equal share of
its level's flops from west to east, in upright lanes run north and south in
turn, so every chain starts and ends at the south edge. The order of the
flops in a chain is the order of the scan connections in the final netlist
(``straiten_nc.v`` and ``port_canceller.v`` of the hand-off).

Power
-----

The supply pins are the top's TopMetal2 straps, 4.0 um wide, running east to
west across the whole macro: 25 ``VDD`` and 26 ``VSS`` straps, each net at a
pitch of 75.6 um, with ``VDD`` and ``VSS`` alternating 37.8 um apart. The
chip's grid must reach them at the west or east edge, where each strap ends
in a pin. Below them the top has TopMetal1 straps and Metal1 rails in the
spine, and each partition has its own TopMetal1 straps, joined to the
TopMetal2 straps by vias.

The static IR-drop limit of 3% per rail is shared out as 1.0% in the top,
fed at its TopMetal2 pins, and 2.0% in each partition, fed at its TopMetal1
pins, since the drops add.

==========================  ==========  ============  ==========================
level                       share       measured      run
==========================  ==========  ============  ==========================
top                         1.0%        0.116%        R48 sign-off, estimate:
                                        (1.39 mV)     partitions by their models
partition                   2.0%        0.098%        R48 sign-off
                                        (1.18 mV)
==========================  ==========  ============  ==========================

Sign-off puts the power at 90.90 mW on the bench's workload at 115 MHz
(R48), 75.93 mW of it in the partitions and the SRAM, taken from their
timing models and the partition's own run (18.98 mW each), so this figure
is an estimate too.

=============  ==========================  ====================================
level          signals                     power
=============  ==========================  ====================================
top            Metal2 to TopMetal1         Metal1 rails, TopMetal1, TopMetal2
partition      Metal1 to Metal5            Metal1 rails, Metal5 over the SRAMs,
                                           TopMetal1 (its supply pins)
=============  ==========================  ====================================

Views
-----

The views are gathered by ``make handoff`` into ``build/handoff``, one folder
for each level. It takes the netlist and SPEF of the whole sign-off runs, so
it must run after them, and it builds no layout. It fails on a missing input, and it fails where a
database, GDS or SDC differs from the one that sign-off read, by the
checksums that sign-off keeps. ``build/handoff/README.txt`` lists every file
with its source and checksum.

=================================  ===========================================  ============================================
view                               file                                         made by
=================================  ===========================================  ============================================
layout                             ``LEVEL.gds``                                the flow's final stage (variant ``eco``),
                                                                                the top's merged with the partition and
                                                                                SRAM layouts
abstract                           ``LEVEL.lef``                                top: ``scripts/handoff/abstract_lef.tcl``,
                                                                                partition: ``make views-port_canceller``
timing model, slow, typical, fast  ``LEVEL_slow.lib``, ``_typ``, ``_fast``      ``make views-LEVEL``, the top's within
                                                                                ``make handoff``
netlist                            ``LEVEL.v``                                  sign-off's export, with antenna diodes
parasitics per corner              ``LEVEL_slow_1p08V_125C.spef`` and so on     sign-off's extraction
constraints per mode               ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``      ``flow/sdc``, as sign-off read them
=================================  ===========================================  ============================================

The SDC files source the sign-off installation's ``sdc.tcl`` for
``at_mean_arrival``, which puts each port budget on the register clock pin
nearest the mean arrival. A consumer needs that file, or replaces
``[at_mean_arrival clk]`` by ``-clock clk`` and moves every input delay later
and every output delay earlier by the mean arrival of the corner. The
hand-off README gives the steps and the mean arrivals.

The flow and sign-off time the standard cells with the flow platform's
Liberty (revision 0.1.3), and every view here is made with it. The kit's
own copy (0.1.4) changes a few timing tables by under 1% and opens the
range of every input pin's capacitance, by 5 to 25% for most cells
(``runs/liberty_revisions.rst``). R48's layouts read as follows under both
revisions, in ``func`` with setup at slow and hold at fast (``make
level-timing-LEVEL`` and ``make flat-timing``, with ``LIBERTY_REVISION``;
``runs/excerpts/r48_timing_lib014.txt``):

============================  ============  ============  ============  ============
R48                           setup, 0.1.3  setup, 0.1.4  hold, 0.1.3   hold, 0.1.4
============================  ============  ============  ============  ============
partition alone               +0.140 ns     -0.150 ns     +0.099 ns     +0.071 ns
top alone (partition views)   +0.139 ns     -0.034 ns     +0.088 ns     +0.036 ns
flat, every partition copy    +0.140 ns     -0.150 ns     +0.099 ns     +0.071 ns
flat, the top's own paths     +0.139 ns     -0.035 ns     +0.046 ns     +0.047 ns
============================  ============  ============  ============  ============

Flat insertion delay and skew at slow are 4.685 and 0.586 ns under 0.1.3 and
4.723 and 0.598 ns under 0.1.4, within 5.1 and 0.7 ns. The chip must time
release 1.0 with revision 0.1.3. With 0.1.4 the partition misses setup by
0.150 ns (``u_update.units[0].u_scaler_re.result[2]`` to
``u_update.entries[0].diagonal_value[13]``) and the top by 0.035 ns. Timing
views written under 0.1.4 carry the suffix ``_lib014``
(``port_canceller_slow_lib014.lib`` and so on). The trials of closing both
levels under both revisions are in ``runs/r48_liberty_014.rst``.

Read-back
~~~~~~~~~

``make handoff-readback`` loads every view in the tool that reads it and
writes ``build/handoff/readback.txt``, with the messages of each load counted
by code. It fails on an error, an unlinked cell, a LEF and Liberty pin list
that differ, a loaded net without parasitics, a ``check_setup`` finding or a
line that it cannot place. On the views of R48
(``runs/excerpts/r48_handoff_readback.txt``):

- OpenROAD links both netlists with every instance on a LEF master and a
  Liberty cell at all three corners, and a netlist of one ``straiten_nc``
  links to the top's abstract and model, whose 327 pins agree. The only
  warnings are ``STA-1140``, once for each further corner's Liberty of a
  macro.
- OpenSTA reads every SPEF with no loaded net left out (133 partition and
  55 top nets without load are not annotated), and ``check_setup`` is clean
  in both modes at all three corners. Its slacks equal sign-off's within
  2 ps (setup +0.140 and +0.139 ns at slow, hold +0.099 and +0.088 ns at
  fast, partition and top).
- KLayout finds one top cell in each GDS, four placements of
  ``port_canceller`` in the top, and that cell equal to the partition's own
  GDS in outline, instances and shapes by layer.

Timing model against the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-readback`` holds the top's slow model against the top's own
timing (its netlist with sign-off's SPEF and the partition's slow model),
with the same port constraints in each (input and output delay 0, ideal
drive, 10 fF), at slow. The model arcs are estimates (R48):

==================  ============================  =======  =======  ========  ==========
port                arc                           model    own      own, OCV  model-own
==================  ============================  =======  =======  ========  ==========
``eq_valid``        setup                         -1.904   -1.909   -1.603    +0.005
``eq_type``         setup                         -2.290   -2.658   -2.390    +0.368
``eq_type``         hold                          2.843    3.201    3.443     -0.358
``eq_data[0]``      setup                         -2.654   -2.678   -2.422    +0.024
``eq_data[127]``    setup                         -2.270   -2.629   -2.359    +0.359
``rst_n``           setup                         -2.442   -2.742   -2.497    +0.300
``scan_in[12]``     setup                         -1.010   -1.127   -0.963    +0.117
``out_ready``       hold                          2.375    2.528    2.792     -0.153
``eq_ready``        clock to output, max          5.693    5.921    6.217     -0.228
``eq_ready``        clock to output, min          5.553    5.763    5.475     -0.210
``out_data[0]``     clock to output, max          5.063    5.257    5.520     -0.194
``out_data[0]``     clock to output, min          4.982    5.165    4.907     -0.183
==================  ============================  =======  =======  ========  ==========

Figures are in ns, from 26 arcs of 13 ports; the full list is in the
read-back report. A setup or hold figure is the time before (setup) or
after (hold) the clock edge at ``clk`` that the input must meet, so a
larger figure is the stricter one, and the negative setup figures reflect
the insertion delay. Over all 26 arcs, against the layout without OCV the
model is 0.005 to 0.368 ns pessimistic at input setup, 0.025 to 0.358 ns
optimistic at input hold, 0.139 to 0.228 ns optimistic at the late
clock-to-output bound and 0.137 to 0.210 ns pessimistic at the early one.
It carries no OCV: with the 5% derate the layout is up to 0.309 ns
stricter than the model at input setup, 0.265 to 0.600 ns at input hold,
0.377 to 0.524 ns later at the late clock-to-output bound and 0.075 to
0.099 ns earlier at the early one. The chip team should time the ports
with that margin, or flat with the netlist and SPEF. The model is written
on the flow's own extraction, not sign-off's. (Run R45 read the same
pattern: 0.006 ns optimistic to 0.372 ns pessimistic at input setup.)

Open items
----------

Run R48's open items:

- The top's DRC left out the kit's extra rule set, which does not finish on
  the merged GDS, as the sign-off command allows above 10,000 cells.
  ``make drc-extra`` stands in for its minimum-area rules and runs the
  kit's back-end tables (see the README and :doc:`verification`).
- The standard cells are timed with the flow platform's Liberty (0.1.3), as
  above. Under the kit's 0.1.4 the partition misses setup by 0.150 ns and
  the top by 0.035 ns.
- The top's timing model differs from the layout at the ports, as above.
- The top's last ECO round crashed in OpenROAD, so the top's layout is its
  third round's; sign-off passes on it.

Partition integrator
--------------------

``port_canceller`` is 1,422.72 x 1,674.54 um, placed in R0. Its abstract
blocks Metal1 to TopMetal1 over the whole outline, and its supply pins are 18
``VDD`` and 19 ``VSS`` TopMetal1 straps, 2.2 um wide, running north and south.

================  ==========================================================
item              value
================  ==========================================================
pin group         south edge, x = 712.22 to 1,399.58 um, 359 signal pins on
                  Metal2 at a pitch of 1.92 um, frozen since run R08
clock pin         ``clk`` at x = 712.32 um on the south edge, Metal2, at the
                  west end of the pin group from run R39 on (x = 1,368.86 um
                  up to run R35, where ``bc_symbol`` now stands)
port registers    every input captured and every output launched by a flop
                  within 80 um of its pin, with only buffers and hold delay cells between
strap             ``port_id`` must be tied to a constant: the functional SDC
                  gives the paths from its register ``port`` two cycles
                  (``PORT STRAP``), which holds only while the strap never
                  changes; at-speed capture of those paths in a test needs
                  the same two cycles
================  ==========================================================

Port budgets count from the mean clock arrival at the partition's own
registers. R34 was built and signed off on the first budgets. Flat timing
found 26 figures outside them, and the one revision derived in
:doc:`physical` (Port budgets) is applied in the partition's SDC and
sign-off configuration from run R36 on.

================================  ===========  ======================  ======================
group                             mode         first (max / min)       revised (max / min)
================================  ===========  ======================  ======================
broadcast and configuration in    ``func``     2.0 / 0.1 ns            2.5 / -0.4 ns
cleaned out                       ``func``     2.0 / 0.0 ns            2.7 / -0.3 ns
scan in                           ``func``     2.0 / 0.1 ns            5.3 / -0.5 ns
scan out                          ``func``     2.0 / 0.0 ns            5.5 / -0.1 ns
broadcast and configuration in    ``shift``    18.0 / 0.0 ns           18.0 / -0.4 ns
cleaned out                       ``shift``    22.0 / 0.0 ns           22.0 / -0.3 ns
scan in                           ``shift``    18.0 / 0.0 ns           18.0 / -0.5 ns
scan out                          ``shift``    22.0 / 0.0 ns           22.0 / -0.1 ns
================================  ===========  ======================  ======================

Flat timing of R48 in the four contexts, worst slack in ``func``
(``make flat-timing``, ``runs/excerpts/r48_flat_timing.txt``):

=========  ===========  ==========  ===========  ==========
context    setup, slow  hold, slow  setup, fast  hold, fast
=========  ===========  ==========  ===========  ==========
u_port0    +0.140 ns    +0.268 ns   +3.301 ns    +0.099 ns
u_port1    +0.140       +0.268      +3.299       +0.099
u_port2    +0.140       +0.268      +3.302       +0.099
u_port3    +0.140       +0.268      +3.281       +0.099
top        +0.139       +0.327      +3.155       +0.046
=========  ===========  ==========  ===========  ==========

In ``shift`` every context has at least 17.32 ns of setup slack at slow and
+0.046 ns of hold slack at fast. ``make flat-budgets`` finds every
partition port inside the revised budgets, with at least 0.263 ns to spare
(``runs/excerpts/r48_flat_budgets.txt``).
