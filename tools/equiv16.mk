ifeq ($(origin equiv_run),undefined)
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/equiv.mk
endif

# equivalence of the 16-bank derivative's last netlists with the RTL, which reads the bank count from the
# derivative's design file
EQUIV16_WORK = $(realpath $(BUILD))/equiv16
EQUIV16_DEFINES = $(shell python3 $(PROJECT_ROOT)/scripts/package_sizes.py \
    --design $(PROJECT_ROOT)/designs/inkberry_dbc16.json --defines)
EQUIV16_BANK_NETLIST ?= $(firstword $(wildcard $(BUILD)/flow_bank16/results/asap7/dbc_bank/base/6_final.v) \
    $(SYNTH_DIR)/dbc_bank16/dbc_bank.v)
EQUIV16_TOP_NETLIST ?= $(firstword $(wildcard $(BUILD)/top16/results/asap7/inkberry_dbc/eco/6_final.v) \
    $(SYNTH_DIR)/inkberry_dbc16/inkberry_dbc.v)
equiv16_defines = $(or $(EQUIV16_DEFINES),$(error no defines read from designs/inkberry_dbc16.json))

.PHONY: equiv-bank16 equiv-top16 equiv16 equiv16-fault
equiv-bank16:
	$(call equiv_run,dbc_bank,$(BANK_SOURCES),$(EQUIV16_BANK_NETLIST),,$(EQUIV16_WORK)/dbc_bank16,\
	    $(SYNTH_DIR)/dbc_bank16,$(equiv16_defines))

equiv-top16:
	$(call equiv_run,inkberry_dbc,$(RTL_SOURCES),$(EQUIV16_TOP_NETLIST),dbc_bank,$(EQUIV16_WORK)/inkberry_dbc16,\
	    $(SYNTH_DIR)/inkberry_dbc16/inkberry_dbc,$(equiv16_defines))

equiv16: equiv-bank16 equiv-top16

# Bad inputs: the derivative's bank netlist with one gate changed must end not equivalent (exit 1), and the
# released top's netlist, which has 12 banks and 20 scan chains, must be refused at its ports (exit 3).
equiv16_fault = $(MAKE) --no-print-directory -f $(TOOLS_DIR)/equiv16.mk $(1) EQUIV16_WORK=$(EQUIV16_WORK)/fault $(2)
equiv16-fault:
	@if $(call equiv16_fault,equiv-bank16,NETLIST_EDIT=$(EQUIV_FAULT)); then \
	    echo "equiv16-fault: the changed bank netlist passed"; exit 1; fi
	@test "$$(cat $(EQUIV16_WORK)/fault/dbc_bank16/exit_code)" = 1 \
	    || { echo "equiv16-fault: expected exit 1 (not equivalent) on the changed bank"; exit 1; }
	@if $(call equiv16_fault,equiv-top16,EQUIV16_TOP_NETLIST=$(TOP_ECO_RESULTS)/6_final.v); then \
	    echo "equiv16-fault: the released top passed"; exit 1; fi
	@test "$$(cat $(EQUIV16_WORK)/fault/inkberry_dbc16/exit_code)" = 3 \
	    && grep -q "unmatched-top-ports port scan_in" $(EQUIV16_WORK)/fault/inkberry_dbc16/eqcheck.log \
	    || { echo "equiv16-fault: expected exit 3 on the scan ports of the released top"; exit 1; }
	@echo "equiv16-fault: failed as expected on $(notdir $(EQUIV_FAULT)) and on the released top"
