..
   ========================================================================
   specification.rst: Dholak-KVC block specification
   ========================================================================

#############################
Dholak-KVC specification
#############################

.. sectnum::

Design
======

Dholak-KVC is the KV-cache tier offload and prefetch engine of a disaggregated
decode accelerator, one per HBM3E stack. It keeps the residency of 4,096
KV-cache pages of up to 512 decode sequences, takes the batch scheduler's
resume schedule over a 128-bit valid/ready link, walks each resuming
sequence's page list, and issues page migrations between on-chip SRAM, HBM
and host memory in deadline order. Completions from the copy engines update
the residency and count down each sequence's missing pages. A 512-bit ready
vector answers one admission query a cycle.

The block is one flat level, ``dholak_kvc``, in ASAP7, with 59,435
synthesized and 74,450 placed cells, 1,911 of them spare and tie cells, and
13 SRAM macros (release 2.4, run record 45). One layout serves two speed
grades: 1.2 GHz for stacks at the HBM3E 9.6 Gb/s pin rate, and the 1.0 GHz
base grade. Parts are sorted between them at test. Everything seen at its ports is
specified in the interface document (Dholak-KVC interface). This document
gives the structure, the pipeline, the clocking, the test structures, the
floorplan and the derivation of the main sizes and margins.

The data flow runs from west to east. Commands enter at the west edge and go
to a free walker lane. Each lane reads the sequence entry and sends one WALK a
residency word through the crossbar to the bank that holds it. The bank marks
the pages that must move and answers with the old entries. The lane pushes
each marked page into the deadline-sorted prefetch queue. The queue's head
goes into the descriptor FIFO, and descriptors leave at the east edge, each
taking a scoreboard slot. Completions enter at the east edge, match their
scoreboard slot, commit the new residency to the bank and count down the
sequence in the sequence table at the west, where the ready bit is set.

The table lists the units.

=====================  ==================  ===================================================
Unit                   Module              Contents
=====================  ==================  ===================================================
Schedule intake        ``kvc_intake``      skid buffer, decode, per-sequence ordering, dispatch
Page walker            ``kvc_walker``      five lanes with push buffers, insert arbitration
Crossbar               ``kvc_xbar``        8 request ports to 8 banks, answers to the clients
Residency banks        ``kvc_resbank``     one 256x64 SRAM, operation queue, read-modify-write
Sequence table         ``kvc_seqtab``      four 128x64 SRAMs, entry cache, ready rule
Ready vector           ``kvc_ready``       512 ready flops, admission pipeline
Prefetch queue         ``kvc_pfq``         ``PQ_DEPTH`` entries sorted by deadline
Scoreboard             ``kvc_scoreboard``  64 outstanding migrations, match by page and sequence
Migration issue        ``kvc_issue``       descriptor FIFO, expansion, output stage
Completion             ``kvc_completion``  skid buffer, match, commit, count-down
APB slave              ``kvc_apb``         registers, table access, handshakes to core_clk
TAP                    ``kvc_tap``         IEEE 1149.1 controller, IDCODE, BYPASS, BIST register
Memory BIST            ``kvc_bist``        March C-, clearing pass, engine reset
=====================  ==================  ===================================================

Memories, clock gates and synchronizers are behind the wrappers
``kvc_sram_256x64``, ``kvc_sram_128x64``, ``kvc_rf_128x64``,
``kvc_clock_gate``, ``kvc_sync`` and ``kvc_reset_sync``.

Clocks, resets and modes
========================

Clocks
------

The block has three clocks, asynchronous to each other in operation.

==============  =========  ==================================================
Clock           Period     Domain
==============  =========  ==================================================
``core_clk``    0.833 ns   engine, memories, BIST, APB registers (1.2 GHz grade),
                1.000 ns   the same at the 1.0 GHz base grade
``apb_pclk``    10.0 ns    APB slave state machine
``tap_tck``     40.0 ns    IEEE 1149.1 TAP and its data registers
==============  =========  ==================================================

Every control crossing is a four-phase level handshake with request and
acknowledge resting low. The data that goes with it is held stable while the
request is high and is taken on the far side only after the synchronized
request or acknowledge. Each crossing is bounded in timing by a maximum delay
of one core period between the clocks (0.833 ns in the 1.2 GHz grade, 1.0 ns
in the base grade), and hold is not checked across them.

Resets
------

