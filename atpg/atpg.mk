# Stuck-at ATPG on the ECO netlist: patterns, fault list and summary

ATPG_BUILD := build/atpg
ATPG_SOURCES := $(wildcard atpg/*.cpp)
ATPG_OBJECTS := $(patsubst atpg/%.cpp,$(ATPG_BUILD)/%.o,$(ATPG_SOURCES))
ATPG_PROGRAM := $(ATPG_BUILD)/nhr_atpg
ATPG_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra
ATPG_LIBS := -lcadical -lz

ATPG_NETLIST ?= build/nhr/eco/views/nhr.v
ATPG_CHAINS ?= $(dir $(ATPG_NETLIST))nhr_scan_chains.txt
ATPG_OUT ?= $(patsubst %/,%,$(dir $(ATPG_NETLIST)))
ATPG_SUMMARY ?= runs/atpg_summary.txt
ATPG_SEED ?= 1

# Run 16 took 2,802 s alone on the machine, so an hour left too little room
# for a loaded one.
ATPG_TIMEOUT ?= 7200

.PHONY: atpg atpg-tests

$(ATPG_BUILD)/%.o: atpg/%.cpp $(wildcard atpg/*.h)
	@mkdir -p $(ATPG_BUILD)
	g++ $(ATPG_CXXFLAGS) -c $< -o $@

$(ATPG_PROGRAM): $(ATPG_OBJECTS)
	g++ -o $@ $^ $(ATPG_LIBS)

# One thread and a fixed seed, so that a run repeats exactly
atpg: $(ATPG_PROGRAM)
	@mkdir -p $(ATPG_OUT) $(dir $(ATPG_SUMMARY))
	timeout $(ATPG_TIMEOUT) $(ATPG_PROGRAM) --netlist $(ATPG_NETLIST) --chains $(ATPG_CHAINS) \
	  --seed $(ATPG_SEED) --threads 1 \
	  --stil $(ATPG_OUT)/nhr_stuck_at.stil --faults $(ATPG_OUT)/nhr_stuck_at_faults.txt \
	  --summary $(ATPG_SUMMARY)

atpg-tests: $(ATPG_PROGRAM)
	timeout 120 python3 tests/cases/atpg/run_cases.py --program $(ATPG_PROGRAM) --work $(ATPG_BUILD)/cases

# Price of the DFT change that the summary proposes, at SS on the ECO
# database: each mode's macro pins in an openroad session, then the probe
# cells in sta
DFT_ODB ?= build/nhr/eco/nhr_eco.odb
DFT_SPEF ?= build/nhr/eco/nhr_eco.spef
DFT_BUILD := build/dft_estimate
DFT_ESTIMATE ?= runs/dft_estimate.txt
DFT_MODES := func bist

.PHONY: dft-estimate
dft-estimate:
	@mkdir -p $(DFT_BUILD)
	for mode in $(DFT_MODES); do \
	  ODB=$(DFT_ODB) SPEF=$(DFT_SPEF) MODE=$$mode OUT=$(DFT_BUILD)/pins_$$mode.txt \
	    timeout 1800 openroad -exit -no_init -threads 2 -log $(DFT_BUILD)/pins_$$mode.log \
	    scripts/dft_macro_paths.tcl || exit 1; \
	done
	PINS="$(foreach mode,$(DFT_MODES),$(DFT_BUILD)/pins_$(mode).txt)" WORK=$(DFT_BUILD)/probe OUT=$(DFT_ESTIMATE) \
	  timeout 600 sta -no_init -exit scripts/dft_probe.tcl > $(DFT_BUILD)/probe.log 2>&1 || { cat $(DFT_BUILD)/probe.log; exit 1; }
