// Command line of the stuck-at ATPG
#include <cstdlib>
#include <iostream>

#include "generator.h"

namespace {

void usage() {
  std::cerr << "usage: nhr_atpg --netlist FILE --chains FILE --stil FILE --faults FILE --summary FILE\n"
               "                [--liberty-dir DIR] [--all-faults FILE] [--seed N] [--threads 1]\n"
               "                [--conflicts N] [--random-share X] [--random-blocks N] [--no-random]\n"
               "                [--zero-fill] [--macro-pulses N] [--sequence-calls N]\n";
}

}  // namespace

int main(int argc, char **argv) {
  atpg::Options options;
  const char *flow_home = std::getenv("FLOW_HOME");
  if (flow_home) options.liberty_dir = std::string(flow_home) + "/platforms/asap7/lib/NLDM";
  try {
    for (int i = 1; i < argc; i++) {
      std::string option = argv[i];
      auto value = [&]() -> std::string {
        if (i + 1 >= argc) throw atpg::Error("option " + option + " needs a value");
        return argv[++i];
      };
      if (option == "--netlist") options.netlist = value();
      else if (option == "--chains") options.chains = value();
      else if (option == "--stil") options.stil = value();
      else if (option == "--faults") options.faults = value();
      else if (option == "--summary") options.summary = value();
      else if (option == "--all-faults") options.all_faults = value();
      else if (option == "--liberty-dir") options.liberty_dir = value();
      else if (option == "--seed") options.seed = std::stoull(value());
      else if (option == "--threads") options.threads = std::stoi(value());
      else if (option == "--conflicts") options.conflict_limit = std::stoi(value());
      else if (option == "--random-share") options.random_share = std::stod(value());
      else if (option == "--random-blocks") options.random_blocks = std::stoi(value());
      else if (option == "--no-random") options.random_phase = false;
      else if (option == "--zero-fill") options.random_fill = false;
      else if (option == "--macro-pulses") options.macro_pulses = std::stoi(value());
      else if (option == "--sequence-calls") options.sequence_calls = std::stoi(value());
      else {
        usage();
        throw atpg::Error("unknown option " + option);
      }
    }
    if (options.netlist.empty() || options.chains.empty() || options.stil.empty() || options.faults.empty() ||
        options.summary.empty()) {
      usage();
      throw atpg::Error("missing input or output file");
    }
    if (options.liberty_dir.empty()) throw atpg::Error("FLOW_HOME is not set and --liberty-dir is not given");
    // The flow runs single-threaded, so a run repeats exactly
    if (options.threads != 1) throw atpg::Error("only --threads 1 is supported");
    if (options.macro_pulses != 0 && options.macro_pulses < 3)
      throw atpg::Error("a macro sequence needs three pulses or more: write, read and capture");
    atpg::Generator generator(options);
    generator.run();
  } catch (const std::exception &error) {
    std::cerr << "atpg: error: " << error.what() << std::endl;
    return 1;
  }
  return 0;
}
