Trials rtl12, int1 and int2: the release 1.2 RTL through the partition flow
===========================================================================

The release 1.2 RTL (commit 13c362e, checks added in f51ffe2) puts a
register stage into the prediction path between the last product and
``clean_data``, and a step register into the update chain (design plan,
RTL freeze, in ``doc/plan.rst``). These three trials took it
through the partition's flow, each in a clone with its own ``build/`` and 4
threads, to find out what the flow must change before a release run.

The trial builds did not survive a replacement of the machine, so no excerpt
of them is kept. The figures below were read from their logs and databases
before that; each names the step that printed it. Slack is at the slow
corner, 0.1.3 first and the kit's 0.1.4 second, on the flow's estimates
(placement estimates up to the clock tree, global-route estimates after it),
not on sign-off's extraction.

rtl12: the new RTL on the release 1.1 flow
------------------------------------------

- After the clock tree's repair, -0.64 / -0.88 ns (R49's tree on the same
  estimate: +0.12 / -0.21 ns). The worst path ran through a chain of about
  44 single-load buffers that the tree's setup repair had strung on a side
  path, the trap that trial fl1 met on R49's RTL (``fl_repair_014.rst``).
- After the global route's repair, -1.09 ns, hold -0.39 ns. The worst
  endpoints were the normaliser's write registers in front of the SRAMs
  (``matrix_fields``), whose input nets crossed the SRAM channels.
- Partition logic cells at synthesis: 36,537 (R49's RTL 37,633), flops
  3,119 (3,078).

int1: the new RTL with the buffer-chain removal and the third corner
----------------------------------------------------------------------

Commit d3d2af1 with ``REPAIR_BOTH_REVISIONS`` = 1 (``slow_lib014`` loaded
from placement on).

- Placement, after repair: -0.041 / -0.224 ns.
- Clock tree, after repair: +0.294 / +0.242 ns; 438 clock pads, sink
  insertion 1.939 to 2.189 ns; 164 chained buffers removed (``FLW-0986``).
- Global route: -2.60 / -2.75 ns before the repair, -0.914 / -1.056 ns after
  it, hold -0.567 ns, 274 tracks of overflow. The worst path ended in a
  write register of ``matrix_fields``: its input net ``_00000_`` had a
  bounding box of 490 um and was routed over 1,807 um. 92 of the
  normaliser's 144 write registers stood in the SRAM channels, with input
  nets up to 780 um.
- Routed base layout: -1.10 ns (TNS -3.34 ns); first ECO round: -0.37 ns,
  hold +0.10 ns. The later rounds did not finish before the machine was
  replaced.

Cause and fix: the placer pulls a register that feeds an SRAM toward the
SRAM pin, which sits at the far side of a channel, and leaves its input net
long. Commit 3e97979 moves each register whose output reaches an SRAM input
within two gates to the driver of its input, when that driver is more than
``SRAM_WRITE_REACH`` (150 um) away, before the placement repair
(``flow/common/sram_write_registers.tcl``).

int2: int1 with the write registers moved
-----------------------------------------

Commit 3e97979 with ``REPAIR_BOTH_REVISIONS`` = 1.

- 98 registers moved; afterwards no write register's input net is over
  200 um (mean 25 um).
- Placement, after repair: +0.169 / -0.046 ns.
- Clock tree, after repair: +0.298 / +0.236 ns; 415 clock pads; 221 chained
  buffers removed.
- Global route: -2.09 / -2.32 ns before the repair; the repair had passed
  -0.398 ns, with the multipliers (``product_high``, the vector scaler's
  magnitude) at its worst and the normaliser gone from it, when the machine
  was replaced. It was not routed.

Outcome
-------

The write-register move (3e97979) and the buffer-chain removal (90620cc)
stay in the flow. Whether the third corner helps the new RTL after routing
is not known from these trials, which ended at the global route. Two whole
``make signoff SIGNOFF_FLAGS=--record`` runs were therefore started side by
side on clean checkouts, R50 on commit 3e97979 (``REPAIR_BOTH_REVISIONS`` =
0, the default there) and R51 on commit da93c6d (the same with the default
1), each with ``SIGNOFF_THREADS=7 PARTITION_SIGNOFF_THREADS=4`` so that both
fit the machine's 15 cores. Their results are in their own records.

The top's deepest path under 0.1.4 (from ``u_table.word[43]`` to the broadcast
lanes' ``product_high_q``) was read on R49: it already runs through a
multiplier split by a register, and the top meets 0.1.4 alone by +0.211 ns
and flat by +0.210 ns there, so the top's RTL is unchanged.
