..
   ========================================================================
   interface.rst: ports, formats, registers and ordering of Dholak-KVC
   ========================================================================

#############################
Dholak-KVC interface
#############################

.. sectnum::

Dholak-KVC keeps the residency of 4,096 KV-cache pages for up to 512 decode
sequences and moves pages between on-chip SRAM, HBM and host memory. This
document gives everything that can be seen at the block's ports: signals,
command and descriptor formats, registers, the TAP, resets, and the outcome
wherever two requests meet on one page, sequence, ready bit, scoreboard slot
or handshake. The testbench is written from it alone.

Release 2.0 added the 1.2 GHz speed grade. Release 2.1 bounds the wait of a
residency-table access over APB and carries a new IDCODE version and ``ID``
revision. Release 2.2, a fix in metal of release 2.1, carries IDCODE version
4 and ``ID`` revision 4. Release 2.3, new base layers, bounds the wait of a
walk at a bank whatever the PAGE_MAPs to it, and carries IDCODE version 5
and ``ID`` revision 5. Release 2.4, new base layers, keeps the BIST result
through a core reset and a descriptor offer through a BIST run, and carries
version 6 and revision 6. Every other register and cycle-level behaviour is
that of release 2.2. Both grades have the same function at every port, so every bound in
cycles below holds at both, and only the core period differs.

Conventions
===========

All ports are active high except the three resets. A transfer on a
valid/ready port happens at a rising edge of its clock at which both valid and
ready are high. Valid, once raised, stays high with stable data until the
transfer. Bits not named in a format are reserved, must be written as zero and
are ignored. Numbers with an ``h`` prefix are hexadecimal.

Tiers are encoded in two bits.

======  =========  ==========================================
Code    Tier       Meaning
======  =========  ==========================================
0       SRAM       the page is in the accelerator's SRAM
1       HBM        the page is in HBM
2       host       the page is in host memory
3       unmapped   the page holds no data
======  =========  ==========================================

Ports
=====

Every port of one interface is on one edge of the block. The table lists all
ports of ``dholak_kvc``.

=====================  =====  =====  ==========  =====  =============================================
Port                   Dir    Width  Clock       Edge   Function
=====================  =====  =====  ==========  =====  =============================================
``core_clk``           in     1      core_clk    south  engine, memories and BIST clock, 1.2 or 1.0 GHz
``core_rst_n``         in     1      async       south  core domain reset, active low
``sched_valid``        in     1      core_clk    west   schedule command valid
``sched_ready``        out    1      core_clk    west   schedule command accepted
``sched_data``         in     128    core_clk    west   schedule command
``adm_req_valid``      in     1      core_clk    west   admission query valid
``adm_req_ready``      out    1      core_clk    west   admission query accepted
``adm_req_seq``        in     9      core_clk    west   queried sequence
``adm_rsp_valid``      out    1      core_clk    west   admission answer valid, one cycle
``adm_rsp_seq``        out    9      core_clk    west   sequence of the answer
``adm_rsp_admit``      out    1      core_clk    west   the sequence's ready bit
``adm_rsp_busy``       out    1      core_clk    west   the sequence has issued migrations pending
``desc_valid``         out    1      core_clk    east   migration descriptor valid
``desc_ready``         in     1      core_clk    east   descriptor accepted by the copy engines
``desc_data``          out    128    core_clk    east   migration descriptor
``cpl_valid``          in     1      core_clk    east   completion valid
``cpl_ready``          out    1      core_clk    east   completion accepted
``cpl_data``           in     32     core_clk    east   completion
``apb_pclk``           in     1      apb_pclk    north  APB clock, 100 MHz
``apb_presetn``        in     1      async       north  APB domain reset, active low
``apb_psel``           in     1      apb_pclk    north  APB select
``apb_penable``        in     1      apb_pclk    north  APB enable
``apb_pwrite``         in     1      apb_pclk    north  APB write
``apb_paddr``          in     12     apb_pclk    north  APB byte address
``apb_pwdata``         in     32     apb_pclk    north  APB write data
``apb_prdata``         out    32     apb_pclk    north  APB read data
``apb_pready``         out    1      apb_pclk    north  APB transfer done
``apb_pslverr``        out    1      apb_pclk    north  APB error
``apb_irq``            out    1      apb_pclk    north  interrupt, level
``tap_tck``            in     1      tap_tck     south  IEEE 1149.1 test clock, 25 MHz
``tap_trst_n``         in     1      async       south  TAP reset, active low
``tap_tms``            in     1      tap_tck     south  test mode select
``tap_tdi``            in     1      tap_tck     south  test data in
``tap_tdo``            out    1      tap_tck     south  test data out, changes on the falling edge
``tap_tdo_en``         out    1      tap_tck     south  ``tap_tdo`` driven, in Shift-IR and Shift-DR
``scan_mode``          in     1      static      south  test mode, 0 in operation
``scan_en``            in     1      shift clk   south  scan shift enable, 0 in operation
``scan_in``            in     16     shift clk   south  scan chain inputs
``scan_out``           out    16     shift clk   south  scan chain outputs
=====================  =====  =====  ==========  =====  =============================================

