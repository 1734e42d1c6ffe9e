..
   ========================================================================
   walk.rst: schedule intake and page walker
   ========================================================================

Schedule intake
---------------

The intake (``kvc_intake``) sits at the west edge. It takes one command a
cycle from the schedule link, decodes it, keeps the ordering rules of the
interface document (Dholak-KVC interface, section Schedule link) and sends
each command to one of three output registers: the walk command to the walker,
the PAGE_MAP request to crossbar port 6, and the sequence definition to the
sequence table. Every output comes from a flop.

Pipeline
~~~~~~~~

A command passes three registers. The table gives the edge at which each
step takes place for a command accepted at edge k with nothing ahead of it.

======  ===================  ====================================================
Edge    Register             Content
======  ===================  ====================================================
k       skid buffer          the 48 command bits that any opcode defines
k+1     decode register      command kind, bad-command flag, fields
k+2     output register      walk command, PAGE_MAP request or definition
k+3     (far side)           earliest transfer to the walker, crossbar or table
======  ===================  ====================================================

The skid buffer holds two commands, so ``sched_ready`` is a flop and the link
still runs at one command a cycle. ``sched_ready`` is loaded with ``run`` and
room for one more command, so it falls one cycle after ``run`` falls. A
command taken in that cycle is dropped by the engine reset that ends every
BIST run. The decode register loads whenever it is empty or its command
leaves, and each output register reloads in the cycle its content is taken,
so back-to-back PAGE_MAPs and walk commands of different sequences go at one
a cycle. The 48-bit skid entries and the decode register are clock-gated by
their load enables.

Decode
~~~~~~

Commands that are dropped and counted (``ev_bad_cmd``) are listed in the
table. A NOP is dropped without an event.

==============  ===============================================================
Opcode          Bad when
==============  ===============================================================
SEQ_DEFINE      length is 0, or base + length is above 4,096
OFFLOAD         destination tier is 0 (SRAM) or 3 (unmapped)
5 to 15         always
==============  ===============================================================

A RESUME goes to the walker with destination tier 0. Reserved bits are not
stored.

Ordering
~~~~~~~~

The command in the decode register is the head of the line. It leaves only
when every rule in the table allows it, and nothing behind it passes.

============================  ================================================
Head command                  Waits while
============================  ================================================
any                           a SEQ_DEFINE has been sent and ``def_done`` has
                              not yet come, or ``run`` is low
RESUME, OFFLOAD, SEQ_DEFINE   its sequence is busy in a lane or is in the
                              walk command register, or a PAGE_MAP is
                              unanswered
PAGE_MAP                      15 PAGE_MAPs are unanswered, or the request
                              register is full and not taken this cycle
============================  ================================================

A PAGE_MAP counts as unanswered from the edge it enters the request register
until its answer (``map_rsp_valid``) arrives. The answer's ``refused`` flag
gives the one-cycle event ``ev_map_refused``. A PAGE_MAP that follows a RESUME
may reach its bank before, during or after that walk, which the interface
document allows.

The walker raises ``lane_busy`` for a sequence from the edge after it takes
the walk command, and the walk command register covers the cycle in between.
The lane drops ``lane_busy`` at the edge the sequence table accepts the walk
end. A later command of the same sequence therefore reaches the sequence
table after that walk end.

Page walker
-----------

The walker (``kvc_walker``) holds five lanes (``kvc_walk_lane``), one
walk-start and one walk-end request register shared by the lanes, the insert
order of the lanes, and a two-entry skid buffer in front of the prefetch
queue's insert port. A walk command goes to the lowest free lane, and
``cmd_ready`` is high while any lane is free and ``run`` is high.

Lane states
~~~~~~~~~~~

Each lane steps through the states in the table.

==========  ==================================================================
State       Action
==========  ==================================================================
idle        free, takes a walk command
start       asks for a walk start, lowest lane first
sent        waits for the walk-start answer
pause       told to wait, asks again at the next retry tick
setup       computes the first and last residency word and their masks
walk        sends WALKs, takes answers, pushes marked pages
end         asks for a walk end with the number of marked pages
ending      waits until the sequence table takes the walk end
==========  ==================================================================

The walk-start answer with ``wait`` set means that the sequence still has
migrations of the other kind outstanding. The lane keeps the sequence busy
and asks again at the next retry tick, which comes every 32 cycles.

Walk
~~~~

