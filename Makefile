# ============================================================================
# Makefile : synthesis, placement and the checks of the nsv block
# ============================================================================

SHELL       := /bin/bash
DESIGN_JSON ?= design.json
SYNTH_DIR   ?= build/synth
FLOW_DIR    ?= build/flow
PYTHON      ?= python3
export SYNTH_DIR FLOW_DIR

# Only the hand-off and record sessions of a grade set its period, never a
# layout stage.
unexport GRADE_PERIOD_PS

RTL_FILES    = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_INCLUDES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc") or []))')

include tools/flow.mk

.PHONY: synth floorplan place cts route eco picture check-floorplan check-handoff early ci-flow ci check-fanout signoff-function model-check unit-tests equivalence FORCE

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
         9_repair:8_scan_stitch 10_detail_place:9_repair 11_cts:10_detail_place \
         12_global_route:11_cts 13_detail_route:12_global_route 14_fill:13_detail_route \
         15_eco:14_fill

stage_input = $(if $(filter netlist,$(1)),$(SYNTH_DIR)/nsv.v,$(FLOW_DIR)/$(1).odb)
stage_script = flow/scripts/$(shell echo $(1) | sed 's/^[0-9]*_//').tcl

# Scripts that a stage sources beside its own
stage_extra_4_pins   = flow/pin_table.tsv
stage_extra_11_cts   = scripts/clock_report.tcl flow/scripts/scan_order.tcl
stage_extra_15_eco   = scripts/clock_report.tcl

define stage_rules
$(FLOW_DIR)/$(1).sha256: $(call stage_input,$(2)) FORCE
	$$(call stamp,$(call stage_input,$(2)) $(call stage_script,$(1)) $(stage_extra_$(1)) $(FLOW_COMMON))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sha256
	$$(call run_stage,$(basename $(notdir $(call stage_script,$(1)))))
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))))))

floorplan: $(FLOW_DIR)/6_pdn.odb
place: $(FLOW_DIR)/10_detail_place.odb
cts: $(FLOW_DIR)/11_cts.odb
route: $(FLOW_DIR)/14_fill.odb
eco: $(FLOW_DIR)/15_eco.odb

# The clock tree stage orders the scan chains again and writes the chain
# record, which describes every later stage.
$(FLOW_DIR)/8_scan_stitch.def: $(FLOW_DIR)/8_scan_stitch.odb
$(FLOW_DIR)/10_detail_place.def: $(FLOW_DIR)/10_detail_place.odb
$(FLOW_DIR)/11_cts.def $(FLOW_DIR)/scan_chains.tsv: $(FLOW_DIR)/11_cts.odb

$(FLOW_DIR)/netlist.sha256: $(FLOW_DIR)/10_detail_place.odb FORCE
	$(call stamp,$(FLOW_DIR)/10_detail_place.odb flow/scripts/write_netlist.tcl $(FLOW_COMMON))

$(FLOW_DIR)/10_detail_place.v: $(FLOW_DIR)/netlist.sha256
	$(call run_stage,write_netlist)

$(FLOW_DIR)/cts_netlist.sha256: $(FLOW_DIR)/11_cts.odb FORCE
	$(call stamp,$(FLOW_DIR)/11_cts.odb flow/scripts/write_netlist.tcl $(FLOW_COMMON))

$(FLOW_DIR)/11_cts.v: $(FLOW_DIR)/cts_netlist.sha256
	$(call run_script,write_netlist,write_netlist_cts,NETLIST_STAGE=11_cts)

# ============================================================================
# Pictures
# ============================================================================
picture: doc/images/nsv_placed.png doc/images/nsv_routed.png

$(FLOW_DIR)/picture.sha256: $(FLOW_DIR)/10_detail_place.def FORCE
	$(call stamp,$(FLOW_DIR)/10_detail_place.def flow/scripts/picture.tcl flow/settings.tcl)

doc/images/nsv_placed.png: $(FLOW_DIR)/picture.sha256
	$(call run_picture,picture,nsv_placed)

