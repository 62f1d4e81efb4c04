# Liberty files of the kit, shared by Yosys and OpenROAD

proc cell_libs {corner flavours} {
  set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libs {}
  foreach vt $flavours {
    lappend libs $libdir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend libs $libdir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    lappend libs $libdir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend libs $libdir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend libs $libdir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $libs
}

proc read_list {path} {
  set handle [open $path]
  set words [string trim [read $handle]]
  close $handle
  return $words
}
