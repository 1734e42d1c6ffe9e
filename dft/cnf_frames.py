#!/usr/bin/env python3
# ======================================================================
# cnf_frames.py: capture frames of one fault as clauses
# ======================================================================
import collections
import sys

import cnf

sys.setrecursionlimit(100000)

CLOCK_PORTS = ("core_clk", "apb_pclk", "tap_tck")
CAPTURE_CONSTANTS = {"scan_mode": True, "scan_en": False}
FLOP_KINDS = ("flop", "async_flop")
SEQUENTIAL_KINDS = ("flop", "async_flop", "latch", "icg", "macro")
MACRO_CLOCKS = ("clk", "rclk", "wclk")

AND2 = "A * B"
OR2 = "A + B"
SAME = "(A * B) + (!A * !B)"
SELECT = "(S * A) + (!S * B)"
READ = "CE * !WE"
ASYNC = "SN * (!RN + S)"

FAULT_VALUE = {"sa0": 0, "sa1": 1, "str": 0, "stf": 1}


class Unsupported(Exception):
    """A transition fault on a clock pin: capture clocks rest at 0 between pulses."""


CONSTANT_NETS = {}
SENSITIVE = {}
SHAPES = {}
HIDDEN = {}
ALIASES = {}


def load_structure(model):
    """Flops never unloaded, and flops loaded from another flop's shift bit."""
    key = id(model)
    if key in ALIASES:
        return
    hidden = set()
    aliases = {}
    first = {}
    for chain in model.chains:
        hidden.update(chain["hidden"])
        for index in chain["flops"]:
            flop = model.flops[index]
            bit = (chain["index"], flop.load_bit)
            if bit in first:
                aliases[index] = (first[bit], flop.load_invert ^ model.flops[first[bit]].load_invert)
            else:
                first[bit] = index
    HIDDEN[key] = hidden
    ALIASES[key] = aliases


def constant_nets(model, capable, free=()):
    """Nets that hold one value in every frame: ties, and in the procedure the capture constants."""
    key = (id(model), capable, tuple(sorted(free)))
    if key in CONSTANT_NETS:
        return CONSTANT_NETS[key]
    values = {}
    if not capable:
        for name in model.inputs:
            if name in CLOCK_PORTS:
                values[model.input_net[name]] = 0
            elif name in CAPTURE_CONSTANTS and name not in free:
                values[model.input_net[name]] = int(CAPTURE_CONSTANTS[name])
    for cell in model.cells:
        if cell.kind == "tie":
            for pin, net in cell.pins.items():
                values[net] = int(model.library[cell.type].functions[pin][1])
    for cell_index in model.order:
        cell = model.cells[cell_index]
        library = model.library[cell.type]
        for output in library.outputs:
            if output not in cell.pins:
                continue
            tree = cnf.from_model(library.functions[output])
            pins = tuple(sorted(cnf.pins_of(tree)))
            fixed = tuple((pin, values[cell.pins[pin]]) for pin in pins
                          if pin in cell.pins and cell.pins[pin] in values)
            reduced = cnf.template(cnf.cofactor(tree, fixed), tuple(p for p in pins if p not in dict(fixed)))
            if reduced.constant is not None:
                values[cell.pins[output]] = reduced.constant
    CONSTANT_NETS[key] = values
    return values


def depends(tree, pins, fixed, changed):
    """Whether the tree, with the pins of fixed made constant, depends on a changed pin."""
    reduced = cnf.template(cnf.cofactor(tree, fixed), tuple(p for p in pins if p not in dict(fixed)))
    if reduced.constant is not None:
        return False
    used = {reduced.pins[index] for cube in reduced.on_cover + reduced.off_cover for index, _ in cube}
    return bool(used & changed)


