..
   ========================================================================
   28_layout_2_1.rst: the 2.1 layout with spare cells, signed off
   ========================================================================

##############################################################
Run 28: the 2.1 layout with spare cells, signed off
##############################################################

The 2.1 RTL with the access bound and the revision tie pairs was taken from
synthesis to GDS at 0.833 ns (``make layout``, 8 threads, main build), with
the 39 spare groups inserted at the floorplan and the hold repair of run
record 27. The layout's inputs are those of commit 6dd2c90; later commits
change documents and the bench only. The whole layout takes about four minutes of stage time. The sign-off
figures are those of ``signoff run ... --record`` at both grades on the main
build.

Closure
=======

The table gives the flow's own timing at each stage (``flow`` is the union
of the functional and test modes at 0.833 ns, slow corner; hold at the fast
corner, counted from the port allowance before routing).

================================  ==========  ============  ==========
Stage                             Setup (ps)  TNS (ps)      Hold (ps)
================================  ==========  ============  ==========
placed, ideal clocks              -21.3       -551          n/a
after the clock tree              -111.6      -14,639       -48.6
after setup and hold repair       +0.6        0             +15.0
global routes                     -25.4       -69           +9.3
global routes, repaired           +14.5       0             +15.0
routed and extracted              +23.5       0             +1.3
ECO stage, one round, 400 nets    +23.2       0             +5.6
================================  ==========  ============  ==========

The ECO stage now counts hold under its 5 ps margin as a miss, because the
port inputs reach it aimed at zero. Its one round put hold buffers on the
completion and schedule inputs that the extracted layout left at +1.3 ps,
and routed 400 nets again with no router violation. The clock tree stage's
repair resized 17,740 cells (6,057 by threshold alone), inserted 2,414
buffers and 4,235 hold buffers. The layout holds 74,309 cells, 4.0% of them
SLVT (2,970), 17.3% LVT and 78.7% RVT. Global routing left an overflow of
88 after its repair passes, which detailed routing cleared.

By structure
============

``make structures`` and ``make structures-final`` give the worst slack of
each class at the slow corner in func mode of the 1.2 GHz grade, placed with
ideal clocks and on the extracted layout, against those of 2.0 (run record
24).

=====================================================  ========  ========  ========  ========
Structure (ps)                                         2.0       2.0       2.1       2.1
                                                       placed    routed    placed    routed
=====================================================  ========  ========  ========  ========
port paths                                             +37.2     +9.2      +35.3     +17.8
sequence-table control lane to the macro's address     +32.1     +13.9     +35.9     +25.5
scoreboard compare on admission                        +24.4     +118.5    +63.6     +106.9
admission read with the commit bypass                  +38.7     +42.4     +56.3     +103.0
scoreboard on completion (free flag)                   +9.6      +31.3     +34.5     +60.6
prefetch-queue key broadcast                           +64.2     +50.5     +104.0    +86.9
crossbar to and from the banks                         +42.4     +55.4     -3.8      +54.7
=====================================================  ========  ========  ========  ========

The crossbar's answer path, with the new round robin, missed by 3.8 ps on
the placed design with ideal clocks (``g_bank[7]`` answer buffer into the
answer register of client 7), and the clock tree stage's repair closed it.

Spares and scan
===============

The floorplan placed 39 groups of 44 spare cells and a tie (1,755 cells,
173.4 um2), and the starting utilization with them is 55.5% against 54.6%
without (specification, spare cells). The 16 chains hold 1,006 or 1,007
flops, 156 of them spare flops, with 9 lockup latches (7 without spares);
the longest stitch is 50.2 um at stitching. The floorplan check passes 39 of
39 items on the finished layout (``make check-finish``): every spare in its
place with its master, FIXED, tied and clocked by its domain, and every
revision pair side by side.

Sign-off
========

Both configurations give SIGNOFF PASS on this layout. The table gives the
main figures.

==========================================  ======================  ======================
Figure                                      ``dholak_kvc_1200``     ``dholak_kvc``
==========================================  ======================  ======================
Setup, SS, func, capture, bist              +22.0 ps                +173.4 ps (capture),
                                                                    +189.0 ps (func)
Setup, TT and FF, func                      +95.7 ps, +133.2 ps     +262.7 ps, +300.2 ps
Setup, SS, shift                            +602.4 ps               +602.4 ps
Hold, FF, SS and TT, every mode             +8.2, +26.1, +15.8 ps   the same
Port registers from the mean arrival        15.2 ps                 15.2 ps
Workload power (``reorder`` run)            69.64 mW                58.48 mW
Static IR drop, VDD (limit 2.4%)            1.86%                   1.56%
Placed cells, synthesized cells             74,309, 58,762          the same
DRC markers, router violations, LVS         0, 0, 7 of 7            the same
Coverage, lines and branches                99.6%, 99.4%            the same
Mutants, all and control                    30 of 30, 18 of 20      the same
==========================================  ======================  ======================

The worst setup path at 1.2 GHz is ``cpl_data[8]`` into
``u_completion.port_main[8]`` at +22.0 ps, where 2.0 had +7.6 ps on
``cpl_data[6]``. The worst hold is ``cpl_data[10]`` into
``u_completion.port_spare[10]`` at +8.2 ps at the fast corner, where 2.0
had +11.8 ps. Hold repair now aims at zero on the schedule and copy-engine
inputs before routing and at 5 ps in the ECO stage; the 10 ps hold
uncertainty is untouched. In the base grade the worst setup end is in
``capture``, whose direct resets are timed as inputs.

Not checked here: the scan, TAP and BIST simulations of the netlist and the
hand-off views, which run record 29 gives.
