#!/usr/bin/env python3
# ======================================================================
# model.py: gate model of the final netlist for test generation
# ======================================================================
import argparse
import gzip
import hashlib
import os
import pickle
import re
import sys
import time
from dataclasses import dataclass, field

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(REPOSITORY, "build")
NETLIST = os.path.join(BUILD, "finish", "dholak_kvc.v")
CHAINS = os.path.join(BUILD, "place", "chains.txt")
CACHE = os.path.join(BUILD, "dft", "model", "model.pkl")
MACRO_MODELS = os.path.join(REPOSITORY, "models")
FORMAT_VERSION = 3

CLOCK_PORTS = ("core_clk", "apb_pclk", "tap_tck")
CONSTANTS = {"scan_mode": 1, "scan_en": 0}
LIBERTY_GROUPS = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
MACRO_TYPES = ("fakeram_256x64", "fakeram7_128x64", "fakeregfile_128x64")
NO_FAULT_TYPES = ("TAPCELL", "FILLER", "DECAP", "FILLERxp5")


# ----------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------
@dataclass
class LibCell:
    name: str
    kind: str                                  # comb tie flop async_flop latch icg tap macro
    inputs: list = field(default_factory=list)
    outputs: list = field(default_factory=list)
    functions: dict = field(default_factory=dict)
    sequential: dict = field(default_factory=dict)


@dataclass
class Cell:
    index: int
    name: str
    type: str
    kind: str
    pins: dict                                 # pin -> net index (macros: pin -> list, bit 0 first)
    level: int = -1


@dataclass
class Flop:
    cell: int
    name: str
    d: int
    se: int
    si: int
    q: int                                     # QN net: every scan flop stores and drives the inverse
    clk: int
    domain: str
    edge: str
    gates: list                                # ICG cells between the clock port and CLK
    setn: int = -1
    resetn: int = -1
    chain: int = -1
    position: int = -1
    scan: bool = True


@dataclass
class Gate:
    cell: int
    ena: int
    se: int
    domain: str
    gates: list                                # ICG cells upstream of this one


@dataclass
class Macro:
    cell: int
    name: str
    type: str
    domain: str
    gates: dict                                # clock pin -> ICG cells
    edge: dict


# ----------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------
def liberty_files():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = []
    for name in sorted(os.listdir(folder)):
        if "_TT_" not in name or "SRAM" in name:
            continue
        if any(f"asap7sc7p5t_{group}_" in name for group in LIBERTY_GROUPS):
            files.append(os.path.join(folder, name))
    if not files:
        sys.exit(f"model.py: no Liberty files in {folder}")
    return files


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths, wanted):
    cells = {}
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
    group_pattern = re.compile(r"^\s*(pin|ff|latch|statetable)\s*\(([^)]*)\)")
    attribute_pattern = re.compile(r"^\s*([a-z_]+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        with open_text(path) as stream:
            cell = None
            depth = 0
            group = None
            group_depth = 0
            for line in stream:
                if cell is None:
                    match = cell_pattern.match(line)
                    if match and match.group(1) in wanted:
                        cell = {"name": match.group(1), "pins": {}, "ff": None, "latch": None, "statetable": False}
                        depth = 0
                    else:
                        continue
                match = group_pattern.match(line)
                if match and group is None and depth == 1:
                    kind, argument = match.group(1), match.group(2).strip().strip('"')
                    group = (kind, argument)
                    group_depth = depth
                    if kind == "pin":
                        cell["pins"][argument] = {}
                    elif kind in ("ff", "latch"):
                        cell[kind] = {"variables": [a.strip() for a in argument.split(",")]}
                    else:
                        cell["statetable"] = True
                elif group is not None and depth == group_depth + 1:
                    match = attribute_pattern.match(line)
                    if match:
                        key, value = match.group(1), match.group(2).strip()
                        if group[0] == "pin":
                            cell["pins"][group[1]][key] = value
                        elif group[0] in ("ff", "latch"):
                            cell[group[0]][key] = value
                depth += line.count("{") - line.count("}")
                if group is not None and depth <= group_depth:
                    group = None
                if depth <= 0 and "}" in line:
                    cells.setdefault(cell["name"], cell)
                    cell = None
    return cells


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    if "".join(tokens) != text.replace(" ", ""):
        raise ValueError(f"unparsed function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or",) + tuple(terms)

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        factors = [parse_unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            factors.append(parse_unary())
        return factors[0] if len(factors) == 1 else ("and",) + tuple(factors)

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = parse_or()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text!r}")
    return node


def evaluate_function(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate_function(node[1], values)
    if kind == "and":
        return int(all(evaluate_function(n, values) for n in node[1:]))
    if kind == "or":
        return int(any(evaluate_function(n, values) for n in node[1:]))
    if kind == "xor":
        return evaluate_function(node[1], values) ^ evaluate_function(node[2], values)
    raise ValueError(kind)


def function_variables(node, found=None):
    found = set() if found is None else found
    if node[0] == "var":
        found.add(node[1])
    elif node[0] != "const":
        for child in node[1:]:
            function_variables(child, found)
    return found


def python_expression(node, inputs):
    kind = node[0]
    if kind == "var":
        return f"v[{inputs.index(node[1])}]"
    if kind == "const":
        return "M" if node[1] else "0"
    if kind == "not":
        return f"(M ^ {python_expression(node[1], inputs)})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(python_expression(n, inputs) for n in node[1:]) + ")"


def macro_ports():
    ports = {}
    declaration = re.compile(r"^\s*(input|output)\s+logic\s*(\[(\d+):(\d+)\])?\s*([A-Za-z_0-9]+)")
    for macro_type in MACRO_TYPES:
        path = os.path.join(MACRO_MODELS, macro_type + ".sv")
        pins = {}
        for line in open(path):
            match = declaration.match(line)
            if match:
                width = int(match.group(3)) - int(match.group(4)) + 1 if match.group(2) else 1
                pins[match.group(5)] = (match.group(1), width)
            if line.strip().startswith(");"):
                break
        ports[macro_type] = pins
    return ports


def library_cells(types):
    standard = {t for t in types if t not in MACRO_TYPES}
    raw = read_liberty(liberty_files(), standard)
    library = {}
    for name in sorted(standard):
        if name.startswith("TAPCELL"):
            library[name] = LibCell(name, "tap")
            continue
        if name not in raw:
            sys.exit(f"model.py: cell {name} is not in the Liberty files")
        entry = raw[name]
        inputs = [p for p, a in entry["pins"].items() if a.get("direction") == "input"]
        outputs = [p for p, a in entry["pins"].items() if a.get("direction") == "output"]
        cell = LibCell(name, "comb", inputs, outputs)
        for pin in outputs:
            text = entry["pins"][pin].get("function") or entry["pins"][pin].get("state_function")
            if text is None:
                sys.exit(f"model.py: {name}/{pin} has no function")
            cell.functions[pin] = parse_function(text)
        if entry["statetable"]:
            cell.kind = "icg"
            cell.sequential = {"enable": ("or", ("var", "ENA"), ("var", "SE")), "clock": "CLK", "output": "GCLK"}
        elif entry["ff"] is not None:
            ff = entry["ff"]
            cell.kind = "async_flop" if ("clear" in ff or "preset" in ff) else "flop"
            cell.sequential = {
                "variables": ff["variables"],
                "clocked_on": parse_function(ff["clocked_on"]),
                "next_state": parse_function(ff["next_state"]),
                "clear": parse_function(ff["clear"]) if "clear" in ff else None,
                "preset": parse_function(ff["preset"]) if "preset" in ff else None,
            }
        elif entry["latch"] is not None:
            latch = entry["latch"]
            cell.kind = "latch"
            cell.sequential = {
                "variables": latch["variables"],
                "enable": parse_function(latch["enable"]),
                "data_in": parse_function(latch["data_in"]),
            }
        elif outputs and all(cell.functions[p][0] == "const" for p in outputs):
            cell.kind = "tie"
        library[name] = cell
    ports = macro_ports()
    for name in MACRO_TYPES:
        if name in types:
            pins = ports[name]
            library[name] = LibCell(name, "macro",
                                    [p for p, (d, w) in pins.items() if d == "input"],
                                    [p for p, (d, w) in pins.items() if d == "output"],
                                    sequential={"widths": {p: w for p, (d, w) in pins.items()}})
    return library


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{},;.:=])")


