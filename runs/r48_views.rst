R48 views: timing models that bound their level
===============================================

The timing models of both levels were made again on R48's final layouts,
with ``make views-port_canceller FLOW_VARIANT=eco`` and ``make handoff``,
and read back with ``make handoff-readback``, which now compares every port
arc of both levels at slow, typical and fast. No layout was changed.

Cause
-----

R48's read-back held the top's slow model against the top's own timing at
13 ports and found it optimistic where a chip would be hurt: the hold of
``eq_type`` read 2.843 ns in the model against 3.443 ns with OCV, and the
latest clock to output of ``eq_ready`` 5.693 ns against 6.217 ns. We timed
each model in a netlist of one instance with sign-off's driver, load and
derates, and took the causes apart in that order:

- Parasitics. The view session read the flow's own SPEF, which is
  sign-off's typical extraction, at every corner. Sign-off scales the
  capacitance by 1.12 at slow and 0.88 at fast, so the slow model was fast
  and the fast model slow, the wrong way for hold at fast.
- Driver. ``set_drive 0`` does not remove a driving cell in OpenSTA, so
  the flow SDC's ``sg13g2_buf_4`` stayed in the session, and the chip's
  driver came on top of it.
- Input slew. With the driver taken out, an ideal edge at the clock pin
  reads the clock-to-output 31 to 46 ps short at slow. The model is now
  taken with the slew that the driver gives at each pin.
- Derates. OpenSTA derates a check arc only with ``-cell_check``, and
  ``write_timing_model`` writes the same model with or without derates. The
  setup and hold values therefore lacked the level's own OCV.
- Clock latency and its pessimism removal. A port arc runs from the ideal
  edge at the pins, and no clock path inside the level is common to a
  path from an input, so the pessimism removal does not enter any arc.
  The clock-to-output tables are nominal, and the chip's own derate then
  gives the level's OCV latency exactly.

Model arcs against the level's own timing with OCV, in ps (negative is
optimistic), over every arc of each kind:

=========  ======  ====================  ==============  ============  ==============
level      corner  model                 setup           hold          clock to
                                                                       output
=========  ======  ====================  ==============  ============  ==============
partition  slow    R48                   -1385 to +39    -387 to -118  -223 to +202
partition  slow    SPEF and slew fixed   -675 to -70     -300 to -147  -3 to +3
partition  fast    R48                   -105 to +182    -251 to -45   -111 to +123
partition  fast    SPEF and slew fixed   -229 to -23     -133 to -64   -3 to +2
top        slow    R48                   -2255 to +176   -843 to -243  -304 to +275
top        slow    SPEF and slew fixed   -497 to -68     -495 to -138  -2 to +3
top        fast    R48                   -228 to +141    -318 to -14   -193 to +213
top        fast    SPEF and slew fixed   -193 to -44     -219 to -66   -2 to +1
=========  ======  ====================  ==============  ============  ==============