$(FLOW_DIR)/picture_routed.sha256: $(FLOW_DIR)/final.def FORCE
	$(call stamp,$(FLOW_DIR)/final.def flow/scripts/picture_routed.tcl flow/settings.tcl)

doc/images/nsv_routed.png: $(FLOW_DIR)/picture_routed.sha256
	$(call run_picture,picture_routed,nsv_routed)

# ============================================================================
# Final views
# ============================================================================
# Database, DEF and netlist of the last stage, and the GDS streamed by
# KLayout from the DEF with the kit's cell layouts. The SRAM macros have no
# layout in the kit and stay empty cells.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
SETTING         = $(shell FLOW_DIR=$(FLOW_DIR) SYNTH_DIR=$(SYNTH_DIR) tclsh scripts/setting.tcl $(1))

.PHONY: final handoff

final: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/final.sha256: $(FLOW_DIR)/15_eco.odb FORCE
	$(call stamp,$(FLOW_DIR)/15_eco.odb flow/scripts/final.tcl $(FLOW_COMMON))

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.sha256
	$(call run_stage,final)

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/final.odb

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb scripts/merge_gds.py flow/settings.tcl
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(FLOW_DIR)/final.def --top nsv \
	    --tech $(call SETTING,klayout_tech) \
	    $(foreach lef,$(call SETTING,tech_lef cell_lefs macro_lefs),--lef $(lef)) \
	    $(foreach gds,$(call SETTING,gds_files),--gds $(gds)) \
	    --allow-empty '$(call SETTING,gds_allow_empty)' --out $@ > $(FLOW_DIR)/logs/merge_gds.log 2>&1 \
	    || { rm -f $@; tail -5 $(FLOW_DIR)/logs/merge_gds.log; exit 1; }
	@tail -1 $(FLOW_DIR)/logs/merge_gds.log

# ============================================================================
# Hand-off views
# ============================================================================
# Every view comes from the final database. Liberty and parasitics of each
# corner come from a session with that corner alone, since with both loaded
# the fast model takes the slow clock-to-output times. The Liberty is
# written from the functional constraints without their driving cells,
# since the model would count the driver into every arc. The constraints of
# each mode are written at each corner, because the port delays count from
# a reference pin that the corner's clock arrivals choose.
HANDOFF_DIR ?= build/handoff
export HANDOFF_DIR

HANDOFF_CORNERS = ss ff
HANDOFF_MODES   = func shift
library_corner_ss = slow
library_corner_ff = fast

# Speed grades by sign-off level, with the core clock period in ps
HANDOFF_GRADES       = nsv nsv1050
grade_period_nsv     = 1041.6
grade_period_nsv1050 = 952.3

HANDOFF_SDCS  = $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(grade)_$(mode)_$(corner).sdc)))
HANDOFF_VIEWS = nsv.gds nsv.lef nsv.v \
                $(foreach corner,$(HANDOFF_CORNERS),nsv_$(corner).lib nsv_$(corner).spef) \
                $(HANDOFF_SDCS)

handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))

$(HANDOFF_DIR)/nsv.gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/nsv.v: $(FLOW_DIR)/final.odb
	@mkdir -p $(dir $@)
	cp $(FLOW_DIR)/final.v $@

$(HANDOFF_DIR)/nsv.lef: $(FLOW_DIR)/final.odb flow/scripts/abstract.tcl
	@mkdir -p $(dir $@)
	$(call run_script,abstract,abstract)

$(HANDOFF_DIR)/model.sdc: flow/constraints/nsv_func.sdc
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

# Corner $(1): Liberty and parasitics from one session
define handoff_corner
$(HANDOFF_DIR)/nsv_$(1).lib $(HANDOFF_DIR)/nsv_$(1).spef &: $(FLOW_DIR)/final.odb $(HANDOFF_DIR)/model.sdc flow/scripts/timing_model.tcl
	$$(call run_script,timing_model,timing_model_$(1),MODEL_CORNER=$(library_corner_$(1)) MODEL_NAME=$(1))
