..
   ========================================================================
   integration.rst: datasheet of the block for chip integration
   ========================================================================

#############################
Dholak-KVC integration
#############################

.. sectnum::

Design
======

Dholak-KVC is the KV-cache page offload and prefetch engine, one per HBM3E
stack. It is one flat hard block, ``dholak_kvc``, in ASAP7, with 13 SRAM
macros, full scan in 16 chains and March C- memory BIST behind an IEEE
1149.1 TAP. What is seen at its ports is specified in the interface document
(Dholak-KVC interface), and its structure in the specification (Dholak-KVC
specification). This datasheet describes release 2.4, revision 6.

One layout serves two speed grades, into which parts are sorted at test.
The 1.2 GHz grade runs ``core_clk`` at 0.833 ns and the 1.0 GHz base grade
at 1.0 ns. Both grades share the function, the registers, IDCODE h6D4C7001
and the APB ``ID`` value h4B564306. Each layout has its own chain definition
file, the ``dholak_kvc_chains.txt`` traced in that layout's netlist (section
9.2).

Release 2.1 is a new set of base layers for release 2.0, with the same
outline, pins, port budgets, modes and grades, so it drops into the same
slot. It bounds the wait of a residency-table access over APB, and carries
spare cells for later fixes in metal alone and a revision code that metal
can change (section 10). Its netlist and scan chains differ from those of
2.0.

Release 2.2 was a fix in metal alone on the base layers of release 2.1. It
set revision 4 (IDCODE h4D4C7001, ``ID`` h4B564304) by moving six pins
between the cells of their tie pairs and changed no cell, so every place,
pin, chain and figure of 2.1 stood. The mask layers that differ from 2.1
are M1 to M4 and the vias V1 to V3.

Release 2.3 is a new set of base layers for the 2.2 design, with the same
outline, pins, pin order, macro places, port budgets, modes and grades, so
it drops into the same slot. Every mask layer is new, and its netlist and
scan chains differ from those of 2.2. It bounds the wait of a walk and of a
completion commit at each residency bank (section 7), gives every spare
group a tie-high beside its tie-low and a new mix of gates (section 10), and
sets revision 5. It also changes which line of the sequence table's cache a
miss replaces once the count-down buffer has drained. That can move the
cycle in which a count-down, a commit or an answer completes, but no value
at the ports (Dholak-KVC interface, section Completion link).

Release 2.4 is a new set of base layers for the 2.3 design, with the same
outline, pins, pin order, macro places, port budgets, modes and grades, so
it drops into the same slot. Every mask layer is new, and its netlist and
scan chains differ from those of 2.3. It keeps the BIST result through a
core reset and keeps a descriptor offered to the copy engines through a
BIST run (section 9.5), and sets revision 6.

This datasheet gives what a parent design needs to place, supply, clock,
constrain and test the block at either grade. The sign-off figures of 2.4
are those of run record 45, and its views, their read-back and the
gate-level results those of run record 46. The 2.4 layout passes sign-off
at both grades (run record 48). Figures that rest on an estimate are marked
so. The hand-off views are listed in section 11.

On the 2.4 layout the block's own timing closed in all four modes at every
corner at both grades. The table gives its sign-off figures (run record 45),
with parasitics extracted from the routed layout and 5% on-chip variation.
The worst slack of ``bist`` equals that of ``func`` at every corner, and so
does that of ``capture``, but for setup at SS in the base grade. The port
register row gives the farthest that a port register's clock arrives from
the mean arrival of section 4, over all modes and corners, and the last row
the placed cells, spare and tie cells included.

================================  ==========  ============
Figure                            1.2 GHz     1.0 GHz
================================  ==========  ============
Setup slack, func, SS (0.63 V)    +12.4 ps    +179.4 ps
Setup slack, capture, SS          +12.4 ps    +148.5 ps
Setup slack, func, TT             +91.2 ps    +258.2 ps
Setup slack, func, FF             +129.2 ps   +296.2 ps
Setup slack, shift, SS            +579.8 ps   +579.8 ps
Hold slack, every mode, SS        +30.3 ps    +30.3 ps
Hold slack, every mode, TT        +18.7 ps    +18.7 ps
Hold slack, every mode, FF        +8.2 ps     +8.2 ps
Port registers from the mean      14.2 ps     14.2 ps
Placed cells                      74,450      74,450
================================  ==========  ============

Outline and pins
================

Outline
-------

The block is a square of 168.21 um with its origin at the south-west corner.
Signals are routed on M2 to M7 inside it, and M8 and M9 carry only supply.
The abstract blocks every layer over the whole outline, except the layers
below M8 in the keep-out.

Keep-out
--------

The south-east corner from x = 148.21 um to 168.21 um and y = 0 to 20 um is
left to the chip's process and thermal monitor. It holds no placement row,
cell, macro, pin or signal wire of the block below M8. The block's M8 and M9
supply straps cross it. The abstract therefore leaves M1 to M7 and the
implant layers free there and blocks M8 and M9. ASAP7's technology LEF
defines no overlap layer, so a parent placer that keeps the whole outline of
a block free must be told to allow the corner.

