.. ==========================================================================
.. interface.rst : ports, registers, formats and ordering rules
.. ==========================================================================

==================================
Zlinka-FME engine interface
==================================

The engine ``fme_engine`` is controlled over an AXI4-Lite slave in the
``aclk`` domain and moves data on two 256-bit valid/ready streams in the
``clk`` domain. Firmware loads cell tensors and particle data through the
input stream, pushes descriptors, and collects results from the output
stream. This document gives what is seen at the ports and registers, fully
enough to build a checker from. ``LANES`` is the package constant
``fme_pkg::LANES`` (5 in this release, 2 to 5 accepted), and
``STEPS = ceil(25 / LANES)``.

1 Number formats
================

The formats below are used throughout.

================  =====  ============================================================
Quantity          Bits   Format
================  =====  ============================================================
tensor component  24     two's complement integer with a per-level power-of-two scale
position          24     two's complement Q1.23, relative to the cell centre
charge            24     two's complement integer
shift vector      24     two's complement Q1.23, for each axis
coefficient       18     two's complement (operator store: any scale; generator: Q2.16)
product           42     exact product of a 24-bit operand and an 18-bit coefficient
sum               64     two's complement, modulo 2^64
result            24     sum shifted right by the level shift, rounded half to even,
                         saturated to [-2^23, 2^23 - 1]
================  =====  ============================================================

1.1 Component order
-------------------

A tensor has 25 components, numbered 0 to 24. Component ``k`` has the
multi-index ``alpha(k) = (ax, ay, az)`` with ``az`` in {0, 1}. Components are
listed by order ``n = ax + ay + az`` from 0 to 4. Within one order, those
with ``az = 0`` come first with ``ax`` falling from ``n`` to 0, followed by
those with ``az = 1`` with ``ax`` falling from ``n - 1`` to 0. The table
gives the result.

====  =========  ====  =========  ====  =========  ====  =========  ====  =========
k     alpha      k     alpha      k     alpha      k     alpha      k     alpha
====  =========  ====  =========  ====  =========  ====  =========  ====  =========
0     (0,0,0)    5     (1,1,0)    10    (2,1,0)    15    (0,2,1)    20    (0,4,0)
1     (1,0,0)    6     (0,2,0)    11    (1,2,0)    16    (4,0,0)    21    (3,0,1)
2     (0,1,0)    7     (1,0,1)    12    (0,3,0)    17    (3,1,0)    22    (2,1,1)
3     (0,0,1)    8     (0,1,1)    13    (2,0,1)    18    (2,2,0)    23    (1,2,1)
4     (2,0,0)    9     (3,0,0)    14    (1,1,1)    19    (1,3,0)    24    (0,3,1)
====  =========  ====  =========  ====  =========  ====  =========  ====  =========

The 25 components are the independent components of a traceless tensor
of order 4. A component of a full Cartesian tensor with a raw index
``(a, b, c + 2k)``, ``c`` in {0, 1}, is carried by the stored components
``(a + 2i, b + 2(k - i), c)`` for ``i`` from 0 to ``k``, with the weight
``(-1)^k C(k, i)``. This is the trace condition of a local,
``L(a, b, c + 2) = -L(a + 2, b, c) - L(a, b + 2, c)``, applied ``k`` times.
Every raw index of order 4 or less reduces onto stored indices of its own
order, and every term keeps the parity of its index on each axis.

1.2 Write-back rounding
-----------------------

For a 64-bit sum ``v`` and a shift ``s`` from 0 to 63, the result is
``q = floor(v / 2^s)`` plus one when the remainder ``r = v - q * 2^s`` is
more than ``2^(s-1)``, or equal to it with ``q`` odd. With ``s = 0`` the
result is ``v``. If the rounded value lies outside [-2^23, 2^23 - 1], it is
replaced by the nearest limit and the value counts as saturated.

2 Operators
===========

