// Fault list, classification and pattern generation
#pragma once

#include <random>

#include "frame.h"
#include "sat.h"

namespace atpg {

enum FaultClass { DT, PT, TI, BL, RE, UU, AU, ND, AB, CLASS_COUNT };

const char *class_name(FaultClass value);

struct Fault {
  int instance = -1;  // -1 for a port
  int pin = -1;       // input or output index, or the port index
  bool output = false;
  int stuck = 0;
  FaultSite site;
  int representative = -1;
  int members = 0;
  FaultClass fault_class = ND;
  bool chain = false;
  bool possible = false;
  bool chain_possible = false;  // X at a chain test observation point
  bool candidate = false;  // left for capture test generation
  bool block_only = false; // counted for the block, not the chip
  int pattern = -1;
  std::string cause;
};

struct Options {
  std::string netlist, chains, liberty_dir, stil, faults, summary, all_faults;
  uint64_t seed = 1;
  int threads = 1;
  int conflict_limit = 2000;
  double random_share = 0.0005;
  int random_blocks = 400;
  int chain_blocks = 4;
  bool random_fill = true;
  bool random_phase = true;
  int macro_pulses = 4;             // capture pulses of a macro sequence, 0 for none
  int sequence_calls = 3000;        // SAT calls for macro sequences
  int setup_blocks = 200;           // blocks of 64 macro setups at most
  int setups_per_fault = 3;         // setups tried for one fault
};

struct ChainParity {
  std::vector<int> load;    // by position: scan_in value xor output value after the load
  std::vector<int> unload;  // by position: output value xor scan_out value
  std::vector<int> link;    // by position: the SI link inverts
};

struct Phase {
  std::string name;
  int patterns = 0;
  int64_t detected = 0;
  double seconds = 0;
};

class Generator {
 public:
  explicit Generator(const Options &options);
  void run();

 private:
  // setup
  void read_inputs();
  void check_clocks_and_chains();
  void build_faults();
  void collapse();

  // classification
  void classify_structure();
  void check_chain_faults();
  void classify_constants();
  void random_patterns();
  void sat_patterns();
  void compact();
  void final_simulation();
  void chip_figure();
  void trace_macro_cones();
  void macro_sequences();
  void compact_sequences();
  void final_sequence_simulation();

  // patterns
  void load_block(const std::vector<std::vector<uint8_t>> &patterns, size_t first, bool chip,
                  std::vector<Value> &values, bool sequence = false) const;
  std::vector<uint8_t> random_pattern();
  int simulate_block(const std::vector<std::vector<uint8_t>> &patterns, size_t first, unsigned kinds, bool chip,
                     std::vector<int> &faults, std::vector<int> *credit, std::vector<int> *first_pattern,
                     bool mark, bool sequence = false);

  // outputs
  void write_stil() const;
  void write_faults() const;
  void write_summary() const;
  std::string fault_name(const Fault &fault) const;
  std::string undetected_cause(const Fault &fault) const;
  uint64_t macro_groups_near(const Fault &fault) const;

  Options options_;
  Library library_;
  Design design_;
  ClockNetwork clocks_;
  Frame capture_, shift_;
  std::vector<ChainParity> parity_;
  int longest_ = 0;

  std::vector<int> inputs_, outputs_, pi_, po_, si_, so_;  // port indices
  int port_clk_ = -1, port_reg_clk_ = -1, port_test_mode_ = -1, port_scan_en_ = -1;
  int port_rst_n_ = -1, port_reg_rst_n_ = -1;
  std::vector<int> controls_;        // nets set by a pattern: pi ports, then chain flop outputs
  std::vector<int> control_of_net_;
  std::vector<int8_t> fixed_;        // by net, constants in capture
  std::vector<int> instance_fault_base_;
  int port_fault_base_ = 0;

  std::vector<Fault> faults_;
  std::vector<int> representatives_;

  std::vector<std::vector<uint8_t>> patterns_;
  std::vector<int> pattern_source_;  // 0 random, 1 SAT

  // Macro sequences: several capture pulses that write a macro word and read it back
  Frame sequence_;
  std::vector<int> sequence_controls_;  // controls_, then the pi nets of each later pulse
  std::vector<int> sequence_control_of_net_;
  std::vector<int8_t> sequence_fixed_;
  std::vector<std::vector<uint8_t>> sequences_;
  std::vector<int> sequence_list_;            // faults targeted by sequences
  std::vector<SequenceMacro> sequence_macros_;
  int setup_calls_ = 0, setup_sequences_ = 0, setups_tried_ = 0, setups_failed_ = 0, sequence_no_setup_ = 0;
  std::vector<FaultClass> class_before_sequences_;
  bool macros_clocked_ = true;
  int sequence_targets_ = 0, sequence_calls_ = 0, sequence_untestable_ = 0, sequence_aborted_ = 0;
  int sequence_mismatches_ = 0, sequences_before_compaction_ = 0, sequence_untried_ = 0;
  int64_t attempt1_counts_[CLASS_COUNT] = {}, attempt1_chip_detected_ = 0;
  int64_t sequence_detected_ = 0, chip_sequence_detected_ = 0;
  std::vector<Phase> phases_;
  int random_patterns_kept_ = 0, sat_patterns_made_ = 0, patterns_before_compaction_ = 0;
  int sat_calls_ = 0, sat_mismatches_ = 0;
  int64_t chip_detected_ = 0;
  int64_t chip_collapsed_detected_ = 0;

  std::mt19937_64 random_;
  double start_seconds_ = 0;
  double run_seconds_ = 0;

  std::vector<std::string> macro_groups_;
  std::vector<int> macro_group_of_;          // by instance
  std::vector<uint64_t> behind_macro_;       // by net, macro groups whose outputs reach it
  std::vector<uint64_t> before_macro_;       // by net, macro groups whose inputs it reaches
};

}  // namespace atpg
