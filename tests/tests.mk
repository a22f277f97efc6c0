# reset check in the four-state simulator, on the RTL and on the synthesized netlist

RESET_CHECK := build/xcheck
RESET_CHECK_BENCH := tb/fakeram_32x46.sv tests/reset_check.sv
RESET_CHECK_NETLIST ?= $(RESULTS)/synth.v
RESET_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RESET_CELLS := $(sort $(wildcard $(RESET_CELL_DIR)/asap7sc7p5t_*_RVT_*.v))
RESET_CASES := $(wildcard tests/cases/reset/*.sv)

# files in RESET_CHECK_SWAP take the place of the RTL files of the same name
RESET_CHECK_SWAP ?=
reset_check_rtl = $(foreach file,$(RTL_FILES),$(or $(filter %/$(notdir $(file)),$(1)),$(file)))

# $(call reset_check_run,FILES,LOG): passes only on a clean exit whose last line is the pass line
define reset_check_run
$(call simulate,reset_check,$(1) $(RESET_CHECK_BENCH),) > $(2) 2>&1; status=$$?; \
grep -h "^reset check\|passed, \|rror" $(2) | head -20; \
[ $$status -eq 0 ] && [ "$$(tail -1 $(2))" = "1 passed, 0 failed" ]
endef

reset-check: $(RESET_CHECK_BENCH)
	@mkdir -p $(RESET_CHECK)
	@$(call reset_check_run,$(RESET_CELLS) $(call reset_check_rtl,$(RESET_CHECK_SWAP)),$(RESET_CHECK)/rtl.log)

# the kit models the RVT cells alone, so the LVT and SLVT cells are renamed copies of them,
# left without the primitives that the RVT file already defines
$(RESET_CHECK)/cells_%.v: $(RESET_CELLS)
	@mkdir -p $(@D)
	cat $^ | sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

reset-check-netlist: $(RESET_CHECK_NETLIST) $(RESET_CHECK_BENCH) $(RESET_CHECK)/cells_L.v $(RESET_CHECK)/cells_SL.v
	@$(call reset_check_run,$(RESET_CELLS) $(RESET_CHECK)/cells_L.v $(RESET_CHECK)/cells_SL.v $<,$(RESET_CHECK)/netlist.log)

# each case must fail the check on an unknown output
reset-check-case: $(RESET_CHECK_BENCH) $(RESET_CASES)
	@mkdir -p $(RESET_CHECK)
	@$(foreach case,$(RESET_CASES), \
		if { $(call reset_check_run,$(RESET_CELLS) $(call reset_check_rtl,$(case)),$(RESET_CHECK)/case.log); } > /dev/null; then \
			echo "$(case): passed, but must fail"; exit 1; \
		fi; \
		grep -q "^reset check: .* is [xz] in cycle" $(RESET_CHECK)/case.log && grep -q "^0 passed, 1 failed" $(RESET_CHECK)/case.log \
			|| { echo "$(case): failed for another reason"; tail -5 $(RESET_CHECK)/case.log; exit 1; }; \
		echo "$(case): $$(grep -m1 " in cycle " $(RESET_CHECK)/case.log)";)

.PHONY: reset-check reset-check-netlist reset-check-case

# scan: the chains traced from the placed layout into the scan description, and a shift through
# every chain of the placed netlist in the four-state simulator

SCAN_DESCRIPTION := $(RESULTS)/$(DESIGN).scan
SCAN_CHECK := $(RESULTS)/scan_check
SCAN_CHECK_NETLIST ?= $(RESULTS)/place.v
SCAN_CHECK_BENCH := tb/fakeram_32x46.sv $(SCAN_CHECK)/scan_flops.sv tests/scan_shift.sv
SCAN_CHECK_CELLS := $(RESET_CELLS) $(RESET_CHECK)/cells_L.v $(RESET_CHECK)/cells_SL.v
SCAN_CASES := $(wildcard tests/cases/scan/*.txt)

scan-description: $(SCAN_DESCRIPTION)
$(SCAN_DESCRIPTION): $(RESULTS)/place.odb tests/scan_description.tcl constraints/shift.sdc constraints/capture.sdc constraints/test.sdc
	@LAYOUT_DEF=$(RESULTS)/place.def SCAN_DESCRIPTION=$@ openroad -no_splash -exit tests/scan_description.tcl \
		> $(RESULTS)/scan_description.log 2>&1 || { grep "rror" $(RESULTS)/scan_description.log; rm -f $@; exit 1; }
	@grep "^chain" $(RESULTS)/scan_description.log

# the bench reads every flop of the description by its name in the netlist
$(SCAN_CHECK)/scan_flops.sv: $(SCAN_DESCRIPTION) tests/scan_flops.py
	@mkdir -p $(@D)
	@python3 tests/scan_flops.py $< $@

# $(call scan_check_run,NETLIST,LOG): passes only on a clean exit whose last line passes all 16 chains
define scan_check_run
start=$$(date +%s); \
timeout 1800 $(call simulate,scan_shift,$(SCAN_CHECK_CELLS) $(1) $(SCAN_CHECK_BENCH),+description=$(SCAN_DESCRIPTION)) > $(2) 2>&1; status=$$?; \
grep -h "^scan check\|passed, \|rror" $(2) | head -24; \
echo "scan check: $$(($$(date +%s) - start)) s in the simulator"; \
[ $$status -eq 0 ] && [ "$$(tail -1 $(2))" = "16 passed, 0 failed" ]
endef

scan-check: $(SCAN_CHECK_NETLIST) $(SCAN_DESCRIPTION) $(SCAN_CHECK_BENCH) $(RESET_CHECK)/cells_L.v $(RESET_CHECK)/cells_SL.v
	@mkdir -p $(SCAN_CHECK)
	@$(call scan_check_run,$<,$(SCAN_CHECK)/netlist.log)

# each case moves one scan input of the netlist and must fail the check on a chain
scan-check-case: $(SCAN_CHECK_NETLIST) $(SCAN_DESCRIPTION) $(SCAN_CHECK_BENCH) $(SCAN_CASES) $(RESET_CHECK)/cells_L.v $(RESET_CHECK)/cells_SL.v
	@mkdir -p $(SCAN_CHECK)
	@$(foreach case,$(SCAN_CASES), \
		python3 tests/scan_case.py $< $(SCAN_DESCRIPTION) $(SCAN_CHECK)/case.v $$(cat $(case)) || exit 1; \
		if { $(call scan_check_run,$(SCAN_CHECK)/case.v,$(SCAN_CHECK)/case.log); } > /dev/null; then \
			echo "$(case): passed, but must fail"; exit 1; \
		fi; \
		grep -q "^scan check: chain .* bits wrong" $(SCAN_CHECK)/case.log && grep -q "^15 passed, 1 failed" $(SCAN_CHECK)/case.log \
			|| { echo "$(case): failed for another reason"; tail -5 $(SCAN_CHECK)/case.log; exit 1; }; \
		echo "$(case): $$(grep -m1 " bits wrong" $(SCAN_CHECK)/case.log)";)

.PHONY: scan-description scan-check scan-check-case
