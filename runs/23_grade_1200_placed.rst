..
   ========================================================================
   23_grade_1200_placed.rst: release 1.1 RTL placed at 0.833 ns
   ========================================================================

############################################################
Run 23: the release 1.1 RTL placed and timed at 0.833 ns
############################################################

The 1.2 GHz grade starts from the RTL of release 1.1 on its floorplan, with
nothing changed but the constraints. Synthesis and placement run at the
0.833 ns core period of ``constraints/flow.sdc`` (commit 5246383). Placed
timing is read at the slow corner with scan flops, clock gates, the 5% OCV
derates and 30 ps of setup uncertainty, with ideal clocks and wires
estimated from placement. Placement runs no setup repair, so these are the
figures of the synthesized logic as placed.

Result
======

The table gives the placed slack of each sign-off mode of the 1.2 GHz grade
(``build/place/timing_modes.txt``).

========  ===========  ==========  ==========
Mode      Setup (ps)   TNS (ps)    Hold (ps)
========  ===========  ==========  ==========
func      -16.2        -29.2       +6.6
capture   -16.2        -29.2       +6.6
bist      -16.2        -29.2       +6.6
shift     +614.0       0           +6.6
========  ===========  ==========  ==========

Five endpoints fail, by 16.2 ps at most, which is 1.9% of the period. The
flow's own constraints, with ``scan_en`` free and timed at the core clock,
read -52.4 ps on the scan enable tree into the prefetch queue. That path is
timed at 10 ns in shift mode at sign-off, and ``scan_en`` is held low in the
other modes, so it is a cost of the flow's union of modes only.

By structure
============

``make structures`` sorts every endpoint within 125 ps of failing by the
structure that its path crosses, first rule first (``flow/structure_slack.tcl``).
The table gives the worst placed slack of each class in func and bist mode.

=====================================================  ========  =======
Structure                                              Worst     Failing
=====================================================  ========  =======
port paths (inputs to and outputs from registers)      +19.5     0
BIST multiplexers at the SRAM inputs (bist mode)       > +125    0
sequence-table control lane to the macro's address     +60.0     0
scoreboard compare on admission (``adm_rsp_busy``)     +71.0     0
admission read with the completion bypass              +46.9     0
scoreboard on completion (hit, free, used)             -16.2     3
prefetch-queue key broadcast                           +88.1     0
crossbar to and from the banks                         -4.1      1
walker lane, last word of a range                      -3.3      1
=====================================================  ========  =======

The worst path is the scoreboard's free flag. The registered one-hot hit
of a completion is ORed over 64 slots, and the count of used slots is then
updated through a ripple of full adders before the compare with the slot
count. The report lines:

.. code-block:: text

     66.12   66.12 ^ u_scoreboard.hit[18]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     70.63  136.75 v _070208_/Y (NAND4xp25_ASAP7_75t_L)
     49.34  186.09 ^ _080115_/Y (NOR4xp25_ASAP7_75t_SL)
     ...
     81.03  729.03 ^ _095600_/SN (FAx1_ASAP7_75t_R)
     24.22  782.59 ^ _100809_/Y (AOI21xp33_ASAP7_75t_SL)
    -36.56  766.44   library setup time
            -16.21   slack (VIOLATED)

The bank's answer into the crossbar's response register (-4.1 ps) and the
walker's last-word sum (-3.3 ps) are single long wires and adders, each
one gate level over. No structure that the plan names as the clock's limit
fails by more than 2% of the period at placement: the key broadcast keeps
88 ps, the admission compare 71 ps and the lane into the sequence macros
60 ps.

Decision
========

Placed timing is within 2% of 0.833 ns, inside the 5% at which the RTL may
be frozen, so the 1.1 RTL is frozen for release 2.0 unchanged and no
register stage is added. The misses are left to the clock tree stage's
setup repair (run record 24). The synthesized netlist has 58,887 cells,
8.2% of them SLVT, and placement fills 65.7% of the core (54.5% starting
utilization of the frozen outline).

Pins
====

This run placed the signal pins with the pin placer inside each
interface's span, as release 1.0 had done. It put the west, east and TAP
groups up to 55 um along their edges from their release 1.1 positions. The
pins were then fixed at the 1.1 positions (run record 24), and with them
the same RTL placed at +8.7 ps in func, with no failing endpoint.

Not done
========

The choice-sequence registers that the 1.1 ECO took out again were not put
back, since the lane into the sequence macros is not among the failing
paths.
