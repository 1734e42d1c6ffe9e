#!/usr/bin/env python3
# ======================================================================
# check_floorplan.py: placed design against floorplan and scan targets
# ======================================================================
import argparse
import collections
import glob
import os
import re
import sys

TARGET_UTILIZATION = 52.0
UTILIZATION_BELOW  = 1.5
UTILIZATION_ABOVE  = 0.5
KEEPOUT_SIDE       = 20.0
KEEPOUT_TOP_LAYER  = 8
CHANNEL_DEPTH      = 10.0
CHAINS             = 16
LENGTH_SPREAD      = 2
MAX_STITCH         = 80.0
SIGNAL_TOP_LAYER   = "M7"
SUPPLY_LAYERS      = ("M8", "M9")
LOCKUP_MASTER      = "DLLx1_ASAP7_75t_R"
SCAN_ENABLE_FANOUT = 16
ASYNC_PORTS        = ("core_rst_n", "apb_presetn", "tap_trst_n")
EDGES              = ("west", "east", "north", "south")

results = []


# Spare cells that a metal-only fix uses: their inputs leave the tie nets
USED = set()

def report(ok, what):
    results.append(ok)
    print(("PASS  " if ok else "FAIL  ") + what)


def plain(name):
    return name.replace("\\", "")


def layer_level(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else 99


# ----------------------------------------------------------------------
# LEF: sizes, pin directions and macro pin edges
# ----------------------------------------------------------------------
class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.klass = ""
        self.directions = {}
        self.pin_boxes = []


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], Master(words[1]))
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.klass = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                master.directions[pin] = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                master.directions[pin] = words[1]
            elif words[0] == "RECT" and pin and master.directions.get(pin) not in ("POWER", "GROUND"):
                master.pin_boxes.append(tuple(float(v) for v in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                master = None
    return masters


def pin_edge(master):
    """Edge of the unrotated macro that all signal pins touch."""
    edges = set()
    for x0, y0, x1, y1 in master.pin_boxes:
        if x0 <= 0.001:
            edges.add("west")
        elif x1 >= master.width - 0.001:
            edges.add("east")
        elif y0 <= 0.001:
            edges.add("south")
        elif y1 >= master.height - 0.001:
            edges.add("north")
        else:
            edges.add("inside")
    return edges


def turned_edge(edge, orient):
    flip_x = {"west": "east", "east": "west"}
    flip_y = {"north": "south", "south": "north"}
    if orient in ("MY", "FN"):
        return flip_x.get(edge, edge)
    if orient in ("MX", "FS"):
        return flip_y.get(edge, edge)
    if orient in ("R180", "S"):
        return flip_x.get(edge, flip_y.get(edge, edge))
    if orient in ("R0", "N"):
        return edge
    return "turned"


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------
class Design:
    pass


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES) (\d+) ;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = match.group(3)
    return found


def read_def(path):
    text = open(path).read()
    design = Design()
    design.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design.die = tuple(int(v) / design.units for v in die.groups())
    design.rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = (int(v) for v in match.groups())
        design.rows.append((x / design.units, y / design.units, count_x * step_x / design.units))
    parts = sections(text)

    design.components = {}
    for statement in parts.get("COMPONENTS", "").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if placed:
            status, x, y, orient = placed.group(1), int(placed.group(2)), int(placed.group(3)), placed.group(4)
            design.components[plain(name)] = (master, status, x / design.units, y / design.units, orient)
        else:
            design.components[plain(name)] = (master, "UNPLACED", 0.0, 0.0, "N")

    design.pins = {}
    for statement in parts.get("PINS", "").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", statement)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+)", statement)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        design.pins[plain(match.group(1))] = {
            "net": plain(match.group(2)),
            "layer": layer.group(1) if layer else "",
            "at": (int(placed.group(2)) / design.units, int(placed.group(3)) / design.units) if placed else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    design.nets = {}
    design.signal_layers = collections.Counter()
    for statement in parts.get("NETS", "").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, rest = match.groups()
        head = rest.split("+")[0]
        design.nets[plain(name)] = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest):
            design.signal_layers[layer] += 1

    design.special = []
    for statement in parts.get("SPECIALNETS", "").split(";"):
        for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \S+)? \( (\S+) (\S+) \)(?: \( (\S+) (\S+) \))?",
                                 statement):
            layer, width, x0, y0, x1, y1 = match.groups()
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 in (None, "*") else int(x1)
            y1 = y0 if y1 in (None, "*") else int(y1)
            half = int(width) / 2
            design.special.append((layer, (min(x0, x1) - half) / design.units, (min(y0, y1) - half) / design.units,
                                   (max(x0, x1) + half) / design.units, (max(y0, y1) + half) / design.units))
    return design


