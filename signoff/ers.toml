include = "signoff/ers.limits.toml"
design = "design.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ers_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ers_shift.sdc"]

# Macros, each with the project's model
[[macro]]
name = "fakeram7_256x256"
model = ["sim/macros/fakeram7_256x256.sv", "sim/macros/ers_fakeram_model.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv", "sim/macros/ers_fakeram_model.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv", "sim/macros/ers_fakeram_model.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.sv", "sim/macros/ers_fakeram_model.sv"]

# Built files
[files]
synth = "build/synth/ers.v"
def = "build/final/ers.def"
gds = "build/final/ers.gds"

# Scan, stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement, and the RTL ties scan_out low"

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the shifted bit for half a cycle where a scan chain passes from one clock domain into the next"
