.. ==========================================================================
.. 05-bench-mutants.rst : bench, coverage and mutants of both levels
.. ==========================================================================

============================================
Run 05: bench, coverage and mutants
============================================

``signoff run --only lock,design,bench,mutants,coverage`` ran on both
levels on commit ce6f195 with 4 to 6 cores. The tile is tested where it
stands, as all eight copies ``dut.u_tile0`` to ``dut.u_tile7``.

Bench
=====

The bench has eleven runs. Verilator builds it in 14 s, and the runs take
5.1 s together. The figures and times are listed below.

=========================  =========  ========================================
Run                        Time (s)   Checks
=========================  =========  ========================================
workload                   0.71       ``FIGURE m2l_cycles_per_batch 125.0``
m2l                        0.76       189 offsets, eight octants, model
operators                  0.35       M2M, L2L, P2M, L2P against the model
rounding                   0.34       ties, saturation, sticky flag
backpressure               0.72       long ``out_ready`` low, L2L L2L M2L
levels                     0.25       consecutive sets at other levels
phases, aclk_phase=0       0.15       crossings, FRAMING
phases, aclk_phase=1       0.13       the same at the other aclk phase
core_reset                 1.28       clk resets swept over a translation
axil_reset                 0.34       aclk resets, odd and even requests
registers                  0.10       register map, simultaneous access
=========================  =========  ========================================

The figure of 125.0 is the mean interval of each target set (125.01 and
124.98), measured over about 8,000 back-to-back reads of BATCHES. The run
also fails unless the reads fit a schedule with no stall, and a stall of
one cycle injected into the samples was seen to fail it.

The coefficient depth of R8 cannot be seen at the top ports. It is
checked by the assertions of ``fme_coefficient_path`` for each of the
eight tiles, which are active in every run. A write to STATUS in the
cycle that a flag is set is not tested, since the ports cannot time the
write to that cycle.

Coverage and mutants
====================

Both levels reach the 90% bar of lines and branches. The mutants check
passes at both levels, and seven mutants survive. Each was applied by hand
and every run passed with it, and the trace of the tile ports was compared
with the clean design.

======  ===============================================  =====================================
Level   Survivor                                         Why no port shows it
======  ===============================================  =====================================
engine  ``u_sequencer.spare_vector[19]`` inverted        the spare entry is always read one
                                                         edge after it is loaded
engine  ``complete_index`` bit 0 stuck at 0              only the index over 5 is used, and
                                                         9 and 8, 19 and 18 give the same
engine  ``u_tile_hold.running`` stuck at 1               keeps an idle tile's clock on, which
                                                         costs power only
engine  tile 7 ``end_t2`` reset lost                     the flag copies a reset stage and
                                                         clears one cycle into the reset
tile    ``end_t3`` reset lost                            the same
tile    ``read_index`` reset value bit 0 inverted        shows only with ``wb_valid`` low
tile    ``last_t0`` stuck at 1                           extra writes of a register that the
                                                         drain has already read
======  ===============================================  =====================================

The core_reset run gained a sweep of clk resets over every cycle of an
L2L translation, its drain and its output, and over all eight sets of an
L2P. It catches a drain flag or a tile pipeline flag held through a reset,
which no earlier run did, and it was seen to fail on both.
