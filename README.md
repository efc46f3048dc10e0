# Straiten-NC

Straiten-NC is the four-port upstream noise-whitening canceller of a VDSL2
line-card receiver chip. Each beat from the frequency-domain equalizer carries
one tone for all four ports. For every port the block predicts the residual
alien and ingress noise from the other three ports' decision errors, subtracts
it, and updates a per-tone 3x3 RLS predictor. It is built in IHP SG13G2 at
115 MHz as a top level, `straiten_nc`, with four copies of one hardened
partition, `port_canceller`, and 17 512x64 SRAMs.

![Top level after routing and its ECO rounds, run R44](runs/layout_straiten_nc.png)

The design is **not signed off**. The last pass, runs R42 (partition) and R44
(top), on the scripts of commits a613724 and 0e6ce50, ends with the
partition's sign-off `SIGNOFF OPEN` (one clock pin at 231 ps of slew against
150, and the run was not recorded) and the top's `SIGNOFF FAIL`: 3 nets
break the antenna rule after its last ECO round, and one pin drives 300.7 fF
against 300. OpenROAD crashes in the top's fourth ECO round, so the third
round's layout stands. Flat timing passes for the first time: 4.638 ns of
insertion (limit 5.1) and 0.598 ns of skew at slow (limit 0.7), 0.341 ns at
fast, setup and hold met in all four partition contexts and the top
(`make flat-timing`, R42 with R44). One clean `make signoff` on a single
commit, which the closure needs, has not been run yet.

What changed since R40 and R41, each at its cause
(`runs/r42_r43_closure.rst`, which also covers R43 and R44):

- Partition setup (-0.715 ns in R40, +0.060 ns in R42): the global router
  had taken a critical net 550 um east around a region whose upright
  tracks were full and 900 um back; Metal2 is now derated 0.50 instead of
  0.65 in the partition's global route.
- Flat skew (0.851 ns, now 0.598 ns): the input capture registers' lead
  fell from 0.35 to 0.20 ns, and the top's first ECO round pads the
  partition clock pins that sign-off's extraction of the routed trunk reads
  early.
- Partition utilization (54.51%, now 53.72%) and power (24.1 mW, now 19.0 mW):
  gate copies cut on whole groups of eight (445, from 535), clock pads of
  drive 1, and 255 pads instead of 1,520.
- Top hold (-0.065 ns, now +0.093 ns): the hold repair had read the
  top's `eq_data[14]` path as mended without adding a cell to it; the ECO
  now reads sign-off's SPEF again after the repair and puts a delay cell
  at each pin still short.

## Targets and results

The first measured column is the last whole sign-off on one set of scripts
before the clock rework (R34 on b526253, R35 on the layout of R30 from
e852fae). The second is R40 and R41 (91399ca), the first pass on the
reworked clock trees. The third is R42 (a613724) and R44 (0e6ce50), each
level signed off whole: the partition with its three ECO rounds, the top
with three of its four (the fourth crashed in OpenROAD). R43, the top's
first build on R42's views, is in `runs/r42_r43_closure.rst`; R44 ran its
third and fourth rounds again from R43's second.

