# Straiten-NC

Straiten-NC is the four-port upstream noise-whitening canceller of a VDSL2
line-card receiver chip. Each beat from the frequency-domain equalizer carries
one tone for all four ports. For every port the block predicts the residual
alien and ingress noise from the other three ports' decision errors, subtracts
it, and updates a per-tone 3x3 RLS predictor. It is built in IHP SG13G2 at
115 MHz as a top level, `straiten_nc`, with four copies of one hardened
partition, `port_canceller`, and 17 512x64 SRAMs.

![Top level after routing](runs/layout_straiten_nc.png)

The design is **not signed off**. Both levels are routed to GDS and each has
a whole `signoff run`; the partition's run ends `SIGNOFF FAIL` on setup,
hold, electrical limits and clock slew, and the top's run failed slack, electrical limits, the partition abstract,
LVS at the partition edge and one gate-level start, and its DRC had not
ended when this pass was recorded. Flat timing misses setup, hold,
insertion delay and skew. Every miss stands in `signoff/pending` with its figure and cause.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| clock, slow corner with OCV, partition | 8.70 ns | setup slack -1.000 ns (135 endpoints), hold -0.060 ns at fast | R08, 1688e0f |
| clock, slow corner with OCV, top | 8.70 ns | setup slack -1.643 ns (111 endpoints), hold -0.198 ns at fast | R09, 1688e0f |
| tone rate | one tone every 24 cycles | 48 cycles (`NUM_CMAC` = 1), open | bench `workload`, R01, cd4191c |
| latency without back-pressure | 18 cycles | 15 cycles | bench `workload`, 78c42b5 |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | both levels pass | R08 sign-off, 78c42b5 |
| coverage (lines / branches) | 90% / 90% | top 100% / 100%, partition 99.3% / 98.9% | `signoff run --only coverage`, 1688e0f |
| partition utilization | 52% | 53.9% | R08, `make check-layout` |
| channels between partitions | 40 um | 30.24 um | R09, `make check-layout` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | no line over 5 um (4 um straps) | R09, `make check-layout` |
| scan shift, every chain | all 24 chains | 24 of 24 chains pass on the routed netlists | R08, R09, `make scan-shift` |
| insertion delay, flat | 5.1 ns | 6.438 ns at slow (the top's registers; partitions 5.54 ns), missed | R09, `make flat-timing` |
| skew, flat | 0.7 ns | 1.773 ns at slow, 0.750 ns at fast, missed | R09, `make flat-timing` |
| static IR drop | 3% (2.0% partition, 1.0% top) | partition passes its 2.0% | R08 sign-off |
| DRC, LVS, antenna | clean | partition clean; top LVS fails at the partition edge | R08, R09 sign-off |
| strict antenna deck, top GDS | ratio 220 | 36 markers over, worst 525.4 | R09, `make antenna-strict` |
| planned size, partition | 20,000 cells | 37,516 logic cells | R01, cd4191c |
| planned size, top's own | 10,000 cells | 18,335 logic cells | R01, cd4191c |

Slack is sign-off's, at the slow corner (1.08 V, 125 C) with 5% OCV and
0.26 ns setup uncertainty on extracted parasitics. Records of each run are in
`runs/`.

## RTL freeze

The RTL is frozen from commit 78c42b5 on (its assertions were hardened once
more in 8ec6a97, which changes no logic). The partition has 648,566 um2 of
cells (53.9% of its core with the SRAMs), the top 504,184 um2 of its own
cells, and the die is 5,861.28 x 1,954.54 um, the outline sized for 52%
(`doc/plan.rst`, RTL freeze). An RTL
change from here needs a reason from a report, a review or a failing test.

## Open items

- The locked throughput goal of 24 cycles a tone is missed: the sizing rule
  gives `NUM_CMAC` = 1 and 48 cycles (`signoff/pending`, `runs/r01_first_synthesis.rst`).
- Partition timing: setup misses by 1.0 ns at sign-off's slow extraction, on
  long nets in the crowded east half of the partition; hold misses by up to
  60 ps at the SRAM data inputs; slew, capacitance and fanout limits are
  broken on a few dozen pins. A timing ECO on the routed layout
  (`make eco-LEVEL`) made setup worse and is not used (run R05).
- The top's layout of run R09 was placed with an earlier abstract of the
  partition, whose pins have since moved: the top's LVS finds 355 faults at
  the partition's edge. The top must be placed and routed again from the
  final abstract before its figures mean anything for integration.
- Flat timing misses insertion delay (6.44 ns against 5.1) and skew (1.77 ns
  against 0.7) at the slow corner: the top's registers were balanced on a
  placement estimate and arrive about 1 ns after the partitions' registers.
- The plan's double-width rule on the Metal5 clock trunk is not applied: the
  global router counted a wire under a non-default rule at about a hundred
  times its tracks (run R06).
- The top's global route ends with a few hundred tracks over at the east end
  of the bit loading SRAM and is left to the detailed router (run R09).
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
SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, Verilator and
Python 3 with pytest, Icarus Verilog and KLayout.

## Commands

The test command that `.ci/run` calls:

    make ci

It runs the model tests, `signoff run --only lock,design,bench,goals,mutants,coverage`
at both levels, the partition's flow through placement with the floorplan
check, the top's synthesis, `signoff run --early` at both levels and the
four-state reset check (`make fourstate`).

`make signoff` rebuilds both levels from a clean checkout to GDS and the
hand-off views (`make handoff`: GDS, LEF, Liberty by corner, netlist, SPEF
and SDC of each level), runs `signoff run` on the partition and then the top,
and runs the project's own checks, which cover what the command does not
measure: `make flat-timing` (both levels flat, four partition contexts, both
modes, slow and fast, with insertion delay and skew at every flop and SRAM),
`make scan-shift` (every chain of both levels on the routed netlists),
`make check-layout` (partition utilization, channels, TopMetal2 spacing),
`make antenna-strict` (the top's GDS against a stricter copy of the kit's
antenna deck) and `make fourstate`. It takes hours.

Other targets: `make finish-LEVEL`, `make views-LEVEL`, `make image-LEVEL`,
`make eco-LEVEL`, `make cases` (regenerates `tests/cases`), `make model-test`.
