// ======================================================================
// evaluator.cpp: bit-parallel three-valued capture and fault simulation
// ======================================================================
#include <algorithm>
#include <array>
#include <atomic>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <map>
#include <mutex>
#include <sstream>
#include <string>
#include <thread>
#include <unordered_map>
#include <vector>

using std::string;
using std::vector;
typedef uint64_t Word;

// ----------------------------------------------------------------------
// Three-valued words: one bit a pattern, X has neither bit set
// ----------------------------------------------------------------------
struct V {
  Word one, zero;
};
static const Word ALL = ~0ull;
static const V V0 = {0, ALL};
static const V V1 = {ALL, 0};
static const V VX = {0, 0};

static inline V vnot(V a) { return {a.zero, a.one}; }
static inline V vand(V a, V b) { return {a.one & b.one, a.zero | b.zero}; }
static inline V vor(V a, V b) { return {a.one | b.one, a.zero & b.zero}; }
static inline V vxor(V a, V b) {
  return {(a.one & b.zero) | (a.zero & b.one), (a.one & b.one) | (a.zero & b.zero)};
}
static inline bool vsame(V a, V b) { return a.one == b.one && a.zero == b.zero; }
static inline Word vdiffer(V good, V bad) { return (good.one & bad.zero) | (good.zero & bad.one); }
static inline V vforce(V a, int value, Word mask) {
  if (value) return {a.one | mask, a.zero & ~mask};
  return {a.one & ~mask, a.zero | mask};
}
// multiplexer with an unknown select: known where both data agree
static inline V vmux(V select, V when0, V when1) {
  return {(select.one & when1.one) | (select.zero & when0.one) | (when0.one & when1.one),
          (select.one & when1.zero) | (select.zero & when0.zero) | (when0.zero & when1.zero)};
}
// asynchronous controls of DFFASRHQN: SETN low gives QN 0, RESETN low QN 1
static inline V vasync(V setn, V resetn, V state) {
  return {setn.one & (resetn.zero | state.one), setn.zero | (state.zero & resetn.one)};
}
static inline int vbit(V a, int slot) {
  if ((a.one >> slot) & 1) return 1;
  if ((a.zero >> slot) & 1) return 0;
  return 2;
}
static inline void vset(V &a, int slot, int value) {
  Word bit = 1ull << slot;
  a.one &= ~bit;
  a.zero &= ~bit;
  if (value == 1) a.one |= bit;
  if (value == 0) a.zero |= bit;
}

[[noreturn]] static void fail(const string &message) {
  std::fprintf(stderr, "evaluator: %s\n", message.c_str());
  std::exit(2);
}

// ----------------------------------------------------------------------
// Pseudo-random loads, the same sequence as expand.py
// ----------------------------------------------------------------------
struct Random {
  uint64_t state;
  Word word = 0;
  int left = 0;
  Random(uint64_t seed, uint64_t pattern) : state(seed ^ (pattern * 0xD1B54A32D192ED03ull)) {}
  uint64_t next() {
    state += 0x9E3779B97F4A7C15ull;
    uint64_t z = state;
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
  }
  int bit() {
    if (left == 0) {
      word = next();
      left = 64;
    }
    int value = word & 1;
    word >>= 1;
    left--;
    return value;
  }
  uint64_t fresh() {
    left = 0;
    return next();
  }
};

// ----------------------------------------------------------------------
// Model
// ----------------------------------------------------------------------
enum Domain { CORE = 0, APB = 1, TAP = 2, NO_DOMAIN = 3 };
enum Sink { SINK_D, SINK_SE, SINK_SI, SINK_SETN, SINK_RESETN, SINK_ENA, SINK_MACRO, SINK_OUTPUT };

struct Op {
  int8_t code;  // 0 input, 1 const, 2 not, 3 and, 4 or, 5 xor
  int8_t argument;
};

struct Flop {
  string name;
  int q, d, se, si, setn, resetn, clk, domain, edge, chain, position, load_bit, load_invert, hidden;
  vector<int> gates;
};

struct Icg {
  string name;
  int ena, se, domain;
  vector<int> flops, macros;
};

struct MacroPins {
  vector<int> clk, ce, we, addr, wd, rd;  // single port; the register file uses the names below
  vector<int> ren, raddr, wen, waddr, wmask;
};

struct Macro {
  string name, type;
  int domain;
  bool regfile;
  vector<int> gates;
  MacroPins pins;
  int data_bits() const { return (int)pins.rd.size(); }
};

struct Chain {
  int index, length, scan_in, scan_out;
  vector<int> flops;
};

struct Model {
  string sha;
  int nets = 0;
  vector<string> net_names;
  vector<string> input_names, output_names;
  vector<int> input_nets, output_nets;
  std::unordered_map<string, int> input_index;
  vector<vector<Op>> programs;
  vector<int> gate_out, gate_program, gate_level, gate_offset, gate_inputs;
  vector<string> gate_cell;
  int depth = 0;
  vector<std::pair<int, int>> ties;
  vector<Icg> icgs;
  vector<Flop> flops;
  std::unordered_map<string, int> flop_index;
  vector<Macro> macros;
  vector<Chain> chains;
  vector<int> fanout_offset, fanout_gates;
  vector<int> sink_offset;
  vector<std::pair<int, int>> sinks;  // (kind, index)
  vector<int> async_flops;
  vector<char> is_clock_port_net;
  vector<int> flop_of_net;
  // fault sites
  struct Site {
    int kind;  // 0 net, 1 gate input, 2 flop pin, 3 icg pin, 4 clock, 5 none
    int a, b;
    vector<std::pair<int, int>> gate_pins;
    vector<int> blocked_flops, blocked_macros;
  };
  std::unordered_map<string, Site> sites;
};

static vector<string> split(const string &line) {
  vector<string> words;
  std::istringstream stream(line);
  string word;
  while (stream >> word) words.push_back(word);
  return words;
}

static int domain_of(const string &name) {
  if (name == "core_clk") return CORE;
  if (name == "apb_pclk") return APB;
  if (name == "tap_tck") return TAP;
  fail("unknown domain " + name);
}

