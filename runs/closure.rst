Closure: forwarded clocks, clock margin and ECO
================================================

The transmit words missed their budget by 440 ps against the clk_ln pin on the layout of
commit f6d9ec4, and clk_ln's insertion stood at 591.8 ps against 600 ps with no margin. The
specification now times each lane's words against forwarded copies of clk_ln at their own
pins, the clock trees are matched where the crossings lie, and an ECO stage on the routed
database centres the transmit clocks. This record gives each failing class with its cause,
fix and figures, from the flow's reports, the project's own checks and sign-off.

Port timing
-----------

Cause. The output delay of 450 ps counted from the clk_ln edge at the pin, while the retiming
registers' clock arrives after the whole insertion. A run on the placed layout of commit
97cb720 (``make link_bank-transmit-floor``) gave the retiming registers a trunk of their own
from the pin buffer, with no balance against the rest of clk_ln::

    arrival at the retiming registers, ss, no derates: 527.1 to 573.3 ps
    latest clock at the retiming registers, ss, 5% derates: 602.0 ps; slack with no clock-to-output or port delay: -82.0 ps

Fix. Forwarded clocks rx_clk_N and tx_clk_N (commit 58eeeec), generated clocks on their ports
and port delays against them (commit 97cb720), built by the clock step (``forward.tcl``).

The clock step judged the windows on wires estimated at placement. Routed, the transmit trunk
was about 100 ps faster at SS than estimated (tx_clk_6 at its port buffer: 394 ps estimated,
289 ps routed), so the words kept 13 ps to the setup bound at SS and 106 ps to the hold bound
at FF. The ECO stage (``forward_trim.tcl``, commit c3fe0ec) measures both bounds on its own
extraction, one corner at a time, and adds delay cells behind the trunk's tap::

    eco: transmit clocks, setup margin ss 13.1 ff 241.7, hold margin ss 222.6 ff 105.6, delay cell ss 20.7 ff 13.3 ps; 3 cells leave 63.8 ps

.. list-table:: Worst transmit setup, ps
   :header-rows: 1

   * - Layout
     - Reference
     - SS setup
   * - commit f6d9ec4
     - clk_ln pin (own check ``transmit-budget``)
     - -439.7
   * - commit 82e9009, before the ECO trim
     - tx_clk_N pin, flat timing with extracted parasitics
     - +27.5
   * - commit 5c83183, release build
     - tx_clk_N pin, sign-off
     - +96.8 (lane 6; all lanes in ``excerpts/clean_5c83183_ports.txt``)

Parasitics
----------

Cause. The forwarded chains' nets were named like their cells (``rx_clk_1_chain_5``), and SPEF
names a net's inner nodes ``NET:N``, which the reader took for pins of the cell of that name::

    [WARNING STA-1652] .../parasitics/SS.spef line 2320414, pin rx_clk_1_chain_5:10 not found.

Fix. The nets are named ``PREFIX_net_N`` (commit e1c5294). Seen in a partial sign-off run of
the layout of commit 82e9009, which was stopped; the release run reads every net.

Own checks and bench
--------------------

- Flat timing counted the sixteen forwarded clock ports as unconstrained endpoints
  (``clock problem ff: constraints: Warning: There are 16 unconstrained endpoints.``). The
  timer leaves a generated clock's own port out of output delays, as sign-off's
  ``constrained`` check does, so the check now leaves those ports out (commit 4c45c3c).
- The lane's sign-off builds the top's bench, whose file list lacked the clock enable
  wrapper, so bench, coverage, mutants, gate simulation and power failed to build
  (``Cannot find file containing module: 'AND2x4_ASAP7_75t_R'``). Fixed in commit 4c45c3c;
  the lane then passed again.
- The scan shift check now drives clk_ln while shifting and requires all sixteen forwarded
  clocks low in every half period; a copy of the routed top with the forwarding enables tied
  high must fail it (``make scan-shift-forwarded-bad``).

Clock insertion
---------------

Cause. The flow padded clk_ln until its mean over all sinks equalled clk_fr's. The lanes'
own clk_ln and clk_fr trees are equally deep, so that put the lanes' clk_ln pins 20 to 34 ps
after clk_fr's, and the lanes hold most of the crossings.

Fix. clk_ln is matched to clk_fr at the lanes' pins (commit 82e9009). The flow's report at the
tree, on one placement::

    before:  clk_ln  ss   568.7 min   595.3 mean   626.1 max
    after:   clk_ln  ss   539.2 min   565.2 mean   595.4 max

.. list-table:: Flat clock figures at SS, nominal, lane flops included, ps (``make clock-figures``)
   :header-rows: 1

   * - Build
     - clk_ln
     - clk_fr
     - clk_q
     - skew within
     - skew between
   * - f6d9ec4
     - 591.8
     - 565.9
     - 565.5
     - 57.8
     - 53.6
   * - 82e9009, build in the working tree
     - 519.4
     - 520.2
     - 537.3
     - 54.3
     - 41.0
   * - af521f1, clean checkout
     - 519.2
     - 519.8
     - 537.1
     - 54.3
     - 41.0

The two builds of the matched trees gave the same clock tree report to the last digit at the
tree step, and final figures within 0.2 ps, since the flow repeats exactly at a fixed thread
count. The clock step places the root, the trunks that feed it with their repeaters and the
gate copies, and the tree builder builds every level below them; the implementation plan,
section Clock trees, describes the structure as built.

Classes without a failure in this round
---------------------------------------

Hold, electrical limits, IR drop, DRC, LVS and routing passed in every sign-off run of this
round. The kit has no antenna rules, so sign-off's antenna check has nothing to judge.

Electrical
----------

Cause. The first clean-checkout sign-off (``release_1.0.rst``) found the forwarding gates'
shared enable over the slew limit at SS and TT::

    fail slew/func/SS: 8 pins over; worst u_forward_rx_0.u_cell/B 0.5255 ns (at most 0.32), load_slew39879/A 0.5255 ns (at most 0.32)

scan_mode holds the enable in functional mode, and case analysis leaves such a net untimed in
the flow, so neither repair nor the ECO's figures saw it.

Fix. The ECO counts slew violations with scan_mode free and runs repair_design so (commit
24b9e0f). On the routed top of 5c83183 it found the same 8 pins and resized the enable's
inverter; the worst enable pin went from 525 ps to 241 ps by the flow's extraction, and the
ECO reports none left::

    eco: 8 slew violations on nets that scan_mode holds
    eco: 0 slew violations left on nets that scan_mode holds

Port slack of every lane
------------------------

Sign-off of the release build of commit 5c83183, worst of each lane's 64 words
(``excerpts/clean_5c83183_ports.txt``, written by ``port_slack.py``), ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Receive setup
     - Receive hold
     - Transmit setup
     - Transmit hold
   * - SS
     - 218.7 to 226.7
     - 192.0 to 196.2
     - 96.8 to 170.7
     - 152.6 to 178.2
   * - FF
     - 402.6 to 406.5
     - 83.8 to 87.1
     - 282.1 to 327.6
     - 64.5 to 89.1

The receive clocks leave later than the windows need, by the same estimate error as the
transmit trunk; receive setup still keeps over 218 ps, so the chains were left as built.
The shift simulation on the routed netlists of that build holds the forwarded clocks low in
all 904,959 samples while clk_ln runs (``make scan-shift``), and every bench run checks them
low in a shift-mode stretch, on the RTL and in sign-off's gate-level simulation.
