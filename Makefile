THREADS ?= 8
# Cells that may stand in the GDS without a layout of their own, and macros streamed empty as black boxes,
# as regular expressions. The SRAM abstracts put supply bars 24 nm from signal pins on M4, which the deck
# counts against the block unless the macro is a black box.
GDS_ALLOW_EMPTY ?=
GDS_BLACK_BOXES ?= fake.*
comma := ,

# CONFIGURATION
# A sign-off configuration names its design description and build folder, and the description sets the
# lane count. make CONFIG=fdc_p8 builds the P = 8 derivative beside the release in build/.
CONFIG ?= fdc
SIGNOFF_CONFIG := signoff/$(CONFIG).toml
config_value = $(shell python3 flow/config_value.py $(SIGNOFF_CONFIG) $(1))
DESIGN := $(call config_value,design)
ifndef BUILD
BUILD := $(call config_value,build)
endif
DEFINES := $(call config_value,defines)
PARTITIONS := $(call config_value,partitions)
DESIGN_FILES_RAW := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN))
BUMPS_INCLUDE := $(call config_value,bumps)
BASE_BUILD := $(call config_value,base_build)
BASE_CONFIG := $(call config_value,base_config)
# The speed grade's core period in ps, which every reading of the constraints takes from the environment
FDC_CLK_PERIOD_PS := $(call config_value,clk_period_ps)
ifeq ($(FDC_CLK_PERIOD_PS),)
$(error $(SIGNOFF_CONFIG) gives no core period)
endif
SIGNOFF_OUT := $(BUILD)/signoff/$(CONFIG)

KIT_DIR := $(BUILD)/kit
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
REPORT_DIR := $(FLOW_DIR)/reports
STAMP_DIR := $(BUILD)/stamps
HANDOFF_DIR := $(BUILD)/handoff
SYNTH_NETLIST := $(SYNTH_DIR)/fdc.v

# Where the machine installs the flow scripts' platforms and the kits
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

export CONFIG KIT_DIR FLOW_DIR PARTITIONS SYNTH_NETLIST FLOW_HOME PDK_ROOT HANDOFF_DIR FDC_CLK_PERIOD_PS

include tools/tools.mk

RTL_FILES = $(if $(wildcard $(DESIGN)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN)))

