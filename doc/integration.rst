.. ==========================================================================
.. integration.rst : hand-off views and integration data of the engine
.. ==========================================================================

======================================
Zlinka-FME engine integration notes
======================================

The chip instantiates the hardened top level ``fme_engine`` four times. Each
instance holds its eight contraction tiles (``fme_tile``) and its twelve
SRAMs (``fakeram_256x128``), and is built for ASAP7 at 1.5 GHz on ``clk``
with the AXI4-Lite clock ``aclk`` at half that rate. The ports, registers
and transfer rules are given in *Zlinka-FME engine interface*, and the
design in the specification.

These notes describe the views of release 1.2 (commit 6b31160), built for
1.5 GHz. Release 2.0, the same function at 1.6 GHz in the same place of
the chip's floorplan, is in progress, and section 11 gives what it
changes for the chip so far.

Every figure below names the run that made it: run 11, the signed-off
build of commit 91e23cf and release 1.1, or ``make handoff`` on that
build. The release hand-off was written on a checkout of that build moved
to commit e4544b8, which changes no input of any layout stage, only the
hand-off's shift copy for OpenSTA. Release 1.0 (commit 069adf5) has its figures in runs 09 and 10.
The tables marked as generated are rewritten from
the hand-off folder by ``make integration-tables`` after ``make handoff``,
and the other figures are taken from the run records.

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
                                     functional constraints without port drivers
                                     and with ``scan_en`` free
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

2 Outline, pins and layers
==========================

The top is a rectangle of 474.34 x 237.06 um (112,446 um2) and the tile
one of 63.50 x 53.73 um, both frozen with the RTL. The top's ports lie on
its edges as listed below, read from ``fme_engine.lef``.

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

``clk`` enters at the middle of the north edge and feeds the top's tree,
the eight tile clock gates near the root and, behind each gate, the tile's
own tree. ``aclk`` must be ``clk`` divided by 2 outside the block, with its
rising edges on alternate rising edges of ``clk`` at the two pins. The SDC
declares it as a clock generated from the ``clk`` port by division by 2,
so every path between the domains is timed as a synchronous path of one
``clk`` period. The chip's own constraints should generate ``aclk`` at its
divider, and any skew between the two pins comes off those paths. OpenSTA
warns (1062) that no path inside the block joins the two pins, which is
expected.

The following table gives the clock arrival inside the top from its
pins, in ps, as the mean of early and late arrival of the rising edge.
Reference is the register that the port budgets count from (section 5).
Flops are the top's own registers, port registers those that take an
input port or drive an output port, and SRAMs the clock pins of the twelve
SRAMs. Every register of the top, the monomial generator's included, sits
on the balanced tree, and no branch is delayed on purpose. Each feeder's
shadow and active clock gates are split into 32 clone pairs, each pair on
one leaf and with one buffer above it where the tree needed it
(specification, section 5.4), and the generator's result gate shares its
pair gate's leaf.

.. begin generated: engine-clocks

.. Generated by make integration-tables (scripts/integration_tables.py)

========  ======  =========  ===========  ==============  ==============  =====
Clock     Corner  Reference  Flops, mean  Flops, range    Port registers  SRAMs
========  ======  =========  ===========  ==============  ==============  =====
``clk``   SS      393.0      401.1        384.3 to 447.0  399.1           400.0
``clk``   TT      290.1      298.3        283.1 to 334.6  298.4           298.0
``clk``   FF      232.5      240.7        226.0 to 271.9  242.1           240.6
``aclk``  SS      400.2      400.5        398.9 to 402.5  400.5           none
``aclk``  TT      293.9      294.6        293.1 to 295.9  294.6           none
``aclk``  FF      231.4      232.3        230.8 to 233.7  232.3           none
========  ======  =========  ===========  ==============  ==============  =====

Source: ``make handoff`` on the build of commit e4544b8, ``fme_engine.clocks.txt``.

.. end generated: engine-clocks

