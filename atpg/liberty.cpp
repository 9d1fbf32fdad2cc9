// Liberty reader: cell functions, scan flops and clock gates
#include <zlib.h>

#include <cctype>
#include <cstring>
#include <memory>

#include "atpg.h"

namespace atpg {

int CellType::input_index(const std::string &pin) const {
  for (size_t i = 0; i < inputs.size(); i++)
    if (inputs[i] == pin) return int(i);
  return -1;
}

int CellType::output_index(const std::string &pin) const {
  for (size_t i = 0; i < outputs.size(); i++)
    if (outputs[i] == pin) return int(i);
  return -1;
}

// Function expressions

namespace {

class FunctionParser {
 public:
  FunctionParser(const std::string &text, const std::vector<std::string> &inputs)
      : text_(text), inputs_(inputs) {}

  Program parse() {
    parse_or();
    skip_space();
    if (position_ != text_.size()) fail("unexpected text");
    return program_;
  }

 private:
  void fail(const std::string &why) {
    throw Error("Liberty function \"" + text_ + "\": " + why);
  }

  void skip_space() {
    while (position_ < text_.size() && std::isspace((unsigned char)text_[position_])) position_++;
  }

  char peek() {
    skip_space();
    return position_ < text_.size() ? text_[position_] : '\0';
  }

  bool starts_operand(char c) {
    return c == '!' || c == '(' || c == '0' || c == '1' || std::isalpha((unsigned char)c) || c == '_';
  }

  void parse_or() {
    parse_and();
    while (peek() == '+' || peek() == '|') {
      position_++;
      parse_and();
      program_.push_back({OP_OR, 0});
    }
  }

  // Liberty binds XOR tighter than AND, and a space between operands is an AND
  void parse_and() {
    parse_xor();
    for (;;) {
      char c = peek();
      if (c == '*' || c == '&') {
        position_++;
      } else if (!starts_operand(c)) {
        break;
      }
      parse_xor();
      program_.push_back({OP_AND, 0});
    }
  }

  void parse_xor() {
    parse_unary();
    while (peek() == '^') {
      position_++;
      parse_unary();
      program_.push_back({OP_XOR, 0});
    }
  }

  void parse_unary() {
    char c = peek();
    if (c == '!') {
      position_++;
      parse_unary();
      program_.push_back({OP_NOT, 0});
      return;
    }
    if (c == '(') {
      position_++;
      parse_or();
      if (peek() != ')') fail("missing )");
      position_++;
    } else if (c == '0' || c == '1') {
      position_++;
      program_.push_back({c == '1' ? OP_ONE : OP_ZERO, 0});
    } else if (std::isalpha((unsigned char)c) || c == '_') {
      size_t start = position_;
      while (position_ < text_.size() &&
             (std::isalnum((unsigned char)text_[position_]) || text_[position_] == '_'))
        position_++;
      std::string name = text_.substr(start, position_ - start);
      int index = -1;
      for (size_t i = 0; i < inputs_.size(); i++)
        if (inputs_[i] == name) index = int(i);
      if (index < 0) fail("unknown pin " + name);
      program_.push_back({OP_INPUT, uint8_t(index)});
    } else {
      fail("unexpected character");
    }
    while (peek() == '\'') {
      position_++;
      program_.push_back({OP_NOT, 0});
    }
  }