endef

# Grade $(1), mode $(2) at corner $(3), over that corner's parasitics
define handoff_mode
$(HANDOFF_DIR)/$(1)_$(2)_$(3).sdc: $(FLOW_DIR)/final.odb $(HANDOFF_DIR)/nsv_$(3).spef flow/constraints/nsv_$(2).sdc flow/scripts/mode_sdc.tcl
	$$(call run_script,mode_sdc,mode_sdc_$(1)_$(2)_$(3),GRADE=$(1) GRADE_PERIOD_PS=$(grade_period_$(1)) MODE=$(2) MODEL_CORNER=$(library_corner_$(3)) MODEL_NAME=$(3))
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))
$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_mode,$(grade),$(mode),$(corner))))))

# The views of the two corners, held against each other: the same pins and
# arcs, every port timed, and the fast clock-to-output and insertion times
# below the slow ones. Untimed inputs: load_tuser[1] is reserved and unread,
# scan_en is held low by case analysis in the functional views, and the two
# resets reach only their synchronizers, bounded by set_max_delay with no
# hold check.
HANDOFF_UNTIMED = load_tuser[1] scan_en rst_n ring_rst_n

# Each view is then read back at a top level of one instance, in a session
# of its own with the hand-off abstract, and must link and time every port.
# The netlist is timed flat with each corner's parasitics and each mode's
# constraints. In shift mode the timer passes no edge through a clock gate
# whose test enable is held high, so the registers behind the gates are
# counted there, not failed. The port table then sets the slow view against
# the functional budgets. The port delays count from the mean clock arrival,
# which HANDOFF_ARRIVALS can name as a sign-off report of the same layout;
# otherwise the table takes it from the view.
HANDOFF_TOP_DIR    ?= build/handoff_top
HANDOFF_ARRIVALS   ?=
HANDOFF_OPEN_GATES  = shift

