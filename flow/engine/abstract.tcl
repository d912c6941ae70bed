# ============================================================================
# abstract.tcl : engine abstract and timing view of one corner
# ============================================================================

source flow/common/kit.tcl
source flow/engine/settings.tcl
set build  $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)

read_db $build/final/$design.odb

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output and hide hold misses in the chip.
foreach lib [kit_libs $corner] {
  read_liberty $lib
}
read_liberty [kit_driver_lib $corner]
read_liberty $kit_lib_dir/$engine_sram_master.lib
read_liberty $::env(TILE_VIEWS)/$engine_tile_master.$corner.lib
source $kit_rc

# The chip drives the block's pins from its own cells, so the view is written
# from the functional constraints without the port drivers, which would
# otherwise be counted into every arc. scan_en is left free, so that the
# view keeps the scan arcs and the chip sets the mode at its own port. The
# false paths on the scan links hold only while scan_en is 0, and would
# strip the setup arcs of scan_in 0 to 15, so they are left out as well and
# one view serves both modes.
set views $build/views
file mkdir $views
set source [open $::env(ENGINE_SDC)]
set constraints [open $views/$design.$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" $line] && ![string match "set_case_analysis *" $line]
      && ![string match "set_false_path *" $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints

set ::clock_tree_built 1
read_sdc $views/$design.$corner.sdc
set_propagated_clock [all_clocks]
read_spef $build/final/$design.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $views/$design.$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
