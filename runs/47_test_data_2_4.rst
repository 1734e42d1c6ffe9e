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

``make fault-grade`` grades the set on a fresh sample of 8,000 stuck-at
and 4,000 transition faults drawn with ``grade_seed`` (5 min 24 s on 4
threads with the proofs). Of the credit runs in the simulator only BIST
was run again (``make fault-bist-credit``, 146 candidates, 2 runs): it
detected 18. The flush credit was started (``make fault-credit``, 829
candidate faults in 135 rounds) and stopped after about seven rounds:
beside the clean release run its four simulations had grown to 3.5 to 7.5
GB each with 3 GB of memory left, and at that pace the rounds would have
taken about two hours. A second start after the clean release run, with
three simulations, had passed about round 37 of 135 and detected 43 of the
candidates after 32 minutes, when the simulations had grown to 6.7 to
10.8 GB and kept growing with every round, so it was stopped as well. A
partial result is not credited. The whole-pattern credit needs the flush
results and was not run either.

=================================  ==========================  ==========================
Figure                             Stuck-at (8,000 sampled)    Transition (4,000 sampled)
=================================  ==========================  ==========================
Detected by scan patterns          6,945                       2,971
Detected by BIST                   18                          none credited
Proved untestable                  115                         74
Blocked by the procedure           867 (822 on scan enables)   746 (486 on the scan path)
Undetected, testable or undecided  55                          209
Fault coverage                     87.04% (86.28 to 87.77)     74.28% (72.89 to 75.62)
Test coverage                      88.31% (87.58 to 89.01)     75.68% (74.30 to 77.01)
=================================  ==========================  ==========================

On 2.3 the flush and the whole patterns credited 796 faults of the same
class, and the stuck-at target was met at 98.43%. Both targets are now
pending in ``signoff/pending``.

The first good flush of the credit bench differed from the expected unload
in 505 bits of chain 5, while the STIL vectors passed. The bench dropped its
clock before raising it, so ``u_tap_reset.stage[1]``, a falling-edge flop
that now starts chain 5, took the next period's ``scan_in`` bit. The bench
now uses the STIL's shift vector (commit ``d739028``), its good flush
unloads every expected bit, and ``make fault-flush-bad`` still fails on one
flipped bit as it must.

Timed runs
==========

``make sdf`` and ``make timed`` on the 2.4 layout (27 min 10 s): all eleven
runs pass with no timing-check violation on a first stage or elsewhere,
each equal to its zero-delay run. The three fast-corner runs clamp 2,863
negative delays of the SDF.

=====================  =======  =======  ======
Run                    Verdict  Timed s  Zero s
=====================  =======  =======  ======
shift-slow             PASS     55       2
shift-fast             PASS     65       1
bist-clean-833         PASS     12       11
bist-clean-1000        PASS     10       11
bist-stuck-833         PASS     13       10
bist-stuck-1000        PASS     10       12
xcheck-833             PASS     8        3
capture-833            PASS     394      5
capture-1000           PASS     402      4
bist-clean-833-fast    PASS     12       11
capture-833-fast       PASS     428      4
=====================  =======  =======  ======

Not run on 2.4: the test power (run record 42 keeps the 2.3 figures) and
the comparison of detections between the evaluator and the simulator.