static void read_model(const string &path, Model &model) {
  std::ifstream stream(path);
  if (!stream) fail("cannot read model " + path);
  string line;
  auto next = [&]() -> vector<string> {
    if (!std::getline(stream, line)) fail("model ends early: " + path);
    return split(line);
  };
  auto header = [&](const char *name) {
    auto words = next();
    if (words.size() < 2 || words[0] != name) fail(string("model: expected ") + name + " in " + line);
    return std::stoi(words[1]);
  };
  auto words = next();
  if (words.size() < 3 || words[0] != "flat" || words[1] != "1") fail("model: not a flat model");
  model.sha = words[2];
  model.nets = header("nets");
  for (int n = 0; n < model.nets; n++) model.net_names.push_back(next().at(1));
  int count = header("inputs");
  for (int i = 0; i < count; i++) {
    words = next();
    model.input_index[words[1]] = (int)model.input_names.size();
    model.input_names.push_back(words[1]);
    model.input_nets.push_back(std::stoi(words[2]));
  }
  count = header("outputs");
  for (int i = 0; i < count; i++) {
    words = next();
    model.output_names.push_back(words[1]);
    model.output_nets.push_back(std::stoi(words[2]));
  }
  count = header("programs");
  model.programs.resize(count);
  for (int i = 0; i < count; i++) {
    words = next();
    vector<Op> ops;
    for (size_t k = 3; k < words.size(); k++) {
      const string &token = words[k];
      if (token[0] == 'a') ops.push_back({0, (int8_t)std::stoi(token.substr(1))});
      else if (token[0] == 'c') ops.push_back({1, (int8_t)std::stoi(token.substr(1))});
      else if (token == "~") ops.push_back({2, 0});
      else if (token[0] == '&') ops.push_back({3, (int8_t)std::stoi(token.substr(1))});
      else if (token[0] == '|') ops.push_back({4, (int8_t)std::stoi(token.substr(1))});
      else if (token == "^") ops.push_back({5, 0});
      else fail("model: unknown program token " + token);
    }
    model.programs[std::stoi(words[1])] = ops;
  }
  count = header("gates");
  model.gate_offset.push_back(0);
  for (int g = 0; g < count; g++) {
    words = next();
    string cell = words[1];
    model.gate_cell.push_back(cell);
    model.gate_out.push_back(std::stoi(words[3]));
    model.gate_program.push_back(std::stoi(words[4]));
    int level = std::stoi(words[5]);
    model.gate_level.push_back(level);
    model.depth = std::max(model.depth, level + 1);
    int inputs = std::stoi(words[6]);
    for (int k = 0; k < inputs; k++) {
      string pin = words[7 + 2 * k];
      int net = std::stoi(words[8 + 2 * k]);
      model.gate_inputs.push_back(net);
      auto &site = model.sites[cell + "/" + pin];
      site.kind = 1;
      site.gate_pins.push_back({g, k});
    }
    model.gate_offset.push_back((int)model.gate_inputs.size());
    auto &site = model.sites[cell + "/" + words[2]];
    site.kind = 0;
    site.a = std::stoi(words[3]);
  }
  count = header("ties");
  for (int i = 0; i < count; i++) {
    words = next();
    if (words[0] == "u") {
      model.sites[words[1] + "/*"].kind = 5;
      continue;
    }
    model.ties.push_back({std::stoi(words[3]), std::stoi(words[4])});
    auto &site = model.sites[words[1] + "/" + words[2]];
    site.kind = 0;
    site.a = std::stoi(words[3]);
  }
  count = header("icgs");
  for (int i = 0; i < count; i++) {
    words = next();
    Icg icg;
    icg.name = words[1];
    icg.ena = std::stoi(words[2]);
    icg.se = std::stoi(words[3]);
    icg.domain = std::stoi(words[6]);
    if (std::stoi(words[7]) != 0) fail("model: a clock gate behind another is not supported");
    model.icgs.push_back(icg);
    model.sites[icg.name + "/ENA"] = {3, i, 0, {}, {}, {}};
    model.sites[icg.name + "/SE"] = {3, i, 1, {}, {}, {}};
  }
  count = header("flops");
  for (int i = 0; i < count; i++) {
    words = next();
    Flop flop;
    flop.name = words[1];
    flop.q = std::stoi(words[2]);
    flop.d = std::stoi(words[3]);
    flop.se = std::stoi(words[4]);
    flop.si = std::stoi(words[5]);
    flop.setn = std::stoi(words[6]);
    flop.resetn = std::stoi(words[7]);
    flop.clk = std::stoi(words[8]);
    flop.domain = std::stoi(words[9]);
    flop.edge = std::stoi(words[10]);
    flop.chain = std::stoi(words[11]);
    flop.position = std::stoi(words[12]);
    flop.load_bit = std::stoi(words[13]);
    flop.load_invert = std::stoi(words[14]);
    flop.hidden = std::stoi(words[15]);
    int gates = std::stoi(words[16]);
    for (int k = 0; k < gates; k++) flop.gates.push_back(std::stoi(words[17 + k]));
    if (flop.gates.size() > 1) fail("model: more than one clock gate on " + flop.name);
    for (int g : flop.gates) model.icgs[g].flops.push_back(i);
    if (flop.setn >= 0 || flop.resetn >= 0) model.async_flops.push_back(i);
    model.flop_index[flop.name] = i;
    model.sites[flop.name + "/QN"] = {0, flop.q, 0, {}, {}, {}};
    model.sites[flop.name + "/D"] = {2, i, SINK_D, {}, {}, {}};
    if (flop.se >= 0) model.sites[flop.name + "/SE"] = {2, i, SINK_SE, {}, {}, {}};
    if (flop.si >= 0) model.sites[flop.name + "/SI"] = {2, i, SINK_SI, {}, {}, {}};
    if (flop.setn >= 0) model.sites[flop.name + "/SETN"] = {2, i, SINK_SETN, {}, {}, {}};
    if (flop.resetn >= 0) model.sites[flop.name + "/RESETN"] = {2, i, SINK_RESETN, {}, {}, {}};
    Model::Site clock{4, 0, 0, {}, {i}, {}};
    model.sites[flop.name + "/CLK"] = clock;
    model.flops.push_back(flop);
  }
  count = header("latches");
  for (int i = 0; i < count; i++) next();
  count = header("macros");
  for (int i = 0; i < count; i++) {
    words = next();
    Macro macro;
    macro.name = words[1];
    macro.type = words[2];
    macro.domain = std::stoi(words[3]);
    macro.regfile = macro.type.find("regfile") != string::npos;
    int pins = std::stoi(words[4]);
    int gates = std::stoi(words[5]);
    for (int k = 0; k < gates; k++) macro.gates.push_back(std::stoi(words[6 + k]));
    if (!macro.gates.empty()) fail("model: gated macro clocks are not supported");
    for (int p = 0; p < pins; p++) {
      auto pin_words = next();
      vector<int> nets;
      int bits = std::stoi(pin_words[2]);
      for (int b = 0; b < bits; b++) nets.push_back(std::stoi(pin_words[3 + b]));
      const string &pin = pin_words[1];
      MacroPins &m = macro.pins;
      if (pin == "clk" || pin == "rclk" || pin == "wclk") m.clk.insert(m.clk.end(), nets.begin(), nets.end());
      else if (pin == "ce_in") m.ce = nets;
      else if (pin == "we_in") m.we = nets;
      else if (pin == "addr_in") m.addr = nets;
      else if (pin == "wd_in") m.wd = nets;
      else if (pin == "rd_out" || pin == "rdata_out") m.rd = nets;
      else if (pin == "ren_in") m.ren = nets;
      else if (pin == "raddr_in") m.raddr = nets;
      else if (pin == "wen_in") m.wen = nets;
      else if (pin == "waddr_in") m.waddr = nets;
      else if (pin == "wdata_in") m.wd = nets;
      else if (pin == "wmask_in") m.wmask = nets;
      else fail("model: unknown macro pin " + pin);
    }
    model.macros.push_back(macro);
  }
  count = header("chains");
  for (int i = 0; i < count; i++) {
    words = next();
    model.chains.push_back({std::stoi(words[1]), std::stoi(words[2]), std::stoi(words[3]), std::stoi(words[4]), {}});
  }
  for (size_t f = 0; f < model.flops.size(); f++) {
    const Flop &flop = model.flops[f];
    if (flop.chain < 0) fail("model: flop off the chains " + flop.name);
    model.chains[flop.chain].flops.push_back((int)f);
  }
  count = header("clockpins");
  for (int i = 0; i < count; i++) {
    words = next();
    Model::Site site{4, 0, 0, {}, {}, {}};
    int flops = std::stoi(words[3]);
    int macros = std::stoi(words[4]);
    for (int k = 0; k < flops; k++) site.blocked_flops.push_back(std::stoi(words[5 + k]));
    for (int k = 0; k < macros; k++) site.blocked_macros.push_back(std::stoi(words[5 + flops + k]));
    model.sites[words[1] + "/" + words[2]] = site;
  }
  if (next().at(0) != "end") fail("model: missing end");

  // fan-out of each net to data gates and to sinks
  vector<vector<int>> fanout(model.nets);
  int gate_count = (int)model.gate_out.size();
  for (int g = 0; g < gate_count; g++)
    for (int k = model.gate_offset[g]; k < model.gate_offset[g + 1]; k++)
      if (model.gate_inputs[k] >= 0) fanout[model.gate_inputs[k]].push_back(g);
  model.fanout_offset.push_back(0);
  for (int n = 0; n < model.nets; n++) {
    std::sort(fanout[n].begin(), fanout[n].end());
    fanout[n].erase(std::unique(fanout[n].begin(), fanout[n].end()), fanout[n].end());
    model.fanout_gates.insert(model.fanout_gates.end(), fanout[n].begin(), fanout[n].end());
    model.fanout_offset.push_back((int)model.fanout_gates.size());
  }
  vector<vector<std::pair<int, int>>> sinks(model.nets);
  for (size_t f = 0; f < model.flops.size(); f++) {
    const Flop &flop = model.flops[f];
    if (flop.d >= 0) sinks[flop.d].push_back({SINK_D, (int)f});
    if (flop.se >= 0) sinks[flop.se].push_back({SINK_SE, (int)f});
    if (flop.si >= 0) sinks[flop.si].push_back({SINK_SI, (int)f});
    if (flop.setn >= 0) sinks[flop.setn].push_back({SINK_SETN, (int)f});
    if (flop.resetn >= 0) sinks[flop.resetn].push_back({SINK_RESETN, (int)f});
  }
  for (size_t i = 0; i < model.icgs.size(); i++) {
    sinks[model.icgs[i].ena].push_back({SINK_ENA, (int)i});
    sinks[model.icgs[i].se].push_back({SINK_ENA, (int)i});
  }
  for (size_t m = 0; m < model.macros.size(); m++) {
    const MacroPins &p = model.macros[m].pins;
    for (const vector<int> *group : {&p.ce, &p.we, &p.addr, &p.wd, &p.ren, &p.raddr, &p.wen, &p.waddr, &p.wmask})
      for (int net : *group) sinks[net].push_back({SINK_MACRO, (int)m});
  }
  for (size_t o = 0; o < model.output_nets.size(); o++) sinks[model.output_nets[o]].push_back({SINK_OUTPUT, (int)o});
  model.sink_offset.push_back(0);
  for (int n = 0; n < model.nets; n++) {
    std::sort(sinks[n].begin(), sinks[n].end());
    sinks[n].erase(std::unique(sinks[n].begin(), sinks[n].end()), sinks[n].end());
    model.sinks.insert(model.sinks.end(), sinks[n].begin(), sinks[n].end());
    model.sink_offset.push_back((int)model.sinks.size());
  }
  model.flop_of_net.assign(model.nets, -1);
  for (size_t f = 0; f < model.flops.size(); f++) model.flop_of_net[model.flops[f].q] = (int)f;
  model.is_clock_port_net.assign(model.nets, 0);
  for (size_t i = 0; i < model.input_names.size(); i++) {
    const string &name = model.input_names[i];
    if (name == "core_clk" || name == "apb_pclk" || name == "tap_tck") model.is_clock_port_net[model.input_nets[i]] = 1;
  }
}

