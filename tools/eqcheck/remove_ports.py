#!/usr/bin/env python3
# ============================================================================
# remove_ports.py: turn output ports of a netlist into wires
# ============================================================================
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.search(r"\bmodule\s+\\?%s\s*(#\s*\(.*?\)\s*)?\((.*?)\);" % re.escape(args.top),
                       text, re.S)
    if header is None:
        sys.exit(f"remove_ports: module {args.top} not found in {args.netlist}")
    body_end = text.find("endmodule", header.end())

    names = [name.strip() for name in header.group(2).split(",")]
    for port in args.port:
        if port not in names:
            sys.exit(f"remove_ports: {port} is no port of {args.top}")
    kept = [name for name in names if name not in args.port]
    new_header = text[header.start():header.start(2)] + ",\n    ".join(kept) + ");"

    body = text[header.end():body_end]
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                                 re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if count != 1:
            sys.exit(f"remove_ports: no single output declaration of {port}")

    with open(args.output, "w") as result:
        result.write(text[:header.start()] + new_header + body + text[body_end:])


if __name__ == "__main__":
    main()
