# ============================================================================
# undefined_op.tcl : release 1.2 undefined-opcode flag, functional ECO
# ============================================================================

source flow/common/kit.tcl
source flow/common/reports.tcl
source flow/common/port_clock.tcl
source flow/engine/settings.tcl
source flow/engine/stage_reports.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
set start [clock seconds]

read_db $::env(ECO_START)
source flow/engine/scenes.tcl
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set output $build/functional
file mkdir $output

# The global routes of release 1.1 stay as they are; only the nets that the
# change touches are routed again
global_route -start_incremental

# ============================================================================
# Netlist helpers
# ============================================================================
# Every new cell and net is listed, so that placement, routing and repair
# act on the change alone.
set eco_cells {}
set eco_nets  {}
set touched_nets {}

proc eco_fail {message} {
  error "undefined_op: $message"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $name"
  }
  return $inst
}

# A register of the RTL by its name, whatever suffix synthesis gave its flop
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend registers [regsub {\$_.*$} [$inst getName] {}] $inst
  }
}

# The database keeps the brackets of a flattened name escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc register_inst {name} {
  global registers
  set name [db_name $name]
  if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
    eco_fail "register $name is not one flop"
  }
  return [lindex [dict get $registers $name] 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    eco_fail "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

# The inverted output of a register; the kit's scan flop has only QN
proc register_qn {name} {
  return [pin_net [register_inst $name] QN]
}

# The net behind an input port's buffer
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set buffer [$iterm getInst]
      if {[string match BUF* [[$buffer getMaster] getName]]} {
        return [pin_net $buffer Y]
      }
    }
  }
  eco_fail "port $name has no input buffer"
}

# A net and the cell that drives it must not share a name in the netlist
proc new_net {name} {
  global eco_nets
  set net [odb::dbNet_create [ord::get_db_block] eco_${name}_net]
  if {$net eq "NULL"} {
    eco_fail "net eco_${name}_net exists"
  }
  lappend eco_nets $net
  return $net
}

proc touch {net} {
  global touched_nets
  if {[lsearch -exact $touched_nets $net] < 0} {
    lappend touched_nets $net
  }
}

# One cell: its pins on nets, the last pin its output
proc new_cell {name master connections} {
  global eco_cells
  set cell_master [[ord::get_db] findMaster $master]
  if {$cell_master eq "NULL"} {
    eco_fail "no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell_master [db_name $name]]
  if {$inst eq "NULL"} {
    eco_fail "instance $name exists"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend eco_cells $inst
  return $inst
}

proc gate {name master inputs output} {
  set net [new_net $name]
  new_cell eco_$name $master [concat $inputs [list $output $net]]
  return $net
}

# ----------------------------------------------------------------------------
# Reset copies
# ----------------------------------------------------------------------------
# The reset pipe's last register feeds a tree of buffers and inverters. The
# new logic takes the copy nearest to it, asserted high, so that no long
# wire is added to the reset.
proc reset_copies {register} {
  set copies {}
  set queue [list [list [register_qn $register] 1]]
  set seen {}
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net high
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend copies [list $net $high]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match HB* $master]} {
        lappend queue [list [pin_net $inst Y] $high]
      } elseif {[string match INV* $master]} {
        lappend queue [list [pin_net $inst Y] [expr {!$high}]]
      }
    }
  }
  return $copies
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  eco_fail "net [$net getName] has no driver"
}

