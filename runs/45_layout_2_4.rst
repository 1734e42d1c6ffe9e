..
   ========================================================================
   45_layout_2_4.rst: the layout of release 2.4
   ========================================================================

##############################################################
Run 45: the layout of release 2.4
##############################################################

The 2.4 RTL of commit ``8dc9171`` (BIST status kept through a core reset,
descriptor offers kept through a BIST run, revision 6) was taken from
synthesis to GDS at 0.833 ns with the spare groups of release 2.3 (``make
layout THREADS=8``, main build, 5 minutes 9 seconds). The RTL, constraints
and flow scripts are unchanged from ``8dc9171`` to ``6d0599d``. Both grades
were then run side by side by ``make signoff-levels SIGNOFF_THREADS=5``
(58 minutes), without ``--record``. Every input that sign-off hashed is
that of ``23ac6e2``. The analysis targets (``make structures``,
``structures-final``, ``grant-slack``, ``grant-slack-final``,
``walk-turn-count`` at both stages, ``check-floorplan``, ``check-finish``
and ``doc-picture``) ran with 4 threads on the same build in 2 to 12 s
each, with the layout's files marked old so that make could not rebuild
them.

Closure
=======

The table gives the flow's own timing (``flow``, the union of the
functional and test modes at 0.833 ns, slow corner; hold at the fast
corner).

================================  ==========  ============  ==========
Stage                             Setup (ps)  TNS (ps)      Hold (ps)
================================  ==========  ============  ==========
placed, ideal clocks              -48.9       -4,637        n/a
after the clock tree              -161.4      -31,669       -34.3
after setup and hold repair       -21.6       -425          +15.0
global routes                     -25.9       -743          +4.8
global routes, repaired           -4.1        -40           +14.7
routed and extracted              -0.9        -2            +11.1
ECO stage, round 1, 265 nets      -2.0        -3            +13.0
ECO stage, round 2, 115 nets      +4.4        0             +12.7
================================  ==========  ============  ==========

On the placed design the worst ends are the ``scan_en`` paths into the
issue unit's head registers (-48.9 ps), then the crossbar's answer path
into client 7's answer register (-45.9 ps in ``func``, against -24.2 ps in
2.3) and walker lane 1's path into its last-word register (-12.6 ps). The
clock tree stage's repair left -21.6 ps, and global routing with repair
-4.1 ps, with 5 tracks of overflow on 5 edges. Detailed routing reported
no violation. Extracted, the layout missed by 0.9 ps at ``cpl_ready``, so
the ECO stage took two rounds where 2.3 took one. The first round put 112
hold buffers on ends under the margin and its setup repair was taken back,
which left -2.0 ps at the completion inputs. The second resized 31 cells on
those paths and closed at +4.4 ps.

By structure and at the grant's ends
====================================

The table gives the worst setup slack of each structure in ``func`` at the
slow corner in the 1.2 GHz grade (``make structures``, ``make
structures-final``), placed with ideal clocks and routed, against 2.3.

============================================  ==========  ==========  ==========  ==========
Structure (ps)                                2.3 placed  2.4 placed  2.3 routed  2.4 routed
============================================  ==========  ==========  ==========  ==========
Prefetch-queue key broadcast                  +60.7       +85.7       +76.5       +42.1
Scoreboard compare on admission               +51.6       +15.6       +104.5      +66.4
Scoreboard on completion (free flag)          +54.4       +27.2       +74.4       +69.5
Crossbar to and from the banks                -24.2       -45.9       +38.8       +41.7
Admission read with the commit bypass         +28.7       +34.4       +63.0       +89.9
Sequence-table control lane to the macros     +61.1       +48.8       +20.1       +19.8
Port paths                                    +37.3       +28.1       +18.3       +12.6
============================================  ==========  ==========  ==========  ==========

The table gives the ends that a bank's grant reaches, routed (``make
grant-slack-final``).

