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

![Routed layout of release 2.0](doc/layout.png)

## Targets and results

The figures below are those of release 2.0. They come from the whole sign-off
runs with `--record` at both grades on the layout of the main build (commits
`6c8b10d` and `ebb8ce1`, which differ in documents only), which the clean
`make signoff` of the release repeated within the record (run records 24
and 26), or from the project's own scripts on the routed netlist (run
records 24 and 25), unless a row names another run.

| Target | Required | 1.2 GHz grade (`dholak_kvc_1200`) | 1.0 GHz grade (`dholak_kvc`) | Run |
|---|---|---|---|---|
| Core clock | 0.833 ns and 1.0 ns at SS, 0.63 V, 100 C with 5% OCV | setup slack +7.6 ps at SS (func, capture, bist), +642 ps (shift) | +174.6 ps at SS, +642 ps (shift) | 24 |
| Hold | clean at FF and SS | +11.8 ps at FF, +30.2 ps at SS | +11.8 ps at FF, +30.2 ps at SS | 24 |
| Modes | func, shift, capture, bist clean | 96 of 96 slack items pass (SS, TT, FF) | 96 of 96 | 24 |
| Other clocks | APB 100 MHz, TCK 25 MHz, asynchronous | every crossing bounded at 0.833 ns, 14 of 14 crossing items | bounded at 1.0 ns | 24 |
| Uncertainty | 30 ps setup, 10 ps hold | in every mode's constraints (sdc check, 44 of 44) | 44 of 44 | 24 |
| Port budgets | west 400 ps, east 550 ps, APB 5 ns, from the mean arrival | sdc check passes; port registers within 10.7 ps of the mean arrival | the same registers | 24 |
| Throughput | 1 descriptor, 1 admission, 2 residency updates a cycle | 1.0, 1.0 and 2.0 (`workload` run at 0.833 ns) | 1.0, 1.0 and 2.0 at 1.0 ns | 24 |
| Out-of-order completions | 1 descriptor a cycle (`reorder` run) | 1.0 descriptors, 1.0 admissions, 1.9998 residency updates a cycle | the same | 24 |
| IR drop | under 3% at 1.25 times the workload (2.4% at the workload) | 1.74% (12.2 mV) on the `reorder` run's 69.30 mW | 1.46% (10.2 mV) on 58.21 mW | 24 |
| SRAM power | at least 3.0 mW (1.2 GHz), 2.5 mW (1.0 GHz) a macro | each at least 3.36 mW | each at least 2.82 mW | 24 |
| Outline | square, frozen at RTL freeze | 168.21 um (28,295 um2), 54.5% starting utilization; pins at their 1.1 positions | the same layout | 24 |
| Routing layers | M1 to M7 signal, M8 and M9 power | signal on M2 to M7, M8 and M9 supply only | the same layout | 24 |
| Vt mix | SLVT at most 32% of cells | 3.7% (2,694 of 72,099) | the same layout | 24 |
| Scan | 16 chains within two flops, stitches at most 80 um | 995 or 996 flops a chain, 7 lockup latches; longest stitch 47.3 um | the same layout | 24, 25 |
| Scan shift simulation | every chain shifts | 16 of 16 chains on the routed netlist | the same netlist | 25 |
| BIST on the final netlist | passes clean, names a stuck macro and address | clean pass at 0.833 ns; stuck bits in bank 6, sequence macro 1 and the FIFO named with macro and address | the same netlist | 25 |
| Cells | about 50,000 placed (estimate), 100,000 ceiling | 58,887 synthesized, 72,099 placed | the same layout | 24 |
| Coverage | 90% of lines and branches | 99.6% lines, 99.2% branches | the same RTL | 24 |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30; 18 of 20 control, the two left proved equivalent | the same RTL | 24 |
| DRC and LVS | clean | 0 router and 0 DRC markers; LVS 7 of 7 | the same layout | 24 |

The placed cell count is above the 50,000 estimate. The queue depth, the
sizing parameter, is at its lowest accepted value of 48 (run record 00), and
the planned size is the count measured there.

## Release 2.0

Release 2.0 is commit `9742145`, tagged `v2.0`. It adds the 1.2 GHz
grade to the function of release 1.1, which it keeps unchanged, with the
IDCODE h2D4C7001 and the APB `ID` of 1.1. What changed from 1.1:

- The RTL and testbench of 1.1 are now the main line (`rtl/`, `tb/`), and the
  1.1 patch files, the ECO's configuration and its frozen table are gone. The
  ECO scripts stay as the block's one ECO stage for the next change
  (`eco/README.rst`), and share their net and pin routines with the flow's
  ECO stage (`flow/eco_procs.tcl`).
