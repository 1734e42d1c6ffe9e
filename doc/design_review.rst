..
   ========================================================================
   design_review.rst: review findings against the plan and their cover
   ========================================================================

#############################
Dholak-KVC design review
#############################

.. sectnum::

Findings
========

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below has a failing case, a severity, the fix or the
reason for none, and the test or run that covers it. A cover reads "not yet
run" until the named test or run has been run on the design. Rows C1 to C6
come from a second review of the plan, and rows M1 onwards from the protocol
models.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A lane with a two-entry push buffer keeps one WALK in flight, so one
       fully missing sequence issues at most 0.4 pages a cycle.
     - serious
     - Push buffer of twelve pages a lane (eight measured 0.89 pages a
       cycle), credit-based WALK issue, earliest deadline first at the
       queue's insert port (see C2).
     - ordering run, ``resume_alone``: 1.0 descriptor a cycle (bench,
       passes)
   * - R2
     - Registered ``desc_ready`` and ``cpl_ready`` lose, duplicate or halve
       transfers.
     - serious
     - ``desc_ready`` loads a two-entry output stage only, with three
       entries of credit; two-entry skid buffer on completions.
     - random runs with random ``desc_ready`` and completion gaps;
       workload run at full rate (bench, passes)
   * - R3
     - SEQ_DEFINE reusing a ready sequence leaves its ready bit set.
     - serious
     - SEQ_DEFINE clears the ready bit and error flag and sets the
       sequence idle.
     - ordering run, ``identity_reuse`` (bench, passes)
   * - R4
     - With a shared page, a RESUME skips a page that another walk has in
       flight and makes its sequence ready too early.
     - serious
     - The walk stays open and walks the word again until no page of its
       range is in flight for another migration.
     - ordering run, ``overlapping_ranges``; random runs with shared
       ranges (bench, passes)
   * - R5
     - A 128-entry FIFO filled with far-deadline demotions delays an urgent
       RESUME by 256 cycles.
     - serious
     - The queue feeds the FIFO only below a high-water mark (``FIFO_HWM``,
       8 after reset).
     - ordering run, ``urgent_behind_demotions`` and
       ``high_water_mark`` (bench, passes)
   * - R6
     - An error completion during a long walk is undone by the walk end, and
       the sequence is made ready with a page missing.
     - serious
     - One ready rule everywhere: resuming, pending 0, error clear, no walk.
     - ordering run, ``error_in_long_walk`` (bench, passes)
   * - R7
     - A query during reset, the clearing pass or BIST is taken and never
       answered.
     - serious
     - ``adm_req_ready`` is low during reset, clearing and BIST.
     - reset and BIST runs, a query offered every cycle (bench,
       passes)
   * - R8
     - A synchronous TAP reset does nothing with TCK stopped.
     - serious
     - Asynchronous reset of the TAP controller, instruction register and
       TDO flops; ``tap_tdo_en``; TCK not counted in other reset lengths.
     - domain reset run, TRST with TCK stopped, then IDCODE (bench,
       passes)
   * - R9
     - Resetting one side of a toggle handshake starts BIST.
     - serious
     - Four-phase level handshakes for every control crossing.
     - BIST run, ``resets_after_run`` (bench, passes)
   * - R10
     - Asynchronous clock groups remove the bounds on the crossings.
     - serious
     - No clock groups; each ordered clock pair gets a maximum delay of
       1.0 ns and no hold check.
     - early sign-off run: constrained and exceptions pass in all
       four modes (CI)
   * - R11
     - In-order completions on consecutive pages stall on bank conflicts at
       0.67 descriptors a cycle.
     - serious
     - Four-entry operation queue per bank; two COMMITs to one word merged.
     - workload run: 2.0 residency updates a cycle (bench, passes)
   * - R12
     - The SRAM power is counted twice for IR drop.
     - serious
     - No added macro power in the limits; a project script checks that
       each SRAM counts at least 2.5 mW in the workload.
     - the targets script on the sign-off power report; not yet run
       on a whole sign-off run
   * - R13
     - Equal deadlines from several lanes interleave sequences and thrash
       the sequence table's entry cache.
     - minor
     - Between equal deadlines the walk that started first is served first.
     - workload run, five walks per deadline (bench, passes)
   * - R14
     - Between the last scoreboard match and the commit a query answers
       neither admit nor busy.
     - minor
     - Busy also covers count-downs on their way to the sequence table.
     - ordering run, ``final_completion`` (bench, passes)
   * - R15
     - The 12-bit last-use field aliases every 4,096 steps.
     - minor
     - The field holds the low 12 bits of the step, as specified.
     - interface specification, section 4.7
   * - R16
     - The cell limit of 100,000 reads as looser than the planned 50,000.
     - none
     - Not adopted: the planned size is an estimate; ``PQ_DEPTH`` is set
       from the placed count and the placed count is reported against
       50,000.
     - placed cell count in the run records and the README
   * - C1
     - After a core reset alone, an old completion of page p matches a new
       migration of p and makes its sequence ready while the copy runs.
     - serious
     - After a core reset or BIST run, completions are discarded and no
       descriptor is issued until software sets ``CTRL.ISSUE_EN`` with the
       copy engines idle.
     - core reset run, old completions discarded (bench, passes)
   * - C2
     - Oldest-walk-first insertion holds an urgent short RESUME behind a
       long late walk for thousands of cycles.
     - serious
     - The insert port serves the waiting lane with the earliest deadline;
       the oldest walk only breaks ties.
     - ordering run, ``urgent_behind_long`` (bench, passes)
   * - C3
     - A BIST run wipes the memories but leaves ready bits, queue, FIFO
       pointers and scoreboard in place.
     - serious
     - Every BIST run ends with a reset of the engine before the clearing
       pass, keeping only the BIST result, its handshake and the
       configuration registers; ``ISSUE_EN`` is cleared as after C1.
     - BIST run, ``bist_with_work`` (bench, passes)
   * - C4
     - With TCK stopped, a BIST request flop that powers up high starts BIST
       after every core reset.
     - serious
     - The request flop is reset asynchronously by ``tap_trst_n``; the core
       starts a run only on a request it has seen low first.
     - BIST run, core reset with TCK stopped and the request high
       (bench, passes)
   * - C5
     - An OFFLOAD of a sequence sharing a page with a ready sequence leaves
       the other one admitted while the page leaves SRAM.
     - serious
     - Disjoint live page ranges are a rule of the interface; overlapping
       ranges keep ownership and make no deadlock, but admission of the
       other sequence is not guaranteed.
     - ordering run, ``overlapping_ranges`` (bench, passes)
   * - C6
     - A RESUME overtakes the PAGE_MAP sent before it when the PAGE_MAP
       waits at a busy bank, and migrates an unmapped page.
     - serious
     - The intake holds RESUME, OFFLOAD and SEQ_DEFINE until every earlier
       PAGE_MAP has been answered by its bank.
     - ordering run, ``map_then_resume`` under bank load (bench,
       passes)
   * - M1
     - After the first descriptor of a walk, a query answers neither admit
       nor busy while a page of the sequence is still queued.
     - minor
     - The interface states that busy covers issued migrations only; admit
       is never set while a page is queued.
     - ordering run, ``model_cases``: passes (bench)
   * - M2
     - A PAGE_MAP of a page of a live walk makes the sequence admitted with
       that page in HBM.
     - minor
     - A rule of the interface: PAGE_MAP must not name a page of a live
       range.
     - ordering run, ``model_cases``: passes, only the promises left by the
       rule are checked (bench)
   * - M3
     - A SEQ_DEFINE that waits only for queued or issued migrations runs
       ahead of a count-down, which takes the pending count to -1.
     - serious
     - SEQ_DEFINE waits for a pending count of 0 and no walk.
     - ordering run, ``model_cases``: passes (bench)
   * - M4
     - Ranges that are disjoint when a query is answered, but shared a page
       earlier, do not make the answer exact.
     - minor
     - A rule of the interface: ranges must be disjoint for the whole life
       of a walk.
     - ordering run, ``model_cases``: passes, only the promises left by the
       rule are checked (bench)
   * - M5
     - After a reset, each re-walk marks again an unmapped page whose
       migration failed, and the pending count grows without bound.
     - serious
     - A walk marks each page at most once; a re-walk covers only the pages
       that were in flight for another migration.
     - ordering run, ``model_cases``: passes (bench)
   * - M6
     - If busy counts only the scoreboard and the count-down register, one
       cycle at the match stage answers neither admit nor busy.
     - serious
     - Busy covers the completion from its match to the count-down.
     - ordering run, ``model_cases``: passes (bench)

