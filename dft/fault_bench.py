#!/usr/bin/env python3
# ======================================================================
# fault_bench.py: fault-injection benches and their results
# ======================================================================
import argparse
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

DOMAINS      = ("core_clk", "apb_pclk", "tap_tck")
KINDS        = ("stuck", "transition", "macro")
CLOCKS       = set(DOMAINS)
FAULT_TYPES  = ("sa0", "sa1", "str", "stf")


# ----------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------
# Pins and kind of every cell of the kit models. A sequential cell has a
# delayed_ net inside for each input pin, where an input pin is forced
# without touching the net outside.
def read_cells(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r"^module (\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.S | re.M):
        name, body = match.group(1), match.group(3)
        pins = {}
        for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
            for pin in names.split(","):
                pins[pin.strip()] = direction
        if "altos_dff" in body:
            kind = "flop"
        elif "altos_latch" in body:
            kind = "gate" if "GCLK" in pins else "latch"
        elif not any(d == "input" for d in pins.values()):
            kind = "tie"
        else:
            kind = "comb"
        order = [p.strip() for p in match.group(2).split(",")]
        cells[name] = {"pins": pins, "order": order, "kind": kind}
    if not cells:
        sys.exit(f"fault_bench.py: no cell models in {path}")
    return cells


# ----------------------------------------------------------------------
# Netlist and chains
# ----------------------------------------------------------------------
def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    ports = []
    instances = {}
    top = None
    for statement in text.split(";"):
        words = statement.split(None, 1)
        if not words:
            continue
        head = words[0]
        if head == "module":
            top = re.match(r"\s*module\s+(\w+)", statement).group(1)
        elif head in ("input", "output"):
            found = re.match(r"\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)", statement)
            msb = int(found.group(2)) if found.group(2) else None
            lsb = int(found.group(3)) if found.group(3) else None
            ports.append((found.group(4), found.group(1), msb, lsb))
        elif head == "wire" or head.startswith("endmodule"):
            continue
        else:
            found = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
            if not found:
                continue
            name = found.group(2).lstrip("\\")
            pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", found.group(3)))
            instances[name] = {"cell": found.group(1), "pins": pins}
    if top is None or not ports or not instances:
        sys.exit(f"fault_bench.py: {path} holds no module with ports and instances")
    return top, ports, instances


def port_bits(ports, direction):
    bits = []
    for name, kind, msb, lsb in ports:
        if kind != direction:
            continue
        if msb is None:
            bits.append(name)
        else:
            step = -1 if msb >= lsb else 1
            bits.extend(f"{name}[{i}]" for i in range(msb, lsb + step, step))
    return bits


def read_flops(path):
    flops = []
    for line in open(path):
        words = line.split()
        if words and words[0] == "flop":
            flops.append({"name": words[1], "clock": words[2], "edge": words[3]})
    if not flops:
        sys.exit(f"fault_bench.py: no flop lines in {path}")
    return flops


def read_faults(path):
    faults = []
    if path == "none":
        return faults
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 2 or "/" not in words[0] or words[1] not in FAULT_TYPES:
            sys.exit(f"fault_bench.py: {path}:{number}: not a fault line: {line.strip()}")
        instance, pin = words[0].rsplit("/", 1)
        faults.append({"instance": instance, "pin": pin, "type": words[1], "name": f"{words[0]} {words[1]}"})
    return faults


def reference(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


class Design:
    def __init__(self, netlist, cells, chains):
        for path in (netlist, cells, chains):
            if not os.path.exists(path):
                sys.exit(f"fault_bench.py: missing input {path}")
        self.cells = read_cells(cells)
        self.top, self.ports, self.instances = read_netlist(netlist)
        self.flops = read_flops(chains)
        self.inputs = [b for b in port_bits(self.ports, "input")
                       if b.split("[")[0] not in CLOCKS and not b.startswith("scan_in")]
        self.outputs = [b for b in port_bits(self.ports, "output") if not b.startswith("scan_out")]
        self.macros = [(name, inst["cell"]) for name, inst in self.instances.items()
                       if inst["cell"].startswith("fake")]


# ----------------------------------------------------------------------
# Fault sites
# ----------------------------------------------------------------------
# An output pin is forced on its net. An input pin of a sequential cell
# is forced on the cell's own delayed_ net. An input pin of a gate may
# share its net with other loads, so the gate's outputs are forced to a
# copy of the gate whose faulty pin is tied and whose other pins follow
# the netlist.
def fault_sites(faults, design, scope):
    sites = []
    for index, fault in enumerate(faults):
        instance = design.instances.get(fault["instance"])
        if instance is None:
            sys.exit(f"fault_bench.py: fault on {fault['instance']}, which the netlist does not hold")
        cell = design.cells.get(instance["cell"])
        if cell is None or fault["pin"] not in cell["pins"]:
            sys.exit(f"fault_bench.py: {fault['instance']}/{fault['pin']} is no pin of a modelled cell")
        path = f"{scope}.{reference(fault['instance'])}"
        site = {"index": index, "path": path, "fault": fault, "cell": instance["cell"], "kind": cell["kind"],
                "clock": False}
        if cell["pins"][fault["pin"]] == "output":
            site["how"] = "net"
            site["targets"] = [f"{path}.{fault['pin']}"]
        elif cell["kind"] in ("flop", "latch", "gate"):
            site["how"] = "delayed"
            site["targets"] = [f"{path}.delayed_{fault['pin']}"]
            site["clock"] = cell["kind"] == "flop" and fault["pin"] == "CLK"
        else:
            site["how"] = "copy"
            site["outputs"] = [p for p in cell["order"] if cell["pins"][p] == "output"]
            site["targets"] = [f"{path}.{pin}" for pin in site["outputs"]]
        site["sample"] = f"{path}.{fault['pin']}"
        sites.append(site)
    return sites


def copy_lines(sites, design):
    lines = []
    for site in sites:
        if site["how"] != "copy":
            continue
        cell = design.cells[site["cell"]]
        for value in ("0", "1"):
            wires = [f"copy_{site['index']}_{pin}_{value}" for pin in site["outputs"]]
            connections = []
            for pin in cell["order"]:
                if cell["pins"][pin] == "output":
                    connections.append(f".{pin}(copy_{site['index']}_{pin}_{value})")
                elif pin == site["fault"]["pin"]:
                    connections.append(f".{pin}(1'b{value})")
                else:
                    connections.append(f".{pin}({site['path']}.{pin})")
            lines.append(f"  wire {', '.join(wires)};")
            lines.append(f"  {site['cell']} copy_{site['index']}_{value} ({', '.join(connections)});")
    return lines


def fault_code(sites):
    on = []
    off = []
    for site in sites:
        forces = {}
        for value in ("0", "1"):
            if site["how"] == "copy":
                forces[value] = " ".join(f"force {target} = copy_{site['index']}_{pin}_{value};"
                                         for target, pin in zip(site["targets"], site["outputs"]))
            else:
                forces[value] = " ".join(f"force {target} = 1'b{value};" for target in site["targets"])
        on.append(f"      {site['index']}: if (value) begin {forces['1']} end else begin {forces['0']} end")
        off.append(f"      {site['index']}: begin {' '.join(f'release {t};' for t in site['targets'])} end")
    names = [f"      {site['index']}: return \"{site['fault']['name']}\";" for site in sites]
    samples = [f"      {site['index']}: return {site['sample']};" for site in sites]
    sampler = [f"    sites[{site['index']}] = {site['sample']};" for site in sites]
    transition = [str(s["index"]) for s in sites if s["fault"]["type"] in ("str", "stf")]
    rising = [str(s["index"]) for s in sites if s["fault"]["type"] in ("str", "sa1")]
    return {
        "FAULTS": str(len(sites)),
        "FAULT_ON": "\n".join(on),
        "FAULT_OFF": "\n".join(off),
        "NAME_CASES": "\n".join(names),
        "SAMPLE_CASES": "\n".join(samples),
        "SAMPLE_SITES": "\n".join(sampler),
        "TRANSITION": ", ".join(transition) if transition else "-1",
        "RISING": ", ".join(rising) if rising else "-1",
    }


FAULT_TASKS = r"""  // ========================================================================
  // Faults
  // ========================================================================
  task automatic fault_on(int fault, bit value);
    case (fault)
@FAULT_ON@
      default: ;
    endcase
  endtask

  task automatic fault_off(int fault);
    case (fault)
@FAULT_OFF@
      default: ;
    endcase
  endtask

  function automatic logic site_value(int fault);
    case (fault)
@SAMPLE_CASES@
      default: return 1'bx;
    endcase
  endfunction

  function automatic string fault_name(int fault);
    case (fault)
@NAME_CASES@
      default: return "none";
    endcase
  endfunction

  function automatic bit is_transition(int fault);
    return fault inside {@TRANSITION@};
  endfunction

  function automatic bit is_rising(int fault);
    return fault inside {@RISING@};
  endfunction
"""


def fill(template, values):
    for key, value in values.items():
        template = template.replace(f"@{key}@", value)
    left = re.findall(r"@[A-Z_]+@", template)
    if left:
        sys.exit(f"fault_bench.py: template fields left unfilled: {sorted(set(left))}")
    return template


def port_connections(design, clock, scan_in, scan_out):
    input_index = {b: i for i, b in enumerate(design.inputs)}
    output_index = {b: i for i, b in enumerate(design.outputs)}
    connections = []
    for name, kind, msb, lsb in design.ports:
        if name in CLOCKS:
            connections.append(f".{name}({clock(name)})")
        elif name == "scan_in":
            connections.append(f".{name}({scan_in})")
        elif name == "scan_out":
            connections.append(f".{name}({scan_out})")
        else:
            table = input_index if kind == "input" else output_index
            vector = "pi" if kind == "input" else "po"
            if msb is None:
                connections.append(f".{name}({vector}[{table[name]}])")
            else:
                step = -1 if msb >= lsb else 1
                bits = [f"{vector}[{table[f'{name}[{i}]']}]" for i in range(msb, lsb + step, step)]
                connections.append(f".{name}({{{', '.join(bits)}}})")
    return ",\n    ".join(connections)


# The state of a chain flop is forced on its internal D and clocked in by
# a forced edge on its internal clock, so the clock tree and the scan path
# take no part in the load. Flops that already hold their state are left
# alone. A stuck fault on a flop's clock pin is forced again before that
# flop's clock is released, to avoid a false edge.
def load_code(design):
    force = []
    clock = []
    release = []
    observe = []
    current = []
    for i, flop in enumerate(design.flops):
        ref = f"dut.{reference(flop['name'])}"
        force.append(f"    if (changed[{i}]) begin if (state[{i}] === 1'b1) force {ref}.int_fwire_d = 1'b1; "
                     f"else if (state[{i}] === 1'b0) force {ref}.int_fwire_d = 1'b0; "
                     f"else force {ref}.int_fwire_d = 1'bx; force {ref}.delayed_CLK = 1'b0; end")
        clock.append(f"    if (changed[{i}]) force {ref}.delayed_CLK = 1'b1;")
        release.append(f"    if (changed[{i}]) begin if (held != {i}) release {ref}.delayed_CLK; "
                       f"release {ref}.int_fwire_d; end")
        observe.append(f"    seen[{i}] = {ref}.QN;")
        current.append(f"    held_state[{i}] = {ref}.int_fwire_IQN;")
    return {
        "LOAD_FORCE": "\n".join(force),
        "LOAD_CLOCK": "\n".join(clock),
        "LOAD_RELEASE": "\n".join(release),
        "OBSERVE": "\n".join(observe),
        "CURRENT": "\n".join(current),
    }


def clock_cases(design, sites):
    flop_number = {f"dut.{reference(f['name'])}": i for i, f in enumerate(design.flops)}
    cases = []
    for site in sites:
        if site["clock"] and site["path"] in flop_number:
            cases.append(f"      {site['index']}: return {flop_number[site['path']]};")
    return {"CLOCK_CASES": "\n".join(cases)}


LOAD_TASKS = r"""  // ========================================================================
  // Load
  // ========================================================================
  logic [FLOPS-1:0] held_state;

  function automatic int clock_flop(int fault);
    case (fault)
@CLOCK_CASES@
      default: return -1;
    endcase
  endfunction

  task automatic deposit(logic [FLOPS-1:0] state, int fault, bit value);
    bit [FLOPS-1:0] same;
    bit [FLOPS-1:0] changed;
    int             held;
    held = fault >= 0 && !is_transition(fault) ? clock_flop(fault) : -1;
@CURRENT@
    same    = state ~^ held_state;
    changed = ~same;
@LOAD_FORCE@
    #0.1;
@LOAD_CLOCK@
    #0.1;
    if (held >= 0) begin
      fault_on(fault, value);
    end
@LOAD_RELEASE@
    #0.1;
  endtask
"""


# ----------------------------------------------------------------------
# Capture bench
# ----------------------------------------------------------------------
def write_capture_bench(path, design, sites):
    domain_masks = []
    for domain in DOMAINS:
        value = sum(1 << i for i, flop in enumerate(design.flops) if flop["clock"] == domain)
        domain_masks.append(f"{len(design.flops)}'h{value:x}")
    clear = []
    for name, cell in design.macros:
        ref = f"dut.{reference(name)}"
        output = "rdata_out" if cell.startswith("fakeregfile") else "rd_out"
        words = 128 if "128x64" in cell else 256
        clear.append(f"    for (int i = 0; i < {words}; i++) {ref}.memory[i] = 'x;")
        clear.append(f"    {ref}.{output} = 'x;")
    values = {
        "TOP": design.top,
        "FLOPS": str(len(design.flops)),
        "INPUTS": str(len(design.inputs)),
        "OUTPUTS": str(len(design.outputs)),
        "CONNECTIONS": port_connections(design, lambda name: name, "scan_in", "scan_out"),
        "MASK_CORE": domain_masks[0],
        "MASK_APB": domain_masks[1],
        "MASK_TCK": domain_masks[2],
        "COPIES": "\n".join(copy_lines(sites, design)),
        "CLEAR": "\n".join(clear),
    }
    values.update(load_code(design))
    values.update(clock_cases(design, sites))
    values.update(fault_code(sites))
    body = CAPTURE_TEMPLATE.replace("@FAULT_TASKS@", FAULT_TASKS).replace("@LOAD_TASKS@", LOAD_TASKS)
    with open(path, "w") as out:
        out.write(fill(body, values))


CAPTURE_TEMPLATE = r"""// ==========================================================================
// fault_capture_tb.sv: capture patterns under one forced fault at a time
// ==========================================================================
// Generated by dft/fault_bench.py from the netlist, the chain definitions
// and a fault list. Do not edit.
`timescale 1ns/1ps

module fault_capture_tb;

  localparam int FLOPS   = @FLOPS@;
  localparam int INPUTS  = @INPUTS@;
  localparam int OUTPUTS = @OUTPUTS@;
  localparam int FAULTS  = @FAULTS@;
  localparam int MOST    = 4096;

  localparam bit [FLOPS-1:0] DOMAIN_MASK [3] = '{@MASK_CORE@, @MASK_APB@, @MASK_TCK@};

  logic               core_clk = 1'b0;
  logic               apb_pclk = 1'b0;
  logic               tap_tck  = 1'b0;
  logic [INPUTS-1:0]  pi;
  wire  [OUTPUTS-1:0] po;

  // The scan inputs are unknown in capture
  wire  [15:0]        scan_in = 'x;
  wire  [15:0]        scan_out;

  @TOP@ dut (
    @CONNECTIONS@
  );

  // ========================================================================
  // Copies of the gates whose input pins carry a fault
  // ========================================================================
@COPIES@

@FAULT_TASKS@
@LOAD_TASKS@
  // ========================================================================
  // Capture and observation
  // ========================================================================
  logic [FLOPS-1:0] seen;

  task automatic clear_macros();
@CLEAR@
  endtask

  task automatic observe();
@OBSERVE@
  endtask

  task automatic sample_sites(output logic [FAULTS:0] sites);
    sites = 'x;
@SAMPLE_SITES@
  endtask

  // A tap_tck pulse rises and falls, so its falling-edge flops capture too
  task automatic pulse(int domain);
    case (domain)
      0: core_clk = 1'b1;
      1: apb_pclk = 1'b1;
      default: tap_tck = 1'b1;
    endcase
    #0.5;
    core_clk = 1'b0;
    apb_pclk = 1'b0;
    tap_tck  = 1'b0;
    #0.5;
  endtask

  // ========================================================================
  // Patterns
  // ========================================================================
  int                 patterns;
  int                 number  [MOST];
  int                 kind    [MOST];
  int                 domain  [MOST];
  int                 pulses  [MOST];
  bit [INPUTS-1:0]    inputs  [MOST];
  bit [FLOPS-1:0]     state   [MOST];
  bit [FLOPS-1:0]     observed;
  logic [FLOPS-1:0]   good    [MOST];
  logic [OUTPUTS-1:0] good_po [MOST];
  logic [FAULTS:0]    site_good [MOST][3];

  task automatic read_patterns(string path);
    int    file;
    int    count;
    string word;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "fault_capture_tb: cannot read %s", path);
    end
    count = $fscanf(file, "%s %d %s %b", word, patterns, word, observed);
    if (count != 4 || patterns > MOST) begin
      $fatal(1, "fault_capture_tb: %s does not start with a pattern count and the observed flops", path);
    end
    for (int p = 0; p < patterns; p++) begin
      count = $fscanf(file, "%d %d %d %d %b %b", number[p], kind[p], domain[p], pulses[p], inputs[p], state[p]);
      if (count != 6) begin
        $fatal(1, "fault_capture_tb: pattern %0d of %s is cut short", p, path);
      end
    end
    $fclose(file);
  endtask

  // One pattern under a fault that is already on, or under none when
  // fault is -1. A transition fault acts between consecutive pulses: in
  // the frame after a pulse it holds the site at its initial value where
  // the good machine's site changed from that value across the pulse.
  task automatic run(int p, int fault, output logic [FLOPS-1:0] flops, output logic [OUTPUTS-1:0] outputs);
    bit value;
    bit stuck;
    value = is_rising(fault);
    stuck = fault >= 0 && !is_transition(fault);
    pi = inputs[p];
    clear_macros();
    deposit(state[p], fault, value);
    #1.0;
    outputs = po;
    for (int i = 0; i < pulses[p]; i++) begin
      if (fault < 0) begin
        sample_sites(site_good[p][i]);
      end
      pulse(domain[p]);
      if (fault >= 0 && !stuck && i < pulses[p] - 1) begin
        if (site_good[p][i][fault] === !value && site_good[p][i + 1][fault] === value) begin
          fault_on(fault, !value);
        end
        else begin
          fault_off(fault);
        end
      end
    end
    // The unload is slow, so a transition fault has settled before it
    if (fault >= 0 && !stuck) begin
      fault_off(fault);
      #0.1;
    end
    observe();
    flops = seen;
  endtask

  // ========================================================================
  // Good machine, then the faults
  // ========================================================================
  // A fault is detected where an observed bit has a known good value and
  // the opposite known faulty value; the cast to bit drops unknowns.
  initial begin
    string              pattern_path;
    string              result_path;
    string              good_path;
    int                 slice;
    int                 slices;
    int                 first;
    int                 budget;
    int                 next;
    int                 drop;
    int                 result;
    int                 detected;
    int                 simulated;
    logic [FLOPS-1:0]   flops;
    logic [OUTPUTS-1:0] outputs;
    bit [FLOPS-1:0]     hit;
    bit [OUTPUTS-1:0]   po_hit;

    if (!$value$plusargs("patterns=%s", pattern_path) || !$value$plusargs("out=%s", result_path)) begin
      $fatal(1, "fault_capture_tb: +patterns= and +out= are required");
    end
    if (!$value$plusargs("slice=%d", slice)) slice = 0;
    if (!$value$plusargs("slices=%d", slices)) slices = 1;
    if (!$value$plusargs("first=%d", first)) first = slice;
    if (!$value$plusargs("budget=%d", budget)) budget = 0;
    if (!$value$plusargs("drop=%d", drop)) drop = 1;
    read_patterns(pattern_path);
    result = $fopen(result_path, "w");
    if (result == 0) begin
      $fatal(1, "fault_capture_tb: cannot write %s", result_path);
    end

    for (int p = 0; p < patterns; p++) begin
      run(p, -1, good[p], good_po[p]);
    end
    if (first == 0 && $value$plusargs("good=%s", good_path)) begin
      int file;
      file = $fopen(good_path, "w");
      for (int p = 0; p < patterns; p++) begin
        $fdisplay(file, "%0d %b %b", number[p], good_po[p], good[p]);
      end
      $fclose(file);
    end

    // The simulator's memory grows with every load, so a run may stop
    // after a budget of patterns and name the fault to go on from.
    detected  = 0;
    simulated = 0;
    next      = -1;
    for (int f = first; f < FAULTS; f += slices) begin
      string found;
      if (budget > 0 && simulated >= budget) begin
        next = f;
        break;
      end
      found = "";
      if (!is_transition(f)) begin
        fault_on(f, is_rising(f));
        #0.1;
      end
      for (int p = 0; p < patterns; p++) begin
        if (is_transition(f) && kind[p] == 0) begin
          continue;
        end
        run(p, f, flops, outputs);
        simulated++;
        hit    = (good[p] ^ flops) & DOMAIN_MASK[domain[p]] & observed;
        po_hit = kind[p] != 1 ? (good_po[p] ^ outputs) : '0;
        if (hit != '0 || po_hit != '0) begin
          found = {found, $sformatf(" %0d", number[p])};
          if (drop) break;
        end
      end
      fault_off(f);
      #0.1;
      if (found != "") detected++;
      $fdisplay(result, "%s %s", fault_name(f), found == "" ? "undetected" : {"detected", found});
      $fflush(result);
    end
    $fclose(result);
    $display("fault_capture_tb: next %0d", next);
    $display("fault_capture_tb: PASS, %0d faults detected, %0d patterns simulated under faults after %0d good",
             detected, simulated, patterns);
    $finish;
  end

endmodule
"""


# ----------------------------------------------------------------------
# Flush bench
# ----------------------------------------------------------------------
def write_flush_bench(path, design, sites, cycles):
    values = {
        "TOP": design.top,
        "FLOPS": str(len(design.flops)),
        "INPUTS": str(len(design.inputs)),
        "OUTPUTS": str(len(design.outputs)),
        "CYCLES": str(cycles),
        "CONNECTIONS": port_connections(design, lambda name: "shift_clock", "scan_in", "scan_out"),
        "COPIES": "\n".join(copy_lines(sites, design)),
    }
    values.update(load_code(design))
    values.update(clock_cases(design, sites))
    values.update(fault_code(sites))
    body = FLUSH_TEMPLATE.replace("@FAULT_TASKS@", FAULT_TASKS).replace("@LOAD_TASKS@", LOAD_TASKS)
    with open(path, "w") as out:
        out.write(fill(body, values))


FLUSH_TEMPLATE = r"""// ==========================================================================
// fault_flush_tb.sv: flush through every chain under one forced fault
// ==========================================================================
// Generated by dft/fault_bench.py from the netlist, the chain definitions
// and a fault list. Do not edit.
`timescale 1ns/1ps

module fault_flush_tb;

  localparam int      FLOPS   = @FLOPS@;
  localparam int      INPUTS  = @INPUTS@;
  localparam int      OUTPUTS = @OUTPUTS@;
  localparam int      FAULTS  = @FAULTS@;
  localparam int      CHAINS  = 16;
  localparam int      CYCLES  = @CYCLES@;
  localparam realtime PERIOD  = 10.0;

  logic               shift_clock = 1'b0;
  logic [INPUTS-1:0]  pi;
  wire  [OUTPUTS-1:0] po;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;

  @TOP@ dut (
    @CONNECTIONS@
  );

  // ========================================================================
  // Copies of the gates whose input pins carry a fault
  // ========================================================================
@COPIES@

@FAULT_TASKS@
@LOAD_TASKS@
  // Every flop is set unknown before each round, so that no result depends
  // on the round run before it.
  task automatic unknown_state(int fault, bit value);
    deposit('x, fault, value);
  endtask

  // ========================================================================
  // Flush data
  // ========================================================================
  bit   [CYCLES-1:0] drive    [CHAINS];
  logic [CYCLES-1:0] expected [CHAINS];
  logic [CYCLES-1:0] good     [CHAINS];
  logic [CYCLES-1:0] seen     [CHAINS];

  task automatic read_flush(string path);
    int    file;
    int    count;
    string word;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "fault_flush_tb: cannot read %s", path);
    end
    count = $fscanf(file, "%s %b", word, pi);
    if (count != 2 || word != "pi") begin
      $fatal(1, "fault_flush_tb: %s does not start with the input values", path);
    end
    for (int c = 0; c < CHAINS; c++) begin
      count = $fscanf(file, "%s %b %b", word, drive[c], expected[c]);
      if (count != 3 || word != "chain") begin
        $fatal(1, "fault_flush_tb: chain %0d of %s is cut short", c, path);
      end
    end
    $fclose(file);
  endtask

  // The shift vector of the STIL: scan_in changes at the start of the
  // period, scan_out is strobed at 3 ns, the clock rises at 4 ns and falls
  // at 9 ns. A falling-edge flop fed by scan_in then takes the bit of its
  // own period, as on the tester. seen[t] follows t pulses. A round stops
  // once each of its faults has shown a wrong known bit.
  bit watch [CHAINS];

  task automatic shift(int members);
    int found;
    bit done [CHAINS];
    found = 0;
    for (int c = 0; c < CHAINS; c++) begin
      done[c] = 1'b0;
      seen[c] = 'x;
    end
    for (int t = 0; t < CYCLES; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = drive[c][t];
      end
      #(0.3 * PERIOD);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][t] = scan_out[c];
        if (watch[c] && !done[c] && !$isunknown(expected[c][t]) && !$isunknown(seen[c][t]) &&
            seen[c][t] !== expected[c][t]) begin
          done[c] = 1'b1;
          found++;
        end
      end
      #(0.1 * PERIOD);
      shift_clock = 1'b1;
      #(0.5 * PERIOD);
      shift_clock = 1'b0;
      #(0.1 * PERIOD);
      if (members > 0 && found >= members) begin
        break;
      end
    end
  endtask

  // ========================================================================
  // Rounds
  // ========================================================================
  // A round holds one fault, or up to one fault a chain for faults whose
  // effect in shift stays on their own chain. A fault is judged on its
  // chain's scan_out, or on every chain when its chain is -1.
  localparam int MOST = 4096;

  int rounds;
  int members [MOST];
  int fault   [MOST][CHAINS];
  int chain   [MOST][CHAINS];

  task automatic read_rounds(string path);
    int    file;
    int    count;
    string word;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "fault_flush_tb: cannot read %s", path);
    end
    count = $fscanf(file, "%s %d", word, rounds);
    if (count != 2 || word != "rounds" || rounds > MOST) begin
      $fatal(1, "fault_flush_tb: %s does not start with a round count", path);
    end
    for (int r = 0; r < rounds; r++) begin
      count = $fscanf(file, "%d", members[r]);
      if (count != 1 || members[r] < 1 || members[r] > CHAINS) begin
        $fatal(1, "fault_flush_tb: round %0d of %s has no member count", r, path);
      end
      for (int m = 0; m < members[r]; m++) begin
        count = $fscanf(file, "%d %d", fault[r][m], chain[r][m]);
        if (count != 2 || fault[r][m] < 0 || fault[r][m] >= FAULTS) begin
          $fatal(1, "fault_flush_tb: round %0d of %s names no fault", r, path);
        end
      end
    end
    $fclose(file);
  endtask

  function automatic int mismatches(int c);
    int count = 0;
    for (int t = 0; t < CYCLES; t++) begin
      if (!$isunknown(expected[c][t]) && !$isunknown(seen[c][t]) && seen[c][t] !== expected[c][t]) begin
        count++;
      end
    end
    return count;
  endfunction

  // ========================================================================
  // Good machine, then the rounds
  // ========================================================================
  initial begin
    string flush_path;
    string round_path;
    string result_path;
    int    slice;
    int    slices;
    int    result;
    int    detected;
    int    wrong;
    int    check;

    if (!$value$plusargs("flush=%s", flush_path) || !$value$plusargs("rounds=%s", round_path) ||
        !$value$plusargs("out=%s", result_path)) begin
      $fatal(1, "fault_flush_tb: +flush=, +rounds= and +out= are required");
    end
    if (!$value$plusargs("slice=%d", slice)) slice = 0;
    if (!$value$plusargs("slices=%d", slices)) slices = 1;
    read_flush(flush_path);
    read_rounds(round_path);
    result = $fopen(result_path, "w");
    if (result == 0) begin
      $fatal(1, "fault_flush_tb: cannot write %s", result_path);
    end

    // The good machine must unload every expected bit; a run of rounds
    // may leave it to the good run (+good=0).
    if (!$value$plusargs("good=%d", check)) check = 1;
    for (int c = 0; c < CHAINS; c++) begin
      watch[c] = 1'b0;
    end
    if (check) begin
      unknown_state(-1, 1'b0);
      shift(0);
    end
    else begin
      for (int c = 0; c < CHAINS; c++) begin
        seen[c] = expected[c];
      end
    end
    wrong = 0;
    for (int c = 0; c < CHAINS; c++) begin
      good[c] = seen[c];
      wrong += mismatches(c);
      for (int t = 0; t < CYCLES; t++) begin
        if (!$isunknown(expected[c][t]) && $isunknown(seen[c][t])) begin
          wrong++;
        end
      end
    end
    if (wrong > 0) begin
      $fatal(1, "fault_flush_tb: FAIL, the good machine differs from the expected unload in %0d bits", wrong);
    end

    detected = 0;
    for (int r = slice; r < rounds; r += slices) begin
      unknown_state(-1, 1'b0);
      for (int c = 0; c < CHAINS; c++) begin
        watch[c] = 1'b0;
      end
      for (int m = 0; m < members[r]; m++) begin
        fault_on(fault[r][m], is_rising(fault[r][m]));
        for (int c = 0; c < CHAINS; c++) begin
          if (chain[r][m] < 0 || chain[r][m] == c) begin
            watch[c] = 1'b1;
          end
        end
      end
      shift(members[r]);
      for (int m = 0; m < members[r]; m++) begin
        int hits;
        fault_off(fault[r][m]);
        hits = 0;
        for (int c = 0; c < CHAINS; c++) begin
          if (chain[r][m] < 0 || chain[r][m] == c) begin
            hits += mismatches(c);
          end
        end
        if (hits > 0) detected++;
        $fdisplay(result, "%s %s round %0d", fault_name(fault[r][m]),
                  hits > 0 ? $sformatf("detected %0d", hits) : "undetected", r);
      end
      $fflush(result);
    end
    $fclose(result);
    $display("fault_flush_tb: PASS, the good machine unloads the flush, %0d faults detected", detected);
    $finish;
  end

endmodule
"""


# ----------------------------------------------------------------------
# BIST wrapper
# ----------------------------------------------------------------------
def write_bist_bench(path, design, sites, bench):
    values = {
        "BENCH": bench,
        "COPIES": "\n".join(copy_lines(sites, design)),
    }
    values.update(fault_code(sites))
    body = BIST_TEMPLATE.replace("@FAULT_TASKS@", FAULT_TASKS)
    with open(path, "w") as out:
        out.write(fill(body, values))


BIST_TEMPLATE = r"""// ==========================================================================
// fault_bist_top.sv: BIST bench under one forced fault
// ==========================================================================
// Generated by dft/fault_bench.py from the netlist and a fault list.
// Do not edit.
`timescale 1ns/1ps

module fault_bist_top;

  localparam int FAULTS = @FAULTS@;

  @BENCH@ bench ();

  // ========================================================================
  // Copies of the gates whose input pins carry a fault
  // ========================================================================
@COPIES@

@FAULT_TASKS@
  // The fault is on from time 0, before the first reset
  initial begin
    int fault;
    if (!$value$plusargs("fault=%d", fault)) fault = -1;
    if (fault >= FAULTS) begin
      $fatal(1, "fault_bist_top: fault %0d of %0d", fault, FAULTS);
    end
    if (fault >= 0) begin
      fault_on(fault, is_rising(fault));
    end
    $display("FAULT %0d %s", fault, fault_name(fault));
  end

endmodule
"""


# ----------------------------------------------------------------------
# Pattern data from the expanded file
# ----------------------------------------------------------------------
def read_expanded(path):
    patterns = []
    header = {}
    current = None
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key in ("inputs", "outputs"):
            header[key] = words[1:]
        elif key == "chain":
            header.setdefault("chains", {})[int(words[1])] = int(words[2])
        elif key == "pattern":
            current = {"number": int(words[1]), "kind": words[2], "domain": words[3], "pulses": int(words[4]),
                       "load": {}, "unload": {}}
            patterns.append(current)
        elif key == "pi":
            current["pi"] = words[1]
        elif key == "po":
            current["po"] = words[1]
        elif key in ("load", "unload"):
            current[key][int(words[1])] = words[2] if len(words) > 2 else ""
        elif key == "end":
            current = None
        else:
            sys.exit(f"fault_bench.py: unknown line in {path}: {line.strip()}")
    if "inputs" not in header or "outputs" not in header or len(header.get("chains", {})) != 16 or not patterns:
        sys.exit(f"fault_bench.py: {path} lacks its header or patterns")
    return header, patterns


def load_model():
    import model
    return model.load()


def pattern_state(model_data, pattern, order):
    state = {}
    for flop in model_data.flops:
        bit = pattern["load"][flop.chain][flop.load_bit]
        state[flop.name] = str(int(bit) ^ flop.load_invert)
    return "".join(state[name] for name in reversed(order))


def input_string(design, header, pattern):
    value = dict(zip(header["inputs"], pattern["pi"]))
    missing = [name for name in design.inputs if name not in value]
    if missing:
        sys.exit(f"fault_bench.py: the expanded file gives no value to {missing[:4]}")
    return "".join(value[name] for name in reversed(design.inputs))


def write_capture_data(path, design, expanded):
    model_data = load_model()
    header, patterns = read_expanded(expanded)
    order = [flop["name"] for flop in design.flops]
    hidden = {model_data.flops[i].name for chain in model_data.chains for i in chain["hidden"]}
    chosen = [p for p in patterns if p["kind"] != "flush"]
    lines = [f"patterns {len(chosen)}",
             "observed " + "".join("0" if name in hidden else "1" for name in reversed(order))]
    for pattern in chosen:
        lines.append(f"{pattern['number']} {KINDS.index(pattern['kind'])} {DOMAINS.index(pattern['domain'])} "
                     f"{pattern['pulses']} {input_string(design, header, pattern)} "
                     f"{pattern_state(model_data, pattern, order)}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return len(chosen)


# The flush is loaded over the longest chain's cycles, a shorter chain's
# bits coming last, and unloaded over as many cycles while the flush is
# loaded again.
def write_flush_data(path, design, expanded):
    header, patterns = read_expanded(expanded)
    flush = [p for p in patterns if p["kind"] == "flush"]
    if not flush:
        sys.exit(f"fault_bench.py: {expanded} holds no flush pattern")
    flush = flush[0]
    longest = max(header["chains"].values())
    values = dict(zip(header["inputs"], flush["pi"]))
    values["scan_en"] = "1"
    lines = ["pi " + "".join(values[name] for name in reversed(design.inputs))]
    for chain in range(16):
        load = flush["load"][chain]
        unload = flush["unload"][chain]
        pad = longest - len(load)
        drive = load[:1] * pad + load
        drive = drive + drive
        expected = "X" * longest + unload + "X" * (longest - len(unload))
        lines.append(f"chain {drive[::-1]} {expected[::-1].replace('X', 'x')}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return 2 * longest


def flip_flush(path, out):
    lines = open(path).read().splitlines()
    words = lines[1].split()
    expected = list(words[2])
    for position in range(len(expected) - 1, -1, -1):
        if expected[position] in "01":
            expected[position] = "1" if expected[position] == "0" else "0"
            break
    lines[1] = f"{words[0]} {words[1]} {''.join(expected)}"
    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------
# Good machine against the expected responses
# ----------------------------------------------------------------------
def check_good(design, expanded, good_path, report):
    model_data = load_model()
    header, patterns = read_expanded(expanded)
    by_number = {p["number"]: p for p in patterns}
    index = {flop["name"]: i for i, flop in enumerate(design.flops)}
    flops = len(design.flops)
    output_position = {name: i for i, name in enumerate(design.outputs)}
    counts = {"compared": 0, "equal": 0, "differ": 0, "simulator_x": 0, "expected_x": 0}
    examples = []
    checked = 0
    for line in open(good_path):
        words = line.split()
        number, po_text, state_text = int(words[0]), words[1], words[2]
        pattern = by_number[number]
        checked += 1

        def simulator_flop(flop_index):
            return state_text[flops - 1 - index[model_data.flops[flop_index].name]]

        expected_bits = []
        for chain in range(16):
            for position, (flop_index, invert) in enumerate(model_data.chains[chain]["unload"]):
                want = pattern["unload"][chain][position]
                if flop_index < 0:
                    continue
                have = simulator_flop(flop_index)
                if have in "01":
                    have = str(int(have) ^ invert)
                expected_bits.append((f"unload {chain}:{position}", want, have))
        if "po" in pattern:
            for name, want in zip(header["outputs"], pattern["po"]):
                have = po_text[len(design.outputs) - 1 - output_position[name]]
                expected_bits.append((f"po {name}", want, have))
        for where, want, have in expected_bits:
            counts["compared"] += 1
            if want == "X":
                counts["expected_x"] += 1
            elif have not in "01":
                counts["simulator_x"] += 1
                if len(examples) < 20:
                    examples.append(f"pattern {number} {where}: expected {want}, simulator {have}")
            elif want == have:
                counts["equal"] += 1
            else:
                counts["differ"] += 1
                if len(examples) < 20:
                    examples.append(f"pattern {number} {where}: expected {want}, simulator {have}")
    lines = [f"good machine of {checked} patterns against the expected responses",
             f"bits compared          {counts['compared']}",
             f"equal                  {counts['equal']}",
             f"different              {counts['differ']}",
             f"unknown in simulator   {counts['simulator_x']}",
             f"masked in expected     {counts['expected_x']}"]
    lines += examples
    with open(report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:6]))
    return counts["differ"] == 0 and counts["simulator_x"] == 0 and checked > 0


# ----------------------------------------------------------------------
# Patterns for a comparison
# ----------------------------------------------------------------------
# Pseudo-random loads of every kind and domain, drawn by the expansion's
# own generator from the named seed.
COMPARE_MIX = (("stuck", "core_clk", 16), ("stuck", "apb_pclk", 8), ("stuck", "tap_tck", 8),
               ("transition", "core_clk", 16), ("macro", "core_clk", 16))


def write_compare_patterns(path, seed):
    model_data = load_model()
    lines = ["# Comparison patterns written by dft/fault_bench.py", "format 1", f"chains {model_data.chains_sha}",
             f"seed load_seed 0x{seed:x}", "fill repeat", "pattern 0 flush"]
    number = 1
    for kind, domain, count in COMPARE_MIX:
        for _ in range(count):
            lines.append(f"pattern {number} random {kind} {domain}")
            number += 1
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return number - 1


# ----------------------------------------------------------------------
# Faults for a comparison
# ----------------------------------------------------------------------
def select_faults(path, seed, stuck, transition, out):
    generator = random.Random(seed)
    pools = {"stuck": [], "transition": []}
    for line in open(path):
        words = line.split()
        if len(words) < 3 or words[2] != "counted":
            continue
        pools["transition" if words[1] in ("str", "stf") else "stuck"].append(f"{words[0]} {words[1]}")
    chosen = generator.sample(pools["stuck"], stuck) + generator.sample(pools["transition"], transition)
    with open(out, "w") as stream:
        stream.write("\n".join(chosen) + "\n")
    return len(chosen)


# Faults at the places where the two simulators are most likely to part:
# flop pins, the TAP's asynchronous flops, a clock gate, the clock tree,
# macro pins and the ports.
def directed_faults(out):
    model_data = load_model()

    def driver(net):
        if isinstance(net, list):
            net = net[0]
        cell, pin = model_data.driver[net]
        return f"{model_data.cells[cell].name}/{pin}"

    def first_load(net):
        if isinstance(net, list):
            net = net[0]
        cell, pin = model_data.loads[net][0]
        return f"{model_data.cells[cell].name}/{pin}"

    gated = sorted(f.name for f in model_data.flops if f.domain == "core_clk" and f.gates)[0]
    tap = sorted(f.name for f in model_data.flops if model_data.cells[f.cell].kind == "async_flop")[0]
    gate = model_data.cells[sorted(model_data.gates)[0]].name
    clock = sorted(model_data.cells[c].name for c in model_data.clock_cells if model_data.cells[c].kind == "comb")[0]
    macro = model_data.cells[model_data.macros[0].cell]
    lines = [f"{gated}/{pin} {kind}" for pin, kind in
             (("CLK", "sa0"), ("CLK", "sa1"), ("SE", "sa1"), ("SI", "sa0"), ("QN", "sa0"), ("D", "str"))]
    lines += [f"{tap}/{pin} {kind}" for pin, kind in (("D", "sa1"), ("RESETN", "sa0"), ("SETN", "sa0"))]
    lines += [f"{gate}/{pin} {kind}" for pin, kind in (("ENA", "sa0"), ("CLK", "sa1"), ("GCLK", "sa0"), ("ENA", "stf"))]
    lines.append(f"{clock}/Y sa1")
    lines.append(f"{driver(macro.pins['addr_in'][3])} sa0")
    lines.append(f"{driver(macro.pins['we_in'])} sa1")
    lines.append(f"{driver(macro.pins['ce_in'])} sa0")
    lines.append(f"{first_load(macro.pins['rd_out'][7])} sa1")
    lines.append(f"{driver(model_data.output_net['apb_pready'])} sa1")
    lines.append(f"{first_load(model_data.input_net['sched_data[5]'])} str")
    lines.append(f"{first_load(model_data.input_net['sched_data[5]'])} sa0")
    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return len(lines)


# ----------------------------------------------------------------------
# Evaluator model with one cell function changed
# ----------------------------------------------------------------------
# Every gate of the first type takes the program of the second, as if the
# Liberty function of a NAND2 were that of an AND2.
def break_flat(path, netlist, first, second, out):
    _, _, instances = read_netlist(netlist)
    programs = {}
    lines = open(path).read().splitlines()
    for line in lines:
        words = line.split()
        if words and words[0] == "g" and words[1] in instances:
            programs.setdefault(instances[words[1]]["cell"].rsplit("_ASAP7", 1)[0], set()).add(words[4])
    if first not in programs or second not in programs:
        sys.exit(f"fault_bench.py: no gate of {first} or {second} in {path}")
    text = {}
    for line in lines:
        words = line.split()
        if words and words[0] == "p":
            text[words[1]] = " ".join(words[2:])
    replacement = text[sorted(programs[second])[0]]
    changed = 0
    with open(out, "w") as stream:
        for line in lines:
            words = line.split()
            if words and words[0] == "p" and words[1] in programs[first]:
                line = f"p {words[1]} {replacement}"
                changed += 1
            stream.write(line + "\n")
    return changed


# ----------------------------------------------------------------------
# Detections of the evaluator, one pattern at a time
# ----------------------------------------------------------------------
def pattern_blocks(path):
    header = []
    blocks = []
    for line in open(path):
        if line.startswith("pattern "):
            blocks.append([line])
        elif blocks and line.startswith(" "):
            blocks[-1].append(line)
        elif not blocks:
            header.append(line)
        else:
            sys.exit(f"fault_bench.py: unexpected line in {path}: {line.strip()}")
    return header, blocks


def evaluator_matrix(evaluator, flat, patterns, faults, work, threads, out):
    header, blocks = pattern_blocks(patterns)
    os.makedirs(work, exist_ok=True)
    matrix = {}
    for line in open(faults):
        words = line.split()
        if words:
            matrix[f"{words[0]} {words[1]}"] = []
    started = time.time()
    for block in blocks:
        words = block[0].split()
        if words[2] == "flush":
            continue
        number = int(words[1])
        single = os.path.join(work, "single.pat")
        with open(single, "w") as stream:
            stream.write("".join(header + block))
        detected = os.path.join(work, "single.detected")
        command = [evaluator, "--model", flat, "--patterns", single, "--faults", faults,
                   "--detected", detected, "--threads", str(threads)]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"fault_bench.py: the evaluator failed on pattern {number}:\n{result.stderr}")
        for line in open(detected):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = f"{words[0]} {words[1]}"
            if key not in matrix:
                sys.exit(f"fault_bench.py: the evaluator reports {key}, which is not in {faults}")
            matrix[key].append(number)
    with open(out, "w") as stream:
        for key, found in matrix.items():
            stream.write(f"{key} {'detected ' + ' '.join(map(str, found)) if found else 'undetected'}\n")
    return time.time() - started


def read_matrix(path):
    matrix = {}
    for line in open(path):
        words = line.split()
        if len(words) < 3:
            continue
        matrix[f"{words[0]} {words[1]}"] = set(int(w) for w in words[3:]) if words[2] == "detected" else set()
    return matrix


def compare(simulator, evaluator, faults, patterns, report):
    left = read_matrix(simulator)
    right = read_matrix(evaluator)
    names = [f"{line.split()[0]} {line.split()[1]}" for line in open(faults) if line.split()]
    lines = []
    rows = {}
    differences = []
    for name in names:
        if name not in left or name not in right:
            sys.exit(f"fault_bench.py: {name} is missing from a result")
        kind = "transition" if name.split()[1] in ("str", "stf") else "stuck"
        row = rows.setdefault(kind, {"faults": 0, "both": 0, "neither": 0, "simulator": 0, "evaluator": 0,
                                     "pairs": 0, "pairs_differ": 0})
        row["faults"] += 1
        a, b = bool(left[name]), bool(right[name])
        row["both" if a and b else "neither" if not a and not b else "simulator" if a else "evaluator"] += 1
        row["pairs_differ"] += len(left[name] ^ right[name])
        if left[name] != right[name]:
            differences.append((name, sorted(left[name] - right[name]), sorted(right[name] - left[name])))
    lines.append(f"{len(names)} faults against {patterns} patterns, detections per fault and pattern")
    lines.append("")
    lines.append(f"{'faults':<12}{'count':>7}{'both':>7}{'neither':>9}{'sim only':>10}{'eval only':>11}"
                 f"{'pairs differ':>14}")
    for kind, row in sorted(rows.items()):
        lines.append(f"{kind:<12}{row['faults']:>7}{row['both']:>7}{row['neither']:>9}{row['simulator']:>10}"
                     f"{row['evaluator']:>11}{row['pairs_differ']:>14}")
    lines.append("")
    lines.append(f"faults whose detecting patterns differ: {len(differences)}")
    for name, simulator_only, evaluator_only in differences:
        lines.append(f"  {name}: simulator only {simulator_only[:12]}, evaluator only {evaluator_only[:12]}")
    with open(report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:8]))
    return len(differences)


