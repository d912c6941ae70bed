# ============================================================================
# floorplan.tcl : engine outline, macros, keep-outs, pins and grid
# ============================================================================

source flow/common/kit.tcl
source flow/engine/settings.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
read_lef $kit_lef_dir/$engine_sram_master.lef
read_lef $::env(TILE_LEF)

# The cells' dont-use list and the wire values want a linked design
read_verilog $build/synth/$design.v
link_design $design

source flow/common/libraries.tcl
read_liberty $kit_lib_dir/$engine_sram_master.lib
read_liberty $::env(TILE_LIB)
read_sdc $::env(ENGINE_SDC)

set block [ord::get_db_block]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# ----------------------------------------------------------------------------
# Macros by master
# ----------------------------------------------------------------------------
# Tiles by their number (u_tile3 is 3), SRAMs by their wrapper instance
# (brick0.u_ram is brick0)
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $engine_tile_master} {
    regexp {(\d+)$} [$inst getName] -> number
    dict set tiles $number $inst
  } elseif {$master eq $engine_sram_master} {
    dict set srams [lindex [split [$inst getName] ./] 0] $inst
  }
}
puts "Macros: [dict size $tiles] tiles, [dict size $srams] SRAMs ([lsort [dict keys $srams]])"

set tile_master [[dict get $tiles 0] getMaster]
set sram_master [[lindex [dict values $srams] 0] getMaster]
set tile_width  [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set sram_width  [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The tiles' M6 supply pins come in VSS/VDD pairs on the pitch of the top's
# M6 straps. The top's strap offset is taken from the south row, and the
# north row, mirrored, moves up by less than one pitch so that its pairs fall
# on the same lines. The M8 straps between the pairs then leave every M9 to
# M6 via stack over a tile free.
proc lowest_pin_centre {master pin layer} {
  set lowest {}
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $layer} {
        set centre [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$lowest eq {} || $centre < $lowest} {
          set lowest $centre
        }
      }
    }
  }
  return $lowest
}

set tile_pair  [expr {([lowest_pin_centre $tile_master VDD M6] + [lowest_pin_centre $tile_master VSS M6]) / 2.0}]
set pair_half  [expr {($engine_m6_width + $engine_m6_spacing) / 2.0}]
set pitch      $engine_m6_pitch

set south_y    $engine_margin
set spine_low  [expr {$south_y + $tile_height}]
set engine_m6_offset [expr {fmod($south_y + $tile_pair - $pair_half - $engine_core_inset_y + 100 * $pitch, $pitch)}]

set north_phase [expr {fmod($south_y + 2 * $tile_pair - $tile_height + 100 * $pitch, $pitch)}]
set north_low   [expr {$spine_low + $engine_spine_band + $sram_height + $engine_spine_band}]
set north_y     [expr {$north_phase + ceil(($north_low - $north_phase) / $pitch) * $pitch}]
set spine_high  $north_y

set row_height  [um [[[[ord::get_db] findMaster $kit_tap_cell] getSite] getHeight]]
set die_height  [expr {ceil(($north_y + $tile_height + $engine_margin) / $row_height) * $row_height}]
set die_width   [expr {ceil($engine_aspect * $die_height / $engine_macro_grid_x) * $engine_macro_grid_x}]

initialize_floorplan -site $kit_site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $engine_core_inset_x $engine_core_inset_y \
               [expr {$die_width - $engine_core_inset_x}] [expr {$die_height - $engine_core_inset_y}]]
source $kit_tracks

puts [format "Outline: die %.3f x %.3f um, spine %.3f to %.3f um, M6 strap offset %.3f um" \
  $die_width $die_height $spine_low $spine_high $engine_m6_offset]

# ----------------------------------------------------------------------------
# Tile rows
# ----------------------------------------------------------------------------
# Column c holds u_tile{c} in the south row (R0, ports on its north edge) and
# u_tile{c+4} in the north row (MX, ports on its south edge).
set column_pitch [snap [expr {$tile_width + $engine_tile_channel}] $engine_macro_grid_x]
set row_x [snap [expr {($die_width - 3 * $column_pitch - $tile_width) / 2.0}] $engine_macro_grid_x]

dict for {number inst} $tiles {
  set x [expr {$row_x + ($number % 4) * $column_pitch}]
  if {$number < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation MX -exact
  }
}

