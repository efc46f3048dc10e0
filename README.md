# Straiten-NC

Straiten-NC is the four-port upstream noise-whitening canceller of a VDSL2
line-card receiver chip. Each beat from the frequency-domain equalizer carries
one tone for all four ports. For every port the block predicts the residual
alien and ingress noise from the other three ports' decision errors, subtracts
it, and updates a per-tone 3x3 RLS predictor. It is built in IHP SG13G2 at
115 MHz as a top level, `straiten_nc`, with four copies of one hardened
partition, `port_canceller`, and 17 512x64 SRAMs.

![The top level after routing and its ECO rounds, run R56 (commit 1d58c1c)](runs/layout_straiten_nc.png)

**Both levels of the main line are signed off by the sign-off command in
run R56**, on commit 1d58c1c. Its RTL holds every mend of function found
since release 1.1 (RTL freeze below): P's definiteness in the update, the
VDSL2 constellation for every bit loading, `b` = 1 and 3 on the G.993.2
sets of two and eight points, and `eq_ready` low from a reset's second
cycle. R56 is `make signoff SIGNOFF_FLAGS=--record` with the locked limits
beside it, resumed in run R55's build folder from the layout of the
partition's second ECO round, since 1d58c1c changes nothing before the
partition's clock round (`runs/r56_clock_outliers.rst`): the partition's
clock round and last round, both levels' views, the top's whole flow from
synthesis and every check ran anew. The partition ends `SIGNOFF PASS`
(setup +0.278 ns, hold +0.015 ns) and the top `SIGNOFF PASS` (setup
+0.350 ns, hold +0.111 ns), with `lock` compared at both levels, and
`signoff run --release` passes at both levels on the same results. The
project's own checks within `make signoff` pass, flat timing under both
Liberty revisions and the hand-off read-back among them, all but one:
`make timing-lib014` fails on the partition's hold alone under the kit's
Liberty 0.1.4, -0.016 ns at its first scan input, which stands in
`signoff/pending` (Closed and open), so `make signoff` ended with a
failing status. `make drc-extra` was not run on R55 or R56; R49's result
stands below.

R55, the whole run of commit c73052c before it, signed off both levels as
well, and failed three of the project's checks: flat skew (0.774 ns
against 0.7), the top model's output slews in the read-back, and the same
partition hold under 0.1.4 (-0.024 ns). Commits 4b05798 and 33b162b mend
the first two, and R56 shows them (`runs/r55_small_sets.rst`). Every ECO
round of both levels runs inside `make`; no ECO or metal script is kept
outside the build.

Release 1.1 stays at commit 7ebf33a (run R49, `runs/r49_release.rst`),
made on the RTL before the mends of function, and release 1.0 at commit
e3f7307 (run R48, `runs/r48_release.rst`). No release has been made on the
main line's RTL yet.

## Targets and results

Every figure is from run R56 (commit 1d58c1c, `runs/r56_clock_outliers.rst`).
Slack is sign-off's, at the slow corner (1.08 V, 125 C) for setup and the
fast corner (1.32 V, -40 C) for hold, with 5% OCV and 0.26 ns of setup
uncertainty, on sign-off's extraction. Flat figures are `make flat-timing`.

