.. ==========================================================================
.. integration.rst : hand-off views and integration data of the engine
.. ==========================================================================

======================================
Zlinka-FME engine integration notes
======================================

The chip instantiates the hardened top level ``fme_engine`` four times. Each
instance holds its eight contraction tiles (``fme_tile``) and its twelve
SRAMs (``fakeram_256x128``), and is built for ASAP7 at 1.6 GHz on ``clk``
with the AXI4-Lite clock ``aclk`` at half that rate. The ports, registers
and transfer rules are given in *Zlinka-FME engine interface*, and the
design in the specification.

These notes describe the views of commit 1608ff4, the 1.6 GHz grade
with ``clk`` at 625 ps and ``aclk`` at 1,250 ps. It has the register map,
outline and pins of release 2.0 and takes the same place in the chip's
floorplan, with release 2.0's faults mended: the generator's coefficients
for P2M, M2M, L2L and L2P are the traceless ones of the interface, the
output stream sends a ``lout`` beat every cycle, BUSY holds until a
completion shows, the timing views carry a setup arc on every input, and
the skew of ``aclk`` against ``clk`` is bounded (section 3). Release 2.0
builds from commit 10754e7, and releases 1.0, 1.1 and 1.2, for 1.5 GHz,
from their commits 069adf5, 91e23cf and 6b31160. Section 10 gives what
release 2.0 changed against them.

Every figure below names the run that made it. Run 18 is the build of
1608ff4, made from a clean checkout by ``make signoff`` with its
record, and run 15 that of release 2.0. The tables
marked as generated are rewritten from the hand-off folder by ``make
integration-tables`` after ``make handoff``, and the other figures are
taken from the run records and from the hand-off's own checks.

1 Views
=======

``make handoff`` writes one folder for each level in ``build/handoff/``
and lists every file with its size and SHA-256 sum in
``build/handoff/MANIFEST.txt``. The chip needs the top's folder
(``fme_engine/``). The tile's folder holds the views that the top was
built and timed with, and serves flat timing through the tiles.

The files of each level ``L`` are the following, with ``CORNER`` one of
SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C) and ``MODE``
one of ``func`` and ``shift``.