Clocks and resets
=================

Clocks
------

The three clocks are asynchronous to each other. ``core_clk`` runs at 1.2 GHz
in the 1.2 GHz grade and at 1.0 GHz in the base grade, ``apb_pclk`` at 100 MHz and ``tap_tck`` at up to 25 MHz. ``tap_tck`` may be
stopped at any time, and normally is in operation.

Resets
------

Each clock domain has its own reset. A reset of one domain alone clears that
domain and its own half of every handshake that crosses out of it. The other
domains keep their state, and a transfer between domains that was in progress
is either completed or refused by the far side, never repeated. The minimum
assertion lengths below cover the synchronizer and three cycles of the far
side's clock. ``tap_tck`` cycles are not counted, because ``tap_tck`` is
normally stopped.

The table gives each reset's minimum length and effect.

===============  ============  ===================================================================
Reset            Min. length   Effect
===============  ============  ===================================================================
``core_rst_n``   32 ns         Clears the engine and its registers (section 6), drops the core side
                               of the APB and BIST handshakes. Then the engine clears all 13
                               memories (256 cycles) before any port accepts.
``apb_presetn``  30 ns         Clears the APB slave and its handshake. Registers held in the
                               core domain keep their values. ``apb_irq`` is low during reset.
``tap_trst_n``   10 ns         Asynchronously puts the TAP in Test-Logic-Reset with IDCODE in the
                               instruction register and clears the BIST request. Works with
                               ``tap_tck`` stopped. Release is taken on a falling edge of
                               ``tap_tck``.
===============  ============  ===================================================================

``sched_ready``, ``cpl_ready``, ``adm_req_ready``, ``desc_valid`` and
``adm_rsp_valid`` fall within four ``core_clk`` cycles after ``core_rst_n``
falls, and a transfer taken in those cycles is cleared by the reset. From
then until the clearing pass that follows the reset ends, they are low. At
power-up they are undefined until ``core_rst_n`` has been low for four
``core_clk`` cycles, so the scheduler and the copy engines take no transfer
before then. The ready outputs are first high 260 ``core_clk`` edges after
``core_rst_n`` rises, or 261 where the synchronizer's first sample misses
the release. APB accesses to core registers complete with
``apb_pslverr`` set until the clearing pass has ended and the APB half has
synchronized the core-alive level, up to three ``apb_pclk`` cycles later.
The clearing pass sets every page to unmapped (tier
3, not in flight, clean, last-use 0, frame 0) and every sequence entry to
zero (idle, length 0). The ready vector is cleared.

After the clearing pass, ``CTRL.ISSUE_EN`` is 0. Until software sets it, the
engine accepts commands and walks, but issues no descriptor, and every
completion is accepted and discarded (counted in ``CNT_CPL_DISCARDED``).
Software sets ``ISSUE_EN`` only once the copy engines are idle. A completion
of a migration from before the reset can therefore never match a new one.

