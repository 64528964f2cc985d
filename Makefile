SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
# detailed routing is the long stage, so it gets most of the machine
ROUTE_THREADS ?= 14

include flow/config.mk

BUILD_DIR ?= build/flow/$(DESIGN_NAME)
SIGNOFF_CONFIG ?= signoff/$(DESIGN_NAME).toml
SIGNOFF_OUT ?= build/signoff/full
export RESULTS_DIR := $(BUILD_DIR)
export TIMING_LIB_DIR := $(BUILD_DIR)/lib
export REPORTS_DIR := $(BUILD_DIR)/reports
export FLOW_DIR := $(CURDIR)/flow
LOG_DIR := $(BUILD_DIR)/logs
$(shell mkdir -p $(REPORTS_DIR) $(LOG_DIR) $(TIMING_LIB_DIR))

YOSYS := yosys -q
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

SHARED_SETTINGS := DESIGN_NAME PLATFORM_DIR VT_FLAVOURS LIB_CORNER STD_LIBS SEQ_LIBS LOGIC_LIBS TECH_LEF STD_LEFS MACRO_% ROUTING_% DONT_USE
settings = $(foreach name,$(sort $(filter $(SHARED_SETTINGS) $(1),$(.VARIABLES))),$(name)=$($(name)))

.PHONY: all synth floorplan pdn place cts route eco final gds picture clean FORCE
all: place

synth: $(BUILD_DIR)/1_synth.v
eco: $(BUILD_DIR)/6_eco.odb
final: $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/6_final.gds $(REPORTS_DIR)/6_final_func.txt $(REPORTS_DIR)/6_final_shift.txt \
	$(BUILD_DIR)/$(DESIGN_NAME)_route.png
gds: final
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb $(REPORTS_DIR)/4_place_timing.txt
cts: $(BUILD_DIR)/5_hold.odb
route: $(BUILD_DIR)/6_route.odb
picture: $(BUILD_DIR)/$(DESIGN_NAME)_place.png

# each stage depends on a stamp holding the md5 of its inputs and settings,
# rewritten only when the sum changes, so new file dates rerun nothing
define content_stamp
	$(file >$@.settings,$(2))
	@{ cat $(1) $@.settings; $(3); } | md5sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD_DIR)/1_synth.md5: FORCE
	$(call content_stamp,$(SYNTH_RTL) flow/synth.tcl,$(call settings,SYNTH_%),yosys -V)

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.md5
	$(YOSYS) -l $(LOG_DIR)/1_synth.log -c flow/synth.tcl
	@cat $(REPORTS_DIR)/synth_summary.txt

$(BUILD_DIR)/2_floorplan.md5: $(BUILD_DIR)/1_synth.v FORCE
	$(call content_stamp,$< flow/common.tcl flow/floorplan.tcl flow/scan_insert.tcl,$(call settings,FLOORPLAN_% SCAN_%),openroad -version)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.md5
	$(OPENROAD) -log $(LOG_DIR)/2_floorplan.log flow/floorplan.tcl

$(BUILD_DIR)/3_pdn.md5: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call content_stamp,$< flow/common.tcl flow/pdn.tcl,$(call settings,PDN_%),openroad -version)

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/3_pdn.md5
	$(OPENROAD) -log $(LOG_DIR)/3_pdn.log flow/pdn.tcl

$(BUILD_DIR)/4_place.md5: $(BUILD_DIR)/3_pdn.odb FORCE
	$(call content_stamp,$< $(FLOW_SDC) flow/common.tcl flow/place.tcl flow/scan_stitch.tcl,$(call settings,PLACE_% SCAN_% FLOW_SDC SYNTH_TIE_%),openroad -version)

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/4_place.md5
	$(OPENROAD) -log $(LOG_DIR)/4_place.log flow/place.tcl

.PRECIOUS: $(BUILD_DIR)/%_report.md5
$(BUILD_DIR)/%_report.md5: $(BUILD_DIR)/%.odb FORCE
	$(call content_stamp,$< $(FLOW_SDC) flow/common.tcl flow/report.tcl,$(call settings,FLOW_SDC FLOORPLAN_TAP_CELL),openroad -version)

$(REPORTS_DIR)/%_timing.txt: $(BUILD_DIR)/%_report.md5
	STAGE=$* $(OPENROAD) -log $(LOG_DIR)/$*_report.log flow/report.tcl

