.. ==========================================================================
.. spec.rst : engine specification, floorplan and clocking
.. ==========================================================================

==========================================
Zlinka-FME expansion engine specification
==========================================

The expansion engine ``fme_engine`` runs the five operators of the fast
multipole method (P2M, M2M, M2L, L2L and L2P) at order 4 in the traceless
Cartesian basis, in which every multipole and every local has 25
components. It consists of one top level and one hardened partition,
``fme_tile``, placed eight times. The top holds the twelve SRAMs, the
sequencer, the monomial generator, the operand feeders and the coefficient
path, and sends the same coefficients to all eight tiles, which serve
eight targets at once. This is release 2.0, which runs the function of
release 1.2 at a core clock of 1.6 GHz (section 14).

What is seen at the ports and registers is given in the *Zlinka-FME engine
interface*, cited here by section title. ``LANES`` is the number of
multiply lanes in a tile (5 in this release, 2 to 5 accepted) and
``STEPS = ceil(25 / LANES)``.

1 Design
========

Every operator computes ``out[j] = sum over i of C[j][i] x in[i]`` for
``j`` and ``i`` from 0 to 24, as the interface section *Operators* defines.
A tile computes one output ``j`` in ``STEPS`` consecutive cycles,
multiplying ``LANES`` operand elements by ``LANES`` coefficients in each
cycle, and adds the products into a 64-bit accumulator. A translation is
the 25 outputs of one contraction and takes ``25 x STEPS`` cycles (125 at 5
lanes). The sums of a target set stay in 25 local registers of 64 bits in
the tile and are rounded to 24 bits as they are drained after the set's
last translation.

1.1 Operators on the tiles
--------------------------

The operators map onto the tiles and memories as follows. A shared
coefficient reaches all eight tiles in the same cycle. A coefficient for
one tile is broadcast with ``bc_valid`` set for that tile alone, while the
other seven idle.

========  ===============  =========  ===============  ============  ===========
Operator  Coefficients     Broadcast  Operands from    Translations  Tiles busy
========  ===============  =========  ===============  ============  ===========
M2L       operator store   shared     brick            189           8
M2M       generator        shared     brick            8             8
L2L       generator        shared     brick            1             8
P2M       generator        one tile   pdata (charges)  8             1 at a time
L2P       generator        one tile   brick            8             1 at a time
========  ===============  =========  ===============  ============  ===========

A target set is the work that one descriptor gives one tile. For M2L, M2M
and L2L it is every translation of the descriptor. For P2M and L2P each
tile has a set of one translation, and the tiles run in turn from tile 0.
Throughput is specified for M2L alone. A particle operator takes at least
8 x (4 x 25 + 125) = 1,800 cycles at 5 lanes, since the generator fills
its 25 vector slots, four cycles each, before each tile's translation.

1.2 Units
---------

The top contains the units below. Their places are given in section 8.

=========================  ===================================================================
Unit                       Function
=========================  ===================================================================
Control                    AXI4-Lite slave, registers, descriptor queue, interrupt (aclk)
Sequencer                  takes descriptors, issues SRAM reads and one step command a cycle
Input router               writes input transfers into the brick, pdata or operator store
Monomial generator         powers of shift vectors and particle positions, coefficients
Operator store read        reads the SRAM that holds the current class into the window
Coefficient distribution   lane register and four column registers towards the tiles
Operand feeders            per tile a double-buffered 25 x 24-bit staging register and
                           the ``STEPS``:1 select of each lane
Write-back collector       packs ``wb_`` words into outgoing SRAM words, reserves room
Output stream              sends each descriptor's 20 output beats in descriptor order
Reset pipe                 registers each raw reset twice in its own clock
=========================  ===================================================================

2 Number formats and arithmetic
===============================

The formats are those of the interface section *Number formats*. The
engine applies no scale of its own other than the level shift at
write-back. Firmware chooses the scales of the operands and of the stored
coefficients, and the level shift that brings their product to the
target's scale.

A product of a 24-bit operand and an 18-bit coefficient needs 42 bits,
including the negated coefficient ``-2^17``. The products of one beat add
to at most 45 bits at 5 lanes. An M2L target set adds 4,725 products and
needs at most 55 bits, so its sums stay well inside 64 bits, which are
nevertheless defined modulo ``2^64``.

2.1 Rounding and saturation
---------------------------

Each drained sum is shifted right by the level shift, rounded half to even
and saturated to 24 bits, as the interface section *Write-back rounding*
states. The tile does this in two pipeline stages (section 4.2). The first
forms the arithmetic right shift of the 64-bit sum, its last dropped bit
and the OR of the bits below it. The second adds one when the last dropped
bit is 1 and either the lower bits or the kept value's lowest bit are 1,
and replaces the result by the nearest limit when it lies outside
``[-2^23, 2^23 - 1]``. A shift of 0 keeps the sum and only saturates it.

A saturated result is sent as the limit with ``wb_sat`` set. The
write-back collector turns each such word into a change of its saturation
toggle, and the control unit sets the sticky flag STATUS.SATURATED, which
only a firmware write clears.

3 Operator schedule
===================

The schedule is shared with firmware. It fixes the order of the
coefficients in the operator store and the order in which the tiles
receive them.

3.1 Steps and lanes
-------------------

The outputs of a translation are issued in the order ``j = 0`` to 24.
Output ``j`` takes steps ``s = 0`` to ``STEPS - 1`` on consecutive cycles,
with ``bc_first`` on step 0 and ``bc_last`` on the last step. In step
``s``, lane ``l`` multiplies operand element ``i = LANES s + l``. Elements
past 24 are zero on both sides, since the feeders drive a zero operand and
the store or the generator a zero coefficient. The beats of one
translation follow one another without a gap, and idle cycles between
translations carry no ``bc_valid``.

An operator store word holds ``K = floor(128 / (21 LANES))`` steps of 21
bits a lane, in the layout and with the class sizes ``W`` of the interface
section *Operator store*. The figures that follow from the layout are
listed below.

=====  =====  ===========  ============  =========  ==========  ==============
LANES  STEPS  Cycles per   Lanes idle    Bits used  Classes in  M2L target set
              translation  in last step  per word   one SRAM    cycles
=====  =====  ===========  ============  =========  ==========  ==============
5      5      125          0             105        2           23,625
4      7      175          3             84         1           33,075
3      9      225          2             126        2           42,525
2      13     325          1             126        2           61,425
=====  =====  ===========  ============  =========  ==========  ==============

Bits of a word above those used, and step positions after the last step of
a class, are never read as coefficients. The model writes them as zero.

3.2 Sign flips
--------------

The store holds each M2L class once, with every element of the offset
positive, and the generator forms the monomials of one shift vector for all
eight tiles. A reflection of axis ``a`` multiplies a derivative tensor or
monomial component by ``(-1)`` to the power of its index on that axis, so
the coefficients of the eight octant-reflected targets differ only in
sign. The rule is given in the interface section *Sign flips*. Per axis it
takes the exclusive OR of the translation's offset sign (``bc_sign``), the
same for all tiles, and the tile's own octant (``op_flip``).

Each tile evaluates the rule per lane from its input registers. The 18-bit
coefficient is recoded into nine radix-4 Booth digits, and a negation
inverts the sign of every digit before the partial products are formed.
The negation is exact for every coefficient, ``-2^17`` included, and adds
no pipeline stage.

