# Tool commands of the engineering change copies

ECO_CHECK_THREADS ?= 4
ECO_CHECKS := $(BUILD)/eco/$(ECO)/checks

# Sources of the design description, as listed there
eco_design_list = $(shell python3 -c "import json; d = json.load(open('designs/compositor.json')); print(' '.join($(1)))")
ECO_RTL_FILES := $(call eco_design_list,d['files'])
ECO_BENCH_FILES := $(call eco_design_list,d['bench']['files'])
ECO_BENCH_MODELS := tb/macros/icg_cell.sv tb/macros/reset_cells.sv
ECO_BENCH_PERIOD := +period_ns=0.909

# Bench of a change
# The bench is built and run as sign-off builds and runs it, with the project's models of the kit's
# clock gate and reset bypass cells, and each run's log must end in BENCH PASS.

# Build the bench: folder, sources
eco_bench_build = rm -rf $(1) && mkdir -p $(1) && echo "eco bench: building in $(1)" && \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module compositor_tb \
	-j $(ECO_CHECK_THREADS) -Mdir $(1)/obj $(2) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }

# Run the bench once: folder, plusargs, log
eco_bench_run = $(1)/obj/Vcompositor_tb $(2) $(ECO_BENCH_PERIOD) > $(3) 2>&1

# Run every line of a run list and time it: folder, run list
define eco_bench_runs
	@passed=0; failed=0; run=0; total=0; \
	while read -r arguments; do \
	  [ -z "$$arguments" ] && continue; run=$$((run + 1)); \
	  start=$$(date +%s.%N); \
	  $(call eco_bench_run,$(1),$$arguments,$(1)/run$$run.log) || true; \
	  seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.2f", end - start }'); \
	  total=$$(awk -v total=$$total -v seconds=$$seconds 'BEGIN { printf "%.2f", total + seconds }'); \
	  if tail -n 20 $(1)/run$$run.log | grep -q '^BENCH PASS' && ! grep -q -E 'Assertion failed|BENCH FAIL|%Error' $(1)/run$$run.log; then \
	    passed=$$((passed + 1)); printf 'eco bench: run %d (%s) PASS in %.2f s\n' $$run "$$arguments" $$seconds; \
	  else \
	    failed=$$((failed + 1)); printf 'eco bench: run %d (%s) FAIL in %.2f s\n' $$run "$$arguments" $$seconds; \
	    grep -m 5 -E 'ERROR|BENCH FAIL|%Error|Assertion failed' $(1)/run$$run.log | sed 's/^/    /'; \
	  fi; \
	done < $(2); \
	printf 'eco bench: %d passed, %d failed, %.2f s in all\n' $$passed $$failed $$total; \
	test $$failed -eq 0 -a $$passed -gt 0
endef

# Run the patched bench on the patched RTL
eco-bench: $(BUILD)/eco/$(ECO)/stamps/src.done
	$(call eco_bench_build,$(ECO_CHECKS)/bench,$(addprefix $(ECO_SRC)/,$(ECO_RTL_FILES) $(ECO_BENCH_FILES) $(ECO_BENCH_MODELS)))
	$(call eco_bench_runs,$(ECO_CHECKS)/bench,$(ECO_SRC)/tb/plusargs.txt)

# Run the patched bench on the frozen RTL
# The run named in eco/$(ECO)/test_first.txt must end in BENCH FAIL and print each line listed after it,
# which shows that the new cases find the fault that the change mends.
ECO_TEST_FIRST := eco/$(ECO)/test_first.txt
eco-bench-base: $(BUILD)/eco/$(ECO)/stamps/src.done $(ECO_TEST_FIRST)
	$(call eco_bench_build,$(ECO_CHECKS)/bench_base,$(ECO_RTL_FILES) $(addprefix $(ECO_SRC)/,$(ECO_BENCH_FILES) $(ECO_BENCH_MODELS)))
	@arguments=$$(grep -v '^#' $(ECO_TEST_FIRST) | head -n 1); \
	echo "eco bench on the frozen RTL: $$arguments"; \
	$(call eco_bench_run,$(ECO_CHECKS)/bench_base,$$arguments,$(ECO_CHECKS)/bench_base/run.log) || true; \
	grep -E 'ERROR|BENCH' $(ECO_CHECKS)/bench_base/run.log | sed 's/^/    /'; \
	tail -n 20 $(ECO_CHECKS)/bench_base/run.log | grep -q '^BENCH FAIL' || \
	  { echo "eco bench on the frozen RTL: the run did not fail"; exit 1; }; \
	grep -v '^#' $(ECO_TEST_FIRST) | tail -n +2 | while read -r line; do \
	  grep -F "$$line" $(ECO_CHECKS)/bench_base/run.log | sed 's/^/    /' | grep . || \
	    { echo "eco bench on the frozen RTL: no line '$$line'"; exit 1; }; \
	done; \
	echo "eco bench on the frozen RTL: failed as it must"

