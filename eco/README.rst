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

The base layers of release 2.4 carry spare cell groups and revision tie
pairs, so that a later change can be made in metal and vias alone
(Dholak-KVC specification, spare cells). Such a change adds, removes,
resizes and moves no cell. It moves pins of cells that stand in the layout
from one net to another, and routes again only the nets whose pins change.
The metal-only stage has its own make include (``metal.mk``) and build
folder (``build/meco``), and it shares the patched copy and its synthesis
with the functional ECO.

Base layers
-----------

A metal change is drawn on the base layers of release 2.4 as released. The
RTL, testbench, constraints and layout scripts of 2.4 stay as they are, so
that make rebuilds the 2.4 layout into ``build/finish``, and the change is a
set of patches that make applies to a copy. The base layers are every
instance's master, place and orientation, fill included, and the die area.
``base_digest.py`` writes a digest of them from the finished layout of the
release build (``make metal-digest-update``), with a hash of all instances,
the count of each master and a hash of each of 64 tiles of the die. The
digest is committed at release as ``eco/base_2_4.digest``. ``make signoff``
compares the rebuild with it (``make metal-digest``), and the metal stage
compares the rebuild before the change and its own result after fill. Each
comparison stops on any difference.

Until the digest is committed, ``make metal-digest`` fails for the missing
file, and so does ``make signoff``. Note that ``make metal-digest-bad``,
which must see the comparison fail on a layout with one cell moved by a
site, also passes when the digest is missing, so it shows that the
comparison can fail only once the digest is in place.

Spare groups
------------

The layout holds 39 groups of spare cells on a 24 um grid (Dholak-KVC
specification, spare groups). Each group holds 4 scan flops, 35 logic gates
(``NAND2xp5``, ``NOR2xp33``, ``INVx1``, ``AOI22xp5``, ``OAI22xp5``,
``XOR2xp5``), 4 buffers, 4 hold buffers, and a tie-low and a tie-high.
Every spare name starts with ``spare_gNN_``. Gate inputs and flop data pins
are held by the group's tie-low net (``spare_gNN_low``), and the tie-high
drives a net of its own (``spare_gNN_high``) that has no load. With both
nets in every group, each gate type can stand in for a simpler function,
its other inputs moved onto the tie nets: every gate for an inverter,
``XOR2xp5`` for a buffer, ``OAI22xp5`` for a NAND2 and ``AOI22xp5`` for a
NOR2 (Dholak-KVC specification, stand-in rules). A fix must keep these rules
as well:

- A spare flop is taken only from a group on the clock of the logic that it
  joins. ``g40`` and ``g47``, under the APB pins, are on ``apb_pclk``, and
  every other group on ``core_clk``. A used flop keeps its place on its
  chain, and only its data pin leaves the tie net.
- A new path that misses hold takes a spare hold buffer, since no cell can
  be added or resized.
- A spare is within reach when the centre of its group lies within 46.3 um
  (Manhattan) of the point where it joins the logic. Each spare gate level
  costs 60 to 105 ps at the slow corner, so a fix through an end with less
  setup slack than its levels cost closes only at the 1.0 GHz base grade.
  The specification gives the spares within reach of each bank's registers
  and the slack of those registers (Dholak-KVC specification, spares at
  each bank).
- Antenna faults on the changed nets are fixed by the router's layer
  changes, because no diode can be added.

Revision bits
-------------

Each bit of the IDCODE version (``u_tap.g_version[0]`` to ``[3]``) and of
the APB ``ID`` revision (``u_apb.g_revision[0]`` to ``[7]``) is driven by
one cell of a tie pair (``u_bit.u_tie_high`` and ``u_bit.u_tie_low``). The
other cell abuts it on the east with its output 0.16 um away (Dholak-KVC
specification, revision tie pairs). Release 2.4 is revision 6: the version bits 1 and 2 and the
revision bits 1 and 2 come from the tie-high cell of their pair, and every
other bit from the tie-low cell. A metal revision moves the load of each bit
that changes to the other cell of its pair. Revision 7, for example, moves
the version bit 0 and the revision bit 0, for IDCODE h7D4C7001 and ``ID``
h4B564307.

