.. ==========================================================================
.. 02-engine-synthesis.rst : first synthesis of the top at full size
.. ==========================================================================

=======================================
Run 02: top synthesis at full size
=======================================

The top was synthesized with ``make engine-synth`` on commit 07d3b9b, all
eight tiles and twelve SRAMs as macros from their slow-corner views.

=====================  ======
Cells                  Count
=====================  ======
registers              21,189
clock gates            98
buffers and inverters  13,596
other gates            23,915
total                  58,799
SLVT share             12.5%
=====================  ======

The plan's synthesis target for the top is 66,000 cells, and the top
reached 89% of it. The synthesis estimate, which counts wires and port
buffers, missed the 666.65 ps clock by 14 ps on the output stream's data
ports in the first synthesis (commit e510574). The same estimate showed
in_ready and out_valid 42 ps short once they were gated with the core
reset, because the reset's whole buffer tree stood in front of them.
Commit e74226f gave the stream ports a reset copy of their own, after
which the estimate no longer listed them.

Unbuffered, the generator's one-cycle 18 x 18 multiply with rounding
(``fme_fixed_multiply`` inside ``u_generator``) is the longest logic path,
at about -208 ps before layout repair. Placement repair brings it to
-26 ps (run 03).
