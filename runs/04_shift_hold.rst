..
   ========================================================================
   04_shift_hold.rst: hold between clock domains in scan shift
   ========================================================================

################################################
Run 04: hold between clock domains in scan shift
################################################

The first complete layout met setup and hold in func, capture and bist at
both corners, and missed hold in shift by 93 ps at the slow corner and 73 ps
at the fast one, on 48 endpoints.

.. code-block:: text

   shift    slow     setup    752.3 ps  tns        0.0 ps  hold    -92.6 ps
   shift    fast     setup    856.4 ps  tns        0.0 ps  hold    -73.3 ps
   -92.556320 u_apb.held_wdata[24]$_DFFE_PP_/QN -> u_apb.core_wdata[24]$_DFFE_PP_/D
   -92.083389 u_apb.held_addr[0]$_DFFE_PP_/QN -> u_apb.core_addr[0]$_DFFE_PP_/D
   -78.751403 scan_lockup_6_1/Q -> g_bank[5].u_resbank.u_sram.compare$_DFF_P_/SI

In shift the tester drives one clock into all three clock ports, so every
path between the domains is timed for hold. The trees had different
insertion delays at the slow corner (``core_clk`` 220 ps mean, ``apb_pclk``
83 ps, ``tap_tck`` 128 ps), so a register of the APB or TAP domain launches
well ahead of the ``core_clk`` register that takes its data. The flow's own
constraints hold no relation between the clocks, so no repair had seen these
paths. Most are the APB address and write data crossings, whose data pins the
scan flops still time with the scan enable high.

The clock tree, global route and ECO stages now time the flow's constraints
and the shift constraints together, each at both corners, and repair hold in
all of these scenes.

The table gives the routed, extracted slack of shift before and after.

=========================  ============  ============
Figure                     Before        After
=========================  ============  ============
Shift hold, slow           -92.6 ps      38.3 ps
Shift hold, fast           -73.3 ps      9.6 ps
Hold buffers at the tree   3790          3840
Func setup, slow           101.9 ps      74.5 ps
=========================  ============  ============

Slow-corner setup came out 27 ps lower on the same netlist and floorplan, and
stays positive. The trees were not
balanced against each other, since hold buffers on about fifty crossings cost
less than delaying two whole trees.
