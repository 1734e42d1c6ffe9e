..
   ========================================================================
   test_and_control.rst: resets, BIST, TAP, APB and memory wrappers
   ========================================================================

Resets and run control
----------------------

Each reset port passes through one ``kvc_reset_sync`` in its own domain. The
synchronizer has two flops. In ``scan_mode`` its output is the port itself, so
the tester controls every reset directly.

==================  ===========  ==================  =================  ==============
Instance            Clock edge   Assertion           Release            Output
==================  ===========  ==================  =================  ==============
``u_core_reset``    rising       second edge         second edge        ``core_rst``
``u_apb_reset``     rising       second edge         second edge        ``prst_n``
``u_tap_reset``     falling      at once             second edge        TAP ``trst_n``
==================  ===========  ==================  =================  ==============

The core and APB domains have synchronous resets. The TAP controller, the
instruction register, the BIST request flop and the two TDO flops have
asynchronous resets, so ``tap_trst_n`` acts with ``tap_tck`` stopped.

The BIST engine (``kvc_bist``) owns the engine reset and the run control of
the core domain. ``engine_rst`` is the synchronous reset of every engine unit.
``engine_run`` is high only while the engine may accept work, and every
ready output is gated with it. Both are flops. Descriptors already issued are
still offered until taken, through a BIST run and its end-of-run reset as
well, and queries already accepted are still answered.
The table gives the phases of the core domain in order.

=====================  ==========  ==========  ==========  ===========  ===============
Phase                  engine_rst  engine_run  clearing    bist_active  Length (cycles)
=====================  ==========  ==========  ==========  ===========  ===============
core reset             1           0           1           0            reset length
clearing pass          0           0           1           0            256
run                    0           1           0           0            until a start
March C-               0           0           0           1            2,560
drain                  0           0           0           1            4
end-of-run reset       1           0           0           1            4
clearing pass          0           0           1           0            256
=====================  ==========  ==========  ==========  ===========  ===============

For a run that starts at edge s, ``engine_run`` falls at edge s, the
acknowledge rises at edge s+2,564, ``engine_rst`` is high from edge s+2,565
to edge s+2,568, and ``engine_run`` rises again at edge s+2,825.

The engine is not reset at the start of a BIST run. Work in flight when a run
starts finishes against memories that the test multiplexer has taken over, and
the end-of-run reset then discards it, except the issued descriptors, which
stay offered. A table access through APB that has
started before the run therefore also completes, with an undefined result.

The clearing pass writes one word an edge through the test multiplexer, words
0 to 255 in order, in all 13 memories at once. A 128-word memory ignores the
words with address bit 7 set. The clear word is the wrapper parameter
``CLEAR_WORD``. It holds ``RES_ENTRY_CLEAR`` in both halves for the residency
banks and zero for the sequence table and the descriptor FIFO. When ``core_rst`` falls at edge r, the
last clearing write reaches the macros at edge r+256, and ``engine_run`` rises
one edge later, at r+257. The test select is low from that edge, so no engine
access meets a clearing write.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Each minimum length in the interface document was checked against the
synchronizer depths of this section. The table gives what each reset must
cover in this design.

================  ==========================================================  ======  ======
Reset             Requirement                                                 Needed  Stated
================  ==========================================================  ======  ======
``core_rst_n``    The core drops the APB acknowledge 3 core cycles after the  30 ns   32 ns
                  port falls. The APB side sees it within 3 pclk cycles (one
                  possibly metastable sample and two stages). The core can
                  change its answer 3 core cycles after the port rises. So
                  3 ns + 30 ns must not exceed the length + 3 ns.
``apb_presetn``   The synchronizer takes the reset in any phase after one     20 ns   30 ns
                  possibly metastable sample and one clean sample. The
                  request then stays low for at least 2 pclk cycles, far
                  longer than the 3 core cycles that the core needs.
``tap_trst_n``    The minimum pulse width of the asynchronous reset flops,    0.1 ns  10 ns
                  about 50 ps at the slow corner. The BIST request stays
                  low until a DR scan writes it, at least 6 TCK cycles
                  later, so the core always sees it low.
