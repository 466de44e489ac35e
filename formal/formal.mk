# Mutant proofs

FORMAL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FORMAL_BUILD ?= build/formal
FORMAL_YOSYS ?= yosys
FORMAL_ABC ?= yosys-abc
FORMAL_SECONDS ?= 300

FORMAL_RTL := rtl/pta_pkg.sv rtl/pta_clock_gate.sv rtl/pta_unpacker.sv

# Compare a patched copy of the unpacker with the RTL at its outputs
#   $(1) run name, $(2) patch that makes pta_unpacker_mutant, $(3) expected result: proof or counterexample
define formal_unpacker_proof
	@set -e; \
	work=$(FORMAL_BUILD)/$(1); \
	rm -rf $$work && mkdir -p $$work; \
	work=$$(realpath $$work); \
	echo "formal: $(1): applying $(2)"; \
	patch --quiet --fuzz=0 --output=$$work/pta_unpacker_mutant.sv rtl/pta_unpacker.sv $(FORMAL_SOURCE)/$(2) \
	  || { echo "formal: $(1): FAIL, $(2) does not apply to rtl/pta_unpacker.sv"; exit 1; }; \
	echo "formal: $(1): building the miter, log in $$work/yosys.log"; \
	start=$$(date +%s); \
	$(FORMAL_YOSYS) -q -l $$work/yosys.log -p "\
	  read_slang $(FORMAL_RTL) $$work/pta_unpacker_mutant.sv $(FORMAL_SOURCE)/clock_gate_model.sv \
	    $(FORMAL_SOURCE)/unpacker_equivalence.sv --top unpacker_equivalence; \
	  prep -top unpacker_equivalence; \
	  flatten; \
	  setundef -zero -init; \
	  chformal -lower; \
	  clk2fflogic; \
	  opt -fast; \
	  techmap; \
	  opt -fast; \
	  abc -g AND; \
	  opt_clean; \
	  write_aiger -zinit $$work/miter.aig" > /dev/null 2>&1 \
	  || { tail -20 $$work/yosys.log; echo "formal: $(1): FAIL, yosys stopped"; exit 1; }; \
	$(call formal_verdict,$(1),$(3),equivalent)
endef

# Run ABC on $$work/miter.aig and judge its status line
#   $(1) run name, $(2) expected result: proof or counterexample, $(3) what a proof shows
# snl_UNSAT is a proof, snl_SAT a counterexample, anything else undecided.
define formal_verdict
	echo "formal: $(1): proving, log in $$work/abc.log"; \
	timeout $$(( $(FORMAL_SECONDS) + 60 )) $(FORMAL_ABC) -c "read_aiger $$work/miter.aig; strash; \
	  dprove -T $(FORMAL_SECONDS); write_status $$work/status.txt" > $$work/abc.log 2>&1 || true; \
	seconds=$$(( $$(date +%s) - start )); \
	status=$$(head -1 $$work/status.txt 2> /dev/null | cut -d' ' -f1); \
	case "$$status:$(2)" in \
	  snl_UNSAT:proof) echo "formal: $(1): proved $(3) in $${seconds} s";; \
	  snl_SAT:counterexample) grep -i 'asserted in frame' $$work/abc.log | tail -1; \
	    echo "formal: $(1): counterexample found in $${seconds} s, as expected";; \
	  snl_UNSAT:*) echo "formal: $(1): FAIL, proved $(3) in $${seconds} s, expected a counterexample"; exit 1;; \
	  snl_SAT:*) grep -i 'asserted in frame' $$work/abc.log | tail -1; \
	    echo "formal: $(1): FAIL, counterexample after $${seconds} s"; exit 1;; \
	  *) tail -5 $$work/abc.log; echo "formal: $(1): FAIL, undecided after $${seconds} s"; exit 1;; \
	esac
endef

FORMAL_FRONT_RTL := rtl/pta_pkg.sv rtl/pta_clock_gate.sv rtl/pta_ingress.sv rtl/pta_parser.sv
FORMAL_REORDER_RTL := rtl/pta_pkg.sv rtl/pta_clock_gate.sv rtl/pta_reorder.sv rtl/pta_reorder_pool.sv \
  rtl/pta_reorder_release.sv

# Turn every clock gate into an enable and tie the clock low once every flop runs on the global clock, so that
# each gate passes the enable that it samples before the edge. No latch may be left, since a latch would mean a
# flop still on a gated clock.
FORMAL_GLOBAL_CLOCK := formalff -declockgate; opt_clean; select -assert-none t:\$$*latch*; \
  formalff -clk2ff; delete -input w:clk; setundef -undriven -zero w:clk