def component_box(design, masters, name):
    master, _, x, y, orient = design.components[name]
    size = masters[master]
    if orient in ("E", "W", "FE", "FW", "R90", "R270"):
        return (x, y, x + size.height, y + size.width)
    return (x, y, x + size.width, y + size.height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


# ----------------------------------------------------------------------
# Interface edges from the specification's port table
# ----------------------------------------------------------------------
def interface_edges(path):
    edges = {}
    for line in open(path):
        match = re.match(r"``(\w+)``\s+(in|out|inout)\s+(\d+)\s+.*?\s(west|east|north|south)\s", line)
        if match:
            edges[match.group(1)] = match.group(4)
    return edges


def pin_side(at, die):
    x, y = at
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------
def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chains.append({"in": words[2], "out": words[3], "cells": []})
        elif words[0] == "flop":
            chains[-1]["cells"].append({"kind": "flop", "name": words[1], "clock": words[2]})
        elif words[0] == "lockup":
            chains[-1]["cells"].append({"kind": "lockup", "name": words[1], "clock_from": words[2]})
    return chains


# ----------------------------------------------------------------------
# Test edits: bad inputs made from the real ones
# ----------------------------------------------------------------------
def apply_edit(path, design, chains):
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "move":
            master, status, x, y, orient = design.components[words[1]]
            design.components[words[1]] = (master, status, x + float(words[2]), y + float(words[3]), orient)
        elif words[0] == "orient":
            master, status, x, y, _ = design.components[words[1]]
            design.components[words[1]] = (master, status, x, y, words[2])
        elif words[0] == "move_flops":
            source, target, count = (int(v) for v in words[1:4])
            taken = [c for c in chains[source]["cells"] if c["kind"] == "flop"][-count:]
            chains[source]["cells"] = [c for c in chains[source]["cells"] if c not in taken]
            chains[target]["cells"].extend(taken)
        elif words[0] == "pin_to":
            pin = design.pins[words[1]]
            die = design.die
            pin["at"] = {"west": (die[0], pin["at"][1]), "east": (die[2], pin["at"][1]),
                         "south": (pin["at"][0], die[1]), "north": (pin["at"][0], die[3])}[words[2]]
        elif words[0] == "disconnect":
            for terms in design.nets.values():
                if (words[1], words[2]) in terms:
                    terms.remove((words[1], words[2]))
        elif words[0] == "reconnect":
            for terms in design.nets.values():
                if (words[1], words[2]) in terms:
                    terms.remove((words[1], words[2]))
            design.nets[words[3]].append((words[1], words[2]))
        elif words[0] in ("master", "status"):
            master, status, x, y, orient = design.components[words[1]]
            if words[0] == "master":
                master = words[2]
            else:
                status = words[2]
            design.components[words[1]] = (master, status, x, y, orient)
        elif words[0] == "remove":
            del design.components[words[1]]
            for terms in design.nets.values():
                terms[:] = [term for term in terms if term[0] != words[1]]
        elif words[0] == "grow_die":
            grow = float(words[1])
            design.die = (design.die[0], design.die[1], design.die[2] + grow, design.die[3] + grow)
        else:
            sys.exit(f"check_floorplan.py: unknown edit {words[0]}")


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
def is_flop(master):
    return re.match(r"(DFF|SDF)", master) is not None


def scan_twin_area(master, masters):
    match = re.fullmatch(r"DFF([HL])QN(x\d+)_(ASAP7_75t_\w+)", master)
    if match:
        twin = f"SDF{match.group(1)}{match.group(2)}_{match.group(3)}"
        return masters[twin].width * masters[twin].height
    size = masters[master]
    return size.width * size.height


# The 52% target sets the side at RTL freeze. Once the side is frozen, later
# netlists are held to that side, and their starting utilization is shown.
def check_utilization(design, masters, floorplan_def, frozen_side=0.0):
    rows = sum(width * 0.27 for _, _, width in design.rows)
    start = read_def(floorplan_def) if floorplan_def else design
    area = 0.0
    for name, (master, _, _, _, _) in start.components.items():
        size = masters[master]
        if size.klass.startswith("BLOCK") or "WELLTAP" in size.klass or "ENDCAP" in size.klass:
            continue
        area += scan_twin_area(master, masters) if is_flop(master) else size.width * size.height
        if master.startswith("DFFASR"):
            mux = masters["AO22x1_ASAP7_75t_R"]
            area += mux.width * mux.height
    lockups = sum(1 for master, *_ in design.components.values() if master == LOCKUP_MASTER)
    area += lockups * masters[LOCKUP_MASTER].width * masters[LOCKUP_MASTER].height
    start_pct = 100.0 * area / rows
    if frozen_side > 0:
        side = design.die[2] - design.die[0]
        report(abs(side - frozen_side) < 0.001,
               f"outline at the side frozen at RTL freeze: {side:.2f} um (frozen {frozen_side:.2f} um)")
        print(f"INFO  utilization of the scan netlist {start_pct:.1f}% of {rows:.0f} um2 of rows "
              f"at the frozen outline (target {TARGET_UTILIZATION:.0f}% at RTL freeze)")
    else:
        ok = TARGET_UTILIZATION - UTILIZATION_BELOW <= start_pct <= TARGET_UTILIZATION + UTILIZATION_ABOVE
        report(ok, f"utilization of the scan netlist {start_pct:.1f}% of {rows:.0f} um2 of rows "
                   f"(target {TARGET_UTILIZATION:.0f}%, -{UTILIZATION_BELOW} +{UTILIZATION_ABOVE})")

    placed = 0.0
    for name, (master, _, _, _, _) in design.components.items():
        size = masters[master]
        if not size.klass.startswith("BLOCK") and "WELLTAP" not in size.klass and "ENDCAP" not in size.klass:
            placed += size.width * size.height
    print(f"INFO  placed cells fill {100.0 * placed / rows:.1f}% of the rows")


def check_die(design):
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    report(abs(width - height) < 0.001, f"outline square: {width:.2f} x {height:.2f} um")


def check_keepout(design, masters):
    die = design.die
    box = (die[2] - KEEPOUT_SIDE, die[1], die[2], die[1] + KEEPOUT_SIDE)
    inside = [name for name in design.components
              if design.components[name][1] != "UNPLACED" and overlaps(component_box(design, masters, name), box)]
    report(not inside, f"keep-out {KEEPOUT_SIDE:.0f} x {KEEPOUT_SIDE:.0f} um holds no cell or macro"
                       + (f" ({len(inside)}, such as {inside[0]})" if inside else ""))
    rows = [r for r in design.rows if overlaps((r[0], r[1], r[0] + r[2], r[1] + 0.27), box)]
    report(not rows, "keep-out holds no placement row" + (f" ({len(rows)})" if rows else ""))
    pins = [name for name, pin in design.pins.items()
            if pin["at"] and box[0] - 1e-6 <= pin["at"][0] <= box[2] + 1e-6 and box[1] - 1e-6 <= pin["at"][1] <= box[3] + 1e-6]
    report(not pins, "keep-out holds no pin" + (f" ({', '.join(pins[:3])})" if pins else ""))
    wires = [s for s in design.special if layer_level(s[0]) < KEEPOUT_TOP_LAYER and overlaps(s[1:], box)]
    report(not wires, f"keep-out holds no wire below M{KEEPOUT_TOP_LAYER}" + (f" ({len(wires)} supply wires)" if wires else ""))


def check_pins(design, interface):
    if not interface:
        report(False, "no port table found in the interface specification")
        return
    wrong = []
    missing = []
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        if base not in interface:
            missing.append(name)
        elif pin["at"] is None or pin_side(pin["at"], design.die) != interface[base]:
            wrong.append(f"{name} on {pin_side(pin['at'], design.die) if pin['at'] else 'no'} edge, "
                         f"specified {interface[base]}")
    absent = [port for port in interface if not any(re.sub(r"\[\d+\]$", "", n) == port for n in design.pins)]
    report(not missing and not absent, "every port of the specification is a pin and every pin is specified"
           + (f" (unspecified {missing[:3]}, absent {absent[:3]})" if missing or absent else ""))
    report(not wrong, f"pins on their interface's edge ({len(design.pins)} pins)" + (f": {wrong[:3]}" if wrong else ""))


def check_macros(design, masters):
    die = design.die
    core = (die[0] + 2.0, die[1] + 2.0, die[2] - 2.0, die[3] - 2.0)
    macros = [name for name, c in design.components.items() if masters[c[0]].klass.startswith("BLOCK")]
    report(len(macros) == 13, f"13 memory macros placed ({len(macros)})")
    boxes = {name: component_box(design, masters, name) for name in macros}
    faults = []
    for name in macros:
        master, status, x, y, orient = design.components[name]
        box = boxes[name]
        if status not in ("FIXED", "FIRM", "PLACED"):
            faults.append(f"{name} is {status}")
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            faults.append(f"{name} leaves the die")
        if abs(round(x * 1000) - x * 1000) > 0.01 or abs(round(y * 1000) - y * 1000) > 0.01:
            faults.append(f"{name} is off the manufacturing grid")
        for other in macros:
            if other < name and overlaps(box, boxes[other]):
                faults.append(f"{name} overlaps {other}")
    report(not faults, "macros inside the die, on grid, without overlap" + (f": {faults[:3]}" if faults else ""))

    # The strip in front of each macro's pin edge must be open core, so
    # that the pins face a channel and not a neighbour or the die edge.
    keepout = (die[2] - KEEPOUT_SIDE, die[1], die[2], die[1] + KEEPOUT_SIDE)
    facing = []
    for name in macros:
        master, _, _, _, orient = design.components[name]
        edges = pin_edge(masters[master])
        if len(edges) != 1 or "inside" in edges:
            facing.append(f"{name} has pins on {sorted(edges)}")
            continue
        edge = turned_edge(edges.pop(), orient)
        x0, y0, x1, y1 = boxes[name]
        strip = {"west": (x0 - CHANNEL_DEPTH, y0, x0, y1), "east": (x1, y0, x1 + CHANNEL_DEPTH, y1),
                 "south": (x0, y0 - CHANNEL_DEPTH, x1, y0), "north": (x0, y1, x1, y1 + CHANNEL_DEPTH)}.get(edge)
        if strip is None:
            facing.append(f"{name} is turned ({orient})")
            continue
        if strip[0] < core[0] or strip[1] < core[1] or strip[2] > core[2] or strip[3] > core[3]:
            facing.append(f"{name} faces the die edge ({edge}, {orient})")
        elif any(overlaps(strip, boxes[other]) for other in macros if other != name) or overlaps(strip, keepout):
            facing.append(f"{name} faces another macro or the keep-out ({edge}, {orient})")
    report(not facing, f"every macro's pin edge faces {CHANNEL_DEPTH:.0f} um of open core" + (f": {facing[:3]}" if facing else ""))


def check_layers(design, settings):
    top = settings.get("signal_layer_top")
    supply = settings.get("supply_layer_top")
    report(top == SIGNAL_TOP_LAYER, f"flow's top signal layer {top} (specified {SIGNAL_TOP_LAYER})")
    report(supply == SUPPLY_LAYERS[-1], f"flow's top supply layer {supply} (specified {SUPPLY_LAYERS[-1]})")
    high = [layer for layer in design.signal_layers if layer_level(layer) > layer_level(SIGNAL_TOP_LAYER)]
    report(not high, f"signal wires on M1 to {SIGNAL_TOP_LAYER} only" + (f" (also {high})" if high else ""))
    pins = [name for name, pin in design.pins.items()
            if pin["use"] not in ("POWER", "GROUND") and layer_level(pin["layer"]) > layer_level(SIGNAL_TOP_LAYER)]
    report(not pins, f"signal pins on M1 to {SIGNAL_TOP_LAYER} only" + (f" ({pins[:3]})" if pins else ""))
    supply_layers = {s[0] for s in design.special}
    report(all(layer in supply_layers for layer in SUPPLY_LAYERS),
           f"supply grid reaches {' and '.join(SUPPLY_LAYERS)} ({', '.join(sorted(supply_layers, key=layer_level))})")


def check_chains(design, masters, chains):
    report(len(chains) == CHAINS, f"{CHAINS} scan chains ({len(chains)})")
    if not chains:
        return
    lengths = [sum(1 for c in chain["cells"] if c["kind"] == "flop") for chain in chains]
    report(max(lengths) - min(lengths) <= LENGTH_SPREAD,
           f"chain lengths within {LENGTH_SPREAD} flops ({min(lengths)} to {max(lengths)})")

    # every flop of the layout on exactly one chain
    flops = {name for name, c in design.components.items() if is_flop(c[0])}
    listed = collections.Counter(c["name"] for chain in chains for c in chain["cells"] if c["kind"] == "flop")
    twice = [name for name, count in listed.items() if count > 1]
    report(set(listed) == flops and not twice,
           f"every flop on exactly one chain ({len(flops)} flops, {len(listed)} listed)"
           + (f": unlisted {sorted(flops - set(listed))[:3]}, unknown {sorted(set(listed) - flops)[:3]}, twice {twice[:3]}"
              if set(listed) != flops or twice else ""))
    plain_flops = [name for name in flops if not design.components[name][0].startswith(("SDF", "DFFASR"))]
    report(not plain_flops, "every flop is a scan flop or sits behind a scan multiplexer"
           + (f" ({plain_flops[:3]})" if plain_flops else ""))

    # geometry of each stitch from the placed cells
    worst = (0.0, "")
    missing_lockups = []
    for index, chain in enumerate(chains):
        cells = chain["cells"]
        previous = None
        for position, cell in enumerate(cells):
            if cell["name"] not in design.components:
                continue
            if previous is not None:
                a = centre(component_box(design, masters, previous["name"]))
                b = centre(component_box(design, masters, cell["name"]))
                gap = abs(a[0] - b[0]) + abs(a[1] - b[1])
                if gap > worst[0]:
                    worst = (gap, f"chain {index} {previous['name']} to {cell['name']}")
            previous = cell
        flops_only = [c for c in cells if c["kind"] == "flop"]
        for position in range(1, len(cells)):
            before, after = cells[position - 1], cells[position]
            if before["kind"] == "flop" and after["kind"] == "flop" and before["clock"] != after["clock"]:
                missing_lockups.append(f"chain {index}: {before['name']} ({before['clock']}) to {after['name']} ({after['clock']})")
        for position in range(1, len(cells) - 1):
            cell = cells[position]
            if cell["kind"] == "lockup":
                if design.components.get(cell["name"], ("",))[0] != LOCKUP_MASTER:
                    missing_lockups.append(f"chain {index}: {cell['name']} is no {LOCKUP_MASTER}")
    report(worst[0] <= MAX_STITCH, f"no stitch over {MAX_STITCH:.0f} um (longest {worst[0]:.1f} um, {worst[1]})")
    report(not missing_lockups, "a lockup latch at every change of clock domain"
           + (f": {missing_lockups[:3]}" if missing_lockups else ""))


# ----------------------------------------------------------------------
# Connectivity of the chains in the layout
# ----------------------------------------------------------------------
def check_connections(design, masters, chains):
    pin_net = {}
    drivers = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                if design.pins.get(pin, {}).get("use") != "POWER":
                    drivers.setdefault(net, ("PIN", pin))
                continue
            master = masters[design.components[inst][0]]
            if master.directions.get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)

    def source(net):
        """Driver of a net, seen through the buffers and inverter pairs that repair added."""
        driver = drivers.get(net)
        inversions = 0
        for _ in range(32):
            if not driver or driver[0] == "PIN":
                break
            master = design.components[driver[0]][0]
            if not re.match(r"(BUF|HB|INV)", master):
                break
            inversions += master.startswith("INV")
            driver = drivers.get(pin_net.get((driver[0], "A")))
        return driver if inversions % 2 == 0 else ("inverted", driver)

    faults = []
    for index, chain in enumerate(chains):
        expected = ("PIN", chain["in"])
        for cell in chain["cells"]:
            name = cell["name"]
            if cell["kind"] == "lockup":
                input_pin, output_pin = (name, "D"), (name, "Q")
            elif (name + "_scan_mux") in design.components:
                input_pin, output_pin = (name + "_scan_mux", "A1"), (name, "QN")
            else:
                input_pin, output_pin = (name, "SI"), (name, "QN")
            found = source(pin_net.get(input_pin))
            if found != expected:
                faults.append(f"chain {index}: {input_pin[0]}/{input_pin[1]} is driven by {found}, not {expected}")
            expected = output_pin
        found = source(design.pins.get(chain["out"], {}).get("net"))
        if found != expected:
            faults.append(f"chain {index}: {chain['out']} is driven by {found}, not {expected}")
    report(not faults, "each chain wired from scan_in through its cells to scan_out in the listed order"
           + (f": {faults[:3]} ({len(faults)} in all)" if faults else ""))

    enable = design.pins.get("scan_en", {}).get("net")
    loads = [t for t in design.nets.get(enable, []) if t[0] != "PIN"]
    report(0 < len(loads) <= SCAN_ENABLE_FANOUT,
           f"scan_en enters a buffer tree ({len(loads)} loads on the port, at most {SCAN_ENABLE_FANOUT})")

    # A chain that ends on a synchronizer's first stage would carry a
    # crossing to the scan output.
    clock_of = {c["name"]: c["clock"] for chain in chains for c in chain["cells"] if c["kind"] == "flop"}
    first_stage_ends = []
    for index, chain in enumerate(chains):
        last = [c for c in chain["cells"] if c["kind"] == "flop"][-1]
        data = source(pin_net.get((last["name"], "D")))
        if data and data[0] == "PIN" and data[1] in ASYNC_PORTS:
            first_stage_ends.append(f"chain {index} ends on {last['name']}, behind {data[1]}")
        elif data and data[0] in clock_of and clock_of[data[0]] != last["clock"]:
            first_stage_ends.append(f"chain {index} ends on {last['name']}, behind {data[0]}")
    report(not first_stage_ends, "no chain ends on a synchronizer's first stage"
           + (f": {first_stage_ends[:3]}" if first_stage_ends else ""))