# ----------------------------------------------------------------------
# Candidates for the flush
# ----------------------------------------------------------------------
# Comb cells behind a set of nets, back to flops, latches, macros and
# ports. A clock gate is passed through its CLK and SE pins only.
def fanin_cells(model_data, nets):
    cells = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if isinstance(net, list):
            stack.extend(net)
            continue
        if net is None or net < 0 or net in seen:
            continue
        seen.add(net)
        driver = model_data.driver[net]
        if driver is None or driver[0] < 0:
            continue
        cell = model_data.cells[driver[0]]
        if cell.kind in ("comb", "tie"):
            cells.add(cell.index)
            stack.extend(cell.pins[pin] for pin in model_data.library[cell.type].inputs if pin in cell.pins)
        elif cell.kind == "icg":
            cells.add(cell.index)
            stack.extend(cell.pins[pin] for pin in ("CLK", "SE") if pin in cell.pins)
    return cells


# Faults that only the shift can show, in two groups: those whose effect
# in shift stays on one chain (scan data path, a flop's own SI, QN and
# CLK pins, lockup latches), and those that may reach several chains or
# bring functional data into a chain (scan enable and clock trees, the
# asynchronous controls, the scan multiplexers of the TAP flops, SE pins).
def shift_sites(model_data):
    local = {}
    for chain in model_data.chains:
        nets = [model_data.flops[f].si for f in chain["flops"] if model_data.flops[f].si >= 0]
        nets += [model_data.cells[model_data.cell_index[name]].pins["D"] for name, _ in chain["lockups"]]
        nets.append(model_data.output_net[chain["scan_out"]])
        local[chain["index"]] = fanin_cells(model_data, nets)
    shared_nets = []
    for flop in model_data.flops:
        cell = model_data.cells[flop.cell]
        shared_nets += [cell.pins[pin] for pin in ("SE", "CLK", "SETN", "RESETN") if pin in cell.pins]
    for index in model_data.latches:
        shared_nets.append(model_data.cells[index].pins["CLK"])
    for index in model_data.gates:
        shared_nets += [model_data.cells[index].pins[pin] for pin in ("SE", "CLK")]
    for macro in model_data.macros:
        cell = model_data.cells[macro.cell]
        shared_nets += [cell.pins[pin] for pin in ("clk", "rclk", "wclk") if pin in cell.pins]
    shared = fanin_cells(model_data, shared_nets)
    for flop in model_data.flops:
        if flop.se < 0:
            driver = model_data.driver[flop.d]
            if driver is not None and driver[0] >= 0:
                shared.add(driver[0])
    counts = {}
    for cells in local.values():
        for cell in cells:
            counts[cell] = counts.get(cell, 0) + 1
    sites = {}
    for chain, cells in local.items():
        for cell in cells:
            if counts[cell] == 1 and cell not in shared:
                sites[model_data.cells[cell].name] = {"*": chain}
    for cell in shared:
        sites.setdefault(model_data.cells[cell].name, {})["*"] = -1
    for flop in model_data.flops:
        pins = sites.setdefault(flop.name, {})
        for pin in ("SI", "QN", "CLK"):
            pins[pin] = flop.chain
        for pin in ("SE", "SETN", "RESETN"):
            pins[pin] = -1
    for chain in model_data.chains:
        for name, _ in chain["lockups"]:
            sites[name] = {"*": chain["index"]}
    return sites


