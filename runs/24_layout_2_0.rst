..
   ========================================================================
   24_layout_2_0.rst: the 2.0 layout, built at 0.833 ns and signed off
   ========================================================================

##############################################################
Run 24: the 2.0 layout, built at 0.833 ns and signed off
##############################################################

The placed design of run 23 was taken through the clock tree, global and
detailed routing, the ECO stage, fill and GDS with the flow's settings of
release 1.0 and ``constraints/flow.sdc`` at 0.833 ns (``make layout``,
commit 6d01cd2 for the layout; later commits change no input of it). The
whole layout took under three minutes of stage time on 8 threads. The
sign-off figures are those of ``signoff run signoff/dholak_kvc_1200.toml
--record`` at commit d6059b1 on the main build.

Closure
=======

The table gives the flow's own timing at each stage (``flow`` is the union
of the functional and test modes at 0.833 ns, slow corner; hold at the fast
corner).

================================  ==========  ============  ==========
Stage                             Setup (ps)  TNS (ps)      Hold (ps)
================================  ==========  ============  ==========
placed, ideal clocks              -52.4       -4,031        +6.6
after the clock tree              -142.4      -28,975       -34.7
after setup and hold repair       +5.6        0             +15.0
global routes, repaired           +4.6        0             +15.0
routed and extracted              +6.5        0             +12.8
ECO stage                         no round: no miss in any scene
================================  ==========  ============  ==========

The clock tree stage's repair resized 17,618 cells (6,036 of them by
threshold alone), inserted 2,450 buffers and 4,164 hold buffers. The router
left no violation and no antenna fault. The layout holds 71,346 cells, 3.3%
of them SLVT (2,373), 15.9% LVT and 80.8% RVT. SLVT stays excluded from the
repair, so the share is that of synthesis.

Hold repair aims at 15 ps in the layout's own timing at the fast corner
(``hold_margin``), and at 5 ps in the ECO stage. Sign-off extracts and times
each corner in a session of its own, and in release 1.0 it read hold within
4 ps of the layout's figure. The margin leaves the 10 ps of hold
uncertainty untouched and keeps sign-off above 10 ps, where release 1.1 had
kept 2.2 ps because its ECO repaired hold only where it missed.

By structure
============

``make structures-final`` on the extracted layout at the slow corner, func
and bist modes of the 1.2 GHz grade, gives the worst slack of each class.

=====================================================  ========  ========
Structure                                              Placed    Routed
=====================================================  ========  ========
port paths                                             +19.5     +17.0
BIST multiplexers at the SRAM inputs (bist mode)       > +125    > +125
sequence-table control lane to the macro's address     +60.0     +26.2
scoreboard compare on admission                        +71.0     +113.8
admission read with the completion bypass              +46.9     +99.4
scoreboard on completion                               -16.2     +94.9
prefetch-queue key broadcast                           +88.1     +89.6
crossbar to and from the banks                         -4.1      +80.2
=====================================================  ========  ========

Sign-off
========

Sign-off at the 1.2 GHz grade gave SIGNOFF PASS with 28 checks, the record
written. The table gives the worst slack of each mode and corner.

========  ===========  ===========  ===========  ==========  ==========  ==========
Mode      Setup SS     Setup TT     Setup FF     Hold SS     Hold TT     Hold FF
========  ===========  ===========  ===========  ==========  ==========  ==========
func      +12.5        +91.2        +131.0       +37.0       +23.0       +12.6
capture   +12.5        +91.2        +131.0       +37.0       +23.0       +12.6
bist      +12.5        +91.2        +131.0       +37.0       +23.0       +12.6
shift     +557.4       +696.4       +772.4       +37.0       +23.0       +12.6
========  ===========  ===========  ===========  ==========  ==========  ==========

The worst setup path at SS is the completion port ``cpl_data[14]`` into
``u_completion.port_spare[14]``. It enters at 550 ps after the mean clock
arrival, and two hold buffers, added for the port's hold check at the fast
corner, take 75 ps of the 283 ps left:

.. code-block:: text

                              0.5500    0.7941 ^ input external delay
     1    3.8359    0.0208    0.0311    0.8289 ^ input11210/Y (BUFx4_ASAP7_75t_L)
     1    0.5858    0.0118    0.0153    0.8442 v _065317_/Y (INVx1_ASAP7_75t_R)
     1    0.3965    0.0099    0.0280    0.8722 v hold20267/Y (BUFx2_ASAP7_75t_R)
     2    1.5306    0.0826    0.0459    0.9181 ^ _073932_/Y (OAI22xp33_ASAP7_75t_R)
     1    0.6452    0.0141    0.0467    0.9647 ^ hold17249/Y (BUFx2_ASAP7_75t_R)
                              0.8330    0.8330   clock core_clk (rise edge)
                             -0.0300    1.0066   clock uncertainty
                             -0.0293    0.9773   library setup time
                                        0.0125   slack (MET)

The worst hold path at FF is a scan stitch in the scoreboard,
``u_scoreboard.g_write[28].stored[11]`` into ``g_write[29].stored[3]``
(+12.6 ps). The worst paths are all port paths at setup. In the layout's
own session the worst path between registers is the sequence-table lane
into a sequence macro's address (+26.2 ps, table above).

The figures beside them: power 69.29 mW on the ``reorder`` run at 0.833 ns,
IR drop 1.87% (13.1 mV) against 2.4%, clock latency 225 ps and skew 23 ps
at SS, 58,887 synthesized and 71,346 placed cells, throughput 1.0
descriptor, 1.0 admission and 2.0 residency updates a cycle (1.9998 on the
``reorder`` run), coverage 99.6% of lines and 99.2% of branches, mutants 30
of 30 and 18 of 20 control.

Before and after
================

The table sets the 2.0 layout against the release 1.1 ECO layout (run 19)
at each grade's sign-off.

=============================  ================  ================
Figure                         1.1 at 1.0 GHz    2.0 at 1.2 GHz
=============================  ================  ================
Period                         1.000 ns          0.833 ns
Setup slack, SS                +26.3 ps          +12.5 ps
Hold slack, FF                 +2.2 ps           +12.6 ps
Power (``reorder`` run)        58.21 mW          69.29 mW
IR drop                        1.50%             1.87%
Placed cells                   69,268            71,346
SLVT share                     2.0% (1.0)        3.3%
=============================  ================  ================

Not done
========

SLVT was not needed and stays out of the repair. The scan enable tree is
timed at the core period in the flow's union of modes, which costs repair
effort only; sign-off times it in ``shift`` at 10 ns.
