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
  foreach decoder {u_viterbi_a u_viterbi_b} {
    set path_metrics [get_cells $decoder.path_metric*]
    lappend lines [format "%-14s %-9s %-5s wns %8s" $label "acs $decoder" slow \
      [worst_slack -path_delay max -corner slow -from $path_metrics -to $path_metrics]]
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

# The add-compare-select loops get extra setup uncertainty on their path-metric registers while the
# tree and global route are repaired, so that they reach detailed routing with margin for the shift
# between estimated and routed clock arrivals. Pin uncertainty replaces the clock's own at these pins.
proc add_path_metric_margin {uncertainty} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $::env(REPAIR_PATH_METRICS)] -filter "direction == input"] {
    if {[string match */CLK [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "no clock pin of the path-metric registers $::env(REPAIR_PATH_METRICS)"
  }
  set_clock_uncertainty -setup $uncertainty $pins
  puts "REPAIR: setup uncertainty $uncertainty ns at [llength $pins] path-metric clock pins"
  return $pins
}

# CLOCK TRIM
# A chain of count buffers in front of the given clock input pins, beside the point (x, y) in DBU.
proc insert_clock_chain {iterms count x y master prefix} {
  set block [ord::get_db_block]
  set net [[lindex $iterms 0] getNet]
  set index 0
  for {set added 0} {$added < $count} {incr added} {
    while {[$block findInst "${prefix}_buffer_$index"] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master "${prefix}_buffer_$index"]
    set output [odb::dbNet_create $block "${prefix}_$index"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Register clock pins below a net, through buffers and clock gates.
proc clock_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$iterm isClocked]} {
        lappend sinks [$iterm getName]
      } elseif {[string match sg13g2_buf_* [$master getName]]} {
        lappend queue [[[$iterm getInst] findITerm X] getNet]
      } elseif {[$master getName] eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "GATE"} {
        continue
      } elseif {[$master getName] eq "sg13g2_slgcp_1"} {
        set gated [[[$iterm getInst] findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
          lappend queue $gated
        }
      }
    }
  }
  return $sinks
}

# The input pin of the clock buffer that drives a leaf net, where the net's only loads are the given
# register clock pins; "" where the driver is no buffer or the net has other loads.
proc leaf_driver_input {net registers} {
  set output [$net getFirstOutput]
  if {$output eq "NULL"} { return "" }
  set driver [$output getInst]
  if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return "" }
  set input [$driver findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads != [llength $registers]} { return "" }
  return $input
}

# One pass of the skew trim on the present parasitics. A gated branch or a leaf net whose registers
# arrive more than skew (ns) before the latest clock pin of their clock gets a chain of buffers at its
# start, one for every step (ns) that it is early, as long as its own latest register stays ahead of
# the clock's latest. SRAM clock pins count for the latest but are never delayed, as the SRAM hold plan
# keeps them early. Returns {gates leaves buffers}.
proc trim_clock_branches {skew step master_name prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set arrival_of [dict create]
  set clock_of [dict create]
  set latest [dict create]
  foreach clock {rx_clk tx_clk hclk} {
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      set arrival [pin_arrival $pin]
      if {$arrival eq ""} continue
      set name [[sta::sta_to_db_pin $pin] getName]
      dict set arrival_of $name $arrival
      dict set clock_of $name $clock
      if {![dict exists $latest $clock] || $arrival > [dict get $latest $clock]} {
        dict set latest $clock $arrival
      }
    }
  }

  # Branches: the clock input of each gate, then every leaf net that drives registers.
  set branches {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend branches [list gate [$inst findITerm CLK] [[$inst findITerm GCLK] getNet]]
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm isClocked] && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend registers $iterm
      }
    }
    if {[llength $registers]} {
      lappend branches [list leaf $registers $net]
    }
  }

  set delayed [dict create gate 0 leaf 0 buffers 0]
  set done [dict create]
  foreach branch $branches {
    lassign $branch kind iterms net
    if {$net eq "NULL"} continue
    if {$kind eq "gate"} {
      set sinks [clock_sinks $net]
    } else {
      set sinks [lmap iterm $iterms {$iterm getName}]
    }
    set arrivals {}
    set clock ""
    foreach sink $sinks {
      if {[dict exists $done $sink]} {
        set arrivals {}
        break
      }
      if {[dict exists $arrival_of $sink]} {
        lappend arrivals [dict get $arrival_of $sink]
        set clock [dict get $clock_of $sink]
      }
    }
    if {![llength $arrivals]} continue
    set early [expr {[dict get $latest $clock] - $skew - [tcl::mathfunc::min {*}$arrivals]}]
    set room [expr {[dict get $latest $clock] - [tcl::mathfunc::max {*}$arrivals]}]
    set count [expr {int(min($early, $room) / $step)}]
    if {$early <= 0 || $count < 1} continue
    set output [$net getFirstOutput]
    if {$output eq "NULL"} continue
    lassign [[$output getInst] getLocation] x y
    if {$kind eq "leaf" && [leaf_driver_input $net $iterms] ne ""} {
      # The chain goes in front of the leaf's own buffer, which keeps driving its registers: a chain of
      # trim buffers after it would leave a weak buffer to drive the whole leaf (route-11: 128 leaves so
      # trimmed at the tree, 143 clock pins over ECO_CLOCK_SLEW in the first ECO round).
      insert_clock_chain [list [leaf_driver_input $net $iterms]] $count $x $y $master $prefix
    } else {
      insert_clock_chain $iterms $count $x $y $master $prefix
    }
    foreach sink $sinks {
      dict set done $sink 1
    }
    dict incr delayed $kind
    dict incr delayed buffers $count
  }
  return [list [dict get $delayed gate] [dict get $delayed leaf] [dict get $delayed buffers]]
}

# REVISION B EXPOSURE
# Pins over revision B's 1.0 ns transition at the slow corner, and endpoints with hold slack under
# +0.020 ns at either corner. The transition limit is lowered for the count, so this comes last.
proc report_revision_b_exposure {file_name} {
  set lines {}
  foreach corner {slow fast} {
    set text [captured report_checks -path_delay min -corner $corner -format end -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.020]
    set count [llength [regexp -all -inline -line {\s-?[0-9.]+ \((?:VIOLATED|MET)\)$} $text]]
    lappend lines [format "revision B hold %-5s endpoints under +0.020 ns: %d" $corner $count]
  }
  set_max_transition 1.0 [current_design]
  set text [captured report_check_types -max_slew -violators -corner slow]
  set count 0
  foreach line [split $text \n] {
    if {[regexp {^\S+\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} [string trim $line]]} {
      incr count
    }
  }
  lappend lines "revision B transition slow pins over 1.0 ns: $count"
  puts [join $lines \n]
  set out [open $file_name w]
  puts $out [join $lines \n]
  close $out
}
