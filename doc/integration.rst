Integration manual
==================

The link and bank-emulation block, ``link_bank``, is delivered as a hard block in ASAP7. It
takes eight 64-bit receive lanes on its west edge and drives eight 64-bit transmit lanes on
its east edge, all at the 1.0 GHz lane clock clk_ln, and holds 16 SRAM macros and eight
copies of the hardened ``lane`` partition. Its protocol and ports are given in the interface
specification. This manual gives what the chip needs to place, supply, clock, reset and test
the block.

Unless a table names another run, the figures come from the top sign-off of the layout of
commit f6d9ec4 (SIGNOFF PASS, 29 checks) and from the lane sign-off of the layout of commit
6f9cac4 (SIGNOFF PASS, 26 checks), which is the lane that this top contains. Commit 58eeeec adds the
forwarded clocks rx_clk_0 to rx_clk_7 and tx_clk_0 to tx_clk_7, which that layout does not
have. They are given here as the RTL and the constraints define them, and their figures come
with the release run.

Outline and pins
----------------

The block is a rectangle of 561.6 x 280.8 um (157,697 um2) with its origin at the south-west
corner. Its core is inset by 2.16 um on every side (557.28 x 276.48 um), so no cell stands
within 2.16 um of the edge. Signal pins lie on the edges, on M4 to the west and east and on
M5 to the north. The south edge has no pin.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 32 30

   * - Ports
     - Edge
     - Layer
     - Position (um)
     - Note
   * - ``clk_ln``
     - west
     - M4
     - y 142.524
     - in the channel between lanes 3 and 4
   * - ``rx_data_0`` to ``rx_data_7``
     - west
     - M4
     - opposite lane N (table below)
     - 64 pins each
   * - ``rx_clk_0`` to ``rx_clk_7``
     - west
     - M4
     - middle of the pins of ``rx_data_N``
     - from commit 58eeeec
   * - ``tx_data_0`` to ``tx_data_7``
     - east
     - M4
     - eight bands over the height, lane 0 northmost
     - 64 pins each
   * - ``tx_clk_0`` to ``tx_clk_7``
     - east
     - M4
     - middle of the pins of ``tx_data_N``
     - from commit 58eeeec
   * - ``scan_in[7:0]``, ``scan_clk``, ``scan_mode``, ``rst_ln_n``, ``rst_fr_n``, ``rst_q_n``
     - north
     - M5
     - x 164.556 to 172.572
     -
   * - ``scan_en``
     - north
     - M5
     - x 231.372
     -
   * - ``scan_out[7:0]``
     - north
     - M5
     - x 348.108 to 348.444
     -
   * - ``VDD``, ``VSS``
     - whole area
     - M9
     - 28 straps each (`Supplies`_)
     -

An M4 pin is 0.084 x 0.024 um and an M5 pin 0.024 x 0.084 um, both at the die edge. The
layout of commit f6d9ec4 has 1,047 signal pins, and the forwarded clocks bring the count to
1,063.

.. list-table::
   :header-rows: 1

   * - Lane N
     - ``rx_data_N``, y (um)
     - ``tx_data_N``, y (um)
   * - 0
     - 254.028 to 267.372
     - 247.740 to 261.420
   * - 1
     - 219.468 to 232.812
     - 213.132 to 226.956
   * - 2
     - 184.908 to 198.252
     - 178.620 to 192.396
   * - 3
     - 150.348 to 163.692
     - 144.060 to 157.836
   * - 4
     - 115.788 to 129.132
     - 109.500 to 123.276
   * - 5
     - 81.228 to 94.572
     - 74.940 to 88.716
   * - 6
     - 46.668 to 60.012
     - 40.380 to 54.156
   * - 7
     - 12.108 to 25.452
     - 6.156 to 19.596

Layers and keep-outs
--------------------

Signals of the block use M1 to M7. The router works on M2 to M7, and M1 carries only the
cells' own pins and the rails. M8 and M9 carry the supply mesh and nothing else, so the
chip must treat M1 to M7 over the whole outline as taken. No keep-out is defined outside the
outline.

Inside the block, the memories keep 2 um free on their sides without pins, the channels
between the lanes are closed to cells, and the channel between lanes 3 and 4 holds only the
buffers of the clk_ln trunk. A 3 um strip west of the lane column holds the input buffers of
the receive words. None of these reach the outline.

