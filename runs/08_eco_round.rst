..
   ========================================================================
   08_eco_round.rst: one ECO round on the routed design, forced
   ========================================================================

##################################################
Run 08: one ECO round on the routed design, forced
##################################################

No layout so far has missed timing after routing, so the ECO stage passed
every design through unchanged. To see a round work, the stage ran once on a
scratch copy of the flow in which a hold slack under 20 ps counted as a miss
and the hold margin was 25 ps. The copy was not kept.

.. code-block:: text

   routed
     flow_slow      setup   118.3 tns       0.0 hold    32.6
     flow_fast      setup   277.4 tns       0.0 hold    11.3
   round 1, 24382 nets routed again
     flow_slow      setup   116.9 tns       0.0 hold    51.2
     flow_fast      setup   270.2 tns       0.0 hold    23.5
   router violations  0

The round repaired on the extracted wires, legalized, took the wires off every
net whose pins had changed or moved, and routed those nets again, in 30 s in
all. Sizing for setup touches many cells, so a third of the nets were routed
again. The router closed with no violation and the fast-corner hold rose by
12 ps, to 1.5 ps short of the margin asked for.

The table gives the figures before and after the round.

=======================  ========  ========
Figure                   Before    After
=======================  ========  ========
Setup, flow, slow        118.3 ps  116.9 ps
Hold, flow, fast         11.3 ps   23.5 ps
Router violations        0         0
=======================  ========  ========
