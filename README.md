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
(implementation plan, section Power and area recovery; run record `runs/power_area_recovery.rst`).
The memories get a clock tree of their own, led 40 ps ahead of the registers that write them;
hold repair may use the kit's delay cells; scan chains pass the flops of one clock gate before
the next; and each SRAM wrapper gates its macro's clock with the chip enable, since the
memories' view charges the clock pin's energy on every edge (RTL patch `release_1.2/`). The
lane, outline, ports, pins and pin order are release 1.1's, so the top is a drop-in
replacement. Functional hold cells fell from 14,187 to 3,635 and the added cells from 32,828
to 26,221; the shift-mode hold of the transmit words took back 2,855.
The goals on placed cells (64,000) and cell area (11,000 um2) are not met: 74,269 cells and
11,664.2 um2, held by the electrical repair of long nets, which the attempts of the plan did not
reduce; both are pending rows.

**Release 1.2 is not signed off.** Its release run from a fresh clone of commit c493b8a
(`runs/release_1.2.rst`) gave SIGNOFF PASS at the lane under the release bars (27 checks),
every own check passing on the top (flat timing +5 ps setup and +13 ps hold, clock figures,
scan shift, four-state reset, SLVT share, routed-netlist latency), and SIGNOFF FAIL at the top
with 30 checks passed and two failed: goals (the pending cell and area rows) and record, whose
rows for the new configuration were written by a recording run and committed after that commit.
An earlier run on commit cfd1b55 was stopped when flat timing found the transmit
words 39.7 ps short (`runs/excerpts/release_run_cfd1b55.txt`).

**Release 1.1** (commit d3a6c04) adds upstream fault injection (register 8'h12) as a functional
ECO on release 1.0's routed top (`runs/eco_fault_injection.rst`) and stays signed off as
recorded in `runs/release_1.1.rst`: SIGNOFF PASS at the lane (27 checks) and at the ECO's top
(32 checks) under the release bars, every own check passing. `make signoff-1.1` repeats it.

**Release 1.0** (commit af521f1) stays signed off as recorded in `runs/release_1.0.rst`.
`make signoff-1.0` repeats its sign-off. `make release-hashes` rebuilds the databases of
releases 1.0 and 1.1 with the current flow and compares them with the hashes of the signed-off
ones (`runs/release_1.0.sha256`, `runs/release_1.1.sha256`; a GDS with its header times zeroed).

Open: the cell and area goals of release 1.2; the top's own cells exceed the specification's
planned 38,000 (the size check passes); power and memory timing rest on typical-only SRAM views
(estimates).

RTL: frozen at commit 5e8950a, changed once after the freeze for the forwarded clocks (commit
58eeeec); release 1.1 changes it only through `eco/`, release 1.2 through `release_1.2/` on top.

Figures of release 1.2 come from the release run of commit c493b8a and its own checks
unless a row names another. Release 1.1's figures are those of its sign-off at d3a6c04.

| Target | Limit | Release 1.2 | Release 1.1 (d3a6c04) | Run |
|---|---|---|---|---|
| Placed cells of the top | at most 64,000 (goal) | 74,269, not met (pending) | 80,351 | `make r12-added-cells`, sign-off `goals` |
| Cell area of the top | at most 11,000 um2 (goal) | 11,664.2 um2, not met (pending) | 12,111.2 um2 | sign-off `placement` |
| Power on the workload | at most 172.5 mW (goal) | 160.2 mW (estimate; memories 9.4 mW against 23.7) | 174.4 mW (estimate) | sign-off `power` (recording run) |
| Top: setup and hold slack, both modes, SS, TT, FF | 0 ps | +10.6 ps, +12.6 ps | +96.6 ps, +11.3 ps | top sign-off `slack` |
| Hold cells added, functional and shift | none | 3,635 and 3,635 | 14,187 and 499 | `make r12-added-cells` |
| Read latency, max and spread | 46,000 ps, 0 ps | 35,000 ps, 0 | 35,000 ps, 0 | bench, `make netlist-latency` |
| Upstream lines per 1000 frames | at least 1,750 | 1,750 | 1,750 | bench `test=workload` |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | pass, pass (release run) | 99.5% and 99.2%; 30 of 30, 20 of 20 | sign-off `coverage`, `mutants` |
| Lane: sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, 27 checks | SIGNOFF PASS, 27 checks | lane sign-off |
| Top: sign-off | SIGNOFF PASS | SIGNOFF FAIL: 30 passed; goals (pending) and record failed (c493b8a) | SIGNOFF PASS under the release bars, 32 checks | top sign-off |
| Top: frozen against release 1.1 | ports, pins, pin order, outline, M8, M9 | pass | - | sign-off `frozen` |
| Clock insertion at SS, clk_ln, clk_fr, clk_q | 570, 680 ps (specification 600, 715 ps) | 545.2, 537.4, 544.0 ps | 519.2, 519.9, 537.2 ps | `make clock-figures` |
| Skew within a clock, between clocks, SS | 90 ps (specification 100 ps) | 74.7 ps, 45.8 ps | 54.3 ps, 41.2 ps | `make clock-figures` |
| Flat timing, both modes, SS and FF | 0 ps | setup +5 ps, hold +13 ps (both modes) | setup +71 ps, hold +11 ps | `make flat-timing` |
| Scan shift, four-state reset, SLVT | every chain, no unknown output, 32% | 8 chains of 45,193 flops, pass, 1.7% of the top's own cells | pass, pass, 1.3% | own checks |
| Releases 1.0 and 1.1 rebuilt | same databases | same DEF, GDS and netlist (clean checkout of 98bb58b, release clone of c493b8a) | - | `make release-hashes` |
| CI | passes, about 20 minutes | 10 passed, 0 failed, 599 s (4 threads, 98bb58b) | 10 passed, 522 s | `make ci` |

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
| `release_1.2/` | release 1.2: the RTL patch on release 1.1's copy (memory clock gates) |
| `signoff/` | sign-off configurations (release 1.2's top: `link_bank_r12.toml`, release 1.1's: `link_bank_eco.toml`) and the locked limits; the pending list is `tb/pending` |
| `doc/` | interface specification, implementation plan, integration manual, design review, protocol models |
| `runs/` | run table, run records, report excerpts and pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
