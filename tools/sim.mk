# how the four-state simulator is called; tb/tb.mk names it only through this function

SIM_TOOL := poppy

# $(call simulate,TOP,FILES,PLUSARGS): compiles and runs at once, from the repository root
simulate = $(SIM_TOOL) sim $(2) --top $(1) $(3)