================  ==========================================================  ======  ======

The stated lengths are sufficient. ``core_rst_n`` at 32 ns leaves two core
cycles of margin, and ``apb_presetn`` at 30 ns one pclk cycle. Only the length
of the core reset protects data, because a shorter core reset can let the APB
side take an answer while the core rewrites it. The other two only
need to be taken by their synchronizer.

Memory BIST
-----------

The BIST engine runs March C- with solid backgrounds on all 13 macros in
parallel, one operation a cycle. It drives one broadcast test bus
(``mem_test``) from flops, and each memory wrapper puts it on its macro pins
when the test select is high. The table gives the six elements. Addresses run
over 256 words, so a 128-word macro takes part in the lower half of each
element only.

=======  ==========  ============  ==============  ==========
Element  Direction   Operations    Reads expect    Cycles
=======  ==========  ============  ==============  ==========
0        up          w0            none            256
1        up          r0, w1        0               512
2        up          r1, w0        1               512
3        down        r0, w1        0               512
4        down        r1, w0        1               512
5        up          r0            0               256
=======  ==========  ============  ==============  ==========

The test bus carries the fields below.

=========  =====  ==============================================================
Field      Bits   Meaning
=========  =====  ==============================================================
``sel``    1      test select, macro pins taken from this bus
``ce``     1      macro enabled in this cycle
``we``     1      write
``addr``   8      word address (bit 7 disables a 128-word macro)
``bg``     1      background: every data bit written or expected
``clear``  1      write the wrapper's clear word instead of the background
``cmp``    1      compare the read data of this read
=========  =====  ==============================================================

``sel`` is the flop ``u_bist.test_select``, the BIST select of the mode
constraints. It is 1 in every phase but run.

Read check
~~~~~~~~~~

Each wrapper holds one comparator. It delays ``cmp`` and ``bg`` by one cycle
to meet the registered read data, compares all 64 bits with the background
and registers the result as ``test_fail``. The BIST engine delays the address
to match. The table gives the edges for a read put on the bus at edge k.

======  ===========================================================
Edge    Step
======  ===========================================================
k       read on the test bus
k+1     macro reads, wrapper registers ``cmp`` and ``bg``
k+2     wrapper registers ``test_fail``
k+3     BIST engine captures the first failure and its address
======  ===========================================================

The drain of 4 cycles after the last read lets its result reach the capture
register before the acknowledge rises. A stuck bit fails at the first read of
its word that expects the other value: in element 1 for a bit stuck at 1, in
element 2 for a bit stuck at 0. Both report the stuck word's address.

First failure
~~~~~~~~~~~~~

The first failing read in time is captured with its address, and the macro
index is the lowest among macros that fail in the same cycle. Macro indexes
are 0 to 7 for residency bank i, 8 to 11 for sequence-table macro j (8 + j)
and 12 for the descriptor FIFO. ``bist_pass`` is set at the start of a run and
cleared at the first failure, and the failing macro and address are loaded
only then. None of the three is reset, so the end-of-run reset and a core
reset keep them for the TAP.

Handshake with the TAP
~~~~~~~~~~~~~~~~~~~~~~

The request is a TCK-domain level, synchronized into the core by a
``kvc_sync``. The acknowledge is a core-domain level. The table gives the
rules.

======================================  ===================================================
Event                                   Core action
======================================  ===================================================
request low                             arms the next start
request high, armed, engine running     starts a run and disarms
end of the drain                        raises the acknowledge with results stable
request low with acknowledge high       drops the acknowledge
core reset                              disarms, drops the acknowledge, aborts a run
======================================  ===================================================

A run therefore starts only on a request that the core has seen low since the
last start or core reset. A reset of either side never starts a run, and a
request left high through a core reset waits until it is written 0 and 1
again. A request that falls during a run lets the run finish. The acknowledge
then rises for one or two cycles and falls, and the TAP may miss it.

