..
   ========================================================================
   spares.rst: spare cell groups and revision tie pairs
   ========================================================================

Spare groups
------------

The layout carries groups of unused cells, so that a later fix in metal
alone finds gates, scan flops and hold buffers close to any point of the
core. Each group is a compact cluster of four rows. Every spare instance
name starts with ``spare_`` and the group's grid index, for example
``spare_g16_nand2_0``, and the group's tie cell is ``spare_g16_tie``.

The table gives the content of one group, all of the RVT flavour, and the
count in the layout of release 2.1 (39 groups).

========================  =========  =========  =============================================
Cell                      Per group  In layout  Use
========================  =========  =========  =============================================
``SDFHx1_ASAP7_75t_R``    4          156        scan flop, data held low, on a chain
``NAND2xp5_ASAP7_75t_R``  6          234        gate
``NOR2xp33_ASAP7_75t_R``  6          234        gate
``INVx1_ASAP7_75t_R``     6          234        gate
``BUFx2_ASAP7_75t_R``     4          156        buffer
``BUFx4f_ASAP7_75t_R``    2          78         buffer of the higher drive
``AOI22xp5_ASAP7_75t_R``  4          156        gate
``OAI22xp5_ASAP7_75t_R``  4          156        gate
``XOR2xp5_ASAP7_75t_R``   4          156        gate
``HB1xp67_ASAP7_75t_R``   4          156        hold buffer for the fix's own short paths
``TIELOx1_ASAP7_75t_R``   1          39         holds every gate input and flop data pin
========================  =========  =========  =============================================

Every gate input and the data pin of every spare flop is held by the
group's own tie net (``spare_g16_low``), and the gate outputs are left open.
The spare flops have their scan enable on ``scan_en``, and their scan input
and output are stitched into the 16 chains with all other flops, in
placement order. The clock pin of a spare flop is on the root net of the
clock of the logic around it, so the clock tree takes it as a sink of that
clock's tree and a fix that uses it changes no clock net.

Sizing
------

The groups are sized against a reference fix, the access bound of release
2.1 as it would have been made in metal on the 2.0 layout. Synthesized from
the same commit with the 2.0 crossbar in its place, the 2.1 crossbar has 29
flops and 269 gates more. The fix is local in parts: each bank's APB turn
(one flop and a few gates beside the bank register) and each client's round
robin (three flops of the last bank taken and about 33 gates beside its
answer register). The largest part that one place needs is a client's round
robin, and twice over that is 6 flops and about 66 gates. Two groups hold 8
flops and 72 gates, besides 8 hold buffers, and every point of the rows has
two groups within 46.3 um (Manhattan, ``make floorplan`` layout of release
2.1), its nearest within 24.4 um. The 39 groups together hold 5.4 times the
flops and 5.2 times the gates of the whole fix.

The cost of a spare is its gate and the wire to it and back. The table
gives one gate level at the slow corner, from the kit's slow Liberty with
20 ps input slew, a wire of 0.17 fF and 32 ohm a micron and one pin of load.

==========================  ===========================================  ===========
Distance to the spare       Gate level                                   Cost
==========================  ===========================================  ===========
12 um                       ``NAND2xp5`` driving the 24 um loop          60 ps
24.4 um, nearest group      ``NAND2xp5`` with a spare ``BUFx4f`` ahead   75 ps
46.3 um, second group       ``NAND2xp5`` with a spare ``BUFx4f`` ahead   105 ps
==========================  ===========================================  ===========

A fix in metal can therefore count on its path keeping 60 to 105 ps less
slack for each spare gate level that it adds, and cannot resize or buffer
anything else. A fix through a path with less setup slack than that cost
closes only at the 1.0 GHz base grade, whose period is 167 ps longer. The
slack that such a fix finds in the layout of release 2.1 is given in the
speed grade section.

Placement
---------

The groups are inserted at the floorplan, after the taps and before any
logic is placed. Their points stand on a square grid of 24 um pitch,
centred on the core, 7 by 7 points. A group takes the legal place nearest
its point, at most 10 um away in Manhattan distance, on rows of at least
14 um and clear of the taps, the macros with their 1.5 um halos and the
keep-out. A point with no such place gets no group. Every spare cell is
FIXED, so the placers work around the groups as around the taps.

Every spare instance and every group's tie net is also marked dont_touch
from insertion. Placement, legalization and the clock tree leave the FIXED
cells where they stand, and repair and tie fanout repair neither resize,
buffer nor remove marked cells and nets. The repair after placement
leaves the 39 tie nets of 85 pins each as they are. The scan stitcher
lifts the mark of a spare flop only to wire its scan input and output. The
tree builder moves the spare flops' clock pins onto its leaves as it does
every sink's, and the mark does not stop it.

A group is clocked by ``apb_pclk`` when its centre lies in the north half
of the core and within the span of the APB pins along the north edge, and
by ``core_clk`` otherwise. In the layout of release 2.0 the APB slave's
``apb_pclk`` flops stood in a column below those pins, mixed with the core
clock registers of the APB and of the scoreboard. The two groups in that
column (``g40`` and ``g47``) were the only ones with ``apb_pclk`` flops
within 8 um (11 of 92 and 14 of 95 flops), and ``apb_pclk`` flops made a
majority only among the eight flops nearest ``g40``.

Note that the APB flops of release 2.1 settle 23 to 45 um south-west of
these two groups. At the 10 ns period of ``apb_pclk`` that distance costs a
fix no timing, but the eight ``apb_pclk`` spare flops form a run of their
own in a chain, with two lockup latches.

Figures
-------

The floorplan stage prints the figures below. They are those of the
netlist of release 2.1 at the frozen side, with the utilization
derivation of the floorplan section.

===========================================  ============================================
Quantity                                     Value
===========================================  ============================================
Grid points                                  49 (7 x 7, 24 um pitch)
Points without a group                       10, in macros, halos, keep-out or short rows
Groups G                                     39, of which 2 on ``apb_pclk``
Group cluster                                4.212 x 1.080 um, four rows
Spare cells                                  1,716 and 39 tie cells
Spare cell area S                            173.4 um2 (4.45 um2 a group)
Farthest row point from a group's centre     24.0 um, Manhattan
Scan netlist cell area A                     9,634.1 um2
Row area at the frozen side F                17,658.2 um2
Starting utilization A / F                   54.6%
Starting utilization with spares (A + S)/F   55.5%
===========================================  ============================================

With the 156 spare flops the 16 chains hold 1,006 to 1,007 flops each and
need 9 lockup latches, against 997 to 998 flops and 7 latches without
spares. The longest stitch is 50.2 um at stitching and 64.4 um in the
placed layout.

Revision tie pairs
------------------

Each bit of the IDCODE version field (``u_tap.g_version[0]`` to ``[3]``)
and of the revision field of the APB ``ID`` register
(``u_apb.g_revision[0]`` to ``[7]``) is driven by one cell of a pair,
``u_bit.u_tie_high`` (``TIEHIx1_ASAP7_75t_R``) and ``u_bit.u_tie_low``
(``TIELOx1_ASAP7_75t_R``). The other cell's output is open. Synthesis keeps
both cells, and the floorplan marks both cells and their nets dont_touch.
After the first global placement each pair is set down on free sites of
the row nearest the cell that drives the bit, the idle cell abutting it on
the east, and both are fixed there. A change in metal alone then moves the
bit's net from one output to the other, 0.16 um away.