- Constraints come in two grades over shared mode files
  (`constraints/modes/`): `func.sdc`, `capture.sdc` and `bist.sdc` at 1.0 ns,
  `func_1200.sdc` and the like at 0.833 ns. Every crossing and reset bound is
  one core period. The layout is built once, at 0.833 ns.
- No RTL change was needed. The 1.1 RTL placed at 0.833 ns missed by 16.2 ps
  at five endpoints (run record 23), within the 5% at which the RTL may be
  frozen, and the clock tree stage's repair closed it (run record 24).
- A new layout from the same floorplan and outline, with every signal pin
  at its 1.1 position (`flow/pin_positions.txt`), replaces the ECO layout of
  1.1, so 2.0 drops into the same slot. Its hold slack is +11.8 ps, where
  1.1 had +2.2 ps.
- Sign-off has two configurations on the one layout,
  `signoff/dholak_kvc_1200.toml` and `signoff/dholak_kvc.toml`, each with its
  locked limits, and `make signoff` runs both and the project's scripts.
- The BIST netlist bench runs at 0.833 ns, and the targets that sign-off does
  not measure are checked for each grade.

`make signoff` on a clean checkout of commit `9742145` built the 2.0 layout
once in 73 minutes on 8 threads and gave SIGNOFF PASS for `dholak_kvc_1200`
and `dholak_kvc`, 28 checks each with the figures within the record, and the
project's scripts passed at both grades (20 of 20 items each). The lock
check needs the locked copy beside the checkout, which that folder lacked,
so it was not applicable there. `signoff run signoff/dholak_kvc_1200.toml
--release` and `signoff run signoff/dholak_kvc.toml --release` on the same
build, moved beside the locked copy, gave SIGNOFF PASS with 29 checks each,
the lock included, and nothing pending (run record 26). CI (`.ci/run`) on a
clean clone of commit `609e354`, which differs from the release in documents
only, passed all 9 steps.

## Rebuilding the releases

| Release | Commit | Command | Gives |
|---|---|---|---|
| 2.0 | `9742145` (`v2.0`) | `make signoff`, then `make views` and `make gate-results` | the 2.0 layout, SIGNOFF PASS for `dholak_kvc_1200` and `dholak_kvc`, the project's scripts, the views of both grades (run records 24 to 26) |
| 1.1 | `3cfc2d8` (`v1.1`) | `make signoff`, then `make eco-views` and `make eco-gate-results` | release 1.0 rebuilt and signed off, then the ECO of 1.1 on it signed off as `dholak_kvc_eco` (run records 19 to 22) |
| 1.0 | `a9bdd98` (`v1.0`) | `make signoff`, then `make views` and `make gate-results` | release 1.0, SIGNOFF PASS for `dholak_kvc` at 1.0 GHz (run records 15 to 17) |

Each release's own figures are in its release note: `runs/17_release_1_0.rst`,
`runs/22_release_1_1.rst` and `runs/26_release_2_0.rst`. The tags exist in
the local repository; where they are not carried, the commits serve.

## Open items and limits

`signoff/pending` is empty. The following are limits of release 2.0, each
also listed where it belongs.

- Residency-table accesses over APB have no wait bound. PAGE_MAPs for one
  bank that arrive faster than the bank serves them hold such an access back
  for as long as they last (interface, APB; review row A1; `make
  unit-resbound`). A bound is the next functional change.
- The setup margin at 1.2 GHz is +7.6 ps, on the completion port
  `cpl_data[6]`, where three hold buffers for the port's hold check take
  111 ps of what the 550 ps budget leaves. SLVT is kept out of the repair
  (a trial with it lost 12 ps, run record 24), and the 3.7% SLVT cells come
  from synthesis.
- The starting utilization is 54.5% at the outline frozen at 52% for release
  1.0, because the sequence table of release 1.0's closure came after the
  freeze. The floorplan check holds the layout to the frozen side and prints
  the utilization.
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
| `doc/specification.rst` | the design: pipeline, memories, clocking and speed grades, resets, modes, test, floorplan, power grid, sizes |
| `doc/interface.rst` | ports, command, descriptor and completion formats, registers, TAP, ordering; the same at both grades |
| `doc/integration.rst` | datasheet for chip integration: outline, pins, supply, clocks, port budgets, resets, power and IR drop at each grade, test access, hand-off views |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `eco/README.rst` | the ECO stage for the next functional change |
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
| `make unit-seqtab`, `make unit-resbound` | unit benches of the sequence table and of residency-table access over APB |
| `make proof-mutant`, `make proof-join` | the proofs of the two equivalent mutants |
| `make model` | the Murphi models of the migration protocol (outside CI) |
| `make signoff` | everything from a clean checkout to GDS, sign-off at both grades, then the project's scripts |
| `bash .ci/run` | what CI runs on every landing (about 15 to 20 minutes) |
