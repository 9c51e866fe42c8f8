# link_bank

The link and bank-emulation block of a buffered memory module emulator, in ASAP7 at a 1.0 GHz
lane clock. It receives eight downstream lanes on its west edge, deskews them into one 1024-bit
frame every 2 ns, decodes tagged reads, writes and configuration packets, emulates 16 banks in
four groups over a 64 KB memory, and returns read lines with their tags and acks on eight
upstream lanes on its east edge, with a replay ring for go-back-N recovery. It is built in two
levels: the `lane` partition, hardened once and placed eight times, and the `link_bank` top with
its 16 SRAM macros.

![Placed top level: lane column west, spine, data and ring SRAM rows north and south, middle channel](runs/link_bank_place.png)

## Status

The lane partition is signed off: its full sign-off run gives SIGNOFF PASS (record in
`runs/lane_signoff.rst`). The top level is not signed off. It is routed to GDS with no
overflow and no DRC violations after detailed routing, and its sign-off timing meets setup in
both modes and functional hold, but fails shift-mode hold and slew on scan_en
(`runs/top_first_route.rst`). The command decoder now drops writes over credit before they
reach the read ordering counters, which the errors run had shown. The routed top is one RTL
change behind this. The RTL is not frozen. `make signoff` still
names the flat timing and clock checks, which are not written yet, so it stops there. Open items, each with
its figure, are in `signoff/pending`. The top's figures come from commit 999dc69.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Read latency, max | 46,000 ps | 35,000 ps (RTL) | bench `test=latency` |
| Read latency, spread | 0 ps | 0 ps (RTL) | bench `test=latency` |
| Upstream lines per 1000 frames | at least 1,750 | 1,750 | bench `test=workload` |
| Coverage, lines and branches | 90% | 99.5% and 99.2% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | sign-off `mutants` |
| Lane: setup slack at SS | 0 ps | +68 ps | lane sign-off |
| Lane: hold slack at FF | 0 ps | +13.6 ps | lane sign-off |
| Lane: static IR drop | 1% | 0.22% | lane sign-off |
| Lane: cells | 42,000 ceiling, 21,000 estimate | 13,294 (deskew depth 15) | lane sign-off |
| Top: cells of its own | 38,000 ceiling, 19,000 estimate | 48,741 | top synthesis |
| Top: setup slack, func and shift | 0 ps | met at SS, TT, FF | top sign-off timing |
| Top: hold slack, shift | 0 ps | -70 ps SS, -32 ps FF | top sign-off timing |
| Top: clk_ln insertion at SS | 600 ps | 771 ps mean (flow report) | top clock tree |
| SLVT share | 32% | 0% | `make slvt-share` |

## Building

    make bench                 lock, design and bench checks of the top
    make lane-place            lane through placement
    make link_bank-place       top through placement
    make model                 protocol and pipeline models (outside CI)
    make ci                    what CI runs (`bash .ci/run`)

The test command is `make ci`. It needs the installed sign-off command `signoff`, which is the
project's sign-off, and the tools listed in [tools/README.rst](tools/README.rst).

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `lane/`, `top/`, wrappers in `lib/`, the package `link_pkg.sv` |
| `tb/`, `model/` | top-level testbench, unit benches, macro models, reference model, Murphi models |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | floorplan, scan, power grid, placement, clock tree and routing scripts of each level |
| `checks/` | the project's own checks: scan shift, four-state reset, SLVT share, latency on netlists |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | implementation plan, interface specification, design review, protocol models |
| `runs/` | run table and run records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
