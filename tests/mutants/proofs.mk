# Formal equivalence of surviving mutants
# Each proof compares the RTL with a copy patched to one surviving mutant of sign-off's draw. The header
# store's mutants are proved with SymbiYosys by k-induction under the rules of use that the assertion run
# checks in every bench run (tests/mutants/header_store_equivalence.sv); the feed distributor's by the
# equivalence checker (tools/own_checks.mk). Each kind has a negative run on a deliberate bug that it must
# find. A proof that ends in an error, an unknown status or a time-out fails.

MUTANT_PROOFS := $(BUILD)/mutant_proofs
PROOF_TIMEOUT_S ?= 1800
HEADER_STORE_PROOF_FILES := rtl/plane_decoder/plane_decoder_pkg.sv rtl/common/clock_gate.sv tb/macros/icg_cell.sv \
	tests/mutants/header_store_equivalence.sv tests/mutants/header_store_formal.sv

# Prove the header store against a patched copy: name, patch, whether the pointers may shift (0 or 1),
# induction depth in steps (two steps a clock cycle), solver (yices closes the unshifted proofs in about a
# minute; with shifted pointers it had not closed the induction after 5 minutes, where z3 did in about 5)
define header_store_proof
	rm -rf $(MUTANT_PROOFS)/$(1)
	mkdir -p $(MUTANT_PROOFS)/$(1)/patched
	cp -r rtl $(MUTANT_PROOFS)/$(1)/patched/
	patch -s -d $(MUTANT_PROOFS)/$(1)/patched -p1 < $(2)
	sed -e 's/^module header_store\b/module header_store_mutant/' \
	  $(MUTANT_PROOFS)/$(1)/patched/rtl/plane_decoder/header_store.sv > $(MUTANT_PROOFS)/$(1)/mutant.sv
	cp rtl/plane_decoder/header_store.sv $(MUTANT_PROOFS)/$(1)/golden.sv
	cp $(HEADER_STORE_PROOF_FILES) $(MUTANT_PROOFS)/$(1)/
	printf '%s\n' '[options]' 'mode prove' 'depth $(4)' 'multiclock on' '' '[engines]' 'smtbmc $(5)' '' '[script]' \
	  'read_slang plane_decoder_pkg.sv golden.sv mutant.sv clock_gate.sv icg_cell.sv header_store_equivalence.sv --top header_store_equivalence -G SHIFTED=$(3)' \
	  'read_verilog -formal header_store_formal.sv' 'prep -top header_store_formal' '' '[files]' \
	  plane_decoder_pkg.sv golden.sv mutant.sv clock_gate.sv icg_cell.sv header_store_equivalence.sv header_store_formal.sv \
	  > $(MUTANT_PROOFS)/$(1)/proof.sby
	cd $(MUTANT_PROOFS)/$(1) && { status=0; timeout $(PROOF_TIMEOUT_S) sby -f proof.sby > proof.log 2>&1 || status=$$?; echo "exit $$status" >> proof.log; }
endef

# Prove the frame setup's pipe-gate terms against a patched copy: name, patch, induction depth in steps
FRAME_SETUP_PROOF_FILES := rtl/common/clock_gate.sv tb/macros/icg_cell.sv \
	tests/mutants/frame_setup_starting.sv tests/mutants/frame_setup_formal.sv
