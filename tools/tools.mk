SHELL := bash
.SHELLFLAGS := -eo pipefail -c

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOOLS_DIR)/..)
BUILD := $(PROJECT_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
ASAP7 := $(FLOW_HOME)/platforms/asap7
NLDM := $(ASAP7)/lib/NLDM
THREADS ?= 4
comma := ,
empty :=
space := $(empty) $(empty)
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
STA_SHELL = $(LAYPNR)
OPENROAD ?= openroad

include $(PROJECT_ROOT)/flow/common/cells.mk

# a stage runs again only when the content of one of its inputs, or its settings text, has changed.
# $(1) stamp, $(2) input files, $(3) settings text, $(4) command
define stage
	@mkdir -p $(dir $(1))
	@hash=$$( (sha256sum $(2) | cut -c1-64; echo '$(3)') | sha256sum | cut -c1-64); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$hash" ]; then \
	    echo "$(basename $(notdir $(1))): inputs unchanged"; \
	else \
	    rm -f $(1); \
	    { $(4); } || exit 1; \
	    echo "$$hash" > $(1); \
	fi
endef

# synthesis
cell_libs = $(foreach vt,$(2),$(addprefix $(NLDM)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
SLOW_LVT_LIBS = $(call cell_libs,SS,LVT)
MACRO_LIBS = $(NLDM)/fakeram_256x128.lib $(NLDM)/fakeregfile_128x64.lib
SYNTH_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef
RTL_SOURCES = $(PROJECT_ROOT)/rtl/dbc_pkg.sv $(filter-out %/dbc_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
BANK_SOURCES ?= $(PROJECT_ROOT)/rtl/dbc_pkg.sv $(sort $(wildcard $(PROJECT_ROOT)/rtl/dbc_bank*.sv)) \
    $(addprefix $(PROJECT_ROOT)/rtl/,dbc_clock_gate.sv dbc_key_ram.sv dbc_state_ram.sv dbc_round_robin.sv)
SYNTH_DIR = $(BUILD)/synth

# The released layouts are built from release 1.2's RTL, which is rtl/ with the release change taken back. The
# copy is replaced only when its content changes, and the patch must take back exactly.
RELEASE_CHANGE ?= eco/key_mismatch_alarm
BASE_RTL = $(BUILD)/base_rtl/rtl
BASE_SOURCES = $(patsubst $(PROJECT_ROOT)/rtl/%,$(BASE_RTL)/%,$(RTL_SOURCES))
RELEASE_WORK = $(BUILD)/change/$(notdir $(RELEASE_CHANGE))
RELEASE_TOP_RESULTS = $(BUILD)/top/results/asap7/inkberry_dbc/$(notdir $(RELEASE_CHANGE))
.PHONY: base-rtl
base-rtl:
	rm -rf $(BUILD)/base_rtl/new && mkdir -p $(BUILD)/base_rtl/new
	cp -a $(PROJECT_ROOT)/rtl $(BUILD)/base_rtl/new/rtl
	patch -R -d $(BUILD)/base_rtl/new -p1 --no-backup-if-mismatch --quiet < $(PROJECT_ROOT)/$(RELEASE_CHANGE).patch
	diff -rq $(BUILD)/base_rtl/new/rtl $(BASE_RTL) > /dev/null 2>&1 \
	    || { rm -rf $(BASE_RTL) && mv $(BUILD)/base_rtl/new/rtl $(BASE_RTL); }
	rm -rf $(BUILD)/base_rtl/new

synth_settings = $(THREADS) $(SLOW_LVT_LIBS) $(MACRO_LIBS) $(SYNTH_LEFS) $(DONT_USE_CELLS)
synth_command = SYNTH_TOP=$(1) SYNTH_OUT=$(SYNTH_DIR)/$(1) SYNTH_THREADS=$(THREADS) \
    SYNTH_LIBS="$(SLOW_LVT_LIBS) $(MACRO_LIBS) $(4)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
    SYNTH_SDC=$(PROJECT_ROOT)/constraints/$(1).func.sdc SYNTH_INCLUDE=$(or $(5),$(PROJECT_ROOT)/rtl) \
    SYNTH_BLACKBOXES="$(3)" SYNTH_SOURCES="$(2)" \
    $(GATESYN) $(TOOLS_DIR)/synth.tcl > $(SYNTH_DIR)/$(1).log 2>&1 \
    || { tail -20 $(SYNTH_DIR)/$(1).log; exit 1; }

.PHONY: bank-synth top-synth
bank-synth:
	$(call stage,$(SYNTH_DIR)/dbc_bank.stamp,$(BANK_SOURCES) $(PROJECT_ROOT)/constraints/dbc_bank.func.sdc $(TOOLS_DIR)/synth.tcl,$(synth_settings),$(call synth_command,dbc_bank,$(BANK_SOURCES),))
	@grep -m1 FLOW-040 $(SYNTH_DIR)/dbc_bank.log || true

# the top reads the bank's slow view once the bank has been laid out
BANK_SLOW_VIEW = $(wildcard $(BUILD)/views/dbc_bank/dbc_bank_slow.lib)
top-synth: base-rtl
	$(call stage,$(SYNTH_DIR)/inkberry_dbc.stamp,$(BASE_SOURCES) $(PROJECT_ROOT)/constraints/inkberry_dbc.func.sdc $(TOOLS_DIR)/synth.tcl $(BANK_SLOW_VIEW),$(synth_settings),$(call synth_command,inkberry_dbc,$(BASE_SOURCES),dbc_bank,$(BANK_SLOW_VIEW),$(BASE_RTL)))
	@grep -m1 FLOW-040 $(SYNTH_DIR)/inkberry_dbc.log || true

# bank layout
BANK_FLOW = $(PROJECT_ROOT)/flow/bank
COMMON_FLOW = $(PROJECT_ROOT)/flow/common
BANK_WORK = $(BUILD)/flow_bank
BANK_RESULTS = $(BANK_WORK)/results/asap7/dbc_bank/base
BANK_LOGS = $(BANK_WORK)/logs/asap7/dbc_bank/base
BANK_STAMPS = $(BANK_WORK)/stamps
BANK_NETLIST ?= $(SYNTH_DIR)/dbc_bank/dbc_bank.v
BANK_SETTINGS = $(BANK_FLOW)/config.mk $(COMMON_FLOW)/cells.mk
BANK_ORFS = cd $(BANK_WORK) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(BANK_FLOW)/config.mk WORK_HOME=$(BANK_WORK) FLOW_HOME=$(FLOW_HOME) \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(BANK_NETLIST)
bank_def = DATABASE=$(BANK_RESULTS)/$(1).odb $(if $(2),,DEF=$(BANK_RESULTS)/$(1).def) $(LAYPNR) -exit $(COMMON_FLOW)/write_def.tcl \
    > $(BANK_LOGS)/$(1)_def.log 2>&1 && grep "SLVT cells" $(BANK_LOGS)/$(1)_def.log

.PHONY: bank-floorplan bank-place bank-cts bank-route bank-final bank-abstract bank-picture
bank-floorplan: bank-synth
	$(call stage,$(BANK_STAMPS)/floorplan.stamp,$(BANK_NETLIST) $(PROJECT_ROOT)/constraints/dbc_bank.func.sdc \
	    $(BANK_SETTINGS) $(BANK_FLOW)/floorplan.mk $(BANK_FLOW)/pins.tcl $(BANK_FLOW)/macros.tcl $(BANK_FLOW)/tap.tcl \
	    $(BANK_FLOW)/grid.tcl $(BANK_FLOW)/regions.tcl $(COMMON_FLOW)/scan_swap.tcl,$(THREADS),\
	    mkdir -p $(BANK_RESULTS) $(BANK_LOGS) && cp $(BANK_NETLIST) $(BANK_RESULTS)/1_2_yosys.v \
	    && cp $(PROJECT_ROOT)/constraints/dbc_bank.func.sdc $(BANK_RESULTS)/1_2_yosys.sdc \
	    && $(BANK_ORFS) do-1_synth do-floorplan && $(call bank_def,2_floorplan))

bank-place: bank-floorplan
	$(call stage,$(BANK_STAMPS)/place.stamp,$(BANK_RESULTS)/2_floorplan.odb $(BANK_SETTINGS) $(BANK_FLOW)/place.mk \
	    $(BANK_FLOW)/scan_stitch.tcl $(COMMON_FLOW)/scan_stitch.tcl \
	    $(BANK_FLOW)/spares.tcl $(COMMON_FLOW)/spares.tcl $(BANK_FLOW)/post_resize.tcl,$(THREADS),\
	    $(BANK_ORFS) do-place && $(call bank_def,3_place))

bank-cts: bank-place
	$(call stage,$(BANK_STAMPS)/cts.stamp,$(BANK_RESULTS)/3_place.odb $(PROJECT_ROOT)/constraints/dbc_bank.func.sdc \
	    $(BANK_SETTINGS) $(BANK_FLOW)/cts.mk $(BANK_FLOW)/pre_cts.tcl $(BANK_FLOW)/post_cts.tcl $(BANK_FLOW)/ram_clocks.tcl \
	    $(COMMON_FLOW)/scan_stitch.tcl,$(THREADS),\
	    $(BANK_ORFS) do-cts && $(call bank_def,4_cts))

bank-route: bank-cts
	$(call stage,$(BANK_STAMPS)/route.stamp,$(BANK_RESULTS)/4_cts.odb $(BANK_SETTINGS) $(BANK_FLOW)/cts.mk,$(THREADS),\
	    $(BANK_ORFS) do-route && $(call bank_def,5_route))

bank-final: bank-route
	$(call stage,$(BANK_STAMPS)/final.stamp,$(BANK_RESULTS)/5_route.odb $(BANK_SETTINGS),$(THREADS),\
	    $(BANK_ORFS) do-finish do-gds && $(call bank_def,6_final,count only))

# timing reports of the placed, clock-tree and final databases, slow and fast corners together
timing_command = SLOW_LIBS="$(call cell_libs,SS,LVT SLVT) $(MACRO_LIBS)" FAST_LIBS="$(call cell_libs,FF,LVT SLVT) $(MACRO_LIBS)" \
    DATABASE=$(BANK_RESULTS)/$(1).odb SDC=$(BANK_RESULTS)/$(1).sdc CLOCK_TREE=$(2) $(3) \
    RC_SETTINGS=$(ASAP7)/setRC.tcl EXTRA_PATHS=$(BANK_FLOW)/paths.tcl \
    $(LAYPNR) -exit $(COMMON_FLOW)/timing.tcl > $(BANK_WORK)/timing_$(1).txt 2>&1
.PHONY: bank-timing
bank-timing:
	$(call timing_command,3_place,0,)
	$(call timing_command,4_cts,1,)
	$(call timing_command,6_final,1,SPEF=$(BANK_RESULTS)/6_final.spef)
	@for stage in 3_place 4_cts 6_final; do \
	    echo "$$stage: $$(awk '/^corner/ {label = $$2 " " $$3} /^core_clk/ {printf "%s %s  ", label, $$2}' $(BANK_WORK)/timing_$$stage.txt)"; \
	done

# earliest and latest arrivals at the banks' pins in the routed top, against each bank's clock pin
BUDGET_WORK = $(BANK_WORK)/budgets
BUDGET_TOP_RESULTS ?= $(BUILD)/top/results/asap7/inkberry_dbc/eco
BUDGET_MODE ?= func
budget_command = mkdir -p $(BUDGET_WORK) && FLAT_TOP=inkberry_dbc FLAT_BANK=dbc_bank FLAT_MODE=$(BUDGET_MODE) FLAT_CORNER=$(1) \
    FLAT_REPORTS=$(BUDGET_WORK)/$(BUDGET_MODE)_$(1) FLAT_LIBS="$(call cell_libs,$(2),LVT SLVT) $(MACRO_LIBS)" \
    FLAT_SDC=$(PROJECT_ROOT)/constraints/inkberry_dbc.$(BUDGET_MODE).sdc \
    FLAT_TOP_NETLIST=$(BUDGET_TOP_RESULTS)/6_final.v FLAT_TOP_SPEF=$(BUDGET_TOP_RESULTS)/6_final.spef \
    FLAT_BANK_NETLIST=$(BANK_RESULTS)/6_final.v FLAT_BANK_SPEF=$(BANK_RESULTS)/6_final.spef \
    $(LAYPNR) -threads $(THREADS) -exit $(BANK_FLOW)/top_arrivals.tcl > $(BUDGET_WORK)/$(BUDGET_MODE)_$(1).log 2>&1 \
    || { tail -20 $(BUDGET_WORK)/$(BUDGET_MODE)_$(1).log; exit 1; }
.PHONY: bank-budgets
bank-budgets:
	$(call budget_command,fast,FF)
	$(call budget_command,slow,SS)
	@for corner in fast slow; do echo "$(BUDGET_MODE) $$corner"; cat $(BUDGET_WORK)/$(BUDGET_MODE)_$$corner/top_arrivals.txt; echo; done

# timing views, one corner a session
BANK_VIEWS = $(BUILD)/views/dbc_bank
view_command = VIEW_CORNER=$(1) VIEW_LIBS="$(2) $(MACRO_LIBS)" VIEW_DATABASE=$(BANK_RESULTS)/6_final.odb \
    VIEW_SDC=$(PROJECT_ROOT)/constraints/dbc_bank.views.sdc VIEW_SPEF=$(BANK_RESULTS)/6_final.spef \
    VIEW_LIB=$(BANK_VIEWS)/dbc_bank_$(1).lib $(3) $(LAYPNR) -exit $(COMMON_FLOW)/views.tcl > $(BANK_VIEWS)/$(1).log 2>&1
bank-abstract: bank-final
	$(call stage,$(BANK_STAMPS)/abstract.stamp,$(BANK_RESULTS)/6_final.odb $(BANK_RESULTS)/6_final.spef \
	    $(COMMON_FLOW)/views.tcl $(PROJECT_ROOT)/constraints/dbc_bank.views.sdc $(PROJECT_ROOT)/constraints/dbc_bank.func.sdc,\
	    $(call cell_libs,SS,LVT SLVT) $(call cell_libs,TT,LVT SLVT) $(call cell_libs,FF,LVT SLVT),\
	    mkdir -p $(BANK_VIEWS) \
	    && $(call view_command,slow,$(call cell_libs,SS,LVT SLVT),VIEW_LEF=$(BANK_VIEWS)/dbc_bank.lef) \
	    && $(call view_command,typical,$(call cell_libs,TT,LVT SLVT),) \
	    && $(call view_command,fast,$(call cell_libs,FF,LVT SLVT),) \
	    && cp $(BANK_RESULTS)/6_final.gds $(BANK_RESULTS)/6_final.v $(BANK_VIEWS)/)


# picture of the latest bank layout
PICTURE_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeregfile_128x64.lef
bank-picture:
	def=$$(ls -t $(BANK_RESULTS)/*.def | head -1); \
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" DEF=$$def PICTURE=$(BUILD)/dbc_bank.png \
	    PICTURE_RESOLUTION=0.05 $(OPENROAD) -exit $(COMMON_FLOW)/picture.tcl > $(BANK_LOGS)/picture.log 2>&1
	@echo "$(BUILD)/dbc_bank.png from $$(ls -t $(BANK_RESULTS)/*.def | head -1)"
