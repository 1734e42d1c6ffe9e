..
   ========================================================================
   scan_test.rst: scan test procedure, fault grade and test power
   ========================================================================

Scan test procedure
-------------------

The scan test holds ``scan_mode`` at 1 from the first cycle to the last. Each
pattern loads all 16 chains, applies its inputs, captures on one clock
domain and is unloaded while the next pattern loads. The table gives the
steps of one pattern.

====  =====================================================================
Step  Action
====  =====================================================================
1     Load. ``scan_en`` is 1 and the tester's shift clock (10 ns) drives
      ``core_clk``, ``apb_pclk`` and ``tap_tck`` together, as in the
      ``shift`` mode. ``tap_trst_n``, ``core_rst_n`` and ``apb_presetn``
      are held at 1. The previous pattern's capture is unloaded at the
      same time.
2     ``scan_en`` falls and settles for at least 0.224 ns before the first
      capture edge (slow-corner figure of the 2.4 shift timing).
3     The primary inputs take the pattern's values and hold them to the
      end of the capture. The reset ports are pattern inputs here, because
      ``scan_mode`` bypasses the synchronizers.
4     The outputs are strobed, except in a transition pattern.
5     Capture on one domain while the other two clocks stay low. A
      stuck-at pattern pulses its domain once. A transition pattern
      (launch off capture) pulses ``core_clk`` twice at the grade's
      period. A macro pattern pulses ``core_clk`` three times: a write, a
      read of the same word and the capture.
6     ``scan_en`` rises before the next load.
====  =====================================================================

Capture in one domain at a time keeps every path between the asynchronous
domains out of the test. The clock gates follow their functional enables
during capture, because their test enable is ``scan_en``, so a flop behind a
closed gate holds its loaded value.

A flush pattern shifts a known sequence through every chain before the
first pattern, with ``scan_en`` held at 1 and no capture. It finds a broken
chain before any capture is judged and detects the faults of the shift path.

One pattern set serves both grades. Parts are sorted between the grades at
test, so the same patterns carry two timing sets, with the ``core_clk``
capture pulses at 0.833 ns and at 1.0 ns. ``apb_pclk`` and ``tap_tck``
capture at their own periods (10 ns and 40 ns) in both.

Unknown values
--------------

The tester must not compare a bit whose good value is unknown. Such bits
are masked in the expected data, and a fault whose effect reaches only
masked bits is not counted as detected. The table lists the sources of
unknown values.

===========================================  ==============================================
Source                                       Reason
===========================================  ==============================================
Macro read data                              the enables of the 13 macros are not held during
                                             shift, so every word and the read register are
                                             unknown after a load, except a word that the
                                             pattern writes in its own capture pulses
Logic fed by macro read data                 follows from the read data, for example a flop
                                             behind a clock gate whose enable is unknown
Lockup latch outputs and ``scan_in``         reach only scan inputs, which capture ignores
===========================================  ==============================================

Only the macro read data leave unknown values in the 2.4 netlist. Every flop,
the 13 TAP flops with asynchronous reset and the reset synchronizer stages
included, is on a chain, and ``scan_in`` is not driven during capture.

Two flops of chain 5 share one shift bit. ``u_tap.ir_shift[0]`` (rising
edge) feeds ``u_tap_reset.stage[0]`` (falling edge) directly, so both take
the same bit in a load, and the falling-edge flop overwrites the
rising-edge flop's capture before it is unloaded. ``u_tap.ir_shift[0]`` is
therefore neither set alone nor observed by scan. The same chain starts
with a falling-edge flop, ``u_tap_reset.stage[1]``, which takes the
``scan_in`` bit of its own shift period.

Fault models
------------

The fault grade uses two fault models on the final netlist.

- Stuck-at 0 and stuck-at 1 on every connected pin of every standard cell.
  An output pin's fault acts on the whole net, an input pin's on that
  cell's input alone.
- Slow-to-rise and slow-to-fall on the pins of the ``core_clk`` domain: the
  cells in the fan-in of the ``core_clk`` flops, clock-gate enables and
  macro inputs, and those flops and gates themselves. Pins on clock nets
  carry no transition fault, because a slow clock buffer moves both edges.

