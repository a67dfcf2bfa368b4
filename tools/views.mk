ifndef TOP_FLOW
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/top.mk
endif

# hand-off views of the block, from the final databases of both levels and the sign-off runs' parasitics
VIEWS_DIR ?= $(BUILD)/views/inkberry_dbc
VIEWS_WORK ?= $(VIEWS_DIR).work

# each level's results folder is the one whose DEF its sign-off configuration judges
signoff_results = $(PROJECT_ROOT)/$(patsubst %/,%,$(dir $(shell python3 -c \
    'import sys, string, tomllib; c = tomllib.load(open(sys.argv[1], "rb")); \
    print(string.Template(c["files"]["def"]).substitute(c.get("vars", {})))' $(PROJECT_ROOT)/signoff/$(1).toml)))
VIEWS_TOP_RESULTS ?= $(call signoff_results,inkberry_dbc)
VIEWS_BANK_RESULTS ?= $(call signoff_results,dbc_bank)
VIEWS_BANK_VIEWS ?= $(TOP_BANK_VIEWS)
VIEWS_TOP_PARASITICS ?= $(BUILD)/signoff/inkberry_dbc/parasitics
VIEWS_BANK_PARASITICS ?= $(BUILD)/signoff/dbc_bank/parasitics
VIEWS_CORNERS = slow typical fast
VIEWS_MODES = func shift
kit_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
VIEWS_TOP_SPEF_slow ?= $(VIEWS_TOP_PARASITICS)/SS.spef
VIEWS_TOP_SPEF_typical ?= $(VIEWS_TOP_PARASITICS)/TT.spef
VIEWS_TOP_SPEF_fast ?= $(VIEWS_TOP_PARASITICS)/FF.spef
VIEWS_BANK_SPEF_slow ?= $(VIEWS_BANK_PARASITICS)/SS.spef
VIEWS_BANK_SPEF_fast ?= $(VIEWS_BANK_PARASITICS)/FF.spef

# The timing views are written from the functional constraints without the driving cell, which the model
# would otherwise count into every arc, the clock pin's included.
VIEWS_MODEL_SDC = $(VIEWS_WORK)/inkberry_dbc.model.sdc

# $(1) corner, $(2) constraints, $(3) outputs, $(4) log; a session that warns or writes nothing fails
define views_session
	VIEW_CORNER=$(1) VIEW_LIBS="$(call cell_libs,$(call kit_corner,$(1)),LVT SLVT) $(VIEWS_BANK_VIEWS)/dbc_bank_$(1).lib" \
	    VIEW_DATABASE=$(VIEWS_TOP_RESULTS)/6_final.odb VIEW_SDC=$(2) VIEW_SPEF=$(VIEWS_TOP_SPEF_$(1)) $(3) \
	    $(LAYPNR) -threads $(THREADS) -exit $(COMMON_FLOW)/views.tcl > $(4) 2>&1 || { tail -5 $(4); exit 1; }
	@if grep -qE '^\[(WARNING|ERROR)|^Error' $(4); then grep -m5 -E '^\[(WARNING|ERROR)|^Error' $(4); \
	    echo "views: $(4) warns"; exit 1; fi
	@$(foreach output,$(filter VIEW_LIB=% VIEW_LEF=% VIEW_SDC_OUT=%,$(3)),\
	    test -s $(lastword $(subst =, ,$(output))) || { echo "views: no $(lastword $(subst =, ,$(output)))"; exit 1; };)

endef

