// Clock tracing, frame construction and simulation
#include "frame.h"

#include <algorithm>
#include <functional>

namespace atpg {

Value evaluate(const Program &program, const Value *inputs) {
  Value stack[64];
  int top = 0;
  for (const Op &op : program) {
    switch (op.code) {
      case OP_INPUT: stack[top++] = inputs[op.index]; break;
      case OP_ZERO: stack[top++] = kZero; break;
      case OP_ONE: stack[top++] = kOne; break;
      case OP_UNKNOWN: stack[top++] = kUnknown; break;
      case OP_NOT: std::swap(stack[top - 1].one, stack[top - 1].zero); break;
      case OP_AND: {
        Value b = stack[--top], &a = stack[top - 1];
        a = {a.one & b.one, a.zero | b.zero};
        break;
      }
      case OP_OR: {
        Value b = stack[--top], &a = stack[top - 1];
        a = {a.one | b.one, a.zero & b.zero};
        break;
      }
      case OP_XOR: {
        Value b = stack[--top], &a = stack[top - 1];
        a = {(a.one & b.zero) | (a.zero & b.one), (a.one & b.one) | (a.zero & b.zero)};
        break;
      }
    }
    if (top >= 63) throw Error("cell function too deep");
  }
  return stack[0];
}

// Clock network

void trace_clocks(Design &design, ClockNetwork &clocks) {
  size_t net_count = design.nets.size(), instance_count = design.instances.size();
  clocks.clock_net.assign(net_count, 0);
  clocks.clock_cell.assign(instance_count, 0);
  clocks.gates.assign(instance_count, {});
  clocks.chain_of.assign(instance_count, -1);
  clocks.position_of.assign(instance_count, -1);
  for (const Chain &chain : design.chains)
    for (size_t p = 0; p < chain.cells.size(); p++) {
      int flop = chain.cells[p].instance;
      if (clocks.chain_of[flop] >= 0)
        throw Error("flop " + design.instances[flop].name + " is on two chain positions");
      clocks.chain_of[flop] = chain.index;
      clocks.position_of[flop] = int(p);
    }

  std::vector<int> work;
  for (const char *name : {"clk", "reg_clk"}) {
    int port = design.find_port(name);
    if (port < 0 || !design.ports[port].input) throw Error(std::string("no clock input port ") + name);
    int net = design.ports[port].net;
    clocks.clock_net[net] = 1;
    work.push_back(net);
  }
  while (!work.empty()) {
    int net = work.back();
    work.pop_back();
    for (const Reader &reader : design.nets[net].readers) {
      if (reader.instance < 0)
        throw Error("clock net " + design.nets[net].name + " drives output port " + design.ports[reader.pin].name);
      const Instance &instance = design.instances[reader.instance];
      const std::string where = instance.name + "/" + instance.input_name(reader.pin);
      if (instance.is_macro()) {
        if (instance.macro_inputs[reader.pin] != "clk") throw Error("clock net reaches macro data pin " + where);
        continue;
      }
      const CellType &type = *instance.type;
      if (type.kind == CellKind::Flop) {
        if (reader.pin != type.pin_clk) throw Error("clock net reaches flop data pin " + where);
        continue;
      }
      if (type.kind == CellKind::ClockGate && reader.pin != type.pin_clk)
        throw Error("clock net reaches clock gate enable " + where);
      clocks.clock_cell[reader.instance] = 1;
      for (int out : instance.outputs)
        if (!clocks.clock_net[out]) {
          clocks.clock_net[out] = 1;
          work.push_back(out);
        }
    }
  }

  // Clock gates on each flop's clock path
  std::vector<std::vector<int>> gates_of_net(net_count);
  std::vector<char> done(net_count, 0);
  std::function<const std::vector<int> &(int)> gates_before = [&](int net) -> const std::vector<int> & {
    if (done[net]) return gates_of_net[net];
    done[net] = 1;
    std::vector<int> found;
    const Net &driven = design.nets[net];
    if (driven.driver >= 0 && clocks.clock_cell[driven.driver]) {
      const Instance &cell = design.instances[driven.driver];
      if (cell.type->kind == CellKind::ClockGate) {
        found.push_back(driven.driver);
        for (int gate : gates_before(cell.inputs[cell.type->pin_clk])) found.push_back(gate);
      } else {
        for (int in : cell.inputs)
          if (clocks.clock_net[in])
            for (int gate : gates_before(in)) found.push_back(gate);
      }
    }
    std::sort(found.begin(), found.end());
    found.erase(std::unique(found.begin(), found.end()), found.end());
    gates_of_net[net] = found;
    return gates_of_net[net];
  };
  for (size_t i = 0; i < instance_count; i++) {
    const Instance &instance = design.instances[i];
    if (instance.is_macro() || instance.type->kind != CellKind::Flop) continue;
    int clock = instance.inputs[instance.type->pin_clk];
    if (!clocks.clock_net[clock]) {
      clocks.unclocked_flops.push_back(int(i));
      continue;
    }
    clocks.gates[i] = gates_before(clock);
    if (clocks.chain_of[i] < 0) clocks.unchained_flops.push_back(int(i));
  }
}

// Frames

namespace {

Program remap(const Program &program, const std::vector<int> &slot_of_pin) {
  Program result = program;
  for (Op &op : result)
    if (op.code == OP_INPUT) {
      int slot = slot_of_pin[op.index];
      if (slot < 0) throw Error("cell function reads its clock pin");
      op.index = uint8_t(slot);
    }
  return result;
}

}  // namespace

void build_frame(const Design &design, const ClockNetwork &clocks, FrameMode mode, Frame &frame) {
  frame.mode = mode;
  frame.net_count = int(design.nets.size());
  frame.copies = 1;
  frame.gates.clear();
  frame.capture_net.assign(design.instances.size(), -1);
  frame.enable_net.assign(design.instances.size(), -1);
  std::vector<Observe> observes;

  auto add_gate = [&](Gate gate) { frame.gates.push_back(std::move(gate)); };

  for (size_t i = 0; i < design.instances.size(); i++) {
    const Instance &instance = design.instances[i];
    int index = int(i);
    if (instance.is_macro()) {
      for (size_t k = 0; k < instance.inputs.size(); k++) {
        bool clock = instance.macro_inputs[k] == "clk";
        if (mode == FrameMode::Shift && clock)
          observes.push_back({instance.inputs[k], OBSERVE_MACRO_CLOCK, index, int(k)});
        if (mode == FrameMode::Capture && !clock)
          observes.push_back({instance.inputs[k], OBSERVE_MACRO, index, int(k)});
      }
      continue;
    }
    const CellType &type = *instance.type;
    if (type.kind == CellKind::Logic) {
      if (mode == FrameMode::Capture && clocks.clock_cell[i]) continue;
      for (size_t o = 0; o < type.outputs.size(); o++) {
        Gate gate;
        gate.instance = index;
        gate.output = instance.outputs[o];
        gate.inputs = instance.inputs;
        for (size_t k = 0; k < instance.inputs.size(); k++) gate.pins.push_back(int(k));
        gate.program = type.functions[o];
        add_gate(std::move(gate));
      }
      continue;
    }
    if (type.kind == CellKind::ClockGate) {
      Gate gate;
      gate.instance = index;
      if (mode == FrameMode::Shift) {
        // The enable is taken as unknown in shift, so only the test pin holds the gate open
        gate.output = instance.outputs[0];
        gate.inputs = {instance.inputs[type.pin_clk], instance.inputs[type.pin_se]};
        gate.pins = {type.pin_clk, type.pin_se};
        gate.program = {{OP_INPUT, 0}, {OP_INPUT, 1}, {OP_UNKNOWN, 0}, {OP_OR, 0}, {OP_AND, 0}};
      } else {
        gate.output = frame.net_count++;
        frame.enable_net[i] = gate.output;
        gate.inputs = {instance.inputs[type.pin_se], instance.inputs[type.pin_ena]};
        gate.pins = {type.pin_se, type.pin_ena};
        gate.program = {{OP_INPUT, 0}, {OP_INPUT, 1}, {OP_OR, 0}};
      }
      add_gate(std::move(gate));
      continue;
    }

    // Flop: its next state is a synthetic net
    Gate gate;
    gate.instance = index;
    gate.output = frame.net_count++;
    frame.capture_net[i] = gate.output;
    std::vector<int> slot_of_pin(type.inputs.size(), -1);
    for (size_t k = 0; k < type.inputs.size(); k++) {
      if (int(k) == type.pin_clk) continue;
      slot_of_pin[k] = int(gate.inputs.size());
      gate.inputs.push_back(instance.inputs[k]);
      gate.pins.push_back(int(k));
    }
    gate.program = remap(type.functions[0], slot_of_pin);
    if (mode == FrameMode::Capture && !clocks.gates[i].empty()) {
      // A closed clock gate holds the old output value
      uint8_t first = uint8_t(gate.inputs.size());
      for (int clock_gate : clocks.gates[i]) {
        gate.inputs.push_back(-1 - clock_gate);
        gate.pins.push_back(-1);
      }
      uint8_t hold = uint8_t(gate.inputs.size());
      gate.inputs.push_back(instance.outputs[0]);
      gate.pins.push_back(-1);
      Program enable;
      for (uint8_t e = first; e < hold; e++) {
        enable.push_back({OP_INPUT, e});
        if (e > first) enable.push_back({OP_AND, 0});
      }
      Program &program = gate.program;
      program.insert(program.end(), enable.begin(), enable.end());
      program.push_back({OP_AND, 0});
      program.insert(program.end(), enable.begin(), enable.end());
      program.push_back({OP_NOT, 0});
      program.push_back({OP_INPUT, hold});
      program.push_back({OP_AND, 0});
      program.push_back({OP_OR, 0});
    }
    if (clocks.chain_of[i] >= 0) {
      observes.push_back({gate.output, OBSERVE_CAPTURE, index, -1});
      if (mode == FrameMode::Shift)
        observes.push_back({instance.inputs[type.pin_clk], OBSERVE_CLOCK, index, type.pin_clk});
    }
    add_gate(std::move(gate));
  }

  // Clock gate enables are known only now
  for (Gate &gate : frame.gates)
    for (int &net : gate.inputs)
      if (net < 0) net = frame.enable_net[-1 - net];

  std::vector<char> scan_out(design.ports.size(), 0);
  for (const Chain &chain : design.chains) scan_out[chain.scan_out_port] = 1;
  for (size_t p = 0; p < design.ports.size(); p++) {
    const Port &port = design.ports[p];
    if (port.input) continue;
    ObserveKind kind = scan_out[p] ? OBSERVE_SCAN_OUT : OBSERVE_PO;
    if (mode == FrameMode::Shift && !scan_out[p]) continue;
    observes.push_back({port.net, kind, -1, int(p)});
  }

  frame.stride = frame.net_count;
  finish_frame(frame, int(design.instances.size()), std::move(observes));
}

void finish_frame(Frame &frame, int instance_count, std::vector<Observe> observes) {
  // Levels
  int net_count = frame.net_count;
  frame.driver_gate.assign(net_count, -1);
  for (size_t g = 0; g < frame.gates.size(); g++) {
    int out = frame.gates[g].output;
    if (frame.driver_gate[out] >= 0) throw Error("net driven twice in the test frame");
    frame.driver_gate[out] = int(g);
  }
  std::vector<int> pending(frame.gates.size(), 0);
  std::vector<std::vector<int>> readers(net_count);
  for (size_t g = 0; g < frame.gates.size(); g++)
    for (int in : frame.gates[g].inputs)
      if (frame.driver_gate[in] >= 0) {
        pending[g]++;
        readers[in].push_back(int(g));
      }
  std::vector<int> order, ready;
  for (size_t g = 0; g < frame.gates.size(); g++)
    if (!pending[g]) ready.push_back(int(g));
  std::vector<int> level(frame.gates.size(), 0);
  while (!ready.empty()) {
    int g = ready.back();
    ready.pop_back();
    order.push_back(g);
    for (int next : readers[frame.gates[g].output]) {
      level[next] = std::max(level[next], level[g] + 1);
      if (--pending[next] == 0) ready.push_back(next);
    }
  }
  if (order.size() != frame.gates.size()) {
    for (size_t g = 0; g < frame.gates.size(); g++)
      if (pending[g])
        throw Error("combinational loop through instance " + std::to_string(frame.gates[g].instance));
  }
  std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return level[a] < level[b]; });
  std::vector<Gate> sorted;
  sorted.reserve(order.size());
  frame.levels = 0;
  for (int g : order) {
    sorted.push_back(std::move(frame.gates[g]));
    sorted.back().level = level[g];
    frame.levels = std::max(frame.levels, level[g] + 1);
  }
  frame.gates = std::move(sorted);

  frame.driver_gate.assign(net_count, -1);
  frame.fanout.assign(net_count, {});
  frame.instance_gates.assign(instance_count, {});
  for (size_t g = 0; g < frame.gates.size(); g++) {
    const Gate &gate = frame.gates[g];
    frame.driver_gate[gate.output] = int(g);
    frame.instance_gates[gate.instance].push_back(int(g));
    for (int in : gate.inputs) {
      auto &list = frame.fanout[in];
      if (list.empty() || list.back() != int(g)) list.push_back(int(g));
    }
  }
  frame.observes = std::move(observes);
  frame.net_observes.assign(net_count, {});
  for (size_t o = 0; o < frame.observes.size(); o++) frame.net_observes[frame.observes[o].net].push_back(int(o));
}