  const std::string &text_;
  const std::vector<std::string> &inputs_;
  size_t position_ = 0;
  Program program_;
};

}  // namespace

Program parse_function(const std::string &text, const std::vector<std::string> &inputs) {
  if (inputs.size() > 255) throw Error("too many cell inputs");
  return FunctionParser(text, inputs).parse();
}

std::vector<uint64_t> truth_table(const Program &program, int input_count) {
  static const uint64_t patterns[6] = {0xAAAAAAAAAAAAAAAAull, 0xCCCCCCCCCCCCCCCCull,
                                       0xF0F0F0F0F0F0F0F0ull, 0xFF00FF00FF00FF00ull,
                                       0xFFFF0000FFFF0000ull, 0xFFFFFFFF00000000ull};
  if (input_count > 16) throw Error("cell with more than 16 inputs");
  size_t words = input_count > 6 ? size_t(1) << (input_count - 6) : 1;
  std::vector<uint64_t> table(words);
  std::vector<uint64_t> stack;
  for (size_t word = 0; word < words; word++) {
    stack.clear();
    for (const Op &op : program) {
      uint64_t a, b;
      switch (op.code) {
        case OP_INPUT:
          if (op.index < 6)
            stack.push_back(patterns[op.index]);
          else
            stack.push_back((word >> (op.index - 6)) & 1 ? ~0ull : 0ull);
          break;
        case OP_ZERO: stack.push_back(0); break;
        case OP_ONE: stack.push_back(~0ull); break;
        case OP_UNKNOWN: throw Error("unknown value in a truth table");
        case OP_NOT: stack.back() = ~stack.back(); break;
        default:
          b = stack.back();
          stack.pop_back();
          a = stack.back();
          stack.back() = op.code == OP_AND ? (a & b) : op.code == OP_OR ? (a | b) : (a ^ b);
      }
    }
    table[word] = stack.back();
  }
  if (input_count < 6) table[0] &= (1ull << (1 << input_count)) - 1;
  return table;
}

// Liberty groups

namespace {

struct Group {
  std::string type;
  std::vector<std::string> arguments;
  std::vector<std::pair<std::string, std::string>> attributes;
  std::vector<std::unique_ptr<Group>> groups;

  const std::string *attribute(const std::string &name) const {
    for (auto &entry : attributes)
      if (entry.first == name) return &entry.second;
    return nullptr;
  }
};

class LibertyScanner {
 public:
  LibertyScanner(const std::string &path, const std::string &text) : path_(path), text_(text) {}

  // Walks the library group and parses only the cells in wanted
  void scan(const std::map<std::string, int> &wanted, std::vector<std::unique_ptr<Group>> &cells) {
    std::string word = identifier();
    if (word != "library") fail("no library group");
    arguments();
    expect('{');
    for (;;) {
      skip();
      if (at_end()) fail("unterminated library group");
      if (text_[position_] == '}') {
        position_++;
        return;
      }
      std::string name = identifier();
      skip();
      if (text_[position_] == ':') {
        position_++;
        value();
        continue;
      }
      std::vector<std::string> args = arguments();
      skip();
      if (text_[position_] == ';') {
        position_++;
        continue;
      }
      if (name == "cell" && args.size() == 1 && wanted.count(args[0])) {
        expect('{');
        auto cell = std::make_unique<Group>();
        cell->type = name;
        cell->arguments = args;
        body(*cell);
        cells.push_back(std::move(cell));
      } else {
        skip_group();
      }
    }
  }

 private:
  [[noreturn]] void fail(const std::string &why) {
    size_t line = 1;
    for (size_t i = 0; i < position_ && i < text_.size(); i++)
      if (text_[i] == '\n') line++;
    throw Error(path_ + ":" + std::to_string(line) + ": " + why);
  }

  bool at_end() const { return position_ >= text_.size(); }

  void skip() {
    while (!at_end()) {
      char c = text_[position_];
      if (std::isspace((unsigned char)c)) {
        position_++;
      } else if (c == '\\' && position_ + 1 < text_.size() &&
                 (text_[position_ + 1] == '\n' || text_[position_ + 1] == '\r')) {
        position_ += 2;
      } else if (c == '/' && position_ + 1 < text_.size() && text_[position_ + 1] == '*') {
        size_t close = text_.find("*/", position_ + 2);
        if (close == std::string::npos) fail("unterminated comment");
        position_ = close + 2;
      } else {
        break;
      }
    }
  }

  void expect(char c) {
    skip();
    if (at_end() || text_[position_] != c) fail(std::string("expected ") + c);
    position_++;
  }

  std::string identifier() {
    skip();
    size_t start = position_;
    while (!at_end() && (std::isalnum((unsigned char)text_[position_]) || text_[position_] == '_' ||
                         text_[position_] == '.'))
      position_++;
    if (start == position_) fail("expected a name");
    return text_.substr(start, position_ - start);
  }

  std::string quoted() {
    size_t close = text_.find('"', position_ + 1);
    if (close == std::string::npos) fail("unterminated string");
    std::string value = text_.substr(position_ + 1, close - position_ - 1);
    position_ = close + 1;
    std::string clean;
    for (size_t i = 0; i < value.size(); i++) {
      if (value[i] == '\\' && i + 1 < value.size() && (value[i + 1] == '\n' || value[i + 1] == '\r')) {
        i++;
        continue;
      }
      clean += value[i];
    }
    return clean;
  }