TAP
---

The TAP (``kvc_tap``) follows IEEE 1149.1 with the standard state encoding.
One 32-bit shift register serves the three data registers. IDCODE shifts all
32 bits, BIST the low 16 and BYPASS bit 0, with TDI entering at the top of the
selected length. Capture-DR loads IDCODE, the BIST status or 0 for BYPASS.

The instruction register and the BIST request are loaded at the rising edge
that leaves Update-IR and Update-DR, half a cycle later than the standard's
falling edge. No port shows the difference. ``tap_tdo`` and ``tap_tdo_en``
are flops on the falling edge. ``tap_tdo_en`` is high in Shift-IR and Shift-DR
only. In other states ``tap_tdo`` keeps its last value.

Test-Logic-Reset loads IDCODE into the instruction register and keeps the
BIST request, which only ``tap_trst_n`` and an Update-DR of the BIST register
change. After ``tap_trst_n`` rises, the controller leaves reset at
the second falling edge of ``tap_tck``, so the first two rising edges after
the release leave it in Test-Logic-Reset. A driver that holds TMS high for the
customary five edges after the reset sees no difference.

The BIST register captures the request flop in bit 0. The acknowledge is
synchronized into TCK by a ``kvc_sync``. Done (bit 1) is the request and the
synchronized acknowledge. Pass, macro and address are taken only while the
synchronized acknowledge is high and read 0 otherwise. The core changes them
only while its acknowledge is low, at a run's start and at its first failure,
and they have no reset. A core reset drops the acknowledge while the
synchronized copy stays high for up to two more TCK edges, so a capture in
that window still reads the finished run. Their power-up value is never
read.

APB slave
---------

The APB slave (``kvc_apb``) has two halves joined by one four-phase
handshake. The APB half holds the address, write data and direction stable
while its request is high. The core half takes them into its own registers at
the synchronized request, performs the access and raises the acknowledge with
the read data and error flag, which the APB half takes at the synchronized
acknowledge. All registers of the interface document except ``ID`` are in the
core domain.

The APB half answers two kinds of access itself: ``ID``, and every access
while the synchronized core-alive level is low. Core-alive is cleared by the
core reset and set when the clearing pass after it ends, so registers answer
with ``apb_pslverr`` through the reset and the clearing pass. The table gives
the length of the access phase at 100 MHz pclk and 1 GHz core clock. The
1.2 GHz grade shortens only the core half, so no figure grows.

=================================  ==================================================
Access                             Access phase (pclk cycles)
=================================  ==================================================
``ID`` or refused in core reset    2
register in the core domain        4 after one idle cycle, 5 with no idle cycle
table access                       4 plus the table's latency
table access during BIST           until the clearing pass ends
=================================  ==================================================

A new request is raised only when the synchronized acknowledge is low, so it
never meets the acknowledge of the previous one. A setup phase that directly
follows the previous access waits one more cycle for that acknowledge to
fall. The first access after an APB reset can take one cycle more.

Core half
~~~~~~~~~

The core half is a small state machine. The table lists its states.

===============  =============================================================
State            Action
===============  =============================================================
refuse           after a core reset, answers a request still high with an
                 error, or goes to idle once the request is low
idle             takes address, data and direction at the synchronized request
decode           reads or writes a register, or starts a table access
table wait       waits for ``engine_run``
table request    holds the crossbar or sequence-table request until taken
table answer     waits for the answer
acknowledge      holds the acknowledge until the request falls
===============  =============================================================

A request that falls while the core half serves it was dropped by an APB
reset. The core half marks it abandoned, finishes the access, and returns to
idle without an acknowledge, so the answer can never complete a later
request. The answer registers are not reset by the core reset, because the APB
half may still take the acknowledge of the last access during that reset.

The table gives the outcome of each reset for an access in progress.

====================  =================================================================
Reset                 Outcome
====================  =================================================================
``core_rst_n``        The APB half completes the access with ``apb_pslverr``, by the
                      falling core-alive level or by the refusal, unless it had already
                      taken the acknowledge. A register write may have taken effect.
