# Dholak-KVC

Dholak-KVC is a KV-cache page offload and prefetch engine for a disaggregated
decode accelerator, one per HBM3E stack. It keeps the residency of 4,096
KV-cache pages of up to 512 decode sequences, walks each resuming sequence's
page list, issues page migrations between on-chip SRAM, HBM and host memory in
deadline order, and answers the batch scheduler's admission queries from a
512-bit ready vector. It is one flat block, `dholak_kvc`, in ASAP7, with 13
SRAM macros, full scan in 16 chains and March C- memory BIST through an IEEE
1149.1 TAP. One layout serves two speed grades, sorted at test: 1.2 GHz for
stacks at the HBM3E 9.6 Gb/s pin rate, and the 1.0 GHz base grade.

Release 2.4 is a new set of base layers for the 2.3 design. It keeps the
BIST result through a core reset, so that a TAP capture just after one reads
the finished run and never a failure on good memories, and it keeps a
descriptor offered to the copy engines through a BIST run until they take
it. It carries revision 6 (IDCODE h6D4C7001, APB `ID` h4B564306), and its
scan patterns and their expected responses are made anew for its netlist.

![Routed layout of release 2.4](doc/layout.png)

## Targets and results

The layout, the sign-off figures and the views are those of release 2.4
(tag `v2.4`, sign-off inputs of commit `9a715ea`): run record 45 for the
layout and sign-off, 46 for the views and the gate-level runs, 47 for the
test data and 48 for the release. A clean
`make signoff SIGNOFF_FLAGS=--release` from a fresh clone rebuilt the
layout with the base-layer digest matched, gave SIGNOFF PASS at both grades
in release runs (29 checks each) and passed the project's scripts, the
simulation of every committed pattern on the rebuilt netlist included.

| Target | Required | 1.2 GHz grade | 1.0 GHz grade |
|---|---|---|---|
| Core clock | 0.833 ns and 1.0 ns at SS, 0.63 V, 100 C, 5% OCV | setup +12.4 ps (`cpl_data[18]`), +579.8 ps in shift | +148.5 ps (capture), +179.4 ps (func) |
| Hold | clean at FF and SS | +8.2 ps at FF (`sched_data[19]`) | +8.2 ps at FF |
| Modes, crossings, port budgets | func, shift, capture, bist clean; asynchronous APB and TCK | every slack, crossing and sdc item passes | the same |
| Throughput | 1 descriptor, 1 admission, 2 residency updates a cycle; 1 descriptor with out-of-order completions | 1.0, 1.0, 2.0; 1.0 (`reorder`) | the same |
| Residency-table access over APB | a bounded wait | within 11 `apb_pclk` cycles in every run | the same |
| Walk at a bank | a bounded wait (specification, walk bound) | within ten PAGE_MAP or lane loads, plus commits and table accesses, in every run and unit case | the same |
| BIST result and descriptor offer across a reset | interface, Test access port and Conventions | a capture after a core reset at eight offsets reads the finished run; an offer held through a BIST run is taken after it | the same |
| IR drop | 2.4% at the workload | 1.73% on 70.01 mW | 1.46% on 58.79 mW |
| Outline, pins, layers | frozen at RTL freeze; M1 to M7 signal, M8 and M9 power | 168.21 um square, pins of 2.2, signal on M2 to M7 | the same layout |
| Cells, Vt mix | about 50,000 placed, 100,000 ceiling; SLVT at most 32% | 74,450 placed (1,911 spare and tie cells); 3.8% SLVT | the same layout |
| Scan and BIST | 16 chains, every chain shifts; BIST names a stuck macro and address | 16 of 16 chains shift; IDCODE h6D4C7001; clean BIST and stuck bits named at 0.833 ns | the same netlist |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 control | 99.6% and 99.4%; 30 of 30, 18 of 20 control | the same RTL |
| DRC, LVS | clean | clean | the same layout |
| Stuck-at test coverage | at least 98% on the lower bound of its 95% interval | 88.31% (87.58 to 89.01) on 8,000 sampled faults without the flush and whole-pattern credits, not run on 2.4; pending | the same patterns |
| Transition test coverage | at least 90% on the lower bound | 75.68% (74.30 to 77.01) on 4,000 sampled faults, pending | the same patterns |
| Scan patterns | STIL for both grades, read back | 5,325 patterns, 54.02 ms at the 10 ns shift clock; every bit read back at both timing sets | 54.02 ms |
| Timed runs | shift at both corners; capture and BIST at both periods; violations only on listed first stages | every run passes, no violation, equal to its zero-delay run | the same |
| Test power | static drop at most 3% | not run on 2.4; on 2.3 worst capture 102.3 mW, 2.21% (run record 42) | not run on 2.4 |

## Open items

`signoff/pending` holds two rows of the project's own. For
`transition_test_coverage` the procedure blocks 746 of the 4,000 sampled
transition faults (486 on the scan path, 213 at the macro reads and
inputs), which caps the transition test coverage near 81.0%. Launch off
shift and a bypass of the macro read data in `scan_mode` would lift it
(specification, section Fault grade). `stuck_at_test_coverage` stands
until the flush and whole-pattern credits are run on the 2.4 netlist.
The flush credit took 86 minutes in four runs on 2.3 and needs the machine
to itself, because each run's memory grows past 10 GB with its rounds; on
2.3 the two credits took 796 of the sampled faults and the stuck-at target
was met.
These limits are also listed where they belong.

