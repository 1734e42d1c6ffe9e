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

Release 2.3 is a new set of base layers. It bounds the wait of every walk
at a residency bank whatever the PAGE_MAPs to it, with a rotation among the
waiting walker lanes and a walk turn, takes the sequence table's victim
choice off a stale compare, and gives the spare groups a tie-high and a new
gate mix. It carries revision 5 (IDCODE h5D4C7001, APB `ID` h4B564305).

Release 2.3.1 adds the production-test data of the 2.3 layout and changes no
silicon: the scan test procedure, 5,401 scan patterns with their expected
responses in STIL for both grades, their stuck-at and transition fault grade,
timed netlist runs with the layout's delays, and the power of the test.

![Routed layout of release 2.3](doc/layout.png)

## Targets and results

The layout, the sign-off figures and the views are those of release 2.3
(run records 37 to 39). A clean `make signoff` of commit `28a724d`, the
sign-off inputs of release 2.3.1, rebuilt the layout with the base-layer
digest matched, gave SIGNOFF PASS at both grades with the same figures and
passed the project's scripts, the simulation of the committed patterns on
the rebuilt netlist included, and `--release` passes at both grades (run
record 43). The test rows come from run records 40 to 42.

| Target | Required | 1.2 GHz grade | 1.0 GHz grade |
|---|---|---|---|
| Core clock | 0.833 ns and 1.0 ns at SS, 0.63 V, 100 C, 5% OCV | setup +16.7 ps (`cpl_data[24]`), +611 ps in shift | +149.1 ps (capture), +183.7 ps (func) |
| Hold | clean at FF and SS | +7.9 ps at FF (`cpl_data[19]`) | +7.9 ps at FF |
| Modes, crossings, port budgets | func, shift, capture, bist clean; asynchronous APB and TCK | every slack, crossing and sdc item passes | the same |
| Throughput | 1 descriptor, 1 admission, 2 residency updates a cycle; 1 descriptor with out-of-order completions | 1.0, 1.0, 2.0; 1.0 (`reorder`) | the same |
| Residency-table access over APB | a bounded wait | within 11 `apb_pclk` cycles in every run | the same |
| Walk at a bank | a bounded wait (specification, walk bound) | within ten PAGE_MAP or lane loads, plus commits and table accesses, in every run and unit case | the same |
| IR drop | 2.4% at the workload | 1.86% on 69.47 mW | 1.57% on 58.34 mW |
| Outline, pins, layers | frozen at RTL freeze; M1 to M7 signal, M8 and M9 power | 168.21 um square, pins of 2.2, signal on M2 to M7 | the same layout |
| Cells, Vt mix | about 50,000 placed, 100,000 ceiling; SLVT at most 32% | 73,920 placed (1,911 spare and tie cells); 3.7% SLVT | the same layout |
| Scan and BIST | 16 chains, every chain shifts; BIST names a stuck macro and address | 16 of 16 chains shift; IDCODE h5D4C7001; clean BIST and stuck bits named at 0.833 ns | the same netlist |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 control | 99.6% and 99.4%; 30 of 30, 18 of 20 control | the same RTL |
| DRC, LVS | clean | clean | the same layout |
| Stuck-at test coverage | at least 98% on the lower bound of its 95% interval | 98.43% (98.13 to 98.69) on 8,000 sampled faults; fault coverage 96.95% | the same patterns |
| Transition test coverage | at least 90% on the lower bound | 74.96% (73.58 to 76.31) on 4,000 sampled faults, pending | the same patterns |
| Scan patterns | STIL for both grades, read back | 5,401 patterns, 54.79 ms at the 10 ns shift clock; every bit read back at both timing sets | 54.79 ms |
| Timed runs | shift at both corners; capture and BIST at both periods; violations only on listed first stages | every run passes, no violation, equal to its zero-delay run | the same |
| Test power | static drop at most 3% | worst capture 102.3 mW, 2.21% (113.6 mW, 2.31% without delays); shift 11.64 mW, 0.24% | 89.6 mW, 1.87% |

## Open items

`signoff/pending` holds one row of the project's own,
`transition_test_coverage`: the procedure blocks 763 of the 4,000 sampled
transition faults (480 on the scan path, 250 at the macro reads and inputs),
which caps the transition test coverage near 80.6%. Launch off shift and a
bypass of the macro read data in `scan_mode` would lift it (specification,
section Fault grade). These limits are also listed where they belong.

- The hold margin is +7.9 ps at FF on the completion inputs.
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
- `u_tap.state[0]` shares its shift bit with the next flop on chain 10 and
  is never unloaded (review row T1).
- 32 sampled stuck-at faults on scan enables show only unknown values in
  the flush and the whole patterns and are not credited (row T5); the
  simulator was too slow to grade the scan patterns, which the project's
  evaluator grades.
- 10 of the 5,401 patterns were run with the layout's delays, and the STIL
  was parsed only by the project's reader.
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
| `make layout` | the 2.3 layout: synthesis, placement, clock tree, routing, fill and GDS |
| `make signoff` | the layout's base layers against `eco/base_2_3.digest`, sign-off at both grades and the project's scripts |
| `make views` | hand-off views of the layout, read back, and the STIL view read back at both timing sets (11 minutes) |
| `make patterns` | regenerates `dft/patterns.pat` (about 75 minutes, outside CI and sign-off) |
| `make fault-grade` | the fault grade of the committed patterns on the sample (5 to 8 minutes; fails while a target is missed) |
| `make timed`, `make test-power`, `make test-power-capture` | the timed netlist runs (about 32 minutes) and the power of the test (7 and 77 minutes) |
| `make unit-walkturn`, `make proof-victim`, `make bench-four-state` | the crossbar's unit bench, the victim proof and the four-state runs |
| `make walk-turn-count`, `make grant-slack-final` | the spare count per bank and the slack of the grant's ends |
| `bash .ci/run` | what CI runs on every landing (17.9 minutes on an idle machine, 8 threads, run record 39; 23.9 minutes beside a sign-off run, run record 43) |

Each release is rebuilt from its commit, and its release note in `runs/`
gives its figures.

| Release | Commit | Command |
|---|---|---|
| 2.3.1 | `v2.3.1` | `make signoff`, `make views`, `make fault-grade`, `make timed` (run record 43) |
| 2.3 | `49cf112` (`v2.3`) | `make signoff`, `make views` (run record 39) |
| 2.2 | `9ca2428` (`v2.2`) | `make signoff`, `make metal-views`, `make metal-scripts` (run record 35) |
| 2.1 | `a82d487` (`v2.1`) | `make signoff`, `make views`, `make gate-results` (run record 30) |
| 2.0 | `9742145` (`v2.0`) | the same (run record 26) |
| 1.1 | `3cfc2d8` (`v1.1`) | `make signoff`, `make eco-views`, `make eco-gate-results` (run record 22) |
| 1.0 | `a9bdd98` (`v1.0`) | `make signoff`, `make views`, `make gate-results` (run record 17) |

The documents are `doc/specification.rst`, `doc/interface.rst`,
`doc/integration.rst` (datasheet), `doc/design_review.rst`,
`eco/README.rst`, `tb/README.rst` and `tools/README.rst`.
