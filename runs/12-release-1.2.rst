.. ==========================================================================
.. 12-release-1.2.rst : undefined-opcode flag as a functional ECO
.. ==========================================================================

==================================================
Run 12: undefined-opcode flag, functional ECO 1.2
==================================================

Release 1.1 completes a descriptor whose OP is 6 to 15 at once and sets
DONE, so firmware cannot tell a corrupted descriptor from one that ran.
Release 1.2 adds STATUS bit 5 ILLEGAL_OP with its enable in IRQ_ENABLE bit
5, and REVISION 1 in STATUS bits 31:28 (specification section 13). The
chip's floorplan is frozen, so the change goes in as a functional ECO on
the final database of release 1.1, which make still builds from ``rtl/``
and the flow as they stand. The RTL, bench and model changes are patches
in ``eco/undefined_op/`` that ``make eco-tree`` applies to a copy.

Sections 1 to 5 come from the build in ``build/`` of commit d5e851d,
whose release 1.1 layouts are those of run 11 byte for byte in DEF and
netlist, unless a line names another build. The CI run on a clean clone
of the same commit built the ECO's layout again, and its netlist, DEF and
SPEF equal those of this build byte for byte. Section 6 is the release:
one ``make signoff`` from a clean checkout of commit 6b31160, whose three
sign-offs gave the same figures as sections 3 and 4, the release runs on
its build and the release hand-off.

1 Review and function
=====================

The plan of the change was read before its RTL by a reader with no part
in it, who worked the cases through the RTL of release 1.1 and the
netlist of its final layout. Of the seven findings (E1 to E7 of the review
record), one was high: the first plan put the revision in ID bits 7:4,
which firmware of release 1.1 reads as part of ``LANES``. The revision
moved to STATUS bits 31:28, which read 0 in release 1.1.

The sequencer toggles ``illegal_toggle`` in the cycle in which
``done_count`` counts an undefined descriptor, from ``instant_done`` and
``op`` bits 3:1. The control registers copy the toggle every ``aclk``
cycle and set the flag on a difference outside a core reset, so the flag
is set on the same ``aclk`` edge at which COMPLETED counts the
descriptor.

The patched bench keeps the eleven runs of release 1.1 with the values of
release 1.2 and adds the run ``illegal`` of seven sequences (specification
section 13.4). A first RTL put the revision in STATUS while the bench,
written from the first plan, expected it in ID; after E1 the bench and
model patches were brought to the corrected interface.

==========================  ==================================================
Check                       Result
==========================  ==================================================
``make eco-model-test``     40 tests pass
``make eco-bench``          12 of 12 runs pass at 5 lanes, 3.4 s for
                            ``illegal``
``make eco-lanes2``         12 of 12 runs pass at 2 lanes
``make eco-bench-fails``    ``illegal`` and each of its 7 sequences fail on
                            the RTL of release 1.1
sign-off ``bench``          16 of 16 items pass in Verilator
sign-off ``mutants``        90% of 30 and 95% of 20; the same four
                            survivors as on release 1.1, none in the new
                            logic
==========================  ==================================================

2 The ECO stage
===============

The netlist change is written by hand in ``flow/engine/undefined_op.tcl``.
It uses only the outputs of existing registers, the input ports' buffered
nets and two existing D inputs, where a synthesis of the patched RTL would
rename and restructure the cones around the change. The stage runs the
following steps on ``build/engine/final/fme_engine.odb``.

1. Four scan flops are created, each on the clock leaf, scan enable and
   chain of a neighbour of its domain, and stitched ahead of it:
   ``illegal_toggle`` on ``clknet_leaf_300_clk`` beside ``instant_done``,
   ``illegal_seen`` on ``clknet_leaf_31_aclk``, ``flag_illegal`` on
   ``clknet_leaf_4_aclk`` and ``irq_enable[5]`` on ``clknet_leaf_17_aclk``.
2. 38 gates are created. The core reset is taken from the nearest copy in
   its buffer tree, 13.6 um away and of the other polarity, through one
   inverter; the AXI4-Lite reset from a copy 2.9 um away.
3. Each cell goes to the centre of its pins, and is placed over fill alone:
   182 fill cells under the new cells are removed and no other cell moves.
   The farthest cell lies 3.5 um from its target.
