.. ==========================================================================
.. 06-engine-signoff.rst : top clock tree, routing, GDS and sign-off
.. ==========================================================================

================================================
Run 06: top from placement to GDS and sign-off
================================================

The top was taken through scan stitching, clock tree, repair, routing,
fill and GDS with ``make engine-final`` on commit 2530554, on 4 threads.
A rebuild gave a byte-identical DEF and GDS.

Stages
======

The stages gave the following counts. Totals include 12,187 taps.

=====================  ========  ===========  ======
Stage                  Run time  Logic cells  Total
=====================  ========  ===========  ======
placement              69 s      68,195       80,418
clock tree and repair  268 s     84,075       96,298
routing                280 s     91,772       103,995
=====================  ========  ===========  ======

About 13,600 hold buffers went in at the clock tree, 10,300 of them on
scan links between neighbouring flops, whose unshared clock paths of
about 400 ps take the 5% derate. The SLVT share is 15.6%.

The top has 32 scan chains: the tiles' own 16 (1,489 flops each), 14
chains of 1,457 to 1,465 clk flops and two of 344 and 343 aclk flops.

The clock tree left aclk 140 ps ahead of clk, which broke the paths
timed between them, so the script adds delay at the aclk root until the
mean arrivals match. The monomial generator's pair and result registers
are clocked 105 and 220 ps later at SS, because its one-cycle multiplies
missed by 70 and 120 ps otherwise. The tile clock gates take the x4 cell.

Timing
======

The figures at each point are listed below.

=======================  ====================  ========  ========
Point                    Setup SS WNS / TNS    Hold FF   Hold SS
=======================  ====================  ========  ========
after clock tree         -79.3 / -502.7 ps     +8.0 ps   +18.8 ps
after route (router)     -13.7 / -36.1 ps      +5.6 ps   +15.5 ps
sign-off extraction      +4.3 ps               +5.1 ps   +13.5 ps
=======================  ====================  ========  ========

The spine registers stand -9.6 to -20.8 ps from the tiles' port
registers at SS. ``u_tile3`` at -20.8 ps is just outside the rule of
20 ps, and the other seven tiles are within it.

Sign-off
========

``signoff run signoff/fme_engine.toml --only timing,layout,decks -j 4``
took 75 minutes and gave::

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  routing      6 of 6 items passed
  FAIL  drc          3 of 5 items passed
          fail rule/M4.S.2: 434 of 'Min. horizontal spacing between M4 : 40nm'
          fail rule/M4.W.5: 72 of 'Min. horizontal width of M4 : 44nm'
  setup_slack_ns=0.004329 hold_slack_ns=0.005105 power_mw=224.12
  SIGNOFF FAIL fme_engine: 15 passed; failed: drc

The static drop is 1.15% on VDD and 1.27% on VSS against 2.6%, with each
tile counted at the 10.87 mW of its own run. Every DRC marker lies on an
SRAM edge. The kit ships no SRAM layout, so the GDS holds the SRAM
drawn from its abstract, whose 24 nm pins stand 24 nm from its own M4
straps. An earlier run also showed V6.S and M7.W.2 markers from the
power grid's via stacks, which are now limited to four cut columns.

The function, logic and levels groups, and flat timing across both
levels, were not run on the top. The picture of the routed top is
``pictures/fme_engine.final.png``.