Hardened lane and memories
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``lane`` partition is a block of 159.354 x 28.62 um, placed eight times in R0 in a column
at the west edge on a 34.56 um pitch, which leaves channels of 5.94 um. Its signal pins are
on M4, the receive words on its west edge and every other port on its east edge. Its supply
pins are M5 straps of 0.12 um on a 5.4 um pitch, crossed by the top's M6 straps, and it
blocks M1 to M5 over its whole area. The top routes over the lanes on M6 and M7.

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower-left corner (um)
     - Orientation
   * - ``u_lane_0``
     - 5.184, 246.240
     - R0
   * - ``u_lane_1``
     - 5.184, 211.680
     - R0
   * - ``u_lane_2``
     - 5.184, 177.120
     - R0
   * - ``u_lane_3``
     - 5.184, 142.560
     - R0
   * - ``u_lane_4``
     - 5.184, 108.000
     - R0
   * - ``u_lane_5``
     - 5.184, 73.440
     - R0
   * - ``u_lane_6``
     - 5.184, 38.880
     - R0
   * - ``u_lane_7``
     - 5.184, 4.320
     - R0

The 16 memories stand in a north and a south row, in pairs that face each other across
12 um channels. The kit has no layout for them, so the block's GDS holds each as an empty
cell of the macro's name (fakeram7_256x256, fakeram7_128x64), and the chip's GDS must
supply their layout at these places.

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Lower-left corners (um)
     - Orientation
   * - ``u_replay.u_ring_0``, ``u_ring_1``
     - fakeram7_256x256
     - 214.339, 194.640 and 259.589, 194.640
     - MY, R0
   * - ``u_replay.u_ring_2``, ``u_ring_3``
     - fakeram7_256x256
     - 214.339, 2.184 and 259.589, 2.184
     - R180, MX
   * - ``u_bank_store.u_data_0_0``, ``u_data_0_1``
     - fakeram7_256x256
     - 342.639, 194.640 and 387.889, 194.640
     - MY, R0
   * - ``u_bank_store.u_data_1_0``, ``u_data_1_1``
     - fakeram7_256x256
     - 470.940, 194.640 and 516.190, 194.640
     - MY, R0
   * - ``u_bank_store.u_data_2_0``, ``u_data_2_1``
     - fakeram7_256x256
     - 342.639, 2.184 and 387.889, 2.184
     - R180, MX
   * - ``u_bank_store.u_data_3_0``, ``u_data_3_1``
     - fakeram7_256x256
     - 470.940, 2.184 and 516.190, 2.184
     - R180, MX
   * - ``u_scheduler.u_tag_0``, ``u_tag_1``
     - fakeram7_128x64
     - 350.904, 156.720 and 479.205, 156.720
     - R0
   * - ``u_scheduler.u_tag_2``, ``u_tag_3``
     - fakeram7_128x64
     - 350.904, 102.504 and 479.205, 102.504
     - MX

Each instance name ends in ``.u_macro`` in the netlist.

Supplies
--------

The block has one supply domain, VDD and VSS, at the kit's nominal 0.7 V. Its grid runs
rails on M1 and M2 under every row, straps on M5, M6 and M7, and a mesh of M8 and M9 over the
whole outline. The M9 straps are the block's supply pins, and the chip's grid connects to
them. The static IR-drop figures below were computed with an ideal supply on each of the 28
M9 straps of each net, so every strap must be connected.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width, spacing, pitch (um)
     - VSS centres (um)
     - VDD centres (um)
     - Extent (um)
   * - M8
     - horizontal, 14 straps a net
     - 1.6, 1.0, 20.0
     - y = 6.16 + 20k
     - y = 8.76 + 20k
     - x 3.888 to 555.904
   * - M9 (pins)
     - vertical, 28 straps a net
     - 1.6, 1.0, 20.0
     - x = 6.16 + 20k
     - x = 8.76 + 20k
     - y 2.151 to 278.649
   * - M7
     - vertical
     - 0.544, 0.128, 10.8
     -
     -
     - core
   * - M6
     - horizontal
     - 0.288, 0.096, 5.4
     -
     -
     - core, over the lanes
   * - M5
     - vertical
     - 0.12, 0.072, 5.4
     -
     -
     - core

