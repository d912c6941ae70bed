# ============================================================================
# reports.tcl : cell counts and slow-corner timing summaries
# ============================================================================

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------
# Logic cells are all cells with a function: registers, clock gates, buffers,
# inverters and gates. Tie cells and taps are counted apart, and the SLVT
# share is taken over the logic cells.
proc report_cell_counts {stage path} {
  set kinds {register clock_gate buffer logic tie physical}
  foreach kind $kinds {
    set count($kind) 0
  }
  set slvt 0
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    switch -regexp -- $master {
      {^(DFF|SDF|DHL|DLL)}         { set kind register }
      {^ICG}                       { set kind clock_gate }
      {^(BUF|INV|CKINV|HB)}        { set kind buffer }
      {^TIE}                       { set kind tie }
      {^(TAPCELL|FILLER|DECAP)}    { set kind physical }
      default                      { set kind logic }
    }
    incr count($kind)
    if {$kind ni {tie physical} && [string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  set logic_cells [expr {$count(register) + $count(clock_gate) + $count(buffer) + $count(logic)}]
  set total [expr {$logic_cells + $count(tie) + $count(physical)}]

  set file [open $path w]
  puts $file "Cell counts at $stage"
  puts $file [format "  %-28s %8d" "registers"                 $count(register)]
  puts $file [format "  %-28s %8d" "clock gates"               $count(clock_gate)]
  puts $file [format "  %-28s %8d" "buffers and inverters"     $count(buffer)]
  puts $file [format "  %-28s %8d" "other gates"               $count(logic)]
  puts $file [format "  %-28s %8d" "logic cells"               $logic_cells]
  puts $file [format "  %-28s %8d" "tie cells"                 $count(tie)]
  puts $file [format "  %-28s %8d" "taps"                      $count(physical)]
  puts $file [format "  %-28s %8d" "total"                     $total]
  puts $file [format "  %-28s %7.1f%%" "SLVT share of logic cells" [expr {100.0 * $slvt / max(1, $logic_cells)}]]
  close $file
}
