Power and area recovery
=======================

Release 1.2 lays out release 1.1's function again and gives back cells that closure spent
(implementation plan, section Power and area recovery). The sources are release 1.1's patched
copy with one more patch, ``release_1.2/01_memory_clock_gates.patch``, synthesized by the same
script (``make r12-synth``); the layout runs the top's own stages in ``build/link_bank_r12``
with the settings of ``flow/release_1.2.mk``. The lane, its views, the outline, ports, pins and
pin order are release 1.1's. Figures below are from the release run's build of commit
c493b8a unless named otherwise; release 1.1's are from its sign-off at d3a6c04. Power rests
on the memories' typical-only views and is an estimate.

Groups, causes and fixes
------------------------

*Hold on the memories' write data.* Before repair on release 1.0's flow, the worst path
(``u_group_0.slot_data_0[84]`` to ``u_data_0_0`` pin ``wd_in[84]``, FF, derated) had its
register clock at 348.5 ps and the memory's at 416.0 ps; with the view's 50 ps of hold it
missed by 42.6 ps, 57.6 ps with the 15 ps margin, and 1,992 of 2,048 write data pins missed.
The memories now come off clk_fr while the trees are built and get a tree of their own from
the clk_fr root multiplexer, whose root takes delay buffers until their mean arrival at SS is
40 ps ahead of the registers that write them (34.4 ps reached at SS and 18.8 ps at FF
against the top's registers on the routed layout). Hold repair may use the kit's delay cells HB1xp67 to HB4xp67, which the
list of cells to avoid took out with the fractional-drive cells; that list keeps weak cells
off crowded pins, and a delay cell has one input. Hold cells ending on write data pins fell
from 7,888 to 1,825.

*Hold on scan-in paths.* The worst path (``u_group_0.slot_data_0[150]`` on the branch of
``u_gate_slot_0``, 349.8 ps, to ``cap_line[252]`` pin SI on a copy of ``u_gate_capture``,
418.3 ps) missed by 14.4 ps; 2,076 bank store scan inputs missed. Neighbours in a chain sat on
the branches of different clock gates. Within each tree a chain now passes the flops of one
gate before the next (``scan.tcl``, gate groups north to south). Shift mode has the same
trees, uncertainty and margin, so the case analysis on scan_en was left as it was. Hold cells
ending on SI pins fell from 3,388 to 682.

*Electrical repair.* Unchanged in cause: the repairs lie on long nets (lanes' outputs to the
frame receiver, port nets, the decoder's write data to four groups, the response builder's
selects). Two attempts on the placer's own repair are listed below; neither held.

*Memory power.* The memories' view charges 1.3355 pJ of clock-pin energy on every clk_fr edge
whether or not an access is enabled, 21.4 mW for the 16 memories on the workload of release
1.1. Each SRAM wrapper now gates its macro's clock with its chip enable (an ICG; enable high
21.5% of the time for the data memories, 47.9% for the ring, about 41% for the tags on the
workload). The macro sees an edge only where it sampled ce_in high before, so reads, writes and
held outputs are as before; rd_out keeps its value in idle cycles where the model made it
unknown, which nothing reads. The gates stand beside the memories' clock pins, sized to
ICGx5 SLVT: the RTL's ICGx1 took 192 ps and a 389 ps edge at SS into the 26 fF clock pin.

Cells by kind
-------------

``make r12-added-cells`` counts the cells that the layout added to the synthesized top, by the
names that each step gives them (``excerpts/added_cells_release_1.2.txt``; release 1.1's are
release 1.0's, ``excerpts/added_cells_release_1.0.txt``, since its ECO added only 46 logic
cells).

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.1
     - Release 1.2
     - of which in the bank store
   * - hold, functional mode
     - 14,187
     - 3,635
     - 1,931 (11,146 before)
   * - hold, shift mode
     - 499
     - 3,635
     - 40
   * - electrical repair and ties
     - 13,890
     - 15,877
     - 6,272
   * - setup repair
     - 2,252
     - 797
     - 10
   * - clock trees, script's clock cells, forwarded clocks
     - 1,100
     - 1,254
     - 472
   * - port buffers, scan
     - 900
     - 1,023
     - 14
   * - added in all
     - 32,828
     - 26,221
     - 8,739
   * - placed cells of the top
     - 80,351
     - 74,269
     -
   * - cell area
     - 12,111.2 um2
     - 11,664.2 um2
     -

Hold cells by the pin they end on: write data of the memories 7,888 before and 1,825 after,
scan inputs 3,388 and 682, lane inputs 1,606 and 1,130, register D pins 700 and 531, and the
transmit words (their output ports and port buffers) some 3,000 after. 3,657 cells of the
layout are delay cells (HB1xp67 to HB4xp67), all from functional hold repair. The shift-mode
hold cells grew from 499 to 3,635, 2,855 of them in the retiming strip: the shift step holds
the transmit words 70 ps longer for flat timing, whose port reference sits 55 ps after the
layout's, and does it with buffers, since delay cells there broke the words' functional budget.
That trade takes back much of what the memories and the scan order gave. The electrical repair
varies with placement: the layouts of the new flow placed 14,698 to 18,208 repair cells at
placement, against 13,359 in release 1.0.

