.. ==========================================================================
.. 18-clone-groups.rst : feeder clone groups bounded, clock slew at TT
.. ==========================================================================

==================================================================
Run 18: feeder clone groups bounded, and the top's clock slew at TT
==================================================================

Run 17's top failed one check of its whole sign-off, the clock-pin slew
limit of 60 ps at TT, on 85 of its 24,940 clock pins (worst 75.5 ps).
This run finds the cause in the tree stage's grouping of feeder bits under
their clock gate clones, mends it there, and takes both levels through one
``make -k -j 3 signoff SIGNOFF_FLAGS=--record`` from a clean clone of
1608ff4, with its own empty build folder, in 105 minutes. The sources,
constraints and the tile's flow did not change, and the tile's layout
equals that of runs 15 and 17.

1 Cause
=======

Each feeder's shadow and active gates are split into clone pairs after
placement, one pair for each group of at most 24 bits
(``flow/engine/feeder_gates.tcl``). The groups were made by halving the
longer side of the bits' box until each held at most 24, with no bound on
how far apart its bits lay. Read at TT on run 17's final database, the 85
pins sat behind five clones of 18 or 19 flops each:

====================================================  =====  ========  ==========
Clone                                                 Flops  Box (um)  Worst pin
====================================================  =====  ========  ==========
``g_feeder[1]`` shadow and active ``u_icg_24``        18     146, 148  76.1 ps
``g_feeder[0]`` shadow and active ``u_icg_24``        18     145, 146  71.8 ps
``g_feeder[4]`` active ``u_icg_6``                    19     98        71.6 ps
====================================================  =====  ========  ==========

The box is the half-perimeter round the clone's registers. In the first
two, 17 bits lie within 30 um of each other and one bit about 90 um away,
and the clone's net carries 33 to 35 fF. Clones whose boxes stayed within
83 um read at most 55 ps.

2 The mend and its trials
=========================

A group is now cut further when the box round its shadow registers or
round its active registers is over a bound, or when two neighbouring bits
along either side lie further apart than a gap; such a group is cut at its
widest gap, so that bits placed apart get a pair of their own. Every
stage's report now gives the worst clock-pin slew at TT and the pins over
60 ps (``LEVEL.clock_slew.rpt``), as read on the stage's own parasitics.
Each trial below rebuilt the top from placement, which is the same in all.

===========================  =====  =========  =========  ======  ===========  ===========
Bounds: box, gap             Pairs  Setup SS   Hold FF    SLVT    Clock pin    Spine
                                                                  at TT        offsets
===========================  =====  =========  =========  ======  ===========  ===========
none (run 17)                256    +8.4       +8.1       30.7%   76.1, 85     -12.7 to
                                                                  over         +8.8
60 um, none                  272    +5.4       +8.1       -       71.2, 2      -
                                                                  over
60 um, 10 um                 325    +8.3       +8.1       40.7%   37.7         -25.7 to
                                                                               -1.2
60 um, 20 um                 288    -6.7       +8.1       30.0%   46.1         -15.7 to
                                                                               -0.0
90 um, 20 um (this run)      285    +14.4      +7.8       24.3%   51.5         -10.6 to
                                                                               +1.1
===========================  =====  =========  =========  ======  ===========  ===========

Setup and hold are the flow's final figures in ps, spine offsets the mean
clock arrival of each tile's spine registers against its port registers
at SS (at most 20 ps). With the box alone, two bits 23 um past a gap from
the other 16 of their group sat behind 1.7 to 2.0 kohm of clock wire and
read 71 ps. The tight bounds cut compact groups too: the tree then left
every tile's spine registers 13 to 18 ps early after the tree stage, and
repair on the global routes, which read the SRAM paths into the feeders'
shadow registers up to 137 ps short, took the top to 40.7% SLVT against
the limit of 32%. A first record run of that build stopped on those two
own checks before the top's sign-off started. Bounds of 90 um and 20 um
cut only the groups that hold a bit apart from the rest (29 more pairs
than run 17) and pass every limit (11a2a80), where 60 um and 20 um ended
6.7 ps short of setup at SS.

3 Stage results
===============

The table gives the top's worst slack in ps at SS (setup) and FF (hold),
with the SLVT share of its logic cells and the utilization of its rows.