Every operator computes, for each tile, ``out[j] = sum over i of C[j][i] x
in[i]`` for ``j`` and ``i`` from 0 to 24, and writes ``round(out[j])``. The
eight tiles work on eight targets at once. The following table gives the
operands and coefficients. ``t`` is the tile number (0 to 7), with octant
bits ``(t[0], t[1], t[2])`` for (x, y, z), and an octant ``k`` has its bits
in the same order.

========  ===================  =======================================  =======================================  =======  =======
Operator  Target of tile t     in[i]                                    C[j][i]                                  bc_sign  op_flip
========  ===================  =======================================  =======================================  =======  =======
M2L       child t of a parent  source multipole (section 2.2)           class coefficient from the store         offset   t
M2M       parent t             child in octant k, brick address 8t + k  g(alpha(j), alpha(i)) of d               k        0
L2L       child t of a parent  parent local, brick address 0            g(alpha(i), alpha(j)) of d               0        t
P2M       leaf cell t          charge of particle i of cell t           g(alpha(j), 0) of particle i's position  0        0
L2P       leaf cell t          local of cell t, brick address t         g(alpha(i), e) of particle j's position  0        0
========  ===================  =======================================  =======================================  =======  =======

The generator's coefficient ``g(t, delta)`` of a vector is the sum, over
the raw indices ``gamma`` that reduce onto the stored index ``t``, of the
weight of ``gamma`` times the monomial ``m(gamma - delta)``. A term whose
index ``gamma - delta`` has a negative element is zero. For P2M,
``g(alpha(j), 0)`` is the traceless moment polynomial of component ``j``,
for example ``(x^2 - z^2) / 2`` for ``(2,0,0)``. For L2P, ``e`` is 0 in
pass 0 (potential), and the unit vector along x, y and z in passes 1, 2 and
3, which gives the gradient of the same polynomials. M2M and L2L shift a
traceless multipole and local exactly, up to the truncation at order 4.
Section 2.4 gives the arithmetic. Firmware fills the operator store. For
these multipoles and locals, the M2L coefficient of output ``j`` and input
``i`` is ``(-1)^|alpha(j)|`` times the derivative ``D^(alpha(j) + alpha(i))``
of ``1/r`` at the offset from the target to the source. One write-back
shift covers a target set, so every class of a level takes the same scale.

2.1 Sign flips
--------------

Each coefficient carries three parity bits ``p = (px, py, pz)``. A tile
negates the coefficient when the exclusive OR over the three axes of
``p_a AND (bc_sign_a XOR op_flip_a)`` is 1. For ``g(t, delta)`` the
parity is ``(t - delta) mod 2`` on each axis. For the operator store the parity is
part of the stored word, and for M2L it is ``(alpha(j) + alpha(i)) mod 2``.

2.2 M2L target sets
-------------------

An M2L descriptor is one target set: the eight children of one parent, one
per tile, and 189 translations. The brick holds the 6 x 6 x 6 cells around
the parent at the child level, with brick address ``bx + 6 by + 36 bz``.
Child ``t`` sits at brick position ``(2 + t[0], 2 + t[1], 2 + t[2])``.

The translations run over the offsets ``o`` in [-2, 3]^3 that are not in
[-1, 1]^3, in class order. A class is ``(|ox|, |oy|, |oz|)``. The classes
are taken with ``cx + 4 cy + 16 cz`` rising, skipping those with every
element at most 1, which leaves 56. Within one class, the offsets are taken
with a counter over the axes, x fastest, in which an element of magnitude 1
or 2 takes the positive value first, then the negative one (0 and 3 have
one value each). ``bc_sign`` is the sign of each element of ``o`` (1 for
negative). Tile ``t`` reads its source at ``(2 + t[0] + f(o_x), ...)`` where
``f`` negates the element on each axis where ``t`` has a 1.

2.3 M2M, L2L, P2M and L2P
-------------------------

An M2M descriptor has eight translations, ``k`` from 0 to 7. Its vector
``d`` is the shift of the child in octant 0. An L2L descriptor has one
translation. A P2M or L2P descriptor runs one translation for each tile in
turn, tile 0 first, while the other tiles are idle. Particle ``p`` of cell
``t`` is at pdata address ``25 t + p``. A cell with fewer than 25 particles
is padded by firmware with charge 0 (P2M) and its extra results are
ignored (L2P).