3.3 M2L offset order
--------------------

A target set runs 189 translations over the offsets and in the class order
of the interface section *M2L target sets*. Each class arrives as one input
transfer, in the same order, before it is used. An element of magnitude 1
or 2 has two signs and one of magnitude 0 or 3 has one, so a class holds 1,
2, 4 or 8 offsets, as counted below.

=================  =======  ============  =================
Offsets per class  Classes  Translations  Cycles at 5 lanes
=================  =======  ============  =================
1                  7        7             875
2                  21       42            5,250
4                  21       84            10,500
8                  7        56            7,000
Total              56       189           23,625
=================  =======  ============  =================

For each translation the sequencer drives ``bc_sign`` with the signs of the
offset, and the feeder of tile ``t`` loads the brick tensor at the tile's
reflected source address. Each tile reads 189 distinct cells of the 216 in
the brick.

3.4 Monomial generator
----------------------

The generator computes the coefficients ``g(t, delta)`` of M2M, L2L, P2M
and L2P with the arithmetic of the interface section *Monomial generator*,
bit for bit. ``P(n, u)`` is ``u^n / n!`` in Q2.16 (the constants 32768,
21845 and 16384 stand for 1/2, 1/3 and 1/4). Every element ``u`` lies in
``[-1, 1]``, so every rounded product and sum fits 18 bits without
saturation.

The generator keeps a table of ``P(1)`` to ``P(4)`` of x, y and z for 25
vector slots, 5,400 bits in all. A fill path with its own multipliers for
each axis computes the powers of one vector in four cycles and writes them
into the slot that the sequencer names. Slot 0 holds the shift vector of
M2M and L2L. For P2M and L2P, slot ``p`` holds the position of particle
``p`` of the current cell, read from pdata. The sequencer loads a slot only
when no request in flight uses it.

A request names the operator, the output ``j``, the step ``s`` and, for
L2P, the pass. Lane ``l`` forms ``(a, b, c) = t - delta`` for element
``i = LANES s + l`` as the interface's operator table gives, and returns
``g`` with the parity ``(a, b, c) mod 2``. A lane whose element is past 24
returns 0 with parity 0. Two exact rearrangements leave each lane with two
products of x and y powers and two products by z powers:

- ``a + b`` is at most 4, so both products of ``s1`` are nonzero only at
  ``(a, b) = (2, 2)``, where the second one is ``P(2, ux)`` exactly. The
  lane forms ``s1`` as one product, ``P(a - 2, ux) P(b, uy)`` for ``a`` of
  2 or more and ``P(a, ux) P(b - 2, uy)`` otherwise, plus ``P(2, ux)`` at
  ``(2, 2)``.
- ``w`` is nonzero only where ``c`` is 0 or -1, where ``P(c)`` is one or 0.
  The first z product is ``s0`` by ``P(1, uz)`` for ``c = 1``, and
  ``s0 + w P(4, uz)`` or ``w P(3, uz)`` by one for ``c = 0`` or -1. The
  second is ``s1`` by ``-P(c + 2, uz)``.

The generator has four register stages, each behind its own clock gate,
which opens while a request is in the stage before. The following table
gives what each stage computes for a request presented in cycle ``n``.

=====  ========  ==============================================================
Edge   Register  Content
=====  ========  ==============================================================
n + 1  select    decode of ``(a, b, c)``, ``w`` and the power selects from the
                 request, in parallel with the read of the table, and the
                 selected powers of each lane
n + 2  pair      both x and y products as Booth partial products compressed
                 to two rows, kept from bit 8 up, with the carry out of the
                 bits below
n + 3  term      ``s0`` and ``s1`` added and rounded, the first term's
                 ``w P(c + 4)`` added in, and the Booth digits of both z
                 factors, with the sign of ``-P(c + 2)`` in its digits
n + 4  result    both z products and the rounding constant, 19 rows
                 compressed to two
=====  ========  ==============================================================

The two result rows are added after the result register, so ``gen_coef``
holds the coefficient in cycle ``n + 4``, and results follow requests in
order.

4 Pipelines
===========

Edge ``n`` is a rising edge of ``clk``, and cycle ``n`` is the period that
starts at edge ``n``, so a register loaded at edge ``n`` holds its value in
cycle ``n``. A step command is counted from edge 0, at which the operator
store SRAM samples its read address.

4.1 Coefficient path
--------------------

The sequencer produces one step command a cycle, and the command reaches
the tiles through the registers below. The coefficient is at the
multiplier at edge 4 in every tile. Edge 5 is the latest allowed and is
kept spare. A stage added for wire must replace another one, so the depth
stays 4 and equal in all eight tiles.

====  ======================================================  =====================
Edge  Register loaded                                         Place
====  ======================================================  =====================
-3    step command S3, also the generator's request           west flange
-2    step command S2                                         west flange
-1    step command S1, driving the operator store address     spine centre
0     operator store SRAM samples the address (the read)      spine, SRAM row
1     window register (one SRAM word) and control copy        spine, central gap
2     lane register, ``LANES x (18 + 3)`` bits and control    spine, central gap
3     four distribution registers and the feeders' selects    spine, at each column
4     tile input registers T0                                 each tile, at its edge
====  ======================================================  =====================

The window register captures the read data in the cycle after the read, as
the SRAM requires. The lane register takes the coefficients and parities
at the step's position in the window, or the generator's result held in
cycle 1, with the control and one valid bit per tile. Distribution register
``c`` is a copy of the lane register and drives the ``bc_`` ports of tiles
``c`` and ``c + 4``. The feeders' lane select registers load the operands
at the same edge, so coefficients and operands reach T0 together.

4.2 Tile pipeline
-----------------

Each tile has a fixed pipeline from its input registers and never stalls.
The table gives the edge at which each register is loaded for a beat read
at edge 0.

=====  ====  ==================================================================
Stage  Edge  Register and function
=====  ====  ==================================================================
T0     4     input registers of the ports of the interface section *Tile ports*
T1     5     Booth recoding with the sign flip, partial products per lane
T2     6     partial products of each lane compressed to two rows
T3     7     reduction over the lanes into the beat's sum of up to 45 bits,
             and the seed register
T4     8     accumulator, ``acc = (first ? seed : acc) + sum``
L      8     local register ``j``, from the same sum as T4 on the last step
=====  ====  ==================================================================

The accumulate loop is a 2:1 select and a 64-bit carry-propagate adder in
one cycle, with no multicycle path. The seed register is loaded one cycle
ahead with local register ``j``, selected by the index held in T2, or with
zero from the beat with ``bc_start`` to the end of the set's first
translation. The 25:1 read thus stays out of the loop. Output ``j`` of the
next translation starts 24 outputs after output ``j`` ends, so the seed
read always finds the local register written.

The tile takes ``cfg_shift`` into its set shift register with the beat
that has ``bc_start``, and copies the set shift into its drain shift
register with the beat that has ``bc_end``. The drain runs through three
stages, one local register a cycle in the order 0 to 24. They are the
drain register (the 25:1 read), the shift with its rounding bits, and the
rounded and saturated result in the ``wb_`` output registers.

4.3 Drain before overwrite
--------------------------