def site_chain(sites, instance, pin):
    pins = sites.get(instance)
    if pins is None:
        return None
    return pins.get(pin, pins.get("*"))


# ----------------------------------------------------------------------
# Activity of a good run
# ----------------------------------------------------------------------
# Time at 0 and at 1 of every net of the design instance in the
# simulator's activity file. A stuck-at fault whose site never holds the
# opposite value in the good run can change nothing in that run.
def read_activity(path, scope):
    text = open(path).read()
    levels = scope.split(".")
    position = 0
    for level in levels:
        found = re.compile(r"\(INSTANCE\s+" + re.escape(level) + r"\b").search(text, position)
        if not found:
            sys.exit(f"fault_bench.py: no instance {level} of {scope} in {path}")
        position = found.end()
    start = text.index("(NET", position)
    times = {}
    depth = 0
    entry = r"\((\S+)\s+\(T0 (\d+)\)\s*\(T1 (\d+)\)\s*\(TX \d+\)\s*\(TC \d+\)\)"
    for match in re.finditer(entry + r"|\(|\)", text[start:]):
        token = match.group(0)
        if match.group(1):
            name = match.group(1).replace("\\", "")
            times[name] = (int(match.group(2)), int(match.group(3)))
            continue
        depth += 1 if token == "(" else -1
        if depth <= 0:
            break
    if not times:
        sys.exit(f"fault_bench.py: no nets under {scope} in {path}")
    return times