4. The 42 new nets and the 43 existing nets whose pins changed lose their
   wires and are routed again, global routes incrementally. The router
   went from 23 markers to 0 in four passes, in 5 s.
5. The change's ends are timed on extracted wires. The worst setup slack
   was +123.1 ps and the worst hold slack +19.2 ps, so no repair cell was
   added.
6. The gaps are filled, the chains are traced from their ports, and the
   stage writes the database, DEF, netlist and SPEF; make then writes the
   GDS, the picture and the views. The stage takes about two minutes.

The frozen figures come from the sign-off's comparison with the DEF of
release 1.1.

===============  =====  ===========  ==================================================
Figure           Value  Goal         Note
===============  =====  ===========  ==================================================
cells_added      42     at most 60   four flops, 38 gates, no repair cell
cells_removed    0      0            fill is not counted
cells_resized    0      none
cells_moved      0      0
nets_rerouted    89     at most 150  85 nets whose pins the stage changed, and 4 more
                                     that the router moved
===============  =====  ===========  ==================================================

Chains 16 (``clk``), 30 and 31 (``aclk``) hold 1,490, 346 and 344 flops
against 1,489, 344 and 343, which the scan shift check takes from the
stage's log. The netlist, with the four new nets named apart from the
cells that drive them, is proved equal to the patched RTL by ``make
eco-equivalence`` (EQUIVALENT in 32.4 s), and the netlist of release 1.1
stays proved equal to ``rtl/`` by ``make equivalence``. A first netlist
named each new net as its driving cell, which the simulator of the power
windows refused; the nets now take the suffix ``_net``.

3 Sign-off
==========

``signoff run signoff/fme_engine_eco1.toml -j 4 --record`` ran the whole
sign-off of the ECO on its layout in 100.5 minutes, beside two drc draws,
after a whole run of the tile (SIGNOFF PASS, 28 checks, 16 minutes). The
configuration includes the top's locked limits unchanged, takes the
patched copy's design description and netlist, and compares the layout
with the final DEF of release 1.1. Lines from its report:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 146 s
   PASS  equiv        6 of 6 items passed, 441 s
   PASS  frozen       5 of 5 items passed, 473 s
   PASS  rtl          7 of 7 items passed, 802 s
           note: not a full proof: 55 of 68578 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 3635 s
   PASS  drc          3 of 3 items passed, 4182 s
   PASS  ir           2 of 2 items passed, 5431 s
   PASS  routing      6 of 6 items passed, 6011 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS fme_engine_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Every own check passed on the ECO's layout (``make eco-own-checks``, 5.5
minutes beside the sign-off), and so did the hand-off's checks (``make
eco-handoff``, ``eco-handoff-sdc-check``, ``eco-scan-enable-timing``).
The scan shift ran through all 16 chains of the top with their new
lengths, the reset check found no control output unknown, and the
enable's switch passed at all 21,528 flops, 594 clock gates and 8 tiles.
The first run of the power windows failed, as section 2 says, on the
netlist that named nets as their cells.

4 Before and after
==================

The table sets release 1.2 against release 1.1 (run 11, the build of
commit 91e23cf). Sign-off figures come from the whole runs, the others
from the own checks.

=================================  ===============  ===============
Figure                             Release 1.1      Release 1.2
=================================  ===============  ===============
setup WNS, SS / FF                 +13.5 / +103.4   +13.5 / +103.4
hold WNS, SS / FF                  +18.1 / +5.6     +16.8 / +5.6
flat timing at the tile ports,     +26.9 / +13.9    +26.9 / +13.9
setup SS / hold FF
worst change end, setup / hold     -                +123.1 / +19.2
hold buffers, top / block          2,079 / 4,151    2,079 / 4,151
power, workload                    225.64 mW        225.65 mW
idle share, top / tile             9.03% / 0.48%    9.04% / 0.48%
static IR drop, top                1.43%            1.43%
placed cells, top                  73,223           73,265
standard-cell area, sign-off       13,149 um2       13,154 um2
wire length                        1,169,470 um     1,169,970 um
timed endpoints                    95,144           95,160
scan chains 16 / 30 / 31           1,489 / 344 /    1,490 / 346 /
                                   343              344
=================================  ===============  ===============

