Design review
=============

The plan was reviewed before design work began, by reviewers who had only the
requirements and the plan, and again later on the plan and requirements
alone. Each row below is a failing case that the review showed, the fix that
was taken into the plan, and the test or run that covers it. A run that has
not been made yet is named and marked as not yet run; a run that missed says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - A disabled port or a gain-0 tone gave a reference of 0. P's entry for
       that lane then grew every symbol until the other entries underflowed
       under the shared exponent and adaptation stopped.
     - high
     - A disabled port or masked tone sends its raw sample as the reference.
       The update caps each diagonal entry of P at ``delta``.
     - Bench run ``disabled``; model test ``test_disabled_port_and_gain0_band``.
   * - R2
     - A tone accepted off the interval grid read its state in the cycle of the
       previous tone's write-back, and the CMAC slots of two tones overlapped.
     - high
     - Tone beats are accepted only in the first cycle of the free-running tone
       interval, so every read, write and multiplier slot has a fixed phase.
     - Bench run ``gaps`` (random gaps and back-pressure). The SRAM wrapper
       asserts that read and write are never high together, in every run.
   * - R3
     - A clear accepted while a tone was in flight let the tone's write-back
       overwrite a cleared row. A tone right after a clear read state before
       the top saw ``init_busy``. After reset ``eq_ready`` could rise while the
       partitions were still in reset.
     - high
     - Clear, lambda and enable commands wait for the last write-back.
       ``init_busy`` resets to 1, and the top waits to see each busy port's
       ``init_busy`` rise and fall.
     - Bench runs ``clear`` (tone offered in the next cycle) and ``reset``
       (8-cycle reset in mid-traffic, beat offered in the first cycle after).
   * - R4
     - A combinational ``eq_ready`` left 0.64 ns between the input and output
       budgets for a 9-bit compare of about 1.1 ns.
     - medium
     - ``eq_ready`` is a flop, and the input stage judges the beat offered in the
       previous cycle.
     - Synthesized top timed in OpenSTA: every output comes from a flop and no
       input reaches an output. The bench checks the link rule at the output
       link in every run. On the routed top of the closure run R48, the
       slow timing model that ``make handoff`` writes has 487 arcs related
       to ``clk`` (setup, hold and clock to output) and the two clock tree
       groups of ``clk`` itself, none combinational, so no input reaches
       an output there either (as on run R45).
   * - R5
     - With ``out_ready`` low a read-back was accepted with no room left for its
       response, which was lost.
     - medium
     - Tone and read-back beats are accepted only while the output FIFO has room
       for everything in flight and for the beat itself.
     - Bench run ``fifo``.
   * - R6
     - ``NUM_CMAC`` lived only in the partition, so a change of it left the top
       admitting tones at the old rate.
     - medium
     - ``NUM_CMAC``, the tone interval and the write-back cycle live in
       ``straiten_pkg``, which both levels import.
     - Bench runs ``repeat`` and ``workload`` at the chosen ``NUM_CMAC``.
   * - R7
     - The clock to ``u_port3`` crosses about 6.5 mm, and at default wire and
       buffering insertion came to 4.8 to 5.1 ns against 5.1.
     - medium
     - Trunk on TopMetal1 down the west margin and Metal5 with a double-width
       rule along the spine, an H to the four partition pins; budgets of 2.5 ns
       in the top and 1.8 ns in a partition.
     - ``make flat-timing`` on runs R08 and R09: the trunk was built as planned
       but without the double-width rule (the router could not route it,
       run R06). Insertion reached 6.438 ns and skew 1.773 ns at slow, both
       missed and listed in ``signoff/pending`` (``runs/r09_top_route.rst``).
       On runs R11 and R12, with the tree estimated at the routed trunk's
       capacitance, insertion was 6.301 ns and skew 1.323 ns at slow, still
       missed; each level spreads its own registers by 0.94 ns
       (``runs/r11_r13_top.rst``). On the final runs R16 and R21, insertion
       is 6.456 ns and skew 1.761 ns at slow, missed: the trunk reaches its
       leaves at about 2.65 ns, u_port3's clock pin arrives about 0.6 ns
       before the other three, and each partition spreads its sinks by
       0.98 ns (``runs/r15_r21_eco.rst``). On runs R34 and R35 insertion is
       6.506 ns and skew 1.846 ns, since the ECO's useful skew delays some
       clock gates in each partition (``runs/r22_r30_clock_eco.rst``).
       Both trees were then rebuilt to a clock budget (``doc/physical.rst``,
       Clock budget): ``make flat-trial`` on the clock tree stage of the
       rebuilt levels read 4.731 ns and 0.639 ns at slow, on estimated
       parasitics (``runs/r36_r41_clock_rework.rst``). ``make flat-timing``
       on the routed runs R40 and R41 reads 4.887 ns of insertion (met) and
       0.851 ns of skew at slow (missed; 0.435 ns at fast, met). With the
       input capture registers' lead cut to 0.20 ns and the partition pins
       balanced on sign-off's extraction in the top's first ECO round, the
       routed runs R42 and R44 read 4.638 ns of insertion and 0.598 ns of
       skew at slow, 0.341 ns at fast, all met, and ``make flat-timing``
       passes (``runs/r42_r43_closure.rst``). The release run R45, one
       ``make signoff`` on a clean checkout, reads 4.707 ns of insertion and
       0.608 ns of skew at slow and 0.325 ns at fast, and ``make
       flat-timing`` passes in all four contexts (``runs/r45_release.rst``).
       In the closure run R48, the next clean ``make signoff``, both levels
       pass sign-off and ``make flat-timing`` passes in all four contexts:
       4.685 ns of insertion and 0.586 ns of skew at slow, 2.288 ns and
       0.353 ns at fast, over all 16,022 flops and 17 SRAMs
       (``runs/r48_release.rst``, ``runs/excerpts/r48_flat_timing.txt``).
   * - R8
     - The top's own estimate of 10,000 cells is below the plan's own count of
       its registers and multipliers, and could mislead the sizing rule.
     - medium
     - Cells are counted at the first synthesis, buffers and ties aside;
       ``NUM_CMAC`` follows the rule and the top's planned size is corrected in
       the plan if it is off.
     - First synthesis of both levels, run R01: 37,516 logic cells for one
       unit, so ``NUM_CMAC`` = 1; the top's own 18,335 cells replace its
       planned 10,000.
   * - R9
     - The broadcast ran east-west on TopMetal1, which is a vertical layer.
     - low
     - East-west spine runs use Metal5 and Metal3; TopMetal1 only vertical.
     - Routed top of run R09, layer use read from its DEF: the trunk runs east
       on Metal5 (8,769 um) and its only TopMetal1 run is the 1,705 um descent
       in the west margin (``runs/r09_top_route.rst``). Signal nets' layer use
       was not read.
   * - R10
     - 343 port flops within 50 um of the pin group came to about 80% density.
     - low
     - The port band is about 80 um deep.
     - Placed partition (first placement run): 348 port registers in an
       80 um band at 46% density. With the revised minimum input budgets
       the hold repair adds about 900 delay cells there, and the global
       route of runs R36 to R40 overflowed in the band; a 140 um band did
       not help (``runs/r36_r41_clock_rework.rst``). In run R42, with
       Metal2 derated less in the partition's global route, the band
       ended 334 tracks over (from 1,344), which the detailed router
       cleared (``runs/r42_r43_closure.rst``). The release run R45 ended
       the same 334 tracks over; there the legalizer set a hold cell of
       the ECO's last round 161 um from its pin in the full band, which is
       the partition's one setup miss (``runs/r45_release.rst``). In runs
       R46 and R47 the router took the output of the ``reset_n`` register
       about 700 um round the band's full upright tracks, and the partition
       missed setup from it by 0.077 ns (R46); the ECO's clock round now
       moves such a register to its loads, and trial r47f met setup
       (``runs/r46_r47_closure.rst``). In the closure run R48 the band's
       global route ended 346 tracks over, which the detailed router
       cleared; the clock round moved ``reset_n`` to the band's edge, and
       the partition met setup by +0.140 ns and hold by +0.099 ns at
       sign-off (``runs/r48_release.rst``).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - S1
     - With only the diagonal of P capped, common noise on two references
       (r = (1, 1, 0)) kept growing the off-diagonal entry past the cap. P went
       indefinite, alpha turned negative and the taps were destroyed.
     - high
     - When the cap acts on a lane, the factor 1/lambda is left off that lane's
       off-diagonal entries, so P stays positive semidefinite.
     - Model test ``test_correlated_references_stay_psd``; bench run
       ``correlated``.
   * - S2
     - After strong ingress a small diagonal mantissa rounded its growth by
       1/lambda away and the lane stopped adapting.
     - medium
     - Each stored diagonal entry is held at or above a floor of at least
       0.5 lambda / (1 - lambda) LSB, a power of two derived from lambda; the
       largest lambda is 1 - 2^-10.
     - Model test ``test_ingress_recovery``; bench run ``ingress``.
   * - S3
     - A tone emptied by a bit swap has gain 0, so its victim sample is 0 and
       every update pulled the taps towards zero.
     - medium
     - The top broadcasts a mute flag per lane, and a partition whose victim is
       muted writes no state for that tone. This adds the partition input
       ``bc_mute``.
     - Model test ``test_muted_victim_keeps_state``; bench run ``muted``.

