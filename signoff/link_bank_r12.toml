# Release 1.2: the top of release 1.1 laid out again, with the cells that closure spent given back
include = "signoff/link_bank.limits.toml"
name = "link_bank_r12"
design = "designs/link_bank_r12.json"

[[mode]]
name = "func"
sdc = ["constraints/link_bank/func.sdc"]

# Release 1.2's shift constraints drop the receive and transmit words' hold at their pins: the
# forwarded clocks are held low in shift mode, so the SerDes launches and samples no word
# (constraints/link_bank/shift_words_release_1.2.sdc).
[[mode]]
name = "shift"
sdc = ["constraints/link_bank/shift.sdc", "constraints/link_bank/shift_words_release_1.2.sdc"]

# the patched RTL of release 1.1 as synthesized, and its new layout
[files]
synth = "build/link_bank_r12/synth.v"
def = "build/link_bank_r12/final.def"
gds = "build/link_bank_r12/final.gds"

# A drop-in replacement for release 1.1 in the chip. Left out: placement, clock_tree and the
# routing layers M1 to M7, which the new layout changes; netlist and logic, since placement,
# the trees and repair change the cells that implement the same function; base_layers, as
# cells stand elsewhere. M8 and M9 carry only the power grid, which the same script draws.
[frozen]
start = "build/link_bank_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]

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

# No clock launches the receive words or samples the transmit words in shift mode (the
# forwarded clocks are held low), so their minimum delays equal the half period of the
# maximum, and hold at the pins asks nothing. These entries stand before the one for every
# port, so that they bind.
[[timing.port]]
name = "rx_data_*"
modes = ["shift"]
input_ns = [5.0, 5.0]

[[timing.port]]
name = "tx_data_*"
modes = ["shift"]
output_ns = [5.0, 5.0]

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

# The faults are planted in the frozen sources, and the patched copies are made again from them.
[[fault]]
patch = "tests/cases/forwarded_clocks/enable_inverted.patch"
build = "make r12-sources"
fails = "bench"

[[fault]]
patch = "tests/cases/forwarded_clocks/enable_high.patch"
build = "make r12-sources"
fails = "bench"

# Faults in the logic of release 1.1, planted in its patched copy of the sources, from which
# the copy of release 1.2 is made again. No mutant of the default draw falls in those few
# lines, so these stand for them.
[[fault]]
patch = "tests/cases/fault_injection/never_spoiled.patch"
build = "make r12-sources"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_injection/no_disarm.patch"
build = "make r12-sources"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_injection/kept_through_fr_reset.patch"
build = "make r12-sources"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_injection/spoils_unsequenced.patch"
build = "make r12-sources"
fails = "bench"

# targets of release 1.2, against release 1.1's sign-off (80,351 placed cells, 12,111.2 um2,
# 174.4 mW on the workload, an estimate on typical-only memory views)
[[goal]]
figure = "placed_cells"
max = 64000

[[goal]]
figure = "cell_area_um2"
max = 11000

[[goal]]
figure = "power_mw"
max = 172.5

[[goal]]
figure = "die_area_um2"         # release 1.0's outline
min = 157696
max = 157698