def excited(model_data, activity, fault):
    instance, pin = fault["instance"], fault["pin"]
    cell = model_data.cells[model_data.cell_index[instance]]
    net = cell.pins.get(pin)
    if net is None:
        return False
    name = model_data.nets[net]
    if name not in activity:
        return None
    zero, one = activity[name]
    return (one if fault["type"] == "sa0" else zero) > 0


def undetected_stuck(sample, undetected):
    counted = set()
    for line in open(sample):
        words = line.split()
        if len(words) >= 3 and not words[0].startswith("#") and words[2] == "counted":
            counted.add((words[0], words[1]))
    faults = []
    for line in open(undetected):
        words = line.split()
        if len(words) >= 2 and not words[0].startswith("#") and words[1] in ("sa0", "sa1") \
                and (words[0], words[1]) in counted:
            faults.append(f"{words[0]} {words[1]}")
    return faults


# Flops whose state can reach a net in shift: through gates, and through
# a macro to every flop that can reach the macro's inputs, because the
# macros are clocked and may be written during shift.
def state_cone(model_data, net):
    flops = set()
    macros = set()
    stack = [net]
    seen = set()
    while stack:
        item = stack.pop()
        if isinstance(item, list):
            stack.extend(item)
            continue
        if item is None or item < 0 or item in seen:
            continue
        seen.add(item)
        driver = model_data.driver[item]
        if driver is None or driver[0] < 0:
            continue
        cell = model_data.cells[driver[0]]
        if cell.kind in ("flop", "async_flop"):
            flops.add(model_data.flop_of_cell[cell.index])
        elif cell.kind == "macro":
            if cell.index not in macros:
                macros.add(cell.index)
                stack.extend(value for pin, value in cell.pins.items() if not pin.startswith(("rd_out", "rdata_out")))
        elif cell.kind in ("comb", "icg", "latch"):
            stack.extend(cell.pins[pin] for pin in model_data.library[cell.type].inputs if pin in cell.pins)
    return flops