| target | limit | R56 (1d58c1c) | source |
|---|---|---|---|
| partition sign-off | `SIGNOFF PASS` | `SIGNOFF PASS` (29 passed, `lock` compared) | `signoff run`, `runs/excerpts/r56_partition_signoff.txt` |
| top sign-off | `SIGNOFF PASS` | `SIGNOFF PASS` (30 passed, `lock` compared) | `signoff run`, `runs/excerpts/r56_top_signoff.txt` |
| release bars | pass | `SIGNOFF PASS` at both levels (partition 30 passed, top 31 passed) | `signoff run --release`, `runs/excerpts/r56_partition_release.txt`, `runs/excerpts/r56_release.txt` |
| clock 8.70 ns, partition | setup and hold met | setup +0.278 ns, hold +0.015 ns | sign-off |
| clock 8.70 ns, top | setup and hold met | setup +0.350 ns, hold +0.111 ns | sign-off |
| tone rate | one tone every 48 cycles (`NUM_CMAC` = 1) | 48 cycles | bench |
| latency without back-pressure | 18 cycles | 16 cycles | bench |
| die area, top / partition | 11,460,000 / 2,385,000 um2 | 11,456,106 / 2,382,402 um2 | goals |
| mutants caught, all / control | 85% / 70% | top 86.7% / 100%, partition 96.7% / 95% | mutants |
| coverage, lines / branches | 90% / 90% | top 99.8% / 99.2%, partition 99.1% / 98.3% | coverage |
| slew, capacitance, fanout | Liberty's, clock pins 150 ps | met at both levels (clock pins 98.6 and 95.0 ps) | electrical, clocks |
| port register skew, partition | 0.5 ns from the mean | 0.228 ns | clocks |
| partition utilization | 52 +- 2% | 53.62% | `make check-layout`, `runs/excerpts/r56_layout_checks.txt` |
| channels between partitions | 40 um | 30.24 um | `make check-layout` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | no line over 5 um (widest 4.000 um) | `make check-layout` |
| static IR drop | 3% (2.0% partition, 1.0% top) | partition 0.113%; top 0.085% | ir |
| DRC, LVS | clean | clean at both levels (the top without the kit's extra rules) | drc, lvs |
| antenna | ratio 200 | met at both levels | antenna |
| strict antenna deck, top GDS | ratio 220 | 40 markers, worst 203.7, none over (28.1 min) | `make antenna-strict`, `runs/excerpts/r56_layout_checks.txt` |
| back-end rules beyond sign-off's DRC | no marker | not run on R56; on R49's GDS: own minimum-area deck none, kit's back-end tables 5,120 off-grid Metal1 pin markers, all inside the kit's SRAM cells, so the check fails | `make drc-extra`, `runs/excerpts/r49_drc_extra.txt` |
| scan shift | all 24 chains | 24 of 24 | `make scan-shift` |
| setup, flat | 8.70 ns | +0.278 ns in every partition context, +0.350 ns at the top | `make flat-timing`, `runs/excerpts/r56_flat_timing.txt` |
| hold, flat | 0 | +0.101 ns in the partitions, +0.059 ns at the top | `make flat-timing` |
| insertion delay, flat | 5.1 ns | 4.844 ns at slow, 2.386 ns at fast | `make flat-timing` |
| skew, flat | 0.7 ns | 0.564 ns at slow, 0.329 ns at fast | `make flat-timing` |
| setup and hold under the kit's Liberty 0.1.4 | met at both levels and flat | top alone +0.108 / +0.101 ns, flat: copies +0.084 / +0.077 ns, top +0.108 / +0.060 ns, insertion 4.874 ns, skew 0.566 ns: met; partition alone: setup +0.084 ns, hold -0.016 ns, missed (`signoff/pending`) | `make timing-lib014`, `runs/excerpts/r56_timing_lib014.txt` |
| timing models against the layout | never optimistic, at most 50 ps pessimistic | every port arc of both levels at slow, typical and fast: at most 0.2 ps optimistic (0.5 ps allowed for the shared clock-to-output table), 0.0 ps pessimistic; output slews within 0.0 ps; hand-off SDC slacks equal to sign-off's | `make handoff-readback`, `runs/excerpts/r56_handoff_readback.txt` |
| port budgets, flat | the partition's revised SDC | inside them in every context | `make flat-budgets` |
| four-state reset | no unknown control output | `eq_ready` and `out_valid` known for 1,200 cycles after reset | `make fourstate` |
| power, partition / top | | 18.76 / 90.10 mW (the top's counts the partitions by their models) | power |
| planned size, partition / top's own | 40,000 / 20,000 cells | 37,179 / 20,837 logic cells, buffers and ties aside (37,516 / 18,335 at the first synthesis, R01) | size |

Earlier passes and their figures are in `runs/runs.rst` and the run records
of `runs/`.

## Closed and open

Closed in the closure runs R36 to R48, each at its cause: the clock trees
(flat insertion 6.506 ns and skew 1.846 ns in R34/R35, 4.685 and 0.586 ns in R48),
the revised partition port budgets (applied, and the flat run falls inside
them), the top's capacitance pins (332.6 fF in R35, 300.7 fF in R43 and
R44, none since), the flat setup miss from `scan_in[12]`, the strict
antenna markers, the top's global route overflow at the bit loading SRAM
(18 tracks left in R48, 15 in R49, which the detailed router clears), the
partition's clock pin slew, and the partition's last setup miss: -0.450 ns
in R45 behind a hold cell that the legalizer had set 161 um off its pin,
then -0.077 ns in R46 from the `reset_n` register, whose output the router
took about 700 um round the port band's full upright tracks. The ECO now
takes such a hold cell out again or puts it at the input of the buffer that
drives the pin alone (98b23a9, 17c77ba, b85286b), paths from the strap
register `port` get two cycles in `func` with a proof (21be1a1, `make
formal`), and the clock round moves a heavily loaded register with input
slack to spare toward its loads, a port register only as far as the port
band's edge (27621cb, de1ad22). In R48 and R49 that step moved `reset_n`
196.9 um toward its loads (`runs/r48_release.rst`; R46 and R47 in
`runs/r46_r47_closure.rst`).

Closed on the main line and shown in R55 and R56 (`runs/r55_small_sets.rst`,
`runs/r56_clock_outliers.rst`):

- **The mends of function** (design review, rows V1, V2, D1 and D2; RTL
  freeze). Both whole runs lay them out, with the tone interval of 48
  cycles and the latency of 16.
- **The partition's setup under the kit's Liberty 0.1.4.** R49 missed it by
  0.150 ns. With the register stages of 13c362e and ee044fd and the
  partition's repair against 0.1.4's slow corner from placement on, R56's
  partition meets setup under 0.1.4 alone by +0.084 ns (R55 +0.102 ns).
  Its hold under 0.1.4 alone is still open (below).
- **Flat skew.** R55 read 0.774 ns against 0.7, from the partition's own
  tree: two registers two balance pads behind a leaf buffer on a 392 fF
  clock net at 2.245 ns and one SRAM without a pad at 1.545 ns, 0.700 ns
  apart in each copy. The partition's clock round now takes out balance
  pads before groups of sinks that sign-off's extraction reads over
  0.25 ns after the mean and pads an SRAM that one pad brings nearer its
  aim (4b05798, `doc/physical.rst`); R56 reads 0.480 ns in each copy and
  0.564 ns flat at slow. R49's thin flat figures (skew 0.683 / 0.694 ns,
  top hold +0.010 ns at `out_data[99]`) are gone with the derated view
  latency and the top's group pads, which the whole runs from R54 on
  hold: in R56 the top's flat hold is +0.059 ns.