static inline V eval_program(const vector<Op> &ops, const V *inputs) {
  V stack[24];
  int top = 0;
  for (const Op &op : ops) {
    switch (op.code) {
      case 0: stack[top++] = inputs[op.argument]; break;
      case 1: stack[top++] = op.argument ? V1 : V0; break;
      case 2: stack[top - 1] = vnot(stack[top - 1]); break;
      case 3: {
        V value = stack[top - op.argument];
        for (int k = 1; k < op.argument; k++) value = vand(value, stack[top - op.argument + k]);
        top -= op.argument;
        stack[top++] = value;
        break;
      }
      case 4: {
        V value = stack[top - op.argument];
        for (int k = 1; k < op.argument; k++) value = vor(value, stack[top - op.argument + k]);
        top -= op.argument;
        stack[top++] = value;
        break;
      }
      default: {
        V value = vxor(stack[top - 2], stack[top - 1]);
        top -= 2;
        stack[top++] = value;
      }
    }
  }
  return stack[0];
}

// ----------------------------------------------------------------------
// Patterns
// ----------------------------------------------------------------------
enum Kind { STUCK = 0, TRANSITION = 1, MACRO = 2, FLUSH = 3 };

struct Pattern {
  int number, kind, domain;
  vector<vector<int8_t>> load;  // scan_in bits of each chain, first shifted first
  vector<int8_t> inputs;        // value of each input port bit, 2 for unknown
};

struct PatternSet {
  string sha;
  uint64_t load_seed = 0;
  vector<Pattern> patterns;
};

static int kind_of(const string &word) {
  if (word == "stuck") return STUCK;
  if (word == "transition") return TRANSITION;
  if (word == "macro") return MACRO;
  fail("unknown pattern kind " + word);
}

static bool is_reset(const string &name) {
  return name == "core_rst_n" || name == "apb_presetn" || name == "tap_trst_n";
}
static bool is_fixed(const string &name) {
  return name == "scan_mode" || name == "scan_en" || name == "core_clk" || name == "apb_pclk" || name == "tap_tck" ||
         name.rfind("scan_in[", 0) == 0;
}

static void fixed_inputs(const Model &model, Pattern &pattern) {
  for (size_t i = 0; i < model.input_names.size(); i++) {
    const string &name = model.input_names[i];
    if (name == "scan_mode") pattern.inputs[i] = 1;
    else if (name == "scan_en" || name == "core_clk" || name == "apb_pclk" || name == "tap_tck") pattern.inputs[i] = 0;
    else if (name.rfind("scan_in[", 0) == 0) pattern.inputs[i] = 2;
  }
}

static void random_pattern(const Model &model, uint64_t seed, Pattern &pattern) {
  Random random(seed, (uint64_t)pattern.number);
  pattern.load.assign(model.chains.size(), {});
  for (size_t c = 0; c < model.chains.size(); c++) {
    pattern.load[c].resize(model.chains[c].length);
    for (int u = 0; u < model.chains[c].length; u++) pattern.load[c][u] = (int8_t)random.bit();
  }
  pattern.inputs.assign(model.input_names.size(), 0);
  for (size_t i = 0; i < model.input_names.size(); i++) {
    const string &name = model.input_names[i];
    if (is_fixed(name) || is_reset(name)) continue;
    pattern.inputs[i] = (int8_t)random.bit();
  }
  uint64_t resets = random.fresh();
  const char *names[3] = {"core_rst_n", "apb_presetn", "tap_trst_n"};
  for (int r = 0; r < 3; r++) {
    auto found = model.input_index.find(names[r]);
    if (found == model.input_index.end()) continue;
    pattern.inputs[found->second] = ((resets >> (4 * r)) & 15) == 0 ? 0 : 1;
  }
  fixed_inputs(model, pattern);
}

static void care_pattern(const Model &model, const vector<std::pair<string, int>> &cares, Pattern &pattern) {
  pattern.load.assign(model.chains.size(), {});
  for (size_t c = 0; c < model.chains.size(); c++) pattern.load[c].assign(model.chains[c].length, -1);
  pattern.inputs.assign(model.input_names.size(), -1);
  for (const auto &care : cares) {
    auto flop = model.flop_index.find(care.first);
    if (flop != model.flop_index.end()) {
      const Flop &f = model.flops[flop->second];
      int8_t bit = (int8_t)(care.second ^ f.load_invert);
      int8_t &slot = pattern.load[f.chain][f.load_bit];
      if (slot >= 0 && slot != bit) fail("pattern " + std::to_string(pattern.number) + ": care bits conflict at " + care.first);
      slot = bit;
      continue;
    }
    auto input = model.input_index.find(care.first);
    if (input == model.input_index.end())
      fail("pattern " + std::to_string(pattern.number) + ": unknown care name " + care.first);
    const string &name = care.first;
    bool fixed = is_fixed(name) && name != "scan_mode" && name != "scan_en";
    if ((name == "scan_mode" && care.second != 1) || (name == "scan_en" && care.second != 0) || fixed)
      fail("pattern " + std::to_string(pattern.number) + ": care bit on fixed input " + name);
    pattern.inputs[input->second] = (int8_t)care.second;
  }
  // fill repeat: a free bit repeats the bit shifted before it
  for (auto &load : pattern.load) {
    int8_t first = 0;
    for (int8_t bit : load)
      if (bit >= 0) {
        first = bit;
        break;
      }
    int8_t previous = first;
    for (auto &bit : load) {
      if (bit < 0) bit = previous;
      previous = bit;
    }
  }
  for (size_t i = 0; i < model.input_names.size(); i++)
    if (pattern.inputs[i] < 0) pattern.inputs[i] = is_reset(model.input_names[i]) ? 1 : 0;
  fixed_inputs(model, pattern);
}

