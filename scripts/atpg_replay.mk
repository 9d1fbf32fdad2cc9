# Replay of the stuck-at patterns on the release 1.1 netlist
#
# These targets only read the netlist and its chain file, so they never
# rebuild the views. ATPG_STIL and ATPG_FAULTS name another pattern set,
# for example a faulty copy to try the checks on.

ATPG_DIR ?= $(ATPG_OUT)
ATPG_STIL ?= $(ATPG_DIR)/nhr_stuck_at.stil
ATPG_FAULTS ?= $(ATPG_DIR)/nhr_stuck_at_faults.txt
ATPG_NETLIST ?= build/nhr/eco/views/nhr.v
ATPG_CHAINS ?= $(dir $(ATPG_NETLIST))nhr_scan_chains.txt
ATPG_REPLAY_DIR ?= build/atpg_replay
ATPG_JOBS ?= 2
ATPG_DT_FAULTS ?= 200
ATPG_RE_FAULTS ?= 50
ATPG_FAULT_SEED ?= 1450
ATPG_PATTERNS ?= all

# Verilator builds the netlist in 5 to 7 minutes and replays 708 patterns
# in 25 minutes, or 1,085 with the macro sequences in 54. Icarus compiles in
# seconds but runs about 11 times slower, some 5 hours for the 708, and its
# macro models read X, so it cannot replay the macro sequences at all.
ATPG_SIMULATOR ?= verilator

# One RE fault over every pattern takes as long as the good replay, so the
# RE runs stop after the first ATPG_RE_PATTERNS patterns.
ATPG_RE_PATTERNS ?= 100

# Both modes draw the same faults, so that they share one build
ATPG_REPLAY_OPTIONS = -n $(ATPG_NETLIST) -c $(ATPG_CHAINS) -s $(ATPG_STIL) -f $(ATPG_FAULTS) -o $(ATPG_REPLAY_DIR) \
  -j $(ATPG_JOBS) -d $(ATPG_DT_FAULTS) -r $(ATPG_RE_FAULTS) -e $(ATPG_FAULT_SEED)

.PHONY: atpg-replay atpg-faults atpg-replay-cases atpg-replay-case-patterns

atpg-replay:
	scripts/atpg_replay.sh $(ATPG_REPLAY_OPTIONS) -p $(ATPG_PATTERNS) $(if $(filter icarus,$(ATPG_SIMULATOR)),-i) good

atpg-faults:
	scripts/atpg_replay.sh $(ATPG_REPLAY_OPTIONS) -p $(ATPG_RE_PATTERNS) faults

# The small case of tests/cases/atpg_replay, clean, with each bad input and
# with what the ATPG writes for it now
atpg-replay-cases: $(ATPG_PROGRAM)
	tests/cases/atpg_replay/run_cases.sh $(ATPG_REPLAY_DIR)/cases $(ATPG_JOBS) $(ATPG_PROGRAM)

# The committed patterns and faults of the small case, written by the ATPG
ATPG_CASE := tests/cases/atpg_replay/small
atpg-replay-case-patterns: $(ATPG_PROGRAM)
	@mkdir -p $(ATPG_REPLAY_DIR)/cases
	$(ATPG_PROGRAM) --netlist $(ATPG_CASE).v --chains $(ATPG_CASE)_chains.txt --seed 1 --threads 1 \
	  --stil $(ATPG_CASE).stil --faults $(ATPG_CASE)_faults.txt --summary $(ATPG_REPLAY_DIR)/cases/small_summary.txt
