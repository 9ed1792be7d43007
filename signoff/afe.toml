include = "signoff/afe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/afe/1_synth.v"
odb = "build/afe/6_final.odb"
gds = "build/afe/6_final.gds"

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/afe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/afe_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# POWER
[power]
mode = "func"
workload = "test=workload"