void simulate(const Frame &frame, std::vector<Value> &values) {
  Value inputs[256];
  for (const Gate &gate : frame.gates) {
    for (size_t s = 0; s < gate.inputs.size(); s++) inputs[s] = values[gate.inputs[s]];
    values[gate.output] = evaluate(gate.program, inputs);
  }
}

// A slot is sensitized when some completion of the X inputs makes the output depend on it
bool slot_sensitized(const Frame &frame, const Gate &gate, size_t slot, const std::vector<Value> &values) {
  (void)frame;
  size_t count = gate.inputs.size();
  bool exact = count <= 12;
  for (const Op &op : gate.program)
    if (op.code == OP_UNKNOWN) exact = false;
  if (!exact) {
    Value inputs[256];
    for (size_t s = 0; s < count; s++) inputs[s] = values[gate.inputs[s]];
    inputs[slot] = kZero;
    Value low = evaluate(gate.program, inputs);
    inputs[slot] = kOne;
    Value high = evaluate(gate.program, inputs);
    bool blocked = ((low.one & high.one) | (low.zero & high.zero)) & 1;
    return !blocked;
  }
  std::vector<uint64_t> table = truth_table(gate.program, int(count));
  size_t care = 0, fixed = 0;
  for (size_t s = 0; s < count; s++) {
    if (s == slot) continue;
    Value v = values[gate.inputs[s]];
    if ((v.one | v.zero) & 1) {
      care |= size_t(1) << s;
      if (v.one & 1) fixed |= size_t(1) << s;
    }
  }
  size_t rows = size_t(1) << count, flip = size_t(1) << slot;
  for (size_t row = 0; row < rows; row++) {
    if ((row & care) != fixed || (row & flip)) continue;
    size_t other = row | flip;
    int a = int((table[row >> 6] >> (row & 63)) & 1), b = int((table[other >> 6] >> (other & 63)) & 1);
    if (a != b) return true;
  }
  return false;
}

