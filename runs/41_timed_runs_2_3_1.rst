..
   ========================================================================
   41_timed_runs_2_3_1.rst: timed netlist runs of release 2.3.1
   ========================================================================

##############################################################
Run 41: timed netlist runs of release 2.3.1
##############################################################

The routed 2.3 layout was annotated with timing views written from the
sign-off parasitics of the 1.2 GHz grade, one corner a session (``make
sdf``, 5 s a corner and 25 s to prepare each), and run with the cell models'
timing checks on (``make timed``, 2 threads, main build, 1,409 s). Every run
passed and matched its zero-delay twin line for line. The capture runs used
the pattern set of commit ``4e5da1a``. A first run on an earlier pattern set
also passed and is not recorded.

Results
=======

The table gives each run. Clamped counts the fast corner's negative minimum
delays (down to -3.8 ps) that the simulator set to zero. Times are seconds.

=====================================  =======  =====  ==========  ===========  =========  =======
Run                                    Verdict  Timed  Zero delay  First stage  Elsewhere  Clamped
=====================================  =======  =====  ==========  ===========  =========  =======
Shift, slow corner, 10 ns              PASS     43     2           0            0          0
Shift, fast corner, 10 ns              PASS     50     1           0            0          3,628
BIST clean, slow, 0.833 ns             PASS     12     11          0            0          0
BIST clean, slow, 1.0 ns               PASS     9      10          0            0          0
BIST with a stuck bit, slow, 0.833 ns  PASS     10     10          0            0          0
BIST with a stuck bit, slow, 1.0 ns    PASS     9      9           0            0          0
BIST clean, fast, 0.833 ns             PASS     9      9           0            0          3,628
Outputs after reset, slow, 0.833 ns    PASS     5      1           0            0          0
Capture, slow, 0.833 ns                PASS     346    2           0            0          0
Capture, slow, 1.0 ns                  PASS     377    4           0            0          0
Capture, fast, 0.833 ns                PASS     386    5           0            0          3,628
=====================================  =======  =====  ==========  ===========  =========  =======

The capture runs applied the flush, a stuck-at pattern of each of the three
domains, four transition patterns (66, the first, then 68, 72 and the
deterministic 8717) and two macro patterns (the first and the deterministic
8715), with full shifting at 10 ns and the capture pulses at the grade's
period:

.. code-block:: text

   pattern_tb: PASS, 11170 vectors, 157904 bits compared, no mismatch

Every entry of the prepared timing view was applied (73,752 cells,
1,031,071 path delays, 241,004 wire delays, 487,754 checks), which each run
checks against the file's own counts. The 3,961 tap and 169 tie cells have
no arcs.

Checks left out
===============

- The kit gives every scan-flop and clock-gate check once without a
  condition and once for each state in which the pin matters. The first
  trial failed on the unconditional scan-input check: in BIST it fired on
  ``u_bist.u_request_sync.q``, whose scan input comes from a lockup latch of
  another clock while ``scan_en`` is low, and at time 0 of the shift run it
  gave 1,275 start-up violations. The 195,488 unconditional entries are left
  out, and the conditional ones cover every state in which the pin matters.
- The macros are not timed: 13 cells, 832 path delays, 2,070 checks and
  1,042 wires into macro pins are left out of the prepared view, because the
  macro models have no delays and their Liberty is typical only. The timed
  results rest on zero-delay macros.
- The views have one value a corner, so sign-off's 5% derate is not applied.
- No required run crossed a first synchronizer stage inside its window, so
  the exception of the nine listed first stages is shown only by ``make
  timed-first-stage``, which releases ``core_rst_n`` 20 ps before its first
  stage's clock edge: one setup violation is counted on
  ``u_core_reset.stage[0]`` and the run passes.
- 10 of the 5,401 patterns were timed. The whole set would take about 60
  hours a grade.

Failing cases
=============

``make timed-bad`` passes only when each of three cases fails for its
reason: BIST at 0.5 ns (3,164 violations on 22 instances), one flop's scan
input wire made 9,895 ps late (150 setup violations on that flop, and chain
0 fails), and one cell of the timing view renamed (73,751 of 73,752 cells
matched). ``make sdf-bad`` passes only when the preparation refuses cell
models with one scan flop's specify block removed. The late-wire case and
``timed-first-stage`` are tuned to this layout and need one probe run on
another.
