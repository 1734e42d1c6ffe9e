#!/usr/bin/env python3
# ============================================================================
# move_one_cell.py: copy of a layout with one cell moved by a site
# ============================================================================
"""Write a copy of a DEF in which the first placed standard cell of the
components moves one placement site (54 nm) to the right."""

import argparse
import re
import sys

PLACED = re.compile(r"^(\s*-\s+\S+\s+\S+\s.*\+\s*PLACED\s*\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    moved = None
    inside = False
    with open(args.def_file) as source, open(args.out, "w") as copy:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            if inside and moved is None and "FILLER" not in line and "TAP" not in line:
                match = PLACED.match(line)
                if match:
                    line = f"{match.group(1)}{int(match.group(2)) + 54}{match.group(3)}\n"
                    moved = line.split()[1]
            copy.write(line)
    if moved is None:
        sys.exit("move_one_cell: no placed cell found")
    print(f"move_one_cell: {moved} moved by one site in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
