# Routing of an ECO's edits on a routed database: EDIT_FROM names the edited database, whose changed
# nets have no wires, EDIT_TO the result, and EDIT_ANTENNA_ROUNDS the rounds of antenna repair after it.
# Revision B's rounds and revision A's SRAM clock stage run it.
set from $::env(EDIT_FROM)
set to $::env(EDIT_TO)
read_db $::env(FLOW_DIR)/$from.odb
source flow/scripts/libraries.tcl
source flow/scripts/backend.tcl
source flow/scripts/eco_edit.tcl
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
set_thread_count $::env(ROUTE_THREADS)

# The global route gives guides to the nets that the repair left without wires. The detailed
# router keeps the wires that stand and routes those nets. It can stop with DRT-1231 on a pin of a
# net that still has its wires, which then block every access to the pin: such a net loses its
# wires too, and the route is run again.
proc route_again {} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $::env(FLOW_DIR)/${::to}_drc.rpt \
        -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
    } message]
    set text [utl::teeStringEnd]
    if {!$failed} return
    set pins [lsort -unique [lmap {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {set pin}]]
    if {![llength $pins]} {
      error "ROUTE: detailed route stopped: $message"
    }
    foreach pin $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "ROUTE: no instance for pin $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "ROUTE: DRT-1231 on $pin, whose net has no wires to take away"
      }
      odb::dbWire_destroy [$net getWire]
      puts "ROUTE: DRT-1231 on $pin, net [$net getName] loses its wires (attempt $attempt)"
    }
  }
  error "ROUTE: detailed route still stops with DRT-1231 after 3 attempts"
}

# A diode's pin is a load for the fanout limit of 8, and repair_antennas puts one on each gate of a
# long net in every round (a trial of revision B's ECO left 8 diodes on a net of 4 buffers, fanout 12).
# New diodes over the limit are removed again, and the net is left to the next round.
proc limit_diode_fanout {before} {
  set block [ord::get_db_block]
  set removed 0
  foreach name [lindex [changed_cells $before] 0] {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne $::env(ROUTE_DIODE)} continue
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 8} {
      puts "ROUTE: diode [$inst getName] removed again from net [$net getName] of $loads loads"
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

# repair_antennas names its diodes ANTENNA_<n>, and a new run counts n up from the first free number
# without looking again, so a gap that a removed diode leaves makes its next name collide with a
# diode that stands: the database refuses the instance and the repair crashes (signal 11 in
# RepairAntennas::setDiodeLoc, revision B's second route in record revb-12). The diodes are numbered
# again without gaps before the database is written, in their order, so that names without a gap
# keep their number.
proc renumber_diodes {} {
  set block [ord::get_db_block]
  set numbered [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> n]} {
      dict set numbered $n $inst
    }
  }
  set next 1
  set renamed {}
  foreach n [lsort -integer [dict keys $numbered]] {
    if {$n != $next} {
      set inst [dict get $numbered $n]
      $inst rename "ANTENNA_renumber_$next"
      lappend renamed $inst $next
    }
    incr next
  }
  foreach {inst n} $renamed {
    $inst rename "ANTENNA_$n"
  }
  return [expr {[llength $renamed] / 2}]
}

# DETAILED ROUTE
route_global
route_again

# ANTENNAS
for {set round 1} {$round <= $::env(EDIT_ANTENNA_ROUNDS)} {incr round} {
  set violations [antenna_violations $::env(FLOW_DIR)/${to}_antennas.rpt]
  puts "ROUTE: antenna round $round, $violations nets"
  if {$violations == 0} break
  set before [cell_states]
  global_route -start_incremental -allow_congestion
  repair_antennas $::env(ROUTE_DIODE) -iterations 1 -ratio_margin $::env(ROUTE_ANTENNA_MARGIN)
  puts "ROUTE: [limit_diode_fanout $before] diodes removed again over the fanout limit"
  set nets [unroute_changed_cells $before]
  puts "ROUTE: [llength [lindex [changed_cells $before] 0]] diodes added, $nets nets to route again"
  check_placement -verbose
  global_connect
  global_route -end_incremental -allow_congestion
  route_again
}
# A violation that the rounds leave stops the stage: revision B's second route of revb-16 left one
# net unprotected, said so only in its log, and the GDS failed the antenna checks of sign-off. The
# database goes to ${to}_failed.odb for the analysis.
set remaining [antenna_violations $::env(FLOW_DIR)/${to}_antennas.rpt]
if {$remaining > 0} {
  write_db $::env(FLOW_DIR)/${to}_failed.odb
  error "ROUTE: $remaining antenna violations remain after $::env(EDIT_ANTENNA_ROUNDS) rounds, see ${to}_antennas.rpt"
}

puts "ROUTE: [renumber_diodes] diodes numbered again to close gaps"
write_db $::env(FLOW_DIR)/$to.odb
