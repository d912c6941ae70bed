# ============================================================================
# settings.tcl : tile layout settings by stage
# ============================================================================

set design fme_tile

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Planned utilization of the placed tile, and the growth of placement over
# the scan netlist (buffers, tie cells and taps took 4.5% of its area on the
# first placed tile). The clock tree and hold repair come on top.
set floorplan_utilization  0.68
set floorplan_growth       0.045

# The chip's floorplan holds the tile's outline of release 1.2 (63.504 x
# 53.73 um), so its core is fixed in rows and sites. The figures above only
# report how full it is at placement.
set floorplan_rows         191
set floorplan_sites        1136

# Inset of the core from the die on every side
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

# Buffer between an input port and the logic it meets
set place_port_buffer  BUFx2_ASAP7_75t_L

# Scan chains walk strips of eight rows, each chain in its own band of x
set scan_strip_height  2.16

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# LVT buffers only, like the flops. The skew bound, in ps, sits well inside
# the port registers' allowance of 30 ps around the mean arrival.
set cts_root_buffer    BUFx12f_ASAP7_75t_L
set cts_buffers        {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size   24
set cts_max_skew       15
set cts_ndr            half

# Repair margins in ps. Flat timing across the levels read hold inside a
# block some 5 ps worse than the block alone, so hold keeps 8 ps in hand.
set cts_setup_margin   5
set cts_hold_margin    8

# Hold delay cells, barred elsewhere with the other fractional drives
set repair_hold_cells  {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Capacity held back on each layer for the detailed router
set route_layer_adjustments {M2-M3 0.3 M4-M6 0.2}

# No routed wire on M1, whose patches beside a cell's own contacts break
# the deck's rule that a contact is exactly as wide as its M1
set route_bottom_layer      M2
set route_top_layer         M6

set route_setup_margin      3
set route_hold_margin       8
set route_rcx_rules         $kit_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Each threshold has its own fillers, so that implants stay continuous
set final_fill_cells   {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
