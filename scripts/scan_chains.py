#!/usr/bin/env python3
# ======================================================================
# scan_chains.py: shift length and polarity of each defined chain
# ======================================================================
import argparse
import os
import sys


def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chains.append({"index": int(words[1]), "in": words[2], "out": words[3], "cells": []})
        elif words[0] == "flop":
            chains[-1]["cells"].append({"kind": "flop", "name": words[1], "clock": words[2], "edge": words[3]})
        elif words[0] == "lockup":
            chains[-1]["cells"].append({"kind": "lockup", "name": words[1], "after": words[2]})
    return chains


def apply_edit(path, chains):
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "drop_flop":
            chain, position = int(words[1]), int(words[2])
            flops = [c for c in chains[chain]["cells"] if c["kind"] == "flop"]
            chains[chain]["cells"].remove(flops[position])
        else:
            sys.exit(f"scan_chains.py: unknown edit {words[0]}")


# ----------------------------------------------------------------------
# Shift timing
# ----------------------------------------------------------------------
# Time counts half periods of the shift clock: rising edges at even
# times, falling edges at odd ones. A bit is driven just after rising
# edge 0 and strobed at scan_out just before each rising edge, so the
# shift length is the number of rising edges before the strobe that
# first sees it. Each flop inverts (SI to QN); a lockup latch does not.
# A lockup latch opens on the edge opposite to the flop before it and
# holds over the active one. A flop that captures on the edge where the
# latch opens takes the latch's old value, so it waits a whole period.
def shift_timing(chain):
    edge_of = {c["name"]: c["edge"] for c in chain["cells"] if c["kind"] == "flop"}
    time = 0
    inversions = 0
    for cell in chain["cells"]:
        if cell["kind"] == "flop":
            parity = 0 if cell["edge"] == "rise" else 1
            time += 1
            if time % 2 != parity:
                time += 1
            inversions += 1
        else:
            opening = 1 if edge_of.get(cell["after"], "rise") == "rise" else 0
            if time % 2 != opening:
                time += 1
    return time // 2, inversions % 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--edit")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.chains, args.edit):
        if path and not os.path.exists(path):
            sys.exit(f"scan_chains.py: missing input {path}")
    chains = read_chains(args.chains)
    if args.edit:
        apply_edit(args.edit, chains)
        print(f"scan_chains.py: chain definitions edited by {args.edit}")
    if not chains:
        sys.exit(f"scan_chains.py: no chain in {args.chains}")

    lines = [f"+chains={len(chains)}"]
    for chain in chains:
        length, inverted = shift_timing(chain)
        flops = sum(1 for c in chain["cells"] if c["kind"] == "flop")
        lockups = len(chain["cells"]) - flops
        index = chain["index"]
        if chain["in"] != f"scan_in[{index}]" or chain["out"] != f"scan_out[{index}]":
            sys.exit(f"scan_chains.py: chain {index} runs from {chain['in']} to {chain['out']}")
        lines.append(f"+length_{index}={length} +invert_{index}={inverted}")
        print(f"chain {index:2d}: {flops:4d} flops, {lockups} lockup latches, shift length {length}, "
              f"{'inverted' if inverted else 'not inverted'}")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
