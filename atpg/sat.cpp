// Miter of the good and faulty cones in CaDiCaL
#include "sat.h"

#include <cadical.hpp>

#include <algorithm>

namespace atpg {

namespace {

// A signal as its one and zero rails; a two-valued signal has zero == -one
struct Signal {
  int one, zero;
  bool binary() const { return zero == -one; }
};

class Encoder {
 public:
  explicit Encoder(CaDiCaL::Solver &solver) : solver_(solver) {
    truth_ = fresh();
    clause({truth_});
  }

  int fresh() { return ++variables_; }
  int truth() const { return truth_; }
  int variables() const { return variables_; }
  int clauses() const { return clauses_; }

  void clause(std::initializer_list<int> literals) {
    for (int literal : literals) solver_.add(literal);
    solver_.add(0);
    clauses_++;
  }

  void clause(const std::vector<int> &literals) {
    for (int literal : literals) solver_.add(literal);
    solver_.add(0);
    clauses_++;
  }

  Signal constant(int bit) const { return bit ? Signal{truth_, -truth_} : Signal{-truth_, truth_}; }
  Signal unknown() const { return {-truth_, -truth_}; }
  Signal binary() {
    int v = fresh();
    return {v, -v};
  }
  Signal dual() {
    int one = fresh(), zero = fresh();
    clause({-one, -zero});
    return {one, zero};
  }

  int AND(int a, int b) {
    if (a == -truth_ || b == -truth_ || a == -b) return -truth_;
    if (a == truth_ || a == b) return b;
    if (b == truth_) return a;
    int y = fresh();
    clause({-y, a});
    clause({-y, b});
    clause({y, -a, -b});
    return y;
  }

  int OR(int a, int b) { return -AND(-a, -b); }

  int XOR(int a, int b) {
    if (a == truth_) return -b;
    if (a == -truth_) return b;
    if (b == truth_) return -a;
    if (b == -truth_) return a;
    if (a == b) return -truth_;
    if (a == -b) return truth_;
    int y = fresh();
    clause({-y, a, b});
    clause({-y, -a, -b});
    clause({y, -a, b});
    clause({y, a, -b});
    return y;
  }

  Signal apply(const Program &program, const std::vector<Signal> &inputs) {
    std::vector<Signal> stack;
    for (const Op &op : program) {
      switch (op.code) {
        case OP_INPUT: stack.push_back(inputs[op.index]); break;
        case OP_ZERO: stack.push_back(constant(0)); break;
        case OP_ONE: stack.push_back(constant(1)); break;
        case OP_UNKNOWN: stack.push_back(unknown()); break;
        case OP_NOT: std::swap(stack.back().one, stack.back().zero); break;
        default: {
          Signal b = stack.back();
          stack.pop_back();
          Signal a = stack.back();
          Signal y;
          if (a.binary() && b.binary()) {
            int one = op.code == OP_AND ? AND(a.one, b.one) : op.code == OP_OR ? OR(a.one, b.one) : XOR(a.one, b.one);
            y = {one, -one};
          } else if (op.code == OP_AND) {
            y = {AND(a.one, b.one), OR(a.zero, b.zero)};
          } else if (op.code == OP_OR) {
            y = {OR(a.one, b.one), AND(a.zero, b.zero)};
          } else {
            y = {OR(AND(a.one, b.zero), AND(a.zero, b.one)), OR(AND(a.one, b.one), AND(a.zero, b.zero))};
          }
          stack.back() = y;
        }
      }
    }
    return stack.back();
  }

  int difference(Signal good, Signal faulty) {
    if (good.binary() && faulty.binary()) return XOR(good.one, faulty.one);
    return OR(AND(good.one, faulty.zero), AND(good.zero, faulty.one));
  }

