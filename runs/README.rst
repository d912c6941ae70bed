.. ==========================================================================
.. README.rst : table of the deciding runs of both levels
.. ==========================================================================

===========
Run records
===========

Each run that decided something has a record in this folder. Times are in
ps at the slow corner (SS) unless a record says otherwise, setup with
ideal clocks before the clock tree and propagated after it. Hold is at
the fast corner (FF) after the clock tree. Area is standard-cell area.
Cells count every instance but fill, taps included. The pictures in
``pictures/`` are made from the built ones by ``make record-pictures``.

The table lists the runs in order.

===  ==========  ===========  =========  ========  =========  ========  =====  ===========  ======
Run  Level       Stage        Setup WNS  TNS       Hold       Overflow  DRC    Area (um2)   Cells
===  ==========  ===========  =========  ========  =========  ========  =====  ===========  ======
01   fme_tile    synthesis    -          -         -          -         -      -            10,354
01   fme_tile    placement    +5.7       0         -9.9 *     -         -      2,132.7      11,577
02   fme_engine  synthesis    -14 est.   -         -          -         -      -            58,799
03   fme_engine  placement    -35.3      -1,152.2  +13.9 *    -         -      12,753.8     79,618
04   fme_tile    clock tree   +21.8      0         +8.0       -         -      2,283.7      13,364
04   fme_tile    final        +24.2      0         +6.6       0         0      2,303.0      13,698
04   fme_tile    sign-off     +27.3      0         +6.1       0         0      2,283.5      13,698
06   fme_engine  clock tree   -79.3      -502.7    +8.0       -         -      -            96,298
06   fme_engine  route        -13.7      -36.1     +5.6       0         0      14,608.2     103,995
06   fme_engine  sign-off     +4.3       -         +5.1       0         506    14,253       103,995
07   fme_tile    final        +26.8      0         +7.4       0         0      2,310.9      13,580
07   fme_tile    sign-off     +30.6      0         +7.2       0         0      2,291.3      13,580
07   fme_engine  placement    +12.6      0         +12.6 *    -         -      12,833.6     80,485
07   fme_engine  clock tree   -40.7      -186.3    +8.0       -         -      14,175.1     97,390
07   fme_engine  route        +3.7       0         +10.9      0         0      14,983.2     109,407
07   fme_engine  flat         +3.8       0         +7.4       -         -      -            -
08   fme_engine  sign-off 1   -2.7       -         +10.3      0         0      14,628       109,407
08   fme_engine  route        +10.4      0         +10.4      0         0      15,015.6     109,934
08   fme_engine  flat         +10.4      0         +7.4       -         -      -            -
08   fme_engine  sign-off 2   +4.1       -         +10.0      0         0      14,660       109,934
09   fme_tile    clock tree   +18.9      0         +8.2       -         -      2,212.8      12,092
09   fme_tile    final        +23.9      0         +10.2      0         0      2,219.5      12,207
09   fme_tile    sign-off     +28.4      -         +9.3       0         0      2,199.9      12,207
09   fme_engine  placement    -          -         -          -         -      -            79,663
09   fme_engine  clock tree   -14.1      -46.8     +8.0       -         -      13,438.6     85,792
09   fme_engine  route        +10.0      0         +5.8       0         0      13,823.6     90,744
09   fme_engine  final        +12.7      0         +12.3      0         0      13,889.1     91,867
09   fme_engine  flat         +14.2      0         +10.2      -         -      -            -
09   fme_engine  sign-off     +18.9      -         +11.7      0         0      13,534       91,867
11   fme_tile    clock tree   +18.9      0         +8.2       -         -      2,208.0      12,070
11   fme_tile    final        +24.0      0         +8.4       0         0      2,208.5      12,078
11   fme_tile    sign-off     +27.7      -         +5.9       0         0      2,188.9      12,078
11   fme_engine  clock tree   +8.7       0         +7.3       -         -      13,442.4     84,649
11   fme_engine  route        +5.4       0         +3.2       0         0      13,502.3     85,394
11   fme_engine  final        +11.2      0         +8.2       0         0      13,504.5     85,430
11   fme_engine  flat         +11.2      0         +8.2       -         -      -            -
11   fme_engine  sign-off     +13.5      -         +5.6       0         0      13,149.1     85,430
12   fme_engine  ECO stage    +11.2      0         +8.2       0         0      13,509.4     85,472
12   fme_engine  flat         +11.2      0         +8.2       -         -      -            -
12   fme_engine  sign-off     +13.5      -         +5.6       0         0      13,154       85,472
14   fme_tile    route        +21.8      0         +4.7       -         0      2,253.1      12,476
14   fme_engine  clock tree   +14.5      0         +8.0       -         -      13,796.1     85,996
14   fme_engine  route        -29.9      -1,733.6  +2.4       2,893 **  0      13,877.0     86,558
14   fme_engine  ECO stage    +3.0       0         +8.1       -         0      13,883.5     86,601
14   fme_engine  flat         +3.0       0         +8.1       -         -      -            -
15   fme_tile    sign-off     +21.6      -         +8.1       0         0      2,233.6      12,479
15   fme_engine  sign-off     +6.1       -         +5.9       2,893 **  0      13,528.1     86,601
16   fme_engine  clock tree   +12.8      0         +8.0       -         -      14,074.8     87,381
16   fme_engine  route        +11.3      0         +4.2       1,742 **  0      14,284.0     87,924
16   fme_engine  ECO stage    +11.3      0         +8.1       -         0      14,284.8     87,939
16   fme_engine  slack check  +15.1      -         +5.8       -         -      -            -
17   fme_engine  placement    +8.4       0         +12.3 *    -         -      16,893.0     106,045
17   fme_engine  clock tree   +4.3       0         +8.0       -         -      17,616.3     110,009
17   fme_engine  route        -32.9      -356.5    +4.9       20,231 ** 0      17,853.3     110,785
17   fme_engine  ECO stage    +8.4       0         +8.1       -         0      17,872.5     110,962
17   fme_engine  flat         +8.4       0         +8.1       -         -      -            -
17   fme_tile    sign-off     +21.6      -         +8.1       0         0      2,233.6      12,479
17   fme_engine  sign-off     +3.9       -         +5.2       20,231 ** 0      17,517.1     110,962
18   fme_engine  clock tree   +15.4      0         +7.9       -         -      17,731.2     110,660
18   fme_engine  route        -21.4      -123.0    +1.0       18,288 ** 0      17,782.8     111,378
18   fme_engine  ECO stage    +14.4      0         +7.8       -         0      17,796.9     111,519
18   fme_engine  flat         +14.4      0         +7.8       -         -      -            -
18   fme_tile    sign-off     +21.6      -         +8.1       0         0      2,233.6      12,479
18   fme_engine  sign-off     +13.7      -         +5.5       18,288 ** 0      17,441.5     111,519
===  ==========  ===========  =========  ========  =========  ========  =====  ===========  ======