check-handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	$(PYTHON) scripts/check_handoff.py --slow $(HANDOFF_DIR)/nsv_ss.lib --fast $(HANDOFF_DIR)/nsv_ff.lib \
	    --untimed $(HANDOFF_UNTIMED)
	@mkdir -p $(HANDOFF_TOP_DIR)
	@for grade in $(foreach grade,$(HANDOFF_GRADES),$(grade):$(grade_period_$(grade))); do for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_TOP_DIR)/top_$${grade%%:*}_$$corner.log; \
	  GRADE=$${grade%%:*} GRADE_PERIOD_PS=$${grade##*:} MODEL_NAME=$$corner HANDOFF_DIR=$(HANDOFF_DIR) TOP_DIR=$(HANDOFF_TOP_DIR) \
	    $(VIEW_TOOL) -no_init -exit flow/scripts/handoff_top.tcl > $$log 2>&1 \
	    || { grep -E 'ERROR|Error' $$log; exit 1; }; \
	  grep 'HANDOFF TOP' $$log || exit 1; \
	  if grep -qi 'unconstrained' $$log; then grep -i 'unconstrained' $$log; exit 1; fi; \
	done; done
	@for grade in $(HANDOFF_GRADES); do for mode in $(HANDOFF_MODES); do for pair in $(foreach corner,$(HANDOFF_CORNERS),$(corner):$(library_corner_$(corner))); do \
	  corner=$${pair%%:*}; log=$(HANDOFF_TOP_DIR)/flat_$${grade}_$${mode}_$$corner.log; \
	  GATES_OPEN=$$(case " $(HANDOFF_OPEN_GATES) " in *" $$mode "*) echo 1;; *) echo 0;; esac) \
	  GRADE=$$grade MODE=$$mode MODEL_CORNER=$${pair##*:} MODEL_NAME=$$corner HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(VIEW_TOOL) -no_init -exit flow/scripts/handoff_flat.tcl > $$log 2>&1 \
	    || { grep -E 'FLOW ERROR|ERROR|Error' $$log | head -20; exit 1; }; \
	  grep 'HANDOFF FLAT' $$log || exit 1; \
	done; done; done
	@for grade in $(HANDOFF_GRADES); do \
	  $(PYTHON) scripts/port_table.py --liberty $(HANDOFF_DIR)/nsv_ss.lib --sdc $(HANDOFF_DIR)/$${grade}_func_ss.sdc \
	    --untimed $(HANDOFF_UNTIMED) $(if $(HANDOFF_ARRIVALS),--signoff $(HANDOFF_ARRIVALS)) || exit 1; \
	done
	VIEW_TOOL="$(VIEW_TOOL)" HANDOFF_DIR=$(HANDOFF_DIR) bash tests/flow/check_handoff_fault.sh \
	    $(HANDOFF_DIR)/nsv_ss.lib $(HANDOFF_DIR)/nsv_ff.lib --untimed $(HANDOFF_UNTIMED)

# ============================================================================
# Checks
# ============================================================================
CHECK_DEF ?= $(FLOW_DIR)/10_detail_place.def
EARLY_DEF ?= $(FLOW_DIR)/10_detail_place.def

EQ_NETLIST ?= $(FLOW_DIR)/10_detail_place.v
EQ_DIR     ?= build/eq

# The floorplan check holds the chain record against the clock tree
# stage's DEF, the first with the final chain order, unless CHECK_DEF is
# given.
FLOORPLAN_DEF = $(if $(filter command line environment,$(origin CHECK_DEF)),$(CHECK_DEF),$(FLOW_DIR)/11_cts.def)

check-floorplan: $(FLOORPLAN_DEF) $(FLOW_DIR)/scan_chains.tsv
	$(PYTHON) scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --chains $(FLOW_DIR)/scan_chains.tsv \
	    --netlist $(SYNTH_DIR)/nsv.v --settings flow/settings.tcl

# The early checks of the two grades run side by side, each into its own
# folder, and both must pass.
EARLY_LEVELS = nsv nsv1050

early: $(EARLY_DEF)
	@mkdir -p $(FLOW_DIR)/early
	@for level in $(EARLY_LEVELS); do \
	  signoff run signoff/$$level.toml --early $(EARLY_DEF) --out build/signoff/early_$$level \
	      > $(FLOW_DIR)/early/signoff_$$level.log 2>&1 & \
	done; \
	failed=0; for level in $(EARLY_LEVELS); do wait -n || failed=$$((failed+1)); done; \
	for level in $(EARLY_LEVELS); do echo "==== early $$level"; cat $(FLOW_DIR)/early/signoff_$$level.log; done; \
	test $$failed -eq 0

# Through global placement and the scan chains, and on to a legal placement,
# since global placement may leave a few cells in the keep-out until they are
# legalized, and the clock tree, after which the chains take their final
# order. Then the floorplan targets and the early sign-off. The fault tests
# show that the stage gates and the floorplan check stop on damaged inputs.
ci-flow: $(FLOW_DIR)/10_detail_place.def $(FLOW_DIR)/11_cts.def
	$(MAKE) check-floorplan
	$(MAKE) check-pins
	LAYOUT_TOOL="$(LAYOUT_TOOL)" bash tests/flow/flow_gate_faults.sh
	bash tests/flow/check_floorplan_faults.sh $(FLOW_DIR)/11_cts.def
	$(MAKE) early

# The last netlist that CI lays out against the RTL, then a damaged copy of
# it that must fail
equivalence: $(EQ_NETLIST)
	$(call run_equivalence,$(EQ_NETLIST),$(EQ_DIR)/placed)
	EQUIVALENCE="$(EQUIVALENCE)" DESIGN_JSON=$(DESIGN_JSON) EQ_DIR=$(EQ_DIR) \
	    bash tests/flow/equivalence_fault.sh $(EQ_NETLIST)

# ============================================================================
# Continuous integration
# ============================================================================
# Each check runs even when an earlier one failed; the last line counts them.
CI_CHECKS = model-check unit-tests ci-flow signoff-function check-fanout scan-shift reset-xcheck equivalence

ci:
	@passed=0; failed=0; missed=""; \
	for check in $(CI_CHECKS); do \
	  echo "==== $$check"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed+1)); \
	  else failed=$$((failed+1)); missed="$$missed $$check"; fi; \
	  echo "==== $$check: $$(( $$(date +%s) - start )) s"; \
	done; \
	test -z "$$missed" || echo "failed:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The goals of release 1.3 need the routed block's figures, so CI leaves
