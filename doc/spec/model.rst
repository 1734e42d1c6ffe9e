..
   ========================================================================
   model.rst: Murphi models of the page-migration protocol
   ========================================================================

The page-migration protocol is checked by two Murphi models in ``model/``,
both at the smallest size at which requests collide: two sequences that can
share one page, four pages in two residency words on two banks, two walker
lanes and two scoreboard slots. A third model checks the sequence table's
entry cache (section Sequence-table cache model). ``make model`` translates
each model with rumur, compiles the verifier with ``cc -std=c11 -O2 -mcx16
-pthread`` into ``build/model/`` and runs it on eight threads
(``MODEL_THREADS``) with a limit of five minutes.
It fails on an error, a counterexample, a time-out, a crash or a log without
the verifier's own pass line, and it prints the state count of each model.
It is not part of CI.

The access bound of release 2.1 changes only the APB client's turn at a
bank and the order in which one client takes answers from several banks.
The models have no APB client, and a lane there has one WALK at a time,
answered in the step in which its bank takes it, so neither change touches
what they hold, and they are unchanged since release 1.1.

Release 2.2 changes only the revision code and an assertion, and the models
stay as they are. The walk turn kept for the next base-layer change orders
walks and PAGE_MAPs that wait at one bank. In the models a WALK is
answered in the step in which its bank takes it, and nothing waits at a
bank, so the turn is not modelled either. The order of a walk and a
PAGE_MAP of one word that it gives is checked by the bench's
``walk_before_map`` case instead.

The table gives the last run, ``make model MODEL_THREADS=4`` on the shared
machine.

================  ==========  ===========  ========  ==================================
Model             States      Rules fired  Seconds   Deadlock check
================  ==========  ===========  ========  ==================================
``kvc_messages``  4,444,019   27,587,047   97        liveness (a quiescent state is
                                                     reachable from every state)
``kvc_pipeline``  838,273     1,936,156    40        bounded drain of 64 cycles from
                                                     every state
``kvc_seqcache``  3,285,543   29,396,259   232       bounded drain of 7 cycles from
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

Sequence-table cache model
--------------------------

``kvc_seqcache.m`` is the sequence table's entry cache cycle by cycle, with
the rules of the specification's sequence table section and the register
transfers of ``kvc_seqtab``. One step is one core clock edge, and every
register is written from the state before the edge. The model holds the
parts in the table.

====================  =========================================================
Part                  Content in the model
====================  =========================================================
count-down buffer     two slots of up to two count-downs, join and shift as in
                      the design, ``cd_ready`` high while the last slot is free
control requests      one request register for walk ends and one for walk
                      starts and table accesses, the older served first by
                      one age bit
lookup                both lanes in every cycle, the meet rule with its
                      give-way flag, one macro read a cycle with the control
                      lane's turn, the three rules that make a miss wait
lines                 three lines with tag, dirty flag, data and age, the
                      victim rule with its four exclusions
write-back            the leaving entry of a dirty victim, one cycle after the
                      fill, from the line that still holds it
holding registers     one a macro, written in the first cycle without a read,
                      and written and loaded in one cycle when full
macros                two single-port macros, a read ahead of any write
====================  =========================================================

An entry is reduced to one number, its pending count plus 4 for every walk
start or table write, which stands for the other fields that they change. A
count-down subtracts its count, a walk end adds one page, and a table read or
a walk start that waits changes nothing and leaves its line clean. Every
operation adds to the number, so the order of a count-down and a control
operation of one sequence stays free, and the reference is the plain sum of
the operations accepted so far. Each stored copy is kept relative to the
reference of its sequence, so a correct table holds the same values whatever
the reference is. A copy that no operation may read again (a clean victim, or
the macro word under a dirty line) holds no value, and reading it is an
error.

There are six sequences, four in macro 0 and two in macro 1. A miss that
waits for a write-back meeting a full holding register needs four sequences
of one macro besides those of the other two lines, so three lines and six
sequences are the smallest size at which every wait of a miss occurs. In a
cycle the environment offers a count-down, a control request, both for one
sequence, or nothing, each only while its ready flop is high. A control
request is therefore taken at the edge of its offer, and its wait is counted
from there. A count-down and a control request of two different sequences
arrive a cycle apart, and so do two control requests.

The design's eight lines always leave a victim, because at most four are
excluded. Three lines can all be excluded, so the search leaves out every
state in which a miss would then need a victim (a Rumur assumption), and the
drain check lets such a miss wait.

The model leaves out the items in the table.

============================================  ===========================================
Left out                                      Covered instead by
============================================  ===========================================
SEQ_DEFINE (always gives way, retried until   the unit bench, ``define_behind_walk``
its count is 0)
error flag, state, ready rule, ``rdy_set``,   the unit bench, which checks every output
``rdy_clr``, ``cd_track``                     against a model of the 512 entries
a table write that replaces the entry         the unit bench (the model's write adds its
                                              mark, so that its order against a
                                              count-down stays free)
