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
stack. It is one flat hard block, ``dholak_kvc``, in ASAP7 at 1.0 GHz, with
68,871 placed cells and 13 SRAM macros, full scan in 16 chains and
March C- memory BIST behind an IEEE 1149.1 TAP. What is seen at its ports is
specified in the interface document (Dholak-KVC interface), and its structure
in the specification (Dholak-KVC specification).

Release 1.1 is an ECO of release 1.0 with the same outline, pins, supply
and clocks. It answers every walk end, walk start and table access of the
sequence table within 141 core edges of its own offer, and a sequence-table
access over APB within 19 ``apb_pclk`` cycles while the engine runs, and it
reads IDCODE h2D4C7001. Its setup slack at SS is +26.3 ps and its hold slack
+2.2 ps (run record 19). Its views, built by ``make eco-views``, read back
within 0.3 ps of release 1.0 at every worst port (run record 21). The other
figures below are those of release 1.0.

This datasheet gives what a parent design needs to place, supply, clock,
constrain and test the block. Every figure comes from the routed database
that passed sign-off (commit 0d2dc21, run record 15), unless a figure is
marked as an estimate. The hand-off views are listed in section 9.

The block's own timing closes in all four modes at every corner. The table
gives the sign-off figures, with parasitics extracted from the routed layout
and 5% on-chip variation. The last row is the farthest that a port register's
clock arrives from the mean arrival of section 4 (the fast figure is the
flow's own).

=============================  ==================  ==================
Figure                         Slow (SS, 0.63 V)   Fast (FF)
=============================  ==================  ==================
Setup slack, func              +66.4 ps            +255.7 ps
Setup slack, shift             +571.0 ps           +745.3 ps
Hold slack, every mode         +32.5 ps            +11.8 ps
Port registers from the mean   8.0 ps              7.0 ps
=============================  ==================  ==================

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
gives each group. The span is measured along the edge from the south-west
corner, in y on the west and east edges and in x on the north and south
edges.

=================================  =====  =====  ====  ==================
Group                              Edge   Layer  Pins  Span (um)
=================================  =====  =====  ====  ==================
Schedule                           west   M4     130   103.12 to 115.50
Admission                          west   M4     23    115.60 to 117.71
Descriptor                         east   M4     130   60.49 to 72.88
Completion                         east   M4     34    135.08 to 138.25
APB with its clock and reset       north  M5     84    139.40 to 147.37
TAP                                south  M5     6     85.55 to 86.03
Core clock, reset, scan controls   south  M5     4     97.74 to 98.03
Scan inputs and outputs            south  M5     32    10.86 to 141.61
=================================  =====  =====  ====  ==================

Each ``scan_in[i]`` and ``scan_out[i]`` pair stands on its own stretch of the
south edge, in the order of i from west to east. The exact positions are in
the abstract.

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
drop of the block itself (section 7) is counted against the 3% limit at 1.25
times the workload's power. The drops add, so the parent's grid and package
share what is left, 1.47% of the supply on VSS and 1.12% on VDD (estimates).

Clocks
======

The three clocks are asynchronous to each other in operation. The parent
must supply each on its own pin. In scan shift the tester drives one clock
into all three pins. The uncertainty is 30 ps for setup and 10 ps for hold in
every mode.

=============  ============  =========  ==========  =====================
Clock          Operation     Shift      Capture,    Mean arrival at the
                                        BIST        registers, SS/TT/FF
=============  ============  =========  ==========  =====================
``core_clk``   1.0 ns        10 ns      1.0 ns      230 / 170 / 137 ps
``apb_pclk``   10 ns         10 ns      10 ns       93 / 70 / 57 ps
``tap_tck``    40 ns or      10 ns      40 ns       63 / 45 / 35 ps
               stopped
=============  ============  =========  ==========  =====================

The mean arrival is the clock insertion delay from the pin to the block's
registers, driver at the pin included. The port budgets of section 5 count
from it, so a parent register that faces a port should be clocked at that
arrival. The timing models carry the insertion delay in their arcs.

The only crossings between the clocks are inside the block (four-phase
handshakes through two-flop synchronizers). The constraints bound each
ordered pair of clocks at 1.0 ns without clock latency and check no hold
between them. The three clocks are not put in clock groups, which would drop
these bounds.

Port budgets
============

A port budget is the time that the parent takes outside the block, counted
from the mean clock arrival at the block's port registers. An input must
arrive at most the maximum budget after that clock edge and change no
earlier than the minimum. An output leaves early enough for the parent to
take it the maximum budget before the next edge, and holds until the
minimum after the edge. The minimum is 0 everywhere. Sign-off assumed a
``BUFx2_ASAP7_75t_R`` driving every input and 5 fF on every output. The
table gives the maximum budgets by edge and mode.

=============================  =====  ==========  =========  =========  =========
Ports                          Edge   Clock       func,      capture    shift
                                                  bist
=============================  =====  ==========  =========  =========  =========
Schedule, admission            west   core_clk    400 ps     400 ps     4.0 ns
Descriptor, completion         east   core_clk    550 ps     550 ps     4.0 ns
APB                            north  apb_pclk    5.0 ns     5.0 ns     5.0 ns
TAP (tms, tdi, tdo, tdo_en)    south  tap_tck     16.0 ns    16.0 ns    4.0 ns
Scan, scan_mode, scan_en       south  core_clk    400 ps     400 ps     4.0 ns
core_rst_n                     south  core_clk    bound      400 ps     4.0 ns
apb_presetn                    north  apb_pclk    bound      5.0 ns     5.0 ns
tap_trst_n                     south  tap_tck     bound      16.0 ns    4.0 ns
=============================  =====  ==========  =========  =========  =========

``tap_tdo`` and ``tap_tdo_en`` change on the falling edge of ``tap_tck``, so
half a period less the budget is left before the next rising edge. In
``func`` and ``bist`` the three resets enter their synchronizers and are only
bounded at 1.0 ns without clock latency, with no hold check. In ``capture``
and ``shift`` they drive their domains directly and are timed as inputs.

The table gives the worst slack that the read-back of section 9 found at the
ports of each group in ``func``, on the netlist with its parasitics. Setup is
at the slow corner and hold at the fast one. Ports that only a reset or
crossing bound constrains are left out.

============  ===========  ==========  ============  ===========
Group         Input setup  Input hold  Output setup  Output hold
============  ===========  ==========  ============  ===========
Schedule      262.5 ps     44.5 ps     307.8 ps      74.6 ps
Admission     171.5 ps     28.7 ps     303.4 ps      46.1 ps
Descriptor    106.4 ps     42.5 ps     191.0 ps      45.1 ps
Completion    119.7 ps     30.7 ps     231.7 ps      46.3 ps
APB           4.27 ns      20.2 ps     4.60 ns       75.2 ps
TAP           23.7 ns      21.3 ps     3.78 ns       20.1 ns
Scan          321.8 ps     32.5 ps     303.4 ps      44.3 ps
============  ===========  ==========  ============  ===========

In ``shift`` and ``capture`` the least hold slack at a port is 16.4 ps, at
``apb_presetn`` at the fast corner.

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
pass ends. APB accesses to core registers end with ``apb_pslverr`` until
then. Software then sets ``CTRL.ISSUE_EN`` once the copy engines are idle.
After ``tap_trst_n`` rises the TAP leaves reset on the second falling edge
of ``tap_tck``, so the tester holds ``tap_tms`` high for the first five
rising edges. In operation ``scan_mode`` and ``scan_en`` must be held at 0.

Power
=====

Power was measured on the testbench's sustained ``reorder`` run (one
descriptor, one completion and one admission a cycle, with completions out
of order), at the typical corner in ``func``. It draws more than the
in-order ``workload`` run, which gave 58.0 mW and the same drop.
The IR drop is the static drop with ideal supplies at the 16 bumps. The
table gives the figures at the workload and at 1.25 times it, where power and
drop are scaled in proportion. The SRAM macros have typical, abstract views
only, so every figure in the table is an estimate. The table is printed from
the sign-off report by ``scripts/power_figures.py``, and is replaced whole
when the power is measured again.

