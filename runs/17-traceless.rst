.. ==========================================================================
.. 17-traceless.rst : traceless generator, output rate, BUSY, skew bound
.. ==========================================================================

===================================================================
Run 17: traceless generator, output rate, BUSY and the skew bound
===================================================================

Release 2.0 had five faults that concrete cases showed (design review,
cases F1 to F5). Its generator formed single monomials and kept only
powers 0 and 1 of z, so P2M, M2M, L2L and L2P lost every z^2 term of the
traceless expansions. Its output stream sent two ``lout`` beats every
four cycles. STATUS could read BUSY 0 before DONE, COMPLETED and
ILLEGAL_OP showed the completion. The top's Liberty views had no setup arc
on ``scan_in`` 0 to 15, and no bound was given or signed off for the skew
between the ``clk`` and ``aclk`` pins. This run rebuilds both levels with
the mends and takes them through one ``make -j 3 signoff
SIGNOFF_FLAGS=--record`` from a clean clone of a8015ed, with its own
empty build folder, in 104 minutes. The tile's sources and flow did not change, and its
layout equals that of run 15.

1 Changes and their tests
=========================

Each mend has a bench run that fails on release 2.0 and passes now, at
``LANES`` 5 and 2 (specification section 12).

- The generator forms ``g(t, delta)``, the sums over the raw indices that
  reduce onto a stored component (interface sections 2 and 2.4). z's
  powers 2 to 4 join the table, and each lane has two x y products and
  one carry-save tree of both z products with the single rounding
  constant. The decode and the table read share one stage, so the latency
  stays four cycles and the coefficient reaches T0 at edge 4 in every tile
  (specification section 3.4). The bench's ``traceless`` run checks four
  cases with z^2 terms and the chain P2M, M2L and L2P against direct
  summation. On release 2.0 the chain was 41 times over its tolerance,
  and it is at a tenth of it now.
- The output stream keeps four places, a buffer of three beats and the
  output register, and the bench's ``completion`` run sees 20 ``lout``
  beats on consecutive cycles, against 38 cycles before.
- BUSY holds at 1 while a completion is counted and not yet taken in. The
  ``completion`` run reads STATUS back to back around 64 completions.
  With the faster stream the ``core_reset`` sweep found a completion lost
  when a core reset came just after the last beat, so the completion
  count is now cleared three cycles after the rest of the core (case F6).
- The top's views are written without the functional mode's false paths
  on the scan links, and ``make handoff-view-check`` holds every input to
  a setup and a hold arc (run 16).
- ``aclk`` may switch up to 20 ps before or after ``clk`` at the pins, and
  the functional constraints add that to the uncertainty of every path
  between the clocks (run 16).

The generator took the top from 61,809 to 82,130 cells at synthesis. At
placement its worst path read +0.5 ps, where release 2.0's generator read
-26.1 ps, which the tree and repair had recovered. The pair stage keeps
its rows from bit 8 up with the carry of bits 7:0, and the result gate
hangs on the term gate's leaf, where the z products start.

2 Stage results
===============

The table gives the top's worst slack in ps at SS (setup) and FF (hold),
with the SLVT share of its logic cells and the utilization of its rows.
The tile's layout is that of run 15.

==========  ===========  =========  =========  ======  ===========
Level       Stage        Setup      Hold       SLVT    Utilization
==========  ===========  =========  =========  ======  ===========
fme_engine  placement    +8.4 *     -          22.1%   29.8%
fme_engine  clock tree   +4.3       +8.0       22.8%   31.0%
fme_engine  route        -32.9      +4.9       30.6%   31.5%
fme_engine  ECO stage    +8.4       +8.1       30.7%   31.5%
fme_engine  final        +8.4       +8.1       30.7%   31.5%
fme_engine  sign-off     +3.9       +5.2       -       -
==========  ===========  =========  =========  ======  ===========

The placement figure (*) is with ideal clocks. The detailed routes read
-32.9 ps at SS before the ECO stage's repair on the extracted wires, which
recovered all of it, as in run 14. Repair on the routed wires moved the
SLVT share from 22.8% to 30.7%, within the limit of 32%. The crossings
between ``clk`` and ``aclk`` end at +8.4 ps of setup at SS and +38.2 and
+12.3 ps of hold at SS and FF, with the bound of 20 ps.

Global routing ends 20,231 tracks over the adjusted capacity, against
2,893 in run 14, with no gcell edge short of free tracks, and the router
leaves no marker. The generator's added cells crowd the spine between the
SRAM columns.

.. image:: pictures/fme_engine.final.png
   :width: 600

3 The scan enable at the feeder gate clones
===========================================

The first sign-off of this layout (``--only slack,electrical`` on the
build of a655e49) failed the slew limit at nine test enables of feeder
gate clones:

