# Straiten-NC

Straiten-NC is the four-port upstream noise-whitening canceller of a VDSL2
line-card receiver chip. Each beat from the frequency-domain equalizer carries
one tone for all four ports. For every port the block predicts the residual
alien and ingress noise from the other three ports' decision errors, subtracts
it, and updates a per-tone 3x3 RLS predictor. It is built in IHP SG13G2 at
115 MHz as a top level, `straiten_nc`, with four copies of one hardened
partition, `port_canceller`, and 17 512x64 SRAMs.

![The top level after routing and its ECO rounds, run R49 (commit 7ebf33a)](runs/layout_straiten_nc.png)

**The main line holds the work of release 1.2, not yet signed off.** It
changes the RTL (a register stage in the prediction path and a step
register in the update chain, 13c362e, for the partition's setup miss
under the kit's Liberty 0.1.4) and the partition's flow: repair against
0.1.4's slow corner beside 0.1.3's from placement on
(`REPAIR_BOTH_REVISIONS`), removal of the repair's buffer chains after the
clock tree, the SRAM write registers and their ties moved to the drivers of
their inputs, estimates for the nets that the ECO's repairs make, and the
top's tree aimed at the partition's derived latency. No release run of it
has ended yet. R50 and R51 stopped in the partition's detailed route behind
global-route overflow from the moved registers' ties
(`runs/r50_r51_tie_overflow.rst`); R52 stopped in the partition's clock
round on a clock pad left without a load, and was resumed on the fix as a
trial (`runs/r52_trial.rst`). In R52 the partition ends `SIGNOFF PASS`
(setup +0.133 ns, hold +0.043 ns, latency 16 cycles) and meets timing
alone under 0.1.4 too (setup +0.038 ns, hold +0.014 ns); R52's top and
flat figures are in its record as far as they came. The figures below are
release 1.1's, run R49 on commit 7ebf33a, and the latency in the table is
R49's RTL's (15 cycles; the release 1.2 RTL gives 16 in the bench).

**Both levels are signed off by the sign-off command in run R49**, and
release 1.1 is made on it. R49 is one `make signoff SIGNOFF_FLAGS=--record`
on a clean checkout of commit 7ebf33a with the locked limits beside it,
from start to end in 3 hours 22 minutes: the partition ends `SIGNOFF PASS`
(setup +0.140 ns, hold +0.099 ns) and the top `SIGNOFF PASS` (setup
+0.393 ns, hold +0.104 ns), with `lock` compared at both levels, and
`signoff run --release` passes at both levels on the same results. The
project's own checks within `make signoff` pass on R49, all but one:
`make timing-lib014` fails on the partition's setup miss of 0.150 ns under
the kit's standard-cell Liberty 0.1.4, which stands in `signoff/pending`
after three attempts (Closed and open), so `make signoff` ended with a
failing status. `make drc-extra`, run by hand on R49's GDS, fails on the
kit's off-grid pin markers inside its SRAM cells. The record is
`runs/r49_release.rst`. Release 1.0 stays at commit e3f7307 (run R48,
`runs/r48_release.rst`).

## Targets and results

Every figure is from run R49 (commit 7ebf33a, `runs/r49_release.rst`).
Slack is sign-off's, at the slow corner (1.08 V, 125 C) for setup and the
fast corner (1.32 V, -40 C) for hold, with 5% OCV and 0.26 ns of setup
uncertainty, on sign-off's extraction. Flat figures are `make flat-timing`.

| target | limit | R49 (7ebf33a) | source |
|---|---|---|---|
| partition sign-off | `SIGNOFF PASS` | `SIGNOFF PASS` (29 passed, `lock` compared) | `signoff run`, `runs/excerpts/r49_partition_signoff.txt` |
| top sign-off | `SIGNOFF PASS` | `SIGNOFF PASS` (30 passed, `lock` compared) | `signoff run`, `runs/excerpts/r49_top_signoff.txt` |
| release bars | pass | `SIGNOFF PASS` at both levels (partition 30 passed, top 31 passed) | `signoff run --release`, `runs/excerpts/r49_release.txt` |
| clock 8.70 ns, partition | setup and hold met | setup +0.140 ns, hold +0.099 ns | sign-off |
| clock 8.70 ns, top | setup and hold met | setup +0.393 ns, hold +0.104 ns | sign-off |
| tone rate | one tone every 48 cycles (`NUM_CMAC` = 1) | 48 cycles | bench |
| latency without back-pressure | 18 cycles | 15 cycles | bench |
| die area, top / partition | 11,460,000 / 2,385,000 um2 | 11,456,106 / 2,382,402 um2 | goals |
| mutants caught, all / control | 85% / 70% | top 86.7% / 100%, partition 96.7% / 95% | mutants |
| coverage, lines / branches | 90% / 90% | top 100% / 100%, partition 99.3% / 99.0% | coverage |
| slew, capacitance, fanout | Liberty's, clock pins 150 ps | met at both levels (clock pins 98.8 and 90.8 ps) | electrical, clocks |
| port register skew, partition | 0.5 ns from the mean | 0.254 ns | clocks |
| partition utilization | 52 +- 2% | 53.70% | `make check-layout`, `runs/excerpts/r49_layout_fourstate.txt` |
| channels between partitions | 40 um | 30.24 um | `make check-layout` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | no line over 5 um (widest 4.000 um) | `make check-layout` |
| static IR drop | 3% (2.0% partition, 1.0% top) | partition 0.098%; top 0.119% | ir |
| DRC, LVS | clean | clean at both levels (the top without the kit's extra rules) | drc, lvs |
| antenna | ratio 200 | met at both levels; the top's check now reads the partition's pin antenna figures (no note) | antenna |
| strict antenna deck, top GDS | ratio 220 | 10 markers, worst 201.3, none over (30.6 min) | `make antenna-strict`, `runs/excerpts/r49_antenna_strict_scan.txt` |
| back-end rules beyond sign-off's DRC | no marker | own minimum-area deck: none; kit's back-end tables: 5,120 off-grid Metal1 pin markers, all inside the kit's SRAM cells, so the check fails (36.6 min) | `make drc-extra`, `runs/excerpts/r49_drc_extra.txt` |
| scan shift | all 24 chains | 24 of 24 | `make scan-shift` |
| setup, flat | 8.70 ns | +0.14 ns in every partition context, +0.393 ns at the top | `make flat-timing`, `runs/excerpts/r49_flat_timing.txt` |
| hold, flat | 0 | +0.099 ns in the partitions, +0.010 ns at the top | `make flat-timing` |
| insertion delay, flat | 5.1 ns | 4.769 ns at slow, 2.336 ns at fast | `make flat-timing` |
| skew, flat | 0.7 ns | 0.683 ns at slow, 0.436 ns at fast | `make flat-timing` |
| setup and hold under the kit's Liberty 0.1.4 | met at both levels and flat | top alone +0.211 / +0.067 ns, flat top +0.210 / +0.009 ns, flat insertion 4.809 ns and skew 0.694 ns: met; partition and every copy: setup -0.150 ns, missed (`signoff/pending`), hold +0.071 ns | `make timing-lib014`, `runs/excerpts/r49_timing_lib014.txt` |
| timing models against the layout | never optimistic, at most 50 ps pessimistic | every port arc of both levels at slow, typical and fast: at most 0.2 ps optimistic (0.5 ps allowed for the shared clock-to-output table), 0.0 ps pessimistic; hand-off SDC slacks equal to sign-off's | `make handoff-readback`, `runs/excerpts/r49_handoff_readback.txt` |
| port budgets, flat | the partition's revised SDC | inside them in every context, least margin 0.116 ns | `make flat-budgets`, `runs/excerpts/r49_flat_budgets.txt` |
| four-state reset | no unknown control output | `eq_ready` and `out_valid` known for 1,200 cycles after reset | `make fourstate` |
| power, partition / top | | 18.98 / 90.70 mW (the top's counts the partitions by their models) | power |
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

- **The partition under the kit's standard-cell Liberty 0.1.4.** The flow
  and sign-off read the flow platform's Liberty (0.1.3). The kit's 0.1.4
  opens each input pin's capacitance into a range 5 to 25% wider
  (`runs/liberty_revisions.rst`). R49 under each revision, setup at slow
  and hold at fast in `func` (sign-off for each level alone under 0.1.3,
  `make level-timing-LEVEL` under 0.1.4, `make flat-timing` under both;
  `runs/excerpts/r49_timing_lib014.txt`):

  | R49 | setup, 0.1.3 | setup, 0.1.4 | hold, 0.1.3 | hold, 0.1.4 |
  |---|---|---|---|---|
  | partition | +0.140 ns | -0.150 ns | +0.099 ns | +0.071 ns |
  | top alone | +0.393 ns | +0.211 ns | +0.104 ns | +0.067 ns |
  | flat, partition copies | +0.140 ns | -0.150 ns | +0.099 ns | +0.071 ns |
  | flat, top | +0.393 ns | +0.210 ns | +0.010 ns | +0.009 ns |

  The top, whose ECO rounds repair against both revisions' corners, meets
  both. The partition misses setup under 0.1.4 by 0.150 ns, from
  `u_update.units[0].u_scaler_re.result[2]` to
  `u_update.entries[0].diagonal_value[13]`, so `make timing-lib014` fails
  and the chip must time the block with 0.1.3. Three different attempts to
  close it missed, each worse under 0.1.3 than R48 (`runs/r48_liberty_014.rst`):
  one round with both revisions' scenes on R48's layout read -1.492 to
  -0.203 ns (trials eco4l to eco4n), a buffer after each heavy last gate
  at its largest size -0.557 ns (eco4b), and the three rounds again from
  the base layout with both revisions' scenes -0.894 ns and -0.987 ns
  (r48p, r48q), where the same rounds with one revision's scenes gave
  R48's +0.140 ns again (r48r). Every repair against 0.1.4 reroutes nets
  through the full port band into the output registers `clean_data[*]`,
  and the congestion map puts all 336 overflow tracks of the partition's
  global route in the port band and none at the cut rows under the SRAM
  column (`runs/excerpts/r48_congestion_map.txt`), so those rows stay cut.
  The partition's rounds repair against 0.1.3 alone, and the miss stands
  in `signoff/pending` (`timing-lib014`). R49's partition is R48's layout
  again, so the figure is R48's.
- **Thin flat figures.** The flat skew over every sink under 0.1.4 is
  0.694 ns against 0.7 (0.683 ns under 0.1.3; R48 0.586 ns), between the
  partition's latest register and the top's earliest, and the flat hold of
  the top's output `out_data[99]` at fast is +0.010 ns under 0.1.3 and
  +0.009 ns under 0.1.4 (R48 +0.046 ns). Both are met. Neither is judged
  by sign-off, which times the top with the partition's models (+0.104 ns
  of hold at the top); the ECO rounds do not read the flat run. The cause
  of the change from R48 is the partition's latency in its release 1.1
  views, 1.729 ns without the SDC's derates against 1.801 ns in R48's,
  which aimed the top's tree 0.07 ns early, and the top's east groups,
  left 0.25 and 0.30 ns early once the first ECO round padded the
  partition clock pins alone (`runs/sk_flat_skew.rst`). The main line
  derates the view latency (`PARTITION_CLOCK_DERATE`) and pads the top's
  groups in that round too; trial sk1, R49's top rebuilt so, read 0.590 /
  0.602 ns of flat skew and +0.116 / +0.119 ns of flat hold at
  `out_data[99]` under 0.1.3 / 0.1.4. No release run has it yet.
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
  estimated against 2.7 fF as read). No release run has it yet.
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
`runs/signoff.csv`, the layout pictures and the `r49_*` excerpts come from
that run. Release 1.0 stays at commit e3f7307 (run R48), and `make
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
line they are R49's.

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

The die is 5,861.28 x 1,954.54 um, the outline sized for 52% (`doc/plan.rst`, RTL freeze); in R49 the partition has 644,589 um2 of
cells (53.70% of its core with the SRAMs) and the top 496,313 um2 of its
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
made on; R49 took 3 hours 22 minutes at 8 threads.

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
