# Straiten-NC

Straiten-NC is the four-port upstream noise-whitening canceller of a VDSL2
line-card receiver chip. Each beat from the frequency-domain equalizer carries
one tone for all four ports. For every port the block predicts the residual
alien and ingress noise from the other three ports' decision errors, subtracts
it, and updates a per-tone 3x3 RLS predictor. It is built in IHP SG13G2 at
115 MHz as a top level, `straiten_nc`, with four copies of one hardened
partition, `port_canceller`, and 17 512x64 SRAMs.

![Top level after routing and its ECO rounds, run R41](runs/layout_straiten_nc.png)

The design is **not signed off**. The last whole sign-off of both levels on
one set of scripts is R34 (partition, `SIGNOFF PASS`, commit b526253) and
R35 (top, `SIGNOFF OPEN` on one flop output at 332.6 fF, layout of R30). Their
flat timing missed the clock limits by far: 6.506 ns of insertion and
1.846 ns of skew at slow.

Both clock trees have since been rebuilt to a clock budget
(`doc/physical.rst`, Clock budget), the partition's port budgets carry their
one revision, and the top routes in under an hour. Runs R36 to R41 on those
scripts (`runs/r36_r41_clock_rework.rst`):

- Flat timing on the final layouts of both levels reads 4.887 ns of
  insertion (limit 5.1, met) and 0.851 ns of skew at slow (limit 0.7,
  missed), 0.435 ns at fast (met). The skew is the input capture registers'
  lead of 0.35 ns inside each partition and an east-west offset of 0.15 ns
  between the partition pins on the routed trunk.
- Every flat figure lies inside the revised port budgets, and the strict
  antenna deck passes on the top's GDS.
- The partition's whole sign-off of R40 fails setup by 0.715 ns on 8
  endpoints (the normaliser's, which R34 closed with 0.6 ns of useful skew,
  now held to 0.1 ns) and the clock slew limit at 5 register pins (215 ps
  at typical against 150), and its utilization is 54.5% against 52 +- 2%.
  The top's sign-off of R41 misses one hold endpoint by 0.065 ns, after two of its four ECO
  rounds.
- One clean `make signoff` on a single commit, which the closure needs, has
  not been run.

## Targets and results

The first measured column is the last whole sign-off on one set of scripts
before the clock rework (R34 on b526253, R35 on the layout of R30 from
e852fae). The second is the development pass on the reworked scripts of
91399ca (partition R40 with its three ECO rounds, top R41 with two of its
four), each level signed off whole.

