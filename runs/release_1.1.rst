Release 1.1
===========

Release 1.1 is release 1.0 with upstream fault injection, made as an ECO on release 1.0's
routed top (run record ECO: upstream fault injection). It is signed off from a fresh clone of
commit d3a6c04 with an empty ``build/`` link, by the sign-off command under its release bars
at both levels, with every own check passing.

``make -j3 -k THREADS=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release signoff`` ran from 12:12 to
13:57 UTC and exited 0. It built the lane and release 1.0's top from the frozen sources,
applied the patches in ``eco/`` to a copy, synthesized it, ran the ECO script on the routed
top, and then ran both sign-offs and the own checks on the ECO's database side by side.

.. list-table::
   :header-rows: 1

   * - Level or check
     - Run
     - Verdict and figures
   * - lane (release 1.0's)
     - ``signoff run signoff/lane.toml --release``
     - SIGNOFF PASS, 27 checks; setup +71.1 ps, hold +14.4 ps
   * - top, release 1.1
     - ``signoff run signoff/link_bank_eco.toml --release``
     - SIGNOFF PASS, 32 checks; setup +96.6 ps, hold +11.3 ps; frozen passes with 46 cells
       added, none removed, resized or moved, 114 nets rerouted; record within 2% of
       ``signoff.csv``
   * - own checks on the ECO's database
     - ``make -k checks flat-timing clock-figures`` with the ECO's netlist and parasitics
     - all pass

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - flat timing, both modes, SS and FF, eight lane copies with their parasitics
     - setup +71 ps (functional, SS), hold +14 ps (functional, FF) and +11 ps (shift, FF)
   * - clock figures at SS, lane flops included
     - clk_ln 519.2 ps, clk_fr 519.9 ps, clk_q 537.2 ps; skew 54.3 ps within, 41.2 ps between
   * - scan shift, routed netlists
     - 8 top chains (chain 2 of 5,657 flops, the others 5,648) and the lane's 3,626
   * - four-state reset, patched RTL
     - outputs known 16 cycles after each release, the rst_q_n pulse counted
   * - SLVT share
     - lane 0.0%, top's own cells 1.3%, whole 0.5%
   * - read latency on the routed netlists, deskew range ends included
     - 35,000 ps, spread 0, 180 reads; at 30 ns every frame discarded as specified

Excerpts: ``excerpts/clean_d3a6c04_link_bank_eco.txt``, ``excerpts/clean_d3a6c04_lane.txt``,
``excerpts/clean_d3a6c04_checks.txt``. CI on the same commit from a fresh clone with an empty
HOME on 4 threads: 10 passed, 0 failed in 522 s.

Later commits change documents and records, and add four ``[[fault]]`` entries in the new
logic, which a run of their own (``--only faults``, commit 2c52d63) shows caught. The
hand-off views of release 1.1 (``make handoff``) were first built during the work on the ECO
from a 4-thread build, whose layout differs from the signed-off one.

Hand-off views from the signed-off layout
-----------------------------------------

``make THREADS=8 handoff`` was run in the clean checkout of d3a6c04 above, on its 8-thread
build, whose final DEF, GDS and netlist are the signed-off ones. Only the top's views were made;
the lane's came from the same build. The view checks passed: Liberty of both levels at SS, TT
and FF (lane 430 pins, top 1,063 signal pins, every arc set present) and the LEF ports against
the netlists (LIBERTY VIEWS PASS and LEF PORTS PASS at both levels). The manifest states a clean
work tree at d3a6c04. Its lines for the top, with the first 12 digits of each sha256:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - sha256
   * - link_bank/link_bank.gds
     - 308,463,722
     - 59e515bfce3a (the signed-off GDS)
   * - link_bank/link_bank.v
     - 10,057,356
     - 3da9bb116b95 (the signed-off netlist)
   * - link_bank/link_bank.lef
     - 167,949
     - 50de7c68157a
   * - link_bank/link_bank_ss.lib, _tt.lib, _ff.lib
     - 2,783,144, 2,778,281, 2,750,363
     - c44333443bfa, da19e12bfdd7, 930beb3f1bce
   * - link_bank/link_bank_ss.spef (TT and FF the same extraction)
     - 215,627,655
     - 042a8720d8c9
   * - link_bank/link_bank_func.sdc, _shift.sdc
     - 4,415, 1,926
     - 5d34a4142046, 2ad7a7a72e8a

Databases of the release
------------------------

The sha256 of release 1.1's final DEF, GDS and netlist from the clean build of d3a6c04 are in
``release_1.1.sha256``. A GDS carries the time it was written in its library and structure
headers, so the list holds the hash of the GDS with those times set to zero; the file's own
sha256 is 59e515bfce3a7ff109b0aca6ed362b9dbba4608cf4bd12ad21bef75d49166332.
``make release-hashes`` rebuilds releases 1.0 and 1.1 with the current flow and compares them
with these lists (``flow/release_hashes.py``).
