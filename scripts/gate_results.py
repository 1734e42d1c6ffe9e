#!/usr/bin/env python3
# ======================================================================
# gate_results.py: excerpts of the netlist benches' logs
# ======================================================================
import argparse
import os
import re
import sys

BIST_CASES = (
    ("clean", "clean memories"),
    ("bank", "stuck bit in residency bank 6"),
    ("seqmem", "stuck bit in sequence-table macro 1"),
    ("fifo", "stuck bit in the descriptor FIFO"),
)

# TAP instructions and the words of a bench line that show each one run
TAP_ITEMS = (
    ("IDCODE", r"^PASS  IDCODE reads"),
    ("BYPASS", r"^PASS  .*BYPASS"),
    ("BIST register", r"^PASS  status before the request"),
)

missing = []


def log_lines(path, bench):
    if not os.path.exists(path):
        missing.append(f"{path}: no log")
        return []
    lines = [line.rstrip() for line in open(path)]
    verdict = [line for line in lines if line.startswith(f"{bench}: ")]
    if not any(line.startswith(f"{bench}: PASS") for line in verdict):
        missing.append(f"{path}: no PASS verdict of {bench}")
    for line in lines:
        if line.startswith(("FAIL", "ERROR")):
            missing.append(f"{path}: {line}")
    return lines


def checks(lines, pattern=r"^(PASS|FAIL) "):
    return [line for line in lines if re.match(pattern, line)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = []

    scan = log_lines(os.path.join(args.dir, "scan", "scan.log"), "scan_shift_tb")
    out.append("Scan shift through every chain (scan_shift_tb)")
    out += ["  " + line for line in checks(scan) + [line for line in scan if line.startswith("scan_shift_tb:")]]

    xcheck = log_lines(os.path.join(args.dir, "xcheck", "xcheck.log"), "xcheck_tb")
    out.append("")
    out.append("One-bit outputs known after the resets (xcheck_tb)")
    out += ["  " + line for line in checks(xcheck) + [line for line in xcheck if line.startswith("xcheck_tb:")]]

    runs = {}
    for case, title in BIST_CASES:
        lines = log_lines(os.path.join(args.dir, "bist", f"{case}.log"), "bist_gate_tb")
        runs[case] = lines
        out.append("")
        out.append(f"BIST through the TAP, {title} (bist_gate_tb)")
        if case == "clean":
            shown = checks(lines)
        else:
            shown = checks(lines, r"^(PASS|FAIL)  (done|stuck|failing|first)")
        out += ["  " + line for line in shown + [line for line in lines if line.startswith("bist_gate_tb:")]]

    out.append("")
    out.append("TAP instructions seen in the netlist runs")
    every = [line for lines in runs.values() for line in lines]
    for name, pattern in TAP_ITEMS:
        seen = any(re.match(pattern, line) for line in every)
        out.append(f"  {name:<14} {'checked' if seen else 'not checked by any netlist bench'}")

    if missing:
        out.append("")
        out.append("Missing or failed")
        out += ["  " + item for item in missing]
    with open(args.out, "w") as file:
        file.write("\n".join(out) + "\n")
    print("\n".join(out))
    if missing:
        sys.exit(f"gate_results.py: {len(missing)} logs missing or failed")


if __name__ == "__main__":
    main()
