# ============================================================================
# stage_reports.tcl : engine timing, clocks and size after each stage
# ============================================================================

# ----------------------------------------------------------------------------
# Spine registers against the tiles' port registers
# ----------------------------------------------------------------------------
# A tile's port registers see the clock at its clk pin plus the tile's own
# insertion delay, the mean arrival at its port registers in the tile's run.
# Spine registers are the top's registers that drive a tile input or take a
# tile output.
proc tile_insertion {scene} {
  set file [open $::env(TILE_PORT_CLOCK)]
  set text [read $file]
  close $file
  if {![regexp -line "^\\s+$scene\\s+(\[-\\d.\]+)" $text -> mean]} {
    error "stage_reports: no $scene arrival in $::env(TILE_PORT_CLOCK)"
  }
  return $mean
}

proc spine_clock_pins {tile} {
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells $tile]] {
    set name [get_property $pin lib_pin_name]
    if {[regexp {^(clk|scan_)} $name]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set ends [concat \
    [get_fanin -to $inputs -startpoints_only] \
    [get_fanout -from $outputs -endpoints_only]]
  set clock_pins {}
  foreach pin $ends {
    set clock_pin [[$pin instance] find_pin CLK]
    if {$clock_pin ne "NULL" && $clock_pin ne ""} {
      dict set clock_pins [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $clock_pins]
}

proc report_tile_balance {path scenes} {
  set tiles [lsort [lmap cell [get_cells -filter "ref_name == fme_tile" *] {get_full_name $cell}]]
  set spine {}
  foreach tile $tiles {
    dict set spine $tile [spine_clock_pins $tile]
  }
  set file [open $path w]
  puts $file "Clock arrival, ps: tile clk pin, tile port registers (pin plus the tile's own"
  puts $file "insertion delay), mean and range of the spine registers of each tile"
  foreach scene $scenes {
    set insertion [tile_insertion $scene]
    puts $file "==== $scene (tile insertion $insertion)"
    puts $file [format "  %-8s %8s %8s %8s %8s %8s %8s %6s" tile "clk pin" "ports" "spine" "min" "max" "offset" "count"]
    foreach tile $tiles {
      set pin_time [clock_arrival [get_pins $tile/clk] $scene]
      set port_time [expr {$pin_time + $insertion}]
      set times {}
      foreach pin [dict get $spine $tile] {
        set time [clock_arrival $pin $scene]
        if {$time ne ""} {
          lappend times $time
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $file [format "  %-8s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %6d" $tile $pin_time $port_time \
        $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {$mean - $port_time}] [llength $times]]
    }
  }
  close $file
}

# ----------------------------------------------------------------------------
# Crossings between clk and aclk
# ----------------------------------------------------------------------------
# Worst setup and hold slack of the paths between the two clocks, each way,
# in every functional scene, and the worst path of each kind at SS and FF.
# Their uncertainty holds the skew that the chip may leave between the pins.
# The worst setup at SS and hold at SS and FF over both ways are returned.
proc crossing_paths {from to check scene} {
  return [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $check \
    -scenes $scene -group_path_count 10000 -endpoint_path_count 1]
}

proc report_crossings {path} {
  set file [open $path w]
  puts $file "Paths between clk and aclk: worst slack in ps, and endpoints in all and with negative slack"
  puts $file [format "  %-12s %-6s %10s %9s %10s %9s %9s" direction scene "setup WNS" negative "hold WNS" negative endpoints]
  set worst {}
  set figures {}
  foreach {from to} {clk aclk aclk clk} {
    foreach scene {SS TT FF} {
      set row [list "$from to $to" $scene]
      set ends {}
      foreach check {max min} {
        set paths [crossing_paths $from $to $check $scene]
        if {![llength $paths]} {
          error "stage_reports: no $check path from $from to $to at $scene"
        }
        set least ""
        set negative 0
        foreach timing_path $paths {
          set slack [get_property $timing_path slack]
          dict set ends [get_full_name [get_property $timing_path endpoint]] 1
          if {$slack < 0} {
            incr negative
          }
          if {$least eq "" || $slack < $least} {
            set least $slack
            dict set worst "$from $to $check $scene" \
              [list [get_property $timing_path startpoint] [get_property $timing_path endpoint]]
          }
        }
        lappend row $least $negative
        if {![dict exists $figures "$check $scene"] || $least < [dict get $figures "$check $scene"]} {
          dict set figures "$check $scene" $least
        }
      }
      puts $file [format "  %-12s %-6s %10.1f %9d %10.1f %9d %9d" {*}$row [dict size $ends]]
    }
  }
  foreach {from to} {clk aclk aclk clk} {
    foreach {check scene} {max SS min SS min FF} {
      lassign [dict get $worst "$from $to $check $scene"] start end
      with_output_to_variable text {
        report_checks -path_delay $check -scenes $scene -from $start -to $end -format full_clock_expanded -digits 1
      }
      puts $file "\n==== $from to $to, [expr {$check eq "max" ? "setup" : "hold"}] at $scene"
      puts $file $text
    }
  }
  close $file
  return [list [dict get $figures "max SS"] [dict get $figures "min SS"] [dict get $figures "min FF"]]
}

# ----------------------------------------------------------------------------
# Clock-pin slew at TT
# ----------------------------------------------------------------------------
# The sign-off holds every register's clock pin to 60 ps of slew at TT, a
# corner at which the flow repairs nothing. Writes the pins over the limit,
# worst first, and returns {worst pin count}.
proc report_clock_pin_slew {file limit} {
  set rows {}
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text {report_slews -scenes TT -digits 2 $pin}
    if {![regexp {\^ [-\d.]+:([-\d.]+) v [-\d.]+:([-\d.]+)} $text -> rise fall]} {
      error "report_clock_pin_slew: no slew read at [get_full_name $pin]"
    }
    lappend rows [list [expr {max($rise, $fall)}] [get_full_name $pin]]
  }
  if {[llength $rows] == 0} {
    error "report_clock_pin_slew: no register clock pins"
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  set over 0
  foreach row $rows {
    if {[lindex $row 0] > $limit} {
      incr over
    }
  }
  set out [open $file w]
  puts $out "Clock-pin slew at TT, limit $limit ps: [llength $rows] pins, $over over"
  foreach row [lrange $rows 0 [expr {max($over, 20) - 1}]] {
    puts $out [format "  %7.2f  %s" {*}$row]
  }
  close $out
  return [list {*}[lindex $rows 0] $over]
}

# ----------------------------------------------------------------------------
# Stage summary
# ----------------------------------------------------------------------------
# Paths, limits, clock arrival and a one-page summary of every scene. Setup
# counts at the slow corner and in functional mode, hold everywhere.
proc report_stage_results {stage output start} {
  global design
  report_cell_counts $stage $output/$design.cells.rpt
  report_checks -path_delay max -scenes SS -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $output/$design.setup.rpt
  report_checks -path_delay max -scenes SS -group_path_count 200 -endpoint_path_count 1 -format end \
    > $output/$design.endpoints.rpt
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -digits 1 > $output/$design.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $output/$design.electrical.rpt

  # Skew and latency one corner at a time; over all corners together the
  # report would set the fast corner's earliest arrival against the slow
  # corner's latest.
  set skew [open $output/$design.skew.rpt w]
  foreach scene {SS TT FF} {
    puts $skew "==== $scene"
    with_output_to_variable text {report_clock_skew -setup -scenes $scene}
    puts $skew $text
    with_output_to_variable text {report_clock_latency -scenes $scene}
    puts $skew $text
  }
  close $skew
  report_port_clock $output/$design.ports.rpt {SS TT FF}
  report_tile_balance $output/$design.tiles.rpt {SS TT FF}
  set crossings [report_crossings $output/$design.crossings.rpt]
  global clock_slew_limit
  set clock_slew [report_clock_pin_slew $output/$design.clock_slew.rpt $clock_slew_limit]

  set report [open $output/$design.$stage.rpt w]
  puts $report "Timing of $design after $stage, propagated clocks"
  puts $report [format "  %-10s %10s %10s %10s %10s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach scene {SS TT FF shift_SS shift_FF} {
    puts $report [format "  %-10s %10.1f %10.1f %10.1f %10.1f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  set block [ord::get_db_block]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }
  puts $report [format "  %-24s %.1f ps" "crossings setup SS" [lindex $crossings 0]]
  puts $report [format "  %-24s %.1f / %.1f ps" "crossings hold SS / FF" {*}[lrange $crossings 1 2]]
  puts $report [format "  %-24s %.1f ps, %d pins over %s ps" "clock-pin slew TT" \
    [lindex $clock_slew 0] [lindex $clock_slew 2] $clock_slew_limit]
  puts $report [format "  %-24s %.1f um2" "standard cell area" $cell_area]
  puts $report [format "  %-24s %.1f%%" "utilization" [expr {100 * $cell_area / $row_area}]]
  puts $report [format "  %-24s %d" "instances" [llength [$block getInsts]]]
  puts $report [format "  %-24s %d s" "run time" [expr {[clock seconds] - $start}]]
  close $report
}
