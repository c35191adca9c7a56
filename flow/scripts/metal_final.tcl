set out_dir $::env(METAL_DIR)
read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
foreach lef $::env(SRAM_LEF_FLOW) {
  read_lef $lef
}
read_def $out_dir/final.def
source flow/scripts/libraries.tcl
set_thread_count $::env(ROUTE_THREADS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# START
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(METAL_FROM)
set start_block [[$start_db getChip] getBlock]
source flow/scripts/supply_pins.tcl
puts "METAL: [join_supply_pins $start_block] supply pins of the start joined to their nets for the comparison"

# The kit's LEF marks no pin as a clock, and the base's database has its flops' clock pins marked
# CLOCK. Read again from LEF and DEF, revision A lost those marks, and revision B's ECO, which
# freezes every master with a clock pin, then found no register to freeze (its own check
# revb_changes failed on 0 register cells in record revb-13). The masters get the base's pin types back.
set pin_types 0
foreach start_lib [$start_db getLibs] {
  foreach start_master [$start_lib getMasters] {
    set master [[ord::get_db] findMaster [$start_master getName]]
    if {$master eq "NULL"} {
      error "METAL: no master [$start_master getName] in revision A's libraries"
    }
    foreach start_mterm [$start_master getMTerms] {
      set mterm [$master findMTerm [$start_mterm getName]]
      if {$mterm eq "NULL"} {
        error "METAL: no pin [$start_mterm getName] on [$start_master getName] in revision A's libraries"
      }
      if {[$mterm getSigType] ne [$start_mterm getSigType]} {
        $mterm setSigType [$start_mterm getSigType]
        incr pin_types
      }
    }
  }
}
puts "METAL: $pin_types master pins given the base's signal type"

# The supply rules of global_connect live in the database, and revision A read again from LEF and
# DEF had none: revision B's fill and its new cells then stayed off VDD and VSS (349,894 supply
# pins on no net, sign-off's grid check on revb-14). The block gets the base's rules back.
set rules 0
foreach rule [$start_block getGlobalConnects] {
  set net [$block findNet [[$rule getNet] getName]]
  if {$net eq "NULL"} {
    error "METAL: no net [[$rule getNet] getName] for the base's supply rule"
  }
  if {[$rule getRegion] ne "NULL"} {
    error "METAL: the base's supply rule on [$net getName] has a region, which is not copied"
  }
  odb::dbGlobalConnect_create $net NULL [$rule getInstPattern] [$rule getPinPattern]
  incr rules
}
if {!$rules || [llength [$block getGlobalConnects]] != $rules} {
  error "METAL: $rules supply rules copied from the base, [llength [$block getGlobalConnects]] in revision A"
}
puts "METAL: $rules supply rules of global_connect copied from the base"

set patch_nets [dict create]
set in [open $out_dir/metal_nets.txt]
foreach name [split [string trim [read $in]] \n] {
  dict set patch_nets $name 1
}
close $in

# Layers that the patch may change: Metal1 up to the patch's top layer, with the cuts between.
set top_layer Metal4
set layer_names [lmap layer [$tech getLayers] {$layer getName}]
set allowed_layers [lrange $layer_names [lsearch -exact $layer_names Metal1] [lsearch -exact $layer_names $top_layer]]

set failures {}
set figures {}
proc figure {name value {limit ""}} {
  lappend ::figures [format "%-28s %s" $name $value]
  if {$limit ne "" && $value > $limit} {
    lappend ::failures "$name is $value"
  }
}

# CELLS
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

set start_cells [cell_states $start_block]
set final_cells [cell_states $block]
set added 0
set resized 0
set moved 0
dict for {name state} $final_cells {
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master location orient
  if {[lindex $state 0] ne $master} {
    incr resized
  }
  if {[lrange $state 1 2] ne [list $location $orient]} {
    incr moved
  }
}
set removed [expr {[dict size $start_cells] - ([dict size $final_cells] - $added)}]
figure cells_added $added 0
figure cells_removed $removed 0
figure cells_resized $resized 0
figure cells_moved $moved 0

# PORTS
proc port_states {block} {
  set states {}
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set net [$bterm getNet]
    lappend states [list [$bterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}] [lsort $boxes]]
  }
  return [lsort -index 0 $states]
}
figure ports_changed [expr {[port_states $start_block] ne [port_states $block]}] 0

# NET WIRING
# Each net's wiring as a sorted list of shapes: wire rectangles by layer and vias by name and place.
# The path iterator leaves out the router's patches (RECT), so those are decoded from the wire.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
set via_layers [dict create]

proc via_name {via} {
  set name [$via getName]
  if {![dict exists $::via_layers $name]} {
    dict set ::via_layers $name [lsort -unique [lmap box [$via getBoxes] {[$box getTechLayer] getName}]]
  }
  return $name
}

proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $::path_iterator begin $wire
    while {[$::path_iterator getNextPath $::path]} {
      while {[$::path_iterator getNextShape $::path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $::path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set name [via_name $via]
        } else {
          set name [[$shape getTechLayer] getName]
        }
        lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    $::decoder begin $wire
    set point {0 0}
    while {[set opcode [$::decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$::decoder getPoint] 0 1]
      } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
        lassign $point x y
        set id [$::decoder getJunctionId]
        lappend shapes [list [[$::decoder getLayer] getName] \
          [expr {$x + [$wire getData $id]}] [expr {$y + [$wire getData [expr {$id + 1}]]}] \
          [expr {$x + [$wire getData [expr {$id + 2}]]}] [expr {$y + [$wire getData [expr {$id + 3}]]}]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set name [via_name $via]
      } else {
        set name [[$sbox getTechLayer] getName]
      }
      lappend shapes [list $name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
  return [lsort $shapes]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN/[$bterm getName]"
  }
  return [lsort $pins]
}

proc shape_layers {shape} {
  set name [lindex $shape 0]
  if {[dict exists $::via_layers $name]} {
    return [dict get $::via_layers $name]
  }
  return [list $name]
}

# A patch net that reaches Metal5 in the base loses those wires, as METAL_HIGH_NETS allows, and its
# removed shapes there are counted apart.
set high_nets [split [string trim $::env(METAL_HIGH_NETS)]]
set high_removed {}

set start_nets [dict create]
foreach net [$start_block getNets] {
  dict set start_nets [$net getName] $net
}
set rerouted 0
set other_wiring {}
set other_pins {}
set changed_layers {}
set patch_boxes {}
foreach net [$block getNets] {
  set name [$net getName]
  set final_shapes [wire_shapes $net]
  set final_pins [net_pins $net]
  if {[dict exists $start_nets $name]} {
    set start_net [dict get $start_nets $name]
    set start_shapes [wire_shapes $start_net]
    set start_pins [net_pins $start_net]
    dict unset start_nets $name
  } else {
    set start_shapes {}
    set start_pins {}
  }
  set patch [dict exists $patch_nets $name]
  if {$patch} {
    foreach shape $final_shapes {
      lappend patch_boxes [lrange $shape 1 4]
    }
  } elseif {$final_pins ne $start_pins} {
    lappend other_pins $name
  }
  if {$final_shapes eq $start_shapes} continue

  if {$patch} {
    incr rerouted
  } else {
    lappend other_wiring $name
  }
  foreach shape $final_shapes {
    if {$shape ni $start_shapes} {
      lappend changed_layers {*}[shape_layers $shape]
    }
  }
  foreach shape $start_shapes {
    if {$shape ni $final_shapes} {
      if {[string map {\\ {}} $name] in $high_nets} {
        lappend high_removed {*}[shape_layers $shape]
      } else {
        lappend changed_layers {*}[shape_layers $shape]
      }
    }
  }
}
dict for {name net} $start_nets {
  if {![dict exists $patch_nets $name]} {
    lappend other_pins $name
  }
}
set changed_layers [lsort -unique $changed_layers]
set forbidden_layers {}
foreach layer $changed_layers {
  if {$layer ni $allowed_layers} {
    lappend forbidden_layers $layer
  }
}

set high_removed [lsort -unique $high_removed]
figure nets_rerouted $rerouted
figure layers_removed_high [expr {[llength $high_removed] ? [join $high_removed ,] : "none"}]
figure other_nets_rewired [llength $other_wiring] 0
figure other_nets_reconnected [llength $other_pins] 0
figure layers_changed [expr {[llength $changed_layers] ? [join $changed_layers ,] : "none"}]
figure layers_outside_patch [llength $forbidden_layers] 0
foreach name [lrange $other_wiring 0 19] {
  puts "METAL: wiring of $name differs from the start"
}
foreach name [lrange $other_pins 0 19] {
  puts "METAL: pins of $name differ from the start"
}
if {[llength $forbidden_layers]} {
  puts "METAL: changed layers outside [join $allowed_layers ,]: [join $forbidden_layers ,]"
}

# DRC AROUND THE PATCH
# The check covers the patch nets' extent and a margin of 2 um, and a marker counts against the patch
# where one of its sources is a patch net.
set patch_drc 0
set area_drc 0
if {[llength $patch_boxes]} {
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  lassign [lindex $patch_boxes 0] x1 y1 x2 y2
  foreach box $patch_boxes {
    lassign $box bx1 by1 bx2 by2
    set x1 [expr {min($x1, $bx1)}]
    set y1 [expr {min($y1, $by1)}]
    set x2 [expr {max($x2, $bx2)}]
    set y2 [expr {max($y2, $by2)}]
  }
  drt::check_drc -box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
    -output_file $out_dir/metal_final_drc.rpt
  set in [open $out_dir/metal_final_drc.rpt]
  set text [read $in]
  close $in
  foreach marker [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    incr area_drc
    foreach source [regexp -all -inline {net:(\S+)} $marker] {
      if {[dict exists $patch_nets [string range $source 4 end]]} {
        incr patch_drc
        break
      }
    }
  }
}
figure drc_in_patch_area $area_drc
figure drc_on_patch_nets $patch_drc 0

# ANTENNAS
utl::teeStringBegin
check_antennas -report_file $out_dir/metal_final_antennas.rpt
set text [utl::teeStringEnd]
if {![regexp {ANT-0002\] Found ([0-9]+) net violations} $text -> antenna_nets]} {
  error "METAL: no count of net violations in the antenna checker's output"
}
set patch_antennas 0
set in [open $out_dir/metal_final_antennas.rpt]
foreach {line name} [regexp -all -inline -line {^Net: (\S+)$} [read $in]] {
  if {[dict exists $patch_nets $name]} {
    puts "METAL: antenna violation on patch net $name"
    incr patch_antennas
  }
}
close $in
figure antenna_nets $antenna_nets
figure antenna_on_patch_nets $patch_antennas 0

