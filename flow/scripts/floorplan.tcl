# INPUTS
read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
foreach lef $::env(SRAM_LEF_FLOW) {
  read_lef $lef
}
source flow/scripts/libraries.tcl
read_verilog $::env(FLOW_DIR)/1_synth.v
link_design $::env(TOP)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# NETLIST CLEAN-UP
# ABC's buffers go now, and repair_design puts back what the placed design needs.
remove_buffers
set tie_lib [get_name [get_property [lindex [get_lib_cells */sg13g2_tielo] 0] library]]
repair_tie_fanout -separation 5 $tie_lib/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 $tie_lib/sg13g2_tiehi/L_HI

# CORE SIZE
# The standard-cell area is the netlist's, with its flops already counted as scan flops, grown
# by the tree and repair allowance. FLOORPLAN_CELL_AREA fixes it instead, once the RTL is frozen.
set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set netlist_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set netlist_area [expr {$netlist_area + $area}]
  if {[dict exists $scan_twin [$master getName]]} {
    set twin [$db findMaster [dict get $scan_twin [$master getName]]]
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
  }
}
set cell_area [expr {($netlist_area + $scan_area) * $::env(FLOORPLAN_CELL_GROWTH)}]
if {[info exists ::env(FLOORPLAN_CELL_AREA)] && $::env(FLOORPLAN_CELL_AREA) ne ""} {
  set cell_area $::env(FLOORPLAN_CELL_AREA)
}

