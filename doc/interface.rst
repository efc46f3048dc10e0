Straiten-NC interface
=====================

Straiten-NC has one clock, ``clk``, and one synchronous active-low reset,
``rst_n``. Every port is sampled or launched on the rising edge of ``clk``.
The arithmetic behind the data is in :doc:`plan`.

Top level ports
---------------

=================  ===  =====  ==================================================
port               dir  width  description
=================  ===  =====  ==================================================
``clk``            in   1      clock, 115 MHz in function, 25 MHz in scan shift
``rst_n``          in   1      synchronous reset, active low, at least 8 cycles
``eq_valid``       in   1      equalizer link: a beat is offered
``eq_ready``       out  1      equalizer link: the beat is accepted this cycle
``eq_type``        in   1      0 tone beat, 1 configuration beat
``eq_symbol``      in   1      symbol marker, passed to the output with the tone
``eq_tone``        in   9      tone index, 0 to 511
``eq_data``        in   128    four 32-bit lanes, or a command
``out_valid``      out  1      output link: a beat is offered
``out_ready``      in   1      output link: the beat is taken this cycle
``out_type``       out  1      0 cleaned tone, 1 read-back response
``out_symbol``     out  1      symbol marker of the tone's input beat
``out_tone``       out  9      tone index of the input beat
``out_data``       out  128    four cleaned 32-bit lanes, or a response
``scan_en``        in   1      scan shift enable, low in function
``scan_in``        in   20     scan chain inputs
``scan_out``       out  20     scan chain outputs
=================  ===  =====  ==================================================

Lane ``p`` of a tone beat is ``eq_data[32p+31:32p]``: the I sample in bits
``32p+15:32p`` and the Q sample in bits ``32p+31:32p+16``. ``out_data`` uses
the same layout for the cleaned samples.

Scan bits ``4p`` to ``4p+3`` are the four chains of partition ``p``. Bits 16 to
19 are the top's own four chains. The chains exist only after scan insertion.
In the RTL ``scan_out`` is tied low.

Link rule
~~~~~~~~~

Both links follow the same rule. A beat is transferred in a cycle in which
``valid`` and ``ready`` are both high. Once ``valid`` is high, the sender holds
``valid`` and every other signal of the beat stable until the transfer.
``eq_ready`` comes from a flop. It rises only in the cycle after one in which
``eq_valid`` was high, so a beat takes at least two cycles. The sender may
raise ``eq_valid`` in any cycle. Outside a reset ``out_valid`` never falls
before the transfer.

A reset loses every beat accepted before it and every beat in the output
FIFO. ``eq_ready`` is low from the second cycle of ``rst_n`` low, and a beat
taken in the first cycle is lost. The sender may withdraw or change its beat
from the first cycle of ``rst_n`` low. ``out_valid`` can stay high or rise in
the first three cycles of ``rst_n`` low and is low from the fourth, whether
or not its beat was taken. A beat taken on the output link in those three
cycles is correct.

Configuration commands
----------------------

A configuration beat (``eq_type`` = 1) carries an opcode in ``eq_data[127:124]``.
Unused bits are ignored.

======  ==============  ========================================================
opcode  command         action
======  ==============  ========================================================
0x1     tone write      write ``eq_data[63:0]`` into the table word of tone
                        ``eq_tone``
0x2     lambda write    set the forgetting factor ``L`` to ``eq_data[15:0]``,
                        clamped to 63488 to 65472
0x3     enable write    set the port enables to ``eq_data[3:0]``
0x4     clear           initialise the state of every port whose bit is set in
                        ``eq_data[3:0]``; with no bit set nothing changes
0x5     tone read       return the table word of tone ``eq_tone``
0x6     register read   return register ``eq_data[3:0]``
other   none            accepted and ignored
======  ==============  ========================================================

The table word of a tone holds one 16-bit lane per port: lane ``q`` is bits
``16q+15:16q``, with the bit loading in bits ``16q+15:16q+12`` and the gain in
bits ``16q+11:16q``.
The bit loading selects the tone's decision set and its unit, which
:doc:`plan` lists per bit loading (Top: gain, slicer and reference). The
gain must bring one unit of the equalizer's constellation onto that unit.

Register read addresses:

