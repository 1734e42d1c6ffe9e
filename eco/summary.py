#!/usr/bin/env python3
# ======================================================================
# summary.py: figures of the ECO against its start layout
# ======================================================================
import argparse
import re

MODES = ["func", "shift", "capture", "bist"]
CORNERS = ["slow", "fast"]


def figures(path):
    found = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*([a-z][a-z ,]*?[a-z])\s+(-?\d+)\b", line)
            if match:
                found[match.group(1)] = int(match.group(2))
    return found


def slack(folder, mode, corner):
    with open(f"{folder}/timing_{mode}_{corner}.txt") as source:
        words = source.readline().split()
    return float(words[3]), float(words[9])


def main():
    parser = argparse.ArgumentParser()
    for name in ("patch", "apply", "repair", "finish", "before", "after", "out"):
        parser.add_argument(f"--{name}", required=True)
    args = parser.parse_args()

    plan = figures(args.patch)
    applied = figures(args.apply)
    repaired = figures(args.repair)
    rerouted = set()
    for path in (args.apply.replace("apply.txt", "rerouted_nets.txt"),
                 args.repair.replace("repair.txt", "repaired_nets.txt")):
        with open(path) as source:
            rerouted.update(line.strip() for line in source if line.strip())

    lines = [
        "Functional ECO on the finished layout",
        "",
        f"{'':26s} {'plan':>8s} {'layout':>8s}",
        f"{'endpoints changed':26s} {plan['endpoints changed']:8d}",
        f"{'registers added':26s} {plan['registers added']:8d}",
        f"{'cells added':26s} {plan['cells added']:8d} {applied['cells added'] + repaired['cells added']:8d}",
        f"{'cells removed':26s} {plan['cells removed']:8d} {applied['cells removed']:8d}",
        f"{'start cells resized':26s} {0:8d} {repaired['start cells resized']:8d}",
        f"{'start cells moved':26s} {0:8d} {applied['start cells moved'] + repaired['start cells moved']:8d}",
        f"{'nets routed again':26s} {plan['nets whose pins change']:8d} {len(rerouted):8d}",
        f"{'repair rounds':26s} {'':8s} {repaired['repair rounds']:8d}",
        f"{'router violations':26s} {'':8s} {figures(args.finish).get('router violations', -1):8d}",
        f"{'antenna violations':26s} {'':8s} {figures(args.finish).get('antenna violations', -1):8d}",
        "",
        "Worst slack in ps, start layout and ECO layout, each mode and corner in a session of its own",
        "",
        f"{'mode':8s} {'corner':6s} {'setup start':>12s} {'setup ECO':>10s} {'hold start':>11s} {'hold ECO':>10s}",
    ]
    for mode in MODES:
        for corner in CORNERS:
            setup_before, hold_before = slack(args.before, mode, corner)
            setup_after, hold_after = slack(args.after, mode, corner)
            lines.append(f"{mode:8s} {corner:6s} {setup_before:12.1f} {setup_after:10.1f} "
                         f"{hold_before:11.1f} {hold_after:10.1f}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