# CHANGED SOURCES
# The release's RTL and tests stay as they are, so that its base layout rebuilds. A design whose description
# lists its files under build/changed takes a copy of rtl/, tb/ and tests/ with the patches of eco/ applied.
CHANGED_DIR := build/changed
CHANGED_PATCHES := $(sort $(wildcard eco/*.patch))
SOURCE := $(if $(filter $(CHANGED_DIR)/%,$(DESIGN_FILES_RAW)),$(CHANGED_DIR)/)
CONSTRAINTS := $(wildcard constraints/*.sdc)
SETTINGS := flow/settings.tcl $(wildcard flow/$(CONFIG).tcl)

.PHONY: all cases ci changed kit synth floorplan pdn scan place cts route final views early picture picture-routed \
	check-floorplan check-floorplan-final test-check-floorplan check-2048 test-check-2048 check-clock-tree check-clock-tree-cts test-check-clock-tree \
	check-slvt test-check-slvt route-gate test-route-gate hold-classes bench-figures channel-congestion kernel-read bump-feeds check-bump-feeds test-check-bump-feeds signoff signoff-run signoff-quick clean FORCE
.DELETE_ON_ERROR:

all: final views check-clock-tree check-slvt

# CONTENT STAMPS
# A stage runs again when the digest of its inputs or the core period changes, whatever their dates. Two calls of
# make may read one design's stamps at once (CI checks a base while it builds the ECO on it), so each call writes
# a file of its own until the move.
# $(call content_stamp,NAME,FILES,SETTINGS)
define content_stamp
$(STAMP_DIR)/$(1).sum: FORCE $(2)
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$.new; { echo '$(3)'; echo 'period $(FDC_CLK_PERIOD_PS)'; sha256sum $(2); } > $$$$new && \
		if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# KIT
$(eval $(call content_stamp,kit,flow/kit_setup.sh flow/macro_gds.py,$(FLOW_HOME)))
$(KIT_DIR)/manifest.sum: $(STAMP_DIR)/kit.sum
	bash flow/kit_setup.sh $(KIT_DIR)
	cd $(KIT_DIR) && find lef lib gds macros.txt -type f | sort | xargs sha256sum > manifest.sum
kit: $(KIT_DIR)/manifest.sum

# Written whenever the release's sources or the patches change, whichever design asks
# Designs that build side by side may write it at once, so each call has a file of its own until the move.
# Python's byte code, which the scan scripts leave in tests/ when they first run, is no source: counted, it
# made two designs' checks copy and patch the sources at once in the middle of a CI run (run 047).
$(CHANGED_DIR).sum: FORCE
	@mkdir -p $(@D)
	@find rtl tb tests eco -type f -not -path '*/__pycache__/*' | LC_ALL=C sort | xargs sha256sum > $@.$$$$.new; \
		if cmp -s $@.$$$$.new $@ && test -f $(CHANGED_DIR)/applied; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
$(CHANGED_DIR)/applied: $(CHANGED_DIR).sum
	rm -rf $(CHANGED_DIR) && mkdir -p $(CHANGED_DIR)
	cp -r rtl tb tests $(CHANGED_DIR)/
	for patch in $(CHANGED_PATCHES); do patch -p1 -s -d $(CHANGED_DIR) < $$patch || exit 1; done
	touch $@
$(CHANGED_DIR)/%: $(CHANGED_DIR)/applied ;
changed: $(CHANGED_DIR)/applied

# SYNTHESIS
$(eval $(call content_stamp,synth,$(DESIGN) $(RTL_FILES) $(SOURCE)rtl/fdc_partitions.vh tools/synth.tcl $(CONSTRAINTS) $(KIT_DIR)/manifest.sum,$(PARTITIONS) $(DEFINES)))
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
$(eval $(call content_stamp,pdn,$(FLOW_DIR)/floorplan.odb flow/pdn.tcl flow/pdn_grid.tcl $(SETTINGS),))
$(FLOW_DIR)/pdn.odb: $(STAMP_DIR)/pdn.sum
	$(call run_layout,flow/pdn.tcl,$(FLOW_DIR)/pdn.log)
pdn: $(FLOW_DIR)/pdn.odb

# SCAN
$(eval $(call content_stamp,scan,$(FLOW_DIR)/pdn.odb flow/scan.tcl $(SETTINGS) $(CONSTRAINTS),))
$(FLOW_DIR)/scan.odb: $(STAMP_DIR)/scan.sum
	$(call run_layout,flow/scan.tcl,$(FLOW_DIR)/scan.log)
scan: $(FLOW_DIR)/scan.odb

# PLACEMENT
# Placement puts in the spare cells and lists them, and every later stage must keep that list as it is.
SPARE_COUNT = python3 checks/spare_count.py --list $(REPORT_DIR)/spares.rpt --lef $(KIT_DIR)/lef/cells_L.lef
$(eval $(call content_stamp,place,$(FLOW_DIR)/scan.odb flow/place.tcl flow/spares.tcl $(SETTINGS) $(CONSTRAINTS),))
$(FLOW_DIR)/place.odb: $(STAMP_DIR)/place.sum
	$(call run_layout,flow/place.tcl,$(FLOW_DIR)/place.log)
	checks/no_2048x39.sh $(FLOW_DIR)/place.def
	$(SPARE_COUNT) $(FLOW_DIR)/place.def
place: $(FLOW_DIR)/place.odb

# CLOCK TREE
$(eval $(call content_stamp,cts,$(FLOW_DIR)/place.odb flow/cts.tcl $(SETTINGS) $(CONSTRAINTS) $(LAYOUT_HOOKS),))
$(FLOW_DIR)/cts.odb: $(STAMP_DIR)/cts.sum
	$(call run_layout,flow/cts.tcl,$(FLOW_DIR)/cts.log)
	$(SPARE_COUNT) $(FLOW_DIR)/cts.def
cts: $(FLOW_DIR)/cts.odb

# ROUTING
# Extracted timing of both modes at both corners follows the route, one session a mode.
$(eval $(call content_stamp,route,$(FLOW_DIR)/cts.odb flow/route.tcl flow/timing.tcl $(SETTINGS) $(CONSTRAINTS) $(LAYOUT_HOOKS),))
$(FLOW_DIR)/route.odb: $(STAMP_DIR)/route.sum
	$(call run_layout,flow/route.tcl,$(FLOW_DIR)/route.log)
	for mode in func shift; do \
		TIMING_MODE=$$mode $(call run_layout,flow/timing.tcl,$(FLOW_DIR)/timing_$$mode.log); \
	done
	checks/no_2048x39.sh $(FLOW_DIR)/final.def
	$(SPARE_COUNT) $(FLOW_DIR)/final.def

# A design whose settings set routed_eco takes its routed block through the ECO stage below.
ROUTED_ECO := $(shell grep -qs '^set routed_eco 1' flow/$(CONFIG).tcl && echo yes)
# and first through a hold repair at its ports in a session of each corner that eco_port_corners names.
ECO_PORT_CORNERS := $(shell sed -n 's/^set eco_port_corners {\(.*\)}.*/\1/p' flow/$(CONFIG).tcl)
ifeq ($(BASE_BUILD),)
route: $(FLOW_DIR)/route.odb
$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def: $(if $(ROUTED_ECO),$(FLOW_DIR)/eco.odb,$(FLOW_DIR)/route.odb) ;
endif

# ECO
# For a routed database with a few violations left: make eco, then the GDS and views take its result.
$(eval $(call content_stamp,eco,$(FLOW_DIR)/route.odb flow/eco.tcl $(if $(ECO_PORT_CORNERS),flow/eco_ports.tcl) flow/timing.tcl $(SETTINGS) $(CONSTRAINTS) $(LAYOUT_HOOKS),))
$(FLOW_DIR)/eco.odb: $(STAMP_DIR)/eco.sum
	$(if $(ECO_PORT_CORNERS),in=$(FLOW_DIR)/route.odb; cells=; for corner in $(ECO_PORT_CORNERS); do \
		ECO_PORT_CORNER=$$corner ECO_PORT_IN=$$in ECO_PORT_OUT=$(FLOW_DIR)/eco_ports_$$corner.odb \
			$(call run_layout,flow/eco_ports.tcl,$(FLOW_DIR)/eco_ports_$$corner.log) || exit 1; \
		in=$(FLOW_DIR)/eco_ports_$$corner.odb; cells="$$cells $(FLOW_DIR)/eco_ports_$$corner.cells"; \
	done; ECO_IN=$$in ECO_PORT_CELLS="$$cells" )$(call run_layout,flow/eco.tcl,$(FLOW_DIR)/eco.log)
	for mode in func shift; do \
		TIMING_MODE=$$mode $(call run_layout,flow/timing.tcl,$(FLOW_DIR)/timing_$$mode.log); \
	done
	checks/no_2048x39.sh $(FLOW_DIR)/final.def
	$(SPARE_COUNT) $(FLOW_DIR)/final.def
eco: $(FLOW_DIR)/eco.odb

# METAL-ONLY ECO
# A configuration with a base build takes its layout from the base's routed block. The spares that the patch
# names are wired in, only the nets whose pins change are routed again, and the base's folder is only read.
BASE_FLOW := $(BASE_BUILD)/flow
ECO_LOGIC := eco/read_clear.logic eco/swap_high_water.logic
ECO_PATCH := eco/metal_p6.eco
ROUTED := $(if $(BASE_BUILD),$(FLOW_DIR)/metal_eco.odb,$(if $(ROUTED_ECO),$(FLOW_DIR)/eco.odb,$(FLOW_DIR)/route.odb))
.PHONY: base eco-cones test-eco-cones eco-map check-eco-map test-check-eco-map metal-eco

ifneq ($(BASE_BUILD),)
base:
	$(MAKE) --no-print-directory CONFIG=$(BASE_CONFIG) THREADS=$(THREADS) route
$(BASE_FLOW)/final.odb $(BASE_FLOW)/final.def $(BASE_BUILD)/synth/fdc.v: base ;

$(eval $(call content_stamp,metal_eco,$(BASE_FLOW)/final.odb $(BASE_FLOW)/final.def $(ECO_PATCH) flow/metal_eco.tcl \
	flow/metal_eco_finish.tcl flow/eco_splice.py flow/timing.tcl $(SETTINGS) $(CONSTRAINTS) $(KIT_DIR)/manifest.sum,))
$(FLOW_DIR)/metal_eco.odb: $(STAMP_DIR)/metal_eco.sum
	@mkdir -p $(REPORT_DIR)
	cp $(BASE_FLOW)/final.odb $(FLOW_DIR)/base.odb
	cp $(BASE_FLOW)/final.def $(FLOW_DIR)/base.def
	cp $(BASE_FLOW)/reports/scan_chains.rpt $(REPORT_DIR)/scan_chains.rpt
	ECO_PATCH=$(ECO_PATCH) $(call run_layout,flow/metal_eco.tcl,$(FLOW_DIR)/metal_eco.log)
	python3 flow/eco_splice.py $(FLOW_DIR)/base.def $(FLOW_DIR)/metal_eco_routed.def $(FLOW_DIR)/metal_eco_nets.txt \
		$(FLOW_DIR)/metal_eco.def --report $(REPORT_DIR)/metal_eco_nets.rpt
	$(call run_layout,flow/metal_eco_finish.tcl,$(FLOW_DIR)/metal_eco_finish.log)
	for mode in func shift; do \
		TIMING_MODE=$$mode $(call run_layout,flow/timing.tcl,$(FLOW_DIR)/timing_$$mode.log); \
	done
metal-eco route: $(FLOW_DIR)/metal_eco.odb
$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def: $(FLOW_DIR)/metal_eco.odb ;
endif

# The changed registers of the new netlist against the base's routed netlist, and again with the logic patches
# applied to it, on random patterns. Without the patches every counter bit, slot_set and the output buffer's
# report registers must differ; with them nothing may. The spares' own flops are left out.
ECO_LIBERTY = $(wildcard $(KIT_DIR)/lib/*_SS.lib) $(addprefix $(KIT_DIR)/lib/,$(addsuffix .lib,$(MACROS)))
BASE_ROUTED_NETLIST = $(BUILD)/eco_base/fdc.v
$(BASE_ROUTED_NETLIST): $(BASE_FLOW)/final.odb
	@mkdir -p $(@D)
	NETLIST_ODB=$(BASE_FLOW)/final.odb NETLIST_OUT=$@ $(call run_layout,flow/netlist.tcl,$(@D)/netlist.log)

eco-cones: $(SYNTH_NETLIST) $(BASE_ROUTED_NETLIST)
	@mkdir -p $(REPORT_DIR)
	! python3 flow/eco_cones.py $(BASE_ROUTED_NETLIST) $(SYNTH_NETLIST) --liberty $(ECO_LIBERTY) \
		--report $(REPORT_DIR)/eco_cones.rpt
	@test "$$(grep -c '^differs: register u_csr.u_core.u_\(sync_errors\|empty_cycles\|relocks\|swaps_ignored\).count' \
		$(REPORT_DIR)/eco_cones.rpt)" -eq 64
	@test "$$(grep -c '^differs: register \(u_schedule.slot_set\|u_output_buffer.\(report_pair\|report_valid\|occupancy\|overflow\)\)' \
		$(REPORT_DIR)/eco_cones.rpt)" -eq 13 && test "$$(grep -c '^differs:' $(REPORT_DIR)/eco_cones.rpt)" -eq 77
	python3 flow/eco_cones.py $(BASE_ROUTED_NETLIST) $(SYNTH_NETLIST) --liberty $(ECO_LIBERTY) \
		--patch $(ECO_LOGIC) --report $(REPORT_DIR)/eco_cones_patched.rpt

# The patches without the first-bit gate of SYNC_ERRORS, or without one of slot_set's two moved pins, must
# leave that register different.
test-eco-cones: $(SYNTH_NETLIST) $(BASE_ROUTED_NETLIST)
	@mkdir -p $(BUILD)/tmp
	cat $(ECO_LOGIC) | grep -v 'sync_errors_first' > $(BUILD)/tmp/no_first_bit.logic
	! python3 flow/eco_cones.py $(BASE_ROUTED_NETLIST) $(SYNTH_NETLIST) --liberty $(ECO_LIBERTY) \
		--patch $(BUILD)/tmp/no_first_bit.logic --report $(BUILD)/tmp/eco_cones_no_first_bit.rpt
	grep -x 'differs: register u_csr.u_core.u_sync_errors.count\[0\]' $(BUILD)/tmp/eco_cones_no_first_bit.rpt
	cat $(ECO_LOGIC) | grep -v '^pin u_schedule._533_ C1 ' > $(BUILD)/tmp/one_slot_pin.logic
	! python3 flow/eco_cones.py $(BASE_ROUTED_NETLIST) $(SYNTH_NETLIST) --liberty $(ECO_LIBERTY) \
		--patch $(BUILD)/tmp/one_slot_pin.logic --report $(BUILD)/tmp/eco_cones_one_slot_pin.rpt
	grep -x 'differs: register u_schedule.slot_set' $(BUILD)/tmp/eco_cones_one_slot_pin.rpt
	@echo "eco-cones found the counter bit and slot_set that the cut patches leave changed, as it should"

# The logic patch on the nearest free spares of the base, written into eco/
eco-map: $(BASE_FLOW)/final.odb
	ECO_LOGIC='$(ECO_LOGIC)' ECO_PATCH=$(ECO_PATCH) ECO_BASE_ODB=$(BASE_FLOW)/final.odb \
		$(call run_layout,flow/eco_map.tcl,$(BUILD)/eco_map.log)

check-eco-map: $(BASE_FLOW)/final.odb
	@mkdir -p $(BUILD)/tmp
	ECO_LOGIC='$(ECO_LOGIC)' ECO_PATCH=$(BUILD)/tmp/metal_p6.eco ECO_BASE_ODB=$(BASE_FLOW)/final.odb \
		$(call run_layout,flow/eco_map.tcl,$(BUILD)/tmp/eco_map.log)
	diff -I '^#' $(ECO_PATCH) $(BUILD)/tmp/metal_p6.eco && echo "check-eco-map: PASS, the committed patch is current"

# A patch whose first gate names another spare must be found out of date.
test-check-eco-map: $(BASE_FLOW)/final.odb
	@mkdir -p $(BUILD)/tmp
	sed '0,/^use /s/^use \([a-z_]*\) spare_c[0-9]*_/use \1 spare_c999_/' $(ECO_PATCH) > $(BUILD)/tmp/metal_p6_other.eco
	! cmp -s $(ECO_PATCH) $(BUILD)/tmp/metal_p6_other.eco
	! $(MAKE) --no-print-directory check-eco-map ECO_PATCH=$(BUILD)/tmp/metal_p6_other.eco
	@echo "check-eco-map failed on the patch with another spare, as it should"

# GDS
# final.def is the route's, or the ECO's once that has run.
$(eval $(call content_stamp,gds,$(FLOW_DIR)/final.def flow/gds.py $(KIT_DIR)/manifest.sum,$(GDS_ALLOW_EMPTY) $(GDS_BLACK_BOXES)))
$(FLOW_DIR)/final.gds: $(STAMP_DIR)/gds.sum
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' GDS_BLACK_BOXES='$(GDS_BLACK_BOXES)' \
		python3 flow/gds.py $(FLOW_DIR)/final.def $(KIT_DIR) $@
	checks/no_2048x39.sh $@
final: $(ROUTED) $(FLOW_DIR)/final.gds

# HAND-OFF VIEWS
# One session a mode and corner, so that each timing view holds its own corner alone. The logs stay in a
# folder of their own, since they name this machine's paths. The model writer leaves the derates out of the
# delay arcs, though its checks carry them, so they are folded in afterwards.
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_FILES := fdc.gds fdc.lef fdc.v fdc_scan.def fdc_scan.rpt $(addsuffix .sdc,$(addprefix fdc_,$(VIEW_MODES))) \
	$(foreach corner,$(VIEW_CORNERS),fdc_$(corner).spef $(foreach mode,$(VIEW_MODES),fdc_$(mode)_$(corner).lib))
$(eval $(call content_stamp,views,$(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds $(REPORT_DIR)/scan_chains.rpt \
	flow/views.tcl flow/model_derate.py flow/scan_def.tcl flow/scan_mode.tcl checks/handoff_text.sh $(SETTINGS) $(CONSTRAINTS),))
$(HANDOFF_DIR)/fdc.lef: $(STAMP_DIR)/views.sum
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/logs
	for mode in $(VIEW_MODES); do \
		for corner in $(VIEW_CORNERS); do \
			VIEW_MODE=$$mode VIEW_CORNER=$$corner \
				$(call run_layout,flow/views.tcl,$(HANDOFF_DIR)/logs/views_$${mode}_$$corner.log) || exit 1; \
			python3 flow/model_derate.py $(HANDOFF_DIR)/fdc_$${mode}_$$corner.lib --sdc constraints/fdc_common.sdc \
				|| exit 1; \
		done; \
	done
	SCAN_SOURCE=$(FLOW_DIR)/final.odb SCAN_STITCHED=$(REPORT_DIR)/scan_chains.rpt \
		SCAN_DEF=$(HANDOFF_DIR)/fdc_scan.def SCAN_REPORT=$(HANDOFF_DIR)/fdc_scan.rpt \
		$(call run_layout,flow/scan_def.tcl,$(HANDOFF_DIR)/logs/scan_def.log)
	@grep "scan-def: PASS" $(HANDOFF_DIR)/logs/scan_def.log
	cp $(FLOW_DIR)/final.gds $(HANDOFF_DIR)/fdc.gds
	cd $(HANDOFF_DIR) && ls $(VIEW_FILES) > /dev/null
	bash checks/handoff_text.sh $(HANDOFF_DIR)
views: $(HANDOFF_DIR)/fdc.lef

# A chain with one scan input cut, and a missing database, must fail the tracing. A constraint file that
# sources a script, a netlist with a local path and a missing folder must fail the text check.
VIEWS_TEST_DIR ?= $(BUILD)/tmp/views
.PHONY: test-scan-def test-check-handoff
test-scan-def: $(ROUTED)
	@mkdir -p $(VIEWS_TEST_DIR)
	awk '/^NETS / { nets = 1 } nets && !done && sub(/ \( [^ ]+ SI \)/, "") { done = 1 } { print }' \
		$(FLOW_DIR)/final.def > $(VIEWS_TEST_DIR)/cut_link.def
	! SCAN_SOURCE=$(VIEWS_TEST_DIR)/cut_link.def SCAN_STITCHED=$(REPORT_DIR)/scan_chains.rpt \
		SCAN_DEF=$(VIEWS_TEST_DIR)/cut_link_scan.def SCAN_REPORT=$(VIEWS_TEST_DIR)/cut_link_scan.rpt \
		$(call run_layout,flow/scan_def.tcl,$(VIEWS_TEST_DIR)/scan_def_cut.log)
	@grep "scan-def: FAIL" $(VIEWS_TEST_DIR)/scan_def_cut.log
	! SCAN_SOURCE=$(VIEWS_TEST_DIR)/missing.odb SCAN_STITCHED=$(REPORT_DIR)/scan_chains.rpt \
		SCAN_DEF=$(VIEWS_TEST_DIR)/missing_scan.def SCAN_REPORT=$(VIEWS_TEST_DIR)/missing_scan.rpt \
		$(call run_layout,flow/scan_def.tcl,$(VIEWS_TEST_DIR)/scan_def_missing.log)
	@grep "scan-def: FAIL" $(VIEWS_TEST_DIR)/scan_def_missing.log
	@echo "the scan DEF failed on the cut chain and on the missing database, as it should"

test-check-handoff: $(HANDOFF_DIR)/fdc.lef
	@rm -rf $(VIEWS_TEST_DIR)/sourcing $(VIEWS_TEST_DIR)/local_path
	@mkdir -p $(VIEWS_TEST_DIR)/sourcing $(VIEWS_TEST_DIR)/local_path
	{ echo "source /opt/signoff/sdc.tcl"; cat $(HANDOFF_DIR)/fdc_func.sdc; } > $(VIEWS_TEST_DIR)/sourcing/fdc_func.sdc
	! bash checks/handoff_text.sh $(VIEWS_TEST_DIR)/sourcing
	{ echo "// written from /work/build/fdc.v"; head -n 20 $(HANDOFF_DIR)/fdc.v; } > $(VIEWS_TEST_DIR)/local_path/fdc.v
	! bash checks/handoff_text.sh $(VIEWS_TEST_DIR)/local_path
	! bash checks/handoff_text.sh $(VIEWS_TEST_DIR)/missing
	@echo "the hand-off text check failed on the sourcing SDC, the local path and the missing folder, as it should"

# EARLY SIGN-OFF
early: $(FLOW_DIR)/place.odb
	$(call run_early,$(FLOW_DIR)/place.def,$(SIGNOFF_OUT).early)

# CHECKS
check-floorplan: $(FLOW_DIR)/place.odb
	CHECK_DEF=$(FLOW_DIR)/place.def $(call run_layout,checks/check_floorplan.tcl,$(REPORT_DIR)/check_floorplan.log)
	@tail -n 1 $(REPORT_DIR)/check_floorplan.log

# The routed block against the same rules, fill left out of the utilization
check-floorplan-final: $(ROUTED)
	CHECK_DEF=$(FLOW_DIR)/final.def $(call run_layout,checks/check_floorplan.tcl,$(REPORT_DIR)/check_floorplan_final.log)
	@tail -n 1 $(REPORT_DIR)/check_floorplan_final.log

# One north-tier macro turned upside down must fail the check.
test-check-floorplan: $(FLOW_DIR)/place.odb
	@mkdir -p $(BUILD)/tmp
	awk '!done && /fakeram_256x128 \+ FIXED .* N \+ HALO/ { sub(/ N \+ HALO/, " FS + HALO"); done = 1 } { print }' \
		$(FLOW_DIR)/place.def > $(BUILD)/tmp/flipped.def
	! CHECK_DEF=$(BUILD)/tmp/flipped.def $(call run_layout,checks/check_floorplan.tcl,$(BUILD)/tmp/check_flipped.log)
	@grep -m 1 "orientation" $(BUILD)/tmp/check_flipped.log
	@echo "check-floorplan failed on the flipped macro, as it should"

# A west field made fuller than its limit (two lanes counted in it) must stop the floorplan.
.PHONY: test-floorplan-fields test-channel-mouths
test-floorplan-fields: $(SYNTH_NETLIST) $(KIT_DIR)/manifest.sum
	@rm -rf $(BUILD)/tmp/floorplan_fields && mkdir -p $(BUILD)/tmp/floorplan_fields
	! FLOW_DIR=$(BUILD)/tmp/floorplan_fields FLOW_SETTINGS_TEST=tests/floorplan/west_overfull.tcl \
		$(call run_layout,flow/floorplan.tcl,$(BUILD)/tmp/floorplan_fields/floorplan.log)
	grep 'floorplan: fuller than 70%: west' $(BUILD)/tmp/floorplan_fields/floorplan.log
	@echo "the floorplan stopped on the overfull west field, as it should"

# The channel mouths that the spares and the congestion report take must face the band at each stacked column:
# with the band-side macro of the north register file column raised 20 um, the west channel's mouth must move.
test-channel-mouths: $(FLOW_DIR)/place.odb
	@mkdir -p $(BUILD)/tmp/mouths
	MOUTHS_DEF=$(FLOW_DIR)/place.def $(call run_layout,tests/floorplan/mouths.tcl,$(BUILD)/tmp/mouths/placed.log)
	grep '^mouth ' $(BUILD)/tmp/mouths/placed.log
	awk '/^ *- u_split\.u_reorder\.u_macro .* FIXED \(/ { $$8 += 20000 } { print }' $(FLOW_DIR)/place.def \
		> $(BUILD)/tmp/mouths/split_raised.def
	! cmp -s $(FLOW_DIR)/place.def $(BUILD)/tmp/mouths/split_raised.def
	MOUTHS_DEF=$(BUILD)/tmp/mouths/split_raised.def \
		$(call run_layout,tests/floorplan/mouths.tcl,$(BUILD)/tmp/mouths/split_raised.log)
	grep '^mouth north .*u_input_window.*|.*u_fft_forward' $(BUILD)/tmp/mouths/placed.log > $(BUILD)/tmp/mouths/placed.west
	grep '^mouth north .*u_input_window.*|.*u_fft_forward' $(BUILD)/tmp/mouths/split_raised.log \
		> $(BUILD)/tmp/mouths/split_raised.west
	cat $(BUILD)/tmp/mouths/placed.west $(BUILD)/tmp/mouths/split_raised.west
	! cmp -s $(BUILD)/tmp/mouths/placed.west $(BUILD)/tmp/mouths/split_raised.west
	! MOUTHS_DEF=$(BUILD)/tmp/mouths/missing.def $(call run_layout,tests/floorplan/mouths.tcl,$(BUILD)/tmp/mouths/missing.log)
	@echo "the west channel's mouth moved with the register file at the band, and a missing DEF failed, as they should"

check-clock-tree: $(ROUTED)
	CHECK_DEF=$(FLOW_DIR)/final.def CHECK_SPEF=$(FLOW_DIR)/final_%s.spef \
		$(call run_layout,checks/clock_tree.tcl,$(REPORT_DIR)/check_clock_tree.log)
	@grep "check-clock-tree: [A-Z]" $(REPORT_DIR)/check_clock_tree.log

# The same measure at the tree stage, on placement estimates, before routing
check-clock-tree-cts: $(FLOW_DIR)/cts.odb
	CHECK_ODB=$(FLOW_DIR)/cts.odb CHECK_SPEF=placement \
		$(call run_layout,checks/clock_tree.tcl,$(REPORT_DIR)/check_clock_tree_cts.log)
	@grep "check-clock-tree: [A-Z]" $(REPORT_DIR)/check_clock_tree_cts.log

# A tree whose leaf buffers in the east half are cut to the smallest size must fail the check.
test-check-clock-tree: $(ROUTED)
	@mkdir -p $(BUILD)/tmp
	awk '/^DIEAREA/ { east = $$7 / 2 } \
		/^ *- clkbuf_leaf_/ && match($$0, /PLACED \( [0-9]+/) && substr($$0, RSTART + 9, RLENGTH - 9) > east { \
			sub(/ BUFx[0-9]+f?_ASAP7_75t_L /, " BUFx2_ASAP7_75t_L ") } { print }' \
		$(FLOW_DIR)/final.def > $(BUILD)/tmp/slow_leaves.def
	! CHECK_DEF=$(BUILD)/tmp/slow_leaves.def CHECK_SPEF=$(FLOW_DIR)/final_%s.spef \
		$(call run_layout,checks/clock_tree.tcl,$(BUILD)/tmp/check_slow_leaves.log)
	@grep "check-clock-tree: FAIL SS" $(BUILD)/tmp/check_slow_leaves.log
	! CHECK_DEF=$(BUILD)/tmp/missing.def CHECK_SPEF=$(FLOW_DIR)/final_%s.spef \
		$(call run_layout,checks/clock_tree.tcl,$(BUILD)/tmp/check_missing_def.log)
	@echo "check-clock-tree failed on the slow leaves and on the missing DEF, as it should"

check-slvt: $(HANDOFF_DIR)/fdc.lef
	tclsh checks/slvt_share.tcl $(HANDOFF_DIR)/fdc.v

# The final netlist with every LVT cell turned SLVT must fail the check.
test-check-slvt: $(HANDOFF_DIR)/fdc.lef
	@mkdir -p $(BUILD)/tmp
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(HANDOFF_DIR)/fdc.v > $(BUILD)/tmp/all_slvt.v
	! tclsh checks/slvt_share.tcl $(BUILD)/tmp/all_slvt.v
	! tclsh checks/slvt_share.tcl $(BUILD)/tmp/missing.v
	@echo "check-slvt failed on the all-SLVT netlist and on the missing one, as it should"

# SPARE CELLS
.PHONY: check-spares test-check-spares spare-distance test-spare-distance picture-spares
ifeq ($(BASE_BUILD),)
check-spares: $(ROUTED)
	for stage in place cts final; do $(SPARE_COUNT) $(FLOW_DIR)/$$stage.def || exit 1; done
else
# After the metal-only change exactly the spares that the patch uses are wired in.
check-spares: $(ROUTED)
	python3 checks/spare_count.py --list $(BASE_FLOW)/reports/spares.rpt --lef $(KIT_DIR)/lef/cells_L.lef \
		--used $(ECO_PATCH) $(FLOW_DIR)/final.def
endif

# One spare taken out and one inverter made larger, and a missing DEF, must fail the count.
test-check-spares: $(FLOW_DIR)/place.odb
	@mkdir -p $(BUILD)/tmp
	awk '!removed && /^ *- spare_c[0-9]+_nand2_0 / { removed = 1; next } \
		!resized && /^ *- spare_c[0-9]+_inv_0 / { resized = sub(/ INVx2_ASAP7_75t_L /, " INVx4_ASAP7_75t_L ") } { print }' \
		$(FLOW_DIR)/place.def > $(BUILD)/tmp/spares_changed.def
	! $(SPARE_COUNT) $(BUILD)/tmp/spares_changed.def > $(BUILD)/tmp/check_spares_changed.log
	@grep "1 removed" $(BUILD)/tmp/check_spares_changed.log
	@grep "1 resized" $(BUILD)/tmp/check_spares_changed.log
	! $(SPARE_COUNT) $(BUILD)/tmp/missing.def
	@echo "check-spares failed on the removed and the resized spare and on the missing DEF, as it should"

# Nearest spare of each type from every standard cell of the routed block
SPARE_DISTANCE = python3 checks/spare_distance.py --lef $(KIT_DIR)/lef/cells_L.lef --lef $(KIT_DIR)/lef/cells_SL.lef
spare-distance: $(ROUTED)
	$(SPARE_DISTANCE) $(FLOW_DIR)/final.def --out $(REPORT_DIR)/spare_distance.rpt

# The routed block without the spares of its west quarter, and a missing DEF, must fail the check.
test-spare-distance: $(ROUTED)
	@mkdir -p $(BUILD)/tmp
	awk '/^DIEAREA/ { west = $$7 / 4 } \
		/^ *- spare_/ && match($$0, /(PLACED|FIXED) \( [0-9]+/) && split(substr($$0, RSTART, RLENGTH), field) \
		&& field[3] + 0 < west { next } { print }' \
		$(FLOW_DIR)/final.def > $(BUILD)/tmp/spares_west_gone.def
	! $(SPARE_DISTANCE) $(BUILD)/tmp/spares_west_gone.def > $(BUILD)/tmp/spare_distance_west_gone.log
	@grep "spare-distance: FAIL" $(BUILD)/tmp/spare_distance_west_gone.log
	! $(SPARE_DISTANCE) $(BUILD)/tmp/missing.def
	@echo "spare-distance failed without the west quarter's spares and on the missing DEF, as it should"

# The routed block with its spares marked, into runs/ (spares.png, spares_p8.png)
SPARES_PICTURE := runs/$(patsubst fdc%,spares%,$(CONFIG:fdc_base=fdc)).png
picture-spares: $(ROUTED)
	@mkdir -p $(REPORT_DIR)
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$(SPARES_PICTURE) PICTURE_WIDTH=600 \
		$(call run_viewer,flow/picture_spares.tcl,$(REPORT_DIR)/picture_spares.log)

check-2048: $(SYNTH_NETLIST) $(ROUTED)
	checks/no_2048x39.sh $(SYNTH_NETLIST) $(FLOW_DIR)/final.def $(wildcard $(FLOW_DIR)/*.gds)

# A netlist, a DEF and a GDS that each hold one 2048x39, and a missing file, must each fail the check.
test-check-2048:
	@mkdir -p $(BUILD)/tmp
	printf 'module bad (input clk);\n  fakeram7_2048x39 u_ram (.clk(clk));\nendmodule\n' > $(BUILD)/tmp/with_2048x39.v
	printf 'DESIGN bad ;\nCOMPONENTS 1 ;\n    - u_ram fakeram7_2048x39 + PLACED ( 0 0 ) N ;\nEND COMPONENTS\nEND DESIGN\n' \
		> $(BUILD)/tmp/with_2048x39.def
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); top = layout.create_cell("bad"); \
		top.insert(db.CellInstArray(layout.create_cell("fakeram7_2048x39").cell_index(), db.Trans())); layout.write(sys.argv[1])' \
		$(BUILD)/tmp/with_2048x39.gds
	! checks/no_2048x39.sh $(BUILD)/tmp/with_2048x39.v
	! checks/no_2048x39.sh $(BUILD)/tmp/with_2048x39.def
	! checks/no_2048x39.sh $(BUILD)/tmp/with_2048x39.gds
	! checks/no_2048x39.sh $(BUILD)/tmp/missing.v
	@echo "the 2048x39 check failed on the netlist, the DEF, the GDS and the missing file, as it should"

# BUMP FEEDS
# The sign-off's supply feed points follow the M9 straps of the routed block: the committed include must equal
# a fresh one.
bump-feeds: $(ROUTED)
	@test -z "$(SHARED_FOOTPRINT)" || { echo "bump-feeds: $(CONFIG) keeps another release's \
		footprint and shares its $(BUMPS_INCLUDE), which is written from that release alone"; exit 1; }
	python3 flow/bump_feeds.py $(FLOW_DIR)/final.def -o $(BUMPS_INCLUDE)

check-bump-feeds: $(ROUTED)
	bash checks/bump_feeds.sh $(FLOW_DIR)/final.def $(BUILD)/bumps $(BUMPS_INCLUDE)

# The VDD straps on M9 moved 2 um east, and a missing DEF, must fail the check.
test-check-bump-feeds: $(ROUTED)
	@mkdir -p $(BUILD)/tmp
	awk '/^SPECIALNETS/ { s = 1 } /^END SPECIALNETS/ { s = 0 } s && $$1 == "-" { net = $$2 } \
		s && net == "VDD" && $$2 == "M9" && /SHAPE STRIPE/ { $$8 += 2000; $$12 += 2000 } { print }' \
		$(FLOW_DIR)/final.def > $(BUILD)/tmp/vdd_moved.def
	! bash checks/bump_feeds.sh $(BUILD)/tmp/vdd_moved.def $(BUILD)/tmp/bumps $(BUMPS_INCLUDE) > $(BUILD)/tmp/check_bumps_moved.log 2>&1
	@grep "bump feeds: FAIL" $(BUILD)/tmp/check_bumps_moved.log
	! bash checks/bump_feeds.sh $(BUILD)/tmp/missing.def $(BUILD)/tmp/bumps $(BUMPS_INCLUDE)
	@echo "check-bump-feeds failed on the moved straps and on the missing DEF, as it should"

# FOOTPRINT
# A speed grade shares the footprint of the release that FOOTPRINT_CONFIG names: its abstract must equal that
# release's in outline, signal pins and supply straps, and its feed points the shared include.
FOOTPRINT_CONFIG ?= fdc
FOOTPRINT_REFERENCE = $(shell python3 flow/config_value.py signoff/$(FOOTPRINT_CONFIG).toml build)/handoff/fdc.lef
.PHONY: footprint check-footprint test-check-footprint

# The footprint file from the shared release's routed DEF
footprint:
	$(MAKE) --no-print-directory CONFIG=$(FOOTPRINT_CONFIG) THREADS=$(THREADS) route
	python3 flow/footprint.py $(dir $(FOOTPRINT_REFERENCE))../flow/final.def -o flow/footprint_p6.tcl

check-footprint: $(HANDOFF_DIR)/fdc.lef check-bump-feeds
	$(MAKE) --no-print-directory CONFIG=$(FOOTPRINT_CONFIG) THREADS=$(THREADS) views
	python3 checks/footprint.py $(FOOTPRINT_REFERENCE) $(HANDOFF_DIR)/fdc.lef

# One signal pin moved by a track, one VDD strap moved by 2 um, and a missing abstract must each fail.
test-check-footprint: $(HANDOFF_DIR)/fdc.lef
	@mkdir -p $(BUILD)/tmp
	$(MAKE) --no-print-directory CONFIG=$(FOOTPRINT_CONFIG) THREADS=$(THREADS) views
	awk '/^  PIN in_valid$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 0.144; $$4 += 0.144; pin = 0 } { print }' \
		$(HANDOFF_DIR)/fdc.lef > $(BUILD)/tmp/pin_moved.lef
	! python3 checks/footprint.py $(FOOTPRINT_REFERENCE) $(BUILD)/tmp/pin_moved.lef > $(BUILD)/tmp/footprint_pin.log
	@grep "pin in_valid shapes" $(BUILD)/tmp/footprint_pin.log
	awk '/^  PIN VDD$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 2; $$4 += 2; pin = 0 } { print }' \
		$(HANDOFF_DIR)/fdc.lef > $(BUILD)/tmp/strap_moved.lef
	! python3 checks/footprint.py $(FOOTPRINT_REFERENCE) $(BUILD)/tmp/strap_moved.lef > $(BUILD)/tmp/footprint_strap.log
	@grep "VDD: strap .* missing" $(BUILD)/tmp/footprint_strap.log
	! python3 checks/footprint.py $(FOOTPRINT_REFERENCE) $(BUILD)/tmp/missing.lef
	@echo "check-footprint failed on the moved pin, the moved strap and the missing abstract, as it should"

# STATIC DROP BEFORE PLACEMENT
# This configuration's grid under the placed cells of the release named by GRID_CELLS_CONFIG, fed at the feed
# points of the bump include, against that release's own grid
GRID_CELLS_CONFIG ?= fdc_base
GRID_CELLS_ODB = $(shell python3 flow/config_value.py signoff/$(GRID_CELLS_CONFIG).toml build)/flow/place.odb
.PHONY: grid-drop
grid-drop:
	$(MAKE) --no-print-directory CONFIG=$(GRID_CELLS_CONFIG) THREADS=$(THREADS) place
	@mkdir -p $(REPORT_DIR)
	python3 flow/feed_sources.py $(BUMPS_INCLUDE) $(BUILD)/grid_sources --volts VDD=0.7 --volts VSS=0
	GRID_CELLS_ODB=$(GRID_CELLS_ODB) GRID_SOURCES=$(BUILD)/grid_sources \
		GRID_CELLS_PERIOD_PS=$(shell python3 flow/config_value.py signoff/$(GRID_CELLS_CONFIG).toml clk_period_ps) \
		GRID_MACRO_MW="$(call config_value,macro_mw)" $(call run_layout,flow/grid_drop.tcl,$(REPORT_DIR)/grid_drop.log)
	@cat $(REPORT_DIR)/grid_drop.rpt

# ROUTE GATE
# Router markers or negative slack of the routed block fail unless signoff/pending lists them.
route-gate: $(ROUTED)
	bash checks/route_gate.sh $(REPORT_DIR) $(CONFIG)

test-route-gate: $(ROUTED)
	@rm -rf $(BUILD)/tmp/gate && mkdir -p $(BUILD)/tmp/gate
	cp $(REPORT_DIR)/route_drc.rpt $(REPORT_DIR)/final_func_timing.rpt $(REPORT_DIR)/final_shift_timing.rpt $(BUILD)/tmp/gate/
	sed -i 's/^hold_FF_wns_ps .*/hold_FF_wns_ps -3.0/' $(BUILD)/tmp/gate/final_func_timing.rpt
	! bash checks/route_gate.sh $(BUILD)/tmp/gate $(CONFIG)
	rm $(BUILD)/tmp/gate/final_shift_timing.rpt
	! bash checks/route_gate.sh $(BUILD)/tmp/gate $(CONFIG)
	@echo "the route gate failed on a negative hold and on a missing report, as it should"

# CHECKSUMS
# Every released design, and the base that the ECO'd release is built on, keeps the checksums of its synthesized
# netlist, routed DEF and GDS in runs/CONFIG.sha256: a rebuild from the committed files must give the same bytes.
CHECKSUM_FILE := runs/$(CONFIG).sha256
CHECKSUM_FILES := synth/fdc.v flow/final.def flow/final.gds
.PHONY: checksums check-checksums test-check-checksums
checksums: $(SYNTH_NETLIST) $(FLOW_DIR)/final.gds
	cd $(BUILD) && sha256sum $(CHECKSUM_FILES) > $(CURDIR)/$(CHECKSUM_FILE)

check-checksums: $(SYNTH_NETLIST) $(FLOW_DIR)/final.gds
	@test -f $(CHECKSUM_FILE) || { echo "check-checksums: no $(CHECKSUM_FILE)"; exit 1; }
	cd $(BUILD) && sha256sum --check --strict $(CURDIR)/$(CHECKSUM_FILE)
	@echo "check-checksums: PASS, $(BUILD) equals $(CHECKSUM_FILE)"

# One changed byte in a copy of the routed DEF, and a missing GDS, must fail the comparison.
test-check-checksums: $(SYNTH_NETLIST) $(FLOW_DIR)/final.gds
	@rm -rf $(BUILD)/tmp/checksums && mkdir -p $(BUILD)/tmp/checksums/synth $(BUILD)/tmp/checksums/flow
	cp $(SYNTH_NETLIST) $(BUILD)/tmp/checksums/synth/fdc.v
	sed '0,/^DIEAREA/s/^DIEAREA ( 0 0 )/DIEAREA ( 0 1 )/' $(FLOW_DIR)/final.def > $(BUILD)/tmp/checksums/flow/final.def
	! cmp -s $(FLOW_DIR)/final.def $(BUILD)/tmp/checksums/flow/final.def
	! { cd $(BUILD)/tmp/checksums && sha256sum --check --strict $(CURDIR)/$(CHECKSUM_FILE); }
	@echo "check-checksums failed on the changed DEF and the missing GDS, as it should"

# SIGN-OFF
# The command's whole run, then the project's own checks of what it does not measure.
SHARED_FOOTPRINT := $(shell grep -qs '^set footprint ' flow/$(CONFIG).tcl && echo yes)
OWN_CHECKS := check-floorplan-final check-clock-tree check-slvt check-2048 check-bump-feeds route-gate scan-sim four-state four-state-routed \
	equivalence check-spares spare-distance check-models $(if $(BASE_BUILD),eco-cones check-eco-map counters-on-base) \
	$(if $(SHARED_FOOTPRINT),check-footprint)

signoff: signoff-run
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) hold-classes $(if $(BASE_BUILD),,hold-padding) bench-figures power-groups

# Latency, throughput and high-water marks of the bench on the RTL, the synthesized and the routed netlists
bench-figures:
	bash checks/bench_figures.sh $(SIGNOFF_OUT)

# SIGNOFF_OPTIONS=--record renews runs/signoff.csv, for a new configuration or after a change that moves it.
SIGNOFF_OPTIONS ?=
signoff-run: $(SYNTH_NETLIST) $(FLOW_DIR)/final.gds views
	$(call run_signoff,$(SIGNOFF_OUT),$(SIGNOFF_OPTIONS))

signoff-quick: $(ROUTED)
	$(call run_signoff,$(SIGNOFF_OUT).quick,--only slack$(comma)electrical)

# CHANNELS AND KERNEL READ
# Global-route use at the mouth of every macro channel, from the tree's database
channel-congestion: $(FLOW_DIR)/cts.odb
	$(call run_layout,flow/channel_congestion.tcl,$(REPORT_DIR)/channel_congestion.log)
	@cat $(REPORT_DIR)/channel_congestion.rpt

# Slack at SS of each lane's kernel read, from macro to multiplier register, on the placed database
kernel-read: $(FLOW_DIR)/place.odb
	$(call run_layout,flow/kernel_read.tcl,$(REPORT_DIR)/kernel_read.log)
	@cat $(REPORT_DIR)/kernel_read.rpt

# UTILIZATION AND FIELDS
# Placed cells and macros over the core, and each field's cells over its free rows, after each stage
FIELD_STAGES ?= place cts final
FIELD_LEFS = $(addprefix --lef $(KIT_DIR)/lef/,cells_L.lef cells_SL.lef $(addsuffix .lef,$(MACROS)))
.PHONY: field-density test-field-density
field-density: $(ROUTED)
	python3 checks/field_density.py $(foreach stage,$(FIELD_STAGES),$(stage)=$(FLOW_DIR)/$(stage).def) $(FIELD_LEFS) \
		--out $(REPORT_DIR)/field_density.rpt

# A placement without its lane macros, one with a line that does not read, and a missing DEF must each fail.
test-field-density: $(FLOW_DIR)/place.odb
	@mkdir -p $(BUILD)/tmp/fields
	grep -v '^ *- gen_lane.*u_set_[ab]\.u_macro ' $(FLOW_DIR)/place.def > $(BUILD)/tmp/fields/no_lanes.def
	! python3 checks/field_density.py place=$(BUILD)/tmp/fields/no_lanes.def $(FIELD_LEFS) > $(BUILD)/tmp/fields/no_lanes.log
	grep 'field-density: FAIL .* no lane macro' $(BUILD)/tmp/fields/no_lanes.log
	awk '!done && /^ *- .* \+ PLACED/ { sub(/\+ PLACED \(/, "+ PLACED ("); sub(/ \) /, " "); done = 1 } { print }' \
		$(FLOW_DIR)/place.def > $(BUILD)/tmp/fields/garbled.def
	! python3 checks/field_density.py place=$(BUILD)/tmp/fields/garbled.def $(FIELD_LEFS) > $(BUILD)/tmp/fields/garbled.log
	grep 'field-density: FAIL .* cannot read the component line' $(BUILD)/tmp/fields/garbled.log
	! python3 checks/field_density.py place=$(BUILD)/tmp/fields/missing.def $(FIELD_LEFS)
	@echo "field-density failed without the lane macros, on the unread line and on the missing DEF, as it should"

# SETUP BY CLASS BEFORE THE TREE
# The worst setup at SS of each class of path on the placed block and on global routes of the tree's database
.PHONY: path-classes
path-classes: $(FLOW_DIR)/cts.odb
	for stage in place groute; do \
		PATHS_STAGE=$$stage $(call run_layout,flow/path_classes.tcl,$(REPORT_DIR)/path_classes_$$stage.log) || exit 1; \
	done
	@head -n 12 $(REPORT_DIR)/path_classes_place.rpt $(REPORT_DIR)/path_classes_groute.rpt

# HOLD BY CLASS
# Worst hold at FF of each class of path, one session a mode
hold-classes: $(ROUTED)
	for mode in func shift; do \
		TIMING_MODE=$$mode $(call run_layout,flow/hold_classes.tcl,$(REPORT_DIR)/hold_classes_$$mode.log); \
	done
	@cat $(REPORT_DIR)/hold_classes_func.rpt $(REPORT_DIR)/hold_classes_shift.rpt

# PORT TIMING BY CORNER
# Worst setup and hold of each group of ports, one session a corner as sign-off times them, and then the flow's
# corners together in one session as its repairs see them, on the stage that PORT_STAGE names (final by default)
PORT_STAGE ?= final
PORT_CORNERS ?= SS TT FF
PORT_TOGETHER ?= SS FF
.PHONY: port-timing
port-timing: $(if $(filter final,$(PORT_STAGE)),$(ROUTED),$(FLOW_DIR)/$(PORT_STAGE).odb)
	for mode in func shift; do \
		for corner in $(PORT_CORNERS); do \
			TIMING_MODE=$$mode PORT_STAGE=$(PORT_STAGE) PORT_CORNER=$$corner \
				$(call run_layout,flow/port_timing.tcl,$(REPORT_DIR)/port_timing_$(PORT_STAGE)_$${mode}_$$corner.log) || exit 1; \
		done; \
		TIMING_MODE=$$mode PORT_STAGE=$(PORT_STAGE) PORT_CORNER="$(PORT_TOGETHER)" \
			$(call run_layout,flow/port_timing.tcl,$(REPORT_DIR)/port_timing_$(PORT_STAGE)_$${mode}_together.log) || exit 1; \
	done
	@cat $(foreach mode,func shift,$(foreach corner,$(PORT_CORNERS) $(subst $(eval) ,_,$(PORT_TOGETHER)),\
		$(REPORT_DIR)/port_timing_$(PORT_STAGE)_$(mode)_$(corner).rpt))

# The port timing above beside a sign-off run's, group by group; PORT_SIGNOFF names the run's timing folder. A
# hold slack that differs by more than 3 ps fails.
PORT_SIGNOFF ?= $(SIGNOFF_OUT)/timing
.PHONY: port-table test-port-table
port-table:
	python3 checks/port_table.py --flow $(REPORT_DIR) --signoff $(PORT_SIGNOFF) --out $(REPORT_DIR)/port_table.rpt

# A flow report with one hold slack 10 ps better, one with a line that does not read, and a missing report
# must each fail.
test-port-table:
	@rm -rf $(BUILD)/tmp/port_table && mkdir -p $(BUILD)/tmp/port_table/better $(BUILD)/tmp/port_table/garbled
	for mode in func shift; do for corner in SS TT FF; do \
		cp $(REPORT_DIR)/port_timing_final_$${mode}_$$corner.rpt $(BUILD)/tmp/port_table/better/ || exit 1; \
		cp $(REPORT_DIR)/port_timing_final_$${mode}_$$corner.rpt $(BUILD)/tmp/port_table/garbled/ || exit 1; \
	done; done
	python3 checks/port_table.py --flow $(REPORT_DIR) --signoff $(PORT_SIGNOFF) --within 9 > $(BUILD)/tmp/port_table/base.log \
		|| true
	grep '^port-table: ' $(BUILD)/tmp/port_table/base.log
	! grep '^port-table: .*func FF sample inputs hold' $(BUILD)/tmp/port_table/base.log
	awk '/^sample inputs +hold +FF/ { $$5 = sprintf("%.1f", $$5 + 10) } { print }' $(REPORT_DIR)/port_timing_final_func_FF.rpt \
		> $(BUILD)/tmp/port_table/better/port_timing_final_func_FF.rpt
	! python3 checks/port_table.py --flow $(BUILD)/tmp/port_table/better --signoff $(PORT_SIGNOFF) --within 9 \
		> $(BUILD)/tmp/port_table/better.log
	grep '^port-table: FAIL.*func FF sample inputs hold' $(BUILD)/tmp/port_table/better.log
	sed -i '2s/ ps / ps? /' $(BUILD)/tmp/port_table/garbled/port_timing_final_func_SS.rpt
	! python3 checks/port_table.py --flow $(BUILD)/tmp/port_table/garbled --signoff $(PORT_SIGNOFF) --within 1000 \
		> $(BUILD)/tmp/port_table/garbled.log
	grep 'port-table: FAIL .* cannot read the line' $(BUILD)/tmp/port_table/garbled.log
	! python3 checks/port_table.py --flow $(BUILD)/tmp/port_table/missing --signoff $(PORT_SIGNOFF)
	@echo "port-table failed on the better hold, the unread line and the missing report, as it should"

# MACRO GATES
# Clock-gating setup and hold at the gates that drive macro clock pins, one session a stage, mode and corner
GATE_STAGES ?= place cts final
GATE_CORNERS ?= SS TT FF
.PHONY: gate-checks
gate-checks: $(addprefix $(FLOW_DIR)/,$(addsuffix .odb,$(GATE_STAGES)))
	for stage in $(GATE_STAGES); do for mode in func shift; do for corner in $(GATE_CORNERS); do \
		GATE_STAGE=$$stage TIMING_MODE=$$mode GATE_CORNER=$$corner \
			$(call run_layout,flow/gate_checks.tcl,$(REPORT_DIR)/gate_checks_$${stage}_$${mode}_$$corner.log) || exit 1; \
	done; done; done
	@cat $(foreach stage,$(GATE_STAGES),$(foreach mode,func shift,$(foreach corner,$(GATE_CORNERS),\
		$(REPORT_DIR)/gate_checks_$(stage)_$(mode)_$(corner).rpt)))

# Release 1.2's routed block, whose macros have no gates, must fail the check.
GATE_CHECK_UNGATED ?= fdc
.PHONY: test-gate-checks
test-gate-checks:
	@mkdir -p $(BUILD)/tmp/gate_checks
	! GATE_STAGE=final TIMING_MODE=func GATE_CORNER=SS GATE_REPORT=$(BUILD)/tmp/gate_checks/ungated.rpt \
		FLOW_DIR=$(shell python3 flow/config_value.py signoff/$(GATE_CHECK_UNGATED).toml build)/flow \
		$(call run_layout,flow/gate_checks.tcl,$(BUILD)/tmp/gate_checks/ungated.log)
	@grep "gate checks: FAIL, no clock gate drives a macro clock pin" $(BUILD)/tmp/gate_checks/ungated.log
	@echo "gate-checks failed on the block without macro gates, as it should"

# HOLD PADDING BY CLASS
# Setup ends at SS by class of path, with the hold cells on each worst path, after the tree and after routing
.PHONY: hold-padding
hold-padding: $(FLOW_DIR)/cts.odb $(ROUTED)
	for stage in cts final; do \
		PADDING_STAGE=$$stage $(call run_layout,flow/hold_padding.tcl,$(REPORT_DIR)/hold_padding_$$stage.log); \
	done
	@cat $(REPORT_DIR)/hold_padding_cts.rpt $(REPORT_DIR)/hold_padding_final.rpt

# POWER BY GROUP
# Sign-off's instance power of the design in its power window, by group (each macro type, clock tree, clock
# gates, registers, hold cells, spares, taps and fill, logic) and by macro instance; the groups must add up to
# the run's power_mw. test-power-groups runs it on a small file of tests/power_groups and on broken copies of it.
POWER_GROUPS_TEST := $(BUILD)/tmp/power_groups
MACRO_MW = $(call config_value,macro_mw)
.PHONY: power-groups test-power-groups
power-groups:
	python3 checks/power_groups.py $(SIGNOFF_OUT)/power/instances.tsv --macro-mw "$(MACRO_MW)" \
		--report $(SIGNOFF_OUT)/report.json --out $(REPORT_DIR)/power_groups.txt

test-power-groups:
	@rm -rf $(POWER_GROUPS_TEST) && mkdir -p $(POWER_GROUPS_TEST)
	python3 checks/power_groups.py tests/power_groups/instances.tsv --macro-mw "$(MACRO_MW)" \
		> $(POWER_GROUPS_TEST)/good.log
	grep -Eq '^hold cells +1 ' $(POWER_GROUPS_TEST)/good.log
	grep -v '^hold' tests/power_groups/instances.tsv > $(POWER_GROUPS_TEST)/no_hold.tsv
	python3 checks/power_groups.py $(POWER_GROUPS_TEST)/no_hold.tsv --macro-mw "$(MACRO_MW)" \
		| grep -Eq '^hold cells +0 +empty'
	{ cat tests/power_groups/instances.tsv; printf 'u_x\tAND2x2_ASAP7_75t_L\t0.1\n'; } > $(POWER_GROUPS_TEST)/short_line.tsv
	{ cat tests/power_groups/instances.tsv; printf 'u_x\tAND2x2_ASAP7_75t_L\tnan?\t0\t0\t0\n'; } > $(POWER_GROUPS_TEST)/text.tsv
	{ cat tests/power_groups/instances.tsv; printf 'hold_gate\tICGx3_ASAP7_75t_SL\t0\t0\t0\t0\n'; } > $(POWER_GROUPS_TEST)/two_groups.tsv
	{ cat tests/power_groups/instances.tsv; printf 'u_pll\tPLL_CORE\t0\t0\t0\t0\n'; } > $(POWER_GROUPS_TEST)/no_group.tsv
	sed 1d tests/power_groups/instances.tsv > $(POWER_GROUPS_TEST)/no_header.tsv
	echo '{"figures": {"power_mw": 20.0}}' > $(POWER_GROUPS_TEST)/report.json
	for input in short_line text two_groups no_group no_header missing; do \
		if python3 checks/power_groups.py $(POWER_GROUPS_TEST)/$$input.tsv --macro-mw "$(MACRO_MW)" \
			> $(POWER_GROUPS_TEST)/$$input.log; then echo "power-groups passed on $$input"; exit 1; fi; \
		grep -H 'power-groups: FAIL' $(POWER_GROUPS_TEST)/$$input.log || exit 1; \
	done
	! python3 checks/power_groups.py tests/power_groups/instances.tsv --macro-mw "$(MACRO_MW)" \
		--report $(POWER_GROUPS_TEST)/report.json > $(POWER_GROUPS_TEST)/other_sum.log
	grep -H 'power-groups: FAIL' $(POWER_GROUPS_TEST)/other_sum.log
	@echo "test-power-groups: the report failed on every broken input, as it should"

# STANDBY POWER
# Power with the clocks running and the datapath stopped: the workload run's power while it loads the kernels
# over APB, from STANDBY_FROM_NS to STANDBY_TO_NS, which lie inside the loading at every P and period (it runs
# from about 0.3 us to the enable at about 90 us). Sign-off's power group reads it on a copy of the
# configuration and its includes whose window is those times; the copies and the run stay in build/.
STANDBY_FROM_NS ?= 20000
STANDBY_TO_NS ?= 80000
STANDBY_DIR := $(BUILD)/standby
.PHONY: standby-power
standby-power: $(SYNTH_NETLIST) $(FLOW_DIR)/final.gds
	python3 flow/standby_config.py signoff/$(CONFIG).toml --from-ns $(STANDBY_FROM_NS) --to-ns $(STANDBY_TO_NS) \
		--out $(STANDBY_DIR)
	signoff run $(STANDBY_DIR)/$(CONFIG).toml --only power --out $(STANDBY_DIR)/signoff -j $(THREADS)
	python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
		print("standby power of $(CONFIG), $(STANDBY_FROM_NS) to $(STANDBY_TO_NS) ns:", \
		", ".join(f"{key} {figures[key]:.3f}" for key in ("power_mw", "macro_power_mw", "clock_power_mw", \
		"sequential_power_mw", "combinational_power_mw", "leakage_power_mw")))' $(STANDBY_DIR)/signoff/report.json

# ENABLED CYCLES
# Clock edges and enabled edges of every macro port in the power window, from the workload run on the design's
# RTL, with the clock-pin power that a gate would save in the idle cycles. ENABLE_COUNT_POWER names a sign-off
# power report by instance to list beside.
ENABLE_COUNT_DIR := $(BUILD)/enable_counts
ENABLE_COUNT_POWER ?=
.PHONY: enable-counts
enable-counts: $(RTL_FILES) $(BENCH_FILES) $(KIT_DIR)/manifest.sum
	@mkdir -p $(ENABLE_COUNT_DIR)
	$(call bench_file_list,$(SOURCE)rtl,$(RTL_FILES) tests/power/enable_count.sv,$(ENABLE_COUNT_DIR)/files.f)
	$(call build_bench,$(ENABLE_COUNT_DIR)/files.f,$(BENCH_TOP),$(ENABLE_COUNT_DIR)/obj,$(ENABLE_COUNT_DIR)/build.log)
	python3 checks/enable_counts.py $(ENABLE_COUNT_DIR)/obj/bench --out $(ENABLE_COUNT_DIR) \
		--plusargs '$(BENCH_SEED) +period_ns=$(shell python3 -c 'print($(FDC_CLK_PERIOD_PS) / 1000)')' \
		--liberty $(addprefix $(KIT_DIR)/lib/,$(addsuffix .lib,$(MACROS))) \
		$(if $(ENABLE_COUNT_POWER),--instances $(ENABLE_COUNT_POWER))

# A missing bench must fail the count, and the register report must fail on activity without its clock and on
# an instance report without its header.
POWER_COUNTS_TEST := $(BUILD)/tmp/power_counts
.PHONY: test-power-counts
test-power-counts:
	@rm -rf $(POWER_COUNTS_TEST) && mkdir -p $(POWER_COUNTS_TEST)
	! python3 checks/enable_counts.py $(POWER_COUNTS_TEST)/missing/bench --out $(POWER_COUNTS_TEST)/missing \
		> $(POWER_COUNTS_TEST)/missing.log
	grep -H 'enable-counts: FAIL no bench' $(POWER_COUNTS_TEST)/missing.log
	printf 'set "::so::activity(u_x.CLK)" {2.8e+09 0.5}\n' > $(POWER_COUNTS_TEST)/no_clock.tcl
	! python3 checks/register_power.py tests/power_groups/instances.tsv $(POWER_COUNTS_TEST)/no_clock.tcl \
		--out $(POWER_COUNTS_TEST)/no_clock.rpt > $(POWER_COUNTS_TEST)/no_clock.log
	grep -H 'register-power: FAIL no activity on clk' $(POWER_COUNTS_TEST)/no_clock.log
	printf 'set "::so::activity(clk)" {2.8e+09 0.5}\n' > $(POWER_COUNTS_TEST)/clock.tcl
	sed 1d tests/power_groups/instances.tsv > $(POWER_COUNTS_TEST)/no_header.tsv
	! python3 checks/register_power.py $(POWER_COUNTS_TEST)/no_header.tsv $(POWER_COUNTS_TEST)/clock.tcl \
		--out $(POWER_COUNTS_TEST)/no_header.rpt > $(POWER_COUNTS_TEST)/no_header.log
	grep -H 'register-power: FAIL unexpected header' $(POWER_COUNTS_TEST)/no_header.log
	@echo "test-power-counts: the counts and the register report failed on every broken input, as they should"

# PICTURES
picture: $(FLOW_DIR)/place.odb
	@mkdir -p $(REPORT_DIR)
	PICTURE_DEF=$(FLOW_DIR)/place.def PICTURE_PNG=$(REPORT_DIR)/placed.png \
		$(call run_viewer,flow/picture.tcl,$(REPORT_DIR)/picture.log)

# The routed block without a heat map, also into runs/ (routed.png, routed_p8.png), and the placed block's
# congestion estimate from its nets
RUNS_PICTURE := runs/$(CONFIG:fdc%=routed%).png
picture-routed: $(ROUTED)
	@mkdir -p $(REPORT_DIR)
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$(REPORT_DIR)/routed.png PICTURE_HEAT_MAP= PICTURE_WIDTH=560 \
		$(call run_viewer,flow/picture.tcl,$(REPORT_DIR)/picture_routed.log)
	cp $(REPORT_DIR)/routed.png $(RUNS_PICTURE)
	PICTURE_DEF=$(if $(BASE_BUILD),$(BASE_FLOW),$(FLOW_DIR))/cts.def PICTURE_PNG=$(REPORT_DIR)/congestion.png \
		PICTURE_HEAT_MAP="Estimated Congestion (RUDY)" PICTURE_WIDTH=900 \
		$(call run_viewer,flow/picture.tcl,$(REPORT_DIR)/picture_congestion.log)

# SHARED FUNCTION CHECKS
# A configuration whose function groups CI takes from another's run must name the same design description and
# macro models; one that names another description must fail.
SAME_DESIGN_AS ?= fdc_lp
.PHONY: same-design test-same-design
same-design:
	python3 checks/same_design.py signoff/$(SAME_DESIGN_AS).toml $(SIGNOFF_CONFIG)

test-same-design:
	@mkdir -p $(BUILD)/tmp/same_design
	sed 's/^design = .*/design = "design_eco.json"/' $(SIGNOFF_CONFIG) > $(BUILD)/tmp/same_design/other_design.toml
	! python3 checks/same_design.py signoff/$(SAME_DESIGN_AS).toml $(BUILD)/tmp/same_design/other_design.toml \
		> $(BUILD)/tmp/same_design/other_design.log
	grep 'same-design: FAIL .* names design_eco.json' $(BUILD)/tmp/same_design/other_design.log
	sed 's#tb/models/fakeram_256x64.v#tb/models/fakeram_256x128.v#' $(SIGNOFF_CONFIG) > $(BUILD)/tmp/same_design/other_model.toml
	! python3 checks/same_design.py signoff/$(SAME_DESIGN_AS).toml $(BUILD)/tmp/same_design/other_model.toml \
		> $(BUILD)/tmp/same_design/other_model.log
	grep 'same-design: FAIL .* different macro models' $(BUILD)/tmp/same_design/other_model.log
	! python3 checks/same_design.py signoff/$(SAME_DESIGN_AS).toml $(BUILD)/tmp/same_design/missing.toml
	@echo "same-design failed on another description, another model and a missing configuration, as it should"

# CASES AND CI
cases:
	python3 model/gen_cases.py
	python3 model/gen_cases.py --partitions 8 --out tests/cases/p8

ci:
	bash checks/ci.sh

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(STAMP_DIR) $(HANDOFF_DIR) $(BUILD)/tmp $(SIGNOFF_OUT).early \
		$(SIGNOFF_OUT) $(SIGNOFF_OUT).quick

FORCE:

# TIMING MODELS AGAINST FLAT TIMING
include checks/models.mk

# OWN SIMULATION CHECKS
# Scan shift through every chain, outputs from an all-X start, and the last netlist against the RTL.
include tools/checks.mk

DFT_DIR := $(BUILD)/dft
EQ_DIR := $(shell realpath -m $(DFT_DIR))/eq
LAST_ODB = $(firstword $(wildcard $(FLOW_DIR)/final.odb) $(FLOW_DIR)/place.odb)
LAST_NETLIST := $(DFT_DIR)/fdc.v
STITCHED_NETLIST := $(DFT_DIR)/stitched.v
CELL_MODELS := $(DFT_DIR)/cells.v
MACROS = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' $(DESIGN))
MACRO_MODELS = $(addprefix tb/models/,$(addsuffix .v,$(MACROS)))
CLOCK_GATE_MODEL := tb/models/ICGx1_ASAP7_75t_L.v
EQ_LIBERTY = $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(KIT_DIR)/lib/$(group)_$(vt)_SS.lib)) \
	$(addprefix $(KIT_DIR)/lib/,$(addsuffix .lib,$(MACROS)))
