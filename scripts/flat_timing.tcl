# ============================================================================
# flat_timing.tcl : timing across both levels from final netlists
# ============================================================================

source flow/common/kit.tcl
source flow/engine/settings.tcl
set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
set output $::env(FLAT_OUTPUT)
set_thread_count $::env(THREADS)
set start [clock seconds]
file mkdir $output

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Each tile instance takes the tile's SPEF unless FLAT_INSTANCE_SPEFS names
# another file for it, as pairs of instance and file.
set tile_spefs {}
foreach instance $::env(FLAT_INSTANCES) {
  dict set tile_spefs $instance $::env(TILE_SPEF)
}
if {[info exists ::env(FLAT_INSTANCE_SPEFS)]} {
  foreach {instance spef} $::env(FLAT_INSTANCE_SPEFS) {
    dict set tile_spefs $instance $spef
  }
}

set sram_lib $kit_lib_dir/$engine_sram_master.lib
set sram_lef $kit_lef_dir/$engine_sram_master.lef
set inputs [concat $::env(ENGINE_NETLIST) $::env(ENGINE_SPEF) $::env(TILE_NETLIST) \
  [dict values $tile_spefs] $::env(FLAT_SDC) $sram_lib $sram_lef]
foreach path $inputs {
  if {![file isfile $path]} {
    puts "FAIL input: $path is missing"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Views of one corner
# ----------------------------------------------------------------------------
# One corner a session, since with several loaded a divided clock takes the
# slow corner's latency up to its divider at the fast one too. The SRAM has
# one typical view, read at every corner.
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

# ----------------------------------------------------------------------------
# Both netlists
# ----------------------------------------------------------------------------
# No view of the tile is read, so its final netlist fills every tile
# instance of the top. The hierarchy stays, as read_spef -path needs it.
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(ENGINE_NETLIST)
link_design -hier $design
source $kit_rc

set ::clock_tree_built 1
read_sdc -mode $mode $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef $::env(ENGINE_SPEF)
dict for {instance spef} $tile_spefs {
  read_spef -path $instance $spef
}

# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------
set figures [open $output/figures.txt w]
puts $figures "corner $corner"
puts $figures "mode $mode"
puts $figures "leaf_instances [sta::network_leaf_instance_count]"
foreach {side check} {max setup min hold} {
  puts $figures [format "%s_wns %.2f" $check [worst_slack -$side -scene $corner]]
  puts $figures [format "%s_tns %.2f" $check [total_negative_slack -$side -scene $corner]]
}

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $output/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $output/hold.rpt

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# The check prints nothing where every endpoint is constrained
check_setup -verbose -unconstrained_endpoints > $output/unconstrained.rpt

# ----------------------------------------------------------------------------
# Parasitic annotation
# ----------------------------------------------------------------------------
# A driver without loads has no wire to extract, so such drivers are listed
# apart from those whose loads lack parasitics. Loads are found over the flat
# design, since a net of one level holds only the pins of that level.
proc wire_loads {driver} {
  set loads 0
  foreach object [get_fanout -from $driver -flat -pin_levels 1 -trace_arcs all] {
    set name [get_full_name $object]
    if {[string first / $name] < 0} {
      if {[get_property [get_ports $name] direction] eq "output"} {
        incr loads
      }
    } elseif {[get_property $object direction] eq "input"} {
      incr loads
    }
  }
  return $loads
}

report_parasitic_annotation -report_unannotated > $output/annotation.rpt
set annotation [open $output/annotation.rpt]
set unannotated [open $output/unannotated.txt w]
set kind ""
foreach line [split [read $annotation] \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
    set kind [expr {$partial eq "" ? "none" : "partial"}]
    puts $unannotated "count $kind $count"
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports $name]
    }
    puts $unannotated "driver $kind $name [wire_loads $driver]"
  } elseif {[string trim $line] ne ""} {
    puts $unannotated "unread $line"
  }
}
close $annotation
close $unannotated

# ----------------------------------------------------------------------------
# Tile ports
# ----------------------------------------------------------------------------
# Slack on a port pin is the worst of the paths through it
set pins [open $output/pins.txt w]
foreach instance $::env(FLAT_INSTANCES) {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} {
    puts $pins "missing $instance"
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    set name [string range [get_full_name $pin] [string length $instance/] end]
    puts $pins [format "pin %s %s %s %s %s" $instance $name [get_property $pin direction] \
      [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}
close $pins

# ----------------------------------------------------------------------------
# Register endpoints by tile
# ----------------------------------------------------------------------------
# Worst slack at the registers inside each tile instance, to set beside the
# tile's own run, and at the top's own registers
set worst {}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  set region [lindex [split $name /] 0]
  if {$region ni $::env(FLAT_INSTANCES)} {
    set region top
  }
  foreach side {max min} {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && (![dict exists $worst $region $side] || $slack < [dict get $worst $region $side])} {
      dict set worst $region $side $slack
    }
  }
}
dict for {region sides} $worst {
  puts $figures [format "registers %s %s %s" $region \
    [expr {[dict exists $sides max] ? [dict get $sides max] : "INF"}] \
    [expr {[dict exists $sides min] ? [dict get $sides min] : "INF"}]]
}

puts $figures "run_time [expr {[clock seconds] - $start}]"
puts $figures end
close $figures
