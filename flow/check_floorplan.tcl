# ============================================================================
# check_floorplan.tcl : placed layout against floorplan and scan targets
# ============================================================================

source flow/common/kit.tcl
source $::env(CHECK_SETTINGS)
set level $::env(CHECK_LEVEL)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set target_aspect        [dict create engine {1.9 2.1} tile {1.1 1.3}]
set target_top_layer     [dict create engine M7 tile M6]
set target_tile_util     {0.65 0.71}
set target_engine_util   0.68
set target_tile_channel  12.0
set target_sram_orients  {R0 R180 MX MY}
set target_chain_flops   2000

set passed 0
set failed 0
set listed 0
# A miss that signoff/pending lists under DESIGN_floorplan_ITEM (the item's
# name in lower case, with an underscore for each run of other characters)
# is printed as OPEN and does not fail the check.
set pending_keys {}
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
if {[file exists $pending_file]} {
  set pending_source [open $pending_file]
  foreach line [split [read $pending_source] \n] {
    if {[string trim $line] ne "" && ![string match "#*" [string trim $line]]} {
      lappend pending_keys [lindex [string trim $line] 0]
    }
  }
  close $pending_source
}

proc verdict {ok name detail} {
  global passed failed listed pending_keys design
  set key "${design}_floorplan_[string trim [regsub -all {[^a-z0-9]+} [string tolower $name] _] _]"
  if {$ok} {
    puts "PASS $name: $detail"
    incr passed
  } elseif {[lsearch -exact $pending_keys $key] >= 0} {
    puts "OPEN $name: $detail (listed in signoff/pending as $key)"
    incr listed
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $::env(CHECK_LEFS)] {
  read_lef $lef
}
if {[catch {read_def $::env(CHECK_DEF)} message]} {
  verdict 0 layout "$::env(CHECK_DEF) cannot be read: $message"
  puts "$passed passed, $failed failed"
  exit 1
}

set block [ord::get_db_block]
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set die_width  [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

set cells {}
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    lappend cells $inst
  } elseif {[$master getName] eq "fme_tile"} {
    regexp {(\d+)$} [$inst getName] -> number
    dict set tiles $number $inst
  } elseif {[$master isBlock]} {
    dict set srams [lindex [split [$inst getName] ./] 0] $inst
  }
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
lassign [dict get $target_aspect $level] low high
set aspect [expr {$die_width / $die_height}]
verdict [expr {$aspect >= $low && $aspect <= $high}] outline \
  [format "die %.2f x %.2f um, %.2f:1, target %.1f to %.1f" $die_width $die_height $aspect $low $high]

set cell_area 0.0
set unplaced 0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set util [expr {$row_area > 0 ? $cell_area / $row_area : 1.0}]
if {$level eq "tile"} {
  lassign $target_tile_util low high
  set ok [expr {$util >= $low && $util <= $high}]
  set limit [format "target %.0f%% to %.0f%%" [expr {100 * $low}] [expr {100 * $high}]]
} else {
  set ok [expr {$util <= $target_engine_util}]
  set limit [format "at most %.0f%%" [expr {100 * $target_engine_util}]]
}
verdict [expr {$ok && $unplaced == 0}] utilization \
  [format "%.1f%% of %.0f um2 of rows, %s, %d cells unplaced" [expr {100 * $util}] $row_area $limit $unplaced]

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
# Edge and position along it of a port's first pin
proc pin_place {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] x0 y0 x1 y1
      set layer [[$box getTechLayer] getRoutingLevel]
      if {$y0 <= $die_y0} { return [list bottom $x0 $layer] }
      if {$y1 >= $die_y1} { return [list top    $x0 $layer] }
      if {$x0 <= $die_x0} { return [list left   $y0 $layer] }
      if {$x1 >= $die_x1} { return [list right  $y0 $layer] }
    }
  }
  return {none 0 0}
}

# Port patterns, edge and span along it
if {$level eq "engine"} {
  set row_start $die_width
  set row_end   0
  dict for {number inst} $tiles {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set row_start [expr {min($row_start, $x0)}]
    set row_end   [expr {max($row_end, $x1)}]
  }
  set centre [expr {$die_width / 2.0}]
  set groups [list \
    {in_*}        bottom [list 0 $row_start] \
    {out_*}       bottom [list $row_end $die_width] \
    {axil_* aclk} left   [list 0 $die_height] \
    {clk rst_n}   top    [list [expr {$centre - $target_tile_channel / 2}] [expr {$centre + $target_tile_channel / 2}]] \
    {scan_*}      right  [list 0 $die_height]]
} else {
  set groups [list {*} top [list 0 $die_width]]
}

