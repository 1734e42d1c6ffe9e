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
``spare_g16_nand2_0``, and the group's tie cells are ``spare_g16_tie_low``
and ``spare_g16_tie_high``.

The table gives the content of one group, all of the RVT flavour, and the
count in the layout of release 2.4 (39 groups).

========================  =========  =========  =============================================
Cell                      Per group  In layout  Use
========================  =========  =========  =============================================
``SDFHx1_ASAP7_75t_R``    4          156        scan flop, data held low, on a chain
``NAND2xp5_ASAP7_75t_R``  7          273        gate
``NOR2xp33_ASAP7_75t_R``  10         390        gate
``INVx1_ASAP7_75t_R``     9          351        gate
``BUFx2_ASAP7_75t_R``     2          78         buffer
``BUFx4f_ASAP7_75t_R``    2          78         buffer of the higher drive
``AOI22xp5_ASAP7_75t_R``  3          117        gate
``OAI22xp5_ASAP7_75t_R``  4          156        gate
``XOR2xp5_ASAP7_75t_R``   2          78         gate
``HB1xp67_ASAP7_75t_R``   4          156        hold buffer for the fix's own short paths
``TIELOx1_ASAP7_75t_R``   1          39         holds every gate input and flop data pin
``TIEHIx1_ASAP7_75t_R``   1          39         drives the inputs that a fix takes high
========================  =========  =========  =============================================

Every gate input and the data pin of every spare flop is held by the
group's own tie-low net (``spare_g16_low``), and the gate outputs are left
open. The tie-high drives a net of its own (``spare_g16_high``) that has no
load until a fix moves a gate input onto it. Until then the net has no
wire, and extraction leaves its driver unannotated, as it does the open
outputs of the spare gates. The spare flops have their scan enable on
``scan_en``, and their scan input and output are stitched into the 16
chains with all other flops, in placement order. The clock pin of a spare
flop is on the root net of the clock of the logic around it, so the clock
tree takes it as a sink of that clock's tree and a fix that uses it changes
no clock net.

Stand-in rules
--------------

With a tie-low and a tie-high in every group, each gate type can stand in
for a simpler function, its other inputs held by the group's tie nets. The
spare count uses the rules in the table (pins as named in the kit).

=============  ==============  =========================================
Function       Spare cell      Inputs held
=============  ==============  =========================================
inverter       ``INVx1``       none
inverter       ``NAND2xp5``    B high
inverter       ``NOR2xp33``    B low
inverter       ``XOR2xp5``     B high
inverter       ``AOI22xp5``    A2 high, B1 and B2 low
inverter       ``OAI22xp5``    A2 low, B1 and B2 high
buffer         ``XOR2xp5``     B low
NAND2          ``OAI22xp5``    A2 and B2 low
NOR2           ``AOI22xp5``    A2 and B2 high
AOI22, OAI22   own type only
flop           ``SDFHx1``      on the clock of the logic that it joins
=============  ==============  =========================================

An ``AOI22xp5`` with B1 and B2 low is also a NAND2, and an ``OAI22xp5``
with B1 and B2 high a NOR2. Two inputs joined to one signal also give a
simpler function, but they double the load on that signal. The count uses
neither, so its figures are a lower bound.

Sizing
------

The mix of a group is derived from two reference fixes, both counted in the
spare types.

- The access bound of release 2.1, made in metal on the 2.0 layout, needs
  29 flops and 269 gates. It is local in parts: each bank's APB turn (one
  flop and a few gates beside the bank register) and each client's round
  robin (3 flops and about 33 gates beside its answer register). Twice
  the largest part, 6 flops and 66 gates, must be within reach of every
  core-clock register.
- The walk turn of release 2.2, synthesized alone with only the spare types
  (``make walk-turn-count``), needs 599 gates (187 ``INVx1``, 180
  ``NOR2xp33``, 129 ``NAND2xp5``, 44 ``AOI22xp5``, 59 ``OAI22xp5``) and 48
  flops. One bank's share, an eighth of each type rounded up, is 24
  inverters, 23 NOR2, 17 NAND2, 6 AOI22, 8 OAI22 (78 gates) and 6 flops. It
  must fit the spares within reach of each bank's own registers, and two
  shares those within reach of any pair of banks, a group in reach of both
  counted once.