The drain of a finished set overlaps the first translation of the next
one, and reads each local register before that translation writes it. The
edges below are counted from the read of the next set's first beat, with
the finished set's last beat read one cycle earlier, the closest the sets
can follow one another.

=================================================  =================
Event                                              Edge
=================================================  =================
last beat of the finished set read (``bc_end``)    -1
local register 24 of the finished set loaded       7
drain register loaded from local register ``j``    8 + j
``wb_`` registers loaded with result ``j``         10 + j
first beat of the next set read (``bc_start``)     0
local register ``j`` loaded by the next set        (j + 1) STEPS + 7
=================================================  =================

The set's end is cycle 7, the first in which all 25 local registers hold
the finished set's sums, and the drain reads local register ``j`` in cycle
``7 + j``. The next set's output ``j`` has its last beat read at edge
``(j + 1) STEPS - 1`` and reaches local register ``j`` after the pipeline
depth of 8 edges, at the end of cycle ``(j + 1) STEPS + 6``. The read comes
first for every ``j`` and every ``STEPS``, with a margin of
``(j + 1)(STEPS - 1)`` cycles (4 at ``j = 0`` and 5 lanes). The drain uses
the shift taken at the finished set's start, since the next set may be at
another level. A set ends no sooner than ``25 x STEPS`` cycles after the
one before, so two drains never overlap.

4.4 Write-back and output
-------------------------

The write-back collector gathers each tile's ``wb_`` words in groups of
five and writes them as word ``5t + g`` of the descriptor's job. With the
eight tiles draining together, 8 words are written every 5 cycles,
alternating between ``lout0`` and ``lout1``. The output stream reads one
word from each of them for a beat, so it sends a beat a cycle from the
``lout`` ring and one every two cycles from ``presult``. When the
write-back and the stream meet on one SRAM, the write-back goes first.

The stream captures read data at once into a buffer of three beats, which
feeds the output register that drives ``out_data``, ``out_valid`` and
``out_last``. A beat holds one of four places from its first read until
it leaves the output register, and a read starts only on a free place, so
no read depends on ``out_ready``. The read, the capture, the move to the
output register and the departure take four cycles before the place
serves the next read. With ``out_ready`` high the four places therefore
keep both rates, also right after a stall of any length.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The block has two clocks, both synchronous, and no asynchronous crossing.

=====  ====================================  ====================  ===============
Clock  Function                              Period (func)         Period (shift)
=====  ====================================  ====================  ===============
clk    core, tiles, streams                  625 ps (1.6 GHz)      5.0 ns
aclk   AXI4-Lite slave and its registers     1,250 ps (800 MHz)    5.0 ns
=====  ====================================  ====================  ===============

``aclk`` is ``clk`` divided by 2 outside the block, with its rising edges
on alternate rising edges of ``clk``. The chip drives the two pins from
two trees, and at the pins an edge of ``aclk`` may come up to 20 ps before
or after its edge of ``clk``. The constraints declare ``aclk`` as a clock
generated from ``clk`` by division by 2, so every path between the domains
is timed as a synchronous path of one ``clk`` period, and the clock tree
balances the two trees at their crossings. The AXI4-Lite ports are
constrained on ``aclk``. Setup uncertainty is 20 ps and hold uncertainty
8 ps in every mode, and a path between the two clocks adds the 20 ps of
skew to both, for 40 ps and 28 ps.

Because ``aclk`` samples only alternate ``clk`` edges, no signal crosses
between the domains as a one-cycle pulse. The crossings are listed below.

================================================  ===========  =================
Signal                                            Direction    Kind
================================================  ===========  =================
queue head (four descriptor words), queue valid   aclk to clk  held levels
level shifts (16 x 6 bits), CORE_RESET            aclk to clk  levels
descriptor taken                                  clk to aclk  toggle
descriptor removed                                aclk to clk  toggle
completions, translations issued                  clk to aclk  counts
saturation, framing error, undefined opcode       clk to aclk  toggles
busy                                              clk to aclk  level
core in reset, AXI4-Lite in reset                 both ways    registered levels
================================================  ===========  =================

A receiver copies an incoming toggle or count without acting on it while
either domain is in reset, so a reset of one domain raises no event in the
other. Events of one kind never come closer than two ``clk`` cycles, and a
count may advance by more than one between two ``aclk`` samples.

The completion count and the undefined-opcode toggle are the exception at
a core reset. The core clears them three ``clk`` cycles after its other
registers, and their receiver stops acting one ``aclk`` edge later than
the others, on a copy of the core-in-reset level. A completion that the
core counts on the first edge of its reset (a last output beat taken in
the cycle before ``out_valid`` falls, for example) is therefore still
counted, and the late clear is never taken for an event.

The busy level can fall before the ``aclk`` edge at which DONE, COMPLETED
and ILLEGAL_OP take in the completion that ended it. STATUS therefore
reads BUSY as 1 also while a completion is counted in ``clk`` and not yet
taken in on the ``aclk`` side, outside a core reset, so BUSY reads 0 only
once those registers show every completion that they count.

5.2 Resets
----------

Each domain has its own reset, active low and synchronous to its clock,
because the kit's scan flops have no asynchronous reset. What a reset of
each domain alone does at the ports and registers is given in the
interface section *Resets*. The reset pipe registers ``rst_n`` twice in
``clk`` and ``axil_aresetn`` twice in ``aclk``. All other logic takes the
registered resets, and the tiles take the core reset through one more
register for each tile column. The units respond as follows.

=================================  =================================  ==========================
Unit                               Reset of clk alone                 Reset of aclk alone
=================================  =================================  ==========================
control registers and queue        kept, CORE_RESET set               reset, CORE_RESET clear
sequencer, generator, feeders      reset, running descriptor dropped  run on with their copies
tiles and coefficient path         reset                              run on
input router                       reset                              runs on
collector and output stream        reset, output dropped              run on, output sent
=================================  =================================  ==========================

After a reset of ``clk`` alone the input router discards beats until firmware
clears CORE_RESET. A reset of ``aclk`` alone clears CORE_RESET, so a running
LOAD or M2L takes the rest of its input and finishes. Every clock gate is open while its domain is in reset, by an OR of
the reset into its enable, so that the registers behind a closed gate are
reset too. A reset is held for at least 8 cycles of its own clock. The
tile registers see it three cycles after the pin and the gates open one
cycle after the registered reset asserts, so every register gets at least
five cycles of reset with its clock running. The ``aclk`` domain sees a
``clk`` reset on at least four of its own edges.

5.3 Modes
---------

The block has two modes. In ``func``, ``scan_en`` is 0, ``clk`` runs at
1.6 GHz and ``aclk`` at 800 MHz, and every gate follows its enable. In
``shift``, ``scan_en`` is 1, both clocks run at 200 MHz and every gate is
open through its test enable.

5.4 Clock gating
----------------

The engine idles through most of a timestep, and its standard-cell power
when enabled but idle is at most 15% of its full-load power on the
sustained workload. The main gates are listed below. The generator, the
coefficient path, the input router, the collector and the queue also gate
their own pipeline stages and buffers. Every gate is
the kit's ICG cell behind the wrapper ``fme_clock_gate``, with its test
enable on ``scan_en`` and its enable ORed with the reset of its domain.

