Integration notes
=================

Straiten-NC is delivered as one hard macro, ``straiten_nc``, with four copies
of the hardened partition ``port_canceller`` and 17 SRAMs inside. The chip
sees only the top's ports (:doc:`interface`), its abstract and its timing
model. These notes give what the chip team must provide and what it can
rely on.

The design is not signed off. Figures below name the run that measured them:
R34 is the partition's final layout and R35 the top's sign-off on the
layout of R30. Figures that rest on an abstract or a timing model rather
than on the layout are marked as estimates.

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

The insertion delay below is the latest measured. The top's own figure is
sign-off's mean arrival at the top's own registers, and the flat figures
cover every flop and SRAM of both levels.

==================================================  =========  =========  =========
insertion delay (ns)                                slow       typical    fast
==================================================  =========  =========  =========
top's registers from ``clk``, mean (R35 sign-off)   5.272      3.432      2.380
partition's registers from its pin, mean (R34)      2.528      1.609      1.095
every sink from ``clk``, latest (R34, R35 flat)     6.506      not run    2.991
every sink from ``clk``, earliest (R34, R35 flat)   4.216      not run    1.964
==================================================  =========  =========  =========

The limits are 5.1 ns of insertion and 0.7 ns of skew. Flat timing misses
both at slow (6.506 ns, 1.846 ns) and the skew at fast (0.820 ns), and both
clock trees are to be built again. The figures of the final run go in the
table below, which is a placeholder until that run is made.

.. note::

   Placeholder, to be filled from the final run. No figure here is
   measured yet.

   ==========================================  =========  =========  =========
   insertion delay from ``clk`` (ns)           slow       typical    fast
   ==========================================  =========  =========  =========
   top's registers, mean                       (final)    (final)    (final)
   every sink, latest (flat)                   (final)    (final)    (final)
   every sink, earliest (flat)                 (final)    (final)    (final)
   skew (flat)                                 (final)    (final)    (final)
   ==========================================  =========  =========  =========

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
with +0.239 ns of setup slack at slow and +0.100 ns of hold slack at fast
(R35).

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
through every chain returns intact (R34 and R35, ``make scan-shift``). The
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
top                         1.0%        0.11%         R35 sign-off, estimate:
                                        (1.30 mV)     partitions by their models
partition                   2.0%        0.07%         R34 sign-off
                                        (0.89 mV)
==========================  ==========  ============  ==========================

Sign-off puts the power at 71.0 mW on the bench's workload at 115 MHz (R35),
61.0 mW of it in the partitions and the SRAM, taken from their timing models,
so this figure is an estimate too.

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
Liberty (revision 0.1.3). The kit's own copy (0.1.4) opens the range of
every input pin's capacitance, which reads the partition's worst path
0.286 ns slower, -0.156 ns at slow (``runs/liberty_revisions.rst``, ``make
liberty-diff``). The chip must time the block with revision 0.1.3.

Read-back
~~~~~~~~~

``make handoff-readback`` loads every view in the tool that reads it and
writes ``build/handoff/readback.txt``, with the messages of each load counted
by code. It fails on an error, an unlinked cell, a LEF and Liberty pin list
that differ, a loaded net without parasitics, a ``check_setup`` finding or a
line that it cannot place. On the views of R34 and R35:

- OpenROAD links both netlists with every instance on a LEF master and a
  Liberty cell at all three corners, and a netlist of one ``straiten_nc``
  links to the top's abstract and model, whose 327 pins agree. The only
  warnings are ``STA-1140``, once for each further corner's Liberty of a
  macro.
- OpenSTA reads every SPEF with no loaded net left out (292 partition and 224
  top drivers without load), and ``check_setup`` is clean in both modes at
  all three corners. Its slacks equal sign-off's.
- KLayout finds one top cell in each GDS, four placements of
  ``port_canceller`` in the top, and that cell equal to the partition's own
  GDS in outline, instances and shapes by layer.

Timing model against the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We held the top's slow model against the top's own timing with sign-off's
SPEF, with the same port constraints in each (input and output delay 0,
ideal drive, 10 fF), at slow. The model arcs are estimates:

==================  ============================  =======  ========  ===========
port                arc                           model    layout    layout, OCV
==================  ============================  =======  ========  ===========
``eq_valid``        setup                         -2.527   -2.328    -1.950
``eq_data[0]``      setup                         -3.268   -3.151    -2.828
``out_ready``       setup                         -2.270   -2.157    -1.855
``rst_n``           setup                         -3.549   -3.416    -3.099
``scan_in[12]``     setup                         -1.135   -1.066    -0.926
``eq_data[127]``    hold                          3.741    3.616     3.934
``eq_ready``        clock to output, max          7.208    7.254     7.617
``eq_ready``        clock to output, min          6.997    7.032     6.680
``out_data[0]``     clock to output, max          5.921    5.897     6.191
``out_data[0]``     clock to output, min          5.868    5.836     5.545
==================  ============================  =======  ========  ===========

Figures are in ns. A setup or hold figure is the time before (setup) or
after (hold) the clock edge at ``clk`` that the input must meet, so the
negative setup figures reflect the insertion delay. Without OCV the model is
within 0.2 ns of the layout and is up to 0.2 ns optimistic for input setup.
It carries no OCV. With the 5% derate the layout is 0.21 to 0.58 ns worse
than the model at input setup, 0.06 to 0.22 ns at input hold and 0.22 to
0.41 ns at either clock-to-output bound, over all 13 ports compared. The chip team should time the ports with that
margin, or flat with the netlist and SPEF. The model is written on the
flow's own extraction, not sign-off's.

Not signed off
--------------

The top ends ``SIGNOFF OPEN`` (R35) and the project's own checks leave these
items open:

- One flop output of the top, ``g_spine[2].u_bank.clean_data[31]``, drives
  332.6 fF against 300 fF at slow.
- Flat timing misses setup by 0.093 ns in ``u_port3`` on the path from the
  top's ``scan_in[12]`` to its first chain register, and misses the
  insertion delay and skew limits as above. Hold passes (+0.080 ns).
- 26 figures of flat timing fall outside the partition's first port budgets.
  A revision covers them and is applied with the clock rework.
- The strict antenna deck finds one gate inside ``u_port2`` at a ratio of
  244.6 against 220.
- The top's DRC left out the kit's extra rules, which did not finish on the
  merged GDS.
- The views of this hand-off are not those of a rebuild: the top's ECO
  rounds ran an earlier stage script, and ``make`` runs them again.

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

Flat timing of R34 in the four contexts of R35, worst slack in ``func``
(``make flat-timing``, ``runs/excerpts/r34_r35_flat_timing.txt``):

=========  ===========  ==========  ===========  ==========
context    setup, slow  hold, slow  setup, fast  hold, fast
=========  ===========  ==========  ===========  ==========
u_port0    +0.130 ns    +0.126 ns   +3.380 ns    +0.080 ns
u_port1    +0.130       +0.126      +3.411       +0.080
u_port2    +0.130       +0.126      +3.313       +0.080
u_port3    -0.093       +0.126      +3.158       +0.080
top        +0.239       +0.265      +3.190       +0.093
=========  ===========  ==========  ===========  ==========

In ``shift`` every context has at least 17.35 ns of setup slack at slow and
+0.080 ns of hold slack at fast.
