..
   ========================================================================
   model.rst: Murphi models of the page-migration protocol
   ========================================================================

The page-migration protocol is checked by two Murphi models in ``model/``,
both at the smallest size at which requests collide: two sequences that can
share one page, four pages in two residency words on two banks, two walker
lanes and two scoreboard slots. ``make model`` translates each model with
rumur, compiles the verifier with ``cc -std=c11 -O2 -mcx16 -pthread`` into
``build/model/`` and runs it on eight threads with a limit of five minutes.
It fails on an error, a counterexample, a time-out, a crash or a log without
the verifier's own pass line, and it prints the state count of each model.
It is not part of CI.

The table gives the last run on the shared machine.

================  ==========  ===========  ========  ==================================
Model             States      Rules fired  Seconds   Deadlock check
================  ==========  ===========  ========  ==================================
``kvc_messages``  4,444,019   27,587,047   73        liveness (a quiescent state is
                                                     reachable from every state)
``kvc_pipeline``  838,273     1,936,156    24        bounded drain of 64 cycles from
                                                     every state
================  ==========  ===========  ========  ==================================

Message model
-------------

``kvc_messages.m`` holds the messages between the scheduler, the units of the
engine and the copy engines. Each message is one step, and the steps of
different messages interleave in every order. The commands are RESUME,
OFFLOAD, SEQ_DEFINE and PAGE_MAP. A walk sends one WALK per residency word,
which the bank executes as one atomic mark, and walks a word again while it
holds a page in flight that the walk did not mark. Queued pages are issued in
any order while a scoreboard slot is free. The copy engines answer every
descriptor in any order, with good or error status, and a stray completion
can arrive for any page that has no descriptor outstanding. A matched
completion sends a COMMIT to the bank and a count-down to the sequence table
as two messages, which land in either order. A core reset clears the engine
while the copy engines keep their descriptors. Their completions arrive after
the reset and are discarded until software sets ``ISSUE_EN``, which it does
only once the copy engines are idle.

Each message is handled by the state it meets. A message that the state does
not expect stops the check. These are a COMMIT to a page not in flight, a
count-down for an idle sequence, a mark of a page with a migration
outstanding, a descriptor for a page not in flight, and a pre-reset
completion after ``ISSUE_EN``.

The message model leaves out the items in the table.

==========================================  ===========================================
Left out                                    Covered instead by
==========================================  ===========================================
deadline order (pages issue in any order)   the pipeline model
host tier, dirty flag, frame, last-use      the testbench (they do not gate any step)
bad commands, counters, APB, BIST           the testbench
clearing ``ISSUE_EN`` during traffic        not covered, see the decisions below
more than three commands in a run           not covered
a second PAGE_MAP, SEQ_DEFINE, OFFLOAD or   not covered
error completion of a mapped page in a run
more than one completion past the match     the pipeline model (two in flight)
more than one core reset in a run           not covered
==========================================  ===========================================

The run starts from configured tables, with pages 0 and 1 in sequence 0,
pages 2 and 3 in sequence 1, and every mix of SRAM and HBM over the pages.
Page 2 is in both ranges in half of the start states, and the one SEQ_DEFINE
of a run moves sequence 0 between the shared and the disjoint range.

Pipeline model
--------------

``kvc_pipeline.m`` is the walk, commit and admission pipeline cycle by cycle.
One step is one core clock edge, and every register is written from the state
before the edge. The inputs of a cycle are a schedule command, a completion of
a sent descriptor (good or error) and ``desc_ready``. The model holds the
units in the table.

====================  =========================================================
Unit                  Content in the model
====================  =========================================================
intake                one command register, in order, a command held while its
                      sequence is in a lane
walker lanes          sequence read with the wait for opposite migrations, one
                      WALK per word, re-walk of a word with a foreign page, a
                      push buffer of two pages with the credit rule, walk end
                      after the last push
crossbar and banks    one request register per client, fixed priority per bank
                      (COMMIT, PAGE_MAP, lanes), one atomic operation a cycle
prefetch queue        two entries sorted by deadline, one insert (earliest
                      deadline, then oldest walk) and one pop a cycle
FIFO and scoreboard   one FIFO entry (high-water mark 1), two slots taken as a
                      descriptor leaves with ``desc_ready``
completion path       input register, match register (slot released), COMMIT
                      request register and count-down register
sequence table        state, pending count, error flag, walking
ready vector          ready bits, admission read with the commit bypass and busy
====================  =========================================================

The latencies are shorter than the design's. A WALK takes two edges through
the crossbar and bank, the sequence read one, and the bank executes one
operation a cycle without its queue and COMMIT merge. Every client reaches a
bank through the same registers, so the order of operations at a bank is the
order of the design. A run has at most two commands and one error completion.
It starts from configured tables as in the message model, with or without one
earlier migration outstanding (a prefetch of page 2 for sequence 1, or a
demotion of page 1 for sequence 0), which stands in for a third command.

The pipeline model leaves out the items in the table.

