read_db $::env(FLOW_DIR)/11_route.odb
source flow/scripts/libraries.tcl
source $::env(KIT_RC)

# Extraction runs in a session of its own, because it drops the router's patches from the database,
# which the ECO then routes from.
extract_parasitics -ext_model_file $::env(KIT_DIR)/IHP_rcx_patterns.rules
write_spef $::env(FLOW_DIR)/11_route.spef
