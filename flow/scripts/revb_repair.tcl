# A second round gives the stage it starts from and the stage it writes as REVB_FROM and REVB_TO.
set from [expr {[info exists ::env(REVB_FROM)] ? $::env(REVB_FROM) : "11_start"}]
set to [expr {[info exists ::env(REVB_TO)] ? $::env(REVB_TO) : "11_repair"}]
read_db $::env(FLOW_DIR)/$from.odb
source flow/scripts/libraries.tcl
source flow/scripts/constraints.tcl
source flow/scripts/backend.tcl
source flow/scripts/rc.tcl
source flow/scripts/parasitics.tcl
source flow/scripts/eco_edit.tcl
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]
set_thread_count $::env(REVB_THREADS)
set block [ord::get_db_block]

# GLOBAL ROUTE
# Edits of the netlist call the global router, which needs routes to hold (see eco.tcl).
route_global
global_route -start_incremental -allow_congestion

# TIMING BEFORE THE ROUND
# The repair times on the extracted parasitics of the stage it starts from alone. Nets that it
# makes or changes then carry no wire until they are routed and extracted, and the hold margin
# covers that wire. With global-route estimates for those nets, the hold repair stopped 0.1 ns
# short (RSZ-0064, revb-01, trial 1).
read_routed_parasitics $from
report_timing_summary "start" $::env(FLOW_DIR)/${to}_start.txt
foreach corner {slow fast} {
  puts "REVB: [slew_violations $corner] pins over the slew limit at the $corner corner"
}

# FROZEN CELLS
# Registers and clock gates (cells with a clock pin), SRAMs and every driver of a clock net keep
# master and place, and are held FIRM through the repair. Registers and gates cannot be dont_touch,
# because the resizer then refuses a buffer ahead of their data pins, so every master with a clock
# pin is left out of the library instead.
set clocked_masters [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} {
        dict set clocked_masters [$master getName] 1
      }
    }
  }
}
if {![llength [$block getGlobalConnects]]} {
  error "REVB: the database has no supply rules, so global_connect would leave new cells off VDD and VSS"
}
if {![dict size $clocked_masters]} {
  error "REVB: no master has a pin of type CLOCK, so no register would be frozen"
}
set frozen [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [dict exists $clocked_masters [$master getName]]} {
    dict set frozen [$inst getName] 1
  }
}
set_dont_use [get_lib_cells [lmap name [dict keys $clocked_masters] {string cat */ $name}]]

set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lappend clock_nets [$net getName]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [dict exists $frozen [$inst getName]]} continue
    dict set frozen [$inst getName] 1
    $inst setDoNotTouch 1
  }
}

set statuses [dict create]
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}
dict for {name -} $frozen {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}
puts "REVB: [dict size $frozen] cells, [llength $clock_nets] clock nets and [dict size $clocked_masters] masters frozen"

# The change budget counts from the start, so a second round is charged with the first one's cells.
set before [cell_states]
set ::earlier [start_changes $::env(FLOW_DIR)/11_start_cells.txt]
puts "REVB: $::earlier cells added, resized or removed since 11_start before this round"
proc changes {before} {
  lassign [changed_cells $before] added changed
  return [expr {$::earlier + [llength $added] + [llength $changed]}]
}

# SLEW
# A driver of size 1 on a few hundred micrometres of wire reads over 1.0 ns on the extracted
# parasitics, and repair_design, which sizes its repair by its own wire estimates, left 145 such pins
# (revb-01, trial 1). Each net with a pin over its slew limit on the start's parasitics therefore
# gets one buffer beside its driver that takes all its loads. Nets that the ECO does not touch keep
# their wires, and so their slew, but not their neighbours: the rerouted nets of the first round
# added coupling that took 42 pins from 0.79 to 0.98 ns over the limit (revb-02), and a second round
# left 10 (revb-03). So every net with an input pin over REVB_SLEW_TARGET (ns, below the limit) at the
# start gets the buffer too. Clock nets and nets driven from a port are left alone. Capacitance and
# fanout meet their limits in revision A.
proc add_slew_net {nets net} {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] eq "CLOCK" || [$db_net isDoNotTouch] || [$db_net getFirstOutput] eq "NULL"} {
    return $nets
  }
  dict set nets [$db_net getName] $net
  return $nets
}
set slew_nets [dict create]
foreach corner {slow fast} {
  set text [captured report_check_types -max_slew -violators -corner $corner]
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $text] {
    set slew_nets [add_slew_net $slew_nets [get_nets -of_objects [sta::find_pin $name]]]
  }
}
set over_limit [dict size $slew_nets]
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $::env(REVB_SLEW_TARGET)} continue
  set slew_nets [add_slew_net $slew_nets [get_nets -of_objects $pin]]
}
puts "REVB: $over_limit nets over the slew limit, [dict size $slew_nets] with a pin over $::env(REVB_SLEW_TARGET) ns"

