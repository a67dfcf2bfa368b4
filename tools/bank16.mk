ifndef TOOLS_DIR
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/tools.mk
endif

# 16-bank derivative of the bank: the released bank's RTL in its own outline (flow/bank16), with the same recipes
BANK16_LEVEL = dbc_bank16
BANK16_FLOW = $(PROJECT_ROOT)/flow/bank16
BANK16_WORK = $(BUILD)/flow_bank16
BANK16_RESULTS = $(BANK16_WORK)/results/asap7/dbc_bank/base
BANK16_LOGS = $(BANK16_WORK)/logs/asap7/dbc_bank/base
BANK16_STAMPS = $(BANK16_WORK)/stamps
BANK16_NETLIST = $(SYNTH_DIR)/dbc_bank16/dbc_bank.v
BANK16_DEFINES = DBC_NUM_BANKS=16
BANK16_SDC_FILES = $(PROJECT_ROOT)/constraints/dbc_bank16.func.sdc $(PROJECT_ROOT)/constraints/dbc_bank16.ports.sdc \
    $(PROJECT_ROOT)/constraints/dbc_bank16.contract.tcl
BANK16_SETTINGS = $(BANK16_FLOW)/config.mk $(BANK_SETTINGS)
BANK16_FLOORPLAN_FILES = $(BANK_FLOORPLAN_FILES) $(BANK16_FLOW)/macros.tcl $(BANK16_FLOW)/regions.tcl
BANK16_PLACE_FILES = $(BANK_PLACE_FILES) $(BANK16_FLOW)/post_global_place.tcl
BANK16_CTS_FILES = $(BANK_CTS_FILES) $(BANK16_FLOW)/post_cts.tcl
BANK16_ROUTE_FILES = $(BANK_ROUTE_FILES)
BANK16_ORFS = $(call level_orfs,BANK16)
BANK16_PATHS = $(BANK_PATHS)
BANK16_VIEWS = $(BUILD)/views/dbc_bank16
BANK16_VIEWS_SDC = $(PROJECT_ROOT)/constraints/dbc_bank16.views.sdc
BANK16_ARRIVALS = $(BANK_ARRIVALS)
BANK16_PICTURE = $(BANK16_WORK)/dbc_bank16.png
# the supply pins are M6 straps, and M6 stays free between them for the top's west-east wires
BANK16_ABSTRACT_FILES = $(PROJECT_ROOT)/scripts/strap_blockage.py
BANK16_ABSTRACT_STEP = && python3 $(BANK16_ABSTRACT_FILES) --layer M6 $(BANK16_VIEWS)/dbc_bank.lef

.PHONY: bank16-synth bank16-floorplan bank16-place bank16-cts bank16-route bank16-final bank16-abstract \
    bank16-timing bank16-budgets bank16-port-loads bank16-picture
bank16-synth:
	$(call level_synth,BANK16)

bank16-floorplan: bank16-synth
	$(call level_floorplan,BANK16)

bank16-place: bank16-floorplan
	$(call level_place,BANK16)

bank16-cts: bank16-place
	$(call level_cts,BANK16)

bank16-route: bank16-cts
	$(call level_route,BANK16)

bank16-final: bank16-route
	$(call level_final,BANK16)

bank16-timing:
	$(call level_timing_reports,BANK16)

# Budgets from the derivative's top at BANK16_BUDGET_STAGE. At a stage before routing (3_place, 4_cts), its netlist
# is written and its wires are estimated from the placement (flow/bank16/top_estimate.tcl).
BANK16_BUDGET_TOP_RESULTS ?= $(BUILD)/top16/results/asap7/inkberry_dbc/base
BANK16_BUDGET_STAGE ?= 6_final
BANK16_BUDGET_SDC = $(firstword $(wildcard $(PROJECT_ROOT)/constraints/inkberry_dbc16.$(BUDGET_MODE).sdc) \
    $(PROJECT_ROOT)/constraints/inkberry_dbc.$(BUDGET_MODE).sdc)
BANK16_BUDGET_WORK = $(BANK16_WORK)/budgets/top16_$(BANK16_BUDGET_STAGE)
ifeq ($(BANK16_BUDGET_STAGE),6_final)
BANK16_BUDGET_NETLIST = $(BANK16_BUDGET_TOP_RESULTS)/6_final.v
BANK16_BUDGET_SPEF = $(BANK16_BUDGET_TOP_RESULTS)/6_final.spef
else
BANK16_BUDGET_ESTIMATE = $(BANK16_BUDGET_WORK)
BANK16_BUDGET_NETLIST = $(BANK16_BUDGET_ESTIMATE)/inkberry_dbc.v
BANK16_BUDGET_SPEF = $(BANK16_BUDGET_ESTIMATE)/inkberry_dbc.spef
endif

bank16-budgets:
ifdef BANK16_BUDGET_ESTIMATE
	mkdir -p $(BANK16_BUDGET_ESTIMATE)
	ESTIMATE_LIBS="$(call cell_libs,SS,LVT SLVT) $(MACRO_LIBS) $(BANK16_VIEWS)/dbc_bank_slow.lib" \
	    ESTIMATE_DATABASE=$(BANK16_BUDGET_TOP_RESULTS)/$(BANK16_BUDGET_STAGE).odb RC_SETTINGS=$(ASAP7)/setRC.tcl \
	    ESTIMATE_NETLIST=$(BANK16_BUDGET_NETLIST) ESTIMATE_SPEF=$(BANK16_BUDGET_SPEF) \
	    $(LAYPNR) -threads $(THREADS) -exit $(BANK16_FLOW)/top_estimate.tcl > $(BANK16_BUDGET_ESTIMATE)/estimate.log 2>&1 \
	    || { tail -20 $(BANK16_BUDGET_ESTIMATE)/estimate.log; exit 1; }
endif
	$(call level_budgets,BANK16)

# drivers and loads that the derivative's routed top presents at the banks' pins, by port group
BANK16_LOADS_TOP_RESULTS ?= $(BUILD)/top16/results/asap7/inkberry_dbc/eco
BANK16_LOADS_REPORT = $(BANK16_WORK)/port_loads.txt
bank16-port-loads:
	LOAD_BANK=dbc_bank LOAD_REPORT=$(BANK16_LOADS_REPORT) \
	    LOAD_LIBS="$(call cell_libs,SS,LVT SLVT) $(MACRO_LIBS) $(BANK16_VIEWS)/dbc_bank_slow.lib" \
	    LOAD_DATABASE=$(BANK16_LOADS_TOP_RESULTS)/6_final.odb LOAD_SPEF=$(BANK16_LOADS_TOP_RESULTS)/6_final.spef \
	    $(LAYPNR) -exit $(BANK16_FLOW)/port_loads.tcl > $(BANK16_WORK)/port_loads.log 2>&1 \
	    || { tail -20 $(BANK16_WORK)/port_loads.log; exit 1; }
	cat $(BANK16_LOADS_REPORT)

bank16-abstract: bank16-final
	$(call level_abstract,BANK16)

bank16-picture:
	$(call level_picture,BANK16)
