# Synthesis of rxf_unit with Yosys (yosys -c flow/synth.tcl)

yosys -import
source flow/settings.tcl
source flow/libraries.tcl

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# Kit cells and macros
set cell_libraries {}
foreach vt $vts {
  lappend cell_libraries {*}[cell_libraries $corner_slow $vt]
}
foreach lib [concat $cell_libraries [macro_libraries]] {
  read_liberty -lib -overwrite $lib
}

# Elaboration
read_slang --top $design -G PIPELINES=$pipelines -j $threads --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Register clones
# Flat synthesis would merge registers with equal inputs, and with them the per-pipeline
# and per-stage copies that the RTL makes to cut fanout. Every register is kept apart.
yosys proc
setattr -set keep 1 {t:$dff}

# Generic synthesis
# Kogge-Stone adders from generic gates, because the kit's full and half adders are too
# slow for 1 GHz. No Booth encoding, whose recoding adds about 100 ps to the multipliers.
# State machines keep the RTL's encoding (-nofsm), since sign-off's proof against the
# RTL fails on a re-encoded machine's registers.
synth -top $design -flatten -noabc -nofsm -extra-map +/choices/kogge-stone.v

# Clock gates
# Every enable of at least a few flops gets an ICG. Its test enable is tied low here
# and driven by scan_en when the chains are stitched.
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# Flop names
# Flops are named after the register bit they hold, so that reports and equivalence
# find pipeline stages as pipe[p].u_pipe.sN_*.
splitnets
yosys rename -wire t:*DFF*

# Flops
# DFFHQx4 has no scan twin, so every flop maps to DFFHQN.
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [sequential_library $corner_slow [lindex $vts 0]] {*}$dont_use_args
opt

# Logic
# ABC maps to LVT and SLVT cells alike. The flops and clock gates stay LVT.
setundef -zero
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell [lindex $pass_buffer 0]"
# About four buffer inputs
puts $handle "set_load 3.9"
close $handle
set liberty_args {}
foreach lib $cell_libraries {
  lappend liberty_args -liberty $lib
}
# A macro's read data arrives 240 ps into the cycle, which ABC cannot be told, so the
# combinational cones behind macro outputs are mapped first with a delay target that
# leaves room for it. The rest is mapped for a stage of about 750 ps once placed.
set macro_cells t:[lindex $macros 0]
foreach macro [lrange $macros 1 end] {
  lappend macro_cells t:$macro %u
}
select -set macro_cones {*}$macro_cells %x:+\[rd_out,rdata_out\] %coe* {*}$macro_cells %d
# The default script keeps the structure of the generic netlist, whose prefix adders and
# saturation trees come out deeper than needed. Rounds of SOP balancing rebuild them for delay.
set abc_script "+strash;&get,-n;&fraig,-x;&put;scorr;dc2;strash;&get,-n;&dch,-f;&nf,{D}"
for {set round 0} {$round < $abc_delay_rounds} {incr round} {
  append abc_script ";&st;&syn2;&if,-g,-K,6;&synch2;&nf,{D}"
}
append abc_script ";&put;buffer;upsize,{D};dnsize,{D};stime,-p"
abc -D $abc_delay_macro_ps -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraints @macro_cones
abc -D $abc_delay_ps -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraints

# Clock gates with a constant enable
# Logic optimization can leave a gate whose enable is tied high. OpenSTA passes no clock
# edge through such a gate, so its flops would go untimed: the gate is removed.
techmap -map flow/clock_gate_bypass.v t:$clock_gate_cell

# Clean-up
splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
check -assert -mapped

# Reports
set stat_args {}
foreach lib [concat $cell_libraries [macro_libraries]] {
  lappend stat_args -liberty $lib
}
tee -o $reports/1_synth_stat.txt stat {*}$stat_args
tee -o $reports/1_synth_check.txt check

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
