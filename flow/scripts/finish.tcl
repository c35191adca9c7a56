read_db $::env(FLOW_DIR)/$::env(FINISH_FROM).odb
source flow/scripts/libraries.tcl
source flow/scripts/constraints.tcl
source flow/scripts/backend.tcl
source flow/scripts/rc.tcl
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