| target | limit | R34, R35 | R40, R41 (91399ca) | R42, R44 (a613724, 0e6ce50) |
|---|---|---|---|---|
| partition sign-off | `SIGNOFF PASS` | pass, 28 checks | fail: setup, clock slew, record | open: clock slew at one pin, record (28 passed) |
| top sign-off | `SIGNOFF PASS` | open: one capacitance pin | fail: one hold endpoint, the partition, record, mutant bench | fail: antenna on 3 nets; open: capacitance on one pin, the partition, record (26 passed) |
| clock, slow corner with OCV, partition | 8.70 ns | setup +0.130 ns, hold +0.016 ns | setup -0.715 ns, hold +0.101 ns | setup +0.060 ns, hold +0.096 ns |
| clock, slow corner with OCV, top | 8.70 ns | setup +0.239 ns, hold +0.100 ns | setup +0.019 ns, hold -0.065 ns | setup +0.029 ns, hold +0.093 ns |
| tone rate | one tone every 48 cycles (`NUM_CMAC` = 1) | 48 cycles | 48 cycles | 48 cycles |
| latency without back-pressure | 18 cycles | 15 cycles | 15 cycles | 15 cycles |
| die area, top / partition | 11,460,000 / 2,385,000 um2 | 11,456,106 / 2,382,402 um2 (outline) | passes at both levels | passes at both levels |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | both levels pass | both pass (the top's in a run of its own) | both levels pass |
| coverage (lines / branches) | 90% / 90% | top 100% / 100%, partition 99.3% / 98.9% | both levels pass | both levels pass |
| slew, capacitance, fanout | Liberty's | partition passes; top 332.6 fF | 5 partition clock pins at 215 ps | partition: one clock pin at 231 ps against 150; top: one pin at 300.7 fF against 300 |
| port register skew, partition | 0.5 ns from the mean | 0.108 ns | passes | 0.238 ns |
| partition utilization | 52 +- 2% | 53.7% | 54.51%, missed | 53.72% |
| channels between partitions | 40 um | 30.24 um | 30.24 um | 30.24 um |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | no line over 5 um | no line over 5 um | no line over 5 um |
| scan shift, every chain | all 24 chains | 24 of 24 | 24 of 24 | 24 of 24 (`make scan-shift`) |
| setup, flat | 8.70 ns | +0.130 ns, -0.093 ns in u_port3 | -0.715 ns in each partition | +0.060 ns in each partition, +0.029 ns at the top |
| hold, flat | 0 | +0.080 ns | -0.139 ns at the top | +0.060 ns (top, fast), met everywhere |
| insertion delay, flat | 5.1 ns | 6.506 ns, missed | 4.887 ns | 4.638 ns at slow, met |
| skew, flat | 0.7 ns | 1.846 ns slow, 0.820 ns fast | 0.851 ns slow, missed | 0.598 ns at slow, 0.341 ns at fast, met |
| port budgets, flat | the partition's SDC | 26 figures outside the first budgets | inside the revised budgets | inside the revised budgets (`make flat-budgets` passes) |
| static IR drop | 3% (2.0% partition, 1.0% top) | both pass | both pass | both pass (0.10% and 0.11%) |
| DRC, LVS, antenna | clean | both pass; top without the kit's extra rules | both pass; top without the kit's extra rules | both pass DRC (top without the kit's extra rules) and LVS; top antenna: 3 nets over (R43's layout passed) |
| strict antenna deck, top GDS | ratio 220 | 12 of 66 markers over | 28 markers, worst 201.6 | R44: 20 of 126 markers over, worst 316.9 (R43: 82 markers, none over, worst 201.3) |
| power, partition / top | | 15.2 / 71.0 mW | 24.1 / 112.6 mW | 19.0 / 90.8 mW |
| planned size, partition / top's own | 20,000 / 10,000 cells | 37,516 / 18,335 logic cells (R01, cd4191c) | | |

Slack is sign-off's, at the slow corner (1.08 V, 125 C) with 5% OCV and
0.26 ns setup uncertainty on extracted parasitics. Flat figures are `make
flat-timing` on the final layouts of each pass. Records are in `runs/`; the
clock rework and runs R36 to R41 are in `runs/r36_r41_clock_rework.rst`,
runs R42 to R44 in `runs/r42_r43_closure.rst`. Scan shift, the layout
checks and the hand-off read-back of the third column ran on R43's layout,
which differs from R44's only in the changes of the third ECO round (69
cells and 79 nets in R44); flat timing, flat budgets and the strict antenna
deck ran on R44 too.

## RTL freeze

The RTL is frozen from commit 78c42b5 on. Its assertions were hardened
twice more since (8ec6a97 and bda028b), without logic. The partition has
645,074 um2 of cells (53.7% of its core with the SRAMs, run R16), the top
518,660 um2 of its own cells (run R21), and the die is 5,861.28 x 1,954.54
um, the outline sized for 52% (`doc/plan.rst`, RTL freeze). An RTL change
from here needs a reason from a report, a review or a failing test.

## Open items

Every miss of R42 and R44 stands in `signoff/pending` with its figure.

- OpenROAD crashed in the top's fourth ECO round in both R43 and R44, in its
  setup repair (`Signal 11` in `GlobalRouter::addDirtyNet` from
  `dbInst::swapMaster`, at the first move). In R43 it crashed again with
  four threads, and in a session that loaded only the third round's layout,
  its SPEF and the SDC. R43's third round had swapped pins on 37 instances;
  R44 ran its third and fourth rounds again without pin swaps, and the
  fourth crashed the same way, so pin swaps were not the cause. The rerun
  with the ECO's own sizing in place of the repair stopped in OpenSTA
  (`Signal 6`, an index into a graph edge table) both times. The round keeps
  the third round's layout (`flow/flow.mk` writes `ECO_CRASHED.txt` beside
  it). R44's third round reached +0.029 ns of setup, but its antenna repair
  went from 2 to 2 to 7 nets over in three plain rounds and stopped, and
  sign-off found 3 nets over (ratios 316, 260 and 204 against 200); the
  ECO now repairs 20% under the limit for up to five rounds, not yet run.
  One pin drives 300.7 fF against 300 in both runs.
- One partition clock pin (`port[0]`) sees 231 ps of slew at typical against
  150: its pad stands 68 um from the register in the full port band. The
  ECO's clock slew step had missed it and now reads the clock sinks' slews
  itself; one more round with it read the pin at 0.134 ns at slow on a
  trial, but R42 was not rebuilt.