Each clock has its own active-low reset port. ``core_rst_n`` and
``apb_presetn`` pass through a two-flop synchronizer in their own domain, so
their flops have synchronous resets and are ordinary scan flops.
``tap_trst_n`` resets the TAP controller, the instruction register, the TDO
flops and the BIST request flop asynchronously, and is released on a falling
edge of ``tap_tck``. In ``scan_mode`` the synchronizers are bypassed and the
resets come from the ports.

A reset of one domain alone clears that domain and its own half of every
handshake that leaves it. Because a handshake rests low, the drop of one half
creates no event on the far side. The far side completes the transfer in
progress or refuses it.

The minimum length of each reset covers its own synchronizer and three cycles
of the far side's clock, so that the far side has seen the dropped request or
acknowledge before the domain leaves reset. ``tap_tck`` is not counted,
because it is normally stopped. TCK-side status is taken afresh when TCK next
runs.

=================  ==========================================  ============
Reset              Derivation                                  Minimum
=================  ==========================================  ============
``core_rst_n``     2 core cycles + 3 ``apb_pclk`` cycles       32 ns
``apb_presetn``    2 ``apb_pclk`` cycles + 3 core cycles,      30 ns
                   rounded up to whole ``apb_pclk`` cycles
``tap_trst_n``     asynchronous; the flops need only their     10 ns
                   pulse width, and the BIST request, once
                   low, stays low until it is written again
=================  ==========================================  ============

After the core reset, and after every BIST run, the engine is reset and the
BIST engine writes the clear word into every word of all 13 memories (256
cycles). Until that pass ends, ``sched_ready``, ``cpl_ready`` and
``adm_req_ready`` stay low.

After a core reset the copy engines may still hold migrations issued before
it. Their completions must not match new migrations of the same page, so the
engine discards every completion and issues nothing until software sets
``CTRL.ISSUE_EN``, which it does once the copy engines are idle.

Modes
-----

The block is signed off in four modes at each speed grade. Every mode's
constraints name the same three clocks. The table gives the 1.2 GHz grade
(``constraints/func_1200.sdc`` and the like). The base grade
(``constraints/func.sdc`` and the like) differs only in a core period of
1.0 ns in ``func``, ``capture`` and ``bist``. Both read the same mode files in
``constraints/modes``, and the layout is built with ``constraints/flow.sdc``
at the 1.2 GHz grade's period.

===========  ==========  ==========  ==========  ====================================
Mode         core_clk    apb_pclk    tap_tck     Case analysis
===========  ==========  ==========  ==========  ====================================
``func``     0.833 ns    10 ns       40 ns       scan_mode 0, scan_en 0, BIST select 0
``shift``    10 ns       10 ns       10 ns       scan_mode 1, scan_en free
``capture``  0.833 ns    10 ns       40 ns       scan_mode 1, scan_en 0
``bist``     0.833 ns    10 ns       40 ns       scan_mode 0, scan_en 0, BIST select 1
===========  ==========  ==========  ==========  ====================================

In ``shift`` the three clock ports carry the tester's one shift clock, and a
lockup latch sits wherever a chain passes from one domain to another.
``scan_en`` is left free there, so that its arrival at every scan enable pin
is timed against the shift clock, and the capture paths are timed at the
shift clock too (section Scan enable of the test and control chapter).

Memories
========

The memories and their use are fixed. Sequence ``s`` lives in macro
``s[1:0]``, word ``s[8:2]``. Page ``p`` lives in bank ``p[3:1]``, word
``p[11:4]``, half ``p[0]``, so a walk of consecutive pages visits every bank
in turn.

===============  ======================  =====  ===============================================
Memory           Macro                   Count  Word
===============  ======================  =====  ===============================================
Residency map    ``fakeram_256x64``      8      two page entries (interface, section 4.7)
Sequence table   ``fakeram7_128x64``     4      one sequence entry (interface, section 4.7)
Descriptor FIFO  ``fakeregfile_128x64``  1      one migration in the compact format below
===============  ======================  =====  ===============================================

The compact migration word held in the prefetch queue and the FIFO has the
fields below, from bit 0 upwards.

==========  =====  =============================================================
Bits        Width  Field
==========  =====  =============================================================
[11:0]      12     page
[20:12]     9      sequence
[22:21]     2      source tier
[24:23]     2      destination tier
[25]        1      dirty
[41:26]     16     source frame
[63:42]     22     zero
==========  =====  =============================================================

The SRAM models are abstract views with a typical timing view only. Every
figure that rests on them is an estimate, and the macros are derated by 10%
in timing.

Units
=====

