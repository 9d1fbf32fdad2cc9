// Stuck-at ATPG for the nhr scan netlist
#pragma once

#include <cstdint>
#include <map>
#include <stdexcept>
#include <string>
#include <unordered_map>
#include <vector>

namespace atpg {

struct Error : std::runtime_error {
  using std::runtime_error::runtime_error;
};

// Cell functions as postfix programs over the cell inputs
enum OpCode : uint8_t { OP_INPUT, OP_ZERO, OP_ONE, OP_UNKNOWN, OP_NOT, OP_AND, OP_OR, OP_XOR };

struct Op {
  OpCode code;
  uint8_t index;
};

using Program = std::vector<Op>;

Program parse_function(const std::string &text, const std::vector<std::string> &inputs);
std::vector<uint64_t> truth_table(const Program &program, int input_count);

enum class CellKind { Logic, Flop, ClockGate, Macro };

struct CellType {
  std::string name;
  CellKind kind = CellKind::Logic;
  std::vector<std::string> inputs;
  std::vector<std::string> outputs;
  std::vector<Program> functions;
  std::vector<std::vector<uint64_t>> tables;

  // flop and clock gate pins, as input indices
  bool scan = false;
  int pin_d = -1, pin_si = -1, pin_se = -1, pin_clk = -1, pin_ena = -1;

  int input_index(const std::string &pin) const;
  int output_index(const std::string &pin) const;
};

class Library {
 public:
  void read(const std::string &path, const std::map<std::string, int> &wanted);
  const CellType *find(const std::string &name) const;
  bool empty_cell(const std::string &name) const { return empty_cells_.count(name) > 0; }

 private:
  std::unordered_map<std::string, CellType> cells_;
  std::unordered_map<std::string, int> empty_cells_;
};

struct Reader {
  int instance;  // -1 for an output port
  int pin;       // input index, or the port index
};

struct Net {
  std::string name;
  int driver = -1;      // instance
  int driver_pin = -1;  // output index
  int port = -1;        // input port that drives the net
  std::vector<Reader> readers;
};

struct Port {
  std::string name;
  bool input = true;
  int net = -1;
};

struct Instance {
  std::string name;
  const CellType *type = nullptr;
  std::string macro_type;
  std::vector<std::string> macro_inputs, macro_outputs;
  std::vector<int> inputs, outputs;

  bool is_macro() const { return type == nullptr; }
  const std::string &input_name(int i) const { return type ? type->inputs[i] : macro_inputs[i]; }
  const std::string &output_name(int i) const { return type ? type->outputs[i] : macro_outputs[i]; }
};

struct ChainCell {
  int instance = -1;
  bool inverted_link = false;
};

struct Chain {
  int index = 0;
  std::string scan_in, scan_out;
  int scan_in_port = -1, scan_out_port = -1;
  std::vector<ChainCell> cells;
  bool out_inverted = false;
  std::vector<int> declared_inversions;
};

struct Design {
  std::string module;
  std::vector<Net> nets;
  std::vector<Port> ports;
  std::vector<Instance> instances;
  std::unordered_map<std::string, int> net_index, port_index, instance_index;
  std::vector<Chain> chains;
  std::vector<int> skipped_cells;

  int net(const std::string &name);
  int find_port(const std::string &name) const;
};

std::map<std::string, int> netlist_cell_types(const std::string &path);
void read_netlist(const std::string &path, const Library &library, Design &design);
void read_chains(const std::string &path, Design &design);

}  // namespace atpg