Closure review
==============

A reading of the signed-off block before its hand-off found rows H1 to H5,
and its closure found rows H6 to H8. Rows T1 to T13 come from a review of
the changed sequence table, which worked the failing cases through the
requirements and the changed specification alone. Row T14 comes from the
cache model of that table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - H1
     - Copy engines that complete out of order (16 to 56 cycles) interleave
       count-downs over about five sequences. The four-line sequence table
       missed on one in eight, a miss waited for the previous victim's
       write-back or for its own entry, the table back-pressured
       ``cpl_ready``, and descriptors stopped: 0.9932 a cycle and 34 refused
       completions in 5,000 cycles.
     - serious
     - Eight cache lines, a write-back holding register per macro, a
       count-down buffer of five slots that count-downs of one sequence
       join, count-downs first when the lanes meet. Run record 11.
     - reorder run: 1.0000 descriptors a cycle, no refused completion, seeds
       1 to 12 (bench, passes)
   * - H2
     - The mutant that holds ``seq_req_valid`` of the APB unit one more
       cycle survives.
     - serious
     - None in the design. It is an equivalent mutant: the sequence table
       takes every request in the cycle it is offered, so a request is never
       held into a second cycle (testbench plan, section Surviving mutants).
     - ``make proof-mutant`` (passes), ``make proof-mutant-bad`` (fails as
       it must)
   * - H3
     - Every sign-off mode held ``scan_en`` by case analysis, so its arrival
       at the scan enable pins after shift was never timed at sign-off.
     - serious
     - ``scan_en`` is free in ``shift``, timed against the 10 ns shift clock
       at all 16,047 enable pins and the 13 multiplexed TAP flops. The
       tester allows 0.27 ns from its fall to the launch edge, taken from
       that report (specification, scan enable).
     - sign-off slack, ``shift`` at SS, TT and FF, worst enable pin +5.506
       ns at SS (passes); ``make scan-en-settle-bad`` (fails as it must)
   * - H4
     - Each walker lane read two six-entry arrays with a three-bit index, so
       the reference held x at indexes 6 and 7 and the equivalence check
       took it as any value.
     - minor
     - Reads by index give zero past the last entry; the equivalence job
       takes an x of the reference as a free input. At 40f3fe1 the same job
       ends inconclusive.
     - ``make equivalence`` with ``golden_x: free`` (passes)
   * - H5
     - The queue-depth record compared depths 64 and 48 from different
       commits, and its cells per entry did not follow from its table.
     - minor
     - Both depths synthesized from one commit: 141 cells an entry. The
       planned size is the count measured at depth 48.
     - run record 00
   * - H6
     - The IR drop of 2.31% rested on the ``workload`` run, whose in-order
       completions draw less power than out-of-order ones. With the
       ``reorder`` run's activity (58.64 mW) VSS dropped 2.54%, over the
       2.4% limit, because each bump fed its straps at one point between
       the M8 rows of VSS.
     - serious
     - The feed points tile each strap along its 16 um pad, and sign-off
       takes the run with the higher power. Run record 13.
     - sign-off power and IR on the ``reorder`` run: 1.50% (passes); the
       ``workload`` run is measured beside it (README)
   * - H7
     - The new goals (outline of 28,295 um2, ``reorder`` rate of 1.0) had
       no sign-off run, and the changed sequence table had not been laid
       out.
     - serious
     - The block was laid out again at the frozen outline and closed.
       Run records 14 and 15.
     - whole sign-off run with the record, and ``make signoff`` from a
       clean checkout (run record 15)
   * - H8
     - The mutation run of the changed table left two more survivors: the
       holding register's load of macro 1 stuck at 1, and the join to the
       last count-down slot stuck at 0.
     - serious
     - The ordering run's ``one_macro_countdowns`` case catches the first.
       The second is an equivalent mutant, because ``cd_ready`` is low
       whenever the last slot is taken.
     - sign-off mutants (survivor 90 caught by ordering), ``make
       proof-join`` (passes), ``make proof-join-bad`` (fails as it must)
   * - T1
     - Count-downs that miss in every cycle take the one macro read a
       cycle, so a walk start or walk end of an uncached sequence never
       gets it.
     - serious
     - The control lane gets the read after one refusal and keeps that
       turn until its operation goes. Before that change a wait for the
       full holding register after the refusal cleared the turn, and a walk
       start waited 4,734 edges in ``sixteen_one_macro_with_control``.
     - unit bench, every walk end, walk start and table access within the
       25 edges of the specification (sequence table, control wait), worst
       wait printed per case: at most 9 edges at seeds 1 to 6 (passes);
       ``unit-seqtab-bad`` fails a table without the turn (passes)
   * - T2
     - The measured rates were the four-line table's, and the sizes were not
       derived. With least-recently-used victims, n + 1 sequences in turn
       evict exactly the entry needed next, and each miss waits for its own
       entry.
     - serious
     - Rates measured again and sizes derived (specification, sequence
       table). The line of the next count-down is never the victim.
     - unit bench: sixteen consecutive sequences in turn 1.000 (passes)
   * - T3
     - Under back-pressure a count-down waits longer than the four cycles
       that the 12-cycle admission bound leaves.
     - serious
     - The interface gives the bound for a count-down that meets no wait,
       and says that waiting count-downs delay the bit.
     - ordering run, ``final_completion``: admit 12 cycles after the last
       completion (bench, passes)
   * - T4
     - The meet rule and the miss rule disagreed on the order of a
       count-down and a control operation of one sequence that both miss,
       which decides whether an error completion near a RESUME leaves the
       error flag set.
     - serious
     - The meet rule governs hits and misses alike. The interface leaves the
       outcome of an error completion close to a RESUME open.
     - unit bench, ``control_hazards``: every order that the outputs allow
       (passes)
   * - T5
     - The added lines and registers raise the starting utilization above
       the 52% target at the frozen outline.
     - serious
     - Not adopted: the outline stays frozen at 168.21 um. Starting
       utilization is 54.2%, and the layout closes.
     - floorplan derivation of the layout; sign-off placement and routing
   * - T6
     - Sequences that share ``s[1:0]`` and all miss need a read and a
       write-back of one single-port macro a count-down.
     - minor
     - None: 0.5 a cycle is that macro's limit, stated in the rate table.
     - unit bench, ``sixteen_in_turn_one_macro``: 0.500
   * - T7
     - The interface said ``cpl_ready`` falls only for a full bank queue.
     - minor
     - A full count-down buffer is named too.
     - interface specification, section Completion link
   * - T8
     - The protocol model keeps the sequence table as plain state, so the
       cache, the leaving victim and the holding registers are not modelled.
     - minor
     - A Murphi model of the cache by cycle, at six sequences and three
       lines (specification, protocol models, section Sequence-table cache
       model). It checks every entry copy against a reference sum, so that
       no count-down is lost, doubled or misplaced and no write-back is
       lost, and it checks stale reads, the lanes, the control wait and a
       drain. It found no error, and the control wait stays within the
       specification's terms scaled to three lines.
     - ``make model`` on four threads: 3,285,543 states in 232 s, control
       wait at most 15 edges from the own offer, head count-down 4 cycles,
       drain 7 cycles (passes); ``make model-seqcache-bad``: six seeded
       faults, the earlier rules of T1 and T14 among them, each stopped
       (passes); ``make model-seqcache-wide``: 23 edges with five
       sequences of one macro, 9,450,709 states in 1,390 s (passes)
   * - T9
     - An APB table read of a held entry waits for the write and then reads
       the macro, and allocates a line.
     - note
     - None: correct; table accesses allocate like any operation.
     - unit bench, ``control_mixed``: table answers (passes)
   * - T10
     - A define that waits on a held entry of its sequence.
     - note
     - None: the count-downs go first and the define sees the new count.
     - unit bench, ``define_behind_walk`` (passes)
   * - T11
     - A held write that survived a reset would land after the clearing
       pass.
     - note
     - The engine reset clears the holding registers (specification).
     - BIST run, ``bist_with_work`` (bench, passes)
   * - T12
     - The macro read now waits on eight tag compares and the holding
       checks, and the worst path was not re-timed.
     - note
     - None in the design; the layout was timed again.
     - sign-off slack, all modes
   * - T13
     - Associativity, what counts as a use, the two meanings of holding
       register, whether a waiting miss blocks the other lane, and drain and
       load of a full register in one cycle were not stated.
     - minor
     - Each is stated once in the sequence table's pipeline section.
     - specification, sequence table
   * - T14
     - The turn after giving way and the turn to read belong to the control
       lane, not to an operation. A walk end that arrives while a walk start
       or table access waits is served first and takes both turns, so walk
       ends of other sequences every five or six cycles kept a table write
       waiting over 30 edges, counted from its own request (cache model, a
       run by hand).
     - minor
     - None in the design: the control wait bound counts from the answer
       of the request served ahead, which holds. The meet rule now says
       that the turn is the lane's. Release 1.1 fixes it (section Release
       1.1 review).
     - specification, sequence table (hazards); cache model with the 1.1
       rule, 15 edges from the own offer (``make model``, passes), and
       with the 1.0 rule as seeded fault 6, a table write 16 edges behind
       later walk ends (``make model-seqcache-bad``, stops as it must); on
       release 1.0, ``control_wait_worst`` (unit bench) waits 567 edges and
       ``table_behind_walks`` (top-level bench) 54 pclk cycles (run record 18)
   * - A1
     - PAGE_MAPs for the pages of one bank, sent faster than the bank's one
       operation every two cycles, hold back a residency-table access over
       APB to that bank for as long as they last. The crossbar ranks MAP and
       COMMIT above APB at every bank, and the intake offers its next
       PAGE_MAP in every cycle. Row E3 bounded only sequence-table accesses,
       and the APB master waits without a time-out.
     - serious
     - None in releases 1.1 and 2.0, which changed no function. Release
       2.1 bounds the access: an APB request goes first at a bank after
       losing one load there, and answers go back round robin over the banks
       (section Release 2.1 review, rows B1 to B4).
     - release 2.1: ``make unit-resbound`` holds 73 accesses behind
       PAGE_MAP streams to 11 ``apb_pclk`` cycles at both core periods
       (worst 6), and the bench's ``residency_access`` run holds 135 (worst
       5); on the 2.0 crossbar (``tests/cases/xbar_release_2_0.patch``) the
       same checks fail alone, a read behind 4,072 PAGE_MAPs ending after
       820 ``apb_pclk`` cycles (``make unit-resbound-2-0``,
       ``make unit-access-2-0``)

