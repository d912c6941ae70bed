# ============================================================================
# scenes.tcl : engine corners and modes for the timed stages
# ============================================================================

# Functional mode at every corner, scan shift at the slow and fast ones. The
# SRAM has one typical view, read at every corner, and the tile its own view
# for each corner.
define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach lib [kit_libs $corner] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner [kit_driver_lib $corner]
  read_liberty -corner $corner $kit_lib_dir/$engine_sram_master.lib
  read_liberty -corner $corner $::env(TILE_VIEWS)/$engine_tile_master.$corner.lib
}
set_dont_use $kit_dont_use
source $kit_rc

proc engine_libs {corner} {
  global kit_lib_dir engine_sram_master engine_tile_master
  return [concat [kit_libs $corner] [kit_driver_lib $corner] \
    $kit_lib_dir/$engine_sram_master.lib $::env(TILE_VIEWS)/$engine_tile_master.$corner.lib]
}

proc read_modes {} {
  read_sdc -mode func  $::env(ENGINE_SDC)
  read_sdc -mode shift $::env(ENGINE_SHIFT_SDC)
  foreach corner {SS FF} {
    if {[lsearch -exact [lmap scene [get_scenes] {get_name $scene}] shift_$corner] < 0} {
      define_scene shift_$corner -mode shift -liberty [engine_libs $corner]
    }
  }
  set_mode func
}