===========================  ===============  ===============
Figure                       Workload         1.25 x workload
===========================  ===============  ===============
Total power                  58.1 mW          72.7 mW
SRAM share (13 macros)       39.4 mW (68%)    49.2 mW
Each fakeram7_128x64 (4)     2.82 mW          3.53 mW
Each fakeram_256x64 (8)      2.82 mW          3.53 mW
Each fakeregfile_128x64 (1)  5.51 mW          6.89 mW
Clock network                6.1 mW           7.7 mW
Leakage (TT)                 1.7 mW           1.7 mW
Static IR drop, VDD          1.50% (10.5 mV)  1.88% (13.1 mV)
Static IR drop, VSS          1.22% (8.5 mV)   1.53% (10.7 mV)
===========================  ===============  ===============

Leakage is held at its workload figure in the right-hand column, although
the drop there is scaled with the whole current.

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
to ``scan_out[i]``. Chains 0 to 8 hold 995 flops and chains 9 to 15 hold
994, 15,913 in all. Seven ``DLLx1_ASAP7_75t_R`` lockup latches sit where a
chain passes from one clock domain to another (one in chain 5 and two each
in chains 6, 9 and 10), and they add no shift cycle. Every scan flop shifts
through its inverted output, so a chain with an odd number of flops delivers
the complement of what entered it. Chains 0 to 8 deliver the data inverted
and chains 9 to 15 deliver it unchanged.