An APB write cut by a reset may already have taken effect in the core
domain. A core reset that follows returns the register to its reset value,
and until then the written value is in use.

A ``core_rst_n`` pulse with the BIST request high starts no BIST. The core
accepts a new BIST start only after it has seen the request low.

Operation
=========

Schedule link
-------------

The scheduler sends one command a transfer on ``sched_data``. The opcode is in
bits 127:124. A command that is accepted takes effect as described below.
Commands naming one sequence take effect in arrival order. A RESUME, OFFLOAD
or SEQ_DEFINE also takes effect after every PAGE_MAP accepted before it.
PAGE_MAPs take effect in arrival order. Commands naming different sequences
may otherwise complete in any order.

The table gives the opcodes.

======  ==============  ===============================================================
Code    Command         Fields
======  ==============  ===============================================================
0       NOP             none, ignored
1       PAGE_MAP        page [11:0], tier [17:16], dirty [18], frame [47:32]
2       SEQ_DEFINE      sequence [8:0], base page [27:16], length [44:32]
3       RESUME          sequence [8:0], deadline [31:16]
4       OFFLOAD         sequence [8:0], deadline [31:16], destination tier [33:32]
5-15    (bad command)   dropped, counted in ``CNT_BAD_CMD``, ``IRQ_STATUS.BAD_CMD`` set
======  ==============  ===============================================================

**PAGE_MAP** writes one page's entry: the given tier, dirty flag and frame,
not in flight, last-use 0. It is refused when the page is in flight: the
entry is unchanged, ``CNT_MAP_REFUSED`` counts it and ``IRQ_STATUS.MAP_REFUSED``
is set.

**SEQ_DEFINE** sets a sequence's page range to pages base to base + length - 1,
with length 1 to 4,096 and base + length at most 4,096. Any other length is a
bad command. It sets the sequence idle, its pending count to 0 and its error
flag to 0, and clears its ready bit. It waits, and with it every later
command, while the sequence's pending count is not 0 or a walk of it is in
progress.

**RESUME** sets the sequence resuming with the given deadline, clears its
error flag and ready bit, and walks its page range. Every page of the range
gets last-use = deadline [11:0]. Every page that is not in SRAM (tier 1, 2 or
3) and not in flight is marked in flight and queued for a prefetch to SRAM.
Pages of the range that are in flight for an earlier migration are waited
for: the walk ends only when none of its range is in flight except the pages
it marked. A walk marks each page at most once. A RESUME whose sequence
still has demotions outstanding (offloading with a pending count not 0) waits
for them first. A RESUME of a sequence with length 0 makes it ready at once.

**OFFLOAD** sets the sequence offloading with the given deadline, clears its
ready bit and walks its range as RESUME does, but marks every page in SRAM and
not in flight for a demotion to the destination tier (1 or 2; other values
make a bad command). An OFFLOAD whose sequence still has prefetches
outstanding waits for them first.

At the end of a walk the number of marked pages is added to the sequence's
pending count, and each completion of one of its migrations subtracts one.

Live page ranges must be disjoint, and a PAGE_MAP must not name a page of
the range of a resuming or offloading sequence. Where two live ranges share a
page,
ownership of the page is still kept (one migration at a time) and no walk
deadlocks, but the admission answer of the other sequence may be wrong: an
OFFLOAD of one sequence does not clear the other's ready bit.

Ready rule
----------

A sequence's ready bit is set wherever the rule holds and the bit is
evaluated (at the end of its walk, and at each completion that counts it
down): the sequence is resuming, its pending count is 0, its error flag is
clear, and no walk of it is in progress. The bit is cleared by SEQ_DEFINE, by
the start of a RESUME or OFFLOAD walk of the sequence, and by an error
completion. Only the engine writes it.

Issue order
-----------

