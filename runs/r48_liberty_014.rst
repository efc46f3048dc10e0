Closing R48 under the kit's Liberty 0.1.4
=========================================

R48 is signed off with the flow platform's standard-cell Liberty 0.1.3. The
kit as installed ships 0.1.4, whose input pin capacitance ranges are open
(``runs/liberty_revisions.rst``), and a chip team that times the block with
it finds both levels failing. These trials ran on copies of R48's results.
Each is one ECO round, judged by sign-off's timing groups under 0.1.3 and by
the project's own level check under 0.1.4.

R48 under both revisions
------------------------

``LIBERTY_REVISION`` (0.1.3 by default, or 0.1.4) now chooses the
standard-cell Liberty of every step of a level (``flow/common/liberty.mk``),
of ``make level-timing-LEVEL`` and of ``make flat-timing``. ``make
timing-lib014`` runs both level checks and the flat run under 0.1.4. On
R48 it fails (``runs/excerpts/r48_timing_lib014.txt``)::

   FAIL func/slow: setup slack -0.15 ns in port_canceller
   FAIL func/slow: setup slack -0.034 ns in straiten_nc
   FAIL func/slow: setup slack -0.15 ns in u_port0
   FAIL func/slow: setup slack -0.035 ns in top
   FLAT TIMING FAIL

Under 0.1.3 the level checks read sign-off's own figures (partition +0.140
and +0.099 ns, top +0.139 and +0.088 ns). The top loses 0.174 ns flat under
0.1.4, not the 0.31 ns of the flat run of R26 and R30. Its worst path
under 0.1.4 runs from ``u_table.word[36]`` to the gain multiplier of lane 2.
The partition's worst path under 0.1.4 is
``u_update.units[0].u_scaler_re.result[2]`` to
``u_update.entries[0].diagonal_value[13]``.

Rounds with both revisions' scenes
----------------------------------

Every ECO round now times four scenes, the slow and fast corners of both
revisions, each with sign-off's SPEF of its corner. Its first reading on
R48's partition equals sign-off's under both revisions (slow +0.140 ns,
slow_lib014 -0.150 ns, fast_lib014 hold +0.071 ns), so the scenes are set
up as sign-off and the level check read them.

Trial eco4l ran one such round on R48's partition layout. With the margin
of 0.10 ns at the 0.1.4 corner, 88 endpoints needed repair against 14 in
R48's last round. The round buffered 38 long nets on failing paths, sized 51
cells and stalled at ``u_prediction.clean_data[12]``. Sign-off then read
-1.492 ns (``runs/excerpts/eco4l_partition_trial.txt``)::

     1   56.8673    0.7386    0.6156    7.5850 ^ _65881_/Y (sg13g2_nor2_1)
     1   41.9191    0.3467    0.4943    8.0793 v _65882_/Y (sg13g2_nand2_2)
     1  107.0855    0.5655    0.5144   10.3468 v _65939_/Y (sg13g2_nand2_2)
     1  186.8046    0.6614    0.7731   11.1199 ^ _65940_/Y (sg13g2_nand2_2)

The legalizer had moved cells whose nets but not master had changed. In the
full rows above the port band it shifted 14 such cells, six of them by more
than 20 um (``_65940_`` by 80.8 um), and the rerouted nets of the path
read 42 to 187 fF. The legalisation now keeps every cell of
unchanged master and place locked, and gives a resized cell that it sets
down over 10 um away its old size and place back (``ECO_RESIZE_REACH``).
Trial eco4m ran the same round with that step. Ten resized cells went back,
and sign-off read -0.831 ns at the same endpoint
(``runs/excerpts/eco4m_partition_trial.txt``). The long-wire step had put a
``sg13g2_buf_16`` into the net before ``_65930_``, which still drives
162.6 fF into ``clean_data[12]``, and the round's own estimate after its
changes read -0.362 ns at slow where it had started at +0.140 ns.

