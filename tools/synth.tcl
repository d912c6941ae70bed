# ============================================================================
# synth.tcl : gatesyn script, RTL to slow-corner netlist
# ============================================================================

lassign $argv top output_dir sdc threads
set rtl_files [lrange $argv 4 end]

source flow/common/kit.tcl
source flow/common/reports.tcl
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries at the slow corner
# ----------------------------------------------------------------------------
read_liberty {*}[kit_libs SS] [kit_driver_lib SS]

# Views of macros and hardened blocks come last, since the first library
# read sets the units
if {[info exists ::env(SYNTH_MACRO_LIBS)]} {
  read_liberty {*}$::env(SYNTH_MACRO_LIBS)
}
set_dont_use [concat $kit_dont_use $kit_synth_dont_use]
read_lef -tech $kit_tech_lef
read_lef {*}$kit_cell_lefs
flow_source $kit_rc
set_tie_cells -low $kit_tie_low -high $kit_tie_high

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Hardened blocks stay instances, timed by their views
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $module
  }
}
read_rtl -top $top {*}$blackboxes {*}$rtl_files

# Every register of the RTL keeps its flop, in its own polarity, so that the
# reset and equivalence checks pair registers by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# The inner stages guide the equivalence check and leave the netlist as it is
synthesize -effort high -stages $output_dir/stages

file mkdir $output_dir
report_results                 > $output_dir/$top.results.rpt
report_estimate -path_count 4  > $output_dir/$top.estimate.rpt
report_cell_usage              > $output_dir/$top.usage.rpt
report_checks -path_count 20   > $output_dir/$top.paths.rpt
report_cell_counts synthesis     $output_dir/$top.cells.rpt
write_netlist $output_dir/$top.v
