#!/usr/bin/env python3
# ======================================================================
# test_power.py: activity, feed points and drop table of the test
# ======================================================================
import argparse
import csv
import hashlib
import json
import os
import re
import sys
import tomllib

RAILS = ("VDD", "VSS")


# ----------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------
def write_sources(args):
    config = tomllib.load(open(args.config, "rb"))
    sources = config.get("power", {}).get("sources", {})
    lines = [f"# Feed points of the [power] table of {args.config}: NET LAYER X Y (um)"]
    for rail in RAILS:
        points = sources.get(rail)
        if not points:
            sys.exit(f"test_power.py: no [power] sources.{rail} in {args.config}")
        lines += [f"{rail} {layer} {x:.3f} {y:.3f}" for layer, x, y in points]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"test_power.py: {len(lines) - 1} feed points written to {args.out}")


# ----------------------------------------------------------------------
# Activity from the simulator's SAIF
# ----------------------------------------------------------------------
NET_LINE = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_saif(path, scope):
    """Nets of the instance at SCOPE (dot-separated), with the file's duration."""
    wanted = scope.split(".")
    stack = []
    nets = {}
    duration = timescale = None
    depth_of_net_block = None
    for line in open(path):
        text = line.strip()
        if text.startswith("(DURATION"):
            duration = int(text.split()[1].rstrip(")"))
        elif text.startswith("(TIMESCALE"):
            match = re.match(r"\(TIMESCALE (\d+) ?(\w+)\)", text)
            timescale = int(match.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[match.group(2)]
        elif text.startswith("(INSTANCE"):
            stack.append(unescape(text.split(None, 1)[1]))
        elif text == "(NET":
            depth_of_net_block = len(stack)
        elif text == ")":
            if depth_of_net_block is not None:
                depth_of_net_block = None
            elif stack:
                stack.pop()
        elif depth_of_net_block is not None and stack == wanted:
            match = NET_LINE.match(text)
            if not match:
                sys.exit(f"test_power.py: unparsed line in {path}: {text}")
            name, low, high, unknown, toggles = match.groups()
            nets[unescape(name)] = (int(low), int(high), int(unknown), int(toggles))
    if duration is None or timescale is None:
        sys.exit(f"test_power.py: no DURATION or TIMESCALE in {path}")
    if not nets:
        sys.exit(f"test_power.py: no nets of {scope} in {path}")
    return nets, duration * timescale


def write_activity(args):
    nets, duration_ns = read_saif(args.saif, args.scope)

    # The file's duration ends at the window's last event, so it may fall
    # short of the window by less than a cycle.
    cycles = args.cycles
    window_ns = cycles * args.window_period
    if not window_ns - args.window_period < duration_ns <= window_ns + 1e-6:
        sys.exit(f"test_power.py: {duration_ns} ns in {args.saif}, not a window of {cycles} cycles "
                 f"of {args.window_period} ns")
    period = args.period if args.period else args.window_period

    # Toggles while a net is unknown are not counted by the simulator. They
    # are taken at the given rate a cycle, because such nets carry macro read
    # data of words that the load never wrote.
    unknown_nets = 0
    lines = [f"# Activity of {args.scope} from {args.saif}: {cycles} cycles of "
             f"{args.window_period} ns taken as cycles of {period} ns",
             f"# toggles a cycle while unknown: {args.unknown_rate}",
             f"cycles {cycles}", f"period_ns {period}"]
    for name, (low, high, unknown, toggles) in nets.items():
        known = low + high
        duty = high / known if known else 0.5
        if unknown:
            unknown_nets += 1
            toggles += args.unknown_rate * cycles * unknown / (known + unknown)
        density = toggles / (cycles * period)
        lines.append(f"net {name} {density:.6g} {duty:.6g}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"test_power.py: {len(nets)} nets of {args.scope} over {cycles} cycles, "
          f"{unknown_nets} of them unknown for part of the window, written to {args.out}")


# ----------------------------------------------------------------------
# Worst patterns by zero-delay toggles
# ----------------------------------------------------------------------
def write_worst(args):
    worst = {}
    counts = {}
    for line in open(args.toggles):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue

        # The grade's table gives the launch and capture pulses, the
        # evaluator's list every pulse; a stuck pattern has no launch.
        pulses = [int(value) for value in words[3:] if value != "-"]
        if len(words) < 4 or not pulses or not words[0].isdigit():
            sys.exit(f"test_power.py: unparsed line in {args.toggles}: {line.strip()}")
        number, kind, domain = int(words[0]), words[1], words[2]
        key = (kind, domain)
        counts.setdefault(key, []).append(max(pulses))
        if key not in worst or max(pulses) > worst[key][1]:
            worst[key] = (number, max(pulses), " ".join(words[3:]))
    if not worst:
        sys.exit(f"test_power.py: no patterns in {args.toggles}")
    with open(args.out, "w") as out:
        out.write(f"# Patterns with the most toggles in a pulse of each kind and domain, from {args.toggles}\n")
        out.write("# pattern NUMBER KIND_DOMAIN MOST PATTERNS MEAN TOGGLES_OF_EACH_PULSE\n")
        for (kind, domain), (number, most, pulses) in sorted(worst.items()):
            values = counts[(kind, domain)]
            line = (f"pattern {number} {kind}_{domain} {most} {len(values)} "
                    f"{sum(values) / len(values):.0f} {pulses}")
            out.write(line + "\n")
            print(line)


# ----------------------------------------------------------------------
# Capture windows in a vector file
# ----------------------------------------------------------------------
# A window opens just ahead of a capture pulse's rising edge at the port
# and lasts one core period, so it holds every event that the edge sets
# off in its own cycle and none of the next edge's.
WINDOW_LEAD_PS = 10
CLOCK_INDEX = {"core_clk": 0, "apb_pclk": 1, "tap_tck": 2}


def find_windows(path, patterns, period_ps):
    timings = {}
    now = 0
    label = None
    windows = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "timing":
            timings[words[1]] = [int(value) for value in words[2:]]
        elif words[0] == "label":
            label = (words[1], words[2])
        elif words[0] in ("v", "s"):
            timing = timings[words[1]]
            count = int(words[3]) if words[0] == "s" else 1
            name, procedure = label
            match = re.match(r"pattern_(\d+)$", name)
            if words[0] == "v" and match and int(match.group(1)) in patterns and "P" in words[2] \
                    and procedure.startswith("capture_"):
                clock = words[2].index("P")
                rise = now + timing[3 + 2 * clock]
                pulse = sum(1 for window in windows if window[0] == int(match.group(1))) + 1
                windows.append((int(match.group(1)), procedure, pulse, rise - WINDOW_LEAD_PS,
                                rise - WINDOW_LEAD_PS + period_ps))
            now += count * timing[0]
    return windows


def read_worst(path):
    worst = {}
    for line in open(path):
        words = line.split()
        if words and words[0] == "pattern":
            worst[int(words[1])] = words[2]
    if not worst:
        sys.exit(f"test_power.py: no patterns in {path}")
    return worst


def write_windows(args):
    worst = read_worst(args.worst)
    lines = [f"# Capture windows of the patterns of {args.worst}: NAME FROM_PS TO_PS PERIOD_PS VECTORS SHA256"]
    for number, label in sorted(worst.items()):
        for period in args.periods:
            vectors = os.path.join(args.vectors, f"p{number}_{period}.vec")
            windows = find_windows(vectors, {number}, period)
            if not windows:
                sys.exit(f"test_power.py: no capture pulse of pattern {number} in {vectors}")
            digest = hashlib.sha256(open(vectors, "rb").read()).hexdigest()[:16]
            for _, procedure, pulse, start, end in windows:
                lines.append(f"window {label}_p{number}_pulse{pulse}_{period} {start} {end} {period} {vectors} {digest}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"test_power.py: {len(lines) - 1} capture windows of {len(worst)} patterns written to {args.out}")


# The windows run with the layout's delays are those of the pulse that
# drew the most power without delays, in each pattern and at each period.
def choose_timed(args):
    best = {}
    for line in open(args.windows):
        words = line.split()
        if not words or words[0] != "window":
            continue
        name = words[1]
        key = re.sub(r"_pulse\d+_", "_", name)
        summary = read_summary(os.path.join(args.dir, f"{name}_zero", "summary.txt"))
        power = float(summary["total_mw"])
        if key not in best or power > best[key][1]:
            best[key] = (name, power)
    with open(args.out, "w") as out:
        for key, (name, power) in sorted(best.items(), key=lambda item: -item[1][1]):
            out.write(f"{name} {power:.2f}\n")
            print(f"test_power.py: {name} draws {power:.2f} mW without delays, the most of {key}")


# ----------------------------------------------------------------------
# Power and drop table
# ----------------------------------------------------------------------
def read_summary(path):
    summary = {}
    for line in open(path):
        words = line.split(None, 1)
        if len(words) == 2:
            summary[words[0]] = words[1].strip()
    for key in ("case", "period_ns", "total_mw", "internal_mw", "switching_mw", "leakage_mw"):
        if key not in summary:
            sys.exit(f"test_power.py: no {key} in {path}")
    return summary


def worst_drop(path, rail, supply):
    if not os.path.exists(path):
        sys.exit(f"test_power.py: no voltage file {path}")
    worst = None
    with open(path) as table:
        for row in csv.DictReader(table):
            volts = float(row["Voltage"])
            drop = supply - volts if rail == "VDD" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
    if worst is None:
        sys.exit(f"test_power.py: no nodes in {path}")
    return worst


def write_table(args):
    rows = []
    failures = []
    for folder in args.cases:
        summary = read_summary(os.path.join(folder, "summary.txt"))
        drops = {rail: worst_drop(os.path.join(folder, f"{rail}.voltage.csv"), rail, args.supply)
                 for rail in RAILS}
        limit = args.limit.get(summary["case"], args.default_limit)
        row = [summary["case"], f"{float(summary['period_ns']):.3f}", f"{float(summary['total_mw']):.2f}",
               f"{float(summary['internal_mw']):.2f}", f"{float(summary['switching_mw']):.2f}",
               f"{float(summary['leakage_mw']):.2f}"]
        for rail in RAILS:
            drop = drops[rail][0]
            row.append(f"{1000 * drop:.2f} ({100 * drop / args.supply:.2f}%)")
        row.append(f"{limit:.2f}%")
        worst_rail = max(RAILS, key=lambda rail: drops[rail][0])
        drop, instance, x, y = drops[worst_rail]
        percent = 100 * drop / args.supply
        verdict = "PASS" if percent < limit else "FAIL"
        row.append(verdict)
        rows.append(row)
        line = (f"{verdict}  {summary['case']}: {percent:.3f}% on {worst_rail} ({1000 * drop:.2f} mV at {instance}, "
                f"{x:.2f} {y:.2f}) against {limit:.2f}%, {float(summary['total_mw']):.2f} mW")
        (failures if verdict == "FAIL" else []).append(line)
        print(line)

    header = ["Case", "Period (ns)", "Total (mW)", "Internal", "Switching", "Leakage",
              "VDD drop (mV)", "VSS drop (mV)", "Limit", "Result"]
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    text.append(rule)
    with open(args.out, "w") as out:
        out.write("\n".join(text) + "\n")
    print("\n".join(text))
    if failures:
        sys.exit(f"test_power.py: {len(failures)} case(s) above their drop limit")


# ----------------------------------------------------------------------
# Workload against sign-off, and a case at a multiple of its power
# ----------------------------------------------------------------------
# The flow must give sign-off's workload figures within these bounds.
POWER_TOLERANCE_PCT = 1.0
DROP_TOLERANCE_PCT  = 5.0


def compare_with_signoff(args):
    report = json.load(open(args.report))
    reference_power = report["figures"]["power_mw"]
    reference = {}
    for item in report["checks"]["ir"]["items"]:
        match = re.match(r"drop/(\w+)", item["name"])
        value = re.match(r"([\d.]+) %.*?([\d.]+) mV", item["text"])
        if match and value:
            reference[match.group(1)] = float(value.group(1)) / 100 * args.supply
    if set(reference) != set(RAILS):
        sys.exit(f"test_power.py: no drop of both rails in {args.report}")

    summary = read_summary(os.path.join(args.case, "summary.txt"))
    power = float(summary["total_mw"])
    failed = False
    lines = [("power", f"{reference_power:.2f} mW", f"{power:.2f} mW",
              100 * (power - reference_power) / reference_power, POWER_TOLERANCE_PCT)]
    for rail in RAILS:
        drop = worst_drop(os.path.join(args.case, f"{rail}.voltage.csv"), rail, args.supply)[0]
        lines.append((f"{rail} drop", f"{1000 * reference[rail]:.2f} mV", f"{1000 * drop:.2f} mV",
                      100 * (drop - reference[rail]) / reference[rail], DROP_TOLERANCE_PCT))
    for name, theirs, ours, difference, tolerance in lines:
        verdict = "PASS" if abs(difference) <= tolerance else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}  {name:9s} sign-off {theirs:>10s}  this flow {ours:>10s}  "
              f"difference {difference:+.2f}% (at most {tolerance}%)")
    if failed:
        sys.exit("test_power.py: the flow does not reproduce sign-off's workload figures")