static void read_patterns(const string &path, const Model &model, PatternSet &set, bool check_sha) {
  std::ifstream stream(path);
  if (!stream) fail("cannot read patterns " + path);
  string line;
  bool formatted = false;
  while (std::getline(stream, line)) {
    auto words = split(line);
    if (words.empty() || words[0][0] == '#') continue;
    if (words[0] == "format") {
      if (words.size() != 2 || words[1] != "1") fail("patterns: unknown format");
      formatted = true;
    } else if (words[0] == "chains") {
      set.sha = words.at(1);
    } else if (words[0] == "seed") {
      if (words.at(1) == "load_seed") set.load_seed = std::stoull(words.at(2), nullptr, 0);
    } else if (words[0] == "fill") {
      if (words.at(1) != "repeat") fail("patterns: unknown fill " + words[1]);
    } else if (words[0] == "pattern") {
      Pattern pattern;
      pattern.number = std::stoi(words.at(1));
      const string &type = words.at(2);
      if (type == "flush") {
        pattern.kind = FLUSH;
        pattern.domain = CORE;
        set.patterns.push_back(pattern);
        continue;
      }
      pattern.kind = kind_of(words.at(3));
      pattern.domain = domain_of(words.at(4));
      if (pattern.kind != STUCK && pattern.domain != CORE) fail("patterns: transition and macro patterns pulse core_clk");
      if (type == "random") {
        random_pattern(model, set.load_seed, pattern);
      } else if (type == "care") {
        int count = std::stoi(words.at(5));
        vector<std::pair<string, int>> cares;
        for (int k = 0; k < count; k++) {
          if (!std::getline(stream, line)) fail("patterns: care lines end early");
          auto care = split(line);
          if (care.size() != 2) fail("patterns: bad care line " + line);
          cares.push_back({care[0], std::stoi(care[1])});
        }
        care_pattern(model, cares, pattern);
      } else {
        fail("patterns: unknown pattern type " + type);
      }
      set.patterns.push_back(pattern);
    } else {
      fail("patterns: unknown line " + line);
    }
  }
  if (!formatted) fail("patterns: no format line in " + path);
  if (check_sha && set.sha != model.sha) fail("patterns: chain order differs from the netlist (chains sha)");
}

// ----------------------------------------------------------------------
// Macro state: the words written by this pattern's own pulses
// ----------------------------------------------------------------------
struct Write {
  Word valid;
  vector<int16_t> address;  // per slot
  vector<V> data, mask;
};

struct MacroState {
  vector<Write> writes;
  vector<V> read;  // read register, one value a data bit
};

static int read_address(const vector<int> &nets, const V *values, int slot) {
  int address = 0;
  for (size_t b = 0; b < nets.size(); b++) {
    int bit = vbit(values[nets[b]], slot);
    if (bit == 2) return -1;
    address |= bit << b;
  }
  return address;
}

// One rising clock edge of a macro, inputs taken from values.
static void macro_edge(const Macro &macro, const V *values, const MacroState &before, MacroState &after, Word active) {
  after = before;
  const MacroPins &p = macro.pins;
  int bits = macro.data_bits();
  Write write;
  write.valid = 0;
  write.address.assign(64, -1);
  bool any_write = false;
  Word poison = 0;
  for (int slot = 0; slot < 64; slot++) {
    if (!((active >> slot) & 1)) continue;
    int read_enable, write_enable;
    int read_at, write_at;
    if (macro.regfile) {
      read_enable = vbit(values[p.ren[0]], slot);
      write_enable = vbit(values[p.wen[0]], slot);
      read_at = read_address(p.raddr, values, slot);
      write_at = read_address(p.waddr, values, slot);
    } else {
      int ce = vbit(values[p.ce[0]], slot);
      int we = vbit(values[p.we[0]], slot);
      read_enable = (ce == 0 || we == 1) ? 0 : (ce == 1 && we == 0) ? 1 : 2;
      write_enable = (ce == 0 || we == 0) ? 0 : (ce == 1 && we == 1) ? 1 : 2;
      read_at = write_at = read_address(p.addr, values, slot);
    }
    if (read_enable == 1 && read_at >= 0) {
      for (int b = 0; b < bits; b++) {
        int value = 2;
        for (const Write &w : before.writes) {
          if (!((w.valid >> slot) & 1) || w.address[slot] != read_at) continue;
          int m = vbit(w.mask[b], slot);
          if (m == 1) value = vbit(w.data[b], slot);
          else if (m == 2) value = 2;
        }
        vset(after.read[b], slot, value);
      }
    } else if (read_enable != 0) {
      for (int b = 0; b < bits; b++) vset(after.read[b], slot, 2);
    }
    if (write_enable == 1 && write_at >= 0) {
      write.valid |= 1ull << slot;
      write.address[slot] = (int16_t)write_at;
      any_write = true;
    } else if (write_enable != 0) {
      poison |= 1ull << slot;
    }
  }
  if (poison)
    for (Write &w : after.writes) w.valid &= ~poison;
  if (any_write) {
    write.data.resize(bits);
    write.mask.resize(bits);
    for (int b = 0; b < bits; b++) {
      write.data[b] = values[p.wd[b]];
      write.mask[b] = macro.regfile ? values[p.wmask[b]] : V1;
    }
    after.writes.push_back(write);
  }
}

static bool macro_same(const MacroState &a, const MacroState &b) {
  if (a.writes.size() != b.writes.size()) return false;
  for (size_t b2 = 0; b2 < a.read.size(); b2++)
    if (!vsame(a.read[b2], b.read[b2])) return false;
  for (size_t w = 0; w < a.writes.size(); w++) {
    const Write &x = a.writes[w], &y = b.writes[w];
    if (x.valid != y.valid || x.address != y.address) return false;
    for (size_t k = 0; k < x.data.size(); k++)
      if (!vsame(x.data[k], y.data[k]) || !vsame(x.mask[k], y.mask[k])) return false;
  }
  return true;
}

// ----------------------------------------------------------------------
// Good machine of a block of up to 64 patterns of one kind and domain
// ----------------------------------------------------------------------
struct Event {
  int domain, edge;
};

static vector<Event> events_of(const Model &model, int kind, int domain, bool capture) {
  vector<Event> events;
  if (!capture) return events;
  int pulses = kind == STUCK ? 1 : kind == TRANSITION ? 2 : 3;
  bool falling = false;
  for (const Flop &f : model.flops)
    if (f.domain == domain && f.edge == 1) falling = true;
  for (int p = 0; p < pulses; p++) {
    events.push_back({domain, 0});
    if (falling) events.push_back({domain, 1});
  }
  return events;
}

struct Block {
  int kind, domain, count;
  Word active;
  vector<int> patterns;                 // indices into the pattern set
  vector<Event> events;
  vector<vector<V>> values;             // frame k: net values before event k; last: after the last event
  vector<vector<V>> state;              // flop state (captured, before asynchronous controls) of frame k
  vector<vector<MacroState>> macro;     // macro state of frame k
  vector<V> final_state;                // observed state after the last event
  bool strobe;                          // outputs strobed in frame 0
  int observe_domain;
};

static void evaluate_frame(const Model &model, vector<V> &values, const vector<V> &state,
                           const vector<MacroState> &macros, const vector<V> &inputs) {
  for (size_t i = 0; i < model.input_nets.size(); i++) values[model.input_nets[i]] = inputs[i];
  for (const auto &tie : model.ties) values[tie.first] = tie.second ? V1 : V0;
  for (size_t f = 0; f < model.flops.size(); f++) values[model.flops[f].q] = state[f];
  for (size_t m = 0; m < model.macros.size(); m++) {
    const Macro &macro = model.macros[m];
    for (size_t b = 0; b < macro.pins.rd.size(); b++) values[macro.pins.rd[b]] = macros[m].read[b];
  }
  V in[16];
  int gates = (int)model.gate_out.size();
  for (int pass = 0; pass < 3; pass++) {
    for (int g = 0; g < gates; g++) {
      int offset = model.gate_offset[g];
      int count = model.gate_offset[g + 1] - offset;
      for (int k = 0; k < count; k++) {
        int net = model.gate_inputs[offset + k];
        in[k] = net >= 0 ? values[net] : VX;
      }
      values[model.gate_out[g]] = eval_program(model.programs[model.gate_program[g]], in);
    }
    bool changed = false;
    for (int f : model.async_flops) {
      const Flop &flop = model.flops[f];
      V setn = flop.setn >= 0 ? values[flop.setn] : V1;
      V resetn = flop.resetn >= 0 ? values[flop.resetn] : V1;
      V q = vasync(setn, resetn, state[f]);
      if (!vsame(q, values[flop.q])) {
        values[flop.q] = q;
        changed = true;
      }
    }
    if (!changed) return;
  }
  fail("asynchronous controls do not settle");
}

