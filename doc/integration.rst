Integration notes
=================

Straiten-NC is delivered as one hard macro, ``straiten_nc``, with four copies
of the hardened partition ``port_canceller`` and 17 SRAMs inside. The chip
sees only the top's ports (:doc:`interface`), its abstract and its timing
model. These notes give what the chip team must provide and what it can
rely on.

Every figure below is from run R49, the release run of release 1.1: one
``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
7ebf33a (``runs/r49_release.rst``). Both levels end ``SIGNOFF PASS``, and
``signoff run --release`` passes at both levels on the same results.
Release 1.0 (run R48, commit e3f7307) is described in
``runs/r48_release.rst``. The
items that stay open are listed at the end (Open items). Figures that rest
on an abstract or a timing model rather than on the layout are marked as
estimates.

Main line, run R56
------------------

The main line's RTL adds the mends of function (README, RTL freeze), with
the same ports, tone interval (48 cycles) and latency (16 cycles), and is
laid out in run R56: ``make signoff SIGNOFF_FLAGS=--record`` on commit
1d58c1c, resumed from run R55's layouts before the partition's clock round
(``runs/r56_clock_outliers.rst``). No release has been made on it. Its
figures that a chip team reads first, each from R56:

============================================  ===================================
item                                          R56
============================================  ===================================
sign-off, partition / top                     ``SIGNOFF PASS`` / ``SIGNOFF PASS``,
                                              release bars pass at both
top, setup at slow / hold at fast             +0.350 / +0.111 ns
partition, setup at slow / hold at fast       +0.278 / +0.015 ns
flat insertion, latest sink, slow / fast      4.844 / 2.386 ns
flat skew over every sink, slow / fast        0.564 / 0.329 ns
flat, under the kit's Liberty 0.1.4           met: copies +0.084 / +0.077 ns,
                                              top +0.108 / +0.060 ns, skew 0.566 ns
partition alone under 0.1.4                   hold -0.016 ns at ``scan_in[0]``
                                              (open, README)
timing models against the layout             every port arc at most 0.2 ps
                                              optimistic, 0.0 ps pessimistic;
                                              output slews within 0.0 ps
static IR drop, top / partition               0.085% / 0.113%
power, top (partitions by their models)       90.10 mW, 18.76 mW a partition
============================================  ===================================

The hand-off of a ``make signoff`` on the main line is built the same way
as release 1.1's, with the output slew shift of the models (Timing models)
added. Every other figure in these notes is R49's unless a run is named.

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

Antennas
--------

The hand-off abstract gives every signal pin its antenna figures, measured
on the top's final layout (:doc:`verification`, Pin antennas of the
abstracts). Each input has the gate area that its net reaches inside the
macro (0.1092 to 1.4508 um2 in R49), and each output the diffusion of its
driver (0.7086 um2). 141 of the 161 drivers join their pin only through a
higher layer, so the chip should protect the gates that an output drives as
if the driver were not there. An input also has the diffusion of the macro's
own diodes on its net where they join no later than its gate (68 inputs,
2.0154 to 4.0308 um2). Every pin lists the metal and cut area of its net
inside the macro, by layer (2.26 to 427.97 um2 of metal a pin). The chip's
own check must add that wire to the chip's wire on the same net. Each figure
is one value per pin, so a check that needs the layer at which a diode joins
must read the GDS. These figures stand in the abstract from release 1.1 on.
The abstract of release 1.0 had none.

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
insertion delay from ``clk`` (ns), R49              slow       typical    fast
==================================================  =========  =========  =========
top's registers, mean (sign-off)                    4.116      2.736      1.935
partition's registers from its own pin, mean        1.764      1.154      0.810
every sink, latest (flat)                           4.769      not run    2.336
every sink, earliest (flat)                         3.697      not run    1.719
skew over every sink (flat)                         0.683      not run    0.436
==================================================  =========  =========  =========

