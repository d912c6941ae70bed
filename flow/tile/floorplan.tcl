# ============================================================================
# floorplan.tcl : tile outline, rows, ports, taps and grid
# ============================================================================

source flow/common/kit.tcl
source $::env(LAYOUT_HOOKS)
source flow/tile/settings.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
source flow/common/libraries.tcl
read_verilog $build/synth/$design.v
link_design $design
read_sdc constraints/$design.func.sdc

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core is that of release 1.2. The synthesized cells, the larger scan
# flops that replace their flops and the growth of placement are summed to
# report how much of it they fill at placement.
set cell_area 0.0
set scan_growth 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [get_property [get_lib_cells */$master] area]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    set scan_area [get_property [get_lib_cells */SDFH${drive}_ASAP7_75t_$vt] area]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}
set placed_area [expr {($cell_area + $scan_growth) * (1 + $floorplan_growth)}]

set site [[[ord::get_db] findMaster $kit_tap_cell] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set rows  $floorplan_rows
set sites $floorplan_sites
initialize_floorplan -site $kit_site -rows $rows -sites $sites -core_space $floorplan_margin
source $kit_tracks
layout_align_tracks
set_routing_layers -signal $floorplan_signal_layers -clock $floorplan_clock_layers

set core_fixed [expr {$rows * $row_height * $sites * $site_width}]
puts [format "Outline: cells %.1f um2, scan growth %.1f um2, core %d rows x %d sites (%.2f x %.2f um), %.1f%% filled at placement" \
  $cell_area $scan_growth $rows $sites [expr {$sites * $site_width}] [expr {$rows * $row_height}] \
  [expr {100.0 * $placed_area / $core_fixed}]]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Every port sits on the north edge, which faces the spine. From west to east
# the lanes come as the spine's feeders deliver them, each lane with its
# coefficient, parity and operand bits side by side, so that each multiplier
# sits below its own operands. The broadcast control, the reset, the scan
# ports and clk take the middle, with clk at the centre of the group, and the
# write-back shift and the write-back words close the east end.
proc bus_bits {name} {
  lsort -integer -index 0 [lmap port [get_ports $name] {
    set index 0
    regexp {\[(\d+)\]$} [get_full_name $port] -> index
    list $index $port
  }]
}

proc bus_slice {name lane lanes} {
  set bits [bus_bits $name]
  set width [expr {[llength $bits] / $lanes}]
  lmap bit [lrange $bits [expr {$lane * $width}] [expr {($lane + 1) * $width - 1}]] {
    lindex $bit 1
  }
}

proc bus_ports {names} {
  set ports {}
  foreach name $names {
    foreach bit [bus_bits $name] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}

set lanes [expr {[llength [get_ports op_data*]] / 24}]
set west_lanes [expr {($lanes + 1) / 2}]

set control_head [bus_ports {bc_valid bc_first bc_last bc_start bc_end bc_index bc_sign op_flip}]
set control_tail [bus_ports {rst_n scan_en scan_in scan_out}]
set control [concat $control_head [get_ports clk] $control_tail]

set order {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$lane == $west_lanes} {
    lappend order {*}$control
  }
  foreach bus {bc_coef bc_parity op_data} {
    lappend order {*}[bus_slice $bus $lane $lanes]
  }
}
lappend order {*}[bus_ports {cfg_shift wb_valid wb_index wb_data wb_sat}]

set port_count [expr {[llength [all_inputs]] + [llength [all_outputs]]}]
if {[llength $order] != $port_count || [llength [lsort -unique $order]] != $port_count} {
  error "floorplan: [llength $order] ports planned on the north edge, $port_count in the design"
}

# Ports spread evenly over the edge, each on the nearest track of its layer
set block [ord::get_db_block]
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $floorplan_pin_layer]] getGridX]
set track_origin [ord::dbu_to_microns [lindex $tracks 0]]
set track_pitch [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]

set die [ord::get_die_area]
set die_width [expr {[lindex $die 2] - [lindex $die 0]}]
set north [lindex $die 3]
set pin_pitch [expr {($die_width - 2 * $floorplan_pin_edge_gap) / ([llength $order] - 1)}]
set first [expr {[lindex $die 0] + $floorplan_pin_edge_gap}]
set slot 0
foreach port $order {
  set x [expr {$first + $slot * $pin_pitch}]
  set x [expr {$track_origin + round(($x - $track_origin) / $track_pitch) * $track_pitch}]
  place_pin -pin_name [get_full_name $port] -layer $floorplan_pin_layer \
    -location [list $x [expr {$north - [lindex $floorplan_pin_size 1] / 2}]] -pin_size $floorplan_pin_size
  incr slot
}
puts [format "Ports: %d on the north edge, %.3f um apart, %d lanes" [llength $order] $pin_pitch $lanes]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $floorplan_tap_distance \
  -tapcell_master $kit_tap_cell \
  -endcap_master  $kit_tap_cell

# ----------------------------------------------------------------------------
# Power grid and scan flops
# ----------------------------------------------------------------------------
source flow/tile/pdn.tcl
source flow/common/scan_swap.tcl

file mkdir $build/floorplan
write_db $build/floorplan/$design.odb