.. include:: spec/walk.rst

.. include:: spec/tables.rst

.. include:: spec/issue_path.rst

.. include:: spec/test_and_control.rst

Throughput and timing budget
============================

Sustained, the block issues one descriptor, takes one completion and answers
one admission every cycle. Each descriptor is one WALK mark and each
completion one COMMIT, so the banks see two residency updates a cycle. A WALK
serves two pages and a COMMIT pair on one word is merged, so a fully missing
sequence costs about three bank accesses a cycle out of eight.

The main sizes follow from these rates.

==============================  ===========================================================
Size                            Derivation
==============================  ===========================================================
Scoreboard, 64 slots            at one descriptor a cycle, a slot is held for the copy
                                engines' latency plus about 8 cycles inside the block, so
                                the full rate needs a completion latency under 56 cycles
Push buffer, 12 pages a lane    two pages a WALK and a round trip of up to 8 edges keep one
                                lane at one page a cycle with six WALKs in flight; the
                                planned 8 pages reached 0.89 pages a cycle at the measured
                                5-edge round trip
FIFO high-water mark, 8         the queue-to-FIFO loop must refill within 8 cycles; a deeper
                                mark only delays deadline ranking when the copy engines
                                push back
Admission, 2 edges              query registered at the west edge, ready bit read with the
                                commit bypass in one cycle, answer registered at the west
                                edge, so it leaves within four cycles
==============================  ===========================================================

The queue depth ``PQ_DEPTH`` moves the area most, and the plan accepts 48 to
96 entries. Synthesized from one commit, 64 entries gave 57,248 cells and 48
entries 54,995, about 141 cells an entry (run record 00). Both are above the
estimate of 50,000 placed cells, which no accepted depth reaches, so the
depth is set to 48, the nearest accepted value. The planned size is the
count measured at depth 48. With the sequence table of the closure (eight
lines and the holding registers) that was 58,028 synthesized and 68,871
placed cells at 1.0 GHz (run record 15). Release 2.0, synthesized and
repaired at 0.833 ns, has 58,887 synthesized and 72,099 placed cells (run
record 24), release 2.1 has 58,762 synthesized and 74,309 placed cells
with its spare groups (run record 28), release 2.3 59,646 and 73,920
(run record 37), and release 2.4 59,435 and 74,450 (run record 45).

Three structures set the clock: the key broadcast to every prefetch-queue
entry, the scoreboard compares on admission and completion, and the crossbar
to the banks. Each is registered at both ends, and the BIST multiplexer sits
after the register beside each bank.

Speed grades
------------

Release 2.0 runs ``core_clk`` at 0.833 ns in the 1.2 GHz grade, with every
other clock, budget and cycle count of release 1.1. The cycle budget of the
pipeline is unchanged, and no register stage was added. Synthesized and
placed at 0.833 ns, the 1.1 RTL missed by 16.2 ps at five endpoints (1.9% of
the period), inside the 5% at which the RTL may be frozen, so it was frozen
unchanged (run record 23). With the pins fixed at their release 1.1
positions it placed at +8.7 ps. The layout is built once, at 0.833 ns, for
both grades, and closes after the clock tree stage's repair (run record
24).

Release 2.1 adds the access bound's logic to the crossbar and the spare
groups to the floorplan, and keeps the cycle budget. Its hold repair before
routing aims the schedule and copy-engine inputs at zero and registers at
15 ps, and the ECO stage repairs every end under 5 ps on extracted wires
(run record 27). A hold buffer at those inputs costs about 2.5 times its
fast-corner delay at the slow corner, out of the port budget, while the
extracted layout meets their hold with one buffer or none. Register paths keep the 15 ps of release 2.0. The table gives the worst setup slack of each structure at
the slow corner in the 1.2 GHz grade, on the placed design with ideal clocks
and on the extracted layout (``make structures``, ``make
structures-final``), for releases 2.0, 2.1 and 2.4.

============================================  ==========  ==========  ==========  ==========  ==========  ==========
Structure (ps)                                2.0 placed  2.0 routed  2.1 placed  2.1 routed  2.4 placed  2.4 routed
============================================  ==========  ==========  ==========  ==========  ==========  ==========
Prefetch-queue key broadcast                  +64.2       +50.5       +104.0      +86.9       +85.7       +42.1
Scoreboard compare on admission               +24.4       +118.5      +63.6       +106.9      +15.6       +66.4
Scoreboard on completion (free flag)          +9.6        +31.3       +34.5       +60.6       +27.2       +69.5
Crossbar to and from the banks                +42.4       +55.4       -3.8        +54.7       -45.9       +41.7
Admission read with the commit bypass         +38.7       +42.4       +56.3       +103.0      +34.4       +89.9
Sequence-table control lane to the macros     +32.1       +13.9       +35.9       +25.5       +48.8       +19.8
Port paths                                    +37.2       +9.2        +35.3       +17.8       +28.1       +12.6
============================================  ==========  ==========  ==========  ==========  ==========  ==========

