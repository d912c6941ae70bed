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

# Repairs leave alone the nets that their neighbours could disturb: no limit
# asks for those buffers, and over the tiles they crowd the one free layer.
# Setup repair goes on to the ends within reach when the worst end stays
# missed. An area weight, where given, is the share of area that 1% of the
# period is worth to the repair; by default the router weighs them by the
# room left in the rows.
proc layout_repair_settings {{area_weight ""}} {
  set_signoff_parts -noise_cures 0
  set_opt_config -close_reachable 1
  if {$area_weight ne ""} {
    set_opt_config -area_per_period $area_weight
  }
}

# Hold repair pads only the ends under the margin. By default the router's
# repair aims about twice the margin past every end it touches, and ends that
# already met the margin took most of the hold buffers after the tree
# (runs/11).
proc layout_repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Wire estimates on a placement foretell the extraction of the given rules,
# so that the tree stage's hold repair sees the long nets that routing puts
# on the upper layers
proc layout_estimate_rules {rcx_rules} {
  set_extraction_rules_file $rcx_rules
}

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------
# Rounds of repair on extracted wires, each routed again and kept only if it
# gains; late long nets first move to faster layers. With exact extraction
# every net is priced in full, as in the final stage, rather than the nets
# near the limits and a sample.
proc layout_repair_routed {rcx_rules setup_margin hold_margin route_args {exact_extraction 0}} {
  set extract_args [list -ext_model_file $rcx_rules]
  if {$exact_extraction} {
    lappend extract_args -exact
  }
  repair_routed_timing \
    -setup_margin $setup_margin \
    -hold_margin $hold_margin \
    -hold_args [list -hold_missed_only] \
    -extract_args $extract_args \
    -route_args $route_args
}