static inline V clock_enable(const Model &model, const Flop &flop, const vector<V> &values) {
  if (flop.gates.empty()) return V1;
  const Icg &icg = model.icgs[flop.gates[0]];
  return vor(values[icg.ena], values[icg.se]);
}

static inline V flop_data(const Flop &flop, V d, V se, V si) {
  if (flop.se < 0) return vnot(d);
  return vnot(vmux(se, d, si));
}

static inline V flop_next(V enable, V data, V current) { return vmux(enable, current, data); }

static void simulate_good(const Model &model, const PatternSet &set, Block &block, bool capture) {
  int flops = (int)model.flops.size();
  block.events = events_of(model, block.kind, block.domain, capture);
  int frames = (int)block.events.size() + 1;
  block.values.assign(frames, vector<V>(model.nets, VX));
  block.state.assign(frames, vector<V>(flops, VX));
  block.macro.assign(frames, vector<MacroState>(model.macros.size()));
  block.strobe = block.kind != TRANSITION;
  block.observe_domain = block.kind == STUCK ? block.domain : CORE;

  // load
  vector<V> inputs(model.input_nets.size(), V0);
  for (int s = 0; s < block.count; s++) {
    const Pattern &pattern = set.patterns[block.patterns[s]];
    for (int f = 0; f < flops; f++) {
      const Flop &flop = model.flops[f];
      vset(block.state[0][f], s, pattern.load[flop.chain][flop.load_bit] ^ flop.load_invert);
    }
    for (size_t i = 0; i < inputs.size(); i++) vset(inputs[i], s, pattern.inputs[i]);
  }
  for (size_t m = 0; m < model.macros.size(); m++) block.macro[0][m].read.assign(model.macros[m].data_bits(), VX);

  for (int k = 0; k < frames; k++) {
    evaluate_frame(model, block.values[k], block.state[k], block.macro[k], inputs);
    if (k == frames - 1) break;
    const Event &event = block.events[k];
    const vector<V> &values = block.values[k];
    for (int f = 0; f < flops; f++) {
      const Flop &flop = model.flops[f];
      V current = values[flop.q];
      if (flop.domain == event.domain && flop.edge == event.edge) {
        V data = flop_data(flop, values[flop.d], flop.se >= 0 ? values[flop.se] : V0, flop.si >= 0 ? values[flop.si] : VX);
        block.state[k + 1][f] = flop_next(clock_enable(model, flop, values), data, current);
      } else {
        block.state[k + 1][f] = current;
      }
    }
    for (size_t m = 0; m < model.macros.size(); m++) {
      const Macro &macro = model.macros[m];
      if (macro.domain == event.domain && event.edge == 0)
        macro_edge(macro, values.data(), block.macro[k][m], block.macro[k + 1][m], block.active);
      else
        block.macro[k + 1][m] = block.macro[k][m];
    }
  }
  block.final_state.resize(flops);
  for (int f = 0; f < flops; f++) block.final_state[f] = block.values[frames - 1][model.flops[f].q];
}

// ----------------------------------------------------------------------
// Faults
// ----------------------------------------------------------------------
enum FaultType { SA0 = 0, SA1 = 1, STR = 2, STF = 3 };

struct Fault {
  string name;
  int type;
  const Model::Site *site;
  int detected_by = -1;  // pattern number
};

static int type_of(const string &word) {
  if (word == "sa0") return SA0;
  if (word == "sa1") return SA1;
  if (word == "str") return STR;
  if (word == "stf") return STF;
  fail("unknown fault type " + word);
}

static void read_faults(const string &path, const Model &model, vector<Fault> &faults) {
  std::ifstream stream(path);
  if (!stream) fail("cannot read faults " + path);
  string line;
  while (std::getline(stream, line)) {
    auto words = split(line);
    if (words.empty() || words[0][0] == '#') continue;
    if (words.size() < 2) fail("faults: bad line " + line);
    Fault fault;
    fault.name = words[0];
    fault.type = type_of(words[1]);
    auto found = model.sites.find(words[0]);
    if (found == model.sites.end()) {
      auto slash = words[0].rfind('/');
      found = model.sites.find(words[0].substr(0, slash) + "/*");
      if (found == model.sites.end()) fail("faults: no such pin " + words[0]);
    }
    fault.site = &found->second;
    faults.push_back(fault);
  }
}

// the site's net for activation checks
static int site_net(const Model &model, const Model::Site &site) {
  switch (site.kind) {
    case 0: return site.a;
    case 1: return model.gate_inputs[model.gate_offset[site.gate_pins[0].first] + site.gate_pins[0].second];
    case 2: {
      const Flop &flop = model.flops[site.a];
      switch (site.b) {
        case SINK_D: return flop.d;
        case SINK_SE: return flop.se;
        case SINK_SI: return flop.si;
        case SINK_SETN: return flop.setn;
        default: return flop.resetn;
      }
    }
    case 3: return site.b == 0 ? model.icgs[site.a].ena : model.icgs[site.a].se;
    default: return -1;
  }
}

struct Workspace {
  vector<V> value;
  vector<uint32_t> stamp;
  vector<uint32_t> queued;
  vector<vector<int>> bucket;
  vector<int> changed;
  uint32_t now = 0;
  uint32_t diff_id = 0;
  vector<V> flop_state;
  vector<uint32_t> flop_stamp;
  vector<int> flop_diff, next_diff;
  vector<uint32_t> candidate_stamp;
  vector<int> candidates;
  vector<V> candidate_value;
  vector<MacroState> macro_state, macro_next;
  vector<char> macro_faulty, macro_touched;
  uint64_t gate_evaluations = 0;

  explicit Workspace(const Model &model) {
    value.assign(model.nets, VX);
    stamp.assign(model.nets, 0);
    queued.assign(model.gate_out.size(), 0);
    bucket.assign(model.depth + 1, {});
    flop_state.assign(model.flops.size(), VX);
    flop_stamp.assign(model.flops.size(), 0);
    candidate_stamp.assign(model.flops.size(), 0);
    macro_state.resize(model.macros.size());
    macro_next.resize(model.macros.size());
    macro_faulty.assign(model.macros.size(), 0);
    macro_touched.assign(model.macros.size(), 0);
  }
};

struct Injection {
  int kind;      // site kind
  int value;     // forced value
  Word mask;     // patterns in which the fault acts
  const Model::Site *site;
};

// Propagate the differences of one frame. Returns nothing; ws.changed lists nets that differ.
static void propagate(const Model &model, const vector<V> &good, Workspace &ws, const Injection &injection,
                      int first_level) {
  V in[16];
  for (int level = first_level; level <= model.depth; level++) {
    auto &list = ws.bucket[level];
    for (size_t i = 0; i < list.size(); i++) {
      int g = list[i];
      int offset = model.gate_offset[g];
      int count = model.gate_offset[g + 1] - offset;
      for (int k = 0; k < count; k++) {
        int net = model.gate_inputs[offset + k];
        in[k] = net < 0 ? VX : (ws.stamp[net] == ws.now ? ws.value[net] : good[net]);
      }
      if (injection.kind == 1 && injection.mask)
        for (const auto &gp : injection.site->gate_pins)
          if (gp.first == g) in[gp.second] = vforce(in[gp.second], injection.value, injection.mask);
      V out = eval_program(model.programs[model.gate_program[g]], in);
      ws.gate_evaluations++;
      int net = model.gate_out[g];
      if (injection.kind == 0 && injection.mask && injection.site->a == net) out = vforce(out, injection.value, injection.mask);
      V before = ws.stamp[net] == ws.now ? ws.value[net] : good[net];
      if (vsame(out, before)) continue;
      if (ws.stamp[net] != ws.now) ws.changed.push_back(net);
      ws.stamp[net] = ws.now;
      ws.value[net] = out;
      for (int j = model.fanout_offset[net]; j < model.fanout_offset[net + 1]; j++) {
        int h = model.fanout_gates[j];
        if (ws.queued[h] != ws.now) {
          ws.queued[h] = ws.now;
          ws.bucket[model.gate_level[h]].push_back(h);
        }
      }
    }
    list.clear();
  }
}

