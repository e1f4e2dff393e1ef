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

# Cells per unit of the top
# The partition's timing view is read as it stands and is no prerequisite, so that a count never
# starts a layout run. The flat netlist of the flow must hold the same number of cells.
UNITS := $(BUILD)/compositor/units
$(UNITS)/compositor.v: $(BUILD)/compositor/synth/compositor.f $(RTL_compositor) $(SDC_compositor) tools/synth.tcl tools/synth_units.tcl
	$(call synthesize_units,compositor,$@,$(SDC_compositor),$(BUILD)/compositor/synth/compositor.f,$(LIBS_compositor),$(UNITS))

unit-cells: $(UNITS)/compositor.v
	python3 -B scripts/unit_cells.py $< --top compositor --flat $(BUILD)/compositor/synth/compositor.v | tee $(UNITS)/unit_cells.txt
.PHONY: unit-cells

# Layout stages
# Every stage reads the block's settings, the flow library and the constraints again, so they are
# inputs of each stamp besides the stage's script and the previous database.
stage_inputs = flow/$(1)/setup.tcl $(wildcard flow/lib/*.tcl) $(LAYOUT_SESSION) $(SDC_$(1))

define layout_rules
$(BUILD)/$(1)/%.odb: export BLOCK_DIR = $(BUILD)/$(1)
$(BUILD)/$(1)/%.odb: export NETLIST = $(BUILD)/$(1)/synth/$(1).v
$(BUILD)/$(1)/%.odb: export SDC_FILE = $$(SDC_$(1))

$$(eval $$(call stamp_rule,$(BUILD)/$(1)/stamps/floorplan.sha,$(BUILD)/$(1)/synth/$(1).v flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl flow/$(1)/setup.tcl $(wildcard flow/lib/*.tcl) $(LAYOUT_SESSION)))
$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/stamps/floorplan.sha
	$$(call layout,flow/$(1)/floorplan.tcl,$(BUILD)/$(1)/logs/1_floorplan.log)

$$(eval $$(call stamp_rule,$(BUILD)/$(1)/stamps/place.sha,$(BUILD)/$(1)/1_floorplan.odb flow/$(1)/place.tcl $$(call stage_inputs,$(1))))
$(BUILD)/$(1)/2_place.odb: $(BUILD)/$(1)/stamps/place.sha
	$$(call layout,flow/$(1)/place.tcl,$(BUILD)/$(1)/logs/2_place.log)

floorplan-$(1): $(BUILD)/$(1)/1_floorplan.odb
place-$(1): $(BUILD)/$(1)/2_place.odb
.PHONY: floorplan-$(1) place-$(1)
endef
$(foreach block,plane_decoder compositor,$(eval $(call layout_rules,$(block))))

# Layout stages after placement
# The top's routed repair routes again the clock trunk nets that the trunk report finds off their layers.
ECO_INPUTS_compositor := scripts/clock_trunk_report.py

define finish_rules
$$(eval $$(call stamp_rule,$(BUILD)/$(1)/stamps/cts.sha,$(BUILD)/$(1)/2_place.odb flow/$(1)/cts.tcl $$(call stage_inputs,$(1))))
$(BUILD)/$(1)/3_cts.odb: $(BUILD)/$(1)/stamps/cts.sha
	$$(call layout,flow/$(1)/cts.tcl,$(BUILD)/$(1)/logs/3_cts.log)

$$(eval $$(call stamp_rule,$(BUILD)/$(1)/stamps/route.sha,$(BUILD)/$(1)/3_cts.odb flow/$(1)/route.tcl $$(call stage_inputs,$(1))))
$(BUILD)/$(1)/4_route.odb: $(BUILD)/$(1)/stamps/route.sha
	$$(call layout,flow/$(1)/route.tcl,$(BUILD)/$(1)/logs/4_route.log)

$$(eval $$(call stamp_rule,$(BUILD)/$(1)/stamps/eco.sha,$(BUILD)/$(1)/4_route.odb flow/$(1)/eco.tcl $$(ECO_INPUTS_$(1)) $$(call stage_inputs,$(1))))
$(BUILD)/$(1)/4_eco.odb: $(BUILD)/$(1)/stamps/eco.sha
	$$(call layout,flow/$(1)/eco.tcl,$(BUILD)/$(1)/logs/4_eco.log)

$$(eval $$(call stamp_rule,$(BUILD)/$(1)/stamps/final.sha,$(BUILD)/$(1)/4_eco.odb flow/$(1)/final.tcl $$(call stage_inputs,$(1))))
$(BUILD)/$(1)/5_final.odb: $(BUILD)/$(1)/stamps/final.sha
	$$(call layout,flow/$(1)/final.tcl,$(BUILD)/$(1)/logs/5_final.log)
$(addprefix $(BUILD)/$(1)/final.,def v sdc spef): $(BUILD)/$(1)/5_final.odb ;

cts-$(1): $(BUILD)/$(1)/3_cts.odb
route-$(1): $(BUILD)/$(1)/4_route.odb
eco-$(1): $(BUILD)/$(1)/4_eco.odb
final-$(1): $(BUILD)/$(1)/5_final.odb
.PHONY: cts-$(1) route-$(1) eco-$(1) final-$(1)
endef
$(foreach block,plane_decoder compositor,$(eval $(call finish_rules,$(block))))

# Partition views from the routed partition
# Each corner is written in a session of its own, from the constraints without their driving
# cells, so that neither the clock port's driver nor another corner's delays enter the model.
# The functional constraints also hold scan_en at 0, and the model writer would then leave the
# port without arcs, so that the top's shift mode could not time it into the partitions. That
# line is dropped too. The top's functional constraints hold scan_en at 0 themselves, so its
# functional timing does not change.
VIEW_CORNERS := ss tt ff
VIEW_HELD_ENABLE := ^set_case_analysis 0 \[get_ports scan_en\]$$
$(VIEWS)/views.sdc: $(SDC_plane_decoder)
	mkdir -p $(dir $@)
	grep -q '$(VIEW_HELD_ENABLE)' $< || { echo "views: $< no longer holds scan_en at 0 on one line"; exit 1; }
	grep -v -e set_driving_cell -e '$(VIEW_HELD_ENABLE)' $< > $@

$(eval $(call stamp_rule,$(BUILD)/plane_decoder/stamps/views.sha,$(BUILD)/plane_decoder/5_final.odb $(BUILD)/plane_decoder/final.spef flow/plane_decoder/views.tcl $(VIEWS)/views.sdc $(call stage_inputs,plane_decoder)))
$(VIEWS)/plane_decoder.lef: $(BUILD)/plane_decoder/stamps/views.sha
	export BLOCK_DIR=$(BUILD)/plane_decoder SDC_FILE=$(VIEWS)/views.sdc NETLIST=; \
	for corner in $(VIEW_CORNERS); do \
	  export VIEW_CORNER=$$corner; \
	  $(call layout,flow/plane_decoder/views.tcl,$(BUILD)/plane_decoder/logs/views_$$corner.log); \
	done

$(addprefix $(VIEWS)/plane_decoder_,$(addsuffix .lib,$(VIEW_CORNERS))): $(VIEWS)/plane_decoder.lef ;

views: $(VIEWS)/plane_decoder.lef
.PHONY: views

$(BUILD)/compositor/1_floorplan.odb: $(VIEWS)/plane_decoder.lef

# Released layouts
# A release hands off the routed layout of each level. The own checks, the top's views and the hand-off
# read these files, and each level's verdict and power table come from its sign-off run.
RELEASED_TOP ?= compositor
RELEASED_TOP_SIGNOFF ?= $(subst _,-,$(RELEASED_TOP))
FINAL_DEF_compositor ?= $(BUILD)/$(RELEASED_TOP)/final.def
FINAL_V_compositor ?= $(BUILD)/$(RELEASED_TOP)/final.v
FINAL_SPEF_compositor ?= $(BUILD)/$(RELEASED_TOP)/final.spef
FINAL_DB_compositor ?= $(BUILD)/$(RELEASED_TOP)/5_final.odb

# Top views for the hand-off, written the same way from the released top with the partition's view of
# each corner
RELEASED_TOP_DIR := $(BUILD)/$(RELEASED_TOP)
TOP_VIEWS := $(RELEASED_TOP_DIR)/views
$(TOP_VIEWS)/views.sdc: $(SDC_compositor)
	mkdir -p $(dir $@)
	grep -v set_driving_cell $< > $@

$(eval $(call stamp_rule,$(RELEASED_TOP_DIR)/stamps/views.sha,$(RELEASED_TOP_DIR)/5_final.odb $(RELEASED_TOP_DIR)/final.spef flow/compositor/views.tcl $(TOP_VIEWS)/views.sdc $(VIEWS)/plane_decoder.lef $(call stage_inputs,compositor)))
$(TOP_VIEWS)/compositor.lef: $(RELEASED_TOP_DIR)/stamps/views.sha
	export BLOCK_DIR=$(RELEASED_TOP_DIR) SDC_FILE=$(TOP_VIEWS)/views.sdc NETLIST=; \
	for corner in $(VIEW_CORNERS); do \
	  export VIEW_CORNER=$$corner; \
	  $(call layout,flow/compositor/views.tcl,$(RELEASED_TOP_DIR)/logs/views_$$corner.log); \
	done

top-views: $(TOP_VIEWS)/compositor.lef
.PHONY: top-views

# Layouts streamed with their cells
# KLayout reads the DEF with the kit's layer map and fills each cell from the kit's cell layouts,
# and at the top the partition's own layout. Macros without a layout stay black boxes.
PYTHON ?= $(or $(PYTHON_EXE),python3)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
KIT_GDS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
MACRO_LEFS_plane_decoder := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
MACRO_LEFS_compositor := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(VIEWS)/plane_decoder.lef
BLOCK_GDS_plane_decoder :=
BLOCK_GDS_compositor := $(BUILD)/plane_decoder/final.gds
BLACK_BOXES_plane_decoder := fakeram_256x128
BLACK_BOXES_compositor := fakeregfile_128x64|fakeram_256x128

define gds_rules
$$(eval $$(call stamp_rule,$(BUILD)/$(1)/stamps/gds.sha,$(BUILD)/$(1)/final.def scripts/stream_gds.py $$(MACRO_LEFS_$(1)) $$(BLOCK_GDS_$(1))))
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/stamps/gds.sha
	$$(PYTHON) scripts/stream_gds.py --def $(BUILD)/$(1)/final.def --tech $$(KLAYOUT_TECH) \
	  --lef $$(KIT_LEFS) $$(MACRO_LEFS_$(1)) --gds $$(KIT_GDS) $$(BLOCK_GDS_$(1)) \
	  --allow-empty '$$(BLACK_BOXES_$(1))' --out $$@ 2>&1 | tee $(BUILD)/$(1)/logs/final_gds.log

gds-$(1): $(BUILD)/$(1)/final.gds
.PHONY: gds-$(1)
endef
$(foreach block,plane_decoder compositor,$(eval $(call gds_rules,$(block))))

gds: gds-plane_decoder gds-compositor
.PHONY: gds

# Pictures of the routed levels
# The open OpenROAD draws them, without fillers and supply straps.
PICTURES := $(BUILD)/pictures
define picture_rules
$$(eval $$(call stamp_rule,$(BUILD)/$(1)/stamps/picture.sha,$(BUILD)/$(1)/final.def scripts/layout_picture.tcl $$(MACRO_LEFS_$(1))))
$(PICTURES)/$(1).png: $(BUILD)/$(1)/stamps/picture.sha
	mkdir -p $(PICTURES)
	PICTURE_DEF=$(BUILD)/$(1)/final.def PICTURE_PNG=$$@ PICTURE_LEFS="$$(MACRO_LEFS_$(1))" QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -threads $(THREADS) -exit scripts/layout_picture.tcl
endef
$(foreach block,plane_decoder compositor,$(eval $(call picture_rules,$(block))))

pictures: $(PICTURES)/plane_decoder.png $(PICTURES)/compositor.png
.PHONY: pictures

# Pictures committed with the documents, drawn smaller from the released layouts
DOC_PICTURE_WIDTH_plane_decoder := 400
DOC_PICTURE_WIDTH_compositor := 900
doc-pictures:
	for block in plane_decoder compositor; do \
	  lefs="$(MACRO_LEFS_plane_decoder)"; [ $$block = compositor ] && lefs="$(MACRO_LEFS_compositor)"; \
	  width=$(DOC_PICTURE_WIDTH_plane_decoder); [ $$block = compositor ] && width=$(DOC_PICTURE_WIDTH_compositor); \
	  def=$(FINAL_DEF_plane_decoder); [ $$block = compositor ] && def=$(FINAL_DEF_compositor); \
	  PICTURE_DEF=$$def PICTURE_PNG=doc/pictures/$$block.png PICTURE_WIDTH=$$width \
	    PICTURE_LEFS="$$lefs" QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit scripts/layout_picture.tcl; \
	done
.PHONY: doc-pictures

# Scan chain order of both levels: partition netlist, top netlist, report folder
# The layout rebuilds every scan link after the clock tree, so the order is written again from the
# routed netlists for each package.
scan_chain_order = python3 -B scripts/scan_chain_order.py \
	--lef $(CELL_LEFS) $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeregfile_128x64.lef \
	--partition $(1) --top $(2) --commit $(LAYOUT_COMMIT) --report-dir $(3)

scan-chain-order:
	$(call scan_chain_order,$(FINAL_V_plane_decoder),$(FINAL_V_compositor),$(HANDOFF_REPORTS))
.PHONY: scan-chain-order

# Hand-off package of both levels
# The package takes the reports, the sign-off verdicts and the own checks' transcript as make signoff
# left them, and stops if one is missing or was made from another layout than the one it packages.
# The scan chain order and the spare cell lists are written here, once the layouts are complete.
# Its file list is the table of the section Hand-off package in doc/integration.rst.
HANDOFF := $(BUILD)/handoff
handoff: gds views top-views handoff-sdc
	$(call scan_chain_order,$(FINAL_V_plane_decoder),$(FINAL_V_compositor),$(HANDOFF_REPORTS))
	python3 -B scripts/spare_cells.py --def $(FINAL_DEF_plane_decoder) --out $(HANDOFF_REPORTS)/spare_cells_plane_decoder.csv
	python3 -B scripts/spare_cells.py --def $(FINAL_DEF_compositor) --out $(HANDOFF_REPORTS)/spare_cells_compositor.csv
	python3 -B scripts/handoff_package.py --build $(BUILD) --out $(HANDOFF) --sdc $(HANDOFF_SDC) \
	  --reports $(HANDOFF_REPORTS) --signoff $(BUILD)/signoff --own-checks $(OWN_TRANSCRIPT) \
	  --released-top $(RELEASED_TOP) --top-signoff $(RELEASED_TOP_SIGNOFF) \
	  --doc doc/integration.rst --commit $(LAYOUT_COMMIT)
.PHONY: handoff

# Sign-off of both levels
# The partition is judged first, because the top's level check reads its report. The top is then
# judged beside the idle runs. Every run goes on even if another fails, then the project's own checks
# with their transcript, and the target fails if any did. The idle power of each level is judged by a
# configuration of its own, on the power check and the goals alone.
# The sign-off runs stand on a line of their own without a sub-make, so that make -n only prints
# them. SIGNOFF_ARGS passes options to the top's run, such as --release or --record, and
# SIGNOFF_PARTITION_ARGS to the partition's run, which runs alone and can take more cores.
SIGNOFF_ARGS ?=
SIGNOFF_PARTITION_ARGS ?= $(SIGNOFF_ARGS)
SIGNOFF_STATUS := $(BUILD)/signoff/levels.status
SIGNOFF_LOGS := $(BUILD)/signoff
IDLE_CHECKS := lock,bench,placement,power,goals
IDLE_CORES ?= 2
signoff-levels: gds views
	mkdir -p $(dir $(SIGNOFF_STATUS))
	status=0; \
	signoff run signoff/plane_decoder.toml $(SIGNOFF_PARTITION_ARGS) || status=1; \
	signoff run signoff/compositor.toml $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/compositor.log 2>&1 & top=$$!; \
	signoff run signoff/plane_decoder_idle.toml --only $(IDLE_CHECKS) -j $(IDLE_CORES) --out $(BUILD)/signoff/plane_decoder_idle \
	  > $(SIGNOFF_LOGS)/plane_decoder_idle.log 2>&1 & partition_idle=$$!; \
	signoff run signoff/compositor_idle.toml --only $(IDLE_CHECKS) -j $(IDLE_CORES) --out $(BUILD)/signoff/compositor_idle \
	  > $(SIGNOFF_LOGS)/compositor_idle.log 2>&1 & top_idle=$$!; \
	for run in $$top $$partition_idle $$top_idle; do wait $$run || status=1; done; \
	tail -n 12 $(SIGNOFF_LOGS)/compositor.log $(SIGNOFF_LOGS)/plane_decoder_idle.log $(SIGNOFF_LOGS)/compositor_idle.log; \
	echo $$status > $(SIGNOFF_STATUS)

signoff: signoff-levels
	status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	levels=$$(cat $(SIGNOFF_STATUS) 2>/dev/null || echo 1); \
	exit $$(( status | levels ))
.PHONY: signoff signoff-levels

# Split a setup difference of the top by cause
# Times one path of the routed top four ways: the partitions as their Liberty view or as their routed
# netlist with its SPEF, each with the top's SPEF from the final layout stage and with sign-off's own
# extraction. Run it after make signoff, which leaves sign-off's SPEF in its folder. The path defaults
# to the worst setup path of release 1.1 (record compositor_flat_gap).
SPLIT_SIGNOFF_SPEF ?= $(BUILD)/signoff/compositor/parasitics/SS.spef
SPLIT_FROM ?= u_blend_cascade.g_level[3].g_delay.delay[5][25]$$_DFF_P_/CLK
SPLIT_TO ?= u_blend_cascade.g_level[3].u_stage.first_term[1][14]$$_DFF_P_/D
SPLIT_REPORTS := $(BUILD)/reports/path_split
path-split: views
	mkdir -p $(SPLIT_REPORTS)
	export SPLIT_CORNER=SS SPLIT_TOP_NETLIST=$(BUILD)/compositor/final.v \
	  SPLIT_PARTITION_VIEW=$(VIEWS)/plane_decoder_ss.lib SPLIT_PARTITION_LEF=$(VIEWS)/plane_decoder.lef \
	  SPLIT_PARTITION_NETLIST=$(BUILD)/plane_decoder/final.v SPLIT_PARTITION_SPEF=$(BUILD)/plane_decoder/final.spef \
	  SPLIT_PARTITIONS="$(PARTITIONS)" SPLIT_SDC=constraints/compositor_func.sdc \
	  SPLIT_FROM='$(SPLIT_FROM)' SPLIT_TO='$(SPLIT_TO)'; \
	for reading in view flat; do \
	  for extraction in layout signoff; do \
	    spef=$(BUILD)/compositor/final.spef; \
	    if [ $$extraction = signoff ]; then spef=$(SPLIT_SIGNOFF_SPEF); fi; \
	    export SPLIT_PARTITION=$$reading SPLIT_TOP_SPEF=$$spef SPLIT_REPORT=$(SPLIT_REPORTS)/$${reading}_$$extraction.rpt; \
	    $(call layout,scripts/path_split.tcl,$(SPLIT_REPORTS)/$${reading}_$$extraction.log) || exit 1; \
	    grep -q 'FIGURE slack_ps' $(SPLIT_REPORTS)/$${reading}_$$extraction.log || exit 1; \
	  done; \
	done
	grep -h 'FIGURE' $(SPLIT_REPORTS)/*.log
.PHONY: path-split

all: place-compositor
.PHONY: all

include tools/checks.mk
include tools/own_checks.mk
include tests/mutants/proofs.mk

# Metal gaps over each whole layout
# Sign-off's DRC reads a sample of windows on a large die, and its deck's spacing rules on M1 to M3
# drop every marker that touches an edge of 36 nm or less. This check measures every gap below each
# metal layer's smallest spacing over the whole streamed layout of each level.
FINAL_GDS_plane_decoder ?= $(BUILD)/plane_decoder/final.gds
FINAL_GDS_compositor ?= $(BUILD)/$(RELEASED_TOP)/final.gds
GAP_LAYERS_plane_decoder := M1 M2 M3 M4 M5 M6
GAP_LAYERS_compositor := M1 M2 M3 M4 M5 M6 M7 M8 M9
metal_gaps = $(PYTHON) -B scripts/metal_gaps.py --gds $(2) --layers $(GAP_LAYERS_$(1)) --label $(1) --threads $(OWN_THREADS)

define metal_gap_rules
metal-gaps-$(1):
	$$(call metal_gaps,$(1),$$(FINAL_GDS_$(1)))

.PHONY: metal-gaps-$(1)
endef
$(foreach block,$(OWN_BLOCKS),$(eval $(call metal_gap_rules,$(block))))
OWN_CHECKS += $(addprefix metal-gaps-,$(OWN_BLOCKS))

# Draw the M3 line end of design review row T13 14 nm north of a supply via pad on the partition's north edge
PARTITION_NORTH_PAD_UM := 203.057
negative-metal-gaps:
	mkdir -p $(NEGATIVE)/metal_gaps
	$(PYTHON) -B tests/cases/plant_metal_gap.py --gds $(FINAL_GDS_plane_decoder) --edge-um $(PARTITION_NORTH_PAD_UM) \
	  --out $(NEGATIVE)/metal_gaps/plane_decoder.gds
	$(call expect_failure,$(call metal_gaps,plane_decoder,$(NEGATIVE)/metal_gaps/plane_decoder.gds),$(NEGATIVE)/metal_gaps/run.log,'M3 gap of 14.0 nm at')
OWN_NEGATIVES += metal-gaps
.PHONY: negative-metal-gaps

# Continuous integration
ci:
	bash scripts/ci.sh
.PHONY: ci
