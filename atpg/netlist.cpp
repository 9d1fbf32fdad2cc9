// Flat Verilog netlist and scan chain file
#include <cctype>
#include <fstream>
#include <sstream>

#include "atpg.h"

namespace atpg {

int Design::net(const std::string &name) {
  auto found = net_index.find(name);
  if (found != net_index.end()) return found->second;
  int index = int(nets.size());
  Net entry;
  entry.name = name;
  nets.push_back(entry);
  net_index[name] = index;
  return index;
}

int Design::find_port(const std::string &name) const {
  auto found = port_index.find(name);
  return found == port_index.end() ? -1 : found->second;
}

namespace {

struct Token {
  enum Kind { Name, Number, Symbol, End } kind;
  std::string text;
  int line;
};

class Lexer {
 public:
  Lexer(const std::string &path) : path_(path) {
    std::ifstream file(path, std::ios::binary);
    if (!file) throw Error("cannot open " + path);
    std::ostringstream buffer;
    buffer << file.rdbuf();
    text_ = buffer.str();
  }

  Token next() {
    skip();
    if (position_ >= text_.size()) return {Token::End, "", line_};
    char c = text_[position_];
    size_t start = position_;
    if (c == '\\') {
      while (position_ < text_.size() && !std::isspace((unsigned char)text_[position_])) position_++;
      return {Token::Name, text_.substr(start + 1, position_ - start - 1), line_};
    }
    if (std::isalpha((unsigned char)c) || c == '_') {
      while (position_ < text_.size() &&
             (std::isalnum((unsigned char)text_[position_]) || text_[position_] == '_' || text_[position_] == '$'))
        position_++;
      return {Token::Name, text_.substr(start, position_ - start), line_};
    }
    if (std::isdigit((unsigned char)c) || c == '\'') {
      while (position_ < text_.size() &&
             (std::isalnum((unsigned char)text_[position_]) || text_[position_] == '\'' || text_[position_] == '_'))
        position_++;
      return {Token::Number, text_.substr(start, position_ - start), line_};
    }
    position_++;
    return {Token::Symbol, std::string(1, c), line_};
  }

  [[noreturn]] void fail(const Token &token, const std::string &why) const {
    throw Error(path_ + ":" + std::to_string(token.line) + ": " + why + " at '" + token.text + "'");
  }

 private:
  void skip() {
    while (position_ < text_.size()) {
      char c = text_[position_];
      if (c == '\n') {
        line_++;
        position_++;
      } else if (std::isspace((unsigned char)c)) {
        position_++;
      } else if (c == '/' && position_ + 1 < text_.size() && text_[position_ + 1] == '/') {
        while (position_ < text_.size() && text_[position_] != '\n') position_++;
      } else if (c == '/' && position_ + 1 < text_.size() && text_[position_ + 1] == '*') {
        size_t close = text_.find("*/", position_ + 2);
        if (close == std::string::npos) close = text_.size() - 2;
        for (size_t i = position_; i < close; i++)
          if (text_[i] == '\n') line_++;
        position_ = close + 2;
      } else {
        break;
      }
    }
  }

  std::string path_;
  std::string text_;
  size_t position_ = 0;
  int line_ = 1;
};

struct Range {
  int msb = 0, lsb = 0;
  bool bus = false;
};

struct RawInstance {
  std::string type, name;
  std::vector<std::pair<std::string, std::vector<std::string>>> pins;
  int line;
};

struct RawNetlist {
  std::string module;
  std::vector<std::pair<std::string, bool>> ports;  // bit name, input
  std::map<std::string, Range> ranges;
  std::vector<RawInstance> instances;
};

std::string bit_name(const std::string &name, int bit) { return name + "[" + std::to_string(bit) + "]"; }

class Parser {
 public:
  Parser(const std::string &path, RawNetlist &netlist) : lexer_(path), netlist_(netlist) { advance(); }