- **Output slews of the timing models.** The models lumped a port's wire
  into its load, so the top's `eq_ready`, which now has 62 fF of wire after
  its last buffer, read 43.4 ps through the fast model against 51.8 ps in
  the top's own timing in R55, and the read-back failed. The output
  transition tables are shifted to the level's own slew as the delay
  tables are (33b162b); R56's read-back passes with every output slew
  within 0.0 ps.
- **The partition's capacitance pin after the clock round** (R54's
  `state_word[72]`, 323.1 fF against 300): a plain round now follows the
  clock round, and R55 and R56 pass `electrical` at both levels.
- **`eq_ready`'s slew at the top** (R54's read-back, 1,141 ps on the
  netlist): the top's ECO buffers output nets with over 150 fF of wire
  (c73052c).

Closed for release 1.1 and shown in R49 (`runs/r49_release.rst`):

- **OpenROAD's crash in the top's fourth ECO round.** It crashed in R43,
  R44, the top preview on r47f and R48 (`Signal 11` in the global router,
  reached from a resize, a pin swap or a buffer removal), so R48's top is
  its third round's layout. On a fully routed layout `repair_timing` took
  detailed-routing parasitics and each move called a global router that the
  ECO's session had never built (trials r48c to r48e,
  `runs/r48c_r48e_eco_round4.rst`). From commit 7dcdb41 the repairs keep
  the placement estimates. In R49 all seven ECO rounds of both levels ran
  through, the top's fourth among them (9 cells changed), and no round
  wrote `ECO_CRASHED.txt`.
- **Timing models against the layout.** R48's release 1.0 models were up
  to 0.84 ns optimistic at the top's input hold and 0.30 ns at its clock to
  output, because they were written on the typical extraction, with the
  SDC's driver left in and with no OCV in their check arcs
  (`runs/r48_views.rst`). The models are now made on sign-off's extraction
  of each corner, one corner a session, and `make handoff-readback` holds
  every port arc of both levels at every corner to the level's own timing
  with OCV: on R49 at most 0.2 ps optimistic and 0.0 ps pessimistic
  (Targets and results). The hand-off SDC files read alone and give
  sign-off's slacks.