Slacks are in ps from the sign-off's slack check. The worst ends of the
block are those of release 1.1 but one: the worst SS hold end,
``u_control.pop_ack_toggle``, moved from +18.1 to +16.8 ps. It sits on
``clknet_leaf_31_aclk``, which took ``illegal_seen`` as one more sink, so
its capture edge came about 1.3 ps later. The FF figure of +5.6 ps still
bounds the block. The change's own ends have more than 100 ps of
setup and 19 ps of hold to spare.

5 DRC windows over the change
=============================

The deck checks 231 of the top's 1,152 windows a run. The sign-off's own
draw and seeds 1 to 4 (``signoff run ... --only drc --seed N``) all
passed with no judged marker, and together checked 389 placed windows and
up to 117 over the macros. ``make eco-drc-windows`` takes the boxes of
the 42 new cells and the 85 rerouted nets that the stage writes
(``functional/changed.txt``): they lie in 27 windows, of which 17 were
checked. These 10 were not:

.. code-block:: text

   unchecked: window (0, 20) at x 0.0 to 9.9 um, y 197.5 to 207.4 um
   unchecked: window (1, 20) at x 9.9 to 19.8 um, y 197.5 to 207.4 um
   unchecked: window (1, 22) at x 9.9 to 19.8 um, y 217.3 to 227.2 um
   unchecked: window (2, 19) at x 19.8 to 29.6 um, y 187.7 to 197.5 um
   unchecked: window (2, 20) at x 19.8 to 29.6 um, y 197.5 to 207.4 um
   unchecked: window (2, 22) at x 19.8 to 29.6 um, y 217.3 to 227.2 um
   unchecked: window (3, 19) at x 29.6 to 39.5 um, y 187.7 to 197.5 um
   unchecked: window (3, 20) at x 29.6 to 39.5 um, y 197.5 to 207.4 um
   unchecked: window (5, 18) at x 49.4 to 59.3 um, y 177.8 to 187.7 um
   unchecked: window (8, 19) at x 79.1 to 88.9 um, y 187.7 to 197.5 um

The router reported no marker on the routed change, and the sign-off's
routing check, which covers the whole die, passed.

On the clean build of section 6, seeds 5 to 9 drew five more samples,
and the record run and the release run drew the sign-off's own again
(the same 231 windows each). All passed with no judged marker, and
together with the record run's draw they checked 384 placed windows and
up to 150 over the macros. Of the 10 windows above, they checked (0, 20),
(2, 22), (5, 18) and (8, 19). Over the ten draws, 21 of the 27 windows
that hold the change were checked. These six never were:

.. code-block:: text

   unchecked: window (1, 20) at x 9.9 to 19.8 um, y 197.5 to 207.4 um
   unchecked: window (1, 22) at x 9.9 to 19.8 um, y 217.3 to 227.2 um
   unchecked: window (2, 19) at x 19.8 to 29.6 um, y 187.7 to 197.5 um
   unchecked: window (2, 20) at x 19.8 to 29.6 um, y 197.5 to 207.4 um
   unchecked: window (3, 19) at x 29.6 to 39.5 um, y 187.7 to 197.5 um
   unchecked: window (3, 20) at x 29.6 to 39.5 um, y 197.5 to 207.4 um

Seeds 1 to 4 ran on the build of sections 1 to 5 and seeds 5 to 9 on the
clean build. The two builds' ECO netlists, DEFs and SPEFs were not
compared file by file, but every figure that the sign-off records is the
same on both (section 6). ``make eco-drc-windows-fails`` failed, as it
must, on a box file with a line that does not parse.

6 Release 1.2 from a clean checkout
===================================

A clean clone of commit 6b31160, with its own empty build folder, ran
``make -j 3 signoff SIGNOFF_FLAGS=--record`` in 186 minutes on 15 cores
and exited 0. It built both levels of release 1.1, the patched tree, the
ECO stage, its GDS and views, and ran the three whole sign-offs, the own
checks of release 1.1 and of the ECO, and the three equivalence proofs.
The top's sign-off of release 1.1 and the ECO's ran one after the other,
and drc draws on the ECO's layout ran beside them (section 5).

Two earlier starts on clean clones stopped within 30 minutes on faults of
the make files, which the build of sections 1 to 5 had hidden because
its files were already there:

