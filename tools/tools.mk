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

synth_settings = $(THREADS) $(SLOW_LVT_LIBS) $(MACRO_LIBS) $(SYNTH_LEFS) $(DONT_USE_CELLS)
# $(6) names the level's folder, log and constraints where they differ from the module, as for dbc_bank16
synth_command = SYNTH_TOP=$(1) SYNTH_OUT=$(SYNTH_DIR)/$(or $(6),$(1)) SYNTH_THREADS=$(THREADS) \
    SYNTH_LIBS="$(SLOW_LVT_LIBS) $(MACRO_LIBS) $(4)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
    SYNTH_SDC=$(PROJECT_ROOT)/constraints/$(or $(6),$(1)).func.sdc SYNTH_INCLUDE=$(or $(5),$(PROJECT_ROOT)/rtl) \
    SYNTH_BLACKBOXES="$(3)" SYNTH_SOURCES="$(2)" \
    $(GATESYN) $(TOOLS_DIR)/synth.tcl > $(SYNTH_DIR)/$(or $(6),$(1)).log 2>&1 \
    || { tail -20 $(SYNTH_DIR)/$(or $(6),$(1)).log; exit 1; }

.PHONY: bank-synth top-synth
bank-synth:
	$(call level_synth,BANK)

# the top reads the bank's slow view once the bank has been laid out
BANK_SLOW_VIEW = $(wildcard $(BUILD)/views/dbc_bank/dbc_bank_slow.lib)
top-synth:
	$(call stage,$(SYNTH_DIR)/inkberry_dbc.stamp,$(RTL_SOURCES) $(PROJECT_ROOT)/constraints/inkberry_dbc.func.sdc $(TOOLS_DIR)/synth.tcl $(BANK_SLOW_VIEW),$(synth_settings),$(call synth_command,inkberry_dbc,$(RTL_SOURCES),dbc_bank,$(BANK_SLOW_VIEW),))
	@grep -m1 FLOW-040 $(SYNTH_DIR)/inkberry_dbc.log || true

# Bank levels. Each recipe below takes the prefix of its level's variables: BANK for the released bank here,
# BANK16 for the 16-bank derivative (bank16.mk).
COMMON_FLOW = $(PROJECT_ROOT)/flow/common
level_orfs = cd $($(1)_WORK) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$($(1)_FLOW)/config.mk WORK_HOME=$($(1)_WORK) FLOW_HOME=$(FLOW_HOME) \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$($(1)_NETLIST)
level_def = DATABASE=$($(1)_RESULTS)/$(2).odb $(if $(3),,DEF=$($(1)_RESULTS)/$(2).def) $(LAYPNR) -exit $(COMMON_FLOW)/write_def.tcl \
    > $($(1)_LOGS)/$(2)_def.log 2>&1 && grep "SLVT cells" $($(1)_LOGS)/$(2)_def.log

define level_synth
	$(call stage,$(SYNTH_DIR)/$($(1)_LEVEL).stamp,$(BANK_SOURCES) $($(1)_SDC_FILES) $(TOOLS_DIR)/synth.tcl,$(synth_settings)$(if $($(1)_DEFINES), $($(1)_DEFINES)),$(if $($(1)_DEFINES),SYNTH_DEFINES="$($(1)_DEFINES)" )$(call synth_command,dbc_bank,$(BANK_SOURCES),,,,$($(1)_LEVEL)))
	@grep -m1 FLOW-040 $(SYNTH_DIR)/$($(1)_LEVEL).log || true
endef

# The flow reads the constraints through a one-line file that sources them where they stand, since the
# derivative's constraints source the released bank's from their own folder.
define level_floorplan
	$(call stage,$($(1)_STAMPS)/floorplan.stamp,$($(1)_NETLIST) $($(1)_SDC_FILES) $($(1)_SETTINGS) $($(1)_FLOORPLAN_FILES),$(THREADS),\
	    mkdir -p $($(1)_RESULTS) $($(1)_LOGS) && cp $($(1)_NETLIST) $($(1)_RESULTS)/1_2_yosys.v \
	    && echo "source $(firstword $($(1)_SDC_FILES))" > $($(1)_RESULTS)/1_2_yosys.sdc \
	    && $($(1)_ORFS) do-1_synth do-floorplan && $(call level_def,$(1),2_floorplan))
endef

define level_place
	$(call stage,$($(1)_STAMPS)/place.stamp,$($(1)_RESULTS)/2_floorplan.odb $($(1)_SETTINGS) $($(1)_PLACE_FILES),$(THREADS),\
	    $($(1)_ORFS) do-place && $(call level_def,$(1),3_place))
endef

define level_cts
	$(call stage,$($(1)_STAMPS)/cts.stamp,$($(1)_RESULTS)/3_place.odb $($(1)_SDC_FILES) $($(1)_SETTINGS) $($(1)_CTS_FILES),$(THREADS),\
	    $($(1)_ORFS) do-cts && $(call level_def,$(1),4_cts))
