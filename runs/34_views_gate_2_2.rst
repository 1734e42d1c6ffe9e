..
   ========================================================================
   34_views_gate_2_2.rst: views and gate-level results of the 2.2 layout
   ========================================================================

##############################################################
Run 34: views and gate-level results of the 2.2 layout
##############################################################

``make metal-views`` and ``make metal-scripts`` were run on the fixed
layout of run record 33 in the main build, with 4 threads. The views are
the GDS, the LEF, the timing models of the four modes at three corners (one
corner a session), the routed netlist, the SPEF, the parent constraints of
both grades and the chain file, which is that of 2.1.

Read-back
=========

The LEF has the 443 signal pins of 2.1 on their edges and layers and the
keep-out free below M8, the GDS is the ECO stage's GDS byte for byte, and
both SPEF files carry the 443 ports. The port slacks of the models in a
parent agree with the netlist alone within 5 ps at every port but the
bounded resets and ``scan_in[4]``, as in 2.1. Against the read-back of the
2.1 views (run record 29) no worst slack moved by more than 0.1 ps. The
read-back prints:

.. code-block:: text

   func    slow    setup 40.6 cpl_data[6]   flat 40.7 cpl_data[6]
                   hold  45.6 desc_ready    flat 45.6 desc_ready
   func    fast    hold  19.0 cpl_data[10]  flat 19.1 cpl_data[10]
   shift   slow    setup 622.3 scan_en      flat 622.3 scan_en

Netlist simulations
===================

The table gives the project's netlist benches on the fixed netlist, without
delays, with ``core_clk`` at 0.833 ns. Every one passed (20 of 20 items),
and each grade's targets were judged against its ECO configuration and
power.

===========================================  =======================================
Bench                                        Result
===========================================  =======================================
Scan shift, every chain (``scan_shift_tb``)  16 of 16 chains shift: chains 0 to 12
                                             inverted (chain 5 after 1,006 shifts,
                                             the others after 1,007), chains 13 to
                                             15 unchanged after 1,006
Outputs known after the resets               12 of 12 one-bit outputs known
(``xcheck_tb``)
TAP (``bist_gate_tb``)                       IDCODE h4D4C7001, BYPASS with every
                                             unused code, BIST register
BIST, clean memories                         pass, done 3,360 ns after the request
BIST, stuck bits                             bank 6 at 255, sequence macro 1 at 64,
                                             FIFO at 127, each named by macro and
                                             first failing address
===========================================  =======================================
