# Spare-cell clusters for later metal-only changes, placed before global placement so that the logic
# places around them. A cluster is two abutting rows of cells: the gates of SPARE_GATES, an antenna
# diode and the tie cells that hold every input, and at every SPARE_FLOP_EVERY-th grid point in x and y
# also the flops of SPARE_FLOPS. Clusters stand on a square grid of SPARE_PITCH um, each at the free
# spot nearest its grid point, and one more goes wherever a row point is left further than the reach
# from every cluster. Spares are FIRM, and the gates and tie cells are dont_touch. The flops are not,
# because a dont_touch flop stops the tree builder.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "SPARES: no master $name"
  }
  return $master
}

proc input_pins {name} {
  set pins {}
  foreach mterm [[spare_master $name] getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# CLUSTER CONTENTS
# Every input is tied, with at most SPARE_TIE_FANOUT loads on a tie cell. The first tie cell is a high
# one, for SPARE_HIGH_PINS and for the low pins that the low ties cannot take.
set fanout $::env(SPARE_TIE_FANOUT)
proc cluster_cells {flops} {
  set cells [concat $::env(SPARE_GATES) $::env(SPARE_DIODE)]
  if {$flops} {
    set cells [concat $cells $::env(SPARE_FLOPS)]
  }
  set inputs 0
  foreach name $cells {
    incr inputs [llength [input_pins $name]]
  }
  set ties [expr {($inputs + $::fanout - 1) / $::fanout}]
  return [concat $::env(SPARE_TIE_HIGH) [lrepeat [expr {$ties - 1}] $::env(SPARE_TIE_LOW)] $cells]
}

# The cells are split between the two rows, widest first onto the shorter row.
proc cluster_rows {flops} {
  set lower {}
  set upper {}
  set lower_width 0
  set upper_width 0
  set sized [lmap name [cluster_cells $flops] {list [[spare_master $name] getWidth] $name}]
  foreach entry [lsort -integer -decreasing -index 0 $sized] {
    lassign $entry width name
    if {$lower_width <= $upper_width} {
      lappend lower $name
      incr lower_width $width
    } else {
      lappend upper $name
      incr upper_width $width
    }
  }
  return [list $lower $upper [expr {max($lower_width, $upper_width)}]]
}
set gate_rows [cluster_rows 0]
set flop_rows [cluster_rows 1]

# FREE ROW SPANS
# Rows are already cut around the SRAMs. Cells held FIRM before this (the SRAM output flops) and the
# clusters placed so far are taken out of them, and a cluster may not straddle a fence's edge.
set rows {}
set row_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  dict lappend row_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED}} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}
set fences {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} continue
  foreach box [$region getBoundaries] {
    lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Fence group of a span, "" outside every fence, or "split" where it straddles an edge.
proc span_fence {x1 x2 y} {
  foreach fence $::fences {
    lassign $fence group left bottom right top
    if {$y < $bottom || $y >= $top || $x2 <= $left || $x1 >= $right} continue
    if {$x1 >= $left && $x2 <= $right} {
      return $group
    }
    return split
  }
  return ""
}

# Orientation of the row at y that holds the whole span and has it free, or "".
proc span_row {x1 x2 y} {
  if {![dict exists $::row_at $y]} {
    return ""
  }
  foreach segment [dict get $::row_at $y] {
    lassign $segment left right orient
    if {$x1 < $left || $x2 > $right} continue
    if {[dict exists $::taken $y]} {
      foreach span [dict get $::taken $y] {
        lassign $span taken_left taken_right
        if {$x1 < $taken_right && $taken_left < $x2} {
          return ""
        }
      }
    }
    return $orient
  }
  return ""
}

proc row_orient {x y} {
  foreach segment [dict get $::row_at $y] {
    lassign $segment left right orient
    if {$x >= $left && $x < $right} {
      return $orient
    }
  }
  error "SPARES: no row at ($x, $y)"
}

# Free two-row spot nearest to (x, y) for a cluster of the given width, as {distance x y}, or "".
proc nearest_spot {x y width} {
  set best ""
  set step [expr {$::site_width * 8}]
  foreach row $::rows {
    lassign $row row_y row_left row_right
    set dy [expr {abs($row_y + $::row_height - $y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} continue
    if {$row_right - $row_left < $width} continue
    set start [expr {min(max($x - $width / 2, $row_left), $row_right - $width)}]
    set start [expr {$row_left + (($start - $row_left) / $::site_width) * $::site_width}]
    foreach sign {1 -1} {
      for {set shift 0} {$shift < 40} {incr shift} {
        set left [expr {$start + $sign * $shift * $step}]
        if {$left < $row_left || $left + $width > $row_right} break
        set right [expr {$left + $width}]
        set upper_y [expr {$row_y + $::row_height}]
        if {[span_row $left $right $row_y] eq "" || [span_row $left $right $upper_y] eq ""} continue
        set fence [span_fence $left $right $row_y]
        if {$fence eq "split" || [span_fence $left $right $upper_y] ne $fence} continue
        set distance [expr {hypot($left + $width / 2 - $x, $dy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $left $row_y]
        }
        break
      }
    }
  }
  return $best
}

# CLUSTER PLACEMENT
set clusters {}
proc add_cluster {x y flops} {
  set width [lindex [expr {$flops ? $::flop_rows : $::gate_rows}] 2]
  set spot [nearest_spot $x $y $width]
  if {$spot eq ""} {
    error "SPARES: no free spot near ([expr {$x / $::dbu}], [expr {$y / $::dbu}]) um"
  }
  lassign $spot distance left row_y
  foreach y [list $row_y [expr {$row_y + $::row_height}]] {
    dict lappend ::taken $y [list $left [expr {$left + $width}]]
  }
  lappend ::clusters [list $left $row_y $flops $width]
}

set core [$block getCoreArea]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set every $::env(SPARE_FLOP_EVERY)
set column 0
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
  set line 0
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    set flops [expr {$column % $every == 0 && $line % $every == 0}]
    set spot [nearest_spot $x $y [lindex [expr {$flops ? $flop_rows : $gate_rows}] 2]]
    if {$spot ne "" && [lindex $spot 0] < $pitch / 3} {
      add_cluster $x $y $flops
    }
    incr line
  }
  incr column
}
set grid_count [llength $clusters]

# COVERAGE
# Points along the rows are checked against the cluster centres, and an uncovered point gets a cluster
# of its own, half a reach further along the row, so that it also covers the points ahead. The reach is
# the target less half a cluster and half the diagonal of a sample step.
set sample [expr {round($::env(SPARE_SAMPLE) * $dbu)}]
proc covered {x y reach flops_only} {
  foreach cluster $::clusters {
    lassign $cluster left row_y flops width
    if {$flops_only && !$flops} continue
    if {hypot($left + $width / 2 - $x, $row_y + $::row_height - $y) <= $reach} {
      return 1
    }
  }
  return 0
}
set added 0
foreach {flops_only target} [list 0 $::env(SPARE_GATE_REACH) 1 $::env(SPARE_FLOP_REACH)] {
  set width [lindex [expr {$flops_only ? $flop_rows : $gate_rows}] 2]
  set reach [expr {round($target * $dbu - hypot($width / 2, $row_height) - $sample * 0.71)}]
  set last_y ""
  foreach row [lsort -integer -index 0 $rows] {
    lassign $row row_y row_left row_right
    if {$last_y ne "" && $row_y != $last_y && $row_y - $last_y < $sample} continue
    set last_y $row_y
    for {set x $row_left} {$x <= $row_right} {incr x $sample} {
      set y [expr {$row_y + $row_height / 2}]
      if {[covered $x $y $reach $flops_only]} continue
      add_cluster [expr {min($x + $reach / 2, $row_right)}] $y $flops_only
      incr added
    }
  }
}

# CELLS
set high_pins $::env(SPARE_HIGH_PINS)
set count 0
set spare_area 0.0
foreach cluster [lsort -integer -index 1 [lsort -integer -index 0 $clusters]] {
  lassign $cluster left row_y flops width
  set prefix [format "spare_%03d" $count]
  lassign [expr {$flops ? $flop_rows : $gate_rows}] lower upper
  set fence [span_fence $left [expr {$left + $width}] $row_y]

  set ties {}
  set untouched {}
  set loads {}
  set pins {}
  set index 0
  foreach cells [list $lower $upper] y [list $row_y [expr {$row_y + $row_height}]] {
    set x $left
    foreach name $cells {
      set master [spare_master $name]
      set kind [regsub {^sg13g2_} $name ""]
      if {$name in [list $::env(SPARE_TIE_HIGH) $::env(SPARE_TIE_LOW)]} {
        set inst [odb::dbInst_create $block $master "${prefix}_${kind}_[llength $ties]"]
        set net [odb::dbNet_create $block "${prefix}_tie_[llength $ties]"]
        [$inst findITerm [expr {$name eq $::env(SPARE_TIE_HIGH) ? "L_HI" : "L_LO"}]] connect $net
        lappend ties [list $net [expr {$name eq $::env(SPARE_TIE_HIGH)}]]
        lappend loads 0
      } else {
        set inst [odb::dbInst_create $block $master "${prefix}_$kind"]
        foreach pin [input_pins $name] {
          lappend pins [list $inst $pin [expr {$pin in $high_pins}]]
        }
      }
      $inst setOrient [row_orient $x $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      if {$fence ne ""} {
        $fence addInst $inst
      }
      if {![string match sg13g2_sdf* $name]} {
        lappend untouched $inst
      }
      incr x [$master getWidth]
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }

  # High pins first, then each low pin on the first low tie with room, else on the high tie.
  foreach high {1 0} {
    foreach entry $pins {
      lassign $entry inst pin pin_high
      if {$pin_high != $high} continue
      set chosen ""
      foreach candidate [lsort -integer -index 1 [lmap tie_index [lsearch -all $ties *] {list $tie_index [expr {[lindex $ties $tie_index 1] != $high}]}]] {
        set tie_index [lindex $candidate 0]
        if {[lindex $loads $tie_index] < $fanout && ($high == 0 || [lindex $ties $tie_index 1])} {
          set chosen $tie_index
          break
        }
      }
      if {$chosen eq ""} {
        error "SPARES: $prefix has more inputs than its tie cells can hold"
      }
      [$inst findITerm $pin] connect [lindex $ties $chosen 0]
      lset loads $chosen [expr {[lindex $loads $chosen] + 1}]
    }
  }
  # global_connect skips dont_touch cells, so their supply pins are joined first.
  foreach inst $untouched {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind eq "POWER"} {
        $iterm connect [$block findNet VDD]
      } elseif {$kind eq "GROUND"} {
        $iterm connect [$block findNet VSS]
      }
    }
  }
  foreach inst $untouched {
    $inst setDoNotTouch 1
  }
  foreach tie $ties {
    [lindex $tie 0] setDoNotTouch 1
  }
  incr count
}
set flop_count [llength [lsearch -all -index 2 $clusters 1]]
puts [format "SPARES: %d clusters (%d on the %.0f um grid, %d for coverage), %d with flops, %.0f um2" \
  $count $grid_count $::env(SPARE_PITCH) $added $flop_count $spare_area]