# the clock gate's open-gate arc carries a condition that hides its rising
# edge when scan_en holds the gate open, so the stages after placement read
# copies of the sequential views without it
TIMING_VIEWS := $(foreach corner,$(TIMING_CORNERS),$(addprefix $(TIMING_LIB_DIR)/,$(notdir $(SEQ_LIBS_$(corner)))))
$(TIMING_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< >$@

$(BUILD_DIR)/5_cts.md5: $(BUILD_DIR)/4_place.odb $(TIMING_VIEWS) FORCE
	$(call content_stamp,$< $(TIMING_VIEWS) $(TIMING_SDC_FUNC) $(CTS_SCHEDULE) flow/common.tcl flow/cts.tcl flow/scan_reorder.tcl,$(call settings,TIMING_% CTS_% SCAN_CHAINS),openroad -version)

$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/5_cts.md5
	$(OPENROAD) -log $(LOG_DIR)/5_cts.log flow/cts.tcl

HOLD_MODES := shift func
export HOLD_MODES

$(BUILD_DIR)/5_hold.md5: $(BUILD_DIR)/5_cts.odb FORCE
	$(call content_stamp,$< $(TIMING_SDC_FUNC) $(TIMING_SDC_SHIFT) flow/common.tcl flow/hold.tcl,$(call settings,TIMING_% HOLD_%),openroad -version)

# shift first, so that the functional pass ends with the setup check
$(BUILD_DIR)/5_hold.odb: $(BUILD_DIR)/5_hold.md5
	HOLD_MODE=shift HOLD_INPUT=5_cts.odb HOLD_OUTPUT=5_hold_shift.odb \
		$(OPENROAD) -log $(LOG_DIR)/5_hold_shift.log flow/hold.tcl
	HOLD_MODE=func HOLD_INPUT=5_hold_shift.odb HOLD_OUTPUT=5_hold.odb \
		$(OPENROAD) -log $(LOG_DIR)/5_hold_func.log flow/hold.tcl

$(BUILD_DIR)/6_groute.md5: $(BUILD_DIR)/5_hold.odb FORCE
	$(call content_stamp,$< $(TIMING_SDC_FUNC) $(TIMING_SDC_SHIFT) $(CTS_SCHEDULE) flow/common.tcl flow/groute.tcl,$(call settings,TIMING_% HOLD_% GROUTE_% CTS_%),openroad -version)

# routed in the first pass, then hold in shift mode, then the functional mode
# again so that the stage ends with its setup check
$(BUILD_DIR)/6_groute.odb: $(BUILD_DIR)/6_groute.md5
	GROUTE_MODE=func GROUTE_INPUT=5_hold.odb GROUTE_OUTPUT=6_groute_func.odb \
		$(OPENROAD) -log $(LOG_DIR)/6_groute.log flow/groute.tcl
	GROUTE_MODE=shift GROUTE_INPUT=6_groute_func.odb GROUTE_OUTPUT=6_groute_shift.odb \
		$(OPENROAD) -log $(LOG_DIR)/6_groute_shift.log flow/groute.tcl
	GROUTE_MODE=func GROUTE_INPUT=6_groute_shift.odb GROUTE_OUTPUT=6_groute.odb \
		$(OPENROAD) -log $(LOG_DIR)/6_groute_func.log flow/groute.tcl

$(BUILD_DIR)/6_route.md5: $(BUILD_DIR)/6_groute.odb FORCE
	$(call content_stamp,$< flow/common.tcl flow/route.tcl,$(call settings,ROUTE_%),openroad -version)

$(BUILD_DIR)/6_route.odb: $(BUILD_DIR)/6_route.md5
	$(OPENROAD:$(THREADS)=$(ROUTE_THREADS)) -log $(LOG_DIR)/6_route.log flow/route.tcl

# hold repair on the routed and extracted database, then only the changed nets
# are routed again
$(BUILD_DIR)/6_eco.md5: $(BUILD_DIR)/6_route.odb $(TIMING_VIEWS) FORCE
	$(call content_stamp,$< $(TIMING_VIEWS) $(TIMING_SDC_FUNC) $(TIMING_SDC_SHIFT) $(CTS_SCHEDULE) flow/common.tcl flow/eco.tcl,$(call settings,TIMING_% ECO_% HOLD_MAX_BUFFER_PERCENT ROUTE_% FINAL_RC_RULES CTS_%),openroad -version)

# routing of one pass's changes: log name, then the pass's settings
define eco_route
	ECO_STEP=route $(2) $(OPENROAD:$(THREADS)=$(ROUTE_THREADS)) -log $(LOG_DIR)/$(1).log flow/eco.tcl || \
		{ grep -q 'DRT-1231' $(LOG_DIR)/$(1).log && ECO_STEP=reroute ECO_ROUTE_LOG=$(LOG_DIR)/$(1).log $(2) \
		$(OPENROAD:$(THREADS)=$(ROUTE_THREADS)) -log $(LOG_DIR)/$(1)_reroute.log flow/eco.tcl; }
endef

# The schedule steps route the nets above the changed leaves again, which
# moves their arrivals, so a second pass repairs hold on the extraction of
# that routing.
$(BUILD_DIR)/6_eco.odb: $(BUILD_DIR)/6_eco.md5
	ECO_STEP=extract $(OPENROAD) -log $(LOG_DIR)/6_eco_extract.log flow/eco.tcl
	ECO_STEP=schedule ECO_INPUT=6_route.odb ECO_OUTPUT=6_eco_schedule.odb \
		$(OPENROAD) -log $(LOG_DIR)/6_eco_schedule.log flow/eco.tcl
	ECO_STEP=shift ECO_INPUT=6_eco_schedule.odb ECO_OUTPUT=6_eco_shift.odb \
		$(OPENROAD) -log $(LOG_DIR)/6_eco_shift.log flow/eco.tcl
	ECO_STEP=func ECO_INPUT=6_eco_shift.odb ECO_OUTPUT=6_eco_placed.odb \
		$(OPENROAD) -log $(LOG_DIR)/6_eco_func.log flow/eco.tcl
	$(call eco_route,6_eco_first,ECO_INPUT=6_eco_placed.odb ECO_OUTPUT=6_eco_first.odb)
	ECO_STEP=extract ECO_ROUTED=6_eco_first ECO_LISTS=6_eco_hold \
		$(OPENROAD) -log $(LOG_DIR)/6_eco_hold_extract.log flow/eco.tcl
	ECO_STEP=shift ECO_ROUTED=6_eco_first ECO_LISTS=6_eco_hold ECO_INPUT=6_eco_first.odb ECO_OUTPUT=6_eco_hold_shift.odb \
		$(OPENROAD) -log $(LOG_DIR)/6_eco_hold_shift.log flow/eco.tcl
	ECO_STEP=func ECO_ROUTED=6_eco_first ECO_LISTS=6_eco_hold ECO_INPUT=6_eco_hold_shift.odb ECO_OUTPUT=6_eco_hold_placed.odb \
		$(OPENROAD) -log $(LOG_DIR)/6_eco_hold_func.log flow/eco.tcl
	$(call eco_route,6_eco,ECO_ROUTED=6_eco_first ECO_LISTS=6_eco_hold ECO_INPUT=6_eco_hold_placed.odb ECO_OUTPUT=6_eco.odb)


$(BUILD_DIR)/6_final.md5: $(BUILD_DIR)/6_eco.odb FORCE
	$(call content_stamp,$< flow/common.tcl flow/final.tcl,$(call settings,FINAL_%),openroad -version)

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_final.md5
	$(OPENROAD) -log $(LOG_DIR)/6_final.log flow/final.tcl

$(BUILD_DIR)/6_stream.md5: $(BUILD_DIR)/6_final.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/6_final.def flow/stream.py,$(call settings,FINAL_STREAM_TECH FINAL_CELL_GDS FINAL_EMPTY_CELLS),klayout -v)

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_stream.md5
	$(PYTHON_EXE) flow/stream.py 2>&1 | tee $(LOG_DIR)/6_stream.log

