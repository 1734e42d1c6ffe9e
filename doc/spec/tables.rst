..
   ========================================================================
   tables.rst: crossbar, residency banks, sequence table, ready vector
   ========================================================================

Crossbar
--------

The crossbar (``kvc_xbar``) connects eight clients to the eight residency
banks. Each client drives its request from its own flops. The crossbar
chooses one request for each bank in every cycle and holds it in a register
beside that bank, and it routes each bank's answer to a register beside the
client. Page ``p`` is in bank ``p[3:1]``, word ``p[11:4]``, half ``p[0]``.

The ports of the crossbar are listed below.

======  =================  =====================================================
Port    Client             Operations
======  =================  =====================================================
0 to 4  walker lanes       WALK_RESUME, WALK_OFFLOAD
5       completion         COMMIT, never answered
6       intake             MAP
7       APB                READ, WRITE
======  =================  =====================================================

Request path
~~~~~~~~~~~~

A request is taken when the bank register is empty or is emptied into the
bank's operation queue in the same cycle (``bank_req_ready``). Taking a
request into the bank register is called a load. Among the requests for one
bank the order below wins at each load, highest first.

==========  ===========================================================  ================
Rank        Request                                                       Turn flop
==========  ===========================================================  ================
1           APB, when the bank's APB turn is set                          ``apb_waited``
2           port 5, COMMIT
3           a walker lane, when the bank's walk turn is set               ``walk_waited``
4           port 6, MAP
5           port 7, APB
6           a walker lane, ports 0 to 4
==========  ===========================================================  ================

COMMIT goes ahead of every other client's ordinary request because a
stalled COMMIT holds the completion path and, in the end, ``cpl_ready``. An
APB request that loses a load for any reason sets the bank's APB turn, and
it goes first at the bank's next load. A MAP that wins a load while a lane
wants the bank sets the bank's walk turn, and the next load that no APB turn
or COMMIT takes goes to a lane. A lane then wants the bank, because lanes
hold their requests (``a_walk_turn_lane``). Each turn is cleared by the load
that it gives. The APB client has one request at a time, so it loses at most
one load for each access. The engine reset clears both turns, the rotation
pointer and ``lane_waiting``. An APB turn left set by an access that the APB
domain's reset withdrew is taken by the next access to that bank, which then
passes at most one COMMIT without having lost a load.

A load that goes to a lane, by the walk turn or as the lowest rank, is given
in rotation. A lane is waiting at a bank when it wanted the bank in the
previous cycle and was not taken. Among the waiting lanes the load goes to
the first after the lane that the bank served last (``lane_last``, no lane
after reset, so that lane 0 comes first). A lane whose request is new in
this cycle takes a lane load only when no lane is waiting, and then the
lowest new lane wins. A lane holds its request until it is taken, so a
waiting lane still wants the bank. The rotation is chosen from the two
registers ``lane_waiting`` and ``lane_last`` alone, so behind the requests it
adds only the choice between the rotation and the rank order, which those
registers select. The ends that the grant reaches lost no gate level in the
trial layout (run record 36). Without the rotation, lanes that come back to a
bank sooner hold a higher lane off without limit wherever a PAGE_MAP stream
pauses.

``req_ready`` is high only for the request that wins its bank in that cycle.
It depends on every client's valid and bank number, on the bank register and
on the turn and rotation registers, and on nothing else. A client has at most
one request in its register, so requests from one port to one bank are
served in order. The crossbar writes the winning port into the request's
``port`` field, and the bank number is implied by the register.

Walk bound
~~~~~~~~~~

Let a lane offer a request to bank b from cycle t0. The loads of b that go
to MAPs or to other lanes before the lane is taken are bounded as follows.

- Other lanes take at most four loads. The first load after t0 may go to a
  lane that was waiting or to a lower lane that is new in the same cycle.
  From the next cycle on the lane is waiting, so new lanes take no more lane
  loads, and the rotation moves past each other lane at most once before it
  reaches the lane. Each of those lanes is served at most once, because a
  lane served goes behind the lane in the rotation.
