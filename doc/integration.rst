Integration manual
==================

The link and bank-emulation block, ``link_bank``, is delivered as a hard block in ASAP7. It
takes eight 64-bit receive lanes on its west edge and drives eight 64-bit transmit lanes on
its east edge, all at the 1.0 GHz lane clock clk_ln, of which it forwards a copy beside each
lane's pins in each direction. It holds 16 SRAM macros and eight copies of the hardened
``lane`` partition. Its protocol and ports are given in the interface specification. This
manual gives what the chip needs to place, supply, clock, reset and test the block.

Release 1.1 adds upstream fault injection, register 8'h12 of the configuration packets
(interface specification, sections Configuration registers and Upstream fault injection). It
was made as an ECO on the routed top of release 1.0: 46 cells added beside the decoder and
the response builder, no cell moved, removed or resized, 114 nets rerouted, and the outline,
pins, pin order, placement, clock tree and supply mesh unchanged (run record ECO: upstream
fault injection). Everything this manual gives for placing, supplying, clocking and resetting
the block therefore holds for release 1.1 as for release 1.0, and the lane is that of release
1.0. The figures of release 1.1 that differ are listed in `Release 1.1`_. The hand-off views
(``make handoff``) are those of release 1.2 (`Release 1.2`_), built at commit 8718803.

Unless a table names another run, the figures come from the build of commit 5c83183 from a
clean checkout. Release 1.0 is the clean-checkout build of commit af521f1, which differs from
it only by the ECO's repair of the forwarding gates' enable: its sign-off under the release
bars gives SIGNOFF PASS at the lane (27 checks) and at the top (31 checks, setup +96.6 ps,
hold +10.2 ps), and every own check passes (run record Release 1.0). Its port slacks equal
those below within 3 ps.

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
     - among the pins of ``rx_data_N`` (table below)
     - forwarded receive clocks
   * - ``tx_data_0`` to ``tx_data_7``
     - east
     - M4
     - eight bands of 34.56 um over the height, lane 0 northmost
     - 64 pins each
   * - ``tx_clk_0`` to ``tx_clk_7``
     - east
     - M4
     - middle of lane N's band, at the north end of the pins of ``tx_data_N`` (table below)
     - forwarded transmit clocks
   * - ``scan_in[7:0]``, ``scan_clk``, ``scan_mode``, ``rst_ln_n``, ``rst_fr_n``, ``rst_q_n``
     - north
     - M5
     - x 164.556 to 184.476
     -
   * - ``scan_en``
     - north
     - M5
     - x 231.804
     -
   * - ``scan_out[7:0]``
     - north
     - M5
     - x 349.692 to 350.028
     -
   * - ``VDD``, ``VSS``
     - whole area
     - M9
     - 28 straps each (`Supplies`_)
     -

An M4 pin is 0.084 x 0.024 um and an M5 pin 0.024 x 0.084 um, both at the die edge. The
block has 1,063 signal pins. Positions are pin centres.

.. list-table::
   :header-rows: 1

   * - Lane N
     - ``rx_data_N``, y (um)
     - ``rx_clk_N``, y (um)
     - ``tx_data_N``, y (um)
     - ``tx_clk_N``, y (um)
   * - 0
     - 254.028 to 267.372
     - 260.076
     - 247.740 to 261.420
     - 260.892
   * - 1
     - 219.468 to 232.812
     - 225.996
     - 213.180 to 226.956
     - 226.332
   * - 2
     - 184.908 to 198.252
     - 191.388
     - 178.620 to 192.396
     - 191.772
   * - 3
     - 150.348 to 163.692
     - 156.588
     - 144.060 to 157.836
     - 158.124
   * - 4
     - 115.788 to 129.132
     - 121.932
     - 109.500 to 123.276
     - 122.748
   * - 5
     - 81.228 to 94.572
     - 88.092
     - 74.940 to 88.716
     - 89.052
   * - 6
     - 46.668 to 60.012
     - 53.100
     - 40.380 to 54.156
     - 54.492
   * - 7
     - 12.108 to 25.452
     - 19.068
     - 6.156 to 19.596
     - 19.932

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
     - 0.206% (1.44 mV)
     - 0.201% (1.40 mV)
     - clk_ln tree buffers
     - lane sign-off, release run, at 7.831 mW
   * - top
     - 2%
     - 0.899% (6.29 mV)
     - 0.686% (4.80 mV)
     - clk_ln leaf buffer at the north-east corner, tag memory ``u_tag_1``
     - top sign-off, release run (estimate)
   * - whole block
     - 3%
     - 1.10%
     - 0.89%
     -
     - sum of the two

