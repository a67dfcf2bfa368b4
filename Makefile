SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

include tools/tools.mk
include tools/top.mk
-include tools/equiv.mk
-include scripts/checks.mk
-include murphi/model.mk

SIGNOFF ?= signoff
SIGNOFF_OUT = build/signoff_runs

.PHONY: help bench mutants early signoff

help:
	@echo "make bench      testbench runs of both levels under the sign-off command"
	@echo "make mutants    mutant runs of both levels"
	@echo "make early      constraints and taps of each placed level"
	@echo "make signoff    every level from a clean checkout to GDS, then the whole sign-off and the own scripts"
	@echo "make model      the Murphi models (outside CI)"

bench:
	$(SIGNOFF) run signoff/dbc_bank.toml --only lock,design,bench --out $(SIGNOFF_OUT)/dbc_bank.bench
	$(SIGNOFF) run signoff/inkberry_dbc.toml --only lock,design,bench --out $(SIGNOFF_OUT)/inkberry_dbc.bench

mutants:
	$(SIGNOFF) run signoff/dbc_bank.toml --only mutants -j $(THREADS) --out $(SIGNOFF_OUT)/dbc_bank.mutants
	$(SIGNOFF) run signoff/inkberry_dbc.toml --only mutants -j $(THREADS) --out $(SIGNOFF_OUT)/inkberry_dbc.mutants

# constraints and taps of each level on its placed database
early:
	$(SIGNOFF) run signoff/dbc_bank.toml --early $(BANK_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/dbc_bank.early
	$(SIGNOFF) run signoff/inkberry_dbc.toml --early $(TOP_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/inkberry_dbc.early

# every level from a clean build to GDS, then the whole sign-off, bank before top, and the own scripts
signoff: bench
	$(MAKE) bank-abstract
	$(MAKE) top-final
	$(SIGNOFF) run signoff/dbc_bank.toml -j 8 --out build/signoff/dbc_bank
	$(SIGNOFF) run signoff/inkberry_dbc.toml -j 8 --out build/signoff/inkberry_dbc
	$(MAKE) equiv checks check-faults check-flow-gate top-check
