.. ==========================================================================
.. 04-tile-signoff.rst : tile clock tree, routing, GDS and sign-off
.. ==========================================================================

===============================================
Run 04: tile from placement to GDS and sign-off
===============================================

The tile was taken through scan stitching, clock tree, repair, routing,
fill, GDS and its timing views with ``make tile`` on commit 07d3b9b, with
4 threads. A rebuild from a clean folder gives byte-identical DEFs.

Stages
======

The stages took the following times and gave the following counts.

=====================  ========  ======  ===================================
Stage                  Run time  Cells   Notes
=====================  ========  ======  ===================================
floorplan              0.7 s     -       outline, ports, taps, grid, scan
                                         flops
placement              3.8 s     11,577  scan chains stitched (2 chains of
                                         1,489 flops), port buffers
clock tree and repair  17.6 s    13,364  setup repair at SS, hold at FF
routing                14.9 s    13,698  M2-M6, no overflow, no DRC
final                  10.7 s    13,698  fill, netlist, parasitics, GDS
views                  5.4 s     -       LEF, and Liberty at SS, TT, FF
=====================  ========  ======  ===================================

About 1,500 hold cells and buffers account for most of the growth from
placement, and the utilization rises from 67.4% to 72.8%. The kit's hold
cells are allowed for hold repair, since every input needs 30 to 45 ps of
hold delay when the budget counts from the mean clock arrival, and they
give it in less area than buffers. Hold repair keeps 8 ps of margin for
the difference between the tile's own timing and flat timing.

The clock tree's own skew is 7.9 ps. The 281 port registers see a mean
insertion delay of 159.8 ps at SS, 115.1 ps at TT and 90.1 ps at FF, all
within 6.5 ps of the mean, which the top balances against (section 10.2
of the specification).

Sign-off
========

``signoff run signoff/fme_tile.toml --record`` (whole run, 4 cores, about
12 minutes) on commit f8ea261 gave the verdict below, and its figures
are in ``runs/signoff.csv``::

  PASS  slack        30 of 30 items passed, 79 s
  PASS  equiv        5 of 5 items passed, 168 s
  PASS  routing      5 of 5 items passed, 193 s
  PASS  ir           2 of 2 items passed, 483 s
  PASS  gatesim      22 of 22 items passed, 656 s
  PASS  drc          3 of 3 items passed, 699 s
  PASS  mutants      2 of 2 items passed, 729 s
  SIGNOFF PASS fme_tile: 26 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, goals, faults, record

The kit has no LVS deck and no antenna rules. The sign-off's ``lvs`` traced
the GDS's metal and vias to the cells' pins without extracting devices,
and its ``drc`` ran the flow's deck on 36 of the die's 42 windows (a second
draw with ``--seed 2`` was clean as well). The shift mode was not searched
for crossings, since it only shifts the chains.

The main figures are listed below.

==================  ================================================
Figure              Value
==================  ================================================
setup WNS, SS       +27.3 ps (flow +24.2 ps)
hold WNS, FF        +6.1 ps (flow +6.6 ps)
wire length         58.6 mm, none on M1 or above M6
router DRC          0
power               10.87 mW on the workload run, TT
static IR drop      0.205% (1.44 mV) against 0.4%
SLVT share          15.4%
==================  ================================================

Three earlier sign-off runs found faults in the flow, fixed before this
one. Power and IR could not run because the tile's configuration had no
entry for the SRAMs that the workload run holds. Ten broadcast control
inputs went straight into reset gating, which failed ``port_buffers``, so
placement now buffers every input that meets logic. One M1 spacing marker
(V0.M1.AUX.3) came from an M1 wire beside a cell's own contact, so the
tile now routes from M2.

A first whole run failed only ``gatesim``, on the testbench and an
assertion rather than the netlist. From a random start state the
broadcast-depth assertions fired in the first four cycles after reset,
and from all ones the bench judged ``out_last`` before the reset had
acted. Commit 5abf804 starts the assertions four edges after reset, and
the bench now arms its port checks once each domain's reset has acted.

The drop of 0.205% was measured at 10.9 mW. At 42 mW, the flow's earlier
estimate at SS with all inputs toggling, it would be about 0.8%, and the
grid would then need about half its resistance. This is an estimate and
was not run.

The picture of the routed tile is ``pictures/fme_tile.final.png``.