Clocks
------

clk_ln enters at the middle of the west edge. Its pin buffer drives a trunk of repeaters
along the channel between lanes 3 and 4 to the clock root in the spine, at about x 189, y
140 um. At the root, a multiplexer selects clk_ln or scan_clk, and a divider makes clk_fr
(clk_ln divided by two) and clk_q (by four) with their rising edges on clk_ln rising edges.
The clk_ln side carries a delay matched to the divider, so the three trees start level.
clk_ln is balanced to clk_fr at the lanes' clock pins and clk_q to clk_fr over all its
registers. A block reset sets the divider's phase (interface specification, section Clocks
and time base).

The clock step places the clk_ln pin buffer and its three trunk repeaters (BUFx12f SLVT,
190 um to the root), the scan_clk pin buffer and its two repeaters, the root with its
multiplexers, delay stages and divider flops in three rows, and the 12 clock gates of the bank
store with 43 copies at the medians of their registers. The tree builder builds every level
below the three root multiplexers and the gates, 966 SLVT buffers in all, from 8 levels for
clk_ln to 11 for clk_fr. The implementation plan, section Clock trees, gives the parts with
their places. The figures below hold over two builds within 0.4 ps.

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
     - clk_ln, one gated copy each (`Forwarded clocks`_), generated on the output pin
     - 1 ns
     - 30 ps, 10 ps
   * - scan_clk
     - port ``scan_clk``, north edge, driven like a BUFx8_ASAP7_75t_R
     - 10 ns
     - 100 ps, 10 ps

The table gives the trees' figures by the flat clock check, which takes every register of the
top and the lanes with nominal delays from the clk_ln pin. The check did not run in the
release run, so the figures come from the routed netlists of the layout of commit 82e9009,
which has the same clock trees. The flow's own clock report gives every clock's mean
insertion at SS and FF within 0.2 ps between the two. The top sign-off of the release run,
which takes each lane by its timing view, gives mean arrivals of 502.5 ps (clk_ln), 522.1 ps
(clk_fr) and 536.9 ps (clk_q) at SS and 325.2, 337.9 and 344.4 ps at FF, and a clock-pin
slew of 45.0 ps at TT against 60 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - insertion, clk_ln
     - 519.4 ps
     - 321.8 ps
     - 600 ps
   * - insertion, clk_fr and clk_q
     - 520.2 ps, 537.3 ps
     - 332.8 ps, 344.1 ps
     - 715 ps
   * - skew within clk_ln, clk_fr, clk_q
     - 33.8, 54.3, 9.0 ps
     - 40.1, 35.2, 8.6 ps
     - 100 ps
   * - skew between clocks, worst pair
     - 41.0 ps (clk_ln to clk_q)
     - 36.8 ps (clk_ln to clk_q)
     - 100 ps

Forwarded clocks
~~~~~~~~~~~~~~~~

Each lane has a receive clock ``rx_clk_N`` among its receive pins and a transmit clock
``tx_clk_N`` beside its transmit pins. Both are copies of clk_ln, each through an AND gate
(AND2x4) whose other input is the inverse of scan_mode, and each leaves through a port
buffer at the edge. The SerDes of lane N launches ``rx_data_N`` on ``rx_clk_N`` and samples
``tx_data_N`` on ``tx_clk_N``, and the block times its word ports against the edge at those
pins, so no budget depends on the insertion delay at the clk_ln pin.

``rx_clk_N`` is taken from the clk_ln net at lane N's clock pin. Its gate stands at the
lane's east edge and is followed by five delay cells and a driver, and the net runs over the
lane to the port buffer at the west edge. The delay makes the clock leave late enough that a
word launched on its edge with no minimum input delay still meets the hold time of the lane's
receive registers, which is up to 120 ps (SS) and 92 ps (FF) after the edge at the lane's
clock pin.

``tx_clk_N`` is taken from clk_ln ahead of the root multiplexer, so it leaves ahead of the
clock of the retiming registers that launch the words. Its trunk runs from a tap beside the
root through three delay cells and five repeaters east between the macro rows, and splits at
the east strip into a branch for lanes 0 to 3 and one for lanes 4 to 7. The three delay cells
were added on the routed database to centre the clocks between the setup and hold bounds of
the words.

