# Tool commands of the project's own checks

POPPY ?= poppy
LAYPNR ?= laypnr
OWN_THREADS ?= 3
OWN := $(BUILD)/own_checks
HANDOFF_REPORTS := $(BUILD)/reports
OWN_BLOCKS := plane_decoder compositor

# Name this file in sub-makes when the top-level Makefile does not include it
OWN_MAKE_FILES := -f $(firstword $(MAKEFILE_LIST)) \
	$(if $(shell grep -l 'include tools/own_checks.mk' $(firstword $(MAKEFILE_LIST))),,-f tools/own_checks.mk)

# Routed results of each level
FINAL_DEF_plane_decoder ?= $(BUILD)/plane_decoder/final.def
FINAL_DEF_compositor ?= $(BUILD)/compositor/final.def
FINAL_V_plane_decoder ?= $(BUILD)/plane_decoder/final.v
FINAL_V_compositor ?= $(BUILD)/compositor/final.v
FINAL_SPEF_plane_decoder ?= $(BUILD)/plane_decoder/final.spef
FINAL_SPEF_compositor ?= $(BUILD)/compositor/final.spef
FINAL_DB_plane_decoder ?= $(BUILD)/plane_decoder/5_final.odb
FINAL_DB_compositor ?= $(BUILD)/compositor/5_final.odb

# Commit named in the reports and the hand-off constraints
# The checkout's commit, marked when tracked files differ from it. Give LAYOUT_COMMIT when the layouts come
# from another checkout.
LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain --untracked-files=no),-modified)

# Targets of the specification that sign-off does not measure
TRUNK_LAYERS_plane_decoder := M5 M6
TRUNK_LAYERS_compositor := M6 M7
# A clock stub below the trunk layers must touch a pin shape of its net, and may hold 1 um of wire for each pin
# that it touches.
CLOCK_STUB_LIMIT_UM := 1.0
SLVT_LIMIT_PCT := 25
CHANNEL_LIMIT_UM := 12
CLOCK_SKEW_LIMIT_PS := 100
CLOCK_INSERTION_LIMIT_PS := 600
PARTITIONS := u_plane0 u_plane1 u_plane2 u_plane3

# Abstracts of each level
KIT_LEF := $(PLATFORM_DIR)/lef
CELL_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
LEFS_plane_decoder = $(CELL_LEFS) $(KIT_LEF)/fakeram_256x128.lef
LEFS_compositor = $(CELL_LEFS) $(KIT_LEF)/fakeregfile_128x64.lef $(VIEWS)/plane_decoder.lef

# Clock trunk layers
clock_trunks = python3 -B scripts/clock_trunk_report.py --def $(2) --lef $(LEFS_$(1)) \
	--sdc constraints/$(1)_func.sdc --trunk-layers $(TRUNK_LAYERS_$(1)) \
	--stub-limit-um $(CLOCK_STUB_LIMIT_UM) --database $(FINAL_DB_$(1)) --commit $(LAYOUT_COMMIT) --report $(3)

# Reserved M7 bands
reserved_m7 = python3 -B scripts/reserved_m7_report.py --def $(1) --lef $(LEFS_compositor) \
	--settings flow/compositor/setup.tcl --database $(FINAL_DB_compositor) --commit $(LAYOUT_COMMIT) --report $(2) \
	--abstract $(or $(3),$(TOP_VIEWS)/compositor.lef)

# SLVT share
slvt_share = python3 -B scripts/slvt_share.py --netlist $(2) --top $(1) --limit-pct $(SLVT_LIMIT_PCT)

# Partition channels
channel_width = python3 -B scripts/channel_width.py --def $(1) --lef $(LEFS_compositor) \
	--master plane_decoder --count $(words $(PARTITIONS)) --limit-um $(CHANNEL_LIMIT_UM)

# Flat timing: mode, corner, SDC, report
# The shift mode budgets scan_en against each clock, and its paths are reported and judged on their own.
FLAT_SCAN_ENABLE_func :=
FLAT_SCAN_ENABLE_shift := scan_en
flat_timing = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_REPORT=$(4) FLAT_TOP=compositor \
	FLAT_SCAN_ENABLE=$(FLAT_SCAN_ENABLE_$(1)) \
	FLAT_TOP_NETLIST=$(FINAL_V_compositor) FLAT_TOP_SPEF=$(FINAL_SPEF_compositor) \
	FLAT_PARTITION_LEF=$(VIEWS)/plane_decoder.lef FLAT_PARTITION_NETLIST=$(FINAL_V_plane_decoder) \
	FLAT_PARTITION_SPEF=$(FINAL_SPEF_plane_decoder) FLAT_PARTITIONS="$(PARTITIONS)" \
	FLAT_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT_PS) FLAT_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT_PS) \
	$(LAYPNR) -threads $(OWN_THREADS) -no_splash -exit scripts/flat_timing.tcl

# Liberty views against the routed levels
# ROUTED names the build whose routed databases and views are compared, so that a clone can compare another build.
ROUTED ?= $(BUILD)
VIEW_CHECK := $(OWN)/views
VIEW_CHECK_CORNERS := ss ff
VIEW_TOLERANCE_PS := 5
# No arc has a margin of its own: read at the set load plus the output pin's capacitance, as a reader
# does, every clock-to-output arc agrees with the database within 0.2 ps (record view_output_load).
# A margin would be given here as level, corner and picoseconds.
VIEW_OUTPUT_MARGINS :=
# The reading level derates every cell delay by 5%, the views' delay arcs included.
VIEW_DELAY_DERATES := 0.95 1.05

# Measure the port arcs of a routed level: level, corner, arcs file
view_timing = mkdir -p $(dir $(3)) && VIEW_LEVEL=$(1) VIEW_CORNER=$(2) VIEW_ARCS=$(3) \
	BLOCK_DIR=$(ROUTED)/$(patsubst compositor,$(RELEASED_TOP),$(1)) \
	SDC_FILE=$(ROUTED)/$(patsubst compositor,$(RELEASED_TOP),$(1))/views/views.sdc PARTITION_VIEWS=$(ROUTED)/plane_decoder/views NETLIST= \
	THREADS=$(OWN_THREADS) LAYOUT_SESSION=$(LAYOUT_SESSION) \
	$(LAYPNR) -threads $(OWN_THREADS) -no_splash -exit scripts/view_timing.tcl > $(basename $(3)).log 2>&1; \
	grep -q 'view timing .*: wrote' $(basename $(3)).log || { tail -5 $(basename $(3)).log; exit 1; }

# Compare views with measured arcs: table, then level, corner, view and arcs for each case
view_compare = python3 -B scripts/view_compare.py --tolerance-ps $(VIEW_TOLERANCE_PS) \
	$(if $(strip $(VIEW_OUTPUT_MARGINS)),$(foreach margin,$(shell printf '%s %s %s\n' $(VIEW_OUTPUT_MARGINS) | tr ' ' ':'),--output-margin $(subst :, ,$(margin)))) \
	--delay-derate $(VIEW_DELAY_DERATES) --table $(1) $(2)
