# Clock gate views without the CLK to GCLK condition, sourced ahead of flow/open.tcl

# Copy of a sequential library in the build folder, without the condition on the gates'
# timing arcs. The power and pulse-width groups keep theirs.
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

# read_liberty takes the copies in place of the kit's sequential libraries. With the kit's
# "(ENA) + (!ENA * SE)" condition OpenSTA passes no edge through a gate whose ENA or SE
# is held at 1, which leaves every gated register untimed in shift.
rename read_liberty kit_read_liberty
proc read_liberty {args} {
  set path [lindex $args end]
  if {[string match */asap7sc7p5t_SEQ_* $path]} {
    set path [icg_unconditioned_library $path]
  }
  uplevel 1 [list kit_read_liberty {*}[lrange $args 0 end-1] $path]
}
