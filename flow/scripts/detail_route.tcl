read_db $::env(FLOW_DIR)/10_groute.odb
source flow/scripts/libraries.tcl
source flow/scripts/backend.tcl
source flow/scripts/rc.tcl
set_thread_count $::env(ROUTE_THREADS)

# DETAILED ROUTE
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
detailed_route -output_drc $::env(FLOW_DIR)/11_route_drc.rpt \
  -output_maze $::env(FLOW_DIR)/11_route_maze.log \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# ANTENNAS AFTER ROUTING
check_antennas -report_file $::env(FLOW_DIR)/11_route_antennas.rpt

write_db $::env(FLOW_DIR)/11_route.odb
