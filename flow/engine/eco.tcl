# ============================================================================
# eco.tcl : engine repair and edits on the routed database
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

read_db $build/route/$design.odb
source flow/engine/scenes.tcl
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
unset_dont_use $repair_hold_cells
layout_repair_settings $repair_area_weight

set output $build/eco
file mkdir $output
set route_args [list \
  -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer \
  -droute_end_iter 64 \
  -output_drc $output/$design.drc.rpt \
  -verbose 1]

# ----------------------------------------------------------------------------
# Scripted edits
# ----------------------------------------------------------------------------
# Each file in eco/engine is sourced in name order. The nets that the edits
# touch are routed again, global routes first.
set edits [lsort [glob -nocomplain eco/engine/*.tcl]]
puts "ECO edits: [llength $edits]"
if {[llength $edits] > 0} {
  global_route -start_incremental
  foreach edit $edits {
    puts "ECO edit: $edit"
    source $edit
  }
  detailed_placement
  check_placement
  global_connect
  global_route -end_incremental
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route {*}$route_args
  set_thread_count $::env(THREADS)
}

# ----------------------------------------------------------------------------
# Scan enable at the feeder gate clones
# ----------------------------------------------------------------------------
# The tree stage splits the feeders' gates into clones after placement has
# built the scan_en tree, and repair passes over the port that the
# functional constraints hold at 0, so a clone's test enable can end with a
# slow edge (375 ps against 320 at sign-off in the build of a655e49). The
# tree's nets are repaired alone, with the hold lifted, on the routes' own
# wires and with a margin for the rest of the gap to extraction. Repair of
# every net with that margin cost the generator 70 ps.
set scan_enable_nets {}
set queue [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend scan_enable_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend queue [$pin getNet]
        }
      }
    }
  }
}
puts "scan_en tree: [llength $scan_enable_nets] nets"

global_route -start_incremental
estimate_parasitics -global_routing
set_dont_touch [get_nets *]
unset_dont_touch [get_nets $scan_enable_nets]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 25 -cap_margin 25
set_case_analysis 0 [get_ports scan_en]
unset_dont_touch [get_nets *]
detailed_placement
check_placement
global_connect
global_route -end_incremental
set_thread_count $::env(ROUTE_THREADS)
detailed_route {*}$route_args
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# The global routes leave the deepest generator logic and the long scan
# outputs of the far tiles some tens of ps short once extracted. Rounds of
# repair on the extracted wires follow, each routed again.
extract_parasitics -for_timing -ext_model_file $route_rcx_rules
set_thread_count $::env(ROUTE_THREADS)
# Exact extraction, since the selective one read a generator path 9.5 ps
# better than the final stage did (-0.9 ps at SS in the build of f1cd2f0)
layout_repair_routed $route_rcx_rules $route_setup_margin $route_hold_margin $route_args 1
set_thread_count $::env(THREADS)

# With nothing routed again the wires are those of the route stage, and so
# is the router's report
if {![file exists $output/$design.drc.rpt]} {
  file copy -force $build/route/$design.drc.rpt $output/$design.drc.rpt
}

# ----------------------------------------------------------------------------
# Results on extracted wires
# ----------------------------------------------------------------------------
write_db $output/$design.odb
write_def $output/$design.def

extract_parasitics -for_timing -ext_model_file $route_rcx_rules
report_stage_results eco $output $start
