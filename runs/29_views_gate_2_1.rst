..
   ========================================================================
   29_views_gate_2_1.rst: views and gate-level results of the 2.1 layout
   ========================================================================

##############################################################
Run 29: views and gate-level results of the 2.1 layout
##############################################################

``make views`` and ``make gate-results`` were run on the 2.1 layout of run
record 28 in the main build. The views are the GDS, the LEF, the timing
models of the four modes at three corners (one corner a session), the
routed netlist, the SPEF, the parent constraints of both grades and the
chain file with the spare flops.

Read-back
=========

The LEF has 443 signal pins on their edges and layers and the keep-out free
below M8. The GDS is the flow's GDS byte for byte, with the three macros as
cells without layout, and both SPEF files carry the 443 ports of the LEF.
Each model, read in a parent with one corner loaded, gave every port's
slack within 5 ps of the netlist with its parasitics, except the ports that
only a bound without clock latency constrains. The read-back prints:

.. code-block:: text

   func    slow    setup model 40.6 cpl_data[6]   flat 40.7 cpl_data[6]
   func    fast    hold  model 19.0 cpl_data[10]  flat 19.1 cpl_data[10]
   func    slow    setup core_rst_n   model 838.8  flat 648.6
   func    slow    setup scan_in[4]   model 272.2  flat 212.2

The bounded ports are the three resets in ``func`` and ``bist`` and
``scan_in[4]``, whose chain now starts at a TAP flop (``scan_in[10]`` in
2.0). The model reads up to 190 ps more setup slack there, and the netlist
has at least 212 ps.

Netlist simulations
===================

The table gives the project's netlist benches on the hand-off netlist,
without delays, with ``core_clk`` at 0.833 ns.

===========================================  =======================================
Bench                                        Result
===========================================  =======================================
Scan shift, every chain (``scan_shift_tb``)  16 of 16 chains shift: chains 0 to 12
                                             inverted (chain 5 after 1,006 shifts,
                                             the others after 1,007), chains 13 to
                                             15 unchanged after 1,006
Outputs known after the resets               12 of 12 one-bit outputs known
(``xcheck_tb``)
TAP (``bist_gate_tb``)                       IDCODE h3D4C7001, BYPASS with every
                                             unused code, BIST register
BIST, clean memories                         pass, done 3,360 ns after the request
BIST, stuck bits                             bank 6 at 255, sequence macro 1 at 64,
                                             FIFO at 127, each named by macro and
                                             first failing address
===========================================  =======================================

The chain file gives 16 chains and 16,109 scan flops, the 156 spare flops
among them, with 9 lockup latches. The settle time of ``scan_en`` in the
chain file comes from ``flow/scan_en_settle.txt``, generated from the
sign-off timing of ``shift`` in the 1.2 GHz grade.

Not run: the netlist benches with delays, and flat timing of the netlist
under a parent instance.
