# ============================================================================
# scan_swap.tcl : plain flops to scan flops of the same drive
# ============================================================================

# Each DFFHQN flop becomes the SDFH flop of the same drive and threshold
# under the same instance name, so registers keep their names for the checks.
# Scan enable and scan input are both tied to the scan_en port until the
# chains are stitched after a first placement. A tie cell on each scan input would cost
# a cell for every flop, since repair gives each tied pin its own tie cell,
# and scan_en holds the input at 0 in functional mode all the same.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d+)_ASAP7_75t_(L|SL)$} $name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan flop for $name"
  }

  # Connections of the plain flop, by pin name
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }

  set inst_name [$inst getName]
  set placed    [$inst isPlaced]
  set location  [$inst getLocation]
  set orient    [$inst getOrient]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $inst_name]
  if {$placed} {
    $scan setLocation {*}$location
    $scan setOrient $orient
    $scan setPlacementStatus PLACED
  }
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flops replaced by scan flops"

# The new flops join the supply nets by the grid's global connections
global_connect
