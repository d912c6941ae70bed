.. ==========================================================================
.. design_review.rst : faults found in the plan and what covers them
.. ==========================================================================

=======================
Design review record
=======================

1 Method
========

The plan was reviewed before design work by readers who had no part in it
and were given only the requirements and the plan. Each worked concrete
cases through it and reported only faults that a failing case shows. A
second reading of the plan and the requirements added cases C1 to C5. The
plan was corrected before the RTL was written, and the specification
(``doc/spec.rst``) and the interface (``doc/interface.rst``) carry the
corrected rules. The layout change of run 11, which splits the feeders'
shadow and active clock gates into clone pairs (specification section
5.4), was read against the requirements and the specification by a reader
with no part in it, which added cases L1 to L4. The change of release 1.2
(specification section 13, the interface's register map and the plan of
the functional ECO) was read in the same way before its RTL was written,
which added cases E1 to E7. The plan of the 1.6 GHz grade (specification
section 14), with its locked limits and testbench, was read against the
requirements and release 1.2 by a reader with no part in it, which added
cases S1 to S6. The plan of fixes for that grade (specification section
14.6) and the trial of run 13 were read against the requirements by a
further reader with no part in them, who worked paths of the layouts of
e8a1d15 through the plan, which added cases V1 to V8. The rows E1 to E7
name checks of release 1.2's ECO, which stand at 6b31160 and were run on
that commit (run 12). Cases F1 to F6 are faults of release 2.0 that
concrete cases showed after its release, each with a bench run that fails
on release 2.0 and passes on the mended design, or a check of the views
and constraints. The mends (the traceless generator, the output stream's
four places, BUSY held until a completion shows, the views' scan arcs and
the bound on the skew of ``aclk`` against ``clk``) were read against the
requirements and the specification by a reader with no part in them, who
worked cases through the documents and the RTL, which added cases G1 to
G6.

2 Findings
==========

