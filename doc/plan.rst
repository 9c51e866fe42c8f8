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

Sizes
~~~~~

The specification's limits plan 42,000 cells for the lane and 38,000 for the top's own logic,
twice the estimates of 21,000 and 19,000. The measured sizes are those of the RTL
of commit 5e8950a with a deskew depth of 15, synthesized and laid out by the flow of commit
f6d9ec4. Synthesis names every register and macro after its unit, and the unit report of the
flow gives each other cell the unit of the nearest register or macro that it drives. The
routed counts leave out taps, fill, the lanes and the memories, as sign-off counts placed
cells. Routed cells that only connect ports to the lanes are listed as port buffers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Registers
     - Cells at synthesis
     - Cells routed
   * - block alignment
     - ``u_aligner``
     - 206
     - 789
     - 1,121
   * - descrambler
     - ``u_descrambler``
     - 123
     - 363
     - 446
   * - deskew buffer
     - ``u_deskew``
     - 2,812
     - 8,472
     - 9,821
   * - receive CRC
     - ``u_rx_crc``
     - 64
     - 846
     - 858
   * - transmit path, group CRC
     - ``u_tx_crc``
     - 162
     - 1,143
     - 1,630
   * - transmit path, gearbox
     - ``u_gearbox``
     - 67
     - 198
     - 736
   * - transmit path, scrambler
     - ``u_scrambler``
     - 192
     - 1,481
     - 1,648
   * - tie and buffer at ``scan_out``
     -
     -
     - 2
     -
   * - lane
     -
     - 3,626
     - 13,294
     - 16,260
   * - clock and reset
     - ``u_clock_reset``
     - 42
     - 151
     - 323
   * - frame receiver
     - ``u_frame_rx``
     - 1,586
     - 3,514
     - 6,400
   * - command decoder
     - ``u_decoder``
     - 1,014
     - 3,412
     - 4,150
   * - scheduler
     - ``u_scheduler``
     - 4,416
     - 20,916
     - 23,493
   * - bank store
     - ``u_bank_store``
     - 6,360
     - 10,129
     - 28,555
   * - response builder
     - ``u_response``
     - 1,174
     - 1,598
     - 3,461
   * - replay ring
     - ``u_replay``
     - 1,072
     - 7,547
     - 11,554
   * - transmit retiming
     - ``u_tx_retime``
     - 512
     - 1,024
     - 4,800
   * - port buffers
     -
     -
     -
     - 844
   * - top's own cells
     -
     - 16,176
     - 48,291
     - 83,580

The top's own cell area is 8,081 um2 at synthesis and 12,630 um2 routed, and the lane's
2,162 um2 and 2,704 um2. About 10,000 of the top's cells at synthesis are inverters, since
the kit's only scan flop has an inverted output alone. The forwarded clocks of commit 58eeeec
add one cell for each of their 16 outputs. Routing adds the clock trees and the buffers of
timing and hold repair, 35,289 cells at the top, of which about half fall in the bank store.

Sign-off counts the synthesized cells without buffers and ties against the planned figure of
the limits and passes up to 1.5 times it. Its size check reports the lane as 13,292 cells
(at most 63,000) with 42,000 planned, and the top as 48,208 cells (at most 57,000) with
38,000 planned, the lanes not counted. Both pass. The top is 27% over its planned figure and
2.5 times the estimate. With its eight lanes the block counts 154,544 cells by the same rule
in the sign-off's level check, and 213,660 routed.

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

Floorplan
---------

The outline is sized from the first synthesis of the top at 52% utilization, counting the
lanes and macros with their whole outlines, as a west-to-east rectangle twice as long as high.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - top's own cells at synthesis
     - 8,081 um2
   * - lanes (8 of 159.354 x 28.62 um) and macros (16)
     - 71,446 um2
   * - core needed at 52%
     - 152,937 um2
   * - die, with a 2.16 um margin and the height on the 2.16 um step
     - 561.6 x 280.8 um (157,697 um2)
   * - core
     - 557.28 x 276.48 um, 51.6% utilization
   * - lane column
     - x 5.18 to 164.54 um, lanes on a 34.56 um pitch, 5.94 um channels
   * - retiming strip at the east edge
     - x 551.4 to 559.4 um, 512 registers

