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
add one cell for each of their 16 outputs. The layout adds the clock trees and the buffers of
timing, hold and electrical repair.

The routed top of release 1.0 (commit af521f1) holds 80,305 cells of its own against 48,391 at
synthesis. With 914 synthesized cells removed at placement, the layout adds 32,828 cells
(2,844 um2), 17,452 of them (53%) in the bank store. The table gives them by kind, as
``make link_bank-added-cells`` counts them from the routed DEF, the synthesized netlist and the
stage DEFs (flow/link_bank/added_cells.tcl, report in runs/excerpts/added_cells_release_1.0.txt).
Each cell takes the unit of the nearest register or memory that it drives, and a cell between
a receive port and a lane is counted with the ports.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 12 28

   * - Kind
     - Cells
     - Bank store
     - um2
     - Added at
   * - clock trees of the tree builder
     - 966
     - 494
     - 212.2
     - clock tree
   * - clock cells placed by the clock step
     - 59
     - 43
     - 13.9
     - placement, clock tree
   * - forwarded clocks
     - 75
     - 0
     - 10.9
     - clock tree, ECO
   * - hold buffers, functional mode
     - 14,187
     - 11,146
     - 1,139.5
     - clock tree (10,913), route, ECO
   * - hold buffers, shift mode
     - 499
     - 77
     - 40.1
     - shift-mode hold
   * - setup repair
     - 2,252
     - 203
     - 192.4
     - clock tree, route
   * - electrical repair and ties
     - 13,890
     - 5,487
     - 1,149.2
     - placement (13,359), clock tree, route
   * - port buffers
     - 885
     - 1
     - 82.1
     - placement
   * - scan lockup latches
     - 15
     - 1
     - 3.4
     - scan
   * - total
     - 32,828
     - 17,452
     - 2,843.8
     -

By unit the added cells are 17,452 in the bank store, 3,892 in the replay ring, 3,444 in the
transmit retiming strip, 2,961 in the scheduler, 1,094 in the frame receiver, 760 in the
response builder, 741 in the decoder, 181 in clocks and resets, 90 in the forwarding and 2,213
at the ports (1,489 of them hold buffers on rx_data).

The largest group is the hold buffers on the write data of the eight data memories, 7,996
cells on 2,014 of their 2,048 wd_in pins. The memories' timing view asks 50 ps of hold on
wd_in at every corner, since it is typical only, so with 10 ps of uncertainty and the flow's
15 ps margin each bit must hold some 75 ps after the memory's clock. A bit takes about 70 ps at
FF from its slot_data register through one OAI22, and the memory's clock arrives 6 to 12 ps
after its group's registers (343 to 348 ps against 332 to 341 ps at FF). At SS the same paths
keep more than 115 ps, so the fast corner alone sets the need, and the count rests on the
typical-only view and is an estimate. A further 2,897 hold buffers in the bank store lie on
scan-in paths between its registers, which the flow times in functional mode with scan_en
free. Release 1.2 fixes both at their causes (section Power and area recovery).

Release 1.2's routed top holds 63,262 cells of its own against 48,866 at synthesis of its
patched RTL (``excerpts/added_cells_release_1.2.txt``, layout of commit cfdf609), and its
layout adds 15,180 cells (1,353.8 um2). The layout of commit 349f098 held 66,284 and added
18,145 (1,584.0 um2; ``excerpts/added_cells_release_1.2_349f098.txt``). The layout of commit be9de6f held 69,441 and added
21,393 (2,050.2 um2; ``excerpts/added_cells_release_1.2_be9de6f.txt``). The layout of commit c493b8a, the first release run's,
held 74,269 and added 26,221 (2,375.5 um2; ``excerpts/added_cells_release_1.2_c493b8a.txt``).

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.0 and 1.1
     - Release 1.2, c493b8a
     - Release 1.2, be9de6f
     - Release 1.2, 349f098
     - Release 1.2, cfdf609
   * - hold buffers, functional mode
     - 14,187
     - 3,635 (3,657 delay cells)
     - 2,406 (1,986 delay cells)
     - 3,160
     - 2,620
   * - hold buffers, shift mode
     - 499
     - 3,635 (2,855 on the transmit words)
     - 216 (none on the words)
     - 195
     - none
   * - electrical repair and ties
     - 13,890
     - 15,877
     - 16,226
     - 10,873
     - 9,041
   * - setup repair
     - 2,252
     - 797
     - 273
     - 1,460 (21 gates it rebuilt)
     - 1,060 (41 gates it rebuilt)
   * - clock cells, forwarded clocks, ports, scan
     - 2,000
     - 2,277
     - 2,272
     - 2,457
     - 2,459
   * - total
     - 32,828
     - 26,221
     - 21,393
     - 18,145
     - 15,180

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

