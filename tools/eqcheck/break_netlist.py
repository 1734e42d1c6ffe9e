#!/usr/bin/env python3
# ============================================================================
# break_netlist.py: invert the driver of one output port
# ============================================================================

import argparse
import re
import sys

# Buffer and inverter of the same drive, for the swap
TWIN = {"BUF": "INV", "INV": "BUF"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # The instance whose Y pin drives the port, as written by the layout tool
    pattern = re.compile(r"^(\s*)(BUF|INV)(x\w+_ASAP7_75t_\w+)(\s+\S+\s*\((?:[^;]*?))\.Y\(%s\)" % re.escape(args.port),
                         re.M | re.S)
    match = pattern.search(text)
    if match is None:
        sys.exit(f"break_netlist: no buffer or inverter drives {args.port}")
    kind = match.group(2)
    master = TWIN[kind] + match.group(3)
    text = text[:match.start(2)] + master + text[match.end(3):]

    with open(args.output, "w") as result:
        result.write(text)
    print(f"break_netlist: {kind}{match.group(3)} driving {args.port} is now {master}")


if __name__ == "__main__":
    main()
