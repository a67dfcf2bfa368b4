ifndef TOOLS_DIR
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/../tools/tools.mk
endif
include $(TOOLS_DIR)/sim.mk

CHECKS_WORK = $(BUILD)/checks
SIM_MODELS = $(PROJECT_ROOT)/tests/cases/icg_cell.sv $(sort $(wildcard $(PROJECT_ROOT)/rtl/macros/*.sv))
CELL_MODELS = $(sort $(wildcard $(ASAP7)/verilog/stdcell/asap7sc7p5t_*.v))
FAULTS = $(PROJECT_ROOT)/tests/cases
TOP_RESULTS ?= $(BUILD)/top/results/asap7/inkberry_dbc/base
# the top's final layout is the one after its timing eco
TOP_ECO_RESULTS ?= $(BUILD)/top/results/asap7/inkberry_dbc/eco
TOP_FINAL_RESULTS ?= $(TOP_ECO_RESULTS)
TOP_FINAL_LOGS ?= $(BUILD)/top/logs/asap7/inkberry_dbc/eco
BANK_RESULTS ?= $(BUILD)/flow_bank/results/asap7/dbc_bank/base
CHECKS_BANK_VIEWS ?= $(BUILD)/views/dbc_bank
CHECKS_BANK_LEVEL ?= dbc_bank
CHECKS_TOP_LEVEL ?= inkberry_dbc

# defines of the level's RTL, such as the bank count, and the package's sizes under them
RTL_DEFINES ?=
rtl_define_options = $(foreach define,$(RTL_DEFINES),$(call sim_define,$(define)))
package_size = $(shell python3 $(PROJECT_ROOT)/scripts/package_sizes.py --package $(PROJECT_ROOT)/rtl/dbc_pkg.sv \
    $(addprefix --define ,$(RTL_DEFINES)) $(1))

# $(1) command, $(2) log, $(3) name, $(4) text that the failure must print
define expect_failure
	@mkdir -p $(dir $(2))
	@if $(1) > $(2) 2>&1; then cat $(2); echo "$(3): passed on a deliberate bad input"; exit 1; fi
	@grep -q '$(4)' $(2) || { tail -20 $(2); echo "$(3): failed, but not with '$(4)'"; exit 1; }
	@grep -m3 '$(4)' $(2)
	@echo "$(3): failed as expected"
endef

.PHONY: checks check-faults

# four-state reset
RESET_X_WORK = $(CHECKS_WORK)/reset_x
RESET_X_SOURCES = $(RTL_SOURCES) $(SIM_MODELS) $(PROJECT_ROOT)/scripts/reset_x_tb.sv
reset_x_command = cd $(RESET_X_WORK) && $(call sim_run,reset_x_tb,$(rtl_define_options) $(1))

.PHONY: check-reset-x check-reset-x-netlist check-reset-x-fault
check-reset-x:
	@mkdir -p $(RESET_X_WORK)
	$(call reset_x_command,$(RESET_X_SOURCES)) > $(RESET_X_WORK)/run.log 2>&1 || { tail -20 $(RESET_X_WORK)/run.log; exit 1; }
	@grep "RESET X PASS\|ing_ready high from" $(RESET_X_WORK)/run.log

# the same bench on the synthesized netlists, where x passes through gates as it would in silicon
RESET_X_NETLISTS ?= $(SYNTH_DIR)/inkberry_dbc/inkberry_dbc.v $(SYNTH_DIR)/dbc_bank/dbc_bank.v
RESET_X_OPTIONS ?=
check-reset-x-netlist:
	@mkdir -p $(RESET_X_WORK)/netlist
	sed -f $(PROJECT_ROOT)/scripts/cell_models.sed $(RESET_X_NETLISTS) > $(RESET_X_WORK)/netlist/netlist.v
	cd $(RESET_X_WORK)/netlist && $(call sim_gate_run,reset_x_tb,$(RESET_X_OPTIONS) $(rtl_define_options) netlist.v \
	    $(CELL_MODELS) $(SIM_MODELS) $(PROJECT_ROOT)/rtl/dbc_pkg.sv $(PROJECT_ROOT)/scripts/reset_x_tb.sv) > run.log 2>&1 \
	    || { tail -20 $(RESET_X_WORK)/netlist/run.log; exit 1; }
	@grep "RESET X PASS\|ing_ready high from" $(RESET_X_WORK)/netlist/run.log

RESET_X_FAULT_RTL = $(RESET_X_WORK)/fault/dbc_rx_stage.sv
check-reset-x-fault:
	@mkdir -p $(dir $(RESET_X_FAULT_RTL))
	sed -f $(FAULTS)/rx_stage_no_reset.sed $(PROJECT_ROOT)/rtl/dbc_rx_stage.sv > $(RESET_X_FAULT_RTL)
	! cmp -s $(PROJECT_ROOT)/rtl/dbc_rx_stage.sv $(RESET_X_FAULT_RTL)
	$(call expect_failure,$(call reset_x_command,$(subst $(PROJECT_ROOT)/rtl/dbc_rx_stage.sv,$(RESET_X_FAULT_RTL),$(RESET_X_SOURCES))),\
	    $(RESET_X_WORK)/fault/run.log,check-reset-x-fault,rx_out_valid is unknown)

# RAM clock gates against the wrappers of release 1.0, on the same random inputs
RAM_GATES_WORK = $(CHECKS_WORK)/ram_gates
RAM_GATES_RTL = $(addprefix $(PROJECT_ROOT)/rtl/,dbc_clock_gate.sv dbc_key_ram.sv dbc_state_ram.sv)
RAM_GATES_SOURCES = $(RAM_GATES_RTL) $(SIM_MODELS) $(PROJECT_ROOT)/tb/dbc_ram_gates_tb.sv
ram_gates_command = cd $(1) && $(call sim_run,dbc_ram_gates_tb,$(2))

.PHONY: check-ram-gates check-ram-gates-fault
check-ram-gates:
	@mkdir -p $(RAM_GATES_WORK)
	$(call ram_gates_command,$(RAM_GATES_WORK),$(RAM_GATES_SOURCES)) > $(RAM_GATES_WORK)/run.log 2>&1 \
	    || { tail -30 $(RAM_GATES_WORK)/run.log; exit 1; }
	@sed -n '/ key writes$$/,$$p' $(RAM_GATES_WORK)/run.log
	@grep -q "RAM GATES PASS" $(RAM_GATES_WORK)/run.log

# two bad inputs: the state RAM's read gate on the write enable, and the key RAM's gate tied open
RAM_GATES_READ_FAULT_RTL = $(RAM_GATES_WORK)/fault/dbc_state_ram.sv
RAM_GATES_OPEN_FAULT_RTL = $(RAM_GATES_WORK)/fault_open/dbc_key_ram.sv
check-ram-gates-fault:
	@mkdir -p $(dir $(RAM_GATES_READ_FAULT_RTL)) $(dir $(RAM_GATES_OPEN_FAULT_RTL))
	sed -f $(FAULTS)/state_read_gate_on_write.sed $(PROJECT_ROOT)/rtl/dbc_state_ram.sv > $(RAM_GATES_READ_FAULT_RTL)
	! cmp -s $(PROJECT_ROOT)/rtl/dbc_state_ram.sv $(RAM_GATES_READ_FAULT_RTL)
	$(call expect_failure,$(call ram_gates_command,$(dir $(RAM_GATES_READ_FAULT_RTL)),$(subst $(PROJECT_ROOT)/rtl/dbc_state_ram.sv,$(RAM_GATES_READ_FAULT_RTL),$(RAM_GATES_SOURCES))),\
	    $(dir $(RAM_GATES_READ_FAULT_RTL))run.log,check-ram-gates-fault (read gate on the write enable),state read data)
	sed -f $(FAULTS)/key_ram_gate_open.sed $(PROJECT_ROOT)/rtl/dbc_key_ram.sv > $(RAM_GATES_OPEN_FAULT_RTL)
	! cmp -s $(PROJECT_ROOT)/rtl/dbc_key_ram.sv $(RAM_GATES_OPEN_FAULT_RTL)
	$(call expect_failure,$(call ram_gates_command,$(dir $(RAM_GATES_OPEN_FAULT_RTL)),$(subst $(PROJECT_ROOT)/rtl/dbc_key_ram.sv,$(RAM_GATES_OPEN_FAULT_RTL),$(RAM_GATES_SOURCES))),\
	    $(dir $(RAM_GATES_OPEN_FAULT_RTL))run.log,check-ram-gates-fault (key RAM gate tied open),key RAM clk got 1 edges .* gate closed)

# scan shift through every chain of the flat netlist
SCAN_WORK = $(CHECKS_WORK)/scan
SCAN_TOP ?= inkberry_dbc
SCAN_CHAINS ?= $(call package_size,SCAN_CHAINS)
SCAN_NETLISTS ?= $(firstword $(wildcard $(TOP_FINAL_RESULTS)/6_final.v) $(SYNTH_DIR)/inkberry_dbc/inkberry_dbc.v) \
    $(firstword $(wildcard $(BANK_RESULTS)/6_final.v) $(SYNTH_DIR)/dbc_bank/dbc_bank.v)
SCAN_EDIT ?=
# the netlists are numbered, since both levels' final netlists share a file name
scan_numbers = $(shell seq 1 $(words $(SCAN_NETLISTS)))
scan_inputs = $(foreach i,$(scan_numbers),$(SCAN_WORK)/in/netlist_$(i).v)

.PHONY: check-scan check-scan-fault
check-scan:
	@rm -rf $(SCAN_WORK) && mkdir -p $(SCAN_WORK)/in
	@$(foreach i,$(scan_numbers),cp $(word $(i),$(SCAN_NETLISTS)) $(SCAN_WORK)/in/netlist_$(i).v &&) true
	$(if $(SCAN_EDIT),sed -i -f $(SCAN_EDIT) $(scan_inputs) \
	    && ! cmp -s $(lastword $(scan_inputs)) $(lastword $(SCAN_NETLISTS)))
	python3 $(PROJECT_ROOT)/scripts/scan_chains.py --top $(SCAN_TOP) --chains $(SCAN_CHAINS) \
	    $(addprefix --netlist ,$(scan_inputs)) $(addprefix --models ,$(CELL_MODELS)) \
	    --header $(SCAN_WORK)/chains.svh | tee $(SCAN_WORK)/chains.txt
	sed -f $(PROJECT_ROOT)/scripts/cell_models.sed $(scan_inputs) > $(SCAN_WORK)/netlist.v
	cd $(SCAN_WORK) && $(call sim_gate_run,scan_shift_tb,$(call sim_incdir,$(SCAN_WORK)) \
	    $(call sim_define,SCAN_TOP=$(SCAN_TOP)) netlist.v $(CELL_MODELS) $(SIM_MODELS) \
	    $(PROJECT_ROOT)/scripts/scan_shift_tb.sv) > run.log 2>&1 || { tail -20 $(SCAN_WORK)/run.log; exit 1; }
	@grep "SCAN SHIFT PASS" $(SCAN_WORK)/run.log

# the faults run on the bank alone, whose chain the layout stitches: a register whose scan enable is tied low,
# a clocked register in no chain, and a spare register on the clock
SCAN_FAULT_NETLIST ?= $(BANK_RESULTS)/6_final.v
scan_fault = $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/scripts/checks.mk check-scan SCAN_TOP=dbc_bank \
    SCAN_CHAINS=1 SCAN_NETLISTS=$(SCAN_FAULT_NETLIST) SCAN_EDIT=$(FAULTS)/$(1) SCAN_WORK=$(SCAN_WORK)_$(2)
check-scan-fault:
	$(call expect_failure,$(call scan_fault,scan_enable_tied.sed,fault),$(SCAN_WORK)_fault.log,check-scan-fault,SCAN SHIFT FAIL)
	$(call expect_failure,$(call scan_fault,scan_register_unchained.sed,unchained),\
	    $(SCAN_WORK)_unchained.log,check-scan-fault (register in no chain),registers in no chain)
	$(call expect_failure,$(call scan_fault,scan_spare_clocked.sed,spare_clocked),\
	    $(SCAN_WORK)_spare_clocked.log,check-scan-fault (spare register clocked),such as spare_drain_reg_0)

# SLVT share by level and in all; the limit is the specification's (Scan and test)
VT_LIMIT = 25
latest_layout = $(firstword $(wildcard $(addprefix $(1)/,6_final.def 5_route.def 4_cts.def 3_place.def)) $(2))
VT_TOP ?= $(call latest_layout,$(TOP_FINAL_RESULTS),$(SYNTH_DIR)/inkberry_dbc/inkberry_dbc.v)
VT_BANK ?= $(call latest_layout,$(BANK_RESULTS),$(SYNTH_DIR)/dbc_bank/dbc_bank.v)

.PHONY: check-vt check-vt-fault
check-vt:
	python3 $(PROJECT_ROOT)/scripts/vt_share.py --top $(CHECKS_TOP_LEVEL)=$(VT_TOP) --block dbc_bank=$(VT_BANK) --limit $(VT_LIMIT)

check-vt-fault:
	$(call expect_failure,python3 $(PROJECT_ROOT)/scripts/vt_share.py --top inkberry_dbc=$(FAULTS)/vt_share_heavy.def \
	    --limit $(VT_LIMIT),$(CHECKS_WORK)/vt_fault.log,check-vt-fault,30.0%  over)

# spare groups of each level on its placed and its final layout. The groups, cells and distance are the flow's
# own settings, and the planned share is the specification's (Spare cells and metal-only changes).
SPARES_WORK = $(CHECKS_WORK)/spares
SPARE_SHARE = 1 3
SPARE_FLOW ?= $(PROJECT_ROOT)/flow
SPARE_BANK_SETTINGS ?= $(SPARE_FLOW)/bank/place.mk
SPARE_TOP_SETTINGS ?= $(SPARE_FLOW)/top/config.mk
SPARE_BANK_ANCHORS ?= $(SPARE_FLOW)/bank/spares.tcl
SPARE_TOP_ANCHORS ?= $(SPARE_FLOW)/top/spares.tcl
SPARE_BANK_DISTANCE := $(shell sed -n 's/^export SPARE_DISTANCE = //p' $(SPARE_BANK_SETTINGS))
SPARE_TOP_DISTANCE := $(shell sed -n 's/^export SPARE_DISTANCE = //p' $(SPARE_TOP_SETTINGS))
SPARE_BANK_PLACED ?= $(BANK_RESULTS)/3_place.def
SPARE_BANK_FINAL ?= $(BANK_RESULTS)/6_final.def
SPARE_TOP_PLACED ?= $(TOP_RESULTS)/3_place.def
SPARE_TOP_FINAL ?= $(TOP_FINAL_RESULTS)/6_final.def
# the spares that a metal-only change of the top took, one a line, given with the changed final layout; the
# final layout of this tree takes none
SPARE_TOP_TAKEN ?=
SPARE_CELL_LEFS = $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SPARE_BANK_LEFS = $(SPARE_CELL_LEFS) $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeregfile_128x64.lef
SPARE_TOP_LEFS = $(SPARE_CELL_LEFS) $(CHECKS_BANK_VIEWS)/dbc_bank.lef
SPARE_PENDING ?= $(PROJECT_ROOT)/signoff/pending
# $(1) level, $(2) placed DEF, $(3) final DEF, $(4) settings, $(5) spare script, $(6) distance, $(7) LEF files,
# $(8) taken spares
check_spares = test -n "$(strip $(6))" || { echo "check-spares: no SPARE_DISTANCE in $(4)"; exit 1; }; \
    python3 $(PROJECT_ROOT)/scripts/check_spares.py --level $(1) --placed $(2) --final $(3) $(addprefix --lef ,$(7)) \
    --anchors $(5) --cells "$(SPARE_CELLS)" --tie-low "$(SPARE_TIE_LOW)" \
    --tie-high "$(SPARE_TIE_HIGH)" --distance "$(strip $(6))" --share $(SPARE_SHARE) $(if $(8),--taken $(8)) \
    --pending $(SPARE_PENDING)
spares_bank = $(call check_spares,$(CHECKS_BANK_LEVEL),$(1),$(2),$(SPARE_BANK_SETTINGS),$(SPARE_BANK_ANCHORS),\
    $(SPARE_BANK_DISTANCE),$(SPARE_BANK_LEFS))
spares_top = $(call check_spares,$(CHECKS_TOP_LEVEL),$(1),$(2),$(SPARE_TOP_SETTINGS),$(SPARE_TOP_ANCHORS),\
    $(SPARE_TOP_DISTANCE),$(SPARE_TOP_LEFS),$(or $(3),$(SPARE_TOP_TAKEN)))

.PHONY: check-spares check-spares-fault
check-spares:
	@mkdir -p $(SPARES_WORK)
	@failed=; \
	{ $(call spares_bank,$(SPARE_BANK_PLACED),$(SPARE_BANK_FINAL)); } > $(SPARES_WORK)/dbc_bank.txt 2>&1 \
	    || failed="$$failed $(CHECKS_BANK_LEVEL)"; \
	cat $(SPARES_WORK)/dbc_bank.txt; \
	{ $(call spares_top,$(SPARE_TOP_PLACED),$(SPARE_TOP_FINAL)); } > $(SPARES_WORK)/inkberry_dbc.txt 2>&1 \
	    || failed="$$failed $(CHECKS_TOP_LEVEL)"; \
	cat $(SPARES_WORK)/inkberry_dbc.txt; \
	test -z "$$failed" || { echo "check-spares failed in$$failed"; exit 1; }

# bad inputs, each a copy of one layout: a named group of the placed top deleted, a spare of the final bank
# removed as repair might, a spare input of the final top taken off its tie net, a spare of the final bank moved,
# and the final bank cut off. Two taken lists for the final top follow, one with a spare that the layout leaves
# on its tie net, one with a bank spare that the top lacks.
SPARES_FAULT_WORK = $(SPARES_WORK)/fault
# $(1) sed script, $(2) layout, $(3) copy
spares_fault_copy = sed -f $(FAULTS)/$(1) $(2) > $(SPARES_FAULT_WORK)/$(3) && ! cmp -s $(2) $(SPARES_FAULT_WORK)/$(3)
check-spares-fault:
	@mkdir -p $(SPARES_FAULT_WORK)
	$(call spares_fault_copy,spare_group_deleted.sed,$(SPARE_TOP_PLACED),top_placed_group_deleted.def)
	$(call expect_failure,$(call spares_top,$(SPARES_FAULT_WORK)/top_placed_group_deleted.def,$(SPARE_TOP_FINAL)),\
	    $(SPARES_FAULT_WORK)/group_deleted.log,check-spares-fault (named group deleted),no group north_verdict)
	$(call spares_fault_copy,spare_removed.sed,$(SPARE_BANK_FINAL),bank_final_removed.def)
	$(call expect_failure,$(call spares_bank,$(SPARE_BANK_PLACED),$(SPARES_FAULT_WORK)/bank_final_removed.def),\
	    $(SPARES_FAULT_WORK)/removed.log,check-spares-fault (spare removed),lost: spare_drain_buf_0)
	$(call spares_fault_copy,spare_input_floating.sed,$(SPARE_TOP_FINAL),top_final_floating.def)
	$(call expect_failure,$(call spares_top,$(SPARE_TOP_PLACED),$(SPARES_FAULT_WORK)/top_final_floating.def),\
	    $(SPARES_FAULT_WORK)/floating.log,check-spares-fault (floating input),spare_south_drain_nand2_1 B floating)
	$(call spares_fault_copy,spare_moved.sed,$(SPARE_BANK_FINAL),bank_final_moved.def)
	$(call expect_failure,$(call spares_bank,$(SPARE_BANK_PLACED),$(SPARES_FAULT_WORK)/bank_final_moved.def),\
	    $(SPARES_FAULT_WORK)/moved.log,check-spares-fault (spare moved),changed: spare_state_loop_reg_1)
	$(call spares_fault_copy,spare_def_truncated.sed,$(SPARE_BANK_FINAL),bank_final_truncated.def)
	$(call expect_failure,$(call spares_bank,$(SPARE_BANK_PLACED),$(SPARES_FAULT_WORK)/bank_final_truncated.def),\
	    $(SPARES_FAULT_WORK)/truncated.log,check-spares-fault (layout cut off),no END NETS)
	cat $(SPARE_TOP_TAKEN) $(FAULTS)/spare_taken_idle.txt > $(SPARES_FAULT_WORK)/taken_idle.txt
	$(call expect_failure,$(call spares_top,$(SPARE_TOP_PLACED),$(SPARE_TOP_FINAL),$(SPARES_FAULT_WORK)/taken_idle.txt),\
	    $(SPARES_FAULT_WORK)/taken_idle.log,check-spares-fault (taken spare unused),no output connected: spare_north_verdict_xor2_0)
	cat $(SPARE_TOP_TAKEN) $(FAULTS)/spare_taken_missing.txt > $(SPARES_FAULT_WORK)/taken_missing.txt
	$(call expect_failure,$(call spares_top,$(SPARE_TOP_PLACED),$(SPARE_TOP_FINAL),$(SPARES_FAULT_WORK)/taken_missing.txt),\
	    $(SPARES_FAULT_WORK)/taken_missing.log,check-spares-fault (taken spare missing),no such spare: spare_state_loop_nand2_0)

# verdict latency by bank, from the bench's latency run
LATENCY_WORK = $(CHECKS_WORK)/latency
LATENCY_LOG ?= $(BUILD)/signoff_runs/inkberry_dbc.bench/bench/run.test=latency.log
LATENCY_BENCH = $(PROJECT_ROOT)/model/dbc_ref_pkg.sv $(PROJECT_ROOT)/tb/inkberry_dbc_tb.sv
LATENCY_LIMITS ?= $(PROJECT_ROOT)/signoff/inkberry_dbc.limits.toml
latency_table = python3 $(PROJECT_ROOT)/scripts/latency_table.py --log $(1) --package $(PROJECT_ROOT)/rtl/dbc_pkg.sv \
    $(addprefix --define ,$(RTL_DEFINES)) --limits $(LATENCY_LIMITS)

.PHONY: check-latency latency-run check-latency-fault
check-latency:
	$(call latency_table,'$(LATENCY_LOG)')

latency-run:
	@mkdir -p $(LATENCY_WORK)
	cd $(LATENCY_WORK) && $(call sim_run,inkberry_dbc_tb,$(rtl_define_options) $(RTL_SOURCES) $(SIM_MODELS) $(LATENCY_BENCH) \
	    $(call sim_plusarg,test=latency) $(call sim_plusarg,period_ns=0.709)) > run.test=latency.log 2>&1 \
	    || { tail -20 '$(LATENCY_WORK)/run.test=latency.log'; exit 1; }
	$(call latency_table,'$(LATENCY_WORK)/run.test=latency.log')

check-latency-fault:
	$(call expect_failure,$(call latency_table,$(FAULTS)/latency_slow_bank.log),\
	    $(CHECKS_WORK)/latency_fault.log,check-latency-fault,bank 5 takes 13 cycles)

# routed levels against router violations, unrouted nets and slack that pending does not list
flow_gate = python3 $(PROJECT_ROOT)/scripts/flow_gate.py --level $(1) --logs $(2) --def $(3) \
    --pending $(PROJECT_ROOT)/signoff/pending

.PHONY: check-flow-gate check-flow-gate-fault
check-flow-gate:
	@failed=; \
	$(call flow_gate,$(CHECKS_BANK_LEVEL),$(BANK_LOGS),$(BANK_RESULTS)/6_final.def) || failed="$$failed $(CHECKS_BANK_LEVEL)"; \
	$(call flow_gate,$(CHECKS_TOP_LEVEL),$(TOP_FINAL_LOGS),$(TOP_ECO_RESULTS)/6_final.def) \
	    --route $(TOP_FINAL_LOGS)/5_4_eco.json || failed="$$failed $(CHECKS_TOP_LEVEL)"; \
	test -z "$$failed" || { echo "check-flow-gate failed in$$failed"; exit 1; }

check-flow-gate-fault:
	@mkdir -p $(CHECKS_WORK)/flow_gate
	sed -f $(FAULTS)/flow_gate_unrouted.sed $(BANK_RESULTS)/6_final.def > $(CHECKS_WORK)/flow_gate/unrouted.def
	$(call expect_failure,$(call flow_gate,dbc_bank,$(BANK_LOGS),$(CHECKS_WORK)/flow_gate/unrouted.def),\
	    $(CHECKS_WORK)/flow_gate/fault.log,check-flow-gate-fault,1 unrouted nets)

# the floorplan check on the placed top with a reset stage out of its region, and with a spare register on the
# clock outside every chain
FLOORPLAN_FAULT_WORK = $(CHECKS_WORK)/floorplan_fault
FLOORPLAN_SPARE_FAULT_WORK = $(CHECKS_WORK)/floorplan_spare_fault

.PHONY: check-floorplan-fault
check-floorplan-fault:
	@mkdir -p $(FLOORPLAN_FAULT_WORK) $(FLOORPLAN_SPARE_FAULT_WORK)
	sed -f $(FAULTS)/reset_stage_north.sed $(TOP_RESULTS)/3_place.def > $(FLOORPLAN_FAULT_WORK)/3_place.def
	! cmp -s $(TOP_RESULTS)/3_place.def $(FLOORPLAN_FAULT_WORK)/3_place.def
	$(call expect_failure,$(MAKE) --no-print-directory -C $(PROJECT_ROOT) top-check TOP_RESULTS=$(FLOORPLAN_FAULT_WORK),\
	    $(FLOORPLAN_FAULT_WORK)/check.log,check-floorplan-fault,FAIL reset stages)
	sed -f $(FAULTS)/floorplan_spare_clocked.sed $(TOP_RESULTS)/3_place.def > $(FLOORPLAN_SPARE_FAULT_WORK)/3_place.def
	! cmp -s $(TOP_RESULTS)/3_place.def $(FLOORPLAN_SPARE_FAULT_WORK)/3_place.def
	$(call expect_failure,$(MAKE) --no-print-directory -C $(PROJECT_ROOT) top-check TOP_RESULTS=$(FLOORPLAN_SPARE_FAULT_WORK),\
	    $(FLOORPLAN_SPARE_FAULT_WORK)/check.log,check-floorplan-fault (spare register clocked),1 more flip-flops in no chain)

# flat timing and clock tree across both levels, one session a mode and corner
FLAT_WORK = $(CHECKS_WORK)/flat
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
# the clock tree check runs in shift too, where the registers that func sets aside (scan ports, hold only) are timed
FLAT_CLOCK_MODES ?= func shift
CLOCK_TREE_CONFIG ?= $(PROJECT_ROOT)/signoff/inkberry_dbc.toml
FLAT_CONSTRAINTS ?= $(PROJECT_ROOT)/constraints
FLAT_TOP_NETLIST ?= $(TOP_FINAL_RESULTS)/6_final.v
FLAT_BANK_NETLIST ?= $(BANK_RESULTS)/6_final.v
FLAT_TOP_PARASITICS ?= $(BUILD)/signoff/inkberry_dbc/parasitics
FLAT_BANK_PARASITICS ?= $(BUILD)/signoff/dbc_bank/parasitics
FLAT_TOP_SPEF_slow ?= $(FLAT_TOP_PARASITICS)/SS.spef
FLAT_TOP_SPEF_fast ?= $(FLAT_TOP_PARASITICS)/FF.spef
FLAT_BANK_SPEF_slow ?= $(FLAT_BANK_PARASITICS)/SS.spef
FLAT_BANK_SPEF_fast ?= $(FLAT_BANK_PARASITICS)/FF.spef
flat_libs = $(call cell_libs,$(if $(filter slow,$(1)),SS,FF),LVT SLVT) $(MACRO_LIBS)

# $(1) script, $(2) mode, $(3) corner, $(4) work folder
flat_session = mkdir -p $(4); \
    FLAT_TOP=inkberry_dbc FLAT_BANK=dbc_bank FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_REPORTS=$(4)/$(2)_$(3) \
    FLAT_LIBS="$(call flat_libs,$(3))" FLAT_SDC=$(FLAT_CONSTRAINTS)/inkberry_dbc.$(2).sdc \
    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
    FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(3)) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF_$(3)) \
    $(STA_SHELL) -threads $(THREADS) -exit $(PROJECT_ROOT)/scripts/$(1).tcl > $(4)/$(1)_$(2)_$(3).log 2>&1
flat_summary = { grep -q '^== ' $(1) && sed -n '/^== /,$$p' $(1) | grep -v '^read \|generated-by'; } || tail -20 $(1)

# $(1) script, $(2) modes, $(3) work folder
define flat_runs
	@failed=; \
	$(foreach mode,$(2),$(foreach corner,$(FLAT_CORNERS),\
	    { $(call flat_session,$(1),$(mode),$(corner),$(3)) || failed="$$failed $(mode)/$(corner)"; }; \
	    $(call flat_summary,$(3)/$(1)_$(mode)_$(corner).log); echo;)) \
	test -z "$$failed" || { echo "$(1) failed in$$failed"; exit 1; }
endef

.PHONY: check-flat-timing check-clock-tree check-flat-timing-fault check-clock-tree-fault
check-flat-timing:
	$(call flat_runs,flat_timing,$(FLAT_MODES),$(FLAT_WORK))

# the ports inserted by scan, and the values that keep them idle, come from the sign-off configuration
check-clock-tree: export FLAT_SIGNOFF_CONFIG = $(CLOCK_TREE_CONFIG)
check-clock-tree:
	$(call flat_runs,clock_tree,$(FLAT_CLOCK_MODES),$(FLAT_WORK))

# the faults run at the slow corner in the functional mode. The clock tree's first fault slows a top clock leaf
# under the register port's read data registers, its second ties a bank register's clock to a spare tie net, and
# its third drops scan_out from the configuration's inserted ports and slows the clock leaf of the register that
# ends top chain 17, which then keeps its output budget and is held to the window. Each expects a failure that
# the release layouts do not give.
FLAT_FAULT_WORK = $(FLAT_WORK)_fault
# the tied register's clock pin in every bank
CLOCK_TREE_TIED_MISS = $(call package_size,NUM_BANKS) clock pins see no rising edge
flat_fault = $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/scripts/checks.mk $(1) FLAT_MODES=func FLAT_CLOCK_MODES=func \
    FLAT_CORNERS=slow FLAT_WORK=$(FLAT_FAULT_WORK) $(2)

check-flat-timing-fault:
	@mkdir -p $(FLAT_FAULT_WORK)
	sed -f $(FAULTS)/spef_clock_root_dropped.sed $(FLAT_BANK_SPEF_slow) > $(FLAT_FAULT_WORK)/dbc_bank.spef
	! cmp -s $(FLAT_BANK_SPEF_slow) $(FLAT_FAULT_WORK)/dbc_bank.spef
	$(call expect_failure,$(call flat_fault,check-flat-timing,FLAT_BANK_SPEF_slow=$(FLAT_FAULT_WORK)/dbc_bank.spef),\
	    $(FLAT_FAULT_WORK)/flat_timing.log,check-flat-timing-fault,drivers without parasitics)

check-clock-tree-fault: check-clock-tree-leaf-fault check-clock-tree-tied-fault check-clock-tree-scan-out-fault

# the leaves named are those of the 12-bank top's final layout
.PHONY: check-clock-tree-leaf-fault check-clock-tree-tied-fault check-clock-tree-scan-out-fault
check-clock-tree-leaf-fault:
	@mkdir -p $(FLAT_FAULT_WORK)
	sed -f $(FAULTS)/clock_leaf_slow_cell.sed $(FLAT_TOP_NETLIST) > $(FLAT_FAULT_WORK)/inkberry_dbc_leaf.v
	! cmp -s $(FLAT_TOP_NETLIST) $(FLAT_FAULT_WORK)/inkberry_dbc_leaf.v
	$(call expect_failure,$(call flat_fault,check-clock-tree,FLAT_TOP_NETLIST=$(FLAT_FAULT_WORK)/inkberry_dbc_leaf.v),\
	    $(FLAT_FAULT_WORK)/clock_tree.log,check-clock-tree-fault,top: [0-9]* of [0-9]* port registers more than .*u_reg_port.rdata_q)

check-clock-tree-tied-fault:
	@mkdir -p $(FLAT_FAULT_WORK)
	sed -f $(FAULTS)/clock_register_tied.sed $(FLAT_BANK_NETLIST) > $(FLAT_FAULT_WORK)/dbc_bank_tied.v
	! cmp -s $(FLAT_BANK_NETLIST) $(FLAT_FAULT_WORK)/dbc_bank_tied.v
	$(call expect_failure,$(call flat_fault,check-clock-tree,FLAT_BANK_NETLIST=$(FLAT_FAULT_WORK)/dbc_bank_tied.v),\
	    $(FLAT_FAULT_WORK)/clock_tree_tied.log,check-clock-tree-fault (register clock tied),$(CLOCK_TREE_TIED_MISS))

check-clock-tree-scan-out-fault:
	@mkdir -p $(FLAT_FAULT_WORK)
	sed -f $(FAULTS)/clock_scan_out_not_inserted.sed $(CLOCK_TREE_CONFIG) > $(FLAT_FAULT_WORK)/scan_out_not_inserted.toml
	! cmp -s $(CLOCK_TREE_CONFIG) $(FLAT_FAULT_WORK)/scan_out_not_inserted.toml
	sed -f $(FAULTS)/clock_scan_end_leaf_slow.sed $(FLAT_TOP_NETLIST) > $(FLAT_FAULT_WORK)/inkberry_dbc_scan_end.v
	! cmp -s $(FLAT_TOP_NETLIST) $(FLAT_FAULT_WORK)/inkberry_dbc_scan_end.v
	$(call expect_failure,$(call flat_fault,check-clock-tree,CLOCK_TREE_CONFIG=$(FLAT_FAULT_WORK)/scan_out_not_inserted.toml \
	    FLAT_TOP_NETLIST=$(FLAT_FAULT_WORK)/inkberry_dbc_scan_end.v),$(FLAT_FAULT_WORK)/clock_tree_scan_out.log,\
	    check-clock-tree-fault (scan_out not inserted),top: 1 of [0-9]* port registers more than .*doorbell_q.49)

# hold slack of each bank endpoint alone and in flat timing, at the fast corner in both modes: what the bank loses
# across the levels is the hold margin that its own repair must keep
HOLD_MARGIN_WORK = $(CHECKS_WORK)/hold_margin
HOLD_MARGIN_MODES ?= func shift
HOLD_MARGIN_BANK_SDC ?= dbc_bank
# $(1) mode, $(2) level (alone or flat)
hold_slack_session = mkdir -p $(HOLD_MARGIN_WORK)/$(2); \
    HOLD_LEVEL=$(2) FLAT_TOP=inkberry_dbc FLAT_BANK=dbc_bank FLAT_MODE=$(1) FLAT_CORNER=fast \
    FLAT_REPORTS=$(HOLD_MARGIN_WORK)/$(2)/$(1)_fast FLAT_LIBS="$(call flat_libs,fast)" \
    FLAT_SDC=$(PROJECT_ROOT)/constraints/$(if $(filter flat,$(2)),inkberry_dbc,$(HOLD_MARGIN_BANK_SDC)).$(1).sdc \
    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
    FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_fast) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF_fast) \
    $(STA_SHELL) -threads $(THREADS) -exit $(PROJECT_ROOT)/scripts/hold_slacks.tcl > $(HOLD_MARGIN_WORK)/$(2)/$(1).log 2>&1

# the bank's own repair keeps this margin, so no endpoint may lose more in flat timing
BANK_HOLD_MARGIN := $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' $(PROJECT_ROOT)/flow/bank/cts.mk)
HOLD_MARGIN_FLAT ?= $(HOLD_MARGIN_WORK)/flat

.PHONY: hold-slacks check-hold-margin check-hold-margin-fault
hold-slacks:
	@failed=; \
	$(foreach mode,$(HOLD_MARGIN_MODES),$(foreach level,alone flat,\
	    { $(call hold_slack_session,$(mode),$(level)) \
	    || { tail -5 $(HOLD_MARGIN_WORK)/$(level)/$(mode).log; failed="$$failed $(level)/$(mode)"; }; };)) \
	test -z "$$failed" || { echo "hold slacks failed in$$failed"; exit 1; }

check-hold-margin: hold-slacks
	$(foreach mode,$(HOLD_MARGIN_MODES),python3 $(PROJECT_ROOT)/scripts/hold_margin.py --label "$(mode) fast" \
	    --margin $(BANK_HOLD_MARGIN) --alone $(HOLD_MARGIN_WORK)/alone/$(mode)_fast/hold_slacks.tsv \
	    --flat $(HOLD_MARGIN_FLAT)/$(mode)_fast/hold_slacks.tsv | tee $(HOLD_MARGIN_WORK)/$(mode)_fast.txt;)

# one endpoint of bank 3 six ps worse in flat timing than alone
check-hold-margin-fault: hold-slacks
	@mkdir -p $(HOLD_MARGIN_WORK)/fault/func_fast
	sed -f $(FAULTS)/hold_slack_lowered.sed $(HOLD_MARGIN_WORK)/flat/func_fast/hold_slacks.tsv \
	    > $(HOLD_MARGIN_WORK)/fault/func_fast/hold_slacks.tsv
	! cmp -s $(HOLD_MARGIN_WORK)/flat/func_fast/hold_slacks.tsv $(HOLD_MARGIN_WORK)/fault/func_fast/hold_slacks.tsv
	$(call expect_failure,$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/scripts/checks.mk check-hold-margin \
	    HOLD_MARGIN_MODES=func HOLD_MARGIN_FLAT=$(HOLD_MARGIN_WORK)/fault,$(HOLD_MARGIN_WORK)/fault.log,\
	    check-hold-margin-fault,over the margin)

# the top's supply feed points for the sign-off configuration, from its routed DEF
.PHONY: feed-points check-feed-points-fault
feed-points:
	python3 $(PROJECT_ROOT)/scripts/feed_points.py --def $(TOP_FINAL_RESULTS)/6_final.def

check-feed-points-fault:
	@mkdir -p $(CHECKS_WORK)/feed_points
	sed -f $(FAULTS)/feed_points_no_vdd.sed $(TOP_FINAL_RESULTS)/6_final.def > $(CHECKS_WORK)/feed_points/no_vdd.def
	$(call expect_failure,python3 $(PROJECT_ROOT)/scripts/feed_points.py --def $(CHECKS_WORK)/feed_points/no_vdd.def,\
	    $(CHECKS_WORK)/feed_points/fault.log,check-feed-points-fault,expected vertical M9 straps)

# hand-off views: the reset and scan simulations on their netlists
VIEWS_DIR ?= $(BUILD)/views/inkberry_dbc
VIEWS_NETLISTS = $(VIEWS_DIR)/inkberry_dbc.v $(VIEWS_DIR)/dbc_bank.v

.PHONY: check-reset-x-views check-scan-views
check-reset-x-views:
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/scripts/checks.mk check-reset-x-netlist \
	    RESET_X_NETLISTS="$(VIEWS_NETLISTS)" RESET_X_WORK=$(CHECKS_WORK)/reset_x_views \
	    RESET_X_OPTIONS=$(call sim_define,SCAN_ENABLE_LOW)

check-scan-views:
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/scripts/checks.mk check-scan \
	    SCAN_NETLISTS="$(VIEWS_NETLISTS)" SCAN_WORK=$(CHECKS_WORK)/scan_views

# the views' own checks on a bad input each: a bank without its wires against the top's GDS, a pin of the
# abstract on another layer, a timing view with an input turned output, the top's clock root without parasitics,
# and receive bits swapped on the east edge.
# The inputs of the views come from tools/views.mk.
VIEWS_FAULT_WORK = $(CHECKS_WORK)/views_fault
# $(1) copy, $(2) fault, $(3) view; the copy links every file but the edited one
views_fault_copy = rm -rf $(VIEWS_FAULT_WORK)/$(1) $(VIEWS_FAULT_WORK)/$(1).work && mkdir -p $(VIEWS_FAULT_WORK) \
    && cp -rl $(VIEWS_DIR) $(VIEWS_FAULT_WORK)/$(1) && rm $(VIEWS_FAULT_WORK)/$(1)/$(3) \
    && sed -f $(FAULTS)/$(2) $(VIEWS_DIR)/$(3) > $(VIEWS_FAULT_WORK)/$(1)/$(3) \
    && ! cmp -s $(VIEWS_DIR)/$(3) $(VIEWS_FAULT_WORK)/$(1)/$(3)
views_fault_read = $(MAKE) --no-print-directory -f $(TOOLS_DIR)/views.mk views-read VIEWS_DIR=$(VIEWS_FAULT_WORK)/$(1) \
    VIEWS_WORK=$(VIEWS_FAULT_WORK)/$(1).work VIEWS_TOP_RESULTS=$(VIEWS_TOP_RESULTS) VIEWS_BANK_VIEWS=$(VIEWS_BANK_VIEWS)

.PHONY: check-views-gds-fault check-views-lef-fault check-views-timing-fault check-views-spef-fault check-pin-tables-fault
check-views-gds-fault:
	@mkdir -p $(VIEWS_FAULT_WORK)
	strm2gdstxt $(VIEWS_BANK_VIEWS)/6_final.gds $(VIEWS_FAULT_WORK)/dbc_bank.txt
	sed -f $(FAULTS)/bank_gds_wires_dropped.sed $(VIEWS_FAULT_WORK)/dbc_bank.txt > $(VIEWS_FAULT_WORK)/dbc_bank_edited.txt
	! cmp -s $(VIEWS_FAULT_WORK)/dbc_bank.txt $(VIEWS_FAULT_WORK)/dbc_bank_edited.txt
	strm2gds $(VIEWS_FAULT_WORK)/dbc_bank_edited.txt $(VIEWS_FAULT_WORK)/dbc_bank_edited.gds
	$(call expect_failure,python3 $(PROJECT_ROOT)/scripts/block_gds.py --gds $(VIEWS_DIR)/inkberry_dbc.gds \
	    --bank-gds $(VIEWS_FAULT_WORK)/dbc_bank_edited.gds --def $(VIEWS_TOP_RESULTS)/6_final.def,\
	    $(VIEWS_FAULT_WORK)/gds.log,check-views-gds-fault,differs from)

check-views-lef-fault:
	$(call views_fault_copy,lef,abstract_pin_layer.sed,inkberry_dbc.lef)
	$(call expect_failure,$(call views_fault_read,lef),$(VIEWS_FAULT_WORK)/lef.log,check-views-lef-fault,has other shapes)

check-views-timing-fault:
	$(call views_fault_copy,timing,timing_view_direction.sed,inkberry_dbc_slow.lib)
	$(call expect_failure,$(call views_fault_read,timing),$(VIEWS_FAULT_WORK)/timing.log,check-views-timing-fault,is output in)

check-views-spef-fault:
	$(call views_fault_copy,spef,spef_clock_root_dropped.sed,inkberry_dbc_slow.spef)
	$(call expect_failure,$(call views_fault_read,spef),$(VIEWS_FAULT_WORK)/spef.log,check-views-spef-fault,has no parasitics)

check-pin-tables-fault:
	@mkdir -p $(VIEWS_FAULT_WORK)
	sed -f $(FAULTS)/pin_order_swapped.sed $(VIEWS_DIR)/inkberry_dbc.lef > $(VIEWS_FAULT_WORK)/swapped.lef
	! cmp -s $(VIEWS_DIR)/inkberry_dbc.lef $(VIEWS_FAULT_WORK)/swapped.lef
	cp $(PROJECT_ROOT)/doc/integration.rst $(VIEWS_FAULT_WORK)/integration.rst
	$(call expect_failure,python3 $(PROJECT_ROOT)/scripts/pin_tables.py --lef $(VIEWS_FAULT_WORK)/swapped.lef \
	    --doc $(VIEWS_FAULT_WORK)/integration.rst,$(VIEWS_FAULT_WORK)/pin_tables.log,check-pin-tables-fault,bit order)

# the CI steps against the open-items list
CI_STEPS_WORK = $(CHECKS_WORK)/ci_steps

.PHONY: check-ci-steps check-ci-steps-fault
check-ci-steps:
	$(PROJECT_ROOT)/tests/ci/step_test.sh

check-ci-steps-fault:
	@mkdir -p $(CI_STEPS_WORK)
	sed -f $(FAULTS)/ci_row_without_item.sed $(PROJECT_ROOT)/.ci/step.sh > $(CI_STEPS_WORK)/step.sh
	! cmp -s $(PROJECT_ROOT)/.ci/step.sh $(CI_STEPS_WORK)/step.sh
	$(call expect_failure,STEP_SCRIPT=$(CI_STEPS_WORK)/step.sh $(PROJECT_ROOT)/tests/ci/step_test.sh,\
	    $(CI_STEPS_WORK)/run.log,check-ci-steps-fault,cases not as due)

# the flow's static drop estimate of the final top, the banks at their own runs' power and the cells at the
# workload's, against the top's share; it stands in for the sign-off drop check, whose row in signoff/pending says why
DROP_WORK = $(CHECKS_WORK)/drop
DROP_POWER ?= $(PROJECT_ROOT)/build/signoff/inkberry_dbc/power/instances.tsv
DROP_LIMIT = 2.0
DROP_BANK_REPORT ?= $(PROJECT_ROOT)/build/signoff/dbc_bank/report.json
DROP_BANK_POWER = $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(DROP_BANK_REPORT))
drop_estimate = $(MAKE) --no-print-directory top-drop DROP_STAGE=../eco/6_final TOP_DROP_DIR=$(DROP_WORK)/$(1) \
    INSTANCE_POWER=$(DROP_POWER) BANK_POWER_MW=$(DROP_BANK_POWER) $(2) && cp $(TOP_LOGS)/supply_drop.log $(DROP_WORK)/$(1).log

.PHONY: check-drop check-drop-fault
check-drop:
	@test -s $(DROP_POWER) || { echo "check-drop: no instance powers in $(DROP_POWER)"; exit 1; }
	@mkdir -p $(DROP_WORK)
	$(call drop_estimate,final)
	python3 $(PROJECT_ROOT)/scripts/drop_limit.py --log $(DROP_WORK)/final.log --limit $(DROP_LIMIT) \
	    --voltages $(DROP_WORK)/final --bank-report $(DROP_BANK_REPORT)

check-drop-fault:
	@test -s $(DROP_POWER) || { echo "check-drop-fault: no instance powers in $(DROP_POWER)"; exit 1; }
	@mkdir -p $(DROP_WORK)
	$(call drop_estimate,heavy,BANK_POWER_MW=40)
	$(call expect_failure,python3 $(PROJECT_ROOT)/scripts/drop_limit.py --log $(DROP_WORK)/heavy.log --limit $(DROP_LIMIT),\
	    $(DROP_WORK)/heavy_limit.log,check-drop-fault,over its limit)
	$(call drop_estimate,final)
	sed -f $(FAULTS)/bank_drop_high.sed $(DROP_BANK_REPORT) > $(DROP_WORK)/bank_drop_high.json
	! cmp -s $(DROP_BANK_REPORT) $(DROP_WORK)/bank_drop_high.json
	$(call expect_failure,python3 $(PROJECT_ROOT)/scripts/drop_limit.py --log $(DROP_WORK)/final.log --limit $(DROP_LIMIT) \
	    --voltages $(DROP_WORK)/final --bank-report $(DROP_WORK)/bank_drop_high.json,\
	    $(DROP_WORK)/bank_drop_high.log,check-drop-fault,both levels.*over its limit)

# hold buffers of both final layouts, classed by the pin that each chain ends at
HOLD_WORK = $(CHECKS_WORK)/hold_buffers
HOLD_BANK_DEF ?= $(BANK_RESULTS)/6_final.def
HOLD_TOP_DEF ?= $(TOP_FINAL_RESULTS)/6_final.def
HOLD_BANK_VIEWS ?= $(CHECKS_BANK_VIEWS)
HOLD_CELL_LEFS = $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
HOLD_BANK_LEFS = $(HOLD_CELL_LEFS) $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeregfile_128x64.lef
HOLD_TOP_LEFS = $(HOLD_CELL_LEFS) $(HOLD_BANK_VIEWS)/dbc_bank.lef
# no limit by default; the hold work aims at 450 in the bank and 1,500 at the top
HOLD_BANK_MAX ?=
HOLD_TOP_MAX ?=
HOLD_BANK_TARGET = 450
HOLD_TOP_TARGET = 1500
# $(1) DEF, $(2) LEF files, $(3) limit or empty, $(4) further options
hold_chains = python3 $(PROJECT_ROOT)/scripts/hold_chains.py --def $(1) $(addprefix --lef ,$(2)) $(if $(3),--max $(3)) $(4)

.PHONY: hold-buffers check-hold-buffers-fault
hold-buffers:
	@mkdir -p $(HOLD_WORK)
	@failed=; \
	$(call hold_chains,$(HOLD_BANK_DEF),$(HOLD_BANK_LEFS),$(HOLD_BANK_MAX),--table $(HOLD_WORK)/dbc_bank.txt \
	    --chains $(HOLD_WORK)/dbc_bank_chains.tsv) || failed="$$failed $(CHECKS_BANK_LEVEL)"; \
	$(call hold_chains,$(HOLD_TOP_DEF),$(HOLD_TOP_LEFS),$(HOLD_TOP_MAX),--table $(HOLD_WORK)/inkberry_dbc.txt \
	    --chains $(HOLD_WORK)/inkberry_dbc_chains.tsv) || failed="$$failed $(CHECKS_TOP_LEVEL)"; \
	test -z "$$failed" || { echo "hold-buffers failed in$$failed"; exit 1; }

# why the chains were needed: each chain end timed with the sign-off parasitics and scan_en free, at the fast
# corner unless HOLD_CORNER names the slow one
HOLD_STA ?= sta
HOLD_CORNER ?= fast
HOLD_CAUSES_WORK = $(HOLD_WORK)/causes_$(HOLD_CORNER)
HOLD_BANK_NETLIST ?= $(BANK_RESULTS)/6_final.v
HOLD_TOP_NETLIST ?= $(TOP_FINAL_RESULTS)/6_final.v
HOLD_CORNER_LIBS = $(call cell_libs,$(if $(filter slow,$(HOLD_CORNER)),SS,FF),LVT SLVT)
HOLD_BANK_SPEF ?= $(FLAT_BANK_SPEF_$(HOLD_CORNER))
HOLD_TOP_SPEF ?= $(FLAT_TOP_SPEF_$(HOLD_CORNER))
hold_margin = $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' $(1))
HOLD_BANK_MARGIN ?= $(call hold_margin,$(PROJECT_ROOT)/flow/bank/cts.mk)
HOLD_TOP_MARGIN ?= $(call hold_margin,$(PROJECT_ROOT)/flow/top/config.mk)
# each candidate's delay at the corner (hold-cells) less the 5% early derate, with 1 ps of wire
HOLD_COUNT_CELLS_fast = BUFx2_ASAP7_75t_L=10.5 HB4xp67_ASAP7_75t_L=30.2
HOLD_COUNT_CELLS_slow = BUFx2_ASAP7_75t_L=18.0 HB4xp67_ASAP7_75t_L=53.2
# $(1) level, $(2) libraries, $(3) netlist, $(4) parasitics, $(5) margin
hold_causes = HOLD_TOP=$(1) HOLD_LIBS="$(2)" HOLD_NETLIST=$(3) HOLD_SPEF=$(4) \
    HOLD_SDC=$(PROJECT_ROOT)/constraints/$(1).func.sdc HOLD_CHAINS=$(HOLD_WORK)/$(1)_chains.tsv \
    HOLD_REPORTS=$(HOLD_CAUSES_WORK)/$(1) $(HOLD_STA) -no_splash -threads $(THREADS) -exit \
    $(PROJECT_ROOT)/scripts/hold_causes.tcl > $(HOLD_CAUSES_WORK)/$(1).log 2>&1 \
    || { tail -20 $(HOLD_CAUSES_WORK)/$(1).log; exit 1; }; \
    python3 $(PROJECT_ROOT)/scripts/hold_causes.py --chains $(HOLD_WORK)/$(1)_chains.tsv \
    --reports $(HOLD_CAUSES_WORK)/$(1) --margin $(5) $(addprefix --cell ,$(HOLD_COUNT_CELLS_$(HOLD_CORNER))) \
    --paths $(HOLD_CAUSES_WORK)/$(1)_paths.tsv | tee $(HOLD_CAUSES_WORK)/$(1).txt

.PHONY: hold-causes hold-cells
hold-causes: hold-buffers
	@mkdir -p $(HOLD_CAUSES_WORK)
	$(call hold_causes,dbc_bank,$(HOLD_CORNER_LIBS) $(MACRO_LIBS),$(HOLD_BANK_NETLIST),$(HOLD_BANK_SPEF),$(HOLD_BANK_MARGIN))
	$(call hold_causes,inkberry_dbc,$(HOLD_CORNER_LIBS) $(HOLD_BANK_VIEWS)/dbc_bank_$(HOLD_CORNER).lib,$(HOLD_TOP_NETLIST),$(HOLD_TOP_SPEF),$(HOLD_TOP_MARGIN))

# delay, area and power of the cells that can pad a hold path, each driving a flip-flop's D pin and a short wire
HOLD_CANDIDATES = $(foreach cell,BUFx2 BUFx3 BUFx4 HB1xp67 HB2xp67 HB3xp67 HB4xp67,$(cell)_ASAP7_75t_L) \
    $(foreach cell,BUFx2 HB1xp67 HB4xp67,$(cell)_ASAP7_75t_SL $(cell)_ASAP7_75t_R)
HOLD_CELL_WIRE = 0.1
hold_cell_libs = $(foreach vt,LVT SLVT RVT,$(NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz) \
    $(NLDM)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib
hold-cells:
	@mkdir -p $(HOLD_WORK)/cells
	@for corner in FF SS; do \
	    HOLD_CELL_LIBS="$(call hold_cell_libs,$${corner})" HOLD_CELLS="$(HOLD_CANDIDATES)" HOLD_CELL_WIRE=$(HOLD_CELL_WIRE) \
	        HOLD_CELL_OUT=$(HOLD_WORK)/cells/$$corner.tsv $(HOLD_STA) -no_splash -exit $(PROJECT_ROOT)/scripts/hold_cells.tcl \
	        > $(HOLD_WORK)/cells/$$corner.log 2>&1 || { tail -20 $(HOLD_WORK)/cells/$$corner.log; exit 1; }; \
	    echo "$$corner"; column -t $(HOLD_WORK)/cells/$$corner.tsv; \
	done

# both final layouts with a hold buffer before every scan input, against the targets
HOLD_FAULT_WORK = $(HOLD_WORK)/fault
check-hold-buffers-fault:
	@mkdir -p $(HOLD_FAULT_WORK)
	sed -f $(FAULTS)/hold_buffer_every_scan_input.sed $(HOLD_BANK_DEF) > $(HOLD_FAULT_WORK)/dbc_bank.def
	! cmp -s $(HOLD_BANK_DEF) $(HOLD_FAULT_WORK)/dbc_bank.def
	$(call expect_failure,$(call hold_chains,$(HOLD_FAULT_WORK)/dbc_bank.def,$(HOLD_BANK_LEFS),$(HOLD_BANK_TARGET)),\
	    $(HOLD_FAULT_WORK)/dbc_bank.log,check-hold-buffers-fault,more than $(HOLD_BANK_TARGET))
	sed -f $(FAULTS)/hold_buffer_every_scan_input.sed $(HOLD_TOP_DEF) > $(HOLD_FAULT_WORK)/inkberry_dbc.def
	! cmp -s $(HOLD_TOP_DEF) $(HOLD_FAULT_WORK)/inkberry_dbc.def
	$(call expect_failure,$(call hold_chains,$(HOLD_FAULT_WORK)/inkberry_dbc.def,$(HOLD_TOP_LEFS),$(HOLD_TOP_TARGET)),\
	    $(HOLD_FAULT_WORK)/inkberry_dbc.log,check-hold-buffers-fault,more than $(HOLD_TOP_TARGET))

checks: check-hold-margin check-drop check-ram-gates check-reset-x check-reset-x-netlist check-scan check-vt check-spares check-latency check-flat-timing check-clock-tree
check-faults: check-hold-margin-fault check-drop-fault check-ci-steps-fault check-hold-buffers-fault check-floorplan-fault check-feed-points-fault check-ram-gates-fault check-reset-x-fault check-scan-fault check-vt-fault check-spares-fault check-latency-fault check-flow-gate-fault check-flat-timing-fault check-clock-tree-fault