====================  ===========  ============  =============================================
Gate                  Count        Place         Enabled
====================  ===========  ============  =============================================
tile clock            8            clock root    for 48 cycles after each beat's lane register
operand feeder        24           feeder        three a feeder, while staging or selecting operands
coefficient path      1            spine centre  while a step command is in S3 to edge 3
input stream buffer   1            west flange   while a beat is offered or held
output stream buffer  7            east flange   while a beat is stored or moved to the port
local register        25 per tile  tile          on the last step of output ``j``
====================  ===========  ============  =============================================

The tile gates sit near the clock root, so the gated clock reaches each
tile's port registers later than the spine registers that drive them. The
clock tree balances the two, taking each tile's insertion delay from its
timing view.

Each feeder copies its shadow register into its active register bit for
bit. In the layout its shadow and active gates are each split into
clones, one pair for each group of at most 24 neighbouring bits whose
registers lie within a box of 90 um half-perimeter and with no gap of
more than 20 um between neighbours (``flow/engine/feeder_gates.tcl``), so
that no register hangs on a long branch of its clone's clock net and
every clock pin stays under the 60 ps slew limit at TT. The two clones
of a pair share their gate's enable and test enable, stand side by side
on one leaf of the tree, take the same cell and drive their bits'
registers with no buffer between.
A bit's copy therefore crosses no unshared clock branch but its two
clones, and its hold needs little or no delay. Where taking out the
builder's buffers below a pair made its registers more than 11 ps early at
SS against the balanced tree, one buffer goes in above both clones. Each
clone passes exactly the edges of the gate that it copies. The feeder row
counts the gates of the RTL; the layout of run 18 holds 285 clone pairs
(570 clones) of the feeders' shadow and active gates besides their 8
output gates.

The tile gates and the local register gates open and close at fixed
edges. Counted as in section 4.2 from the read of a beat at edge 0, and
outside reset, each passes exactly the edges below and no other.

==================  ==========================================  ====================================
Gate                Passes                                      Closed
==================  ==========================================  ====================================
tile clock          edges 4 to 51 of each beat for the tile     from edge 52 of the tile's last
                    (its T0 and the 47 edges after it)          beat to the T0 of its next beat
local register j    edge 8 of the last step of output ``j``     at every other edge
                    (with T4), once a translation
==================  ==========================================  ====================================

In the numbering of section 4.3 a finished set's last ``wb_`` load is at
edge 34, ``wb_valid`` falls at edge 35 and the tile clock passes its last
edge at 50, which leaves 15 edges of margin for the drain. The tile clock
therefore has no edge while the engine is idle, or between two of the
tile's beats that are more than 48 cycles apart. The drain reads
local register ``j`` at edge ``8 + j``, and the register passes no edge
after that read until the next set's output ``j`` writes it at edge
``(j + 1) STEPS + 7``.

In reset every gate is open (section 5.2). After the edge that first samples
``rst_n`` high, edge ``R``, the local register gates pass edges through
``R + 3`` and the tile gates through ``R + 49``, since the hold of 48 cycles
also starts at the end of reset.

6 Memories
==========

All twelve SRAMs are the kit's ``fakeram_256x128``, with one read-write
port, 256 words of 128 bits and no write mask, each behind the wrapper
``fme_sram``. Read data is valid only in the cycle after a read and is
unknown after a cycle without chip enable, so it is captured in a register
at once. Words are always written whole.

============================  ================  ==========================================
Instances                     Role              Word content
============================  ================  ==========================================
``brick0`` to ``brick4``      cell tensors      tensor word ``b`` in ``brick<b>``
``opstore0`` to ``opstore2``  M2L classes       ``K`` steps, one or two classes a SRAM
``lout0``, ``lout1``          outgoing tensors  ring word ``w`` in ``lout<w mod 2>``
``pdata``                     particle data     position and charge of one particle
``presult``                   particle results  five results of one tile
============================  ================  ==========================================

The brick SRAMs hold one tensor at each address, 216 of them for the
6 x 6 x 6 cells of an M2L target set. ``lout0`` and ``lout1`` form one ring
of 512 words, with ring word ``w`` at address ``floor(w / 2)``, and
``presult`` is a ring of 256 words. The input router writes the brick and
pdata during LOAD descriptors and the operator store during M2L. Input
writes and sequencer reads never meet on one SRAM, as the interface
section *Ordering and conflicts* requires.

7 Throughput
============

A translation takes ``25 x STEPS`` cycles (125 at 5 lanes) and finishes
one target in every tile, so M2L completes eight translations every 125
cycles, which is 78.1 ns at 1.6 GHz. The sequencer starts a translation
only when the feeders hold its operands, the operator store holds its
class and the collector holds room for the descriptor's output. Once started, a
translation runs to its end without a stall.

Within a target set each class is written into one of the two operator
SRAMs that are not being read. The input router writes one word a cycle,
taking an input beat every two cycles, and writes a class in ``W`` cycles.
A class of one offset is read in ``25 x STEPS`` cycles, and ``W`` is at most
that at every accepted ``LANES`` (109 of 325, 113 of 225, 175 of 175 and
125 of 125). The next class is therefore written while the current one is
read, and an M2L target set runs its 189 translations back to back after
its first class, provided the input stream offers a class beat at least
every other cycle.

Between target sets the brick is loaded again (648 input beats, one a
cycle) and the first class is written before the first translation. A
target set at 5 lanes therefore takes about 24,400 cycles from the start of
its LOAD to its last translation, of which 23,625 are translations.

The collector reserves a descriptor's 40 output words before its first
translation, in the ``lout`` ring or, for L2P, in ``presult``. Reserved
words count as occupied in every later check until the stream has sent
them, and a descriptor waits before its first translation until its ring
has 40 free words. The ``lout`` ring holds 12 jobs and ``presult`` 6, so
output back-pressure stops the sequencer between descriptors and never
inside a translation or a drain.

8 Floorplan
===========

8.1 Outline
-----------

The die is a rectangle of 2:1 with the tiles in two rows of four on either
side of a central spine of SRAMs and feeders. Its dimensions are derived
from the SRAM of 16.72 x 84 um and the placed tile of 63.50 x 53.73 um.
The plan's tile of about 80 x 66 um assumed 30,000 cells, and the tile at
five lanes holds fewer (section 10.1), so the outline follows the tile's
own abstract.

================  ==========  ==================================================
Quantity          Value       Derivation
================  ==========  ==================================================
tile              63.50 x     placed cell area at 68%, about 1.2:1
                  53.73 um
tile row          284.3 um    4 x 63.50 um and 3 channels of 9.94 um
SRAM row          237.5 um    8 x 16.72 um, 3 pin channels of 20 um, a central
                              channel of 20 um and 2 gaps of 1.86 um between
                              pairs
spine height      116 um      84 um SRAM and a band of 16 um above and below
                              for each tile's feeder
die height        237.06 um   6 + 53.73 + 116 + 53.73 + 6 um, with the north row
                              moved up 1.5 um onto the tiles' M6 supply pin
                              lines
die width         474.34 um   2:1, leaving flanges of 89 um beside the rows
================  ==========  ==================================================

The regions are placed as follows, with the origin at the south-west
corner of the die.

