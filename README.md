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

![Routed layout of release 2.1](doc/layout.png)

## Targets and results

The figures below are those of release 2.1, commit `a82d487`. They come
from the whole sign-off runs with `--record` at both grades on the layout of
the main build, whose inputs have not changed since commit `6dd2c90`, or
from the project's own scripts on the routed netlist (run records 28 and
29), unless a row names another run. A clean `make signoff` of the release repeated them exactly (run record 30).

| Target | Required | 1.2 GHz grade (`dholak_kvc_1200`) | 1.0 GHz grade (`dholak_kvc`) | Run |
|---|---|---|---|---|
| Core clock | 0.833 ns and 1.0 ns at SS, 0.63 V, 100 C with 5% OCV | setup slack +22.0 ps at SS (func, capture, bist; `cpl_data[8]` into `u_completion.port_main[8]`), +602 ps (shift) | +173.4 ps at SS (capture), +189.0 ps (func), +602 ps (shift) | 28 |
| Hold | clean at FF and SS | +8.2 ps at FF (`cpl_data[10]`), +26.1 ps at SS | +8.2 ps at FF, +26.1 ps at SS | 28 |
| Modes | func, shift, capture, bist clean | 96 of 96 slack items pass (SS, TT, FF) | 96 of 96 | 28 |
| Other clocks | APB 100 MHz, TCK 25 MHz, asynchronous | every crossing bounded at 0.833 ns, 14 of 14 crossing items | bounded at 1.0 ns | 28 |
| Uncertainty | 30 ps setup, 10 ps hold | in every mode's constraints (sdc check) | the same | 28 |
| Port budgets | west 400 ps, east 550 ps, APB 5 ns, from the mean arrival | sdc check passes; port registers within 15.2 ps of the mean arrival | the same registers | 28 |
| Throughput | 1 descriptor, 1 admission, 2 residency updates a cycle | 1.0, 1.0 and 2.0 (`workload` run at 0.833 ns) | 1.0, 1.0 and 2.0 at 1.0 ns | 28 |
| Out-of-order completions | 1 descriptor a cycle (`reorder` run) | 1.0 descriptors, 1.0 admissions, 1.9998 residency updates a cycle | the same | 28 |
| Residency-table access over APB | a bounded wait | within 11 `apb_pclk` cycles in every run (worst 5 behind PAGE_MAP streams, `residency_access`) | 6 at 1.0 ns (unit bench) | 28 |
| IR drop | under 3% at 1.25 times the workload (2.4% at the workload) | 1.86% (13.0 mV) on the `reorder` run's 69.64 mW | 1.56% (10.9 mV) on 58.48 mW | 28 |
| SRAM power | at least 3.0 mW (1.2 GHz), 2.5 mW (1.0 GHz) a macro | each at least 3.36 mW | each at least 2.82 mW | 28 |
| Outline | square, frozen at RTL freeze | 168.21 um (28,295 um2), 55.5% starting utilization with the spare cells (54.6% without); pins at their 1.1 positions | the same layout | 28 |
| Routing layers | M1 to M7 signal, M8 and M9 power | signal on M2 to M7, M8 and M9 supply only | the same layout | 28 |
| Vt mix | SLVT at most 32% of cells | 4.0% (2,970 of 74,309) | the same layout | 28 |
| Scan | 16 chains within two flops, stitches at most 80 um | 1,006 or 1,007 flops a chain with 156 spare flops, 9 lockup latches; longest stitch 64.4 um | the same layout | 28, 29 |
| Scan shift simulation | every chain shifts | 16 of 16 chains on the routed netlist | the same netlist | 29 |
| BIST on the final netlist | passes clean, names a stuck macro and address | clean pass at 0.833 ns; stuck bits in bank 6, sequence macro 1 and the FIFO named with macro and address | the same netlist | 29 |
| Cells | about 50,000 placed (estimate), 100,000 ceiling | 58,762 synthesized, 74,309 placed with 1,755 spare and tie cells | the same layout | 28 |
| Coverage | 90% of lines and branches | 99.6% lines, 99.4% branches | the same RTL | 28 |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30; 18 of 20 control, the two left proved equivalent | the same RTL | 28 |
| DRC and LVS | clean | 0 router and 0 DRC markers; LVS 7 of 7 | the same layout | 28 |