On the placed design the round robin of the crossbar's answer path missed
by 3.8 ps with ideal clocks, and the clock tree stage's repair closed it.
In release 2.4 the same answer path missed by 45.9 ps there (client 7's
answer register), and walker lane 1's path into its last-word register by
12.6 ps, and the repairs closed both. The 2.3 arbitration is
chosen from registers and adds no gate level to the ends that the grant
reaches (run record 36), so the cycle budget stays. On the extracted 2.1
layout, 99.4% of the core-clock endpoints have at least 60 ps of setup slack in the 1.2 GHz grade, 96.6% at least 105 ps and
74.9% at least 167 ps, which is the room that a fix through spare cells
finds (spare cells, sizing). The endpoints of the structures above have
less.

The base grade times the same layout at 1.0 ns, so its setup slack is the
faster grade's plus about 167 ps. Hold does not depend on the period, and
the same figures hold at both grades.

Test
====

Every flop in all three domains is a scan flop on one of 16 chains, stitched
in placement order after global placement. Chain lengths differ by at most two
flops, no stitch is longer than 80 um, and a lockup latch
(``DLLx1_ASAP7_75t_R``) sits wherever a chain passes from one clock domain to
another. No chain ends on a synchronizer's first stage. Clock gates are
``ICGx1_ASAP7_75t_R`` with the test enable on ``scan_en``. The TAP flops with
asynchronous reset have a scan multiplexer in front, because the kit has no
scan flop with an asynchronous reset.

Memory BIST runs March C- (ten operations a word, solid backgrounds) on all 13
macros in parallel at ``core_clk``, started and read through the TAP's BIST
register.

.. include:: spec/scan_test.rst

Revision code
-------------

The IDCODE version field (four bits, ``u_tap.g_version``) and the revision
field of the APB ``ID`` register (eight bits, ``u_apb.g_revision``) come from
tie cells. Each bit is a ``kvc_tie_bit`` holding a ``TIEHIx1_ASAP7_75t_R``
and a ``TIELOx1_ASAP7_75t_R`` side by side, one of which drives the bit while
the other's output is open. Synthesis and every layout stage keep both cells
in place, so a change in metal alone can move any bit to the other cell and
set the next revision without new base layers. Release 2.1 reads version 3
(h3D4C7001) and revision h03 (h4B564303), release 2.2 version 4
(h4D4C7001) and revision h04 (h4B564304), release 2.3 version 5
(h5D4C7001) and revision h05 (h4B564305), and release 2.4 version 6
(h6D4C7001) and revision h06 (h4B564306).

Floorplan
=========

Outline
-------

The outline is square and was fixed at RTL freeze. Its side is the smallest
at which the scan netlist's standard-cell area fills 52% of the placement
rows left after the 13 macros, their halos, the rows too short to hold taps
and the 20 x 20 um keep-out in the south-east corner. The floorplan stage
prints the derivation, and the frozen side is set in ``flow/settings.tcl``.

The table gives the derivation at the netlist of each release that it
names: RTL freeze (``PQ_DEPTH`` 48), the closure of release 1.0, whose
sequence table grew after the outline was frozen (release 1.1 is an ECO on
that layout), release 2.0, synthesized at 0.833 ns, and release 2.1 with
its spare cells. The side stays frozen, so the starting utilization of each
release is that of its own netlist.