Receive words enter on the west edge opposite their lane and transmit words leave on the east
edge in eight bands, lane 0 northmost. Each lane's forwarded clocks stand in the middle of its
words (rx_clk_k on the west edge, tx_clk_k on the east edge), so that the SerDes's own
distribution from the pin stays short. Resets and scan ports are on the north edge and clk_ln
in the middle of the west edge.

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
   * - rx_clk_0 to rx_clk_7
     - clk_ln at lane k's clock pin, forwarded to the west edge
     - 1.0 ns
     - 30 ps
   * - tx_clk_0 to tx_clk_7
     - clk_ln ahead of the root multiplexer, forwarded to the east edge
     - 1.0 ns
     - 30 ps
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
with the same settings. A lockup latch that hangs on the root net stands at the root, since
one left beside its chain drew that net 130 um across the die and slowed the divider flops'
clock.

The lanes' own clk_ln and clk_fr trees are equally deep, and most crossings between the two
clocks lie inside the lanes, but the flow used to pad clk_ln until its mean over all sinks
equalled clk_fr's, which put its lane pins 20 to 34 ps after clk_fr's. clk_ln is now matched
to clk_fr at the lanes' pins and clk_q to clk_fr over all sinks. The clk_fr tree, ten levels
deep over the bank store's gated branches, then sets the depth of all three.

.. list-table:: Flat clock figures at SS, nominal delays, lane flops included, ps
   :header-rows: 1

   * - Layout
     - clk_ln
     - clk_fr
     - clk_q
     - skew within a clock
     - skew between clocks
   * - commit f6d9ec4, matched over all sinks
     - 591.8
     - 565.9
     - 565.5
     - 57.8
     - 53.6
   * - commit 82e9009, matched at the lanes' pins
     - 519.4
     - 520.2
     - 537.3
     - 54.3
     - 41.0

The insertion figure is the mean over each clock's registers. The targets are 570 ps for
clk_ln, 680 ps for the divided clocks and 90 ps of skew within and between the clocks at SS
and FF, inside the specification's 600 ps, 715 ps and 100 ps. The figures of the release
build, commit af521f1, are 519.2, 519.8 and 537.1 ps with 54.3 and 41.0 ps of skew, within
0.4 ps of the build above, and at FF 321.7, 332.6 and 344.1 ps with 40.0 and 36.8 ps.

As built, the clock step places the root and the trunks that feed it, and the tree builder
builds every level below the root. The clk_ln pin buffer at x 5.1, y 142.2 um and three
repeaters at x 50.7, 96.5 and 143.9 um, all BUFx12f SLVT, carry clk_ln 190 um along the channel
between lanes 3 and 4 to the root multiplexer at 186.8, 140.8 um. The scan_clk pin buffer and
two repeaters bring scan_clk 159 um down the spine. The root net, 15.6 um long, drives the four
matched delay stages, both divider flops and the two lockup latches of the chains that enter
them. The divider flops, their source buffers, the divided clocks' multiplexers and the
scan_clk delays stand in the rows 1.08 um above and below it. The matching delays (one buffer on
clk_ln and eight on clk_q) are inserted at the tree roots and placed some 23 um east of the
root. The 12 clock gates of the bank store stand at the median of their registers, with 43
copies for the registers beyond 50 um, 6,259 registers in all. The clock step places these
cells and the placer legalizes them, so they keep no fixed position. Below each root
multiplexer and each gate the tree builder builds the whole tree, its first levels across the
die included, from 966 SLVT buffers (BUFx4 to BUFx16f, no inverters).

