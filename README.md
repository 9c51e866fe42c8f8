# link_bank

The link and bank-emulation block of a buffered memory module emulator, in ASAP7 at a 1.0 GHz
lane clock. It receives eight downstream lanes on its west edge, deskews them into one 1024-bit
frame every 2 ns, decodes tagged reads, writes and configuration packets, emulates 16 banks in
four groups over a 64 KB memory, and returns read lines with their tags and acks on eight
upstream lanes on its east edge, with a replay ring for go-back-N recovery. Each lane's words
are timed at the SerDes against copies of clk_ln that the block forwards beside that lane's
pins (rx_clk_k, tx_clk_k). It is built in two levels: the `lane` partition, hardened once and
placed eight times, and the `link_bank` top with its 16 SRAM macros.

![Floorplan as built: lanes west, spine and clock root, ring, data and tag SRAMs, retiming strip east, pin groups on each edge](runs/link_bank_floorplan.png)

## Status

**Release 1.2** lays out release 1.1's function again and gives back cells that closure spent
(implementation plan, section Power and area recovery; run record
`runs/power_area_recovery.rst`). The memories get a clock tree of their own, led 40 ps ahead of
the registers that write them; hold repair may use the kit's delay cells, and pads only the ends
that miss the flow's 15 ps margin; scan chains pass the flops of one clock gate before the next;
the receive and transmit words keep no hold budget in shift mode, where every forwarded clock is
held low (`constraints/link_bank/shift_words_release_1.2.sdc`, which the hand-off now delivers
after `shift.sdc` as `link_bank_shift.sdc`); each SRAM wrapper gates its macro's clock with the
chip enable, since the memories' view charges the clock pin's energy on every edge (RTL patch
`release_1.2/01_memory_clock_gates.patch`); the layout tool's repair buffers on paths with 600
ps or more of setup slack come out after placement and after the setup repairs of the clock and
route steps; and before repair_design buffers what the slew and load limits then need, each weak
driver tries the larger sizes of its own kind, scan flops included
(`flow/link_bank/unbuffer.tcl`). The lane, outline, ports, pins and pin order are release 1.1's,
so the top is a drop-in replacement.

Release 1.2 also mends the scheduler (RTL patch `release_1.2/02_scheduler_due_time.patch`,
commit 555e652): every read is now a candidate from the clk_q edge that the due time rule of the
interface specification gives, whichever read slot it arrives in and however many reads of its
group or bank arrive with it or wait ahead of it. Before, only the first read of a frame and
group went straight to a bank head, and the others reached theirs through the staging FIFO and
the tag memory one to three edges late (a contention-free read beside another read of its group
left 8 or 10 ns late). The bench's test due_order (`tb/link_bank_due_order.svh`) checks the
word-time of every line against that rule, and failed on the scheduler before the patch
(`runs/excerpts/due_order_555e652.txt`).

**Release 1.2 is not signed off.** The layout of commit cfdf609, before the scheduler patch, is
signed off: a release run at commit 28ef966 on a new machine, whose build folder started empty,
rebuilt every level from the committed files (the same final DEF) and gave SIGNOFF PASS at the
lane (27 checks) and at the top (32 checks, goals and record included) under the release bars,
with every own check passing (`runs/release_1.2.rst`). It met every goal: 63,262 placed cells
against 64,000, 10,751.3 um2 of cells against 11,000, 158.37 mW on the workload against 172.5
(an estimate), and release 1.0's die area. The scheduler patch adds about 3,700 cells at
synthesis (52,564 against 48,866), and the layout of 555e652 misses two goals: 67,707 placed
cells and about 11,324 um2 of cells (pending rows in `tb/pending`). On that layout the bench
with due_order, coverage and mutants pass, and every own check passes; its full sign-off with a
renewed record gave SIGNOFF OPEN: 30 checks passed, only the two goals open. Its release run
from a clean clone of 35dc3c5, whose build folder started empty, rebuilt the same final DEF and
gave SIGNOFF PASS at the lane (27 checks) and SIGNOFF FAIL at the top with 31 checks passed and
only the goals failed, since the release bars take no pending item; every own check passed.
Three attempts on different causes (a leaner scheduler patch, a longer memory clock lead, larger
repair buffers) did not bring the cells under the goals (`runs/release_1.2.rst`).

