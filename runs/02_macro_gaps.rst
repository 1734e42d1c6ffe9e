..
   ========================================================================
   02_macro_gaps.rst: abutting memories and the keep-out edge
   ========================================================================

###############################################
Run 02: abutting memories and the keep-out edge
###############################################

With the pins on their tracks the route closed to five M4 spacing
violations, which the router gave up on. Its report places them as the table
shows.

========================  =====================================  ====================================
Box (um)                  Between                                Place
========================  =====================================  ====================================
18.86 23.76               a net and sequence table macro 2       corner of the stacked macros 2 and 3
18.86 147.05              a net and sequence table macro 0       corner of the stacked macros 0 and 1
88.76 2.16 to 44.16       residency banks 5 and 6                back to back, 20 nm apart
88.76 126.70 to 168.70    residency banks 1 and 2                back to back, 20 nm apart
160.30 20.00              a FIFO read data net and the keep-out  FIFO standing on the keep-out
========================  =====================================  ====================================

Two are between residency banks 1 and 2 and banks 5 and 6, placed back to
back: snapping the second bank to the site step left a 20 nm slot between the
two macros' M4 obstructions. Two are at the corner where the stacked sequence
table macros meet, and one at the descriptor FIFO, which stood on the
keep-out. The lowest pin of each memory lies 48 nm above its lower edge, so
the wire into it runs against the obstruction below.

The floorplan now keeps a gap of 0.5 um (``macro_gap``) between the banks of
neighbouring pairs, between the stacked sequence table macros and between the
FIFO and the keep-out. The channel widths are worked out with that gap taken
off.

The table gives the router's count before and after.

=====================  ========  =======
Figure                 Before    After
=====================  ========  =======
Router violations      5         0
=====================  ========  =======
