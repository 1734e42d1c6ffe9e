..
   ========================================================================
   17_release_1_0.rst: release note of Dholak-KVC 1.0
   ========================================================================

###############################
Release 1.0 of Dholak-KVC
###############################

Release 1.0 is the commit tagged ``v1.0``. It hands the block to chip
integration with the views that ``make views`` builds (GDS, abstract,
timing models of the four modes at SS, TT and FF, routed netlist with scan,
SPEF, parent constraints and the chain file) and the scan, TAP and BIST
results of run record 16. The integration datasheet describes them.

Changes since the first sign-off (run 10)
==========================================

- The sequence table holds eight cache lines, a write-back holding register
  per macro and a count-down buffer of five counted slots, and the control
  lane keeps its turn after a refusal, so out-of-order completions sustain
  one descriptor a cycle (run record 11, review rows H1 and T1 to T13).
- Walker lane reads past the sixth entry give zero (review row H4).
- ``scan_en`` is free in ``shift`` and timed at sign-off, and the
  specification gives the tester's settle and hold times (row H3).
- Each bump feeds its straps along the whole pad, and power and IR drop are
  judged on the ``reorder`` run (run record 13, row H6).
- The surviving control mutants are caught or proved equivalent (rows H2
  and H8).
- The views are built for every mode and corner and read back as a parent
  would (run record 12).

Sign-off
========

The whole sign-off run of the layout of commit 0d2dc21 gave SIGNOFF PASS
with 28 checks passed and 6 not applicable, and recorded its figures in
``runs/signoff.csv`` (run record 15). The project's own scripts passed on the
same routed netlist. Nothing stands in ``signoff/pending`` or
``tb/pending``.

Rebuilding
==========

From a clean checkout of the tag, ``make signoff`` synthesizes, lays out and
signs off the block and then runs the project's scripts. ``signoff run
signoff/dholak_kvc.toml --release`` applies the release bars to the same
build. ``make views`` and ``make gate-results`` then rebuild the hand-off
views and the gate-level results.

Known limits
============

The README lists them: the starting utilization of 54.2% at the outline
frozen at 51.8%, the estimates that rest on typical-only SRAM views, the two
equivalent mutants that sign-off lists as survivors, the unproved control
wait bound, and what the gate-level benches and the read-back of the views
leave out.