set top_level [[[[ord::get_db] getTech] findLayer [dict get $target_top_layer $level]] getRoutingLevel]
set grouped {}
foreach {patterns edge span} $groups {
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [dict exists $grouped $name]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict set grouped $name 1
        incr count
        lassign [pin_place $bterm] side position layer
        if {$side ne $edge || $position < [lindex $span 0] || $position > [lindex $span 1] || $layer > $top_level} {
          lappend wrong $name
        }
        break
      }
    }
  }
  verdict [expr {$count > 0 && [llength $wrong] == 0}] "pins $patterns" \
    [format "%d on the %s edge from %.1f to %.1f um, %d elsewhere %s" $count $edge {*}$span [llength $wrong] [lrange $wrong 0 3]]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
if {$level eq "engine"} {
  set flow_layer $engine_max_layer
} else {
  set flow_layer [lindex [split $floorplan_signal_layers -] end]
}
set high_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high_shapes
    }
  }
}
verdict [expr {$flow_layer eq [dict get $target_top_layer $level] && $high_shapes == 0}] "routing layers" \
  "flow routes signals up to $flow_layer, target [dict get $target_top_layer $level], $high_shapes signal wires above it"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
if {$level eq "tile"} {
  verdict [expr {[dict size $tiles] + [dict size $srams] == 0}] macros "none, the tile holds logic alone"
} else {
  # Orientations: SRAMs never turned, tiles R0 south and MX north in columns
  set faults {}
  dict for {name inst} $srams {
    if {[$inst getOrient] ni $target_sram_orients} {
      lappend faults "$name.u_ram [$inst getOrient]"
    }
  }
  set mid_y [expr {$die_height / 2.0}]
  for {set column 0} {$column < 4} {incr column} {
    set south [dict get $tiles $column]
    set north [dict get $tiles [expr {$column + 4}]]
    lassign [box_um [$south getBBox]] sx0 sy0 sx1 sy1
    lassign [box_um [$north getBBox]] nx0 ny0 nx1 ny1
    if {[$south getOrient] ne "R0" || $sy1 > $mid_y} { lappend faults "[$south getName] [$south getOrient]" }
    if {[$north getOrient] ne "MX" || $ny0 < $mid_y} { lappend faults "[$north getName] [$north getOrient]" }
    if {$sx0 != $nx0} { lappend faults "column $column not aligned" }
  }
  verdict [expr {[dict size $srams] == 12 && [dict size $tiles] == 8 && [llength $faults] == 0}] "macro orientations" \
    "[dict size $srams] SRAMs in $target_sram_orients, [dict size $tiles] tiles R0 south and MX north; faults: [expr {[llength $faults] ? [join $faults {, }] : {none}}]"

  # SRAM pins face a channel: the west SRAM of a spine pair and the west
  # flange are MY, the east ones R0, so the pins face the tiles or the pair
  set faults {}
  foreach pair $engine_spine_pairs {
    lassign $pair west east
    if {[[dict get $srams $west] getOrient] ne "MY"} { lappend faults $west }
    if {[[dict get $srams $east] getOrient] ne "R0"} { lappend faults $east }
  }
  foreach name $engine_west_stack {
    if {[[dict get $srams $name] getOrient] ne "MY"} { lappend faults $name }
  }
  foreach name $engine_east_stack {
    if {[[dict get $srams $name] getOrient] ne "R0"} { lappend faults $name }
  }
  verdict [expr {[llength $faults] == 0}] "SRAM pin edges" \
    "spine pairs MY/R0 facing their channels, flanges pins inward; faults: [expr {[llength $faults] ? [join $faults {, }] : {none}}]"

  # Channels between tiles: at most 12 um and free of cells
  set widest 0.0
  set channels {}
  foreach row {0 4} {
    for {set column 0} {$column < 3} {incr column} {
      lassign [box_um [[dict get $tiles [expr {$row + $column}]] getBBox]] x0 y0 x1 y1
      lassign [box_um [[dict get $tiles [expr {$row + $column + 1}]] getBBox]] next_x0
      set widest [expr {max($widest, $next_x0 - $x1)}]
      lappend channels [list $x1 $y0 $next_x0 $y1]
    }
  }
  set inside 0
  foreach inst $cells {
    set box [box_um [$inst getBBox]]
    foreach channel $channels {
      incr inside [overlap $box $channel]
    }
  }
  verdict [expr {$widest <= $target_tile_channel && $inside == 0}] "tile channels" \
    [format "widest %.2f um, at most %.0f, %d cells inside" $widest $target_tile_channel $inside]

  # Keep-outs: no cell within the halo of a macro
  set intruders {}
  foreach inst [concat [dict values $tiles] [dict values $srams]] {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set zone [list [expr {$x0 - $engine_macro_halo}] [expr {$y0 - $engine_macro_halo}] \
                   [expr {$x1 + $engine_macro_halo}] [expr {$y1 + $engine_macro_halo}]]
    foreach cell $cells {
      if {[overlap [box_um [$cell getBBox]] $zone]} {
        lappend intruders [$cell getName]
      }
    }
  }
  verdict [expr {$engine_macro_halo > 0 && [llength $intruders] == 0}] keep-outs \
    "[llength $intruders] cells within $engine_macro_halo um of a macro [lrange $intruders 0 3]"

  # Supply: nothing on M7, bump pins on M9
  set on_m7 0
  set pins 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
          incr on_m7
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          incr pins [expr {[[$box getTechLayer] getName] eq "M9"}]
        }
      }
    }
  }
  verdict [expr {$on_m7 == 0 && $pins > 0}] "supply layers" \
    "$on_m7 supply wires on M7, $pins supply pins on M9"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Driver of a net, through buffers and inverters: a port name, or the