.. list-table::
   :header-rows: 1
   :widths: 24 34 18 24

   * - Part
     - Cells
     - Placed by
     - Figures (release build)
   * - clk_ln pin buffer and trunk
     - clk_ln_input and clk_ln_trunk_1 to 3 (BUFx12f)
     - clock step
     - 190 um, 44 to 47 um a net
   * - scan_clk pin buffer and trunk
     - scan_clk_input (BUFx4), scan_clk_trunk_1 and 2 (BUFx12f)
     - clock step
     - 159 um
   * - root
     - clk_ln multiplexer, 4 delay stages, div_fr and div_q (SDFHx4), source buffers, clk_fr
       and clk_q multiplexers, scan_clk delays, 2 lockup latches
     - clock step, three rows
     - root net 15.6 um, 5 loads
   * - matching delays
     - clk_ln_match (1), clk_q_match (8), BUFx4
     - buffer insertion
     - x 212.6 to 213.3 um
   * - clock gates
     - 12 gates and 43 copies (ICGx1)
     - clock step, at register medians
     - 6,259 registers
   * - clk_ln tree
     - 60 buffers
     - tree builder
     - 8 levels, 542 sinks
   * - clk_fr tree
     - 450 buffers, and 366 in 55 gated branches
     - tree builder
     - 11 levels, 14,016 sinks
   * - clk_q tree
     - 90 buffers
     - tree builder
     - 5 levels, 1,661 registers
   * - forwarded clocks
     - 16 gates, 56 receive cells, 16 transmit cells, 3 delay cells of the ECO
     - clock step and ECO
     - transmit repeaters at x 264 to 538 um

The trunks below the root are therefore the tree builder's. The figures hold with margin over
two builds at a fixed thread count, which repeat the trees exactly.

Forwarded clocks
~~~~~~~~~~~~~~~~

