.. ==========================================================================
.. 13-trial-625.rst : first build of both levels at 625 ps
.. ==========================================================================

======================================
Run 13: trial of both levels at 625 ps
======================================

Release 2.0 runs the function of release 1.2 at 1.6 GHz. This run took
both levels through the flow of release 1.2 unchanged, with the RTL of
release 1.2 in the sources and the period at 625 ps (``aclk`` 1,250 ps),
to find what limits the grade before anything is fixed. The inputs are
those of commit 98aef77: the tile's ports keep 330 ps of external delay
each way, and the top's functional constraints take ``scan_out`` 0 to 15
out of setup timing (specification section 14.4). Slack by path class is
``make path-classes`` on the saved databases of each stage, the sign-off
figures are ``signoff run --only slack,electrical``, and the tile-port
figures are ``make flat-timing`` and ``make port-budget`` on the final
layouts.

1 Stage results
===============

Both levels met 625 ps at every stage from the clock tree on, in the
flow's own reports. The top's global routes read -17.2 ps, which the ECO
stage's repair recovered. The table gives the worst slack at SS (setup)
and FF (hold), in ps.

==========  ===========  =========  =========  ======  =============
Level       Stage        Setup      Hold       SLVT    Utilization
==========  ===========  =========  =========  ======  =============
fme_tile    synthesis    -2 est.    -          -       -
fme_tile    placement    +0.8       -          29.6%   67.4%
fme_tile    clock tree   +16.6      +8.4       -       70.7%
fme_tile    final        +15.3      +8.4       28.0%   70.4%
fme_tile    sign-off     +19.2      +7.5       -       -
fme_engine  synthesis    -36 est.   -          -       -
fme_engine  placement    +15.2      -          22.0%   23.1%
fme_engine  clock tree   +5.1       +8.0       21.1%   24.0%
fme_engine  route        -17.2      +5.1       -       24.1%
fme_engine  final        +4.3       +8.2       21.0%   24.1%
fme_engine  sign-off     +7.8       +6.4       -       -
==========  ===========  =========  =========  ======  =============

Synthesis estimated the top 36 ps short, on the path from the port reset
register ``u_port_reset.stage[1]`` to ``in_ready``, which the output
stream's 300 ps leaves 305 ps. Placement met it. The SLVT share rose from
18.0% to 28.0% in the tile and from 14.8% to 21.0% in the top (run 12),
both within 32%.

2 Slack by path class
=====================

The classes are those of ``scripts/path_classes.tcl``. Placement is timed
with ideal clocks and the clock tree stage with propagated clocks. The
worst setup slack of each class at SS is given in ps, and no class had a
negative endpoint at either stage.

=============================  =========  ==========
Tile class                     Placement  Clock tree
=============================  =========  ==========
multiplier stages              +0.8       +16.6
reduction tree                 +0.8       +17.1
local registers, write-back    +25.4      +18.8
accumulate loop                +34.3      +78.6
scan links                     +171.3     +129.2
input ports                    +174.9     +141.9
output ports                   +168.1     +136.2
clock gate enables             +335.4     +147.2
beat control                   +285.9     +254.6
=============================  =========  ==========

The tile is limited by its multiplier and reduction stages, which are
carry-save adders in SLVT (``FAx1``). The accumulate loop, single-cycle as
item 4 requires, has 78.6 ps left after the tree.

