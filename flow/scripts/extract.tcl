# ROUTED PARASITICS
# Extraction runs in a session of its own, as the sign-off's does: the cut resistances of the kit's
# technology LEF, one extraction with the rules' first model, and one SPEF for each corner whose
# capacitance unit carries that corner's scale (RC_CAP_SCALE). Parasitics that extract_parasitics puts
# straight into the timer of the session that ran it read about a third of the capacitance that the
# same extraction gives through a SPEF, so every stage reads the SPEFs instead.
# EXTRACT_FROM names the database, EXTRACT_TO the SPEFs' stem in FLOW_DIR.
read_db $::env(FLOW_DIR)/$::env(EXTRACT_FROM).odb
source flow/scripts/cuts.tcl
set_kit_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_DIR)/IHP_rcx_patterns.rules
set stem $::env(FLOW_DIR)/$::env(EXTRACT_TO)
write_spef $stem.spef

set in [open $stem.spef]
set text [read $in]
close $in
foreach entry [concat typ:1 $::env(RC_CAP_SCALE)] {
  lassign [split $entry :] corner scale
  if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
    error "EXTRACT: no '*C_UNIT 1 PF' line in $stem.spef"
  }
  set out [open ${stem}_$corner.spef w]
  puts -nonewline $out $scaled
  close $out
}
file delete $stem.spef