proc nearest_reset {register x y name} {
  set best {}
  set best_distance 0
  foreach copy [reset_copies $register] {
    lassign $copy net high
    lassign [net_driver_location $net] copy_x copy_y
    set distance [expr {abs($copy_x - $x) + abs($copy_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  lassign $best net high
  puts [format "ECO reset %s: %s (%s), %.1f um from the logic" $name [$net getName] \
    [expr {$high ? "high" : "low"}] [ord::dbu_to_microns $best_distance]]
  if {$high} {
    touch $net
    return $net
  }
  return [gate ${name}_high INVx1_ASAP7_75t_L [list A $net] Y]
}

# ============================================================================
# Existing signals
# ============================================================================
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set done_n   [register_qn u_sequencer.instant_done]
set op1_n    [register_qn u_sequencer.op\[1\]]
set op2_n    [register_qn u_sequencer.op\[2\]]
set op3_n    [register_qn u_sequencer.op\[3\]]
set acting   [register_qn u_sequencer.core_in_reset]
set address_held_n [register_qn u_control.address_held]
set data_held_n    [register_qn u_control.data_held]
set write_data5_n  [register_qn u_control.write_data\[5\]]
set read_valid_n   [register_qn u_control.read_valid]
for {set bit 0} {$bit < 4} {incr bit} {
  set strobe_n($bit) [register_qn u_control.write_strobe\[$bit\]]
}
for {set bit 0} {$bit < 6} {incr bit} {
  set word_n($bit) [register_qn u_control.write_word\[$bit\]]
}
set read_valid_in [port_net axil_arvalid]
for {set bit 2} {$bit < 8} {incr bit} {
  set address($bit) [port_net axil_araddr\[$bit\]]
}

# Read data bits 5 and 28 and the interrupt output
set rdata5  [register_inst u_control.axil_rdata\[5\]]
set rdata28 [register_inst u_control.axil_rdata\[28\]]
set rdata5_old  [pin_net $rdata5 D]
set rdata28_old [pin_net $rdata28 D]
set irq_buffer {}
foreach iterm [[[$block findBTerm axil_irq] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set irq_buffer [$iterm getInst]
  }
}
if {$irq_buffer eq "" || ![string match BUF* [[$irq_buffer getMaster] getName]]} {
  eco_fail "axil_irq has no output buffer"
}
set irq_old [pin_net $irq_buffer A]

# ============================================================================
# New registers
# ============================================================================
# Each is a scan flop on the clock leaf and scan enable of a neighbour of
# its domain, stitched into the neighbour's chain just ahead of it.
proc new_register {name master neighbour} {
  set neighbour_inst [register_inst $neighbour]
  set clock [pin_net $neighbour_inst CLK]
  set enable [pin_net $neighbour_inst SE]
  set chain_in [pin_net $neighbour_inst SI]
  set short [string map {[ _ ] {}} [regsub {\$_.*$} [lindex [split $name .] end] {}]]
  set qn [new_net ${short}_qn]
  set inst [new_cell $name $master [list CLK $clock SE $enable SI $chain_in QN $qn]]
  set neighbour_si [$neighbour_inst findITerm SI]
  $neighbour_si disconnect
  $neighbour_si connect $qn
  puts "ECO register $name: clock [$clock getName], scan enable [$enable getName],\
    chain ahead of [$neighbour_inst getName]"
  return $inst
}

set toggle  [new_register {u_sequencer.illegal_toggle$_DFFE_PP_} SDFHx1_ASAP7_75t_L u_sequencer.instant_done]
set seen    [new_register {u_control.illegal_seen$_DFF_P_} SDFHx1_ASAP7_75t_L u_control.framing_seen]
set flag    [new_register {u_control.flag_illegal$_DFF_P_} SDFHx1_ASAP7_75t_L u_control.flag_framing]
set enable5 [new_register {u_control.irq_enable[5]$_DFFE_PP_} SDFHx1_ASAP7_75t_L u_control.irq_enable\[4\]]
set toggle_n  [pin_net $toggle QN]
set seen_n    [pin_net $seen QN]
set flag_n    [pin_net $flag QN]
set enable5_n [pin_net $enable5 QN]

# ============================================================================
# Sequencer: toggle on an undefined OP's completion
# ============================================================================
# OP 6 to 15 is op[3] | op[2] & op[1]; the cell gives its complement
lassign [inst_center [register_inst u_sequencer.instant_done]] x y
set core_reset [nearest_reset u_core_reset.stage\[1\] $x $y core_reset]

set op_defined   [gate op_defined OA21x2_ASAP7_75t_L [list A1 $op2_n A2 $op1_n B $op3_n] Y]
set undefined    [gate undefined_done NOR2x1_ASAP7_75t_L [list A $done_n B $op_defined] Y]
set toggle_same  [gate toggle_same XOR2x1_ASAP7_75t_L [list A $toggle_n B $undefined] Y]
set toggle_next  [gate toggle_next NOR2x1_ASAP7_75t_L [list A $core_reset B $toggle_same] Y]
[$toggle findITerm D] connect $toggle_next

# ============================================================================
# Control: receiver, flag and enable
# ============================================================================
lassign [inst_center [register_inst u_control.flag_framing]] x y
set axil_reset [nearest_reset u_axil_reset.stage\[1\] $x $y axil_reset]

# Receiver copies the toggle every cycle
set toggle_copy  [gate toggle_copy INVx1_ASAP7_75t_L [list A $toggle_n] Y]
[$seen findITerm D] connect $toggle_copy
set toggle_moved [gate toggle_moved XOR2x1_ASAP7_75t_L [list A $toggle_n B $seen_n] Y]
set flag_event   [gate flag_event AND2x2_ASAP7_75t_L [list A $acting B $toggle_moved] Y]

# Write decode of STATUS (word 1) and IRQ_ENABLE (word 2) with every strobe
set strobe_missing [gate strobe_missing OR4x1_ASAP7_75t_L \
  [list A $strobe_n(0) B $strobe_n(1) C $strobe_n(2) D $strobe_n(3)] Y]
set write_go     [gate write_go NOR3x1_ASAP7_75t_L \
  [list A $address_held_n B $data_held_n C $strobe_missing] Y]
set word_low     [gate word_low AND4x1_ASAP7_75t_L \
  [list A $word_n(5) B $word_n(4) C $word_n(3) D $word_n(2)] Y]
set word0        [gate word0 INVx1_ASAP7_75t_L [list A $word_n(0)] Y]
set word1        [gate word1 INVx1_ASAP7_75t_L [list A $word_n(1)] Y]
set word_status  [gate word_status AND3x1_ASAP7_75t_L [list A $word_low B $word_n(1) C $word0] Y]
set word_enable  [gate word_enable AND3x1_ASAP7_75t_L [list A $word_low B $word1 C $word_n(0)] Y]
set write_data5  [gate write_data5 INVx1_ASAP7_75t_L [list A $write_data5_n] Y]
set flag_clear   [gate flag_clear AND3x1_ASAP7_75t_L [list A $write_go B $word_status C $write_data5] Y]
set enable_write [gate enable_write AND2x2_ASAP7_75t_L [list A $write_go B $word_enable] Y]

# Flag: a set wins over a clear
set flag_keep    [gate flag_keep NOR2x1_ASAP7_75t_L [list A $flag_n B $flag_clear] Y]
set flag_hold_n  [gate flag_hold_n NOR2x1_ASAP7_75t_L [list A $flag_event B $flag_keep] Y]
set flag_next    [gate flag_next NOR2x1_ASAP7_75t_L [list A $axil_reset B $flag_hold_n] Y]
[$flag findITerm D] connect $flag_next

# Enable bit 5
set enable_keep   [gate enable_keep NOR2x1_ASAP7_75t_L [list A $enable_write B $enable5_n] Y]
set enable_hold_n [gate enable_hold_n AOI21x1_ASAP7_75t_L \
  [list A1 $enable_write A2 $write_data5 B $enable_keep] Y]
set enable_next   [gate enable_next NOR2x1_ASAP7_75t_L [list A $axil_reset B $enable_hold_n] Y]
[$enable5 findITerm D] connect $enable_next

# Interrupt: one more term ahead of the port's buffer
set irq_illegal [gate irq_illegal NOR2x1_ASAP7_75t_L [list A $flag_n B $enable5_n] Y]
set irq_any     [gate irq_any OR2x2_ASAP7_75t_L [list A $irq_old B $irq_illegal] Y]
set irq_input [$irq_buffer findITerm A]
$irq_input disconnect
$irq_input connect $irq_any
touch $irq_old

# ============================================================================
# Control: read data
# ============================================================================
# A read is taken when arvalid and arready are high; arready is the
# AXI4-Lite domain out of reset with no read pending. The new bits are 0 in
# every word that release 1.1 maps, so each joins its D input by an OR.
set read_ready_n [gate read_ready_n NAND2x1_ASAP7_75t_L [list A $read_valid_in B $read_valid_n] Y]
set read_load    [gate read_load NOR2x1_ASAP7_75t_L [list A $axil_reset B $read_ready_n] Y]
set address_high [gate address_high OR4x1_ASAP7_75t_L \
  [list A $address(7) B $address(6) C $address(5) D $address(4)] Y]
set address2_n   [gate address2_n INVx1_ASAP7_75t_L [list A $address(2)] Y]
set address3_n   [gate address3_n INVx1_ASAP7_75t_L [list A $address(3)] Y]
set read_status  [gate read_status NOR3x1_ASAP7_75t_L [list A $address_high B $address(3) C $address2_n] Y]
set read_enable  [gate read_enable NOR3x1_ASAP7_75t_L [list A $address_high B $address3_n C $address(2)] Y]
set flag_value    [gate flag_value INVx1_ASAP7_75t_L [list A $flag_n] Y]
set enable5_value [gate enable5_value INVx1_ASAP7_75t_L [list A $enable5_n] Y]
set read_bit5    [gate read_bit5 AO22x1_ASAP7_75t_L \
  [list A1 $read_status A2 $flag_value B1 $read_enable B2 $enable5_value] Y]

# STATUS bit 28 is the revision's low bit; STATUS and IRQ_ENABLE bit 5 the
# new flag and enable
proc join_data {name register old load value} {
  set joined [gate $name AO21x1_ASAP7_75t_L [list A1 $load A2 $value B $old] Y]
  set input [$register findITerm D]
  $input disconnect
  $input connect $joined
  touch $old
  return $joined
}
join_data rdata5_next $rdata5 $rdata5_old $read_load $read_bit5
join_data rdata28_next $rdata28 $rdata28_old $read_load $read_status

puts "ECO netlist: [llength $eco_cells] cells, [llength $eco_nets] new nets,\
  [expr {[llength $touched_nets] - [llength $eco_nets]}] existing nets touched"

# ============================================================================
# Placement
# ============================================================================
# Each new cell goes to the centre of the pins it connects, the cells of
# the change taken at their own targets in three rounds. A cell is placed
# only over fill cells, which are removed under it, so that no cell of
# release 1.1 moves and no site outside the rows' fill is taken.
proc pin_location {iterm targets} {
  set inst [$iterm getInst]
  if {[dict exists $targets [$inst getName]]} {
    return [dict get $targets [$inst getName]]
  }
  if {![$inst isPlaced]} {
    return {}
  }
  return [inst_center $inst]
}

proc cell_target {inst targets} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    # Clock leaves and scan enables are wide nets: their drivers say little
    if {[[$iterm getMTerm] getName] in {CLK SE}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      set location [pin_location $other $targets]
      if {$location eq ""} {
        continue
      }
      lassign $location x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set targets {}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $eco_cells {
    set target [cell_target $inst $targets]
    if {$target ne ""} {
      dict set targets [$inst getName] $target
    }
  }
}
foreach inst $eco_cells {
  if {![dict exists $targets [$inst getName]]} {
    eco_fail "[$inst getName] connects to nothing placed"
  }
}

# Rows, fill and other cells in the window around the change
set margin [ord::microns_to_dbu 20]
set target_xs [lmap {name xy} $targets {lindex $xy 0}]
set target_ys [lmap {name xy} $targets {lindex $xy 1}]
set window_x0 [expr {[tcl::mathfunc::min {*}$target_xs] - $margin}]
set window_x1 [expr {[tcl::mathfunc::max {*}$target_xs] + $margin}]
set window_y0 [expr {[tcl::mathfunc::min {*}$target_ys] - $margin}]
set window_y1 [expr {[tcl::mathfunc::max {*}$target_ys] + $margin}]

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $window_y0 || [$box yMin] > $window_y1} {
    continue
  }
  lappend rows $row
}
# Cells of each row in the window, keyed by the row's lower edge
set fill_masters $final_fill_cells
set new_cell_names [dict create]
foreach inst $eco_cells {
  dict set new_cell_names [$inst getName] 1
}
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [dict exists $new_cell_names [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < $window_x0 || [$box xMin] > $window_x1 ||
      [$box yMax] < $window_y0 || [$box yMin] > $window_y1} {
    continue
  }
  set fill [expr {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0}]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $fill $inst]
}

# Spans of one row covered by fill alone, as {x0 x1 fill_instances}
proc fill_spans {cells} {
  set spans {}
  set current {}
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x0 x1 fill inst
    if {!$fill || ($current ne "" && $x0 != [lindex $current 1])} {
      if {$current ne ""} {
        lappend spans $current
      }
      set current {}
    }
    if {$fill} {
      if {$current eq ""} {
        set current [list $x0 $x1 [list $inst]]
      } else {
        set current [list [lindex $current 0] $x1 [concat [lindex $current 2] [list $inst]]]
      }
    }
  }
  if {$current ne ""} {
    lappend spans $current
  }
  return $spans
}