# them to the whole sign-off; the floorplan check of the CI flow holds the
# die.
signoff-function: build/flow/10_detail_place.def
	$(PYTHON) scripts/grade_design.py --period-ns $(NSV1050_PERIOD_NS) --out $(NSV1050_DESIGN) --check
	signoff run signoff/nsv.toml -D layout=10_detail_place --only lock,design,bench,coverage,mutants,placement \
	    --out build/signoff/function
	signoff run signoff/nsv1050.toml --only design,bench --out build/signoff/function_nsv1050

# The 1.05 GHz grade's copy of design.json, which differs in the period of
# clk alone
NSV1050_PERIOD_NS = 0.9523
NSV1050_DESIGN    = signoff/nsv1050.design.json

.PHONY: grade-design
grade-design:
	$(PYTHON) scripts/grade_design.py --period-ns $(NSV1050_PERIOD_NS) --out $(NSV1050_DESIGN)

# Every case of tests/cases/release15/compatible.txt played by the
# compatibility run at both levels. The sign-off's bench takes twelve runs
# at most, so this run stands outside it.
.PHONY: bench-compatible
bench-compatible:
	bash scripts/bench_compatible.sh

model-check:
	$(PYTHON) model/check.py --workers 8
	$(PYTHON) model/cases.py --verify tests/cases --workers 8

unit-tests:
	bash tests/unit/run.sh
	bash tests/unit/run_lane.sh

# ============================================================================
# Reset check
# ============================================================================
# Four-state simulation from all-X through both resets at their minimum
# lengths, followed by the two faults that the check must find.
.PHONY: reset-xcheck
RESET_DIR ?= build/reset

reset-xcheck:
	DESIGN_JSON=$(DESIGN_JSON) RESET_DIR=$(RESET_DIR) bash scripts/reset_xcheck.sh

check-fanout: $(CHECK_DEF)
	$(PYTHON) scripts/check_fanout.py --def $(CHECK_DEF)
	bash tests/flow/check_fanout_fault.sh

# Die, pins, pin order and layers against the pin table of release 1.2
.PHONY: check-pins
PIN_TABLE = flow/pin_table.tsv

check-pins: $(CHECK_DEF)
	$(PYTHON) scripts/pin_table.py check --def $(CHECK_DEF) --table $(PIN_TABLE)
	bash tests/flow/check_pins_fault.sh $(CHECK_DEF) $(PIN_TABLE)

# Each lane's registers against its bank's read pins, on the routed DEF
# unless CHECK_DEF is given, then the faults that the check must find
.PHONY: lane-distance
LANE_LIMIT ?= 40
LANE_DEF    = $(if $(filter command line environment,$(origin CHECK_DEF)),$(CHECK_DEF),$(FLOW_DIR)/final.def)

lane-distance:
	$(PYTHON) scripts/lane_distance.py $(LANE_DEF) --limit $(LANE_LIMIT)
	bash tests/flow/lane_distance_fault.sh $(LANE_DEF)

