# ============================================================================
# scan_stitch.tcl : engine scan chains by clock and placement
# ============================================================================
# The tiles' chains reach scan ports 0 to 15 through the netlist. Here the
# top's own flops are stitched: clk flops on ports 16 to 29 and aclk flops on
# 30 and 31. Each clock's flops are cut into horizontal bands of equal count,
# one a chain. A chain runs west along the north half of its band and back
# east along the south half, so that it starts and ends at the east edge,
# near its ports. SDFH has only QN, so every link inverts the shifted data.

set block [ord::get_db_block]

proc scan_bterm {block name index} {
  set bterm [$block findBTerm "$name\[$index\]"]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name\[$index\]"
  }
  return $bterm
}

# Flops of one clock, as {x y inst}, by the clock's register set
proc scan_flops {clock} {
  set block [ord::get_db_block]
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $x $y $inst]
    }
  }
  return $flops
}

# Chains of one clock on the given port indices, north band first
proc scan_stitch_clock {clock indices max_length} {
  global scan_lengths scan_pin_heights
  set block [ord::get_db_block]
  set flops [lsort -integer -decreasing -index 1 [scan_flops $clock]]
  set chains [llength $indices]
  set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]
  if {$per_chain > $max_length} {
    error "scan_stitch: $clock needs chains of $per_chain flops, over $max_length"
  }

  for {set chain 0} {$chain < $chains} {incr chain} {
    set index [lindex $indices $chain]
    set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

    # North half westward, south half eastward
    set half [expr {[llength $band] / 2}]
    set north [lsort -integer -decreasing -index 0 [lrange $band 0 [expr {$half - 1}]]]
    set south [lsort -integer -index 0 [lrange $band $half end]]
    set order [lmap flop [concat $north $south] { lindex $flop 2 }]

    # Scan input port to the first flop, each QN to the next flop's SI
    set scan_in [scan_bterm $block scan_in $index]
    set source [$scan_in getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block [$scan_in getName]]
      $scan_in connect $source
    }
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $source
      set source [[$inst findITerm QN] getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block [$inst getName]_scan_qn]
        [$inst findITerm QN] connect $source
      }
    }

    # Last QN to the scan_out port, in place of the tie at its buffer
    set scan_out [scan_bterm $block scan_out $index]
    set driver {}
    foreach iterm [[$scan_out getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "scan_stitch: [$scan_out getName] has no buffer to take the chain"
    }
    set buffer_input [$driver findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $source
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
    # The port buffer moves to the chain's end
    lassign [[lindex $order end] getLocation] end_x end_y
    $driver setLocation $end_x $end_y

    set first_y [lindex [[lindex $order 0] getLocation] 1]
    dict set scan_pin_heights $index [list $first_y $end_y]
    lappend scan_lengths [list $clock $index [llength $order]]
  }
}

set scan_lengths {}
set scan_pin_heights {}
scan_stitch_clock clk  {16 17 18 19 20 21 22 23 24 25 26 27 28 29} 2000
scan_stitch_clock aclk {30 31} 2000

# ----------------------------------------------------------------------------
# Chain ends against their ports
# ----------------------------------------------------------------------------
# The ports stay where the floorplan put them, on the pins of release 1.2,
# which stood at the band heights of that release's placement. The offset of
# each chain's first and last flop from its ports is reported.
dict for {index heights} $scan_pin_heights {
  set offsets {}
  foreach name {scan_in scan_out} height $heights {
    set box [[lindex [[scan_bterm $block $name $index] getBPins] 0] getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend offsets [format "%s %.1f um" $name [ord::dbu_to_microns [expr {abs($height - $pin_y)}]]]
  }
  puts "Scan chain $index ends: [join $offsets {, }] in height from their ports"
}

foreach length $scan_lengths {
  puts "Scan chain [lindex $length 1] ([lindex $length 0]): [lindex $length 2] flops"
}
