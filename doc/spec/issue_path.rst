..
   ========================================================================
   issue_path.rst: prefetch queue, scoreboard, migration issue, completion
   ========================================================================

Prefetch queue
--------------

The prefetch queue (``kvc_pfq``) holds the pages that the walker has marked
and that have not yet entered the descriptor FIFO, sorted by deadline. It has
``DEPTH`` entries, set by the top's ``PQ_DEPTH`` (48, with 48 to 96 allowed).
Each entry holds a valid flag, the 16-bit deadline key and the 42-bit
migration word. Entry 0 is the head, and the valid entries always form one
unbroken run from entry 0. The queue sits in the centre of the die beside the
scoreboard.

Insert and pop
~~~~~~~~~~~~~~

A page taken on the insert port at edge k is held in the insert stage
register during cycle k. Its key fans out from that register to all entries,
each entry compares it with its own key, and at edge k+1 the page stands in
the array at its place. It can be the head, and be popped, from cycle k+1.
A pop in cycle j removes the head at edge j+1. The queue takes one insert and
one pop in every cycle.

For each entry i the queue forms ``ahead[i]``. It is 1 when entry i is empty,
or when the staged key is earlier than the entry's key, that is when bit 15
of the staged key minus the entry's key is set. Equal keys give 0, so a new
page goes behind every queued page of the same deadline. In a sorted array
``ahead`` is 0 in front of the insert point and 1 from it on.

Each entry then takes its own value, the value of the entry in front of it
(i-1), the value of the entry behind it (i+1) or the staged page. The choice
depends on its own ``ahead`` bit, on those of its two neighbours, on the
staged valid flag and on the pop. The table gives the rule for entry i.

======  ======  ======================================  ========================
Insert  Pop     Condition                               Entry i takes
======  ======  ======================================  ========================
yes     no      ``ahead[i-1]``                          entry i-1
yes     no      ``ahead[i]`` and not ``ahead[i-1]``     staged page
yes     yes     not ``ahead[i+1]``                      entry i+1
yes     yes     ``ahead[i+1]`` and not ``ahead[i]``     staged page
no      yes     always                                  entry i+1
======  ======  ======================================  ========================

In every other case the entry keeps its value. For entry 0, ``ahead[-1]`` is
taken as 0, and with a pop the staged page goes to entry 0 whenever
``ahead[1]`` is set. Behind the last entry ``ahead`` is taken as 1 and the
valid flag as 0. The data register of each entry is clock-gated, and is
clocked only when it takes a valid value. The valid flags are plain flops.

Order window
~~~~~~~~~~~~

The order holds while the staged key and all queued keys lie within 32,767
steps of each other (Dholak-KVC interface, section Issue order). Outside that
window ``ahead`` need not rise only once along the array, and an insert can
then lose or repeat an entry. An assertion in the RTL checks in simulation
that ``ahead`` rises only once.

Flow control
~~~~~~~~~~~~

``ins_ready`` is a register. It is high when the queue, counting the staged
page, held fewer than ``DEPTH`` pages at the last edge. The staged page
therefore always has room and never waits, and the queue takes one page a
cycle until it is full. A full queue that is popped every cycle also takes one
page a cycle after one cycle with ``ins_ready`` low. ``ins_ready`` is low
during reset and in the first cycle after it. ``count`` is the same total,
from a register, and is shown in ``STATUS``. ``pop`` is high only with
``head_valid``.

Scoreboard
----------

The scoreboard (``kvc_scoreboard``) holds the 64 migrations that have been
issued and not yet completed. Each slot holds the page, the sequence, the
destination tier and the prefetch flag, with a valid flag. It sits in the
centre beside the prefetch queue. A page is in at most one slot, because only
one walk at a time can mark a page in flight.

The table gives the cycles of the three operations.

=========  =======  ==========================================================
Operation  Cycle    Step
=========  =======  ==========================================================
take       c        ``take`` and ``take_entry`` from the issue unit
take       c+1      take registered beside the slots, counted in ``free``
take       c+2      slot valid, written at edge c+2
match      m        ``match_page`` compared with every valid slot
match      m+1      registered one-hot hit, hit slot read
match      m+2      ``match_done``, ``match_hit``, ``match_entry`` from
                    registers, slot released at edge m+2