The table gives the delay of each forwarded clock's rising edge from the clk_ln pin to its
own pin in the top sign-off, as the middle of its early and late arrival.

.. list-table:: Forwarded clocks, delay from the clk_ln pin, ps
   :header-rows: 1

   * - Lane N
     - ``rx_clk_N``, SS
     - ``rx_clk_N``, FF
     - ``tx_clk_N``, SS
     - ``tx_clk_N``, FF
   * - 0
     - 541.7
     - 335.0
     - 388.1
     - 257.5
   * - 1
     - 544.5
     - 336.5
     - 376.8
     - 247.2
   * - 2
     - 533.6
     - 326.8
     - 370.3
     - 242.8
   * - 3
     - 533.7
     - 326.7
     - 371.4
     - 243.8
   * - 4
     - 536.8
     - 331.0
     - 372.5
     - 245.0
   * - 5
     - 535.2
     - 330.8
     - 370.5
     - 243.4
   * - 6
     - 538.3
     - 339.2
     - 376.9
     - 247.8
   * - 7
     - 542.7
     - 342.6
     - 386.0
     - 255.9

The SerDes must meet the following at the block's pins, including its own distribution of
``rx_clk_N`` and ``tx_clk_N`` from the pins. The forwarded clocks are held low in shift mode.
In release 1.2 the transmit words are not timed for a sampler in shift mode, and the receive
words are taken to be still while shifting: a SerDes must neither sample ``tx_data_N`` nor
change ``rx_data_N`` while scan_mode is high, which it does not when it works on the forwarded
clocks alone.

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - Requirement on the SerDes
   * - ``rx_data_N``
     - rising edge of ``rx_clk_N`` at its pin
     - each word is launched on an edge, changes no earlier than 0 ps after it and is stable
       no later than 400 ps after it, until the next edge
   * - ``tx_data_N``
     - rising edge of ``tx_clk_N`` at its pin
     - each word is sampled on an edge with at most 450 ps of setup before it and at most
       30 ps of hold after it

The phase of the forwarded clocks to the clk_ln pin is fixed by the layout and differs
between the corners, so the SerDes moves the words between them and its own clock through an
elastic buffer (interface specification, section Word interface timing).

Clocks in shift mode
~~~~~~~~~~~~~~~~~~~~

With scan_mode high, the three root multiplexers pass scan_clk to every tree, clk_ln is
ignored and every forwarded clock is held low. The scan_clk inputs of the clk_fr and clk_q
multiplexers pass a delay matched to the divider, so the trees start level in this mode as
well. At SS the mean arrival of scan_clk is 543 ps and the divider flops are
clocked at 142 ps, which gives 401 ps of skew against a limit of 500 ps.

The top sign-off reports clock_latency_ns and clock_skew_ns from this mode at SS, where the
root multiplexers pass scan_clk to all 16,191 clock pins of the top (16,176 registers and 15
lockup latches) as one clock. In the release run the latency, 0.543 ns, is the mean scan_clk
arrival over those pins, and the skew, 0.440 ns, is the spread from the divider flop
u_clock_reset.div_fr (141.5 ps) to the lockup latch scan_lockup_2_2 (581.6 ps). No timing path
joins the two. The divider flops are clocked from the root multiplexer's net ahead of every
tree, since they make the divided clocks in functional operation, and the latch hangs on the
deepest gated clk_fr branch, where chain 2 passes into the clk_q tree. The figures measure the
spread of the root and the three trees in shift mode. The skews that timing paths see are those
of the flat clock figures, 54.3 ps within a clock and 41.0 ps between clocks at SS.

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
and 0 to 5 ns against scan_clk in shift mode. The bench's two ``resets`` runs pass in the top
sign-off. The four-state reset check (every output known from 16 clk_ln cycles after each
release) passes on the RTL of commit 5e8950a and was not run on the RTL of the release run,
which adds the forwarded clocks.

Port budgets
------------