``apb_presetn``       The APB half forgets the access. The core half finishes it
                      without an acknowledge. The first access after the reset waits
                      until the core half is idle.
both                  The access is lost, and the first access after the resets is
                      refused until the clearing pass ends.
====================  =================================================================

Registers
~~~~~~~~~

Registers reset in two groups. The configuration registers are clocked
through one ``kvc_clock_gate`` enabled by their writes and by the core reset,
which saves the recirculation multiplexers of 161 flops.

=========================================================  ========================
Registers                                                  Reset by
=========================================================  ========================
``FIFO_HWM``, ``PAGE_SHIFT``, tier bases, ``IRQ_ENABLE``   core reset
``CTRL``, issue armed, counters, ``IRQ_STATUS``,           engine reset (core reset
``TBL_ADDR``, ``TBL_DATA0``, ``TBL_DATA1``                 or end of a BIST run)
=========================================================  ========================

Issue armed (``cpl_armed``) is set by a write of 1 to ``CTRL.ISSUE_EN`` and
stays set until the next engine reset, even when ``ISSUE_EN`` is written 0
again. A write to a counter clears it, and an event in the same cycle makes
it 1. ``IRQ_STATUS`` bits are set by events, and an event wins over a
write of 1 in the same cycle. Writes to ``ID`` and ``STATUS`` are ignored
without error, and ``TBL_CMD`` reads 0. ``STATUS`` [30:24] shows the queue
count, saturated at 127.

The interrupt is the OR of the enabled status bits, registered in the core,
synchronized into pclk and registered again with the APB reset. It follows
the status within four pclk cycles.

Table access
~~~~~~~~~~~~

A write of ``TBL_CMD`` with bit 0 or bit 1 set starts an access to the table
that ``TBL_ADDR`` [16] selects. Bit 1 (write) wins when both are set. The
access waits for ``engine_run``, so it never runs during the clearing pass or
BIST. A residency access is one ``BANK_READ`` or ``BANK_WRITE`` on crossbar
port 7 with tag 0 and the mask of page bit 0, and a read loads the page's half
of the word into ``TBL_DATA0``. A sequence access goes to the sequence table's
table port with ``{TBL_DATA1, TBL_DATA0}`` as the entry, and a read loads both
registers. Both tables answer reads and writes, and the APB access ends only
with that answer.

Memory wrappers and models
--------------------------

Each macro sits in a wrapper that holds the test multiplexer at the macro
inputs and the read comparator. The wrapper's macro instance is ``u_macro``.
The table gives the wrappers.

=====================  ========================  ==============================================
Wrapper                Macro                     Functional ports
=====================  ========================  ==============================================
``kvc_sram_256x64``    ``fakeram_256x64``        ``ce``, ``we``, ``addr[7:0]``, ``wdata``,
                                                 ``rdata``
``kvc_sram_128x64``    ``fakeram7_128x64``       ``ce``, ``we``, ``addr[6:0]``, ``wdata``,
                                                 ``rdata``
``kvc_rf_128x64``      ``fakeregfile_128x64``    ``re``, ``raddr``, ``rdata``, ``we``,
                                                 ``waddr``, ``wdata``
=====================  ========================  ==============================================

Every wrapper also has ``clk``, ``mem_test``, ``test_fail`` and the parameter
``CLEAR_WORD``. The macro pins are active high as the kit's Liberty gives
them. The register file's write mask is tied to all ones, and in test mode its
two ports are driven from one address as a single-port memory. Read data is
registered in the macro at the rising edge of a read and is valid from that
edge. The units take it in the next cycle and never rely on it after another
operation.

The simulation models in ``models/`` have the pins of the kit's LEF and
Liberty, which the kit's own Verilog views lack or get wrong. A read returns
the word at the edge, a read at the edge that writes the same word of the
register file returns the old word, and a write or an idle cycle keeps the
read data. Each model takes the arguments below at time 0, and holds one bit
stuck when its instance path contains the given text. The path may be an
escaped flat name in a netlist, which still contains the text.

