# ============================================================================
# flow.mk : synthesis and layout tool command lines
# ============================================================================

# Thread counts are pinned in flow/settings.tcl (8), read by both tools.
SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
VIEW_TOOL   := openroad -threads 2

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

# Picture of a placed DEF: openroad draws it headless at 2000 pixels, where
# it still draws every cell, and ImageMagick scales it to 800.
define run_picture
	QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -no_init -exit flow/scripts/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/picture.log; exit 1; }
	convert $(FLOW_DIR)/nsv_placed_large.png -resize 800x -colors 32 PNG8:doc/images/nsv_placed.png
endef