 private:
  CaDiCaL::Solver &solver_;
  int variables_ = 0, clauses_ = 0;
  int truth_ = 0;
};

}  // namespace

SatOutcome generate_test(const SatProblem &problem, const FaultSite &site, int stuck) {
  const Frame &frame = *problem.frame;
  SatOutcome outcome;

  // Fan-out cone of the fault and the observation points it reaches
  std::vector<char> in_fanout(frame.gates.size(), 0);
  std::vector<int> fanout_gates, work;
  std::vector<int> observed_nets;
  bool pin_observed = false;
  auto reach_observes = [&](int net) {
    for (int o : frame.net_observes[net])
      if (frame.observes[o].kind & problem.observe_kinds) {
        observed_nets.push_back(net);
        break;
      }
  };
  std::vector<int> site_nets;
  for (int k = 0; k < frame.copies; k++) site_nets.push_back(site.net + k * frame.stride);
  std::vector<int> pin_nets;
  if (site.stem) {
    for (int net : site_nets) {
      reach_observes(net);
      for (int g : frame.fanout[net]) work.push_back(g);
    }
  } else {
    for (int net : site_nets)
      for (int o : frame.net_observes[net]) {
        const Observe &observe = frame.observes[o];
        if ((observe.kind & problem.observe_kinds) && observe.instance == site.instance && observe.pin == site.pin) {
          pin_observed = true;
          pin_nets.push_back(net);
        }
      }
    if (site.instance >= 0)
      for (int g : frame.instance_gates[site.instance])
        for (int pin : frame.gates[g].pins)
          if (pin == site.pin) {
            work.push_back(g);
            break;
          }
  }
  while (!work.empty()) {
    int g = work.back();
    work.pop_back();
    if (in_fanout[g]) continue;
    in_fanout[g] = 1;
    fanout_gates.push_back(g);
    int out = frame.gates[g].output;
    reach_observes(out);
    for (int next : frame.fanout[out]) work.push_back(next);
  }
  std::sort(observed_nets.begin(), observed_nets.end());
  observed_nets.erase(std::unique(observed_nets.begin(), observed_nets.end()), observed_nets.end());
  if (observed_nets.empty() && !pin_observed) {
    outcome.result = SatResult::Untestable;
    return outcome;
  }

  // Fan-in cone of those points and of the fault site
  std::vector<char> in_fanin(frame.gates.size(), 0);
  std::vector<int> fanin_gates;
  std::vector<int> nets = observed_nets;
  for (int net : site_nets) nets.push_back(net);
  for (auto &goal : problem.goals) nets.push_back(goal.first);
  std::vector<char> seen_net(frame.net_count, 0);
  while (!nets.empty()) {
    int net = nets.back();
    nets.pop_back();
    if (seen_net[net]) continue;
    seen_net[net] = 1;
    int g = frame.driver_gate[net];
    if (g < 0 || in_fanin[g]) continue;
    in_fanin[g] = 1;
    fanin_gates.push_back(g);
    for (int in : frame.gates[g].inputs) nets.push_back(in);
  }
  std::sort(fanin_gates.begin(), fanin_gates.end());

  CaDiCaL::Solver solver;
  Encoder encoder(solver);
  std::vector<Signal> good(frame.net_count, Signal{0, 0});
  std::vector<char> has_good(frame.net_count, 0);
  auto source = [&](int net) -> Signal {
    if (problem.fixed[net] >= 0) return encoder.constant(problem.fixed[net]);
    if (problem.control_of_net[net] >= 0) return encoder.binary();
    if (problem.macros_free) return encoder.binary();
    return encoder.unknown();
  };
  auto good_signal = [&](int net) -> Signal {
    if (!has_good[net]) {
      good[net] = source(net);
      has_good[net] = 1;
    }
    return good[net];
  };
  std::vector<Signal> inputs;
  for (int g : fanin_gates) {
    const Gate &gate = frame.gates[g];
    inputs.clear();
    for (int in : gate.inputs) inputs.push_back(good_signal(in));
    good[gate.output] = encoder.apply(gate.program, inputs);
    has_good[gate.output] = 1;
  }

  // Faulty copy of the fan-out cone, in level order
  std::sort(fanout_gates.begin(), fanout_gates.end());
  std::vector<Signal> faulty(frame.net_count, Signal{0, 0});
  std::vector<char> has_faulty(frame.net_count, 0);
  Signal forced = encoder.constant(stuck);
  std::vector<char> forced_net(frame.net_count, 0);
  if (site.stem)
    for (int net : site_nets) {
      faulty[net] = forced;
      has_faulty[net] = 1;
      forced_net[net] = 1;
    }
  auto faulty_signal = [&](int net) { return has_faulty[net] ? faulty[net] : good_signal(net); };
  for (int g : fanout_gates) {
    const Gate &gate = frame.gates[g];
    if (!in_fanin[g] || forced_net[gate.output]) continue;
    inputs.clear();
    for (size_t s = 0; s < gate.inputs.size(); s++) {
      bool forced_pin = !site.stem && gate.instance == site.instance && gate.pins[s] == site.pin;
      inputs.push_back(forced_pin ? forced : faulty_signal(gate.inputs[s]));
    }
    faulty[gate.output] = encoder.apply(gate.program, inputs);
    has_faulty[gate.output] = 1;
  }

  std::vector<int> differences;
  for (int net : observed_nets) differences.push_back(encoder.difference(good_signal(net), faulty_signal(net)));
  for (int net : pin_nets) {
    Signal g = good_signal(net);
    differences.push_back(stuck ? g.zero : g.one);
  }
  // A difference that folds to false needs no clause; none left means no test
  std::vector<int> open;
  for (int literal : differences)
    if (literal != -encoder.truth()) open.push_back(literal);
  if (open.empty()) {
    outcome.result = SatResult::Untestable;
    return outcome;
  }
  encoder.clause(open);
  for (auto &[net, value] : problem.goals) {
    Signal signal = good_signal(net);
    int literal = value ? signal.one : signal.zero;
    if (literal == -encoder.truth()) {
      outcome.result = SatResult::Untestable;
      return outcome;
    }
    encoder.clause({literal});
  }

  solver.limit("conflicts", problem.conflict_limit);
  int status = solver.solve();
  outcome.variables = encoder.variables();
  outcome.clauses = encoder.clauses();
  if (status == 20) {
    outcome.result = SatResult::Untestable;
  } else if (status == 10) {
    outcome.result = SatResult::Testable;
    for (int net = 0; net < frame.net_count; net++) {
      if (!has_good[net] || problem.control_of_net[net] < 0) continue;
      int literal = good[net].one;
      int value = solver.val(std::abs(literal)) > 0 ? 1 : 0;
      if (literal < 0) value ^= 1;
      outcome.assignment.emplace_back(problem.control_of_net[net], value);
    }
  } else {
    outcome.result = SatResult::Aborted;
  }
  return outcome;
}

SatOutcome justify(const SatProblem &problem, const std::vector<std::pair<int, int>> &goals, uint64_t seed) {
  const Frame &frame = *problem.frame;
  SatOutcome outcome;
  std::vector<char> in_fanin(frame.gates.size(), 0);
  std::vector<int> fanin_gates, nets;
  for (auto &goal : goals) nets.push_back(goal.first);
  std::vector<char> seen_net(frame.net_count, 0);
  while (!nets.empty()) {
    int net = nets.back();
    nets.pop_back();
    if (seen_net[net]) continue;
    seen_net[net] = 1;
    int g = frame.driver_gate[net];
    if (g < 0 || in_fanin[g]) continue;
    in_fanin[g] = 1;
    fanin_gates.push_back(g);
    for (int in : frame.gates[g].inputs) nets.push_back(in);
  }
  std::sort(fanin_gates.begin(), fanin_gates.end());

  CaDiCaL::Solver solver;
  Encoder encoder(solver);
  std::vector<Signal> good(frame.net_count, Signal{0, 0});
  std::vector<char> has_good(frame.net_count, 0);
  uint64_t state = seed * 0x9E3779B97F4A7C15ull + 1;
  std::vector<int> guesses;
  auto good_signal = [&](int net) -> Signal {
    if (!has_good[net]) {
      if (problem.fixed[net] >= 0) {
        good[net] = encoder.constant(problem.fixed[net]);
      } else if (problem.control_of_net[net] >= 0) {
        good[net] = encoder.binary();
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        guesses.push_back(state & 1 ? good[net].one : -good[net].one);
      } else {
        good[net] = encoder.unknown();
      }
      has_good[net] = 1;
    }
    return good[net];
  };
  std::vector<Signal> inputs;
  for (int g : fanin_gates) {
    const Gate &gate = frame.gates[g];
    inputs.clear();
    for (int in : gate.inputs) inputs.push_back(good_signal(in));
    good[gate.output] = encoder.apply(gate.program, inputs);
    has_good[gate.output] = 1;
  }
  for (auto &[net, value] : goals) {
    Signal signal = good_signal(net);
    int literal = value ? signal.one : signal.zero;
    if (literal == -encoder.truth()) {
      outcome.result = SatResult::Untestable;
      return outcome;
    }
    encoder.clause({literal});
  }
  for (int literal : guesses) solver.phase(literal);
  solver.limit("conflicts", problem.conflict_limit);
  int status = solver.solve();
  outcome.variables = encoder.variables();
  outcome.clauses = encoder.clauses();
  if (status == 20) {
    outcome.result = SatResult::Untestable;
  } else if (status == 10) {
    outcome.result = SatResult::Testable;
    for (int net = 0; net < frame.net_count; net++) {
      if (!has_good[net] || problem.control_of_net[net] < 0) continue;
      int literal = good[net].one;
      int value = solver.val(std::abs(literal)) > 0 ? 1 : 0;
      if (literal < 0) value ^= 1;
      outcome.assignment.emplace_back(problem.control_of_net[net], value);
    }
  } else {
    outcome.result = SatResult::Aborted;
  }
  return outcome;
}

}  // namespace atpg