==============  ==============  ==============  ==========================================
Region          x (um)          y (um)          Content
==============  ==============  ==============  ==========================================
south tile row  95.5 to 379.3   6 to 59.7       ``u_tile0`` to ``u_tile3``, west to east
spine           95.5 to 379.3   59.7 to 177.2   SRAM row, feeders, coefficient path,
                                                clock root
north tile row  95.5 to 379.3   177.2 to 231.0  ``u_tile4`` to ``u_tile7``, west to east
west flange     6 to 95.5       6 to 231.0      control, sequencer, generator, input
                                                router, ``pdata``, ``presult``
east flange     379.3 to 468.3  6 to 231.0      ``lout0``, ``lout1``, collector, output
                                                stream
==============  ==============  ==============  ==========================================

A margin of 6 um on every edge holds the port buffers. Tile column ``c``
spans ``x = 95.47 + 73.44c`` to ``158.98 + 73.44c`` um and holds tiles ``c``
(south) and ``c + 4`` (north). The south tiles are placed R0 with their
ports on the north edge, and the north tiles are mirrored (MX) with their
ports on the south edge, so every tile's ports face the spine. Channels
between tiles hold no logic.

8.2 SRAM placement
------------------

Every SRAM is placed R0, R180, MX or MY. A macro turned by 90 degrees is
not allowed in this FinFET process, since the fins of every device run in
one direction across the die. The SRAM's signal pins lie on M4 along one
84 um edge (the west edge in R0), and its supply straps run east to west
on M4.

The eight spine SRAMs stand in one row of four facing pairs, from
``x = 118.37`` to 355.84 um and ``y = 75.6`` to 159.6 um. In each pair the
west SRAM is mirrored (MY) and the east one is R0, so their pin edges face
a 20 um channel that holds their address, data and read capture
registers. From west to east the pairs are ``brick0`` and ``brick1``,
``brick2`` and ``opstore0``, ``opstore1`` and ``opstore2``, and ``brick3``
and ``brick4``. Neighbouring pairs stand back to back 1.86 um apart.
The central channel between the second and third pairs, 20 um wide, lies
under the middle tile channel and holds the clock root, the tile clock gates, the window
register and the lane register.

The spine beside the SRAM row (``x = 95.5`` to 118.4 and 355.8 to 379.3 um) holds
the operand feeders and the distribution registers of columns 0 and 3.
The distribution registers of columns 1 and 2 stand in the pin channels
of the second and third pairs, under their columns. The feeders of tiles
1, 2, 5 and 6 stand at the inner ends of the spine beside the SRAM row,
and their ``op_`` wires cross the SRAMs on M5 to M7, which the SRAMs leave
free. ``pdata`` and ``presult`` are stacked in the west flange with their
pins facing east (MY), and ``lout0`` and ``lout1`` in the east flange with
their pins facing west (R0).

8.3 Pins and clock entry
------------------------

``clk`` and ``rst_n`` enter at the middle of the north edge
(``x = 237`` um). The AXI4-Lite ports and ``aclk`` are on the west edge,
the input stream at the west end and the output stream at the east end of
the south edge, and the test ports on the east edge. The clock runs down
the middle channel of the north tile row to the root in the spine's
central gap. The tiles route on M1 to M6 with all ports on their spine
edge, and the top routes on M1 to M7, crossing the tiles on M7 only.

9 Power grid and IR drop
========================

Both levels have M1 and M2 follow-pin rails along the rows and straps on
M5 (north to south) and M6 (east to west). The tile's M6 straps are its
power pins. The top adds a mesh on M8 and M9 and reaches each tile's M6
pins by via stacks through M7. The SRAMs' M4 straps run east to west and
are reached by the top's M5 straps, which cross them. The top is fed on a
50 um pitch for each rail, each feed modelled as a 16 um pad, a group of
points on the M9 straps under it that stands for the chip's bump.

Static IR drop is at most 3% per rail in total. The drops of the tile and
the top add, so the limit is shared as 0.4% for the tile and 2.6% for the
top. Each SRAM is counted at 5 mW. The eight spine SRAMs put 40 mW into
the 237.5 x 84 um of the SRAM row, about 2.0 W/mm2, and that region decides
the top's drop. The top's analysis also carries the eight tiles' own
current at their power pins, each tile counted at its full-load power from
the tile's own power run on the sustained workload.

10 Sizes and budgets
====================

10.1 Cells
----------

The requirement estimates the block at about 316,000 placed cells, which
assumed some 30,000 cells a tile. At ``LANES`` = 5, the largest value
accepted, the tile's function synthesizes to about 10,400 logic cells, and
the planned size is derived from that figure rather than from the estimate.
No logic is added to reach a count.

The planned sizes of each level are given in the following table.

=====  ==============  ============  ============  =====================================
Level  Logic at        Placed cells  Routed cells  Derivation
       synthesis
=====  ==============  ============  ============  =====================================
tile   10,400          11,600        13,600        scan flops, taps and placement repair
                                                   add about 12%, the clock tree and
                                                   hold repair about 17% more
top    82,100          106,100       111,000       the same steps, with buffers on the
                                                   long wires of the spine, and about
                                                   20,000 cells of the generator's
                                                   traceless sums
block  -               198,900       219,800       8 tiles and the top
=====  ==============  ============  ============  =====================================

Cells are counted at synthesis, at placement and after routing of each
build. ``LANES`` stays within 2 to 5. The tile outline is sized from its
placed cell area at 68% utilization. Synthesis of one level stays below
110,000 cells.

10.2 Timing budgets
-------------------

A register-to-register path has 605 ps in ``clk`` (625 ps less 20 ps of
setup uncertainty) and 1,230 ps in ``aclk``. A path between the two clocks
has 585 ps, since the skew of up to 20 ps between their pins comes off it
too, and its hold is checked with 28 ps of uncertainty. Every path between
a top register and a tile register has one register at each end. The
ports are budgeted as follows.

======================  ==============  ================
Ports                   External delay  Internal budget
======================  ==============  ================
tile ports              330 to 450 ps   155 to 275 ps
input stream            280 ps          325 ps
output stream           300 ps          305 ps
AXI4-Lite, each way     600 ps          630 ps
other functional ports  280 / 300 ps    325 / 305 ps
======================  ==============  ================

Setup holds at the slow corner (SS, 0.63 V, 100 C) with OCV, and hold at
the slow and fast corners. Flat timing across both levels must show
positive slack at every tile port in all eight instances. SLVT cells are
at most 32% of each level, and LVT is unrestricted.

The tile's port budgets split each boundary path between the two levels,
and both their sides are measured by ``make port-budget`` on the final
layouts, flat with every tile's netlist and SPEF. For setup, the top's
share of an input is the latest arrival at the tile's pin at SS, and of an
output the part of the cycle from the tile's pin to the top's capturing
register. Both count from the mean clock arrival at the tile's registers,
as the tile's constraints do. A class's external delay is the largest
share that the top took in the builds at 625 ps, plus 20 ps for the drift
of the top's tree between builds, rounded up to 5 ps, and 330 ps where the
top takes less. The tile keeps the rest of the 605 ps. The following
table gives the derivation, with the shares of the trial (run 13) and of
the first build in the drop-in floorplan, and the slack that the tile's
own port paths had at 330 ps.

=========  ==============  ==============  ========  ========  ==============
Class      Top's share,    Top's share,    External  Internal  Tile's slack
           trial           drop-in                             at 330 ps
