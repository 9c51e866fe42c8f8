include = "signoff/link_bank.limits.toml"
design = "designs/link_bank.json"

[[mode]]
name = "func"
sdc = ["constraints/link_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/link_bank/shift.sdc"]

[files]
synth = "build/link_bank/synth.v"
def = "build/link_bank/final.def"
gds = "build/link_bank/final.gds"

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

[[fault]]
patch = "tests/cases/forwarded_clocks/enable_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/forwarded_clocks/enable_high.patch"
fails = "bench"
