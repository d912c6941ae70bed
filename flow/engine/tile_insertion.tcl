# ============================================================================
# tile_insertion.tcl : tile views with the port registers' insertion delay
# ============================================================================
# tclsh flow/engine/tile_insertion.tcl VIEW_DIR PORTS_REPORT OUT_DIR
#
# The timing model gives the tile's clock pin min and max clock tree paths
# over all of its registers (about 120 to 170 ps at SS), and the tree builder
# balances the top's registers against those. The spine registers talk to the
# tile's port registers alone, so the copies written here carry the port
# registers' mean arrival of the tile's own run in both arcs, at every slew.
# Nothing else in the views changes, and no timing check reads these arcs.

lassign $argv view_dir ports_report out_dir
set design fme_tile

set file [open $ports_report]
set report [read $file]
close $file

file mkdir $out_dir
foreach corner {SS TT FF} {
  if {![regexp -line "^\\s+$corner\\s+(\[-\\d.\]+)\\s" $report -> mean]} {
    puts stderr "tile_insertion: no $corner mean in $ports_report"
    exit 1
  }

  set file [open $view_dir/$design.$corner.lib]
  set lines [split [read $file] "\n"]
  close $file

  # Values of a table inside a clock tree path arc
  set in_arc 0
  set replaced 0
  set output {}
  foreach line $lines {
    if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line]} {
      set in_arc 1
    } elseif {[regexp {^\s*timing\s*\(} $line]} {
      set in_arc 0
    }
    if {$in_arc && [regexp {^(\s*values\s*\(")([^"]*)("\);.*)$} $line -> head values tail]} {
      set count [llength [split $values ","]]
      set line $head[join [lrepeat $count [format %.2f $mean]] ","]$tail
      incr replaced
    }
    lappend output $line
  }

  # Two arcs, each with a rise and a fall table
  if {$replaced != 4} {
    puts stderr "tile_insertion: $replaced clock tree path tables in the $corner view, 4 expected"
    exit 1
  }
  set file [open $out_dir/$design.$corner.lib w]
  puts -nonewline $file [join $output "\n"]
  close $file
  puts [format "%s: tile insertion %.1f ps in both clock tree path arcs" $corner $mean]
}
