SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN_JSON ?= design.json
# Empty keeps the RTL's own MEM_TAPS
MEM_TAPS ?=
# Results repeat exactly only at one thread count, so make signoff refuses another
SIGNOFF_THREADS := 8
THREADS ?= $(SIGNOFF_THREADS)
BUILD_DIR ?= build/dpd
FLOW_HOME ?= /opt/orfs/flow
export DESIGN_JSON MEM_TAPS THREADS BUILD_DIR FLOW_HOME

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export RTL_FILES

LOGS := $(BUILD_DIR)/logs
STAMPS := $(BUILD_DIR)/stamps
REPORTS := $(BUILD_DIR)/reports
OPENROAD := openroad -exit -no_init -threads $(THREADS)

.PHONY: all synth floorplan pdn place timing-placed ir-placed picture check-layout check-constraints ci-flow test-check clean-flow FORCE check-fourstate test-fourstate check-ram-writes test-ram-writes check-scan test-scan unit ci check-targets test-targets check-abutted test-abutted
.PHONY: power-sources check-power-sources test-power-sources power-breakdown test-power-breakdown
.PHONY: compare-builds test-compare-builds
.PHONY: cts grt route eco final gds timing-final picture-routed check-layout-final signoff
all: ci-flow

# STAGE KEYS
# Each stage reruns when the content of its inputs changes: the key file holds a
# digest of them and is rewritten only when it differs. Checkpoints from the stage
# before count by date, since they never come from a checkout.
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/flow.sdc
YOSYS_TOOL = 'yosys=$(shell yosys -V)'
OPENROAD_TOOL = 'openroad=$(shell openroad -version 2>/dev/null)'

# A stage's settings are flow/settings/common.tcl and the files that its script
# names on its use_settings line, so that an edit to one stage's settings reruns
# that stage and the ones after it, and nothing before.
settings_of = flow/common.tcl flow/settings/common.tcl \
  $(patsubst %,flow/settings/%.tcl,$(shell sed -n 's/^use_settings//p' flow/$(1).tcl))

KEY_synth = $(DESIGN_JSON) $(RTL_FILES) flow/settings/common.tcl flow/settings/synth.tcl flow/synth.tcl \
  flow/abc.script MEM_TAPS=$(MEM_TAPS) FLOW_HOME=$(FLOW_HOME) $(YOSYS_TOOL)
KEY_floorplan = $(call settings_of,floorplan) flow/floorplan.tcl MEM_TAPS=$(MEM_TAPS) $(OPENROAD_TOOL)
KEY_pdn = $(call settings_of,pdn) flow/pdn.tcl $(OPENROAD_TOOL)
KEY_place_global = $(call settings_of,place_global) $(CONSTRAINTS) flow/place_global.tcl $(OPENROAD_TOOL)
KEY_scan = $(call settings_of,scan) flow/scan.tcl $(OPENROAD_TOOL)
KEY_place_detail = $(call settings_of,place_detail) $(CONSTRAINTS) flow/place_detail.tcl $(OPENROAD_TOOL)
KEY_report_placed = $(call settings_of,report_placed) $(CONSTRAINTS) flow/report_placed.tcl $(OPENROAD_TOOL)
KEY_ir_placed = $(call settings_of,ir_placed) $(CONSTRAINTS) flow/ir_placed.tcl $(OPENROAD_TOOL)
KEY_cts = $(call settings_of,cts) $(CONSTRAINTS) flow/cts.tcl $(OPENROAD_TOOL)
KEY_scan_order = $(call settings_of,scan_order) flow/scan_order.tcl $(OPENROAD_TOOL)
KEY_cts_repair = $(call settings_of,cts_repair) $(CONSTRAINTS) flow/cts_repair.tcl $(OPENROAD_TOOL)
KEY_grt = $(call settings_of,grt) $(CONSTRAINTS) flow/grt.tcl $(OPENROAD_TOOL)
KEY_route = $(call settings_of,route) flow/route.tcl $(OPENROAD_TOOL)
KEY_extract_route = $(call settings_of,extract_route) flow/extract_route.tcl $(OPENROAD_TOOL)
KEY_eco = $(call settings_of,eco) $(CONSTRAINTS) flow/eco.tcl flow/extract_route.tcl $(OPENROAD_TOOL)
KEY_finish = $(call settings_of,finish) flow/finish.tcl $(OPENROAD_TOOL)
KEY_gds = flow/gds.sh FLOW_HOME=$(FLOW_HOME) 'klayout=$(shell klayout -v)'
KEY_report_final = $(call settings_of,report_final) $(CONSTRAINTS) flow/report_final.tcl $(OPENROAD_TOOL)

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