::

   fail slew/func/SS: 9 pins over; worst g_feeder[2].u_feeder.u_shadow_gate.u_icg_5/SE 0.3755 ns (at most 0.32)

The tree stage splits the feeders' gates into clones after placement has
built the ``scan_en`` tree, and every later repair passes over the port
that the functional constraints hold at 0. Release 2.0's clones met the
limit by their placement alone. Repair of the whole design with scan_en's
hold lifted and a 25% margin cleared the pins but cost the generator
70 ps (-64.3 ps at final). The ECO stage now repairs the nets of the
``scan_en`` tree alone (674 nets, 9 resized and 8 buffers added), on the
routes' own wires with that margin, and the top's timing stayed at +8.4
ps (a8015ed).

4 Sign-off and own checks
=========================

The tile gave SIGNOFF PASS (27 passed), with setup +21.6 ps, hold +8.1
ps, 12.01 mW and 0.252% of IR drop. The top gave SIGNOFF FAIL: 28 checks
passed and the clocks check failed on its slew limit at TT.

::

   PASS  electrical   13 of 13 items passed, 3404 s
   PASS  slack        36 of 36 items passed, 3410 s
   PASS  drc          3 of 3 items passed, 3487 s
   FAIL  clocks       14 of 16 items passed, 4849 s
           fail slew/func/TT: 75.479 ps (at most 60), g_feeder[1].u_feeder.shadow[213]$_DFF_P_/CLK; 85 of 24940 pins over
   SIGNOFF FAIL fme_engine (not signed off): 28 passed; failed: clocks

The worst pin's feeder gate clone, ``u_shadow_gate.u_icg_24`` (ICGx5),
drives 18 flops, 17 of them within 30 um of each other near (366, 120)
and ``shadow[513]`` at (289, 71), with 25.6 fF of wire on the net. The
tree stage (``flow/engine/feeder_gates.tcl``) groups each clone's bits
with no bound on their spread, and release 2.0's placement met the limit
by chance. The mend belongs in that grouping and needs a new layout and
sign-off, which this run did not reach, so the top is not signed off
here.

The own checks and equivalence of the same build passed: flat timing
+8.4 ps setup at SS and +8.1 ps hold at FF over every register, and +40.0
and +14.1 ps at every tile port; 688 of 688 pins on release 1.2's table;
spine registers within -12.7 to +8.8 ps of the tile port registers; idle
shares 0.57% in the tile and 8.57% in the top; SLVT 28.1% and 30.7%; 1,927
hold buffers in the top and 4,119 in the block; both final netlists
EQUIVALENT. The top's sign-off power is 246.42 mW with IR drops of 1.60%
(VDD) and 1.96% (VSS). The mutants check left the top's mutants 0, 19, 21
and 96 and the tile's 25, 101 and 103 alive. The top's 19, bit 0 of the
collector's ``complete_index`` stuck at 0, is new and has no better test
yet.

5 Before and after
==================

The table compares the top with run 15 (release 2.0).

====================================  ==============  ==============
Figure                                Run 15          Run 17
====================================  ==============  ==============
cells at synthesis                    61,789          82,110
logic cells at final                  74,394          98,775
standard-cell area at final           13,883.5 um2    17,872.5 um2
utilization of the rows               24.5%           31.5%
flow setup / hold at final            +3.0 / +8.1     +8.4 / +8.1
sign-off setup / hold                 +6.1 / +5.9     +3.9 / +5.2
crossings, setup at SS                +10.1, no skew  +8.4, 20 ps
SLVT share                            17.2%           30.7%
global route over adjusted capacity   2,893 tracks    20,231 tracks
hold buffers, top                     1,727           1,927
sign-off power                        242.09 mW       246.42 mW
IR drop, worst rail                   1.46%           1.96%
lout beats of one transfer            38 cycles       20 cycles
top sign-off                          PASS            FAIL (clocks)
CI on a clean clone                   38.7 min        42.2 min
====================================  ==============  ==============

6 Not run or open
=================

- The hand-off's shift-mode setup check reads +3,280.5 ps and the flow's
  shift_SS +3,235.7 ps on ``u_tile0/scan_out[0]`` to the port, the same
  launch arrival and reference register, with the flow's clock path to
  that register 59 ps shorter. The cause inside the flow's session is not
  found, and the miss is listed in ``signoff/pending``.
- The top's clock slew at TT (section 4) is open, with the mend in the
  clone grouping of the tree stage not built.
- No DRC window draw, release run or release hand-off was made of this
  build, and ``make handoff`` ran without a release name.
- The global route's overflow grew sevenfold with the generator's cells
  in the spine. The router left no marker, and the floorplan was not
  changed for it.
