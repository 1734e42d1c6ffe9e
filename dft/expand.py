#!/usr/bin/env python3
# ======================================================================
# expand.py: expanded scan patterns with expected responses
# ======================================================================
import argparse
import os
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import model as netmodel

MASK = (1 << 64) - 1
CLOCKS = ("core_clk", "apb_pclk", "tap_tck")
RESETS = ("core_rst_n", "apb_presetn", "tap_trst_n")
PULSES = {"flush": 0, "stuck": 1, "transition": 2, "macro": 3}
FLUSH_CYCLE = "0011"


# ----------------------------------------------------------------------
# Pseudo-random loads (same sequence as the evaluator)
# ----------------------------------------------------------------------
class Random:
    def __init__(self, seed, number):
        self.state = (seed ^ (number * 0xD1B54A32D192ED03)) & MASK
        self.word = 0
        self.left = 0

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK
        return z ^ (z >> 31)

    def bit(self):
        if self.left == 0:
            self.word = self.next()
            self.left = 64
        value = self.word & 1
        self.word >>= 1
        self.left -= 1
        return value

    def fresh(self):
        self.left = 0
        return self.next()


def sample(items, count, seed, stream_number):
    # Fisher-Yates on the shared generator, so the sample repeats exactly
    random = Random(seed, stream_number)
    pool = list(items)
    count = min(count, len(pool))
    for k in range(count):
        pick = k + random.next() % (len(pool) - k)
        pool[k], pool[pick] = pool[pick], pool[k]
    return pool[:count]


def pattern_inputs(model):
    return [name for name in model.inputs if name not in CLOCKS and not name.startswith("scan_in[")]


def pattern_outputs(model):
    return [name for name in model.outputs if not name.startswith("scan_out[")]


def fixed_inputs(values):
    values["scan_mode"] = 1
    values["scan_en"] = 0


def random_pattern(model, seed, number):
    random = Random(seed, number)
    loads = [[random.bit() for _ in range(chain["length"])] for chain in model.chains]
    values = {}
    for name in pattern_inputs(model):
        if name in ("scan_mode", "scan_en") or name in RESETS:
            continue
        values[name] = random.bit()
    resets = random.fresh()
    for index, name in enumerate(RESETS):
        if name in model.input_net:
            values[name] = 0 if ((resets >> (4 * index)) & 15) == 0 else 1
    fixed_inputs(values)
    return loads, values


def care_pattern(model, number, cares):
    loads = [[None] * chain["length"] for chain in model.chains]
    values = {}
    for name, value in cares:
        if name in model.cell_index and model.cell_index[name] in model.flop_of_cell:
            flop = model.flop(name)
            bit = value ^ flop.load_invert
            if loads[flop.chain][flop.load_bit] not in (None, bit):
                sys.exit(f"expand.py: pattern {number}: care bits conflict at {name}")
            loads[flop.chain][flop.load_bit] = bit
        elif name in model.input_net:
            if name in CLOCKS or name.startswith("scan_in[") or (name == "scan_mode" and value != 1) or \
                    (name == "scan_en" and value != 0):
                sys.exit(f"expand.py: pattern {number}: care bit on fixed input {name}")
            values[name] = value
        else:
            sys.exit(f"expand.py: pattern {number}: unknown care name {name}")
    for load in loads:
        previous = next((bit for bit in load if bit is not None), 0)
        for u, bit in enumerate(load):
            if bit is None:
                load[u] = previous
            previous = load[u]
    for name in pattern_inputs(model):
        values.setdefault(name, 1 if name in RESETS else 0)
    fixed_inputs(values)
    return loads, values


def flush_pattern(model):
    loads = [[int(FLUSH_CYCLE[u % len(FLUSH_CYCLE)]) for u in range(chain["length"])] for chain in model.chains]
    values = {name: (1 if name in RESETS else 0) for name in pattern_inputs(model)}
    fixed_inputs(values)
    return loads, values


# ----------------------------------------------------------------------
# Compact pattern file
# ----------------------------------------------------------------------
def read_pattern_file(path):
    header = {"format": None, "chains": None, "seeds": {}, "fill": None}
    patterns = []
    lines = open(path).read().splitlines()
    position = 0
    while position < len(lines):
        words = lines[position].split()
        position += 1
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "format":
            header["format"] = words[1]
        elif words[0] == "chains":
            header["chains"] = words[1]
        elif words[0] == "seed":
            header["seeds"][words[1]] = int(words[2], 0)
        elif words[0] == "fill":
            header["fill"] = words[1]
        elif words[0] == "pattern":
            number, type_ = int(words[1]), words[2]
            entry = {"number": number, "type": type_, "kind": "flush", "domain": "core_clk", "cares": []}
            if type_ != "flush":
                entry["kind"], entry["domain"] = words[3], words[4]
            if type_ == "care":
                count = int(words[5])
                for line in lines[position:position + count]:
                    name, value = line.split()
                    entry["cares"].append((name, int(value)))
                if len(entry["cares"]) != count:
                    sys.exit(f"expand.py: pattern {number}: care lines end early")
                position += count
            elif type_ not in ("flush", "random"):
                sys.exit(f"expand.py: unknown pattern type {type_}")
            patterns.append(entry)
        else:
            sys.exit(f"expand.py: unknown line in {path}: {lines[position - 1]}")
    if header["format"] != "1":
        sys.exit(f"expand.py: {path} is not format 1")
    if header["fill"] != "repeat":
        sys.exit(f"expand.py: {path} has no known fill rule")
    return header, patterns