=====================  ============  ==============================================
File                   Corners       Built from
=====================  ============  ==============================================
``L.gds``              none          final DEF merged with the kit's cell layouts
                                     (and at the top the tile's GDS), fill included
``L.lef``              none          final database, abstract with every used layer
                                     obstructed
``L.CORNER.lib``       its own       final database and SPEF, one corner a session,
                                     functional constraints without port drivers,
                                     with ``scan_en`` free and without the false
                                     paths on the scan links
``L.v``                all           final database, without fill and taps
``L.CORNER.spef``      its own       extraction of the final database with the
                                     kit's rules, one extraction a corner
``L.MODE.sdc``         all           the project's constraints as the final stage
                                     read them, written back with every port
                                     budget resolved
``L.shift.sta.sdc``    all           ``L.shift.sdc`` with ``scan_en`` held at 1
                                     on its loads other than the clock gates'
                                     test enables, for OpenSTA (section 7)
``L.libraries.txt``    SS, TT, FF    the kit's Liberty files that the netlist and
                                     the SDC are timed with
``L.clocks.txt``       SS, TT, FF    clock arrival on the extracted wires
=====================  ============  ==============================================

The kit has one set of extraction rules, and the sign-off extracts every
corner with it, so the three SPEF files of a level hold the same
parasitics. The SS file is the final stage's own SPEF, byte for byte
(``make handoff-sdc-check``). The Liberty views take each SRAM from the
kit's single typical view, so every arc through an SRAM is an estimate
(section 8). The top's netlist instantiates ``fme_tile`` and
``fakeram_256x128`` as cells. The SDC files read on their own in OpenSTA,
without any file of the project or of the sign-off, and give times in ps
and capacitances in fF.

The chip times the block on the Liberty views in both modes and sets the
mode at its own ``scan_en``. The functional constraints take the scan
links of ``scan_in`` and ``scan_out`` 0 to 15 out of setup timing, which
holds only while ``scan_en`` is 0, so the views are written without those
false paths. Every input of a view but the two clocks therefore has a setup
and a hold arc, and every output a delay arc. The four byte-offset bits
``axil_awaddr[1:0]`` and ``axil_araddr[1:0]`` drive nothing and have no
arc. ``make handoff-view-check`` holds every view of both levels to this,
pin by pin against its abstract. A view holds no path between ``clk`` and
``aclk``, so the chip must keep the skew between the two pins within the
bound of section 3.

2 Outline, pins and layers
==========================

The top is a rectangle of 474.34 x 237.06 um (112,446 um2) and the tile
one of 63.504 x 53.73 um, both those of release 1.2. The top keeps the
names, order, layers, edges and shapes of release 1.2's pins. ``make
dropin-check`` holds the top's outline and pins and the tile's width and
height to the committed table ``constraints/fme_engine.pins.txt``, which
was written from release 1.2's abstract. On run 18 it found the die at
(0 0 474.336 237.06) um, all 688 pins (1,188 shapes) within 1 nm of the
table and in its order, and the tile at 63.504 x 53.73 um. The top's
ports lie on its edges as listed below, read from ``fme_engine.lef``.

===============  =====  ======  ================================================
Interface        Edge   Layers  Ports and position
===============  =====  ======  ================================================
core clock       north  M7      ``clk`` and ``rst_n`` at the centre, ``clk`` at
                                x = 236.2 um
AXI4-Lite        west   M4, M6  ``aclk`` and ``axil_*`` along the edge
input stream     south  M5, M7  ``in_*`` at the west end
output stream    south  M5, M7  ``out_*`` at the east end
test             east   M4, M6  ``scan_en``, ``scan_in`` and ``scan_out``
===============  =====  ======  ================================================

The top routes signals on M2 to M7, with M1 holding the cells' pins and
rails, and crosses the tiles on M7 only. M8 and M9 carry the supply mesh.
The abstract obstructs M1 to M9 over the whole outline, so the chip routes
no signal across the block and joins it only at its pins and at the supply
pads of section 6. The tile's 285 signal pins lie on M5 along its spine
edge (north in R0), and its supply pins are its M6 straps.

3 Clocks
========

In functional mode ``clk`` runs at 625 ps (1.6 GHz) and ``aclk`` at
1,250 ps (800 MHz), against 666.7 and 1,333.3 ps in release 1.2. In shift
mode both run at 5 ns (200 MHz), as before.

``clk`` enters at the middle of the north edge and feeds the top's tree,
the eight tile clock gates near the root and, behind each gate, the tile's
own tree. ``aclk`` must be ``clk`` divided by 2 outside the block, with its
rising edges on alternate rising edges of ``clk``. At the two pins, each
rising edge of ``aclk`` may come at most 20 ps before or 20 ps after the
rising edge of ``clk`` that it goes with, at every corner. The bound is
3.2% of the ``clk`` period and less than half the 47 ps over which the
top's own tree spreads its ``clk`` flops at SS, so two trees balanced
against each other from the divider's input can meet it.

The SDC declares ``aclk`` as a clock generated from the ``clk`` port by
division by 2, so every path between the domains is timed as a
synchronous path of one ``clk`` period. Such a path takes the 20 ps of
skew on top of its uncertainty, either way, which makes 40 ps for setup
and 28 ps for hold. The chip's own constraints should generate ``aclk`` at
its divider. The Liberty views hold no path between their two clocks, so a
chip timed on them does not see the crossings inside the block, and the
skew bound is what the chip must keep for them. OpenSTA warns (1062) that
no path inside the block joins the two pins, which is expected.

The crossings end at 313 registers in ``aclk`` and 89 in ``clk``. The
table gives their worst slack in ps with the bound, at the final stage of
the build of 1608ff4 (run 18).

============  ==========  =========  =========
Direction     Setup, SS   Hold, SS   Hold, FF
============  ==========  =========  =========
clk to aclk   +18.9       +31.5      +10.6
aclk to clk   +59.4       +107.2     +28.7
============  ==========  =========  =========

The sign-off's slack check read the worst of them, the count crossing
into ``u_control.batches``, at +24.9 ps of setup at SS on the same build.

Release 2.0's top (run 15) was closed without the bound, and with it its
crossings from ``clk`` to ``aclk`` read -9.9 ps of setup at SS and -8.1 ps
and -5.1 ps of hold at SS and FF (run 16), so release 2.0 holds only for a
chip whose two pins switch together.

The following table gives the clock arrival inside the top from its
pins, in ps, as the mean of early and late arrival of the rising edge.
Reference is the register that the port budgets count from (section 5).
Flops are the top's own registers, port registers those that take an
input port or drive an output port, and SRAMs the clock pins of the twelve
SRAMs. Every register of the top, the monomial generator's included, sits
on the balanced tree, and no branch of ``clk`` is delayed on purpose.
Delay buffers at the root of the ``aclk`` tree bring its registers' mean
arrival at SS to that of the ``clk`` registers, since the paths between
the two domains are timed as synchronous. Each feeder's
shadow and active clock gates are split into clone pairs (285 in all in
run 18), each over a compact group of bits and each pair on
one leaf and with one buffer above it where the tree needed it
(specification, section 5.4), and the generator's result gate shares its
term gate's leaf.

.. begin generated: engine-clocks

.. Generated by make integration-tables (scripts/integration_tables.py)

========  ======  =========  ===========  ==============  ==============  =====
Clock     Corner  Reference  Flops, mean  Flops, range    Port registers  SRAMs
========  ======  =========  ===========  ==============  ==============  =====
``clk``   SS      370.7      373.3        345.8 to 417.7  370.3           371.7
``clk``   TT      276.7      279.2        258.9 to 314.1  277.7           277.7
``clk``   FF      223.8      226.3        210.1 to 255.4  225.8           224.7
``aclk``  SS      377.2      375.5        373.5 to 377.2  375.5           none
``aclk``  TT      277.2      276.1        274.2 to 277.3  276.1           none
``aclk``  FF      218.9      217.9        216.1 to 219.5  217.9           none
========  ======  =========  ===========  ==============  ==============  =====

Source: ``make handoff`` on the build of commit 1608ff4, ``fme_engine.clocks.txt``.

.. end generated: engine-clocks

The tile's own tree adds the arrival below (ps) from its ``clk`` pin,
and the last column gives the arrival at the eight tiles' ``clk`` pins
inside the top.

.. begin generated: tile-clocks

.. Generated by make integration-tables (scripts/integration_tables.py)

======  =========  ==============  ==============  ============================
Corner  Reference  Port registers  Flops, range    Tile ``clk`` pins at the top
======  =========  ==============  ==============  ============================
SS      164.3      162.9           160.2 to 173.5  213.2 to 221.8
TT      119.7      119.1           116.7 to 128.9  162.4 to 167.8
FF      94.6       94.2            92.0 to 103.9   133.3 to 139.7
======  =========  ==============  ==============  ============================

Source: ``make handoff`` on the build of commit 1608ff4, ``fme_tile.clocks.txt`` and ``fme_engine.clocks.txt``.

.. end generated: tile-clocks

Every arrival moved with the new trees. At SS the top's ``clk`` reference
arrives 10.2 ps later and its ``aclk`` reference 11.8 ps earlier than in
the hand-off of release 1.1 (run 11), whose trees release 1.2 kept.

The chip's clock tree must deliver ``clk`` to its registers on the
engine's ports at the pin's arrival plus the reference arrival of the top,
at each corner, and ``aclk`` likewise with the ``aclk`` reference.

4 Resets
========

Each domain has its own reset, active low and synchronous to its clock,
because the kit's scan flops have no asynchronous reset. Each reset input
is registered twice in its own clock, so a domain is in reset from the
second rising edge after its input falls until the second rising edge
after it rises. A reset must be held for at least 8 cycles of its own
clock.

The resets and what a reset of one domain alone does are listed below.

================  =====  ======================================================
Reset             Clock  Reset of this domain alone
================  =====  ======================================================
``rst_n``         clk    stops the sequencer and the tiles, empties both
                         streams and the outgoing buffers, drops the running
                         descriptor and its output, keeps the AXI4-Lite
                         registers and the queue, and sets CORE_RESET
``axil_aresetn``  aclk   returns the AXI4-Lite channels and registers to their
                         reset values, clears CORE_RESET and empties the
                         queue, while a running descriptor finishes and
                         sends its output
================  =====  ======================================================

While the ``clk`` domain is in reset, ``in_ready`` and ``out_valid`` are
low and a PUSH gets SLVERR. After it, the input router discards beats and
the queue is not served until firmware clears CORE_RESET (write 1 to
STATUS bit 1). Firmware must clear it only once the fabric has ended or
aborted every transfer that the reset cut, on both streams. At power-up
firmware writes 1 to the bit once, which leaves it clear whichever reset
was released last.

5 Port timing
=============

Every port budget counts from the clock arrival at the reference register
of its clock, which the SDC names with ``-reference_pin``. The constraints
chose it, as the final stage read them, as the register nearest the mean
clock arrival of the level's registers at every corner. That reading came
before extraction, so the reference can stand a few picoseconds from the
mean of the extracted layout (the Reference and the Flops, mean columns
of section 3). Its arrival is the Reference column of section 3, and the
chip's registers on these ports must see their clock at that time. Every
input is driven by ``BUFx2_ASAP7_75t_R`` and every output loaded with
5 fF.

The flow's timer checks an output's setup against the early clock
arrival at the reference register, and its hold against the late one,
with the credit for the clock path that the output's own register shares
with the reference. OpenSTA takes the late arrival for setup and the
early one for hold, with no such credit, and so reads every output budget
more loosely, by up to the reference's spread between early and late
arrival. A chip timed in OpenSTA against these constraints should keep
that margin on the block's outputs. OpenSTA reads the top's functional
setup at +14.56 ps against the flow's +14.4 ps (``make handoff-sdc-check``
on the hand-off of run 18).

