#!/usr/bin/env python3
# ======================================================================
# stil_read.py: STIL patterns read back into testbench vectors
# ======================================================================
import argparse
import os
import re
import sys

BENCH_CLOCKS = ("core_clk", "apb_pclk", "tap_tck")
TOKEN = re.compile(r"""\s+|//[^\n]*|/\*.*?\*/|\{\*.*?\*\}|"[^"]*"|'[^']*'|[{};=:]|[^\s{};="':]+""", re.S)
UNITS = {"ps": 1, "ns": 1000, "us": 1000000}


class StilError(Exception):
    pass


# ----------------------------------------------------------------------
# Tokens and blocks
# ----------------------------------------------------------------------
def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith("//") or token.startswith("/*"):
            continue
        tokens.append(token)
    return tokens


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.at = 0

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        if self.at >= len(self.tokens):
            raise StilError(f"text ends where {expected or 'a token'} was expected")
        token = self.tokens[self.at]
        self.at += 1
        if expected is not None and token != expected:
            raise StilError(f"'{expected}' expected, found '{token[:60]}' (token {self.at})")
        return token

    # A block as a nested list of statements, each statement a list of
    # tokens with its sub-blocks in place.
    def block(self):
        self.take("{")
        statements = []
        current = []
        while True:
            token = self.peek()
            if token is None:
                raise StilError("a block is not closed")
            if token == "}":
                self.take()
                if current:
                    statements.append(current)
                return statements
            if token == "{":
                current.append(self.block())
                if self.peek() != ";":
                    statements.append(current)
                    current = []
                continue
            self.take()
            if token == ";":
                if current:
                    statements.append(current)
                current = []
            elif token.startswith("{*"):
                current.append(token)
                if current[0] == "Ann":
                    statements.append(current)
                    current = []
            elif token == ":" and len(current) == 1:
                statements.append(["label", name_of(current[0])])
                current = []
            else:
                current.append(token)


def name_of(token):
    if isinstance(token, str) and len(token) >= 2 and token[0] == token[-1] == '"':
        return token[1:-1]
    if isinstance(token, str):
        return token
    raise StilError("a name was expected, found a block")


def time_of(token):
    text = token.strip("'").strip()
    match = re.fullmatch(r"([0-9.]+)\s*(ps|ns|us)", text)
    if not match:
        raise StilError(f"time {token} is not a number with ps, ns or us")
    value = float(match.group(1)) * UNITS[match.group(2)]
    if abs(value - round(value)) > 1e-6:
        raise StilError(f"time {token} is not a whole number of picoseconds")
    return round(value)


