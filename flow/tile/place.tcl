# ============================================================================
# place.tcl : timing-driven placement of the tile at SS
# ============================================================================

source flow/common/kit.tcl
source $::env(LAYOUT_HOOKS)
source flow/common/reports.tcl
source flow/tile/settings.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
set start [clock seconds]

read_db $build/floorplan/$design.odb
source flow/common/libraries.tcl
read_sdc constraints/$design.func.sdc

# Clock nets are estimated on M5, where the tree will run, in place of the
# kit's clock wire figure, which is for thin low layers.
set_wire_rc -clock -layer $place_clock_layer

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

# Scan chains follow the placed flops
source flow/common/scan_stitch.tcl

# An input that meets logic, such as the reset gating of the broadcast
# control, gets a buffer at the port, so the top drives one known pin load.
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {clk scan_en}} {
    continue
  }
  set logic 0
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
    if {![regexp {^(SDF|DFF|BUF|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      set logic 1
    }
  }
  if {$logic} {
    regsub -all {[^A-Za-z0-9]+} $name _ label
    insert_buffer -buffer_cell $place_port_buffer -net [get_nets -of_objects $port] \
      -buffer_name port_buffer_$label -net_name port_net_$label
  }
}
estimate_parasitics -placement

# scan_en is held by case analysis in this mode, yet it needs its buffer tree
layout_repair_design
detailed_placement
check_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set output $build/place
file mkdir $output
write_db $output/$design.odb
write_def $output/$design.def

report_cell_counts placement $output/$design.cells.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $output/$design.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $output/$design.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $output/$design.electrical.rpt

# Cell area against the area of the rows
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}

set die  [ord::get_die_area]
set core [ord::get_core_area]
set report [open $output/$design.place.rpt w]
puts $report "Placement of $design at SS, ideal clocks"
puts $report [format "  %-24s %.2f x %.2f um" "die"  [expr {[lindex $die 2] - [lindex $die 0]}] [expr {[lindex $die 3] - [lindex $die 1]}]]
puts $report [format "  %-24s %.2f x %.2f um" "core" [expr {[lindex $core 2] - [lindex $core 0]}] [expr {[lindex $core 3] - [lindex $core 1]}]]
puts $report [format "  %-24s %.1f um2" "cell area" $cell_area]
puts $report [format "  %-24s %.1f%%" "utilization" [expr {100 * $cell_area / $row_area}]]
puts $report [format "  %-24s %.1f ps" "setup WNS" [worst_slack -max]]
puts $report [format "  %-24s %.1f ps" "setup TNS" [total_negative_slack -max]]
puts $report [format "  %-24s %.1f ps" "hold WNS" [worst_slack -min]]
puts $report [format "  %-24s %d s" "run time" [expr {[clock seconds] - $start}]]
close $report
