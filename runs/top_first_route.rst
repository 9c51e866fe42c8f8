Top level, first routed layout
==============================

The top was taken from placement through clock trees, global and detailed routing, fill and
GDS with the flow at commit 999dc69, on the lane's routed views. Sign-off was run on it with
``--only slack,electrical,clocks``. The bench's errors run still fails on this RTL (see the
sign-off pending list), so the layout is not a release candidate.

Clock trees
-----------

The clock trees were built from the root cells in the channel between lanes 3 and 4, with
repeated trunks from the clk_ln and scan_clk pins. The roots of the earlier trees got 11
delay buffers and the scan_clk inputs of the divided clocks' multiplexers 20, so that the
three trees arrive together in both modes. Mean insertion at SS (flow report, nominal,
lane flops by their view):

======== ========= ======= ======= ========
Clock    Corner    Mean    Skew    Limit
======== ========= ======= ======= ========
clk_ln   SS        771     70      600
clk_fr   SS        744     70      715
clk_q    SS        773     25      715
======== ========= ======= ======= ========

Every insertion is over its limit, and clk_ln by 171 ps. The trees were balanced to the
latest root, which the divided clocks set, so the divider, its multiplexer and the gated
branches of the bank store set the insertion of all three. This remains open.

Sign-off timing
---------------

Setup is met in both modes at all three corners, and functional hold is met. Hold fails in
shift mode on 3 to 8 endpoints, from scan_en and within the reset staging, and 166 pins of
scan_en's repair buffers break the 320 ps slew limit at SS. scan_en also reaches logic
without a port buffer. These are the next ECO's work. The excerpt is in
``excerpts/link_bank_timing.txt``.

Not run
-------

Layout, DRC, LVS and power were not run on this layout, nor was the flat timing check.