.PHONY: views views-read
views:
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	cmp $(VIEWS_BANK_RESULTS)/6_final.v $(VIEWS_BANK_VIEWS)/6_final.v
	cmp $(VIEWS_BANK_RESULTS)/6_final.gds $(VIEWS_BANK_VIEWS)/6_final.gds

	python3 $(PROJECT_ROOT)/scripts/block_gds.py --gds $(VIEWS_TOP_RESULTS)/6_final.gds \
	    --bank-gds $(VIEWS_BANK_VIEWS)/6_final.gds --def $(VIEWS_TOP_RESULTS)/6_final.def --out $(VIEWS_DIR)/inkberry_dbc.gds
	cp $(VIEWS_TOP_RESULTS)/6_final.v $(VIEWS_DIR)/inkberry_dbc.v
	cp $(VIEWS_BANK_VIEWS)/6_final.v $(VIEWS_DIR)/dbc_bank.v
	$(foreach corner,slow fast,cp $(VIEWS_TOP_SPEF_$(corner)) $(VIEWS_DIR)/inkberry_dbc_$(corner).spef \
	    && cp $(VIEWS_BANK_SPEF_$(corner)) $(VIEWS_DIR)/dbc_bank_$(corner).spef &&) true

	sed '/set_driving_cell/d' $(TOP_SDC) > $(VIEWS_MODEL_SDC)
	$(foreach corner,$(VIEWS_CORNERS),$(call views_session,$(corner),$(VIEWS_MODEL_SDC),\
	    VIEW_LIB=$(VIEWS_DIR)/inkberry_dbc_$(corner).lib $(if $(filter slow,$(corner)),VIEW_LEF=$(VIEWS_DIR)/inkberry_dbc.lef),\
	    $(VIEWS_WORK)/$(corner).log))
	$(foreach mode,$(VIEWS_MODES),$(call views_session,slow,$(PROJECT_ROOT)/constraints/inkberry_dbc.$(mode).sdc,\
	    VIEW_SDC_OUT=$(VIEWS_DIR)/inkberry_dbc.$(mode).sdc,$(VIEWS_WORK)/$(mode).log))

	$(MAKE) --no-print-directory -f $(TOOLS_DIR)/views.mk views-read VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
	    VIEWS_TOP_RESULTS=$(VIEWS_TOP_RESULTS) VIEWS_BANK_VIEWS=$(VIEWS_BANK_VIEWS)
	@cd $(VIEWS_DIR) && for file in *; do \
	    printf '%-26s %11d  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-64); \
	done | tee $(VIEWS_WORK)/views.txt

# every view read back by the open tools: the GDS, the abstract against the layout's pins, then the netlists with
# the timing views, the constraints of one mode and the parasitics of one corner in each session
READ_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(VIEWS_BANK_VIEWS)/dbc_bank.lef
READ_SESSIONS = func_slow shift_fast
read_timing_views = READ_CELL_LIBS="$(call cell_libs,$(call kit_corner,$(lastword $(1))),LVT SLVT) $(MACRO_LIBS)" \
    READ_TOP=inkberry_dbc READ_BANK=dbc_bank READ_NETLISTS="$(VIEWS_DIR)/inkberry_dbc.v $(VIEWS_DIR)/dbc_bank.v" \
    READ_VIEW_LIBS="$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/inkberry_dbc_$(corner).lib)" \
    READ_SDC=$(VIEWS_DIR)/inkberry_dbc.$(firstword $(1)).sdc READ_TOP_SPEF=$(VIEWS_DIR)/inkberry_dbc_$(lastword $(1)).spef \
    READ_BANK_SPEF=$(VIEWS_DIR)/dbc_bank_$(lastword $(1)).spef READ_WORK=$(VIEWS_WORK) READ_SESSION=$(subst $(space),_,$(1)) sta -no_splash -exit $(PROJECT_ROOT)/scripts/read_timing_views.tcl

# the cell libraries warn in their own right, so only what follows the marker counts
views-read:
	@mkdir -p $(VIEWS_WORK)
	python3 $(PROJECT_ROOT)/scripts/block_gds.py --gds $(VIEWS_DIR)/inkberry_dbc.gds \
	    --bank-gds $(VIEWS_BANK_VIEWS)/6_final.gds --def $(VIEWS_TOP_RESULTS)/6_final.def
	READ_LEFS="$(READ_LEFS)" READ_BLOCK_LEF=$(VIEWS_DIR)/inkberry_dbc.lef READ_DEF=$(VIEWS_TOP_RESULTS)/6_final.def \
	    $(OPENROAD) -no_splash -exit $(PROJECT_ROOT)/scripts/read_lef_view.tcl > $(VIEWS_WORK)/read_lef.log 2>&1 || true
	@sed -n '/^== views/,$$p' $(VIEWS_WORK)/read_lef.log | grep -E '^(abstract|Error)|ERROR' || true
	@sed -n '/^== views/,$$p' $(VIEWS_WORK)/read_lef.log | grep -q '^READ LEF PASS' \
	    || { echo "views-read: the abstract fails, see $(VIEWS_WORK)/read_lef.log"; exit 1; }
	@$(foreach session,$(READ_SESSIONS),$(call read_timing_views,$(subst _, ,$(session))) \
	    > $(VIEWS_WORK)/read_$(session).log 2>&1 || true;)
	@for log in $(foreach session,$(READ_SESSIONS),$(VIEWS_WORK)/read_$(session).log); do \
	    sed -n '/^== views/,$$p' $$log | grep -vE '^== views|^READ VIEWS PASS' | head -20; \
	    if sed -n '/^== views/,$$p' $$log | grep -qE '^(Warning|Error)'; then echo "views-read: $$log warns"; exit 1; fi; \
	    grep -q '^READ VIEWS PASS' $$log || { echo "views-read: $$log stops early"; exit 1; }; \
	done
