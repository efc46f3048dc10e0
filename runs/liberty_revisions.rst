Standard-cell Liberty, revision 0.1.3 against 0.1.4
===================================================

The flow and sign-off read the standard-cell Liberty of the flow platform
(revision 0.1.3). The kit ships a later revision (0.1.4). The first flat run
of runs R26 and R30 read the kit's copy and found the partitions' worst path
0.29 ns slower than their own sign-off (``runs/excerpts/r26_r30_flat_timing.txt``).
We compared the two revisions on the cells of the final netlists and timed
the partition's worst setup path under both.

The tables below are an excerpt of ``make liberty-diff``
(``scripts/handoff/liberty_diff.py``) on the hand-off views of runs R34
(partition) and R35 (top), written to ``build/liberty_diff/summary.txt``.
The full list of changed attributes is in ``build/liberty_diff/liberty_diff.txt``.

Cause
-----

No timing table of a used cell changes enough to matter. In six cells
(``a21oi_1``, ``a21oi_2``, ``o21ai_1``, ``a22oi_1``, ``nand4_1`` and
``nor4_2``) every table changes, by at most 0.7%, which moves the delay at
the middle of the table by less than 0.1 ps. The other cells' tables are
unchanged. No cell, pin or arc is
added or removed, at slow or at fast.

What changes is the input pin capacitance. In 0.1.3 every pin's
``rise_capacitance_range`` and ``fall_capacitance_range`` has equal ends. In
0.1.4 the ranges open, with upper ends 5% to 25% above the old value (65%
on the falling ``GATE`` of the clock gate and 64% on the antenna diode) and
lower ends about as far below. OpenSTA takes the upper end for late paths and the lower end for
early ones. Every stage of a late path therefore drives more load, and the
capture clock of a setup check arrives earlier. The nominal pin
capacitances change by at most 0.06%. Other changes are cosmetic: the
``cell_footprint`` names (``BU`` to ``buf``) and, in the files themselves,
``&`` to ``&&`` in ``sdf_cond``.

==================  =========  ==============  ====================  ====================
cell                instances  tables changed  pin cap range, slow   pin cap range, fast
==================  =========  ==============  ====================  ====================
``nand2_1``         34,837     0 of 8          -13.7% / +12.8%       -15.1% / +25.0%
``inv_1``           19,133     0 of 4          -13.0% / +12.3%       -10.0% / +20.2%
``nor2_1``          16,204     0 of 8          -19.1% / +13.5%       -16.8% / +20.7%
``sdfrbpq_1``       15,116     0 of 31         -11.5% / +10.9%       -15.4% / +12.9%
``buf_1``           14,962     0 of 4          -8.8% / +7.3%         -10.5% / +9.5%
``xnor2_1``         14,106     0 of 24         -13.5% / +20.6%       -15.9% / +16.6%
``a21oi_1``         12,607     24 of 24        -18.4% / +13.3%       -16.6% / +21.0%
``o21ai_1``         12,103     16 of 16        -17.9% / +13.7%       -19.9% / +19.0%
``xor2_1``          10,219     0 of 24         -13.7% / +24.1%       -17.6% / +17.9%
``buf_16``          4,698      0 of 4          -7.9% / +6.4%
``nand3_1``         4,475      0 of 12         -14.4% / +12.6%
``antennanp``       4,077      none            -80.8% / +63.7%       -75.3% / +57.7%
``slgcp_1``         221        0 of 14         -13.2% / +64.6%       -15.1% / +55.2%
==================  =========  ==============  ====================  ====================

Instances count the top and four partitions. The range columns give the
widest change of any input pin of the cell, lower end and upper end,
against the single value of 0.1.3. Cells are named without their
``sg13g2_`` prefix.

Worst path under both revisions
-------------------------------

The partition alone, with sign-off's SPEF and the signed-off ``func`` SDC at
slow, has its worst setup path from
``u_update.entries[1].scaled_diagonal_value[14]`` to
``u_update.u_normaliser.exponent_next[5]`` under both revisions::

   slack +0.130 ns with the older revision, -0.156 ns on the same path with
   the newer, whose own worst is -0.156 ns

The path loses 0.286 ns, as the flat run did (0.291 ns on runs R26 and
R30). By the cell of each stage:

==========================  ======  =========  ============================
cell, side                  stages  slack      load on the path
==========================  ======  =========  ============================
``xnor2_1``, launch         4       -55.3 ps   152.4 -> 155.3 fF
``nand3_1``, launch         3       -43.5      44.2 -> 47.4
``nand2_1``, launch         5       -39.2      49.5 -> 53.1
``a21oi_1``, launch         2       -22.1      17.0 -> 18.9
``inv_1``, launch           2       -19.4      21.2 -> 22.6
``nor4_1``, launch          1       -15.7      15.6 -> 16.3
``a21o_1``, launch          2       -13.2      19.9 -> 21.8
``buf_16``, launch clock    8       -12.6      707.3 -> 722.4
``buf_16``, capture clock   8       -12.6      685.2 -> 669.1
other cells, both sides     27      -69.0
sum of stages                       -302.6
clock reconvergence credit          +18.1
setup time and rounding             -1.5
path                                -286.0
==========================  ======  =========  ============================

The data path carries 0.25 ns. Its 27 stages after the launch flop's clock
pin are 0.8% to 7.1% slower (4.0% on average) for loads 0.5% to 13.1%
larger. The launch clock arrives 26 ps later and the capture clock 26 ps
earlier, and the larger reconvergence credit of their common part returns
18 ps. Hold at fast, read on the lower ends, lost 2 ps in the same flat
run.

Conclusion
----------

The 0.29 ns is the opened pin capacitance ranges of 0.1.4, spread over every
stage, and no single cell or table. The flow and sign-off stay on 0.1.3.
Where the chip is timed with the kit's 0.1.4, the partition reads -0.156 ns
at slow on this path and does not close, so the chip team must time the
block with the Liberty that it was signed off with, or we must close it
again on 0.1.4.

Not checked: the typical corner, the SRAM Liberty (the same file in both
places) and the top's own worst path under 0.1.4, which the flat run of R26
and R30 read at -0.070 ns.

The flow and the project's own timing have since taken a choice of
revision (``LIBERTY_REVISION``), and the ECO rounds repair against the
0.1.4 corners as well. On R48 the top alone reads -0.034 ns under 0.1.4.
The trials of closing R48 under both revisions are in
``runs/r48_liberty_014.rst``.
