# Release 1.1: the ECO on the routed top of release 1.0 (upstream fault injection)
include = "signoff/link_bank.limits.toml"
name = "link_bank_eco"
design = "designs/link_bank_eco.json"

[[mode]]
name = "func"
sdc = ["constraints/link_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/link_bank/shift.sdc"]

# the patched RTL as synthesized, and the layout that the ECO script made from release 1.0's
[files]
synth = "build/link_bank_eco/synth.v"
def = "build/link_bank_eco/final.def"
gds = "build/link_bank_eco/final.gds"

# What the ECO leaves alone. Left out: netlist and logic, which the new function changes;
# base_layers, since new cells stand on sites that fillers held; and the routing layers that
# the rerouted nets use (M1 to M7). M8 and M9 carry only the power grid.
[frozen]
start = "build/link_bank/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
except = ["u_decoder.cfg_fault_inject*"]
reason = "the nine new registers are new sinks of the clk_fr tree"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the floorplan"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, as the scan step inserts them"

# The RTL's clock buffer and delay wrappers carry simulation delays, so that the divided
# clocks and the clk_ln trunk switch in the same time step; the netlists get the same.
[sim]
delay_ps = { "u_clock_reset.u_buffer_fr.u_cell" = 40, "u_clock_reset.u_buffer_q.u_cell" = 40, "u_clock_reset.u_delay_ln.g_stage*.u_cell" = 10 }

[[macro]]
name = "lane"
lef = "build/lane/views/lane.lef"
gds = "build/lane/views/lane.gds"
lib = { slow = "build/lane/views/lane_ss.lib", typical = "build/lane/views/lane_tt.lib", fast = "build/lane/views/lane_ff.lib" }

# drivers, loads and the scan port budgets that the specification leaves to the block
[[timing.port]]
name = "clk_ln"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "scan_clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[mutants.keep]]
module = "clock_buffer"
reason = "its simulation delay puts the divided clocks in the same time step as clk_ln"

[[mutants.keep]]
module = "clock_delay"
reason = "its simulation delay matches the divider's on the clk_ln trunk"

# The faults are planted in the frozen sources, and the patched copy is made again from them.
[[fault]]
patch = "tests/cases/forwarded_clocks/enable_inverted.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "tests/cases/forwarded_clocks/enable_high.patch"
build = "make eco-sources"
fails = "bench"

# Faults in the new logic, planted in the patched copy of the sources. No mutant of the
# default draw falls in the few new lines, so these stand for them.
[[fault]]
patch = "tests/cases/fault_injection/never_spoiled.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_injection/no_disarm.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_injection/kept_through_fr_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_injection/spoils_unsequenced.patch"
fails = "bench"

# targets of the ECO
# Synthesis of the patched RTL gives the function 40 cells of its own (9 registers, 31 gates)
# and shares the address and data decode of registers 8'h10 and 8'h11 with it. The ECO builds
# its own decode and data gating instead of rewiring release cells, which takes 6 gates more.
[[goal]]
figure = "cells_added"
max = 46

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "die_area_um2"         # release 1.0's outline
min = 157696
max = 157698