# ============================================================================
# Sign-off
# ============================================================================
# Synthesis and every layout stage from empty build folders to the GDS and
# the hand-off views, then the sign-off of each speed grade and the
# project's own checks, which judge the one layout for both. The checks all
# run, and the last line counts them. The sign-off reads the files that its
# configuration names, so a build in another folder is judged through a
# copy of it. It runs outside CI, alone on the machine.
SIGNOFF_OUT     ?= build/signoff/full
SIGNOFF_FLAGS   ?=
SIGNOFF_LEVELS   = nsv nsv1050
SIGNOFF_FILES    = nsv.toml nsv1050.toml nsv_block.toml
signoff_out_nsv     = $(SIGNOFF_OUT)
signoff_out_nsv1050 = $(SIGNOFF_OUT)_nsv1050
signoff_config   = $(if $(filter build/flow,$(FLOW_DIR)),signoff/$(1).toml,$(FLOW_DIR)/signoff/$(1).toml)
OWN_CHECKS       = check-floorplan check-pins lane-distance check-fanout reset-xcheck check-handoff $(if $(wildcard scripts/scan_shift*),scan-shift) \
                   bench-compatible

# A whole run writes about 10 GB into the build and the sign-off's copies
# of the project, and the faults check failed on a full disk once. The
# build folder is made first, since a clean checkout has none, and the free
# space is measured on the file system that will hold the build.
SIGNOFF_DISK_GB ?= 30
SIGNOFF_BUILD_ROOT = $(dir $(abspath $(FLOW_DIR)))

.PHONY: signoff disk-space

disk-space:
	@mkdir -p $(SIGNOFF_BUILD_ROOT) || { echo "disk-space: cannot make $(SIGNOFF_BUILD_ROOT)"; exit 1; }
	@for folder in $(SIGNOFF_BUILD_ROOT) /var/tmp; do \
	  free=$$(df -P -BG $$folder | awk 'NR == 2 {sub("G", "", $$4); print $$4}'); \
	  if [ -z "$$free" ] || [ "$$free" -lt $(SIGNOFF_DISK_GB) ]; then \
	    echo "disk-space: $${free:-no figure} GB free under $$folder, $(SIGNOFF_DISK_GB) GB needed"; exit 1; fi; \
	  echo "disk-space: $$free GB free under $$folder"; \
	done

signoff: disk-space
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(HANDOFF_DIR) $(HANDOFF_TOP_DIR)
	$(MAKE) final picture handoff
	@mkdir -p $(FLOW_DIR)/signoff
	for file in $(SIGNOFF_FILES); do \
	  sed -e 's#build/synth/#$(SYNTH_DIR)/#; s#build/flow/#$(FLOW_DIR)/#g; s#"signoff/nsv_block.toml"#"$(FLOW_DIR)/signoff/nsv_block.toml"#' \
	      signoff/$$file > $(FLOW_DIR)/signoff/$$file; \
	done
	@passed=0; failed=0; missed=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  config=$$(case $$level in nsv) echo "$(call signoff_config,nsv)";; nsv1050) echo "$(call signoff_config,nsv1050)";; esac); \
	  out=$$(case $$level in nsv) echo "$(signoff_out_nsv)";; nsv1050) echo "$(signoff_out_nsv1050)";; esac); \
	  echo "==== signoff run $$config"; \
	  if nice signoff run -j 4 $(SIGNOFF_FLAGS) $$config --out $$out; then passed=$$((passed+1)); \
	  else failed=$$((failed+1)); missed="$$missed signoff-$$level"; fi; \
	done; \
	for check in $(OWN_CHECKS); do \
	  echo "==== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed+1)); \
	  else failed=$$((failed+1)); missed="$$missed $$check"; fi; \
	done; \
	test -z "$$missed" || echo "failed:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ============================================================================
# Proofs of mutant survivors
# ============================================================================
# The equivalence proofs of the mutants that change no output within the
# specified configuration, each with its deliberately harmful variant where
# it has one. They run outside CI, in about ten minutes.
.PHONY: proofs
proofs:
	bash tests/proofs/all.sh

