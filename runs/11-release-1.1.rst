.. ==========================================================================
.. 11-release-1.1.rst : hold delay and feeder clock gates, release 1.1
.. ==========================================================================

===================================
Run 11: hold delay and release 1.1
===================================

Release 1.0 (the build of commit 069adf5, run 09) carried about 12,000
hold buffers in its 171,951 placed cells: 8,857 in the top and 388 in
each tile. Release 1.1 removes most of them with four layout changes and
no change to the RTL or the bench (``tb/`` is as at release 1.0). Every
figure below comes from the build of commit 91e23cf, made from a clean
checkout by one ``make -j 3 signoff SIGNOFF_FLAGS=--record``, unless a
line names another build. The figures of release 1.0 are those of runs 09
and 10, and hold buffers by stage are ``make hold-stages`` on that build.

1 Feeder clock gates
====================

Each feeder copies its shadow register into its active register bit for
bit, behind two clock gates. The tree builder built one tree below each
gate, some 600 registers each, and on the routed wires the two branches
of a bit differed by up to 28 ps at FF, with the derate on about 100 ps
of unshared branch below the gates (run 09). In release 1.0 the copy
took 4,901 hold buffers on the active registers, 1,233 after the tree,
3,317 on the global routes and 351 in the ECO stage.

Each feeder's shadow and active gates are now split in the layout into 32
clone pairs, one for each group of at most 24 neighbouring bits
(``flow/engine/feeder_gates.tcl``, specification section 5.4). The clones
take their gate's enable and test enable. After the tree the active clone
of each pair hangs on its shadow clone's leaf, the builder's buffers below
the clones are taken out, and both clones take one cell (``ICGx5``). A
first build showed that taking out those buffers left the clones'
registers up to a buffer earlier than the tree had been balanced for, and
the feeders' output registers then took 305 hold buffers on the copy from
the active register. A pair that lost more than 11 ps of arrival at SS
now gets one buffer above both clones (71 of 256 pairs), and the clones
are kept by ``dont_touch``. The RTL is unchanged: each clone passes
exactly the edges of the gate that it copies.

The checker leaves registers on cloned gates open, with or without its
option for cloned gates (exit 2 after 14 minutes). The top's proof now
joins the clones of each gate back into the gate of the RTL before it
runs, and does so only where every clone's clock comes through buffers
from the same clock net and its enable and test enable come from the same
net, or from nets of one function over a cone of at most 16 inputs, which
is checked over every value of those inputs (``tools/equivalence.py``).
Repair had copied one feeder's enable logic, so the functional check is
used. ``make equivalence-fails`` moves one clone onto another gate's
enable and sees the joining refuse it. The sign-off's own equiv and rtl
checks read the netlist with its 512 clones and passed.

Hold buffers on the feeders' active registers, by stage:

==========================  ==============  ==============
Stage                       Release 1.0     Release 1.1
==========================  ==============  ==============
after the clock tree        1,233           49
global routes               3,317           15
ECO stage                   351             2
total                       4,901           66
==========================  ==============  ==============

2 Hold repair in one place
==========================

Of release 1.0's 5,793 hold buffers after the tree's repair, almost none
mended a real miss. The router's hold repair by default aims about twice
its margin past every end that it touches, so it padded up to some 16 ps
ends that already met the 8 ps margin. On the 5,260 ends that took
buffers on the global routes or in the ECO stage, the tree stage's
estimate read a mean slack of 14.4 ps, the global routes 12.2 ps and the
routed wires without those buffers 13.4 ps. The clock part of the change
from tree to routed wires averaged -0.37 ps: the clock wires are priced
by their routing layers and the M5 setting cancels between launch and
capture. The real misses were long nets that the placement estimate
priced too slow and that routing put on M6 and M7, such as the path to
``pdata.u_ram/wd_in[11]`` (37.3 ps of wire in the estimate, 11.2 ps
routed). Only 224 of the 5,260 ends lay under 8 ps on the routed wires
without the added buffers, and 27 under 0.

Two settings follow (``tools/layout_hooks.tcl``). Every hold repair now
pads only the ends under its margin, which stays at 8 ps, and the tree
stage's estimates foretell the routed extraction from the kit's
extraction rules, which halved the mean error of the estimate on the same
netlist (2.46 to 1.25 ps). A wire setting scaled to the routed extraction
was tried and made the estimate worse (2.76 ps). The top's ECO stage now
prices every net exactly, since its selective extraction read a generator
path 9.5 ps better than the final stage did (-0.9 ps at SS in an
intermediate build).