The table gives the port constraints as the top sign-off timed them. The word ports count
from the edge of their lane's forwarded clock at its pin, with 30 ps of setup and 10 ps of
hold uncertainty on each forwarded clock and the 5% derates on the clock paths to both ends.
Every other functional budget counts from the mean clk_ln arrival at the registers. Inputs
are driven like a BUFx4_ASAP7_75t_R and every output has a load of 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 10 22 46

   * - Ports
     - Mode
     - Budget
     - Worst slack
   * - ``rx_data_*``
     - func
     - input 0 to 400 ps against ``rx_clk_N``
     - setup +218.7 ps at SS (``rx_data_2``), hold +83.8 ps at FF (``rx_data_3``)
   * - ``tx_data_*``
     - func
     - output 450 ps setup and 30 ps hold against ``tx_clk_N``
     - setup +96.8 ps at SS (``tx_data_6[44]``), the block's worst setup, hold +64.5 ps at
       FF (``tx_data_1``)
   * - ``rst_*``
     - func
     - input 0 to 500 ps
     - setup +159.9 ps at SS, hold +15.4 ps at FF (``rst_q_n``)
   * - ``scan_in*``
     - func
     - input 0 to 300 ps
     - setup +134.1 ps at SS (``scan_in[6]`` into lane 6), hold +58.0 ps at FF
   * - ``scan_out*``
     - func
     - output 0 to 300 ps
     - setup +166.4 ps at SS, hold +140.6 ps at FF
   * - every port
     - shift
     - 0 to 5 ns against scan_clk
     - setup +2,543.4 ps at SS (``scan_en``), output setup +4,518.3 ps (``scan_out[4]``),
       hold +11.5 ps at FF (``rst_q_n``), the block's worst hold

The word ports of each lane leave the following slack against their forwarded clocks. Setup
is worst at SS and hold at FF on every lane, and the other corner leaves more.

.. list-table:: Word port slack by lane, top sign-off, ps
   :header-rows: 1

   * - Lane N
     - ``rx_data_N`` setup, SS
     - ``rx_data_N`` hold, FF
     - ``tx_data_N`` setup, SS
     - ``tx_data_N`` hold, FF
   * - 0
     - +223.1
     - +83.9
     - +137.7
     - +89.1
   * - 1
     - +224.8
     - +84.2
     - +128.4
     - +64.5
   * - 2
     - +218.7
     - +84.1
     - +166.2
     - +65.8
   * - 3
     - +226.4
     - +83.8
     - +170.7
     - +64.9
   * - 4
     - +220.2
     - +84.0
     - +160.1
     - +65.1
   * - 5
     - +226.7
     - +84.1
     - +143.3
     - +69.2
   * - 6
     - +226.5
     - +84.0
     - +96.8
     - +67.2
   * - 7
     - +224.3
     - +87.1
     - +142.0
     - +75.0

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
     - 15 in the top's routed netlist, 1 in each lane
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
of the release run, run by hand outside its make. Every chain returns its input after 5,648
cycles, and every forwarded clock stays low in every sample while clk_ln runs. No test
patterns or fault coverage have been produced.

Power
-----

Release 1.2 draws 158.35 mW on the same workload on its layout of commit 555e652 (an estimate;
its recording run): its memories' clocks run only in the cycles that access them, which takes
the macros from 152.7 to 138.0 mW, and the top's own cells draw 20.4 mW (clock 4.66, sequential
7.49, combinational 8.20). The table below is release 1.1's.

The top sign-off computed power on the bench's workload run (10,963.5 ns of traffic in
functional mode, clk_ln at 1 ns, corner TT, without glitch power). Each lane counts with the
7.831 mW of its own sign-off run, and the memories with what their typical-only views and the
limits give (5.0 mW per fakeram7_256x256 and 1.5 mW per fakeram7_128x64), so the total is an
estimate.

.. list-table::
   :header-rows: 1

   * - Part
     - mW
   * - clock network
     - 4.8
   * - sequential
     - 6.9
   * - combinational
     - 10.0
   * - macros (eight lanes, 16 memories)
     - 152.7
   * - total (estimate)
     - 174.4
   * - one lane alone, lane sign-off
     - 7.8

Open items and known limits
---------------------------