# Static drop is linear in the load current, so a case at a multiple of
# its power has every node's drop scaled by the same factor.
def scale_case(args):
    os.makedirs(args.out, exist_ok=True)
    summary = read_summary(os.path.join(args.source, "summary.txt"))
    with open(os.path.join(args.out, "summary.txt"), "w") as out:
        for key, value in summary.items():
            if key == "case":
                value = args.case
            elif key.endswith("_mw"):
                value = f"{float(value) * args.factor:.4f}"
            out.write(f"{key:13s} {value}\n")
    supply = None
    for rail in RAILS:
        with open(os.path.join(args.source, f"{rail}.voltage.csv")) as source, \
             open(os.path.join(args.out, f"{rail}.voltage.csv"), "w", newline="") as out:
            rows = csv.DictReader(source)
            writer = csv.DictWriter(out, fieldnames=rows.fieldnames)
            writer.writeheader()
            for row in rows:
                volts = float(row["Voltage"])
                if rail == "VDD":
                    supply = supply or args.supply
                    row["Voltage"] = f"{supply - (supply - volts) * args.factor:.6f}"
                else:
                    row["Voltage"] = f"{volts * args.factor:.6f}"
                writer.writerow(row)
    print(f"test_power.py: {args.source} at {args.factor} times its power written to {args.out}")


