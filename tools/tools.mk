# SYNTHESIS
SYNTHESIS := gatesyn
run_synthesis = $(SYNTHESIS) tools/synth.tcl $(DESIGN) $(KIT_DIR) $(SYNTH_DIR) $(PARTITIONS) $(THREADS) \
	constraints/fdc_func.sdc '$(DEFINES)' > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

# LAYOUT
# $(call run_layout,SCRIPT,LOG)
LAYOUT := laypnr
run_layout = $(LAYOUT) -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 || { tail -20 $(2); exit 1; }

# PICTURES
# The router draws no picture, so OpenROAD renders the placed DEF off screen.
VIEWER := openroad
run_viewer = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_splash $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# SIGN-OFF
run_early = signoff run $(SIGNOFF_CONFIG) --early $(1) --out $(2) -j $(THREADS)
# $(call run_signoff,OUT,OPTIONS)
run_signoff = signoff run $(SIGNOFF_CONFIG) $(2) --out $(1) -j $(THREADS)

# HOOKS
# Layout scripts source tools/hooks/STAGE.tcl, where it exists, for settings of this tool's own.
export FLOW_HOOKS := tools/hooks
LAYOUT_HOOKS := $(wildcard tools/hooks/*.tcl)
