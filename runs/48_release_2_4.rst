..
   ========================================================================
   48_release_2_4.rst: release 2.4
   ========================================================================

##############################################################
Run 48: release 2.4
##############################################################

Release 2.4 is a new set of base layers for the 2.3 design. It keeps the
BIST result through a core reset and a descriptor offer through a BIST run
(run record 44), and carries revision 6 (IDCODE h6D4C7001, APB ``ID``
h4B564306). Its layout is that of run record 45, its views and gate-level
runs those of run record 46, and its test data those of run record 47.
Eight statements of the documents were corrected against the RTL of 2.3.1
as well, with no change of RTL or test.

The release is the commit tagged ``v2.4`` in the local repository, which
adds this note and the README. Its sign-off inputs are those of commit
``9a715ea``. The commits after it change the flush credit bench, the order
of CI's unit step, the documents and the project's own pending list, none
of which ``make signoff`` reads.

Record and clean sign-off
=========================

The first whole run on the 2.4 layout failed the gate-level ``reorder`` run
from all ones and the record check (run record 45). After the bench change
of review row S10, ``signoff run --record`` on the main build gave SIGNOFF
PASS for ``dholak_kvc_1200`` and ``dholak_kvc``, 28 checks each, and its
rows of ``runs/signoff.csv`` were committed.

``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of ``9a715ea``,
8 threads for the layout and 6 for each grade, then ran in 52 min 40 s and
exited 0. The table gives its results.

==========================  ===================================================
Level or script             Result
==========================  ===================================================
base layers                 equal to ``eco/base_2_4.digest`` (308,422
                            instances)
``dholak_kvc_1200``         SIGNOFF PASS, 29 checks, release run
``dholak_kvc``              SIGNOFF PASS, 29 checks, release run
project's scripts           scan shift, the check after reset and BIST on the
                            netlist, 20 of 20 target items at each grade
pattern simulation          every committed pattern on the rebuilt netlist in
                            two parts, each from the flush, 309 and 293 s,
                            no mismatch
==========================  ===================================================

The figures equal those of the main build: 1.2 GHz setup +12.4 ps, hold
+8.2 ps, 70.01 mW; 1.0 GHz setup +148.5 ps, 58.79 mW.

CI
==

``.ci/run`` on a fresh clone of ``181d800`` with an empty HOME, 8 threads,
beside three fault-credit simulations: 10 of 10 steps passed in 19 min 6 s.
The unit step (192 s) now runs the ``bist`` run on the RTL and on the two
2.3 faults, each of which fails its own check, and builds the cell models
once before its parallel checks. The commits after ``181d800`` change
documents only.

Open
====

The transition target stays pending, and the stuck-at target is pending
until the flush and whole-pattern credits run on the 2.4 netlist (run
record 47). The README lists the other open items.