The external delays that the top assumes, on top of the reference
arrival, keep their values of release 1.2 in ps, so the share left inside
the block fell by the whole change of period (specification, section
14.2). They are the following, and every minimum is 0 ps.

==============  =====  =====  =========  ==========  ==========================================
Interface       Clock  Mode   Input max  Output max  Ports
==============  =====  =====  =========  ==========  ==========================================
input stream    clk    func   280 ps     300 ps      ``in_data``, ``in_valid``, ``in_last`` in,
                                                     ``in_ready`` out
output stream   clk    func   280 ps     300 ps      ``out_ready`` in, ``out_data``,
                                                     ``out_valid``, ``out_last`` out
core reset      clk    func   280 ps     none        ``rst_n``
test on clk     clk    func   280 ps     300 ps      ``scan_en``, ``scan_in`` and ``scan_out``
                                                     bits 0 to 29 (bits 0 to 15 for hold
                                                     only, see below)
AXI4-Lite       aclk   func   600 ps     600 ps      ``axil_*``, with ``axil_aresetn`` and
                                                     ``axil_irq``
test on aclk    aclk   func   280 ps     300 ps      ``scan_in`` and ``scan_out`` bits 30 and 31
every port      own    shift  1,000 ps   1,000 ps    as in functional mode
==============  =====  =====  =========  ==========  ==========================================

