..
   ========================================================================
   13_ir_feed_points.rst: IR drop with the bump pads modelled in full
   ========================================================================

##############################################
Run 13: IR drop with the bump pads modelled
##############################################

The sequence table of run 11 added about 1.5 mW of standard-cell power. On
the layout of commit 081c626, sign-off's power and IR checks were run on the
activity of both sustained runs, the ``workload`` run with in-order
completions and the ``reorder`` run with out-of-order completions. The IR
check failed on VSS with either activity.

.. code-block:: text

   PASS  power        5 of 5 items passed, 344 s
   FAIL  ir           1 of 2 items passed, 509 s
           fail drop/VSS: 2.5381 % (at most 2.4), 17.8 mV at u_seqtab.g_seqmem[2].u_sram.u_macro (10.52, 12.576)
   figures: power_mw=58.641

Cause
=====

The drop of VDD was 1.66% and that of VSS 2.54%, although the two nets have
the same straps. The voltages per pin, binned by 10 um, showed the cause.
Next to a VDD bump the drop was about 1.3 mV, while next to a VSS bump it
was never below 8 mV, and the M9 straps of VSS carried their bump current
along 5 um or more of strap.

The M8 straps stand on a 10 um pitch, so every bump row (9.1 um plus a
multiple of 50 um) lies on a VDD strap of M8 and 5 um from the nearest VSS
one. Each bump fed its M9 straps at one 1.6 um square under the pad's
centre, so VDD current went straight down to M8, and VSS current ran 5 um of
M9 first (about 3 squares of 0.4 ohm at 7 mA, or 9 mV). A 16 um pad,
however, touches the M9 strap along 16 um, across both nets' M8 rows.

Fix
===

The bump script now tiles each M9 strap under a pad with feed points along
the whole 16 um (9 or 10 points a strap, 247 in all), which is what the pad
connects. The grid, the pads and the bump pitch are unchanged.

=====================================  ===============  ===============
Commit 081c626 layout, reorder run     One point        Points tile pad
=====================================  ===============  ===============
Power                                  58.64 mW         58.64 mW
Worst drop                             2.54% (VSS)      1.46%
Worst drop, mV                         17.8             10.2
=====================================  ===============  ===============

The ``workload`` run gave 58.52 mW and also passed with the new feed
points. The ``reorder`` run draws the higher power, so sign-off now takes
its activity for power and IR drop. The final figures are in the record of
the passing run. The drop does not include the resistance of the bump and
its redistribution layer, which belong to the package.
