# the derivative's inputs, read by the released product's targets
CHECKS16_WORK ?= $(BUILD)/checks16
CHECKS16_DESIGN ?= $(PROJECT_ROOT)/designs/inkberry_dbc16.json
CHECKS16_DEFINES ?= $(shell python3 $(PROJECT_ROOT)/scripts/package_sizes.py --design $(CHECKS16_DESIGN) --defines)
checks16_defines = $(or $(CHECKS16_DEFINES),$(error no defines read from $(CHECKS16_DESIGN)))
CHECKS16_BANK_CONFIG ?= $(PROJECT_ROOT)/flow/bank16/config.mk
CHECKS16_TOP_CONFIG ?= $(PROJECT_ROOT)/flow/top16/config.mk
CHECKS16_BANK_RESULTS ?= $(BUILD)/flow_bank16/results/asap7/dbc_bank/base
CHECKS16_BANK_LOGS ?= $(BUILD)/flow_bank16/logs/asap7/dbc_bank/base
CHECKS16_BANK_VIEWS ?= $(BUILD)/views/dbc_bank16
CHECKS16_TOP_RESULTS ?= $(BUILD)/top16/results/asap7/inkberry_dbc/base
CHECKS16_TOP_FINAL_RESULTS ?= $(BUILD)/top16/results/asap7/inkberry_dbc/eco
CHECKS16_TOP_FINAL_LOGS ?= $(BUILD)/top16/logs/asap7/inkberry_dbc/eco
CHECKS16_SYNTH_TOP ?= $(SYNTH_DIR)/inkberry_dbc16/inkberry_dbc.v
CHECKS16_SYNTH_BANK ?= $(SYNTH_DIR)/dbc_bank16/dbc_bank.v
CHECKS16_SIGNOFF_TOP ?= $(BUILD)/signoff/inkberry_dbc16
CHECKS16_SIGNOFF_BANK ?= $(BUILD)/signoff/dbc_bank16
CHECKS16_LIMITS ?= $(PROJECT_ROOT)/signoff/inkberry_dbc16.limits.toml
# the hold work's aim for the derivative, scaled from release 1.1's
CHECKS16_HOLD_BANK = 450
CHECKS16_HOLD_TOP = 2000

flow_setting = $(shell python3 $(PROJECT_ROOT)/scripts/flow_settings.py --config $(1) $(2))

# The derivative takes the released levels' spare scripts through its settings: each spare script lies beside the
# post-resize hook that sources it.
checks16_spares = SPARE_BANK_SETTINGS=$(CHECKS16_BANK_CONFIG) SPARE_TOP_SETTINGS=$(CHECKS16_TOP_CONFIG) \
    SPARE_BANK_DISTANCE=$(call flow_setting,$(CHECKS16_BANK_CONFIG),SPARE_DISTANCE) \
    SPARE_TOP_DISTANCE=$(call flow_setting,$(CHECKS16_TOP_CONFIG),SPARE_DISTANCE) \
    SPARE_BANK_ANCHORS=$(dir $(call flow_setting,$(CHECKS16_BANK_CONFIG),POST_RESIZE_TCL))spares.tcl \
    SPARE_TOP_ANCHORS=$(dir $(call flow_setting,$(CHECKS16_TOP_CONFIG),POST_RESIZE_TCL))spares.tcl SPARE_TOP_TAKEN=

checks16_settings = CHECKS_WORK=$(CHECKS16_WORK) CHECKS_BANK_LEVEL=dbc_bank16 CHECKS_TOP_LEVEL=inkberry_dbc16 \
    RTL_DEFINES="$(checks16_defines)" CHECKS_BANK_VIEWS=$(CHECKS16_BANK_VIEWS) \
    BANK_RESULTS=$(CHECKS16_BANK_RESULTS) BANK_LOGS=$(CHECKS16_BANK_LOGS) TOP_RESULTS=$(CHECKS16_TOP_RESULTS) \
    TOP_FINAL_RESULTS=$(CHECKS16_TOP_FINAL_RESULTS) TOP_ECO_RESULTS=$(CHECKS16_TOP_FINAL_RESULTS) \
    TOP_FINAL_LOGS=$(CHECKS16_TOP_FINAL_LOGS) LATENCY_LIMITS=$(CHECKS16_LIMITS) \
    FLAT_TOP_PARASITICS=$(CHECKS16_SIGNOFF_TOP)/parasitics FLAT_BANK_PARASITICS=$(CHECKS16_SIGNOFF_BANK)/parasitics \
    CLOCK_TREE_CONFIG=$(PROJECT_ROOT)/signoff/inkberry_dbc16.toml \
    HOLD_BANK_MAX=$(CHECKS16_HOLD_BANK) HOLD_TOP_MAX=$(CHECKS16_HOLD_TOP) \
    HOLD_BANK_TARGET=$(CHECKS16_HOLD_BANK) HOLD_TOP_TARGET=$(CHECKS16_HOLD_TOP)
