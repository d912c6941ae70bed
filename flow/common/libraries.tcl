# ============================================================================
# libraries.tcl : slow-corner timing views and wire values
# ============================================================================

foreach lib [kit_libs SS] {
  read_liberty $lib
}
read_liberty [kit_driver_lib SS]
set_dont_use $kit_dont_use

# Layer resistance and capacitance of the kit, correlated to extraction
source $kit_rc