=====================================  ============  ============  ============  ============
Quantity                               RTL freeze    1.0 closure   2.0           2.1
=====================================  ============  ============  ============  ============
Synthesized cell area                  8,020.0 um2   8,395.1 um2   8,459.7 um2   8,463.3 um2
Scan additions (scan flops, muxes)     1,124.1 um2   1,167.8 um2   1,168.6 um2   1,170.7 um2
Scan netlist cell area A               9,144.1 um2   9,563.0 um2   9,628.3 um2   9,634.1 um2
Spare cells S                          none          none          none          173.4 um2
Row area needed, (A + S) / 0.52        17,584.7 um2  18,390.3 um2  18,515.9 um2  18,860.6 um2
Macro area                             7,343.4 um2   7,343.4 um2   7,343.4 um2   7,343.4 um2
Keep-out                               400.0 um2     400.0 um2     400.0 um2     400.0 um2
Halos, short rows and keep-out rows    1,858.3 um2   1,858.3 um2   1,858.3 um2   1,858.3 um2
Row area at the frozen side F          17,658.2 um2  17,658.2 um2  17,658.2 um2  17,658.2 um2
Die side                               168.21 um     168.21 um     168.21 um     168.21 um
Core side, margin                      163.89, 2.16  163.89, 2.16  163.89, 2.16  163.89, 2.16
Die area                               28,294.6 um2  28,294.6 um2  28,294.6 um2  28,294.6 um2
Starting utilization (A + S) / F       51.8%         54.2%         54.5%         55.5%
=====================================  ============  ============  ============  ============

Macros
------

The floorplan follows the data flow from west to east. The eight residency
banks sit in two rows of four along the north and south edges, banks 0 to 3
north and 4 to 7 south, from west to east. Banks stand in pairs whose pin
edges face each other across a shared channel that holds both bank
controllers, with the crossbar in the middle band between the rows. The
north row is turned R180 and MX, the south row MY and R0. The sequence table
macros stand in the north-west (0 and 1, R180) and south-west (2 and 3, MY)
corners with their pins facing east. The descriptor FIFO stands R0 on the
east edge above the keep-out.

Every macro has a halo of 1.5 um, and stacked or back-to-back macros stand
0.5 um apart. A macro turned upside down is moved by 24 nm so that its M4
pins land on the M4 tracks. No row narrower than 14 um is made beside a macro,
because such a row gets no tap.

Keep-out and pins
-----------------

The 20 x 20 um south-east keep-out holds no row, cell, macro, pin or signal
wire below M8. Each interface has all its pins on one edge: schedule and
admission on the west, descriptors and completions on the east, APB on the
north, and TAP, scan, ``core_clk`` and ``core_rst_n`` on the south. Each
``scan_in`` and ``scan_out`` pair shares its own stretch of the south edge.

Clock tree
----------

Each clock gets its own tree, built with M5 wire estimates and bounded skew.
The memories' clock pins are taken off before the tree is built, and each
memory then gets its own buffer fed from the net above the nearest register
leaf, so that the macros are clocked with the flops around them. After the
tree the port budgets are taken again from the mean clock arrival at the port
registers.

Scan chains
-----------

The 16 chains are stitched in placement order after the first global
placement. Chain i takes the i-th strip of flops from the west and runs
north and back south, so both ends lie near its pins. Cells of other clocks
join a chain as runs at the places where they add the least wire, never at
its end, and a ``DLLx1_ASAP7_75t_R`` lockup latch sits at each change of
clock. No lockup latch follows a synchronizer's first stage, and no chain
ends on one.

Power grid
==========

VDD and VSS bumps stand on a 50 um grid over the block, the two nets
alternating, with 16 um pads. Each bump feeds the M9 straps of its net
along the whole 16 um that its pad covers, and so reaches the M8 straps of
both nets' rows beneath it.
Signals use M2 to M7, and M8 and M9 carry only supply.

The table gives the straps.

=========  ===========  ==========  =================================
Layer      Width        Pitch       Use
=========  ===========  ==========  =================================
M1, M2     0.018 um     rows        rails along the rows
M5         0.12 um      2.7 um      straps over the rows
M6         0.288 um     2.7 um      straps
M7         0.544 um     5.4 um      straps
M8         1.6 um       10 um       supply only
M9         1.6 um       10 um       supply only, fed by the bumps
=========  ===========  ==========  =================================

The static drop limit of 3% at 1.25 times the sustained workload's power is
2.4% at the workload's power, because static drop scales with current. The
macros' Liberty charges each SRAM its own power, and a project script checks
that every SRAM counts at least 2.5 mW in the workload at 1.0 GHz and 3.0 mW
at 1.2 GHz, the same energy a cycle scaled with the clock. The grid of
release 1.0 is kept, and the 1.2 GHz grade's workload, which draws the most
power, drops 1.73% on it in the 2.4 layout (run record 45).

Spare cells
===========

.. include:: spec/spares.rst

Fix in metal of release 2.2
===========================

.. include:: spec/metal_fix.rst

Protocol models
===============

.. include:: spec/model.rst