With the feeder clones the builder put the generator's pair and result
gates on different leaves, and the deep paths between them lost 26 ps of
common-path credit (setup -3.4 ps at SS). The result gate now hangs on
the pair gate's leaf, as the builder had happened to put it in release
1.0.

Hold buffers by level and stage, as ``make hold-stages`` counts them:

==========================  ==============  ==============
Stage                       Release 1.0     Release 1.1
==========================  ==============  ==============
top, after the clock tree   3,025           1,407
top, global routes          4,709           636
top, ECO stage              1,123           36
top, final                  8,857           2,079
tile, after the clock tree  273             251
tile, global routes         115             4
tile, ECO stage             0               4
tile, final                 388             259
block (top and 8 tiles)     11,961          4,151
==========================  ==============  ==============

3 Hold at the tile ports
========================

Each tile counted its inputs' minimum delay as 0 ps from the mean clock
arrival at its registers. ``make port-budget`` (``scripts/port_budget.tcl``)
times the whole block flat and takes, for every tile input bit, the
earliest arrival at the top's driver of the pin less that mean, at each
corner. On the build of 069adf5 the least at FF was 23.2 ps for
``rst_n``, 18.4 ps for ``bc_*``, 11.5 ps for ``op_*``, 25.8 ps for
``cfg_*`` and 16.7 ps for ``scan_in*``. The tiles now take these less
8 ps as their minimum input delays, and ``op_*`` takes 12 ps, which the
top delivers on all but a few bits and pads on those (specification
section 10.2). The margin covers the 4 to 6 ps by which flat timing reads
hold inside a tile worse than the tile's own view. Flat timing at every
tile port of all eight instances stays positive at FF and SS (below).

The tile's hold buffers fell from 388 to 259 with these budgets and the
repair settings of section 2. Most of the rest still sit on the inputs:
a port register clocks some 10 ps after the tile's mean, and the 8 ps of
hold uncertainty, the flop's hold time and the flow's 8 ps margin come on
top, so an operand input still needs one buffer of about 25 ps. On this
build the top delivers at least 35.8 ps on ``rst_n``, 23.7 ps on
``bc_*``, 21.5 ps on ``op_*``, 25.1 ps on ``cfg_*`` and 26.0 ps on
``scan_in*`` at FF (``make port-budget``), each above its minimum with
the 8 ps margin, so the top needed no hold buffer of its own for them.
Flat timing at the tile ports gives +26.9 ps setup at SS
(``u_tile5/scan_out[1]``) and +13.9 ps hold at FF
(``u_tile7/wb_data[16]``), against +24.1 and +17.3 ps in release 1.0. The
worst hold is on an output, whose minimum delay stays 0 ps.

The tiles' own extraction-rule estimate at the tree stage was tried and
taken back. With it the routed tile tree came out 17 ps slower (port
registers at 171.9 against 155.6 ps at SS), and the top's spine
registers of ``u_tile0`` and ``u_tile6`` then stood 26.7 and 21.2 ps
early, against 20 ps (``make layout-figures``). Without it the tile also
had more setup slack (+24.0 against +15.1 ps) and fewer hold buffers (259
against 289).

4 Floorplan pins
================

The output stream's pin region now starts at the tile row's placed east
edge (379.3 um) rather than at the die width less the snapped row start,
and ``make engine-check`` places all 259 ``out_*`` pins between 379.3 and
474.3 um. The pending row is removed.

5 Hand-off
==========

The integration notes were brought to this release: section 3 no longer
names the delayed generator registers that commit 1c4b599 removed, and
every measured figure and generated table comes from this build and its
hand-off (``make integration-tables``).

The release 1.0 manifest said "with local changes" because that hand-off
ran on a tree in which run 09's ``--record`` had rewritten
``runs/signoff.csv`` and the record files were being edited; none of them
is an input of the views. The manifest now names the full commit and
lists every tracked file that differs from it, and ``make handoff
HANDOFF_RELEASE=1`` refuses such a tree before it writes anything
(``make handoff-release-fails`` sees it refuse). Release 1.1's hand-off
ran that way on the committed tree of commit f2ab594 (the record of 91e23cf), and the manifest reads "Commit f2ab594..., every tracked file as committed" with 28 files.

