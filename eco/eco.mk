# Release 1.1: hold ECO on the routed release 1.0 database, its GDS and views

ECO_DIR := build/nhr/eco
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_INPUTS := $(FINAL_DIR)/nhr_final.odb eco/common.tcl eco/hold_eco.tcl eco/run_eco.sh flow/common.tcl \
  constraints/func.sdc constraints/shift.sdc constraints/bist.sdc

.PHONY: eco eco-views
eco: $(ECO_DIR)/nhr_eco.gds
eco-views: $(ECO_VIEWS_DIR)/nhr.gds $(ECO_VIEWS_DIR)/nhr.lef $(ECO_VIEWS_DIR)/nhr.v $(ECO_VIEWS_DIR)/nhr.spef \
  $(ECO_VIEWS_DIR)/nhr_pins.txt $(ECO_VIEWS_DIR)/nhr_scan_chains.txt \
  $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS_DIR)/nhr_$(corner).lib) \
  $(foreach mode,$(MODES),$(ECO_VIEWS_DIR)/$(mode).sdc)

$(ECO_DIR)/inputs.md5: $(ECO_INPUTS) FORCE
	@mkdir -p $(@D)
	@md5sum $(ECO_INPUTS) | cmp -s - $@ || md5sum $(ECO_INPUTS) > $@

# The rounds stop when hold meets the goal or a round gains nothing
$(ECO_DIR)/nhr_eco.odb $(ECO_DIR)/nhr_eco.spef &: $(ECO_DIR)/inputs.md5
	rm -f $(ECO_DIR)/nhr_eco.odb $(ECO_DIR)/nhr_eco.spef
	THREADS=$(THREADS) eco/run_eco.sh $(FINAL_DIR)/nhr_final.odb $(ECO_DIR)
	@test -f $(ECO_DIR)/nhr_eco.odb && test -f $(ECO_DIR)/nhr_eco.spef

$(ECO_DIR)/nhr_eco.def: $(ECO_DIR)/nhr_eco.odb
	rm -f $@
	ECO_STEP=finish ECO_REPORT=$(ECO_DIR)/finish.rpt ECO_IN=$< ECO_OUT=$@ \
	  $(OPENROAD) -log $(ECO_DIR)/finish.log eco/hold_eco.tcl || { rm -f $@; exit 1; }
	@test -f $@

$(ECO_DIR)/nhr_eco.gds: $(ECO_DIR)/nhr_eco.def
	rm -f $@
	$(PYTHON_EXE) flow/stream_gds.py --def $< --top nhr \
	  --tech $(ASAP7)/KLayout/asap7.lyt --lef $(STREAM_LEFS) --gds $(STREAM_GDS) \
	  --black-box 'fakeram.*' --out $@ > $(ECO_DIR)/stream.log || { rm -f $@; cat $(ECO_DIR)/stream.log; exit 1; }
	@tail -1 $(ECO_DIR)/stream.log

# Hand-off views of 1.1, written as 1.0's are
ECO_VIEW_ENV := VIEWS_DIR=$(ECO_VIEWS_DIR) FINAL_ODB=$(ECO_DIR)/nhr_eco.odb ROUTED_SPEF=$(ECO_DIR)/nhr_eco.spef

$(ECO_VIEWS_DIR)/nhr.lef $(ECO_VIEWS_DIR)/nhr.v $(ECO_VIEWS_DIR)/nhr_pins.txt &: $(ECO_DIR)/nhr_eco.odb flow/common.tcl flow/views.tcl
	@mkdir -p $(@D)
	rm -f $(ECO_VIEWS_DIR)/nhr.lef $(ECO_VIEWS_DIR)/nhr.v $(ECO_VIEWS_DIR)/nhr_pins.txt
	$(ECO_VIEW_ENV) VIEW=abstract $(OPENROAD) -log $(ECO_VIEWS_DIR)/abstract.log flow/views.tcl || \
	  { rm -f $(ECO_VIEWS_DIR)/nhr.lef $(ECO_VIEWS_DIR)/nhr.v $(ECO_VIEWS_DIR)/nhr_pins.txt; exit 1; }
	@test -f $(ECO_VIEWS_DIR)/nhr.lef && test -f $(ECO_VIEWS_DIR)/nhr.v && test -f $(ECO_VIEWS_DIR)/nhr_pins.txt