The word ports are timed at the SerDes against copies of clk_ln that leave beside each lane's
pins (rx_clk_k and tx_clk_k, one for each lane and direction). A port delay against a
forwarded clock earns common-path credit only for the few stages that the forwarded clock
shares with the port registers (about 10 ps in sign-off's reports), so the 5% derates act on
nearly the whole insertion of both. The windows below take no credit at all, and each
forwarded clock is placed by its own hold window. The clock step builds them after the trees, one corner at a
time on nominal arrivals, since a generated clock's latency mixes the corners when both are
loaded.

A receive word is captured inside the lane, whose timing view asks for up to 120 ps (SS) and
92 ps (FF) of hold after the edge at the lane's clock pin. With no minimum input delay, rx_clk_k
must leave at least (1.05 (P + H) + 10) / 0.95 after the clk_ln pin, where P is the clock's
arrival at the lane's pin and H the lane's hold. rx_clk_k therefore leaves from lane k's clock
pin through delay cells until that bound is cleared by 20 ps at SS and FF, and the word's own
input buffer adds to the margin. Setup pays for it out of the 600 ps that the 400 ps input delay
leaves.

A transmit word leaves a retiming register in the strip at the east edge. The SerDes's 30 ps of
hold bounds tx_clk_k from above by (0.95 D - 40) / 1.05, where D is the earliest word at the
pin, and the 450 ps output delay bounds it from below by (1.05 R + 150 + 480 - 1000) / 0.95,
where R is the latest retiming register's clock and 150 ps covers its clock-to-output and port
path. tx_clk_k must therefore leave well ahead of the retiming registers' clock, so its trunk
taps clk_ln ahead of the root multiplexer, runs east along the clock channel with a repeater
every 90 um, and splits to the northern and southern lanes at the strip.

.. list-table:: Forwarded clocks at the clock step of commit 82e9009, nominal, ps
   :header-rows: 1

   * - Clock
     - Corner
     - Reference
     - Leaves the pin
     - Window or bound
   * - rx_clk_0 to 7
     - SS
     - lane pins 386 to 398
     - 616 to 629
     - 25 to 27 ps beyond the hold bound plus 20 ps
   * - rx_clk_0 to 7
     - FF
     - lane pins 237 to 254
     - 400 to 417
     - 5 to 7 ps beyond the hold bound plus 20 ps
   * - tx_clk_0 to 7
     - SS
     - bounds 237 to 262 and 576 to 698
     - 409 to 427
     - 148 ps to the setup bound at worst
   * - tx_clk_0 to 7
     - FF
     - bounds 17 to 52 and 341 to 418
     - 298 to 312
     - 32 ps to the hold bound at worst

The specification's limits first timed the words against the clk_ln pin. A run on the placed
layout (``make link_bank-transmit-floor``) gives the retiming registers the shortest clock the
die allows, a trunk of their own from the pin buffer with no balance against the rest of
clk_ln. Their clock arrives at 527 to 573 ps at SS, 602 ps with the derate, so the words would
miss the 520 ps that the output delay and uncertainty leave by at least 82 ps even with no
clock-to-output delay. No tree meets that reading, balanced or not, and the balanced trees of
the earlier layouts missed it by 440 to 468 ps.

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

The bound is 46 ns, which leaves 11 ns for stages added in closure. The deskew read takes 1 ns,
not the 2 ns of a read on the next clk_fr edge, because the receive pad makes the latest lane's
entry complete on an odd clk_ln edge and the read follows on the next even one. The transmit pad
is the complement of the receive pad, so the latency does not depend on the clk_ln phase of
arrival. Each read is due in the upstream word-time that starts 16 ns plus its bank latency
after the decoder releases it, which covers the slower of the two clk_q phases of release. A
read that is free of contention leaves in that word-time, since it reaches a head of its bank by
the edge at which the due time rule makes it a candidate, from the arriving frame, from the
staging FIFO or from the tag macro.

Power and area recovery
-----------------------

Release 1.2 lays out the top of release 1.1 again, with the same function, lanes, outline and
pins, and gives back cells that closure spent. Release 1.1's routed top holds 80,351 placed
cells and 12,111.2 um2 of cells, and draws 174.4 mW on the workload (an estimate on the
memories' typical-only views), of which 21.6 mW are the top's own cells and 24 mW the
memories. The groups below are those of section Sizes. Their paths were read on release 1.0's
flow after the clock step's trees and before its repairs (FF for hold, SS for setup, with the
constraints' derates unless the figure says nominal). The fixes were judged at the clock step
and then on routed layouts; the run record Power and area recovery gives the results.

Hold on the memories' write data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

*Cause.* The worst path runs from ``u_bank_store.u_group_0.slot_data_0[84]`` to
``u_data_0_0`` pin ``wd_in[84]``. The register's clock arrives at 348.5 ps (derated), its data
54 ps later (clk-to-Q 38.6 ps and one OAI22), and the memory's clock at 416.0 ps. With 10 ps of
uncertainty, 30.6 ps of common path given back and the view's 50 ps of hold, the data are
required at 445.4 ps, so the path misses by 42.6 ps and by 57.6 ps with the flow's 15 ps
margin, which four BUFx2 cover. 1,992 of the 2,048 write data pins miss before repair. The tree
builder balances the memories with all registers, but their writers sit on gated branches that
come out early: without derates the path's register is at 366.8 ps and the memory at
396.2 ps, 29 ps later. On release 1.1's routed layout the memories' mean is 10 ps after the
top's registers at FF (342.2 against 332.6 ps). The data path cannot be shorter, and the 50 ps
of hold is the view's.

*Fix.* The memories come off clk_fr while the trees are built. Afterwards they get a tree of
their own from the clk_fr root multiplexer, built by the tree builder, whose root takes delay
buffers until the memories' mean arrival at SS is 40 ps ahead of the mean of the registers
that write them. Hold repair may use the kit's delay cells HB1xp67 to HB4xp67. The flow's list
of cells to avoid took them out with the fractional-drive cells, whose stated reason is that
such cells crowd the pins; a delay cell has one input and takes the place of two to four
buffers, so the rule was tighter than its reason.

*Cost.* Write data and addresses lose the lead on setup: the worst write data path keeps
1,051.6 ps at SS. Reads gain it: ``rd_out`` to the capture registers keeps 1,602.9 ps, and
the read data's hold at the capture registers keeps the memory's clock-to-output of some
150 ps at FF. The common clock path of a write now ends at the multiplexer, 157 ps from the
pin at FF against 245 ps before, so the derates take back 9 ps of the lead. The memories'
clock pins count in the skew within clk_fr and become its earliest sinks, and crossings from
clk_q registers into the memories gain the lead as skew between the clocks. The lead is held
where both stay under the 90 ps target at SS and FF on the routed layout; 40 ps at SS is some
25 ps at FF. In shift mode the memory tree hangs on the same multiplexer, and the shift step
repairs what shift hold needs. The memory tree adds some 40 cells.

*Expected and found.* At the clock step on release 1.0's placement 1,607 write data pins
still missed before repair, by 29 ps at worst, so most need one delay cell. Routed, the lead is
34 ps at SS and 19 ps at FF on the release layout, and 1,825 hold cells end on write data
pins against 7,888.

Hold on scan-in paths
~~~~~~~~~~~~~~~~~~~~~

*Cause.* The worst path runs from ``u_group_0.slot_data_0[150]`` on the branch of gate
``u_gate_slot_0`` (349.8 ps) to ``u_group_0.cap_line[252]`` pin SI on a copy of
``u_gate_capture`` (418.3 ps): 37.7 ps of clk-to-Q against 4.2 ps of hold, 10 ps of uncertainty
and 30.6 ps of common path, a miss of 14.4 ps and of 29.4 ps with the margin. 2,076 bank store
scan inputs miss before repair. The chains are stitched at the first placement in rows across
each tree, so neighbours in a chain sit on the branches of different clock gates, whose
arrivals differ by up to 70 ps at FF. The flow leaves scan_en free in functional mode, so these
paths are repaired at the functional clocks; shift mode has the same trees below the
multiplexers, the same 10 ps of hold uncertainty and the same margin, so holding scan_en at 0
there would only move the buffers to the shift step.

*Fix.* Within each tree a chain passes the flops of one clock gate before those of the next,
the gates' groups north to south by their middle and each group in rows as before, so that a
shift path leaves a gate's branch only at a group's end. Delay cells serve the paths that still
miss.

*Cost.* The chains keep their lengths and lockup latches. A chain crosses a unit's area once
for each gate, on M2 and M3; the routed layouts had no overflow and no router violation. Setup
in shift mode has 10 ns. The scan shift check flushes the new chains on the routed netlist.

*Expected and found.* A few hundred cells at the groups' ends; routed, 682 hold cells end on
scan inputs against 3,388.

Memory clock energy
~~~~~~~~~~~~~~~~~~~

*Cause.* The memories' view charges 1.3355 pJ at the clock pin on every edge, enabled or not,
some 1.34 mW a memory on every clk_fr cycle, 21.4 mW for the 16 memories on the workload of
release 1.1. On that workload a data memory is enabled in 21.5% of its cycles, a ring memory in
47.9% and a tag memory in about 41%.

*Fix.* Each SRAM wrapper gates its macro's clock with the chip enable, through the wrapper of
the kit's clock gate (RTL patch ``release_1.2/01_memory_clock_gates.patch``). The macro then
sees an edge exactly where it sampled ce_in high before, so reads and writes are unchanged; in
an idle cycle rd_out keeps its value where the model made it unknown, and nothing reads it
then. The gate stands beside the memory's clock pin and is sized to ICGx5 SLVT: the RTL's
ICGx1 took 192 ps and a 389 ps edge at SS into the 26 fF clock pin.

*Cost.* The enable meets the gate's setup and hold as it meets the memory's own; 16 gates.

*Expected.* Some 14 mW less on the workload, as the view gives it (an estimate).

Electrical repair at placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

*Cause.* Timing-driven global placement keeps the buffers of its own repair: 11,900 cells,
1,102 um2 (+14%), of which 10,466 are BUFx3; repair after placement added 1,431 more, 13,359
at placement of the 13,890 in the group. Traced back to their drivers, they lie on long nets
with several loads: the lanes' outputs to the frame receiver (264 to 332 a lane), the port nets
(958), the decoder's write data to the four groups (8 or 9 a bit, some 4,300, where the length
alone needs 2 to 4, so the loads in four groups count), the response builder's placement
selects (15 to 21 each) and four select gates of the bank store (61 to 85 each). The replay
ring's 3,269 were not traced one by one. The placer's repair serves timing as well as the
320 ps slew limit.

*Fix, first.* None in the first layouts. Attempts 1 and 2 below changed only the placer's repair
and gave nothing back. A copy of the write data register for each group, and a floorplan that
brings the decoder nearer the groups, are left for a later release.

The cause read again, the fix and its cost below were added after the release run of commit
be9de6f; the plan's review did not see them.

*Cause, read again.* On the placement of attempt 13 (be9de6f's flow with signal wires at
20 ohm/um) the placer kept 12,676 repair buffers, and 10,404 of them stood on paths with
600 ps or more of setup slack at SS under ideal clocks: 5,133 in the bank store, 2,689 in the
replay ring, 1,446 in the scheduler. On the path from ``u_decoder.wr_data[0]`` to
``u_bank_store.u_group_3.slot_data_0[0]`` six of them (BUFx2, INVx1, BUFx3, BUFx2, BUFx2,
BUFx2) carry the bit 1,295 ps ahead of its required time, the first driving 0.06 fF of wire.
The placer buffers nets at its passes on rough placements, where loads and lengths differ from
the final ones, and keeps what it put in. The setup repair after the tree does the same: on
attempt 14 it put 4,464 buffers on paths that all kept 600 ps or more after it, to mend ten ends
on the transmit words and a scan input.

*Fix.* After global placement, after the setup repair behind the tree and after the setup
repair on the global routes, the repairs' buffers on paths with at least 600 ps of setup slack
at SS come out, and repair_design buffers only the nets that then break the slew or load
limits (``flow/link_bank/unbuffer.tcl``). Signal wires are estimated at what routed nets show
(attempt 12). The slew and load limits, the margins and the derates stay.

*Cost.* The paths that lose buffers are faster, so hold repair has more to do (functional hold
cells 3,160 against 2,406); setup repair after the tree adds the buffers back on the few paths
that need them. At the global routes repair_design finds nets that met their limits on the
placement estimate narrowly and buffers them again (2,480 buffers before the removal there,
7,586 after it, for 7,973 removed).

*Found.* Routed, on the layout of commit 349f098: 10,873 cells and 859.3 um2 of electrical repair, against 16,226 and 1,516.5 um2 on
be9de6f's.

The cause read a third time, the fix and its cost below were added after the layout of commit
349f098; the plan's review did not see them.

*Cause, read a third time.* On the placement of 349f098's flow, repair_design put 5,778
buffers back after the removal. 1,971 of them hung straight off a scan flop's output and 1,489
off an inverter's: the driver kept its near load, often the next flop's scan input, and the
buffer beside it drove a net of 90 to 120 um to the far loads. The flow barred every scan flop
(``SDF*``) from sizing, so that scan flops come only from the scan step, and repair_design
mends a net that breaks a limit by buffering rather than by sizing its driver. Without its
buffer, the SDFHx1 of ``u_bank_store.u_group_3.slot_data_1[113]`` drove its net at 376 ps at
SS against the 320 ps limit; an SDFHx2 drove it at 215 ps and an SDFHx3 at 171 ps.

*Fix.* From placement on, release 1.2 lets scan flops take the sizes SDFHx1 to SDFHx4, which
keep their pins and function (SDFL stays barred, and so do SLVT cells on the data paths behind
the tree). In the removal step, before repair_design, each net that breaks a slew or load limit
tries the larger sizes of its driver's own kind, smallest first, and keeps the first that
meets the net's limits; repair_design buffers the rest (``size_weak_drivers`` in
``flow/link_bank/unbuffer.tcl``). A buffer takes five sites; a flop one size larger one site
more, two sizes two, SDFHx4 six.