def decode(model, header, entry):
    if entry["type"] == "flush":
        return flush_pattern(model)
    if entry["type"] == "random":
        return random_pattern(model, header["seeds"]["load_seed"], entry["number"])
    return care_pattern(model, entry["number"], entry["cares"])


# ----------------------------------------------------------------------
# Responses
# ----------------------------------------------------------------------
def read_good(path):
    responses = {}
    current = None
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "pattern":
            current = {"kind": words[2], "domain": words[3]}
            responses[int(words[1])] = current
        elif words[0] in ("po", "state", "pi"):
            current[words[0]] = words[1] if len(words) > 1 else ""
        elif words[0] == "load":
            current.setdefault("load", {})[int(words[1])] = words[2]
    return responses


def unload_strings(model, state_of):
    strings = []
    for chain in model.chains:
        text = []
        for flop_index, invert in chain["unload"]:
            if flop_index < 0:
                text.append("X")
                continue
            value = state_of(flop_index)
            text.append("X" if value == "X" else str(int(value) ^ invert))
        strings.append("".join(text))
    return strings


def flush_state(model, loads):
    state = [None] * len(model.flops)
    for index, flop in enumerate(model.flops):
        state[index] = str(loads[flop.chain][flop.load_bit] ^ flop.load_invert)
    return state


def main():
    parser = argparse.ArgumentParser(description="Expand the compact pattern file with expected responses.")
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--evaluator", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--chains", default=None, help="another chain file (no model cache)")
    arguments = parser.parse_args()
    started = time.time()

    if arguments.chains:
        model = netmodel.load(chains=arguments.chains, cache=None)
    else:
        model = netmodel.load()
    header, patterns = read_pattern_file(arguments.patterns)
    if header["chains"] != model.chains_sha:
        sys.exit("expand.py: the netlist's chain order differs from the pattern file (chains sha256 "
                 f"{model.chains_sha} against {header['chains']})")
    netmodel.write_flat(model, arguments.flat)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    good_path = arguments.out + ".good"
    command = [arguments.evaluator, "--model", arguments.flat, "--patterns", arguments.patterns,
               "--good", good_path, "--threads", str(arguments.threads)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"expand.py: the evaluator failed:\n{result.stdout}{result.stderr}")
    responses = read_good(good_path)
    os.remove(good_path)

    inputs = pattern_inputs(model)
    outputs = pattern_outputs(model)
    output_index = {name: k for k, name in enumerate(model.outputs)}
    lines = [
        f"# Expanded scan patterns written by dft/expand.py from {arguments.patterns}",
        f"# chains sha256 {model.chains_sha}",
        "inputs " + " ".join(inputs),
        "outputs " + " ".join(outputs),
    ]
    lines += [f"chain {chain['index']} {chain['length']}" for chain in model.chains]
    counts = {}
    for entry in patterns:
        loads, values = decode(model, header, entry)
        kind = entry["kind"]
        counts[kind] = counts.get(kind, 0) + 1
        lines.append(f"pattern {entry['number']} {kind} {entry['domain']} {PULSES[kind]}")
        lines.append("pi " + "".join(str(values[name]) for name in inputs))
        for chain, load in zip(model.chains, loads):
            lines.append(f"load {chain['index']} " + "".join(map(str, load)))
        if kind == "flush":
            state = flush_state(model, loads)
            unloads = unload_strings(model, lambda f: state[f])
        else:
            response = responses.get(entry["number"])
            if response is None or response["kind"] != kind:
                sys.exit(f"expand.py: no response for pattern {entry['number']}")
            expected_pi = "".join("X" if name.startswith("scan_in[") else str(values.get(name, 0))
                                  for name in model.inputs)
            if response["pi"] != expected_pi or \
                    any(response["load"][c] != "".join(map(str, load)) for c, load in enumerate(loads)):
                sys.exit(f"expand.py: pattern {entry['number']}: the evaluator decoded another load")
            if kind != "transition":
                lines.append("po " + "".join(response["po"][output_index[name]] for name in outputs))
            state = response["state"]
            unloads = unload_strings(model, lambda f: state[f])
        for chain, unload in zip(model.chains, unloads):
            lines.append(f"unload {chain['index']} {unload}")
        lines.append("end")

    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
    print(f"expand.py: {len(patterns)} patterns ({summary}) in {arguments.out}, {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