def tokenize(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, identifier, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif identifier is not None:
            yield ("id", identifier)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


def read_netlist(path):
    tokens = list(tokenize(open(path).read()))
    position = 0
    ports = []
    directions = {}
    widths = {}
    instances = []
    aliases = []

    def expect(value):
        nonlocal position
        if tokens[position][1] != value:
            raise ValueError(f"expected {value!r}, found {tokens[position][1]!r} at token {position}")
        position += 1

    def range_of():
        nonlocal position
        if tokens[position][1] != "[":
            return None
        high = int(tokens[position + 1][1])
        low = int(tokens[position + 3][1])
        position += 5
        return (high, low)

    def bits_of(name, select=None):
        if select is not None:
            return [f"{name}[{select}]"]
        if name in widths and widths[name] is not None:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    def expression():
        nonlocal position
        kind, value = tokens[position]
        if value == "{":
            position += 1
            bits = []
            while True:
                bits.extend(expression())
                if tokens[position][1] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if kind == "num":
            raise ValueError(f"constant {value} in the netlist is not supported")
        position += 1
        if tokens[position][1] == "[":
            select = tokens[position + 1][1]
            if tokens[position + 2][1] == ":":
                high, low = int(select), int(tokens[position + 3][1])
                position += 5
                step = -1 if high >= low else 1
                return [f"{value}[{i}]" for i in range(high, low + step, step)]
            position += 3
            return bits_of(value, select)
        return bits_of(value)

    expect("module")
    position += 1
    expect("(")
    while tokens[position][1] != ")":
        if tokens[position][0] == "id":
            ports.append(tokens[position][1])
        position += 1
    expect(")")
    expect(";")
    while tokens[position][1] != "endmodule":
        kind, value = tokens[position]
        if value in ("input", "output", "wire", "inout"):
            position += 1
            span = range_of()
            while True:
                name = tokens[position][1]
                position += 1
                widths[name] = span
                if value != "wire":
                    directions[name] = value
                if tokens[position][1] == ",":
                    position += 1
                    continue
                expect(";")
                break
            continue
        if value == "assign":
            position += 1
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            if len(left) != len(right):
                raise ValueError(f"assign of {len(right)} bits to {len(left)}")
            aliases.extend(zip(left, right))
            continue
        cell_type = value
        name = tokens[position + 1][1]
        position += 2
        expect("(")
        pins = {}
        while tokens[position][1] != ")":
            expect(".")
            pin = tokens[position][1]
            position += 1
            expect("(")
            if tokens[position][1] == ")":
                pins[pin] = []
            else:
                pins[pin] = expression()
            expect(")")
            if tokens[position][1] == ",":
                position += 1
        expect(")")
        expect(";")
        instances.append((cell_type, name, pins))
    port_bits = {"input": [], "output": []}
    for port in ports:
        port_bits[directions[port]].extend(reversed(bits_of(port)) if widths.get(port) else bits_of(port))

    # An assign joins two names of one net. The port's name is kept, so a
    # buffer that drives an output port through an assign drives the port.
    if aliases:
        on_ports = set(port_bits["input"]) | set(port_bits["output"])
        renamed = {}
        for left, right in aliases:
            if left in on_ports and right in on_ports:
                raise ValueError(f"assign between two ports {left} and {right} is not supported")
            kept, dropped = (left, right) if left in on_ports else (right, left)
            renamed[dropped] = kept
        instances = [(cell_type, name, {pin: [renamed.get(bit, bit) for bit in bits] for pin, bits in pins.items()})
                     for cell_type, name, pins in instances]
    return port_bits, instances


def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chains.append({"index": int(words[1]), "scan_in": words[2], "scan_out": words[3],
                           "flops": [], "lockups": [], "elements": []})
        elif words[0] == "flop":
            chains[-1]["flops"].append((words[1], words[2], words[3]))
            chains[-1]["elements"].append(("flop", words[1]))
        elif words[0] == "lockup":
            chains[-1]["lockups"].append((words[1], words[2]))
            chains[-1]["elements"].append(("lockup", words[1], words[2]))
        elif words[0] != "end":
            raise ValueError(f"chains: unknown line {line.strip()}")
    return chains


def chains_sha(chains):
    text = "".join(name + "\n" for chain in chains for name, _, _ in chain["flops"])
    return hashlib.sha256(text.encode()).hexdigest()


# ----------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------
class Model:
    def __init__(self, netlist=NETLIST, chains_path=CHAINS):
        started = time.time()
        self.netlist = os.path.abspath(netlist)
        self.chains_path = os.path.abspath(chains_path)
        port_bits, instances = read_netlist(netlist)
        self.library = library_cells({cell_type for cell_type, _, _ in instances})

        self.nets = []
        self.net_index = {}
        self.inputs = port_bits["input"]
        self.outputs = port_bits["output"]
        self.input_net = {name: self.net(name) for name in self.inputs}
        self.output_net = {name: self.net(name) for name in self.outputs}

        # cells and pin connections
        self.cells = []
        self.cell_index = {}
        for cell_type, name, pins in instances:
            lib = self.library[cell_type]
            if lib.kind == "macro":
                connected = {pin: [self.net(b) for b in reversed(bits)] for pin, bits in pins.items()}
            else:
                connected = {}
                for pin, bits in pins.items():
                    if len(bits) > 1:
                        raise ValueError(f"{name}/{pin} has {len(bits)} bits")
                    if bits:
                        connected[pin] = self.net(bits[0])
            cell = Cell(len(self.cells), name, cell_type, lib.kind, connected)
            self.cell_index[name] = cell.index
            self.cells.append(cell)

        # drivers and loads
        self.driver = [None] * len(self.nets)
        self.loads = [[] for _ in self.nets]
        for name in self.inputs:
            self.driver[self.input_net[name]] = (-1, name)
        for cell in self.cells:
            lib = self.library[cell.type]
            for pin, nets in cell.pins.items():
                for bit, net in enumerate(nets if isinstance(nets, list) else [nets]):
                    pin_name = pin if not isinstance(nets, list) else f"{pin}[{bit}]"
                    if pin in lib.outputs:
                        if self.driver[net] is not None:
                            raise ValueError(f"net {self.nets[net]} has two drivers")
                        self.driver[net] = (cell.index, pin_name)
                    else:
                        self.loads[net].append((cell.index, pin_name))
        for name in self.outputs:
            self.loads[self.output_net[name]].append((-1, name))
        self.undriven = [n for n in range(len(self.nets)) if self.driver[n] is None and self.loads[n]]

        self._clocks()
        self._flops(read_chains(chains_path))
        self._levelize()
        self._domains()
        self._fault_sites()
        self._shift_polarity()
        self._shift_map()
        self._compiled = None
        self.build_seconds = time.time() - started

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.nets)
            self.net_index[name] = index
            self.nets.append(name)
        return index

    # clock paths
    def trace_clock(self, net):
        gates = []
        inverted = False
        seen = 0
        while True:
            seen += 1
            if seen > 200:
                raise ValueError(f"clock trace loops at {self.nets[net]}")
            driver = self.driver[net]
            if driver is None:
                return None, gates, inverted
            cell_index, pin = driver
            if cell_index < 0:
                return (pin if pin in CLOCK_PORTS else None), gates, inverted
            cell = self.cells[cell_index]
            lib = self.library[cell.type]
            if lib.kind == "icg":
                gates.insert(0, cell_index)
                net = cell.pins["CLK"]
                continue
            if lib.kind == "comb" and len(lib.inputs) == 1:
                function = lib.functions[pin]
                inverted ^= function[0] == "not"
                net = cell.pins[lib.inputs[0]]
                continue
            return None, gates, inverted

    def _clocks(self):
        self.gates = {}
        self.clock_nets = set()
        for cell in self.cells:
            if cell.kind == "icg":
                domain, upstream, _ = self.trace_clock(cell.pins["CLK"])
                self.gates[cell.index] = Gate(cell.index, cell.pins["ENA"], cell.pins["SE"], domain, upstream)

    def _flops(self, chains):
        self.flops = []
        self.flop_of_cell = {}
        self.latches = []
        self.macros = []
        self.clock_problems = []
        for cell in self.cells:
            lib = self.library[cell.type]
            if lib.kind in ("flop", "async_flop"):
                clocked = lib.sequential["clocked_on"]
                domain, gates, inverted = self.trace_clock(cell.pins["CLK"])
                inverted ^= clocked[0] == "not"
                if domain is None:
                    self.clock_problems.append(cell.name)
                flop = Flop(cell.index, cell.name, cell.pins.get("D", -1), cell.pins.get("SE", -1),
                            cell.pins.get("SI", -1), cell.pins.get("QN", cell.pins.get("Q", -1)),
                            cell.pins["CLK"], domain or "none", "fall" if inverted else "rise", gates,
                            scan=False)
                if lib.kind == "async_flop":
                    flop.setn = cell.pins.get("SETN", -1)
                    flop.resetn = cell.pins.get("RESETN", -1)
                self.flop_of_cell[cell.index] = len(self.flops)
                self.flops.append(flop)
            elif lib.kind == "latch":
                self.latches.append(cell.index)
            elif lib.kind == "macro":
                gates = {}
                edges = {}
                domains = set()
                for pin in ("clk", "rclk", "wclk"):
                    if pin in cell.pins:
                        domain, upstream, inverted = self.trace_clock(cell.pins[pin][0])
                        gates[pin] = upstream
                        edges[pin] = "fall" if inverted else "rise"
                        domains.add(domain)
                if len(domains) != 1 or None in domains:
                    self.clock_problems.append(cell.name)
                self.macros.append(Macro(cell.index, cell.name, cell.type, domains.pop() if len(domains) == 1 else "none",
                                         gates, edges))

        # chain order and positions
        self.chains = []
        for chain in chains:
            members = []
            for position, (name, clock, edge) in enumerate(chain["flops"]):
                if name not in self.cell_index or self.cell_index[name] not in self.flop_of_cell:
                    raise ValueError(f"chain {chain['index']} flop {name} is not a flop of the netlist")
                flop = self.flops[self.flop_of_cell[self.cell_index[name]]]
                if (flop.domain, flop.edge) != (clock, edge):
                    raise ValueError(f"{name}: traced {flop.domain} {flop.edge}, chains say {clock} {edge}")
                flop.chain = chain["index"]
                flop.position = position
                flop.scan = True
                members.append(self.flop_of_cell[self.cell_index[name]])
            elements = []
            for element in chain["elements"]:
                if element[0] == "flop":
                    elements.append(("flop", self.flop_of_cell[self.cell_index[element[1]]]))
                else:
                    before = self.flops[self.flop_of_cell[self.cell_index[element[2]]]]
                    elements.append(("lockup", "low" if before.edge == "rise" else "high"))
            self.chains.append({"index": chain["index"], "scan_in": chain["scan_in"], "scan_out": chain["scan_out"],
                                "flops": members, "lockups": chain["lockups"], "elements": elements})
        self.chains_sha = chains_sha(chains)

        # clock network: nets that reach only clock pins
        for flop in self.flops:
            self.clock_nets.add(flop.clk)
        for gate in self.gates.values():
            self.clock_nets.add(self.cells[gate.cell].pins["CLK"])
            self.clock_nets.add(self.cells[gate.cell].pins["GCLK"])
        for macro in self.macros:
            for pin in macro.gates:
                self.clock_nets.add(self.cells[macro.cell].pins[pin][0])
        for index in self.latches:
            self.clock_nets.add(self.cells[index].pins["CLK"])
        pending = list(self.clock_nets)
        while pending:
            net = pending.pop()
            driver = self.driver[net]
            if driver is None or driver[0] < 0:
                continue
            cell = self.cells[driver[0]]
            lib = self.library[cell.type]
            if lib.kind == "comb" and len(lib.inputs) == 1:
                source = cell.pins[lib.inputs[0]]
                if source not in self.clock_nets:
                    self.clock_nets.add(source)
                    pending.append(source)
            elif lib.kind == "icg":
                source = cell.pins["CLK"]
                if source not in self.clock_nets:
                    self.clock_nets.add(source)
                    pending.append(source)
        self.clock_cells = set()
        for net in self.clock_nets:
            driver = self.driver[net]
            if driver is not None and driver[0] >= 0:
                self.clock_cells.add(driver[0])

    # levels of the data logic
    def _levelize(self):
        combinational = [c.index for c in self.cells if c.kind == "comb" and c.index not in self.clock_cells]
        pending = {}
        ready = []
        for index in combinational:
            cell = self.cells[index]
            count = 0
            for pin in self.library[cell.type].inputs:
                net = cell.pins.get(pin)
                if net is None:
                    continue
                driver = self.driver[net]
                if driver is not None and driver[0] >= 0 and self.cells[driver[0]].kind == "comb" \
                        and driver[0] not in self.clock_cells:
                    count += 1
            pending[index] = count
            if count == 0:
                ready.append(index)
        order = []
        level = {}
        while ready:
            index = ready.pop()
            cell = self.cells[index]
            lib = self.library[cell.type]
            cell_level = 0
            for pin in lib.inputs:
                net = cell.pins.get(pin)
                driver = self.driver[net] if net is not None else None
                if driver is not None and driver[0] in level:
                    cell_level = max(cell_level, level[driver[0]] + 1)
            level[index] = cell_level
            cell.level = cell_level
            order.append(index)
            for pin in lib.outputs:
                net = cell.pins.get(pin)
                if net is None:
                    continue
                for load, _ in self.loads[net]:
                    if load in pending:
                        pending[load] -= 1
                        if pending[load] == 0:
                            ready.append(load)
        if len(order) != len(combinational):
            loop = [self.cells[i].name for i in combinational if i not in level][:5]
            raise ValueError(f"combinational loop through {loop}")
        order.sort(key=lambda i: (self.cells[i].level, i))
        self.order = order
        self.depth = max(level.values()) + 1 if level else 0

    # fan-in and fan-out cones
    def fanout_cells(self, net):
        return [cell for cell, _ in self.loads[net] if cell >= 0]

    def fanin_cone(self, nets, stop_at_state=True):
        cone = set()
        pending = list(nets)
        seen = set(pending)
        while pending:
            net = pending.pop()
            driver = self.driver[net]
            if driver is None or driver[0] < 0:
                continue
            cell = self.cells[driver[0]]
            if stop_at_state and cell.kind != "comb":
                continue
            if cell.index in cone:
                continue
            cone.add(cell.index)
            for pin in self.library[cell.type].inputs:
                source = cell.pins.get(pin)
                if source is not None and source not in seen:
                    seen.add(source)
                    pending.append(source)
        return cone

    def fanout_cone(self, nets, stop_at_state=True):
        cone = set()
        pending = list(nets)
        seen = set(pending)
        while pending:
            net = pending.pop()
            for cell_index, _ in self.loads[net]:
                if cell_index < 0 or cell_index in cone:
                    continue
                cell = self.cells[cell_index]
                cone.add(cell_index)
                if stop_at_state and cell.kind != "comb":
                    continue
                for pin in self.library[cell.type].outputs:
                    out = cell.pins.get(pin)
                    if out is not None and out not in seen:
                        seen.add(out)
                        pending.append(out)
        return cone

    # core_clk domain for transition faults
    def _domains(self):
        sinks = []
        for flop in self.flops:
            if flop.domain == "core_clk":
                sinks.extend(n for n in (flop.d,) if n >= 0)
        for gate in self.gates.values():
            if gate.domain == "core_clk":
                sinks.append(gate.ena)
        for macro in self.macros:
            if macro.domain == "core_clk":
                cell = self.cells[macro.cell]
                for pin in self.library[macro.type].inputs:
                    if pin not in ("clk", "rclk", "wclk"):
                        sinks.extend(cell.pins.get(pin, []))
        cone = self.fanin_cone(sinks)
        self.core_cells = cone | {f.cell for f in self.flops if f.domain == "core_clk"} \
            | {g.cell for g in self.gates.values() if g.domain == "core_clk"}

    # units: the first name level, or for a synthesized name the unit
    # that most of its loads belong to
    def _units(self):
        self.units = [None] * len(self.cells)
        for cell in self.cells:
            if "." in cell.name:
                self.units[cell.index] = cell.name.split(".")[0]
            elif cell.index in self.clock_cells or cell.kind == "icg":
                self.units[cell.index] = "clock"
        for index in sorted(range(len(self.cells)), key=lambda i: -self.cells[i].level):
            if self.units[index] is not None:
                continue
            cell = self.cells[index]
            votes = {}
            for pin in self.library[cell.type].outputs:
                net = cell.pins.get(pin)
                if net is None:
                    continue
                for load, _ in self.loads[net]:
                    unit = "ports" if load < 0 else self.units[load]
                    if unit is not None:
                        votes[unit] = votes.get(unit, 0) + 1
            self.units[index] = max(sorted(votes), key=lambda u: votes[u]) if votes else "top"

    # fault sites
    def _fault_sites(self):
        self._units()
        self.fault_sites = []
        for cell in self.cells:
            lib = self.library[cell.type]
            if lib.kind in ("tap", "macro") or cell.type.split("_ASAP7")[0] in NO_FAULT_TYPES:
                continue
            if cell.name.startswith("spare_"):
                fault_class = "spare"
            elif lib.kind == "tie":
                fault_class = "tie"
            else:
                fault_class = "counted"
            unit = self.units[cell.index]
            for pin in lib.inputs + lib.outputs:
                if pin not in cell.pins:
                    continue
                transition = cell.index in self.core_cells and cell.index not in self.clock_cells \
                    and fault_class == "counted" and cell.pins[pin] not in self.clock_nets
                self.fault_sites.append((cell.index, pin, fault_class, unit, transition))

    # two-valued evaluation of the data gates, one bit a slot
    def compiled(self):
        if getattr(self, "_compiled", None) is None:
            programs = {}
            gates = []
            for index in self.order:
                cell = self.cells[index]
                lib = self.library[cell.type]
                inputs = [cell.pins.get(pin, -1) for pin in lib.inputs]
                for pin in lib.outputs:
                    out = cell.pins.get(pin)
                    if out is None:
                        continue
                    key = (cell.type, pin)
                    if key not in programs:
                        text = python_expression(lib.functions[pin], lib.inputs)
                        programs[key] = eval(f"lambda v, M: {text}")
                    gates.append((programs[key], inputs, out))
            self._compiled = gates
        return self._compiled

    def evaluate(self, values, mask):
        for function, inputs, out in self.compiled():
            values[out] = function([values[n] if n >= 0 else 0 for n in inputs], mask)
        return values

    # scan path polarity
    def _shift_polarity(self):
        mask = 3
        values = [0] * len(self.nets)
        for name, net in self.input_net.items():
            values[net] = mask if name in ("scan_en", "scan_mode", "tap_trst_n") else 0
        for chain in self.chains:
            values[self.input_net[chain["scan_in"]]] = 2
        for flop in self.flops:
            values[flop.q] = 2
        for cell in self.cells:
            if cell.kind == "tie":
                lib = self.library[cell.type]
                for pin in lib.outputs:
                    if pin in cell.pins:
                        values[cell.pins[pin]] = mask if lib.functions[pin][1] else 0
        for _ in range(2):
            self.evaluate(values, mask)
            for index in self.latches:
                cell = self.cells[index]
                values[cell.pins["Q"]] = values[cell.pins["D"]]
        for chain in self.chains:
            for flop_index in chain["flops"]:
                flop = self.flops[flop_index]
                value = values[flop.si if flop.si >= 0 else flop.d]
                if value not in (1, 2):
                    raise ValueError(f"{flop.name}: shift input does not follow the chain")
                flop.shift_invert = int(value == 1)
            value = values[self.output_net[chain["scan_out"]]]
            if value not in (1, 2):
                raise ValueError(f"{chain['scan_out']} does not follow the chain")
            chain["out_invert"] = int(value == 1)
            parity = 0
            chain["load_parity"] = []
            for flop_index in chain["flops"]:
                parity ^= 1 ^ self.flops[flop_index].shift_invert
                chain["load_parity"].append(parity)
            parity = chain["out_invert"]
            unload = []
            for flop_index in reversed(chain["flops"]):
                unload.append(parity)
                parity ^= 1 ^ self.flops[flop_index].shift_invert
            chain["unload_parity"] = list(reversed(unload))

    # shift cycles: which scan_in bit each flop holds after a load and
    # which flop each scan_out strobe shows. A cycle applies scan_in,
    # then pulses the shift clock (rise, fall); scan_out is strobed
    # before the rising edge. A lockup latch is transparent in the clock
    # phase that follows the active edge of the flop before it.
    def _shift_cycles(self, chain, values, cycles, strobe=False):
        elements = chain["elements"]

        def settle(phase):
            previous = values["in"]
            for k, element in enumerate(elements):
                if element[0] == "lockup" and element[1] == phase:
                    values[k] = previous
                previous = values[k]

        def edge(kind):
            previous = values["in"]
            captured = {}
            for k, element in enumerate(elements):
                if element[0] == "flop" and self.flops[element[1]].edge == kind:
                    flop = self.flops[element[1]]
                    symbol, invert = previous
                    captured[k] = (symbol, invert ^ 1 ^ flop.shift_invert)
                previous = values[k]
            for k, value in captured.items():
                values[k] = value

        strobes = []
        for cycle in range(cycles):
            if strobe:
                symbol, invert = values[len(elements) - 1]
                strobes.append((symbol, invert ^ chain["out_invert"]))
            values["in"] = (("s", cycle), 0)
            settle("low")
            edge("rise")
            settle("high")
            edge("fall")
            settle("low")
        return strobes

    def _shift_map(self):
        for chain in self.chains:
            elements = chain["elements"]
            if all(e[0] == "flop" and self.flops[e[1]].edge == "rise" for e in elements):
                length = len(elements)
                chain["length"] = length
                for position, flop_index in enumerate(chain["flops"]):
                    self.flops[flop_index].load_bit = length - 1 - position
                    self.flops[flop_index].load_invert = chain["load_parity"][position]
                chain["unload"] = [(chain["flops"][length - 1 - u], chain["unload_parity"][length - 1 - u])
                                   for u in range(length)]
                chain["hidden"] = []
                continue
            cycles = len(elements) + 8
            values = {k: (("junk", k), 0) for k in range(len(elements))}
            values["in"] = (("junk", -1), 0)
            self._shift_cycles(chain, values, cycles)
            held = {}
            for k, element in enumerate(elements):
                if element[0] == "flop":
                    symbol, invert = values[k]
                    if symbol[0] != "s":
                        raise ValueError(f"chain {chain['index']}: {self.flops[element[1]].name} not loaded")
                    held[element[1]] = (symbol[1], invert)
            first = min(j for j, _ in held.values())
            chain["length"] = cycles - first
            for flop_index, (j, invert) in held.items():
                flop = self.flops[flop_index]
                flop.load_bit = j - first
                flop.load_invert = invert

            values = {k: (("junk", k), 0) for k in range(len(elements))}
            for k, element in enumerate(elements):
                if element[0] == "flop":
                    values[k] = (("c", element[1]), 0)
            values["in"] = (("junk", -1), 0)
            previous = values["in"]
            for k, element in enumerate(elements):
                if element[0] == "lockup" and element[1] == "low":
                    values[k] = previous
                previous = values[k]
            strobes = self._shift_cycles(chain, values, chain["length"], strobe=True)
            chain["unload"] = [(symbol[1], invert) if symbol[0] == "c" else (-1, 0) for symbol, invert in strobes]
            shown = {flop for flop, _ in chain["unload"] if flop >= 0}
            chain["hidden"] = [f for f in chain["flops"] if f not in shown]

    # scalar three-valued reference of the capture procedure (slow; for
    # cross-checks of the evaluator on a few patterns and faults)
    def reference_capture(self, state, inputs, kind, domain, fault=None, frames_only=False):
        """state: {flop index: 0|1|2}, inputs: {port bit: 0|1}; 2 is X.
        fault: (cell index, pin, type) with type sa0|sa1|str|stf.
        Returns (strobed outputs or None, observed {flop index: value})."""
        pulses = {"stuck": 1, "transition": 2, "macro": 3}[kind]
        falling = any(f.domain == domain and f.edge == "fall" for f in self.flops)
        events = []
        for _ in range(pulses):
            events.append((domain, "rise"))
            if falling:
                events.append((domain, "fall"))
        fault_net, fault_load, fault_value = None, None, None
        if fault is not None:
            cell_index, pin, fault_type = fault
            cell = self.cells[cell_index]
            fault_value = 1 if fault_type in ("sa1", "stf") else 0
            if pin in self.library[cell.type].outputs:
                fault_net = cell.pins[pin]
            else:
                fault_load = (cell_index, pin)
        transition = fault is not None and fault[2] in ("str", "stf")
        site_net = None
        if fault is not None:
            site_net = fault_net if fault_net is not None else self.cells[fault[0]].pins[fault[1]]

        def evaluate3(node, values):
            kind_ = node[0]
            if kind_ == "var":
                return values[node[1]]
            if kind_ == "const":
                return node[1]
            if kind_ == "not":
                v = evaluate3(node[1], values)
                return 2 if v == 2 else 1 - v
            parts = [evaluate3(n, values) for n in node[1:]]
            if kind_ == "and":
                return 0 if 0 in parts else (1 if all(p == 1 for p in parts) else 2)
            if kind_ == "or":
                return 1 if 1 in parts else (0 if all(p == 0 for p in parts) else 2)
            return 2 if 2 in parts else parts[0] ^ parts[1]

        def frame_values(current, macro_read, frame, launch_values):
            values = [2] * len(self.nets)
            for name, net in self.input_net.items():
                values[net] = inputs.get(name, 2 if name.startswith("scan_in[") else 0)
            for cell in self.cells:
                if cell.kind == "tie":
                    for pin in self.library[cell.type].outputs:
                        if pin in cell.pins:
                            values[cell.pins[pin]] = self.library[cell.type].functions[pin][1]
            for index, flop in enumerate(self.flops):
                values[flop.q] = current[index]
            for m, macro in enumerate(self.macros):
                cell = self.cells[macro.cell]
                pin = "rdata_out" if "rdata_out" in cell.pins else "rd_out"
                for bit, net in enumerate(cell.pins[pin]):
                    values[net] = macro_read[m][bit]

            def forced(value):
                if fault is None:
                    return value
                return forced_value_outside(value, fault, transition, launch_values)

            source_fault = fault_net is not None and (self.driver[fault_net][0] < 0 or
                                                      self.cells[self.driver[fault_net][0]].kind != "comb")
            for _ in range(3):
                if source_fault:
                    values[fault_net] = forced(values[fault_net])
                for index in self.order:
                    cell = self.cells[index]
                    lib = self.library[cell.type]
                    pins = {}
                    for pin in lib.inputs:
                        net = cell.pins.get(pin)
                        value = values[net] if net is not None else 2
                        if fault_load == (index, pin):
                            value = forced(value)
                        pins[pin] = value
                    for pin in lib.outputs:
                        net = cell.pins.get(pin)
                        if net is None:
                            continue
                        value = evaluate3(lib.functions[pin], pins)
                        if net == fault_net:
                            value = forced(value)
                        values[net] = value
                changed = False
                for index, flop in enumerate(self.flops):
                    if flop.setn < 0 and flop.resetn < 0:
                        continue
                    setn = values[flop.setn] if flop.setn >= 0 else 1
                    resetn = values[flop.resetn] if flop.resetn >= 0 else 1
                    if fault_load == (flop.cell, "SETN"):
                        setn = forced(setn)
                    if fault_load == (flop.cell, "RESETN"):
                        resetn = forced(resetn)
                    q = current[index]
                    if setn == 0:
                        q = 0
                    elif setn == 1:
                        q = 1 if (resetn == 0 or q == 1) else (q if resetn == 1 else 2)
                    else:
                        q = 0 if (q == 0 and resetn == 1) else 2
                    if fault_net == flop.q:
                        q = forced(q)
                    if values[flop.q] != q:
                        values[flop.q] = q
                        changed = True
                if not changed:
                    break
            return values

        current = [state.get(i, 2) for i in range(len(self.flops))]
        macro_read = [[2] * len(self.cells[m.cell].pins.get("rd_out", self.cells[m.cell].pins.get("rdata_out")))
                      for m in self.macros]
        memories = [dict() for _ in self.macros]
        good_frames = None
        if transition:
            good_frames = self.reference_capture(state, inputs, kind, domain, frames_only=True)
        launch = None
        strobe = None
        frame_list = []
        for frame, (event_domain, event_edge) in enumerate(events + [(None, None)]):
            # a slow transition acts between consecutive pulses
            launch = None
            if transition and 1 <= frame < len(events):
                launch = (good_frames[frame - 1][site_net], good_frames[frame][site_net])
            values = frame_values(current, macro_read, frame, launch)
            frame_list.append(values)
            if frame == 0:
                strobe = [values[self.output_net[name]] for name in self.outputs]
            if event_domain is None:
                break
            following = list(current)
            for index, flop in enumerate(self.flops):
                following[index] = values[flop.q]
                if flop.domain != event_domain or flop.edge != event_edge:
                    continue
                if fault_load == (flop.cell, "CLK") or self._clock_fault_blocks(fault, flop.cell):
                    continue
                pins = {"D": values[flop.d] if flop.d >= 0 else 2,
                        "SE": values[flop.se] if flop.se >= 0 else 0,
                        "SI": values[flop.si] if flop.si >= 0 else 2}
                for pin in ("D", "SE", "SI"):
                    if fault_load == (flop.cell, pin):
                        pins[pin] = forced_value_outside(pins[pin], fault, transition, launch)
                select = pins["SE"]
                if select == 1:
                    data = pins["SI"]
                elif select == 0:
                    data = pins["D"]
                else:
                    data = pins["D"] if pins["D"] == pins["SI"] else 2
                data = 2 if data == 2 else 1 - data
                enable = 1
                for gate_cell in flop.gates:
                    gate = self.gates[gate_cell]
                    ena, se = values[gate.ena], values[gate.se]
                    if fault_load == (gate_cell, "ENA"):
                        ena = forced_value_outside(ena, fault, transition, launch)
                    if fault_load == (gate_cell, "SE"):
                        se = forced_value_outside(se, fault, transition, launch)
                    enable = 1 if 1 in (ena, se) else (0 if ena == 0 and se == 0 else 2)
                old = values[flop.q]
                if enable == 1:
                    following[index] = data
                elif enable == 2:
                    following[index] = data if data == old else 2
            for m, macro in enumerate(self.macros):
                if macro.domain != event_domain or event_edge != "rise":
                    continue
                if self._clock_fault_blocks(fault, macro.cell):
                    continue
                reference_macro_edge(self, m, values, memories[m], macro_read[m])
            current = following
        if frames_only:
            return frame_list
        observed = {}
        final = frame_list[-1]
        for index, flop in enumerate(self.flops):
            if flop.domain == (domain if kind == "stuck" else "core_clk"):
                observed[index] = final[flop.q]
        return (strobe if kind != "transition" else None), observed

    def _clock_fault_blocks(self, fault, element_cell):
        if fault is None:
            return False
        cell = self.cells[fault[0]]
        if cell.kind in ("flop", "async_flop"):
            return fault[1] == "CLK" and cell.index == element_cell
        if cell.index not in self.clock_cells or (cell.kind == "icg" and fault[1] in ("ENA", "SE")):
            return False
        key = (fault[0], fault[1])
        if getattr(self, "_blocked_key", None) != key:
            net = cell.pins["GCLK"] if cell.kind == "icg" else cell.pins[self.library[cell.type].outputs[0]]
            blocked = set()
            pending = [net]
            while pending:
                current = pending.pop()
                for load, pin in self.loads[current]:
                    if load < 0:
                        continue
                    load_cell = self.cells[load]
                    blocked.add(load)
                    if load in self.clock_cells:
                        out = load_cell.pins["GCLK"] if load_cell.kind == "icg" else \
                            load_cell.pins.get(self.library[load_cell.type].outputs[0])
                        if out is not None:
                            pending.append(out)
            self._blocked_key = key
            self._blocked = blocked
        return element_cell in self._blocked

    # lookups by name
    def cell(self, name):
        return self.cells[self.cell_index[name]]

    def flop(self, name):
        return self.flops[self.flop_of_cell[self.cell_index[name]]]

    def function(self, cell_index, pin):
        return self.library[self.cells[cell_index].type].functions[pin]

    def summary(self):
        kinds = {}
        for cell in self.cells:
            kinds[cell.kind] = kinds.get(cell.kind, 0) + 1
        domains = {}
        for flop in self.flops:
            key = f"{flop.domain} {flop.edge}{'' if flop.scan else ' off chain'}"
            domains[key] = domains.get(key, 0) + 1
        gated = sum(1 for f in self.flops if f.gates)
        lines = [
            f"netlist            {self.netlist}",
            f"chains sha256      {self.chains_sha}",
            f"nets               {len(self.nets)}",
            f"inputs, outputs    {len(self.inputs)}, {len(self.outputs)}",
            f"cells              {len(self.cells)}",
        ]
        lines += [f"  {kind:<17}{count}" for kind, count in sorted(kinds.items())]
        lines += [f"flops              {len(self.flops)} ({gated} behind clock gates)"]
        lines += [f"  {key:<17}{count}" for key, count in sorted(domains.items())]
        lines += [
            f"clock gates        {len(self.gates)}",
            f"macros             {len(self.macros)}",
            f"clock cells        {len(self.clock_cells)}",
            f"data gates         {len(self.order)} in {self.depth} levels",
            f"core_clk cells     {len(self.core_cells)}",
            f"fault sites        {len(self.fault_sites)}",
            f"undriven nets      {len(self.undriven)}",
            f"clock problems     {len(self.clock_problems)} {self.clock_problems[:5]}",
            f"build seconds      {self.build_seconds:.1f}",
        ]
        return "\n".join(lines)