SCAN_CHAINS := 16

.PHONY: scan-sim test-scan-sim four-state four-state-routed test-four-state equivalence test-equivalence

# NETLISTS FROM THE LAYOUT
# Written on every call, from the routed database once it exists and from placement until then. These
# checks never start the layout, so they fail where its database is missing.
$(LAST_NETLIST): FORCE
	@mkdir -p $(@D)
	@test -f $(LAST_ODB) || { echo "no layout database $(LAST_ODB)"; exit 1; }
	NETLIST_ODB=$(LAST_ODB) NETLIST_OUT=$@ $(call run_layout,flow/netlist.tcl,$(DFT_DIR)/netlist.log)
	@echo "$@ from $(LAST_ODB)"

# A metal-only change keeps the base's chains, so its stitched netlist is the base's.
SCAN_ODB = $(if $(BASE_BUILD),$(BASE_FLOW),$(FLOW_DIR))/scan.odb
$(STITCHED_NETLIST): FORCE
	@mkdir -p $(@D)
	@test -f $(SCAN_ODB) || { echo "no layout database $(SCAN_ODB)"; exit 1; }
	NETLIST_ODB=$(SCAN_ODB) NETLIST_OUT=$@ $(call run_layout,flow/netlist.tcl,$(DFT_DIR)/stitched.log)

