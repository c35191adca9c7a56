# Timing and slew of one mode of revision B on the routed SPEFs of a stage: REVB_REPORT names the
# stage, REVB_MODE the mode, whose SDC is read as it is, case analysis included.
read_db $::env(FLOW_DIR)/$::env(REVB_REPORT).odb
source flow/scripts/libraries.tcl
source flow/scripts/backend.tcl
source flow/scripts/parasitics.tcl
source flow/scripts/eco_edit.tcl
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
read_routed_parasitics $::env(REVB_REPORT)

set stem $::env(FLOW_DIR)/$::env(REVB_REPORT)_$::env(REVB_MODE)
report_timing_summary "$::env(REVB_REPORT) $::env(REVB_MODE)" $stem.txt
set out [open $stem.txt a]
foreach corner {slow fast} {
  puts $out [format "%-14s %-9s %-5s pins over the slew limit %d" "$::env(REVB_REPORT) $::env(REVB_MODE)" slew $corner [slew_violations $corner]]
}
close $out
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.violators.rpt
report_checks -path_delay max -corner slow -group_path_count 1 -digits 3 > $stem.paths.rpt
report_checks -path_delay min -corner fast -group_path_count 1 -digits 3 >> $stem.paths.rpt