"SPEF and slew fixed" is a model on sign-off's extraction, taken with the
driver's slew, before its check arcs take the OCV. The top's rows are
against the top's own timing with the new partition models. The largest
setup figures are at ``scan_en``, whose path reaches 13 ns inside the
partition (the SRAMs' ``A_MEN``), so 5% of it is large.

Fix
---

``flow/common/timing_view.tcl`` reads no SDC but the stage's clocks, and
sign-off's extraction of the corner, which the views target makes first
with sign-off's parasitics group. It writes a first model to learn each
input pin's capacitance, times that model as the chip will to find the
slew that the driver gives at each pin, and writes the model again with
those slews. It then times the level itself with sign-off's driver, load
and derates, and the second model as the chip will, and moves each setup
and hold value by the difference and each clock-to-output table by the
difference before derating. With a table for both bounds, the latest
arrival's shift is kept where it leaves the earliest pessimistic, and
otherwise the shift midway between them is taken.

Results
-------

The read-back's worst optimism is 0.2 ps, not 0: one clock-to-output table
serves both bounds, and where they call for shifts a few tenths of a ps
apart the shift is taken midway. The read-back passes an arc up to 0.5 ps
optimistic.

``make handoff-readback`` compares 8,172 arcs, every port arc of both
levels at three corners (``runs/excerpts/r48_handoff_bounds.txt``). The R48
column is R48's models against the same own timing:

=========  ======  =====  ================  ================  ==============
level      corner  arcs   R48, worst        now, worst        now, worst
                          optimism (ps)     optimism (ps)     pessimism (ps)
=========  ======  =====  ================  ================  ==============
partition  slow    1,428  1,385             0.1               0.0
partition  typ     1,428  303               0.1               0.0
partition  fast    1,428  251               0.0               0.0
top        slow    1,296  2,255             0.2               0.0
top        typ     1,296  565               0.1               0.0
top        fast    1,296  318               0.1               0.0
=========  ======  =====  ================  ================  ==============

Every pin capacitance is within 0.05 fF of the port net's. The output
slew tables are taken as the model writer gives them and are not moved:
at 10 fF they read up to 28.4 ps or 8.3% faster than the level's own
(``eq_ready`` falling, 290.1 against 316.5 ps at fast), inside the
read-back's bound of 10% but optimistic for the chip's first stage.

The hand-off SDC files no longer source ``sdc.tcl``. Each holds the
reference pin of the port budgets at each corner, as sign-off's timer held
it, and reads the worst setup and hold slack of sign-off to 0.1 ps in both
modes at every corner of both levels. ``make handoff-readback-selftest``
failed, as it must, on each of its three faults: ``eq_type`` hold rise
10.0 ps optimistic, ``the SDC sources /opt/signoff/sdc.tcl`` and a slack
3.0 ps off sign-off's. ``make handoff`` failed first in ``gather.py`` on
the top's R48 sign-off, which had read the partition's old models; the
hand-off was then gathered with a whole sign-off run of R48's top on the
new models (below). A view with ``LIBERTY_REVISION=0.1.4`` while the flow
still loaded 0.1.3 stopped with ``FLW-0952``; with the kit's 0.1.4 Liberty
given to the flow it was written as ``port_canceller_slow_lib014.lib``.

What the top sees
-----------------

The top reads the partition's models in its flow and its sign-off. We ran
the whole sign-off of R48's top with the new partition models, at two
threads in a folder of its own (``runs/excerpts/r48_views_top_signoff.txt``).
It ends ``SIGNOFF FAIL`` with 30 checks passed and electrical failed:

===============================================  ============  ==========
figure                                           R48's models  new models
===============================================  ============  ==========
worst setup, slow                                +0.1394 ns    +0.1387 ns
worst hold, fast                                 +0.0895 ns    +0.0894 ns
setup at a partition pin, slow                   +1.1346 ns    +1.0335 ns
(``u_port1/scan_in[2]``)
hold at a partition pin, slow                    +1.7570 ns    +1.5870 ns
hold at a partition pin, fast                    +0.5849 ns    +0.5344 ns
(``u_port2/bc_ref[66]``, both corners)
largest load on a driver, slow                   298.6 fF      314.1 fF
===============================================  ============  ==========

The derated check arcs make hold at the partition pins 50 ps harder at fast
and 170 ps at slow, with margin left. The slow model's pin capacitances
are now those of sign-off's slow extraction, 12% above R48's (0.2486 to
0.2778 pF at ``bc_tone[4]``), and three spine bank registers now drive more
than Liberty's 300 fF at slow: ``g_spine[0].u_bank.bc_tone[4]`` 314.1 fF,
``g_spine[1].u_bank.bc_tone[4]`` 313.1 fF and ``g_spine[0].u_bank.bc_ref[1]``
303.0 fF. Sign-off's electrical check fails on them in both modes, so the
top must be repaired against the new models, which the next whole run
does from its floorplan on. The item is listed in the README's open items
and not in ``signoff/pending``, because sign-off fails a pending row under
which nothing fails, and that run is to pass. The mean internal latency that the top's clock
balance reads (``clock_latency.mk``) moves from 1.801 to 1.729 ns, since
the driver's delay and the typical wire are out of it.

Not run
-------

- The top was not rebuilt, so its flow has not yet read the new partition
  models or the new ``clock_latency.mk``, and its capacitance misses are
  not repaired.
- The partition's sign-off was not run again: it reads none of its own
  models, and its layout and SDC are R48's.
- ``make flat-timing`` and ``make flat-budgets`` read the netlists and SPEF,
  not the models, and were not run again.
- The read-back covers the views of standard-cell Liberty 0.1.3. The views
  of 0.1.4 were only written once, from a placed partition, to check their
  names and label.