$(CELL_MODELS): tests/scan/cell_models.py
	python3 tests/scan/cell_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@ --suffix L --suffix SL

# SCAN SHIFT
# The chains are read from the netlist and must keep the order they had when stitched.
scan-sim: $(LAST_NETLIST) $(STITCHED_NETLIST) $(CELL_MODELS)
	python3 tests/scan/chains.py $(LAST_NETLIST) --stitched $(STITCHED_NETLIST) --chains $(SCAN_CHAINS) \
		--models $(CELL_MODELS) $(MACRO_MODELS) --out $(DFT_DIR)/scan
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(LAST_NETLIST) tests/scan/scan_tb.sv > $(DFT_DIR)/scan/files.f
	$(call run_gate_simulation,$(DFT_DIR)/scan/files.f,scan_tb,$(DFT_DIR)/scan/shift.log,$(DFT_DIR)/scan) \
		|| { tail -20 $(DFT_DIR)/scan/shift.log; exit 1; }
	@grep -x '$(SCAN_CHAINS) passed, 0 failed' $(DFT_DIR)/scan/shift.log

# One flop in the middle of chain 5 takes the scan input of the flop before it. Reading the chains must
# fail, and so must the shift of the broken netlist against the lengths of the good one.
test-scan-sim: $(LAST_NETLIST) $(CELL_MODELS)
	@mkdir -p $(DFT_DIR)/broken
	python3 tests/scan/chains.py $(LAST_NETLIST) --chains $(SCAN_CHAINS) --models $(CELL_MODELS) $(MACRO_MODELS) \
		--out $(DFT_DIR)/broken
	python3 tests/scan/break_chain.py $(LAST_NETLIST) $(DFT_DIR)/broken/chains.json $(DFT_DIR)/broken/fdc.v --chain 5
	! python3 tests/scan/chains.py $(DFT_DIR)/broken/fdc.v --chains $(SCAN_CHAINS) \
		--models $(CELL_MODELS) $(MACRO_MODELS) --out $(DFT_DIR)/broken/read
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(DFT_DIR)/broken/fdc.v tests/scan/scan_tb.sv > $(DFT_DIR)/broken/files.f
	! $(call run_gate_simulation,$(DFT_DIR)/broken/files.f,scan_tb,$(DFT_DIR)/broken/shift.log,$(DFT_DIR)/broken)
	@grep -x 'chain 5: FAIL.*' $(DFT_DIR)/broken/shift.log
	@grep -x '15 passed, 1 failed' $(DFT_DIR)/broken/shift.log
	! $(MAKE) --no-print-directory scan-sim FLOW_DIR=$(DFT_DIR)/no_layout DFT_DIR=$(DFT_DIR)/no_layout
	@echo "scan-sim failed on the broken chain and without a layout, as it should"