The placed cell count is above the 50,000 estimate. The queue depth, the
sizing parameter, is at its lowest accepted value of 48 (run record 00), and
the planned size is the count measured there.

## Release 2.1

Release 2.1 is commit `a82d487`, a new set of base layers for the 2.0
design with the same outline, pins, port budgets, modes, clocks and both
grades. What changed from 2.0:

- A residency-table access over APB now ends within 11 `apb_pclk` cycles
  whatever the traffic at its bank. An APB request that loses one load of a
  bank register to a completion commit or a PAGE_MAP goes first at the next,
  and each client takes its answers round robin over the banks (interface,
  APB; specification, crossbar). The 2.0 crossbar is kept as a failing case
  (`tests/cases/xbar_release_2_0.patch`).
- IDCODE h3D4C7001 (version 3) and APB `ID` h4B564303 (revision h03), each
  bit driven by a kept pair of tie cells that metal alone can reconnect.
- 39 groups of spare cells on a 24 um grid, inserted and fixed at the
  floorplan with dont_touch: 156 scan flops on the chains, 1,404 gates, 156
  hold buffers and 39 tie cells. The floorplan check holds them, and the ECO
  stage document says how a fix in metal alone uses them.
- The hold repair before routing aims the schedule and copy-engine inputs
  at zero instead of 15 ps, because their hold buffers cost the 1.2 GHz
  margin (run record 27); the ECO stage repairs any end under 5 ps on
  extracted wires. The 1.2 GHz setup margin rose from +7.6 ps to +22.0 ps,
  and hold is +8.2 ps where 2.0 had +11.8 ps.
- The testbench left the lock and has two new runs, `residency_access` and
  `workload_access`; the three reset runs are one run, `resets`, to stay
  within twelve runs.

`make signoff` on a clean checkout of commit `a9ebf0e`, whose inputs are
those of the release, standing beside the locked copy, built the 2.1 layout once in 68 minutes on 8 threads on an
otherwise idle machine and gave SIGNOFF PASS for `dholak_kvc_1200` and
`dholak_kvc`, 29 checks each, the lock and the record included, and the
project's scripts passed at both grades (20 of 20 items each).
`signoff run signoff/dholak_kvc_1200.toml --release` and
`signoff run signoff/dholak_kvc.toml --release` on the main build gave
SIGNOFF PASS with 29 checks each, the lock included, and nothing pending
(run record 30).

CI (`.ci/run`) on a clean clone of commit `a9ebf0e`, whose inputs are those
of the release, with an empty home folder, on an otherwise idle machine at
its pinned 8 threads, passed all 9 steps in 1,060 s (17.7 minutes): the
bench with mutants and coverage 319 s, synthesis 11 s, placement 28 s, the
early sign-off of both configurations 466 s, equivalence and its failing
case 169 s, and the floorplan check and its failing cases 66 s.

## Rebuilding the releases

| Release | Commit | Command | Gives |
|---|---|---|---|
| 2.1 | `a82d487` (`v2.1`) | `make signoff`, then `make views` and `make gate-results` | the 2.1 layout with spares, SIGNOFF PASS for `dholak_kvc_1200` and `dholak_kvc`, the project's scripts, the views of both grades (run records 28 to 30) |
| 2.0 | `9742145` (`v2.0`) | `make signoff`, then `make views` and `make gate-results` | the 2.0 layout, SIGNOFF PASS for `dholak_kvc_1200` and `dholak_kvc`, the project's scripts, the views of both grades (run records 24 to 26) |
| 1.1 | `3cfc2d8` (`v1.1`) | `make signoff`, then `make eco-views` and `make eco-gate-results` | release 1.0 rebuilt and signed off, then the ECO of 1.1 on it signed off as `dholak_kvc_eco` (run records 19 to 22) |
| 1.0 | `a9bdd98` (`v1.0`) | `make signoff`, then `make views` and `make gate-results` | release 1.0, SIGNOFF PASS for `dholak_kvc` at 1.0 GHz (run records 15 to 17) |