# Check that the ingress, parser and realigner keep the order of descriptors and packet ends that the reorder
# proof takes as given
#   $(1) run name, $(2) patch to the realigner, or none, $(3) expected result: proof or counterexample
define formal_order_proof
	@set -e; \
	work=$(FORMAL_BUILD)/$(1); \
	rm -rf $$work && mkdir -p $$work; \
	work=$$(realpath $$work); \
	if [ "$(2)" = none ]; then \
	  cp rtl/pta_realigner.sv $$work/pta_realigner.sv; \
	else \
	  echo "formal: $(1): applying $(2)"; \
	  patch --quiet --fuzz=0 --output=$$work/pta_realigner.sv rtl/pta_realigner.sv $(FORMAL_SOURCE)/$(2) \
	    || { echo "formal: $(1): FAIL, $(2) does not apply to rtl/pta_realigner.sv"; exit 1; }; \
	fi; \
	echo "formal: $(1): building the model, log in $$work/yosys.log"; \
	start=$$(date +%s); \
	$(FORMAL_YOSYS) -q -l $$work/yosys.log -p "\
	  read_slang $(FORMAL_FRONT_RTL) $$work/pta_realigner.sv $(FORMAL_SOURCE)/clock_gate_model.sv \
	    $(FORMAL_SOURCE)/reorder_in_flight.sv $(FORMAL_SOURCE)/front_end_order.sv --top front_end_order; \
	  prep -top front_end_order; \
	  flatten; \
	  $(FORMAL_GLOBAL_CLOCK); \
	  setundef -zero -init; \
	  chformal -lower; \
	  opt -fast; \
	  techmap; \
	  opt -fast; \
	  abc -g AND; \
	  opt_clean; \
	  write_aiger -zinit $$work/miter.aig" > /dev/null 2>&1 \
	  || { tail -20 $$work/yosys.log; echo "formal: $(1): FAIL, yosys stopped"; exit 1; }; \
	$(call formal_verdict,$(1),$(3),that the order holds)
endef

# Compare a patched copy of the reorder buffer with the RTL under every order of descriptors and packet ends
# that the front end keeps
#   $(1) run name, $(2) patch that makes pta_reorder_mutant, $(3) expected result: proof or counterexample
define formal_reorder_proof
	@set -e; \
	work=$(FORMAL_BUILD)/$(1); \
	rm -rf $$work && mkdir -p $$work; \
	work=$$(realpath $$work); \
	echo "formal: $(1): applying $(2)"; \
	patch --quiet --fuzz=0 --output=$$work/pta_reorder_mutant.sv rtl/pta_reorder.sv $(FORMAL_SOURCE)/$(2) \
	  || { echo "formal: $(1): FAIL, $(2) does not apply to rtl/pta_reorder.sv"; exit 1; }; \
	echo "formal: $(1): building the miter, log in $$work/yosys.log"; \
	start=$$(date +%s); \
	$(FORMAL_YOSYS) -q -l $$work/yosys.log -p "\
	  read_slang $(FORMAL_REORDER_RTL) $$work/pta_reorder_mutant.sv $(FORMAL_SOURCE)/sram_model.sv \
	    $(FORMAL_SOURCE)/clock_gate_model.sv $(FORMAL_SOURCE)/reorder_in_flight.sv \
	    $(FORMAL_SOURCE)/reorder_equivalence.sv --top reorder_equivalence; \
	  prep -top reorder_equivalence; \
	  flatten; \
	  $(FORMAL_GLOBAL_CLOCK); \
	  setundef -zero -init; \
	  chformal -lower; \
	  opt -fast; \
	  techmap; \
	  opt -fast; \
	  abc -g AND; \
	  opt_clean; \
	  write_aiger -zinit $$work/miter.aig" > /dev/null 2>&1 \
	  || { tail -20 $$work/yosys.log; echo "formal: $(1): FAIL, yosys stopped"; exit 1; }; \
	$(call formal_verdict,$(1),$(3),equivalent)
endef

.PHONY: mutant-proofs mutant-proofs-bad formal-tools formal-unpacker formal-unpacker-bad formal-order formal-order-bad \
  formal-reorder formal-reorder-bad

formal-tools:
	@for tool in $(FORMAL_YOSYS) $(FORMAL_ABC) patch timeout; do \
	  command -v $$tool > /dev/null || { echo "formal: FAIL, $$tool not found"; exit 1; }; \
	done

# The surviving mutants, or other patches given as FORMAL_UNPACKER_PATCH and FORMAL_REORDER_PATCH
FORMAL_UNPACKER_PATCH ?= unpacker_since_previous.patch
FORMAL_REORDER_PATCH ?= reorder_record_load.patch

mutant-proofs: formal-unpacker formal-order formal-reorder

mutant-proofs-bad: formal-unpacker-bad formal-order-bad formal-reorder-bad

formal-unpacker: formal-tools
	$(call formal_unpacker_proof,$(basename $(FORMAL_UNPACKER_PATCH)),$(FORMAL_UNPACKER_PATCH),proof)

formal-order: formal-tools
	$(call formal_order_proof,front_end_order,none,proof)

formal-reorder: formal-tools
	$(call formal_reorder_proof,$(basename $(FORMAL_REORDER_PATCH)),$(FORMAL_REORDER_PATCH),proof)

# The bad inputs change what the outputs show, so each comparison must end in a counterexample.
formal-unpacker-bad: formal-tools
	$(call formal_unpacker_proof,unpacker_first_issued,unpacker_first_issued.patch,counterexample)

formal-order-bad: formal-tools
	$(call formal_order_proof,realigner_mark_kept,realigner_mark_kept.patch,counterexample)

formal-reorder-bad: formal-tools
	$(call formal_reorder_proof,reorder_record_lost,reorder_record_lost.patch,counterexample)
