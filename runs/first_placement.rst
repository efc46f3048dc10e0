First placement of both levels
==============================

Both levels were taken through global and detailed placement with the
project's flow, on the RTL of commit cd4191c (``NUM_CMAC`` = 1), copied to
``build/flowdev/rtl`` so that the run saw one revision::

   make outline RTL_DIR=build/flowdev/rtl
   make redo-floorplan-port_canceller RTL_DIR=build/flowdev/rtl
   make place-straiten_nc RTL_DIR=build/flowdev/rtl
   make check-floorplan-port_canceller check-floorplan-straiten_nc
   make report-place-port_canceller report-place-straiten_nc

The top uses the partition's abstract, written from its placed database
(``ABSTRACT_SOURCE = 3_place``), one corner per session. Slack is at the slow
corner with 5% OCV and 0.26 ns setup uncertainty, with ideal clocks and
placement parasitics. Both levels get setup repair on a fifth of the failing
endpoints after detailed placement. Threads: 8.

Results
-------

==============================  ====================  ====================
figure                          ``port_canceller``    ``straiten_nc``
==============================  ====================  ====================
logic cells at synthesis        37,555                see R01
outline                         1,422.72 x 1,674.54   5,861.28 x 1,954.54
utilization (cells and SRAMs)   50.5%                 (not bounded)
WNS setup                       -0.163 ns             -0.216 ns
TNS setup                       -0.746 ns             -0.312 ns
worst hold (before the tree)    -0.475 ns             -0.595 ns
scan chains                     769 to 770            923 to 924
floorplan checks                all pass              all pass
synthesis to placement          5.5 min               5.5 min
==============================  ====================  ====================

Outlines are in um.

Worst paths, both inside a multiplier stage:

- partition: ``u_update.units[0].u_mac.operand_b_im[5]`` to
  ``u_mac.u_multiplier.product_low[84]``, 39 cells deep.
- top: ``u_table.word[43]`` to
  ``u_broadcast.g_lane[2].u_scaler.product_high_q[19]``, 26 cells deep.

The layouts of run R02, which repeated these figures from the committed
scripts, are ``placement_port_canceller.png`` and ``placement_straiten_nc.png``.

What went wrong on the way
--------------------------

The partition placed at the plan's first size (``NUM_CMAC`` = 2, 49,255 logic
cells) missed by 10.6 ns without repair::

   u_update.u_normaliser.matrix_fields[83]$_DFF_P_/D   7.761  18.365  -10.604 (VIOLATED)

The worst path was a chain of 40 NOR and inverter stages in the normaliser.
Setup repair after detailed placement (``flow/common/place_repair.tcl``)
brought it to -1.82 ns, and the RTL revision of cd4191c, with ``NUM_CMAC`` set
to 1, to the figures above. The outline was regenerated from that synthesis.

The first top placement missed the bit loading SRAM's read path by 1.29 ns.
The registers at its outputs sat 3.7 mm east of it, near their loads::

   u_table.u_sram.u_macro/A_DOUT[59] ... 1.759  8.903 ^ u_table.word[59]$_DFF_P_/D
                                                        -1.291   slack (VIOLATED)

They are now held in a band beside the SRAM's pins, at both levels. Four
detailed placement failures followed, all from regions, which the placer
treats as fences for every other cell:

======================================  =====================================
tool's line                             cause and fix
======================================  =====================================
``DPL-0036``, 601 instances             banks filled the spine's full height
                                        under each pin group; now 80 um bands
``DPL-0036``, 11 instances              scan port buffers and SRAM ties under
                                        the SRAM; scan pins moved east of it,
                                        capture band cut to 15 um
``DPL-0008`` region check, 26 cells     region edges off the site grid; boxes
                                        are now shrunk to whole sites and rows
``DPL-0036``, 255 instances             ends and banks abutted with no room for
                                        buffers; 20 um corridor left between
======================================  =====================================

With the banks fenced, the top then missed by 3.90 ns: the broadcast
registers sat at the median of the four banks and the gain and slicer stages
stretched across the spine. The west and east ends are now regions of their
own, with the logic that feeds their registers, and the top met -0.216 ns.

In the partition, the port buffers that the flow adds at global placement
were kept out of the port band and ended up to 0.8 mm from their pins (129 um
on average). The partition now buffers its ports at the floorplan and puts the
buffers in the band.

=========================================  =========  ========
top, slow corner                           WNS (ns)   TNS (ns)
=========================================  =========  ========
free placement                             -1.291     -6.1
capture band, banks and broadcast band     -2.565     -44.0
capture band, banks, west and east ends    -0.216     -0.3
=========================================  =========  ========

Not checked
-----------

- No clock tree, routing, parasitic extraction or IR-drop analysis. Hold is
  reported before the tree and not repaired.
- The top is timed against an abstract of the placed partition, so paths
  across its boundary are estimates.
- ``bc_symbol`` drives nothing in the partition.
- ``signoff run signoff/port_canceller.toml --early`` fails ``sdc``: the
  configuration has no ``[[timing.port]]`` for the partition's budgets. The
  top's passes (lock, sdc, constrained, exceptions).
- The floorplan check was seen to fail on a copy of the partition's database
  with ``bc_valid`` moved to the north edge (``FAIL pins ... bc_valid``, exit 1),
  and on a missing database.
