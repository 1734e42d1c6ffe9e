#!/usr/bin/env python3
# ======================================================================
# patch.py: logic patch from the routed to the new netlist
# ======================================================================
import argparse
import collections
import gzip
import json
import random
import re
import sys

WORD_BITS = 64
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
MEMORY_CLOCK_PINS = {"clk", "rclk", "wclk"}
SCAN_PINS = {"SI", "SE"}
CLOCK_PINS = {"CLK"}


# ----------------------------------------------------------------------
# Liberty: pin directions and output functions
# ----------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.evaluate = {}


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        cell = None
        pin = None
        depth = 0
        pin_depth = None
        cell_depth = None
        for line in text.splitlines():
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", stripped)
            if match:
                cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                cell_depth = depth
            match = re.match(r"(pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", stripped)
            if match and cell is not None and pin is None:
                pin = match.group(2)
                pin_depth = depth
            if cell is not None and re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", stripped):
                cell.sequential = True
            if cell is not None and "clock_gating_integrated_cell" in stripped:
                cell.sequential = True
            if pin is not None:
                match = re.match(r"direction\s*:\s*(\w+)", stripped)
                if match:
                    if match.group(1) == "input" and pin not in cell.inputs:
                        cell.inputs.append(pin)
                    elif match.group(1) == "output":
                        cell.outputs.setdefault(pin, None)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                if match and pin in cell.outputs and pin_depth is not None and depth == pin_depth + 1:
                    cell.outputs[pin] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    for cell in cells.values():
        if not cell.outputs or any(function is None for function in cell.outputs.values()):
            cell.sequential = True
        if SEQUENTIAL.match(cell.name):
            cell.sequential = True
        if not cell.sequential:
            for pin, function in cell.outputs.items():
                cell.evaluate[pin] = compile_function(function, cell.inputs)
    return cells


# Liberty expression to a Python function of the input words. The mask
# stands for all ones, so negation is an exclusive or with it.
def compile_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = expression()
            take()
        elif token == "!":
            value = f"(mask ^ {primary()})"
        elif token == "1":
            value = "mask"
        elif token == "0":
            value = "0"
        else:
            value = f"v[{inputs.index(token)}]"
        while peek() == "'":
            take()
            value = f"(mask ^ {value})"
        return value

    def product():
        value = primary()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                value = f"({value} & {primary()})"
            elif token is not None and token not in ("+", "|", "^", ")"):
                value = f"({value} & {primary()})"
            else:
                return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = f"({value} ^ {product()})"
        return value

    def expression():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    body = expression()
    return eval(f"lambda v, mask: {body}")


# ----------------------------------------------------------------------
# Structural Verilog, flat
# ----------------------------------------------------------------------
class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.masters = {}
        self.order = []


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        parts = text[1:].split(None, 1)
        return parts[0] + (parts[1].replace(" ", "") if len(parts) > 1 else "")
    return text.replace(" ", "")


def split_top(text, separator=","):
    parts = []
    depth = 0
    current = []
    escaped = False
    for char in text:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
        elif char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def read_verilog(path, cells):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    netlist = Netlist()
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    for statement in re.split(r";(?=\s*(?:[A-Za-z\\]|$))", body):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if match:
            kind = match.group(1)
            if kind == "wire":
                continue
            names = [net_name(name) for name in match.group(5).split(",")]
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    step = 1 if high >= low else -1
                    bits = [f"{name}[{index}]" for index in range(low, high + step, step)]
                else:
                    bits = [name]
                (netlist.inputs if kind == "input" else netlist.outputs).extend(bits)
            continue
        if statement.startswith("assign"):
            sys.exit(f"patch.py: assign statements are not handled ({path})")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"patch.py: unread statement in {path}: {statement[:80]}")
        master, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for connection in split_top(connections):
            connection = connection.strip()
            if not connection:
                continue
            pin_match = re.match(r"\.(\w+)\s*\((.*)\)\s*$", connection, re.S)
            if not pin_match:
                sys.exit(f"patch.py: unread connection in {path}: {connection[:80]}")
            pin, value = pin_match.group(1), pin_match.group(2).strip()
            if not value:
                continue
            if value.startswith("{"):
                elements = [net_name(element) for element in split_top(value.strip()[1:-1])]
                width = len(elements)
                for position, element in enumerate(elements):
                    pins[f"{pin}[{width - 1 - position}]"] = element
            else:
                pins[pin] = net_name(value)
        if master not in cells:
            if pins:
                sys.exit(f"patch.py: no Liberty view for {master} ({name})")
            continue
        netlist.instances[name] = pins
        netlist.masters[name] = master
        netlist.order.append(name)
    return netlist


