ifeq ($(origin signoff_results),undefined)
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/views.mk
endif
ifndef TOP16_FLOW
include $(TOOLS_DIR)/top16.mk
endif
ifeq ($(origin equiv16_defines),undefined)
include $(TOOLS_DIR)/equiv16.mk
endif

# Hand-off views of the 16-bank derivative. The released recipe writes them under the module names, which both
# products share, and the copies handed off carry the level names, so that the two products can stand in one
# library.
VIEWS16_TOP = inkberry_dbc16
VIEWS16_BANK = dbc_bank16
VIEWS16_NAMES = inkberry_dbc=$(VIEWS16_TOP) dbc_bank=$(VIEWS16_BANK)
VIEWS16_RELEASED = inkberry_dbc dbc_bank

# parasitics of the sign-off runs (signoff), or the flow's own extraction of the final layouts (flow), which CI has
VIEWS16_PARASITICS ?= signoff
VIEWS16_DIR ?= $(BUILD)/views/$(VIEWS16_TOP)$(if $(filter flow,$(VIEWS16_PARASITICS)),.flow)
VIEWS16_WORK ?= $(VIEWS16_DIR).work
VIEWS16_RAW = $(VIEWS16_WORK)/raw
VIEWS16_REFERENCE = $(VIEWS16_WORK)/reference
VIEWS16_TOP_RESULTS ?= $(call signoff_results,inkberry_dbc16)
VIEWS16_BANK_RESULTS ?= $(call signoff_results,dbc_bank16)
VIEWS16_BANK_VIEWS ?= $(TOP16_BANK_VIEWS)
VIEWS16_TOP_PARASITICS ?= $(BUILD)/signoff/inkberry_dbc16/parasitics
VIEWS16_BANK_PARASITICS ?= $(BUILD)/signoff/dbc_bank16/parasitics
views16_spef_signoff = VIEWS_TOP_PARASITICS=$(VIEWS16_TOP_PARASITICS) VIEWS_BANK_PARASITICS=$(VIEWS16_BANK_PARASITICS)
views16_spef_flow = $(foreach corner,$(VIEWS_CORNERS),VIEWS_TOP_SPEF_$(corner)=$(VIEWS16_TOP_RESULTS)/6_final.spef) \
    $(foreach corner,slow fast,VIEWS_BANK_SPEF_$(corner)=$(VIEWS16_BANK_RESULTS)/6_final.spef)
views16_spef = $(or $(views16_spef_$(VIEWS16_PARASITICS)),$(error VIEWS16_PARASITICS is signoff or flow))

views16_spef_sources = $(if $(filter flow,$(VIEWS16_PARASITICS)),$(VIEWS16_TOP_RESULTS)/6_final.spef and \
    $(VIEWS16_BANK_RESULTS)/6_final.spef,$(VIEWS16_TOP_PARASITICS) and $(VIEWS16_BANK_PARASITICS))

rename_views16 = python3 $(PROJECT_ROOT)/scripts/rename_views.py $(addprefix --name ,$(VIEWS16_NAMES))

.PHONY: views16 views-read16
views16:
	$(MAKE) --no-print-directory -f $(TOOLS_DIR)/views.mk views THREADS=$(THREADS) VIEWS_DIR=$(VIEWS16_RAW) \
	    VIEWS_WORK=$(VIEWS16_RAW).work VIEWS_TOP_RESULTS=$(VIEWS16_TOP_RESULTS) \
	    VIEWS_BANK_RESULTS=$(VIEWS16_BANK_RESULTS) VIEWS_BANK_VIEWS=$(VIEWS16_BANK_VIEWS) $(views16_spef)

	rm -rf $(VIEWS16_DIR) $(VIEWS16_REFERENCE)
	mkdir -p $(VIEWS16_REFERENCE)
	$(rename_views16) --folder $(VIEWS16_RAW) $(VIEWS16_DIR) \
	    --file $(VIEWS16_TOP_RESULTS)/6_final.def $(VIEWS16_REFERENCE)/$(VIEWS16_TOP).def \
	    --file $(VIEWS16_BANK_VIEWS)/dbc_bank.lef $(VIEWS16_REFERENCE)/$(VIEWS16_BANK).lef \
	    --file $(VIEWS16_BANK_VIEWS)/6_final.gds $(VIEWS16_REFERENCE)/$(VIEWS16_BANK).gds

	$(MAKE) --no-print-directory -f $(TOOLS_DIR)/views16.mk views-read16 VIEWS16_DIR=$(VIEWS16_DIR) \
	    VIEWS16_WORK=$(VIEWS16_WORK)
	@echo "views16: the $(VIEWS16_PARASITICS) parasitics, $(views16_spef_sources)"
	@cd $(VIEWS16_DIR) && for file in *; do \
	    printf '%-28s %11d  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-64); \
	done | tee $(VIEWS16_WORK)/views.txt