# ----------------------------------------------------------------------------
# Spine SRAMs
# ----------------------------------------------------------------------------
# One row of four facing pairs, centred on the die, with the central channel
# under the middle tile channel.
set pair_width [expr {2 * $sram_width + $engine_pin_channel}]
set row_width  [expr {4 * $pair_width + 2 * $engine_pair_gap + $engine_centre_channel}]
set sram_y     [snap [expr {($spine_low + $spine_high - $sram_height) / 2.0}] $engine_macro_grid_y]
set x          [expr {($die_width - $row_width) / 2.0}]

set pair_number 0
foreach pair $engine_spine_pairs {
  lassign $pair west east
  set west_x [snap $x $engine_macro_grid_x]
  set east_x [snap [expr {$x + $sram_width + $engine_pin_channel}] $engine_macro_grid_x]
  place_macro -macro_name [[dict get $srams $west] getName] -location [list $west_x $sram_y] -orientation MY -exact
  place_macro -macro_name [[dict get $srams $east] getName] -location [list $east_x $sram_y] -orientation R0 -exact
  set x [expr {$x + $pair_width + ($pair_number == 1 ? $engine_centre_channel : $engine_pair_gap)}]
  incr pair_number
}

# ----------------------------------------------------------------------------
# Flange SRAMs
# ----------------------------------------------------------------------------
set high_y [snap [expr {($die_height + $engine_flange_gap) / 2.0}] $engine_macro_grid_y]
set low_y  [snap [expr {($die_height - $engine_flange_gap) / 2.0 - $sram_height}] $engine_macro_grid_y]
set west_x [snap $engine_flange_inset $engine_macro_grid_x]
set east_x [snap [expr {$die_width - $engine_flange_inset - $sram_width}] $engine_macro_grid_x]

foreach name $engine_west_stack y [list $high_y $low_y] {
  place_macro -macro_name [[dict get $srams $name] getName] -location [list $west_x $y] -orientation MY -exact
}
foreach name $engine_east_stack y [list $high_y $low_y] {
  place_macro -macro_name [[dict get $srams $name] getName] -location [list $east_x $y] -orientation R0 -exact
}

foreach inst [concat [dict values $tiles] [dict values $srams]] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %-16s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Keep-outs and taps
# ----------------------------------------------------------------------------
# Rows are cut a halo's width around every macro, and pieces too narrow for
# a tap are dropped, which empties the channels between tiles.
tapcell -distance $engine_tap_distance \
  -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $engine_macro_halo -halo_width_y $engine_macro_halo \
  -row_min_width $engine_row_min_width

# ----------------------------------------------------------------------------
# Tile clock gates
# ----------------------------------------------------------------------------
# The gate that drives each tile's clk pin stands in the central channel of
# the spine beside the clock root, two columns of four rows, so that every
# tile clock passes one gate at the same place.
set centre_x [expr {$die_width / 2.0}]
set centre_y [expr {($spine_low + $spine_high) / 2.0}]
set centre_row [expr {int(($centre_y - $engine_core_inset_y) / $row_height)}]