Release 1.1 review
==================

The change of release 1.1 (the control lane's age order and the bound counted
from each operation's own offer) was reviewed against the requirements and the
changed specification sections alone, working the failing cases through
them. Rows E1 to E12 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - A define chosen while no other kind waits gives way every cycle to
       a stream of count-downs of its sequence. If it held the lane, a
       walk end taken meanwhile would wait behind it without bound.
     - serious
     - A define never holds the lane. It leaves it at the edge another
       kind is taken, and its turns pass to that operation
       (specification, control lane choice).
     - unit bench ``define_gives_lane``: the walk end is answered 2 edges
       after its offer; a check in every case that a define is chosen
       only when nothing else waits, with its fault ``define_ahead``
       (passes)
   * - E2
     - The registered choice for the case that the present choice goes
       could pick that choice again, so that a walk end would execute
       twice.
     - serious
     - The go-case choice leaves the present choice out (specification,
       control lane choice).
     - unit bench: every taken request executes exactly once, in every
       case of both releases (12,183 executions on 1.1);
       ``walk_end_alone``; the RTL variant ``present_choice_again`` fails
       (``unit-seqtab-bad``, passes)
   * - E3
     - No bound was stated for ``apb_pready``, whose master waits without
       a time-out.
     - serious
     - A sequence-table access that starts while the engine runs ends
       within 19 ``apb_pclk`` cycles (interface specification, APB).
       Accesses during the clearing pass and BIST wait for its end, and a
       core reset ends an access with ``apb_pslverr`` (specification, APB
       slave).
     - top-level bench, every run: every sequence-table access within 19
       cycles; ``table_behind_walks`` worst 5 on 1.1 and 54 on 1.0 (run
       record 18); core reset and BIST runs (passes)
   * - E4
     - The bound did not say what happens while ``run`` is low or at an
       engine reset.
     - minor
     - The bound holds while ``run`` is high and counts from the later of
       the offer and the rise of ``run``. An engine reset drops held
       requests.
     - unit bench ``run_low_mid_wait`` (3 of 3 held requests executed)
       and ``reset_mid_wait`` (first read answered after 2 edges), passes
   * - E5
     - Two rows of the stall table were wrong: up to 10 full-register
       waits can follow a count-down victim. The total of 22 still holds,
       because held-entry and full-register waits add up to at most 19.
     - minor
     - One joint row of 19 edges (specification, control wait).
     - unit bench ``held_entry_chain``: the lane held 12 cycles, answered
       after 13 edges (passes)
   * - E6
     - If a request in its execute cycle counted as waiting, walk starts
       and walk ends in turn could starve a define of an idle sequence.
     - minor
     - A request in its execute cycle does not wait. A define keeps no
       bound.
     - unit bench ``define_between_walks``: ``def_done`` 4 edges after
       the define (passes)
   * - E7
     - The order of different kinds on one sequence was not stated; age
       is set when a request is taken.
     - minor
     - Operations go in the order of taking. The walker sends a later
       command of a sequence only after its walk end is taken, and
       software must not write an entry of a walking sequence
       (specification, control lane choice).
     - unit bench ``order_end_then_start`` and ``order_read_then_end`` on
       1.1; the second fails on 1.0 as it must (``unit-seqtab-bad``,
       passes)
   * - E8
     - "One miss reads a macro in a cycle" could be read as one read per
       macro.
     - minor
     - At most one miss, of either lane, reads the macros in a cycle.
     - unit bench: at most one macro read a cycle and no write-back into
       a full holding register, in every case (21,005 reads on 1.1), with
       faults ``second_read`` and ``hold_overflow`` (passes)
   * - E9
     - The state added by the change had no stated value after an engine
       reset.
     - minor
     - The engine reset clears both choice registers, the request
       registers and the turns.
     - unit bench ``reset_mid_wait``; four-state simulation of the ECO
       netlist, no one-bit output unknown after the resets (run record 20,
       passes)
   * - E10
     - The bench does not come near the bound, whose own terms leave two
       edges of margin.
     - note
     - None in the design. The bound stays 141.
     - unit bench ``six_deep_queue``: worst 17 edges with six operations
       queued; no case reaches the bound, which rests on the derivation
   * - E11
     - IDCODE h2D4C7001 follows IEEE 1149.1. Manufacturer field 0 is a
       placeholder, and the TAP keeps the BIST request through a
       Test-Logic-Reset entered by TMS.
     - note
     - None. The manufacturer code is the integrator's.
     - top-level bench, TAP runs (passes); gate-level TAP on the ECO
       netlist reads h2D4C7001 after reset and after BYPASS (run record
       20, passes)
   * - E12
     - The APB ``ID`` register does not carry the release.
     - note
     - None. The TAP IDCODE tells the releases apart, and ``ID`` stays
       h4B564301.
     - top-level bench, registers run

Release 2.0 review
==================

Release 2.0 adds the 1.2 GHz speed grade and changes no function and no
part of the architecture. The release 1.1 RTL placed within 2% of the
0.833 ns period and closed after the clock tree stage's repair (run records
23 and 24), so no register stage was added and no section of the
specification's architecture changed. Rows V1 to V9 are the findings on the
delivery of release 1.1 and those of the grade's own checks.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - V1
     - A process-id file of a measurement run, ``wide_measure.pid``, was
       committed at the root of the tree.
     - minor
     - Removed. No committed file is a run artifact.
     - listing of the tree at the release commit: no process-id file, log,
       database, GDS or SPEF, and no netlist or Liberty of a run
   * - V2
     - The README's limits still said that the ECO stage had not been
       needed and gave the 25-edge rule of release 1.0 as a present limit.
     - minor
     - The README states what holds for 2.0 and leaves each earlier
       release's figures to its own section and release note.
     - README of release 2.0
   * - V3
     - The README's layout picture was still that of release 1.0.
     - minor
     - ``make doc-picture`` from the 2.0 layout.
     - ``doc/layout.png`` of release 2.0
   * - V4
     - The frozen check of the 1.1 ECO listed its removed and moved cells
       as generated exceptions, with no bound on how many may move.
     - minor
     - The ECO stage's document sets a goal on cells moved beside the goals
       on cells added, removed and resized and on nets rerouted. Release
       1.1 is not run again.
     - functional ECO stage document
   * - V5
     - Residency-table accesses over APB had no stated wait bound.
     - serious
     - Derived from the design: none holds while PAGE_MAPs of one bank
       arrive faster than the bank serves them (row A1). The interface
       states it, and a bound is the next functional change.
     - unit bench ``make unit-resbound`` (row A1)
   * - V6
     - The reset ports' bounds in ``func`` and ``bist`` stayed at 1.0 ns
       when the crossings moved to one core period, so the 1.2 GHz grade
       bounded them looser than its limit of 0.833 ns.
     - minor
     - Each reset bound is one core period, as the crossings are.
     - sign-off's constraint check at both grades (run record 24)
   * - V7
     - The pin placer chooses each group's place within its edge's span
       from the netlist. The 2.0 netlist, synthesized anew at 0.833 ns,
       moved the schedule, admission, descriptor, completion and TAP
       groups by 4 to 55 um, so 2.0 would not have dropped into the slot of
       release 1.1.
     - serious
     - Every signal pin is placed from a table generated from the finished
       1.1 layout (``flow/pin_positions.txt``).
     - pin-by-pin comparison of the finished 2.0 DEF with the 1.1 layout:
       443 of 443 equal (run record 24)
   * - V8
     - The pin map of the datasheet of releases 1.0 and 1.1 came from an
       earlier layout of 1.0 and matched neither released layout.
     - minor
     - The datasheet gives the spans of the 1.1 layout, which 2.0 keeps.
     - integration datasheet, pin map, checked against the table
   * - V9
     - Since release 1.1 the BIST netlist bench holds the IDCODE read after
       reset to the expected value too, so its wrong-IDCODE case failed two
       checks where its rule allowed one, and ``make signoff-scripts-bad``
       stopped there. That rule had not been run since.
     - minor
     - The rule takes any IDCODE check.
     - ``make signoff-scripts-bad`` on the 2.0 netlist: every bad case
       fails as it must (run record 25)
   * - V10
     - The 1.2 GHz margin of +7.6 ps rests on ``cpl_data[6]`` into
       ``u_completion.port_spare[6]``, where three hold buffers take 111 ps
       at the slow corner of the 283 ps that the 550 ps budget leaves.
     - serious
     - The hold repair before routing aimed every end at 15 ps in the
       functional and shift scenes, although the extracted layout meets hold
       on these ends with no buffer or one. The port inputs now count their
       minimum delay from a 15 ps allowance before routing, so that repair
       aims them at zero; the ECO stage and sign-off count from zero, and
       the ECO stage repairs any end under 5 ps on extracted wires.
     - run record 27 (layouts l1 to l4); sign-off of the 2.1 layout (run
       record 28)
   * - V11
     - CI was timed only beside sign-off runs (41 min on 2 threads, 24 min
       on 4), so its time on an idle machine at its own thread count was
       not known.
     - minor
     - ``.ci/run`` timed from a clean clone on an otherwise idle machine at
       its pinned 8 threads.
     - ``.ci/run`` on a clean clone with an empty home folder, idle
       machine, 8 threads: 9 of 9 steps in 1,060 s (README; run record 30)
   * - V12
     - The specification gave the starting utilization as 54.2% (the 1.0
       closure netlist) and the README as 54.5% (2.0), each without naming
       its netlist.
     - minor
     - The specification's outline table gives the netlist of each release
       that it names, 2.1 included, and the README takes its figure from it.
     - specification, outline table

