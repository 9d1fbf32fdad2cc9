# Clock tree, routing, final database and hand-off views of nhr

THREADS ?= 8
PYTHON_EXE ?= python3

CTS_DIR := build/nhr/cts
ROUTE_DIR := build/nhr/route
FINAL_DIR := build/nhr/final
VIEWS_DIR := build/nhr/views

CTS_INPUTS := build/nhr/place/nhr_place.odb constraints/func.sdc flow/common.tcl flow/cts.tcl flow/far_sinks.tcl
ROUTE_INPUTS := $(CTS_DIR)/nhr_cts.odb constraints/func.sdc flow/common.tcl flow/route.tcl
FINAL_INPUTS := $(ROUTE_DIR)/nhr_route.odb flow/finish.tcl flow/stream_gds.py

MODES := func shift bist
ROUTE_TIMING := $(foreach mode,$(MODES),$(ROUTE_DIR)/timing_$(mode)_SS.rpt $(ROUTE_DIR)/timing_$(mode)_FF.rpt)
VIEW_CORNERS := SS TT FF

ASAP7 := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_2048x39 fakeram7_256x256 fakeram_256x64,$(ASAP7)/lef/$(macro).lef)
STREAM_GDS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

OPENROAD := openroad -exit -no_init -threads $(THREADS)

.PHONY: cts route route-step final views
cts: $(CTS_DIR)/nhr_cts.odb
route: $(ROUTE_DIR)/nhr_route.spef $(ROUTE_TIMING)
final: $(FINAL_DIR)/nhr_final.gds $(FINAL_DIR)/nhr_final.png
views: $(VIEWS_DIR)/nhr.gds $(VIEWS_DIR)/nhr.lef $(VIEWS_DIR)/nhr.v $(VIEWS_DIR)/nhr.spef \
  $(VIEWS_DIR)/nhr_pins.txt $(VIEWS_DIR)/nhr_scan_chains.txt \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/nhr_$(corner).lib) \
  $(foreach mode,$(MODES),$(VIEWS_DIR)/$(mode).sdc)

# As in the placement stages, a stage depends on a checksum of its inputs,
# so that only a change of content reruns it.
$(CTS_DIR)/inputs.md5: $(CTS_INPUTS) FORCE
	@mkdir -p $(@D)
	@md5sum $(CTS_INPUTS) | cmp -s - $@ || md5sum $(CTS_INPUTS) > $@

$(ROUTE_DIR)/inputs.md5: $(ROUTE_INPUTS) FORCE
	@mkdir -p $(@D)
	@md5sum $(ROUTE_INPUTS) | cmp -s - $@ || md5sum $(ROUTE_INPUTS) > $@

$(FINAL_DIR)/inputs.md5: $(FINAL_INPUTS) FORCE
	@mkdir -p $(@D)
	@md5sum $(FINAL_INPUTS) | cmp -s - $@ || md5sum $(FINAL_INPUTS) > $@

$(CTS_DIR)/nhr_cts.odb: $(CTS_DIR)/inputs.md5
	rm -f $@
	THREADS=$(THREADS) openroad -exit -no_init -log $(CTS_DIR)/cts.log flow/cts.tcl || { rm -f $@; exit 1; }
	@test -f $@

# Routing steps
# Each step saves its database and can be run again alone from the one
# before it with 'make route-step STEP=NAME': global, detail,
# detail_extract, clock_eco, clock_eco_extract, hold_func, hold_shift,
# hold_extract, hold_touch, fill
# or extract.
define route_step
	ROUTE_STEP=$(1) $(OPENROAD) -log $(ROUTE_DIR)/$(1).log flow/route.tcl
endef

$(ROUTE_DIR)/nhr_global_route.odb: $(ROUTE_DIR)/inputs.md5
	rm -f $@
	$(call route_step,global) || { rm -f $@; exit 1; }
	@test -f $@

$(ROUTE_DIR)/nhr_detailed_route.odb: $(ROUTE_DIR)/nhr_global_route.odb
	rm -f $@
	$(call route_step,detail) || { rm -f $@; exit 1; }
	@test -f $@