Tap cells carry no fault, and the netlist has no fill or decap cells. The
spare cells, the tie cells outside the spare groups and the macro arrays are
classes of their own, listed but not counted. BIST covers the arrays.

=====================  ==========  ===============  ==============
Class                  Pins        Stuck-at faults  Transition faults
=====================  ==========  ===============  ==============
Counted                308,984     617,968          555,236
Spare cells            4,095       8,190            not counted
Tie cells              91          182              not counted
Macro arrays           13 macros   BIST             BIST
=====================  ==========  ===============  ==============

Pattern generation
------------------

The patterns are generated by ``make patterns`` and committed in compact
form (``dft/patterns.pat``): the named seed of the pseudo-random loads, and
for each deterministic pattern its care bits, the state of each cared flop
and the value of each cared input. The free bits of a deterministic pattern
take the previous bit of their chain (repeat fill), which keeps capture
activity low. ``make patterns-expand`` turns the file into loads, inputs and
expected responses in about a minute, and refuses a netlist whose chain
order differs from the one the file was generated on. The seeds are those of
``dft/seeds.txt``.

===============  ============  ====================================================
Seed             Value         Use
===============  ============  ====================================================
``load_seed``    h5D4C7231     pseudo-random loads (splitmix64, one stream a pattern)
``target_seed``  h5D4C7232     the faults that each round of the top-off aims at
``grade_seed``   h5D4C7233     the grading sample, used for nothing else
===============  ============  ====================================================

The generation has three steps.

1. Pseudo-random loads of every kind and domain are fault-simulated against
   the whole fault list with fault dropping. Loads are added in windows of
   256 of one kind while a window detects at least 0.1% of the counted
   faults. Each reset port is asserted in one load of 16.
