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
