Release 1.2
===========

Release 1.2 is release 1.1's function laid out again to give back cells and power that closure
spent (run record Power and area recovery). Its top is signed off by
``signoff/link_bank_r12.toml``, which freezes release 1.1's ports, pins, pin order, outline
and the M8 and M9 grid, and carries the goals on placed cells, cell area, power and die area.

Release run
-----------

``make -j3 -k THREADS=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release signoff`` ran from a fresh clone
of commit c493b8a from 21:25 UTC, on the build folder of a clean checkout of commit
98bb58b: the stages are stamped by the content of their inputs, so the lane, release 1.1's
patched sources and the unchanged stages of the top were taken as built there, and the run
rebuilt the top from its shift step on. The top's sign-off ended after 23:15 UTC with SIGNOFF
FAIL: 30 checks passed and two failed, goals (the two pending rows) and record (no row of
``link_bank_r12`` in ``runs/signoff.csv`` at this commit).

.. list-table::
   :header-rows: 1

   * - Level or check
     - Run
     - Verdict and figures
   * - lane (release 1.0's)
     - ``signoff run signoff/lane.toml --release``
     - SIGNOFF PASS, 27 checks
   * - top, release 1.2
     - ``signoff run signoff/link_bank_r12.toml --release``
     - SIGNOFF FAIL, 30 checks passed (frozen against release 1.1, equiv, rtl, gatesim,
       mutants, coverage, faults 6 of 6, lvs, drc, ir, power, slack, clocks and the rest);
       failed: goals (placed cells 74,269 and cell area 11,664 um2, the pending rows) and
       record (its rows were written by the recording run after this commit)
   * - own checks on the top's database
     - ``make -k checks flat-timing clock-figures`` with release 1.2's netlist and parasitics
     - all pass

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - flat timing, both modes, SS and FF, eight lane copies with their parasitics
     - setup +5 ps (functional, SS), hold +13 ps (functional and shift, FF)
   * - clock figures at SS, lane flops included
     - clk_ln 545.2 ps, clk_fr 537.4 ps, clk_q 544.0 ps; skew 74.7 ps within, 45.8 ps between
   * - clock figures at FF
     - 341.5, 342.3, 345.2 ps; skew 45.9 ps within, 23.6 ps between
   * - scan shift, routed netlists
     - 8 top chains and the lane's, 45,193 flops in all
   * - four-state reset, release 1.2's RTL
     - outputs known 16 cycles after each release, the rst_q_n pulse counted
   * - SLVT share
     - top's own cells 1.7% (1,237 of 74,269)
   * - read latency on the routed netlists, deskew range ends included
     - 35,000 ps, spread 0, 180 reads

The record check compares a run's main figures with ``runs/signoff.csv``, and sign-off refuses
``--record`` under ``--release``. The rows of ``link_bank_r12`` were therefore written by a
recording run of their own on the same layout (bench, placement, power, slack, size and
routing, commit c493b8a: power 160.19 mW, setup +10.6 ps, hold +12.6 ps, 11,664.2 um2), and
committed after the release run had started from the commit before them.

Goals
-----

.. list-table::
   :header-rows: 1

   * - Goal
     - Release 1.2
     - Release 1.1
   * - placed cells, at most 64,000
     - 74,269, not met (pending row)
     - 80,351
   * - cell area, at most 11,000 um2
     - 11,664.2 um2, not met (pending row)
     - 12,111.2 um2
   * - power on the workload, at most 172.5 mW
     - 160.19 mW (estimate), met
     - 174.38 mW (estimate)
   * - die area of release 1.0
     - 157,697 um2, met
     - 157,697 um2

Other runs
----------

``make handoff`` in the same clean clone built release 1.2's views (top Liberty at SS, TT and
FF, LEF, netlist, SPEF, SDC by mode, GDS) and passed the view checks (LIBERTY VIEWS PASS and LEF
PORTS PASS at both levels); its manifest names commit c493b8a and a clean work tree.
``make release-hashes`` rebuilt releases 1.0 and 1.1 from a clean checkout of commit 98bb58b and
found their DEF, GDS and netlists the signed-off ones (``excerpts/release_hashes_98bb58b.txt``).
The same check in the release clone of commit c493b8a, after the floorplan and shift-step
changes, rebuilt both releases with the same hashes (``excerpts/release_hashes_c493b8a.txt``). CI on commit 98bb58b from a fresh clone with an
empty HOME on 4 threads: 10 passed, 0 failed in 599 s.

The routed top is ``link_bank_r12.png`` (``make r12-final``). Excerpts: ``excerpts/release_run_c493b8a.txt`` and the stopped run on commit cfd1b55,
``excerpts/release_run_cfd1b55.txt``.
