..
   ========================================================================
   47_test_data_2_4.rst: scan patterns, STIL and fault grade of 2.4
   ========================================================================

##############################################################
Run 47: scan patterns, STIL and fault grade of release 2.4
##############################################################

The chain order of the 2.4 layout differs from that of 2.3, so the 2.3
pattern set no longer expands (``patterns-expand`` refuses a moved chain).
The patterns were generated again for the 2.4 netlist with the same seeds,
generator and stop rule (``make patterns``, 4 threads, main build, frozen
in commit ``9a715ea``), expanded, simulated on the netlist, written as
STIL and read back, and graded. The procedure is unchanged except the
settle time of ``scan_en``, which the 2.4 shift timing sets to 0.224 ns
(0.221 ns on 2.3).

Model and fault list
====================

The model holds 78,424 cells, 57,131 data gates in 24 levels, 16,197 flops
on the chains, 147 clock gates, 9 lockup latches and 13 macros. The fault
list holds 1,183,960 faults: stuck-at on 314,193 pins (310,002 counted,
4,095 of spare cells, 96 of tie cells) and transition on 277,787 pins of
the ``core_clk`` domain. The 2.4 netlist drives ``scan_out[15]`` through an
assign, which the model's reader did not take before (commit ``ce02dfe``).

Generation
==========

The table gives the steps, with the faults of the whole counted list
(1,175,578) that the scan patterns detect, before any credit.

========================================  ========  ==================
Step                                      Patterns  Detected
========================================  ========  ==================
Pseudo-random loads                       5,888     740,202 (63.0%)
Top-off, round 0 (3,000 targets)          297       + 124,259
Top-off, rounds 1 to 6                    2,008     + 79,564
Compaction (random loads dropped)         5,325     944,025 (80.3%)
========================================  ========  ==================

Round 6 detected fewer than 0.5% of the counted faults, so the rounds
stopped there. The whole run took 4,477 s. A first run on the new machine
wrote a set of random loads alone and exited 0, because python-sat was
missing and the top-off rounds failed to start; the generator now stops
on a failed round or a missing top-off script (commit ``3f8dc9a``, ``make
patterns-topoff-bad``).

Expected responses and STIL
===========================

``make patterns-expand`` gives the expected responses in 52 s. ``make
pattern-sim`` simulates every pattern on the 2.4 netlist in two parts,
each from the flush (5 min 46 s and 5 min 28 s): 83,029,392 bits compared,
no mismatch. ``make views`` wrote the STIL of both timing sets (134.7 MB)
and read it back with full shifting (about 11 minutes a timing set).

=========================  ==============  ==============
Timing set                 ``grade_1200``  ``grade_1000``
=========================  ==============  ==============
Vectors                    5,411,474       5,411,474
Expected bits              83,013,196      83,013,196
Mismatches                 0               0
Test time, 10 ns shift     54.018 ms       54.019 ms
=========================  ==============  ==============

Grade
=====

@@GRADE@@