In the functional mode ``scan_en`` is 0 and no register samples a scan
input, so the links from ``scan_in`` 0 to 15 into the tiles are a false
path for setup there. Release 2.0 takes the links from the tiles to
``scan_out`` 0 to 15 out of functional setup in the same way, because
those outputs carry no function in that mode (specification, sections 11
and 14.4). Their hold stays checked, and the shift mode times them in
full. The chip must sample ``scan_out`` only in shift mode, and may leave
these inputs and outputs untimed for setup in its functional mode.

Inside the top each tile port has an external delay that the top's own
flow meets, and each tile input a minimum delay for hold (specification,
section 10.2). In release 1.2 every tile port had 330 ps outside the tile
each way. Release 2.0 derives the budgets from what the top delivers, so
the broadcast inputs (``bc_*``) have 445 ps, the operand inputs
(``op_*``) 435 ps and the write-back outputs (``wb_*``) 450 ps with a load
of 13 fF, while ``rst_n``, ``cfg_*`` and the scan ports keep 330 ps. The
minimum delays are those of release 1.2. Flat timing across both levels
met setup by +14.4 ps at SS and hold by +7.8 ps at FF over every register
of the block, and by +20.1 ps and +19.2 ps at every tile port of the eight
instances (run 18). Release 1.2 had +11.2 and +8.2 ps over the registers
and +26.9 and +13.9 ps at the tile ports (run 11). The sign-off's slack
check read setup +13.7 ps at SS and hold +5.5 ps at FF in the top, and
+21.6 ps and +8.1 ps in the tile, and both levels gave SIGNOFF PASS (run
18).

