# ============================================================================
# scan_reorder.tcl : scan chains reordered along the built clock tree
# ============================================================================
# The chains are stitched by placement, before the clock tree exists, so two
# neighbouring flops of a chain often hang on clock branches that part near
# the root. Their link then needs hold delay for the whole unshared part of
# both branches under the derate, and hold repair puts a buffer on nearly
# every such link. Here each chain keeps its flops, its ports and its place
# among the chains, and only the order of its flops changes: the flops are
# walked in the order of the clock tree, depth first, so that each link joins
# two flops of one leaf net where it can, or of the nearest common branch.
# At every branch the subtrees and the leaf's own flops are taken nearest
# first from where the walk stands, which keeps the links short.
#
# scan_reorder_chain SCAN_IN SCAN_OUT KEEP_LAST reorders the chain between
# the two ports. With KEEP_LAST the flop that ends the chain stays last (the
# tile chooses it beside the scan_out buffer). SDFH has only QN, and each
# link still joins one QN to the next SI, so the chain's polarity per flop is
# unchanged. Buffers and inverters left without a load are removed.

namespace eval scan_reorder {
  variable parent {}
}

# The instance that drives an iterm's net, or "" where a port drives it
proc scan_reorder::driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# The clock-tree cell that drives an instance's clock input
proc scan_reorder::clock_parent {inst} {
  variable parent
  set name [$inst getName]
  if {[dict exists $parent $name]} {
    return [dict get $parent $name]
  }
  set master [[$inst getMaster] getName]
  set driver ""
  foreach pin {CLK A} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      set driver [driver_of $iterm]
      break
    }
  }
  dict set parent $name $driver
  return $driver
}

# Clock-tree cells from the root down to the flop's own leaf driver
proc scan_reorder::clock_path {flop} {
  set path {}
  set node [clock_parent $flop]
  while {$node ne ""} {
    set path [linsert $path 0 [$node getName]]
    if {[llength $path] > 64} {
      error "scan_reorder: clock path of [$flop getName] does not end"
    }
    set node [clock_parent $node]
  }
  return $path
}

# Flop SI pins and port reached from a net through buffers and inverters
# alone. Repair may have put a buffer or a pair of inverters on a link; an
# SI behind an odd number of inverters would not be a link of the stitch.
proc scan_reorder::chain_sinks {net scan_out_name} {
  set inputs {}
  set reaches_out 0
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $scan_out_name && !$inverted} {
        set reaches_out 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        if {$inverted} {
          error "scan_reorder: [$inst getName]/SI behind an odd number of inverters"
        }
        lappend inputs $iterm
      } elseif {([string match BUF* $master] || [string match HB* $master] || [string match INV* $master]) && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$inverted ^ [string match INV* $master]}]]
        }
      }
    }
  }
  return [list $inputs $reaches_out]
}

proc scan_reorder::center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_reorder::distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Depth-first walk of one branch: its subtrees and flops, nearest first
proc scan_reorder::walk {node at} {
  upvar 1 children children flops flops points points
  set items {}
  if {[dict exists $children $node]} {
    foreach child [dict get $children $node] {
      lappend items [list branch $child [dict get $points $child]]
    }
  }
  if {[dict exists $flops $node]} {
    foreach flop [dict get $flops $node] {
      lappend items [list flop $flop [center $flop]]
    }
  }
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance [distance $at [lindex $items 0 2]]
    for {set index 1} {$index < [llength $items]} {incr index} {
      set here [distance $at [lindex $items $index 2]]
      if {$here < $best_distance} {
        set best $index
        set best_distance $here
      }
    }
    lassign [lindex $items $best] kind item point
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend order $item
      set at $point
    } else {
      set part [walk $item $at]
      set order [concat $order $part]
      set at [center [lindex $part end]]
    }
  }
  return $order
}

