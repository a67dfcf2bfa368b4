SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

include tools/tools.mk
include tools/top.mk
include tools/views.mk
-include tools/equiv.mk
-include tools/equiv16.mk
-include tools/mutant_proofs.mk
-include tools/bank16.mk
-include scripts/contract16.mk
-include tools/top16.mk
-include tools/views16.mk
-include scripts/checks.mk
-include scripts/checks16.mk
-include murphi/model.mk

SIGNOFF ?= signoff
SIGNOFF_OUT = build/signoff_runs
# RECORD=1 writes the whole runs' figures to runs/signoff.csv
RECORD ?=
whole_run = $(SIGNOFF) run signoff/$(1).toml -j 8 $(if $(RECORD),--record) --out build/signoff/$(1)

.PHONY: help bench mutants early signoff views-checks pin-tables bench16 mutants16 early16 signoff-16 views-checks16 \
    pin-tables16 floorplan-note16 check-floorplan-note16-fault

help:
	@echo "make bench      testbench runs and coverage of both levels under the sign-off command"
	@echo "make mutants    mutant runs of both levels"
	@echo "make early      constraints and taps of each placed level"
	@echo "make signoff    every level from a clean checkout to GDS, then the whole sign-off and the own scripts"
	@echo "make views      hand-off views of the block from the final layouts, read back once written"
	@echo "make views-checks  reset and scan simulations and equivalence on the hand-off netlists, and the views' faults"
	@echo "make pin-tables pin order tables of doc/integration.rst from the hand-off LEF"
	@echo "make model      the Murphi models (outside CI)"
	@echo "make bench16    testbench runs and coverage of both levels of the 16-bank derivative"
	@echo "make mutants16  mutant runs of both derivative levels"
	@echo "make early16    constraints and taps of each placed derivative level"
	@echo "make signoff-16 both derivative levels from a clean checkout to GDS and eco, then their whole sign-off, bank before top, and the own checks"
	@echo "                (RECORD=1 writes the whole runs' figures to runs/signoff.csv, for either)"
	@echo "make bank16-abstract, make top16-eco  the derivative's bank to its views, its top to the eco layout"
	@echo "make views16    hand-off views of the derivative under its level names, read back once written"
	@echo "                (VIEWS16_PARASITICS=flow takes the flow's extraction in place of the sign-off runs')"
	@echo "make views-checks16  reset and scan simulations, equivalence, the top's abstract against release 2.0's and the"
	@echo "                views' faults on the derivative's views"
	@echo "make unloaded-drivers16  the list of drivers without parasitics in doc/integration.rst, from the last read-back"
	@echo "make abstract-reference16 ABSTRACT16_RELEASE_LEF=...  the table of release 2.0's top abstract in tests/cases/"
	@echo "make check-views16-shared-cells  structures that the derivative's GDS shares with release 1.3's (make views), equal"
	@echo "make floorplan-note16  the derivative's pin order and floorplan tables in doc/integration.rst"

bench:
	$(SIGNOFF) run signoff/dbc_bank.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/dbc_bank.bench
	$(SIGNOFF) run signoff/inkberry_dbc.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/inkberry_dbc.bench

mutants:
	$(SIGNOFF) run signoff/dbc_bank.toml --only mutants -j $(THREADS) --out $(SIGNOFF_OUT)/dbc_bank.mutants
	$(SIGNOFF) run signoff/inkberry_dbc.toml --only mutants -j $(THREADS) --out $(SIGNOFF_OUT)/inkberry_dbc.mutants

