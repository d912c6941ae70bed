# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ============================================================================

# The scan flops are split by x into as many bands as there are scan_in
# ports, west to east, and each band is walked in a serpentine of horizontal
# strips from north to south, so that each scan input goes to its nearest
# neighbour. SDFH has only QN, so every link inverts the shifted data.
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

  # Strips from the north edge, alternately west to east and east to west
  set keyed {}
  foreach flop $band {
    lassign $flop x y inst
    set row [expr {-($y / $strip)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $flop 2 }]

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

  # Last QN to the scan_out port, through the cell that drives the port
  set port_net [[lindex $scan_outputs $chain] getNet]
  set driver {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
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
  } else {
    error "scan_stitch: [[lindex $scan_outputs $chain] getName] has no buffer to take the chain"
  }
  lappend lengths [llength $order]
}

puts "Scan stitch: $chains chains of [join $lengths {, }] flops"