::

  multiplier stages, clock tree, +16.6 ps
     79.4  266.5 v g_lane[1].u_multiplier.stage1_correction[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    44.8  311.3 ^ _14841_/CON (FAx1_ASAP7_75t_SL)
          734.2   data arrival time
  reduction tree, clock tree, +17.1 ps
    90.8  278.5 v g_lane[0].u_multiplier.product[25]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
    84.2  490.7 v _13802_/SN (FAx1_ASAP7_75t_SL)
          728.4   data arrival time
  accumulate loop, clock tree, +78.6 ps
    94.9  282.0 v u_local_registers.read_value[38]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
    69.3  658.7 ^ _13914_/Y (XNOR2x2_ASAP7_75t_SL)
          660.2   data arrival time

=============================  =========  ==========
Top class                      Placement  Clock tree
=============================  =========  ==========
SRAM writes                    +28.7      +2.7
aclk and clk crossings         +48.5      +4.0
monomial generator             +15.2      +4.6
stream entry and exit          +34.0      +9.6
SRAM reads                     +56.1      +12.5
clock gate enables             +161.2     +13.4
write-back collector           +26.2      +20.5
sequencer and control          +65.8      +28.2
operand feeders                +76.7      +36.8
scan links                     +85.8      +39.9
broadcast                      +96.6      +51.4
tile ports                     +131.4     +72.8
AXI4-Lite (``aclk``)           +285.3     +228.3
=============================  =========  ==========

The top loses 10 to 45 ps a class to the clock tree. Four classes come
within 10 ps. The collector's write of the result SRAM carries the SRAM's
50 ps setup. The crossing from ``clk`` to ``aclk`` is one ``clk`` period,
so it lost 42 ps, while the AXI4-Lite paths inside ``aclk`` lost 83 ps
and keep 228 ps.

::

  SRAM writes, clock tree, +2.7 ps
    65.0  428.7 ^ u_collector.plan_pair[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
    60.3  654.9 v _080314_/Y (AO32x2_ASAP7_75t_SL)
          887.6   data arrival time
    -50.0  890.3   library setup time        (presult.u_ram/wd_in[40])
  aclk and clk crossings, clock tree, +4.0 ps
    55.6 1054.4 ^ u_sequencer.batch_count[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
    40.3 1216.9 v _082558_/Y (OA33x2_ASAP7_75t_SL)
         1518.3   data arrival time            (u_control.batches[31])
  SRAM reads, clock tree, +12.5 ps
   239.8  616.2 v presult.u_ram/rd_out[32] (fakeram_256x128)
    69.3  901.2 v _093825_/Y (AO32x1_ASAP7_75t_SL)
          901.3   data arrival time            (u_output_stream.hold_high[32])

A fresh session on the top's clock-tree database reads 2.7 ps where the
stage's own report reads 5.1 ps. The stage reports on the wire estimates
that it kept through its repair, so the class figures of the top after
the tree are a few ps pessimistic.

3 Tile ports and flat timing
============================

Flat timing with every tile's netlist and SPEF passed: +4.3 ps setup at
SS and +8.2 ps hold at FF overall, and at the tile ports +42.4 ps setup at
SS (``u_tile4/wb_data[9]``) and +11.8 ps hold at FF
(``u_tile2/cfg_shift[4]``). The top's share of each tile port at SS,
against the mean clock of the tile's registers, is given below in ps. The
330 ps budget is exceeded on three classes, while the tile's own port
paths keep 129 to 166 ps of slack at 330 ps, so every path is met
across the boundary.

=========  =================  ============================  ==============
Class      Top's share at SS  Worst bit                     Tile's slack
                                                            at 330 ps
=========  =================  ============================  ==============
rst_n      256.3              ``u_tile7/rst_n``             155.5
bc_*       353.7              ``u_tile7/bc_parity[0]``      134.3
op_*       352.8              ``u_tile0/op_data[46]``       139.5
cfg_*      171.5              ``u_tile4/cfg_shift[3]``      166.0
wb_*       426.6 (output)     ``u_tile4/wb_data[9]``        146.3
=========  =================  ============================  ==============

The earliest arrivals at FF fell from release 1.2: 3.1 ps on
``u_tile5/bc_valid`` and 7.4 ps on ``op_data``, under the tile's minimum
input delays of 10 and 12 ps. Flat hold is still positive there, since
the top's hold repair pads what the tile's view asks for.

4 Drop-in
=========

The first layouts did not drop into release 1.2's place. The top kept its
outline, but 675 of its 688 pins moved (median 3.1 um, at most 18.1 um),
because the floorplan placed all but ``clk`` and ``rst_n`` from the
netlist and the scan stitching placed the scan ports again at its chains'
ends. The tile grew from 63.504 x 53.73 um to 63.774 x 54 um, because its
outline was sized from the synthesized area (1,859.8 um2 against 1,840.0
in release 1.2). ``make dropin-check`` found both, and the pictures show
the trial's layouts.

.. image:: pictures/13-fme_engine.trial.png
   :width: 600

.. image:: pictures/13-fme_tile.trial.png
   :width: 300

5 Findings
==========

- Both levels meet 625 ps with the flow of release 1.2. Nothing in the
  trial calls for an RTL change, and the tile's depth can stay.
- The floorplan must take the pins and the tile's outline from release
  1.2 rather than derive them.
- The tile's budgets must follow what the top delivers. Three classes
  take more than 330 ps of the top, and the tile has over 130 ps to give.
- The top's margin is thin (+7.8 ps in the sign-off), on the SRAM writes,
  the crossings, the generator and the streams.
- Not run in this trial: the whole sign-off, power and IR drop, the scan
  and reset simulations, and equivalence. The plan of fixes is in
  specification section 14.6.
