ifndef TOP_FLOW
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/top.mk
endif

# These changes apply to a top built from release 1.2's RTL, which is rtl/ of release 1.3 with the release
# change taken back. The copy is replaced only when its content changes, and the patch must take back exactly.
# The Makefile no longer includes this file, since the layouts are built from rtl/.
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


# metal-only changes on the base routed databases: CHANGE names a case without its suffixes, CHANGE.patch
# against release 1.2's RTL and the change file CHANGE.tcl
CHANGE ?=
CHANGE_NAME = $(notdir $(CHANGE))
CHANGE_PATCH = $(PROJECT_ROOT)/$(CHANGE).patch
CHANGE_FILE = $(PROJECT_ROOT)/$(CHANGE).tcl
CHANGE_WORK = $(BUILD)/change/$(CHANGE_NAME)
CHANGE_RTL = $(CHANGE_WORK)/rtl
CHANGE_SCRIPT = $(COMMON_FLOW)/metal_change.tcl
CHANGE_PATHS = $(COMMON_FLOW)/change_paths.tcl
CHANGE_NETS = $(CHANGE_WORK)/stage/changed_nets.txt
CHANGE_TIMING ?= timing
CHANGE_BASE_SPEF ?=
CHANGE_SPEF ?=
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
# the copy is replaced only when its content changes, since sign-off runs read it
change-rtl: base-rtl
	$(change_check)
	rm -rf $(CHANGE_WORK)/patched
	mkdir -p $(CHANGE_WORK)/patched
	cp -a $(BASE_RTL) $(CHANGE_WORK)/patched/rtl
	patch -d $(CHANGE_WORK)/patched -p1 --no-backup-if-mismatch --quiet < $(CHANGE_PATCH)
	diff -rq $(CHANGE_WORK)/patched/rtl $(CHANGE_RTL) > /dev/null 2>&1 \
	    || { rm -rf $(CHANGE_RTL) && mv $(CHANGE_WORK)/patched/rtl $(CHANGE_RTL); }
	rm -rf $(CHANGE_WORK)/patched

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
# slack through each changed net and through the pins of CHANGE_PINS
# (the flow's extraction, or CHANGE_BASE_SPEF and CHANGE_SPEF, such as a sign-off run's parasitics/SS.spef)
# $(1) results, $(2) slow libraries, $(3) fast libraries, $(4) SDC, $(5) report, $(6) parasitics
change_timing = SLOW_LIBS="$(strip $(2))" FAST_LIBS="$(strip $(3))" DATABASE=$(strip $(1))/6_final.odb SDC=$(strip $(4)) \
    CLOCK_TREE=1 SPEF=$(or $(strip $(6)),$(strip $(1))/6_final.spef) RC_SETTINGS=$(ASAP7)/setRC.tcl EXTRA_PATHS=$(CHANGE_PATHS) \
    CHANGE_NETS=$(CHANGE_NETS) CHANGE_PINS="$(CHANGE_PINS)" \
    $(LAYPNR) -exit $(COMMON_FLOW)/timing.tcl > $(strip $(5)) 2>&1 || { tail -20 $(strip $(5)); exit 1; }

# $(1) level, $(2) timing folder, $(3) base results, $(4) and $(5) its slow and fast libraries, $(6) changed results,
# $(7) and $(8) its libraries
define change_timing_runs
	mkdir -p $(2)
	$(foreach mode,func shift,\
	    $(call change_timing,$(3),$(4),$(5),$(PROJECT_ROOT)/constraints/$(1).$(mode).sdc,$(2)/base_$(mode).txt,$(CHANGE_BASE_SPEF))
	    $(call change_timing,$(6),$(7),$(8),$(PROJECT_ROOT)/constraints/$(1).$(mode).sdc,$(2)/change_$(mode).txt,$(CHANGE_SPEF))
	)
	@for mode in func shift; do for layout in base change; do \
	    echo "$$layout $$mode: $$(awk '/^corner/ {label = $$2 " " $$3} /^core_clk/ {printf "%s %s  ", label, $$2}' \
	        $(2)/$${layout}_$$mode.txt)"; \
	done; done
	@for mode in func shift; do echo "changed paths, $$mode: setup and hold of the base, then of the change"; \
	    join -a 2 -e absent -o 0,1.2,1.3,2.2,2.3 \
	        <(sed -n '/^changed /s/^changed //p' $(2)/base_$$mode.txt | sort) \
	        <(sed -n '/^changed /s/^changed //p' $(2)/change_$$mode.txt | sort) \
	    | column -t; done
