..
   ========================================================================
   metal_fix.rst: release 2.2, the fix in metal on the 2.1 base layers
   ========================================================================

Release 2.2 is drawn on the base layers of release 2.1 and changes metal and
vias alone. It sets revision 4 by the tie pairs and settles the four-state
failure of the sequence table's victim assertion. The walk bound that the
release was also to carry does not fit the spare cells within reach of the
bank registers, and it waits for the next base-layer change (see walk bound
below). Outline, pins, port budgets, both grades, modes, clocks, chains and
every other behaviour are those of release 2.1.

Base layers
-----------

The base layers are every instance's master, place and orientation, fill
included, and the die area. A digest of them (``eco/base_2_1.digest``,
written by ``eco/base_digest.py``) was made from the finished layout of
release 2.1 and is committed. It holds a hash of all 308,751 instances, the
count of each master and a hash of each of 64 tiles of the die. The ECO stage
compares the rebuilt 2.1 layout with the digest before it changes anything
and stops on any difference, and it compares its own result with the digest
again after fill. The comparison fails on a layout with one cell moved by a
site (``make metal-digest-bad``).

Changes
-------

The fix moves six pins. Each is the one load of a revision bit, moved from
the net of one cell of its tie pair to the net of the other. The table gives
the bits that change from release 2.1.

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

IDCODE becomes h4D4C7001 and ``ID`` h4B564304. The twelve nets whose pins
change lose their wires and are routed again by the router on the signal
layers, and no other net is touched. The new wires lie on M2 to M4 with their
vias, and the old ones lay on M2 and M3, so the mask layers that change are
M1 (via landings), V1, M2, V2, M3, V3 and M4. The fix uses no spare cell, so
every spare group stands as inserted in release 2.1. The router found no
violation and no antenna fault on the changed nets.

Victim assertion
----------------

In four-state simulation of release 2.1 the sequence table's assertion
``a_victim_exists`` failed at fills in a full cache in the ``workload``,
``reorder``, ``workload_access`` and ``random`` runs, while two-state runs
passed. The unknown comes from ``cd_slot_seq[0]``, the number in the head
slot of the count-down buffer, which has no reset. The count-down lane
compares it with every line tag (``hit_c``) even while the slot is empty
(``cd_slot_valid[0]``, the lane's valid bit, low), and the slot keeps its
power-up value until the first count-down is pushed.

No power-up value can leave a fill without a victim. Valid lines carry
distinct tags, so any value of the stale number removes at most one of the
eight lines from the candidates. The filling lane's miss, the two lines in
the execute stage and the next count-down's line remove at most four more,
so every fill finds at least three candidates. A proof on the sequence table
alone, with every input and every register without reset free, shows at
least four candidates at every fill (``make proof-victim``). The claim of
five fails with a counterexample (``make proof-victim-bad``).

The design is therefore unchanged. In the assertion alone the count-down
lane's compare is qualified by the lane's valid bit (``eco/victim.patch``),
which changes no gate, and the four-state runs pass with it. Note that in
four-state simulation the victim of such a fill is still unknown, and the
simulator takes line 0, where the design takes the oldest candidate.

Walk bound
----------

Release 2.1 gives no bound to a walk at a bank while PAGE_MAPs stream to it,
because a PAGE_MAP wins every load over the walker lanes. The walk turn
below bounds it. It is verified in RTL (``eco/next_base/walk_turn.patch``) and is not
in the metal of release 2.2.

At each bank, a load that a PAGE_MAP wins while walker lanes wait sets the
bank's walk turn (``walk_waited``) and records the next waiting lane in
rotation after the lane last served on a turn (``walk_chosen``, one-hot).
At the bank's next load that lane goes first, unless a COMMIT or a pending
APB turn is waiting. The order at a bank is the APB turn, then COMMIT, then
the walk turn, then PAGE_MAP, APB and the lanes as in release 2.1. The APB
turn stays ahead of COMMIT as in release 2.1. An APB request that loses a
load to a walk turn gets the APB turn at the next load, so it still loses at
most one load and the access bound of 11 ``apb_pclk`` cycles holds. Both
turn registers have a synchronous reset, as every register of the crossbar
has.

A lane that starts to wait at a bank under a PAGE_MAP stream waits for at
most 10 loads of the bank. The first load can carry a PAGE_MAP that sets a
turn for another lane. In rotation at most four other lanes are served on
turns ahead of it, each behind one PAGE_MAP load. Its own turn follows one
more PAGE_MAP load. Each COMMIT and each APB load in that time adds one load.
A PAGE_MAP stream then keeps every second load of the bank while walks wait
there, and every load while none waits. The turn changes only the order of
loads and never holds a load empty, so the sustained rates of one descriptor,
one admission and two residency updates a cycle, and of one descriptor a
cycle with out-of-order completions, are unchanged.

With the turn, the lane that a turn has chosen is served before the next
PAGE_MAP to its bank, and any other waiting lane after at most five more
PAGE_MAP loads. In release 2.1, and so in 2.2, every pending PAGE_MAP is
served first. The interface gives the order of release 2.2.

The bound holds while the PAGE_MAP stream offers a request at every load.
Where it pauses, the lanes take loads by their fixed rank with no turn set,
and a high lane then waited up to 23 loads in the unit bench
(``make unit-walkturn-gaps``, kept as a known miss). Setting the turn also
when a lane loses a load to another lane held every wait to 10 loads with
pauses of 0 to 32 cycles. That change is to be decided with the next
base-layer change.

Spare count for the walk turn
-----------------------------

The turn logic (``eco/next_base/walk_turn_logic.sv``), synthesized alone at the slow
corner with only the spare groups' cell types allowed and the 2.1
crossbar's picks as inputs, needs the cells in the table below.
The spares within reach are those of the groups within two groups' reach
(46.3 um) of at least one bank register, 18 of the 39 groups. Scan flops
count only on ``core_clk``, the clock of the crossbar.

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

The gates within reach fall short by 59 in all, and by 79 of ``INVx1``,
72 of ``NOR2xp33`` and 21 of ``NAND2xp5``. The ``XOR2xp5`` spares can stand
in for none of these, because the groups have no tie to a logic one, so the
usable gates within reach are 468 against 599. The count comes from
``make walk-turn-count`` and leaves out the gates that cutting the
crossbar's picks would add. The fix also
touches ends with little setup slack at the 1.2 GHz grade, given in the
table below from the sign-off of release 2.1 at the slow corner (worst
endpoint of each register group).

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

Two spare gate levels, at 60 to 105 ps each, close only at the 1.0 GHz
grade on the lanes' registers. The walk bound therefore waits for the next
base-layer change, where the turn logic is synthesized with the crossbar.
