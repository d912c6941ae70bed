# ============================================================================
# layout_hooks.tcl : layout steps that use the router's own commands
# ============================================================================
# The layout scripts call these procedures where the step has no plain
# OpenROAD command. Another layout tool replaces this file alone.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Routing tracks lined up with the rows and the site grid
proc layout_align_tracks {} {
  align_tracks
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Design repair that also buffers ports held by case analysis, such as
# scan_en in functional mode, which needs its buffer tree all the same
proc layout_repair_design {args} {
  repair_design -case_ports {*}$args
}
