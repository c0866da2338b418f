# rxf_unit, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1000 [get_ports clk]

# Control clock
# Defined on the clock mux output rather than on the divider register, whose own
# output makes the clock tree builder crash.
create_generated_clock -name ctl_clk -source [get_ports clk] -divide_by 2 \
  [get_pins u_clock_reset.u_ctl_clock_mux.u_mux/Y]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test inputs
# test_mode is held low in functional mode, so the control domain runs on the divided clock.
set_case_analysis 0 [get_ports test_mode]
# scan_en is held low in functional mode, so every flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]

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
set core [at_mean_arrival clk]
set control [at_mean_arrival ctl_clk]

# Resets
set_input_delay {*}$core -max 500 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$core -max 800 [get_ports ctl_rst_n]
set_input_delay {*}$core -min 0 [get_ports ctl_rst_n]

# Positions
set_input_delay {*}$core -max 450 [get_ports {pos_valid pos_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {pos_valid pos_data[*]}]
set_output_delay {*}$core -max 450 [get_ports pos_ready]
set_output_delay {*}$core -min 0 [get_ports pos_ready]

# Forces
set_input_delay {*}$core -max 500 [get_ports frc_ready]
set_input_delay {*}$core -min 0 [get_ports frc_ready]
set_output_delay {*}$core -max 500 [get_ports {frc_valid frc_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {frc_valid frc_data[*]}]

# Control port
set control_inputs [get_ports -filter "direction == input" s_axi_*]
set control_outputs [concat [get_ports -filter "direction == output" s_axi_*] [get_ports ctl_irq]]
set_input_delay {*}$control -max 800 $control_inputs
set_input_delay {*}$control -min 0 $control_inputs
set_output_delay {*}$control -max 800 $control_outputs
set_output_delay {*}$control -min 0 $control_outputs
set_output_delay {*}$core -max 800 [get_ports ctl_phase]
set_output_delay {*}$core -min 0 [get_ports ctl_phase]

# Test ports
set_input_delay {*}$core -max 500 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
