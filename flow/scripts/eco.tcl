read_db $::env(FLOW_DIR)/11_route.odb
source flow/scripts/libraries.tcl
source flow/scripts/constraints.tcl
source flow/scripts/backend.tcl
source $::env(KIT_RC)
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]
set_thread_count $::env(ROUTE_THREADS)

# GLOBAL ROUTE
# Every edit of the netlist calls the global router, which crashes (signal 11 in addDirtyNet) unless it
# holds routes. So the design is routed globally first, and the changed nets are routed again
# incrementally at the end.
foreach adjustment $::env(ROUTE_ADJUSTMENTS) {
  lassign [split $adjustment :] layer value
  set_global_routing_layer_adjustment $layer $value
}
global_route -congestion_iterations 50
global_route -start_incremental

# ROUTED TIMING
# Hold after the tree was judged on estimated clock wires, so the routed wires' parasitics are read.
read_spef $::env(FLOW_DIR)/11_route.spef
report_timing_summary "routed"

# STARTING POINT
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# The margins cover the difference between this extraction and the sign-off's corners. Setup repair
# only sizes cells and swaps pins. Hold buffers may cost setup, because the misses sit on scan inputs whose drivers also start
# failing setup paths of the add-compare-select loop, where a buffer on the scan branch costs little.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
  -skip_gate_cloning -skip_buffering -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations \
  -max_buffer_percent $::env(CTS_REPAIR_HOLD_BUFFER_PERCENT)
legalize

# Nets whose pins were added, resized or moved lose their wires and are routed again.
set touched [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $added cells added, $changed resized or moved, [dict size $touched] nets to route again"

check_placement -verbose
global_connect

# GUIDES
# The detailed router keeps the wires that stand and routes the nets without wires along new guides.
global_route -end_incremental

# ROUTING OF THE CHANGED NETS
detailed_route -output_drc $::env(FLOW_DIR)/11_eco_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $::env(FLOW_DIR)/11_eco_antennas.rpt

write_db $::env(FLOW_DIR)/11_eco.odb

extract_parasitics -ext_model_file $::env(KIT_DIR)/IHP_rcx_patterns.rules
report_timing_summary "after eco" $::env(FLOW_DIR)/11_eco_timing.txt
