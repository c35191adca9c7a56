# LIBERTY MODEL OF ONE MODE AT ONE CORNER
# Only this corner's libraries and parasitics are loaded. With several corners in one session the
# model takes the slow corner's clock-to-output at the fast corner too, which hides hold misses.
set_thread_count $::env(VIEWS_THREADS)
read_db $::env(VIEWS_ODB)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_spef $::env(VIEWS_SPEF)

# The clocks have no driving cell here, because write_timing_model would count its delay into every
# arc. Port delays, loads and derates are set aside by write_timing_model itself.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODEL_SDC)
write_timing_model -library_name [file rootname [file tail $::env(VIEWS_LIB)]] -cell_name kerrera_rdp $::env(VIEWS_LIB)

# MEAN CLOCK ARRIVAL
# Measured as the sign-off measures it, first from the bare clock pin as the model sees it, then
# with the project's constraints, whose driving cells and derates the hand-off SDC repeats.
source /opt/signoff/sdc.tcl
set clocks {rx_clk tx_clk hclk}
foreach clock $clocks {
  set model_arrival($clock) [mean_clock_arrival $clock]
}
read_sdc $::env(VIEWS_SIGNOFF_SDC)
set out [open $::env(VIEWS_ARRIVALS) w]
puts $out "clock model signoff"
foreach clock $clocks {
  set signoff_arrival [mean_clock_arrival $clock]
  if {$model_arrival($clock) <= 0.0 || $signoff_arrival <= 0.0} {
    error "VIEWS: no clock arrival for $clock"
  }
  puts $out [format "%s %.4f %.4f" $clock $model_arrival($clock) $signoff_arrival]
}
close $out
