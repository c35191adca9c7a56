read_db $::env(FLOW_DIR)/7_stitch.odb
source flow/scripts/libraries.tcl
source flow/scripts/constraints.tcl
source flow/scripts/backend.tcl
source $::env(KIT_RC)
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The SRAM clock pins are taken off the clock nets while the register trees are built, and are hung
# on an earlier point of their own tree afterwards. Built with the registers, they would be balanced to them
# and every SRAM input would need about 1 ns of hold buffering at the slow corner.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name ni {A_CLK B_CLK}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend sram_pins [list $inst $name [$net getName]]
    $iterm disconnect
  }
}

# TREES
clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -balance_levels \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max > /dev/null

# SKEW TRIM
# Gated branches come out of the tree builder up to 0.2 ns ahead of the rest. A buffer is put on each
# leaf net whose registers arrive more than CTS_REGISTER_SKEW before the latest register of its clock,
# as long as its own latest register stays ahead of that one, and this is repeated once.
set trim_master [[ord::get_db] findMaster $::env(CTS_TRIM_BUFFER)]
set trim_count 0
for {set pass 0} {$pass < $::env(CTS_TRIM_PASSES)} {incr pass} {
  set leaves [dict create]
  set latest [dict create]
  foreach clock {rx_clk tx_clk hclk} {
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      set arrival [pin_arrival $pin]
      dict lappend leaves [list $clock [get_nets -of_objects $pin]] $arrival
      if {![dict exists $latest $clock] || $arrival > [dict get $latest $clock]} {
        dict set latest $clock $arrival
      }
    }
  }
  set inserted 0
  dict for {key arrivals} $leaves {
    lassign $key clock net
    set floor [expr {[dict get $latest $clock] - $::env(CTS_REGISTER_SKEW)}]
    if {[tcl::mathfunc::min {*}$arrivals] >= $floor} continue
    if {[tcl::mathfunc::max {*}$arrivals] + $::env(CTS_TRIM_STEP) > [dict get $latest $clock]} continue
    set leaf [sta::sta_to_db_net $net]
    set driver [[$leaf getFirstOutput] getInst]
    set buffer [odb::dbInst_create $block $trim_master "clock_trim_buffer_$trim_count"]
    set trimmed_net [odb::dbNet_create $block "clock_trim_$trim_count"]
    $trimmed_net setSigType CLOCK
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $trimmed_net
      }
    }
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm X] connect $trimmed_net
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr trim_count
    incr inserted
  }
  puts "CTS: trim pass $pass put a buffer on $inserted leaf nets"
  estimate_parasitics -placement
  report_worst_slack -max > /dev/null
}

# REGISTER ARRIVALS
set earliest_arrival [dict create]
set latest_arrival [dict create]
foreach clock {rx_clk tx_clk hclk} {
  set arrivals [lmap pin [all_registers -clock $clock -clock_pins -edge_triggered] {pin_arrival $pin}]
  dict set earliest_arrival $clock [tcl::mathfunc::min {*}$arrivals]
  dict set latest_arrival $clock [tcl::mathfunc::max {*}$arrivals]
  puts [format "CTS: %s registers %d arrival %.3f to %.3f mean %.3f ns" $clock [llength $arrivals] \
    [dict get $earliest_arrival $clock] [dict get $latest_arrival $clock] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}

# TAPS
# Every buffer net of a tree, found from the clock port through buffers only, is a possible tap, with its
# driver's place and output arrival. Gated branches are left out, as no SRAM clock is gated.
set taps {}
foreach clock {rx_clk tx_clk hclk} {
  set queue [list [[$block findBTerm $clock] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} continue
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm X]
      set next [$output getNet]
      if {$next eq "NULL"} continue
      lassign [$inst getLocation] x y
      set loads [llength [$next getITerms]]
      lappend taps [list $clock $next $x $y [pin_arrival [get_pins [$inst getName]/X]] $loads]
      lappend queue $next
    }
  }
}

