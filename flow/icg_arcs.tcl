# Timing views with the clock gates' output arc unconditioned
#
# The kit's clock gates (ICG*) carry the condition "(ENA) + (!ENA * SE)" on the CLK to
# GCLK arc. Where ENA or SE is held at 1 by case analysis, OpenSTA then passes no clock
# edge through the gate, so the registers behind it are left untimed. In shift, where
# scan_en and test_mode are 1, that is every gated register: the flow saw no path from
# u_axi_regs.write_data to u_scheduler.table_data on run 4's routed database, while
# sign-off, which times those registers, read its hold at -20.2 ps (same database and
# parasitics, kit views against views without the condition).
#
# Sourced ahead of flow/open.tcl, this writes run-time copies of the kit's sequential
# libraries, without that condition on the gates' timing arcs, to the build folder
# (generated here, not committed), and has read_liberty take them in place of the kit's.
# The power and pulse-width groups keep their conditions.

proc icg_unconditioned_library {path} {
  set copy $::env(BUILD_DIR)/liberty/[file tail $path]
  set handle [open $path]
  set text [read $handle]
  close $handle
  # A timing group of a clock gate's GCLK pin: its combinational arc from CLK
  set pattern {(timing_type : combinational_(?:rise|fall);\s*\n)(\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n)}
  set count [regsub -all $pattern $text {\1} patched]
  set gates [regexp -all {cell \(ICG[^)]*\)} $text]
  if {$gates == 0 || $count < $gates} {
    utl::error FLW 48 "$path: $count conditioned clock gate arcs for $gates clock gates"
  }
  file mkdir [file dirname $copy]
  set handle [open $copy.new w]
  puts -nonewline $handle $patched
  close $handle
  file rename -force $copy.new $copy
  utl::info FLW 49 "$copy: condition taken off $count arcs of $gates clock gates"
  return $copy
}

rename read_liberty kit_read_liberty
proc read_liberty {args} {
  set path [lindex $args end]
  if {[string match */asap7sc7p5t_SEQ_* $path]} {
    set path [icg_unconditioned_library $path]
  }
  uplevel 1 [list kit_read_liberty {*}[lrange $args 0 end-1] $path]
}