| target | limit | R34, R35 | R40, R41 (91399ca) |
|---|---|---|---|
| partition sign-off | `SIGNOFF PASS` | pass, 28 checks | fail: setup, clock slew, record (27 passed) |
| top sign-off | `SIGNOFF PASS` | open: one capacitance pin | fail: one hold endpoint, the partition, record, and a mutant bench that did not start (26 passed) |
| clock, slow corner with OCV, partition | 8.70 ns | setup +0.130 ns, hold +0.016 ns | setup -0.715 ns on 8 endpoints, hold +0.101 ns |
| clock, slow corner with OCV, top | 8.70 ns | setup +0.239 ns, hold +0.100 ns | setup +0.019 ns, hold -0.065 ns at fast on one input |
| tone rate | one tone every 48 cycles (`NUM_CMAC` = 1) | 48 cycles | 48 cycles |
| latency without back-pressure | 18 cycles | 15 cycles | 15 cycles |
| die area, top / partition | 11,460,000 / 2,385,000 um2 | 11,456,106 / 2,382,402 um2 (outline) | passes at both levels (goals) |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | both levels pass | both pass (the top's in a run of its own, after its bench did not start in the whole run) |
| coverage (lines / branches) | 90% / 90% | top 100% / 100%, partition 99.3% / 98.9% | both levels pass |
| slew, capacitance, fanout | Liberty's | partition passes; top: 332.6 fF against 300 | both pass; 5 partition clock pins at 215 ps against 150 ps (clock slew) |
| port register skew, partition | 0.5 ns from the mean | 0.108 ns | passes |
| partition utilization | 52 +- 2% | 53.7% | 54.51%, missed |
| channels between partitions | 40 um | 30.24 um | 30.24 um |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | no line over 5 um | no line over 5 um |
| scan shift, every chain | all 24 chains | 24 of 24 | 24 of 24 chains pass (`make scan-shift`) |
| setup, flat | 8.70 ns | +0.130 ns, -0.093 ns in u_port3 | -0.715 ns in each partition, +0.019 ns at the top |
| hold, flat | 0 | +0.080 ns | -0.139 ns at slow, -0.087 ns at fast, both at the top's eq_data[14] |
| insertion delay, flat | 5.1 ns | 6.506 ns, missed | 4.887 ns at slow, met |
| skew, flat | 0.7 ns | 1.846 ns slow, 0.820 ns fast | 0.851 ns at slow, missed; 0.435 ns at fast |
| port budgets, flat | the partition's SDC | 26 figures outside the first budgets | every figure inside the revised budgets (`make flat-budgets` passes) |
| static IR drop | 3% (2.0% partition, 1.0% top) | both pass | both pass |
| DRC, LVS, antenna | clean | both pass; top without the kit's extra rules | both pass; top without the kit's extra rules |
| strict antenna deck, top GDS | ratio 220 | 12 of 66 markers over, ratio 244.6 | 28 markers, none over, worst 201.6 (`make antenna-strict`, 21.2 min) |
| top route time | | about 3 hours of detailed routing | 46 minutes from synthesis to the final report |
| planned size, partition / top's own | 20,000 / 10,000 cells | 37,516 / 18,335 logic cells (R01, cd4191c) | |

Slack is sign-off's, at the slow corner (1.08 V, 125 C) with 5% OCV and
0.26 ns setup uncertainty on extracted parasitics. Flat figures are `make
flat-timing` on the final layouts of each pass. Records are in `runs/`; the
clock rework and runs R36 to R41 are in `runs/r36_r41_clock_rework.rst`.

## RTL freeze

The RTL is frozen from commit 78c42b5 on. Its assertions were hardened
twice more since (8ec6a97 and bda028b), without logic. The partition has
645,074 um2 of cells (53.7% of its core with the SRAMs, run R16), the top
518,660 um2 of its own cells (run R21), and the die is 5,861.28 x 1,954.54
um, the outline sized for 52% (`doc/plan.rst`, RTL freeze). An RTL change
from here needs a reason from a report, a review or a failing test.

## Open items

Every miss of R40 and R41 stands in `signoff/pending` with its figure.

- Flat skew is 0.851 ns at slow against 0.7. Inside each partition the
  input capture registers run 0.35 ns early, so that the revised minimum
  input budget of -0.4 ns needs fewer hold cells, and the routed trunk
  reaches the west pins 0.15 ns after the east ones. The next pass lowers
  the lead and balances the four pins on sign-off's extraction of the
  routed trunk in the top's ECO.
- The partition misses setup by 0.715 ns on 8 normaliser endpoints, which
  R34 closed with 0.6 ns of useful skew; inside the clock budget a gate
  may now take 0.1 ns, so the paths must be fixed at their cause. The
  ECO's own session also read each round 0.35 to 1.8 ns better than
  sign-off.
- Partition utilization is 54.51% against 52 +- 2%, and the partition's
  power 24.1 mW against 15.2 mW in R34: 535 gate copies and 1,520 clock
  pads, and about 900 hold cells for the revised minimum budgets.
- Five partition clock pins see 215 ps of slew at typical against 150: a
  leaf pad that the legalizer put 80 um above its registers in the full
  port band.
- The top misses hold by 0.065 ns at fast on one input (`eq_data[14]`), and
  ran two of its four ECO rounds in this pass.
- The top's mutant run did not start in R41's whole sign-off (`Text file
  busy` from the bench launcher while other runs loaded the machine). Run
  again on its own (`signoff run --only mutants`), it passed.
- The partition's global route ends about 1,300 tracks over in its port band
  with the revised budgets' hold cells, and the detailed router clears it.
- The top's DRC leaves out the kit's extra rules (`decks.extra_rules =
  false`), as sign-off's release does above 10,000 cells. Run with them on
  R13's merged GDS, the front-end and latch-up parts had not ended after 2
  hours 25 minutes. The other extra parts found 4 M3.d and 1 M4.d markers on
  partition pin landings (a Via3 on a Via2 over the Metal2 pin, 0.74 um
  inside the partition). Measured in the flow's own GDS with their via
  enclosures, these islands are 0.1459 um2 against 0.144, and none is under
  the limit there; the layout that sign-off checked lacks the vias' Metal3
  and Metal4 parts at those six landings. The extra rules were not run on
  R41.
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
settle a mutant survivor, and `make ci` runs it too.

`make flat-trial` judges both levels' clock trees before routing, with the
flow's own estimated parasitics (`doc/verification.rst`), and `make
liberty-diff` compares the flow platform's standard-cell Liberty with the
kit's later revision on the cells of the hand-off netlists.

Other targets: `make finish-LEVEL`, `make views-LEVEL`, `make image-LEVEL`,
`make eco-LEVEL`, `make freeze-pins-port_canceller`, `make cases` (regenerates `tests/cases`), `make model-test`.