# Faults share a round when each one's chain is untouched by the others:
# a fault on the scan path changes only its own chain, and a flop whose
# SE pin is stuck at 0 shifts in its D, so its chain must also stay clear
# of the flops that can reach that D. The rest run alone.
def flush_rounds(model_data, chosen):
    rounds = []
    members = []
    for index, (name, chain) in enumerate(chosen):
        instance, pin = name.split()[0].rsplit("/", 1)
        cell = model_data.cell_index.get(instance)
        if chain < 0 and pin == "SE" and name.endswith("sa0") and cell in model_data.flop_of_cell:
            flop = model_data.flops[model_data.flop_of_cell[cell]]
            reach = {model_data.flops[f].chain for f in state_cone(model_data, flop.d)}
            members.append((index, flop.chain, reach))
        elif chain < 0:
            rounds.append([(index, -1)])
        else:
            members.append((index, chain, set()))
    packed = []
    members.sort(key=lambda member: -len(member[2]))
    for index, chain, reach in members:
        for group in packed:
            if all(chain != other and chain not in other_reach and other not in reach
                   for _, other, other_reach in group):
                group.append((index, chain, reach))
                break
        else:
            packed.append([(index, chain, reach)])
    rounds += [[(index, chain) for index, chain, _ in group] for group in packed]
    return rounds