The limits are 5.1 ns of insertion and 0.7 ns of skew, and both are met at
both corners. The chip's tree balances against the top's mean of 4.116 ns
at slow (1.935 ns at fast); the block's own sinks spread from 0.42 ns before
to 0.65 ns after it at slow. The flat figures are under the standard-cell
Liberty 0.1.3; under 0.1.4 the latest sink is 4.809 ns and the skew
0.694 ns at slow.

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
with +0.393 ns of setup slack at slow and +0.104 ns of hold slack at fast
(R49).

Link behaviour
--------------

- ``eq_ready`` comes from a flop, and a beat on the equalizer link takes at
  least two cycles. The sender must hold a beat stable until it is accepted.
- With ``NUM_CMAC = 1`` a tone beat is accepted every 48 cycles at most, so a
  512-tone symbol takes 214 us of its 250 us. Configuration beats are not tied
  to that interval.
- A cleaned tone leaves 16 cycles after its beat is accepted when ``out_ready``
  is high. At most four tone and read-back beats are accepted and not yet
  taken on the output link.
- Back-pressure on the output link stops the acceptance of tone and read-back
  beats, without loss. Other beats are not held by it.

Scan
----

``scan_en`` high selects shift, at 25 MHz. Clock gates are transparent while
``scan_en`` is high, and the SRAMs are disabled. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]`` without inversion, and no chain crosses
between levels. Shift leaves every register and SRAM word unknown. A reset of
at least 8 cycles must follow before function.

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
through every chain returns intact (R49, ``make scan-shift``). The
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
top                         1.0%        0.119%        R49 sign-off, estimate:
                                        (1.43 mV)     partitions by their models
partition                   2.0%        0.098%        R49 sign-off
                                        (1.18 mV)
==========================  ==========  ============  ==========================

Sign-off puts the power at 90.70 mW on the bench's workload at 115 MHz
(R49), 75.93 mW of it in the partitions and the SRAM, taken from their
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
constraints per mode               ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``      ``flow/sdc`` as sign-off read them, with
                                                                                the budgets' reference pins written out
=================================  ===========================================  ============================================

Each timing model is written on sign-off's own extraction of its corner
(``make views-LEVEL`` runs sign-off's parasitics group into
``build/views/LEVEL.VARIANT`` first). Sign-off scales the kit's nominal
capacitance by 1.12 at slow and 0.88 at fast, so the pin capacitances of
the slow model are about 12% above those of the typical one. The model is
made to be timed as the chip will time it, with the 5% derate on cells and
nets (without ``-cell_check``), an ``sg13g2_buf_4`` driving every input and
10 fF on every output:

