// Capture frames over several pulses, with the macros as memories
#include <algorithm>

#include "frame.h"

namespace atpg {

namespace {

struct MacroPins {
  int ce = -1, we = -1;
  std::vector<int> address, write_data, read_data;  // nets, by bit
};

int bit_of(const std::string &name, const std::string &bus) {
  if (name.rfind(bus + "[", 0) != 0 || name.back() != ']') return -1;
  return std::stoi(name.substr(bus.size() + 1, name.size() - bus.size() - 2));
}

void place(std::vector<int> &bits, int bit, int net, const std::string &where) {
  if (bit < 0) throw Error("macro " + where + ": bad bus bit");
  if (int(bits.size()) <= bit) bits.resize(bit + 1, -1);
  bits[bit] = net;
}

MacroPins macro_pins(const Instance &macro) {
  MacroPins pins;
  for (size_t k = 0; k < macro.inputs.size(); k++) {
    const std::string &name = macro.macro_inputs[k];
    int net = macro.inputs[k];
    if (name == "ce_in")
      pins.ce = net;
    else if (name == "we_in")
      pins.we = net;
    else if (name.rfind("addr_in", 0) == 0)
      place(pins.address, bit_of(name, "addr_in"), net, macro.name);
    else if (name.rfind("wd_in", 0) == 0)
      place(pins.write_data, bit_of(name, "wd_in"), net, macro.name);
  }
  for (size_t k = 0; k < macro.outputs.size(); k++)
    place(pins.read_data, bit_of(macro.macro_outputs[k], "rd_out"), macro.outputs[k], macro.name);
  bool complete = pins.ce >= 0 && pins.we >= 0 && !pins.address.empty() &&
                  pins.write_data.size() == pins.read_data.size();
  for (int net : pins.address) complete = complete && net >= 0;
  for (int net : pins.write_data) complete = complete && net >= 0;
  for (int net : pins.read_data) complete = complete && net >= 0;
  if (!complete) throw Error("macro " + macro.name + ": ce_in, we_in, addr_in and matching wd_in and rd_out needed");
  return pins;
}

}  // namespace

void build_sequence(const Design &design, const Frame &capture, int pulses, Frame &sequence,
                    std::vector<SequenceMacro> &macros) {
  if (pulses < 2) throw Error("a macro sequence needs two or more capture pulses");
  int stride = capture.net_count;
  sequence.mode = FrameMode::Capture;
  sequence.copies = pulses;
  sequence.stride = stride;
  sequence.net_count = stride * pulses;
  sequence.gates.clear();
  sequence.capture_net.assign(design.instances.size(), -1);
  sequence.enable_net.assign(design.instances.size(), -1);
  std::vector<Observe> observes;
  macros.clear();

  // Copies of the capture logic
  for (int k = 0; k < pulses; k++) {
    int offset = k * stride;
    for (const Gate &source : capture.gates) {
      Gate gate = source;
      gate.output += offset;
      for (int &net : gate.inputs) net += offset;
      sequence.gates.push_back(std::move(gate));
    }
  }

  // Each flop holds between pulses what the pulse before captured
  for (size_t i = 0; i < design.instances.size(); i++) {
    int next = capture.capture_net[i];
    if (next < 0) continue;
    sequence.capture_net[i] = next + (pulses - 1) * stride;
    for (int k = 1; k < pulses; k++) {
      Gate hold;
      hold.instance = int(i);
      hold.output = design.instances[i].outputs[0] + k * stride;
      hold.inputs = {next + (k - 1) * stride};
      hold.pins = {-1};
      hold.program = {{OP_INPUT, 0}};
      sequence.gates.push_back(std::move(hold));
    }
  }

  // Macros: the pulse at the end of copy r reads the word that the latest
  // earlier pulse wrote at the same address, and rd_out shows it in copy r + 1.
  // A word not written in the pattern, or a disabled read, is X.
  for (size_t i = 0; i < design.instances.size(); i++) {
    const Instance &macro = design.instances[i];
    if (!macro.is_macro()) continue;
    MacroPins pins = macro_pins(macro);
    int width = int(pins.address.size());
    SequenceMacro entry;
    entry.instance = int(i);
    entry.ce = pins.ce;
    entry.we = pins.we;
    entry.match.assign(pulses, std::vector<int>(pulses, -1));
    for (int read = 1; read + 1 < pulses; read++) {
      std::vector<int> matches;
      for (int write = 0; write < read; write++) {
        Gate match;
        match.instance = int(i);
        match.output = sequence.net_count++;
        match.inputs = {pins.ce + write * stride, pins.we + write * stride};
        for (int b = 0; b < width; b++) {
          match.inputs.push_back(pins.address[b] + write * stride);
          match.inputs.push_back(pins.address[b] + read * stride);
        }
        match.pins.assign(match.inputs.size(), -1);
        match.program = {{OP_INPUT, 0}, {OP_INPUT, 1}, {OP_AND, 0}};
        for (int b = 0; b < width; b++) {
          match.program.push_back({OP_INPUT, uint8_t(2 + 2 * b)});
          match.program.push_back({OP_INPUT, uint8_t(3 + 2 * b)});
          match.program.push_back({OP_XOR, 0});
          match.program.push_back({OP_NOT, 0});
          match.program.push_back({OP_AND, 0});
        }
        matches.push_back(match.output);
        entry.match[read][write] = match.output;
        sequence.gates.push_back(std::move(match));
      }

      // Writes one pulse before the last read whose address differs from the
      // read address in one bit alone, as goals for address fault tests
      for (int bit = 0; bit < width && read == pulses - 2; bit++) {
        int write = read - 1;
        Gate near;
        near.instance = int(i);
        near.output = sequence.net_count++;
        near.inputs = {pins.ce + write * stride, pins.we + write * stride};
        for (int b = 0; b < width; b++) {
          near.inputs.push_back(pins.address[b] + write * stride);
          near.inputs.push_back(pins.address[b] + read * stride);
        }
        near.pins.assign(near.inputs.size(), -1);
        near.program = {{OP_INPUT, 0}, {OP_INPUT, 1}, {OP_AND, 0}};
        for (int b = 0; b < width; b++) {
          near.program.push_back({OP_INPUT, uint8_t(2 + 2 * b)});
          near.program.push_back({OP_INPUT, uint8_t(3 + 2 * b)});
          near.program.push_back({OP_XOR, 0});
          if (b != bit) near.program.push_back({OP_NOT, 0});
          near.program.push_back({OP_AND, 0});
        }
        entry.near.push_back(near.output);
        sequence.gates.push_back(std::move(near));
      }
      for (size_t b = 0; b < pins.read_data.size(); b++) {
        Gate word;
        word.instance = int(i);
        word.output = pins.read_data[b] + (read + 1) * stride;
        word.inputs = {pins.ce + read * stride};
        Program &program = word.program;
        program.push_back({OP_UNKNOWN, 0});
        for (int write = 0; write < read; write++) {
          uint8_t match = uint8_t(word.inputs.size());
          word.inputs.push_back(matches[write]);
          word.inputs.push_back(pins.write_data[b] + write * stride);
          // value = match ? data : value
          program.push_back({OP_INPUT, match});
          program.push_back({OP_NOT, 0});
          program.push_back({OP_AND, 0});
          program.push_back({OP_INPUT, match});
          program.push_back({OP_INPUT, uint8_t(match + 1)});
          program.push_back({OP_AND, 0});
          program.push_back({OP_OR, 0});
        }
        // rd_out = ce ? value : X
        program.push_back({OP_INPUT, 0});
        program.push_back({OP_AND, 0});
        program.push_back({OP_INPUT, 0});
        program.push_back({OP_NOT, 0});
        program.push_back({OP_UNKNOWN, 0});
        program.push_back({OP_AND, 0});
        program.push_back({OP_OR, 0});
        word.pins.assign(word.inputs.size(), -1);
        if (word.inputs.size() > 255) throw Error("macro " + macro.name + ": too many pulses for one read");
        sequence.gates.push_back(std::move(word));
      }
    }
    macros.push_back(std::move(entry));
  }

  // Outputs are strobed in every pulse, the scan cells unloaded after the last
  for (const Observe &observe : capture.observes) {
    if (observe.kind == OBSERVE_PO)
      for (int k = 0; k < pulses; k++) {
        Observe copy = observe;
        copy.net += k * stride;
        observes.push_back(copy);
      }
    if (observe.kind == OBSERVE_CAPTURE) {
      Observe copy = observe;
      copy.net += (pulses - 1) * stride;
      observes.push_back(copy);
    }
  }
  finish_frame(sequence, int(design.instances.size()), std::move(observes));
}

}  // namespace atpg