busy       q        ``query_seq`` compared with every valid slot's sequence
busy       q+1      ``busy`` from a register
=========  =======  ==========================================================

Take and free
~~~~~~~~~~~~~

The allocation register points to the lowest free slot as a one-hot vector.
It is computed each cycle from the valid flags of the next cycle, so a slot
released and a slot written at one edge are both accounted for. The
registered take is written into the slot that the allocation register points
to, and each slot's data register is clock-gated by that write.

``free`` is a register. It is high when the valid slots and the registered
take together number fewer than 64 after this cycle's take and release. The
issue unit takes a slot only while ``free`` is high, so no take ever finds the
slots full, and one take a cycle is sustained while one slot a cycle is
released. ``used`` is the number of valid slots and is shown in ``STATUS``.

Match
~~~~~

A match compares the page with every valid slot and registers the one-hot
hit. In the next cycle the hit slot is read through a 64-way AND-OR, and the
answer is registered. The slot is released at the edge that raises
``match_done``. A slot hit in cycle m is still valid in cycle m+1, so the
compare of cycle m+1 excludes it. A second completion of the same page that
follows at once therefore misses, like any repeated completion, and is counted
as unmatched.

Busy
~~~~

``busy`` is the OR of the compares of ``query_seq`` with the sequence of every
valid slot, registered. It does not include the registered take. A descriptor
leaves the block at edge c+3 at the earliest, after its slot has become valid.

Migration issue
---------------

The issue unit (``kvc_issue``) sits at the east edge above the keep-out. It
moves the queue's head into the descriptor FIFO, reads the FIFO in order,
issues each migration with a scoreboard slot, expands it to the 128-bit
descriptor and offers it on the descriptor link.

The registers of the unit are listed below.

================  =======  =====  ================================================
Register          Entries  Bits   Content
================  =======  =====  ================================================
write register    1        42     popped migration on its way to the FIFO
register file     128      64     migration words (``u_fifo_ram``), bits 63:42 zero
head buffer       2        42     next two words read from the FIFO
expansion stage   1        137    migration word, shifted frame, tier base
output stage      2        90     descriptor bits 89:0, entry A drives the port
================  =======  =====  ================================================

Pipeline
~~~~~~~~

The table gives the steps of a migration popped in cycle p, with nothing
ahead of it, a free slot and ``desc_ready`` high.

======  ===================================================================
Edge    Step
======  ===================================================================
p+1     write register
p+2     written into the register file, and counted as readable
p+3     read (started in cycle p+2) returns the word
p+4     head buffer entry 0, issued in cycle p+4 with its scoreboard take
p+5     expansion stage
p+6     output entry A, ``desc_valid`` high
p+7     earliest transfer on the descriptor link
======  ===================================================================

High-water mark
~~~~~~~~~~~~~~~

``fifo_count`` counts every migration between the pop and the issue: the
write register, the register file, a read in flight and the head buffer. It is
shown in ``STATUS``. The queue is popped only while a registered flag, set
when the count after the last edge is below the mark, is high. The count
therefore never exceeds the mark. The mark is ``FIFO_HWM`` with 0 taken as 1
and values above 128 as 128, registered in the unit. After the mark is
lowered below the count, nothing is popped until the count has fallen below
it.

FIFO read
~~~~~~~~~

Only words written at an earlier edge are read, so a read never meets the
write of its own word. A read is started when the head buffer will have room
for its word one cycle later, which is when at most one of the two head
entries and the read in flight is taken after this cycle's issue.

Issue and credit
~~~~~~~~~~~~~~~~

A migration is issued from head entry 0 when ``ISSUE_EN`` is set, ``free`` is
high, ``run`` is high and the expansion stage is empty or moves on at this
edge. The expansion stage moves on into the output stage whenever output
entry B is empty. B's valid flag is a register, so the issue depends on no
input from the copy engines. The expansion stage and the two output entries
are the three entries of credit after the issue. With ``desc_ready`` low they
hold three issued descriptors, and with ``desc_ready`` high one descriptor a
cycle passes through them.

The scoreboard slot is taken in the issue cycle. The take carries the page,
the sequence and the destination tier, and the prefetch flag is set for a
destination of SRAM.

