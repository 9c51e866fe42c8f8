Implementation plan
===================

The link and bank-emulation block answers one host memory channel the way a buffered DIMM
would. Eight downstream lanes enter on the west edge with one 64-bit word per clk_ln cycle
each. The block aligns, descrambles and deskews them into one 1024-bit frame per clk_fr cycle,
checks the frame CRC and decodes tagged reads, writes and configuration packets. A scheduler
emulates 16 banks in four groups over a 64 KB memory. A response builder returns read lines,
tags and acks on eight upstream lanes on the east edge, and every upstream group that carries
lines is kept in a replay ring so that a NAK from the host can rewind the stream.

The block is built in two levels. The ``lane`` partition is hardened once and placed eight
times. The ``link_bank`` top holds the clocking, the frame layer, the scheduler, the bank
store, the response builder, the replay ring and all 16 SRAM macros. The formats, the protocol
and every port are given in the interface specification.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Clock
     - Function
   * - block alignment
     - lane
     - clk_ln
     - bit-slip search for the training marker, then a fixed bit offset
   * - descrambler
     - lane
     - clk_ln
     - self-synchronous x^58 + x^39 + 1
   * - deskew buffer
     - lane
     - clk_ln write, clk_fr read
     - ``DESKEW_DEPTH`` entries of 128 bits, receive pad
   * - receive CRC
     - lane
     - clk_fr
     - CRC-32 of the lane's 128-bit share, zero preset
   * - transmit path
     - lane
     - clk_fr in, clk_ln out
     - input register, group CRC, gearbox with transmit pad, scrambler
   * - clock and reset
     - top
     - clk_ln
     - divider, scan clock multiplexers, matched delays, reset staging, frame time
   * - frame receiver
     - top
     - clk_fr
     - training and deskew start, CRC combine and check, downstream sequence and acks
   * - command decoder
     - top
     - clk_fr
     - reads with due times, writes and their credit check, configuration registers
   * - scheduler
     - top
     - clk_fr and clk_q
     - staging FIFOs, tag queues, bank heads, timers, refresh, age select, four-wide issue
   * - bank store
     - top
     - clk_fr
     - write buffers, eight data SRAMs, read and write slots, line capture
   * - response builder
     - top
     - clk_fr
     - line placement in reserved word-times, control words
   * - replay ring
     - top
     - clk_fr
     - four SRAMs, group sequence, rewind, upstream multiplexer
   * - transmit retiming
     - top
     - clk_ln
     - one register for every upstream bit at the east edge

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Clock
     - Contents
   * - ``u_bank_store.u_data_<g>_<h>``
     - fakeram7_256x256
     - clk_fr
     - half h of every line of group g, 64 lines per bank
   * - ``u_replay.u_ring_<s>``
     - fakeram7_256x256
     - clk_fr
     - bits 256s to 256s+255 of each stored upstream frame
   * - ``u_scheduler.u_tag_<g>``
     - fakeram7_128x64
     - clk_fr
     - four bank queues of 32 entries for group g

Each clk_q cycle holds two clk_fr cycles, so every data and tag macro has two access slots. The
write slot starts on the clk_fr edge that coincides with a clk_q edge, and the read slot on the
clk_fr edge 2 ns later. A read address is launched on a clk_q edge, the macro reads in the
following read slot, and the line is captured 4 ns after issue.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup uncertainty
   * - clk_ln
     - port ``clk_ln``, middle of the west edge
     - 1.0 ns
     - 30 ps
   * - clk_fr
     - divider flop, divide by 2, generated on the buffer after it
     - 2.0 ns
     - 60 ps
   * - clk_q
     - divider flop, divide by 4, generated on the buffer after it
     - 4.0 ns
     - 120 ps
   * - scan_clk
     - port ``scan_clk``, north edge
     - 10 ns
     - 0 ps

Hold uncertainty is 10 ps on every clock. The three functional clocks are synchronous, and
every path between them is timed at its tightest edge pair, which is 1 ns between clk_ln and
either divided clock and 2 ns between clk_fr and clk_q. In shift mode the three clock
multiplexers at the root select scan_clk for every flop. The scan_clk inputs of the clk_fr and
clk_q multiplexers pass a delay matched to the divider, and in functional mode the clk_ln trunk
passes the same delay, so the three trees start level in both modes.

The three reset inputs are synchronous, active low and registered at the north edge. A block
reset clears the divider in its first clk_ln cycle and then lets it run, so every domain sees
its own clock while in reset. A clk_fr reset also resets the clk_q domain. Each domain reset is
held for two cycles of its own clock after its input is released.

Read latency
------------

Latency is counted from the clk_ln edge that starts the cycle in which the latest lane's first
word of a read's frame is on the west pins to the edge that starts the cycle in which the
line's first word is on the east pins. The table follows one lone read with zero bank latency.

.. list-table::
   :header-rows: 1

   * - Step
     - Clock
     - ns
   * - input register, block alignment, descrambler
     - clk_ln
     - 3
   * - receive pad and deskew entry write
     - clk_ln
     - 2
   * - deskew read and lane output register
     - clk_fr
     - 1
   * - top input register
     - clk_fr
     - 2
   * - CRC combine and decode
     - clk_fr
     - 4
   * - head write, wait for clk_q, tag-age select
     - clk_q
     - 8
   * - data SRAM read slot and capture
     - clk_fr
     - 4
   * - line placement and upstream multiplexer
     - clk_fr
     - 4
   * - lane transmit path
     - clk_fr, clk_ln
     - 5
   * - receive and transmit pads together
     - clk_ln
     - 1
   * - transmit retiming at the east edge
     - clk_ln
     - 1
   * - total
     -
     - 35

The bound is 46 ns, which leaves 11 ns for stages added in closure. The deskew read takes
1 ns, not the 2 ns of a read on the next clk_fr edge, because the receive pad makes the latest
lane's entry complete on an odd clk_ln edge and the read follows on the next even one. Latency is identical for
every read by construction. The receive pad makes the latest lane's entry complete on an odd
clk_ln edge, and the transmit pad is its complement. Each read is due in the upstream word-time
that starts 16 ns plus its bank latency after the decoder releases it, which covers the slower
of the two clk_q phases of release.