=========  ==============  ==============  ========  ========  ==============
rst_n      256.3 ps        251.4 ps        330 ps    275 ps    155.5 ps
bc_*       353.7 ps        422.9 ps        445 ps    160 ps    134.3 ps
op_*       352.8 ps        412.0 ps        435 ps    170 ps    139.5 ps
cfg_*      171.5 ps        192.8 ps        330 ps    275 ps    166.0 ps
wb_*       426.6 ps        339.3 ps        450 ps    155 ps    146.3 ps
scan_in*   not timed       not timed       330 ps    275 ps    129.4 ps
scan_out*  not timed       not timed       330 ps    275 ps    147.6 ps
=========  ==============  ==============  ========  ========  ==============

The tile's port paths took at most 141 ps of the cycle on ``bc_*``, 136 ps
on ``op_*`` and 129 ps on ``wb_*`` (605 ps less 330 ps less their slack),
so every class keeps at least 14 ps in the tile at its new budget. The
write-back outputs drive up to 13 fF of the top's wire, where the tile's
constraints had taken 5 fF, and flat timing read ``u_tile4/wb_data[9]``
14.7 ps later than the tile's view. Their load is now 13 fF, and their
budget has no allowance for the difference. The scan links are not timed
for setup in the top's functional mode (sections 11 and 14.4) and keep
330 ps, which the shift mode's 5 ns does not press.

For hold, each tile input has a minimum delay, counted like the maximum
from the mean clock arrival at the tile's registers, and the tile pads
hold only beyond it. Release 1.2 set it to the earliest arrival that the
top delivered at the tile's pin at FF, less a margin of 8 ps. The margin
covers the difference between flat timing and the tile's own view and the
drift of the top's tree between builds. At 625 ps the top's repair changed
its earliest arrivals, and the least bits now come earlier. The minimum
delays keep the values of release 1.2 rather than pad every bit in each of
the eight tiles. The top is timed against the tile's view, which states
the hold that each pin needs, so the top pads once any bit that comes
earlier than the tile's own paths allow, with its hold margin on top.
The tile still pads most of its inputs, since its hold repair keeps its own
margin above the 8 ps uncertainty: 245 of the tile's 274 hold buffers
stood on inputs in the build of e8a1d15. Flat timing at FF must show
positive hold at every tile input. The table
gives the figures of the first build in the drop-in floorplan.

============  ======================  ==========  ================================
Tile inputs   Delivered at FF, least  Min delay   Worst bit
============  ======================  ==========  ================================
rst_n         13.5 ps                 15 ps       ``u_tile7/rst_n``
bc_*          2.7 ps                  10 ps       ``u_tile7/bc_valid``
op_*          7.4 ps                  12 ps       ``u_tile5/op_data[54]``
cfg_*         13.4 ps                 17 ps       ``u_tile5/cfg_shift[4]``
scan_in*      17.8 ps                 8 ps        ``u_tile3/scan_in[0]``
scan_en       held in each mode       0 ps        \-
============  ======================  ==========  ================================

Outputs keep a minimum delay of 0 ps.

11 Scan
=======

Every flop is a scan flop of the kit's ``SDFH`` family, with synchronous
reset logic, and the chains are stitched by placement in each level. The
top has 16 chains of at most 2,000 flops each, 14 in ``clk`` on
``scan_in`` 16 to 29 and 2 in ``aclk`` on ``scan_in`` 30 and 31, so no
chain mixes the clocks. Each tile has two chains of its own, and the top
connects those of tile ``t`` to ``scan_in`` and ``scan_out`` bits ``2t``
and ``2t + 1``. The chains shift in the ``shift`` mode of section 5.3. In
the RTL the scan outputs are driven low.

Placement decides which flops form a chain and where its ports stand;
the order inside a chain follows the clock tree. Once the tree is built,
and before hold repair, each chain at both levels keeps its flops, its
ports and its last flop beside the ``scan_out`` buffer, and the others
are walked depth first down the tree, nearest first at every branch
(``flow/common/scan_reorder.tcl``). A link then joins two flops of one
clock leaf wherever the chain allows, and its hold needs no delay for
unshared clock branches under the derate.

In the functional mode ``scan_en`` is 0 and no register samples a scan
input. The top's functional constraints therefore take the links from
``scan_in`` 0 to 15 into the tiles out of setup timing, since the tiles'
timing views keep their scan arcs for the shift mode. The proof is the
equivalence of each final netlist with the RTL at ``scan_en`` = 0 (``make
equivalence``), in which no register reads ``scan_in``. The links from the
tiles to ``scan_out`` 0 to 15 are taken out of functional setup timing in
the same way (section 14.4). In ``func`` those ports carry no function,
because ``scan_en`` is 0, the RTL drives the scan outputs low and the chip
samples ``scan_out`` only in shift. Both are false paths for setup alone. Their
hold stays checked, and the shift mode times them in full.

12 Verification
===============

The reference model ``model/fme_model.py`` is bit-exact to the interface
and this specification. It executes descriptors on a memory image and
produces the output beats as the interface section *Output transfers*
packs them. ``model/make_case.py`` writes the testbench cases in
``tests/cases/``, one file per operator at 5 and at 2 lanes. Each holds the
level scales, the descriptors, the input beats with ``in_last``, the
expected output beats and the expected STATUS, COMPLETED and BATCHES
values. The M2L cases use the Taylor coefficients of ``1/r`` for the 56
classes, scaled by a power of two for each class. They serve as store
contents for the bit-exact checks, and are not the coefficients that the
interface gives for physical use, which the bench's traceless run builds
for its chain.

The self-checking top-level testbench is written from this specification
and the interface, and compares every output beat with the model. Its
runs are listed below.

==================  ===================================================================
Run                 Checks
==================  ===================================================================
operators           every operator against the model at ``LANES`` 5 and 2, M2L over
                    all 189 offsets and all eight octants, and consecutive target sets
                    at different levels, each drained at its own shift
traceless           P2M, L2P, L2L and M2M cases whose results hold z^2 terms, written
                    out from the interface's arithmetic, and the chain P2M, M2L and L2P
                    against direct summation of ``q / r`` and its gradient
completion          the output rate (20 ``lout`` beats on consecutive cycles, ``presult``
                    beats one every two cycles) and STATUS read back to back around
                    each completion, in which BUSY or the completion shows
sustained workload  M2L target sets back to back and an idle window, giving the figure
                    below and the activity for idle and full-load power
rounding            ties, negative values, shifts 0 and 63, saturation both ways, the
                    sticky flag
back-pressure       ``out_ready`` low through L2L and M2L sets until the sequencer
                    waits for room, with no word lost
resets              each reset alone in mid-traffic with gates closed, and an access in
                    the first cycle after each reset ends
crossings           every event between the domains at both phases of ``aclk``
coefficient depth   the edge at which each tile's T0 loads a beat, 4 in all eight
clock gates         the edges that each tile gate and local register gate passes,
                    against section 5.4, in every run at ``LANES`` 5 and 2, counted by a
                    probe bound into each gate cell (target ``gate-checks``)
undefined opcode    the flag ILLEGAL_OP, its interrupt enable and REVISION (run
                    ``illegal``, section 13.4)
