SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8

include flow/config.mk

BUILD_DIR ?= build/flow/$(DESIGN_NAME)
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

.PHONY: all synth floorplan pdn place picture clean FORCE
all: place

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb $(REPORTS_DIR)/4_place_timing.txt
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

$(BUILD_DIR)/picture.md5: $(BUILD_DIR)/4_place.odb FORCE
	$(call content_stamp,$< flow/picture.tcl,,openroad -version)

$(BUILD_DIR)/$(DESIGN_NAME)_place.png: $(BUILD_DIR)/picture.md5
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(LOG_DIR)/picture.log flow/picture.tcl

clean:
	rm -rf $(BUILD_DIR)
