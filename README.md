# link_bank

The link and bank-emulation block of a buffered memory module emulator, in ASAP7 at a 1.0 GHz
lane clock. It receives eight downstream lanes on its west edge, deskews them into one 1024-bit
frame every 2 ns, decodes tagged reads, writes and configuration packets, emulates 16 banks in
four groups over a 64 KB memory, and returns read lines with their tags and acks on eight
upstream lanes on its east edge, with a replay ring for go-back-N recovery. It is built in two
levels: the `lane` partition, hardened once and placed eight times, and the `link_bank` top with
its 16 SRAM macros.

![Routed top level: lane column west, spine, data and ring SRAM rows north and south, middle channel](runs/link_bank_route.png)

## Status

The sign-off command passes at both levels. The lane gives SIGNOFF PASS with 26 checks
(`runs/lane_signoff.rst`), and the top, on the layout of commit f6d9ec4, SIGNOFF PASS with
29 checks: timing in both modes at SS, TT and FF, clocks, DRC, LVS, IR drop, routing,
gate-level simulation, equivalence, coverage and mutants (`runs/top_signoff.rst`). The
design is not signed off as a whole, because one of the project's own checks fails on that
layout. Flat timing, clock figures, scan shift, four-state reset, SLVT share and latency on
the routed netlists pass there. The failing check: the transmit words,
timed against the clk_ln edge at its pin rather than the registers' mean clock arrival as
sign-off times them, miss their budget by 440 ps. The specification's limits on that budget,
on insertion and on skew cannot all hold on this die (plan, transmit port budget), so it is
open in `signoff/pending` and needs a decision on the specification. clk_ln's insertion
(591.8 ps against 600 ps) is met without margin. Figures of the top below come from commit
f6d9ec4 unless a run names another.

RTL freeze: the RTL is frozen at commit 5e8950a, the last change under `rtl/`. Coverage runs in
CI from the freeze on. A later RTL change needs a reason from a report, a review or a failing
test.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Read latency, max | 46,000 ps | 35,000 ps (RTL and routed netlists) | bench `test=latency`, `make netlist-latency` |
| Read latency, spread | 0 ps | 0 ps (RTL and routed netlists) | bench `test=latency`, `make netlist-latency` |
| Upstream lines per 1000 frames | at least 1,750 | 1,750 | bench `test=workload` |
| Coverage, lines and branches | 90% | 99.5% and 99.2% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | sign-off `mutants` |
| Lane: sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | lane sign-off |
| Lane: setup and hold slack | 0 ps | +71.2 ps, +14.3 ps | lane sign-off |
| Lane: static IR drop | 1% | within 1% | lane sign-off |
| Lane: cells | 42,000 ceiling, 21,000 estimate | 13,294 (deskew depth 15) | lane sign-off |
| Top: cells of its own | 38,000 ceiling, 19,000 estimate | 48,291, over the ceiling | top synthesis |
| Top: sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | top sign-off |
| Top: setup and hold slack, both modes, SS, TT, FF | 0 ps | +105.4 ps, +7.1 ps | top sign-off |
| Top: static IR drop | 2% | within 2% (estimate) | top sign-off |
| Top: DRC, LVS | no error beyond a stock block's | clean | top sign-off |
| Top: clock-pin slew at TT | 60 ps | within | top sign-off |
| Top: power, workload | none | 174.5 mW (estimate) | top sign-off |
| Flat timing, both modes, SS and FF | 0 ps | setup +71 ps, hold +4 ps | `make flat-timing` |
| clk_ln insertion at SS | 600 ps | 591.8 ps | `make clock-figures` |
| clk_fr, clk_q insertion at SS | 715 ps | 565.9 ps, 565.5 ps | `make clock-figures` |
| Skew within a clock, between clocks | 100 ps | 57.8 ps, 53.6 ps | `make clock-figures` |
| Transmit words against the clk_ln pin | 520 ps | 960 ps (-440 ps) | `make transmit-budget` |
| Scan shift, routed netlists | every chain | 8 top chains and the lane's pass | `make scan-shift` |
| SLVT share | 32% | 0.5% | `make slvt-share` |

Figures marked as estimates rest on the memories' typical-only timing views.

## Building

    make bench                 lock, design and bench checks of the top
    make lane-place            lane through placement
    make link_bank-place       top through placement
    make THREADS=8 link_bank-final   both levels to GDS (about 10 minutes on 8 threads)
    make signoff               both levels to GDS, the sign-off command on each, and the own checks
    make checks-bad            the own checks on their faulty inputs
    make THREADS=8 handoff     views of both levels for integration, checked, with a manifest
    make model                 protocol and pipeline models (outside CI)
    make ci                    what CI runs (`bash .ci/run`)

The test command is `make ci`. It needs the installed sign-off command `signoff`, which is the
project's sign-off, and the tools listed in [tools/README.rst](tools/README.rst). CI installs
those that Debian packages when they are missing, and stops with a message when one that comes
only with the machine is missing. Layout results depend on the thread count, which the build
stamps record: keep `THREADS=8` for the flow.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `lane/`, `top/`, wrappers in `lib/`, the package `link_pkg.sv` |
| `tb/`, `model/` | top-level testbench, unit benches, macro models, reference model, Murphi models |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | floorplan, scan, power grid, placement, clock tree, hold, routing and hand-off scripts of each level |
| `checks/` | the project's own checks: scan shift, four-state reset, SLVT share, latency on netlists, flat timing, clock figures, transmit budget, hand-off views |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | implementation plan, interface specification, design review, protocol models |
| `runs/` | run table, run records and report excerpts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