endef

BANK_CHANGE_RESULTS = $(BANK_WORK)/results/asap7/dbc_bank/$(CHANGE_NAME)
BANK_CHANGE_LOGS = $(BANK_WORK)/logs/asap7/dbc_bank/$(CHANGE_NAME)
BANK_CHANGE_VIEWS = $(BUILD)/views/dbc_bank_$(CHANGE_NAME)
BANK_TIMING_SLOW = $(call cell_libs,SS,LVT SLVT) $(MACRO_LIBS)
BANK_TIMING_FAST = $(call cell_libs,FF,LVT SLVT) $(MACRO_LIBS)

.PHONY: bank-change bank-change-timing bank-change-views bank-change-fault
bank-change: bank-change-synth
	$(call stage,$(CHANGE_WORK)/bank_layout.stamp,$(BANK_RESULTS)/6_final.odb $(BANK_RESULTS)/6_final.sdc $(CHANGE_FILE) \
	    $(CHANGE_SCRIPT) $(BANK_SETTINGS),$(THREADS),$(call change_stage,$(BANK_ORFS),$(BANK_RESULTS),$(BANK_CHANGE_RESULTS),$(BANK_CHANGE_LOGS)))
	$(MAKE) --no-print-directory bank-change-timing bank-change-views CHANGE=$(CHANGE)

# the stage's own checks on a bad change file, which also removes an untouched net's wires and moves a spare
BANK_CHANGE_FAULT = tests/cases/rehearsal_key_refusal
bank-change-fault:
	@mkdir -p $(BUILD)/change
	@if $(MAKE) --no-print-directory bank-change CHANGE=$(BANK_CHANGE_FAULT)_fault CHANGE_PATCH=$(PROJECT_ROOT)/$(BANK_CHANGE_FAULT).patch \
	    > $(BUILD)/change/bank_change_fault.log 2>&1; then echo "bank-change-fault: passed on a deliberate bad input"; exit 1; fi
	@grep -m1 'FLW-0978.*1 other nets moved,.*1 cells moved' $(BUILD)/change/bank_change_fault.log \
	    || { tail -20 $(BUILD)/change/bank_change_fault.log; echo "bank-change-fault: failed, but not on the moved net and cell"; exit 1; }
	@echo "bank-change-fault: failed as expected"

bank-change-timing:
	$(call change_timing_runs,dbc_bank,$(CHANGE_WORK)/$(CHANGE_TIMING),$(BANK_RESULTS),$(BANK_TIMING_SLOW),$(BANK_TIMING_FAST),\
	    $(BANK_CHANGE_RESULTS),$(BANK_TIMING_SLOW),$(BANK_TIMING_FAST))

# the changed bank's views, as bank-abstract writes the released bank's
bank_change_view = VIEW_CORNER=$(1) VIEW_LIBS="$(2) $(MACRO_LIBS)" VIEW_DATABASE=$(BANK_CHANGE_RESULTS)/6_final.odb \
    VIEW_SDC=$(PROJECT_ROOT)/constraints/dbc_bank.views.sdc VIEW_SPEF=$(BANK_CHANGE_RESULTS)/6_final.spef \
    VIEW_LIB=$(BANK_CHANGE_VIEWS)/dbc_bank_$(1).lib $(3) $(LAYPNR) -exit $(COMMON_FLOW)/views.tcl \
    > $(BANK_CHANGE_VIEWS)/$(1).log 2>&1
bank_views_inputs = $(BANK_CHANGE_RESULTS)/6_final.odb $(BANK_CHANGE_RESULTS)/6_final.spef $(BANK_CHANGE_RESULTS)/6_final.gds \
    $(COMMON_FLOW)/views.tcl $(PROJECT_ROOT)/constraints/dbc_bank.views.sdc