# SUMMARY
set out [open $out_dir/metal_final.txt w]
foreach line $::figures {
  puts "METAL: $line"
  puts $out $line
}
close $out
if {[llength $failures]} {
  error "METAL: [join $failures {, }]"
}

# DONT_TOUCH
# DEF carries no dont_touch, so the start's flags are set again on every cell and net that the patch
# left alone. Unused spares then stay protected from later repairs.
set kept_cells 0
foreach start_inst [$start_block getInsts] {
  if {![$start_inst isDoNotTouch]} continue
  set inst [$block findInst [$start_inst getName]]
  set same 1
  foreach start_iterm [$start_inst getITerms] {
    set start_net [$start_iterm getNet]
    set net [[$inst findITerm [[$start_iterm getMTerm] getName]] getNet]
    if {[expr {$start_net eq "NULL" ? "" : [$start_net getName]}] ne [expr {$net eq "NULL" ? "" : [$net getName]}]} {
      set same 0
    }
  }
  if {$same} {
    $inst setDoNotTouch 1
    incr kept_cells
  }
}
set kept_nets 0
foreach start_net [$start_block getNets] {
  if {[$start_net isDoNotTouch] && ![dict exists $patch_nets [$start_net getName]]} {
    [$block findNet [$start_net getName]] setDoNotTouch 1
    incr kept_nets
  }
}
puts "METAL: dont_touch set again on $kept_cells cells and $kept_nets nets"

# ROUTING GUIDES
# DEF carries no routing guides, and a later ECO's detailed router treats a net without guides as fixed
# wiring that it cannot rip up (revb-11 stayed at 109 Metal2 violations with guides for 9,678 nets,
# against 613,040 guides in revb-10). Every net that the patch left alone gets the start's guides again;
# a patch net gets one guide for each gcell run that its wires cover, on their layers, and for each via
# on both of its layers.
proc layer_by_name {name} {
  return [[ord::get_db_tech] findLayer $name]
}
set copied_guides 0
foreach start_net [$start_block getNets] {
  set name [$start_net getName]
  if {[dict exists $patch_nets $name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach guide [$start_net getGuides] {
    set box [$guide getBox]
    odb::dbGuide_create $net [layer_by_name [[$guide getLayer] getName]] \
      [layer_by_name [[$guide getViaLayer] getName]] $box [$guide isCongested]
    incr copied_guides
  }
}
set gcell_grid [$block getGCellGrid]
set grid_x [$gcell_grid getGridX]
set grid_y [$gcell_grid getGridY]
lappend grid_x [[$block getDieArea] xMax]
lappend grid_y [[$block getDieArea] yMax]
proc gcell_span {grid low high} {
  set first 0
  while {$first + 1 < [llength $grid] - 1 && [lindex $grid [expr {$first + 1}]] <= $low} {
    incr first
  }
  set last $first
  while {$last + 1 < [llength $grid] - 1 && [lindex $grid [expr {$last + 1}]] < $high} {
    incr last
  }
  return [list [lindex $grid $first] [lindex $grid [expr {$last + 1}]]]
}
proc patch_guide {net layer via_layer x1 y1 x2 y2} {
  lassign [gcell_span $::grid_x $x1 $x2] gx1 gx2
  lassign [gcell_span $::grid_y $y1 $y2] gy1 gy2
  odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $gx1 $gy1 $gx2 $gy2] 0
  incr ::patch_guides
}
set patch_guides 0
set routing_layers [lmap layer [$tech getLayers] {
  expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}
}]
dict for {name -} $patch_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach shape [wire_shapes $net] {
    lassign $shape shape_name x1 y1 x2 y2
    set layers [lsearch -all -inline -exact -not [shape_layers $shape] {}]
    set layers [lmap layer $layers {expr {$layer in $routing_layers ? $layer : [continue]}}]
    if {[llength $layers] == 1} {
      set layer [layer_by_name [lindex $layers 0]]
      patch_guide $net $layer $layer $x1 $y1 $x2 $y2
    } elseif {[llength $layers] == 2} {
      lassign $layers bottom top
      patch_guide $net [layer_by_name $bottom] [layer_by_name $top] $x1 $y1 $x2 $y2
      patch_guide $net [layer_by_name $top] [layer_by_name $bottom] $x1 $y1 $x2 $y2
    }
  }
}
puts "METAL: $copied_guides guides of the start copied, $patch_guides guides made for the patch nets"

# VIEWS
# Written only once every check has passed, so that a failed patch leaves no final database.
write_db $out_dir/12_final.odb
write_db $out_dir/final.odb
write_verilog $out_dir/final.v