=======  ================================================
address  value
=======  ================================================
0        forgetting factor ``L`` in bits 15:0
1        port enables in bits 3:0
other    0
=======  ================================================

Responses
~~~~~~~~~

A tone read or register read returns exactly one beat with ``out_type`` = 1,
``out_symbol`` = 0 and ``out_tone`` equal to the command's ``eq_tone``.
``out_data[127:124]`` repeats the opcode, ``out_data[63:0]`` holds the value,
and the other bits are 0. Responses and cleaned tones leave in the order in
which their beats were accepted. A response leaves 16 cycles after its command
is accepted, the same as a tone, when ``out_ready`` is high.

Outcomes where requests meet
----------------------------

Every outcome below is fixed by the order of acceptance on the equalizer link.
The result of a sequence of beats does not depend on gaps in ``eq_valid`` or on
``out_ready``.

==========================================  ===============================================
case                                        outcome
==========================================  ===============================================
tone repeated back to back                  the second beat waits until the first one's
                                            state is written back, and uses the updated
                                            state
tone write to a tone in flight              the tone in flight uses the old word; beats
                                            accepted after the write use the new one
lambda, enable or clear in mid-traffic      waits until every tone in flight is written
                                            back; tones accepted later use the new value
clear                                       the cleared ports' state is initial for every
                                            later tone; ``eq_ready`` stays low until
                                            initialisation ends
tone read behind tones                      the response leaves after the tones, in order
out_ready low with tones and reads          no beat is accepted unless the output FIFO has
                                            room for it and for everything in flight;
                                            nothing is lost
beat offered as a reset starts              lost if taken in the first cycle of ``rst_n``
                                            low, otherwise not accepted until
                                            initialisation ends
beat offered in the first cycle after       not accepted until initialisation ends
reset
tone write and tone read of one tone        in acceptance order
==========================================  ===============================================

Partition ports
---------------

Every partition pin is on its south edge. Every input is captured, and every
output launched, by a flop next to the pin with no logic between. The cycle
column gives the cycle, counted from the tone's acceptance at the top, in which
the signal is valid at the partition pins.

=================  ===  =====  =====  =======================================================
port               dir  width  cycle  description
=================  ===  =====  =====  =======================================================
``clk``            in   1             clock
``rst_n``          in   1             reset, registered in the top and the spine bank
``port_id``        in   2             strap, tied to the instance's port number
``bc_tone_valid``  in   1      2      a tone's state is to be read
``bc_tone``        in   9      2      its tone index
``bc_valid``       in   1      7      the tone's samples are on the broadcast
``bc_symbol``      in   1      7      symbol marker
``bc_sample``      in   128    7      scaled samples ``y`` of all four lanes
``bc_ref``         in   128    7      references of all four lanes
``bc_bitload``     in   16     7      bit loading of lane ``q`` in bits ``4q+3:4q``
``bc_mute``        in   4      7      lane ``q``'s gain is 0
``cfg_enable``     in   4             port enables
``cfg_lambda``     in   16            forgetting factor ``L``
``cfg_clear``      in   4             one-cycle pulse: initialise port ``q``'s state
``clean_valid``    out  1      14     the cleaned sample is valid
``clean_data``     out  32     14     cleaned sample, Q in bits 31:16, I in bits 15:0
``init_busy``      out  1             state initialisation in progress; 1 from reset
``scan_en``        in   1             scan shift enable
``scan_in``        in   4             scan chain inputs
``scan_out``       out  4             scan chain outputs, tied low in the RTL
=================  ===  =====  =====  =======================================================

``bc_valid`` follows ``bc_tone_valid`` by exactly five cycles, and
``clean_valid`` follows ``bc_valid`` by exactly seven. A partition writes the
tone's state back at the end of cycle ``WRITEBACK_CYCLE`` of ``straiten_pkg``.
The configuration inputs change only while no tone is in flight.

``WRITEBACK_CYCLE`` is 62, 56 and 52 for ``NUM_CMAC`` of 1, 2 and 3. A tone
index is accepted again no earlier than the first interval start after cycle
``WRITEBACK_CYCLE`` - 3 of its last acceptance, and a forgetting-factor,
enable or clear command no earlier than cycle ``WRITEBACK_CYCLE`` + 1 after
the last tone.