The table lists each finding with its failing case, its severity, the fix
and the bench run or flow run that covers it. Bench runs are named by their
plusargs (``+test=NAME``) in ``designs/fme_engine.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Child 000 with offset (-2,0,0) uses the stored class (2,0,0), and the x-dipole term came out with the wrong sign.
     - high
     - ``bc_sign`` carries the offset's signs, and each tile flips by ``bc_sign`` XOR ``op_flip``.
     - bench ``m2l``: all 189 offsets and all eight octants against the reference model
   * - R2
     - Reading all three operator SRAMs every step left no port to refill them, and a batch took 141 to 158 cycles.
     - high
     - Only the SRAM that holds the current class is read, and the other two are filled meanwhile.
     - bench ``workload``: figure ``m2l_cycles_per_batch`` over full sets with class refills
   * - R3
     - Registers behind a closed clock gate never saw the synchronous reset, so stale valid bits wrote stale sums.
     - high
     - Every clock gate is open while its domain is in reset, and resets last at least 8 cycles.
     - bench ``core_reset``, the bench in the four-state simulator (``make xcheck``), and the reset simulation of both final netlists (``make reset-x-sim``)
   * - R4
     - With ``out_ready`` low the drain, fixed in time, found both outgoing SRAMs full and lost words.
     - high
     - No stall inside a translation. Output room is reserved before a descriptor starts (see C4).
     - bench ``backpressure``
   * - R5
     - One-cycle pulses between clk and aclk were lost or doubled, since aclk samples alternate clk edges.
     - medium
     - Every crossing signal is a level, a toggle or a counter.
     - bench ``phases`` (both aclk phases)
   * - R6
     - After a clk reset in mid-transfer, the rest of the cut transfer landed in the next descriptor's SRAMs.
     - medium
     - After a clk reset the sequencer waits for firmware, and input is discarded while CORE_RESET is set (see C2).
     - bench ``core_reset``
   * - R7
     - At a change of level the overlapped drain used the next set's shift.
     - medium
     - The tile takes ``cfg_shift`` at each set's start and drains with that copy.
     - bench ``operators`` (its levels sequence)
   * - R8
     - The broadcast depth was counted from the read's issue and used all five allowed edges.
     - medium
     - Depth is counted from the SRAM's sampling edge, and the tile input register loads at edge 4.
     - assertions in ``fme_coefficient_path`` for each of the eight tiles, active in every bench run
   * - R9
     - At 2 lanes a class took 325 words, more than one SRAM holds.
     - medium
     - floor(128 / (21 LANES)) steps per word, 109 to 175 words a class.
     - ``make lanes2`` (model and bench at LANES 2)
   * - R10
     - Single feed points at 50 um gave 2.7% drop in the spine against the top's share.
     - medium
     - Each feed is a 16 um pad of points, and the budget is 0.4% tile and 2.6% top.
     - sign-off ``ir`` at both levels
   * - R11
     - The outline did not hold its regions, and the SRAM fallback broke 2:1.
     - medium
     - Superseded by C1. The unrotated arrangement is the plan, and the placed die is 474.34 x 237.06 um.
     - floorplan check (``make check-floorplan``) and the placed layout
   * - R12
     - Cells tuned at synthesis overfilled the placed target.
     - medium
     - Cells are counted at placement, with synthesis targets of 26,000 a tile and 66,000 for the top.
     - cell counts in ``runs/``
   * - C1
     - SRAMs turned by 90 degrees have fins across those of the logic, which a FinFET process cannot build. DRC and LVS on the abstract would not show it.
     - high
     - No macro is turned (only R0, R180, MX and MY). The spine SRAMs stand unrotated in one row of facing pairs, and the placed die is 474.34 x 237.06 um.
     - floorplan check (macro orientation)
   * - C2
     - After a clk reset with no transfer in flight, dropping beats up to the next ``in_last`` discarded the next whole transfer.
     - high
     - Input beats are discarded while CORE_RESET is set and accepted once firmware clears it.
     - bench ``core_reset`` (a complete transfer right after the clear)
   * - C3
     - A reset of one domain alone left the toggles unequal, and the other domain saw a request nobody made.
     - high
     - Each receiver copies the sender's toggle without acting while either domain is in reset.
     - benches ``axil_reset`` and ``core_reset``, after odd and even numbers of requests
   * - C4
     - L2L, L2L, then M2L with the output stalled. A room check at the end of a set missed the pending drain of the set before.
     - high
     - A descriptor's 40 output words are reserved before its first translation, and reserved words count as occupied in every later check.
     - bench ``backpressure`` (L2L, L2L, M2L with the output stalled)
   * - C5
     - The top's IR analysis counted only the SRAMs, not the current of the eight tiles through the top's mesh.
     - medium
     - Each tile counts at the full-load power of its own run, and the mesh over the tile rows is sized for it.
     - sign-off ``ir`` of ``fme_engine``, with the tile current from the tile's run, and ``make power-windows`` for the tile's full-load power
   * - L1
     - With the clones the feeders' gating point moves below their trees: 568 ungated tree buffers and 590 ungated gate clock pins against 387 and 94, which was estimated at 3 to 5 mW more idle power at the top.
     - medium
     - None in the design. Idle power is measured on the layout with the clones and must stay within 15% of full load (section 5.4).
     - ``make power-windows`` on the build of run 11
   * - L2
     - The copy from shadow to active still took hold buffers on 31 of 4,800 bits, where a pair's two clones parted by a few ps after legalizing and routing.
     - low
     - The specification says the copy needs little or no hold delay, and the hold buffers on the active registers are counted in each build.
     - ``make hold-stages`` (kind ``feeder_active``), run 11
   * - L3
     - A joining of the clones that checked only the enable would pass a clone moved onto another gate's clock or given another test enable.
     - medium
     - The joining checks clock, enable and test enable of every clone, and its failing-input target plants each of the three faults.
     - ``make equivalence-fails``
   * - L4
     - No run times the test enable of the 512 clones: the functional mode holds ``scan_en`` and the shift mode turns the gates' test-enable checks off.
     - low
     - None in the design. ``make scan-enable-timing`` reads the shift SDC with ``scan_en`` free and times setup and hold at every load of the enable, each clock gate's test enable included.
     - ``make scan-enable-timing``, run 11: the top's 594 test enables at +900.2 ps setup at SS and +172.6 ps hold at FF
   * - E1
     - The first plan put the revision in ID bits 7:4. Firmware of release 1.1 takes ``LANES`` from ID bits 7:0, reads 21 on release 1.2, and derives a store layout with K = 0.
     - high
     - ID keeps its value. The revision is STATUS bits 31:28, which read 0 in release 1.1 (interface sections 4.1 and 4.3).
     - bench run ``revision`` of the patched bench (ID and STATUS at both lanes), ``make eco-bench-fails`` on the release 1.1 RTL
   * - E2
     - Firmware of release 1.1 that writes all ones to IRQ_ENABLE and then takes a descriptor with OP 7 gets ILLEGAL_OP with its enable on release 1.2. A handler that clears STATUS bits 4:1 alone leaves ``axil_irq`` high.
     - medium
     - None in the design, since the enable must be writable. Interface section 4.3 and the integration notes state the rule for such firmware.
     - bench run ``illegal_irq`` of the patched bench, with IRQ_ENABLE written all ones
   * - E3
     - The plan said that up to three ``aclk`` chains grow by one. ``flag_framing`` and ``irq_enable[4]`` are both on chain 30, so it grows by two, and the scan shift check, which takes its lengths from the stitch log, would be given the old lengths.
     - medium
     - The ECO stage traces every chain of the top in its final database and writes the lengths in the stitch log's form. The scan shift check reads them for the ECO's layout.
     - ``make eco-scan-sim`` and ``eco-scan-sim-fails``
   * - E4
     - The plan named no test of the flag against the requirements' cases: each reset alone in mid-traffic, an access in the first cycle after each reset ends, events back to back at both ``aclk`` phases, and a clear in the cycle the flag is set.
     - medium
     - The patched bench gains one run for each (specification section 13.4), each seen to fail on the release 1.1 RTL.
     - ``make eco-bench``, ``eco-lanes2`` and ``eco-bench-fails``
   * - E5
     - A join of the read data decoded from ``axil_araddr`` alone would change ``axil_rdata`` while ``rvalid`` is high and the master holds an address for the next read, and would load bit 28 during a reset.
     - low
     - The join is enabled by the read's load condition (``arvalid``, no read pending, out of reset), as the D input's existing hold term requires.
     - the sign-off's ``equiv`` and ``rtl`` checks of ``fme_engine_eco1``, and ``make eco-equivalence``
   * - E6
     - The plan said that the clock trees stay, but four leaves gain a register, which the frozen ``clock_tree`` kind fails, and the removal of fill under the new cells fails the ``placement`` kind unless it is listed.
     - low
     - The configuration keeps ports, pins, pin order, outline and placement. The comparison leaves fill out of its counts, so the fill removed under the new cells needs no entry (specification section 13.3).
     - the sign-off's ``frozen`` check of ``fme_engine_eco1``
   * - E7
     - The bound of 120 rerouted nets left about 18 nets of margin once the repair cells' nets are counted, against a router that rips up untouched neighbours.
     - low
     - The bound is 150, with the count behind it in specification section 13.3.
     - the sign-off's ``frozen`` figures of ``fme_engine_eco1``
   * - S1
     - At 625 ps the first landing could not pass CI. The flat timing check did not read ``signoff/pending``, so a listed miss still failed it, ``flat-timing-fails`` edited ``-period 666.65``, which no longer exists, and ``check-routed-fails`` planted its figure with a pattern that matched no negative slack and looked for FAIL where a listed miss prints OPEN.
     - high
     - Every own check reads the pending list, and each failing twin plants its fault from whatever value it finds.
     - ``make ci`` on the first landing at 625 ps, with each twin seen to fail its bad input
   * - S2
     - The period stood in five places beside the SDC (the design descriptions, the bench runner, the power windows). With the SDC at 625 ps and a description at 0.6667 ns, the sign-off's power check fails its 1% match and IR drop is judged at the wrong power, and a change to the power windows alone parts the RTL and gate-level windows by 38 ns.
     - high
     - The period is named once a level in ``constraints/LEVEL.period.tcl``. The SDC sources it, the bench runner and power windows read it, and ``make periods-check`` holds the design descriptions to it.
     - ``make periods-check`` and ``periods-check-fails``, the sign-off's ``power`` and ``ir`` checks at both levels, ``make power-windows``
   * - S3
     - The worst flat path, ``u_tile5/scan_out[1]`` to the top's ``scan_out[11]`` (+26.9 ps at 666.67 ps), is held in ``func`` to the output stream's 300 ps. At 625 ps it is about 15 ps short, with the pins frozen and no lever of the plan on the path.
     - high
     - In ``func`` the port carries no function, so the top's functional constraints take ``scan_out`` 0 to 15 out of setup timing, as ``scan_in`` 0 to 15 already were. Hold stays checked and ``shift`` times the paths in full. The chip samples ``scan_out`` only in shift (integration notes).
     - ``make flat-timing`` at every tile port, ``make scan-enable-timing``, the shift mode of both sign-offs, ``make scan-sim``
   * - S4
     - The locked testbench counts ``STEPS + 3`` edges from a tile clock's first edge to its first local write and 43 edges of hold. One more multiplier or reduction stage, which would keep the accumulate single-cycle and 125 cycles a batch, fails ``make gate-checks`` in every run.
     - high
     - The tile's depth is fixed. Logic is rebalanced across the existing registers, and no stage is added in the tile or wherever the bench checks a latency.
     - ``make bench``, ``lanes2`` and ``gate-checks`` at five and two lanes
   * - S5
     - ``aclk`` paths lose 83 ps at the new rate, not 42, since the AXI4-Lite budget inside the block falls from 713 to 630 ps.
     - low
     - The specification's table gives both figures, and ``aclk`` paths are a class of their own in the trial.
     - run 13, slack by path class
   * - S6
     - The tile's die-area goal does not fix its shape, since 62.0 x 55.0 um is 3,410 um2 and passes. At about 67% placed utilization the frozen outline leaves about 5% of cell growth.
     - low
     - The drop-in check holds the tile's width and height with the top's pins and outline, and the run record says where upsizing took the utilization.
     - ``make dropin-check`` and ``dropin-check-fails``, run 13
   * - V1
     - Between the trial and the drop-in layouts, the top's share of the cycle moved by +69.2 ps on ``bc_*``, +59.2 ps on ``op_*`` and -87.3 ps on ``wb_*``, against the 20 ps that the tile budgets allow for drift. The top is repaired against the tile's timing view and never sees those budgets, and ``make port-budget`` reports without judging, also where the top delivers less at FF than the tile's minimum input delays (``bc_*`` 2.7 ps against 10 ps, ``op_*`` 7.4 ps against 12 ps).
     - medium
     - None to the budgets. Flat timing with all eight tiles judges every tile port at SS and FF after each top layout, and the run record gives the port budget of the build. That ``port-budget`` does not fail is listed as open in the README.
     - ``make flat-timing`` and ``make port-budget``, run 14
   * - V2
     - Hold margin on the tile inputs is taken three times (8 ps off the minimum input delay, the 8 ps uncertainty and the repair's own margin), so 245 of the tile's 274 hold buffers sit on its inputs, about 1,960 in the block, where specification 10.2 meant the minimum delays to spare every lane its pad.
     - medium
     - None in this release, since the block stays within its aim of 6,000 hold buffers. Specification section 10.2 says that the tile pads most of its inputs.
     - ``make hold-stages``, ``make flat-timing`` (hold at FF at every tile port)
   * - V3
     - The tile clock gate's enable (``running`` or ``!core_rst_n``) is launched at about 431 ps at SS and captured at the gate's clock pin at about 142 ps, a skew of 295 ps. A miss would swallow edge 4 in one tile and part its latency from the other seven, which the zero-delay gate bench cannot see.
     - medium
     - None while the class has slack. The tile gates' enables are a class of their own in the path-class report, at every stage.
     - ``make path-classes PATH_STAGE=final`` (clock gate enables), the sign-off's ``slack`` check of the top
   * - V4
     - The tile clock pins move by up to +16.9 ps between the tree and the final layout (``u_tile7``), and the spine offset reaches -16.4 ps at SS, near the 20 ps limit between spine and tile port registers.
     - low
     - None. The offset is measured on the final layout.
     - ``make layout-figures`` (spine against port registers), ``make flat-timing``
   * - V5
     - The top missed setup at SS by 6.3 ps on ``pair_sum`` to ``result_sum`` in the generator: the pair registers' branch below its gate has one more level than the result registers' branch (about 44 ps of skew net of the common path), and the stage's full-adder chains (FAx1, one weak drive) leave repair nothing to size.
     - high
     - The top's synthesis maps adders to XOR and MAJ gates (9bfd229). The generator then has +14.5 ps after the tree and the top +3.0 ps at final.
     - ``make path-classes PATH_STAGE=final``, the sign-off's ``slack`` check of the top, run 14
   * - V6
     - The accumulate loop (``seed_select_t3`` to ``accumulator[43]`` through the 64-bit carry) keeps +67.3 ps, and the tile SDC holds no multicycle path.
     - low
     - None. The tile is limited by its multiplier and reduction stages.
     - ``make path-classes`` (accumulator class of the tile)
   * - V7
     - The SRAM's 50 ps setup and hold checks come from its one typical view, and the 10% derate on its delays does not reach the checks. Hold at the SRAM inputs is met with the SRAMs clocked about 46 ps early and 133 hold buffers on 131 of 1,656 input bits.
     - medium
     - None in this release. The SRAM figures are estimates, and the missing derate of the checks is listed as open in the README.
     - ``make hold-stages``, the sign-off's ``slack`` check (derated delays only)
   * - V8
     - At 1.6 GHz the idle share moves slightly, because SLVT cells leak about ten times as much as LVT ones and their share rose in the trial; static IR drop rises with the dynamic power.
     - low
     - None. The figures are measured.
     - ``make power-windows``, the sign-off's ``power`` and ``ir`` checks of both levels
   * - F1
     - P2M of charges on the z axis gave two cells with different quadrupoles identical results, with only components 0 and 3 nonzero; L2P of the local 65536 (x^2 - z^2) / 2 at z = 0.5 gave 0 for the potential (-8192) and the z gradient (-32768); L2L and M2M along z lost the same terms. The generator formed single monomials and kept only powers 0 and 1 of z, so every z^2 term of a traceless expansion was lost.
     - high
     - The generator forms the traceless sums ``g(t, delta)`` of the interface (sections 2 and 2.4): z's powers 2 to 4 in the table, two x y products and one carry-save tree of both z products a lane, at the same latency (specification section 3.4).
     - bench ``traceless`` (the four cases and the chain P2M, M2L and L2P against direct summation), ``make model-test`` (the same cases and chain in the model)
   * - F2
     - With ``out_ready`` high, one L2L's 20 beats left at n, n + 1, n + 4, n + 5 and so on, over 38 cycles, and an L2P's over 48. A read started only with at most one beat counted, and two places could not cover the four-cycle loop from read to departure.
     - medium
     - The stream keeps four places, a buffer of three beats and the output register, and starts a read on a free place (specification section 4.4).
     - bench ``completion`` (20 ``lout`` beats on consecutive cycles, ``presult`` beats one every two cycles)
   * - F3
     - After a PUSH of OP 10, the STATUS read whose address was taken 2 ``clk`` cycles after the B handshake returned BUSY 0 with DONE 0 and ILLEGAL_OP 0, and the next returned the completion. The core's busy level fell before the ``aclk`` side took in the count.
     - medium
     - BUSY is held at 1 while a completion is counted and not yet taken in (specification section 5.1, interface section 4.1).
     - bench ``completion`` (64 cases over five descriptor kinds, both ``aclk`` phases and several read delays)
   * - F4
     - The top's Liberty views, written from the functional constraints, gave ``scan_in[0]`` to ``scan_in[15]`` a hold arc and no setup arc, so a chip timed on them could not time setup into those inputs in any mode.
     - medium
     - The views are written without the functional mode's false paths on the scan links (integration notes, section 1).
     - ``make handoff-view-check``, which fails on an input without both arcs (``handoff-view-check-fails``)
   * - F5
     - The constraints generated ``aclk`` from the ``clk`` port with no skew, so the sign-off assumed that the two pins switch together, while the chip drives them from two trees. With 20 ps of skew, release 2.0's crossings from ``clk`` to ``aclk`` read -9.9 ps of setup at SS and -8.1 ps of hold.
     - medium
     - The integration notes bound the skew at the pins to 20 ps either way, and the functional constraints add it to the uncertainty of every path between the clocks, for setup and hold, in the flow's repair and the sign-off alike.
     - the sign-off's ``slack`` check of the top, ``make path-classes`` (aclk-clk crossings)
   * - F6
     - With the faster stream, a core reset just after a descriptor's last beat left COMPLETED one short: the beat's completion reached the count on the edge that cleared it.
     - low
     - The completion count and the undefined-opcode toggle are cleared three ``clk`` cycles after the rest of the core, and their ``aclk`` receiver stops one edge later (specification section 5.1).
     - bench ``core_reset`` (its sweep of reset times after each operator)
   * - G1
     - The sentence that BUSY reads 1 while the completion count differs from its ``aclk`` copy failed at a core reset, where the count clears while the copy holds, and BUSY rightly reads 0.
     - low
     - The sentence holds outside a core reset (specification section 5.1).
     - bench ``completion``, ``core_reset``
   * - G2
     - A completion during a reset of ``aclk`` alone is never counted, yet BUSY later reads 0, which the rule "every completion" forbade.
     - low
     - The rule names every completion that section 8 counts (interface section 4.1).
     - bench ``axil_reset``
   * - G3
     - A translation issued, or an ``in_last`` mismatch found, in the last cycle before a reset of ``clk`` was counted at one ``aclk`` phase and lost at the other, and the interface gave neither outcome.
     - low
     - The interface says that BATCHES and FRAMING may or may not take it (section 8).
     - bench ``core_reset`` (both phases)
   * - G4
     - The particle operators were said to run at one eighth of the contraction rate, but the generator fills 25 slots, four cycles each, before each tile's translation, so a P2M takes at least 1,800 cycles.
     - low
     - The specification gives the cycle count (section 1.1).
     - none needed: no limit applies to the particle operators
   * - G5
     - The clock-gate table was said to count the RTL's gates, and lacked the generator's 34 and other stages' gates.
     - low
     - The table lists the main gates, and the text names the units that gate their own stages (specification section 5.4).
     - ``make power-windows`` (idle share on the layouts)
   * - G6
     - The M2L cases of the model hold Taylor coefficients scaled per class, not the store coefficients that the interface gives for physical use.
     - low
     - None. They serve as store contents for the bit-exact checks; the chain test builds the physical coefficients (specification section 12).
     - bench ``traceless`` (chain), ``make model-test``

3 Figures found in agreement
============================

The reviewers recomputed and accepted 125 cycles a translation at 5 lanes,
56 classes and 189 offsets per child, 216 of 256 brick words for a
6 x 6 x 6 brick, 105-bit operator words at 5 lanes, 42-bit products and
sums of about 55 bits within 64, and 285 tile ports on an 80 um edge.
