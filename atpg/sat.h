// SAT test generation on one fault's cones
#pragma once

#include "frame.h"

namespace atpg {

enum class SatResult { Testable, Untestable, Aborted };

struct SatProblem {
  const Frame *frame = nullptr;
  std::vector<int> control_of_net;   // by net: control index, -1 otherwise
  std::vector<int8_t> fixed;         // by net: 0 or 1 for a constant source, -1 otherwise
  // Any other source is X, or a free variable when macros_free is set
  unsigned observe_kinds = 0;
  bool macros_free = false;
  int conflict_limit = 1000;
  std::vector<std::pair<int, int>> goals;  // nets the good machine must also set, and their values
};

struct SatOutcome {
  SatResult result = SatResult::Aborted;
  std::vector<std::pair<int, int>> assignment;  // control index, value
  int variables = 0, clauses = 0;
};

SatOutcome generate_test(const SatProblem &problem, const FaultSite &site, int stuck);

// Controls that set the given nets to the given values in the good machine;
// the seed picks the solver's first guess for each control
SatOutcome justify(const SatProblem &problem, const std::vector<std::pair<int, int>> &goals, uint64_t seed);

}  // namespace atpg
