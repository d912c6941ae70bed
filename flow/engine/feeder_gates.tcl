# ============================================================================
# feeder_gates.tcl : feeder clock gates split into paired clones
# ============================================================================

namespace eval feeder_gates {}

# Width and height of the wider of the two boxes round a list of feeder bit
# pairs, one round their shadow registers and one round their active
# registers, in DBU
proc feeder_gates::spread {pairs} {
  set best {0 0}
  foreach first {5 7} {
    set xs [lmap pair $pairs {lindex $pair $first}]
    set ys [lmap pair $pairs {lindex $pair [expr {$first + 1}]}]
    set box [list \
      [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
      [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {[tcl::mathop::+ {*}$box] > [tcl::mathop::+ {*}$best]} {
      set best $box
    }
  }
  return $best
}

# Widest gap between neighbours of a list of feeder bit pairs sorted along
# one side (index 1 for x, 2 for y), as {gap cut sorted}: the pairs from
# index cut on lie past the gap.
proc feeder_gates::widest_gap {pairs key} {
  set sorted [lsort -integer -index $key [lsort -integer -index 0 $pairs]]
  set widest -1
  set cut 1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i $key] - [lindex $sorted [expr {$i - 1}] $key]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  return [list $widest $cut $sorted]
}

# Feeder bit pairs in groups of at most $size, each within a box of
# half-perimeter $reach and with no gap wider than $gap between neighbours
# along either side (both in DBU). A group over $size is halved across its
# longer side; any other group that breaks a bound is cut at its widest gap,
# so that bits placed apart from their group get clones of their own. In
# run 17 one bit 90 um from the other 17 of its group put 25 fF of wire on
# the clone and 76 ps of slew at TT on all 18 clock pins; bounded to 60 um
# of reach alone, two bits 23 um past a gap from the other 16 sat behind
# 1.7 to 2.0 kohm of clock wire and read 70 to 71 ps, while compact groups
# of up to 58 um read at most 50 ps.
proc feeder_gates::groups {pairs size reach gap} {
  if {[llength $pairs] <= 1} {
    return [list $pairs]
  }
  lassign [feeder_gates::spread $pairs] width height
  lassign [feeder_gates::widest_gap $pairs 1] gap_x cut_x sorted_x
  lassign [feeder_gates::widest_gap $pairs 2] gap_y cut_y sorted_y
  if {[llength $pairs] <= $size && $width + $height <= $reach && max($gap_x, $gap_y) <= $gap} {
    return [list $pairs]
  }
  if {[llength $pairs] > $size} {
    set sorted [expr {$width >= $height ? $sorted_x : $sorted_y}]
    set cut [expr {[llength $sorted] / 2}]
  } elseif {$gap_x >= $gap_y} {
    set sorted $sorted_x
    set cut $cut_x
  } else {
    set sorted $sorted_y
    set cut $cut_y
  }
  return [concat \
    [feeder_gates::groups [lrange $sorted 0 [expr {$cut - 1}]] $size $reach $gap] \
    [feeder_gates::groups [lrange $sorted $cut end] $size $reach $gap]]
}

# One clone of a gate, on the gate's inputs, driving its own clock net
proc feeder_gates::clone {block gate name x y} {
  set clone [odb::dbInst_create $block [$gate getMaster] $name]
  foreach pin {CLK ENA SE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block $name.gclk]
  $net setSigType CLOCK
  [$clone findITerm GCLK] connect $net
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  return $net
}

# Removes a gate once its registers have moved to the clones
proc feeder_gates::remove {gate} {
  set net [[$gate findITerm GCLK] getNet]
  odb::dbInst_destroy $gate
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Each feeder bit k copies shadow[k] into active[k]. The feeder's shadow and
# active gates are replaced by clone pairs, one pair for each group of nearby
# bits, so that the two gated branches of a bit part only at its pair.
# Returns the pairs as {shadow_clone active_clone} instance names.
proc feeder_gates::split {feeder size reach gap} {
  set block [ord::get_db_block]
  set shadow_gate [$block findInst $feeder.u_shadow_gate.u_icg]
  set active_gate [$block findInst $feeder.u_active_gate.u_icg]
  if {$shadow_gate eq "NULL" || $active_gate eq "NULL"} {
    error "feeder_gates: no clock gates in $feeder"
  }

  set pairs {}
  for {set bit 0} {true} {incr bit} {
    set shadow [$block findInst "$feeder.shadow\[$bit\]\$_DFF_P_"]
    set active [$block findInst "$feeder.active\[$bit\]\$_DFF_P_"]
    if {$shadow eq "NULL" && $active eq "NULL"} {
      break
    }
    if {$shadow eq "NULL" || $active eq "NULL"} {
      error "feeder_gates: $feeder bit $bit has only one of its registers"
    }
    lassign [$shadow getLocation] shadow_x shadow_y
    lassign [$active getLocation] active_x active_y
    lappend pairs [list $bit [expr {($shadow_x + $active_x) / 2}] \
      [expr {($shadow_y + $active_y) / 2}] $shadow $active \
      $shadow_x $shadow_y $active_x $active_y]
  }
  foreach gate [list $shadow_gate $active_gate] {
    set loads [expr {[llength [[[$gate findITerm GCLK] getNet] getITerms]] - 1}]
    if {$loads != [llength $pairs]} {
      error "feeder_gates: [$gate getName] drives $loads registers, not [llength $pairs]"
    }
  }

  # The clones take their gate's name as the database holds it, with its
  # brackets escaped as in every name from the netlist; a database read back
  # from the DEF finds no instance whose name holds bare brackets, and the
  # sign-off then left 788 nets of the clones without parasitics.
  set clones {}
  set group_number 0
  foreach group [feeder_gates::groups $pairs $size $reach $gap] {
    set x [expr {round([tcl::mathop::+ {*}[lmap pair $group {lindex $pair 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap pair $group {lindex $pair 2}]] / double([llength $group]))}]
    set shadow_name "[$shadow_gate getName]_$group_number"
    set active_name "[$active_gate getName]_$group_number"
    set shadow_net [feeder_gates::clone $block $shadow_gate $shadow_name $x $y]
    set active_net [feeder_gates::clone $block $active_gate $active_name $x $y]
    foreach pair $group {
      set clock [[lindex $pair 3] findITerm CLK]
      $clock disconnect
      $clock connect $shadow_net
      set clock [[lindex $pair 4] findITerm CLK]
      $clock disconnect
      $clock connect $active_net
    }
    lappend clones [list $shadow_name $active_name]
    incr group_number
  }
  feeder_gates::remove $shadow_gate
  feeder_gates::remove $active_gate
  return $clones
}

# Hangs each active clone on the clock net of its shadow clone
proc feeder_gates::pair_leaves {clones} {
  set block [ord::get_db_block]
  set moved 0
  foreach pair $clones {
    lassign $pair shadow_name active_name
    set leaf [[[$block findInst $shadow_name] findITerm CLK] getNet]
    set clock [[$block findInst $active_name] findITerm CLK]
    if {[$clock getNet] ne $leaf} {
      $clock disconnect
      $clock connect $leaf
      incr moved
    }
  }
  return $moved
}

# The builder sizes each clone and may buffer below it, each pair member
# apart. Its buffers below the clones are taken out, and both members take
# one cell, so that a bit's two branches match.
proc feeder_gates::even_pairs {clones master} {
  set block [ord::get_db_block]
  set removed 0
  foreach pair $clones {
    foreach name $pair {
      set net [[[$block findInst $name] findITerm GCLK] getNet]
      while {true} {
        set buffers {}
        foreach iterm [$net getITerms] {
          if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend buffers [$iterm getInst]
          }
        }
        if {[llength $buffers] == 0} {
          break
        }
        foreach buffer $buffers {
          set below [[$buffer findITerm Y] getNet]
          foreach iterm [$below getITerms] {
            if {[$iterm getInst] ne $buffer} {
              $iterm disconnect
              $iterm connect $net
            }
          }
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $below
          incr removed
        }
      }
      foreach iterm [$net getITerms] {
        set cell [[[$iterm getInst] getMaster] getName]
        if {[$iterm getInst] ne [$block findInst $name] && ![string match SDF* $cell]} {
          error "feeder_gates: $name drives $cell, not only registers"
        }
      }
      replace_cell $name $master
    }
  }
  return $removed
}

# Late clock arrival at the first register of each clone, in one scene
proc feeder_gates::arrivals {clones scene} {
  set block [ord::get_db_block]
  set times [dict create]
  foreach pair $clones {
    foreach name $pair {
      set pin ""
      set nets [list [[[$block findInst $name] findITerm GCLK] getNet]]
      while {$pin eq "" && [llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[$inst getMaster] getName]]} {
            set pin "[$inst getName]/CLK"
            break
          }
          if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            lappend nets [[$inst findITerm Y] getNet]
          }
        }
      }
      if {$pin eq ""} {
        error "feeder_gates: $name clocks no register"
      }
      set pin [string map {[ \\[ ] \\]} $pin]
      with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
      if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "feeder_gates: no clock arrival at $pin"
      }
      dict set times $name $late
    }
  }
  return $times
}

