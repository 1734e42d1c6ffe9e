..
   ========================================================================
   README.rst: functional and metal-only ECO stages
   ========================================================================

############
ECO stages
############

.. sectnum::

A functional ECO changes the logic of the finished layout without a new
floorplan, placement or full route. It starts from what the main flow leaves:
``build/finish/dholak_kvc.odb``, ``.v`` and ``.def``, and the scan chains in
``build/place/chains.txt``. The block's RTL, testbench and flow scripts stay as
they are, so make can rebuild the start layout from them. The change is a patch
of ``rtl/`` and ``tb/`` that make applies to a copy, and the ECO has its own
sign-off configuration.

Release 1.1 was made this way on the 1.0 layout. Its patches are now part of
``rtl/`` and ``tb/``, and the run records of release 1.1 keep its figures.

Use
===

One command builds the ECO layout and signs it off. The file names below
are those that a change would add, and none of them exists until then::

   make eco-signoff ECO_PATCHES="eco/rtl.patch eco/tb.patch" \
     ECO_CONFIG=signoff/dholak_kvc_eco.toml ECO_FROZEN=signoff/dholak_kvc_eco.frozen.toml

The change is given in the make variables below. Every ECO target stops with
a message naming ``ECO_PATCHES`` when no patch is given, and the sign-off
targets stop in the same way without ``ECO_CONFIG``.

=================  =============================================  ======================
Variable           Holds                                          Needed by
=================  =============================================  ======================
ECO_PATCHES        patches of ``rtl/`` and ``tb/`` for patch -p1  every ECO target
ECO_CONFIG         the ECO's sign-off configuration               eco-bench, eco-signoff
ECO_FROZEN         the committed table of frozen-check            eco-frozen-update
                   exceptions
ECO_IDCODE         the IDCODE that the patched TAP reads out,     eco-scripts
                   when the change gives it a new one (hex)
ECO_NAME           name of the configuration (default: its file   eco-scripts
                   name), for its power report
FECO_START_DEPS    start files that make may rebuild, empty for   eco-patch
                   a build folder with a copied start layout
=================  =============================================  ======================

A patch may change files but not add them, because the copy takes its file
lists from ``design.json``.

Steps
=====

``make eco-layout`` runs the steps from the patch to the figures. The table
gives each step with its target, where it has one of its own, and its output
below ``build/feco``.

==============  =================  ===========================================  ====================
Step            Target             Done by                                      Output
==============  =================  ===========================================  ====================
Patch           eco-src            patch -p1 on a copy of ``rtl/`` and          ``src/``
                                   ``tb/``, design files by ``design_copy.py``
Synthesis       eco-synth          the block's synthesis rule on the copy       ``logic/synth/``
Logic patch     eco-patch          ``patch.py``: the new netlist's cones that   ``patch/``
                                   the finished one lacks
Apply                              ``apply.tcl``: new cells placed, start       ``route/``
                                   cells locked
Stitch                             ``stitch.py``: new flops into the chains     ``route/chains.txt``
Routing                            changed nets routed again                    ``route/``
Timing          eco-timing         each mode at each corner, own session        ``route/``
Repair                             ``repair.tcl``, only where timing misses     ``repair/``
Fill                               the flow's finish stage                      ``finish/``
GDS                                the flow's GDS script                        ``gds/``
Figures                            ``summary.py``, against the start layout     ``eco.txt``
Equivalence     eco-equivalence    the block's equivalence rule, ECO netlist    ``logic/equivalence/``
                                   against the patched RTL
Frozen table    eco-frozen-table   ``frozen_table.py``                          ``frozen.toml``
Sign-off        eco-signoff        ``ECO_CONFIG``, then the project's scripts   ``build/signoff/``
                                   on the ECO netlist
==============  =================  ===========================================  ====================

The failing cases are ``eco-equivalence-bad``, ``eco-frozen-table-bad`` and
``eco-scripts-bad``.

Apply, stitch and repair
========================

Apply removes the fill and locks every start cell. A new cell is placed at the
centroid of the placed cells it connects to, and the new cells are then drawn
together along their nets before legalization. A start cell that moves in
apply is an error.

The logic patch adds rising-edge flops on the core clock only. Each new flop
takes the clock leaf and scan enable of the nearest flop of its own module on
the free-running core clock. ``stitch.py`` inserts it between two such flops
of one chain, within the stitch limit and chain-length spread of the flow's
settings, and a stitch longer than 10 um gets a buffer.

