# ============================================================================
# Makefile : synthesis, placement and the checks of the nsv block
# ============================================================================

SHELL       := /bin/bash
DESIGN_JSON ?= design.json
SYNTH_DIR   ?= build/synth
FLOW_DIR    ?= build/flow
PYTHON      ?= python3
export SYNTH_DIR FLOW_DIR

RTL_FILES    = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_INCLUDES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc") or []))')

include tools/flow.mk

.PHONY: synth floorplan place picture check-floorplan early ci-flow ci signoff-function model-check unit-tests equivalence FORCE

# ============================================================================
# Content stamps
# ============================================================================
# A stamp holds the sha256 of a step's inputs and is rewritten only when that
# content changes, so a step is redone for new content and never for a date.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_COMMON = flow/settings.tcl flow/scripts/flow_procs.tcl flow/constraints/nsv_func.sdc

# ============================================================================
# Synthesis
# ============================================================================
synth: $(SYNTH_DIR)/nsv.v

$(SYNTH_DIR)/synth.sha256: FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl flow/settings.tcl flow/constraints/nsv_func.sdc)

$(SYNTH_DIR)/nsv.v: $(SYNTH_DIR)/synth.sha256
	$(run_synth)

# ============================================================================
# Layout stages
# ============================================================================
# name : stage before it
STAGES = 1_floorplan:netlist 2_scan_swap:1_floorplan 3_macros:2_scan_swap 4_pins:3_macros \
         5_taps:4_pins 6_pdn:5_taps 7_global_place:6_pdn 8_scan_stitch:7_global_place \
         9_repair:8_scan_stitch 10_detail_place:9_repair

stage_input = $(if $(filter netlist,$(1)),$(SYNTH_DIR)/nsv.v,$(FLOW_DIR)/$(1).odb)
stage_script = flow/scripts/$(shell echo $(1) | sed 's/^[0-9]*_//').tcl

define stage_rules
$(FLOW_DIR)/$(1).sha256: $(call stage_input,$(2)) FORCE
	$$(call stamp,$(call stage_input,$(2)) $(call stage_script,$(1)) $(FLOW_COMMON))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sha256
	$$(call run_stage,$(basename $(notdir $(call stage_script,$(1)))))
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))))))

floorplan: $(FLOW_DIR)/6_pdn.odb
place: $(FLOW_DIR)/10_detail_place.odb

$(FLOW_DIR)/8_scan_stitch.def $(FLOW_DIR)/scan_chains.tsv: $(FLOW_DIR)/8_scan_stitch.odb
$(FLOW_DIR)/10_detail_place.def: $(FLOW_DIR)/10_detail_place.odb

# ============================================================================
# Picture
# ============================================================================
picture: doc/images/nsv_placed.png

$(FLOW_DIR)/picture.sha256: $(FLOW_DIR)/10_detail_place.def FORCE
	$(call stamp,$(FLOW_DIR)/10_detail_place.def flow/scripts/picture.tcl flow/settings.tcl)

doc/images/nsv_placed.png: $(FLOW_DIR)/picture.sha256
	$(run_picture)

# ============================================================================
# Checks
# ============================================================================
CHECK_DEF ?= $(FLOW_DIR)/10_detail_place.def
EARLY_DEF ?= $(FLOW_DIR)/10_detail_place.def

check-floorplan: $(CHECK_DEF) $(FLOW_DIR)/scan_chains.tsv
	$(PYTHON) scripts/check_floorplan.py --def $(CHECK_DEF) --chains $(FLOW_DIR)/scan_chains.tsv \
	    --netlist $(SYNTH_DIR)/nsv.v --settings flow/settings.tcl

early: $(EARLY_DEF)
	@mkdir -p $(FLOW_DIR)/early
	signoff run signoff/nsv.toml --early $(EARLY_DEF) 2>&1 | tee $(FLOW_DIR)/early/signoff.log; \
	    test $${PIPESTATUS[0]} -eq 0

# Through global placement and the scan chains, and on to a legal placement,
# since global placement may leave a few cells in the keep-out until they are
# legalized. Then the floorplan targets and the early sign-off. The fault
# tests show that the stage gates and the floorplan check stop on damaged
# inputs.
ci-flow: $(FLOW_DIR)/10_detail_place.def
	$(MAKE) check-floorplan
	LAYOUT_TOOL="$(LAYOUT_TOOL)" bash tests/flow/flow_gate_faults.sh
	bash tests/flow/check_floorplan_faults.sh $(FLOW_DIR)/10_detail_place.def
	$(MAKE) early

# ============================================================================
# Continuous integration
# ============================================================================
# Each check runs even when an earlier one failed; the last line counts them.
CI_CHECKS = signoff-function model-check unit-tests ci-flow equivalence

ci:
	@passed=0; failed=0; missed=""; \
	for check in $(CI_CHECKS); do \
	  echo "==== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed+1)); \
	  else failed=$$((failed+1)); missed="$$missed $$check"; fi; \
	done; \
	test -z "$$missed" || echo "failed:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-function:
	signoff run signoff/nsv.toml --only lock,design,bench,mutants --out build/signoff/function

model-check:
	$(PYTHON) model/check.py
	$(PYTHON) model/cases.py --verify tests/cases

unit-tests:
	bash tests/unit/run.sh
	bash tests/unit/run_lane.sh
