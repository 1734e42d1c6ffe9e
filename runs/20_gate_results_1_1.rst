..
   ========================================================================
   20_gate_results_1_1.rst: scan, TAP and BIST on the ECO netlist
   ========================================================================

###############################################################
Run 20: scan, TAP and BIST results on the ECO netlist of 1.1
###############################################################

``make eco-gate-results`` ran the project's netlist benches on the hand-off
netlist of release 1.1 (``build/feco/views/dholak_kvc.v``, the ECO layout of
run 19, commit 7ad1c48), as run 16 did for release 1.0. The simulator ran the
netlist with the kit's cell functions and no delays, from unknown register
values, with the project's macro models. Every bench passed.

The first run failed one check. The BIST bench read the IDCODE after reset
against the value of release 1.0 built into it, while its second read, after
BYPASS, already took the value that the run gives (``+expect_idcode``). The
bench now holds both reads to the given value, and the run was repeated.

.. code-block:: text

   FAIL  IDCODE reads 2d4c7001 (expected 1d4c7001)

Results
=======

The 16 chains hold 994 to 996 flops, 11 of them new, and shift as the
rewritten chain definitions give them.

.. code-block:: text

     PASS  chain  0: pattern out after 996 shifts, not inverted, 160 bits compared
     PASS  chain 10: pattern out after 994 shifts, not inverted, 162 bits compared
     scan_shift_tb: PASS, all 16 chains shift as defined

No one-bit output is unknown after the resets.

.. code-block:: text

     xcheck_tb: PASS, all 12 one-bit outputs known from 0 cycles after their reset on, over 2400 ns

The TAP reads the new IDCODE after reset and after BYPASS, and keeps
``tap_tdo_en`` to the shift states.

.. code-block:: text

     PASS  IDCODE reads 2d4c7001 (expected 2d4c7001)
     PASS  IDCODE instruction loaded after BYPASS: reads 2d4c7001, then TDI 5ac3e14b after 32 bits (expected 2d4c7001, 5ac3e14b)
     PASS  tap_tdo_en high in Shift-IR and Shift-DR only: high at 736 of 1046 rising edges, 0 wrong

BIST passes clean memories and names the stuck macro and address in each of
the three cases.

.. code-block:: text

     PASS  clean memories pass (status 0007: pass 1, macro 0, address 0)
     PASS  failing macro 6 (expected 6)
     PASS  first failing address 255 (expected 255)
     PASS  failing macro 9 (expected 9)
     PASS  first failing address 64 (expected 64)
     PASS  failing macro 12 (expected 12)
     PASS  first failing address 127 (expected 127)

Not checked
===========

As for release 1.0, the benches ran without delays and applied no capture
pattern.