# ----------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------
# Each source gets one random word set, keyed by its name, so a register,
# port or macro pin reads the same values in both netlists. Some words are
# biased towards 0 or 1 so that wide conditions are met now and then.
class Sources:
    def __init__(self, seed, words):
        self.seed = seed
        self.words = words
        self.mask = (1 << (words * WORD_BITS)) - 1
        self.values = {}

    def value(self, key):
        if key not in self.values:
            generator = random.Random(f"{self.seed}:{key}")
            value = 0
            for index in range(self.words):
                word = generator.getrandbits(WORD_BITS)
                if index % 4 == 2:
                    word &= generator.getrandbits(WORD_BITS) & generator.getrandbits(WORD_BITS)
                elif index % 4 == 3:
                    word |= generator.getrandbits(WORD_BITS) | generator.getrandbits(WORD_BITS)
                value |= word << (index * WORD_BITS)
            self.values[key] = value
        return self.values[key]


class Design:
    def __init__(self, netlist, cells, sources, held, preset=None):
        self.preset = preset or {}
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name in netlist.order:
            cell = cells.get(netlist.masters[name])
            for pin, net in netlist.instances[name].items():
                if cell is not None and base_pin(pin) in cell.outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in netlist.inputs:
            self.driver[port] = ("", port)
        for port in netlist.outputs:
            self.loads[port].append(("", port))
        self.signature = {}
        self.simulate(sources, held)

    def is_sequential(self, name):
        return self.cells[self.netlist.masters[name]].sequential

    def simulate(self, sources, held):
        mask = sources.mask
        self.mask = mask
        signature = self.signature
        for port in self.netlist.inputs:
            if port in held:
                signature[port] = mask if held[port] else 0
            else:
                signature[port] = sources.value(f"port:{port}")
        pending = {}
        ready = []
        for name in self.netlist.order:
            cell = self.cells[self.netlist.masters[name]]
            pins = self.netlist.instances[name]
            if cell.sequential:
                for pin, net in pins.items():
                    if base_pin(pin) in cell.outputs:
                        signature[net] = sources.value(f"pin:{name}/{pin}")
                continue
            inputs = [pins.get(pin) for pin in cell.inputs]
            pending[name] = sum(1 for net in inputs if net is not None)
        counts = dict(pending)
        users = collections.defaultdict(list)
        for name in pending:
            for pin in self.cells[self.netlist.masters[name]].inputs:
                net = self.netlist.instances[name].get(pin)
                if net is not None:
                    users[net].append(name)
        undriven = set()
        for name in pending:
            for pin in self.cells[self.netlist.masters[name]].inputs:
                net = self.netlist.instances[name].get(pin)
                if net is not None and net not in self.driver:
                    undriven.add(net)
        for net in undriven:
            signature[net] = self.preset[net] if net in self.preset else sources.value(f"net:{net}")
        known = set(signature)
        for name, count in counts.items():
            pins = self.netlist.instances[name]
            cell = self.cells[self.netlist.masters[name]]
            counts[name] = sum(1 for pin in cell.inputs if pins.get(pin) is not None and pins[pin] not in known)
            if counts[name] == 0:
                ready.append(name)
        done = 0
        self.rank = {}
        self.users = users
        while ready:
            name = ready.pop()
            self.rank[name] = done
            done += 1
            cell = self.cells[self.netlist.masters[name]]
            pins = self.netlist.instances[name]
            values = [signature.get(pins.get(pin), 0) for pin in cell.inputs]
            for pin, evaluate in cell.evaluate.items():
                net = pins.get(pin)
                if net is None:
                    continue
                signature[net] = evaluate(values, mask)
                for user in users.get(net, ()):
                    counts[user] -= 1
                    if counts[user] == 0:
                        ready.append(user)
        if done != len(counts):
            sys.exit(f"patch.py: {len(counts) - done} gates lie on combinational loops")
        self.undriven = undriven


# Nets of the clock trees: from the clock ports through buffers, inverters
# and clock gates
def clock_network(design, ports=("core_clk", "apb_pclk", "tap_tck")):
    found = set()
    pending = [port for port in ports if port in design.loads]
    while pending:
        net = pending.pop()
        if net in found:
            continue
        found.add(net)
        for name, pin in design.loads.get(net, ()):
            if not name:
                continue
            master = design.netlist.masters[name]
            if pin in CLOCK_PINS or pin in MEMORY_CLOCK_PINS or re.match(r"^(BUF|CKINV|INV|HB)", master):
                cell = design.cells[master]
                if master.startswith("ICG") or not cell.sequential:
                    for output in cell.outputs:
                        out_net = design.netlist.instances[name].get(output)
                        if out_net is not None:
                            pending.append(out_net)
    return found


def cone_forward(design, nets):
    found = set()
    pending = list(nets)
    while pending:
        net = pending.pop()
        if net in found:
            continue
        found.add(net)
        for name, pin in design.loads.get(net, ()):
            if not name or design.is_sequential(name):
                continue
            cell = design.cells[design.netlist.masters[name]]
            pending.extend(design.netlist.instances[name][output] for output in cell.outputs
                           if output in design.netlist.instances[name])
    return found