# the renamed views read back as the released ones are, against the layout under the level names, then their names
READ16_LEFS = $(filter-out %/dbc_bank.lef,$(READ_LEFS)) $(VIEWS16_REFERENCE)/$(VIEWS16_BANK).lef
# $(1) mode, $(2) corner
read_timing_views16 = READ_CELL_LIBS="$(call cell_libs,$(call kit_corner,$(2)),LVT SLVT) $(MACRO_LIBS)" \
    READ_TOP=$(VIEWS16_TOP) READ_BANK=$(VIEWS16_BANK) \
    READ_NETLISTS="$(VIEWS16_DIR)/$(VIEWS16_TOP).v $(VIEWS16_DIR)/$(VIEWS16_BANK).v" \
    READ_VIEW_LIBS="$(foreach corner,$(VIEWS_CORNERS),$(VIEWS16_DIR)/$(VIEWS16_TOP)_$(corner).lib)" \
    READ_SDC=$(VIEWS16_DIR)/$(VIEWS16_TOP).$(1).sdc READ_TOP_SPEF=$(VIEWS16_DIR)/$(VIEWS16_TOP)_$(2).spef \
    READ_BANK_SPEF=$(VIEWS16_DIR)/$(VIEWS16_BANK)_$(2).spef READ_WORK=$(VIEWS16_READ_WORK) READ_SESSION=$(1)_$(2) \
    sta -no_splash -exit $(PROJECT_ROOT)/scripts/read_timing_views.tcl > $(VIEWS16_READ_WORK)/read_$(1)_$(2).log 2>&1
VIEWS16_READ_WORK ?= $(VIEWS16_WORK)/read

views-read16:
	@mkdir -p $(VIEWS16_READ_WORK)
	python3 $(PROJECT_ROOT)/scripts/block_gds.py --gds $(VIEWS16_DIR)/$(VIEWS16_TOP).gds --bank $(VIEWS16_BANK) \
	    --bank-gds $(VIEWS16_REFERENCE)/$(VIEWS16_BANK).gds --def $(VIEWS16_REFERENCE)/$(VIEWS16_TOP).def
	READ_LEFS="$(READ16_LEFS)" READ_BLOCK_LEF=$(VIEWS16_DIR)/$(VIEWS16_TOP).lef \
	    READ_DEF=$(VIEWS16_REFERENCE)/$(VIEWS16_TOP).def $(OPENROAD) -no_splash -exit \
	    $(PROJECT_ROOT)/scripts/read_lef_view.tcl > $(VIEWS16_READ_WORK)/read_lef.log 2>&1 || true
	@sed -n '/^== views/,$$p' $(VIEWS16_READ_WORK)/read_lef.log | grep -E '^(abstract|Error)|ERROR' || true
	@sed -n '/^== views/,$$p' $(VIEWS16_READ_WORK)/read_lef.log | grep -q '^READ LEF PASS' \
	    || { echo "views-read16: the abstract fails, see $(VIEWS16_READ_WORK)/read_lef.log"; exit 1; }
	@$(foreach session,$(READ_SESSIONS),$(call read_timing_views16,$(firstword $(subst _, ,$(session))),$(lastword \
	    $(subst _, ,$(session)))) || true;)
	@for session in $(READ_SESSIONS); do \
	    log=$(VIEWS16_READ_WORK)/read_$$session.log; \
	    sed -n '/^== views/,$$p' $$log | grep -vE '^== views|^READ VIEWS PASS' | head -20; \
	    if sed -n '/^== views/,$$p' $$log | grep -qE '^(Warning|Error)'; then echo "views-read16: $$log warns"; exit 1; fi; \
	    grep -q '^READ VIEWS PASS' $$log || { echo "views-read16: $$log stops early"; exit 1; }; \
	done
	python3 $(PROJECT_ROOT)/scripts/view_names.py --views $(VIEWS16_DIR) --top $(VIEWS16_TOP) --bank $(VIEWS16_BANK) \
	    $(addprefix --released ,$(VIEWS16_RELEASED))
	python3 $(PROJECT_ROOT)/scripts/unloaded_drivers.py --doc $(UNLOADED16_DOC) --section "$(UNLOADED16_SECTION)" \
	    $(foreach session,$(READ_SESSIONS),--kinds $(VIEWS16_READ_WORK)/unloaded_$(session).txt)
	python3 $(PROJECT_ROOT)/scripts/abstract_blockage.py --lef $(VIEWS16_REFERENCE)/$(VIEWS16_BANK).lef

