read_db $::env(FLOW_DIR)/2_floorplan.odb
source flow/scripts/libraries.tcl
source flow/scripts/constraints.tcl
source flow/scripts/rc.tcl
read_constraints

# SCAN REPLACEMENT
# scan_replace crashes on IHP once the power grid exists, so every flop becomes a scan flop here.
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing no_mix
report_dft_config
scan_replace

# SCAN PINS
# Every scan enable is driven by scan_en. Until the chains are stitched after placement, each scan
# input takes the flop's own output, so that no pin floats and the placer feels no chain.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    error "SCAN: [$inst getName] drives nothing"
  }
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect $output
}

# CHAIN PLAN
# The chains are stitched by location after placement. Here each chain gets its clock from the SDC's
# scan_chain_clocks, and the flops of every clock are shared evenly among that clock's chains.
set scan_flops {}
set plain_flops {}
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {[string match sg13g2_sdf* $cell]} {
    lappend scan_flops [get_full_name $inst]
  } elseif {[string match sg13g2_df* $cell]} {
    lappend plain_flops [get_full_name $inst]
  }
}
if {[llength $plain_flops]} {
  error "SCAN: [llength $plain_flops] flops were not replaced, such as [lindex $plain_flops 0]"
}
if {[llength $::scan_chain_clocks] != $::env(SCAN_CHAINS)} {
  error "SCAN: the SDC declares [llength $::scan_chain_clocks] chains, the flow $::env(SCAN_CHAINS)"
}

set owner [dict create]
foreach clock [lsort -unique $::scan_chain_clocks] {
  foreach inst [all_registers -clock $clock -cells -edge_triggered] {
    if {![string match sg13g2_sdf* [get_property $inst ref_name]]} continue
    set name [get_full_name $inst]
    if {[dict exists $owner $name]} {
      error "SCAN: $name is clocked by [dict get $owner $name] and $clock"
    }
    dict set owner $name $clock
  }
}
set orphans [lmap name $scan_flops {expr {[dict exists $owner $name] ? [continue] : $name}}]
if {[llength $orphans]} {
  error "SCAN: [llength $orphans] scan flops have no chain clock, such as [lindex $orphans 0]"
}

set plan [open $::env(FLOW_DIR)/3_scan_chains.txt w]
set chain 0
foreach clock $::scan_chain_clocks {
  set members [lsort [lmap name $scan_flops {expr {[dict get $owner $name] eq $clock ? $name : [continue]}}]]
  set chains [llength [lsearch -all $::scan_chain_clocks $clock]]
  set share [lsearch -all $::scan_chain_clocks $clock]
  set position [lsearch $share $chain]
  set length [expr {[llength $members] / $chains + ($position < [llength $members] % $chains)}]
  puts $plan "chain $chain clock $clock scan_in scan_in\[$chain\] scan_out scan_out\[$chain\] length $length"
  incr chain
}
puts $plan "scan_flops [llength $scan_flops]"
close $plan

write_db $::env(FLOW_DIR)/3_scan.odb
