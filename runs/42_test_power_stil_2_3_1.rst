..
   ========================================================================
   42_test_power_stil_2_3_1.rst: test power and STIL view of 2.3.1
   ========================================================================

##############################################################
Run 42: test power and STIL view of release 2.3.1
##############################################################

The power of the test and its static drop were taken from the toggle counts
of the grade (run record 40) with ``make test-power`` and ``make
test-power-capture``, and the STIL view was written and read back with
``make stil`` and ``make stil-readback``, on the main build of the 2.3
layout with the patterns of commit ``4e5da1a``.

Test power
==========

The grid analysis was first checked on the workload's own activity from
sign-off: 69.45 mW against sign-off's 69.47 mW, and a drop of 13.05 mV
(1.86%) on VDD and 9.44 mV (1.35%) on VSS, both equal to sign-off's, with
the same worst node at the first sequence-table macro.

The toggle counts of every pattern chose the worst pattern of each kind and
domain. Each was run alone without delays and with the slow-corner timing
view, and its power is the energy of one cycle over the period. The table
gives the cases of the slow-corner view, the shift and the worst case
without delays.

========================================  ========  ==========  ================  ================
Case                                      Period    Power (mW)  VDD drop          VSS drop
========================================  ========  ==========  ================  ================
Shift, mean of a load, without delays     10 ns     11.64       1.71 mV (0.24%)   1.36 mV (0.19%)
Stuck-at ``core_clk`` p3507               0.833 ns  102.34      15.50 mV (2.21%)  11.86 mV (1.69%)
Stuck-at ``core_clk`` p3507               1.0 ns    89.55       13.07 mV (1.87%)  10.09 mV (1.44%)
Transition p3911, second pulse            0.833 ns  91.29       14.25 mV (2.04%)  11.09 mV (1.58%)
Transition p3911, second pulse            1.0 ns    80.38       12.04 mV (1.72%)  9.44 mV (1.35%)
Macro p2004, first pulse                  0.833 ns  97.55       15.09 mV (2.16%)  11.41 mV (1.63%)
Macro p2004, first pulse                  1.0 ns    81.43       12.64 mV (1.81%)  9.55 mV (1.36%)
Stuck-at ``apb_pclk`` p176                0.833 ns  2.32        1.55 mV (0.22%)   0.78 mV (0.11%)
Stuck-at ``tap_tck`` p6638                0.833 ns  2.64        0.89 mV (0.13%)   0.70 mV (0.10%)
Stuck-at ``core_clk`` p3507, no delays    0.833 ns  113.60      16.18 mV (2.31%)  12.29 mV (1.76%)
========================================  ========  ==========  ================  ================

Every case holds the 3% limit, so no remedy was needed. The delays lower the
power by filtering glitches (113.6 mW without, 102.3 mW with). The macros'
clock-pin energy (47 mW at 1.2 GHz, from their Liberty) sets most of the
drop, and that part is an estimate as in sign-off. ``make test-power-bad``
passes only when both bad cases fail: the workload at twice its power fails
the limit (3.73% on VDD against 3.00%), and an activity file without
``core_clk`` stops the power flow.

Two findings stand in the review table. The repeat fill lowers shift
activity only: the deterministic patterns toggle as much in capture as the
random loads (mean of the worst pulse 11,389 nets against 10,788 for
transition patterns), so replacing random loads by filled patterns would
not lower capture power (row T2). The STIL's load begins with ``scan_en``
rising right after the last capture edge, so the scan-enable tree switches
in the last capture cycle's window and is counted there (row T3).

STIL view
=========

``make stil`` wrote ``build/views/dholak_kvc.stil`` (136.8 MB) in 90 s, the
expansion included: 5,401 patterns with both timing sets. ``make
stil-readback`` read it back with the project's STIL reader and applied
every pattern to the netlist with full shifting at both timing sets, two
runs side by side, in 655 s:

.. code-block:: text

   pattern_tb: PASS, 5488643 vectors, 84024379 bits compared, no mismatch

The test takes 54.788 ms at ``grade_1200`` and 54.790 ms at ``grade_1000``
at the 10 ns shift clock. ``make stil-readback-bad`` fails at exactly the
flipped bit (``FAIL  1 of 95706``). ``make pattern-sim`` ran every
committed pattern on the netlist in two halves in 378 s, and ``make
pattern-sim-bad`` is refused on a chain file with two flops swapped and
fails on a netlist with them swapped (``FAIL  16 of 330414 compared bits
differ``).

Unchecked
=========

- The STIL was parsed only by the project's own reader.
- The two read-backs differ only in the capture pulses' timing, so in zero
  delay they give the same verdict. The timed runs tell the grades apart
  (run record 41).
