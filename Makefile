DESIGN := xbs
RESULTS ?= build/$(DESIGN)
export RESULTS
SUBSCHEDULERS ?= 1
FILELIST ?= rtl/files.f

include tools/tools.mk

RTL_FILES = $(shell sed -e 's/\/\/.*//' -e 's/\#.*//' -e '/^[+-]/d' $(FILELIST) 2>/dev/null)
CONSTRAINTS := $(wildcard constraints/*.sdc)
LAYOUT_STAGES := floorplan macros pins pdn scan place cts

all: place

# each stage reruns when the content of its inputs changes, not their dates:
# the stamp holds a hash of the inputs and the previous stage's stamp, and is rewritten only when that hash moves
hash_inputs = cat $(1) | sha256sum | cut -c1-64
define stamp_rule
$(RESULTS)/$(1).stamp: FORCE $(filter %.stamp,$(2))
	@mkdir -p $(RESULTS)
	@new=$$$$( { $(call hash_inputs,$(2)); echo '$(3)'; } | sha256sum | cut -c1-64); \
	if [ ! -f $$@ ] || [ "$$$$(cat $$@)" != "$$$$new" ]; then echo "$$$$new" > $$@; fi
endef

$(eval $(call stamp_rule,synth,$(FILELIST) $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl,SUBSCHEDULERS=$(SUBSCHEDULERS)))
$(eval $(call stamp_rule,floorplan,$(RESULTS)/synth.stamp flow/floorplan.tcl flow/settings.tcl tools/layout_hooks.tcl $(CONSTRAINTS)))
$(eval $(call stamp_rule,macros,$(RESULTS)/floorplan.stamp flow/macros.tcl flow/settings.tcl tools/layout_hooks.tcl))
$(eval $(call stamp_rule,pins,$(RESULTS)/macros.stamp flow/pins.tcl flow/settings.tcl tools/layout_hooks.tcl))
$(eval $(call stamp_rule,pdn,$(RESULTS)/pins.stamp flow/pdn.tcl flow/settings.tcl tools/layout_hooks.tcl))
$(eval $(call stamp_rule,scan,$(RESULTS)/pdn.stamp flow/scan.tcl flow/settings.tcl tools/layout_hooks.tcl))
$(eval $(call stamp_rule,place,$(RESULTS)/scan.stamp flow/place.tcl flow/chains.tcl flow/settings.tcl tools/layout_hooks.tcl))
$(eval $(call stamp_rule,cts,$(RESULTS)/place.stamp flow/cts.tcl flow/settings.tcl tools/layout_hooks.tcl $(CONSTRAINTS)))
$(eval $(call stamp_rule,groute,$(RESULTS)/cts.stamp flow/route.tcl flow/settings.tcl tools/layout_hooks.tcl))
$(eval $(call stamp_rule,route,$(RESULTS)/groute.stamp flow/droute.tcl flow/settings.tcl tools/layout_hooks.tcl))
$(eval $(call stamp_rule,eco,$(RESULTS)/route.stamp flow/eco.tcl flow/settings.tcl tools/layout_hooks.tcl))
$(eval $(call stamp_rule,eco2,$(RESULTS)/eco.stamp flow/extract_open.tcl flow/eco2.tcl flow/settings.tcl tools/layout_hooks.tcl))
$(eval $(call stamp_rule,final,$(RESULTS)/eco2.stamp flow/finish.tcl flow/settings.tcl tools/layout_hooks.tcl))
$(eval $(call stamp_rule,views,$(RESULTS)/final.stamp flow/extract_open.tcl flow/model.tcl flow/model_check.tcl flow/model_views.py \
	flow/gds.py flow/pin_table.tcl flow/memories.tcl tests/scan_description.tcl flow/settings.tcl tools/layout_hooks.tcl))

# synthesis
synth: $(RESULTS)/synth.v
$(RESULTS)/synth.v: $(RESULTS)/synth.stamp
	$(call synthesize,$(DESIGN),$(FILELIST),constraints/func.sdc,$@.new,$(RESULTS)/synth,SUBSCHEDULERS=$(SUBSCHEDULERS)) \
		> $(RESULTS)/synth.log 2>&1 || { tail -30 $(RESULTS)/synth.log; exit 1; }
	mv $@.new $@
	@grep -h "cells$$\|^area" $(RESULTS)/synth/cells.rpt $(RESULTS)/synth/area.rpt | head -2

# layout stages, each from the database of the one before
previous_floorplan := synth.v
previous_macros := floorplan.odb
previous_pins := macros.odb
previous_pdn := pins.odb
previous_scan := pdn.odb
previous_place := scan.odb
previous_cts := place.odb
$(foreach stage,$(LAYOUT_STAGES),$(eval \
$(RESULTS)/$(stage).odb: $(RESULTS)/$(stage).stamp | $(RESULTS)/$(previous_$(stage))))
$(LAYOUT_STAGES:%=$(RESULTS)/%.odb):
	@echo "layout: $(basename $(@F))"
	@$(call layout,$(basename $(@F)),$(RESULTS)/$(basename $(@F)).log) \
		|| { tail -30 $(RESULTS)/$(basename $(@F)).log; exit 1; }

floorplan: $(RESULTS)/scan.odb
place: $(RESULTS)/place.odb
cts: $(RESULTS)/cts.odb

# global route, from the tree
groute: $(RESULTS)/groute.odb
$(RESULTS)/groute.odb: $(RESULTS)/groute.stamp | $(RESULTS)/cts.odb
	@echo "layout: groute"
	@$(call layout,route,$(RESULTS)/groute.log) || { tail -30 $(RESULTS)/groute.log; exit 1; }

# detailed route, the repair on the routed layout, and the views of the final layout; each stage's wall time
# goes to wall_times.txt
timed = start=$$(date +%s); $(2) || { tail -30 $(3); exit 1; }; \
	echo "$(1): $$(($$(date +%s) - start)) s" | tee -a $(RESULTS)/wall_times.txt
PYTHON_EXE ?= python3

route: $(RESULTS)/route.odb
$(RESULTS)/route.odb: $(RESULTS)/route.stamp | $(RESULTS)/groute.odb
	@$(call timed,route,$(call layout,droute,$(RESULTS)/route.log),$(RESULTS)/route.log)

eco: $(RESULTS)/eco.odb
$(RESULTS)/eco.odb: $(RESULTS)/eco.stamp | $(RESULTS)/route.odb
	@$(call timed,eco,$(call layout,eco,$(RESULTS)/eco.log),$(RESULTS)/eco.log)

# the second repair, on OpenROAD's extractor's parasitics of the first's layout
extract_open = EXTRACT_STAGE=$(1) openroad -threads $(THREADS) -no_splash -exit flow/extract_open.tcl > $(2) 2>&1
eco2: $(RESULTS)/eco2.odb
$(RESULTS)/eco_open.spef: $(RESULTS)/eco2.stamp | $(RESULTS)/eco.odb
	@$(call timed,extract eco,$(call extract_open,eco,$(RESULTS)/extract_eco.log),$(RESULTS)/extract_eco.log)
$(RESULTS)/eco2.odb: $(RESULTS)/eco2.stamp | $(RESULTS)/eco_open.spef
	@$(call timed,eco2,$(call layout,eco2,$(RESULTS)/eco2.log),$(RESULTS)/eco2.log)

# timing of the second repair's layout on OpenROAD's extractor's parasitics, as sign-off reads them
timing_open = TIMING_STAGE=$(1) $(call layout,timing_open,$(2))
$(RESULTS)/reports/eco2_open_summary.txt: $(RESULTS)/eco2.stamp flow/timing_open.tcl | $(RESULTS)/eco2.odb
	@$(call timed,extract eco2,$(call extract_open,eco2,$(RESULTS)/extract_eco2.log),$(RESULTS)/extract_eco2.log)
	@$(call timed,timing eco2,$(call timing_open,eco2,$(RESULTS)/timing_eco2.log),$(RESULTS)/timing_eco2.log)

# the final layout, and the views that the level above takes, in one hand-off folder
HANDOFF := $(RESULTS)/handoff
KIT_CORNERS := SS TT FF
view_corner_SS := slow
view_corner_TT := typical
view_corner_FF := fast
VIEWS := $(addprefix $(HANDOFF)/$(DESIGN),.gds .v .lef _pins.csv _memories.csv .scan $(KIT_CORNERS:%=_%.lib) $(KIT_CORNERS:%=_%.spef)) \
	$(KIT_CORNERS:%=$(HANDOFF)/model_check_%.txt) $(KIT_CORNERS:%=$(HANDOFF)/$(DESIGN)_model_%.sdc) $(addprefix $(HANDOFF)/,interface.rst integration.rst scan.rst bist.rst)
views: $(VIEWS)
	@cd $(HANDOFF) && sha256sum $$(ls | grep -v "^manifest") > manifest.txt
	@echo "views: $$(wc -l < $(HANDOFF)/manifest.txt) files in $(HANDOFF)"

$(RESULTS)/final.odb: $(RESULTS)/final.stamp | $(RESULTS)/eco2.odb
	@$(call timed,finish,$(call layout,finish,$(RESULTS)/finish.log),$(RESULTS)/finish.log)
$(RESULTS)/final.gds: $(RESULTS)/views.stamp | $(RESULTS)/final.odb
	@$(call timed,gds,$(PYTHON_EXE) flow/gds.py $(RESULTS)/final.def $@ > $(RESULTS)/gds.log 2>&1,$(RESULTS)/gds.log)
$(HANDOFF)/$(DESIGN).gds: $(RESULTS)/final.gds
	cp $< $@
$(HANDOFF)/$(DESIGN).v: $(RESULTS)/final.odb
	cp $(RESULTS)/final.v $@
$(HANDOFF)/$(DESIGN).lef: $(RESULTS)/final.odb
	@test -f $@
$(HANDOFF)/%.rst: doc/%.rst | $(RESULTS)/final.odb
	cp $< $@

# tables of the pins and of the SRAMs with their collars, and the scan chains traced in the final layout;
# the pins do not move after placement, so the layout check holds the table and the abstract against the placed layout
$(HANDOFF)/$(DESIGN)_pins.csv: $(RESULTS)/views.stamp $(HANDOFF)/$(DESIGN).lef | $(RESULTS)/final.odb
	@PIN_TABLE=$@.new $(call layout,pin_table,$(RESULTS)/pin_table.log) || { tail -20 $(RESULTS)/pin_table.log; exit 1; }
	@LAYOUT_DEF=$(RESULTS)/place.def PIN_TABLE=$@.new ABSTRACT_LEF=$(HANDOFF)/$(DESIGN).lef \
		openroad -no_splash -exit tests/check_layout.tcl > $(RESULTS)/pin_check.log 2>&1 \
		|| { grep "FAIL\|rror" $(RESULTS)/pin_check.log; exit 1; }
	@grep "pin table\|abstract" $(RESULTS)/pin_check.log
	@mv $@.new $@
$(HANDOFF)/$(DESIGN)_memories.csv: $(RESULTS)/views.stamp | $(RESULTS)/final.odb
	@MEMORY_TABLE=$@ $(call layout,memories,$(RESULTS)/memories.log) || { tail -20 $(RESULTS)/memories.log; exit 1; }
$(HANDOFF)/$(DESIGN).scan: $(RESULTS)/views.stamp | $(RESULTS)/final.odb
	@LAYOUT_DEF=$(RESULTS)/final.def SCAN_DESCRIPTION=$@ openroad -no_splash -exit tests/scan_description.tcl \
		> $(RESULTS)/scan_final.log 2>&1 || { grep "rror" $(RESULTS)/scan_final.log; rm -f $@; exit 1; }

# Parasitics from OpenROAD's extractor, which sign-off uses. The kit has one set of extraction rules, so
# every corner gets the same file.
$(RESULTS)/final_open.spef: $(RESULTS)/views.stamp | $(RESULTS)/final.odb
	@$(call timed,extract final,$(call extract_open,final,$(RESULTS)/extract_final.log),$(RESULTS)/extract_final.log)
$(HANDOFF)/$(DESIGN)_%.spef: $(RESULTS)/final_open.spef
	cp $< $@

# timing model of each corner in a session of its own, and the model under a top of the block's own ports
# against the block's timing at the same corner; a model that lost a port must fail the comparison
$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF)/$(DESIGN)_%.spef
	@$(call timed,model $*,MODEL_CORNER=$(view_corner_$*) $(call layout,model,$(RESULTS)/model_$*.log),$(RESULTS)/model_$*.log)
$(HANDOFF)/model_check_%.txt: $(HANDOFF)/$(DESIGN)_%.lib flow/model_views.py
	@cd $(RESULTS)/reports && python3 $(CURDIR)/flow/model_views.py prepare $(DESIGN) ports_$*_block.tsv ports_$*.sdc \
		ports_$*_clocks.tsv view_$*.v view_$*.sdc
	@$(call timed,model check $*,MODEL_CORNER=$(view_corner_$*) $(call layout,model_check,$(RESULTS)/model_check_$*.log),$(RESULTS)/model_check_$*.log)
	@cd $(RESULTS)/reports && python3 $(CURDIR)/flow/model_views.py compare $* ports_$*_block.tsv ports_$*_model.tsv $(abspath $@).new
	@cd $(RESULTS)/reports && head -n -1 ports_$*_model.tsv > ports_$*_case.tsv && \
		! python3 $(CURDIR)/flow/model_views.py compare $* ports_$*_block.tsv ports_$*_case.tsv case_$*.txt > case_$*.log 2>&1 && \
		echo "a model that lost a port: $$(tail -1 case_$*.log)"
	@mv $@.new $@
$(HANDOFF)/$(DESIGN)_model_%.sdc: $(HANDOFF)/model_check_%.txt
	cp $(RESULTS)/reports/view_$*.sdc $@

# skew and insertion of both clock trees at each corner; each case in tests/cases/skew must fail it
SKEW_DEF ?= $(RESULTS)/cts.def
skew_run = LAYOUT_DEF=$(SKEW_DEF) SKEW_CORNER=$(1) LAYOUT_CASE=$(2) openroad -threads $(THREADS) -no_splash -exit tests/clock_skew.tcl
skew: $(RESULTS)/cts.odb
	@status=0; for corner in slow fast; do \
		$(call skew_run,$$corner,) > $(RESULTS)/skew_$$corner.log 2>&1 || status=1; \
		grep "^clk \|^reg_clk \|^pass\|^FAIL\|Error" $(RESULTS)/skew_$$corner.log; \
	done; exit $$status

skew-cases: $(RESULTS)/cts.odb
	@for case in tests/cases/skew/*.tcl; do \
		if $(call skew_run,slow,$$case) > $(RESULTS)/skew_case.log 2>&1; then echo "$$case: passed, but must fail"; exit 1; fi; \
		echo "$$case: $$(grep -m1 "FAIL\|Error" $(RESULTS)/skew_case.log)"; \
	done

# constraints and taps on the placed layout
early: $(RESULTS)/place.odb
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/place.def

# floorplan and scan targets held against the placed layout
check: $(RESULTS)/place.odb
	LAYOUT_DEF=$(RESULTS)/place.def openroad -no_splash -exit tests/check_layout.tcl > $(RESULTS)/check.log 2>&1 \
		|| { grep -v "^pass" $(RESULTS)/check.log | grep "FAIL\|Error\|check:"; exit 1; }
	@grep "check:" $(RESULTS)/check.log

# each spoiled layout in tests/cases must fail the check
check-cases: $(RESULTS)/place.odb
	@for case in tests/cases/*.tcl; do \
		if LAYOUT_DEF=$(RESULTS)/place.def LAYOUT_CASE=$$case openroad -no_splash -exit tests/check_layout.tcl \
			> $(RESULTS)/check_case.log 2>&1; then echo "$$case: passed, but must fail"; exit 1; fi; \
		echo "$$case: $$(grep -m1 FAIL $(RESULTS)/check_case.log)"; \
	done

# picture of the newest layout stage, or of PICTURE_STAGE
PICTURE_STAGE ?= $(lastword $(foreach stage,place cts groute,$(if $(wildcard $(RESULTS)/$(stage).def),$(stage))))
picture: $(RESULTS)/$(PICTURE_STAGE).png
$(RESULTS)/%.png: $(RESULTS)/%.odb flow/picture.tcl
	PICTURE_STAGE=$* QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(RESULTS)/picture.log 2>&1 \
		|| { tail -20 $(RESULTS)/picture.log; exit 1; }
	convert $(RESULTS)/$*_large.png -resize 800x $@

# the final layout with its units in colour, for the README
units: $(RESULTS)/units.png
$(RESULTS)/units.png: $(RESULTS)/final.odb flow/unit_picture.py
	$(PYTHON_EXE) flow/unit_picture.py $(RESULTS)/final.def $(RESULTS)/final.v $@ > $(RESULTS)/units.log 2>&1 \
		|| { tail -5 $(RESULTS)/units.log; exit 1; }

# the placed netlist, and the final one that the finishing stage writes
$(RESULTS)/place.v: $(RESULTS)/place.odb flow/netlist.tcl
	@$(call layout,netlist,$(RESULTS)/netlist.log) || { tail -30 $(RESULTS)/netlist.log; exit 1; }
$(RESULTS)/final.v: $(RESULTS)/final.odb
	@test -f $@

# the last netlist of the flow against the RTL in functional mode; the RTL leaves scan_out open
EQUIVALENCE_CLOCKS := clk reg_clk
EQUIVALENCE_HELD := scan_en=0 test_mode=0
EQUIVALENCE_NETLIST ?= $(RESULTS)/final.v
equivalence: $(EQUIVALENCE_NETLIST)
	$(call prove_equal,$(DESIGN),$(FILELIST),constraints/func.sdc,SUBSCHEDULERS=$(SUBSCHEDULERS),$<,$(RESULTS)/equivalence,$(EQUIVALENCE_CLOCKS),$(EQUIVALENCE_HELD),scan_out)

# every signal net routed and the router's markers on the final layout; each case in tests/cases/route must fail it
ROUTE_DEF ?= $(RESULTS)/final.def
route_check_run = LAYOUT_DEF=$(ROUTE_DEF) ROUTE_DRC=$(RESULTS)/reports/eco2_drc_final.rpt LAYOUT_CASE=$(1) \
	openroad -no_splash -exit tests/route_check.tcl
route-check: $(RESULTS)/final.odb
	@$(call route_check_run,) > $(RESULTS)/route_check.log 2>&1 || { grep "FAIL\|Error" $(RESULTS)/route_check.log; exit 1; }
	@grep "^pass\|^listed\|^route check" $(RESULTS)/route_check.log

route-check-cases: $(RESULTS)/final.odb
	@for case in tests/cases/route/*.tcl; do \
		if $(call route_check_run,$$case) > $(RESULTS)/route_check_case.log 2>&1; then echo "$$case: passed, but must fail"; exit 1; fi; \
		echo "$$case: $$(grep -m1 "FAIL\|Error" $(RESULTS)/route_check_case.log)"; \
	done

# The final netlist is proved through the placed one, because the logic that timing repair rebuilds after
# placement left the direct proof undecided. The RTL is proved against the placed netlist and the placed
# netlist against the final one, and both proofs must pass.
EQUIVALENCE_PLACED ?= $(RESULTS)/place.v
EQUIVALENCE_FINAL ?= $(RESULTS)/final.v
equivalence-final: $(EQUIVALENCE_PLACED) $(EQUIVALENCE_FINAL)
	$(call prove_equal,$(DESIGN),$(FILELIST),constraints/func.sdc,SUBSCHEDULERS=$(SUBSCHEDULERS),$(EQUIVALENCE_PLACED),$(RESULTS)/equivalence_placed,$(EQUIVALENCE_CLOCKS),$(EQUIVALENCE_HELD),scan_out)
	$(call prove_netlists,$(DESIGN),$(EQUIVALENCE_PLACED),$(EQUIVALENCE_FINAL),$(RESULTS)/equivalence_final,$(EQUIVALENCE_CLOCKS),$(EQUIVALENCE_HELD),scan_out)

# each script in tests/cases/equivalence spoils a copy of the final netlist, which must then differ from the placed one
equivalence-final-cases: $(EQUIVALENCE_PLACED) $(EQUIVALENCE_FINAL)
	@mkdir -p $(RESULTS)
	@for case in tests/cases/equivalence/*.py; do \
		python3 $$case $(EQUIVALENCE_FINAL) $(RESULTS)/equivalence_case.v > $(RESULTS)/equivalence_case.log || exit 1; \
		status=0; $(MAKE) --no-print-directory equivalence-link EQUIVALENCE_FINAL=$(RESULTS)/equivalence_case.v \
			>> $(RESULTS)/equivalence_case.log 2>&1 || status=$$?; \
		if [ $$status -eq 0 ]; then echo "$$case: passed, but must fail"; exit 1; fi; \
		grep -q "^equivalence: exit 1 after" $(RESULTS)/equivalence_case.log \
			|| { echo "$$case: failed for another reason"; tail -5 $(RESULTS)/equivalence_case.log; exit 1; }; \
		echo "$$case: $$(head -1 $(RESULTS)/equivalence_case.log), $$(grep -m1 "^equivalence: exit" $(RESULTS)/equivalence_case.log)"; \
	done

# the placed netlist against the final one alone
equivalence-link: $(EQUIVALENCE_PLACED) $(EQUIVALENCE_FINAL)
	$(call prove_netlists,$(DESIGN),$(EQUIVALENCE_PLACED),$(EQUIVALENCE_FINAL),$(RESULTS)/equivalence_link,$(EQUIVALENCE_CLOCKS),$(EQUIVALENCE_HELD),scan_out)

# the test command: sign-off's function checks with coverage, the flow through detailed routing and its repair,
# and the project's checks of the result
ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage
	$(MAKE) $(RESULTS)/final.odb
	$(MAKE) $(RESULTS)/reports/eco2_open_summary.txt
	python3 tests/slack_gate.py $(RESULTS)/reports/eco2_open_summary.txt signoff/pending
	! python3 tests/slack_gate.py tests/cases/negative_setup_summary.txt tests/cases/pending_without_setup > /dev/null
	! python3 tests/slack_gate.py tests/cases/edge_setup_summary.txt tests/cases/pending_without_setup > /dev/null
	$(MAKE) route-check route-check-cases
	$(MAKE) check check-cases
	$(MAKE) skew skew-cases
	$(MAKE) early
	$(MAKE) scan-check scan-check-case
	$(MAKE) reset-check reset-check-case
	$(MAKE) reset-check-netlist RESET_CHECK_NETLIST=$(RESULTS)/final.v
	$(MAKE) equivalence-final equivalence-final-cases

# the whole sign-off: the flow to GDS and the views, the command, and the project's own checks;
# every part runs, and any failure fails the target
SIGNOFF_JOBS ?= 4
# SIGNOFF_ARGS=--record renews runs/signoff.csv with the run's figures
SIGNOFF_ARGS ?=
signoff: views
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) route-check check skew scan-check reset-check reset-check-netlist RESET_CHECK_NETLIST=$(RESULTS)/final.v equivalence-final \
		|| status=1; \
	exit $$status

clean:
	rm -rf $(RESULTS)

FORCE:
.PHONY: all synth floorplan place cts groute route eco eco2 views units skew skew-cases early check check-cases picture equivalence route-check route-check-cases equivalence-final equivalence-final-cases equivalence-link ci signoff clean FORCE

-include tb/tb.mk
-include tests/tests.mk