# constraints and taps of each level on its placed database
early:
	$(SIGNOFF) run signoff/dbc_bank.toml --early $(BANK_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/dbc_bank.early
	$(SIGNOFF) run signoff/inkberry_dbc.toml --early $(TOP_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/inkberry_dbc.early

# every level from a clean build to GDS, the whole sign-off, bank before top, and the own scripts
signoff: bench
	$(MAKE) bank-abstract
	$(MAKE) top-eco
	$(call whole_run,dbc_bank)
	$(call whole_run,inkberry_dbc)
	$(MAKE) equiv checks check-faults check-flow-gate top-check
	$(MAKE) views views-checks

# pin order tables of the Chip Integration document, from the hand-off abstract
PIN_TABLES_LEF ?= $(VIEWS_DIR)/inkberry_dbc.lef
pin-tables:
	python3 scripts/pin_tables.py --lef $(PIN_TABLES_LEF) --doc doc/integration.rst

# the hand-off netlists in the own checks, and each check of the views on its bad input
views-checks: check-reset-x-views check-scan-views equiv-views check-views-gds-fault check-views-lef-fault \
    check-views-timing-fault check-views-spef-fault check-pin-tables-fault

# the 16-bank derivative
BANK16_FINAL = build/flow_bank16/results/asap7/dbc_bank/base
TOP16_FINAL = build/top16/results/asap7/inkberry_dbc
bench16:
	$(SIGNOFF) run signoff/dbc_bank16.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/dbc_bank16.bench
	$(SIGNOFF) run signoff/inkberry_dbc16.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/inkberry_dbc16.bench

mutants16:
	$(SIGNOFF) run signoff/dbc_bank16.toml --only mutants -j $(THREADS) --out $(SIGNOFF_OUT)/dbc_bank16.mutants
	$(SIGNOFF) run signoff/inkberry_dbc16.toml --only mutants -j $(THREADS) --out $(SIGNOFF_OUT)/inkberry_dbc16.mutants

early16:
	$(SIGNOFF) run signoff/dbc_bank16.toml --early $(BANK16_FINAL)/3_place.def --out $(SIGNOFF_OUT)/dbc_bank16.early
	$(SIGNOFF) run signoff/inkberry_dbc16.toml --early $(TOP16_FINAL)/base/3_place.def --out $(SIGNOFF_OUT)/inkberry_dbc16.early

signoff-16: bench16
	$(MAKE) bank16-abstract
	$(MAKE) top16-eco
	$(call whole_run,dbc_bank16)
	$(call whole_run,inkberry_dbc16)
	$(MAKE) equiv16 checks16 check-faults16 check-contract16 check-contract-view16 check-contract16-fault \
	    check-contract-view16-fault
	$(MAKE) views16 views-checks16 check-floorplan-note16-fault

views-checks16: check-reset-x-views16 check-scan-views16 equiv-views16 check-abstract16 check-views16-gds-fault \
    check-views16-lef-fault check-views16-timing-fault check-views16-spef-fault check-views16-names-fault \
    check-pin-tables16-fault check-views16-unloaded-fault check-views16-bank-lef-fault check-abstract16-fault

# the derivative's tables in the Chip Integration document, from its abstract, final layouts, whole sign-off runs and
# own checks
pin-tables16: views16
	python3 scripts/pin_tables.py --lef $(VIEWS16_DIR)/$(VIEWS16_TOP).lef --doc doc/integration.rst \
	    --section "$(PIN_TABLES16_SECTION)" --command "make pin-tables16" --listing "make views16"

# $(1) document, $(2) latency run
FLOORPLAN16_SECTION = 16-bank derivative floorplan
FLOORPLAN16_LATENCY ?= $(CHECKS16_SIGNOFF_TOP)/bench/run.test=latency.log
floorplan_note16 = python3 scripts/floorplan_note.py --doc $(1) --section "$(FLOORPLAN16_SECTION)" \
    --command "make floorplan-note16" --def $(VIEWS16_TOP_RESULTS)/6_final.def \
    --bank-def $(VIEWS16_BANK_RESULTS)/6_final.def --level-names $(VIEWS16_TOP) $(VIEWS16_BANK) \
    --tech-lef $(ASAP7)/lef/asap7_tech_1x_201209.lef --package rtl/dbc_pkg.sv $(addprefix --define ,$(checks16_defines)) \
    --latency '$(2)' --top-report $(CHECKS16_SIGNOFF_TOP)/report.json \
    --bank-report $(CHECKS16_SIGNOFF_BANK)/report.json --config signoff/inkberry_dbc16.toml \
    --bump-pitch $(call flow_setting,$(CHECKS16_TOP_CONFIG),BUMP_PITCH) \
    --bump-pad $(call flow_setting,$(CHECKS16_TOP_CONFIG),BUMP_PAD) --chains $(CHECKS16_WORK)/scan/chains.txt \
    --clock SS $(CHECKS16_WORK)/flat/clock_tree_func_slow.log --clock FF $(CHECKS16_WORK)/flat/clock_tree_func_fast.log

# the scan and clock tree checks run first, on the same layouts and whole runs as the tables
floorplan-note16: pin-tables16 check-scan16 check-clock-tree16
	$(call floorplan_note16,doc/integration.rst,$(FLOORPLAN16_LATENCY))

# a latency run of the 12-bank product must not fill the derivative's table
FLOORPLAN16_FAULT_WORK = $(CHECKS16_WORK)/floorplan_note_fault
check-floorplan-note16-fault:
	@mkdir -p $(FLOORPLAN16_FAULT_WORK)
	cp doc/integration.rst $(FLOORPLAN16_FAULT_WORK)/integration.rst
	$(call expect_failure,$(call floorplan_note16,$(FLOORPLAN16_FAULT_WORK)/integration.rst,$(FAULTS)/latency_slow_bank.log),\
	    $(FLOORPLAN16_FAULT_WORK)/run.log,check-floorplan-note16-fault,is a run of 12 banks)