2.4 Monomial generator
----------------------

The monomials are formed from the powers ``P(n, u)`` of each element of a
vector ``v`` of three Q1.23 values. Every value is Q2.16 in 18 bits. Each
element is first rounded to Q2.16 as ``u = floor((v + 64) / 128)``. The
product ``mul(a, b)`` of two Q2.16 values is ``floor((a b + 2^15) / 2^16)``.
With ``one = 65536``:

=========  ================================================
Power      Value
=========  ================================================
P(0, u)    one
P(1, u)    u
P(2, u)    mul(P(1, u), mul(u, 32768))
P(3, u)    mul(P(2, u), mul(u, 21845))
P(4, u)    mul(P(3, u), mul(u, 16384))
=========  ================================================

For ``g(t, delta)``, let ``(a, b, c) = t - delta``, in which ``c`` lies
between -1 and 1, and let ``P(n, u)`` be 0 for a negative ``n``. The raw
indices that reduce onto ``t`` give at most four terms. They are grouped
by their power of z, as the table shows. The group ``k = 1`` sums two x
and y products, and the group ``k = 2`` has its x and y powers at 0 and
the weight ``w``.

=  ====================================================================  ================
k  Sum of the x and y factors                                            z factor
=  ====================================================================  ================
0  ``s0 = mul(P(a, ux), P(b, uy))``                                      ``P(c, uz)``
1  ``s1 = mul(P(a - 2, ux), P(b, uy)) + mul(P(a, ux), P(b - 2, uy))``    ``P(c + 2, uz)``
2  ``w`` is 1, 2 or 1 for ``(a, b)`` = (4, 0), (2, 2) or (0, 4), else 0  ``P(c + 4, uz)``
=  ====================================================================  ================

The coefficient is rounded once:

``g = floor((s0 P(c, uz) - s1 P(c + 2, uz) + w one P(c + 4, uz) + 2^15) / 2^16)``

Every power, sum and coefficient lies in [-2, 2), so no saturation occurs.
``u`` for the position -1.0 is -65536, and ``P(0)`` times any value
returns that value exactly. ``w`` is nonzero only where ``c`` is at most 0.
Where the group ``k = 0`` alone has a term,
``g`` equals ``mul(mul(P(a, ux), P(b, uy)), P(c, uz))``.

3 Top ports
===========

The top's ports are listed by interface. All are sampled and driven at the
rising edge of the named clock.

===================  =====  ======  =====================================================
Port                 Width  Dir     Function
===================  =====  ======  =====================================================
clk                  1      in      core clock, 1.6 GHz (625 ps)
rst_n                1      in      core reset, active low, synchronous to clk
aclk                 1      in      AXI4-Lite clock, clk divided by 2, edges aligned
axil_aresetn         1      in      AXI4-Lite reset, active low, synchronous to aclk
axil_awaddr          8      in      write address (byte address, bits 1:0 ignored)
axil_awvalid         1      in
axil_awready         1      out
axil_wdata           32     in
axil_wstrb           4      in      must be 4'b1111, else SLVERR and no write
axil_wvalid          1      in
axil_wready          1      out
axil_bresp           2      out     00 OKAY, 10 SLVERR
axil_bvalid          1      out
axil_bready          1      in
axil_araddr          8      in      read address
axil_arvalid         1      in
axil_arready         1      out
axil_rdata           32     out
axil_rresp           2      out     00 OKAY, 10 SLVERR
axil_rvalid          1      out
axil_rready          1      in
axil_irq             1      out     level interrupt, aclk domain
in_data              256    in      input stream beat
in_valid             1      in
in_last              1      in      last beat of a transfer
in_ready             1      out
out_data             256    out     output stream beat
out_valid            1      out
out_last             1      out     last beat of a transfer
out_ready            1      in
scan_en              1      in      scan shift enable, 0 in functional mode
scan_in              32     in      chain inputs: 2t and 2t + 1 tile t, 16 to 29 clk, 30 and 31 aclk
scan_out             32     out     chain outputs, as scan_in
===================  =====  ======  =====================================================