endef

define level_route
	$(call stage,$($(1)_STAMPS)/route.stamp,$($(1)_RESULTS)/4_cts.odb $($(1)_SETTINGS) $($(1)_ROUTE_FILES),$(THREADS),\
	    $($(1)_ORFS) do-route && $(call level_def,$(1),5_route))
endef

define level_final
	$(call stage,$($(1)_STAMPS)/final.stamp,$($(1)_RESULTS)/5_route.odb $($(1)_SETTINGS),$(THREADS),\
	    $($(1)_ORFS) do-finish do-gds && $(call level_def,$(1),6_final,count only))
endef

# timing reports of the placed, clock-tree and final databases, slow and fast corners together
level_timing = SLOW_LIBS="$(call cell_libs,SS,LVT SLVT) $(MACRO_LIBS)" FAST_LIBS="$(call cell_libs,FF,LVT SLVT) $(MACRO_LIBS)" \
    DATABASE=$($(1)_RESULTS)/$(2).odb SDC=$($(1)_RESULTS)/$(2).sdc CLOCK_TREE=$(3) $(4) \
    RC_SETTINGS=$(ASAP7)/setRC.tcl EXTRA_PATHS=$($(1)_PATHS) \
    $(LAYPNR) -exit $(COMMON_FLOW)/timing.tcl > $($(1)_WORK)/timing_$(2).txt 2>&1
define level_timing_reports
	$(call level_timing,$(1),3_place,0,)
	$(call level_timing,$(1),4_cts,1,)
	$(call level_timing,$(1),6_final,1,SPEF=$($(1)_RESULTS)/6_final.spef)
	@for stage in 3_place 4_cts 6_final; do \
	    echo "$$stage: $$(awk '/^corner/ {label = $$2 " " $$3} /^core_clk/ {printf "%s %s  ", label, $$2}' $($(1)_WORK)/timing_$$stage.txt)"; \
	done
endef

# earliest and latest arrivals at the banks' pins in a top, against each bank's clock pin
BUDGET_MODE ?= func
level_budget = mkdir -p $($(1)_BUDGET_WORK) && FLAT_TOP=inkberry_dbc FLAT_BANK=dbc_bank FLAT_MODE=$(BUDGET_MODE) FLAT_CORNER=$(2) \
    FLAT_REPORTS=$($(1)_BUDGET_WORK)/$(BUDGET_MODE)_$(2) FLAT_LIBS="$(call cell_libs,$(3),LVT SLVT) $(MACRO_LIBS)" \
    FLAT_SDC=$($(1)_BUDGET_SDC) FLAT_TOP_NETLIST=$($(1)_BUDGET_NETLIST) FLAT_TOP_SPEF=$($(1)_BUDGET_SPEF) \
    FLAT_BANK_NETLIST=$($(1)_RESULTS)/6_final.v FLAT_BANK_SPEF=$($(1)_RESULTS)/6_final.spef \
    $(LAYPNR) -threads $(THREADS) -exit $($(1)_ARRIVALS) > $($(1)_BUDGET_WORK)/$(BUDGET_MODE)_$(2).log 2>&1 \
    || { tail -20 $($(1)_BUDGET_WORK)/$(BUDGET_MODE)_$(2).log; exit 1; }
define level_budgets
	$(call level_budget,$(1),fast,FF)
	$(call level_budget,$(1),slow,SS)
	@for corner in fast slow; do echo "$(BUDGET_MODE) $$corner"; cat $($(1)_BUDGET_WORK)/$(BUDGET_MODE)_$$corner/top_arrivals.txt; echo; done
endef

# timing views, one corner a session
level_view = VIEW_CORNER=$(2) VIEW_LIBS="$(3) $(MACRO_LIBS)" VIEW_DATABASE=$($(1)_RESULTS)/6_final.odb \
    VIEW_SDC=$($(1)_VIEWS_SDC) VIEW_SPEF=$($(1)_RESULTS)/6_final.spef \
    VIEW_LIB=$($(1)_VIEWS)/dbc_bank_$(2).lib $(4) $(LAYPNR) -exit $(COMMON_FLOW)/views.tcl > $($(1)_VIEWS)/$(2).log 2>&1
