# Joins every supply pin that is on no net to the block's supply net of its kind. global_connect
# skips dont_touch cells, which left the spare gates' pins on no net in route-11, although their
# rails abut the rows'. Returns the number of pins joined.
proc join_supply_pins {block} {
  set supplies [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      dict lappend supplies [$net getSigType] $net
    }
  }
  dict for {kind nets} $supplies {
    if {[llength $nets] != 1} {
      error "SUPPLY: [llength $nets] nets of type $kind"
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND} || [$iterm getNet] ne "NULL"} continue
      if {![dict exists $supplies $kind]} {
        error "SUPPLY: no $kind net for [$inst getName]/[[$iterm getMTerm] getName]"
      }
      set untouched [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm connect [dict get $supplies $kind]
      $inst setDoNotTouch $untouched
      incr joined
    }
  }
  return $joined
}