def base_pin(pin):
    return pin.split("[", 1)[0]


# ----------------------------------------------------------------------
# Placement of the routed design
# ----------------------------------------------------------------------
def read_placement(path):
    places = {}
    scale = 1000.0
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
    return places


# ----------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------
# Data and enable pins of registers and clock gates, macro inputs other
# than their clocks, and output ports other than scan outputs.
def endpoints(design):
    found = {}
    netlist = design.netlist
    for name in netlist.order:
        cell = design.cells[netlist.masters[name]]
        if not cell.sequential:
            continue
        for pin, net in netlist.instances[name].items():
            if base_pin(pin) in cell.outputs or pin in CLOCK_PINS | SCAN_PINS or pin in MEMORY_CLOCK_PINS:
                continue
            found[(name, pin)] = net
    for port in netlist.outputs:
        if not port.startswith("scan_out"):
            found[("", port)] = port
    return found


# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------
class Patch:
    def __init__(self, old, new, places, mask, prefix):
        self.old = old
        self.new = new
        self.places = places
        self.prefix = prefix
        self.mask = mask
        self.cells = {}
        self.nets = set()
        self.inverters = {}
        self.resolved = {}
        self.reused = {}
        self.ties = {}

        # Old nets that a new net may reuse: no constants, no clock or scan
        # wiring, no lockup latch outputs
        self.candidates = collections.defaultdict(list)
        clock_nets = clock_network(old)
        for net, value in old.signature.items():
            if net in clock_nets or net not in old.driver or value == 0 or value == mask:
                continue
            users = old.loads.get(net, [])
            if users and all(pin in SCAN_PINS or pin.startswith("scan_out") for _, pin in users):
                continue
            driver, pin = old.driver[net]
            if driver:
                master = old.netlist.masters[driver]
                if master.startswith(("DLL", "TIE", "ICG")) or driver.endswith("_scan_mux"):
                    continue
            self.candidates[value].append(net)

    def location(self, net):
        driver, _ = self.old.driver.get(net, ("", ""))
        return self.places.get(driver)

    def choose(self, value, anchor):
        best = None
        for inverted, key in ((False, value), (True, value ^ self.mask)):
            for net in self.candidates.get(key, ()):
                place = self.location(net)
                distance = 1000.0 if place is None or anchor is None else \
                    abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])
                driver = self.old.driver[net][0]
                if driver and self.old.netlist.masters[driver].startswith("HB"):
                    distance += 50.0
                if inverted:
                    distance += 20.0
                if best is None or distance < best[0]:
                    best = (distance, net, inverted)
        return best

    def new_net(self, name):
        net = f"{self.prefix}net_{net_or_name(name)}"
        self.nets.add(net)
        return net

    # The old-side net that carries a new net's function
    def resolve(self, net, anchor):
        if net in self.resolved:
            return self.resolved[net]
        new = self.new
        value = new.signature[net]
        driver, pin = new.driver.get(net, ("", net))
        constant = value == 0 or value == self.mask
        source = not driver or new.is_sequential(driver)
        if source and driver and driver not in self.old.netlist.instances:
            result = self.new_register_output(driver, pin, anchor)
        elif source:
            choice = self.choose(value, anchor)
            if choice is not None and not choice[2]:
                result = choice[1]
            elif not driver:
                result = self.old_port(pin)
            else:
                result = self.old.netlist.instances[driver].get(pin) or self.fail(net)
        elif constant and new.netlist.masters[driver].startswith("TIE"):
            result = self.tie(value != 0)
        else:
            choice = None if constant else self.choose(value, anchor)
            if choice is not None and not choice[2]:
                result = choice[1]
                self.reused[net] = result
            elif choice is not None and self.gate_cost(driver) > 1:
                result = self.inverter(choice[1])
                self.reused[net] = "!" + choice[1]
            else:
                result = self.copy_gate(driver, pin, anchor)
        self.resolved[net] = result
        return result

    def fail(self, net):
        sys.exit(f"patch.py: no old net for {net}")

    def old_port(self, port):
        if port not in self.old.netlist.inputs:
            sys.exit(f"patch.py: input port {port} is missing from the routed netlist")
        return port

    def gate_cost(self, driver):
        return 2

    def tie(self, high):
        if high not in self.ties:
            master = "TIEHIx1_ASAP7_75t_R" if high else "TIELOx1_ASAP7_75t_R"
            name = f"{self.prefix}tie_{'high' if high else 'low'}"
            net = self.new_net(f"tie_{'high' if high else 'low'}")
            self.cells[name] = {"master": master, "pins": {"H" if high else "L": net}, "kind": "logic"}
            self.ties[high] = net
        return self.ties[high]

    def inverter(self, net):
        if net not in self.inverters:
            name = f"{self.prefix}inv_{len(self.inverters)}"
            output = self.new_net(f"inv_{len(self.inverters)}")
            self.cells[name] = {"master": "INVx1_ASAP7_75t_R", "pins": {"A": net, "Y": output}, "kind": "logic",
                                "source": f"complement of {net}"}
            self.inverters[net] = output
        return self.inverters[net]

    def copy_gate(self, driver, pin, anchor):
        name = f"{self.prefix}{driver.strip('_')}"
        if name not in self.cells:
            master = self.new.netlist.masters[driver]
            cell = self.new.cells[master]
            pins = {}
            self.cells[name] = {"master": master, "pins": pins, "kind": "logic", "source": driver}
            for output in cell.outputs:
                net = self.new.netlist.instances[driver].get(output)
                if net is not None:
                    pins[output] = self.new_net(net)
                    self.resolved[net] = pins[output]
            for input_pin in cell.inputs:
                net = self.new.netlist.instances[driver].get(input_pin)
                if net is not None:
                    pins[input_pin] = self.resolve(net, anchor)
        return self.cells[name]["pins"][pin]

    def new_register_output(self, register, pin, anchor):
        if register not in self.cells:
            self.add_register(register, anchor)
        return self.cells[register]["pins"][pin]

    def add_register(self, register, anchor):
        master = self.new.netlist.masters[register]
        match = re.match(r"^DFFHQN(x\d+)_ASAP7_75t_[A-Z]+$", master)
        if not match:
            sys.exit(f"patch.py: new register {register} is a {master}, which has no scan twin here")
        pins = {}
        self.cells[register] = {"master": f"SDFH{match.group(1)}_ASAP7_75t_R", "pins": pins, "kind": "register",
                                "source": register}
        output = self.new.netlist.instances[register]["QN"]
        pins["QN"] = self.new_net(output)
        self.resolved[output] = pins["QN"]
        pins["D"] = self.resolve(self.new.netlist.instances[register]["D"], anchor)


