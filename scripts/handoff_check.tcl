# ============================================================================
# handoff_check.tcl : worst slack of one hand-off SDC at one corner
# ============================================================================

set corner $::env(CHECK_CORNER)
set output $::env(CHECK_OUTPUT)
sta::set_thread_count $::env(THREADS)
file mkdir $output

# ----------------------------------------------------------------------------
# Views of the corner
# ----------------------------------------------------------------------------
set libraries [open $::env(CHECK_LIBRARIES)]
foreach line [split [read $libraries] \n] {
  if {[lindex $line 0] eq $corner} {
    read_liberty [lindex $line 1]
  }
}
close $libraries

read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# Nothing is sourced ahead of the SDC, so a constraint that needs a helper
# fails to read here.
puts "helpers [llength [info commands at_mean_arrival]] [llength [info procs ::clock_arrival::*]]"
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
puts [format "setup_wns %.3f" [worst_slack -max]]
puts [format "hold_wns %.3f" [worst_slack -min]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $output/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $output/hold.rpt
check_setup -verbose > $output/check_setup.rpt
report_parasitic_annotation > $output/annotation.rpt
puts "done"
