# ============================================================================
# route.tcl : tile global and detailed routing with repair
# ============================================================================

source flow/common/kit.tcl
source $::env(LAYOUT_HOOKS)
source flow/common/reports.tcl
source flow/common/port_clock.tcl
source flow/tile/stage_reports.tcl
source flow/tile/settings.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
set start [clock seconds]

read_db $build/cts/$design.odb
source flow/tile/scenes.tcl
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
unset_dont_use $repair_hold_cells

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# M1 holds the cells' pins and rails, M6 is the top layer of the tile
set_routing_layers -signal $floorplan_signal_layers -clock $floorplan_clock_layers
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $build/route/$design.congestion.rpt
estimate_parasitics -global_routing

# Repair on the global routes, then route the changed nets again
global_route -start_incremental
layout_repair_design
repair_timing -setup -setup_margin $route_setup_margin
layout_repair_hold $route_hold_margin
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_results global_route $build/route $start

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
detailed_route \
  -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer \
  -droute_end_iter 64 \
  -output_drc $build/route/$design.drc.rpt \
  -verbose 1

# ----------------------------------------------------------------------------
# Results on extracted wires
# ----------------------------------------------------------------------------
set output $build/route
write_db $output/$design.odb
write_def $output/$design.def

extract_parasitics -for_timing -ext_model_file $route_rcx_rules
report_stage_results route $output $start