$(eval $(call openroad_stage,cts,4_1_cts.odb,3_3_placed.odb))
$(eval $(call openroad_stage,scan_order,4_1_scan.odb,4_1_cts.odb))
$(eval $(call openroad_stage,cts_repair,4_2_repaired.odb,4_1_scan.odb))
$(eval $(call openroad_stage,grt,5_1_grt.odb,4_2_repaired.odb))
$(eval $(call openroad_stage,route,5_2_route.odb,5_1_grt.odb))
$(eval $(call openroad_stage,extract_route,5_2_route.spef,5_2_route.odb))

# The ECO's database is extracted in a session of its own, which also reports
# the ECO's figures after its reroute. The hold pass reads that extraction and
# rewrites the database only when it adds delay buffers, which are then
# extracted in turn.
$(BUILD_DIR)/5_3_eco.odb: $(STAMPS)/eco.key $(BUILD_DIR)/5_2_route.spef
	@mkdir -p $(LOGS)
	@echo "eco: 5_2_route.spef -> 5_3_eco.odb, log $(LOGS)/eco.log"
	@$(OPENROAD) flow/eco.tcl > $(LOGS)/eco.log 2>&1 || { tail -n 40 $(LOGS)/eco.log; exit 1; }
	@echo "eco: 5_3_eco.odb -> 5_3_eco.spef, log $(LOGS)/extract_eco.log"
	@CHECKPOINT=5_3_eco $(OPENROAD) flow/extract_route.tcl > $(LOGS)/extract_eco.log 2>&1 \
	  || { tail -n 40 $(LOGS)/extract_eco.log; exit 1; }
	@echo "eco: hold on 5_3_eco.spef, log $(LOGS)/eco_hold.log"
	@ECO_PASS=hold $(OPENROAD) flow/eco.tcl > $(LOGS)/eco_hold.log 2>&1 || { tail -n 40 $(LOGS)/eco_hold.log; exit 1; }
	@if [ $@ -nt $(BUILD_DIR)/5_3_eco.spef ]; then \
	  echo "eco: 5_3_eco.odb -> 5_3_eco.spef after the hold pass, log $(LOGS)/extract_eco_hold.log"; \
	  ECO_PASS=hold CHECKPOINT=5_3_eco $(OPENROAD) flow/extract_route.tcl > $(LOGS)/extract_eco_hold.log 2>&1 \
	    || { tail -n 40 $(LOGS)/extract_eco_hold.log; exit 1; }; \
	fi

$(eval $(call openroad_stage,finish,6_final.odb,5_3_eco.odb))
$(eval $(call openroad_stage,report_final,reports/6_final_summary.txt,6_final.odb))