# FOUR-STATE START
# The RTL and the synthesized netlist, each from all-X registers and memories.
four-state: $(CELL_MODELS) $(if $(BASE_BUILD),$(SYNTH_NETLIST))
	@test -f $(SYNTH_NETLIST) || { echo "no synthesized netlist $(SYNTH_NETLIST)"; exit 1; }
	@mkdir -p $(DFT_DIR)/four_state
	printf '%s\n' $(RTL_FILES) $(MACRO_MODELS) $(CLOCK_GATE_MODEL) $(SOURCE)tests/four_state/four_state_tb.sv \
		> $(DFT_DIR)/four_state/rtl.f
	$(call run_rtl_simulation,$(DFT_DIR)/four_state/rtl.f,four_state_tb,$(DFT_DIR)/four_state/rtl.log) \
		|| { tail -20 $(DFT_DIR)/four_state/rtl.log; exit 1; }
	@grep -x 'four-state: PASS' $(DFT_DIR)/four_state/rtl.log
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(SYNTH_NETLIST) $(SOURCE)tests/four_state/four_state_tb.sv \
		> $(DFT_DIR)/four_state/synth.f
	$(call run_gate_simulation,$(DFT_DIR)/four_state/synth.f,four_state_tb,$(DFT_DIR)/four_state/synth.log) \
		|| { tail -20 $(DFT_DIR)/four_state/synth.log; exit 1; }
	@grep -x 'four-state: PASS' $(DFT_DIR)/four_state/synth.log

