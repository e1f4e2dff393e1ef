# Sagebrush-LM build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS ?= 8
BUILD ?= build

.DEFAULT_GOAL := all
include tools/tools.mk

# Content stamps
# A stage depends on a stamp of its inputs, which changes only with their content, so a stage is
# redone when an input's content changes and never for a date alone.
FORCE:
.PHONY: FORCE
define stamp_rule
$(1): $(2) FORCE
	@scripts/content_stamp $$@ $(2)
endef

# Sources of each level, packages first
# The top reads no partition source: synthesis takes the partition from its timing view.
rtl_sources = $(wildcard $(addsuffix /*_pkg.sv,$(1))) $(filter-out %_pkg.sv,$(wildcard $(addsuffix /*.sv,$(1))))
RTL_plane_decoder ?= $(call rtl_sources,rtl/common rtl/plane_decoder)
RTL_compositor ?= $(call rtl_sources,rtl/common rtl/compositor)

SDC_plane_decoder ?= constraints/plane_decoder_func.sdc
SDC_compositor ?= constraints/compositor_func.sdc

# Macro and partition timing views read by synthesis
KIT_LIBS := $(PLATFORM_DIR)/lib/NLDM
export PARTITION_VIEWS := $(BUILD)/plane_decoder/views
VIEWS := $(PARTITION_VIEWS)
LIBS_plane_decoder := $(KIT_LIBS)/fakeram_256x128.lib
LIBS_compositor := $(KIT_LIBS)/fakeregfile_128x64.lib $(VIEWS)/plane_decoder_ss.lib

# Synthesis
define synth_rules
$(BUILD)/$(1)/synth/$(1).f: FORCE
	mkdir -p $$(dir $$@)
	printf '%s\n' $$(RTL_$(1)) > $$@.new
	cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$$(eval $$(call stamp_rule,$(BUILD)/$(1)/stamps/synth.sha,$(BUILD)/$(1)/synth/$(1).f $$(RTL_$(1)) $$(SDC_$(1)) $$(LIBS_$(1)) tools/synth.tcl))
$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/stamps/synth.sha
	$$(call synthesize,$(1),$$@,$$(SDC_$(1)),$(BUILD)/$(1)/synth/$(1).f,$$(LIBS_$(1)),$(BUILD)/$(1)/synth)

synth-$(1): $(BUILD)/$(1)/synth/$(1).v
.PHONY: synth-$(1)
endef
$(foreach block,plane_decoder compositor,$(eval $(call synth_rules,$(block))))

# Layout stages
define layout_rules
$(BUILD)/$(1)/%.odb: export BLOCK_DIR = $(BUILD)/$(1)
$(BUILD)/$(1)/%.odb: export NETLIST = $(BUILD)/$(1)/synth/$(1).v
$(BUILD)/$(1)/%.odb: export SDC_FILE = $$(SDC_$(1))

$$(eval $$(call stamp_rule,$(BUILD)/$(1)/stamps/floorplan.sha,$(BUILD)/$(1)/synth/$(1).v flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl flow/$(1)/setup.tcl $(wildcard flow/lib/*.tcl)))
$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/stamps/floorplan.sha
	$$(call layout,flow/$(1)/floorplan.tcl,$(BUILD)/$(1)/logs/1_floorplan.log)

$$(eval $$(call stamp_rule,$(BUILD)/$(1)/stamps/place.sha,$(BUILD)/$(1)/1_floorplan.odb flow/$(1)/place.tcl))
$(BUILD)/$(1)/2_place.odb: $(BUILD)/$(1)/stamps/place.sha
	$$(call layout,flow/$(1)/place.tcl,$(BUILD)/$(1)/logs/2_place.log)

floorplan-$(1): $(BUILD)/$(1)/1_floorplan.odb
place-$(1): $(BUILD)/$(1)/2_place.odb
.PHONY: floorplan-$(1) place-$(1)
endef
$(foreach block,plane_decoder compositor,$(eval $(call layout_rules,$(block))))

# Partition views from the placed partition
# Each corner is written in a session of its own, from the constraints without their driving
# cells, so that neither the clock port's driver nor another corner's delays enter the model.
VIEW_CORNERS := ss tt ff
$(VIEWS)/views.sdc: $(SDC_plane_decoder)
	mkdir -p $(dir $@)
	grep -v set_driving_cell $< > $@

$(VIEWS)/plane_decoder.lef: $(BUILD)/plane_decoder/2_place.odb flow/plane_decoder/views.tcl $(VIEWS)/views.sdc
	export BLOCK_DIR=$(BUILD)/plane_decoder SDC_FILE=$(VIEWS)/views.sdc NETLIST=; \
	for corner in $(VIEW_CORNERS); do \
	  export VIEW_CORNER=$$corner; \
	  $(call layout,flow/plane_decoder/views.tcl,$(BUILD)/plane_decoder/logs/views_$$corner.log); \
	done

$(VIEWS)/plane_decoder_ss.lib: $(VIEWS)/plane_decoder.lef ;

views: $(VIEWS)/plane_decoder.lef
.PHONY: views

$(BUILD)/compositor/1_floorplan.odb: $(VIEWS)/plane_decoder.lef

all: place-compositor
.PHONY: all