# Taking out the builder's buffers below a clone makes its registers early
# against the tree that was balanced for them. Where a pair lost more than
# half a buffer on average, one buffer goes in above both clones, so that
# the pair keeps one clock net and its registers their planned arrival.
# Every clone is then kept by dont_touch, so that repair sizes no member of
# a pair alone.
proc feeder_gates::restore {clones planned built buffer_cell least_loss} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set inserted 0
  foreach pair $clones {
    lassign $pair shadow_name active_name
    set loss [expr {([dict get $planned $shadow_name] + [dict get $planned $active_name] \
      - [dict get $built $shadow_name] - [dict get $built $active_name]) / 2.0}]
    if {$loss < $least_loss} {
      continue
    }
    set shadow [$block findInst $shadow_name]
    set active [$block findInst $active_name]
    set leaf [[$shadow findITerm CLK] getNet]
    set buffer [odb::dbInst_create $block $master ${shadow_name}_clock]
    set net [odb::dbNet_create $block ${shadow_name}_clock.y]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $net
    foreach gate [list $shadow $active] {
      set clock [$gate findITerm CLK]
      $clock disconnect
      $clock connect $net
    }
    lassign [$shadow getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr inserted
  }
  foreach pair $clones {
    foreach name $pair {
      [$block findInst $name] setDoNotTouch 1
    }
  }
  return $inserted
}
