#!/usr/bin/env python3
# ======================================================================
# chain_view.py: scan chain definitions traced in the routed netlist
# ======================================================================
import argparse
import collections
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402

CLOCK_PORTS = ("core_clk", "apb_pclk", "tap_tck")
RESET_PORTS = ("core_rst_n", "apb_presetn", "tap_trst_n")


# ----------------------------------------------------------------------
# Cell pins and netlist
# ----------------------------------------------------------------------
def pin_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
    return directions


def bare(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path, top):
    text = open(path).read()
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule" % re.escape(top), text, re.S)
    if not match:
        sys.exit(f"chain_view.py: no module {top} in {path}")
    body = match.group(1)
    instances = {}
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "inout", "wire", "(")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            assigns.append((bare(left), bare(right)))
            continue
        head = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not head:
            sys.exit(f"chain_view.py: unread statement in {path}: {statement[:80]}")
        master, name, pins = head.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
            if net.strip():
                connections[pin] = bare(net)
        instances[bare(name)] = (master, connections)
    return instances, assigns


class Netlist:
    def __init__(self, instances, assigns, directions):
        self.instances = instances
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, connections) in instances.items():
            pins = directions.get(master)
            if pins is None:
                sys.exit(f"chain_view.py: no LEF for {master} ({name})")
            for pin, net in connections.items():
                if pins.get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.alias = dict(assigns)
        self.aliased = collections.defaultdict(list)
        for left, right in assigns:
            self.aliased[right].append(left)

    def master(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return self.instances[name][1].get(pin)


def is_buffer(master):
    return re.match(r"(BUF|HB)", master) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)", master) is not None


def is_flop(master):
    return re.match(r"(SDF|DFF)", master) is not None


# ----------------------------------------------------------------------
# Clock of a register
# ----------------------------------------------------------------------
# Back from the clock pin through buffers, inverters and clock gates to
# a clock port, counting inversions for the active edge.
def clock_of(netlist, name):
    net = netlist.net(name, "CLK")
    inversions = 0
    for _ in range(64):
        if net in CLOCK_PORTS:
            return net, inversions
        net = netlist.alias.get(net, net)
        driver = netlist.driver.get(net)
        if driver is None:
            break
        master = netlist.master(driver[0])
        if master.startswith("ICG"):
            net = netlist.net(driver[0], "CLK")
        elif is_buffer(master) or is_inverter(master):
            inversions += is_inverter(master)
            net = netlist.net(driver[0], "A")
        else:
            break
    sys.exit(f"chain_view.py: no clock port found behind {name}")


# ----------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------
# From a net, through buffers and inverters, to the one scan element
# that it feeds: a scan flop's SI, a lockup latch's D, the scan
# multiplexer in front of a flop without a scan twin, or the port.
def next_element(netlist, net, port):
    found = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        net, inversions = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if net == port:
            found.append(("port", port, inversions))
        for alias in netlist.aliased.get(net, []):
            pending.append((alias, inversions))
        for name, pin in netlist.loads.get(net, []):
            master = netlist.master(name)
            if is_flop(master) and pin == "SI":
                found.append(("flop", name, inversions))
            elif master.startswith("DLL") and name.startswith("scan_lockup_") and pin == "D":
                found.append(("lockup", name, inversions))
            elif name.endswith("_scan_mux") and pin == "A1":
                found.append(("mux", name, inversions))
            elif (is_buffer(master) or is_inverter(master)) and pin == "A":
                output = netlist.net(name, "Y")
                if output:
                    pending.append((output, inversions + is_inverter(master)))
    return found


def trace(netlist, index):
    scan_in = f"scan_in[{index}]"
    scan_out = f"scan_out[{index}]"
    cells = []
    net = scan_in
    for _ in range(100000):
        found = next_element(netlist, net, scan_out)
        if len(found) != 1:
            what = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
            sys.exit(f"chain_view.py: chain {index} after {len(cells)} cells reaches {what}")
        kind, name, inversions = found[0]
        if inversions % 2:
            sys.exit(f"chain_view.py: chain {index} passes an odd number of inverters before {name}")
        if kind == "port":
            return {"index": index, "in": scan_in, "out": scan_out, "cells": cells}
        if kind == "mux":
            mux_output = netlist.net(name, "Y")
            flops = [load for load, pin in netlist.loads.get(mux_output, [])
                     if pin == "D" and is_flop(netlist.master(load))]
            if len(flops) != 1:
                sys.exit(f"chain_view.py: scan multiplexer {name} feeds {len(flops)} flops")
            name = flops[0]
            kind = "flop"
        master = netlist.master(name)
        clock, clock_inversions = clock_of(netlist, name)
        if kind == "flop":
            falling = re.match(r"(SDFL|DFFL)", master) is not None
            edge = "fall" if falling ^ (clock_inversions % 2 == 1) else "rise"
            cells.append({"kind": "flop", "name": name, "clock": clock, "edge": edge, "master": master})
            net = netlist.net(name, "QN") or netlist.net(name, "Q")
        else:
            level = "low" if clock_inversions % 2 == 0 else "high"
            previous = [cell["name"] for cell in cells if cell["kind"] == "flop"]
            cells.append({"kind": "lockup", "name": name, "clock": clock, "open": level, "master": master,
                          "after": previous[-1] if previous else ""})
            net = netlist.net(name, "Q")
        if net is None:
            sys.exit(f"chain_view.py: {name} drives no net")
    sys.exit(f"chain_view.py: chain {index} does not end")


