#!/usr/bin/env python3
# ======================================================================
# power_figures.py: power and IR drop table of the datasheet
# ======================================================================
import argparse
import csv
import json
import os
import re
import sys

SRAM_MASTERS = ("fakeram_256x64", "fakeram7_128x64", "fakeregfile_128x64")
MARGIN = 1.25


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", default="build/signoff/dholak_kvc/report.json")
    parser.add_argument("--instances", default="build/signoff/dholak_kvc/power/instances.tsv")
    args = parser.parse_args()
    for path in (args.report, args.instances):
        if not os.path.exists(path):
            sys.exit(f"power_figures.py: missing {path}")

    report = json.load(open(args.report))
    figures = report["figures"]
    total = figures["power_mw"]

    # Each SRAM's own power from the instance report, by macro
    memories = {}
    with open(args.instances) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["cell"] in SRAM_MASTERS:
                memories.setdefault(row["cell"], []).append(float(row["total_w"]) * 1000.0)
    if sum(len(values) for values in memories.values()) != 13:
        sys.exit(f"power_figures.py: {sum(len(v) for v in memories.values())} SRAMs in {args.instances}, not 13")
    sram = sum(sum(values) for values in memories.values())

    # Static drop of each rail from the IR check's items
    drops = {}
    for item in report["checks"]["ir"]["items"]:
        match = re.match(r"drop/(\w+)", item["name"])
        value = re.match(r"([\d.]+) %.*?([\d.]+) mV", item["text"])
        if match and value:
            drops[match.group(1)] = (float(value.group(1)), float(value.group(2)))
    if set(drops) != {"VDD", "VSS"}:
        sys.exit("power_figures.py: no drop of VDD and VSS in the report")

    rows = [
        ("Total power", f"{total:.1f} mW", f"{total * MARGIN:.1f} mW"),
        ("SRAM share (13 macros)", f"{sram:.1f} mW ({100 * sram / total:.0f}%)",
         f"{sram * MARGIN:.1f} mW"),
    ]
    for master, values in sorted(memories.items()):
        spread = f"{min(values):.2f} mW" if max(values) - min(values) < 0.005 else \
            f"{min(values):.2f} to {max(values):.2f} mW"
        rows.append((f"Each {master} ({len(values)})", spread, f"{max(values) * MARGIN:.2f} mW"))
    rows.append(("Clock network", f"{figures['clock_power_mw']:.1f} mW", f"{figures['clock_power_mw'] * MARGIN:.1f} mW"))
    rows.append(("Leakage (TT)", f"{figures['leakage_power_mw']:.1f} mW", f"{figures['leakage_power_mw']:.1f} mW"))
    for rail in ("VDD", "VSS"):
        percent, millivolts = drops[rail]
        rows.append((f"Static IR drop, {rail}", f"{percent:.2f}% ({millivolts:.1f} mV)",
                     f"{percent * MARGIN:.2f}% ({millivolts * MARGIN:.1f} mV)"))

    widths = [max(len(row[i]) for row in rows + [("Figure", "Workload", "1.25 x workload")]) for i in range(3)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(("Figure", "Workload", "1.25 x workload"), widths)))
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
