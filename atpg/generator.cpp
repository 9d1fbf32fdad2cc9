// Test generation flow: chain and clock faults, random patterns, SAT, compaction, macro sequences
#include "generator.h"

#include <algorithm>
#include <chrono>
#include <cstdio>
#include <filesystem>
#include <functional>
#include <iostream>

namespace atpg {

const char *class_name(FaultClass value) {
  static const char *names[] = {"DT", "PT", "TI", "BL", "RE", "UU", "AU", "ND", "AB"};
  return names[value];
}

namespace {

double now() {
  using namespace std::chrono;
  return duration<double>(steady_clock::now().time_since_epoch()).count();
}

int find_root(std::vector<int> &parent, int x) {
  while (parent[x] != x) {
    parent[x] = parent[parent[x]];
    x = parent[x];
  }
  return x;
}

void unite(std::vector<int> &parent, int a, int b) {
  a = find_root(parent, a);
  b = find_root(parent, b);
  if (a == b) return;
  if (a < b)
    parent[b] = a;
  else
    parent[a] = b;
}

uint64_t lanes_of(size_t count) { return count >= 64 ? ~0ull : (1ull << count) - 1; }

void progress(const std::string &text) { std::cerr << "atpg: " << text << std::endl; }

}  // namespace

Generator::Generator(const Options &options) : options_(options), random_(options.seed) {}

void Generator::run() {
  start_seconds_ = now();
  read_inputs();
  check_clocks_and_chains();
  build_faults();
  collapse();
  classify_structure();
  check_chain_faults();
  classify_constants();
  if (options_.random_phase) random_patterns();
  sat_patterns();
  compact();
  final_simulation();
  chip_figure();
  for (int r : representatives_) attempt1_counts_[faults_[r].fault_class] += faults_[r].members;
  attempt1_chip_detected_ = chip_detected_;
  trace_macro_cones();
  if (options_.macro_pulses > 0) {
    macro_sequences();
    compact_sequences();
    final_sequence_simulation();
  }
  run_seconds_ = now() - start_seconds_;
  write_stil();
  write_faults();
  write_summary();
}

// Inputs

void Generator::read_inputs() {
  std::map<std::string, int> wanted = netlist_cell_types(options_.netlist);
  std::vector<std::string> files;
  for (const char *family : {"AO", "INVBUF", "OA", "SIMPLE", "SEQ"})
    for (const char *threshold : {"RVT", "LVT", "SLVT"}) {
      std::string prefix = std::string("asap7sc7p5t_") + family + "_" + threshold + "_TT_nldm";
      std::vector<std::string> found;
      for (auto &entry : std::filesystem::directory_iterator(options_.liberty_dir)) {
        std::string name = entry.path().filename().string();
        bool liberty = name.size() > 4 && (name.compare(name.size() - 4, 4, ".lib") == 0 ||
                                           (name.size() > 7 && name.compare(name.size() - 7, 7, ".lib.gz") == 0));
        if (name.rfind(prefix, 0) == 0 && liberty) found.push_back(entry.path().string());
      }
      if (found.empty()) throw Error("no Liberty file " + prefix + "* in " + options_.liberty_dir);
      std::sort(found.begin(), found.end());
      files.push_back(found.back());
    }
  for (const std::string &file : files) library_.read(file, wanted);
  read_netlist(options_.netlist, library_, design_);
  read_chains(options_.chains, design_);
  progress("read " + std::to_string(design_.instances.size()) + " instances, " +
           std::to_string(design_.nets.size()) + " nets, " + std::to_string(design_.chains.size()) + " chains");

  auto port = [&](const char *name, bool required) {
    int index = design_.find_port(name);
    if (index >= 0 && !design_.ports[index].input) throw Error(std::string("port ") + name + " is not an input");
    if (index < 0 && required) throw Error(std::string("no input port ") + name);
    return index;
  };
  port_clk_ = port("clk", true);
  port_reg_clk_ = port("reg_clk", true);
  port_test_mode_ = port("test_mode", true);
  port_scan_en_ = port("scan_en", true);
  port_rst_n_ = port("rst_n", false);
  port_reg_rst_n_ = port("reg_rst_n", false);

  std::vector<char> scan_in(design_.ports.size(), 0), scan_out(design_.ports.size(), 0);
  for (const Chain &chain : design_.chains) {
    scan_in[chain.scan_in_port] = 1;
    scan_out[chain.scan_out_port] = 1;
    si_.push_back(chain.scan_in_port);
    so_.push_back(chain.scan_out_port);
    longest_ = std::max(longest_, int(chain.cells.size()));
  }
  for (size_t p = 0; p < design_.ports.size(); p++) {
    int index = int(p);
    if (design_.ports[p].input) {
      inputs_.push_back(index);
      if (index != port_clk_ && index != port_reg_clk_ && index != port_test_mode_ && index != port_scan_en_ &&
          !scan_in[p])
        pi_.push_back(index);
    } else {
      outputs_.push_back(index);
      if (!scan_out[p]) po_.push_back(index);
    }
  }

  // Macro groups by instance name with the bank digits taken out
  macro_group_of_.assign(design_.instances.size(), -1);
  for (size_t i = 0; i < design_.instances.size(); i++) {
    const Instance &instance = design_.instances[i];
    if (!instance.is_macro()) continue;
    std::string group;
    bool digits = false;
    for (char c : instance.name) {
      if (std::isdigit((unsigned char)c)) {
        if (!digits) group += '*';
        digits = true;
      } else {
        group += c;
        digits = false;
      }
    }
    group += " (" + instance.macro_type + ")";
    auto found = std::find(macro_groups_.begin(), macro_groups_.end(), group);
    if (found == macro_groups_.end()) {
      if (macro_groups_.size() == 64) throw Error("more than 64 macro groups");
      macro_groups_.push_back(group);
      found = macro_groups_.end() - 1;
    }
    macro_group_of_[i] = int(found - macro_groups_.begin());
  }
}

void Generator::check_clocks_and_chains() {
  trace_clocks(design_, clocks_);
  build_frame(design_, clocks_, FrameMode::Shift, shift_);
  build_frame(design_, clocks_, FrameMode::Capture, capture_);
  progress("frames: capture " + std::to_string(capture_.gates.size()) + " gates, shift " +
           std::to_string(shift_.gates.size()) + " gates");

  // Controls and constants of the capture frame
  control_of_net_.assign(capture_.net_count, -1);
  for (int p : pi_) controls_.push_back(design_.ports[p].net);
  for (const Chain &chain : design_.chains)
    for (const ChainCell &cell : chain.cells) controls_.push_back(design_.instances[cell.instance].outputs[0]);
  for (size_t c = 0; c < controls_.size(); c++) {
    if (control_of_net_[controls_[c]] >= 0) throw Error("net " + design_.nets[controls_[c]].name + " set twice");
    control_of_net_[controls_[c]] = int(c);
  }
  fixed_.assign(capture_.net_count, -1);
  for (size_t n = 0; n < design_.nets.size(); n++) {
    if (design_.nets[n].name == "1'b0") fixed_[n] = 0;
    if (design_.nets[n].name == "1'b1") fixed_[n] = 1;
  }
  fixed_[design_.ports[port_test_mode_].net] = 1;
  fixed_[design_.ports[port_scan_en_].net] = 0;
  fixed_[design_.ports[port_reg_clk_].net] = 0;

  // Shift with both clock values, then the clock alone with scan_en low
  for (int scan_enable = 1; scan_enable >= 0; scan_enable--) {
    std::vector<Value> values(shift_.net_count, kUnknown);
    for (size_t n = 0; n < design_.nets.size(); n++)
      if (fixed_[n] >= 0) values[n] = constant(fixed_[n]);
    for (int p : pi_) values[design_.ports[p].net] = kZero;
    if (port_rst_n_ >= 0) values[design_.ports[port_rst_n_].net] = kOne;
    if (port_reg_rst_n_ >= 0) values[design_.ports[port_reg_rst_n_].net] = kOne;
    values[design_.ports[port_scan_en_].net] = constant(scan_enable);
    uint64_t clock = 0xAAAAAAAAAAAAAAAAull;
    values[design_.ports[port_clk_].net] = {clock, ~clock};
    for (int p : si_) {
      uint64_t bits = random_();
      values[design_.ports[p].net] = {bits, ~bits};
    }
    for (const Chain &chain : design_.chains)
      for (const ChainCell &cell : chain.cells) {
        uint64_t bits = random_();
        values[design_.instances[cell.instance].outputs[0]] = {bits, ~bits};
      }
    simulate(shift_, values);
    Value good_clock{clock, ~clock};
    for (const Chain &chain : design_.chains)
      for (const ChainCell &cell : chain.cells) {
        const Instance &flop = design_.instances[cell.instance];
        if (values[flop.inputs[flop.type->pin_clk]] != good_clock)
          throw Error("scan flop " + flop.name + " is not clocked by clk with test_mode high and scan_en " +
                      std::to_string(scan_enable));
      }
    if (!scan_enable) {
      for (const Instance &instance : design_.instances) {
        if (!instance.is_macro()) continue;
        for (size_t k = 0; k < instance.inputs.size(); k++)
          if (instance.macro_inputs[k] == "clk" && values[instance.inputs[k]] != good_clock) {
            progress("macro " + instance.name + " is not clocked in capture, so no macro sequences");
            macros_clocked_ = false;
          }
      }
      break;
    }

    // Link and flop inversions along each chain
    parity_.assign(design_.chains.size(), {});
    for (const Chain &chain : design_.chains) {
      ChainParity &parity = parity_[chain.index];
      int length = int(chain.cells.size());
      std::vector<int> stage(length);
      parity.link.assign(length, 0);
      for (int p = 0; p < length; p++) {
        const Instance &flop = design_.instances[chain.cells[p].instance];
        int previous = p == 0 ? design_.ports[chain.scan_in_port].net
                              : design_.instances[chain.cells[p - 1].instance].outputs[0];
        Value before = values[previous], si = values[flop.inputs[flop.type->pin_si]];
        Value after = values[shift_.capture_net[chain.cells[p].instance]];
        auto relation = [&](Value a, Value b, const std::string &what) {
          if (a == b) return 0;
          if (a.one == b.zero && a.zero == b.one && (a.one | a.zero) == ~0ull) return 1;
          throw Error("chain " + std::to_string(chain.index) + " position " + std::to_string(p) + " (" + flop.name +
                      "): " + what);
        };
        parity.link[p] = relation(before, si, "SI is not a buffered or inverted copy of the previous scan cell");
        stage[p] = parity.link[p] ^ relation(si, after, "the flop does not load SI in shift");
      }
      const Instance &last = design_.instances[chain.cells.back().instance];
      Value out = values[design_.ports[chain.scan_out_port].net], q = values[last.outputs[0]];
      int out_link;
      if (out == q)
        out_link = 0;
      else if (out.one == q.zero && out.zero == q.one && (out.one | out.zero) == ~0ull)
        out_link = 1;
      else
        throw Error("chain " + std::to_string(chain.index) + ": " + chain.scan_out + " is not a copy of the last scan cell");
      parity.load.assign(length, 0);
      parity.unload.assign(length, 0);
      int running = 0;
      for (int p = 0; p < length; p++) {
        running ^= stage[p];
        parity.load[p] = running;
      }
      running = out_link;
      for (int p = length - 1; p >= 0; p--) {
        parity.unload[p] = running;
        running ^= stage[p];
      }
      std::vector<int> inverted;
      for (int p = 0; p < length; p++)
        if (parity.link[p]) inverted.push_back(p);
      if (out_link) inverted.push_back(length);
      if (inverted != chain.declared_inversions)
        throw Error("chain " + std::to_string(chain.index) + ": inverted links differ from the chain file");
    }
  }
}

// Faults

void Generator::build_faults() {
  instance_fault_base_.assign(design_.instances.size(), 0);
  for (size_t i = 0; i < design_.instances.size(); i++) {
    const Instance &instance = design_.instances[i];
    instance_fault_base_[i] = int(faults_.size());
    if (instance.is_macro()) continue;
    for (size_t k = 0; k < instance.inputs.size(); k++)
      for (int v = 0; v < 2; v++) {
        Fault fault;
        fault.instance = int(i);
        fault.pin = int(k);
        fault.stuck = v;
        fault.site = {instance.inputs[k], false, int(i), int(k)};
        faults_.push_back(fault);
      }
    for (size_t o = 0; o < instance.outputs.size(); o++)
      for (int v = 0; v < 2; v++) {
        Fault fault;
        fault.instance = int(i);
        fault.pin = int(o);
        fault.output = true;
        fault.stuck = v;
        fault.site = {instance.outputs[o], true, -1, -1};
        faults_.push_back(fault);
      }
  }
  port_fault_base_ = int(faults_.size());
  for (size_t p = 0; p < design_.ports.size(); p++)
    for (int v = 0; v < 2; v++) {
      const Port &port = design_.ports[p];
      Fault fault;
      fault.pin = int(p);
      fault.stuck = v;
      fault.output = !port.input;
      if (port.input)
        fault.site = {port.net, true, -1, -1};
      else
        fault.site = {port.net, false, -1, int(p)};
      faults_.push_back(fault);
    }
}

void Generator::collapse() {
  std::vector<int> parent(faults_.size());
  for (size_t f = 0; f < faults_.size(); f++) parent[f] = int(f);
  auto input_fault = [&](int instance, int pin, int v) { return instance_fault_base_[instance] + 2 * pin + v; };
  auto output_fault = [&](int instance, int pin, int v) {
    return instance_fault_base_[instance] + 2 * int(design_.instances[instance].inputs.size()) + 2 * pin + v;
  };

  // Fanout-free stems
  for (const Net &net : design_.nets) {
    if (net.readers.size() != 1) continue;
    int stem;
    if (net.driver >= 0 && !design_.instances[net.driver].is_macro())
      stem = output_fault(net.driver, net.driver_pin, 0);
    else if (net.port >= 0)
      stem = port_fault_base_ + 2 * net.port;
    else
      continue;
    const Reader &reader = net.readers[0];
    int branch;
    if (reader.instance < 0)
      branch = port_fault_base_ + 2 * reader.pin;
    else if (!design_.instances[reader.instance].is_macro())
      branch = input_fault(reader.instance, reader.pin, 0);
    else
      continue;
    unite(parent, stem, branch);
    unite(parent, stem + 1, branch + 1);
  }

  // An input value that fixes the output of a one-output cell
  for (size_t i = 0; i < design_.instances.size(); i++) {
    const Instance &instance = design_.instances[i];
    if (instance.is_macro() || instance.type->kind != CellKind::Logic || instance.type->outputs.size() != 1) continue;
    const std::vector<uint64_t> &table = instance.type->tables[0];
    int count = int(instance.inputs.size());
    size_t rows = size_t(1) << count;
    for (int k = 0; k < count; k++)
      for (int c = 0; c < 2; c++) {
        int seen = -1;
        bool fixed = true;
        for (size_t row = 0; row < rows && fixed; row++) {
          if (int((row >> k) & 1) != c) continue;
          int bit = int((table[row >> 6] >> (row & 63)) & 1);
          if (seen < 0)
            seen = bit;
          else if (seen != bit)
            fixed = false;
        }
        if (fixed && seen >= 0) unite(parent, input_fault(int(i), k, c), output_fault(int(i), 0, seen));
      }
  }

  for (size_t f = 0; f < faults_.size(); f++) {
    int root = find_root(parent, int(f));
    faults_[f].representative = root;
    faults_[root].members++;
  }
  for (size_t f = 0; f < faults_.size(); f++)
    if (faults_[f].representative == int(f)) representatives_.push_back(int(f));
  progress(std::to_string(faults_.size()) + " faults, " + std::to_string(representatives_.size()) + " collapsed");
}

// Unused and tied pins

void Generator::classify_structure() {
  std::vector<int8_t> reach(design_.nets.size(), -1);
  std::function<bool(int)> reaches = [&](int net) -> bool {
    if (reach[net] >= 0) return reach[net];
    reach[net] = 0;
    bool found = false;
    for (const Reader &reader : design_.nets[net].readers) {
      if (reader.instance < 0) {
        found = true;
        break;
      }
      const Instance &instance = design_.instances[reader.instance];
      if (instance.is_macro() || instance.type->kind == CellKind::Flop) {
        found = true;
        break;
      }
      for (int out : instance.outputs)
        if (reaches(out)) {
          found = true;
          break;
        }
      if (found) break;
    }
    reach[net] = found;
    return found;
  };

  std::vector<Value> tied_capture(capture_.net_count, kUnknown), tied_shift(shift_.net_count, kUnknown);
  for (size_t n = 0; n < design_.nets.size(); n++) {
    if (design_.nets[n].name == "1'b0") tied_capture[n] = tied_shift[n] = kZero;
    if (design_.nets[n].name == "1'b1") tied_capture[n] = tied_shift[n] = kOne;
  }
  simulate(capture_, tied_capture);
  simulate(shift_, tied_shift);

  for (int r : representatives_) {
    Fault &fault = faults_[r];
    bool used;
    if (fault.instance < 0) {
      used = fault.output ? true : reaches(fault.site.net);
    } else {
      const Instance &instance = design_.instances[fault.instance];
      if (fault.output) {
        used = reaches(fault.site.net);
      } else if (instance.type->kind == CellKind::Flop) {
        used = true;
      } else {
        used = false;
        for (int out : instance.outputs) used = used || reaches(out);
      }
    }
    if (!used) {
      fault.fault_class = UU;
      continue;
    }
    Value a = tied_capture[fault.site.net], b = tied_shift[fault.site.net];
    Value tied = (a.one | a.zero) & 1 ? a : b;
    if ((tied.one | tied.zero) & 1) {
      int value = int(tied.one & 1);
      if (value == fault.stuck) fault.fault_class = TI;
    }
  }
}

// Chain and clock faults by shift simulation

void Generator::check_chain_faults() {
  double started = now();
  FaultSimulator simulator(shift_);
  std::vector<int> pending;
  for (int r : representatives_)
    if (faults_[r].fault_class != UU && faults_[r].fault_class != TI) pending.push_back(r);
  unsigned chain_kinds = OBSERVE_CAPTURE | OBSERVE_CLOCK | OBSERVE_SCAN_OUT;
  std::vector<char> macro_clock(faults_.size(), 0);
  int64_t found = 0;
  for (int block = 0; block < options_.chain_blocks; block++) {
    std::vector<Value> values(shift_.net_count, kUnknown);
    for (size_t n = 0; n < design_.nets.size(); n++)
      if (fixed_[n] >= 0) values[n] = constant(fixed_[n]);
    for (int p : pi_) values[design_.ports[p].net] = kZero;
    if (port_rst_n_ >= 0) values[design_.ports[port_rst_n_].net] = kOne;
    if (port_reg_rst_n_ >= 0) values[design_.ports[port_reg_rst_n_].net] = kOne;
    values[design_.ports[port_scan_en_].net] = kOne;
    uint64_t clock = random_();
    values[design_.ports[port_clk_].net] = {clock, ~clock};
    for (int p : si_) {
      uint64_t bits = random_();
      values[design_.ports[p].net] = {bits, ~bits};
    }
    for (const Chain &chain : design_.chains)
      for (const ChainCell &cell : chain.cells) {
        uint64_t bits = random_();
        values[design_.instances[cell.instance].outputs[0]] = {bits, ~bits};
      }
    simulate(shift_, values);
    simulator.set_good(values);
    std::vector<int> left;
    for (int r : pending) {
      Fault &fault = faults_[r];
      Detection detection = simulator.run(fault.site, fault.stuck, chain_kinds | OBSERVE_MACRO_CLOCK);
      if (detection.kinds & chain_kinds) {
        fault.fault_class = DT;
        fault.chain = true;
        found += fault.members;
        continue;
      }
      if (detection.kinds & OBSERVE_MACRO_CLOCK) macro_clock[r] = 1;
      Detection possible = simulator.run(fault.site, fault.stuck, chain_kinds);
      if (possible.possible) fault.chain_possible = true;
      left.push_back(r);
    }
    pending.swap(left);
  }
  for (int r : pending)
    if (macro_clock[r]) faults_[r].cause = "macro clock pin";
  phases_.push_back({"chain test (shift simulation)", 0, found, now() - started});
}

// Tied, blocked and candidate faults in capture

void Generator::classify_constants() {
  std::vector<Value> test_values(capture_.net_count, kUnknown), shift_values(shift_.net_count, kUnknown);
  for (size_t n = 0; n < design_.nets.size(); n++) {
    if (fixed_[n] >= 0) test_values[n] = shift_values[n] = constant(fixed_[n]);
  }
  for (int p : pi_) shift_values[design_.ports[p].net] = kZero;
  if (port_rst_n_ >= 0) shift_values[design_.ports[port_rst_n_].net] = kOne;
  if (port_reg_rst_n_ >= 0) shift_values[design_.ports[port_reg_rst_n_].net] = kOne;
  shift_values[design_.ports[port_scan_en_].net] = kOne;
  simulate(capture_, test_values);
  simulate(shift_, shift_values);

  // Observability under the test-mode constants, and by structure alone
  unsigned capture_kinds = OBSERVE_PO | OBSERVE_CAPTURE | OBSERVE_MACRO;
  unsigned shift_kinds = OBSERVE_CAPTURE | OBSERVE_CLOCK | OBSERVE_SCAN_OUT | OBSERVE_MACRO_CLOCK;
  std::vector<Value> open_values(capture_.net_count, kUnknown), shift_open(shift_.net_count, kUnknown);
  std::vector<char> test_observable, shift_observable, open_observable, shift_open_observable;
  observability(capture_, test_values, capture_kinds, test_observable);
  observability(shift_, shift_values, shift_kinds, shift_observable);
  observability(capture_, open_values, capture_kinds, open_observable);
  observability(shift_, shift_open, shift_kinds, shift_open_observable);

  auto observable = [&](const Frame &frame, const std::vector<Value> &values, const std::vector<char> &nets,
                        unsigned kinds, const FaultSite &site) {
    if (site.stem) return bool(nets[site.net]);
    for (int o : frame.net_observes[site.net]) {
      const Observe &observe = frame.observes[o];
      if ((observe.kind & kinds) && observe.instance == site.instance && observe.pin == site.pin) return true;
    }
    if (site.instance < 0) return false;
    for (int g : frame.instance_gates[site.instance]) {
      const Gate &gate = frame.gates[g];
      if (!nets[gate.output]) continue;
      for (size_t s = 0; s < gate.inputs.size(); s++)
        if (gate.pins[s] == site.pin && slot_sensitized(frame, gate, s, values)) return true;
    }
    return false;
  };
  auto excitable = [](const std::vector<Value> &values, const FaultSite &site, int stuck) {
    Value v = values[site.net];
    if (!((v.one | v.zero) & 1)) return true;
    return int(v.one & 1) != stuck;
  };

  for (int r : representatives_) {
    Fault &fault = faults_[r];
    if (fault.fault_class != ND) continue;
    const FaultSite &site = fault.site;
    bool in_capture = capture_.driver_gate[site.net] >= 0 || !capture_.fanout[site.net].empty() ||
                      !capture_.net_observes[site.net].empty();
    bool capture_excited = excitable(test_values, site, fault.stuck);
    bool capture_ok = in_capture && capture_excited &&
                      observable(capture_, test_values, test_observable, capture_kinds, site);
    if (capture_ok) {
      fault.candidate = true;
      continue;
    }
    bool shift_excited = excitable(shift_values, site, fault.stuck);
    bool shift_ok = shift_excited && observable(shift_, shift_values, shift_observable, shift_kinds, site);
    bool structural = (in_capture && observable(capture_, open_values, open_observable, capture_kinds, site)) ||
                      observable(shift_, shift_open, shift_open_observable, shift_kinds, site);
    if (fault.cause == "macro clock pin") {
      fault.fault_class = AU;
    } else if (fault.chain_possible) {
      fault.fault_class = PT;
      fault.cause = "X at a scan cell in the chain test";
    } else if (shift_ok) {
      fault.fault_class = ND;
      fault.cause = "clock or scan path, no chain test effect found";
    } else if (structural || !(capture_excited || shift_excited)) {
      fault.fault_class = BL;
    } else {
      fault.fault_class = ND;
      fault.cause = "reaches only flops that are not on a chain";
    }
  }
}

// Patterns

std::vector<uint8_t> Generator::random_pattern() {
  std::vector<uint8_t> pattern(controls_.size());
  uint64_t bits = 0;
  for (size_t c = 0; c < controls_.size(); c++) {
    if (c % 64 == 0) bits = random_();
    pattern[c] = uint8_t(bits & 1);
    bits >>= 1;
  }
  return pattern;
}

void Generator::load_block(const std::vector<std::vector<uint8_t>> &patterns, size_t first, bool chip,
                           std::vector<Value> &values, bool sequence) const {
  const Frame &frame = sequence ? sequence_ : capture_;
  const std::vector<int8_t> &fixed = sequence ? sequence_fixed_ : fixed_;
  const std::vector<int> &controls = sequence ? sequence_controls_ : controls_;
  values.assign(frame.net_count, kUnknown);
  for (size_t n = 0; n < fixed.size(); n++)
    if (fixed[n] >= 0) values[n] = constant(fixed[n]);
  size_t count = std::min<size_t>(64, patterns.size() - first);
  uint64_t lanes = lanes_of(count);

  // The chip figure leaves every pi input X, in each pulse
  size_t first_flop = pi_.size(), last_flop = controls_.size();
  for (size_t c = 0; c < controls.size(); c++) {
    if (chip && (c < first_flop || c >= last_flop)) continue;
    uint64_t bits = 0;
    for (size_t l = 0; l < count; l++) bits |= uint64_t(patterns[first + l][c]) << l;
    values[controls[c]] = {bits, ~bits & lanes};
  }
  simulate(frame, values);
}

// Simulates one block against faults; detected faults leave the list when mark is set
int Generator::simulate_block(const std::vector<std::vector<uint8_t>> &patterns, size_t first, unsigned kinds,
                              bool chip, std::vector<int> &faults, std::vector<int> *credit,
                              std::vector<int> *first_pattern, bool mark, bool sequence) {
  std::vector<Value> values;
  load_block(patterns, first, chip, values, sequence);
  FaultSimulator simulator(sequence ? sequence_ : capture_);
  simulator.set_good(values);
  uint64_t lanes = lanes_of(std::min<size_t>(64, patterns.size() - first));
  int detected = 0;
  std::vector<int> left;
  for (int r : faults) {
    Fault &fault = faults_[r];
    Detection detection = simulator.run(fault.site, fault.stuck, kinds, lanes);
    if (detection.detected) {
      int lane = __builtin_ctzll(detection.detected);
      if (credit) (*credit)[lane]++;
      if (first_pattern) (*first_pattern)[r] = int(first) + lane;
      if (mark) {
        detected += fault.members;
        continue;
      }
    } else if (detection.possible) {
      fault.possible = true;
    }
    left.push_back(r);
  }
  faults.swap(left);
  return detected;
}

void Generator::random_patterns() {
  double started = now();
  std::vector<int> pending;
  for (int r : representatives_)
    if (faults_[r].candidate) pending.push_back(r);
  int64_t found = 0;
  int threshold = std::max(1, int(options_.random_share * representatives_.size()));
  unsigned kinds = OBSERVE_PO | OBSERVE_CAPTURE;
  for (int block = 0; block < options_.random_blocks && !pending.empty(); block++) {
    std::vector<std::vector<uint8_t>> candidates;
    for (int l = 0; l < 64; l++) candidates.push_back(random_pattern());
    std::vector<int> credit(64, 0), first(faults_.size(), -1);
    size_t before = pending.size();
    std::vector<int> watched = pending;
    found += simulate_block(candidates, 0, kinds, false, pending, &credit, &first, true);
    int new_faults = int(before - pending.size());
    std::vector<int> kept(64, -1);
    for (int l = 0; l < 64; l++)
      if (credit[l]) {
        kept[l] = int(patterns_.size());
        patterns_.push_back(candidates[l]);
        pattern_source_.push_back(0);
      }
    for (int r : watched)
      if (first[r] >= 0) {
        faults_[r].fault_class = DT;
        faults_[r].pattern = kept[first[r]];
      }
    if (new_faults < threshold) break;
  }
  random_patterns_kept_ = int(patterns_.size());
  phases_.push_back({"random patterns", random_patterns_kept_, found, now() - started});
  progress("random: " + std::to_string(patterns_.size()) + " patterns kept, " + std::to_string(pending.size()) +
           " collapsed faults left");
}

void Generator::sat_patterns() {
  double started = now();
  SatProblem blocked;
  blocked.frame = &capture_;
  blocked.control_of_net = control_of_net_;
  blocked.fixed = fixed_;
  blocked.observe_kinds = OBSERVE_PO | OBSERVE_CAPTURE;
  blocked.conflict_limit = options_.conflict_limit;
  SatProblem open = blocked;
  open.macros_free = true;
  open.observe_kinds = OBSERVE_PO | OBSERVE_CAPTURE | OBSERVE_MACRO;

  std::vector<int> pending;
  for (int r : representatives_)
    if (faults_[r].candidate && faults_[r].fault_class != DT) pending.push_back(r);
  std::vector<char> covered(faults_.size(), 0);
  std::vector<std::vector<uint8_t>> batch;
  std::vector<int> targets;
  int64_t found = 0;
  unsigned kinds = OBSERVE_PO | OBSERVE_CAPTURE;

  auto flush = [&]() {
    if (batch.empty()) return;
    std::vector<int> live;
    for (int r : pending)
      if (faults_[r].fault_class == ND) live.push_back(r);
    std::vector<int> first(faults_.size(), -1), credit(64, 0);
    std::vector<int> watched = live;
    found += simulate_block(batch, 0, kinds, false, live, &credit, &first, true);
    size_t base = patterns_.size();
    for (auto &pattern : batch) {
      patterns_.push_back(pattern);
      pattern_source_.push_back(1);
    }
    for (int r : watched)
      if (first[r] >= 0) {
        faults_[r].fault_class = DT;
        faults_[r].pattern = int(base) + first[r];
      }
    for (int r : targets)
      if (faults_[r].fault_class != DT) {
        sat_mismatches_++;
        faults_[r].fault_class = AB;
        faults_[r].cause = "SAT test not confirmed by fault simulation";
      }
    sat_patterns_made_ += int(batch.size());
    batch.clear();
    targets.clear();
    std::fill(covered.begin(), covered.end(), 0);
  };

  size_t next_report = 0;
  for (size_t index = 0; index < pending.size(); index++) {
    int r = pending[index];
    Fault &fault = faults_[r];
    if (fault.fault_class != ND || covered[r]) continue;
    if (index >= next_report) {
      progress("SAT: " + std::to_string(index) + " of " + std::to_string(pending.size()) + ", " +
               std::to_string(sat_patterns_made_ + batch.size()) + " patterns");
      next_report = index + 1000;
    }
    sat_calls_++;
    SatOutcome outcome = generate_test(blocked, fault.site, fault.stuck);
    if (outcome.result == SatResult::Testable) {
      std::vector<uint8_t> pattern =
          options_.random_fill ? random_pattern() : std::vector<uint8_t>(controls_.size(), 0);
      for (auto &[control, value] : outcome.assignment) pattern[control] = uint8_t(value);
      batch.push_back(pattern);
      targets.push_back(r);
      if (batch.size() == 64) {
        flush();
      } else if (batch.size() % 8 == 0) {
        // Simulate the part-filled batch ahead, so that faults it covers skip SAT
        std::vector<int> live;
        for (size_t j = index + 1; j < pending.size() && live.size() < 4000; j++)
          if (faults_[pending[j]].fault_class == ND && !covered[pending[j]]) live.push_back(pending[j]);
        std::vector<int> watched = live;
        std::vector<int> first(faults_.size(), -1);
        simulate_block(batch, 0, kinds, false, live, nullptr, &first, false);
        for (int w : watched)
          if (first[w] >= 0) covered[w] = 1;
      }
      continue;
    }
    sat_calls_++;
    SatOutcome free_outcome = generate_test(open, fault.site, fault.stuck);
    if (free_outcome.result == SatResult::Untestable) {
      fault.fault_class = RE;
    } else if (outcome.result == SatResult::Untestable && free_outcome.result == SatResult::Testable) {
      fault.fault_class = AU;
    } else {
      fault.fault_class = AB;
      fault.cause = "aborted at " + std::to_string(options_.conflict_limit) + " conflicts";
    }
  }
  flush();

  phases_.push_back({"SAT test generation", sat_patterns_made_, found, now() - started});
  progress("SAT: " + std::to_string(sat_patterns_made_) + " patterns, " + std::to_string(sat_calls_) + " calls");
}

void Generator::compact() {
  double started = now();
  patterns_before_compaction_ = int(patterns_.size());
  std::vector<int> detected;
  for (int r : representatives_)
    if (faults_[r].fault_class == DT && !faults_[r].chain) detected.push_back(r);
  std::vector<std::vector<uint8_t>> reversed(patterns_.rbegin(), patterns_.rend());
  std::vector<char> essential(patterns_.size(), 0);
  unsigned kinds = OBSERVE_PO | OBSERVE_CAPTURE;
  for (size_t first = 0; first < reversed.size() && !detected.empty(); first += 64) {
    std::vector<int> credit(64, 0);
    simulate_block(reversed, first, kinds, false, detected, &credit, nullptr, true);
    for (int l = 0; l < 64; l++)
      if (credit[l]) essential[patterns_.size() - 1 - (first + l)] = 1;
  }
  if (!detected.empty()) throw Error("reverse fault simulation lost " + std::to_string(detected.size()) + " faults");
  std::vector<std::vector<uint8_t>> kept;
  std::vector<int> sources;
  for (size_t p = 0; p < patterns_.size(); p++)
    if (essential[p]) {
      kept.push_back(patterns_[p]);
      sources.push_back(pattern_source_[p]);
    }
  patterns_.swap(kept);
  pattern_source_.swap(sources);
  phases_.push_back({"reverse-order compaction", int(patterns_.size()), 0, now() - started});
  progress("compaction: " + std::to_string(patterns_before_compaction_) + " to " + std::to_string(patterns_.size()) +
           " patterns");
}

void Generator::final_simulation() {
  std::vector<int> live;
  for (int r : representatives_) {
    Fault &fault = faults_[r];
    if (!fault.candidate || fault.chain) continue;
    if (fault.fault_class == DT) fault.fault_class = ND;
    fault.pattern = -1;
    fault.possible = false;
    live.push_back(r);
  }
  std::vector<int> first(faults_.size(), -1);
  unsigned kinds = OBSERVE_PO | OBSERVE_CAPTURE;
  for (size_t p = 0; p < patterns_.size(); p += 64) {
    std::vector<int> watched = live;
    simulate_block(patterns_, p, kinds, false, live, nullptr, &first, true);
    for (int r : watched)
      if (first[r] >= 0 && faults_[r].pattern < 0) {
        faults_[r].fault_class = DT;
        faults_[r].pattern = first[r];
      }
  }
  for (int r : live) {
    Fault &fault = faults_[r];
    if (fault.fault_class == RE) continue;
    if (fault.possible || fault.chain_possible) {
      fault.fault_class = PT;
    } else if (fault.fault_class == ND && fault.cause.empty()) {
      fault.cause = "not targeted";
    }
  }
}

void Generator::chip_figure() {
  std::vector<int> live;
  chip_detected_ = 0;
  chip_collapsed_detected_ = 0;
  for (int r : representatives_) {
    const Fault &fault = faults_[r];
    if (fault.chain) {
      chip_detected_ += fault.members;
      chip_collapsed_detected_++;
    } else if (fault.fault_class == DT) {
      live.push_back(r);
    }
  }
  for (size_t p = 0; p < patterns_.size() && !live.empty(); p += 64) {
    size_t before = live.size();
    std::vector<int> watched = live;
    chip_detected_ += simulate_block(patterns_, p, OBSERVE_CAPTURE, true, live, nullptr, nullptr, true);
    chip_collapsed_detected_ += int64_t(before - live.size());
    (void)watched;
  }
  for (int r : live) faults_[r].block_only = true;
}

// Macro sequences: the pulses write a macro word and read it back, so the
// logic on either side of the macros is tested through them

void Generator::macro_sequences() {
  double started = now();
  if (!macros_clocked_) {
    phases_.push_back({"macro sequences (macros not clocked)", 0, 0, 0});
    return;
  }
  int pulses = options_.macro_pulses;
  build_sequence(design_, capture_, pulses, sequence_, sequence_macros_);
  if (sequence_macros_.empty()) {
    phases_.push_back({"macro sequences (no macros)", 0, 0, 0});
    return;
  }
  int stride = sequence_.stride;
  sequence_controls_ = controls_;
  for (int k = 1; k < pulses; k++)
    for (int p : pi_) sequence_controls_.push_back(design_.ports[p].net + k * stride);
  sequence_control_of_net_.assign(sequence_.net_count, -1);
  for (size_t c = 0; c < sequence_controls_.size(); c++) sequence_control_of_net_[sequence_controls_[c]] = int(c);
  sequence_fixed_.assign(sequence_.net_count, -1);
  for (int k = 0; k < pulses; k++)
    for (int n = 0; n < capture_.net_count; n++)
      if (fixed_[n] >= 0) sequence_fixed_[n + k * stride] = fixed_[n];
  progress("macro sequences: " + std::to_string(pulses) + " pulses, " + std::to_string(sequence_.gates.size()) +
           " gates");

  class_before_sequences_.assign(faults_.size(), ND);
  sequence_list_.clear();
  for (int r : representatives_) {
    Fault &fault = faults_[r];
    if (!fault.candidate || fault.chain || fault.fault_class == DT || fault.fault_class == RE) continue;
    class_before_sequences_[r] = fault.fault_class;
    sequence_list_.push_back(r);
  }
  sequence_targets_ = int(sequence_list_.size());

  SatProblem problem;
  problem.frame = &sequence_;
  problem.control_of_net = sequence_control_of_net_;
  problem.fixed = sequence_fixed_;
  problem.observe_kinds = OBSERVE_PO | OBSERVE_CAPTURE;
  problem.conflict_limit = options_.conflict_limit;
  unsigned kinds = OBSERVE_PO | OBSERVE_CAPTURE;

  std::vector<char> detected(faults_.size(), 0), covered(faults_.size(), 0);
  auto fill = [&]() {
    std::vector<uint8_t> pattern(sequence_controls_.size(), 0);
    if (options_.random_fill) {
      uint64_t bits = 0;
      for (size_t c = 0; c < pattern.size(); c++) {
        if (c % 64 == 0) bits = random_();
        pattern[c] = uint8_t(bits & 1);
        bits >>= 1;
      }
    }
    return pattern;
  };

  // Setups: one macro, or all, written at one pulse and read at a later one,
  // with every other control random. The data paths through the macros are
  // random-pattern testable once the word comes back.
  struct Setup {
    std::string name;
    uint64_t groups = 0;
    int read = 0, write = 0;
    std::vector<std::pair<int, int>> goals;
  };
  std::vector<Setup> setups;
  for (int read = pulses - 2; read >= 1; read--)
    for (int write = read - 1; write >= 0; write--) {
      std::string when = " written at pulse " + std::to_string(write) + ", read at " + std::to_string(read);
      Setup all{"every macro" + when, 0, read, write, {}};
      std::map<int, Setup> groups;
      for (const SequenceMacro &macro : sequence_macros_) {
        std::vector<std::pair<int, int>> goals = {{macro.match[read][write], 1}, {macro.ce + read * stride, 1}};
        int group = macro_group_of_[macro.instance];
        uint64_t bit = 1ull << group;
        setups.push_back({design_.instances[macro.instance].name + when, bit, read, write, goals});
        Setup &entry = groups[group];
        entry.name = macro_groups_[group] + when;
        entry.groups = bit;
        entry.read = read;
        entry.write = write;
        entry.goals.insert(entry.goals.end(), goals.begin(), goals.end());
        all.groups |= bit;
        all.goals.insert(all.goals.end(), goals.begin(), goals.end());
      }
      for (auto &[group, entry] : groups)
        if (entry.goals.size() > 2) setups.push_back(entry);
      if (sequence_macros_.size() > 1) setups.push_back(all);

      // A second write, to the read address with one bit flipped, shows a
      // stuck address bit: the faulty macro overwrites the word that is read
      if (read != pulses - 2 || write != read - 2) continue;
      for (const SequenceMacro &macro : sequence_macros_)
        for (size_t bit = 0; bit < macro.near.size(); bit++) {
          std::vector<std::pair<int, int>> goals = {
              {macro.match[read][write], 1}, {macro.ce + read * stride, 1}, {macro.near[bit], 1}};
          setups.push_back({design_.instances[macro.instance].name + when + ", address bit " +
                                std::to_string(bit) + " flipped at " + std::to_string(read - 1),
                            1ull << macro_group_of_[macro.instance], read, write, goals});
        }
    }
  std::vector<int> setup_failures(setups.size(), 0);
  int64_t found = 0, setup_found = 0;
  {
    double setup_started = now();
    std::vector<int> live = sequence_list_;
    size_t next_setup = 0;
    int threshold = std::max(1, int(options_.random_share * representatives_.size()));
    int quiet_blocks = 0;
    for (int block = 0; block < options_.setup_blocks && !live.empty(); block++) {
      std::vector<std::vector<uint8_t>> candidates;
      int tries = 0;
      while (candidates.size() < 64 && tries < 256) {
        tries++;
        size_t s = next_setup++ % setups.size();
        if (setup_failures[s] >= 2) continue;
        SatOutcome outcome = justify(problem, setups[s].goals, random_());
        setup_calls_++;
        if (outcome.result != SatResult::Testable) {
          setup_failures[s]++;
          continue;
        }
        std::vector<uint8_t> pattern = fill();
        for (auto &[control, value] : outcome.assignment) pattern[control] = uint8_t(value);
        candidates.push_back(pattern);
      }
      if (candidates.empty()) break;
      std::vector<int> credit(64, 0), first(faults_.size(), -1);
      std::vector<int> watched = live;
      size_t before = live.size();
      found += simulate_block(candidates, 0, kinds, false, live, &credit, &first, true, true);
      for (int r : watched)
        if (first[r] >= 0) detected[r] = 1;
      for (size_t l = 0; l < candidates.size(); l++)
        if (credit[l]) sequences_.push_back(candidates[l]);
      int new_faults = int(before - live.size());
      progress("setups: block " + std::to_string(block) + ", " + std::to_string(new_faults) + " faults, " +
               std::to_string(live.size()) + " left, " + std::to_string(int(now() - setup_started)) + " s");
      quiet_blocks = new_faults < threshold ? quiet_blocks + 1 : 0;
      if (quiet_blocks == 12) break;
    }
    setup_sequences_ = int(sequences_.size());
    int failed = 0;
    for (size_t s = 0; s < setups.size(); s++)
      if (setup_failures[s] >= 2) {
        failed++;
        progress("setup not found: " + setups[s].name);
      }
    setups_tried_ = int(setups.size());
    setups_failed_ = failed;
    phases_.push_back({"macro sequences (setups)", setup_sequences_, found, now() - setup_started});
    setup_found = found;
  }

  std::vector<std::vector<uint8_t>> batch;
  std::vector<int> targets;
  std::vector<char> attempted(faults_.size(), 0);
  auto flush = [&]() {
    if (batch.empty()) return;
    std::vector<int> live;
    for (int r : sequence_list_)
      if (!detected[r]) live.push_back(r);
    std::vector<int> first(faults_.size(), -1);
    std::vector<int> watched = live;
    found += simulate_block(batch, 0, kinds, false, live, nullptr, &first, true, true);
    for (int r : watched)
      if (first[r] >= 0) detected[r] = 1;
    for (int r : targets)
      if (!detected[r]) sequence_mismatches_++;
    for (auto &pattern : batch) sequences_.push_back(pattern);
    batch.clear();
    targets.clear();
    std::fill(covered.begin(), covered.end(), 0);
  };

  // Faults in a seeded random order, so that the call limit samples every kind of fault
  std::vector<int> order = sequence_list_;
  for (size_t i = order.size(); i > 1; i--) std::swap(order[i - 1], order[random_() % i]);
  size_t next_report = 0;
  for (size_t index = 0; index < order.size(); index++) {
    int r = order[index];
    if (detected[r] || covered[r]) continue;
    if (sequence_calls_ >= options_.sequence_calls) break;
    if (index >= next_report) {
      progress("sequences: " + std::to_string(index) + " of " + std::to_string(order.size()) + ", " +
               std::to_string(sequences_.size() + batch.size()) + " sequences, " + std::to_string(sequence_calls_) +
               " calls, " + std::to_string(sequence_untestable_) + " without a test, " +
               std::to_string(sequence_aborted_) + " aborted, " + std::to_string(int(now() - started)) + " s");
      next_report = index + 100;
    }
    // Setups of the macros next to the fault
    uint64_t near = macro_groups_near(faults_[r]);
    std::vector<size_t> choices;
    for (size_t s = 0; s < setups.size(); s++) {
      const Setup &setup = setups[s];
      if (setup_failures[s] >= 2) continue;
      if ((setup.groups & near) && !(setup.groups & ~near)) choices.push_back(s);
    }

    // The latest read first, so that the word reaches a scan cell in the last
    // pulse, and both banks of a level before one
    std::stable_sort(choices.begin(), choices.end(), [&](size_t a, size_t b) {
      if (setups[a].read != setups[b].read) return setups[a].read > setups[b].read;
      return setups[a].goals.size() > setups[b].goals.size();
    });
    if (int(choices.size()) > options_.setups_per_fault) choices.resize(options_.setups_per_fault);
    attempted[r] = 1;
    if (choices.empty()) {
      sequence_no_setup_++;
      continue;
    }
    SatOutcome outcome;
    bool aborted = false;
    for (size_t s : choices) {
      sequence_calls_++;
      problem.goals = setups[s].goals;
      outcome = generate_test(problem, faults_[r].site, faults_[r].stuck);
      if (outcome.result == SatResult::Testable) break;
      aborted = aborted || outcome.result == SatResult::Aborted;
    }
    problem.goals.clear();
    if (outcome.result != SatResult::Testable) {
      (aborted ? sequence_aborted_ : sequence_untestable_)++;
      continue;
    }
    std::vector<uint8_t> pattern = fill();
    for (auto &[control, value] : outcome.assignment) pattern[control] = uint8_t(value);
    batch.push_back(pattern);
    targets.push_back(r);
    if (batch.size() == 64) {
      flush();
    } else if (batch.size() % 8 == 0) {
      std::vector<int> live;
      for (size_t j = index + 1; j < order.size() && live.size() < 4000; j++)
        if (!detected[order[j]] && !covered[order[j]]) live.push_back(order[j]);
      std::vector<int> watched = live;
      std::vector<int> first(faults_.size(), -1);
      simulate_block(batch, 0, kinds, false, live, nullptr, &first, false, true);
      for (int w : watched)
        if (first[w] >= 0) covered[w] = 1;
    }
  }
  flush();
  for (int r : sequence_list_)
    if (!detected[r] && !attempted[r]) sequence_untried_++;
  phases_.push_back({"macro sequences (SAT)", int(sequences_.size()) - setup_sequences_, found - setup_found,
                     now() - started - phases_.back().seconds});
  progress("sequences: " + std::to_string(sequences_.size()) + " sequences, " + std::to_string(sequence_calls_) +
           " calls, " + std::to_string(found) + " faults detected");
}

void Generator::compact_sequences() {
  if (sequences_.empty()) return;
  double started = now();
  sequences_before_compaction_ = int(sequences_.size());
  std::vector<int> detected;
  {
    std::vector<int> live = sequence_list_;
    std::vector<int> first(faults_.size(), -1);
    for (size_t p = 0; p < sequences_.size(); p += 64) {
      std::vector<int> watched = live;
      simulate_block(sequences_, p, OBSERVE_PO | OBSERVE_CAPTURE, false, live, nullptr, &first, true, true);
    }
    for (int r : sequence_list_)
      if (first[r] >= 0) detected.push_back(r);
  }
  std::vector<std::vector<uint8_t>> reversed(sequences_.rbegin(), sequences_.rend());
  std::vector<char> essential(sequences_.size(), 0);
  for (size_t first = 0; first < reversed.size() && !detected.empty(); first += 64) {
    std::vector<int> credit(64, 0);
    simulate_block(reversed, first, OBSERVE_PO | OBSERVE_CAPTURE, false, detected, &credit, nullptr, true, true);
    for (int l = 0; l < 64; l++)
      if (credit[l]) essential[sequences_.size() - 1 - (first + l)] = 1;
  }
  if (!detected.empty()) throw Error("reverse simulation of the sequences lost " + std::to_string(detected.size()) + " faults");
  std::vector<std::vector<uint8_t>> kept;
  for (size_t p = 0; p < sequences_.size(); p++)
    if (essential[p]) kept.push_back(sequences_[p]);
  sequences_.swap(kept);
  phases_.push_back({"sequence compaction", int(sequences_.size()), 0, now() - started});
  progress("sequence compaction: " + std::to_string(sequences_before_compaction_) + " to " +
           std::to_string(sequences_.size()));
}

void Generator::final_sequence_simulation() {
  std::vector<int> live;
  for (int r : sequence_list_) {
    Fault &fault = faults_[r];
    fault.fault_class = class_before_sequences_[r];
    fault.pattern = -1;
    fault.possible = false;
    live.push_back(r);
  }
  std::vector<int> first(faults_.size(), -1);
  unsigned kinds = OBSERVE_PO | OBSERVE_CAPTURE;
  sequence_detected_ = 0;
  for (size_t p = 0; p < sequences_.size(); p += 64) {
    std::vector<int> watched = live;
    sequence_detected_ += simulate_block(sequences_, p, kinds, false, live, nullptr, &first, true, true);
    for (int r : watched)
      if (first[r] >= 0 && faults_[r].pattern < 0) {
        faults_[r].fault_class = DT;
        faults_[r].pattern = int(patterns_.size()) + first[r];
      }
  }
  for (int r : live)
    if (faults_[r].possible && faults_[r].fault_class != DT) faults_[r].fault_class = PT;

  // Chip figure of the sequences, for the faults that the single pulses miss there
  std::vector<int> chip_live;
  for (int r : representatives_) {
    Fault &fault = faults_[r];
    if (fault.fault_class != DT || fault.chain) continue;
    if (fault.block_only || fault.pattern >= int(patterns_.size())) chip_live.push_back(r);
  }
  std::vector<int> chip_watched = chip_live;
  chip_sequence_detected_ = 0;
  for (size_t p = 0; p < sequences_.size() && !chip_live.empty(); p += 64) {
    size_t before = chip_live.size();
    chip_sequence_detected_ += simulate_block(sequences_, p, OBSERVE_CAPTURE, true, chip_live, nullptr, nullptr, true, true);
    chip_collapsed_detected_ += int64_t(before - chip_live.size());
  }
  for (int r : chip_watched) faults_[r].block_only = false;
  for (int r : chip_live) faults_[r].block_only = true;
  chip_detected_ += chip_sequence_detected_;
}

}  // namespace atpg