# ----------------------------------------------------------------------
# Comparison with the stitch order
# ----------------------------------------------------------------------
def stitch_difference(chain, defined):
    traced = [(cell["kind"], cell["name"], cell["clock"] if cell["kind"] == "flop" else "")
              for cell in chain["cells"]]
    listed = [(cell["kind"], cell["name"], cell["clock"] if cell["kind"] == "flop" else "")
              for cell in defined["cells"]]
    if traced == listed:
        return None
    for position, (left, right) in enumerate(zip(traced, listed)):
        if left != right:
            return f"cell {position + 1}: netlist {' '.join(left[1:])}, stitch file {' '.join(right[1:])}"
    return f"netlist {len(traced)} cells, stitch file {len(listed)}"


def settle_time(path):
    if not path or not os.path.exists(path):
        sys.exit(f"chain_view.py: no scan_en timing file {path}")
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "scan_en_settle_ns":
            return float(words[1])
    sys.exit(f"chain_view.py: no scan_en_settle_ns line in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--stitch", help="chain file of the stitch, compared with the trace")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--budget-pct", type=float, required=True)
    parser.add_argument("--settle", help="file with the line: scan_en_settle_ns VALUE")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lef_files = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
    lef_files += [os.path.join(platform, f"{macro}.lef")
                  for macro in ("fakeram_256x64", "fakeram7_128x64", "fakeregfile_128x64")]
    netlist = Netlist(*read_netlist(args.netlist, args.top), pin_directions(lef_files))

    chains = [trace(netlist, index) for index in range(args.chains)]
    defined = scan_chains.read_chains(args.stitch) if args.stitch else None
    settle = settle_time(args.settle)

    period = args.period_ns
    budget = period * args.budget_pct / 100.0
    flops = sum(1 for chain in chains for cell in chain["cells"] if cell["kind"] == "flop")
    lockups = sum(1 for chain in chains for cell in chain["cells"] if cell["kind"] == "lockup")
    lines = [
        f"# {os.path.basename(args.out)}: scan chains of {args.top}",
        f"# Generated by scripts/chain_view.py, which traces every chain in the",
        f"# routed netlist from its scan_in port to its scan_out port; rebuilt by",
        f"# make views, never edited. The integration datasheet gives the format.",
        "",
        f"design            {args.top}",
        f"netlist           {os.path.basename(args.netlist)}",
        f"chains            {len(chains)}",
        f"scan_flops        {flops}",
        f"lockup_latches    {lockups}",
        "",
        "procedure shift",
        "  hold            scan_mode    1",
        "  hold            scan_en      1",
    ]
    lines += [f"  hold            {port:<12} 1" for port in RESET_PORTS]
    lines += [
        f"  clock           {' '.join(CLOCK_PORTS)}",
        f"  period_ns       {period:.1f}",
        f"  rise_ns         0.0",
        f"  fall_ns         {period / 2:.1f}",
        f"  force_ns        0.0 {budget:.1f}      scan_in, after the rising edge",
        f"  strobe_ns       {period - budget:.1f} {period:.1f}     scan_out, after the rising edge",
    ]
    lines.append(f"  scan_en_settle_ns  {settle:.3f}    from {args.settle}")
    lines.append("end")

    differences = []
    for chain in chains:
        length, inverted = scan_chains.shift_timing(chain)
        chain_flops = [cell for cell in chain["cells"] if cell["kind"] == "flop"]
        chain_lockups = len(chain["cells"]) - len(chain_flops)
        clocks = sorted({cell["clock"] for cell in chain["cells"]}, key=CLOCK_PORTS.index)
        lines += [
            "",
            f"chain {chain['index']}",
            f"  scan_in         {chain['in']}",
            f"  scan_out        {chain['out']}",
            f"  flops           {len(chain_flops)}",
            f"  lockups         {chain_lockups}",
            f"  shifts          {length}",
            f"  polarity        {'inverted' if inverted else 'same'}",
            f"  clocks          {' '.join(clocks)}",
        ]
        for position, cell in enumerate(chain["cells"], start=1):
            if cell["kind"] == "flop":
                lines.append(f"  {position:5d} flop   {cell['name']}  {cell['clock']} {cell['edge']}")
            else:
                lines.append(f"  {position:5d} lockup {cell['name']}  {cell['clock']} open_{cell['open']}")
        lines.append("end")
        if defined is not None:
            match = [entry for entry in defined if entry["index"] == chain["index"]]
            difference = stitch_difference(chain, match[0]) if match else "not in the stitch file"
            if difference:
                differences.append(f"chain {chain['index']}: {difference}")
        print(f"chain {chain['index']:2d}: {len(chain_flops):4d} flops, {chain_lockups} lockup latches, "
              f"{length} shifts, {'inverted' if inverted else 'same polarity'}, clocks {' '.join(clocks)}")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"chain_view.py: {len(chains)} chains, {flops} flops, {lockups} lockup latches")
    if defined is not None:
        if differences:
            print("chain_view.py: the netlist differs from the stitch file:")
            print("\n".join(differences))
            sys.exit(1)
        print(f"chain_view.py: every chain matches the stitch order of {args.stitch}")


if __name__ == "__main__":
    main()
