Power and area recovery
=======================

Release 1.2 lays out release 1.1's function again and gives back cells that closure spent
(implementation plan, section Power and area recovery). The sources are release 1.1's patched
copy with one more patch, ``release_1.2/01_memory_clock_gates.patch``, synthesized by the same
script (``make r12-synth``); the layout runs the top's own stages in ``build/link_bank_r12``
with the settings of ``flow/release_1.2.mk``. The lane, its views, the outline, ports, pins and
pin order are release 1.1's. Figures of release 1.2 are from the layout of commit cfdf609
(built at 8 threads in the release clone) and from its release and recording runs, unless
named otherwise; the columns 349f098, be9de6f and c493b8a give earlier layouts, and release
1.1's figures come from its sign-off at d3a6c04. Power rests on the memories' typical-only
views and is an estimate.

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

*Electrical repair.* The repairs lie on long nets (lanes' outputs to the frame receiver, port
nets, the decoder's write data to four groups, the response builder's selects), and two
attempts on the placer's own repair gave nothing back (below). Read again on a placement of
the flow with signal wires at 20 ohm/um, 10,404 of the placer's 12,676 kept repair buffers
stood on paths with 600 ps or more of setup slack at SS: 5,133 in the bank store, 2,689 in the
replay ring, 1,446 in the scheduler. The path from ``u_decoder.wr_data[0]`` to
``u_bank_store.u_group_3.slot_data_0[0]`` ran through six of them and arrived 1,295 ps early.
The setup repair after the tree then buffered 4,464 nets on paths that all kept 600 ps after
it, to mend ten ends. After global placement, after the setup repair behind the tree and after
the one on the global routes, the repairs' buffers on paths with at least 600 ps of setup
slack now come out, and repair_design buffers only what the slew and load limits then need
(``flow/link_bank/unbuffer.tcl``, ``UNBUFFER_SLACK`` in ``flow/release_1.2.mk``); signal wires
are estimated at the routed 20.0 ohm/um in place of the platform's 32.3. Electrical repair fell
from 16,226 cells and 1,516.5 um2 to 10,873 cells and 859.3 um2 on the layout of commit
349f098. Limits, margins and derates are as before.

Read a third time on 349f098's placement, 1,971 of the 5,778 buffers that repair_design put
back hung straight off a scan flop and 1,489 off an inverter, each driving a net of 90 to
120 um to the far loads while the driver kept its near one. The flow barred scan flops from
sizing, so repair_design buffered: without its buffer the SDFHx1 of
``u_bank_store.u_group_3.slot_data_1[113]`` drove its net at 376 ps at SS against the 320 ps
limit, an SDFHx2 at 215 ps. From placement on, scan flops may now take the sizes SDFHx1 to
SDFHx4 (same pins and function; SDFL and the SLVT cells stay barred on data paths behind the
tree), and before repair_design each net that breaks a limit tries its driver's larger sizes
of the same kind (``size_weak_drivers``, ``flow/link_bank/unbuffer.tcl``). The three removal
steps sized 2,059, 1,574 and 1,606 drivers; 2,933 of the 16,185 scan flops are now larger than
x1. Electrical repair fell to 9,041 cells and 706.9 um2 on the layout of commit cfdf609.

*Memory power.* The memories' view charges 1.3355 pJ of clock-pin energy on every clk_fr edge
whether or not an access is enabled, 21.4 mW for the 16 memories on the workload of release
1.1. Each SRAM wrapper now gates its macro's clock with its chip enable (an ICG; enable high
21.5% of the time for the data memories, 47.9% for the ring, about 41% for the tags on the
workload). The macro sees an edge only where it sampled ce_in high before, so reads, writes and
held outputs are as before; rd_out keeps its value in idle cycles where the model made it
unknown, which nothing reads. The gates stand beside the memories' clock pins, sized to
ICGx5 SLVT: the RTL's ICGx1 took 192 ps and a 389 ps edge at SS into the 26 fF clock pin.

*Shift-mode hold of the receive and transmit words.* On c493b8a's layout the shift step added
3,635 hold cells: 2,855 on the transmit words, held 70 ps beyond the reference register's edge
for flat timing, and some 700 on the receive words into the lanes (512 lane inputs
``u_lane_N/rx_data[N]`` missed before repair). While scan_mode is 1 every forwarded clock is
held low, so no receive word changes and no transmit word is sampled; shift.sdc held both to
the reference edge all the same, tighter than its reason. Release 1.2's shift mode reads
``constraints/link_bank/shift_words_release_1.2.sdc`` after shift.sdc, which sets their
minimum delays to the half period of the maximum; the bench checks the forwarded clocks low at
every scan_clk edge. The shift step now adds 216 cells, none on the words, and the transmit
words keep about 100 ps of setup to tx_clk_N at SS in the flow (+10.6 ps at sign-off before).

