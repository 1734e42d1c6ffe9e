#!/usr/bin/env python3
# ======================================================================
# stitch.py: new flops into the nearest scan chains
# ======================================================================
import argparse
import json
import sys


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def read_chains(path):
    header = []
    chains = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "#":
                header.append(line.rstrip("\n"))
            elif words[0] == "chain":
                chains.append({"index": int(words[1]), "in": words[2], "out": words[3], "cells": []})
            elif words[0] == "flop":
                chains[-1]["cells"].append({"kind": "flop", "name": words[1], "clock": words[2], "edge": words[3]})
            elif words[0] == "lockup":
                chains[-1]["cells"].append({"kind": "lockup", "name": words[1], "clock_from": words[2]})
    return header, chains


def flop_count(chain):
    return sum(1 for cell in chain["cells"] if cell["kind"] == "flop")


def main():
    parser = argparse.ArgumentParser()
    for name in ("chains", "places", "out", "insertions"):
        parser.add_argument(f"--{name}", required=True)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--edge", default="rise")
    args = parser.parse_args()

    header, chains = read_chains(args.chains)
    data = json.load(open(args.places))
    places = {name: (value[0], value[1]) for name, value in data["cells"].items()}
    new_flops = sorted(name for name, value in data["cells"].items() if value[2])
    limit = data["max_stitch"]
    spread = data["spread"]

    # ------------------------------------------------------------------
    # Insertion sites
    # ------------------------------------------------------------------
    # A new flop goes between two neighbouring flops of its clock and edge,
    # where it adds the least wire, in a chain that stays within the length
    # spread. Both of its stitches must stay within the limit.
    insertions = []
    for name in new_flops:
        lengths = [flop_count(chain) for chain in chains]
        shortest = min(lengths)
        here = places[name]
        best = None
        for index, chain in enumerate(chains):
            if lengths[index] + 1 - shortest > spread:
                continue
            cells = chain["cells"]
            for position in range(len(cells) - 1):
                before, after = cells[position], cells[position + 1]
                if before["kind"] != "flop" or after["kind"] != "flop":
                    continue
                if not all(cell["clock"] == args.clock and cell["edge"] == args.edge for cell in (before, after)):
                    continue
                first = distance(places[before["name"]], here)
                second = distance(here, places[after["name"]])
                if first > limit or second > limit:
                    continue
                cost = first + second - distance(places[before["name"]], places[after["name"]])
                if best is None or cost < best[0]:
                    best = (cost, index, position, first, second)
        if best is None:
            sys.exit(f"stitch.py: no chain can take {name} within {limit} um and a spread of {spread}")
        cost, index, position, first, second = best
        after = chains[index]["cells"][position + 1]["name"]
        chains[index]["cells"].insert(position + 1, {"kind": "flop", "name": name, "clock": args.clock,
                                                     "edge": args.edge})
        insertions.append((name, after))
        print(f"stitch.py: {name} into chain {index} before {after}, stitches {first:.1f} and {second:.1f} um")

    # ------------------------------------------------------------------
    # Chain file with the placed positions
    # ------------------------------------------------------------------
    lines = [line.replace("written by flow/stitch.py from the placed flops",
                          "rewritten by eco/stitch.py for the ECO layout") for line in header]
    worst = (0.0, "")
    for chain in chains:
        lockups = sum(1 for cell in chain["cells"] if cell["kind"] == "lockup")
        lines.append(f"chain {chain['index']} {chain['in']} {chain['out']} {flop_count(chain)} {lockups}")
        previous = None
        for cell in chain["cells"]:
            x, y = places[cell["name"]]
            if cell["kind"] == "flop":
                lines.append(f"flop {cell['name']} {cell['clock']} {cell['edge']} {x:.3f} {y:.3f}")
            else:
                lines.append(f"lockup {cell['name']} {cell['clock_from']} {x:.3f} {y:.3f}")
            if previous is not None:
                gap = distance(places[previous], (x, y))
                if gap > worst[0]:
                    worst = (gap, f"chain {chain['index']}: {previous} to {cell['name']}")
            previous = cell["name"]
        lines.append("end")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(args.insertions, "w") as out:
        out.write("".join(f"{{{name}}} {{{after}}}\n" for name, after in insertions))

    lengths = [flop_count(chain) for chain in chains]
    print(f"stitch.py: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"longest stitch {worst[0]:.1f} um ({worst[1]})")


if __name__ == "__main__":
    main()