*Cost.* The clock pins of SDFHx1 to SDFHx3 load the trees alike (0.44 to 0.45 fF at SS);
SDFHx4 loads them with 0.58 fF, on 675 flops. A larger flop launches a little earlier, so hold
has less in hand on its paths. Sizing has no limit of its own beyond the net's slew and load.

*Found.* On the layout of commit cfdf609 the three removal steps sized 2,059, 1,574 and 1,606
drivers up, 2,933 of the top's 16,185 scan flops are larger than x1 (5 on 349f098's layout), and electrical repair fell to 9,041
cells (706.9 um2); functional hold cells fell to 2,620 and the setup repair after the tree to
1,019. The first build of this fix (commit 94f4f37) gave the stages behind the tree release
1.2's list of barred cells without the SLVT bar of the data paths, and setup and hold repair
put 1,271 SLVT cells more on data paths; commit cfdf609 restored the bar.

Shift-mode hold of the receive and transmit words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This group and the next were added after the release run of commit c493b8a, which missed both
goals; the plan's review did not see them.

*Cause.* shift.sdc holds every port to half the shift period from the reference register's
edge, the receive and transmit words too, with a minimum delay of 0. On the layout of c493b8a
the shift step then added 3,635 hold cells: 2,855 on the transmit words, which it held 70 ps
beyond the reference because flat timing reads that reference 55 ps later than the layout
does, and some 700 on the receive words into the lanes (before repair, 512 lane inputs
``u_lane_N/rx_data[N]`` missed shift-mode hold at FF, and one scan input). On the transmit
words the same cells stand in the functional path to the pin, so their setup to tx_clk_N fell
to +10.6 ps at sign-off.