  std::string value() {
    skip();
    std::string result;
    if (!at_end() && text_[position_] == '"') {
      result = quoted();
    } else {
      size_t start = position_;
      while (!at_end() && text_[position_] != ';' && text_[position_] != '\n' && text_[position_] != '}')
        position_++;
      result = text_.substr(start, position_ - start);
      while (!result.empty() && std::isspace((unsigned char)result.back())) result.pop_back();
    }
    skip();
    if (!at_end() && text_[position_] == ';') position_++;
    return result;
  }

  std::vector<std::string> arguments() {
    std::vector<std::string> result;
    expect('(');
    std::string current;
    for (;;) {
      skip();
      if (at_end()) fail("unterminated argument list");
      char c = text_[position_];
      if (c == ')') {
        position_++;
        break;
      }
      if (c == ',') {
        result.push_back(current);
        current.clear();
        position_++;
      } else if (c == '"') {
        current += quoted();
      } else {
        current += c;
        position_++;
      }
    }
    if (!current.empty() || !result.empty()) result.push_back(current);
    return result;
  }

  void body(Group &group) {
    for (;;) {
      skip();
      if (at_end()) fail("unterminated group " + group.type);
      if (text_[position_] == '}') {
        position_++;
        return;
      }
      std::string name = identifier();
      skip();
      if (text_[position_] == ':') {
        position_++;
        group.attributes.emplace_back(name, value());
        continue;
      }
      std::vector<std::string> args = arguments();
      skip();
      if (!at_end() && text_[position_] == '{') {
        position_++;
        auto child = std::make_unique<Group>();
        child->type = name;
        child->arguments = args;
        body(*child);
        group.groups.push_back(std::move(child));
      } else {
        if (!at_end() && text_[position_] == ';') position_++;
      }
    }
  }

  void skip_group() {
    expect('{');
    int depth = 1;
    while (depth > 0) {
      if (at_end()) fail("unterminated group");
      char c = text_[position_];
      if (c == '"') {
        quoted();
        continue;
      }
      if (c == '/' && position_ + 1 < text_.size() && text_[position_ + 1] == '*') {
        skip();
        continue;
      }
      if (c == '{') depth++;
      if (c == '}') depth--;
      position_++;
    }
  }

