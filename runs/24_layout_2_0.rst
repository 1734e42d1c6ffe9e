..
   ========================================================================
   24_layout_2_0.rst: the 2.0 layout, built at 0.833 ns and signed off
   ========================================================================

##############################################################
Run 24: the 2.0 layout, built at 0.833 ns and signed off
##############################################################

The 1.1 RTL of run 23 was taken from synthesis through the clock tree,
global and detailed routing, the ECO stage, fill and GDS with the flow's
settings of release 1.0 and ``constraints/flow.sdc`` at 0.833 ns (``make
layout``). The layout of this record is that of commit 6c8b10d, which fixes
every signal pin at its release 1.1 position; later commits change no input
of it. The whole layout takes about three minutes of stage time on 8
threads. The sign-off figures are those of ``signoff run ... --record`` at
both grades on the main build, at commits 6c8b10d (1.2 GHz) and ebb8ce1
(base grade), which differ in documents only.

Pins
====

The first layout (commit d6059b1) kept the pin placer's positions of run
23, and signed off at 1.2 GHz with +12.5 ps of setup and +12.6 ps of hold.
Its west, east and TAP pin groups stood up to 55 um along their edges from
the positions of release 1.1, so the block would not have dropped into the
1.1 slot. The floorplan now places each signal pin from a table generated
from the finished 1.1 layout (``flow/pin_positions.txt``, by
``flow/pin_table.py``), and the finished 2.0 DEF has the same 443 pin
positions, layers and sizes as release 1.1. The layout below is the one
with those pins.

Closure
=======

The table gives the flow's own timing at each stage (``flow`` is the union
of the functional and test modes at 0.833 ns, slow corner; hold at the fast
corner).

================================  ==========  ============  ==========
Stage                             Setup (ps)  TNS (ps)      Hold (ps)
================================  ==========  ============  ==========
placed, ideal clocks              -45.1       -3,052        +6.4
placed, func mode alone           +8.7        0             +6.4
after the clock tree              -110.2      -19,592       -53.0
after setup and hold repair       -6.0        -152          +1.4
global routes, repaired           -2.7        -37           +15.0
routed and extracted              +4.5        0             +12.6
ECO stage                         no round: no miss in any scene
================================  ==========  ============  ==========

The flow's union of modes times ``scan_en`` at the core period, which
accounts for the worst placed paths and costs repair effort only; sign-off
times it in ``shift`` at 10 ns. The clock tree stage's repair resized 16,529
cells (5,909 of them by threshold alone), inserted 1,829 buffers and 3,940
hold buffers. The router left no violation and no antenna fault. The layout
holds 72,099 cells, 3.7% of them SLVT (2,694), 17.2% LVT and 79.0% RVT.

Hold repair aims at 15 ps in the layout's own timing at the fast corner
(``hold_margin``), and at 5 ps in the ECO stage. Sign-off extracts and times
each corner in a session of its own, and in release 1.0 it read hold within
4 ps of the layout's figure. The margin leaves the 10 ps of hold
uncertainty untouched and keeps sign-off above 10 ps, where release 1.1 had
kept 2.2 ps because its ECO repaired hold only where it missed.

By structure
============

``make structures`` and ``make structures-final`` give the worst slack of
each class at the slow corner in func and bist mode of the 1.2 GHz grade,
placed with ideal clocks and on the extracted layout.

=====================================================  ========  ========
Structure                                              Placed    Routed
=====================================================  ========  ========
port paths                                             +37.2     +9.2
BIST multiplexers at the SRAM inputs (bist mode)       > +125    > +125
sequence-table control lane to the macro's address     +32.1     +13.9
other SRAM inputs (bank write data)                    +40.6     +51.2
scoreboard compare on admission                        +24.4     +118.5
admission read with the completion bypass              +38.7     +42.4
scoreboard on completion                               +9.6      +31.3
prefetch-queue key broadcast                           +64.2     +50.5
crossbar to and from the banks                         +42.4     +55.4
=====================================================  ========  ========

SLVT in the repair
==================

SLVT cells are kept out of placement and repair (``dont_use_cells``), as in
release 1.0, and synthesis alone places them. One layout was built with
SLVT allowed in every repair step, to see what it would win on the port
paths and the lane. It lost 12 ps instead: func at the slow corner read
-2.9 ps (TNS -9.1 ps) and hold at the fast corner +9.2 ps, with 7.9% of the
cells SLVT. The repair spent the faster cells on paths that had slack and
left the port paths, which are set by hold buffers, where they were. The
change was not taken.

Sign-off
========

Sign-off gave SIGNOFF PASS at both grades with their records written
(28 checks each). The table gives the worst slack in ps of each mode and corner at the 1.2 GHz
grade.

