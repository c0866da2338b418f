include = "signoff/rxf_unit.limits.toml"
design = "eco/design.json"
patience = 4

[files]
synth = "build/rxf_unit_eco1/1_synth.v"
odb = "build/rxf_unit_eco1/final.odb"
gds = "build/rxf_unit_eco1/final.gds"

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
committed = "views/eco1/rxf_unit.lef"
built = "build/rxf_unit_eco1/views/rxf_unit.lef"

[[rebuilt]]
committed = "views/eco1/rxf_unit_*.lib"
built = "build/rxf_unit_eco1/views/rxf_unit_*.lib"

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

# ECO 1 (LOG_PEEK and ID revision 2) on release 1.4's final database. The gates take
# free sites with every placed cell where it was, and only the touched nets are routed
# again; the fill is taken out for the placement and put back by the final stage.
[frozen]
start = "build/rxf_unit/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# What the ECO may change, from its plan (run 17's record): 9 gates, no cell removed,
# resized or moved, and 24 nets routed again (the 9 new nets, the 12 nets that gain a
# gate input and the 3 nets that lose a rewired pin), with room for one neighbour of
# each gate that the router may rip up
[[goal]]
figure = "cells_added"
max = 9

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 33
