# Tool commands of the CI checks

POPPY ?= poppy
EQCHECK ?= eqcheck
CHECK_THREADS ?= 4
CHECKS := $(BUILD)/ci

# Faults of the placement log
# Each pattern is a message of the layout tool for one of the four fault classes: an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro and an unconnected supply. A via
# that the grid generator leaves out at a strap end (PDN-0110) is not one, as long as the strap
# connects elsewhere, which the grid check of the sign-off run measures.
PLACE_LOG_FAULTS := \
	-e '^\[ERROR' -e 'unconstrained (endpoint|path)' -e 'SDC-002' -e 'not found' -e 'matches nothing' \
	-e 'DPL-00(17|18|20|21|33)' -e 'MPL-[0-9]+.*(overlap|outside|illegal)' -e 'illegal (placement|macro)' \
	-e 'PSM-00(38|39|69)' -e 'unconnected (node|instance|power|ground|supply)' -e 'no (VDD|VSS) connection'

# Check the placement log of one block
define place_log_rules
place-log-$(1): $(BUILD)/$(1)/2_place.odb
	@log=$(BUILD)/$(1)/logs/2_place.log; \
	for stage_log in $(BUILD)/$(1)/logs/1_floorplan.log $$$$log; do \
	  test -s $$$$stage_log || { echo "place log: $$$$stage_log is missing"; exit 1; }; \
	done; \
	grep -E -q 'wrote (.*/)?2_place\.odb' $$$$log || { echo "place log: placement did not finish"; exit 1; }; \
	faults=$$$$(grep -E -i -h $(PLACE_LOG_FAULTS) $(BUILD)/$(1)/logs/1_floorplan.log $$$$log || true); \
	if [ -n "$$$$faults" ]; then echo "$$$$faults" | head -40; echo "place log: $$$$(echo "$$$$faults" | wc -l) fault lines"; exit 1; fi; \
	echo "place log: no fault lines in the floorplan and placement logs of $(1)"
.PHONY: place-log-$(1)
endef
$(foreach block,plane_decoder compositor,$(eval $(call place_log_rules,$(block))))

# Export the placed database as DEF and netlist
# The open tools and the sign-off command cannot read the layout tool's database, so the placed
# stage is written again as DEF, and the netlist without the tap cells, which have no function.
define export_rules
$(CHECKS)/$(1)/2_place.def $(CHECKS)/$(1)/2_place.v &: $(BUILD)/$(1)/2_place.odb
	mkdir -p $(CHECKS)/$(1)
	printf '%s\n' 'read_db $$<' 'write_def $(CHECKS)/$(1)/2_place.def' \
	  'write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL} $(CHECKS)/$(1)/2_place.v' \
	  > $(CHECKS)/$(1)/export_place.tcl
	$(LAYPNR) -threads $(CHECK_THREADS) -no_splash -exit $(CHECKS)/$(1)/export_place.tcl \
	  2>&1 | tee $(CHECKS)/$(1)/export_place.log

place-def-$(1): $(CHECKS)/$(1)/2_place.def
.PHONY: place-def-$(1)
endef
$(foreach block,plane_decoder compositor,$(eval $(call export_rules,$(block))))

# Export the clock tree stage as DEF
# The scan chains are ordered after the tree is built, so the scan check reads this stage.
define cts_export_rules
$(CHECKS)/$(1)/3_cts.def: $(BUILD)/$(1)/3_cts.odb
	mkdir -p $(CHECKS)/$(1)
	printf '%s\n' 'read_db $$<' 'write_def $$@' \
	  'write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL} $(CHECKS)/$(1)/3_cts.v' \
	  > $(CHECKS)/$(1)/export_cts.tcl
	$(LAYPNR) -threads $(CHECK_THREADS) -no_splash -exit $(CHECKS)/$(1)/export_cts.tcl \
	  2>&1 | tee $(CHECKS)/$(1)/export_cts.log

$(CHECKS)/$(1)/3_cts.v: $(CHECKS)/$(1)/3_cts.def ;

cts-def-$(1): $(CHECKS)/$(1)/3_cts.def
.PHONY: cts-def-$(1)
endef
$(foreach block,plane_decoder compositor,$(eval $(call cts_export_rules,$(block))))

# Equivalence of the placed partition and its RTL
# The checker refuses paths through the build link and inputs in its working folder, so it runs
# in the real folder with its inputs one folder below. The scan outputs leave both designs and
# scan_en is held low, because the chains exist only in the netlist.
EQ_LIBS = $(foreach flavour,LVT RVT SLVT,$(sort $(wildcard $(KIT_LIBS)/asap7sc7p5t_*_$(flavour)_SS_nldm_2*.lib*)))
EQ_BOXES_plane_decoder := fakeram_256x128
EQ_MACRO_LIBS_plane_decoder = $(KIT_LIBS)/fakeram_256x128.lib
EQ_WALL_S ?= 1200
checks_comma := ,
checks_space := $(subst ,, )
EQ_JOB_LIBS_plane_decoder = $(subst $(checks_space),$(checks_comma) ,$(strip $(EQ_LIBS) $(EQ_MACRO_LIBS_plane_decoder)))

