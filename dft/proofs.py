#!/usr/bin/env python3
# ======================================================================
# proofs.py: untestable and blocked faults by satisfiability proofs
# ======================================================================
import argparse
import multiprocessing
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cnf_frames as frames
import model as netmodel
from pysat.solvers import Solver

SOLVER = "cadical195"
CAPABLE_CONFLICTS = 200000
PROCEDURE_CONFLICTS = 500000
OBSERVATION_LIMIT = 64
OUT = os.path.join(netmodel.BUILD, "dft", "atpg", "proofs.txt")
STUCK_PROCEDURES = [("stuck", "core_clk"), ("stuck", "apb_pclk"), ("stuck", "tap_tck"), ("macro", "core_clk")]
TRANSITION_PROCEDURES = [("transition", "core_clk"), ("macro", "core_clk")]
RELAXATIONS = ("macro_reads", "macro_inputs", "held_inputs", "other_domains", "test_mode", "scan_enable")

MODEL = None
SETTINGS = {}


def setting(kind, domain="core_clk", capable=False, single=False, relax=()):
    key = (kind, domain, capable, single, tuple(relax))
    if key not in SETTINGS:
        SETTINGS[key] = frames.Setting(MODEL, kind, domain, capable=capable, single=single, relax=relax)
    return SETTINGS[key]


# ----------------------------------------------------------------------
# One model: sat, unsat, undecided or unsupported
# ----------------------------------------------------------------------
def solve(fault, model_setting, conflicts, limit=OBSERVATION_LIMIT):
    try:
        encoding = frames.Encoding(MODEL, model_setting, fault, limit=limit)
    except frames.Unsupported:
        return "unsupported", None
    if not encoding.observations:
        return "unsat", None
    literals = encoding.detection()
    with Solver(name=SOLVER, bootstrap_with=encoding.formula.clauses) as solver:
        solver.conf_budget(conflicts)
        result = solver.solve_limited()
        if result:
            cube = encoding.care_bits(solver.get_model(), literals)

    # A test through the nearest points is quick; a proof needs every point
    if not result and limit is not None and encoding.observable > limit:
        return solve(fault, model_setting, conflicts, None)
    if result is None:
        return "undecided", None
    if not result:
        return "unsat", None

    # A test of a procedure model must hold in three-valued evaluation
    if not model_setting.capable:
        check = frames.Encoding(MODEL, model_setting, fault, assignment=cube)
        if not check.detected():
            return "undecided", None
    return "sat", cube


def procedures(fault_type, single):
    if fault_type in ("sa0", "sa1"):
        kept = [(kind, domain) for kind, domain in STUCK_PROCEDURES if not (single and kind == "macro")]
        return [setting(kind, domain) for kind, domain in kept]
    if single:
        return [setting("transition", single=True)]
    return [setting(kind, domain) for kind, domain in TRANSITION_PROCEDURES]


def classify(arguments):
    """Status of one fault: untestable, blocked, undecided or testable."""
    site, fault_type, capable_conflicts, procedure_conflicts, single = arguments
    started = time.time()
    try:
        fault = frames.Fault(MODEL, site, fault_type)
    except ValueError as error:
        return site, fault_type, "undecided", time.time() - started, str(error).replace(" ", "_")

    # The capable model decides untestable
    kind = "stuck" if fault_type in ("sa0", "sa1") else "transition"
    outcome, _ = solve(fault, setting(kind, capable=True), capable_conflicts)
    if outcome == "unsat":
        return site, fault_type, "untestable", time.time() - started, setting(kind, capable=True).name()
    if outcome != "sat":
        return site, fault_type, "undecided", time.time() - started, f"capable-{outcome}"

    # Testable in the circuit: the procedure models decide blocked
    pending = []
    for procedure in procedures(fault_type, single):
        outcome, _ = solve(fault, procedure, procedure_conflicts)
        if outcome == "sat":
            return site, fault_type, "testable", time.time() - started, procedure.name()
        if outcome != "unsat":
            pending.append(f"{procedure.name()}-{outcome}")
    if pending:
        return site, fault_type, "undecided", time.time() - started, ",".join(pending)
    return site, fault_type, "blocked", time.time() - started, f"blocked:{blocker(fault, procedure_conflicts)}"


