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

**Release 1.1** adds upstream fault injection: configuration register 8'h12 spoils one chosen
upstream group on its first transmission (bit 7 of its sequence number inverted), so that a
host's replay handling can be tested; the replay ring then delivers the group intact
(interface specification, section Upstream fault injection). It is a functional ECO on
release 1.0. The frozen sources still build release 1.0; the RTL and test changes are the
patches in `eco/`, which `make` applies to a copy, and `eco/fault_injection.tcl` edits release
1.0's routed top: 46 cells added, none moved, removed or resized (`runs/eco_fault_injection.rst`).
The lane and its views are those of release 1.0.

**Release 1.1 is signed off** (commit d3a6c04): from a fresh clone, `make signoff` under the release bars gives SIGNOFF PASS at the lane (27 checks) and at the ECO's top (32 checks, frozen check passing), and every own check passes on the ECO's database (`runs/release_1.1.rst`). A picture of the ECO's cells is `runs/link_bank_eco.png`.

**Release 1.0** (commit af521f1) stays signed off as recorded in `runs/release_1.0.rst`: SIGNOFF
PASS at both levels under the release bars (lane 27 checks, top 31) with every own check
passing. `make signoff-1.0` repeats its sign-off.

Open: the top's own cells exceed the specification's ceiling as the plan counts them (below);
power and memory timing rest on typical-only SRAM views. The clock structure is described as
built in the implementation plan, section Clock trees: the clock step places the root, the
trunks that feed it with their repeaters and the gate copies, and the tree builder builds every
level below them.

RTL: frozen at commit 5e8950a, changed once after the freeze for the forwarded clocks (commit
58eeeec, for the design review's SR-5); release 1.1 changes it only through `eco/`. The layout
picture is the floorplan as built; `runs/link_bank_clock.png` shows the top's clock trees.

Figures of release 1.1 come from the sign-off of `signoff/link_bank_eco.toml` recorded at commit
d3a6c04 and from the own checks on the ECO's database at commit 3deecc9, whose layout is the
same; the release run is named where it gives the figure.

| Target | Limit | Release 1.1 | Release 1.0 (af521f1) | Run |
|---|---|---|---|---|
| Read latency, max and spread | 46,000 ps, 0 ps | 35,000 ps, 0 (RTL and routed netlists, deskew range ends included) | 35,000 ps, 0 | bench `test=latency`, `make netlist-latency` |
| Upstream lines per 1000 frames | at least 1,750 | 1,750 | 1,750 | bench `test=workload` |
| Coverage, lines and branches | 90% | 99.5%, 99.2% (with the injection tests, commit d3a6c04) | 99.5%, 99.2% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off `mutants` |
| Lane: sign-off | SIGNOFF PASS | release 1.0's lane, SIGNOFF PASS under the release bars, 27 checks (d3a6c04) | SIGNOFF PASS, 27 checks | lane sign-off |
| Top: sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, 32 checks (clean checkout of d3a6c04) | SIGNOFF PASS, 31 checks | top sign-off |
| ECO: cells added, moved | at most 46, 0 | 46, 0 (none removed or resized) | - | sign-off `frozen`, `goals` |
| Top: setup and hold slack, both modes, SS, TT, FF | 0 ps | +96.6 ps, +11.3 ps | +96.6 ps, +10.2 ps | top sign-off `slack` |
| Top: cells of its own | 38,000 ceiling, 19,000 estimate | 48,834 at synthesis of the patched RTL; size check 48,757 of 57,000 | 48,391; size check 48,317 of 57,000 | sign-off `size` |
| Top: die area | 157,000 to 157,700 um2 | 157,697 um2 | 157,697 um2 | sign-off `goals` |
| Top: static IR drop | 2% | 0.90% (VDD), 0.69% (VSS) | 0.90% (VDD) | top sign-off `ir` |
| Top: DRC, LVS | clean | clean | clean | top sign-off |
| Top: power, workload | none | 174.4 mW (estimate) | 174.4 mW (estimate) | top sign-off `power` |
| clk_ln, clk_fr, clk_q insertion at SS, lane flops included | 570, 680 ps (specification 600, 715 ps) | 519.2, 519.9, 537.2 ps | 519.2, 519.8, 537.1 ps | `make clock-figures` |
| Skew within a clock, between clocks | 90 ps (specification 100 ps) | 54.3 ps, 41.2 ps | 54.3 ps, 41.0 ps | `make clock-figures` |
| Flat timing, both modes, SS and FF | 0 ps | setup +71 ps, hold +11 ps | setup +71 ps, hold +15 ps | `make flat-timing` |
| Scan shift, routed netlists | every chain | 8 top chains (chain 2 5,657 flops, the others 5,648) and the lane's 3,626 | 8 of 5,648 | `make scan-shift` |
| Four-state reset, SLVT share | no unknown output, 32% | pass, 1.3% of the top's own cells | pass, 1.3% | `make reset-x slvt-share` |
| CI | passes, about 20 minutes | 10 passed, 0 failed, 522 s (4 threads, commit d3a6c04) | 9 passed, 575 s | `make ci` |

Figures marked as estimates rest on the memories' typical-only timing views. The sign-off's
clock_skew_ns (0.440) and clock_latency_ns (0.543) are shift-mode figures over every clock pin,
from the divider flop to the latest lockup latch, between which no path runs; the integration
manual, section Clocks in shift mode, explains them.

## Building

    make bench                 lock, design and bench checks of the current top, on the patched copy
    make eco-final             release 1.1: the ECO on release 1.0's routed top, to GDS
    make lane-place            lane through placement
    make link_bank-place       top through placement
    make THREADS=8 link_bank-final   both levels to GDS, ECO included (about 25 minutes on 8 threads)
    make signoff               release 1.1: both levels to GDS with the ECO, the sign-off command on each, and the own checks
    make signoff-1.0           the same for release 1.0
    make checks-bad            the own checks on their faulty inputs
    make THREADS=8 handoff     views of release 1.1 for integration, checked, with a manifest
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
| `eco/` | release 1.1: the RTL and test patches on release 1.0, the ECO script and its make rules |
| `signoff/` | sign-off configurations (release 1.1's top: `link_bank_eco.toml`), the locked limits and the pending list |
| `doc/` | interface specification, implementation plan, integration manual, design review, protocol models |
| `runs/` | run table, run records, report excerpts and pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