# Centre of a pin's shapes in um, where a buffer next to it goes.
proc pin_place {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A buffer speeds up a path through a slow driver, and the session keeps timing the driver with the
# old extracted wire, so it cannot see the hold that this costs. Loads with little hold slack at the
# start are kept for a delay cell after the hold repair (revb-01, trial 2).
set slew_hold_pins {}
set refused {}
set count 0
dict for {name net} $slew_nets {
  set loads [get_pins -of_objects $net -filter "direction == input"]
  foreach pin $loads {
    if {[get_property $pin slack_min] < $::env(REVB_SLEW_HOLD_ROOM)} {
      lappend slew_hold_pins [get_full_name $pin]
    }
  }
  # The resizer cannot move a frozen load to a new net (RSZ-3017 on a clock gate's GATE pin, RSZ-3006
  # on a flop's SCE in revb-11), so such a net gets its buffer after the driver instead, which moves
  # only the driver's pin. A net that is refused both ways is left to the later repairs.
  set location [pin_place [[sta::sta_to_db_net $net] getFirstOutput]]
  # A diode's pin is a load under the fanout limit of 8 (constraints/common.sdc), so the buffer takes
  # at most 7 loads: on a net of 8, the load nearest the driver stays on it, and both nets keep a
  # place for a diode from the route's antenna repair. In revb-16 the buffer took all 8 fanout
  # buffers of a net, the fanout guard of eco_route.tcl removed that net's diode in each of six
  # rounds, and one antenna violation went into the GDS.
  set moved $loads
  if {[llength $loads] >= 8} {
    set by_distance {}
    foreach pin $loads {
      lassign [pin_place [sta::sta_to_db_pin $pin]] x y
      lappend by_distance [list [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}] $pin]
    }
    set moved [lmap entry [lrange [lsort -real -index 0 $by_distance] end-6 end] {lindex $entry 1}]
  }
  if {[catch {insert_buffer -buffer_cell $::env(REVB_SLEW_BUFFER) -net $net -load_pins $moved \
      -location $location -buffer_name revb_slew_buffer_[expr {$count + 1}] \
      -net_name revb_slew_net_[expr {$count + 1}]} message]
    && [catch {insert_buffer -buffer_cell $::env(REVB_SLEW_BUFFER) -net $net -location $location \
      -buffer_name revb_slew_buffer_[expr {$count + 1}] -net_name revb_slew_net_[expr {$count + 1}]} message]} {
    puts "REVB: no buffer on $name: $message"
    lappend refused $name
    continue
  }
  incr count
}
puts "REVB: $count nets over the slew limit get a buffer at their driver, [llength $refused] refused, [llength $slew_hold_pins] of their loads are short of hold room"

# SETUP
# Sizing and pin swaps only, because buffering on a routed database stops this OpenROAD (see eco.tcl).
repair_timing -setup -setup_margin $::env(REVB_SETUP_MARGIN) -repair_tns 100 \
  -skip_gate_cloning -skip_buffering -skip_buffer_removal
puts "REVB: [changes $before] cells added or resized after the setup repair"

# HOLD
# The buffers that remain of the change budget, less the diodes' reserve, bound the hold repair.
set left [expr {$::env(REVB_CHANGE_LIMIT) - $::env(REVB_DIODE_RESERVE) - [changes $before]}]
if {$left <= 0} {
  error "REVB: no change left for hold repair"
}
set percent [format %.3f [expr {100.0 * $left / [llength [$block getInsts]]}]]
if {[catch {repair_timing -hold -hold_margin $::env(REVB_HOLD_MARGIN) -max_buffer_percent $percent} message]} {
  puts "REVB: hold repair stopped: $message"
}
puts "REVB: [changes $before] cells added or resized after the hold repair"