========  ===========  ===========  ===========  ==========  ==========  ==========
Mode      Setup SS     Setup TT     Setup FF     Hold SS     Hold TT     Hold FF
========  ===========  ===========  ===========  ==========  ==========  ==========
func      +7.6         +86.2        +125.9       +30.2       +18.6       +11.8
capture   +7.6         +86.2        +125.9       +30.2       +18.6       +11.8
bist      +7.6         +86.2        +125.9       +30.2       +18.6       +11.8
shift     +641.6       +731.1       +778.6       +30.2       +18.6       +11.8
========  ===========  ===========  ===========  ==========  ==========  ==========

The table gives the same for the 1.0 GHz base grade, which times the same
layout at 1.0 ns. Setup gains the 167 ps of the longer period, and shift
and hold, which do not depend on it, are unchanged.

========  ===========  ===========  ===========  ==========  ==========  ==========
Mode      Setup SS     Setup TT     Setup FF     Hold SS     Hold TT     Hold FF
========  ===========  ===========  ===========  ==========  ==========  ==========
func      +174.6       +253.2       +292.9       +30.2       +18.6       +11.8
capture   +174.6       +253.2       +292.9       +30.2       +18.6       +11.8
bist      +174.6       +253.2       +292.9       +30.2       +18.6       +11.8
shift     +641.6       +731.1       +778.6       +30.2       +18.6       +11.8
========  ===========  ===========  ===========  ==========  ==========  ==========

The worst setup path at SS is the completion port ``cpl_data[6]`` into
``u_completion.port_spare[6]``. It enters at 550 ps after the mean clock
arrival, and three hold buffers, added for the port's hold check at the
fast corner, take 111 ps of the 283 ps left:

.. code-block:: text

                              0.5500    0.8011 ^ input external delay
     1    0.8733    0.0127    0.0034    0.8045 ^ cpl_data[6] (in)
     1    1.0217    0.0137    0.0270    0.8315 ^ input14666/Y (BUFx2_ASAP7_75t_R)
     1    1.2058    0.0153    0.0349    0.8664 ^ hold17973/Y (BUFx4_ASAP7_75t_R)
     1    0.9274    0.0082    0.0078    0.8742 v _061571_/Y (INVx2_ASAP7_75t_L)
     1    1.1403    0.0162    0.0394    0.9136 v hold21636/Y (BUFx4_ASAP7_75t_R)
     2    1.8706    0.0470    0.0227    0.9363 ^ _069047_/Y (OAI22x1_ASAP7_75t_L)
     1    0.5600    0.0118    0.0372    0.9734 ^ hold19011/Y (BUFx2_ASAP7_75t_R)
                                        0.0076   slack (MET)

The worst hold path at FF is a scan stitch from the prefetch queue into a
walker lane, ``u_pfq.stage_entry[14]`` into
``u_walker.g_lane[4].u_lane.length[7]`` (+11.8 ps). In the layout's own
session the worst path between registers is the sequence-table lane into a
sequence macro's address (+13.9 ps, table above).

The figures beside them, at 1.2 GHz and then at 1.0 GHz: power on the
``reorder`` run 69.30 mW and 58.21 mW, IR drop 1.74% (12.2 mV) and 1.46%
(10.2 mV) against 2.4%, every SRAM at least 3.36 mW and 2.82 mW. At both:
clock latency 231 ps and skew 18 ps at SS, port registers within 10.7 ps of
the mean arrival, 58,887 synthesized and 72,099 placed cells, throughput 1.0
descriptor, 1.0 admission and 2.0 residency updates a cycle (1.9998 on the
``reorder`` run), coverage 99.6% of lines and 99.2% of branches, mutants 30
of 30 and 18 of 20 control, 0 DRC markers and LVS 7 of 7. The project's
scripts passed at both grades (20 of 20 items each), with the longest scan
stitch 47.3 um.

Before and after
================

The table sets the 2.0 layout against the release 1.1 ECO layout (run 19).

=============================  ================  ================  ================
Figure                         1.1 at 1.0 GHz    2.0 at 1.2 GHz    2.0 at 1.0 GHz
=============================  ================  ================  ================
Period                         1.000 ns          0.833 ns          1.000 ns
Setup slack, SS                +26.3 ps          +7.6 ps           +174.6 ps
Hold slack, FF                 +2.2 ps           +11.8 ps          +11.8 ps
Power (``reorder`` run)        58.21 mW          69.30 mW      58.21 mW
IR drop                        1.50%             1.74%         1.46%
Placed cells                   69,268            72,099            72,099
SLVT share                     2.0% (1.0)        3.7%              3.7%
=============================  ================  ================  ================

Not done
========

The margin at 1.2 GHz rests on the completion port's hold buffers. No
further attempt was made on it once both grades signed off.
