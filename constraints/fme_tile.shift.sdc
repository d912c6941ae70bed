# ============================================================================
# fme_tile.shift.sdc : contraction tile, scan shift mode
# ============================================================================
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# The tester shifts the chains at 200 MHz through the tile's clock gate
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift holds scan_en high, so every flop loads its scan input and every
# clock gate is open by its test enable.
set_case_analysis 1 [get_ports scan_en]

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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 13 [get_ports wb_*]

# ----------------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------------
# The functional budgets hold in shift mode too, the minimum input delays
# included, since the same registers launch on the same tree
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Registered reset
set_input_delay  {*}$outside -max 330 [get_ports rst_n]
set_input_delay  {*}$outside -min 15  [get_ports rst_n]

# Coefficient broadcast
set_input_delay  {*}$outside -max 445 [get_ports bc_*]
set_input_delay  {*}$outside -min 10  [get_ports bc_*]

# Operand lanes and reflection flags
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
