# CLOCKS
create_clock -name rx_clk -period $link_period [get_ports rx_clk]
create_clock -name tx_clk -period $link_period [get_ports tx_clk]
create_clock -name hclk -period $bus_period [get_ports hclk]
set_clock_uncertainty -setup 0.25 [get_clocks {rx_clk tx_clk}]
set_clock_uncertainty -setup 0.5 [get_clocks hclk]
set_clock_uncertainty -hold 0.04 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan enable and test mode are static within a mode: 0 in func, 1 in shift.
set_case_analysis $test_value [get_ports scan_en]
set_case_analysis $test_value [get_ports test_mode]

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.025 [all_outputs]
set_max_transition 1.5 [current_design]
set_max_fanout 8 [current_design]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Budgets count from the mean clock arrival, which is the bare clock before the tree is built.
source /opt/signoff/sdc.tcl
set rx_arrival [at_mean_arrival rx_clk]
set tx_arrival [at_mean_arrival tx_clk]
set bus_arrival [at_mean_arrival hclk]

# RX PORT (west, rx_clk)
set rx_inputs [get_ports {rx_symbols[*] rx_valid rx_frame}]
set_input_delay {*}$rx_arrival -max $symbol_budget $rx_inputs
set_input_delay {*}$rx_arrival -min 0.0 $rx_inputs

# TX PORT (east, tx_clk)
set tx_outputs [get_ports {tx_symbols[*] tx_valid tx_frame}]
set_output_delay {*}$tx_arrival -max $symbol_budget $tx_outputs
set_output_delay {*}$tx_arrival -min 0.0 $tx_outputs

# BACK-CHANNEL BUS (in east, out west, tx_clk)
set bc_inputs [get_ports {bc_in_data[*] bc_in_valid bc_in_last}]
set bc_outputs [get_ports {bc_out_data[*] bc_out_valid bc_out_last}]
set_input_delay {*}$tx_arrival -max $bus_budget $bc_inputs
set_input_delay {*}$tx_arrival -min 0.0 $bc_inputs
set_output_delay {*}$tx_arrival -max $bus_budget $bc_outputs
set_output_delay {*}$tx_arrival -min 0.0 $bc_outputs

# AHB-LITE (north, hclk)
# hresetn is timed here too: the slave takes it directly, by recovery and removal.
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*]}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_input_delay {*}$bus_arrival -max $ahb_budget $ahb_inputs
set_input_delay {*}$bus_arrival -min 0.0 $ahb_inputs
set_output_delay {*}$bus_arrival -max $ahb_budget $ahb_outputs
set_output_delay {*}$bus_arrival -min 0.0 $ahb_outputs

# SCAN (north)
# Chain k runs on the k-th clock below, and its ports are timed against that clock.
set scan_chain_clocks {rx_clk rx_clk rx_clk rx_clk rx_clk tx_clk tx_clk hclk}
set chain 0
foreach clock $scan_chain_clocks {
  set arrival [at_mean_arrival $clock]
  set budget [expr {$clock eq "hclk" ? $bus_scan_budget : $link_scan_budget}]
  set_input_delay {*}$arrival -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$arrival -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$arrival -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$arrival -min 0.0 [get_ports "scan_out\[$chain\]"]
  incr chain
}
set_input_delay {*}$rx_arrival -max $link_scan_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$rx_arrival -min 0.0 [get_ports {scan_en test_mode}]

# LINK RESETS
# rx_rst_n and tx_rst_n are asserted asynchronously and released through kr_reset_sync, so they get a
# bound of one link period to every reset pin that they reach, and no hold check.
set link_resets [get_ports {rx_rst_n tx_rst_n}]
set_max_delay $link_period -ignore_clock_latency -from $link_resets
set_false_path -hold -from $link_resets

# CROSSINGS
# Gray pointers, flush handshakes, status bits and the request and acknowledge toggles all enter
# their new domain at the first stage of a kr_sync2. The path is bounded to one link period so that
# a pointer's bits arrive together, and its hold check is meaningless between unrelated clocks.
# The queues' write-reset delay (u_sync_write_reset) carries an rx_clk signal within rx_clk, so it
# keeps its ordinary setup and hold checks and is left out here.
set first_stages {}
foreach pin [get_pins -regexp {.*\.stage1(\[[0-9]+\])?\$_[A-Z0-9_]+/D}] {
  if {![string match *u_sync_write_reset* [get_full_name $pin]]} {
    lappend first_stages $pin
  }
}
set_max_delay $link_period -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# Control words are held in hclk and taken into each link domain when the synchronized request
# toggles, and counter snapshots are held in their link domain and taken into hclk the same way.
# Both are bounded like the synchronizers, so that the held word settles before it is taken.
set link_clocks [get_clocks {rx_clk tx_clk}]
set_max_delay $link_period -ignore_clock_latency -from [get_clocks hclk] -to $link_clocks
set_false_path -hold -from [get_clocks hclk] -to $link_clocks
set_max_delay $link_period -ignore_clock_latency -from $link_clocks -to [get_clocks hclk]
set_false_path -hold -from $link_clocks -to [get_clocks hclk]