def limit_pair(text):
    case, value = text.split("=")
    return case, float(value)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    sources = commands.add_parser("sources")
    sources.add_argument("--config", required=True)
    sources.add_argument("--out", required=True)

    activity = commands.add_parser("activity")
    activity.add_argument("--saif", required=True)
    activity.add_argument("--scope", required=True)
    activity.add_argument("--window-period", type=float, required=True,
                          help="clock period of the simulated window (ns)")
    activity.add_argument("--cycles", type=int, required=True, help="whole cycles in the window")
    activity.add_argument("--period", type=float, help="period at which the same cycles are counted (ns)")
    activity.add_argument("--unknown-rate", type=float, default=0.5)
    activity.add_argument("--out", required=True)

    table = commands.add_parser("table")
    table.add_argument("--supply", type=float, required=True)
    table.add_argument("--default-limit", type=float, required=True)
    table.add_argument("--limit", type=limit_pair, action="append", default=[])
    table.add_argument("--out", required=True)
    table.add_argument("cases", nargs="+")

    worst = commands.add_parser("worst")
    worst.add_argument("--toggles", required=True)
    worst.add_argument("--out", required=True)

    windows = commands.add_parser("windows")
    windows.add_argument("--worst", required=True)
    windows.add_argument("--vectors", required=True, help="folder of the vector files pNUMBER_PERIOD.vec")
    windows.add_argument("--periods", type=int, nargs="+", required=True, help="core periods (ps)")
    windows.add_argument("--out", required=True)

    choose = commands.add_parser("choose")
    choose.add_argument("--windows", required=True)
    choose.add_argument("--dir", required=True)
    choose.add_argument("--out", required=True)

    compare = commands.add_parser("compare")
    compare.add_argument("--report", required=True)
    compare.add_argument("--supply", type=float, required=True)
    compare.add_argument("case")

    scale = commands.add_parser("scale")
    scale.add_argument("--factor", type=float, required=True)
    scale.add_argument("--case", required=True)
    scale.add_argument("--supply", type=float, default=0.7)
    scale.add_argument("source")
    scale.add_argument("out")

    args = parser.parse_args()
    if args.command == "sources":
        write_sources(args)
    elif args.command == "activity":
        write_activity(args)
    elif args.command == "worst":
        write_worst(args)
    elif args.command == "windows":
        write_windows(args)
    elif args.command == "choose":
        choose_timed(args)
    elif args.command == "compare":
        compare_with_signoff(args)
    elif args.command == "scale":
        scale_case(args)
    else:
        args.limit = dict(args.limit)
        write_table(args)


if __name__ == "__main__":
    main()
