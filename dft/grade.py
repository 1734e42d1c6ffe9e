#!/usr/bin/env python3
# ======================================================================
# grade.py: fault grade of the frozen patterns on a fresh sample
# ======================================================================
import argparse
import glob
import math
import os
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import expand
import model as netmodel

REPOSITORY = netmodel.REPOSITORY
CREDIT_GLOB = os.path.join(netmodel.BUILD, "dft", "credit", "*.txt")
PROOFS = os.path.join(netmodel.BUILD, "dft", "atpg", "proofs.txt")
PROOF_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "proofs.py")
STUCK_SAMPLE = 8000
TRANSITION_SAMPLE = 4000
TARGETS = {"stuck": 0.98, "transition": 0.90}


class GradeFailure(Exception):
    pass


# ----------------------------------------------------------------------
# Exact binomial interval (Clopper-Pearson, 95%)
# ----------------------------------------------------------------------
def binomial_tail(successes, trials, probability, upper):
    # P(X >= successes) when upper, else P(X <= successes)
    if probability <= 0.0:
        return 1.0 if (not upper or successes == 0) else 0.0
    if probability >= 1.0:
        return 1.0 if (upper or successes == trials) else 0.0
    log_p, log_q = math.log(probability), math.log1p(-probability)
    terms = range(successes, trials + 1) if upper else range(0, successes + 1)
    total = 0.0
    for k in terms:
        total += math.exp(math.lgamma(trials + 1) - math.lgamma(k + 1) - math.lgamma(trials - k + 1)
                          + k * log_p + (trials - k) * log_q)
    return min(1.0, total)


def clopper_pearson(successes, trials, alpha=0.05):
    if trials == 0:
        return (0.0, 1.0)

    def solve(condition):
        low, high = 0.0, 1.0
        for _ in range(60):
            middle = (low + high) / 2
            if condition(middle):
                high = middle
            else:
                low = middle
        return (low + high) / 2

    lower = 0.0 if successes == 0 else solve(lambda p: binomial_tail(successes, trials, p, True) > alpha / 2)
    upper = 1.0 if successes == trials else solve(lambda p: binomial_tail(successes, trials, p, False) < alpha / 2)
    return (lower, upper)


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------
def read_seeds(path):
    seeds = {}
    for line in open(path):
        words = line.split()
        if words and not words[0].startswith("#"):
            seeds[words[0]] = int(words[1], 0)
    return seeds


def read_fault_classes(path):
    faults = []
    for line in open(path):
        words = line.split()
        if words and not words[0].startswith("#"):
            faults.append((words[0], words[1], words[2], words[3]))
    return faults


def read_credit(paths):
    credit = {}
    for path in paths:
        for number, line in enumerate(open(path), start=1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) < 3 or words[1] not in ("sa0", "sa1", "str", "stf"):
                raise GradeFailure(f"credit file {path} line {number} is not 'FAULT TYPE detected-by': {line.strip()}")
            credit.setdefault((words[0], words[1]), words[2])
    return credit


