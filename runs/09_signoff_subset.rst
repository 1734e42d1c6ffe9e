..
   ========================================================================
   09_signoff_subset.rst: sign-off timing, clocks and routing checks
   ========================================================================

##################################################
Run 09: sign-off timing, clocks and routing checks
##################################################

The reference layout of run 07 went through the sign-off command's slack,
clocks, electrical and routing checks, from a scratch copy of the block's
configuration whose files name the final DEF and GDS. Sign-off extracts the
parasitics afresh and times each mode at each corner in a session of its own.

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 326 s
   PASS  slack        96 of 96 items passed, 328 s
   PASS  routing      6 of 6 items passed, 412 s
   PASS  clocks       44 of 44 items passed, 1021 s
   figures: wire_length_um=4.5253e+05 period_ns=1 setup_slack_ns=0.086021 hold_slack_ns=0.013289

The flow's own reports after routing agree with sign-off to within 11 ps on
setup, where they are the more pessimistic, and within 1 ps on hold. The
paths through the memories rest on their typical-only views, so those slacks
are estimates.

The table sets the flow's figures beside sign-off's.

===============================  ==========  ==========
Figure                           Flow        Sign-off
===============================  ==========  ==========
Setup, func, SS                  75.5 ps     86.0 ps
Setup, shift, SS                 706.4 ps    715.8 ps
Hold, all modes, FF              13.8 ps     13.3 ps
Hold, all modes, SS              44.7 ps     43.7 ps
Clock-pin slew, typical          34.1 ps     31.7 ps
Port register from the mean      10.4 ps     11.6 ps
Router violations                0           0
===============================  ==========  ==========

The other checks (function, logic, placement, grid, antenna, power, IR drop,
DRC, LVS, constraints and project) were not run here.