*Padding in hold repair.* With the new shift budgets alone, the route stage's hold repair
added 2,472 cells on the global routes: 2,035 of them padded 1,176 ends that already met the
flow's 15 ps margin, which the layout tool does by default for coupling and variation that
sign-off does not count. The clock and route stages now pad only the ends that miss the margin,
as the ECO stage did (``HOLD_REPAIR_OPTIONS``, ``tools/tools.mk``): the route stage adds 301
functional hold cells and the ECO stage 40.

Cells by kind
-------------

``make r12-added-cells`` counts the cells that the layout added to the synthesized top, by the
names that each step gives them (``excerpts/added_cells_release_1.2.txt`` for cfdf609,
``excerpts/added_cells_release_1.2_349f098.txt``, ``_be9de6f.txt`` and ``_c493b8a.txt`` for the earlier layouts; release 1.1's are
release 1.0's, ``excerpts/added_cells_release_1.0.txt``, since its ECO added only 46 logic
cells).

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.1
     - Release 1.2, c493b8a
     - Release 1.2, be9de6f
     - Release 1.2, 349f098
     - Release 1.2, cfdf609
     - of which in the bank store, be9de6f, 349f098 and cfdf609
   * - hold, functional mode
     - 14,187
     - 3,635
     - 2,406
     - 3,160
     - 2,620
     - 1,747, 2,212 and 1,923 (11,146 before)
   * - hold, shift mode
     - 499
     - 3,635
     - 216
     - 195
     - none
     - 140, 93 and none
   * - electrical repair and ties
     - 13,890
     - 15,877
     - 16,226
     - 10,873
     - 9,041
     - 6,261, 4,339 and 4,081
   * - setup repair (349f098 and cfdf609: with 21 and 41 gates that it rebuilt)
     - 2,252
     - 797
     - 273
     - 1,460
     - 1,060
     - 6, 13 and 12
   * - clock trees, script's clock cells, forwarded clocks
     - 1,100
     - 1,254
     - 1,249
     - 1,405
     - 1,408
     - 472, 513 and 644
   * - port buffers, scan
     - 900
     - 1,023
     - 1,023
     - 1,052
     - 1,051
     - 13, 15 and 13
   * - added in all
     - 32,828
     - 26,221
     - 21,393
     - 18,145
     - 15,180
     - 8,639, 7,185 and 6,673
   * - placed cells of the top
     - 80,351
     - 74,269
     - 69,441
     - 66,284
     - 63,262
     -
   * - cell area
     - 12,111.2 um2
     - 11,664.2 um2
     - 11,340.5 um2
     - 10,880.4 um2
     - 10,751.3 um2
     -

On the layout of 349f098 the paths that lost their repair buffers are faster, and functional
hold cells rose from 2,406 to 3,160; on cfdf609's they fell to 2,620, and the shift step added
none. Neither was counted by the pin its hold cells end on. Hold cells by
the pin they end on, release 1.1, c493b8a and be9de6f: write data of the
memories 7,888, 1,825 and 1,773; scan inputs 3,388, 682 and 594; lane inputs 1,606, 1,130 and
none; register D pins 700, 531 and 191; the transmit words (their output ports and port
buffers) none, some 3,000 and one. be9de6f's are counted by following each hold cell's chain to
the first pin that is not a hold cell's, both modes together (2,622 cells). 1,986 cells of
be9de6f's layout are delay cells (HB1xp67 to HB4xp67), 3,657 of c493b8a's, all from functional
hold repair. On c493b8a the shift-mode hold cells grew from 499 to 3,635, 2,855 of them in the
retiming strip, held 70 ps longer for flat timing with buffers, since delay cells there broke
the words' functional budget. By the runs between the two layouts (failures below), the lane
inputs' hold cells came from the shift step on the receive words and from the route stage's
padding. The electrical repair varies with placement: the
layouts of the new flow placed 14,698 to 18,208 repair cells at placement, against 13,359 in
release 1.0.

Power by part
-------------

