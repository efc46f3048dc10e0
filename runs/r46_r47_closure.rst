R46 and R47: the strap exception, early launch and the closure run
==================================================================

The release run R45 (``runs/r45_release.rst``) left the partition open on
one setup endpoint, and its trials r45t and r45v moved the miss from the
scan input path to ``u_prediction.tap_im[15]``, a long path from the port
register ``port[1]`` (-0.055 ns in r45v).

The strap exception
-------------------

Every setup miss and near miss of trial r45v, -0.055 to +0.12 ns, started
at ``port[1]``, the partition's strap register. It loads the copy's number
from the partition's ``port_id`` pins, which the top ties to constants, at
every clock edge, so it holds that number from the first edge on and a path from it needs no single-cycle bound in
``func``. Commit 21be1a1 gives paths from that register two cycles for
setup in the partition's ``func`` SDC (and the same in each copy of the
flat timing), with a yosys proof on the whole RTL that each copy's strap
register holds its number from the first edge on (``make formal``, with a
self-test on a copy whose ``u_port2`` strap is 1, which must fail;
``doc/verification.rst``, Strap proof). Sign-off read r45v's layout again
with that SDC: setup +0.164 ns, hold +0.093 ns, and the electrical, clocks,
antenna, sdc, constrained and exceptions groups passed. The sign-off
command's exceptions group notes that a multicycle path needs the
project's own proof.

R46: the first try of the closure run
-------------------------------------

R46 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
21be1a1, at 8 threads. It was stopped during the top's flow, once the
partition's early sign-off (groups parasitics, slack, electrical, clocks
and antenna on its final layout) had read one setup miss:
``u_prediction.tap_im[15]`` at -0.077 ns (1 of 6,936 endpoints), started at
the ``reset_n`` register, with the next endpoints at +0.025 ns
(``tap_im[16]``), +0.076 ns (``tap_im[14]``), +0.088 ns (``clean_data[12]``)
and +0.124 ns (``operand_b_re[15]``); hold +0.098 ns; antenna, electrical,
parasitics and clocks passed. These reports stood on a machine that was
replaced before they were copied; the figures here were read from them then.

The path runs from ``reset_n`` through the valid fanout and the tap mux into
a 17-bit negation ripple (``tap_im`` is the negated upper half of
``tap_next``), about 3 ns of logic. The ``reset_n`` register is an input
capture register at its largest size, ``sg13g2_sdfrbpq_2`` at
(1,117.4, 56.7) um, that drives 214 fF at 0.69 ns of slew (0.83 ns from
clock to output). The tree's balance had put its clock 0.167 ns late behind
the balance pad ``clock_pad_78015`` (``sg13g2_buf_4``), while the input
capture registers around it arrive ``PORT_INPUT_LEAD`` (0.2 ns) early.

Trial r46q: a buffer at the register's output
----------------------------------------------

Commit ef18f9f gave the clock rounds a step that puts an ``sg13g2_buf_8``
beside the output of a register at its largest size that starts a path
under the setup margin and drives more than 100 fF. Trial r46q ran R46's
last partition round again from its second at 8 threads: the step buffered
``reset_n``'s output (220.2 fF) alone, but the legalizer set the buffer down
137 um from the register in the full port band, where the register still
drove 128 fF, and sign-off's slack check read -0.353 ns over 5 endpoints
from ``reset_n``. The step was reverted (3dc0de3).

Early launch
------------

Commit 2308894 instead moves such a register earlier on its own tree: in
the clock round, a port register that starts a path under the setup margin
and is clocked behind a balance pad moves to the pad's input net, where
that net has room for one more load, the register's own inputs keep the
margin beyond the pad's delay, and its new arrival stays within
``ECO_EARLY_LAUNCH`` (0.40 ns) of the port registers' mean and no earlier
than the earliest register (``doc/physical.rst``, ECO rounds). It was not
tried on R46's layout, whose databases were lost with the machine; its
first run is R47.

R47: the second try, stopped
----------------------------

R47 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
2308894 at 8 threads, started at 19:32 UTC; a dry run of CI's checks
ran beside it for its first 25 minutes. The partition's base layout took
60 minutes to GDS, its first and second ECO rounds 22 and 18 minutes. In
the third round, the clock round, the early launch step read::

    [INFO FLW-0963] reset_n$_DFF_P_: 1.685 ns behind clock_pad_78015, 1.515 ns before it
                    (mean 1.828, earliest 1.587), 2 loads there, inputs 3.505 ns: left.

The pad's input arrives 0.072 ns before the partition's earliest register,
so the step, which keeps the window, left the register where it was. On the
next path it read, OpenROAD stopped (``Signal 11`` in OpenSTA's
``PathExpanded::expand``, asked for a path end's startpoint); the round ran
again with the ECO's own sizing and stopped at the same step (``Signal 6``,
an assertion in ``Path::prevArc``), so the round kept the second round's
layout (``ECO_CRASHED.txt``), which the round's session read at -0.45 ns of
setup on sign-off's extraction. The step had asked the timer for pin
arrivals and slacks between the path ends that it read, and those path ends
no longer held. The run was stopped at 21:28 during the top's placement,
since its partition was not the closure's.