Every net whose pins changed loses its wires and is routed again. Where the
router reports violations, the nets it names are routed once more, for up to
three passes. These routines are those of the main flow's ECO stage
(``flow/eco_procs.tcl``). The main flow compares each pin's master, while the
functional ECO compares its footprint and orientation, so a threshold swap
routes no net again.

Repair runs only when a mode misses at the ECO's first timing. The start cells
are held, except the start logic cells of late paths, which may take another
threshold flavour or size and may move in legalization. The moved cells are
listed in ``repair/moved_start_cells.txt``.

Sign-off configuration
======================

The ECO is signed off by a configuration of its own. It includes the same
limits file as the configuration that signed off the start layout, and the
block's common file, so that no limit differs. The keys that follow the ECO
are these.

===============  ==========================================================
Key              Value
===============  ==========================================================
design           ``build/feco/src/design.json``, or ``design_1200.json``
                 at the 1.2 GHz grade
files.synth      ``build/feco/logic/synth/dholak_kvc.v``
files.def        ``build/feco/finish/dholak_kvc.def``
files.gds        ``build/feco/gds/dholak_kvc.gds``
mode             the grade's constraints of each mode, as the block's
                 configuration gives them
frozen.start     ``build/finish/dholak_kvc.def``
frozen.keep      ports, pins, pin_order, outline, placement
===============  ==========================================================

The cells that the patch removes and the start cells that repair moves are
the exceptions of the frozen check. ``frozen_table.py`` writes them into a
committed table that the configuration includes (``make eco-frozen-update``),
and ``eco-frozen-table`` fails when the build's table differs from it.

Goals
=====

The configuration sets a goal on each figure of the frozen check: cells
added, removed, resized and moved, and nets rerouted (``cells_added``,
``cells_removed``, ``cells_resized``, ``cells_moved`` and ``nets_rerouted``).
Each bound comes from the logic patch's plan (``patch/patch.txt``) before any
layout step. Repair may add a fifth of the patch's cells and remove 10% more.
The start cells on late paths at the patch's first timing bound both the
resized and the moved cells. Sign-off counts as rerouted every net whose wires
differ from the start, so the nets bound is the plan's nets whose pins change,
times 1.24 for the neighbours whose wires the router moves, times 1.10 for
repair.

Release 1.1 listed its moved cells as generated exceptions of the frozen
check, with no bound on their number. The next ECO bounds them with the
``cells_moved`` goal. Release 1.1's figures against its goals were these.

==================  ========  ========
Figure              Goal      1.1
==================  ========  ========
cells_added         1,150     990
cells_removed       650       593
cells_resized       400       129
cells_moved         none      86
nets_rerouted       3,100     3,062
==================  ========  ========

Fixes in metal alone
====================

From release 2.1 the base layers carry spare cell groups and revision tie
pairs (Dholak-KVC specification, spare cells). Release 2.2 is the first fix
made in metal alone, on the rebuilt 2.1 layout. It adds, removes, resizes
and moves no cell. It moves pins of cells that stand in the layout from one
net to another, and routes again only the nets whose pins change. The
metal-only stage has its own make include (``metal.mk``) and build folder
(``build/meco``), and it shares the patched copy and its synthesis with the
functional ECO.

Use
---

One command rebuilds the 2.1 layout when needed, draws the fix on it and
signs off both grades with the project's scripts::

   make metal-signoff

``make signoff`` runs it after the sign-off of the 2.1 layout. The fix is
given by ``METAL_PATCHES``, by default the patches of release 2.2.

===========================  ==================================================
Patch                        Change
===========================  ==================================================
``revision.patch``           IDCODE version 4 and ``ID`` revision 4
``victim.patch``             the sequence table's victim assertion, qualified
                             by the count-down lane's valid bit, no gate
``tb_revision.patch``        the reference model's IDCODE and ``ID``
===========================  ==================================================

The walk turn, with its unit bench and top-level cases, is not part of
release 2.2. Its patches stand in ``eco/next_base/`` for the next
base-layer change, because the spares within reach of the bank registers
cannot hold it (specification, fix in metal of release 2.2).

Steps
-----

The table gives each step with its target and its output below
``build/meco``.