# ============================================================================
# Scan shift
# ============================================================================
# Every chain of the netlist after the clock tree, which has the final
# chain order, in shift mode, then the faults that the check must find
.PHONY: scan-shift
SCAN_SIM ?= bash tools/scan_sim.sh
SCAN_DIR ?= build/scan
SCAN_NETLIST ?= $(FLOW_DIR)/11_cts.v

scan-shift: $(SCAN_NETLIST) $(FLOW_DIR)/scan_chains.tsv
	@mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(FLOW_DIR)/scan_chains.tsv \
	    --simulator "$(SCAN_SIM)" --build $(SCAN_DIR) 2>&1 | tee $(SCAN_DIR)/scan_shift.log; \
	    test $${PIPESTATUS[0]} -eq 0
	SCAN_SIM="$(SCAN_SIM)" SCAN_DIR=$(SCAN_DIR) bash tests/scan/scan_shift_fault.sh \
	    $(SCAN_NETLIST) $(FLOW_DIR)/scan_chains.tsv

# ============================================================================
# Records of the routed block
# ============================================================================
# Timing sessions on the routed DEF with the sign-off parasitics, which write
# their tables into RECORD_DIR and never into FLOW_DIR. The viewer runs them
# because its timer is the sign-off's: on run 018 it gives the sign-off's
# +37.7 ps, where the layout tool's timer gave +37.2 ps and differed by up to
# 9.7 ps on the broadcast paths. The layout files are checked for, not made,
# so that a finished build is read as it stands.
RECORD_DIR     ?= build/records
PARASITICS_DIR ?= $(SIGNOFF_OUT)/parasitics
RECORD_SOURCE  ?= the routed block in $(FLOW_DIR)

.PHONY: clone-record hold-record picture-units

define run_record
	@mkdir -p $(RECORD_DIR)
	@for file in $(2); do test -s $$file || { echo "$(1): $$file is missing"; exit 1; }; done
	env FLOW_DIR=$(FLOW_DIR) RECORD_DIR=$(RECORD_DIR) $(3) $(VIEW_TOOL) -no_init -exit flow/scripts/$(1).tcl \
	    > $(RECORD_DIR)/$(1).log 2>&1 || { grep -E 'Error|ERROR' $(RECORD_DIR)/$(1).log | tail -20; exit 1; }
	@tail -3 $(RECORD_DIR)/$(1).log
endef

clone-record:
	$(call run_record,clone_record,$(FLOW_DIR)/final.def $(PARASITICS_DIR)/SS.spef,CLONE_SPEF=$(PARASITICS_DIR)/SS.spef)
	$(PYTHON) scripts/clone_record.py --timing $(RECORD_DIR)/clone_timing.tsv --flops $(RECORD_DIR)/flops.tsv \
	    --synth $(SYNTH_DIR)/nsv.v --rtl $(RTL_FILES) --source "$(RECORD_SOURCE)" --out doc/clones.rst

# Leakage at the slow corner, which needs no activity
.PHONY: leakage-record

leakage-record:
	$(call run_record,leakage,$(FLOW_DIR)/final.def)
	@cat $(RECORD_DIR)/leakage_ss.tsv

hold-record:
	$(call run_record,hold_buffers,$(FLOW_DIR)/final.def $(PARASITICS_DIR)/FF.spef,HOLD_SPEF=$(PARASITICS_DIR)/FF.spef)
	$(PYTHON) scripts/hold_record.py --endpoints $(RECORD_DIR)/hold_endpoints.tsv \
	    --buffers $(RECORD_DIR)/hold_buffers.tsv --out $(RECORD_DIR)/hold_breakdown.rst \
	    --source "$(RECORD_SOURCE)"

# Setup endpoints at SS below a slack threshold by path class, at the
# period of a speed grade, and the threshold flavours of the placed cells by
# unit. A threshold above 0 ps lists the near-critical endpoints too.
# GRADE_PERIOD_PS gives the period, by default that of the 1.05 GHz grade.
TIMING_THRESHOLD_PS ?= 0
TIMING_PERIOD_PS     = $(or $(GRADE_PERIOD_PS),$(grade_period_nsv1050))
TIMING_TABLES        = --summary $(RECORD_DIR)/setup_summary.tsv --endpoints $(RECORD_DIR)/setup_endpoints.tsv \
                       --paths $(RECORD_DIR)/setup_paths.rpt --cells $(RECORD_DIR)/placed_cells.tsv