$(ROUTE_DIR)/nhr_detailed_route.spef: $(ROUTE_DIR)/nhr_detailed_route.odb
	rm -f $@
	$(call route_step,detail_extract) || { rm -f $@; exit 1; }
	@test -f $@

# Clock ECO on the extracted wires, with a checksum of its own scripts so
# that a change to them reruns it alone
CLOCK_ECO_INPUTS := flow/clock_eco.tcl flow/far_sinks.tcl

$(ROUTE_DIR)/clock_eco_inputs.md5: $(CLOCK_ECO_INPUTS) FORCE
	@mkdir -p $(@D)
	@md5sum $(CLOCK_ECO_INPUTS) | cmp -s - $@ || md5sum $(CLOCK_ECO_INPUTS) > $@

$(ROUTE_DIR)/nhr_clock_eco.odb: $(ROUTE_DIR)/nhr_detailed_route.spef $(ROUTE_DIR)/clock_eco_inputs.md5
	rm -f $@
	$(call route_step,clock_eco) || { rm -f $@; exit 1; }
	@test -f $@

$(ROUTE_DIR)/nhr_clock_eco.spef: $(ROUTE_DIR)/nhr_clock_eco.odb
	rm -f $@
	$(call route_step,clock_eco_extract) || { rm -f $@; exit 1; }
	@test -f $@

$(ROUTE_DIR)/nhr_hold_func.odb: $(ROUTE_DIR)/nhr_clock_eco.spef constraints/func.sdc
	rm -f $@
	$(call route_step,hold_func) || { rm -f $@; exit 1; }
	@test -f $@

$(ROUTE_DIR)/nhr_hold.odb: $(ROUTE_DIR)/nhr_hold_func.odb constraints/shift.sdc
	rm -f $@
	$(call route_step,hold_shift) || { rm -f $@; exit 1; }
	@test -f $@

$(ROUTE_DIR)/nhr_hold.spef: $(ROUTE_DIR)/nhr_hold.odb
	rm -f $@
	$(call route_step,hold_extract) || { rm -f $@; exit 1; }
	@test -f $@

$(ROUTE_DIR)/nhr_hold_touch.odb: $(ROUTE_DIR)/nhr_hold.spef
	rm -f $@
	$(call route_step,hold_touch) || { rm -f $@; exit 1; }
	@test -f $@

$(ROUTE_DIR)/nhr_route.odb: $(ROUTE_DIR)/nhr_hold_touch.odb
	rm -f $@
	$(call route_step,fill) || { rm -f $@; exit 1; }
	@test -f $@

$(ROUTE_DIR)/nhr_route.spef: $(ROUTE_DIR)/nhr_route.odb
	rm -f $@
	$(call route_step,extract) || { rm -f $@; exit 1; }
	@test -f $@

$(ROUTE_DIR)/timing_%.rpt: $(ROUTE_DIR)/nhr_route.spef constraints/func.sdc constraints/shift.sdc constraints/bist.sdc
	ROUTE_STEP=timing ROUTE_MODE=$(word 1,$(subst _, ,$*)) ROUTE_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD) -log $(ROUTE_DIR)/timing_$*.log flow/route.tcl
	@head -1 $@

route-step:
	$(call route_step,$(STEP))

# Final database, DEF, picture and GDS
# The fakeram macros ship no layout, so their cells stay empty in the GDS
# and sign-off reads them as black boxes by their LEF.
$(FINAL_DIR)/nhr_final.odb: $(FINAL_DIR)/inputs.md5
	rm -f $@
	$(OPENROAD) -log $(FINAL_DIR)/finish.log flow/finish.tcl || { rm -f $@; exit 1; }
	@test -f $@

$(FINAL_DIR)/nhr_final.png: $(FINAL_DIR)/nhr_final.odb

$(FINAL_DIR)/nhr_final.gds: $(FINAL_DIR)/nhr_final.odb
	rm -f $@
	$(PYTHON_EXE) flow/stream_gds.py --def $(FINAL_DIR)/nhr_final.def --top nhr \
	  --tech $(ASAP7)/KLayout/asap7.lyt --lef $(STREAM_LEFS) --gds $(STREAM_GDS) \
	  --black-box 'fakeram.*' --out $@ > $(FINAL_DIR)/stream.log || { rm -f $@; cat $(FINAL_DIR)/stream.log; exit 1; }
	@tail -1 $(FINAL_DIR)/stream.log

