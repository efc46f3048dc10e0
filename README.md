# Straiten-NC

Straiten-NC is the four-port upstream noise-whitening canceller of a VDSL2
line-card receiver chip. Each beat from the frequency-domain equalizer carries
one tone for all four ports. For every port the block predicts the residual
alien and ingress noise from the other three ports' decision errors, subtracts
it, and updates a per-tone 3x3 RLS predictor. It is built in IHP SG13G2 at
115 MHz as a top level, `straiten_nc`, with four copies of one hardened
partition, `port_canceller`, and 17 512x64 SRAMs.

![Top level after routing](runs/layout_straiten_nc.png)

The design is **not signed off**. The partition (run R12) and the top
(run R11, built on the partition's frozen pins) are routed to GDS. The
partition's whole `signoff run` ends `SIGNOFF FAIL` on setup, hold, electrical
limits and the skew of one port register. The top's whole run had reported
every check but DRC, which was still running after 83 minutes when this pass
landed, so it has no verdict; it fails setup, hold, electrical limits and,
through its obstructions only, the partition's abstract. Flat timing
misses setup, hold, insertion delay and skew. Every miss stands in
`signoff/pending` with its figure and cause.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| clock, slow corner with OCV, partition | 8.70 ns | setup slack -1.734 ns (189 endpoints), hold -0.168 ns at slow | R12, 1fefeeb |
| clock, slow corner with OCV, top | 8.70 ns | setup slack -1.173 ns (60 endpoints), hold -0.028 ns at fast | R11, bda028b |
| partition after the timing ECO (not the layout of this pass) | 8.70 ns | setup slack -0.308 ns (7 endpoints), hold +0.001 ns | R14, 0e4de59 |
| tone rate | one tone every 24 cycles | 48 cycles (`NUM_CMAC` = 1), open | bench `workload`, R01, cd4191c |
| latency without back-pressure | 18 cycles | 15 cycles | bench `workload`, 78c42b5 |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | both levels pass; partition control 19 of 20, the last one proven equivalent (`make formal`) | R12 sign-off, b89d8e9 |
| coverage (lines / branches) | 90% / 90% | top 100% / 100%, partition 99.3% / 98.9% | `signoff run --only coverage`, 1688e0f |
| partition utilization | 52% | 53.4% | R12, `make check-layout` |
| channels between partitions | 40 um | 30.24 um | R11, `make check-layout` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | no line over 5 um (4 um straps) | R11, `make check-layout` |
| scan shift, every chain | all 24 chains | 24 of 24 chains pass on the routed netlists | R11, R12, `make scan-shift` |
| insertion delay, flat | 5.1 ns | 6.301 ns at slow, missed | R11, R12, `make flat-timing` |
| skew, flat | 0.7 ns | 1.323 ns at slow, 0.801 ns at fast, missed | R11, R12, `make flat-timing` |
| static IR drop | 3% (2.0% partition, 1.0% top) | both levels pass their share | R11, R12 sign-off |
| DRC, LVS, antenna | clean | partition clean; top LVS and antenna pass, DRC without a verdict (3 M3.d markers in its finished parts) | R11, R12 sign-off |
| strict antenna deck, top GDS | ratio 220 | 24 of 78 markers over, worst 241.6 | R11, `make antenna-strict` |
| planned size, partition | 20,000 cells | 37,516 logic cells | R01, cd4191c |
| planned size, top's own | 10,000 cells | 18,335 logic cells | R01, cd4191c |

Slack is sign-off's, at the slow corner (1.08 V, 125 C) with 5% OCV and
0.26 ns setup uncertainty on extracted parasitics. Records of each run are in
`runs/`.

## RTL freeze

The RTL is frozen from commit 78c42b5 on. Its assertions were hardened
twice more since (8ec6a97 and bda028b), without logic. The partition has
637,401 um2 of cells (53.4% of its core with the SRAMs, run R12), the top
502,380 um2 of its own cells (run R11), and the die is 5,861.28 x 1,954.54
um, the outline sized for 52% (`doc/plan.rst`, RTL freeze). An RTL change
from here needs a reason from a report, a review or a failing test.

## Open items

- The locked throughput goal of 24 cycles a tone is missed: the sizing rule
  gives `NUM_CMAC` = 1 and 48 cycles (`signoff/pending`, `runs/r01_first_synthesis.rst`).
- Partition timing: setup misses by 1.73 ns at sign-off's slow extraction on
  long routed nets that the flow's estimates do not show, and hold by up to
  0.17 ns at the SRAM data inputs. The timing ECO on the routed layout
  (`make eco-port_canceller`, run R14) brings it to -0.31 ns and clean hold,
  but it is not yet part of the build chain, and the top is not built on it.
- Two clock buffers of the partition and two of the top drive 16 or 32
  loads, against 8. The clock balance now splits such nets, but neither
  layout of this pass has it.
- The top of run R11 was laid out on the partition abstract of run R08,
  whose obstructions stopped short of the die; no top wire lies under the
  widened ones. Run R13, on the final abstract, had not finished routing.
- The top's DRC of the merged GDS needs more than 83 minutes; two parts read
  flat (front-end and latch-up rules) had not ended at landing, and the
  finished parts found three small Metal3 islands beside partition pins.
- Flat timing misses insertion delay (6.30 ns against 5.1) and skew (1.32 ns
  against 0.7) at the slow corner; each level spreads its own registers by
  0.94 ns.
- The assertions arm in a reset's second cycle, and a two-cycle random
  reset through three registers could still arm them (`doc/verification.rst`).
- The plan's double-width rule on the Metal5 clock trunk is not applied: the
  global router counted a wire under a non-default rule at about a hundred
  times its tracks (run R06).
- The top's global route ends with about 130 tracks over and is left to the
  detailed router, which clears them (runs R09 and R11).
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
antenna deck) and `make fourstate`. It takes hours. `make formal` runs the SBY proofs that
settle a mutant survivor, and `make ci` runs it too.

Other targets: `make finish-LEVEL`, `make views-LEVEL`, `make image-LEVEL`,
`make eco-LEVEL`, `make freeze-pins-port_canceller`, `make cases` (regenerates `tests/cases`), `make model-test`.
