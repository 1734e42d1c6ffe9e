..
   ========================================================================
   32_walk_bound_spares.rst: walk turn in RTL and against the spares
   ========================================================================

##############################################################
Run 32: the walk turn in RTL and its spare cell count
##############################################################

The walk turn (specification, fix in metal of release 2.2, walk bound) was
written as a patch of the 2.1 crossbar and checked by a unit bench of the
crossbar with its eight banks, before any metal was drawn. It was then
synthesized alone with only the spare groups' cell types and counted
against the spares near the bank registers. The runs were made on commits
``2771d23`` to ``91d5a5b``.

Failing case first
==================

In the unit bench five lanes walk through bank 3 while the PAGE_MAP port
streams requests to it, with the return times of the plan review's case (8
to 11 cycles), quick returns, random returns, and APB and COMMIT traffic
mixed in. Every walk's wait is counted in loads of its bank and checked
against 10 loads, one more for each COMMIT or APB load in its wait. On the
2.1 crossbar the check fails alone (``make unit-walkturn-2-1``), and with
the turn every case passes (``make unit-walkturn``). The table gives the
worst waits in loads and core cycles.

===============================  ========================  ==================
Case                             2.2 turn                  2.1
===============================  ========================  ==================
Plan review case                 lanes 0 to 2: 6 / 11,     10,005 to 10,009 /
                                 lane 3: 8 / 11,           about 20,000 for
                                 lane 4: 10 / 12           every lane
Quick and random returns         10 / 19 to 20             the same
APB and COMMIT mixed in          24 / 46 (10 without the   10,173 / 20,011
                                 COMMIT and APB loads)
===============================  ========================  ==================

Every APB request lost at most one load on both crossbars, and the
residency-table bench held every access to 11 ``apb_pclk`` cycles at both
core periods on the turn's crossbar (``make unit-resbound-walkturn``). From
a random start of every flop and a 32-cycle reset the turn state was clear
after each reset with seeds 1 to 5 (``make unit-walkturn-reset``). Four bad
crossbars each fail the bench (``make unit-walkturn-bad``): a bound of 9
loads, an APB loss limit of 0, turn flops without reset and turns always
to the lowest waiting lane, where lane 4 waited 9,992 loads.

Where the PAGE_MAP port pauses up to 8 cycles after each grant, lanes win
loads by fixed rank with no turn set, and a lane waited up to 23 loads
(``make unit-walkturn-gaps``, kept as a known miss). A variant that also
sets the turn when a lane loses a load to another lane held every wait to
10 loads with pauses of 0 to 32 cycles. It is not in the patch.

Spare count
===========

``make walk-turn-count`` maps the turn logic alone (``eco/next_base/walk_turn_logic.sv``,
the 2.1 crossbar's picks as inputs) to the spare types at the slow corner,
and counts the spares of the groups within 46.3 um of a bank register in
the 2.1 layout.

.. code-block:: text

   cells of the walk turn:
        44   AOI22xp5_ASAP7_75t_R
        48   DFFHQNx1_ASAP7_75t_R
       187   INVx1_ASAP7_75t_R
       129   NAND2xp5_ASAP7_75t_R
       180   NOR2xp33_ASAP7_75t_R
        59   OAI22xp5_ASAP7_75t_R
   groups within 46.3 um of a bank register: 18 (g9 g14 g15 g16 g17 g18 g22 g23
   g24 g25 g26 g28 g29 g30 g31 g32 g36 g37)

The 18 groups hold 108 each of ``INVx1``, ``NOR2xp33`` and ``NAND2xp5``, 72
each of ``AOI22xp5``, ``OAI22xp5`` and ``XOR2xp5`` and 72 scan flops. The
turn needs 599 gates where 468 usable gates stand within reach, so the walk
bound was not drawn in metal. The slack of the registers that the turn
touches, read from the 2.1 sign-off at the slow corner, would also allow
two spare gate levels only at the 1.0 GHz grade (53.0 ps on
``u_lane.last_word`` at 1.2 GHz).

The crossbar synthesized alone with the repository's settings had 10,496
cells and 1,227 flops in 2.1 and 11,232 cells and 1,275 flops with the
turn. Most of the 736 cells come from the request data multiplexer, which
synthesis can no longer build for one-hot picks.