- Neither level's whole run is recorded, so `record` stays open at both.
- The partition's global route ends 334 tracks over (R42, from 1,344) and
  the top's 19, which the detailed routers clear.
- The top's DRC leaves out the kit's extra rules (`decks.extra_rules =
  false`), as sign-off's release does above 10,000 cells. Run with them on
  R13's merged GDS, the front-end and latch-up parts had not ended after 2
  hours 25 minutes, and the other extra parts found 4 M3.d and 1 M4.d markers
  on partition pin landings, where the layout that sign-off checked lacks
  the vias' Metal3 and Metal4 parts (in the flow's own GDS these islands are
  0.1459 um2 against 0.144). On R41's final GDS the kit's back-end tables
  (`run_drc.py --no_feol --no_density`, 2 parts) had all ended after 51
  minutes, with no marker other than 5,120 `metal1_pin_Offgrid` markers on
  Metal1 pin shapes of the top cell, which were not traced; the rule set
  that holds M3.d and M4.d (`sg13g2_maximal`) had not ended after 74 minutes
  and was stopped. Not run on R43.
- The flow and sign-off read the flow platform's standard-cell Liberty
  (revision 0.1.3). The kit's 0.1.4 changes no timing table that matters but
  opens each input pin's capacitance into a range 5 to 25% wider, which
  reads the partition's worst path 0.29 ns slower (`runs/liberty_revisions.rst`).
  The hand-off views are made with 0.1.3, and the chip must be timed with it.
- Timing-driven global placement stops with `RSZ-2008` in the placer's own
  repair (run R22), so the partition is placed without it.
- The assertions arm in a reset's second cycle, and a two-cycle random
  reset through three registers could still arm them (`doc/verification.rst`).
- The plan's double-width rule on the Metal5 clock trunk is not applied: the
  global router counted a wire under a non-default rule at about a hundred
  times its tracks (run R06).
- A known weakness of the update rule, found by model runs and not fixed, is
  listed as V1 in `doc/design_review.rst`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `straiten_pkg.sv` holds `NUM_CMAC` |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model (Python) |
| `tests/` | model tests, case generator, generated cases in `tests/cases/` |
| `flow/` | OpenROAD-flow-scripts configuration and hooks of both levels, SDC by mode |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `scripts/` | own checks and flow scripts |
| `doc/` | plan, interface, physical design, verification, review, integration |
| `runs/` | run table, run records, layout pictures |

## Tools

The project needs the installed `signoff` command (version 1.6), which is the
project's sign-off, and OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP
SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`, SBY with Z3, OpenROAD,
Verilator and Python 3 with pytest, Icarus Verilog and KLayout.

## Commands

The test command that `.ci/run` calls:

    make ci

It runs the model tests, `signoff run --only lock,design,bench,mutants,coverage`
at both levels (the `goals` group is left out: its goal on `die_area_um2`
is measured only from a layout, and the whole runs of `make signoff` judge
every goal), the partition's flow through placement with the floorplan
check, the top's synthesis, `signoff run --early` at both levels and the
four-state reset check (`make fourstate`).

`make signoff` rebuilds both levels from a clean checkout to GDS, with the
timing ECO's rounds at the end of each level, runs `signoff run` on the
partition and then the top, gathers the hand-off views from the final
databases and the sign-off runs (`make handoff`: merged and partition GDS,
LEF of each level, Liberty by corner, netlists, SPEF by corner and SDC by
mode, in `build/handoff`) and reads each view back in the tool that will
consume it (`make handoff-readback`). It then runs the project's own
checks, which cover what the command does not measure: `make flat-timing`
(both levels flat, four partition contexts, both modes, slow and fast, with
insertion delay and skew at every flop and SRAM), `make flat-budgets` (the
partition's port budgets as the flat run sees them), `make scan-shift`
(every chain of both levels on the routed netlists), `make check-layout`
(partition utilization, channels, TopMetal2 spacing), `make antenna-strict`
(the top's GDS against a stricter copy of the kit's antenna deck) and
`make fourstate`. It takes hours. `make formal` runs the SBY proofs that
settle a mutant survivor, and `make ci` runs it too. `make signoff
SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` from its whole runs, for
the run that a release is made on.

`make flat-trial` judges both levels' clock trees before routing, with the
flow's own estimated parasitics (`doc/verification.rst`), and `make
liberty-diff` compares the flow platform's standard-cell Liberty with the
kit's later revision on the cells of the hand-off netlists.

Other targets: `make finish-LEVEL`, `make views-LEVEL`, `make image-LEVEL`,
`make eco-LEVEL`, `make freeze-pins-port_canceller`, `make cases` (regenerates `tests/cases`), `make model-test`.
