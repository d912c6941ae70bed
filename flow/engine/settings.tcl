# ============================================================================
# settings.tcl : engine layout settings by stage
# ============================================================================
# Lengths in um. The outline and the macro positions follow from these values
# and from the sizes of the tile and SRAM masters, read from their views.

set design               fme_engine
set engine_tile_master   fme_tile
set engine_sram_master   fakeram_256x128

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Height: margin, south tile row, spine, north tile row, margin.
# The spine is the SRAM row (84) with a band of rows on either side that
# holds the operand feeders under each tile. A feeder is about 560 um2 with
# its scan flops, which is 14 um of rows across a 63.5 um tile at 63%, so a
# band is 16 um with the SRAM's halo. With the tile at 63.50 x 53.73 um:
#   height  6 + 53.73 + (16 + 84 + 16) + 53.73 + 6  = 235.5 um
#   width   2 x height                               = 471 um
#   flanges (471 - 2 x 6 - 284) / 2                  = 87.5 um
# where the tile row is 4 x 63.5 um with three channels of 10 um. The north
# row then moves up to the next line of the tiles' supply pins (floorplan.tcl),
# by 1.5 um with this tile, which gives a die of 474.3 x 237.1 um.
set engine_margin           6.0
set engine_aspect           2.0
set engine_spine_band      16.0

# Plain channel between tiles, at most 12 by the specification
set engine_tile_channel    10.0

# Core inset from the die: one macro grid step and two rows
set engine_core_inset_x     0.432
set engine_core_inset_y     0.54

# Macro grid: 0.432 is a multiple of the M5 track pitch (0.048) and of the
# site width (0.054), so the tiles' M5 pins stay on the top's M5 tracks.
# 2.16 is a multiple of the M4 track pitch (0.048) and of the row height
# (0.27), so the SRAMs' M4 pins stay on M4 tracks.
set engine_macro_grid_x     0.432
set engine_macro_grid_y     2.16

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# Spine row, west to east, as four facing pairs: the west SRAM of a pair is
# mirrored (MY) and the east one is R0, so both pin edges face the pair's
# channel. The operator store takes the middle, where the coefficient path
# starts.
set engine_spine_pairs {
  {brick0   brick1}
  {brick2   opstore0}
  {opstore1 opstore2}
  {brick3   brick4}
}

# A pin channel holds 16 um of tapped rows between the two halos. The backs
# of neighbouring pairs stand 2 um apart, but for the central channel under
# the middle tile channel, which holds the clock root and the tile gates.
set engine_pin_channel     20.0
set engine_pair_gap         2.0
set engine_centre_channel  20.0

# Flange SRAMs stacked about the die's mid-height, pins towards the tiles:
# pdata over presult at the west (MY), lout0 over lout1 at the east (R0).
# Each stands clear of the outer edge by the margin, 14 um of rows for the
# port buffers and its halo.
set engine_west_stack      {pdata presult}
set engine_east_stack      {lout0 lout1}
set engine_flange_inset    22.0
set engine_flange_gap      10.0

# ----------------------------------------------------------------------------
# Keep-outs and taps
# ----------------------------------------------------------------------------
# Rows are cut this far around every macro, which keeps cells clear of the
# macro edges and leaves the SRAM and tile pins free tracks.
set engine_macro_halo       2.0

# Row pieces narrower than this are dropped, since the kit's tapcell leaves
# them without a tap. This also empties the channels between tiles.
set engine_row_min_width   14.0
set engine_tap_distance    25.0

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# The tiles route on M1-M6, so over them the top has M7 alone
set engine_min_layer        M2
set engine_max_layer        M7
set engine_min_clock_layer  M4

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Rails and M5/M6 straps as in the tile. The M6 offset follows from the
# south tile row (floorplan.tcl), so the top's M6 pairs and the tiles' lie on
# the same lines.
set engine_rail_width       0.018
set engine_m5_width         0.12
set engine_m5_spacing       0.072
set engine_m5_pitch         5.4
set engine_m5_offset        0.3
set engine_m6_width         0.288
set engine_m6_spacing       0.096
set engine_m6_pitch         5.4

