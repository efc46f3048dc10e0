# Straiten-NC

Straiten-NC is the four-port upstream noise-whitening canceller of a VDSL2
line-card receiver chip. Each beat from the frequency-domain equalizer carries
one tone for all four ports. For every port the block predicts the residual
alien and ingress noise from the other three ports' decision errors, subtracts
it, and updates a per-tone 3x3 RLS predictor. It is built in IHP SG13G2 at
115 MHz as a top level, `straiten_nc`, with four copies of one hardened
partition, `port_canceller`, and 17 512x64 SRAMs.

![Top level after placement](runs/placement_straiten_nc.png)

The design is **not signed off**. The flow reaches placement at both levels;
clock trees, routing, GDS and the whole sign-off run come next.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| clock, slow corner with OCV | 8.70 ns | placed WNS -0.216 ns (top), -0.163 ns (partition), before the clock tree | R02, c90e67a |
| tone rate | one tone every 24 cycles | 48 cycles (`NUM_CMAC` = 1), open | bench `workload`, R01, cd4191c |
| latency without back-pressure | 18 cycles | 15 cycles | bench `workload`, 6b4757c |
| mutants caught (all / control) | 85% / 70% | top 26 of 30 / 20 of 20, partition 29 of 30 / 19 of 20 | 6b4757c |
| partition utilization | 52% | 50.5% at placement | R02, c90e67a |
| channels between partitions | 40 um | 30.24 um | R02, c90e67a |
| insertion delay | 5.1 ns | not measured (no clock tree yet) | |
| skew | 0.7 ns | not measured | |
| static IR drop | 3% (1.0% top, 2.0% partition) | not measured | |
| planned size, partition | 20,000 cells | 37,516 logic cells | R01, cd4191c |
| planned size, top's own | 10,000 cells | 18,335 logic cells | R01, cd4191c |

Slack is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.26 ns setup
uncertainty, before the clock tree. Records of each run are in `runs/`.

## Open items

- The locked throughput goal of 24 cycles a tone is missed: the sizing rule
  gives `NUM_CMAC` = 1 and 48 cycles (`signoff/pending`, `runs/r01_first_synthesis.rst`).
- No clock tree of the plan, routing, GDS, parasitics, flat timing, IR drop,
  DRC or LVS yet. A trial of the stock tree in the partition (run R03) gave
  2.51 ns of insertion against its 1.8 ns budget and 1.51 ns of skew. A first
  global route of the partition (run R04) did not converge: overflow under and
  beside the SRAM column.
- Coverage, the sign-off's gate-level simulation and the scan shift
  simulation are not yet in the checks. The four-state reset check runs on
  the synthesized netlists.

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
Python 3 with pytest.

## Commands

The test command that `.ci/run` calls:

    make ci

It runs the model tests, `signoff run --only lock,design,bench,goals,mutants`
at both levels, the partition's flow through placement with the floorplan
check, the top's synthesis, `signoff run --early` at both levels and the
four-state reset check (`make fourstate`).

Other targets: `make place-port_canceller`, `make place-straiten_nc`,
`make cases` (regenerates `tests/cases`), `make model-test`.