# ----------------------------------------------------------------------
# Spare cells and revision tie pairs
# ----------------------------------------------------------------------
def spare_content(path):
    """Cells of one spare group from the table in the spares chapter."""
    content = {}
    inside = False
    for line in open(path):
        if re.match(r"=+\s+=+", line):
            if content:
                break
            inside = True
            continue
        match = re.match(r"``(\w+_ASAP7_75t_\w+)``\s+(\d+)\s", line)
        if inside and match:
            content[match.group(1)] = int(match.group(2))
    return content


def check_spares(design, masters, chains, start, settings, content):
    report(bool(content), f"spare group content read from the spares chapter ({sum(content.values())} cells)")
    if not content:
        return
    groups = collections.defaultdict(list)
    for name in design.components:
        match = re.match(r"spare_g(\d+)_", name)
        if match:
            groups[int(match.group(1))].append(name)
        elif name.startswith("spare_"):
            groups[-1].append(name)
    report(bool(groups) and -1 not in groups, f"spare cells stand in {len(groups)} named groups"
           + (f" (stray {groups[-1][:3]})" if -1 in groups else ""))
    if not groups:
        return
    if USED:
        spares = {name for names in groups.values() for name in names}
        strays = sorted(USED - spares)
        report(not strays, f"{len(USED)} cells used by a fix, each a spare cell"
               + (f" (not spares: {strays[:3]})" if strays else ""))

    # content, by type over all groups and group by group
    by_type = collections.Counter(design.components[name][0] for names in groups.values() for name in names)
    wanted = collections.Counter({master: count * len(groups) for master, count in content.items()})
    report(by_type == wanted, f"spare cells by type: {len(groups)} groups of the table's {sum(content.values())} cells"
           + (f" (differs: {dict((by_type - wanted) + (wanted - by_type))})" if by_type != wanted else ""))
    uneven = [index for index, names in groups.items()
              if collections.Counter(design.components[name][0] for name in names) != collections.Counter(content)]
    report(not uneven, "every group holds exactly the table's content" + (f" (not {uneven[:3]})" if uneven else ""))

    # same cells, places and tie nets as inserted at the floorplan
    if start is not None:
        before = {name: c for name, c in start.components.items() if name.startswith("spare_")}
        after = {name: c for name, c in design.components.items() if name.startswith("spare_")}
        changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
        report(not changed, f"{len(after)} spare cells with the masters and places of the floorplan"
               + (f" (changed {changed[:3]}, {len(changed)} in all)" if changed else ""))
        tie_nets = [net for net in start.nets if re.fullmatch(r"spare_g\d+_(low|high)", net)]
        rewired = [net for net in tie_nets
                   if sorted(pin for pin in start.nets[net] if pin[0] not in USED)
                   != sorted(pin for pin in design.nets.get(net, []) if pin[0] not in USED)]
        report(tie_nets and not rewired, f"{len(tie_nets)} spare tie nets as inserted" + (f" (changed {rewired[:3]})" if rewired else ""))

    # places against the grid, fixed, on rows, away from keep-out and halos
    die = design.die
    margin = float(settings["core_margin"])
    pitch = float(settings["spare_pitch"])
    snap = float(settings["spare_snap"])
    halo = float(settings["macro_halo"])
    side = die[2] - die[0] - 2 * margin
    count = int((side - 0.001) / pitch) + 1
    first = (die[0] + margin + (side - (count - 1) * pitch) / 2, die[1] + margin + (side - (count - 1) * pitch) / 2)
    keepout = (die[2] - KEEPOUT_SIDE, die[1], die[2], die[1] + KEEPOUT_SIDE)
    halos = [tuple(v + d for v, d in zip(component_box(design, masters, name), (-halo, -halo, halo, halo)))
             for name, c in design.components.items() if masters[c[0]].klass.startswith("BLOCK")]
    rows = {}
    for x, y, width in design.rows:
        rows.setdefault(round(y, 3), []).append((x, x + width))
    off_grid, loose, unfixed, blocked, off_rows = [], [], [], [], []
    centres = {}
    for index, names in sorted(groups.items()):
        boxes = [component_box(design, masters, name) for name in names]
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        centres[index] = centre(box)
        grid = (first[0] + (index % count) * pitch, first[1] + (index // count) * pitch)
        if index >= count * count or abs(centres[index][0] - grid[0]) + abs(centres[index][1] - grid[1]) > snap + 0.001:
            off_grid.append(f"g{index:02d} at ({centres[index][0]:.1f}, {centres[index][1]:.1f})")
        cell_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
        if (box[2] - box[0]) * (box[3] - box[1]) > 1.25 * cell_area:
            loose.append(f"g{index:02d}")
        for name, cell_box in zip(names, boxes):
            if design.components[name][1] != "FIXED":
                unfixed.append(name)
            if overlaps(cell_box, keepout) or any(overlaps(cell_box, other) for other in halos):
                blocked.append(name)
            spans = rows.get(round(cell_box[1], 3), [])
            if not any(x0 - 1e-6 <= cell_box[0] and cell_box[2] <= x1 + 1e-6 and x1 - x0 >= float(settings["row_min_width"])
                       for x0, x1 in spans):
                off_rows.append(name)
    report(not off_grid, f"every group within {snap:.0f} um of its point of the {pitch:.0f} um grid"
           + (f" ({off_grid[:3]})" if off_grid else ""))
    report(not loose, "every group a compact cluster" + (f" ({loose[:3]})" if loose else ""))
    report(not unfixed, "every spare cell FIXED" + (f" ({unfixed[:3]}, {len(unfixed)} in all)" if unfixed else ""))
    report(not blocked, "no spare cell in the keep-out or a macro halo" + (f" ({blocked[:3]})" if blocked else ""))
    report(not off_rows, "every spare cell on a row at least " + settings["row_min_width"] + " um long"
           + (f" ({off_rows[:3]})" if off_rows else ""))

    # connections
    pin_net = {}
    drivers = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                drivers.setdefault(net, ("PIN", pin))
            elif masters[design.components[inst][0]].directions.get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)

    def traced(net, through_clock_gates=False):
        """Source of a net through buffers, inverter pairs and clock gates."""
        driver = drivers.get(net)
        inversions = 0
        for _ in range(64):
            if not driver or driver[0] == "PIN":
                break
            master = design.components[driver[0]][0]
            if re.match(r"(BUF|HB|INV|CKINV)", master):
                inversions += "INV" in master
                driver = drivers.get(pin_net.get((driver[0], "A")))
            elif through_clock_gates and master.startswith("ICG"):
                driver = drivers.get(pin_net.get((driver[0], "CLK")))
            else:
                break
        return driver if inversions % 2 == 0 else ("inverted", driver)

    def tied(inst, pin, index):
        net = pin_net.get((inst, pin))
        driver = drivers.get(net)
        return net == f"spare_g{index:02d}_low" and driver is not None and driver[0] != "PIN" \
            and design.components[driver[0]][0].startswith("TIELO")

    apb_pins = [pin["at"][0] for name, pin in design.pins.items() if name.startswith("apb_") and pin["at"]]
    apb_span = (min(apb_pins), max(apb_pins)) if apb_pins else (0.0, -1.0)
    on_chain = {c["name"] for chain in chains for c in chain["cells"] if c["kind"] == "flop"}
    untied, flop_faults = [], []
    flops = 0
    for index, names in sorted(groups.items()):
        x, y = centres[index]
        clock = "apb_pclk" if apb_span[0] <= x <= apb_span[1] and y > (die[1] + die[3]) / 2 else "core_clk"
        for name in names:
            master = design.components[name][0]
            if master.startswith("TIE"):
                continue
            inputs = [pin for pin, direction in masters[master].directions.items() if direction == "INPUT"]
            if not is_flop(master):
                if name not in USED:
                    untied.extend(f"{name}/{pin}" for pin in inputs if not tied(name, pin, index))
                continue
            flops += 1
            if name not in USED and not tied(name, "D", index):
                untied.append(f"{name}/D")
            if name not in on_chain:
                flop_faults.append(f"{name} on no chain")
            if drivers.get(pin_net.get((name, "SI"))) is None:
                flop_faults.append(f"{name}/SI undriven")
            if traced(pin_net.get((name, "SE"))) != ("PIN", "scan_en"):
                flop_faults.append(f"{name}/SE not on scan_en")
            source = traced(pin_net.get((name, "CLK")), True)
            if pin_net.get((name, "CLK")) != clock and source != ("PIN", clock):
                flop_faults.append(f"{name}/CLK not on {clock}")
    report(not untied, "every unused spare gate input and flop data pin on its group's tie-low net"
           + (f" ({untied[:3]}, {len(untied)} in all)" if untied else ""))

    # A tie-low and a tie-high in every group, each alone on its own net.
    # The tie-high net serves only the pins that a fix takes high.
    tie_faults = []
    for index, names in sorted(groups.items()):
        for level, master_prefix in (("low", "TIELO"), ("high", "TIEHI")):
            net = f"spare_g{index:02d}_{level}"
            ties = [name for name in names if design.components[name][0].startswith(master_prefix)]
            if len(ties) != 1:
                tie_faults.append(f"g{index:02d} has {len(ties)} {master_prefix} cells")
                continue
            if net not in design.nets or drivers.get(net, ("",))[0] != ties[0]:
                tie_faults.append(f"{net} not driven by {ties[0]}")
                continue
            others = [term for term in design.nets[net] if term[0] != ties[0]]
            if level == "high" and any(inst not in USED for inst, _ in others):
                tie_faults.append(f"{net} holds pins of unused cells")
            if any(inst in design.components and design.components[inst][0].startswith("TIE") for inst, _ in others):
                tie_faults.append(f"{net} has a second tie cell")
    report(not tie_faults, f"every group holds a tie-low and a tie-high, each driving its own net"
           + (f" ({tie_faults[:3]}, {len(tie_faults)} in all)" if tie_faults else ""))
    report(flops > 0 and not flop_faults, f"{flops} spare flops on chains, scan enable and their group's clock"
           + (f" ({flop_faults[:3]}, {len(flop_faults)} in all)" if flop_faults else ""))


def check_tie_pairs(design, masters):
    highs = sorted(name for name in design.components if re.search(r"\.u_bit\.u_tie_high$", name))
    apart = []
    for high in highs:
        low = high[:-len("high")] + "low"
        if low not in design.components:
            apart.append(f"{low} missing")
            continue
        a, b = sorted((component_box(design, masters, high), component_box(design, masters, low)))
        if abs(a[1] - b[1]) > 1e-6 or abs(a[2] - b[0]) > 1e-6:
            apart.append(high[:-len(".u_tie_high")])
    report(highs and not apart, f"{len(highs)} revision tie pairs, each pair's cells side by side in one row"
           + (f" (apart: {apart[:3]})" if apart else ""))


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan-def")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--edit")
    parser.add_argument("--used", help="spare cells that a metal-only fix uses, one name a line")
    args = parser.parse_args()

    for path in (args.def_file, args.used, args.chains, args.settings, args.interface, args.floorplan_def, args.spares, args.edit):
        if path and not os.path.exists(path):
            print(f"FAIL  missing input {path}")
            sys.exit(1)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")) + \
        [os.path.join(platform, name + ".lef") for name in ("fakeram_256x64", "fakeram7_128x64", "fakeregfile_128x64")]
    masters = read_lef(lefs)
    if args.used:
        USED.update(line.strip() for line in open(args.used) if line.strip())
        print(f"INFO  {len(USED)} spare cells used by a fix")
    design = read_def(args.def_file)
    chains = read_chains(args.chains)
    if args.edit:
        apply_edit(args.edit, design, chains)
        print(f"INFO  edited by {args.edit}")

    settings = read_settings(args.settings)
    check_die(design)
    check_utilization(design, masters, args.floorplan_def, float(settings.get("die_side_frozen", 0)))
    check_keepout(design, masters)
    check_pins(design, interface_edges(args.interface))
    check_macros(design, masters)
    check_layers(design, settings)
    check_chains(design, masters, chains)
    check_connections(design, masters, chains)
    check_spares(design, masters, chains, read_def(args.floorplan_def) if args.floorplan_def else None,
                 settings, spare_content(args.spares))
    check_tie_pairs(design, masters)

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
