# Procedures of the ECO stages that edit a routed database: revision A's SRAM clock stage and
# revision B's rounds.

# Each cell's master and location, by name. Fill is left out.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

# Added cells, and cells whose master or place differ from the states, as two lists of names.
proc changed_cells {before} {
  set added {}
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
    if {![dict exists $before $name]} {
      lappend added $name
    } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $name
    }
  }
  return [list $added $changed]
}

# Cells added, resized or removed since the start, against the start's listing of revb_cells.py,
# as revb_changes.py counts them.
proc start_changes {listing} {
  set masters [dict create]
  set in [open $listing]
  foreach line [split [read $in] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 6} {
      dict set masters [lindex $fields 0] [lindex $fields 1]
    }
  }
  close $in
  if {![dict size $masters]} {
    error "REVB: no cells in $listing"
  }
  set count 0
  set seen 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} continue
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr count
    } else {
      incr seen
      if {[dict get $masters $name] ne $master} {
        incr count
      }
    }
  }
  return [expr {$count + [dict size $masters] - $seen}]
}

# Signal nets of the added and changed cells lose their wires, so that they are routed again.
# Returns the number of such nets.
proc unroute_changed_cells {before} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach name [concat {*}[changed_cells $before]] {
    foreach iterm [[$block findInst $name] getITerms] {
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
  return [dict size $touched]
}

# Pins over the slew limit at a corner, from the timer's own check.
proc slew_violations {corner} {
  set text [captured report_check_types -max_slew -violators -corner $corner]
  return [regexp -all -line {\(VIOLATED\)$} $text]
}

proc route_global {} {
  foreach adjustment $::env(ROUTE_ADJUSTMENTS) {
    lassign [split $adjustment :] layer value
    set_global_routing_layer_adjustment $layer $value
  }
  global_route -congestion_iterations 50
}