# ----------------------------------------------------------------------
# Declarations
# ----------------------------------------------------------------------
class Stil:
    def __init__(self, text):
        reader = Reader(tokenize(text))
        reader.take("STIL")
        version = reader.take()
        if version != "1.0":
            raise StilError(f"STIL version {version}; the reader takes 1.0")
        reader.take(";")
        self.signals = {}
        self.order = []
        self.groups = {}
        self.chains = {}
        self.timings = {}
        self.bursts = {}
        self.execs = {}
        self.procedures = {}
        self.macros = {}
        self.patterns = {}
        while reader.peek() is not None:
            keyword = reader.take()
            if keyword in ("Header", "Ann"):
                if reader.peek() == "{":
                    reader.block()
                else:
                    reader.take()
                continue
            name = None
            if reader.peek() != "{":
                name = name_of(reader.take())
            body = reader.block()
            if keyword == "Signals":
                self.read_signals(body)
            elif keyword == "SignalGroups":
                self.read_groups(body)
            elif keyword == "ScanStructures":
                self.read_chains(body)
            elif keyword == "Timing":
                self.timings[name] = self.read_timing(body)
            elif keyword == "PatternBurst":
                self.bursts[name] = self.read_burst(body)
            elif keyword == "PatternExec":
                self.execs[name] = dict((s[0], name_of(s[1])) for s in body if s[0] in ("Timing", "PatternBurst"))
            elif keyword == "Procedures":
                self.procedures.update(self.named_blocks(body))
            elif keyword == "MacroDefs":
                self.macros.update(self.named_blocks(body))
            elif keyword == "Pattern":
                self.patterns[name] = body
            else:
                raise StilError(f"block {keyword} is not read")

    def read_signals(self, body):
        for statement in body:
            name, direction = name_of(statement[0]), statement[1]
            if direction not in ("In", "Out"):
                raise StilError(f"signal {name} of direction {direction}")
            self.signals[name] = direction
            self.order.append(name)

    def expand(self, expression):
        text = expression.strip("'")
        names = []
        for part in re.findall(r'"[^"]*"|[^\s+]+', text):
            name = name_of(part)
            if name in self.groups:
                names.extend(self.groups[name])
            elif name in self.signals:
                names.append(name)
            else:
                raise StilError(f"group expression names {name}, which is no signal or group")
        return names

    def read_groups(self, body):
        for statement in body:
            if statement[1] != "=":
                raise StilError(f"group {statement[0]} is not an assignment")
            self.groups[name_of(statement[0])] = self.expand(statement[2])

    def read_chains(self, body):
        for statement in body:
            if statement[0] == "Ann":
                continue
            if statement[0] != "ScanChain":
                raise StilError(f"{statement[0]} in ScanStructures")
            chain = {"cells": []}
            for item in statement[2]:
                if item[0] == "ScanCells":
                    chain["cells"] = [name_of(t) for t in item[1:] if t != "!"]
                elif item[0] in ("ScanLength", "ScanInversion"):
                    chain[item[0]] = int(item[1])
                elif item[0] in ("ScanIn", "ScanOut"):
                    chain[item[0]] = name_of(item[1])
            if chain.get("ScanLength") != len(chain["cells"]):
                raise StilError(f"chain {statement[1]}: ScanLength {chain.get('ScanLength')} "
                                f"against {len(chain['cells'])} cells")
            self.chains[name_of(statement[1])] = chain

    def refs(self, token):
        name = name_of(token)
        if token.startswith("'"):
            return self.expand(token)
        if name in self.groups:
            return self.groups[name]
        if name in self.signals:
            return [name]
        raise StilError(f"{name} is no signal or group")

    def read_timing(self, body):
        tables = {}
        for statement in body:
            if statement[0] == "Ann":
                continue
            if statement[0] != "WaveformTable":
                raise StilError(f"{statement[0]} in Timing")
            table = {"period": None, "waves": {}}
            for item in statement[2]:
                if item[0] == "Period":
                    table["period"] = time_of(item[1])
                elif item[0] == "Waveforms":
                    for definition in item[1]:
                        signals = self.refs(definition[0])
                        for wave in definition[1]:
                            self.read_wave(table, signals, wave)
            if table["period"] is None:
                raise StilError(f"waveform table {statement[1]} has no period")
            tables[name_of(statement[1])] = table
        return tables

    def read_wave(self, table, signals, wave):
        characters = wave[0]
        events = [[] for _ in characters]
        for event in wave[1]:
            time = time_of(event[0])
            choices = event[1].split("/")
            if len(choices) == 1:
                choices = choices * len(characters)
            if len(choices) != len(characters):
                raise StilError(f"waveform {characters}: events {event[1]} do not match")
            for k, choice in enumerate(choices):
                events[k].append((time, choice))
        for signal in signals:
            for k, character in enumerate(characters):
                key = (signal, character)
                if key in table["waves"]:
                    raise StilError(f"signal {signal} has waveform {character} twice in one table")
                table["waves"][key] = events[k]

    def read_burst(self, body):
        for statement in body:
            if statement[0] == "PatList":
                return [name_of(s[0]) for s in statement[1]]
        raise StilError("pattern burst without PatList")

    @staticmethod
    def named_blocks(body):
        return dict((name_of(s[0]), s[1]) for s in body if len(s) == 2 and isinstance(s[1], list))