void observability(const Frame &frame, const std::vector<Value> &values, unsigned kinds,
                   std::vector<char> &observable) {
  observable.assign(frame.net_count, 0);
  for (const Observe &observe : frame.observes)
    if (observe.kind & kinds) observable[observe.net] = 1;
  for (size_t g = frame.gates.size(); g-- > 0;) {
    const Gate &gate = frame.gates[g];
    if (!observable[gate.output]) continue;
    for (size_t s = 0; s < gate.inputs.size(); s++)
      if (!observable[gate.inputs[s]] && slot_sensitized(frame, gate, s, values)) observable[gate.inputs[s]] = 1;
  }
}

// Fault simulation

FaultSimulator::FaultSimulator(const Frame &frame) : frame_(frame) {
  faulty_.assign(frame.net_count, kUnknown);
  stamp_.assign(frame.net_count, 0);
  forced_.assign(frame.net_count, 0);
  gate_stamp_.assign(frame.gates.size(), 0);
  queue_.assign(frame.levels + 1, {});
}

void FaultSimulator::change(int net, Value value) {
  faulty_[net] = value;
  if (stamp_[net] != epoch_) {
    stamp_[net] = epoch_;
    changed_.push_back(net);
  }
  for (int g : frame_.fanout[net])
    if (gate_stamp_[g] != epoch_) {
      gate_stamp_[g] = epoch_;
      queue_[frame_.gates[g].level].push_back(g);
    }
}

