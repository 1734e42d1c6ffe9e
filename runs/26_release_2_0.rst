..
   ========================================================================
   26_release_2_0.rst: release note of Dholak-KVC 2.0
   ========================================================================

###############################
Release 2.0 of Dholak-KVC
###############################

Release 2.0 is commit 9742145, tagged ``v2.0``. It adds the 1.2 GHz speed
grade for stacks at the HBM3E 9.6 Gb/s pin rate to the function of release
1.1. One layout serves both grades: it is signed off as ``dholak_kvc_1200``
with ``core_clk`` at 0.833 ns and as ``dholak_kvc`` at the 1.0 GHz base
grade. The function, registers, IDCODE h2D4C7001 and APB ``ID`` are those of
1.1, and the outline and every signal pin stand where they stood in 1.1, so
the block drops into the same slot. The integration datasheet gives both
grades.

Changes from release 1.1
========================

- The RTL and testbench of 1.1 are the main line. The 1.1 patch files, the
  ECO configuration and its frozen table left the tree, and the ECO scripts
  stay as the block's ECO stage for the next change, sharing their net and
  pin routines with the flow's own ECO stage.
- Constraints come in two grades over shared mode files, and every crossing
  and reset bound is one core period. The layout is built at 0.833 ns.
- No RTL change was needed: the 1.1 RTL placed within 2% of the period
  (run record 23) and closed after the clock tree stage's repair (run
  record 24). No register stage was added, and the cycle behaviour at every
  port is that of 1.1.
- The layout is new, from the same floorplan, with the pins of 1.1 taken
  from a table (``flow/pin_positions.txt``). Its hold slack is +11.8 ps, where
  1.1 kept +2.2 ps.
- The BIST netlist bench runs at 0.833 ns, and the targets that sign-off does
  not measure are checked at each grade, with each SRAM's power floor scaled
  with the clock (3.0 mW at 1.2 GHz, 2.5 mW at 1.0 GHz).
- Residency-table accesses over APB are now stated to have no wait bound
  while PAGE_MAPs of one bank arrive faster than the bank serves them
  (interface, APB; review row A1). A bound is the next functional change.

Sign-off
========

``make signoff`` on a clean checkout of commit 9742145 built the 2.0 layout
once in 73 minutes on 8 threads (4,350 s, with other runs beside it). It
gave SIGNOFF PASS for ``dholak_kvc_1200`` and ``dholak_kvc``, 28 checks each,
with the figures within the record in ``runs/signoff.csv``, and the
project's scripts passed at both grades (20 of 20 items each). The lock
check was not applicable there, because the checkout stood in a folder
without the locked copy beside it. The same build, moved beside the locked
copy, then took the release bars: ``signoff run ... --release`` gave SIGNOFF
PASS for both configurations with 29 checks each, the lock included, and
nothing pending.

.. code-block:: text

   SIGNOFF PASS dholak_kvc_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dholak_kvc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff-scripts: all passed on build/finish/dholak_kvc.v
   SIGNOFF PASS dholak_kvc_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dholak_kvc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``.ci/run``) on a clean clone of commit 609e354 with an empty home
folder passed all 9 steps in 41 minutes on 2 threads, beside the release
runs.

The table gives the figures of release 2.0 at each grade beside those of
release 1.1.

=====================  ============  ============  ============
Figure                 1.1 (1 GHz)   2.0, 1.2 GHz  2.0, 1.0 GHz
=====================  ============  ============  ============
setup slack, SS        +26.3 ps      +7.6 ps       +174.6 ps
hold slack, FF         +2.2 ps       +11.8 ps      +11.8 ps
power, ``reorder``     58.21 mW      69.30 mW      58.21 mW
IR drop, VDD           1.50%         1.74%         1.46%
synthesized cells      58,597        58,887        58,887
placed cells           69,268        72,099        72,099
SLVT share             2.0%          3.7%          3.7%
longest stitch         74.8 um       47.3 um       47.3 um
=====================  ============  ============  ============

Rebuilding
==========

From a clean checkout of the tag, ``make signoff`` builds the 2.0 layout
once, signs it off at both grades and runs the project's scripts on its
netlist. ``signoff run signoff/dholak_kvc_1200.toml --release`` and
``signoff run signoff/dholak_kvc.toml --release`` apply the release bars to
the same build. ``make views`` and ``make gate-results`` then build the
hand-off views of both grades and the gate-level results (run record 25).
Releases 1.0 and 1.1 stay buildable from ``v1.0`` (a9bdd98) and ``v1.1``
(3cfc2d8), each with its own ``make signoff``.

Known limits
============

- The setup margin at 1.2 GHz is +7.6 ps, on a completion input whose hold
  buffers share the 550 ps budget.
- Residency-table accesses over APB have no wait bound (row A1).
- SRAM-based figures (slack through the macros, power, IR drop) are
  estimates, since the macros have typical-only, abstract views.
- The cache model checks the sequence table's control lane at a scaled-down
  size, and ``make model`` is outside CI.
- The netlist was not timed flat under a parent instance, and the gate-level
  benches ran without delays.