Release 2.1 review
==================

Release 2.1 is a new set of base layers with the residency-table access
bound, spare cells and a revision code that metal can change. Rows S1 to S9
come from the review of the plan's section on spare cells. Rows B1 to B4
come from the review of the changed sections of the specification and the
interface (the crossbar's request and answer paths, the access bound and
its cost, and the revision code), which had only those and the
requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - A fix that routes an arbiter request through a spare NAND2 and an
       inverter 12 um away adds 30 to 50 ps at the slow corner, and metal
       alone can neither resize nor buffer. On a path with +7.6 ps the
       1.2 GHz grade fails while the base grade passes.
     - serious
     - Spares are sized against the access bound's largest local part,
       twice over within two groups' reach, and the specification gives
       the cost of a spare gate level (60 to 105 ps) and says that a fix
       through a path with less slack closes only at the base grade.
     - specification, spare cells (sizing); ECO stage document
   * - S2
     - A fix builds an RTL register from spare flops whose names differ,
       and names cannot change in metal alone.
     - serious for a later ECO
     - Sign-off's equivalence matches renamed registers by function; the
       ECO stage document says how a used spare flop is compared.
     - ECO stage document; not yet run (no metal-only ECO in this release)
   * - S3
     - Excepting ``spare_*`` by pattern lets an ECO move a NAND2 40 um or
       swap a buffer's size unseen.
     - serious
     - A metal-only ECO excepts by name only the spares that it uses and
       the cells whose pins it reconnects, written by its script, with
       goals of zero on cells added, removed, resized and moved.
     - ECO stage document; not yet run (no metal-only ECO in this release)
   * - S4
     - Core-clock spares among the APB logic serve no ``apb_pclk`` fix and
       add lockup latches.
     - minor
     - Spare flops take the clock of the logic around them: the two groups
       under the APB pins take ``apb_pclk``. Their eight flops form one run
       of a chain, with two lockup latches (9 in all, 7 without spares).
     - floorplan check (each spare flop on its domain's clock, failing case
       ``floorplan_spare_clock``); stitch report
   * - S5
     - An allowance by prefix would still cover a used spare whose output
       is left open.
     - minor
     - Sign-off's structure check finds nothing on the unused spares (open
       outputs and tied inputs are no finding), and an allowance that
       matches nothing is an error, so none is given. After a metal ECO the
       ECO script lists the unused spares for any allowance that is needed.
     - sign-off's structure check on the 2.1 layout (run record 28); ECO
       stage document
   * - S6
     - A tie fanout repair after insertion replaces the spares' tie cells
       with unprefixed ones.
     - minor
     - dont_touch on every spare and its group's tie net from insertion;
       the floorplan check counts spares by type and compares masters,
       places and tie nets with the floorplan.
     - floorplan check on the placed design in CI and on the finished
       layout, failing cases ``floorplan_spare_resized``,
       ``floorplan_spare_untied``, ``floorplan_spare_moved`` and
       ``floorplan_spare_unfixed``
   * - S7
     - Spares inserted after global placement never reach CI, which stops
       there.
     - minor
     - The spares are inserted at the floorplan.
     - CI's placed design, its equivalence check and the early sign-off
   * - S8
     - Synthesis folds the IDCODE constant into gates, so neither a
       base-layer nor a metal revision can be told apart.
     - minor
     - IDCODE version 3 and ``ID`` revision h03, each bit from a kept pair
       of tie cells standing side by side.
     - bench (registers, TAP reads); gate-level TAP read of IDCODE on the
       2.1 netlist (run record 29); floorplan check (failing case
       ``floorplan_tie_pair_apart``)
   * - S9
     - The plan described the spare flops' pins as the gates', with every
       input tied, which does not hold for a scan flop on a chain.
     - minor
     - The plan and the specification word the flops apart: data held low,
       scan pins on the chain, clock from the tree.
     - sign-off's structure and crossing checks; scan shift simulation of
       every chain on the 2.1 netlist (run record 29)
   * - B1
     - The derivation of the 64-cycle core half left out up to two answers
       already in the bank's answer buffer and charged the APB answer eight
       cycles that it never waits. A case with eight answers ahead, each
       waiting its full eight cycles, reaches exactly 64 cycles.
     - minor
     - The derivation counts the buffered answers and takes the APB answer
       at once, reaching 64 cycles with no margin, inside the 11
       ``apb_pclk`` cycles with 6 core cycles to spare.
     - specification, residency-table access bound; ``make unit-resbound``
       and the bench's ``residency_access`` run hold every access to 11
       ``apb_pclk`` cycles
   * - B2
     - An access that passes a COMMIT and then waits for an answer entry
       delays that COMMIT up to eight cycles, not two, and can cost it its
       merge with the other half of its word.
     - minor
     - The specification states that cost, and 0.63% of the banks'
       capacity.
     - specification, residency-table access bound; bench run
       ``workload_access`` (rates with table accesses beside)
   * - B3
     - A table read and a PAGE_MAP for the same page pending together are
       served in an order set by unrelated PAGE_MAP traffic.
     - minor
     - The interface states that the order is free and what a read then
       returns; the reference model accepts the entry from before or after.
     - bench run ``residency_access`` (reads judged against the model's
       latest entries of the page)
   * - B4
     - A PAGE_MAP stream to one bank still holds back every walk that
       reaches that bank, and with it the lane's other walks.
     - minor
     - None in this release. The interface and the specification state
       that no bound holds for walks while such a stream lasts.
     - none; listed in the README