===================  ==============================================================
Argument             Meaning
===================  ==============================================================
``+stuck_macro=S``   text of the instance path (``g_bank[3].``, ``g_seqmem[1].``,
                     ``u_fifo_ram``)
``+stuck_addr=A``    word, decimal
``+stuck_bit=B``     bit 0 to 63
``+stuck_value=V``   0 or 1, returned by every read of that bit
===================  ==============================================================

Synchronizers and clock gate
----------------------------

``kvc_sync`` is a two-flop synchronizer for levels, of parameter width and
without reset. Each crossing of this section uses one: request and acknowledge
of both handshakes, core-alive and the interrupt. The data that goes with a
handshake is never synchronized. It is held stable by its sender and taken
under the synchronized request or acknowledge.

``kvc_clock_gate`` instantiates ``ICGx1_ASAP7_75t_R`` with its test enable on
``scan_en``. The kit's cell model serves the RTL simulations of the project,
in Verilator and in the simulator, so the project keeps no model of its own.
A flop on the gated clock samples the same value as a flop on the free clock
in both.

Scan enable
-----------

``scan_en`` selects the chain input of the 16,184 scan flops, enables the 147
clock gates and switches the scan multiplexer in front of the 13 flops with
asynchronous reset. One buffer tree carries it from its port on the south
edge. For an at-speed capture the tester lowers ``scan_en`` after the last
shift edge and then gives the launch and capture edges. Every enable pin must
have settled, with the setup time of its cell, before the launch edge reaches
its flop.

Sign-off times ``scan_en`` in the ``shift`` mode, where it is free. Its port
budget there is 4.0 ns after the clock reaches the reference register of
``core_clk``, against the 10 ns shift clock. Each setup slack therefore gives
the time that ``scan_en`` must have settled at its port before the next edge
at the clock ports, namely 10 ns less the budget, the reference register's
clock arrival and the slack. The hold time after an edge is that clock
arrival less the hold slack, since the earliest change is 0 ns after the
reference. The table gives the worst figures of the sign-off report over the
16,331 enable pins of flops and clock gates, and over the 13 multiplexed
flops of the TAP, 4 of which change on the falling edge of ``tap_tck``.

=============================================  ========  ========  ========
Figure                                         SS        TT        FF
=============================================  ========  ========  ========
Reference clock arrival, ``core_clk``          236.5 ps  175.9 ps  142.0 ps
Worst setup slack at an enable pin             5.540 ns  5.658 ns  5.721 ns
Settle time before a rising edge               224 ps    166 ps    137 ps
Settle time before a falling edge (TAP)        184 ps    139 ps    118 ps
Worst hold slack at an enable pin              49.9 ps   35.4 ps   23.9 ps
Hold time after a rising edge                  187 ps    140 ps    118 ps
=============================================  ========  ========  ========

The tester must let at least 0.224 ns pass between the fall of ``scan_en``
at its port and the launch edge at the clock ports, and at least 0.184 ns
before a falling edge of ``tap_tck``. It must hold ``scan_en`` for at least
0.187 ns after each rising edge at the clock ports. The settle time is set
by the enable of bit 64 of the crossbar's answer register for client 7 at
SS, and the hold time by the scan enable of answer bit 22 in bank 4.

These figures come from the sign-off run of the 2.4 layout (run record 45),
whose shift timing ``make scan-en-settle`` reads into
``flow/scan_en_settle.txt``. The capture mode holds ``scan_en`` at 0, so
the settle time is enforced only through the shift mode's port budget, and
the figures must be taken again from every new layout.

Sizes
-----

The table gives the flops of these units after synthesis, synchronizers
included.

================================================  ======
Unit                                              Flops
================================================  ======
``kvc_bist``                                      68
``kvc_tap`` (11 with asynchronous reset)          49
``kvc_apb``                                       504
reset synchronizers (2 with asynchronous reset)   6
comparators in the 13 wrappers                    39
================================================  ======
