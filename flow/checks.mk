# Project checks of the final nhr database
#
# check-clock-drop reads the IR results of a sign-off run of the same
# database, so it follows the sign-off run.

FINAL_ODB ?= build/nhr/final/nhr_final.odb
SIGNOFF_RUN ?= build/signoff/nhr
PYTHON_EXE ?= python3

# The netlists of the scan shift and BIST runs are written from the final
# database unless one is named here.
SCAN_NETLIST ?=
BIST_NETLIST ?=

CHECKS := check-four-state check-scan-shift check-bist-netlist check-slvt check-clock-tree check-clock-drop check-final-floorplan check-views

.PHONY: checks $(CHECKS)

checks: $(CHECKS)

check-scan-shift: final
	scripts/scan_shift.sh $(if $(SCAN_NETLIST),-n $(SCAN_NETLIST)) -o build/scan_shift $(FINAL_ODB)

# Scan shift again with the routed delays of the shift mode, at FF and at SS
# side by side
ROUTED_SPEF ?= build/nhr/route/nhr_route.spef

.PHONY: check-scan-shift-sdf
check-scan-shift-sdf: final
	@status=0; \
	for corner in FF SS; do \
	  scripts/scan_shift.sh -s $$corner -p $(ROUTED_SPEF) -o build/scan_shift_sdf_$$corner $(FINAL_ODB) \
	    > build/scan_shift_sdf_$$corner.log 2>&1 & \
	done; \
	wait; \
	for corner in FF SS; do tail -3 build/scan_shift_sdf_$$corner.log; done; \
	grep -q '^SCAN SHIFT PASS' build/scan_shift_sdf_FF.log && grep -q '^SCAN SHIFT PASS' build/scan_shift_sdf_SS.log || status=1; \
	exit $$status

# Memory BIST on the final netlist, clean and with one stuck bit, each run
# followed by the reload and the release to lookups
check-bist-netlist: final
	scripts/bist_netlist.sh $(if $(BIST_NETLIST),-n $(BIST_NETLIST)) -j $(THREADS) -o build/bist_netlist $(FINAL_ODB)

check-slvt: final
	ODB=$(FINAL_ODB) openroad -exit -no_init -threads 1 scripts/slvt_share.tcl

# The clock check reads the parasitics of the sign-off run, so it follows
# that run and always matches the database it judged. The routed SPEF is
# made by make route, not make final, and in run 10 the check read run 9's.
check-clock-tree: final
	ODB=$(FINAL_ODB) SPEF_SS=$(SIGNOFF_RUN)/parasitics/SS.spef SPEF_TT=$(SIGNOFF_RUN)/parasitics/TT.spef \
	  SPEF_FF=$(SIGNOFF_RUN)/parasitics/FF.spef openroad -exit -no_init -threads 1 scripts/clock_tree.tcl

check-clock-drop: final
	$(PYTHON_EXE) scripts/clock_drop.py --odb $(FINAL_ODB) --run $(SIGNOFF_RUN)

# Floorplan, macro, pin and scan targets again on the final database, with
# the chains as placement stitched them
check-final-floorplan: final
	PLACE_ODB=$(FINAL_ODB) SCAN_CHAINS=build/nhr/place/scan_chains.txt \
	  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

# Hand-off views read back in fresh openroad and sta sessions, as the chip
# team would read them
CHECK_VIEWS_DIR ?= $(VIEWS_DIR)
CHECK_VIEWS_TARGET := $(if $(filter $(ECO_VIEWS_DIR),$(CHECK_VIEWS_DIR)),eco-views,views)

check-views: $(CHECK_VIEWS_TARGET)
	scripts/check_views.sh $(CHECK_VIEWS_DIR)

# No control output unknown after reset, in Icarus on the RTL
check-four-state:
	scripts/four_state_reset.sh

# Drop map and IR results of a sign-off run and the database that it judged.
# IR_COMMIT names the commit that the run was made on, and IR_RATES a file
# with the workload's SRAM access rates for a run without the testbench.
IR_COMMIT ?= $(shell git rev-parse --short HEAD)
IR_LABEL ?=
IR_RATES ?=
DROP_MAP ?= runs/drop_map.png
IR_DOC ?= doc/ir.rst

.PHONY: drop-map ir-results

IR_CONFIG ?= $(SIGNOFF_CONFIG)

drop-map:
	$(PYTHON_EXE) scripts/drop_map.py --run $(SIGNOFF_RUN) --odb $(FINAL_ODB) --config $(IR_CONFIG) \
	  --commit $(IR_COMMIT) --label "$(IR_LABEL)" --out $(DROP_MAP)

ir-results: drop-map
	$(PYTHON_EXE) scripts/ir_results.py --run $(SIGNOFF_RUN) --odb $(FINAL_ODB) --config $(IR_CONFIG) \
	  --commit $(IR_COMMIT) --label "$(IR_LABEL)" --map $(DROP_MAP) $(if $(IR_RATES),--rates $(IR_RATES)) --out $(IR_DOC)