# The same bench on the netlist of the last layout, with its scan stitching and buffers.
four-state-routed: $(LAST_NETLIST)
	$(MAKE) --no-print-directory four-state SYNTH_NETLIST=$(LAST_NETLIST) DFT_DIR=$(DFT_DIR)/routed

# The event counters without their reset must read as X.
test-four-state:
	@mkdir -p $(DFT_DIR)/four_state/unreset
	sed 's/if (reset || clear)/if (clear)/' $(SOURCE)rtl/fdc_csr_counter.v > $(DFT_DIR)/four_state/unreset/fdc_csr_counter.v
	! cmp -s $(SOURCE)rtl/fdc_csr_counter.v $(DFT_DIR)/four_state/unreset/fdc_csr_counter.v
	printf '%s\n' $(patsubst $(SOURCE)rtl/fdc_csr_counter.v,$(DFT_DIR)/four_state/unreset/fdc_csr_counter.v,$(RTL_FILES)) \
		$(MACRO_MODELS) $(CLOCK_GATE_MODEL) $(SOURCE)tests/four_state/four_state_tb.sv > $(DFT_DIR)/four_state/unreset.f
	! $(call run_rtl_simulation,$(DFT_DIR)/four_state/unreset.f,four_state_tb,$(DFT_DIR)/four_state/unreset.log)
	@grep -m 1 'read 0x018: PRDATA' $(DFT_DIR)/four_state/unreset.log
	@grep -x 'four-state: FAIL' $(DFT_DIR)/four_state/unreset.log
	! $(MAKE) --no-print-directory four-state SYNTH_NETLIST=$(DFT_DIR)/missing.v DFT_DIR=$(DFT_DIR)/no_netlist
	@echo "four-state failed on the counters without reset and without a netlist, as it should"

