..
   ========================================================================
   README.rst: walk turn for the next base-layer change
   ========================================================================

##########################################
Walk turn for the next base-layer change
##########################################

The walk turn bounds the wait of a walk at a bank under a stream of
PAGE_MAPs (Dholak-KVC specification, fix in metal of release 2.2, walk
bound). It does not fit the spare cells within reach of the bank registers,
so release 2.2 does not carry it, and it waits for the next base-layer
change. Its files are kept here.

==========================  ====================================================
File                        Contents
==========================  ====================================================
``walk_turn.patch``         the turn in ``rtl/kvc_xbar.sv``, with its assertions
``walk_turn_tb.patch``      the top-level bench for it, with IDCODE h4D4C7001
                            and ``ID`` h4B564304; it takes the place of
                            ``eco/tb_revision.patch``
``walk_turn_logic.sv``      the turn alone, for ``make walk-turn-count``
==========================  ====================================================

``make next-base-bench`` applies ``eco/revision.patch``,
``eco/victim.patch`` and both patches here to a copy in
``build/next_base`` and runs the bench, ``make next-base-mutants`` adds its
mutants, and ``make next-base-bench-2-1`` runs the bench on the 2.1
crossbar, where it must fail. ``make unit-walkturn`` and its variants run
the crossbar's unit bench.

Bench
=====

A walk that has lost a bank-register load to a PAGE_MAP is served ahead of
every later PAGE_MAP to that bank, after any COMMIT or APB turn. Where a
test knows that a walk has reached its bank behind a PAGE_MAP stream, it
gives the reference model the cycles from the walk's command by which that
has happened. A PAGE_MAP accepted later of a page that the walk still has
to mark is then refused, because the walk marks the page first, and a
PAGE_MAP of a page that the walk passes takes effect after the walk's
visit. Any other PAGE_MAP of a page that a walk may still mark is a bench
error.

After its drain the ``workload_access`` run gives the walk turn 16 rounds,
which sit there because sign-off takes no thirteenth run. Five sequences
walk 256 pages each, and round r takes bank r mod 8. Each range starts at a
word of that bank, and the first page of each of its sixteen words in the
bank is in HBM and the rest in SRAM, so each walk passes the bank sixteen
times and every pass shows as one descriptor. The five RESUMEs go out in a
random order, and PAGE_MAPs to 128 pages of the bank are then offered one a
cycle until every pass has shown, for 1,500 cycles at most. Before the
rounds each walk runs once alone.

The time from a RESUME to the walk's first descriptor, and between its
descriptors, less the same time alone, is taken as the wait of that pass at
the bank. It must stay within 11 loads of two cycles, with one load more
for each completion of a page of the bank accepted from 16 cycles before
the previous descriptor on and for each table access to the bank in that
time, and 12 cycles more for the walk starts and the other walks'
descriptors. At 0.833 ns the pass nearest its bound waits 22 cycles against
36 allowed (26 against 36 at 1.0 ns).

The APB process makes 30% of its accesses reads of stream pages, 20% reads
of the walks' pages in the bank, and the rest writes and reads of quiet
pages. In each round it pauses for one read of a quiet page of the bank
that is aimed at the first pass, where the read's APB turn can meet a walk
turn. The run fails when fewer than 24 accesses to the bank start during a
stream. The loads that an access loses are judged by the crossbar's own
assertions alone, because the bench reads only the ports.

The ``ordering`` run's case ``walk_before_map`` sends a walk of a word that
a PAGE_MAP stream to bank 3 also remaps: the first PAGE_MAP of the word is
refused and the walk's descriptor carries the old frame. The ``resets`` run
resets the core while five walks wait behind a stream with a walk turn set,
then runs the same walks again.

Mutants
=======

Sign-off's draw puts one mutant in the walk turn, which the workload run
catches, and draws at seeds 2 and 3 put two more there: the COMMIT term of
bank 6 stuck at 1, caught by the walk turn rounds, and a bit of
``walk_chosen`` in the rotation, which the check proves equivalent. Four
mutants made by hand and run without assertions survive the bench: the
walk turn ahead of a COMMIT, the turn dropped at an APB-turn load, the turn
set without a load, and the turn given to the lane after the chosen one.
They need better tests before the turn goes into base layers.