# M8/M9 mesh of 1.6 um straps. M9 pairs every 8 um put two straps of each
# rail under every 16 um bump pad. M8 straps lie between the M6 pairs, one
# every second gap, so each M9 to M6 via stack over a tile stays free.
set engine_mesh_width       1.6
set engine_m9_pitch         8.0
set engine_m9_offset        2.0

# V6 needs a cut pitch of at least 0.078 for its spacing rule and V8 0.114
# for the M8/M9 wires, so the stacks from M6 to M9 take the larger.
set engine_cut_pitch        0.114

# In the stacks from M6 to M9, M7 holds only the pads between the vias, and
# the deck allows M7 no wider than 0.64 um across: four columns of cuts give
# a pad of 0.37 um under a 1.6 um M9 strap. The kit's wide power via from M6
# to M7 has bar cuts 34 nm apart, where V6 needs 45 nm, so it is barred.
set engine_stack_columns    4
set engine_stack_barred_vias {.*widePWR.*}

# Bump pads: 16 um squares, each rail on a 50 um pitch, the two rails offset
# by half a pitch both ways. The supply pins of the top are the pieces of M9
# straps under the pads, so the drop analysis feeds the mesh there alone.
set engine_pad_size        16.0
set engine_pad_pitch       50.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The top is placed at low utilization in a die set by its macros, so the
# density keeps each unit compact rather than spread over the die.
set engine_place_density    0.60
set engine_place_clock_layer M5

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# LVT buffers only, like the flops. The skew bound, in ps, is the spine
# registers' allowance against the tiles' port registers, whose clock comes
# through each tile's own tree behind the top's tile gate.
set cts_root_buffer    BUFx12f_ASAP7_75t_L
set cts_buffers        {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size   24
set cts_max_skew       20
set cts_ndr            half
set cts_tile_gate_cell ICGx4_ASAP7_75t_L

# Feeder bits on one pair of clock gate clones, about one tree leaf
set cts_feeder_group     24
# within a box of this half-perimeter in um, round the shadow registers and
# round the active ones, and with no gap between neighbours wider than this
# in um along either side, so that no register hangs on a long branch of a
# clone's net (feeder_gates.tcl gives the slews seen). Bounds of 60 and 10
# um also cut compact groups, 325 pairs in place of 256, and the tree then
# left the spine registers 13 to 18 ps early against the tile ports and the
# top at 40.7% SLVT after repair; 90 and 20 um cut only the groups that hold
# a bit apart from the rest, 285 pairs, with the worst clock pin at 51.5 ps.
set cts_feeder_reach     90
set cts_feeder_gap       20
set cts_feeder_gate_cell ICGx5_ASAP7_75t_L

# Arrival lost by a clone pair, in ps at SS, past which it gets a buffer:
# half the delay of the delay buffer below
set cts_feeder_least_loss 11

# Sign-off's limit on the slew at every register clock pin at TT, in ps,
# read in each stage's report
set clock_slew_limit   60

# Delay stage at the root of the aclk tree, about 24 ps at SS
set cts_delay_buffer   BUFx4_ASAP7_75t_L

# Repair margins in ps. Flat timing reads hold inside a tile some 5 ps worse
# than the tile's own view, so hold keeps 8 ps in hand.
set cts_setup_margin   5
set cts_hold_margin    8

# The top's rows are three quarters empty, so repairs from the tree on may
# spend area freely for period: 1% of the period is worth 20% of area to
# them. By the room left the repair valued it at 2.7%, and it stopped 3.1 ps
# short on the count crossing into aclk after the drop-in floorplan.
set repair_area_weight 20

# Hold delay cells, barred elsewhere with the other fractional drives
set repair_hold_cells  {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Capacity held back on each layer for the detailed router. M7 is the only
# layer over the tiles and carries the long scan and broadcast wires.
set route_layer_adjustments {M2-M3 0.3 M4-M7 0.2}

# No routed wire on M1, whose patches beside a cell's own contacts break
# the deck's rule that a contact is exactly as wide as its M1
set route_bottom_layer      M2
set route_top_layer         M7

# The sign-off's extraction read an input path 6.4 ps slower than the
# router's (runs/08), so setup keeps 10 ps in hand after routing
set route_setup_margin      10
set route_hold_margin       8
set route_rcx_rules         $kit_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Each threshold has its own fillers, so that implants stay continuous
set final_fill_cells   {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