6 Power
=======

Both supplies connect on M9. The top's M9 straps are 1.6 um wide, a pair
every 8 um, and the chip's bump pads are expected as 16 um squares on a
50 um pitch for each rail, the two rails offset by half a pitch both ways.
The static IR figures model each pad as the group of points on the M9
straps under it, with no resistance of the chip's own grid or bumps.

Static IR drop is at most 3% per rail across both levels, shared as listed
below, with each SRAM counted at 5 mW and each tile at its own sign-off's
12.01 mW (run 18).

=====  =====  ==========  ==========  ======
Level  Limit  VDD         VSS         Run
=====  =====  ==========  ==========  ======
tile   0.4%   0.252%      0.244%      18
top    2.6%   1.52%       1.59%       18
=====  =====  ==========  ==========  ======

Release 1.2 measured 0.234% in the tile and 1.43% in the top (runs 11
and 12).

The power on the bench's sustained workload at 1.6 GHz is given below, at
TT from the gate-level activity of the final netlists. The top's figure
covers the whole block (the top and its eight tiles) without the SRAMs.

============================  ==========  ==========  ==========  ======
Standard cells                Full load   Idle        Idle share  Run
============================  ==========  ==========  ==========  ======
one tile                      13.064 mW   0.074 mW    0.57%       18
the top, power windows        143.895 mW  13.192 mW   9.17%       18
============================  ==========  ==========  ==========  ======

The sign-off's figure averages the whole workload run. It gives 12.01 mW
for the tile and 246.65 mW for the top (run 18), against 242.09 mW in
release 2.0 (run 15) and 10.76 and
225.65 mW in release 1.2 (runs 11 and 12). Release 1.2's idle shares were
0.48% in the tile and 9.04% in the top (run 12).

7 Test
======

Every flop is a scan flop of the kit's SDFH family, and every clock gate
is the kit's ICG cell with its test enable on ``scan_en``. In shift mode
``scan_en`` is 1, every gate is open and both clocks run at 200 MHz. In
functional mode ``scan_en`` must be 0. The tile's two chains reach the
top's ``scan_in`` and ``scan_out`` bits ``2t`` and ``2t + 1`` for tile
``t``, and no chain mixes the clocks. The SDFH flop has only an inverted
output, so a chain of odd length gives out its input inverted.

The chains are listed below with their clock and length. Chain ``n`` runs
from ``scan_in[n]`` to ``scan_out[n]`` of its level.

.. begin generated: scan-chains

.. Generated by make integration-tables (scripts/integration_tables.py)

