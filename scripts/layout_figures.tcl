# ============================================================================
# layout_figures.tcl : SLVT share, utilization and port clocks
# ============================================================================

source flow/common/kit.tcl
source flow/common/port_clock.tcl
set level  $::env(FIGURES_LEVEL)
set corner $::env(FIGURES_CORNER)
set output $::env(FIGURES_DIR)
source flow/$level/settings.tcl
if {$level eq "engine"} {
  source flow/engine/stage_reports.tcl
}
set_thread_count $::env(THREADS)
set start [clock seconds]
file mkdir $output

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# The tile's port budgets hold 20 ps for the skew between a spine register
# and the tile port register at the other end (specification 10.2).
set limit_slvt_share  0.32
set limit_port_skew   20.0

# A miss that signoff/pending lists under its key is reported as open
set listed {}
set pending [open signoff/pending]
foreach line [split [read $pending] \n] {
  if {[string trim $line] ne "" && ![string match "#*" [string trim $line]]} {
    lappend listed [lindex [split [string trim $line]] 0]
  }
}
close $pending

set passed 0
set failed 0
proc verdict {ok name detail {key {}}} {
  global passed failed level listed
  if {$ok} {
    puts "PASS $level $name: $detail"
    incr passed
  } elseif {$key ne "" && $key in $listed} {
    puts "OPEN $level $name: $detail (listed as $key)"
  } else {
    puts "FAIL $level $name: $detail"
    incr failed
  }
}

proc figure {name detail} {
  global level
  puts "INFO $level $name: $detail"
}

proc finish {} {
  global passed failed start
  figure "run time" "[expr {[clock seconds] - $start}] s"
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# Early and late arrival of the rising edge of a clock at a pin
proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Mean arrival, half way between early and late, as the port budgets count
proc mean_arrival {pin clock} {
  set times [arrival $pin $clock]
  if {[llength $times] == 0} {
    return ""
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Design and corner
# ----------------------------------------------------------------------------
set database $::env(FIGURES_DB)
if {[file extension $database] eq ".def"} {
  read_lef $kit_tech_lef
  foreach lef $kit_cell_lefs {
    read_lef $lef
  }
  set status [catch {read_def $database} message]
} else {
  set status [catch {read_db $database} message]
}
if {$status} {
  verdict 0 database "$database cannot be read: $message"
  finish
}
figure inputs "$database, $::env(FIGURES_SPEF), constraints/$design.func.sdc, corner $corner"

# One corner a session, so every figure below is of that corner alone
foreach lib [kit_libs $corner] {
  read_liberty $lib
}
read_liberty [kit_driver_lib $corner]
if {$level eq "engine"} {
  read_liberty $kit_lib_dir/$engine_sram_master.lib
  read_liberty $::env(TILE_VIEWS)/$engine_tile_master.$corner.lib
}
source $kit_rc

set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(FIGURES_SPEF)

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Fillers, taps and decaps are physical only and leave the hand-off netlist,
# so the SLVT share is judged over the netlist's cells, which is the higher
# of the two shares.
set block [ord::get_db_block]
set netlist_cells 0
set netlist_slvt  0
set physical_cells 0
set physical_slvt  0
set cell_area     0.0
set physical_area 0.0
set fill_area     0.0
set macro_area    0.0
set macros        0
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
    dict set macro_masters [$master getName] 1
    continue
  }
  set slvt [string match *_SL [$master getName]]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    set fill_area [expr {$fill_area + $area}]
  }
  if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} $type] || [string match DECAP* [$master getName]]} {
    incr physical_cells
    incr physical_slvt $slvt
    set physical_area [expr {$physical_area + $area}]
  } else {
    incr netlist_cells
    incr netlist_slvt $slvt
    set cell_area [expr {$cell_area + $area}]
  }
}

if {$netlist_cells == 0} {
  verdict 0 "SLVT share" "no standard cells in $database"
} else {
  set share [expr {double($netlist_slvt) / $netlist_cells}]
  set all_cells [expr {$netlist_cells + $physical_cells}]
  set all_share [expr {double($netlist_slvt + $physical_slvt) / $all_cells}]
  verdict [expr {$share <= $limit_slvt_share}] "SLVT share" [format \
    "%.1f%% (%d of %d netlist cells), at most %.0f%%; with fill and taps %.1f%% (%d of %d)" \
    [expr {100 * $share}] $netlist_slvt $netlist_cells [expr {100 * $limit_slvt_share}] \
    [expr {100 * $all_share}] [expr {$netlist_slvt + $physical_slvt}] $all_cells] plan:${level}_slvt_share
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Cells and macros over the core. The tile's outline is sized for 68% at
# placement, which the floorplan check holds. Clock tree and repair add to
# it afterwards, and no limit binds the final database.
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$core_area <= 0} {
  verdict 0 utilization "no core area in $database"
} else {
  set used [expr {$cell_area + $macro_area}]
  set taps [expr {$physical_area - $fill_area}]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }
  if {[info exists floorplan_utilization]} {
    set target [format "floorplan target %.0f%% at placement" [expr {100 * $floorplan_utilization}]]
  } else {
    set target "no floorplan target"
  }
  figure utilization [format \
    "%.1f%% of %.0f um2 of core (cells %.0f um2, %d macros %.0f um2), %.1f%% with taps, %.1f%% with fill; cells and taps %.1f%% of rows; %s" \
    [expr {100 * $used / $core_area}] $core_area $cell_area $macros $macro_area \
    [expr {100 * ($used + $taps) / $core_area}] [expr {100 * ($used + $physical_area) / $core_area}] \
    [expr {100 * ($cell_area + $taps) / max($row_area, 1.0)}] $target]
}