static inline void seed_net(const Model &model, const vector<V> &good, Workspace &ws, int net, V value) {
  V before = ws.stamp[net] == ws.now ? ws.value[net] : good[net];
  if (vsame(before, value)) return;
  if (ws.stamp[net] != ws.now) ws.changed.push_back(net);
  ws.stamp[net] = ws.now;
  ws.value[net] = value;
  for (int j = model.fanout_offset[net]; j < model.fanout_offset[net + 1]; j++) {
    int h = model.fanout_gates[j];
    if (ws.queued[h] != ws.now) {
      ws.queued[h] = ws.now;
      ws.bucket[model.gate_level[h]].push_back(h);
    }
  }
}

static inline V faulty_value(const Workspace &ws, const vector<V> &good, int net) {
  if (net < 0) return VX;
  return ws.stamp[net] == ws.now ? ws.value[net] : good[net];
}

// Simulate one fault on one block; returns the patterns that detect it.
static Word simulate_fault(const Model &model, const Block &block, const Fault &fault, Workspace &ws) {
  const Model::Site &site = *fault.site;
  if (site.kind == 5) return 0;
  bool transition = fault.type >= STR;
  int forced = (fault.type == SA1 || fault.type == STF) ? 1 : 0;
  // Transition faults act between consecutive at-speed core_clk pulses,
  // so macro patterns (write, read, capture) test them as well.
  if (transition && (site.kind == 4 || block.kind == STUCK)) return 0;
  int frames = (int)block.events.size();
  if (frames == 0 && transition) return 0;
  int net = site_net(model, site);

  // activation
  vector<Word> mask(frames + 1, 0);
  Word any = 0;
  for (int k = 0; k <= frames && k < (int)block.values.size(); k++) {
    if (transition) {
      if (k < 1 || k >= frames || net < 0) continue;
      V before = block.values[k - 1][net], after = block.values[k][net];
      mask[k] = forced == 0 ? (before.zero & after.one) : (before.one & after.zero);
    } else if (site.kind == 4) {
      mask[k] = ALL;
    } else {
      V good = block.values[k][net];
      mask[k] = forced ? ~good.one : ~good.zero;
    }
    mask[k] &= block.active;
    any |= mask[k];
  }
  if (!any) return 0;

  bool own_unload = site.kind == 0 && !transition && model.flop_of_net[site.a] >= 0;
  ws.flop_diff.clear();
  ws.diff_id++;
  for (size_t m = 0; m < model.macros.size(); m++) ws.macro_faulty[m] = 0;
  Word detected = 0;
  int last = frames == 0 ? 0 : frames - 1;

  for (int k = 0; k <= last; k++) {
    const vector<V> &good = block.values[k];
    ws.now++;
    ws.changed.clear();
    Injection injection{site.kind, forced, mask[k], &site};

    // state and macro differences carried into this frame
    for (int f : ws.flop_diff) {
      const Flop &flop = model.flops[f];
      V value = ws.flop_state[f];
      if (flop.setn >= 0 || flop.resetn >= 0) value = vasync(faulty_value(ws, good, flop.setn), faulty_value(ws, good, flop.resetn), value);
      seed_net(model, good, ws, flop.q, value);
    }
    for (size_t m = 0; m < model.macros.size(); m++) {
      if (!ws.macro_faulty[m]) continue;
      const Macro &macro = model.macros[m];
      for (size_t b = 0; b < macro.pins.rd.size(); b++) seed_net(model, good, ws, macro.pins.rd[b], ws.macro_state[m].read[b]);
    }
    // the fault itself
    if (injection.mask) {
      if (site.kind == 0) {
        V value = vforce(faulty_value(ws, good, site.a), forced, injection.mask);
        seed_net(model, good, ws, site.a, value);
      } else if (site.kind == 1) {
        for (const auto &gp : site.gate_pins) {
          int g = gp.first;
          if (ws.queued[g] != ws.now) {
            ws.queued[g] = ws.now;
            ws.bucket[model.gate_level[g]].push_back(g);
          }
        }
      }
    }
    propagate(model, good, ws, injection, 0);

    // asynchronous controls seen by the faulty machine
    for (int pass = 0; pass < 3; pass++) {
      bool again = false;
      for (int f : model.async_flops) {
        const Flop &flop = model.flops[f];
        V setn = faulty_value(ws, good, flop.setn);
        V resetn = faulty_value(ws, good, flop.resetn);
        if (injection.kind == 2 && injection.site->a == f && injection.mask) {
          if (injection.site->b == SINK_SETN) setn = vforce(setn, forced, injection.mask);
          if (injection.site->b == SINK_RESETN) resetn = vforce(resetn, forced, injection.mask);
        }
        V state = ws.flop_stamp[f] == ws.diff_id ? ws.flop_state[f] : block.state[k][f];
        V q = vasync(setn, resetn, state);
        if (site.kind == 0 && site.a == flop.q && injection.mask) q = vforce(q, forced, injection.mask);
        V now = faulty_value(ws, good, flop.q);
        if (!vsame(q, now)) {
          seed_net(model, good, ws, flop.q, q);
          again = true;
        }
      }
      if (!again) break;
      propagate(model, good, ws, injection, 0);
    }

    // output strobe before the first pulse
    if (k == 0 && block.strobe) {
      for (int n : ws.changed)
        for (int j = model.sink_offset[n]; j < model.sink_offset[n + 1]; j++)
          if (model.sinks[j].first == SINK_OUTPUT) detected |= vdiffer(good[n], ws.value[n]);
    }
    if (frames == 0) break;

    // the capture edge
    const Event &event = block.events[k];
    ws.candidates.clear();
    uint32_t mark = ws.now;
    auto add = [&](int f) {
      if (ws.candidate_stamp[f] != mark) {
        ws.candidate_stamp[f] = mark;
        ws.candidates.push_back(f);
      }
    };
    for (int f : ws.flop_diff) add(f);
    for (int n : ws.changed) {
      for (int j = model.sink_offset[n]; j < model.sink_offset[n + 1]; j++) {
        int kind = model.sinks[j].first, index = model.sinks[j].second;
        if (kind <= SINK_RESETN) add(index);
        else if (kind == SINK_ENA)
          for (int f : model.icgs[index].flops) add(f);
        else if (kind == SINK_MACRO)
          ws.macro_touched[index] = 1;
      }
    }
    if (site.kind == 2) add(site.a);
    if (site.kind == 3)
      for (int f : model.icgs[site.a].flops) add(f);
    if (site.kind == 4)
      for (int f : site.blocked_flops) add(f);
    for (int f : model.async_flops) add(f);

    ws.next_diff.clear();
    const vector<V> &good_next = block.state[k + 1];
    for (int f : ws.candidates) {
      const Flop &flop = model.flops[f];
      V current = faulty_value(ws, good, flop.q);
      V next = current;
      if (flop.domain == event.domain && flop.edge == event.edge) {
        V d = faulty_value(ws, good, flop.d);
        V se = flop.se >= 0 ? faulty_value(ws, good, flop.se) : V0;
        V si = flop.si >= 0 ? faulty_value(ws, good, flop.si) : VX;
        V enable = V1;
        if (!flop.gates.empty()) {
          const Icg &icg = model.icgs[flop.gates[0]];
          V ena = faulty_value(ws, good, icg.ena);
          V tse = faulty_value(ws, good, icg.se);
          if (site.kind == 3 && site.a == flop.gates[0] && injection.mask) {
            if (site.b == 0) ena = vforce(ena, forced, injection.mask);
            else tse = vforce(tse, forced, injection.mask);
          }
          enable = vor(ena, tse);
        }
        if (site.kind == 2 && site.a == f && injection.mask) {
          if (site.b == SINK_D) d = vforce(d, forced, injection.mask);
          else if (site.b == SINK_SE) se = vforce(se, forced, injection.mask);
          else if (site.b == SINK_SI) si = vforce(si, forced, injection.mask);
        }
        if (site.kind == 4) {
          for (int b : site.blocked_flops)
            if (b == f) enable = V0;
        }
        next = flop_next(enable, flop_data(flop, d, se, si), current);
      }
      if (!vsame(next, good_next[f])) ws.next_diff.push_back(f);
      ws.candidate_value.push_back(next);
    }
    ws.diff_id++;
    for (size_t i = 0, j = 0; i < ws.candidates.size(); i++) {
      int f = ws.candidates[i];
      if (j < ws.next_diff.size() && ws.next_diff[j] == f) {
        ws.flop_state[f] = ws.candidate_value[i];
        ws.flop_stamp[f] = ws.diff_id;
        j++;
      }
    }
    ws.candidate_value.clear();
    // flops of other edges keep a difference that is already there
    std::swap(ws.flop_diff, ws.next_diff);

    // macros
    for (size_t m = 0; m < model.macros.size(); m++) {
      const Macro &macro = model.macros[m];
      bool blocked = false;
      if (site.kind == 4)
        for (int b : site.blocked_macros)
          if (b == (int)m) blocked = true;
      if (!ws.macro_touched[m] && !ws.macro_faulty[m] && !blocked) continue;
      ws.macro_touched[m] = 0;
      if (!(macro.domain == event.domain && event.edge == 0)) continue;
      const MacroState &before = ws.macro_faulty[m] ? ws.macro_state[m] : block.macro[k][m];
      if (blocked) {
        ws.macro_next[m] = before;
      } else {
        // faulty inputs of this macro
        static thread_local vector<V> local;
        if ((int)local.size() != model.nets) local.assign(model.nets, VX);
        const MacroPins &p = macro.pins;
        for (const vector<int> *group : {&p.ce, &p.we, &p.addr, &p.wd, &p.ren, &p.raddr, &p.wen, &p.waddr, &p.wmask})
          for (int n : *group) local[n] = faulty_value(ws, good, n);
        macro_edge(macro, local.data(), before, ws.macro_next[m], block.active);
      }
      if (macro_same(ws.macro_next[m], block.macro[k + 1][m])) {
        ws.macro_faulty[m] = 0;
      } else {
        ws.macro_state[m] = ws.macro_next[m];
        ws.macro_faulty[m] = 1;
      }
    }

    bool pending = !ws.flop_diff.empty();
    for (size_t m = 0; m < model.macros.size(); m++) pending = pending || ws.macro_faulty[m];
    bool later = false;
    for (int j = k + 1; j <= last; j++) later = later || mask[j];
    if (!pending && !later && !own_unload) return detected & block.active;
  }

  // observation after the last pulse
  for (int f : ws.flop_diff) {
    const Flop &flop = model.flops[f];
    if (flop.hidden || flop.domain != block.observe_domain) continue;
    V bad = ws.flop_state[f];
    V good = block.state[frames][f];
    Word seen = ALL;
    if (flop.setn >= 0 || flop.resetn >= 0) {
      V final = block.final_state[f];
      seen = (final.one & good.one) | (final.zero & good.zero);
    }
    detected |= vdiffer(good, bad) & seen;
  }
  // a stuck output pin of a flop is seen in its own unload bit
  if (site.kind == 0 && !transition && model.flop_of_net[site.a] >= 0) {
    int f = model.flop_of_net[site.a];
    const Flop &flop = model.flops[f];
    if (!flop.hidden && flop.domain == block.observe_domain) {
      V good = block.state[frames][f];
      V bad = vforce(ws.flop_stamp[f] == ws.diff_id ? ws.flop_state[f] : good, forced, ALL);
      Word seen = ALL;
      if (flop.setn >= 0 || flop.resetn >= 0) {
        V final = block.final_state[f];
        seen = (final.one & good.one) | (final.zero & good.zero);
      }
      detected |= vdiffer(good, bad) & seen;
    }
  }
  return detected & block.active;
}

