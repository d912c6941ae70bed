# ============================================================================
# final.tcl : tile fill, final database, netlist and parasitics
# ============================================================================

source flow/common/kit.tcl
source flow/common/reports.tcl
source flow/common/port_clock.tcl
source flow/tile/stage_reports.tcl
source flow/tile/settings.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
set start [clock seconds]

read_db $build/eco/$design.odb
source flow/tile/scenes.tcl
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers close every gap in the rows. They carry no metal but the
# rails, so the routed wires stay as they are.
filler_placement $final_fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set output $build/final
write_db $output/$design.odb
write_def $output/$design.def

# The hand-off netlist holds the logic, without fillers and taps
write_verilog -remove_cells [concat $final_fill_cells $kit_tap_cell] $output/$design.v

extract_parasitics -for_timing -ext_model_file $route_rcx_rules
write_spef $output/$design.spef
report_stage_results final $output $start
