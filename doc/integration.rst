Integration notes
=================

Straiten-NC is delivered as one hard macro, ``straiten_nc``, with four copies
of the hardened partition ``port_canceller`` inside. The chip sees only the
top's ports (:doc:`interface`). This note lists what the chip team must provide
and what it can rely on.

Clock and reset
---------------

- One clock, ``clk``, at 115 MHz (8.70 ns) in function and 25 MHz (40 ns) in
  scan shift. Its pin is at the northwest corner, next to the chip's clock
  generator.
- ``rst_n`` is synchronous and active low. It must be held low for at least 8
  clock cycles with the clock running. Nothing is accepted on the equalizer
  link until the state initialisation after reset has ended, about 520 cycles
  after ``rst_n`` rises.
- The block has no asynchronous input and no internal clock other than gated
  copies of ``clk``.

Port timing
-----------

The port budgets count from the mean clock arrival at the block's registers.

======================  ============================  ============================
mode                    inputs                        outputs
======================  ============================  ============================
``func`` (8.70 ns)      3.5 ns max, 0.0 ns min        4.3 ns max, 0.0 ns min
``shift`` (40 ns)       40% of the period             50% of the period
======================  ============================  ============================

Inputs are driven as by ``sg13g2_buf_4``, and every output drives 10 fF. Every
output comes straight from a flop, and no path runs from an input to an output.

Link behaviour
--------------

- ``eq_ready`` comes from a flop, and a beat on the equalizer link takes at
  least two cycles. The sender must hold a beat stable until it is accepted.
- With ``NUM_CMAC = 1`` a tone beat is accepted every 48 cycles at most, so a
  512-tone symbol takes 214 us of its 250 us. Configuration beats are not tied
  to that interval.
- A cleaned tone leaves 15 cycles after its beat is accepted when ``out_ready``
  is high. The output FIFO holds four beats, and back-pressure on the output
  link stops acceptance on the input link without loss.

Scan
----

``scan_en`` high selects shift. The 20 chains run from ``scan_in[i]`` to
``scan_out[i]``: bits 4p to 4p+3 are the chains of partition ``u_port<p>`` and
bits 16 to 19 the top's own. Chains do not cross between levels. Clock gates
are transparent while ``scan_en`` is high, and the SRAMs are disabled.

Power
-----

The top's supply pins are its TopMetal2 straps. Its static IR drop is held to
1.0% and each partition's to 2.0%, which add up to the 3% budget.

Views
-----

The hand-off views (GDS, LEF, Liberty at the slow, typical and fast corners,
the final netlist, SPEF and the SDC of each mode) come from the routed levels.
The flow reaches placement at both levels today, so only the SDC files
(``flow/sdc``) and the partition's placement abstract exist. The design is not
signed off; the README lists what is open.
