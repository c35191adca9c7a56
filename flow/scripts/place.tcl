read_db $::env(FLOW_DIR)/4_grid.odb
source flow/scripts/libraries.tcl
source flow/scripts/constraints.tcl
source flow/scripts/partition.tcl
source flow/scripts/rc.tcl
read_constraints

# Shift paths get timed with scan_en left free, as func and shift share one placement. The enable
# itself is static in both modes, so its own paths are left out of the flow's timing.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# SRAM OUTPUT FLOPS
# Clock to DOUT leaves little more than a flop's setup time, so the flop that each DOUT drives is put in
# front of its pin, in the first rows beyond the halo, and held there while the rest is placed. The flops
# stand four sites apart, room for a hold buffer, and those that don't fit the macro's width in one row
# take turns with the next rows out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set halo [expr {round($::env(FLOORPLAN_MACRO_HALO) * $dbu)}]
set held {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set flops {}
  set span 0
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads [lsearch -all -inline -not [[$iterm getNet] getITerms] $iterm]
    if {![llength $loads]} continue
    set flop [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match sg13g2_sdf* [[$flop getMaster] getName]]} {
      error "PLACE: [$macro getName]/[[$iterm getMTerm] getName] does not drive exactly one flop"
    }
    lassign [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] pin
    lappend flops [list [expr {[$box xMin] + ([$pin xMin] + [$pin xMax]) / 2}] $flop]
    incr span [expr {[[$flop getMaster] getWidth] + 4 * $site_width}]
  }
  set rows [expr {max(1, int(ceil(double($span) / [$box getDX])))}]
  if {[$macro getOrient] eq "R0"} {
    set first [expr {int(floor(double([$box yMin] - $halo - [$core yMin]) / $row_height)) - 1}]
    set step -1
  } else {
    set first [expr {int(ceil(double([$box yMax] + $halo - [$core yMin]) / $row_height))}]
    set step 1
  }
  set free [lrepeat $rows [$core xMin]]
  set index 0
  foreach entry [lsort -integer -index 0 $flops] {
    lassign $entry pin_x flop
    set row [expr {$index % $rows}]
    set y [expr {[$core yMin] + ($first + $step * $row) * $row_height}]
    set width [[$flop getMaster] getWidth]
    set x [expr {max($pin_x - $width / 2, [lindex $free $row])}]
    set x [expr {[$core xMin] + ((($x - [$core xMin]) + $site_width - 1) / $site_width) * $site_width}]
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    lappend held $flop
    lset free $row [expr {$x + $width + 4 * $site_width}]
    incr index
  }
}

# CHANNELS
# The tx channel with the north window and the middle gap become fences of their own, and every cell
# goes to the side of its unit (flow/scripts/partition.tcl). Cells in no group stay south of the strip.
proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  error "PLACE: no SRAM matches $pattern"
}
set west_box [macro_box *u_queue_v1*]
set east_box [macro_box *u_queue_v2*]
set middle_top [$west_box yMax]
set side [partition_channels $::env(PLACE_NORTH_UNITS) $::env(PLACE_SOUTH_PARTS) [expr {double($middle_top) / $dbu}] $::env(PLACE_PARTITION_FANOUT) \
  [lmap flop $held {$flop getName}]]

set north_region [odb::dbRegion_create $block north]
$north_region setRegionType EXCLUSIVE
odb::dbBox_create $north_region [$core xMin] $middle_top [$core xMax] [$core yMax]
set north_group [odb::dbGroup_create $north_region north]
set gap_region [odb::dbRegion_create $block gap]
$gap_region setRegionType EXCLUSIVE
odb::dbBox_create $gap_region [$west_box xMax] [$west_box yMin] [$east_box xMin] $middle_top
set gap_group [odb::dbGroup_create $gap_region gap]

set counts [dict create north 0 south 0 gap 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set where [dict get $side [$inst getName]]
  dict incr counts $where
  if {[$inst getGroup] ne "NULL"} continue
  if {$where eq "north"} {
    $north_group addInst $inst
  } elseif {$where eq "gap"} {
    $gap_group addInst $inst
  }
}
puts "PLACE: cells north [dict get $counts north], south [dict get $counts south], gap [dict get $counts gap]"

# SPARE CELLS
source flow/scripts/spares.tcl

# GLOBAL PLACEMENT
# With PLACE_TIMING_DRIVEN set, the placer's trial buffering stops with RSZ-2008 on the reset and scan
# enable nets, which fan out to thousands of flops, so they are left alone until repair_design buffers them.
set wide_nets {}
foreach net [get_nets *] {
  if {[llength [get_pins -of_objects $net -filter "direction == input"]] > $::env(PLACE_WIDE_FANOUT)} {
    lappend wide_nets $net
  }
}
set_dont_touch $wide_nets

# The placer pads every cell by a site on each side, which leaves free sites beside the cells for a later
# fix. The legalizer gets no padding, because detailed_placement crashes in checkPadding with it here.
set timing_driven [expr {$::env(PLACE_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement {*}$timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(PLACE_PADDING) -pad_right $::env(PLACE_PADDING)
unset_dont_touch $wide_nets
foreach flop $held {
  $flop setPlacementStatus PLACED
}

# LEGALIZATION
pull_into_fences
push_out_of_fences
detailed_placement
check_placement -verbose

# GRID CHECK
# With the cells on their rows, every supply pin must reach the grid.
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(FLOW_DIR)/5_place_$net.rpt
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min

write_db $::env(FLOW_DIR)/5_place.odb
