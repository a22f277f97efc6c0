# how each stage's tool is called; the flow's scripts stay tool-neutral

THREADS ?= 8

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr

# $(call synthesize,TOP,FILELIST,SDC,NETLIST,REPORTS,PARAMETERS)
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4) $(5) $(6)

# $(call layout,STAGE,LOG): runs flow/STAGE.tcl from the repository root
layout = $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit flow/$(1).tcl > $(2) 2>&1

include tools/eqcheck.mk