- The setup and hold values carry the OCV inside the level, because
  OpenSTA does not derate a check arc without ``-cell_check``. Each value
  is the level's own worst check with OCV, from the ideal edge at the
  pins, less what the chip adds outside the pin (the driver's delay into
  the model's pin capacitance).
- The clock-to-output tables are nominal, and the chip's derate applies
  them as the level's own OCV timing does. They are taken with the input
  slew that the driver gives at each pin, not from an ideal edge.
- The output transition tables are shifted, each by the difference
  between the level's own slew at the port and the model's, both at
  10 fF with the chip's driver and derates (from commit 33b162b). The model
  lumps a port's wire into its load, so without the shift it missed the
  slew that the wire's resistance adds (run R55: ``eq_ready`` 43.4 ps
  falling at fast through the model, 51.8 ps in the top's own timing).
- The clock pin's clock tree path arcs give the internal insertion delay
  without OCV.

One table serves both the latest and the earliest clock to output, so an
output whose two bounds call for different shifts gets the latest one's
where that leaves the earliest pessimistic, and else the value midway
between them. On R49 that left at most 0.2 ps of optimism.

The SDC files read alone. Their port budgets count from the register clock
pin nearest the mean clock arrival at the level's registers, as sign-off's
timer held it, and that pin differs by corner, so each file holds a table of
the three pins and takes the one that the Tcl variable ``handoff_corner``
names (``slow``, ``typ`` or ``fast``, set before the file is read). The
flow's own SDC files still take the pin from ``at_mean_arrival``.

The flow and sign-off time the standard cells with the flow platform's
Liberty (revision 0.1.3), and every view here is made with it; the
partition's views are also written under 0.1.4, for the top's own timing. The kit's
own copy (0.1.4) changes a few timing tables by under 1% and opens the
range of every input pin's capacitance, by 5 to 25% for most cells
(``runs/liberty_revisions.rst``). R49's layouts read as follows under both
revisions, in ``func`` with setup at slow and hold at fast (sign-off under
0.1.3 for each level alone; ``make level-timing-LEVEL`` under 0.1.4 and
``make flat-timing`` under both, with ``LIBERTY_REVISION``;
``runs/excerpts/r49_flat_timing.txt``, ``runs/excerpts/r49_timing_lib014.txt``):

============================  ============  ============  ============  ============
R49                           setup, 0.1.3  setup, 0.1.4  hold, 0.1.3   hold, 0.1.4
============================  ============  ============  ============  ============
partition alone               +0.140 ns     -0.150 ns     +0.099 ns     +0.071 ns
top alone (partition views)   +0.393 ns     +0.211 ns     +0.104 ns     +0.067 ns
flat, every partition copy    +0.140 ns     -0.150 ns     +0.099 ns     +0.071 ns
flat, the top's own paths     +0.393 ns     +0.210 ns     +0.010 ns     +0.009 ns
============================  ============  ============  ============  ============

Flat insertion delay and skew at slow are 4.769 and 0.683 ns under 0.1.3 and
4.809 and 0.694 ns under 0.1.4, within 5.1 and 0.7 ns. The chip must time
release 1.1 with revision 0.1.3. With 0.1.4 the partition, and so every
copy in the flat run, misses setup by 0.150 ns
(``u_update.units[0].u_scaler_re.result[2]`` to
``u_update.entries[0].diagonal_value[13]``); the top's own paths meet it.
Timing views written under 0.1.4 carry the suffix ``_lib014``
(``port_canceller_slow_lib014.lib`` and so on). The trials of closing the
partition under both revisions are in ``runs/r48_liberty_014.rst``.

Read-back
~~~~~~~~~

``make handoff-readback`` loads every view in the tool that reads it and
writes ``build/handoff/readback.txt``, with the messages of each load counted
by code. It fails on an error, an unlinked cell, a LEF and Liberty pin list
that differ, a loaded net without parasitics, a ``check_setup`` finding, a
slack more than 2 ps from sign-off's, a model arc out of its bounds or a line
that it cannot place. On the views of R49
(``runs/excerpts/r49_handoff_readback.txt``):

- OpenROAD links both netlists with every instance on a LEF master and a
  Liberty cell at all three corners, and a netlist of one ``straiten_nc``
  links to the top's abstract and model, whose 327 pins agree. The only
  warnings are ``STA-1140``, once for each further corner's Liberty of a
  macro.
- OpenSTA reads every SPEF with no loaded net left out (133 partition and
  54 top nets without load are not annotated), and ``check_setup`` is clean
  in both modes at all three corners. The hand-off SDC files read with no
  other file (a session fails on any file that an SDC sources), and their
  worst setup and hold slacks equal sign-off's to 0.1 ps (0.0 ps on R49) in
  both modes at all three corners, at both levels.
- KLayout finds one top cell in each GDS, four placements of
  ``port_canceller`` in the top, and that cell equal to the partition's own
  GDS in outline, instances and shapes by layer.

``make handoff-readback-selftest`` reads back a copy of the hand-off with
three faults: the top's slow model with the hold of ``eq_type`` made 10 ps
optimistic, the partition's func SDC sourcing ``sdc.tcl``, and one sign-off
slack moved by 3 ps. It passes only if each fault fails the read-back and
nothing else does, which it did on R49's views.

Timing models against the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read-back times each model in a netlist of one instance, and the level
itself on its netlist and sign-off's SPEF, both with sign-off's driver,
load and derates and with input and output delays of 0 at the ideal edge
of ``clk``. It compares every port arc: for each input its setup and hold,
for each output its latest and earliest clock to output, each by edge, the
capacitance of each pin against the port's net, and each output's slew at
10 fF (within 10% or 5 ps). An arc that is missing
on either side fails. A setup or hold figure is the time before (setup) or
after (hold) the clock edge at ``clk`` that the input must meet, so a larger
figure is the stricter one. The bounds are at most 50 ps pessimistic and
0.5 ps optimistic, since one clock-to-output table serves both bounds.

=========  ======  =====  ===============================  ============  =========
level      corner  arcs   worst optimism (ps)              worst         pin cap,
                                                           pessimism     worst
=========  ======  =====  ===============================  ============  =========
partition  slow    1,428  0.1, ``clean_data[26]``          0.0           0.05 fF
partition  typ     1,428  0.1, ``clean_data[17]``          0.0           0.05 fF
partition  fast    1,428  0.0                              0.0           0.05 fF
top        slow    1,296  0.2, ``out_data[88]``            0.0           0.05 fF
top        typ     1,296  0.1, ``out_data[43]``            0.0           0.05 fF
top        fast    1,296  0.0                              0.0           0.05 fF
=========  ======  =====  ===============================  ============  =========

The worst optimism falls on clock-to-output arcs, where the two bounds
call for shifts a few tenths of a ps apart. In R49 the output slew tables
were not yet shifted, and read up to 8.0% faster than the layout
(``eq_ready`` falling, 289.9 against 315.1 ps at fast). The partition's
``bc_symbol``, which the partition does not read, has no arc in either.
R48's release 1.0 models, against the same own timing, were up to 1.39 ns
optimistic at the partition's input setup (``scan_en``), 0.39 ns at its
input hold and 0.22 ns at its latest clock to output, and at the top up to
2.26 ns, 0.84 ns and 0.30 ns. The causes are in ``runs/r48_views.rst``.

Open items
----------

Run R49's open items:

- The top's DRC left out the kit's extra rule set, which does not finish on
  the merged GDS, as the sign-off command allows above 10,000 cells.
  ``make drc-extra`` stands in for its minimum-area rules and runs the
  kit's back-end tables, which mark Metal1 pin shapes off the 5 nm grid
  inside the kit's SRAM cells (see the README and :doc:`verification`).
- The standard cells are timed with the flow platform's Liberty (0.1.3), as
  above. Under the kit's 0.1.4 the partition misses setup by 0.150 ns, and
  so does every copy in the flat run; the top's own paths meet it.
- Two flat figures are met with little to spare: the skew over every sink
  under 0.1.4 (0.694 ns against 0.7) and the hold of the top's output
  ``out_data[99]`` at fast (+0.010 ns under 0.1.3, +0.009 ns under 0.1.4),
  against the output budget above. Sign-off, which times the top with the
  partition's models, reads +0.104 ns as the top's worst hold.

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
pin antennas      gate area on every input (0 to 1.4508 um2, 0 on
                  ``bc_symbol``, which has no load), diffusion on every
                  output (0.7086 um2) and on the 300 inputs whose diodes
                  join no later than their gate, metal and cut area of each
                  net by layer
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

Flat timing of R49 in the four contexts, worst slack in ``func``, under
0.1.3 (``make flat-timing``, ``runs/excerpts/r49_flat_timing.txt``):

=========  ===========  ==========  ===========  ==========
context    setup, slow  hold, slow  setup, fast  hold, fast
=========  ===========  ==========  ===========  ==========
u_port0    +0.140 ns    +0.268 ns   +3.310 ns    +0.099 ns
u_port1    +0.140       +0.268      +3.309       +0.099
u_port2    +0.140       +0.268      +3.307       +0.099
u_port3    +0.140       +0.268      +3.286       +0.099
top        +0.393       +0.343      +3.255       +0.010
=========  ===========  ==========  ===========  ==========

In ``shift`` every context has at least 17.29 ns of setup slack at slow and
+0.010 ns of hold slack at fast. ``make flat-budgets`` finds every
partition port inside the revised budgets, with at least 0.116 ns to spare
(``u_port3/init_busy``, ``runs/excerpts/r49_flat_budgets.txt``).