# Drivers without parasitics by kind, listed in the Chip Integration document. The read-back fails when the views
# differ from the list, so the list is written from the kinds of its last session files.
UNLOADED16_DOC ?= $(PROJECT_ROOT)/doc/integration.rst
UNLOADED16_SECTION = Drivers without parasitics

.PHONY: unloaded-drivers16
unloaded-drivers16:
	python3 $(PROJECT_ROOT)/scripts/unloaded_drivers.py --write --doc $(UNLOADED16_DOC) --section "$(UNLOADED16_SECTION)" \
	    $(foreach session,$(READ_SESSIONS),--kinds $(VIEWS16_READ_WORK)/unloaded_$(session).txt) \
	    --netlist $(VIEWS16_DIR)/$(VIEWS16_TOP).v --netlist $(VIEWS16_DIR)/$(VIEWS16_BANK).v

# the renamed netlists in the own checks and the equivalence with the RTL under the derivative's define
VIEWS16_NETLISTS = $(VIEWS16_DIR)/$(VIEWS16_TOP).v $(VIEWS16_DIR)/$(VIEWS16_BANK).v
VIEWS16_CHECKS_WORK = $(BUILD)/checks16/views$(if $(filter flow,$(VIEWS16_PARASITICS)),_flow)
views16_checks = $(MAKE) --no-print-directory -C $(PROJECT_ROOT) $(1) CHECKS_WORK=$(VIEWS16_CHECKS_WORK) \
    RTL_DEFINES="$(equiv16_defines)" $(2)

.PHONY: check-reset-x-views16 check-scan-views16 equiv-views16
check-reset-x-views16:
	$(call views16_checks,check-reset-x-netlist,RESET_X_NETLISTS="$(VIEWS16_NETLISTS)" \
	    RESET_X_OPTIONS="$(call sim_define,SCAN_ENABLE_LOW) $(call sim_define,RESET_X_TOP=$(VIEWS16_TOP))")

check-scan-views16:
	$(call views16_checks,check-scan,SCAN_NETLISTS="$(VIEWS16_NETLISTS)" SCAN_TOP=$(VIEWS16_TOP))

EQUIV_VIEWS16_WORK = $(EQUIV16_WORK)/views$(if $(filter flow,$(VIEWS16_PARASITICS)),_flow)
equiv-views16:
	$(call equiv_run,dbc_bank,$(BANK_SOURCES),$(VIEWS16_DIR)/$(VIEWS16_BANK).v,,$(EQUIV_VIEWS16_WORK)/$(VIEWS16_BANK),\
	    $(SYNTH_DIR)/dbc_bank16,$(equiv16_defines),dbc_bank=$(VIEWS16_BANK))
	$(call equiv_run,inkberry_dbc,$(RTL_SOURCES),$(VIEWS16_DIR)/$(VIEWS16_TOP).v,dbc_bank,$(EQUIV_VIEWS16_WORK)/$(VIEWS16_TOP),\
	    $(SYNTH_DIR)/inkberry_dbc16/inkberry_dbc,$(equiv16_defines),$(VIEWS16_NAMES))