  void parse() {
    expect_name("module");
    netlist_.module = name();
    if (is("(")) {
      advance();
      while (!is(")")) advance();
      advance();
    }
    expect(";");
    while (!(token_.kind == Token::Name && token_.text == "endmodule")) {
      if (token_.kind == Token::End) lexer_.fail(token_, "missing endmodule");
      std::string word = name();
      if (word == "input" || word == "output" || word == "wire" || word == "inout") {
        declaration(word);
      } else if (word == "assign") {
        lexer_.fail(token_, "assign statements are not modeled");
      } else {
        instance(word);
      }
    }
    advance();
    if (token_.kind != Token::End) lexer_.fail(token_, "only one module is read");
  }

 private:
  void advance() { token_ = lexer_.next(); }
  bool is(const char *symbol) const { return token_.kind == Token::Symbol && token_.text == symbol; }

  void expect(const char *symbol) {
    if (!is(symbol)) lexer_.fail(token_, std::string("expected ") + symbol);
    advance();
  }

  void expect_name(const char *word) {
    if (token_.kind != Token::Name || token_.text != word) lexer_.fail(token_, std::string("expected ") + word);
    advance();
  }

  std::string name() {
    if (token_.kind != Token::Name) lexer_.fail(token_, "expected a name");
    std::string text = token_.text;
    advance();
    return text;
  }

  int number() {
    if (token_.kind != Token::Number) lexer_.fail(token_, "expected a number");
    int value = std::stoi(token_.text);
    advance();
    return value;
  }

  void declaration(const std::string &kind) {
    if (kind == "inout") lexer_.fail(token_, "inout ports are not modeled");
    Range range;
    if (is("[")) {
      advance();
      range.msb = number();
      expect(":");
      range.lsb = number();
      expect("]");
      range.bus = true;
    }
    for (;;) {
      std::string signal = name();
      netlist_.ranges[signal] = range;
      if (kind != "wire") {
        bool input = kind == "input";
        if (range.bus) {
          int step = range.msb >= range.lsb ? 1 : -1;
          for (int bit = range.lsb;; bit += step) {
            netlist_.ports.emplace_back(bit_name(signal, bit), input);
            if (bit == range.msb) break;
          }
        } else {
          netlist_.ports.emplace_back(signal, input);
        }
      }
      if (is(",")) {
        advance();
        continue;
      }
      expect(";");
      break;
    }
  }

  // One connection, expanded to bit nets from the most significant bit
  void expression(std::vector<std::string> &bits) {
    if (is("{")) {
      advance();
      for (;;) {
        expression(bits);
        if (is(",")) {
          advance();
          continue;
        }
        expect("}");
        return;
      }
    }
    if (token_.kind == Token::Number) {
      std::string text = token_.text;
      advance();
      size_t tick = text.find('\'');
      if (tick == std::string::npos || tick + 2 > text.size()) lexer_.fail(token_, "unsized constant " + text);
      int width = std::stoi(text.substr(0, tick));
      char base = char(std::tolower((unsigned char)text[tick + 1]));
      std::string digits = text.substr(tick + 2);
      if (base != 'b') lexer_.fail(token_, "only binary constants are read");
      while (int(digits.size()) < width) digits = "0" + digits;
      for (int i = int(digits.size()) - width; i < int(digits.size()); i++) {
        if (digits[i] != '0' && digits[i] != '1') lexer_.fail(token_, "constant with x or z");
        bits.push_back(digits[i] == '1' ? "1'b1" : "1'b0");
      }
      return;
    }
    std::string signal = name();
    auto found = netlist_.ranges.find(signal);
    if (is("[")) {
      advance();
      int msb = number(), lsb = msb;
      if (is(":")) {
        advance();
        lsb = number();
      }
      expect("]");
      int step = msb >= lsb ? -1 : 1;
      for (int bit = msb;; bit += step) {
        bits.push_back(bit_name(signal, bit));
        if (bit == lsb) break;
      }
      return;
    }
    if (found != netlist_.ranges.end() && found->second.bus) {
      const Range &range = found->second;
      int step = range.msb >= range.lsb ? -1 : 1;
      for (int bit = range.msb;; bit += step) {
        bits.push_back(bit_name(signal, bit));
        if (bit == range.lsb) break;
      }
      return;
    }
    bits.push_back(signal);
  }

