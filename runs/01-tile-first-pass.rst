.. ==========================================================================
.. 01-tile-first-pass.rst : tile synthesis, placement and LANES
.. ==========================================================================

===================================
Run 01: tile at full size, LANES 5
===================================

The tile was synthesized and placed at five lanes with ``make tile-place``
on commit 07d3b9b (the tile RTL is unchanged since commit ca07178).

Cells
=====

The counts at each stage are given below, from
``build/tile/synth/fme_tile.cells.rpt`` and
``build/tile/place/fme_tile.cells.rpt``.

=====================  =========  =========
Cells                  Synthesis  Placement
=====================  =========  =========
registers              2,978      2,978
clock gates            25         25
buffers and inverters  1,149      1,493
other gates            6,200      6,200
tie cells              2          200
taps                   0          671
total                  10,354     11,577
=====================  =========  =========

The plan counts 30,000 placed cells a tile (26,000 at synthesis). LANES
may be set from 2 to 5, and the count rises with it, so five lanes come
nearest the plan. Even there the tile holds 39% of the planned cells. The
plan's figure assumed more logic a lane than five 24 x 18 Booth
multipliers, a reduction tree and 25 local registers take in this kit.
The shortfall is listed in ``signoff/pending`` and never made up with
added logic.

Timing
======

Placement at SS with ideal clocks, 5% derate and 20 ps uncertainty gave
the following.

==================  ===========
Figure              Value
==================  ===========
die                 63.50 x 53.73 um
utilization         67.4%
setup WNS / TNS     +5.7 ps / 0
hold WNS (SS)       -9.9 ps, left to hold repair after the clock tree
SLVT share          18.4% of logic cells
==================  ===========

The worst path runs from the sign register of the operand stage through
the Booth selection of lane 3 into the first carry-save row::

  Startpoint: sign_t0[1]$_DFF_P_
  Endpoint: g_lane[3].u_multiplier.stage1_sum[19]$_DFF_P_
  593.6   data arrival time

Nothing failed. The picture of the placed tile is
``pictures/fme_tile.place.png``.
