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
