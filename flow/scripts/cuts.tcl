# Resistance of each cut layer in ohms, as the kit's technology LEF gives it: {layer ohms ...}.
# The platform's RC script sets the cuts between metals at 2 ohms and write_db keeps that, where the
# LEF gives 20 (Via1 to Via4), 4 (TopVia1) and 2.2 (TopVia2). Stops on a LEF without cut resistances.
proc kit_cut_resistances {} {
  set in [open $::env(KIT_TECH_LEF)]
  set lines [split [read $in] \n]
  close $in
  set result {}
  set layer ""
  set cut 0
  foreach line $lines {
    if {[regexp {^LAYER (\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^END (\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s+TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s+RESISTANCE ([0-9.eE+-]+) ;} $line -> ohms]} {
      lappend result $layer $ohms
    }
  }
  foreach layer {Via1 Via2 Via3 Via4} {
    if {![dict exists $result $layer]} {
      error "CUTS: no resistance for $layer in $::env(KIT_TECH_LEF)"
    }
  }
  return $result
}

# Sets the cut resistances of the loaded technology to the LEF's.
proc set_kit_cut_resistances {} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} [kit_cut_resistances] {
    [$tech findLayer $layer] setResistance $ohms
  }
}
