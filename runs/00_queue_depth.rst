..
   ========================================================================
   00_queue_depth.rst: prefetch queue depth at 64 and 48 entries
   ========================================================================

################################
Run 00: the prefetch queue depth
################################

The prefetch queue depth ``PQ_DEPTH`` is the design's sizing parameter. The
plan put it at 64 entries and accepts 48 to 96. The block was synthesized at
64 and at 48 entries from commit 40f3fe1, with the project's synthesis script
and constraints. Only the default of ``PQ_DEPTH`` in a copy of the top,
generated in the build folder, differed between the two runs. A second run of
each depth kept the unit hierarchy, so that the queue unit (``kvc_pfq``)
could be counted alone. The runs used a copy of the synthesis script set to
four threads instead of eight, and the run at 48 entries gave a netlist
identical to that of ``make synth``.

The cell summaries of the two flat runs read as follows.

.. code-block:: text

   PQ_DEPTH 64
   cells                       57248
   flops                       16257
   clock_gates                   163
   cell_area_um2              8454.9

   PQ_DEPTH 48
   cells                       54995
   flops                       15313
   clock_gates                   147
   cell_area_um2              8020.0

The table gives both depths and the cost of one entry, which is the
difference between the depths divided by 16. The queue unit figures come from
the runs with the hierarchy kept, in which the whole block counts 59,633 and
57,005 cells.

=============================  ==========  ==========  ==========
Figure                         Depth 64    Depth 48    Per entry
=============================  ==========  ==========  ==========
Synthesized cells              57,248      54,995      140.8
Queue unit cells               10,327      7,989       146.1
Flops                          16,257      15,313      59.0
Clock gates                    163         147         1.0
Cell area (um2)                8,454.9     8,020.0     27.2
Queue unit area (um2)          1,848.6     1,397.7     28.2
=============================  ==========  ==========  ==========

An entry costs about 141 cells of the flat netlist. Of these, 59 are the
entry's flops (valid flag, 16-bit key and 42-bit migration word) and one is
its clock gate. The rest is the key compare and the entry's select. The other
units do not depend on the depth, yet they differ by 290 cells between the
two hierarchical runs. The queue unit's figure of 146 cells an entry is
therefore uncertain by about 18 cells (290 divided by 16).

Depth 48 is accepted. It is the smallest accepted depth and so puts the cell
count nearest the planned size, and at 48 entries the workload run still
issues one descriptor a cycle. It saves 2,253 synthesized cells (3.9%)
against the plan's 64 entries.

The last layout (run 10) placed 65,989 cells at depth 48, 1.20 for each of
the 54,995 synthesized cells. At that ratio 50,000 placed cells would need
about 41,700 synthesized cells, 13,300 fewer than at 48. That is about 95 entries at 141
cells an entry, while the 48 entries of the queue account for about 6,800.
No depth can therefore bring the block to the estimate of 50,000, and the
planned size is the measured count at depth 48, which is 54,995 synthesized
and 65,989 placed cells. This is 32% above the estimate and within the cell
ceiling of 100,000. The hierarchical run at depth 48 puts the eight residency
banks at 15,430 cells together, the walker at 8,453, the queue at 7,989, the
crossbar at 6,113 and the scoreboard at 5,824.

An earlier version of this record compared 65,857 synthesized cells at depth
64 (commit dacdcd6) with 54,995 at depth 48 (commit 155b4d2). Synthesis of
commit dacdcd6, whose RTL differs from 155b4d2 only in the depth, gives 57,248
cells at 64 entries, as commit 40f3fe1 does. The 65,857 cells are not
reproduced, and the figures at 64 entries from that version, including its
placed count of 73,670, are withdrawn. The block was not placed at 64 entries
from commit 40f3fe1, so the placed cost of an entry is not measured.