The tile's own tree adds the arrival below (ps) from its ``clk`` pin,
and the last column gives the arrival at the eight tiles' ``clk`` pins
inside the top.

.. begin generated: tile-clocks

.. Generated by make integration-tables (scripts/integration_tables.py)

======  =========  ==============  ==============  ============================
Corner  Reference  Port registers  Flops, range    Tile ``clk`` pins at the top
======  =========  ==============  ==============  ============================
SS      160.5      155.6           153.1 to 162.8  238.6 to 257.0
TT      115.7      111.5           109.4 to 119.0  177.5 to 191.9
FF      90.7       86.9            84.5 to 94.9    143.9 to 155.7
======  =========  ==============  ==============  ============================

Source: ``make handoff`` on the build of commit e4544b8, ``fme_tile.clocks.txt`` and ``fme_engine.clocks.txt``.

.. end generated: tile-clocks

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
arrival. On ``scan_out[1]`` at SS it reads the reference at 439.4 ps
against the flow's 379.4 ps and 12.0 ps of credit, and gives setup
+60.74 ps where the flow gives +12.74 ps (OpenSTA on the hand-off of the
build of commit 069adf5, and that build's final report). A chip timed in
OpenSTA against these constraints should keep that margin on the block's
outputs.

The external delays that the top assumes, on top of the reference
arrival, are the following. Every minimum is 0 ps.

==============  =====  =====  =========  ==========  ==========================================
Interface       Clock  Mode   Input max  Output max  Ports
==============  =====  =====  =========  ==========  ==========================================
input stream    clk    func   280 ps     300 ps      ``in_data``, ``in_valid``, ``in_last`` in,
                                                     ``in_ready`` out
output stream   clk    func   280 ps     300 ps      ``out_ready`` in, ``out_data``,
                                                     ``out_valid``, ``out_last`` out
core reset      clk    func   280 ps     none        ``rst_n``
test on clk     clk    func   280 ps     300 ps      ``scan_en``, ``scan_in`` and ``scan_out``
                                                     bits 0 to 29 (``scan_in`` 0 to 15
                                                     for hold only, see below)
AXI4-Lite       aclk   func   600 ps     600 ps      ``axil_*``, with ``axil_aresetn`` and
                                                     ``axil_irq``
test on aclk    aclk   func   280 ps     300 ps      ``scan_in`` and ``scan_out`` bits 30 and 31
every port      own    shift  1,000 ps   1,000 ps    as in functional mode
==============  =====  =====  =========  ==========  ==========================================

In the functional mode ``scan_en`` is 0 and no register samples a scan
input, so the links from ``scan_in`` 0 to 15 into the tiles are a false
path for setup there (their hold stays checked; specification, section
11). The chip may leave those inputs untimed for setup in its functional
mode. The shift mode times them in full.

Inside the top each tile port has 330 ps outside the tile in both modes,
which the top's own flow meets, and each tile input a minimum delay
that the top delivers (specification, section 10.2). Flat timing across
both levels met setup by +26.9 ps at SS and hold by +13.9 ps at FF at
every tile port, and +11.2 ps and +8.2 ps over every register of the
block (run 11).

6 Power
=======

Both supplies connect on M9. The top's M9 straps are 1.6 um wide, a pair
every 8 um, and the chip's bump pads are expected as 16 um squares on a
50 um pitch for each rail, the two rails offset by half a pitch both ways.
The static IR figures model each pad as the group of points on the M9
straps under it, with no resistance of the chip's own grid or bumps.

Static IR drop is at most 3% per rail across both levels, shared as listed
below. Each SRAM is counted at 5 mW and each tile at its own run's
10.76 mW.

=====  =========  ========  ======
Level  Limit      Measured  Run
=====  =========  ========  ======
tile   0.4%       0.234%    11
top    2.6%       1.43%     11
=====  =========  ========  ======

The power on the bench's sustained workload is given below, at TT from the
gate-level activity of the final netlists. The standard-cell figures cover
the whole block (the top and its eight tiles) without the SRAMs. The
sign-off's figure averages the whole workload run.

=========================================  ===========  ===========  ======
Figure                                     Full load    Idle         Run
=========================================  ===========  ===========  ======
standard cells of one tile                 11.726 mW    0.056 mW     11
the top's power-windows figure             124.81 mW    11.27 mW     11
idle share, tile and top                   -            0.48%,       11
                                                        9.03%
sign-off power of the top                  225.64 mW    -            11
SRAMs in the drop analysis                 12 x 5 mW    -            08
=========================================  ===========  ===========  ======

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
top    16       ``clk``                               1,489
top    17       ``clk``                               1,489
top    18       ``clk``                               1,489
top    19       ``clk``                               1,489
top    20       ``clk``                               1,489
top    21       ``clk``                               1,489
top    22       ``clk``                               1,489
top    23       ``clk``                               1,489
top    24       ``clk``                               1,489
top    25       ``clk``                               1,489
top    26       ``clk``                               1,489
top    27       ``clk``                               1,489
top    28       ``clk``                               1,489
top    29       ``clk``                               1,480
top    30       ``aclk``                              344
top    31       ``aclk``                              343
=====  =======  ====================================  =====

Source: stitch lines of ``place.log`` of both levels in the build of commit e4544b8.

.. end generated: scan-chains

The 34 chains of the scan simulation are the top's 32 and the tile's own
two. Shift was checked only in static timing and in simulation without
cell delays (run 11).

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
be held at 0; on release 1.1 none is. Shift mode must be timed in OpenSTA
from that file. Read so, it leaves no endpoint of either level
unconstrained, and its setup and hold equal the flow's shift figures
within 0.2 ps (``make handoff-sdc-check`` on the hand-off of commit
e4544b8, run 11).

Neither mode times the switch of ``scan_en`` itself, since each holds it
constant. ``make scan-enable-timing`` reads each level's shift SDC with
the enable free, so that it is a timed input with its shift budget (1 ns
at the top's port, 330 ps at the tile's), and takes setup and hold at
every load at the end of its tree. On the hand-off of release 1.1:

==========  ======  ======================  ==========  ==========
Level       Corner  Loads                   Setup       Hold
==========  ======  ======================  ==========  ==========
fme_tile    SS      25 gates, 2,978 flops   +3,757.1    +29.6
fme_tile    FF      25 gates, 2,978 flops   +4,111.3    +21.1
fme_engine  SS      594 gates, 21,524       +773.7      +117.9
                    flops, 8 tiles
fme_engine  FF      594 gates, 21,524       +2,240.9    +60.2
                    flops, 8 tiles
==========  ======  ======================  ==========  ==========

Slack in ps, the least over all loads of the level. The top's enable
tree is deep: at SS it takes about 2.1 ns from the port to its last
loads, through some 20 buffers that repair put in, so the chip must
bring ``scan_en`` to the top's port within its 1 ns budget and leave the
shift clock's period of 5 ns; a faster shift clock needs a new budget.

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

- The DRC deck draws 231 of the top's 1,152 windows a run. Four draws on
  release 1.1 (the release sign-off's own and seeds 1 to 3) found no
  judged marker in 367 windows that their files place and up to 92 more
  over the tiles and SRAMs (run 11). Five draws on the layout of release
  1.0 (run 09) covered 386 and up to 121 more. The
  tile's deck drew 36 of its 42 windows (run 11). The other windows were
  not checked.
- The kit has no LVS deck and no antenna rules. LVS traced metal to the
  cells' pins without extracting devices.
- Shift mode was timed statically and simulated without cell delays. The
  switch of ``scan_en`` was timed statically only (section 7).
  ``fme_engine.shift.sdc`` read alone in OpenSTA leaves the registers
  behind the clock gates unconstrained (36,711 endpoints of the top on the
  build of commit 069adf5), so OpenSTA must read
  ``fme_engine.shift.sta.sdc`` instead (section 7).
- The top's functional SDC read in OpenSTA gives setup 0.64 ps better
  than the flow's final report (run 11), because OpenSTA reads the output
  budgets more loosely (section 5).
- 55 of 68,566 compare points of the monomial generator rest on random
  simulation in the sign-off's check. The equivalence proof covers them
  with ``scan_en`` at 0 and glitches unjudged (run 11).
- Figures through the SRAMs are estimates (section 8).

10 Release 1.2
==============

Release 1.2 is release 1.1 with the undefined-opcode flag of the
specification's section 13, made as a functional ECO on the final layout
of release 1.1. Its views are those of the top in ``build/engine_eco1/``
and the tile's of release 1.1, which is unchanged. The views of release
1.1 stay buildable from commit 91e23cf.

The change adds 42 cells (four scan flops and 38 gates) over fill next to
the control registers and the sequencer, in the west flange of the die,
and reroutes 89 nets. No cell of release 1.1 moved or was removed, and
the outline, the pins, their order and the power grid are those of
release 1.1 (sign-off ``frozen`` of ``fme_engine_eco1``, run 12).

The ports are unchanged. The register map changes as the interface's
section 4.3 gives it, and the following fields are new.

=========================  ======================================================
Field                      Release 1.2
=========================  ======================================================
STATUS bit 5               ILLEGAL_OP (RW1C), set with the completion of a
                           descriptor whose OP is 6 to 15
IRQ_ENABLE bit 5           its enable onto ``axil_irq``
STATUS bits 31:28          REVISION, 1; it reads 0 in releases 1.0 and 1.1
=========================  ======================================================

Firmware of release 1.1 runs unchanged on release 1.2 unless it writes 1
to IRQ_ENABLE bit 5 (a write of all ones, say). It then takes an interrupt
on an undefined OP that a handler clearing only STATUS bits 4:1 never
clears, so such firmware must write 0 to IRQ_ENABLE bits 31:5.

The timing views differ from release 1.1 only on the paths that the change
touches: ``axil_irq`` takes one more gate ahead of its output buffer, and
``axil_araddr`` bits 7:2 and ``axil_arvalid`` drive the new read decode
behind their input buffers, so no port's pin capacitance changes. The scan
chains 16, 30 and 31 are one, two and one flop longer (1,490, 346 and 344
flops), and every chain still starts and ends at its ports of release
1.1.

Release 1.2 was made by one ``make signoff`` from a clean checkout of
commit 6b31160, which gave SIGNOFF PASS for the tile, the top of release
1.1 and the ECO, and both the tile and the ECO passed ``signoff run
--release`` on that build; its hand-off was written by ``make eco-handoff
HANDOFF_RELEASE=1`` from that commit, and its manifest names release 1.2
(run 12, section 6). Ten drc draws on the ECO's layout found no judged
marker and checked 21 of the 27 windows that hold a new cell or a
rerouted wire; the other 6 are listed in run 12 and were not checked.

11 Release 2.0
==============

Release 2.0 runs ``clk`` at 1.6 GHz (625 ps) and ``aclk`` at 800 MHz
(1,250 ps), still ``clk`` divided by 2 outside the block. Scan shift
stays at 200 MHz, the register map is unchanged and REVISION still reads
1. The top's outline, pin shapes, layers and order are those of release
1.2, held by ``make dropin-check`` against a table of release 1.2's
abstract, and the tile keeps its 63.504 x 53.73 um. On the layouts of
run 14 the check found all 688 pins within 1 nm of the table.

The top's functional constraints no longer time ``scan_out`` 0 to 15 for
setup, as they already did not time ``scan_in`` 0 to 15. In functional
mode these ports carry no function, so the chip must sample ``scan_out``
only in shift mode, where the constraints time it in full, and may leave
it untimed for setup in its functional mode. Hold stays checked at these
ports. The views of release 2.0 and their figures follow with its
release.
