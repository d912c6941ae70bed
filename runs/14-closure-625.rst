.. ==========================================================================
.. 14-closure-625.rst : both levels closed at 625 ps in the drop-in floorplan
.. ==========================================================================

==================================================
Run 14: closure of both levels at 625 ps, drop-in
==================================================

This run takes both levels of release 2.0 through the flow at 625 ps in
the floorplan of release 1.2: the top's pins come from the committed table
of release 1.2's abstract and the tile's core is fixed at 191 rows of 1,136
sites (2eb4a61). The layouts are those of commit 9bfd229, rebuilt on an
empty build folder. Stage figures are the flow's own reports, the classes
are ``make path-classes``, and the tile-port, power, scan, reset and pin
figures are ``make own-checks`` on the final layouts.

1 What limited the grade
========================

The first build in the drop-in floorplan (2eb4a61) met the period in the
tile and missed it in the top by 3.1 ps at final, on the count crossing
from ``u_sequencer.batch_count[0]`` into ``u_control.batches[31]``. The
repair stopped because it valued 1% of the period at 2.7% of area. The
top's rows are three quarters empty, so its repairs from the tree on now
take 20% of area as the worth of 1% of the period (e8a1d15). With that
and the re-derived tile budgets (specification section 10.2), the crossing
came out at +14.9 ps, and the top's worst path moved to the monomial
generator, at -8.5 ps after the tree and -6.3 ps at final:

::

   435.8 ^ u_generator.g_lane[4].u_unit.pair_carry[1]$_DFF_P_/CLK
    30.0 751.8 ^ _100347_/CON (FAx1_ASAP7_75t_SL)
    38.1 828.0 ^ _100779_/CON (FAx1_ASAP7_75t_SL)
    46.6 935.7 v _101959_/SN (FAx1_ASAP7_75t_SL)
   991.3   data arrival time
   982.3 ^ u_generator.g_lane[4].u_unit.result_sum[18]$_DFF_P_/CLK
    -7.2   slack (VIOLATED)

The stage's carry-save rows were mapped to FAx1, which comes in a single
weak drive, with output slews of 58 to 78 ps that repair cannot size. The
capture registers also sit one clock level higher than the launch
registers, behind their own gate. Two fixes were built side by side from
the same placement. A delay buffer below the result gate, balancing the
two branches, gave the generator +6.6 ps. The tree changed, though, and
``in_ready`` fell to -3.1 ps, because one port reset register drives both
stream pins, 317 um apart. Synthesis of the top with FAx1 barred, so that
adders map to XOR and MAJ gates, gave +14.5 ps at the tree, +3.0 ps at
final, the generator at +9.2 ps and ``in_ready`` at over +10 ps. Only the
second fix was kept (9bfd229).

2 Stage results
===============

The table gives the worst slack at SS (setup) and FF (hold) in ps, with
the SLVT share of the netlist cells and the utilization of the rows.

==========  ===========  =========  =========  ======  ===========
Level       Stage        Setup      Hold       SLVT    Utilization
==========  ===========  =========  =========  ======  ===========
fme_tile    placement    -          -          -       68.0%
fme_tile    final        +21.8      +8.2       28.1%   71.2%
fme_engine  placement    -26.1      -          -       23.0%
fme_engine  clock tree   +14.5      +8.0       -       24.3%
fme_engine  route        -29.9      +2.4       -       24.5%
fme_engine  final        +3.0       +8.1       17.2%   24.7%
fme_engine  sign-off     +6.1       +5.9       -       -
==========  ===========  =========  =========  ======  ===========

The top's detailed routes read -29.9 ps on the generator's power chains
before the ECO stage's repair on the routed database, which recovered all
of it. The tile's utilization rose from 68.0% at placement to 71.2% at
final, through the tree, hold buffers and upsizing, with 28.1% SLVT.