proc scan_reorder_chain {scan_in_name scan_out_name keep_last} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm $scan_in_name]
  set scan_out [$block findBTerm $scan_out_name]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    error "scan_reorder: no chain between $scan_in_name and $scan_out_name"
  }

  # The chain as stitched: the net that reaches the first SI, each flop in
  # turn, and the buffer that drives the scan_out port
  set head ""
  set chain {}
  set net [$scan_in getNet]
  while {1} {
    lassign [scan_reorder::chain_sinks $net $scan_out_name] inputs reaches_out
    if {[llength $inputs] + $reaches_out != 1} {
      error "scan_reorder: [llength $inputs] scan inputs and $reaches_out ports after [$net getName]"
    }
    if {$reaches_out} {
      break
    }
    set iterm [lindex $inputs 0]
    if {$head eq ""} {
      set head [$iterm getNet]
    }
    set flop [$iterm getInst]
    lappend chain $flop
    if {[llength $chain] > 100000} {
      error "scan_reorder: $scan_in_name does not reach $scan_out_name"
    }
    set net [[$flop findITerm QN] getNet]
  }
  set port_buffer [scan_reorder::driver_of [lindex [[$scan_out getNet] getITerms] 0]]
  if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    error "scan_reorder: $scan_out_name has no port buffer"
  }
  set last ""
  if {$keep_last} {
    set last [lindex $chain end]
    set walked [lrange $chain 0 end-1]
  } else {
    set walked $chain
  }

  # The chain's part of the clock tree, with each branch's mean location
  set children {}
  set flops {}
  set sums {}
  set roots {}
  foreach flop $walked {
    set path [scan_reorder::clock_path $flop]
    if {[llength $path] == 0} {
      error "scan_reorder: [$flop getName] has no clock tree"
    }
    set leaf [lindex $path end]
    dict lappend flops $leaf $flop
    lassign [scan_reorder::center $flop] x y
    set above ""
    foreach node $path {
      if {$above eq ""} {
        if {[lsearch -exact $roots $node] < 0} {
          lappend roots $node
        }
      } elseif {![dict exists $children $above] || [lsearch -exact [dict get $children $above] $node] < 0} {
        dict lappend children $above $node
      }
      lassign [expr {[dict exists $sums $node] ? [dict get $sums $node] : {0 0 0}}] sx sy count
      dict set sums $node [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
      set above $node
    }
  }
  set points {}
  dict for {node sum} $sums {
    lassign $sum sx sy count
    dict set points $node [list [expr {$sx / $count}] [expr {$sy / $count}]]
  }

  # The walk starts where the scan input enters
  set entry [scan_reorder::driver_of [lindex [$head getITerms] 0]]
  set at [expr {$entry ne "" ? [scan_reorder::center $entry] : [scan_reorder::center [lindex $chain 0]]}]
  set order {}
  foreach root $roots {
    set part [scan_reorder::walk $root $at]
    set order [concat $order $part]
    set at [scan_reorder::center [lindex $part end]]
  }
  if {$keep_last} {
    lappend order $last
  }
  if {[llength $order] != [llength $chain] || [llength [lsort -unique $order]] != [llength $chain]} {
    error "scan_reorder: $scan_in_name walked [llength $order] of [llength $chain] flops"
  }

  # Links: head net to the first SI, each QN to the next SI, the last QN to
  # the port buffer
  set source $head
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $source
    set source [[$flop findITerm QN] getNet]
  }
  set buffer_input [$port_buffer findITerm A]
  $buffer_input disconnect
  $buffer_input connect $source

  # Links before and after, in clock-tree terms: a link is local where both
  # flops hang on one leaf net
  set before 0
  set after 0
  foreach list [list $chain $order] name {before after} {
    for {set index 1} {$index < [llength $list]} {incr index} {
      if {[scan_reorder::clock_parent [lindex $list $index]] eq [scan_reorder::clock_parent [lindex $list [expr {$index - 1}]]]} {
        incr $name
      }
    }
  }
  puts "Scan reorder $scan_in_name: [llength $order] flops, [expr {[llength $order] - 1}] links, $before on one leaf before, $after after"
  return [list [llength $order] $before $after]
}

# Buffers and inverters whose output no longer reaches anything go, with
# their nets
proc scan_reorder_sweep {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match INV* $master]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        incr removed
        set again 1
      }
    }
  }
  puts "Scan reorder: $removed buffers and inverters without load removed"
}