The top's functional hand-off SDC read in OpenSTA differs from the flow's
final report for a reason outside the SDC. Both timers read the same
constraint on ``scan_out[1]`` (300 ps from the reference pin), the same
SPEF, derates, load and slews, and the same arrival at the port (725.3 ps
on the build of 069adf5). What differs is the clock at the reference
register, 379.4 ps early and 439.4 ps late in both: for setup OpenSTA
takes the late arrival with no reconvergence credit (slack +60.74 ps),
the flow's timer the early one with 12.0 ps of credit (+12.74 ps). OpenSTA
therefore reads the scan outputs about 48 ps more loosely, and its worst
path is another one. No line of the hand-off SDC can close that, so the
pending row stays with this cause and the 1 ps bar stands.

In shift mode OpenSTA left the registers behind every clock gate
untimed. The kit's ICG cell has three arcs from ``CLK`` to ``GCLK``: one
without a condition, and two fall arcs under ``ENA + !ENA*SE`` and
``!ENA*!SE``. With ``SE`` held at 1, OpenSTA disables the first as held
by a constant (``report_edges`` on ``u_local_registers.g_local[0]``'s
gate), so only a falling edge reaches the registers. The hand-off now
also writes ``L.shift.sta.sdc``, which holds ``scan_en`` at 1 on every
load but the gates' test enables and turns off the gates' checks on the
test enable, as the constant does in the flow; the registers see the same
clock as in shift mode. ``make handoff-sdc-check`` reads it and checks
that it holds nothing that the shift SDC does not. The results on this
build:

======================================  ===================================
Item                                    Result
======================================  ===================================
SPEF, both levels                       equal to the final stage's
tile func setup / hold                  +24.00 / +11.46 ps, flow +24.0 /
                                        +11.5 ps
top func setup / hold                   +11.84 / +18.23 ps, flow +11.2 /
                                        +18.3 ps (0.64 ps apart)
tile shift setup / hold, sta copy       +4357.34 / +11.46 ps, flow
                                        +4357.3 / +11.5 ps, 0 unconstrained
top shift setup / hold, sta copy        +3388.38 / +18.23 ps, flow
                                        +3388.2 / +18.3 ps
top shift constrained, sta copy         951 endpoints unconstrained as
                                        first written, 0 with the walk
                                        through inverters (e4544b8)
======================================  ===================================

On this build the top's functional gap is 0.64 ps, inside the 1 ps bar,
since its worst output is no longer the flow's worst path; the cause above
still holds, and its pending row is removed.

The top's shift copy, as first written, left 951 endpoints unconstrained:
542 scan inputs of the feeders' active registers, 53 of their shadow
registers and 356 on the coefficient path and the tile inputs that it
drives. The copy finds the loads of ``scan_en`` by walking its tree
through buffers, and stopped at the first inverter. Repair had put
inverter pairs into the tree, for example ``rebuffer24436`` and
``rebuffer24438`` (``INVx1``) ahead of the enable of
``g_feeder[7].u_feeder.u_active_gate.u_icg_3``; the copy held the first
inverter's input at 1, the constant reached the clones' ``SE`` pins
through the pair, and OpenSTA dropped their rising arcs, so every register
behind those 33 gates and the chain links that they launch went untimed.
The walk now goes through inverters as well, holds a load behind an odd
number of them at 0 (none on this build) and stops with an error if a
gate's test enable is inverted (fbcc7c7). On the same build the copy
lifts 594 gates where it lifted 561, and ``make handoff-sdc-check`` reads
0 unconstrained endpoints with the same setup and hold as before
(+3388.38 / +18.23 ps); the pending row is removed, and the check is now
part of ``make ci`` (e4544b8).

