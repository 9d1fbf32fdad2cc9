// STIL patterns, fault list and summary
#include <zlib.h>

#include <algorithm>
#include <cctype>
#include <cstdio>
#include <fstream>
#include <set>
#include <sstream>

#include "generator.h"

namespace atpg {

namespace {

std::string quoted(const std::string &name) { return "\"" + name + "\""; }

std::string group(const Design &design, const std::vector<int> &ports) {
  std::string text;
  for (size_t i = 0; i < ports.size(); i++) {
    if (i) text += " + ";
    text += quoted(design.ports[ports[i]].name);
  }
  return text;
}

std::string percent(int64_t part, int64_t whole) {
  char text[32];
  std::snprintf(text, sizeof text, "%.2f%%", whole ? 100.0 * double(part) / double(whole) : 0.0);
  return text;
}

std::string file_crc(const std::string &path) {
  std::ifstream file(path, std::ios::binary);
  if (!file) throw Error("cannot open " + path);
  uLong crc = crc32(0L, Z_NULL, 0);
  char buffer[1 << 16];
  while (file.read(buffer, sizeof buffer) || file.gcount() > 0)
    crc = crc32(crc, reinterpret_cast<const Bytef *>(buffer), uInt(file.gcount()));
  char text[16];
  std::snprintf(text, sizeof text, "%08lx", (unsigned long)crc);
  return text;
}

std::ofstream open_output(const std::string &path) {
  std::ofstream file(path);
  if (!file) throw Error("cannot write " + path);
  return file;
}

}  // namespace

std::string Generator::fault_name(const Fault &fault) const {
  std::string site;
  if (fault.instance < 0) {
    site = "port " + design_.ports[fault.pin].name;
  } else {
    const Instance &instance = design_.instances[fault.instance];
    site = instance.name + "/" + (fault.output ? instance.output_name(fault.pin) : instance.input_name(fault.pin));
  }
  return site + (fault.stuck ? " SA1" : " SA0");
}

void Generator::trace_macro_cones() {
  behind_macro_.assign(capture_.net_count, 0);
  before_macro_.assign(capture_.net_count, 0);
  for (size_t i = 0; i < design_.instances.size(); i++) {
    const Instance &instance = design_.instances[i];
    if (!instance.is_macro()) continue;
    uint64_t bit = 1ull << macro_group_of_[i];
    for (int net : instance.outputs) behind_macro_[net] |= bit;
    for (size_t k = 0; k < instance.inputs.size(); k++)
      if (instance.macro_inputs[k] != "clk") before_macro_[instance.inputs[k]] |= bit;
  }
  for (const Gate &gate : capture_.gates)
    for (int in : gate.inputs) behind_macro_[gate.output] |= behind_macro_[in];
  for (size_t g = capture_.gates.size(); g-- > 0;) {
    const Gate &gate = capture_.gates[g];
    for (int in : gate.inputs) before_macro_[in] |= before_macro_[gate.output];
  }
}

// Macro groups whose outputs reach the fault site, whose inputs it reaches,
// or whose outputs meet its forward cone
uint64_t Generator::macro_groups_near(const Fault &fault) const {
  int net = fault.site.net;
  uint64_t near = behind_macro_[net] | before_macro_[net];
  if (near) return near;
  std::vector<int> work;
  if (fault.site.stem)
    work = capture_.fanout[net];
  else if (fault.site.instance >= 0)
    work = capture_.instance_gates[fault.site.instance];
  std::vector<char> seen(capture_.gates.size(), 0);
  while (!work.empty()) {
    int g = work.back();
    work.pop_back();
    if (seen[g]) continue;
    seen[g] = 1;
    int out = capture_.gates[g].output;
    near |= behind_macro_[out];
    for (int next : capture_.fanout[out]) work.push_back(next);
  }
  return near;
}

// Register or pin names with bit and bank numbers taken out
std::string bus_name(const std::string &name) {
  std::string text;
  bool digits = false;
  for (char c : name) {
    if (std::isdigit((unsigned char)c)) {
      if (!digits) text += '*';
      digits = true;
    } else {
      text += c;
      digits = false;
    }
  }
  return text;
}

std::string Generator::undetected_cause(const Fault &fault) const {
  auto names = [&](uint64_t mask) {
    std::string text;
    for (size_t m = 0; m < macro_groups_.size(); m++)
      if (mask >> m & 1) text += (text.empty() ? "" : ", ") + macro_groups_[m];
    return text;
  };
  if (fault.fault_class == AU && fault.cause == "macro clock pin") return "clock pins of macros only";

  // Where the fault is seen in one capture pulse
  int net = fault.site.net;
  std::vector<int> work;
  if (fault.site.stem)
    work = capture_.fanout[net];
  else if (fault.site.instance >= 0)
    work = capture_.instance_gates[fault.site.instance];
  std::set<std::string> seen_at;
  uint64_t masking = 0;
  bool cells = false;
  auto note = [&](int observed) {
    for (int o : capture_.net_observes[observed]) {
      const Observe &observe = capture_.observes[o];
      if (observe.kind == OBSERVE_CAPTURE) {
        seen_at.insert(bus_name(design_.instances[observe.instance].name));
        cells = true;
      } else if (observe.kind == OBSERVE_PO) {
        seen_at.insert("port " + bus_name(design_.ports[observe.pin].name));
        cells = true;
      } else if (observe.kind == OBSERVE_MACRO) {
        const Instance &macro = design_.instances[observe.instance];
        seen_at.insert(bus_name(macro.name + "/" + macro.macro_inputs[observe.pin]));
      }
    }
  };
  if (fault.site.stem) note(net);
  std::vector<char> visited(capture_.gates.size(), 0);
  while (!work.empty()) {
    int g = work.back();
    work.pop_back();
    if (visited[g]) continue;
    visited[g] = 1;
    int out = capture_.gates[g].output;
    masking |= behind_macro_[out];
    note(out);
    for (int next : capture_.fanout[out]) work.push_back(next);
  }
  std::string where;
  int shown = 0;
  for (const std::string &name : seen_at) {
    if (cells && name.find('/') != std::string::npos) continue;
    if (shown == 2) {
      where += " and others";
      break;
    }
    where += (shown ? ", " : "") + name;
    shown++;
  }
  if (where.empty()) where = "no scan cell";

  uint64_t behind = behind_macro_[net];
  std::string cause;
  if (fault.cause == "X at a scan cell in the chain test") {
    cause = fault.cause;
  } else if (fault.fault_class == AU || fault.fault_class == PT) {
    if (behind)
      cause = "behind rd_out of " + names(behind);
    else if (!cells)
      cause = "seen only at macro inputs";
    else if (masking)
      cause = "side inputs X from rd_out of " + names(masking);
    else
      cause = fault.cause.empty() ? "possibly detected" : fault.cause;
  } else {
    cause = fault.cause.empty() ? "not detected" : fault.cause;
  }
  return cause + "; seen at " + where;
}

void Generator::write_stil() const {
  std::ofstream file = open_output(options_.stil);
  const std::string module = design_.module;
  file << "STIL 1.0;\n";
  file << "Header { Title \"" << module << " stuck-at patterns\"; Source \"" << options_.netlist
       << "\"; History { Ann {* written by atpg/nhr_atpg, seed " << options_.seed << " *} } }\n";

  file << "Signals {\n";
  for (int p : inputs_) file << "  " << quoted(design_.ports[p].name) << " In;\n";
  for (int p : outputs_) file << "  " << quoted(design_.ports[p].name) << " Out;\n";
  file << "}\n";

  file << "SignalGroups {\n";
  file << "  \"all_inputs\" = '" << group(design_, inputs_) << "';\n";
  file << "  \"all_outputs\" = '" << group(design_, outputs_) << "';\n";
  file << "  \"pi\" = '" << group(design_, pi_) << "';\n";
  file << "  \"po\" = '" << group(design_, po_) << "';\n";
  file << "  \"si\" = '" << group(design_, si_) << "';\n";
  file << "  \"so\" = '" << group(design_, so_) << "';\n";
  file << "}\n";

  file << "ScanStructures {\n";
  for (const Chain &chain : design_.chains) {
    file << "  ScanChain \"chain" << chain.index << "\" { ScanLength " << chain.cells.size() << "; ScanIn "
         << quoted(chain.scan_in) << "; ScanOut " << quoted(chain.scan_out) << ";\n";
    file << "    ScanMasterClock \"clk\"; ScanCells";
    for (size_t p = 0; p < chain.cells.size(); p++) {
      file << (p % 4 == 0 ? "\n     " : "") << " " << (parity_[chain.index].link[p] ? "! " : "")
           << quoted(design_.instances[chain.cells[p].instance].name);
    }
    file << "; }\n";
  }
  file << "}\n";

  file << "Timing { WaveformTable \"wft\" { Period '10ns'; Waveforms {\n"
       << "  \"all_inputs\" { 01 { '0ns' D/U; } }\n"
       << "  \"clk\" { P { '0ns' D; '5ns' U; '10ns' D; } }\n"
       << "  \"all_outputs\" { LHX { '0ns' X; '4ns' L/H/X; } } } } }\n";
  file << "PatternBurst \"burst\" { PatList { \"patterns\"; } }\n";
  file << "PatternExec { PatternBurst \"burst\"; }\n";

  // Shift values of the pi group
  std::string shift_pi;
  for (int p : pi_) shift_pi += (p == port_rst_n_ || p == port_reg_rst_n_) ? '1' : '0';
  std::string all_x(outputs_.size(), 'X');
  size_t chains = design_.chains.size();
  file << "Procedures {\n";
  file << "  \"load_unload\" { W \"wft\"; C { \"pi\" = " << shift_pi
       << "; \"test_mode\" = 1; \"scan_en\" = 1; \"reg_clk\" = 0; \"all_outputs\" = " << all_x
       << "; \"clk\" = 0; }\n";
  file << "    Shift { V { \"si\" = " << std::string(chains, '#') << "; \"so\" = " << std::string(chains, '#')
       << "; \"clk\" = P; } } }\n";
  file << "  \"capture\" { W \"wft\"; C { \"test_mode\" = 1; \"scan_en\" = 0; \"reg_clk\" = 0; } V { \"pi\" = "
       << std::string(pi_.size(), '#') << "; \"po\" = " << std::string(po_.size(), '#') << "; \"clk\" = P; } }\n";
  file << "}\n";

  std::string setup;
  for (int p : inputs_)
    setup += (p == port_test_mode_ || p == port_scan_en_ || p == port_rst_n_ || p == port_reg_rst_n_) ? '1' : '0';
  file << "MacroDefs { \"test_setup\" { W \"wft\"; V { \"all_inputs\" = " << setup << "; } } }\n";

  // Scan strings: load at scan_in and expected unload at scan_out, one character a shift cycle
  int longest = longest_;
  auto load_string = [&](const Chain &chain, const std::vector<uint8_t> *pattern, size_t flop_base) {
    int length = int(chain.cells.size());
    std::string text(longest, '0');
    for (int t = longest - length; t < longest; t++) {
      int position = longest - 1 - t;
      int value = pattern ? (*pattern)[flop_base + position] : 0;
      text[t] = char('0' + (value ^ parity_[chain.index].load[position]));
    }
    return text;
  };
  auto unload_string = [&](const Chain &chain, const Frame &frame, const std::vector<Value> &values, int lane) {
    int length = int(chain.cells.size());
    std::string text(longest, 'X');
    for (int t = 0; t < length; t++) {
      int position = length - 1 - t;
      Value v = values[frame.capture_net[chain.cells[position].instance]];
      uint64_t bit = 1ull << lane;
      if (!((v.one | v.zero) & bit)) continue;
      int value = (v.one & bit ? 1 : 0) ^ parity_[chain.index].unload[position];
      text[t] = value ? 'H' : 'L';
    }
    return text;
  };
  std::vector<size_t> flop_base(chains);
  {
    size_t base = pi_.size();
    for (const Chain &chain : design_.chains) {
      flop_base[chain.index] = base;
      base += chain.cells.size();
    }
  }

  file << "Pattern \"patterns\" {\n  W \"wft\";\n  Macro \"test_setup\";\n  Ann {* chain test *}\n";
  std::string flush(longest, '0');
  for (int t = 0; t < longest; t++) flush[t] = (t % 4 < 2) ? '0' : '1';
  file << "  Call \"load_unload\" {";
  for (const Chain &chain : design_.chains)
    file << "\n    \"chain" << chain.index << "_si\" = " << flush << ";\n    \"chain" << chain.index
         << "_so\" = " << std::string(longest, 'X') << ";";
  file << " }\n";

  // The unload of each pattern is shifted out by the load of the next
  std::vector<std::string> unloads(chains);
  for (const Chain &chain : design_.chains) {
    int length = int(chain.cells.size()), padding = longest - length;
    std::string &unload = unloads[chain.index];
    unload.assign(longest, 'X');
    int total = parity_[chain.index].load[0] ^ parity_[chain.index].unload[0];
    for (int t = 0; t < length; t++) unload[t] = ((flush[t + padding] - '0') ^ total) ? 'H' : 'L';
  }
  std::vector<Value> values;
  size_t singles = patterns_.size(), total = singles + sequences_.size();
  for (size_t p = 0; p <= total; p++) {
    bool last = p == total, sequence = p >= singles;
    size_t index = sequence ? p - singles : p;
    const std::vector<std::vector<uint8_t>> &list = sequence ? sequences_ : patterns_;
    if (!last && index % 64 == 0) load_block(list, index, false, values, sequence);
    file << (last ? "  Ann {* final unload *}\n" : "  Ann {* pattern " + std::to_string(p) + " *}\n");
    file << "  Call \"load_unload\" {";
    for (const Chain &chain : design_.chains) {
      std::string load = last ? std::string(longest, '0') : load_string(chain, &list[index], flop_base[chain.index]);
      file << "\n    \"chain" << chain.index << "_si\" = " << load << ";\n    \"chain" << chain.index
           << "_so\" = " << unloads[chain.index] << ";";
    }
    file << " }\n";
    if (last) break;

    // One capture pulse, or one per copy of a macro sequence
    const Frame &frame = sequence ? sequence_ : capture_;
    const std::vector<uint8_t> &pattern = list[index];
    int lane = int(index % 64);
    uint64_t bit = 1ull << lane;
    for (int k = 0; k < frame.copies; k++) {
      std::string pi_values, po_values;
      size_t base = k == 0 ? 0 : controls_.size() + (k - 1) * pi_.size();
      for (size_t c = 0; c < pi_.size(); c++) pi_values += char('0' + pattern[base + c]);
      for (int port : po_) {
        Value v = values[design_.ports[port].net + k * frame.stride];
        po_values += (v.one & bit) ? 'H' : (v.zero & bit) ? 'L' : 'X';
      }
      file << "  Call \"capture\" { \"pi\" = " << pi_values << "; \"po\" = " << po_values << "; }\n";
    }
    for (const Chain &chain : design_.chains) unloads[chain.index] = unload_string(chain, frame, values, lane);
  }
  file << "}\n";
}

void Generator::write_faults() const {
  std::ofstream file = open_output(options_.faults);
  file << "# " << design_.module << " stuck-at faults, written by atpg/nhr_atpg from " << options_.netlist << "\n";
  file << "# collapsed " << representatives_.size() << " of " << faults_.size() << " faults\n";
  auto line = [&](const Fault &fault, const Fault &representative) {
    file << class_name(representative.fault_class) << " " << fault_name(fault);
    if (representative.fault_class == DT) {
      if (representative.chain)
        file << " chain";
      else
        file << " " << representative.pattern;
    }
    file << "\n";
  };
  for (int r : representatives_) line(faults_[r], faults_[r]);
  if (!options_.all_faults.empty()) {
    std::ofstream all = open_output(options_.all_faults);
    all << "# every " << design_.module << " stuck-at fault with the class of its representative\n";
    for (const Fault &fault : faults_) {
      const Fault &representative = faults_[fault.representative];
      all << class_name(representative.fault_class) << " " << fault_name(fault);
      if (representative.fault_class == DT) {
        if (representative.chain)
          all << " chain";
        else
          all << " " << representative.pattern;
      }
      all << "\n";
    }
  }
}

void Generator::write_summary() const {
  std::ofstream file = open_output(options_.summary);
  file << "Stuck-at ATPG summary written by atpg/nhr_atpg from " << options_.netlist << " and " << options_.chains
       << "\n";
  file << "  netlist CRC-32 " << file_crc(options_.netlist) << ", chain file CRC-32 " << file_crc(options_.chains)
       << "\n\n";

  int flops = 0, chained = 0, clock_gates = 0, clock_cells = 0, macros = 0, ties = 0;
  for (size_t i = 0; i < design_.instances.size(); i++) {
    const Instance &instance = design_.instances[i];
    if (instance.is_macro()) {
      macros++;
      continue;
    }
    if (instance.type->kind == CellKind::Flop) {
      flops++;
      if (clocks_.chain_of[i] >= 0) chained++;
    }
    if (instance.type->kind == CellKind::ClockGate) clock_gates++;
    if (clocks_.clock_cell[i] && instance.type->kind == CellKind::Logic) clock_cells++;
    if (instance.type->kind == CellKind::Logic && instance.inputs.empty()) ties++;
  }
  file << "Design\n";
  file << "  instances read          " << design_.instances.size() << " (" << macros << " macros, "
       << design_.skipped_cells.size() << " cells without signal pins left out)\n";
  file << "  flops                   " << flops << " (" << chained << " on " << design_.chains.size()
       << " chains, longest " << longest_ << ")\n";
  file << "  flops not on a chain    " << clocks_.unchained_flops.size() << "\n";
  file << "  flops not clocked       " << clocks_.unclocked_flops.size() << "\n";
  for (int flop : clocks_.unchained_flops) file << "    not on a chain: " << design_.instances[flop].name << "\n";
  for (int flop : clocks_.unclocked_flops) file << "    no clock: " << design_.instances[flop].name << "\n";
  file << "  clock network           " << clock_cells << " buffers, inverters and muxes, " << clock_gates
       << " clock gates; every scan flop is clocked by clk with test_mode high\n";
  file << "  tie cells               " << ties << "\n";
  file << "  capture frame           " << capture_.gates.size() << " gates, " << capture_.levels << " levels, "
       << controls_.size() << " controls (" << pi_.size() << " inputs, " << controls_.size() - pi_.size()
       << " scan cells)\n\n";

  int64_t counts[CLASS_COUNT] = {}, collapsed[CLASS_COUNT] = {};
  int64_t chain_counts = 0, chain_collapsed = 0;
  for (int r : representatives_) {
    const Fault &fault = faults_[r];
    counts[fault.fault_class] += fault.members;
    collapsed[fault.fault_class]++;
    if (fault.chain) {
      chain_counts += fault.members;
      chain_collapsed++;
    }
  }
  int64_t all = int64_t(faults_.size());
  static const char *meaning[] = {"detected",   "possibly detected", "tied",       "blocked by test mode",
                                  "redundant",  "unused",            "ATPG untestable (needs a macro)",
                                  "not detected", "aborted"};
  file << "Faults (single stuck-at on every cell pin and port bit)\n";
  file << "  class  uncollapsed  collapsed  meaning\n";
  for (int c = 0; c < CLASS_COUNT; c++) {
    char row[160];
    std::snprintf(row, sizeof row, "  %-5s  %11lld  %9lld  %s\n", class_name(FaultClass(c)), (long long)counts[c],
                  (long long)collapsed[c], meaning[c]);
    file << row;
  }
  char row[160];
  std::snprintf(row, sizeof row, "  %-5s  %11lld  %9lld\n", "all", (long long)all, (long long)representatives_.size());
  file << row;
  file << "  DT includes " << chain_counts << " faults (" << chain_collapsed
       << " collapsed) detected by the chain test\n\n";

  int64_t untestable = counts[TI] + counts[BL] + counts[RE] + counts[UU];
  int64_t testable = all - untestable;
  file << "Coverage (uncollapsed counts; test coverage = DT / (all - TI - BL - RE - UU), fault coverage = DT / all)\n";
  file << "  block: test coverage " << percent(counts[DT], testable) << ", fault coverage " << percent(counts[DT], all)
       << "\n";
  file << "  chip:  test coverage " << percent(chip_detected_, testable) << ", fault coverage "
       << percent(chip_detected_, all) << " (" << chip_detected_ << " detected, " << chip_collapsed_detected_
       << " collapsed)\n";
  file << "  The block figure controls and observes the ports. The chip figure is fault simulation of the same\n"
       << "  patterns with every pi input X (the resets included) and no po observed, scan ports and test\n"
       << "  controls still driven; no ATPG run was made under those restrictions.\n";
  file << "  attempt 1, macros as black boxes:   block test coverage " << percent(attempt1_counts_[DT], testable)
       << ", chip " << percent(attempt1_chip_detected_, testable) << "\n";
  if (options_.macro_pulses > 0)
    file << "  attempt 2, with macro sequences:    block test coverage " << percent(counts[DT], testable) << ", chip "
         << percent(chip_detected_, testable) << "\n";
  double block_coverage = testable ? 100.0 * double(counts[DT]) / double(testable) : 0.0;
  file << "  target 98.00% block test coverage: " << (block_coverage >= 98.0 ? "met" : "not met") << "\n\n";

  int random_kept = 0, sat_kept = 0;
  for (int source : pattern_source_) (source ? sat_kept : random_kept)++;
  file << "Patterns\n";
  file << "  single capture          " << patterns_.size() << " (" << random_kept << " random, " << sat_kept
       << " from SAT), " << patterns_before_compaction_ << " before compaction (" << random_patterns_kept_
       << " random kept, " << sat_patterns_made_ << " from SAT)\n";
  if (options_.macro_pulses > 0)
    file << "  macro sequences         " << sequences_.size() << " of " << options_.macro_pulses
         << " capture pulses, " << sequences_before_compaction_ << " before compaction\n";
  file << "  total                   " << patterns_.size() + sequences_.size() << ", numbered in that order, plus the"
       << " chain test\n";
  file << "  SAT calls               " << sat_calls_ << " with a limit of " << options_.conflict_limit
       << " conflicts, " << sat_mismatches_ << " tests not confirmed by fault simulation\n\n";

  if (options_.macro_pulses > 0) {
    file << "Macro sequences (attempt 2)\n"
         << "  A sequence loads the chains once and gives " << options_.macro_pulses
         << " capture pulses, with the outputs strobed in each and the\n"
         << "  chains unloaded after the last. The macros follow the simulation models in tb/models: a pulse with\n"
         << "  ce_in high returns the word at addr_in as it was before the pulse and writes wd_in when we_in is\n"
         << "  high. A word not written earlier in the same sequence, or a pulse with ce_in low, reads X.\n";
    file << "  setups                  " << setups_tried_ << " kinds (a macro, both banks of a level, or every"
         << " macro, written at one pulse and read at a later one), " << setups_failed_ << " not found, "
         << setup_calls_ << " justified\n";
    file << "  setup sequences kept    " << setup_sequences_ << " (every other control random)\n";
    file << "  targeted faults         " << sequence_targets_ << " collapsed (AU, PT, ND and AB after attempt 1)\n";
    file << "  SAT calls               " << sequence_calls_ << " under setup goals, limit " << options_.sequence_calls
         << ": " << sequence_untestable_ << " faults without a test under their setups, " << sequence_aborted_
         << " aborted, " << sequence_no_setup_ << " near no macro, " << sequence_untried_
         << " not reached, " << sequence_mismatches_ << " tests not confirmed\n";
    file << "  detected by sequences   " << sequence_detected_ << " faults (uncollapsed)\n";
    file << "  Note that a fault without a test here is not proved redundant, since the sequence length and the\n"
         << "  unknown macro contents limit the search, so it stays AU, PT or ND.\n\n";
  }

  file << "Phases\n";
  for (const Phase &phase : phases_) {
    std::snprintf(row, sizeof row, "  %-32s %6d patterns %9lld detected %9.1f s\n", phase.name.c_str(), phase.patterns,
                  (long long)phase.detected, phase.seconds);
    file << row;
  }
  std::snprintf(row, sizeof row, "  run time %.1f s, 1 thread, seed %llu\n\n", run_seconds_,
                (unsigned long long)options_.seed);
  file << row;

  file << "Clock and scan path faults\n"
          "  Every fault is first simulated in shift, with test_mode and scan_en high, clk toggling, random scan\n"
          "  cell values and the clock gate enables X. A definite difference at the next state of a scan cell,\n"
          "  at a scan flop clock pin or at scan_out corrupts the chain test, so the fault is DT with pattern\n"
          "  chain. Clock gate ENA pins are BL, since test_mode holds the gates open through SE. A fault that\n"
          "  changes only macro clock pins is AU, and the reg_clk side of the test clock mux is BL, since\n"
          "  reg_clk is held low.\n\n";

  // Undetected groups
  struct Group {
    int64_t faults = 0;
    std::set<int> cells;
    std::string sample;
  };
  std::map<std::string, Group> groups;
  int64_t read_side = 0, write_side = 0, chain_test = 0, macro_clock = 0, other = 0;
  for (int r : representatives_) {
    const Fault &fault = faults_[r];
    if (fault.fault_class != ND && fault.fault_class != AU && fault.fault_class != AB && fault.fault_class != PT) continue;
    std::string cause = undetected_cause(fault);
    auto starts = [&](const char *text) { return cause.rfind(text, 0) == 0; };
    if (starts("behind rd_out") || starts("side inputs X"))
      read_side += fault.members;
    else if (starts("seen only at macro inputs"))
      write_side += fault.members;
    else if (starts("X at a scan cell"))
      chain_test += fault.members;
    else if (starts("clock pins of macros"))
      macro_clock += fault.members;
    else
      other += fault.members;
    std::string key = std::string(class_name(fault.fault_class)) + " " + cause;
    Group &entry = groups[key];
    entry.faults += fault.members;
    if (fault.instance >= 0) entry.cells.insert(fault.instance);
    if (entry.sample.empty()) entry.sample = fault_name(fault);
  }
  std::vector<std::pair<std::string, const Group *>> ordered;
  for (auto &entry : groups) ordered.emplace_back(entry.first, &entry.second);
  std::stable_sort(ordered.begin(), ordered.end(),
                   [](auto &a, auto &b) { return a.second->faults > b.second->faults; });
  file << "Undetected faults by cause (PT, ND, AU and AB, uncollapsed), largest " << std::min<size_t>(20, ordered.size())
       << " of " << ordered.size() << " groups\n";
  file << "  faults   cells  cause; sample\n";
  for (size_t g = 0; g < ordered.size() && g < 20; g++) {
    std::snprintf(row, sizeof row, "  %6lld  %6zu  ", (long long)ordered[g].second->faults,
                  ordered[g].second->cells.size());
    file << row << ordered[g].first << "; " << ordered[g].second->sample << "\n";
  }

  int64_t reachable = counts[DT] + read_side + write_side + chain_test;
  file << "\nDFT changes for the undetected faults (uncollapsed)\n";
  file << "  " << read_side << " faults on the read side of the macros need a known rd_out. A test-mode bypass\n"
       << "  around each macro, rd_out taken from a scan register (or from the macro's own wd_in) while test_mode\n"
       << "  is high, makes every read-side path controllable in one pulse, the bank muxes included.\n";
  file << "  " << write_side << " faults are seen only at macro inputs. Observation flops on each macro's addr_in,\n"
       << "  wd_in, ce_in and we_in (an XOR tree into one scan cell a macro) would observe them.\n";
  file << "  " << chain_test << " faults give X at a scan cell in the chain test, because the flop loads rd_out\n"
       << "  through a stuck scan enable. The same bypass keeps rd_out known in shift and closes them.\n";
  file << "  " << macro_clock << " faults change only macro clock pins. Memory BIST fails on them; scan cannot\n"
       << "  observe them without an observation flop on each macro clock branch.\n";
  file << "  " << other << " faults have other causes.\n";
  file << "  With the bypass and the observation flops the block test coverage would be at most "
       << percent(reachable, testable) << ".\n";
}

}  // namespace atpg