# Bad inputs, one for each check of the views: the bank's GDS without its wires, a pin of the abstract on another
# layer, a timing view with an input turned output, the top's clock root without parasitics, receive bits swapped
# on the east edge, and the bank of g_bank[5] left under its released name in the top's netlist. Each copy links
# every view but the edited one.
VIEWS16_FAULT_WORK = $(VIEWS16_WORK)/faults
PIN_TABLES16_SECTION ?= 16-bank derivative pin order
views16_fault_read = $(MAKE) --no-print-directory -f $(TOOLS_DIR)/views16.mk views-read16 \
    VIEWS16_DIR=$(VIEWS16_FAULT_WORK)/$(1) VIEWS16_WORK=$(VIEWS16_WORK) VIEWS16_READ_WORK=$(VIEWS16_FAULT_WORK)/$(1).work
check-views16-%-fault: VIEWS_DIR = $(VIEWS16_DIR)
check-views16-%-fault: VIEWS_FAULT_WORK = $(VIEWS16_FAULT_WORK)

.PHONY: check-views16-gds-fault check-views16-lef-fault check-views16-timing-fault check-views16-spef-fault \
    check-views16-names-fault check-pin-tables16-fault check-views16-unloaded-fault check-views16-bank-lef-fault
# the released fault on the views under the module names leaves its edited bank GDS for the renamed views
check-views16-gds-fault:
	$(MAKE) --no-print-directory -C $(PROJECT_ROOT) check-views-gds-fault VIEWS_DIR=$(VIEWS16_RAW) \
	    VIEWS_BANK_VIEWS=$(VIEWS16_BANK_VIEWS) VIEWS_TOP_RESULTS=$(VIEWS16_TOP_RESULTS) \
	    VIEWS_FAULT_WORK=$(VIEWS16_FAULT_WORK)/raw
	$(rename_views16) --file $(VIEWS16_FAULT_WORK)/raw/dbc_bank_edited.gds $(VIEWS16_FAULT_WORK)/$(VIEWS16_BANK)_edited.gds
	$(call expect_failure,python3 $(PROJECT_ROOT)/scripts/block_gds.py --gds $(VIEWS16_DIR)/$(VIEWS16_TOP).gds \
	    --bank $(VIEWS16_BANK) --bank-gds $(VIEWS16_FAULT_WORK)/$(VIEWS16_BANK)_edited.gds \
	    --def $(VIEWS16_REFERENCE)/$(VIEWS16_TOP).def,$(VIEWS16_FAULT_WORK)/gds.log,check-views16-gds-fault,differs from)

check-views16-lef-fault:
	$(call views_fault_copy,lef,abstract_pin_layer.sed,$(VIEWS16_TOP).lef)
	$(call expect_failure,$(call views16_fault_read,lef),$(VIEWS16_FAULT_WORK)/lef.log,check-views16-lef-fault,has other shapes)

check-views16-timing-fault:
	$(call views_fault_copy,timing,timing_view_direction.sed,$(VIEWS16_TOP)_slow.lib)
	$(call expect_failure,$(call views16_fault_read,timing),$(VIEWS16_FAULT_WORK)/timing.log,check-views16-timing-fault,\
	    is output in)

check-views16-spef-fault:
	$(call views_fault_copy,spef,spef_clock_root_dropped.sed,$(VIEWS16_TOP)_slow.spef)
	$(call expect_failure,$(call views16_fault_read,spef),$(VIEWS16_FAULT_WORK)/spef.log,check-views16-spef-fault,\
	    has no parasitics)

check-views16-names-fault:
	$(call views_fault_copy,names,views16_bank_master_kept.sed,$(VIEWS16_TOP).v)
	$(call expect_failure,python3 $(PROJECT_ROOT)/scripts/view_names.py --views $(VIEWS16_FAULT_WORK)/names \
	    --top $(VIEWS16_TOP) --bank $(VIEWS16_BANK) $(addprefix --released ,$(VIEWS16_RELEASED)),\
	    $(VIEWS16_FAULT_WORK)/names.log,check-views16-names-fault,g_bank.5..u_bank keeps the released name dbc_bank)