- MAPs take at most five loads. A MAP that wins a load while the lane waits
  sets the walk turn, so the next load that no COMMIT or APB turn takes goes
  to a lane. At most one MAP load therefore stands before each of the at
  most five lane loads up to and including the lane's own.

The lane is therefore taken at the latest at the tenth load of b that goes
to a MAP or a lane, nine of them ahead of its own, whatever the arrival
pattern of MAPs (a stream with pauses of any length, or none) and of the
other lanes. Each COMMIT and each APB load of b in the window adds one load.
The crossbar asserts this bound for every lane at every bank
(``a_walk_bound``), counting only the MAP and lane loads.

An operation that answers starts only when an answer entry is free, so the
operation in progress and the buffered answers are at most two together.
The queue takes the bank register's request each time it has room, and the
bank starts one operation every two core cycles while its answers are
taken. Under a stream the loads come in bursts while the queue has room and
then one for each operation started, so k loads take at most 2k core cycles
after the operation in progress, and the lane is taken within
2 x (10 + C + A) + 2 core cycles of t0, where C and A
count the COMMIT and APB loads of b in the window and the last two cycles
are the operation in progress. Its read then follows at most the four
operations of the queue, 8 cycles more, and its answer is taken within
eight cycles (answer path below). Where other clients hold the bank's
answers back, an operation can take up to eight cycles, and the same counts
give 8 x (10 + C + A) + 8 cycles to the load and 32 more to the read. A
walk visits one bank for each residency word of its range, so a walk of n
words takes at most n times the visit's bound, and the lane's later walks
wait for it.

The APB client offers at most one access in any 39 core cycles at 1.0 GHz
and 47 at 1.2 GHz (four ``apb_pclk`` cycles less one core cycle of
synchronizer spread), so A is at most one for each such span of the window.
COMMITs to one bank are bounded by the migrations already marked, queued or
in flight, one for each page.

Under walks a MAP stream keeps at least every second load of the bank that
no COMMIT or APB load takes, one MAP every four core cycles while lanes
want the bank and no COMMIT or table access comes, and every load while no
lane wants it. The walk turn changes the order only where a MAP meets a
lane that wants the same bank, and the rotation changes only which lane is
served first, so the number of operations that the banks perform is
unchanged. The workload keeps one descriptor, one admission and two
residency updates a cycle, and one descriptor a cycle with out-of-order
completions.

A COMMIT loses at most one load of its bank, to an APB turn, because it
ranks above every other request and the APB client has one request at a
time (``a_commit_bound``). From the cycle in which it reaches the head of the
completion unit's commit queue, a COMMIT waits for the bank register to
empty (the queue takes it within two core cycles while answers flow, eight
when they are held back), for at most one APB-turn load, and for its own
load: at most 4 core cycles, and 16 where answers are held back. The
top-level testbench checks every completion at ``cpl_ready`` against this
bound, counted for the commits ahead of it in the queue.

Answer path
~~~~~~~~~~~

Each bank offers one answer a cycle from its own answer buffer. Each client
takes one answer a cycle, round robin over the banks: the first bank after
the one it last took from that has an answer for it. The crossbar signals
``bank_rsp_ready`` to that bank. The answer register of the client loads in
every cycle, and ``rsp_valid`` is high for one cycle per answer. Clients take
every answer. A client's answers can arrive in another order than its
requests when they come from different banks, and the tag identifies them.
Port 5 has no answer register.

A bank's answer is taken within eight cycles, counting the cycle in which it
is first offered, because each of the seven other banks can be taken from at
most once before it. With a fixed order, two lower banks that answer one
client in turn would hold a higher bank's answer back for as long as they
run, and with it every answer queued behind it in that bank, the APB answer
included.

Residency-table access bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An APB access to the residency table is one READ or WRITE at the bank that
holds the page. From the cycle t0 in which the APB client first offers it, at
most six operations of that bank are served ahead of it: one in the bank
register, four in the operation queue and one COMMIT, MAP or walk-turn load
that wins the next load before the APB turn. Up to two answers of earlier operations can
already be in the bank's answer buffer at t0, and the buffer is emptied in
order. The APB client has one request at a time, so its own answer is taken
in the cycle it reaches the head of the buffer. The table derives the core
cycles from t0 to the answer in the APB client's answer register.

