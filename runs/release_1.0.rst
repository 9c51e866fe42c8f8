Release 1.0
===========

Release 1.0 is the block as built from a fresh clone with an empty ``build/`` link, signed off
by the sign-off command under its release bars at both levels: commit af521f1, whose build
is that of 24b9e0f. Two clean-checkout runs were made. The first found one electrical miss
at the top, the second carries its fix and gives SIGNOFF PASS at both levels under the
release bars, with every own check passing. Nothing stays open in the sign-off pending list.

First clean-checkout run, commit 5c83183
----------------------------------------

``make -j2 -k THREADS=8 signoff`` in a fresh clone, started at 03:32 UTC. Both levels were
built to GDS, ECOs included, in about 8 minutes, the lane's sign-off took 7 minutes and the
top's 104 minutes on 8 cores. The lane was then run again with ``--release``.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Setup, hold
   * - lane
     - ``make signoff``, ``--record``
     - SIGNOFF PASS, 26 checks
     - +71.1 ps, +14.4 ps
   * - lane
     - ``signoff run signoff/lane.toml --release`` (14 minutes)
     - SIGNOFF PASS, 27 checks
     - +71.1 ps, +14.4 ps
   * - link_bank
     - ``make signoff``, ``--record``
     - SIGNOFF FAIL: 29 checks passed, electrical failed
     - +96.8 ps, +11.5 ps

The top's electrical check found the forwarding gates' shared enable over the slew limit::

    fail slew/func/SS: 8 pins over; worst u_forward_rx_0.u_cell/B 0.5255 ns (at most 0.32), load_slew39879/A 0.5255 ns (at most 0.32)

scan_mode holds that net in functional mode, and case analysis left it untimed in the flow,
so no repair saw it. The ECO stage now measures and repairs such nets with scan_mode free
(commit 24b9e0f). On the same routed top it resized the enable's inverter, and the worst
enable pin went to 241 ps by the flow's own extraction. Excerpts:
``excerpts/clean_5c83183_link_bank.txt``, ``excerpts/clean_5c83183_lane.txt``; port slack
of each lane: ``excerpts/clean_5c83183_ports.txt``; figures in ``signoff.csv``.

The own checks did not run in this make, since the top's sign-off failed ahead of them. The
scan shift check with the forwarded clocks held low was run on its routed netlists by hand
(``runs/closure.rst``).

Second clean-checkout run, commit af521f1
-----------------------------------------

A fresh clone of commit 24b9e0f was built with ``make -j2 THREADS=8 lane-views
link_bank-final`` (5 minutes), brought to commit af521f1, which changes only
``runs/signoff.csv`` and the Makefile's sign-off targets, and then run with
``make -j3 -k THREADS=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release signoff``, which found every
stage up to date and ran both sign-offs under the release bars and the own checks side by
side, from 05:32 UTC.

.. list-table::
   :header-rows: 1

   * - Level or check
     - Run
     - Verdict and figures
   * - lane
     - ``signoff run signoff/lane.toml --release``
     - SIGNOFF PASS, 27 checks; setup +71.1 ps, hold +14.4 ps
   * - own checks
     - ``make -k checks flat-timing clock-figures`` on the routed netlists and parasitics
     - all pass (``excerpts/clean_af521f1_checks.txt``)
   * - link_bank
     - ``signoff run signoff/link_bank.toml --release``
     - SIGNOFF PASS, 31 checks (115 minutes); setup +96.6 ps, hold +10.2 ps, all four electrical items clean

The own checks of this run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, both modes, SS and FF, eight lane copies with their parasitics
     - setup +71 ps (functional, SS), hold +15 ps (FF, both modes)
   * - clock figures at SS, lane flops included
     - clk_ln 519.2 ps, clk_fr 519.8 ps, clk_q 537.1 ps; skew 54.3 ps within, 41.0 ps between clocks
   * - clock figures at FF
     - clk_ln 321.7 ps, clk_fr 332.6 ps, clk_q 344.1 ps; skew 40.0 ps within, 36.8 ps between clocks
   * - scan shift, routed netlists
     - 8 top chains of 5,648 flops and the lane's 3,626; forwarded clocks low in all 904,959 samples
   * - four-state reset
     - outputs known 16 cycles after each release, the rst_q_n pulse counted
   * - SLVT share
     - lane 0.0%, top's own cells 1.3%, whole 0.5%, against 32%
   * - read latency on the routed netlists
     - 35,000 ps, spread 0, 90 reads

CI on commit d10b6d5, from a fresh clone with an empty build and an empty HOME on 4 threads:
9 passed, 0 failed in 575 s.

Port slack of every lane in the release run: ``excerpts/clean_af521f1_ports.txt`` (receive
setup +221.5 ps and hold +83.8 ps, transmit setup +96.6 ps and hold +64.5 ps at worst).
Verdicts: ``excerpts/clean_af521f1_link_bank.txt`` and ``excerpts/clean_af521f1_lane.txt``.
The make ran from 05:32 to 07:27 UTC and exited 0.

The top's verdict line gives clock_latency_ns 0.543 and clock_skew_ns 0.440. The command
takes both from shift mode at SS, where scan_clk reaches all 16,191 clock pins of the top
(16,176 registers and 15 lockup latches) as one clock. The latency is the mean arrival over
those pins (the shift constraints' reference register u_decoder.rd_due[1] stands at that
mean, 543.2 ps), and the skew is the spread from the divider flop u_clock_reset.div_fr at
141.5 ps to the lockup latch scan_lockup_2_2 at 581.6 ps, read from the command's arrivals
(timing/shift/SS/sta.tsv). No timing path joins those two pins in either direction. The
divider flops are clocked from the root multiplexer's net ahead of every tree, and the own
clock figures leave them out as the clocks' sources. The latch hangs on the deepest gated
clk_fr branch, where chain 2 passes into the clk_q tree. The figures are therefore the spread
of the root and the three trees in shift mode, not a skew that a path sees. The skews of
register pairs are those of the flat clock figures above, 54.3 ps within a clock and 41.0 ps
between clocks. The first run gave 0.543 and 0.439 ns by the same pins.

Items that stay open outside the sign-off command: the top's own cells (48,391 at synthesis)
exceed the 38,000 that the specification plans, though the size check passes (48,317 of at
most 57,000); power and memory paths rest on the memories' typical-only views (estimates).
The clock trunks are described as built in the implementation plan, section Clock trees: the
clock step places the root, the trunks that feed it with their repeaters and the gate copies,
and the tree builder builds every level below them.

Databases of the release
------------------------

The sha256 of release 1.0's final DEF, GDS and netlist are in ``release_1.0.sha256``, taken
from the clean checkout of d3a6c04 (the sign-off build of release 1.1), whose release 1.0 top
is built from the same frozen sources and settings; its GDS was merged there with
``make link_bank-final``. A GDS carries the time it was written in its headers, so the list
holds the hash of the GDS with those times set to zero (file sha256
1a2e95eb9ca5218f21e05f8d3006f8976f2b2bad61f633933365df66db3cd205). ``make release-hashes``
rebuilds the release with the current flow and compares; ``make release-hashes-bad`` shows the
comparison failing on a list with one digit of the DEF's hash changed.
