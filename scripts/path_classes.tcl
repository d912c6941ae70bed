# ============================================================================
# path_classes.tcl : setup slack by path class at one stage
# ============================================================================

source flow/common/kit.tcl
source $::env(LAYOUT_HOOKS)
set level    $::env(CLASS_LEVEL)
set stage    $::env(CLASS_STAGE)
set database $::env(CLASS_DB)
set output   $::env(CLASS_OUT)
source flow/$level/settings.tcl
set_thread_count $::env(THREADS)
set start [clock seconds]

# ----------------------------------------------------------------------------
# Groups of startpoints and endpoints
# ----------------------------------------------------------------------------
# Each startpoint and endpoint joins the first group that it matches. Kinds:
# port (port name), cell (instance name of a register or macro), clock
# (registers of that clock), pin (full pin name at a macro or register), gate
# (enable pin of the clock gates whose name matches) and scan (scan input and
# scan enable pins of the scan flops). A cell endpoint is every data pin of
# the instance but those two. Patterns are regular expressions.
set groups(tile,start) {
  {input_ports     port  {.}}
  {accumulator     cell  {^u_accumulator\.accumulator\[}}
  {selects         cell  {^(hold|seed)_select_t3\$}}
  {seed            cell  {^u_local_registers\.read_value\[}}
  {tree_sum        cell  {^u_reduction_tree\.sum\[}}
  {registers       cell  {.}}
}
set groups(tile,end) {
  {scan_inputs     scan  {.}}
  {scan_ports      port  {^scan_out}}
  {output_ports    port  {.}}
  {gate_enables    gate  {\.u_clock_gate\.u_icg$}}
  {accumulator     cell  {^u_accumulator\.accumulator\[}}
  {tree_sum        cell  {^u_reduction_tree\.sum\[}}
  {multiplier      cell  {^g_lane\[\d+\]\.u_multiplier\.}}
  {locals          cell  {^u_local_registers\.}}
  {writeback       cell  {^u_writeback\.}}
  {control         cell  {^[^.]+$}}
}

set sram_names {^(brick\d|pdata|opstore\d|lout\d|presult)\.u_ram$}
set groups(engine,start) [subst -nocommands -nobackslashes {
  {aclk_registers  clock aclk}
  {axil_ports      port  {^axil_}}
  {stream_ports    port  {^(in_data|in_valid|in_last|out_ready)}}
  {reset_port      port  {^rst_n$}}
  {scan_ports      port  {^scan_}}
  {srams           cell  {$sram_names}}
  {tiles           cell  {^u_tile\d$}}
  {generator       cell  {^u_generator\.}}
  {registers       cell  {.}}
}]
set groups(engine,end) [subst -nocommands -nobackslashes {
  {scan_inputs     scan  {.}}
  {scan_ports      port  {^scan_out}}
  {aclk_registers  clock aclk}
  {axil_ports      port  {^axil_}}
  {stream_ports    port  {^(in_ready|out_data|out_valid|out_last)}}
  {aclk_gates      gate  {^u_control\.}}
  {feeder_gates    gate  {^g_feeder\[\d+\]\.u_feeder\.}}
  {gate_enables    gate  {.}}
  {srams           cell  {$sram_names}}
  {tile_broadcast  pin   {^u_tile\d/bc_}}
  {tiles           cell  {^u_tile\d$}}
  {broadcast       cell  {^u_coefficient_path\.(window|lane_|feed_|g_column\[)}}
  {generator       cell  {^u_generator\.}}
  {stream_registers cell {^u_(input_router|output_stream)\.}}
  {feeders         cell  {^g_feeder\[\d+\]\.u_feeder\.}}
  {collector       cell  {^u_collector\.}}
  {control         cell  {^(u_sequencer|u_tile_hold|u_coefficient_path|u_core_reset|u_port_reset|g_column\[\d+\]\.u_column_reset)\.}}
}]

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------
# A path between a start group and an end group belongs to the first class
# with a rule that names both, * standing for every group. Paths that no
# rule names are listed as unclassed.
set classes(tile) {
  {"scan links"          "scan inputs of the scan flops and the scan outputs"
    {{* {scan_inputs scan_ports}}}}
  {"input ports"         "input ports to the tile input registers"
    {{input_ports *}}}
  {"output ports"        "write-back registers to the output ports"
    {{* output_ports}}}
  {"clock gate enables"  "write index to the local register clock gates"
    {{* gate_enables}}}
  {"accumulate loop"     "accumulator, its select registers and the seed read into the accumulator"
    {{{accumulator selects seed} accumulator}}}
  {"reduction tree"      "lane products to the tree sum, and the sum into the accumulator"
    {{* tree_sum} {tree_sum accumulator}}}
  {"multiplier stages"   "input registers to the lane multiplier stages"
    {{* multiplier}}}
  {"locals, write-back"  "local registers, their read and the write-back rounding"
    {{* {locals writeback}}}}
  {"beat control"        "input registers and the beat control pipeline"
    {{* control}}}
}

set classes(engine) {
  {"scan links"          "scan inputs of the scan flops and the scan outputs"
    {{* {scan_inputs scan_ports}}}}
  {"AXI4-Lite"           "aclk registers, clock gates and AXI4-Lite ports among themselves"
    {{{aclk_registers axil_ports} {aclk_registers aclk_gates axil_ports}}}}
  {"aclk-clk crossings"  "clk to aclk and aclk to clk"
    {{{aclk_registers axil_ports} *} {* {aclk_registers aclk_gates axil_ports}}}}
  {"SRAM reads"          "from the SRAM outputs"
    {{srams *}}}
  {"SRAM writes"         "to the SRAM address, enable and data inputs"
    {{* srams}}}
  {"clock gate enables"  "to the enables of the tile, coefficient path, generator, collector and stream clock gates"
    {{* gate_enables}}}
  {"tile ports"          "to the tile inputs but the broadcast, and from the tile outputs"
    {{tiles *} {* tiles}}}
  {"monomial generator"  "to and from the generator registers"
    {{generator *} {* generator}}}
  {"broadcast"           "window, lane and distribution registers and the bc_ ports of the tiles"
    {{* {broadcast tile_broadcast}}}}
  {"stream entry, exit"  "stream ports, input router and output stream registers"
    {{stream_ports *} {* {stream_ports stream_registers}}}}
  {"operand feeders"     "to the feeder registers and the enables of their clock gates"
    {{* {feeders feeder_gates}}}}
  {"write-back collector" "to the collector registers"
    {{* collector}}}
  {"sequencer, control"  "sequencer, tile hold, read stage of the coefficient path and resets"
    {{reset_port *} {* control}}}
}

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# ----------------------------------------------------------------------------
# Database, scenes and wires as the stage reports read them
# ----------------------------------------------------------------------------
if {[file extension $database] eq ".def"} {
  read_lef $kit_tech_lef
  foreach lef $kit_cell_lefs {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
source flow/$level/scenes.tcl

if {$level eq "tile"} {
  set clock_layer $place_clock_layer
} else {
  set clock_layer $engine_place_clock_layer
}
switch -- $stage {
  place {
    read_modes
    set_wire_rc -clock -layer $clock_layer
    estimate_parasitics -placement
    set clocks "ideal clocks"
  }
  cts {
    set_wire_rc -clock -layer $clock_layer
    if {$level eq "engine"} {
      layout_estimate_rules $route_rcx_rules
    }
    set ::clock_tree_built 1
    read_modes
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set clocks "propagated clocks"
  }
  route - eco - final {
    set ::clock_tree_built 1
    read_modes
    set_propagated_clock [all_clocks]
    extract_parasitics -for_timing -ext_model_file $route_rcx_rules
    set clocks "propagated clocks"
  }
  default {
    error "path_classes: unknown stage $stage"
  }
}
set scene SS

# ----------------------------------------------------------------------------
# Group members
# ----------------------------------------------------------------------------
# The first group of the table whose kind is allowed and whose pattern
# matches; a port is its own instance
proc match_group {table kinds name instance} {
  global clock_cells
  foreach entry $table {
    lassign $entry group kind pattern
    if {$kind ni $kinds} {
      continue
    }
    switch -- $kind {
      clock   { set found [dict exists $clock_cells $pattern $instance] }
      cell    -
      gate    { set found [regexp -- $pattern $instance] }
      default { set found [regexp -- $pattern $name] }
    }
    if {$found} {
      return $group
    }
  }
  return other
}

proc instance_of {pin_name} {
  set slash [string last / $pin_name]
  if {$slash < 0} {
    return $pin_name
  }
  return [string range $pin_name 0 [expr {$slash - 1}]]
}

set clock_cells {}
foreach entry [concat $groups($level,start) $groups($level,end)] {
  lassign $entry group kind pattern
  if {$kind eq "clock"} {
    foreach cell [all_registers -cells -clock [get_clocks $pattern]] {
      dict set clock_cells $pattern [get_full_name $cell] 1
    }
  }
}

proc add_member {side group name object} {
  global ${side}_group ${side}_members ${side}_object
  dict set ${side}_group $name $group
  dict lappend ${side}_members $group $object
  dict set ${side}_object $name $object
}

# Startpoints: registers and macros by instance, input ports but the clocks
set start_group {}
set start_members {}
set start_object {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  add_member start [match_group $groups($level,start) {cell clock} $name $name] $name $cell
}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  add_member start [match_group $groups($level,start) port $name $name] $name $port
}

# Endpoints: data pins of registers and macros, clock gate enables, outputs
set end_group {}
set end_members {}
set end_object {}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {[get_property $pin lib_pin_name] in {SI SE}} {
    set kinds scan
  } else {
    set kinds {pin cell clock}
  }
  add_member end [match_group $groups($level,end) $kinds $name [instance_of $name]] $name $pin
}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set pin [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  set name [get_full_name $pin]
  add_member end [match_group $groups($level,end) gate $name [get_full_name $gate]] $name $pin
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  add_member end [match_group $groups($level,end) port $name $name] $name $port
}

# A group that matches nothing leaves its classes empty, whatever they report
foreach side {start end} {
  set members [set ${side}_members]
  foreach entry $groups($level,$side) {
    set group [lindex $entry 0]
    if {![dict exists $members $group]} {
      fail "$level $side group $group ([lrange $entry 1 end]) matches nothing"
    }
  }
}
set start_names [dict keys $start_members]
set end_names   [dict keys $end_members]

# ----------------------------------------------------------------------------
# Classes over the grid of groups
# ----------------------------------------------------------------------------
proc expand {names all} {
  if {$names eq "*"} {
    return $all
  }
  return $names
}

set owner {}
set class_names {}
foreach entry $classes($level) {
  lassign $entry class description rules
  lappend class_names $class
  set description_of($class) $description
  foreach rule $rules {
    lassign $rule starts ends
    foreach group [concat [expand $starts {}] [expand $ends {}]] {
      if {$group ni [lmap item [concat $groups($level,start) $groups($level,end)] {lindex $item 0}]} {
        error "path_classes: class $class names no group $group"
      }
    }
    foreach start_name [expand $starts $start_names] {
      foreach end_name [expand $ends $end_names] {
        if {![dict exists $owner $start_name,$end_name]} {
          dict set owner $start_name,$end_name $class
        }
      }
    }
  }
}

# One query for each set of end groups that share their start groups
proc queries_of {class} {
  global owner start_names end_names
  set by_starts {}
  foreach end_name $end_names {
    set starts {}
    foreach start_name $start_names {
      set cell_owner [expr {[dict exists $owner $start_name,$end_name] ? [dict get $owner $start_name,$end_name] : ""}]
      if {$cell_owner eq $class} {
        lappend starts $start_name
      }
    }
    if {[llength $starts] > 0} {
      dict lappend by_starts $starts $end_name
    }
  }
  return $by_starts
}

# Worst path to each endpoint of the query, over its start groups
proc query_paths {starts ends} {
  global start_members end_members start_names scene
  set to {}
  foreach group $ends {
    lappend to {*}[dict get $end_members $group]
  }
  set arguments [list -path_delay max -scenes $scene -to $to \
    -group_path_count [expr {[llength $to] + 1}] -endpoint_path_count 1]
  if {[lsort $starts] ne [lsort $start_names]} {
    set from {}
    foreach group $starts {
      lappend from {*}[dict get $start_members $group]
    }
    lappend arguments -from $from
  }
  return [find_timing_paths {*}$arguments]
}

# ----------------------------------------------------------------------------
# Worst slack, negative endpoints and worst path of each class
# ----------------------------------------------------------------------------
foreach class $class_names {
  set endpoints {}
  set worst ""
  foreach {starts ends} [queries_of $class] {
    foreach path [query_paths $starts $ends] {
      set slack [get_property $path slack]
      set endpoint [get_full_name [get_property $path endpoint]]
      if {![dict exists $endpoints $endpoint] || $slack < [dict get $endpoints $endpoint]} {
        dict set endpoints $endpoint $slack
      }
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] $endpoint]
      }
    }
  }
  set negative 0
  dict for {endpoint slack} $endpoints {
    if {$slack < 0} {
      incr negative
    }
  }
  set result($class) [list [dict size $endpoints] $negative {*}$worst]
  if {[dict size $endpoints] == 0} {
    fail "$level class $class: no timed path"
  }
}

# Group pairs that no class owns, among them the ends that match no group
set unclassed {}
foreach end_name $end_names {
  set starts {}
  foreach start_name $start_names {
    if {![dict exists $owner $start_name,$end_name]} {
      lappend starts $start_name
    }
  }
  if {[llength $starts] == 0} {
    continue
  }
  foreach path [query_paths $starts $end_name] {
    set start_pin [get_full_name [get_property $path startpoint]]
    set start_name ?
    if {[dict exists $start_group [instance_of $start_pin]]} {
      set start_name [dict get $start_group [instance_of $start_pin]]
    }
    lappend unclassed [list [get_property $path slack] $start_name $end_name \
      $start_pin [get_full_name [get_property $path endpoint]]]
  }
}

# Every timed endpoint must be one that the groups enumerate
set unknown 0
foreach path [find_timing_paths -path_delay max -scenes $scene -endpoint_path_count 1 \
  -group_path_count [expr {[dict size $end_group] + 1}]] {
  set endpoint [get_full_name [get_property $path endpoint]]
  if {![dict exists $end_group $endpoint]} {
    incr unknown
    lappend unclassed [list [get_property $path slack] ? ? \
      [get_full_name [get_property $path startpoint]] $endpoint]
  }
}
if {$unknown > 0} {
  puts "INFO $unknown timed endpoints lie outside every end group"
}

# ----------------------------------------------------------------------------
# Lines of the worst path's report
# ----------------------------------------------------------------------------
# Words of a pin line: delay and time, or the time alone, then the edge and
# the pin. The pin is returned, or nothing for another line.
proc line_pin {line} {
  set words [regexp -all -inline {\S+} $line]
  foreach position {1 2} {
    if {[lindex $words $position] in {^ v}} {
      return [lindex $words [expr {$position + 1}]]
    }
  }
  return ""
}

# Launch at the startpoint, the two largest stage delays, the arrival, the
# capture clock at the endpoint and the setup check with the required time
proc telling_lines {text start_pin} {
  set start_instance [instance_of $start_pin]
  set lines [split $text \n]
  set header   [lsearch -glob $lines ---*]
  set arrival  [lsearch -glob $lines "*data arrival time"]
  set required [lsearch -glob $lines "*data required time"]
  if {$header < 0 || $arrival < $header || $required < $arrival} {
    return {}
  }

  set launch -1
  for {set index [expr {$header + 1}]} {$index < $arrival} {incr index} {
    set line [lindex $lines $index]
    set pin [line_pin $line]
    if {[string match "*input external delay" $line] || ($pin ne "" && [string first / $pin] >= 0
        && [instance_of $pin] eq $start_instance)} {
      set launch $index
      break
    }
  }
  if {$launch < 0} {
    return {}
  }

  set stages {}
  for {set index [expr {$launch + 1}]} {$index < $arrival} {incr index} {
    set line [lindex $lines $index]
    if {[line_pin $line] ne ""} {
      lappend stages [list $index [lindex [regexp -all -inline {\S+} $line] 0]]
    }
  }
  set picked [list $launch $arrival [expr {$required - 1}]]
  foreach stage [lrange [lsort -real -decreasing -index 1 $stages] 0 1] {
    lappend picked [lindex $stage 0]
  }

  for {set index [expr {$arrival + 1}]} {$index < $required} {incr index} {
    if {[line_pin [lindex $lines $index]] ne ""} {
      set capture $index
    }
  }
  if {[info exists capture]} {
    lappend picked $capture
  }
  return [lmap index [lsort -integer -unique $picked] {string trimright [lindex $lines $index]}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set design_name [[ord::get_db_block] getName]
set period [get_property [get_clocks clk] period]
set file [open $output w]
puts $file "Setup slack by path class: $design_name after $stage, $scene, functional mode, $clocks"
puts $file [format "Database %s, clk period %.1f ps" $database $period]
puts $file ""
foreach message $failures {
  puts $file "FAIL $message"
}
puts $file [format "  %-22s %9s %9s %9s" class "worst ps" negative endpoints]
foreach class $class_names {
  lassign $result($class) count negative slack
  if {$count == 0} {
    puts $file [format "  %-22s %9s %9s %9s" $class FAIL - 0]
  } else {
    puts $file [format "  %-22s %9.1f %9d %9d" $class $slack $negative $count]
  }
}
set unclassed_negative 0
foreach entry $unclassed {
  if {[lindex $entry 0] < 0} {
    incr unclassed_negative
  }
}
if {[llength $unclassed] > 0} {
  set unclassed [lsort -real -index 0 $unclassed]
  puts $file [format "  %-22s %9.1f %9d %9d" unclassed [lindex $unclassed 0 0] $unclassed_negative [llength $unclassed]]
} else {
  puts $file [format "  %-22s %9s %9d %9d" unclassed - 0 0]
}

foreach class $class_names {
  lassign $result($class) count negative slack start_pin end_pin
  puts $file ""
  puts $file "$class: $description_of($class)"
  if {$count == 0} {
    puts $file "  FAIL no timed path"
    continue
  }
  puts $file [format "  worst %.1f ps, %d of %d endpoints negative" $slack $negative $count]
  puts $file "  start $start_pin"
  puts $file "  end   $end_pin"
  with_output_to_variable text {
    report_checks -path_delay max -scenes $scene -from [dict get $start_object [instance_of $start_pin]] \
      -to [dict get $end_object $end_pin] -format full_clock_expanded -digits 1
  }
  set lines [telling_lines $text $start_pin]
  if {![regexp -line {^\s*(-?[\d.]+)\s+slack} $text -> reported] || abs($reported - $slack) > 0.05} {
    fail "$level class $class: the worst path's report does not give its slack [format %.1f $slack]"
    puts $file "  FAIL report of the worst path does not give its slack"
  }
  if {[llength $lines] < 3} {
    fail "$level class $class: the worst path's report gave [llength $lines] lines"
    puts $file "  FAIL report of the worst path not read"
  }
  foreach line $lines {
    puts $file "  $line"
  }
}

if {[llength $unclassed] > 0} {
  puts $file ""
  puts $file "unclassed: worst of [llength $unclassed] endpoints (start group, end group, path)"
  foreach entry [lrange $unclassed 0 9] {
    lassign $entry slack start_name end_name start_pin end_pin
    puts $file [format "  %8.1f  %s > %s  %s -> %s" $slack $start_name $end_name $start_pin $end_pin]
  }
}
close $file

puts [format "path classes of %s after %s: %d classes, %d failures, %d s" $design_name $stage \
  [llength $class_names] [llength $failures] [expr {[clock seconds] - $start}]]
exit [expr {[llength $failures] > 0}]