===============================================  ==========  ==================================
Step                                             Cycles      Derivation
===============================================  ==========  ==================================
First answer in the buffer, offered before t0    7           round robin, eight cycles from
                                                             its first offer
Second buffered answer and the six operations    56          seven answers, each taken within
ahead, each until its answer is taken                        eight cycles of reaching the head;
                                                             a COMMIT has none and takes less
Own answer at the head                           0           the APB client takes it at once
Client answer register                           1
Core half                                        64
===============================================  ==========  ==================================

The worst case reaches the 64 cycles exactly: every answer ahead waits its
full eight cycles for other banks' answers to the same client, and the
operations ahead arrive in the order that keeps the buffer full. The APB
side adds four ``apb_pclk`` cycles to every access held in the core domain,
so a residency-table access ends within 4 + 64 core cycles. That is 11
``apb_pclk`` cycles at 1.0 GHz and 100 MHz (6.4 for the core half, rounded
up, with 6 core cycles to spare) and 10 at 1.2 GHz. The interface states 11
for both grades.

The bound costs the sustained rates little. An APB access takes at least four
``apb_pclk`` cycles, so the APB client offers at most one operation every 40
core cycles at 1.0 GHz and every 48 at 1.2 GHz, 0.63% of the four operations
a cycle that the eight banks can perform. Each access passes at most one
operation at one bank. The operation passed waits behind the access,
for up to eight cycles when the access must wait for an answer entry, and a
COMMIT that would have joined the one passed can then cost a read-modify-write
of its own. The round robin changes only the order in which one client takes
answers from different banks, and each client still takes one answer a
cycle. The workload keeps one descriptor, one admission and two residency
updates a cycle, and one descriptor a cycle with out-of-order completions.
With table accesses beside it, each access displaces at most one bank
operation, so a window of the workload completes at most two migrations
fewer per access than one a cycle.

Residency banks
---------------

Each bank (``kvc_resbank``) holds one ``kvc_sram_256x64`` (``u_sram``) with
two page entries a word, a four-entry operation queue and a two-entry answer
buffer. Every operation is an atomic read-modify-write of one word. The
single-port macro reads in the issue cycle and writes two cycles later, so a
bank performs at most one operation every two cycles.

Operations
~~~~~~~~~~

The table gives what an operation does to each half selected by ``mask``. The
answer always carries the word as it was before the operation.

==============  ===================================================================
Operation       Effect on a selected half
==============  ===================================================================
WALK_RESUME     last-use = step. Marked if the tier is not SRAM and the page is
                not in flight, and then set in flight. Foreign if it was in
                flight.
WALK_OFFLOAD    as WALK_RESUME, but marked if the tier is SRAM
COMMIT          in flight cleared. Without error also tier and frame from the
                request, and dirty cleared for a prefetch.
MAP             refused if in flight. Otherwise the given entry with in flight 0
                and last-use 0.
READ            none
WRITE           the given entry
==============  ===================================================================

Queue and issue
~~~~~~~~~~~~~~~

An operation enters the queue when the bank takes it and leaves after its
write-back. The read and modify stages hold only its index, and read the
operation from the queue. ``req_ready`` is a flop that is high while the
queue has room for one more entry at the next edge.

The oldest operation not yet issued starts its read in a cycle with no
write-back. When nothing is waiting, the operation in the bank register
starts its read in the cycle it arrives. An operation that needs an answer
also needs an answer entry. Entries are reserved at issue, so the modify
stage never waits for the crossbar.

The table gives the stages of one operation issued in cycle c.

======  ===============  =============================================================
Cycle   Stage            Work
======  ===============  =============================================================
c       issue            macro read, index to the read stage
c+1     read             read data on ``rdata``, registered at the end of the cycle
c+2     modify           new word and answer computed, macro write
c+3                      answer in the buffer, entry freed
======  ===============  =============================================================

Hazards
~~~~~~~