# ----------------------------------------------------------------------
# Waveforms as bench timings
# ----------------------------------------------------------------------
# The bench takes one drive time for every input, one strobe time for
# every output and a rise and a fall for each clock in a table. Any
# other waveform is refused rather than approximated.
def bench_timing(name, table, inputs, outputs):
    drive_times, strobe_times, clocks = set(), set(), {}
    for (signal, character), events in table["waves"].items():
        kinds = [e for _, e in events]
        if signal in BENCH_CLOCKS:
            if kinds == ["D"]:
                continue
            if kinds == ["D", "U", "D"] and events[0][0] == 0 and events[1][0] < events[2][0] < table["period"]:
                clocks[signal] = (events[1][0], events[2][0])
                continue
            raise StilError(f"table {name}: clock {signal} waveform {character} is no pulse from low")
        if signal in inputs:
            if len(events) != 1 or kinds[0] not in ("D", "U", "N"):
                raise StilError(f"table {name}: input {signal} waveform {character} is not one drive event")
            drive_times.add(events[0][0])
        elif signal in outputs:
            if kinds == ["X"] and events[0][0] == 0:
                continue
            if len(events) == 2 and kinds[0] == "X" and events[0][0] == 0 and kinds[1] in ("L", "H", "X"):
                strobe_times.add(events[1][0])
                continue
            raise StilError(f"table {name}: output {signal} waveform {character} is no edge strobe")
    if len(drive_times) != 1 or len(strobe_times) > 1:
        raise StilError(f"table {name}: drive times {sorted(drive_times)}, strobe times {sorted(strobe_times)}")
    drive = drive_times.pop()
    strobe = strobe_times.pop() if strobe_times else -1
    edges = [t for pair in clocks.values() for t in pair]
    if strobe == drive or drive in edges or strobe in edges or max([drive, strobe] + edges) >= table["period"]:
        raise StilError(f"table {name}: drive {drive}, strobe {strobe} and clock edges {edges} share an "
                        f"instant or leave the period")
    return {"period": table["period"], "drive": drive, "strobe": strobe, "clocks": clocks}


def value_of(table, signal, character, direction):
    key = (signal, character)
    if key not in table["waves"]:
        raise StilError(f"signal {signal} has no waveform {character} in the table in force")
    events = table["waves"][key]
    if signal in BENCH_CLOCKS:
        return "P" if len(events) == 3 else "0"
    last = events[-1][1]
    if direction == "In":
        return {"D": "0", "U": "1", "N": "X"}[last]
    return {"L": "0", "H": "1", "X": "X"}[last]


# ----------------------------------------------------------------------
# Execution
# ----------------------------------------------------------------------
def vector_data(tokens):
    pieces = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if not isinstance(token, str):
            raise StilError("a block inside vector data")
        if token.startswith("\\r"):
            count = int(token[2:])
            pieces.append(tokens[index + 1] * count)
            index += 2
        else:
            pieces.append(token)
            index += 1
    return "".join(pieces)