set row_spans [dict create]
dict for {row_y cells} $row_cells {
  dict set row_spans $row_y [fill_spans $cells]
}

set removed_fill 0
set placed_distance 0
foreach inst [lsort -command {apply {{a b} {
    # Registers first, then larger cells
    set flop_a [string match SDFH* [[$a getMaster] getName]]
    set flop_b [string match SDFH* [[$b getMaster] getName]]
    if {$flop_a != $flop_b} { return [expr {$flop_b - $flop_a}] }
    return [expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}]
  }}} $eco_cells] {
  lassign [dict get $targets [$inst getName]] target_x target_y
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row $rows {
    set site_width [[$row getSite] getWidth]
    lassign [$row getOrigin] row_x row_y
    if {![dict exists $row_spans $row_y]} {
      continue
    }
    foreach span [dict get $row_spans $row_y] {
      lassign $span x0 x1 fills
      if {$x1 - $x0 < $width} {
        continue
      }
      # Nearest site-aligned start inside the span
      set x [expr {$target_x - $width / 2}]
      set x [expr {max($x0, min($x, $x1 - $width))}]
      set x [expr {$row_x + int(ceil(double($x - $row_x) / $site_width)) * $site_width}]
      if {$x + $width > $x1} {
        set x [expr {$x - $site_width}]
      }
      if {$x < $x0} {
        continue
      }
      set cost [expr {abs($x + $width / 2 - $target_x) + abs($row_y - $target_y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row $x $fills]
      }
    }
  }
  if {$best eq ""} {
    eco_fail "no fill span for [$inst getName] near its target"
  }
  lassign $best cost row x fills
  set y [lindex [$row getOrigin] 1]

  # Fill under the cell goes; the rest of each removed filler is refilled later
  set cells {}
  foreach cell [dict get $row_cells $y] {
    lassign $cell x0 x1 fill other
    if {$fill && $x1 > $x && $x0 < $x + $width} {
      odb::dbInst_destroy $other
      incr removed_fill
    } else {
      lappend cells $cell
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend cells [list $x [expr {$x + $width}] 0 $inst]
  dict set row_cells $y $cells
  dict set row_spans $y [fill_spans $cells]
  set placed_distance [expr {max($placed_distance, $cost)}]
}
puts [format "ECO placement: %d cells, %d fill cells removed, at most %.1f um from a target" \
  [llength $eco_cells] $removed_fill [ord::dbu_to_microns $placed_distance]]
global_connect
check_placement -verbose

# ============================================================================
# Routing
# ============================================================================
# The wires of every net whose pins changed are removed, and those nets
# are routed again, global routes first.
set existing_touched 0
foreach net $touched_nets {
  if {[lsearch -exact $eco_nets $net] >= 0} {
    continue
  }
  incr existing_touched
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO routing: [llength $eco_nets] new nets, $existing_touched existing nets routed again"
global_route -end_incremental

set route_args [list \
  -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer \
  -droute_end_iter 64 \
  -output_drc $output/$design.drc.rpt \
  -verbose 1]
set_thread_count $::env(ROUTE_THREADS)
detailed_route {*}$route_args
set_thread_count $::env(THREADS)

# ============================================================================
# Timing of the change
# ============================================================================
# The ends that the change drives: the new registers' D and SI, the chain
# links behind them, the two read data bits and the interrupt port
proc change_ends {} {
  global eco_cells
  set ends {}
  foreach inst $eco_cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend ends [$inst getName]/D [$inst getName]/SI
      foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend ends [[$iterm getInst] getName]/SI
        }
      }
    }
  }
  foreach name {u_control.axil_rdata[5] u_control.axil_rdata[28]} {
    lappend ends [[register_inst $name] getName]/D
  }
  return $ends
}

