export FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= build/afe
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
export BUILD_DIR RTL_FILES
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

REPORTS := $(BUILD_DIR)/reports
LOGS := $(BUILD_DIR)/logs
SETTINGS := flow/settings.tcl flow/load.tcl
$(shell mkdir -p $(LOGS) $(REPORTS))

OPENROAD := openroad -no_init -exit -threads 8
YOSYS := TMPDIR=/tmp yosys -q

.PHONY: setup synth floorplan scan pdn global_place place flow-ci clean-flow
.DELETE_ON_ERROR:

# STAGES
setup: $(BUILD_DIR)/macros.txt
synth: $(BUILD_DIR)/1_synth.v $(REPORTS)/synth_units.txt
floorplan: $(BUILD_DIR)/2_floorplan.odb
scan: $(BUILD_DIR)/2_1_scan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
global_place: $(BUILD_DIR)/4_1_global_place.odb
place: $(BUILD_DIR)/4_place.odb

$(BUILD_DIR)/macros.txt: flow/setup.tcl flow/settings.tcl
	tclsh flow/setup.tcl 2>&1 | tee $(LOGS)/0_setup.log

$(BUILD_DIR)/1_synth.v: flow/synth.tcl $(BUILD_DIR)/macros.txt $(RTL_FILES)
	$(YOSYS) -l $(LOGS)/1_synth.log -c flow/synth.tcl

$(REPORTS)/synth_units.txt: flow/synth_units.tcl $(BUILD_DIR)/macros.txt $(RTL_FILES)
	$(YOSYS) -l $(LOGS)/1_synth_units.log -c flow/synth_units.tcl

$(BUILD_DIR)/2_floorplan.odb: flow/floorplan.tcl $(SETTINGS) $(BUILD_DIR)/1_synth.v flow/afe_flow.sdc constraints/afe_func.sdc
	$(OPENROAD) -log $(LOGS)/2_floorplan.log flow/floorplan.tcl

$(BUILD_DIR)/2_1_scan.odb: flow/scan_replace.tcl $(SETTINGS) $(BUILD_DIR)/2_floorplan.odb
	$(OPENROAD) -log $(LOGS)/2_1_scan.log flow/scan_replace.tcl

$(BUILD_DIR)/3_pdn.odb: flow/pdn.tcl $(SETTINGS) $(BUILD_DIR)/2_1_scan.odb
	$(OPENROAD) -log $(LOGS)/3_pdn.log flow/pdn.tcl

$(BUILD_DIR)/4_1_global_place.odb: flow/global_place.tcl $(SETTINGS) $(BUILD_DIR)/3_pdn.odb
	$(OPENROAD) -log $(LOGS)/4_1_global_place.log flow/global_place.tcl

$(BUILD_DIR)/4_place.odb: flow/place.tcl $(SETTINGS) $(BUILD_DIR)/4_1_global_place.odb
	$(OPENROAD) -log $(LOGS)/4_place.log flow/place.tcl

# CI THROUGH GLOBAL PLACEMENT
# The floorplan check must pass on the placed database and fail on the case that swaps two pins.
PLACED := $(BUILD_DIR)/4_1_global_place.odb
flow-ci: $(PLACED)
	CHECK_DATABASE=$(PLACED) $(OPENROAD) -log $(LOGS)/ci_checks.log flow/ci_checks.tcl
	CHECK_DATABASE=$(PLACED) CHECK_SDC=constraints/afe_shift.sdc $(OPENROAD) -log $(LOGS)/ci_checks_shift.log \
	  flow/ci_checks.tcl
	CHECK_DATABASE=$(PLACED) $(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl
	CHECK_DATABASE=$(PLACED) $(OPENROAD) -log $(LOGS)/floorplan_swapped_pins.log tests/cases/floorplan_swapped_pins.tcl
	if CHECK_DATABASE=$(BUILD_DIR)/tests/floorplan_swapped_pins.odb $(OPENROAD) \
	    -log $(LOGS)/check_floorplan_swapped_pins.log scripts/check_floorplan.tcl; then \
	  echo "flow-ci: check_floorplan passed a database with two north pins swapped"; exit 1; \
	fi
	grep -q "^check_floorplan: FAIL rmw_data bit order" $(LOGS)/check_floorplan_swapped_pins.log
	CHECK_FLOORPLAN=$(BUILD_DIR)/2_floorplan.odb $(OPENROAD) -log $(LOGS)/floorplan_short_core.log \
	  tests/cases/floorplan_short_core.tcl
	if CHECK_DATABASE=$(PLACED) CHECK_FLOORPLAN=$(BUILD_DIR)/tests/floorplan_short_core.odb $(OPENROAD) \
	    -log $(LOGS)/check_floorplan_short_core.log scripts/check_floorplan.tcl; then \
	  echo "flow-ci: check_floorplan passed a floorplan whose core is a tenth lower"; exit 1; \
	fi
	grep -q "^check_floorplan: FAIL utilization of the frozen netlist" $(LOGS)/check_floorplan_short_core.log
	@echo "flow-ci: PASS"

clean-flow:
	rm -rf $(BUILD_DIR)

include flow/backend.mk
include scripts/own_checks.mk
include checks.mk
