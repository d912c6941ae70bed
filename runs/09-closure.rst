.. ==========================================================================
.. 09-closure.rst : clock, scan and generator closure, one signed-off build
.. ==========================================================================

=========================================================
Run 09: closure and one signed-off build of both levels
=========================================================

This record covers the fixes that the routed layouts of runs 07 and 08
called for, and the one ``make signoff`` that signs off both levels from
a clean checkout of commit 069adf5.

1 Frozen outlines
=================

The locked limits carry the frozen outlines as goals on ``die_area_um2``:
at most 3,413 um2 for the tile and 112,450 um2 for the top (commit
adc077f). The outlines are unchanged, 3,412.1 and 112,446 um2, and both
goals pass in the sign-off below.

2 Hold buffers on scan links
============================

After the clock tree the top's repair had put 14,352 hold buffers at
12,936 endpoints, 11,029 of them on scan inputs (``SI``), and the tile's
1,500, 1,235 on scan inputs. The chains were stitched by placement,
before the tree existed, so neighbouring flops of a chain hung on clock
branches that part near the root, and the derate on the unshared branches
asked for hold delay on nearly every link.

Each chain is now walked along the built tree before hold repair
(``flow/common/scan_reorder.tcl``, spec section 11): it keeps its flops,
its ports and its last flop beside the ``scan_out`` buffer, and the rest
are taken depth first down the tree, nearest first at each branch. Links
on one clock leaf went from 28.9 to 87.8% of the top's 21,508 links (in
chain 16 from 340 to 1,315 of 1,488) and from 35.6 to 92.0% of the tile's
2,976. No lock-up latch was needed: each chain keeps one clock.

With the chains in tree order, most of the top's hold buffers sat on
functional copies between gated branches. The largest group, 4,265
endpoints and 6,412 buffers in the final top of a build with the reorder
alone, was each feeder's copy of
its shadow register into its active register, behind two clock gates
whose leaves parted near the root. The
active gate now hangs on the leaf net of the shadow gate beside it
(``flow/engine/cts.tcl``). A first version moved the output gate as well;
its registers drive a tile, and three tiles' spine registers then stood
21 to 28 ps from the tiles' port registers, against 20 ps, so the output
gate stays where the builder puts it.

Hold buffers by stage, counted as the instances that repair names
``hold*`` in each stage's DEF:

===========================  ==============  ==============
Stage                        ea8f0ec         069adf5
===========================  ==============  ==============
top, after the clock tree    14,352          3,025
top, final                   27,054          8,857
tile, after the clock tree   1,500           273
tile, final                  2,027           388
===========================  ==============  ==============

