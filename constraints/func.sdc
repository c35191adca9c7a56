# FUNCTIONAL MODE
set link_period 8.331
set bus_period 16.666
set test_value 0

# Port budgets in ns, from the mean clock arrival at our registers
set symbol_budget 3.3
set bus_budget 4.2
set ahb_budget 7.5
set link_scan_budget 2.5
set bus_scan_budget 5.0

source [file join [file dirname [info script]] common.sdc]
