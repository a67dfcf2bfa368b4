include $(dir $(lastword $(MAKEFILE_LIST)))../bank/config.mk

export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/dbc_bank16/dbc_bank.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/dbc_bank16.func.sdc

# outline
# 480 sites by 560 rows, eight to a row of the derivative's top. Every edge falls on the site, row and M4/M5
# track grids. The RAM stack leaves a logic column of about 7.7 um beside the key RAM and 116 full rows
# (31.3 um) below it.
export DIE_AREA = 0 0 25.92 151.2
export CORE_AREA = 0.432 0.54 25.488 150.66