def read_known(path, key):
    known = {}
    if not path or not os.path.exists(path):
        return known
    lines = open(path).read().splitlines()
    if not lines or lines[0] != f"# inputs {key}":
        print(f"fault_bench.py: {path} was written for other inputs and is set aside")
        return known
    for line in lines[1:]:
        words = line.split()
        if len(words) >= 3:
            known[f"{words[0]} {words[1]}"] = words[2]
    return known


# With scan_en low a flop's SI pin, a stuck-at-0 SE pin and the cells that
# feed only the scan path (the stitch buffers and lockup latches of one
# chain) cannot change a functional run.
def scan_only(sites, fault):
    if fault["pin"] == "SI" or (fault["pin"] == "SE" and fault["type"] == "sa0"):
        return True
    pins = sites.get(fault["instance"])
    return pins is not None and pins.get(fault["pin"]) is None and pins.get("*", -1) >= 0


def write_candidates(kind, sample, undetected, activity_path, scope, out, rounds_out, known_path, key, every):
    model_data = load_model()
    faults = [{"instance": f.split()[0].rsplit("/", 1)[0], "pin": f.split()[0].rsplit("/", 1)[1],
               "type": f.split()[1], "name": f} for f in undetected_stuck(sample, undetected)]
    activity = read_activity(activity_path, scope) if activity_path else None
    chosen = []
    unexcited = 0
    missing = 0
    sites = shift_sites(model_data)
    for fault in faults:
        chain = site_chain(sites, fault["instance"], fault["pin"])
        if kind == "flush" and chain is None:
            continue
        if kind == "bist" and scan_only(sites, fault):
            continue
        if activity is not None:
            state = excited(model_data, activity, fault)
            if state is None:
                missing += 1
            elif not state:
                unexcited += 1
                continue
        chosen.append((fault["name"], chain))
    with open(every, "w") as stream:
        stream.write("".join(f"{name}\n" for name, _ in chosen))
    known = read_known(known_path, key)
    chosen = [(name, chain) for name, chain in chosen if name not in known]
    with open(out, "w") as stream:
        stream.write("".join(f"{name}\n" for name, _ in chosen))
    if rounds_out:
        rounds = flush_rounds(model_data, chosen)
        with open(rounds_out, "w") as stream:
            stream.write(f"rounds {len(rounds)}\n")
            for group in rounds:
                stream.write(f"{len(group)} " + " ".join(f"{f} {c}" for f, c in group) + "\n")
    return len(faults), len(chosen), unexcited, missing, len(known)


