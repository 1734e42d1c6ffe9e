..
   ========================================================================
   25_views_gate_2_0.rst: views and gate-level results of release 2.0
   ========================================================================

##########################################################
Run 25: hand-off views and gate-level results of 2.0
##########################################################

``make views`` built the hand-off views from the 2.0 layout of run 24 (main
build, commit d6059b1 for the view rules) and read them back as a parent
would. ``make gate-results`` then ran the project's scan, reset and TAP and
BIST benches on the hand-off netlist, with BIST clocked at 0.833 ns.

Views
=====

The timing models are written at the 1.2 GHz grade, one session for each
mode and corner, and serve both grades, since their arcs do not depend on
the period. The parent's constraints are written for both grades, in
``sdc/`` (1.2 GHz) and ``sdc_base/`` (1.0 GHz). The abstract keeps the
outline of 168.21 um and its 443 signal pins on the edges and layers of
release 1.1, and the GDS is the layout's, byte for byte. The chain file was
written again after ``make scan-en-settle`` had read the 1.2 GHz grade's
shift timing: ``scan_en`` now needs 0.207 ns of settle before the launch
edge (0.264 ns in release 1.0) and 0.136 ns of hold.

The table gives the worst port of each mode and corner, through the model in
an empty parent and on the netlist alone with its parasitics, at the 1.2 GHz
grade.

.. code-block:: text

     mode    corner                setup model              setup flat            hold model             hold flat   model above flat (setup, hold)
     func    slow          30.8 cpl_data[14]       30.8 cpl_data[14]     68.2 desc_ready       68.2 desc_ready       +195.7 (core_rst_n), +1.8 (adm_req_seq[1])
     func    typical      104.3 cpl_data[10]      104.3 cpl_data[10]     42.8 apb_pwdata[5]    43.7 desc_ready       +145.6 (core_rst_n), +2.1 (adm_req_seq[1])
     func    fast         140.7 cpl_data[3]       140.6 cpl_data[3]      23.7 apb_pwdata[5]    24.7 apb_pwdata[5]    +117.4 (core_rst_n), +2.1 (adm_req_seq[1])
     shift   slow         557.7 tap_trst_n        557.8 tap_trst_n       68.2 desc_ready       68.2 desc_ready       +0.5 (apb_pwrite), +1.8 (adm_req_seq[1])
     shift   fast         775.0 tap_trst_n        775.0 tap_trst_n       23.7 apb_pwdata[5]    24.7 apb_pwdata[5]    +0.8 (apb_penable), +2.1 (adm_req_seq[1])
     capture slow          30.8 cpl_data[14]       30.8 cpl_data[14]     68.2 desc_ready       68.2 desc_ready       +80.6 (scan_in[13]), +1.8 (adm_req_seq[1])
     bist    slow          30.8 cpl_data[14]       30.8 cpl_data[14]     68.2 desc_ready       68.2 desc_ready       +195.7 (core_rst_n), +1.8 (adm_req_seq[1])

As in releases 1.0 and 1.1, the model and the netlist agree within 5 ps at
every port except the setup of the three reset ports and ``scan_in[13]``,
whose bounds ignore clock latency, which a model's check arcs cannot do.
Their slack on the netlist is at least 210 ps. The worst port is the
completion input ``cpl_data[14]``, at +30.8 ps in the read-back and +12.5 ps
at sign-off, which adds the 30 ps of setup uncertainty and reads the
port's clock at its own register.

Gate-level results
==================

All benches pass on the hand-off netlist (``build/views_parent/gate_results.txt``).

=====================================  ====================================================
Bench                                  Result
=====================================  ====================================================
Scan shift, 16 chains                  every chain shifts as defined, 994 to 996 shifts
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
