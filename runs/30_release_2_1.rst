..
   ========================================================================
   30_release_2_1.rst: release note of Dholak-KVC 2.1
   ========================================================================

###############################
Release 2.1 of Dholak-KVC
###############################

Release 2.1 is commit a82d487, tagged ``v2.1``. It is a new set of base
layers for the 2.0 design, signed off at the 1.2 GHz grade
(``dholak_kvc_1200``) and at the 1.0 GHz base grade (``dholak_kvc``) on one
layout. Outline, pin positions, port budgets, modes, clocks and every
cycle-level behaviour but one stay those of 2.0, so the block drops into
the same slot. IDCODE is h3D4C7001 and the APB ``ID`` h4B564303.

Changes from release 2.0
========================

- A residency-table access over APB ends within 11 ``apb_pclk`` cycles at
  both grades, whatever PAGE_MAPs, completions and walks reach its bank. An
  APB request that loses a bank register load goes first at the next, and
  each client takes its answers round robin over the banks. The
  specification derives the 64-cycle core half and the cost to the
  sustained rates, which stay at one descriptor, one admission and two
  residency updates a cycle (review rows A1, B1 to B4).
- The 2.0 crossbar is a failing case in ``tests/cases``: on it the unit
  bench and the top-level ``residency_access`` run fail on the bound alone
  (820 and 101 ``apb_pclk`` cycles). The testbench has the
  ``residency_access`` and ``workload_access`` runs and left the lock.
- The IDCODE version and the ``ID`` revision come from kept tie cell pairs,
  a tie-high and a tie-low side by side for each bit.
- 39 spare groups on a 24 um grid, inserted and fixed at the floorplan with
  dont_touch: 156 scan flops on the chains, 1,404 gates, 156 hold buffers
  and 39 tie cells, sized against the access bound as a reference fix
  (specification, spare cells). The floorplan check holds them, and the ECO
  stage document says how a fix in metal alone uses them.
- The hold repair before routing aims the schedule and copy-engine inputs
  at zero, and the ECO stage repairs any end under 5 ps on extracted wires.
  This removed the hold buffers that had set the 1.2 GHz margin of 2.0 (run
  record 27).

Sign-off
========

``make signoff`` on a clean checkout of commit a9ebf0e, whose inputs are
those of the release, standing beside the locked copy, built the 2.1 layout
once in 4,086 s (68 minutes) on 8 threads on an otherwise idle machine. It
gave SIGNOFF PASS for ``dholak_kvc_1200`` and ``dholak_kvc``, 29 checks
each, the lock included and every figure within the record (setup +22.0 ps
and +173.4 ps, hold +8.2 ps, power 69.64 mW and 58.48 mW, the same to the
last digit as the main build), and the project's scripts passed at both
grades (20 of 20 items each).

``signoff run ... --record`` at both grades on the main build, whose
layout inputs are those of commit 6dd2c90 and did not change up to the
release, recorded the figures in ``runs/signoff.csv`` (run record 28).
``signoff run signoff/dholak_kvc_1200.toml --release`` and ``signoff run
signoff/dholak_kvc.toml --release`` on the same build then gave SIGNOFF
PASS with 29 checks each, the lock included, and nothing pending.

.. code-block:: text

   SIGNOFF PASS dholak_kvc_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dholak_kvc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-scripts: all passed on build/finish/dholak_kvc.v
   signoff-scripts-bad: all passed on build/finish/dholak_kvc.v

CI (``.ci/run``) on a clean clone of commit a9ebf0e, whose inputs are those
of the release, with an empty home folder and on an otherwise idle machine
at its pinned 8 threads, passed all 9 steps in 1,060 s (17.7 minutes).

The table gives the time of each step.

=======================================  ========
CI step                                  Seconds
=======================================  ========
tools on the path                        1
lock, design, bench, mutants, coverage   319
synthesis                                11
placement at 0.833 ns                    28
early sign-off, both configurations      466
equivalence and its failing case         169
floorplan check and its failing cases    66
=======================================  ========

The table gives the figures of release 2.1 at each grade beside those of
release 2.0 at 1.2 GHz.

=====================  ============  ============  ============
Figure                 2.0, 1.2 GHz  2.1, 1.2 GHz  2.1, 1.0 GHz
=====================  ============  ============  ============
setup slack, SS        +7.6 ps       +22.0 ps      +173.4 ps
hold slack, FF         +11.8 ps      +8.2 ps       +8.2 ps
power, ``reorder``     69.30 mW      69.64 mW      58.48 mW
IR drop, VDD           1.74%         1.86%         1.56%
synthesized cells      58,887        58,762        58,762
placed cells           72,099        74,309        74,309
SLVT share             3.7%          4.0%          4.0%
starting utilization   54.5%         55.5%         55.5%
lockup latches         7             9             9
longest stitch         47.3 um       64.4 um       64.4 um
=====================  ============  ============  ============

Rebuilding
==========

From a clean checkout of the tag, ``make signoff`` builds the 2.1 layout
once, signs it off at both grades and runs the project's scripts on its
netlist. ``signoff run signoff/dholak_kvc_1200.toml --release`` and
``signoff run signoff/dholak_kvc.toml --release`` apply the release bars.
``make views`` and ``make gate-results`` then build the hand-off views of
both grades and the gate-level results (run record 29). Releases 1.0, 1.1
and 2.0 stay buildable from ``v1.0`` (a9bdd98), ``v1.1`` (3cfc2d8) and
``v2.0`` (9742145), each with its own ``make signoff``.

Known limits
============

- PAGE_MAPs to one bank faster than it serves them still hold back the walks
  that reach that bank (row B4).
- The access bound's worst case reaches its 64 core cycles exactly (row B1).
- A fix through spare cells pays 60 to 105 ps a gate level at the slow
  corner, and closes only at the base grade on a path with less slack. No
  metal-only ECO has been run, and the two ``apb_pclk`` groups stand 23 to
  45 um from the 2.1 APB flops.
- Under the four-state simulator an assertion of the sequence table
  (``a_victim_exists``) fails in the workload runs, on 2.0 as well, though
  the runs pass; its cause is not proven.
- SRAM-based figures (slack through the macros, power, IR drop) are
  estimates, since the macros have typical-only, abstract views.
- The cache model checks the sequence table's control lane at a scaled-down
  size, and ``make model`` is outside CI.
- The netlist was not timed flat under a parent instance, and the gate-level
  benches ran without delays.