Pin map
-------

Every pin is a 0.024 um wide rectangle reaching 0.084 um into the outline.
The pins of an interface stand together on one edge, in the order of the
interface document's port table, with bits ascending. Pins on the west and
east edges are on M4, and pins on the north and south edges on M5. The table
gives each group. The span runs from the centre of the group's first pin to
that of its last, measured along the edge from the south-west corner, in y
on the west and east edges and in x on the north and south edges.

=================================  =====  =====  ====  ==================
Group                              Edge   Layer  Pins  Span (um)
=================================  =====  =====  ====  ==================
Schedule                           west   M4     130   76.72 to 89.10
Admission                          west   M4     23    56.84 to 58.96
Descriptor                         east   M4     130   55.69 to 68.08
Completion                         east   M4     34    78.44 to 81.61
APB with its clock and reset       north  M5     84    139.40 to 147.37
TAP                                south  M5     6     62.99 to 63.47
Core clock, reset, scan controls   south  M5     4     97.74 to 98.03
Scan inputs and outputs            south  M5     32    10.86 to 141.42
=================================  =====  =====  ====  ==================

Each ``scan_in[i]`` and ``scan_out[i]`` pair stands on its own stretch of the
south edge, in the order of i from west to east. The exact positions are in
the abstract.

Every signal pin stands exactly where it stood in release 1.1, with the
same layer and size. The floorplan places each pin from a table generated
from the finished 1.1 layout (``flow/pin_positions.txt``), and the 2.0 and
2.1 DEFs were compared with that table pin by pin, 443 of 443 equal (run
records 24 and 28). The 2.2 layout kept the pins of 2.1, which sign-off's
frozen check compared shape by shape (run record 33). The 2.3 and 2.4
floorplans place every pin from the same table, and the 2.4 DEF was
compared with it pin by pin, 443 of 443 equal (run record 45). Without the
table the pin placer, whose choice follows the netlist, had moved the
schedule, admission, descriptor, completion and TAP groups by 4 to 55 um
along their edges. The
pin map that the datasheet of releases 1.0 and 1.1 gave came from an earlier
layout of 1.0 and did not match the released layouts. The table above is
that of the released 1.1 layout and of every release since.

Supply
======

VDD and VSS enter on the block's M9 straps, which run north to south, 1.6 um
wide on a 10 um pitch, the two nets alternating 5 um apart. The abstract
gives them as the pins VDD and VSS on M9. The block was signed off with 16
bumps of 16 um on a 50 um grid, the two nets alternating in both directions,
each bump feeding the M9 straps of its net along the 16 um that its pad
covers. The table gives the bump centres in um.

==========  =========  =========  ==========  ==========
y \\ x      9.105      59.105     109.105     159.105
==========  =========  =========  ==========  ==========
159.105     VSS        VDD        VSS         VDD
109.105     VDD        VSS        VDD         VSS
59.105      VSS        VDD        VSS         VDD
9.105       VDD        VSS        VDD         VSS
==========  =========  =========  ==========  ==========

The bump over the keep-out (159.105, 9.105) lands on M9 only, which the
keep-out allows. Supplies were ideal at the bumps in sign-off. The static
drop of the block itself (section 8) is counted against the 3% limit at 1.25
times the workload's power. The drops add, so the parent's grid and package
share what is left. The 1.2 GHz grade, with the shorter period, draws the
more power, so its drop sets the share.

On the 2.4 layout the parent's share is 0.83% of the supply on VDD and
1.18% on VSS (estimates, run record 45).

Clocks
======

The three clocks are asynchronous to each other in operation. The parent
must supply each on its own pin. In scan shift the tester drives one clock
into all three pins. The uncertainty is 30 ps for setup and 10 ps for hold in
every mode. The table gives the periods. ``core_clk`` runs at 0.833 ns in the
1.2 GHz grade and at 1.0 ns in the base grade, in operation, capture and
BIST alike.

=============  ================  =========  ================
Clock          Operation         Shift      Capture, BIST
=============  ================  =========  ================
``core_clk``   0.833 or 1.0 ns   10 ns      0.833 or 1.0 ns
``apb_pclk``   10 ns             10 ns      10 ns
``tap_tck``    40 ns or stopped  10 ns      40 ns
=============  ================  =========  ================

The mean arrival is the clock insertion delay from the pin to the block's
registers, driver at the pin included. It is a property of the layout and
does not depend on the grade. The port budgets of section 5 count from it,
so a parent register that faces a port should be clocked at that arrival.
The timing models carry the insertion delay in their arcs. The table gives
the mean arrival in every mode on the 2.4 layout (run record 45).

=============  ==========  ==========  ==========
Clock          SS          TT          FF
=============  ==========  ==========  ==========
``core_clk``   237 ps      176 ps      142 ps
``apb_pclk``   90 ps       64 ps       49 ps
``tap_tck``    78 ps       57 ps       44 ps
=============  ==========  ==========  ==========

The only crossings between the clocks are inside the block (four-phase
handshakes through two-flop synchronizers). The constraints bound each
ordered pair of clocks at one core period without clock latency (0.833 ns
in the 1.2 GHz grade and 1.0 ns in the base grade) and check no hold
between them. The three clocks are not put in clock groups, which would
drop these bounds.