From sign-off's power check on the workload (TT, no glitch power): release 1.2's from the
recording runs on its layouts of commits c493b8a, be9de6f and 349f098 and from the release run
at 28ef966 on the layout of cfdf609, release 1.1's from its sign-off.
Each lane counts with the 7.831 mW of its own run and the memories as their typical-only views
give them, so all totals are estimates.

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.1, mW
     - Release 1.2, c493b8a, mW
     - Release 1.2, be9de6f, mW
     - Release 1.2, 349f098, mW
     - Release 1.2, cfdf609, mW
   * - clock network of the top
     - 4.81
     - 4.89
     - 4.86
     - 5.01
     - 4.98
   * - sequential cells
     - 6.86
     - 6.79
     - 6.82
     - 6.81
     - 7.28
   * - combinational cells
     - 9.96
     - 10.50
     - 9.44
     - 8.67
     - 8.08
   * - macros (eight lanes, 16 memories)
     - 152.74
     - 138.02
     - 138.02
     - 138.02
     - 138.02
   * - total
     - 174.38
     - 160.19
     - 159.14
     - 158.50
     - 158.37

The macros' part falls by 14.7 mW with the memories' clock gates, as their view charges
clock-pin energy on every edge (the 16 memories drew 9.37 mW in both runs). On c493b8a's
layout the combinational part grew by 0.54 mW with the shift-mode hold buffers on the
transmit words, which switch in functional mode too; be9de6f's layout no longer has them. On
349f098's layout the combinational part falls by 0.78 mW with the repair buffers taken out, and
the clock part rises by 0.15 mW. On cfdf609's layout the combinational part falls by another
0.59 mW, with fewer buffers, and the sequential part rises by 0.47 mW, with larger scan flops in
place of the buffers beside them.

Timing and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2, c493b8a
     - Release 1.2, be9de6f
     - Release 1.2, 349f098
     - Release 1.2, cfdf609
   * - sign-off setup at SS, hold at FF (functional, shift)
     - +96.6 ps, +13.8 ps, +11.3 ps
     - +10.6 ps, +12.6 ps, +12.6 ps
     - +96.0 ps, +10.5 ps, +10.5 ps
     - +45.1 ps, +11.8 ps, +11.8 ps
     - +100.8 ps, +10.7 ps (worst of both modes)
   * - flat timing, setup at SS, hold at FF (functional, shift)
     - +71 ps, +14 ps, +11 ps
     - +5 ps, +13 ps, +13 ps
     - +71 ps, +12 ps, +12 ps
     - +26 ps, +15 ps, +15 ps
     - +71 ps, +15 ps, +14 ps
   * - insertion at SS, clk_ln, clk_fr, clk_q
     - 519.2, 519.9, 537.2 ps
     - 545.2, 537.4, 544.0 ps
     - 545.3, 536.8, 544.8 ps
     - 535.2, 551.2, 560.6 ps
     - 533.3, 527.7, 534.5 ps
   * - insertion at FF
     - 321.7, 332.6, 344.1 ps
     - 341.5, 342.3, 345.2 ps
     - 341.6, 341.8, 345.4 ps
     - 335.3, 344.1, 354.9 ps
     - 329.5, 335.5, 345.0 ps
   * - skew within clk_fr at SS and FF, memories counted
     - 54.3, 35.0 ps
     - 74.7, 45.9 ps
     - 69.9, 41.3 ps
     - 99.0, 63.6 ps
     - 84.6, 56.6 ps
   * - memories against the top's registers, mean, SS and FF
     - 6.8 and 7.5 ps after
     - 34.4 and 18.8 ps ahead
     - the same tree; not measured again
     - 41.4 and 19.4 ps ahead
     - not measured again
   * - worst crossing skew at SS (clk_q to clk_fr, into the memories)
     - 35.4 ps
     - 45.8 ps
     - 46.3 ps
     - 53.0 ps
     - 70.0 ps

