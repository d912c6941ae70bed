# ============================================================================
# fme_tile.func.sdc : contraction tile, functional mode
# ============================================================================
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# clk arrives gated from the tile's clock gate in the top, at the core rate.
# The period is named in fme_tile.period.tcl alone; the path counts from the
# project's root, where the flow, the sign-off and every check run.
source constraints/fme_tile.period.tcl
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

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

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------
# The write-back outputs drive up to 13 fF of the top's wire to the
# collector, where the other outputs see less than 5 fF.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 13 [get_ports wb_*]

# ----------------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------------
# The top keeps one register at each end of every path across the tile's
# edge. The maximum delays are what the top takes of the cycle at SS, with
# 20 ps for the drift of its clock tree, and the minimum delays what it
# delivers at FF less 8 ps (make port-budget, specification section 10.2).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Registered reset
set_input_delay  {*}$outside -max 330 [get_ports rst_n]
set_input_delay  {*}$outside -min 15  [get_ports rst_n]

# Coefficient broadcast
set_input_delay  {*}$outside -max 445 [get_ports bc_*]
set_input_delay  {*}$outside -min 10  [get_ports bc_*]

# Operand lanes and reflection flags. The top pads its few bits that come
# earlier than 12 ps, so that the eight tiles need not pad every lane.
set_input_delay  {*}$outside -max 435 [get_ports op_*]
set_input_delay  {*}$outside -min 12  [get_ports op_*]

# Write-back shift
set_input_delay  {*}$outside -max 330 [get_ports cfg_*]
set_input_delay  {*}$outside -min 17  [get_ports cfg_*]

# Write-back
set_output_delay {*}$outside -max 450 [get_ports wb_*]
set_output_delay {*}$outside -min 0   [get_ports wb_*]

# Scan chains
set_input_delay  {*}$outside -max 330 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 8   [get_ports scan_in*]
set_input_delay  {*}$outside -min 0   [get_ports scan_en]
set_output_delay {*}$outside -max 330 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