Reads can start in two consecutive cycles, after which two write cycles
follow. The second read then misses the first operation's write when both
are on one word, so the modify result of the first replaces the read data of
the second as it is registered. No other pair of operations overlaps in a
way that needs it.

A COMMIT joins the last queued operation when that is a COMMIT to the other
half of the same word and has not reached its modify cycle, even if its read
has started. The two halves keep their own tier, frame, error and prefetch in
the entry, so a pair of completions in page order costs one read-modify-write.
A merged COMMIT takes no entry and does not issue. Only the last entry is
joined, so no operation on that word is passed.

Sizes
~~~~~

The sizes of the bank follow from its rates.

=========================  ==================================================================
Size                       Derivation
=========================  ==================================================================
Queue, 4 entries           two operations in flight (read and modify) and two waiting, so a
                           bank absorbs a COMMIT pair and two WALKs arriving together
Answer buffer, 2 entries   two answered operations can be between issue and answer, and the
                           buffer drains at one a cycle
Rate, 0.5 a cycle          two macro accesses an operation, measured 0.501 with one lane on
                           one bank (unit bench)
=========================  ==================================================================

Sequence table
--------------

The sequence table (``kvc_seqtab``) is the only writer of sequence entries.
Sequence ``s`` lives in ``g_seqmem[s[1:0]].u_sram``, a ``kvc_sram_128x64``,
at word ``s[8:2]``. In front of the macros sits an eight-line write-back cache
of whole entries, and every operation is done in the cache. Each macro has a
holding register for one write-back. Two lanes look up
the cache in every cycle. The count-down lane serves ``cd_*``, and the control
lane serves walk ends, walk starts, table accesses and definitions in the order
described under Control lane choice.

Inputs
~~~~~~

Count-downs enter a buffer of five slots, and each slot holds a sequence, an
error flag and a count of up to seven count-downs. A count-down joins the
slot of its sequence when that slot has room and is not leaving in this
cycle, and takes the next free slot otherwise. ``cd_ready`` is a flop, low
when the last slot will be taken. The count-down lane executes the head slot
with its whole count, so a lane that has waited a cycle catches up as soon
as count-downs of one sequence meet in the buffer. Each control request has a one-entry
request register, which it keeps until its execute cycle ends. Every
``*_ready`` output of the table is a flop, low while ``run`` is low.

Pipeline
~~~~~~~~

The table gives the cycles of an operation whose request entered its buffer
at edge g, with no stall.

======  ===========  ==================================================================
Cycle   Stage        Work
======  ===========  ==================================================================
g       lookup       compare with the eight tags. On a miss, read the macro and
                     give the sequence a victim line.
g+1     execute      entry from the line, or from ``rdata`` after a miss. Update,
                     ready rule, line written at the end of the cycle.
g+2     outputs      ``rdy_set``, ``rdy_clr``, walk-start and table answers,
                     ``def_done``
======  ===========  ==================================================================

A miss costs no cycle, because the lookup cycle is also the macro read. The
victim's tag is replaced at the end of the lookup cycle, and a dirty victim
leaves its line in the next cycle, when the line still holds its data. One
miss, of either lane, reads the macros in a cycle. The count-down lane reads first, unless the
control lane has been refused the read. The control lane keeps that turn
through any wait on a holding register until its operation goes, so it is
refused at most once.

A read has its macro first. The victim's entry is written to its macro in the
cycle it leaves the line when that macro is not read and its holding register
is empty. Otherwise the entry waits in the holding register, and a held entry
is written in the first cycle without a read of its macro. A miss waits while
its own entry is leaving the line or is held, and while the victim leaving in
this cycle goes to the miss's macro and that macro's holding register is full.
That rule keeps the holding register from overflowing and lets the held entry
out, because a full register is written and loaded in one cycle. A miss that
waits leaves the read to the other lane. The engine reset clears the lines
and the holding registers, and the clearing pass that follows it rewrites
the macros.

The cache is fully associative. Every lookup that executes counts as a use,
and the victim is an empty line, or else the least recently used line. Lines hit
by a lookup in the same cycle and lines in the execute stage are never
chosen, nor is the line of the count-down in buffer slot 1, which would
otherwise wait for its own entry to leave. At most four lines are excluded,
so a victim always exists.

