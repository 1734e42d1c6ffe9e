..
   ========================================================================
   36_grant_trial_2_3.rst: trial layout of the 2.3 arbitration
   ========================================================================

##############################################################
Run 36: trial layout of the 2.3 arbitration
##############################################################

The 2.3 crossbar (walk turn and rotation among the waiting lanes) and the
qualified victim compare were taken from synthesis to GDS at 0.833 ns
(``make layout``, 8 threads, main build) with the spare groups of release
2.1, before the arbitration was frozen. The question was whether the grant
adds a gate level to the ends that it reaches, which had 53 to 131 ps at
sign-off in 2.2, less than one level costs at the slow corner (60 to 105 ps). If it had,
the grant would have taken a register stage. The inputs are those of commit
``997b94a``. The whole layout took 3 min 55 s.

Grant ends
==========

``make grant-slack`` and ``make grant-slack-final`` give the worst setup
slack of each register group that a bank's grant reaches, in func mode at
0.833 ns and the slow corner, placed with ideal clocks and on the extracted
layout. The 2.2 columns come from the same script on the 2.1 layout, which
release 2.2 shares.

==========================  ========  ========  ========  ========
Register group (ps)         2.2       2.2       2.3       2.3
                            placed    routed    placed    routed
==========================  ========  ========  ========  ========
``u_lane.last_word``        +44.2     +49.0     +34.1     +42.0
``u_lane.spent``            +67.3     +68.8     +70.5     +49.9
``u_lane.tag_state``        +56.5     +76.4     +57.7     +80.0
``u_lane.count``            +46.1     +86.6     +51.0     +78.8
``u_lane.next_word``        +66.2     +95.3     +65.3     +50.6
``u_lane.req_word``         +88.4     +109.4    +86.7     +90.1
``u_lane.req_valid``        +131.3    +115.3    +89.6     +118.6
``u_xbar.held_req``         +102.2    +101.0    +111.3    +95.5
``u_xbar.bank_req_valid``   +130.5    +132.7    +235.2    +194.0
``u_xbar.apb_waited``       +310.9    +257.4    +334.7    +276.4
``u_xbar.walk_waited``      n/a       n/a       +275.4    +244.1
``u_xbar.lane_waiting``     n/a       n/a       +203.2    +201.0
``u_xbar.lane_last``        n/a       n/a       +138.1    +128.3
``u_intake.map_req_valid``  +183.4    +167.1    +126.2    +101.4
``u_completion.commit``     +71.2     +133.6    +89.7     +103.8
==========================  ========  ========  ========  ========

No group lost as much as one gate level. The largest losses, 45 ps on
``u_lane.next_word`` and 66 ps on ``u_intake.map_req_valid`` routed, are
within the spread that the placer gives the same logic from run to run
(``u_lane.count`` gained 16 ps placed). The rotation is chosen from
registers, so the lanes' grant only selects between it and the rank order.
The arbitration was therefore frozen without a register stage, and the walk
and access bounds count no extra cycle.

Closure
=======

The table gives the flow's own timing (``flow``, the union of the
functional and test modes at 0.833 ns, slow corner; hold at the fast
corner).

================================  ==========  ============  ==========
Stage                             Setup (ps)  TNS (ps)      Hold (ps)
================================  ==========  ============  ==========
placed, ideal clocks              -83.3       -123          n/a
after the clock tree              -246.5      -27,374       -51.9
after setup and hold repair       -21.7       -1,199        +15.0
global routes                     -14.1       -212          +3.6
global routes, repaired           +1.9        0             +15.0
routed and extracted              +13.9       0             +8.8
ECO stage, two rounds             +13.1       0             +10.7
================================  ==========  ============  ==========

The placed miss is on the crossbar's answer path (bank 3's answer count
into the APB client's answer register through a weak five-input gate),
logic that 2.3 does not change. The repair after the tree closed it. What
remained after the tree were ``scan_en`` paths into the ``apb_pclk`` flops
of the APB slave under the flow's settling constraint, which the repair at
global routing closed. Sign-off's slack and electrical checks on the 1.2 GHz
configuration (``--only slack,electrical``) gave setup +20.2 ps and hold
+7.4 ps.

Not checked here: the whole sign-off, the bench on this layout, and the
spare groups of release 2.3, which came after (run record 37).
