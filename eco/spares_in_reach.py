#!/usr/bin/env python3
# ============================================================================
# spares_in_reach.py: spare cells within reach of the bank registers
# ============================================================================
"""Count the spare cells of the groups whose centre lies within a reach
(Manhattan) of at least one bank register of the crossbar, by type, and the
spare flops among them on core_clk."""

import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--reach", type=float, default=46.3, help="um")
    parser.add_argument("--apb-groups", default="40,47", help="groups on apb_pclk")
    args = parser.parse_args()

    places = {}
    with open(args.def_file) as file:
        for line in file:
            match = COMPONENT.match(line)
            if match:
                name, master, x, y = match.groups()
                places[name.replace("\\", "")] = (master, int(x) / 1000, int(y) / 1000)
            if line.startswith("END COMPONENTS"):
                break
    anchors = {name: (x, y) for name, (master, x, y) in places.items()
               if re.match(r"u_xbar\.bank_req_valid\[\d\]", name)}
    groups = collections.defaultdict(list)
    for name, place in places.items():
        match = re.match(r"spare_g(\d+)_", name)
        if match:
            groups[int(match.group(1))].append((name,) + place)
    if len(anchors) != 8 or not groups:
        sys.exit(f"spares_in_reach: {len(anchors)} bank registers and {len(groups)} spare groups found")

    apb = {int(index) for index in args.apb_groups.split(",")}
    near = []
    for index, cells in sorted(groups.items()):
        x = sum(cell[2] for cell in cells) / len(cells)
        y = sum(cell[3] for cell in cells) / len(cells)
        if any(abs(x - ax) + abs(y - ay) <= args.reach for ax, ay in anchors.values()):
            near.append(index)
    counts = collections.Counter()
    for index in near:
        for name, master, x, y in groups[index]:
            if master.startswith("SDF") and index in apb:
                continue
            counts[master] += 1
    print(f"groups within {args.reach} um of a bank register: {len(near)} ({' '.join(f'g{i}' for i in near)})")
    for master, count in sorted(counts.items()):
        print(f"  {count:5d}  {master}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
