R10 and R12 partition with frozen pins
======================================

The top of run R09 had been laid out on partition pins that moved when the
partition was synthesized and placed again, so LVS failed at the partition's
edge. Runs R10 and R12 rebuilt the partition from synthesis with its pins
frozen where R08's pin placer put them (``flow/port_canceller/pin_assignment.tcl``,
written by ``scripts/freeze_pins.py``). Both also carry the far-sink clock
buffers, the delay-buffer removal that keeps every fanout, and a hold margin
of 0.10 ns.

Placement with frozen pins
--------------------------

The first try of R10 stopped in global placement::

   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
   increasing relative to minimum,and the HPWL has significantly worsened.

It diverged with routability mode on and off. In runs R07 and R08 that mode
had ended by reverting to its first iteration (``GPL-0089``), so it is off now.
Four placements of the same database side by side decided the step
coefficient:

=====================================  ==================  ===============
setting                                result              HPWL
=====================================  ==================  ===============
stock (1.05), routability off          GPL-0307            n/a
``MAX_PLACE_STEP_COEF`` = 1.0          converged           1.556e6 um
density 0.64                           converged           1.688e6 um
routability on, density 0.58           GPL-0307            n/a
=====================================  ==================  ===============

R10 went to GDS with a step coefficient of 1.0 and routed clean
(``DRT-0199 Number of violations = 0``). Its flow report read a WNS of
-0.68 ns at slow. Its scan chains, though, were cut from unplaced cells: with
every pin fixed at the floorplan the flow skips its placement without pins
(``All pins are placed. Skipping global placement without IOs``), and the
scan hook ordered the flops at the origin. The hook now places the cells
first when they are unplaced (``FLW-0931``), and R12 was placed again from
the floorplan with chains of 4 to 12 lanes each.

Abstract
--------

R10's abstract had the same pins as R08's, but its obstruction box started
1.295 um from the west edge against R08's 2.255 um, since the box followed the
shapes of each run. The views script now widens every obstruction to the
whole die (``FLW-0942``), so the abstract of R12 differs from R08's only in
its obstructions, and a later run of the partition will not change it.

Sign-off of R12
---------------

R12 routed clean. ``signoff run signoff/port_canceller.toml -j 5 --record``
(layout of commit 1fefeeb's flow, run at commit b89d8e9) ended::

   SIGNOFF FAIL port_canceller (not signed off): 25 passed; failed: slack,
   clocks; open: electrical; not applicable: frozen, rebuilt, levels, goals,
   faults, record

==============================  ==============  ==============
figure (sign-off)               R08             R12
==============================  ==============  ==============
setup WNS, slow                 -1.000 ns       -1.734 ns
failing setup endpoints         135             189
setup TNS                       -35.2 ns        -79.3 ns
hold WNS, worst corner          -0.060 ns       -0.168 ns (slow)
slew pins over, slow            20              93
capacitance pins over, slow     37              37
clock fanout over 8             4 (16)          3 (32 and 16)
clock pin slew, typical         497 ps          passes
port register skew, slow        0.099 ns        0.517 ns (limit 0.5)
cell area                       648,570 um2     637,401 um2
utilization                     53.87%          53.39%
==============================  ==============  ==============

The far-sink buffers cleared the clock-pin slew. Setup and hold are worse
than R08's, on the same kinds of path. The worst setup path runs from the
registered reset to an SRAM's ``A_MEN``, and the hold misses are at the
SRAMs' ``A_DIN`` from the normaliser at every corner. At fast the SRAM's
clock came 0.145 ns after the launching register's (1.166 against 1.020 ns),
through three delay buffers that the tree builder had shared with other
loads and nine pads, where the balance meant it to lead by 0.2 ns, against
an SRAM hold time of 0.343 ns. Two clock buffers drive 32 and 16 loads. The
tree builder made them (``clkbuf_0`` of the denominator's stage clock and of
one SRAM capture gate), and the balance now splits such nets into groups of
eight (``FLW-0988``), which R12 does not have yet. One port register's clock
is 0.517 ns from the mean at slow, against 0.5 ns. DRC, LVS, antenna, IR drop, equivalence,
the 24 gate-level runs and the mutants (with the new ``limits`` case) pass.
Every miss stands in ``signoff/pending``. The summary is in
``excerpts/r12_partition_signoff.txt`` and the worst setup path in
``excerpts/r12_partition_worst_setup.txt``.

The flow's last stages ran twice. An edit of the RTL's assertions while R12
was in its final stage made the flow synthesize and place it again; the
edit was undone, the repeated run was stopped before routing, and the
routed database of the first pass was finished. Since the tree builder does
not repeat exactly (its database's checksum differed on the second pass, with
identical placement before it), the layout that a clean rebuild gives will
differ in detail from R12.
