SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN_JSON ?= design.json
# Empty keeps the RTL's own MEM_TAPS
MEM_TAPS ?=
THREADS ?= 8
BUILD_DIR ?= build/dpd
FLOW_HOME ?= /opt/orfs/flow
export DESIGN_JSON MEM_TAPS THREADS BUILD_DIR FLOW_HOME

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export RTL_FILES

LOGS := $(BUILD_DIR)/logs
STAMPS := $(BUILD_DIR)/stamps
REPORTS := $(BUILD_DIR)/reports
OPENROAD := openroad -exit -no_init -threads $(THREADS)

.PHONY: all synth floorplan pdn place timing-placed ir-placed picture check-layout check-constraints ci-flow test-check clean-flow FORCE check-fourstate test-fourstate check-scan test-scan unit ci
all: ci-flow

# STAGE KEYS
# Each stage reruns when the content of its inputs changes: the key file holds a
# digest of them and is rewritten only when it differs. Checkpoints from the stage
# before count by date, since they never come from a checkout.
FLOW_COMMON := flow/settings.tcl flow/common.tcl
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/flow.sdc
YOSYS_TOOL = 'yosys=$(shell yosys -V)'
OPENROAD_TOOL = 'openroad=$(shell openroad -version 2>/dev/null)'

KEY_synth = $(DESIGN_JSON) $(RTL_FILES) flow/settings.tcl flow/synth.tcl flow/abc.script MEM_TAPS=$(MEM_TAPS) FLOW_HOME=$(FLOW_HOME) $(YOSYS_TOOL)
KEY_floorplan = $(FLOW_COMMON) flow/floorplan.tcl MEM_TAPS=$(MEM_TAPS) $(OPENROAD_TOOL)
KEY_pdn = $(FLOW_COMMON) flow/pdn.tcl $(OPENROAD_TOOL)
KEY_place_global = $(FLOW_COMMON) $(CONSTRAINTS) flow/place_global.tcl $(OPENROAD_TOOL)
KEY_scan = $(FLOW_COMMON) flow/scan.tcl $(OPENROAD_TOOL)
KEY_place_detail = $(FLOW_COMMON) $(CONSTRAINTS) flow/place_detail.tcl $(OPENROAD_TOOL)
KEY_report_placed = $(FLOW_COMMON) $(CONSTRAINTS) flow/report_placed.tcl $(OPENROAD_TOOL)
KEY_ir_placed = $(FLOW_COMMON) $(CONSTRAINTS) flow/ir_placed.tcl $(OPENROAD_TOOL)

$(STAMPS)/%.key: FORCE
	@flow/stage_key.sh $@ $(KEY_$*)

# SYNTHESIS
synth: $(BUILD_DIR)/1_synth.v
$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.key
	@mkdir -p $(LOGS)
	@echo "synth: MEM_TAPS $(or $(MEM_TAPS),from the RTL), log $(LOGS)/1_synth.log"
	@yosys -q -c flow/synth.tcl -l $(LOGS)/1_synth.log > /dev/null || { tail -n 30 $(LOGS)/1_synth.log; exit 1; }
	@grep -E "cells$$|Chip area" $(REPORTS)/1_synth_stat.txt

# PHYSICAL STAGES
# $(1) script, $(2) checkpoint written, $(3) checkpoint read
define openroad_stage
$(BUILD_DIR)/$(2): $(STAMPS)/$(1).key $(BUILD_DIR)/$(3)
	@mkdir -p $(LOGS)
	@echo "$(1): $(3) -> $(2), log $(LOGS)/$(1).log"
	@$(OPENROAD) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || { tail -n 40 $(LOGS)/$(1).log; exit 1; }
endef

