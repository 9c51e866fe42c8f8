Lane, first placement
=====================

The lane RTL with a deskew depth of 12 was synthesized, floorplanned, scan-stitched and placed
on 8 threads in about 17 s.

Synthesis gave 11,818 cells, 3,146 of them flops, with 97.6% RVT, 2.4% LVT and no SLVT.
The pin count sets the lane's height. The east edge carries 366 pins at 1.5 M4 tracks each,
which needs 26.35 um, against 25.2 um from the plan's 172 by 28 um outline. The die became
141.2 by 28.6 um at 52.0% starting utilization, rising to 62% after placement.

.. list-table::
   :header-rows: 1

   * - Clock
     - After global placement
     - After detailed placement
   * - clk_ln
     - +28.8 ps
     - +57.6 ps
   * - clk_fr
     - +153.4 ps
     - +160.4 ps
   * - hold at FF
     - +3.1 ps
     - +2.7 ps

The worst clk_ln path ran from ``rst_ln_n`` to the aligner's offset register, and the worst
register path from the descrambler history through the 64-bit CRC share. The lane stayed well
below its 21,000-cell estimate at every depth (generic counts 9,891 at 8, 11,840 at 12 and
13,301 at 15), so the depth was set to 15, the largest allowed, which also gives the widest
deskew range (29 ns).

The equivalence proof of the synthesized and the scan-stitched netlists against the RTL passed
in about 2 s each. The floorplan check failed as intended on the bad layout in tests/cases.
A first static IR estimate of 5.1% was made on an earlier revision with a guessed activity of
0.2. The sign-off's own analysis on the routed lane later read 0.22%, so that estimate was not
acted on.
