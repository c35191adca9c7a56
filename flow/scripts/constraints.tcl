# Reads the functional SDC and stops on a name that matches nothing, an unconstrained endpoint or an
# input without a delay that is not one of the asynchronous inputs.
proc read_constraints {} {
  sta::redirect_string_begin
  read_sdc $::env(CONSTRAINTS_SDC)
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp -line {^.*(not found|STA-[0-9]+).*$} $messages line]} {
    error "SDC: $line"
  }

  # check_setup also lists endpoints whose only start is an asynchronous input. Those count as
  # constrained when a set_max_delay bounds them.
  sta::redirect_string_begin
  check_setup -verbose
  set findings [sta::redirect_string_end]
  puts -nonewline $findings
  set problem ""
  foreach {finding heading names} [regexp -all -inline -line {^Warning: (.*)\n((?:  .*\n)*)} $findings] {
    if {[string match "*input ports missing set_input_delay*" $heading]} {
      foreach name $names {
        if {$name ni $::env(CONSTRAINTS_ASYNC_INPUTS)} {
          append problem "$name has no input delay\n"
        }
      }
    } elseif {[string match "*unconstrained endpoint*" $heading]} {
      foreach name $names {
        sta::redirect_string_begin
        report_checks -to [sta::find_pin $name] -format end
        set path [sta::redirect_string_end]
        if {![string match "*group path delay*" $path]} {
          append problem "$name is unconstrained\n"
        }
      }
    } elseif {[string match "*unclocked register/latch pins*" $heading]} {
      # The spare flops' clock pins are tied low, and those alone may stay unclocked.
      foreach name $names {
        set net [get_full_name [get_nets -of_objects [get_pins $name]]]
        if {![regexp {^spare_[0-9]+_sdf[a-z]+_[0-9]+/CLK$} $name] || ![regexp {^spare_[0-9]+_tie_[0-9]+$} $net]} {
          append problem "$name is unclocked\n"
        }
      }
    } else {
      append problem "$heading\n"
    }
  }
  if {$problem ne ""} {
    error "SDC: check_setup found\n$problem"
  }
}
