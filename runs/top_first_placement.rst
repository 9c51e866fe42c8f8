Top, first placement
====================

The top was synthesized with the lane as an abstract from the placed lane and the macros by
their Liberty, then floorplanned, scan-stitched and placed on 8 threads. Synthesis took 6 s and
placement 50 s in 1.4 GB.

The top's own logic is 48,866 cells with 16,192 registers, against the plan's estimate of
19,000. About 10,000 of the cells are inverters, since the only scan flop of the kit has an
inverted output alone.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - scheduler
     - 21,308
     - 4,416
   * - bank store
     - 10,424
     - 6,393
   * - replay ring
     - 7,525
     - 1,072
   * - frame receiver
     - 3,524
     - 1,586
   * - command decoder
     - 3,307
     - 997
   * - response builder
     - 1,603
     - 1,174
   * - transmit retiming
     - 1,024
     - 512
   * - clock and reset
     - 151
     - 42

The lanes count with their whole outline, so the die came out at 561.6 by 280.8 um rather
than the plan's 470 by 235 um, at 51.6% utilization at the floorplan and 54.0% after
placement. The eight lanes stand R0 in a column with 5.94 um channels. The macro rows follow
the plan, with the replay ring as the west pair of each row.

.. list-table::
   :header-rows: 1

   * - Clock
     - All paths
     - Without paths from scan ports
   * - clk_ln
     - -249 ps
     - -7.9 ps
   * - clk_fr
     - -232 ps
     - +112.6 ps
   * - clk_q
     - -58 ps
     - +448 ps

The worst paths all started at ``scan_en``, which was timed at 500 ps on clk_ln in functional
mode and fans out to 16,000 scan-enable pins across the die. Since ``scan_en`` is tied low in
functional operation, the functional constraints now hold it at 0 by case analysis, and shift
mode times it against scan_clk. The worst functional path is lane 1's transmit word to its
retiming register at the east edge, about 390 um away. Hold into the fakeram write-data pins
was -11.6 ps before any hold repair.

The first global route had 60,932 tracks over capacity and cleared in seven more rounds. At
the spine's east edge M4 carries 18.8% and M6 35.8% of their tracks, below the plan's estimate
of 42% (DR-6).

The picture link_bank_place_congestion.png is the open tools' congestion estimate of this
placement, reduced in size. Warm colours mark high use. The spine and the middle channel stay
below the macro rows' pin edges, and the gaps between macro pairs are almost unused.