def net_or_name(net):
    return net.strip("_").replace("[", "_").replace("]", "").replace(".", "_").replace("$", "_")


# ----------------------------------------------------------------------
# Cut points
# ----------------------------------------------------------------------
# An old net that no new net matches may carry what a new net carries in
# the new netlist, before the logic that both netlists share behind it:
# the old control choice feeding the old table logic, say. Such a pair is
# found where a gate behind the old net, fed the new net's values, gives a
# function the new netlist has. The old net's loads then take the new
# net, and only the logic in front of the cut is copied.
def cone(design, nets):
    found = set()
    pending = list(nets)
    while pending:
        net = pending.pop()
        if net in found:
            continue
        found.add(net)
        name, _ = design.driver.get(net, ("", ""))
        if not name or design.is_sequential(name):
            continue
        cell = design.cells[design.netlist.masters[name]]
        pending.extend(design.netlist.instances[name][pin] for pin in cell.inputs
                       if pin in design.netlist.instances[name])
    return found


def find_cuts(old, new, old_nets, new_nets, mask):
    low = (1 << WORD_BITS) - 1
    old_values = set(old.signature.values())
    new_values = set(new.signature.values())
    new_index = collections.defaultdict(set)
    for net, value in new.signature.items():
        new_index[value & low].add(value)

    def combinational(design, net):
        name, _ = design.driver.get(net, ("", ""))
        return bool(name) and not design.is_sequential(name)

    dying = []
    for net in cone(old, old_nets):
        value = old.signature.get(net)
        if value is None or value in new_values or value in (0, mask) or not combinational(old, net):
            continue
        dying.append(net)
    fresh = {}
    for net in cone(new, new_nets):
        value = new.signature.get(net)
        if value is None or value in old_values or value in (0, mask):
            continue
        fresh.setdefault(value, net)
    fresh = sorted(fresh.items(), key=lambda item: item[1])

    cuts = {}
    for net in sorted(dying):
        for user in sorted({user for user, _ in old.loads.get(net, ()) if user}):
            if old.is_sequential(user):
                continue
            cell = old.cells[old.netlist.masters[user]]
            pins = old.netlist.instances[user]
            places = [index for index, name in enumerate(cell.inputs) if pins.get(name) == net]
            scores = collections.Counter()
            for output, evaluate in cell.evaluate.items():
                if output not in pins:
                    continue
                full = [old.signature.get(pins.get(name), 0) for name in cell.inputs]

                # A gate that passes the net on only now and then proves
                # nothing about it.
                for index in places:
                    full[index] = 0
                sensitive = evaluate(full, mask)
                for index in places:
                    full[index] = mask
                sensitive ^= evaluate(full, mask)
                if bin(sensitive).count("1") * 4 < mask.bit_length():
                    continue
                short = [value & low for value in full]
                for value, candidate in fresh:
                    for index in places:
                        short[index] = value & low
                    result = evaluate(short, low)
                    if result not in new_index:
                        continue
                    for index in places:
                        full[index] = value
                    if evaluate(full, mask) in new_index[result]:
                        scores[candidate] += 1
            if scores:
                partner = scores.most_common(1)[0][0]
                for index in places:
                    cuts[(user, cell.inputs[index])] = (net, partner)
    return cuts