define frame_setup_proof
	rm -rf $(MUTANT_PROOFS)/$(1)
	mkdir -p $(MUTANT_PROOFS)/$(1)/patched
	cp -r rtl $(MUTANT_PROOFS)/$(1)/patched/
	patch -s -d $(MUTANT_PROOFS)/$(1)/patched -p1 < $(2)
	sed -e 's/^module frame_setup\b/module frame_setup_mutant/' \
	  $(MUTANT_PROOFS)/$(1)/patched/rtl/plane_decoder/frame_setup.sv > $(MUTANT_PROOFS)/$(1)/mutant.sv
	cp rtl/plane_decoder/frame_setup.sv $(MUTANT_PROOFS)/$(1)/golden.sv
	cp $(FRAME_SETUP_PROOF_FILES) $(MUTANT_PROOFS)/$(1)/
	printf '%s\n' '[options]' 'mode prove' 'depth $(3)' 'multiclock on' '' '[engines]' 'smtbmc yices' '' '[script]' \
	  'read_slang golden.sv mutant.sv clock_gate.sv icg_cell.sv frame_setup_starting.sv --top frame_setup_starting' \
	  'read_verilog -formal frame_setup_formal.sv' 'prep -top frame_setup_formal' '' '[files]' \
	  golden.sv mutant.sv clock_gate.sv icg_cell.sv frame_setup_starting.sv frame_setup_formal.sv \
	  > $(MUTANT_PROOFS)/$(1)/proof.sby
	cd $(MUTANT_PROOFS)/$(1) && { status=0; timeout $(PROOF_TIMEOUT_S) sby -f proof.sby > proof.log 2>&1 || status=$$?; echo "exit $$status" >> proof.log; }
endef

# Judge a proof's log: folder, PASS or FAIL expected
define proof_verdict
	@if [ "$(2)" = PASS ] && grep -q 'DONE (PASS, rc=0)' $(1)/proof.log; then \
	  echo "mutant proof $(notdir $(1)): PASS: equivalent under the rules of use"; \
	elif [ "$(2)" = FAIL ] && grep -q 'DONE (FAIL, rc=2)' $(1)/proof.log && grep -q 'failed assertion' $(1)/proof.log; then \
	  echo "mutant proof $(notdir $(1)): PASS: the deliberate bug was found"; \
	  grep -m1 'failed assertion' $(1)/proof.log; \
	else \
	  echo "mutant proof $(notdir $(1)): FAIL: expected $(2), log ends:"; tail -n 4 $(1)/proof.log; exit 1; \
	fi
endef

proof-plane_decoder_26:
	$(call header_store_proof,plane_decoder_26,tests/mutants/plane_decoder_26.patch,1,2,z3)
	$(call proof_verdict,$(MUTANT_PROOFS)/plane_decoder_26,PASS)

proof-compositor_93:
	$(call header_store_proof,compositor_93,tests/mutants/compositor_93.patch,0,6,yices)
	$(call proof_verdict,$(MUTANT_PROOFS)/compositor_93,PASS)

negative-proof-header_store:
	$(call header_store_proof,header_store_negative,tests/mutants/header_store_negative.patch,0,10,yices)
	$(call proof_verdict,$(MUTANT_PROOFS)/header_store_negative,FAIL)

negative-proof-header_store_shifted:
	$(call header_store_proof,header_store_shifted_negative,tests/mutants/header_store_shifted_negative.patch,1,14,yices)
	$(call proof_verdict,$(MUTANT_PROOFS)/header_store_shifted_negative,FAIL)

proof-plane_decoder_20:
	$(call frame_setup_proof,plane_decoder_20,tests/mutants/plane_decoder_20.patch,6)
	$(call proof_verdict,$(MUTANT_PROOFS)/plane_decoder_20,PASS)

negative-proof-frame_setup:
	$(call frame_setup_proof,frame_setup_negative,tests/mutants/frame_setup_negative.patch,20)
	$(call proof_verdict,$(MUTANT_PROOFS)/frame_setup_negative,FAIL)

mutant-proofs: proof-plane_decoder_20 proof-plane_decoder_26 proof-compositor_93 proof-compositor_21
negative-mutant-proofs: negative-proof-frame_setup negative-proof-header_store negative-proof-header_store_shifted \
	negative-proof-feed_distributor
.PHONY: proof-plane_decoder_20 proof-plane_decoder_26 proof-compositor_93 negative-proof-frame_setup
.PHONY: negative-proof-header_store negative-proof-header_store_shifted
.PHONY: mutant-proofs negative-mutant-proofs
