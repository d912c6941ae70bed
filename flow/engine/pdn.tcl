# ============================================================================
# pdn.tcl : engine power grid, M8/M9 mesh and bump pins
# ============================================================================
# M7 carries no power: it is the top's only signal layer over the tiles.

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width $engine_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $engine_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $engine_m5_width -spacing $engine_m5_spacing \
  -pitch $engine_m5_pitch -offset $engine_m5_offset
add_pdn_stripe -grid core -layer M6 -width $engine_m6_width -spacing $engine_m6_spacing \
  -pitch $engine_m6_pitch -offset $engine_m6_offset

# An offset places a strap's centre. An M8 strap sits half an M6 pitch past
# an M6 pair's centre, in the gap between two pairs, and the rails alternate
# from one gap to the next.
set m6_pair_centre [expr {$engine_m6_offset + ($engine_m6_width + $engine_m6_spacing) / 2.0}]
add_pdn_stripe -grid core -layer M8 -width $engine_mesh_width \
  -spacing [expr {$engine_m6_pitch - $engine_mesh_width}] \
  -pitch [expr {2.0 * $engine_m6_pitch}] \
  -offset [expr {$m6_pair_centre + $engine_m6_pitch / 2.0}] \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $engine_mesh_width \
  -spacing [expr {$engine_m9_pitch / 2.0 - $engine_mesh_width}] \
  -pitch $engine_m9_pitch -offset $engine_m9_offset -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch $engine_cut_pitch \
  -max_columns $engine_stack_columns -dont_use_vias $engine_stack_barred_vias
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $engine_cut_pitch

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# SRAM supply pins are M4 strips across the macro, reached from the M5
# straps that pass over it. With no halo the rows beside an SRAM keep the
# straps that feed their rails.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $engine_sram_master -halo 0
add_pdn_connect -grid sram -layers {M4 M5}

# Tile supply pins are M6 strips, reached from the M9 straps over the tile
define_pdn_grid -name tile -voltage_domains CORE -macro -cells $engine_tile_master -halo 0
add_pdn_connect -grid tile -layers {M6 M9} -cut_pitch $engine_cut_pitch \
  -max_columns $engine_stack_columns -dont_use_vias $engine_stack_barred_vias

pdngen -failed_via_report $build/floorplan/pdn_failed_vias.rpt

# ----------------------------------------------------------------------------
# Bump pins
# ----------------------------------------------------------------------------
# The bumps of each rail lie on a 50 um grid about the die centre, the VDD
# grid a quarter pitch below and left of it and the VSS grid a quarter pitch
# above and right, so the two rails are half a pitch apart. Under each pad
# every M9 strap of its rail becomes a pin of the supply, clipped to the pad
# and the die.
proc bump_pins {net_name offset} {
  global engine_pad_pitch engine_pad_size
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set net   [$block findNet $net_name]
  set half  [ord::microns_to_dbu [expr {$engine_pad_size / 2.0}]]
  set pitch [ord::microns_to_dbu $engine_pad_pitch]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial

  set start_x [expr {([$die xCenter] + [ord::microns_to_dbu $offset]) % $pitch}]
  set start_y [expr {([$die yCenter] + [ord::microns_to_dbu $offset]) % $pitch}]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps $wire
      }
    }
  }

  set pads 0
  set pins 0
  for {set x $start_x} {$x < [$die xMax]} {incr x $pitch} {
    for {set y $start_y} {$y < [$die yMax]} {incr y $pitch} {
      set low  [expr {max($y - $half, [$die yMin])}]
      set high [expr {min($y + $half, [$die yMax])}]
      incr pads
      foreach strap $straps {
        set strap_x [expr {([$strap xMin] + [$strap xMax]) / 2}]
        if {abs($strap_x - $x) <= $half} {
          set pin [odb::dbBPin_create $bterm]
          odb::dbBox_create $pin [$strap getTechLayer] [$strap xMin] $low [$strap xMax] $high
          $pin setPlacementStatus FIRM
          incr pins
        }
      }
    }
  }
  puts "Bump pins: $net_name $pads pads, $pins pins on M9"
}

set quarter [expr {$engine_pad_pitch / 4.0}]
bump_pins VDD -$quarter
bump_pins VSS $quarter
