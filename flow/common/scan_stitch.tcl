# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ============================================================================

# The scan flops are split by x into as many bands as there are scan_in
# ports, west to east, and each band is walked in a serpentine of horizontal
# strips, so that each scan input goes to its nearest neighbour. The walk
# starts at the strip farthest from the chain's scan_out buffer and ends at
# the flop next to it: the launch clock's latency leaves the output less
# time than the input, so the long wire goes to the input side. SDFH has
# only QN, so every link inverts the shifted data.
# The chain's last QN takes the place of the tie net at its scan_out buffer.
# Needs scan_strip_height (um) from the settings.

set block [ord::get_db_block]

proc scan_port_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
      lappend bits [list $index $bterm]
    }
  }
  lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

set scan_inputs  [scan_port_bits $block scan_in]
set scan_outputs [scan_port_bits $block scan_out]
set chains [llength $scan_inputs]
if {$chains == 0 || $chains != [llength $scan_outputs]} {
  error "scan_stitch: $chains scan inputs and [llength $scan_outputs] scan outputs"
}

# Flops by location
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
if {[llength $flops] < $chains} {
  error "scan_stitch: [llength $flops] scan flops for $chains chains"
}
set flops [lsort -integer -index 0 $flops]

set strip [ord::microns_to_dbu $scan_strip_height]
set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

  # The buffer that drives the scan_out port
  set port_net [[lindex $scan_outputs $chain] getNet]
  set driver {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "scan_stitch: [[lindex $scan_outputs $chain] getName] has no buffer to take the chain"
  }
  lassign [$driver getLocation] end_x end_y

  # Strips by distance from the buffer, farthest first. The nearest strip
  # is walked towards the buffer, and the others alternate.
  set band_x [expr {([lindex $band 0 0] + [lindex $band end 0]) / 2}]
  set eastward [expr {$end_x >= $band_x}]
  set keyed {}
  foreach flop $band {
    lassign $flop x y inst
    set row [expr {abs($end_y - $y) / $strip}]
    set along [expr {(($row % 2 == 0) == $eastward) ? $x : -$x}]
    lappend keyed [list $row $along $inst]
  }
  set order [lmap flop [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $keyed]] { lindex $flop 2 }]

  # The last flop drives its own loads besides the scan_out buffer, and its
  # load sets the clock-to-output arc of the tile's view. The flop moved to
  # the end is the one near the buffer with few loads, each load counting
  # as 4 um of distance.
  set last {}
  set last_cost {}
  foreach flop $band {
    lassign $flop x y inst
    set net [[$inst findITerm QN] getNet]
    set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
    set cost [expr {[ord::dbu_to_microns [expr {abs($x - $end_x) + abs($y - $end_y)}]] + 4.0 * $loads}]
    if {$last_cost eq "" || $cost < $last_cost} {
      set last $inst
      set last_cost $cost
    }
  }
  set order [concat [lsearch -all -inline -not -exact $order $last] [list $last]]

  # Scan input port to the first flop, each QN to the next flop's SI
  set source [[lindex $scan_inputs $chain] getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block [[lindex $scan_inputs $chain] getName]]
    [lindex $scan_inputs $chain] connect $source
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

  # Last QN to the scan_out buffer
  set buffer_input [$driver findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $source

  # The tie cell goes with its last load
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  lappend lengths [llength $order]
}

puts "Scan stitch: $chains chains of [join $lengths {, }] flops"
