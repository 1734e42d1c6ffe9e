#!/usr/bin/env python3
# ======================================================================
# stil.py: scan patterns in STIL from the expanded pattern file
# ======================================================================
import argparse
import hashlib
import os
import re
import sys

CLOCKS = ("core_clk", "apb_pclk", "tap_tck")
GRADES = (("grade_1200", "capture_1200.sdc"), ("grade_1000", "capture.sdc"))
SHIFT_SDC = "shift.sdc"
MODE_SDC = os.path.join("modes", "capture.sdc")
REPEAT_RUN = 32
EXPECT = {"0": "L", "1": "H", "X": "X"}


# ----------------------------------------------------------------------
# Expanded patterns
# ----------------------------------------------------------------------
class Pattern:
    def __init__(self, number, kind, domain, pulses):
        self.number = number
        self.kind = kind
        self.domain = domain
        self.pulses = pulses
        self.pi = None
        self.po = None
        self.load = {}
        self.unload = {}


def read_expanded(path):
    inputs, outputs, lengths, patterns = None, None, {}, []
    current = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "inputs":
            inputs = words[1:]
        elif key == "outputs":
            outputs = words[1:]
        elif key == "chain":
            lengths[int(words[1])] = int(words[2])
        elif key == "pattern":
            current = Pattern(words[1], words[2], words[3], int(words[4]))
        elif key == "end":
            patterns.append(current)
            current = None
        elif current is None:
            sys.exit(f"stil.py: {path}:{number}: {key} outside a pattern")
        elif key == "pi":
            current.pi = words[1]
        elif key == "po":
            current.po = words[1]
        elif key == "load":
            current.load[int(words[1])] = words[2]
        elif key == "unload":
            current.unload[int(words[1])] = words[2]
        else:
            sys.exit(f"stil.py: {path}:{number}: unknown line {key}")
    if current is not None:
        sys.exit(f"stil.py: {path}: pattern {current.number} has no end line")
    if inputs is None or outputs is None or not lengths or not patterns:
        sys.exit(f"stil.py: {path}: no inputs, outputs, chains or patterns")
    return inputs, outputs, lengths, patterns


def check_patterns(inputs, outputs, lengths, patterns):
    chains = sorted(lengths)
    if chains != list(range(len(chains))):
        sys.exit(f"stil.py: chains {chains} are not numbered from 0")
    cycles = max(lengths.values())
    if patterns[0].kind != "flush":
        sys.exit("stil.py: the first pattern is not the flush")
    pulses = {"flush": 0, "stuck": 1, "transition": 2, "macro": 3}
    for pattern in patterns:
        where = f"pattern {pattern.number}"
        if pattern.kind not in pulses or pattern.pulses != pulses[pattern.kind]:
            sys.exit(f"stil.py: {where}: {pattern.kind} with {pattern.pulses} pulses")
        if pattern.kind != "flush" and pattern.domain not in CLOCKS:
            sys.exit(f"stil.py: {where}: domain {pattern.domain}")
        if pattern.kind in ("transition", "macro") and pattern.domain != "core_clk":
            sys.exit(f"stil.py: {where}: {pattern.kind} on {pattern.domain}")
        if sorted(pattern.load) != chains or sorted(pattern.unload) != chains:
            sys.exit(f"stil.py: {where}: loads or unloads missing")
        if pattern.kind != "flush" and (pattern.pi is None or len(pattern.pi) != len(inputs)
                                        or set(pattern.pi) - set("01")):
            sys.exit(f"stil.py: {where}: pi is not {len(inputs)} bits of 0 and 1")
        if pattern.kind in ("stuck", "macro") and (pattern.po is None or len(pattern.po) != len(outputs)
                                                   or set(pattern.po) - set("01X")):
            sys.exit(f"stil.py: {where}: po is not {len(outputs)} bits of 0, 1 and X")
        for chain in chains:
            load, unload = pattern.load[chain], pattern.unload[chain]
            if len(load) not in (lengths[chain], cycles) or set(load) - set("01"):
                sys.exit(f"stil.py: {where}: load of chain {chain} is {len(load)} bits")
            if len(unload) not in (lengths[chain], cycles) or set(unload) - set("01X"):
                sys.exit(f"stil.py: {where}: unload of chain {chain} is {len(unload)} bits")
    return cycles


# Every chain shifts for the longest chain's count of cycles. A shorter
# load is padded where it is shifted first, so its pad leaves at scan_out
# before the data arrive. Unload cycles past a chain's length show the
# next load's data, not this pattern's response, so they are masked.
def padded_load(text, cycles):
    return "0" * (cycles - len(text)) + text


