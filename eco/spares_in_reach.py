#!/usr/bin/env python3
# ============================================================================
# spares_in_reach.py: usable spare cells within reach of each bank
# ============================================================================
import argparse
import collections
import glob
import itertools
import math
import os
import re
import sys

BANKS          = 8
REACH          = 46.3
ACCESS_FLOPS   = 3
ACCESS_GATES   = 33
ACCESS_COPIES  = 2
LEVEL_NEAR     = 60.0
LEVEL_FAR      = 105.0
SPARE_CLOCK    = "core_clk"
BANK_REGISTERS = ("held_req", "bank_req_valid", "apb_waited", "walk_waited", "lane_waiting", "lane_last")
LOGIC_GATES    = ("INV", "NAND2", "NOR2", "AOI22", "OAI22", "XOR2")

# Spare functions that can stand in for each needed function, with the
# tie-low and tie-high nets of the group holding the inputs left over
STANDS_IN = {
    "INV":   ("INV", "NAND2", "NOR2", "XOR2", "AOI22", "OAI22"),
    "NAND2": ("NAND2", "OAI22"),
    "NOR2":  ("NOR2", "AOI22"),
    "AOI22": ("AOI22",),
    "OAI22": ("OAI22",),
    "XOR2":  ("XOR2",),
    "flop":  ("flop",),
}

results = []


def report(ok, what):
    results.append(ok)
    print(("PASS  " if ok else "FAIL  ") + what)


def function(master):
    name = re.match(r"([A-Z0-9]+?)x[0-9p]", master)
    base = name.group(1) if name else master
    return "flop" if base in ("SDFH", "DFFHQN") else base


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def cell_widths():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    widths = {}
    for path in glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")):
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                widths[master] = float(words[1])
    return widths


def read_components(path):
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    components = {}
    units = 1000.0
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = placed.match(line)
            if match:
                name, master, x, y = match.groups()
                components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    return components


def read_chains(path):
    clocks, points = {}, []
    for line in open(path):
        words = line.split()
        if words[:1] == ["flop"]:
            clocks[words[1]] = words[2]
            if not words[1].startswith("spare_"):
                points.append((words[1], words[2], float(words[4]), float(words[5])))
    return clocks, points


def read_need(path):
    need = collections.Counter()
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2 or not words[0].isdigit():
            sys.exit(f"spares_in_reach.py: unparsed line in {path}: {line.strip()}")
        need[function(words[1])] += int(words[0])
    return need