Power by part
-------------

From sign-off's power check on the workload (TT, no glitch power): release 1.2's from the
recording run on the release layout of commit c493b8a, release 1.1's from its sign-off. Each
lane counts with the 7.831 mW of its own run and the memories as their typical-only views give
them, so both totals are estimates.

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.1, mW
     - Release 1.2, mW
   * - clock network of the top
     - 4.81
     - 4.89
   * - sequential cells
     - 6.86
     - 6.79
   * - combinational cells
     - 9.96
     - 10.50
   * - macros (eight lanes, 16 memories)
     - 152.74
     - 138.02
   * - total
     - 174.38
     - 160.19

The macros' part falls by 14.7 mW with the memories' clock gates, as their view charges
clock-pin energy on every edge (the 16 memories drew 9.37 mW in this run). The combinational
part grows by 0.54 mW with the shift-mode hold buffers on the transmit words, which switch in
functional mode too, more than the hold buffers on the write data gave back.

Timing and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - sign-off setup at SS, hold at FF (functional, shift)
     - +96.6 ps, +13.8 ps, +11.3 ps
     - +10.6 ps, +12.6 ps, +12.6 ps
   * - flat timing, setup at SS, hold at FF (functional, shift)
     - +71 ps, +14 ps, +11 ps
     - +5 ps, +13 ps, +13 ps
   * - insertion at SS, clk_ln, clk_fr, clk_q
     - 519.2, 519.9, 537.2 ps
     - 545.2, 537.4, 544.0 ps
   * - insertion at FF
     - 321.7, 332.6, 344.1 ps
     - 341.5, 342.3, 345.2 ps
   * - skew within clk_fr at SS and FF, memories counted
     - 54.3, 35.0 ps
     - 74.7, 45.9 ps
   * - memories against the top's registers, mean, SS and FF
     - 6.8 and 7.5 ps after
     - 34.4 and 18.8 ps ahead
   * - worst crossing skew at SS (clk_q to clk_fr, into the memories)
     - 35.4 ps
     - 45.8 ps

The clock figures are those of the release run's own checks (``make clock-figures``), all
inside the 570 and 680 ps targets and the 90 ps skew target.

What failed on the way
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Attempt
     - Outcome and cause
   * - placer's repair kept out (``global_placement -keep_resize_below_overflow 0``)
     - placement added 9,318 cells instead of 13,331, but the clock step's setup repair added
       5,671 buffers instead of 2,112 and its design repair 1,928 instead of 465, some 1,000
       more in all: the placer's repair also serves timing
   * - placer's repair kept only from its later pass (``-keep_resize_below_overflow 0.25``)
     - its area still grew 14.3%, the clock step's setup repair added 4,368 buffers; no gain
   * - tree skew bound 15 ps instead of 40
     - the builder's own skew figure for clk_fr rose from 68.2 to 97.3 ps with a deeper tree,
       and more write data pins missed hold (2,014)
   * - each memory fed from the free clk_fr tree net whose arrival fitted, by a buffer of its
       own
     - three rounds of picks landed 30 to 100 ps off their targets, since the stage delay
       grows with the square of the wire to a far tap; replaced by the memory tree
   * - memory gates as the RTL gives them (ICGx1)
     - memories 21 ps after their writers at SS, clk_fr skew 102.9 ps at the route step;
       sized to ICGx5 SLVT
   * - a port buffer named ``scan_in[7]_port``
     - sign-off's power check found its extracted parasitics under another escaping of the
       brackets and stopped; the clock step now names port buffers without brackets
   * - flat timing in shift mode
     - 139 transmit words 12.5 ps short at FF: flat timing takes the port reference at the mean
       over the lanes' flops too, 55 ps after the layout's; the shift step now holds the words
       60 ps longer (a positive minimum output delay first eased them instead), and keeps its
       hold cells, which functional repair had resized
   * - the shift step's hold cells on the transmit words as delay cells
     - on the layout of commit cfd1b55 three delay cells held a word in shift mode and took
       334 ps at SS, 39.7 ps over its functional budget to tx_clk_2 in flat timing (205 words
       short); a delay cell is some three times slower at SS than at FF, a buffer 1.6 times.
       The shift step now repairs with buffers alone; with 80 ps one word was 0.4 ps short, so
       the words are held 70 ps longer (flat timing then +5 ps setup at SS, +13 ps shift hold
       at FF)
   * - the pin placer on the new netlist
     - moved 275 pins and changed the order of 303 (frozen check); the floorplan now puts every
       pin where release 1.1's signed-off DEF has it
   * - sign-off with ``--release --record`` together
     - refused (the record must be written in a run of its own); a recording run with the
       checks that give the main figures came first

Not met: the cell and area goals (pending rows in ``tb/pending``). Not checked: hold of the
write data in the memories' own model beyond the typical-only view; no equivalence proof for
the four mutants argued to change no output.
