.. ==========================================================================
.. 15-release-2.0.rst : release 2.0, the 1.6 GHz grade
.. ==========================================================================

=======================================
Run 15: release 2.0, the 1.6 GHz grade
=======================================

Release 2.0 is the function of release 1.2 at 625 ps on ``clk`` and
1,250 ps on ``aclk``, in the place of release 1.2 on the chip's floorplan.
This run is the release build: one ``make -j 3 signoff
SIGNOFF_FLAGS=--record`` from a clean clone of commit b7ebf1d with its own
empty build folder, then ``signoff run --release`` on both levels and
``make handoff HANDOFF_RELEASE=1`` on that build, at commit 10754e7,
which adds only the recorded figures and changes no input of any
stage. Every layout of the build equals that of run 14 in its flow
reports, own checks and sign-off figures.

1 What limited the grade
========================

The trial of run 13 met 625 ps at both levels with the flow of release
1.2, but its layouts had moved 675 of the top's 688 pins and grown the
tile to 63.774 x 54 um. Held to release 1.2's pins and outlines
(2eb4a61), the top missed the period at final. Three changes closed the
grade, each at its cause.

- The tile's port budgets of release 1.2, 330 ps outside the tile each
  way, were derived again from what the top delivers at SS and FF
  (broadcast 445 ps, operands 435 ps, write-back 450 ps with the
  collector wire's 13 fF, specification section 10.2, e8a1d15), so that
  the split across the tile boundary follows the layouts at 625 ps. The
  tile met +21.8 ps at final with its depth unchanged.
- In the drop-in floorplan the top missed by 3.1 ps at final on the count
  crossing from ``u_sequencer.batch_count[0]`` into
  ``u_control.batches[31]``, because repair valued 1% of the period at
  2.7% of area. The top's rows are three quarters empty, so repair from
  the tree on takes 20% (e8a1d15).
- The monomial generator's carry-save rows mapped to ``FAx1``, which
  comes in one weak drive, and its pair-to-result stage ended 6.3 ps
  short at final. Synthesis of the top bars ``FAx1``, so adders map to
  XOR and MAJ gates (9bfd229). The generator then had +9.2 ps at final.

The path that set the top before the last fix, from run 14:

::

   435.8 ^ u_generator.g_lane[4].u_unit.pair_carry[1]$_DFF_P_/CLK
    30.0 751.8 ^ _100347_/CON (FAx1_ASAP7_75t_SL)
    38.1 828.0 ^ _100779_/CON (FAx1_ASAP7_75t_SL)
    46.6 935.7 v _101959_/SN (FAx1_ASAP7_75t_SL)
   991.3   data arrival time
   982.3 ^ u_generator.g_lane[4].u_unit.result_sum[18]$_DFF_P_/CLK
    -7.2   slack (VIOLATED)

The worst flat path of release 1.1, from ``u_tile5/scan_out[1]`` to the
top's ``scan_out[11]``, carries no function in ``func`` and is timed there
for hold only, as ``scan_in`` 0 to 15 already were (specification section
14.4). Shift times it in full. No scan flop was added for it, so every
chain keeps its ports and the pins their order. The chains' lengths follow
the RTL of release 1.2, in which synthesis now maps the four flops that
release 1.2 added by ECO with the rest of the top (section 3).

In the release build the worst setup end of the top at SS is the output
stream's clock gate, whose enable comes from ``out_ready`` with 280 ps of
input delay, and the worst of the tile is the broadcast input
``bc_coef[87]`` into ``coef_t0[87]``. From the sign-off's slack check:

::

   top   setup/func/SS   0.006077 ns (at least 0), out_ready to u_output_stream.u_output_gate.u_icg/ENA
   top   hold/func/FF    0.005915 ns (at least 0), g_feeder[5].u_feeder.shadow[482]$_DFF_P_/QN
                         to g_feeder[5].u_feeder.shadow[458]$_DFF_P_/D
   tile  setup/func/SS   0.02155 ns (at least 0), bc_coef[87] to coef_t0[87]$_DFF_P_/D
   tile  hold/func/FF    0.008071 ns (at least 0), u_local_registers.g_local[3].value[20]$_DFF_P_/QN
                         to u_local_registers.g_local[7].value[20]$_DFF_P_/SI

2 Release build
===============

The clean clone built both levels to GDS and views, and ran the two whole
sign-offs, the own checks and both equivalence proofs in 108
minutes on 15 cores, beside a CI run on another clean clone of the same
commit (41.5 minutes) and two drc draws. A third draw ran beside the
release runs. The release runs followed on the
same build.

===================================  =====================================
Step                                 Result
===================================  =====================================
tile, ``--record``                   SIGNOFF PASS, 27 passed, 13 minutes
top, ``--record``                    SIGNOFF PASS, 29 passed, 93 minutes
``make own-checks``                  every check passes
``make equivalence``                 tile and top EQUIVALENT (3.4 s,
                                     26.5 s)
tile, ``--release``                  SIGNOFF PASS, 28 passed, 19 figures
                                     within the record, 15 minutes
top, ``--release``                   SIGNOFF PASS, 30 passed, 19 figures
                                     within the record, 87 minutes
``make handoff HANDOFF_RELEASE=1``   28 files with their manifest, release
                                     2.0 at commit 10754e7
``make handoff-sdc-check``           PASS, 0 unlisted misses
``make scan-enable-timing``          PASS, 0 unlisted misses
===================================  =====================================

Lines from the top's record run:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 141 s
   PASS  equiv        6 of 6 items passed, 298 s
   PASS  rtl          7 of 7 items passed, 870 s
           note: not a full proof: 56 of 68578 compare points rest on 20000 random cycles
   PASS  gatesim      24 of 24 items passed, 1593 s
   PASS  slack        36 of 36 items passed, 3111 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   PASS  mutants      2 of 2 items passed, 3530 s
   PASS  drc          3 of 3 items passed, 4152 s
           note: the deck ran on 231 of the die's 1152 windows; --seed draws others
   PASS  power        4 of 4 items passed, 4756 s
   PASS  ir           2 of 2 items passed, 5279 s
   PASS  routing      6 of 6 items passed, 5588 s
   SIGNOFF PASS fme_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

3 Before and after
==================

The table sets release 2.0 against release 1.2 (run 12). Release 1.2's
figures that run 12 does not give are those of release 1.1 (run 11),
whose tile and layout the ECO kept but for 42 cells of the top. Sign-off
rows come from the whole runs, flow rows from the final stage's report,
and the rest from the own checks. Slack is in ps.

=========================================  ===================  ===================
Figure                                     Release 1.2          Release 2.0
=========================================  ===================  ===================
``clk`` / ``aclk`` period                  666.7 / 1,333.3 ps   625 / 1,250 ps
sign-off setup SS / FF, top                +13.5 / +103.4       +6.1 / +91.7
sign-off hold SS / FF, top                 +16.8 / +5.6         +10.5 / +5.9
sign-off setup / hold, tile, worst corner  +27.7 / +5.9         +21.6 / +8.1
flow setup SS / FF, top                    +11.2 / +76.8        +3.0 / +82.5
flow hold SS / FF, top                     +18.3 / +8.2         +11.9 / +8.1
flow setup SS / FF, tile                   +24.0 / +246.3       +21.8 / +88.2
flow hold SS / FF, tile                    +11.5 / +8.4         +15.6 / +8.2
flat timing, every register, setup SS /    +11.2 / +8.2         +3.0 / +8.1
hold FF
flat timing at the tile ports, setup SS /  +26.9 / +13.9        +94.1 / +10.1
hold FF
pins and outline against release 1.2       source of the table  688 of 688 pins
                                                                within 1 nm, tile
                                                                63.504 x 53.73 um
sign-off power, workload at TT, top /      225.65 / 10.76 mW    242.09 / 12.00 mW
tile
full load / idle, top (power windows)      124.81 / 11.27 mW,   138.79 / 11.98 mW,
                                           9.04%                8.63%
full load / idle, tile (power windows)     11.726 / 0.056 mW,   13.065 / 0.074 mW,
                                           0.48%                0.57%
static IR drop, top / tile                 1.43% / 0.234%       1.46% / 0.252%
SLVT share, top / tile                     14.8% / 18.0%        17.2% / 28.1%
placed cells, top / tile / block           73,265 / 11,407 /    74,394 / 11,808 /
                                           164,521              168,858
standard-cell area, sign-off, top / tile   13,154 / 2,188.9     13,528.1 / 2,233.6
                                           um2                  um2
utilization of the rows, top / tile        23.8% / 69.8%        24.5% / 71.2%
routed wire, top / tile                    1,170.0 / 62.4 mm    1,165.9 / 60.8 mm
hold buffers, top / tile / block           2,079 / 259 / 4,151  1,727 / 274 / 3,919
timing exceptions, excepted endpoints      3, 16                4, 32
scan chains 16 / 29 / 30 / 31, flops       1,490 / 1,480 /      1,489 / 1,481 /
                                           346 / 344            345 / 345
=========================================  ===================  ===================

The utilization of release 1.2 is its final cell area of runs 11 and 12
over the same rows, since that build's report does not give it. The top's
setup margin at sign-off fell by 7.4 ps, against the 41.7 ps by which the
period shrank. Its limit is now the output stream's clock gate, whose
enable takes the 280 ps of input delay that the requirements fix on
``out_ready``. The tile's SLVT share rose by ten points to 28.1% and its
area by 2%, within the 32% share and the floorplan's bound. The sign-off
power of the top rose by 7.3%, about the ratio of the clock rates (6.7%).
In the power windows the idle figure rose by 6.3% and the full load by
11.2%, so the idle share fell. The fourth exception is the setup false
path on ``scan_out`` 0 to 15 in ``func``, and its 16 endpoints are those
ports.

4 DRC windows
=============

The top's deck checks 231 of its 1,152 windows a run. The record run and
the release run drew the same sample, and seeds 1 to 3 (``signoff run
signoff/fme_engine.toml --only drc --seed N``) drew three more on the same
GDS. Every draw passed with no judged marker, and ``make drc-windows``
counted their union:

.. code-block:: text

   build/drc/seed-1: 231 windows (206 located, 25 over macros), 150679 markers (0 judged, 118928 stock), drc pass
   build/drc/seed-2: 231 windows (212 located, 19 over macros), 150753 markers (0 judged, 119320 stock), drc pass
   build/drc/seed-3: 231 windows (212 located, 19 over macros), 152691 markers (0 judged, 120979 stock), drc pass
   build/drc/seed-record: 231 windows (209 located, 22 over macros), 149914 markers (0 judged, 118954 stock), drc pass
   build/drc/seed-release: 231 windows (209 located, 22 over macros), 149914 markers (0 judged, 118954 stock), drc pass
   union: 366 located windows of 1152 (31.8%), and up to 107 more over the macros; grid 48 x 24

Release 1.2's ten draws on its ECO layout checked 384 located windows and
up to 150 over the macros (run 12). The tile's deck drew 36 of its 42
windows in both of its runs. The other windows of either level were not
checked on release 2.0.

5 Failed or not checked
=======================

- DRC ran on a sample of windows (section 4). The kit has no LVS deck
  and no antenna rules, so LVS traced the metal to the cells' pins, took
  the SRAMs as their LEF pins and the tiles, at the top, as their pins.
- Every figure through an SRAM is an estimate, since the SRAM has only a
  typical view, and the SRAM's own checks are not derated (review case
  V7). The power figures leave out glitches, since the activity comes
  from a simulation without cell delays.
