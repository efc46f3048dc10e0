Straiten-NC physical design
===========================

Straiten-NC is built in two levels. The partition ``port_canceller`` is
hardened once and placed four times in the top ``straiten_nc``, side by side
along the north edge, over a spine that carries the top's own logic. Both
levels run on OpenROAD-flow-scripts for IHP SG13G2 with our own hooks under
``flow/``. This note derives the outline, floorplan, power grid, clock plan and
port budgets. Every coordinate in the scripts is computed from the rules below
and from the objects found in the database, so a change of RTL size only needs
``make outline``.

Sizes from the first synthesis
------------------------------

The outline follows from the partition's measured cell area. We synthesize the
partition at full size (``NUM_CMAC`` as set in ``straiten_pkg``, now 1) with
the area ABC script, which maps for delay on this kit, and count cells as
sign-off does, with the ABC buffers and ties aside. ``scripts/size_outline.tcl`` (``make outline``) reads the
synthesized database and writes ``flow/outline.mk``.

==================================  ==============  ================================
quantity                            value           rule
==================================  ==============  ================================
logic cells                         37,555          measured
logic cell area                     467,319 um2     measured
flops                               3,078           measured
scan flops over plain flops         +44,678 um2     each flop against its scan twin
clock tree, repair, port buffers    +18%            planning allowance
final cell area                     604,156 um2
SRAM area                           600,410 um2     4 x 784.48 x 191.34 um
partition core                      2,316,472 um2   (cells + SRAMs) / 0.52
==================================  ==============  ================================

Figures from the synthesis of the partition in the first placement run
(``make synth-port_canceller``, recorded in ``runs/first_placement.rst``). The
planned partition of 20,000 cells came out at 37,555 logic cells. The partition
is sized from the measurement and nothing was added or cut.

Outline
-------

The die is a 3:1 rectangle made of four partitions, three channels, two side
margins, a north margin and the spine. With a partition of width ``w`` and
height ``h``::

   die width  = 2 x 39.84 + 4 w + 3 x 30.24
   die height = 20 + h + 260
   die width  = 3 x die height

So one width fixes the whole die. The script finds the ``w`` whose core (the
partition less a core margin of 9.60 um on each side and 11.34 um at top and
bottom) has the area above, then rounds the core to whole sites (0.48 um) and
rows (3.78 um).

=====================  =======================  ================================
item                   size                     reason
=====================  =======================  ================================
partition              1,422.72 x 1,674.54 um   core at 52% utilization
partition core margin  9.60 / 11.34 um          20 sites, 3 rows, no ring
channel                30.24 um                 30 um on whole sites, limit 40
west and east margin   39.84 um                 40 um on whole sites
north margin           20.00 um
spine                  260.00 um
die                    5,861.28 x 1,954.54 um   2.999:1
top core margin        10.00 um                 core must enclose the partitions
=====================  =======================  ================================

Channels and side margins are whole sites, so each partition sits on the
top's Metal2 tracks and its pins stay on track.

Partition floorplan
-------------------

The four state SRAMs stand in one column at the northwest corner of the core,
flush with its west edge. They form two facing pairs, R0 above MX, so that
each pair's pins face one shared channel that opens east onto the update
datapath. The plan's channel of 100 um overflowed at global route where the
words leave it (run R04), so the channel is 142.8 um. That is 19 of the
router's 7.2 um tiles plus 6 um, and the column script puts every pin edge
0.6 um inside a tile, so that the tile which holds an SRAM's pins lies more
than 90% outside it. A pin edge that cut its tile near the end gave single
tiles hundreds of tracks over (run R05). The top SRAM therefore stands up to
one tile below the core's north edge. The backs of the two pairs are at least
20 um apart, which is two keep-outs. The column is 784.48 um wide and about
4 x 191.34 + 2 x 142.8 + 20 = 1,071 um tall.

No cell is placed under the column west of the pin group: the rows there stop
at the die's centre line (``flow/port_canceller/rows.tcl``). The SRAMs block
Metal1 to Metal4, so logic under the column could only be reached from a
channel across the lower SRAMs, and it drew hundreds of vertical tracks over
them (run R05). Every word therefore leaves its channel eastwards, and the
logic fills the east half and the south band beside the pins.

The area without rows is about 711 x 565 um, a sixth of the partition. We
looked at it again when closing timing under the kit's Liberty 0.1.4
(``runs/r48_liberty_014.rst``). R48's partition global route ends with all
of its overflow in the port band, below y = 100 um and east of x = 700 um,
and with none under the column or beside it (``scripts/congestion_map.py``
on the router's last congestion report). That overflow comes from the hold
delay cells at the pins. Rows under the column would add no tracks in the
band, and logic placed there could again reach the SRAM channels only
across the lower pair, so the area stays empty.

We then tried the pin group and the band over the core's whole width (runs
fp01 to fp03, ``runs/fp01_fp03_port_band.rst``), with the band's rows under
the column and a corridor of open rows above its west half for the cells
that the band's region keeps out. The partition's global route then ended
with no overflow, and the nets into ``clean_data`` were routed direct. The
top did not route: 198 of u_port0's pins then stand over the bit loading
SRAM, and their nets and the equalizer link's share the strip between that
SRAM and the partition, where the top's global route ended 12,097 tracks
over. The pin group therefore stays on the east half until the spine's west
end is laid out for pins over the SRAM.

Rows are cut 10 um around every SRAM (``MACRO_HALO``). The kit has no tap or
end cells.

The SRAM's read takes 6.48 ns of the 8.70 ns period at the slow corner, so the
registers that capture its outputs are held in a band beside its pin edge,
just outside the keep-out, 30 um deep in the partition. In the partition that is the half of the
shared channel on the SRAM's own side. Left free, the placer pulled these
registers towards their loads: in a trial placement of the top they ended
3.7 mm from the bit loading SRAM, and the read path missed by 1.3 ns.