# The DEF and the netlist are written with the final database
$(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v: $(BUILD_DIR)/6_final.odb ;

$(BUILD_DIR)/6_final.gds: $(STAMPS)/gds.key $(BUILD_DIR)/6_final.def
	@echo "gds: 6_final.def -> 6_final.gds, log $(LOGS)/gds.log"
	@flow/gds.sh > $(LOGS)/gds.log 2>&1 || { tail -n 40 $(LOGS)/gds.log; exit 1; }

floorplan: $(BUILD_DIR)/2_1_floorplan.odb
pdn: $(BUILD_DIR)/2_2_pdn.odb
place: $(BUILD_DIR)/3_3_placed.odb
timing-placed: $(BUILD_DIR)/reports/3_placed_summary.txt
	@cat $<
picture: runs/dpd_placed.png
cts: $(BUILD_DIR)/4_2_repaired.odb
grt: $(BUILD_DIR)/5_1_grt.odb
route: $(BUILD_DIR)/5_2_route.odb
eco: $(BUILD_DIR)/5_3_eco.odb
final: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds
timing-final: $(BUILD_DIR)/reports/6_final_summary.txt
	@cat $(BUILD_DIR)/reports/6_final_clock.txt $<
picture-routed: runs/dpd_routed.png
ir-placed: $(BUILD_DIR)/reports/3_placed_ir.txt
	@cat $<

# PICTURE
runs/dpd_placed.png: $(BUILD_DIR)/3_3_placed.odb flow/picture.tcl
	CHECKPOINT=3_3_placed.odb PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl > $(LOGS)/picture.log 2>&1

# Reduced to 32 colours, which keeps it under 200 KB
runs/dpd_routed.png: $(BUILD_DIR)/6_final.odb flow/picture.tcl
	CHECKPOINT=6_final.odb PICTURE=$(REPORTS)/6_final.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl \
	  > $(LOGS)/picture_routed.log 2>&1
	convert $(REPORTS)/6_final.png -colors 32 PNG8:$@
	convert $(REPORTS)/6_final.png -resize 320x -colors 32 PNG8:runs/dpd_routed_small.png

# CHECKS
LAYOUT_SETTINGS := flow/settings/common.tcl flow/settings/floorplan.tcl
# The placed layout and the flow settings against the floorplan and scan targets
check-layout: $(BUILD_DIR)/3_3_placed.odb
	openroad -python -exit scripts/check_layout.py --settings $(LAYOUT_SETTINGS) --odb $<

check-layout-final: $(BUILD_DIR)/6_final.odb
	openroad -python -exit scripts/check_layout.py --settings $(LAYOUT_SETTINGS) --odb $<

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

# Every bench run with write probes on the training RAMs: no write after edge a + 3 of a reset before the next arm
check-ram-writes:
	@scripts/ram_writes.sh --out $(CHECKS)/ram_writes

# The write check must fail on the engine of release 1.1, whose pipeline keeps a sum's write through a reset
test-ram-writes:
	@mkdir -p $(CHECKS)
	@if scripts/ram_writes.sh --patch tests/cases/ram_writes_bad/pipeline_no_reset.patch \
	    --out $(CHECKS)/ram_writes_bad "+test=errors +then=capture_reset" > $(CHECKS)/test_ram_writes.log 2>&1; then \
	  cat $(CHECKS)/test_ram_writes.log; echo "test-ram-writes: the bad RTL passed"; exit 1; \
	fi
	@grep -q "^MISMATCH edge [0-9]*: result RAM: word" "$(CHECKS)/ram_writes_bad/test=errors,then=capture_reset.log" \
	  || { cat $(CHECKS)/test_ram_writes.log; echo "test-ram-writes: no late result RAM write reported"; exit 1; }
	@echo "test-ram-writes: the bad RTL fails as expected"

# Scan shift through every chain of the netlist
check-scan: $(BUILD_DIR)/3_3_placed.odb
	@python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --out $(CHECKS)/scan

# The scan check must fail on crossed and broken chains, on a flop that does not
# shift and on a clock gate that scan_en does not open
test-scan: $(BUILD_DIR)/3_3_placed.odb
	@mkdir -p $(CHECKS)
	@for case in "crossed:chain 0 ends at scan_out\[1\]" "broken:chain 3 breaks after" "scan_enable:CHAIN 5 FAIL" \
	    "gate_test_enable:test enable SE is not driven from scan_en"; do \
	  edit=$${case%%:*}; log=$(CHECKS)/test_scan_$$edit.log; \
	  if python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --edit tests/cases/scan_bad/$$edit.edit \
	      --out $(CHECKS)/scan_bad_$$edit > $$log 2>&1; then \
	    cat $$log; echo "test-scan: $$edit passed"; exit 1; \
	  fi; \
	  grep -q "$${case#*:}" $$log || { cat $$log; echo "test-scan: $$edit failed for another reason"; exit 1; }; \
	  echo "test-scan: $$edit fails as expected"; \
	done

FINAL_ODB ?= $(BUILD_DIR)/6_final.odb
FINAL_NETLIST ?= $(BUILD_DIR)/6_final.v
FINAL_SPEF ?= $(BUILD_DIR)/6_final.spef

# Targets that sign-off does not measure, on the routed macro with its extracted parasitics
check-targets: $(FINAL_ODB) $(FINAL_SPEF)
	@mkdir -p $(CHECKS)
	@openroad -python -exit scripts/check_targets.py --odb $(FINAL_ODB) --spef $(FINAL_SPEF) \
	  > $(CHECKS)/targets.log 2>&1 || { grep -E "^(PASS|FAIL|INFO|TARGETS)|rror" $(CHECKS)/targets.log; exit 1; }
	@grep -E "^(PASS|FAIL|INFO|TARGETS)" $(CHECKS)/targets.log | grep -v "^PASS scan_chain"

# The targets check must fail on a layout that misses each of them
test-targets:
	@mkdir -p $(CHECKS)
	@if openroad -python -exit scripts/check_targets.py --def tests/cases/targets_bad/bad_layout.def \
	    --sdc tests/cases/targets_bad/clock.sdc > $(CHECKS)/test_targets.log 2>&1; then \
	  cat $(CHECKS)/test_targets.log; echo "test-targets: the bad layout passed"; exit 1; \
	fi
	@for item in utilization aspect clock_tree clock_parasitics insertion skew slvt scan_chain scan_balance twin_pins chip_layers; do \
	  grep -q "^FAIL $$item:" $(CHECKS)/test_targets.log \
	    || { cat $(CHECKS)/test_targets.log; echo "test-targets: no failure reported for $$item"; exit 1; }; \
	done
	@# The latest flops sit behind a clock gate whose enable is tied high, and the gate's own pin is no sink
	@grep -q "^FAIL insertion: .*latest f2/CLK" $(CHECKS)/test_targets.log \
	  && grep -q "^PASS clock_sinks: 3 clock pins (0 on macros, 2 behind clock gates)" $(CHECKS)/test_targets.log \
	  || { cat $(CHECKS)/test_targets.log; echo "test-targets: the gated flops were not timed as sinks"; exit 1; }
	@echo "test-targets: the bad layout fails as expected"

# The IR check's feed points in the sign-off configuration: where the chip's M8
# straps (flow/settings/chip.tcl) cross the block's M7 straps
power-sources: $(FINAL_ODB)
	@openroad -python -exit scripts/power_sources.py --odb $< 2>&1 | grep -E "power_sources"

# The verdict is printed and then read back: tee /dev/stderr would truncate a log that stderr is sent to
check-power-sources: $(FINAL_ODB)
	@result=$$(openroad -python -exit scripts/power_sources.py --odb $< --check 2>&1 | grep -E "power_sources" || true); \
	  echo "$$result"; echo "$$result" | grep -q "^PASS"

# The feed-point check must fail on a stale configuration and on a grid too sparse to cross the block
test-power-sources: $(FINAL_ODB)
	@mkdir -p $(CHECKS)
	@for case in "stale.toml:differs from the crossings" "chip.tcl:crossings, fewer than"; do \
	  file=$${case%%:*}; log=$(CHECKS)/test_power_sources_$${file%%.*}.log; \
	  if [ $$file = stale.toml ]; then args="--config tests/cases/power_sources_bad/stale.toml"; \
	  else args="--chip tests/cases/power_sources_bad/chip.tcl"; fi; \
	  if openroad -python -exit scripts/power_sources.py --odb $< --check $$args > $$log 2>&1; then \
	    cat $$log; echo "test-power-sources: $$file passed"; exit 1; \
	  fi; \
	  grep -q "$${case#*:}" $$log || { cat $$log; echo "test-power-sources: $$file failed for another reason"; exit 1; }; \
	  echo "test-power-sources: $$file fails as expected"; \
	done

# REPEATABILITY
# Two build folders of one commit, stage by stage: each database written out as DEF
# with its global-route guides, the netlists, parasitics, GDS and views
COMPARE_OUT ?= build/checks/compare_builds
compare-builds:
	@test -n "$(COMPARE_A)" -a -n "$(COMPARE_B)" || { echo "compare-builds: give COMPARE_A and COMPARE_B"; exit 1; }
	@mkdir -p $(COMPARE_OUT)
	@openroad -python -exit scripts/compare_builds.py --a $(COMPARE_A) --b $(COMPARE_B) --out $(COMPARE_OUT) \
	  > $(COMPARE_OUT)/compare.log 2>&1 || { grep -vE "^(OpenROAD|Features|This program|Components|\[)" $(COMPARE_OUT)/compare.log; exit 1; }
	@grep -vE "^(OpenROAD|Features|This program|Components|\[)" $(COMPARE_OUT)/compare.log

# The comparison must fail on a mirrored macro and a changed gate, and must not
# count a SPEF's date as a difference
test-compare-builds:
	@rm -rf $(CHECKS)/compare_bad && mkdir -p $(CHECKS)/compare_bad
	@openroad -python -exit tests/cases/compare_bad/make_pair.py $(CHECKS)/compare_bad > $(CHECKS)/compare_bad/pair.log 2>&1 \
	  || { tail -n 20 $(CHECKS)/compare_bad/pair.log; exit 1; }
	@if openroad -python -exit scripts/compare_builds.py --a $(CHECKS)/compare_bad/a --b $(CHECKS)/compare_bad/b \
	    --out $(CHECKS)/compare_bad/out > $(CHECKS)/compare_bad/compare.log 2>&1; then \
	  cat $(CHECKS)/compare_bad/compare.log; echo "test-compare-builds: the differing builds passed"; exit 1; \
	fi
	@for line in "3_3_placed.odb (DEF) +differs +1 DEF lines, 1 components" "dpd/1_synth.v +differs" \
	    "dpd/6_final.spef +equal" "6_final.odb +missing +in neither build"; do \
	  grep -qE "^$$(echo "$$line" | sed 's/[()]/\\&/g')" $(CHECKS)/compare_bad/compare.log \
	    || { cat $(CHECKS)/compare_bad/compare.log; echo "test-compare-builds: no line '$$line'"; exit 1; }; \
	done
	@echo "test-compare-builds: the differing builds fail as expected"

# POWER BREAKDOWN
# Sign-off's power of the final database at SS and TT, split by unit and by cell
# class, from the activity, parasitics, port loads, macro models and power figure
# that sign-off's run left in its output folder. The database is not a prerequisite: a
# rebuilt one would no longer match that activity.
POWER_INPUTS ?= $(SIGNOFF_OUT)
POWER_OUT ?= build/power_breakdown
POWER_THREADS ?= 4
# A run of sign-off's power check alone extracts once, into TT.spef. The kit has one
# set of extraction rules, so that file serves SS as well.
POWER_SPEF_SS = $(or $(wildcard $(POWER_INPUTS)/parasitics/SS.spef),$(POWER_INPUTS)/parasitics/TT.spef)
POWER_ARGS = --odb $(FINAL_ODB) --spef-ss $(POWER_SPEF_SS) --spef-tt $(POWER_INPUTS)/parasitics/TT.spef \
  --activity $(POWER_INPUTS)/activity/activity.tcl --ports $(POWER_INPUTS)/power/ports.sdc \
  --signoff-figures $(POWER_INPUTS)/report.json \
  --macro-liberty $(or $(sort $(wildcard $(POWER_INPUTS)/power/macro*.lib)),$(POWER_INPUTS)/power/macro0.lib)
POWER_BREAKDOWN = openroad -threads $(POWER_THREADS) -python -exit scripts/power_breakdown.py $(POWER_ARGS)

power-breakdown:
	@mkdir -p $(POWER_OUT)
	@$(POWER_BREAKDOWN) --out $(POWER_OUT) > $(POWER_OUT)/power_breakdown.log 2>&1 \
	  || { grep -E "^(FAIL|Error)" $(POWER_OUT)/power_breakdown.log || tail -n 20 $(POWER_OUT)/power_breakdown.log; exit 1; }
	@cat $(POWER_OUT)/report.rst
	@grep "^PASS power_breakdown" $(POWER_OUT)/power_breakdown.log

# The breakdown must fail on a missing database, SPEF, Liberty or activity file, on
# an activity line that it cannot parse, and on a register clock pin off the clock
# network, which takes one whole pass over the database
test-power-breakdown:
	@mkdir -p $(POWER_OUT)/test
	@printf '%s\n' 'set "::so::activity(core_clk)" {2e+09 0.5}' 'set "::so::activity(rst_n)" {291206}' \
	  > $(POWER_OUT)/test/activity_bad.tcl
	@openroad -python -exit tests/cases/power_breakdown_bad/unclock.py $(FINAL_ODB) $(POWER_OUT)/test/unclocked.odb \
	  > $(POWER_OUT)/test/unclock.log 2>&1 || { tail -n 20 $(POWER_OUT)/test/unclock.log; exit 1; }
	@for case in "odb:missing.odb does not exist" "spef-ss:missing.spef does not exist" \
	    "macro-liberty:missing.lib does not exist" "activity:missing.tcl does not exist" \
	    "activity_bad:line 2 cannot be parsed" "unclocked:not reached from core_clk"; do \
	  item=$${case%%:*}; log=$(POWER_OUT)/test/$$item.log; \
	  case $$item in \
	    odb) args="--odb $(POWER_OUT)/test/missing.odb";; \
	    spef-ss) args="--spef-ss $(POWER_OUT)/test/missing.spef";; \
	    macro-liberty) args="--macro-liberty $(POWER_OUT)/test/missing.lib";; \
	    activity) args="--activity $(POWER_OUT)/test/missing.tcl";; \
	    activity_bad) args="--activity $(POWER_OUT)/test/activity_bad.tcl";; \
	    unclocked) args="--odb $(POWER_OUT)/test/unclocked.odb";; \
	  esac; \
	  if $(POWER_BREAKDOWN) $$args --out $(POWER_OUT)/test/$$item > $$log 2>&1; then \
	    cat $$log; echo "test-power-breakdown: $$item passed"; exit 1; \
	  fi; \
	  grep -q "^FAIL power_breakdown: .*$${case#*:}" $$log \
	    || { cat $$log; echo "test-power-breakdown: $$item failed for another reason"; exit 1; }; \
	  echo "test-power-breakdown: $$item fails as expected"; \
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
	  rtl/dpd_equalizer.sv rtl/dpd_outbuf.sv rtl/dpd_ram_clock_gate.sv rtl/dpd_ram_2p64x64.sv tb/models/fakeregfile_64x64.sv \
	  tb/cells/ICGx5p33DC_ASAP7_75t_L.sv \
	  > $(CHECKS)/unit_datapath_build.log 2>&1 || { tail -n 20 $(CHECKS)/unit_datapath_build.log; exit 1; }
	@$(CHECKS)/unit_datapath/Vdatapath_unit_tb > $(CHECKS)/unit_datapath.log 2>&1 || { tail -n 20 $(CHECKS)/unit_datapath.log; exit 1; }
	@grep -qx "BENCH PASS" $(CHECKS)/unit_datapath.log && ! grep -q "BENCH FAIL" $(CHECKS)/unit_datapath.log \
	  || { tail -n 20 $(CHECKS)/unit_datapath.log; exit 1; }
	@echo "unit: transform and datapath benches pass"