proc report_change {label} {
  set worst_setup 1e9
  set worst_hold 1e9
  foreach end [change_ends] {
    set pin [get_pins $end]
    foreach scene {SS TT FF shift_SS shift_FF} {
      set setup [get_property [find_timing_paths -to $pin -path_delay max -scenes $scene] slack]
      set hold  [get_property [find_timing_paths -to $pin -path_delay min -scenes $scene] slack]
      if {$setup ne "" && $setup < $worst_setup} { set worst_setup $setup }
      if {$hold ne "" && $hold < $worst_hold} { set worst_hold $hold }
    }
  }
  set port [get_ports axil_irq]
  foreach scene {SS FF} {
    set setup [get_property [find_timing_paths -to $port -path_delay max -scenes $scene] slack]
    set hold  [get_property [find_timing_paths -to $port -path_delay min -scenes $scene] slack]
    if {$setup ne "" && $setup < $worst_setup} { set worst_setup $setup }
    if {$hold ne "" && $hold < $worst_hold} { set worst_hold $hold }
  }
  puts [format "ECO timing %s: worst setup %.1f ps, worst hold %.1f ps over the change's ends" \
    $label $worst_setup $worst_hold]
  return [list $worst_setup $worst_hold]
}

extract_parasitics -for_timing -ext_model_file $route_rcx_rules
lassign [report_change routed] worst_setup worst_hold
foreach end [change_ends] {
  report_checks -to $end -path_delay min_max -scenes {SS FF} -format end
}

