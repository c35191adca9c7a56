read_db $::env(FLOW_DIR)/$::env(FINISH_FROM).odb
source flow/scripts/libraries.tcl
source flow/scripts/constraints.tcl
source flow/scripts/backend.tcl
source $::env(KIT_RC)
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# FILL
# Plain fill only, because the kit's decap cells break M1.b beside some neighbours.
filler_placement $::env(FINISH_FILL)
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(FLOW_DIR)/12_final_$net.rpt
}

# VIEWS
write_db $::env(FLOW_DIR)/12_final.odb
write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog $::env(FLOW_DIR)/final.v

# REPORTS
# The views are written first, as extract_parasitics drops the router's patches from the database.
extract_parasitics -ext_model_file $::env(KIT_DIR)/IHP_rcx_patterns.rules
report_timing_summary "routed" $::env(FLOW_DIR)/12_final_timing.txt
write_clock_pins $::env(FLOW_DIR)/12_final_clock_pins.txt
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout} -digits 3 \
  > $::env(FLOW_DIR)/12_final_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 1 -digits 3 >> $::env(FLOW_DIR)/12_final_paths.rpt
report_design_area
