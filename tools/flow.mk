# ============================================================================
# flow.mk : synthesis and layout tool command lines
# ============================================================================

# Thread counts are pinned in flow/settings.tcl (8), read by both tools.
SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
VIEW_TOOL   := openroad -threads 2
EQUIVALENCE := bash tools/equivalence.sh

# laypnr's hold repair also pads the ends that meet a margin above zero,
# which at 12 ps on the routed block took 1,405 buffers against 36 with
# -hold_missed_only. The ECO stage appends these words to its hold repair.
export HOLD_REPAIR_OPTIONS := -hold_missed_only

# Synthesis: gatesyn runs tools/synth.tcl with the output folder, the include
# folders and the RTL files as its words.
define run_synth
	$(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR) "$(RTL_INCLUDES)" $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack|total negative slack|cpu)' $(SYNTH_DIR)/synth.log
	@if grep -q 'SDC-002' $(SYNTH_DIR)/synth.log; then \
	  grep 'SDC-002' $(SYNTH_DIR)/synth.log; echo "synthesis: the constraints did not all apply"; exit 1; fi
endef

# One layout stage: laypnr runs flow/scripts/$(1).tcl.
define run_stage
	@mkdir -p $(FLOW_DIR)/logs
	@echo "stage $(1)"
	@/usr/bin/time -f "$(1): %e s, %M KB" -o $(FLOW_DIR)/logs/$(1).time \
	  $(LAYOUT_TOOL) -exit flow/scripts/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	  || { grep -E 'FLOW ERROR|ERROR|Error' $(FLOW_DIR)/logs/$(1).log | tail -20; exit 1; }
	@cat $(FLOW_DIR)/logs/$(1).time
endef

# Equivalence of netlist $(1) with the RTL: eqcheck runs in folder $(2) on
# the thread count of flow/settings.tcl, guided by the synthesis stages. A
# proof still open after five minutes fails.
define run_equivalence
	DESIGN_JSON=$(DESIGN_JSON) EQUIVALENCE_BUDGET=300 $(EQUIVALENCE) $(1) $(2)
endef

# One layout script $(1) under the log name $(2), with the environment
# words $(3), for a script that runs more than once in a build.
define run_script
	@mkdir -p $(FLOW_DIR)/logs
	@echo "script $(1) as $(2)"
	@/usr/bin/time -f "$(2): %e s, %M KB" -o $(FLOW_DIR)/logs/$(2).time \
	  env $(3) $(LAYOUT_TOOL) -exit flow/scripts/$(1).tcl > $(FLOW_DIR)/logs/$(2).log 2>&1 \
	  || { grep -E 'FLOW ERROR|ERROR|Error' $(FLOW_DIR)/logs/$(2).log | tail -20; exit 1; }
	@cat $(FLOW_DIR)/logs/$(2).time
endef

# Picture of a DEF: openroad runs flow/scripts/$(1).tcl headless at 2000
# pixels, where it still draws every cell, and ImageMagick scales the image
# $(2) to 800.
define run_picture
	@mkdir -p $(FLOW_DIR)/logs
	QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -no_init -exit flow/scripts/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; }
	convert $(FLOW_DIR)/$(2)_large.png -resize 800x -colors 32 PNG8:doc/images/$(2).png
endef
