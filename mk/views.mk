# HAND-OFF VIEWS
# GDS, LEF abstract, netlist, SDC for each mode, and SPEF and Liberty at SS, TT and FF,
# all from the routed database. Each corner's model is written in sessions of its own,
# since with several corners loaded the fast view takes the slow delays.
VIEWS_DIR ?= build/views
VIEWS_COMMITTED := views
FINAL_GDS ?= $(BUILD_DIR)/6_final.gds
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_OPENROAD = FINAL_ODB=$(FINAL_ODB) VIEWS_DIR=$(VIEWS_DIR) openroad -exit -no_init -threads $(THREADS)
VIEW_LIBERTY := flow/views_libraries.tcl flow/settings/common.tcl

.PHONY: views views-commit check-models test-models
views: $(VIEWS_DIR)/dpd.gds $(VIEWS_DIR)/dpd.v $(VIEWS_DIR)/dpd.lef \
  $(VIEW_CORNERS:%=$(VIEWS_DIR)/dpd_%.spef) $(VIEW_CORNERS:%=$(VIEWS_DIR)/dpd_%.lib) \
  $(VIEW_MODES:%=$(VIEWS_DIR)/dpd_%.sdc)
	@echo "views: $(VIEWS_DIR)"
	@ls -l $^ | awk '{print "  " $$5 "\t" $$9}'

$(VIEWS_DIR)/dpd.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/dpd.v: $(FINAL_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/dpd.lef: $(FINAL_ODB) flow/views_lef.tcl
	@mkdir -p $(VIEWS_LOGS) $(VIEWS_DIR)/work
	@echo "views: LEF abstract, log $(VIEWS_LOGS)/lef.log"
	@$(VIEWS_OPENROAD) flow/views_lef.tcl > $(VIEWS_LOGS)/lef.log 2>&1 || { tail -n 20 $(VIEWS_LOGS)/lef.log; exit 1; }

# Parasitics and the constraints' slew at each input, one session a corner
$(VIEWS_DIR)/dpd_%.spef $(VIEWS_DIR)/work/dpd_%_input_slews.sdc: $(FINAL_ODB) flow/views_parasitics.tcl $(VIEW_LIBERTY) constraints/func.sdc
	@mkdir -p $(VIEWS_LOGS) $(VIEWS_DIR)/work
	@echo "views: $* parasitics, log $(VIEWS_LOGS)/parasitics_$*.log"
	@start=$$SECONDS; CORNER=$* $(VIEWS_OPENROAD) flow/views_parasitics.tcl > $(VIEWS_LOGS)/parasitics_$*.log 2>&1 \
	  || { tail -n 20 $(VIEWS_LOGS)/parasitics_$*.log; exit 1; }; \
	  echo "views: $* parasitics took $$((SECONDS - start)) s"

# Timing model, one session a corner and mode. Mode shift gives only the arcs of
# scan_en, which mode func holds at 0.
$(VIEWS_DIR)/work/dpd_%_func_model.lib $(VIEWS_DIR)/work/dpd_%_outputs.txt: $(VIEWS_DIR)/dpd_%.spef \
    $(VIEWS_DIR)/work/dpd_%_input_slews.sdc flow/views_model.tcl $(VIEW_LIBERTY) constraints/func.sdc
	@echo "views: $* timing model of mode func, log $(VIEWS_LOGS)/model_$*_func.log"
	@start=$$SECONDS; CORNER=$* MODE=func $(VIEWS_OPENROAD) flow/views_model.tcl > $(VIEWS_LOGS)/model_$*_func.log 2>&1 \
	  || { tail -n 20 $(VIEWS_LOGS)/model_$*_func.log; exit 1; }; \
	  echo "views: $* timing model of mode func took $$((SECONDS - start)) s"

$(VIEWS_DIR)/work/dpd_%_shift_model.lib: $(VIEWS_DIR)/dpd_%.spef \
    $(VIEWS_DIR)/work/dpd_%_input_slews.sdc flow/views_model.tcl $(VIEW_LIBERTY) constraints/shift.sdc
	@echo "views: $* timing model of mode shift, log $(VIEWS_LOGS)/model_$*_shift.log"
	@start=$$SECONDS; CORNER=$* MODE=shift $(VIEWS_OPENROAD) flow/views_model.tcl > $(VIEWS_LOGS)/model_$*_shift.log 2>&1 \
	  || { tail -n 20 $(VIEWS_LOGS)/model_$*_shift.log; exit 1; }; \
	  echo "views: $* timing model of mode shift took $$((SECONDS - start)) s"

# Kept for inspection
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(addprefix $(VIEWS_DIR)/work/dpd_$(corner)_,input_slews.sdc \
  func_model.lib shift_model.lib outputs.txt))

$(VIEWS_DIR)/dpd_%.lib: $(VIEWS_DIR)/work/dpd_%_func_model.lib $(VIEWS_DIR)/work/dpd_%_shift_model.lib \
    $(VIEWS_DIR)/work/dpd_%_outputs.txt scripts/views_liberty.py
	@python3 scripts/views_liberty.py --corner $* --model $< --shift-model $(word 2,$^) \
	  --outputs $(VIEWS_DIR)/work/dpd_$*_outputs.txt --out $@