- **Pin antennas at the top.** Both abstracts carry each signal pin's
  antenna figures, measured on the level's layout (Verification, Pin
  antennas of the abstracts), and R49's top was built on them: its antenna
  check passes without R48's note that the partition's inputs were not
  checked.
- **Top capacitance against the new partition models.** The partition's
  slow model on sign-off's slow extraction has pin capacitances 12% above
  R48's, which put three of R48's spine bank registers at 303.0 to
  314.1 fF against 300 fF (`runs/r48_views.rst`). R49's top, repaired
  against these models from its floorplan on, passes the electrical check.

Open, each in `signoff/pending` or listed here with its figure:

- **The partition's hold under the kit's standard-cell Liberty 0.1.4.**
  The flow and sign-off read the flow platform's Liberty (0.1.3). The
  kit's 0.1.4 opens each input pin's capacitance into a range 5 to 25%
  wider (`runs/liberty_revisions.rst`). R56 under each revision, setup at
  slow and hold at fast in `func` (sign-off for each level alone under
  0.1.3, `make level-timing-LEVEL` under 0.1.4, `make flat-timing` under
  both; `runs/excerpts/r56_timing_lib014.txt`):

  | R56 | setup, 0.1.3 | setup, 0.1.4 | hold, 0.1.3 | hold, 0.1.4 |
  |---|---|---|---|---|
  | partition | +0.278 ns | +0.084 ns | +0.015 ns | -0.016 ns |
  | top alone | +0.350 ns | +0.108 ns | +0.111 ns | +0.101 ns |
  | flat, partition copies | +0.278 ns | +0.084 ns | +0.101 ns | +0.077 ns |
  | flat, top | +0.350 ns | +0.108 ns | +0.059 ns | +0.060 ns |

  The partition alone misses hold under 0.1.4 by 0.016 ns (R55: 0.024 ns)
  from its input `scan_in[0]`, with its minimum input budget, to the `SCD`
  pin of `u_update.u_normaliser.matrix_fields[137]`, so `make
  timing-lib014` fails and stands in `signoff/pending`. Under 0.1.3 the
  same path holds +0.015 ns. The ECO's hold repair leaves it without a
  delay cell, because its setup at slow, 0.93 ns, is under the 1.0 ns of
  room that a hold cell needs (`FLW-0956`), and the partition's rounds
  repair against 0.1.3's corners alone, since both revisions' scenes there
  rerouted nets through the full port band (`runs/r48_liberty_014.rst`).
  In the flat run, with the top's driver in place of the budget, every
  copy holds +0.077 ns under 0.1.4, so the chip timed flat meets it.
- **The ECO's scenes of 0.1.4.** The top's ECO reads the 0.1.4 Liberty as
  further corners beside 0.1.3's in one session. OpenSTA warns that both
  libraries share a name (`STA-1140`) and that a few arcs of 0.1.4 find no
  match in 0.1.3's cells (`STA-1111`: `sg13g2_a21o` B1, `sg13g2_mux2` S,
  `sg13g2_mux4` S0 and S1), so the ECO's 0.1.4 readings are an
  approximation whose error was not measured. With 0.1.4's fast corner
  loaded beside 0.1.3's, those arcs take 0.1.3's slow tables at fast
  (`mux2` S to X 0.290 ns against 0.134 ns alone, `runs/fl_repair_014.rst`),
  so the top ECO's hold readings under `fast_lib014` are optimistic there.
  The release figures under 0.1.4 are those of `make timing-lib014`, which
  reads 0.1.4 alone.
- **Parasitics after the ECO's repairs.** In release 1.1 the ECO reads
  sign-off's SPEF again after its repairs, and the nets that the repairs
  made then carry no wire at all, not their Steiner estimates (181 fF
  before the read, 0 after, at a hold cell of trial r48c), so the ECO's
  checks after the repair see new nets too light; sign-off, which extracts
  the routed layout, is not affected. On the main line such nets take
  their placement estimates after the read (`FLW-0926`, `FLW-0927`; in
  R52's partition clock round three nets, such as `net10478` at 7.0 fF
  estimated against 2.7 fF as read). The whole runs R55 and R56 have it.