The aim of fewer than 2,000 hold buffers in the top is met after the
tree's repair (3,025, of which 359 on scan links) but not in the final
top, where repair on the global routes adds 4,670 and repair on the
routed wires 1,123. What holds them is the feeders' active registers:
3,571 endpoints with 4,763 buffers in the final top. The shadow and
active gates now share their leaf, but the builder builds each gate's own
tree of some 600 registers apart, and on the routed clock wires the
active branch arrives up to about 28 ps after the shadow branch at FF
(in a build of this series, 249.9 against 222.0 ps at the two registers
of ``g_feeder[6]``'s bit 364),
with the derate on about 100 ps of unshared branch below the gates on top.
Closing it needs the two gated trees balanced against each other, which
the builder does not do; the next step is one tree below a shared buffer
for both gates, or the active register's clock taken from the shadow
gate's tree with its enable moved into the data path. The tile's 388 are
on its port inputs (347 on ``D``), which need 30 to 45 ps of hold delay
each because their minimum delay counts from the mean clock arrival.

The figures asked for, before (build of ea8f0ec, the layouts of the
generator and spine fixes) and after (this run's build):

==========================================  ==============  ==============
Figure                                      ea8f0ec         069adf5
==========================================  ==============  ==============
top logic cells, final                      97,839          79,629
top standard-cell area, final               15,080.9 um2    13,889.1 um2
top power, full load / idle (TT)            124.10 / 8.16   122.39 / 8.41
                                            mW, 6.57%       mW, 6.87%
top hold WNS, FF, func / shift              +11.1 / +11.1   +12.3 / +12.3
top routed wire length                      1,147.8 mm      1,168.9 mm
tile logic cells, final                     12,953          11,336
tile standard-cell area, final              2,325.1 um2     2,219.5 um2
tile power, full load / idle (TT)           11.958 / 0.060  11.760 / 0.056
                                            mW, 0.50%       mW, 0.47%
tile hold WNS, FF, func / shift             +9.8 / +9.8     +10.2 / +10.2
tile routed wire length                     59.1 mm         62.5 mm
==========================================  ==============  ==============

Timing is the flow's final report (router's extraction). Power is
``make power-windows`` on the workload at TT, each level's standard
cells and SRAMs as that target counts them (the top's figure holds its
twelve SRAMs, about 50 mW in both windows). The wire grew by 1.8% at the
top and 5.7% in the tile, since a chain now walks one clock leaf after
another rather than one strip. The top's idle power rose by 0.25 mW
with the rebuilt clock tree; both stay far inside the 15% limit. ``make scan-sim``, ``make
equivalence``, ``make floorplan-checks`` and the sign-off's structure
check pass on the reordered netlists (below).

3 Monomial generator
====================

``flow/engine/settings.tcl`` delayed the generator's pair and result
register branches by 105 and 220 ps with buffer chains. The generator's
RTL now carries its products across the pair and result registers in
carry-save form (``rtl/fme_product_rows.sv``, commit aed361b): the pair
registers hold the upper partial-product rows and the rounding carry, the
result registers hold two rows, and the final add follows the result
register. The latency is unchanged, so the specification (section 3.4)
and the model only gained the description. ``cts_branch_delays`` and its
buffer chains are gone (commit 1c4b599).

Worst slack of each stage at SS, at placement and after the tree:

==========================  ======================  ======================
Stage                       With delay chains       Balanced RTL
==========================  ======================  ======================
select to pair              +73.8 / +28.1 ps        +66.7 / +30.4 ps
pair to result              +20.2 / +7.6 ps         +2.5 / +15.6 ps
result to the lane select   +19.3 / +0.7 ps         -1.6 / +5.1 ps
result to lane registers    +319.3 / +66.5 ps       +19.5 / +17.6 ps
==========================  ======================  ======================

The bench at five and two lanes, the model tests, mutants, coverage and
equivalence (tile 3.9 s, top 26.8 s) passed on that RTL, and pass again
in this run.

4 Spine registers against the tiles' port registers
===================================================

The tree builder balanced against the tile views' clock arcs (120 to
172 ps at SS), not against the mean arrival at the tiles' port registers
(155 ps). ``flow/engine/tile_insertion.tcl`` now gives it a copy of each
view whose clock arcs are that mean, at SS, TT and FF (commit 1e7184c).
The pending row ``plan:engine_spine_skew`` is gone. Offsets of each
tile's spine registers from its port registers, ``make layout-figures``
at SS:

======  =============  ===================  =================
Tile    Mean offset    Range of the 279     Run 08 (commit
                       registers            09378f9)
======  =============  ===================  =================
0       -7.9 ps        -15.4 to +1.4 ps     within 20 ps
1       -4.4 ps        -15.6 to +1.2 ps     within 20 ps
2       -6.1 ps        -13.0 to +2.7 ps     within 20 ps
3       -10.3 ps       -16.3 to -3.7 ps     within 20 ps
4       -5.7 ps        -13.5 to +0.6 ps     within 20 ps
5       -9.2 ps        -24.4 to -3.5 ps     within 20 ps
6       -6.0 ps        -23.2 to +0.4 ps     within 20 ps
7       -7.1 ps        -21.6 to -0.8 ps     -20.7 ps (open)
======  =============  ===================  =================

All eight tiles are within the budget; the port registers' mean arrival
is 154.5 ps at SS in the tile's own run.

5 Mutants that the power requirement makes visible
===================================================

The specification now states when each tile gate and each local-register
gate must be closed (sections 4.2, 4.3 and 5.4), and ``make
gate-checks`` binds a probe into every one of those clock gates and
checks its schedule in every bench run at five and two lanes. ``make
gate-checks-fails`` plants mutant 17 (``u_tile_hold.running`` stuck at 1)
and mutant 103 (the tile's ``last_t0`` stuck at 1), and both are caught,
as are a shortened hold and a renamed gate.

The sign-off's own bench may not reach inside the design, and an extra
bench does not count at a release, so both mutants still survive inside
the sign-off's mutants check, which passes (tile 29 of 30 and 18 of 20,
top 27 of 30 and 19 of 20). The other survivors keep their reasons:

