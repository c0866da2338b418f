include = "signoff/rxf_unit.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rxf_unit/1_synth.v"
odb = "build/rxf_unit/final.odb"
gds = "build/rxf_unit/final.gds"

# Macros whose kit models are missing or wrong
[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# Modes
[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chains are stitched after global placement"