# ----------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------
# A logic cell whose outputs no longer reach any load goes, and so on up
# its fan-in. Clock, scan, tie and physical cells are never swept.
def dead_cells(old, reconnected, patch_loads):
    removed_loads = collections.Counter()
    for (name, pin), net in reconnected.items():
        removed_loads[net] += 1
    loads = {}
    for net, users in old.loads.items():
        loads[net] = len(users) + patch_loads.get(net, 0)
    pending = list(removed_loads)
    for net, count in removed_loads.items():
        loads[net] = loads.get(net, 0) - count
    dead = []
    seen = set()
    while pending:
        net = pending.pop()
        if loads.get(net, 0) > 0 or net not in old.driver:
            continue
        name, _ = old.driver[net]
        if not name or name in seen:
            continue
        master = old.netlist.masters[name]
        cell = old.cells[master]
        if cell.sequential or master.startswith(("TIE", "TAP", "FILL", "DECAP")) or name.endswith("_scan_mux"):
            continue
        pins = old.netlist.instances[name]
        if any(loads.get(pins[pin], 0) > 0 for pin in cell.outputs if pin in pins):
            continue
        if any(pins.get(pin) in {"scan_en"} for pin in cell.inputs):
            continue
        seen.add(name)
        dead.append(name)
        for pin in cell.inputs:
            net_in = pins.get(pin)
            if net_in is not None and (name, pin) not in reconnected:
                loads[net_in] = loads.get(net_in, 0) - 1
                pending.append(net_in)
    return dead


# ----------------------------------------------------------------------
# Check: the patched netlist read again with other random values
# ----------------------------------------------------------------------
def patched_netlist(old, patch, reconnected, targets, dead, removed_registers):
    netlist = Netlist()
    netlist.inputs = list(old.netlist.inputs)
    netlist.outputs = list(old.netlist.outputs)
    dead = set(dead) | set(removed_registers)
    for name in old.netlist.order:
        if name in dead:
            continue
        pins = dict(old.netlist.instances[name])
        for pin in pins:
            if (name, pin) in targets:
                pins[pin] = targets[(name, pin)]
        netlist.instances[name] = pins
        netlist.masters[name] = old.netlist.masters[name]
        netlist.order.append(name)
    for name, cell in patch.cells.items():
        netlist.instances[name] = dict(cell["pins"])
        netlist.masters[name] = cell["master"]
        netlist.order.append(name)
    return netlist


# A cut point stays only if, with the new values at its pin, some
# endpoint behind it comes to agree with the new netlist and none that
# agreed stops agreeing. Points are tried from the inputs onwards, each on
# the values that the points before it left.
def verify_cuts(old, new, trials, old_ends, new_ends, mask):
    values = dict(old.signature)
    ends_by_net = collections.defaultdict(list)
    for key, net in old_ends.items():
        if key in new_ends:
            ends_by_net[net].append(key)
    wanted = {key: new.signature.get(net) for key, net in new_ends.items()}
    forced = {}
    accepted = {}
    for rank, pins, net, partner in sorted(trials):
        if any(pin in forced for pin in pins):
            continue
        trial = {pin: new.signature[partner] for pin in pins}
        overlay = propagate(old, values, {**forced, **trial}, sorted({user for user, _ in pins}))
        improved = broken = 0
        for changed_net, value in overlay.items():
            for key in ends_by_net.get(changed_net, ()):
                before = values.get(changed_net) == wanted[key]
                after = value == wanted[key]
                improved += after and not before
                broken += before and not after
        if improved and not broken:
            values.update(overlay)
            forced.update(trial)
            for pin in pins:
                accepted[pin] = (net, partner)
    return accepted


# Trials of whole nets: an old net and a new net that feed much the same
# changed endpoints are tried as a pair, for all the old net's gate loads.
def endpoint_bits(design, nets):
    bits = collections.defaultdict(int)
    for index, net in enumerate(nets):
        bits[net] |= 1 << index
    for name in sorted(design.rank, key=design.rank.get, reverse=True):
        cell = design.cells[design.netlist.masters[name]]
        pins = design.netlist.instances[name]
        reach = 0
        for output in cell.outputs:
            if output in pins:
                reach |= bits.get(pins[output], 0)
        if reach:
            for pin in cell.inputs:
                if pin in pins:
                    bits[pins[pin]] |= reach
    return bits


