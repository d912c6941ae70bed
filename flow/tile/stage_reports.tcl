# ============================================================================
# stage_reports.tcl : tile timing and size after each stage
# ============================================================================

# Paths, limits, clock arrival and a one-page summary of every scene. Setup
# counts at the slow corner and in functional mode, hold everywhere.
proc report_stage_results {stage output start} {
  global design
  report_cell_counts $stage $output/$design.cells.rpt
  report_checks -path_delay max -scenes SS -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $output/$design.setup.rpt
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -digits 1 > $output/$design.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $output/$design.electrical.rpt
  # Skew and latency one corner at a time; over all corners together the
  # report would set the fast corner's earliest arrival against the slow
  # corner's latest. The clock gates' enable checks count as skew here.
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
    if {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }
  puts $report [format "  %-24s %.1f um2" "cell area" $cell_area]
  puts $report [format "  %-24s %.1f%%" "utilization" [expr {100 * $cell_area / $row_area}]]
  puts $report [format "  %-24s %d" "instances" [llength [$block getInsts]]]
  puts $report [format "  %-24s %d s" "run time" [expr {[clock seconds] - $start}]]
  close $report
}
