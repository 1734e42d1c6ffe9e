..
   ========================================================================
   07_fifo_pin_access.rst: the FIFO's lowest pin under an M5 strap end
   ========================================================================

###################################################
Run 07: the FIFO's lowest pin under an M5 strap end
###################################################

The first run on a newer synthesis netlist (54,995 cells) gave a slightly
smaller die (168.21 um) and left two router violations at one pin, and the
ECO stage's extraction then refused the layout.

.. code-block:: text

   router violations  2
   Metal Spacing  net _016082_ and u_issue.u_fifo_ram.u_macro   157.753 20.592 157.780 20.616  M4
   Short          net _016082_ and VSS                          157.728 20.592 157.753 20.616  M4

Net ``_016082_`` is the FIFO's ``rdata_out[0]``, its lowest pin, 48 nm above
the macro's lower edge and 24 nm from the macro's own VSS bar on M4. The FIFO
stands half a micron above the keep-out, whose obstructions end at 20 um. On
this die an M5 VDD strap ran right over the FIFO's pin edge (157.65 to
157.77 um) and ended at 20.93 um, so the pin could neither take a via up nor
keep clear of the supply bar. On the earlier die the pin edge fell between
two straps.

The FIFO now moves west by whole sites until its pin edge lies midway between
two M5 straps (within 0.2 um), so the pin can always leave upwards. The pin
script finds the FIFO as the macro nearest the east edge rather than flush
with it.

The table gives the routed figures of the newer netlist before and after.

=======================  ==================  ============
Figure                   Before              After
=======================  ==================  ============
FIFO west edge           157.68 um           157.19 um
Router violations        2                   0
ECO extraction           refused (a short)   clean
Setup, slowest, slow     not reached         75.5 ps
Hold, fastest, fast      not reached         13.8 ps
=======================  ==================  ============
