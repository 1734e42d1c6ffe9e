..
   ========================================================================
   43_release_2_3_1.rst: release 2.3.1
   ========================================================================

##############################################################
Run 43: release 2.3.1
##############################################################

Release 2.3.1 adds the production-test data of the 2.3 layout: the scan test
procedure (specification, section Scan test procedure), 5,401 scan patterns
committed as seeds and care bits, the STIL view with both timing sets, the
fault grade, the timed netlist runs and the power of the test. The RTL, the
layout, the GDS, both grades and revision 5 (IDCODE h5D4C7001, APB ``ID``
h4B564305) are those of 2.3. ``make signoff`` now also simulates the
committed patterns on the rebuilt netlist, and ``make views`` writes the
STIL view and reads it back. The rows of the two 2.2 fix levels left
``runs/signoff.csv``.

The release is the commit tagged ``v2.3.1`` in the local repository, which
adds this note and the README. Its sign-off inputs are those of commit
``28a724d``, and the commits between change documents only.

Clean sign-off
==============

A first ``make signoff`` from a clean clone of ``4b0118b`` beside the
locked copy, 8 threads, rebuilt the layout with its base layers equal to
``eco/base_2_3.digest`` (309,211 instances) and gave SIGNOFF PASS for
``dholak_kvc_1200`` and ``dholak_kvc`` (29 checks each, lock and record
included). It then failed the pattern simulation and exited 2 after 2,553
s: the expansion wrote into ``build/dft/patterns/``, which a clean build
does not have. ``28a724d`` makes the folder first.

After the fix, ``make metal-digest signoff-scripts`` in the same clean
checkout, moved to ``28a724d``, passed in 896 s. The table gives its
results beside those of the first run's sign-off.

==========================  ===================================================
Level or script             Result
==========================  ===================================================
base layers                 equal to ``eco/base_2_3.digest`` (309,211
                            instances)
``dholak_kvc_1200``         SIGNOFF PASS, 29 checks (first run)
``dholak_kvc``              SIGNOFF PASS, 29 checks (first run)
project's scripts           scan shift, the check after reset and BIST on the
                            netlist, 20 of 20 target items at each grade
pattern simulation          every committed pattern on the rebuilt netlist in
                            two halves, each from the flush, 535 and 558 s,
                            no mismatch
==========================  ===================================================

A whole ``make signoff`` from a fresh clone of ``28a724d`` beside the
locked copy, 8 threads, then took 3,532 s and exited 0. It rebuilt the layout
with its base layers equal to the digest, gave SIGNOFF PASS for
``dholak_kvc_1200`` and ``dholak_kvc`` (29 checks each, lock and record
included) and passed the project's scripts, the simulation of every
committed pattern on the rebuilt netlist included.

Release bars
============

``signoff run ... --release`` on the main build of the 2.3 layout, with the
pending row of the transition target in place, both configurations with 4
threads: SIGNOFF PASS for ``dholak_kvc_1200`` and ``dholak_kvc``, 29 checks
each. The row's key has no colon, so it is the project's own and sign-off
does not judge it.

CI
==

``.ci/run`` on a clean clone of ``6eb7a30`` with an empty ``HOME``, 8
threads, beside a clean sign-off run of both grades and a fault simulation:
10 of 10 steps passed in 1,431 s (23.9 minutes; 17.9 on an idle machine in
release 2.3). The test evaluator's self-test and its failing case joined the
parallel unit step and take 5 s of it. The steps took 1, 349, 13, 26, 310,
25 and 328 (equivalence and its failing case), 14 and 123 (floorplan check
and its failing cases) and 242 s (unit step).

Figures
=======

The sign-off figures are those of release 2.3 (run record 39). The table
gives the test data (run records 40 to 42).

=========================================  ==========================================
Figure                                     2.3.1
=========================================  ==========================================
Patterns                                   5,401 (3,083 random loads, 2,317
                                           deterministic, the flush)
Test time at the 10 ns shift clock         54.788 ms (0.833 ns), 54.790 ms (1.0 ns)
Stuck-at test coverage                     98.43% (98.13 to 98.69), target met
Transition test coverage                   74.96% (73.58 to 76.31), pending
STIL read-back, both timing sets           84,024,379 bits each, no mismatch
Timed runs                                 11 of 11 pass, no timing-check violation
Worst capture power and drop, 0.833 ns     102.3 mW, 2.21% (113.6 mW, 2.31% without
                                           delays)
Shift power and drop                       11.64 mW, 0.24%
=========================================  ==========================================

Open
====

- The transition test coverage misses 90% (``transition_test_coverage`` in
  ``signoff/pending``). The procedure blocks 763 of the 4,000 sampled
  faults, 480 of them on the scan path and 250 at the macros, so it cannot
  pass 80.6%. Launch off shift and a bypass of the macro read data would
  lift it in the next base layers.
- 32 sampled stuck-at faults on scan enables are not credited (review row
  T5), ``u_tap.state[0]`` is neither set alone nor observed by scan (row T1),
  and 10 of the 5,401 patterns were timed.
- The hold margin is +7.9 ps at FF. SRAM-based figures are estimates and
  the macros are untimed in the netlist runs. Tags are local.