The block's 3% budget of static IR drop is split into 1% inside a lane and 2% on the top's
grid, since the two drops add. The top's figure rests on the memories' power as their views
and the limits give it, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Worst place
     - Run
   * - lane
     - 1%
     - 0.208% (1.45 mV)
     - 0.202% (1.42 mV)
     - clk_ln tree buffers
     - lane sign-off, 6f9cac4, at 7.905 mW
   * - top
     - 2%
     - 0.694% (4.85 mV)
     - 0.691% (4.84 mV)
     - tag memories ``u_tag_3``, ``u_tag_1``
     - top sign-off, f6d9ec4 (estimate)
   * - whole block
     - 3%
     - 0.90%
     - 0.89%
     -
     - sum of the two

Clocks
------

clk_ln enters at the middle of the west edge. Its pin buffer drives a trunk of repeaters
along the channel between lanes 3 and 4 to the clock root in the spine, at about x 189, y
140 um. At the root, a multiplexer selects clk_ln or scan_clk, and a divider makes clk_fr
(clk_ln divided by two) and clk_q (by four) with their rising edges on clk_ln rising edges.
The clk_ln side carries a delay matched to the divider, so the three trees start level, and
they are balanced to one mean insertion. A block reset sets the divider's phase (interface
specification, section Clocks and time base).

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup and hold uncertainty
   * - clk_ln
     - port ``clk_ln``, driven like a BUFx8_ASAP7_75t_R
     - 1 ns
     - 30 ps, 10 ps
   * - clk_fr
     - divider, generated on the buffer behind it
     - 2 ns
     - 60 ps, 10 ps
   * - clk_q
     - divider, generated on the buffer behind it
     - 4 ns
     - 120 ps, 10 ps
   * - rx_clk_N, tx_clk_N
     - clk_ln tree at the root, one gated copy each, generated on the output pin
     - 1 ns
     - 30 ps, 10 ps
   * - scan_clk
     - port ``scan_clk``, north edge, driven like a BUFx8_ASAP7_75t_R
     - 10 ns
     - 100 ps, 10 ps

The table gives the trees' figures by the flat clock check on the layout of commit f6d9ec4,
which takes every register of the top and the lanes with nominal delays from the clk_ln pin.
Clock-pin slew at TT is 47.5 ps against 60 ps in the top sign-off of that layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - insertion, clk_ln
     - 591.8 ps
     - 367.4 ps
     - 600 ps
   * - insertion, clk_fr and clk_q
     - 565.9 ps, 565.5 ps
     - 360.4 ps, 368.4 ps
     - 715 ps
   * - skew within clk_ln, clk_fr, clk_q
     - 33.2, 57.8, 13.0 ps
     - 27.5, 56.3, 9.0 ps
     - 100 ps
   * - skew between clocks, worst pair
     - 53.6 ps (clk_ln to clk_fr)
     - 34.4 ps
     - 100 ps

Forwarded clocks
~~~~~~~~~~~~~~~~

Each lane has a receive clock ``rx_clk_N`` beside its receive pins and a transmit clock
``tx_clk_N`` beside its transmit pins. Both are copies of clk_ln, taken from the clk_ln tree
behind the root multiplexer and the matched delay, each through an AND gate (AND2x4) whose
other input is the inverse of scan_mode. The SerDes of lane N launches ``rx_data_N`` on
``rx_clk_N`` and samples ``tx_data_N`` on ``tx_clk_N``, and the block times its word ports
against the edge at those pins. The SerDes must meet the following at the block's pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - Requirement on the SerDes
   * - ``rx_data_N``
     - rising edge of ``rx_clk_N`` at its pin
     - each word changes no earlier than 0 ps and is stable no later than 400 ps after the
       edge
   * - ``tx_data_N``
     - rising edge of ``tx_clk_N`` at its pin
     - each word is sampled with at most 450 ps of setup before the edge and at most 30 ps
       of hold after it

Delay and skew of the forwarded clocks, and the word slacks against them, have not been
measured, since no layout with these pins exists yet.

Clocks in shift mode
~~~~~~~~~~~~~~~~~~~~

With scan_mode high, the three root multiplexers pass scan_clk to every tree, clk_ln is
ignored and every forwarded clock is held low. The scan_clk inputs of the clk_fr and clk_q
multiplexers pass a delay matched to the divider, so the trees start level in this mode as
well. At SS the mean arrival of scan_clk is 618 ps and the divider flops are clocked at
141 ps, which gives 477 ps of skew against a limit of 500 ps (top sign-off, f6d9ec4).

Resets
------