The reset_n net
---------------

R47's second-round database shows the cause of the slow ``reset_n``
output. The register stands at (1,133.6, 58.5) um, in the port band along
the partition's south edge, and drives two loads, ``fanout7163``
(``sg13g2_buf_16``, 16 fF) at (1,016.5, 168.4) and ``rebuffer7803``
(``sg13g2_buf_1``) at (1,023.4, 115.1): about 230 um apart by the shortest
route. The routed net runs east on Metal5 along the band to x = 1,293 um,
north at x = 1,337 to 1,340 um, west again on Metal5 at y = 121 um and
y = 164 um, and a branch back to x = 1,025 um at y = 110 um: about 700 um,
180 fF in the flow's extraction, nearly all of it wire. The port band's
upright tracks are full (the hold delay cells of the revised minimum input
budgets), so the router went round them. The register itself has 3.5 ns of
setup slack at its inputs.

Fix: in the clock round a register at its largest size that starts a path
under the setup margin, drives over ``ECO_FAR_REGISTER_CAP`` (100 fF) and
has ``ECO_FAR_REGISTER_ROOM`` (1.0 ns) at its inputs moves to the centre of
its output net's loads (``doc/physical.rst``, ECO rounds). The early launch
step is taken out. The step reads every path end first and asks the timer
for nothing else until it has.

Trial r47f
----------

r47f ran R47's last partition round again from its second at 8 threads,
with the step of commit 27621cb (its trial ran the same code with two
comments placed differently). The round read::

    [INFO FLW-0964] reset_n$_DFF_P_: drives 220.2 fF, inputs 3.505 ns, moved 196.9 um
                    to its loads' centre (1019.9, 141.8).
    [INFO FLW-0961] Registers moved to their loads: 1.

Its session read -0.61 ns of setup at its end, on sign-off's extraction of
the second round's layout for every net that it did not change, so the
moved register's nets kept their old parasitics there. Sign-off's groups
parasitics, slack, electrical, clocks and antenna on r47f's layout
(``runs/excerpts/r47f_partition_early.txt``): all pass, setup +0.140 ns,
hold +0.099 ns.

r47f set ``reset_n`` 141.8 um from the south edge, outside the 80 um port
band that the plan holds every port register in (about 80 um from its
pin). From commit de1ad22 a port register moves toward its loads only as
far as the band's edge.

Trial r47g
----------

r47g ran the same round with de1ad22's step (its trial ran the same code
without the new comments), at 8 threads::

    [INFO FLW-0964] reset_n$_DFF_P_: drives 220.2 fF, inputs 3.505 ns, loads' centre 196.9 um
                    away at (1019.9, 141.8), moved to (1003.8, 76.2).

The legalizer set the register down at (1,003.7, 64.3) um, its top 68 um
from the south edge. Its output net still bends east to x = 1,210 um on
Metal5, but the path to ``u_prediction.tap_im[15]`` read +0.274 ns at
sign-off (-0.077 ns in R46). Sign-off's groups parasitics, slack,
electrical, clocks and antenna passed with the same worst figures as r47f,
setup +0.140 ns (``u_prediction.clean_data[12]``) and hold +0.099 ns
(``runs/excerpts/r47g_partition_early.txt``). The whole partition sign-off
ran on r47f's layout only.

Top preview on r47f
-------------------

To see the top with the changed partition before the next clean run, the
top was built from synthesis to GDS with its four ECO rounds on r47f's
layout and timing views, in a working build (the partition's variant
``eco`` there was r47f's copy, and the top's flow was run without rebuilding
the partition). This is a preview, not a release: r47f is not r47g, and
neither is a clean run. The scripts were 27621cb's for the top's base
layout and de1ad22's from its second round on; the change between them
touches only the partition's clock round.

- The top's base layout took 64 minutes to GDS, with other runs beside it.
  Its ECO rounds read -1.36, -0.32, +0.04 and +0.14 ns at their starts on
  sign-off's extraction.
- In the fourth round OpenROAD's setup repair crashed again (``Signal 11``
  in ``GlobalRouter::getPinGridPositions``, from the repair's
  ``UnbufferMove``), as in runs R43 and R44. The rerun with the ECO's own
  sizing stopped in the detailed route with ``vector<bool>::_M_fill_insert``,
  a failure not seen before, so the top kept the third round's layout
  (``ECO_CRASHED.txt``).
- Sign-off's groups parasitics, slack, electrical, clocks and antenna on
  that layout: all pass, setup +0.139 ns, hold +0.089 ns.
- ``make flat-timing`` on both levels' sign-off views passes. Insertion is
  4.685 ns and skew 0.586 ns at slow, 2.288 ns and 0.353 ns at fast. Setup
  is +0.14 ns in every partition context and +0.139 ns at the top, and hold
  +0.099 ns and +0.046 ns (``runs/excerpts/r47f_top_preview.txt``).
  ``make flat-budgets`` passes: the flat run falls inside the partition's revised budgets in all four contexts.

The top's whole sign-off did not run on the preview: its ``levels`` group
reads the partition's verdict, which fails ``record`` until a
``--record`` run renews ``runs/signoff.csv``.