# $(1) targets of the released product, $(2) further settings
checks16_make = $(MAKE) --no-print-directory -C $(PROJECT_ROOT) $(1) $(checks16_settings) $(2)

.PHONY: checks16 check-faults16 check-flow-gate16 check-floorplan16 check-vt16 check-spares16 check-scan16 \
    check-reset-x16 check-reset-x-netlist16 check-ram-gates16 check-latency16 latency-run16 hold-buffers16 \
    check-flat-timing16 check-clock-tree16 check-hold-margin16 check-drop16

check-flow-gate16:
	$(call checks16_make,check-flow-gate)

check-vt16:
	$(call checks16_make,check-vt,\
	    VT_TOP=$(call latest_layout,$(CHECKS16_TOP_FINAL_RESULTS),\
	    $(call latest_layout,$(CHECKS16_TOP_RESULTS),$(CHECKS16_SYNTH_TOP))) \
	    VT_BANK=$(call latest_layout,$(CHECKS16_BANK_RESULTS),$(CHECKS16_SYNTH_BANK)))

check-spares16:
	$(call checks16_make,check-spares,$(checks16_spares))

check-scan16:
	$(call checks16_make,check-scan,SCAN_NETLISTS="$(CHECKS16_TOP_FINAL_RESULTS)/6_final.v $(CHECKS16_BANK_RESULTS)/6_final.v")

check-reset-x16:
	$(call checks16_make,check-reset-x)

check-reset-x-netlist16:
	$(call checks16_make,check-reset-x-netlist,RESET_X_NETLISTS="$(CHECKS16_SYNTH_TOP) $(CHECKS16_SYNTH_BANK)")

# The bench instantiates the RAM wrappers alone, which do not see the bank count: the run is that of the
# released product, kept in the derivative's folder.
check-ram-gates16:
	$(call checks16_make,check-ram-gates)

# from the derivative's sign-off bench run (make bench16), or from the simulator's own latency run
CHECKS16_LATENCY_LOG ?= $(BUILD)/signoff_runs/inkberry_dbc16.bench/bench/run.test=latency.log
check-latency16:
	$(call checks16_make,check-latency,LATENCY_LOG=$(CHECKS16_LATENCY_LOG))

latency-run16:
	$(call checks16_make,latency-run)

hold-buffers16:
	$(call checks16_make,hold-buffers)

# these read the whole sign-off runs of the derivative's levels
check-flat-timing16:
	$(call checks16_make,check-flat-timing)

check-clock-tree16:
	$(call checks16_make,check-clock-tree)

check-hold-margin16:
	$(call checks16_make,check-hold-margin,HOLD_MARGIN_BANK_SDC=dbc_bank16 \
	    BANK_HOLD_MARGIN=$(call flow_setting,$(CHECKS16_BANK_CONFIG),HOLD_SLACK_MARGIN))

# The drop estimate is the released top's drop stage on the derivative's final layout. That stage reads the
# released top's settings, so the outline and bumps of the derivative's settings are given on the command line,
# which every make below takes over the files. Its work folder is the checks' own, so that the derivative's
# layout folder is only read.
CHECKS16_DROP_SETTINGS = DIE_WIDTH DIE_HEIGHT BUMP_PITCH BUMP_PAD BUMP_FEED_STEP
check-drop16:
	settings="$$(python3 $(PROJECT_ROOT)/scripts/flow_settings.py --config $(CHECKS16_TOP_CONFIG) --pairs \
	    $(CHECKS16_DROP_SETTINGS))"; \
	$(call checks16_make,check-drop,DROP_POWER=$(CHECKS16_SIGNOFF_TOP)/power/instances.tsv \
	    DROP_BANK_REPORT=$(CHECKS16_SIGNOFF_BANK)/report.json TOP_WORK=$(CHECKS16_WORK)/drop \
	    TOP_BANK_VIEWS=$(CHECKS16_BANK_VIEWS) TOP_NETLIST=$(CHECKS16_SYNTH_TOP) $$settings)