set site_width 0.48
set row_height 3.78
set aspect $::env(FLOORPLAN_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $::env(FLOORPLAN_UTILIZATION)}]
set margin_x [expr {ceil($::env(FLOORPLAN_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(FLOORPLAN_MARGIN) / $row_height) * $row_height}]

# The aspect ratio is the die's, so the die height solves (aspect * H - 2 mx) (H - 2 my) = core area,
# rounded up to whole rows. The core is the die less its margins.
set linear [expr {2.0 * $margin_y * $aspect + 2.0 * $margin_x}]
set constant [expr {4.0 * $margin_x * $margin_y - $core_area}]
set die_height [expr {($linear + sqrt($linear * $linear - 4.0 * $aspect * $constant)) / (2.0 * $aspect)}]
set die_top [expr {ceil($die_height / $row_height - 1e-9) * $row_height}]
set die_right [expr {$aspect * $die_top}]
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$core_left + floor(($die_right - 2 * $margin_x) / $site_width + 1e-9) * $site_width}]
set core_top [expr {$die_top - $margin_y}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
puts [format "FLOORPLAN: die %.2f x %.2f um, core %.2f x %.2f um" $die_right $die_top $core_width $core_height]
initialize_floorplan -site $::env(KIT_SITE) \
  -die_area [list 0 0 $die_right $die_top] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# TRACKS
# Metal1 to Metal5 follow the cell grid (0.48 um sites, 0.42 um rows). TopMetal2 belongs to the chip.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# MACROS
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "FLOORPLAN: $pattern matches [llength $found] SRAMs, not one"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

set placed {}
proc place_sram {inst x y orient} {
  global placed
  set x [snap $x 0.48]
  set y [snap $y 0.42]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend placed $inst
  return $x
}

set e1 [find_macro *u_queue_e1*]
set ilv0 [find_macro *u_ilv_bank0*]
set ilv1 [find_macro *u_ilv_bank1*]
set v0 [find_macro *u_queue_v0*]
set v1 [find_macro *u_queue_v1*]
set v2 [find_macro *u_queue_v2*]
set e0 [find_macro *u_queue_e0*]
set dint0 [find_macro *u_dint_bank0*]
set dint1 [find_macro *u_dint_bank1*]
set rsdly [find_macro *u_rs_delay*]
set queue_c [find_macro *u_queue_c*]

lassign [macro_size $v0] wide_width strip_height
lassign [macro_size $rsdly] delay_width
lassign [macro_size $queue_c] c_width c_height
set spacing $::env(FLOORPLAN_MACRO_SPACING)
set halo $::env(FLOORPLAN_MACRO_HALO)

set middle_width [expr {4 * $wide_width + 2 * $spacing + $::env(FLOORPLAN_MIDDLE_GAP)}]
if {$core_width < $middle_width} {
  error "FLOORPLAN: core width [format %.1f $core_width] um is below the middle strip's [format %.1f $middle_width] um"
}

set north_y [expr {$core_top - $strip_height}]
set middle_y [expr {$north_y - $::env(FLOORPLAN_TX_CHANNEL) - $strip_height}]
set south_top [expr {$core_bottom + $strip_height}]
set rx_channel [expr {$middle_y - $south_top}]
set tx_channel [expr {$north_y - $middle_y - $strip_height}]
if {$rx_channel < $tx_channel} {
  error "FLOORPLAN: rx channel of [format %.1f $rx_channel] um is lower than the tx channel"
}

# North strip, pins down into the tx channel: E1 at the west end, the interleaver banks at the east end.
place_sram $e1 $core_left $north_y R0
place_sram $ilv1 [expr {$core_right - $wide_width}] $north_y R0
place_sram $ilv0 [expr {$core_right - 2 * $wide_width - $spacing}] $north_y R0

# Middle strip, pins down into the rx channel, with the gap near the centre for the scheduler and E1.
place_sram $v0 $core_left $middle_y R0
place_sram $v1 [expr {$core_left + $wide_width + $spacing}] $middle_y R0
place_sram $e0 [expr {$core_right - $wide_width}] $middle_y R0
place_sram $v2 [expr {$core_right - 2 * $wide_width - $spacing}] $middle_y R0

# South strip, mirrored so that the pins face up. The deinterleaver banks and the delay buffer sit
# under the decoders and the RS decoder; the control queue sits at the east end under the scheduler.
place_sram $dint0 $core_left $core_bottom MX
place_sram $dint1 [expr {$core_left + $wide_width + $spacing}] $core_bottom MX
place_sram $rsdly [expr {$core_left + 2 * ($wide_width + $spacing)}] $core_bottom MX
place_sram $queue_c [expr {$core_right - $c_width}] $core_bottom MX

# MACRO CHECKS
proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core [$block getCoreArea]
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != [llength $placed]} {
  error "FLOORPLAN: the netlist holds $macro_count SRAMs and [llength $placed] were placed"
}
foreach inst $placed {
  lassign [box_of $inst] x1 y1 x2 y2
  if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
    error "FLOORPLAN: [$inst getName] lies outside the core"
  }
  foreach other $placed {
    if {$other eq $inst} continue
    lassign [box_of $other] left bottom right top
    if {$x1 < $right && $left < $x2 && $y1 < $top && $bottom < $y2} {
      error "FLOORPLAN: [$inst getName] overlaps [$other getName]"
    }
  }
}
lassign [box_of $v1] - - gap_left
lassign [box_of $v2] gap_right
set middle_gap [expr {double($gap_right - $gap_left) / $dbu}]
if {$middle_gap < $::env(FLOORPLAN_MIDDLE_GAP)} {
  error "FLOORPLAN: middle gap of $middle_gap um is below $::env(FLOORPLAN_MIDDLE_GAP) um"
}

# KEEP-OUTS
# Rows are cut a halo wide around every SRAM, which keeps cells off the pin edges and out of the slivers.
cut_rows -halo_width_x $halo -halo_width_y $halo

# DECODER FENCE
# Each decoder's add-compare-select loop spans all eight states, so the branch metric unit and both
# decoders are fenced together at the west end of the rx channel, beside the rx pins and between the
# deinterleaver banks and V0 and V1. The fence is sized on the cells' padded widths, as the placer keeps
# a free site on each side of every cell.
set padding [expr {2 * $::env(PLACE_PADDING) * $site_width}]
set fence_area 0.0
set fenced {}
foreach inst [$block getInsts] {
  foreach pattern $::env(FLOORPLAN_FENCE) {
    if {[string match $pattern [$inst getName]]} {
      lappend fenced $inst
      set master [$inst getMaster]
      set fence_area [expr {$fence_area + (double([$master getWidth]) / $dbu + $padding) * [$master getHeight] / $dbu}]
      break
    }
  }
}
if {![llength $fenced]} {
  error "FLOORPLAN: no instance matches $::env(FLOORPLAN_FENCE)"
}