Expansion
~~~~~~~~~

In the issue cycle the frame is shifted left by ``PAGE_SHIFT`` into a 47-bit
offset, and the base of the source tier is selected, which is 0 for an
unmapped page. In the expansion cycle the 48-bit sum is formed and loaded into
the output stage with the other fields of the descriptor. Bits 127:90 of
``desc_data`` are constant zero.

Output stage
~~~~~~~~~~~~

Entry A drives ``desc_valid`` and ``desc_data``. A loads when it is empty or
its descriptor is taken, from B when B is full and from the expansion stage
otherwise. B loads the expansion stage's descriptor whenever B is empty, and
becomes full when a descriptor arrives while A is full and not taken.
``desc_ready`` is used only in A's load enable and in the two valid flags, so
nothing is combinational from ``desc_ready`` to an output.

While ``run`` is low nothing is popped, read or issued. A descriptor already
in the expansion stage or the output stage is still offered until it is
taken, so ``desc_valid`` can stay high while ``run`` is low. The expansion
stage and the output entries are cleared by the core reset only, so such a
descriptor is also offered through a BIST run and after it. The run clears
``ISSUE_EN``, so its completion is discarded until software sets it again.

Completion
----------

The completion unit (``kvc_completion``) takes the copy engines'
completions at the east edge, matches each against the scoreboard, sends a
COMMIT to the page's bank through crossbar port 5 and a count-down to the
sequence table. It spans the die. The port buffer is at the east edge, the
match queue, the answer delay and the commit queue are beside the scoreboard,
and the count-down queue is beside the sequence table at the west edge.

The parts of the unit are listed below.

=================  ===========  =======  ==================================================
Part               Place        Entries  Content
=================  ===========  =======  ==================================================
port buffer        east edge    2        page, frame, error and discard flags, 30 bits
match queue        centre       2        page, frame, error flag, 29 bits
answer delay       centre       2        frame and error flag of the matches in progress
commit queue       centre       4        page, tier, frame, error, prefetch, 32 bits
count-down queue   west edge    4        sequence, error, 10 bits
credits            centre       2        one 3-bit counter for each output queue
=================  ===========  =======  ==================================================

Pipeline
~~~~~~~~

The table gives the steps of a completion accepted at edge a with nothing
waiting.

======  =========================================================================
Edge    Step
======  =========================================================================
a       port buffer
a+1     match queue, ``match_valid`` and ``match_page`` in cycle a+1
a+2     scoreboard hit register
a+3     scoreboard answer, slot released, a hit shown in count-down track 3
a+4     commit queue and count-down queue, ``commit_req_valid`` and ``cd_valid``
a+5     earliest transfer of the COMMIT and of the count-down
======  =========================================================================

The sequence table needs a count-down by edge a+9 for the ready bit to be seen
by queries answered 12 cycles after the completion (section Ready vector), so
four cycles are left for waiting. Count-downs that wait in the count-down
queue or in the table's buffer use up that allowance, as the interface
allows under sustained completion traffic.

Port buffer
~~~~~~~~~~~

``cpl_ready`` is a register, loaded with ``run`` and an empty spare entry. It
falls one cycle after ``run`` falls, and the link runs at one completion a
cycle. A completion taken in that cycle is cleared by the engine reset that
follows. The discard flag is the inverse of ``cpl_armed`` in the cycle of the
transfer. A discarded completion leaves the port buffer without a match and
raises ``ev_cpl_discarded``. The match queue's ready is its empty spare entry,
a register, so only that flag crosses from the centre to the east edge in the
same cycle.

Credits
~~~~~~~

The scoreboard answers two cycles after a match and cannot be held, so a
match is started only when both output queues have a credit. Each queue grants
four credits. A match takes one from each. A COMMIT or count-down that leaves
its queue returns one, and an unmatched answer returns both at once. The test
for a credit is a register, so a credit returned at an edge is used in the
next cycle. From a match to the reuse of its credit is four cycles, which the
four credits cover at one completion a cycle.

Answer
~~~~~~