- d114873: make knew only four of the files that the ECO stage writes,
  and had no rule for its final report, which ``eco-routed-checks``
  needs. Commit 2acd171 names them all; a dry run of ``make signoff`` on
  an empty build folder then plans every step.
- 2acd171: the eight own checks of the ECO, each a make of its own, ran
  side by side. Two of them tested the stamp of the ECO stage at once, one
  found it changed and ran the stage again while the top make drew its
  GDS. Commit 6b31160 runs them one after another in one make, once every
  layout and check of ``make signoff`` is done, and keeps the ECO stage
  and the patched tree as they stand in that make.

===================================  =====================================
Step                                 Result
===================================  =====================================
tile, ``--record``                   SIGNOFF PASS, 27 passed, 12 minutes
top of release 1.1, ``--record``     SIGNOFF PASS, 29 passed, 80 minutes
``fme_engine_eco1``, ``--record``    SIGNOFF PASS, 30 passed, 93 minutes
``make own-checks``, release 1.1     every check passes
``make eco-own-checks``              every check passes
``make equivalence``                 tile and top of release 1.1
                                     EQUIVALENT (3.4 s, 19.5 s)
``make eco-equivalence``             EQUIVALENT (22.1 s)
tile, ``--release``                  SIGNOFF PASS, 28 passed, 10 minutes
``fme_engine_eco1``, ``--release``   SIGNOFF PASS, 31 passed, 85 minutes
``make eco-handoff``,                28 files with their manifest, from
``HANDOFF_RELEASE=1``                commit 6b31160
``make eco-handoff-sdc-check``       PASS, 0 unlisted misses
``make eco-scan-enable-timing``      PASS, 0 unlisted misses
===================================  =====================================

Every figure that the three record runs wrote to ``runs/signoff.csv``
equals the committed one, so the checkout stayed clean and the tables of
sections 3 and 4 stand for this build: the top's setup +13.5 ps and hold
+5.6 ps, 42 cells added, none moved or removed, 89 nets rerouted, 225.65
mW. The release run of the ECO compared its 19 figures with the record
and passed. This version of the sign-off counts one check more at each
level than run 11's did. The release run of the ECO ran beside its record
run, on the same build, to keep within the session; the memory in use
peaked at 42.9 GB of 47, while the top's record run of release 1.1 was
ending as both started. Lines from the ECO's record run:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 410 s
   PASS  frozen       5 of 5 items passed, 418 s
   PASS  rtl          7 of 7 items passed, 702 s
   PASS  mutants      2 of 2 items passed, 3258 s
   PASS  slack        36 of 36 items passed, 3634 s
   PASS  drc          3 of 3 items passed, 3907 s
   PASS  ir           2 of 2 items passed, 4736 s
   PASS  routing      6 of 6 items passed, 5586 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS fme_engine_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The hand-off's manifest reads "Zlinka-FME hand-off of release 1.2,
generated by make eco-handoff on commit 6b31160": the tile's views of
release 1.1 and the ECO'd top's, GDS, LEF, netlist, Liberty and SPEF of
each corner and the SDC of each mode with the port budgets resolved. In
OpenSTA the hand-off's SDC gives the top's shift setup +3,388.38 ps
against the flow's +3,388.2 ps, with no endpoint unconstrained.

7 What failed or was not checked
================================

- The first two clean starts of ``make signoff`` failed on the make
  files (section 6). The release run of the ECO ran beside its record run
  rather than after it.
- 6 of the 27 windows that hold the change were not checked by the deck
  in ten draws, (1, 20), (1, 22), (2, 19), (2, 20), (3, 19) and (3, 20),
  all between x 9.9 and 39.5 um and y 187.7 and 227.2 um (section 5).
- The ECO's global routes are incremental and print no overflow, so the
  routed-level check reads release 1.1's figure for it.
- The top's four mutant survivors of release 1.1 survive on the patched
  copy too: ``spare_vector[19]`` inverted, ``complete_index`` bit 0 stuck,
  tile 7's ``end_t2`` without reset (whose reasons run 09 gives) and the
  tile hold's ``running`` stuck at 1, a clock gate left open, which ``make
  gate-checks`` catches. No better test was written for them in this run.
- The scan and reset simulations run without cell delays, as in release
  1.1, and the SRAM views are typical only.
