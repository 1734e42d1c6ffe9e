..
   ========================================================================
   18_control_wait_1_0.rst: control wait of release 1.0 under the new rule
   ========================================================================

#################################################################
Run 18: control wait of release 1.0 under the rule of release 1.1
#################################################################

In release 1.0 the control lane of the sequence table serves walk ends,
walk starts, table accesses and definitions in a fixed priority, and the
25-edge bound counts from the answer of the request served ahead. Release
1.1 answers every walk end, walk start and table access at most 141 edges
after its own first offer (Dholak-KVC specification, section Sequence
table, Control wait). Both benches were given a worst case for that rule
and run on the released RTL (``rtl/`` of a9bdd98) and on the patched copy
that ``make eco-src`` builds with ``eco/rtl.patch``. The bench is that of
commit b10e909. The released RTL fails in both benches, on table accesses
alone, and the patched RTL passes.

Unit bench
==========

The case ``control_wait_worst`` of ``seqtab_tb`` drives five walker lanes
at the highest rate that the walk specification allows, on 8-page walks of
40 sequences of macro 0. A lane offers its walk end 10 edges after its
walk-start answer, later only while its marked pages wait for the shared
insert port or for one of the 64 migrations, and offers its next walk start
2 to 9 edges after its walk end is taken, one edge later each walk. One
table read or write is always open. Count-downs of sixteen sequences of
macro 0 in turn fill the remaining count-down cycles and miss on every one.
With ``+wait_from=offer`` every request is held to 141 edges from its own
offer. ``make unit-seqtab-wait-1-0`` runs the case on the released table
and passes only when the bench fails there on control waits and nothing
else.

.. code-block:: text

   ERROR cycle 2988: table access of sequence 504 still open after 142 edges
   ERROR cycle 3386: table access of sequence 504 answered after 540 edges, bound 141
   ERROR cycle 3636: table access of sequence 496 still open after 142 edges
   ERROR cycle 4061: table access of sequence 496 answered after 567 edges, bound 141
   RATE control_wait_worst 0.661
   WAIT control_wait_worst                       10       28      567   bound 141
   PHASE control_wait_worst walk starts 0 to 7 or more edges after a walk end taken: 81 15 126 18 1 5 10 205
   PHASE control_wait_worst 462 walk ends taken in 3600 cycles of traffic
   UNIT FAIL
   control_wait_worst: the released table breaks the bound, WAIT control_wait_worst 10 28 567 bound 141

The same case on the patched table, and the whole bench there
(``make unit-seqtab-eco``), pass.

.. code-block:: text

   WAIT control_wait_worst                       22       26       13   bound 141
   PHASE control_wait_worst walk starts 0 to 7 or more edges after a walk end taken: 9 3 5 18 39 113 12 180
   PHASE control_wait_worst 379 walk ends taken in 3766 cycles of traffic
   UNIT PASS

Top-level bench
===============

The ordering run ends with the case ``table_behind_walks``. Forty
sequences of macro 0 get 8-page ranges, and 24 rounds send a walk of each
over all five lanes, 960 walks in all. Half of them resume pages already in
SRAM and end at once, and the other half move their pages between HBM and
SRAM, with completions 16 to 220 cycles after issue. The schedule link
pauses at random in one cycle of five. Writes and reads of four idle
sequences go over APB all along. The APB master holds every sequence-table
access of every run to 19 ``apb_pclk`` cycles after the setup phase, which
is the 4 cycles of a core register plus 145 core edges (141 for the table,
4 for the core half) at 1 GHz.

``make eco-bench-on-1-0`` builds the patched bench with ``rtl/`` in place
of the patched RTL, in Verilator with the timing and X options of the
sign-off bench and the kit's cell model for the clock gate. The ordering run reaches its limit
of 12 failures within the case, and every failure is the access bound.

.. code-block:: text

   BENCH FAIL at 177605.000 ns: APB sequence-table write ended 43 pclk cycles after the setup phase, bound 19
   BENCH FAIL at 180675.000 ns: APB sequence-table read ended 54 pclk cycles after the setup phase, bound 19
   BENCH FAIL at 181515.000 ns: APB sequence-table write ended 52 pclk cycles after the setup phase, bound 19
   BENCH FAIL at 184245.000 ns: APB sequence-table write ended 44 pclk cycles after the setup phase, bound 19
   BENCH FAIL 12 checks failed, stopping
   ordering: the released RTL breaks the sequence-table access bound, worst 54 pclk cycles of those seen

On the patched RTL, ``make eco-bench`` passes with all twelve runs, in
13.4 s of simulation.

.. code-block:: text

   [185225.000 ns] table behind walks: 33 sequence-table accesses over APB, worst 5 pclk cycles, bound 19
   [199225.000 ns] 334 sequence-table accesses over APB judged, worst 5 pclk cycles, bound 19
   PASS  bench        17 of 17 items passed, 29 s

Results
=======

The table compares the two RTLs in the worst cases at seed 1.

==================================================  ===============  ===============
Figure                                              Release 1.0      Release 1.1
==================================================  ===============  ===============
Unit, worst wait from the offer: wend, wst, table   10, 28, 567      22, 26, 13
Unit, table accesses answered over 141 edges        7                0
Unit, walk ends taken                               462 in 3,600     379 in 3,766
Unit, table waits from the answer ahead             4 (bound 25)     not checked
Top level, worst sequence-table access (pclk)       54               5
Top level, accesses over 19 pclk cycles             12 when stopped  0 of 33
==================================================  ===============  ===============

Unit seeds 1 to 5 give table waits of 447 to 824 edges on release 1.0 and
at most 13 on release 1.1, with walk ends at most 23 and walk starts at most
26. Of the other unit cases on release 1.0, only the sixteen sequences of
one macro with control operations come near the new bound, at 78 edges.

Cause
=====

Five lanes keep the walk-end and walk-start request registers loaded, and
the misses on macro 0 hold each of their operations in the lane for several
cycles. In release 1.0 a table access gets the lane only in a cycle in
which neither register holds a request, and under this load such cycles
are rare.
Its wait is cut by every walk end and walk start served ahead, so the
released rule, which counts from the last of those answers, sees 4 edges at
most. In release 1.1 the table access waits only for the operations older
than it, and the walk ends pay for that instead, with waits of up to 23
edges where release 1.0 gave 10.

The unit model had to be corrected for this case. The starved table write
on release 1.0 was overtaken by its own count-downs, one buffer slot took
the pending count past 0, and the model, which evaluated the ready rule
after each count-down, expected a set that the table rightly does not give.
The model now executes a slot as one step, with the rule on the result.

Not checked
===========

The gate-level, coverage and mutation checks of the ECO configuration were
not run with the new bench. The top-level run on release 1.0 stops at 12
failures, so its worst over the whole case is not known, and it ran at
seed 1 only. Residency table accesses over APB have no stated bound and
are not judged. The APB bound holds for a 1 GHz core clock and a 100 MHz
``apb_pclk``. The lanes of the unit bench send one WALK a cycle, faster
than the sustained rate of one every two cycles in the walk specification.

The 141-edge bound leaves much room. Release 1.1 stays below 27 edges in
every case, and release 1.0 breaks the bound only in the worst case, so a
change that lets a table access wait ten times longer than it now does
would still pass both benches.