# floorplan and scan plan of the placed top, with the bank and chain counts of the derivative's RTL
floorplan16 = python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --config $(CHECKS16_TOP_CONFIG) \
    --bank-config $(CHECKS16_BANK_CONFIG) --def $(1) --bank-def $(CHECKS16_BANK_RESULTS)/3_place.def \
    --lef $(CHECKS16_BANK_VIEWS)/dbc_bank.lef --cell-lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    --cell-lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef --macro-lef $(ASAP7)/lef/fakeram_256x128.lef \
    --macro-lef $(ASAP7)/lef/fakeregfile_128x64.lef $(addprefix --define ,$(checks16_defines))

check-floorplan16:
	$(call floorplan16,$(CHECKS16_TOP_RESULTS)/3_place.def)

checks16: check-flow-gate16 check-floorplan16 check-vt16 check-spares16 check-scan16 check-reset-x16 \
    check-reset-x-netlist16 check-ram-gates16 check-latency16 hold-buffers16 check-flat-timing16 check-clock-tree16 \
    check-hold-margin16 check-drop16

# bad inputs
FLOORPLAN16_FAULT_WORK = $(CHECKS16_WORK)/floorplan_fault
# $(1) sed script, $(2) copy
floorplan16_fault_copy = mkdir -p $(FLOORPLAN16_FAULT_WORK) && sed -f $(FAULTS)/$(1) $(CHECKS16_TOP_RESULTS)/3_place.def \
    > $(FLOORPLAN16_FAULT_WORK)/$(2) && ! cmp -s $(CHECKS16_TOP_RESULTS)/3_place.def $(FLOORPLAN16_FAULT_WORK)/$(2)

.PHONY: check-floorplan16-fault check-latency16-fault check-hold-buffers16-fault check-clock-tree16-fault \
    check-clock-tree16-window-fault check-spares16-fault \
    check-flat-timing16-fault
# the last bad input is the released top's placement, built first where this runs ahead of the released product
check-floorplan16-fault:
	$(call floorplan16_fault_copy,reset_stage_north.sed,reset_stage_north.def)
	$(call expect_failure,$(call floorplan16,$(FLOORPLAN16_FAULT_WORK)/reset_stage_north.def),\
	    $(FLOORPLAN16_FAULT_WORK)/reset_stage_north.log,check-floorplan16-fault (reset stage moved),FAIL reset stages)
	$(call floorplan16_fault_copy,floorplan_spare_clocked.sed,spare_clocked.def)
	$(call expect_failure,$(call floorplan16,$(FLOORPLAN16_FAULT_WORK)/spare_clocked.def),\
	    $(FLOORPLAN16_FAULT_WORK)/spare_clocked.log,check-floorplan16-fault (spare register clocked),1 more flip-flops in no chain)
	$(call floorplan16_fault_copy,floorplan_scan_ports_swapped.sed,scan_ports_swapped.def)
	$(call expect_failure,$(call floorplan16,$(FLOORPLAN16_FAULT_WORK)/scan_ports_swapped.def),\
	    $(FLOORPLAN16_FAULT_WORK)/scan_ports_swapped.log,check-floorplan16-fault (scan ports swapped),chain 0 enters bank 1)
	$(MAKE) --no-print-directory -C $(PROJECT_ROOT) bank-abstract top-place
	$(call expect_failure,$(call floorplan16,$(BUILD)/top/results/asap7/inkberry_dbc/base/3_place.def),\
	    $(FLOORPLAN16_FAULT_WORK)/released_top.log,check-floorplan16-fault (released top),12 placed and 16 in the RTL)
	@grep -q "20 scan_in ports .* 24 chains, 16 to 23 at the top" $(FLOORPLAN16_FAULT_WORK)/released_top.log \
	    || { echo "check-floorplan16-fault (released top): the chain count passed"; exit 1; }

# the released product's slow bank, a 12-bank run, against the derivative's RTL
check-latency16-fault:
	$(call expect_failure,$(call checks16_make,check-latency,LATENCY_LOG=$(FAULTS)/latency_slow_bank.log),\
	    $(CHECKS16_WORK)/latency_fault.log,check-latency16-fault,the run had 12 banks and the RTL has 16)

check-hold-buffers16-fault:
	$(call checks16_make,check-hold-buffers-fault)

