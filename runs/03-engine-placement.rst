.. ==========================================================================
.. 03-engine-placement.rst : top floorplan, power grid and placement
.. ==========================================================================

=====================================
Run 03: top floorplan and placement
=====================================

The top was built with ``make engine-place engine-check`` on commit
07d3b9b, with the tile's views from run 04.

Floorplan
=========

The outline is derived in ``flow/engine/floorplan.tcl`` from the tile and
SRAM masters and is 474.34 x 237.06 um (2.00:1). The tiles stand in two
rows of four at a pitch of 73.44 um, with 9.94 um channels, the north row
mirrored (MX). The eight spine SRAMs stand unrotated in four facing pairs
(west MY, east R0) around 20 um pin channels, and pdata and presult (MY)
and lout0 and lout1 (R0) stand in the west and east flanges. The top's
grid has M1/M2 rails, M5/M6 straps in line with the tiles' M6 pins and an
M8/M9 mesh, with M9 pins under 16 um bump pads on a 50 um pitch a rail.

At the first floorplan the SRAM access was checked. Every SRAM gets 327
to 440 M4-M5 vias a rail, every tile 80 to 90 M6 via stacks a rail, and
``check_power_grid`` finds both nets connected. All 3,204 SRAM signal pins
sit on M4 tracks at the macro edge with a free escape into their channel.
With 0.43 um pin channels the same check failed on 2,136 pins, and with
the SRAM straps removed it reported no vias, so it can fail.

Placement
=========

The figures after placement at SS with ideal clocks are listed below.

======================  ==================================
Figure                  Value
======================  ==================================
logic cells             67,393 (21,189 scan flops)
taps and tie cells      12,187 and 38
utilization             22.5% of the rows
setup WNS / TNS         -35.3 ps / -1,152.2 ps (120 endpoints)
hold WNS (SS)           +13.9 ps
SLVT share              17.4% of logic cells
scan_en tree            829 buffers, largest fanout 76
run time                64 s from synthesis to placement
======================  ==================================

The utilization is low because the macros set the die. The many row
pieces around the macros need 12,187 taps.

Of the 120 failing endpoints, 114 lie in the monomial generator and six
are scan outputs. The worst is ``u_tile0/scan_out[0]`` to the port
``scan_out[0]`` at -35.3 ps. The tile's output arrives at 170 ps, and
about 215 ps of buffered wire then crosses about 350 um to the east edge,
against the 300 ps output budget that the limits put on every port in
functional mode. With the M6 and M7 values of the routes that these nets
will take, the same path has -6.5 ps, so the placement estimate is
pessimistic here, and the run after global routing decides it. The
generator's worst path, ``u_generator.u_powers.chain_y[0]`` to
``chain_y[12]``, has -26.5 ps. It is an 18 x 18 signed multiply with
rounding in one cycle, about 18 cell levels, with loads of at most 12 fF,
so wire adds nothing and a stronger repair setting gained nothing.

The placed top misses the target of -33 ps by 2.3 ps on the scan-out
paths alone.

Checks
======

``make floorplan-checks`` passed 8 checks on the tile and 16 on the top
(outline, utilization, pin sides, layers, macro orientations, SRAM pin
edges, channels, keep-outs, supply pins, scan flops, clock gates, no
latch). The top's own scan chains were not yet stitched, and the check
says so. ``make check-floorplan-fails`` turns ``opstore1`` to R90 in a copy
of the DEF, and the check fails with::

  FAIL macro orientations: ... faults: opstore1.u_ram R90

``signoff run --early`` on the placed DEF of each level passed lock,
placement (taps on all 67,411 cells of the top), exceptions, constrained
and sdc, with 50,448 timed endpoints at the top.

The picture is ``pictures/fme_engine.place.png``.