define eqcheck_rules
equivalence$(3)-$(1): $(CHECKS)/$(1)/$(2).v $$(RTL_$(1))
	rm -rf $(CHECKS)/eqcheck$(3)/$(1)
	mkdir -p $(CHECKS)/eqcheck$(3)/$(1)/inputs
	$(GATESYN) ref --top $(1) $$(addprefix --lib ,$(EQ_LIBS) $$(EQ_MACRO_LIBS_$(1))) --blackbox $$(EQ_BOXES_$(1)) \
	  --remove-port scan_out --findings $(CHECKS)/eqcheck$(3)/$(1)/findings.txt \
	  -o $(CHECKS)/eqcheck$(3)/$(1)/inputs/reference.v $$(RTL_$(1)) \
	  2>&1 | tee $(CHECKS)/eqcheck$(3)/$(1)/reference.log
	sed -E -e 's/^(\s*)output(\s+\[[0-9]+:0\])?\s+scan_out;/\1wire\2 scan_out;/' \
	  -e '/^module $(1)\b/,/\);/{s/\bscan_out\b,?\s*//}' \
	  $(CHECKS)/$(1)/$(2).v > $(CHECKS)/eqcheck$(3)/$(1)/inputs/netlist.v
	{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$$(EQ_JOB_LIBS_$(1))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(CHECK_THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(CHECKS)/eqcheck$(3)/$(1)/job.yaml
	cd "$$$$(realpath $(CHECKS)/eqcheck$(3)/$(1))" && $(EQCHECK) --config job.yaml 2>&1 | tee run.log
.PHONY: equivalence$(3)-$(1)
endef
$(eval $(call eqcheck_rules,plane_decoder,2_place,))

# The chain order rebuilds every scan link after the clock tree, so that stage is checked as well.
$(eval $(call eqcheck_rules,plane_decoder,3_cts,-cts))

# Expect the check to fail on a damaged clock tree stage
# The copy exchanges the D nets of the first two scan flops, as a link rebuilt onto the wrong net
# would, and the step passes only on a definite verdict other than equivalent.
$(CHECKS)/plane_decoder/3_cts_fault.v: $(CHECKS)/plane_decoder/3_cts.v
	awk 'NR == FNR { if ($$0 ~ /^ SDFH/) inside = 1; \
	    if (inside && count < 2 && match($$0, /\.D\([^)]*\)/)) nets[++count] = substr($$0, RSTART + 3, RLENGTH - 4); \
	    if ($$0 ~ /\);/) inside = 0; next } \
	  { if ($$0 ~ /^ SDFH/) inside = 1; \
	    if (inside && seen < 2 && $$0 ~ /\.D\(/) { seen++; sub(/\.D\([^)]*\)/, ".D(" nets[3 - seen] ")") } \
	    if ($$0 ~ /\);/) inside = 0; print }' $< $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" -eq 2 || { echo "equivalence fault: the copy does not differ in two D pins"; exit 1; }

$(eval $(call eqcheck_rules,plane_decoder,3_cts_fault,-cts-fault))

equivalence-cts-fault: $(CHECKS)/plane_decoder/3_cts_fault.v
	@if $(MAKE) --no-print-directory equivalence-cts-fault-plane_decoder > $(CHECKS)/eqcheck-cts-fault.log 2>&1; then \
	  echo "equivalence fault: the damaged netlist passed"; exit 1; fi
	@python3 -c "import json, sys; report = json.load(open('$(CHECKS)/eqcheck-cts-fault/plane_decoder/report.json')); \
	  print('equivalence fault: verdict', report['verdict'], 'exit', report['exit_code']); \
	  sys.exit(0 if report['verdict'] not in ('EQUIVALENT', '') and report['exit_code'] == 1 else 1)"
	@echo "equivalence fault: the damaged clock tree stage was rejected"
.PHONY: equivalence-cts-fault


# Four-state simulation after reset
# The simulator runs the bench in four states, so a control output that no reset reaches stays
# unknown. The fault run repeats it on a copy of the RTL in which one control register has lost its
# reset, and passes only when the bench reports that output.
XPROP_BENCH := tests/xprop/compositor_xprop_tb.sv
XPROP_MACROS := tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_128x64.sv
XPROP_CELLS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v)
XPROP_RTL = $(wildcard rtl/*/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*/*.sv))
XPROP_FAULT_FILE := rtl/compositor/output_stage.sv
XPROP_FAULT_EDIT := s/if \(!port_rst_n\) begin/if (1'b0) begin/

# Simulate: source list, log
xprop_sim = $(POPPY) sim -f $(1) $(addprefix -v ,$(XPROP_CELLS)) -nospecify --top compositor_xprop_tb \
	--timescale 1ns/1ps --seed 1 --threads $(CHECK_THREADS) 2>&1 | tee $(2)

xprop: $(XPROP_RTL) $(XPROP_MACROS) $(XPROP_BENCH)
	mkdir -p $(CHECKS)/xprop
	printf '%s\n' $(XPROP_RTL) $(XPROP_MACROS) $(XPROP_BENCH) > $(CHECKS)/xprop/sources.f
	$(call xprop_sim,$(CHECKS)/xprop/sources.f,$(CHECKS)/xprop/sim.log)
	grep -q '^XPROP PASS' $(CHECKS)/xprop/sim.log
	@echo "xprop: no control output unknown after reset"

xprop-fault: $(XPROP_RTL) $(XPROP_MACROS) $(XPROP_BENCH)
	rm -rf $(CHECKS)/xprop_fault
	mkdir -p $(CHECKS)/xprop_fault
	cp --parents $(XPROP_RTL) $(CHECKS)/xprop_fault/
	sed -E -i "$(XPROP_FAULT_EDIT)" $(CHECKS)/xprop_fault/$(XPROP_FAULT_FILE)
	! cmp -s $(XPROP_FAULT_FILE) $(CHECKS)/xprop_fault/$(XPROP_FAULT_FILE)
	printf '%s\n' $(addprefix $(CHECKS)/xprop_fault/,$(XPROP_RTL)) $(XPROP_MACROS) $(XPROP_BENCH) \
	  > $(CHECKS)/xprop_fault/sources.f
	! $(call xprop_sim,$(CHECKS)/xprop_fault/sources.f,$(CHECKS)/xprop_fault/sim.log)
	grep -q '^XPROP FAIL' $(CHECKS)/xprop_fault/sim.log
	grep -q 'pix_valid is unknown' $(CHECKS)/xprop_fault/sim.log
	@echo "xprop fault: the bench reported the register left without reset"

.PHONY: xprop xprop-fault

# Check that the flow's own tools are installed
tool-check:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	  echo "tools: $$tool at $$(command -v $$tool)"; \
	done

.PHONY: tool-check

# Hold breakdown of the partition's clock tree stage
# The partition is sorted on its own, with cell delays on estimated wires and no power table. Its
# three damaged copies must then fail: an unparsed line, a hold buffer of unknown master and a hold
# buffer that drives nothing.
CI_HOLD := $(CHECKS)/hold_breakdown
ci_hold_breakdown = python3 -B scripts/hold_breakdown.py --lef $(CELL_LEFS) $(KIT_LEF)/fakeram_256x128.lef \
	--liberty $(HOLD_LIBERTY) --modes plane_decoder $(foreach mode,func shift,constraints/plane_decoder_$(mode).sdc) \
	--level plane_decoder $(1) $(CI_HOLD)/plane_decoder_delays.tsv none --label "clock tree stage of $(BUILD)" \
	--report-dir $(2)

ci-hold-breakdown: $(CHECKS)/plane_decoder/3_cts.v
	mkdir -p $(CI_HOLD)/damaged
	HOLD_LEVEL=plane_decoder HOLD_DATABASE=$(BUILD)/plane_decoder/3_cts.odb HOLD_SPEF=estimate \
	  HOLD_SDC=constraints/plane_decoder_func.sdc HOLD_LIBS="$(KIT_LIBS)/fakeram_256x128.lib" \
	  HOLD_DELAYS=$(CI_HOLD)/plane_decoder_delays.tsv $(LAYPNR) -threads $(CHECK_THREADS) -no_splash \
	  -exit scripts/hold_delays.tcl > $(CI_HOLD)/delays.log 2>&1 || { tail -5 $(CI_HOLD)/delays.log; exit 1; }
	$(call ci_hold_breakdown,$<,$(CI_HOLD))
	sed -e '0,/\.SI(/s//.SI /' $< > $(CI_HOLD)/damaged/unparsed.v
	sed -E '0,/^ ([A-Za-z0-9]+)_ASAP7_75t_R (hold[0-9]+) /s//\1_ASAP7_75t_Q \2 /' $< > $(CI_HOLD)/damaged/unknown.v
	sed -e 's/^endmodule/ BUFx2_ASAP7_75t_R hold999999 (.A(cfg_valid),\n    .Y(hold_unloaded));\nendmodule/' $< \
	  > $(CI_HOLD)/damaged/unloaded.v
	@for fault in 'unparsed:cannot parse' 'unknown:no LEF for master' 'unloaded:hold999999 fits no class'; do \
	  name=$${fault%%:*}; message=$${fault#*:}; \
	  if cmp -s $< $(CI_HOLD)/damaged/$$name.v; then echo "hold breakdown fault $$name: the copy is unchanged"; exit 1; fi; \
	  if $(call ci_hold_breakdown,$(CI_HOLD)/damaged/$$name.v,$(CI_HOLD)/damaged) > $(CI_HOLD)/damaged/$$name.log 2>&1; then \
	    echo "hold breakdown fault $$name: passed on a damaged netlist"; exit 1; fi; \
	  grep -q -F "$$message" $(CI_HOLD)/damaged/$$name.log || { echo "hold breakdown fault $$name: failed without '$$message'"; \
	    tail -3 $(CI_HOLD)/damaged/$$name.log; exit 1; }; \
	  echo "hold breakdown fault $$name: rejected as expected"; \
	done
	@echo "hold breakdown: the clock tree stage sorted, and all three damaged copies rejected"
.PHONY: ci-hold-breakdown