*Fix.* While scan_mode is 1 every forwarded clock is held low (interface specification,
section Word interface timing), so the SerDes launches no receive word and samples no transmit
word, and neither has a hold to keep at its pins. The bench checks rx_clk_0 to rx_clk_7 and
tx_clk_0 to tx_clk_7 at every scan_clk edge in shift mode, and a fault with the forwarding
enable stuck high fails it. Release 1.2's shift mode reads
``constraints/link_bank/shift_words_release_1.2.sdc`` after shift.sdc, which gives the words
a minimum delay equal to the maximum, half the shift period; the sign-off configuration
states the same budget for them. No exception is added: the words keep their setup and hold
checks, and hold at the pins asks nothing. The rule of shift.sdc was tighter than its reason,
which is a SerDes that samples in shift mode, and the paths above show it.

*Cost.* None in functional mode. A SerDes that sampled or launched words in shift mode would
now see no bound on them; the interface specification states that it sees no clock then.

*Expected and found.* Some 3,500 fewer cells. On the flow's layout of commit be9de6f the shift
step adds 216 hold cells, and the transmit words keep about 100 ps of setup at SS.

Padding in hold repair
~~~~~~~~~~~~~~~~~~~~~~

*Cause.* On the layout with the new shift budgets, as first built without this fix, the route
stage's hold repair on the global routes found no end under the flow's 15 ps margin after its
first passes, yet added 2,035 buffers: by default the layout tool pads ends that meet the
margin narrowly, for coupling and variation that sign-off does not count, here 1,176 ends.
The route stage's functional hold cells rose to 2,472 there, against 1,425 on c493b8a's
layout, where the shift step's cells had already delayed many of those paths.

