// Combinational test frames and three-valued bit-parallel simulation
#pragma once

#include "atpg.h"

namespace atpg {

// One and zero rails of 64 patterns; a bit set in neither is X
struct Value {
  uint64_t one = 0, zero = 0;
  bool operator==(const Value &other) const { return one == other.one && zero == other.zero; }
  bool operator!=(const Value &other) const { return !(*this == other); }
};

constexpr Value kZero{0, ~0ull};
constexpr Value kOne{~0ull, 0};
constexpr Value kUnknown{0, 0};

inline Value constant(int bit) { return bit ? kOne : kZero; }

Value evaluate(const Program &program, const Value *inputs);

struct Gate {
  int instance = -1;
  int output = -1;
  std::vector<int> inputs;
  std::vector<int> pins;  // cell input pin of each slot, -1 for a synthetic slot
  Program program;
  int level = 0;
};

enum ObserveKind : uint8_t {
  OBSERVE_PO = 1,
  OBSERVE_CAPTURE = 2,
  OBSERVE_MACRO = 4,
  OBSERVE_CLOCK = 8,
  OBSERVE_MACRO_CLOCK = 16,
  OBSERVE_SCAN_OUT = 32,
};

struct Observe {
  int net;
  ObserveKind kind;
  int instance;  // flop or macro, -1 for a port
  int pin;       // input pin, or the port index
};

enum class FrameMode { Capture, Shift };

// Clock network traced from the clock ports
struct ClockNetwork {
  std::vector<char> clock_net;        // by net
  std::vector<char> clock_cell;       // by instance: buffer, inverter, mux or clock gate on a clock path
  std::vector<std::vector<int>> gates;  // by flop: clock gates on its clock path
  std::vector<int> chain_of, position_of;  // by instance, -1 when not on a chain
  std::vector<int> unchained_flops, unclocked_flops;
};

struct Frame {
  FrameMode mode;
  int net_count = 0;
  std::vector<Gate> gates;
  std::vector<std::vector<int>> fanout;          // by net
  std::vector<std::vector<int>> instance_gates;  // by instance
  std::vector<int> driver_gate;                  // by net, -1 for a source
  std::vector<Observe> observes;
  std::vector<std::vector<int>> net_observes;     // by net
  std::vector<int> capture_net;                  // by instance, flop next state in this frame
  std::vector<int> enable_net;                   // by instance, clock gate enable in capture
  int levels = 0;

  // A sequence frame holds copies of the capture frame, one per capture pulse,
  // with the nets of copy k offset by k * stride
  int copies = 1;
  int stride = 0;
};

void trace_clocks(Design &design, ClockNetwork &clocks);
void build_frame(const Design &design, const ClockNetwork &clocks, FrameMode mode, Frame &frame);
void finish_frame(Frame &frame, int instance_count, std::vector<Observe> observes);

// Capture frames unrolled over several pulses, with the macros as memories
// that return a word written earlier in the same pattern, and X otherwise
struct SequenceMacro {
  int instance = -1;
  int ce = -1, we = -1;                  // nets of the first copy
  std::vector<std::vector<int>> match;  // [read][write]: a write of that pulse hits the read address
  std::vector<int> near;                 // by address bit: the write before the last read misses it in that bit
};

void build_sequence(const Design &design, const Frame &capture, int pulses, Frame &sequence,
                    std::vector<SequenceMacro> &macros);

// Good machine over one 64-pattern block
void simulate(const Frame &frame, std::vector<Value> &values);

// Observability of each net under the source values in lane 0, given
// which observation kinds count
void observability(const Frame &frame, const std::vector<Value> &values, unsigned kinds,
                   std::vector<char> &observable);
bool slot_sensitized(const Frame &frame, const Gate &gate, size_t slot, const std::vector<Value> &values);

struct FaultSite {
  int net = -1;        // the faulty net, or the net read at a faulty input pin
  bool stem = true;
  int instance = -1;   // branch: the reading instance, -1 for an output port
  int pin = -1;        // branch: its input pin, or the port index
};

struct Detection {
  uint64_t detected = 0, possible = 0;
  unsigned kinds = 0;  // observation kinds with a definite difference
};

class FaultSimulator {
 public:
  explicit FaultSimulator(const Frame &frame);
  void set_good(const std::vector<Value> &good) { good_ = &good; }

  // Differences at the observation points of the given kinds
  Detection run(const FaultSite &site, int stuck, unsigned kinds, uint64_t lanes = ~0ull);

 private:
  Value value(int net) const { return stamp_[net] == epoch_ ? faulty_[net] : (*good_)[net]; }
  void change(int net, Value value);
  void check(int net, const FaultSite &site, int stuck, unsigned kinds, Detection &result);

  const Frame &frame_;
  const std::vector<Value> *good_ = nullptr;
  std::vector<Value> faulty_;
  std::vector<uint32_t> stamp_, gate_stamp_, forced_;
  uint32_t epoch_ = 0;
  std::vector<std::vector<int>> queue_;
  std::vector<int> changed_;
};

}  // namespace atpg
