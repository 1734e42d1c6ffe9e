..
   ========================================================================
   00_queue_depth.rst: first synthesis and the prefetch queue depth
   ========================================================================

####################################################
Run 00: first synthesis and the prefetch queue depth
####################################################

The first synthesis of the whole RTL, at the planned prefetch queue depth of
64 entries, gave far more cells than the planned 50,000. The queue depth is
the design's sizing parameter, accepted between 48 and 96 entries.

.. code-block:: text

   cells                       65857
   logic_cells                 65788
   flops                       16246
   cell_area_um2              8915.6

The placed netlist with scan stitched held 73,670 cells. A hierarchical count
put the residency banks at 15,463 cells for all eight, the queue at 10,327,
the walker at 8,471, the crossbar at 6,221 and the scoreboard at 5,851. The
queue alone moves about 160 cells an entry, so no accepted depth reaches
50,000. The depth was set to 48, the nearest accepted value.

The table gives the counts before and after, from the synthesis and
placement stages of the flow.

=============================  ============  ============
Figure                         Depth 64      Depth 48
=============================  ============  ============
Synthesized cells              65,857        54,995
Flops                          16,246        15,313
Placed cells, scan stitched    73,670        60,334
Placed func setup, ideal       +54.4 ps      +30.2 ps
=============================  ============  ============

The remaining excess over 50,000 is in the banks' operation queues, the
walker's twelve-page push buffers and the scoreboard, each sized by a rate
the specification derives. It is reported against the estimate in the README
and not removed.
