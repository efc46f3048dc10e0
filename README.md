# Straiten-NC

Straiten-NC is the four-port upstream noise-whitening canceller of a VDSL2
line-card receiver chip. Each beat from the frequency-domain equalizer carries
one tone for all four ports. For every port the block predicts the residual
alien and ingress noise from the other three ports' decision errors, subtracts
it, and updates a per-tone 3x3 RLS predictor. It is built in IHP SG13G2 at
115 MHz as a top level, `straiten_nc`, with four copies of one hardened
partition, `port_canceller`, and 17 512x64 SRAMs.

![The top level after routing and its ECO rounds, run R48 (commit e3f7307)](runs/layout_straiten_nc.png)

**Both levels are signed off by the sign-off command in the closure run
R48**, and release 1.0 is made on it. R48 is one `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit e3f7307: the
partition ends `SIGNOFF PASS` (setup +0.140 ns, hold +0.099 ns) and the top
`SIGNOFF PASS` (setup +0.139 ns, hold +0.089 ns), and `signoff run
--release` on the same results passes at both levels. The project's own
checks pass on R48's layouts, all but one: flat timing, flat budgets, scan
shift, the layout checks, the strict antenna deck, the four-state check
and the hand-off views' read-back pass, and `make drc-extra` fails on
5,120 off-grid pin markers inside the kit's SRAM cells (Closed and open).
`make signoff` was stopped, with everything else on the machine, at the
start of its flat budgets; that step and the two after it then ran on the
run's results in its checkout, as did `make drc-extra` and `signoff run
--release`. The record is `runs/r48_release.rst`.

Release 1.1, which changes the hand-off views, the timing ECO and the
choice of standard-cell Liberty, is prepared on the main line, and its
whole run is still to be made (Release 1.1). Until then the sign-off and
release figures here are R48's, on the flow of commit e3f7307, and the
trials of the new steps on copies of R48's results are named where they
are quoted.

## Targets and results

Every figure is from run R48 (commit e3f7307, `runs/r48_release.rst`).
Slack is sign-off's, at the slow corner (1.08 V, 125 C) for setup and the
fast corner (1.32 V, -40 C) for hold, with 5% OCV and 0.26 ns of setup
uncertainty, on sign-off's extraction. Flat figures are `make flat-timing`.

| target | limit | R48 (e3f7307) | source |
|---|---|---|---|
| partition sign-off | `SIGNOFF PASS` | `SIGNOFF PASS` (28 passed; lock not applicable in the run's checkout, `signoff lock` passes) | `signoff run`, `runs/excerpts/r48_partition_signoff.txt` |
| top sign-off | `SIGNOFF PASS` | `SIGNOFF PASS` (30 passed) | `signoff run`, `runs/excerpts/r48_top_signoff.txt` |
| release bars | pass | `SIGNOFF PASS` at both levels (partition 30 passed, top 31 passed) | `signoff run --release`, `runs/excerpts/r48_release.txt` |
| clock 8.70 ns, partition | setup and hold met | setup +0.140 ns, hold +0.099 ns | sign-off |
| clock 8.70 ns, top | setup and hold met | setup +0.139 ns, hold +0.089 ns | sign-off |
| tone rate | one tone every 48 cycles (`NUM_CMAC` = 1) | 48 cycles | bench |
| latency without back-pressure | 18 cycles | 15 cycles | bench |
| die area, top / partition | 11,460,000 / 2,385,000 um2 | 11,456,106 / 2,382,402 um2 | goals |
| mutants caught, all / control | 85% / 70% | top 86.7% / 100%, partition 96.7% / 95% | mutants |
| coverage, lines / branches | 90% / 90% | top 100% / 100%, partition 99.3% / 99.0% | coverage |
| slew, capacitance, fanout | Liberty's, clock pins 150 ps | met at both levels (clock pins 98.8 and 94.2 ps) | electrical, clocks |
| port register skew, partition | 0.5 ns from the mean | 0.254 ns | clocks |
| partition utilization | 52 +- 2% | 53.70% | `make check-layout`, `runs/excerpts/r48_layout_fourstate.txt` |
| channels between partitions | 40 um | 30.24 um | `make check-layout` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | no line over 5 um (widest 4.000 um) | `make check-layout` |
| static IR drop | 3% (2.0% partition, 1.0% top) | partition 0.098%; top top 0.116% | ir |
| DRC, LVS | clean | clean at both levels (the top without the kit's extra rules) | drc, lvs |
| antenna | ratio 200 | met at both levels | antenna |
| strict antenna deck, top GDS | ratio 220 | 20 markers, worst 201.3, none over (41.0 min) | `make antenna-strict` |
| back-end rules beyond sign-off's DRC | no marker | own minimum-area deck: none; kit's back-end tables: 5,120 off-grid Metal1 pin markers, all inside the kit's SRAM cells, so the check fails (51.2 min) | `make drc-extra`, `runs/excerpts/r48_drc_extra.txt` |
| scan shift | all 24 chains | 24 of 24 on R48 | `make scan-shift` |
| setup, flat | 8.70 ns | +0.14 ns in every partition context, +0.139 ns at the top (`runs/excerpts/r48_flat_timing.txt`) | `make flat-timing` |
| hold, flat | 0 | +0.099 ns in the partitions, +0.046 ns at the top | `make flat-timing` |
| insertion delay, flat | 5.1 ns | 4.685 ns at slow, 2.288 ns at fast | `make flat-timing` |
| skew, flat | 0.7 ns | 0.586 ns at slow, 0.353 ns at fast | `make flat-timing` |
| setup and hold under the kit's Liberty 0.1.4 | met at both levels and flat | missed: setup -0.150 ns in the partition and every copy, -0.034 ns at the top alone, -0.035 ns flat; hold +0.071 and +0.036 ns (Closed and open) | `make timing-lib014`, `runs/excerpts/r48_timing_lib014.txt` |
| port budgets, flat | the partition's revised SDC | inside them in every context, least margin 0.263 ns | `make flat-budgets`, `runs/excerpts/r48_flat_budgets.txt` |
| four-state reset | no unknown control output | `eq_ready` and `out_valid` known for 1,200 cycles after reset | `make fourstate` |
| power, partition / top | | 18.98 / 90.90 mW (the top's counts the partitions by their models) | power |
| planned size, partition / top's own | 20,000 / 10,000 cells | 37,629 / 18,187 logic cells, buffers and ties aside (37,516 / 18,335 at the first synthesis, R01) | size |

Earlier passes and their figures are in `runs/runs.rst` and the run records
of `runs/`.

## Closed and open

Closed in the closure runs R36 to R48, each at its cause: the clock trees
(flat insertion 6.506 ns and skew 1.846 ns in R34/R35, 4.685 and 0.586 ns in R48),
the revised partition port budgets (applied, and the flat run falls inside
them), the top's capacitance pins (332.6 fF in R35, 300.7 fF in R43 and
R44, none since), the flat setup miss from `scan_in[12]`, the strict
antenna markers, the top's global route overflow at the bit loading SRAM
(18 tracks left, which the detailed router clears), the partition's clock
pin slew, and the partition's last setup miss: -0.450 ns in R45 behind a
hold cell that the legalizer had set 161 um off its pin, then -0.077 ns in
R46 from the `reset_n` register, whose output the router took about 700 um
round the port band's full upright tracks. The ECO now takes such a hold
cell out again or puts it at the input of the buffer that drives the pin
alone (98b23a9, 17c77ba, b85286b), paths from the strap register `port`
get two cycles in `func` with a proof (21be1a1, `make formal`), and the
clock round moves a heavily loaded register with input slack to spare
toward its loads, a port register only as far as the port band's edge
(27621cb, de1ad22). In R48 that step moved `reset_n` 196.9 um toward its
loads, and the partition met setup by +0.140 ns and hold by +0.099 ns
(`runs/r48_release.rst`; R46 and R47 in `runs/r46_r47_closure.rst`).

Open, each in `signoff/pending` or listed here with its figure:

- **OpenROAD's crash in an ECO round.** Its setup repair crashed in the
  top's fourth round of R43, R44, the top preview on r47f and R48
  (`Signal 11` in `GlobalRouter::addDirtyNet` from a resize or a pin swap,
  or in `GlobalRouter::getPinGridPositions` from an `UnbufferMove`), and the
  second try with the ECO's own sizing stopped in OpenSTA or in the detailed
  route, so R48's top is its third round's layout. On a copy of that layout
  the crash came back and its cause was found (trials r48c to r48e,
  `runs/r48c_r48e_eco_round4.rst`): where every net has its wires,
  `repair_timing` takes detailed-routing parasitics and each move calls the
  global router, which the ECO's session had never built. From commit
  7dcdb41 the repairs keep the placement estimates, and the fourth round
  then ran through to GDS on R48's third-round layout, where sign-off's
  timing groups read setup +0.262 ns and hold +0.089 ns; the second try
  with the ECO's own sizing ran through too (+0.399 ns, +0.100 ns, trial
  r48e). No whole run has used the new script yet, so the item stays open
  until one does. A round
  that still crashes runs again with the ECO's own sizing and, failing that,
  keeps the layout of the round before, with a note (`ECO_CRASHED.txt`)
  that names the commit and the time; this item must then name that run.
- **Parasitics after the ECO's repairs.** The ECO reads sign-off's SPEF
  again after its repairs, and the nets that the repairs made then carry no
  wire at all, not their Steiner estimates (181 fF before the read, 0 after,
  at a hold cell of trial r48c). The ECO's checks after the repair (hold
  leftovers, hold cells after legalisation) so see new nets too light;
  sign-off, which extracts the routed layout, is not affected.
- **Back-end rules beyond sign-off's DRC.** Sign-off's DRC of the top
  leaves out the kit's extra rule set (`decks.extra_rules = false`), as the
  command allows above 10,000 cells; run in full it had not ended after 74
  minutes (R41). `make drc-extra` stands in for its minimum-area rules (no
  marker on R48's GDS, as on R45's; the extra rules had found 4 M3.d and
  1 M4.d markers on partition pin landings of R13's) and runs the kit's
  back-end tables, which find 5,120 `metal1_pin_Offgrid` markers on R48's
  GDS, as on R45's, all inside the 17 SRAMs, from Metal1 pin shapes off
  the 5 nm grid in three of the kit's SRAM cells, which the project does
  not change. The check fails on them; the front-end tables and density
  were not run on the top (`runs/excerpts/r48_drc_extra.txt`).
- **Pin antennas at the top.** From release 1.1 both abstracts carry each
  signal pin's gate or diffusion area and its net's own metal, measured on
  the level's layout (Verification, Pin antennas of the abstracts). R48's
  top database was built on the partition abstract of release 1.0, which
  had none, so sign-off's antenna check of R48 still notes the partition
  inputs as not checked. A copy of that database with the new figures
  passes the check with no note and no violation
  (`runs/excerpts/r48_pin_antennas.txt`). The next full run is the first
  whose own top reads them.
- **Standard-cell Liberty revision.** The flow and sign-off read the flow
  platform's Liberty (0.1.3). The kit's 0.1.4 opens each input pin's
  capacitance into a range 5 to 25% wider (`runs/liberty_revisions.rst`).
  R48 under each revision, setup at slow and hold at fast in `func`
  (`make level-timing-LEVEL`, `make flat-timing`, `make timing-lib014`;
  `runs/excerpts/r48_timing_lib014.txt`):

  | R48 | setup, 0.1.3 | setup, 0.1.4 | hold, 0.1.3 | hold, 0.1.4 |
  |---|---|---|---|---|
  | partition | +0.140 ns | -0.150 ns | +0.099 ns | +0.071 ns |
  | top alone | +0.139 ns | -0.034 ns | +0.088 ns | +0.036 ns |
  | flat, partition copies | +0.140 ns | -0.150 ns | +0.099 ns | +0.071 ns |
  | flat, top | +0.139 ns | -0.035 ns | +0.046 ns | +0.047 ns |

  So the block, signed off on 0.1.3, misses setup if timed with 0.1.4, and
  the chip must be timed with 0.1.3. The top's ECO rounds now repair
  against both revisions' corners, and a trial of its third round with them
  (eco3l) meets both (+0.093 ns under 0.1.3 at sign-off, +0.023 ns under
  0.1.4). The partition's do not: three different attempts missed, each
  worse under 0.1.3 than R48 (`runs/r48_liberty_014.rst`). One round with
  both revisions' scenes on R48's layout read -1.492 to -0.203 ns (trials
  eco4l to eco4n), a buffer after each heavy last gate at its largest size
  -0.557 ns (eco4b), and the three rounds again from the base layout with
  both revisions' scenes -0.894 ns and -0.987 ns (r48p, r48q), where the
  same rounds with one revision's scenes gave R48's +0.140 ns again
  (r48r). Every repair against 0.1.4 reroutes nets through the full port
  band into the output registers `clean_data[*]`. The partition's miss of
  0.150 ns under 0.1.4 therefore stands in `signoff/pending`
  (`timing-lib014`), and its rounds repair against one revision.
- **Timing models against the layout.** The models of both levels are
  made on sign-off's extraction of each corner and are held, arc by arc at
  every corner, to their level's own timing with OCV (`runs/r48_views.rst`,
  `runs/excerpts/r48_handoff_bounds.txt`). R48's release 1.0 models were
  up to 0.84 ns optimistic at the top's input hold and 0.30 ns at its
  clock to output, because they were written on the typical extraction,
  with the SDC's driver left in and with no OCV in their check arcs.
- **Top capacitance against the new partition models.** With the
  partition's slow model on sign-off's slow extraction, its pin
  capacitances are 12% above R48's, and three spine bank registers of R48's
  top drive 303.0 to 314.1 fF at slow against Liberty's 300 fF
  (`g_spine[0].u_bank.bc_tone[4]` the worst). Sign-off's electrical check
  of the top fails on them until the top is repaired against these models,
  which the next whole run does from its floorplan on. The item is kept
  here and not in `signoff/pending`, because sign-off fails a pending row
  under which nothing fails, and that run is to pass. The top's third
  round, run again from R48's second on these models, left one pin over:
  a hold buffer of the earlier rounds at 300.8 fF (trial eco3v,
  `runs/r48_liberty_014.rst`), which a fourth round would read and size.
- Timing-driven global placement stops with `RSZ-2008` in the placer's own
  repair (run R22), so the partition is placed without it.
- The assertions arm in a reset's second cycle, and a two-cycle random
  reset through three registers could still arm them (`doc/verification.rst`).
- The plan's double-width rule on the Metal5 clock trunk is not applied: the
  global router counted a wire under a non-default rule at about a hundred
  times its tracks (run R06).
- A known weakness of the update rule, found by model runs and not fixed, is
  listed as V1 in `doc/design_review.rst`.

## Release 1.1

Release 1.0 stays at commit e3f7307 (run R48), and `make signoff` on a
checkout of that commit rebuilds it. Release 1.1 is prepared on the main
line and will be made on one whole `make signoff SIGNOFF_FLAGS=--record`
of its release commit; that run has not been made yet, so the figures of
this README are still R48's. What changes since 1.0:

- The timing views of both levels are made on sign-off's extraction of
  each corner, with the port driver's slew and the level's own OCV in their
  check arcs, and `make handoff-readback` holds every port arc of both
  levels at slow, typical and fast to the level's own timing with OCV (at
  most 50 ps pessimistic, and 0.5 ps optimistic for the shared
  clock-to-output table; on R48's layouts 0.2 ps at most). It is seen to
  fail on a copy with one arc made optimistic (`make
  handoff-readback-selftest`).
- The hand-off SDC files read with no file outside the hand-off and carry
  sign-off's reference pin of the port budgets for each corner; their
  slacks equal sign-off's to 0.1 ps on R48.
- Both LEF abstracts carry each signal pin's antenna figures, measured on
  the level's layout (`make pin-antennas`).
- `LIBERTY_REVISION` chooses the standard-cell Liberty (0.1.3 by default,
  or the kit's 0.1.4). The top's ECO rounds repair against the slow and
  fast corners of both, and `make timing-lib014` checks both levels alone
  and flat under 0.1.4. The hand-off views say which revision made them.
  The partition misses setup by 0.150 ns under 0.1.4 (`signoff/pending`).
- The ECO's repairs keep the placement estimates and no longer reach the
  global router, which cured the crash of the top's fourth round on R48's
  layout. With them the partition's rounds from R48's base layout gave
  R48's layout again (+0.140 ns, trial r48r).
- `make signoff` runs the partition's sign-off beside the top's flow and,
  with `--record`, the release bars at both levels.

## Release 1.0

Release 1.0 is made on run R48, the `make signoff SIGNOFF_FLAGS=--record`
of commit e3f7307 on a clean checkout (`runs/r48_release.rst`).
`runs/signoff.csv` and the layout pictures come from that run.

- Sign-off: the partition `SIGNOFF PASS` (28 passed) and the top
  `SIGNOFF PASS` (30 passed). `signoff run --release` at both levels, on
  the same results: the partition `SIGNOFF PASS` (30 passed) and the top
  `SIGNOFF PASS` (31 passed). The release bars that they name are met:
  coverage at least 90% of lines and branches, mutants at least 85% caught
  over all modules and 70% in control logic, at most 60,000 logic cells in
  the partition, at least 95% of power pins annotated, IR drop at most 2%
  in the partition, clock pin slew at most 150 ps, port register skew at
  most 0.5 ns (1.2 ns in `shift`), every slack at least 0, the goals and
  the record. Both note that the kit's extra DRC rules were not run, since
  each release is over 10,000 cells, and that density was not checked
  (`runs/excerpts/r48_release.txt`).
- Flat timing (`make flat-timing`), worst slack in `func`:

  | context | setup, slow | hold, slow | setup, fast | hold, fast |
  |---|---|---|---|---|
  | u_port0 | +0.140 ns | +0.268 ns | +3.301 ns | +0.099 ns |
  | u_port1 | +0.140 ns | +0.268 ns | +3.299 ns | +0.099 ns |
  | u_port2 | +0.140 ns | +0.268 ns | +3.302 ns | +0.099 ns |
  | u_port3 | +0.140 ns | +0.268 ns | +3.281 ns | +0.099 ns |
  | top | +0.139 ns | +0.327 ns | +3.155 ns | +0.046 ns |

  In `shift` every context has at least 17.32 ns of setup slack at slow and
  +0.046 ns of hold at fast. Insertion 4.685 ns and skew 0.586 ns at slow,
  2.288 ns and 0.353 ns at fast, over all 16,022 flops and 17 SRAMs
  (`runs/excerpts/r48_flat_timing.txt`). `make flat-budgets` finds every
  partition port inside the revised budgets.
- Hand-off views: `make handoff` within `make signoff` gathered 22 views
  into `build/handoff` (merged top GDS and the partition's GDS, LEF of
  each level, Liberty of each level at slow, typical and fast, the final
  netlists, SPEF of each level at each corner, and the SDC of each mode),
  and `make handoff-readback` loaded each one back in the tool that
  consumes it (`doc/integration.rst`, `runs/excerpts/r48_handoff_readback.txt`).
  The models of both levels were made again on R48's layouts for release 1.1, on
  sign-off's extraction of each corner and with the level's own OCV in
  their check arcs, and the read-back now holds every port arc of both
  levels at every corner to the level's own timing (at most 0.2 ps
  optimistic and 0.0 ps pessimistic) and the hand-off SDC's slacks to
  sign-off's, read with no file outside the hand-off
  (`runs/r48_views.rst`, `runs/excerpts/r48_handoff_bounds.txt`).
- Open items with their figures and causes: the list above. Release 1.0
  was first made on run R45, whose partition and top ended `SIGNOFF OPEN`
  and failed the release bars on a partition setup miss of 0.450 ns
  (`runs/r45_release.rst`); R48 replaces it.

## RTL freeze

The RTL is frozen from commit 78c42b5 on. Its assertions were hardened
twice more since (8ec6a97 and bda028b), without logic, and no RTL changed
in the closure. The die is 5,861.28 x 1,954.54 um, the outline sized for
52% (`doc/plan.rst`, RTL freeze); in R48 the partition has 644,589 um2 of
cells (53.70% of its core with the SRAMs) and the top 496,271 um2 of its
own. An RTL change from here needs a reason from a report, a review or a
failing test.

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

The project needs the installed `signoff` command (version 1.6d), which is the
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
check, the top's synthesis, `signoff run --early` at both levels, the
four-state reset check (`make fourstate`), the proofs (`make formal`)
and `make drc-extra-cases`.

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
(the top's GDS against a stricter copy of the kit's antenna deck), `make
pin-antennas` (every signal pin of both abstracts carries its antenna
figures) and `make fourstate`. It takes hours. `make formal` runs the SBY
proofs that settle a mutant survivor and the yosys proof that each partition's strap
register never changes after the first edge (with a self-test on a bad
copy of the RTL), and `make ci` runs it too. `make signoff
SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` from its whole runs, for
the run that a release is made on.

`make drc-extra` runs, on the top's final GDS and within 90 minutes, the
project's own minimum-area deck (rules M1.d to M5.d, which the kit holds
only in its extra rule set) and the kit's back-end DRC tables, and lists
their markers by rule and cell (`doc/verification.rst`). It is not part of
`make signoff`; in R48 it ran by hand on the run's GDS and took 53 minutes
beside the release runs (34 minutes in R45).

`make flat-trial` judges both levels' clock trees before routing, with the
flow's own estimated parasitics (`doc/verification.rst`), and `make
liberty-diff` compares the flow platform's standard-cell Liberty with the
kit's later revision on the cells of the hand-off netlists.
`LIBERTY_REVISION=0.1.4` makes the flow and the project's own timing read
the kit's standard-cell Liberty, and `make timing-lib014` checks both
levels alone (`make level-timing-LEVEL`) and flat under it, as sign-off
checks them under 0.1.3.

Other targets: `make finish-LEVEL`, `make views-LEVEL`, `make handoff-readback-selftest`, `make image-LEVEL`,
`make eco-LEVEL`, `make freeze-pins-port_canceller`, `make cases` (regenerates `tests/cases`), `make model-test`.
