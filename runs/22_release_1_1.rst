..
   ========================================================================
   22_release_1_1.rst: release note of Dholak-KVC 1.1
   ========================================================================

###############################
Release 1.1 of Dholak-KVC
###############################

Release 1.1 is commit 3cfc2d8, tagged ``v1.1``. It is a functional ECO of the
release 1.0 layout with the same outline, pins, supplies and clocks, and it
hands over the views that ``make eco-views`` builds from the ECO layout and
the scan, TAP and BIST results of run record 20. The integration datasheet
gives the revision, the IDCODE and the new control wait bound.

Changes from release 1.0
========================

- The sequence table's control lane serves the oldest waiting walk end,
  walk start or table access, chosen from registered state, so each one is
  answered within 141 core edges of its own offer. A sequence-table access
  over APB is answered within 19 ``apb_pclk`` cycles while the engine runs.
  On 1.0 a table access waited 567 edges in the unit bench and 54 cycles
  over APB (run record 18). Review rows E1 to E12 cover the change.
- The TAP IDCODE is h2D4C7001 (version 2).
- The cache model follows the 1.1 rule, and the 1.0 turn rule is its sixth
  seeded fault.
- The RTL and testbench changes are the patches ``eco/rtl.patch`` and
  ``eco/tb.patch``. The layout is an all-layer ECO on the rebuilt 1.0
  routed database (run record 19): 990 cells added, 593 removed, 129 start
  cells resized and 86 moved.

Sign-off
========

``make signoff`` on a clean checkout of commit fd0263d rebuilt release 1.0
and the ECO in 72 minutes on 8 threads. It gave SIGNOFF PASS for
``dholak_kvc`` (29 checks) and for ``dholak_kvc_eco`` (30 checks), each
with its figures within the record in ``runs/signoff.csv``, and the
project's scripts passed on both routed netlists (20 of 20 items each).
``signoff run signoff/dholak_kvc_eco.toml --release`` on the same build
then gave SIGNOFF PASS with 30 checks passed and nothing pending.

.. code-block:: text

   SIGNOFF PASS dholak_kvc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dholak_kvc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-scripts: all passed on build/feco/finish/dholak_kvc.v

The table gives the figures of release 1.1 beside those of release 1.0.

=====================  ============  ============
Figure                 Release 1.0   Release 1.1
=====================  ============  ============
setup slack, SS        +66.4 ps      +26.3 ps
hold slack             +11.8 ps      +2.2 ps
power, ``reorder``     58.14 mW      58.21 mW
IR drop, VDD           1.50%         1.50%
synthesized cells      58,028        58,597
placed cells           68,871        69,268
longest stitch         74.2 um       74.8 um
=====================  ============  ============

Later commits than fd0263d change only the cache model and documents,
which are no input of the layout or of sign-off.

Rebuilding
==========

From a clean checkout of the tag, ``make signoff`` rebuilds release 1.0,
signs it off, runs the project's scripts on its netlist, applies the ECO,
signs off ``dholak_kvc_eco`` and runs the project's scripts on the ECO
netlist. ``signoff run signoff/dholak_kvc_eco.toml --release`` applies the
release bars to the same build. ``make eco-views`` and ``make
eco-gate-results`` then rebuild the hand-off views and the gate-level
results. Release 1.0 stays buildable from the tag ``v1.0``.

Known limits
============

The README lists them. For release 1.1 they are the goal for rerouted nets,
which was derived again after the first repair because the first plan left
out the router's neighbouring nets, the hold slack of +2.2 ps on the scan
stitch from a new flop, the cache model's scaled-down size, and the
residency-table accesses over APB, which have no stated bound. The limits
of release 1.0 stand as they were.