The lane pitch is the core's height less one lane, shared over seven gaps and snapped down to
the 2.16 um step. Eight lanes of 28.62 um then leave 5.94 um between neighbours, well under
the 12 um channel limit, and a 3 um port strip stays west of the column for the receive
words' input buffers. The lane corners stand on a 0.432 x 2.16 um step, so that
their pins and rows fall on the top's M4 and M5 tracks and rows. The 3% static IR drop is
shared as 1% inside a lane and 2% on the top's grid, since the two drops add.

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

Clock trees
~~~~~~~~~~~

The clk_ln pin buffer drives a repeated trunk along the channel between lanes 3 and 4 to the
clock root at mid height in the spine. The root holds the clk_ln multiplexer, the divider
flops and the clk_fr and clk_q multiplexers in three rows, with the scan_clk trunk arriving
from the north edge. The divided clocks start one flop later than clk_ln, so the clk_ln side
carries a delay matched to the divider: four stages in the RTL and further buffers that the
flow adds at the root until the three trees' mean arrivals at SS are level. The clock gates of
the bank store are copied so that no gate serves registers more than 50 um from it, and the
gated branches are built before the trees above them, which balance against their delay. The
memories stay on the clk_fr tree while it is built.

The specification's limits are 600 ps of insertion for clk_ln and 715 ps for the divided
clocks, lane flops included, 100 ps of skew within a clock and 100 ps between the clocks at
every crossing pair, at SS and FF. The three trees are balanced to one mean, so the clk_ln limit
binds all three. The table gives the clock path at SS with nominal delays on the top routed
from commit 6455e55, from the clk_ln pin to a gated clk_fr register near the mean.

.. list-table::
   :header-rows: 1

   * - Stage
     - ps
   * - pin buffer and three trunk repeaters, 190 um
     - 77
   * - clk_ln multiplexer
     - 34
   * - divider flop, inverter, source buffer and clk_fr multiplexer
     - 127
   * - clk_fr tree with a clock gate
     - 309
   * - total at the register
     - 547

The clk_ln side matches the divider with 152 ps (119 ps in the RTL stages, 33 ps added by the
flow) and its own tree takes 278 ps. The divider flops, the root multiplexers and the tree's
cells are SLVT, and the divider path, 204 ps on the top routed from commit 5e8950a, is now
161 ps. With inverters allowed in the trees as well, the mean insertion at SS went from 664 ps
for all three clocks on that layout (the flow's report) to between 528 and 604 ps (clk_ln),
537 and 602 ps (clk_fr) and 546 and 610 ps (clk_q) by the flat clock figures, over builds
with the same settings. The tree builder chooses its own levels, and its result moved by up
to 80 ps with small changes of the netlist, so clk_ln's 600 ps is not held with margin. A
lockup latch that hangs on the root net stands at the root, since one left beside its chain
drew that net 130 um across the die and slowed the divider flops' clock; the layout of commit
f6d9ec4 gives 592 ps (clk_ln) and 566 ps (clk_fr and clk_q). The longest route from the root is about 420 um, which
repeaters on M5 cover in about 150 ps, so the tree's depth, not the distance, sets most of
the rest.

Transmit port budget
~~~~~~~~~~~~~~~~~~~~

The transmit words have 450 ps of output delay and clk_ln has 30 ps of setup uncertainty, so
a word must reach its pin 520 ps after the clk_ln edge at the clk_ln pin. Insertion delay to
the retiming register, its clock-to-output delay, the output buffer and the wire all come out
of that at SS, each late by the 5% derate. The retiming registers stand in the strip at the
east edge, about 370 um from the root, and their clock-to-pin path takes about 270 ps on the
routed top, so the register would have to be clocked within about 225 ps of the pin edge
instead of the 540 to 770 ps that it gets. The whole clk_ln domain shares that figure through its
100 ps skew limit, and the divided clocks through the crossing limit, which no tree across
this die meets after the divider. The routed top misses the budget by 468 ps on every
transmit pin.

Sign-off counts the port budgets from the mean clock arrival at the registers, so it passes
the transmit words as long as the link partner samples against a clock that is delayed like
the block's own. The check ``transmit-budget`` times them against the edge at the pin and
reports the miss. Closing it needs a change of the specification: either the output delay is
given against the block's clock at the retiming registers, as a forwarded or deskewed clock
would give it, or the retiming registers get a clock branch of their own, exempt from the
skew limit, with the lane-to-retiming paths timed against it.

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