Port budgets
============

A port budget is the time that the parent takes outside the block, counted
from the mean clock arrival at the block's port registers. An input must
arrive at most the maximum budget after that clock edge and change no
earlier than the minimum. An output leaves early enough for the parent to
take it the maximum budget before the next edge, and holds until the
minimum after the edge. The minimum is 0 everywhere. Sign-off assumed a
``BUFx2_ASAP7_75t_R`` driving every input and 5 fF on every output. The
budgets are the same at both grades, except those set at 40% of the
``core_clk`` period, which are 333 ps in the 1.2 GHz grade and 400 ps in the
base grade. The table gives the maximum budgets by edge and mode.

=============================  =====  ==========  =========  =========  =========
Ports                          Edge   Clock       func,      capture    shift
                                                  bist
=============================  =====  ==========  =========  =========  =========
Schedule, admission            west   core_clk    400 ps     400 ps     4.0 ns
Descriptor, completion         east   core_clk    550 ps     550 ps     4.0 ns
APB                            north  apb_pclk    5.0 ns     5.0 ns     5.0 ns
TAP (tms, tdi, tdo, tdo_en)    south  tap_tck     16.0 ns    16.0 ns    4.0 ns
Scan, scan_mode, scan_en       south  core_clk    333 or     333 or     4.0 ns
                                                  400 ps     400 ps
core_rst_n                     south  core_clk    bound      333 or     4.0 ns
                                                             400 ps
apb_presetn                    north  apb_pclk    bound      5.0 ns     5.0 ns
tap_trst_n                     south  tap_tck     bound      16.0 ns    4.0 ns
=============================  =====  ==========  =========  =========  =========

``tap_tdo`` and ``tap_tdo_en`` change on the falling edge of ``tap_tck``, so
half a period less the budget is left before the next rising edge. In
``func`` and ``bist`` the three resets enter their synchronizers and are only
bounded at one core period (0.833 ns or 1.0 ns) without clock latency, with
no hold check. In ``capture`` and ``shift`` they drive their domains
directly and are timed as inputs.

The table gives the worst slack that the read-back of section 11 found at
the ports of each group in ``func`` in the 1.2 GHz grade, on the 2.4 netlist
with its parasitics (run record 46). Setup is at the slow corner and hold at
the fast one. The three resets, which only a reset bound constrains, are left
out.

============  ===========  ==========  ============  ===========
Group         Input setup  Input hold  Output setup  Output hold
============  ===========  ==========  ============  ===========
Schedule      110.1 ps     19.6 ps     201.6 ps      51.2 ps
Admission     116.5 ps     36.2 ps     140.4 ps      39.2 ps
Descriptor    35.2 ps      19.5 ps     52.7 ps       30.9 ps
Completion    30.3 ps      20.1 ps     105.7 ps      36.1 ps
APB           4.30 ns      19.9 ps     4.71 ns       53.6 ps
TAP           23.7 ns      19.4 ps     3.79 ns       20.0 ns
Scan          239.7 ps     30.9 ps     143.0 ps      37.9 ps
============  ===========  ==========  ============  ===========

The base grade adds 167 ps, the difference of the periods, to the setup
slack at every ``core_clk`` port of the schedule, admission, descriptor and
completion groups. At the scan ports the budget grows with the period, so
the base grade adds 100 ps there. Hold and the ports of the other clocks do
not depend on the grade. In ``shift`` and ``capture`` the least hold slack
at a port is 18.7 ps, at ``tap_trst_n`` at the fast corner, which those
modes time as an input. The read-back times ports from the clock at the
block's pin and the model's arcs, so its hold figures at the schedule and
completion inputs lie above sign-off's +8.2 ps, which counts from the
register nearest the mean arrival.

Resets
======

Each clock has its own active-low reset, and any reset may be asserted alone
or with the others. ``core_rst_n`` and ``apb_presetn`` are synchronous inside
the block, so their clocks must run while they are low. ``tap_trst_n`` acts
at once, also with ``tap_tck`` stopped. The table gives the minimum lengths,
which the specification derives.

=================  ============  ==========================================
Reset              Min. length   Clock during reset
=================  ============  ==========================================
``core_rst_n``     32 ns         ``core_clk`` and ``apb_pclk`` running
``apb_presetn``    30 ns         ``apb_pclk`` and ``core_clk`` running
``tap_trst_n``     10 ns         none needed
=================  ============  ==========================================