# ============================================================================
# Fill and results
# ============================================================================
filler_placement $final_fill_cells
global_connect
check_placement

# Chains of the top's own flops, traced from their ports through the
# buffers and inverter pairs of repair
proc chain_next {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        lappend found [list port [$port getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        lappend found [list flop $inst]
      } elseif {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]} {
        lappend queue [pin_net $inst Y]
      }
    }
  }
  return $found
}

for {set index 16} {$index < 32} {incr index} {
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  set length 0
  set clock ""
  while 1 {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      eco_fail "chain $index has [llength $next] successors after $length flops"
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$index\]"} {
        eco_fail "chain $index ends at $item"
      }
      break
    }
    incr length
    if {$clock eq ""} {
      set clock [expr {$index < 30 ? "clk" : "aclk"}]
    }
    set net [pin_net $item QN]
  }
  puts "Scan chain $index ($clock): $length flops"
}

set hold_buffers 0
set setup_cells 0
foreach inst [$block getInsts] {
  if {[string match eco_hold_* [$inst getName]]} {
    incr hold_buffers
  } elseif {[string match eco_setup_* [$inst getName]]} {
    incr setup_cells
  }
}
puts "ECO hold buffers: $hold_buffers"
puts "ECO setup cells: $setup_cells"

# Boxes of the new cells and the rerouted nets, for the DRC windows
proc box_microns {box} {
  return [format "%.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
set changed [open $output/changed.txt w]
foreach inst $eco_cells {
  puts $changed "cell [$inst getName] [box_microns [$inst getBBox]]"
}
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    eco_fail "net [$net getName] has no wire after routing"
  }
  puts $changed "net [$net getName] [box_microns [$wire getBBox]]"
}
close $changed

write_db $output/$design.odb
set final $build/final
file mkdir $final
write_db $final/$design.odb
write_def $final/$design.def
write_verilog -remove_cells [concat $final_fill_cells $kit_tap_cell] $final/$design.v
extract_parasitics -for_timing -ext_model_file $route_rcx_rules
write_spef $final/$design.spef
report_stage_results final $final $start
