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

## Status

The RTL is frozen at commit `155b4d2` and the outline at a 168.21 um square
(commit `2c2e9f6`). The whole sign-off run of commit `2c2e9f6` (run 10 in
`runs/`) gives **SIGNOFF PASS**, with 28 checks passed and frozen, antenna,
rebuilt, levels, faults and record not applicable. The project's own scripts
(scan shift through all 16 chains, unknown outputs after reset, BIST through
the TAP on the routed netlist, and the targets that sign-off does not
measure) pass on the same layout. `make signoff` from a clean checkout of
commit `561a85c` rebuilt everything in 28 minutes on 8 threads and gave
SIGNOFF PASS again with the same figures, the record check included, and
every script passing. Later commits change only the macro models' stuck-bit
code, the bench and the documents; their bench, gate-level simulation,
macro, mutant and coverage checks and CI pass. No item stands in
`signoff/pending` or `tb/pending`.

Figures that rest on the SRAM macros (slack through them, their power and
the IR drop) are estimates, because the macros have typical-only, abstract
views.

## Targets and results

Every figure below is from the whole sign-off run of commit `2c2e9f6`, or
from `make signoff-scripts` on its routed netlist, unless the table says
otherwise.

| Target | Required | Measured |
|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C with 5% OCV | setup slack +86.4 ps (all four modes at SS) |
| Hold | clean at FF and SS | +10.0 ps (FF), +42.0 ps (SS) |
| Modes | func, shift, capture, bist clean | all four pass setup and hold at SS, TT and FF |
| Other clocks | APB 100 MHz, TCK 25 MHz, asynchronous | timed; crossings bounded at 1.0 ns, 12 of 12 crossing items pass |
| Uncertainty | 30 ps setup, 10 ps hold | in every mode's constraints (sdc check passes) |
| Port budgets | west 400 ps, east 550 ps, APB 5 ns | sdc check passes; port registers within 11.6 ps of the mean arrival |
| Outline | square, 52% starting utilization | 168.21 um square, 51.8% (target 52%, derivation in the specification) |
| Routing layers | M1 to M7 signal, M8 and M9 power | signal on M2 to M7, M8 and M9 supply only |
| Vt mix | SLVT at most 32% of cells | 1.8% (1,212 of 65,989) |
| Scan | 16 chains within two flops, stitches at most 80 um | 957 to 958 flops a chain, longest stitch 50.9 um, 10 lockup latches |
| Scan shift simulation | every chain shifts | 16 of 16 chains pass on the routed netlist |
| BIST on the final netlist | passes clean, names a stuck macro and address | clean pass; stuck bits in bank 6, sequence macro 1 and the FIFO reported with macro and address |
| Supply | VDD and VSS bumps on a 50 um pitch | 16 bumps, alternating |
| IR drop | under 3% at 1.25 times the workload (2.4% at the workload) | 2.31% (16.1 mV); each SRAM at least 2.82 mW |
| Throughput | 1 descriptor, 1 admission, 2 residency updates a cycle | 1.0, 1.0 and 2.0 (workload run) |
| One missing sequence alone | 1 descriptor a cycle | 1.0 |
| Cells | about 50,000 placed (estimate), 100,000 ceiling | 54,995 synthesized, 65,989 placed standard cells (see `runs/00_queue_depth.rst`) |
| Coverage | 90% of lines and branches | 99.6% lines, 99.2% branches |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 |
| DRC and LVS | clean | 0 router and 0 DRC markers; LVS 7 of 7 |

The placed cell count is above the 50,000 estimate. The queue depth, the
sizing parameter, is at its lowest accepted value of 48; the rest of the
excess is in the banks' operation queues, the walker's push buffers and the
scoreboard, each sized by a rate that the specification derives.

## Open items

- Two protocol-model cases (review rows M2 and M4) break a rule of the
  interface on purpose, so the bench replays them checking only what the
  interface still promises (no deadlock, one migration a page).
- One control-logic mutant survives (`kvc_apb.sv`, `seq_req_valid` held one
  cycle), which no input sequence found so far reaches; it is within the bar.
- The hand-off views (`make views`) are written from the `func`
  constraints only and have not been read by a parent design.
- The sequence table sustains one count-down a cycle for runs of one
  sequence, but only 0.5 a cycle when eight sequences each get one
  completion in turn (write-backs land on the macro that the next miss
  needs). The workload's in-order completions are not affected.
- The walker lane reads two six-entry arrays with a three-bit index. Indexes
  6 and 7 never occur, but the equivalence check of the flow takes the RTL's
  unknown value there as any value.
- Global routing leaves 2 tracks over the 25% routing reserve on 2 gcell
  edges (none over the real track capacity); detailed routing ends with no
  violation.
- The ECO stage has not been needed on the signed-off layout; it was run
  once on a scratch copy (`runs/08_eco_round.rst`).

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design: pipeline, memories, clocking, resets, modes, test, floorplan, power grid, sizes |
| `doc/interface.rst` | ports, command, descriptor and completion formats, registers, TAP, ordering |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `tb/README.rst` | the testbench and its runs |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/README.rst` | the tools of each step and their versions |

## Building

The project needs the installed sign-off command `signoff` and the tools that
`tools/README.rst` lists (synthesis, place and route, simulation and
equivalence), with OpenROAD, Verilator, KLayout, rumur (for `make model`) and
Python 3. Outputs go to `build/`.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make place` | floorplan, power grid, scan swap and stitch, global placement in `build/place/` |
| `make layout` | clock tree, routing, fill and GDS (`build/finish/`, `build/gds/`) |
| `make views` | hand-off LEF, Liberty per corner, netlist, SPEF and SDC in `build/views/` |
| `make equivalence` | equivalence of the placed netlist with the RTL |
| `make model` | the Murphi models of the migration protocol (outside CI) |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off run, then the project's scripts |
| `bash .ci/run` | what CI runs on every landing (about 10 to 15 minutes) |