Pipeline change of release 1.2
------------------------------

These cases were worked through the schedules and the package offsets while
the two register stages of release 1.2 were added (:doc:`plan`, RTL
freeze). Each is covered by a check that runs in CI.

The change was then reviewed on the requirements, the plan and the interface
notes, with the package, the schedule tables and checks of the update
engine, the output merge and the input stage, by a reviewer who had no part
in it. It showed no fault. It worked latency, the tone interval, response
order with back-pressure, the repeated-tone window, every schedule's entry
reads and the single SRAM port through cycle by cycle at one, two and three
units, and asked for two things:

- A check that no unit uses one phase of the tone interval twice, which the
  schedule comment claimed without a check. It is row P3.
- Whether the cap of the two-unit schedule, whose DIAGONAL slots 48 and 49
  compare in cycles 52 and 53, reads the current tone's exponent in both,
  since the per-tone copies of ``E`` change level between them. It does,
  because the cap takes ``exponent_at`` of each slot's own cycle (levels 1
  and 2, both the current tone's).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - P1
     - With the step register, a rank-one entry is loaded at the end of its
       RANK slot + 5 instead of + 4. In the two-unit schedule of release 1.1
       UPPER (0, 1) in slot 46 read ``A[0][1]`` in cycle 45, the cycle of its
       load after RANK (0, 1) in slot 40, so it took the previous tone's
       entry. In the three-unit schedule DIAGONAL (0, 1) in slot 44 read
       ``A[1][1]`` from RANK (1, 1) in slot 38 one cycle early in the same way.
     - high
     - The DIAGONAL and UPPER slots of both schedules moved (the two-unit
       write-back from cycle 55 to 56). The update engine counts at
       elaboration every entry read that falls before its tone's load or
       after the next tone's, and stops on any.
     - ``make formal``: ``entry_hazards`` and its self-test on a copy whose
       last UPPER slot comes two cycles early; bench passes at ``NUM_CMAC``
       of 1, 2 and 3.
   * - P2
     - A cleaned tone now reaches the merge registers a cycle later. With the
       response delay left at 15 cycles, a read-back accepted one cycle after
       a tone would reach the merge in the same cycle as that tone.
     - high
     - The response delay of the output merge and the engine's error cycle
       follow ``OUT_CYCLE`` and ``CLEAN_CYCLE`` of ``straiten_pkg``, which
       moved to 16 and 14 together.
     - Bench run ``fifo``, whose tone and register reads fall between
       tones, against the output merge's assertion that a tone and a
       response are never due in one cycle; ``latency_cycles`` 16 against 18
       in the ``workload`` run.
   * - P3
     - Nothing checked that each unit uses a phase of the tone interval at
       most once. A slot moved onto another's phase, as the DIAGONAL and
       UPPER slots were moved here, would issue two operations to one unit
       in one cycle.
     - medium
     - The update engine counts at elaboration the pairs of slots that share
       a unit and a phase, and stops on any.
     - ``make formal``: the elaboration of ``entry_hazards`` and the
       self-test on a copy whose first GAIN slot is in slot 9's phase.