Every partition pin is on the south edge, in one group on its east half, from
the die's centre line (711.36 um) to the east edge of the core (1,413.12 um).

==================  ========================================================
pin group           value
==================  ========================================================
signal pins         359
length              701.76 um
pitch               1.92 um (4 Metal2 tracks, the widest whole-track pitch)
pins span           689 um
layer               Metal2
==================  ========================================================

The pins are frozen where the pin placer put them in run R08.
``scripts/freeze_pins.py`` wrote that placement into
``flow/port_canceller/pin_assignment.tcl``, which the flow sources at the
floorplan in place of its pin placer, and the floorplan hook stops if a port
has no pin there. The top of run R09 had been laid out on pins that a new
synthesis and placement of the partition moved, since the placer assigns the
slots by the cells it finds, and LVS then failed at all 355 edge pins. With
the pins frozen, the global placer diverged at the stock step coefficient of
1.05 (GPL-0307), with or without routability mode, and converged at 1.0 with
the same density of 0.60. Routability mode is off: in runs R07 and R08 it
ended by reverting to its first iteration (GPL-0089).

Each port register (the flop that captures an input or launches an output)
is kept in a band 80 um deep along the pin group by a region, together with
the port's buffer. The floorplan hook finds the registers by tracing each port
through at most one gate, and buffers the ports itself so that the buffers can
join the band. At the first placement the band held 348 registers and 349
buffers (about 25,900 um2) in 48,200 um2, so 54% dense. ``bc_symbol`` drives
nothing in the partition and has no register.

Top floorplan
-------------

The partitions ``u_port0`` to ``u_port3`` are placed west to east in R0 at
``x = 39.84 + p x 1,452.96`` and ``y = 260``. Only the spine holds standard
cells. The rows left in the channels and in the margins beside the partitions
are removed, because they are too narrow for the grid to reach.

The bit loading SRAM stands at the west end of the spine in MX, so its pins
face north towards the partitions. It starts 30 um east of the core's west
edge, which leaves a column for the buffers of the 142 west-edge ports and
the clock root. At 100 um its east end stood under 80 of u_port0's pins,
which reach their bank only through the strip between the SRAM and the
partition, and global route ended 126 tracks over there (runs R35 and R38). Its
capture registers are held above its pins as in the partition, in a band of
15 um. Only 37 um of spine are left above the SRAM, and the band leaves room
there for the SRAM's tie cells and buffers.

The rest of the spine is laid out by regions, all found by query. The placer
treats every region as a fence that keeps other cells out, so each one holds
whole groups of cells and leaves room for the buffers around it.

==============  ===================================  =========================
region          contents                             place
==============  ===================================  =========================
spine bank      registers on a partition's pins      80 um at the top of the
                (340 for each partition)             spine, under its pin group
west end        input stage, bit loading table,      below the banks, east of
                decoder and broadcast stage, with    the SRAM, 2,427 um long
                the logic that feeds their           (15,837 cells at 65%)
                registers
east end        output merge and FIFO, likewise      below the banks at the
                                                     east edge, 826 um long
                                                     (3,020 cells at 65%)
==============  ===================================  =========================

The first bank stops at the SRAM's keep-out. The two ends stop 20 um below
the banks, which leaves a corridor for the banks' fanout buffers and register
copies. The ends are sized from their cells' area at the floorplan. Without
them the placer put the broadcast registers at the median of the four banks
and stretched the gain and slicer stages over the spine (see
``runs/first_placement.rst``).

===========================  ===============================================
top pins                     place
===========================  ===============================================
``clk``                      north edge on TopMetal1, x = 24.26 um, the
                             track nearest the midpoint between the core's
                             west edge and ``u_port0``
``rst_n``, equalizer link    west edge, within the spine's height
output link                  east edge, within the spine's height
scan                         south edge, east of the bit loading SRAM
===========================  ===============================================

Power grid
----------

The partition is fed at its TopMetal1 straps, which are its supply pins.
Metal1 rails join them through via stacks. The SRAMs' supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``) stand upright on Metal4, so a Metal5 grid over each
SRAM crosses them and joins the TopMetal1 straps above. Metal5 straps in the
standard cell grid itself would run parallel to the Metal1 rails and leave
rails between them unconnected (PDN-0179), so Metal5 is kept to the SRAMs.

=======================  ===========  ========  ===============================
partition grid           width (um)   pitch     joined to
=======================  ===========  ========  ===============================
Metal1 rails             0.44         3.78      TopMetal1
TopMetal1 straps (pins)  2.2          75.6      partition supply pins
Metal5 over each SRAM    2.2          12.0      SRAM Metal4 pins, TopMetal1
=======================  ===========  ========  ===============================

The pitch of 12 um over the SRAMs puts three VDD straps over the 38.8 um band
of ``VDD!`` pins at the SRAM's pin edge.

The top's own grid has Metal1 rails and TopMetal1 straps in the spine, and
TopMetal2 straps across the whole die, which are the top's supply pins. A
macro grid over each partition joins the TopMetal2 straps to the partition's
TopMetal1 pins with vias only. The bit loading SRAM has the same Metal5 grid as
in the partition. No ring is drawn.

========================  ===========  ========  =============================
top grid                  width (um)   pitch     joined to
========================  ===========  ========  =============================
Metal1 rails (spine)      0.44         3.78      TopMetal1
TopMetal1 straps (spine)  2.2          75.6      TopMetal2
TopMetal2 straps (pins)   4.0          75.6      partition TopMetal1 pins
========================  ===========  ========  =============================

Every TopMetal2 line is 4 um wide. The kit's TM2.bR spacing of 5 um applies
only to lines wider than 5 um, so it does not arise. The static IR-drop limit
of 3% is shared as 2.0% inside a partition and 1.0% in the top. Sign-off's
static analysis of the closure run R48 reads 0.098% in the partition and
0.116% in the top, fed at the supply pins of each level (R45: 0.107% and
0.106%).