# Hand-off views
# Each kind is written in an openroad session of its own (flow/views.tcl).
$(VIEWS_DIR)/nhr.lef $(VIEWS_DIR)/nhr.v $(VIEWS_DIR)/nhr_pins.txt &: $(FINAL_DIR)/nhr_final.odb flow/common.tcl flow/views.tcl
	@mkdir -p $(@D)
	rm -f $(VIEWS_DIR)/nhr.lef $(VIEWS_DIR)/nhr.v $(VIEWS_DIR)/nhr_pins.txt
	VIEW=abstract $(OPENROAD) -log $(VIEWS_DIR)/abstract.log flow/views.tcl || \
	  { rm -f $(VIEWS_DIR)/nhr.lef $(VIEWS_DIR)/nhr.v $(VIEWS_DIR)/nhr_pins.txt; exit 1; }
	@test -f $(VIEWS_DIR)/nhr.lef && test -f $(VIEWS_DIR)/nhr.v && test -f $(VIEWS_DIR)/nhr_pins.txt

$(VIEWS_DIR)/nhr_scan_chains.txt: $(FINAL_DIR)/nhr_final.odb build/nhr/place/scan_chains.txt flow/common.tcl flow/views.tcl
	@mkdir -p $(@D)
	rm -f $@
	VIEW=scan $(OPENROAD) -log $(VIEWS_DIR)/scan.log flow/views.tcl || { rm -f $@; exit 1; }
	@test -f $@

# The mode's constraints with the sourced files and the reference pins
# written out, so that they read without the project or the sign-off helper
$(VIEWS_DIR)/%.sdc: constraints/%.sdc $(FINAL_DIR)/nhr_final.odb $(ROUTE_DIR)/nhr_route.spef flow/common.tcl flow/views.tcl
	@mkdir -p $(@D)
	rm -f $@
	VIEW=sdc VIEW_MODE=$* $(OPENROAD) -log $(VIEWS_DIR)/sdc_$*.log flow/views.tcl || { rm -f $@; exit 1; }
	@if grep -n '^[[:space:]]*source' $@; then echo "$@ sources a file"; rm -f $@; exit 1; fi

$(VIEWS_DIR)/bist.sdc: constraints/func.sdc

# The timing models are written from the functional view without its port
# driver, because write_timing_model would count that driver into every arc
# from the clock port.
$(VIEWS_DIR)/views.sdc: $(VIEWS_DIR)/func.sdc
	grep -v '^set_driving_cell' $< > $@
	@if grep -n set_driving_cell $@; then rm -f $@; exit 1; fi

$(VIEWS_DIR)/nhr_%.lib: $(FINAL_DIR)/nhr_final.odb $(ROUTE_DIR)/nhr_route.spef $(VIEWS_DIR)/views.sdc flow/common.tcl flow/views.tcl
	rm -f $@
	VIEW=liberty VIEW_CORNER=$* $(OPENROAD) -log $(VIEWS_DIR)/liberty_$*.log flow/views.tcl || { rm -f $@; exit 1; }
	@test -f $@

$(VIEWS_DIR)/nhr.spef: $(ROUTE_DIR)/nhr_route.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/nhr.gds: $(FINAL_DIR)/nhr_final.gds
	@mkdir -p $(@D)
	cp $< $@

.PHONY: FORCE
FORCE:

# Pictures for the run records: the final layout with its cell density and
# clock nets, and the congestion estimate over the global route
.PHONY: pictures
pictures: $(FINAL_DIR)/nhr_final.odb
	openroad -exit -no_init -threads 1 -log $(FINAL_DIR)/pictures.log flow/pictures.tcl
	openroad -exit -no_init -threads 1 -log $(ROUTE_DIR)/congestion.log flow/congestion.tcl
	@test -f $(FINAL_DIR)/nhr_layout.png && test -f $(ROUTE_DIR)/nhr_congestion.png
