# ============================================================================
# flat_reference.tcl : reference pins of the top's port budgets
# ============================================================================

source flow/common/kit.tcl
source flow/engine/settings.tcl
set output $::env(FLAT_REFERENCE)
set_thread_count $::env(THREADS)

# The final stage's reading of the constraints, with the tiles as views
read_db $::env(FLAT_DATABASE)
source flow/engine/scenes.tcl
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]

# Reference pin of each clock's budgets, as the constraints resolved it
set pattern {-clock \[get_clocks \{(\w+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}
set lines {}
foreach mode {func shift} {
  write_sdc -mode $mode $output.$mode.sdc
  set input [open $output.$mode.sdc]
  set text [read $input]
  close $input
  file delete $output.$mode.sdc
  set references [dict create]
  foreach {match clock pin} [regexp -all -inline -- $pattern $text] {
    dict set references $clock $pin
  }
  foreach clock {clk aclk} {
    if {![dict exists $references $clock]} {
      error "flat_reference: no reference pin for $clock in mode $mode"
    }
    lappend lines "$mode $clock [dict get $references $clock]"
  }
}
set file [open $output w]
puts $file [join $lines \n]
close $file