def blocker(fault, conflicts):
    """The first limit of the procedure whose removal gives a test."""
    if fault.type in ("sa0", "sa1"):
        models = [("stuck", domain) for domain in ("core_clk", "apb_pclk", "tap_tck")]
    else:
        models = [("transition", "core_clk")]
    for relax in RELAXATIONS:
        for kind, domain in models:
            outcome, _ = solve(fault, setting(kind, domain, relax=(relax,)), conflicts)
            if outcome == "sat":
                return relax
    return "none"


def initialize():
    global MODEL
    if MODEL is None:
        MODEL = netmodel.load()


def prove(faults, threads, capable_conflicts, procedure_conflicts, single=False):
    jobs = [(site, fault_type, capable_conflicts, procedure_conflicts, single) for site, fault_type in faults]
    if threads <= 1:
        return [classify(job) for job in jobs]
    with multiprocessing.get_context("fork").Pool(threads) as pool:
        return pool.map(classify, jobs, chunksize=1)


# ----------------------------------------------------------------------
# Directed cases of the frame models
# ----------------------------------------------------------------------
# A slow-to-rise fault on the input buffer of sched_data[5] gets a test
# from one frame, but the port holds its value across launch and capture,
# so the two-frame procedure has none. A read-data compare input of a bank
# is unknown after the load, so only the write, read and capture frames
# test it. A tie net is never testable, and a flop output in the core
# domain always is.
INPUT_BUFFER = "hold20367/A"
READ_COMPARE = ("_066378_/C", "sa1", "g_bank[2].u_resbank.u_sram.u_macro", "rd_out[25]")
TIE_FAULT = ("TIEHI", "H", "sa1")
TESTABLE = ("u_pfq.g_entry[41].stored[21]$_DFF_P_/QN", "sa0")


def tie_site():
    for cell in MODEL.cells:
        if cell.kind == "tie" and cell.type.startswith(TIE_FAULT[0]) and not cell.name.startswith("spare_"):
            return f"{cell.name}/{TIE_FAULT[1]}"
    raise RuntimeError("no tie-high cell outside the spare groups")


def frames_check(single, threads):
    failures = []
    site = INPUT_BUFFER
    driver = MODEL.driver[MODEL.cells[MODEL.cell_index[site.split("/")[0]]].pins["A"]]
    if driver != (-1, "sched_data[5]"):
        failures.append(f"{site} is not fed by the port sched_data[5] ({driver})")
    fault = frames.Fault(MODEL, site, "str")

    # One frame finds a test
    outcome, cube = solve(fault, setting("transition", single=True), PROCEDURE_CONFLICTS)
    print(f"{site} str one-frame model: {outcome}" + (f", {len(cube)} care bits" if cube else ""))
    if outcome != "sat":
        failures.append(f"{site} str: the one-frame model found no test ({outcome})")

    # Read data: no test in one frame, a test in three
    compare = frames.Fault(MODEL, READ_COMPARE[0], READ_COMPARE[1])
    driver = MODEL.driver[compare.net]
    if driver is None or driver[0] < 0 or (MODEL.cells[driver[0]].name, driver[1]) != READ_COMPARE[2:]:
        failures.append(f"{READ_COMPARE[0]} is not fed by {READ_COMPARE[2]}/{READ_COMPARE[3]}")
    one_frame, _ = solve(compare, setting("stuck"), PROCEDURE_CONFLICTS)
    three_frames, cube = solve(compare, setting("macro"), PROCEDURE_CONFLICTS)
    print(f"{READ_COMPARE[0]} {READ_COMPARE[1]} one-frame stuck model: {one_frame}, "
          f"three-frame macro model: {three_frames}" + (f", {len(cube)} care bits" if cube else ""))
    if one_frame != "unsat" or three_frames != "sat":
        failures.append(f"{READ_COMPARE[0]} {READ_COMPARE[1]}: one frame {one_frame}, three frames {three_frames}")

    # The procedure decides: blocked, untestable, testable
    cases = [(site, "str", "blocked"), (READ_COMPARE[0], READ_COMPARE[1], "testable"),
             (tie_site(), TIE_FAULT[2], "untestable"), (TESTABLE[0], TESTABLE[1], "testable")]
    results = prove([(s, t) for s, t, _ in cases], threads, CAPABLE_CONFLICTS, PROCEDURE_CONFLICTS, single)
    for (case_site, case_type, expected), (_, _, status, seconds, note) in zip(cases, results):
        print(f"{case_site} {case_type}: {status} ({note}, {seconds:.2f} s), expected {expected}")
        if status != expected:
            failures.append(f"{case_site} {case_type}: expected {expected}, got {status} by {note}")
    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        print("PASS frame models: one frame finds a test that the two-frame procedure blocks")
    return not failures


# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------
def read_faults(path):
    faults = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[1] not in frames.FAULT_VALUE:
            raise ValueError(f"{path}: unknown fault type in {line.strip()}")
        faults.append((words[0], words[1]))
    return faults


def main():
    parser = argparse.ArgumentParser(description="Untestable and blocked faults by satisfiability proofs.")
    parser.add_argument("--faults")
    parser.add_argument("--out", default=OUT)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--capable-conflicts", type=int, default=CAPABLE_CONFLICTS)
    parser.add_argument("--procedure-conflicts", type=int, default=PROCEDURE_CONFLICTS)
    parser.add_argument("--frames-check", action="store_true", help="the directed cases of the frame models")
    parser.add_argument("--one-frame-procedure", action="store_true",
                        help="take the one-frame model for the transition procedure (a bad case)")
    arguments = parser.parse_args()
    initialize()

    if arguments.frames_check:
        sys.exit(0 if frames_check(arguments.one_frame_procedure, arguments.threads) else 1)
    if not arguments.faults:
        parser.error("--faults is required")

    started = time.time()
    faults = read_faults(arguments.faults)
    results = prove(faults, arguments.threads, arguments.capable_conflicts, arguments.procedure_conflicts,
                    arguments.one_frame_procedure)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    counts = {}
    with open(arguments.out, "w") as stream:
        stream.write("# Proof status of each fault, written by dft/proofs.py\n")
        stream.write(f"# capable model {arguments.capable_conflicts} conflicts, procedure models "
                     f"{arguments.procedure_conflicts} conflicts, solver {SOLVER}\n")
        stream.write("# SITE TYPE STATUS SECONDS MODEL\n")
        for site, fault_type, status, seconds, note in results:
            counts[status] = counts.get(status, 0) + 1
            stream.write(f"{site} {fault_type} {status} {seconds:.3f} {note}\n")
    seconds = [result[3] for result in results]
    summary = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
    lines = [f"proofs: {len(results)} faults, {summary}"]
    if seconds:
        lines.append(f"proofs: {time.time() - started:.0f} s on {arguments.threads} threads, per fault mean "
                     f"{sum(seconds) / len(seconds):.2f} s, worst {max(seconds):.2f} s, "
                     f"sum {sum(seconds):.0f} s, written {arguments.out}")
    lines += classes(results)
    with open(os.path.splitext(arguments.out)[0] + "_classes.txt", "w") as stream:
        stream.write("# Proof outcomes by class and unit, written by dft/proofs.py\n")
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def classes(results):
    """Table of faults by model, status, class and unit."""
    table = {}
    for site, fault_type, status, _, note in results:
        model_name = "stuck" if fault_type in ("sa0", "sa1") else "transition"
        instance = site.rsplit("/", 1)[0]
        unit = MODEL.units[MODEL.cell_index[instance]] if instance in MODEL.cell_index else "unknown"
        reason = note.split(":", 1)[1] if status == "blocked" else "-"
        key = (model_name, status, reason, unit)
        table[key] = table.get(key, 0) + 1
    lines = ["", f"{'model':<11}{'status':<12}{'class':<15}{'unit':<16}{'faults':>7}"]
    for (model_name, status, reason, unit), count in sorted(table.items()):
        lines.append(f"{model_name:<11}{status:<12}{reason:<15}{unit:<16}{count:>7}")
    return lines


if __name__ == "__main__":
    main()