Each release's own figures are in its release note: `runs/17_release_1_0.rst`,
`runs/22_release_1_1.rst`, `runs/26_release_2_0.rst` and
`runs/30_release_2_1.rst`. The tags exist in the local repository; where
they are not carried, the commits serve.

## Open items and limits

`signoff/pending` is empty. The following are limits of release 2.1, each
also listed where it belongs.

- A stream of PAGE_MAPs to one bank faster than the bank serves them still
  holds back every walk that reaches that bank (interface, APB; review row
  B4). No bound is given for walks.
- The access bound's derivation reaches its 64 core cycles exactly in the
  worst case, with 6 core cycles to spare against the 11 `apb_pclk` cycles
  (review row B1).
- The hold margin is +8.2 ps at FF, on the completion inputs, whose hold
  repair before routing aims at zero (run record 27).
- A fix through spare cells pays 60 to 105 ps a gate level at the slow
  corner, so a fix on a path with less slack closes only at the 1.0 GHz
  grade. The two `apb_pclk` groups stand 23 to 45 um from the 2.1 APB
  flops, and spare flops have no reset. No metal-only ECO has been run.
- Under the four-state simulator the `workload`, `reorder` and
  `workload_access` runs end with BENCH PASS, but the sequence table's
  assertion `a_victim_exists` fails there, on 2.0 as well; Verilator with
  assertions finds nothing. The likely cause, a comparison with an
  unknown sequence number of an idle stage, is not proven.
- Figures that rest on the SRAM macros (slack through them, their power and
  the IR drop) are estimates, because the macros have typical-only, abstract
  views.
- Two mutants survive the mutation check. Both are equivalent mutants with
  proofs (`make proof-mutant`, `make proof-join`), which sign-off's own proof
  does not decide.
- The cache model checks the sequence table's control lane at a scaled-down
  size (15 edges from the own offer), which is no proof of the 141 edges at
  full size, and runs close to its five-minute limit. `make model` is
  outside CI.
- The hand-off netlist was not timed flat under a parent instance, and the
  scan, TAP and BIST simulations of the netlist ran without delays.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design: pipeline, memories, clocking and speed grades, resets, modes, test and revision code, floorplan, power grid, spare cells, sizes |
| `doc/interface.rst` | ports, command, descriptor and completion formats, registers, TAP, ordering; the same at both grades |
| `doc/integration.rst` | datasheet for chip integration: outline, pins, supply, clocks, port budgets, resets, power and IR drop at each grade, test access, spare cells and revision code, hand-off views |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `eco/README.rst` | the ECO stage for the next functional change and for fixes in metal alone |
| `tb/README.rst` | the testbench, its runs and the surviving mutants |
| `runs/` | the table of runs, a record of each run that decided something, and the release notes |
| `tools/README.rst` | the tools of each step and their versions |

## Building

The project needs the installed sign-off command `signoff` and the tools that
`tools/README.rst` lists (synthesis, place and route, simulation and
equivalence), with OpenROAD, Verilator, KLayout, Yosys with sby, rumur (for
`make model`) and Python 3. Outputs go to `build/`.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make place` | floorplan, power grid, scan swap and stitch, placement at 0.833 ns in `build/place/` |
| `make structures` | slack of each critical structure on the placed design |
| `make layout` | clock tree, routing, ECO stage, fill and GDS (`build/finish/`, `build/gds/`) |
| `make views` | hand-off GDS, LEF, Liberty per mode and corner, netlist, SPEF, the SDC of both grades and the chain file in `build/views/`, read back as a parent would |
| `make gate-results` | scan, TAP and BIST benches on the hand-off netlist |
| `make equivalence` | equivalence of the placed netlist with the RTL |
| `make unit-seqtab`, `make unit-resbound`, `make unit-resbound-2-0` | unit benches of the sequence table and of residency-table access over APB, on the present and on the 2.0 crossbar |
| `make proof-mutant`, `make proof-join` | the proofs of the two equivalent mutants |
| `make model` | the Murphi models of the migration protocol (outside CI) |
| `make signoff` | everything from a clean checkout to GDS, sign-off at both grades, then the project's scripts |
| `bash .ci/run` | what CI runs on every landing (17.7 minutes on an idle machine, 8 threads) |
