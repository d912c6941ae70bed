# ============================================================================
# cts.tcl : tile clock tree and timing repair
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

read_db $build/place/$design.odb
source flow/tile/scenes.tcl
read_modes
set_wire_rc -clock -layer $place_clock_layer

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The skew bound keeps the port registers close to the mean arrival, which
# the port budgets and the top's own tree both count from.
clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size \
  -max_skew $cts_max_skew \
  -apply_ndr $cts_ndr
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan chains in clock-tree order
# ----------------------------------------------------------------------------
# Each chain keeps its flops and its last flop beside the scan_out buffer,
# and its links now join flops of one clock leaf where they can, so that
# hold repair has few scan links left to pad.
source flow/common/scan_reorder.tcl
foreach chain {0 1} {
  scan_reorder_chain "scan_in\[$chain\]" "scan_out\[$chain\]" 1
}
scan_reorder_sweep
estimate_parasitics -placement

report_clock_skew > $build/cts/$design.tree_skew.rpt
report_port_clock $build/cts/$design.tree_ports.rpt {SS TT FF}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
layout_repair_design
repair_timing -setup -setup_margin $cts_setup_margin

# Every port input needs some 30 to 45 ps of hold delay, since its minimum
# delay counts from the mean arrival, early, against its own register, late.
# The kit's hold cells give that delay in less area than buffers.
unset_dont_use $repair_hold_cells
layout_repair_hold $cts_hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set output $build/cts
write_db $output/$design.odb
write_def $output/$design.def

report_stage_results cts $output $start
