ifndef TOP_FLOW
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/top.mk
endif

# metal-only changes on the released routed databases: CHANGE names a case in tests/cases without its
# suffixes, CHANGE.patch against rtl/ and the change file CHANGE.tcl
CHANGE ?=
CHANGE_NAME = $(notdir $(CHANGE))
CHANGE_PATCH = $(PROJECT_ROOT)/$(CHANGE).patch
CHANGE_FILE = $(PROJECT_ROOT)/$(CHANGE).tcl
CHANGE_WORK = $(BUILD)/change/$(CHANGE_NAME)
CHANGE_RTL = $(CHANGE_WORK)/rtl
CHANGE_SCRIPT = $(COMMON_FLOW)/metal_change.tcl
CHANGE_PATHS = $(COMMON_FLOW)/change_paths.tcl
change_sources = $(patsubst $(PROJECT_ROOT)/rtl/%,$(CHANGE_RTL)/%,$(1))

define change_check
	@test -n "$(CHANGE)" || { echo "change: give CHANGE=tests/cases/NAME"; exit 1; }
	@test -f $(CHANGE_PATCH) && test -f $(CHANGE_FILE) || { echo "change: no $(CHANGE).patch or $(CHANGE).tcl"; exit 1; }
endef

# patched copy of rtl/, synthesized as the level's own synthesis does
change_synth = SYNTH_TOP=$(1) SYNTH_OUT=$(CHANGE_WORK)/synth/$(1) SYNTH_THREADS=$(THREADS) \
    SYNTH_LIBS="$(SLOW_LVT_LIBS) $(MACRO_LIBS) $(4)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
    SYNTH_SDC=$(PROJECT_ROOT)/constraints/$(1).func.sdc SYNTH_INCLUDE=$(CHANGE_RTL) \
    SYNTH_BLACKBOXES="$(3)" SYNTH_SOURCES="$(2)" \
    $(GATESYN) $(TOOLS_DIR)/synth.tcl > $(CHANGE_WORK)/synth/$(1).log 2>&1 \
    || { tail -20 $(CHANGE_WORK)/synth/$(1).log; exit 1; }

# $(1) level, $(2) base synthesis folder: registers that the change adds or removes, and the cell counts
define change_synth_diff
	@echo "registers only in the change:"; comm -13 <(cut -f1 $(2)/registers.tsv | sort) \
	    <(cut -f1 $(CHANGE_WORK)/synth/$(1)/registers.tsv | sort)
	@echo "registers only in the base:"; comm -23 <(cut -f1 $(2)/registers.tsv | sort) \
	    <(cut -f1 $(CHANGE_WORK)/synth/$(1)/registers.tsv | sort)
	@echo "base $$(grep -E '^(cells|registers) ' $(2)/results.txt | tr '\n' ' ')"
	@echo "change $$(grep -E '^(cells|registers) ' $(CHANGE_WORK)/synth/$(1)/results.txt | tr '\n' ' ')"
endef

.PHONY: change-rtl bank-change-synth top-change-synth
change-rtl:
	$(change_check)
	rm -rf $(CHANGE_RTL)
	mkdir -p $(CHANGE_WORK)
	cp -a $(PROJECT_ROOT)/rtl $(CHANGE_RTL)
	patch -d $(CHANGE_WORK) -p1 --no-backup-if-mismatch --quiet < $(CHANGE_PATCH)

bank-change-synth: change-rtl
	$(call stage,$(CHANGE_WORK)/synth/dbc_bank.stamp,$(call change_sources,$(BANK_SOURCES)) \
	    $(PROJECT_ROOT)/constraints/dbc_bank.func.sdc $(TOOLS_DIR)/synth.tcl,$(synth_settings),\
	    mkdir -p $(CHANGE_WORK)/synth && $(call change_synth,dbc_bank,$(call change_sources,$(BANK_SOURCES)),))
	$(call change_synth_diff,dbc_bank,$(SYNTH_DIR)/dbc_bank)

top-change-synth: change-rtl
	$(call stage,$(CHANGE_WORK)/synth/inkberry_dbc.stamp,$(call change_sources,$(RTL_SOURCES)) \
	    $(PROJECT_ROOT)/constraints/inkberry_dbc.func.sdc $(TOOLS_DIR)/synth.tcl $(BANK_SLOW_VIEW),$(synth_settings),\
	    mkdir -p $(CHANGE_WORK)/synth && $(call change_synth,inkberry_dbc,$(call change_sources,$(RTL_SOURCES)),dbc_bank,$(BANK_SLOW_VIEW)))
	$(call change_synth_diff,inkberry_dbc,$(SYNTH_DIR)/inkberry_dbc)

# the change on the released routed database, then the flow's final report and GDS in a variant of its own
# $(1) flow command, $(2) base results, $(3) variant results, $(4) variant logs
change_stage = mkdir -p $(3) $(4) $(CHANGE_WORK)/stage \
    && cp $(2)/6_final.sdc $(3)/6_1_fill.sdc && cp $(2)/6_final.sdc $(3)/6_final.sdc \
    && { $(1) FLOW_VARIANT=$(CHANGE_NAME) run RUN_SCRIPT=$(CHANGE_SCRIPT) RUN_LOG_NAME_STEM=6_0_change \
        CHANGE_BASE=$(2)/6_final.odb CHANGE_FILE=$(CHANGE_FILE) CHANGE_WORK=$(CHANGE_WORK)/stage \
        CHANGE_OUT=$(3)/6_1_fill.odb CHANGE_CLOCK=clk > /dev/null \
        || { grep -E 'ERROR|FLW-09' $(4)/6_0_change.log; exit 1; }; } \
    && grep -E 'FLW-09(7[3-9])' $(4)/6_0_change.log \
    && { $(1) FLOW_VARIANT=$(CHANGE_NAME) do-6_report do-gds > $(4)/6_finish.log 2>&1 \
        || { tail -20 $(4)/6_finish.log; exit 1; }; }