count-downs and control requests of two       the same pairs a cycle apart
sequences in one cycle
a walk end and another control request taken  the same pair a cycle apart, walk end
at one edge                                   first
an offer held while its request register is   the unit bench, which times every request
full                                          from its first offer
the registered choice (two one-hot registers  the unit bench (review row E2); the model
picked by the execute stage's valid bit)      chooses from the request registers and the
                                              age bit in the lookup cycle
eight lines, five slots, counts up to seven,  not covered (the waits below are the
four macros                                   model's)
engine reset and the clearing pass            the BIST run, ``bist_with_work``
the line of the stale sequence of an empty    the unit bench (the design excludes it from
lane                                          the victims too, and the model does not)
============================================  ===========================================

Cache properties
~~~~~~~~~~~~~~~~

The model checks the properties in the table.

===========  ==================================================================
Property     Check
===========  ==================================================================
entry        The current copy of every sequence (its line, the macro word read
             for its fill, the leaving line, the holding register or the macro)
             equals the reference less the operations still on their way. A
             count-down lost, applied twice, applied to another sequence or to
             a stale copy, and a write-back lost, all break it.
stale read   A miss never reads a macro word that is not the entry's current
             copy.
copies       A cached entry is neither leaving nor held, and one line at most
             holds a sequence.
lanes        The two execute stages work on two sequences and two lines, each
             on the line of its own sequence.
buffers      A count-down joins one slot at most, and neither the count-down
             buffer nor a holding register overflows.
turn         The control lane, once refused the read, is not refused it again
             while it asks for it.
waits        The head count-down slot waits at most 4 cycles. A control
             operation is answered within 15 edges of its own offer, whatever
             is served ahead of it.
deadlock     With no new input, the lanes, the write-backs and the holding
             registers are empty within 7 cycles from every state.
===========  ==================================================================

The waits are the smallest that pass at this size. Cover points make the run
fail unless each of these is reached: a held write-back, a write-back meeting
a full register, a count-down and a control operation waiting for their own
entry, a miss waiting for a write-back that meets a full register, the lanes
meeting on one sequence, both lanes executing with a fill, the control lane's
turn to read, an older walk start or table access served ahead of a waiting
walk end, and a full slot followed by a second slot of its sequence. A run by
hand with a control limit of 40 and a cover point at every wait found the
longest control wait to be 15 edges for a walk end and for a walk start or
table access alike, in the same 3,285,543 states.

The 15 edges are a wait measured at the model's size and prove nothing about
the 141 edges that the specification derives for the full-size table (section
Control wait). The stall terms of that derivation grow with the lines, and
with L lines an operation holds the lane for at most 2L + 7 cycles (23 at
eight lines). In the model at most one operation is served ahead of another,
because each of the two kinds has one request register and an offer is taken
at once. The terms then give 1 + 2(2L + 7) + 2 = 4L + 17 edges, which is 29
at three lines, and the model finds no wait beyond them. ``make
model-seqcache-wide`` runs the same checks with seven sequences, five of them
in macro 0, where the longest control wait is 23 edges and the longest drain
8 cycles (9,450,709 states, 1,390 seconds on four threads, with a limit of 40
minutes). A run by hand of that size with cover points at every wait reached
exactly these figures, so they are the smallest limits that pass there.

Cache findings
~~~~~~~~~~~~~~

The model found no error in the rules of the sequence table as they stand.
With the control lane's turn cleared by any cycle in which the lane does not
ask for the read, which was the rule before the change of row T1 of the
design review, it finds the case of that row. Count-down misses in every
other cycle refuse a walk end the read, and in the cycles between, a
write-back that meets a full holding register makes the walk end wait and
clears its turn. With five sequences in macro 0 and a limit of 30 edges, a
run by hand on the model of release 1.0 found a walk end waiting 31 edges in
that way (1,626,979 states). That rule is seeded fault 5 below.

Release 1.0 served walk ends first and counted the wait of a walk start or
table access from the answer of the last walk end served ahead of it.
Counted from its own request, a table write waited more than 30 edges in a
run by hand of that model (4,842,030 states), while walk ends of other
sequences arrived every five or six cycles and each was served first, taking
the lane's turn and give-way flag (review row T14). Release 1.1 serves the
older request first and bounds every wait from its own offer. The rule of
release 1.0 is seeded fault 6, which stops the check when a table write has
waited 16 edges behind three walk ends taken after it.

Cache seeded faults
~~~~~~~~~~~~~~~~~~~

``make model-seqcache-bad`` runs the model with one rule changed at a time
and passes only if each run stops at the check named in the table. The table
gives the run with ``MODEL_THREADS=4``.

=====================================================  =====================  ==========
Change                                                 Check that stopped it  States
=====================================================  =====================  ==========
a miss does not wait for its own entry in the          stale read             110,609
holding register
the victim may be the line of the next count-down      deadlock (drain        1,954,223
                                                       within 7 cycles)
a control operation that gave way does not go first    waits                  3,415,835
a miss does not wait for a write-back that meets a     holding register       167,589
full register                                          overflow
the control lane's turn ends with any cycle in which   waits                  3,231,581
it does not ask for the read
a walk end is served ahead of an older walk start or   waits                  2,760,109
table access (the rule of release 1.0)
=====================================================  =====================  ==========