The clock figures are those of the own checks (``make clock-figures``) on each layout, all
inside the 570 and 680 ps insertion targets. The skew within clk_fr at SS stayed inside the
flow's 90 ps aim on the earlier layouts; on 349f098's it was 99.0 ps, 1.0 ps inside the
specification's 100 ps and over the aim, and on cfdf609's it is 84.6 ps again, with the worst
crossing skew (clk_q to clk_fr) at 70.0 ps. The tree of its clock step, built on the placement
with fewer buffers, clocks its latest sinks in the frame receiver, the decoder and the replay
ring (617.1, 614.3 and 609.7 ps in the layout tool's report, against 580.5 ps at most on
be9de6f's); the cause within the tree was not traced. Setup at sign-off fell from +96.0 to
+45.1 ps on the input path from ``scan_in[7]`` into ``u_lane_7``, which no removal
touched (setup slack under 600 ps). On be9de6f's layout the hold slack at sign-off fell by
2.1 ps with the padding gone; the worst end is a data memory's write data pin at FF.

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
   * - the layout tool's repair of nets that switching neighbours disturb, turned off (the
       goals' attempt 7; sign-off counts no crosstalk)
     - 72,693 placed cells; the placer kept 13,920 buffers instead of 14,254, and the rest of
       the difference lay within the spread between placements (functional hold +439, shift
       hold -1,495). Not kept
   * - a lower price of area for period in the placer's repair; slack beyond the target given
       back for area (attempt 8)
     - the placer's repair still grew the area by 13.8% and 14.1% (13.9%): its first pass
       repairs slew and load at an overflow of 0.3. Both stopped at the clock step
   * - power recovery by sizing on the clock step's database (attempt 9)
     - the tool took it back: 4,293 cells resized for 0.1% of area at a setup loss of 9.6 ps
   * - the words' shift budgets without the change to hold repair (attempt 10)
     - 71,658 placed cells: the shift step added 60, but the route stage's hold repair added
       2,472 (1,425 before), 2,035 of them padding at ends that met the margin
   * - the words' shift budgets, first as a date-stamped copy of shift.sdc
     - the copy is made by date: a build on the previous commit in between wrote it again by
       the old rule, newer than the new file, and one run kept the old budgets; the copy now
       depends on the release's make file as well

Later attempts ran the whole flow, or stopped at the clock step, from working copies at
8 threads and were not committed as a layout but the last (implementation plan, attempts 12 to
16); the figures of the others name no commit and were not signed off:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Attempt
     - Outcome and cause
   * - signal wires estimated at 20.0 ohm/um before global routing (routed nets of 50 to
       150 um on be9de6f's layout: 19.7 ohm/um on M2 to M7; the platform's 32.3 is that of
       the lower layers)
     - 68,029 placed cells, some 11,055 um2: the placer kept 2,255 fewer buffers, but the
       transmit words between the lanes and the retiming registers then took 1,592 setup
       repair cells after the tree; the goals are still missed
   * - as above, with a scan enable tree of 128 BUFx12f in place of the placer's 774 buffers
       and inverters on scan_en (chains some 21 levels deep)
     - 68,036 placed cells, some 11,139 um2: some 600 fewer cells at placement, given back by
       500 more functional hold cells and 537 more route-stage repair cells, within the spread
       between placements
   * - as the first, with the placer's repair buffers on paths with 600 ps or more of setup
       slack taken out after global placement (attempt 14)
     - 67,970 placed cells, 11,072.1 um2: 3,038 fewer cells at placement, but the setup repair
       after the tree removed 1,751 buffers and put in 4,464, every one on a path that kept
       600 ps or more, to mend ten ends on the transmit words and a scan input
   * - attempt 14 with the tree's setup repair limited to the cells of failing paths (the
       layout tool's option for a few cells at a time)
     - the repair made no change and left 138 ends up to 98.7 ps short; stopped at the clock
       step
   * - attempt 14 with the tree's setup repair in the layout tool's older phases
     - the same moves and counts as its default; stopped at the clock step
   * - attempt 14 with the same removal after the tree's setup repair (attempt 15)
     - 66,646 placed cells, 10,899.4 um2, extracted setup +100.0 ps and hold +11.5 ps in the
       final stage's report; attempt 16, with the removal after the global routes' setup
       repair too, became the layout of commit 349f098
   * - 349f098's flow with weak drivers sized up before repair_design, scan flops free to
       take the sizes SDFHx1 to SDFHx4 (attempt 17, commit 94f4f37)
     - 63,294 placed cells, 10,744.6 um2, extracted setup +99.4 ps and hold +15.0 ps; but the
       stages behind the tree got release 1.2's list of barred cells without the SLVT bar of
       the data paths, and setup and hold repair put 1,271 SLVT cells more on them (4.2% of
       the top's own cells). Its release run was stopped at the top; attempt 18, with the bar
       restored, became the layout of commit cfdf609

Met on the layout of commit cfdf609: both goals on cells, 63,262 placed cells against 64,000
and 10,751.3 um2 against 11,000 um2, with power and the die area, after eighteen attempts
(implementation plan, section Power and area recovery). The placed-cell goal was missed on
349f098's layout by 2,284 cells; sizing weak drivers, the third reading of the electrical
repair, gave back 3,022. What remains added is still most of all electrical repair on long
nets (9,041 cells), then hold cells (2,620) and the setup repair on the transmit words (964
cells in the retiming strip); a copy of the decoder's write data register for each group and a
floorplan that brings the replay ring and the decoder nearer their loads are left for a later
release. Not checked: hold of the write data in the
memories' own model beyond the typical-only view; no equivalence proof for the four mutants
argued to change no output.