# Each mode's constraints as the routed database holds them
$(VIEWS_DIR)/dpd_%.sdc: constraints/%.sdc $(VIEWS_DIR)/dpd_ss.spef $(VIEWS_DIR)/dpd_ff.spef flow/views_sdc.tcl flow/common.tcl
	@echo "views: $* constraints, log $(VIEWS_LOGS)/sdc_$*.log"
	@MODE=$* $(VIEWS_OPENROAD) flow/views_sdc.tcl > $(VIEWS_LOGS)/sdc_$*.log 2>&1 || { tail -n 20 $(VIEWS_LOGS)/sdc_$*.log; exit 1; }

# The LEF and the Liberty models are committed; GDS, netlist and SPEF are not
views-commit: $(VIEWS_DIR)/dpd.lef $(VIEW_CORNERS:%=$(VIEWS_DIR)/dpd_%.lib)
	@mkdir -p $(VIEWS_COMMITTED)
	cp $^ $(VIEWS_COMMITTED)/

# MODEL CHECKS
# The east pins against their west twins in the LEF, and each corner's model against
# the routed macro with that corner's parasitics
check-models: $(VIEWS_DIR)/dpd.lef $(VIEWS_DIR)/dpd.v $(VIEW_CORNERS:%=$(VIEWS_DIR)/dpd_%.spef) \
    $(VIEW_CORNERS:%=$(VIEWS_DIR)/dpd_%.lib)
	@mkdir -p $(CHECKS)/models
	@status=0; \
	python3 scripts/check_twins.py --lef $(VIEWS_DIR)/dpd.lef || status=1; \
	THREADS=$(THREADS) python3 scripts/check_models.py --views $(VIEWS_DIR) --out $(CHECKS)/models || status=1; \
	exit $$status

# The checks must fail on a LEF whose east pins are moved, put on another layer,
# widened and left out, on a model with one setup arc moved 15 ps later, and on a
# model with the hold arc of scan_en, which only mode shift times, 15 ps earlier
test-models: $(VIEWS_DIR)/dpd.lef $(VIEWS_DIR)/dpd.v $(VIEWS_DIR)/dpd_ss.spef $(VIEWS_DIR)/dpd_ss.lib
	@mkdir -p $(CHECKS)/models_bad
	@python3 tests/cases/models_bad/bad_lef.py --lef $(VIEWS_DIR)/dpd.lef --out $(CHECKS)/models_bad/dpd.lef
	@if python3 scripts/check_twins.py --lef $(CHECKS)/models_bad/dpd.lef > $(CHECKS)/test_twins.log 2>&1; then \
	  cat $(CHECKS)/test_twins.log; echo "test-models: the bad LEF passed"; exit 1; \
	fi
	@for line in "^FAIL twin cfg_out_data\[3\]: offset" "^FAIL twin cfg_out_valid: layer M5 against M4" \
	    "^FAIL twin cfg_out_sop: width" "^FAIL twin cfg_in_data\[15\]: no east twin"; do \
	  grep -q "$$line" $(CHECKS)/test_twins.log \
	    || { cat $(CHECKS)/test_twins.log; echo "test-models: no failure matching $$line"; exit 1; }; \
	done
	@echo "test-models: the bad LEF fails as expected"
	@python3 tests/cases/models_bad/bad_model.py --model $(VIEWS_DIR)/dpd_ss.lib --out $(CHECKS)/models_bad/dpd_ss.lib
	@if THREADS=$(THREADS) python3 scripts/check_models.py --views $(VIEWS_DIR) --corners ss \
	    --model ss=$(CHECKS)/models_bad/dpd_ss.lib --out $(CHECKS)/models_bad > $(CHECKS)/test_models.log 2>&1; then \
	  cat $(CHECKS)/test_models.log; echo "test-models: the bad model passed"; exit 1; \
	fi
	@grep -q "^FAIL ss: setup cfg_in_data\[3\] rise (func) is .* ps apart" $(CHECKS)/test_models.log \
	  && grep -q "^FAIL ss: worst difference .* at setup cfg_in_data\[3\] rise" $(CHECKS)/test_models.log \
	  || { cat $(CHECKS)/test_models.log; echo "test-models: no failure naming the moved setup arc"; exit 1; }
	@echo "test-models: the bad model fails as expected"
	@python3 tests/cases/models_bad/bad_model.py --model $(VIEWS_DIR)/dpd_ss.lib --pin scan_en --check hold \
	  --shift-ps -15 --out $(CHECKS)/models_bad/dpd_ss_scan_en.lib
	@if THREADS=$(THREADS) python3 scripts/check_models.py --views $(VIEWS_DIR) --corners ss \
	    --model ss=$(CHECKS)/models_bad/dpd_ss_scan_en.lib --out $(CHECKS)/models_bad_scan_en \
	    > $(CHECKS)/test_models_scan_en.log 2>&1; then \
	  cat $(CHECKS)/test_models_scan_en.log; echo "test-models: the bad scan_en model passed"; exit 1; \
	fi
	@grep -q "^FAIL ss: hold scan_en rise (shift) is .* ps apart" $(CHECKS)/test_models_scan_en.log \
	  && grep -q "^FAIL ss: worst difference .* at hold scan_en rise (shift)" $(CHECKS)/test_models_scan_en.log \
	  || { cat $(CHECKS)/test_models_scan_en.log; echo "test-models: no failure naming the moved scan_en arc"; exit 1; }
	@echo "test-models: the bad scan_en model fails as expected"
