# ============================================================================
# cts.tcl : engine clock tree and timing repair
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

read_db $build/place/$design.odb
source flow/engine/scenes.tcl
read_modes
set_wire_rc -clock -layer $engine_place_clock_layer

# The tree stage's hold repair is meant to be the only one that pads real
# misses, so its estimates foretell the routed extraction
layout_estimate_rules $route_rcx_rules
layout_repair_settings $repair_area_weight

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tile gates take a stronger cell than synthesis chose, since each drives
# the long wire to its tile alone and sets when the far tiles' scan outputs
# leave for the east edge.
foreach tile [get_cells -filter "ref_name == $engine_tile_master" *] {
  set tile_clock [get_nets -of_objects [get_pins [get_full_name $tile]/clk]]
  set gate [get_cells -of_objects [get_pins -of_objects $tile_clock -filter "direction == output"]]
  replace_cell [get_full_name $gate] $cts_tile_gate_cell
}

# Each feeder copies its shadow register into its active register bit for
# bit, behind two clock gates. Built as one tree below each gate, the two
# branches part at the gates and differ by up to 28 ps at FF, and the derate
# on some 100 ps of unshared branch then asks for hold delay on every bit
# (runs/09). Each gate is split into clones, one pair for each group of
# nearby bits, and after the tree each active clone hangs on its shadow
# clone's leaf, so that a bit's two registers part only at their pair.
source flow/engine/feeder_gates.tcl
set feeder_clones {}
foreach shadow_gate [get_cells -hierarchical g_feeder*.u_feeder.u_shadow_gate.u_icg] {
  set feeder [string range [get_full_name $shadow_gate] 0 end-[string length .u_shadow_gate.u_icg]]
  lappend feeder_clones {*}[feeder_gates::split $feeder $cts_feeder_group \
    [ord::microns_to_dbu $cts_feeder_reach] [ord::microns_to_dbu $cts_feeder_gap]]
}
puts "Feeder clock gate pairs: [llength $feeder_clones]"
global_connect
detailed_placement
check_placement

# The tiles enter by the mean arrival at their port registers, which the
# views read here carry as their clock tree paths, so the spine registers are
# balanced against the port registers behind the tile gates at the root.
clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size \
  -max_skew $cts_max_skew \
  -apply_ndr $cts_ndr
set_propagated_clock [all_clocks]

# The output gate stays where the builder put it: its registers drive a
# tile, and its branch is balanced against the tile's port registers.
puts "Feeder active clones moved to their shadow clone's leaf: [feeder_gates::pair_leaves $feeder_clones]"

# The generator's z products run from its term registers into its result
# registers, behind two gates. The result gate hangs on the term gate's
# leaf, so that those paths keep the credit for their common clock path
# (33 ps at SS on the worst of them).
set block [ord::get_db_block]
set term_leaf [[[$block findInst u_generator.u_term_gate.u_icg] findITerm CLK] getNet]
set result_clock [[$block findInst u_generator.u_result_gate.u_icg] findITerm CLK]
if {[$result_clock getNet] ne $term_leaf} {
  $result_clock disconnect
  $result_clock connect $term_leaf
  puts "Generator result gate moved to the term gate's leaf"
}

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

set feeder_planned [feeder_gates::arrivals $feeder_clones SS]
puts "Feeder clone buffers taken out: [feeder_gates::even_pairs $feeder_clones $cts_feeder_gate_cell]"
estimate_parasitics -placement
set feeder_built [feeder_gates::arrivals $feeder_clones SS]
puts "Feeder clone pairs given a buffer above: [feeder_gates::restore $feeder_clones $feeder_planned $feeder_built $cts_delay_buffer $cts_feeder_least_loss]"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# aclk against clk
# ----------------------------------------------------------------------------
# The builder times each clock's tree alone, and the aclk tree, which has few
# registers, comes out far earlier than the clk tree. The paths between the
# two are timed as synchronous, so buffers go in at the root of the aclk tree
# until its registers' mean arrival at SS meets that of the clk registers.
proc mean_arrival {pins clock scene step} {
  set times {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 [lindex $pins $index]]
    if {[regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
      lappend times [expr {($early + $late) / 2.0}]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set aclk_root [get_nets -of_objects [get_ports aclk]]
set clk_mean  [mean_arrival [get_pins [all_registers -clock [get_clocks clk] -clock_pins]] clk SS 10]
for {set stage 0} {$stage < 16} {incr stage} {
  set aclk_mean [mean_arrival [get_pins [all_registers -clock [get_clocks aclk] -clock_pins]] aclk SS 1]
  puts [format "aclk tree: mean %.1f ps against clk %.1f ps" $aclk_mean $clk_mean]
  if {$aclk_mean > $clk_mean - 12.0} {
    break
  }
  set root_load [lindex [get_pins -of_objects $aclk_root -filter "direction == input"] 0]
  set location [lmap value [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $root_load]]] getLocation] {ord::dbu_to_microns $value}]
  insert_buffer -buffer_cell $cts_delay_buffer -net $aclk_root -location $location \
    -buffer_name aclk_delay -net_name aclk_delay
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Scan chains in clock-tree order
# ----------------------------------------------------------------------------
# The top's own chains (scan ports 16 to 31) keep their flops, their clock
# and the flop beside their east-edge ports at the end, and their links now
# join flops of one clock leaf where they can, so that hold repair has few
# scan links left to pad. The tiles' chains pass through the tiles.
source flow/common/scan_reorder.tcl
for {set chain 16} {$chain < 32} {incr chain} {
  scan_reorder_chain "scan_in\[$chain\]" "scan_out\[$chain\]" 1
}
scan_reorder_sweep
estimate_parasitics -placement

file mkdir $build/cts
report_clock_skew > $build/cts/$design.tree_skew.rpt
report_tile_balance $build/cts/$design.tree_tiles.rpt {SS TT FF}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
layout_repair_design
repair_timing -setup -setup_margin $cts_setup_margin

unset_dont_use $repair_hold_cells
layout_repair_hold $cts_hold_margin
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set output $build/cts
write_db $output/$design.odb
write_def $output/$design.def

report_stage_results cts $output $start