The count-down lane looks up the entry in buffer slot 0, and its compare is
qualified by that slot's valid bit, as the slot 1 exclusion is by slot 1's,
so with the buffer empty no line is held back for either. Before release 2.3
the compare ran on slot 0's sequence number while the slot was empty. A pop
shifts the slots down and zeros in at the top, so an empty slot 0 holds the
number shifted down from slot 1: an older sequence number, or 0 once the
zeros have reached it, and after power-up an unknown value until the first
count-down. The line of that sequence was held back. Victims, write-back
reads and the cycle of a later commit can therefore differ from release 2.2
after the buffer drains, in ordinary traffic too. No value at the ports
changes, only the cycle of some answers (interface, completions). The control lane's
compare is left as it was: with no request its sequence number is 0, which
holds back the line of sequence 0 while the lane is idle. The cache model
qualifies that compare too, so it can choose another victim there; the
model checks ownership, order and the waits, which do not depend on which
line is chosen.

Operations
~~~~~~~~~~

The table gives the effect on the entry and on the ready bit.

==============  ======================================================================
Operation       Effect
==============  ======================================================================
count-down      pending - n for a slot of n count-downs. With error in any of them,
                the error flag is set and the ready bit cleared. Otherwise the
                ready rule is evaluated.
walk end        pending + count, walking cleared, ready rule evaluated
walk start      answered with wait = 1 and no change when pending is not 0 and the
                sequence is offloading (for a RESUME) or resuming (for an OFFLOAD).
                Otherwise state and deadline set, walking set, error cleared for a
                RESUME, ready bit cleared. The answer carries the entry as written.
table read      answered with the entry
table write     the entry replaced, reserved bits dropped, ready bit unchanged.
                Answered with the entry as written.
define          when pending is 0 and walking is clear, the entry becomes base,
                length and zero elsewhere (idle), the ready bit is cleared and
                ``def_done`` pulses. Otherwise it stays held and is tried again.
==============  ======================================================================

The ready rule is the one of the interface document (Dholak-KVC interface,
section Ready rule). At a walk end, pending + count = 0 is found without a
carry chain, from (a XOR b) = ((a OR b) shifted left by one).

Hazards
~~~~~~~

Both lanes can execute in one cycle on two different sequences, so
``rdy_set`` and ``rdy_clr`` carry up to two of each a cycle, index 0 from the
count-down lane and index 1 from the control lane. When the lanes meet on one
sequence, hit or miss, the count-down goes first and the control operation
waits a cycle. A control lane that has given way once goes first in the
next cycle, except with a define, which always gives way, since it waits for
the count-downs. The operation that gave way, or that was refused the read, is
still the oldest in the next cycle, so the turn stays with it until it goes.
The order of a count-down and a control operation of one
sequence that meet is therefore free (Dholak-KVC interface, section
Completion link). An operation executes on the line that the previous cycle
wrote, so a run of count-downs of one sequence needs no forwarding.

Control lane choice
~~~~~~~~~~~~~~~~~~~

The control lane serves the oldest waiting walk end, walk start or table
access. A request waits from the edge the table takes it until the edge its
lookup goes, so a request in its execute cycle does not wait. Requests taken
at the same edge are ordered walk end, walk start, table. A define is served
only in a cycle in which none of the three waits, because it retries until
the count-downs of its sequence are done. A define therefore never holds the
lane: it leaves the lane at the edge another kind is taken, and its turns
after giving way or a refusal pass to that operation. An operation of the
three kinds that gives way or is refused the read stays the oldest, so it
keeps the lane until it goes. Three age bits order the three kinds.

Between kinds, operations go in the order the table takes them. The walker
sends a later command of a sequence to the table only after the table has
taken the walk end of its walk (section Page walker), so a walk start never
passes the walk end of its sequence. Software must not write an entry over APB
while its sequence is walking or has a definition waiting.