# a spare tie cell of the top left out of its netlist
check-views16-unloaded-fault:
	$(call views_fault_copy,unloaded,views16_spare_removed.sed,$(VIEWS16_TOP).v)
	$(call expect_failure,$(call views16_fault_read,unloaded),$(VIEWS16_FAULT_WORK)/unloaded.log,check-views16-unloaded-fault,\
	    spare TIEHIx1_ASAP7_75t_L H unconnected: )

# the bank's abstract blocked on M6 over its whole outline, as the released abstract step writes it
check-views16-bank-lef-fault:
	@mkdir -p $(VIEWS16_FAULT_WORK)
	sed -f $(FAULTS)/bank16_m6_blocked.sed $(VIEWS16_REFERENCE)/$(VIEWS16_BANK).lef > $(VIEWS16_FAULT_WORK)/bank_m6_blocked.lef
	! cmp -s $(VIEWS16_REFERENCE)/$(VIEWS16_BANK).lef $(VIEWS16_FAULT_WORK)/bank_m6_blocked.lef
	$(call expect_failure,python3 $(PROJECT_ROOT)/scripts/abstract_blockage.py --lef $(VIEWS16_FAULT_WORK)/bank_m6_blocked.lef,\
	    $(VIEWS16_FAULT_WORK)/bank_lef.log,check-views16-bank-lef-fault,M6 is blocked beyond its supply pins)

check-pin-tables16-fault:
	@mkdir -p $(VIEWS16_FAULT_WORK)
	sed -f $(FAULTS)/pin_order_swapped.sed $(VIEWS16_DIR)/$(VIEWS16_TOP).lef > $(VIEWS16_FAULT_WORK)/swapped.lef
	! cmp -s $(VIEWS16_DIR)/$(VIEWS16_TOP).lef $(VIEWS16_FAULT_WORK)/swapped.lef
	cp $(PROJECT_ROOT)/doc/integration.rst $(VIEWS16_FAULT_WORK)/integration.rst
	$(call expect_failure,python3 $(PROJECT_ROOT)/scripts/pin_tables.py --lef $(VIEWS16_FAULT_WORK)/swapped.lef \
	    --doc $(VIEWS16_FAULT_WORK)/integration.rst --section "$(PIN_TABLES16_SECTION)",\
	    $(VIEWS16_FAULT_WORK)/pin_tables.log,check-pin-tables16-fault,bit order)

# The derivative top's abstract against release 2.0's: outline, and every pin's layer, place and order along its
# edge. The Chip Integration pin tables written from the same abstract must read as they stand.
ABSTRACT16_REFERENCE = $(FAULTS)/inkberry_dbc16_pins_2_0.txt
ABSTRACT16_LEF ?= $(VIEWS16_DIR)/$(VIEWS16_TOP).lef
ABSTRACT16_WORK = $(VIEWS16_WORK)/abstract
pin_tables16 = python3 $(PROJECT_ROOT)/scripts/pin_tables.py --lef $(1) --doc $(2) --section "$(PIN_TABLES16_SECTION)" \
    --command "make pin-tables16" --listing "make views16"
digest_masked = sed -E 's/SHA-256 begins [0-9a-f]{16},/SHA-256 begins <digest>,/' $(1)
# $(1) abstract, $(2) work folder
abstract16_table = python3 $(PROJECT_ROOT)/scripts/abstract_pins.py --lef $(1) --reference $(ABSTRACT16_REFERENCE)
abstract16_doc = (mkdir -p $(2) && cp $(PROJECT_ROOT)/doc/integration.rst $(2)/integration.rst \
    && $(call pin_tables16,$(1),$(2)/integration.rst) \
    && { diff <($(call digest_masked,$(PROJECT_ROOT)/doc/integration.rst)) <($(call digest_masked,$(2)/integration.rst)) \
    || { echo "the pin tables written from $(1) differ from section $(PIN_TABLES16_SECTION)"; false; }; })

