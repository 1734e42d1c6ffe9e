..
   ========================================================================
   03_scan_stitch_groups.rst: TAP registers split across the die
   ========================================================================

##########################################
Run 03: TAP registers split across the die
##########################################

A new synthesis netlist stopped the flow at the scan stitch.

.. code-block:: text

   stitch.py: 16 chains of 1016 to 1017 flops, 9 lockup latches, longest stitch 87.9 um
   (chain 5: u_tap.ir_shift[1]$_DFFE_PP_ to u_tap.dr_shift[13]$_DFFE_PP_), longest port wire 79.7 um
   Error: scan_stitch.tcl, 123 stitch.py: a stitch is longer than 80.0 um

Chain 5 holds 40 ``tap_tck`` flops in its strip. The placement put them in
two groups, one above the south edge (y from 6 to 15 um) and one in the middle
of the die (y from 94 to 98 um). The stitch joined every flop of one clock as
a single run, so the run had to cross from one group to the other in one
stitch.

Each clock other than the chain's main one now joins the chain as one run for
each group of its flops, a group holding the flops that lie within half the
stitch limit of one another. The chain then changes clock once more for each
further group, with a lockup latch each time.

The table gives the stitch before and after.

=====================  ============  ============
Figure                 Before        After
=====================  ============  ============
Longest stitch         87.9 um       49.6 um
Lockup latches         9             11
Flops per chain        1016 to 1017  1016 to 1017
=====================  ============  ============
