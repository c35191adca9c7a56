source flow/scripts/partition.tcl

# New cells join the fence they lie in, and the legalizer searches further than its default, because a
# buffer over an SRAM can lie far from a free row outside the fences.
proc legalize {} {
  join_fence
  detailed_placement -max_displacement {1500 400}
}

# Arrival of the rising clock edge at a pin in ns, latest (max, slow corner) or earliest (min, fast corner).
# The worst arrival over both edges would be the falling edge, half a period later.
proc pin_arrival {pin {min_max max}} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e9}]
}

# One line per register and SRAM clock pin: clock, pin, latest and earliest arrival in ns.
proc write_clock_pins {file_name} {
  report_worst_slack -max > /dev/null
  set out [open $file_name w]
  foreach clock {rx_clk tx_clk hclk} {
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      if {[lsearch -exact [get_name [get_property $pin clocks]] $clock] < 0} continue
      puts $out [format "%s %s %.4f %.4f" $clock [get_full_name $pin] [pin_arrival $pin max] [pin_arrival $pin min]]
    }
  }
  close $out
}

# Standard-cell area in um2, without SRAMs, fill and decap cells.
proc design_cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc captured {args} {
  sta::redirect_string_begin
  {*}$args
  return [sta::redirect_string_end]
}

# Slack of every failing endpoint, worst first.
proc failing_slacks {args} {
  set text [captured report_checks {*}$args -format end -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set slacks {}
  foreach {line slack} [regexp -all -inline -line {\s(-?[0-9.]+) \(VIOLATED\)$} $text] {
    lappend slacks $slack
  }
  return [lsort -real $slacks]
}

proc worst_slack {args} {
  set text [captured report_checks {*}$args -format end -group_path_count 1 -endpoint_path_count 1]
  set slacks {}
  foreach {line slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:VIOLATED|MET)\)$} $text] {
    lappend slacks $slack
  }
  return [expr {[llength $slacks] ? [lindex [lsort -real $slacks] 0] : "-"}]
}

# Worst and total slack of setup and hold at each corner, and the worst hold slack at the SRAM inputs.
proc report_timing_summary {label {file_name ""}} {
  set lines {}
  set sram_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"]
  foreach corner {slow fast} {
    foreach {kind min_max} {setup max hold min} {
      set failing [failing_slacks -path_delay $min_max -corner $corner]
      lappend lines [format "%-14s %-9s %-5s wns %8s  tns %9.2f  failing %d" $label $kind $corner \
        [worst_slack -path_delay $min_max -corner $corner] [tcl::mathop::+ 0 {*}$failing] [llength $failing]]
    }
    lappend lines [format "%-14s %-9s %-5s wns %8s" $label "sram hold" $corner [worst_slack -path_delay min -corner $corner -to $sram_inputs]]
  }
  puts [join $lines \n]
  if {$file_name ne ""} {
    set out [open $file_name w]
    puts $out [join $lines \n]
    close $out
  }
}

# Number of nets that break an antenna rule, from check_antennas; its report goes to file_name.
# Stops when the checker's count line is missing.
proc antenna_violations {file_name} {
  set text [captured check_antennas -report_file $file_name]
  puts -nonewline $text
  if {![regexp {ANT-0002\] Found ([0-9]+) net violations} $text -> count]} {
    error "ANTENNAS: no count of net violations in the checker's output"
  }
  return $count
}

# A register clock pin whose slew at the slow corner exceeds the limit (ns) is far from its leaf
# buffer: a buffer beside it takes it off the long wire.
proc buffer_far_clock_pins {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set name [get_full_name $pin]
    set net [get_nets -of_objects $pin]
    incr count
    insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -net $net -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_clock_buffer_$count -net_name eco_clock_net_$count
    puts [format "ECO: clock pin %s at %.3f ns gets a buffer" $name $slew]
  }
  return $count
}
