#!/usr/bin/env python3
# ======================================================================
# cell_models.py: kit cell models under every threshold flavour
# ======================================================================
import argparse
import glob
import os
import re
import sys

FLAVOURS = ("L", "SL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    sources = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*.v"))) + [os.path.join(kit, "empty.v")]
    missing = [path for path in sources if not os.path.exists(path)]
    if len(sources) < 6 or missing:
        sys.exit(f"cell_models.py: kit models missing in {kit}")

    # The kit models only the RVT cells. The LVT and SLVT cells have the
    # same function, so each module is repeated under their names; the
    # primitives are guarded by the kit's own defines and stay single.
    parts = []
    modules = 0
    for path in sources:
        text = open(path).read()
        parts.append(f"// {os.path.basename(path)}\n{text}\n")
        for name, body in re.findall(r"^module (\w+)_ASAP7_75t_R\b(.*?)^endmodule", text, re.S | re.M):
            modules += 1
            for flavour in FLAVOURS:
                parts.append(f"`timescale 1ns/10ps\n`celldefine\nmodule {name}_ASAP7_75t_{flavour}{body}endmodule\n"
                             "`endcelldefine\n")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("".join(parts))
    print(f"cell_models.py: {modules} cells in {1 + len(FLAVOURS)} flavours written to {args.out}")


if __name__ == "__main__":
    main()
