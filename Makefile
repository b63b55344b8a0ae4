# ERIE-FCE physical flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

NUM_THREADS ?= 8
BUILD ?= build

# yosys-abc hangs under a long TMPDIR
export TMPDIR := /tmp
export NUM_THREADS
export BUILD_DIR := $(BUILD)

RTL_FILES ?= rtl/fce_pkg.sv $(filter-out rtl/fce_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export RTL_FILES
SDC_fce_channel ?= constraints/fce_channel.sdc
SDC_erie_fce ?= constraints/erie_fce.sdc

LEVELS := fce_channel erie_fce
STAGES := synth scan floorplan pdn global_place detail_place cts global_route detail_route eco final
COMMON := flow/platform.tcl flow/common.tcl flow/checks.tcl flow/reports.tcl flow/run_stage.sh

# stage outputs, in flow order
OUTPUT_synth := 1_synth.v
OUTPUT_scan := 2_scan.odb
OUTPUT_floorplan := 3_floorplan.odb
OUTPUT_pdn := 4_pdn.odb
OUTPUT_global_place := 5_global_place.odb
OUTPUT_detail_place := 6_detail_place.odb
OUTPUT_cts := 7_cts.odb
OUTPUT_global_route := 8_global_route.odb
OUTPUT_detail_route := 9_detail_route.odb
OUTPUT_eco := 9_eco.odb
OUTPUT_final := 10_final.odb
PREVIOUS_scan := synth
PREVIOUS_floorplan := scan
PREVIOUS_pdn := floorplan
PREVIOUS_global_place := pdn
PREVIOUS_detail_place := global_place
PREVIOUS_cts := detail_place
PREVIOUS_global_route := cts
PREVIOUS_detail_route := global_route
PREVIOUS_eco := detail_route
PREVIOUS_final := eco

# stage inputs beyond the shared scripts
INPUTS_synth = flow/synth.tcl $(RTL_FILES)
INPUTS_scan = flow/scan.tcl
INPUTS_floorplan = flow/floorplan.tcl flow/$(1)/floorplan.tcl
INPUTS_pdn = flow/pdn.tcl flow/$(1)/grid.tcl
INPUTS_global_place = flow/global_place.tcl flow/scan_chains.tcl $(SDC_$(1))
INPUTS_detail_place = flow/detail_place.tcl flow/layout_image.py $(SDC_$(1))
INPUTS_cts = flow/cts.tcl flow/clock_tree.tcl flow/$(1)/clock.tcl flow/layout_image.py $(SDC_$(1))
INPUTS_global_route = flow/global_route.tcl $(SDC_$(1))
INPUTS_detail_route = flow/detail_route.tcl $(SDC_$(1))
INPUTS_eco = flow/eco.tcl flow/clock_tree.tcl flow/extract.tcl $(SDC_$(1)) $(SCRIPT_$(1)_eco)
INPUTS_final = flow/final.tcl flow/stream.py flow/layout_image.py $(SDC_$(1))

# The top places and routes the partition by its abstract, times it by its Liberty views and streams its GDS
VIEWS := $(BUILD)/fce_channel/views/fce_channel.lef
VIEW_FILES := $(VIEWS) $(foreach corner,slow typ fast,$(BUILD)/fce_channel/views/fce_channel_$(corner).lib)
$(foreach stage,$(filter-out synth,$(STAGES)),$(eval LEVEL_INPUTS_erie_fce_$(stage) := $(VIEWS)))

TOOL_synth := yosys
# The top's ECO runs the shared rounds and then sizes its packet inputs against the flat block's reference
SCRIPT_erie_fce_eco := flow/erie_fce/eco.tcl

define stage_rules
$(BUILD)/$(1)/stamps/$(2).sha: FORCE $(if $(PREVIOUS_$(2)),$(BUILD)/$(1)/$(OUTPUT_$(PREVIOUS_$(2)))) $(LEVEL_INPUTS_$(1)_$(2))
	@flow/stamp.sh $$@ $(COMMON) flow/$(1)/settings.tcl $(call INPUTS_$(2),$(1)) $$(filter-out FORCE,$$^) \
	  $(if $(LEVEL_INPUTS_$(1)_$(2)),$(VIEW_FILES))

$(BUILD)/$(1)/$(OUTPUT_$(2)): $(BUILD)/$(1)/stamps/$(2).sha
	@SDC_FILE=$(SDC_$(1)) flow/run_stage.sh $(1) $(2) $(or $(TOOL_$(2)),openroad) $(SCRIPT_$(1)_$(2))

.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD)/$(1)/$(OUTPUT_$(2))
endef

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

# Partition views for the top, from the routed partition after extraction, one corner a session
VIEW_STAGE := final
VIEW_CLOCKS := propagated
VIEW_CORNERS := slow typ fast
$(BUILD)/fce_channel/stamps/views.sha: FORCE $(BUILD)/fce_channel/$(OUTPUT_$(VIEW_STAGE))
	@flow/stamp.sh $@ $(COMMON) flow/fce_channel/settings.tcl flow/views.tcl $(SDC_fce_channel) $(filter-out FORCE,$^)

$(VIEWS): $(BUILD)/fce_channel/stamps/views.sha
	@for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_SOURCE=$(basename $(OUTPUT_$(VIEW_STAGE))) VIEW_CLOCKS=$(VIEW_CLOCKS) SDC_FILE=$(SDC_fce_channel) \
	    flow/run_stage.sh fce_channel views_$$corner openroad flow/views.tcl || exit 1; \
	done

.PHONY: fce_channel-views
fce_channel-views: $(VIEWS)

# Levels, CI and clean-up
.PHONY: all ci signoff fce_channel erie_fce clean FORCE
all: fce_channel erie_fce
fce_channel: fce_channel-final fce_channel-views
erie_fce: erie_fce-final
ci:
	bash scripts/ci.sh

signoff:
	bash scripts/signoff.sh

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

FORCE:

# Hand-off views of both levels
include flow/handoff.mk
