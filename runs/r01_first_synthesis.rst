R01 first synthesis and the choice of NUM_CMAC
==============================================

Both levels were synthesized at full size with the project's flow settings
(ORFS synthesis, ``ABC_AREA = 1``, ``REMOVE_ABC_BUFFERS = 1``), and counted by
``signoff run ... --only size``, which counts logic cells with buffers and ties
aside. The partition was synthesized once for each value of ``NUM_CMAC`` from
the same RTL, with only the package value changed (``build/sizing/``, commit
521281f).

==========================  ===========  ===========  ===========================
netlist                     logic cells  synth cells  note
==========================  ===========  ===========  ===========================
port_canceller, NUM_CMAC 1  37,516       46,946       chosen
port_canceller, NUM_CMAC 2  49,558       97,957
port_canceller, NUM_CMAC 3  61,102       120,980      over the size bar of 60,000
straiten_nc, own cells      18,335       19,284       partitions as black boxes
==========================  ===========  ===========  ===========================

The size check's own lines::

    37516 cells (at most 60000), buffers and ties aside; 40000 planned
    49558 cells (at most 60000), buffers and ties aside; 40000 planned
    61102 cells (at most 60000), buffers and ties aside; 40000 planned
    18335 cells (at most 30000), buffers and ties aside; 20000 planned

Each complex multiply-accumulate unit costs about 11,800 cells. A unit takes a
19-bit by 18-bit complex operand pair as four real products, because the
update multiplies mantissas of up to 19 bits (the rank-one differences) by
the 17-bit factor ``IL``. The rest of the partition, about 25,700 cells, is
the prediction multiplier, the reciprocal, the shifters and normaliser of the
block-floating update, the state capture registers and the per-tone copies
that overlapping updates need.

Decision
--------

The sizing rule sets ``NUM_CMAC`` to the value whose count comes nearest the
partition's planned 20,000 cells. That is ``NUM_CMAC = 1`` (37,516), so the
tone interval is 48 cycles and a 512-tone symbol takes 24,576 cycles, 214 us
of the 250 us symbol. The bench's workload now reports ``tone_cycles 48``.
The locked throughput goal of at most 24 cycles was written for
``NUM_CMAC = 2`` and misstates the rate that the rule gives; it stays open in
``signoff/pending``.

The top's own logic comes to 18,335 cells against the plan's 10,000. Most of
it is the four gain multipliers (about 3,000 cells each) and 3,700 registers.
The plan's size for the top is corrected to the measured count. Nothing was
added or cut to meet either estimate.

What was not done: no attempt was made to shrink the complex MAC (a 16 x 16
unit with the signs applied in the adder was estimated at about 7% less at
``NUM_CMAC = 2``), because the rule takes the first synthesis as it stands.
