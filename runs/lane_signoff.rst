Lane, first sign-off
====================

The lane at a deskew depth of 15 (13,294 cells from synthesis) was taken through the clock
tree, routing and fill to GDS and its hand-off views, and the sign-off command was run in full
(5 min 30 s). Every check passed or was not applicable except the run record, which needs a
recorded run. The recorded run that followed gave SIGNOFF PASS with 26 checks passed
(excerpt in excerpts/lane_signoff.txt), and its figures are in signoff.csv.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup clk_ln
     - Setup clk_fr
     - Hold clk_ln
     - Hold clk_fr
     - Utilization
   * - placement, ideal clocks
     - +83.6
     - +307.2
     - +3.0
     - +13.6
     - 62%
   * - clock tree, repaired
     - +31.0
     - +99.6
     - +15.0
     - +15.2
     - 64%
   * - global route, repaired
     - +43.1
     - +89.6
     - +15.0
     - +15.1
     -
   * - sign-off
     - +68.0
     - +215.6
     - +13.6
     - +14.0
     - 63.8%

A first sign-off run of the timing checks failed shift-mode hold by 20 ps, since the flow had
used the functional constraints, in which ``scan_en`` is held at 0, and so repaired no hold on
the chains. The flow now times against a copy without that case analysis, and sign-off holds
it as written.

The clock tree takes clk_ln 180.5 ps (163 to 197) and clk_fr 172.0 ps (149 to 189) at SS from
the lane's ports, leaving about 420 ps of the 600 ps insertion budget to the top. Skew within
a domain is 17.6 ps and the worst clk_ln to clk_fr crossing pair is 48 ps at SS. Clock-pin slew
at TT is 36.1 ps. The static IR drop at the workload's 7.76 mW is 0.22% on VSS and 0.21% on VDD,
against the lane's 1% share. Detailed routing ended with no violation, and the DRC and LVS
checks found no fault.

Not checked in this run: flat timing of the lane inside the top, which comes with the top's
routed database.

Sign-off after the crossing hold margin
---------------------------------------

Flat timing of the top showed that the lane's clk_ln to clk_fr crossings lose up to 60 ps of
hold against the lane alone, because at the top the two clocks part at the clock root and the
derates act on both trees (see ``top_clock_closure.rst``). The lane's repairs now take 70 ps of
hold uncertainty between its two clocks instead of 10, which added about 1,100 hold buffers
(cell area 2,639 to 2,704 um2, 65% utilization). The full sign-off run on that layout gave
SIGNOFF PASS with 26 checks, setup +71.2 ps and hold +14.3 ps, in 10 minutes with 4 threads
(excerpt in ``excerpts/lane_signoff.txt``), and its figures were recorded in ``signoff.csv``.
