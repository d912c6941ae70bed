.. ==========================================================================
.. 08-engine-whole-signoff.rst : whole sign-off of the top
.. ==========================================================================

=====================================
Run 08: whole sign-off of the top
=====================================

The first whole sign-off of the top, ``signoff run signoff/fme_engine.toml
-j 4`` on the build of commit 8751f64 (the layout of run 07), took 66
minutes and failed on three items::

  FAIL  structure    5 of 6 items passed
          fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input":
          axil_araddr[0], axil_araddr[1], axil_awaddr[0], axil_awaddr[1]
  FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.00267 ns (at least 0), in_data[22] to
          u_input_router.g_entry[0].data[22]$_DFF_P_/D; 1 of 46096 endpoints miss
  FAIL  drc          3 of 4 items passed
          fail pending/*: nothing fails under the pending row fme_engine:drc: remove the row

Causes and fixes
================

The interface ignores bits 1:0 of both AXI4-Lite addresses, since every
register is a 32-bit word, so synthesis leaves them unread. They are
listed under ``[[allow]]`` in ``signoff/fme_engine.toml`` with that reason.

The setup miss sits on a stream input whose capture register is clocked
early, so hold repair at FF had put five delay cells on it. The router's
extraction had the path at +3.7 ps and the sign-off's at -2.7 ps. Repair
on the routed wires now keeps 10 ps of setup in hand in place of 3
(``route_setup_margin``, commit 09378f9).

With the SRAMs left as black boxes in the GDS (commit 7caadde), the deck
found no marker in the 231 windows that it drew, where run 06 had 506 M4
markers at the SRAM edges. The pending row for drc was removed.

After
=====

The top was rebuilt from the floorplan with ``make engine-final
engine-abstract`` (10.1 minutes), and the whole sign-off was run again
with ``--record`` on commit 09378f9.

It took 69 minutes and gave::

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 231 of the die's 1152 windows; --seed draws others
  PASS  routing      6 of 6 items passed
  setup_slack_ns=0.004083 hold_slack_ns=0.009951 power_mw=225.24
  SIGNOFF PASS fme_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The static drop is 1.27% against 2.6%, with each tile counted at the
10.96 mW of its own run. The picture of the routed top is
``pictures/fme_engine.final.png``.

The following table compares the two whole runs.

=====================================  ===============  ===============
Figure                                 Commit 8751f64   Commit 09378f9
=====================================  ===============  ===============
setup WNS, SS, sign-off                -2.7 ps          +4.1 ps
hold WNS, FF, sign-off                 +10.3 ps         +10.0 ps
setup WNS, SS, flow report             +3.7 ps          +10.4 ps
hold WNS, FF, flow report              +10.9 ps         +10.4 ps
flat timing setup / hold, SS / FF      +3.8 / +7.4 ps   +10.4 / +7.4 ps
cells after routing                    109,407          109,934
=====================================  ===============  ===============

The spine registers of ``u_tile7`` stand 20.7 ps ahead of its port
registers (``make layout-figures``), 0.7 ps beyond the specification's
budget. That is listed in ``signoff/pending``, since flat timing meets at
every tile port.

Own checks
==========

``make ci`` ran on a clean clone of commit 09378f9 and passed in 31.6
minutes, beside this sign-off. Its own checks of the final layouts gave
the following.

======================  ======================================================
Target                  Result
======================  ======================================================
``routed-checks``       no router marker and no edge short of tracks at either
                        level, setup +10.4 ps at SS and hold +10.4 ps at FF
                        at the top
``flat-timing``         func setup +10.4 ps at SS, hold +24.5 ps at SS and
                        +7.4 ps at FF, every tile port timed
``scan-sim``            all 34 chains shift at their stitched lengths
``reset-x-sim``         control outputs known after reset at both levels
``layout-figures``      SLVT 16.4% tile, 11.5% top; ``u_tile7`` spine
                        registers -20.7 ps (open, listed)
``power-windows``       idle 0.50% of full load in the tile, 6.35% at the top
``equivalence``         both final netlists equal to the RTL, 2.6 s and 19.0 s
======================  ======================================================

Every ``-fails`` target failed its check on the planted fault, as it must.

Not judged
==========

The sign-off's rtl check proves the final netlist against the RTL except
for 248 of 67,561 compare points in the monomial generator, which rest on
20,000 random cycles. ``make equivalence`` proves the same netlist equal
to the RTL in full, with ``scan_en`` at 0 and the pulse guard off. The
SRAMs' timing views are typical only, so paths through them are estimates
at SS and FF. The deck ran on a sample of the die's windows, which a
further run with another ``--seed`` would widen.
