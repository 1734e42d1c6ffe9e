..
   ========================================================================
   40_test_patterns_2_3_1.rst: scan patterns and fault grade of 2.3.1
   ========================================================================

##############################################################
Run 40: scan patterns and fault grade of release 2.3.1
##############################################################

The scan patterns of the 2.3 netlist were generated with ``make patterns``
and frozen (commit ``4e5da1a``), expanded with ``make patterns-expand`` and
graded with ``make fault-grade`` on the main build of the 2.3 layout, 4
threads. The seeds are ``load_seed`` h5D4C7231, ``target_seed`` h5D4C7232
and ``grade_seed`` h5D4C7233.

Model and fault list
====================

The model holds 77,894 cells, 56,498 data gates in 25 levels, 16,197 flops
on the chains (16,184 scan flops and the 13 TAP flops with asynchronous
reset, which scan through a multiplexer cell), 147 clock gates, 9 lockup
latches and 13 macros. The fault list holds 1,181,576 faults: stuck-at on
313,170 pins (308,984 counted, 4,095 of spare cells, 91 of tie cells) and
transition on 277,618 pins of the ``core_clk`` domain.

Generation
==========

The table gives the steps of the frozen set, with the faults of the whole
counted list (1,173,204 stuck-at and transition faults together) that the
scan patterns detect, before any credit of the shift or BIST.

========================================  ========  ==================
Step                                      Patterns  Detected
========================================  ========  ==================
Pseudo-random loads                       6,400     742,308 (63.3%)
Top-off, round 0 (3,000 targets)          298       + 124,208
Top-off, rounds 1 to 6                    2,021     + 76,524
Compaction (random loads dropped)         5,401     943,040 (80.4%)
========================================  ========  ==================

The top-off detected 11,344 of its 21,000 targets, each confirmed by the
evaluator. Of the rest, 7,092 had no test in any model of the procedure,
1,286 were untestable and 1,278 undecided within the conflict budget. The
rounds slowed from about 4 to 12 minutes as macro-pattern proofs joined
them, and the run was stopped in round 7, so the frozen set is the one that
the stop rule of 0.5% a round gives (rounds 0 to 6). A whole ``make
patterns`` takes about 75 minutes.

Grade
=====

The sample holds 8,000 stuck-at and 4,000 transition faults. The grade took
454 s on 4 threads, 435 s of it in the proofs of the sample's 1,364
undetected faults, and 289 s when run again with the credit of the whole
patterns. The table gives the result.

=================================  ==========================  ==========================
Figure                             Stuck-at                    Transition
=================================  ==========================  ==========================
Detected by scan patterns          6,937                       2,946
Detected by the flush              731                         none credited
Detected by whole patterns         65                          none credited
Detected by BIST                   23                          none credited
Proved untestable                  120                         70
Blocked by the procedure           68                          763
Undetected, testable or undecided  56                          221
Fault coverage                     96.95% (96.55 to 97.32)     73.65% (72.26 to 75.01)
Test coverage                      98.43% (98.13 to 98.69)     74.96% (73.58 to 76.31)
Target                             98%, met                    90%, missed
=================================  ==========================  ==========================

The lines of ``build/dft/grade/grade.txt`` read as follows.

.. code-block:: text

   stuck faults: sample 8000
     detected                  7756  (bist 23, flush 731, scan 6937, shift 65)
     test coverage            98.426 %  [ 98.127,  98.689]
     target TC >= 98% on the lower bound: met
   transition faults: sample 4000
     detected                  2946  (scan 2946)
     test coverage            74.962 %  [ 73.576,  76.310]
     target TC >= 90% on the lower bound: MISSED

Credit in the simulator
=======================

The flush ran under the 829 undetected sample faults of the shift path in
143 rounds (one fault a chain a round), four single-thread runs, 5,143 s. It
detected 731. It left 85 flops with their scan enable stuck at 0 and 13
buffer pins, because with every flop starting unknown such a flop takes an
unknown data input. The flush and the first three patterns of each kind and
domain, shifted in full after it (17,261 vectors, 255,049 compared bits),
then credited 65 of those 98 in 4 min 38 s. The other 33 showed only unknown
mismatches (32) or none (one, a memory clock buffer stuck at 1). BIST ran
under 172 candidates (each alone, 576 s on four runs) and detected 23.
Seven more failed BIST only on unknown values and are not credited.

Evaluator and simulator
=======================

``make fault-compare`` ran 201 faults (21 directed, 90 stuck-at and 90
transition drawn with seed h51FA) against 64 pseudo-random patterns of
every kind and domain in both, the load placed in the flops and only the
capture simulated, without fault dropping. No fault-pattern pair differs
(761 detecting pairs). The comparison found one fault of the capture bench,
which observed the flops while a transition fault on a flop output was still
forced; it is fixed. ``make fault-compare-bad`` passes only because the
evaluator with every ``NAND2xp5`` computing AND2 disagrees with the
simulator on 52 faults (216 pairs).

The evaluator's good machine equals the simulator's on 64 patterns
(1,021,430 known bits, none different), and the simulator read back every
expected bit of the frozen set at both timing sets (84,024,379 bits each,
``make stil-readback``). The evaluator agrees with a scalar reference of the
model on the good responses of every kind and on 600 sampled faults.

Failing cases
=============

Each check of the grade fails on its bad input.

===============================  ====================================================
Target                           Bad input and result
===============================  ====================================================
``fault-grade-bad-capture``      capture left out: a known detectable fault is
                                 reported undetected
``fault-grade-bad-tie``          a tie cell's function flipped: a fault on a tied
                                 net is reported detected
``dft-selftest-bad``             a NAND2 turned into an AND2 in the small netlist:
                                 the evaluator and the scalar reference disagree
``patterns-expand-bad``          a chain file with two flops swapped is refused
``atpg-cnf-check-bad``           one cell function's clauses inverted
``atpg-frames-check-bad``        the one-frame model used as the procedure model
``fault-shift-credit-bad``       faults on tie outputs and a fault without its force
                                 are credited
===============================  ====================================================

Unchecked
=========

- The comparison in the simulator was assembled from runs resumed by hand
  after two were stopped by the machine's memory limit; 83 faults rerun by
  ``make fault-compare`` with the final bench match it exactly.

- The simulator was not used to grade the scan patterns, since it would
  take 180 to 250 hours (0.15 to 0.2 s a pattern and fault).
- The transition faults of the shift path get no credit, because the flush
  and the whole patterns shift at 10 ns.
- 56 stuck-at and 221 transition faults of the sample are testable in the
  procedure and were not reached by the seven top-off rounds.
