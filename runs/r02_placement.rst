R02 placement from the committed scripts
========================================

Both levels were cleaned and run again through placement with the scripts of
commit c90e67a, which carry two changes that the run before had shown to be
needed::

   make clean-flow-straiten_nc
   make redo-floorplan-port_canceller place-straiten_nc FLOW_THREADS=8
   make check-floorplan-port_canceller check-floorplan-straiten_nc
   make report-place-port_canceller report-place-straiten_nc

Supply connection of repair buffers
-----------------------------------

The floorplan check gained a macro legality check and a supply check. On the
first placement the supply check failed::

   FAIL supply-nets  90770 supply pins on a net of their kind, 7122 not rebuffer7840/VDD ...

The buffers that setup repair adds after detailed placement were never joined
to VDD and VSS, because the flow runs ``global_connect`` only at the
floorplan. ``flow/common/place_repair.tcl`` now ends with ``global_connect``,
and the check passes at both levels (90,770 pins in the partition, 50,139 in
the top). The macro check was seen to fail on a copy of the partition with one
SRAM moved 1.003 um onto another (``off the grid`` and ``overlaps``).

scan_en in the flow's constraints
---------------------------------

A run with the multicycle on ``scan_en`` taken out of the flow's SDC showed
why it is there::

   u_port3/scan_en (port_canceller)        1.408    5.995   -4.587 (VIOLATED)

``scan_en`` enters at the south edge and has to reach every partition's pin
and every spine register in one 8.70 ns cycle. In scan operation it changes
only between shift and capture, with the clock at 40 ns, so the four cycles
(34.8 ns) that the flow gives it are safe. The bench now asserts that
``scan_en`` holds for at least four cycles after every change. The assertion
was seen to fail on a bench copy that toggled ``scan_en`` twice in three
cycles (``cycle 602: scan_en changed 2 cycles after its last change``).
Sign-off holds ``scan_en`` by case analysis and never sees the exception.

Results
-------

==============================  ====================  ====================
figure                          ``port_canceller``    ``straiten_nc``
==============================  ====================  ====================
WNS setup, slow                 -0.163 ns             -0.216 ns
TNS setup, slow                 -0.746 ns             -0.312 ns
worst hold, no tree             -0.475 ns (slow)      -0.595 ns (fast)
design area                     1,171,213 um2         10,116,184 um2
utilization                     50.5%                 (partitions count as macros)
floorplan checks                12 of 12 pass         13 of 13 pass
==============================  ====================  ====================

The setup figures equal those of the first placement. On the placed top,
``report_checks -from [all_inputs] -to [all_outputs]`` finds no path, and
``eq_ready`` leaves its flop with 1.70 ns of slack against the 4.3 ns budget.

Layouts: ``placement_port_canceller.png`` and ``placement_straiten_nc.png``.

Not checked: hold is not repaired before the clock tree, and no routing or
extraction has been done.