def padded_unload(text, length, cycles):
    return text[:length] + "X" * (cycles - length)


# ----------------------------------------------------------------------
# Design facts
# ----------------------------------------------------------------------
def netlist_ports(path, top):
    ports = {"input": [], "output": []}
    inside = False
    for line in open(path):
        words = line.replace(";", " ").replace(",", " ").split()
        if not words:
            continue
        if words[0] == "module":
            inside = words[1].split("(")[0] == top
            continue
        if not inside:
            continue
        if words[0] in ("input", "output"):
            match = re.match(r"\[(\d+):(\d+)\]", words[1])
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                for name in words[2:]:
                    ports[words[0]] += [f"{name}[{b}]" for b in range(low, high + 1)]
            else:
                ports[words[0]] += words[1:]
        elif words[0] in ("wire", "endmodule") or "(" in words[0] or words[0].startswith("\\"):
            break
    if not ports["input"] or not ports["output"]:
        sys.exit(f"stil.py: no ports of {top} in {path}")
    return ports


def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chains.append({"index": int(words[1]), "in": words[2], "out": words[3], "flops": [], "clocks": []})
        elif words[0] == "flop":
            chains[-1]["flops"].append(words[1])
            if words[2] not in chains[-1]["clocks"]:
                chains[-1]["clocks"].append(words[2])
    return chains


def chains_sha(chains):
    text = "".join(name + "\n" for chain in chains for name in chain["flops"])
    return hashlib.sha256(text.encode()).hexdigest()


def sdc_periods(path, periods):
    for line in open(path):
        match = re.match(r"\s*set\s+(core|apb|tck)_period\s+(\d+)\s*$", line)
        if match:
            periods[match.group(1)] = int(match.group(2))
    return periods


def read_periods(constraints):
    shift = sdc_periods(os.path.join(constraints, SHIFT_SDC), {})
    grades = {}
    for name, sdc in GRADES:
        periods = sdc_periods(os.path.join(constraints, sdc), {})
        sdc_periods(os.path.join(constraints, MODE_SDC), periods)
        grades[name] = periods
    for name, periods in [("shift", shift)] + list(grades.items()):
        if sorted(periods) != ["apb", "core", "tck"]:
            sys.exit(f"stil.py: periods of {name} not all found in {constraints}: {periods}")
    if len({shift["core"], shift["apb"], shift["tck"]}) != 1:
        sys.exit(f"stil.py: shift mode clocks differ: {shift}")
    return shift["core"], grades


def read_settle(path):
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] == "scan_en_settle_ns":
            return round(float(words[1]) * 1000)
    sys.exit(f"stil.py: no scan_en_settle_ns line in {path}")


# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------
# Clocks rest low and a pulse is a rise then a fall. A shift vector
# drives scan_in at 0, strobes scan_out before its rise, then pulses
# all three clocks, so an unload bit is seen before the shift edge that
# replaces it. The setup vector drops scan_en with the pattern's inputs
# and strobes the outputs late in its period, before any capture edge.
def time_text(ps):
    return f"'{ps // 1000}ns'" if ps % 1000 == 0 else f"'{ps}ps'"


def pulse(period, rise_fraction=0.25):
    rise = round(period * rise_fraction)
    return rise, rise + round(period / 2)


def waveform_tables(shift_period, periods):
    shift_rise, shift_fall = round(shift_period * 0.4), round(shift_period * 0.9)
    tables = [
        ("setup", shift_period, None, round(shift_period * 0.8)),
        ("shift", shift_period, {clock: (shift_rise, shift_fall) for clock in CLOCKS}, round(shift_period * 0.3)),
        ("capture_core", periods["core"], {clock: pulse(periods["core"]) for clock in CLOCKS}, None),
        ("capture_apb", periods["apb"], {clock: pulse(periods["apb"]) for clock in CLOCKS}, None),
        ("capture_tck", periods["tck"], {clock: pulse(periods["tck"]) for clock in CLOCKS}, None),
    ]
    lines = []
    for name, period, clocks, strobe in tables:
        lines.append(f"    WaveformTable \"{name}\" {{")
        lines.append(f"      Period {time_text(period)};")
        lines.append("      Waveforms {")
        for clock in CLOCKS:
            pulsed = ""
            if clocks:
                rise, fall = clocks[clock]
                pulsed = f" P {{ '0ns' D; {time_text(rise)} U; {time_text(fall)} D; }}"
            lines.append(f"        {quoted(clock):13s} {{ 0 {{ '0ns' D; }}{pulsed} }}")
        lines.append("        \"all_inputs\"  { 01 { '0ns' D/U; } }")
        compared = f" LH {{ '0ns' X; {time_text(strobe)} L/H; }}" if strobe is not None else ""
        lines.append(f"        \"all_outputs\" {{ X {{ '0ns' X; }}{compared} }}")
        lines.append("      }")
        lines.append("    }")
    return lines


