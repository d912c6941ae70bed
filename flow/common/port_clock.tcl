# ============================================================================
# port_clock.tcl : clock arrival at the port registers
# ============================================================================

# Port registers take data straight from an input or give it straight to an
# output. The top balances its own registers against their clock arrival,
# so each corner's mean, spread and extremes are written out.
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk scan_en}} {
      lappend inputs $port
    }
  }
  set ends [concat \
    [get_fanout -from $inputs -endpoints_only] \
    [get_fanin -to [all_outputs] -startpoints_only]]
  set clock_pins {}
  foreach pin $ends {
    set clock_pin [[$pin instance] find_pin CLK]
    if {$clock_pin ne "NULL" && $clock_pin ne ""} {
      dict set clock_pins [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $clock_pins]
}

# Mean of early and late arrival of the rising clock edge, as the port
# budgets count it
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc report_port_clock {path scenes} {
  set clock_pins [port_registers]
  set all_pins [get_pins -quiet [all_registers -clock_pins]]
  set file [open $path w]
  puts $file "Clock arrival at the port registers ([llength $clock_pins] of [llength $all_pins] registers), ps"
  puts $file [format "  %-8s %8s %8s %8s %8s %8s %8s" scene mean min max spread "all mean" "all spread"]
  foreach scene $scenes {
    set port_times {}
    foreach pin $clock_pins {
      set time [clock_arrival $pin $scene]
      if {$time ne ""} {
        lappend port_times $time
      }
    }
    set all_times {}
    foreach pin $all_pins {
      set time [clock_arrival $pin $scene]
      if {$time ne ""} {
        lappend all_times $time
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}]
    set all_mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
    set low [tcl::mathfunc::min {*}$port_times]
    set high [tcl::mathfunc::max {*}$port_times]
    set all_spread [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}]
    puts $file [format "  %-8s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $scene $mean $low $high \
      [expr {$high - $low}] $all_mean $all_spread]
  }
  close $file
}
