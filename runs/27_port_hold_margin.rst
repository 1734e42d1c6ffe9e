..
   ========================================================================
   27_port_hold_margin.rst: the 2.1 RTL laid out, hold repair on port inputs
   ========================================================================

##################################################################
Run 27: the 2.1 RTL laid out, and hold repair on port inputs
##################################################################

The 2.1 RTL (commit ab83aad, the residency-table access bound and the
revision tie pairs) was taken through the whole flow at 0.833 ns without
spare cells, in build folders of its own (``make layout``, 8 threads). The
first layout closed at +4.6 ps of setup at the slow corner, on
``cpl_data[2]`` into ``u_completion.port_spare[2]``, the same kind of
endpoint that set the 2.0 margin of +7.6 ps on ``cpl_data[6]``.

Cause
=====

The completion data reach ``u_completion.port_main[n]`` and
``port_spare[n]`` through the input buffer and two levels of logic. Sign-off
times their hold at the fast corner from the register nearest the mean clock
arrival (128.6 ps, a memory clock buffer's leaf), with a minimum input delay
of zero. The port registers hang on a leaf that arrives 21 ps later
(151.8 ps). With the 10 ps uncertainty and 6 to 8 ps of hold time the check
needs about 38 ps of path, and the buffer and logic give 38 to 40 ps, so the
extracted layout would meet hold by about 1 ps with no hold buffer at all.

The flow's hold repair aims every end at 15 ps, in the functional and the
shift scene alike, on estimated wires. On ``cpl_data[9]`` it put one buffer
in at the clock tree stage and one more at global routing, for 25 ps of hold
at the fast corner, 10 ps over its aim. At the slow corner the same two
buffers cost 64 ps of the 283 ps that the 550 ps budget leaves. In 2.0,
``cpl_data[6]`` carried three of them (111 ps at the slow corner). The
same leaf arrives 45 ps before the reference register at the slow corner,
which costs these paths setup too. That is the tree's spread between the
corners (the reference's leaf scales more from fast to slow than the port
registers' leaf), and it was left as it is.

Fix
===

The repair's margin on the port inputs is the cause that can be removed.
Before routing, the flow's scenes count the minimum delay of the schedule and
copy-engine inputs from ``port_hold_allowance`` (15 ps), so the clock tree
and global routing stages aim those ends at zero and registers at 15 ps.
The ECO stage and sign-off count from zero, so an end that misses on
extracted wires is still repaired, to 5 ps. The 10 ps hold uncertainty and
the port budgets are unchanged. Applying the allowance to the functional
scene alone changed nothing (layouts l2 and l3), because the shift scene's
hold check on the same D pins added the buffers again.

Figures
=======

The table gives the flow's own timing on the extracted layout (``func`` at
0.833 ns, setup at the slow corner and hold at the fast corner; routed
timing, one mode and corner a session), with the worst setup path.

=======  ============================  ==========  =========  ============  =============================
Layout   Allowance                     Setup       Hold       Hold buffers  Worst setup path
=======  ============================  ==========  =========  ============  =============================
2.0      none                          +7.6 ps     +11.8 ps   4,722         ``cpl_data[6]``
l1       none before the tree          +4.6 ps     +12.6 ps   4,682         ``cpl_data[2]``
l2       10 ps, functional scene       +5.7 ps     +12.1 ps   4,658         ``cpl_data[9]``
l3       15 ps, functional scene       +5.5 ps     +12.3 ps   4,699         ``cpl_data[9]``
l4       15 ps, functional and shift   +17.8 ps    +5.4 ps    4,570         ``cpl_data[2]``
=======  ============================  ==========  =========  ============  =============================

Layout l1 took its clock tree stage before the allowance existed and its
later stages with it. Layout l4 is commit 8573173. Its worst setup path
still carries one hold buffer (hold17597, 50.9 ps at the slow corner behind
an ``OAI22xp33``), and its worst hold ends are the admission and completion
inputs at +5.4 to +6.4 ps. The structures of the specification all gained
or held their slack on l4 against 2.0 (crossbar +65.7 ps against +55.4 ps,
``make structures-final``).

Not checked here: sign-off's own timing of these layouts, which run 28
gives for the layout with spare cells.