# ----------------------------------------------------------------------
# Credit files
# ----------------------------------------------------------------------
def merge_results(every, results, known_path, key):
    expected = [line.strip() for line in open(every) if line.strip()]
    found = read_known(known_path, key)
    for path in results:
        for line in open(path):
            words = line.split()
            if len(words) >= 3:
                found[f"{words[0]} {words[1]}"] = words[2]
    with open(known_path, "w") as stream:
        stream.write(f"# inputs {key}\n")
        stream.write("".join(f"{name} {verdict}\n" for name, verdict in sorted(found.items())))
    missing = [name for name in expected if name not in found]
    if missing:
        sys.exit(f"fault_bench.py: {len(missing)} of {len(expected)} faults have no result, first {missing[:3]}")
    return expected, found


def flush_credit(every, results, known_path, key, out):
    expected, found = merge_results(every, results, known_path, key)
    detected = [name for name in expected if found[name] == "detected"]
    with open(out, "w") as stream:
        stream.write("".join(f"{name} flush\n" for name in detected))
    return len(detected), len(expected)


# A BIST run counts only when one of the bench's checks fails on values
# that are all known: an unknown read-back could match on silicon.
VALUE = re.compile(r"^[0-9a-fA-F]*[xXzZ][0-9a-fA-FxXzZ]*$")