# setup and hold of the base and the changed layout in both modes, at both corners, with the worst
# slack through each changed net
# $(1) results, $(2) mode, $(3) libraries of the slow corner, $(4) of the fast corner, $(5) SDC, $(6) report
change_timing = SLOW_LIBS="$(strip $(3))" FAST_LIBS="$(strip $(4))" DATABASE=$(strip $(1))/6_final.odb SDC=$(strip $(5)) \
    CLOCK_TREE=1 SPEF=$(strip $(1))/6_final.spef RC_SETTINGS=$(ASAP7)/setRC.tcl EXTRA_PATHS=$(CHANGE_PATHS) \
    CHANGE_NETS=$(CHANGE_WORK)/stage/changed_nets.txt \
    $(LAYPNR) -exit $(COMMON_FLOW)/timing.tcl > $(strip $(6)) 2>&1 || { tail -20 $(strip $(6)); exit 1; }

# $(1) base results, $(2) variant results, $(3) level, $(4) slow libraries, $(5) fast libraries
define change_timing_runs
	mkdir -p $(CHANGE_WORK)/timing
	$(foreach mode,func shift,$(foreach layout,base change,\
	    $(call change_timing,$(if $(filter base,$(layout)),$(1),$(2)),$(mode),$(4),$(5),\
	        $(PROJECT_ROOT)/constraints/$(3).$(mode).sdc,$(CHANGE_WORK)/timing/$(layout)_$(mode).txt)
	))
	@for mode in func shift; do for layout in base change; do \
	    echo "$$layout $$mode: $$(awk '/^corner/ {label = $$2 " " $$3} /^core_clk/ {printf "%s %s  ", label, $$2}' \
	        $(CHANGE_WORK)/timing/$${layout}_$$mode.txt)"; \
	done; done
	@for mode in func shift; do echo "changed nets, $$mode: base, then change"; \
	    join -a 2 -e absent -o 0,1.2,1.3,2.2,2.3 \
	        <(sed -n '/^changed net /s/^changed net //p' $(CHANGE_WORK)/timing/base_$$mode.txt | sort) \
	        <(sed -n '/^changed net /s/^changed net //p' $(CHANGE_WORK)/timing/change_$$mode.txt | sort) \
	    | column -t; done
endef

BANK_CHANGE_RESULTS = $(BANK_WORK)/results/asap7/dbc_bank/$(CHANGE_NAME)
BANK_CHANGE_LOGS = $(BANK_WORK)/logs/asap7/dbc_bank/$(CHANGE_NAME)
BANK_CHANGE_VIEWS = $(BUILD)/views/dbc_bank_$(CHANGE_NAME)

.PHONY: bank-change bank-change-timing bank-change-views
bank-change: bank-change-synth
	$(call stage,$(CHANGE_WORK)/bank_layout.stamp,$(BANK_RESULTS)/6_final.odb $(BANK_RESULTS)/6_final.sdc $(CHANGE_FILE) \
	    $(CHANGE_SCRIPT) $(BANK_SETTINGS),$(THREADS),$(call change_stage,$(BANK_ORFS),$(BANK_RESULTS),$(BANK_CHANGE_RESULTS),$(BANK_CHANGE_LOGS)))
	$(MAKE) --no-print-directory bank-change-timing bank-change-views CHANGE=$(CHANGE)

bank-change-timing:
	$(call change_timing_runs,$(BANK_RESULTS),$(BANK_CHANGE_RESULTS),dbc_bank,\
	    $(call cell_libs,SS,LVT SLVT) $(MACRO_LIBS),$(call cell_libs,FF,LVT SLVT) $(MACRO_LIBS))

# the changed bank's views, as bank-abstract writes the released bank's
bank_change_view = VIEW_CORNER=$(1) VIEW_LIBS="$(2) $(MACRO_LIBS)" VIEW_DATABASE=$(BANK_CHANGE_RESULTS)/6_final.odb \
    VIEW_SDC=$(PROJECT_ROOT)/constraints/dbc_bank.views.sdc VIEW_SPEF=$(BANK_CHANGE_RESULTS)/6_final.spef \
    VIEW_LIB=$(BANK_CHANGE_VIEWS)/dbc_bank_$(1).lib $(3) $(LAYPNR) -exit $(COMMON_FLOW)/views.tcl \
    > $(BANK_CHANGE_VIEWS)/$(1).log 2>&1
bank-change-views:
	rm -rf $(BANK_CHANGE_VIEWS)
	mkdir -p $(BANK_CHANGE_VIEWS)
	$(call bank_change_view,slow,$(call cell_libs,SS,LVT SLVT),VIEW_LEF=$(BANK_CHANGE_VIEWS)/dbc_bank.lef)
	$(call bank_change_view,typical,$(call cell_libs,TT,LVT SLVT),)
	$(call bank_change_view,fast,$(call cell_libs,FF,LVT SLVT),)
	cp $(BANK_CHANGE_RESULTS)/6_final.gds $(BANK_CHANGE_RESULTS)/6_final.v $(BANK_CHANGE_VIEWS)/
	@diff -q <(grep -v '^ *DESIGN\|^#' $(TOP_BANK_VIEWS)/dbc_bank.lef) <(grep -v '^ *DESIGN\|^#' $(BANK_CHANGE_VIEWS)/dbc_bank.lef) \
	    && echo "bank-change-views: abstract unchanged"
