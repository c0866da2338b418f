# Kit views by corner and threshold voltage, for Yosys and OpenROAD

proc cell_libraries {corner vt} {
  set dir $::platform/lib/NLDM
  return [list \
    $dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
    $dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
    [sequential_library $corner $vt]]
}

proc sequential_library {corner vt} {
  return $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}

# The macros have one typical view, which serves every corner
proc macro_libraries {} {
  set views {}
  foreach macro $::macros {
    lappend views $::platform/lib/NLDM/$macro.lib
  }
  return $views
}

proc cell_lefs {} {
  set views {}
  foreach vt $::vts {
    lappend views $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $views
}

proc macro_lefs {} {
  set views {}
  foreach macro $::macros {
    lappend views $::platform/lef/$macro.lef
  }
  return $views
}