=====  =======  ====================================  =====
Level  Chain    Clock                                 Flops
=====  =======  ====================================  =====
tile   0        ``clk`` (gated in the tile)           1,489
tile   1        ``clk`` (gated in the tile)           1,489
top    0        ``clk`` (``u_tile0``)                 1,489
top    1        ``clk`` (``u_tile0``)                 1,489
top    2 to 13  ``clk`` (``u_tile1`` to ``u_tile6``)  1,489
top    14       ``clk`` (``u_tile7``)                 1,489
top    15       ``clk`` (``u_tile7``)                 1,489
top    16       ``clk``                               1,733
top    17       ``clk``                               1,733
top    18       ``clk``                               1,733
top    19       ``clk``                               1,733
top    20       ``clk``                               1,733
top    21       ``clk``                               1,733
top    22       ``clk``                               1,733
top    23       ``clk``                               1,733
top    24       ``clk``                               1,733
top    25       ``clk``                               1,733
top    26       ``clk``                               1,733
top    27       ``clk``                               1,733
top    28       ``clk``                               1,733
top    29       ``clk``                               1,720
top    30       ``aclk``                              346
top    31       ``aclk``                              345
=====  =======  ====================================  =====

Source: stitch lines of ``place.log`` of both levels in the build of commit 1608ff4.

.. end generated: scan-chains

Release 2.0 stitches the four flops of release 1.2's ECO at placement
with the rest, so chains 16, 29, 30 and 31 differ by one or two flops from
release 1.2's 1,490, 1,480, 346 and 344, with each clock's flop count and
every chain's ports unchanged. The 34 chains of the scan simulation (the
top's 32 and the tile's two) all passed without cell delays, and shift was
checked only there and in static timing (run 15).

The ICG's Liberty view passes the rising clock edge by an arc without a
condition, and the falling edge also by an arc under ``ENA + !ENA*SE``.
OpenSTA drops the arc without a condition whenever that condition is 1,
so with ``scan_en`` held at 1 on the port it passes no rising edge
through the gates and leaves every register behind one untimed.
``L.shift.sta.sdc`` therefore holds ``scan_en`` at 1 on each of its other
loads (every scan flop's ``SE`` and, at the top, the tiles' ``scan_en``
pins) and turns off the checks of the gates' test enables, as their
constant does. The loads are found by walking the enable's tree through
buffers and inverters, so a load behind an odd number of inverters would
be held at 0. None is, and the top's copy holds 24,948 loads and lifts
656 gates (run 18). Shift mode must be timed in OpenSTA from that file.
Read so, it leaves no endpoint of either level unconstrained, and its hold
equals the flow's shift figures within 0.1 ps, and its setup too
(``make handoff-sdc-check`` on the hand-off of run 18). The two timers'
reading of output budgets (section 5) also holds here.

Neither mode times the switch of ``scan_en`` itself, since each holds it
constant. ``make scan-enable-timing`` reads each level's shift SDC with
the enable free, so that it is a timed input with its shift budget (1 ns
at the top's port, 330 ps at the tile's), and takes setup and hold at
every load at the end of its tree. The table gives its least slack over
all loads of each level in ps, on the hand-off of run 18.

==========  ======  ======================  ==========  ==========
Level       Corner  Loads                   Setup       Hold
==========  ======  ======================  ==========  ==========
fme_tile    SS      25 gates, 2,978 flops   +3,936.7    +6.1
fme_tile    FF      25 gates, 2,978 flops   +4,234.5    +1.2
fme_engine  SS      656 gates, 24,940       +1,792.2    +70.7
                    flops, 8 tiles
fme_engine  FF      656 gates, 24,940       +2,746.0    +37.7
                    flops, 8 tiles
==========  ======  ======================  ==========  ==========

Release 1.1's hand-off gave the top +773.7 ps of setup at SS and +60.2 ps
of hold at FF (run 11), and release 1.2's check passed at every load
(run 12). The top's enable tree is deep. At SS it takes about 2.0 ns from
the port to the tiles' ``scan_en`` pins, through 21 buffers that repair
put in, so the chip must bring ``scan_en`` to the top's port within its
1 ns budget and keep the shift clock's period of 5 ns. A faster shift
clock needs a new budget. The tile's least hold (+1.2 ps at FF) counts
from a minimum delay of 0 ps at its own pin, and inside the top the
tiles' ``scan_en`` pins keep +295.4 ps of hold at FF.

