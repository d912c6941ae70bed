# ============================================================================
# stage_netlist.tcl : netlist of a saved layout stage
# ============================================================================

source flow/common/kit.tcl

read_db $::env(STAGE_DB)
write_verilog -remove_cells $kit_tap_cell $::env(STAGE_NETLIST)