The resets may be released in any order. After ``core_rst_n`` rises the
block clears all 13 memories in 256 ``core_clk`` cycles, and
``sched_ready``, ``cpl_ready`` and ``adm_req_ready`` stay low until that
pass ends, 260 ``core_clk`` edges after the release (261 where the
synchronizer's first sample misses it). APB accesses to core
registers end with ``apb_pslverr`` until then and for up to three
``apb_pclk`` cycles more, while the APB half synchronizes the core-alive
level. Software then sets ``CTRL.ISSUE_EN`` once the copy engines are idle.
After ``tap_trst_n`` rises the TAP leaves reset on the second falling edge
of ``tap_tck``, so the tester holds ``tap_tms`` high for the first five
rising edges. In operation ``scan_mode`` and ``scan_en`` must be held at 0.

Waits at the residency banks
============================

Each residency bank takes one request at a time from four sources: the
walks of RESUME and OFFLOAD commands, PAGE_MAP commands, completion commits
and residency-table accesses over APB. Release 2.3 bounds the wait of each
of them at its bank whatever the others send, so a stream of PAGE_MAPs to
one bank holds back neither a walk nor a table access. In release 2.2 and
earlier such a stream, faster than one PAGE_MAP every two core cycles, held
back every walk that reached the bank for as long as it lasted.

The table gives the bounds, which hold at both grades outside reset and the
clearing pass. C and A count the commits and table accesses that the bank
takes in the window. The interface states each bound with its conditions,
in the section named.

=====================  ===================================================  ===============
Request at its bank    Bound                                                Interface
=====================  ===================================================  ===============
Walk, each bank it     taken within 10 of the requests that the bank takes  APB
visits                 for PAGE_MAPs and walks, plus C + A; under a
                       PAGE_MAP stream within 2 x (10 + C + A) + 2 core
                       cycles
Completion commit      taken within 4 core cycles of reaching the head of   Completion link
                       the completion path, 16 where other clients hold
                       the bank's answers back
Table access over APB  ends within 11 ``apb_pclk`` cycles of its access     APB
                       phase
PAGE_MAP under walks   at least every second request that the bank takes    APB
                       apart from commits and table accesses
=====================  ===================================================  ===============

A walk's wait is the sum of its visits, one for each residency word of its
range. ``cpl_ready`` is also low while a bank's operation queue or the
sequence table's count-down buffer is full, which the commit bound does not
cover. A PAGE_MAP and a walk of one residency word that are pending together
are served in either order within these bounds, except that once a PAGE_MAP
has been taken ahead of a waiting walk while no other walk wants that bank,
the walk goes ahead of every later PAGE_MAP to the bank (Dholak-KVC
interface, section APB).

Power
=====

Power was measured on the testbench's sustained ``reorder`` run (one
descriptor, one completion and one admission a cycle, with completions out
of order), at the typical corner in ``func``, at each grade's core period.
The IR drop is the static drop with ideal supplies at the 16 bumps. The
tables give the figures at the workload and at 1.25 times it, where power
and drop are scaled in proportion. The SRAM macros have typical, abstract
views only, so every figure in the tables is an estimate. Each table is
printed from its grade's sign-off report by ``scripts/power_figures.py``,
and is replaced whole when the power is measured again. The tables give the
2.4 layout (run record 45).

The table gives the 1.2 GHz grade, with ``core_clk`` at 0.833 ns.

===========================  ===============  ===============
Figure                       Workload         1.25 x workload
===========================  ===============  ===============
Total power                  70.0 mW          87.5 mW
SRAM share (13 macros)       46.9 mW (67%)    58.6 mW
Each fakeram7_128x64 (4)     3.36 mW          4.20 mW
Each fakeram_256x64 (8)      3.36 mW          4.20 mW
Each fakeregfile_128x64 (1)  6.58 mW          8.23 mW
Clock network                7.6 mW           9.6 mW
Leakage (TT)                 1.7 mW           1.7 mW
Static IR drop, VDD          1.73% (12.1 mV)  2.17% (15.1 mV)
Static IR drop, VSS          1.45% (10.2 mV)  1.82% (12.8 mV)
===========================  ===============  ===============

The table gives the 1.0 GHz base grade, with ``core_clk`` at 1.0 ns.

===========================  ===============  ===============
Figure                       Workload         1.25 x workload
===========================  ===============  ===============
Total power                  58.8 mW          73.5 mW
SRAM share (13 macros)       39.4 mW (67%)    49.2 mW
Each fakeram7_128x64 (4)     2.82 mW          3.53 mW
Each fakeram_256x64 (8)      2.82 mW          3.53 mW
Each fakeregfile_128x64 (1)  5.51 mW          6.89 mW
Clock network                6.4 mW           8.0 mW
Leakage (TT)                 1.7 mW           1.7 mW
Static IR drop, VDD          1.46% (10.2 mV)  1.82% (12.8 mV)
Static IR drop, VSS          1.22% (8.5 mV)   1.53% (10.7 mV)
===========================  ===============  ===============

Leakage is held at its workload figure in the right-hand columns, although
the drop there is scaled with the whole current. Every SRAM counts at least
3.36 mW at 1.2 GHz and 2.82 mW at 1.0 GHz, above the 3.0 mW and 2.5 mW that
the IR-drop limit takes for each grade.

Test access
===========

Modes
-----

The block is timed in four modes. The table gives the levels that each mode
holds. The BIST select is a register inside the block, set by the BIST
engine, and not a port.

===========  =============  ===========  ===========  ===================
Mode         ``scan_mode``  ``scan_en``  BIST select  Clocks
===========  =============  ===========  ===========  ===================
``func``     0              0            0            as in operation
``shift``    1              1            free         one 10 ns clock
``capture``  1              0            free         as in operation
``bist``     0              0            1            as in operation
===========  =============  ===========  ===========  ===================