Release 2.2 review
==================

Release 2.2 is a fix in metal alone on the base layers of release 2.1. Rows
W1 to W6 come from the review of the plan's section on the metal-only ECO,
and rows W7 and W8 from the work on it. Rows R1 to R7 come from the review
of the changed specification section (fix in metal of release 2.2), which
had only that section, the 2.1 crossbar section and the requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - W1
     - PAGE_MAPs stream to bank 3. Lanes 0 to 3 walk long sequences and
       come back to the bank within 8 to 11 cycles. With one walk turn per
       bank taken by the lowest waiting lane, lane 4 sets the turn at every
       PAGE_MAP load and never gets it.
     - serious
     - The turn passes among the lanes in rotation after the lane last
       served on a turn (``walk_chosen``). Not in the metal of 2.2: the
       spares within reach hold 468 usable gates against the 599 that the
       turn needs (specification, spare count for the walk turn).
     - ``make unit-walkturn``: five lanes under a PAGE_MAP stream, worst
       wait 10 loads (lane 4), every wait checked; on 2.1
       (``make unit-walkturn-2-1``) the bound check fails after 10,005
       loads; the lowest-lane variant fails after 9,992 loads
       (``make unit-walkturn-bad``); ``make walk-turn-count``
   * - W2
     - A walk turn ahead of the APB turn lets a residency-table read load
       one or two operations later than the 2.1 derivation allows.
     - serious
     - The APB turn goes first, and a loss to a walk turn sets the APB
       turn, so an APB request still loses at most one load.
     - ``make unit-walkturn``: every APB request loses at most one load in
       every case; ``make unit-resbound-walkturn`` holds every access to
       11 ``apb_pclk`` cycles at both periods on the turn's crossbar; the
       turn's bench holds every access in 16 rounds of walks under
       PAGE_MAP streams to 11 cycles (``make next-base-bench``)
   * - W3
     - Nearest-first mapping takes a spare flop of an ``apb_pclk`` group
       for a core-clock turn register.
     - serious
     - The ECO stage traces the clock pin of every spare flop that the
       plan uses to its port and stops on a flop of another clock.
     - ``make metal-clock-bad``: an ``apb_pclk`` flop for core-clock logic
       stops the stage, a core-clock flop passes; 2.2 uses no spare flop
   * - W4
     - A rebuild that differs from the 2.1 layout by one site passes every
       check against itself, and the 2.2 metal then fits no 2.1 wafer.
     - serious
     - A digest of the 2.1 base layers is committed with its generator,
       and the ECO stage compares the rebuild with it before the fix and
       its own result after fill.
     - ``make metal-digest-bad``: one cell moved by a site fails; the
       clean ``make signoff`` (run record 35) matched the digest, its 2.1
       DEF equal to the main build's byte for byte
   * - W5
     - If no power-up value can leave a fill without a victim, the
       unchanged assertion still fails every four-state run.
     - minor
     - In the assertion alone the count-down lane's compare is qualified
       by its valid bit (``eco/victim.patch``), with the proof as reason.
     - ``make proof-victim`` (at least four candidates at every fill) and
       ``make proof-victim-bad``; the four-state ``workload``, ``reorder``,
       ``workload_access`` and ``random`` runs pass with the patch (run
       record 31)
   * - W6
     - With the turn, a walk that lost a load to one PAGE_MAP loads before
       a second PAGE_MAP of its word and sees the old frame.
     - minor
     - The interface states the order of release 2.2, which is that of
       2.1 (every pending PAGE_MAP first), and the reference model is
       unchanged. The turn's order is given with the walk turn.
     - ``ordering`` case ``walk_before_map`` of the turn's bench
       (``eco/next_base/walk_turn_tb.patch``): on the turn's RTL the walk
       reads the old frame and the second PAGE_MAP is refused; on 2.1 it
       fails (``make next-base-bench``, ``make next-base-bench-2-1``). The
       2.2 bench keeps the 2.1 order and passes
   * - W7
     - The plan puts COMMIT ahead of the APB turn, while release 2.1 puts
       the APB turn ahead of COMMIT. With COMMIT first, a stream of
       commits to one bank holds a table access beyond the 11-cycle bound.
     - minor
     - The APB turn stays ahead of COMMIT as in 2.1.
     - ``make unit-resbound-walkturn``; ``make unit-walkturn`` mixed
       APB and COMMIT cases
   * - W8
     - The bound of 11 loads counts one load too many: one PAGE_MAP, four
       other lanes' turns behind a PAGE_MAP each, then the lane's own
       PAGE_MAP and turn make 10.
     - minor
     - The specification gives 10 loads.
     - ``make unit-walkturn``: worst 10 loads
   * - R1
     - The section said that a walk that loses a load to a PAGE_MAP goes
       before the next PAGE_MAP. With lanes 1 and 2 waiting, the turn
       goes to lane 1, and lane 2 loses the next PAGE_MAP load as well.
     - serious
     - Only the lane that a turn has chosen goes before the next
       PAGE_MAP; any other waiting lane follows within five more PAGE_MAP
       loads (specification, walk bound).
     - ``make unit-walkturn``: every walk within 10 loads
   * - R2
     - Where the PAGE_MAP stream pauses, lanes 0 to 3 take the pause loads
       by fixed rank, no turn is set, and lane 4 waited 23 loads against
       the stated 10.
     - serious
     - Not fixed in the patch. The bound is stated for a stream without
       pauses, and a variant that also sets the turn when a lane loses to
       another lane (10 loads with pauses of 0 to 32 cycles) is left to
       the next base-layer change, with its own count.
     - ``make unit-walkturn-gaps``, a known miss (fails); README, open
       items
   * - R3
     - The walk turn's patch stood among the patches of the ECO, though
       2.2 does not carry it; applied to the 2.2 copy it would make the
       netlist and the RTL differ.
     - serious
     - The walk turn's patches stand in ``eco/next_base/``, and the fix's
       patches are named in ``METAL_PATCHES``.
     - ``make metal-equivalence`` and sign-off's equiv and rtl checks on
       the 2.2 netlist (run record 33)
   * - R4
     - The count took the ``XOR2xp5`` spares as usable gates, which no
       tie to a logic one lets stand in for another gate.
     - minor
     - The usable gates within reach are 468 against 599.
     - ``make walk-turn-count``
   * - R5
     - In four-state simulation the victim of a fill with a stale compare
       stays unknown, and nothing checks it.
     - minor
     - Not fixed. The specification says that the simulator then takes
       line 0, where the design takes the oldest candidate; the proof
       covers the choice of a candidate, not which one.
     - ``make proof-victim``; run record 31
   * - R6
     - The claim that the turn leaves the sustained rates unchanged came
       from the count of loads, not from a run: the PAGE_MAP port gets
       every second load of a bank while walks wait there.
     - minor
     - The rates were measured on the turn's RTL: 1.0 descriptors, 1.0
       admissions and 2.0 residency updates a cycle, and 1.0 descriptors a
       cycle in ``reorder``, at 0.833 ns. A PAGE_MAP stream's own rate at a
       bank with waiting walks is half, as stated.
     - ``make next-base-bench`` (the bench's rate figures); 16 rounds of
       ``workload_access`` with PAGE_MAP streams
   * - R7
     - The turn registers' synchronous reset was given the spare flops as
       reason, which no longer holds once the turn waits for new base
       layers.
     - minor
     - The registers reset as every register of the crossbar does.
     - ``make unit-walkturn-reset``

Release 2.3 review
==================

Release 2.3 is a new set of base layers that carries the walk bound, the
qualified victim compare and a new spare mix. Rows F1 to F9 come from the
review of the plan's section on release 2.3, rows G1 to G12 from the review
of the changed sections of the specification and the interface (crossbar,
walk bound, commit bound, access bound and victim choice), which had only
those and the requirements, and rows K1 to K5 from the work. The 2.3 bench
closes rows B4 and R2, and the covers of earlier rows name the targets of
their own release.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - 64 one-page sequences on different words of bank 3 complete back to
       back, and their commits hold the bank for 128 core cycles. An APB
       read of bank 3 that never gets the turn waits about 13
       ``apb_pclk`` cycles.
     - serious
     - Any lost load sets the APB turn, a commit, a PAGE_MAP or a
       walk-turn load included, as in 2.1 as built.
     - ``residency_access`` run, case ``commit_run_reads``: a read during
       the commit run ends within 11 ``apb_pclk`` cycles (worst 5) and fails
       where a loss to a COMMIT sets no turn (12 cycles); ``make
       unit-walkturn`` (``commit_runs``)
   * - F2
     - An APB read of page p takes the APB turn while the commit of p
       waits. With commits first the read returns in flight clear and the
       new tier, with the APB turn first in flight set and the old tier.
     - serious
     - The order as built stands (APB turn ahead of commits, row W7), and
       the interface and reference model follow it.
     - ``commit_run_reads`` returns the entry before the commit (in
       flight, old tier) against the reference model, and fails with the
       COMMIT ahead of the APB turn
   * - F3
     - The grant reaches bank-register ends with 53 to 131 ps at 0.833 ns,
       and one added gate level costs 60 to 105 ps at the slow corner.
     - serious
     - The rotation is chosen from registers, so the grant only selects
       between it and the rank order. The trial layout showed no loss of a
       level at those ends, so no register stage was added.
     - ``make grant-slack``, ``make grant-slack-final``; run records 36
       and 37
   * - F4
     - A total count passes while one bank pair has too few spares in
       reach, and an end with less slack than a spare level has no usable
       spare.
     - serious
     - One bank's share of the 2.2 count (6 flops, 78 gates by type) must
       fit the spares in reach of each bank's registers, a shared group
       counted once for a pair. The specification lists the bank-register
       ends' slack at both grades.
     - ``make walk-turn-count`` on the 2.3 layout, ``make
       walk-turn-count-bad`` (bank 7 with four groups removed fails)
   * - F5
     - A drain of the count-down buffer leaves a stale number in the empty
       head slot, and a fill then holds back that sequence's line.
     - minor
     - The compare is qualified by the slot's valid bit, stated as new
       behaviour in the specification and interface. The stale number is
       the one shifted down from slot 1, 0 once zeros have reached it, and
       not the last sequence counted down as the plan said (row K2).
     - ``make unit-seqtab`` (``fill_after_drain``), ``make
       unit-seqtab-victim-2-2`` (fails on the 2.2 table), ``make
       bench-four-state`` and ``bench-four-state-2-2``, ``make
       proof-victim``
   * - F6
     - The turn state and pointers add scan flops and the block is placed
       again, so the chains of 2.2 cannot stay.
     - minor
     - The 16 chains and their ports stay and are stitched again on the 2.3
       placement; the chain file is new.
     - ``make check-floorplan``; gate-level shift through every chain (run
       record 38)
   * - F7
     - Checks said to run at 0.833 ns ran with other clocks (shift at
       10 ns, the TAP at 40 ns).
     - minor
     - Each check runs with its mode's clocks and ``core_clk`` at
       0.833 ns where it runs.
     - the gate-level runs' settings in run record 38
   * - F8
     - The mutant that puts the walk turn ahead of a commit changes no
       compared result; only ``cpl_ready`` stalls longer.
     - minor
     - The specification bounds a commit's wait at its bank, and the bench
       checks every completion at ``cpl_ready``.
     - every run checks each refused completion at ``cpl_ready``; the
       ``commits_meet_turns`` case of ``residency_access`` meets its bound
       exactly and catches the walk turn ahead of a COMMIT; ``make
       unit-walkturn`` checks every COMMIT's lost loads
   * - F9
     - An APB read in the first cycle after ``core_rst_n`` waits for the
       256-cycle clearing pass.
     - minor
     - The bound holds outside reset and the clearing pass, during which
       an access is answered with an error, as in 2.1 as built.
     - ``resets`` run: a residency-table read in the first cycle after each
       of three core resets gets ``apb_pslverr`` during the clearing pass,
       within 11 ``apb_pclk`` cycles
   * - G1
     - The access bound's six operations seem to leave out an operation in
       progress, with up to nine answers ahead (72 cycles, 12
       ``apb_pclk``).
     - minor
     - An operation that answers starts only when an answer entry is free,
       so one in progress and the buffered answers are two at most. The
       specification now says so, and the 64 cycles stand.
     - ``make unit-resbound``; the bench's access checks in every run
   * - G2
     - The interface bounded a walk by ten operations, where ten loads
       leave the walk's read behind the queue, up to 15 operations.
     - serious
     - The interface counts loads (nine ahead of the walk's own) and adds
       the queue to the read.
     - ``make unit-walkturn``: every wait in loads and cycles
   * - G3
     - Two new lanes and a PAGE_MAP meet at a bank. The MAP sets the turn,
       lane 1 takes it, and the next PAGE_MAP beats lane 3, though the
       interface promised the walk ahead of later PAGE_MAPs when no other
       walk waited.
     - serious
     - The promise holds when no other walk wants the bank.
     - the reference model refuses such a PAGE_MAP only when no other
       walk covers the bank; ``walk_before_map`` in the ``ordering`` run.
       The model's branch with another walk at the bank is never reached
       by the bench.
   * - G4
     - The victim rule was unclear about which slot each exclusion reads,
       and the idle control lane holds back the line of sequence 0.
     - minor
     - The specification says that slot 0 feeds the count-down lane and
       slot 1 the next-use exclusion, each qualified by its own valid bit,
       and states the control lane's compare, which stays (row K4).
     - ``make unit-seqtab``
   * - G5
     - The commit bound had no figure, and the interface said "its own
       operation" where the specification said "its own load".
     - serious
     - 4 core cycles from the head of the commit queue, 16 where answers
       are held back; the ``cpl_ready`` stalls list a commit waiting at its
       bank.
     - every run checks each refused completion at ``cpl_ready``; the
       ``commits_meet_turns`` case of ``residency_access`` meets its bound
       exactly and catches the walk turn ahead of a COMMIT; ``make
       unit-walkturn`` checks every COMMIT's lost loads
   * - G6
     - "At most one APB load in any 48 cycles" fails at 1.0 GHz, where
       accesses can come 39 cycles apart.
     - minor
     - One access in any 39 core cycles at 1.0 GHz and 47 at 1.2 GHz. The
       crossbar's bound counts MAP and lane loads only, so it assumes
       nothing about A.
     - ``a_walk_bound`` in every run
   * - G7
     - A COMMIT stream takes loads from a PAGE_MAP stream too, so "every
       second load" did not hold.
     - minor
     - The share is stated of the loads that no COMMIT or APB load takes.
     - ``make unit-walkturn`` (PAGE_MAP loads lost to lanes at most 1)
   * - G8
     - "Load" had two meanings, and the cycle figures disagreed.
     - minor
     - One meaning, the bank register taking a request; 2 x (10 + C + A)
       + 2 cycles while answers flow and 8 x (10 + C + A) + 8 where they
       are held back.
     - ``make unit-walkturn``, ``make unit-walkturn-answers``
   * - G9
     - The claim that the access bound counts commits as the walk bound
       does was wrong.
     - minor
     - Removed.
     - none needed
   * - G10
     - The claim that the rotation adds no gate level was not shown.
     - minor
     - The invariant that a walk turn finds a lane (``a_walk_turn_lane``)
       is stated, and the claim rests on the grant ends' slack.
     - run record 36
   * - G11
     - The reset of the turn registers and a stale APB turn after an APB
       reset were not stated.
     - minor
     - The engine reset clears them. A stale APB turn lets one access pass
       one commit without a lost load, within the commit bound.
     - ``make unit-walkturn-reset``; the ``resets`` run
   * - G12
     - The 1.2 GHz grade is not in the requirements.
     - minor
     - Not adopted. The grade is the plan's (speed grade), and its limits
       are locked.
     - none
   * - K1
     - Lanes that read other banks back to back hold a bank's answers back
       at the answer arbitration, and a walk waits 10 loads but 26 core
       cycles, more than the 2 x (10 + C + A) + 2 of a stream.
     - minor
     - The specification gives the bound for held-back answers, eight
       cycles a load.
     - ``make unit-walkturn-answers``
   * - K2
     - The plan's case of the stale compare (the last sequence counted
       down) does not occur: the empty slot holds the number shifted down
       from slot 1, 0 after a drain.
     - minor
     - The specification and the unit case state what the design does.
     - ``make unit-seqtab-victim-2-2``
   * - K3
     - The 2.2 turn's mutants were judged without ``--assert``, which does
       not turn Verilator 5.046's assertions off, so the claim that they
       ran without assertions may not have held.
     - minor
     - The 2.3 unit bench builds its mutants with ``--no-assert`` and fails
       if a crossbar assertion fires.
     - ``make unit-walkturn-mutants``, ``make
       unit-walkturn-mutants-rotation``
   * - K4
     - The control lane compares sequence 0 while idle, so the line of
       sequence 0 is never a victim then; the cache model qualifies that
       compare.
     - minor
     - Not changed: it never leaves a fill without a victim and changes no
       value at the ports. Listed as a difference between model and
       design.
     - ``make proof-victim``
   * - K5
     - The tie-high nets of the spare groups drive no load.
     - minor
     - Sign-off's structure check passes them, as it passes the unused
       spares' open outputs.
     - sign-off structure check (run record 37)

Release 2.3.1 review
====================

Release 2.3.1 adds the production-test data of the 2.3 layout and changes
no silicon. Rows P1 to P9 come from the review of the plan's section on
release 2.3.1, and rows T1 to T7 from the work.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - P1
     - A sample that chooses the top-off targets reads near 99% while the
       whole list stays near 95 to 96%.
     - serious
     - The top-off draws its targets from the whole remaining list with
       ``target_seed``. The frozen set is graded on a fresh sample drawn
       with ``grade_seed`` (8,000 stuck-at, 4,000 transition), and the
       intervals come from that sample alone.
     - ``make fault-grade``; run record 40 gives both seeds
   * - P2
     - With macro outputs unknown, macro inputs unobserved and one pulse,
       about 19,000 faults are called untestable that a write, read and
       capture can test.
     - serious
     - Untestable only by a proof on a model at least as capable as the
       circuit (macro reads free, macro inputs and clock-gate enables
       observed). The rest are blocked by the procedure and stay in the
       denominator. Macro patterns and BIST credit are added.
     - the grade's classes by unit and by limit (specification, section
       Fault grade); ``make atpg-frames-check``
   * - P3
     - The slow-to-rise fault on the input buffer of ``sched_data[5]`` gets
       a pattern from a one-frame model, but the procedure holds the port
       across launch and capture.
     - serious
     - Two frames for launch off capture with equal inputs, three for
       macro patterns.
     - ``make atpg-frames-check`` (``hold20367/A`` blocked in two frames,
       a bank compare input tested in three) and
       ``make atpg-frames-check-bad``
   * - P4
     - Serial four-state simulation of 1,015 cycles a pattern would take
       about 42 hours before the top-off.
     - serious
     - The load is placed in the flops and only the capture is simulated.
       Chain faults are credited through the flush and whole patterns.
       The simulator was measured at 0.15 to 0.2 s a pattern and fault, so
       the evaluator grades the scan patterns. Both agree on every pair
       of 201 faults and 64 patterns.
     - ``make fault-compare``, ``make fault-compare-bad``; run record 40
       (speeds, comparison, run times)
   * - P5
     - A part sorted to the base grade fails every at-speed pattern timed
       at 0.833 ns.
     - serious
     - One pattern set with two timing sets, ``core_clk`` at 0.833 ns and
       1.0 ns, both read back, and timed capture and BIST at both periods.
     - ``make stil-readback``; ``make timed`` (run record 41)
   * - P6
     - The TCK request drifts against ``core_clk`` in the timed BIST run,
       so a first synchronizer stage sees setup and hold violations.
     - minor
     - The first stages are listed, and their violations are counted and
       stated. Any other violation fails a run.
     - ``tests/cases/timed_first_stages.txt``; ``make timed-first-stage``;
       run record 41
   * - P7
     - The macro models have no delays and their Liberty is typical only.
     - minor
     - The timed runs leave the macros untimed and say so.
     - run record 41
   * - P8
     - The memory fault classes of March C- cannot be cited from the
       references on fault simulation.
     - minor
     - No citation. The specification says only that BIST covers the
       arrays.
     - specification, section Fault models
   * - P9
     - Low-activity fill cannot change pseudo-random loads, and capture
       power was to be measured on a few patterns.
     - minor
     - Toggles of every pattern's launch and capture pulses are counted in
       the grade, and the worst of each kind and domain are run with the
       layout's delays for their power and drop.
     - specification, section Test power; run record 42
   * - T1
     - ``u_tap.state[0]`` feeds ``u_tap_reset.stage[0]`` directly on
       chain 10, so both take the same shift bit and the first flop's
       capture is overwritten before the unload.
     - minor
     - Not changed in 2.3.1 (no silicon change). The flop is not an
       observation point of the grade, and a lockup latch or a
       reordered stitch in the next base layers would free it.
     - the model's chain check (``make dft-model``)
   * - T2
     - The repeat fill lowers shift activity, not capture activity: the
       deterministic patterns toggle as much in capture as the random
       loads, so replacing random loads by filled patterns would not lower
       capture power.
     - minor
     - Not needed, since every capture holds the 3% limit. A fill toward
       the next state would be the remedy.
     - run record 42
   * - T3
     - The STIL's load starts with ``scan_en`` rising one vector after the
       last capture edge, so the scan-enable tree switches inside the last
       capture cycle's window.
     - minor
     - Counted in the capture power of every pattern, which still holds
       the limit.
     - run record 42
   * - T4
     - The kit gives every scan-flop and clock-gate check once without a
       condition and once for each state in which the pin matters. The
       unconditional scan-input check fires on a flop whose scan input
       changes while ``scan_en`` is low.
     - minor
     - The timed runs keep the conditional checks only. A scan input made
       late still fails the shift (``make timed-bad``).
     - run record 41
   * - T5
     - With every flop starting unknown, 32 sample faults on scan enables
       show only unknown mismatches in the flush and the whole patterns.
     - minor
     - Not credited. Running each with the faulty flop started at 0 and at
       1 could credit some.
     - run record 40
   * - T6
     - The netlist check of ``make pattern-sim-bad`` sees two swapped flops
       only where they capture different values (16 bits in 20 patterns).
     - minor
     - The expansion's refusal of a changed chain order is the main guard.
     - ``make pattern-sim-bad``
   * - T7
     - The evaluator's three-valued logic works per operator of the cell
       function, and a write to an unknown macro address forgets every
       word.
     - minor
     - Both can only leave a bit unknown, never wrong, and the simulator
       read back every expected bit of the set.
     - ``make stil-readback``

