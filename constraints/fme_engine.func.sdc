# ============================================================================
# fme_engine.func.sdc : engine top level, functional mode
# ============================================================================
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# aclk is clk divided by two outside the block, its rising edges on alternate
# rising edges of clk, so paths between the two are timed as synchronous.
# The period is named in fme_engine.period.tcl alone, and aclk takes twice
# it; the path counts from the project's root, where the
# flow, the sign-off and every check run.
source constraints/fme_engine.period.tcl
create_clock -name clk -period $clk_period [get_ports clk]
create_generated_clock -name aclk -source [get_ports clk] -divide_by 2 [get_ports aclk]
set_clock_uncertainty -setup 20 [get_clocks {clk aclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk aclk}]

# The chip drives the two pins from two trees, and aclk may switch up to
# 20 ps before or after clk (integration notes, section 3). Paths between
# the clocks take that skew on top of their uncertainty, each way, for setup
# and hold. It is set as uncertainty between the two clocks, not as a
# source latency window on aclk, because the router's timer gives a port
# budget with a reference pin no credit for such a window and would take
# twice the skew from every AXI4-Lite port.
set aclk_skew 20
foreach {launch capture} {clk aclk aclk clk} {
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup [expr {20 + $aclk_skew}]
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold  [expr {8 + $aclk_skew}]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is off in functional mode, so the scan muxes and the clock gates'
# test enable hold their functional input.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its own delays take 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Core reset
set_input_delay  {*}$core -max 280 [get_ports rst_n]
set_input_delay  {*}$core -min 0   [get_ports rst_n]

# Input stream, from the fabric router beside the block
set_input_delay  {*}$core -max 280 [get_ports {in_data* in_valid in_last}]
set_input_delay  {*}$core -min 0   [get_ports {in_data* in_valid in_last}]
set_output_delay {*}$core -max 300 [get_ports in_ready]
set_output_delay {*}$core -min 0   [get_ports in_ready]

# Output stream
set_input_delay  {*}$core -max 280 [get_ports out_ready]
set_input_delay  {*}$core -min 0   [get_ports out_ready]
set_output_delay {*}$core -max 300 [get_ports {out_data* out_valid out_last}]
set_output_delay {*}$core -min 0   [get_ports {out_data* out_valid out_last}]

# Scan chains 0 to 15 run through the tiles and 16 to 29 hold the top's clk
# flops. Chains 30 and 31 hold the aclk flops and are timed on aclk below.
set core_scan_in  [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 30} {incr chain} {
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core -max 280 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 300 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out

# Functional mode holds scan_en at 0, so no register samples a scan input:
# make equivalence proves each final netlist equal to the RTL with scan_en
# at 0, and in the RTL no register reads scan_in. The top's own scan flops
# show this to the timer through the case analysis above, but the tiles'
# timing views keep their scan arcs for shift mode, so the links from
# scan_in 0 to 15 into the tiles are taken out of functional setup here.
# Their hold stays checked, and shift mode times them in full.
set tile_scan_in {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend tile_scan_in [get_ports "scan_in\[$chain\]"]
}
set_false_path -setup -from $tile_scan_in

# The same holds at the other end of these chains. A tile's scan output is
# the last flop of its chain, a functional register, and crosses up to some
# 350 um of the top to scan_out 0 to 15. In functional mode the port carries
# no function: the RTL drives every scan output low, and the chip samples
# scan_out only in shift mode (integration notes, section on scan), which
# times these paths in full. Their setup in functional mode is therefore not
# timed; their hold stays checked, so the port keeps a clean value window.
set tile_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend tile_scan_out [get_ports "scan_out\[$chain\]"]
}
set_false_path -setup -to $tile_scan_out

# ----------------------------------------------------------------------------
# Port budgets on aclk
# ----------------------------------------------------------------------------
set control [at_mean_arrival aclk]

# AXI4-Lite slave, its reset and interrupt
set axil_inputs  [get_ports -filter "direction == input" axil_*]
set axil_outputs [get_ports -filter "direction == output" axil_*]
set_input_delay  {*}$control -max 600 $axil_inputs
set_input_delay  {*}$control -min 0   $axil_inputs
set_output_delay {*}$control -max 600 $axil_outputs
set_output_delay {*}$control -min 0   $axil_outputs

# Scan chains of the aclk flops
set_input_delay  {*}$control -max 280 [get_ports {scan_in[30] scan_in[31]}]
set_input_delay  {*}$control -min 0   [get_ports {scan_in[30] scan_in[31]}]
set_output_delay {*}$control -max 300 [get_ports {scan_out[30] scan_out[31]}]
set_output_delay {*}$control -min 0   [get_ports {scan_out[30] scan_out[31]}]
