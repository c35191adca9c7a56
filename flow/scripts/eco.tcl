# A round of repair on a routed database: ECO_FROM names the database and its SPEFs, ECO_TO the result.
read_db $::env(FLOW_DIR)/$::env(ECO_FROM).odb
source flow/scripts/libraries.tcl
source flow/scripts/constraints.tcl
source flow/scripts/backend.tcl
source flow/scripts/rc.tcl
source flow/scripts/parasitics.tcl
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]
set_thread_count $::env(ROUTE_THREADS)

# Each cell's master and location, by name.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

# Cells added, resized or moved since the states were taken lose the wires of their nets, which are
# then routed again. Returns {added changed nets}.
proc unroute_changed_cells {before} {
  set touched [dict create]
  set added 0
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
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
  return [list $added $changed [dict size $touched]]
}

# The incremental global route gives guides to the nets without wires, and the detailed router keeps
# the wires that stand and routes those nets. The incremental routes of every ECO stage allow
# congestion: the global router counts the standing wires against the nets it routes again, and in
# route-05 it stopped round 1 with GRT-0232 on 2,155 changed nets, whose detailed routing with the flag
# then ended at 0 violations. The detailed router's result is what the stage and sign-off judge.
proc route_again {} {
  check_placement -verbose
  global_connect
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $::env(FLOW_DIR)/$::env(ECO_TO)_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}

# GLOBAL ROUTE
# Every edit of the netlist calls the global router, which crashes (signal 11 in addDirtyNet) unless it
# holds routes. So the design is routed globally first, and the changed nets are routed again
# incrementally at the end.
foreach adjustment $::env(ROUTE_ADJUSTMENTS) {
  lassign [split $adjustment :] layer value
  set_global_routing_layer_adjustment $layer $value
}
global_route -congestion_iterations 50
global_route -start_incremental -allow_congestion

# ROUTED TIMING
# Hold after the tree was judged on estimated clock wires, so the routed wires' parasitics are read,
# one SPEF for each corner.
read_routed_parasitics $::env(ECO_FROM)
report_timing_summary "routed" $::env(FLOW_DIR)/$::env(ECO_FROM)_timing.txt

# STARTING POINT
set before [cell_states]

# CLOCK TRIM
# The tree was trimmed on estimated clock wires, and its routed branches come out unevenly faster
# (long leaf nets of gated branches most, as they are routed on the upper layers). Early branches are
# trimmed again here on the extracted clock. ECO_CLOCK_TRIM_SKEW is the trim's skew, 0 leaves the tree.
if {$::env(ECO_CLOCK_TRIM_SKEW) > 0} {
  lassign [trim_clock_branches $::env(ECO_CLOCK_TRIM_SKEW) $::env(CTS_TRIM_STEP) $::env(CTS_TRIM_BUFFER) \
    $::env(ECO_TO)_clock_trim] gates leaves buffers
  puts "ECO: clock trim delayed $gates gated branches and $leaves leaf nets with $buffers buffers"
}

# REPAIR
# Slew and capacitance first, on the routed parasitics: long nets that the estimates read short get
# buffers or larger drivers. Setup repair then only sizes cells and swaps pins, since its buffering
# stops this OpenROAD with signal 11 on a routed database.
if {$::env(ECO_REPAIR_DESIGN)} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
  -skip_gate_cloning -skip_buffering -skip_buffer_removal

# CLOCK SLEW
# A flop's clock pin over ECO_CLOCK_SLEW at the slow corner lies far from its leaf buffer, and gets a
# buffer of its own beside it. SRAM clock pins are left as the tree built them, early by the SRAM hold
# plan; their slew limit is the macro's own.
proc buffer_far_flop_clock_pins {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    lassign [$inst getLocation] x y
    incr count
    insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -net [get_nets -of_objects $pin] -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_clock_buffer_$count -net_name eco_clock_net_$count
    puts [format "ECO: clock pin %s at %.3f ns gets a buffer" [get_full_name $pin] $slew]
  }
  return $count
}
buffer_far_flop_clock_pins $::env(ECO_CLOCK_SLEW)