.PRECIOUS: $(BUILD_DIR)/6_final_%.md5
$(BUILD_DIR)/6_final_%.md5: $(BUILD_DIR)/6_final.odb $(TIMING_VIEWS) FORCE
	$(call content_stamp,$< $(TIMING_VIEWS) $(TIMING_SDC_FUNC) $(TIMING_SDC_SHIFT) $(CTS_SCHEDULE) flow/common.tcl flow/final_report.tcl,$(call settings,TIMING_% FINAL_% CTS_SCHEDULE FLOORPLAN_TAP_CELL),openroad -version)

$(REPORTS_DIR)/6_final_%.txt: $(BUILD_DIR)/6_final_%.md5
	REPORT_MODE=$* $(OPENROAD) -log $(LOG_DIR)/6_final_$*.log flow/final_report.tcl

$(BUILD_DIR)/picture.md5: $(BUILD_DIR)/4_place.odb FORCE
	$(call content_stamp,$< flow/picture.tcl,,openroad -version)

$(BUILD_DIR)/$(DESIGN_NAME)_place.png: $(BUILD_DIR)/picture.md5
	STAGE=4_place PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(LOG_DIR)/picture.log flow/picture.tcl

$(BUILD_DIR)/picture_route.md5: $(BUILD_DIR)/6_final.odb FORCE
	$(call content_stamp,$< flow/picture.tcl,,openroad -version)

$(BUILD_DIR)/$(DESIGN_NAME)_route.png: $(BUILD_DIR)/picture_route.md5
	STAGE=6_final PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(LOG_DIR)/picture_route.log flow/picture.tcl

clean:
	rm -rf $(BUILD_DIR)

