..
   ========================================================================
   11_reorder_rate.rst: descriptor rate with out-of-order completions
   ========================================================================

##########################################################
Run 11: descriptor rate with out-of-order completions
##########################################################

The bench run ``reorder`` keeps twelve walks of 8 to 32 pages moving over
sequences drawn from all 512, and its copy engines complete each migration
16 to 56 cycles after issue, so completions return out of order and
interleaved over every sequence in flight. On the RTL as frozen (commit
40f3fe1) it failed its rate check.

.. code-block:: text

   FIGURE reorder_desc_per_cycle 0.9932
   FIGURE reorder_adm_per_cycle 1.0000
   FIGURE reorder_res_updates_per_cycle 1.9864
   reorder ports: cpl_ready low in 34 cycles (0.7%), 34 of them with a completion offered
   reorder ports: desc_valid low in 34 cycles (0.7%) in 32 gaps (longest 2), 0 of them
        with 64 and 34 with 56 to 63 outstanding; mean 58.0 outstanding
   BENCH FAIL at 13060.500 ns: reorder below the stated throughput: 4966 descriptors,
        4966 completions and 5000 answers in 5000 cycles

Seeds 2 to 6 gave 0.988 to 0.991. The figure is close to one, not the half
that the unit's worst stream suggests, because the count-downs interleave
over about five sequences at a time and not over eight in turn.

Diagnosis
=========

Every descriptor gap fell in a cycle in which ``cpl_ready`` was low, and the
scoreboard then held 56 to 63 migrations, never 64. A probe bound to the
sequence table's internal signals, in a scratch build outside the
repository, counted the table's work in the same 5,000-cycle window.

=====================================  =============  =============
Count in the window, seed 1            Frozen RTL     Eight lines
=====================================  =============  =============
Cycles with a count-down waiting       5,000          4,999
Count-downs executed                   4,859          4,979
Count-down misses                      615            149
Count-down lane blocked on a miss      141            7
Macro reads (both lanes)               1,397          785
Count-down buffer full                 34             1
Mean scoreboard slots in use           62.0           50.7
=====================================  =============  =============

With the frozen RTL a count-down waited in every cycle, so the table ran at
its limit. Four lines could not hold the five or so sequences whose
count-downs interleave, and one count-down in eight missed. A miss waited
when the write-back of the previous victim held its macro or when its own
entry was that victim, and each waiting cycle was lost, since the buffer's
catch-up by merging two count-downs of one sequence rarely applies to
interleaved sequences. The buffer then filled, ``cpl_ready`` fell, the
scoreboard stayed near full and the issue path stopped. The walker lanes,
bank queues and crossbar showed no waiting in the window.

Attempts
========

Each change to the sequence table was run on the same traffic. The bench's
completion check, in its final form, fails a run in which the block refuses
any offered completion in the window. The table gives the descriptor rate
for seeds 1 and 2, and the range of refused completions over the seeds run:
seeds 1 to 6 for the frozen table and the next two rows, 1 to 10 for the
fifth and 1 to 12 for the adopted one.

==========================================================  ========  ========  ===========
Sequence table                                              Seed 1    Seed 2    Refused
==========================================================  ========  ========  ===========
Four lines, write-back in the next cycle (frozen)           0.9932    0.9900    34 to 60
Four lines, holding register per macro                      0.9920    0.9894    not run
Eight lines, holding register per macro                     1.0000    1.0000    0 to 2
Eight lines, count-downs joining buffer slots (3 slots)     1.0000    1.0000    0 to 1
Same, and count-downs first when the lanes meet             1.0000    1.0000    0 to 4
Adopted: five counted slots, count-downs first, control     1.0000    1.0000    0
lane's read after one refusal, next count-down's line kept
==========================================================  ========  ========  ===========

The holding registers alone changed nothing, because most blocked misses
were of an entry that had just left its line. Eight lines cover the
sequences in flight: with walks of at least 8 pages and completions spread
over 40 cycles, about six sequences receive count-downs at once, with one
more for walk starts. The descriptor rate was then met, but with a
completion offered in every cycle the count-down path runs at exactly one a
cycle, so every cycle that the table's count-down lane lost (about 25 in
5,000, from meeting a control operation of the same sequence or from a miss
waiting for its own entry) stayed lost, and the count-down queue in front of
the table filled now and then. The adopted table makes those cycles up: a
count-down joins the buffer slot of its sequence, so one execution can count
down several, and five slots leave room for the backlog. Count-downs go
first when the lanes meet, which cut those waits from about 13 to 3 in
5,000 cycles.

Synthesis gives 58,147 cells for the adopted RTL against 54,995 for the
frozen one. The holding registers cost no measurable area (58,062 cells with
them and 58,110 without, in the eight-line form).

Not checked here
================

The probe is not part of the bench and judges nothing. The rates of the
sequence table alone are in the unit bench (``make unit-seqtab``).