======  ============  ======================================================
Level   Mutant        Why no port shows it
======  ============  ======================================================
top     0             ``spare_vector[19]`` inverted also inverts its hold
                      path, and the spare entry is read two edges after it
                      is loaded
top     16            ``complete_index`` bit 0: only the index over 5 is
                      used, so the value in use is the same
top     96            tile 7's ``end_t2`` without reset needs a reset under
                      two cycles to show, and the specification asks for 8
tile    101           ``end_t3`` without reset needs a one-cycle reset
tile    25            ``read_index`` bit 0 without reset is seen only while
                      ``wb_valid`` is low, when the interface leaves the
                      index undefined
======  ============  ======================================================

6 Planned size and the pending list
===================================

Section 10.1 of the specification now derives the planned size from the
function at ``LANES`` = 5, the largest the requirements accept: about
11,600 placed cells a tile and about 173,000 for the block (218,000
routed), against the requirements' estimate of about 316,000. The rows
``plan:tile_cells`` and ``plan:block_cells`` are gone from
``signoff/pending`` (commit c8f02c5), and the project's own rows stand
under keys without a colon.

7 ECO stage
===========

Repair on the routed wires is a stage of its own at each level
(``flow/<level>/eco.tcl``, commit 9ce685b). It reads the routed database,
sources any scripted edits in ``eco/<level>/``, repairs on extracted
wires with incremental routing of the nets it touches, and writes its own
database, which the final stage and the views read. In this run it put in
1,123 hold buffers at the top and none in the tile.

8 DRC coverage
==============

The deck draws 231 of the top's 1,152 windows of 10 um a run. On the
layout of this run it ran five times: the whole sign-off's own draw and
four further seeds, each with its own output folder
(``signoff run signoff/fme_engine.toml --only drc --seed N -j 3 --out
build/drc/seed-N``), two at a time beside the sign-off, 46 to 52 minutes
each. The GDS files of the two clean builds differ only in the dates of
their headers, and their DEF is the same file byte for byte.

``make drc-windows`` (``scripts/drc_windows.py``) places each run's
windows on the die's grid from the window files that the deck read, and
counts their markers:

==================  =======  =======  ===========  =======  ==============
Run                 Windows  Placed   Over macros  Judged   Stock markers
==================  =======  =======  ===========  =======  ==============
sign-off draw       231      207      24           0        125,372
seed 1              231      203      28           0        123,497
seed 2              231      207      24           0        123,402
seed 3              231      212      19           0        125,330
seed 4              231      205      26           0        123,718
union               -        386      up to 121    0        -
==================  =======  =======  ===========  =======  ==============

Every run passed and found no judged marker. The union covers 386 placed
windows (33.5% of the die), and up to 121 more whose files hold only a
sliver of top-level wire over a tile or an SRAM and cannot be placed, so
at most 507 (44%). The draws overlap more than independent draws of a
fifth would (1,034 placed windows fall on 386 cells), so further seeds
widen the union slowly. The other windows were not checked. ``make
drc-windows-fails`` sees the count fail on a copy of a run with one
window report gone.

9 The signed-off run
====================

After the items above, ``make -j 3 signoff SIGNOFF_FLAGS=--record`` ran
once on a clean clone of commit 069adf5 with ``build/`` linked to an
empty folder. It built both levels, ran the whole sign-off of each, the
own checks and the equivalence proofs, and exited 0 after 117 minutes on
15 cores, beside the drc runs of item 8. Its last lines::

  SIGNOFF PASS fme_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
  figures: ... setup_slack_ns=0.01888 hold_slack_ns=0.011674 power_mw=223.42 ...
  SIGNOFF PASS fme_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  make signoff exit 0

The lock check has nothing to compare in a clone outside the project's
folder (``N/A lock``); CI runs it. ``runs/signoff.csv`` holds the
figures that this run recorded.

The own checks on that build:

======================  ======================================================
Target                  Result
======================  ======================================================
``routed-checks``       no router marker at either level, no edge short of
                        tracks; flow setup +23.9 / +12.7 ps at SS and hold
                        +10.2 / +12.3 ps at FF, tile / top