Queued migrations leave in deadline order, earliest first. Deadlines are
16-bit steps compared by signed difference (a before b when
``$signed(a - b) < 0``), so live deadlines must lie within 32,767 steps of
each other. Equal deadlines leave in the order they were queued. When several
walks have pages waiting, the page with the earliest deadline is queued
first; between equal deadlines, the walk that started first. The queue holds
48 migrations (the design parameter ``PQ_DEPTH``). The descriptor FIFO is fed
from the queue only while it holds
fewer descriptors than ``FIFO_HWM``, so that ranking holds when the copy
engines push back.

Descriptor link
---------------

A descriptor is offered on ``desc_data`` with ``desc_valid``. A descriptor
leaves when a scoreboard slot is free (at most 64 migrations outstanding) and
is sent exactly once. ``desc_ready`` may change in any cycle.

The table gives the descriptor format.

==========  =====  =============================================================
Bits        Width  Field
==========  =====  =============================================================
[47:0]      48     source byte address: tier base + (frame << ``PAGE_SHIFT``)
[63:48]     16     source frame
[75:64]     12     page
[84:76]     9      sequence
[86:85]     2      source tier
[88:87]     2      destination tier (0 for a prefetch)
[89]        1      dirty
[127:90]    38     zero
==========  =====  =============================================================

The tier base is ``SRAM_BASE``, ``HBM_BASE`` or ``HOST_BASE`` for tiers 0 to
2, and 0 for an unmapped page. The address wraps at 48 bits. A prefetch of an
unmapped page is issued like any other, and the copy engines are expected to
answer it with an error completion.

Completion link
---------------

The copy engines return one completion for each descriptor, in any order.

==========  =====  =============================================================
Bits        Width  Field
==========  =====  =============================================================
[11:0]      12     page
[27:12]     16     destination frame
[29:28]     2      status: 0 good, any other value error
[31:30]     2      zero
==========  =====  =============================================================

A completion is matched by page against the outstanding migrations.

- A good completion sets the page to the migration's destination tier and
  the given frame, clears in flight, and for a prefetch clears dirty. The
  sequence's pending count drops by one.
- An error completion clears in flight and leaves tier, frame and dirty as
  they were. The pending count drops by one, the sequence's error flag is
  set, its ready bit is cleared, ``CNT_CPL_ERROR`` counts it and
  ``IRQ_STATUS.CPL_ERROR`` is set. The flag holds the ready bit low until the
  next RESUME.
- A completion that matches no outstanding migration is dropped and counted
  in ``CNT_CPL_UNMATCHED`` with ``IRQ_STATUS.CPL_UNMATCHED`` set. A second
  completion of one page, which the copy engines must never send, is
  treated so.
- While ``ISSUE_EN`` has not been set since the last core reset or BIST run,
  completions are dropped and counted in ``CNT_CPL_DISCARDED``. Clearing
  ``ISSUE_EN`` later only stops new descriptors, and completions are still
  matched.
- An error completion of an earlier walk that is counted down after a later
  RESUME sets the error flag again, and the ready bit stays low until the
  next RESUME. For an error completion accepted close to a RESUME of its
  sequence, whether it is counted down before or after that RESUME's walk
  starts is not defined, so either outcome can follow.

``cpl_ready`` is high except during reset, the clearing pass and BIST, and
while the completion path is stalled by a full bank queue or by a full
count-down buffer in the sequence table, or while a completion commit waits
at its bank. A commit at the head of the completion path's queue is taken by
its bank within 4 core cycles, 16 where other clients hold the bank's
answers back: the bank's register empties, at most one table access that
has already lost a load there goes first, and the commit follows.

The sequence table caches sequence entries in lines that the ports do not
show. Release 2.3 changed which line a miss replaces once the count-down
buffer has drained, so the cycle in which a count-down, a commit or an
answer completes can differ from release 2.2 in the same traffic. No value
at the ports changes, and every bound in this document holds.

Admission
---------

