read_db $::env(FLOW_DIR)/3_scan.odb
set block [ord::get_db_block]

# SUPPLY NETS
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) supplies both go to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails reach the TopMetal1 straps, which are the block's supply pins, through stacked vias.
# Metal5 straps run east to west under them and over the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(GRID_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer Metal5 -width $::env(GRID_STRAP_WIDTH) -pitch $::env(GRID_STRAP_PITCH) \
  -offset [expr {$::env(GRID_STRAP_PITCH) / 4}]
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(GRID_TOP_WIDTH) -pitch $::env(GRID_TOP_PITCH) \
  -offset [expr {$::env(GRID_TOP_PITCH) / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4. Metal5 straps close enough to cross the short VDD!
# shapes at the pin edge join them, and TopMetal1 passes over.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MACROS) -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(GRID_SRAM_STRAP_WIDTH) -pitch $::env(GRID_SRAM_STRAP_PITCH) \
  -offset 10
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# GRID CHECKS
# Cells are not placed yet, so only the grid and the SRAMs are checked here. The placement stage checks again.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(FLOW_DIR)/4_grid_$net.rpt
}

# Every supply pin of every SRAM must have a Metal4 to Metal5 via on its own shapes.
set report [open $::env(FLOW_DIR)/4_grid_sram.txt w]
set missing {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend missing "[$inst getName]/[[$iterm getMTerm] getName] (no net)"
      continue
    }
    set shapes {}
    set origin [$inst getBBox]
    set height [[$inst getMaster] getHeight]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "Metal4"} continue
        set x1 [expr {[$origin xMin] + [$box xMin]}]
        set x2 [expr {[$origin xMin] + [$box xMax]}]
        switch [$inst getOrient] {
          R0 {
            set y1 [expr {[$origin yMin] + [$box yMin]}]
            set y2 [expr {[$origin yMin] + [$box yMax]}]
          }
          MX {
            set y1 [expr {[$origin yMin] + $height - [$box yMax]}]
            set y2 [expr {[$origin yMin] + $height - [$box yMin]}]
          }
          default {
            error "GRID: [$inst getName] is placed [$inst getOrient], not R0 or MX"
          }
        }
        lappend shapes [list $x1 $y1 $x2 $y2]
      }
    }
    set vias 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ne "Metal4"} continue
        foreach shape $shapes {
          lassign $shape x1 y1 x2 y2
          if {[$sbox xMin] < $x2 && $x1 < [$sbox xMax] && [$sbox yMin] < $y2 && $y1 < [$sbox yMax]} {
            incr vias
            break
          }
        }
      }
    }
    puts $report "[$inst getName] [[$iterm getMTerm] getName] [$net getName] vias $vias"
    if {$vias == 0} {
      lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
close $report
if {[llength $missing]} {
  error "GRID: SRAM supply pins off the grid: [join $missing {, }]"
}

write_db $::env(FLOW_DIR)/4_grid.odb
