# Straiten-NC

Straiten-NC is the four-port upstream noise-whitening canceller of a VDSL2
line-card receiver chip. Each beat from the frequency-domain equalizer carries
one tone for all four ports. For every port the block predicts the residual
alien and ingress noise from the other three ports' decision errors, subtracts
it, and updates a per-tone 3x3 RLS predictor. It is built in IHP SG13G2 at
115 MHz as a top level, `straiten_nc`, with four copies of one hardened
partition, `port_canceller`, and 17 512x64 SRAMs.

![Top level after routing, run R30](runs/layout_straiten_nc.png)

The design is **not signed off**. The partition passes its whole sign-off
(`SIGNOFF PASS`, run R34). The top ends `SIGNOFF OPEN` (run R35) on one flop
output that drives 332.6 fF against 300 fF, which stands in
`signoff/pending`. Both levels are routed to GDS and end
with a timing ECO on the routed layout: the partition in three rounds, the
last of which adds useful skew at its clock gates, and the top in four (run
R30). Flat timing across both levels misses setup by 0.093 ns on one scan
input path of u_port3, and the insertion delay and skew limits.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| partition sign-off | `SIGNOFF PASS` | pass, 28 checks | R34, b526253 |
| top sign-off | `SIGNOFF PASS` | open: one capacitance pin | R35 (layout R30, e852fae) |
| clock, slow corner with OCV, partition | 8.70 ns | setup slack +0.130 ns, hold +0.016 ns | R34, b526253 |
| clock, slow corner with OCV, top | 8.70 ns | setup slack +0.239 ns, hold +0.100 ns | R35 |
| tone rate | one tone every 48 cycles (`NUM_CMAC` = 1) | 48 cycles | bench `workload`, R01, cd4191c |
| die area, top / partition | 11,460,000 / 2,385,000 um2 | 11,456,106 / 2,382,402 um2 (outline) | `flow/outline.mk`; judged by the whole runs from R36 on |
| latency without back-pressure | 18 cycles | 15 cycles | bench `workload`, 78c42b5 |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | both levels pass; partition control 19 of 20, the last one proven equivalent (`make formal`) | R34, R35 sign-off |
| coverage (lines / branches) | 90% / 90% | top 100% / 100%, partition 99.3% / 98.9% | `signoff run --only coverage`, 1688e0f |
| slew, capacitance, fanout | Liberty's | partition passes (298 fF worst against 300); top: one flop output at 332.6 fF against 300 | R34, R35 sign-off |
| port register skew, partition | 0.5 ns from the mean | 0.108 ns | R34 sign-off |
| partition utilization | 52% | 53.7% | R34, `make check-layout` |
| channels between partitions | 40 um | 30.24 um | R35, `make check-layout` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | no line over 5 um (4 um straps) | R35, `make check-layout` |
| scan shift, every chain | all 24 chains | 24 of 24 chains pass on the routed netlists | R34, R35, `make scan-shift` |
| setup, flat | 8.70 ns | +0.130 ns in u_port0 to u_port2, -0.093 ns in u_port3 (a scan input path), +0.239 ns at the top | R34, R35, `make flat-timing` |
| hold, flat | 0 | +0.080 ns at fast | R34, R35, `make flat-timing` |
| insertion delay, flat | 5.1 ns | 6.506 ns at slow, missed | R34, R35, `make flat-timing` |
| skew, flat | 0.7 ns | 1.846 ns at slow, 0.820 ns at fast, missed | R34, R35, `make flat-timing` |
| port budgets, flat | the partition's SDC | 26 figures outside the first budgets, all inside the revised ones | R34, R35, `make flat-budgets` |
| static IR drop | 3% (2.0% partition, 1.0% top) | both levels pass their share | R34, R35 sign-off |
| DRC, LVS, antenna | clean | both levels pass; the top's DRC without the kit's extra rules (below) | R34, R35 sign-off |
| strict antenna deck, top GDS | ratio 220 | 12 of 66 markers over, all at one gate inside u_port2, ratio 244.6 | R35, `make antenna-strict` |
| planned size, partition | 20,000 cells | 37,516 logic cells | R01, cd4191c |
| planned size, top's own | 10,000 cells | 18,335 logic cells | R01, cd4191c |

