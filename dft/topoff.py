#!/usr/bin/env python3
# ======================================================================
# topoff.py: deterministic patterns for faults the random loads miss
# ======================================================================
import argparse
import hashlib
import multiprocessing
import os
import shutil
import subprocess
import sys
import tempfile
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cnf_frames as frames
import model as netmodel
from pysat.solvers import Solver

SOLVER = "cadical195"
CONFLICTS = 8000
MERGE_CONFLICTS = 500
MERGE_TRIES = 4
OPEN_PATTERNS = 32
CAPABLE_CONFLICTS = 5000
OBSERVATION_LIMIT = 64
CARE_LIMIT = 3000
ROUND_FAULTS = 400
STUCK_DOMAINS = ("core_clk", "apb_pclk", "tap_tck")
EVALUATOR = os.path.join(netmodel.BUILD, "dft", "model", "evaluator")
FLAT = os.path.join(netmodel.BUILD, "dft", "model", "model.flat")
SEEDS = os.path.join(netmodel.REPOSITORY, "dft", "seeds.txt")
KNOWN = os.path.join(netmodel.BUILD, "dft", "atpg", "topoff_known.txt")
KNOWN_OUTCOMES = ("no-test", "untestable", "undecided")

MODEL = None
CHECK_CUBES = True
KNOWN_FAULTS = {}


# ----------------------------------------------------------------------
# One fault in one model
# ----------------------------------------------------------------------
def attempt(fault, setting, conflicts, patterns=(), limit=OBSERVATION_LIMIT, reached=None):
    """Returns (outcome, cube, pattern position)."""
    try:
        encoding = frames.Encoding(MODEL, setting, fault, kleene=True, limit=limit)
    except frames.Unsupported:
        return "unsupported", None, None
    if reached is not None:
        reached.update(encoding.reached)
    if not encoding.observations:
        return "no-test", None, None
    literals = encoding.detection()
    with Solver(name=SOLVER, bootstrap_with=encoding.formula.clauses) as solver:
        solver.conf_budget(conflicts)
        result = solver.solve_limited()
        if result:
            cube, position = place(encoding, literals, solver, patterns)

    # The points nearest the fault may all be blocked: then every point
    if not result and limit is not None and encoding.observable > limit:
        return attempt(fault, setting, conflicts, patterns, None)
    if result is None:
        return "undecided", None, None
    if not result:
        return "no-test", None, None

    # Without the evaluator each cube is checked by three-valued evaluation of its target
    if CHECK_CUBES:
        check = frames.Encoding(MODEL, setting, fault, assignment=cube, kleene=True)
        if not check.detected():
            raise RuntimeError(f"{fault.site} {fault.type}: cube does not detect its target")
    return "detected", cube, position


def place(encoding, literals, solver, patterns):
    """The cube and the open pattern that takes it, or None for a new pattern."""
    cube = encoding.care_bits(solver.get_model(), literals)
    ranked = []
    for index, bits in patterns:
        clashes = sum(1 for name, value in cube.items() if bits.get(name, value) != value)
        if clashes == 0:
            return cube, index
        ranked.append((clashes, index, bits))

    # Another test of the fault under the care bits of a near pattern
    source_of = {name: variable for variable, name in encoding.sources.items()}
    for _, index, bits in sorted(ranked)[:MERGE_TRIES]:
        assumptions = [source_of[name] if value else -source_of[name]
                       for name, value in bits.items() if name in source_of]
        solver.conf_budget(MERGE_CONFLICTS)
        if solver.solve_limited(assumptions=assumptions):
            return encoding.care_bits(solver.get_model(), literals), index
    return cube, None


def settings_for(fault_type):
    if fault_type in ("sa0", "sa1"):
        return [("stuck", domain) for domain in STUCK_DOMAINS] + [("macro", "core_clk")]
    return [("transition", "core_clk"), ("macro", "core_clk")]


def untestable(fault, setting, conflicts):
    """True when the one-frame capable model proves the stuck-at fault redundant."""
    try:
        encoding = frames.Encoding(MODEL, setting, fault)
    except frames.Unsupported:
        return False
    if not encoding.observations:
        return True
    encoding.detection()
    with Solver(name=SOLVER, bootstrap_with=encoding.formula.clauses) as solver:
        solver.conf_budget(conflicts)
        return solver.solve_limited() is False