def forced_value_outside(value, fault, transition, launch):
    # launch: good values of the site before and after the pulse, or None
    fault_value = 1 if fault[2] in ("sa1", "stf") else 0
    if not transition:
        return fault_value
    if launch is None:
        return value
    before, after = launch
    rising = fault[2] == "str"
    if (rising and before == 0 and after == 1) or (not rising and before == 1 and after == 0):
        return fault_value
    return value


def reference_macro_edge(model, m, values, memory, read):
    cell = model.cells[model.macros[m].cell]
    pins = cell.pins

    def bits(pin):
        return [values[n] for n in pins[pin]]

    def address(pin):
        word = bits(pin)
        return None if 2 in word else sum(b << i for i, b in enumerate(word))

    if "rdata_out" in pins:
        read_enable, write_enable = values[pins["ren_in"][0]], values[pins["wen_in"][0]]
        read_at, write_at = address("raddr_in"), address("waddr_in")
        data, mask = bits("wdata_in"), bits("wmask_in")
    else:
        ce, we = values[pins["ce_in"][0]], values[pins["we_in"][0]]
        read_enable = 0 if (ce == 0 or we == 1) else (1 if ce == 1 and we == 0 else 2)
        write_enable = 0 if (ce == 0 or we == 0) else (1 if ce == 1 and we == 1 else 2)
        read_at = write_at = address("addr_in")
        data, mask = bits("wd_in"), [1] * len(pins["wd_in"])
    width = len(read)
    if read_enable == 1 and read_at is not None:
        word = memory.get(read_at, [2] * width)
        read[:] = list(word)
    elif read_enable != 0:
        read[:] = [2] * width
    if write_enable == 1 and write_at is not None:
        word = list(memory.get(write_at, [2] * width))
        for b in range(width):
            if mask[b] == 1:
                word[b] = data[b]
            elif mask[b] == 2:
                word[b] = 2
        memory[write_at] = word
    elif write_enable != 0:
        memory.clear()


