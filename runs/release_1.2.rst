Release 1.2
===========

Release 1.2 is release 1.1's function laid out again to give back cells and power that closure
spent (run record Power and area recovery). Its top is signed off by
``signoff/link_bank_r12.toml``, which freezes release 1.1's ports, pins, pin order, outline
and the M8 and M9 grid, and carries the goals on placed cells, cell area, power and die area.

Layout of commit 555e652
------------------------

Commit 555e652 patches release 1.2's scheduler (``release_1.2/02_scheduler_due_time.patch``) so
that every read is a candidate from the clk_q edge that the due time rule gives. Before it,
only the first read of a frame and group whose bank was open went straight to a bank head. The
others went through the staging FIFO, which moved one read per clk_q cycle into the tag memory
in arrival order, and a refill 4 ns later. A contention-free read in read slot 1, 2 or 3 beside
a read of another bank of its group left 8 or 10 ns late (43 or 45 ns), three reads of one group
in one frame issued out of the rule's order, and a read behind full heads or behind staged reads
of other banks waited up to 15 edges. Now the first read of each bank for an edge goes straight
to a free head from the arriving frame or from a one-cycle hold of the frame before it, and the
bank that issues takes its next staged read from anywhere in the FIFO when it would otherwise be
left without a head. A read taken from behind the front returns its credit when the front of
the FIFO passes it. Flow, lane views, outline, pins, margins, derates and uncertainties are
unchanged; the layout was built at 8 threads from the builds of the earlier release run, whose
lane and releases 1.0 and 1.1 the content stamps found current.