# ----------------------------------------------------------------------------
# Clock skew of each clock
# ----------------------------------------------------------------------------
# The spread is taken over the level's own registers, the timer's setup skew
# over its paths, with the tiles' insertion delay from their views.
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  set early {}
  set late {}
  set means {}
  foreach pin [get_pins -quiet [all_registers -clock [get_clocks $clock] -clock_pins]] {
    if {[dict exists $macro_masters [get_property [$pin instance] ref_name]]} {
      continue
    }
    set times [arrival $pin $clock]
    if {[llength $times] == 2} {
      lappend early [lindex $times 0]
      lappend late  [lindex $times 1]
      lappend means [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
    }
  }
  with_output_to_variable text [list report_clock_skew -setup -clocks $clock -include_internal_latency -digits 1]
  if {[llength $early] == 0 || ![regexp {([-\d.]+) setup skew} $text -> setup_skew]} {
    verdict 0 "clock skew $clock" "no register arrival or setup skew found"
    continue
  }
  figure "clock skew $clock" [format \
    "%d registers, latency %.1f to %.1f ps early to late, mean arrival spread %.1f ps; setup skew %.1f ps with uncertainty" \
    [llength $early] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
    [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}] $setup_skew]
}

# ----------------------------------------------------------------------------
# Tile port registers
# ----------------------------------------------------------------------------
# The top balances its spine registers against the mean arrival at these
# registers, so a port register off that mean by more than the allowance
# breaks the rule alone. The mean goes to a file for the top's session of
# the same corner.
if {$level eq "tile"} {
  set times {}
  foreach pin [port_registers] {
    set time [mean_arrival $pin clk]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    verdict 0 "port registers" "no clock arrival at a port register"
    finish
  }
  set insertion [mean $times]
  set early_off [expr {[tcl::mathfunc::min {*}$times] - $insertion}]
  set late_off  [expr {[tcl::mathfunc::max {*}$times] - $insertion}]
  verdict [expr {max(-$early_off, $late_off) <= $limit_port_skew}] "port registers" [format \
    "%d registers, insertion %.1f ps, %+.1f to %+.1f ps about it, at most %.0f ps" \
    [llength $times] $insertion $early_off $late_off $limit_port_skew] plan:tile_port_skew

  set file [open $output/$design.$corner.insertion w]
  puts $file [format "%.3f" $insertion]
  close $file
  finish
}

# ----------------------------------------------------------------------------
# Spine registers against each tile's port registers
# ----------------------------------------------------------------------------
# A tile's port registers see the clock at its clk pin plus the tile's own
# insertion delay from the tile's session. The spine registers drive a tile
# input or take a tile output.
set insertion_file $::env(FIGURES_TILE_INSERTION)
if {![file readable $insertion_file]} {
  verdict 0 "spine registers" "no tile insertion delay in $insertion_file"
  finish
}
set file [open $insertion_file]
set insertion [string trim [read $file]]
close $file
if {![string is double -strict $insertion]} {
  verdict 0 "spine registers" "unreadable tile insertion delay in $insertion_file"
  finish
}

set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $engine_tile_master" *] {get_full_name $cell}]]
if {[llength $tiles] != 8} {
  verdict 0 "spine registers" "[llength $tiles] instances of $engine_tile_master, expected 8"
}
foreach tile $tiles {
  set pin_time [mean_arrival [get_pins $tile/clk] clk]
  set times {}
  foreach pin [spine_clock_pins $tile] {
    set time [mean_arrival $pin clk]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {$pin_time eq "" || [llength $times] == 0} {
    verdict 0 "spine registers $tile" "no clock arrival at the tile's clk pin or its spine registers"
    continue
  }
  set port_time [expr {$pin_time + $insertion}]
  set offset [expr {[mean $times] - $port_time}]
  verdict [expr {abs($offset) <= $limit_port_skew}] "spine registers $tile" [format \
    "%+.1f ps from the port registers at %.1f ps (clk pin %.1f + %.1f), at most %.0f ps; %d registers %+.1f to %+.1f ps" \
    $offset $port_time $pin_time $insertion $limit_port_skew [llength $times] \
    [expr {[tcl::mathfunc::min {*}$times] - $port_time}] [expr {[tcl::mathfunc::max {*}$times] - $port_time}]] \
    engine_spine_skew
}
finish