The chains are stitched after placement, and in the RTL ``scan_out`` is
driven low.

4 AXI4-Lite
===========

The slave takes one write and one read at a time. The write address and
data may arrive in either order or together, and the response follows
once both have been taken. A read returns data in the cycle after its
address is taken. A write takes effect at the ``aclk`` edge that raises its
response, so a read whose address is taken at that edge or earlier returns
the old value, and one taken later returns the new value. A write that gets SLVERR changes nothing. A read of an
unmapped address returns 0 with SLVERR, and a write to one or to a read-only
register gets SLVERR, and so does a read of PUSH (data 0). Each reset input
is registered twice in its own clock before it acts, so a domain is in reset
from the second rising edge after its reset input falls until the second
rising edge after it rises. While the aclk domain is in reset,
``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid`` and
``axil_rvalid`` are low.

4.1 Register map
----------------

The registers of release 1.2 are listed by byte address. Section 4.3 gives
the map of releases 1.0 and 1.1.

=======  ==========  ====  ==========  =============================================================
Offset   Name        Acc   Reset       Content
=======  ==========  ====  ==========  =============================================================
0x00     ID          RO    0x464D0505  bits 31:8 0x464D05, bits 7:0 LANES (5)
0x04     STATUS      RW1C  0x10000000  bit 0 BUSY (RO), bit 1 CORE_RESET, bit 2 SATURATED,
                                       bit 3 DONE, bit 4 FRAMING, bit 5 ILLEGAL_OP,
                                       bits 10:8 queue count (RO), bit 11 QUEUE_FULL (RO),
                                       bits 31:28 REVISION (RO, 1)
0x08     IRQ_ENABLE  RW    0           bits 5:1 enable for CORE_RESET, SATURATED, DONE, FRAMING,
                                       ILLEGAL_OP
0x0C     COMPLETED   RO    0           bits 15:0 descriptors completed, modulo 2^16
0x10     DESC0       RW    0           descriptor word 0 (section 5)
0x14     DESC1       RW    0           descriptor word 1
0x18     DESC2       RW    0           descriptor word 2
0x1C     DESC3       RW    0           descriptor word 3
0x20     PUSH        WO    -           any write pushes DESC0 to DESC3 into the queue
0x24     BATCHES     RO    0           bits 31:0 translation batches issued, modulo 2^32: M2L 189, M2M 8,
                                       L2L 1, P2M and L2P 8 (one a tile)
0x40     SCALE0      RW    0           bits 5:0 write-back shift of level 0
...      ...         ...   ...         ...
0x7C     SCALE15     RW    0           bits 5:0 write-back shift of level 15
=======  ==========  ====  ==========  =============================================================

``axil_irq`` is high while any of STATUS bits 5:1 is set with its enable.
Writing 1 to bits 5:1 of STATUS clears them; writing 0 leaves them. A
SCALE register keeps only bits 5:0 and reads 0 above. DESC registers keep
all 32 bits. Bits of STATUS and IRQ_ENABLE outside the listed fields read
0, and writes to them are ignored.

STATUS bit 1 (CORE_RESET) is set while the core is in reset and the AXI4-Lite
registers are not, and it stays set until firmware clears it. A reset of
``aclk`` clears it. At power-up both resets are released on one ``aclk`` edge,
and the core leaves reset before the registers do, so the bit reads 0. If
``rst_n`` rises three or more ``clk`` cycles after ``axil_aresetn``, the bit
is set, and if it rises one or two cycles after, it stays clear. Firmware writes 1 to it once after
power-up, which leaves it clear in either case.