Hold marked * is at SS before the clock tree. Overflow marked ** counts
tracks over the global router's adjusted capacity, with no gcell edge short
of free tracks. The sign-off rows take the
sign-off's own extraction, and the flow's rows the router's. The flat row
times the top with every tile's netlist and SPEF (``make flat-timing``).

The records are:

- ``01-tile-first-pass.rst``: tile synthesis and placement, and LANES
- ``02-engine-synthesis.rst``: first synthesis of the top at full size
- ``03-engine-placement.rst``: top floorplan and placement
- ``04-tile-signoff.rst``: tile clock tree, routing, GDS and sign-off
- ``05-bench-mutants.rst``: bench, coverage and mutants of both levels
- ``06-engine-signoff.rst``: top clock tree, routing, GDS and sign-off
- ``07-scan-chain-ends.rst``: tile chain ends, both levels rebuilt, own
  checks of the final layouts
- ``08-engine-whole-signoff.rst``: whole sign-off of the top, its three
  misses and SIGNOFF PASS
- ``09-closure.rst``: scan order by clock tree, generator, spine, ECO
  stage, DRC draws, and one signed-off ``make signoff`` of both levels
- ``10-release.rst``: release 1.0 of the build of run 09, its release
  sign-off and hand-off
- ``11-release-1.1.rst``: feeder gate clones, hold repair in one place,
  tile input budgets and floorplan pins, with the signed-off build, the
  release sign-off and the hand-off of release 1.1
- ``12-release-1.2.rst``: undefined-opcode flag as a functional ECO on
  the layout of release 1.1, its stage, sign-off and DRC windows
- ``13-trial-625.rst``: both levels at 625 ps with the flow of release
  1.2, slack by path class at placement and after the tree
- ``14-closure-625.rst``: both levels closed at 625 ps in the floorplan
  of release 1.2, with the own checks of the final layouts
- ``15-release-2.0.rst``: release 2.0 at 1.6 GHz from a clean checkout,
  its record and release sign-offs, hand-off and DRC windows, against
  release 1.2
- ``16-clock-skew.rst``: the skew bound between ``clk`` and ``aclk``, its
  form and its closure from the placed top, and the top's timing views
  with setup arcs on every input
- ``17-traceless.rst``: the traceless generator, the output stream's four
  places, BUSY held until a completion shows, the skew bound and full
  views, built from a clean checkout, with the top's sign-off failing on
  clock slew at TT
- ``18-clone-groups.rst``: the feeder clone groups bounded by box and
  gap, the clock slew at TT, and both levels' whole sign-off from a clean
  checkout