A query accepted at rising edge k (``adm_req_valid`` and ``adm_req_ready``)
is answered with ``adm_rsp_valid`` high in the cycle after edge k + 2, for
one cycle, with ``adm_rsp_seq`` equal to the query. One query can be accepted
every cycle, and answers come in query order. The scheduler must take every
answer. ``adm_req_ready`` is high except during reset, the clearing pass and
BIST.

``adm_rsp_admit`` is the sequence's ready bit. An answer reflects only walks
that have started, not commands still held in the intake. A command waits in
the intake behind an earlier RESUME, OFFLOAD or SEQ_DEFINE whose sequence
still has a walk in a lane, and a RESUME or OFFLOAD that waits for
migrations of the other kind starts its walk only at its lane's next retry
after their last count-down. Until a command's walk starts, answers follow
the earlier commands of its sequence, so the ready bit can rise at such a
count-down and fall again when the later walk starts. A completion that
sets the bit, accepted while no count-down waits in the sequence table, is
seen by every query answered 12 or more cycles after the completion was
accepted; earlier queries may see either value. Under sustained completion
traffic count-downs can wait in the sequence table, and the bit is then seen
later by the time they wait. ``adm_rsp_busy`` is high
while the sequence has a migration issued and not yet completed, or a
completion accepted and not yet counted down. Busy does not cover pages that
are still queued and not yet issued. For a resuming sequence with no error
and disjoint ranges, once its walk has ended and its last page has been
issued, every answer until the ready bit is set has busy set, and after that
admit. Admit is never set while a page of the range is queued or has a
migration issued and not completed. The residency entry of the last page may
be written up to a few cycles after the ready bit is set. In that window a
table read still shows the page in flight and a PAGE_MAP of it is refused.

APB
---

The slave follows AMBA APB with ``apb_pready`` and ``apb_pslverr``. Every
access takes at least two ``apb_pclk`` cycles after the setup phase, because
the registers are held in the core domain. An access to an address not in
the table, or to any register except ``ID`` while the core is in reset,
completes with ``apb_pslverr`` high, reads 0 and changes nothing. Table
accesses wait until the clearing pass or BIST has ended. A sequence-table
access (``TBL_CMD`` with ``TBL_ADDR[16]`` at 1) that starts while the engine
runs ends within 19 ``apb_pclk`` cycles of its access phase: four for a
register in the core domain, and 145 core cycles for the core half and the
sequence table's control wait of 141 edges, at 1 GHz and 100 MHz. The 1.2 GHz
grade only shortens the core half, so the bound holds at both grades.

A residency-table access (``TBL_ADDR[16]`` at 0) that starts while the engine
runs ends within 11 ``apb_pclk`` cycles of its access phase at both grades:
four for a register in the core domain, and at most 64 core cycles for the
core half, whatever PAGE_MAPs, completions and walks reach the bank that holds
the page. At that bank, completion commits, PAGE_MAPs and a walk that has
lost a load to a PAGE_MAP still go ahead of the access, but each access
passes after at most one of them, and at most six operations of the bank are
served ahead of it. The bound holds from the end of the clearing pass that
follows a core reset; an access during the pass completes with an error as
stated above. In release 2.0 and earlier
such an access had no wait bound: a stream of PAGE_MAPs to one bank faster
than the bank serves them held it back for as long as the stream lasted.

A table access and a completion commit or PAGE_MAP for the same page that are
pending together are served in either order, and the order depends on other
traffic at that bank. A READ then returns the entry as it was before or after
the other operation, and a WRITE either lands first and is changed by it, or
lands last. Software that needs one order waits for the completion or the
PAGE_MAP's answer first. The table access goes ahead of a completion commit
of the same page when it has already lost a load at that bank, and it then
reads the entry before the commit: in flight, with the old tier.

