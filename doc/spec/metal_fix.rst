..
   ========================================================================
   metal_fix.rst: release 2.2, the fix in metal on the 2.1 base layers
   ========================================================================

Release 2.2 was drawn on the base layers of release 2.1 and changed metal
and vias alone. It set revision 4 by the tie pairs and settled the
four-state failure of the sequence table's victim assertion. The walk bound
that the release was also to carry did not fit the spare cells within reach
of the bank registers, so it waited for the next base-layer change. Release
2.3 carries it in new base layers (section Crossbar). Outline, pins, port
budgets, both grades, modes, clocks, chains and every other behaviour of
2.2 were those of release 2.1.

The patches of release 2.2 (``eco/revision.patch``, ``eco/victim.patch`` and
the bench's ``eco/tb_revision.patch``), its two sign-off configurations and
the digest of the 2.1 base layers left main with release 2.3, because the
fix belongs to the 2.1 base layers. Release 2.2 is rebuilt from its own
commit, ``9ca2428`` (tag ``v2.2``). This section keeps its record.

Base layers
-----------

The base layers are every instance's master, place and orientation, fill
included, and the die area. A digest of them (``eco/base_2_1.digest``,
written by ``eco/base_digest.py``) was made from the finished layout of
release 2.1 and committed with release 2.2. It held a hash of all 308,751
instances, the count of each master and a hash of each of 64 tiles of the
die. The ECO stage compared the rebuilt 2.1 layout with the digest before
it changed anything, and its own result again after fill. Main compares its
rebuild with the digest of the 2.3 base layers in the same way (ECO stages,
section Fixes in metal alone).

Changes
-------

The fix moved six pins. Each is the one load of a revision bit, moved from
the net of one cell of its tie pair to the net of the other. The table gives
the bits that changed from release 2.1.

=============================  =====  =====  ==================================
Bit                            2.1    2.2    Field
=============================  =====  =====  ==================================
``u_tap.g_version[0]``         1      0      IDCODE[28]
``u_tap.g_version[1]``         1      0      IDCODE[29]
``u_tap.g_version[2]``         0      1      IDCODE[30]
``u_apb.g_revision[0]``        1      0      ``ID``\ [0]
``u_apb.g_revision[1]``        1      0      ``ID``\ [1]
``u_apb.g_revision[2]``        0      1      ``ID``\ [2]
=============================  =====  =====  ==================================

IDCODE became h4D4C7001 and ``ID`` h4B564304. The twelve nets whose pins
changed lost their wires and were routed again on the signal layers, and no
other net was touched. The new wires lie on M2 to M4 with their vias, and
the old ones lay on M2 and M3, so the mask layers that changed are M1 (via
landings), V1, M2, V2, M3, V3 and M4. The fix used no spare cell, and the
router found no violation and no antenna fault on the changed nets.

Victim assertion
----------------

In four-state simulation of release 2.1 the sequence table's assertion
``a_victim_exists`` failed at fills in a full cache in the ``workload``,
``reorder``, ``workload_access`` and ``random`` runs, while two-state runs
passed. The unknown came from ``cd_slot_seq[0]``, the number in the head
slot of the count-down buffer, which has no reset. The count-down lane
compared it with every line tag (``hit_c``) even while the slot was empty
(``cd_slot_valid[0]`` low), and the slot kept its power-up value until the
first count-down was pushed.

No power-up value can leave a fill without a victim. Valid lines carry
distinct tags, so the stale number removes at most one of the eight lines
from the candidates. The filling lane's miss, the two lines in the execute
stage and the next count-down's line remove at most four more, so every
fill finds at least three candidates. A proof on the sequence table alone,
with every input and every register without reset free, showed at least
four candidates at every fill, and the claim of five failed with a
counterexample (``make proof-victim``, ``make proof-victim-bad``).

The design of release 2.2 was therefore unchanged, and in the assertion
alone the compare was qualified by the slot's valid bit, which changed no
gate. Release 2.3 qualifies the compare itself, so the victim of every fill
is known in four states (section Sequence table). The four-state runs
check it on the RTL (``make bench-four-state``), and a copy with the 2.2
sequence table must fail them (``make bench-four-state-2-2``).

Walk bound
----------

Release 2.1 gives no bound to a walk at a bank while PAGE_MAPs stream to it,
because a PAGE_MAP wins every load over the walker lanes. The walk turn
planned for release 2.2 gave a bank a turn when a PAGE_MAP won a load while
lanes waited, and passed the turns among the lanes in rotation, after a
COMMIT and a pending APB turn. It was verified in RTL and was not put in the
metal. Main keeps its crossbar patch
(``tests/cases/xbar_walk_turn_2_2.patch``) for the unit bench of the 2.2
turn.

The 2.2 turn held a lane to 10 loads only while the PAGE_MAP stream offered
a request at every load. Where the stream paused, the other lane loads went
by fixed rank, and a high lane waited up to 23 loads. The unit bench shows
that miss on the 2.2 turn (``make unit-walkturn-gaps-2-2``). Release 2.3
gives every lane load in rotation among the waiting lanes, so the bound of
10 loads holds for every arrival pattern (section Crossbar).

Spare count for the walk turn
-----------------------------

The 2.2 turn logic (``eco/walk_turn_logic.sv``), synthesized alone
at the slow corner with only the spare groups' cell types allowed and the
2.1 crossbar's picks as inputs, needs the cells in the table below. The
spares within reach were those of the groups within two groups' reach
(46.3 um) of at least one bank register of the 2.1 layout, 18 of the 39
groups. Scan flops counted only on ``core_clk``, the clock of the crossbar.

==================  ==========  ==============  =================
Cell                Needed      Within reach    In the layout
==================  ==========  ==============  =================
Scan flop           48          72              148
``INVx1``           187         108             234
``NOR2xp33``        180         108             234
``NAND2xp5``        129         108             234
``AOI22xp5``        44          72              156
``OAI22xp5``        59          72              156
``XOR2xp5``         0           72              156
Gates in all        599         540             1,170
==================  ==========  ==============  =================

The gates within reach fell short by 59 in all, and by 79 of ``INVx1``,
72 of ``NOR2xp33`` and 21 of ``NAND2xp5``. The ``XOR2xp5`` spares could
stand in for none of these, because the 2.1 groups had no tie to a logic
one, so the usable gates within reach were 468 against 599. The count left
out the gates that cutting the crossbar's picks would add. These figures
come from ``make walk-turn-count`` at commit ``9ca2428``. On main the same
target still synthesizes the 2.2 turn alone from that file for the needed
column, and counts one bank's share of it against the spares within reach
of each bank on the 2.3 layout (section Spares at each bank).

The fix also touched ends with little setup slack at the 1.2 GHz grade,
given in the table below from the sign-off of release 2.1 at the slow
corner (worst endpoint of each register group).

======================================  =============  =============
Registers                               1.2 GHz (ps)   1.0 GHz (ps)
======================================  =============  =============
``u_lane.last_word``                    53.0           220.0
``u_lane.spent``                        78.2           245.2
``u_lane.tag_state``                    87.9           254.9
``u_lane.count``                        99.7           266.7
``u_lane.next_word``                    110.0          277.1
``u_xbar.held_req``                     117.7          284.7
``u_lane.req_word``                     126.6          293.6
``u_lane.req_valid``                    131.2          298.2
``u_xbar.bank_req_valid``               145.4          312.4
``u_intake.map_req_valid``              184.3          351.3
``u_xbar.apb_waited``                   269.9          436.9
======================================  =============  =============

Two spare gate levels, at 60 to 105 ps each, closed only at the 1.0 GHz
grade on the lanes' registers. The walk bound therefore went to the next
base-layer change, where the arbitration is synthesized with the crossbar.
