..
   ========================================================================
   README.rst: functional ECO stage on the finished layout
   ========================================================================

######################
Functional ECO stage
######################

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
pairs (Dholak-KVC specification, spare cells), so
that a later fix can be made in metal alone. Such a fix adds, removes,
resizes and moves no cell. It rewires the inputs and outputs of spare cells
and reconnects pins of the cells that it changes, and every net that it
touches is routed again. No metal-only fix is made in release 2.1, and the
steps below are those that the first one must follow.

The fix's configuration keeps the base layers of the start layout, so that
every cell stands where it stood, fill included.

==============  ===========================================================
Key             Value
==============  ===========================================================
frozen.start    ``build/finish/dholak_kvc.def`` of the base layers
frozen.keep     ports, pins, pin_order, outline, base_layers
frozen.except   the spares that the fix uses and the cells whose pins it
                reconnects, by name, written by the ECO script
frozen.reason   the fix's cause, with the plan that names those cells
==============  ===========================================================

The exceptions are never given as a pattern such as ``spare_*``, because a
spare that was moved or resized by mistake would then pass unseen. The ECO
script lists each name from the fix's plan, and ``eco-frozen-table`` fails
when the committed table differs from it.

The goals of a metal-only fix are zero on ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved``. ``nets_rerouted``
is bounded from the plan as for a functional ECO. Repair can then only
reconnect spares. A hold miss is mended with the group's ``HB1xp67`` hold
buffers, and a setup miss has no repair, so a fix through a path with less
slack than the specification allows for a metal fix closes only at the
1.0 GHz base grade.

The structure check of sign-off finds nothing in an unused spare. Open
cell outputs, inputs held by a tie cell and flops with constant data are
none of its findings, so the block's configurations carry no allowance for
the spares, and one by the ``spare_`` prefix fails as matching no finding.
A spare that a fix leaves half connected shows as an undriven net like any
other cell. Should the check come to flag unused spares, the fix's
configuration names the unused spares alone, from a list that the ECO
script writes, so that a used spare never passes under an allowance.

A spare flop that the fix uses keeps its name, clock, scan enable and place
on its chain, and only its data pin moves from the tie net to the fix's
logic. Its RTL register has another name (``u_apb.wait_q[0]`` built from
``spare_g40_ff_0``, for example). The sign-off equivalence check matches
renamed registers by their function, so the pair needs no setting there,
and the fix's plan lists each pair for the record. A spare flop has no
reset pin, so a register with a reset takes its reset through a spare gate
in front of the data pin.

The revision code follows every metal-only fix. The fix moves the net of
each IDCODE version bit and APB revision bit that changes from one cell of
its tie pair to the other, 0.16 um away, and the netlist simulations are
given the new IDCODE in ``ECO_IDCODE``.