The transmit words missed their budget against the clk_ln edge at its pin by 439.7 ps at SS
on the layout of commit f6d9ec4. The forwarded clocks close that item, since the words are
now timed at ``tx_clk_N`` and meet it on every lane (`Port budgets`_).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - Figure
     - State
   * - slew on the enable of the forwarding gates
     - 525 ps against 320 ps at SS on 8 pins in the build of 5c83183
     - Closed in release 1.0: the ECO stage repairs the nets that scan_mode holds, and the
       release run's electrical check passes.
   * - top's own cells
     - 48,391 at synthesis (48,291 before the forwarded clocks, commit f6d9ec4; 48,834 for the
       patched RTL of release 1.1) against the ceiling of 38,000 in the specification's limits
     - Open. The size check counts 48,317 cells without buffers and ties, takes 38,000 as the
       planned figure and passes up to 57,000, so sign-off passes.
   * - memory views
     - typical only, delays derated by 10% either way
     - Open. Timing through the memories, power and IR drop are estimates.
   * - hold margin
     - +11.5 ps at FF in sign-off (shift, ``rst_q_n``), +13.9 ps in functional mode
     - Met.
   * - hold margin, release 1.2
     - +11.2 ps at FF in sign-off, both modes (layout of 555e652); flat timing +15 ps
     - Met. Hold repair no longer pads ends that meet the flow's 15 ps margin.
   * - cell and area goals, release 1.2
     - 67,707 placed cells against 64,000, about 11,324 um2 against 11,000 (layout of 555e652,
       with the scheduler mended); 63,262 and 10,751.3 um2 on the layout of cfdf609 before it
     - Open (pending rows). The mended scheduler adds 3,698 cells at synthesis, and three
       attempts to win them back fell short, so release 1.2 fails the release bars on these
       two goals alone.
   * - shift-mode clock skew
     - 401 ps against 500 ps at SS
     - Met.
   * - DRC
     - 331 of 1,653 windows, 215,149 markers in 14 rules that stock blocks break
     - The markers are not judged. The memories are black boxes.
   * - LVS
     - no deck in the kit
     - Metal and vias were traced to the cells' pins, the lanes to their pins only, and no
       device was extracted.
   * - antenna
     - no rules in the kit
     - Not checked.
   * - equivalence with the RTL
     - 11 of 54,167 compare points
     - These rest on 20,000 random cycles instead of a proof. Scan outputs are not
       compared, and scan_en and scan_mode are held at 0.
   * - parasitics
     - 326.7 pF of wire at SS and at FF
     - One set of RC rules serves the slow and the fast corner.

Release 1.1
-----------

A host arms the injection with a configuration packet to address 8'h12 whose data bit 8 is
set and whose bits [7:0] name a group sequence number. The next sequenced group with that
number sent for the first time leaves with bit 7 of its sequence number inverted and good
lane CRCs, the host discards it and NAKs it, and the replay delivers it intact. The register
disarms itself, is cleared by rst_ln_n and rst_fr_n and kept through rst_q_n, and cannot be
read back. A tester sees the injection as a received group whose number is the armed number
XOR 8'h80. With the register never written the block behaves as release 1.0, and a spoiled
group changes no read's issue or placement at the pins.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.0
   * - setup, hold slack at sign-off
     - +96.6 ps, +11.3 ps
     - +96.6 ps, +10.2 ps
   * - hold at FF, functional and shift mode
     - +13.8 ps, +11.3 ps
     - +13.9 ps, +10.2 ps
   * - flat timing with the lanes' netlists
     - setup +71 ps, hold +11 ps
     - setup +71 ps, hold +15 ps
   * - clock insertion at SS, clk_ln, clk_fr, clk_q
     - 519.2, 519.9, 537.2 ps
     - 519.2, 519.8, 537.1 ps
   * - top's own cells routed, cell area
     - 80,351, 12,111 um2
     - 80,305, 12,103 um2
   * - scan chains of the top
     - 8, chain 2 with 5,657 flops, the others 5,648
     - 8 of 5,648
   * - power on the workload (estimate), static IR drop
     - 174.4 mW, 0.90%
     - 174.4 mW, 0.90%

The figures of release 1.1 come from the sign-off of its configuration recorded at commit
d3a6c04 and from the own checks on the same layout. Scan patterns for the new registers must
follow the longer chain 2.

Release 1.2
-----------

