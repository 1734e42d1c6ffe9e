..
   ========================================================================
   05_memory_clock_buffers.rst: memory clock pins on a register leaf
   ========================================================================

############################################
Run 05: memory clock pins on a register leaf
############################################

The memories' clock pins are taken off the clock net before the tree is
built and put back on the register tree afterwards, so that the memories are
not clocked from a tree of their own. At first each pin joined the nearest
leaf net. The routed design then missed the clock-pin slew limit of 60 ps at
the typical corner.

.. code-block:: text

   func     typical  setup    208.2 ps  tns        0.0 ps  hold     23.3 ps
     core_clk  clock-pin slew at most  69.9 ps (u_issue.write_data[29]$_DFFE_PP_/CLK)

The leaf ``clknet_leaf_129_core_clk`` drove 45 registers of the issue unit
and both clock pins of the descriptor FIFO. Each of those pins loads 25 fF,
so the FIFO alone doubled the leaf's load, which the tree builder had not
seen.

Each memory now gets a clock buffer of its own, fed from the net above the
nearest leaf, so that it takes the place of a leaf buffer and the memory is
clocked with the registers around it.

The table gives the routed figures before and after.

===============================  ==========  =========
Figure                           Before      After
===============================  ==========  =========
Clock-pin slew, typical          69.9 ps     33.6 ps
Clock-pin slew, slow             97.6 ps     47.5 ps
Port register farthest, slow     16.5 ps     11.4 ps
Func setup, slow                 74.5 ps     77.9 ps
Func hold, fast                  12.4 ps     11.6 ps
===============================  ==========  =========