A hit puts a COMMIT into the commit queue and a count-down into the
count-down queue, and an error completion raises ``ev_cpl_error``. A miss
raises ``ev_cpl_unmatched``. Every event is a registered pulse of one cycle.
The COMMIT request is formed from the head of the commit queue as below.

============  ============================================================
Field         Value
============  ============================================================
``port``      5
``op``        ``BANK_COMMIT``
``bank``      page [3:1]
``word``      page [11:4]
``mask``      bit 1 for page [0] set, bit 0 otherwise
``tier``      destination tier of the scoreboard entry
``frame``     frame of the completion
``error``     status not 0
``prefetch``  prefetch flag of the scoreboard entry
other         0
============  ============================================================

Count-down tracks
~~~~~~~~~~~~~~~~~

``cd_track`` shows every matched completion from the edge that releases its
scoreboard slot until the edge at which the sequence table takes its
count-down, where the table's own tracks take it over. Tracks 0 to 3 are the
count-down queue's entries. In the answer cycle a hit is shown in track 3 from
the scoreboard's answer registers. The credits allow at most four matched
completions between a match and the sequence table, so track 3 of the queue is
empty whenever an answer is shown in it. The ready vector reads the
scoreboard's busy flag one cycle later than the tracks, so in every cycle a
matched completion is seen in the one or the other.

Stalls and order
~~~~~~~~~~~~~~~~

A COMMIT waits while its bank's queue is full, and a count-down while the
sequence table takes none. The credits then run out, the match queue and the
port buffer fill, and ``cpl_ready`` falls. COMMITs and count-downs leave their
queues independently. A count-down can therefore reach the sequence table and
set the ready bit before its COMMIT has been written into the bank. A walk
that meets the page still in flight treats it as foreign and walks the word
again, and a PAGE_MAP of the page in that time is refused.

Sizes and rates of the issue path
---------------------------------

Synthesis of each unit alone at the slow corner with regular-Vt cells gives
the figures below. They rest on the synthesis estimate of the layout and are
estimates. The shortest clock period is the period the estimate still meets,
within about 10 ps.

==================  =========  ======  ==============  ==============================
Unit                Registers  Cells   Shortest clock  Largest group
==================  =========  ======  ==============  ==============================
``kvc_pfq``, 48     2,900      8,060                   entries, 48 x 58 bits
``kvc_pfq``, 64     3,844      10,608  770 ps          entries, 64 x 58 bits
``kvc_pfq``, 96     5,732      15,923                  entries, 96 x 58 bits
``kvc_scoreboard``  1,789      5,654   610 ps          slots, 64 x 24 bits
``kvc_issue``       493        1,886   690 ps          output stage, 2 x 90 bits
``kvc_completion``  343        1,010   650 ps          commit queue, 4 x 32 bits
==================  =========  ======  ==============  ==============================

The queue's longest path runs from the insert stage register through the key
fan-out, the 16-bit subtraction and an entry's select to the enable of the
entry's clock gate. The issue unit's runs through the 48-bit address sum. The
count for ``kvc_issue`` includes the three comparator flops of the FIFO's
wrapper.

The 64 scoreboard slots set the completion latency that the full rate allows.
A slot is held from the issue cycle to its release for L + 7 cycles, where L
is the time from the descriptor's transfer to its completion's transfer. One
descriptor a cycle therefore needs L of 57 cycles or less, and with a longer
L the rate is 64 / (L + 7).

The unit benches measured the figures below. The path bench joins the four
units with copy engines that answer out of order.

============================================================  ======================
Case                                                          Figure
============================================================  ======================
queue, one insert and one pop a cycle                         1.000 of each a cycle
scoreboard, one take and one match a cycle                    1.000 of each a cycle
issue, ``desc_ready`` high                                    1.000 descriptors
completion, all outputs ready                                 1.000 completions
path, L from 10 to 45 cycles                                  1.000 descriptors
path, L of 56 or 57 cycles                                    1.000 descriptors
path, L of 60 to 62 cycles                                    0.944 descriptors
path, L of 80 cycles                                          0.747 descriptors
descriptors ahead of an urgent page, mark 8, link stalled     11
============================================================  ======================

Rates are per cycle over a window of 3,000 to 4,000 cycles. The last row is
the FIFO at its mark of 8 and the three entries of credit.
