# ============================================================================
# power_windows.tcl : power of one level over one activity window
# ============================================================================

source flow/common/kit.tcl
set level  $::env(POWER_LEVEL)
set output $::env(POWER_OUT)
set_thread_count $::env(POWER_THREADS)
file mkdir $output

# ----------------------------------------------------------------------------
# Typical corner
# ----------------------------------------------------------------------------
foreach lib [kit_libs TT] {
  read_liberty $lib
}
read_liberty [kit_driver_lib TT]
if {$level eq "engine"} {
  read_liberty $::env(POWER_SRAM_LIB)
}

# ----------------------------------------------------------------------------
# Final netlists and parasitics
# ----------------------------------------------------------------------------
# The top links each tile as the tile's own netlist, so that its cells take
# their activity from the same run and their wires from the tile's own
# extraction.
set tile_spef $::env(POWER_TILE_SPEF)
read_verilog $::env(POWER_TILE_NETLIST)
if {$level eq "engine"} {
  read_verilog $::env(POWER_ENGINE_NETLIST)
  link_design fme_engine
  read_sdc constraints/fme_engine.func.sdc
  read_spef $::env(POWER_ENGINE_SPEF)
  set tiles [get_cells -filter "ref_name == fme_tile" *]
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
  }
  set srams [get_cells -filter "ref_name == fakeram_256x128" *]
  if {[llength $tiles] == 0 || [llength $srams] == 0} {
    error "the top links no tile or no SRAM"
  }
} else {
  link_design fme_tile
  read_sdc constraints/fme_tile.func.sdc
  read_spef $tile_spef
  set srams {}
}
set_propagated_clock [all_clocks]

# Power takes every pin on a clock's own network at that clock's full rate
# and ignores the activity read for it. The tile's clock port carries the
# top's gated clock, which stops while the engine is idle, so the clock is
# removed here and the tile's whole tree takes its activity from the run.
if {$level eq "tile"} {
  delete_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $output/annotation.rpt
report_activity_annotation -report_unannotated > $output/unannotated.rpt

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
report_power -digits 6 -format json > $output/power.json
report_power -digits 4 > $output/power.rpt
report_power -highest_power_instances 40 -digits 4 > $output/highest.rpt
if {[llength $srams] > 0} {
  report_power -instances $srams -digits 6 -format json > $output/macros.json
} else {
  set file [open $output/macros.json w]
  puts $file {[]}
  close $file
}

# The tile that the tile level reads, as it stands inside the top
if {$level eq "engine"} {
  report_power -instances [get_cells $::env(POWER_TILE)/*] -digits 6 -format json > $output/tile.json
}

# Clock gates one by one
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
report_power -instances $gates -digits 6 > $output/clock_gates.rpt