# ----------------------------------------------------------------------
# A worker: one shard of faults, its own open patterns
# ----------------------------------------------------------------------
def work(arguments):
    shard, conflicts = arguments
    settings = {}
    patterns = []
    outcomes = []
    open_patterns = {}
    rank = {"no-test": 0, "unsupported": 1, "undecided": 2}
    for site, fault_type in shard:
        started = time.time()
        if (site, fault_type) in KNOWN_FAULTS:
            outcomes.append((site, fault_type, KNOWN_FAULTS[(site, fault_type)], None, 0.0, "known"))
            continue
        try:
            fault = frames.Fault(MODEL, site, fault_type)
        except ValueError as error:
            outcomes.append((site, fault_type, "unsupported", None, 0.0, str(error).replace(" ", "_")))
            continue
        final = "no-test"
        note = ""

        # A redundant stuck-at fault is dropped before the larger procedure models
        if fault_type in ("sa0", "sa1"):
            if "capable" not in settings:
                settings["capable"] = frames.Setting(MODEL, "stuck", capable=True)
            if not fault.clock and untestable(fault, settings["capable"], CAPABLE_CONFLICTS):
                outcomes.append((site, fault_type, "untestable", None, time.time() - started, "capable"))
                continue

        reached = set()
        for kind, domain in settings_for(fault_type):
            key = (kind, domain)
            if key not in settings:
                settings[key] = frames.Setting(MODEL, kind, domain)

            # Another domain's stuck pattern helps only where the fault reaches its flops
            if kind == "stuck" and domain != "core_clk" and not fault.clock and \
                    not reached & {domain, "ports"}:
                continue
            candidates = [(index, patterns[index]["bits"]) for index in open_patterns.get(key, [])]
            # A fault that breaks the model is reported with its message, not raised
            try:
                outcome, cube, position = attempt(fault, settings[key], conflicts, candidates, reached=reached)
            except (RuntimeError, KeyError, ValueError) as error:
                outcome, cube, position = "undecided", None, None
                note = "error:" + str(error).replace(" ", "_")[:120]
            if outcome == "detected":
                if position is None:
                    position = len(patterns)
                    patterns.append({"kind": kind, "domain": domain, "bits": {}, "targets": []})
                    open_patterns.setdefault(key, []).insert(0, position)
                pattern = patterns[position]
                pattern["bits"].update(cube)
                pattern["targets"].append((site, fault_type))
                if len(pattern["bits"]) > CARE_LIMIT:
                    open_patterns[key].remove(position)
                del open_patterns.setdefault(key, [])[OPEN_PATTERNS:]
                final = "detected"
                note = f"{kind}-{domain}"
                outcomes.append((site, fault_type, final, position, time.time() - started, note))
                break
            if rank[outcome] > rank[final]:
                final = outcome
        else:
            outcomes.append((site, fault_type, final, None, time.time() - started, note))
    return patterns, outcomes


def initialize():
    global MODEL
    if MODEL is None:
        MODEL = netmodel.load()


# ----------------------------------------------------------------------
# Merging of patterns across shards
# ----------------------------------------------------------------------
def merge(patterns):
    merged = []
    for pattern in patterns:
        for target in merged:
            if (target["kind"], target["domain"]) != (pattern["kind"], pattern["domain"]):
                continue
            if len(target["bits"]) + len(pattern["bits"]) > CARE_LIMIT:
                continue
            if any(target["bits"].get(name, value) != value for name, value in pattern["bits"].items()):
                continue
            target["bits"].update(pattern["bits"])
            target["targets"].extend(pattern["targets"])
            break
        else:
            merged.append({"kind": pattern["kind"], "domain": pattern["domain"],
                           "bits": dict(pattern["bits"]), "targets": list(pattern["targets"])})
    return merged


