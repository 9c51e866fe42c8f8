include = "signoff/lane.limits.toml"
design = "designs/lane.json"

# clk_fr is clk_ln divided by two at the top, each of its edges on a clk_ln rising edge, and
# both reach the lane's ports balanced, so every crossing between them is timed as synchronous
related_clocks = [["clk_fr", "clk_ln"]]

[[mode]]
name = "func"
sdc = ["constraints/lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane/shift.sdc"]

[files]
synth = "build/lane/synth.v"
def = "build/lane/final.def"
gds = "build/lane/final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan chain is stitched after the floorplan"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where the chain passes from one clock tree to the other"

# port budgets, as the constraints derive them from the block's timing
[[timing.port]]
name = "clk_*"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "tx_data*"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "rst_ln_n"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "rst_fr_n"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
