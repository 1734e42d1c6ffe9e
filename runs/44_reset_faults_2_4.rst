..
   ========================================================================
   44_reset_faults_2_4.rst: BIST status and descriptor offer at a reset
   ========================================================================

##############################################################
Run 44: BIST status and descriptor offer across a reset
##############################################################

Two faults were found in the RTL of release 2.3.1 (commit ``7365d6c``).
Both are mended in commit ``8dc9171`` and shown by the ``bist`` run of the
top-level bench, extended in commit ``de05371``. The runs below were made
at 0.833 ns and 1.0 ns with four threads.

BIST status at a core reset
===========================

``kvc_bist`` cleared the pass flag, the failing macro and the first failing
address on ``core_rst`` at the edge at which it cleared the acknowledge.
The TAP's synchronized copy of the acknowledge stays high for up to two
more TCK edges, and in that window Capture-DR takes done from the request
and that copy, together with the cleared status. After a clean run, with
``tap_tck`` at 40 ns and ``core_rst_n`` low for 32 ns, a capture read
h0003: done with pass 0, macro 0 and address 0.

The status now has no reset and changes only at a run's start and its
first failure, both while the acknowledge is low. The bench sweeps the
reset over eight offsets from 1.0 to 71.7 ns after Select-DR-Scan. The
table gives the captures.

=========================================  =================  ==================
RTL                                        Captures           Read
=========================================  =================  ==================
2.3 (``bist_status_release_2_3.patch``)    8 of 8 fail        h0003
2.4                                        8 of 8 pass        h0007
=========================================  =================  ==================

Stepping the reset by 0.25 ns on a copy of the bench showed the window on
the 2.3 RTL: h0003 for resets from -2.0 to 77.75 ns after Select-DR-Scan at
0.833 ns, and from -2.5 to 77.25 ns at 1.0 ns. The committed sweep leaves
about 3 ns at the start and 6 ns at the end of the window unvisited.

Descriptor offer through a BIST run
===================================

``kvc_issue`` cleared the expansion stage and both output entries on the
engine reset, which ends every BIST run. With a descriptor offered and
``desc_ready`` low from before the run, ``desc_valid`` fell 2,564 cycles
after the run started, with no transfer. These three entries are now
cleared by the core reset alone, and the assertions of the offer rule are
disabled by that reset only.

=========================================  ================================================
RTL                                        ``bist`` run
=========================================  ================================================
2.3 (``issue_offer_release_2_3.patch``)    offer falls 2,564 cycles after the start; 5 checks fail
2.4                                        page 300 held through the run, taken 6,225 cycles
                                           after the start; its completion discarded
=========================================  ================================================

The reference model now keeps the descriptors that a run leaves in the
issue path and takes them after the run until ``ISSUE_EN`` is set again.
Before that change the ``bist`` run failed on the 2.4 RTL with "descriptor
for page 200 before ISSUE_EN was set", which shows the earlier bench case
``bist_with_work`` reaching the same window.

Targets and times
=================

``make bench-bist-run`` passes on the RTL in 4 s, and ``make
bench-cases-2-3`` passes only because both copies fail on their own checks
(21 s for the three, in CI). The ``bist`` run takes 202 us of simulated
time and 5.7 to 8.3 s under Verilator, against 120 us and 4.4 s before.
The whole bench passes under the sign-off command.

Other crossings
===============

Every status and offer that a reset of one side can clear while the other
side can still take it was listed. The APB answer registers were already
kept out of the core reset. The APB request and held address, the BIST
request and the interrupt, alive and acknowledge levels are levels behind
synchronizers whose loss the far side refuses. ``adm_rsp_valid`` has no
ready, and every query accepted before a BIST run is answered three cycles
later, long before the end-of-run reset. No other change was needed.

Not checked: which of h0007 and h0001 a capture reads is not judged, and
a leftover offer after a run is compared with what was offered before the
run for the first of the three only.
