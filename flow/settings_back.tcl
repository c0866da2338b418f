# Flow settings for rxf_unit after detailed placement, by stage

# Corners
set corner_fast FF

# Clock tree
# The trunk runs from the clk pin to the core centre in equal segments, and its first
# buffer also drives the divider's tap. Clock wires are estimated on M5.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_segments 1
set tap_buffer BUFx6f_ASAP7_75t_SL
# The trunk's wires on M4 to M7 take three widths and three spacings. A segment of a
# double-width wire under 481 nm long breaks M4.W.3 to M7.W.3 (a width that is an even
# multiple of the minimum), and wide metal needs 72 nm to its neighbours where a double
# spacing keeps 48 nm.
set trunk_ndr_layers {M4 M5 M6 M7}
set trunk_ndr_scale 3
set divider_register SDFHx4_ASAP7_75t_L
set divider_inverter INVx4_ASAP7_75t_L
set macro_gate_cell ICGx5_ASAP7_75t_L
# Macro read gates: the macro clock pins that launch read data, with the number of
# levels above the nearest leaf's input at which their gates are hung, and their cell.
# A position bank or table clocks its read data out on clk, a register file on rclk.
# A gate hung higher loads that level with its wire to the macro and delays every
# branch below it (registers 68 ps apart at one level up, 51 ps at the leaf).
set read_clock_pins {rclk 0 clk 0}
set read_gate_cell ICGx5_ASAP7_75t_SL
set clock_buffers {BUFx12f_ASAP7_75t_SL}
# A register clock gate with more registers than this is split by location, and every
# register gate gets a cell that drives that many registers with no buffer below it
set gate_split_limit 16
# A gate's registers also lie within a box of this side in um. Halving by count alone
# left the reset pins' registers in the sparse southwest on a gate 20 um away, with a
# clock wire that made them 47 ps early at SS and 31 ps late at FF (run 14).
set gate_group_extent 20
set register_gate_cell ICGx3_ASAP7_75t_SL
# Ungated registers are grouped behind gates of the same cell with the enables tied
# high, so that every register stands one gate below a leaf of the tree
set leaf_gates 1
set clock_root_buffer BUFx16f_ASAP7_75t_SL
# The builder's sinks are the gates' clock pins. Clusters of 30 within 60 um gave 27
# leaves and 99 ps between registers; 16 within 40 um keeps each leaf net short.
set cluster_size 16
set cluster_diameter 40
set clock_wire_layer M5

# Budgets of the divider branch and limits of the trees at the slow corner, in ps
set tap_budget 130
set divider_budget 140
set control_budget 150
set insertion_limit 350
set divided_insertion_limit 420
set skew_limit 80

# Repair after the tree, margins in ps
# Setup repair is bounded in passes. The margins cover what the tree stage's estimate
# loses to sign-off's extraction (about 5 ps of setup and 10 ps of hold) and the 5 ps of
# hold that the block keeps for the top level.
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