.PHONY: eco-bench eco-bench-base

# Functional-mode equivalence of the frozen and the patched RTL
# Both tops are synthesized alike, and each synthesis must have proved its netlist against its own RTL. The
# job then pairs every register of the frozen netlist with its twin in the patched one, with scan_en and
# test_mode held at 0, so any change that reaches the functional mode fails, reachable or not. The
# partitions and the return buffer are black boxes compared at their pins. With two clocks, glitches on
# clocks and resets go unchecked.
ECO_EQUIVALENCE := $(ECO_CHECKS)/equivalence
ECO_FROZEN_NETLIST := $(BUILD)/eco/$(ECO)/synth_frozen/compositor.v
ECO_EQ_LIBS = $(abspath $(EQ_LIBS) $(LIBS_compositor))

# Prove a patched netlist against the frozen one: folder, patched netlist
define eco_equivalence
	rm -rf $(1)
	mkdir -p $(1)/inputs
	@for netlist in $(ECO_FROZEN_NETLIST) $(2); do \
	  grep -q 'PROOF-001.*proved' $$(dirname $$netlist)/synth.log || \
	    { echo "eco functional equivalence: the synthesis of $$netlist did not prove it against its RTL"; exit 1; }; \
	done
	cp $(ECO_FROZEN_NETLIST) $(1)/inputs/frozen.v
	cp $(2) $(1)/inputs/patched.v
	{ echo "input_paths: ['inputs/frozen.v', 'inputs/patched.v']"; \
	  echo "verilog_design1_top: 'compositor'"; \
	  echo "verilog_design2_top: 'compositor'"; \
	  echo "liberty_files: [$(subst $(checks_space),$(checks_comma) ,$(strip $(ECO_EQ_LIBS)))]"; \
	  echo "registers: paired"; \
	  echo "clock: ['clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "threads: $(ECO_CHECK_THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(1)/job.yaml
	cd "$$(realpath $(1))" && { status=0; $(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; \
	  echo "exit $$status" >> run.log; }
	@grep -h -m 1 'Verdict:' $(1)/run.log | sed 's/.*Verdict:/eco functional equivalence: verdict/' || true
endef

eco-functional-equivalence: $(ECO_FROZEN_NETLIST) $(ECO_SYNTH)/compositor.v
	$(call eco_equivalence,$(ECO_EQUIVALENCE),$(ECO_SYNTH)/compositor.v)
	@grep -q '^exit 0$$' $(ECO_EQUIVALENCE)/run.log && grep -q 'Verdict: EQUIVALENT' $(ECO_EQUIVALENCE)/run.log || \
	  { echo "eco functional equivalence: FAIL, the patched RTL differs in functional mode or the check gave no verdict"; exit 1; }
	@echo "eco functional equivalence: PASS, the patched RTL equals the frozen RTL with scan_en and test_mode at 0"

# Add the change's deliberate functional-mode fault to the patched RTL, synthesize it and expect a
# definite verdict of not equivalent
ECO_NEGATIVE_PATCH := eco/$(ECO)/negative/functional_mode.patch
ECO_NEGATIVE := $(ECO_CHECKS)/negative_equivalence
negative-eco-functional-equivalence: $(ECO_FROZEN_NETLIST) $(BUILD)/eco/$(ECO)/stamps/src.done $(ECO_NEGATIVE_PATCH)
	rm -rf $(ECO_NEGATIVE)
	mkdir -p $(ECO_NEGATIVE)/src $(ECO_NEGATIVE)/synth
	cp -r $(ECO_SRC)/rtl $(ECO_NEGATIVE)/src/
	patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_NEGATIVE)/src < $(ECO_NEGATIVE_PATCH)
	! diff -r -q $(ECO_SRC)/rtl $(ECO_NEGATIVE)/src/rtl > /dev/null
	printf '%s\n' $(patsubst rtl/%,$(ECO_NEGATIVE)/src/rtl/%,$(RTL_compositor)) > $(ECO_NEGATIVE)/synth/compositor.f
	$(call synthesize,compositor,$(ECO_NEGATIVE)/synth/compositor.v,$(SDC_compositor),$(ECO_NEGATIVE)/synth/compositor.f,$(LIBS_compositor),$(ECO_NEGATIVE)/synth)
	$(call eco_equivalence,$(ECO_NEGATIVE)/equivalence,$(ECO_NEGATIVE)/synth/compositor.v)
	@grep -q '^exit 1$$' $(ECO_NEGATIVE)/equivalence/run.log && grep -q 'Verdict: NOT-EQUIVALENT' $(ECO_NEGATIVE)/equivalence/run.log || \
	  { echo "negative: the functional equivalence check did not find the deliberate fault"; exit 1; }
	@echo "negative: failed as expected with a verdict of not equivalent"

.PHONY: eco-functional-equivalence negative-eco-functional-equivalence