==================  ===================================================================

The gate probes reach inside the design, which the sign-off's testbench
must not do, so they are added to the testbench by that target alone. The
sustained workload prints ``FIGURE m2l_cycles_per_batch N``. ``N`` is
the largest number of cycles between the ends of two consecutive
translations of a target set, from its second translation to its last,
over every target set of the run. A translation ends at the beat with
``bc_last`` and ``bc_index`` 24 at tile 0. The limit is 125 at 5 lanes.

The project's own checks are the make targets below, beside the
sign-off. ``periods-check`` reads the sources, and the others read the
layouts.

==================  ===================================================================
Target              Checks
==================  ===================================================================
periods-check       the clocks of each design description against the period that
                    ``constraints/LEVEL.period.tcl`` names (section 14.1)
dropin-check        the top's pins, their order, layers, sides and positions, and its
                    outline, against a committed table of release 1.2's pins generated
                    from its hand-off LEF, and the tile's width and height
routed-checks       no router marker, no gcell edge short of tracks, and no negative
                    WNS in any scene of either level's final report
flat-timing         the top with every tile's final netlist and SPEF, one mode and
                    corner a session: setup at SS, hold at SS and FF, and the slack at
                    every tile port of all eight instances; the budgets count from the
                    reference registers of the top's own reading with the tiles as views
scan-sim            a pseudo-random sequence through every chain of both levels, each
                    of the length that its stitch gives, inverted at odd lengths
reset-x-sim         both final netlists from an unknown state: no control output
                    unknown after both resets, and no data output unknown while valid
layout-figures      SLVT share at most 32% at each level, clock arrival of the tile's
                    port registers, and each tile's spine registers within 20 ps of
                    its port registers
power-windows       idle standard-cell power at most 15% of full load at each level,
                    from the workload's activity on the final netlists
port-budget         the least arrival that the top delivers at each tile input class
                    at FF, TT and SS, against the mean clock of the tile's registers
hold-stages         hold buffers added by each stage of both levels, by the kind of
                    end that they pad
equivalence         both final netlists equal to the RTL with ``scan_en`` at 0, the
                    top's feeder gate clones joined into their gates where every
                    input agrees
handoff-sdc-check   each hand-off SDC read in sta alone gives the final stage's worst
                    slack at SS within 1 ps, and every endpoint is constrained (shift
                    mode from its copy for OpenSTA)
scan-enable-timing  the hand-off's shift SDC read in sta with ``scan_en`` free, at SS
                    and FF: setup and hold at every load of the enable's tree (clock
                    gates' test enables, scan flops' ``SE``, the tiles' ``scan_en``),
                    each with a check and positive slack
drc-windows         every sampled drc run of the top passed on one layout; the union
                    of the windows that the runs covered
floorplan-checks    the placed layouts against the outline, pin sides, macro places,
                    scan flops, clock gates and chains (before routing)
==================  ===================================================================

A miss that ``signoff/pending`` lists under its own key is printed as
open and does not fail its target. Each target has a ``-fails`` twin
that plants a fault in a copy of the input and passes only if the check
fails on it.

13 Release 1.2: undefined-opcode flag
=====================================

Releases 1.0 and 1.1 complete a descriptor whose OP is 6 to 15 at once and
set DONE, so firmware cannot tell a corrupted or mis-written descriptor
from one that ran. Release 1.2 adds an error flag for it, and every later
release keeps it.

13.1 Function
-------------

The interface section *Register map* gives the register map. Release 1.2
adds three fields to the map of release 1.1, and nothing else changes at
the ports or registers.

===================  ==============================================================
Field                Function
===================  ==============================================================
STATUS bit 5         ILLEGAL_OP (RW1C), set when a descriptor with OP 6 to 15 is
                     counted in COMPLETED
IRQ_ENABLE bit 5     enable of ILLEGAL_OP onto ``axil_irq``
STATUS bits 31:28    REVISION (RO), the register map's revision, 1
===================  ==============================================================

Such a descriptor still completes at once and counts in COMPLETED, so the
queue, the output order and the timing of DONE are those of release 1.1.
The revision sits in bits of STATUS that read 0 in releases 1.0 and 1.1,
so one read of STATUS tells those releases from later ones. ID keeps its
value, since firmware of release 1.1 takes ``LANES`` from its bits 7:0,
and no address that release 1.1 leaves unmapped is used, since a read of
one would end in SLVERR.

The sequencer holds a toggle, ``illegal_toggle``, that changes in the
cycle after it decides to complete a descriptor at once if that
descriptor's OP is 6 to 15, which is the cycle in which ``done_count``
counts it. The toggle therefore reaches the ``aclk`` domain together with
the completion, and ILLEGAL_OP is set on the same ``aclk`` edge at which
COMPLETED counts the descriptor. Two such events are at least two
``clk`` cycles apart, since the sequencer passes through SEQ_IDLE and
SEQ_DECODE for each descriptor, so the toggle needs no pending state
(section 5.1). In the ``aclk`` domain the receiver copies it every cycle
into ``illegal_seen`` and sets the flag on a difference while the core is
not in reset, as for SATURATED and FRAMING. A set wins over a clear in
the same cycle.

13.2 Crossing and resets
------------------------

The toggle is one of the crossings from ``clk`` to ``aclk`` of section
5.1, timed as a synchronous path of one ``clk`` period. The resets act on
its registers as on the other flags.

==================  ===========================================  =========================================
Register            Reset of clk alone                           Reset of aclk alone
==================  ===========================================  =========================================
``illegal_toggle``  cleared, and no event is raised because the  runs on
                    receiver does not act while the core is in
                    reset
ILLEGAL_OP          kept                                         cleared
IRQ_ENABLE bit 5    kept                                         cleared
``illegal_seen``    copies the toggle                            copies the toggle
==================  ===========================================  =========================================

An undefined descriptor that completes while the ``aclk`` domain is in
reset is neither counted nor flagged, and one that completes after the
reset has ended is counted and flagged. A descriptor can complete in the
``clk`` cycle before a core reset, and is then counted and flagged
together or not at all, since both events cross in the same cycle.

13.3 Build of release 1.2
-------------------------

Release 1.2 was built as a functional ECO on the final layout of release
1.1, from patches of the RTL, the model, the testbench and the design
descriptions, and kept every placed cell of release 1.1 where it was.
Commit 6b31160 builds that release. Its ECO stage is
``flow/engine/undefined_op.tcl`` at that commit, and its checks are that
commit's ``eco-`` make targets and the sign-off configuration
``signoff/fme_engine_eco1.toml``. From release 2.0 the function stands in
the sources (``rtl/``, ``model/`` and ``tb/``) and is synthesized with the
rest of the top.

13.4 Verification
-----------------

The model's tests cover the register map with these fields. The bench
run ``illegal`` checks the function at ``LANES`` 5 and 2 like every other
run of section 12, and its sequences also run under their own names. The
sign-off takes at most twelve runs, so the design description lists them
as the one run. The sequences are listed below.

==================  ====================================================================
Sequence            Checks
==================  ====================================================================
illegal_ops         every OP from 6 to 15 between legal descriptors: the flag is set
                    with the completion, COMPLETED counts each, the outputs are unchanged