Release 2.4 review
==================

Release 2.4 is a new set of base layers that mends two faults of the 2.3
RTL at a reset. Rows S1 and S2 are the faults, rows S3 to S9 come from
one reviewer who had only the requirements and the changed RTL and
sections, row S10 from the sign-off of the new layout, and rows S11 to
S13 from the test data of the new netlist.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - After a clean BIST run, a Capture-DR of the BIST register within two
       ``tap_tck`` edges after a 32 ns ``core_rst_n`` pulse reads h0003:
       done with pass 0, macro 0 and address 0.
     - serious
     - The status has no reset and changes only at a run's start and its
       first failure, while the acknowledge is low. The crossing waiver
       states that reason.
     - ``bist`` run, status scan at eight reset offsets; ``make
       bench-bist-status-2-3`` (fails on the 2.3 RTL); run record 44
   * - S2
     - A descriptor offered with ``desc_ready`` low before a BIST run falls
       at the end-of-run reset, 2,564 cycles after the start, with no
       transfer.
     - serious
     - The expansion stage and both output entries are cleared by the
       core reset only.
     - ``bist`` run, offer through BIST; ``make bench-issue-offer-2-3``
       (fails on the 2.3 RTL); run record 44
   * - S3
     - With S1 and S2 mended in the RTL alone, the ``bist`` run fails:
       the reference model takes the three descriptors left offered after
       a run as issued without ``ISSUE_EN``.
     - serious
     - The model keeps the descriptors that a run leaves in the issue
       path and takes them after the run until ``ISSUE_EN`` is set again.
       The bench and RTL changes land together.
     - whole bench under the sign-off command
   * - S4
     - Descriptors left offered after a run are not shown by any register.
       If software sets ``ISSUE_EN`` before the copy engines have taken
       and completed them, an old completion of a page matches a new
       migration of that page, whose admission answer then reads admit
       with the copy still running.
     - serious
     - Not changed in the RTL, since the change adds no register. The
       interface and the datasheet's BIST steps state that software sets
       ``ISSUE_EN`` again only once the copy engines have taken and
       completed every descriptor, and why. The README lists the missing
       count as an open item.
     - interface, Test access port; datasheet, Memory BIST
   * - S5
     - The specification's first-failure text still said the status is
       reset by the core reset.
     - minor
     - Corrected.
     - document
   * - S6
     - The ready outputs rise at the 260th ``core_clk`` edge after
       ``core_rst_n`` rises when the synchronizer takes the release at its
       first sample, one edge before the documents said.
     - minor
     - The interface and the datasheet give 260, or 261 where the first
       sample misses the release.
     - document
   * - S7
     - The documents said the completions of descriptors left offered
       after a run are discarded without the condition that ``ISSUE_EN``
       stays 0, and the interface's BIST paragraph left out that the run
       clears the counters, ``IRQ_STATUS`` and the table access registers.
     - minor
     - Both stated, and the datasheet's BIST steps end with setting
       ``ISSUE_EN``.
     - document
   * - S8
     - "Within two TCK cycles of a core reset" does not say when the
       window starts, and with ``tap_tck`` stopped it can be long after
       the reset in time.
     - minor
     - The interface gives the window as the two rising edges of
       ``tap_tck`` after the core drops its acknowledge, three
       ``core_clk`` cycles after ``core_rst_n`` falls.
     - document
   * - S9
     - The register table, the IDCODE rows and the release tables gave the
       values of revision 5, which the 2.4 RTL no longer reads, and the
       metal-change example in the ECO guide used revision 6.
     - minor
     - Revision 6 is in every table, and the example moves to revision 7.
     - document; gate-level TAP run reads h6D4C7001
   * - S10
     - With every flop powering up at 1, the output stage, now cleared by
       the synchronized core reset, offers a descriptor for three cycles
       before the reset reaches it. The bench took two, and the moved
       traffic of the ``reorder`` run then met a two-cycle completion
       refusal that fails its no-refusal check (sign-off gate-level runs).
     - minor
     - The interface leaves every ready and valid output undefined until
       ``core_rst_n`` has been low for four ``core_clk`` cycles, and the
       bench's copy engines take nothing before then. The refusal on the
       moved traffic is listed in the testbench README.
     - sign-off gate-level runs from all ones and from random starts
   * - S11
     - On a machine without python-sat the top-off rounds failed to start,
       and the pattern generator wrote a set of random loads alone (3,927
       patterns, 435,376 faults left) and exited 0. A missing top-off
       script was skipped the same way.
     - serious
     - The generator stops on a failed round or a missing script and
       writes no set.
     - ``make patterns-topoff-bad`` (run record 47)
   * - S12
     - The flush credit bench dropped its clock before raising it, so a
       falling-edge flop fed by ``scan_in`` took the next period's bit.
       Chain 5 of the 2.4 layout starts with one, and the bench's good
       flush differed from the expected unload in 505 bits of that chain.
     - serious
     - The bench shifts with the STIL's shift vector (``scan_in`` at the
       start, strobe, rise, fall). Chains of rising-edge flops see no
       difference.
     - good flush of ``make fault-flush-credit``; ``make
       fault-flush-bad``
   * - S13
     - The 2.4 netlist drives ``scan_out[15]`` through an assign, which the
       test model refused.
     - minor
     - The model joins the two names of the net and keeps the port's.
     - ``make pattern-sim`` compares every bit of chain 15
