# testbench runs, as listed in design.json, in Verilator and in the four-state simulator

-include tools/sim.mk

TB_BUILD := build/tb
TB_TOP := xbs_tb
TB_FILES := tb/xbs_model.sv tb/fakeram_32x46.sv tb/xbs_tb.sv
TB_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
TB_CELLS := $(TB_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(TB_CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	$(TB_CELL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v
TB_RTL = $(shell sed -e 's/\/\/.*//' -e 's/\#.*//' -e '/^[+-]/d' rtl/files.f)
TB_PERIOD := +period_ns=0.8
TB_JOBS ?= 8
TB_VERILATOR := $(TB_BUILD)/verilator/V$(TB_TOP)

# one line of plusargs for each run
tb_runs = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

# $(call tb_each,COMMAND,FOLDER[,RUNS]): runs COMMAND with the plusargs of each run in $$args, logs to FOLDER;
# RUNS prints the plusarg lines, by default those of design.json
define tb_each
@mkdir -p $(2); passed=0; failed=0; \
while read -r args; do \
	name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g'); \
	start=$$(date +%s.%N); \
	$(1) > $(2)/$$name.log 2>&1; status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(2)/$$name.log | grep -v '^\s*$$' | tail -1)" = "BENCH PASS" ] && \
	   ! grep -q "BENCH FAIL" $(2)/$$name.log; then \
		passed=$$((passed + 1)); printf "PASS  %-60s %6.1f s\n" "$$name" "$$seconds"; \
	else \
		failed=$$((failed + 1)); printf "FAIL  %-60s %6.1f s\n" "$$name" "$$seconds"; \
		grep -m1 "BENCH FAIL\|Assert\|Error" $(2)/$$name.log; \
	fi; \
done < <($(or $(3),$(tb_runs))); \
echo "bench: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]
endef

$(TB_VERILATOR): $(TB_FILES) $(TB_RTL) rtl/files.f
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module $(TB_TOP) \
		-Mdir $(@D) -o V$(TB_TOP) -j $(TB_JOBS) $(TB_CELLS) $(TB_RTL) $(TB_FILES) \
		> $(@D)/build.log 2>&1 || { grep -m20 -A4 "%Error" $(@D)/build.log; exit 1; }

# every run in Verilator, as sign-off runs them
bench: SHELL := /bin/bash
bench: $(TB_VERILATOR)
	$(call tb_each,$(TB_VERILATOR) $$args $(TB_PERIOD),$(TB_BUILD)/verilator/runs)

# every run in the four-state simulator
bench_sim: SHELL := /bin/bash
bench_sim: $(TB_FILES) $(TB_RTL)
	$(call tb_each,$(call simulate,$(TB_TOP),$(TB_CELLS) $(TB_RTL) $(TB_FILES),$$args $(TB_PERIOD)),$(TB_BUILD)/sim/runs)

# every run from an all-ones start of every flip-flop, in a build of its own
TB_ONES := $(TB_BUILD)/ones/V$(TB_TOP)

$(TB_ONES): $(TB_FILES) $(TB_RTL) rtl/files.f
	@mkdir -p $(@D)
	verilator --binary --timing --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
		--top-module $(TB_TOP) -Mdir $(@D) -o V$(TB_TOP) -j $(TB_JOBS) $(TB_CELLS) $(TB_RTL) $(TB_FILES) \
		> $(@D)/build.log 2>&1 || { grep -m20 -A4 "%Error" $(@D)/build.log; exit 1; }

bench_ones: SHELL := /bin/bash
bench_ones: $(TB_ONES)
	$(call tb_each,$(TB_ONES) $$args $(TB_PERIOD) +verilator+rand+reset+1,$(TB_BUILD)/ones/runs)

# runs with overlapping matchings, at two and at three sub-schedulers, each in a build of its own
TB_K2_RUNS := +test=one_cell +test=workload +test=starvation +test=ties +test=starved_voq
TB_K3_RUNS := $(TB_K2_RUNS)

# The testbench leaves the design's parameters alone, as sign-off requires, so these builds take a copy of the
# top whose default is two or three sub-schedulers.
.PRECIOUS: $(TB_BUILD)/k%/xbs.sv
$(TB_BUILD)/k%/xbs.sv: rtl/xbs.sv
	@mkdir -p $(@D)
	sed 's/parameter int SUBSCHEDULERS = 1/parameter int SUBSCHEDULERS = $*/' $< > $@
	grep -q "parameter int SUBSCHEDULERS = $*" $@

$(TB_BUILD)/k%/V$(TB_TOP): $(TB_FILES) $(TB_RTL) rtl/files.f $(TB_BUILD)/k%/xbs.sv
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module $(TB_TOP) \
		-Mdir $(@D) -o V$(TB_TOP) -j $(TB_JOBS) $(TB_CELLS) $(filter-out rtl/xbs.sv,$(TB_RTL)) $(@D)/xbs.sv $(TB_FILES) \
		> $(@D)/build.log 2>&1 || { grep -m20 -A4 "%Error" $(@D)/build.log; exit 1; }

bench_k2 bench_k3: SHELL := /bin/bash
bench_k2 bench_k3: bench_k%: $(TB_BUILD)/k%/V$(TB_TOP)
	$(call tb_each,$< $$args $(TB_PERIOD),$(TB_BUILD)/k$*/runs,printf '%s\n' $(TB_K$*_RUNS))

# a VOQ reported after the slot number wraps: about 790,000 cycles, so kept out of design.json
bench_wrap: $(TB_VERILATOR)
	@mkdir -p $(TB_BUILD)/verilator/runs
	$(TB_VERILATOR) +test=wrap $(TB_PERIOD) > $(TB_BUILD)/verilator/runs/test=wrap.log 2>&1; \
		tail -3 $(TB_BUILD)/verilator/runs/test=wrap.log; grep -q "^BENCH PASS" $(TB_BUILD)/verilator/runs/test=wrap.log

# the reference model alone, against scenarios worked out by hand
bench_model:
	@mkdir -p $(TB_BUILD)/model
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module xbs_model_tb -Mdir $(TB_BUILD)/model -j $(TB_JOBS) \
		-o Vxbs_model_tb tb/xbs_model.sv tb/xbs_model_tb.sv > $(TB_BUILD)/model/build.log 2>&1
	$(TB_BUILD)/model/Vxbs_model_tb > $(TB_BUILD)/model/run.log 2>&1; grep -v "^- " $(TB_BUILD)/model/run.log; \
		grep -q "^MODEL PASS" $(TB_BUILD)/model/run.log

.PHONY: bench bench_sim bench_ones bench_k2 bench_k3 bench_wrap bench_model
