# Reads the routed SPEFs of extract.tcl for the flow's corners. Stem as EXTRACT_TO.
proc read_routed_parasitics {stem} {
  foreach entry $::env(RC_CAP_SCALE) {
    lassign [split $entry :] corner scale
    read_spef -corner $corner $::env(FLOW_DIR)/${stem}_$corner.spef
  }
}