define level_abstract
	$(call stage,$($(1)_STAMPS)/abstract.stamp,$($(1)_RESULTS)/6_final.odb $($(1)_RESULTS)/6_final.spef \
	    $(COMMON_FLOW)/views.tcl $($(1)_VIEWS_SDC) $($(1)_SDC_FILES) $($(1)_ABSTRACT_FILES),\
	    $(call cell_libs,SS,LVT SLVT) $(call cell_libs,TT,LVT SLVT) $(call cell_libs,FF,LVT SLVT),\
	    mkdir -p $($(1)_VIEWS) \
	    && $(call level_view,$(1),slow,$(call cell_libs,SS,LVT SLVT),VIEW_LEF=$($(1)_VIEWS)/dbc_bank.lef) \
	    && $(call level_view,$(1),typical,$(call cell_libs,TT,LVT SLVT),) \
	    && $(call level_view,$(1),fast,$(call cell_libs,FF,LVT SLVT),) \
	    && cp $($(1)_RESULTS)/6_final.gds $($(1)_RESULTS)/6_final.v $($(1)_VIEWS)/ $($(1)_ABSTRACT_STEP))
endef

# picture of the latest layout of the level
PICTURE_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeregfile_128x64.lef
define level_picture
	def=$$(ls -t $($(1)_RESULTS)/*.def | head -1); \
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" DEF=$$def PICTURE=$($(1)_PICTURE) \
	    PICTURE_RESOLUTION=0.05 $(OPENROAD) -exit $(COMMON_FLOW)/picture.tcl > $($(1)_LOGS)/picture.log 2>&1
	@echo "$($(1)_PICTURE) from $$(ls -t $($(1)_RESULTS)/*.def | head -1)"
endef

# released bank
BANK_LEVEL = dbc_bank
BANK_FLOW = $(PROJECT_ROOT)/flow/bank
BANK_WORK = $(BUILD)/flow_bank
BANK_RESULTS = $(BANK_WORK)/results/asap7/dbc_bank/base
BANK_LOGS = $(BANK_WORK)/logs/asap7/dbc_bank/base
BANK_STAMPS = $(BANK_WORK)/stamps
BANK_NETLIST ?= $(SYNTH_DIR)/dbc_bank/dbc_bank.v
BANK_SDC_FILES = $(PROJECT_ROOT)/constraints/dbc_bank.func.sdc
BANK_SETTINGS = $(BANK_FLOW)/config.mk $(COMMON_FLOW)/cells.mk
BANK_FLOORPLAN_FILES = $(BANK_FLOW)/floorplan.mk $(BANK_FLOW)/pins.tcl $(BANK_FLOW)/macros.tcl $(BANK_FLOW)/tap.tcl \
    $(BANK_FLOW)/grid.tcl $(BANK_FLOW)/regions.tcl $(COMMON_FLOW)/scan_swap.tcl
BANK_PLACE_FILES = $(BANK_FLOW)/place.mk $(BANK_FLOW)/scan_stitch.tcl $(COMMON_FLOW)/scan_stitch.tcl \
    $(BANK_FLOW)/spares.tcl $(COMMON_FLOW)/spares.tcl $(BANK_FLOW)/post_resize.tcl
BANK_CTS_FILES = $(BANK_FLOW)/cts.mk $(BANK_FLOW)/pre_cts.tcl $(BANK_FLOW)/post_cts.tcl $(BANK_FLOW)/ram_clocks.tcl \
    $(COMMON_FLOW)/scan_stitch.tcl
BANK_ROUTE_FILES = $(BANK_FLOW)/cts.mk
BANK_ORFS = $(call level_orfs,BANK)
BANK_PATHS = $(BANK_FLOW)/paths.tcl
BANK_VIEWS = $(BUILD)/views/dbc_bank
BANK_VIEWS_SDC = $(PROJECT_ROOT)/constraints/dbc_bank.views.sdc
BANK_ARRIVALS = $(BANK_FLOW)/top_arrivals.tcl
BANK_PICTURE = $(BUILD)/dbc_bank.png
BUDGET_TOP_RESULTS ?= $(BUILD)/top/results/asap7/inkberry_dbc/eco
BANK_BUDGET_WORK = $(BANK_WORK)/budgets
BANK_BUDGET_SDC = $(PROJECT_ROOT)/constraints/inkberry_dbc.$(BUDGET_MODE).sdc
BANK_BUDGET_NETLIST = $(BUDGET_TOP_RESULTS)/6_final.v
BANK_BUDGET_SPEF = $(BUDGET_TOP_RESULTS)/6_final.spef

.PHONY: bank-floorplan bank-place bank-cts bank-route bank-final bank-abstract bank-picture bank-timing bank-budgets
bank-floorplan: bank-synth
	$(call level_floorplan,BANK)

bank-place: bank-floorplan
	$(call level_place,BANK)

bank-cts: bank-place
	$(call level_cts,BANK)

bank-route: bank-cts
	$(call level_route,BANK)

bank-final: bank-route
	$(call level_final,BANK)

bank-timing:
	$(call level_timing_reports,BANK)

# the routed top for the bank's port budgets
bank-budgets:
	$(call level_budgets,BANK)

bank-abstract: bank-final
	$(call level_abstract,BANK)

bank-picture:
	$(call level_picture,BANK)