def bist_verdict(log):
    lines = open(log).read().splitlines()
    failures = [line for line in lines if line.startswith("FAIL")]
    ended = any(line.startswith("bist_gate_tb:") for line in lines) or any("checks failed" in l for l in lines)
    if not ended:
        return "unfinished"
    known = []
    for line in failures:
        tokens = [t.strip("(),:;") for t in line.split()]
        if not any(VALUE.match(t) for t in tokens if t):
            known.append(line)
    if known:
        return "detected"
    if failures:
        return "unknown"
    return "undetected"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=[
        "capture-bench", "flush-bench", "bist-bench", "capture-data", "flush-data", "check-good",
        "compare-patterns", "directed", "select", "matrix", "compare", "break-flat",
        "candidates", "flush-credit", "bist-credit", "flip-flush"])
    parser.add_argument("--netlist")
    parser.add_argument("--cells")
    parser.add_argument("--chains")
    parser.add_argument("--faults")
    parser.add_argument("--expanded")
    parser.add_argument("--good")
    parser.add_argument("--seed", type=lambda text: int(text, 0), default=1)
    parser.add_argument("--stuck", type=int, default=0)
    parser.add_argument("--transition", type=int, default=0)
    parser.add_argument("--evaluator")
    parser.add_argument("--flat")
    parser.add_argument("--patterns")
    parser.add_argument("--simulator")
    parser.add_argument("--results", nargs="*", default=[])
    parser.add_argument("--cycles-out")
    parser.add_argument("--work")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--flush")
    parser.add_argument("--sample")
    parser.add_argument("--undetected")
    parser.add_argument("--activity")
    parser.add_argument("--scope", default="fault_flush_tb.dut")
    parser.add_argument("--kind", choices=["flush", "bist"])
    parser.add_argument("--rounds")
    parser.add_argument("--known")
    parser.add_argument("--key", default="")
    parser.add_argument("--every")
    parser.add_argument("--cell", nargs=2, default=["NAND2xp5", "AND2x2"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.out and os.path.dirname(args.out):
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)

    if args.command in ("capture-bench", "flush-bench", "bist-bench", "capture-data", "flush-data", "check-good"):
        design = Design(args.netlist, args.cells, args.chains)
    if args.command in ("capture-bench", "flush-bench", "bist-bench"):
        faults = read_faults(args.faults)
        scope = "bench.dut" if args.command == "bist-bench" else "dut"
        sites = fault_sites(faults, design, scope)
        if args.command == "capture-bench":
            write_capture_bench(args.out, design, sites)
        elif args.command == "flush-bench":
            cycles = int(open(args.cycles_out).read().split()[0]) if args.cycles_out else 2 * 1013
            write_flush_bench(args.out, design, sites, cycles)
        else:
            write_bist_bench(args.out, design, sites, "bist_gate_tb")
        print(f"fault_bench.py: {len(sites)} faults ({sum(s['how'] == 'copy' for s in sites)} through gate copies) "
              f"in {args.out}")
    elif args.command == "capture-data":
        count = write_capture_data(args.out, design, args.expanded)
        print(f"fault_bench.py: {count} patterns in {args.out}")
    elif args.command == "flush-data":
        cycles = write_flush_data(args.out, design, args.expanded)
        if args.cycles_out:
            with open(args.cycles_out, "w") as stream:
                stream.write(f"{cycles}\n")
        print(f"fault_bench.py: flush of {cycles} shift cycles in {args.out}")
    elif args.command == "check-good":
        if not check_good(design, args.expanded, args.good, args.out):
            sys.exit(f"fault_bench.py: the simulator's good machine differs from {args.expanded}, see {args.out}")
    elif args.command == "flip-flush":
        flip_flush(args.flush, args.out)
        print(f"fault_bench.py: one expected unload bit of chain 0 flipped in {args.out}")
    elif args.command == "directed":
        count = directed_faults(args.out)
        print(f"fault_bench.py: {count} directed faults in {args.out}")
    elif args.command == "break-flat":
        changed = break_flat(args.flat, args.netlist, args.cell[0], args.cell[1], args.out)
        print(f"fault_bench.py: {changed} programs of {args.cell[0]} given the function of {args.cell[1]} in {args.out}")
    elif args.command == "candidates":
        total, chosen, unexcited, missing, known = write_candidates(
            args.kind, args.sample, args.undetected, args.activity, args.scope, args.out, args.rounds, args.known,
            args.key, args.every)
        print(f"fault_bench.py: {args.kind} candidates among {total} undetected stuck-at sample faults: "
              f"{unexcited} never excited in the good run, {missing} sites without activity, {known} known "
              f"from earlier runs, {chosen} to run, listed in {args.out}")
        if args.activity and missing > chosen // 2:
            sys.exit("fault_bench.py: most sites are missing from the activity file")
    elif args.command == "compare-patterns":
        count = write_compare_patterns(args.out, args.seed)
        print(f"fault_bench.py: {count} patterns and the flush from seed {args.seed:#x} in {args.out}")
    elif args.command == "select":
        count = select_faults(args.faults, args.seed, args.stuck, args.transition, args.out)
        print(f"fault_bench.py: {count} faults drawn with seed {args.seed:#x} in {args.out}")
    elif args.command == "matrix":
        seconds = evaluator_matrix(args.evaluator, args.flat, args.patterns, args.faults, args.work,
                                   args.threads, args.out)
        print(f"fault_bench.py: evaluator detections in {args.out} after {seconds:.1f} s")
    elif args.command == "compare":
        count = len([line for line in open(args.patterns) if line.startswith("pattern ")
                     and line.split()[2] != "flush"])
        differences = compare(args.simulator, args.evaluator, args.faults, count, args.out)
        if differences:
            sys.exit(f"fault_bench.py: simulator and evaluator differ on {differences} faults, see {args.out}")
    elif args.command == "flush-credit":
        detected, total = flush_credit(args.faults, args.results, args.known, args.key, args.out)
        print(f"fault_bench.py: the flush detects {detected} of {total} faults, {args.out}")
    elif args.command == "bist-credit":
        names = [line.strip() for line in open(args.faults) if line.strip()]
        verdicts = {}
        lines = []
        for index, name in enumerate(names):
            log = os.path.join(args.work, f"fault_{index}.log")
            if not os.path.exists(log):
                sys.exit(f"fault_bench.py: no BIST run of fault {index} ({name}) in {args.work}")
            named = None
            for line in open(log):
                if line.startswith("FAULT "):
                    named = " ".join(line.split()[2:4])
                    break
            if named != name:
                sys.exit(f"fault_bench.py: {log} is not the run of {name}")
            verdict = bist_verdict(log)
            verdicts[verdict] = verdicts.get(verdict, 0) + 1
            lines.append(f"{name} {verdict}")
        fresh = os.path.join(args.work, "verdicts.txt")
        with open(fresh, "w") as stream:
            stream.write("".join(line + "\n" for line in lines))
        expected, found = merge_results(args.every, [fresh], args.known, args.key)
        with open(args.out, "w") as stream:
            stream.write("".join(f"{name} bist\n" for name in expected if found[name] == "detected"))
        summary = ", ".join(f"{count} {verdict}" for verdict, count in sorted(verdicts.items()))
        total = {}
        for name in expected:
            total[found[name]] = total.get(found[name], 0) + 1
        print(f"fault_bench.py: BIST runs of {len(names)} faults now: {summary or 'none'}; of all {len(expected)} "
              f"candidates: {', '.join(f'{c} {v}' for v, c in sorted(total.items()))}; credit in {args.out}")


if __name__ == "__main__":
    main()