illegal_traffic     undefined descriptors in the queue behind LOAD, M2L and L2L traffic
illegal_clear       writing 1 clears the flag and 0 leaves it, and a set wins over a
                    clear in the same cycle
illegal_irq         ``axil_irq`` follows the flag and its enable, with IRQ_ENABLE
                    written all ones and with each other flag
revision            REVISION in STATUS, ID unchanged, also read in the first cycle after
                    each reset ends
illegal_core_reset  a reset of ``clk`` alone in mid-traffic keeps the flag and the
                    enable, and an undefined descriptor after it is flagged
illegal_axil_reset  a reset of ``aclk`` alone in mid-traffic clears both, an undefined
                    descriptor completing after it is counted and flagged, and an
                    access in the first cycle after it ends
==================  ====================================================================

14 Release 2.0: the 1.6 GHz grade
=================================

Release 2.0 is the 1.6 GHz speed grade of release 1.2. The function and
the register map are those of release 1.2, so REVISION in STATUS bits
31:28 stays 1. The block drops into the same chip floorplan as release
1.2. The top keeps its outline of 474.34 x 237.06 um and the positions
and order of its pins, and the tile keeps its outline of 63.50 x 53.73 um.
``make dropin-check`` (section 12) holds both to release 1.2.
Releases 1.0, 1.1 and 1.2 build from commits 069adf5, 91e23cf and 6b31160.

14.1 Clocks and period
----------------------

``clk`` runs at 1.6 GHz (625 ps) and ``aclk`` at 800 MHz (1,250 ps).
``aclk`` is still ``clk`` divided by 2 outside the block and synchronous
to it (section 5.1). Scan shift stays at 200 MHz (5.0 ns).

The functional period is named once for each level, in
``constraints/fme_tile.period.tcl`` and ``constraints/fme_engine.period.tcl``,
and ``aclk`` takes twice the top's. The functional constraints source
these files. ``scripts/period.py`` reads them for the design descriptions,
whose clocks it writes with ``--write``, for the bench runner
(``scripts/bench_runs.sh``) and for the power windows
(``scripts/power.mk``). ``make periods-check`` fails when a design
description differs from its period file, and ``periods-check-fails``
sees it fail on a changed ``aclk`` period.

14.2 Budgets and figures
------------------------

The external delays of the ports keep their values in ps, so the share
left inside the block falls by the whole change of period, 42 ps on
``clk`` and 83 ps on ``aclk``. The figures that move are given below
against release 1.2. Those inside the block are after the 20 ps of setup
uncertainty.

============================================  =====================  =====================
Figure                                        Release 1.2            Release 2.0
============================================  =====================  =====================
``clk`` period                                666.7 ps (1.5 GHz)     625 ps (1.6 GHz)
``aclk`` period                               1,333.3 ps (750 MHz)   1,250 ps (800 MHz)
register to register, ``clk``                 646.7 ps               605 ps
register to register, ``aclk``                1,313.3 ps             1,230 ps
left inside the block, stream input / output  367 / 347 ps           325 / 305 ps
left inside the block, AXI4-Lite              713 ps                 630 ps
coefficient broadcast, at most 5 cycles       3,333 ps               3,125 ps
M2L batch of eight translations, 125 cycles   83.3 ns                78.1 ns
============================================  =====================  =====================

14.3 Requirements that stand
----------------------------

Every other requirement is that of release 1.2. The streams keep 280 ps
of external delay in and 300 ps out, and AXI4-Lite 600 ps each way.
Uncertainty stays 20 ps for setup and 8 ps for hold, with 5% OCV. Setup
is met at SS, and hold at SS and FF. The accumulate stays a single cycle
at full clock with no multicycle exception (section 4.2). The coefficient
broadcast reaches the multipliers at most five cycles after the operator
store read, with equal latency in all eight tiles (section 4.1). M2L keeps
125 cycles a batch of eight translations at 5 lanes. Idle standard-cell
power stays at most 15% of full load, and static IR drop at most 0.4% in
the tile and 2.6% in the top with each SRAM counted at 5 mW. SLVT cells
stay at most 32% of each level, and the tile routes on M1 to M6 and the
top on M1 to M7. The SRAM's clock-to-output stays 240 ps in its typical
view with the 10% derate.

14.4 Scan outputs in functional mode
------------------------------------

The top's functional constraints take the links from the tiles to
``scan_out`` 0 to 15 out of setup timing, as they do for ``scan_in`` 0 to
15, because those ports carry no function in ``func`` (section 11). Their
hold stays checked, and the shift mode times them in full. The change
follows from the worst flat path of release 1.1, which ran from
``u_tile5/scan_out[1]`` across some 350 um of the top to the top's
``scan_out[11]`` and was held to the output stream's 300 ps. At 625 ps
that path would be about 15 ps short, and with the pins frozen its wire
cannot be shortened.

14.5 Tile depth
---------------

The testbench fixes the tile's depth. Its gate checks (section 12) count
``STEPS + 3`` edges from the tile clock's first edge to the tile's first
local write, and 43 edges of the tile clock's hold. No stage may
therefore be added in the tile, and logic that misses 605 ps is
rebalanced across the existing registers.

14.6 Plan of fixes
------------------

The trial of run 13 took both levels through the flow of release 1.2 at
625 ps. Both met the period from the clock tree on, with no RTL change, and
the sign-off read +19.2 ps setup and +7.5 ps hold in the tile and +7.8 and
+6.4 ps in the top. Its findings set the following fixes, in the order of
their cost. An RTL change is made only if a path report of a later run
calls for it, and it keeps the accumulate single-cycle, the broadcast at
five equal cycles, 125 cycles a batch and the tile's depth.

=====  ===========================================  ==============================================
Order  Fix                                          Cause in run 13
=====  ===========================================  ==============================================
1      The top's pins are placed from the table of  675 of 688 pins moved and the tile grew to
       release 1.2's abstract, the scan stitching   63.774 x 54 um, since the floorplan derived
       keeps them, and the tile's core is fixed at  both from the netlist
       191 rows by 1,136 sites
2      The tile's port budgets are derived from     the top takes up to 354 ps on ``bc_*`` and
       what the top delivers at SS and FF           ``op_*`` and 427 ps on ``wb_*`` against 330,
       (section 10.2)                               while the tile's port paths keep over 129 ps
3      ``scan_out`` 0 to 15 leave functional setup  the tile's scan output to the top's pin was
       timing (section 14.4)                        about 15 ps short at 625 ps in release 1.1
4      The flow's repair after the tree and in the  the top's SRAM writes (+2.7 ps), crossings
       ECO stage, with sizing and SLVT within 32%   (+4.0), generator (+4.6) and streams (+9.6)
                                                    after the tree, -17.2 ps on the global routes
5      Placement of the collector near the result   kept in reserve, if fix 4 leaves a miss on the
       SRAM and of the crossing registers near      SRAM writes or the crossings
       ``u_control``
=====  ===========================================  ==============================================

The SLVT share rose to 28.0% in the tile and 21.0% in the top, and the
tile's placed utilization to 68.0% in the fixed outline, within the
floorplan check's 71%. Hold at FF, idle power and IR drop are judged on
the layouts of fixes 1 to 4 by the whole sign-off and the own checks.
Power rises with the clock by about 7% at full load and at idle alike, so
the idle share does not move, and IR drop rises in proportion.
