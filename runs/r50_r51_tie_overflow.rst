Runs R50 and R51: the SRAM write registers' ties left behind
============================================================

R50 and R51 were started as release candidates for release 1.2, side by
side, each one ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=7
PARTITION_SIGNOFF_THREADS=4`` on a clean checkout with the locked limits
beside it: R50 on commit 3e97979 (``REPAIR_BOTH_REVISIONS`` = 0) and R51 on
commit da93c6d (the same with ``REPAIR_BOTH_REVISIONS`` = 1). Both were
stopped in the partition's detailed route, which had not converged. No
excerpt is kept; the figures are from the flow's logs
(``3_5_place_dp.log``, ``4_1_cts.log``, ``5_1_grt.log``,
``5_2_route.tmp.log``) and from OpenROAD sessions on R51's databases.

Partition figures at slow, 0.1.3 and, for R51, 0.1.4 (``FLW-0933``):

========================================  ====================  ==============================
step                                      R50 (0.1.3)           R51 (0.1.3 / 0.1.4)
========================================  ====================  ==============================
placement, after repair                   -0.015 ns             +0.169 / -0.046 ns
clock tree, after repair                  +0.204 ns             +0.298 / +0.236 ns
chained buffers removed after the tree    0                     221 in 13 chains
global route, before repair               -2.231 ns             -2.090 / -2.322 ns
global route, after repair                -0.290 ns             +0.036 / -0.279 ns
global route overflow                     2,135 tracks          1,961 tracks
detailed route, violations by pass        18,016 to 408 in 11   18,094 to 429 in 14
========================================  ====================  ==============================

R49's partition had 346 tracks over, all in the port band, and its
detailed route ended with no violation after 3 passes; trial int1, the same
RTL and flow as R51 without the write-register move, had 274.

Cause
-----

R51's congestion report lists 1,606 overflowed gcells, 1,372 of them at
zero capacity, nearly all between x = 100 and 800 um and y = 1,100 and
1,500 um: over the SRAM column's two northern memories and the channel
between them. Sorted by the nets that the report names:

- 553 gcells on nets from a tie cell to a register's ``RESET_B``. Each of
  the 98 registers that ``flow/common/sram_write_registers.tcl`` had moved
  to the driver of its input (``u_update.u_normaliser.matrix_fields``, up
  to 700 um east) left its own ``sg13g2_tiehi`` behind in the SRAM channel,
  so the tie's net ran back across the memories.
- 57 gcells on scan nets (``SCD`` and ``SCE``) of moved registers, whose
  chain neighbours were fixed by the chain order at the first placement.
- 780 on logic nets of the update engine between the two channels of the
  SRAM column (the tap copies' ``held`` registers south, the state words
  and the new step registers north), and 215 on nets that the later repair
  renamed.

Fix
---

Commit faa56d7 moves each moved register's own tie cells (a tie whose net
has no other pin) with it. On R51's placement before the move the script
moves 98 registers and 98 ties. The scan links of moved registers are not
changed.

Run R52 is the next release candidate, on commit faa56d7 with
``REPAIR_BOTH_REVISIONS`` = 1 and the same command; its record is its own.