def read_proofs(path):
    proofs = {}
    for number, line in enumerate(open(path), start=1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 3 or words[2] not in ("untestable", "blocked", "undecided", "testable"):
            raise GradeFailure(f"proof file {path} line {number} is not 'FAULT TYPE STATUS': {line.strip()}")
        limit = words[4].split(":", 1)[1] if len(words) > 4 and words[4].startswith("blocked:") else ""
        proofs[(words[0], words[1])] = (words[2], limit)
    return proofs


def pattern_counts(path):
    counts = {}
    for line in open(path):
        words = line.split()
        if words and words[0] == "pattern":
            key = "flush" if words[2] == "flush" else f"{words[2]} {words[3]} {words[4]}"
            counts[key] = counts.get(key, 0) + 1
    return counts


def evaluator(arguments, patterns, faults, prefix, extra=(), flat=None):
    command = [arguments.evaluator, "--model", flat or arguments.flat, "--patterns", patterns,
               "--threads", str(arguments.threads)]
    if faults:
        command += ["--faults", faults, "--detected", prefix + ".detected", "--undetected", prefix + ".undetected"]
    command += list(extra)
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    with open(prefix + ".log", "w") as log:
        log.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        raise GradeFailure(f"the evaluator failed (exit {result.returncode}): {result.stderr.strip()}")
    return time.time() - started, result.stdout


def read_detected(path):
    detected = {}
    for line in open(path):
        words = line.split()
        if words and not words[0].startswith("#"):
            detected[(words[0], words[1])] = int(words[2])
    return detected


# ----------------------------------------------------------------------
# Checks that must hold, each seen to fail on a bad input
# ----------------------------------------------------------------------
def directed_faults(model, detected, kinds_of_pattern):
    # one detected fault of each pattern kind, on a flop's D pin where one is
    chosen = {}
    for (site, fault_type), pattern in sorted(detected.items()):
        kind = kinds_of_pattern.get(pattern)
        cell_name, pin = site.rsplit("/", 1)
        key = "transition" if fault_type in ("str", "stf") else kind
        if key in chosen or kind is None:
            continue
        cell = model.cell(cell_name)
        if key == "stuck" and not (cell.kind == "flop" and pin == "D"):
            continue
        chosen[key] = (site, fault_type)
    return chosen


def tie_faults(model):
    # faults that a tied net can never show: the tie output and every load
    # pin stuck at the tied value
    faults = []
    for cell in model.cells:
        if cell.kind != "tie":
            continue
        lib = model.library[cell.type]
        for pin in lib.outputs:
            if pin not in cell.pins:
                continue
            value = lib.functions[pin][1]
            faults.append((f"{cell.name}/{pin}", f"sa{value}"))
            for load, load_pin in model.loads[cell.pins[pin]]:
                if load >= 0 and model.cells[load].kind not in ("macro",):
                    faults.append((f"{model.cells[load].name}/{load_pin}", f"sa{value}"))
    return faults


def check_tie(arguments, model, work, flat, report):
    faults = tie_faults(model)
    path = os.path.join(work, "tie_faults.txt")
    with open(path, "w") as stream:
        stream.write("".join(f"{site} {kind}\n" for site, kind in faults))
    evaluator(arguments, arguments.patterns, path, os.path.join(work, "tie"), flat=flat)
    detected = read_detected(os.path.join(work, "tie.detected"))
    report.append(f"tie check: {len(faults)} faults on tied nets, {len(detected)} reported detected")
    if detected:
        first = sorted(detected)[0]
        raise GradeFailure(f"tie check: {first[0]} {first[1]} is on a tied net and was reported detected "
                           f"by pattern {detected[first]}")


def check_directed(arguments, work, directed, no_capture, report):
    path = os.path.join(work, "directed.txt")
    with open(path, "w") as stream:
        stream.write("".join(f"{site} {kind}\n" for site, kind in directed.values()))
    extra = ["--no-capture"] if no_capture else []
    evaluator(arguments, arguments.patterns, path, os.path.join(work, "directed"), extra=extra)
    detected = read_detected(os.path.join(work, "directed.detected"))
    for key, fault in sorted(directed.items()):
        state = "detected" if fault in detected else "undetected"
        report.append(f"directed {key:10} {fault[0]} {fault[1]}: {state}")
    missing = [fault for fault in directed.values() if fault not in detected]
    if missing:
        raise GradeFailure(f"directed check: {missing[0][0]} {missing[0][1]} is known detectable and was "
                           f"reported undetected")


# ----------------------------------------------------------------------
# Grade
# ----------------------------------------------------------------------
def interval_text(successes, trials):
    if trials == 0:
        return "no faults"
    low, high = clopper_pearson(successes, trials)
    return f"{100.0 * successes / trials:7.3f} %  [{100.0 * low:7.3f}, {100.0 * high:7.3f}]"


def grade(arguments):
    started = time.time()
    work = arguments.work
    os.makedirs(work, exist_ok=True)
    timings = []
    report = []

    step = time.time()
    model = netmodel.load()
    if not os.path.exists(arguments.patterns):
        raise GradeFailure(f"{arguments.patterns} is missing")
    header, _ = expand.read_pattern_file(arguments.patterns)
    if header["chains"] != model.chains_sha:
        raise GradeFailure("the netlist's chain order differs from the pattern file")
    seeds = read_seeds(arguments.seeds)
    faults = read_fault_classes(arguments.faults)
    timings.append(("model and fault list", time.time() - step))

    # grading sample, drawn with grade_seed alone
    counted_stuck = [f for f in faults if f[2] == "counted" and f[1] in ("sa0", "sa1")]
    counted_transition = [f for f in faults if f[2] == "counted" and f[1] in ("str", "stf")]
    stuck = expand.sample(counted_stuck, arguments.stuck_sample, seeds["grade_seed"], 0)
    transition = expand.sample(counted_transition, arguments.transition_sample, seeds["grade_seed"], 1)
    graded = stuck + transition
    unit_of = {(f[0], f[1]): f[3] for f in graded}
    sample_path = os.path.join(work, "sample.txt")
    with open(sample_path, "w") as stream:
        stream.write(f"# grading sample drawn with grade_seed {seeds['grade_seed']:#x}\n")
        stream.write("".join(f"{f[0]} {f[1]} {f[2]} {f[3]}\n" for f in graded))

    # scan patterns
    seconds, output = evaluator(arguments, arguments.patterns, sample_path, os.path.join(work, "sample"))
    timings.append(("fault simulation of the sample", seconds))
    speed = [line for line in output.splitlines() if line.startswith(("speed:", "time:"))]
    detected = read_detected(os.path.join(work, "sample.detected"))
    source = {fault: "scan" for fault in detected}

    # chain, flush and BIST credit from the simulator
    step = time.time()
    credit_files = sorted(glob.glob(arguments.credit))
    credit = read_credit(credit_files)
    for fault in [(f[0], f[1]) for f in graded]:
        if fault not in source and fault in credit:
            source[fault] = credit[fault]
    timings.append(("credit merge", time.time() - step))

    # proofs for the sample's undetected faults
    step = time.time()
    undetected = [(f[0], f[1]) for f in graded if (f[0], f[1]) not in source]
    proofs = {}
    proof_note = "no proof file"
    if arguments.run_proofs and os.path.exists(PROOF_SCRIPT) and undetected:
        proof_input = os.path.join(work, "proof_targets.txt")
        with open(proof_input, "w") as stream:
            stream.write("".join(f"{site} {kind}\n" for site, kind in undetected))
        proof_out = os.path.join(work, "proofs.txt")
        result = subprocess.run([sys.executable, PROOF_SCRIPT, "--faults", proof_input, "--out", proof_out,
                                 "--threads", str(arguments.threads)], capture_output=True, text=True)
        with open(os.path.join(work, "proofs.log"), "w") as log:
            log.write(result.stdout + result.stderr)
        if result.returncode != 0:
            raise GradeFailure(f"the proof step failed (exit {result.returncode})")
        proofs = read_proofs(proof_out)
        proof_note = f"proofs run on the {len(undetected)} undetected sample faults"
    elif os.path.exists(arguments.proofs):
        proofs = read_proofs(arguments.proofs)
        proof_note = f"proofs read from {os.path.relpath(arguments.proofs, REPOSITORY)}"
    timings.append(("proofs", time.time() - step))
    status = {fault: proofs.get(fault, ("unproved", ""))[0] for fault in undetected}
    limits = {fault: proofs[fault][1] for fault in undetected if fault in proofs and proofs[fault][0] == "blocked"}

    # checks
    step = time.time()
    kinds_of_pattern = {}
    for line in open(arguments.patterns):
        words = line.split()
        if words and words[0] == "pattern" and words[2] != "flush":
            kinds_of_pattern[int(words[1])] = words[3]
    directed = directed_faults(model, detected, kinds_of_pattern)
    checks = []
    check_directed(arguments, work, directed, arguments.bad == "capture", checks)
    flat = arguments.flat
    if arguments.bad == "tie":
        flat = os.path.join(work, "model_bad_tie.flat")
        flip_tie(arguments.flat, flat, checks)
    check_tie(arguments, model, work, flat, checks)
    timings.append(("checks", time.time() - step))

    # toggles of every pattern
    step = time.time()
    toggle_raw = os.path.join(work, "toggles.raw")
    evaluator(arguments, arguments.patterns, None, os.path.join(work, "toggles"), extra=["--toggles", toggle_raw])
    write_toggles(toggle_raw, os.path.join(work, "toggles.txt"))
    timings.append(("toggle count", time.time() - step))

    return write_grade(arguments, model, seeds, faults, graded, source, status, limits, unit_of, timings, speed,
                       checks, credit_files, proof_note, time.time() - started)


def flip_tie(source, target, report):
    lines = open(source).read().splitlines()
    for index, line in enumerate(lines):
        words = line.split()
        if words and words[0] == "t":
            words[4] = "0" if words[4] == "1" else "1"
            lines[index] = " ".join(words)
            report.append(f"bad input: the function of tie cell {words[1]} changed to constant {words[4]}")
            break
    with open(target, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def write_toggles(raw, path):
    lines = ["# Toggles of each pattern's launch and capture pulses, written by dft/grade.py",
             "# nets that change between known values; stuck patterns have no launch pulse",
             "# pattern kind       domain    launch  capture"]
    for line in open(raw):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        number, kind, domain = words[0], words[1], words[2]
        pulses = [int(w) for w in words[3:]]
        if domain == "tap_tck" and kind == "stuck":
            pulses = [sum(pulses)]
        if kind == "stuck":
            launch, capture = "-", pulses[-1]
        else:
            launch, capture = pulses[-2], pulses[-1]
        lines.append(f"{number:>9} {kind:10} {domain:8} {launch:>8} {capture:>8}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def write_grade(arguments, model, seeds, faults, graded, source, status, limits, unit_of, timings, speed, checks,
                credit_files, proof_note, seconds):
    lines = ["Fault grade of dft/patterns.pat, written by dft/grade.py (make fault-grade)", ""]
    lines.append(f"netlist chains sha256   {model.chains_sha}")
    lines.append(f"grade_seed              {seeds['grade_seed']:#x} (sample only)")
    lines.append(f"load_seed, target_seed  {seeds['load_seed']:#x}, {seeds['target_seed']:#x}")
    lines.append("interval                95% Clopper-Pearson (exact binomial)")
    lines.append("")
    lines.append("Patterns:")
    for key, count in sorted(pattern_counts(arguments.patterns).items()):
        lines.append(f"  {key:32} {count:6}")
    lines.append("")

    failures = []
    for model_name, types in (("stuck", ("sa0", "sa1")), ("transition", ("str", "stf"))):
        members = [(f[0], f[1]) for f in graded if f[1] in types]
        total = len(members)
        found = sum(1 for f in members if f in source)
        untestable = sum(1 for f in members if status.get(f) == "untestable")
        blocked = sum(1 for f in members if status.get(f) == "blocked")
        by_source = {}
        for f in members:
            if f in source:
                by_source[source[f]] = by_source.get(source[f], 0) + 1
        low, _ = clopper_pearson(found, total - untestable)
        lines.append(f"{model_name} faults: sample {total}")
        lines.append(f"  detected                {found:6}  ({', '.join(f'{k} {v}' for k, v in sorted(by_source.items()))})")
        lines.append(f"  proved untestable       {untestable:6}")
        lines.append(f"  blocked by procedure    {blocked:6}")
        lines.append(f"  undetected, no proof    {total - found - untestable - blocked:6}")
        lines.append(f"  fault coverage          {interval_text(found, total)}")
        lines.append(f"  test coverage           {interval_text(found, total - untestable)}")
        target = TARGETS[model_name]
        verdict = "met" if low >= target else "MISSED"
        lines.append(f"  target TC >= {100 * target:.0f}% on the lower bound: {verdict}")
        if low < target:
            failures.append(model_name)
        lines.append("")

    lines.append("Undetected sample faults by class and unit (status from the proofs):")
    table = {}
    for fault, state in status.items():
        model_name = "transition" if fault[1] in ("str", "stf") else "stuck"
        key = (model_name, unit_of[fault], state)
        table[key] = table.get(key, 0) + 1
    lines.append(f"  {'model':10} {'unit':16} {'status':12} {'faults':>7}")
    for key, count in sorted(table.items()):
        lines.append(f"  {key[0]:10} {key[1]:16} {key[2]:12} {count:7}")
    lines.append("")

    lines.append("Blocked sample faults by the procedure limit that blocks them:")
    table = {}
    for fault, limit in limits.items():
        model_name = "transition" if fault[1] in ("str", "stf") else "stuck"
        table[(model_name, limit or "none")] = table.get((model_name, limit or "none"), 0) + 1
    lines.append(f"  {'model':10} {'limit':16} {'faults':>7}")
    for key, count in sorted(table.items()):
        lines.append(f"  {key[0]:10} {key[1]:16} {count:7}")
    lines.append("")

    lines.append("Classes listed and not counted (whole list):")
    for fault_class in ("spare", "tie"):
        count = sum(1 for f in faults if f[2] == fault_class)
        lines.append(f"  {fault_class:12} {count:7} faults")
    lines.append(f"  macro_array  {len(model.macros):7} arrays (covered by BIST): "
                 + ", ".join(m.name for m in model.macros))
    lines.append("")

    lines.append("Credit files: " + (", ".join(os.path.relpath(p, REPOSITORY) for p in credit_files)
                                     if credit_files else "none found"))
    lines.append(f"Proofs: {proof_note}")
    lines.append("")
    lines.append("Checks:")
    lines += ["  " + line for line in checks]
    lines.append("")
    lines.append("Run time of each step:")
    for name, value in timings:
        lines.append(f"  {name:34} {value:8.1f} s")
    lines.append(f"  {'total':34} {seconds:8.1f} s")
    lines += ["  evaluator " + line for line in speed]
    lines.append("")
    lines.append("Toggles: toggles.txt")
    path = os.path.join(arguments.work, "grade.txt")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        print(f"grade.py: coverage target missed for {', '.join(failures)} (see {path})")
    return failures


# ----------------------------------------------------------------------
# Self-test on a small netlist
# ----------------------------------------------------------------------
TINY_NETLIST = os.path.join(REPOSITORY, "tests", "cases", "dft_tiny.v")
TINY_CHAINS = os.path.join(REPOSITORY, "tests", "cases", "dft_tiny_chains.txt")
# Loaded QN values first, second, third = 1, 0, 1 with a = 1, b = 0 and
# reset released. Worked by hand from the netlist's functions.
TINY_CARES = [("u_core.first$_DFF_P_", 1), ("u_core.second$_DFF_P_", 0), ("u_core.third$_DFFE_PP_", 1),
              ("a", 1), ("b", 0), ("core_rst_n", 1)]
TINY_EXPECTED = {1: ("stuck", "010", "1"), 2: ("transition", "100", None), 3: ("macro", "010", "1")}
# next_first/Y falls at the launch of the transition pattern and rises
# between the second and third pulse of the macro pattern.
TINY_FAULTS = {
    ("u_core.next_second/A", "sa0"): True,
    ("u_core.enable/Y", "sa0"): True,
    ("clock_buffer/Y", "sa0"): True,
    ("u_core.output_gate/A", "sa1"): False,
    ("u_core.third$_DFFE_PP_/SI", "sa1"): False,
    ("u_core.next_first/Y", "stf"): True,
    ("u_core.next_first/Y", "str"): True,
}


def selftest(arguments):
    started = time.time()
    work = arguments.work
    os.makedirs(work, exist_ok=True)
    model = netmodel.Model(TINY_NETLIST, TINY_CHAINS)
    flat = arguments.flat or os.path.join(work, "tiny.flat")
    if not arguments.flat:
        netmodel.write_flat(model, flat)
    problems = []

    # good responses against the hand-worked values
    patterns = os.path.join(work, "tiny.pat")
    lines = ["format 1", f"chains {model.chains_sha}", "seed load_seed 0x1", "fill repeat", "pattern 0 flush"]
    for number, (kind, _, _) in sorted(TINY_EXPECTED.items()):
        lines.append(f"pattern {number} care {kind} core_clk {len(TINY_CARES)}")
        lines += [f"  {name} {value}" for name, value in TINY_CARES]
    with open(patterns, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    good = os.path.join(work, "tiny.good")
    result = subprocess.run([arguments.evaluator, "--model", flat, "--patterns", patterns, "--good", good,
                             "--threads", "1"], capture_output=True, text=True)
    if result.returncode != 0:
        print(f"selftest: FAIL the evaluator stopped: {result.stderr.strip()}")
        return 1
    responses = expand.read_good(good)
    outputs = [k for k, name in enumerate(model.outputs) if not name.startswith("scan_out")]
    for number, (kind, state, strobe) in sorted(TINY_EXPECTED.items()):
        response = responses[number]
        if response["state"] != state:
            problems.append(f"pattern {number} ({kind}): state {response['state']}, expected {state}")
        if strobe is not None and "".join(response["po"][k] for k in outputs) != strobe:
            problems.append(f"pattern {number} ({kind}): output {response['po']}, expected {strobe}")
        loads, _ = expand.care_pattern(model, number, TINY_CARES)
        if response["load"][0] != "".join(map(str, loads[0])):
            problems.append(f"pattern {number}: the evaluator decoded load {response['load'][0]}")

    # directed faults, then every fault against the scalar reference
    fault_path = os.path.join(work, "tiny_faults.txt")
    every = []
    for cell_index, pin, fault_class, unit, transition in model.fault_sites:
        for fault_type in ("sa0", "sa1") + (("str", "stf") if transition else ()):
            every.append((f"{model.cells[cell_index].name}/{pin}", fault_type))
    with open(fault_path, "w") as stream:
        stream.write("".join(f"{site} {kind}\n" for site, kind in every))
    result = subprocess.run([arguments.evaluator, "--model", flat, "--patterns", patterns, "--faults", fault_path,
                             "--detected", fault_path + ".detected", "--threads", "1"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(f"selftest: FAIL the evaluator stopped: {result.stderr.strip()}")
        return 1
    detected = read_detected(fault_path + ".detected")
    for fault, expected in sorted(TINY_FAULTS.items()):
        if (fault in detected) != expected:
            problems.append(f"{fault[0]} {fault[1]}: {'detected' if fault in detected else 'undetected'}, "
                            f"expected {'detected' if expected else 'undetected'}")

    state = {}
    loads, values = expand.care_pattern(model, 1, TINY_CARES)
    for index, flop in enumerate(model.flops):
        state[index] = loads[flop.chain][flop.load_bit] ^ flop.load_invert
    hidden = set(f for chain in model.chains for f in chain["hidden"])
    reference = set()
    for site, fault_type in every:
        cell_name, pin = site.rsplit("/", 1)
        for number, (kind, _, _) in TINY_EXPECTED.items():
            if fault_type in ("str", "stf") and kind == "stuck":
                continue
            strobe, observed = model.reference_capture(state, values, kind, "core_clk")
            faulty_strobe, faulty = model.reference_capture(state, values, kind, "core_clk",
                                                            fault=(model.cell_index[cell_name], pin, fault_type))
            seen = any(observed[i] != 2 and faulty[i] != 2 and observed[i] != faulty[i]
                       for i in observed if i not in hidden)
            if strobe is not None:
                seen = seen or any(g != 2 and f != 2 and g != f for g, f in zip(strobe, faulty_strobe))
            if seen:
                reference.add((site, fault_type))
    differ = sorted(set(detected) ^ reference)
    for fault in differ[:10]:
        problems.append(f"{fault[0]} {fault[1]}: evaluator {'detects' if fault in detected else 'misses'} it, "
                        f"the scalar reference does not")

    print(f"selftest: {len(every)} faults, {len(detected)} detected by the evaluator, {len(reference)} by the "
          f"reference, {len(TINY_FAULTS)} directed, {time.time() - started:.1f} s")
    for problem in problems:
        print(f"selftest: {problem}")
    if problems:
        print("selftest: FAIL")
        return 1
    print("selftest: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Grade the frozen scan patterns on a fresh fault sample.")
    parser.add_argument("--evaluator", required=True)
    parser.add_argument("--flat")
    parser.add_argument("--faults")
    parser.add_argument("--patterns")
    parser.add_argument("--seeds")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--stuck-sample", type=int, default=STUCK_SAMPLE)
    parser.add_argument("--transition-sample", type=int, default=TRANSITION_SAMPLE)
    parser.add_argument("--credit", default=CREDIT_GLOB)
    parser.add_argument("--proofs", default=PROOFS)
    parser.add_argument("--run-proofs", action="store_true", help="prove the sample's undetected faults")
    parser.add_argument("--bad", choices=("capture", "tie"), default=None)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--selftest-bad", action="store_true",
                        help="self-test on a copy of the flat model with the NAND2 function changed to AND")
    arguments = parser.parse_args()

    if arguments.selftest_bad:
        os.makedirs(arguments.work, exist_ok=True)
        tiny = netmodel.Model(TINY_NETLIST, TINY_CHAINS)
        flat = os.path.join(arguments.work, "tiny_bad.flat")
        netmodel.write_flat(tiny, flat)
        text = open(flat).read().splitlines()
        programs = {}
        for line in text:
            words = line.split()
            if words[0] == "g" and words[1] == "u_core.next_second":
                programs[words[4]] = True
        for index, line in enumerate(text):
            words = line.split()
            if words[0] == "p" and words[1] in programs:
                text[index] = f"p {words[1]} {words[2]} a0 a1 &2"
        with open(flat, "w") as stream:
            stream.write("\n".join(text) + "\n")
        arguments.flat = flat
        status = selftest(arguments)
        if status == 0:
            print("selftest: the changed cell function went unnoticed, so the self-test is broken")
            sys.exit(1)
        print("selftest: failed as it must on the changed cell function")
        sys.exit(0)
    if arguments.selftest:
        arguments.flat = None
        sys.exit(selftest(arguments))
    try:
        missed = grade(arguments)
    except GradeFailure as failure:
        print(f"grade.py: FAIL {failure}")
        if arguments.bad == "capture" and str(failure).startswith("directed check"):
            print("grade.py: the directed check failed as it must with capture left out")
            sys.exit(0)
        if arguments.bad == "tie" and str(failure).startswith("tie check"):
            print("grade.py: the tie check failed as it must with the tie cell's function changed")
            sys.exit(0)
        sys.exit(1)
    if arguments.bad:
        print(f"grade.py: the bad case '{arguments.bad}' passed every check, so the check is broken")
        sys.exit(1)
    if missed:
        sys.exit(1)


if __name__ == "__main__":
    main()
