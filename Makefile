THREADS ?= 8
PARTITIONS ?= 6
DESIGN ?= design.json
SIGNOFF_CONFIG ?= signoff/fdc.toml

BUILD ?= build
KIT_DIR := $(BUILD)/kit
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
REPORT_DIR := $(FLOW_DIR)/reports
STAMP_DIR := $(BUILD)/stamps
SYNTH_NETLIST := $(SYNTH_DIR)/fdc.v

export KIT_DIR FLOW_DIR PARTITIONS SYNTH_NETLIST FLOW_HOME

include tools/tools.mk

RTL_FILES = $(if $(wildcard $(DESIGN)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN)))
CONSTRAINTS := $(wildcard constraints/*.sdc)
SETTINGS := flow/settings.tcl

.PHONY: all kit synth floorplan pdn scan place early picture check-floorplan test-check-floorplan \
	check-2048 test-check-2048 clean FORCE
.DELETE_ON_ERROR:

all: place

# CONTENT STAMPS
# A stage runs again when the digest of its inputs changes, whatever their dates.
# $(call content_stamp,NAME,FILES,SETTINGS)
define content_stamp
$(STAMP_DIR)/$(1).sum: FORCE $(2)
	@mkdir -p $$(@D)
	@{ echo '$(3)'; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# KIT
$(eval $(call content_stamp,kit,flow/kit_setup.sh flow/macro_gds.py,$(FLOW_HOME)))
$(KIT_DIR)/manifest.sum: $(STAMP_DIR)/kit.sum
	bash flow/kit_setup.sh $(KIT_DIR)
	cd $(KIT_DIR) && find lef lib gds macros.txt -type f | sort | xargs sha256sum > manifest.sum
kit: $(KIT_DIR)/manifest.sum

# SYNTHESIS
$(eval $(call content_stamp,synth,$(DESIGN) $(RTL_FILES) tools/synth.tcl $(CONSTRAINTS) $(KIT_DIR)/manifest.sum,$(PARTITIONS)))
$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	$(run_synthesis)
	checks/no_2048x39.sh $@
synth: $(SYNTH_NETLIST)

# FLOORPLAN
$(eval $(call content_stamp,floorplan,$(SYNTH_NETLIST) flow/floorplan.tcl $(SETTINGS) $(CONSTRAINTS),$(PARTITIONS)))
$(FLOW_DIR)/floorplan.odb: $(STAMP_DIR)/floorplan.sum
	@mkdir -p $(FLOW_DIR)
	$(call run_layout,flow/floorplan.tcl,$(FLOW_DIR)/floorplan.log)
floorplan: $(FLOW_DIR)/floorplan.odb

# POWER GRID
$(eval $(call content_stamp,pdn,$(FLOW_DIR)/floorplan.odb flow/pdn.tcl $(SETTINGS),))
$(FLOW_DIR)/pdn.odb: $(STAMP_DIR)/pdn.sum
	$(call run_layout,flow/pdn.tcl,$(FLOW_DIR)/pdn.log)
pdn: $(FLOW_DIR)/pdn.odb

# SCAN
$(eval $(call content_stamp,scan,$(FLOW_DIR)/pdn.odb flow/scan.tcl $(SETTINGS) $(CONSTRAINTS),))
$(FLOW_DIR)/scan.odb: $(STAMP_DIR)/scan.sum
	$(call run_layout,flow/scan.tcl,$(FLOW_DIR)/scan.log)
scan: $(FLOW_DIR)/scan.odb

# PLACEMENT
$(eval $(call content_stamp,place,$(FLOW_DIR)/scan.odb flow/place.tcl $(SETTINGS) $(CONSTRAINTS),))
$(FLOW_DIR)/place.odb: $(STAMP_DIR)/place.sum
	$(call run_layout,flow/place.tcl,$(FLOW_DIR)/place.log)
	checks/no_2048x39.sh $(FLOW_DIR)/place.def
place: $(FLOW_DIR)/place.odb

# EARLY SIGN-OFF
early: $(FLOW_DIR)/place.odb
	$(call run_early,$(FLOW_DIR)/place.def,$(BUILD)/signoff/fdc.early)

# CHECKS
check-floorplan: $(FLOW_DIR)/place.odb
	CHECK_DEF=$(FLOW_DIR)/place.def $(call run_layout,checks/check_floorplan.tcl,$(REPORT_DIR)/check_floorplan.log)
	@tail -n 1 $(REPORT_DIR)/check_floorplan.log

# One north-tier macro turned upside down must fail the check.
test-check-floorplan: $(FLOW_DIR)/place.odb
	@mkdir -p $(BUILD)/tmp
	awk '!done && /fakeram_256x128 \+ FIXED .* N \+ HALO/ { sub(/ N \+ HALO/, " FS + HALO"); done = 1 } { print }' \
		$(FLOW_DIR)/place.def > $(BUILD)/tmp/flipped.def
	! CHECK_DEF=$(BUILD)/tmp/flipped.def $(call run_layout,checks/check_floorplan.tcl,$(BUILD)/tmp/check_flipped.log)
	@grep -m 1 "orientation" $(BUILD)/tmp/check_flipped.log
	@echo "check-floorplan failed on the flipped macro, as it should"

check-2048: $(SYNTH_NETLIST) $(FLOW_DIR)/place.odb
	checks/no_2048x39.sh $(SYNTH_NETLIST) $(FLOW_DIR)/place.def $(wildcard $(FLOW_DIR)/*.gds)

test-check-2048:
	@mkdir -p $(BUILD)/tmp
	printf 'module bad (input clk);\n  fakeram7_2048x39 u_ram (.clk(clk));\nendmodule\n' > $(BUILD)/tmp/with_2048x39.v
	! checks/no_2048x39.sh $(BUILD)/tmp/with_2048x39.v
	! checks/no_2048x39.sh $(BUILD)/tmp/missing.v
	@echo "the 2048x39 check failed on both bad inputs, as it should"

# PICTURE
picture: $(FLOW_DIR)/place.odb
	@mkdir -p $(REPORT_DIR)
	PICTURE_DEF=$(FLOW_DIR)/place.def PICTURE_PNG=$(REPORT_DIR)/placed.png \
		$(call run_viewer,flow/picture.tcl,$(REPORT_DIR)/picture.log)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(STAMP_DIR) $(BUILD)/tmp $(BUILD)/signoff/fdc.early

FORCE:
