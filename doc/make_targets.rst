.. ==========================================================================
.. make_targets.rst : make targets of the build, checks and hand-off
.. ==========================================================================

=====================
Make targets
=====================

The build folder ``build/`` should be a link to a folder outside the
checkout. Every stage is redone when the content of one of its inputs
changes, and starts from the saved result of the stage before, so one
command rebuilds every result from the committed files. The tools that
run each step are listed in ``tools/README.rst``.

1 Layout and sign-off
=====================

The following targets build the layouts and run the sign-off.

================================  ============================================
Target                            Result
================================  ============================================
``make tile``                     tile to GDS, with its LEF and one Liberty
                                  view a corner
``make engine-final``             top to GDS (builds the tile first)
``make engine-abstract``          top LEF and Liberty views
``make signoff``                  both levels to GDS, the whole sign-off of
                                  each, the own checks and equivalence
                                  (``make -j 3 signoff``; ``SIGNOFF_FLAGS``
                                  takes ``--record`` or ``--release``)
``make signoff-function``         sign-off source checks of both levels
``make early``                    sign-off early checks of both placed
                                  layouts
``make path-classes``             worst setup slack at SS by path class of
                                  both levels after a stage
                                  (``PATH_STAGE``: place, cts, route, final)
``make record-pictures``          the small pictures in ``runs/pictures``
================================  ============================================

2 Verification
==============

The following targets run the model, the testbench and the checks of the
sources.

================================  ============================================
Target                            Result
================================  ============================================
``make ci``                       the test command of ``.ci/run``
``make model-test``               reference model tests
``make bench``                    every bench run in the four-state simulator
``make lanes2``                   model and bench at two lanes
``make bench-fails``              the bench runner fails a failing run
``make gate-checks``              bench with probes in the tile and local
                                  register clock gates, at five and two lanes
                                  (``gate-checks-fails``: four planted faults)
``make periods-check``            each design description's clocks against
                                  ``constraints/LEVEL.period.tcl``
``make equivalence``              final netlists of both levels against the
                                  RTL (``equivalence-fails``)
================================  ============================================

3 Own checks of the layouts
===========================

``make own-checks`` runs the checks of specification section 12 on the
final layouts, and ``make own-checks-fails`` runs the failing twin of each.
A miss listed in ``signoff/pending`` under its key prints OPEN and does not
fail its target.

================================  ============================================
Target                            Result
================================  ============================================
``make routed-checks``            router markers, overflow and the final
                                  report's WNS of both levels
``make flat-timing``              the top with every tile's netlist and SPEF
``make scan-sim``                 shift through every chain of both levels
``make reset-x-sim``              both final netlists from an unknown state
``make layout-figures``           SLVT share, port and spine register clocks
``make power-windows``            idle against full-load power of both levels
``make port-budget``              what the top delivers at each tile port
``make hold-stages``              hold buffers added by each stage
``make floorplan-checks``         placed layouts against the floorplan and
                                  scan targets
``make dropin-check``             the top's pins and outline and the tile's
                                  size against those of release 1.2
``make drc-windows``              windows covered by the sampled drc runs in
                                  ``build/drc/seed-*`` and their union
================================  ============================================

4 Hand-off
==========

The following targets write and check the views for chip integration.

================================  ============================================
Target                            Result
================================  ============================================
``make handoff``                  GDS, LEF, netlist, Liberty and SPEF of each
                                  corner and SDC of each mode with the port
                                  budgets resolved, for each level in
                                  ``build/handoff/``, with a manifest
                                  (``HANDOFF_RELEASE=1`` refuses a tree with
                                  local changes, and ``HANDOFF_NAME`` names
                                  the release in the manifest)
``make handoff-sdc-check``        hand-off SDC in sta against the final
                                  stage's slack at SS
``make handoff-view-check``       every input of each hand-off Liberty view
                                  with a setup and a hold arc, and every
                                  output with a delay arc
``make scan-enable-timing``       setup and hold of the scan enable's switch
                                  at every load, on the hand-off
``make integration-tables``       measured tables of ``doc/integration.rst``
                                  from the hand-off folder
================================  ============================================