  void instance(const std::string &type) {
    RawInstance raw;
    raw.type = type;
    raw.line = token_.line;
    raw.name = name();
    expect("(");
    while (!is(")")) {
      expect(".");
      std::string pin = name();
      expect("(");
      std::vector<std::string> bits;
      if (!is(")")) expression(bits);
      expect(")");
      raw.pins.emplace_back(pin, bits);
      if (is(",")) advance();
    }
    expect(")");
    expect(";");
    netlist_.instances.push_back(std::move(raw));
  }

  Lexer lexer_;
  RawNetlist &netlist_;
  Token token_;
};

RawNetlist &raw_netlist(const std::string &path) {
  static std::map<std::string, RawNetlist> cache;
  auto found = cache.find(path);
  if (found != cache.end()) return found->second;
  RawNetlist &netlist = cache[path];
  Parser(path, netlist).parse();
  return netlist;
}

bool is_macro_type(const std::string &type) { return type.rfind("fakeram", 0) == 0; }

}  // namespace

std::map<std::string, int> netlist_cell_types(const std::string &path) {
  std::map<std::string, int> types;
  for (const RawInstance &raw : raw_netlist(path).instances) types[raw.type]++;
  return types;
}

void read_netlist(const std::string &path, const Library &library, Design &design) {
  RawNetlist &raw = raw_netlist(path);
  design.module = raw.module;

  // Ports drive or read their own nets
  for (auto &[name, input] : raw.ports) {
    int net = design.net(name);
    Port port{name, input, net};
    int index = int(design.ports.size());
    design.ports.push_back(port);
    design.port_index[name] = index;
    if (input) {
      design.nets[net].port = index;
    } else {
      design.nets[net].readers.push_back({-1, index});
    }
  }

  for (size_t r = 0; r < raw.instances.size(); r++) {
    const RawInstance &source = raw.instances[r];
    Instance instance;
    instance.name = source.name;
    const CellType *type = library.find(source.type);
    if (!type) {
      if (library.empty_cell(source.type)) {
        design.skipped_cells.push_back(int(r));
        continue;
      }
      if (!is_macro_type(source.type))
        throw Error(path + ":" + std::to_string(source.line) + ": cell " + source.type + " of " + source.name +
                    " is in no Liberty file read");
      instance.macro_type = source.type;
      for (auto &[pin, bits] : source.pins) {
        bool input = pin == "addr_in" || pin == "we_in" || pin == "ce_in" || pin == "wd_in" || pin == "clk";
        if (!input && pin != "rd_out")
          throw Error(path + ":" + std::to_string(source.line) + ": macro pin " + pin + " of " + source.name +
                      " is not modeled");
        int width = int(bits.size());
        for (int k = 0; k < width; k++) {
          std::string bit = width > 1 || pin == "addr_in" || pin == "wd_in" || pin == "rd_out"
                                ? pin + "[" + std::to_string(width - 1 - k) + "]"
                                : pin;
          int net = design.net(bits[k]);
          if (input) {
            instance.macro_inputs.push_back(bit);
            instance.inputs.push_back(net);
          } else {
            instance.macro_outputs.push_back(bit);
            instance.outputs.push_back(net);
          }
        }
      }
    } else {
      instance.type = type;
      instance.inputs.assign(type->inputs.size(), -1);
      instance.outputs.assign(type->outputs.size(), -1);
      for (auto &[pin, bits] : source.pins) {
        int in = type->input_index(pin), out = type->output_index(pin);
        if (in < 0 && out < 0)
          throw Error(path + ":" + std::to_string(source.line) + ": pin " + pin + " is not a signal pin of " +
                      source.type);
        if (bits.size() > 1)
          throw Error(path + ":" + std::to_string(source.line) + ": bus on pin " + pin + " of " + source.name);
        if (bits.empty()) continue;
        if (in >= 0)
          instance.inputs[in] = design.net(bits[0]);
        else
          instance.outputs[out] = design.net(bits[0]);
      }

      // An open pin gets a net of its own, so an open input floats
      for (size_t i = 0; i < instance.inputs.size(); i++)
        if (instance.inputs[i] < 0) instance.inputs[i] = design.net("<open " + source.name + "/" + type->inputs[i] + ">");
      for (size_t o = 0; o < instance.outputs.size(); o++)
        if (instance.outputs[o] < 0) instance.outputs[o] = design.net("<open " + source.name + "/" + type->outputs[o] + ">");
    }
    int index = int(design.instances.size());
    design.instance_index[instance.name] = index;
    for (size_t i = 0; i < instance.inputs.size(); i++)
      design.nets[instance.inputs[i]].readers.push_back({index, int(i)});
    for (size_t o = 0; o < instance.outputs.size(); o++) {
      int net = instance.outputs[o];
      if (net < 0) continue;
      Net &driven = design.nets[net];
      if (driven.driver >= 0 || driven.port >= 0)
        throw Error(path + ":" + std::to_string(source.line) + ": net " + driven.name + " has more than one driver");
      if (driven.name == "1'b0" || driven.name == "1'b1")
        throw Error(path + ":" + std::to_string(source.line) + ": output drives a constant");
      driven.driver = index;
      driven.driver_pin = int(o);
    }
    design.instances.push_back(std::move(instance));
  }
}

void read_chains(const std::string &path, Design &design) {
  std::ifstream file(path);
  if (!file) throw Error("cannot open " + path);
  std::string line;
  int number = 0;
  std::vector<int> lengths;
  while (std::getline(file, line)) {
    number++;
    if (line.empty() || line[0] == '#') continue;
    std::istringstream fields(line);
    std::string first;
    fields >> first;
    if (first == "chain") {
      Chain chain;
      int length;
      std::string inverted;
      if (!(fields >> chain.index >> chain.scan_in >> chain.scan_out >> length >> inverted))
        throw Error(path + ":" + std::to_string(number) + ": bad chain line");
      if (chain.index != int(design.chains.size()))
        throw Error(path + ":" + std::to_string(number) + ": chains out of order");
      if (inverted != "none") {
        std::stringstream list(inverted);
        std::string item;
        while (std::getline(list, item, ',')) chain.declared_inversions.push_back(std::stoi(item));
      }
      chain.scan_in_port = design.find_port(chain.scan_in);
      chain.scan_out_port = design.find_port(chain.scan_out);
      if (chain.scan_in_port < 0 || !design.ports[chain.scan_in_port].input)
        throw Error(path + ":" + std::to_string(number) + ": " + chain.scan_in + " is not an input port");
      if (chain.scan_out_port < 0 || design.ports[chain.scan_out_port].input)
        throw Error(path + ":" + std::to_string(number) + ": " + chain.scan_out + " is not an output port");
      chain.cells.assign(length, ChainCell{});
      design.chains.push_back(chain);
      continue;
    }
    int chain = std::stoi(first), position;
    std::string instance, extra;
    if (!(fields >> position >> instance) || (fields >> extra))
      throw Error(path + ":" + std::to_string(number) + ": bad flop line");
    if (chain < 0 || chain >= int(design.chains.size()) || position < 0 ||
        position >= int(design.chains[chain].cells.size()))
      throw Error(path + ":" + std::to_string(number) + ": position out of range");
    auto found = design.instance_index.find(instance);
    if (found == design.instance_index.end())
      throw Error(path + ":" + std::to_string(number) + ": no instance " + instance);
    const Instance &flop = design.instances[found->second];
    if (flop.is_macro() || flop.type->kind != CellKind::Flop || !flop.type->scan)
      throw Error(path + ":" + std::to_string(number) + ": " + instance + " is not a scan flop");
    ChainCell &cell = design.chains[chain].cells[position];
    if (cell.instance >= 0) throw Error(path + ":" + std::to_string(number) + ": position given twice");
    cell.instance = found->second;
  }
  if (design.chains.empty()) throw Error(path + ": no chains");
  for (Chain &chain : design.chains)
    for (size_t p = 0; p < chain.cells.size(); p++)
      if (chain.cells[p].instance < 0)
        throw Error(path + ": chain " + std::to_string(chain.index) + " has no flop at position " + std::to_string(p));
}

}  // namespace atpg
