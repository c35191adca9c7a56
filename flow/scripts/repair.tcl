read_db $::env(FLOW_DIR)/5_place.odb
source flow/scripts/libraries.tcl
source flow/scripts/constraints.tcl
source flow/scripts/partition.tcl
source flow/scripts/rc.tcl
read_constraints

# Shift paths get timed with scan_en left free, as func and shift share one placement. The enable
# itself is static in both modes, so its own paths are left out of the flow's timing.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]

# ELECTRICAL REPAIR
# Slew, capacitance and fanout are repaired at both corners.
estimate_parasitics -placement
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)

# TIMING REPAIR
# Setup is repaired at the slow corner. Hold is reported at both corners but repaired only when
# REPAIR_HOLD is set, since the clock tree that comes next moves every hold slack.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -repair_tns 100
if {$::env(REPAIR_HOLD)} {
  repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN)
}

# LEGALIZATION
# Repair buffers join no group, and the fences would push those inside one out of it. Buffers of the
# reset and scan-enable trees that land over an SRAM can lie further from a free row outside the fences
# than the legalizer's default search of 500 sites and 100 rows.
join_fence
detailed_placement -max_displacement {1500 400}
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(FLOW_DIR)/6_repair_$net.rpt
}

# REPORTS
estimate_parasitics -placement
source flow/scripts/reports.tcl

write_db $::env(FLOW_DIR)/6_repair.odb
write_verilog $::env(FLOW_DIR)/6_repair.v
