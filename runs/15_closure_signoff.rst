..
   ========================================================================
   15_closure_signoff.rst: sign-off of the closed block at the new limits
   ========================================================================

###############################################
Run 15: sign-off of the closed block
###############################################

The layout of commit 0d2dc21 carries the changed sequence table (runs 11
and 14), the pad feed points of run 13 and ``scan_en`` free in ``shift``. A
whole sign-off run with ``--record`` on 8 threads gave SIGNOFF PASS in 31
minutes, and the project's own scripts passed on the same routed netlist.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 280 s
   PASS  slack        96 of 96 items passed, 604 s
   PASS  ir           2 of 2 items passed, 1110 s
   PASS  mutants      2 of 2 items passed, 1790 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dholak_kvc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table compares the main figures with those of run 10 (commit 2c2e9f6).

=====================================  ================  ================
Figure                                 Run 10            Run 15
=====================================  ================  ================
Synthesized cells                      54,995            58,028
Placed cells                           65,989            68,871
Starting utilization                   51.8%             54.1%
Setup slack, SS (func, capture)        +86.4 ps          +66.4 ps
Hold slack, FF (shift, capture)        +10.0 ps          +11.8 ps
Timed endpoints                        127,587           148,414
Power, sign-off activity               57.11 mW          58.14 mW
IR drop, worst rail                    2.31% (VSS)       1.50% (VDD)
Reorder rate, descriptors a cycle      not measured      1.0
Mutants, all and control               30/30, 19/20      30/30, 17/20
=====================================  ================  ================

The mutant figure of this run predates the ordering run's
``one_macro_countdowns`` case. With it the mutation check catches 18 of 20
control mutants, and the two left are equivalent mutants with their own
proofs (testbench plan, section Surviving mutants).

Worst paths
===========

The table gives the worst setup path of each mode at SS and the worst hold
path at FF.

========  =====  ========  ========================================  ==================================
Mode      Check  Slack     Path                                      Limited by
========  =====  ========  ========================================  ==================================
func      setup  +66.4 ps  ``u_seqtab.xk_valid`` to ``addr_in[0]``   25 cells of tag compare, lane
                           of sequence macro 2                       choice and address select, and the
                                                                     macro's 50 ps setup
shift     setup  +571 ps   ``scan_en`` to ``u_tap.tdo_en``           half a 10 ns cycle to a falling-edge
                                                                     TAP flop after the 4 ns budget
capture   setup  +66.4 ps  as in func                                as in func
bist      setup  +88.8 ps  ``tail_index[1]`` to ``queue[23]`` of     queue write select of the bank's
                           bank 7                                    operation queue
func      hold   +12.4 ps  ``answers[15]`` to ``answers[91]/SI`` of  a scan stitch between neighbours,
                           bank 4                                    18 ps of skew against 39 ps of
                                                                     clock to output
shift     hold   +11.8 ps  ``apb_presetn`` to ``u_apb_reset.stage``  the reset port's 0 ns budget, one
                                                                     input buffer
capture   hold   +11.8 ps  as in shift                               as in shift
bist      hold   +12.4 ps  as in func                                as in func
========  =====  ========  ========================================  ==================================

The func path is the sequence table's lookup into the macro read, which
review row T12 named. Its slack is 20 ps below the worst of run 10, and
the path keeps 66 ps of the 1 ns period.

Clean checkout
==============

``make signoff`` on a clean clone of commit a9bdd98, whose layout inputs are
those of commit 0d2dc21, rebuilt the block in 38 minutes on 8 threads and
gave SIGNOFF PASS again with the recorded figures. The record check passed
(22 of 22 items), and the mutation check, now with the ordering run's
``one_macro_countdowns`` case, caught 18 of 20 control mutants. The clone
had no copy of the locked limits beside it, so the lock check was not
applicable there. The project's scripts passed on the rebuilt netlist.

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dholak_kvc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff-scripts: all passed on build/finish/dholak_kvc.v

``signoff run signoff/dholak_kvc.toml --release`` on the same clean build,
with the locked limits beside it, gave SIGNOFF PASS with 29 checks passed,
the lock check included, in 33 minutes. ``make views`` and ``make
gate-results`` on that build gave the same read-back, chain file and
gate-level results as runs 12 and 16.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dholak_kvc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not checked here
================

The SRAM figures (slack into and out of the macros, their power and the IR
drop near them) rest on typical-only views and are estimates. Sign-off's
DRC ran its deck on 58 of the 289 windows, as it always does, and left out
the 92,346 markers of the 13 rules that stock blocks break too.