.PHONY: timing-classes

timing-classes:
	$(call run_record,timing_classes,$(FLOW_DIR)/final.def $(PARASITICS_DIR)/SS.spef,TIMING_SPEF=$(PARASITICS_DIR)/SS.spef \
	    GRADE_PERIOD_PS=$(TIMING_PERIOD_PS) SLACK_THRESHOLD_PS=$(TIMING_THRESHOLD_PS))
	$(PYTHON) scripts/timing_classes.py $(TIMING_TABLES) --threshold $(TIMING_THRESHOLD_PS) \
	    --classes $(RECORD_DIR)/timing_classes.tsv --out $(RECORD_DIR)/timing_classes.rst --source "$(RECORD_SOURCE)"
	bash tests/flow/timing_classes_fault.sh $(TIMING_TABLES)

# Power by unit and part, duties and clock gating, and wire length by unit
# and net class, from a routed DEF and the sign-off output that judged it.
# Each sum must meet the sign-off's own figure, and the fault tests show
# that a damaged input fails.
RECORD_SIGNOFF ?= $(ECO_SIGNOFF_OUT)
RECORD_DEF     ?= $(FLOW_DIR)/final.def
RECORD_LEFS     = $(foreach lef,$(call SETTING,cell_lefs macro_lefs),--lef $(lef))
POWER_INPUTS    = --activity $(RECORD_SIGNOFF)/activity/activity.tcl --report $(RECORD_SIGNOFF)/report.json

.PHONY: power-record wire-record

power-record:
	@mkdir -p $(RECORD_DIR)
	$(PYTHON) scripts/power_breakdown.py --instances $(RECORD_SIGNOFF)/power/instances.tsv $(POWER_INPUTS) \
	    --limits signoff/nsv.limits.toml --def $(RECORD_DEF) $(RECORD_LEFS) \
	    --json $(RECORD_DIR)/power_breakdown.json | tee $(RECORD_DIR)/power_breakdown.txt; test $${PIPESTATUS[0]} -eq 0
	bash tests/flow/power_breakdown_fault.sh $(RECORD_SIGNOFF) --limits signoff/nsv.limits.toml \
	    --def $(RECORD_DEF) $(RECORD_LEFS)

wire-record:
	@mkdir -p $(RECORD_DIR)
	$(PYTHON) scripts/wire_breakdown.py --def $(RECORD_DEF) $(RECORD_LEFS) --report $(RECORD_SIGNOFF)/report.json \
	    --json $(RECORD_DIR)/wire_breakdown.json | tee $(RECORD_DIR)/wire_breakdown.txt; test $${PIPESTATUS[0]} -eq 0
	bash tests/flow/wire_breakdown_fault.sh $(RECORD_LEFS)

# Placed cells coloured by unit, drawn at 800 pixels. KLayout draws it, since the viewer colours
# instances only in an interactive session.
picture-units:
	@mkdir -p $(RECORD_DIR)
	@test -s $(FLOW_DIR)/10_detail_place.def || { echo "picture-units: $(FLOW_DIR)/10_detail_place.def is missing"; exit 1; }
	$(KLAYOUT_PYTHON) flow/scripts/picture_units.py --def $(FLOW_DIR)/10_detail_place.def \
	    $(foreach lef,$(call SETTING,tech_lef cell_lefs macro_lefs),--lef $(lef)) \
	    --out $(RECORD_DIR)/nsv_units_large.png --counts $(RECORD_DIR)/unit_cells.tsv
	convert $(RECORD_DIR)/nsv_units_large.png +dither -colors 32 PNG8:doc/images/nsv_units.png