Slack is sign-off's, at the slow corner (1.08 V, 125 C) with 5% OCV and
0.26 ns setup uncertainty on extracted parasitics. Records of each run are in
`runs/`. The ECO rounds and the final whole runs (R34, R35) are in
`runs/r22_r30_clock_eco.rst`.

## RTL freeze

The RTL is frozen from commit 78c42b5 on. Its assertions were hardened
twice more since (8ec6a97 and bda028b), without logic. The partition has
645,074 um2 of cells (53.7% of its core with the SRAMs, run R16), the top
518,660 um2 of its own cells (run R21), and the die is 5,861.28 x 1,954.54
um, the outline sized for 52% (`doc/plan.rst`, RTL freeze). An RTL change
from here needs a reason from a report, a review or a failing test.

## Open items

- One flop output of the top drives 332.6 fF against the flop's 300 fF, a
  long net that the first and fourth ECO rounds routed again because a cell
  on it changed. The stage now routes again only the nets that an unmoved
  cell took on and buffers SRAM outputs at the pin, which cleared the
  partition's last capacitance pin (runs R31 to R34). The top's rounds ran
  the stage of commit e852fae, before that change, so `make` runs them again
  and the top's layout of R30 is not what a rebuild gives.
- The top's DRC leaves out the kit's extra rules (`decks.extra_rules =
  false`), as sign-off's release does above 10,000 cells. Run with them on
  R13's merged GDS, the front-end and latch-up parts, read flat, had not
  ended after 2 hours 25 minutes and were stopped. The other extra parts
  found 4 M3.d and 1 M4.d markers: Metal3 patches of 0.114 um2 (against
  0.144) that the top's router drew on partition pins 0.74 um inside the
  partitions, and a Metal4 shape of 0.135 um2 on another, not traced. The
  final layout, R30, was not checked against the extra rules.
- Flat timing misses setup by 0.093 ns on the path from the top's
  `scan_in[12]` into u_port3, the insertion delay (6.51 ns against 5.1) and
  the skew (1.85 ns against 0.7) at the slow corner. The top's trunk reaches
  its leaves at about 2.65 ns, every branch is padded to the partitions' pins
  plus their internal 2.5 ns, u_port3's clock pin arrives about 0.6 ns early,
  and each partition spreads its own sinks by 1.07 ns. Both clock trees are
  to be built again.
- The flow and sign-off read the flow platform's standard-cell Liberty
  (revision 0.1.3). The kit ships a later revision (0.1.4), with which flat
  timing read the partitions' worst path 0.29 ns slower, -0.129 ns where
  sign-off reads +0.162 ns, and hold 2 ps short. The flat run now reads the
  platform's copy, as sign-off does. The difference between the revisions
  is not traced.
- The partition's port budgets measured in flat timing fall outside the
  first budgets in 25 places, mostly because the scan ports carry the top's
  own budgets and the spine launches on its early clock. A revision that
  covers every figure is in `doc/physical.rst` and is applied with the clock
  rework, since its minimum budgets need a hold repair of the partition's
  port band (`runs/budgets_r16_r21.rst`).
- The top's final layout starts from R13, which was built on the views of
  the partition's R12, before its ECO. Its four ECO rounds read R26's views,
  and its GDS was merged again with R34's partition for run R35. `make`
  builds the top on the final partition's views.
- The stricter antenna deck finds one gate 84 um inside u_port2 at a ratio of
  244.6 against the 220 that may stand: the input of a hold buffer on the
  partition input `cfg_lambda[4]` (runs R30 and R35). It is not repaired.
- Timing-driven global placement stops with `RSZ-2008` in the placer's own
  repair (run R22), so the partition is placed without it.
- The assertions arm in a reset's second cycle, and a two-cycle random
  reset through three registers could still arm them (`doc/verification.rst`).
- The plan's double-width rule on the Metal5 clock trunk is not applied: the
  global router counted a wire under a non-default rule at about a hundred
  times its tracks (run R06).
- The top's global route ends with about 130 tracks over and is left to the
  detailed router, which clears them (runs R09, R11 and R13).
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
timing ECO's rounds at the end of each level, and the hand-off views (`make handoff`: GDS, LEF, Liberty by corner, netlist, SPEF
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