void FaultSimulator::check(int net, const FaultSite &site, int stuck, unsigned kinds, Detection &result) {
  const std::vector<Value> &good = *good_;
  for (int o : frame_.net_observes[net]) {
    const Observe &observe = frame_.observes[o];
    if (!(observe.kind & kinds)) continue;
    Value g = good[net], f = value(net);
    if (!site.stem && observe.instance == site.instance && observe.pin == site.pin) f = constant(stuck);
    uint64_t detected = (g.one & f.zero) | (g.zero & f.one);
    result.detected |= detected;
    result.possible |= (g.one | g.zero) & ~(f.one | f.zero);
    if (detected) result.kinds |= observe.kind;
  }
}

Detection FaultSimulator::run(const FaultSite &site, int stuck, unsigned kinds, uint64_t lanes) {
  const std::vector<Value> &good = *good_;
  Detection result;
  epoch_++;
  if (epoch_ == 0) {
    std::fill(stamp_.begin(), stamp_.end(), 0);
    std::fill(forced_.begin(), forced_.end(), 0);
    std::fill(gate_stamp_.begin(), gate_stamp_.end(), 0);
    epoch_ = 1;
  }
  changed_.clear();
  Value forced = constant(stuck);

  if (site.stem) {
    for (int k = 0; k < frame_.copies; k++) {
      int net = site.net + k * frame_.stride;
      forced_[net] = epoch_;
      if (good[net] != forced) change(net, forced);
    }
  } else {
    for (int k = 0; k < frame_.copies; k++) check(site.net + k * frame_.stride, site, stuck, kinds, result);
    // The faulty cell is evaluated in the loop below, where its pin is forced
    if (site.instance >= 0)
      for (int g : frame_.instance_gates[site.instance]) {
        const Gate &gate = frame_.gates[g];
        if (std::find(gate.pins.begin(), gate.pins.end(), site.pin) == gate.pins.end()) continue;
        if (gate_stamp_[g] != epoch_) {
          gate_stamp_[g] = epoch_;
          queue_[gate.level].push_back(g);
        }
      }
  }

  bool branch = !site.stem && site.instance >= 0;
  for (int level = 0; level <= frame_.levels; level++) {
    auto &bucket = queue_[level];
    for (size_t b = 0; b < bucket.size(); b++) {
      const Gate &gate = frame_.gates[bucket[b]];
      if (forced_[gate.output] == epoch_) continue;
      Value inputs[256];
      for (size_t s = 0; s < gate.inputs.size(); s++) inputs[s] = value(gate.inputs[s]);
      if (branch && gate.instance == site.instance)
        for (size_t s = 0; s < gate.inputs.size(); s++)
          if (gate.pins[s] == site.pin) inputs[s] = forced;
      Value out = evaluate(gate.program, inputs);
      if (out != value(gate.output)) change(gate.output, out);
    }
    bucket.clear();
  }

  for (int net : changed_) check(net, site, stuck, kinds, result);
  result.detected &= lanes;
  result.possible &= lanes & ~result.detected;
  return result;
}

}  // namespace atpg