bank-change-views:
	$(call stage,$(CHANGE_WORK)/bank_views.stamp,$(bank_views_inputs),$(BANK_TIMING_SLOW),\
	    rm -rf $(BANK_CHANGE_VIEWS) && mkdir -p $(BANK_CHANGE_VIEWS) \
	    && $(call bank_change_view,slow,$(call cell_libs,SS,LVT SLVT),VIEW_LEF=$(BANK_CHANGE_VIEWS)/dbc_bank.lef) \
	    && $(call bank_change_view,typical,$(call cell_libs,TT,LVT SLVT),) \
	    && $(call bank_change_view,fast,$(call cell_libs,FF,LVT SLVT),) \
	    && cp $(BANK_CHANGE_RESULTS)/6_final.gds $(BANK_CHANGE_RESULTS)/6_final.v $(BANK_CHANGE_VIEWS)/)
	@diff -q <(grep -v '^ *DESIGN\|^#' $(TOP_BANK_VIEWS)/dbc_bank.lef) <(grep -v '^ *DESIGN\|^#' $(BANK_CHANGE_VIEWS)/dbc_bank.lef) \
	    && echo "bank-change-views: abstract unchanged"

# the released top with a changed bank: the top's own database as released, its finishing steps run again in
# a variant of its own (final report and DEF, and the GDS merged with the changed bank's), and the top timed on
# the changed bank's views; CHANGE names the bank's change
TOP_CHANGE_BASE ?= $(TOP_ECO_RESULTS)
TOP_WITH_BANK = bank_$(CHANGE_NAME)
TOP_WITH_BANK_RESULTS = $(TOP_WORK)/results/asap7/inkberry_dbc/$(TOP_WITH_BANK)
TOP_WITH_BANK_LOGS = $(TOP_WORK)/logs/asap7/inkberry_dbc/$(TOP_WITH_BANK)
top_timing_libs = $(call cell_libs,$(1),LVT SLVT) $(2)/dbc_bank_$(if $(filter SS,$(1)),slow,fast).lib

.PHONY: top-with-bank-change top-with-bank-change-timing top-with-bank-change-flat
top-with-bank-change: TOP_BANK_VIEWS = $(BANK_CHANGE_VIEWS)
top-with-bank-change:
	$(change_check)
	test -s $(BANK_CHANGE_VIEWS)/dbc_bank_slow.lib || { echo "top-with-bank-change: run make bank-change first"; exit 1; }
	rm -rf $(TOP_WITH_BANK_RESULTS) $(TOP_WITH_BANK_LOGS)
	mkdir -p $(TOP_WITH_BANK_RESULTS) $(TOP_WITH_BANK_LOGS)
	cp -a $(addprefix $(TOP_CHANGE_BASE)/,6_1_fill.odb 6_1_fill.sdc 6_final.sdc) $(TOP_WITH_BANK_RESULTS)/
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_WITH_BANK) do-6_report do-gds \
	    > $(TOP_WITH_BANK_LOGS)/6_finish.log 2>&1 || { tail -20 $(TOP_WITH_BANK_LOGS)/6_finish.log; exit 1; }
	@diff -q <(grep -v '^#' $(TOP_CHANGE_BASE)/6_final.def) <(grep -v '^#' $(TOP_WITH_BANK_RESULTS)/6_final.def) \
	    && echo "top-with-bank-change: DEF as released"
	$(MAKE) --no-print-directory top-with-bank-change-timing CHANGE=$(CHANGE)

# the top's own nets are as released, so only paths through the changed bank's pins are listed
top-with-bank-change-timing: CHANGE_NETS = /dev/null
top-with-bank-change-timing: CHANGE_PINS ?= g_bank*/cmd_status* g_bank*/cmd_done
top-with-bank-change-timing:
	$(call change_timing_runs,inkberry_dbc,$(CHANGE_WORK)/top_$(CHANGE_TIMING),\
	    $(TOP_CHANGE_BASE),$(call top_timing_libs,SS,$(TOP_BANK_VIEWS)),$(call top_timing_libs,FF,$(TOP_BANK_VIEWS)),\
	    $(TOP_WITH_BANK_RESULTS),$(call top_timing_libs,SS,$(BANK_CHANGE_VIEWS)),$(call top_timing_libs,FF,$(BANK_CHANGE_VIEWS)))

