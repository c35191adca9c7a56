# The patched layout is read from its DEF, which carries no routing guides. From the base's .odb the
# held nets keep their guides on Metal5, and the detailed router stops on them (DRT-0155).
set out_dir $::env(METAL_DIR)
read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
foreach lef $::env(SRAM_LEF_FLOW) {
  read_lef $lef
}
read_def $out_dir/metal_patched.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set_thread_count $::env(ROUTE_THREADS)

# PATCH NETS
set patch_nets [dict create]
set in [open $out_dir/metal_nets.txt]
foreach name [split [string trim [read $in]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "METAL: patch net $name is not in the patched DEF"
  }
  if {[$net getWire] ne "NULL"} {
    error "METAL: patch net $name still has wires"
  }
  dict set patch_nets $name $net
}
close $in
if {![dict size $patch_nets]} {
  error "METAL: no patch nets in $out_dir/metal_nets.txt"
}

# HELD NETS
# Every other net becomes special, its wires and vias turned into special wires, so that both
# routers take them as fixed shapes and route the patch nets alone. The path iterator leaves out
# the router's patches (RECT), so those are decoded from the wire separately.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]

proc hold_net {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  $::path_iterator begin $wire
  while {[$::path_iterator getNextPath $::path]} {
    while {[$::path_iterator getNextShape $::path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $::path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
          [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr count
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
      odb::dbSBox_create $swire [$::decoder getLayer] \
        [expr {$x + [$wire getData $id]}] [expr {$y + [$wire getData [expr {$id + 1}]]}] \
        [expr {$x + [$wire getData [expr {$id + 2}]]}] [expr {$y + [$wire getData [expr {$id + 3}]]}] NONE
      incr count
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $count
}

set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $patch_nets [$net getName]]} continue
  incr shapes [hold_net $net]
  incr held
}
puts "METAL: $held nets held with $shapes shapes, [dict size $patch_nets] nets to route"

# LAYERS
# Metal5 stays as the base has it, so the patch is routed no higher than Metal4.
set bottom_layer [lindex [split $::env(ROUTE_LAYERS) -] 0]
set top_layer Metal4
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
foreach adjustment $::env(ROUTE_ADJUSTMENTS) {
  lassign [split $adjustment :] layer value
  if {[[$tech findLayer $layer] getRoutingLevel] <= $top_level} {
    set_global_routing_layer_adjustment $layer $value
  }
}

# ROUTE
# The global router takes no resources for the held wires (its report shows only the layer
# adjustments and macros), so congestion is allowed and the detailed router finds the free tracks.
global_route -guide_file $out_dir/metal_route.guide -congestion_iterations 50 -allow_congestion -verbose
detailed_route -output_drc $out_dir/metal_route_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
puts "METAL: [detailed_route_num_drvs] DRC violations after detailed routing"

set unrouted 0
dict for {name net} $patch_nets {
  if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    puts "METAL: patch net $name has no wires"
    incr unrouted
  }
}
if {$unrouted} {
  error "METAL: $unrouted patch nets unrouted"
}

# ANTENNAS
check_antennas -report_file $out_dir/metal_route_antennas.rpt

write_def $out_dir/metal_routed.def
