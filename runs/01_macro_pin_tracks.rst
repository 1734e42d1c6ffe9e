..
   ========================================================================
   01_macro_pin_tracks.rst: flipped memories off the M4 tracks
   ========================================================================

##########################################
Run 01: flipped memories off the M4 tracks
##########################################

The first detailed route stopped before its first iteration. The router found
no access point for 832 memory pins, all on macros placed upside down (``S``
and ``FS``, the north row of residency banks and the north sequence table
pair). The pins' heights above the macro's lower edge, worked out from the
floorplan, show the cause.

.. code-block:: text

   fakeram_256x64 addr_in[0]: pin centre 38.172 um above the lower edge, height 42.000 um
   upright (N, FN):   38.172 - 0.012 = 38.160 = 795 x 0.048   on an M4 track
   flipped (S, FS):    3.828 - 0.012 =  3.816 = 79.5 x 0.048  off by 24 nm

The floorplan put every macro's lower edge on a multiple of 48 nm, the M4
pitch. The memories' M4 pins sit 12 nm off the pitch from their lower edge,
which meets the M4 tracks (offset 12 nm) only while the macro is upright. A
macro turned upside down has its pins measured from its upper edge, and the
heights (42.0 and 21.6 um) put them 24 nm off the tracks.

The floorplan now finds the vertical step of each macro from its first M4 pin
as placed, so that flipped macros move by 24 nm. Macros in the upper half of
the core step down and the others up, so both rows stay inside the core.

The table gives the route before and after.

=====================  ===================  ==================
Figure                 Before               After
=====================  ===================  ==================
Pins without access    832                  0
Detailed route         stopped (DRT-0073)   5 violations left
=====================  ===================  ==================

The five violations that remained are the subject of run 02.
