# SRAM CLOCK ALIGNMENT
# The tree builder hangs each SRAM's clock pins of one domain on a buffer of their own, at a tap chosen
# by estimated wire delay, so that the SRAM lies CTS_SRAM_SKEW before the latest register of its
# domain but not before the earliest one (cts.tcl). Routed and extracted, some came out earlier than
# that: u_queue_v0's B_CLK at 2.659 ns against the earliest tx_clk register at 2.902 ns and the latest
# at 3.352 ns (route-03), a tx_clk spread of 0.693 ns against the 0.6 ns limit. The ECO rounds' trim
# delays registers only. This stage runs on the extracted parasitics of the last ECO round: each SRAM
# whose clock arrives more than ALIGN_TOLERANCE before the same target gets a chain of
# ALIGN_BUFFER cells in front of its clock pins, one cell at a time with the chain's delay timed anew,
# up to ALIGN_MAX_BUFFERS. Hold at the SRAM inputs and setup from the SRAM outputs are then repaired
# as in an ECO round, and the nets of new and changed cells lose their wires for eco_route.tcl.
read_db $::env(FLOW_DIR)/$::env(ALIGN_FROM).odb
source flow/scripts/libraries.tcl
source flow/scripts/constraints.tcl
source flow/scripts/backend.tcl
source flow/scripts/rc.tcl
source flow/scripts/parasitics.tcl
source flow/scripts/eco_edit.tcl
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]
set_thread_count $::env(ROUTE_THREADS)
set block [ord::get_db_block]

# GLOBAL ROUTE
# Edits of the netlist call the global router, which needs routes to hold (see eco.tcl).
route_global
global_route -start_incremental -allow_congestion

# ROUTED TIMING
read_routed_parasitics $::env(ALIGN_FROM)
report_timing_summary "routed" $::env(FLOW_DIR)/$::env(ALIGN_TO)_start.txt
write_clock_pins $::env(FLOW_DIR)/$::env(ALIGN_TO)_start_clock_pins.txt
set before [cell_states]

# TARGETS
# Latest and earliest register arrival of each domain at the slow corner, and the SRAM clock pins of
# the domain by the net that drives them.
set master [[ord::get_db] findMaster $::env(ALIGN_BUFFER)]
if {$master eq "NULL"} {
  error "ALIGN: no master $::env(ALIGN_BUFFER)"
}
set added 0
foreach clock {rx_clk tx_clk hclk} {
  report_worst_slack -max > /dev/null
  set registers {}
  set srams [dict create]
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    # A queue's SRAM is a register of both link clocks: each clock pin counts in its own domain.
    if {[lsearch -exact [get_name [get_property $pin clocks]] $clock] < 0} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend srams [[$iterm getNet] getName] $iterm
    } else {
      lappend registers [pin_arrival $pin]
    }
  }
  if {![dict size $srams]} continue
  set latest [tcl::mathfunc::max {*}$registers]
  set earliest [tcl::mathfunc::min {*}$registers]
  set target [expr {max($latest - $::env(CTS_SRAM_SKEW), $earliest)}]
  puts [format "ALIGN: %s registers %.3f to %.3f ns, SRAM target %.3f ns" $clock $earliest $latest $target]

  dict for {net_name iterms} $srams {
    set first [lindex $iterms 0]
    set name [[$first getInst] getName]
    set pin [sta::find_pin "$name/[[$first getMTerm] getName]"]
    set arrival [pin_arrival $pin]
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] - pin_x pin_y
      incr x [expr {$pin_x / [llength $iterms]}]
      incr y [expr {$pin_y / [llength $iterms]}]
    }
    # The chain grows at the SRAM's end, so the routed net from the SRAM's own buffer keeps its
    # wire, and the chain's delay is timed from the first cell's input to the SRAM pin.
    set prefix "sram_clock_delay_[string map {. _} $name]_$clock"
    set count 0
    set delay 0.0
    while {$arrival + $delay < $target - $::env(ALIGN_TOLERANCE) && $count < $::env(ALIGN_MAX_BUFFERS)} {
      insert_clock_chain $iterms 1 $x $y $master $prefix
      incr count
      set input [sta::find_pin "${prefix}_buffer_0/A"]
      report_worst_slack -max > /dev/null
      set delay [expr {[pin_arrival $pin] - [pin_arrival $input]}]
    }
    incr added $count
    puts [format "ALIGN: %s %s at %.3f ns, %d buffers add %.3f ns, %.3f ns for a target of %.3f" \
      $name $clock $arrival $count $delay [expr {$arrival + $delay}] $target]
    if {$arrival + $delay > $latest} {
      error "ALIGN: $name $clock now arrives after the latest register of its domain"
    }
  }
}
puts "ALIGN: $added buffers in front of SRAM clock pins"

# REPAIR
# The delayed SRAMs lose hold margin at their inputs and setup margin from their outputs. Setup is
# repaired by sizing and pin swaps only (see eco.tcl), to ALIGN_SETUP_MARGIN, which leaves the paths
# that the ECO rounds sized alone; hold to the ECO rounds' margin.
repair_timing -setup -setup_margin $::env(ALIGN_SETUP_MARGIN) -repair_tns 100 \
  -skip_gate_cloning -skip_buffering -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations \
  -max_buffer_percent $::env(CTS_REPAIR_HOLD_BUFFER_PERCENT)
report_timing_summary "edited"
write_clock_pins $::env(FLOW_DIR)/$::env(ALIGN_TO)_clock_pins.txt
legalize
check_placement -verbose

lassign [changed_cells $before] new changed
set nets [unroute_changed_cells $before]
puts "ALIGN: [llength $new] cells added, [llength $changed] resized or moved, $nets nets to route again"
global_connect
global_route -end_incremental -allow_congestion
write_db $::env(FLOW_DIR)/$::env(ALIGN_TO).odb
