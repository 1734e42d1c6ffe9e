..
   ========================================================================
   19_eco_1_1.rst: functional ECO of release 1.1 on the 1.0 layout
   ========================================================================

########################################################
Run 19: functional ECO of release 1.1 on the 1.0 layout
########################################################

Release 1.1 changes the sequence table's control lane (specification,
section Sequence table, Control lane choice) and the IDCODE version. The
change is made as an all-layer ECO on the rebuilt 1.0 routed database
(``build/finish``), by ``make eco-layout`` (``eco/feco.mk``). The figures
below are those of commit 744bad2 in the main build, which a clean checkout
of the same commit repeats (section Sign-off).

Steps
=====

The table gives the stages of the ECO and what each one changes.

==================  ===========================================================
Stage               Work
==================  ===========================================================
synthesis           the patched RTL (``eco/rtl.patch``) with the block's own
                    script, libraries and constraints
logic patch         ``eco/patch.py``: endpoints whose function changed, found
                    by 16,384 random patterns on both netlists; the new
                    netlist's cones behind them, reusing every 1.0 net with
                    the same values and 122 cut points; dead 1.0 gates
apply               ``eco/apply.tcl``: the patch into the database, new cells
                    placed with every start cell locked, new flops on the
                    clock leaf and scan enable of the nearest sequence-table
                    flop, stitched into the nearest chains, nets whose pins
                    changed routed again
repair              ``eco/repair.tcl``, only because the sessions of each mode
                    and corner showed a miss: the patch's cells, then the
                    start logic cells of the late paths, are sized, swapped
                    to SLVT and buffered, for up to six rounds
finish              fill, the block's final checks, DEF, netlist, GDS
==================  ===========================================================

Plan and result
===============

The plan is the logic patch's report, made before any layout step. The
sign-off goals of the ECO configuration were derived from it.

=========================  ========  ==========
Figure                     Plan      Layout
=========================  ========  ==========
endpoints changed          319
registers added            11        11
cells added                940       1,121
cells removed              593       593
start cells moved          0         56
nets routed again          2,251     2,289 (repair) and 1,685 (apply)
router violations                    0
antenna violations                   0
=========================  ========  ==========

The layout adds 13 scan buffers beside the flops that drive the new flops'
longest stitches, and repair adds 168 cells. Repair freed 328 start logic
cells on the late paths, and moved 56 of them. The frozen check lists the
removed and moved cells as exceptions (``signoff/dholak_kvc_eco.frozen.toml``,
written by ``eco/frozen_table.py``).

The 11 new flops joined chains 0 to 10 (994 to 996 flops a chain). The
longest stitch is 74.8 um, from ``g_bank[7].u_resbank.answers[145]`` to
``u_seqtab.wst_before_tbl`` in chain 9 (floorplan and scan check, 25 of 25
items pass).

Timing
======

The first patch missed setup at SS by 1,266 ps. The table gives the steps
that closed it, each run in full.

=============================================================  ============
Change                                                         Setup, SS
=============================================================  ============
patch of whole cones, new cells at their pins' centroid        -1,266 ps
cut points, new cells pulled together before legalizing        -396 ps
three rounds of repair, patch cells only, no SLVT              -257 ps
repair with SLVT, start cells of late paths swapped to SLVT    -140 ps
fractional sizes allowed for the patch cells                   -56 ps
scan buffers on long stitches                                  -67 ps
start logic cells of late paths freed, three rounds            -13.8 ps
the same with up to six rounds (four were needed)              +4.2 ps
=============================================================  ============

The worst path stayed the same throughout: ``u_seqtab.xk_valid`` through the
new choice select, the tag compare and the fill decision to the sequence
macro's ``addr_in``. Registering each choice's sequence beside it cut two
gate levels from that path, but its 18 flops could not join the scan chains
within 80 um and a spread of two flops, so that change was taken out again.

The table gives the worst slack in ps in the layout's own sessions, one mode
and corner each, before and after the ECO.

========  ======  =========  =========  ========  ========
Mode      Corner  Setup 1.0  Setup 1.1  Hold 1.0  Hold 1.1
========  ======  =========  =========  ========  ========
func      slow    54.8       4.2        37.3      21.4
func      fast    257.2      257.2      12.6      5.2
shift     slow    575.2      575.2      33.4      21.4
shift     fast    748.3      748.3      11.9      5.2
capture   slow    51.4       4.2        33.4      21.4
capture   fast    257.2      257.2      11.9      5.2
bist      slow    73.6       4.2        37.3      21.4
bist      fast    257.2      257.2      12.6      5.2
========  ======  =========  =========  ========  ========

Metal-only version
==================

The 1.0 layout holds no spare cells, so this ECO changes every layer. A
metal-only version of the same patch would have needed spare cells of these
functions, by count: OAI22 248, INV 112, OAI21 55, NAND2 48, NOR2 45, AOI21
43, OAI322 43, OAI221 29, AOI22 26, OR2 21, NAND4 19, OAI332 18, A2O1A1I 17,
AO21 15, OAI211 14, AOI221 13, NOR3 13, OR3 12, O2A1O1I 11, OAI33 10, AND2 9,
AOI32 9, NAND3 8, OAI32 8, OA21 7, OA22 7, AND3 6, NOR4 6, AND4 5, OR4 5,
XNOR2 5, AO32 4, AOI211 4, AOI31 4, BUF 4, OA211 4, AOI322 3, NAND5 3, OAI331
3, XOR2 3, AOI33 2, OAI321 2, AND5, AOI321, HB1, NOR5, OAI31 and OR5 1 each:
929 gates. It would also have needed 11 spare scan flops (SDFH) on the core
clock, and the repair's 168 cells and the sizing of the late paths, which a
metal-only change cannot make.