Use
---

One command rebuilds the 2.4 layout when needed, draws the change on it and
signs off both grades with the project's scripts. The file names below are
those that a change would add, and none of them exists until then::

   make metal-signoff METAL_PATCHES="eco/revision_6.patch eco/tb_revision_6.patch" \
     METAL_CONFIG_1200=signoff/dholak_kvc_1200_metal.toml \
     METAL_CONFIG_1000=signoff/dholak_kvc_metal.toml \
     METAL_IDCODE=6D4C7001 METAL_FROZEN=signoff/dholak_kvc_metal.frozen.toml

The change is given in the make variables below. A target that needs the
patched copy stops with a message naming ``ECO_PATCHES`` when no patch is
given, and ``metal-levels`` stops without the two configurations.

=================  ====================================================  ==========================
Variable           Holds                                                 Needed by
=================  ====================================================  ==========================
METAL_PATCHES      patches of ``rtl/`` and ``tb/`` for patch -p1, the    every target from
                   revision included                                     ``metal-src`` on
METAL_CONFIG_1200  the change's sign-off configuration at 1.2 GHz        ``metal-levels``,
                                                                         ``metal-scripts``,
                                                                         ``metal-bench``
METAL_CONFIG_1000  the same at the 1.0 GHz base grade                    ``metal-levels``,
                                                                         ``metal-scripts``
METAL_IDCODE       the IDCODE that the changed TAP reads out, in hex     ``metal-scripts``
                   without prefix
METAL_FROZEN       the committed table of frozen-check exceptions, by    ``metal-frozen-table``,
                   default ``signoff/dholak_kvc_metal.frozen.toml``      ``metal-frozen-update``
METAL_DIGEST       the digest of the base layers, by default             ``metal-digest``, the
                   ``eco/base_2_4.digest``                               stage itself
RELEASE_NAME       the release named in a new digest's header, by        ``metal-digest-update``
                   default 2.4
=================  ====================================================  ==========================

``make metal-signoff`` builds the layout and runs the frozen table, the
floorplan check, both sign-off configurations side by side and the
project's scripts on the changed netlist. ``make metal-bench`` runs the
bench on the patched copy under the 1.2 GHz configuration, and ``make
metal-equivalence`` the block's equivalence job on the changed netlist.
``make signoff`` runs only the digest comparison of the stage.

Steps
-----

The table gives each step with its target and its output below
``build/meco``.

==============  ==========================  ==========================================  ====================
Step            Target                      Done by                                     Output
==============  ==========================  ==========================================  ====================
Patch and       ``metal-src``,              the functional ECO's rules                  ``build/feco/src``,
synthesis       ``metal-synth``                                                         ``build/feco/logic``
Plan            ``metal-plan``              ``metal_plan.py``: tie pairs whose used     ``plan/``
                                            cell changes, and the pins to move
Base layers     ``metal-digest``            ``base_digest.py`` against                  none
                                            ``base_2_4.digest``
Pin moves and                               ``metal.tcl``: moves, spare-flop clock      ``route/``
routing                                     check, changed nets routed again, base
                                            layers compared cell by cell
Fill and final                              the flow's finish stage, then the digest    ``finish/``
files                                       compared again
GDS, picture,   ``metal-layout``            the flow's scripts                          ``gds/``, ``finish/``
timing
Frozen table    ``metal-frozen-table``      ``metal_frozen.py``                         ``frozen.toml``
Floorplan       ``metal-check-floorplan``   ``check_floorplan.py --used``               none
check
Equivalence     ``metal-equivalence``       the block's equivalence rule, changed       ``build/feco/logic/
                                            netlist against the patched RTL             equivalence``
Sign-off        ``metal-levels``            both configurations, side by side           ``build/signoff/``
Scripts         ``metal-scripts``           the project's netlist scripts, each         ``build/netsim/``
                                            grade's targets against its
                                            configuration
Views           ``metal-views``             the flow's view rules                       ``views/``
==============  ==========================  ==========================================  ====================