**Release 1.1** (commit d3a6c04) adds upstream fault injection (register 8'h12) as a functional
ECO on release 1.0's routed top (`runs/eco_fault_injection.rst`) and stays signed off as
recorded in `runs/release_1.1.rst`: SIGNOFF PASS at the lane (27 checks) and at the ECO's top
(32 checks) under the release bars, every own check passing. `make signoff-1.1` repeats it.

**Release 1.0** (commit af521f1) stays signed off as recorded in `runs/release_1.0.rst`.
`make signoff-1.0` repeats its sign-off. `make release-hashes` rebuilds the databases of
releases 1.0 and 1.1 with the current flow and compares them with the hashes of the signed-off
ones (`runs/release_1.0.sha256`, `runs/release_1.1.sha256`; a GDS with its header times zeroed).

Open: release 1.2's placed-cell and cell-area goals, which the layout of 555e652 misses (above)
and which three attempts on different causes did not reach (`runs/release_1.2.rst`), so
release 1.2 as it stands cannot be signed off under the release bars; the top's own cells
exceed the specification's planned 38,000 (the size check passes); power and memory timing rest
on typical-only SRAM views (estimates). The pipeline model follows the patched scheduler and
passes (`doc/protocol_models.rst`), but at its sizes it does not tell the old staging from the
new. The bench's test yield (`tb/link_bank_yield.svh`) drives one group with writes as fast as
its write credits allow beside its own reads and checks the turn rule of the SRAM slots from
the word-time of every line: no group gives up its read in two consecutive windows that end on
a control word-time, and a read given up issues at the next clk_q edge. The patched scheduler
passes it, since a write credit takes 40 ns or more to come back and be spent; a scheduler that
holds the write backlog two cycles longer fails it. The specification does not say how soon
after both write-buffer entries become ready the group gives up its read. The scheduler gives
it up 4 to 8 ns after it samples the backlog, and in the 129 give-ups that a probe of one run
compared, the buffer had drained by then, so each delayed a read by one clk_q cycle without a
write using the freed slot. That stays within the one-cycle bound but gains nothing.

RTL: frozen at commit 5e8950a, changed once after the freeze for the forwarded clocks (commit
58eeeec); release 1.1 changes it only through `eco/`, release 1.2 through `release_1.2/` on top.

Figures of release 1.2 come from its layout of commit 555e652, built at 8 threads: its release
run at 35dc3c5 (sign-off of both levels under the release bars and own checks), its recording
run in a clean clone of 8292f05 (the record), the hand-off at 8718803, the function checks with
the test yield at cc52e48 and CI at 3eb891a (`runs/release_1.2.rst`). The layout of cfdf609, before the scheduler
patch, is signed off; its figures come from the release run at 28ef966. Release 1.1's figures
are those of its sign-off at d3a6c04.

| Target | Limit | Release 1.2, layout of 555e652 | Layout of cfdf609 (before the scheduler patch) | Release 1.1 (d3a6c04) | Run |
|---|---|---|---|---|---|
| Placed cells of the top | at most 64,000 (goal) | 67,707, not met (pending) | 63,262, met | 80,351 | `make r12-added-cells`, sign-off `goals` |
| Cell area of the top | at most 11,000 um2 (goal) | 11,324.3 um2, not met (pending) | 10,751.3 um2, met | 12,111.2 um2 | sign-off `placement` |
| Power on the workload | at most 172.5 mW (goal) | 158.35 mW (estimate) | 158.37 mW (estimate) | 174.4 mW (estimate) | sign-off `power` |
| Top: setup and hold slack, both modes, SS, TT, FF | 0 ps | +109.6 ps, +11.2 ps | +100.8 ps, +10.7 ps | +96.6 ps, +11.3 ps | top sign-off `slack` |
| Hold cells added, functional and shift | none | 2,891 and 287 | 2,620 and none | 14,187 and 499 | `make r12-added-cells` |
| Read latency, max and spread | 46,000 ps, 0 ps | 35,000 ps, 0 (bench and routed netlists) | 35,000 ps for a lone read, 45,000 ps and a spread of 10,000 ps beside another read of its group, not met | 35,000 ps for a lone read, 45,000 ps and a spread of 10,000 ps beside another read of its group, not met | bench, `make netlist-latency` |
| Every read at the due time rule's word-time | specification, section Due time | 88 directed and about 12,000 random reads a run, both pads (test due_order) | fails (48 of 88 directed reads late or out of order) | fails (the same scheduler) | bench `then=due_order` |
| No group gives up its read in two consecutive control windows | specification, section Requests that meet on one resource | pass: 161 reads given up by one group with a write backlog, never in consecutive windows, each issued at the next clk_q edge (test yield, cc52e48) | not run | not run | bench `then=yield` |
| Upstream lines per 1000 frames | at least 1,750 | 1,750 | 1,750 | 1,750 | bench `test=workload` |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.57% and 99.22%; 30 of 30, 20 of 20 | pass, pass | 99.5% and 99.2%; 30 of 30, 20 of 20 | sign-off `coverage`, `mutants` |
| Lane: sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, 27 checks (release run at 35dc3c5; the lane is unchanged since release 1.0) | SIGNOFF PASS under the release bars, 27 checks | SIGNOFF PASS, 27 checks | lane sign-off |
| Top: sign-off | SIGNOFF PASS | SIGNOFF FAIL under the release bars on the two goals alone, 31 checks passed (release run at 35dc3c5); SIGNOFF OPEN with 30 checks passed in the recording run | SIGNOFF PASS under the release bars, 32 checks (release run at 28ef966) | SIGNOFF PASS under the release bars, 32 checks | top sign-off |
| Top: frozen against release 1.1 | ports, pins, pin order, outline, M8, M9 | pass (release run) | pass | - | sign-off `frozen` |
| Clock insertion at SS, clk_ln, clk_fr, clk_q | 570, 680 ps (specification 600, 715 ps) | 533.0, 534.3, 552.6 ps | 533.3, 527.7, 534.5 ps | 519.2, 519.9, 537.2 ps | `make clock-figures` |
| Skew within a clock, between clocks, SS | 90 ps (specification 100 ps) | 71.5 ps (clk_fr), 66.8 ps | 84.6 ps (clk_fr), 70.0 ps | 54.3 ps, 41.2 ps | `make clock-figures` |
| Flat timing, both modes, SS and FF | 0 ps | setup +71 ps, hold +15 ps (functional and shift) | setup +71 ps, hold +15 ps (functional), +14 ps (shift) | setup +71 ps, hold +11 ps | `make flat-timing` |
| Scan shift, four-state reset, SLVT | every chain, no unknown output, 32% | 8 chains of 45,533 flops, pass, 1.6% of the top's own cells (1,112 of 67,707) | 8 chains of 45,193 flops, pass, 2.2% (1,387 of 63,262) | pass, pass, 1.3% | own checks |
| Releases 1.0 and 1.1 rebuilt | same databases | same DEF, GDS and netlist (8718803) | same (bc9e7d5) | - | `make release-hashes` |
| Hand-off views | view checks pass | pass, with the shift SDC that sign-off reads, timed against the delivered netlists (8718803, clean work tree) | pass (23a3182) | pass | `make handoff` |
| CI | passes, about 20 minutes | 10 passed, 0 failed, 570 s (fresh clone of 3eb891a, with the test yield, 8 threads) | 10 passed, 1,063 s (cfdf609) | 10 passed, 522 s | `make ci` |

Figures marked as estimates rest on the memories' typical-only timing and power views.

## Building

    make bench                 lock, design and bench checks of the current top, on the patched copy
    make r12-final             release 1.2: its top to GDS (r12-added-cells counts what the layout added)
    make eco-final             release 1.1: the ECO on release 1.0's routed top, to GDS
    make lane-place            lane through placement
    make link_bank-place       top through placement
    make THREADS=8 link_bank-final   release 1.0's top to GDS
    make signoff               release 1.2: both levels to GDS, the sign-off command on each, and the own checks
    make signoff-1.1           the same for release 1.1 (signoff-1.0 for release 1.0)
    make release-hashes        releases 1.0 and 1.1 rebuilt and compared with their signed-off databases
    make checks-bad            the own checks on their faulty inputs
    make THREADS=8 handoff     views of release 1.2 for integration, checked, with a manifest
    make link_bank-transmit-floor   the transmit words against the clk_ln pin on the shortest clock
    make model                 protocol and pipeline models (outside CI)
    make ci                    what CI runs (`bash .ci/run`)

The test command is `make ci`. It needs the installed sign-off command `signoff`, which is the
project's sign-off, and the tools listed in [tools/README.rst](tools/README.rst). CI installs
those that Debian packages when they are missing, and stops with a message when one that comes
only with the machine is missing. Layout results depend on the thread count, which the build
stamps record: keep `THREADS=8` for the flow.

The resets are exercised by the bench runs `test=resets` and `test=resets,seed=2`: each of
rst_q_n, rst_fr_n and rst_ln_n alone in mid-traffic, and a checked access in the first cycle
after each reset ends. Every bench run checks the forwarded clocks against clk_ln and, in a
shift-mode stretch at its start, held low.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `lane/`, `top/`, wrappers in `lib/`, the package `link_pkg.sv` |
| `tb/`, `model/` | top-level testbench, unit benches, macro models, reference model, Murphi models |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | floorplan, scan, power grid, placement, clock tree and forwarded clocks, hold, routing, ECO, pictures and hand-off scripts of each level |
| `checks/` | the project's own checks: scan shift, four-state reset, SLVT share, latency on netlists, flat timing, clock figures, hand-off views |
| `eco/` | release 1.1: the RTL and test patches on release 1.0, the ECO script and its make rules; later test patches |
| `release_1.2/` | release 1.2: the patches on release 1.1's copy (RTL: memory clock gates, scheduler due time; bench: the due-order and yield tests) |
| `signoff/` | sign-off configurations (release 1.2's top: `link_bank_r12.toml`, release 1.1's: `link_bank_eco.toml`) and the locked limits; the pending list is `tb/pending` |
| `doc/` | interface specification, implementation plan, integration manual, design review, protocol models |
| `runs/` | run table, run records, report excerpts and pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
