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
include flow/checks.mk
include model/model.mk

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
ci: bench place early check-floorplan

test: ci

# Whole sign-off from a clean checkout: build to GDS and the hand-off views,
# run every sign-off group, then the own checks. The own checks run even when
# the sign-off run fails, and the target fails if anything did.
signoff:
	@mkdir -p build && date +%s > build/signoff_started
	$(MAKE) final views
	@status=0; failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff/nhr || { status=1; failed="signoff"; }; \
	for check in $(CHECKS) drop-map ir-results pictures; do \
	  $(MAKE) --no-print-directory $$check || { status=1; failed="$$failed $$check"; }; \
	done; \
	elapsed=$$(( $$(date +%s) - $$(cat build/signoff_started) )); \
	echo "make signoff: wall time $$((elapsed / 3600)) h $$((elapsed % 3600 / 60)) min at THREADS=$(THREADS)"; \
	if [ $$status -ne 0 ]; then echo "make signoff: failed:$$failed"; else echo "make signoff: all passed"; fi; \
	exit $$status

clean:
	rm -rf build/nhr build/signoff build/model