==========================  ==========  ==========
Register group (ps)         2.3         2.4
==========================  ==========  ==========
``u_lane.last_word``        +45.2       +24.4
``u_lane.spent``            +61.6       +50.2
``u_lane.tag_state``        +85.0       +71.2
``u_lane.count``            +102.5      +64.0
``u_lane.next_word``        +81.5       +76.1
``u_lane.req_word``         +91.3       +85.1
``u_lane.req_valid``        +117.0      +79.0
``u_xbar.held_req``         +111.1      +81.7
``u_xbar.bank_req_valid``   +206.9      +178.0
``u_xbar.apb_waited``       +272.4      +199.7
``u_xbar.walk_waited``      +202.9      +285.5
``u_xbar.lane_waiting``     +217.6      +202.2
``u_xbar.lane_last``        +122.8      +126.1
``u_intake.map_req_valid``  +103.5      +107.4
``u_completion.commit``     +115.1      +96.1
==========================  ==========  ==========

The new placement leaves less room at most grant ends, although the grant
logic is that of 2.3. The worst, ``last_word[2]`` of lane 1 (+24.4 ps), is reached from
the lane's own base register, not through the grant.

Spares and scan
===============

The floorplan placed the 39 groups at the points and corners of 2.3
(1,911 cells, 172.3 um2). The scan netlist's cell area is 9,701.0 um2, so
the starting utilization is 54.9%, and 55.9% with the spares. The 16 chains
hold 1,012 or 1,013 flops with 9 lockup latches (chains 4, 6, 12 and 13
two each, chain 5 one), and the longest stitch is 48.1 um at stitching and
54.6 um on the placed and finished layout. The floorplan check passes 40
of 40 items on the placed and on the finished DEF, and the finished DEF
holds every one of the 443 signal pins where ``flow/pin_positions.txt``
puts it.

``make walk-turn-count`` passes 12 of 12 items on the placed layout and
with ``SPARE_COUNT_STAGE=finish`` on the finished one, with the same
groups. The crossbar's bank registers settled 20 to 26 um further south
than in 2.3, so banks 0 and 1 now reach 8 groups and bank 5 reaches 6. The
fewest groups for a pair of banks is 8 (7 in 2.3), and all eight banks at
once would fall 99 gates short (134 in 2.3). The registers of bank 4 spread
51.1 um from their centroid, beyond the 46.3 um reach.

The routed bank-register ends have less room than in 2.3. The table gives
the count of ends by the spare level that fits in the 1.2 GHz grade.

=================================  ==========  ==========
Bank-register ends, 1.2 GHz        2.3         2.4
=================================  ==========  ==========
Worst end, routed                  +111.1 ps   +81.7 ps
Ends with 60 to 105 ps, placed     2           15
Ends with 60 to 105 ps, routed     0           14
Worst end, routed, 1.0 GHz         +278.1 ps   +248.7 ps
=================================  ==========  ==========

The 14 routed ends are request bits of banks 1, 2, 4, 6 and 7. A fix
through them that needs a spare from the second group closes only at the
base grade, which the specification now states. At 1.0 GHz every end keeps
room for two spare levels.

The version bits 1 and 2 and the revision bits 1 and 2 are driven by the
tie-high cell of their pair in the netlist. The version pairs stand
beside the TAP's flops at x 57.3 to 59.2 um (115.4 to 116.9 um in 2.3).

Sign-off
========

The table gives the main figures of both configurations.

==========================================  ======================  ======================
Figure                                      ``dholak_kvc_1200``     ``dholak_kvc``
==========================================  ======================  ======================
Setup, SS, func, capture, bist              +12.4 ps                +148.5 ps (capture),
                                                                    +179.4 ps (func)