Found during verification
-------------------------

These were found by model runs and by simulation at the ports after
implementation, not by a review. The specification, the model and the RTL
were changed together for each.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - V1
     - An update with ``alpha`` much larger than ``lambda`` removed nearly all
       of P along r, and the separately rounded ``u``, ``k`` and ``dM`` left
       ``A`` indefinite. One impulse symbol at the reset lambda, or a disabled
       port's raw sample beside two decision errors in steady state, was
       enough: ``E`` climbed, ``O`` saturated, and the tone stayed noisier than
       its input. Six symbols of full-scale samples at the smallest lambda did
       the same.
     - high
     - Step 9 adds 16 LSB to each diagonal entry of ``A``, more than the
       rounding errors of the update together, so ``M`` stays positive
       definite.
     - Model tests ``test_update_keeps_any_definite_state_definite``,
       ``test_disabled_port_reference_keeps_p_definite`` and
       ``test_impulse_recovery``; bench runs ``disabled`` (the disabled-port
       case, after a clear) and ``ingress`` (an impulse symbol and the
       recovery after it).
   * - V2
     - A register read offered in the first cycle of ``rst_n`` low was taken
       in the second and never answered. The input stage cleared its
       ``eq_ready`` flop only from its registered reset, still high at the
       end of the first reset cycle, so any beat judged acceptable there
       (a read, a table write, a tone at its interval slot, a command whose
       write-back wait ends) was taken while the stage was in reset.
     - high
     - The ``eq_ready`` flop also takes the ``rst_n`` pin, an input-to-register
       path inside the 3.5 ns input budget. ``eq_ready`` is low from the
       second cycle of ``rst_n`` low, and the beat stays on the link until
       initialisation ends.
     - Bench run ``reset`` (resets among table writes, a register read
       offered in the first reset cycle); the input stage's assertion that
       ``eq_ready`` is low while its reset is low.
   * - D1
     - A tone with ``b`` = 5 and ``G`` = 1024 on all four lanes, carrying
       points of the G.993.2 cross with a unit of 4096 and one noise source
       on every port at a tenth of a unit. Q was decided with 2 bits on
       cells of 16384, so a point at Q of 1, 3 or 5 units got a decision
       error of a whole unit, which is data. Every reference carried its
       port's data, and over 200 symbols the cleaned output was 8.5 to
       24.5 dB noisier than the input for odd ``b`` from 1 to 15, where
       even ``b`` cancels 17 to 19 dB. No gain can map the standard's
       points onto that grid.
     - high
     - Odd ``b`` takes ``(b + 1) >> 1`` bits on both axes, limited to the
       outline of the cross, and a decision in a corner moves to the
       nearest point of the set (:doc:`plan`, Top steps 2 and 3). The top's
       slicer and the partitions' re-slice share the module. ``b`` = 1 and 3
       follow in row D2.
     - Model tests ``test_shared_noise_cancelled_on_every_bitload`` (17.2
       to 19.0 dB on odd ``b``), ``test_decision_is_nearest_point``,
       ``test_every_point_decides_to_itself``,
       ``test_offset_under_one_unit_keeps_point`` and
       ``test_decision_error_fits_16_bits``. Bench run ``correlated``, tones
       90 to 97. Both failed on the previous slicer.
   * - D2
     - ``b`` = 1 and 3 were decided on supersets of the G.993.2 sets, four
       points ``(+-1, +-1)`` and the twelve points of ``{+-1, +-3}^2``
       without the corners. The four ``b`` = 1 regions meet on the axes, one
       unit from each point where the standard's two regions meet on
       ``I + Q = 0``, sqrt(2) units away, so with common noise near the top of
       the range a first-pass decision put two units of data into the
       references: eight ``b`` = 1 tones with 0.32 units of common noise
       reached 14.1 to 16.4 dB of cancellation in the model, against 21.1 to
       23.0 dB with the standard's decision.
     - high
     - Top step 3d: ``b`` = 1 decides ``(1, 1)`` or ``(-1, -1)`` units on the
       sign of ``I + Q``, ``b`` = 3 the eight points ``(+-1, +-1)``,
       ``(1, 3)``, ``(-3, 1)``, ``(-1, -3)`` and ``(3, -1)`` units by the
       axes, ``+-2u`` on each axis and ``+-2u`` along ``I + Q`` and
       ``I - Q``; the ``b`` = 1 error saturates (step 4).
     - Model tests ``test_small_sets_cancel_at_their_noisiest`` (``b`` = 1
       at least 19 dB in each of three runs, ``b`` = 3 at least 16.5 dB on
       the mean of six; 15.5 dB on the previous rule),
       ``test_decision_is_nearest_point`` and ``test_slicer_examples``. Bench
       run ``correlated``, tones 98 (``b`` = 1) and 99 (``b`` = 3) with strong
       common noise. Each failed on the previous slicer.