def net_trials(old, new, changed, old_ends, new_ends, mask, limit=0.75):
    old_bits = endpoint_bits(old, [old_ends[key] for key in changed])
    new_bits = endpoint_bits(new, [new_ends[key] for key in changed])
    old_values = set(old.signature.values())
    new_values = set(new.signature.values())
    fresh = {}
    for net, reach in new_bits.items():
        value = new.signature.get(net)
        name = new.driver.get(net, ("", ""))[0]
        if reach and value not in old_values and value not in (0, mask) and name:
            fresh.setdefault(value, (net, reach))
    fresh = [(net, reach, bin(reach).count("1")) for net, reach in fresh.values()]
    trials = []
    for net, reach in old_bits.items():
        value = old.signature.get(net)
        name = old.driver.get(net, ("", ""))[0]
        if not name or old.is_sequential(name) or value in new_values or value in (0, mask):
            continue
        pins = [(user, pin) for user, pin in old.loads.get(net, ()) if user and not old.is_sequential(user)]
        if not pins:
            continue
        size = bin(reach).count("1")
        scored = []
        for partner, other, other_size in fresh:
            common = bin(reach & other).count("1")
            if common and common >= limit * (size + other_size - common):
                scored.append((-common, partner))
        for _, partner in sorted(scored)[:3]:
            trials.append((old.rank.get(name, 0), pins, net, partner))
    return trials


def propagate(design, values, forced, starts):
    import heapq
    overlay = {}
    heap = [(design.rank.get(name, 0), name) for name in starts]
    heapq.heapify(heap)
    queued = set(starts)
    mask = None
    while heap:
        _, name = heapq.heappop(heap)
        queued.discard(name)
        cell = design.cells[design.netlist.masters[name]]
        pins = design.netlist.instances[name]
        inputs = []
        for pin in cell.inputs:
            if (name, pin) in forced:
                inputs.append(forced[(name, pin)])
            else:
                net = pins.get(pin)
                inputs.append(overlay.get(net, values.get(net, 0)))
        for output, evaluate in cell.evaluate.items():
            net = pins.get(output)
            if net is None:
                continue
            if mask is None:
                mask = design.mask
            value = evaluate(inputs, mask)
            if value == overlay.get(net, values.get(net)):
                continue
            overlay[net] = value
            for user in design.users.get(net, ()):
                if user not in queued:
                    queued.add(user)
                    heapq.heappush(heap, (design.rank.get(user, 0), user))
    return overlay


# ----------------------------------------------------------------------
# Patch for a set of cut points
# ----------------------------------------------------------------------
# The cut points' loads move to placeholder nets that read the new nets'
# values, and the endpoints are compared again behind them.
def open_cuts(old, new, cuts, new_ends, added_registers, sources, held, cells, prefix):
    opened = Netlist()
    opened.inputs = list(old.netlist.inputs)
    opened.outputs = list(old.netlist.outputs)
    opened.order = list(old.netlist.order)
    opened.masters = dict(old.netlist.masters)
    opened.instances = {name: dict(pins) for name, pins in old.netlist.instances.items()}
    preset = {}
    cut_loads = {}
    placeholders = {}
    for (user, pin), (net, partner) in sorted(cuts.items()):
        if partner not in placeholders:
            placeholders[partner] = f"{prefix}cut_{len(placeholders)}"
            preset[placeholders[partner]] = new.signature[partner]
        opened.instances[user][pin] = placeholders[partner]
        cut_loads[(user, pin)] = (net, partner)
    design = Design(opened, cells, sources, held, preset)
    ends = endpoints(design)
    changed = [key for key in sorted(new_ends) if key[0] not in added_registers and key in ends
               and design.signature.get(ends[key]) != new.signature.get(new_ends[key])]
    return design, changed, cut_loads, cone_forward(design, set(preset))


def build_patch(old, new, cuts, changed, old_ends, new_ends, added_registers, removed_registers,
                places, sources, held, cells, prefix):
    cut_loads = {}
    excluded = set()
    work = old
    if cuts:
        work, changed, cut_loads, excluded = open_cuts(old, new, cuts, new_ends, added_registers, sources, held,
                                                       cells, prefix)
    patch = Patch(work, new, places, sources.mask, prefix)
    for value in list(patch.candidates):
        patch.candidates[value] = [net for net in patch.candidates[value] if net not in excluded]
    targets = {}
    for (user, pin), (net, partner) in sorted(cut_loads.items()):
        targets[(user, pin)] = patch.resolve(partner, places.get(user))
    for key in changed:
        targets[key] = patch.resolve(new_ends[key], places.get(key[0]))
    for register in added_registers:
        if register not in patch.cells:
            patch.add_register(register, None)

    old_ends = dict(old_ends)
    reconnected = {key: old_ends[key] for key in changed}
    for key, (net, partner) in cut_loads.items():
        reconnected[key] = net
        old_ends[key] = net
    changed = sorted(set(changed) | set(cut_loads))
    for register in removed_registers:
        for pin, net in old.netlist.instances[register].items():
            if pin not in cells[old.netlist.masters[register]].outputs:
                reconnected[(register, pin)] = net
    patch_loads = collections.Counter()
    for cell in patch.cells.values():
        master = cells[cell["master"]]
        for pin, net in cell["pins"].items():
            if pin not in master.outputs:
                patch_loads[net] += 1
    for key, net in targets.items():
        patch_loads[net] += 1
    dead = dead_cells(old, reconnected, patch_loads)
    return {"patch": patch, "targets": targets, "changed": changed, "reconnected": reconnected,
            "dead": dead, "old_ends": old_ends}


