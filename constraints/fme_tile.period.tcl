# ============================================================================
# fme_tile.period.tcl : the tile's functional clock period, in ps
# ============================================================================
# The one place where the tile's period is named. The functional SDC sources
# this file; scripts/period.py reads it for the design description
# (designs/fme_tile.json, written by it and checked by make periods-check).
# Release 2.0, the 1.6 GHz grade.
set clk_period 625
