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

# Hand-off views, committed and built by make views from the final database
[[rebuilt]]
committed = "views/rxf_unit.lef"
built = "build/rxf_unit/views/rxf_unit.lef"

[[rebuilt]]
committed = "views/rxf_unit_*.lib"
built = "build/rxf_unit/views/rxf_unit_*.lib"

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

# Structure: what the interface defines as unused or fixed (interface document,
# sections "Position beats", "Force beats" and "Control port")
[[allow]]
what = "unread_input"
names = ["pos_data[108]", "pos_data[109]", "pos_data[110]", "pos_data[111]", "pos_data[112]",
         "pos_data[113]", "pos_data[114]", "pos_data[115]", "pos_data[116]", "pos_data[117]",
         "pos_data[118]", "pos_data[119]", "pos_data[120]", "pos_data[121]", "pos_data[122]",
         "pos_data[123]", "pos_data[124]", "pos_data[125]", "pos_data[126]", "pos_data[127]"]
reason = "position beat bits 127:108 are zero and ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
         "s_axi_awprot", "s_axi_arprot", "s_axi_wstrb"]
reason = "control registers are word aligned, awprot and arprot are ignored, and every write writes all 32 bits"

[[allow]]
what = "constant_output"
names = ["frc_data[124]", "frc_data[125]", "frc_data[126]", "frc_data[127]"]
reason = "force beat bits 127:124 are zero"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp"]
reason = "responses are OKAY or, for a refused table write, SLVERR; never EXOKAY or DECERR"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another, placed by the chain stitching"