# CLOCK FANOUT
# The tree builder can leave a buffer of a gated branch driving more sinks than the library's fanout
# limit of 8 (16 at the root of u_rs_decoder.u_key_equation.syndrome_clock in route-02). Such a buffer
# gets a twin of the same size on the same input, which takes the half of its sinks that lies east, so
# that both halves keep nearly the tree's delay. ECO_CLOCK_FANOUT is the limit; 0 leaves the tree alone
# (the first round, whose result showed the miss).
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || [llength $sinks] <= $limit} continue
    set master [$driver getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      error "ECO: clock net [$net getName] has [llength $sinks] sinks on [$driver getName] ([$master getName])"
    }
    set input [[$driver findITerm A] getNet]
    set order [lsort -real -index 0 [lmap sink $sinks {list [lindex [[$sink getInst] getLocation] 0] $sink}]]
    set moved [lmap entry [lrange $order [expr {[llength $order] / 2}] end] {lindex $entry 1}]
    incr count
    set twin [odb::dbInst_create $block $master "eco_clock_twin_$count"]
    set twin_net [odb::dbNet_create $block "eco_clock_twin_net_$count"]
    $twin_net setSigType CLOCK
    foreach sink $moved {
      $sink disconnect
      $sink connect $twin_net
    }
    [$twin findITerm A] connect $input
    [$twin findITerm X] connect $twin_net
    set x 0
    set y 0
    foreach sink $moved {
      lassign [[$sink getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    $twin setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
    $twin setPlacementStatus PLACED
    puts "ECO: [$driver getName] drove [llength $sinks] clock sinks; [llength $moved] move to [$twin getName]"
  }
  return $count
}
if {$::env(ECO_CLOCK_FANOUT) > 0} {
  split_clock_fanout $::env(ECO_CLOCK_FANOUT)
}

# HOLD
# Hold buffers may cost setup, because the misses sit on scan inputs whose drivers also start
# failing setup paths of the add-compare-select loop, where a buffer on the scan branch costs little.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations \
  -max_buffer_percent $::env(CTS_REPAIR_HOLD_BUFFER_PERCENT)

# LEGALIZATION
# With ECO_HOLD_PLACED set, cells that keep their master are held FIRM, so that only new and resized
# cells move. In route-09 the third round's legalizer moved 192 cells around 12 new ones, and the 333
# nets routed again under congestion took setup from +0.08 to -3.92 ns.
set held {}
if {$::env(ECO_HOLD_PLACED)} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
legalize
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Nets whose pins were added, resized or moved lose their wires and are routed again.
lassign [unroute_changed_cells $before] added changed nets
puts "ECO: $added cells added, $changed resized or moved, $nets nets to route again"

# ROUTING OF THE CHANGED NETS
route_again

# ANTENNAS
# Rerouted nets can break the antenna rule again. Each round puts diodes on the nets that break it,
# takes those nets' wires away and routes them again.
for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
  set violations [antenna_violations $::env(FLOW_DIR)/$::env(ECO_TO)_antennas.rpt]
  puts "ECO: antenna round $round, $violations nets"
  if {$violations == 0} break
  set before [cell_states]
  global_route -start_incremental -allow_congestion
  repair_antennas $::env(ROUTE_DIODE) -iterations 1 -ratio_margin $::env(ROUTE_ANTENNA_MARGIN)
  lassign [unroute_changed_cells $before] added changed nets
  puts "ECO: $added diodes added, $nets nets to route again"
  route_again
}
antenna_violations $::env(FLOW_DIR)/$::env(ECO_TO)_antennas.rpt

write_db $::env(FLOW_DIR)/$::env(ECO_TO).odb
