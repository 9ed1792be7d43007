# OWN CHECKS
# Each target reads DATABASE (and NETLIST, SPEF) and fails when one is missing.
BUILD_DIR ?= build/afe
export FLOW_HOME ?= /opt/orfs/flow
DATABASE ?= $(BUILD_DIR)/6_final.odb
NETLIST ?= $(BUILD_DIR)/6_final.v
SPEF ?=
SCAN_REPORT ?= $(dir $(DATABASE))reports/scan_chains.txt
OWN_DIR := build/own-checks
OWN_OPENROAD := openroad -no_init -exit -threads 4

.PHONY: check-slvt check-read-path check-scan check-floorplan own-checks-bad

check-slvt:
	mkdir -p $(OWN_DIR)
	CHECK_DATABASE=$(DATABASE) $(OWN_OPENROAD) -log $(OWN_DIR)/slvt_share.log scripts/slvt_share.tcl

check-read-path:
	mkdir -p $(OWN_DIR)
	CHECK_DATABASE=$(DATABASE) $(if $(SPEF),CHECK_SPEF=$(SPEF)) $(OWN_OPENROAD) -log $(OWN_DIR)/read_path_slack.log \
	  scripts/read_path_slack.tcl

check-floorplan:
	mkdir -p $(OWN_DIR)
	CHECK_DATABASE=$(DATABASE) $(OWN_OPENROAD) -log $(OWN_DIR)/check_floorplan.log scripts/check_floorplan.tcl

check-scan:
	bash scripts/scan_shift_sim.sh --database $(DATABASE) --netlist $(NETLIST) --report $(SCAN_REPORT) \
	  --build $(OWN_DIR)/scan

# BAD INPUTS
# Each check must fail on its case, with its own failure line.
own-checks-bad:
	mkdir -p $(OWN_DIR)/bad
	CASE_SOURCE=$(DATABASE) CASE_TARGET=$(OWN_DIR)/bad/slvt_heavy.odb $(OWN_OPENROAD) \
	  -log $(OWN_DIR)/bad/slvt_heavy_case.log tests/cases/slvt_heavy.tcl
	if CHECK_DATABASE=$(OWN_DIR)/bad/slvt_heavy.odb $(OWN_OPENROAD) -log $(OWN_DIR)/bad/slvt_share.log \
	    scripts/slvt_share.tcl; then \
	  echo "own-checks-bad: slvt_share passed a database with three cells in ten on SLVT"; exit 1; \
	fi
	grep -q "^slvt_share: FAIL SLVT is" $(OWN_DIR)/bad/slvt_share.log
	CASE_SOURCE=$(DATABASE) CASE_TARGET=$(OWN_DIR)/bad/unclocked_macro.odb $(OWN_OPENROAD) \
	  -log $(OWN_DIR)/bad/unclocked_macro_case.log tests/cases/read_path_unclocked_macro.tcl
	if CHECK_DATABASE=$(OWN_DIR)/bad/unclocked_macro.odb $(OWN_OPENROAD) -log $(OWN_DIR)/bad/read_path_slack.log \
	    scripts/read_path_slack.tcl; then \
	  echo "own-checks-bad: read_path_slack passed a database with an unclocked macro"; exit 1; \
	fi
	grep -q "^read_path_slack: FAIL .* has no timed read path" $(OWN_DIR)/bad/read_path_slack.log
	tclsh tests/cases/scan_swapped_stages.tcl $(NETLIST) $(OWN_DIR)/bad/afe_swapped_stages.v
	if bash scripts/scan_shift_sim.sh --database $(DATABASE) --netlist $(OWN_DIR)/bad/afe_swapped_stages.v \
	    --report $(SCAN_REPORT) --build $(OWN_DIR)/bad/scan > $(OWN_DIR)/bad/scan.log 2>&1; then \
	  echo "own-checks-bad: the scan simulation passed a netlist with two stages swapped"; exit 1; \
	fi
	grep -q "^chain [0-7] .* wrong stage values .*: FAIL$$" $(OWN_DIR)/bad/scan.log
	@echo "own-checks-bad: every check failed on its bad input"