``flat-timing``         func setup +14.2 ps at SS, hold +28.3 ps at SS and
                        +10.2 ps at FF over every register of the block; at
                        the tile ports +24.1 ps setup (``u_tile0/scan_out``)
                        and +17.3 ps hold at FF (``u_tile2/wb_index``)
``scan-sim``            all 34 chains shift at their stitched lengths
``reset-x-sim``         control outputs known after reset at both levels
``layout-figures``      11 passed: SLVT 17.8% tile, 18.3% top; spine
                        registers -10.3 to -4.4 ps (item 4)
``power-windows``       idle 0.47% of full load in the tile, 6.87% at the top
``equivalence``         both final netlists equal to the RTL, 2.9 s and 27.0 s
======================  ======================================================

The first try of this run, on commit f3f5f60, failed twice before its
sign-off ended, and each failure was fixed at its cause before the run
above. The own check of the spine registers failed on three tiles (21.4
to 27.5 ps) after the feeders' output gates had moved to the shadow
gates' leaves (item 2). And ``signoff run --only slack`` on that layout
found setup -2.1 ps in the functional mode from ``scan_in[1]`` on the
east edge into ``u_tile0`` on the west, a link that no register samples
while ``scan_en`` is 0. The tiles' timing views keep their scan arcs for
the shift mode, so the timer could not see that; the links from
``scan_in`` 0 to 15 into the tiles are now a false path for setup alone in
the functional mode (commit 1fb86bb, spec section 11), proved by the
equivalence at ``scan_en`` = 0, and the crossings check lists them as a
static crossing with that reason (commit 069adf5).

Before and after the closure
============================

Before is the signed-off state of runs 07 and 08 (commits 7caadde and
09378f9), after is this run. Sign-off figures use the sign-off's own
extraction, flow figures the router's.

=============================================  ==================  ==================
Figure                                         Runs 07 and 08      Run 09
=============================================  ==================  ==================
top cells after routing (taps, no fill)        109,934             91,867
top hold buffers after the tree's repair       14,303 (run 07)     3,025
top hold buffers, final                        not counted         8,857
tile hold buffers, final                       not counted         388
top power, full load / idle (power-windows)    124.47 / 7.92 mW    122.39 / 8.41 mW
tile power, full load / idle (power-windows)   11.937 / 0.059 mW   11.760 / 0.056 mW
top sign-off power                             225.24 mW           223.42 mW
tile setup WNS, SS, sign-off                   +30.6 ps            +28.4 ps
tile hold WNS, FF, sign-off                    +7.2 ps             +9.3 ps
top setup WNS, SS, sign-off                    +4.1 ps             +18.9 ps
top hold WNS, FF, sign-off                     +10.0 ps            +11.7 ps
top flow setup SS / TT / FF                    +10.4 / - / -       +12.7 / +73.7 /
                                                                   +84.9 ps
top flow hold SS / TT / FF                     - / - / +10.4       +31.8 / +19.4 /
                                                                   +12.3 ps
top flow shift setup SS / hold FF              not recorded        +3,092 / +12.3 ps
flat timing setup SS / hold FF, whole block    +10.4 / +7.4 ps     +14.2 / +10.2 ps
flat timing at the tile ports, setup / hold    not recorded        +24.1 / +17.3 ps
tile static IR drop                            0.199%              0.235%
top static IR drop                             1.27%               1.14%
spine registers, worst tile                    -20.7 ps (u_tile7)  -10.3 ps (u_tile3)
DRC windows of the top checked                 231 of 1,152        231 a run; 386 placed
                                                                   (+ up to 121) in 5
                                                                   runs
=============================================  ==================  ==================

The tile's IR drop rose with its cells' power as the sign-off counts it at
the tile's own run; it stays within its 0.4%.

Not judged
==========

The sign-off's rtl check rests 56 of 68,566 compare points of the
monomial generator on 20,000 random cycles; ``make equivalence`` proves
the same netlist equal to the RTL in full with ``scan_en`` at 0. The
SRAMs' timing views are typical only, so paths through them are
estimates. The scan and reset simulations run without cell delays. The
project's floorplan check finds ``out_last``, ``out_ready`` and
``out_valid`` 0.2 um west of the tile row's east edge, just outside the
span it gives the output stream, because the floorplan bounds that region
by the die width less the snapped row start; the miss is listed in
``signoff/pending`` (``fme_engine_floorplan_pins_out``) until the floorplan
is rebuilt.
