# Flow settings for rxf_unit, read by every stage and by scripts/check_floorplan.py

# Design
set design rxf_unit
set pipelines 2
set platform $::env(FLOW_HOME)/platforms/asap7
set threads 12

# Libraries
# LVT comes first and gives the flops, clock gates and ties. SLVT serves the logic,
# up to a share of the cells.
set corner_slow SS
set vts {L SL}
set slvt_share_max 0.32
set macros {fakeram7_128x64 fakeram_256x64 fakeregfile_128x64}
set macro_wrappers {u_pos_a fakeram7_128x64 u_pos_b fakeram7_128x64 u_table fakeram_256x64 u_frc_a fakeregfile_128x64 u_frc_b fakeregfile_128x64}

# Synthesis
set clock_period_ps 1000
set abc_delay_ps 700
set abc_delay_macro_ps 480
set abc_delay_rounds 0
set clock_gate_cell ICGx1_ASAP7_75t_L
set clock_gate_min_flops 4
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQN*}

# Floorplan
# The outline is fixed at RTL freeze, from the frozen netlist at 53% on a 1.2:1 rectangle.
# Later RTL changes move the utilization and leave the outline alone.
set core_width 177.768
set core_height 148.230
set frozen_utilization 0.529
set die_area_max 27800.0
set aspect_ratio 1.2
set core_margin 2.16
set macro_halo 2.0
set macro_edge_gap 14.0
# Stacked position banks stand one M4 track apart, because an abutted bank's first
# read-data pin lies too close to the other bank's obstruction for M4 spacing.
set bank_gap 0.048
set force_channel 16.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_gap 0.192

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
set rail_width 0.018
set strap_m5 {0.12 5.4}
set strap_m6 {0.288 5.4}
set strap_m7 {0.544 21.6}
set strap_m8 {1.6 20.0}
set strap_m9 {1.6 20.0}
set macro_strap_m5 {0.12 2.7}

# Placement
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set place_density 0.62
set place_setup_margin 0
set place_repair_passes 200
# Repair margins in percent on the Liberty slew and capacitance limits, because the
# placement estimate reads long nets low
set slew_margin 20
set cap_margin 10
set dont_use_place {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DFFASRHQN*}
# Reset ports whose first register stands beside the port's input buffer
set pin_register_ports {rst_n ctl_rst_n}

# Scan
set scan_chains 8
set scan_lockup_cell DLLx1_ASAP7_75t_L
set scan_no_chain_end {u_clock_reset.rst_n_pin* u_clock_reset.ctl_rst_n_pin*}