- The scan and reset simulations ran without cell delays. Shift mode and
  the switch of ``scan_en`` were timed statically. In the tile the switch
  keeps +1.2 ps of hold at FF on its flops (``make scan-enable-timing``),
  against +21.1 ps on release 1.1.
- 56 of 68,578 compare points of the monomial generator rest on random
  simulation in the sign-off's ``rtl`` check, and the equivalence proof
  covers them with ``scan_en`` at 0.
- The top's global routing ends with 2,893 tracks over the router's
  adjusted capacity, though no gcell edge is short of free tracks and the
  router leaves no marker.
- At FF the top delivers ``op_*`` 0.4 ps and ``cfg_*`` 1.2 ps earlier
  than the tile's minimum input delays, which flat timing covers with
  +10.1 ps of hold at the tile ports (run 14, review case V2).
- Mutants 0, 17, 19 and 96 of the top and 25, 101 and 103 of the tile
  survive in the sign-off's mutants check, for the reasons of run 09.
  ``make gate-checks`` catches 19 (the tile hold's ``running`` stuck at 1)
  and 103 (the tile's ``last_t0`` stuck at 1).
- The block places 168,858 cells against the estimate of about 316,000
  (``signoff/pending``).
- The CI run beside the release build was of commit b7ebf1d. No CI run
  was made of commit 10754e7, which changes only recorded figures. A
  later one of commit 990798c, which adds this record, passed in 38.7
  minutes.

.. image:: pictures/fme_engine.final.png
   :width: 600
