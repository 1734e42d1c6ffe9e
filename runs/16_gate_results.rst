..
   ========================================================================
   16_gate_results.rst: scan, TAP and BIST on the routed netlist
   ========================================================================

###########################################################
Run 16: scan, TAP and BIST results on the routed netlist
###########################################################

``make gate-results`` ran the project's netlist benches on the hand-off
netlist (``build/views/dholak_kvc.v``), the routed and scan-inserted
netlist of commit 0d2dc21 that run 15 signed off. The simulator ran the
netlist with the kit's cell functions and no delays, from unknown register
values, with the project's macro models (which can hold a stuck bit). Every
bench passed, in 34 s in all.

Scan shift
==========

``scan_shift_tb`` holds ``scan_mode`` and ``scan_en`` high and shifts a
pattern through all 16 chains at once, for the length of each chain and
160 bits more, and compares what leaves each ``scan_out`` with what
entered, inverted where the chain holds an odd number of inverting flops.

.. code-block:: text

   PASS  chain  0: pattern out after 995 shifts, inverted, 160 bits compared
   PASS  chain  9: pattern out after 994 shifts, not inverted, 161 bits compared
   PASS  chain 15: pattern out after 994 shifts, not inverted, 161 bits compared
   scan_shift_tb: PASS, all 16 chains shift as defined

Chains 0 to 8 hold 995 flops and invert, and chains 9 to 15 hold 994 flops
and do not. The lockup latches of chains 5, 6, 9 and 10 shifted without a
lost or repeated bit.

TAP
===

``bist_gate_tb`` drives the TAP alone. IDCODE is read after the TAP reset
and again after an instruction scan, the instruction register captures
0001, every unused instruction code and all ones select BYPASS with a
one-bit delay, and ``tap_tdo_en`` is high in Shift-IR and Shift-DR only.

.. code-block:: text

   PASS  IDCODE reads 1d4c7001 (expected 1d4c7001)
   PASS  Capture-IR shifts out 0001 (expected 0001)
   PASS  BYPASS with IR 0000 (unused): TDI b2d3 in, 65a6 and 65a6 out (expected 65a6, 0 captured, 1-bit delay)
   PASS  IDCODE instruction loaded after BYPASS: reads 1d4c7001, then TDI 5ac3e14b after 32 bits (expected 1d4c7001, 5ac3e14b)
   PASS  tap_tdo_en high in Shift-IR and Shift-DR only: high at 736 of 1046 rising edges, 0 wrong

BIST
====

The same bench starts BIST through the BIST register and polls its status
until the done bit. It ran on clean memories and with one stuck bit in a
macro of each type. The table gives the cases.

=================================  ==================  =====  =======  ============
Stuck bit                          Macro type          Macro  Address  Reported
=================================  ==================  =====  =======  ============
none                               all                 none   none     pass
bank 6, address 255, bit 63 at 0   fakeram_256x64      6      255      6, 255
sequence macro 1, address 64,      fakeram7_128x64     9      64       9, 64
bit 0 at 1
descriptor FIFO, address 127,      fakeregfile_128x64  12     127      12, 127
bit 31 at 0
=================================  ==================  =====  =======  ============

.. code-block:: text

   PASS  clean memories pass (status 0007: pass 1, macro 0, address 0)
   PASS  stuck bit in g_bank[6]. reported as a failure (pass 0)
   PASS  failing macro 6 (expected 6)
   PASS  first failing address 255 (expected 255)
   PASS  failing macro 9 (expected 9)
   PASS  first failing address 64 (expected 64)
   PASS  failing macro 12 (expected 12)
   PASS  first failing address 127 (expected 127)

Each run ended 4,200 ns after the request, after five status reads.

Unknown outputs after reset
===========================

``xcheck_tb`` resets the netlist from unknown register values and checks
that each of the 12 one-bit outputs is known from its reset on.

.. code-block:: text

   xcheck_tb: PASS, all 12 one-bit outputs known from 0 cycles after their reset on, over 2400 ns

Not simulated
=============

No cell or wire delay was simulated, so the benches show function only and
timing rests on sign-off. No capture pattern was applied (the block has no
ATPG patterns), so scan was shown to shift and not to capture. BIST was run
with one stuck bit in one macro of each type, not in each of the 13
macros. The macro models are the project's own, because the kit's macros
come with abstract views only.

``make signoff-scripts-bad`` on the same netlist showed each bench failing
on a bad input: a chain file one flop short in chain 3, the core reset left
out, and an expected wrong IDCODE, BYPASS delay or set of enable
states, or clean memories where a stuck bit is present.