$(eval $(call openroad_stage,floorplan,2_1_floorplan.odb,1_synth.v))
$(eval $(call openroad_stage,pdn,2_2_pdn.odb,2_1_floorplan.odb))
$(eval $(call openroad_stage,place_global,3_1_global.odb,2_2_pdn.odb))
$(eval $(call openroad_stage,scan,3_2_scan.odb,3_1_global.odb))
$(eval $(call openroad_stage,place_detail,3_3_placed.odb,3_2_scan.odb))
$(eval $(call openroad_stage,report_placed,reports/3_placed_summary.txt,3_3_placed.odb))
$(eval $(call openroad_stage,ir_placed,reports/3_placed_ir.txt,3_3_placed.odb))

floorplan: $(BUILD_DIR)/2_1_floorplan.odb
pdn: $(BUILD_DIR)/2_2_pdn.odb
place: $(BUILD_DIR)/3_3_placed.odb
timing-placed: $(BUILD_DIR)/reports/3_placed_summary.txt
	@cat $<
picture: runs/dpd_placed.png
ir-placed: $(BUILD_DIR)/reports/3_placed_ir.txt
	@cat $<

# PICTURE
runs/dpd_placed.png: $(BUILD_DIR)/3_3_placed.odb flow/picture.tcl
	CHECKPOINT=3_3_placed.odb PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl > $(LOGS)/picture.log 2>&1

# CHECKS
# The placed layout and the flow settings against the floorplan and scan targets
check-layout: $(BUILD_DIR)/3_3_placed.odb
	openroad -python -exit scripts/check_layout.py --settings flow/settings.tcl --odb $<

# Every object that each mode's constraints name exists in the placed netlist, and
# the functional mode leaves no endpoint unconstrained
check-constraints: $(BUILD_DIR)/3_3_placed.odb
	@mkdir -p $(LOGS)
	@for sdc in $(CONSTRAINTS); do \
	  log=$(LOGS)/check_constraints_$$(basename $$sdc .sdc).log; \
	  SDC_FILE=$$sdc CHECK_SETUP=$$([ $$sdc = constraints/func.sdc ] && echo 1 || echo 0) \
	    $(OPENROAD) flow/check_constraints.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	  echo "constraints: $$sdc matches the placed netlist"; \
	done

# CI: synthesis through detailed placement, its timing report and the checks
ci-flow: timing-placed check-constraints check-layout test-check

# The layout check must fail on a layout that breaks the floorplan targets
test-check:
	@mkdir -p $(LOGS)
	@if openroad -python -exit scripts/check_layout.py --settings tests/cases/bad_settings.tcl \
	    --def tests/cases/bad_floorplan.def > $(LOGS)/test_check.log 2>&1; then \
	  cat $(LOGS)/test_check.log; echo "test-check: the bad layout passed"; exit 1; \
	fi
	@for item in utilization orientation mirroring pin_layer chains routing_layer; do \
	  grep -q "^FAIL $$item" $(LOGS)/test_check.log \
	    || { cat $(LOGS)/test_check.log; echo "test-check: no failure reported for $$item"; exit 1; }; \
	done
	@echo "test-check: the bad layout fails as expected"

clean-flow:
	rm -rf $(BUILD_DIR)

# OWN CHECKS
CHECKS := build/checks
SCAN_NETLIST ?= $(BUILD_DIR)/3_3_placed.v

# Four-state RTL simulation from an all-X start: no unknown output after reset
check-fourstate:
	@scripts/fourstate.sh --out $(CHECKS)/fourstate reset startup

# The four-state check must fail on RTL whose dac_valid has no reset
test-fourstate:
	@mkdir -p $(CHECKS)
	@if scripts/fourstate.sh --patch tests/cases/fourstate_bad/dac_valid_no_reset.patch \
	    --out $(CHECKS)/fourstate_bad reset > $(CHECKS)/test_fourstate.log 2>&1; then \
	  cat $(CHECKS)/test_fourstate.log; echo "test-fourstate: the bad RTL passed"; exit 1; \
	fi
	@grep -q "unknown control output: dac_valid=x" $(CHECKS)/fourstate_bad/reset.log \
	  || { cat $(CHECKS)/test_fourstate.log; echo "test-fourstate: no unknown dac_valid reported"; exit 1; }
	@echo "test-fourstate: the bad RTL fails as expected"