BUSY is 1 while the queue holds a descriptor, the sequencer runs
one, or output words wait for the output stream. It reads 0 only once
DONE, COMPLETED and ILLEGAL_OP show every completion that section 8
counts. SATURATED is set by any
saturated result. A descriptor that a reset of ``clk`` drops may or may not
have set it. DONE is set when a descriptor completes (section 5.2), and
FRAMING when an input transfer's ``in_last`` disagrees with the length the
descriptor gives. ILLEGAL_OP is set when a descriptor whose OP is 6 to 15
completes, on the same ``aclk`` edge at which COMPLETED counts it and DONE
is set. Such a descriptor completes at once as in release 1.1, so the
flag changes neither the queue nor the output order.

REVISION is the revision of this register map. It is 1 in release 1.2,
and the same bits read 0 in releases 1.0 and 1.1, so a single read of
STATUS tells the releases apart.

4.2 Descriptor queue
--------------------

A write to PUSH copies DESC0 to DESC3 into a queue of four. It gets SLVERR,
and nothing is queued, when the queue is full. A PUSH whose response is
raised while the ``clk`` domain is in reset (section 4) gets SLVERR, and
nothing is queued. In the first two ``clk`` cycles of that reset, and in the
two cycles after it, either response may come. A push
while CORE_RESET is set is queued, but the sequencer takes no descriptor
from the queue while CORE_RESET is set.


4.3 Register maps of the releases
---------------------------------

Releases 1.0 and 1.1 have the map of section 4.1 without the three fields
of release 1.2 listed below. Their other registers and fields, and every
rule of this section, are the same.

=======  ==========  ==========================  ==========================
Offset   Field       Releases 1.0 and 1.1        Release 1.2
=======  ==========  ==========================  ==========================
0x04     STATUS      bit 5 and bits 31:28 read   bit 5 ILLEGAL_OP (RW1C),
                     0, writes ignored           bits 31:28 REVISION (1)
0x08     IRQ_ENABLE  bits 4:1, bit 5 reads 0     bits 5:1
=======  ==========  ==========================  ==========================

In releases 1.0 and 1.1 ``axil_irq`` is high while any of STATUS bits 4:1
is set with its enable, and a descriptor with OP 6 to 15 sets only DONE.
Firmware written for release 1.1 that writes 1 to IRQ_ENABLE bit 5 (a
write of all ones, say) enables ILLEGAL_OP on release 1.2, and a handler
that clears only STATUS bits 4:1 then leaves ``axil_irq`` high. Such
firmware must write 0 to IRQ_ENABLE bits 31:5, or clear STATUS bit 5 too.

5 Descriptors
=============

A descriptor is four 32-bit words. Fields not listed are ignored.

=====  =====  ========  =======================================================
Word   Bits   Field     Content
=====  =====  ========  =======================================================
0      3:0    OP        0 LOAD, 1 P2M, 2 M2M, 3 M2L, 4 L2L, 5 L2P; others complete at once
                        and set ILLEGAL_OP (release 1.2)
0      7:4    LEVEL     SCALE register that gives the write-back shift
0      9:8    TARGET    LOAD: 0 brick, 1 pdata; L2P: pass (0 potential, 1 x, 2 y, 3 z)
1      7:0    ADDRESS   LOAD: first address
1      16:8   COUNT     LOAD: number of tensors (brick) or particles (pdata), 0 to 256
1      23:0   DX        M2M and L2L: shift vector, x
2      23:0   DY        M2M and L2L: shift vector, y
3      23:0   DZ        M2M and L2L: shift vector, z
=====  =====  ========  =======================================================

The sequencer takes descriptors in queue order and runs one at a time. It
copies the descriptor and the shift of its level when it takes it, so later
register writes do not affect a descriptor that has started.

5.1 Input transfers
-------------------

A LOAD takes the next input transfer and writes it to the brick or to
pdata. An M2L descriptor takes its 56 class transfers, one per class in the
order of section 2.2. The other operators take no input. Input beats that
arrive while no descriptor expects them wait (``in_ready`` low). The length
of a transfer comes from the descriptor alone. ``in_last`` is only compared
with it, and a mismatch sets FRAMING without changing which beats are
taken. A LOAD with TARGET 2 or 3 takes no transfer and completes at once.

