# ============================================================================
# route.tcl : engine global and detailed routing
# ============================================================================

source flow/common/kit.tcl
source $::env(LAYOUT_HOOKS)
source flow/common/reports.tcl
source flow/common/port_clock.tcl
source flow/engine/settings.tcl
source flow/engine/stage_reports.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
set start [clock seconds]

read_db $build/cts/$design.odb
source flow/engine/scenes.tcl
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
unset_dont_use $repair_hold_cells
layout_repair_settings $repair_area_weight

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# Signals on M2 to M7, clocks on M4 to M7; M8 and M9 hold the supply mesh
set_routing_layers -signal $engine_min_layer-$engine_max_layer \
  -clock $engine_min_clock_layer-$engine_max_layer
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $build/route/$design.congestion.rpt
estimate_parasitics -global_routing
file mkdir $build/route/global_first
report_stage_results global_route_first $build/route/global_first $start

# Repair on the global routes, then route the changed nets again
global_route -start_incremental
layout_repair_design
repair_timing -setup -setup_margin $route_setup_margin
layout_repair_hold $route_hold_margin
detailed_placement
check_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
file mkdir $build/route/global
report_stage_results global_route $build/route/global $start

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
set route_args [list \
  -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer \
  -droute_end_iter 64 \
  -output_drc $build/route/$design.drc.rpt \
  -verbose 1]
set_thread_count $::env(ROUTE_THREADS)
detailed_route {*}$route_args

# ----------------------------------------------------------------------------
# Results on extracted wires
# ----------------------------------------------------------------------------
set_thread_count $::env(THREADS)
set output $build/route
write_db $output/$design.odb
write_def $output/$design.def

extract_parasitics -for_timing -ext_model_file $route_rcx_rules
report_stage_results route $output $start