// ----------------------------------------------------------------------
// Command line
// ----------------------------------------------------------------------
struct Options {
  string model, patterns, faults, detected, undetected, good, toggles, curve, net_stats;
  int threads = 4;
  bool capture = true;
  bool check_sha = true;
  int limit = -1;
};

static void usage() {
  std::fprintf(stderr,
               "usage: evaluator --model FLAT --patterns PAT [--faults FILE --detected OUT --undetected OUT]\n"
               "                 [--good OUT] [--toggles OUT] [--curve OUT] [--threads N] [--limit N]\n"
               "                 [--no-capture] [--no-sha-check]\n");
  std::exit(2);
}

static double seconds_since(std::chrono::steady_clock::time_point start) {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

static char value_char(V v, int slot) {
  int bit = vbit(v, slot);
  return bit == 2 ? 'X' : (char)('0' + bit);
}

int main(int argc, char **argv) {
  Options options;
  for (int i = 1; i < argc; i++) {
    string arg = argv[i];
    auto value = [&]() -> string {
      if (i + 1 >= argc) usage();
      return argv[++i];
    };
    if (arg == "--model") options.model = value();
    else if (arg == "--patterns") options.patterns = value();
    else if (arg == "--faults") options.faults = value();
    else if (arg == "--detected") options.detected = value();
    else if (arg == "--undetected") options.undetected = value();
    else if (arg == "--good") options.good = value();
    else if (arg == "--toggles") options.toggles = value();
    else if (arg == "--curve") options.curve = value();
    else if (arg == "--net-stats") options.net_stats = value();
    else if (arg == "--threads") options.threads = std::stoi(value());
    else if (arg == "--limit") options.limit = std::stoi(value());
    else if (arg == "--no-capture") options.capture = false;
    else if (arg == "--no-sha-check") options.check_sha = false;

    else usage();
  }
  if (options.model.empty() || options.patterns.empty()) usage();
  auto started = std::chrono::steady_clock::now();

  Model model;
  read_model(options.model, model);
  PatternSet set;
  read_patterns(options.patterns, model, set, options.check_sha);
  if (options.limit >= 0 && (int)set.patterns.size() > options.limit) set.patterns.resize(options.limit);
  double read_seconds = seconds_since(started);
  std::printf("model: %d nets, %zu gates in %d levels, %zu flops, %zu macros; %zu patterns (%.1f s)\n", model.nets,
              model.gate_out.size(), model.depth, model.flops.size(), model.macros.size(), set.patterns.size(),
              read_seconds);

  vector<Fault> faults;
  if (!options.faults.empty()) read_faults(options.faults, model, faults);

  // blocks of one kind and domain, in pattern order
  vector<Block> blocks;
  {
    std::map<std::pair<int, int>, int> open;
    for (size_t p = 0; p < set.patterns.size(); p++) {
      const Pattern &pattern = set.patterns[p];
      if (pattern.kind == FLUSH) continue;
      auto key = std::make_pair(pattern.kind, pattern.domain);
      auto found = open.find(key);
      if (found == open.end() || blocks[found->second].count == 64) {
        Block block;
        block.kind = pattern.kind;
        block.domain = pattern.domain;
        block.count = 0;
        block.active = 0;
        blocks.push_back(block);
        open[key] = (int)blocks.size() - 1;
        found = open.find(key);
      }
      Block &block = blocks[found->second];
      block.patterns.push_back((int)p);
      block.active |= 1ull << block.count;
      block.count++;
    }
  }

  FILE *good_out = options.good.empty() ? nullptr : std::fopen(options.good.c_str(), "w");
  FILE *toggle_out = options.toggles.empty() ? nullptr : std::fopen(options.toggles.c_str(), "w");
  if ((!options.good.empty() && !good_out) || (!options.toggles.empty() && !toggle_out)) fail("cannot write outputs");
  if (good_out) std::fprintf(good_out, "# good-machine responses written by the evaluator\n");
  if (toggle_out) std::fprintf(toggle_out, "# pattern kind domain toggles of each pulse (nets, known to known)\n");

  std::map<int, std::pair<int, int>> new_detections;  // pattern -> (stuck, transition)
  vector<int> remaining;
  for (size_t i = 0; i < faults.size(); i++) remaining.push_back((int)i);
  double good_seconds = 0, fault_seconds = 0;
  uint64_t evaluations = 0, fault_runs = 0;
  vector<Workspace *> spaces;
  for (int t = 0; t < std::max(1, options.threads); t++) spaces.push_back(new Workspace(model));
  const char *kind_names[3] = {"stuck", "transition", "macro"};
  const char *domain_names[3] = {"core_clk", "apb_pclk", "tap_tck"};

  // good-machine results are written in pattern order
  std::map<int, string> good_text, toggle_text;
  vector<std::array<long, 3>> stats;

  for (size_t b = 0; b < blocks.size(); b++) {
    Block &block = blocks[b];
    auto good_started = std::chrono::steady_clock::now();
    simulate_good(model, set, block, options.capture);
    good_seconds += seconds_since(good_started);
    if (!options.net_stats.empty()) {
      if (stats.empty()) stats.assign(model.nets, {0, 0, 0});
      for (int n = 0; n < model.nets; n++) {
        V v = block.values[0][n];
        int ones = __builtin_popcountll(v.one & block.active), zeros = __builtin_popcountll(v.zero & block.active);
        stats[n][0] += zeros;
        stats[n][1] += ones;
        stats[n][2] += block.count - ones - zeros;
      }
    }

    for (int s = 0; s < block.count; s++) {
      const Pattern &pattern = set.patterns[block.patterns[s]];
      if (good_out) {
        string text = "pattern " + std::to_string(pattern.number) + " " + kind_names[block.kind] + " " +
                      domain_names[block.domain] + "\n";
        text += "pi ";
        for (size_t i = 0; i < model.input_names.size(); i++) text += pattern.inputs[i] == 2 ? 'X' : (char)('0' + pattern.inputs[i]);
        text += "\n";
        for (size_t c = 0; c < pattern.load.size(); c++) {
          text += "load " + std::to_string(c) + " ";
          for (int8_t bit : pattern.load[c]) text += (char)('0' + bit);
          text += "\n";
        }
        text += "po ";
        for (int net : model.output_nets) text += block.strobe ? value_char(block.values[0][net], s) : 'X';
        text += "\nstate ";
        for (size_t f = 0; f < model.flops.size(); f++) text += value_char(block.final_state[f], s);
        text += "\n";
        good_text[pattern.number] = text;
      }
      if (toggle_out) {
        string text = std::to_string(pattern.number) + " " + kind_names[block.kind] + " " + domain_names[block.domain];
        for (size_t k = 0; k + 1 < block.values.size(); k++) {
          long count = 0;
          Word bit = 1ull << s;
          for (int n = 0; n < model.nets; n++) {
            if (model.is_clock_port_net[n]) continue;
            if (vdiffer(block.values[k][n], block.values[k + 1][n]) & bit) count++;
          }
          text += " " + std::to_string(count);
        }
        toggle_text[pattern.number] = text + "\n";
      }
    }

    if (faults.empty() || remaining.empty()) continue;
    auto fault_started = std::chrono::steady_clock::now();
    std::atomic<size_t> cursor(0);
    vector<Word> results(remaining.size(), 0);
    auto worker = [&](int t) {
      Workspace &ws = *spaces[t];
      while (true) {
        size_t start = cursor.fetch_add(256);
        if (start >= remaining.size()) break;
        size_t end = std::min(remaining.size(), start + 256);
        for (size_t i = start; i < end; i++) results[i] = simulate_fault(model, block, faults[remaining[i]], ws);
      }
    };
    vector<std::thread> threads;
    for (int t = 0; t < (int)spaces.size(); t++) threads.emplace_back(worker, t);
    for (auto &thread : threads) thread.join();
    fault_runs += remaining.size();
    vector<int> still;
    for (size_t i = 0; i < remaining.size(); i++) {
      Fault &fault = faults[remaining[i]];
      if (results[i]) {
        int slot = __builtin_ctzll(results[i]);
        fault.detected_by = set.patterns[block.patterns[slot]].number;
        auto &entry = new_detections[fault.detected_by];
        if (fault.type >= STR) entry.second++;
        else entry.first++;
      } else {
        still.push_back(remaining[i]);
      }
    }
    remaining.swap(still);
    fault_seconds += seconds_since(fault_started);
    std::printf("block %zu: %s %s %d patterns, %zu faults left, %.1f s\n", b, kind_names[block.kind],
                domain_names[block.domain], block.count, remaining.size(), seconds_since(started));
    std::fflush(stdout);
  }
  for (auto *ws : spaces) {
    evaluations += ws->gate_evaluations;
    delete ws;
  }
  if (!options.net_stats.empty()) {
    FILE *out = std::fopen(options.net_stats.c_str(), "w");
    if (!out) fail("cannot write " + options.net_stats);
    std::fprintf(out, "# net zeros ones unknowns before the first pulse, over all patterns\n");
    for (size_t n = 0; n < stats.size(); n++)
      std::fprintf(out, "%s %ld %ld %ld\n", model.net_names[n].c_str(), stats[n][0], stats[n][1], stats[n][2]);
    std::fclose(out);
  }
  if (good_out) {
    for (auto &entry : good_text) std::fputs(entry.second.c_str(), good_out);
    std::fclose(good_out);
  }
  if (toggle_out) {
    for (auto &entry : toggle_text) std::fputs(entry.second.c_str(), toggle_out);
    std::fclose(toggle_out);
  }
  if (!options.faults.empty()) {
    if (!options.detected.empty()) {
      FILE *out = std::fopen(options.detected.c_str(), "w");
      if (!out) fail("cannot write " + options.detected);
      std::fprintf(out, "# detected faults written by the evaluator: FAULT TYPE PATTERN\n");
      const char *types[4] = {"sa0", "sa1", "str", "stf"};
      for (const Fault &fault : faults)
        if (fault.detected_by >= 0) std::fprintf(out, "%s %s %d\n", fault.name.c_str(), types[fault.type], fault.detected_by);
      std::fclose(out);
    }
    if (!options.undetected.empty()) {
      FILE *out = std::fopen(options.undetected.c_str(), "w");
      if (!out) fail("cannot write " + options.undetected);
      std::fprintf(out, "# undetected faults written by the evaluator: FAULT TYPE\n");
      const char *types[4] = {"sa0", "sa1", "str", "stf"};
      for (const Fault &fault : faults)
        if (fault.detected_by < 0) std::fprintf(out, "%s %s\n", fault.name.c_str(), types[fault.type]);
      std::fclose(out);
    }
    if (!options.curve.empty()) {
      FILE *out = std::fopen(options.curve.c_str(), "w");
      if (!out) fail("cannot write " + options.curve);
      std::fprintf(out, "# pattern new_stuck new_transition\n");
      for (auto &entry : new_detections) std::fprintf(out, "%d %d %d\n", entry.first, entry.second.first, entry.second.second);
      std::fclose(out);
    }
    size_t detected = faults.size() - remaining.size();
    std::printf("faults: %zu, detected %zu, undetected %zu\n", faults.size(), detected, remaining.size());
  }
  std::printf("time: read %.1f s, good machine %.1f s, fault simulation %.1f s, total %.1f s\n", read_seconds,
              good_seconds, fault_seconds, seconds_since(started));
  std::printf("speed: %llu fault-block runs, %llu gate evaluations, %.3g gate evaluations a second\n",
              (unsigned long long)fault_runs, (unsigned long long)evaluations,
              fault_seconds > 0 ? evaluations / fault_seconds : 0.0);
  return 0;
}
