#!/usr/bin/env python3
# ======================================================================
# dft_timed_check.py: verdict of a timed netlist run
# ======================================================================
import argparse
import collections
import re
import sys

ANNOTATION = re.compile(
    r"^\[sdf\] .*: cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\); "
    r"IOPATH (\d+) \((\d+) applied\); INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\); "
    r"TIMINGCHECK (\d+) \((\d+) applied\);.*negative delays clamped (\d+); skipped constructs (\d+); "
    r"parse errors (\d+)")
CHECK_SUMMARY = re.compile(r"^\[tchk\] timing checks \(([^,]+), unit 1ps\): (\d+) violation")
VERDICT = re.compile(r"^(PASS|FAIL)\s")

# Times at which an output was last unknown move with the delays; the
# verdict and the values after them must not.
TIMES = re.compile(r"(never unknown|last unknown at [-\d.]+ ns, [-\d.]+ \w+ cycles after \w+ rose), ")


def read_counts(path):
    counts = {}
    for line in open(path):
        if line.strip():
            name, value = line.rsplit(None, 1)
            counts[name.strip()] = int(value)
    return counts


def read_first_stages(path):
    stages = {}
    for line in open(path):
        words = line.split()
        if words and not words[0].startswith("#"):
            stages[words[0]] = " ".join(words[1:])
    return stages


def netlist_instances(path):
    names = set()
    declaration = re.compile(r"^\s*\w+\s+\\?(\S+)\s+\(")
    for line in open(path):
        match = declaration.match(line)
        if match:
            names.add(match.group(1))
    return names


def verdict_lines(path, bench):
    return [TIMES.sub("", line.rstrip()) for line in open(path, errors="replace")
            if VERDICT.match(line) or line.startswith(f"{bench}: ")]