# ----------------------------------------------------------------------
# Flat export for the evaluator
# ----------------------------------------------------------------------
DOMAIN_CODE = {"core_clk": 0, "apb_pclk": 1, "tap_tck": 2, "none": 3}


def program_tokens(node, inputs, tokens):
    kind = node[0]
    if kind == "var":
        tokens.append(f"a{inputs.index(node[1])}")
    elif kind == "const":
        tokens.append(f"c{node[1]}")
    elif kind == "not":
        program_tokens(node[1], inputs, tokens)
        tokens.append("~")
    elif kind == "xor":
        program_tokens(node[1], inputs, tokens)
        program_tokens(node[2], inputs, tokens)
        tokens.append("^")
    else:
        for child in node[1:]:
            program_tokens(child, inputs, tokens)
        tokens.append(("&" if kind == "and" else "|") + str(len(node) - 1))
    return tokens


def clock_loads(model):
    # flops and macros below each clock-tree net
    below = {}

    def visit(net):
        if net in below:
            return below[net]
        flops, macros = set(), set()
        below[net] = (flops, macros)
        for cell_index, pin in model.loads[net]:
            if cell_index < 0:
                continue
            cell = model.cells[cell_index]
            if cell.kind in ("flop", "async_flop") and pin == "CLK":
                flops.add(model.flop_of_cell[cell_index])
            elif cell.kind == "macro":
                macros.add(next(i for i, m in enumerate(model.macros) if m.cell == cell_index))
            elif cell.kind == "icg" and pin == "CLK":
                f, m = visit(cell.pins["GCLK"])
                flops |= f
                macros |= m
            elif cell.index in model.clock_cells and cell.kind == "comb":
                for out in model.library[cell.type].outputs:
                    if out in cell.pins:
                        f, m = visit(cell.pins[out])
                        flops |= f
                        macros |= m
        return flops, macros

    for net in model.clock_nets:
        visit(net)
    return below