Trial eco4n ran the round once more without the long-wire step
(``ECO_LONG_WIRES`` = 0). OpenROAD's setup repair then crashed at its first
move (``Signal 11`` in ``GlobalRouter::addDirtyNet``, from
``dbInst::swapMaster``, as in the top's fourth round of R43), and the
round ran again with the ECO's own sizing, which sized 314 cells. The
legalizer set 42 of them down more than 10 um away, and they went back.
The round's own estimate ended at +0.187 ns at slow and -0.021 ns at
slow_lib014, but sign-off read -0.203 ns over 3 endpoints, again
``clean_data[12]``, and under 0.1.4 the level check read -0.480 ns
(``runs/excerpts/eco4n_partition_trial.txt``). The round also took
``u_state_store.state_word[106]`` to 310.3 fF (limit 300) and the clock pin
slew of ``reset_n`` to 176 ps at typical (limit 150), which a further round
would have to repair. The round rerouted 856 nets, and the path reached
``clean_data[12]`` 0.35 ns later than in R48, through the same 157 fF net
of ``_65930_``::

     2  116.7259    0.1119    0.1827    8.9784 ^ rebuffer8323/X (sg13g2_buf_8)
     7  132.0730    0.0728    0.2024    9.1807 ^ rebuffer8322/X (sg13g2_buf_16)
     1  156.7012    0.7686    0.6379    9.8186 v _65930_/Y (sg13g2_nand2_2)

Trial eco3l ran the top's third round again from R48's ``eco2`` with the
four scenes, on R48's partition views of both revisions. It meets setup
and hold under both revisions (``runs/excerpts/eco3l_top_trial.txt``). Sign-off reads
+0.093 ns of setup and +0.109 ns of hold, and the top alone reads +0.023 ns
and +0.060 ns under 0.1.4. The margin under 0.1.3 fell from +0.139 to
+0.093 ns, as the round traded it for the 0.1.4 corner.

A buffer after the last gate
----------------------------

Trial eco4b ran the round once more on R48's partition layout with a trial
step that put an ``sg13g2_buf_4`` after each gate at its largest size that
drove over 80 fF on a failing path (three gates, ``_65930_`` among them).
The legalizer set the buffer down away from the gate in the full rows, so
that ``_65930_`` still drove 57.5 fF and the buffer 114.9 fF, and the two
together took 0.68 ns where the gate alone had taken 0.64 ns. Sign-off
read -0.557 ns at ``clean_data[12]``, and the level check -0.839 ns under
0.1.4 (``runs/excerpts/eco4b_partition_trial.txt``). The step was not
kept.

Rounds from the base layout
---------------------------

The release flow runs the partition's three rounds from its base layout,
not a fourth on its closed one, so the rounds ran again from R48's base
layout in copies of R48's build, with the ECO of the release 1.1 line:

* r48p: four scenes, with the legalisation of eco4m. Sign-off read
  -0.894 ns at ``clean_data[14]``, behind ``_65912_``, which the
  legalisation had given back its ``sg13g2_nand2_1`` and which drove
  77.5 fF in 0.69 ns. The same step had given ``_67984_`` back its
  ``sg13g2_mux2_1`` (306.8 fF, limit 300) and a clock pad back its
  ``sg13g2_buf_1`` (263 ps of slew at ``port[0]`` at typical, limit 150)
  (``runs/excerpts/r48p_partition_chain.txt``).
* r48q: four scenes, with R48's legalisation. Sign-off read -0.987 ns at
  ``clean_data[12]``, whose last gate ``_65930_`` drove 169.2 fF in
  0.66 ns, and the level check -1.26 ns under 0.1.4
  (``runs/excerpts/r48q_partition_chain.txt``).
* r48r: the two scenes of 0.1.3 alone, with R48's legalisation. Every
  round's first and last readings equal R48's, and sign-off read +0.140 ns
  of setup and +0.099 ns of hold, R48's figures, with the level check at
  -0.150 ns under 0.1.4 (``runs/excerpts/r48r_partition_chain.txt``).

So the repairs against the 0.1.4 corners, not the other changes of the
line, cost the partition its setup margin, and the legalisation of eco4m
is taken out again. The partition's rounds repair against one revision,
and the top's against both.

Trial eco3v then ran the top's third round again from R48's ``eco2`` with
both revisions' scenes, on partition views of this line made from r48r's
partition. Sign-off read +0.068 ns of setup and +0.111 ns of hold, and the
level check -0.002 ns under 0.1.4. Its electrical group failed on
``hold8155/X`` at 300.8 fF (limit 300), a hold buffer of R48's earlier
rounds that drives a partition input, whose pin capacitance the new slow
model raises by 12%; the top's fourth round reads such a pin from sign-off's
extraction and sizes its driver, and no fourth round was run on eco3v
(``runs/excerpts/eco3v_top_trial.txt``).

Floorplan
---------

The partition's global route of R48 leaves 346 tracks of overflow to the
detailed router. ``scripts/congestion_map.py`` sums its last congestion
report in 100 um tiles. All of the overflow lies in the port band, below
y = 100 um and between x = 700 um and the east edge, and none lies in the
area without rows under the SRAM column (x below 711.36 um, y below
576.86 um)::

   x    700  y      0          29        18
   x    800  y      0           1        45
   x    900  y      0           0        42
   x   1000  y      0           0        62
   ...
   overflow in x 0 to 711.36, y 0 to 576.86 um: 0

The overflow comes from the hold delay cells of the port band (run R40),
and it costs setup where a net into an output register is routed round the
full band: in R48 ``_65930_`` stands 125 um from ``clean_data[12]`` and
drives 166 fF into it. Rows under the column would add no tracks in the band, and logic
placed there would again reach the SRAM channels across the lower pair
(run R05). The area stays empty, and no partition run was made with rows
there.

Results
-------

Setup at slow and hold at fast, in ``func``:

==========================  ================  ================  ================  ================
layout                      setup, 0.1.3      setup, 0.1.4      hold, 0.1.3       hold, 0.1.4
==========================  ================  ================  ================  ================
R48 partition               +0.140 ns         -0.150 ns         +0.099 ns         +0.071 ns
trial eco4l                 -1.492 ns         -1.766 ns         +0.110 ns         +0.090 ns
trial eco4m                 -0.831 ns         -1.101 ns         +0.110 ns         +0.094 ns
trial eco4n                 -0.203 ns         -0.480 ns         +0.110 ns         +0.093 ns
R48 top                     +0.139 ns         -0.034 ns         +0.088 ns         +0.036 ns
trial eco3l (top)           +0.093 ns         +0.023 ns         +0.109 ns         +0.060 ns
==========================  ================  ================  ================  ================

Figures under 0.1.3 are sign-off's and those under 0.1.4 the level check's,
but for R48's hold under 0.1.3 at the top, which is the level check's
(sign-off reads +0.089 ns).

What remains
------------

The top closes under both revisions with the four scenes (trial eco3l),
at 0.046 ns less margin under 0.1.3. The partition does not, after three
different attempts: one round with both revisions' scenes on its closed
layout (eco4l to eco4n), a buffer after each heavy last gate (eco4b), and
the three rounds from the base layout with both revisions' scenes (r48p,
r48q). Each reroutes hundreds of nets through the full rows above and in
the port band, and the detours cost more than the sizing gains there. The
paths that remain end in the output registers ``clean_data[*]`` of the
band, whose last gate drives about 160 fF over a detour, and
``sg13g2_nand2_2`` has no larger size. The margin is lost to the port
band's congestion, which a partition run with fewer hold delay cells in
the band, or with its output registers' drivers placed in it, would have
to win back; no such run was made. The partition's miss of 0.150 ns under
0.1.4 stands in ``signoff/pending`` with this cause.

Not run
-------

No trial was signed off whole. Sign-off ran its parasitics, slack, clocks,
electrical and antenna groups on each trial layout (on r48p to r48r and
eco4b without antenna), and the level check its ``func`` sessions on the
partition trials but r48p. The flat run under both revisions ran on trial
eco3l with R48's partition (``runs/excerpts/eco3l_flat_timing.txt``: top
+0.092 and +0.022 ns, the partition copies as R48's). The top's rounds
were not run from its base layout with the four scenes, and no whole
``make signoff`` was run with them, so how the top's rounds fare from its
base layout, on the partition views of release 1.1, is not known. The
partition's views under 0.1.4 for eco3l were made with a scratch copy of
``flow/common/timing_view.tcl`` that writes them under the ``_lib014``
names.