A walk's request at each bank that it visits is taken within ten of that
bank's loads that go to PAGE_MAPs or walks, nine of them ahead of its own,
plus one for each completion commit and each APB table access taken there
meanwhile, whatever the pattern of PAGE_MAPs (a stream with pauses of any
length, or none). Under a stream a bank takes one request every two core
cycles, so with C commits and A table accesses the request is taken within
2 x (10 + C + A) + 2 core cycles, and the walk's read follows at most the
four operations queued at the bank, eight cycles later. Where other clients
hold the bank's answers back, each operation can take up to eight cycles.
A PAGE_MAP stream to one bank keeps at least every second request that the
bank takes apart from commits and table accesses, while walks wait there.
In release 2.2 and earlier a stream of PAGE_MAPs to one bank, faster than one
every two core cycles, held back every walk that reached that bank for as
long as it lasted.

A PAGE_MAP and a walk of the same residency word that are pending together
at its bank are served in either order within that bound. A walk that has
lost a load to a PAGE_MAP while no other walk wants that bank goes ahead of
every later PAGE_MAP to the bank. The walk reads the word as every PAGE_MAP
served ahead of it left it. A later PAGE_MAP of a page that the walk marked
is refused, because the page is then in flight.

The table gives the register map. Offsets are byte addresses, and every
register is 32 bits wide.

======  ======================  ====  ==========  ===================================================
Offset  Register                Type  Reset       Fields
======  ======================  ====  ==========  ===================================================
h000    ``ID``                  RO    h4B564306   [31:8] block identifier h4B5643, [7:0] REVISION
h004    ``CTRL``                RW    0           [0] ISSUE_EN: descriptors may be issued
h008    ``STATUS``              RO    0           [0] clearing pass, [1] BIST running, [2] issue
                                                  armed, [15:8] FIFO count, [22:16] scoreboard
                                                  slots used, [30:24] queue entries
h00C    ``FIFO_HWM``            RW    8           [7:0] high-water mark; 0 acts as 1, above 128 as 128
h010    ``PAGE_SHIFT``          RW    16          [4:0] log2 of the page size in bytes
h018    ``SRAM_BASE_LO``        RW    0           [31:0] SRAM tier base address, low bits
h01C    ``SRAM_BASE_HI``        RW    0           [15:0] SRAM tier base address, bits 47:32
h020    ``HBM_BASE_LO``         RW    0           [31:0] HBM tier base address, low bits
h024    ``HBM_BASE_HI``         RW    0           [15:0] HBM tier base address, bits 47:32
h028    ``HOST_BASE_LO``        RW    0           [31:0] host tier base address, low bits
h02C    ``HOST_BASE_HI``        RW    0           [15:0] host tier base address, bits 47:32
h040    ``CNT_MAP_REFUSED``     RC    0           [15:0] refused PAGE_MAP commands
h044    ``CNT_BAD_CMD``         RC    0           [15:0] bad commands
h048    ``CNT_CPL_UNMATCHED``   RC    0           [15:0] completions that matched nothing
h04C    ``CNT_CPL_ERROR``       RC    0           [15:0] error completions
h050    ``CNT_CPL_DISCARDED``   RC    0           [15:0] completions discarded before ISSUE_EN
h060    ``IRQ_STATUS``          W1C   0           [0] MAP_REFUSED, [1] BAD_CMD, [2] CPL_UNMATCHED,
                                                  [3] CPL_ERROR
h064    ``IRQ_ENABLE``          RW    0           [3:0] enables of the four events
h080    ``TBL_ADDR``            RW    0           [11:0] page or sequence, [16] table: 0 residency,
                                                  1 sequence
h084    ``TBL_CMD``             WO    0           [0] read, [1] write; the access ends before pready
h088    ``TBL_DATA0``           RW    0           [31:0] entry, low word
h08C    ``TBL_DATA1``           RW    0           [31:0] sequence entry, high word
======  ======================  ====  ==========  ===================================================

RC counters saturate at hFFFF and are cleared by any write. W1C bits are
cleared by writing 1. ``apb_irq`` is high while any bit of
``IRQ_STATUS`` and ``IRQ_ENABLE`` are both set, and follows them within five
``apb_pclk`` cycles. A table write while the engine has work is allowed, with
no guarantee of the result.

