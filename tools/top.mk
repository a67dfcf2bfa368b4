ifndef TOOLS_DIR
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/tools.mk
endif

# top level layout, settings in flow/top/config.mk
TOP_FLOW = $(PROJECT_ROOT)/flow/top
TOP_WORK = $(BUILD)/top
TOP_RESULTS = $(TOP_WORK)/results/asap7/inkberry_dbc/base
TOP_LOGS = $(TOP_WORK)/logs/asap7/inkberry_dbc/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/inkberry_dbc/base
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_NETLIST ?= $(SYNTH_DIR)/inkberry_dbc/inkberry_dbc.v
TOP_SDC ?= $(PROJECT_ROOT)/constraints/inkberry_dbc.func.sdc
TOP_BANK_VIEWS ?= $(BUILD)/views/dbc_bank
TOP_BANK = BANK_LEF=$(TOP_BANK_VIEWS)/dbc_bank.lef BANK_LIB_SLOW=$(TOP_BANK_VIEWS)/dbc_bank_slow.lib \
    BANK_LIB_FAST=$(TOP_BANK_VIEWS)/dbc_bank_fast.lib BANK_GDS=$(TOP_BANK_VIEWS)/6_final.gds
TOP_SETTINGS = $(TOP_FLOW)/config.mk $(COMMON_FLOW)/cells.mk $(TOP_FLOW)/geometry.tcl $(TOP_FLOW)/no_delay_cells.tcl
# The repairs' cures of nets that neighbours may throw are turned off before global routing (top_routing.tcl):
# after the tree they put 11,153 buffers on wires into and over the banks, none for a limit that sign-off holds,
# and global routing then failed in the south strip.
TOP_ORFS = cd $(TOP_WORK) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_WORK) FLOW_HOME=$(FLOW_HOME) \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) $(TOP_BANK) \
    PRE_GLOBAL_ROUTE_TCL=$(TOOLS_DIR)/top_routing.tcl HOLD_REPAIR_OPTIONS=-hold_missed_only CTS_ARGS="$(TOP_CTS_ARGS)"
TOP_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25
top_def = DATABASE=$(TOP_RESULTS)/$(1).odb DEF=$(TOP_RESULTS)/$(1).def $(LAYPNR) -exit $(COMMON_FLOW)/write_def.tcl \
    > $(TOP_LOGS)/$(1)_def.log 2>&1

.PHONY: top-floorplan top-place top-cts top-route top-final top-picture top-check top-timing top-congestion top-drop
top-floorplan: top-synth
	$(call stage,$(TOP_STAMPS)/floorplan.stamp,$(TOP_NETLIST) $(TOP_SDC) $(TOP_SETTINGS) $(TOP_FLOW)/pins.tcl \
	    $(TOP_FLOW)/banks.tcl $(TOP_FLOW)/regions.tcl $(TOP_FLOW)/tapcell.tcl $(TOP_FLOW)/pdn.tcl \
	    $(TOP_FLOW)/fastroute.tcl $(COMMON_FLOW)/scan_swap.tcl $(TOP_BANK_VIEWS)/dbc_bank.lef,$(THREADS) $(TOP_BANK),\
	    mkdir -p $(TOP_RESULTS) $(TOP_LOGS) && cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v \
	    && cp $(TOP_NETLIST) $(TOP_WORK)/synth.v && cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc \
	    && $(TOP_ORFS) do-1_synth do-floorplan && $(call top_def,2_floorplan))

top-place: top-floorplan
	$(call stage,$(TOP_STAMPS)/place.stamp,$(TOP_RESULTS)/2_floorplan.odb $(TOP_SETTINGS) \
	    $(TOP_FLOW)/post_global_place.tcl $(TOP_FLOW)/receive.tcl $(TOP_FLOW)/reset_stages.tcl $(TOP_FLOW)/scan_stitch.tcl \
	    $(COMMON_FLOW)/scan_stitch.tcl $(TOP_FLOW)/spares.tcl $(COMMON_FLOW)/spares.tcl $(TOP_FLOW)/post_resize.tcl \
	    $(TOP_BANK_VIEWS)/dbc_bank_slow.lib,$(THREADS) $(TOP_BANK),\
	    $(TOP_ORFS) do-place && $(call top_def,3_place))