view_cases = $(foreach level,plane_decoder compositor,$(foreach corner,$(VIEW_CHECK_CORNERS),\
	--case $(level) $(corner) $(ROUTED)/$(patsubst compositor,$(RELEASED_TOP),$(level))/views/$(level)_$(corner).lib $(VIEW_CHECK)/$(level)_$(corner).tsv))

# Port slacks of a routed level: level, corner, SDC, slack table, further settings
PORT_LIBS_plane_decoder = $(KIT_LIBS)/fakeram_256x128.lib
PORT_LIBS_compositor = $(KIT_LIBS)/fakeregfile_128x64.lib $(VIEWS)/plane_decoder_$(2).lib
port_slacks = PORT_LEVEL=$(1) PORT_CORNER=$(shell echo $(2) | tr a-z A-Z) PORT_DATABASE=$(FINAL_DB_$(1)) \
	PORT_SPEF=$(FINAL_SPEF_$(1)) PORT_SDC=$(3) PORT_LIBS="$(call PORT_LIBS_$(1),$(1),$(2))" PORT_SLACKS=$(4) $(5) \
	$(LAYPNR) -threads $(OWN_THREADS) -no_splash -exit scripts/port_slacks.tcl

# Latency bench on the RTL
LATENCY_BENCH := tests/latency/compositor_latency_tb.sv
LATENCY_MODELS := tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_128x64.sv tb/macros/icg_cell.sv tb/macros/reset_cells.sv
LATENCY_RTL = $(wildcard rtl/*/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv rtl/plane_decoder/*.sv rtl/compositor/*.sv))

# Simulate the latency bench: folder holding sources.f, log
latency_sim = $(POPPY) sim -f $(1)/sources.f --top compositor_latency_tb --timescale 1ps/1ps \
	--seed 1 --threads $(OWN_THREADS) 2>&1 | tee $(2)

# Cell models for the gate-level runs
# The kit ships RVT models only, so the LVT and SLVT names are made from them, and the shared primitives are
# kept in one file. Each flop's output gets 10 ps of delay, because in a zero-delay run a flop behind more
# clock buffers would otherwise capture its neighbour's new value.
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(OWN)/cells
$(CELL_MODELS)/cells.f:
	rm -rf $(CELL_MODELS)
	mkdir -p $(CELL_MODELS)
	awk '/^primitive/{keep=1} keep{print} /^endprimitive/{keep=0}' \
	  $(CELL_MODEL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v > $(CELL_MODELS)/primitives.v
	for flavour in R L SL; do \
	  for model in $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v $(CELL_MODEL_DIR)/empty.v; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" -e 's/buf (QN, int_fwire_IQN);/buf #0.01 (QN, int_fwire_IQN);/' $$model \
	      | awk '/^primitive/{skip=1} !skip{print} /^endprimitive/{skip=0}' \
	      > $(CELL_MODELS)/$$(basename $$model .v)_$$flavour.v; \
	  done; \
	done
	{ echo "-v $(CELL_MODELS)/primitives.v"; ls $(CELL_MODELS)/*_R.v $(CELL_MODELS)/*_L.v $(CELL_MODELS)/*_SL.v | sed 's/^/-v /'; } > $@

# Scan shift through every chain of a netlist set: folder holding sources.f, bench top, scan flop count, log
scan_sim = $(POPPY) sim -f $(1)/sources.f -nospecify --timescale 1ns/1ps --top $(2) --seed 1 \
	--threads $(OWN_THREADS) +scan_flops=$(3) 2>&1 | tee $(4)
# Flops of a netlist that must be on a chain: every flop but the spare flops and the reset synchronizers
scan_flops = $$(awk -f tests/scan/chain_flops.awk $(1))

# Write the source list of a scan run: folder, netlists, bench
define scan_sources
	mkdir -p $(1)
	{ cat $(CELL_MODELS)/cells.f; echo tb/macros/fakeram_256x128.sv; echo tb/macros/fakeregfile_128x64.sv; \
	  printf '%s\n' $(2) tests/scan/scan_chain_checker.sv $(3); } > $(1)/sources.f
endef

# Stand-alone constraints for the hand-off
# Each mode and corner gets a file of its own, because the helper picks the register nearest the mean
# arrival at the corner that the session holds, and sign-off holds one corner in each session.
HANDOFF_SDC := $(BUILD)/handoff_sdc
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_CHECK_CORNERS := ss ff
handoff_sdc_files = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SDC)/$(1)/$(1)_$(mode)_$(corner).sdc))
HANDOFF_SDC_FILES = $(foreach block,$(OWN_BLOCKS),$(call handoff_sdc_files,$(block)))
HANDOFF_SDC_VIEWS_plane_decoder :=
HANDOFF_SDC_VIEWS_compositor = $(VIEWS)/plane_decoder.lef

# Resolve one mode and corner from the project's constraints, and keep their port slacks
define handoff_sdc_rules
$(HANDOFF_SDC)/$(1)/$(1)_$(2)_$(3).sdc: $(FINAL_DB_$(1)) $(FINAL_SPEF_$(1)) constraints/$(1)_$(2).sdc \
		scripts/port_slacks.tcl scripts/handoff_sdc.py $$(HANDOFF_SDC_VIEWS_$(1))
	mkdir -p $(HANDOFF_SDC)/$(1)/work
	$$(call port_slacks,$(1),$(3),constraints/$(1)_$(2).sdc,$(HANDOFF_SDC)/$(1)/work/$(2)_$(3)_project.tsv,\
	  PORT_HELD_SDC=$(HANDOFF_SDC)/$(1)/work/$(2)_$(3)_held.sdc PORT_MEANS=$(HANDOFF_SDC)/$(1)/work/$(2)_$(3)_means.tsv) \
	  2>&1 | tee $(HANDOFF_SDC)/$(1)/work/$(2)_$(3)_project.log
	python3 -B scripts/handoff_sdc.py write --sdc constraints/$(1)_$(2).sdc --held $(HANDOFF_SDC)/$(1)/work/$(2)_$(3)_held.sdc \
	  --means $(HANDOFF_SDC)/$(1)/work/$(2)_$(3)_means.tsv --corner $(3) --database $(FINAL_DB_$(1)) \
	  --spef $(FINAL_SPEF_$(1)) --commit $(LAYOUT_COMMIT) --out $$@
endef
$(foreach block,$(OWN_BLOCKS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_sdc_rules,$(block),$(mode),$(corner))))))

# Time one hand-off file on the routed level and compare its port slacks: level, mode, corner, file, folder
handoff_sdc_compare = $(call port_slacks,$(1),$(3),$(4),$(5)/$(2)_$(3)_handoff.tsv,PORT_STANDALONE=1) \
	  > $(5)/$(2)_$(3)_handoff.log 2>&1 || { tail -3 $(5)/$(2)_$(3)_handoff.log; false; }; \
	python3 -B scripts/handoff_sdc.py compare --project $(HANDOFF_SDC)/$(1)/work/$(2)_$(3)_project.tsv \
	  --handoff $(5)/$(2)_$(3)_handoff.tsv --label "hand-off sdc $(1) $(2) $(3)"

handoff-sdc: $(HANDOFF_SDC_FILES)
.PHONY: handoff-sdc

handoff-sdc-check: $(HANDOFF_SDC_FILES)
	@failed=0; total=0; \
	for block in $(OWN_BLOCKS); do \
	  for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CHECK_CORNERS); do \
	      total=$$((total + 1)); \
	      echo "hand-off sdc: timing $(HANDOFF_SDC)/$$block/$${block}_$${mode}_$$corner.sdc"; \
	      $(MAKE) --no-print-directory $(OWN_MAKE_FILES) handoff-sdc-compare HANDOFF_LEVEL=$$block HANDOFF_MODE=$$mode \
	        HANDOFF_CORNER=$$corner || failed=$$((failed + 1)); \
	    done; \
	  done; \
	done; \
	echo "hand-off sdc: $$failed of $$total comparisons failed"; \
	test $$failed -eq 0

handoff-sdc-compare:
	@$(call handoff_sdc_compare,$(HANDOFF_LEVEL),$(HANDOFF_MODE),$(HANDOFF_CORNER),$(HANDOFF_SDC)/$(HANDOFF_LEVEL)/$(HANDOFF_LEVEL)_$(HANDOFF_MODE)_$(HANDOFF_CORNER).sdc,$(HANDOFF_SDC)/$(HANDOFF_LEVEL)/work)
.PHONY: handoff-sdc-check handoff-sdc-compare

# Each check's command
OWN_CHECKS := clock-trunks-plane_decoder clock-trunks-compositor reserved-m7 handoff-sdc-check \
	flat-timing-func-ss flat-timing-func-ff flat-timing-shift-ss flat-timing-shift-ff \
	slvt-share-plane_decoder slvt-share-compositor channel-width view-timing latency \
	scan-shift-plane_decoder scan-shift-compositor assertions bench-second-simulator frame-count-wrap \
	hold-breakdown scan-chain-order

define block_check_rules
clock-trunks-$(1):
	$$(call clock_trunks,$(1),$$(FINAL_DEF_$(1)),$(HANDOFF_REPORTS)/clock_trunks_$(1).rpt)

slvt-share-$(1):
	$$(call slvt_share,$(1),$$(FINAL_V_$(1)))

.PHONY: clock-trunks-$(1) slvt-share-$(1)
endef
$(foreach block,$(OWN_BLOCKS),$(eval $(call block_check_rules,$(block))))

reserved-m7: $(TOP_VIEWS)/compositor.lef
	$(call reserved_m7,$(FINAL_DEF_compositor),$(HANDOFF_REPORTS)/reserved_m7.rpt)

channel-width:
	$(call channel_width,$(FINAL_DEF_compositor))

define flat_rules
flat-timing-$(1)-$(2):
	mkdir -p $(OWN)/flat
	$$(call flat_timing,$(1),$(3),constraints/compositor_$(1).sdc,$(OWN)/flat/$(1)_$(2).rpt) \
	  2>&1 | tee $(OWN)/flat/$(1)_$(2).log

.PHONY: flat-timing-$(1)-$(2)
endef
$(foreach mode,func shift,$(eval $(call flat_rules,$(mode),ss,SS)) $(eval $(call flat_rules,$(mode),ff,FF)))

view-timing-arcs:
	$(foreach level,plane_decoder compositor,$(foreach corner,$(VIEW_CHECK_CORNERS),\
	  echo "view timing: measuring $(level) $(corner)"; $(call view_timing,$(level),$(corner),$(VIEW_CHECK)/$(level)_$(corner).tsv);))

view-timing: view-timing-arcs
	mkdir -p $(HANDOFF_REPORTS)
	$(call view_compare,$(HANDOFF_REPORTS)/view_timing.tsv,$(view_cases)) | tee $(VIEW_CHECK)/compare.log

.PHONY: view-timing-arcs view-timing

latency:
	mkdir -p $(OWN)/latency
	printf '%s\n' $(LATENCY_RTL) $(LATENCY_MODELS) $(LATENCY_BENCH) > $(OWN)/latency/sources.f
	$(call latency_sim,$(OWN)/latency,$(OWN)/latency/sim.log)
	grep -q 'latency: PASS' $(OWN)/latency/sim.log

scan-shift-plane_decoder: $(CELL_MODELS)/cells.f
	$(call scan_sources,$(OWN)/scan/plane_decoder,$(FINAL_V_plane_decoder),tests/scan/plane_decoder_scan_tb.sv)
	$(call scan_sim,$(OWN)/scan/plane_decoder,plane_decoder_scan_tb,$(call scan_flops,$(FINAL_V_plane_decoder)),$(OWN)/scan/plane_decoder/sim.log)
	grep -q 'scan: PASS' $(OWN)/scan/plane_decoder/sim.log

scan-shift-compositor: $(CELL_MODELS)/cells.f
	$(call scan_sources,$(OWN)/scan/compositor,$(FINAL_V_plane_decoder) $(FINAL_V_compositor),tests/scan/compositor_scan_tb.sv)
	$(call scan_sim,$(OWN)/scan/compositor,compositor_scan_tb,$$(( $(call scan_flops,$(FINAL_V_compositor)) + $(words $(PARTITIONS)) * $(call scan_flops,$(FINAL_V_plane_decoder)) )),$(OWN)/scan/compositor/sim.log)
	grep -q 'scan: PASS' $(OWN)/scan/compositor/sim.log

# Hold repair by cause
# The routed netlists, databases, constraints, views and sign-off power tables are read from ROUTED, so that
# the breakdown can be made for another build. A level without a power table takes HOLD_POWER_<level>=none.
HOLD_WORK := $(OWN)/hold_breakdown
HOLD_LIBERTY = $(filter-out %FAKE.lib,$(wildcard $(KIT_LIBS)/asap7sc7p5t_*VT_FF_nldm_*.lib*))
HOLD_POWER_plane_decoder ?= $(ROUTED)/signoff/plane_decoder/power/instances.tsv
HOLD_POWER_compositor ?= $(ROUTED)/signoff/$(RELEASED_TOP_SIGNOFF)/power/instances.tsv
HOLD_LIBS_plane_decoder = $(KIT_LIBS)/fakeram_256x128.lib
HOLD_LIBS_compositor = $(KIT_LIBS)/fakeregfile_128x64.lib $(ROUTED)/plane_decoder/views/plane_decoder_ff.lib

# Measure the hold buffers' cell delays at FF: level
hold_delays = mkdir -p $(HOLD_WORK) && HOLD_LEVEL=$(1) HOLD_DATABASE=$(ROUTED)/$(patsubst compositor,$(RELEASED_TOP),$(1))/5_final.odb \
	HOLD_SPEF=$(ROUTED)/$(patsubst compositor,$(RELEASED_TOP),$(1))/final.spef \
	HOLD_SDC=$(ROUTED)/$(patsubst compositor,$(RELEASED_TOP),$(1))/final.sdc HOLD_LIBS="$(HOLD_LIBS_$(1))" \
	HOLD_DELAYS=$(HOLD_WORK)/$(1)_delays.tsv $(LAYPNR) -threads $(OWN_THREADS) -no_splash -exit scripts/hold_delays.tcl \
	> $(HOLD_WORK)/$(1)_delays.log 2>&1; \
	grep -q 'hold delays .*: wrote' $(HOLD_WORK)/$(1)_delays.log || { tail -5 $(HOLD_WORK)/$(1)_delays.log; exit 1; }

# Sort the hold buffers of both levels: partition netlist, top netlist, report folder
hold_breakdown = mkdir -p $(3) && python3 -B scripts/hold_breakdown.py \
	--lef $(CELL_LEFS) $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeregfile_128x64.lef $(ROUTED)/plane_decoder/views/plane_decoder.lef \
	--liberty $(HOLD_LIBERTY) $(foreach level,plane_decoder compositor,--modes $(level) $(foreach mode,func shift,constraints/$(level)_$(mode).sdc)) \
	--level plane_decoder $(1) $(HOLD_WORK)/plane_decoder_delays.tsv $(HOLD_POWER_plane_decoder) \
	--level compositor $(2) $(HOLD_WORK)/compositor_delays.tsv $(HOLD_POWER_compositor) \
	--label "$(ROUTED), commit $(LAYOUT_COMMIT)" --report-dir $(3)

hold-breakdown-delays:
	$(foreach level,plane_decoder compositor,echo "hold breakdown: measuring $(level)"; $(call hold_delays,$(level));)

hold-breakdown: hold-breakdown-delays
	$(call hold_breakdown,$(ROUTED)/plane_decoder/final.v,$(ROUTED)/$(RELEASED_TOP)/final.v,$(HANDOFF_REPORTS))

.PHONY: hold-breakdown-delays hold-breakdown

# Bench with the partition and clock gate assertions bound in, and the bench in the second simulator
BENCH_SOURCES = $(shell python3 -c "import json; d = json.load(open('designs/compositor.json')); print(' '.join(d['files'] + d['bench']['files']))")
BENCH_MODELS := tb/macros/icg_cell.sv tb/macros/reset_cells.sv
ASSERTION_CHECKER := tests/assertions/plane_decoder_assertions.sv tests/assertions/clock_gate_assertions.sv
BENCH_PERIOD := +period_ns=0.909

# Build the bench with the checker: folder, RTL and bench sources
assertions_build = mkdir -p $(1) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	--top-module compositor_tb -j $(OWN_THREADS) -Mdir $(1)/obj $(2) $(BENCH_MODELS) $(ASSERTION_CHECKER) > $(1)/build.log 2>&1

# Run every bench run: simulator command, folder; each log must end in BENCH PASS
define bench_runs
	@passed=0; failed=0; run=0; \
	while read -r arguments; do \
	  [ -z "$$arguments" ] && continue; run=$$((run + 1)); \
	  echo "bench run $$run: $$arguments"; \
	  $(1) $$arguments $(BENCH_PERIOD) > $(2)/run$$run.log 2>&1 || true; \
	  if tail -n 20 $(2)/run$$run.log | grep -q '^BENCH PASS' && ! grep -q -E 'Assertion failed|BENCH FAIL|%Error' $(2)/run$$run.log; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "bench run $$run failed:"; grep -m 3 -E 'Assertion failed|BENCH FAIL|%Error|ERROR' $(2)/run$$run.log | sed 's/^/    /'; \
	  fi; \
	done < tb/plusargs.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0
endef

assertions:
	rm -rf $(OWN)/assertions
	$(call assertions_build,$(OWN)/assertions,$(BENCH_SOURCES))
	$(call bench_runs,$(OWN)/assertions/obj/Vcompositor_tb,$(OWN)/assertions)

bench-second-simulator:
	rm -rf $(OWN)/poppy
	mkdir -p $(OWN)/poppy
	printf '%s\n' $(BENCH_SOURCES) $(BENCH_MODELS) > $(OWN)/poppy/sources.f
	$(call bench_runs,$(POPPY) sim -f $(OWN)/poppy/sources.f --top compositor_tb --timescale 1ns/1ps --threads $(OWN_THREADS),$(OWN)/poppy)

# Wrap FRAME_COUNT in the bench's own frame_wrap run, which is not a sign-off run: sources folder, log
FRAME_WRAP_RUN := +test=frame_wrap $(BENCH_PERIOD)
frame_wrap_sim = $(POPPY) sim -f $(1)/sources.f --top compositor_tb --timescale 1ns/1ps --threads $(OWN_THREADS) \
	$(FRAME_WRAP_RUN) 2>&1 | tee $(2)

# Pass on BENCH PASS at the end, no error, and both counter reads around the wrap: log
frame_wrap_passed = tail -n 20 $(1) | grep -q '^BENCH PASS' && ! grep -q -E 'BENCH FAIL|ERROR|%Error' $(1) && \
	grep -q 'STATUS.FRAME_COUNT 65535 after 65535 frames' $(1) && grep -q 'STATUS.FRAME_COUNT 0 after 65536 frames' $(1)

frame-count-wrap:
	rm -rf $(OWN)/frame_wrap
	mkdir -p $(OWN)/frame_wrap
	printf '%s\n' $(BENCH_SOURCES) $(BENCH_MODELS) > $(OWN)/frame_wrap/sources.f
	$(call frame_wrap_sim,$(OWN)/frame_wrap,$(OWN)/frame_wrap/sim.log)
	$(call frame_wrap_passed,$(OWN)/frame_wrap/sim.log)
	@echo "frame count wrap: PASS"

.PHONY: assertions bench-second-simulator frame-count-wrap

# Run every check and count the results
# Each check runs to its end even when an earlier one has failed, and its log stays in build/own_checks/logs.
# The transcript, headed by the digests of the routed files that the checks read, goes to
# build/own_checks/own_checks.txt for the hand-off.
OWN_TRANSCRIPT := $(OWN)/own_checks.txt
OWN_LAYOUT_FILES = $(foreach block,$(OWN_BLOCKS),$(FINAL_DEF_$(block)) $(FINAL_V_$(block)) $(FINAL_SPEF_$(block)))
own-checks:
	@mkdir -p $(OWN)/logs
	@rm -f $(OWN_TRANSCRIPT)
	@{ sha256sum $(OWN_LAYOUT_FILES) | sed 's/^/own checks: layout /'; echo "own checks: commit $(LAYOUT_COMMIT)"; } \
	  | tee $(OWN_TRANSCRIPT).new
	@( passed=0; failed=0; failures=""; \
	for check in $(OWN_CHECKS); do \
	  echo "own checks: running $$check"; \
	  if $(MAKE) --no-print-directory $(OWN_MAKE_FILES) $$check > $(OWN)/logs/$$check.log 2>&1; then \
	    passed=$$((passed + 1)); echo "own checks: $$check PASS"; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$check"; echo "own checks: $$check FAIL"; \
	    grep -v FIGURE $(OWN)/logs/$$check.log | tail -4 | sed "s/^/    /"; \
	  fi; \
	  grep -h 'FIGURE' $(OWN)/logs/$$check.log | sed 's/^/    /' || true; \
	done; \
	echo "own checks: failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 ) 2>&1 | tee -a $(OWN_TRANSCRIPT).new && status=0 || status=$$?; \
	mv $(OWN_TRANSCRIPT).new $(OWN_TRANSCRIPT); exit $$status

.PHONY: reserved-m7 channel-width latency scan-shift-plane_decoder scan-shift-compositor own-checks

# Negative runs
# Each check is fed a damaged copy of one input under build/own_checks/negative and must fail with its own
# message. A crash or a missing file does not count as seen failing.
NEGATIVE := $(OWN)/negative
OWN_NEGATIVES := clock-trunks reserved-m7 handoff-sdc flat-timing slvt-share channel-width view-timing latency \
	scan-shift assertions frame-count-wrap hold-breakdown scan-chain-order

# Expect a failure with a message: command, log, message
expect_failure = if ( $(1) ) > $(2) 2>&1; then echo "negative: the check passed on a damaged input"; exit 1; fi; \
	grep -q -e $(3) $(2) || { echo "negative: the check failed without $(3)"; tail -5 $(2); exit 1; }; \
	echo "negative: failed as expected with $(3)"

# Move the partition's first trunk net below the trunk layers, then dip one trunk net below them away from its pins
negative-clock-trunks:
	mkdir -p $(NEGATIVE)/clock_trunks
	awk '/^NETS /{nets=1} nets && /^    - clknet_0_clk /{hit=1} hit{gsub(/ M5 /," M3 "); gsub(/ M6 /," M4 ")} \
	  hit && /;[[:space:]]*$$/{hit=0} {print}' $(FINAL_DEF_plane_decoder) > $(NEGATIVE)/clock_trunks/final.def
	$(call expect_failure,$(call clock_trunks,plane_decoder,$(NEGATIVE)/clock_trunks/final.def,$(NEGATIVE)/clock_trunks/report.rpt),$(NEGATIVE)/clock_trunks/run.log,'clock trunk nets leave')
	python3 -B tests/cases/clock_trunk_dip.py --def $(FINAL_DEF_plane_decoder) --lef $(LEFS_plane_decoder) \
	  --sdc constraints/plane_decoder_func.sdc --trunk-layers $(TRUNK_LAYERS_plane_decoder) \
	  --out $(NEGATIVE)/clock_trunks/dip.def > $(NEGATIVE)/clock_trunks/dip_case.log
	cat $(NEGATIVE)/clock_trunks/dip_case.log
	net=$$(sed -n 's/^trunk dip: net \([A-Za-z0-9_]*\) drops .*/\1/p' $(NEGATIVE)/clock_trunks/dip_case.log); test -n "$$net" || { echo "negative: the dip names no net"; exit 1; }; \
	$(call expect_failure,$(call clock_trunks,plane_decoder,$(NEGATIVE)/clock_trunks/dip.def,$(NEGATIVE)/clock_trunks/dip.rpt),$(NEGATIVE)/clock_trunks/dip.log,"MISS $$net: 1 stub touches no pin below M5-M6")

# Move the top's first M7 strap to the centre of the first reserved band, then cover M7 whole in the abstract
negative-reserved-m7: $(TOP_VIEWS)/compositor.lef
	mkdir -p $(NEGATIVE)/reserved_m7
	awk '/^SPECIALNETS /{special=1} special && !moved && /NEW M7 [0-9]+ \+ SHAPE STRIPE/{gsub(/\( [0-9]+ /,"( 816 "); moved=1} {print}' \
	  $(FINAL_DEF_compositor) > $(NEGATIVE)/reserved_m7/final.def
	$(call expect_failure,$(call reserved_m7,$(NEGATIVE)/reserved_m7/final.def,$(NEGATIVE)/reserved_m7/report.rpt),$(NEGATIVE)/reserved_m7/run.log,'shapes lie inside the reserved M7 bands')
	sed '/^    LAYER M7 ;/a\     RECT  0 0 646.812 262.98 ;' $(TOP_VIEWS)/compositor.lef > $(NEGATIVE)/reserved_m7/compositor.lef
	$(call expect_failure,$(call reserved_m7,$(FINAL_DEF_compositor),$(NEGATIVE)/reserved_m7/abstract.rpt,$(NEGATIVE)/reserved_m7/compositor.lef),$(NEGATIVE)/reserved_m7/abstract.log,'shapes lie inside the reserved M7 bands')

# Give the partition's configuration inputs 10 ps less outside delay in one hand-off file
negative-handoff-sdc: $(HANDOFF_SDC)/plane_decoder/plane_decoder_func_ss.sdc
	rm -rf $(NEGATIVE)/handoff_sdc
	mkdir -p $(NEGATIVE)/handoff_sdc
	sed -e '0,/ -max 600 /s// -max 590 /' $< > $(NEGATIVE)/handoff_sdc/plane_decoder_func_ss.sdc
	! cmp -s $< $(NEGATIVE)/handoff_sdc/plane_decoder_func_ss.sdc
	$(call expect_failure,$(call handoff_sdc_compare,plane_decoder,func,ss,$(NEGATIVE)/handoff_sdc/plane_decoder_func_ss.sdc,$(NEGATIVE)/handoff_sdc),$(NEGATIVE)/handoff_sdc/run.log,'port slacks differ')

# Time the top against a 300 ps clock, then give scan_en a budget of a whole 909 ps period in shift, then
# hold scan_en at 1 in shift, as release 1.2 did
negative-flat-timing:
	mkdir -p $(NEGATIVE)/flat
	sed -e 's/-period 909 /-period 300 /' constraints/compositor_func.sdc > $(NEGATIVE)/flat/compositor_func.sdc
	$(call expect_failure,$(call flat_timing,func,SS,$(NEGATIVE)/flat/compositor_func.sdc,$(NEGATIVE)/flat/func_ss.rpt),$(NEGATIVE)/flat/run.log,'FAIL: setup slack')
	sed -e 's/^set scan_enable_max .*/set scan_enable_max 909/' constraints/compositor_shift.sdc > $(NEGATIVE)/flat/compositor_shift_budget.sdc
	! cmp -s constraints/compositor_shift.sdc $(NEGATIVE)/flat/compositor_shift_budget.sdc
	$(call expect_failure,$(call flat_timing,shift,SS,$(NEGATIVE)/flat/compositor_shift_budget.sdc,$(NEGATIVE)/flat/shift_budget_ss.rpt),$(NEGATIVE)/flat/shift_budget.log,'scan_en setup slack -')
	sed -e 's/^set_case_analysis 1 \[get_ports test_mode\]$$/&\nset_case_analysis 1 [get_ports scan_en]/' constraints/compositor_shift.sdc > $(NEGATIVE)/flat/compositor_shift_held.sdc
	! cmp -s constraints/compositor_shift.sdc $(NEGATIVE)/flat/compositor_shift_held.sdc
	$(call expect_failure,$(call flat_timing,shift,SS,$(NEGATIVE)/flat/compositor_shift_held.sdc,$(NEGATIVE)/flat/shift_held_ss.rpt),$(NEGATIVE)/flat/shift_held.log,'no scan_en path for setup on the fall from clk')

# Turn every RVT cell of the partition into SLVT
negative-slvt-share:
	mkdir -p $(NEGATIVE)/slvt
	sed -e 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(FINAL_V_plane_decoder) > $(NEGATIVE)/slvt/final.v
	$(call expect_failure,$(call slvt_share,plane_decoder,$(NEGATIVE)/slvt/final.v),$(NEGATIVE)/slvt/run.log,'FAIL: SLVT cells are')

# Move the last partition 5 um east
negative-channel-width:
	mkdir -p $(NEGATIVE)/channels
	awk '/^    - u_plane3 plane_decoder /{for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 5000; break }} {print}' \
	  $(FINAL_DEF_compositor) > $(NEGATIVE)/channels/final.def
	$(call expect_failure,$(call channel_width,$(NEGATIVE)/channels/final.def),$(NEGATIVE)/channels/run.log,'channels between partitions are wider')

# Make the partition's setup arc on cfg_valid 20 ps kinder at FF
negative-view-timing: view-timing-arcs
	mkdir -p $(NEGATIVE)/views
	python3 -B tests/view_timing/shift_arc.py --view $(ROUTED)/plane_decoder/views/plane_decoder_ff.lib \
	  --pin cfg_valid --timing-type setup_rising --shift-ps -20 --out $(NEGATIVE)/views/plane_decoder_ff.lib
	$(call expect_failure,$(call view_compare,$(NEGATIVE)/views/view_timing.tsv,\
	  --case plane_decoder ff $(NEGATIVE)/views/plane_decoder_ff.lib $(VIEW_CHECK)/plane_decoder_ff.tsv),$(NEGATIVE)/views/run.log,'kinder than the database: plane_decoder ff cfg_valid setup')

# Add three register stages to the partition's pixel port
negative-latency:
	rm -rf $(NEGATIVE)/latency
	mkdir -p $(NEGATIVE)/latency
	cp -r rtl $(NEGATIVE)/latency/
	patch -s -d $(NEGATIVE)/latency -p1 < tests/latency/late_pixel_port.patch
	printf '%s\n' $(addprefix $(NEGATIVE)/latency/,$(LATENCY_RTL)) $(LATENCY_MODELS) $(LATENCY_BENCH) > $(NEGATIVE)/latency/sources.f
	$(call expect_failure,$(call latency_sim,$(NEGATIVE)/latency,$(NEGATIVE)/latency/sim.log) && grep -q 'latency: PASS' $(NEGATIVE)/latency/sim.log,$(NEGATIVE)/latency/run.log,'latency: FAIL')

# Tie the scan input of the partition's first scan flop low, then add a plain flop without the spare prefix
negative-scan-shift: $(CELL_MODELS)/cells.f
	mkdir -p $(NEGATIVE)/scan $(NEGATIVE)/scan_plain
	sed -e "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(FINAL_V_plane_decoder) > $(NEGATIVE)/scan/final.v
	$(call scan_sources,$(NEGATIVE)/scan,$(NEGATIVE)/scan/final.v,tests/scan/plane_decoder_scan_tb.sv)
	$(call expect_failure,$(call scan_sim,$(NEGATIVE)/scan,plane_decoder_scan_tb,$(call scan_flops,$(NEGATIVE)/scan/final.v),$(NEGATIVE)/scan/sim.log) && grep -q 'scan: PASS' $(NEGATIVE)/scan/sim.log,$(NEGATIVE)/scan/run.log,'scan: FAIL')
	sed -e 's/^endmodule/ DFFHQNx1_ASAP7_75t_L plain_flop (.CLK(clk),\n    .D(scan_en),\n    .QN(plain_flop_qn));\nendmodule/' \
	  $(FINAL_V_plane_decoder) > $(NEGATIVE)/scan_plain/final.v
	$(call scan_sources,$(NEGATIVE)/scan_plain,$(NEGATIVE)/scan_plain/final.v,tests/scan/plane_decoder_scan_tb.sv)
	$(call expect_failure,$(call scan_sim,$(NEGATIVE)/scan_plain,plane_decoder_scan_tb,$(call scan_flops,$(NEGATIVE)/scan_plain/final.v),$(NEGATIVE)/scan_plain/sim.log) && grep -q 'scan: PASS' $(NEGATIVE)/scan_plain/sim.log,$(NEGATIVE)/scan_plain/run.log,'the netlist has [0-9]* flops that must be on a chain')

# Break the partition's first SI connection, give a hold buffer a master without LEF, then add a hold
# buffer that drives nothing
negative-hold-breakdown: hold-breakdown-delays
	mkdir -p $(NEGATIVE)/hold_breakdown
	sed -e '0,/\.SI(/s//.SI /' $(ROUTED)/plane_decoder/final.v > $(NEGATIVE)/hold_breakdown/unparsed.v
	$(call expect_failure,$(call hold_breakdown,$(NEGATIVE)/hold_breakdown/unparsed.v,$(ROUTED)/$(RELEASED_TOP)/final.v,$(NEGATIVE)/hold_breakdown),$(NEGATIVE)/hold_breakdown/unparsed.log,'line [0-9]*: cannot parse')
	sed -E '0,/^ ([A-Za-z0-9]+)_ASAP7_75t_R (hold[0-9]+) /s//\1_ASAP7_75t_Q \2 /' $(ROUTED)/plane_decoder/final.v > $(NEGATIVE)/hold_breakdown/unknown.v
	$(call expect_failure,$(call hold_breakdown,$(NEGATIVE)/hold_breakdown/unknown.v,$(ROUTED)/$(RELEASED_TOP)/final.v,$(NEGATIVE)/hold_breakdown),$(NEGATIVE)/hold_breakdown/unknown.log,'no LEF for master [A-Za-z0-9]*_ASAP7_75t_Q')
	sed -e 's/^endmodule/ BUFx2_ASAP7_75t_R hold999999 (.A(cfg_valid),\n    .Y(hold_unloaded));\nendmodule/' \
	  $(ROUTED)/plane_decoder/final.v > $(NEGATIVE)/hold_breakdown/unloaded.v
	$(call expect_failure,$(call hold_breakdown,$(NEGATIVE)/hold_breakdown/unloaded.v,$(ROUTED)/$(RELEASED_TOP)/final.v,$(NEGATIVE)/hold_breakdown),$(NEGATIVE)/hold_breakdown/unloaded.log,'hold buffer hold999999 fits no class')

# Let a partition flop and the flop after it exchange their SI nets, so that the first flop shifts
# from its own output and the chain passes it by, then add a plain flop without the spare prefix
negative-scan-chain-order:
	mkdir -p $(NEGATIVE)/scan_chain_order
	awk 'function net(line) { line = substr(line, index(line, ".SI(") + 4); return substr(line, 1, index(line, ")") - 1) } \
	  FNR == 1 { pass++; flop = "" } \
	  FNR == 1 && pass == 2 { for (name in output) if (output[name] in reader && (first == "" || order[name] < order[first])) first = name; \
	    if (first == "") { print "negative: no two neighbouring scan flops found" > "/dev/stderr"; exit 1 } \
	    second = reader[output[first]]; moved[first] = output[first]; moved[second] = input[first] } \
	  /^ SDFH/ { flop = $$2; order[flop] = FNR } \
	  pass == 1 && flop != "" && /\.QN\(/ { line = $$0; sub(/.*\.QN\(/, "", line); output[flop] = substr(line, 1, index(line, ")") - 1) } \
	  pass == 1 && flop != "" && /\.SI\(/ { input[flop] = net($$0); reader[net($$0)] = flop } \
	  pass == 2 && flop in moved && /\.SI\(/ { at = index($$0, ".SI(") + 3; rest = substr($$0, at + 1); \
	    $$0 = substr($$0, 1, at) moved[flop] substr(rest, index(rest, ")")); changed++ } \
	  pass == 2 { print } \
	  /\);$$/ { flop = "" } \
	  END { if (changed != 2) { print "negative: " changed + 0 " SI connections changed, not 2" > "/dev/stderr"; exit 1 } }' \
	  $(FINAL_V_plane_decoder) $(FINAL_V_plane_decoder) > $(NEGATIVE)/scan_chain_order/final.v
	$(call expect_failure,$(call scan_chain_order,$(NEGATIVE)/scan_chain_order/final.v,$(FINAL_V_compositor),$(NEGATIVE)/scan_chain_order),$(NEGATIVE)/scan_chain_order/run.log,'plane_decoder: 1 of [0-9]* scan flops on no chain')
	sed -e 's/^endmodule/ DFFHQNx1_ASAP7_75t_L plain_flop (.CLK(clk),\n    .D(scan_en),\n    .QN(plain_flop_qn));\nendmodule/' \
	  $(FINAL_V_plane_decoder) > $(NEGATIVE)/scan_chain_order/plain.v
	$(call expect_failure,$(call scan_chain_order,$(NEGATIVE)/scan_chain_order/plain.v,$(FINAL_V_compositor),$(NEGATIVE)/scan_chain_order),$(NEGATIVE)/scan_chain_order/plain.log,'plane_decoder: 1 plain flops off the chains without an exemption. first plain_flop')

# Copy the RTL and apply a patch: folder, patch
define patched_rtl
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl $(1)/
	patch -s -d $(1) -p1 < $(2)
endef

# Build the bench with the checker on a patched copy and run the workload: folder, more plusargs
patched_workload = $(call assertions_build,$(1),$(patsubst rtl/%,$(1)/rtl/%,$(BENCH_SOURCES))) && \
	$(1)/obj/Vcompositor_tb +test=workload $(2) $(BENCH_PERIOD)

# Let the header requester reserve four entries more than the store holds, then send each beat's upper half
# two cycles after its lower half, then let the header store take both halves in one cycle, then let it take
# a frame start while it holds headers, then let the frame setup take frame_go as a frame end,
# then hold the line bank gates open, then close the partition pipe gate in
# mid-frame, then open it one cycle late at a frame start, then keep the top pipe gate open after a frame.
# The split-beat and mid-frame runs go on past the first failed assertion, so that the feed port, the feed
# router and the header store's half check, and both the in-flight and the open-edge check of the pipe gate, are seen to fail.
negative-assertions:
	$(call patched_rtl,$(NEGATIVE)/assertions,tests/assertions/header_overbooking.patch)
	$(call expect_failure,$(call patched_workload,$(NEGATIVE)/assertions),$(NEGATIVE)/assertions/run.log,'Assertion failed')
	$(call patched_rtl,$(NEGATIVE)/assertions_split_beat,tests/assertions/split_beat.patch)
	$(call expect_failure,$(call patched_workload,$(NEGATIVE)/assertions_split_beat,+verilator+error+limit+1000),$(NEGATIVE)/assertions_split_beat/run.log,'feed router: a header beat')
	grep -q -e 'feed port: a beat' $(NEGATIVE)/assertions_split_beat/run.log || \
	  { echo "negative: the feed port check did not fail on split beats"; exit 1; }
	grep -q -e 'header store: an upper half' $(NEGATIVE)/assertions_split_beat/run.log || \
	  { echo "negative: the header store's half check did not fail on split beats"; exit 1; }
	$(call patched_rtl,$(NEGATIVE)/assertions_halves_together,tests/assertions/header_halves_together.patch)
	$(call expect_failure,$(call patched_workload,$(NEGATIVE)/assertions_halves_together),$(NEGATIVE)/assertions_halves_together/run.log,'header store: both halves were written in one cycle')
	$(call patched_rtl,$(NEGATIVE)/assertions_frame_start,tests/assertions/frame_start_not_empty.patch)
	$(call expect_failure,$(call patched_workload,$(NEGATIVE)/assertions_frame_start),$(NEGATIVE)/assertions_frame_start/run.log,'header store: a frame started with headers in the store')
	$(call patched_rtl,$(NEGATIVE)/assertions_frame_done,tests/assertions/frame_done_during_start.patch)
	$(call expect_failure,$(call patched_workload,$(NEGATIVE)/assertions_frame_done),$(NEGATIVE)/assertions_frame_done/run.log,'frame setup: frame_done while a frame start was being delayed')
	$(call patched_rtl,$(NEGATIVE)/assertions_gate_held_open,tests/assertions/gate_held_open.patch)
	$(call expect_failure,$(call patched_workload,$(NEGATIVE)/assertions_gate_held_open),$(NEGATIVE)/assertions_gate_held_open/run.log,'line bank gate u_gate: clock edge while its stated enable was low')
	$(call patched_rtl,$(NEGATIVE)/assertions_pipe_drain,tests/assertions/pipe_drain_from_start.patch)
	$(call expect_failure,$(call patched_workload,$(NEGATIVE)/assertions_pipe_drain,+verilator+error+limit+1000),$(NEGATIVE)/assertions_pipe_drain/run.log,'partition pipe gate u_pipe_gate: closed while')
	grep -q -e 'partition pipe gate u_pipe_gate: no clock edge while' $(NEGATIVE)/assertions_pipe_drain/run.log || \
	  { echo "negative: the open-edge check did not fail on a gate closed in mid-frame"; exit 1; }
	$(call patched_rtl,$(NEGATIVE)/assertions_pipe_start,tests/assertions/pipe_start_late.patch)
	$(call expect_failure,$(call patched_workload,$(NEGATIVE)/assertions_pipe_start),$(NEGATIVE)/assertions_pipe_start/run.log,'partition pipe gate u_pipe_gate: no clock edge while its stated enable was high')
	$(call patched_rtl,$(NEGATIVE)/assertions_top_drain,tests/assertions/top_drain_inverted.patch)
	$(call expect_failure,$(call patched_workload,$(NEGATIVE)/assertions_top_drain),$(NEGATIVE)/assertions_top_drain/run.log,'top pipe gate u_pipe_gate: clock edge while its stated enable was low')

# Let FRAME_COUNT stop at 65,535 instead of wrapping
negative-frame-count-wrap:
	$(call patched_rtl,$(NEGATIVE)/frame_wrap,tests/frame_count/frame_count_saturates.patch)
	printf '%s\n' $(patsubst rtl/%,$(NEGATIVE)/frame_wrap/rtl/%,$(BENCH_SOURCES)) $(BENCH_MODELS) > $(NEGATIVE)/frame_wrap/sources.f
	$(call expect_failure,$(call frame_wrap_sim,$(NEGATIVE)/frame_wrap,$(NEGATIVE)/frame_wrap/sim.log) && \
	  $(call frame_wrap_passed,$(NEGATIVE)/frame_wrap/sim.log),$(NEGATIVE)/frame_wrap/run.log,'FRAME_COUNT 65535 after 65536 frames. expected 0')

# Run every negative run and count those seen failing
own-checks-negative:
	@mkdir -p $(OWN)/logs
	@passed=0; failed=0; failures=""; \
	for check in $(OWN_NEGATIVES); do \
	  echo "own checks negative: running $$check"; \
	  if $(MAKE) --no-print-directory $(OWN_MAKE_FILES) negative-$$check > $(OWN)/logs/negative-$$check.log 2>&1; then \
	    passed=$$((passed + 1)); echo "own checks negative: $$check failed on its damaged input, as it must"; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$check"; echo "own checks negative: $$check did not fail as it must"; \
	    tail -5 $(OWN)/logs/negative-$$check.log | sed 's/^/    /'; \
	  fi; \
	done; \
	echo "own checks negative: not seen failing:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: $(addprefix negative-,$(OWN_NEGATIVES)) own-checks-negative

# Mutant equivalence of the feed distributor (tests/mutants/proofs.mk)
# The reference is the original RTL as the synthesis tool's reader writes it; the candidate is the
# synthesized netlist of a patched copy, whose own synthesis self-check must report it proved. The
# checker then shows that every power-up of the patched netlist behaves as the original RTL.
FEED_DISTRIBUTOR_RTL := rtl/compositor/compositor_pkg.sv rtl/compositor/feed_distributor.sv
EQ_JOB_LIBS_cells = $(subst $(checks_space),$(checks_comma) ,$(strip $(EQ_LIBS)))

# Folder name, patch, expected verdict (EQUIVALENT or NOT-EQUIVALENT)
define feed_distributor_proof
	rm -rf $(MUTANT_PROOFS)/$(1)
	mkdir -p $(MUTANT_PROOFS)/$(1)/patched $(MUTANT_PROOFS)/$(1)/inputs
	cp -r rtl $(MUTANT_PROOFS)/$(1)/patched/
	patch -s -d $(MUTANT_PROOFS)/$(1)/patched -p1 < $(2)
	$(GATESYN) ref --top feed_distributor -o $(MUTANT_PROOFS)/$(1)/inputs/reference.v $(FEED_DISTRIBUTOR_RTL) \
	  > $(MUTANT_PROOFS)/$(1)/reference.log 2>&1
	$(GATESYN) --top feed_distributor $(addprefix --lib ,$(EQ_LIBS)) --threads $(CHECK_THREADS) --same-polarity \
	  -o $(MUTANT_PROOFS)/$(1)/inputs/mutant.v $(addprefix $(MUTANT_PROOFS)/$(1)/patched/,$(FEED_DISTRIBUTOR_RTL)) \
	  > $(MUTANT_PROOFS)/$(1)/synthesis.log 2>&1
	grep -q 'PROOF-001.*proved' $(MUTANT_PROOFS)/$(1)/synthesis.log || \
	  { echo "mutant proof $(1): FAIL: synthesis did not prove the patched netlist equal to the patched RTL"; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/mutant.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'feed_distributor'"; \
	  echo "verilog_design2_top: 'feed_distributor'"; \
	  echo "liberty_files: [$(EQ_JOB_LIBS_cells)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "threads: $(CHECK_THREADS)"; \
	  echo "budget_wall_s: 600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(MUTANT_PROOFS)/$(1)/job.yaml
	cd "$$(realpath $(MUTANT_PROOFS)/$(1))" && { status=0; $(EQCHECK) --config job.yaml > proof.log 2>&1 || status=$$?; echo "exit $$status" >> proof.log; }
	@if grep -q 'Verdict: $(3) ' $(MUTANT_PROOFS)/$(1)/proof.log; then \
	  echo "mutant proof $(1): PASS: $(3), as expected"; grep -m1 'Verdict:' $(MUTANT_PROOFS)/$(1)/proof.log; \
	else \
	  echo "mutant proof $(1): FAIL: expected $(3), log ends:"; tail -n 3 $(MUTANT_PROOFS)/$(1)/proof.log; exit 1; \
	fi
endef

proof-compositor_21:
	$(call feed_distributor_proof,compositor_21,tests/mutants/compositor_21.patch,EQUIVALENT)

negative-proof-feed_distributor:
	$(call feed_distributor_proof,feed_distributor_negative,tests/mutants/feed_distributor_negative.patch,NOT-EQUIVALENT)

.PHONY: proof-compositor_21 negative-proof-feed_distributor