# instance and pin that drive it
proc net_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {none}
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return [list pin $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {none}
}

set flops 0
set plain {}
set gates 0
set latches 0
set scan_inputs {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr flops
    dict set scan_inputs [$inst getName] [net_source [[$inst findITerm SI] getNet]]
  } elseif {[string match DFF* $master]} {
    lappend plain [$inst getName]
  } elseif {[string match ICG* $master]} {
    incr gates
  } elseif {[regexp {^(DHL|DLL)} $master]} {
    incr latches
  }
}
verdict [expr {$flops > 0 && [llength $plain] == 0}] "scan flops" \
  "$flops scan flops, [llength $plain] plain flops [lrange $plain 0 3]"
verdict [expr {$gates > 0 && $latches == 0}] "clock gates" "$gates clock gates kept, $latches latches"

# A scan input on the scan_en tree is unstitched, as the swap leaves it. A
# stitched chain is followed back from its scan_out port through scan inputs
# and the tiles' own chains to the scan_in port of the same number.
set tied 0
dict for {name source} $scan_inputs {
  if {$source eq {port scan_en}} {
    incr tied
  }
}
set chains 0
set faults {}
set longest 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out(\[(\d+)\])?$} [$bterm getName] -> - number]} {
    continue
  }
  set source [net_source [$bterm getNet]]
  set length 0
  while {[lindex $source 0] eq "pin"} {
    set inst [[lindex $source 1] getInst]
    set pin  [[[lindex $source 1] getMTerm] getName]
    if {[[$inst getMaster] isBlock] && [regsub {^scan_out} $pin scan_in next]} {
      set source [net_source [[$inst findITerm $next] getNet]]
    } elseif {[dict exists $scan_inputs [$inst getName]] && $length <= $target_chain_flops} {
      incr length
      set source [dict get $scan_inputs [$inst getName]]
    } else {
      break
    }
  }
  if {[lindex $source 0] ne "port" || $source eq {port scan_en}} {
    continue
  }
  incr chains
  set longest [expr {max($longest, $length)}]
  if {[lindex $source 1] ne [regsub {^scan_out} [$bterm getName] scan_in] || $length > $target_chain_flops} {
    lappend faults "[$bterm getName] from [lindex $source 1] over $length flops"
  }
}
verdict [expr {[llength $faults] == 0 && $tied + $longest > 0}] "scan chains" \
  "$chains chains stitched at this level, longest $longest flops of it, at most $target_chain_flops; $tied of $flops scan inputs still on scan_en; faults: [expr {[llength $faults] ? [join [lrange $faults 0 3] {, }] : {none}}]"

puts "$passed passed, $failed failed, $listed listed"
exit [expr {$failed > 0}]
