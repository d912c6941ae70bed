.. ==========================================================================
.. 16-clock-skew.rst : skew bound between clk and aclk, full timing views
.. ==========================================================================

===========================================================
Run 16: skew bound between clk and aclk, full timing views
===========================================================

The chip drives ``clk`` and ``aclk`` from two trees, and the top times its
crossings between them as synchronous paths of one ``clk`` period. Until
this run the constraints assumed that the two pins switch together, and
the top's Liberty views, from which the chip times the block, gave
``scan_in`` 0 to 15 a hold arc and no setup arc. This run sets the bound,
times the crossings with it, writes the views without the loss and checks
them. The layouts start from the placed top of the build of d8cc99a,
whose design and final figures are those of run 15, with the tile of run
15. Stage figures are the flow's own reports, and the sign-off figures
are ``signoff run --only parasitics,slack,sdc,constrained,exceptions``.

1 Timing views
==============

``flow/engine/abstract.tcl`` wrote each corner's view from the functional
constraints, which take the scan links of ``scan_in`` and ``scan_out`` 0
to 15 out of setup timing while ``scan_en`` is 0. The timing model then
gave those inputs a hold arc only, as a two-flop case shows with and
without the false path. The views are now written without the false
paths, since ``scan_en`` is left free in them anyway. ``make
handoff-view-check`` read the views of the top's final database (the
builds of d8cc99a and b4e50b5 alike) before and after the change:

::

   FAIL fme_engine SS view: fme_engine.SS.lib: inputs without a setup arc (16): scan_in[0] scan_in[10] ...
   PASS fme_engine SS view: fme_engine.SS.lib: 347 inputs with setup and hold arcs, 333 outputs with a
        delay arc, clocks aclk clk, unread axil_araddr[0] axil_araddr[1] axil_awaddr[0] axil_awaddr[1]

TT and FF read alike, and the tile's three views passed unchanged (251
inputs, 33 outputs). ``make handoff-view-check-fails`` removed the setup
arc of ``scan_in[0]`` from a copy of the SS view and saw the check name it.

2 Form of the bound
===================

A two-flop case (one register each way between the clocks, one ``aclk``
register pair and an ``aclk`` input with a reference pin, two buffers on
each clock) was timed at SS with a bound of 20 ps in three forms. The
table gives the change of slack in ps against no bound, the same in
OpenSTA, OpenROAD and the router's timer unless noted.

==================================  =============  ==============  ============
Form                                Crossings,     ``aclk`` to     ``aclk``
                                    setup and      ``aclk``        input, setup
                                    hold, each way                 and hold
==================================  =============  ==============  ============
source latency -20/+20 on the       -20            0               0, and -40 in
generated ``aclk``                                                 the router's
                                                                   timer
``aclk`` as its own clock with      -20            0               -40
that source latency
uncertainty between the clocks,     -20            0               0
+20 on setup and hold
==================================  =============  ==============  ============

Source latency does shift the generated clock's edges both ways. The
router's timer gives an input delay with a reference pin no credit for the
window, so it would repair every AXI4-Lite port for 40 ps that the chip
never takes from them. The constraints therefore add the skew to the
uncertainty between the two clocks. The written Liberty views are the same
with either form, since a view holds no path between its clocks.

3 Choice of the bound
=====================

On the final layout of run 15 the crossings read +10.1 ps of setup at SS
and +11.9 and +14.9 ps of hold at SS and FF without a bound. The window
shifts every crossing path by exactly its width, so with 20 ps they read
-9.9, -8.1 and -5.1 ps. A bound of 25 ps was taken through the flow
first, from the placed top, and its final layout missed setup by 2.3 ps on
one endpoint, the count crossing from ``u_sequencer.batch_count[2]`` into
``u_control.batches[31]``, whose adder the repair could not shorten
further. A bound of 20 ps closed every stage.

==================  ==========  =========  =========  =========  ========
Stage, bound        Setup, SS   Hold, SS   Hold, FF   Crossing   SLVT
                                                      setup, SS
==================  ==========  =========  =========  =========  ========
final, none (15)    +3.0        +11.9      +8.1       +10.1      24.9%
clock tree, 25 ps   -14.0       +14.3      +8.0       -14.0      -
final, 25 ps        -2.3        +15.8      +8.2       -2.3       28.7%
clock tree, 20 ps   +12.8       +15.3      +8.0       +12.8      20.8%
route, 20 ps        +11.3       +14.6      +4.2       +11.3      28.0%
final, 20 ps        +11.3       +14.6      +8.1       +11.3      28.0%
==================  ==========  =========  =========  =========  ========

With 20 ps the crossings of the final layout read as follows, in ps, from
``fme_engine.crossings.rpt`` of the final stage:

::

   direction    scene   setup WNS  negative   hold WNS  negative endpoints
   clk to aclk  SS           11.3         0       21.5         0       313
   clk to aclk  FF          230.4         0       10.1         0       313
   aclk to clk  SS           86.0         0       84.5         0        89
   aclk to clk  FF          330.1         0       22.3         0        89

The router reported no violation, and no gcell edge was short of tracks.
Cell area rose from 13,883.5 to 14,284.8 um2. The sign-off's parasitics,
slack, sdc, constrained and exceptions checks all passed on this layout
(SIGNOFF PARTIAL, 39 minutes on four cores). Its effective constraints
hold the inter-clock uncertainty (40 ps setup, 28 ps hold), its worst
setup at SS is the count crossing at +15.1 ps, the worst crossing hold at
SS is +25.1 ps, and hold at FF is +5.8 ps over all paths:

::

   pass setup/func/SS: 0.015075 ns (at least 0), u_sequencer.batch_count[0]$_DFF_P_/QN to u_control.batches[28]$_DFF_P_/D
   pass hold/func/FF: 0.005771 ns (at least 0), u_collector.g_tile[7].word[111]$_DFF_P_/QN to lout1.u_ram/wd_in[111]
   pass crossings/func: every path between clocks is timed or bounded
   pass uncertainty/func: holds at 3 corners

4 Not run or open
=================

- The rest of the sign-off, flat timing, the own checks, equivalence and
  the hand-off were not run on the layouts of this run, and no GDS was
  merged.
- The layouts of this run are of the design of run 15. The build of
  b4e50b5, with the traceless generator, was read without a rebuild: its
  crossings give +19.5 ps of setup at SS and +18.4 and +8.6 ps of hold at
  SS and FF without the bound, and -0.5, -1.6 and -11.4 ps with it, so its
  next layout must close them.