- **Back-end rules beyond sign-off's DRC.** Sign-off's DRC of the top
  leaves out the kit's extra rule set (`decks.extra_rules = false`), as the
  command allows above 10,000 cells; run in full it had not ended after 74
  minutes (R41). `make drc-extra` stands in for its minimum-area rules and
  runs the kit's back-end tables. On R49's GDS, as on R48's and R45's,
  the minimum-area deck finds no marker (the extra rules had found 4 M3.d
  and 1 M4.d markers on partition pin landings of R13's), and the tables
  find 5,120 `metal1_pin_Offgrid` markers, all inside the 17 SRAMs, from
  Metal1 pin shapes off the 5 nm grid in three of the kit's SRAM cells,
  which the project does not change. The check fails on them; the
  front-end tables and density were not run on the top
  (`runs/excerpts/r49_drc_extra.txt`).
- Timing-driven global placement stops with `RSZ-2008` in the placer's own
  repair (run R22), so the partition is placed without it.
- The assertions arm in a reset's second cycle, and a two-cycle random
  reset through three registers could still arm them (`doc/verification.rst`).
- The plan's double-width rule on the Metal5 clock trunk is not applied: the
  global router counted a wire under a non-default rule at about a hundred
  times its tracks (run R06).

## Release 1.1

Release 1.1 is made on run R49, one `make signoff SIGNOFF_FLAGS=--record`
of commit 7ebf33a on a clean checkout with the locked limits beside it,
from start to end in one session (`runs/r49_release.rst`).
At commit 7ebf33a `runs/signoff.csv` and the layout pictures come from that
run; on the main line they are R56's. The `r49_*` excerpts come from R49.
Release 1.0 stays at commit e3f7307 (run R48), and `make
signoff` on a checkout of that commit rebuilds it.

- Sign-off: the partition `SIGNOFF PASS` (29 passed) and the top `SIGNOFF
  PASS` (30 passed), `lock` compared at both. `signoff run --release` at
  both levels on the same results: the partition `SIGNOFF PASS` (30
  passed) and the top `SIGNOFF PASS` (31 passed). Both note that the kit's
  extra DRC rules were not run, since each release is over 10,000 cells,
  and that density was not checked (`runs/excerpts/r49_release.txt`).
- The project's checks within `make signoff`: the hand-off, pin antennas,
  read-back and its self-test, flat timing, flat budgets, scan shift, the
  layout checks, the strict antenna deck and the four-state check pass;
  `make timing-lib014` fails on the partition's setup under 0.1.4 (Closed
  and open), so `make signoff` ended with a failing status.

What changes since 1.0:

- The timing views of both levels are made on sign-off's extraction of
  each corner, one corner a session, with the port driver's slew and the
  level's own OCV in their check arcs, and `make handoff-readback` holds
  every port arc of both levels at slow, typical and fast to the level's
  own timing with OCV (at most 50 ps pessimistic, and 0.5 ps optimistic
  for the shared clock-to-output table). It is seen to fail on a copy with
  one arc made optimistic (`make handoff-readback-selftest`).
- The hand-off SDC files read with no file outside the hand-off and carry
  sign-off's reference pin of the port budgets for each corner.
- Both LEF abstracts carry each signal pin's antenna figures, measured on
  the level's layout (`make pin-antennas`).
- `LIBERTY_REVISION` chooses the standard-cell Liberty (0.1.3 by default,
  or the kit's 0.1.4). The top's ECO rounds repair against the slow and
  fast corners of both, and `make timing-lib014` checks both levels alone
  and flat under 0.1.4. The hand-off views say which revision made them.
- The ECO's repairs keep the placement estimates and no longer reach the
  global router, which cured the crash of the top's fourth round.
- `make signoff` runs the partition's sign-off beside the top's flow and,
  with `--record`, the release bars at both levels.
- Figures against release 1.0: the partition is R48's layout again (same
  sign-off figures); the top meets setup by +0.393 ns (+0.139 ns in R48)
  and hold by +0.104 ns (+0.089 ns), and meets its targets under 0.1.4 as
  well (-0.034 ns of setup in R48); flat skew at slow is 0.683 ns (0.586 ns)
  and the top's flat hold +0.010 ns (+0.046 ns).

## Release 1.0