To shift, ``scan_mode`` and ``scan_en`` are held at 1 and the three resets
at 1, and the tester's shift clock drives ``core_clk``, ``apb_pclk`` and
``tap_tck`` together. The other inputs may take any value. ``scan_in`` is
driven up to 4.0 ns after a rising edge and ``scan_out`` is strobed from
6.0 ns after it until the next one. A bit driven after rising edge 0 appears
at ``scan_out`` after as many rising edges as the chain has flops. For a
capture, ``scan_en`` must fall at least 0.27 ns before the launch edge at the
clock ports (0.2 ns before a falling edge of ``tap_tck``) and be held for at
least 0.17 ns after each rising edge. These times come from the sign-off
timing of ``shift``, where ``scan_en`` is free (specification, scan enable),
and the chain file gives the settle time.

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
b0001   IDCODE       32     h2D4C7001 (version 2, part hD4C7)
b1000   BIST         16     BIST request and status
b1111   BYPASS       1      captures 0
other   BYPASS       1      captures 0
======  ===========  =====  ==============================================

A test program tells the releases apart by the version field. Release 1.0
reads h1D4C7001.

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

Memory BIST
-----------

BIST runs March C- on all 13 macros in parallel at ``core_clk``, which must
be running at its operating period. A run follows these steps.

1. Load the BIST instruction and write 1 into bit 0 of the BIST register.
   The core starts a run only on a request that it has seen low since the
   last run or core reset.
2. The engine stops taking work, and the run takes 2,564 ``core_clk`` cycles.
   The block then resets its engine, clears the tables and clears
   ``CTRL.ISSUE_EN``, and takes work again 2,824 cycles after the start.
3. Read the BIST register until done (bit 1) is set. Pass, the failing
   macro and the first failing address are then stable.
4. Write 0 into bit 0, which clears done.

Where several macros fail, the one that failed first is reported, the lowest
number among those failing in the same cycle. The configuration registers
keep their values over a run.

Views
=====

The views are built by ``make views`` from the routed database that signs
off, into ``build/views/``. The table gives each view and how it is made.

====================================  ==========================================
View                                  Contents and making
====================================  ==========================================
``dholak_kvc.gds``                    layout, the flow's GDS unchanged
``dholak_kvc.lef``                    abstract with the pins on their layers,
                                      VDD and VSS on M9, and every layer
                                      blocked except the keep-out below M8
``dholak_kvc_MODE_CORNER.lib``        timing model of each of the four modes at
                                      slow, typical and fast, each written in a
                                      session of its own with one corner loaded,
                                      from the mode's constraints without port
                                      drivers
``dholak_kvc.v``                      routed netlist with scan
``dholak_kvc_slow.spef``              parasitics of the routed layout, max RC
``dholak_kvc_fast.spef``              parasitics of the routed layout, min RC
``sdc/dholak_kvc_MODE_CORNER.sdc``    constraints of the mode for the parent,
                                      generated from the block's own with their
                                      comments
``sdc/dholak_kvc_MODE_inside.sdc``    the mode's constraints that name cells
                                      inside the block, for flat timing only
``dholak_kvc_chains.txt``             scan chains and the shift procedure
====================================  ==========================================

The memory macros are abstract views of the kit. The GDS holds them as empty
cells named ``fakeram_256x64``, ``fakeram7_128x64`` and
``fakeregfile_128x64``, whose layouts the chip supplies. ASAP7 has one set
of extraction rules, so the max-RC and min-RC files are one extraction, and
a typical-corner analysis reads the max-RC file.

The port delays of the parent constraints count from the clock at the
block's pin, as the model's arcs do. An input delay is the budget plus the
mean arrival of section 4 at the file's corner, and an output delay is the
budget less it. The files also hold the clocks, uncertainty, derates, port
drivers and loads, the test controls by case analysis and the crossing
bounds, each with its reason. The inside files hold the BIST select and the
10% derate of the memories. Their instance names are the block's own, so a
flat analysis of the parent reads them with the instance path in front.

A parent reads a model with one corner loaded. Its own cell derates apply to
the model's arcs as to any cell's, since the model's output arcs carry none
and its setup and hold checks already carry the block's. A model cannot keep
a bound that ignores clock latency. At the three reset ports in ``func`` and
``bist``, and at ``scan_in[5]``, which reaches a TAP flop under the crossing
bound in ``func``, ``capture`` and ``bist``, the model reads up to 200 ps
more setup slack than the netlist. Those ports have at least 309 ps of slack
on the netlist.

The views were read back once as a parent would read them. The LEF and each
model went into a session with an empty parent that instantiates the block,
and each mode's constraints, the netlist and its parasitics into another.
At every other port of every mode and corner the model's slack was within
0.72 ps of the netlist's (run record 12). The pins, their edges and layers,
the free area of the keep-out, the GDS outline and the ports of the SPEF
agreed with the abstract.

Estimates and limits
====================

The following figures rest on estimates or were not checked:

- Slack on paths through the SRAM macros, and the models' arcs on such
  paths, because the macros have a typical-only timing view (derated by
  10%).
- Power and IR drop (section 7), for the same reason.
- Parasitics at the min-RC corner, which equal the max-RC ones.
- The netlist's flat timing under a parent instance, because the port nets'
  parasitics did not join their drivers in the read-back's timer.
- The scan, TAP and BIST benches on the netlist ran without delays (run
  record 16).
