..
   ========================================================================
   06_timing_scenes.rst: fewer timing scenes in the repair stages
   ========================================================================

################################################
Run 06: fewer timing scenes in the repair stages
################################################

Run 04 had the clock tree, global route and ECO stages time the four sign-off
modes at both corners, eight scenes in all. The tree stage then peaked at
14.2 GB, over the 12 GB that a layout run may take on the shared machine, and
took 105 s, most of it reading the constraints of eight scenes once the tree
stood.

The flow's own constraints already time the union of func, capture and bist
at the fastest clocks, with the scan enable, scan mode and BIST select left
free. What they lack is the hold relation between the clocks in shift. The
repair stages now time two modes at both corners: the flow's constraints and
shift. The four sign-off modes are still timed one by one after routing.

The table gives the two runs on the same netlist. The constraints were
reworked between them (the mean-arrival references are now taken once per
SDC), so the slack figures do not rest on the change of scenes alone.

==============================  ==============  ==============
Figure                          Eight scenes    Four scenes
==============================  ==============  ==============
Peak memory, tree stage         14.2 GB         5.1 GB
Peak memory, global route       9.4 GB          3.5 GB
Tree stage time                 105 s           46 s
Setup, slowest mode, slow       77.0 ps         115.4 ps
Hold, fastest mode, fast        11.6 ps         11.3 ps
Router violations               0               0
==============================  ==============  ==============