# A band along each strip stays outside the fence for the logic at the SRAM pins above and below it.
set band $::env(FLOORPLAN_FENCE_BAND)
set fence_bottom [expr {$south_top + $halo + $band}]
set fence_top [expr {$middle_y - $halo - $band}]
set fence_width [expr {$fence_area * $::env(FLOORPLAN_CELL_GROWTH) / $::env(FLOORPLAN_FENCE_DENSITY) / ($fence_top - $fence_bottom)}]
set fence_right [expr {$core_left + ceil($fence_width / $site_width) * $site_width}]
set region [odb::dbRegion_create $block decoders]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($core_left * $dbu)}] [expr {round($fence_bottom * $dbu)}] \
  [expr {round($fence_right * $dbu)}] [expr {round($fence_top * $dbu)}]
set group [odb::dbGroup_create $region decoders]
foreach inst $fenced {
  $group addInst $inst
}

# PINS
proc port_names {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}
set rx_low [expr {$south_top + $halo}]
set rx_high [expr {$middle_y - $halo}]
set tx_low [expr {$middle_y + $strip_height + $halo}]
set tx_high [expr {$north_y - $halo}]
lassign [box_of $e1] - - window_left
lassign [box_of $ilv0] window_right
set window_left [expr {double($window_left) / $dbu + $halo}]
set window_right [expr {double($window_right) / $dbu - $halo}]

set_io_pin_constraint -region left:$rx_low-$rx_high \
  -pin_names [port_names rx_clk rx_rst_n rx_symbols* rx_valid rx_frame]
set_io_pin_constraint -region left:$tx_low-$tx_high -group -order \
  -pin_names [port_names bc_out_data* bc_out_valid bc_out_last]
set_io_pin_constraint -region right:$tx_low-$tx_high -group -order \
  -pin_names [port_names bc_in_data* bc_in_valid bc_in_last]
set_io_pin_constraint -region right:$tx_low-$tx_high \
  -pin_names [port_names tx_clk tx_rst_n tx_symbols* tx_valid tx_frame]
set_io_pin_constraint -region top:$window_left-$window_right \
  -pin_names [port_names hclk hresetn hsel haddr* htrans* hwrite hsize* hready hwdata* hrdata* hreadyout hresp irq scan_en test_mode scan_in* scan_out*]
place_pins -hor_layers $::env(FLOORPLAN_PIN_LAYER_SIDES) -ver_layers $::env(FLOORPLAN_PIN_LAYER_NORTH) -min_distance 0.84

# REPORT
proc microns {value} {
  return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}
lassign [box_of $dint0] - - - south_edge
lassign [box_of $v0] - middle_bottom - middle_top
lassign [box_of $e1] - north_edge
set report [open $::env(FLOW_DIR)/2_floorplan.txt w]
puts $report "netlist_cell_area_um2 [format %.0f $netlist_area]"
puts $report "scan_growth_um2 [format %.0f $scan_area]"
puts $report "planned_cell_area_um2 [format %.0f $cell_area]"
puts $report "macro_area_um2 [format %.0f $macro_area]"
puts $report "die_um [format {%.2f %.2f} $die_right $die_top]"
puts $report "core_um [format {%.2f %.2f %.2f %.2f} $core_left $core_bottom $core_right $core_top]"
puts $report "core_size_um [format {%.2f %.2f} $core_width $core_height]"
puts $report "planned_utilization [format %.3f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]"
puts $report "south_strip_um $core_bottom [microns $south_edge]"
puts $report "middle_strip_um [microns $middle_bottom] [microns $middle_top]"
puts $report "north_strip_um [microns $north_edge] $core_top"
puts $report "rx_channel_um [microns [expr {$middle_bottom - $south_edge}]]"
puts $report "tx_channel_um [microns [expr {$north_edge - $middle_top}]]"
puts $report "middle_gap_um [microns $gap_left] [microns $gap_right] [format %.2f $middle_gap]"
puts $report "window_um [format {%.2f %.2f} $window_left $window_right]"
puts $report "fence_um [format {%.2f %.2f %.2f %.2f} $core_left $fence_bottom $fence_right $fence_top]"
puts $report "fence_cells [llength $fenced]"
foreach inst $placed {
  lassign [box_of $inst] x1 y1 x2 y2
  puts $report "macro [$inst getName] [$inst getOrient] [microns $x1] [microns $y1] [microns $x2] [microns $y2]"
}
close $report

write_db $::env(FLOW_DIR)/2_floorplan.odb
