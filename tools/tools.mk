# Tool invocations used by flow/flow.mk. Another team's tools replace this file
# (and synth.tcl), while the stage scripts under flow/ stay as they are.

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

SYNTH_TOOL   ?= gatesyn
PNR_TOOL     ?= laypnr
VIEWER_TOOL  ?= openroad
GDS_TOOL     ?= klayout

# Synthesis: one Tcl script, settings in the environment
SYNTH_RUN = $(SYNTH_TOOL) $(TOOLS_DIR)/synth.tcl

# Place and route: one OpenROAD Tcl script a stage, the stage's hooks first
PNR_RUN = $(PNR_TOOL) -no_splash -threads $(THREADS) -exit

# Pictures and checks that need the open viewer (it can't read the router's .odb, so DEF)
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER_TOOL) -no_splash -threads $(THREADS) -exit

# GDS merge: a KLayout script, settings as -rd pairs
GDS_RUN = $(GDS_TOOL) -zz

# Stage hooks: commands of the router's own, sourced by flow/common.tcl when present
export FLOW_HOOK_DIR := $(abspath $(TOOLS_DIR)/hooks)
