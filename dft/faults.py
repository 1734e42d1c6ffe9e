#!/usr/bin/env python3
# ======================================================================
# faults.py: stuck-at and transition fault list of the netlist
# ======================================================================
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import model as netmodel

FAULTS = os.path.join(netmodel.BUILD, "dft", "model", "faults.txt")


def fault_list(model):
    faults = []
    for cell_index, pin, fault_class, unit, transition in model.fault_sites:
        site = f"{model.cells[cell_index].name}/{pin}"
        faults.append((site, "sa0", fault_class, unit))
        faults.append((site, "sa1", fault_class, unit))
        if transition:
            faults.append((site, "str", fault_class, unit))
            faults.append((site, "stf", fault_class, unit))
    return faults


def read_faults(path):
    faults = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[1] not in ("sa0", "sa1", "str", "stf"):
            raise ValueError(f"{path}: unknown fault type in {line.strip()}")
        faults.append(tuple(words))
    return faults


def main():
    parser = argparse.ArgumentParser(description="Write the fault list with class and unit.")
    parser.add_argument("--out", default=FAULTS)
    arguments = parser.parse_args()
    model = netmodel.load()
    faults = fault_list(model)
    os.makedirs(os.path.dirname(arguments.out), exist_ok=True)
    counts = {}
    with open(arguments.out, "w") as stream:
        stream.write("# Fault list written by dft/faults.py from the final netlist\n")
        stream.write("# INSTANCE/PIN TYPE CLASS UNIT\n")
        for site, kind, fault_class, unit in faults:
            stream.write(f"{site} {kind} {fault_class} {unit}\n")
            key = (kind, fault_class)
            counts[key] = counts.get(key, 0) + 1
    for (kind, fault_class), count in sorted(counts.items()):
        print(f"{kind:4} {fault_class:8} {count:8}")
    print(f"faults   {len(faults):8}  {arguments.out}")


if __name__ == "__main__":
    main()
