# Trent-NHR build: simulation, models, flow stages and sign-off
#
# Each flow stage saves its database under build/nhr/STAGE and is redone when
# the content of its inputs changes. THREADS is pinned so that runs repeat.

THREADS ?= 8
SIGNOFF_CONFIG := signoff/nhr.toml

.PHONY: all ci test bench early check-floorplan signoff clean

all: final

include flow/synth.mk
include flow/pnr.mk
include flow/route.mk
include eco/eco.mk
include flow/checks.mk
include model/model.mk
include atpg/atpg.mk
include scripts/atpg_replay.mk

# RTL checks that CI runs on every landing
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/bench

# Constraints and taps of the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early build/nhr/place/nhr_place.odb -j $(THREADS) --out build/signoff/early

# Floorplan, scan and SLVT targets of the placed database
check-floorplan: place
	openroad -exit -no_init scripts/check_floorplan.tcl
	ODB=build/nhr/place/nhr_place.odb openroad -exit -no_init scripts/slvt_share.tcl

# The test command of the project
ci: bench place early check-floorplan atpg-tests atpg-replay-cases

test: ci

# Whole sign-off from a clean checkout: build release 1.0 to GDS and its
# views, then the hold ECO of release 1.1 and its views, run every sign-off
# group on the 1.0 database and on the ECO's (the 1.1 configuration, then
# 1.2's with the capture mode), then the own checks on the ECO's, the
# stuck-at patterns and their replay included. The 1.0 sign-off run goes
# side by side with the ECO, which reads only the 1.0 database. The long
# checks run beside the ECO's sign-off runs and the short checks, as two
# serial groups, the patterns only once the views are compared, because
# they add a file to the views folder. The own checks run even when a
# sign-off run fails, and the target fails if anything did.
ECO_CONFIG := signoff/nhr_eco.toml
TEST_CONFIG := signoff/nhr_test.toml
ECO_CHECK_VARS := FINAL_ODB=$(ECO_DIR)/nhr_eco.odb SIGNOFF_RUN=build/signoff/nhr_eco \
  CHECK_VIEWS_DIR=$(ECO_VIEWS_DIR) IR_CONFIG=$(ECO_CONFIG) ROUTED_SPEF=$(ECO_DIR)/nhr_eco.spef
ECO_OWN_CHECKS := $(CHECKS) hold-paths drop-map ir-results eco-pictures
ECO_LONG_GROUPS := check-scan-shift-sdf atpg,atpg-replay,atpg-faults

signoff:
	@mkdir -p build && date +%s > build/signoff_started
	$(MAKE) final views
	@status=0; failed=""; \
	rm -f build/eco_make.rc; \
	{ $(MAKE) --no-print-directory eco eco-views > build/eco_make.log 2>&1; echo $$? > build/eco_make.rc; } & \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff/nhr || { status=1; failed="signoff"; }; \
	wait; cat build/eco_make.log; \
	$(MAKE) --no-print-directory check-compare-views $(ECO_CHECK_VARS) || { status=1; failed="$$failed check-compare-views"; }; \
	rm -f build/long_checks.failed; \
	for group in $(ECO_LONG_GROUPS); do \
	  { for check in $$(echo $$group | tr , ' '); do \
	      $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) ATPG_JOBS=$(THREADS) > build/$$check.log 2>&1 \
	        || echo $$check >> build/long_checks.failed; \
	    done; } & \
	done; \
	if [ "$$(cat build/eco_make.rc)" = 0 ]; then \
	  signoff run $(ECO_CONFIG) -j $(THREADS) --out build/signoff/nhr_eco || { status=1; failed="$$failed signoff-eco"; }; \
	  signoff run $(TEST_CONFIG) -j $(THREADS) --out build/signoff/nhr_test || { status=1; failed="$$failed signoff-test"; }; \
	else status=1; failed="$$failed eco"; fi; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) ATPG_JOBS=$(THREADS) || { status=1; failed="$$failed $$check"; }; \
	done; \
	wait; \
	for check in $$(echo $(ECO_LONG_GROUPS) | tr , ' '); do cat build/$$check.log; done; \
	if [ -f build/long_checks.failed ]; then status=1; failed="$$failed $$(cat build/long_checks.failed | tr '\n' ' ')"; fi; \
	elapsed=$$(( $$(date +%s) - $$(cat build/signoff_started) )); \
	echo "make signoff: wall time $$((elapsed / 3600)) h $$((elapsed % 3600 / 60)) min at THREADS=$(THREADS)"; \
	if [ $$status -ne 0 ]; then echo "make signoff: failed:$$failed"; else echo "make signoff: all passed"; fi; \
	exit $$status

clean:
	rm -rf build/nhr build/signoff build/model build/atpg build/atpg_replay