top-cts: top-place
	$(call stage,$(TOP_STAMPS)/cts.stamp,$(TOP_RESULTS)/3_place.odb $(TOP_SDC) $(TOP_SETTINGS) $(TOP_FLOW)/pre_cts.tcl \
	    $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/early_clock.tcl,\
	    $(THREADS) $(TOP_BANK) $(TOP_CTS_ARGS),\
	    $(TOP_ORFS) do-cts && $(call top_def,4_cts))

top-route: top-cts
	$(call stage,$(TOP_STAMPS)/route.stamp,$(TOP_RESULTS)/4_cts.odb $(TOP_SETTINGS) $(TOOLS_DIR)/top_routing.tcl \
	    $(TOP_FLOW)/pre_detail_route.tcl,\
	    $(THREADS) $(TOP_BANK),\
	    $(TOP_ORFS) do-route && $(call top_def,5_route))

top-final: top-route
	$(call stage,$(TOP_STAMPS)/final.stamp,$(TOP_RESULTS)/5_route.odb $(TOP_SETTINGS) $(TOP_FLOW)/final_report.tcl \
	    $(TOP_BANK_VIEWS)/6_final.gds,$(THREADS) $(TOP_BANK),\
	    $(TOP_ORFS) do-finish do-gds && $(call top_def,6_final))

# timing eco on the routed top: repair against the final extraction, route the touched nets again, then the
# finishing steps once more in a flow variant of its own
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/inkberry_dbc/eco
TOP_ECO_LOGS = $(TOP_WORK)/logs/asap7/inkberry_dbc/eco
TOP_ECO_MARGINS = ECO_SETUP_MARGIN=8 ECO_HOLD_MARGIN=10 ECO_HOLD_TRIM=12 ECO_ROUNDS=5
top_eco_def = DATABASE=$(TOP_ECO_RESULTS)/$(1).odb DEF=$(TOP_ECO_RESULTS)/$(1).def $(LAYPNR) -exit $(COMMON_FLOW)/write_def.tcl \
    > $(TOP_ECO_LOGS)/$(1)_def.log 2>&1
.PHONY: top-eco
top-eco: top-final
	$(call stage,$(TOP_STAMPS)/eco.stamp,$(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/5_route.sdc \
	    $(TOP_SETTINGS) $(COMMON_FLOW)/eco.tcl $(TOOLS_DIR)/top_eco.tcl $(TOP_FLOW)/pre_detail_route.tcl \
	    $(TOP_FLOW)/final_report.tcl \
	    $(TOP_BANK_VIEWS)/6_final.gds,\
	    $(THREADS) $(TOP_BANK) $(TOP_ECO_MARGINS),\
	    mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_LOGS) && rm -f $(TOP_ECO_LOGS)/5_4_eco_drc.rpt && cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_route.sdc \
	    && $(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOOLS_DIR)/top_eco.tcl ECO_SCRIPT=$(COMMON_FLOW)/eco.tcl \
	        RUN_LOG_NAME_STEM=5_4_eco \
	        ECO_DATABASE=$(TOP_RESULTS)/5_route.odb ECO_SPEF=$(TOP_RESULTS)/6_final.spef ECO_SDC=$(TOP_RESULTS)/5_route.sdc \
	        RC_SETTINGS=$(ASAP7)/setRC.tcl ECO_OUT=$(TOP_ECO_RESULTS)/5_route.odb ECO_DRC_REPORT=$(TOP_ECO_LOGS)/5_4_eco_drc.rpt \
	        ECO_METRICS=$(TOP_ECO_LOGS)/5_4_eco.json \
	        $(TOP_ECO_MARGINS) > /dev/null \
	    && $(TOP_ORFS) FLOW_VARIANT=eco do-finish do-gds && $(call top_eco_def,6_final))
	@grep -E "^(before|worst slack|tns)|FLW-097" $(TOP_ECO_LOGS)/5_4_eco.log