$(ECO_VIEWS_DIR)/nhr_scan_chains.txt: $(ECO_DIR)/nhr_eco.odb build/nhr/place/scan_chains.txt flow/common.tcl flow/views.tcl
	@mkdir -p $(@D)
	rm -f $@
	$(ECO_VIEW_ENV) VIEW=scan $(OPENROAD) -log $(ECO_VIEWS_DIR)/scan.log flow/views.tcl || { rm -f $@; exit 1; }
	@test -f $@

$(ECO_VIEWS_DIR)/%.sdc: constraints/%.sdc $(ECO_DIR)/nhr_eco.odb $(ECO_DIR)/nhr_eco.spef flow/common.tcl flow/views.tcl
	@mkdir -p $(@D)
	rm -f $@
	$(ECO_VIEW_ENV) VIEW=sdc VIEW_MODE=$* $(OPENROAD) -log $(ECO_VIEWS_DIR)/sdc_$*.log flow/views.tcl || { rm -f $@; exit 1; }
	@if grep -n '^[[:space:]]*source' $@; then echo "$@ sources a file"; rm -f $@; exit 1; fi

$(ECO_VIEWS_DIR)/bist.sdc: constraints/func.sdc

$(ECO_VIEWS_DIR)/views.sdc: $(ECO_VIEWS_DIR)/func.sdc
	grep -v '^set_driving_cell' $< > $@
	@if grep -n set_driving_cell $@; then rm -f $@; exit 1; fi

$(ECO_VIEWS_DIR)/nhr_%.lib: $(ECO_DIR)/nhr_eco.odb $(ECO_DIR)/nhr_eco.spef $(ECO_VIEWS_DIR)/views.sdc flow/common.tcl flow/views.tcl
	rm -f $@
	$(ECO_VIEW_ENV) VIEW=liberty VIEW_CORNER=$* $(OPENROAD) -log $(ECO_VIEWS_DIR)/liberty_$*.log flow/views.tcl || { rm -f $@; exit 1; }
	@test -f $@

$(ECO_VIEWS_DIR)/nhr.spef: $(ECO_DIR)/nhr_eco.spef
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS_DIR)/nhr.gds: $(ECO_DIR)/nhr_eco.gds
	@mkdir -p $(@D)
	cp $< $@

# Worst hold endpoints of every mode at FF, on 1.0 and on the ECO
HOLD_PATH_REPORTS := $(foreach mode,$(MODES),$(ECO_DIR)/hold_paths_1.0_$(mode).rpt $(ECO_DIR)/hold_paths_1.1_$(mode).rpt)

.PHONY: hold-paths check-compare-views eco-pictures
hold-paths: $(HOLD_PATH_REPORTS)

$(ECO_DIR)/hold_paths_1.0_%.rpt: $(FINAL_DIR)/nhr_final.odb $(ROUTE_DIR)/nhr_route.spef eco/hold_paths.tcl eco/common.tcl
	@mkdir -p $(@D)
	rm -f $@
	MODE=$* ODB=$(FINAL_DIR)/nhr_final.odb SPEF=$(ROUTE_DIR)/nhr_route.spef OUT=$@ \
	  openroad -exit -no_init -threads 1 -log $(@:.rpt=.log) eco/hold_paths.tcl || { rm -f $@; exit 1; }
	@test -f $@

$(ECO_DIR)/hold_paths_1.1_%.rpt: $(ECO_DIR)/nhr_eco.odb $(ECO_DIR)/nhr_eco.spef eco/hold_paths.tcl eco/common.tcl
	rm -f $@
	MODE=$* ODB=$(ECO_DIR)/nhr_eco.odb SPEF=$(ECO_DIR)/nhr_eco.spef OUT=$@ \
	  openroad -exit -no_init -threads 1 -log $(@:.rpt=.log) eco/hold_paths.tcl || { rm -f $@; exit 1; }
	@test -f $@

# 1.1's views against 1.0's: LEF, pin order and scan chains must be equal
check-compare-views: views eco-views
	$(PYTHON_EXE) scripts/compare_views.py $(VIEWS_DIR) $(ECO_VIEWS_DIR) --out $(ECO_DIR)/compare_views.rpt

eco-pictures: $(ECO_DIR)/nhr_eco.odb
	FINAL_ODB=$(ECO_DIR)/nhr_eco.odb openroad -exit -no_init -threads 1 -log $(ECO_DIR)/pictures.log flow/pictures.tcl
	@test -f $(ECO_DIR)/nhr_layout.png