  const std::string &path_;
  const std::string &text_;
  size_t position_ = 0;
};

std::string read_file(const std::string &path) {
  gzFile file = gzopen(path.c_str(), "rb");
  if (!file) throw Error("cannot open " + path);
  std::string text;
  char buffer[1 << 16];
  int count;
  while ((count = gzread(file, buffer, sizeof buffer)) > 0) text.append(buffer, count);
  int status;
  const char *message = gzerror(file, &status);
  if (count < 0 || status != Z_OK) {
    std::string why = message;
    gzclose(file);
    throw Error("cannot read " + path + ": " + why);
  }
  gzclose(file);
  return text;
}

std::string strip(const std::string &text) {
  size_t first = text.find_first_not_of(" \t\r\n");
  size_t last = text.find_last_not_of(" \t\r\n");
  return first == std::string::npos ? "" : text.substr(first, last - first + 1);
}

// Builds one cell, or fails when it has anything we do not model
void build_cell(const Group &cell, CellType &type, bool &empty) {
  const std::string &name = type.name;
  std::vector<const Group *> pins;
  const Group *flop = nullptr, *statetable = nullptr;
  for (auto &group : cell.groups) {
    if (group->type == "pin") {
      pins.push_back(group.get());
    } else if (group->type == "ff") {
      flop = group.get();
    } else if (group->type == "statetable") {
      statetable = group.get();
    } else if (group->type == "bus" || group->type == "bundle" || group->type == "latch" ||
               group->type == "ff_bank" || group->type == "latch_bank") {
      throw Error("cell " + name + ": " + group->type + " group is not modeled");
    }
  }

  std::vector<const Group *> output_pins;
  for (const Group *pin : pins) {
    if (pin->arguments.size() != 1) throw Error("cell " + name + ": pin group without one name");
    const std::string *direction = pin->attribute("direction");
    if (!direction) throw Error("cell " + name + ": pin " + pin->arguments[0] + " has no direction");
    if (*direction == "input") {
      type.inputs.push_back(pin->arguments[0]);
    } else if (*direction == "output") {
      type.outputs.push_back(pin->arguments[0]);
      output_pins.push_back(pin);
      if (pin->attribute("three_state"))
        throw Error("cell " + name + ": three-state output is not modeled");
    } else if (*direction != "internal") {
      throw Error("cell " + name + ": pin direction " + *direction + " is not modeled");
    }
  }
  empty = type.inputs.empty() && type.outputs.empty();
  if (empty) return;

  if (flop) {
    type.kind = CellKind::Flop;
    if (flop->arguments.size() != 2) throw Error("cell " + name + ": ff group needs two variables");
    for (const char *attribute : {"clear", "preset", "clear_preset_var1"})
      if (flop->attribute(attribute)) throw Error("cell " + name + ": flop with " + attribute + " is not modeled");
    const std::string *clocked_on = flop->attribute("clocked_on");
    const std::string *next_state = flop->attribute("next_state");
    if (!clocked_on || !next_state) throw Error("cell " + name + ": ff group without clocked_on or next_state");
    type.pin_clk = type.input_index(strip(*clocked_on));
    if (type.pin_clk < 0) throw Error("cell " + name + ": clock " + *clocked_on + " is not a rising-edge input pin");
    if (output_pins.size() != 1) throw Error("cell " + name + ": flop with other than one output");
    const std::string *function = output_pins[0]->attribute("function");
    if (!function) throw Error("cell " + name + ": flop output without function");
    std::string output_function = strip(*function);
    bool inverted;
    if (output_function == flop->arguments[0] || output_function == "!" + flop->arguments[1]) {
      inverted = false;
    } else if (output_function == flop->arguments[1] || output_function == "!" + flop->arguments[0]) {
      inverted = true;
    } else {
      throw Error("cell " + name + ": flop output function " + output_function + " is not modeled");
    }

    // The output after a clock edge, as a function of the inputs
    Program next = parse_function(*next_state, type.inputs);
    if (inverted) next.push_back({OP_NOT, 0});
    type.pin_d = type.input_index("D");
    type.pin_si = type.input_index("SI");
    type.pin_se = type.input_index("SE");
    int count = int(type.inputs.size());
    if (type.pin_d < 0) throw Error("cell " + name + ": flop without D");
    std::vector<uint64_t> actual = truth_table(next, count);
    Program expected;
    if (type.pin_si >= 0 && type.pin_se >= 0) {
      type.scan = true;
      expected = {{OP_INPUT, uint8_t(type.pin_se)}, {OP_INPUT, uint8_t(type.pin_si)}, {OP_AND, 0},
                  {OP_INPUT, uint8_t(type.pin_se)}, {OP_NOT, 0}, {OP_INPUT, uint8_t(type.pin_d)},
                  {OP_AND, 0}, {OP_OR, 0}};
    } else {
      expected = {{OP_INPUT, uint8_t(type.pin_d)}};
    }
    std::vector<uint64_t> direct = truth_table(expected, count);
    expected.push_back({OP_NOT, 0});
    std::vector<uint64_t> complement = truth_table(expected, count);
    if (actual == complement) {
      type.functions.push_back(expected);
    } else if (actual == direct) {
      expected.pop_back();
      type.functions.push_back(expected);
    } else {
      throw Error("cell " + name + ": flop next state " + *next_state + " is not a mux of D and SI");
    }
    // functions[0] is the output value after the clock edge
    return;
  }

  if (statetable) {
    const std::string *gating = cell.attribute("clock_gating_integrated_cell");
    if (!gating || strip(*gating) != "latch_posedge_precontrol")
      throw Error("cell " + name + ": statetable cell other than a precontrol clock gate");
    type.kind = CellKind::ClockGate;
    type.pin_clk = type.input_index("CLK");
    type.pin_ena = type.input_index("ENA");
    type.pin_se = type.input_index("SE");
    if (type.pin_clk < 0 || type.pin_ena < 0 || type.pin_se < 0 || type.outputs.size() != 1)
      throw Error("cell " + name + ": clock gate without CLK, ENA, SE and one output");

    // Check the latch table: transparent while CLK is low with ENA | SE
    if (statetable->arguments.size() != 2) throw Error("cell " + name + ": statetable arguments");
    const std::string *table = statetable->attribute("table");
    if (!table) throw Error("cell " + name + ": statetable without table");
    std::vector<std::string> columns;
    {
      std::string column;
      for (char c : statetable->arguments[0] + " ") {
        if (std::isspace((unsigned char)c)) {
          if (!column.empty()) columns.push_back(column);
          column.clear();
        } else {
          column += c;
        }
      }
    }
    std::string rows = *table;
    size_t start = 0;
    int low_rows = 0;
    while (start < rows.size()) {
      size_t end = rows.find(',', start);
      if (end == std::string::npos) end = rows.size();
      std::string row = rows.substr(start, end - start);
      start = end + 1;
      std::vector<std::string> fields;
      std::string field;
      for (char c : row + " ") {
        if (std::isspace((unsigned char)c) || c == ':') {
          if (!field.empty()) fields.push_back(field);
          field.clear();
        } else {
          field += c;
        }
      }
      if (fields.empty()) continue;
      if (fields.size() != columns.size() + 2) throw Error("cell " + name + ": statetable row \"" + row + "\"");
      std::map<std::string, std::string> value;
      for (size_t i = 0; i < columns.size(); i++) value[columns[i]] = fields[i];
      std::string next = fields.back();
      if (value["CLK"] == "L") {
        if (value["ENA"] == "-" || value["SE"] == "-") throw Error("cell " + name + ": statetable row \"" + row + "\"");
        bool enabled = value["ENA"] == "H" || value["SE"] == "H";
        if (next != (enabled ? "H" : "L")) throw Error("cell " + name + ": statetable row \"" + row + "\"");
        low_rows++;
      } else if (value["CLK"] == "H") {
        if (next != "N") throw Error("cell " + name + ": statetable row \"" + row + "\"");
      } else {
        throw Error("cell " + name + ": statetable row \"" + row + "\"");
      }
    }
    if (low_rows != 4) throw Error("cell " + name + ": statetable does not cover ENA and SE");
    const std::string *state = output_pins[0]->attribute("state_function");
    if (!state) throw Error("cell " + name + ": clock gate output without state_function");
    std::vector<std::string> names = type.inputs;
    names.push_back(statetable->arguments[1]);
    std::vector<uint64_t> actual = truth_table(parse_function(*state, names), int(names.size()));
    Program expected = {{OP_INPUT, uint8_t(type.pin_clk)}, {OP_INPUT, uint8_t(names.size() - 1)}, {OP_AND, 0}};
    if (actual != truth_table(expected, int(names.size())))
      throw Error("cell " + name + ": clock gate output " + *state + " is not CLK & latch");

    // functions[0] is the gated clock with the latch open
    type.functions.push_back({{OP_INPUT, uint8_t(type.pin_clk)}, {OP_INPUT, uint8_t(type.pin_ena)},
                              {OP_INPUT, uint8_t(type.pin_se)}, {OP_OR, 0}, {OP_AND, 0}});
    return;
  }

  for (const Group *pin : output_pins) {
    const std::string *function = pin->attribute("function");
    if (!function) throw Error("cell " + name + ": output " + pin->arguments[0] + " has no function");
    type.functions.push_back(parse_function(*function, type.inputs));
    type.tables.push_back(truth_table(type.functions.back(), int(type.inputs.size())));
  }
}

}  // namespace

void Library::read(const std::string &path, const std::map<std::string, int> &wanted) {
  std::string text = read_file(path);
  std::vector<std::unique_ptr<Group>> cells;
  LibertyScanner(path, text).scan(wanted, cells);
  for (auto &cell : cells) {
    const std::string &name = cell->arguments[0];
    if (cells_.count(name) || empty_cells_.count(name)) continue;
    CellType type;
    type.name = name;
    bool empty = false;
    build_cell(*cell, type, empty);
    if (empty)
      empty_cells_[name] = 1;
    else
      cells_[name] = std::move(type);
  }
}

const CellType *Library::find(const std::string &name) const {
  auto found = cells_.find(name);
  return found == cells_.end() ? nullptr : &found->second;
}

}  // namespace atpg
