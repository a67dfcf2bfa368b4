ifndef TOOLS_DIR
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/tools.mk
endif

# port-level equivalence of surviving mutants with the RTL, in the functional mode (scan_en held at 0).
# The state RAM enters both designs as its behavioural model, because two of the mutants change only
# its pins. The key RAM stays a box, compared at its pins.
MUTANT_WORK ?= $(realpath $(BUILD))/checks/mutant_proofs
MUTANT_BANK_RUN ?= $(realpath $(BUILD))/signoff_runs/dbc_bank.mutants/mutants
MUTANT_TOP_RUN ?= $(realpath $(BUILD))/signoff_runs/inkberry_dbc.mutants/mutants
MUTANT_TOP16_RUN ?= $(realpath $(BUILD))/signoff_runs/inkberry_dbc16.mutants/mutants
MUTANT_DEFINES ?=
MUTANT_BUDGET_S ?= 1800
MUTANT_RESET_CYCLES ?= 8
MUTANT_STATE_MODEL = $(PROJECT_ROOT)/rtl/macros/fakeregfile_128x64.sv
MUTANT_REF_LIBS = $(call cell_libs,SS,LVT SLVT) $(NLDM)/fakeram_256x128.lib
MUTANT_SYNTH_LIBS = $(SLOW_LVT_LIBS) $(NLDM)/fakeram_256x128.lib
MUTANT_TOP_SOURCES = $(RTL_SOURCES)

# $(1) sign-off mutants folder, $(2) mutant number or none, $(3) verdict in mutants.csv, $(4) text of its
# change, $(5) output. The sign-off command's mutated.v holds every mutant behind one select word, read
# from a plusarg; the copy drives that word with the chosen bit, or with none.
define mutant_select
	@test -f $(1)/mutated.v || { echo "no mutated.v in $(1): run the mutants check first"; exit 1; }
	$(if $(filter none,$(2)),,@grep '^$(2),' $(1)/mutants.csv | grep -F ',$(3),' | grep -qF "$(4)" \
	    || { echo "mutant $(2) in $(1)/mutants.csv is not '$(3)' with '$(4)'"; exit 1; })
	@mkdir -p $(dir $(5))
	width=$$(sed -n 's/^module signoff_select(output \[\([0-9]*\):0\] on);$$/\1/p' $(1)/mutated.v); \
	test -n "$$width" || { echo "no select module in $(1)/mutated.v"; exit 1; }; \
	number=$(if $(filter none,$(2)),$$((width + 1)),$(2)); \
	sed -e '/^module signoff_select/,/^endmodule/{/function\|plusargs\|int number/d; s/<< number/<< '"$$number"'/}' \
	    $(1)/mutated.v > $(5)
	@grep -q '^  assign on = .* << [0-9]*;$$' $(5) || { echo "select of $(5) not set"; exit 1; }
endef

# $(1) work folder, $(2) top, $(3) reference sources, $(4) candidate sources
# eqcheck refuses paths through symbolic links and inputs in its own folder, so it runs in the real
# folder with every input one level below.
define mutant_proof
	@rm -rf $(1)/in $(1)/synth && mkdir -p $(1)/in
	@echo "$(notdir $(1)): reference, synthesis and proof in $(1)"
	@date +%s > $(1)/start
	cd $(1) && $(GATESYN) ref --top $(2) $(addprefix --lib ,$(MUTANT_REF_LIBS)) --threads $(THREADS) \
	    $(addprefix -D ,$(MUTANT_DEFINES)) --findings in/ref.findings -o in/ref.v $(3) > ref.log 2>&1 \
	    || { tail -5 $(1)/ref.log; exit 1; }
	PROOF_TOP=$(2) PROOF_OUT=$(1)/synth PROOF_THREADS=$(THREADS) PROOF_LIBS="$(MUTANT_SYNTH_LIBS)" \
	    PROOF_INCLUDE=$(PROJECT_ROOT)/rtl PROOF_SOURCES="$(4)" \
	    $(GATESYN) $(TOOLS_DIR)/mutant_synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	@grep -m1 FLOW-040 $(1)/synth.log || true
	cp $(1)/synth/$(2).v $(1)/in/net.v
	cp -r $(1)/synth/stages $(1)/in/stages
	sed -e 's|@TOP@|$(2)|' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(MUTANT_REF_LIBS)))|' \
	    -e 's|@RESET_CYCLES@|$(MUTANT_RESET_CYCLES)|' -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(MUTANT_BUDGET_S)|' \
	    $(TOOLS_DIR)/mutant_proof_job.yaml > $(1)/job.yaml
	cd $(1) && { eqcheck --config job.yaml > eqcheck.log 2>&1 && echo 0 > exit_code || echo $$? > exit_code; }
	@echo "$(notdir $(1)): $$(( $$(date +%s) - $$(cat $(1)/start) )) s, exit $$(cat $(1)/exit_code)"
	@grep -h "Found difference for\|Verdict:" $(1)/eqcheck.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | cut -c1-600 \
	    || echo "no verdict line in $(1)/eqcheck.log"