class Runner:
    def __init__(self, stil, timing, out):
        self.stil = stil
        self.tables = stil.timings[timing]
        self.out = out
        self.inputs = [s for s in stil.order if stil.signals[s] == "In" and s not in BENCH_CLOCKS]
        self.outputs = [s for s in stil.order if stil.signals[s] == "Out"]
        self.input_index = {s: k for k, s in enumerate(self.inputs)}
        self.output_index = {s: k for k, s in enumerate(self.outputs)}
        missing = [c for c in BENCH_CLOCKS if stil.signals.get(c) != "In"]
        if missing:
            raise StilError(f"clocks {missing} are not input signals")
        self.timings = {}
        for name, table in self.tables.items():
            self.timings[name] = bench_timing(name, table, set(self.inputs), set(self.outputs))
        self.state = {}
        self.table = None
        self.emitted = {"i": None, "e": None}
        self.known = 0
        self.vectors = 0
        self.shift_vectors = 0
        self.time = 0
        self.compares = 0
        self.labels = 0
        self.label = "start"
        self.procedure = "-"

        out.write("format 1\n")
        out.write(f"inputs {len(self.inputs)} {' '.join(self.inputs)}\n")
        out.write(f"outputs {len(self.outputs)} {' '.join(self.outputs)}\n")
        out.write(f"clocks {len(BENCH_CLOCKS)} {' '.join(BENCH_CLOCKS)}\n")
        for name, timing in self.timings.items():
            edges = " ".join(f"{timing['clocks'][c][0]} {timing['clocks'][c][1]}" if c in timing["clocks"]
                             else "-1 -1" for c in BENCH_CLOCKS)
            out.write(f"timing {name} {timing['period']} {timing['drive']} {timing['strobe']} {edges}\n")

    # Assignments of a V or C statement: {signal: waveform character or
    # the parameter marker}
    def assignments(self, statements, parameters, shift_step=None):
        values = {}
        for statement in statements:
            if statement[0] == "Ann":
                continue
            if len(statement) < 3 or statement[1] != "=":
                raise StilError(f"vector statement {statement[:2]} is no assignment")
            signals = self.stil.refs(statement[0])
            data = vector_data(statement[2:])
            if data == "#" * (len(data)) and data:
                key = name_of(statement[0])
                if key not in parameters:
                    raise StilError(f"{key} = # without a parameter")
                text, used = parameters[key]
                take = len(signals)
                if used + take > len(text):
                    raise StilError(f"parameter {key} runs out of data")
                data = text[used:used + take]
                parameters[key] = (text, used + take)
            if len(data) != len(signals):
                raise StilError(f"{name_of(statement[0])}: {len(data)} characters for {len(signals)} signals")
            for signal, character in zip(signals, data):
                values[signal] = character
        return values

    def bench_state(self, signals, direction):
        table = self.tables[self.table]
        text = []
        for signal in signals:
            if signal not in self.state:
                raise StilError(f"signal {signal} has no waveform character at vector {self.vectors}")
            text.append(value_of(table, signal, self.state[signal], direction))
        return "".join(text)

    def emit_state(self):
        for kind, signals, direction in (("i", self.inputs, "In"), ("e", self.outputs, "Out")):
            text = self.bench_state(signals, direction)
            if text != self.emitted[kind]:
                self.out.write(f"{kind} {text}\n")
                self.emitted[kind] = text
            if kind == "e":
                self.known = len(text) - text.count("X")

    def clocks_text(self):
        table = self.tables[self.table]
        return "".join(value_of(table, c, self.state.get(c, "0"), "In") for c in BENCH_CLOCKS)

    def vector(self, values):
        if self.table is None:
            raise StilError("a vector before any W statement")
        self.state.update(values)
        self.emit_state()
        self.out.write(f"v {self.table} {self.clocks_text()}\n")
        if self.timings[self.table]["strobe"] >= 0:
            self.compares += self.known
        self.vectors += 1
        self.time += self.timings[self.table]["period"]

    # A Shift block repeats its vector while any parameter it consumes
    # has data left; every parameter must run out on the same vector.
    def shift(self, body, parameters):
        if len(body) != 1 or body[0][0] != "V":
            raise StilError("a Shift block holds other than one vector")
        statements = body[0][1]
        shifted = {}
        for statement in statements:
            if statement[0] != "Ann" and vector_data(statement[2:]) == "#":
                key = name_of(statement[0])
                if key not in parameters or len(self.stil.refs(statement[0])) != 1:
                    raise StilError(f"shift parameter {key} is missing or not one signal")
                shifted[key] = parameters[key]
        counts = {len(text) - used for text, used in shifted.values()}
        if len(counts) != 1:
            raise StilError(f"shift parameters of unequal length: {sorted(counts)}")
        count = counts.pop()
        fixed = [s for s in statements if s[0] == "Ann" or vector_data(s[2:]) != "#"]
        self.state.update(self.assignments(fixed, parameters))
        self.emit_state()

        table = self.tables[self.table]
        lines = []
        for key, (text, used) in shifted.items():
            signal = self.stil.refs('"' + key + '"')[0]
            direction = self.stil.signals[signal]
            data = "".join(value_of(table, signal, c, direction) for c in text[used:])
            if direction == "In":
                lines.append(f"d i {self.input_index[signal]} {data}\n")
            else:
                lines.append(f"d o {self.output_index[signal]} {data}\n")
                if self.timings[self.table]["strobe"] >= 0:
                    self.compares += len(data) - data.count("X")
            self.state[signal] = text[-1]
            parameters[key] = (text, len(text))
        self.out.write(f"s {self.table} {self.clocks_text()} {count} {len(lines)}\n")
        self.out.writelines(lines)
        self.emitted = {"i": None, "e": None}
        self.vectors += count
        self.shift_vectors += count
        self.time += count * self.timings[self.table]["period"]

    def run(self, statements, parameters, procedure):
        for statement in statements:
            keyword = statement[0]
            if keyword == "Ann":
                continue
            if keyword == "label":
                self.label = statement[1].replace(" ", "_")
                self.labels += 1
                continue
            if keyword == "W":
                self.table = name_of(statement[1])
                if self.table not in self.tables:
                    raise StilError(f"waveform table {self.table} is not in the timing in force")
            elif keyword == "C":
                self.state.update(self.assignments(statement[1], parameters))
            elif keyword == "V":
                self.vector(self.assignments(statement[1], parameters))
            elif keyword == "Shift":
                self.shift(statement[1], parameters)
            elif keyword in ("Call", "Macro"):
                name = name_of(statement[1])
                table = self.stil.procedures if keyword == "Call" else self.stil.macros
                if name not in table:
                    raise StilError(f"{keyword} of {name}, which is not defined")
                passed = {}
                if len(statement) > 2:
                    for item in statement[2]:
                        if item[0] == "Ann":
                            continue
                        passed[name_of(item[0])] = (vector_data(item[2:]), 0)
                saved_table = self.table
                self.procedure = name
                self.out.write(f"label {self.label} {name}\n")
                self.run(table[name], passed, name)
                for key, (text, used) in passed.items():
                    if used != len(text):
                        raise StilError(f"{self.label}: {name} leaves {len(text) - used} characters of {key}")
                if keyword == "Call":
                    self.table = saved_table
                self.procedure = procedure
            else:
                raise StilError(f"statement {keyword} is not read")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stil", required=True)
    parser.add_argument("--exec", dest="pattern_exec", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not os.path.exists(args.stil):
        sys.exit(f"stil_read.py: missing input {args.stil}")
    try:
        stil = Stil(open(args.stil).read())
        if args.pattern_exec not in stil.execs:
            raise StilError(f"no PatternExec {args.pattern_exec}; the file has {sorted(stil.execs)}")
        execution = stil.execs[args.pattern_exec]
        if execution.get("Timing") not in stil.timings or execution.get("PatternBurst") not in stil.bursts:
            raise StilError(f"PatternExec {args.pattern_exec} names a missing timing or burst")
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out + ".new", "w") as out:
            runner = Runner(stil, execution["Timing"], out)
            for pattern in stil.bursts[execution["PatternBurst"]]:
                if pattern not in stil.patterns:
                    raise StilError(f"burst names pattern block {pattern}, which is not defined")
                runner.run(stil.patterns[pattern], {}, "-")
            out.write(f"end {runner.vectors}\n")
        os.replace(args.out + ".new", args.out)
    except StilError as error:
        sys.exit(f"stil_read.py: {args.stil}: {error}")

    for chain in stil.chains.values():
        if chain.get("ScanIn") not in stil.signals or chain.get("ScanOut") not in stil.signals:
            sys.exit(f"stil_read.py: a chain's ScanIn or ScanOut is no signal")
    print(f"stil_read.py: {args.pattern_exec}: {runner.labels} labelled statements, {runner.vectors} vectors "
          f"({runner.shift_vectors} shift), {runner.compares} expected bits, test time {runner.time / 1e6:.3f} us")
    print(f"stil_read.py: {len(stil.chains)} chains, longest {max(len(c['cells']) for c in stil.chains.values())} cells; "
          f"vectors in {args.out}")


if __name__ == "__main__":
    main()