Release 1.2 is release 1.1's function laid out again, with the scheduler mended, a drop-in
replacement: the outline, the ports, every pin's layer and place and the pin order are release
1.1's (the pins are taken from its signed-off DEF), and the lane and its views are release
1.0's. Each SRAM wrapper gates its memory's clock with the memory's chip enable, so a memory
sees a clock edge only in the cycles that access it; what a memory stores and returns is
unchanged, and in an idle cycle its read data keep their last value. The memories' clock runs on
a tree of its own, 34 ps ahead of the top's registers at SS and 19 ps at FF, so that the
memories' clock pins are the earliest sinks of clk_fr. Scan chains keep their ports, count and
lockup latches, but their order inside the top changed: a chain now passes the flops of one
clock gate before the next, so scan patterns must be generated from release 1.2's netlist. In
shift mode the receive and transmit words have no hold budget at their pins, since the forwarded
clocks are held low (section Forwarded clocks). Its scheduler makes every read a candidate from
the clk_q edge that the due time rule of the interface specification gives, so a read that is
free of contention leaves in its due word-time whatever reads of its group share its frame or
wait ahead of it. In release 1.1 a read that did not go straight to a bank head could leave one
to three clk_q cycles late. A read credit of a read that a bank head takes from behind the front
of the staging FIFO returns when the front passes it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.1
   * - placed cells, cell area
     - 67,707, 11,324.3 um2
     - 80,351, 12,111 um2
   * - power on the workload (estimate)
     - 158.35 mW
     - 174.4 mW (memories 23.7 mW)
   * - clock insertion at SS, clk_ln, clk_fr, clk_q
     - 533.0, 534.3, 552.6 ps
     - 519.2, 519.9, 537.2 ps
   * - skew within a clock, between clocks at SS
     - 71.5 ps, 66.8 ps
     - 54.3 ps, 41.2 ps

The figures of release 1.2 are those of its layout of commit 555e652, with the scheduler mended
(run record Release 1.2).

Hand-off views
--------------

``make handoff`` builds the views of each level from its final database into
``build/handoff/link_bank/`` and ``build/handoff/lane/``. The chip needs the top's views. The
lane's are for analysis of the top with the lanes flat. Each Liberty view is read back in the
timer against the netlist and the constraints it was written from, and each LEF against the
netlist's ports. Each mode's constraints must equal the files that the top's sign-off reads for
that mode, and the delivered netlists and parasitics of both levels must meet setup at SS and
hold at SS and FF with them. The manifest (``build/handoff/manifest.txt``) is written last with
the commit, size and SHA-256 of every file. The delivered views are release 1.2's, from its
layout of commit 555e652, built at commit 8718803 with a clean work tree.

.. list-table::
   :header-rows: 1
   :widths: 28 10 9 33 10 10

   * - View
     - Level
     - Format
     - Files
     - Corner or mode
     - Commit
   * - layout, with the lanes merged and the memories as empty cells
     - link_bank
     - GDS
     - ``link_bank.gds``
     -
     - 8718803
   * - abstract for the chip
     - link_bank
     - LEF
     - ``link_bank.lef``
     -
     - 8718803
   * - timing model
     - link_bank
     - Liberty
     - ``link_bank_ss.lib``, ``link_bank_tt.lib``, ``link_bank_ff.lib``
     - SS, TT, FF
     - 8718803
   * - routed netlist
     - link_bank
     - Verilog
     - ``link_bank.v``
     -
     - 8718803
   * - parasitics
     - link_bank
     - SPEF
     - ``link_bank_ss.spef``, ``link_bank_tt.spef``, ``link_bank_ff.spef``
     - SS, TT, FF
     - 8718803
   * - constraints
     - link_bank
     - SDC
     - ``link_bank_func.sdc``, ``link_bank_shift.sdc`` (the top's shift constraints followed
       by those that remove the words' hold budget in shift mode)
     - func, shift
     - 8718803
   * - layout
     - lane
     - GDS
     - ``lane.gds``
     -
     - 8718803
   * - abstract as the top uses it
     - lane
     - LEF
     - ``lane.lef``
     -
     - 8718803
   * - timing model
     - lane
     - Liberty
     - ``lane_ss.lib``, ``lane_tt.lib``, ``lane_ff.lib``
     - SS, TT, FF
     - 8718803
   * - routed netlist
     - lane
     - Verilog
     - ``lane.v``
     -
     - 8718803
   * - parasitics
     - lane
     - SPEF
     - ``lane_ss.spef``, ``lane_tt.spef``, ``lane_ff.spef``
     - SS, TT, FF
     - 8718803
   * - constraints
     - lane
     - SDC
     - ``lane_func.sdc``, ``lane_shift.sdc``
     - func, shift
     - 8718803

The SS, TT and FF views use the kit's slow, typical and fast cells. The kit has one set of
extraction rules, so the three SPEF files of a level describe the same wires with the same
values, and the top's TT file is a copy of its SS extraction.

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