In ``scan_mode`` each reset port drives its domain directly, bypassing its
synchronizer.

Scan chains
-----------

Every flop of the three domains is on one of 16 chains, from ``scan_in[i]``
to ``scan_out[i]``, the spare flops included. ``DLLx1_ASAP7_75t_R`` lockup
latches sit where a chain passes from one clock domain to another, and they
add no shift cycle. Every scan flop shifts through its inverted output, so a
chain with an odd number of flops delivers the complement of what entered
it.

Each release has its own chain definition file, the
``dholak_kvc_chains.txt`` of its views. Releases 1.0, 1.1, 2.0, 2.1, 2.3
and 2.4 differ in netlist and stitch order, and release 2.2 reconnected no
scan pin and kept the 2.1 file. The table gives the chains of the 2.4 layout
(run record 46).

==========  ================  ==============  ===========
Chains      Flops each        Lockup latches  At scan_out
==========  ================  ==============  ===========
0 to 3      1,013             none            inverted
4           1,013             two             inverted
5           1,012             one             unchanged
6           1,012             two             unchanged
7 to 11     1,012             none            unchanged
12, 13      1,012             two each        unchanged
14, 15      1,012             none            unchanged
All         16,197, of them   9
            156 spare
==========  ================  ==============  ===========

To shift, ``scan_mode`` and ``scan_en`` are held at 1 and the three resets
at 1, and the tester's shift clock drives ``core_clk``, ``apb_pclk`` and
``tap_tck`` together. The other inputs may take any value. ``scan_in`` is
driven up to 4.0 ns after a rising edge and ``scan_out`` is strobed from
6.0 ns after it until the next one. A bit driven after rising edge 0 appears
at ``scan_out`` after as many rising edges as the chain has flops. A chain
whose falling-edge TAP flops stand in a row takes one rising edge fewer, and
the chain file gives each chain's count (``shifts``).

Shift is timed at 10 ns in both grades, so the ``scan_en`` times are the
same for both. For a capture, ``scan_en`` must fall and be held for at
least the times in the table. They are the slow-corner figures of the 2.4
layout, which exceed the typical and fast ones. They come from the sign-off
timing of ``shift`` in the 1.2 GHz grade (run record 45), where ``scan_en``
is free (specification, section Modes).

=====================================================  ===========
``scan_en``                                            Time
=====================================================  ===========
Fall before the launch edge at the clock ports         0.224 ns
Fall before a falling edge of ``tap_tck``              0.184 ns
Hold after each rising edge                            0.187 ns
=====================================================  ===========

The chain file gives the same settle time, 0.224 ns.

The chain file ``dholak_kvc_chains.txt`` is generated from the routed
netlist by tracing each chain from its ``scan_in`` port. Lines starting with
``#`` are comments. The table gives its records.

=======================================  ==============================================
Record                                   Meaning
=======================================  ==============================================
``design NAME``                          block that the chains belong to
``netlist FILE``                         netlist that the chains were traced in
``chains N``                             number of chains
``scan_flops N``                         scan flops of all chains
``lockup_latches N``                     lockup latches of all chains
``procedure shift``                      start of the shift procedure, closed by
                                         ``end``
``hold PORT LEVEL``                      port held at the level for the whole shift
``clock PORTS``                          ports that the shift clock drives
``period_ns T``                          shift clock period
``rise_ns T``, ``fall_ns T``             edge times within the period
``force_ns A B``                         window after the rising edge in which
                                         ``scan_in`` may change
``strobe_ns A B``                        window after the rising edge in which
                                         ``scan_out`` is stable
``scan_en_settle_ns T``                  time from the fall of ``scan_en`` to the
                                         launch edge
``chain N``                              start of chain N, closed by ``end``
``scan_in PORT``, ``scan_out PORT``      the chain's ports
``flops N``, ``lockups N``               the chain's flops and lockup latches
``shifts N``                             rising edges from ``scan_in`` to
                                         ``scan_out``
``polarity P``                           ``same`` or ``inverted`` at ``scan_out``
``clocks PORTS``                         clock ports of the chain's cells
``K flop NAME CLOCK EDGE``               K-th cell from ``scan_in``, its clock port
                                         and active edge
``K lockup NAME CLOCK open_LEVEL``       lockup latch, its clock port and the level
                                         at which it is transparent
=======================================  ==============================================

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads b0001 and Test-Logic-Reset loads IDCODE. Data registers shift least
significant bit first. The table gives the instructions.

======  ===========  =====  ==============================================
Code    Instruction  Bits   Register
======  ===========  =====  ==============================================
b0001   IDCODE       32     h6D4C7001 (version 6, part hD4C7)
b1000   BIST         16     BIST request and status
b1111   BYPASS       1      captures 0
other   BYPASS       1      captures 0
======  ===========  =====  ==============================================

Release 2.4 reads h6D4C7001 at both speed grades. The table gives the
IDCODE and the APB ``ID`` of every release. A test program tells the
releases apart by the version field, but neither 1.1 from 2.0 nor one grade
from the other. From release 2.1 the version and the revision come from tie
cells that a metal revision can reconnect (section 10).

