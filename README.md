# Dholak-KVC

Dholak-KVC is a KV-cache page offload and prefetch engine for a disaggregated
decode accelerator, one per HBM3E stack. It keeps the residency of 4,096
KV-cache pages of up to 512 decode sequences, walks each resuming sequence's
page list, issues page migrations between on-chip SRAM, HBM and host memory in
deadline order, and answers the batch scheduler's admission queries from a
512-bit ready vector. It is one flat block, `dholak_kvc`, in ASAP7 at 1.0 GHz,
with 13 SRAM macros, full scan in 16 chains and March C- memory BIST through an
IEEE 1149.1 TAP.

![Routed layout](doc/layout.png)

## Targets and results

Every figure below comes from the whole sign-off run (`signoff run` with
`--record`) on the layout of commit `0d2dc21`, run record 15, or from the
project's own scripts on the routed netlist of that run (run records 15 and
16), unless the row names another run. Later commits change no input of the
layout: they add documents, tests and the scripts that read the results.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C with 5% OCV | setup slack +66.4 ps at SS (func and capture), +88.8 ps (bist), +571 ps (shift) | 15, `0d2dc21` |
| Hold | clean at FF and SS | +11.8 ps at FF (shift, capture), +12.4 ps (func, bist), +32.5 ps at SS | 15, `0d2dc21` |
| Modes | func, shift, capture, bist clean | all four pass setup and hold at SS, TT and FF (96 of 96 slack items) | 15, `0d2dc21` |
| Other clocks | APB 100 MHz, TCK 25 MHz, asynchronous | timed; every crossing bounded at 1.0 ns, 14 of 14 crossing items pass | 15, `0d2dc21` |
| Uncertainty | 30 ps setup, 10 ps hold | in every mode's constraints (sdc check, 44 of 44 items) | 15, `0d2dc21` |
| Port budgets | west 400 ps, east 550 ps, APB 5 ns | sdc check passes; port registers within 8.4 ps of the mean arrival | 15, `0d2dc21` |
| `scan_en` timing | timed at sign-off, settle time stated | free in `shift`, worst enable pin +5.506 ns at SS; the tester allows 0.27 ns before the launch edge | 15, `0d2dc21` |
| Outline | square, fixed at RTL freeze at 52% starting utilization | 168.21 um square (28,295 um2), fixed at 51.8% at RTL freeze; 54.2% with the closure's sequence table at the same outline | 10, `2c2e9f6`; 15, `0d2dc21` |
| Routing layers | M1 to M7 signal, M8 and M9 power | signal on M2 to M7, M8 and M9 supply only | 15, `0d2dc21` |
| Vt mix | SLVT at most 32% of cells | 2.0% (1,346 of 68,871) | 15, `0d2dc21` |
| Scan | 16 chains within two flops, stitches at most 80 um | 994 to 995 flops a chain, 7 lockup latches; longest stitch 74.2 um on the final layout of run 15 (floorplan and scan check), 74.4 um on its placement (run 14) | 14 and 15, `0d2dc21` |
| Scan shift simulation | every chain shifts | 16 of 16 chains pass on the routed netlist | 16, `0d2dc21` |
| BIST on the final netlist | passes clean, names a stuck macro and address | clean pass; stuck bits in bank 6, sequence macro 1 and the FIFO reported with macro and address | 16, `0d2dc21` |
| Supply | VDD and VSS bumps on a 50 um pitch | 16 bumps, alternating | 15, `0d2dc21` |
| IR drop | under 3% at 1.25 times the workload (2.4% at the workload) | 1.50% (10.5 mV) on the `reorder` run's 58.14 mW; 1.50% on the `workload` run's 58.02 mW; each SRAM at least 2.82 mW | 13 and 15, `0d2dc21` |
| Throughput | 1 descriptor, 1 admission, 2 residency updates a cycle | 1.0, 1.0 and 2.0 (`workload` run) | 15, `0d2dc21` |
| Out-of-order completions | 1 descriptor a cycle (`reorder` run) | 1.0 descriptors, 1.0 admissions and 1.9998 residency updates a cycle; 0.9932 on the frozen RTL | 11, `40f3fe1` and `6fe8d63`; 15 |
| One missing sequence alone | 1 descriptor a cycle | 1.0 | 15, `0d2dc21` |
| Cells | about 50,000 placed (estimate), 100,000 ceiling | 58,028 synthesized, 68,871 placed at queue depth 48 (the planned size) | 00, `40f3fe1`; 15, `0d2dc21` |
| Coverage | 90% of lines and branches | 99.6% lines, 99.2% branches | 15, `0d2dc21` |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30; 18 of 20 control, the two left proved equivalent (17 of 20 in run 15, before the case that catches the third) | 15, clean `make signoff` of `a9bdd98` |
| DRC and LVS | clean | 0 router and 0 DRC markers; LVS 7 of 7 | 15, `0d2dc21` |

