..
   ========================================================================
   35_release_2_2.rst: release note of release 2.2
   ========================================================================

##############################################################
Run 35: release 2.2
##############################################################

Release 2.2 is a fix in metal alone on the base layers of release 2.1. It
changes the mask layers M1 to M4 and V1 to V3, and no cell.

Changes from release 2.1
========================

- IDCODE h4D4C7001 and APB ``ID`` h4B564304. Six revision bits move from
  one cell of their tie pair to the other, and the twelve nets whose pins
  change are routed again (run record 33).
- The sequence table's four-state failure of ``a_victim_exists`` is settled.
  The unknown is the stale number of the empty count-down head slot, and a
  proof shows that no power-up value of it leaves a fill without a victim.
  The assertion alone is qualified, and no gate changes (run record 31).
- The walk bound is not in the release. The walk turn that gives it is
  verified in RTL and kept in ``eco/next_base/``, because it needs 599
  gates where the spares within reach of the bank registers hold 468 usable
  ones (run record 32). It waits for the next base-layer change.
- The ECO stage compares the rebuilt 2.1 layout with a committed digest of
  the 2.1 base layers before and after the fix, and checks the clock of any
  spare flop that a fix uses.

Sign-off
========

``make signoff`` on a clean checkout of commit ``d785090``, standing beside
the locked copy, on 8 threads with the grades of each layout side by side,
took 5,590 s (93 minutes) and exited 0. It rebuilt the 2.1 layout, whose
DEF equals the main build's byte for byte and whose base layers equal the
committed digest, and gave SIGNOFF PASS for ``dholak_kvc_1200`` and
``dholak_kvc`` with 29 checks each, the lock and the record included. The
project's scripts passed on the 2.1 netlist (20 of 20 items at each grade).
The ECO stage then compared the rebuild with the digest, drew the fix,
compared its result with the digest again and matched the committed frozen
table, the floorplan check passed (39 of 39 items), and
``dholak_kvc_1200_eco`` and ``dholak_kvc_eco`` gave SIGNOFF PASS with 30
checks each, frozen, goals, lock and record among them: cells added,
removed, resized and moved 0, 0, 0 and 0, nets rerouted 12 against 15. The
project's scripts passed on the fixed netlist (20 of 20 items at each
grade). Every figure equals that of the main build's runs (run record 33)
but the simulation time.

The two 2.1 levels were not recorded again in this release. Their rows in
``runs/signoff.csv`` come from release 2.1 on the same layout, and the
clean run's record check passed against them at every figure.

``signoff run signoff/dholak_kvc_1200_eco.toml --release`` and
``signoff run signoff/dholak_kvc_eco.toml --release`` on the main build, at
the inputs of ``d785090``, gave SIGNOFF PASS with 30 checks each, the lock
and the record included, and nothing pending, in 42 and 41 minutes side by
side.

CI (``.ci/run``) on a clean clone of commit ``9ca2428`` with an empty home
folder, on an otherwise idle machine at its pinned 8 threads, passed all 12
steps in 1,527 s (25.5 minutes), above the 20 minutes aimed at. The 2.1 and
2.2 benches with their mutants side by side took 519 s, the early sign-off
of both grades 546 s, and the new steps (victim proof, four-state runs and
the walk turn's unit bench) 96 s. The first run, on ``1b14402``, failed the
four-state step alone, because a clean checkout had not built the cell
models that it named; ``9ca2428`` fixes that.

Rebuilding the releases
=======================

The table gives the command that rebuilds each release from its commit.

=======  ====================  ============================================  ==================================
Release  Commit               Command                                       Gives
=======  ====================  ============================================  ==================================
2.2      ``9ca2428``        ``make signoff``, ``make metal-views``,       the 2.1 layout rebuilt and the 2.2
         (``v2.2``)           ``make metal-scripts``                        fix on it, four levels, views
2.1      ``a82d487``           ``make signoff``, ``make views``,             the 2.1 layout at both grades
         (``v2.1``)           ``make gate-results``
2.0      ``9742145``           the same                                      the 2.0 layout at both grades
         (``v2.0``)
1.1      ``3cfc2d8``           ``make signoff``, ``make eco-views``,         1.0 rebuilt and the 1.1 ECO on it
         (``v1.1``)           ``make eco-gate-results``
1.0      ``a9bdd98``           ``make signoff``, ``make views``,             release 1.0 at 1.0 GHz
         (``v1.0``)           ``make gate-results``
=======  ====================  ============================================  ==================================

The release notes of the earlier releases are run records 17, 22, 26 and
30.