# picture of the latest top layout
TOP_PICTURE_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP_BANK_VIEWS)/dbc_bank.lef
TOP_PICTURE_DEF ?= $$(ls -t $(TOP_RESULTS)/*.def | head -1)
top-picture:
	def=$(TOP_PICTURE_DEF); \
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TOP_PICTURE_LEFS)" DEF=$$def PICTURE=$(TOP_WORK)/inkberry_dbc.png \
	    PICTURE_RESOLUTION=0.15 $(OPENROAD) -exit $(TOP_FLOW)/picture.tcl > $(TOP_LOGS)/picture.log 2>&1
	@echo "$(TOP_WORK)/inkberry_dbc.png from $(TOP_PICTURE_DEF)"

# placed design and flow settings against the floorplan and scan plan
top-check:
	python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --config $(TOP_FLOW)/config.mk \
	    --bank-config $(PROJECT_ROOT)/flow/bank/config.mk --def $(TOP_RESULTS)/3_place.def \
	    --bank-def $(BANK_RESULTS)/3_place.def --lef $(TOP_BANK_VIEWS)/dbc_bank.lef \
	    --cell-lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef --cell-lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	    --macro-lef $(ASAP7)/lef/fakeram_256x128.lef --macro-lef $(ASAP7)/lef/fakeregfile_128x64.lef

# timing of the placed, clock-tree and routed databases, slow and fast corners together
top_timing = SLOW_LIBS="$(call cell_libs,SS,LVT SLVT) $(TOP_BANK_VIEWS)/dbc_bank_slow.lib" \
    FAST_LIBS="$(call cell_libs,FF,LVT SLVT) $(TOP_BANK_VIEWS)/dbc_bank_fast.lib" \
    DATABASE=$(TOP_RESULTS)/$(1).odb SDC=$(TOP_SDC) CLOCK_TREE=$(2) $(3) \
    RC_SETTINGS=$(ASAP7)/setRC.tcl EXTRA_PATHS=$(TOP_FLOW)/paths.tcl \
    $(LAYPNR) -exit $(COMMON_FLOW)/timing.tcl > $(TOP_WORK)/timing_$(1).txt 2>&1
top-timing:
	$(call top_timing,3_place,0,)
	if [ -f $(TOP_RESULTS)/4_cts.odb ]; then $(call top_timing,4_cts,1,); fi
	@for stage in 3_place 4_cts; do \
	    [ -f $(TOP_WORK)/timing_$$stage.txt ] || continue; \
	    echo "$$stage: $$(awk '/^corner/ {label = $$2 " " $$3} /^core_clk/ {printf "%s %s  ", label, $$2}' $(TOP_WORK)/timing_$$stage.txt)"; \
	done

# global routes of the placed design and the report of crowded gcells
top-congestion:
	DATABASE=$(TOP_RESULTS)/3_place.odb RC_SETTINGS=$(ASAP7)/setRC.tcl FASTROUTE_SETTINGS=$(TOP_FLOW)/fastroute.tcl \
	    CONGESTION_REPORT=$(TOP_REPORTS)/congestion_3_place.rpt \
	    $(LAYPNR) -exit -threads $(THREADS) $(TOP_FLOW)/congestion.tcl > $(TOP_LOGS)/congestion_3_place.log 2>&1
	@sed -n '/Final congestion report/,/Total wirelength/p' $(TOP_LOGS)/congestion_3_place.log

# static supply drop of the placed top, typical corner, default activity; the banks' own current is not included
TOP_DROP_DIR = $(TOP_WORK)/supply_drop
top-drop:
	mkdir -p $(TOP_DROP_DIR)
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/supply_drop.tcl RUN_LOG_NAME_STEM=supply_drop \
	    TYPICAL_LIBS="$(call cell_libs,TT,LVT SLVT) $(TOP_BANK_VIEWS)/dbc_bank_typical.lib" \
	    DATABASE=$(TOP_RESULTS)/$(or $(DROP_STAGE),3_place).odb RC_SETTINGS=$(ASAP7)/setRC.tcl \
	    DROP_DIR=$(TOP_DROP_DIR) $(if $(DROP_GRID),GRID_SCRIPT=$(DROP_GRID)) > /dev/null 2>&1
	@grep -E "Worstcase|Average|IR drop|PSM-0" $(TOP_LOGS)/supply_drop.log | head -20