==========  ==================================  =================================================
Transfer    Beats                               Beat content
==========  ==================================  =================================================
brick       3 per tensor                        beat 0: words 0 and 1, beat 1: words 2 and 3,
                                                beat 2: word 4 (bits 127:0, bits 255:128 ignored)
pdata       ceil(COUNT / 2)                     particle 2b in bits 127:0, 2b + 1 in bits 255:128
class       ceil(W / 2), W words of section 6   word 2b in bits 127:0, word 2b + 1 in bits 255:128
==========  ==================================  =================================================

A tensor word ``w`` holds components ``5w`` to ``5w + 4``, component
``5w + c`` in bits ``24c + 23 : 24c``, bits 127:120 zero. A particle word
holds x, y, z and the charge in bits 23:0, 47:24, 71:48 and 95:72. Unused
bits of input beats and words (the upper half of a last beat, bits 127:120
of a tensor word, bits 127:96 of a particle word) are ignored, and unused
bits of output words are zero. Tensor
``a`` of a brick LOAD goes to brick address ``ADDRESS + a``, and particle
``p`` of a pdata LOAD to pdata address ``ADDRESS + p``, both modulo 256. A
LOAD with COUNT 0 takes no transfer and completes at once, and so does a
COUNT above 256.

5.2 Output transfers
--------------------

Every P2M, M2M, M2L, L2L and L2P descriptor produces one output transfer of
20 beats (40 words), in the order of the descriptors. Word ``5t + g`` holds
components ``5g`` to ``5g + 4`` of tile ``t``'s result (for L2P, the
results of particles ``5g`` to ``5g + 4``), with the tensor word layout.
Beat ``b`` holds word ``2b`` in bits 127:0 and word ``2b + 1`` in bits
255:128. ``out_last`` marks beat 19. A descriptor completes (COMPLETED
counts, DONE is set) when its last output beat is taken, or, for a LOAD,
when its last word is written.

6 Operator store
================

An M2L class is written into the operator store as ``W`` words, with
``K = floor(128 / (21 LANES))`` steps per word. Step ``n = STEPS j + s`` of
the class (output ``j``, step ``s``) is in word ``floor(n / K)`` at position
``n mod K``. Lane ``l`` of the step at position ``q`` has its coefficient in
bits ``21 (LANES q + l) + 17 : 21 (LANES q + l)`` and its parity x, y, z in
the three bits above. Lane ``l`` of step ``s`` multiplies element
``i = LANES s + l``. The operand of an element past 24 is zero, so its
coefficient has no effect, and unused bits of a store word are ignored.

=====  =====  ==  ===
LANES  STEPS  K   W
=====  =====  ==  ===
5      5      1   125
4      7      1   175
3      9      2   113
2      13     3   109
=====  =====  ==  ===

7 Ordering and conflicts
========================

The following cases are settled.

=====================================================  ===========================================================
Case                                                   Outcome
=====================================================  ===========================================================
AXI write and read of one register in one cycle        the read returns the value before the write
write to STATUS in the cycle a flag is set             the set wins; the flag stays 1
PUSH while the queue is full                           SLVERR, queue unchanged
PUSH while the clk domain is in reset                  SLVERR, queue unchanged (section 4.2)
PUSH while CORE_RESET is set                           queued; not started until CORE_RESET is cleared
SCALE write while a descriptor runs                    used by the next descriptor taken
input beats while CORE_RESET is set                    accepted and discarded, without setting FRAMING
input beats while no descriptor expects them           held off (in_ready low)
input stream writes and sequencer reads of one SRAM    never together: a LOAD finishes before the next
                                                       descriptor starts, and a class is written only into an
                                                       operator store SRAM that is not being read
write-back and output stream on one outgoing SRAM      the write-back goes first; the stream waits
=====================================================  ===========================================================

8 Resets
========

Each domain has its own reset, synchronous to its clock, held for at least
8 of its cycles.