# ----------------------------------------------------------------------
# Fault dropping with the engine's evaluator
# ----------------------------------------------------------------------
def write_cubes(path, patterns):
    with open(path, "w") as stream:
        stream.write("# Top-off cubes written by dft/topoff.py\n")
        for pattern in patterns:
            site, fault_type = pattern["targets"][0]
            bits = pattern["bits"]
            stream.write(f"cube {pattern['kind']} {pattern['domain']} {len(bits)} {site} {fault_type}\n")
            for name in sorted(bits):
                stream.write(f"  {name} {bits[name]}\n")


def read_seed(name):
    for line in open(SEEDS):
        words = line.split()
        if len(words) == 2 and words[0] == name:
            return int(words[1], 0)
    raise ValueError(f"{SEEDS}: no {name}")


def simulate(evaluator, flat, patterns, faults, threads, folder):
    """Faults that the evaluator finds detected by the patterns, or None without it."""
    if not evaluator or not os.path.exists(evaluator) or not patterns or not faults:
        return None
    pattern_path = os.path.join(folder, "round.pat")
    fault_path = os.path.join(folder, "round.faults")
    detected_path = os.path.join(folder, "round.detected")
    undetected_path = os.path.join(folder, "round.undetected")
    lines = ["format 1", f"chains {MODEL.chains_sha}", f"seed load_seed {read_seed('load_seed'):#x}", "fill repeat"]
    for number, pattern in enumerate(patterns, 1):
        bits = pattern["bits"]
        lines.append(f"pattern {number} care {pattern['kind']} {pattern['domain']} {len(bits)}")
        lines += [f"  {name} {bits[name]}" for name in sorted(bits)]
    with open(pattern_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(fault_path, "w") as stream:
        for site, fault_type in faults:
            stream.write(f"{site} {fault_type}\n")
    command = [evaluator, "--model", flat, "--patterns", pattern_path, "--faults", fault_path,
               "--detected", detected_path, "--undetected", undetected_path, "--threads", str(threads)]
    completed = subprocess.run(command, capture_output=True, text=True)
    if completed.returncode != 0:
        raise RuntimeError(f"evaluator failed ({completed.returncode}): {completed.stderr.strip()[-400:]}")
    detected = set()
    for line in open(detected_path):
        words = line.split()
        if words and not words[0].startswith("#"):
            detected.add((words[0], words[1]))
    return detected


# ----------------------------------------------------------------------
# Outcomes that need no second proof
# ----------------------------------------------------------------------
# A fault found without a test by this very code on this netlist, budgets
# included, gets the same answer again, so a later call takes it from the file. Workers still
# see every fault in the same order, which keeps the patterns identical.
def known_key(conflicts):
    digest = hashlib.sha256()
    folder = os.path.dirname(os.path.abspath(__file__))
    for name in ("cnf.py", "cnf_frames.py", "topoff.py"):
        with open(os.path.join(folder, name), "rb") as stream:
            digest.update(stream.read())
    with open(MODEL.netlist, "rb") as stream:
        digest.update(stream.read())
    digest.update(f"{MODEL.chains_sha} {conflicts} {CAPABLE_CONFLICTS} {OBSERVATION_LIMIT}".encode())
    return digest.hexdigest()[:16]


def read_known(key):
    known = {}
    if os.path.exists(KNOWN):
        for line in open(KNOWN):
            words = line.split()
            if len(words) == 4 and words[0] == key:
                known[(words[1], words[2])] = words[3]
    return known


def write_known(key, status, known):
    os.makedirs(os.path.dirname(KNOWN), exist_ok=True)
    with open(KNOWN, "a") as stream:
        for (site, fault_type), (outcome, _, _, note) in sorted(status.items()):
            if outcome in KNOWN_OUTCOMES and (site, fault_type) not in known and \
                    note != "total-time-budget" and not note.startswith("error"):
                stream.write(f"{key} {site} {fault_type} {outcome}\n")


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
    parser = argparse.ArgumentParser(description="Satisfiability top-off on the capture procedure.")
    parser.add_argument("--faults", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seconds", type=float, default=0.0, help="total budget, 0 for none")
    parser.add_argument("--conflicts", type=int, default=CONFLICTS)
    parser.add_argument("--evaluator", default=EVALUATOR)
    parser.add_argument("--flat", default=FLAT)
    arguments = parser.parse_args()

    started = time.time()
    initialize()
    global CHECK_CUBES
    CHECK_CUBES = not (arguments.evaluator and os.path.exists(arguments.evaluator))
    faults = read_faults(arguments.faults)
    global KNOWN_FAULTS
    key = known_key(arguments.conflicts)
    KNOWN_FAULTS = read_known(key)
    folder = tempfile.mkdtemp(prefix="topoff.", dir=os.path.dirname(os.path.abspath(arguments.out)))
    status = {}
    patterns = []
    remaining = list(faults)
    dropped = 0
    missed = 0
    evaluator_used = False
    context = multiprocessing.get_context("fork")
    with context.Pool(arguments.threads) as pool:
        while remaining:
            if arguments.seconds and time.time() - started > arguments.seconds:
                for site, fault_type in remaining:
                    status[(site, fault_type)] = ("undecided", None, 0.0, "total-time-budget")
                break

            # Targets of this round, dealt to the workers in a fixed order
            batch, remaining = remaining[:ROUND_FAULTS], remaining[ROUND_FAULTS:]
            shards = [batch[index::arguments.threads] for index in range(arguments.threads)]
            results = pool.map(work, [(shard, arguments.conflicts) for shard in shards])
            round_patterns = merge([p for shard_patterns, _ in results for p in shard_patterns])
            first = len(patterns)
            for _, outcomes in results:
                for site, fault_type, outcome, _, seconds, note in outcomes:
                    status[(site, fault_type)] = (outcome, None, seconds, note)
            for offset, pattern in enumerate(round_patterns):
                for target in pattern["targets"]:
                    outcome, _, seconds, note = status[target]
                    status[target] = (outcome, first + offset, seconds, note)
            patterns.extend(round_patterns)

            # The evaluator confirms the targets and drops faults of later rounds
            detected = simulate(arguments.evaluator, arguments.flat, round_patterns, batch + remaining,
                                arguments.threads, folder)
            if detected is not None:
                evaluator_used = True
                for offset, pattern in enumerate(round_patterns):
                    for target in pattern["targets"]:
                        if target not in detected:
                            outcome, position, seconds, note = status[target]
                            status[target] = ("missed", position, seconds, note)
                            missed += 1
                kept = []
                for target in remaining:
                    if target in detected:
                        status[target] = ("detected", None, 0.0, "fault-simulation")
                        dropped += 1
                    else:
                        kept.append(target)
                remaining = kept
            print(f"topoff: {len(faults) - len(remaining)} of {len(faults)} handled, {len(patterns)} patterns, "
                  f"{time.time() - started:.0f} s", flush=True)

    write_cubes(arguments.out, patterns)
    counts = {}
    seconds = []
    with open(arguments.out + ".status", "w") as stream:
        stream.write("# Top-off outcome of every target, written by dft/topoff.py\n")
        stream.write("# SITE TYPE OUTCOME CUBE SECONDS MODEL\n")
        for site, fault_type in faults:
            outcome, position, elapsed, note = status[(site, fault_type)]
            counts[outcome] = counts.get(outcome, 0) + 1
            seconds.append(elapsed)
            cube = "-" if position is None else str(position)
            stream.write(f"{site} {fault_type} {outcome} {cube} {elapsed:.3f} {note}\n")
    shutil.rmtree(folder, ignore_errors=True)
    write_known(key, status, KNOWN_FAULTS)
    reused = sum(1 for target in faults if target in KNOWN_FAULTS)
    total = time.time() - started
    summary = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
    simulation = f"{dropped} dropped by fault simulation, {missed} cube targets not confirmed by it" \
        if evaluator_used else "no fault simulation (evaluator absent)"
    print(f"topoff: {len(faults)} targets, {len(patterns)} cubes, {summary}, {simulation}, "
          f"{reused} outcomes without a test taken from {os.path.relpath(KNOWN, netmodel.REPOSITORY)}")
    if seconds:
        print(f"topoff: {total:.0f} s, per target mean {sum(seconds) / len(seconds):.3f} s, "
              f"worst {max(seconds):.3f} s")


if __name__ == "__main__":
    initialize()
    main()