The placed cell count is above the 50,000 estimate. The queue depth, the
sizing parameter, is at its lowest accepted value of 48 (run record 00), and
the planned size is the count measured there.

## Release 1.0

Release 1.0 is commit `a9bdd98`, tagged `v1.0`. Its figures are those of the
table above. `make signoff` on a clean checkout of that commit rebuilt the
block in 38 minutes on 8 threads and gave SIGNOFF PASS with the recorded
figures, and the project's own scripts passed on the rebuilt netlist.
`signoff run signoff/dholak_kvc.toml --release` on the same build gave
SIGNOFF PASS with 29 checks passed (run record 15). Later commits leave
the RTL, testbench and layout scripts of 1.0 as they are: release 1.1 adds
its changes as patches and an ECO stage.

To rebuild the release, check out `v1.0` and run `make signoff`. `make views`
then writes the hand-off views of `doc/integration.rst` into `build/views/`,
and `make gate-results` gathers the scan, TAP and BIST results. The release
note is `runs/17_release_1_0.rst`.

## Release 1.1

Release 1.1 is a functional ECO of the 1.0 layout. The sequence table's
control lane serves the oldest waiting walk end, walk start or table
access, from a registered choice, so every one of them is answered within
141 edges of its own offer, and a sequence-table access over APB within 19
`apb_pclk` cycles while the engine runs. The TAP IDCODE is h2D4C7001
(version 2). The RTL and testbench changes are patches (`eco/rtl.patch`,
`eco/tb.patch`) that make applies to copies in `build/feco/src`, and the ECO
is a scripted stage on the rebuilt 1.0 routed database (`eco/feco.mk`, run
record 19). Its sign-off configuration is `signoff/dholak_kvc_eco.toml`.
The scaled-down cache model (`make model`) follows the 1.1 rule and answers
every control operation within 15 edges of its own offer at its size. That
figure is measured, not a proof of the 141 edges.

Release 1.1 is commit `3cfc2d8`, tagged `v1.1`; this README and the release
note came after it. `make signoff` on a clean
checkout of commit `fd0263d` rebuilt release 1.0 and the ECO in 72 minutes on
8 threads and gave SIGNOFF PASS for both `dholak_kvc` and `dholak_kvc_eco`,
each with its figures within the record, and the project's scripts passed on
both routed netlists. `signoff run signoff/dholak_kvc_eco.toml --release` on
the same build gave SIGNOFF PASS with 30 checks passed and
nothing pending (run record 22). The figures below are those of the whole
sign-off run with `--record` on the ECO layout of commit `7ad1c48` (main
build), which the clean run repeated. Later commits change only the cache
model and documents, which are no input of the layout or of sign-off.

| Target | Required | Release 1.1 (ECO layout) | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS with 5% OCV | setup slack +26.3 ps (sign-off); +5.6 ps in the layout's own sessions | 19 |
| Hold | clean at FF and SS | +2.2 ps (sign-off), all 96 slack items pass; +2.7 ps in the layout's own sessions | 19 |
| Frozen | ports, pins, pin order, outline, placement of the 1.0 layout | 6 of 6 items pass; 593 removed and 86 moved cells listed as exceptions | 19 |
| ECO size | goals from the plan | 990 cells added (at most 1,150), 593 removed (650), 129 start cells resized (400), 3,062 nets rerouted (3,100, derived again after the first repair) | 19 |
| Control wait | bounded from each operation's own offer | 141 edges; worst seen 22, 26 and 13 edges (unit bench), 5 `apb_pclk` cycles (top level) against 567 edges and 54 cycles on 1.0 | 18 |
| Power and IR drop | 2.4% at the workload | 58.21 mW on the `reorder` run, 1.50% (10.5 mV) | 19 |
| Scan | 16 chains within two flops, stitches at most 80 um | 994 to 996 flops a chain, longest stitch 74.8 um | 19, 20 |
| Coverage and mutants | 90%; 26 of 30, 14 of 20 | 99.6% lines, 99.2% branches; 30 of 30, 18 of 20 | 19 |
| Cells | 100,000 ceiling | 58,597 synthesized, 69,268 placed | 19 |

The goal for rerouted nets was first 2,500, from the plan's 2,251 nets
whose pins change. Sign-off counts every net whose wires differ from the
start, and the router also moves the wires of neighbouring nets, which the
plan had left out (run record 19). The goal was derived again with them
after the first repair, which had rerouted 3,758 nets and resized 759 start
cells. The repair was then changed to try threshold swaps first and to
change start cells only on late paths, which gave 3,062 and 129.

