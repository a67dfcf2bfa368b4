ifndef TOOLS_DIR
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/tools.mk
endif

# equivalence of each level's last netlist with the RTL, scan_en held at 0
EQUIV_WORK = $(realpath $(BUILD))/checks/equiv
EQUIV_CELL_LIBS = $(call cell_libs,SS,LVT SLVT) $(MACRO_LIBS)
EQUIV_BUDGET_S ?= 1800
EQUIV_BANK_NETLIST ?= $(firstword $(wildcard $(BANK_RESULTS)/6_final.v) $(SYNTH_DIR)/dbc_bank/dbc_bank.v)
EQUIV_TOP_NETLIST ?= $(firstword $(wildcard $(TOP_ECO_RESULTS)/6_final.v) $(SYNTH_DIR)/inkberry_dbc/inkberry_dbc.v)
EQUIV_TOP_SOURCES = $(RTL_SOURCES)
NETLIST_EDIT ?=

netlist_name = $(or $(patsubst $(1)=%,%,$(filter $(1)=%,$(2))),$(1))
# A black box takes the netlist's name in the reference as well, because the tool pairs boxes by their module.
renamed_box = -e 's/^\( *\)$(word 1,$(subst =, ,$(1))) /\1$(word 2,$(subst =, ,$(1))) /' \
    -e 's/^module $(word 1,$(subst =, ,$(1)))\b/module $(word 2,$(subst =, ,$(1)))/'

# $(1) top, $(2) sources, $(3) netlist, $(4) black boxes, $(5) work folder, $(6) synthesis folder of the sources,
# $(7) defines of the sources, $(8) the netlist's names for the top and the black boxes where they differ from the
# RTL's, as RTL=NETLIST pairs
# eqcheck refuses paths through symbolic links and inputs in its own folder, so it runs in the real
# folder with every input copied one level below.
define equiv_run
	@rm -rf $(5) && mkdir -p $(5)/in
	cd $(5) && $(GATESYN) ref --top $(1) $(addprefix --lib ,$(EQUIV_CELL_LIBS)) $(addprefix --blackbox ,$(4)) \
	    $(addprefix -D ,$(7)) --remove-port scan_out -o in/ref.v $(2) > ref.log 2>&1 || { tail -5 $(5)/ref.log; exit 1; }
	python3 $(PROJECT_ROOT)/scripts/drop_port.py --module $(call netlist_name,$(1),$(8)) --port scan_out $(3) $(5)/in/net.v
	$(if $(filter-out $(1)=%,$(8)),sed -i $(foreach pair,$(filter-out $(1)=%,$(8)),$(call renamed_box,$(pair))) \
	    $(5)/in/ref.v $(5)/in/ref.v.boxes)
	$(if $(NETLIST_EDIT),sed -i -f $(NETLIST_EDIT) $(5)/in/net.v && ! cmp -s $(3) $(5)/in/net.v)
	cp -r $(or $(6),$(SYNTH_DIR)/$(1))/stages $(5)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(call netlist_name,$(1),$(8))'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_CELL_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: report.json"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; } > $(5)/job.yaml
	cd $(5) && { eqcheck --config job.yaml > eqcheck.log 2>&1 && echo 0 > exit_code || echo $$? > exit_code; }
	@grep -h "Verdict:" $(5)/eqcheck.log | sed 's/^.*Verdict: //' | cut -c1-160 || echo "no verdict line in $(5)/eqcheck.log"
	@test "$$(cat $(5)/exit_code)" = 0 || { echo "$(1): equivalence failed, exit $$(cat $(5)/exit_code)"; exit 1; }
endef

.PHONY: equiv-bank equiv-top equiv equiv-fault
equiv-bank:
	$(call equiv_run,dbc_bank,$(BANK_SOURCES),$(EQUIV_BANK_NETLIST),,$(EQUIV_WORK)/dbc_bank)

equiv-top:
	$(call equiv_run,inkberry_dbc,$(EQUIV_TOP_SOURCES),$(EQUIV_TOP_NETLIST),dbc_bank,$(EQUIV_WORK)/inkberry_dbc)

equiv: equiv-bank equiv-top

# the hand-off netlists of both levels
VIEWS_DIR ?= $(BUILD)/views/inkberry_dbc
.PHONY: equiv-views
equiv-views:
	$(call equiv_run,dbc_bank,$(BANK_SOURCES),$(VIEWS_DIR)/dbc_bank.v,,$(EQUIV_WORK)/views/dbc_bank)
	$(call equiv_run,inkberry_dbc,$(RTL_SOURCES),$(VIEWS_DIR)/inkberry_dbc.v,dbc_bank,$(EQUIV_WORK)/views/inkberry_dbc)

# the bank netlist with one gate changed must end not equivalent (exit 1), and nothing else
EQUIV_FAULT = $(PROJECT_ROOT)/tests/cases/equiv_gate_swap.sed
equiv-fault:
	@if $(MAKE) --no-print-directory -f $(TOOLS_DIR)/equiv.mk equiv-bank NETLIST_EDIT=$(EQUIV_FAULT) \
	    EQUIV_WORK=$(EQUIV_WORK)/fault; then \
	    echo "equiv-fault: the changed netlist passed"; exit 1; fi
	@test "$$(cat $(EQUIV_WORK)/fault/dbc_bank/exit_code)" = 1 \
	    || { echo "equiv-fault: expected exit 1 (not equivalent)"; exit 1; }
	@echo "equiv-fault: failed as expected on $(notdir $(EQUIV_FAULT))"