==============  ========================  ==========================================  ====================
Step            Target                    Done by                                     Output
==============  ========================  ==========================================  ====================
Patch and       ``metal-src``,            the functional ECO's rules                  ``build/feco/src``,
synthesis       ``metal-synth``                                                       ``build/feco/logic``
Plan            ``metal-plan``            ``metal_plan.py``: tie pairs whose used     ``plan/``
                                          cell changes, and the pins to move
Base layers     ``metal-digest``          ``base_digest.py`` against                  none
                                          ``base_2_1.digest``
Pin moves and                             ``metal.tcl``: moves, spare-flop clock      ``route/``
routing                                   check, changed nets routed again, base
                                          layers compared cell by cell
Fill and final                            the flow's finish stage, then the digest    ``finish/``
files                                     compared again
GDS, picture,   ``metal-layout``          the flow's scripts                          ``gds/``, ``finish/``
timing
Frozen table    ``metal-frozen-table``    ``metal_frozen.py``                         ``frozen.toml``
Floorplan       ``metal-check-floorplan`` ``check_floorplan.py --used``               none
check
Equivalence     ``metal-equivalence``     the block's equivalence rule, fixed         ``build/feco/logic/
                                          netlist against the patched RTL             equivalence``
Sign-off        ``metal-levels``          both ECO configurations, side by side       ``build/signoff/``
Scripts         ``metal-scripts``         the project's netlist scripts, each         ``build/netsim/``
                                          grade's targets against its ECO
                                          configuration
Views           ``metal-views``           the flow's view rules                       ``views/``
==============  ========================  ==========================================  ====================

The failing cases are ``metal-digest-bad`` (one cell moved by a site),
``metal-clock-bad`` (a core-clock spare flop taken from an ``apb_pclk``
group), ``metal-frozen-table-bad`` (a table short of one cell),
``metal-check-floorplan-bad`` (an unlisted spare off its tie net and a used
cell that is no spare) and ``metal-equivalence-bad``.

Plan and pin moves
------------------

The plan compares the finished 2.1 netlist with the netlist synthesized
from the patched RTL. A revision bit changes where the patched netlist
drives its load from the other cell of the bit's tie pair. Each load of the
old cell's net then moves to the other cell's net, 0.16 um away. The
revision nets are kept through synthesis and layout, so the stage lifts
their dont_touch mark for the move alone. A move names the net that it
leaves, and the stage stops if the pin is on another net.

A spare flop that a fix uses must be on the clock of the logic that it
joins. The stage traces the clock pin of each spare flop in the plan back
through the tree to its port, and stops when that is not the logic's
clock. Release 2.2 uses no spare cell, so the check has nothing to trace in
it. A spare flop keeps its name, scan enable and place on its chain, and
only its data pin would move off the tie net.

Routing and base layers
-----------------------

Every net whose pins change loses its wires and is routed again on the
signal layers, and the router's violations name the nets that are routed
once more (``flow/eco_procs.tcl``). Fill stays in place. The stage records
every instance's master, place and orientation before the moves and
compares them after routing, and stops on any difference. The final DEF is
compared with the committed digest of the 2.1 base layers as well.

Sign-off configuration
----------------------

``dholak_kvc_1200_eco`` and ``dholak_kvc_eco`` include the locked limits of
their grade, the block's common file and the generated frozen table. They
keep the items below of the rebuilt 2.1 layout.

==============  ===========================================================
Key             Value
==============  ===========================================================
frozen.start    ``build/finish/dholak_kvc.def``, whose base layers equal
                the digest of release 2.1
frozen.keep     ports, clock_tree, base_layers, pins, pin_order, outline
frozen.except   the spares that the fix uses, by name, written by the ECO
                stage; none in release 2.2
frozen.reason   the fix's cause
==============  ===========================================================

The kept items compare cells, places, pins and the clock tree but not
connections, and sign-off fails an exception that matches no change. So the
reconnected cells are listed in the generated table as comments with the
bit that each serves, and only used spares would be exceptions. The goals
are zero on ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved``, and ``nets_rerouted`` is bounded from the plan: its 12
nets whose pins change, times 1.24 for the neighbours that the router
moved in release 1.1, rounded up to 15.

Release 2.2
-----------

The table gives the figures of the release 2.2 fix.

=======================  ========
Figure                   2.2
=======================  ========
Pins moved               6
Cells reconnected        6
Spare cells used         0
Nets routed again        12
Cells added, removed,    0
resized or moved
Router violations        0
Antenna violations       0
=======================  ========

The structure check of sign-off finds nothing in an unused spare, so the
configurations carry no allowance for the spares.