# EQUIVALENCE
# The reference, the hints and the netlists go into in/ below the work folder, which is the resolved path.
$(EQ_DIR)/in/hints/hints.lec: FORCE
	@rm -rf $(@D) && mkdir -p $(@D) $(DFT_DIR)/eq/synth
	$(call run_hint_synthesis,$(@D),$(DFT_DIR)/eq/synth,$(DFT_DIR)/eq/synth.log)
	@cmp -s $(DFT_DIR)/eq/synth/fdc.v $(SYNTH_NETLIST) && echo "hints from a netlist equal to $(SYNTH_NETLIST)" \
		|| echo "hints from a netlist that differs from $(SYNTH_NETLIST), so proofs may stay open"

$(EQ_DIR)/in/ref.v: FORCE
	@mkdir -p $(@D) $(DFT_DIR)/eq
	$(call write_reference,$@,$(EQ_LIBERTY),$(DFT_DIR)/eq/reference.log)

# A metal-only change compares register by register, where the idle spare flops would stand unpaired.
$(EQ_DIR)/in/last.v: $(LAST_NETLIST)
	@mkdir -p $(@D)
	python3 tests/equivalence/drop_ports.py $< $@ scan_out
	$(if $(BASE_BUILD),python3 tests/equivalence/drop_spares.py $@ $@)

$(EQ_DIR)/in/synth.v: $(SYNTH_NETLIST)
	@mkdir -p $(@D)
	python3 tests/equivalence/drop_ports.py $< $@ scan_out

ifneq ($(BASE_BUILD),)
# A metal-only change keeps the base's synthesized structure, which the hints of the new RTL do not follow,
# and the search for a relation between the routed netlist and the RTL gave no answer (run 049). The proof
# therefore takes two steps: the new RTL against its own synthesized netlist, and that netlist against the
# changed routed netlist register by register, whose registers keep their names.
equivalence: $(EQ_DIR)/in/last.v $(EQ_DIR)/in/synth.v $(EQ_DIR)/in/ref.v $(EQ_DIR)/in/hints/hints.lec
	$(call run_named_equivalence,$(EQ_DIR),synth,equal,$(EQ_LIBERTY),synth_rtl)
	$(call run_paired_equivalence,$(EQ_DIR),last,equal,$(EQ_LIBERTY),last_paired)

# An AND gate of the output buffer turned into an OR in the routed netlist must fail the register-by-register
# check on the register that it feeds. The check names that difference but gives no verdict of a difference,
# since the clock gates stay unpaired, so the test takes the failure and its named register.
test-equivalence: $(EQ_DIR)/in/last.v $(EQ_DIR)/in/synth.v
	python3 tests/equivalence/change_gate.py $(EQ_DIR)/in/last.v $(EQ_DIR)/in/changed.v \
		--cell AND2x2_ASAP7_75t_L --becomes OR2x2_ASAP7_75t_L --within u_output_buffer.
	! $(call run_paired_equivalence,$(EQ_DIR),changed,equal,$(EQ_LIBERTY),changed_paired)
	$(call equivalence_named,$(EQ_DIR),changed_paired,u_output_buffer.out_sample.0)
	rm $(EQ_DIR)/in/changed.v
	@echo "the register-by-register check failed on the changed gate and named its register, as it should"
else
equivalence: $(EQ_DIR)/in/last.v $(EQ_DIR)/in/ref.v $(EQ_DIR)/in/hints/hints.lec
	$(call run_equivalence,$(EQ_DIR),last,equal,$(EQ_LIBERTY))