.. list-table::
   :header-rows: 1

   * - Run on the layout of 555e652
     - Result
   * - bench test due_order before and after the patch, Verilator build of the patched copy
       as the sign-off builds it (``excerpts/due_order_555e652.txt``)
     - before (6605770): 48 of 88 directed reads off the rule's word-time with either transmit
       pad, for example 43 ns against 35 for case A in slot 1; after: 88 of 88 directed reads
       and 11,821 to 12,161 random reads per run at the rule's word-times, seeds 1 to 5, both
       pads
   * - ``signoff run signoff/link_bank_r12.toml --only lock,design,bench,coverage,mutants`` at
       f461981 (due_order in the bench's list)
     - 5 checks pass: bench 16 of 16 items, coverage 99.57% of lines and 99.22% of branches,
       mutants 30 of 30 and 20 of 20; 1,750 lines per 1,000 frames, latency 35,000 ps,
       spread 0
   * - ``make -j2 THREADS=8 r12-final r12-added-cells`` (``excerpts/added_cells_555e652.txt``)
     - 67,707 placed cells (52,564 at synthesis, 15,925 added), about 11,324 um2 of cells:
       the placed-cell and cell-area goals are missed (pending rows)
   * - ``make -j2 -k THREADS=8 signoff-checks`` (``excerpts/own_checks_555e652.txt``)
     - all pass: flat timing setup +71 ps (functional, SS), hold +15 ps (functional and
       shift, FF); clock insertion 533.0, 534.3 and 552.6 ps at SS, skew within clk_fr 71.5
       ps, worst crossing 66.8 ps; scan shift, 8 top chains of 45,533 flops; four-state
       reset; SLVT 1.6% of the top's own cells (1,112 of 67,707); read latency on the routed
       netlists 35,000 ps, spread 0
   * - ``make -j2 THREADS=8 handoff`` in the working copy at 8718803, clean work tree
       (``excerpts/handoff_8718803.txt``)
     - view checks pass; the delivered shift SDC equals the two files that sign-off reads,
       and the delivered netlists and parasitics meet setup (+71 ps at SS) and hold (+15 ps
       at FF) with the delivered SDCs in both modes
   * - ``make THREADS=8 release-hashes`` at 8718803 (``excerpts/release_hashes_8718803.txt``)
     - RELEASE HASHES PASS: releases 1.0 and 1.1 unchanged
   * - CI, fresh clone of ac1c5a0, empty HOME and build folder, 8 threads
       (``excerpts/ci_ac1c5a0.txt``)
     - 10 passed, 0 failed in 821 s
   * - ``signoff run signoff/link_bank_r12.toml --record`` in a clean clone of 8292f05, with
       the lane's sign-off and the own checks beside it
     - SIGNOFF OPEN, 30 checks passed, 14:25 to 17:15 UTC: goals 9 of 11, open on the two
       pending rows (67,707 placed cells, 11,324.3 um2); record renewed, 15 figures written to
       ``runs/signoff.csv``: setup +109.6 ps, hold +11.2 ps, power 158.35 mW (an estimate;
       clock 4.66, sequential 7.49, combinational 8.20, macros 137.99), wire length 1.804 m,
       93,793 timed endpoints (``excerpts/record_run_555e652.txt``). The lane's sign-off there
       gave SIGNOFF PASS (26 checks) and the own checks passed again
   * - ``make -j3 -k THREADS=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release signoff`` in a clean
       clone of 35dc3c5 whose build folder started empty, 17:35 to 20:12 UTC
       (``excerpts/release_run_35dc3c5.txt``)
     - every level rebuilt from the committed files to the same final DEF (sha256
       03a494a5...). Lane SIGNOFF PASS (27 checks) under the release bars; top SIGNOFF FAIL
       with 31 checks passed and only goals failed, on placed cells (67,707 against 64,000)
       and cell area (11,324 against 11,000 um2), which the release bars do not accept as
       pending; record 17 of 17, faults 6 of 6, frozen 6 of 6. Every own check passes again
   * - ``signoff run signoff/link_bank_r12.toml --only lock,design,bench`` and ``--only
       coverage,mutants`` at cc52e48, with the test yield in the bench
     - pass: bench 16 of 16 items, coverage 99.57% of lines and 99.22% of branches, mutants
       30 of 30 and 20 of 20
   * - CI, fresh clone of 3eb891a, empty HOME and build folder, 8 threads
       (``excerpts/ci_3eb891a.txt``)
     - 10 passed, 0 failed in 570 s

.. list-table::
   :header-rows: 1

   * - Added cells by kind
     - Layout of 555e652
     - Layout of cfdf609
   * - clock tree builder and scripts, forwarded clocks
     - 1,130
     - 1,408
   * - hold, functional
     - 2,891
     - 2,620
   * - hold, shift mode
     - 287
     - 0
   * - setup repair
     - 907
     - 1,019
   * - electrical repair
     - 9,608
     - 9,041
   * - port buffers, scan, other
     - 1,102
     - 1,092
   * - total
     - 15,925
     - 15,180

Of the 4,445 more placed cells, 3,698 come from synthesis and 745 from layout. The scheduler's
electrical repair grew by 464 cells and the frame receiver's by 299, on the new paths from the
arriving frame into the heads. The shift-mode hold step now adds 287 cells, in the scheduler
(129) and the bank store (128).

A leaner version of the patch was tried against the goals: each bank's second head on clk_fr,
so that a read of a frame ending between clk_q edges goes straight into it and the four-word
hold of that frame goes, and the staging FIFO's per-bank counters and queue write pointers
taken from state that the patch already holds. It passed the scheduler harness (12 runs, no
mismatch), a lockstep comparison with 555e652's scheduler and the bench with due_order, and
saved 2,076 cells in the scheduler alone but only 584 at the top's synthesis, where the saving
ranged from 193 cells more to 1,387 fewer over five synthesis seeds. That leaves the top some
3,000 cells over the placed-cell goal, and it moves 544 head registers to clk_fr, so it was not
laid out or taken into the release.

Cell goals with the mended scheduler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two more attempts went after the cells that layout adds, each on a cause read from the layout
of 555e652 by tracing its routed database. Each ran in a clone of 35dc3c5 at 8 threads with one
make variable set on the command line (``excerpts/goal_attempts_35dc3c5.txt``). Neither reached
the goals, so with the leaner patch above three attempts have missed them, and both goals stay
on the pending list with the layout of 555e652 as the best figure. What limits them is the
patch's 3,698 cells at synthesis, where the layout of cfdf609 had 738 cells to spare.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cause read from the layout of 555e652
     - Placed cells, design area
     - Outcome
   * - memory clock lead 55 ps in place of 40 (``R12_MEMORY_CLOCK``)
     - 2,144 of the 2,891 functional hold cells stand before the data memories' write-data
       pins, which ask 50 ps of hold
     - 67,265 (442 fewer), 83,207 um2 (41 less)
     - functional hold fell to 1,705 cells, but shift-mode hold rose to 1,165 (1,043 in the
       bank store). The memory tree then took no delay buffer, so the lead was its natural
       62 ps, and clk_fr's arrivals at SS spread over 120.8 ps against 94.7. Not taken
   * - no repair buffers below size x4 (``R12_DONT_USE_CELLS`` with BUFx2 and BUFx3)
     - 5,150 of the repair buffers are of size x2 or x3, about 80 um apart on long nets, and
       their loads see 120 to 200 ps of slew at SS against the 320 ps limit
     - 68,247 (540 more), 83,450 um2 (202 more)
     - electrical repair rose from 9,608 to 11,024 cells, so the buffers' strength does not
       set their spacing. Not taken

The own clock figures, flat timing and sign-off were not run on these two layouts.

Turn rule of the SRAM slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~

By reading of the RTL, a group that alone has a write backlog could give up its read in two
consecutive windows that end on a control word-time, since the turn logic does not pass over a
group that gave up the last read. The bench's test yield (``tb/link_bank_yield.svh``, hooked by
``release_1.2/04_yield_tests.patch``, chained after workload in the sign-off's bench) settles
it by a run. Group 2 alone gets writes, sent as soon as each write credit returns or in pairs
released on and between clk_q edges, beside its own reads at its issue rate, first alone and
then beside reads of the other groups at bank latencies 0 to 4. A reference of the due time
rule predicts the word-time of every line, and a difference that one group's give-up explains
at the edge of a window that ends on a control word-time counts as that give-up. The test fails
on a give-up in two consecutive such windows, a read given up that does not issue at the next
clk_q edge, a give-up at any other edge or by a group without writes, any line off the rule, and
fewer than 32 give-ups by group 2. Every written line is read back and compared.

The patched scheduler passes (``excerpts/yield_cc52e48.txt``): 161 give-ups by group 2 in
2,795 such windows, at least 6 windows apart, 7,427 lines compared; seeds 2 and 3, transmit pad
1 and a chain after errors pass too. A write credit takes 40 to 42 ns from release to release to
come back and be spent, against 8 ns between such windows, so a host within its credits cannot
refill both entries in time. In a separate build with a probe, the give-ups that the test
inferred matched the scheduler's yield signal at 129 of 129 edges. Copies of the scheduler that
hold the backlog two clk_q cycles longer, allow a give-up at every edge, or hold a give-up for a
second edge each fail the test with its message.

Left unchecked: a give-up is invisible in a window where group 2 has no read placed; the test
does not check that the group had both entries ready, only that it had writes; the turn order
among several groups with a backlog is not exercised; reads that wait for a write are left out
to keep the reference exact. The probe showed that the scheduler gives up the read 4 to 8 ns
after it samples the backlog, by which time the buffer had drained in all 129 cases, so each
give-up delayed a read by one clk_q cycle and no write took the freed slot. The interface
specification bounds the delay to one cycle but does not say how soon the give-up follows the
backlog.

Layout of commit cfdf609
------------------------

Commits 94f4f37 and cfdf609 change release 1.2's flow once more: after the repairs' buffers
with 600 ps or more of setup slack come out, each net that then breaks a slew or load limit
first tries the larger sizes of its driver's own kind, and repair_design buffers only what
sizing cannot mend; from placement on, scan flops may take the sizes SDFHx1 to SDFHx4 (run
record Power and area recovery; implementation plan, section Electrical repair at placement
and attempts 17 and 18). RTL, lane views, outline, pins, margins, derates and uncertainties are
unchanged. 94f4f37 gave the stages behind the tree release 1.2's list of barred cells without
the SLVT bar of the data paths; cfdf609 restored it.

The release clone is a clone of this repository kept for release runs, with a clean work
tree, pulled to cfdf609. Its build folder held the lane and releases 1.0 and 1.1, built there
earlier from the same files, which the content stamps found current; make built release 1.2's
top anew from synthesis at 8 threads (final DEF sha256 00d1134a39fd7a4c..., GDS and netlist in
the run's folder). The recording run and the second release run ran in a second clone with a
clean work tree, into whose build folder the release clone's builds were copied unchanged.

.. list-table::
   :header-rows: 1

   * - Run on the layout of cfdf609
     - Result
   * - ``make -j3 -k THREADS=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release signoff`` in the
       release clone at cfdf609, from 23:16 UTC (``excerpts/release_run_cfdf609.txt``)
     - lane: SIGNOFF PASS under the release bars, 27 checks, record passing. Top: 27 checks
       passed (lock, size, structure, design, bench, coverage, placement, frozen, crossings,
       equiv, rtl, gatesim, mutants, electrical, parasitics, slack, corners, grid, drc, power,
       lvs, ir, macros, exceptions, clocks, constrained, sdc) and none failed; then, at 03:23
       UTC with the routing check still running, the kernel's out-of-memory handler killed
       the sign-off (16.8 GB) while the second release run shared the machine. No verdict;
       routing, goals and record did not finish. Its record check would have compared with
       the rows of 349f098's layout, whose setup slack is not within 2% of the period of this
       layout's
   * - own checks of that run (``excerpts/own_checks_cfdf609.txt``)
     - all pass: flat timing setup +71 ps (functional, SS), hold +15 ps (functional, FF) and
       +14 ps (shift, FF); scan shift, 8 top chains and the lane's, 45,193 flops, forwarded
       clocks low throughout shift; four-state reset; SLVT 2.2% of the top's own cells (1,387
       of 63,262); read latency 35,000 ps, spread 0, 180 reads across the deskew range; clock
       figures below
   * - ``signoff run signoff/link_bank_r12.toml --record --only
       bench,size,placement,routing,slack,power,constrained,exceptions -j 6`` in the second
       clone, with the lane's sign-off report of the release run, 23:37 to 02:28 UTC
     - 8 checks pass; 15 figures written to ``runs/signoff.csv`` (commit c414c26): cell area
       10,751.3 um2, power 158.37 mW with the lanes (estimate), setup +100.8 ps, hold
       +10.7 ps, wire length 1.769 m, 92,100 timed endpoints, 5 exceptions, no excepted
       endpoint (``excerpts/record_run_cfdf609.txt``)
   * - ``make -j3 -k THREADS=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release signoff`` in the
       second clone at c414c26 (cfdf609 with the renewed record), nothing rebuilt, from
       02:41 UTC
     - ended with the session's runs before a verdict: the lane's sign-off gave SIGNOFF PASS
       under the release bars (27 checks, record passing); the top's had passed 19 checks by
       04:40 UTC and failed none
   * - ``make -j3 -k THREADS=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release signoff`` in a new
       release clone at 28ef966 (cfdf609's layout, records only after it) on a new machine,
       whose build folder started empty, alone on the machine but for simulations, 11:57 to
       14:15 UTC (``excerpts/release_run_28ef966.txt``)
     - every level rebuilt from the committed files, the top's final DEF equal to that of
       the first release run (sha256 00d1134a39fd7a4c...). Lane: SIGNOFF PASS under the
       release bars, 27 checks. Top: SIGNOFF PASS under the release bars, 32 checks passed
       (goals 11 of 11, record 17 of 17, routing in 2.0 hours), antenna and rebuilt not
       applicable. Own checks all pass, with the figures of the first release run. make
       exited 0
   * - ``make THREADS=8 release-hashes`` in the release clone at bc9e7d5, whose files for
       releases 1.0 and 1.1 are cfdf609's
     - RELEASE HASHES PASS: releases 1.0 and 1.1 rebuilt with the signed-off DEF, GDS and
       netlist (``excerpts/release_hashes_bc9e7d5.txt``)
   * - ``make THREADS=8 handoff`` in the release clone at 23a3182 (records only after
       cfdf609)
     - view checks pass; the manifest names commit 23a3182 and a clean work tree; only the
       top's views were rebuilt (``excerpts/handoff_23a3182.txt``)
   * - CI, fresh clone of cfdf609, empty HOME, 4 threads, beside the release and recording
       runs
     - 10 passed, 0 failed in 1,063 s (``excerpts/ci_cfdf609.txt``)

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of cfdf609
     - Layout of 349f098
   * - placed cells, goal at most 64,000
     - 63,262, met
     - 66,284, not met
   * - cell area, goal at most 11,000 um2
     - 10,751.3 um2, met
     - 10,880.4 um2, met
   * - power on the workload, goal at most 172.5 mW
     - 158.37 mW (estimate), met
     - 158.50 mW (estimate), met
   * - sign-off setup at SS, hold at FF
     - +100.8 ps, +10.7 ps
     - +45.1 ps, +11.8 ps
   * - flat timing: setup at SS, hold at FF (functional and shift)
     - +71 ps, +15 and +14 ps
     - +26 ps, +15 ps
   * - clock insertion at SS, clk_ln, clk_fr, clk_q
     - 533.3, 527.7, 534.5 ps
     - 535.2, 551.2, 560.6 ps
   * - skew within a clock, between clocks, SS and FF
     - 84.6 and 70.0 ps; 56.6 and 44.0 ps
     - 99.0 and 53.0 ps; 63.6 and 31.1 ps

The skew within clk_fr at SS is back inside the flow's 90 ps aim (84.6 ps); the worst skew
between clocks, clk_q to clk_fr into the memories, rose from 53.0 to 70.0 ps at SS, inside the
aim. Sign-off setup rose from +45.1 to +100.8 ps, so the record of 349f098's layout no longer
held within 2% of the period, and the recording run renewed it.

Runs stopped on the way: the release run of e951147 (349f098's layout), from 21:40 UTC, gave
SIGNOFF PASS at the lane under the release bars (27 checks) and was stopped at 22:25 UTC during
the top's sign-off once a working copy of the new flow met both goals, since the top would have
failed on the pending placed-cell goal. The release run of 94f4f37 gave SIGNOFF PASS at the lane
and was stopped at 23:15 UTC with the top's sign-off half done (every check so far passing) when
the SLVT cells on its data paths were found; its recording run was stopped with it.

Layout of commit 349f098
------------------------

Commit 349f098 changes the flow of release 1.2 only: the repairs' buffers on paths with 600 ps
or more of setup slack at SS come out after global placement, after the setup repair behind the
tree and after the one on the global routes, and repair_design buffers what the slew and load
limits then need; signal wires are estimated at the routed 20.0 ohm/um (run record Power and
area recovery; implementation plan, attempts 14 to 16). A fresh clone of 349f098 whose build
folder started empty built every level at 8 threads (``make -j2 THREADS=8 lane-views eco-final
r12-final link_bank-final r12-added-cells``, 17:05 to 17:28 UTC); its top's final DEF equals
that of the working copy of attempt 16 (sha256 54d44fb06baec170...).

.. list-table::
   :header-rows: 1

   * - Run on the layout of 349f098
     - Result
   * - ``signoff run signoff/link_bank_r12.toml --record --only
       bench,size,placement,routing,slack,power,constrained,exceptions -j 6`` in the fresh
       clone, after the lane's sign-off there (``signoff run signoff/lane.toml``, SIGNOFF PASS,
       26 checks, the record not applicable)
     - 8 checks pass (bench, size, placement, routing, slack, power, constrained, exceptions),
       17:34 to 20:30 UTC; 15 figures written to ``runs/signoff.csv``: cell area 10,880.4 um2,
       power 158.50 mW with the lanes (estimate), setup +45.1 ps, hold +11.8 ps, wire length
       1.775 m, 92,112 timed endpoints, 5 exceptions, no excepted endpoint
       (``excerpts/record_run_349f098.txt``)
   * - ``signoff run signoff/link_bank_r12.toml --only slack,electrical`` on the working copy
       of attempt 16 (the same final DEF)
     - slack and electrical pass: setup +45.1 ps at SS (``scan_in[7]`` into ``u_lane_7``),
       hold +11.8 ps at FF
   * - own checks, ``make -k THREADS=8 signoff-checks`` on the working copy of attempt 16
       (the same final DEF; ``excerpts/own_checks_349f098.txt``)
     - all pass: flat timing setup +26 ps (functional, SS), hold +15 ps (FF, both modes);
       scan shift, 8 top chains and the lane's, 45,193 flops; four-state reset; SLVT 2.1% of
       the top's own cells (1,380 of 66,284); read latency 35,000 ps, spread 0, 180 reads;
       clock figures below
   * - ``make release-hashes`` in the fresh clone
     - RELEASE HASHES PASS: releases 1.0 and 1.1 rebuilt with the signed-off DEF, GDS and
       netlist (``excerpts/release_hashes_349f098.txt``)
   * - ``make THREADS=8 handoff`` in the release clone at 23a3182 (records only after
       cfdf609) in a second fresh clone, build folder empty
     - view checks pass; the manifest names commit 349f098 and a clean work tree
       (``excerpts/handoff_349f098.txt``)
   * - CI, fresh clone, empty HOME, 4 threads
     - 10 passed, 0 failed in 970 s (``excerpts/ci_349f098.txt``)

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of 349f098
     - Layout of be9de6f
   * - placed cells, goal at most 64,000
     - 66,284, not met (pending row)
     - 69,441, not met
   * - cell area, goal at most 11,000 um2
     - 10,880.4 um2, met
     - 11,340.5 um2, not met
   * - power on the workload, goal at most 172.5 mW
     - 158.50 mW (estimate), met
     - 159.14 mW (estimate), met
   * - sign-off setup at SS, hold at FF
     - +45.1 ps, +11.8 ps
     - +96.0 ps, +10.5 ps
   * - flat timing: setup at SS, hold at FF (functional and shift)
     - +26 ps, +15 ps
     - +71 ps, +12 ps
   * - clock insertion at SS, clk_ln, clk_fr, clk_q
     - 535.2, 551.2, 560.6 ps
     - 545.3, 536.8, 544.8 ps
   * - skew within a clock, between clocks, SS and FF
     - 99.0 and 53.0 ps; 63.6 and 31.1 ps
     - 69.9 and 46.3 ps; 41.3 and 23.5 ps
   * - memories' mean clock against the top's registers, SS and FF
     - 41.4 and 19.4 ps ahead
     - 34.4 and 18.8 ps ahead (c493b8a)

The skew within clk_fr at SS, 99.0 ps, meets the specification's 100 ps by 1.0 ps, but not the
flow's own aim of 90 ps that the earlier layouts kept. It comes from the tree of the clock step:
built on the new placement, its latest sinks are in the frame receiver (617.1 ps in the layout
tool's report), the decoder (614.3 ps) and the replay ring (609.7 ps), where be9de6f's latest
was 580.5 ps; the cause within the tree was not traced.

No release run has been made of this layout, so sign-off's checks of the layout beyond the
recording run's (frozen, equiv, gatesim, crossings, grid, ir, drc, lvs, clocks, corners,
parasitics, structure, goals and record) have not run on it; CI ran lock, design, bench,
coverage and mutants on the unchanged function at 349f098. The release run of b5b2de7 (be9de6f's layout with
the renewed rows), started at 15:35 UTC in the release clone of be9de6f, was killed by the
kernel's out-of-memory handler at 18:06 UTC while this layout's runs shared the machine (47 GB); it
gave SIGNOFF PASS at the lane under the release bars (27 checks, record passing) and no verdict at
the top.

Release run, commit be9de6f
---------------------------

The layout of commit be9de6f adds the shift budgets of the words and hold repair without
padding to the first layout (run record Power and area recovery). It was built at 8 threads in
a fresh clone whose build folder started empty (lane, releases 1.0 and 1.1, release 1.2), with
the same final DEF as the working build. ``make -j3 -k THREADS=8 SIGNOFF_CORES=6
SIGNOFF_FLAGS=--release signoff`` ran in that clone from 05:46 UTC, on that build; nothing was
rebuilt. Sign-off refuses ``--record`` under ``--release``, and a recording run of its own
takes about as long as the release run on this machine, so the rows of ``link_bank_r12`` in
``runs/signoff.csv`` at commit be9de6f are still those of the first layout, and the release
run's record check compares with them. A recording run on the working build of the same
layout (``--record --only placement,routing,slack,power``, 06:47 to 08:20 UTC,
``excerpts/record_run_be9de6f.txt``) passed its four checks and gave cell area 11,340.5 um2,
setup +96.0 ps, hold +10.5 ps and wire length 1.796 m, but power 96.49 mW: that build folder
held no lane sign-off report, so the lanes' 62.65 mW were left out. Its rows were therefore
not committed, and ``runs/signoff.csv`` still holds the first layout's rows for
``link_bank_r12``. A recording run in the release clone, where the lane's report stands, then
renewed them (below).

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
     - SIGNOFF FAIL at 09:36 UTC, 30 checks passed (frozen against release 1.1, equiv, rtl,
       gatesim, mutants, coverage, faults 6 of 6, lvs, drc, ir, power 159.14 mW, slack +96.0
       and +10.5 ps, clocks, sdc, constrained, exceptions and the rest); failed: goals
       (placed cells 69,441 and cell area 11,341 um2, the two pending rows, which the release
       bars count as open) and record (the first layout's rows: cell area and setup slack
       differ, and three figures that this version of sign-off adds, timed_endpoints,
       exceptions and excepted_endpoints, have no row); excerpt
       ``excerpts/release_run_be9de6f.txt``
   * - own checks on the top's database
     - ``make -k checks flat-timing clock-figures`` with release 1.2's netlist and parasitics
     - all pass

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - flat timing, both modes, SS and FF, eight lane copies with their parasitics
     - setup +71 ps (functional, SS), hold +12 ps (functional and shift, FF); shift setup
       2.789 ns
   * - clock figures at SS, lane flops included
     - clk_ln 545.3 ps, clk_fr 536.8 ps, clk_q 544.8 ps; skew 69.9 ps within, 46.3 ps between
   * - clock figures at FF
     - 341.6, 341.8, 345.4 ps; skew 41.3 ps within, 23.5 ps between
   * - scan shift, routed netlists
     - 8 top chains and the lane's, 45,193 flops in all
   * - four-state reset, release 1.2's RTL
     - outputs known 16 cycles after each release, the rst_q_n pulse counted
   * - SLVT share
     - top's own cells 1.8% (1,232 of 69,441)
   * - read latency on the routed netlists, deskew range ends included
     - 35,000 ps, spread 0, 180 reads

The figures below are from the flow, the own checks and the sign-off runs on the layout of
be9de6f: slack and cell area from the recording run's figures (confirmed by the release run's
slack check), power by part from the power check's instance and clock-group files of the
release run, with the lanes at their 7.831 mW each.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of be9de6f
     - Layout of c493b8a
   * - placed cells, goal at most 64,000
     - 69,441, not met (pending row)
     - 74,269, not met
   * - cell area, goal at most 11,000 um2
     - 11,340.5 um2, not met (pending row)
     - 11,664.2 um2, not met
   * - power on the workload, goal at most 172.5 mW
     - 159.14 mW (estimate), met
     - 160.19 mW (estimate), met
   * - die area of release 1.0
     - 157,697 um2, met
     - 157,697 um2, met
   * - sign-off setup at SS, hold at FF
     - +96.0 ps (tx_data_1[18]), +10.5 ps (u_data_1_0 wd_in[248], both modes)
     - +10.6 ps, +12.6 ps
   * - flat timing: setup at SS, hold at FF (functional and shift)
     - +71 ps, +12 ps
     - +5 ps, +13 ps
   * - clock insertion at SS, clk_ln, clk_fr, clk_q
     - 545.3, 536.8, 544.8 ps
     - 545.2, 537.4, 544.0 ps
   * - skew within a clock, between clocks, SS and FF
     - 69.9 and 46.3 ps; 41.3 and 23.5 ps
     - 74.7 and 45.8 ps; 45.9 and 23.6 ps

Recording run of the layout of be9de6f. In the same fresh clone of be9de6f, whose build folder
holds the lane's sign-off report, ``signoff run signoff/link_bank_r12.toml --record --only
bench,size,placement,routing,slack,power,constrained,exceptions -j 6`` ran from 10:16 to
13:01 UTC on the next day: eight checks passed, and it wrote 15 figures to ``runs/signoff.csv``
(``excerpts/record_run_be9de6f_release_clone.txt``): cell area 11,340.5 um2, power 159.141 mW
with the lanes, setup +96.0 ps, hold +10.5 ps, wire length 1.796 m, timed endpoints 92,085,
5 exceptions and no excepted endpoint, each equal to the release run's figure. The file at
the commit after be9de6f's records holds these rows. No release run has been made from a commit
that holds them, so the record check has not yet been seen to pass under the release bars; the
goals would still fail there as pending rows.
CI from a fresh clone of commit f8a9733 (these rows and the attempts' records on top of
be9de6f's layout) with an empty HOME on 4 threads: 10 passed, 0 failed in 995 s
(``excerpts/ci_f8a9733.txt``).

Other runs on the layout of be9de6f: ``make THREADS=8 handoff`` in the fresh clone built
release 1.2's views and passed the view checks; its manifest names commit be9de6f and a clean
work tree (``excerpts/handoff_be9de6f.txt``). ``make release-hashes`` in the same clone, whose
flow changed setup.tcl, clock.tcl and route.tcl, rebuilt releases 1.0 and 1.1 with the
signed-off hashes (``excerpts/release_hashes_be9de6f.txt``). CI from a fresh clone of be9de6f
with an empty HOME on 4 threads, beside a sign-off run: 10 passed, 0 failed in 947 s
(``excerpts/ci_be9de6f.txt``). The routed top is ``link_bank_r12.png``.

First release run, commit c493b8a
---------------------------------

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

Goals of the first layout
~~~~~~~~~~~~~~~~~~~~~~~~~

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

Other runs on the first layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