dict for {number inst} $tiles {
  set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  set x [snap [expr {$centre_x + ($number < 4 ? -3.0 : 1.0)}] $engine_macro_grid_x]
  set row [expr {$centre_row + 2 * ($number % 4) - 4}]
  set y [expr {$engine_core_inset_y + $row * $row_height}]
  place_inst -name [$gate getName] -location [list $x $y] \
    -orientation [expr {$row % 2 ? "MX" : "R0"}] -status FIRM
  puts "Tile clock gate [$gate getName] ([[$gate getMaster] getName]) for [$inst getName] at $x $y"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set_routing_layers -signal $engine_min_layer-$engine_max_layer \
  -clock $engine_min_clock_layer-$engine_max_layer

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The chip's floorplan holds every pin where release 1.2 put it: each signal
# pin is placed on its layer and shape from the committed table of that
# release's abstract, and a port that the table lacks stops the run. The
# table keeps the plan of that release, streams on the south edge under the
# flanges, AXI4-Lite on the west edge, test on the east edge, and clk and
# rst_n on M7 over the middle channel of the north tile row.
set placed_pins 0
set table [open constraints/fme_engine.pins.txt]
foreach line [split [read $table] "\n"] {
  if {[lindex $line 0] ne "pin" || [lindex $line 2] ne "signal"} {
    continue
  }
  lassign $line - name - layer - xlo ylo xhi yhi
  place_pin -pin_name $name -layer $layer -force_to_die_boundary \
    -location [list [expr {($xlo + $xhi) / 2.0}] [expr {($ylo + $yhi) / 2.0}]] \
    -pin_size [list [expr {$xhi - $xlo}] [expr {$yhi - $ylo}]]
  incr placed_pins
}
close $table

set unplaced {}
foreach port [$block getBTerms] {
  if {[$port getSigType] eq "SIGNAL" && [llength [$port getBPins]] == 0} {
    lappend unplaced [$port getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: [llength $unplaced] ports not in constraints/fme_engine.pins.txt: [lrange $unplaced 0 9]"
}
puts "Pins: $placed_pins placed from the pin table of release 1.2"

# ----------------------------------------------------------------------------
# Power grid and scan flops
# ----------------------------------------------------------------------------
file mkdir $build/floorplan
source flow/engine/pdn.tcl
source flow/common/scan_swap.tcl

# ----------------------------------------------------------------------------
# Macro supplies and SRAM pin access
# ----------------------------------------------------------------------------
# Every macro's supply pins must carry vias from the grid: vias that stand
# on the layer of those pins inside the macro, which obstructs that layer
# elsewhere. Every SRAM signal pin must lie at the macro's edge on an M4
# track, with a free escape of 1 um on M4 into its channel, where the route
# goes up to M5: no other macro and no supply shape on M4 may stand in front
# of the pin.
proc coords {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc via_layers {wire} {
  set via [$wire getTechVia]
  if {$via eq "NULL"} {
    set via [$wire getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc supply_vias {inst net_name} {
  set pin   [lindex [[[$inst getMaster] findMTerm $net_name] getMPins] 0]
  set layer [[[lindex [$pin getGeometry] 0] getTechLayer] getName]
  set box   [coords [$inst getBBox]]
  set count 0
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] && [lindex [via_layers $wire] 0] eq $layer && [overlap [coords $wire] $box]} {
        incr count
      }
    }
  }
  return $count
}

set supply_faults 0
foreach inst [concat [dict values $srams] [dict values $tiles]] {
  set counts [lmap net_name {VDD VSS} {supply_vias $inst $net_name}]
  puts [format "Supply %-16s VDD %4d vias, VSS %4d vias" [$inst getName] {*}$counts]
  if {[lsearch $counts 0] >= 0} {
    incr supply_faults
  }
}

# Blockers: the macros and the M4 supply shapes within a micron of an SRAM
set micron [ord::microns_to_dbu 1.0]
set strips {}
foreach inst [dict values $srams] {
  lassign [coords [$inst getBBox]] x0 y0 x1 y1
  lappend strips [list [expr {$x0 - $micron}] $y0 $x0 $y1] [list $x1 $y0 [expr {$x1 + $micron}] $y1]
}
set blockers {}
foreach inst [concat [dict values $tiles] [dict values $srams]] {
  lappend blockers [coords [$inst getBBox]]
}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] ? "M4" ni [via_layers $wire] : [[$wire getTechLayer] getName] ne "M4"} {
        continue
      }
      foreach strip $strips {
        if {[overlap [coords $wire] $strip]} {
          lappend blockers [coords $wire]
          break
        }
      }
    }
  }
}

# M4 tracks across the die, by their y in database units
set m4_tracks {}
foreach y [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY] {
  dict set m4_tracks $y 1
}

set access_faults 0
set pin_count 0
dict for {name inst} $srams {
  lassign [coords [$inst getBBox]] left - right -
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr pin_count
    lassign [coords [$iterm getBBox]] x0 y0 x1 y1
    if {$x0 <= $left} {
      set escape [list [expr {$left - $micron}] $y0 [expr {$left - 1}] $y1]
    } else {
      set escape [list [expr {$right + 1}] $y0 [expr {$right + $micron}] $y1]
    }
    set free [expr {($x0 <= $left || $x1 >= $right) && [dict exists $m4_tracks [expr {($y0 + $y1) / 2}]]}]
    foreach blocker $blockers {
      if {[overlap $blocker $escape]} {
        set free 0
      }
    }
    if {!$free} {
      puts "No access from the channel: [$inst getName]/[[$iterm getMTerm] getName]"
      incr access_faults
    }
  }
}
puts "SRAM check: $supply_faults macros with an unconnected supply, $access_faults of $pin_count SRAM pins without access from their channel"
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db  $build/floorplan/$design.odb
write_def $build/floorplan/$design.def

if {$supply_faults > 0 || $access_faults > 0} {
  error "floorplan: $supply_faults macros with an unconnected supply, $access_faults SRAM pins without access"
}