# A wire from a tap may not have to pass an SRAM, because Metal1 to Metal4 are blocked over them and
# the route would detour through a gap in the strip.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] + $dbu}] [expr {[$box yMin] + $dbu}] [expr {[$box xMax] - $dbu}] [expr {[$box yMax] - $dbu}]]
  }
}
proc blocked {x1 y1 x2 y2} {
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {min($x1, $x2) < $right && max($x1, $x2) > $left && min($y1, $y2) < $top && max($y1, $y2) > $bottom} {
      return 1
    }
  }
  return 0
}

# SRAM TAPS
# Each SRAM gets a buffer of its own for each of its clocks, placed at a tap of that clock's tree. Its
# arrival should lie CTS_SRAM_SKEW before the latest register, but not before the earliest one, so that
# the SRAM is among the earliest sinks of its domain and gains hold margin at its inputs within the skew
# budget. The buffer's delay is estimated from its distance to the SRAM pins, and of the taps with room
# under the fanout limit of 8 within CTS_SRAM_REACH and on the SRAM's pin side, the one that comes closest to
# the target is taken.
set buffer_master [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
set tapped [dict create]
foreach entry $sram_pins {
  lassign $entry inst port net_name
  set root [$block findNet $net_name]
  set clock ""
  foreach candidate {rx_clk tx_clk hclk} {
    if {[[$block findBTerm $candidate] getNet] eq $root} {
      set clock $candidate
    }
  }
  if {$clock eq ""} {
    error "CTS: [$inst getName]/$port was on $net_name, which is no clock port's net"
  }
  dict lappend tapped "[$inst getName] $clock" $port
}

dict for {key ports} $tapped {
  lassign $key name clock
  set inst [$block findInst $name]
  set pin_x 0
  set pin_y 0
  foreach port $ports {
    lassign [[$inst findITerm $port] getAvgXY] - x y
    incr pin_x [expr {$x / [llength $ports]}]
    incr pin_y [expr {$y / [llength $ports]}]
  }
  set target [expr {max([dict get $latest_arrival $clock] - $::env(CTS_SRAM_SKEW), [dict get $earliest_arrival $clock])}]

  set best ""
  set best_error ""
  set reach $::env(CTS_SRAM_REACH)
  while {$best eq "" && $reach < 8000} {
    foreach tap $taps {
      lassign $tap tap_clock net x y arrival loads
      if {$tap_clock ne $clock || $loads >= 8} continue
      set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu / 1000.0}]
      if {$distance * 1000 > $reach || [blocked $x $y $pin_x $pin_y]} continue
      set estimate [expr {$arrival + $::env(CTS_SRAM_BUFFER_DELAY) + $::env(CTS_SRAM_WIRE_FACTOR) * $distance * $distance}]
      set error [expr {abs($estimate - $target)}]
      if {$best_error eq "" || $error < $best_error} {
        set best $tap
        set best_error $error
        set best_estimate $estimate
        set best_distance $distance
      }
    }
    set reach [expr {2 * $reach}]
  }
  if {$best eq ""} {
    error "CTS: no tap on $clock for $name"
  }
  lassign $best - net x y arrival
  set driver [odb::dbInst_create $block $buffer_master "sram_clock_buffer_[string map {. _} $name]_$clock"]
  set driven [odb::dbNet_create $block "sram_clock_[string map {. _} $name]_$clock"]
  $driven setSigType CLOCK
  [$driver findITerm A] connect $net
  [$driver findITerm X] connect $driven
  foreach port $ports {
    [$inst findITerm $port] connect $driven
  }
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  set index [lsearch -exact $taps $best]
  lset taps $index 5 [expr {[lindex $best 5] + 1}]
  puts [format "CTS: %s %s on %s, tap %.3f ns, estimate %.3f for a target of %.3f, %.0f um away" $name $clock \
    [$net getName] $arrival $best_estimate $target [expr {$best_distance * 1000}]]
}

# LEGALIZATION
join_fence
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
write_clock_pins $::env(FLOW_DIR)/8_cts_clock_pins.txt
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db $::env(FLOW_DIR)/8_cts.odb