=======  ==========  ==========
Release  IDCODE      ``ID``
=======  ==========  ==========
1.0      h1D4C7001   h4B564301
1.1      h2D4C7001   h4B564301
2.0      h2D4C7001   h4B564301
2.1      h3D4C7001   h4B564303
2.2      h4D4C7001   h4B564304
2.3      h5D4C7001   h4B564305
2.4      h6D4C7001   h4B564306
=======  ==========  ==========

The table gives the fields of the BIST register.

=======  =========  =========================================================
Bits     Direction  Field
=======  =========  =========================================================
[0]      in, out    request, written by Update-DR
[1]      out        done: the run started by this request has ended
[2]      out        pass: no macro failed
[6:3]    out        failing macro (table below)
[14:7]   out        first failing word address
[15]     out        zero
=======  =========  =========================================================

The table gives the macro numbers of the failing-macro field.

========  ============================  ==========================
Number    Memory                        Macro
========  ============================  ==========================
0 to 7    residency bank 0 to 7         ``fakeram_256x64``
8 to 11   sequence-table macro 0 to 3   ``fakeram7_128x64``
12        descriptor FIFO               ``fakeregfile_128x64``
========  ============================  ==========================

Scan test
---------

The production scan test is one pattern set with two timing sets, because
parts are sorted between the grades at test. ``dholak_kvc.stil`` (IEEE
1450-1999) holds the chains, the procedures, both timing sets and the
expected responses, with unknown bits written as ``X``. Its PatternExec
``grade_1200`` captures on ``core_clk`` at 0.833 ns and ``grade_1000`` at
1.0 ns, and the two differ only in the ``capture_core`` waveform table.

``scan_mode`` is held at 1 throughout. A pattern loads all 16 chains at the
10 ns shift clock on all three clock ports with ``scan_en`` and the three
resets at 1, then ``scan_en`` falls at least 0.224 ns before the first
capture edge, the inputs take their pattern values, the outputs are strobed
and one domain captures while the other clocks stay low. The table gives the
capture procedures.

=================================  ======  =============================  ======
Procedure                          Clock   Pulses                         Strobe
=================================  ======  =============================  ======
``capture_stuck_core_clk``         core    one                            yes
``capture_stuck_apb_pclk``         APB     one, at 10 ns                  yes
``capture_stuck_tap_tck``          TCK     one (rise, then fall), 40 ns   yes
``capture_transition_core_clk``    core    two at the grade's period      no
``capture_macro_core_clk``         core    three at the grade's period    yes
=================================  ======  =============================  ======

The test setup sets ``scan_mode`` and the resets, and a flush through every
chain comes first. Chains 5 to 15 hold 1,012 flops and are padded to 1,013
shift cycles, the pad shifted first, and the last unload strobe of those
chains is masked. The table gives the size of the test.

==================================  =================================
Item                                Value
==================================  =================================
Patterns                            5,325 (flush, 410 stuck-at
                                    ``core_clk``, 56 ``apb_pclk``, 59
                                    ``tap_tck``, 4,011 transition,
                                    788 macro)
Shift cycles                        5,395,238
Test time at the 10 ns shift clock  54.018 ms (``grade_1200``),
                                    54.019 ms (``grade_1000``)
Stuck-at test coverage              88.31% (87.58 to 89.01, 95%)
Stuck-at fault coverage             87.04% (86.28 to 87.77)
Transition test coverage            75.68% (74.30 to 77.01)
Transition fault coverage           74.28% (72.89 to 75.62)
==================================  =================================

The coverages come from a sample of 8,000 stuck-at and 4,000 transition
faults (Dholak-KVC specification, section Fault grade, run record 47). The
stuck-at figure leaves out the credit of the flush and of whole patterns,
which was not run again on the 2.4 netlist; on 2.3 it lifted the stuck-at
test coverage to 98.43%. The transition target of 90% is not met, because
the procedure cannot launch a transition on the scan path or at the macro
read data. The macro arrays are tested by
BIST, not by the scan patterns.

Memory BIST
-----------

BIST runs March C- on all 13 macros in parallel at ``core_clk``, which must
be running at the operating period of the part's grade (0.833 ns or 1.0 ns).
The cycle counts below hold at both grades. A run follows these steps.

1. Load the BIST instruction and write 1 into bit 0 of the BIST register.
   The core starts a run only on a request that it has seen low since the
   last run or core reset.
2. The engine stops taking work, and the run takes 2,564 ``core_clk`` cycles.
   The block then resets its engine, clears the tables and clears
   ``CTRL.ISSUE_EN``, and takes work again 2,825 cycles after the start.
   Descriptors issued before the run, up to three, stay offered until the
   copy engines take them, and their completions are discarded while
   ``CTRL.ISSUE_EN`` is 0.
3. Read the BIST register until done (bit 1) is set. Pass, the failing
   macro and the first failing address are then stable.
4. Write 0 into bit 0, which clears done.
5. Set ``CTRL.ISSUE_EN`` again once the copy engines have taken and
   completed every descriptor.