endef

proof_passed = @test "$$(cat $(1)/exit_code)" = 0 || { echo "$(notdir $(1)): not proved, exit $$(cat $(1)/exit_code)"; exit 1; }

BANK_PROOF_SOURCES = $(BANK_SOURCES) $(MUTANT_STATE_MODEL)
MUTANT_SOURCES = $(1)/mutant.v $(MUTANT_STATE_MODEL)

.PHONY: mutant-proofs mutant-proof-bank-none mutant-proof-bank-3 mutant-proof-bank-7 mutant-proof-bank-98 \
    mutant-proof-top-none mutant-proof-top-98 mutant-proof-top16-97 mutant-proof-fault

# the sign-off command's reading of the bank with no mutant on, against the RTL
mutant-proof-bank-none:
	$(call mutant_select,$(MUTANT_BANK_RUN),none,,,$(MUTANT_WORK)/bank_none/mutant.v)
	$(call mutant_proof,$(MUTANT_WORK)/bank_none,dbc_bank,$(BANK_PROOF_SOURCES),$(call MUTANT_SOURCES,$(MUTANT_WORK)/bank_none))
	$(call proof_passed,$(MUTANT_WORK)/bank_none)

mutant-proof-bank-3:
	$(call mutant_select,$(MUTANT_BANK_RUN),3,survived,rtl/dbc_bank.sv:200: u_admin.reset inverted in,$(MUTANT_WORK)/bank_3/mutant.v)
	$(call mutant_proof,$(MUTANT_WORK)/bank_3,dbc_bank,$(BANK_PROOF_SOURCES),$(call MUTANT_SOURCES,$(MUTANT_WORK)/bank_3))
	$(call proof_passed,$(MUTANT_WORK)/bank_3)

mutant-proof-bank-7:
	$(call mutant_select,$(MUTANT_BANK_RUN),7,survived,u_read_gate.enable stuck at 1 at pin ren_in,$(MUTANT_WORK)/bank_7/mutant.v)
	$(call mutant_proof,$(MUTANT_WORK)/bank_7,dbc_bank,$(BANK_PROOF_SOURCES),$(call MUTANT_SOURCES,$(MUTANT_WORK)/bank_7))
	$(call proof_passed,$(MUTANT_WORK)/bank_7)

# The top's mutant 98 lies in bank 0's state unit. The bank's draw has no such mutant, so the bank's
# copy makes the same change in the source: the term stuck at 0 in stage3_reads, and nowhere else.
BANK_98_RTL = $(MUTANT_WORK)/bank_98/rtl
mutant-proof-bank-98:
	@rm -rf $(BANK_98_RTL) && mkdir -p $(BANK_98_RTL)
	cp $(BANK_SOURCES) $(BANK_98_RTL)/
	sed -i '/assign stage3_reads = /s/((stage3_kind == BANK_LOOKUP) & stage3_malformed)/(1'"'"'b0 \& stage3_malformed)/' \
	    $(BANK_98_RTL)/dbc_bank_state.sv
	@test "$$(diff $(PROJECT_ROOT)/rtl/dbc_bank_state.sv $(BANK_98_RTL)/dbc_bank_state.sv | grep -c '^>')" = 1 \
	    || { echo "bank_98: the change did not apply to exactly one line"; exit 1; }
	$(call mutant_proof,$(MUTANT_WORK)/bank_98,dbc_bank,$(BANK_PROOF_SOURCES),$(addprefix $(BANK_98_RTL)/,$(notdir $(BANK_SOURCES))) $(MUTANT_STATE_MODEL))
	$(call proof_passed,$(MUTANT_WORK)/bank_98)

