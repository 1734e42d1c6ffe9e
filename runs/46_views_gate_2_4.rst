..
   ========================================================================
   46_views_gate_2_4.rst: views and gate-level runs of release 2.4
   ========================================================================

##############################################################
Run 46: views and gate-level runs of release 2.4
##############################################################

``make views-parent``, ``make scan-sim xcheck-sim bist-sim targets`` and
their failing cases were run with 4 threads on the main build of the 2.4
layout (run record 45). The commit given for this run is ``6d0599d``, the
HEAD when this record was written, and the scripts, benches and make rules
that the runs used are the same from ``8faadf6`` to ``6d0599d``. ``make
views`` was not run, because it also writes the STIL view of scan patterns
that are being generated again for the 2.4 netlist, so neither the STIL
read-back nor the pattern simulation was run. Every run that was made
passed.

The committed ``flow/scan_en_settle.txt`` still holds the 2.3 settle time
(0.221 ns). ``make scan-en-settle`` on the 2.4 shift timing gave 0.224 ns.
It was written into ``build/views_parent/scan_en_settle.txt`` by setting
``SCAN_EN_SETTLE``, and the views took it from there. The committed file
must be renewed before ``make views``, or the chain file and the STIL will
carry the shorter time.

Clocks of each run
==================

Each run uses its mode's clocks, as in 2.3. The table gives them.

==========================================  ==============  ============  ==========
Run                                         ``core_clk``    ``apb_pclk``  ``tap_tck``
==========================================  ==============  ============  ==========
Scan shift through every chain (``shift``)  10 ns           10 ns         10 ns
TAP: IDCODE, BYPASS, BIST register          0.833 ns        10 ns         40 ns
BIST, clean and with stuck bits (``bist``)  0.833 ns        10 ns         40 ns
Control outputs after reset, four states    0.833 ns        10 ns         40 ns
==========================================  ==============  ============  ==========

Results
=======

The table gives each target, its time and its result.

=======================  ======  ===============================================
Target                   Time    Result
=======================  ======  ===============================================
``scan-sim``             2 s     16 of 16 chains shift a pattern through after
                                 1,011 to 1,013 shifts, chains 0 to 4
                                 inverted, 160 to 162 bits compared each
``xcheck-sim``           2 s     all 12 one-bit outputs known once their
                                 resets have acted
``bist-sim``             26 s    IDCODE h6D4C7001 after reset and after
                                 BYPASS, Capture-IR b0001, all 15 BYPASS
                                 codes a one-bit delay; clean run done 3,360
                                 ns after the request; stuck bits in bank 6,
                                 sequence-table macro 1 and the FIFO named as
                                 macro 6, 9 and 12 at address 255, 64 and 127
``targets``              113 s   20 of 20 items at each grade
``views-parent``         119 s   read-back below
=======================  ======  ===============================================

Chain 5 shifts in 1,011 rising edges, one fewer than its 1,012 flops,
because its falling-edge TAP flops stand in a row. Each failing case failed
as it must: ``scan-sim-bad`` on chain 3 (3 s), ``xcheck-sim-bad`` with every
core output unknown (3 s), ``bist-sim-bad`` on each of its four checks and
no other (28 s), and ``targets-bad`` on the chain lengths, the SRAM power
floor and the bumps (53 s).

Views
=====

The LEF (168.21 um square, 443 signal pins), the GDS, both SPEF files and
the twelve timing models were read back as a parent reads them, in the
1.2 GHz grade. The table gives the worst port slack in ``func`` and the
largest gap between the model and the netlist apart from the resets, over
all modes and corners, against 2.3.

===========================================  ====================  =======================
Figure                                       2.3                   2.4
===========================================  ====================  =======================
Worst port setup, SS                         +33.0 ps              +30.2 ps (model),
                                             (``cpl_data[27]``)    +30.3 ps (netlist),
                                                                   ``cpl_data[19]``
Worst port hold, FF, ``func``                +18.6 ps (model),     +19.2 ps (model),
                                             +18.8 ps (netlist)    +19.4 ps (netlist)
Worst port hold, FF, ``shift``, ``capture``  the same              +18.5 ps (model),
                                                                   +18.7 ps (netlist),
                                                                   ``tap_trst_n``
Model against netlist, other ports           within 1 ps           within 1.1 ps, but up
                                                                   to 4.8 ps at seven
                                                                   ``adm_req_seq`` bits
Model above netlist at bounded ports         202 ps                205 ps (``core_rst_n``)
Least netlist slack there                    210 ps                588 ps (``tap_trst_n``)
===========================================  ====================  =======================

Only the three resets are now constrained by nothing but a bound without
clock latency. In 2.3 ``scan_in[10]``, ``scan_in[11]`` and ``scan_in[13]``
were as well, because their chains started at flops under the crossing
bound, which no 2.4 chain does. At ``adm_req_seq[0]`` to ``[4]``, ``[6]``
and ``[7]`` the model reads up to 4.8 ps less setup slack and up to 4.5 ps
more hold slack than the netlist, whose hold slack there is at least 36 ps.
The read-back lists only gaps over 5 ps and fails on none, so these were
found by comparing its port files, and the datasheet's figure of 1 ps was
changed. The mean arrivals that the parent constraints carry are within 1.7
ps of sign-off's for ``core_clk`` and 0.4 ps for the other clocks (1.2 and
0.3 ps in 2.3).

Not run or not checked: the STIL view and its read-back at both timing
sets, the pattern simulation, the timed netlist runs, the test power and
the fault grade on the 2.4 netlist, and the netlist's flat timing under a
parent.
