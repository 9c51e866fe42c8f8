Top level, full sign-off
========================

The top routed with the flow of commit c0ed737, on the lane of the same commit, was run
through the whole sign-off command with 8 threads in 98 minutes. 28 checks passed and the
clock check failed, so the verdict was SIGNOFF FAIL. After the fix below, the layout of
commit f6d9ec4 was run through the whole command in 100 minutes and gave SIGNOFF PASS with
29 checks passed (excerpt of both runs in ``excerpts/link_bank_signoff.txt``). The figures of
the passing run are recorded in ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - c0ed737
     - f6d9ec4
   * - verdict
     - FAIL (clocks)
     - PASS
   * - setup slack, worst of both modes and three corners
     - +142.6 ps
     - +105.4 ps
   * - hold slack, worst
     - +11.0 ps
     - +7.1 ps
   * - cells of the top at synthesis
     - 48,291
     - 48,291
   * - cell area, lanes and memories aside
     - 12,884 um2
     - 12,630 um2
   * - die
     - 157,700 um2
     - 157,700 um2
   * - power, workload run (estimate: typical-only memory views)
     - 175.3 mW
     - 174.5 mW
   * - wire length
     - 1.86 m
     - 1.84 m

What failed
-----------

The clocks check found three clock pins over the 60 ps slew limit at TT, the worst at
126 ps::

    FAIL  clocks       14 of 16 items passed, 4634 s
            fail slew/func/TT: 125.59 ps (at most 60), scan_lockup_4_3/CLK; 3 of 16190 pins over

Chain 4 passes from the clk_ln domain into a divider flop, so its lockup latch takes its clock
from the root multiplexer's net, ahead of the matched delay. The scan step placed the latch
beside the previous flop of its chain, 130 um east of the root, and the root net, which the
tree builder leaves alone, ran there unbuffered: 153 ps of slew at SS on the latch and on the
divider flops' clock pins. The clock step now places any latch on that net at the root and
puts it in the root's region. On the rebuilt layout the latch's clock pin has 26 ps at SS,
and the divider flops' sharper clock took the flat clock figures at SS from 604 to 592 ps
(clk_ln), 602 to 566 ps (clk_fr) and 610 to 566 ps (clk_q). Flat timing passes in both modes
at SS and FF on that layout, with hold +4 ps and setup +71 ps.

Notes of the run
----------------

The memories are black boxes in DRC and LVS, and their timing, power and IR-drop figures are
estimates, since their views are typical only. ASAP7 has no LVS deck, so sign-off traced the
GDS's metal and vias to the cells' pins, and the lanes were traced to their pins only. DRC ran
on 331 of the die's 1,653 windows. The lanes were timed by their Liberty views; the flat
timing check covers their inside.

The second run's notes are the same. Its clock check passed all 16 items.

Not covered by sign-off
-----------------------

The transmit words timed against the clk_ln edge at its pin miss by 440 ps on the passing
layout (``make transmit-budget``); sign-off counts port budgets from the mean clock arrival
and passes them. The miss stays in the pending list, for the reasons in the implementation
plan.