*Fix.* The clock and route stages of release 1.2 pad only the ends that miss the margin, as
the ECO stage already did (``HOLD_REPAIR_OPTIONS`` in ``tools/tools.mk``). The 15 ps margin
stays; so do the uncertainties and derates.

*Cost.* Ends that met the margin on global routes may lose a few ps on the detailed routes;
the ECO stage repairs those that then miss it, on extracted parasitics.

*Expected and found.* Some 2,000 fewer cells. On the flow's layout of be9de6f the route stage
adds 301 functional hold cells and the ECO stage 40.

Expected totals against the goals
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Goal
     - Release 1.1
     - Expected
     - Found, c493b8a
     - Found, be9de6f
     - Found, 349f098
     - Found, cfdf609
   * - placed cells, at most 64,000
     - 80,351
     - some 71,500
     - 74,269 (not met)
     - 69,441 (not met)
     - 66,284 (not met)
     - 63,262 (met)
   * - cell area, at most 11,000 um2
     - 12,111.2
     - some 11,400
     - 11,664.2 (not met)
     - 11,340.5 (not met)
     - 10,880.4 (met)
     - 10,751.3 (met)
   * - power on the workload, at most 172.5 mW
     - 174.4 (estimate)
     - some 160 (estimate)
     - 160.2 (estimate, met)
     - 159.14 (estimate, met)
     - 158.50 (estimate, met)
     - 158.37 (estimate, met)

The expected column was written before the first release layout. After attempt 16 the area
goal was met and the cell goal still open: the layout of 349f098 added 18,145 cells, of which
10,873 electrical repair on long nets, 3,355 hold cells and 1,365 setup repair on the transmit
words. Attempt 18, the layout of commit cfdf609, meets both: it adds 15,180 cells, of which
9,041 electrical repair, 2,620 hold cells and 1,019 setup repair. Attempts 12 to 15 and 17 ran
the flow from working copies at 8 threads, or were stopped, and were not signed off.