Table entries
-------------

The residency entry of one page has 32 bits, and two pages share one word of
a bank. The table gives the entry as read and written through ``TBL_DATA0``.

==========  =====  =============================================================
Bits        Width  Field
==========  =====  =============================================================
[1:0]       2      tier
[2]         1      in flight
[3]         1      dirty
[15:4]      12     last-use step, the low 12 bits of the step
[31:16]     16     frame
==========  =====  =============================================================

The sequence entry has 64 bits (``TBL_DATA1`` holds bits 63:32).

==========  =====  =============================================================
Bits        Width  Field
==========  =====  =============================================================
[11:0]      12     base page
[24:12]     13     length
[37:25]     13     pending count, two's complement
[53:38]     16     deadline
[55:54]     2      state: 0 idle, 1 resuming, 2 offloading
[56]        1      error flag
[57]        1      walk in progress
[63:58]     6      zero
==========  =====  =============================================================

Test access port
================

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Test-Logic-Reset
loads IDCODE. Capture-IR loads b0001. Data registers shift least
significant bit first. After ``tap_trst_n`` rises, the TAP leaves reset at the
second falling edge of ``tap_tck``, so the driver must hold ``tap_tms`` high
for at least the first five rising edges. Test-Logic-Reset entered through
``tap_tms`` leaves the BIST request as it is; only ``tap_trst_n`` and an
Update-DR of the BIST register change it.

======  ===========  =====  ============================================================
Code    Instruction  Bits   Register
======  ===========  =====  ============================================================
b0001   IDCODE       32     h6D4C7001 (version 6, part hD4C7, manufacturer field 0)
b1000   BIST         16     BIST control and status
b1111   BYPASS       1      captures 0
other   BYPASS       1      captures 0
======  ===========  =====  ============================================================

The IDCODE version and the ``ID`` revision tell the base-layer releases
apart. Both are driven by tie cells that a change in metal alone can
reconnect, so a later metal revision can set new values. The table gives the
values of every release.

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

The BIST register captures the status and updates the request.

=======  =========  ======================================================================
Bits     Direction  Field
=======  =========  ======================================================================
[0]      in, out    request: Update-DR writes it, Capture-DR reads the current value
[1]      out        done: the core has finished the run that this request started
[2]      out        pass: no macro failed
[6:3]    out        failing macro: 0 to 7 residency bank, 8 to 11 sequence table, 12 FIFO
[14:7]   out        first failing word address
[15]     out        zero
=======  =========  ======================================================================

A run starts when the request is written 1 and the core has seen it low
before. The core stops the engine (all ready outputs low), runs March C- on
all 13 macros at ``core_clk`` (about 2,600 cycles), raises done, and then
resets the engine, clears the tables and clears ``ISSUE_EN``. Configuration
registers (``FIFO_HWM``, ``PAGE_SHIFT``, the tier bases and ``IRQ_ENABLE``)
keep their values, and the counters, ``IRQ_STATUS`` and the table access
registers are cleared. Descriptors issued before the run, up to three, are
still offered on the descriptor link until taken, and their completions are
discarded while ``ISSUE_EN`` stays 0. Software sets ``ISSUE_EN`` again only
once the copy engines have taken and completed them, because the block
shows no count of them and a later completion could match a new migration
of the same page. Done stays high, with pass, macro and address stable,
until the request is written 0. A core reset clears done three
``core_clk`` cycles after ``core_rst_n`` falls. A capture at either of the
next two rising edges of ``tap_tck`` reads either the finished run or the
request alone, and later captures read the request alone. Where several macros fail, the one that
failed first in time is reported, the lowest index among equals.

Scan
====

In operation ``scan_mode`` and ``scan_en`` are 0, and ``scan_out`` is
undefined. In test mode the 16 chains run from ``scan_in[i]`` to
``scan_out[i]``. The chain definitions are delivered with the netlist.