# REMAINING HOLD MISSES
# The hold repair can leave a few endpoints under the margin (RSZ-0064). Each gets a delay cell in
# front of its pin, as does each load of a slew buffer kept above, where the pin's setup slack at
# the slow corner leaves room for the cell.
set short [dict create]
foreach name $slew_hold_pins {
  dict set short $name 1
}
foreach corner {slow fast} {
  set text [captured report_checks -path_delay min -corner $corner -format end -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $::env(REVB_HOLD_MARGIN)]
  foreach {line name} [regexp -all -inline -line {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \((?:VIOLATED|MET)\)$} $text] {
    dict set short $name 1
  }
}
set count 0
foreach name [dict keys $short] {
  set pin [sta::find_pin $name]
  if {$pin eq "" || [get_property $pin slack_max] < $::env(REVB_HOLD_SETUP_ROOM)} {
    puts "REVB: hold at $name left short, with no setup room for a delay cell"
    continue
  }
  incr count
  insert_buffer -buffer_cell $::env(REVB_HOLD_CELL) -net [get_nets -of_objects $pin] -load_pins [list $pin] \
    -location [pin_place [sta::sta_to_db_pin $pin]] -buffer_name hold_revb_$count -net_name hold_revb_net_$count
}
puts "REVB: $count endpoints short of the hold margin get a delay cell, [changes $before] cells added or resized"

# A frozen cell that the repair touched stops the stage.
foreach name [lindex [changed_cells $before] 1] {
  if {[dict exists $frozen $name]} {
    error "REVB: frozen cell $name was changed"
  }
}

# PLACEMENT
# New cells are placed first, with every other cell LOCKED. Then each resized cell and the unchanged
# cells near it are legalized within REVB_NEIGHBOUR_MOVE in x and y, so that a larger master pushes
# its neighbours aside by a few sites rather than leaving for a free site far from its nets. Should
# that fail, the resized cells alone take the nearest free sites.
proc place_only {names} {
  set free [dict create]
  foreach name $names {
    dict set free $name 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set status [$inst getPlacementStatus]
    if {[dict exists $free [$inst getName]]} {
      $inst setPlacementStatus PLACED
    } elseif {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

lassign [changed_cells $before] added resized
place_only $added
legalize

set reach [expr {round($::env(REVB_NEIGHBOUR_MOVE) * [$block getDbUnitsPerMicron])}]
set boxes {}
foreach name $resized {
  set box [[$block findInst $name] getBBox]
  lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set neighbours {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen $name] || ![dict exists $before $name] || $name in $resized} continue
  if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach near $boxes {
    lassign $near x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      lappend neighbours $name
      break
    }
  }
}
# A legalization that fails can leave some cells moved, so the places are put back before the
# fallback.
set places [dict create]
foreach name [concat $resized $neighbours] {
  set inst [$block findInst $name]
  dict set places $name [list [$inst getLocation] [$inst getOrient]]
}
place_only [concat $resized $neighbours]
set move $::env(REVB_NEIGHBOUR_MOVE)
if {[catch {detailed_placement -max_displacement [list $move $move]} message]} {
  puts "REVB: resized cells and [llength $neighbours] neighbours not legal within $move um: $message"
  dict for {name place} $places {
    set inst [$block findInst $name]
    $inst setOrient [lindex $place 1]
    $inst setLocation {*}[lindex $place 0]
  }
  place_only $resized
  legalize
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  $inst setPlacementStatus [expr {[dict exists $statuses $name] ? [dict get $statuses $name] : "PLACED"}]
}
check_placement -verbose

lassign [changed_cells $before] added changed
set nets [unroute_changed_cells $before]
set masters [dict create]
foreach name $added {
  dict incr masters [[[$block findInst $name] getMaster] getName]
}
puts "REVB: [llength $added] cells added ($masters), [llength $changed] resized or moved, $nets nets to route again"

global_connect
global_route -end_incremental -allow_congestion
write_db $::env(FLOW_DIR)/$to.odb