Attempts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Outcome
   * - 1
     - placer's repair kept out (global_placement -keep_resize_below_overflow 0)
     - 1,000 cells more at the clock step: the repair moves to setup repair after the tree
   * - 2
     - placer's repair kept only from its later pass (-keep_resize_below_overflow 0.25)
     - no gain: its area still grew 14.3%
   * - 3
     - tree skew bound 15 ps instead of 40
     - clk_fr skew 97.3 ps instead of 68.2 by the builder's own measure, a deeper tree and more
       write data pins missing hold
   * - 4
     - memory tree with a 40 ps lead, delay cells for hold
     - hold cells at the clock step 4,924 instead of 10,913
   * - 5
     - as 4, with chains by clock gate and the memories' clock gates
     - 72,966 placed cells, 11,563.2 um2, but the transmit words 39.7 ps short at SS
   * - 6
     - as 5, with the shift step's hold on the transmit words by buffers alone
     - the layout of commit c493b8a: 74,269 placed cells, 11,664.2 um2, of which 2,855
       shift-mode hold buffers on the transmit words
   * - 7
     - as 6, with the layout tool's repair of nets that switching neighbours disturb turned
       off (sign-off counts no crosstalk)
     - 72,693 placed cells; the placer's repair kept 13,920 buffers instead of 14,254, and the
       rest of the difference lies within the spread between placements (hold cells rose by
       439, shift hold fell by 1,495)
   * - 8
     - as 6, with a lower price of area for period in the placer's repair, and separately with
       slack beyond the target given back for area
     - the placer's repair still grew the area by 13.8% and 14.1% (13.9% before): its first
       pass repairs slew and load, which no price changes; stopped at the clock step
   * - 9
     - power recovery by sizing on the clock step's database (repair_timing -recover_power)
     - taken back by the tool: 4,293 cells resized for 0.1% of area, at a setup loss of 9.6 ps
   * - 10
     - as 6, with the shift budgets of the words (section Shift-mode hold of the receive and
       transmit words)
     - 71,658 placed cells; shift hold 60 cells, but functional hold on the global routes
       rose by 1,047 (padding, next row)
   * - 11
     - as 10, with hold repair padding only the ends that miss the margin (section Padding in
       hold repair)
     - the layout of release 1.2: 69,441 placed cells, added cell area 2,050.2 um2
   * - 12
     - as 11, with signal wires estimated at 20.0 ohm/um before global routing instead of the
       platform's 32.3 (that of the lower layers); the routed nets of 50 to 150 um on
       be9de6f's layout have 19.7 ohm/um and 0.1738 fF/um (M6 35%, M4 21%, M5 15%, M7 12%),
       their capacitance as estimated
     - 68,029 placed cells and some 11,055 um2 (the layout tool's figure): the placer's
       buffers fell from 15,687 to 13,432, but setup repair after the tree rose from 273 to
       2,491 cells, 1,592 of them on the transmit words between the lanes and the retiming
       registers; extracted setup +81.3 ps, hold +14.9 ps. Both goals still missed; not landed
   * - 13
     - as 12, with a scan enable tree: the placer's 774 buffers and inverters on scan_en
       (chains some 21 levels deep to 16,205 enable pins) give way to 128 BUFx12f, one for
       each part of at most 128 pins, the parts split in halves along the longer side
     - 68,036 placed cells and some 11,139 um2: the tree saved some 600 cells at placement,
       but functional hold cells rose from 2,408 to 2,908 and the route stage's electrical
       repair from 391 to 928, within the spread between placements; extracted setup
       +97.9 ps, hold +14.9 ps. Not landed
   * - 14
     - as 12, with the placer's repair buffers on paths with 600 ps or more of setup slack at
       SS taken out after global placement, and repair_design for the limits
     - 8,816 buffers out and 5,778 in at placement, movable area 10,129 um2 against 10,441;
       but the setup repair after the tree then removed 1,751 buffers and put in 4,464, all on
       paths that kept 600 ps, to mend ten ends: 67,970 placed cells, 11,072.1 um2. Not landed
   * - 15
     - as 14, with the same removal after the setup repair behind the tree
     - 9,227 buffers out and 5,770 in at the clock step: 66,646 placed cells, 10,899.4 um2,
       extracted setup +100.0 ps, hold +11.5 ps (the layout tool's final report)
   * - 16
     - as 15, with the same removal after the setup repair on the global routes (estimates from
       the global routes)
     - the layout of commit 349f098: 66,284 placed cells, 10,880.4 um2; the cell goal still
       missed
   * - 17
     - as 16, with weak drivers sized up before repair_design buffers their nets, scan flops
       free to take the sizes SDFHx1 to SDFHx4 (section Electrical repair at placement, cause
       read a third time); commit 94f4f37
     - 63,294 placed cells, 10,744.6 um2, extracted setup +99.4 ps and hold +15.0 ps in the
       final stage's report; but the stages behind the tree lost the SLVT bar of the data
       paths (SLVT 4.2% of the top's own cells against 2.1%), and the release run begun on it
       was stopped
   * - 18
     - as 17, with the SLVT bar behind the tree restored
     - the layout of commit cfdf609: 63,262 placed cells, 10,751.3 um2, extracted setup
       +107.7 ps and hold +14.9 ps in the final stage's report; both goals met