# An AND gate of the APB slave turned into an OR must be found different.
test-equivalence: $(EQ_DIR)/in/last.v $(EQ_DIR)/in/ref.v $(EQ_DIR)/in/hints/hints.lec
	python3 tests/equivalence/change_gate.py $(EQ_DIR)/in/last.v $(EQ_DIR)/in/changed.v \
		--cell AND2x2_ASAP7_75t_L --becomes OR2x2_ASAP7_75t_L --within u_csr.u_apb.
	$(call run_equivalence,$(EQ_DIR),changed,different,$(EQ_LIBERTY))
	rm $(EQ_DIR)/in/changed.v
	! $(MAKE) --no-print-directory equivalence FLOW_DIR=$(DFT_DIR)/no_layout DFT_DIR=$(DFT_DIR)/no_layout
	@echo "the equivalence check failed on the changed gate and without a layout, as it should"
endif

# COUNTER RUN ON THE BASE
# The top bench of the changed sources must fail on the sources without their lock and high-water patch, on
# the lock-cycle swap and the output high-water checks only.
BEFORE_MEND_DIR := $(BUILD)/before_mend
.PHONY: top-bench-before-mend
top-bench-before-mend: $(CHANGED_DIR)/applied
	rm -rf $(BEFORE_MEND_DIR) && mkdir -p $(BEFORE_MEND_DIR)
	cp -r rtl tb tests $(BEFORE_MEND_DIR)/
	for patch in $(filter-out eco/swap_high_water.patch,$(CHANGED_PATCHES)); do \
		patch -p1 -s -d $(BEFORE_MEND_DIR) < $$patch || exit 1; done
	! env RTL_DIR=$(CURDIR)/$(BEFORE_MEND_DIR)/rtl BUILD_DIR=$(CURDIR)/$(BEFORE_MEND_DIR)/work PARTITIONS_LIST=6 \
		bash $(CHANGED_DIR)/tests/unit/top/run.sh > $(BEFORE_MEND_DIR)/run.log 2>&1
	grep -q '^FAIL lock 1: shadow word of bin 0 reads back' $(BEFORE_MEND_DIR)/run.log
	grep -q '^FAIL lock 1: channel 2 outputs on set' $(BEFORE_MEND_DIR)/run.log
	grep -q '^FAIL OUTPUT_HIGH_WATER 96 cycles after a clear at frame cycle 32 ' $(BEFORE_MEND_DIR)/run.log
	test "$$(grep '^FAIL ' $(BEFORE_MEND_DIR)/run.log | grep -cv '^FAIL \(lock [123]: \(shadow word\|channel\)\|OUTPUT_HIGH_WATER\)')" -eq 0
	@echo "the lock and high-water checks failed on the sources without their patch, and no other check did, as they should"

# The changed bench's counter run must fail on the release's RTL and on its routed netlist. A run that
# stops without a failed check, such as one that does not build, fails the target, and so does a missing
# layout database.
COUNTER_BASE_BUILD ?= build/base
COUNTER_BASE_DIR := $(BUILD)/counters_on_base
design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(1) $(2))
COUNTER_BASE_RTL = $(call design_list,design.json,files)
# $(call macro_models,DESIGN_JSON), the simulation models of the design's macros
macro_models = $(addprefix tb/models/,$(addsuffix .v,$(call design_list,$(1),macros)))
COUNTER_BASE_MODELS = $(call macro_models,design.json)
# $(call counter_failures,LOG,NAME)
counter_failures = grep '^BENCH FAIL' $(1) | grep -v '^BENCH FAIL bench:' | head -5 | sed 's/^/$(2): /' | grep . \
	|| { echo "the counter run on the $(2) stopped without a failed check"; tail -20 $(1); exit 1; }

.PHONY: counters-on-base

# The base builds with the header's lane count, so no configuration's defines apply.
counters-on-base: DEFINES :=
counters-on-base: $(CHANGED_DIR)/applied $(CELL_MODELS)
	@mkdir -p $(COUNTER_BASE_DIR)
	printf '%s\n' +incdir+rtl $(COUNTER_BASE_RTL) $(COUNTER_BASE_MODELS) $(CLOCK_GATE_MODEL) \
		$(CHANGED_DIR)/tb/fdc_tb.sv +test=counters > $(COUNTER_BASE_DIR)/rtl.f
	@if $(call run_rtl_simulation,$(COUNTER_BASE_DIR)/rtl.f,fdc_tb,$(COUNTER_BASE_DIR)/rtl.log); then \
		echo "the counter run passes on the base RTL"; exit 1; fi
	@$(call counter_failures,$(COUNTER_BASE_DIR)/rtl.log,base RTL)
	@test -f $(COUNTER_BASE_BUILD)/flow/final.odb \
		|| { echo "no layout database $(COUNTER_BASE_BUILD)/flow/final.odb"; exit 1; }
	NETLIST_ODB=$(COUNTER_BASE_BUILD)/flow/final.odb NETLIST_OUT=$(COUNTER_BASE_DIR)/fdc.v \
		$(call run_layout,flow/netlist.tcl,$(COUNTER_BASE_DIR)/netlist.log)
	printf '%s\n' $(CELL_MODELS) $(COUNTER_BASE_MODELS) $(COUNTER_BASE_DIR)/fdc.v $(CHANGED_DIR)/tb/fdc_tb.sv \
		+test=counters > $(COUNTER_BASE_DIR)/routed.f
	@if $(call run_gate_simulation,$(COUNTER_BASE_DIR)/routed.f,fdc_tb,$(COUNTER_BASE_DIR)/routed.log,rtl); then \
		echo "the counter run passes on the base routed netlist"; exit 1; fi
	@$(call counter_failures,$(COUNTER_BASE_DIR)/routed.log,base routed netlist)
	@echo "the counter run failed on the base RTL and on its routed netlist, as it should"

# BENCH SWEEP
# The design's bench, built once, with every run at each core period and pclk setting that
# checks/bench_sweep.py lists. BENCH_SWEEP_PERIODS and BENCH_SWEEP_PCLK take shorter lists, such as "0.714" and
# "nominal ratio16".
BENCH_SWEEP_DIR := $(BUILD)/bench_sweep
BENCH_SWEEP_PERIODS ?=
BENCH_SWEEP_PCLK ?=
BENCH_SWEEP_TIMEOUT ?= 120
bench_value = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))["bench"][sys.argv[2]]; \
	print(value if isinstance(value, str) else " ".join(value))' $(DESIGN) $(1))
BENCH_TOP = $(call bench_value,top)
BENCH_FILES = $(call bench_value,files)
BENCH_INCLUDES = $(call bench_value,inc) $(call design_list,$(DESIGN),inc)
BENCH_MODELS = $(call macro_models,$(DESIGN)) $(CLOCK_GATE_MODEL)
# $(call bench_file_list,RTL_DIR,RTL_FILES,LIST)
bench_file_list = printf '%s\n' $(addprefix +incdir+,$(1) $(BENCH_INCLUDES)) $(BENCH_MODELS) $(2) $(BENCH_FILES) > $(3)
# $(call bench_sweep,BENCH,OUT,PERIODS,PCLK)
bench_sweep = python3 checks/bench_sweep.py $(1) --design $(DESIGN) --out $(2) --seed $(BENCH_SEED) --jobs $(THREADS) \
	--timeout $(BENCH_SWEEP_TIMEOUT) $(if $(strip $(3)),--periods "$(strip $(3))") $(if $(strip $(4)),--pclk "$(strip $(4))")

.PHONY: bench-sweep test-bench-sweep
bench-sweep: $(RTL_FILES) $(BENCH_FILES)
	@mkdir -p $(BENCH_SWEEP_DIR)
	$(call bench_file_list,$(SOURCE)rtl,$(RTL_FILES),$(BENCH_SWEEP_DIR)/files.f)
	$(call build_bench,$(BENCH_SWEEP_DIR)/files.f,$(BENCH_TOP),$(BENCH_SWEEP_DIR)/obj,$(BENCH_SWEEP_DIR)/build.log)
	$(call bench_sweep,$(BENCH_SWEEP_DIR)/obj/bench,$(BENCH_SWEEP_DIR),$(BENCH_SWEEP_PERIODS),$(BENCH_SWEEP_PCLK))

# A short sweep must pass on the design's RTL and fail on a copy whose lane 0 holds its product at zero, with a
# failed check of the bench rather than a crash. A missing bench must fail too.
BENCH_SWEEP_TEST_PERIODS ?= 0.714
BENCH_SWEEP_TEST_PCLK ?= nominal
BENCH_SWEEP_TEST_DIR := $(BENCH_SWEEP_DIR)/test
BENCH_SWEEP_MUTANT_RTL := $(BENCH_SWEEP_TEST_DIR)/mutant/rtl
# $(call bench_sweep_test,NAME), which leaves the table in NAME.log
bench_sweep_test = $(call bench_sweep,$(BENCH_SWEEP_TEST_DIR)/$(1)/obj/bench,$(BENCH_SWEEP_TEST_DIR)/$(1),\
	$(BENCH_SWEEP_TEST_PERIODS),$(BENCH_SWEEP_TEST_PCLK)) > $(BENCH_SWEEP_TEST_DIR)/$(1).log

test-bench-sweep: $(RTL_FILES) $(BENCH_FILES)
	@rm -rf $(BENCH_SWEEP_TEST_DIR) && mkdir -p $(BENCH_SWEEP_TEST_DIR)/mutant
	$(call bench_file_list,$(SOURCE)rtl,$(RTL_FILES),$(BENCH_SWEEP_TEST_DIR)/reference.f)
	$(call build_bench,$(BENCH_SWEEP_TEST_DIR)/reference.f,$(BENCH_TOP),$(BENCH_SWEEP_TEST_DIR)/reference/obj,\
		$(BENCH_SWEEP_TEST_DIR)/reference_build.log)
	$(call bench_sweep_test,reference) || { cat $(BENCH_SWEEP_TEST_DIR)/reference.log; exit 1; }
	cp -r $(SOURCE)rtl $(BENCH_SWEEP_MUTANT_RTL)
	sed -i "s/total <= stage2_sum + stage2_carry;/total <= LANE == 0 ? 33'd0 : stage2_sum + stage2_carry;/" \
		$(BENCH_SWEEP_MUTANT_RTL)/fdc_mac_lane.v
	! cmp -s $(SOURCE)rtl/fdc_mac_lane.v $(BENCH_SWEEP_MUTANT_RTL)/fdc_mac_lane.v
	$(call bench_file_list,$(BENCH_SWEEP_MUTANT_RTL),$(patsubst $(SOURCE)rtl/%,$(BENCH_SWEEP_MUTANT_RTL)/%,$(RTL_FILES)),\
		$(BENCH_SWEEP_TEST_DIR)/mutant.f)
	$(call build_bench,$(BENCH_SWEEP_TEST_DIR)/mutant.f,$(BENCH_TOP),$(BENCH_SWEEP_TEST_DIR)/mutant/obj,\
		$(BENCH_SWEEP_TEST_DIR)/mutant_build.log)
	! $(call bench_sweep_test,mutant)
	@grep -m 3 -E '^[0-9.]+ +[a-z0-9_]+ +[^ ]+ +FAIL +BENCH FAIL ' $(BENCH_SWEEP_TEST_DIR)/mutant.log
	@grep '^bench-sweep: FAIL' $(BENCH_SWEEP_TEST_DIR)/mutant.log
	! $(call bench_sweep,$(BENCH_SWEEP_TEST_DIR)/missing/bench,$(BENCH_SWEEP_TEST_DIR)/missing,,)
	@echo "bench-sweep failed on the lane without its product and on a missing bench, and passed on the RTL, as it should"