Where several macros fail, the one that failed first is reported, the lowest
number among those failing in the same cycle. The configuration registers
keep their values over a run.

On the hand-off netlist of 2.4, with ``core_clk`` at 0.833 ns, a clean run
was done 3,360 ns after the request, and a stuck bit in bank 6, in
sequence-table macro 1 and in the FIFO was reported as macro 6, 9 and 12
with first failing address 255, 64 and 127 (run record 46).

Spare cells and revision code
=============================

The layout carries 39 groups of spare cells for fixes in metal alone, on a
24 um grid over the core (Dholak-KVC specification, section Spare groups).
The table gives the content of one group and the count in the layout, all
of the RVT flavour: 1,833 spare cells and 78 tie cells, 172.3 um2 in all.

========================  =========  =========  ==========================================
Cell                      Per group  In layout  Use
========================  =========  =========  ==========================================
``SDFHx1_ASAP7_75t_R``    4          156        scan flop, data held low, on a chain
``NAND2xp5_ASAP7_75t_R``  7          273        gate
``NOR2xp33_ASAP7_75t_R``  10         390        gate
``INVx1_ASAP7_75t_R``     9          351        gate
``BUFx2_ASAP7_75t_R``     2          78         buffer
``BUFx4f_ASAP7_75t_R``    2          78         buffer of the higher drive
``AOI22xp5_ASAP7_75t_R``  3          117        gate
``OAI22xp5_ASAP7_75t_R``  4          156        gate
``XOR2xp5_ASAP7_75t_R``   2          78         gate
``HB1xp67_ASAP7_75t_R``   4          156        hold buffer for a fix's own short paths
``TIELOx1_ASAP7_75t_R``   1          39         holds every gate input and flop data pin
``TIEHIx1_ASAP7_75t_R``   1          39         drives the inputs that a fix takes high
Group                     49         1,911
========================  =========  =========  ==========================================

Every spare instance is named after its group, kind and index (for example
``spare_g16_nand2_0`` and ``spare_g16_ff_0``), and the ties of a group are
``spare_gNN_tie_low`` and ``spare_gNN_tie_high``. The tie-low holds every
gate input and flop data pin on its net ``spare_gNN_low``, and the gate
outputs are open. The tie-high drives a net of its own, ``spare_gNN_high``,
which has no load until a fix moves an input onto it. With both ties every
gate type can stand in for an inverter, an ``XOR2xp5`` for a buffer, an
``OAI22xp5`` for a NAND2 and an ``AOI22xp5`` for a NOR2 (Dholak-KVC
specification, section Stand-in rules). The spare flops stand on the scan
chains and are clocked from the tree of the logic around them: ``apb_pclk``
for the two groups under the APB pins (``g40``, ``g47``) and ``core_clk``
elsewhere. Every spare cell is fixed in place, so a fix that uses them keeps
every cell where it stands. The ECO stage document says how such a fix is
made and checked (ECO stages, section Fixes in metal alone). A spare gate
level adds 60 to 105 ps at the slow corner, so a fix through a path with
less slack closes only at the base grade.

Release 2.4 uses no spare cell, so every group holds its 49 cells as
inserted. The table gives the groups by row of the grid, each with the lower
left corner of its cluster in um in the 2.4 layout (run record 45).

=========  =================================================================
Grid row   Groups (lower left corner, um)
=========  =================================================================
1          g01 (30.2, 11.6), g02 (58.0, 11.6), g04 (105.9, 11.6)
2          g08 (30.2, 35.6), g09 (58.0, 35.6), g11 (105.9, 35.6),
           g12 (139.5, 35.6), g13 (151.4, 35.6)
3          g14 (10.0, 59.7), g15 (34.0, 59.7), g16 (58.0, 59.7),
           g17 (82.0, 59.7), g18 (105.9, 59.7), g19 (130.0, 59.7),
           g20 (154.0, 59.7)
4          g21 (10.0, 83.4), g22 (34.0, 83.4), g23 (58.0, 83.4),
           g24 (82.0, 83.4), g25 (105.9, 83.4), g26 (130.0, 83.4),
           g27 (154.0, 83.4)
5          g28 (10.0, 107.5), g29 (34.0, 107.5), g30 (58.0, 107.5),
           g31 (82.0, 107.5), g32 (105.9, 107.5), g33 (130.0, 107.5),
           g34 (154.0, 107.5)
6          g36 (30.2, 131.5), g37 (58.0, 131.5), g39 (105.9, 131.5),
           g40 (139.5, 131.5), g41 (154.0, 131.5)
7          g43 (30.2, 155.5), g44 (58.0, 155.5), g46 (105.9, 155.5),
           g47 (139.5, 155.5), g48 (154.0, 155.5)
=========  =================================================================

The IDCODE version (four bits) and the APB ``ID`` revision (eight bits) are
each driven by one cell of a tie pair. The other cell stands beside it with
its output open, so a change in metal alone can set any bit. In release 2.4
the version bits 1 and 2 and the revision bits 1 and 2 are driven by the
tie-high cell of their pair, and every other bit by the tie-low cell. The
table gives where the pairs stand in the 2.4 layout (run record 45).

