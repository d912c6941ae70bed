# ============================================================================
# fme_engine.period.tcl : the top's functional clock period, in ps
# ============================================================================
# The one place where the top's period is named; aclk is clk divided by two.
# The functional SDC sources this file; scripts/period.py reads it for the
# design description (designs/fme_engine.json, written by it and checked by
# make periods-check), the bench runner and the power windows.
# Release 2.0, the 1.6 GHz grade: clk 1.6 GHz, aclk 800 MHz.
set clk_period 625
