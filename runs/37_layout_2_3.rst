..
   ========================================================================
   37_layout_2_3.rst: the layout of release 2.3
   ========================================================================

##############################################################
Run 37: the layout of release 2.3
##############################################################

The 2.3 RTL (walk bound, qualified victim compare, revision 5) was taken
from synthesis to GDS at 0.833 ns with the spare groups of release 2.3, a
tie-high beside each tie-low and the new gate mix (``make layout``, 8
threads, main build). The layout's inputs are those of commit ``d9d1ba7``;
later commits change the bench, the documents and the project's scripts.
The sign-off figures are those of ``signoff run ... --record`` at both
grades on the main build.

Closure
=======

The table gives the flow's own timing (``flow``, the union of the
functional and test modes at 0.833 ns, slow corner; hold at the fast
corner).

================================  ==========  ============  ==========
Stage                             Setup (ps)  TNS (ps)      Hold (ps)
================================  ==========  ============  ==========
placed, ideal clocks              -24.2       -24           n/a
after the clock tree              -105.4      -17,649       -50.2
after setup and hold repair       -30.7       -1,506        +15.0
global routes                     -32.8       -320          +3.3
global routes, repaired           +12.0       0             +15.0
routed and extracted              +16.8       0             -0.8
ECO stage, one round, 388 nets    +16.9       0             +5.8
================================  ==========  ============  ==========

As in the trial (run record 36), the placed miss is the crossbar's answer
path into the APB client's answer register, and after the tree the
``scan_en`` settling paths into the APB slave's ``apb_pclk`` flops; the
repairs closed both. Global routing left an overflow of one track, which
detailed routing cleared. The ECO stage put hold buffers on the ends under
its 5 ps margin and routed 388 nets again with no router violation.

By structure and at the grant's ends
====================================

The worst slack of each structure, placed and routed, against 2.0 and 2.1,
is in the specification's speed grade section. The table gives the ends
that a bank's grant reaches (``make grant-slack``, ``make
grant-slack-final``), routed, against the 2.1 layout that release 2.2
shares.

==========================  ==========  ==========
Register group (ps)         2.2         2.3
==========================  ==========  ==========
``u_lane.last_word``        +49.0       +45.2
``u_lane.spent``            +68.8       +61.6
``u_lane.tag_state``        +76.4       +85.0
``u_lane.count``            +86.6       +102.5
``u_lane.next_word``        +95.3       +81.5
``u_lane.req_word``         +109.4      +91.3
``u_lane.req_valid``        +115.3      +117.0
``u_xbar.held_req``         +101.0      +111.1
``u_xbar.bank_req_valid``   +132.7      +206.9
``u_xbar.apb_waited``       +257.4      +272.4
``u_xbar.walk_waited``      n/a         +202.9
``u_xbar.lane_waiting``     n/a         +217.6
``u_xbar.lane_last``        n/a         +122.8
``u_intake.map_req_valid``  +167.1      +103.5
``u_completion.commit``     +133.6      +115.1
==========================  ==========  ==========

Spares and scan
===============

The floorplan placed 39 groups of 47 spare cells with a tie-low and a
tie-high (1,911 cells, 172.3 um2, against 173.4 um2 in 2.1), and the
starting utilization with them is 55.9% against 55.0% without. ``make
walk-turn-count`` on the finished layout passes 12 of 12 items: one bank's
share of the 2.2 walk-turn count (6 flops, 24 INV, 23 NOR2, 17 NAND2, 6
AOI22, 8 OAI22) within reach of every bank's registers, two shares for
every pair (at least 7 groups), and the access bound's largest part twice
within reach of each of the 15,899 core-clock registers. All eight banks at
once would fall short, which the sizing does not ask for. Every one of the
768 bank-register ends keeps at least 105 ps at 1.2 GHz routed (worst
111.1 ps), room for one spare level from the second group, and at least
278 ps at 1.0 GHz. The 16 chains hold 1,012 or 1,013 flops with 9 lockup
latches, and the longest stitch is 53.2 um at stitching (50.4 um on the
finished layout). The floorplan check passes 40
of 40 items.

Sign-off
========

Both configurations give SIGNOFF PASS on this layout with ``--record``.
The table gives the main figures.

==========================================  ======================  ======================
Figure                                      ``dholak_kvc_1200``     ``dholak_kvc``
==========================================  ======================  ======================
Setup, SS, func, capture, bist              +16.7 ps                +149.1 ps (capture),
                                                                    +183.7 ps (func)
Setup, TT and FF, func                      +92.8 ps, +131.0 ps     +259.8 ps, +298.0 ps
Setup, SS, shift                            +611.0 ps               +611.0 ps
Hold, FF, SS and TT, every mode             +7.9, +31.0, +18.0 ps   the same
Workload power (``reorder`` run)            69.47 mW                58.34 mW
Static IR drop, VDD (limit 2.4%)            1.86%                   1.57%
Placed cells, synthesized cells             73,920, 59,646          the same
==========================================  ======================  ======================

The worst setup path at 1.2 GHz is the completion input ``cpl_data[24]``
into ``u_completion.port_main[24]`` (+16.7 ps), a port path as in 2.2
(+22.0 ps, ``cpl_data[8]``), and the worst hold is ``cpl_data[19]`` into
``u_completion.port_main[19]`` at FF (+7.9 ps, 2.2 had +8.2 ps). The cells
are 80.3% RVT, 16.0% LVT and 3.7% SLVT (2,893) of the netlist's 77,881
instances, fill and taps included.

Not checked here: the views and gate-level runs (run record 38).
