# ============================================================================
# port_budget.tcl : port timing the top gives each tile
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
puts $figures [format "period %.3f" [get_property [get_clocks clk] period]]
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

# ----------------------------------------------------------------------------
# Latest arrival at each tile input
# ----------------------------------------------------------------------------
# The tile's nearest load stands for the pin, so the arrival holds the top's
# wire and also the tile's short wire up to that load, which errs late by a
# picosecond or two. The least slack over the tile's loads shows whether the
# top times the path at all.
proc edge_values {pin kind} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${kind}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e9} {
      dict set values $edge $value
    }
  }
  return $values
}

proc least_slack {pins} {
  set least INF
  foreach pin $pins {
    foreach slack [dict values [edge_values $pin slack_max]] {
      if {$least eq "INF" || $slack < $least} {
        set least $slack
      }
    }
  }
  return $least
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
    set loads {}
    set arrival ""
    foreach load [leaf_pins $pin] {
      if {![string match $instance/* [get_full_name $load]] || [get_property $load direction] ne "input"} {
        continue
      }
      lappend loads $load
      set times [edge_values $load arrival_max]
      if {![dict size $times]} {
        continue
      }
      set time [tcl::mathfunc::max {*}[dict values $times]]
      if {$arrival eq "" || $time < $arrival} {
        set arrival $time
        set nearest $load
      }
    }
    if {$arrival eq ""} {
      puts $figures [format "late_untimed %s %s" $instance $bit]
      continue
    }
    set slews [dict values [edge_values $nearest slew_max]]
    set slew [expr {[llength $slews] ? [tcl::mathfunc::max {*}$slews] : 0.0}]
    set slack [least_slack $loads]
    puts $figures [format "late %s %s %s %.3f %.3f %s" $instance $bit [get_full_name $nearest] \
      $arrival $slew [expr {$slack eq "INF" ? $slack : [format %.3f $slack]}]]
  }
}

# ----------------------------------------------------------------------------
# Required time at each tile output
# ----------------------------------------------------------------------------
# The required time is the tile driver's arrival plus the least slack over
# the top's loads of the net, edge by edge, since the wire keeps the edge
# and its delay cancels. It stands at the driver, so it errs early by the
# tile's short wire to the pin. The tile's own loads on the net are left
# out, so the figure is the top's alone, with its CRPR credit.
foreach instance $::env(BUDGET_INSTANCES) {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set bit [string range [get_full_name $pin] [string length $instance/] end]
    set driver ""
    set loads {}
    foreach candidate [leaf_pins $pin] {
      set inside [string match $instance/* [get_full_name $candidate]]
      set direction [get_property $candidate direction]
      if {$inside && $direction eq "output"} {
        set driver $candidate
      } elseif {!$inside && $direction eq "input"} {
        lappend loads $candidate
      }
    }
    if {$driver eq ""} {
      puts $figures [format "output_undriven %s %s" $instance $bit]
      continue
    }
    set arrivals [edge_values $driver arrival_max]
    set required ""
    foreach load $loads {
      dict for {edge slack} [edge_values $load slack_max] {
        if {![dict exists $arrivals $edge]} {
          continue
        }
        set time [expr {[dict get $arrivals $edge] + $slack}]
        if {$required eq "" || $time < $required} {
          set required $time
          set worst $load
        }
      }
    }
    if {$required eq ""} {
      puts $figures [format "output_untimed %s %s %s %d" $instance $bit [get_full_name $driver] [llength $loads]]
      continue
    }
    set ends [find_timing_paths -through $worst -path_delay max -group_path_count 1]
    set capture [expr {[llength $ends] ? [get_full_name [[lindex $ends 0] pin]] : "-"}]
    puts $figures [format "output %s %s %s %.3f %s" $instance $bit [get_full_name $driver] $required $capture]
  }
}

puts $figures "run_time [expr {[clock seconds] - $start}]"
puts $figures end
close $figures