The area of a group stays within that of release 2.1, which is 305 sites of
0.054 um (16.47 um of row, 4.447 um2) from the kit's cell widths. The scan
flops, hold buffers and tie-low stay, and the tie-high is added, which
leaves 183 sites for gates and buffers against 186. Both ``BUFx4f`` stay,
because the cost of a spare at the second group's distance below counts one
ahead of the gate. Two of the four ``BUFx2`` go, since a fix can also
buffer with an ``XOR2xp5`` (B low) or two inverters. Two of the four
``XOR2xp5`` go, because the walk turn maps to none and they take the most
sites of any gate. The remaining 139 sites hold the walk turn's five types
in about its proportions, with ``AOI22xp5`` and ``OAI22xp5``, which have no
stand-in, set first. The table gives the derivation in sites.

================  ==========  ======  =========  ======  =========
Cell              Sites each  2.1     2.1 sites  2.3     2.3 sites
================  ==========  ======  =========  ======  =========
``SDFHx1``        25          4       100        4       100
``HB1xp67``       4           4       16         4       16
``TIELOx1``       3           1       3          1       3
``TIEHIx1``       3           0       0          1       3
``BUFx4f``        8           2       16         2       16
``BUFx2``         5           4       20         2       10
``XOR2xp5``       9           4       36         2       18
``AOI22xp5``      6           4       24         3       18
``OAI22xp5``      6           4       24         4       24
``NAND2xp5``      4           6       24         7       28
``NOR2xp33``      4           6       24         10      40
``INVx1``         3           6       18         9       27
Group                         45      305        49      303
================  ==========  ======  =========  ======  =========

A group holds 35 logic gates and 4 buffers in 4.418 um2, against 30 and 6
in 4.447 um2 in release 2.1. With the stand-in rules, one bank's share
fits in 3 groups and two shares in 5, where the 2.1 mix with both ties
needs 3 and 6. Two groups hold 8 flops and 70 logic gates, above the access
bound's 6 and 66. The 39 groups add 172.3 um2 of cells, against 173.4 um2
in release 2.1.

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
anything else. The reach of a spare is 46.3 um in Manhattan distance from
the point where it joins the logic to the centre of its group. A fix
through a path with less setup slack than the cost closes only at the 1.0
GHz base grade, whose period is 167 ps longer.

Spares at each bank
-------------------

A fix at a bank is drawn around that bank's own registers in the crossbar:
the request held beside the bank (``u_xbar.held_req[b]``, 83 placed bits),
its valid bit (``bank_req_valid[b]``) and the bank's arbitration state
(``apb_waited[b]``, ``walk_waited[b]``, and five bits each of
``lane_waiting[b]`` and ``lane_last[b]``). A group counts for a bank when
its centre lies within reach of the centroid of these 96 registers. Spare
flops count only on ``core_clk``, the crossbar's clock. ``make
walk-turn-count`` assigns each bank its share from the groups in its own
reach, a spare serving one bank only, and fails when a bank alone or any
pair of banks falls short. With four of the six groups near bank 7 taken
out of its input, it fails on bank 7 (``make walk-turn-count-bad``).

The table gives the count on the placed layout of release 2.4 (``make
place``, then ``make walk-turn-count``), and the finished layout gives the
same groups and counts (run record 45). The farthest column is the distance
from the centroid to the bank's farthest register. Every bank holds its
share with more than twice the gates of each type that it needs, and every
pair of banks holds two shares.

=====  ==============  ==========  ======  ======  ======  ======  ======  ======  ======
Bank   Centroid (um)   Farthest    Groups  Flops   INV     NOR2    NAND2   AOI22   OAI22
=====  ==============  ==========  ======  ======  ======  ======  ======  ======  ======
Need                                       6       24      23      17      6       8
0      119.6, 82.5     27.6 um     8       32      72      80      56      24      32
1      124.1, 84.7     20.1 um     8       32      72      80      56      24      32
2      129.7, 84.7     13.9 um     7       28      63      70      49      21      28
3      135.2, 82.8     20.3 um     7       28      63      70      49      21      28
4      101.1, 59.8     51.1 um     7       28      63      70      49      21      28
5      111.6, 58.4     24.0 um     6       24      54      60      42      18      24
6      123.8, 58.2     17.2 um     8       32      72      80      56      24      32
7      137.4, 57.0     14.2 um     7       28      63      70      49      21      28
=====  ==============  ==========  ======  ======  ======  ======  ======  ======  ======