A reset of ``clk`` alone stops the sequencer and the tiles, empties the
input and output streams and the outgoing buffers, drops any descriptor
that was running and its output, and keeps the AXI4-Lite registers and the
queue. While the clk domain is in reset (section 4), ``in_ready`` and
``out_valid`` are low, a PUSH gets SLVERR as section 4.2 gives, and
CORE_RESET is set. After it, input beats are discarded until
firmware clears CORE_RESET, and the queue is not served until then. Firmware
clears CORE_RESET only once the fabric has ended or aborted any transfer
that the reset cut. A translation issued, or an ``in_last`` mismatch found,
in the last cycle before a reset of ``clk`` may or may not be counted in
BATCHES or set FRAMING.

A reset of ``aclk`` alone returns the AXI4-Lite channels and registers to
their reset values (CORE_RESET among them, which is then clear) and empties
the queue. A descriptor
that is running finishes with the copy the sequencer made, and its output
transfer is sent. Descriptors that the reset empties never run, so firmware
waits for BUSY to read 0 and has the fabric abort their input transfers
before it pushes again. A completion that comes after the reset has ended is
counted as usual, and one during the reset is not, except that one in the
last two ``clk`` cycles of the reset may be counted. ILLEGAL_OP follows
COMPLETED: a descriptor with OP 6 to 15 sets it exactly when COMPLETED
counts it. A reset of ``clk`` alone keeps ILLEGAL_OP and its enable, and
a reset of ``aclk`` alone clears both.

A reset of both domains leaves CORE_RESET as at power-up. While CORE_RESET
is clear, input beats wait for a descriptor as usual, so the fabric must
end or abort any transfer that the reset cut before firmware pushes a
descriptor that takes input.

Events between the domains use toggles, and each receiver copies the
sender's toggle without acting on it while either reset is low, so a reset
of one domain alone raises no event in the other.

9 Tile ports
============

The tile ``fme_tile`` has the following ports, all on the edge that faces
the spine. Every input is taken into a register at the tile's edge, and
every output comes from a register.

============  ==============  ===  ==========================================================
Port          Width           Dir  Function
============  ==============  ===  ==========================================================
clk           1               in   gated core clock from the tile's clock gate
rst_n         1               in   registered core reset, active low
bc_valid      1               in   beat valid for this tile
bc_first      1               in   first step of output bc_index
bc_last       1               in   last step of output bc_index
bc_start      1               in   first beat of a target set: seed zero for the whole first
                                   translation, and cfg_shift is taken
bc_end        1               in   last beat of a target set: drain after it
bc_index      5               in   output index j
bc_coef       18 LANES        in   coefficient of lane l in bits 18l + 17 : 18l
bc_parity     3 LANES         in   parity x, y, z of lane l in bits 3l, 3l + 1, 3l + 2
bc_sign       3               in   sign of the translation's offset, x in bit 0
op_data       24 LANES        in   operand of lane l in bits 24l + 23 : 24l
op_flip       3               in   the target's reflection flags, x in bit 0
cfg_shift     6               in   write-back shift, taken with bc_start
wb_valid      1               out  result valid
wb_index      5               out  component j of the result
wb_data       24              out  rounded and saturated result
wb_sat        1               out  the result saturated
scan_en       1               in   scan shift enable
scan_in       2               in   chain inputs
scan_out      2               out  chain outputs (low in the RTL)
============  ==============  ===  ==========================================================

Beats of one output ``j`` come on consecutive cycles, steps 0 to
``STEPS - 1``, with ``bc_first`` on step 0 and ``bc_last`` on the last. The
tile adds the products of each beat to its accumulator, seeded at
``bc_first`` with local register ``j``, or with zero during the first
translation of a set. At ``bc_last`` the sum goes to local register ``j``.
After the beat with ``bc_end`` has been added, the tile drains local
registers 0 to 24, one per cycle in that order, each as ``wb_valid`` with its
index, using the shift it took at the set's ``bc_start``. A drain overlaps
the first translation of the next set and reads each local register before
that translation writes it.
