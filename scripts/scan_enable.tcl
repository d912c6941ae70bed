# ============================================================================
# scan_enable.tcl : slack of every load of scan_en at one corner
# ============================================================================
# Reads one level's hand-off netlist, the corner's Liberty files and SPEF,
# and the shift constraints with scan_en left free, so that the enable is a
# timed input with its shift budget. Walks the enable's tree through buffers
# and inverters and writes, for each load at its end, its kind and its
# setup and hold slack to SE_TABLE: "gate" for a clock gate's test enable,
# "flop" for a scan flop's SE, "block" for a hardened block's scan_en pin
# and "other" for anything else.

set corner $::env(SE_CORNER)
sta::set_thread_count $::env(THREADS)

set libraries [open $::env(SE_LIBRARIES)]
foreach line [split [read $libraries] \n] {
  if {[lindex $line 0] eq $corner} {
    read_liberty [lindex $line 1]
  }
}
close $libraries

read_verilog $::env(SE_NETLIST)
link_design $::env(SE_DESIGN)
read_sdc $::env(SE_SDC)
read_spef $::env(SE_SPEF)

proc load_kind {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set name [get_property $pin lib_pin_name]
  set library_cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$library_cell eq ""} {
    return other
  }
  if {[string match ICG* $master] && $name eq "SE"} {
    return gate
  }
  if {[string match SDF* $master] && $name eq "SE"} {
    return flop
  }
  if {$name eq "scan_en" && ![string match *_ASAP7_* $master]} {
    return block
  }
  return other
}

set table [open $::env(SE_TABLE) w]
puts $table "kind value setup hold pin"
set nets [list [list [get_nets scan_en] 1]]
set count 0
while {[llength $nets]} {
  set nets [lassign $nets entry]
  lassign $entry net value
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set library_cell [lindex [get_lib_cells -quiet */[get_property $cell ref_name]] 0]
    set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {$library_cell ne "" && [get_property $library_cell is_buffer]} {
      lappend nets [list [get_nets -of_objects $output] $value]
      continue
    }
    if {$library_cell ne "" && [get_property $library_cell is_inverter]} {
      lappend nets [list [get_nets -of_objects $output] [expr {1 - $value}]]
      continue
    }
    puts $table "[load_kind $pin] $value [get_property $pin slack_max] [get_property $pin slack_min] [get_full_name $pin]"
    incr count
  }
}
close $table
puts "loads $count"
report_checks -from [get_ports scan_en] -path_delay max -format full_clock_expanded -digits 1 > $::env(SE_REPORT).setup.rpt
report_checks -from [get_ports scan_en] -path_delay min -format full_clock_expanded -digits 1 > $::env(SE_REPORT).hold.rpt
puts "done"
