..
   ========================================================================
   38_views_gate_2_3.rst: views and gate-level runs of release 2.3
   ========================================================================

##############################################################
Run 38: views and gate-level runs of release 2.3
##############################################################

``make views`` and ``make signoff-scripts`` were run on the main build of
the 2.3 layout (run record 37), commit ``a6ee4c9``. Every run passed.

Clocks of each run
==================

Each run uses its mode's clocks (review row F7). The table gives them.

==========================================  ==============  ==========  ==========
Run                                         ``core_clk``    ``apb_pclk``  ``tap_tck``
==========================================  ==============  ==========  ==========
Scan shift through every chain (``shift``)  10 ns           10 ns       10 ns
TAP: IDCODE, BYPASS, BIST register          0.833 ns        10 ns       40 ns
BIST, clean and with stuck bits (``bist``)  0.833 ns        10 ns       40 ns
Control outputs after reset, four states    0.833 ns        10 ns       40 ns
==========================================  ==============  ==========  ==========

Before release 2.3 the check of the control outputs after reset ran
``core_clk`` at 1.0 ns; it now takes ``+core_period_ns=0.833`` as the BIST
run does.

Results
=======

- Scan: 16 of 16 chains shift a pattern through after 1,012 or 1,013
  shifts, chains 0 to 4 inverted, with 160 or 161 bits compared each.
- TAP: IDCODE reads h5D4C7001 after reset and after BYPASS, Capture-IR
  shifts out b0001, and all 15 BYPASS codes give a one-bit delay.
- BIST at 0.833 ns: a clean run is done 3,360 ns after the request and
  passes; a stuck bit in bank 6, in sequence-table macro 1 and in the FIFO
  is reported as macro 6, 9 and 12 with first failing address 255, 64 and
  127. The bad cases (wrong IDCODE and others) fail as they must.
- Control outputs after reset: all 12 one-bit outputs are known once their
  resets have acted; with the core reset left out they stay unknown, as
  the bad case must show.
- Targets: 20 of 20 items at each grade.

Views
=====

The LEF (168.21 um square, 443 signal pins), the GDS, both SPEF files and
the twelve timing models were read back as a parent reads them, in the
1.2 GHz grade. At every port of every mode and corner the model's slack is
within 1 ps of the netlist's, except at ports that only a bound without
clock latency constrains: the three resets, and ``scan_in[10]``,
``scan_in[11]`` and ``scan_in[13]``, whose chains now start at flops under
the crossing bound (``scan_in[4]`` in 2.2). There the model reads up to
202 ps more setup slack than the netlist, and the netlist keeps at least
210 ps. The worst port setup is +33.0 ps (``cpl_data[27]``), and the
worst port hold +18.6 ps in the model and +18.8 ps on the netlist
(``sched_data[26]``).

The chain file's ``scan_en`` settle time was first written with the 2.2
figure (0.213 ns), because ``flow/scan_en_settle.txt`` had not been derived
again. ``make scan-en-settle`` on the 2.3 sign-off's shift timing gave
0.221 ns, and the views were written again with it.