# ----------------------------------------------------------------------
# Frames of a model
# ----------------------------------------------------------------------
class Setting:
    """Pulses, frames and observation of one model.

    Procedure models follow the test procedure: the load is free, inputs
    hold one value in every frame, scan_mode is 1 and scan_en 0, macro
    read data is unknown after the load. Capable models cut the circuit
    at its state: every input is free in every frame, state and macro
    read data are free, and every input pin of a sequential cell and
    every output is observed in the last frame.
    """

    # A one-frame transition model (single) takes the fault as stuck at its
    # initial value with the final value required in one capture frame. It
    # misses the launch, so it is kept only to show what the frames change.
    # Relaxations (relax) lift one limit of the procedure at a time, to name
    # what blocks a fault: macro_reads (read data free), macro_inputs
    # (macro inputs observed), held_inputs (inputs free after the first
    # frame), other_domains (other domains' flops free after the first
    # frame), test_mode (scan_mode free), scan_enable (scan_en free in each frame).
    def __init__(self, model, kind, domain="core_clk", capable=False, single=False, relax=()):
        self.relax = frozenset(relax)
        self.kind = kind
        self.domain = domain if kind == "stuck" else "core_clk"
        self.capable = capable
        self.single = single and kind == "transition"
        if capable:
            pulses = [] if kind == "stuck" else ["core_clk"]
        elif self.single:
            pulses = ["core_clk"]
        else:
            pulses = {"stuck": [domain], "transition": ["core_clk"] * 2, "macro": ["core_clk"] * 3}[kind]
        edges = {(flop.domain, flop.edge) for flop in model.flops}
        self.events = []
        self.pulse_start = []
        for pulse_domain in pulses:
            start = len(self.events)
            self.pulse_start.append(start)
            self.events.append((pulse_domain, "rise", start))
            if (pulse_domain, "fall") in edges:
                self.events.append((pulse_domain, "fall", start))
        self.frames = len(self.events) + 1
        self.final = len(self.events)
        if capable:
            self.launch = 1 if kind == "transition" else None
        elif self.single:
            self.launch = 0
        else:
            self.launch = self.pulse_start[1] if kind == "transition" else None
        self.strobe = not capable and kind in ("stuck", "macro")

    def name(self):
        prefix = "capable" if self.capable else ("one-frame" if self.single else "procedure")
        suffix = "".join(f"+{name}" for name in sorted(self.relax))
        return f"{prefix}-{self.kind}-{self.domain}{suffix}"


class Fault:
    def __init__(self, model, site, fault_type):
        instance, pin = site.rsplit("/", 1)
        if instance not in model.cell_index:
            raise ValueError(f"no cell {instance}")
        self.site = site
        self.type = fault_type
        self.cell = model.cell_index[instance]
        self.pin = pin
        cell = model.cells[self.cell]
        if pin not in cell.pins:
            raise ValueError(f"{site}: pin not connected")
        self.value = FAULT_VALUE[fault_type]
        self.transition = fault_type in ("str", "stf")
        self.output = pin in model.library[cell.type].outputs
        self.net = cell.pins[pin]
        if cell.kind in SEQUENTIAL_KINDS:
            self.clock = pin in ("CLK", "GCLK") + MACRO_CLOCKS
        else:
            self.clock = self.cell in model.clock_cells or (self.output and self.net in model.clock_nets)

    def frames(self, setting):
        """Frames in which the fault acts: a transition after each at-speed pulse but the last."""
        if not self.transition:
            return set(range(setting.frames))
        if setting.single or setting.capable:
            return {setting.launch}
        return set(range(1, setting.final))