The choice is registered, so that no gate lies between the execute stage's
valid bit and the request multiplexer beyond a two-way select. Two one-hot
registers hold the next cycle's choice, one for the case that the present
choice goes and one for the case that it does not, and the execute stage's
valid bit picks between them. Both are computed from the next state of the
request registers and age bits, without the lookup result, and the one for
the case that the present choice goes leaves that choice out. An engine reset
clears both, the request registers and the turns.

Release 1.0 served the kinds in a fixed priority (walk end, walk start, table,
define), with the turns after giving way and after a refusal kept by the lane.
Walk ends that kept arriving could then hold a walk start or table access
without a bound counted from its own request.

Control wait
~~~~~~~~~~~~

A walk end, walk start or table access is answered at most 141 edges after it
is first offered, whatever the count-downs and the other control requests do.
A walk end is answered when its execute cycle ends, which ``wend_ready`` shows
by rising. A walk start is answered at ``wst_rsp_valid`` and a table access at
``tbl_rsp_valid``. A definition has no bound, because it waits for the
count-downs of its sequence and for cycles in which no other control request
waits.

The bound holds while ``run`` is high. A request that is held while ``run`` is
low is still served, and an engine reset drops every held request together
with the requesting units' state. The bound then counts from the later of the
offer and the rise of ``run``.

An operation of the three kinds holds the lane from the first cycle it is
chosen until the cycle it goes. The table gives the longest stalls in that
time. The holding-register waits are limited by the eight lines. A count-down
miss on the operation's macro whose victim is not a dirty line of that macro
adds one such line, and a miss on another macro whose victim is one takes it
away.

=======================  =====  ===============================================
Stall                    Edges  Longest case
=======================  =====  ===============================================
entry leaving a line     1      its own entry, or a victim of either lane's
                                previous miss, leaves in its first lookup
holding register         19     its own entry held, at most 10: eight
                                count-down misses on its macro that add a dirty
                                line of it, one that evicts such a line, and
                                the cycle that writes the held entry. Victims
                                to a full holding register, at most 10 with no
                                held entry before them. A chain that starts
                                with its entry held ends on the write cycle,
                                so the two add up to at most 19
refusal                  1      the count-down lane reads first once, and
                                never again for the same operation
same sequence            1      it gives way once to a count-down of its own
                                sequence, and then hits
total                    22
=======================  =====  ===============================================

An operation therefore holds the lane for at most 23 cycles, its go cycle
included, and the next choice takes the lane in the following cycle. At most
five operations are served ahead of it. At its offer, one of each other kind
and its own kind's predecessor in the one-entry request register can wait. Its
own request is taken two edges after that predecessor's go, and by then one
more of each other kind can have been taken ahead of it. The table adds up the
bound.

=======================  =====  ===============================================
Term                     Edges  Case
=======================  =====  ===============================================
offer to first choice    1      the lane chooses from the request registers
operations ahead         115    five, at 23 cycles each
own operation            23     chosen until it goes
execute and answer       2      as in the pipeline table
total                    141
=======================  =====  ===============================================

The unit bench measures every walk end, walk start and table access from its
own first offer in every case, fails above 141 edges and prints the worst wait
of each case. With no stall and nothing ahead, an operation is answered two
edges after its offer, as in the pipeline table, so the bound's own terms
leave two edges of margin. The top-level testbench checks the bound on every APB table
access, converted to ``apb_pclk`` cycles.

Count-down tracking
~~~~~~~~~~~~~~~~~~~

``cd_track`` shows every count-down from the edge the table takes it until the
edge at which its ``rdy_set`` appears. Tracks 0 to 4 are the buffer slots,
and track 5 is the execute stage. In the cycle after
the execute stage the set is visible to admission through the bypass, and
from the next cycle on through the ready flop.

Measured rates
~~~~~~~~~~~~~~

The unit bench (``make unit-seqtab``) offers one count-down every cycle and
checks every output against a model of the 512 entries. Consecutive
sequences cycle through the four macros, and sequences of one macro share
``s[1:0]``. The table gives its rates at seed 1. Seeds 2 and 3 give the same
figures, except 0.985 and 0.977 for the random stream, 0.801 and 0.824 for
the random stream with control operations, and 0.441 at seed 3 for sixteen of
one macro with control operations.