==========  ============  =========  =========  ======  ===========
Level       Stage         Setup      Hold       SLVT    Utilization
==========  ============  =========  =========  ======  ===========
fme_engine  placement     +8.4 *     -          22.1%   29.8%
fme_engine  clock tree    +15.4      +7.9       24.3%   31.2%
fme_engine  global route  -80.0      +7.5       24.2%   31.3%
fme_engine  route         -21.4      +1.0       24.2%   31.3%
fme_engine  ECO stage     +14.4      +7.8       24.3%   31.4%
fme_engine  final         +14.4      +7.8       24.3%   31.4%
fme_engine  sign-off      +13.7   +5.5    -       -
==========  ============  =========  =========  ======  ===========

The placement figure (*) is with ideal clocks. The crossings between
``clk`` and ``aclk`` end at +18.9 ps of setup at SS and +31.5 and +10.6
ps of hold at SS and FF, with the bound of 20 ps. Global routing ends
18,288 tracks over the adjusted capacity, with no gcell edge short of
free tracks, and the router leaves no marker. The worst clock pin at TT
reads 51.5 ps at final, with none over 60 ps.

.. image:: pictures/fme_engine.final.png
   :width: 600

4 Sign-off and own checks
=========================

The tile gave SIGNOFF PASS (27 passed), with setup +21.6 ps, hold +8.1
ps, 12.01 mW and 0.252% of IR drop, as in run 17. The top gave SIGNOFF
PASS (29 passed), with setup +13.7 ps at SS, hold +5.5 ps at FF, 246.65
mW and IR drops of 1.52% (VDD) and 1.59% (VSS):

::

   PASS  electrical   13 of 13 items passed, 2284 s
   PASS  slack        36 of 36 items passed, 2290 s
   PASS  clocks       16 of 16 items passed, 4447 s
   PASS  ir           2 of 2 items passed, 4683 s
   PASS  drc          3 of 3 items passed, 4837 s
   SIGNOFF PASS fme_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The clocks check reads the worst clock pin at TT at 50.175 ps, at
``g_feeder[0].u_feeder.active[221]$_DFF_P_/CLK``, with none of 24,940
over 60 ps, and port skews of 14.3 ps (``clk``) and 1.4 ps (``aclk``) at
SS. The mutants check left the top's mutants 0, 19, 21 and 96 and the
tile's 25, 101 and 103 alive, the same as in run 17; the top's 19 is run
05's equivalent survivor (README, section 2).

The own checks and equivalence of the same build passed: flat timing
+14.4 ps setup at SS and +7.8 ps hold at FF over every register, and
+20.1 and +19.2 ps at every tile port; 688 of 688 pins on release 1.2's
table; spine registers within -10.6 to +1.1 ps of the tile port
registers; idle shares 0.57% in the tile and 9.17% in the top; SLVT 28.1%
and 24.3%; both final netlists EQUIVALENT. The top holds 2,134 hold
buffers (1,541 from the tree stage, 519 from routing, 74 from the ECO
stage), over the aim of 2,000, and the block 4,326. ``make
handoff-sdc-check`` reads every hand-off SDC within 1 ps of the flow
(top +14.56 ps against +14.4 ps at SS), and the shift-mode gap of run 17
is gone from this layout. CI on a clean clone of 12890e8 passed in 43.0
minutes beside this run.

5 Before and after
==================

====================================  ==============  ==============
Figure                                Run 17          Run 18
====================================  ==============  ==============
feeder clone pairs                    256             285
clock pins over 60 ps at TT           85              0
worst clock pin at TT                 75.5 ps         50.2 ps
logic cells at final                  98,775          99,291
flow setup / hold at final            +8.4 / +8.1     +14.4 / +7.8
sign-off setup / hold                 +3.9 / +5.2     +13.7 / +5.5
crossings, setup at SS                +8.4            +18.9
SLVT share                            30.7%           24.3%
global route over adjusted capacity   20,231 tracks   18,288 tracks
hold buffers, top                     1,927           2,134
idle share, top                       8.57%           9.17%
sign-off power                        246.42 mW       246.65 mW
IR drop, worst rail                   1.96%           1.59%
top sign-off                          FAIL (clocks)   PASS
CI on a clean clone                   42.2 min        43.0 min
====================================  ==============  ==============

6 Not run or open
=================

- The top's hold buffers (2,134) are over the aim of 2,000.
- No DRC window draw, release run or release hand-off was made of this
  build, and ``make handoff`` ran without a release name.
- The block places 193,755 cells against the estimate of about 316,000.