def write_flat(model, path):
    lines = [f"flat 1 {model.chains_sha}"]
    lines.append(f"nets {len(model.nets)}")
    lines += [f"n {name}" for name in model.nets]
    lines.append(f"inputs {len(model.inputs)}")
    lines += [f"i {name} {model.input_net[name]}" for name in model.inputs]
    lines.append(f"outputs {len(model.outputs)}")
    lines += [f"o {name} {model.output_net[name]}" for name in model.outputs]

    programs = {}
    gate_lines = []
    for index in model.order:
        cell = model.cells[index]
        lib = model.library[cell.type]
        for pin in lib.outputs:
            if pin not in cell.pins:
                continue
            key = (cell.type, pin)
            if key not in programs:
                programs[key] = (len(programs), len(lib.inputs),
                                 " ".join(program_tokens(lib.functions[pin], lib.inputs, [])))
            pins = " ".join(f"{p} {cell.pins.get(p, -1)}" for p in lib.inputs)
            gate_lines.append(f"g {cell.name} {pin} {cell.pins[pin]} {programs[key][0]} {cell.level} "
                              f"{len(lib.inputs)} {pins}")
    lines.append(f"programs {len(programs)}")
    lines += [f"p {number} {count} {text}" for number, count, text in sorted(programs.values())]
    lines.append(f"gates {len(gate_lines)}")
    lines += gate_lines

    ties = []
    for cell in model.cells:
        if cell.kind == "tie":
            lib = model.library[cell.type]
            for pin in lib.outputs:
                if pin in cell.pins:
                    ties.append(f"t {cell.name} {pin} {cell.pins[pin]} {lib.functions[pin][1]}")
    for cell in model.cells:
        if cell.kind == "comb" and cell.index not in model.clock_cells:
            lib = model.library[cell.type]
            if not any(pin in cell.pins for pin in lib.outputs):
                ties.append(f"u {cell.name}")
    for index in model.latches:
        ties.append(f"u {model.cells[index].name}")
    lines.append(f"ties {len(ties)}")
    lines += ties

    icg_number = {}
    lines.append(f"icgs {len(model.gates)}")
    for cell_index, gate in sorted(model.gates.items()):
        cell = model.cells[cell_index]
        icg_number[cell_index] = len(icg_number)
        lines.append(f"c {cell.name} {gate.ena} {gate.se} {cell.pins['CLK']} {cell.pins['GCLK']} "
                     f"{DOMAIN_CODE[gate.domain or 'none']} {len(gate.gates)} "
                     + " ".join(str(icg_number[g]) for g in gate.gates))

    lines.append(f"flops {len(model.flops)}")
    for flop in model.flops:
        cell = model.cells[flop.cell]
        hidden = int(any(flop.cell == model.flops[f].cell for c in model.chains for f in c["hidden"]))
        gates = " ".join(str(icg_number[g]) for g in flop.gates)
        lines.append(f"f {cell.name} {flop.q} {flop.d} {flop.se} {flop.si} {flop.setn} {flop.resetn} {flop.clk} "
                     f"{DOMAIN_CODE[flop.domain]} {int(flop.edge == 'fall')} {flop.chain} {flop.position} "
                     f"{flop.load_bit} {flop.load_invert} {hidden} {len(flop.gates)} {gates}".rstrip())

    lines.append(f"latches {len(model.latches)}")
    for index in model.latches:
        cell = model.cells[index]
        lines.append(f"l {cell.name} {cell.pins['D']} {cell.pins['CLK']} {cell.pins['Q']}")

    lines.append(f"macros {len(model.macros)}")
    for macro in model.macros:
        cell = model.cells[macro.cell]
        gates = [icg_number[g] for pin in sorted(macro.gates) for g in macro.gates[pin]]
        lines.append(f"m {cell.name} {macro.type} {DOMAIN_CODE[macro.domain]} {len(cell.pins)} {len(gates)} "
                     + " ".join(map(str, gates)))
        for pin, nets in sorted(cell.pins.items()):
            lines.append(f"mp {pin} {len(nets)} " + " ".join(map(str, nets)))

    lines.append(f"chains {len(model.chains)}")
    for chain in model.chains:
        lines.append(f"ch {chain['index']} {chain['length']} {model.input_net[chain['scan_in']]} "
                     f"{model.output_net[chain['scan_out']]}")

    below = clock_loads(model)
    clock_lines = []
    for cell_index in sorted(model.clock_cells):
        cell = model.cells[cell_index]
        lib = model.library[cell.type]
        for pin in lib.inputs + lib.outputs:
            net = cell.pins.get(pin)
            if net is None:
                continue
            if cell.kind == "icg" and pin in ("ENA", "SE"):
                continue
            if cell.kind == "icg" and pin == "CLK":
                net = cell.pins["GCLK"]
            elif pin in lib.inputs and cell.kind == "comb":
                net = cell.pins[lib.outputs[0]]
            flops, macros = below.get(net, (set(), set()))
            clock_lines.append(f"k {cell.name} {pin} {len(flops)} {len(macros)} "
                               + " ".join(map(str, sorted(flops) + sorted(macros))))
    lines.append(f"clockpins {len(clock_lines)}")
    lines += clock_lines
    lines.append("end")

    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------
