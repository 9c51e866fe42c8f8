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

**Release 1.0 is signed off.** From a fresh clone with an empty build, `make signoff` under
the release bars gives SIGNOFF PASS at both levels (lane 27 checks, top 31 checks, commit
af521f1) and every own check passes (`runs/release_1.0.rst`). The first clean-checkout run,
of commit 5c83183, failed one electrical item at the top (the forwarding gates' shared enable
at 525 ps of slew), which the ECO stage now repairs.

The word ports are timed against the forwarded clocks at their pins and pass at every lane
(`runs/excerpts/clean_af521f1_ports.txt`). Clock insertion now meets its margins: 519.2 ps
for clk_ln against the 570 ps target, with clk_ln matched to clk_fr at the lanes' pins
(`runs/closure.rst`). Open, and listed there: the clock trunks below the root are still the
tree builder's, not scripted; the top's own cells exceed the specification's ceiling as the
plan counts them (below); power and memory timing rest on typical-only SRAM views.

RTL: frozen at commit 5e8950a, changed once after the freeze for the forwarded clocks (commit
58eeeec, for the design review's SR-5). The layout picture is the floorplan as built;
`runs/link_bank_clock.png` shows the top's clock trees.

Figures below come from the release run, the clean-checkout sign-off of commit af521f1
(`runs/release_1.0.rst`); rows not marked "release build" come from the first clean-checkout run of
commit 5c83183, whose build differs only by the ECO's repair of the forwarding enable.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Read latency, max | 46,000 ps | 35,000 ps (RTL and netlists) | bench `test=latency`, sign-off `goals` |
| Read latency, spread | 0 ps | 0 ps | bench `test=latency`, sign-off `goals` |
| Upstream lines per 1000 frames | at least 1,750 | 1,750 | bench `test=workload` |
| Coverage, lines and branches | 90% | 99.5% and 99.2% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | sign-off `mutants` |
| Lane: sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, 27 checks (commits 5c83183 and af521f1) | lane sign-off |
| Lane: setup and hold slack | 0 ps | +71.1 ps, +14.4 ps | lane sign-off |
| Lane: cells | 42,000 ceiling | 13,294 at synthesis (size check: 13,292 of 63,000) | lane sign-off `size` |
| Top: sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, 31 checks (af521f1); 29 of 30 on 5c83183 | top sign-off |
| Top: setup and hold slack, both modes, SS, TT, FF | 0 ps | +96.6 ps, +10.2 ps | top sign-off `slack`, release build |
| Receive words against rx_clk_k, each lane | 0 ps | setup +221.5 ps (SS), hold +83.8 ps (FF) at worst | top sign-off, `runs/port_slack.py`, release build |
| Transmit words against tx_clk_k, each lane | 0 ps | setup +96.6 ps (SS), hold +64.5 ps (FF) at worst | top sign-off, `runs/port_slack.py`, release build |
| Top: cells of its own | 38,000 ceiling, 19,000 estimate | 48,391 at synthesis, over the ceiling as the plan counts; size check 48,317 (at most 57,000), passes | top synthesis, sign-off `size` |
| Top: die area | 157,000 to 157,700 um2 | 157,697 um2 (561.6 x 280.8 um) | sign-off `goals` |
| Top: static IR drop | 2% | 0.90% (VDD), 0.69% (VSS) | top sign-off `ir` |
| Top: DRC, LVS | clean | clean | top sign-off |
| Top: clock-pin slew at TT | 60 ps | 45.0 ps | top sign-off `clocks` |
| Top: power, workload | none | 174.4 mW (estimate) | top sign-off `power` |
| clk_ln insertion at SS, lane flops included | 570 ps (specification 600 ps) | 519.2 ps (519.4 ps on a second build) | `make clock-figures`, release build |
| clk_fr, clk_q insertion at SS | 680 ps (specification 715 ps) | 519.8 ps, 537.1 ps | `make clock-figures`, release build |
| Skew within a clock, between clocks, SS and FF | 90 ps (specification 100 ps) | 54.3 ps, 41.0 ps | `make clock-figures`, release build |
| Flat timing, both modes, SS and FF | 0 ps | setup +71 ps, hold +15 ps | `make flat-timing`, release build |
| Scan shift, routed netlists | every chain, forwarded clocks low | 8 top chains of 5,648 flops and the lane's; clocks low in all 904,959 samples | `make scan-shift` |
| SLVT share | 32% | 0.0% (lane), 1.3% (top's own cells), 0.5% (whole) | `make slvt-share`, release build |
| CI | passes, about 20 minutes | 9 passed, 0 failed, 575 s (4 threads, commit d10b6d5) | `make ci` |

Figures marked as estimates rest on the memories' typical-only timing views.

## Building

    make bench                 lock, design and bench checks of the top
    make lane-place            lane through placement
    make link_bank-place       top through placement
    make THREADS=8 link_bank-final   both levels to GDS, ECO included (about 25 minutes on 8 threads)
    make signoff               both levels to GDS, the sign-off command on each, and the own checks
    make checks-bad            the own checks on their faulty inputs
    make THREADS=8 handoff     views of both levels for integration, checked, with a manifest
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
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | interface specification, implementation plan, integration manual, design review, protocol models |
| `runs/` | run table, run records, report excerpts and pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
