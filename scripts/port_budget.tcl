# ============================================================================
# port_budget.tcl : earliest data the top delivers at tile inputs
# ============================================================================

source flow/common/kit.tcl
source flow/engine/settings.tcl
set corner $::env(BUDGET_CORNER)
set output $::env(BUDGET_OUTPUT)
set_thread_count $::env(THREADS)
set start [clock seconds]
file mkdir $output

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set sram_lib $kit_lib_dir/$engine_sram_master.lib
set sram_lef $kit_lef_dir/$engine_sram_master.lef
foreach path [list $::env(ENGINE_NETLIST) $::env(ENGINE_SPEF) $::env(TILE_NETLIST) $::env(TILE_SPEF) \
                $::env(BUDGET_SDC) $sram_lib $sram_lef] {
  if {![file isfile $path]} {
    puts "FAIL input: $path is missing"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# One corner, both netlists, functional mode
# ----------------------------------------------------------------------------
# Loaded as flat timing loads them, so the figures match its sessions
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
define_corners $corner
foreach lib [kit_libs $corner] {
  read_liberty -corner $corner $lib
}
read_liberty -corner $corner [kit_driver_lib $corner]
read_liberty -corner $corner $sram_lib

read_verilog $::env(TILE_NETLIST)
read_verilog $::env(ENGINE_NETLIST)
link_design -hier $design
source $kit_rc

set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]

read_spef $::env(ENGINE_SPEF)
foreach instance $::env(BUDGET_INSTANCES) {
  read_spef -path $instance $::env(TILE_SPEF)
}
report_checks -path_delay min -group_path_count 1 > /dev/null

# ----------------------------------------------------------------------------
# Clock reference of each tile
# ----------------------------------------------------------------------------
# The tile's SDC counts its input delays from the mean of early and late
# rising-edge arrival over its registers, clock gates left out, so the same
# mean is taken here over the registers inside each instance.
proc earliest {pin} {
  set times {}
  foreach property {arrival_min_rise arrival_min_fall} {
    set time [get_property $pin $property]
    if {[string is double -strict $time] && abs($time) < 1e9} {
      lappend times $time
    }
  }
  return [expr {[llength $times] ? [tcl::mathfunc::min {*}$times] : ""}]
}

set figures [open $output/budget.txt w]
puts $figures "corner $corner"
set clock_sums {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set instance [lindex [split $name /] 0]
  if {$instance ni $::env(BUDGET_INSTANCES)} {
    continue
  }
  set cell [$pin instance]
  set gate 0
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $out]} {
      set gate 1
    }
  }
  if {$gate} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  dict lappend clock_sums $instance [expr {($early + $late) / 2.0}]
}
foreach instance $::env(BUDGET_INSTANCES) {
  if {![dict exists $clock_sums $instance]} {
    puts $figures "missing $instance"
    continue
  }
  set times [dict get $clock_sums $instance]
  puts $figures [format "reference %s %d %.3f %.3f %.3f" $instance [llength $times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# ----------------------------------------------------------------------------
# Earliest arrival at each tile input
# ----------------------------------------------------------------------------
# A hierarchical pin has no timing node, so the top's leaf pin driving it
# stands for it. Its arrival leaves out the top's wire to the pin, which
# errs on the early side, and the first load inside the tile is given as
# well. The chain of single-input cells before the driver is walked back to
# count the top's hold buffers and to name the launching cell.
proc leaf_pins {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  set pins {}
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set candidate [$iterator next]
    if {[$candidate is_leaf]} {
      lappend pins $candidate
    }
  }
  $iterator finish
  return $pins
}

proc net_driver {pin} {
  foreach candidate [leaf_pins $pin] {
    if {[get_property $candidate direction] eq "output"} {
      return $candidate
    }
  }
  return ""
}

proc chain_back {driver} {
  set holds 0
  set hold_delay 0.0
  set cell [$driver instance]
  while {1} {
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      break
    }
    set upstream [net_driver [lindex $inputs 0]]
    if {$upstream eq ""} {
      break
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[string match HB* [get_property $cell ref_name]]} {
      incr holds
      set hold_delay [expr {$hold_delay + [earliest $output] - [earliest [lindex $inputs 0]]}]
    }
    set cell [$upstream instance]
  }
  return [list [get_full_name $cell] [get_property $cell ref_name] $holds $hold_delay]
}

foreach instance $::env(BUDGET_INSTANCES) {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set bit [string range [get_full_name $pin] [string length $instance/] end]
    if {$bit eq "clk"} {
      continue
    }
    set driver [net_driver $pin]
    if {$driver eq ""} {
      puts $figures [format "undriven %s %s" $instance $bit]
      continue
    }
    set driver_time [earliest $driver]
    if {$driver_time eq ""} {
      puts $figures [format "untimed %s %s" $instance $bit]
      continue
    }
    set load_time ""
    foreach load [leaf_pins $pin] {
      set load_name [get_full_name $load]
      if {[string match $instance/* $load_name] && [get_property $load direction] eq "input"} {
        set time [earliest $load]
        if {$time ne "" && ($load_time eq "" || $time < $load_time)} {
          set load_time $time
        }
      }
    }
    if {$load_time eq ""} {
      puts $figures [format "untimed %s %s" $instance $bit]
      continue
    }
    lassign [chain_back $driver] launch master holds hold_delay
    puts $figures [format "pin %s %s %s %.3f %.3f %s %s %d %.3f" $instance $bit [get_full_name $driver] \
      $driver_time $load_time $launch $master $holds $hold_delay]
  }
}

puts $figures "run_time [expr {[clock seconds] - $start}]"
puts $figures end
close $figures