# the whole top with every bank's state RAM as its model, without a mutant and with mutant 98
mutant-proof-top-none:
	$(call mutant_select,$(MUTANT_TOP_RUN),none,,,$(MUTANT_WORK)/top_none/mutant.v)
	$(call mutant_proof,$(MUTANT_WORK)/top_none,inkberry_dbc,$(MUTANT_TOP_SOURCES) $(MUTANT_STATE_MODEL),$(call MUTANT_SOURCES,$(MUTANT_WORK)/top_none))
	$(call proof_passed,$(MUTANT_WORK)/top_none)

mutant-proof-top-98:
	$(call mutant_select,$(MUTANT_TOP_RUN),98,survived,dbc_bank_state.sv:56: 'stage3_kind == BANK_LOOKUP' stuck at 0,$(MUTANT_WORK)/top_98/mutant.v)
	$(call mutant_proof,$(MUTANT_WORK)/top_98,inkberry_dbc,$(MUTANT_TOP_SOURCES) $(MUTANT_STATE_MODEL),$(call MUTANT_SOURCES,$(MUTANT_WORK)/top_98))
	$(call proof_passed,$(MUTANT_WORK)/top_98)

# The derivative's top mutant 97 is 98's change at 16 banks. The sign-off command's mutated.v is elaborated with
# the derivative's bank count already, so only the reference takes the define.
mutant-proof-top16-97: MUTANT_DEFINES = $(shell python3 $(PROJECT_ROOT)/scripts/package_sizes.py \
    --design $(PROJECT_ROOT)/designs/inkberry_dbc16.json --defines)
mutant-proof-top16-97:
	$(call mutant_select,$(MUTANT_TOP16_RUN),97,survived,dbc_bank_state.sv:56: 'stage3_kind == BANK_LOOKUP' stuck at 0,$(MUTANT_WORK)/top16_97/mutant.v)
	$(call mutant_proof,$(MUTANT_WORK)/top16_97,inkberry_dbc,$(MUTANT_TOP_SOURCES) $(MUTANT_STATE_MODEL),$(call MUTANT_SOURCES,$(MUTANT_WORK)/top16_97))
	$(call proof_passed,$(MUTANT_WORK)/top16_97)

# bank mutants 3 and 98 end not equivalent at the bank's ports (drn_data while drn_valid is low after a
# reset), and the top's 98 stays undecided, so only 7 is claimed
mutant-proofs: mutant-proof-bank-none mutant-proof-bank-7

# a mutant that the testbench catches must end not equivalent (exit 1): bank mutant 107, the reset
# inverted in a pending group's gate enable, the same kind of change as survivor 3
mutant-proof-fault:
	$(call mutant_select,$(MUTANT_BANK_RUN),107,caught,u_admin.reset inverted in,$(MUTANT_WORK)/bank_fault/mutant.v)
	$(call mutant_proof,$(MUTANT_WORK)/bank_fault,dbc_bank,$(BANK_PROOF_SOURCES),$(call MUTANT_SOURCES,$(MUTANT_WORK)/bank_fault))
	@test "$$(cat $(MUTANT_WORK)/bank_fault/exit_code)" = 1 \
	    || { echo "mutant-proof-fault: expected exit 1 (not equivalent), got $$(cat $(MUTANT_WORK)/bank_fault/exit_code)"; exit 1; }
	@echo "mutant-proof-fault: caught mutant 107 ended not equivalent, as expected"