The cell columns count cells of that type, before stand-ins, and each group
also holds two ``XOR2xp5``. No group on ``apb_pclk`` is in reach of a bank.
The fewest groups in reach of a pair is 8 (banks 0 and 1, 0 and 2, 1 and 2,
4 and 5, 5 and 6). All eight banks at once reach 15 groups, which fall 99
gates short of eight shares, so a fix as large as the whole walk turn of
release 2.2 would still not fit in metal at every bank. Each of the 15,899
core-clock registers outside the groups has at least two groups within
reach, and the poorest has 8 flops and 70 logic gates for the access bound's
6 and 66.

Note that the registers of bank 4 spread up to 51.1 um from their centroid,
so a spare near the centroid can lie beyond reach of the bank's farthest
request bits. A fix that reaches those bits needs a buffer or a second
level, and the slack below decides whether that fits.

Slack at the bank registers
---------------------------

The table gives the worst setup slack of each bank's registers at the slow
corner at each grade, on the placed layout above with ideal clocks and
wires estimated from placement, and on the same layout carried through
routing to the finished database (``make finish``, then ``make
walk-turn-count SPARE_COUNT_STAGE=finish``), with extracted wires and
propagated clocks. ``tools/bank_slack.tcl`` reads the slack of every end.
A spare level from the nearest group needs 75 ps and one from the second
group 105 ps.

=====  ==============  ==============  ==============  ==============
Bank   Placed 1.2 GHz  Placed 1.0 GHz  Routed 1.2 GHz  Routed 1.0 GHz
=====  ==============  ==============  ==============  ==============
0      116.6           283.6           109.9           276.9
1      137.0           304.0           93.9            260.9
2      133.3           300.3           83.5            250.5
3      156.2           323.2           115.9           282.9
4      99.4            266.4           81.7            248.7
5      182.4           349.4           125.7           292.7
6      154.7           321.7           102.0           269.0
7      82.4            249.4           86.9            253.9
=====  ==============  ==============  ==============  ==============

On the routed layout of release 2.4 (run record 45), 14 of the 768 bank
register ends have less than 105 ps in the 1.2 GHz grade, room for one
spare level from the nearest group only: request bits of banks 1 (three),
2 (one), 4 (three), 6 (one) and 7 (six), from 81.7 ps (a request bit of
bank 4) to 104.6 ps. A fix through those bits that needs the second group
closes only at the base grade. Every other end has room for one level from
the second group, and the arbitration state and valid bits have at least
126.1 ps. Two spare levels fit at every end only in the 1.0 GHz base grade,
where every end has at least 248.7 ps. On the placed layout 15 request bits
of banks 4 and 7 had 82.4 to 104.2 ps, and the routed layout moved the
short ends to other bits, so the slack of the layout at hand must be read
again before a fix is drawn.

Placement
---------

The groups are inserted at the floorplan, after the taps and before any
logic is placed. Their points stand on a square grid of 24 um pitch,
centred on the core, 7 by 7 points. A group takes the legal place nearest
its point, at most 10 um away in Manhattan distance, on rows of at least
14 um and clear of the taps, the macros with their 1.5 um halos and the
keep-out. A point with no such place gets no group. Every spare cell is
FIXED, so the placers work around the groups as around the taps.

Every spare instance and both tie nets of every group are also marked
dont_touch from insertion. Placement, legalization and the clock tree leave
the FIXED cells where they stand, and repair and tie fanout repair neither
resize, buffer nor remove marked cells and nets. The repair after
placement leaves the 39 tie-low nets of 88 pins each and the 39 tie-high
nets as they are. The scan stitcher lifts the mark of a spare flop only to
wire its scan input and output. The tree builder moves the spare flops'
clock pins onto its leaves as it does every sink's, and the mark does not
stop it.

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

The floorplan stage prints the figures below. They are those of the 2.4
netlist at the frozen side, with the utilization derivation of the
floorplan section.

===========================================  ============================================
Quantity                                     Value
===========================================  ============================================
Grid points                                  49 (7 x 7, 24 um pitch)
Points without a group                       10, in macros, halos, keep-out or short rows
Groups G                                     39, of which 2 on ``apb_pclk``
Group cluster                                4.212 x 1.080 um, four rows
Spare cells                                  1,833 and 78 tie cells
Spare cell area S                            172.3 um2 (4.42 um2 a group)
Farthest row point from a group's centre     24.0 um, Manhattan
Scan netlist cell area A                     9,701.0 um2
Row area at the frozen side F                17,658.2 um2
Starting utilization A / F                   54.9%
Starting utilization with spares (A + S)/F   55.9%
===========================================  ============================================

With the 156 spare flops the 16 chains hold 1,012 to 1,013 flops each and
need 9 lockup latches. The longest stitch is 48.1 um at stitching and
54.6 um in the placed layout.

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
