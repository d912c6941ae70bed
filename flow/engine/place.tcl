# ============================================================================
# place.tcl : timing-driven placement of the engine at SS
# ============================================================================

source flow/common/kit.tcl
source $::env(LAYOUT_HOOKS)
source flow/common/reports.tcl
source flow/engine/settings.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
set start [clock seconds]

read_db $build/floorplan/$design.odb
source flow/common/libraries.tcl
read_liberty $kit_lib_dir/$engine_sram_master.lib
read_liberty $::env(TILE_LIB)
read_sdc $::env(ENGINE_SDC)

set_routing_layers -signal $engine_min_layer-$engine_max_layer \
  -clock $engine_min_clock_layer-$engine_max_layer

# Clock nets are estimated on M5, where the tree will run, in place of the
# kit's clock wire figure, which is for thin low layers.
set_wire_rc -clock -layer $engine_place_clock_layer
layout_repair_settings

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $engine_place_density

# Scan chains follow the placed flops
source flow/engine/scan_stitch.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------------------
# scan_en is held at 0 by the functional constraints, and both commands pass
# over a constant port. The hold is lifted while they run, so that scan_en
# gets its port buffer and a buffer tree to its 21,000 scan flops.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup

# Sizing for setup can leave a small driver on a long net, so the electrical
# limits are repaired once more
repair_design
detailed_placement
check_placement

# Cells added by repair join the supply nets by the grid's connection rules
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set output $build/place
file mkdir $output
write_db  $output/$design.odb
write_def $output/$design.def

report_cell_counts placement $output/$design.cells.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $output/$design.setup.rpt
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end \
  > $output/$design.endpoints.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $output/$design.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $output/$design.electrical.rpt

# Cell area of the standard cells against the area of the rows
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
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
puts $report [format "  %-24s %.1f um2" "standard cell area" $cell_area]
puts $report [format "  %-24s %.1f um2" "row area" $row_area]
puts $report [format "  %-24s %.1f%%" "utilization" [expr {100 * $cell_area / $row_area}]]
puts $report [format "  %-24s %.1f ps" "setup WNS" [worst_slack -max]]
puts $report [format "  %-24s %.1f ps" "setup TNS" [total_negative_slack -max]]
puts $report [format "  %-24s %.1f ps" "hold WNS" [worst_slack -min]]
puts $report [format "  %-24s %.1f ps" "hold TNS" [total_negative_slack -min]]
puts $report [format "  %-24s %d s" "run time" [expr {[clock seconds] - $start}]]
close $report