- No register counts the descriptors that a BIST run leaves offered. If
  software sets `ISSUE_EN` before the copy engines have taken and
  completed them, an old completion can match a new migration of the same
  page; the interface states the rule (review row S4).
- The `reorder` run allows no refused completion, and on traffic moved by
  four more random draws a COMMIT that waits two cycles at its bank makes
  `cpl_ready` fall for two cycles, on this RTL and on 2.3 alike (testbench
  README). The bench's copy engines take nothing in the first four cycles
  of the power-up reset, which the interface leaves undefined.
- The BIST status case sweeps the core reset over eight offsets and leaves
  about 3 ns at the start and 6 ns at the end of the window unvisited. It
  accepts h0007 and h0001 alike, and a descriptor left offered after a run
  is compared with the one offered before it for the first of three only.
- The hold margin is +8.2 ps at FF on the schedule and completion inputs.
- In the 2.4 layout 14 routed ends of the bank registers have less than
  105 ps at 1.2 GHz, so a spare fix through them from a second spare group
  closes only at the base grade (specification, Spare groups).
- Two of the four hand-made mutants of the 2.2 turn (the turn dropped at an
  APB-turn load, the turn given to the next lane) survive the top-level
  bench, whose descriptor timing cannot resolve one load. The crossbar's
  unit bench catches all four with its assertions off (`make
  unit-walkturn-mutants`).
- The top-level check of every completion at `cpl_ready` is too loose to
  see one lost load; only the directed case `commits_meet_turns` does.
- The control lane's idle compare holds back the line of sequence 0 from
  the victim choice; the cache model does not (review row K4).
- SRAM-based figures (slack through the macros, their power, IR drop) are
  estimates, because the macros have typical-only abstract views. The timed
  runs leave the macros untimed.
- The test power was not run again on the 2.4 layout (77 minutes for the
  capture cases); its figures are those of 2.3.
- `u_tap.ir_shift[0]` shares its shift bit with the next flop on chain 5
  and is never unloaded (specification, section Unknown values).
- 10 of the 5,325 patterns were run with the layout's delays.
- The STIL was parsed only by the project's reader.
- The cache model runs at a scaled-down size outside CI, and the netlist was
  not timed flat under a parent.
- Tags exist in the local repository only.

## Building

The project needs the installed sign-off command `signoff`, the tools that
`tools/README.rst` lists, OpenROAD, Verilator, KLayout, Yosys with sby,
rumur (for `make model`), Python 3 with python-sat (for `make patterns` and
`make fault-grade`) and g++. Outputs go to `build/`.

| Command | Result |
|---|---|
| `make layout` | the 2.4 layout: synthesis, placement, clock tree, routing, fill and GDS (5 minutes, 8 threads) |
| `make signoff` | the layout's base layers against `eco/base_2_4.digest`, sign-off at both grades and the project's scripts; `SIGNOFF_FLAGS=--release` makes both runs release runs |
| `make views` | hand-off views of the layout, read back, and the STIL view read back at both timing sets (14 minutes) |
| `make patterns` | regenerates `dft/patterns.pat` (about 75 minutes, outside CI and sign-off; stops if a top-off round fails) |
| `make fault-grade` | the fault grade of the committed patterns on the sample (5 to 8 minutes; fails while a target is missed) |
| `make timed`, `make test-power`, `make test-power-capture` | the timed netlist runs (about 32 minutes) and the power of the test (7 and 77 minutes) |
| `make unit-walkturn`, `make proof-victim`, `make bench-four-state` | the crossbar's unit bench, the victim proof and the four-state runs |
| `make bench-bist-all` | the `bist` run on the RTL, and on the two 2.3 faults, each of which must fail its own check |
| `make walk-turn-count`, `make grant-slack-final` | the spare count per bank and the slack of the grant's ends |
| `bash .ci/run` | what CI runs on every landing (17.9 minutes on an idle machine, 8 threads, run record 39; 19.1 minutes beside three simulations, run record 48) |

Each release is rebuilt from its commit, and its release note in `runs/`
gives its figures.

| Release | Commit | Command |
|---|---|---|
| 2.4 | `v2.4` | `make signoff`, `make views`, `make fault-grade`, `make timed` (run record 48) |
| 2.3.1 | `2c6a81c` (`v2.3.1`) | `make signoff`, `make views`, `make fault-grade`, `make timed` (run record 43); its digest is `eco/base_2_3.digest` |
| 2.3 | `49cf112` (`v2.3`) | `make signoff`, `make views` (run record 39) |
| 2.2 | `9ca2428` (`v2.2`) | `make signoff`, `make metal-views`, `make metal-scripts` (run record 35) |
| 2.1 | `a82d487` (`v2.1`) | `make signoff`, `make views`, `make gate-results` (run record 30) |
| 2.0 | `9742145` (`v2.0`) | the same (run record 26) |
| 1.1 | `3cfc2d8` (`v1.1`) | `make signoff`, `make eco-views`, `make eco-gate-results` (run record 22) |
| 1.0 | `a9bdd98` (`v1.0`) | `make signoff`, `make views`, `make gate-results` (run record 17) |

The documents are `doc/specification.rst`, `doc/interface.rst`,
`doc/integration.rst` (datasheet), `doc/design_review.rst`,
`eco/README.rst`, `tb/README.rst` and `tools/README.rst`.