Neither mode timed the switch of ``scan_en`` (design review L4). The new
``make scan-enable-timing`` reads each level's hand-off shift SDC in sta
with the enable's case analysis taken out, at SS and FF, walks the
enable's tree through buffers and inverters, and fails unless every load
has a setup and a hold check with positive slack. On the release
hand-off every load passed: the tile's 25 gates and 2,978 flops at
+3,757.1 ps setup (SS) and +21.1 ps hold (FF), and the top's 594 gates,
21,524 flops and 8 tile pins at +773.7 ps setup (SS) and +60.2 ps hold
(FF); the top's test enables alone at +900.2 and +172.6 ps. The top's
tree takes about 2.1 ns at SS from the port to its last loads, through
some 20 buffers that repair put in. Its failing-input target plants an
enable 4,990 ps after the clock in the tile's SDC, and the check failed
on all 25 gates and 2,978 flops. ``.ci/run``, which now runs both
targets after the hand-off, passed on a clean clone of a645bee in 45.8
minutes with the same figures.

6 Release 1.1
=============

Three earlier starts of the whole run, on clean checkouts of commits
5d911e6, c3ad693 and 332f959, found three faults, and each was fixed
before the next:

- The project's flat timing read ``scan_out[1]`` at -0.7 ps at SS where
  the top's own timing read +12.2 ps. Read flat, the mean clock arrival
  that the budgets count from also took in the tiles' registers and
  picked a register 13.7 ps earlier. Flat timing now reads the top's
  constraints with the reference registers of the top's own reading
  (``scripts/flat_reference.tcl``), which is also how the hand-off SDC
  names them (c3ad693).
- The tile's sign-off configuration still held its inputs' minimum delays
  at 0 ps, and its sdc check failed the new constraints; it now holds the
  budgets of section 3 (332f959).
- The top's sign-off left 788 nets without parasitics and then read hold
  at -3.3 ps at SS and -9.7 ps at FF on one scan link into a feeder's
  output register. The clones had been named with bare brackets, and the
  database that the sign-off reads back from the DEF found no such
  instance, so every net on a clone lost its parasitics and the clones'
  clocks were timed without wires. The clones now take their gate's name
  as the database holds it, brackets escaped (91e23cf). The layout is
  otherwise the same, figure for figure.

The build of commit 91e23cf was then made from a clean checkout with
``build/`` linked to an empty folder, by one ``make -j 3 signoff
SIGNOFF_FLAGS=--record``, in 84 minutes. Its verdicts::

  SIGNOFF PASS fme_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
  PASS  drc          3 of 3 items passed, 3542 s
          note: the deck ran on 231 of the die's 1152 windows; --seed draws others
  PASS  ir           2 of 2 items passed, 4028 s
  SIGNOFF PASS fme_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every own check passed on this build (``flat timing``, ``scan-sim``,
``reset-x-sim``, ``layout-figures``, ``power-windows``, ``port budget``,
``hold-stages``, ``routed-checks``) and so did ``make equivalence`` (top
18.6 s with the clones joined). The sign-off's figures: top setup +13.5 ps
at SS, hold +5.6 ps at FF, IR 1.43%, 225.64 mW; tile setup +27.7 ps at SS,
hold +5.9 ps at TT, IR 0.234%, 10.76 mW. The sign-off's rtl check rests 55
of 68,566 compare points on random cycles. ``.ci/run`` passed on a clean
clone of 332f959, which differs from 91e23cf by the clones' names alone,
in 32.1 minutes.

Each level then ran ``signoff run signoff/NAME.toml --release -j 4`` on
the same build, with the record committed. The first release run of the
tile, on f2ab594, passed 27 checks without the lock, since that checkout
had no locked copy beside it. Both levels ran again on the same build
with the checkout moved to e4544b8, which changes no input of any layout
stage, and with the locked copy beside it::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS fme_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

  PASS  lock         3 of 3 items passed, 0 s
  PASS  ir           2 of 2 items passed, 4138 s
  PASS  drc          3 of 3 items passed, 4288 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS fme_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's release took 11.7 minutes and the top's 73.7 minutes, with
the same figures as the recorded run (top setup +13.5 ps, hold +5.6 ps,
225.64 mW; tile +27.7 / +5.9 ps, 10.76 mW). ``make handoff
HANDOFF_RELEASE=1`` then wrote the 28 files of the hand-off from the
committed tree of e4544b8, and ``make handoff-sdc-check`` passed every
item (section 5). ``.ci/run`` passed on a clean clone of e4544b8 in 35.7
minutes, beside the top's release run; its build gave the same netlists,
SPEF and Liberty views, byte for byte, as the release build, and only the
GDS files differ, in the dates of their library and cell headers alone
(every differing record of both files is a BGNLIB or BGNSTR record).

