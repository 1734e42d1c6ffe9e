..
   ========================================================================
   25_views_gate_2_0.rst: views and gate-level results of release 2.0
   ========================================================================

##########################################################
Run 25: hand-off views and gate-level results of 2.0
##########################################################

``make views`` built the hand-off views from the 2.0 layout of run 24 (main
build, the layout of commit 6c8b10d with the release 1.1 pins) and read them
back as a parent would. ``make gate-results`` then ran the project's scan,
reset and TAP and BIST benches on the hand-off netlist, with BIST clocked at
0.833 ns.

Views
=====

The timing models are written at the 1.2 GHz grade, one session for each
mode and corner, and serve both grades, since their arcs do not depend on
the period. The parent's constraints are written for both grades, in
``sdc/`` (1.2 GHz) and ``sdc_base/`` (1.0 GHz). The abstract keeps the
outline of 168.21 um and its 443 signal pins at their release 1.1 positions,
and the GDS is the layout's, byte for byte. The chain file was written again
after ``make scan-en-settle`` had read the 1.2 GHz grade's shift timing:
``scan_en`` now needs 0.229 ns of settle before the launch edge (0.264 ns in
release 1.0) and 0.163 ns of hold.

The table gives the worst port of each mode and corner, through the model in
an empty parent and on the netlist alone with its parasitics, at the 1.2 GHz
grade.

.. code-block:: text

     mode    corner                setup model              setup flat            hold model             hold flat   model above flat (setup, hold)
     func    slow          25.9 cpl_data[6]        26.0 cpl_data[6]      55.4 tap_tms          55.9 tap_tms          +208.0 (core_rst_n), +4.4 (adm_req_seq[0])
     func    fast         136.9 desc_ready        136.8 desc_ready       17.5 tap_tms          18.3 tap_tms          +126.7 (core_rst_n), +4.6 (adm_req_seq[0])
     shift   slow         654.9 scan_en           654.3 scan_en          55.2 tap_tms          55.7 tap_tms          +0.6 (scan_en), +4.4 (adm_req_seq[0])
     shift   fast         788.0 scan_en           787.2 scan_en          17.5 tap_tms          18.3 tap_tms          +0.9 (tap_trst_n), +4.6 (adm_req_seq[0])
     capture slow          25.9 cpl_data[6]        26.0 cpl_data[6]      55.4 tap_tms          55.9 tap_tms          +68.9 (scan_in[10]), +4.4 (adm_req_seq[0])
     bist    slow          25.9 cpl_data[6]        26.0 cpl_data[6]      55.4 tap_tms          55.9 tap_tms          +208.0 (core_rst_n), +4.4 (adm_req_seq[0])

As in releases 1.0 and 1.1, the model and the netlist agree within 5 ps at
every port except the setup of the three reset ports and ``scan_in[10]``,
whose bounds ignore clock latency, which a model's check arcs cannot do.
Their slack on the netlist is at least 211 ps. At the fast corner the model
also reads 5.2 ps less setup slack than the netlist at ``adm_req_seq[0]``,
which errs on the safe side. The worst port is the completion input
``cpl_data[6]``, at +25.9 ps in the read-back and +7.6 ps at sign-off,
which adds the 30 ps of setup uncertainty and reads the port's clock at its
own register.

Gate-level results
==================

All benches pass on the hand-off netlist (``build/views_parent/gate_results.txt``).

=====================================  ====================================================
Bench                                  Result
=====================================  ====================================================
Scan shift, 16 chains                  every chain shifts as defined, 995 or 996 shifts
One-bit outputs after the resets       all 12 known from their reset on
TAP IDCODE, after reset and BYPASS     h2D4C7001
TAP BYPASS, 15 instructions            one-bit delay each
BIST, clean memories                   pass, done 3,360 ns after the request
BIST, stuck bit in bank 6              failing macro 6, address 255
BIST, stuck bit in sequence macro 1    failing macro 9, address 64
BIST, stuck bit in the FIFO            failing macro 12, address 127
=====================================  ====================================================

Each BIST case ran with ``+core_period_ns=0.833``. The bad cases of each
bench fail as they must on the same netlist (``make signoff-scripts-bad`` on
the main build). The first such run stopped at the wrong-IDCODE case: since
release 1.1 the bench holds the IDCODE read after reset to the expected
value too, so that case fails two IDCODE checks, where the rule allowed
only the one after BYPASS. The rule now takes any IDCODE check, and every
bad case passed again. That rule had not been run since release 1.1.

Not done
========

The netlist was not timed flat under a parent instance, and the gate-level
benches ran without delays, as in release 1.0.