Clock plan
----------

The clock enters at the northwest corner, on TopMetal1, in the west margin.
Since the partitions' TopMetal1 grid blocks the top over them, the trunk
descends the west margin on TopMetal1, runs east along the spine on Metal5,
and fans out as a balanced H to the four partition clock pins, which sit in
the partition pin groups. The limits are 5.1 ns of insertion to every flop
and SRAM and 0.7 ns of skew over the whole design, at both corners. An
SRAM's clock must not arrive later than its capture registers', because its
read takes 6.48 ns of the 8.70 ns period.

Clock budget
~~~~~~~~~~~~

The flat run of runs R34 and R35 read 6.506 ns of insertion and 1.846 ns of
skew at slow. Its parts, from the same run and the levels' own sessions:

- The top's trunk reached its leaf buffers at 2.54 to 2.68 ns. The first
  0.6 ns went from the pin to the root's output, because the port's own
  driver took the whole TopMetal1 run down the margin.
- Three partition pins had a pad of drive 2 in front of their 176 fF, which
  took 0.5 ns, so u_port3's pin, the one without a pad, arrived 0.6 ns
  before the others.
- Inside the partition, the pin took 0.54 ns to the tree's root, and the
  sinks spread from 2.35 to 3.42 ns: gated trees up to six buffers deep, the
  other branches padded to them, and up to 0.44 ns of useful skew.

The budget below holds at slow with late derates. Fast scales with the
cells and is held to the same skew.

==========================================  ===========  ================  ==================
item                                        budget       margin            R48 routed
==========================================  ===========  ================  ==================
top: ``clk`` to each partition clock pin    2.5 ns       pins in 0.1 ns    2.408 to 2.598 ns
                                                                           before the ECO's
                                                                           pads (4 pads)
partition: pin to its latest sink           2.3 ns                         not read alone
insertion, latest sink                      4.8 ns       0.3 ns to 5.1     4.685 ns
partition window: branches                  0.15 ns      pads round down
partition window: SRAMs ahead               0.20 ns
partition window: useful skew               0.10 ns      one pad
partition window: input capture ahead       0.20 ns
partition window, total                     0.45 ns                        0.540 ns
top's own sinks                             within the                     0.449 ns
                                            partitions'
                                            window
skew                                        0.70 ns      0.15 ns           0.586 ns
==========================================  ===========  ================  ==================

The routed figures are ``make flat-timing`` on the closure run R48, slow
corner (``runs/r48_release.rst``); the pin arrivals are the top's first ECO
round's reading on sign-off's extraction of the routed trunk, before it
padded u_port2 and u_port3 twice each. Run R45 read 4.707 ns of insertion,
a window of 0.530 ns and 0.608 ns of skew; run R42 with R43 read 4.621 ns
and 0.597 ns. Runs R40 and R41, with the input
capture registers 0.35 ns ahead and the pins balanced on the placement
estimate only, read 0.66 ns inside each partition and 0.851 ns of skew; the
lead was then cut to 0.20 ns, and the top's first ECO round pads the pins
that sign-off's extraction of the routed trunk reads early (Top trunk). The
partition's window still reads 0.09 ns over its budget of 0.45 ns, which
the skew's margin of 0.15 ns (0.70 against the window and the pins' 0.1 ns)
takes. In run R56 the window inside each partition reads 0.480 ns and the
flat skew 0.564 ns at slow, insertion 4.844 ns; run R55, before the clock
round's clock outliers step, read 0.700 and 0.774 ns.

The margin under 5.1 ns covers the gap between the flow's estimate and
sign-off's extraction, which was 0.2 ns on the trunk of run R35. The
partition's window is its registers' balance tolerance, the SRAMs' lead and
the useful skew of the timing ECO. The top balances its own registers to
the partition pins' arrival plus the partition's mean internal latency
(``clock_latency.mk``), so they fall inside the same window. The timing
views of release 1.1 write that latency without the SDC's derates (1.729 ns,
against 1.801 ns in R48's views), so the top scales it by the late derate of
1.05 (``PARTITION_CLOCK_DERATE``) to compare it with its own derated
arrivals; flat timing of R49 reads the partition's mean 1.80 ns after its
pin.

Partition tree
~~~~~~~~~~~~~~

Before the tree (``flow/common/clock_gate_copies.tcl``), every clock gate is
copied once for each group of at most eight registers within 120 um, found
by splitting its registers' box across its longer side, and each copy stands
among its group and drives it through one buffer of drive 4. Over eight
registers the cut falls on a whole number of groups, so that the groups come
out full: cut at the median, as up to run R41, the 43 gates took 535 copies
of 5.6 registers on average, and from run R42 on 445.
The tree builder then builds only the root's tree, with the copies, the free
registers and the SRAMs as its sinks, grouped by eight within 100 um (its
default had grouped the gates by four over 1,569 um). A gate has a weak
output, so it drives one buffer and not its eight registers, which would
break the clock slew limit at typical.

After the tree (``flow/common/clock_balance.tcl``):

- A buffer of drive 16 beside the clock pin takes the run to the root. The
  pin itself moved to the west end of the pin group, the point of the pin
  edge nearest the root (``flow/port_canceller/pins_frozen.tcl``).
- The builder's own delay buffers are removed where that keeps every fanout
  within 8, and a register or SRAM more than 250 um from its driver gets a
  buffer beside it.