2. A top-off aims at faults that the loads leave undetected, in rounds of
   3,000 drawn with ``target_seed`` from the whole remaining list. For each
   target a satisfiability proof on a model of the procedure gives a test
   cube: one frame for a stuck-at pattern (the load free, the pulsed
   domain's flops and the outputs observed), two frames for launch off
   capture (the launch state is the load's next state through the clock
   gates, the inputs are equal in both frames, and only the second frame's
   ``core_clk`` flops are observed) and three frames for a macro pattern (a
   read gives the word written in the first frame at the same address, and
   any other read data is unknown). Compatible cubes are merged, filled and
   fault-simulated, and a cube is kept when it detects a fault that the set
   still misses. Faults that only the shift shows (scan inputs and
   enables, clock pins, lockup latches) are left to the chain test. Rounds
   stop when one adds less than 0.5% of the counted faults.
3. The set is compacted (deterministic patterns first, then the random
   loads in reverse order, each dropped when it detects nothing new) and
   frozen.

The frozen set of the 2.4 netlist holds 5,325 patterns (run record 47).
The table gives them by kind.

=============================  =======  =============  =====
Kind                           Flush    Random loads   Care
=============================  =======  =============  =====
Flush                          1
Stuck-at, ``core_clk``                  152            258
Stuck-at, ``apb_pclk``                  48             8
Stuck-at, ``tap_tck``                   53             6
Transition, ``core_clk``                2,507          1,504
Macro, ``core_clk``                     259            529
All                            1        3,019          2,305
=============================  =======  =============  =====

Fault grade
-----------

The frozen set is graded on a fresh uniform sample of the counted faults,
8,000 stuck-at and 4,000 transition faults drawn with ``grade_seed``. The
figures and their 95% intervals (Clopper-Pearson) come from that sample
alone, since the top-off aimed at faults drawn with ``target_seed``.
``make fault-grade`` runs the grade in about five minutes, outside sign-off
and CI, and exits 1 while a target is missed.

A fault counts as detected in one of four ways, each fault-simulated in
four states on the netlist.

- By a scan pattern. Each pattern's load is placed in the flops directly and
  only its capture pulses are simulated, because shifting every pattern
  under every fault would take days. An observed bit detects a fault only
  where its good and faulty values are both known and differ.
- By the flush. The simulator shifts the flush through every chain under
  each fault on the shift path, every flop starting unknown.
- By the first whole patterns. The simulator applies the flush and the first
  three patterns of each kind and domain with full shifting. A flop whose
  scan enable is stuck at 0 takes its data input during the load, which
  the flush alone leaves unknown. A fault counts only where a mismatch has
  a known expected and a known seen value.
- By BIST. The simulator runs the BIST sequence of the netlist bench (clean
  memories, ``core_clk`` at 0.833 ns) under each fault in the BIST logic,
  the macro wrappers and the TAP. A fault counts only where the bench's
  verdict changes without an unknown value.

Scan patterns are graded with the project's bit-parallel evaluator of the
netlist, which takes each cell's function from the kit's Liberty. The
simulator was measured at 0.15 to 0.2 s for one pattern under one fault,
which puts the sample at 180 to 250 hours on four runs, so the evaluator
stands in for it there, and the flush, the whole patterns and BIST run in
the simulator.

A fault counts as untestable only where a proof shows it on a model at
least as capable as the circuit. For stuck-at faults that model has one
frame with every flop free, the macro read data free, and every flop input,
output, macro input and clock-gate enable observed. A second frame cannot
help there, because a fault that no observed point shows in one frame
leaves the next state unchanged. For transition faults the model has two
frames with the circuit's next state, the macro read data and the second
frame's inputs free, and the same observation. A fault that this model can
test but every model of the procedure cannot is blocked by the procedure
and stays in the denominator. An undecided proof leaves a fault undetected.
Fault coverage is detected over counted faults, and test coverage is
detected over counted faults less the proved untestable ones.

The table gives the grade of the 2.4 set (run record 47). Both targets
(test coverage of at least 98% for stuck-at and 90% for transition faults
on the interval's lower bound) are missed. The flush and the whole patterns
were not run again on the 2.4 netlist, since each takes hours of simulation
and more memory than could be given beside the release runs, so the 822
sampled stuck-at faults on the scan enables that they credit are counted as
blocked. On the 2.3 set they credited 796 such faults (731 by the flush, 65
by the whole patterns) and the stuck-at test coverage reached 98.43%
(98.13 to 98.69).

=================================  ==========================  ==========================
Figure                             Stuck-at (8,000 sampled)    Transition (4,000 sampled)
=================================  ==========================  ==========================
Detected by scan patterns          6,945                       2,971
Detected by the flush              not run on 2.4              none credited
Detected by whole patterns         not run on 2.4              none credited
Detected by BIST                   18                          none credited
Proved untestable                  115                         74
Blocked by the procedure           867                         746
Undetected, testable or undecided  55                          209
Fault coverage                     87.04% (86.28 to 87.77)     74.28% (72.89 to 75.62)
Test coverage                      88.31% (87.58 to 89.01)     75.68% (74.30 to 77.01)
=================================  ==========================  ==========================

The flush, the whole patterns and BIST run at the shift clock or without
delays, so they credit no transition fault.

The faults that the procedure blocks fall into the classes below, each with
the change to the base layers that would test it. The counts are sample
faults of the 2.4 grade, in which the stuck-at faults of the scan path
include those that the flush would credit.

=============================  ========  ==========  ============================================
Class                          Stuck-at  Transition  Change that would test it
=============================  ========  ==========  ============================================
Scan path: scan inputs and     822       486         at-speed launch from the shift (a pipelined
enables, buffers that feed                           ``scan_en`` for launch off shift); for the
only them, the ``scan_en``                           stuck-at faults, a chain test that starts
tree                                                 from a known state of every flop
Macro read data, unknown       5         117         a bypass of the macro read data in
after every load                                     ``scan_mode``, or a hold on the macro
                                                     enables during shift
Macro inputs, seen only        33        96          observation points on the macro inputs, or
through a write and a read                           a bypass that folds them into the read data
Inputs held over launch and    none      19          input wrapper cells
capture
Launch from another domain     none      10          a capture procedure over two domains
No single limit                7         18          the changes above together
=============================  ========  ==========  ============================================

Of the 115 untestable stuck-at faults, 58 lie in the prefetch queue
(``u_pfq``). The undetected faults of both models are testable in the procedure
but were not reached by a top-off round, because the rounds drew their
targets from the whole list and stopped when a round added less than 0.5%
of the counted faults.

The transition target was missed on the 2.3 set after three attempts, each
aimed at the class that limited the one before, and the 2.4 set was made by
the third. The table gives them.

=======  ======================================================  ==========================
Attempt  Change                                                  Transition test coverage
=======  ======================================================  ==========================
1        6,400 pseudo-random loads alone                         49.95% (48.39 to 51.51),
                                                                 before any proof
2        top-off by two-frame proofs, then compaction            72.19% (70.76 to 73.59)
3        transition faults graded on the macro patterns too,     74.96% (73.58 to 76.31)
         and three-pulse macro proofs for targets that launch
         off capture cannot test
=======  ======================================================  ==========================

The proofs bound what the present procedure can reach. With every testable
fault detected the transition test coverage of the 2.4 set would be at most
81.0%, because 746 of the 3,926 testable sample faults are blocked, 486 of
them on the scan path. The figure stays pending (``transition_test_coverage``), limited by
the scan path, and launch off shift is the change that would lift it most.

Timed runs
----------

The netlist is also run with the layout's delays. ``make sdf`` writes the
timing views at the slow and fast corners from the sign-off parasitics,
each corner in a session of its own, and ``make timed`` runs the netlist
with them, timing checks on, beside a zero-delay run of each case. The
table lists the runs.

=========================================  ==========  ===================
Run                                        Corner      ``core_clk``
=========================================  ==========  ===================
Shift through every chain                  slow, fast  10 ns shift clock
Capture: the flush, a stuck-at pattern of  slow        0.833 ns and 1.0 ns
each domain, three transition and two
macro patterns
BIST, clean and with a stuck bit           slow        0.833 ns and 1.0 ns
Outputs known after reset                  slow        0.833 ns
=========================================  ==========  ===================

A timing-check violation fails a run, except on the first stages of the
synchronizers, which sample another domain by design. They are listed in
``tests/cases/timed_first_stages.txt``, and their violations are counted and
reported. Where the kit gives a scan flop or clock gate check both without a
condition and for each state in which the pin matters, only the conditional
checks are kept, because the unconditional scan-input check fires on a flop
whose scan input changes while ``scan_en`` is low. The macros are not timed
in these runs, since their models have no delays and their Liberty is
typical only, so the timed results rest on zero-delay macros. On the 2.4
layout all eleven runs pass with no timing-check violation, each equal to
its zero-delay run (run record 47).

Test power
----------

The grade counts, for every pattern, the nets that toggle between known
values in its launch and capture pulses. The worst pattern of each kind and
domain is then run alone with the slow-corner timing view, and its power is
the energy of the pulse's cycle over the core period, from the activity and
the sign-off parasitics at the typical corner, as sign-off computes the
workload's power. The static drop of each case comes from the open tools'
grid analysis on the routed database with the same bumps as sign-off, and
stands against the 3% limit. The same analysis on the workload's activity
gives 69.45 mW and a 1.86% drop, as sign-off does. The table gives the
worst cases of the 2.3 layout and patterns (run record 42). They were not
run again on 2.4, whose workload power is 0.8% higher and drop lower than
2.3's (run record 45).

=========================================  ========  ========  ==========
Case                                       Period    Power     VDD drop
=========================================  ========  ========  ==========
Shift, mean of a load                      10 ns     11.64 mW  0.24%
Stuck-at ``core_clk``, worst pattern       0.833 ns  102.3 mW  2.21%
Transition, worst pattern, second pulse    0.833 ns  91.3 mW   2.04%
Macro, worst pattern, first pulse          0.833 ns  97.6 mW   2.16%
Stuck-at ``apb_pclk``, worst pattern       0.833 ns  2.3 mW    0.22%
Stuck-at ``tap_tck``, worst pattern        0.833 ns  2.6 mW    0.13%
The same stuck-at pattern without delays   0.833 ns  113.6 mW  2.31%
=========================================  ========  ========  ==========

Every case holds the limit, so no pattern had to be replaced and the shift
clock stays at 10 ns. The drop is set by the macros: the worst node of every
case lies at the first sequence-table macro on the west edge, and the 13
macros draw 47 mW at 1.2 GHz from their clock-pin energy alone, whatever the
pattern, so capture adds only the standard cells' share. The repeat fill
lowers the shift activity but not the capture activity, since the
deterministic patterns toggle as much in capture as the random loads. Were a
capture ever to exceed the limit, a fill toward the next state would be the
remedy, not the replacement of random loads by filled patterns. The ``apb_pclk``
and ``tap_tck`` pulses are counted over a core period, which overstates
their power.
