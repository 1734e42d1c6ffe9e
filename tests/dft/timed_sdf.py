#!/usr/bin/env python3
# ======================================================================
# timed_sdf.py: SDF of the layout prepared for netlist runs
# ======================================================================
import argparse
import gzip
import re
import sys

CHECK = re.compile(r"^\s*\((SETUP|HOLD|RECOVERY|REMOVAL|SETUPHOLD|RECREM|SKEW|WIDTH|PERIOD|NOCHANGE)\s")
COND_CHECK = re.compile(r"^\s*\((\w+) \(COND \S+ (\((?:posedge|negedge) \w+\))\) \(COND \S+ (\((?:posedge|negedge) \w+\))\)")
PLAIN_CHECK = re.compile(r"^\s*\((\w+) (\((?:posedge|negedge) \w+\)) (\((?:posedge|negedge) \w+\))")
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) ")


def open_text(path, mode="r"):
    if path.endswith(".gz"):
        return gzip.open(path, mode + "t")
    return open(path, mode)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_cells(path):
    header, cells, trailer, block = [], [], [], None
    depth = 0
    for line in open_text(path):
        if block is None:
            if line.strip() == "(CELL":
                block = [line]
                depth = 1
            elif cells:
                trailer.append(line)
            else:
                header.append(line)
            continue
        block.append(line)
        depth += line.count("(") - line.count(")")
        if depth <= 0:
            cells.append(block)
            block = None
    if block is not None:
        sys.exit(f"timed_sdf.py: {path} ends inside a cell block")
    if "".join(trailer).strip() != ")":
        sys.exit(f"timed_sdf.py: {path} does not end after its last cell")
    return header, cells


def cell_type(block):
    match = re.search(r'\(CELLTYPE "([^"]+)"\)', block[1])
    if not match:
        sys.exit(f"timed_sdf.py: no CELLTYPE in: {block[1].strip()}")
    return match.group(1)


def instance_name(block):
    match = re.search(r"\(INSTANCE ?([^)]*)\)", block[2])
    if not match:
        sys.exit(f"timed_sdf.py: no INSTANCE in: {block[2].strip()}")
    return unescape(match.group(1).strip())


# ----------------------------------------------------------------------
# Default checks
# ----------------------------------------------------------------------
# The kit's Liberty gives every check once without a condition (the worst
# of all) and again under each condition in which the pin matters. The
# default one would fire on a scan input that changes while scan_en is
# low, which the flop ignores, so it is left out wherever conditional
# checks of the same pins and edges stand beside it.
def drop_default_checks(block, counts):
    conditional = set()
    for line in block:
        match = COND_CHECK.match(line)
        if match:
            conditional.add(match.groups())
    kept = []
    for line in block:
        match = PLAIN_CHECK.match(line)
        if match and "(COND" not in line and match.groups() in conditional:
            counts["default checks left out"] += 1
            continue
        kept.append(line)
    return kept


# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------
# Every cell type that the file times must have a specify block in the
# simulation models, and timing checks where the file has checks.
def check_models(path, cells, counts):
    specify, checks = set(), set()
    for name, body in re.findall(r"^module (\w+)\b(.*?)^endmodule", open(path).read(), re.S | re.M):
        if "specify" in body:
            specify.add(name)
        if re.search(r"\$(setuphold|setup|hold|recovery|removal|recrem|width|period)\b", body):
            checks.add(name)
    timed = {cell_type(block) for block in cells}
    checked = {cell_type(block) for block in cells if any(CHECK.match(line) for line in block)}
    counts["cell types"] = len(timed)
    counts["cell types with checks"] = len(checked)
    missing = sorted(timed - specify) + sorted(checked - checks)
    if missing:
        sys.exit(f"timed_sdf.py: no specify block or timing checks in {path} for: {' '.join(missing[:10])}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--macro", action="append", default=[], help="cell type that stays untimed")
    parser.add_argument("--models", required=True, help="cell models of the simulator")
    parser.add_argument("--late", nargs=2, metavar=("PIN", "PS"), help="wire into PIN made PS later")
    args = parser.parse_args()

    header, cells = read_cells(args.sdf)
    macros = {instance_name(block) for block in cells if cell_type(block) in args.macro}
    counts = {"cells": 0, "IOPATH": 0, "INTERCONNECT": 0, "timing checks": 0, "default checks left out": 0,
              "macro cells left out": 0, "macro IOPATH left out": 0, "macro checks left out": 0,
              "wires into macros left out": 0}

    # ------------------------------------------------------------------
    # Macros untimed, default checks dropped
    # ------------------------------------------------------------------
    written = []
    for block in cells:
        kind = cell_type(block)
        if kind in args.macro:
            counts["macro cells left out"] += 1
            counts["macro IOPATH left out"] += sum("(IOPATH" in line for line in block)
            counts["macro checks left out"] += sum(bool(CHECK.match(line)) for line in block)
            continue
        kept = []
        for line in block:
            match = INTERCONNECT.match(line)
            if match and unescape(match.group(2)).rsplit("/", 1)[0] in macros:
                counts["wires into macros left out"] += 1
                continue
            if match and args.late and unescape(match.group(2)) == args.late[0]:
                line = re.sub(r"(-?[\d.]+)", lambda value: f"{float(value.group(1)) + float(args.late[1]):.4f}",
                              line[match.end():])
                line = match.group(0) + line
                counts["wires made late"] = counts.get("wires made late", 0) + 1
            kept.append(line)
        kept = drop_default_checks(kept, counts)
        counts["cells"] += 1
        counts["IOPATH"] += sum("(IOPATH" in line for line in kept)
        counts["INTERCONNECT"] += sum(bool(INTERCONNECT.match(line)) for line in kept)
        counts["timing checks"] += sum(bool(CHECK.match(line)) for line in kept)
        written.append(kept)
    check_models(args.models, [block for block in written if instance_name(block)], counts)

    if args.late and counts.get("wires made late") != 1:
        sys.exit(f"timed_sdf.py: {counts.get('wires made late', 0)} wires end at {args.late[0]}")
    if len(macros) != counts["macro cells left out"] or (args.macro and not macros):
        sys.exit(f"timed_sdf.py: {len(macros)} macro instances, {counts['macro cells left out']} macro cells")

    with open_text(args.out, "w") as out:
        out.writelines(header)
        for block in written:
            out.writelines(block)
        out.write(")\n")

    for name, value in counts.items():
        print(f"{name:28s} {value:9d}")


if __name__ == "__main__":
    main()