8 SRAMs
=======

The kit ships no layout of ``fakeram_256x128``, so the top's GDS holds
each SRAM as an empty cell of its name at its place, and the chip must
merge the SRAM's layout into it. The SRAM has one typical timing view,
read at every corner with its own delays derated by 10% either way. Every
path, power figure and Liberty arc through an SRAM is therefore an
estimate. The twelve SRAMs stand in a row across the spine and in the two
flanges (specification, section 8.2), every one R0 or mirrored.

9 Not checked
=============

The following was not checked, or rests on a sample or an estimate.

- The DRC deck draws 231 of the top's 1,152 windows a run.
  Five draws on release 2.0 (the record and release runs, which drew the
  same sample, and seeds 1 to 3) found no judged marker in 366 windows
  that their files place (31.8% of the die) and up to 107 more over the
  tiles and SRAMs (run 15). The tile's deck drew 36 of its 42 windows (run 15).
  The other windows were not checked. The top of run 18 passed the
  sign-off's DRC on its one draw, and its windows were not collected.
- The kit has no LVS deck and no antenna rules. LVS traced the metal and
  vias to the cells' pins without extracting devices, took each SRAM as
  its LEF pins and, at the top, traced the tiles to their pins without
  checking inside them (run 18).
- Shift mode was timed statically, and the scan and reset simulations ran
  without cell delays. The switch of ``scan_en`` was timed statically only
  (section 7). ``fme_engine.shift.sdc`` read alone in OpenSTA leaves the
  registers behind the clock gates unconstrained, so OpenSTA must read
  ``fme_engine.shift.sta.sdc`` instead.
- OpenSTA reads the output budgets more loosely than the flow's timer
  (section 5), so a chip that times the block's outputs in OpenSTA can see
  more setup slack there than the block has.
- 84 of 78,814 compare points, all in the monomial generator, rest on
  random simulation in the sign-off's check against the RTL (64 runs of
  20,000 cycles, no difference). The equivalence proof of the final
  netlists covers them with ``scan_en`` at 0 and glitches unjudged
  (run 18).
- The power figures take their activity from simulation without cell
  delays, so glitch power is left out (run 18).
- Figures through the SRAMs are estimates (section 8).

10 Releases
===========

Against release 1.2, release 2.0 changes for the chip the clock periods
and arrivals (section 3), the setup timing of ``scan_out`` 0 to 15 and the
tile budgets inside the block (section 5), the power and IR drop (section
6), and four chain lengths and the enable's timing (section 7). The
outline, pins, layers, port budgets in ps and register map are those of
release 1.2.

Releases 1.0, 1.1 and 1.2 ran ``clk`` at 666.7 ps (1.5 GHz), with their
figures in runs 09 and 10, run 11 and run 12. Release 1.2 added the
undefined-opcode flag of the specification's section 13 as a functional
ECO on the final layout of release 1.1, with 42 cells, 89 rerouted nets
and no cell of release 1.1 moved (run 12). Release 2.0 builds that
function from its sources at 625 ps in release 1.2's floorplan.

The register map of release 2.0 is that of release 1.2, which added the
following fields to release 1.1's (interface, section 4.3).

=========================  ======================================================
Field                      Releases 1.2 and 2.0
=========================  ======================================================
STATUS bit 5               ILLEGAL_OP (RW1C), set with the completion of a
                           descriptor whose OP is 6 to 15
IRQ_ENABLE bit 5           its enable onto ``axil_irq``
STATUS bits 31:28          REVISION (RO), 1, where releases 1.0 and 1.1
                           read 0
=========================  ======================================================

Firmware of release 1.1 runs unchanged on releases 1.2 and 2.0 unless it
writes 1 to IRQ_ENABLE bit 5 (a write of all ones, say). It then takes an
interrupt on an undefined OP that a handler clearing only STATUS bits 4:1
never clears, so such firmware must write 0 to IRQ_ENABLE bits 31:5 or
clear STATUS bit 5 too.
