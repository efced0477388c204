ifeq ($(VETO_SOURCES),)
$(error proofs.mk needs VETO_SOURCES, so include it after the final revision's variables)
endif

PROOF_WORK := $(BUILD)/proofs
PROOF_TOOLS := sby yosys yosys-smtbmc z3
MUTANT101_SBY := proofs/mutant101/mutant101.sby
MUTANT101_RUN = VETO_RTL=$(abspath $(VETO_SOURCES))/rtl sby -f --link -j 2 --prefix $(PROOF_WORK)/mutant101 $(MUTANT101_SBY)

.PHONY: proof-mutant101

# the wrong task runs with expect fail, so sby returns 0 only when the prover
# refutes the wrong shadow
proof-mutant101: $(VETO_SOURCES)/applied $(MUTANT101_SBY) proofs/mutant101/fitter_shadow.sv
	@for tool in $(PROOF_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "$@: $$tool not found on PATH" >&2; exit 1; }; \
	done
	mkdir -p $(PROOF_WORK)
	$(MUTANT101_RUN) shadow
	$(MUTANT101_RUN) wrong || { echo "$@: the wrong shadow was not refuted" >&2; exit 1; }
	grep -H "failed assertion" $(PROOF_WORK)/mutant101_wrong/FAIL