.PHONY: check-abstract16 check-abstract16-fault abstract-reference16
check-abstract16:
	$(call abstract16_table,$(ABSTRACT16_LEF))
	$(call abstract16_doc,$(ABSTRACT16_LEF),$(ABSTRACT16_WORK))
	@echo "check-abstract16: section $(PIN_TABLES16_SECTION) reads as written from $(ABSTRACT16_LEF)"

# rx_in_data[0] one M6 track higher on the west edge
check-abstract16-fault:
	@mkdir -p $(VIEWS16_FAULT_WORK)
	sed -f $(FAULTS)/abstract16_pin_moved.sed $(ABSTRACT16_LEF) > $(VIEWS16_FAULT_WORK)/pin_moved.lef
	! cmp -s $(ABSTRACT16_LEF) $(VIEWS16_FAULT_WORK)/pin_moved.lef
	$(call expect_failure,$(call abstract16_table,$(VIEWS16_FAULT_WORK)/pin_moved.lef),\
	    $(VIEWS16_FAULT_WORK)/pin_moved.log,check-abstract16-fault,rx_in_data.0. is INPUT SIGNAL M6 0 7.808)
	$(call expect_failure,$(call abstract16_doc,$(VIEWS16_FAULT_WORK)/pin_moved.lef,$(VIEWS16_FAULT_WORK)/pin_moved),\
	    $(VIEWS16_FAULT_WORK)/pin_moved_tables.log,check-abstract16-fault (pin tables),differ from section)

# The reference is written once from release 2.0's abstract (make views16 at commit 41e71cc), which
# ABSTRACT16_RELEASE_LEF names.
abstract-reference16:
	test -s "$(ABSTRACT16_RELEASE_LEF)" || { echo "abstract-reference16: set ABSTRACT16_RELEASE_LEF"; exit 1; }
	python3 $(PROJECT_ROOT)/scripts/abstract_pins.py --lef $(ABSTRACT16_RELEASE_LEF) --write $(ABSTRACT16_REFERENCE) \
	    --command "make abstract-reference16" --source "release 2.0's abstract of commit 41e71cc (make views16)"

# The kit's cells, the RAM macros and the flow's vias keep their names in both products, so every structure that
# the derivative's GDS shares with release 1.3's must be the same. This needs release 1.3's views (make views).
VIEWS16_RELEASED_GDS ?= $(VIEWS_DIR)/inkberry_dbc.gds
view_names16 = python3 $(PROJECT_ROOT)/scripts/view_names.py --views $(VIEWS16_DIR) --top $(VIEWS16_TOP) \
    --bank $(VIEWS16_BANK) $(addprefix --released ,$(VIEWS16_RELEASED)) --other-gds $(1)

.PHONY: check-views16-shared-cells check-views16-shared-cells-fault
check-views16-shared-cells:
	$(call view_names16,$(VIEWS16_RELEASED_GDS))

# the derivative bank's own GDS with one layer of VIA_VIA12 changed stands for the other product
check-views16-shared-cells-fault:
	@mkdir -p $(VIEWS16_FAULT_WORK)
	strm2gdstxt $(VIEWS16_BANK_VIEWS)/6_final.gds $(VIEWS16_FAULT_WORK)/shared.txt
	sed -f $(FAULTS)/views16_shared_via_changed.sed $(VIEWS16_FAULT_WORK)/shared.txt > $(VIEWS16_FAULT_WORK)/shared_edited.txt
	! cmp -s $(VIEWS16_FAULT_WORK)/shared.txt $(VIEWS16_FAULT_WORK)/shared_edited.txt
	strm2gds $(VIEWS16_FAULT_WORK)/shared_edited.txt $(VIEWS16_FAULT_WORK)/shared_edited.gds
	$(call expect_failure,$(call view_names16,$(VIEWS16_FAULT_WORK)/shared_edited.gds),\
	    $(VIEWS16_FAULT_WORK)/shared.log,check-views16-shared-cells-fault,structure VIA_VIA12 differs)
