# ============================================================================
# scenes.tcl : tile corners and modes for the timed stages
# ============================================================================

# Functional mode at every corner, scan shift at the slow and fast ones.
# Setup binds at SS, hold at FF, and shift adds the hold of the scan links.
define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach lib [kit_libs $corner] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner [kit_driver_lib $corner]
}
set_dont_use $kit_dont_use
source $kit_rc

proc read_modes {} {
  global design
  read_sdc -mode func  constraints/$design.func.sdc
  read_sdc -mode shift constraints/$design.shift.sdc
  foreach corner {SS FF} {
    if {[lsearch -exact [lmap scene [get_scenes] {get_name $scene}] shift_$corner] < 0} {
      define_scene shift_$corner -mode shift \
        -liberty [concat [kit_libs $corner] [kit_driver_lib $corner]]
    }
  }
  set_mode func
}