The deck draws 231 of the top's 1,152 windows a run. Beside the release
hand-off, three more seeds ran on the release layout, each with its own
output folder (``signoff run signoff/fme_engine.toml --only drc --seed N
-j 4 --out build/drc/seed-N``, side by side, 39 to 41 minutes
each), and ``scripts/drc_windows.py`` counted them with the release
sign-off's own draw:

==================  =======  =======  ===========  =======  ==============
Run                 Windows  Placed   Over macros  Judged   Stock markers
==================  =======  =======  ===========  =======  ==============
release draw        231      208      23           0        123,109
seed 1              231      203      28           0        122,780
seed 2              231      210      21           0        121,990
seed 3              231      211      20           0        124,047
union               -        367      up to 92     0        -
==================  =======  =======  ===========  =======  ==============

Every run passed with no judged marker. The union covers 367 placed
windows (31.9% of the die) and up to 92 more over the tiles and SRAMs;
the other windows were not checked.

The figures of release 1.0 and release 1.1 are given in the following
table. Timing is the flow's final report (router's extraction) unless a
row says sign-off, power-windows figures are the workload at TT, and cells
are counted as in ``runs/README.rst``.

==========================================  ==================  ==================
Figure                                      Release 1.0         Release 1.1
==========================================  ==================  ==================
hold buffers, top / tile / block            8,857 / 388 /       2,079 / 259 /
                                            11,961              4,151
hold buffers on the feeders' copy           4,901               66
placed cells, top / tile / block            79,663 / 11,536 /   73,223 / 11,407 /
                                            171,951             164,479
logic cells final, top / tile               79,629 / 11,336     73,192 / 11,207
standard-cell area final, top / tile        13,889.1 /          13,504.5 /
                                            2,219.5 um2         2,208.5 um2
full load / idle, top (power-windows)       122.39 / 8.41 mW,   124.81 / 11.27 mW,
                                            6.87%               9.03%
full load / idle, tile (power-windows)      11.760 / 0.056 mW,  11.726 / 0.056 mW,
                                            0.47%               0.48%
sign-off power, top / tile                  223.42 / 10.79 mW   225.64 / 10.76 mW
top setup SS / TT / FF, func                +12.7 / +73.7 /     +11.2 / +66.7 /
                                            +84.9 ps            +76.8 ps
top hold SS / TT / FF, func                 +31.8 / +19.4 /     +18.3 / +13.2 /
                                            +12.3 ps            +8.2 ps
top setup / hold, shift SS / FF             +3,092.0 /          +3,388.2 /
                                            +12.3 ps            +8.2 ps
tile setup SS / TT / FF, func               +23.9 / +202.6 /    +24.0 / +203.6 /
                                            +233.6 ps           +246.3 ps
tile hold SS / TT / FF, func                +28.3 / +16.0 /     +11.5 / +8.5 /
                                            +10.2 ps            +8.4 ps
sign-off setup / hold, top                  +18.9 / +11.7 ps    +13.5 / +5.6 ps
sign-off setup / hold, tile                 +28.4 / +9.3 ps     +27.7 / +5.9 ps
flat timing at the tile ports, setup SS /   +24.1 / +17.3 ps    +26.9 / +13.9 ps
hold FF
IR drop, top / tile                         1.14% / 0.235%      1.43% / 0.234%
spine registers against port registers      -10.3 to -4.4 ps    -14.3 to +7.9 ps
SLVT share, top / tile                      18.3% / 17.8%       14.8% / 18.0%
routed wire, top / tile                     1,168.9 / 62.5 mm   1,169.5 / 62.4 mm
==========================================  ==================  ==================

Three figures got worse, each as the changes mean. The top's idle power
rose by 2.86 mW (6.87 to 9.03% of full load), because the feeders' gating
point moved from the top of their trees to the clones at the leaves, so
that 568 tree buffers and 590 gate clock pins now run in idle where 387
and 94 did (design review L1); it stays within 15%. Hold slack is smaller
at both levels (top FF +12.3 to +8.2 ps, tile FF +10.2 to +8.4 ps), since
repair now pads only to the 8 ps margin rather than about twice it.
Flat hold at the tile ports fell from +17.3 to +13.9 ps for the same
reason and because the tiles' inputs no longer pad for a delivered delay
of 0 ps.

The layout pictures in ``runs/pictures`` are renewed from this build.
