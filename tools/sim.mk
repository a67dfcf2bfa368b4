ifndef TOOLS_DIR
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/tools.mk
endif

# simulator commands for the project's own benches; $(1) top module, $(2) sources and options
SIM_THREADS ?= 1
SIM_SEED ?= 1
sim_run = poppy sim --top $(1) --seed $(SIM_SEED) --threads $(SIM_THREADS) $(2)

# gate level, with the cell models' specify blocks left out
sim_gate_run = poppy sim --top $(1) --seed $(SIM_SEED) --threads $(SIM_THREADS) -nospecify $(2)

sim_define = +define+$(1)
sim_incdir = +incdir+$(1)
sim_plusarg = +$(1)