# ----------------------------------------------------------------------
# Clauses of one fault in one model
# ----------------------------------------------------------------------
class Encoding:
    def __init__(self, model, setting, fault, assignment=None, kleene=False, limit=None):
        self.model = model
        self.setting = setting
        self.fault = fault
        self.assignment = assignment
        self.formula = cnf.Formula()
        self.formula.kleene = kleene
        self.values = {}
        self.sources = {}
        self.fault_frames = fault.frames(setting)
        if fault.clock and fault.transition and not setting.capable:
            raise Unsupported(fault.site)
        self.macro_of_cell = {macro.cell: index for index, macro in enumerate(model.macros)}
        self.constant_key = tuple(sorted(name for name, relax in (("scan_mode", "test_mode"),
                                                                  ("scan_en", "scan_enable"))
                                         if relax in setting.relax))
        self.constants = constant_nets(model, setting.capable, self.constant_key)
        load_structure(model)
        self.aliases = ALIASES[id(model)]
        self.victims = self.clock_victims() if fault.clock else None
        self.propagate()
        self.limit = limit
        self.observations = self.observe()

    # ------------------------------------------------------------------
    # Flops and macros that a clock fault leaves without pulses
    # ------------------------------------------------------------------
    def clock_victims(self):
        model = self.model
        fault = self.fault
        cell = model.cells[fault.cell]
        flops = set()
        macros = set()
        if cell.kind == "latch":
            return flops, macros
        if cell.kind in FLOP_KINDS:
            flops.add(model.flop_of_cell[fault.cell])
            return flops, macros
        if cell.kind == "icg" or fault.output:
            start = cell.pins["GCLK"] if cell.kind == "icg" else fault.net
        else:
            start = cell.pins[model.library[cell.type].outputs[0]]
        pending = [start]
        seen = {start}
        while pending:
            net = pending.pop()
            for load, pin in model.loads[net]:
                if load < 0:
                    continue
                kind = model.cells[load].kind
                following = None
                if kind in FLOP_KINDS and pin == "CLK":
                    flops.add(model.flop_of_cell[load])
                elif kind == "macro" and pin.split("[")[0] in MACRO_CLOCKS:
                    macros.add(self.macro_of_cell[load])
                elif kind == "icg" and pin == "CLK":
                    following = model.cells[load].pins.get("GCLK")
                elif kind == "comb":
                    outputs = model.library[model.cells[load].type].outputs
                    following = model.cells[load].pins.get(outputs[0])
                if following is not None and following not in seen:
                    seen.add(following)
                    pending.append(following)
        return flops, macros

    # ------------------------------------------------------------------
    # Sources
    # ------------------------------------------------------------------
    def source(self, name):
        if self.assignment is not None:
            if name in self.assignment:
                return bool(self.assignment[name])
            return cnf.UNKNOWN
        key = ("source", name)
        if key not in self.values:
            variable = self.formula.new()
            self.sources[variable] = name
            self.values[key] = variable
        return self.values[key]

    def port(self, name, frame):
        if self.setting.capable:
            return self.source(("port", name, frame))
        relax = self.setting.relax
        if name in CLOCK_PORTS:
            return cnf.FALSE
        if name == "scan_mode" and "test_mode" in relax:
            return self.source(name)
        if name == "scan_en" and "scan_enable" in relax:
            return self.source(("port", name, frame))
        if name in CAPTURE_CONSTANTS:
            return CAPTURE_CONSTANTS[name]
        if name.startswith("scan_in["):
            return cnf.UNKNOWN
        if frame > 0 and "held_inputs" in relax:
            return self.source(("port", name, frame))
        return self.source(name)

    # ------------------------------------------------------------------
    # Nets and pins
    # ------------------------------------------------------------------
    def net(self, net, frame, faulty=False):
        if faulty and net not in self.affected_nets[frame]:
            faulty = False
        key = ("net", net, frame, faulty)
        value = self.values.get(key)
        if value is not None:
            return value
        if faulty and self.fault.output and net == self.fault.net and frame in self.fault_frames:
            value = self.faulty_site(frame)
        else:
            value = self.drive(net, frame, faulty)
        self.values[key] = value
        return value

    def pin(self, cell, pin, frame, faulty=False):
        fault = self.fault
        if faulty and not fault.output and fault.cell == cell.index and fault.pin == pin \
                and frame in self.fault_frames:
            return self.faulty_site(frame)
        net = cell.pins.get(pin)
        if net is None:
            return cnf.UNKNOWN if not self.setting.capable else self.source(("open", cell.name, pin, frame))
        return self.net(net, frame, faulty)

    def faulty_site(self, frame):
        """The stuck value, or for a transition the value held where the site would move."""
        fault = self.fault
        if not fault.transition or self.setting.single:
            return bool(fault.value)
        key = ("held", frame)
        value = self.values.get(key)
        if value is not None:
            return value

        # Held only where the good site is known to move, as the evaluator decides it
        before = cnf.rails(self.site_value(frame - 1))
        after = self.site_value(frame)
        if fault.value:
            moved = self.formula.gate(AND2, ("A", "B"), [before[0], cnf.rails(after)[1]])
        else:
            moved = self.formula.gate(AND2, ("A", "B"), [before[1], cnf.rails(after)[0]])
        value = self.formula.gate3(SELECT, ("S", "A", "B"), [moved, bool(fault.value), after])
        self.values[key] = value
        return value

    def shape(self, cell_type, key, tree):
        """Template of a cell function and its pins, kept for the whole run."""
        entry = SHAPES.get((cell_type, key))
        if entry is None:
            converted = cnf.from_model(tree)
            pins = tuple(sorted(cnf.pins_of(converted)))
            entry = (cnf.template(converted, pins), pins)
            SHAPES[(cell_type, key)] = entry
        return entry

    def drive(self, net, frame, faulty):
        model = self.model
        driver = model.driver[net]
        if driver is None:
            return self.source(("undriven", net, frame)) if self.setting.capable else cnf.UNKNOWN
        cell_index, pin = driver
        if cell_index < 0:
            return self.port(pin, frame)
        cell = model.cells[cell_index]
        kind = cell.kind
        if kind == "comb":
            tree, pins = self.shape(cell.type, pin, model.library[cell.type].functions[pin])
            inputs = [self.pin(cell, name, frame, faulty) for name in pins]
            return self.formula.gate3(tree, pins, inputs)
        if kind == "tie":
            return bool(model.library[cell.type].functions[pin][1])
        if kind in FLOP_KINDS:
            return self.flop_value(model.flop_of_cell[cell_index], frame, faulty)
        if kind == "macro":
            bit = int(pin.split("[")[1].rstrip("]"))
            return self.read_register(self.macro_of_cell[cell_index], bit, frame, faulty)
        if kind == "icg" and self.setting.capable:
            latch = self.source(("icg", cell.name, frame))
            clock = self.pin(cell, "CLK", frame, faulty)
            return self.formula.gate3(AND2, ("A", "B"), [clock, latch])
        if self.setting.capable:
            return self.source(("state", cell.name, frame))
        return cnf.UNKNOWN

    # ------------------------------------------------------------------
    # Flops
    # ------------------------------------------------------------------
    def flop_value(self, index, frame, faulty):
        flop = self.model.flops[index]
        stored = self.stored(index, frame, faulty)
        if flop.setn < 0 and flop.resetn < 0:
            return stored
        cell = self.model.cells[flop.cell]
        setn = self.pin(cell, "SETN", frame, faulty) if "SETN" in cell.pins else cnf.TRUE
        resetn = self.pin(cell, "RESETN", frame, faulty) if "RESETN" in cell.pins else cnf.TRUE
        return self.formula.gate3(ASYNC, ("SN", "RN", "S"), [setn, resetn, stored])

    def stored(self, index, frame, faulty):
        if faulty and index not in self.affected_stored[frame]:
            faulty = False
        key = ("stored", index, frame, faulty)
        value = self.values.get(key)
        if value is not None:
            return value
        flop = self.model.flops[index]
        if frame == 0 and not self.setting.capable and index in self.aliases:
            other, invert = self.aliases[index]
            value = self.stored(other, 0, False)
            value = cnf.negate(value) if invert and not isinstance(value, tuple) else value
            if invert and isinstance(value, tuple):
                value = (value[1], value[0])
        elif frame == 0:
            value = self.source(flop.name if not self.setting.capable else ("state", flop.name, 0))
        elif self.setting.capable and flop.domain != "core_clk" or \
                "other_domains" in self.setting.relax and flop.domain != self.setting.domain:
            value = self.source(("state", flop.name, frame))
        else:
            keep = self.flop_value(index, frame - 1, faulty)
            domain, edge, start = self.setting.events[frame - 1]
            if (flop.domain, flop.edge) != (domain, edge):
                value = keep
            elif faulty and self.victims and index in self.victims[0] and frame - 1 in self.fault_frames:
                value = keep
            else:
                enable = self.enable(flop.gates, start, faulty)
                if self.setting.capable:
                    pulsed = self.source(("pulse", domain, frame - 1))
                    enable = self.formula.gate3(AND2, ("A", "B"), [enable, pulsed])
                following = self.next_state(index, frame - 1, faulty)
                value = self.formula.gate3(SELECT, ("S", "A", "B"), [enable, following, keep])
        self.values[key] = value
        return value

    def next_state(self, index, frame, faulty):
        flop = self.model.flops[index]
        cell = self.model.cells[flop.cell]
        tree, pins = self.shape(cell.type, "next_state", self.model.library[cell.type].sequential["next_state"])
        inputs = [self.pin(cell, name, frame, faulty) for name in pins]
        return self.formula.gate3(tree, pins, inputs)

    def enable(self, gates, frame, faulty):
        value = cnf.TRUE
        for gate in gates:
            cell = self.model.cells[gate]
            latch = self.formula.gate3(OR2, ("A", "B"), [self.pin(cell, "ENA", frame, faulty),
                                                         self.pin(cell, "SE", frame, faulty)])
            value = self.formula.gate3(AND2, ("A", "B"), [value, latch])
        return value

    # ------------------------------------------------------------------
    # Macros
    # ------------------------------------------------------------------
    def macro_pins(self, index):
        macro = self.model.macros[index]
        if macro.type.startswith("fakeregfile"):
            return {"read": "ren_in", "write": "wen_in", "raddr": "raddr_in", "waddr": "waddr_in",
                    "data": "wdata_in", "mask": "wmask_in", "clock": "rclk"}
        return {"read": None, "write": None, "raddr": "addr_in", "waddr": "addr_in",
                "data": "wd_in", "mask": None, "clock": "clk"}

    def macro_net(self, index, pin, bit, frame, faulty):
        cell = self.model.cells[self.model.macros[index].cell]
        nets = cell.pins.get(pin)
        if nets is None or bit >= len(nets) or nets[bit] is None:
            return cnf.UNKNOWN
        return self.net(nets[bit], frame, faulty)

    def macro_clocked(self, index, event, faulty=False):
        if faulty and self.victims and index in self.victims[1] and event in self.fault_frames:
            return False
        macro = self.model.macros[index]
        domain, edge, start = self.setting.events[event]
        clock = self.macro_pins(index)["clock"]
        return macro.domain == domain and macro.edge.get(clock, "rise") == edge

    def macro_strobe(self, index, kind, frame, faulty):
        key = ("macro", kind, index, frame, faulty)
        value = self.values.get(key)
        if value is not None:
            return value
        pins = self.macro_pins(index)
        if pins["read"] is not None:
            value = self.macro_net(index, pins[kind], 0, frame, faulty)
        else:
            enable = self.macro_net(index, "ce_in", 0, frame, faulty)
            write = self.macro_net(index, "we_in", 0, frame, faulty)
            if kind == "read":
                value = self.formula.gate3(READ, ("CE", "WE"), [enable, write])
            else:
                value = self.formula.gate3(AND2, ("A", "B"), [enable, write])
        macro = self.model.macros[index]
        start = self.setting.events[frame][2]
        gate_enable = self.enable(macro.gates.get(pins["clock"], []), start, faulty)
        value = self.formula.gate3(AND2, ("A", "B"), [value, gate_enable])
        self.values[key] = value
        return value

    def address_match(self, index, write_frame, read_frame, faulty):
        key = ("match", index, write_frame, read_frame, faulty)
        value = self.values.get(key)
        if value is not None:
            return value
        pins = self.macro_pins(index)
        cell = self.model.cells[self.model.macros[index].cell]
        value = cnf.TRUE
        for bit in range(len(cell.pins[pins["raddr"]])):
            written = self.macro_net(index, pins["waddr"], bit, write_frame, faulty)
            read = self.macro_net(index, pins["raddr"], bit, read_frame, faulty)
            same = self.formula.gate3(SAME, ("A", "B"), [written, read])
            value = self.formula.gate3(AND2, ("A", "B"), [value, same])
        self.values[key] = value
        return value

    def word(self, index, bit, read_frame, last_write, faulty):
        """Bit of the word at the read address after the writes up to last_write."""
        if last_write < 0:
            return cnf.UNKNOWN
        key = ("word", index, bit, read_frame, last_write, faulty)
        value = self.values.get(key)
        if value is not None:
            return value
        older = self.word(index, bit, read_frame, last_write - 1, faulty)
        if not self.macro_clocked(index, last_write, faulty):
            value = older
        else:
            pins = self.macro_pins(index)
            write = self.macro_strobe(index, "write", last_write, faulty)
            match = self.address_match(index, last_write, read_frame, faulty)
            hit = self.formula.gate3(AND2, ("A", "B"), [write, match])
            data = self.macro_net(index, pins["data"], bit, last_write, faulty)
            if pins["mask"] is not None:
                mask = self.macro_net(index, pins["mask"], bit, last_write, faulty)
                data = self.formula.gate3(SELECT, ("S", "A", "B"), [mask, data, older])
            value = self.formula.gate3(SELECT, ("S", "A", "B"), [hit, data, older])
        self.values[key] = value
        return value

    def read_register(self, index, bit, frame, faulty):
        if self.setting.capable or "macro_reads" in self.setting.relax:
            return self.source(("macro", self.model.macros[index].name, bit, frame))
        if faulty and index not in self.affected_macros[frame]:
            faulty = False
        key = ("register", index, bit, frame, faulty)
        value = self.values.get(key)
        if value is not None:
            return value
        if frame == 0:
            value = cnf.UNKNOWN
        else:
            keep = self.read_register(index, bit, frame - 1, faulty)
            if not self.macro_clocked(index, frame - 1, faulty):
                value = keep
            else:
                read = self.macro_strobe(index, "read", frame - 1, faulty)
                data = self.word(index, bit, frame - 1, frame - 2, faulty)
                value = self.formula.gate3(SELECT, ("S", "A", "B"), [read, data, keep])
        self.values[key] = value
        return value

    # ------------------------------------------------------------------
    # Nets the fault can change, frame by frame
    # ------------------------------------------------------------------
    def propagate(self):
        model = self.model
        setting = self.setting
        fault = self.fault
        frames = setting.frames
        self.affected_nets = [set() for _ in range(frames)]
        self.affected_stored = [set() for _ in range(frames + 1)]
        self.affected_macros = [set() for _ in range(frames + 1)]
        self.affected_gates = [set() for _ in range(frames)]
        self.observed_pins = set()
        self.observed_ports = set()
        self.first_reach = {}
        self.first_frame_flops = set()
        last = frames - 1

        for frame in range(frames):
            nets = self.affected_nets[frame]
            next_flops = set()
            gates = self.affected_gates[frame]
            macro_inputs = set()
            pending = collections.deque()

            def mark(net):
                if net not in nets:
                    nets.add(net)
                    pending.append(net)
                    self.first_reach.setdefault(net, len(self.first_reach))

            def passes(cell, key, tree):
                shape, pins = self.shape(cell.type, key, tree)
                tree = shape.tree
                changed = set()
                for name in pins:
                    net = cell.pins.get(name)
                    if net in nets or (frame in self.fault_frames and not fault.output and
                                       fault.cell == cell.index and fault.pin == name):
                        changed.add(name)
                support, constant_pins = self.sensitive(cell, key, tree, pins)
                if not changed & constant_pins:
                    return bool(support & changed)
                fixed = tuple((name, self.constants[cell.pins[name]]) for name in pins
                              if name in constant_pins and name not in changed)
                return depends(tree, pins, fixed, changed)

            def reach(cell_index, pin):
                cell = model.cells[cell_index]
                kind = cell.kind
                library = model.library[cell.type]
                if setting.capable and kind in SEQUENTIAL_KINDS and frame == last:
                    self.observed_pins.add((cell_index, pin))
                if kind == "comb":
                    for output in library.outputs:
                        if output in cell.pins and passes(cell, output, library.functions[output]):
                            mark(cell.pins[output])
                elif kind in FLOP_KINDS:
                    index = model.flop_of_cell[cell_index]
                    self.first_reach.setdefault(("flop", index), len(self.first_reach))
                    if pin in ("D", "SE", "SI") and not passes(cell, "next_state", library.sequential["next_state"]):
                        pass
                    elif pin in ("SETN", "RESETN"):
                        mark(model.flops[index].q)
                        next_flops.add(index)
                    elif pin == "CLK":
                        if not setting.capable:
                            raise Unsupported(fault.site)
                    else:
                        next_flops.add(index)
                elif kind == "icg":
                    if pin == "CLK":
                        if not setting.capable:
                            raise Unsupported(fault.site)
                        if "GCLK" in cell.pins:
                            mark(cell.pins["GCLK"])
                    else:
                        gates.add(cell_index)
                elif kind == "macro":
                    if pin.split("[")[0] in MACRO_CLOCKS:
                        if not setting.capable:
                            raise Unsupported(fault.site)
                    else:
                        macro_inputs.add(self.macro_of_cell[cell_index])
                        if "macro_inputs" in setting.relax and frame == setting.final - 1:
                            self.observed_pins.add((cell_index, pin))

            for index in self.affected_stored[frame]:
                mark(model.flops[index].q)
            for index in self.affected_macros[frame]:
                cell = model.cells[model.macros[index].cell]
                pins = self.macro_pins(index)
                for net in cell.pins.get("rdata_out" if pins["read"] else "rd_out", []):
                    mark(net)
            # A clock fault of the procedure acts through the flops it leaves unclocked
            if frame in self.fault_frames and (setting.capable or not fault.clock):
                if fault.output:
                    mark(fault.net)
                else:
                    reach(fault.cell, fault.pin)

            while pending:
                net = pending.popleft()
                for cell_index, pin in model.loads[net]:
                    if cell_index < 0:
                        if setting.capable and frame == last:
                            self.observed_ports.add(pin)
                        elif setting.strobe and frame == 0 and not pin.startswith("scan_out"):
                            self.observed_ports.add(pin)
                        continue
                    reach(cell_index, pin)

            if frame == 0:
                self.first_frame_flops = set(next_flops)
            if frame >= len(setting.events):
                continue
            stored = self.affected_stored[frame + 1]
            stored |= self.affected_stored[frame]
            self.affected_macros[frame + 1] |= self.affected_macros[frame]
            domain, edge, start = setting.events[frame]
            touched_gates = self.affected_gates[start]
            if self.victims and frame in self.fault_frames:
                next_flops |= self.victims[0]
                macro_inputs |= self.victims[1]
            for index in next_flops:
                flop = model.flops[index]
                if flop.setn >= 0 or flop.resetn >= 0 or (flop.domain, flop.edge) == (domain, edge):
                    stored.add(index)
            if touched_gates:
                for index, flop in enumerate(model.flops):
                    if (flop.domain, flop.edge) == (domain, edge) and touched_gates.intersection(flop.gates):
                        stored.add(index)
            for index in macro_inputs | {i for i, m in enumerate(model.macros)
                                         if touched_gates.intersection(sum(m.gates.values(), []))}:
                if self.macro_clocked(index, frame):
                    self.affected_macros[frame + 1].add(index)

    def sensitive(self, cell, key, tree, pins):
        """Pins a cell output depends on once its constant inputs are fixed."""
        cache = SENSITIVE.setdefault((id(self.model), self.setting.capable, self.constant_key), {})
        entry = cache.get((cell.index, key))
        if entry is None:
            constant_pins = {name for name in pins if cell.pins.get(name) in self.constants}
            fixed = tuple((name, self.constants[cell.pins[name]]) for name in pins if name in constant_pins)
            reduced = cnf.template(cnf.cofactor(tree, fixed), tuple(p for p in pins if p not in constant_pins))
            if reduced.constant is not None:
                support = set()
            else:
                support = {reduced.pins[index] for cube in reduced.on_cover + reduced.off_cover
                           for index, _ in cube}
            entry = (support, constant_pins)
            cache[(cell.index, key)] = entry
        return entry

    # ------------------------------------------------------------------
    # Observation
    # ------------------------------------------------------------------
    def observe(self):
        model = self.model
        setting = self.setting
        points = []
        if setting.capable:
            last = setting.frames - 1
            chosen = []
            for cell_index, pin in self.observed_pins:
                cell = model.cells[cell_index]
                if cell.kind == "macro":
                    name, bit = (pin.split("[")[0], int(pin.split("[")[1].rstrip("]"))) if "[" in pin else (pin, 0)
                    net = cell.pins[name][bit]
                else:
                    net = cell.pins[pin]
                chosen.append((self.first_reach.get(net, -1), f"{cell.name}/{pin}", net, cell, pin))
            for name in self.observed_ports:
                net = model.output_net[name]
                chosen.append((self.first_reach.get(net, -1), name, net, None, None))
            chosen.sort(key=lambda item: (item[0], item[1]))
            self.observable = len(chosen)
            self.reached = set()
            if self.limit is not None:
                chosen = chosen[:self.limit]
            for _, name, net, cell, pin in chosen:
                if cell is None or cell.kind == "macro":
                    points.append((name, self.net(net, last, False), self.net(net, last, True), cnf.TRUE))
                else:
                    points.append((name, self.pin(cell, pin, last, False), self.pin(cell, pin, last, True),
                                   cnf.TRUE))
            return points
        # Points nearest the fault first; a limit keeps the formula small
        chosen = [(self.first_reach.get(model.output_net[name], 0), "port", name) for name in self.observed_ports]
        final = setting.final
        for index in self.affected_stored[final]:
            flop = model.flops[index]
            if flop.domain != setting.domain or index in HIDDEN.get(id(model), ()):
                continue
            chosen.append((self.first_reach.get(("flop", index), len(self.first_reach)), "flop", index))

        # A stuck output of a flop shows in its own unload bit
        fault = self.fault
        if fault.output and not fault.transition and model.cells[fault.cell].kind in FLOP_KINDS:
            index = model.flop_of_cell[fault.cell]
            if model.flops[index].domain == setting.domain and index not in HIDDEN.get(id(model), ()):
                chosen.append((-1, "own", index))
        for cell_index, pin in self.observed_pins:
            name, bit = pin.split("[")[0], int(pin.split("[")[1].rstrip("]"))
            net = model.cells[cell_index].pins[name][bit]
            chosen.append((self.first_reach.get(net, 0), "pin", (cell_index, pin, net)))
        chosen.sort(key=lambda item: (item[0], item[1], str(item[2])))
        self.observable = len(chosen)
        self.reached = {model.flops[index].domain for index in self.first_frame_flops}
        if self.observed_ports:
            self.reached.add("ports")
        if self.limit is not None:
            chosen = chosen[:self.limit]
        for _, kind, item in chosen:
            if kind == "pin":
                cell_index, pin, net = item
                frame = setting.final - 1
                points.append((f"{model.cells[cell_index].name}/{pin}", self.net(net, frame, False),
                               self.net(net, frame, True), cnf.TRUE))
            elif kind == "port":
                net = model.output_net[item]
                points.append((item, self.net(net, 0, False), self.net(net, 0, True), cnf.TRUE))
            else:
                faulty = bool(fault.value) if kind == "own" else self.stored(item, final, True)
                points.append((model.flops[item].name, self.stored(item, final, False), faulty, self.seen(item)))
        return points

    def seen(self, index):
        """An unload bit of a flop under asynchronous control counts only where the control is idle."""
        flop = self.model.flops[index]
        if flop.setn < 0 and flop.resetn < 0:
            return cnf.TRUE
        final = self.setting.final
        return self.formula.gate3(SAME, ("A", "B"), [self.flop_value(index, final, False),
                                                     self.stored(index, final, False)])

    # ------------------------------------------------------------------
    # Detection and activation
    # ------------------------------------------------------------------
    def site_value(self, frame):
        fault = self.fault
        if fault.output:
            return self.net(fault.net, frame, False)
        return self.pin(self.model.cells[fault.cell], fault.pin, frame, False)

    def detection(self):
        """Clauses that ask for a detection; returns the observation literals."""
        formula = self.formula
        fault = self.fault
        literals = []
        for name, good, faulty, seen in self.observations:
            literal = formula.conjunction_implied([formula.differ(good, faulty), cnf.rails(seen)[0]])
            formula.consistent(good)
            formula.consistent(faulty)
            if literal is not False:
                literals.append((name, literal, good, faulty, seen))
        formula.add([entry[1] for entry in literals])
        activation = []
        if fault.transition and len(self.fault_frames) == 1:
            launch = self.setting.launch
            if launch > 0:
                activation.append((self.site_value(launch - 1), fault.value))
            activation.append((self.site_value(launch), 1 - fault.value))
        elif fault.transition or fault.clock:
            pass
        elif len(self.setting.events) <= 1:
            activation.append((self.site_value(0), 1 - fault.value))
        for signal, value in activation:
            rails = cnf.rails(signal)
            formula.add([rails[0] if value else rails[1]])
        self.activation = activation
        return literals

    def detected(self):
        """With every source a constant: whether the constants detect the fault."""
        for _, good, faulty, seen in self.observations:
            good_value = cnf.signal_value(good, set())
            faulty_value = cnf.signal_value(faulty, set())
            if good_value is not None and faulty_value is not None and good_value != faulty_value \
                    and cnf.signal_value(seen, set()) == 1:
                break
        else:
            return False
        fault = self.fault
        if fault.transition and len(self.fault_frames) == 1:
            launch = self.setting.launch
            if launch > 0 and cnf.signal_value(self.site_value(launch - 1), set()) != fault.value:
                return False
            return cnf.signal_value(self.site_value(launch), set()) == 1 - fault.value
        return True

    # ------------------------------------------------------------------
    # Care bits of a satisfying assignment
    # ------------------------------------------------------------------
    def care_bits(self, assignment_literals, literals):
        assigned = set(assignment_literals)
        formula = self.formula
        wanted = []
        for name, literal, good, faulty, seen in literals:
            if cnf.signal_value(literal, assigned) == 1:
                wanted.append((good, cnf.signal_value(good, assigned)))
                wanted.append((faulty, cnf.signal_value(faulty, assigned)))
                wanted.append((seen, 1))
                break
        wanted.extend(self.activation)
        # Rails that belong to a three-valued pair are justified through the pair
        rail_of = {}
        for pair in formula.nodes:
            if isinstance(pair, tuple):
                for bit, rail in ((1, pair[0]), (0, pair[1])):
                    if not cnf.is_constant(rail):
                        rail_of.setdefault(rail, (pair, bit))
        cube = {}
        done = set()
        while wanted:
            signal, value = wanted.pop()
            if cnf.is_constant(signal):
                continue
            if isinstance(signal, tuple) and signal not in formula.nodes and \
                    not cnf.is_constant(signal[0]) and signal[1] == -signal[0]:
                signal = signal[0]
            if isinstance(signal, int):
                variable = abs(signal)
                value = value if signal > 0 else 1 - value
                if variable in done:
                    continue
                done.add(variable)
                if variable in self.sources:
                    cube[self.sources[variable]] = value
                    continue
                node = formula.nodes.get(variable)
                if node is None:
                    literal = variable if value else -variable
                    if literal in rail_of:
                        wanted.append(rail_of[literal])
                        continue
                    if -literal in rail_of:
                        continue
            else:
                if signal in done:
                    continue
                done.add(signal)
                node = formula.nodes.get(signal)
            if node is None:
                raise RuntimeError(f"{self.fault.site}: no justification for {signal}")
            shape, inputs = node
            values = [cnf.signal_value(item, assigned) for item in inputs]
            chosen = cnf.support(shape, value, values)
            if chosen is None:
                raise RuntimeError(f"{self.fault.site}: value {value} of {signal} not justified")
            for position in chosen:
                wanted.append((inputs[position], values[position]))
        return cube
