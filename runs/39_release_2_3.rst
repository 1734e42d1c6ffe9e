..
   ========================================================================
   39_release_2_3.rst: release 2.3
   ========================================================================

##############################################################
Run 39: release 2.3
##############################################################

Release 2.3 is a new set of base layers for the 2.2 design. It carries the
walk bound (specification, crossbar), the victim choice with the qualified
head-slot compare (specification, sequence table), spare groups with a
tie-high and a new gate mix (specification, spare cells) and revision 5
(IDCODE h5D4C7001, APB ``ID`` h4B564305). Outline, pins, macro places, port
budgets, both grades, modes, clocks, the 16 chains and their ports and the
residency-table access bound of 11 ``apb_pclk`` cycles are those of 2.2.
Release 2.2's metal-only levels left main's ``make signoff`` with their
configurations; 2.2 is rebuilt from its own commit.

The release is commit ``49cf112`` (tag ``v2.3`` in the local repository). Its
layout and sign-off inputs are those of commit ``a6ee4c9``; later commits
change the documents, the report scripts and CI.

Clean sign-off
==============

``make signoff`` from a clean clone of ``a6ee4c9`` beside the locked copy,
8 threads, took 2,787 s (46 minutes) and exited 0. It rebuilt the layout, whose base layers matched
``eco/base_2_3.digest``, and gave the results below.

==========================  ===================================================
Level or script             Result
==========================  ===================================================
base layers                 ``make metal-digest``: 309,211 instances, equal to
                            the committed digest
``dholak_kvc_1200``         SIGNOFF PASS, 29 checks passed (lock and record
                            included), figures equal to run record 37
``dholak_kvc``              SIGNOFF PASS, 29 checks passed, the same
project's scripts           20 of 20 items at each grade, scan, BIST, TAP and
                            the check after reset passing on the netlist
==========================  ===================================================

Release bars
============

``signoff run ... --release`` on the main build (inputs of ``a6ee4c9``),
both configurations side by side with 7 threads each, after the CI run:
SIGNOFF PASS for ``dholak_kvc_1200`` and ``dholak_kvc``, 29 checks each,
nothing pending, in about 42 minutes.

CI
==

A first timed run on ``1905dde`` passed 9 of 10 steps in 1,113 s and failed
the unit step, because ``patch`` refused to write the 2.2 sequence table
through CI's build link; ``49cf112`` writes it as the other copies are.

``.ci/run`` on a clean clone of ``49cf112`` with an empty ``HOME``, on an
otherwise idle machine, 8 threads: 10 of 10 steps passed in 1,073 s (17.9
minutes). The table gives the steps.

======================================  ==========
Step                                    Time (s)
======================================  ==========
tools                                   0
lock, design, bench, mutants, coverage  321
synthesis                               13
placement                               25
early sign-off, both grades             281
equivalence and its failing case        17, 170
floorplan check and its failing cases   7, 81
unit benches, proofs, four-state runs   158
======================================  ==========

The early checks of the two grades now run side by side, and the unit
benches, the victim proof and the four-state runs with their failing cases
run as four parallel jobs in one step.

Figures
=======

The table gives the figures of release 2.3 against those of release 2.2
(run records 37 and 33).

=============================================  ==============  ==============
Figure                                         2.2             2.3
=============================================  ==============  ==============
Setup, 1.2 GHz, SS                             +22.0 ps        +16.7 ps
Setup, 1.0 GHz, SS (capture)                   +173.4 ps       +149.1 ps
Hold, FF                                       +8.2 ps         +7.9 ps
Workload power, 1.2 GHz and 1.0 GHz            69.64, 58.48    69.47, 58.34
                                               mW              mW
Static IR drop, VDD, 1.2 GHz and 1.0 GHz       1.86%, 1.56%    1.86%, 1.57%
Placed cells (spare and tie cells)             74,309 (1,755)  73,920 (1,911)
SLVT share                                     4.0%            3.7%
Worst walk wait at a bank, unit bench          unbounded       10 loads
Mutants, coverage                              30/30, 18/20;   30/30, 18/20;
                                               99.6%, 99.4%    99.6%, 99.4%
=============================================  ==============  ==============

Open
====

- The hold margin is +7.9 ps at FF on the completion inputs.
- Two of the four hand-made mutants of the 2.2 turn survive the top-level
  bench; the unit bench catches all four with the crossbar's assertions
  off.
- The control lane's idle compare holds back the line of sequence 0 (review
  row K4).
- SRAM-based figures are estimates; the cache model is scaled down and
  outside CI; no flat timing under a parent; netlist benches without
  delays; tags are local.
