# Flow settings for rxf_unit after detailed placement, by stage

# Corners
set corner_fast FF

# Clock tree
# The trunk runs from the clk pin to the core centre in equal segments, and its first
# buffer also drives the divider's tap. Clock wires are estimated on M5.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_segments 1
set tap_buffer BUFx6f_ASAP7_75t_SL
set trunk_ndr_layers {M4 M5 M6 M7}
set divider_register SDFHx4_ASAP7_75t_L
set divider_inverter INVx4_ASAP7_75t_L
set macro_gate_cell ICGx5_ASAP7_75t_L
# Macro read gates: the macro clock pins that launch read data, with the number of
# buffer levels above the nearest leaf at which their gates are hung, and their cell.
# A position bank or table clocks its read data out on clk; a register file on rclk.
set read_clock_pins {rclk 2 clk 1}
set read_gate_cell ICGx5_ASAP7_75t_SL
set read_gate_at_driver 1
set clock_buffers {BUFx12f_ASAP7_75t_SL}
# A register clock gate with more registers than this is split by location, and every
# register gate gets a cell that drives that many registers with no buffer below it
set gate_split_limit 16
set register_gate_cell ICGx3_ASAP7_75t_SL
# Ungated registers are grouped behind gates of the same cell with the enable tied high,
# so that every register stands one gate below a leaf of the tree
set leaf_gates 1
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set cluster_size 30
set cluster_diameter 60
set clock_wire_layer M5

# Budgets of the divider branch and limits of the trees at the slow corner, in ps
set tap_budget 130
set divider_budget 140
set control_budget 150
set insertion_limit 350
set divided_insertion_limit 420
set skew_limit 80

# Repair after the tree, margins in ps
# Setup repair is bounded in passes, to keep its run time within reach while the
# logic still misses the period by far. From the tree stage's estimate to sign-off's
# extracted timing, setup lost 6.4 ps in run 4 and 4.9 ps in run 7, and the flow's last
# estimate should stand 10 ps clear, hence 15 ps. Hold came out 10 ps under the flow's
# margin at sign-off in run 7 (+0.1 ps), and the block keeps about 5 ps for the top.
set hold_margin 15
set setup_margin 15
set setup_repair_passes 100
# Threshold-voltage swaps on the extracted routed database: the setup margin in ps, for
# the difference between the flow's extraction and sign-off's, the number of rounds
# and the most endpoints a round takes
set eco_setup_margin 10
set eco_rounds 4
set eco_paths 20000

# Global route
# M2 and M3 carry the cell pins and the M2 rails, so they get the largest share held
# back. Clock nets stay on M4 to M7.
set routing_adjustments {M2 0.5 M3 0.35 M4 0.2 M5 0.2 M6 0.15 M7 0.15}
set antenna_iterations 3

# Detailed route
set route_threads 12

# Fill
# Only the plain fillers go in after routing. The decap cells have M1 shapes that the
# routed M1 wires were not kept clear of.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set physical_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
