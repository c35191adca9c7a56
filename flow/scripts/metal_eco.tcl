read_db $::env(METAL_FROM)
set block [ord::get_db_block]
set patch_file $::env(METAL_PATCH)
set out_dir $::env(METAL_DIR)
file mkdir $out_dir

# A name in the patch may carry odb's escaped brackets (ctrl\[6\]) or plain ones (ctrl[6]). Both
# spellings are tried, and a name that fits two different objects is refused.
proc find_named {kind name} {
  set plain [string map [list "\\\[" "\[" "\\\]" "\]"] $name]
  set escaped [string map [list "\[" "\\\[" "\]" "\\\]"] $plain]
  set found {}
  foreach candidate [lsort -unique [list $name $plain $escaped]] {
    set object [[ord::get_db_block] find$kind $candidate]
    if {$object ne "NULL" && $object ni $found} {
      lappend found $object
    }
  }
  if {[llength $found] > 1} {
    error "METAL: [string tolower $kind] name $name fits [llength $found] objects"
  }
  return [expr {[llength $found] ? [lindex $found 0] : "NULL"}]
}

proc cell_listing {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [lsort -index 0 $cells]
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names "PIN/[$bterm getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# READ THE PATCH
# connect INSTANCE PIN NET moves a pin, and reroute NET routes a net of the base again whose held
# wires leave a patch net no legal way.
set operations {}
set reroutes {}
set in [open $patch_file]
set number 0
foreach line [split [read $in] \n] {
  incr number
  set text [string trim [lindex [split $line #] 0]]
  if {$text eq ""} continue
  set words [regexp -all -inline {\S+} $text]
  if {[llength $words] == 2 && [lindex $words 0] eq "reroute"} {
    lappend reroutes [list $number [lindex $words 1]]
    continue
  }
  if {[llength $words] != 4 || [lindex $words 0] ne "connect"} {
    error "METAL: $patch_file:$number is no connect or reroute operation: $line"
  }
  lappend operations [list $number {*}[lrange $words 1 end]]
}
close $in
if {![llength $operations]} {
  error "METAL: $patch_file holds no operation"
}

# SUPPLY PINS
source flow/scripts/supply_pins.tcl
puts "METAL: [join_supply_pins $block] supply pins of the base joined to their nets"

# RECONNECT
set cells_before [cell_listing]
set pins_before [net_pins]
set created [dict create]
foreach operation $operations {
  lassign $operation number inst_name pin_name net_name
  set where "$patch_file:$number"
  set inst [find_named Inst $inst_name]
  if {$inst eq "NULL"} {
    error "METAL: $where: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "METAL: $where: [$inst getName] has no pin $pin_name"
  }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    error "METAL: $where: [$inst getName]/$pin_name is a supply pin"
  }

  if {[string match new:* $net_name]} {
    set name [string range $net_name 4 end]
    if {![regexp {^[A-Za-z_][A-Za-z0-9_.]*$} $name]} {
      error "METAL: $where: new net name $name must be a plain identifier"
    }
    if {[dict exists $created $name]} {
      set net [dict get $created $name]
    } elseif {[find_named Net $name] ne "NULL"} {
      error "METAL: $where: new net $name exists already"
    } else {
      set net [odb::dbNet_create $block $name]
      dict set created $name $net
    }
  } else {
    set net [find_named Net $net_name]
    if {$net eq "NULL"} {
      error "METAL: $where: no net $net_name"
    }
  }
  set old [$iterm getNet]
  foreach touched [list $net $old] {
    if {$touched ne "NULL" && ([$touched isSpecial] || [$touched getSigType] in {POWER GROUND})} {
      error "METAL: $where: [$touched getName] is a supply net"
    }
  }

  # Spare gates and their tie nets are dont_touch, and odb refuses to reconnect them.
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  set old_name "(none)"
  if {$old ne "NULL"} {
    set old_name [$old getName]
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  puts "METAL: $where: [$inst getName]/$pin_name from $old_name to [$net getName]"
}

# CELLS STAY
set cells_after [cell_listing]
if {$cells_after ne $cells_before} {
  set before [dict create]
  foreach cell $cells_before {
    dict set before [lindex $cell 0] $cell
  }
  foreach cell $cells_after {
    set name [lindex $cell 0]
    if {![dict exists $before $name]} {
      puts "METAL: added $cell"
    } elseif {[dict get $before $name] ne $cell} {
      puts "METAL: changed [dict get $before $name] -> $cell"
    }
    dict unset before $name
  }
  dict for {name cell} $before {
    puts "METAL: removed $cell"
  }
  error "METAL: the patch added, removed, moved or resized cells"
}

# PATCH NETS
# Every net that gains or loses a pin is routed again, whatever the operation that touched it.
set pins_after [net_pins]
set patch_nets {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend patch_nets $name
  }
}
dict for {name pins} $pins_before {
  if {![dict exists $pins_after $name]} {
    error "METAL: net $name disappeared"
  }
}
if {![llength $patch_nets]} {
  error "METAL: the patch changes no connection"
}
foreach entry $reroutes {
  lassign $entry number net_name
  set net [find_named Net $net_name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "METAL: $patch_file:$number: no signal net $net_name to route again"
  }
  if {[$net getName] ni $patch_nets} {
    lappend patch_nets [$net getName]
    dict set pins_after [$net getName] [dict get $pins_after [$net getName]]
    puts "METAL: $patch_file:$number: [$net getName] is routed again"
  }
}

# HIGH WIRES
# A patch net loses all its wires and is routed again no higher than Metal4, so a net that reaches
# Metal5 would change that layer, which must stay as the base has it. Such nets are refused here.
set top_level [[[ord::get_db_tech] findLayer Metal4] getRoutingLevel]
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set high_nets 0
foreach name $patch_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} continue
  set high 0
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
  if {$high && [string map {\\ {}} $name] in [split [string trim $::env(METAL_HIGH_NETS)]]} {
    puts "METAL: patch net $name has $high wire shapes above Metal4, which METAL_HIGH_NETS lets it lose"
  } elseif {$high} {
    puts "METAL: patch net $name has $high wire shapes above Metal4"
    incr high_nets
  }
}
if {$high_nets} {
  error "METAL: $high_nets patch nets reach above Metal4, and routing them again would change Metal5"
}

# UNROUTE
set unrouted 0
foreach name $patch_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
  puts [format "METAL: patch net %-40s %3d pins" $name [llength [dict get $pins_after $name]]]
}
puts "METAL: [llength $operations] operations, [dict size $created] new nets, [llength $patch_nets] patch nets, $unrouted lost their wires"

write_def $out_dir/metal_patched.def
set out [open $out_dir/metal_nets.txt w]
puts $out [join $patch_nets \n]
close $out
