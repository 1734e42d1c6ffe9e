..
   ========================================================================
   14_stitch_sync_stage.rst: synchronizer stage alone in a scan strip
   ========================================================================

###################################################
Run 14: a synchronizer stage alone in a scan strip
###################################################

The first layout after the sequence table's turn change (commit 1b63d75)
stopped at the scan stitch.

.. code-block:: text

   Error: scan_stitch.tcl, 123 stitch.py: no cell to swap with synchronizer stage u_apb.u_alive_sync.stage$_DFF_P_

Each chain takes one strip of the placed flops, ordered by x. The first
stages of the APB synchronizers ``u_apb.u_alive_sync`` and
``u_apb.u_ack_sync`` moved a little with the new netlist and were the only
APB flops of chain 8. A chain changes clock through a lockup latch, and a
latch after a synchronizer's first stage would load that stage, so the
stitch swaps such a stage with an earlier flop of its own clock. Chain 8 had
none.

The stitch now moves such a stage to the closest strip that holds a flop of
its clock able to follow it, and takes that strip's nearest flop of the
first strip's main clock in exchange, so the chains keep their lengths.

.. code-block:: text

   stitch.py: u_apb.u_ack_sync.stage$_DFF_P_ moves to chain 9, u_pfq.stage_entry[33]$_DFF_P_ to chain 8
   stitch.py: u_apb.u_alive_sync.stage$_DFF_P_ moves to chain 9, u_xbar.held_req[300]$_DFFE_PP_ to chain 8
   stitch.py: 16 chains of 994 to 995 flops, 7 lockup latches, longest stitch 50.5 um

=============================  =================  =================
Layout                         Commit 081c626     Commit 0d2dc21
=============================  =================  =================
Synthesized cells              58,147             58,041
Placed cells                   69,530             68,871
Lockup latches                 7                  7
Longest stitch                 47.3 um            50.5 um
Flow setup slack, SS           +88.5 ps           +51.4 ps
Flow hold slack, FF            +12.6 ps           +11.9 ps
=============================  =================  =================

The stitch figures are those of the stitch script on the first global
placement. On the final placement the floorplan check measures the longest
stitch at 74.4 um, in chain 9 from ``u_apb.held_addr[7]`` to the moved
``u_apb.u_ack_sync`` stage, under the 80 um limit but the closest to it.

Setup at SS fell by 37 ps with the new netlist, still inside the margin.
The layout then routed with no violation and needed no ECO round.