The three reset inputs are active low and synchronous to clk_ln. Each is registered twice and
then drives the domain resets: ``rst_ln_n`` all three domains, ``rst_fr_n`` the clk_fr and
clk_q domains, and ``rst_q_n`` the clk_q domain. A domain reset stays asserted for two further
cycles of its own clock after the last cycle in which it sees the request, so a one-cycle
pulse on an input resets each of its domains for three cycles of that domain's clock. The
exact edges are given in the interface specification, section Resets.

At power-up, clk_ln must run while ``rst_ln_n`` is low for at least one cycle. The other two
inputs need not be asserted. On release the domains come out in the order clk_ln (5 ns after
the last low sample), clk_fr (8 or 9 ns) and clk_q (14 to 17 ns), and frames are refused
until the clk_q domain is out of reset. After a block reset or a clk_fr domain reset the host
trains the block again, and alignment and training take up to about 5.5 us.

.. list-table::
   :header-rows: 1

   * - Input alone
     - Domains held, after a one-cycle pulse
     - Effect
   * - ``rst_ln_n``
     - clk_ln 3 ns, clk_fr 6 ns, clk_q 12 ns
     - Everything is reset, including block alignment, the divider phase and frame_time.
       Only the data SRAMs keep their contents. Every lane must be aligned again.
   * - ``rst_fr_n``
     - clk_fr 6 ns, clk_q 12 ns
     - The frame layer, scheduler, bank store, response builder, replay ring, sequence
       numbers and credits are reset. Block alignment, the divider and frame_time are kept.
       The upstream lanes carry all ones through the reset, then the block trains again.
   * - ``rst_q_n``
     - clk_q 12 ns
     - The scheduler alone is reset and reads not yet issued are discarded. The block stays
       trained and refuses frames with ds_nak set until the domain is released.

The reset inputs are timed with 0 to 500 ps of input delay against clk_ln in functional mode
and 0 to 5 ns against scan_clk in shift mode. The four-state reset check passes on the RTL
(every output known from 16 clk_ln cycles after each release), as do the bench's two
``resets`` runs in the top sign-off of commit f6d9ec4.

Port budgets
------------

The table gives the port constraints as the top sign-off of commit f6d9ec4 timed them. In
that run every functional port budget counts from the mean clk_ln arrival at the registers,
and the word ports were not yet timed against forwarded clocks (`Forwarded clocks`_). Inputs
are driven like a BUFx4_ASAP7_75t_R and every output has a load of 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 10 22 46

   * - Ports
     - Mode
     - Budget
     - Worst slack in that run
   * - ``rx_data_*``
     - func
     - input 0 to 400 ps
     - hold +7.1 ps at FF (``rx_data_6[13]`` into lane 6), the block's worst hold
   * - ``tx_data_*``
     - func
     - output 0 to 450 ps
     - setup +170.6 ps at SS, hold +49.3 ps at FF
   * - ``rst_*``
     - func
     - input 0 to 500 ps
     - within the block's worst, setup +105.4 ps and hold +7.1 ps
   * - ``scan_in*``, ``scan_en``
     - func
     - input 0 to 300 ps
     - setup +105.4 ps at SS (``scan_in[7]`` into lane 7), the block's worst setup
   * - ``scan_out*``
     - func
     - output 0 to 300 ps
     - within the block's worst
   * - every port
     - shift
     - 0 to 5 ns against scan_clk
     - setup +2,396.7 ps (``scan_en``), output setup +4,548 ps, hold +7.2 ps at FF

The chip must hold ``scan_mode`` and ``scan_en`` at 0 in functional operation, since the
functional timing takes them as constants.

Scan
----

The block has eight scan chains of mux-D flops, shifted on scan_clk. Chain k enters at
``scan_in[k]``, runs through the one chain of lane k, then through a share of the top's flops
tree by tree, and leaves at ``scan_out[k]``. Where a chain passes from one clock tree into
another, a lockup latch, open while the earlier tree's clock is low, keeps the skew between
the trees out of the shift hold time. The kit's scan flop has an inverted output only, so a
chain can invert, and the patterns must follow the polarity of the netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - chains
     - 8
   * - flops a chain
     - 5,648 (3,626 in the lane, 2,022 in the top)
   * - flops in all
     - 45,184
   * - lockup latches
     - 14 in the top's routed netlist, 1 in each lane
   * - shift clock
     - scan_clk, 10 ns