- Every branch (each gate, the free registers of each leaf net, each SRAM)
  is padded at its root until its mean arrival is within 0.15 ns of the
  latest one, at most two pads a round over up to six rounds, since a pad
  that drives a gate or a leaf takes more than its nominal 0.1 ns. Each SRAM
  aims 0.2 ns earlier than the rest, and each register that captures an
  input 0.20 ns earlier (``PORT_INPUT_LEAD``, 0.35 ns up to run R41).
  A pad drives one pin, so it is a buffer of drive 1 from run R42 on (7.3
  um2 against drive 2's 9.1). Run R40 needed 1,520 pads, its branches'
  mean arrivals spreading from 1.506 to 2.337 ns before padding; run R42's
  spread from 1.508 to 2.110 ns and needed 255.

The mean arrival at the partition's registers, from its clock pin at the slow
corner, is written with its slow timing view (``clock_latency.mk`` beside the
views), and the top reads it. The timing ECO's useful skew is held to one
pad (0.1 ns) on a gate, inside the window. The ECO also holds every clock
pin to 0.20 ns of slew at slow (``ECO_CLOCK_SLEW``), which stands for
sign-off's 150 ps at typical, a corner that the ECO does not load: the
partition's clock arrivals read 1.55 times slower at slow than at typical
(1.921 against 1.243 ns, run R40), and R40's leaf pad at 215 ps at typical
had been left alone because Liberty's own limit is far above it.

Top trunk
~~~~~~~~~

``flow/straiten_nc/clock_trunk.tcl`` builds the trunk before the tree builder
runs. A buffer of drive 16 stands under the clock pin, in a few rows kept in
the west margin's north end for it (``flow/straiten_nc/rows.tcl``; a
placement blockage keeps other cells out until the trunk is built). It
drives the TopMetal1 run down the margin to a root buffer at its foot, and
repeaters at most 900 um apart carry the trunk east to the midpoint of the
four partition clock pins, in the corridor between the banks and the
spine's ends. From the midpoint one repeater on each side leads to a branch
buffer midway between two pins, and each branch feeds two leaf buffers under
the pins. The two halves are mirror images, so the four pins see the same
number of stages and the same wire.

Each leaf buffer drives its partition's clock pin alone and one group net,
which carries the top's own registers, clock gates and SRAM in that quarter of
the spine. The top's gates are copied as in the partition, and the tree
builder builds only the trees under the group nets. Every clock net of the
top is routed on Metal4, Metal5 and TopMetal1, with Metal4 closed to the
router in the west margin, so that the trunk descends there on TopMetal1 and
runs east on Metal5, the only horizontal clock layer.

The plan's double-width rule on the Metal5 trunk is not applied. The global
router counted a wire under a non-default rule at about a hundred times its
tracks (a usage of 200 in a tile for a rule two tracks wide, run R06), routed
the trunk through the partitions' blocked area and did not converge. The
tree builder's own rule for root nets is left off for the same reason.

The balance on the placement estimate left the routed trunk unbalanced:
sign-off's extraction of run R41 read the partition clock pins at 2.575
(u_port0), 2.545, 2.424 and 2.407 ns (u_port3). The top's first ECO round
(``flow/straiten_nc/partition_clock_pins.tcl``, ``ECO_CLOCK_ROUNDS = eco1``)
therefore pads each pin that arrives more than half a pad before the latest,
on sign-off's extraction of the routed layout, with as many buffers of drive
16 between its trunk leaf and the pin as bring it nearest to the latest, each
counted at 0.10 ns. On a trial on R41's layout two pads on each east pin took
their partitions' latest sinks 0.20 ns later and the flat skew at slow from
0.851 to 0.689 ns.