# hand-off views
VIEWS_DIR := $(BUILD_DIR)/views
VIEWS_DATABASE ?= $(BUILD_DIR)/6_final.odb
VIEWS_GDS ?= $(BUILD_DIR)/6_final.gds
VIEWS_MODEL_SDC := $(BUILD_DIR)/views_func.sdc
export VIEWS_DIR VIEWS_DATABASE VIEWS_MODEL_SDC
VIEWS_LAYOUT := $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.lef .v $(foreach corner,$(TIMING_CORNERS),_$(corner).spef))
VIEWS_MODELS := $(foreach corner,$(TIMING_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)
VIEWS_SDC := $(foreach mode,func shift,$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode).sdc)

.PHONY: views open-views signoff
views: $(VIEWS_DIR)/$(DESIGN_NAME).gds $(VIEWS_LAYOUT) $(VIEWS_MODELS) $(VIEWS_SDC)

# the views read back as an integrator would
open-views: views
	OPEN_VIEWS_DIR=$(BUILD_DIR)/open_views tests/open_views.sh $(VIEWS_DIR)

$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_NAME)_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# write_timing_model counts the driving cell of an input, a clock port's too,
# into every arc from it, so the models are written without one
$(VIEWS_MODEL_SDC): $(TIMING_SDC_FUNC)
	sed '/^\s*set_driving_cell/d' $< >$@
	! grep -n set_driving_cell $@

$(BUILD_DIR)/views.md5: $(VIEWS_DATABASE) FORCE
	$(call content_stamp,$< flow/common.tcl flow/views.tcl,$(call settings,VIEWS_DATABASE TIMING_CORNERS FINAL_RC_RULES FINAL_FILL_CELLS FLOORPLAN_TAP_CELL),openroad -version)

$(VIEWS_LAYOUT) &: $(BUILD_DIR)/views.md5
	@mkdir -p $(VIEWS_DIR)
	$(OPENROAD) -log $(LOG_DIR)/views.log flow/views.tcl

.PRECIOUS: $(BUILD_DIR)/views_%.md5
$(BUILD_DIR)/views_%.md5: $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef $(VIEWS_MODEL_SDC) $(TIMING_VIEWS) FORCE
	$(call content_stamp,$(VIEWS_DATABASE) $< $(VIEWS_MODEL_SDC) $(TIMING_VIEWS) flow/common.tcl flow/views.tcl,$(call settings,VIEWS_DATABASE TIMING_% CTS_LIBS_%),openroad -version)

$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(BUILD_DIR)/views_%.md5
	VIEWS_CORNER=$* $(OPENROAD) -log $(LOG_DIR)/views_$*.log flow/views.tcl

# sign-off
# every part runs even after an earlier one fails, except the views, which
# would only rerun the stage that failed. The target then fails unless each
# part succeeded and the verdict is SIGNOFF PASS, since OPEN exits 0 as well.
SIGNOFF_ARGS ?=
SIGNOFF_PARTS := $(REPORTS_DIR)/signoff_parts.txt

signoff:
	@rm -f $(SIGNOFF_PARTS)
	$(MAKE) --no-print-directory final; echo "make final	$$?" >>$(SIGNOFF_PARTS)
	if grep -qx 'make final	0' $(SIGNOFF_PARTS); then \
		$(MAKE) --no-print-directory views; echo "make views	$$?" >>$(SIGNOFF_PARTS); \
	else \
		echo "make views	-	make final failed" >>$(SIGNOFF_PARTS); \
	fi
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_ARGS) 2>&1 | tee $(LOG_DIR)/signoff.log; \
		echo "signoff run	$$?	$$(grep -o 'SIGNOFF [A-Z]*' $(LOG_DIR)/signoff.log | tail -n 1)" >>$(SIGNOFF_PARTS)
	DATABASE=$(BUILD_DIR)/6_final.odb THREADS=$(THREADS) POWER_TABLE=$(SIGNOFF_OUT)/power/instances.tsv \
		scripts/run_checks.sh $(BUILD_DIR) | tee $(LOG_DIR)/checks.log; \
		echo "project checks	$$?	$$(grep -Eo '^[0-9]+ passed, [0-9]+ open' $(LOG_DIR)/checks.log | tail -n 1)" >>$(SIGNOFF_PARTS)
	@echo
	@awk -F '\t' ' \
		{ state = $$2 == "0" ? "done" : $$2 == "-" ? "not run" : "FAIL (exit " $$2 ")" } \
		$$3 != "" { state = state ", " $$3 } \
		{ printf "%-16s %s\n", $$1, state } \
		$$2 != "0" || ($$1 == "signoff run" && $$3 != "SIGNOFF PASS") { missed++ } \
		$$1 == "project checks" && $$3 !~ / 0 open$$/ { listed = 1 } \
		END { if (NR != 4) missed++; \
			print missed ? "make signoff: not signed off" : listed ? "make signoff: signed off, with project items open as listed in signoff/pending" : "make signoff: signed off"; \
			exit missed > 0 }' $(SIGNOFF_PARTS)