# Only the cut points that no other one feeds
def frontier(design, cuts):
    starts = []
    for user, pin in cuts:
        cell = design.cells[design.netlist.masters[user]]
        starts.extend(design.netlist.instances[user][output] for output in cell.outputs
                      if output in design.netlist.instances[user])
    behind = cone_forward(design, starts)
    return {key: value for key, value in cuts.items() if value[0] not in behind}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--hold", action="append", default=["scan_en=0"])
    parser.add_argument("--words", type=int, default=256)
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--cuts", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    held = {name: int(value) for name, value in (hold.split("=") for hold in args.hold)}
    old_netlist = read_verilog(args.old, cells)
    new_netlist = read_verilog(args.new, cells)
    sources = Sources(args.seed, args.words)
    old = Design(old_netlist, cells, sources, held)
    new = Design(new_netlist, cells, sources, held)
    places = read_placement(args.def_file)

    # ------------------------------------------------------------------
    # Registers and endpoints of both netlists
    # ------------------------------------------------------------------
    def registers(design):
        return {name for name in design.netlist.order
                if design.is_sequential(name) and re.match(r"^(DFF|SDF)", design.netlist.masters[name])}
    old_registers = registers(old)
    new_registers = registers(new)
    added_registers = sorted(new_registers - old_registers)
    removed_registers = sorted(old_registers - new_registers)

    old_ends = endpoints(old)
    new_ends = endpoints(new)
    changed = []
    for key, net in sorted(new_ends.items()):
        if key[0] in added_registers:
            continue
        if key not in old_ends:
            if key[0] and key[0] in old.netlist.instances and new.signature.get(net, 0) == 0:
                continue
            sys.exit(f"patch.py: endpoint {key[0]}/{key[1]} is missing from the routed netlist")
        if old.signature.get(old_ends[key]) != new.signature.get(net):
            changed.append(key)

    # ------------------------------------------------------------------
    # Patch with and without cut points; the smaller one is kept
    # ------------------------------------------------------------------
    plain = build_patch(old, new, {}, changed, old_ends, new_ends, added_registers, removed_registers,
                        places, sources, held, cells, args.prefix)
    cuts = {}
    if args.cuts:
        found = find_cuts(old, new, [old_ends[key] for key in changed], [new_ends[key] for key in changed],
                          sources.mask)
        trials = [(old.rank.get(user, 0), [(user, pin)], net, partner) for (user, pin), (net, partner) in found.items()]
        trials += net_trials(old, new, changed, old_ends, new_ends, sources.mask)
        cuts = verify_cuts(old, new, trials, old_ends, new_ends, sources.mask)
        print(f"patch.py: {len(trials)} cut trials, {len(cuts)} pins kept")
    # Check with fresh values: a cut point that held only on the first
    # values is dropped with every other one behind the endpoints that
    # differ, and the patch is made again.
    check_sources = Sources(args.seed + ":check", args.words)
    fresh_new = Design(new_netlist, cells, check_sources, held)

    def check(candidate):
        patched = Design(patched_netlist(old, candidate["patch"], candidate["reconnected"], candidate["targets"],
                                         candidate["dead"], removed_registers), cells, check_sources, held)
        patched_ends = endpoints(patched)
        found = []
        for key, net in new_ends.items():
            if key not in patched_ends or patched.signature.get(patched_ends[key]) != fresh_new.signature.get(net):
                found.append(key)
        return found

    chosen = plain
    mismatches = check(plain)
    for attempt in range(3):
        if not cuts:
            break
        cut_patch = build_patch(old, new, cuts, changed, old_ends, new_ends, added_registers, removed_registers,
                                places, sources, held, cells, args.prefix)
        cut_mismatches = check(cut_patch)
        print(f"patch.py: {len(plain['patch'].cells)} cells without cut points, "
              f"{len(cut_patch['patch'].cells)} with {len(cuts)}, {len(cut_mismatches)} endpoints differ in the check")
        if not cut_mismatches:
            if len(cut_patch["patch"].cells) < len(plain["patch"].cells):
                chosen = cut_patch
                mismatches = cut_mismatches
            else:
                cuts = {}
            break
        reach = endpoint_bits(old, [old_ends[key] for key in cut_mismatches if key in old_ends])
        cuts = {key: value for key, value in cuts.items() if not reach.get(value[0], 0)}
    else:
        cuts = {}
    patch = chosen["patch"]
    targets = chosen["targets"]
    changed = chosen["changed"]
    reconnected = chosen["reconnected"]
    dead = chosen["dead"]
    old_ends = chosen["old_ends"]
    mismatches = [f"{name}/{pin}" for name, pin in mismatches]

    # ------------------------------------------------------------------
    # Patch files and report
    # ------------------------------------------------------------------
    by_master = collections.Counter(cell["master"] for cell in patch.cells.values())
    dead_masters = collections.Counter(old.netlist.masters[name] for name in dead)
    changed_nets = set(patch.nets)
    for key in changed:
        changed_nets.add(old_ends[key])
        changed_nets.add(targets[key])
    for name in dead:
        changed_nets.update(old.netlist.instances[name].values())
    for cell in patch.cells.values():
        changed_nets.update(cell["pins"].values())
    changed_nets.discard(None)

    data = {
        "words": args.words,
        "patterns": args.words * WORD_BITS,
        "added_registers": added_registers,
        "removed_registers": removed_registers,
        "changed_endpoints": [{"instance": name, "pin": pin, "old_net": old_ends[(name, pin)],
                               "new_net": targets[(name, pin)]} for name, pin in changed],
        "new_nets": sorted(patch.nets),
        "new_cells": [{"name": name, **cell} for name, cell in sorted(patch.cells.items())],
        "dead_cells": [{"name": name, "master": old.netlist.masters[name]} for name in dead],
        "reused_nets": patch.reused,
        "nets_changed": sorted(changed_nets),
        "check_mismatches": mismatches,
    }
    with open(f"{args.out}/patch.json", "w") as out:
        json.dump(data, out, indent=1)

    def tcl(text):
        return "{" + text + "}"
    with open(f"{args.out}/patch.tcl", "w") as out:
        out.write("# Logic patch of the ECO, written by eco/patch.py\n")
        out.write("set patch_nets {\n" + "".join(f"  {tcl(net)}\n" for net in sorted(patch.nets)) + "}\n")
        out.write("set patch_cells {\n")
        for name, cell in sorted(patch.cells.items()):
            pins = " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(cell["pins"].items()))
            out.write(f"  {{{tcl(name)} {cell['master']} {cell['kind']} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set patch_endpoints {\n")
        for name, pin in changed:
            out.write(f"  {{{tcl(name)} {tcl(pin)} {tcl(targets[(name, pin)])}}}\n")
        out.write("}\n")
        out.write("set patch_dead {\n" + "".join(f"  {tcl(name)}\n" for name in dead) + "}\n")
        out.write("set patch_removed_registers {\n" + "".join(f"  {tcl(name)}\n" for name in removed_registers)
                  + "}\n")

    lines = [
        f"Logic patch of {args.old} to {args.new}",
        f"patterns             {args.words * WORD_BITS:8d}  ({args.words} words of {WORD_BITS} bits)",
        f"old cells, new cells {len(old.netlist.order):8d}  {len(new.netlist.order)}",
        f"registers added      {len(added_registers):8d}",
        f"registers removed    {len(removed_registers):8d}",
        f"cut points           {len(cuts):8d}",
        f"endpoints changed    {len(changed):8d}",
        f"cells added          {len(patch.cells):8d}",
        f"cells removed        {len(dead) + len(removed_registers):8d}",
        f"new nets reusing old {len(patch.reused):8d}",
        f"nets whose pins change {len(changed_nets):6d}",
        f"check mismatches     {len(mismatches):8d}",
        "",
        "Cells added by master",
    ]
    lines += [f"  {master:28s} {count:5d}" for master, count in sorted(by_master.items())]
    # A metal-only version would have taken each added cell from a spare
    # of the same function, whatever its drive and threshold voltage.
    spares = collections.Counter(re.sub(r"x[0-9p]+(DC)?_ASAP7_75t_[A-Z]+$|_ASAP7_75t_[A-Z]+$", "", cell["master"])
                                 for cell in patch.cells.values())
    lines += ["", "Spare cells a metal-only patch would need, by function"]
    lines += [f"  {function:28s} {count:5d}" for function, count in sorted(spares.items())]
    lines += ["", "Cells removed by master"]
    lines += [f"  {master:28s} {count:5d}" for master, count in sorted(dead_masters.items())]
    lines += ["", "Registers added"] + [f"  {name}" for name in added_registers]
    lines += ["", "Registers removed"] + [f"  {name}" for name in removed_registers]
    lines += ["", "Endpoints changed"] + [f"  {name}/{pin}" for name, pin in changed]
    if mismatches:
        lines += ["", "Endpoints that differ in the check"] + [f"  {item}" for item in mismatches[:50]]
    with open(f"{args.out}/patch.txt", "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:12]))
    if mismatches:
        sys.exit(f"patch.py: {len(mismatches)} endpoints differ from the new netlist after patching")


if __name__ == "__main__":
    main()