The top's own groups hang from the same leaves, so they come early with the
east pins, and the pins' pads left them there: in R49 the registers of
groups 2 and 3 stood 0.25 and 0.30 ns before their partitions' mean, group 3
held the earliest sink of the design (``g_spine[3].u_bank.bc_sample[22]``,
4.086 ns at slow against 4.769 ns at u_port2's latest), and the output
registers in group 3 stood 0.20 ns before the flat mean arrival at fast,
which left 0.010 ns of hold at ``out_data[99]``. The same ECO step now also
pads each group whose registers' mean arrival is over half a pad before the
latest partition's mean, between its trunk leaf and its first delay buffer.
A group later than every partition by more than half a pad raises the
target, so that the partitions are padded to it. The step
reads every arrival on sign-off's extraction and finds the groups by
tracing the registers' clock paths to their delay buffer, so it holds for
any pin position and trunk as long as the top's registers hang from the
trunk leaves through ``clock_group_N_delay_1`` (``clock_trunk.tcl``) and
the partitions keep identical trees whose mean the view gives. On trial sk1,
the top rebuilt from R49's placement, the groups' means came within 0.05 ns
of the partitions' and the flat skew at slow read 0.590 ns under Liberty
0.1.3 and 0.602 ns under 0.1.4, with +0.116 ns of hold at ``out_data[99]``
(``runs/sk_flat_skew.rst``).

The same balance script then pads the top's branches, with each partition
counted at its pin arrival plus its mean internal latency. The delay that
all branches of a group net share is padded once on the group net (four
fifths of it), and each branch then gets the rest. A partition pin is
padded, if at all, with a buffer of drive 16, since a pad of drive 2 on its
pin took 0.5 ns in run R35. The clock nets are estimated there at Metal5's
resistance and 0.17 fF/um (``CLOCK_WIRE_RC``), which the routed trunk of run
R09 measured (0.12 to 0.22 fF/um on the spine's Metal5 nets).

Port budgets
------------

Top port budgets are the specification's and count from the mean clock arrival
at the registers (``at_mean_arrival clk``).

=========  ==========================  ==========================
mode       inputs (max / min)          outputs (max / min)
=========  ==========================  ==========================
``func``   3.5 / 0.0 ns                4.3 / 0.0 ns
``shift``  16.0 / 0.0 ns (40%)         20.0 / 0.0 ns (50%)
=========  ==========================  ==========================

Every partition port meets a spine register directly under the pin group,
clocked with the partition's registers. The partition's budget is the part of
the path outside it, also counted from the mean clock arrival.

==============================================  ===========  ===========
outside the partition, slow corner              input        output
==============================================  ===========  ===========
spine register clock to output (30 fF, +5%)     0.50 ns
wire of up to 250 um and one buffer             0.30 ns      0.30 ns
spine register setup (scan flop)                             0.70 ns
skew between spine and partition registers      0.30 ns      0.30 ns
margin                                          0.90 ns      0.70 ns
budget (max)                                    2.0 ns       2.0 ns
==============================================  ===========  ===========

That leaves 8.70 - 0.26 - 2.0 = 6.44 ns for a path of under 80 um inside, so
the port band, not the budget, decides these paths. The hold budgets count the
fastest outside path: the spine register's clock to output at the fast corner
(about 0.2 ns) less a skew of 0.1 ns gives an input minimum of 0.1 ns, and the
merge register's hold needs an output minimum of 0.0 ns.

In ``shift`` the top passes its scan ports straight to the partition, so the
partition budget is the top's share plus 2 ns for the wire across the spine:
18.0 ns on inputs and 22.0 ns on outputs.

These budgets are checked by flat timing over both levels in all four copies
and revised once from that run.

Flat measurement and revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-budgets`` reads, in the flat sessions, what each budget stands
for in every copy: the latest and earliest arrival at the copy's loads of
each input, and the required time at the copy's driver of each output, both
from the copy's mean clock arrival. On the layouts of runs R16 and R21, 25
figures fall outside the budgets above (``runs/budgets_r16_r21.rst``). On
the layouts of runs R26 and R30, and again on the final ones of runs R34
and R35, read with the flow platform's Liberty as sign-off reads it, 26 fall
outside, and every figure lies inside the revised budgets below
(``runs/excerpts/budgets_r34_r35.txt``).

- No broadcast or scan input meets its minimum of 0.1 ns. The spine register
  launches on its early clock, 0.31 ns before the mean at slow under the 5%
  derate, which the derivation left out.
- ``rst_n`` arrives 2.18 ns after the mean in u_port3, and ``init_busy``
  needs 2.35 ns outside u_port0, each through one slow gate or buffer of the
  top.
- The scan ports are wired straight to the top's own scan ports, so they
  carry the top's 3.5 and 4.3 ns plus about 1.1 ns of buffer and spine wire.
- u_port3's clock pin arrives 0.37 ns before its spine bank, and the other
  three about 0.1 ns after theirs.

The revision below keeps at least 0.1 ns over the worst copy as measured and
over the same copy with its clock offset at the adverse end of 0.30 ns at
slow and 0.15 ns at fast, which the top's rebuilt clock tree is to hold.

================  =====  ======  ======
group             bound  old     new
================  =====  ======  ======
broadcast in      max    2.0 ns  2.5 ns
broadcast in      min    0.1     -0.4
cleaned out       max    2.0     2.7
cleaned out       min    0.0     -0.3
scan in           max    2.0     5.3
scan in           min    0.1     -0.5
scan out          max    2.0     5.5
scan out          min    0.0     -0.1
================  =====  ======  ======

The revised minimum budgets left R16 short of hold at 311 broadcast inputs
(worst -0.43 ns at fast), 24 cleaned outputs and 4 scan chain heads, so the
partition repairs hold in its port band under them. The revision is applied
from run R36 on, in both modes' SDC and in ``signoff/port_canceller.toml``,
where the first entry holds the loosest group and the others tighten it.
Hold does not depend on the period, so ``shift`` takes the same minimum
budgets. The repair put 931 delay cells into the port band at the clock
tree stage of run R36, and its global route overflowed by 2,419 tracks
there. Three changes bound the repair:

- the registers that capture an input aim ahead of the other registers at
  slow (``PORT_INPUT_LEAD``), within sign-off's port register skew of 0.5
  ns: 0.35 ns up to run R41, which left about 0.16 ns less to repair at
  fast, and 0.20 ns from run R42 on, since at 0.35 the lead took over half
  of the partition's clock window (Clock budget);
- the flow's hold repair before routing keeps a margin of 0.05 ns, and the
  ECO repairs on sign-off's parasitics with 0.10 ns;
- the global route allows the congestion that remains (about 1,300 tracks
  with some 900 delay cells), which the detailed router clears.

A deeper band (140 um, run R37) spread the same cells further from their
pins and ended with more overflow, so the band stays 80 um deep. On the
layouts of runs R40 and R41 every flat figure lies inside the revised
budgets (``make flat-budgets``, ``runs/excerpts/budgets_r40_r41.txt``); the
closest is ``bc_ref[3]`` of u_port3 at 2.396 ns against 2.5.

Constraints and scan
--------------------

Each level has one SDC per mode in ``flow/sdc``. The flow reads the ``func``
file with ``SCAN_EN_FREE`` set. It then leaves ``scan_en`` free, so that the
shift paths get hold repair, and gives the paths from ``scan_en`` four
functional cycles, because the shift clock is 40 ns. The bench asserts in
every run that ``scan_en`` holds for at least four cycles after each change.
Timed in one cycle instead, ``scan_en`` missed by 4.59 ns at the top's
partition pins, since it crosses the whole spine. Sign-off reads the same
file without the variable and holds ``scan_en`` low by case analysis.

The partition's ``port`` register samples the ``port_id`` strap at every
edge, and the top ties each copy's strap to its number, so from the first
edge on the register never changes. In the ``func`` file its paths get two
cycles, with hold at the launch edge (``PORT STRAP``); the ``shift`` file
keeps one cycle, since there the register is a scan cell. A yosys proof on
the whole RTL (``tests/formal/port_straps.ys``, run by ``make formal``) shows
that, from any state and for any inputs, each copy's register holds its
number after one edge; it fails, as it must, on a copy in which ``u_port2``'s
strap is 1. ``make flat-timing`` sets the same exception inside each copy.
The exception was added after run R45: every partition path under +0.15 ns
in R45's sign-off but the scan input path started at ``port[1]``, through
the 128-bit lane selects and the prediction's adders, and its last ECO
round, tried again as r45v, read ``u_prediction.tap_im[15]`` at -0.055 ns
where R45 had read +0.0002 ns; with the exception sign-off read r45v at
setup +0.164 ns. At-speed capture of these paths in a test needs the
same two cycles; the stuck-at scan test that the chains serve is not
affected.

Flops are swapped for their scan twins right after the floorplan, because
``scan_replace`` crashes on this kit once the power grid exists. After the
first global placement the chains are stitched by location between the scan
ports that stand in the RTL. Each chain takes an equal share of the flops from
west to east, cut into an even number of upright lanes that run north and
south in turn, so every chain starts and ends at the south edge.

==============  ======  ====================  =================
level           chains  scan bits             flops per chain
==============  ======  ====================  =================
partition       4       ``scan_in[3:0]``      769 to 770
top             4       ``scan_in[19:16]``    923 to 924
==============  ======  ====================  =================

Routing and repair
------------------

Both levels run the project's global route script. The partition's
global route ended about 1,300 tracks over in its port band, where the hold
repair of the revised minimum input budgets puts about 900 delay cells (a
trial without them ended with none, run R40), and its detailed router
cleared them. In R40 the upright tracks also ran out east of the SRAM column:
Metal4 stood full over about 430 um of the logic between the channels' mouths
and the port band, and the global router took the normaliser's net into
``matrix_fields[99]`` 550 um east around it and 900 um back, where the repair
then put eight repeaters (1.5 ns of the worst path, -0.715 ns at sign-off),
while Metal2 used 47% of the tracks that its derate of 0.65 left. From run
R42 on the partition derates Metal2 by 0.50 (``GRT_METAL2_ADJUSTMENT``),
which opens 43% more of it to the global router: R42's global route ended
334 tracks over (1,344 in R40), and the worst slack before its repair read
-1.23 ns against R40's -3.51. The top's global route ended with
about 130 tracks over at the east end of the bit loading SRAM, where its
words and the first bank's broadcast turn (runs R09 to R35). With the SRAM
70 um further west and Metal5 over it derated as elsewhere, about 20 tracks
are left, which the detailed router clears. A region adjustment of 0.0 on
Metal5 over the SRAM, meant to free the layer there, took 819 tracks away
instead, so no capacity is raised by region.

The top repairs antennas on the global route's guides before the first
detailed pass (``flow/straiten_nc/antenna_repair.tcl``: 404 layer jumps
and 120 diodes on a trial). Before, the detailed router found 257 nets over,
most of them broadcast nets into the spine banks of about 1.5 mm, added 813
diodes and routed again four times, and the route stage took 3 hours; with
the repair it took 34 minutes on the same trial. The detailed router keeps
up to eight rounds of its own repair, since the trial needed six. The flow's stage stops on any overflow in its incremental
routes after repair (``GRT-0232``, ``GRT-0116``), so both levels run their own
script (``flow/common/global_route.tcl``): one route with
``-allow_congestion``, then the flow's repair of slew, capacitance, setup and
hold on the global route's parasitics, each followed by an incremental route
that also allows congestion. Both levels repair every failing endpoint with a
setup margin of 0.3 ns over the flow's estimates, since sign-off's slow
extraction reads slower.

With ``REPAIR_BOTH_REVISIONS`` = 1 the partition also times the other
standard-cell revision's slow corner from placement to global route, a third
corner beside the chosen revision's slow and fast ones (``REPAIR_CORNERS`` in
``flow/common/liberty.mk``: ``slow fast slow_lib014`` under the default
0.1.3), so that its repairs at placement, after the clock tree and at global
route build setup margin under the kit's 0.1.4 before routing, where repairs
against 0.1.4 had rerouted hundreds of nets through the full port band and
lost more than they gained (trials r48p and r48q,
``runs/r48_liberty_014.rst``). In trial fl2 (``runs/fl_repair_014.rst``) it
raised setup after the tree from -0.214 to +0.213 ns under 0.1.4 and from
+0.120 to +0.270 ns under 0.1.3, but the routed partition's worst path then
ended in an output register of the port band, and after the ECO rounds it
read -0.776 ns under 0.1.3 and -1.035 ns under 0.1.4 (R49: +0.140 and
-0.150 ns), so the setting stays off until the port band is relieved. Each
repair step logs the worst setup and hold of every corner before and after it
(``FLW-0933``). Note that:

- OpenSTA links every corner's cells to those of the first Liberty read, the
  chosen revision's slow one. The conditional arcs of ``a21o`` B1,
  ``mux2`` S and ``mux4`` S0 and S1 do not match between the revisions
  (``STA-1111``), so the third corner times them with the first library's
  tables. At slow those tables are equal in both revisions (``report_dcalc``
  reads the same delays to 0.1 ps as a session of 0.1.4 alone), but at fast
  a fourth corner of 0.1.4 would time those arcs with the slow tables (0.290
  against 0.134 ns on one ``mux2_1``), so no fast corner of the other
  revision is added. ``STA-1140`` only notes that the two revisions' slow
  libraries share a name.
- The clock tree is built and balanced with the third corner loaded, and
  the balance reads each branch at its later arrival of the two revisions.
  The tree of trial fl2 has 563 branches and 458 balance pads where R49's
  has 558 and 255.
- After the clock tree the setup repair strung single-load buffers in
  chains on side paths (83 buffers in 7 chains in trial fl1, 33 of them
  3.8 ns of the worst path). The chains go whatever the corners
  (``flow/common/buffer_chains.tcl``, as in the ECO rounds) and a second
  setup pass sizes and swaps only before hold repair. R49's tree had none.

Sign-off's extraction still finds long routed nets much slower than the
flow's estimates, so both levels end with a timing ECO on the routed
database (``flow/common/eco_timing.tcl``, ``make eco-LEVEL``). It runs in
rounds (``ECO_ROUNDS_LEVEL``: ``eco1 eco2 eco3 eco`` at both levels), each a flow variant of its own that starts from the
finished layout of the round before, the first from the base variant, and
reads sign-off's own extraction of that layout at each corner. A round

- reads the level's SDC again over sign-off's parasitics, so that the port
  budgets count from this layout's mean clock arrival, as sign-off's do;
- times, at the top, four scenes, the slow and fast corners of both
  standard-cell Liberty revisions (``ECO_SCENES_straiten_nc``: ``slow fast
  slow_lib014 fast_lib014`` under the default ``LIBERTY_REVISION`` of
  0.1.3), each with the SPEF of its corner, so that every repair below
  meets its margin under the kit's 0.1.4 as well as under the 0.1.3 that
  sign-off reads (``runs/liberty_revisions.rst``); the top's scenes of 0.1.4
  read the partition's views of that revision (``_lib014``). The
  partition's rounds time the chosen revision's slow and fast corners
  alone: with both revisions' scenes its rounds from the base layout ended
  at -0.987 ns at sign-off (trial r48q, ``runs/r48_liberty_014.rst``);
- clones each clock buffer that drives more than ``CTS_CLUSTER_SIZE`` loads
  on its own input net, one clone for each further group of 8 loads taken in
  order of x, so that no stage is added to the branch;
- upsizes weak drivers within their family and buffers those with no larger
  size;
- removes chains of four or more single-load buffers that stand less than
  40 um apart on average, and buffers nets over 40 fF on failing paths every
  250 um (left out with ``ECO_LONG_WIRES`` = 0);
- where a level sets ``ECO_OUTPUT_WIRE_FF`` (the top, 150 fF), buffers
  every 250 um each net from an output port back through its buffers to
  the first other cell whose wire is over that load: in run R54 the top's
  ``eq_ready`` register drove 157 fF of wire to its port buffer and that
  buffer 392 fF to the pin, and the pin's slew read 1.14 ns on the netlist
  and 1.02 ns on the timing view at slow, beyond the 10% that ``make
  handoff-readback`` allows;
- repairs setup by sizing only (pin swaps too up to run R43), with ``ECO_SETUP_MARGIN``, and
  hold with ``ECO_HOLD_MARGIN`` (the flow's ``HOLD_SLACK_MARGIN`` where a
  level sets none); both margins stand for the nets that the round changes,
  which it can only estimate, and each level's configuration names the run
  whose gap between the round's own figures and sign-off's set them;
- gives every net with loads that sign-off's SPEF leaves unannotated, or
  annotated without some of its pins, its placement estimate after each read
  of the SPEF (``est::estimate_parasitic_net``), because OpenSTA otherwise
  leaves such a net without any wire: the nets that a round adds read 0 fF
  in its later checks (trial r48c). A driver with loads still without
  parasitics stops the round (``FLW-0925``), and a net with loads missing
  from the first read, of the unchanged layout, is warned (``FLW-0924``);
- reads sign-off's SPEF again over fresh estimates after the hold repair
  and puts one delay cell (``ECO_HOLD_CELL``) in front of each register or
  SRAM pin still short of half the hold margin, where its setup slack leaves
  ``ECO_HOLD_SETUP_ROOM`` (1 ns): the repair had read the top's
  ``eq_data[14]`` path as mended in three rounds without adding a cell to it
  (it had only changed the session's parasitics of the port's net), and
  sign-off read it at -0.065 ns (run R41); a pin that a buffer drives
  alone gets the cell at that buffer's input (commit b85286b), and after
  the legalisation a cell that stands over ``ECO_HOLD_CELL_REACH`` (25 um)
  from its pin, or whose endpoint's setup falls under the round's margin,
  is taken out again (commits 98b23a9 and 17c77ba): in R45 the legalizer
  had set one down 161 um away in the full port band, and sign-off read
  -0.450 ns of setup there (``runs/r45_release.rst``);
- buffers every SRAM output whose net is over 90% of the SRAM's 64 fF
  last, beside the SRAM pin, because setup repair can size an SRAM output's
  loads past the limit;
- locks every unchanged cell around the detailed placement and routes again
  every net of each added, resized or moved cell, but of a cell that stays
  in place only the nets that its pins took on, then repairs antennas 20%
  under each limit in up to five rounds, each with its own detailed route,
  and warns of nets still over (``FLW-0952``). Up to run R44 it took three
  plain rounds, and R44's top went from 2 to 2 to 7 nets over in them.

In the rounds named in ``ECO_CLOCK_ROUNDS`` (the partition's third, the
top's first) clock steps come first, on sign-off's parasitics. The top's own step
balances its partition clock pins (Top trunk); the partition has four:

- useful skew, where a clock gate whose registers miss ``ECO_SKEW_TARGET``
  (0.15 ns) is delayed by pads at its clock input, as many as the target
  needs and its registers' outgoing paths allow beyond the target, at most
  ``ECO_SKEW_MAX_PADS`` (6 up to run R34, 1 from run R40 on), except at gates that clock an SRAM or a port
  register;
- far registers (from commit 27621cb), where a register at its largest
  size that starts a path under the setup margin, drives more than
  ``ECO_FAR_REGISTER_CAP`` (100 fF) and has ``ECO_FAR_REGISTER_ROOM``
  (1.0 ns) of setup slack at its inputs moves to the centre of its output
  net's loads, a port register only as far as the port band's edge (from
  commit de1ad22), so that it stays within about 80 um of its pin. In runs
  R46 and R47 the ``reset_n`` register, an input
  capture register in the port band (``sg13g2_sdfrbpq_2``), drove two
  buffers 230 um away over a route of about 700 um around the band's full
  upright tracks (214 fF at sign-off), and the partition missed setup by
  0.077 ns from it, while its input had 3.5 ns to spare. Two earlier tries
  failed: a buffer beside the register's output (commit ef18f9f, trial
  r46q), which the legalizer set 137 um away in the full band (-0.353 ns),
  and moving the register to the input net of its balance pad (commit
  2308894), which would have put it 0.072 ns before the earliest register,
  outside the window, and so left it; that step also stopped OpenSTA in
  run R47 (``runs/r46_r47_closure.rst``);
- late port registers, where a port register more than ``ECO_PORT_LATE``
  (0.40 ns) after the port registers' mean moves to an earlier clock net of
  its own gate nearby, or else the first buffer up its clock path that stands
  over 200 um from its loads moves to their centre;
- clock outliers (from commit 4b05798), where a group of sinks behind a
  balance pad that arrives over ``ECO_CLOCK_LATE`` (0.25 ns) after the
  registers' mean loses that pad, and the one before it while still late,
  if every sink of the group stays after the mean less the balance
  tolerance and has the pad's delay and the setup margin to spare at its
  inputs, and an SRAM that one pad brings nearer its aim
  (``SRAM_CLOCK_LEAD`` ahead of the mean) gets that pad. The branches are
  balanced on placement estimates, and sign-off's extraction of run R55's
  routed tree put ``u_lambda_terms.floor_value[0]`` and ``[1]``, two pads
  behind a leaf buffer on a 392 fF clock net, at 2.245 ns, and the one SRAM
  without a pad at 1.545 ns, against a mean of 1.848 ns: 0.700 ns inside
  each copy and 0.774 ns of flat skew against 0.7. In run R56 the step took
  out both pads before the floor registers and one before
  ``u_update.active[52]``, and padded ``memories[2]``.

Run first on the base layout the clock steps made 45 pads and 215 hold
buffers and read 0.3 ns worse than a plain round (run R23), so in the
partition they wait for the third round, where few paths are left to move.
A plain round follows it, because the clock round's reroute can lengthen a
net that no later round would read: in run R54, where the clock round was
the last, ``u_state_store.state_word[72]`` grew from 178 to 279 fF of
extracted wire in it, and sign-off read its driver at 323.1 fF against the
300 fF limit.

OpenROAD's setup repair crashed in the top's fourth round of run R43
(``Signal 11`` in the global router's callback on a cell swap), also with
other thread counts and with only the layout, SPEF and SDC loaded. A round
that crashes so runs again with ``ECO_OWN_SIZING``, which sizes the cells of
each failing path one at a time and keeps a size only where the endpoint's
slack improves; if that fails too, the round keeps the layout of the round
before, and ``ECO_CRASHED.txt`` beside it says so (``flow/flow.mk``). In R43
the second try stopped too (``Signal 6`` in OpenSTA), and the third round's
layout is final. R44 ran the top's third and fourth rounds again without pin
swaps; the fourth crashed the same way and the second try stopped again, so
pin swaps were not the cause, and again the third round's layout is final.
In the release run R45 the fourth round did not crash. The second try had stopped on the ECO's own mistake: it read each failing
path from OpenSTA after cells on earlier paths had been swapped, and the
swaps had renewed the graph edges that those paths held. From commit
61b2529 it reads every path's endpoint and cells before it changes a cell;
on R44's third-round layout it then sized 72 cells in two passes and the
hold repair after it ran through (a trial session that stopped before the
routing). In the top preview on trial r47f and again in the closure run R48 the
fourth round crashed in the setup repair (``Signal 11`` in
``GlobalRouter::getPinGridPositions``, from an ``UnbufferMove``), and its
second try sized its cells and then stopped in OpenROAD's detailed route
(``vector<bool>::_M_fill_insert``), so there too the third round's layout is
final; sign-off's extraction had read it at +0.14 ns of setup
(``runs/r48_release.rst``).

The cause was found on a copy of R48's third-round layout (trials r48c to
r48e, ``runs/r48c_r48e_eco_round4.rst``). ``repair_timing`` takes
detailed-routing parasitics whenever every net has its wires, and each
move then calls the global router, which the ECO's session never builds,
so the router holds no nets. Rounds that had inserted buffers or pads
before the repair left new nets without wires and kept the placement
estimates, which is why only the top's fourth round crashed. Starting the
router's incremental route first (r48c) stopped the crash, but the repair
then judged a new hold cell on ``eq_tone[7]`` by the global route's
estimate at +0.43 ns, and sign-off read -0.55 ns. The repairs now run with
OpenROAD's ``design_is_routed`` held at 0, so they keep the Steiner
estimates and never reach the router. On that layout the fourth round then
ran through to GDS, and sign-off's timing groups read setup +0.262 ns and
hold +0.089 ns (r48d). The second try with the own sizing also ran through
on it, past the detailed route pass where R48's had stopped (r48e).

The list of electrical violators that the round reads left out
``fanout6985/X`` of the top at 300.7 fF against 300 (runs R43 and R44):
OpenSTA drops a pin whose excess is below its comparison tolerance from
that list, though it reports the same pin as ``VIOLATED`` when it is the
worst. From commit e91bc3d the worst capacitance pin of the full report
counts as a miss too, and on R44's layout the round upsized that pin.

The last round's variant, ``eco``, holds the final layout of each level: the
top is built on the views of the partition's ``eco`` variant, and sign-off,
the hand-off views and the project's own layout checks read both levels from
it. The rounds and their figures are in ``runs/r15_r21_eco.rst`` and, with
the clock steps, ``runs/r22_r30_clock_eco.rst``.

Checks
------

``scripts/check_floorplan.tcl`` (``make check-floorplan-LEVEL``) holds a placed
database to the rules above and prints one line per check: utilization,
keep-outs, pin edges, SRAM column or partition row, channels, the die's aspect,
the port band, the SRAM capture bands, scan flops and chains, macro legality
(fixed, inside the core, on the 5 nm grid, no overlap), the supply connection
of every cell and macro, the routing layer limit and the supply pin layer. It
exits 1 on any failure or on a check that cannot run.

The supply check found 7,122 supply pins of repair buffers unconnected on its
first run, because the placement repair added buffers after the flow's last
``global_connect``. The repair hook now connects them. The macro check was
seen to fail on a copy of the partition with one SRAM moved onto another.
