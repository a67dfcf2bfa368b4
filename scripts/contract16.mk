# views of the derivative's bank whose boundary is the port contract, for the top's layout flow
CONTRACT16 = $(PROJECT_ROOT)/constraints/dbc_bank16.contract.tcl
CONTRACT16_TOP_SDC = $(PROJECT_ROOT)/constraints/inkberry_dbc.func.sdc
CONTRACT16_NETLIST := $(SYNTH_DIR)/dbc_bank16/dbc_bank.v
CONTRACT16_VIEWS = $(BUILD)/views/dbc_bank16_contract
CONTRACT16_WORK = $(BUILD)/contract16
contract_view = python3 $(PROJECT_ROOT)/scripts/contract_view.py --contract $(1) --netlist $(CONTRACT16_NETLIST) \
    --top-sdc $(CONTRACT16_TOP_SDC) --corner $(2) --out $(3)

$(CONTRACT16_VIEWS)/dbc_bank_slow.lib $(CONTRACT16_VIEWS)/dbc_bank_fast.lib &: $(CONTRACT16) $(CONTRACT16_NETLIST) \
        $(CONTRACT16_TOP_SDC) $(PROJECT_ROOT)/scripts/contract_view.py
	mkdir -p $(CONTRACT16_VIEWS)
	$(call contract_view,$(CONTRACT16),ss,$(CONTRACT16_VIEWS)/dbc_bank_slow.lib)
	$(call contract_view,$(CONTRACT16),ff,$(CONTRACT16_VIEWS)/dbc_bank_fast.lib)

$(CONTRACT16_NETLIST):
	$(MAKE) --no-print-directory bank16-synth

.PHONY: contract-views16 check-contract-view16 check-contract-view16-fault
contract-views16: $(CONTRACT16_VIEWS)/dbc_bank_slow.lib $(CONTRACT16_VIEWS)/dbc_bank_fast.lib

# the timer's checks at a bank pin of a small netlist against the contract, at both corners
contract_proof = PROOF_LIBS="$(call cell_libs,$(2),LVT)" PROOF_VIEW=$(1) PROOF_CONTRACT=$(CONTRACT16) PROOF_CORNER=$(3) \
    PROOF_WORK=$(4)/proof_$(3) $(STA_SHELL) -exit $(PROJECT_ROOT)/scripts/contract_view_proof.tcl
check-contract-view16: contract-views16
	@mkdir -p $(CONTRACT16_WORK)
	$(call contract_proof,$(CONTRACT16_VIEWS)/dbc_bank_slow.lib,SS,ss,$(CONTRACT16_WORK)) > $(CONTRACT16_WORK)/proof_ss.log 2>&1 || { tail -20 $(CONTRACT16_WORK)/proof_ss.log; exit 1; }
	$(call contract_proof,$(CONTRACT16_VIEWS)/dbc_bank_fast.lib,FF,ff,$(CONTRACT16_WORK)) > $(CONTRACT16_WORK)/proof_ff.log 2>&1 || { tail -20 $(CONTRACT16_WORK)/proof_ff.log; exit 1; }
	@for corner in ss ff; do sed -n '/timer  contract/,$$p' $(CONTRACT16_WORK)/proof_$$corner.log; done

CONTRACT16_FAULT_WORK = $(CONTRACT16_WORK)/fault
contract16_fault_copy = mkdir -p $(CONTRACT16_FAULT_WORK) && sed -f $(FAULTS)/$(1) $(CONTRACT16) > $(CONTRACT16_FAULT_WORK)/$(2)
check-contract-view16-fault: contract-views16
	@$(call contract16_fault_copy,contract_unknown_line.sed,unknown_line.tcl)
	$(call expect_failure,$(call contract_view,$(CONTRACT16_FAULT_WORK)/unknown_line.tcl,ss,$(CONTRACT16_FAULT_WORK)/unknown_line.lib),\
	    $(CONTRACT16_FAULT_WORK)/unknown_line.log,check-contract-view16-fault (line not understood),not understood: set_insertion_guard)
	@$(call contract16_fault_copy,contract_group_without_value.sed,no_value.tcl)
	$(call expect_failure,$(call contract_view,$(CONTRACT16_FAULT_WORK)/no_value.tcl,ss,$(CONTRACT16_FAULT_WORK)/no_value.lib),\
	    $(CONTRACT16_FAULT_WORK)/no_value.log,check-contract-view16-fault (group without value),group reset has no value for earliest)
	@$(call contract16_fault_copy,contract_port_unclaimed.sed,unclaimed.tcl)
	$(call expect_failure,$(call contract_view,$(CONTRACT16_FAULT_WORK)/unclaimed.tcl,ss,$(CONTRACT16_FAULT_WORK)/unclaimed.lib),\
	    $(CONTRACT16_FAULT_WORK)/unclaimed.log,check-contract-view16-fault (port unclaimed),port req_qlocal is claimed by no group)
	@$(call contract16_fault_copy,contract_no_tolerance.sed,no_tolerance.tcl)
	$(call contract_view,$(CONTRACT16_FAULT_WORK)/no_tolerance.tcl,ss,$(CONTRACT16_FAULT_WORK)/no_tolerance.lib) > /dev/null
	$(call expect_failure,$(call contract_proof,$(CONTRACT16_FAULT_WORK)/no_tolerance.lib,SS,ss,$(CONTRACT16_FAULT_WORK)),\
	    $(CONTRACT16_FAULT_WORK)/no_tolerance.log,check-contract-view16-fault (view without the tolerance),CONTRACT VIEW PROOF FAIL)

# the final top's measured groups, flat with the bank's netlist and parasitics, against the contract
# The functional mode holds scan_en at 0, which leaves the scan enable and the scan input's latest time untimed.
CONTRACT16_TOP_RESULTS ?= $(BUILD)/top16/results/asap7/inkberry_dbc/eco
CONTRACT16_ARRIVALS = $(BANK16_WORK)/budgets/top16_final
contract_check = python3 $(PROJECT_ROOT)/scripts/contract_check.py --contract $(1) \
    --arrivals ss=$(CONTRACT16_ARRIVALS)/func_slow --arrivals ff=$(CONTRACT16_ARRIVALS)/func_fast \
    --untimed scan_enable scan_in
.PHONY: check-contract16 check-contract16-fault
check-contract16:
	@mkdir -p $(CONTRACT16_WORK)
	$(MAKE) --no-print-directory bank16-budgets BANK16_BUDGET_TOP_RESULTS=$(CONTRACT16_TOP_RESULTS) \
	    BANK16_BUDGET_WORK=$(CONTRACT16_ARRIVALS) BUDGET_MODE=func THREADS=$(THREADS) > $(CONTRACT16_WORK).arrivals.log
	$(call contract_check,$(CONTRACT16)) | tee $(CONTRACT16_WORK)/check.log

check-contract16-fault:
	@$(call contract16_fault_copy,contract_request_tightened.sed,tightened.tcl)
	$(call expect_failure,$(call contract_check,$(CONTRACT16_FAULT_WORK)/tightened.tcl),\
	    $(CONTRACT16_FAULT_WORK)/tightened.log,check-contract16-fault (request control tightened),group request_control latest)