============================================  ===========================================
Left out                                      Covered instead by
============================================  ===========================================
core reset, ``ISSUE_EN``, stray completions   the message model
host tier, dirty flag, frame, last-use        the testbench
the design's latencies, bank queue, merge     the testbench and the unit benches
the 12-cycle bound from completion to         not covered (the model's latencies are
admission                                     not the design's)
more than two commands in a run               not covered
============================================  ===========================================

Properties
----------

Both models check the properties in the table. A page is resident when its
data is in SRAM and no migration of it is left to run. A completion that has
been accepted counts as done, because its COMMIT may reach the bank after the
count-down has set the ready bit.

===========  ==================================================================
Property     Check
===========  ==================================================================
ownership    A page is marked only when no migration of it is outstanding, and
             the bank's in-flight bit is set exactly while one is.
data         An admitted sequence has every page of its range resident. This
             is not required of a sequence whose range, since its walk
             started, had a page remapped by PAGE_MAP or marked by a walk of
             another sequence.
admission    A resuming sequence with no error and work outstanding is
             answered with admit or busy, or has its walk in progress or a page
             still queued.
ready rule   The ready bit is set exactly when the ready rule holds.
pending      Pending count plus the marks of the walk in progress equals the
             migrations queued, issued or on their way to the count-down
             (message model).
order        One command of a sequence at most is past the intake. In the
             pipeline model a WALK never executes at a bank ahead of a
             PAGE_MAP accepted before its command, and the queue is held in
             deadline order.
deadlock     Every walk ends, every queued page is issued and every issued
             migration completes when the environment is fair.
===========  ==================================================================

The message model checks deadlock as a liveness property (from every state a
state with no command, walk, migration or count-down outstanding can be
reached). Rumur proves it over the whole state graph after the search. That
proof grows with the number of rules and states, so the pipeline model checks
a bounded drain instead. From every state it runs the pipeline with no new
command, ``desc_ready`` high and every descriptor answered good at once in
slot order, and the engine must be idle within 64 cycles.

Decisions
---------

The models fix the readings in the table. The interface document and this
specification must state them as given.

=======================================  ==============================================
Question                                 Reading
=======================================  ==============================================
What a SEQ_DEFINE, and a RESUME or       The pending count is not 0. A completion
OFFLOAD walk start, waits for            accepted but not yet counted down is
("migrations queued or in flight")       outstanding.
Which pages a walk marks when it walks   Only pages that the walk has not marked
a word again                             before. Each walk marks a page at most once.
What busy covers                         Issued migrations and matched completions
                                         from the cycle the slot is released until
                                         the count-down is applied.
Order of operations of one cycle on one  SEQ_DEFINE, walk start, count-down, walk end,
sequence table entry                     then the ready rule, as one read-modify-write.
Crossbar priority at a bank              COMMIT, then PAGE_MAP, then the lanes. A WALK
                                         then never passes an earlier PAGE_MAP and
                                         re-walks never hold off a COMMIT.
When the data promise of admission       Only for a sequence whose range had no page
holds                                    remapped, or marked by another sequence,
                                         since its walk started.
An error completion of an earlier walk   It sets the error flag, which holds the ready
counted down after a later RESUME        bit low until the next RESUME.
Clearing ``ISSUE_EN`` during traffic     Not modelled. The proposed rule is that it
                                         stops new descriptors only. Completions are
                                         still matched until the next core reset or
                                         BIST run.
Admission answer against commands in     An answer reflects walks that have started.
the intake                               A command still held in the intake does not
                                         change it.
=======================================  ==============================================

Findings
--------

Each counterexample found by the models is replayed by a directed test in
``tests/cases/``. A test file lists setup, commands, copy-engine actions,
queries and the expected outcome, one per line. The table lists them.

========================  ==============================================  ==================================
Counterexample            Failing case                                    Test
========================  ==============================================  ==================================
admit and busy both low   Page 1 of a two-page RESUME completes and is    ``model_admit_busy_queued.txt``
                          counted down while page 0 is still queued.
                          Queries answer admit 0 and busy 0 after the
                          first descriptor, against the interface text
                          as first issued. The interface now limits the
                          promise to the time after the last issue.
PAGE_MAP in a live walk   A PAGE_MAP to HBM accepted after a RESUME       ``model_page_map_live.txt``
                          reaches the bank after the walk passed the
                          page. The walk ends, and the sequence is
                          admitted with the page in HBM.
SEQ_DEFINE before its     A SEQ_DEFINE read "queued or in flight" from    ``model_define_countdown.txt``
count-down                the queue and scoreboard, went ahead while an
                          error completion was on its way, and set
                          pending to 0. The count-down then made it -1,
                          and the sequence could never become ready.
shared page, ranges       Sequence 0 demotes page 2 after sequence 1's    ``model_shared_then_define.txt``
split later               walk. A SEQ_DEFINE then makes the ranges
                          disjoint, and sequence 1 is admitted with
                          page 2 in HBM. Disjoint ranges at the time of
                          the query do not make the answer exact.
re-walk marks again       After a core reset a second RESUME waits on     ``model_rewalk_remark.txt``
                          the first walk's pages. Each re-walk marked
                          page 0 again after its error completion, so
                          the pending count grew without bound.
busy in the match stage   With busy from slots and the count-down         ``model_busy_match_window.txt``
                          register only, the cycle between the slot
                          release and the count-down answers admit 0
                          and busy 0.
========================  ==============================================  ==================================

With the readings above both models pass. At three commands and with the
port numbers as priority (lanes ahead of COMMIT and PAGE_MAP) the pipeline model found
no WALK ahead of an earlier PAGE_MAP in 21,304,349 states, but only because
its sequence read is short. The order therefore rests on the crossbar
priority and not on timing.

Each check was seen to fail once on a model with one rule changed. The table
gives the change and the check that stopped the run.

======================================================  ===========================================
Change                                                  Check that failed
======================================================  ===========================================
queued pages not allowed while admit and busy are low   admission (message model)
no exemption for a remapped range                       data (message model)
wait reads the queue and scoreboard                     pending (message model)
disjoint ranges taken at the time of the query          data (message model)
re-walk marks every page that needs to move             pending count out of range (message model)
busy without the match register                         admission (pipeline model)
FIFO high-water mark of 0 taken literally               deadlock (pipeline model)
======================================================  ===========================================
