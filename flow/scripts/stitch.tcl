read_db $::env(FLOW_DIR)/6_repair.odb
source flow/scripts/libraries.tcl
source flow/scripts/constraints.tcl
source flow/scripts/rc.tcl
source flow/scripts/backend.tcl
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# FLOPS BY CLOCK
set members [dict create]
foreach clock [lsort -unique $::scan_chain_clocks] {
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    dict lappend members $clock $inst
  }
}

# A chain must not end on a synchronizer stage, because scan_out would then be a second load on
# a stage that may feed only the next stage.
proc is_synchronizer {inst} {
  return [regexp {\.stage[12](\\?\[[0-9]+\\?\])?\$_} [$inst getName]]
}

# CHAIN ORDER
# Each clock's flops are ordered along a serpentine of horizontal bands from the north edge, where
# the scan pins are, and the order is cut into that clock's chains of equal length.
set band [expr {round($::env(STITCH_BAND) * $dbu)}]
set chains [dict create]
foreach clock [lsort -unique $::scan_chain_clocks] {
  set keyed {}
  foreach inst [dict get $members $clock] {
    lassign [$inst getLocation] x y
    set row [expr {([$core yMax] - $y) / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

  set indices [lsearch -all $::scan_chain_clocks $clock]
  set count [llength $ordered]
  set start 0
  foreach chain $indices {
    set position [lsearch $indices $chain]
    set length [expr {$count / [llength $indices] + ($position < $count % [llength $indices])}]
    set piece [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length

    set last [expr {[llength $piece] - 1}]
    while {$last >= 0 && [is_synchronizer [lindex $piece $last]]} {
      incr last -1
    }
    if {$last < 0} {
      error "STITCH: chain $chain holds only synchronizer stages"
    }
    set tail [lindex $piece $last]
    set piece [concat [lreplace $piece $last $last] [list $tail]]
    dict set chains $chain $piece
  }
}

# STITCHING
set unloaded {}
set buffer_master [[ord::get_db] findMaster $::env(STITCH_OUTPUT_BUFFER)]
set report [open $::env(FLOW_DIR)/7_scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
  set piece [dict get $chains $chain]
  set clock [lindex $::scan_chain_clocks $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set hops 0
  set last_x [$core xMin]
  set last_y [$core yMax]
  foreach inst $piece {
    set scan_input [$inst findITerm SCD]
    set old_net [$scan_input getNet]
    if {$old_net ne "NULL"} {
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend unloaded [[$iterm getInst] getName]
        }
      }
    }
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm Q] getNet]
    lassign [$inst getLocation] x y
    incr hops [expr {abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }

  # The RTL ties scan_out low. The tie goes, and a buffer beside the last flop drives the port, so
  # that the long wire north loads no functional net.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    } else {
      lappend unloaded [$tie getName]
    }
  }
  set driver [odb::dbInst_create $block $buffer_master "scan_out_driver_$chain"]
  [$driver findITerm A] connect $previous
  [$driver findITerm X] connect $port_net
  set tail [lindex $piece end]
  lassign [$tail getLocation] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  if {[$tail getGroup] ne "NULL"} {
    [$tail getGroup] addInst $driver
  }

  puts $report [format "chain %d clock %s scan_in scan_in\[%d\] scan_out scan_out\[%d\] length %d wire_um %.0f first %s last %s" \
    $chain $clock $chain $chain [llength $piece] [expr {double($hops) / $dbu}] [[lindex $piece 0] getName] [$tail getName]]
}
close $report

# CHAIN TRACE
# Every chain is followed from its scan input through the SCD pins to its port.
set trace [open $::env(FLOW_DIR)/7_scan_order.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clock [lindex $::scan_chain_clocks $chain]
  set owners [dict create]
  while 1 {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      error "STITCH: [$net getName] feeds [llength $next] scan inputs"
    }
    set inst [lindex $next 0]
    puts $trace "$chain [$inst getName]"
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  set expected [llength [dict get $chains $chain]]
  if {$length != $expected} {
    error "STITCH: chain $chain traces $length flops, planned $expected"
  }
  set ends [lmap iterm [$net getITerms] {expr {[[$iterm getInst] getName] eq "scan_out_driver_$chain" ? $iterm : [continue]}}]
  if {[llength $ends] != 1} {
    error "STITCH: chain $chain does not reach scan_out\[$chain\]"
  }
}
close $trace

# PORT BUFFERS
# Every input and output port meets a buffer first, placed at the port, so that the block's ports see
# one known pin and the long wires inside are driven from the core. buffer_ports leaves out the clock
# ports and inputs under case analysis, and some others, so any input still bare gets one here. The clock ports
# drive their trunks' first buffer.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell $::env(STITCH_PORT_BUFFER)
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
set port_buffer_master [[ord::get_db] findMaster $::env(STITCH_PORT_BUFFER)]
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} continue
  set bare 0
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(STITCH_PORT_BUFFER)} {
      set bare 1
    }
  }
  if {!$bare} continue
  set box [$bterm getBBox]
  set buffer [odb::dbInst_create $block $port_buffer_master "port_buffer_$port_buffers"]
  set inner [odb::dbNet_create $block "port_buffer_net_$port_buffers"]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(STITCH_PORT_BUFFER)} {
      $iterm disconnect
      $iterm connect $inner
    }
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $inner
  $buffer setLocation [$box xCenter] [$box yCenter]
  $buffer setPlacementStatus PLACED
  incr port_buffers
  puts "STITCH: $name gets a port buffer"
}

# LEGALIZATION
legalize

# UNLOADED CELLS
# Remove the buffers that placement repair put on the old SCD nets, with their nets and any buffer or
# inverter that fed only them, because after stitching they drive nothing. This follows the legalizer,
# as a removal leaves the placement legal, and going first made it swap three pairs of port buffers.
proc drives_load {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      return 1
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 1
      }
    }
  }
  return 0
}

set removed 0
while {[llength $unloaded]} {
  set name [lindex $unloaded 0]
  set unloaded [lrange $unloaded 1 end]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [drives_load $inst]} continue
  set master [[$inst getMaster] getName]
  set lib_cell [sta::find_liberty_cell $master]
  if {$lib_cell eq "NULL" || !([$lib_cell is_buffer] || [$lib_cell is_inverter])} {
    puts "STITCH: $name ($master) drives nothing but is kept, as it is no buffer or inverter"
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  odb::dbInst_destroy $inst
  incr removed
  puts "STITCH: $name ($master) drives nothing and is removed"
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend unloaded [[$iterm getInst] getName]
      }
    }
  }
}
puts "STITCH: $removed unloaded cells removed"

# CHECKS
check_placement -verbose
global_connect

estimate_parasitics -placement
set_false_path -from [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min

write_db $::env(FLOW_DIR)/7_stitch.odb
