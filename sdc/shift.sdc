# rxf_unit, scan shift (ps, fF)

source /opt/signoff/sdc.tcl

# Shift clock
# The control domain takes clk through the clock mux in this mode, so there is no ctl_clk.
create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test inputs
# test_mode is held high in shift, so the control domain shifts on clk with the rest.
set_case_analysis 1 [get_ports test_mode]
# scan_en is held high in shift, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The macros have a typical view only, so they carry twice the cell derate.
set macro_cells [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Port budgets, counted from the mean clock arrival at the registers
# Every port, the scan ports included, has 4 ns each way at the shift clock.
set core [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