# ----------------------------------------------------------------------
# Text
# ----------------------------------------------------------------------
def quoted(name):
    return '"' + name + '"'


def run_length(text):
    pieces = []
    for match in re.finditer(r"(.)\1*", text):
        run = match.group(0)
        pieces.append(f" \\r{len(run)} {run[0]} " if len(run) >= REPEAT_RUN else run)
    return "".join(pieces).strip()


def group(names):
    return "'" + " + ".join(quoted(name) for name in names) + "'"


def selection(spec, patterns):
    if spec == "all":
        return patterns
    chosen, seen_kinds = set(), set()
    numbers = [p.number for p in patterns]
    for item in spec.split(","):
        part = re.fullmatch(r"part:(\d+)/(\d+)", item)
        first = re.fullmatch(r"first:(\d+)", item)
        if item == "flush":
            chosen.add(patterns[0].number)
        elif item == "each":
            for pattern in patterns:
                if (pattern.kind, pattern.domain) not in seen_kinds:
                    seen_kinds.add((pattern.kind, pattern.domain))
                    chosen.add(pattern.number)
        elif part and 1 <= int(part.group(1)) <= int(part.group(2)):
            index, parts = int(part.group(1)), int(part.group(2))
            rest = numbers[1:]
            chosen.update(rest[len(rest) * (index - 1) // parts:len(rest) * index // parts])
        elif first:
            chosen.update(numbers[1:1 + int(first.group(1))])
        elif re.fullmatch(r"\d+-\d+", item):
            low, high = (int(x) for x in item.split("-"))
            chosen.update(n for n in numbers if n.isdigit() and low <= int(n) <= high)
        elif item in numbers:
            chosen.add(item)
        else:
            sys.exit(f"stil.py: no pattern {item}")
    chosen.add(patterns[0].number)
    return [p for p in patterns if p.number in chosen]


def write_stil(args, inputs, outputs, lengths, patterns, chains, shift_period, grades, settle):
    chain_count = len(lengths)
    cycles = max(lengths.values())
    scan_in = [f"scan_in[{c}]" for c in range(chain_count)]
    scan_out = [f"scan_out[{c}]" for c in range(chain_count)]
    held = {"scan_mode": "1", "scan_en": "1", "tap_trst_n": "1", "core_rst_n": "1", "apb_presetn": "1"}
    setup_inputs = "".join(held.get(name, "0") for name in inputs)
    out = []
    emit = out.append

    emit("STIL 1.0;")
    emit("")
    source = args.patterns_file or args.expanded
    emit("Header {")
    emit("  Title \"dholak_kvc scan test\";")
    emit(f"  Source \"generated by dft/stil.py from {source}\";")
    emit(f"  Ann {{* Generated file: rerun make stil. Netlist {args.netlist}, chains sha256 {chains_sha(chains)}. *}}")
    emit("}")
    emit("")

    # Signals and groups
    emit("Signals {")
    for name in CLOCKS:
        emit(f"  {quoted(name)} In;")
    for name in inputs:
        emit(f"  {quoted(name)} In;")
    for name in scan_in:
        emit(f"  {quoted(name)} In {{ ScanIn; }}")
    for name in outputs:
        emit(f"  {quoted(name)} Out;")
    for name in scan_out:
        emit(f"  {quoted(name)} Out {{ ScanOut; }}")
    emit("}")
    emit("")
    emit("SignalGroups {")
    emit(f"  \"clocks\"      = {group(CLOCKS)};")
    emit(f"  \"pi\"          = {group(inputs)};")
    emit(f"  \"po\"          = {group(outputs)};")
    emit(f"  \"si\"          = {group(scan_in)};")
    emit(f"  \"so\"          = {group(scan_out)};")
    emit("  \"all_inputs\"  = '\"pi\" + \"si\"';")
    emit("  \"all_outputs\" = '\"po\" + \"so\"';")
    emit("}")
    emit("")

    # Chains
    emit("ScanStructures {")
    emit("  Ann {* Every flop stores its scan input and drives the next cell from QN, so the data")
    emit("         inverts between cells and once more at scan_out. Lockup latches are not listed. *}")
    for chain in chains:
        flops = chain["flops"]
        emit(f"  ScanChain \"chain_{chain['index']}\" {{")
        emit(f"    ScanLength {len(flops)};")
        emit(f"    ScanIn {quoted(chain['in'])};")
        emit(f"    ScanOut {quoted(chain['out'])};")
        emit(f"    ScanInversion {len(flops) % 2};")
        emit(f"    ScanMasterClock {' '.join(quoted(c) for c in CLOCKS)};")
        emit(f"    ScanCells {quoted(flops[0])}")
        for name in flops[1:]:
            emit(f"      ! {quoted(name)}")
        emit("    ;")
        emit("  }")
    emit("}")
    emit("")

    # Timing sets
    for name, periods in grades.items():
        emit(f"Timing \"{name}\" {{")
        out.extend(waveform_tables(shift_period, periods))
        emit("}")
        emit("")
    for name in grades:
        emit(f"PatternExec \"{name}\" {{")
        emit(f"  Timing \"{name}\";")
        emit("  PatternBurst \"scan\";")
        emit("}")
        emit("")
    emit("PatternBurst \"scan\" {")
    emit("  PatList { \"scan_patterns\"; }")
    emit("}")
    emit("")

    # Procedures
    setup_rise = min(pulse(periods["core"])[0] for periods in grades.values())
    emit("Procedures {")
    emit("  \"load_unload\" {")
    emit("    W \"shift\";")
    emit("    C { \"clocks\" = 000; \"scan_mode\" = 1; \"scan_en\" = 1; \"tap_trst_n\" = 1; "
         "\"core_rst_n\" = 1; \"apb_presetn\" = 1; "
         f"\"po\" = \\r{len(outputs)} X ; }}")
    emit("    Shift {")
    emit("      V { \"clocks\" = PPP;")
    for name in scan_in + scan_out:
        emit(f"          {quoted(name)} = #;")
    emit("      }")
    emit("    }")
    emit("  }")
    capture_table = {"core_clk": "capture_core", "apb_pclk": "capture_apb", "tap_tck": "capture_tck"}
    for kind, domains in (("stuck", CLOCKS), ("transition", ("core_clk",)), ("macro", ("core_clk",))):
        for domain in domains:
            pulses = {"stuck": 1, "transition": 2, "macro": 3}[kind]
            emit(f"  \"capture_{kind}_{domain}\" {{")
            emit(f"    Ann {{* scan_en falls at the start of the setup vector, {shift_period + setup_rise} ps or more before the")
            emit(f"           first capture edge; it settles in {settle} ps at the slow corner. *}}")
            emit("    W \"setup\";")
            emit(f"    C {{ \"clocks\" = 000; \"so\" = \\r{chain_count} X ; }}")
            if kind == "transition":
                emit(f"    V {{ \"pi\" = #; \"po\" = \\r{len(outputs)} X ; }}")
            else:
                emit("    V { \"pi\" = #; \"po\" = #; }")
            emit(f"    W \"{capture_table[domain]}\";")
            emit(f"    C {{ \"po\" = \\r{len(outputs)} X ; }}")
            for _ in range(pulses):
                emit(f"    V {{ {quoted(domain)} = P; }}")
            emit("  }")
    emit("}")
    emit("")

    emit("MacroDefs {")
    emit("  \"test_setup\" {")
    emit("    W \"setup\";")
    emit(f"    V {{ \"clocks\" = 000; \"pi\" = {run_length(setup_inputs)}; \"si\" = \\r{chain_count} 0 ;")
    emit(f"        \"po\" = \\r{len(outputs)} X ; \"so\" = \\r{chain_count} X ; }}")
    emit("  }")
    emit("}")
    emit("")

    # Patterns
    emit("Pattern \"scan_patterns\" {")
    emit("  W \"setup\";")
    emit("  \"test_setup\": Macro \"test_setup\";")
    previous = None
    for pattern in patterns + [None]:
        label = "unload" if pattern is None else ("flush" if pattern.kind == "flush" else f"pattern_{pattern.number}")
        emit(f"  \"{label}\": Call \"load_unload\" {{")
        for chain in range(chain_count):
            load = "0" * cycles if pattern is None else padded_load(pattern.load[chain], cycles)
            emit(f"    {quoted(scan_in[chain])} = {run_length(load)};")
        for chain in range(chain_count):
            if previous is None:
                unload = "X" * cycles
            else:
                unload = padded_unload(previous.unload[chain], lengths[chain], cycles)
            emit(f"    {quoted(scan_out[chain])} = {run_length(''.join(EXPECT[c] for c in unload))};")
        emit("  }")
        if pattern is not None and pattern.kind != "flush":
            emit(f"  Call \"capture_{pattern.kind}_{pattern.domain}\" {{")
            emit(f"    \"pi\" = {run_length(pattern.pi)};")
            if pattern.kind != "transition":
                emit(f"    \"po\" = {run_length(''.join(EXPECT[c] for c in pattern.po))};")
            emit("  }")
        previous = pattern
    emit("}")
    return "\n".join(out) + "\n"


# ----------------------------------------------------------------------
# Failing case
# ----------------------------------------------------------------------
def flip_one(patterns, number, lengths):
    if number == "first":
        number = patterns[1].number if len(patterns) > 1 else None
    for pattern in patterns:
        if pattern.number != number:
            continue
        for chain in sorted(pattern.unload):
            text = pattern.unload[chain]
            for cycle, c in enumerate(text[:lengths[chain]]):
                if c in "01":
                    flipped = "1" if c == "0" else "0"
                    pattern.unload[chain] = text[:cycle] + flipped + text[cycle + 1:]
                    return f"pattern {number} unload chain {chain} cycle {cycle}: {c} written as {flipped}"
        sys.exit(f"stil.py: pattern {number} has no known unload bit to flip")
    sys.exit(f"stil.py: no pattern {number} to flip")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expanded", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="dholak_kvc")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--settle", default="flow/scan_en_settle.txt")
    parser.add_argument("--patterns-file", help="compact pattern file whose chain sha must match")
    parser.add_argument("--select", default="all",
                        help="all, or a comma list of flush, each, N, N-M, first:N and part:I/N; the flush is always kept")
    parser.add_argument("--flip", metavar="PATTERN", help="pattern number, or first after the flush")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.expanded, args.chains, args.netlist, args.settle, args.patterns_file):
        if path and not os.path.exists(path):
            sys.exit(f"stil.py: missing input {path}")
    inputs, outputs, lengths, patterns = read_expanded(args.expanded)
    check_patterns(inputs, outputs, lengths, patterns)
    chains = read_chains(args.chains)

    # Expanded file, chain file and netlist must describe one design
    if [len(c["flops"]) for c in chains] != [lengths[c] for c in sorted(lengths)]:
        sys.exit("stil.py: chain lengths of the expanded file differ from the chain file")
    if args.patterns_file:
        sha = chains_sha(chains)
        recorded = [line.split()[1] for line in open(args.patterns_file) if line.startswith("chains ")]
        if recorded != [sha]:
            sys.exit(f"stil.py: chain sha {sha} of {args.chains} differs from {args.patterns_file}: {recorded}")
    ports = netlist_ports(args.netlist, args.top)
    scan_in = [f"scan_in[{c}]" for c in range(len(lengths))]
    scan_out = [f"scan_out[{c}]" for c in range(len(lengths))]
    if sorted(inputs + scan_in + list(CLOCKS)) != sorted(ports["input"]):
        sys.exit("stil.py: the expanded inputs, scan_in and clocks are not the netlist's inputs")
    if sorted(outputs + scan_out) != sorted(ports["output"]):
        sys.exit("stil.py: the expanded outputs and scan_out are not the netlist's outputs")

    shift_period, grades = read_periods(args.constraints)
    settle = read_settle(args.settle)
    setup_margin = shift_period + min(pulse(p["core"])[0] for p in grades.values())
    if setup_margin < settle:
        sys.exit(f"stil.py: scan_en has {setup_margin} ps to settle, it needs {settle} ps")

    chosen = selection(args.select, patterns)
    if args.flip:
        print("stil.py: " + flip_one(chosen, args.flip, lengths))
    text = write_stil(args, inputs, outputs, lengths, chosen, chains, shift_period, grades, settle)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out + ".new", "w") as out:
        out.write(text)
    os.replace(args.out + ".new", args.out)

    kinds = {}
    for pattern in chosen:
        key = pattern.kind if pattern.kind == "flush" else f"{pattern.kind} {pattern.domain}"
        kinds[key] = kinds.get(key, 0) + 1
    print(f"stil.py: {len(chosen)} patterns of {len(patterns)} written to {args.out} "
          f"({os.path.getsize(args.out) / 1e6:.1f} MB)")
    for key in sorted(kinds):
        print(f"  {key:22s} {kinds[key]:6d}")
    for name, periods in grades.items():
        print(f"  timing {name}: core_clk {periods['core']} ps, apb_pclk {periods['apb']} ps, "
              f"tap_tck {periods['tck']} ps, shift {shift_period} ps")


if __name__ == "__main__":
    main()
