Runs
====

One row per run that decided something. Slack is setup at SS with 5% derates and the
specification's uncertainties, hold at FF, both in ps. Before the clock tree the clocks are
ideal. Overflow is the global router's count of tracks over capacity. Each run has a record.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS clk_ln / clk_fr / clk_q
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - `lane_first_placement`_
     - lane, depth 12
     - placement
     - +57.6 / +160.4 / -
     - 0
     - +2.7
     - -
     - -
     - 2,272 um2 cells, 62%
   * - `top_first_placement`_
     - top
     - placement
     - -249 / -232 / -58 (scan_en); -7.9 / +112.6 / +448 without
     - -
     - -11.6
     - 0 (after 7 rounds)
     - -
     - 561.6 x 280.8 um die, 54%
   * - `lane_signoff`_
     - lane, depth 15
     - sign-off
     - +68.0 / +215.6 / -
     - 0
     - +13.6
     - 23
     - 0
     - 2,639 um2 cells, 63.8%

   * - `top_first_route`_
     - top
     - detailed route, sign-off timing
     - setup met at SS, TT and FF in both modes
     - 0
     - -70 (shift, SS); func met
     - 0
     - 0 after detailed route
     - 83,933 um2, 54%

   * - `top_clock_closure`_
     - top, eight layouts
     - detailed route, flat checks; sign-off timing on the second
     - met at SS in the flow; flat +71 (SS)
     - 0
     - flat +8 (FF); shift met
     - 49 over the adjusted capacity, none over the tracks
     - 0 after detailed route
     - 84,807 um2, 55%

   * - `top_signoff`_
     - top, commit c0ed737
     - full sign-off, 28 of 29 checks passed
     - +142.6
     - 0
     - +11.0
     - 0
     - 0
     - 12,884 um2 own cells, 157,700 um2 die
   * - `top_signoff`_
     - top, commit f6d9ec4
     - full sign-off, SIGNOFF PASS
     - +105.4
     - 0
     - +7.1
     - 0
     - 0
     - 12,630 um2 own cells, 157,700 um2 die

   * - `closure`_
     - top, commit 82e9009
     - detailed route, flat checks, ECO trim in a scratch copy
     - flat +27.5 before the trim, +99.8 in the flow after
     - 0
     - flat +15 (FF)
     - 0
     - 0
     - forwarded clocks, clk_ln 519.4 ps
   * - `release_1.0`_
     - both levels, commit 5c83183, fresh clone
     - full sign-off; lane SIGNOFF PASS, also with --release; top 29 of 30 checks
     - +96.8
     - 0
     - +11.5
     - 0
     - 0
     - 12,103 um2 own cells, 157,697 um2 die

   * - `release_1.0`_
     - both levels, commit af521f1, fresh clone, release bars
     - full sign-off, SIGNOFF PASS at both levels, own checks pass
     - +96.6
     - 0
     - +10.2
     - 0
     - 0
     - 12,103 um2 own cells, 157,697 um2 die
   * - `eco_fault_injection`_
     - top, release 1.1, ECO on release 1.0's routed top (commit d3a6c04)
     - ECO to GDS, full sign-off of the ECO's configuration, SIGNOFF PASS, frozen check passes
     - +96.6
     - 0
     - +11.3
     - 0
     - 0
     - 12,111 um2 own cells, 46 cells added, 157,697 um2 die
   * - `release_1.1`_
     - both levels, commit d3a6c04, fresh clone, release bars
     - full sign-off with the ECO, SIGNOFF PASS at both levels, own checks pass
     - +96.6
     - 0
     - +11.3
     - 0
     - 0
     - 12,111 um2 own cells, 157,697 um2 die
   * - `power_area_recovery`_
     - top, release 1.2, commit c493b8a
     - routed, recording sign-off run (bench, placement, power, slack, size, routing)
     - +10.6
     - 0
     - +12.6
     - 0
     - 0
     - 11,664 um2 own cells, 74,269 placed, 160.2 mW (estimate)
   * - `release_1.2`_
     - both levels, commit c493b8a, fresh clone, release bars
     - lane SIGNOFF PASS, own checks pass, top SIGNOFF FAIL on goals and record only
     - +10.6
     - 0
     - +12.6
     - 0
     - 0
     - 157,697 um2 die, frozen check against release 1.1 passing
   * - `power_area_recovery`_
     - top, release 1.2, commit be9de6f
     - routed, fresh clone from an empty build folder; sign-off timing of a recording run
     - +96.0
     - 0
     - +10.5
     - 0
     - 0
     - 11,340.5 um2 own cells, 69,441 placed, 159.1 mW (estimate)
   * - `release_1.2`_
     - both levels, commit be9de6f, fresh clone, release bars
     - lane SIGNOFF PASS, own checks pass, top SIGNOFF FAIL on goals and record only
     - +96.0
     - 0
     - +10.5
     - 0
     - 0
     - handoff views, release hashes and CI pass on be9de6f
   * - `release_1.2`_
     - top, layout of be9de6f, recording run in the release clone
     - 8 checks pass; 15 figures written to runs/signoff.csv, each equal to the release run's
     - +96.0
     - 0
     - +10.5
     - 0
     - 0
     - 159.14 mW with the lanes (estimate), 11,340.5 um2
   * - `release_1.2`_
     - top, layout of 349f098, fresh clone, recording run
     - 8 checks pass; 15 figures written to runs/signoff.csv; own checks, release hashes,
       hand-off views and CI pass; no release run yet
     - +45.1
     - 0
     - +11.8
     - 0
     - 0
     - 158.50 mW with the lanes (estimate), 10,880.4 um2, 66,284 placed
   * - `release_1.2`_
     - top, layout of cfdf609, recording run on the release clone's build
     - 8 checks pass; 15 figures written to runs/signoff.csv (c414c26); own checks and CI pass
     - +100.8
     - 0
     - +10.7
     - 0
     - 0
     - 158.37 mW with the lanes (estimate), 10,751.3 um2, 63,262 placed
   * - `release_1.2`_
     - both levels, commit cfdf609, release clone, release bars
     - lane SIGNOFF PASS; top 27 checks passed, none failed, killed (memory) during routing
     - +100.8
     - 0
     - +10.7
     - 0
     - 0
     - second release run at c414c26 ended with the session, no verdict
   * - `release_1.2`_
     - both levels, layout of cfdf609, commit 28ef966, new machine, empty build folder,
       release bars
     - lane SIGNOFF PASS (27 checks), top SIGNOFF PASS (32 checks), own checks pass
     - +100.8
     - 0
     - +10.7
     - 0
     - 0
     - 158.37 mW with the lanes (estimate), 10,751.3 um2, 63,262 placed
   * - `release_1.2`_
     - top, layout of 555e652 (scheduler patch), own checks and the function checks
     - own checks pass (flat setup +71, hold +15); bench with due_order, coverage and mutants
       pass; recording run SIGNOFF OPEN, 30 checks passed, goals open on placed cells and area
     - +109.6
     - 0
     - +11.2
     - 0
     - 0
     - 67,707 placed, 11,324.3 um2, 158.35 mW (estimate)
   * - `release_1.2`_
     - top, layout of 555e652, memory clock lead 55 ps (attempt at the cell goals)
     - route; own checks and sign-off not run
     - met (TNS 0)
     - 0
     - +14.6
     - -
     - -
     - 67,265 placed, design area 41 um2 less; not taken
   * - `release_1.2`_
     - top, layout of 555e652, no repair buffers below x4 (attempt at the cell goals)
     - route; own checks and sign-off not run
     - met (TNS 0)
     - 0
     - +15.1
     - -
     - -
     - 68,247 placed, design area 202 um2 more; not taken
   * - `release_1.2`_
     - both levels, layout of 555e652, commit 35dc3c5, empty build folder, release bars
     - lane SIGNOFF PASS (27 checks), top SIGNOFF FAIL on the two goals alone (31 checks
       passed), own checks pass
     - +109.6
     - 0
     - +11.2
     - 0
     - 0
     - 67,707 placed, 11,324 um2, 158.35 mW (estimate)

.. _closure: closure.rst
.. _release_1.0: release_1.0.rst
.. _eco_fault_injection: eco_fault_injection.rst
.. _release_1.1: release_1.1.rst
.. _power_area_recovery: power_area_recovery.rst
.. _release_1.2: release_1.2.rst
.. _lane_first_placement: lane_first_placement.rst
.. _top_first_placement: top_first_placement.rst
.. _lane_signoff: lane_signoff.rst
.. _top_first_route: top_first_route.rst
.. _top_clock_closure: top_clock_closure.rst
.. _top_signoff: top_signoff.rst