Global routing of the top ends with 2,893 tracks over the adjusted
capacity and no gcell edge short of free tracks, and the router leaves no
marker at either level. The hotspots lie in the spine between the tile
columns.

3 Slack by path class at final
==============================

The worst setup slack of each class at SS is given in ps. No class has a
negative endpoint.

=========================  ======  =========================  ======
Top class                  Slack   Tile class                 Slack
=========================  ======  =========================  ======
clock gate enables         +3.0    input ports                +21.9
aclk-clk crossings         +10.1   reduction tree             +21.8
write-back collector       +11.8   multiplier stages          +23.7
stream entry, exit         +12.9   locals, write-back         +27.8
monomial generator         +9.2    output ports               +28.4
SRAM reads                 +25.3   accumulate loop            +67.3
SRAM writes                +28.1   scan links                 +132.9
operand feeders            +38.3   clock gate enables         +171.6
sequencer, control         +58.3   beat control               +266.7
scan links                 +78.7
broadcast                  +89.2
tile ports                 +94.0
AXI4-Lite                  +150.6
=========================  ======  =========================  ======

The top's worst endpoint is the output stream's clock gate, whose enable
comes from ``out_ready`` with the stream's 280 ps of input delay and meets
the 82 ps setup of ICGx8DC at the gate's early clock.

4 Own checks
============

Every own check passed on the final layouts (``make own-checks``), and
both final netlists were proved equal to the RTL (``make equivalence``,
25.3 s for the top).

================================  =========================================
Check                             Result
================================  =========================================
flat timing, all eight tiles      +3.0 ps setup SS, +8.1 ps hold FF
tile ports, flat                  +94.1 ps setup SS, +10.1 ps hold FF
drop-in pins and outlines         688 of 688 pins within 1 nm of the table,
                                  tile 63.504 x 53.73 um
spine against port registers      -11.2 to +8.0 ps, at most 20 ps
SLVT share                        28.1% tile, 17.2% top
idle power, share of full load    0.57% tile (0.074 of 13.065 mW),
                                  8.63% top (11.983 of 138.791 mW)
hold buffers                      274 a tile, 1,727 top, 3,919 block
scan shift, reset from unknown    every chain of both levels, both pass
routed-level check                both levels, no miss
================================  =========================================

The port budget of this build keeps every class inside the tile's
budgets at SS: the latest arrivals are 365.2 ps on ``bc_*`` (445 ps),
378.4 ps on ``op_*`` (435 ps) and 314.4 ps on ``rst_n``, and the top takes
at most 392.0 ps of the ``wb_*`` outputs (450 ps). At FF the least
arrivals are 17.6 ps on ``bc_*``, 11.6 ps on ``op_*``, 15.8 ps on
``cfg_*`` and 43.1 ps on ``rst_n``. The ``op_*`` and ``cfg_*`` figures lie
0.4 and 1.2 ps under the tile's minimum input delays, which flat timing
covers with +10.1 ps of hold at FF.

5 Not run or open
=================

- The sign-off's slack and electrical checks of the top passed on this
  build (``signoff run --only slack,electrical``: 36 and 13 items, setup
  +6.1 ps, hold +5.9 ps, both at their worst corner). The whole sign-off of
  either level was not run on it, and is left to the release build
  (``make signoff``). Its report read:

  ::

     PASS  electrical   13 of 13 items passed, 1664 s
     PASS  slack        36 of 36 items passed, 1666 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
     figures: period_ns=0.625 setup_slack_ns=0.006077 hold_slack_ns=0.005915
- The flow's global routing of the top reports tracks over its adjusted
  capacity. The router closes without markers, but the rule to route only
  without overflow was not met at that capacity.
- ``in_ready`` and ``out_valid`` share one port reset register 317 um
  from one of them. This build keeps over 10 ps on both, and a change of
  the clock tree alone cost 16 ps in one experiment (section 1).

.. image:: pictures/fme_engine.final.png
   :width: 600
