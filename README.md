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

Release 2.2 is a fix in metal alone on the base layers of release 2.1. It
sets revision 4 (IDCODE h4D4C7001, APB `ID` h4B564304) by moving six pins
between the cells of their tie pairs, and it settles the sequence table's
four-state assertion failure, which a proof shows is no design fault. It
adds, removes, resizes and moves no cell.

![Routed layout of release 2.2](doc/layout.png)

## Targets and results

The figures are those of release 2.2 from the whole sign-off runs with
`--record` of `dholak_kvc_1200_eco` and `dholak_kvc_eco` on the main build
(run record 33) and from the project's scripts on the fixed netlist (run
record 34). They equal those of the 2.1 layout to the last digit, and a clean
`make signoff` of commit `d785090`, the inputs of the release, repeated them
at all four levels with SIGNOFF PASS, the base-layer digest matched and the
project's scripts passing on both netlists (run record 35).

| Target | Required | 1.2 GHz grade | 1.0 GHz grade |
|---|---|---|---|
| Core clock | 0.833 ns and 1.0 ns at SS, 0.63 V, 100 C, 5% OCV | setup +22.0 ps (`cpl_data[8]`), +602 ps in shift | +173.4 ps (capture), +189.0 ps (func) |
| Hold | clean at FF and SS | +8.2 ps at FF (`cpl_data[10]`) | +8.2 ps at FF |
| Modes, crossings, port budgets | func, shift, capture, bist clean; asynchronous APB and TCK | every slack, crossing and sdc item passes | the same |
| Throughput | 1 descriptor, 1 admission, 2 residency updates a cycle; 1 descriptor with out-of-order completions | 1.0, 1.0, 2.0; 1.0 (`reorder`) | the same |
| Residency-table access over APB | a bounded wait | within 11 `apb_pclk` cycles in every run | the same |
| IR drop | 2.4% at the workload | 1.86% on 69.64 mW | 1.56% on 58.48 mW |
| Outline, pins, layers | frozen at RTL freeze; M1 to M7 signal, M8 and M9 power | 168.21 um square, pins and base layers of 2.1, signal on M2 to M7 | the same layout |
| Metal-only fix | no cell added, removed, resized or moved | 0, 0, 0 and 0; 12 nets rerouted (goal 15) | the same |
| Cells, Vt mix | about 50,000 placed, 100,000 ceiling; SLVT at most 32% | 74,309 placed (1,755 spare and tie cells); 4.0% SLVT | the same layout |
| Scan and BIST | 16 chains, every chain shifts; BIST names a stuck macro and address | 16 of 16 chains shift; IDCODE h4D4C7001; clean BIST and stuck bits named | the same netlist |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 control | 99.6% and 99.4%; 30 of 30, 18 of 20 control | the same RTL |
| DRC, LVS | clean | clean | the same layout |

## Open items

`signoff/pending` is empty. These limits are also listed where they belong.

- The walk bound is not in release 2.2. A stream of PAGE_MAPs to one bank
  still holds back every walk that reaches it (interface, APB). The walk
  turn that bounds it to 10 loads of the bank is verified in RTL
  (`eco/next_base/`), but it needs 599 gates and 48 flops, and the spare
  groups within reach of the bank registers hold 468 usable gates
  (specification, fix in metal of release 2.2; run record 32). It waits for
  the next base-layer change. Its bound also needs a PAGE_MAP stream
  without pauses (`make unit-walkturn-gaps`, a known miss; review row R2).
- The hold margin is +8.2 ps at FF on the completion inputs.
- In four-state simulation the victim of a fill with a stale count-down
  compare is unknown, and the simulator takes line 0 (run record 31).
- SRAM-based figures (slack through the macros, their power, IR drop) are
  estimates, because the macros have typical-only abstract views.
- The cache model runs at a scaled-down size outside CI, the netlist was not
  timed flat under a parent, and the netlist benches run without delays.
- Tags exist in the local repository only.

## Building

The project needs the installed sign-off command `signoff`, the tools that
`tools/README.rst` lists, OpenROAD, Verilator, KLayout, Yosys with sby,
rumur (for `make model`) and Python 3. Outputs go to `build/`.

| Command | Result |
|---|---|
| `make layout` | the 2.1 layout: synthesis, placement, clock tree, routing, fill and GDS |
| `make metal-layout` | the 2.2 fix drawn on it after the base-layer digest check |
| `make signoff` | both, each signed off at both grades, with the project's scripts on both netlists |
| `make views`, `make metal-views` | hand-off views of the 2.1 and 2.2 layouts, read back |
| `make unit-walkturn`, `make proof-victim`, `make bench-four-state` | the walk turn's unit bench, the victim proof and the four-state runs |
| `bash .ci/run` | what CI runs on every landing (25.5 minutes on an idle machine, 8 threads, run record 35) |

Each release is rebuilt from its commit, and its release note in `runs/`
gives its figures.

| Release | Commit | Command |
|---|---|---|
| 2.2 | `9ca2428` (`v2.2`) | `make signoff`, `make metal-views`, `make metal-scripts` (run record 35) |
| 2.1 | `a82d487` (`v2.1`) | `make signoff`, `make views`, `make gate-results` (run record 30) |
| 2.0 | `9742145` (`v2.0`) | the same (run record 26) |
| 1.1 | `3cfc2d8` (`v1.1`) | `make signoff`, `make eco-views`, `make eco-gate-results` (run record 22) |
| 1.0 | `a9bdd98` (`v1.0`) | `make signoff`, `make views`, `make gate-results` (run record 17) |
 The
documents are `doc/specification.rst`, `doc/interface.rst`,
`doc/integration.rst` (datasheet), `doc/design_review.rst`,
`eco/README.rst`, `tb/README.rst` and `tools/README.rst`.