The failing cases are ``metal-digest-bad`` (one cell moved by a site),
``metal-clock-bad`` (a core-clock spare flop taken from an ``apb_pclk``
group), ``metal-frozen-table-bad`` (a table short of one cell),
``metal-check-floorplan-bad`` (an unlisted spare off its tie net and a used
cell that is no spare) and ``metal-equivalence-bad``.

Plan and pin moves
------------------

A revision bit changes where the patched netlist drives its load from the
other cell of the bit's tie pair. Each load of the old cell's net then moves
to the other cell's net. The revision nets are kept through synthesis and
layout, so the stage lifts their dont_touch mark for the move alone. A move
names the net that it leaves, and the stage stops if the pin is on another
net.

A spare flop that a fix uses must be on the clock of the logic that it
joins. The stage traces the clock pin of each spare flop in the plan back
through the tree to its port, and stops when that is not the logic's clock.

Routing and base-layer checks
-----------------------------

Every net whose pins change loses its wires and is routed again on the
signal layers, and the router's violations name the nets that are routed
once more (``flow/eco_procs.tcl``). Fill stays in place. The stage records
every instance's master, place and orientation before the moves and
compares them after routing, and stops on any difference. The final DEF is
compared with the committed digest as well.

Sign-off configuration
----------------------

A change signs off with two configurations of its own, one for each grade.
Each includes the locked limits of its grade, the block's common file and
the generated frozen table, and keeps the items below of the rebuilt 2.4
layout.

==============  ===========================================================
Key             Value
==============  ===========================================================
design          ``build/feco/src/design_1200.json`` at 1.2 GHz,
                ``build/feco/src/design.json`` at 1.0 GHz
files.synth     ``build/feco/logic/synth/dholak_kvc.v``
files.def       ``build/meco/finish/dholak_kvc.def``
files.gds       ``build/meco/gds/dholak_kvc.gds``
frozen.start    ``build/finish/dholak_kvc.def``, whose base layers equal
                the digest of release 2.4
frozen.keep     ports, clock_tree, base_layers, pins, pin_order, outline
frozen.except   the spares that the change uses, by name, written by the
                stage
frozen.reason   the change's cause
==============  ===========================================================

The kept items compare cells, places, pins and the clock tree but not
connections, and sign-off fails an exception that matches no change. So the
reconnected cells are listed in the generated table as comments with the
bit or function that each serves, and only used spares are exceptions. The
goals are zero on ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved``. ``nets_rerouted`` is bounded from the plan: its nets whose
pins change, times 1.24 for the neighbours whose wires the router moves,
rounded up. The block's common sign-off file carries no allowance for the
spares.

Limits of the stage
-------------------

The stage plans only revision bits. ``metal_plan.py`` compares the finished
netlist with the netlist of the patched RTL, finds the tie pairs whose used
cell changes and writes their pin moves, with an empty list of spare cells.
``metal.tcl`` applies every pin move that a plan lists and checks the clock
of every spare flop that it names, but nothing yet maps new logic onto spare
cells. A change that needs spare gates or flops must first add that mapping
to the plan. The equivalence of a used spare flop with its RTL register,
which sign-off is to match by function, has not been shown yet either.

Release 2.2
-----------

Release 2.2 was the first fix in metal alone, drawn on the rebuilt base
layers of release 2.1. It moved six revision pins between the cells of their
tie pairs, used no spare cell and changed no cell, and 12 nets were routed
again against a bound of 15 (run record 33). Its metal belongs to the 2.1
base layers, so its patches, its two sign-off configurations and the digest
of the 2.1 base layers left main with release 2.3. Release 2.2 is rebuilt
from its own commit, ``9ca2428`` (tag ``v2.2``), with ``make signoff``,
``make metal-views`` and ``make metal-scripts`` (run record 35).

Release 2.3
-----------

The digest of the 2.3 base layers, ``eco/base_2_3.digest``, stays in the
tree outside the build and CI. Release 2.3 and its test data (2.3.1) are
rebuilt from their own commits, ``49cf112`` (tag ``v2.3``) and ``2c6a81c``
(tag ``v2.3.1``), with ``make signoff`` and ``make views``, where the digest
is the default.

