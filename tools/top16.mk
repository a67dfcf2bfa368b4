ifndef TOP_WORK
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/top.mk
endif

# 16-bank derivative, settings in flow/top16/config.mk on top of the released top's
TOP16_FLOW = $(PROJECT_ROOT)/flow/top16
TOP16_SYNTH := $(BUILD)/synth/inkberry_dbc16
TOP16_NETLIST = $(TOP16_SYNTH)/inkberry_dbc.v
TOP16_BANK_VIEWS ?= $(BUILD)/views/dbc_bank16
# The synthesis and the layout stages time the banks with the contract's views, while every sign-off step, flat
# timing and the hand-off views read the bank's real views.
TOP16_BANK_SLOW_VIEW = $(CONTRACT16_VIEWS)/dbc_bank_slow.lib
TOP16_BANK_FAST_VIEW = $(CONTRACT16_VIEWS)/dbc_bank_fast.lib

# The derivative is synthesized from rtl/ as it stands, not from the released top's base RTL, with the bank
# count set through the package's define.
.PHONY: top16-synth
top16-synth: export SYNTH_DEFINES = DBC_NUM_BANKS=16
top16-synth: SYNTH_DIR := $(TOP16_SYNTH)
top16-synth: contract-views16
	$(call stage,$(TOP16_SYNTH)/synth.stamp,$(RTL_SOURCES) $(PROJECT_ROOT)/constraints/inkberry_dbc.func.sdc \
	    $(TOOLS_DIR)/synth.tcl $(TOP16_BANK_SLOW_VIEW),$(synth_settings) $(SYNTH_DEFINES),\
	    $(call synth_command,inkberry_dbc,$(RTL_SOURCES),dbc_bank,$(TOP16_BANK_SLOW_VIEW),) \
	    && cp $(TOP16_SYNTH)/inkberry_dbc/inkberry_dbc.v $(TOP16_NETLIST))
	@grep -m1 FLOW-040 $(TOP16_SYNTH)/inkberry_dbc.log || true

# The layout stages are the released top's, in build/top16 on the derivative's netlist and bank views. The
# flow reads flow/top16/config.mk, which takes every setting of flow/top/config.mk that it does not replace.
top16-%: TOP_WORK = $(BUILD)/top16
top16-%: TOP_NETLIST = $(TOP16_NETLIST)
top16-%: TOP_BANK_VIEWS = $(TOP16_BANK_VIEWS)
top16-%: TOP_BANK = BANK_LEF=$(TOP16_BANK_VIEWS)/dbc_bank.lef BANK_LIB_SLOW=$(TOP16_BANK_SLOW_VIEW) \
    BANK_LIB_FAST=$(TOP16_BANK_FAST_VIEW) BANK_GDS=$(TOP16_BANK_VIEWS)/6_final.gds
TOP16_ORFS = $(TOP_ORFS) DESIGN_CONFIG=$(TOP16_FLOW)/config.mk
top16-%: TOP_CTS_ARGS += -no_inverters
# Sign-off read the receive stage's hold from rx_in_data 9 ps below the eco's own figure (-3.0 against +6.2 ps at
# FF), so the derivative's eco repairs hold to 14 ps and goes on until its extraction gives 10 ps.
top16-%: TOP_ECO_MARGINS = ECO_SETUP_MARGIN=8 ECO_HOLD_MARGIN=14 ECO_HOLD_TRIM=16 ECO_ROUNDS=5 ECO_HOLD_AIM=10
TOP16_SETTINGS = $(TOP_SETTINGS) $(TOP16_FLOW)/config.mk

# $(1) stamp, $(2) input files, $(3) flow targets, $(4) database written as DEF, $(5) commands ahead of the flow
top16_stage = $(call stage,$(TOP_STAMPS)/$(1).stamp,$(2),$(THREADS) $(TOP_BANK) $(TOP_CTS_ARGS),$(5)$(TOP16_ORFS) $(3) && $(call top_def,$(4)))