# The tied register's clock is tried in each of the 16 banks. The release layouts' chain ends outside the window
# do not recur in the derivative, whose chain ends lie within it, so a port register is put outside the window by
# slowing the clock leaf of the register port's read data register 3. The derivative's tree is built anew with
# each layout, so the leaf is found through that register's clock pin.
CLOCK_TREE16_FAULT_WORK = $(CHECKS16_WORK)/clock_tree_fault
CLOCK_TREE16_PORT_REGISTER = u_reg_port.rdata_q[3]
check-clock-tree16-fault: check-clock-tree16-window-fault
	$(call checks16_make,check-clock-tree-tied-fault)

check-clock-tree16-window-fault:
	@mkdir -p $(CLOCK_TREE16_FAULT_WORK)
	net=$$(grep -F ' \$(CLOCK_TREE16_PORT_REGISTER)$$' $(CHECKS16_TOP_FINAL_RESULTS)/6_final.v | sed -n 's/.*(\.CLK(\([^)]*\)).*/\1/p'); \
	leaf=$$(grep -B1 "^ *\.Y($$net));" $(CHECKS16_TOP_FINAL_RESULTS)/6_final.v | sed -n 's/^ *[A-Za-z0-9_]* \([^ ]*\) (.*/\1/p'); \
	test -n "$$leaf" || { echo "check-clock-tree16-fault: no clock leaf found for $(CLOCK_TREE16_PORT_REGISTER)"; exit 1; }; \
	echo "clock leaf of $(CLOCK_TREE16_PORT_REGISTER): $$leaf on $$net"; \
	sed -e "s/LEAF/$$leaf/g" $(FAULTS)/clock_port_leaf_slow.sed > $(CLOCK_TREE16_FAULT_WORK)/leaf.sed
	sed -f $(CLOCK_TREE16_FAULT_WORK)/leaf.sed $(CHECKS16_TOP_FINAL_RESULTS)/6_final.v > $(CLOCK_TREE16_FAULT_WORK)/inkberry_dbc_leaf.v
	! cmp -s $(CHECKS16_TOP_FINAL_RESULTS)/6_final.v $(CLOCK_TREE16_FAULT_WORK)/inkberry_dbc_leaf.v
	$(call expect_failure,$(call checks16_make,check-clock-tree,FLAT_MODES=func FLAT_CLOCK_MODES=func FLAT_CORNERS=slow \
	    FLAT_WORK=$(CLOCK_TREE16_FAULT_WORK) FLAT_TOP_NETLIST=$(CLOCK_TREE16_FAULT_WORK)/inkberry_dbc_leaf.v),\
	    $(CLOCK_TREE16_FAULT_WORK)/clock_tree.log,check-clock-tree16-fault (port register leaf slowed),\
	    top: [0-9]* of [0-9]* port registers more than .*u_reg_port.rdata_q)

check-flat-timing16-fault:
	$(call checks16_make,check-flat-timing-fault)

# The first cover group serves the cell farthest from the core's centre, so with it deleted from both layouts the
# cells of that corner lie beyond the spacing rule. The open-items list is left empty, so that no row can hide it.
SPARES16_FAULT_WORK = $(CHECKS16_WORK)/spares_fault
check-spares16-fault:
	@mkdir -p $(SPARES16_FAULT_WORK)
	sed -f $(FAULTS)/spare_cover_deleted.sed $(CHECKS16_TOP_RESULTS)/3_place.def > $(SPARES16_FAULT_WORK)/top_placed.def
	! cmp -s $(CHECKS16_TOP_RESULTS)/3_place.def $(SPARES16_FAULT_WORK)/top_placed.def
	sed -f $(FAULTS)/spare_cover_deleted.sed $(CHECKS16_TOP_FINAL_RESULTS)/6_final.def > $(SPARES16_FAULT_WORK)/top_final.def
	! cmp -s $(CHECKS16_TOP_FINAL_RESULTS)/6_final.def $(SPARES16_FAULT_WORK)/top_final.def
	$(call expect_failure,$(call checks16_make,check-spares,$(checks16_spares) SPARE_PENDING=$(FAULTS)/empty_pending \
	    SPARE_TOP_PLACED=$(SPARES16_FAULT_WORK)/top_placed.def SPARE_TOP_FINAL=$(SPARES16_FAULT_WORK)/top_final.def \
	    SPARES_WORK=$(SPARES16_FAULT_WORK)),$(SPARES16_FAULT_WORK)/run.log,check-spares16-fault (cover group deleted),\
	    inkberry_dbc16 placed spacing: .* farther)

check-faults16: check-floorplan16-fault check-latency16-fault check-hold-buffers16-fault check-clock-tree16-fault \
    check-spares16-fault \
    check-flat-timing16-fault