========================  =====  =========================================
Field                     Bits   Place (um, lower left of the pairs)
========================  =====  =========================================
IDCODE version            4      ``u_tap.g_version``, x 57.3 to 59.2,
                                 y 5.7 to 6.5, beside the TAP
``ID`` revision           8      ``u_apb.g_revision``, x 143.4 to 145.2,
                                 y 101.0 to 109.4, beside the APB slave
========================  =====  =========================================

Views
=====

The views are built by ``make views`` from the routed database that signs
off, into ``build/views/``. The timing models are written in the 1.2 GHz
grade and serve both grades, because their arcs do not depend on the
period. The parent constraints are written for each grade. The table gives
each view and how it is made.

=======================================  =========================================
View                                     Contents and making
=======================================  =========================================
``dholak_kvc.gds``                       layout, the flow's GDS unchanged
``dholak_kvc.lef``                       abstract with the pins on their layers,
                                         VDD and VSS on M9, and every layer
                                         blocked except the keep-out below M8
``dholak_kvc_MODE_CORNER.lib``           timing model of each of the four modes at
                                         slow, typical and fast in the 1.2 GHz
                                         grade, each written in a session of its
                                         own with one corner loaded, from the
                                         mode's constraints without port drivers
``dholak_kvc.v``                         routed netlist with scan
``dholak_kvc_slow.spef``                 parasitics of the routed layout, max RC
``dholak_kvc_fast.spef``                 parasitics of the routed layout, min RC
``sdc/dholak_kvc_MODE_CORNER.sdc``       constraints of the mode for the parent
                                         in the 1.2 GHz grade, generated from the
                                         block's own with their comments
``sdc_base/dholak_kvc_MODE_CORNER.sdc``  the same in the base grade
``sdc/dholak_kvc_MODE_inside.sdc``       the mode's constraints that name cells
                                         inside the block, for flat timing only
                                         (the same in ``sdc_base/``)
``dholak_kvc_chains.txt``                scan chains and the shift procedure
``dholak_kvc.stil``                      scan patterns in STIL with both timing
                                         sets, read back in the simulator
=======================================  =========================================

The memory macros are abstract views of the kit. The GDS holds them as empty
cells named ``fakeram_256x64``, ``fakeram7_128x64`` and
``fakeregfile_128x64``, whose layouts the chip supplies. ASAP7 has one set
of extraction rules, so the max-RC and min-RC files are one extraction, and
a typical-corner analysis reads the max-RC file.

The port delays of the parent constraints count from the clock at the
block's pin, as the model's arcs do. An input delay is the budget plus the
mean arrival at the file's corner, and an output delay is the budget less
it. Each file sets the arrival at its top, as the flow measured it on the
layout, within 1.7 ps of the sign-off figures of section 4 (within 0.4 ps
for ``apb_pclk`` and ``tap_tck``). The files also hold the clocks,
uncertainty, derates, port drivers and loads, the test controls by case
analysis and the crossing bounds, each with its reason. The two grades'
files differ only in the ``core_clk`` period and in the bounds and budgets
that follow it. The inside files hold the BIST select and the 10% derate of
the memories. Their instance names are the block's own, so a flat analysis
of the parent reads them with the instance path in front.

A parent reads a model with one corner loaded. Its own cell derates apply to
the model's arcs as to any cell's, since the model's output arcs carry none
and its setup and hold checks already carry the block's. A model cannot keep
a bound that ignores clock latency. At the three reset ports in ``func`` and
``bist`` the model reads up to 205 ps more setup slack than the netlist.
Those ports have at least 588 ps of slack on the netlist in the 1.2 GHz
grade (run record 46).

The views of 2.4 were read back once as a parent would read them, in the 1.2
GHz grade. The LEF and each model went into a session with an empty parent that
instantiates the block, and each mode's constraints, the netlist and its
parasitics into another. At every other port of every mode and corner the
model's slack was within 1.1 ps of the netlist's, except at seven of the nine
``adm_req_seq`` inputs. There the model reads up to 4.8 ps less setup slack
and up to 4.5 ps more hold slack than the netlist, which keeps at least
36 ps of hold slack at those inputs (run record 46). The pins, their edges
and layers, the free area of the keep-out, the GDS outline and the ports of
the SPEF agreed with the abstract.

Estimates and limits
====================

The following figures rest on estimates or were not checked:

- Slack on paths through the SRAM macros, and the models' arcs on such
  paths, because the macros have a typical-only timing view (derated by
  10%).
- Power and IR drop (section 8), for the same reason.
- Parasitics at the min-RC corner, which equal the max-RC ones.
- The netlist's flat timing under a parent instance, which the read-back
  did not time (run record 46).
- The scan, TAP and BIST benches on the 2.4 netlist ran without delays (run
  record 46).
- The stuck-at test coverage of the 2.4 patterns without the credit of
  the flush and of whole patterns (section 9.4).
- Fixes in metal alone through the spare cells: no release has used one
  yet, and the cost of a spare gate level is computed from the kit's
  Liberty, not timed in the layout.