======================================================  ====================
Count-down stream                                       Count-downs a cycle
======================================================  ====================
one sequence                                            1.000
three sequences in runs of 1 to 6, either placement     1.000
with walk starts, walk ends and table accesses          1.000
walks on random sequences with their completions        1.000
eight sequences in runs of 1 to 4, either placement     1.000
five or eight sequences in turn, either placement       1.000
sixteen consecutive sequences in turn                   1.000
sixteen sequences of one macro in turn                  0.500
sequences drawn at random from all 512                  0.989
copy completions, walks of 8 to 32, latency 16 to 56    1.000
control hazards, waits and errors                       1.000
sixteen of one macro in turn, with control operations   0.434
sequences drawn at random, with control operations      0.819
======================================================  ====================

The two streams with control operations offer a walk start, which ends at
once, and a table read in about one cycle in ten each, on 32 sequences of the
stream's macro or of all four.

Sixteen sequences of one macro in turn miss on every count-down, and each
miss needs a read and a write-back on the same single-port macro, so 0.5 is
that macro's limit. Control operations that miss on that macro take some of
its reads, and each refused one then goes ahead of the count-downs. Random
sequences miss on most count-downs, and a miss
waits only when two fall on one macro close together.

Sizes
~~~~~

The sizes of the table follow from the out-of-order completion traffic of
the requirements: one descriptor and one completion a cycle, walks of at
least 8 pages, and completions 16 to 56 cycles after issue.

==========================  ==================================================================
Size                        Derivation
==========================  ==================================================================
Cache, 8 lines              completions spread over 40 cycles and walks of at least 8 pages
                            put count-downs of about six sequences in flight, with one more
                            line for a walk start, and the victim rule excludes four lines
Holding registers, 1 each   a second victim for a macro whose register is full stops that
                            macro's read, so the register empties in the same cycle
Count-down buffer, 5 slots  count-downs of about six sequences interleave; a slot per
                            sequence but the one executing lets every arrival join a slot
                            while the lane makes up a lost cycle
Count per slot, up to 7     a three-bit count; a full slot is followed by a new one
==========================  ==================================================================

Ready vector
------------

The ready vector (``kvc_ready``) holds 512 ready flops at the west edge and
answers one admission query a cycle. A set and a clear of one sequence never
come in one cycle. ``adm_req_ready`` is ``run`` delayed by one flop.

Admission pipeline
~~~~~~~~~~~~~~~~~~

The table gives the cycles of a query accepted at edge k.

======  ============  =====================================================================
Cycle   Register      Work
======  ============  =====================================================================
k       query         ``query_seq`` to the scoreboard, which registers its busy flag
k+1     read          ready bit through the 512-to-1 multiplexer, ORed with this cycle's
                      ``rdy_set`` for the sequence. Busy from ``sb_busy`` and from the
                      ten count-down tracks.
k+2     answer        ``adm_rsp_*`` from flops at the west edge
======  ============  =====================================================================

``sb_busy`` in cycle k+1 holds the scoreboard as it was in cycle k. The ready
bit, the bypass and the tracks are all taken in cycle k+1.

Completion to admission
~~~~~~~~~~~~~~~~~~~~~~~

A count-down taken by the sequence table at edge g sets the ready bit through
the bypass in cycle g+2, so a query read in that cycle is answered with admit
at edge g+3. The completion that sets the bit must therefore reach the table
by edge a+9, for a completion accepted at edge a, to be seen by the answers 12
cycles after it. A count-down that waits for a macro port or for the control
lane sets the bit a cycle later.

Sizes of the table units
------------------------

Synthesis of each unit alone at the slow corner gives the figures below,
with every input of the unit free. In the block, fields that a client drives as
constants fold away in the crossbar.

==========  =========  ======  ============================================
Unit        Registers  Cells   Worst path
==========  =========  ======  ============================================
crossbar    1,198      8,456   bank answer to ``bank_rsp_ready``
one bank    501        1,932   read stage to the forwarded read data
table       609        3,886   execute lane from ``rdata`` to a line
ready       545        3,336   read register to ``adm_rsp_admit``
==========  =========  ======  ============================================
