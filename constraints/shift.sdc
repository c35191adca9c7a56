# SCAN SHIFT MODE
set link_period 40.0
set bus_period 40.0
set test_value 1

# Every port gets 30% of the 40 ns shift period
set symbol_budget 12.0
set bus_budget 12.0
set ahb_budget 12.0
set link_scan_budget 12.0
set bus_scan_budget 12.0

source [file join [file dirname [info script]] common.sdc]
