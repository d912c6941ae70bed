.. ==========================================================================
.. 07-scan-chain-ends.rst : tile chain ends, rebuild and own checks
.. ==========================================================================

===================================================
Run 07: tile chain ends, both levels rebuilt to GDS
===================================================

The placed top missed its target on paths from a tile's ``scan_out`` to
the top's ``scan_out`` ports on the east edge. Inside the tile each chain
ended wherever its serpentine stopped, up to 50 um from the port buffer,
and chain 1 ended on a flop whose QN also drove 26 functional loads. The
tile's views gave clock-to-``scan_out`` arcs of 253 and 260 ps at SS,
which left the top too little of the 346.7 ps that the port budget allows
across 400 um of spine.

The stitch now walks each band from the strip farthest from the
chain's ``scan_out`` buffer, and moves to the end of the chain the flop
near the buffer with the fewest loads (``flow/common/scan_stitch.tcl``,
commit 2683235). The long wire then sits on the input side, where the
capturing flop's clock latency gives the time back. A first try that only
reversed the walk fixed chain 0 and left chain 1 on the loaded flop, and
flat timing of that build missed by 14.6 ps on ``u_tile4/scan_out[1]``.

Both levels were rebuilt with ``make tile engine-final engine-abstract``
on commit 7caadde, in 11.3 minutes on 4 threads (8 for detailed routing).

Before and after
================

The figures before come from the build of commit 2530554, those after
from commit 7caadde.

=========================================  ==========  ==========
Figure                                     Before      After
=========================================  ==========  ==========
tile clock to ``scan_out[0]``, SS          253 ps      208 ps
tile clock to ``scan_out[1]``, SS          260 ps      212 ps
top setup WNS, SS, placed                  -36.8 ps    +12.6 ps
top setup WNS, SS, after clock tree        -79.3 ps    -40.7 ps
top setup WNS, SS, routed (router's RC)    -13.7 ps    +3.7 ps
top hold WNS, FF, routed (router's RC)     +5.6 ps     +10.9 ps
tile setup WNS, SS, sign-off               +27.3 ps    +30.6 ps
tile hold WNS, FF, sign-off                +6.1 ps     +7.2 ps
=========================================  ==========  ==========

The placed top's worst paths are now the tiles' ``scan_in`` inputs from
the east edge (+12.6 ps), and the monomial generator follows at +18.1 ps.

Counts
======

The stages gave the following cell counts. Totals include taps (671 in
the tile, 12,187 in the top), and the final totals also fill.

==============  ============  =====================  ======================
Stage           Tile logic    Top logic              Top total
==============  ============  =====================  ======================
synthesis       10,352        60,095                 -
placement       10,706        68,262                 80,485
clock tree      12,426        85,167                 97,390
routing         12,709        97,184                 109,407
==============  ============  =====================  ======================

The clock tree's hold repair put in 14,303 buffers at 12,699 endpoints of
the top, most of them on scan links between neighbouring flops, whose
clock paths part below the root and take the 5% derate on what they do
not share. Global routing
of the top ends 1,815 tracks over its adjusted capacity on 1,777 gcell
edges, every one with free tracks, and detailed routing ends with no
marker.

Own checks
==========

The project's own checks of the final layouts gave the following, each
run on this build.

======================  ======================================================
Target                  Result
======================  ======================================================
``routed-checks``       no router marker, no edge short of tracks, no negative
                        WNS in any scene at either level
``flat-timing``         func setup +3.8 ps at SS, hold +21.6 ps at SS and
                        +7.4 ps at FF; shift +3,417 ps and +7.4 ps; 2,272 of
                        2,280 tile port bits timed (8 are ``scan_en``,
                        held constant), every tile SPEF annotated; 12 s a
                        corner
``scan-sim``            all 34 chains shift, each of the length that the
                        stitch logs give (1,489, 1,465, 1,457, 344 and 343)
``reset-x-sim``         control outputs known on every cycle after reset at
                        both levels, data known whenever valid
``layout-figures``      SLVT 15.2% tile, 13.4% top; tile port registers
                        within -4.5 and +8.1 ps of their mean of 154.9 ps;
                        spine registers -6.2 to -20.1 ps from the tiles'
                        port registers (``u_tile7`` open, listed)
``power-windows``       idle 0.059 of 11.937 mW in the tile (0.50%) and
                        7.92 of 124.47 mW at the top (6.36%), every pin
                        annotated
``equivalence``         both final netlists equal to the RTL, 2.9 s and
                        18.4 s
======================  ======================================================

Each check also has a ``-fails`` target that plants a fault in a copy of
its input, and each was seen to fail there.

Open
====

``u_tile7``'s spine registers stand 20.1 ps ahead of its port registers,
0.1 ps beyond the 20 ps that section 10.2 of the specification budgets.
The tree builder appears to balance against the clock-tree arcs of the
tile's view (120 to 172 ps) rather than the port registers' mean of
155 ps, which leaves every tile 6 to 20 ps late. Flat timing across both levels meets
at every tile port. The hold buffers on the scan links stay as they are
until the chains are ordered by clock leaf. The scan and reset
simulations run without cell delays, so they do not check shift timing.