# Cache
# ----------------------------------------------------------------------
class ModelUnpickler(pickle.Unpickler):
    # The cache may be written by the script and read by an importer.
    def find_class(self, module, name):
        if module in ("__main__", "model", "dft.model"):
            return globals()[name]
        return super().find_class(module, name)


def load(netlist=NETLIST, chains=CHAINS, cache=CACHE, rebuild=False):
    key = (FORMAT_VERSION, os.path.abspath(netlist), os.path.getmtime(netlist), os.path.getmtime(chains),
           os.path.getmtime(os.path.abspath(__file__)))
    if not rebuild and cache and os.path.exists(cache):
        with open(cache, "rb") as stream:
            stored_key, model = ModelUnpickler(stream).load()
        if stored_key == key:
            return model
    model = Model(netlist, chains)
    if cache:
        os.makedirs(os.path.dirname(cache), exist_ok=True)
        temporary = cache + f".{os.getpid()}"
        with open(temporary, "wb") as stream:
            pickle.dump((key, model), stream, protocol=pickle.HIGHEST_PROTOCOL)
        os.replace(temporary, cache)
    return model


def main():
    parser = argparse.ArgumentParser(description="Build and cache the test-generation model.")
    parser.add_argument("--netlist", default=NETLIST)
    parser.add_argument("--chains", default=CHAINS)
    parser.add_argument("--cache", default=CACHE)
    parser.add_argument("--rebuild", action="store_true")
    parser.add_argument("--summary", default=None, help="write the summary to this file too")
    parser.add_argument("--flat", default=None, help="write the evaluator's flat model to this file")
    arguments = parser.parse_args()
    model = load(arguments.netlist, arguments.chains, arguments.cache, arguments.rebuild)
    text = model.summary()
    print(text)
    if arguments.flat:
        write_flat(model, arguments.flat)
    if arguments.summary:
        with open(arguments.summary, "w") as stream:
            stream.write(text + "\n")
    if model.clock_problems or model.undriven:
        sys.exit("model.py: clock paths or drivers missing")


if __name__ == "__main__":
    main()
