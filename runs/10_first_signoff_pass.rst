..
   ========================================================================
   10_first_signoff_pass.rst: whole sign-off runs on the routed block
   ========================================================================

###############################################
Run 10: whole sign-off runs on the routed block
###############################################

The first whole sign-off run, on the routed layout of commit e8fabb6 with the
RTL as frozen later, passed 26 checks and failed three. The report lines were
these.

.. code-block:: text

   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_tap.dr_shift[22]
        (tap_tck) to scan_out[9] (core_clk)
   fail synchroniser/u_apb.request: ... stage 1 of 2 (u_apb.u_ack_sync.stage) must
        feed one flip-flop of its own clock and nothing else, and feeds
        scan_lockup_12_2, u_apb.u_ack_sync.q
   error drop/VDD: power.sources: ['M9', 20.115, 12.615] lies on no wire of VDD
   error run: runs/signoff.csv has no row for dholak_kvc

The scan stitch had put a run of TAP flops at the end of chain 9, so that a
``tap_tck`` flop drove ``scan_out[9]``, which the functional modes time
against ``core_clk``. It had also placed a lockup latch right after the first
stage of the APB acknowledge synchronizer, which then loaded two cells. The
stitch now never puts a run of another clock at a chain's end, and swaps a
synchronizer's first stage away from a clock change. The supply points came
from the 175 um outline of an earlier netlist and were regenerated for the
168.21 um outline. The record needs one recorded run.

The second whole run, at commit 2c2e9f6 (RTL frozen, outline frozen), passed
every check and recorded its figures in ``runs/signoff.csv``.

.. code-block:: text

   PASS  crossings    12 of 12 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS dholak_kvc: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record

The table gives the main figures of both runs.

=========================  ==============  ==============
Figure                     First run       Second run
=========================  ==============  ==============
Verdict                    FAIL (3)        PASS
Setup slack, SS            +86.0 ps        +86.4 ps
Hold slack, FF             +13.3 ps        +10.0 ps
IR drop                    not run         2.31%
Power, workload            57.17 mW        57.11 mW
Placed cells               65,650          65,989
Router and DRC markers     0 and 0         0 and 0
Run time, 8 threads        25.8 min        23.7 min
=========================  ==============  ==============

The SRAM timing views are typical only, so slacks on paths through the
macros and the macro share of the power and IR drop are estimates.

``make signoff`` from a clean checkout of commit 561a85c rebuilt the block
from the RTL to the GDS and ran the whole check in 28 minutes on 8 threads.
It gave SIGNOFF PASS with 29 checks passed, the record check now among them,
with every figure equal to the second run's, and the project's scripts all
passed on its routed netlist.