# flat timing across both levels, base and changed bank, with the parasitics of the sign-off runs
# FLAT_BASE_TOP_RUN and FLAT_BASE_BANK_RUN (the released layouts), FLAT_TOP_RUN and FLAT_BANK_RUN (the change)
FLAT_BASE_TOP_RUN ?= $(BUILD)/signoff/inkberry_dbc
FLAT_BASE_BANK_RUN ?= $(BUILD)/signoff/dbc_bank
FLAT_TOP_RUN ?= $(BUILD)/signoff_runs/$(TOP_WITH_BANK)
FLAT_BANK_RUN ?= $(BUILD)/signoff_runs/$(CHANGE_NAME)
flat_change = $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/scripts/checks.mk check-flat-timing \
    FLAT_WORK=$(CHANGE_WORK)/flat_$(1) FLAT_TOP_NETLIST=$(2)/6_final.v FLAT_BANK_NETLIST=$(3)/6_final.v \
    FLAT_TOP_PARASITICS=$(4)/parasitics FLAT_BANK_PARASITICS=$(5)/parasitics > $(CHANGE_WORK)/flat_$(1).log 2>&1 \
    || { tail -30 $(CHANGE_WORK)/flat_$(1).log; exit 1; }
top-with-bank-change-flat:
	$(call flat_change,base,$(TOP_CHANGE_BASE),$(BANK_RESULTS),$(FLAT_BASE_TOP_RUN),$(FLAT_BASE_BANK_RUN))
	$(call flat_change,change,$(TOP_WITH_BANK_RESULTS),$(BANK_CHANGE_RESULTS),$(FLAT_TOP_RUN),$(FLAT_BANK_RUN))
	@for layout in base change; do echo "$$layout:"; grep -E '^(== |FLAT|setup|hold|worst)' $(CHANGE_WORK)/flat_$$layout.log; done

# a metal-only change of the released top, with the released bank
TOP_CHANGE_RESULTS = $(TOP_WORK)/results/asap7/inkberry_dbc/$(CHANGE_NAME)
TOP_CHANGE_LOGS = $(TOP_WORK)/logs/asap7/inkberry_dbc/$(CHANGE_NAME)

.PHONY: top-change top-change-timing
top-change: top-change-synth
	$(call stage,$(CHANGE_WORK)/top_layout.stamp,$(TOP_CHANGE_BASE)/6_final.odb $(TOP_CHANGE_BASE)/6_final.sdc $(CHANGE_FILE) \
	    $(CHANGE_SCRIPT) $(TOP_SETTINGS) $(TOP_BANK_VIEWS)/6_final.gds,$(THREADS) $(TOP_BANK),\
	    $(call change_stage,$(TOP_ORFS),$(TOP_CHANGE_BASE),$(TOP_CHANGE_RESULTS),$(TOP_CHANGE_LOGS)))
	$(MAKE) --no-print-directory top-change-timing CHANGE=$(CHANGE)

top-change-timing:
	$(call change_timing_runs,inkberry_dbc,$(CHANGE_WORK)/$(CHANGE_TIMING),\
	    $(TOP_CHANGE_BASE),$(call top_timing_libs,SS,$(TOP_BANK_VIEWS)),$(call top_timing_libs,FF,$(TOP_BANK_VIEWS)),\
	    $(TOP_CHANGE_RESULTS),$(call top_timing_libs,SS,$(TOP_BANK_VIEWS)),$(call top_timing_libs,FF,$(TOP_BANK_VIEWS)))

# release 1.3: the release change on the base top, whose RTL must be rtl/ as it stands
.PHONY: top-release
top-release:
	$(MAKE) --no-print-directory top-change CHANGE=$(RELEASE_CHANGE)
	diff -r $(PROJECT_ROOT)/rtl $(BUILD)/change/$(notdir $(RELEASE_CHANGE))/rtl
	@echo "top-release: $(RELEASE_CHANGE) on the base top, its RTL equal to rtl/"
