Top level, clock insertion, shift hold and flat timing
======================================================

The routed top of commit 5e8950a (the flow of 999dc69 on the RTL with write credits) failed
shift-mode hold, scan_en's slew and port buffer in sign-off, and its clocks arrived at 664 ps
mean at SS, over the 600 ps limit of clk_ln. Eight layouts followed, each built from the clock
tree on with 8 threads and judged by the flow's reports, the project's flat checks and, for
the second, sign-off with ``--only slack,electrical,clocks``.

Shift mode and scan_en
----------------------

Sign-off holds scan_en at 0 in functional mode, and the flow read the same constraints, so
placement gave scan_en no port buffer, repair left its buffer tree at 395 ps of slew, and no
step repaired hold on shift paths. The back end now reads a copy of the functional
constraints in which scan_en is free and its setup is left to shift mode, and a step after
the clock tree repairs hold under the shift constraints. On the second layout sign-off passed
slack (36 of 37 items, the last being the stale pending row) and electrical, with no slew
miss and every port buffered, and the clocks check passed.

Clock insertion
---------------

The clock path of the first layout at SS, nominal: 119 ps from the clk_ln pin to the root
multiplexer's output, 154 ps through the divider to the clk_fr tree, 329 ps of clk_fr tree.
The divided clocks' source buffers (BUFx4 RVT) and the three multiplexers (AO22x2 RVT) were
slow for their loads. They were sized up and, in the next step, made SLVT with the divider
flops, and the tree builder was given SLVT inverters besides its buffers. Trials at the tree
stage of larger or smaller sink clusters, wider skew, a slower slew aim, full non-default
rules, shorter or longer reach of the clock gate copies and inverters alone each ended 10 to
80 ps later than the chosen set, and were dropped.

Flat timing and the lanes
-------------------------

The flat check showed what the lanes' timing views hide: hold on the clk_ln to clk_fr
crossings inside each lane's deskew unit failed by up to 21 ps (shift, FF), because at the
top the two clocks part at the root and the derates act on both trees. The lane's repairs now
take 50 ps of hold uncertainty between its two clocks instead of 10, which added about 900
hold buffers to the lane (64% utilization) and passed every flat run. The lane was signed
off again afterwards (SIGNOFF PASS, 27 checks).

The fourth layout failed functional setup on three scan_out ports by up to 8.4 ps: the chain
ends lie in the scheduler, and shift-mode hold had put four buffers on each path to the north
edge. A BUFx6f at each scan_out port, put in ahead of the tree, still left 7.6 ps on the next
layout, where the repairs had sized one of them down again. The functional budget of scan_out, which the specification leaves to the block, was
500 ps of the 1 ns clk_ln period; it is now 300 ps, since the port is read only while
shifting.

Figures
-------

Clock figures are the flat check's at SS (nominal, lane flops included). Flat setup is at SS,
flat hold the worse of SS and FF over both modes.

.. list-table::
   :header-rows: 1

   * - Layout
     - clk_ln / clk_fr / clk_q, ps
     - Flat setup
     - Flat hold
     - Flow WNS
   * - 5e8950a
     - 664 / 663 / 664 (flow report)
     - not run
     - not run
     - met
   * - scan_en, shift hold step, root cells sized
     - 589 / 594 / 587
     - +27
     - -21
     - met
   * - lane crossing margin
     - 606 / 609 / 601
     - +19
     - +13
     - met
   * - SLVT root cells, inverters in the tree
     - 571 / 559 / 566
     - +1
     - +12
     - -8.4 (scan_out)
   * - scan_out port buffer BUFx6f
     - 544 / 528 / 541
     - -15
     - +8
     - -7.6 (scan_out)
   * - scan_out budget 300 ps
     - 528 / 537 / 546
     - +1
     - +1
     - met
   * - scan_in budget 300 ps, root region apart
     - not run
     - +67
     - -3 (shift, FF)
     - met
   * - lane crossing margin 70 ps
     - 604 / 602 / 610
     - +71
     - +8
     - met

Sign-off then found two more faults on the layout of the scan_out row, and two more layouts
followed. Its placement check failed the 24 clock root cells: the clock root's region lay
inside the spine's, and the checker gives a shared site to one region only. The spine's
region now has two boxes around the clock root's. scan_in[7] to lane 7 missed setup by 6.9 ps
at SS with 500 ps of functional input delay, and scan_in now has the same 300 ps as scan_out.
On that layout, flat hold in shift mode at FF missed by 2.9 ps on the deskew marker crossing
of every lane, so the lane's crossing hold uncertainty went from 50 to 70 ps, and the lane was
signed off again.

On the last layout every flat run passes, with hold +8 ps and setup +71 ps. Its trees came out
later than before for the same settings: before the roots were matched, clk_ln's mean at SS
was 637 ps against 559 ps on the fourth layout, and clk_ln's flat insertion is 604.4 ps, over
the specification's 600 ps. Skew within a clock is at most 55 ps (clk_fr) and between clocks
at most 45 ps. The trees' figures moved by up to 80 ps between builds with the same tree
settings, so a tree whose depth the flow sets itself is the next step.

The transmit words against the clk_ln edge at the pin (``transmit-budget``) miss by 468 ps on
every pin of the last layout: the retiming registers are clocked at 809 ps with derates, and
the words reach the pins at 988 ps against 520 ps. This stays open, for the reasons in the
implementation plan.
