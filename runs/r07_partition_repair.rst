R07 and R08 partition repair and clock latency
==============================================

Run R05 missed setup by 1.375 ns at sign-off (237 endpoints), with the flow's
repair limited to the worst fifth of the failing endpoints and no margin over
its own estimates, which read 0.6 ns better than sign-off's slow extraction.
R07 rebuilt the partition from synthesis with repair on every failing
endpoint (``TNS_END_PERCENT = 100``) and a setup margin of 0.3 ns, and with
the RTL assertions of commit 78c42b5, which change no logic.

Clock latency
-------------

R07's tree put every register near 3.3 ns from the clock pin, 0.8 ns later
than R05's, with the SRAM clocks at 3.0 to 3.1 ns. The SRAM clock paths ran
through up to 11 of the tree builder's delay buffers::

   u_state_store.memories\[0\].u_memory.u_macro: 20 stages: clock_pad_3618310 ...
     delaybuf_13_clk delaybuf_12_clk delaybuf_11_clk delaybuf_10_clk ...
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 67 delay buffers

The builder balances its register tree against the SRAMs and the gates, and
the project's balance then padded every branch to the SRAMs plus their 0.2 ns
lead. ``-delay_buffer_derate 0`` left the result unchanged. The balance script
now removes the builder's delay buffers before it pads (R08):

==================================  ==============  ==============  ==============
figure (placement parasitics)       R05             R07             R08
==================================  ==============  ==============  ==============
builder's delay buffers             kept            kept (67)       removed (67)
branch means before the pads        1.83 to 2.38    2.15 to 3.19    1.65 to 2.70
branch means after the pads         2.39 to 2.48    3.16 to 3.25    2.65 to 2.75
pad buffers                         211             383             347
==================================  ==============  ==============  ==============

The latest branch before the pads is now an SRAM with its lead: the SRAMs
stand farthest from the clock pin. The mean arrival at the registers that the
slow view gives the top is 2.738 ns.

Route and sign-off of R08
-------------------------

R08 routed clean (``[INFO DRT-0199] Number of violations = 0``) and its whole
sign-off run (``signoff run signoff/port_canceller.toml -j 5``, 28 minutes)
ended::

   SIGNOFF FAIL port_canceller (not signed off): 25 passed; failed: slack,
   clocks, electrical, record

==============================  ==============  ==============
figure (sign-off)               R05             R08
==============================  ==============  ==============
setup slack, slow               -1.375 ns       -1.000 ns
failing setup endpoints         237             135
setup TNS                       -63.1 ns        -35.2 ns
hold slack, worst corner        -0.045 ns       -0.060 ns
cell area                       633,380 um2     648,570 um2
gate-level runs passed          0 of 24         24 of 24
==============================  ==============  ==============

The gate-level runs pass now that the RTL assertions wait for a reset. What
still fails stands in ``signoff/pending``: setup on the same long nets,
hold at the SRAM data inputs (20 endpoints, by up to 60 ps at fast), slew
and capacitance on a few dozen pins, and two new faults of the clock
balance. Removing every delay buffer of the tree builder at once merged the
loads of four of them onto their drivers, which then drove 16 loads against
the fanout limit of 8; the balance script now removes only a delay buffer
that is the single load of its driver, which keeps every fanout, but the
partition has not been rebuilt with it. Four register clock pins of the
normaliser see 497 ps of slew at typical against 150 ps; that leaf was not
traced. DRC, LVS, antenna, IR drop, equivalence, coverage and mutants pass.