# Scan shift through every chain of the netlist
check-scan: $(BUILD_DIR)/3_3_placed.odb
	@python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --out $(CHECKS)/scan

# The scan check must fail on crossed and broken chains and on a flop that does not shift
test-scan: $(BUILD_DIR)/3_3_placed.odb
	@mkdir -p $(CHECKS)
	@for case in "crossed:chain 0 ends at scan_out\[1\]" "broken:chain 3 breaks after" "scan_enable:CHAIN 5 FAIL"; do \
	  edit=$${case%%:*}; log=$(CHECKS)/test_scan_$$edit.log; \
	  if python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --edit tests/cases/scan_bad/$$edit.edit \
	      --out $(CHECKS)/scan_bad_$$edit > $$log 2>&1; then \
	    cat $$log; echo "test-scan: $$edit passed"; exit 1; \
	  fi; \
	  grep -q "$${case#*:}" $$log || { cat $$log; echo "test-scan: $$edit failed for another reason"; exit 1; }; \
	  echo "test-scan: $$edit fails as expected"; \
	done

# Unit benches of the transforms and of the datapath against the model's vectors
unit:
	@mkdir -p $(CHECKS)
	@verilator --binary --timing -Itests/cases/unit_fft --top-module fft_unit_tb -Mdir $(CHECKS)/unit_fft \
	  tb/unit/fft_unit_tb.sv rtl/dpd_fft.sv rtl/dpd_fft_stage.sv > $(CHECKS)/unit_fft_build.log 2>&1 \
	  || { tail -n 20 $(CHECKS)/unit_fft_build.log; exit 1; }
	@$(CHECKS)/unit_fft/Vfft_unit_tb > $(CHECKS)/unit_fft.log 2>&1 || { tail -n 20 $(CHECKS)/unit_fft.log; exit 1; }
	@grep -qx "BENCH PASS" $(CHECKS)/unit_fft.log && ! grep -q "BENCH FAIL" $(CHECKS)/unit_fft.log \
	  || { tail -n 20 $(CHECKS)/unit_fft.log; exit 1; }
	@verilator --binary --timing -Itests/cases/unit_datapath --top-module datapath_unit_tb -Mdir $(CHECKS)/unit_datapath \
	  tb/unit/datapath_unit_tb.sv rtl/dpd_timebase.sv rtl/dpd_framer.sv rtl/dpd_fft.sv rtl/dpd_fft_stage.sv \
	  rtl/dpd_equalizer.sv rtl/dpd_outbuf.sv rtl/dpd_ram_2p64x64.sv tb/models/fakeregfile_64x64.sv \
	  > $(CHECKS)/unit_datapath_build.log 2>&1 || { tail -n 20 $(CHECKS)/unit_datapath_build.log; exit 1; }
	@$(CHECKS)/unit_datapath/Vdatapath_unit_tb > $(CHECKS)/unit_datapath.log 2>&1 || { tail -n 20 $(CHECKS)/unit_datapath.log; exit 1; }
	@grep -qx "BENCH PASS" $(CHECKS)/unit_datapath.log && ! grep -q "BENCH FAIL" $(CHECKS)/unit_datapath.log \
	  || { tail -n 20 $(CHECKS)/unit_datapath.log; exit 1; }
	@echo "unit: transform and datapath benches pass"

# CI
# The model's tests, sign-off of the function, the flow through placement with its
# checks, sign-off's early checks on the placed database, and our own checks
SIGNOFF_CI := build/signoff_ci
ci:
	@python3 -m pytest -q model
	@$(MAKE) --no-print-directory unit
	@signoff run signoff/dpd.toml --only lock,design,bench,mutants --out $(SIGNOFF_CI)/function
	@$(MAKE) --no-print-directory ci-flow
	@signoff run signoff/dpd.toml --early $(BUILD_DIR)/3_3_placed.odb --out $(SIGNOFF_CI)/early
	@$(MAKE) --no-print-directory check-fourstate test-fourstate check-scan test-scan
	@echo "ci: 9 passed, 0 failed"