def bench_passed(path, bench, status):
    return status == 0 and any(line.startswith(f"{bench}: PASS") for line in open(path, errors="replace"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--seconds", type=int, required=True)
    parser.add_argument("--zero-log", required=True)
    parser.add_argument("--zero-status", type=int, required=True)
    parser.add_argument("--zero-seconds", type=int, required=True)
    parser.add_argument("--report", required=True, help="violation report of the timed run")
    parser.add_argument("--counts", required=True, help="entry counts of the prepared SDF")
    parser.add_argument("--first-stages", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    failures = []
    scope = f"{args.bench}.dut."

    # ------------------------------------------------------------------
    # Annotation against the prepared file
    # ------------------------------------------------------------------
    counts = read_counts(args.counts)
    log = open(args.log, errors="replace").read().splitlines()
    found = [ANNOTATION.match(line) for line in log if line.startswith("[sdf]")]
    if len(found) != 1 or not found[0]:
        failures.append("annotation summary missing or not read")
        annotation = None
    else:
        values = [int(value) for value in found[0].groups()]
        (matched, cells, not_found, mismatched, iopath, iopath_applied, wires, wires_applied, unresolved,
         checks, checks_applied, clamped, skipped, errors) = values
        annotation = {"cells": matched, "IOPATH": iopath_applied, "INTERCONNECT": wires_applied,
                      "timing checks": checks_applied, "negative delays clamped": clamped}
        expected = {"cells": counts["cells"], "IOPATH": counts["IOPATH"], "INTERCONNECT": counts["INTERCONNECT"],
                    "timing checks": counts["timing checks"]}
        if (matched, iopath, wires, checks) != (cells, iopath_applied, wires_applied, checks_applied) or \
                not_found or mismatched or unresolved or skipped or errors:
            failures.append(f"annotation incomplete: {found[0].group(0)[:200]}")
        for name, value in expected.items():
            if annotation[name] != value:
                failures.append(f"annotation applied {annotation[name]} {name}, the file holds {value}")
    if any("were not applied" in line for line in log):
        failures.append("the simulator left SDF entries unapplied")

    # ------------------------------------------------------------------
    # Timing-check violations by instance
    # ------------------------------------------------------------------
    stages = read_first_stages(args.first_stages)
    instances = netlist_instances(args.netlist)
    for name in stages:
        if name not in instances:
            failures.append(f"first stage {name} is not in the netlist")
    summaries = [CHECK_SUMMARY.match(line) for line in log if line.startswith("[tchk]")]
    listed = collections.Counter()
    outside = collections.Counter()
    outside_example = {}
    reported = 0
    try:
        rows = open(args.report).read().splitlines()
    except OSError:
        rows = None
    if len(summaries) != 1 or not summaries[0] or rows is None or not rows or not rows[0].startswith("t\tinstance"):
        failures.append("violation report or its summary missing")
    else:
        for row in rows[1:]:
            fields = row.split("\t")
            if len(fields) != 8 or not fields[1].startswith(scope):
                failures.append(f"violation report row not read: {row[:120]}")
                continue
            reported += 1
            instance = fields[1][len(scope):]
            if instance in stages:
                listed[(instance, fields[3])] += 1
            else:
                outside[(instance, fields[3])] += 1
                outside_example.setdefault((instance, fields[3]), row)
        if reported != int(summaries[0].group(2)):
            failures.append(f"violation report holds {reported} rows, its summary {summaries[0].group(2)}")
    if outside:
        failures.append(f"timing-check violations outside the first stages: {sum(outside.values())} "
                        f"on {len({name for name, _ in outside})} instances")

    # ------------------------------------------------------------------
    # Timed against zero delay
    # ------------------------------------------------------------------
    timed_pass = bench_passed(args.log, args.bench, args.status)
    zero_pass = bench_passed(args.zero_log, args.bench, args.zero_status)
    timed_lines = verdict_lines(args.log, args.bench)
    zero_lines = verdict_lines(args.zero_log, args.bench)
    if not timed_pass:
        failures.append(f"timed run failed (exit {args.status})")
    if not zero_pass:
        failures.append(f"zero-delay run failed (exit {args.zero_status})")
    if not timed_lines:
        failures.append("timed run printed no check lines")
    differing = [(zero, timed) for zero, timed in zip(zero_lines, timed_lines) if zero != timed]
    if len(timed_lines) != len(zero_lines) or differing:
        failures.append(f"timed and zero-delay checks differ: {len(timed_lines)} and {len(zero_lines)} lines, "
                        f"{len(differing)} unlike")

    # ------------------------------------------------------------------
    # Record
    # ------------------------------------------------------------------
    verdict = "FAIL" if failures else "PASS"
    lines = []
    lines.append(f"run          {args.run}: {args.label}")
    lines.append(f"verdict      {verdict}")
    lines.append(f"timed        {'PASS' if timed_pass else 'FAIL'} in {args.seconds} s, "
                 f"{len(timed_lines)} check lines, {len(differing)} unlike zero delay")
    lines.append(f"zero delay   {'PASS' if zero_pass else 'FAIL'} in {args.zero_seconds} s")
    if annotation:
        lines.append("annotated    " + ", ".join(f"{value} {name}" for name, value in annotation.items()))
    lines.append(f"left out     {counts['macro cells left out']} macro cells, {counts['macro IOPATH left out']} "
                 f"macro IOPATH, {counts['macro checks left out']} macro checks, "
                 f"{counts['wires into macros left out']} wires into macros, "
                 f"{counts['default checks left out']} default checks")
    lines.append(f"violations   {reported} in all, {sum(listed.values())} on first stages, "
                 f"{sum(outside.values())} elsewhere")
    for (instance, check), count in sorted(listed.items()):
        lines.append(f"  first stage {instance:40s} {check:10s} {count:6d}  ({stages[instance]})")
    for (instance, check), count in sorted(outside.items(), key=lambda item: -item[1])[:20]:
        lines.append(f"  elsewhere   {instance:40s} {check:10s} {count:6d}  e.g. {outside_example[(instance, check)]}")
    for zero, timed in differing[:5]:
        lines.append(f"  zero delay  {zero}")
        lines.append(f"  timed       {timed}")
    for failure in failures:
        lines.append(f"FAIL  {failure}")
    clamped_count = annotation["negative delays clamped"] if annotation else "-"
    lines.append(f"summary      {args.run} {verdict} {args.seconds} {args.zero_seconds} {sum(listed.values())} "
                 f"{sum(outside.values())} {clamped_count}")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"timed {args.run}: {verdict}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