def read_slack(path):
    slack = {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3:
            sys.exit(f"spares_in_reach.py: unparsed line in {path}: {line.strip()}")
        slack[words[0].rsplit("/", 1)[0]] = float(words[1])
    return slack


def apply_edit(path, groups):
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "remove_group":
            for index in words[1:]:
                if int(index) not in groups:
                    sys.exit(f"spares_in_reach.py: no group {index} to remove")
                del groups[int(index)]
        else:
            sys.exit(f"spares_in_reach.py: unknown edit {words[0]}")


# ----------------------------------------------------------------------------
# Assignment of spares to banks
# ----------------------------------------------------------------------------
# Each bank takes its share from the groups within its own reach, and a
# spare serves one bank only. The largest assignment is a maximum flow
# from the banks' needs through the stand-in rules to the groups' spares.
def assign(needs, supply, reach):
    """needs: {bank: Counter(function)}, supply: {group: Counter(function)},
    reach: {bank: groups}. Returns the unmet part of each bank's need."""
    nodes = ["source", "sink"]
    nodes += [("need", bank, kind) for bank, need in needs.items() for kind in need]
    nodes += [("spare", group, kind) for group, have in supply.items() for kind in have]
    index = {node: number for number, node in enumerate(nodes)}
    capacity = collections.defaultdict(int)
    links = collections.defaultdict(set)

    def link(a, b, amount):
        capacity[(index[a], index[b])] += amount
        links[index[a]].add(index[b])
        links[index[b]].add(index[a])

    for bank, need in needs.items():
        for kind, count in need.items():
            link("source", ("need", bank, kind), count)
            for group in reach[bank]:
                for spare in STANDS_IN[kind]:
                    if supply.get(group, {}).get(spare):
                        link(("need", bank, kind), ("spare", group, spare), count)
    for group, have in supply.items():
        for kind, count in have.items():
            link(("spare", group, kind), "sink", count)

    flow = collections.defaultdict(int)
    source, sink = index["source"], index["sink"]

    def augment(first):
        total = 0
        while True:
            parent = {source: None, first: source}
            queue = collections.deque([first])
            if capacity[(source, first)] - flow[(source, first)] <= 0:
                return total
            while queue and sink not in parent:
                here = queue.popleft()
                for there in links[here]:
                    if there not in parent and capacity[(here, there)] - flow[(here, there)] > 0:
                        parent[there] = here
                        queue.append(there)
            if sink not in parent:
                return total
            path, node = [], sink
            while parent[node] is not None:
                path.append((parent[node], node))
                node = parent[node]
            amount = min(capacity[edge] - flow[edge] for edge in path)
            for a, b in path:
                flow[(a, b)] += amount
                flow[(b, a)] -= amount
            total += amount

    # Functions with the fewest stand-ins are served first, so that a
    # shortfall is reported on the functions that many spares could fill.
    # Rounds go on until none finds a path, so the flow is a maximum.
    firsts = sorted((node for node in nodes if node[0] == "need"), key=lambda node: len(STANDS_IN[node[2]]))
    while sum(augment(index[node]) for node in firsts):
        pass

    unmet = {}
    for bank, need in needs.items():
        short = collections.Counter({kind: count - flow[(source, index[("need", bank, kind)])]
                                     for kind, count in need.items()})
        unmet[bank] = +short
    return unmet


def shown(counter, order):
    return ", ".join(f"{counter[kind]} {kind}" for kind in order if counter.get(kind))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--need", required=True, help="cells of the sizing fix, COUNT MASTER a line")
    parser.add_argument("--slack", action="append", default=[], metavar="GRADE=FILE",
                        help="setup slack of the bank register ends")
    parser.add_argument("--used", help="spare cells already taken by a fix, one name a line")
    parser.add_argument("--edit")
    args = parser.parse_args()

    for path in [args.def_file, args.chains, args.need, args.used, args.edit] + \
            [item.partition("=")[2] for item in args.slack]:
        if path is not None and not os.path.exists(path):
            print(f"FAIL  missing input {path}")
            sys.exit(1)

    widths = cell_widths()
    components = read_components(args.def_file)
    clocks, points = read_chains(args.chains)
    need = read_need(args.need)
    used = {line.strip() for line in open(args.used) if line.strip()} if args.used else set()
    unknown = sorted(kind for kind in need if kind not in STANDS_IN)
    if unknown or not need:
        print(f"FAIL  sizing fix unreadable or with cells no spare stands in for: {unknown}")
        sys.exit(1)

    # spare groups: usable cells by function and the centre of the cluster
    members = collections.defaultdict(list)
    for name, (master, x, y) in components.items():
        match = re.match(r"spare_g(\d+)_", name)
        if match:
            members[int(match.group(1))].append((name, master, x, y))
    if args.edit:
        apply_edit(args.edit, members)
        print(f"INFO  edited by {args.edit}")
    supply, centres = {}, {}
    for group, cells in members.items():
        x0 = min(x for _, _, x, _ in cells)
        x1 = max(x + widths.get(master, 0.0) for _, master, x, _ in cells)
        y0 = min(y for _, _, _, y in cells)
        y1 = max(y for _, _, _, y in cells) + 0.27
        centres[group] = ((x0 + x1) / 2, (y0 + y1) / 2)
        have = collections.Counter()
        for name, master, _, _ in cells:
            kind = function(master)
            if name in used or kind not in STANDS_IN:
                continue
            if kind == "flop" and clocks.get(name) != SPARE_CLOCK:
                continue
            have[kind] += 1
        supply[group] = have

    # bank registers and the point that a fix at each bank is drawn around
    found = collections.defaultdict(dict)
    for name, (master, x, y) in components.items():
        match = re.match(r"u_xbar\.(\w+)\[(\d+)\]", name)
        if match and match.group(1) in BANK_REGISTERS and re.match(r"(SDF|DFF)", master):
            found[match.group(1)][int(match.group(2))] = (name, x + widths.get(master, 0.0) / 2, y + 0.135)
    missing = [register for register in BANK_REGISTERS if register not in found]
    bits = {register: (max(found[register]) + 1) // BANKS for register in found}
    uneven = [register for register in found if (max(found[register]) + 1) % BANKS]
    if missing or uneven or not members or not points:
        print(f"FAIL  bank registers missing {missing} or not a multiple of {BANKS} {uneven}, "
              f"{len(members)} spare groups, {len(points)} flops in the chains")
        sys.exit(1)
    registers = collections.defaultdict(list)
    bank_of = {}
    for register, places in found.items():
        for bit, (name, x, y) in places.items():
            registers[bit // bits[register]].append((x, y))
            bank_of[name] = (bit // bits[register], register)
    anchors = {}
    print(f"INFO  reach {REACH} um (Manhattan) from the centroid of each bank's registers to a group's centre")
    print(f"{'bank':>6} {'registers':>10} {'centroid um':>14} {'farthest um':>12}  groups in reach")
    reach = {}
    for bank in range(BANKS):
        places = registers[bank]
        anchors[bank] = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
        farthest = max(abs(x - anchors[bank][0]) + abs(y - anchors[bank][1]) for x, y in places)
        reach[bank] = [group for group in sorted(centres)
                       if abs(centres[group][0] - anchors[bank][0]) + abs(centres[group][1] - anchors[bank][1]) <= REACH]
        print(f"{bank:>6} {len(places):>10} {anchors[bank][0]:>7.1f},{anchors[bank][1]:>6.1f} {farthest:>12.1f}  "
              + " ".join(f"g{group:02d}" for group in reach[bank]))

    # one bank's share of the sizing fix, by function
    share = collections.Counter({kind: math.ceil(count / BANKS) for kind, count in need.items()})
    order = [kind for kind in ("flop", "INV", "NOR2", "NAND2", "AOI22", "OAI22", "XOR2") if kind in need]
    print(f"INFO  sizing fix {sum(need.values()) - need['flop']} gates and {need['flop']} flops "
          f"({shown(need, order)}), one bank's share (1/{BANKS} of each, rounded up) {shown(share, order)}")
    print(f"{'bank':>6}  {'usable spares in reach':<60} unmet")
    for bank in range(BANKS):
        total = sum((supply[group] for group in reach[bank]), collections.Counter())
        unmet = assign({bank: share}, supply, reach)[bank]
        print(f"{bank:>6}  {shown(total, order + ['XOR2']):<60} {shown(unmet, order) or 'none'}")
        report(not unmet, f"bank {bank}: its share within reach of its registers"
               + (f" (short: {shown(unmet, order)})" if unmet else ""))

    # every pair of banks, each from its own reach, a spare serving one bank
    short_pairs = []
    for a, b in itertools.combinations(range(BANKS), 2):
        unmet = assign({a: share, b: share}, supply, reach)
        if unmet[a] or unmet[b]:
            short_pairs.append(f"banks {a} and {b} short of {shown(unmet[a] + unmet[b], order)}")
    shared = min(len(set(reach[a]) | set(reach[b])) for a, b in itertools.combinations(range(BANKS), 2))
    report(not short_pairs, f"every pair of banks: two shares, a group shared by both counted once "
           f"(fewest groups for a pair {shared})" + (f" ({short_pairs[:3]}, {len(short_pairs)} in all)" if short_pairs else ""))

    # all eight banks at once, shown and not required
    unmet = assign({bank: share for bank in range(BANKS)}, supply, reach)
    missed = sum(unmet.values(), collections.Counter())
    print(f"INFO  all {BANKS} banks at once: " + (f"short of {shown(missed, order)}" if missed else "every share fits"))

    # the access bound's largest part, twice over, around every core-clock register
    gates = {group: sum(supply[group][kind] for kind in LOGIC_GATES) for group in supply}
    worst = None
    for name, clock, x, y in points:
        if clock != SPARE_CLOCK:
            continue
        near = [group for group in centres if abs(centres[group][0] - x) + abs(centres[group][1] - y) <= REACH]
        flops = sum(supply[group]["flop"] for group in near)
        logic = sum(gates[group] for group in near)
        score = min(flops / (ACCESS_FLOPS * ACCESS_COPIES), logic / (ACCESS_GATES * ACCESS_COPIES))
        if worst is None or score < worst[0]:
            worst = (score, name, x, y, flops, logic, len(near))
    count = sum(1 for point in points if point[1] == SPARE_CLOCK)
    score, name, x, y, flops, logic, groups = worst
    report(score >= 1.0, f"{count} core-clock registers each have {ACCESS_COPIES} x {ACCESS_FLOPS} flops and "
           f"{ACCESS_COPIES} x {ACCESS_GATES} gates within reach (poorest {name} at ({x:.1f}, {y:.1f}) um: "
           f"{groups} groups, {flops} flops, {logic} gates)")

    # ends that have room for a spare level at each grade
    for item in args.slack:
        grade, _, path = item.partition("=")
        slack = read_slack(path)
        table = collections.defaultdict(list)
        for end, value in slack.items():
            if end in bank_of:
                table[bank_of[end]].append(value)
        read = sum(len(values) for values in table.values())
        report(read == len(bank_of), f"{grade}: setup slack of {read} of {len(bank_of)} bank register ends read")
        print(f"INFO  {grade}: bank register ends by the slack left for one spare level "
              f"(under {LEVEL_NEAR:.0f} ps none, {LEVEL_NEAR:.0f} to {LEVEL_FAR:.0f} ps the nearest group only)")
        print(f"{'bank':>6}  {'register':<16} {'ends':>5} {'worst ps':>9} {'< ' + str(int(LEVEL_NEAR)):>6} "
              f"{str(int(LEVEL_NEAR)) + '-' + str(int(LEVEL_FAR)):>7} {'>= ' + str(int(LEVEL_FAR)):>7}")
        for bank in range(BANKS):
            for register in BANK_REGISTERS:
                values = table.get((bank, register), [])
                if not values:
                    continue
                print(f"{bank:>6}  {register:<16} {len(values):>5} {min(values):>9.1f} "
                      f"{sum(1 for v in values if v < LEVEL_NEAR):>6} "
                      f"{sum(1 for v in values if LEVEL_NEAR <= v < LEVEL_FAR):>7} "
                      f"{sum(1 for v in values if v >= LEVEL_FAR):>7}")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