# HAND-OFF VIEWS AND THE ABUTTED ROW
include mk/views.mk mk/abutted.mk

# CI
# The model's tests, sign-off of the function, the flow through placement with its
# checks, sign-off's early checks on the placed database, and our own checks
SIGNOFF_CI := build/signoff_ci
ci:
	@python3 -m pytest -q model
	@$(MAKE) --no-print-directory unit
	@signoff run signoff/dpd.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/function
	@$(MAKE) --no-print-directory ci-flow
	@signoff run signoff/dpd.toml --early $(BUILD_DIR)/3_3_placed.odb --out $(SIGNOFF_CI)/early
	@$(MAKE) --no-print-directory check-fourstate test-fourstate check-scan test-scan test-targets test-abutted test-row \
	  test-compare-builds
	@$(MAKE) --no-print-directory check-power-sources test-power-sources FINAL_ODB=$(BUILD_DIR)/3_3_placed.odb
	@$(MAKE) --no-print-directory test-ram-writes check-ram-writes
	@echo "ci: 17 passed, 0 failed"

# SIGN-OFF
# The whole flow from a clean build folder to the GDS, sign-off, and our own
# checks on the final netlist, each with the test that shows it failing on a bad
# input; every part runs, and any failure fails the target.
SIGNOFF_OUT := build/signoff/dpd
SIGNOFF_CHECKS ?= check-power-sources test-power-sources power-breakdown test-power-breakdown check-layout-final test-check check-targets test-targets \
  check-abutted test-abutted check-row test-row check-models test-models check-fourstate test-fourstate check-scan test-scan \
  check-ram-writes test-ram-writes
signoff:
	@test "$(BUILD_DIR)" = build/dpd || { echo "signoff: signoff/dpd.toml reads build/dpd, not $(BUILD_DIR)"; exit 1; }
	@test "$(THREADS)" = $(SIGNOFF_THREADS) || { echo "signoff: the flow is pinned to $(SIGNOFF_THREADS) threads, not $(THREADS)"; exit 1; }
	rm -rf $(BUILD_DIR)
	$(MAKE) --no-print-directory gds timing-final
	@status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	signoff run signoff/dpd.toml --out $(SIGNOFF_OUT) || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check SCAN_NETLIST=$(BUILD_DIR)/6_final.v || status=1; \
	done; \
	exit $$status