Release 1.0 is made on run R48, the `make signoff SIGNOFF_FLAGS=--record`
of commit e3f7307 on a clean checkout (`runs/r48_release.rst`). Its
`runs/signoff.csv` and layout pictures stand at that commit; on the main
line they are R56's.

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
- Open items of release 1.0: of those found on R48, the top's
  fourth-round crash, the models' optimism, the missing pin antennas and
  the top's miss under 0.1.4 are closed in release 1.1, and the rest stand
  in the list above. Release 1.0 was first made on run R45, whose partition and top ended `SIGNOFF OPEN`
  and failed the release bars on a partition setup miss of 0.450 ns
  (`runs/r45_release.rst`); R48 replaces it.

## RTL freeze

The RTL is frozen from commit 78c42b5 on. Its assertions were hardened
twice more since (8ec6a97 and bda028b), without logic, and no RTL changed
in the closure of releases 1.0 and 1.1. For release 1.2 the partition's
RTL changed once, for the setup miss under the kit's Liberty 0.1.4
(`make liberty-diff` and `make timing-lib014` on R48 and R49): commit
13c362e adds a register stage between the prediction's last product and
`clean_data` (latency 15 to 16 cycles) and a step register in each update
unit, with the hazard between an entry's write and its next read held by an
elaboration check, run with a self-test by `make formal`, and by an
assertion (13c362e, f51ffe2; `doc/plan.rst`, RTL freeze). The top's input
stage and both levels' arithmetic then changed for faults of function
that simulation at the ports and model runs showed (design review, rows
V1, V2, D1 and D2), and the update engine once more for the worst path of
the first layout with them:

- update step 9 adds 16 LSB to each diagonal entry of `A`, so P stays
  positive definite after an update that removes nearly all of it along
  the reference vector (689ad21);
- the input stage's `eq_ready` flop also takes the `rst_n` pin, so
  `eq_ready` is low from the second cycle of a reset (5b71d37);
- odd bit loadings are decided on the G.993.2 cross, both axes at one
  unit, in the top's slicer and the partitions' re-slice (9b4e90d,
  8498e65, 313b769), and `b` = 1 and 3 on the standard's sets of two and
  eight points (51fdacd);
- the state field and sign of each rank-one and tap step are registered a
  cycle ahead of the step adder, whose slot select was the partition's
  worst path after the global route in run R53 (ee044fd,
  `runs/r53_step_field.rst`).

The tone interval (48 cycles) and the latency (16 cycles) are unchanged.
The bench now keeps a beat that was not taken on the link in the first
reset cycle, the `reset` run has resets among table writes, and the
`disabled`, `ingress` and `correlated` runs end with the new cases (the
last with every odd bit loading, then `b` = 1 and 3 under strong common
noise).

The die is 5,861.28 x 1,954.54 um, the outline sized for 52% (`doc/plan.rst`, RTL freeze); in R56 the partition has 642,830 um2 of
cells (53.62% of its core with the SRAMs) and the top 521,370 um2 of its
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
consume it (`make handoff-readback`, every port arc of each model against
its level's own timing, with `make handoff-readback-selftest`). It then
runs the project's own checks, which cover what the command does not
measure: `make flat-timing`
(both levels flat, four partition contexts, both modes, slow and fast, with
insertion delay and skew at every flop and SRAM), `make timing-lib014`
(both levels alone and flat under the kit's Liberty 0.1.4), `make flat-budgets` (the
partition's port budgets as the flat run sees them), `make scan-shift`
(every chain of both levels on the routed netlists), `make check-layout`
(partition utilization, channels, TopMetal2 spacing), `make antenna-strict`
(the top's GDS against a stricter copy of the kit's antenna deck), `make
pin-antennas` (every signal pin of both abstracts carries its antenna
figures) and `make fourstate`. It takes hours. `make formal` runs the SBY
proofs that settle a mutant survivor and the yosys proof that each partition's strap
register never changes after the first edge (with a self-test on a bad
copy of the RTL), and `make ci` runs it too. `make signoff
SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` from its whole runs and
runs `signoff run --release` at both levels, for the run that a release is
made on; R49 took 3 hours 22 minutes at 8 threads, and R55, with the
mends of function, 4 hours 13 minutes.

`make drc-extra` runs, on the top's final GDS and within 90 minutes, the
project's own minimum-area deck (rules M1.d to M5.d, which the kit holds
only in its extra rule set) and the kit's back-end DRC tables, and lists
their markers by rule and cell (`doc/verification.rst`). It is not part of
`make signoff`; in R49 it ran by hand on the run's GDS and took 38 minutes
beside the run's last checks (53 minutes in R48, 34 in R45).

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
