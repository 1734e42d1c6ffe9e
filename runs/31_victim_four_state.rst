..
   ========================================================================
   31_victim_four_state.rst: the victim assertion in four states
   ========================================================================

##############################################################
Run 31: the sequence table's victim assertion in four states
##############################################################

Under the four-state simulator the sequence table's assertion
``a_victim_exists`` failed in top-level runs of release 2.1 that end with
BENCH PASS, and on 2.0 as well. Verilator with assertions reported nothing.
The runs below were made on commit ``2771d23`` (the 2.1 RTL) at 0.833 ns
with four threads.

Trace
=====

The first failure is at 2,929.4 ns of ``workload``. The fill comes from the
control lane (a define of sequence h107 that misses in a full table,
``line_valid`` h ff) while the count-down lane is idle (``c_valid`` 0, every
``cd_slot_valid`` bit 0). ``c_seq``, the number in the head slot of the
count-down buffer (``cd_slot_seq[0]``), is unknown, because that slot has no
reset and keeps its power-up value until the first count-down is pushed at
about 4,536 ns. ``hit_c`` compares it with every tag without the valid bit,
so ``hit_c`` and ``candidate`` are unknown while ``hit_k``, ``in_use`` and
``next_use`` are 0.

.. code-block:: text

   k_fill=1 c_fill=0 k_sel=1000 line_valid=ff c_valid=0 cd_slot_valid=00000
   c_seq=xxx hit_c=xxxxxxxx hit_k=00000000 in_use=00000000 next_use=00000000
   candidate=xxxxxxxx

The table gives the number of failures in each run.

=====================  ==========  ==========================================
Run                    Failures    Last one
=====================  ==========  ==========================================
``workload``           9           4,494.0 ns, a table-access fill
``workload_access``    8
``reorder``            1
``random`` (seed 1)    1           not listed in the testbench README before
=====================  ==========  ==========================================

Outcome
=======

No power-up value of the slot leaves a fill without a victim (specification,
fix in metal of release 2.2). A proof on the sequence table alone, every
input free and every register without reset free at start, shows at least
four candidates at every fill by k-induction, and five fails at step 7
(``make proof-victim``, 15 s; ``make proof-victim-bad``, 3 s). The workload
run from a random start of the sequence table's registers passed with eight
seeds, each with a random head-slot number, and with all eight lines as
candidates at those fills.

So the design is unchanged, and ``eco/victim.patch`` qualifies the
count-down lane's compare by its valid bit in the assertion alone. With it
the four runs pass in four states at 0.833 ns and 1.0 ns
(``make bench-four-state``, 9 s), and ``make bench-four-state-2-1`` shows
the failure of each on 2.1. Verilator with assertions passes all twelve
bench runs with the patched table. A variant of the patched table in which
``next_use`` loses its tag compare makes the qualified assertion fail in
``reorder`` (first at 4,553.2 ns) and ``ordering``.

Note that the simulator takes line 0 as the victim of such a fill, where
the design takes the oldest candidate, because the candidates stay unknown.
The bench passes either way.