Setup, TT and FF, func                      +91.2 ps, +129.2 ps     +258.2 ps, +296.2 ps
Setup, SS, shift                            +579.8 ps               +579.8 ps
Hold, FF, SS and TT, every mode             +8.2, +30.3, +18.7 ps   the same
Workload power (``reorder`` run)            70.01 mW                58.79 mW
Static IR drop, VDD (limit 2.4%)            1.73%                   1.46%
Placed cells, synthesized cells             74,450, 59,435          the same
Verdict                                     SIGNOFF FAIL            SIGNOFF FAIL
==========================================  ======================  ======================

The table sets the 1.2 GHz figures against 2.3 (run record 37).

==========================================  ================  ================
Figure, 1.2 GHz grade                       2.3               2.4
==========================================  ================  ================
Worst setup, SS                             +16.7 ps          +12.4 ps
Worst hold, FF                              +7.9 ps           +8.2 ps
Setup, SS, shift                            +611.0 ps         +579.8 ps
Workload power                              69.47 mW          70.01 mW
Clock network power                         7.1 mW            7.6 mW
Static IR drop, VDD and VSS                 1.86%, 1.35%      1.73%, 1.45%
Mean ``core_clk`` arrival, SS               229 ps            237 ps
Port registers from the mean                16.1 ps           14.2 ps
Placed cells                                73,920            74,450
Wire length                                 479,790 um        491,603 um
Excepted endpoints                          726               708
``scan_en`` settle before a rising edge     0.221 ns          0.224 ns
==========================================  ================  ================

The worst setup path at 1.2 GHz is the completion input ``cpl_data[18]``
into ``u_completion.port_main[18]`` (+12.4 ps), a port path as in 2.3. The
worst hold is now at a schedule input, ``sched_data[19]`` into
``u_intake.spare_entry[15]`` at FF (+8.2 ps), with ``cpl_data[19]`` next
(+8.5 ps). The base grade's capture setup is set by ``core_rst_n``, which
``capture`` times as an input, into ``u_bist.count[1]``. The cells are
80.7% RVT, 15.6% LVT and 3.6% SLVT (2,856) of the netlist's 78,411
instances, fill and taps included. The targets check counts the same 2,856
against the 74,450 placed cells (3.8%).

Of the 29 checks, 27 pass at each grade and two fail.

::

  FAIL  gatesim      22 of 24 items passed, 3189 s
          fail synth/test=reorder: fails from ones: BENCH FAIL at 11027.565 ns:
            reorder below one completion a cycle: 2 of the 5020 cycles with a
            completion offered refused it
          fail final/test=reorder: fails from ones: (the same)
  FAIL  record       20 of 22 items passed, 0 s
          fail excepted_endpoints: 708, recorded as 726 (within 0.02)
          fail wire_length_um: 4.916e+05, recorded as 4.7979e+05 (within 9.6e+03)
  SIGNOFF FAIL dholak_kvc_1200 (not signed off): 27 passed; failed: gatesim, record

The ``reorder`` run in which every flop powers up at 1 fails at both grades
on the synthesized netlist as on the final one, so it does not come from
the layout. Its log at 1.2 GHz reads as follows.

::

  reorder ports: a completion offered in 5020 cycles and refused in 2; cpl_ready low in 2 cycles (0.0%)
  reorder: drained, 8134 descriptors and 8136 completions so far; refused 0 bad 0 unmatched 0 error 0 discarded 2

The base grade refuses 2 of 5,000 cycles in the same way. The same run
from three random power-up states passes on both netlists, as do the RTL
bench and every other netlist run, and the check passed on the 2.3 layout
(run record 39). The cause was not traced here. Commit ``e68ba09``, later
than this run, makes the bench's copy engines hold ``desc_ready`` low for
the first four ``core_clk`` edges of the power-up reset, and no sign-off
run has been made on it.

The record check compares the figures with ``runs/signoff.csv``, which
holds those of 2.3. A new layout must differ there, and only a run with
``--record`` renews the file.

Not checked here: the views and gate-level runs (run record 46), the
base-layer digest (``make signoff`` was not run), and the STIL, pattern
simulation, timed runs and test power on the 2.4 netlist.
