# ============================================================================
# settings.tcl : tile layout settings by stage
# ============================================================================

set design fme_tile

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Core utilization of the placed tile. The outline holds the synthesized
# cells, the larger scan flops, which are counted cell by cell, and the growth
# of placement: buffers, tie cells and taps took 4.5% of the scan netlist's
# area on the first placed tile. The clock tree and hold repair come on top.
set floorplan_utilization  0.68
set floorplan_growth       0.045

# Width over height of the core, and its inset from the die on every side
set floorplan_aspect       1.2
set floorplan_margin       1.08

# Signals route on M2 to M6 and M1 holds the cells' pins and rails, so the
# top can cross the tile on M7
set floorplan_signal_layers M2-M6
set floorplan_clock_layers  M4-M6

# Taps in a checkerboard: one every 40 um along each row, offset by 20 um in
# the rows beside it, so each well has a tap every 20 um
set floorplan_tap_distance  20

# Ports on the north edge, on M5 tracks, kept clear of the corners
set floorplan_pin_layer     M5
set floorplan_pin_edge_gap  2.0
set floorplan_pin_size      {0.024 0.192}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# M1 and M2 rails on every row, and M5 and M6 straps in pairs of VDD and VSS.
# The M6 straps are the tile's supply pins, which the top reaches from M7, and
# the top's grid takes their pitch and offset.
# The rails' run to the nearest M5 strap sets most of the drop: with a pair
# every 5.4 um the drop from the M6 pins was 3.9% at 42 mW (SS, inputs
# toggling 0.2 a cycle), and 1.9% with a pair every 2.7 um (ten rows), for
# which the tightest spot of global routing asks 79% of the tracks.
set pdn_rail_width   0.018
set pdn_m5_width     0.12
set pdn_m5_spacing   0.072
set pdn_m5_pitch     2.7
set pdn_m5_offset    0.3
set pdn_m6_width     0.288
set pdn_m6_spacing   0.096
set pdn_m6_pitch     5.4
set pdn_m6_offset    0.513

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Target density of global placement, a little above the utilization
set place_density      0.72
set place_clock_layer  M5