Limits of release 1.1:

- The cache model checks the 1.1 rule at a scaled-down size (15 edges
  measured), which is no proof of the 141 edges at full size. It leaves out
  an offer that waits while its request register is full, a walk end and
  another request taken at the same edge, and the RTL's registered one-hot
  choice. Its run and those of seeded faults 3 and 5 take about four
  minutes on four threads, against a five-minute limit.
- Residency-table accesses over APB have no stated bound.
- The hold slack of the ECO layout is +2.2 ps at sign-off, because hold is
  repaired only where it misses. The worst hold path is the scan stitch
  into `u_seqtab.line_tag[3]` from a new flop.
- `eco/procs.tcl` repeats the net and pin listing of `flow/eco.tcl`, which
  stays as released so that 1.0 rebuilds unchanged.

To rebuild release 1.1, check out `v1.1` and run `make signoff`. It rebuilds
1.0, signs it off, applies the ECO and signs off `dholak_kvc_eco`. `make
eco-views` and `make eco-gate-results` then build the views and netlist
results of 1.1 (run records 20 and 21). To rebuild release 1.0, check out
`v1.0` (commit `a9bdd98`) and run `make signoff`. The release note is
`runs/22_release_1_1.rst`.

## Open items and limits

`signoff/pending` is empty. The following are limits of what was checked
for release 1.0, each also listed where it belongs.

- The starting utilization is 54.2%, above the 52% at which the outline was
  fixed at RTL freeze, because the closure's sequence table (eight lines and
  the holding registers) came after the freeze and the outline stays fixed.
  The floorplan check therefore holds the layout to the frozen side and
  prints the utilization instead of judging it. The layout closes.
- Figures that rest on the SRAM macros (slack through them, their power and
  the IR drop) are estimates, because the macros have typical-only, abstract
  views.
- Two mutants survive the mutation check. Both are equivalent mutants with
  proofs (`make proof-mutant`, `make proof-join`), which sign-off's own
  proof does not decide, so every sign-off run lists them.
- Two protocol-model cases (review rows M2 and M4) break a rule of the
  interface on purpose, so the bench replays them checking only what the
  interface still promises (no deadlock, one migration a page).
- The control wait bound of the sequence table (25 edges) is derived and
  asserted in the unit bench, where at most 9 edges were seen, and the
  scaled-down cache model of release 1.0 held a 9-edge bound at its size.
  It is not proved at full size. The bound counts from the answer of a
  request served ahead, so walk ends that keep arriving can hold a table
  access longer (review row T14, 567 edges in run record 18). Release 1.1
  bounds it from each operation's own offer.
- The hand-off netlist was not timed flat under a parent instance, because
  the port nets' parasitics did not join their drivers in the read-back's
  timer (run record 12).
- The scan, TAP and BIST simulations of the netlist ran without delays, and
  no capture pattern was applied (run record 16).
- The ECO stage has not been needed on the signed-off layout; it was run
  once on a scratch copy (run record 08).

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design: pipeline, memories, clocking, resets, modes, test, floorplan, power grid, sizes |
| `doc/interface.rst` | ports, command, descriptor and completion formats, registers, TAP, ordering |
| `doc/integration.rst` | datasheet for chip integration: outline, pins, supply, clocks, port budgets, resets, power, test access, hand-off views |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `tb/README.rst` | the testbench, its runs and the surviving mutants |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/README.rst` | the tools of each step and their versions |

## Building

The project needs the installed sign-off command `signoff` and the tools that
`tools/README.rst` lists (synthesis, place and route, simulation and
equivalence), with OpenROAD, Verilator, KLayout, Yosys with sby, rumur (for
`make model`) and Python 3. Outputs go to `build/`.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make place` | floorplan, power grid, scan swap and stitch, global placement in `build/place/` |
| `make layout` | clock tree, routing, fill and GDS (`build/finish/`, `build/gds/`) |
| `make views` | hand-off GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC and chain file in `build/views/`, read back as a parent would |
| `make gate-results` | scan, TAP and BIST benches on the hand-off netlist |
| `make equivalence` | equivalence of the placed netlist with the RTL |
| `make unit-seqtab` | the sequence table's unit bench and its rates |
| `make proof-mutant`, `make proof-join` | the proofs of the two equivalent mutants |
| `make model` | the Murphi models of the migration protocol (outside CI) |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off run, then the project's scripts |
| `bash .ci/run` | what CI runs on every landing (about 10 to 15 minutes) |