.PHONY: top16-floorplan top16-place top16-cts top16-route top16-final top16-eco
top16-floorplan: top16-synth
	$(call top16_stage,floorplan,$(TOP_NETLIST) $(TOP_SDC) $(TOP16_SETTINGS) $(TOP_FLOW)/pins.tcl \
	    $(TOP_FLOW)/banks.tcl $(TOP_FLOW)/regions.tcl $(TOP_FLOW)/tapcell.tcl $(TOP_FLOW)/pdn.tcl \
	    $(TOP_FLOW)/fastroute.tcl $(COMMON_FLOW)/scan_swap.tcl $(TOP_BANK_VIEWS)/dbc_bank.lef \
	    $(TOP16_BANK_SLOW_VIEW) $(TOP16_BANK_FAST_VIEW),do-1_synth do-floorplan,2_floorplan,\
	    mkdir -p $(TOP_RESULTS) $(TOP_LOGS) && cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v \
	    && cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc && )

top16-place: top16-floorplan
	$(call top16_stage,place,$(TOP_RESULTS)/2_floorplan.odb $(TOP16_SETTINGS) \
	    $(TOP_FLOW)/post_global_place.tcl $(TOP_FLOW)/receive.tcl $(TOP_FLOW)/reset_stages.tcl $(TOP_FLOW)/scan_stitch.tcl \
	    $(COMMON_FLOW)/scan_stitch.tcl $(TOP_FLOW)/spares.tcl $(COMMON_FLOW)/spares.tcl $(TOP_FLOW)/post_resize.tcl \
	    $(TOP16_BANK_SLOW_VIEW) $(TOP16_BANK_FAST_VIEW),do-place,3_place)

top16-cts: top16-place
	$(call top16_stage,cts,$(TOP_RESULTS)/3_place.odb $(TOP_SDC) $(TOP16_SETTINGS) $(TOP_FLOW)/pre_cts.tcl \
	    $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/early_clock.tcl,do-cts,4_cts)

top16-route: top16-cts
	$(call top16_stage,route,$(TOP_RESULTS)/4_cts.odb $(TOP16_SETTINGS) $(TOOLS_DIR)/top_routing.tcl \
	    $(TOP_FLOW)/pre_detail_route.tcl,do-route,5_route)

top16-final: top16-route
	$(call top16_stage,final,$(TOP_RESULTS)/5_route.odb $(TOP16_SETTINGS) $(TOP_FLOW)/final_report.tcl \
	    $(TOP_BANK_VIEWS)/6_final.gds,do-finish do-gds,6_final)

# timing eco on the routed database, as for the released top
top16-eco: top16-final
	$(call stage,$(TOP_STAMPS)/eco.stamp,$(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/5_route.sdc \
	    $(TOP16_SETTINGS) $(COMMON_FLOW)/eco.tcl $(TOOLS_DIR)/top_eco.tcl $(TOP_FLOW)/pre_detail_route.tcl \
	    $(TOP_FLOW)/final_report.tcl $(TOP_BANK_VIEWS)/6_final.gds,$(THREADS) $(TOP_BANK) $(TOP_ECO_MARGINS),\
	    mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_LOGS) && rm -f $(TOP_ECO_LOGS)/5_4_eco_drc.rpt \
	    && cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_route.sdc \
	    && $(TOP16_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOOLS_DIR)/top_eco.tcl ECO_SCRIPT=$(COMMON_FLOW)/eco.tcl \
	        RUN_LOG_NAME_STEM=5_4_eco \
	        ECO_DATABASE=$(TOP_RESULTS)/5_route.odb ECO_SPEF=$(TOP_RESULTS)/6_final.spef ECO_SDC=$(TOP_RESULTS)/5_route.sdc \
	        RC_SETTINGS=$(ASAP7)/setRC.tcl ECO_OUT=$(TOP_ECO_RESULTS)/5_route.odb ECO_DRC_REPORT=$(TOP_ECO_LOGS)/5_4_eco_drc.rpt \
	        ECO_METRICS=$(TOP_ECO_LOGS)/5_4_eco.json $(TOP_ECO_MARGINS) > /dev/null \
	    && $(TOP16_ORFS) FLOW_VARIANT=eco do-finish do-gds && $(call top_eco_def,6_final))
	@grep -E "^(before|worst slack|tns)|FLW-097" $(TOP_ECO_LOGS)/5_4_eco.log

# picture, timing and global routes: the released top's targets, run on the derivative's folder
.PHONY: top16-picture top16-timing top16-congestion top16-check
top16-picture top16-timing top16-congestion:
	$(MAKE) --no-print-directory $(patsubst top16-%,top-%,$@) TOP_WORK=$(TOP_WORK) TOP_BANK_VIEWS=$(TOP_BANK_VIEWS)

# the floorplan check of the placed derivative is check-floorplan16 (scripts/checks16.mk)
top16-check: check-floorplan16