.. list-table::
   :header-rows: 1

   * - Operation
     - ``scan_mode``
     - ``scan_en``
     - Clock of every flop
   * - functional
     - 0
     - 0
     - clk_ln, clk_fr, clk_q
   * - shift
     - 1
     - 1
     - scan_clk
   * - capture
     - 1
     - 0
     - scan_clk

``scan_en`` also opens every clock gate. The scan-shift check passes on the routed netlists
of the layout of commit f6d9ec4, with every chain returning its input after 5,648 cycles. No
test patterns or fault coverage have been produced.

Power
-----

The top sign-off of commit f6d9ec4 computed power on the bench's workload run (10,844.5 ns of
traffic in functional mode, clk_ln at 1 ns, corner TT, without glitch power). Each lane counts
with its own run, and the memories with what their typical-only views and the limits give
(5.0 mW per fakeram7_256x256 and 1.5 mW per fakeram7_128x64), so the total is an estimate.

.. list-table::
   :header-rows: 1

   * - Part
     - mW
   * - clock network
     - 4.4
   * - sequential
     - 6.9
   * - combinational
     - 9.7
   * - macros (eight lanes, 16 memories)
     - 153.5
   * - total (estimate)
     - 174.5
   * - one lane alone, lane sign-off of commit 6f9cac4
     - 7.9

Open items and known limits
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - Figure
     - State
   * - transmit words against the clk_ln edge at its pin
     - -439.7 ps at SS on 512 of 512 pins (commit f6d9ec4)
     - Open in the sign-off pending list. The forwarded clocks of commit 58eeeec change the
       reference to ``tx_clk_N``, and the release run judges them.
   * - forwarded clocks
     - none yet
     - Pin places, insertion, skew and word slacks come with the first layout that has them.
   * - clk_ln insertion at SS
     - 591.8 ps against 600 ps
     - Met with 8.2 ps. The tree builder's result moved by up to 80 ps between builds with
       the same settings.
   * - hold margin
     - +7.1 ps at FF in sign-off, +4 ps in flat timing (shift, FF)
     - Met on commit f6d9ec4, with little margin.
   * - shift-mode clock skew
     - 477 ps against 500 ps at SS
     - Met.
   * - top's own cells
     - 48,208 against 38,000 planned and 57,000 allowed
     - Met by the size check (implementation plan, section Levels and units).
   * - memory views
     - typical only, delays derated by 10% either way
     - Timing through the memories, power and IR drop are estimates.
   * - DRC
     - 331 of 1,653 windows, 207,104 markers in 14 rules that stock blocks break
     - The markers are not judged. The memories are black boxes.
   * - LVS
     - no deck in the kit
     - Metal and vias were traced to the cells' pins, the lanes to their pins only, and no
       device was extracted.
   * - antenna
     - no rules in the kit
     - Not checked.
   * - equivalence with the RTL
     - 11 of 54,149 compare points
     - These rest on 20,000 random cycles instead of a proof. Scan outputs are not
       compared, and scan_en and scan_mode are held at 0.
   * - parasitics
     - 326.9 pF of wire at SS and at FF
     - One set of RC rules serves the slow and the fast corner.

Hand-off views
--------------

``make handoff`` builds the views of each level from its final database into
``build/handoff/lane/`` and ``build/handoff/link_bank/``. The chip needs the top's views.
The lane's are for analysis of the top with the lanes flat. The commit column is filled from
the release run.

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Format
     - Corner or mode
     - Commit
   * - layout, with the lanes merged and the memories as empty cells
     - link_bank
     - GDS
     -
     -
   * - layout
     - lane
     - GDS
     -
     -
   * - abstract for the chip
     - link_bank
     - LEF
     -
     -
   * - abstract as the top uses it
     - lane
     - LEF
     -
     -
   * - timing model
     - link_bank
     - Liberty
     - SS, TT, FF
     -
   * - timing model
     - lane
     - Liberty
     - SS, TT, FF
     -
   * - routed netlist
     - link_bank
     - Verilog
     -
     -
   * - routed netlist
     - lane
     - Verilog
     -
     -
   * - parasitics
     - link_bank
     - SPEF
     - SS, TT, FF
     -
   * - parasitics
     - lane
     - SPEF
     - SS, TT, FF
     -
   * - constraints
     - link_bank
     - SDC
     - func, shift
     -
   * - constraints
     - lane
     - SDC
     - func, shift
     -

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Use in sign-off
   * - SS
     - slow
     - setup, slew and capacitance
   * - TT
     - typical
     - power and clock-pin slew
   * - FF
     - fast
     - hold