A walk covers pages base to base + length - 1. Page ``p`` is half ``p[0]`` of
residency word ``p[11:1]``, which is word ``p[11:4]`` of bank ``p[3:1]``. The
first word's mask leaves out half 0 when the base is odd, and the last word's
mask leaves out half 1 when the last page is even. A range that runs past page
4,095 (possible only through a raw table write) is cut at 4,095. A walk of
length 0 sends nothing and ends at once with a count of 0.

Each WALK request carries the fields in the table. The rest are 0.

==========  ==================================================================
Field       Value
==========  ==================================================================
port        lane number
tag         one of six tags of the lane
op          BANK_WALK_RESUME or BANK_WALK_OFFLOAD
bank, word  from the residency word
mask        halves of the word inside the range, or the foreign halves
step        deadline [11:0]
tier        destination tier (0 for a RESUME)
==========  ==================================================================

A tag names one WALK in flight and holds its word. The answer's ``marked``
halves are written as one pair entry of the push buffer, with the old tier,
dirty flag and frame of each half. When the answer has ``foreign`` halves,
the tag keeps its word, takes the foreign halves as its mask and waits for the
next retry tick. The word is then walked again with that mask, ahead of new
words, until no foreign half remains. A page found foreign belongs to an
earlier migration, possibly of another sequence, so the walk ends only after
that migration has completed (design review finding R4). Spacing the re-walks
by the retry tick keeps a long wait from taking bank accesses from the
completions.

The walk ends when every word has been sent, every tag is free and the push
buffer is empty. The count of marked pages then goes to the sequence table.
Waiting for the push buffer keeps each lane's pages to one deadline and
sequence, and puts every page of a walk into the queue before any later
command of the same sequence reaches the sequence table.

Push buffer and credits
~~~~~~~~~~~~~~~~~~~~~~~

The push buffer of a lane has six pair entries (12 pages). A WALK is sent only
while the entries in use and the WALKs in flight number fewer than six, so an
answer always finds an entry (design review finding R1). An answer with no
marked page returns its entry at once. An entry is freed when its last marked
page is inserted. A tag waiting to walk a word again holds no entry.

Sustained, a lane sends one WALK every two cycles and inserts one page a
cycle. An entry is held from the WALK's issue to the insert of its second
page, which is the crossbar and bank round trip L plus four cycles in the
lane (issue register, push, insert, credit return). One page a cycle needs
2E / (L + 4) of at least one for E pair entries.

==========================  ====================================================
Round trip                  Pages a cycle, one lane alone (unit bench)
==========================  ====================================================
5 edges, 4 pair entries     0.889
5 to 8 edges, 6 entries     1.000
9 edges, 6 entries          0.923
==========================  ====================================================

The round trip through the crossbar and an idle bank is 5 edges, from the
edge the crossbar takes the request to the edge the lane takes the answer,
measured on the integrated design with completions running. Four pair
entries (8 pages) reach only 0.889 pages a cycle. Six entries
leave three cycles for queueing in a bank behind COMMITs, and the integrated
design inserts one page a cycle for a 2,048-page sequence resumed alone.

Insert order
~~~~~~~~~~~~

One page is offered to the prefetch queue a cycle. Among the lanes with pages
waiting, the page of the earliest deadline goes first, by signed 16-bit
difference, and between equal deadlines the page of the lane whose walk
started first. The order of each pair of lanes is a flop, written when the
later of the two enters setup, from a subtractor on the two deadlines. A lane
is chosen when its order bit is set against every other waiting lane. The key
is the lane's deadline, and the data is the migration word: page, sequence,
old tier as source, destination tier, old dirty flag and old frame.

The skid buffer's spare entry is empty whenever a page is offered, so
``ins_ready`` drives only its load enables.

Sizes
~~~~~

The table gives the storage of both units. Cell counts are from a unit
synthesis at the slow corner and are estimates.

==========================  ========  ==========  ============================
Unit                        Flops     Cells       Largest group
==========================  ========  ==========  ============================
``kvc_intake``              253       865         skid buffer, 2 x 48 bits
``kvc_walker``              2,806     8,812       push buffers, 5 x 6 x 51 bits
==========================  ========  ==========  ============================

A pair entry holds the word (11 bits), the marked halves (2) and, for each
half, tier (2), dirty (1) and frame (16). Each entry is clock-gated by its
write enable.
