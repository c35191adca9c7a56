# Endpoint slacks of report_checks, worst first.
proc endpoint_slacks {args} {
  sta::redirect_string_begin
  report_checks {*}$args -format end -group_path_count 100000 -endpoint_path_count 1
  set text [sta::redirect_string_end]
  set slacks {}
  foreach {line slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:VIOLATED|MET)\)$} $text] {
    lappend slacks $slack
  }
  return [lsort -real $slacks]
}

proc slack_line {label args} {
  set worst [lindex [endpoint_slacks {*}$args -group_path_count 1] 0]
  set failing [endpoint_slacks {*}$args -slack_max 0]
  set total [expr [join [concat 0 $failing] +]]
  return [format "%-34s wns %8s  tns %10.2f  failing %d" $label [expr {$worst eq "" ? "-" : $worst}] $total [llength $failing]]
}

set summary [open $::env(FLOW_DIR)/6_repair_timing.txt w]

# SETUP AT THE SLOW CORNER
foreach group {rx_clk tx_clk hclk {path delay} asynchronous} {
  puts $summary [slack_line "setup slow $group" -path_delay max -corner slow -path_group [list $group]]
}

# HOLD AT BOTH CORNERS
foreach corner {slow fast} {
  foreach group {rx_clk tx_clk hclk asynchronous} {
    puts $summary [slack_line "hold $corner $group" -path_delay min -corner $corner -path_group [list $group]]
  }
}

# ADD-COMPARE-SELECT LOOP
set path_metrics [get_cells $::env(REPAIR_PATH_METRICS)]
puts $summary [slack_line "acs loop slow ([llength $path_metrics] registers)" -path_delay max -corner slow \
  -from $path_metrics -to $path_metrics]

# SRAM INPUT HOLD
set sram_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"]
foreach corner {slow fast} {
  puts $summary [slack_line "sram input hold $corner" -path_delay min -corner $corner -to $sram_inputs]
}

# AREA
sta::redirect_string_begin
report_design_area
set area_text [sta::redirect_string_end]
puts $summary [string trim $area_text]
close $summary

# PATHS
set paths $::env(FLOW_DIR)/6_repair_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end > $paths
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $paths
report_checks -path_delay max -corner slow -from $path_metrics -to $path_metrics -fields {slew cap fanout} -digits 3 >> $paths
report_checks -path_delay min -corner fast -group_path_count 1 -digits 3 >> $paths
